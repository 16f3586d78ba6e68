# Balaton-SGM build

SHELL := /bin/bash
DESIGN := balaton_sgm
BUILD ?= build
export BUILD_DIR := $(BUILD)
SCRATCH := $(BUILD)/flow
OPENROAD := openroad -no_init -exit
export TMPDIR := /tmp
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# Sources as design.json lists them, else the package first and the rest
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL)),)
RTL := rtl/sgm_pkg.sv $(filter-out rtl/sgm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# A derivative (VARIANT, flow/w8.mk) is synthesized from its patched copy of
# the sources in its own build folder
VARIANT ?=
SOURCE := $(BUILD)/src
ifneq ($(VARIANT),)
RTL := $(addprefix $(SOURCE)/,$(RTL)) $(SOURCE)/design.json
endif
export DESIGN

# CI places without timing weights, to stay within its time
TIMING_DRIVEN ?= 1

KIT := flow/kit.tcl
SDC := constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc constraints/balaton_sgm_ports.sdc
ifneq ($(VARIANT),)
SDC += constraints/balaton_sgm_func.sdc constraints/balaton_sgm_shift.sdc
endif
NETLIST := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN := $(BUILD)/floorplan/$(DESIGN).odb
GRID := $(BUILD)/pdn/$(DESIGN).odb
PLACED := $(BUILD)/place/$(DESIGN).odb
REPORTS := $(BUILD)/place/timing_func.txt $(BUILD)/place/timing_shift.txt $(BUILD)/place/$(DESIGN).png
SCANNED := $(BUILD)/scan/$(DESIGN).odb
TREE := $(BUILD)/cts/$(DESIGN).odb
GLOBAL := $(BUILD)/grt/$(DESIGN).odb
ROUTED := $(BUILD)/route/final.odb
ROUTED_SPEF := $(BUILD)/close/routed_max.spef $(BUILD)/close/routed_nom.spef $(BUILD)/close/routed_min.spef
CLOSED := $(BUILD)/close/final.odb
CLOSED_SPEF := $(BUILD)/close/final_max.spef $(BUILD)/close/final_nom.spef $(BUILD)/close/final_min.spef
FIXED := $(BUILD)/fix/edited.odb
FIXED_SPEF := $(BUILD)/fix/edited_max.spef $(BUILD)/fix/edited_nom.spef $(BUILD)/fix/edited_min.spef
FIXED_CLOSED := $(BUILD)/fix/close/final.odb
FIXED_TWICE := $(BUILD)/fix/fix/close/final.odb
FINAL := $(BUILD)/fix/final.odb
FINAL_SPEF := $(BUILD)/fix/final_max.spef $(BUILD)/fix/final_nom.spef $(BUILD)/fix/final_min.spef
GDS := $(BUILD)/gds/$(DESIGN).gds
VIEWS := $(BUILD)/views/$(DESIGN).v
PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: all synth floorplan pdn place scan cts grt route close fix picture gds views check-clocks gate gate-synth signoff signoff-base ci check-floorplan signoff-early FORCE
.DELETE_ON_ERROR:

all: place

synth: $(NETLIST)
floorplan: $(FLOORPLAN)
pdn: $(GRID)
place: $(PLACED) $(REPORTS)

# A stage is redone when the content of its inputs changes, not their dates.
# Each stamp holds the hashes of its inputs, with the build folder's own
# path left out, and is rewritten only when they differ.
define stamp
	@mkdir -p $(SCRATCH)
	@{ sha256sum $(filter-out FORCE,$^) | sed 's|  $(BUILD)/|  BUILD/|'; echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

$(SCRATCH)/synth.stamp: flow/synth.tcl $(KIT) $(RTL) $(wildcard design.json) signoff/$(DESIGN).limits.toml FORCE
	$(call stamp)

$(SCRATCH)/floorplan.stamp: flow/floorplan.tcl $(KIT) $(NETLIST) FORCE
	$(call stamp)

$(SCRATCH)/pdn.stamp: flow/pdn.tcl $(KIT) $(FLOORPLAN) FORCE
	$(call stamp)

$(SCRATCH)/place.stamp: flow/place.tcl $(if $(VARIANT),flow/spares.tcl) $(KIT) $(SDC) $(GRID) FORCE
	$(call stamp,TIMING_DRIVEN=$(TIMING_DRIVEN))

$(SCRATCH)/report.stamp: flow/report.tcl flow/picture.tcl $(KIT) $(SDC) $(PLACED) FORCE
	$(call stamp)

$(SCRATCH)/scan.stamp: flow/scan.tcl $(KIT) $(PLACED) FORCE
	$(call stamp)

$(SCRATCH)/cts.stamp: flow/cts.tcl $(KIT) $(SDC) $(SCANNED) FORCE
	$(call stamp)

$(SCRATCH)/grt.stamp: flow/grt.tcl $(KIT) $(SDC) $(TREE) FORCE
	$(call stamp)

$(SCRATCH)/route.stamp: flow/route.tcl $(KIT) $(GLOBAL) FORCE
	$(call stamp)

$(SCRATCH)/extract.stamp: flow/extract.tcl $(KIT) $(ROUTED) FORCE
	$(call stamp)

$(SCRATCH)/extract_final.stamp: flow/extract.tcl $(KIT) $(CLOSED) FORCE
	$(call stamp)

$(SCRATCH)/close.stamp: flow/close.tcl flow/measure.tcl $(KIT) $(SDC) $(ROUTED) $(ROUTED_SPEF) FORCE
	$(call stamp)

$(SCRATCH)/fix.stamp: flow/fix.tcl flow/fix_antenna.tcl flow/routing.tcl $(KIT) $(SDC) $(CLOSED) $(CLOSED_SPEF) FORCE
	$(call stamp)

$(SCRATCH)/extract_fix.stamp: flow/extract.tcl $(KIT) $(FIXED) FORCE
	$(call stamp)

$(SCRATCH)/fix_close.stamp: flow/close.tcl flow/measure.tcl $(KIT) $(SDC) $(FIXED) $(FIXED_SPEF) FORCE
	$(call stamp)

$(SCRATCH)/fix2.stamp: flow/fix.tcl flow/fix_antenna.tcl flow/routing.tcl flow/close.tcl flow/measure.tcl $(KIT) $(SDC) $(FIXED_CLOSED) FORCE
	$(call stamp)

$(SCRATCH)/ports.stamp: flow/port_skew.tcl flow/routing.tcl flow/extract.tcl $(KIT) $(SDC) $(FIXED_TWICE) FORCE
	$(call stamp)

$(SCRATCH)/extract_fix_final.stamp: flow/extract.tcl $(KIT) $(FINAL) FORCE
	$(call stamp)

$(SCRATCH)/gds.stamp: flow/gds.py $(FINAL) FORCE
	$(call stamp)

$(SCRATCH)/views.stamp: flow/views.tcl flow/sdc_compare.tcl $(KIT) $(SDC) $(FINAL) $(FINAL_SPEF) FORCE
	$(call stamp)

# Synthesis
$(NETLIST): $(SCRATCH)/synth.stamp
	@mkdir -p $(BUILD)/synth
ifeq ($(VARIANT),)
	yosys -c flow/synth.tcl > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
else
	@mkdir -p $(SOURCE)/flow $(SOURCE)/signoff
	cp flow/kit.tcl $(SOURCE)/flow/
	cp signoff/$(DESIGN).limits.toml $(SOURCE)/signoff/
	cd $(SOURCE) && BUILD_DIR=$(abspath $(BUILD)) yosys -c $(CURDIR)/flow/synth.tcl > $(abspath $(BUILD))/synth/synth.log 2>&1 \
	  || { tail -20 $(abspath $(BUILD))/synth/synth.log; exit 1; }
endif
	@grep '^synth:' $(BUILD)/synth/synth.log
	@cat $(BUILD)/synth/cells_by_unit.txt

# Floorplan: outline, macros, rows, taps, channel blockages and pins
$(FLOORPLAN): $(SCRATCH)/floorplan.stamp
	@mkdir -p $(BUILD)/floorplan
	$(OPENROAD) flow/floorplan.tcl > $(BUILD)/floorplan/floorplan.log 2>&1 || { tail -20 $(BUILD)/floorplan/floorplan.log; exit 1; }
	@grep -E 'floorplan:|utilization' $(BUILD)/floorplan/floorplan.log

# Power grid
$(GRID): $(SCRATCH)/pdn.stamp
	@mkdir -p $(BUILD)/pdn
	$(OPENROAD) flow/pdn.tcl > $(BUILD)/pdn/pdn.log 2>&1 || { tail -20 $(BUILD)/pdn/pdn.log; exit 1; }
	@grep -E 'PSM-|^pdn:' $(BUILD)/pdn/pdn.log

# Placement
$(PLACED): $(SCRATCH)/place.stamp
	@mkdir -p $(BUILD)/place
	TIMING_DRIVEN=$(TIMING_DRIVEN) $(OPENROAD) flow/place.tcl > $(BUILD)/place/place.log 2>&1 || { tail -20 $(BUILD)/place/place.log; exit 1; }
	@grep -E '^[0-9:]+ place:|utilization' $(BUILD)/place/place.log

# Timing of the placement in each mode, which fails on anything unconstrained
$(BUILD)/place/timing_%.txt: $(SCRATCH)/report.stamp
	STAGE=place MODE=$* $(OPENROAD) flow/report.tcl > $(BUILD)/place/report_$*.log 2>&1 || { tail -5 $(BUILD)/place/report_$*.log; exit 1; }
	@sed -n '3,5p' $@

# Picture of the placement
$(BUILD)/place/$(DESIGN).png: $(SCRATCH)/report.stamp
	STAGE=place $(OPENROAD) flow/picture.tcl | grep 'picture:'

scan: $(SCANNED)
cts: $(TREE)
grt: $(GLOBAL)
route: $(ROUTED)
close: $(CLOSED)
fix: $(FINAL)
gds: $(GDS)
# Hand-off of all three revisions: layout and views of the base, ECO 1 and ECO 2
views: $(GDS) $(VIEWS) eco1-gds eco1-views eco2-gds eco2-views

# Scan chains stitched by location
$(SCANNED): $(SCRATCH)/scan.stamp
	@mkdir -p $(BUILD)/scan
	$(OPENROAD) flow/scan.tcl > $(BUILD)/scan/scan.log 2>&1 || { tail -20 $(BUILD)/scan/scan.log; exit 1; }
	@grep -E '^[0-9:]+ scan:' $(BUILD)/scan/scan.log

# Clock trees and timing repair at both corners
$(TREE): $(SCRATCH)/cts.stamp
	@mkdir -p $(BUILD)/cts
	$(OPENROAD) flow/cts.tcl > $(BUILD)/cts/cts.log 2>&1 || { tail -20 $(BUILD)/cts/cts.log; exit 1; }
	@grep -E '^[0-9:]+ cts:' $(BUILD)/cts/cts.log

# Global routing, congestion map and antenna repair
$(GLOBAL): $(SCRATCH)/grt.stamp
	@mkdir -p $(BUILD)/grt
	$(OPENROAD) flow/grt.tcl > $(BUILD)/grt/grt.log 2>&1 || { tail -20 $(BUILD)/grt/grt.log; exit 1; }
	@grep -E '^[0-9:]+ grt:' $(BUILD)/grt/grt.log

# Nets that the global route takes round a detour
.PHONY: detours
detours: $(GLOBAL)
	CHECK_DB=$(GLOBAL) OUT=$(BUILD)/grt/detours.txt $(OPENROAD) flow/detours.tcl | grep '^[0-9:]* detours:'

# Detailed routing and fill
$(ROUTED): $(SCRATCH)/route.stamp
	@mkdir -p $(BUILD)/route
	$(OPENROAD) flow/route.tcl > $(BUILD)/route/route.log 2>&1 || { tail -20 $(BUILD)/route/route.log; exit 1; }
	@grep -E '^[0-9:]+ route:' $(BUILD)/route/route.log

# Parasitics at the three corners, side by side: $(1) the database, $(2) the
# file prefix, $(3) the folder
# Port-register skew stage: input database and DEF, work folder, output
# prefix. The input's parasitics at ss are extracted first.
define port_skew
	@mkdir -p $(3)
	@rm -f $(4).odb $(4).def
	RULES=max DATABASE=$(1) SPEF=$(3)/input_max.spef THREADS=4 $(OPENROAD) flow/extract.tcl > $(3)/extract_max.log 2>&1 \
	  || { tail -5 $(3)/extract_max.log; exit 1; }
	INPUT_DB=$(1) INPUT_SPEF=$(3)/input_max.spef OUT_DIR=$(3) $(OPENROAD) flow/port_skew.tcl > $(3)/port_skew.log 2>&1 \
	  || { tail -20 $(3)/port_skew.log; exit 1; }
	@grep -E '^[0-9:]+ port_skew:' $(3)/port_skew.log
	if [ -f $(3)/final.odb ]; then cp $(3)/final.def $(4).def; cp $(3)/final.odb $(4).odb; \
	else cp $(2) $(4).def; cp $(1) $(4).odb; fi
endef

define extract
	@mkdir -p $(3)
	@for rules in max nom min; do \
	  RULES=$$rules DATABASE=$(1) SPEF=$(3)/$(2)_$$rules.spef THREADS=4 \
	    $(OPENROAD) flow/extract.tcl > $(3)/extract_$(2)_$$rules.log 2>&1 & \
	done; \
	status=0; for job in 1 2 3; do wait -n || status=1; done; \
	for rules in max nom min; do grep -E '^[0-9:]+ extract:' $(3)/extract_$(2)_$$rules.log || { tail -5 $(3)/extract_$(2)_$$rules.log; status=1; }; done; \
	exit $$status
endef

$(ROUTED_SPEF) &: $(SCRATCH)/extract.stamp
	$(call extract,$(ROUTED),routed,$(BUILD)/close)

$(CLOSED_SPEF) &: $(SCRATCH)/extract_final.stamp
	$(call extract,$(CLOSED),final,$(BUILD)/close)

$(FIXED_SPEF) &: $(SCRATCH)/extract_fix.stamp
	$(call extract,$(FIXED),edited,$(BUILD)/fix)

$(FINAL_SPEF) &: $(SCRATCH)/extract_fix_final.stamp
	$(call extract,$(FINAL),final,$(BUILD)/fix)

# Timing closure on the routed database, in rounds of repair, routing and
# extraction until the extracted timing is met: $(1) the start database,
# $(2) its parasitics' prefix, $(3) the build folder of the rounds, whose
# close/ receives them, $(4) the last round that repairs, $(5) settings put
# before each closure run (the ECO revisions give their thread count)
define close_rounds
	@mkdir -p $(3)/close
	@rm -f $(3)/close/final.odb $(3)/close/final.def $(3)/close/round_*
	@database=$(1); spef=$(2); round=1; \
	while :; do \
	  $(5) BUILD_DIR=$(3) ROUND=$$round LAST_ROUND=$(4) INPUT_DB=$$database INPUT_SPEF=$$spef $(OPENROAD) flow/close.tcl > $(3)/close/close_$$round.log 2>&1 \
	    || { tail -20 $(3)/close/close_$$round.log; exit 1; }; \
	  grep -E '^[0-9:]+ close:' $(3)/close/close_$$round.log; \
	  [ -f $(3)/close/final.odb ] && break; \
	  for rules in max nom min; do \
	    RULES=$$rules DATABASE=$(3)/close/round_$$round.odb SPEF=$(3)/close/round_$${round}_$$rules.spef THREADS=4 \
	      $(OPENROAD) flow/extract.tcl > $(3)/close/extract_round_$${round}_$$rules.log 2>&1 & \
	  done; \
	  status=0; for job in 1 2 3; do wait -n || status=1; done; \
	  [ $$status = 0 ] || { tail -5 $(3)/close/extract_round_$${round}_*.log; exit 1; }; \
	  database=$(3)/close/round_$$round.odb; spef=$(3)/close/round_$$round; round=$$((round + 1)); \
	done
endef

# Two rounds from the routed database
$(CLOSED): $(SCRATCH)/close.stamp
	$(call close_rounds,$(ROUTED),$(BUILD)/close/routed,$(BUILD),2)

# The last violations: nets whose routed detours break the slew limit or
# the antenna rule get buffers along their route (flow/fix.tcl), and one
# closure round judges and repairs the result
$(FIXED): $(SCRATCH)/fix.stamp
	@mkdir -p $(BUILD)/fix
	INPUT_DB=$(CLOSED) INPUT_SPEF=$(BUILD)/close/final INPUT_ANTENNA=$(BUILD)/close/antenna.txt $(OPENROAD) flow/fix.tcl > $(BUILD)/fix/fix.log 2>&1 \
	  || { tail -20 $(BUILD)/fix/fix.log; exit 1; }
	@grep -E '^[0-9:]+ fix:' $(BUILD)/fix/fix.log
	$(OPENROAD) flow/fix_antenna.tcl > $(BUILD)/fix/fix_antenna.log 2>&1 || { tail -20 $(BUILD)/fix/fix_antenna.log; exit 1; }
	@grep -E '^[0-9:]+ fix:' $(BUILD)/fix/fix_antenna.log

$(FIXED_CLOSED): $(SCRATCH)/fix_close.stamp
	$(call close_rounds,$(FIXED),$(BUILD)/fix/edited,$(BUILD)/fix,1)

# A second pass of the same, from the first pass's closed database and its
# last extraction, for what the first pass's repair left (fix-1: one net at
# 0.80 ns). The second pass is in fix/fix/.
$(FIXED_TWICE): $(SCRATCH)/fix2.stamp
	@mkdir -p $(BUILD)/fix/fix
	spef=$(BUILD)/fix/close/round_1; [ -f $${spef}_max.spef ] || spef=$(BUILD)/fix/edited; \
	BUILD_DIR=$(BUILD)/fix INPUT_DB=$(FIXED_CLOSED) INPUT_SPEF=$$spef INPUT_ANTENNA=$(BUILD)/fix/close/antenna.txt \
	  $(OPENROAD) flow/fix.tcl > $(BUILD)/fix/fix/fix.log 2>&1 || { tail -20 $(BUILD)/fix/fix/fix.log; exit 1; }
	@grep -E '^[0-9:]+ fix:' $(BUILD)/fix/fix/fix.log
	BUILD_DIR=$(BUILD)/fix $(OPENROAD) flow/fix_antenna.tcl > $(BUILD)/fix/fix/fix_antenna.log 2>&1 || { tail -20 $(BUILD)/fix/fix/fix_antenna.log; exit 1; }
	@grep -E '^[0-9:]+ fix:' $(BUILD)/fix/fix/fix_antenna.log
	$(call extract,$(BUILD)/fix/fix/edited.odb,edited,$(BUILD)/fix/fix)
	$(call close_rounds,$(BUILD)/fix/fix/edited.odb,$(BUILD)/fix/fix/edited,$(BUILD)/fix/fix,1)

# Port registers far from their clock's mean arrival take a nearer leaf
# (flow/port_skew.tcl). Its result, or the second pass's database where it
# changes nothing, is fix/final.odb, the final database.
$(FINAL): $(SCRATCH)/ports.stamp
	$(call port_skew,$(FIXED_TWICE),$(BUILD)/fix/fix/close/final.def,$(BUILD)/fix/ports,$(BUILD)/fix/final)

# Stream out
$(GDS): $(SCRATCH)/gds.stamp
	@mkdir -p $(BUILD)/gds
	DEF=$(BUILD)/fix/final.def $(PYTHON) flow/gds.py > $(BUILD)/gds/gds.log 2>&1 || { tail -20 $(BUILD)/gds/gds.log; exit 1; }
	@grep -E '^[0-9:]+ gds:' $(BUILD)/gds/gds.log

# Hand-off views: abstract, netlist, parasitics, timing models and SDC
$(VIEWS): $(SCRATCH)/views.stamp
	@mkdir -p $(BUILD)/views
	@for view in abstract func shift slow typical fast; do \
	  VIEW=$$view DATABASE=$(FINAL) SPEF_PREFIX=$(BUILD)/fix/final $(OPENROAD) flow/views.tcl > $(BUILD)/views/views_$$view.log 2>&1 || { tail -20 $(BUILD)/views/views_$$view.log; exit 1; }; \
	  grep -E '^[0-9:]+ views:' $(BUILD)/views/views_$$view.log; \
	done
	@for mode in func shift; do \
	  MODE=$$mode DATABASE=$(FINAL) VIEW_SDC=$(BUILD)/views/$(DESIGN)_$$mode.sdc SCRATCH_SDC=$(SCRATCH)/sdc_compare_$$mode.sdc \
	    $(OPENROAD) flow/sdc_compare.tcl > $(BUILD)/views/sdc_compare_$$mode.log 2>&1 || { tail -20 $(BUILD)/views/sdc_compare_$$mode.log; exit 1; }; \
	  grep -E '^[0-9:]+ sdc_compare:' $(BUILD)/views/sdc_compare_$$mode.log; \
	done

# Picture of the final database, by unit, into fix/close/
picture: $(FINAL)
	BUILD_DIR=$(BUILD)/fix STAGE=close DATABASE=$(FINAL) $(OPENROAD) flow/picture.tcl | grep 'picture:'

# Own gate-level checks: reset and latency on the synthesized netlist, and
# all three on the final one
gate-synth: $(NETLIST)
	python3 tb/gate/run_reset.py $(NETLIST) --work $(BUILD)/gate/synth_reset
	python3 tb/gate/run_latency.py $(NETLIST) --work $(BUILD)/gate/synth_latency

gate: $(VIEWS) $(SCANNED)
	python3 tb/gate/run_reset.py $(VIEWS)
	python3 tb/gate/run_latency.py $(VIEWS)
	python3 tb/gate/run_scan.py $(VIEWS) $(BUILD)/scan/chains.txt

# Clock insertion delay and skew per clock, one corner a session, after the
# tree on placement parasitics and on the final database's extraction
check-clocks: $(TREE) $(FINAL_SPEF)
	@for stage in cts close; do \
	  for corner in slow typical fast; do \
	    dir=$(BUILD); [ $$stage = close ] && dir=$(BUILD)/fix; \
	    BUILD_DIR=$$dir STAGE=$$stage CORNER=$$corner CHECK_DB=$$( [ $$stage = close ] && echo $(FINAL) || echo $(TREE) ) SPEF_DIR=$(BUILD)/fix \
	      $(OPENROAD) flow/check_clocks.tcl > $$dir/$$stage/check_clocks_$$corner.log 2>&1 \
	      || { tail -5 $$dir/$$stage/check_clocks_$$corner.log; exit 1; }; \
	    echo "$$stage $$corner"; sed -n '3,4p' $$dir/$$stage/clocks_$$corner.txt; \
	  done; \
	done

# Worst paths of a final database, one corner a session: setup at ss and
# hold at ff in each mode. $(1) the database, $(2) its parasitics' prefix,
# $(3) the folder of the reports.
define worst_paths
	@mkdir -p $(3)
	@for check in func:slow:max func:fast:min shift:slow:max shift:fast:min; do \
	  IFS=: read mode corner side <<< "$$check"; \
	  CHECK_DB=$(1) SPEF_PREFIX=$(2) MODE=$$mode CORNER=$$corner SIDE=$$side OUT=$(3)/$${mode}_$${corner}_$$side.txt \
	    $(OPENROAD) flow/worst_paths.tcl > $(3)/$${mode}_$${corner}_$$side.log 2>&1 \
	    || { tail -5 $(3)/$${mode}_$${corner}_$$side.log; exit 1; }; \
	  grep 'paths: worst' $(3)/$${mode}_$${corner}_$$side.log; \
	done
endef

# eco1-paths and eco2-paths are made by the pattern rule, which make does
# not apply to a target declared phony
.PHONY: paths
paths: $(FINAL) $(FINAL_SPEF)
	$(call worst_paths,$(FINAL),$(BUILD)/fix/final,$(BUILD)/paths)
eco%-paths: $(BUILD)/eco%/final.odb $(BUILD)/eco%/final_max.spef
	$(call worst_paths,$(BUILD)/eco$*/final.odb,$(BUILD)/eco$*/final,$(BUILD)/eco$*/paths)

# Three signoff runs side by side ran out of memory on a 47 GB machine (run
# rel-1b: the kernel stopped one run's OpenROAD at 10 GB), so the runs take
# turns. From an empty folder they did not overlap in run rel-1, since each
# starts when its revision's final database is made.
SIGNOFF_LOCK = $(BUILD)/signoff.lock

# Whole sign-off from a clean checkout: the base and both ECO revisions,
# each with the scan, reset, latency, clock and floorplan scripts
signoff: signoff-base signoff-eco1 signoff-eco2

# The project's own scripts run first. A failed one is written to
# own_checks.failed and sign-off still runs, so that every result of the
# revision is made; the target then fails, naming the scripts that failed.
define own_checks_end
	@if [ -s $(1) ]; then echo "$(2): the project's own checks failed: $$(tr '\n' ' ' < $(1))"; exit 1; fi
endef

signoff-base: $(GDS) $(VIEWS)
	@rm -f $(BUILD)/own_checks.failed
	$(MAKE) gate || echo gate >> $(BUILD)/own_checks.failed
	$(MAKE) check-clocks || echo check-clocks >> $(BUILD)/own_checks.failed
	CHECK_DB=$(FINAL) $(OPENROAD) flow/check_floorplan.tcl || echo check_floorplan >> $(BUILD)/own_checks.failed
	flock $(SIGNOFF_LOCK) signoff run signoff/$(DESIGN).toml --record
	$(call own_checks_end,$(BUILD)/own_checks.failed,signoff-base)

signoff-eco%: eco%-gds eco%-views
	@rm -f $(BUILD)/eco$*/own_checks.failed
	python3 tb/gate/run_reset.py $(BUILD)/eco$*/views/$(DESIGN).v --work $(BUILD)/eco$*/gate/reset || echo gate_reset >> $(BUILD)/eco$*/own_checks.failed
	python3 tb/gate/run_latency.py $(BUILD)/eco$*/views/$(DESIGN).v --work $(BUILD)/eco$*/gate/latency || echo gate_latency >> $(BUILD)/eco$*/own_checks.failed
	python3 tb/gate/run_scan.py $(BUILD)/eco$*/views/$(DESIGN).v $(BUILD)/eco$*/chains.txt --work $(BUILD)/eco$*/gate/scan || echo scan_flush >> $(BUILD)/eco$*/own_checks.failed
	@for corner in slow typical fast; do \
	  BUILD_DIR=$(BUILD)/eco$* CHECK_DB=$(BUILD)/eco$*/final.odb SPEF_DIR=$(BUILD)/eco$* CORNER=$$corner \
	    $(OPENROAD) flow/check_clocks.tcl > $(BUILD)/eco$*/check_clocks_$$corner.log 2>&1 \
	    || { tail -5 $(BUILD)/eco$*/check_clocks_$$corner.log; echo check_clocks_$$corner >> $(BUILD)/eco$*/own_checks.failed; }; \
	done
	CHECK_DB=$(BUILD)/eco$*/final.odb $(OPENROAD) flow/check_floorplan.tcl || echo check_floorplan >> $(BUILD)/eco$*/own_checks.failed
	$(MAKE) eco$*-except
	flock $(SIGNOFF_LOCK) signoff run signoff/$(DESIGN)_eco$*.toml --record
	$(call own_checks_end,$(BUILD)/eco$*/own_checks.failed,signoff-eco$*)

# Floorplan and scan targets on the placed design
check-floorplan: $(PLACED)
	$(OPENROAD) flow/check_floorplan.tcl

# Constraints and taps before routing
signoff-early: $(PLACED)
	signoff run signoff/$(DESIGN).toml --early $(PLACED)

# What CI runs on every landing, as two chains side by side: the base's
# function, then the derivative's and its revision's sources and benches,
# and for each design its
# placement without timing weights, gate-level reset and latency, early
# sign-off and floorplan check. The chains share no build folder, and each
# line of their output starts with the chain's name.
.PHONY: ci-base ci-w8
ci:
	@set -o pipefail; \
	$(MAKE) --no-print-directory ci-base 2>&1 | sed -u 's/^/base | /' & base=$$!; \
	$(MAKE) --no-print-directory ci-w8 2>&1 | sed -u 's/^/w8   | /' & w8=$$!; \
	wait $$base; base_status=$$?; echo "ci: base chain ended with status $$base_status after $$SECONDS s"; \
	wait $$w8; w8_status=$$?; echo "ci: derivative chain ended with status $$w8_status after $$SECONDS s"; \
	[ $$base_status -eq 0 ] && [ $$w8_status -eq 0 ]

ci-base:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage
	$(MAKE) place TIMING_DRIVEN=0
	$(MAKE) gate-synth
	$(MAKE) signoff-early TIMING_DRIVEN=0
	$(MAKE) check-floorplan TIMING_DRIVEN=0

ci-w8:
	$(MAKE) w8-src
	signoff run signoff/balaton_sgm_w8.toml --only design,bench
	$(MAKE) w8-eco1-src
	signoff run signoff/balaton_sgm_w8_eco1.toml --only design,bench --out $(BUILD)/signoff/balaton_sgm_w8_eco1_ci
	$(MAKE) w8-place TIMING_DRIVEN=0
	$(MAKE) w8-gate-synth
	$(MAKE) w8-signoff-early TIMING_DRIVEN=0
	$(MAKE) w8-check-floorplan TIMING_DRIVEN=0

# ECO revisions on the routed database
include flow/eco.mk

# Derivative of a window of 8
include flow/w8.mk
