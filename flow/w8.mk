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
	$(W8_MAKE) signoff-eco1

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
	  -e 's#constraints/balaton_sgm_func.sdc#constraints/$(DESIGN)_func.sdc#' \
	  -e 's#"\+test=#"+cases=$(SOURCE)/tests/cases +test=#' $(SOURCE)/design.json > $(BUILD)/design.json
	grep -q '"top": "$(DESIGN)"' $(BUILD)/design.json
	grep -q '+test=places"' $(BUILD)/design.json

# Revision 1 of the derivative, the switchable window-edge rule. Its sources
# are the derivative's copy with the patches of eco/w8_edge_rule applied, and
# its layout is an ECO of the derivative's final database.
REV := $(BUILD)/eco1
REV_PATCHES := $(sort $(wildcard eco/w8_edge_rule/*.patch))

.PHONY: eco1-src eco1-synth
eco1-src: $(REV)/design.json
eco1-synth: $(REV)/synth/$(DESIGN).v

$(SCRATCH)/eco1_src.stamp: $(ECO_COPIED) $(W8_PATCHES) $(REV_PATCHES) FORCE
	$(call stamp)

$(SCRATCH)/eco1_synth.stamp: flow/synth.tcl $(KIT) signoff/$(DESIGN).limits.toml $(SCRATCH)/eco1_src.stamp $(REV)/design.json FORCE
	$(call stamp)

# Copy the derivative's sources, apply the revision's patches and write its
# cases, then give sign-off a design.json that leads into the copy
$(REV)/design.json: $(SCRATCH)/eco1_src.stamp $(SOURCE)/design.json
	rm -rf $(REV)/src
	mkdir -p $(REV)/src
	cp -r $(SOURCE)/rtl $(SOURCE)/model $(SOURCE)/tb $(SOURCE)/tests $(SOURCE)/design.json $(REV)/src/
	@for patch in $(REV_PATCHES); do \
	  echo "eco1: $$patch"; \
	  patch -p1 -s -N -r - --no-backup-if-mismatch -d $(REV)/src < $$patch || exit 1; \
	done
	cd $(REV)/src && python3 model/gen_cases.py --window 8
	sed -E -e 's#^  "top": "balaton_sgm",#  "top": "$(DESIGN)",#' -e 's#"(rtl|tb|tests|model)/#"$(REV)/src/\1/#g' -e 's#"\+test=both_resets \+seed=2"#"+test=places"#' \
	  -e 's#constraints/balaton_sgm_func.sdc#constraints/$(DESIGN)_func.sdc#' \
	  -e 's#"\+test=#"+cases=$(REV)/src/tests/cases +test=#' $(REV)/src/design.json > $(REV)/design.json
	grep -q '"top": "$(DESIGN)"' $(REV)/design.json

# Synthesize the copy, the netlist that the ECO copies its cones from
$(REV)/synth/$(DESIGN).v: $(SCRATCH)/eco1_synth.stamp
	@mkdir -p $(REV)/synth $(REV)/src/flow $(REV)/src/signoff
	cp flow/kit.tcl $(REV)/src/flow/
	cp signoff/$(DESIGN).limits.toml $(REV)/src/signoff/
	cd $(REV)/src && BUILD_DIR=$(abspath $(REV)) yosys -c $(CURDIR)/flow/synth.tcl > $(abspath $(REV))/synth/synth.log 2>&1 \
	  || { tail -20 $(abspath $(REV))/synth/synth.log; exit 1; }
	@grep '^synth:' $(REV)/synth/synth.log

# Layout of the revision by ECO on the derivative's final database, as the
# base's revisions are made (flow/eco.mk). The except list of its frozen
# table is written by make w8-eco1-except.
REV_THREADS ?= 8
REV_SPEF := $(REV)/final_max.spef $(REV)/final_nom.spef $(REV)/final_min.spef
$(eval $(call eco_layout,eco1,$(FINAL),$(FINAL_SPEF),$(BUILD)/scan/chains.txt,$(REV_THREADS)))

.PHONY: signoff-eco1

# Worst-path excerpts of the revision: the usual ones of each mode and
# corner, the worst paths through the cells that the ECO adds, and those
# into and out of the invalid bit's output register
.PHONY: eco1-excerpts
eco1-excerpts: $(REV)/final.odb $(REV_SPEF)
	$(call worst_paths,$(REV)/final.odb,$(REV)/final,$(REV)/paths)
	@for check in func:slow:max func:fast:min shift:fast:min; do \
	  IFS=: read mode corner side <<< "$$check"; \
	  THROUGH='eco1_*' CHECK_DB=$(REV)/final.odb SPEF_PREFIX=$(REV)/final MODE=$$mode CORNER=$$corner SIDE=$$side \
	    OUT=$(REV)/paths/new_$${mode}_$${corner}_$$side.txt $(OPENROAD) flow/worst_paths.tcl > $(REV)/paths/new_$${mode}_$${corner}_$$side.log 2>&1 \
	    || { tail -5 $(REV)/paths/new_$${mode}_$${corner}_$$side.log; exit 1; }; \
	  grep 'paths: worst' $(REV)/paths/new_$${mode}_$${corner}_$$side.log; \
	done
	@for target in 'u_aggregator.u_winner.m_dsp_tdata[7]_reg/D:cone_register' 'm_dsp_tdata[7]:cone_port'; do \
	  name=$${target##*:}; \
	  TO=$${target%:*} CHECK_DB=$(REV)/final.odb SPEF_PREFIX=$(REV)/final MODE=func CORNER=slow SIDE=max \
	    OUT=$(REV)/paths/$${name}_func_slow_max.txt $(OPENROAD) flow/worst_paths.tcl > $(REV)/paths/$$name.log 2>&1 \
	    || { tail -5 $(REV)/paths/$$name.log; exit 1; }; \
	  grep 'paths: worst' $(REV)/paths/$$name.log; \
	done

# The revision's own scripts and sign-off
signoff-eco1: eco1-synth eco1-gds eco1-views
	@rm -f $(REV)/own_checks.failed
	python3 tb/gate/run_reset.py $(REV)/views/$(DESIGN).v --work $(REV)/gate/reset || echo gate_reset >> $(REV)/own_checks.failed
	python3 tb/gate/run_latency.py $(REV)/views/$(DESIGN).v --work $(REV)/gate/latency || echo gate_latency >> $(REV)/own_checks.failed
	python3 tb/gate/run_scan.py $(REV)/views/$(DESIGN).v $(REV)/chains.txt --work $(REV)/gate/scan || echo scan_flush >> $(REV)/own_checks.failed
	@mkdir -p $(REV)/close
	@for corner in slow typical fast; do \
	  BUILD_DIR=$(REV) CHECK_DB=$(REV)/final.odb SPEF_DIR=$(REV) CORNER=$$corner \
	    $(OPENROAD) flow/check_clocks.tcl > $(REV)/check_clocks_$$corner.log 2>&1 \
	    || { tail -5 $(REV)/check_clocks_$$corner.log; echo check_clocks_$$corner >> $(REV)/own_checks.failed; continue; }; \
	  sed -n '3,4p' $(REV)/close/clocks_$$corner.txt; \
	done
	CHECK_DB=$(REV)/final.odb $(OPENROAD) flow/check_floorplan.tcl || echo check_floorplan >> $(REV)/own_checks.failed
	$(MAKE) eco1-except
	flock $(SIGNOFF_LOCK) signoff run signoff/$(DESIGN)_eco1.toml --record
	$(call own_checks_end,$(REV)/own_checks.failed,w8 signoff-eco1)

# Metal-only trial with the spare cells on the final database, judged by
# signoff/balaton_sgm_w8_spare.toml. It is no part of the release, so
# signoff-w8 and ci leave it out.
SPARE := $(BUILD)/spare/final.odb
SPARE_SPEF := $(BUILD)/spare/final_max.spef $(BUILD)/spare/final_nom.spef $(BUILD)/spare/final_min.spef
SPARE_THREADS ?= 4

.PHONY: spare-trial
spare-trial: $(SPARE) $(SPARE_SPEF) $(BUILD)/spare/gds/$(DESIGN).gds

$(SCRATCH)/spare.stamp: flow/spare_eco.tcl $(KIT) $(SDC) $(FINAL) $(BUILD)/fix/final_max.spef FORCE
	$(call stamp,THREADS=$(SPARE_THREADS))

$(SCRATCH)/spare_extract.stamp: flow/extract.tcl $(KIT) $(SPARE) FORCE
	$(call stamp)

$(SCRATCH)/spare_gds.stamp: flow/gds.py $(SPARE) FORCE
	$(call stamp)

$(SPARE): $(SCRATCH)/spare.stamp
	@mkdir -p $(BUILD)/spare
	@rm -f $(SPARE) $(BUILD)/spare/final.def
	THREADS=$(SPARE_THREADS) BUILD_DIR=$(BUILD)/spare START=$(FINAL) START_SPEF=$(BUILD)/fix/final_max.spef \
	  $(OPENROAD) flow/spare_eco.tcl > $(BUILD)/spare/spare_eco.log 2>&1 || { tail -20 $(BUILD)/spare/spare_eco.log; exit 1; }
	@grep -E '^[0-9:]+ spare_eco:' $(BUILD)/spare/spare_eco.log

# Parasitics at the three corners, one after the other
$(SPARE_SPEF) &: $(SCRATCH)/spare_extract.stamp
	@for rules in max nom min; do \
	  RULES=$$rules DATABASE=$(SPARE) SPEF=$(BUILD)/spare/final_$$rules.spef THREADS=4 \
	    $(OPENROAD) flow/extract.tcl > $(BUILD)/spare/extract_$$rules.log 2>&1 || { tail -5 $(BUILD)/spare/extract_$$rules.log; exit 1; }; \
	  grep -E '^[0-9:]+ extract:' $(BUILD)/spare/extract_$$rules.log; \
	done

$(BUILD)/spare/gds/$(DESIGN).gds: $(SCRATCH)/spare_gds.stamp
	@mkdir -p $(BUILD)/spare/gds
	BUILD_DIR=$(BUILD)/spare DEF=$(BUILD)/spare/final.def $(PYTHON) flow/gds.py > $(BUILD)/spare/gds/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/spare/gds/gds.log; exit 1; }
	@grep -E '^[0-9:]+ gds:' $(BUILD)/spare/gds/gds.log

endif
