# ECO revisions

# Revision 1 is the edge-aware penalty on the closed base, revision 2 adds the
# window-edge rejection on top of revision 1
ECO_COPIED := $(sort $(shell find rtl model tb tests -type f -not -path '*/__pycache__/*' 2>/dev/null)) design.json
ECO1_PATCHES := $(sort $(wildcard eco/edge_penalty/*.patch))
ECO2_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/window_edge/*.patch))
ECO1_START := $(FINAL)
ECO1_START_SPEF := $(FINAL_SPEF)
ECO2_START := $(BUILD)/eco1/final.odb
ECO2_START_SPEF := $(BUILD)/eco1/final_max.spef $(BUILD)/eco1/final_nom.spef $(BUILD)/eco1/final_min.spef
ECO1_START_CHAINS := $(BUILD)/scan/chains.txt
ECO2_START_CHAINS := $(BUILD)/eco1/chains.txt

# Thread count of each revision's ECO stages (the OpenROAD runs of the two
# rounds, the last-violation stage and the closure rounds). A run repeats
# exactly only at the same count.
ECO1_THREADS ?= 8
ECO2_THREADS ?= 8

.PHONY: eco eco1 eco2 eco1-src eco2-src eco1-synth eco2-synth eco1-gds eco2-gds eco1-views eco2-views

eco: eco1-gds eco1-views eco2-gds eco2-views

$(BUILD)/scan/chains.txt: $(SCANNED) ;

# Sources and synthesis of a revision: name, patches
define eco_revision
$(1)-src: $(BUILD)/$(1)/src/design.json
$(BUILD)/$(1)/design.json: $(BUILD)/$(1)/src/design.json ;
$(1)-synth: $(BUILD)/$(1)/synth/$(DESIGN).v

$(SCRATCH)/$(1)_src.stamp: $(ECO_COPIED) $(2) FORCE
	$$(call stamp)

$(SCRATCH)/$(1)_synth.stamp: flow/synth.tcl $(KIT) signoff/$(DESIGN).limits.toml $(SCRATCH)/$(1)_src.stamp $(BUILD)/$(1)/src/design.json FORCE
	$$(call stamp)

# Copy the sources and apply the patches in name order. Sign-off reads the
# paths of a design.json from the project's root, so it gets a copy of the
# patched one whose paths lead into the copy, and each bench run is given
# the copy's case folder (+cases), since the bench reads tests/cases from
# the folder that it runs in.
$(BUILD)/$(1)/src/design.json: $(SCRATCH)/$(1)_src.stamp
	rm -rf $(BUILD)/$(1)/src
	mkdir -p $(BUILD)/$(1)/src
	cp -r rtl model tb tests design.json $(BUILD)/$(1)/src/
	@for patch in $(2); do \
	  echo "$(1): $$$$patch"; \
	  patch -p1 -s -N -r - --no-backup-if-mismatch -d $(BUILD)/$(1)/src < $$$$patch || exit 1; \
	done
	sed -E -e 's#"(rtl|tb|tests|model)/#"$(BUILD)/$(1)/src/\1/#g' -e 's#"\+test=#"+cases=$(BUILD)/$(1)/src/tests/cases +test=#' \
	  $(BUILD)/$(1)/src/design.json > $(BUILD)/$(1)/design.json

# Synthesize the copy with the base script, which reads design.json, the
# kit script and the limits from the folder that it runs in
$(BUILD)/$(1)/synth/$(DESIGN).v: $(SCRATCH)/$(1)_synth.stamp
	@mkdir -p $(BUILD)/$(1)/synth $(BUILD)/$(1)/src/flow $(BUILD)/$(1)/src/signoff
	cp flow/kit.tcl $(BUILD)/$(1)/src/flow/
	cp signoff/$(DESIGN).limits.toml $(BUILD)/$(1)/src/signoff/
	cd $(BUILD)/$(1)/src && BUILD_DIR=$(abspath $(BUILD)/$(1)) yosys -c $(CURDIR)/flow/synth.tcl > $(abspath $(BUILD)/$(1)/synth/synth.log) 2>&1 \
	  || { tail -20 $(abspath $(BUILD)/$(1)/synth/synth.log); exit 1; }
	@grep '^synth:' $(BUILD)/$(1)/synth/synth.log

endef

# Layout of a revision by ECO on its start database: name, start database,
# its parasitics, its scan chains, thread count. The revision's synthesized
# netlist is $(BUILD)/NAME/synth/$(DESIGN).v.
define eco_layout
$(1): $(BUILD)/$(1)/final.odb
$(1)-gds: $(BUILD)/$(1)/gds/$(DESIGN).gds
$(1)-views: $(BUILD)/$(1)/views/$(DESIGN).v

$(SCRATCH)/$(1).stamp: flow/eco.tcl flow/eco_patch.py flow/fix.tcl flow/fix_antenna.tcl flow/routing.tcl flow/close.tcl flow/measure.tcl $(KIT) $(SDC) $(2) $(3) $(4) $(BUILD)/$(1)/synth/$(DESIGN).v FORCE
	$$(call stamp)

$(SCRATCH)/$(1)_extract.stamp: flow/extract.tcl $(KIT) $(BUILD)/$(1)/final.odb FORCE
	$$(call stamp)

$(SCRATCH)/$(1)_gds.stamp: flow/gds.py $(BUILD)/$(1)/final.odb FORCE
	$$(call stamp)

$(SCRATCH)/$(1)_views.stamp: flow/views.tcl flow/sdc_compare.tcl $(KIT) $(SDC) $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final_max.spef $(BUILD)/$(1)/final_nom.spef $(BUILD)/$(1)/final_min.spef FORCE
	$$(call stamp)

# Patch the routed database in two rounds. The first round repairs before
# the new nets are routed, so that it sees no wire on them: in revision 1 it
# left slews of 2 to 9 ns on long new nets. The second round finds no edit
# and repairs with the parasitics extracted from the first. The last
# violations are then fixed as on the base (flow/fix.tcl), and closure
# rounds follow, at most two, until the revision is met; in ECO 1 on fix-2
# one round left setup at -0.056 ns. The result is the revision's final
# database.
$(BUILD)/$(1)/fix/close/final.odb: $(SCRATCH)/$(1).stamp
	@mkdir -p $(BUILD)/$(1)/round_1 $(BUILD)/$(1)/round_2 $(BUILD)/$(1)/fix
	@rm -f $(BUILD)/$(1)/chains.txt
	THREADS=$(5) BUILD_DIR=$(BUILD)/$(1)/round_1 REVISION=$(1) ROUND=1 START=$(2) START_SPEF="$(3)" CHAINS=$(4) PATCHED=$(BUILD)/$(1)/synth/$(DESIGN).v PYTHON=$(PYTHON) \
	  $(OPENROAD) flow/eco.tcl > $(BUILD)/$(1)/round_1/eco.log 2>&1 || { tail -20 $(BUILD)/$(1)/round_1/eco.log; exit 1; }
	@grep -E '^[0-9:]+ (eco|eco_patch):' $(BUILD)/$(1)/round_1/eco.log
	$$(call extract,$(BUILD)/$(1)/round_1/final.odb,final,$(BUILD)/$(1)/round_1)
	THREADS=$(5) BUILD_DIR=$(BUILD)/$(1)/round_2 REVISION=$(1) ROUND=2 START=$(BUILD)/$(1)/round_1/final.odb \
	  START_SPEF="$(BUILD)/$(1)/round_1/final_max.spef $(BUILD)/$(1)/round_1/final_nom.spef $(BUILD)/$(1)/round_1/final_min.spef" \
	  CHAINS=$(BUILD)/$(1)/round_1/chains.txt PATCHED=$(BUILD)/$(1)/synth/$(DESIGN).v PYTHON=$(PYTHON) \
	  $(OPENROAD) flow/eco.tcl > $(BUILD)/$(1)/round_2/eco.log 2>&1 || { tail -20 $(BUILD)/$(1)/round_2/eco.log; exit 1; }
	@grep -E '^[0-9:]+ (eco|eco_patch):' $(BUILD)/$(1)/round_2/eco.log
	$$(call extract,$(BUILD)/$(1)/round_2/final.odb,final,$(BUILD)/$(1)/round_2)
	THREADS=$(5) BUILD_DIR=$(BUILD)/$(1) INPUT_DB=$(BUILD)/$(1)/round_2/final.odb INPUT_SPEF=$(BUILD)/$(1)/round_2/final INPUT_ANTENNA=$(BUILD)/$(1)/round_2/antenna.txt \
	  $(OPENROAD) flow/fix.tcl > $(BUILD)/$(1)/fix/fix.log 2>&1 || { tail -20 $(BUILD)/$(1)/fix/fix.log; exit 1; }
	@grep -E '^[0-9:]+ fix:' $(BUILD)/$(1)/fix/fix.log
	THREADS=$(5) BUILD_DIR=$(BUILD)/$(1) $(OPENROAD) flow/fix_antenna.tcl > $(BUILD)/$(1)/fix/fix_antenna.log 2>&1 || { tail -20 $(BUILD)/$(1)/fix/fix_antenna.log; exit 1; }
	@grep -E '^[0-9:]+ fix:' $(BUILD)/$(1)/fix/fix_antenna.log
	$$(call extract,$(BUILD)/$(1)/fix/edited.odb,edited,$(BUILD)/$(1)/fix)
	$$(call close_rounds,$(BUILD)/$(1)/fix/edited.odb,$(BUILD)/$(1)/fix/edited,$(BUILD)/$(1)/fix,2,THREADS=$(5))
	cp $(BUILD)/$(1)/round_2/chains.txt $(BUILD)/$(1)/chains.txt

# Port registers far from their clock's mean arrival, as on the base
$(SCRATCH)/$(1)_ports.stamp: flow/port_skew.tcl flow/routing.tcl flow/extract.tcl $(KIT) $(SDC) $(BUILD)/$(1)/fix/close/final.odb FORCE
	$$(call stamp)

$(BUILD)/$(1)/final.odb: $(SCRATCH)/$(1)_ports.stamp
	$$(call port_skew,$(BUILD)/$(1)/fix/close/final.odb,$(BUILD)/$(1)/fix/close/final.def,$(BUILD)/$(1)/ports,$(BUILD)/$(1)/final)

# Parasitics at the three corners, one after the other
$(BUILD)/$(1)/final_max.spef $(BUILD)/$(1)/final_nom.spef $(BUILD)/$(1)/final_min.spef &: $(SCRATCH)/$(1)_extract.stamp
	@for rules in max nom min; do \
	  RULES=$$$$rules DATABASE=$(BUILD)/$(1)/final.odb SPEF=$(BUILD)/$(1)/final_$$$$rules.spef THREADS=4 \
	    $(OPENROAD) flow/extract.tcl > $(BUILD)/$(1)/extract_$$$$rules.log 2>&1 || { tail -5 $(BUILD)/$(1)/extract_$$$$rules.log; exit 1; }; \
	  grep -E '^[0-9:]+ extract:' $(BUILD)/$(1)/extract_$$$$rules.log; \
	done

# Stream out and views of the revision
$(BUILD)/$(1)/gds/$(DESIGN).gds: $(SCRATCH)/$(1)_gds.stamp
	@mkdir -p $(BUILD)/$(1)/gds
	BUILD_DIR=$(BUILD)/$(1) DEF=$(BUILD)/$(1)/final.def $(PYTHON) flow/gds.py > $(BUILD)/$(1)/gds/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/gds/gds.log; exit 1; }
	@grep -E '^[0-9:]+ gds:' $(BUILD)/$(1)/gds/gds.log

$(BUILD)/$(1)/views/$(DESIGN).v: $(SCRATCH)/$(1)_views.stamp
	@mkdir -p $(BUILD)/$(1)/views
	@for view in abstract func shift slow typical fast; do \
	  BUILD_DIR=$(BUILD)/$(1) DATABASE=$(BUILD)/$(1)/final.odb SPEF_PREFIX=$(BUILD)/$(1)/final OUT_DIR=$(BUILD)/$(1)/views VIEW=$$$$view \
	    $(OPENROAD) flow/views.tcl > $(BUILD)/$(1)/views/views_$$$$view.log 2>&1 || { tail -20 $(BUILD)/$(1)/views/views_$$$$view.log; exit 1; }; \
	  grep -E '^[0-9:]+ views:' $(BUILD)/$(1)/views/views_$$$$view.log; \
	done
	@for mode in func shift; do \
	  BUILD_DIR=$(BUILD)/$(1) MODE=$$$$mode DATABASE=$(BUILD)/$(1)/final.odb VIEW_SDC=$(BUILD)/$(1)/views/$(DESIGN)_$$$$mode.sdc SCRATCH_SDC=$(SCRATCH)/$(1)_sdc_compare_$$$$mode.sdc \
	    $(OPENROAD) flow/sdc_compare.tcl > $(BUILD)/$(1)/views/sdc_compare_$$$$mode.log 2>&1 || { tail -20 $(BUILD)/$(1)/views/sdc_compare_$$$$mode.log; exit 1; }; \
	  grep -E '^[0-9:]+ sdc_compare:' $(BUILD)/$(1)/views/sdc_compare_$$$$mode.log; \
	done
endef

# The derivative's revision has sources of its own (flow/w8.mk)
ifeq ($(VARIANT),)
$(eval $(call eco_revision,eco1,$(ECO1_PATCHES)))
$(eval $(call eco_layout,eco1,$(ECO1_START),$(ECO1_START_SPEF),$(ECO1_START_CHAINS),$(ECO1_THREADS)))
$(eval $(call eco_revision,eco2,$(ECO2_PATCHES)))
$(eval $(call eco_layout,eco2,$(ECO2_START),$(ECO2_START_SPEF),$(ECO2_START_CHAINS),$(ECO2_THREADS)))
$(ECO2_START_CHAINS): $(ECO2_START) ;
endif

# The except list of each revision's frozen table, from its start and final
# databases, spliced between the markers of its sign-off configuration
.PHONY: eco1-except eco2-except
eco1-except: $(BUILD)/eco1/final.odb
	START=$(ECO1_START) FINAL=$(BUILD)/eco1/final.odb OUT=$(BUILD)/eco1/except.toml $(OPENROAD) flow/frozen_except.tcl | grep '^frozen_except:'
	python3 flow/splice_except.py signoff/$(DESIGN)_eco1.toml $(BUILD)/eco1/except.toml
eco2-except: $(BUILD)/eco2/final.odb
	START=$(ECO2_START) FINAL=$(BUILD)/eco2/final.odb OUT=$(BUILD)/eco2/except.toml $(OPENROAD) flow/frozen_except.tcl | grep '^frozen_except:'
	python3 flow/splice_except.py signoff/$(DESIGN)_eco2.toml $(BUILD)/eco2/except.toml

# Reset mutant proofs of the register block, on the base and on each
# revision's patched copy (the patches extend the miter with the revision's
# new ports) and on the derivative's copy, and the proof of the cost store's
# write-enable mutant on the base and on the derivative's copy
.PHONY: formal
formal: eco1-src eco2-src w8-src w8-eco1-src
	python3 tests/formal/prove_reset_mutants.py --work $(BUILD)/formal
	python3 $(BUILD)/eco1/src/tests/formal/prove_reset_mutants.py --work $(BUILD)/eco1/formal
	python3 $(BUILD)/eco2/src/tests/formal/prove_reset_mutants.py --work $(BUILD)/eco2/formal
	python3 $(BUILD)/w8/src/tests/formal/prove_reset_mutants.py --work $(BUILD)/w8/formal
	python3 $(BUILD)/w8/eco1/src/tests/formal/prove_reset_mutants.py --work $(BUILD)/w8/eco1/formal
	python3 tests/formal/prove_cost_store_mutant.py --work $(BUILD)/formal/cost_store
	python3 tests/formal/prove_cost_store_mutant.py --rtl $(BUILD)/w8/src/rtl --work $(BUILD)/w8/formal/cost_store
