# Derivative balaton_sgm_w8

# The derivative is revision 2 with a window of 8: its sources are a copy
# with both ECO patch sets and its own patches applied, and every stage runs
# in a make of its own with the derivative's name and build folder, so that
# the base's stages, files and stamps are untouched.
W8_PATCHES := $(ECO2_PATCHES) $(sort $(wildcard derivative/w8/*.patch))

ifeq ($(VARIANT),)

W8_MAKE = $(MAKE) VARIANT=w8 DESIGN=balaton_sgm_w8 BUILD=$(BUILD)/w8

.PHONY: signoff-w8
signoff-w8:
	$(W8_MAKE) signoff-base

w8-%: FORCE
	$(W8_MAKE) $*

else ifeq ($(VARIANT),w8)

.PHONY: src
src: $(SOURCE)/design.json

$(SCRATCH)/source.stamp: $(ECO_COPIED) $(W8_PATCHES) FORCE
	$(call stamp)

$(filter-out $(SOURCE)/design.json,$(RTL)): $(SOURCE)/design.json ;

# Copy the sources, apply the patches in name order and write the cases of
# a window of 8 with the copy's own generator. Sign-off gets a design.json
# whose paths lead into the copy and whose bench runs read its cases. Sign-off
# takes at most 12 bench runs, so the derivative's window-placement run takes
# the place of the second seed of both_resets.
$(SOURCE)/design.json: $(SCRATCH)/source.stamp
	rm -rf $(SOURCE)
	mkdir -p $(SOURCE)
	cp -r rtl model tb tests design.json $(SOURCE)/
	@for patch in $(W8_PATCHES); do \
	  echo "w8: $$patch"; \
	  patch -p1 -s -N -r - --no-backup-if-mismatch -d $(SOURCE) < $$patch || exit 1; \
	done
	cd $(SOURCE) && python3 model/gen_cases.py --window 8
	sed -E -e 's#^  "top": "balaton_sgm",#  "top": "$(DESIGN)",#' -e 's#"(rtl|tb|tests|model)/#"$(SOURCE)/\1/#g' -e 's#"\+test=both_resets \+seed=2"#"+test=places"#' \
	  -e 's#"\+test=#"+cases=$(SOURCE)/tests/cases +test=#' $(SOURCE)/design.json > $(BUILD)/design.json
	grep -q '"top": "$(DESIGN)"' $(BUILD)/design.json
	grep -q '+test=places"' $(BUILD)/design.json

endif
