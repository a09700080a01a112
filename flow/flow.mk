FLOW_WORK := build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/jinsha_bch/base
FLOW_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/jinsha_bch/base
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/jinsha_bch/base
FLOW_CORES := 8
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_WORK) NUM_CORES=$(FLOW_CORES)
OPENROAD = openroad -no_init -no_splash -threads $(FLOW_CORES) -exit

FLOW_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
FAST_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib

SYNTH_INPUTS = design.json $(FLOW_RTL) $(sort $(wildcard constraints/*)) flow/config.mk
FLOORPLAN_INPUTS = flow/outline.mk flow/tracks.tcl flow/fastroute.tcl flow/pins.tcl flow/floorplan.tcl \
  flow/scan_replace.tcl flow/macros.tcl flow/rows.tcl flow/pdn.tcl
PLACE_INPUTS = flow/global_place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/repair_wires.tcl flow/supplies.tcl

.PHONY: flow-synth flow-outline flow-floorplan flow-place flow-checks flow-early flow-picture flow-report \
  check-floorplan check-floorplan-fault flow-ci flow-unit-cells

# A stage runs again only when the content of its inputs changes, dates aside: the hash of its
# inputs and of the stage before it is kept beside its result.
# stage NAME, INPUTS, PREVIOUS STAGE, ORFS TARGETS, RESULT
define stage
	@mkdir -p $(FLOW_RESULTS)
	@hash=$$({ sha256sum $(2); cat $(if $(3),$(FLOW_RESULTS)/$(3).hash,/dev/null); } | sha256sum | cut -d' ' -f1); \
	if [ -f $(FLOW_RESULTS)/$(5) ] && [ "$$hash" = "$$(cat $(FLOW_RESULTS)/$(1).hash 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, $(5) kept"; \
	else \
	  rm -f $(FLOW_RESULTS)/$(1).hash && $(ORFS) $(4) && echo $$hash > $(FLOW_RESULTS)/$(1).hash; \
	fi
endef

flow-synth:
	$(call stage,synth,$(SYNTH_INPUTS),,do-yosys-canonicalize do-yosys do-1_synth,1_synth.odb)

# rewrites the committed outline from the current synthesis, until the outline is frozen
flow-outline: flow-synth
	SYNTH_DB=$(FLOW_RESULTS)/1_synth.odb OUTLINE_MK=flow/outline.mk $(OPENROAD) flow/outline.tcl

flow-floorplan: flow-synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),synth,do-floorplan,2_floorplan.odb)

flow-place: flow-floorplan
	$(call stage,place,$(PLACE_INPUTS),floorplan,do-place,3_place.odb)

# Each failure is named by the tool's own message, and a report that stops early fails.
flow-checks: flow-place
	@CI_DB=$(FLOW_RESULTS)/3_place.odb CI_SDC=constraints/jinsha_bch_flow.sdc \
	  SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	  $(OPENROAD) flow/ci_report.tcl > $(FLOW_REPORTS)/ci_checks.rpt 2>&1 || true
	@report=$(FLOW_REPORTS)/ci_checks.rpt; status=0; \
	grep -q '^== complete' $$report || { echo "flow-checks: $$report stops early"; status=1; }; \
	grep -q 'All shapes on net VDD are connected' $$report || { echo "flow-checks: VDD grid not confirmed"; status=1; }; \
	grep -q 'All shapes on net VSS are connected' $$report || { echo "flow-checks: VSS grid not confirmed"; status=1; }; \
	if grep -E 'unconstrained endpoints|missing set_(input|output)_delay' $$report; then status=1; fi; \
	if grep -E 'STA-[0-9]+.* not found|STA-0471' $$report $(FLOW_LOGS)/[23]_*.log; then status=1; fi; \
	if grep -E 'PSM-00(38|39|69)|Unconnected supply pin' $$report | head -20 | grep .; then status=1; fi; \
	if grep -E 'DPL-[0-9]+' $$report | head -20 | grep .; then status=1; fi; \
	if grep -E '^\[ERROR' $$report; then status=1; fi; \
	[ $$status -eq 0 ] && echo "flow-checks: constraints, supplies and placement clean"; exit $$status

flow-early: flow-place
	signoff run signoff/jinsha_bch.toml -j $(FLOW_CORES) --early $(FLOW_RESULTS)/3_place.odb --out build/flow/signoff-early

check-floorplan: flow-place
	FLOORPLAN_DB=$(FLOW_RESULTS)/2_floorplan.odb PLACED_DB=$(FLOW_RESULTS)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# passes only when the check catches a macro moved into the margin above the notch
check-floorplan-fault: flow-place
	@if CHECK_FAULT=moved_macro FLOORPLAN_DB=$(FLOW_RESULTS)/2_floorplan.odb PLACED_DB=$(FLOW_RESULTS)/3_place.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_REPORTS)/check_floorplan_fault.log 2>&1; then \
	  echo "check-floorplan-fault: the check passed a moved macro"; exit 1; \
	fi; \
	grep -E '^FAIL' $(FLOW_REPORTS)/check_floorplan_fault.log || \
	  { echo "check-floorplan-fault: the check stopped without a FAIL line"; exit 1; }

# cells, flip-flops and clock gates by unit of the synthesized netlist (record Area by module)
flow-unit-cells: flow-synth
	UNIT_DB=$(FLOW_RESULTS)/1_synth.odb $(OPENROAD) scripts/unit_cells.tcl | tee $(FLOW_REPORTS)/unit_cells.txt

flow-picture: flow-place
	PICTURE_DB=$(FLOW_RESULTS)/3_place.odb PICTURE_SHAPES=$(FLOW_WORK)/place_shapes.txt $(OPENROAD) flow/picture.tcl
	$(PYTHON_EXE) flow/picture.py $(FLOW_WORK)/place_shapes.txt runs/placement.png

flow-ci: flow-checks flow-early check-floorplan check-floorplan-fault

# timing at the slow corner and hold at the fast one, ideal clocks, and a trial global route
flow-report: flow-place
	REPORT_DB=$(FLOW_RESULTS)/3_place.odb REPORT_SDC=constraints/jinsha_bch_func.sdc REPORT_ROUTE=1 \
	  REPORT_FASTROUTE=flow/fastroute.tcl REPORT_CONGESTION=$(FLOW_REPORTS)/place_congestion.rpt \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	  $(OPENROAD) flow/place_report.tcl > $(FLOW_REPORTS)/place_timing.rpt 2>&1
	@grep -q '^== complete' $(FLOW_REPORTS)/place_timing.rpt || { echo "flow-report: report stops early"; exit 1; }
	@sed -n '/^== summary/,/^== electrical/p' $(FLOW_REPORTS)/place_timing.rpt
	@echo "slew, capacitance and fanout violations: $$(sed -n '/^== electrical/,/^== failing/p' $(FLOW_REPORTS)/place_timing.rpt | grep -c VIOLATED)"
	@sed -n '/^== failing endpoints/,/^== worst path/p' $(FLOW_REPORTS)/place_timing.rpt
include flow/signoff.mk
