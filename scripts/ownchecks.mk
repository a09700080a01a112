OWN_BUILD := build/ownchecks
DB ?= build/flow/results/ihp-sg13g2/jinsha_bch/base/6_final.odb
OWN_OUT ?= $(OWN_BUILD)
OWN_THREADS := 2
OWN_OPENROAD = openroad -no_init -no_splash -threads $(OWN_THREADS) -exit

# corners as signoff names them, each with its own Liberty
OWN_STDCELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
OWN_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
OWN_CORNERS := slow_1p08V_125C fast_1p32V_m40C
OWN_LIBS_slow_1p08V_125C := $(OWN_STDCELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(OWN_SRAM_LIB)_slow_1p08V_125C.lib
OWN_LIBS_fast_1p32V_m40C := $(OWN_STDCELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(OWN_SRAM_LIB)_fast_1p32V_m55C.lib
OWN_MODES := func shift
OWN_SDC_func ?= constraints/jinsha_bch_func.sdc
OWN_SDC_shift ?= constraints/jinsha_bch_shift.sdc
OWN_SPEF_DIR ?= build/signoff/jinsha_bch/parasitics
OWN_EXTRA_SDC ?=
OWN_FAULT ?=
OWN_FLOORPLAN_DB ?= build/flow/results/ihp-sg13g2/jinsha_bch/base/2_floorplan.odb

OWN_CELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
OWN_SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
OWN_SRAM_MODEL := $(OWN_SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(OWN_SRAM_VERILOG)/RM_IHPSG13_1P_256x32_c2_bm_bist.v

.PHONY: own-checks own-scan own-xcheck own-clocks own-sram-hold own-outline own-faults own-frozen own-frozen-fault \
  own-power own-power-fault own-slews

own_need_db = @test -f $(DB) || { echo "$@: FAIL, $(DB) does not exist"; exit 1; }

# scan shift through every chain, Verilator on cells from Liberty
own-scan:
	$(own_need_db)
	@mkdir -p $(OWN_OUT)/scan
	@SCAN_DB=$(DB) SCAN_NETLIST=$(OWN_OUT)/scan/netlist.v SCAN_CHAINS=$(OWN_OUT)/scan/chains.txt \
	  $(OWN_OPENROAD) scripts/scan_shift/chains.tcl > $(OWN_OUT)/scan/chains.log 2>&1 \
	  || { tail -n 5 $(OWN_OUT)/scan/chains.log; echo "$@: FAIL, the chains could not be traced"; exit 1; }
	@yosys -q -p "read_liberty -ignore_miss_func $(OWN_STDCELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib; \
	  write_verilog -noattr $(OWN_OUT)/scan/cells.v" > $(OWN_OUT)/scan/cells.log 2>&1 \
	  || { tail -n 5 $(OWN_OUT)/scan/cells.log; echo "$@: FAIL, no cell models"; exit 1; }
	@verilator --binary --timing -j $(OWN_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  +define+FUNCTIONAL --top-module scan_shift_tb -Mdir $(OWN_OUT)/scan/obj -o Vscan_shift_tb \
	  $(OWN_SRAM_MODEL) $(OWN_OUT)/scan/cells.v scripts/scan_shift/sg13g2_slgcp_1.v $(OWN_OUT)/scan/netlist.v \
	  scripts/scan_shift/scan_shift_tb.sv > $(OWN_OUT)/scan/build.log 2>&1 \
	  || { tail -n 20 $(OWN_OUT)/scan/build.log; echo "$@: FAIL, the netlist did not build"; exit 1; }
	@args=$$(awk '$$1 == "flops" { printf "+flops=%d ", $$2 } \
	  $$1 == "chain" { printf "+length%d=%d +inverted%d=%d ", $$2, $$3, $$2, $$4 }' $(OWN_OUT)/scan/chains.txt); \
	timeout 600 $(OWN_OUT)/scan/obj/Vscan_shift_tb $$args > $(OWN_OUT)/scan/run.log 2>&1; status=$$?; \
	grep '^ERROR' $(OWN_OUT)/scan/chains.log; \
	grep '^FAIL' $(OWN_OUT)/scan/run.log; \
	if [ $$status -eq 0 ] && grep -q '^scan shift: PASS' $(OWN_OUT)/scan/run.log && ! grep -q '^ERROR' $(OWN_OUT)/scan/chains.log; then \
	  grep '^scan shift: PASS' $(OWN_OUT)/scan/run.log; \
	else \
	  echo "scan shift: FAIL, see $(OWN_OUT)/scan/run.log"; exit 1; \
	fi

# Four-state simulation from unknown flip-flops in Icarus. Q of every kit flip-flop gets 100 ps,
# because with zero-delay models a flip-flop behind a deeper clock branch samples its
# neighbour's new value.
own-xcheck:
	$(own_need_db)
	@mkdir -p $(OWN_OUT)/xcheck
	@XCHECK_DB=$(DB) XCHECK_NETLIST=$(OWN_OUT)/xcheck/netlist.v $(OWN_OPENROAD) scripts/xcheck/netlist.tcl \
	  > $(OWN_OUT)/xcheck/netlist.log 2>&1 \
	  || { tail -n 5 $(OWN_OUT)/xcheck/netlist.log; echo "$@: FAIL, no netlist"; exit 1; }
	@sed -E 's/^([[:space:]]*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #(0.1) (\2, \3);/' \
	  $(OWN_CELL_VERILOG)/sg13g2_stdcell.v > $(OWN_OUT)/xcheck/cells.v
	@grep -q 'buf #(0.1) (Q, int_fwire_IQ);' $(OWN_OUT)/xcheck/cells.v \
	  || { echo "$@: FAIL, the kit's flip-flop models have changed, Q was not delayed"; exit 1; }
	@iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o $(OWN_OUT)/xcheck/xcheck.vvp scripts/xcheck/xcheck_tb.sv \
	  $(OWN_OUT)/xcheck/netlist.v $(OWN_OUT)/xcheck/cells.v $(OWN_CELL_VERILOG)/sg13g2_udp.v $(OWN_SRAM_MODEL) \
	  > $(OWN_OUT)/xcheck/compile.log 2>&1 \
	  || { grep -v 'sorry: ifnone' $(OWN_OUT)/xcheck/compile.log | tail -n 10; echo "$@: FAIL, the netlist did not compile"; exit 1; }
	@timeout 1800 vvp -n $(OWN_OUT)/xcheck/xcheck.vvp > $(OWN_OUT)/xcheck/run.log 2>&1; status=$$?; \
	grep '^FAIL' $(OWN_OUT)/xcheck/run.log; \
	if [ $$status -eq 0 ] && grep -q '^xcheck: PASS' $(OWN_OUT)/xcheck/run.log; then \
	  grep '^xcheck: PASS' $(OWN_OUT)/xcheck/run.log; \
	else \
	  grep -m 3 '^UNKNOWN' $(OWN_OUT)/xcheck/run.log; \
	  echo "xcheck: FAIL, see $(OWN_OUT)/xcheck/run.log"; exit 1; \
	fi

# one openroad session for each mode and corner
own-clocks:
	$(own_need_db)
	@mkdir -p $(OWN_OUT)/clocks
	@status=0; \
	$(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS), \
	  log=$(OWN_OUT)/clocks/$(mode)_$(corner).log; \
	  OWN_DB=$(DB) OWN_MODE=$(mode) OWN_CORNER=$(corner) OWN_LIBS="$(OWN_LIBS_$(corner))" \
	    OWN_SDC="$(OWN_SDC_$(mode)) $(OWN_EXTRA_SDC)" OWN_SPEF=$(OWN_SPEF_DIR)/$(corner).spef \
	    OWN_REPORT=$(OWN_OUT)/clocks/$(mode)_$(corner).rpt $(OWN_OPENROAD) scripts/clock_report.tcl > $$log 2>&1 \
	    || status=1; \
	  grep '^clocks $(mode) $(corner): ' $$log || { echo "clocks $(mode) $(corner): FAIL, stopped: $$(tail -n 1 $$log)"; status=1; };)) \
	if [ $$status -eq 0 ]; then echo "own-clocks: PASS, reports in $(OWN_OUT)/clocks"; \
	else echo "own-clocks: FAIL, reports in $(OWN_OUT)/clocks"; exit 1; fi

own-sram-hold:
	$(own_need_db)
	@mkdir -p $(OWN_OUT)/sram_hold
	@status=0; \
	$(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS), \
	  log=$(OWN_OUT)/sram_hold/$(mode)_$(corner).log; \
	  OWN_DB=$(DB) OWN_MODE=$(mode) OWN_CORNER=$(corner) OWN_LIBS="$(OWN_LIBS_$(corner))" \
	    OWN_SDC="$(OWN_SDC_$(mode)) $(OWN_EXTRA_SDC)" OWN_SPEF=$(OWN_SPEF_DIR)/$(corner).spef \
	    OWN_FAULT=$(OWN_FAULT) OWN_REPORT=$(OWN_OUT)/sram_hold/$(mode)_$(corner).rpt \
	    $(OWN_OPENROAD) scripts/sram_hold.tcl > $$log 2>&1 || status=1; \
	  grep '^sram hold $(mode) $(corner): ' $$log || { echo "sram hold $(mode) $(corner): FAIL, stopped: $$(tail -n 1 $$log)"; status=1; };)) \
	if [ $$status -eq 0 ]; then echo "own-sram-hold: PASS, reports in $(OWN_OUT)/sram_hold"; \
	else echo "own-sram-hold: FAIL, reports in $(OWN_OUT)/sram_hold"; exit 1; fi

# the floorplan check on the final layout, which also gives its utilization over the L
own-outline:
	$(own_need_db)
	@mkdir -p $(OWN_OUT)/outline
	@FLOORPLAN_DB=$(OWN_FLOORPLAN_DB) PLACED_DB=$(DB) $(OWN_OPENROAD) scripts/check_floorplan.tcl \
	  > $(OWN_OUT)/outline/check.log 2>&1; status=$$?; \
	grep -E '^(FAIL|INFO utilization)' $(OWN_OUT)/outline/check.log; \
	if [ $$status -eq 0 ] && grep -q '^check_floorplan: all passed' $(OWN_OUT)/outline/check.log; then \
	  echo "own-outline: PASS, see $(OWN_OUT)/outline/check.log"; \
	else \
	  echo "own-outline: FAIL, see $(OWN_OUT)/outline/check.log"; exit 1; \
	fi

own-checks:
	@status=0; \
	for check in own-scan own-xcheck own-clocks own-sram-hold own-outline; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check DB=$(DB) || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "own-checks: PASS on $(DB)"; else echo "own-checks: FAIL on $(DB)"; exit 1; fi

# SRAM places and the supply wiring of the final layout against the start of the ECO. The
# sign-off command's frozen check keeps TopMetal1 and its vias, but not the SRAM places or the
# Metal5 straps, which share their layer with signal wires.
FROZEN_START ?=
own-frozen:
	$(own_need_db)
	@test -f "$(FROZEN_START)" || { echo "$@: FAIL, no start database '$(FROZEN_START)'"; exit 1; }
	@mkdir -p $(OWN_OUT)/frozen
	@for side in start final; do \
	  db=$$([ $$side = start ] && echo $(FROZEN_START) || echo $(DB)); \
	  FROZEN_DB=$$db FROZEN_DUMP=$(OWN_OUT)/frozen/$$side.txt $(OWN_OPENROAD) scripts/frozen/dump.tcl \
	    > $(OWN_OUT)/frozen/$$side.log 2>&1 || { tail -n 5 $(OWN_OUT)/frozen/$$side.log; echo "$@: FAIL, $$db not read"; exit 1; }; \
	done
	@status=0; \
	for side in start final; do \
	  srams=$$(grep -c '^sram ' $(OWN_OUT)/frozen/$$side.txt); \
	  straps=$$(grep -c '^wire \S* Metal5 ' $(OWN_OUT)/frozen/$$side.txt); \
	  top=$$(grep -c '^wire \S* TopMetal1 ' $(OWN_OUT)/frozen/$$side.txt); \
	  echo "frozen $$side: $$srams SRAMs, $$straps Metal5 and $$top TopMetal1 supply wires, $$(wc -l < $(OWN_OUT)/frozen/$$side.txt) lines"; \
	  [ $$srams -eq 8 ] && [ $$straps -gt 0 ] && [ $$top -gt 0 ] || { echo "FAIL $$side: SRAMs or supply straps missing"; status=1; }; \
	done; \
	diff $(OWN_OUT)/frozen/start.txt $(OWN_OUT)/frozen/final.txt > $(OWN_OUT)/frozen/diff.txt; \
	changed=$$(grep -c '^[<>]' $(OWN_OUT)/frozen/diff.txt); \
	if [ $$changed -gt 0 ]; then \
	  grep -m 5 '^[<>]' $(OWN_OUT)/frozen/diff.txt | sed 's/^/FAIL changed: /'; status=1; \
	fi; \
	if [ $$status -eq 0 ]; then \
	  echo "own-frozen: PASS, SRAM places and supply wiring equal to $(FROZEN_START)"; \
	else \
	  echo "own-frozen: FAIL, $$changed lines differ, see $(OWN_OUT)/frozen/diff.txt"; exit 1; \
	fi

# the comparison must fail on a moved SRAM and on a removed Metal5 strap
own-frozen-fault:
	$(own_need_db)
	@mkdir -p $(OWN_FAULTS)
	@status=0; \
	for fault in sram_moved strap_removed; do \
	  PLANT_DB=$(DB) PLANT_FAULT=$$fault PLANT_OUTPUT=$(OWN_FAULTS)/$$fault.odb \
	    $(OWN_OPENROAD) scripts/frozen/plant.tcl > $(OWN_FAULTS)/$$fault.plant.log 2>&1 || status=1; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-frozen FROZEN_START=$(DB) \
	    DB=$(OWN_FAULTS)/$$fault.odb OWN_OUT=$(OWN_FAULTS)/$$fault > $(OWN_FAULTS)/$$fault.log 2>&1 && status=1; \
	  grep -q '^FAIL changed: ' $(OWN_FAULTS)/$$fault.log || status=1; \
	  echo "$$fault: $$(grep '^planted' $(OWN_FAULTS)/$$fault.plant.log), $$(grep '^own-frozen' $(OWN_FAULTS)/$$fault.log)"; \
	done; \
	if [ $$status -eq 0 ]; then echo "own-frozen-fault: PASS, the comparison fails on both faults"; \
	else echo "own-frozen-fault: FAIL, a planted fault was missed or a fault run stopped, logs in $(OWN_FAULTS)"; exit 1; fi

# Each check must fail on its planted fault, and say so in its summary line; a crash is no catch.
OWN_FAULTS := $(OWN_BUILD)/faults
own-faults:
	$(own_need_db)
	@mkdir -p $(OWN_FAULTS)
	@status=0; \
	FAULT_DB=$(DB) FAULT_CHAIN=3 FAULT_OUTPUT=$(OWN_FAULTS)/scan_cut.odb \
	  $(OWN_OPENROAD) scripts/scan_shift/cut_chain.tcl > $(OWN_FAULTS)/scan_cut.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-scan DB=$(OWN_FAULTS)/scan_cut.odb \
	  OWN_OUT=$(OWN_FAULTS) > $(OWN_FAULTS)/scan.log 2>&1 && status=1; \
	grep -q '^FAIL chain 3' $(OWN_FAULTS)/scan.log || status=1; \
	echo "cut scan chain: $$(grep '^scan shift' $(OWN_FAULTS)/scan.log)"; \
	FAULT_DB=$(DB) FAULT_INSTANCE='u_stream_in/in_frame*' FAULT_OUTPUT=$(OWN_FAULTS)/reset_tie.odb \
	  $(OWN_OPENROAD) scripts/xcheck/break_reset.tcl > $(OWN_FAULTS)/reset_tie.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-xcheck DB=$(OWN_FAULTS)/reset_tie.odb \
	  OWN_OUT=$(OWN_FAULTS) > $(OWN_FAULTS)/xcheck.log 2>&1 && status=1; \
	grep -q '^FAIL .* control output unknown' $(OWN_FAULTS)/xcheck.log || status=1; \
	echo "broken reset tie: $$(grep '^xcheck' $(OWN_FAULTS)/xcheck.log)"; \
	echo 'set_max_transition -clock_path 0.010 [all_clocks]' > $(OWN_FAULTS)/clock_limit.sdc; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-clocks DB=$(DB) OWN_OUT=$(OWN_FAULTS) \
	  OWN_EXTRA_SDC=$(OWN_FAULTS)/clock_limit.sdc > $(OWN_FAULTS)/clocks.log 2>&1 && status=1; \
	[ $$(grep -c '^clocks .*: FAIL, .*[1-9][0-9]* over' $(OWN_FAULTS)/clocks.log) -eq 4 ] || status=1; \
	echo "clock slew limit of 10 ps: $$(grep '^own-clocks' $(OWN_FAULTS)/clocks.log)"; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-sram-hold DB=$(DB) OWN_OUT=$(OWN_FAULTS) \
	  OWN_FAULT=late_sram_clock > $(OWN_FAULTS)/sram_hold.log 2>&1 && status=1; \
	[ $$(grep -c '^sram hold .*: FAIL.* [1-9][0-9]* negative' $(OWN_FAULTS)/sram_hold.log) -eq 4 ] || status=1; \
	echo "late SRAM clock: $$(grep '^own-sram-hold' $(OWN_FAULTS)/sram_hold.log)"; \
	if [ $$status -eq 0 ]; then echo "own-faults: PASS, every check fails on its fault"; \
	else echo "own-faults: FAIL, a planted fault was missed or a fault run stopped, logs in $(OWN_FAULTS)"; exit 1; fi

# power of a sign-off run by part and by unit, from its per-instance table and the database
POWER_RUN ?= build/signoff/full
POWER_CLOCKS ?= core_clk reg_clk
POWER_SUBUNITS ?= u_chien_search/u_parity u_syndrome_unit/u_queue u_syndrome_unit/g_unit[*].u_remainder
own-power:
	$(own_need_db)
	@mkdir -p $(OWN_OUT)/power
	@rm -f $(OWN_OUT)/power/power.txt $(OWN_OUT)/power/parts.tsv
	@POWER_RUN=$(POWER_RUN) POWER_DB=$(DB) POWER_CLOCKS="$(POWER_CLOCKS)" POWER_SUBUNITS="$(POWER_SUBUNITS)" \
	  POWER_REPORT=$(OWN_OUT)/power/power.txt POWER_CELLS=$(OWN_OUT)/power/parts.tsv \
	  $(OWN_OPENROAD) scripts/power_report.tcl > $(OWN_OUT)/power/power.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^power: PASS' $(OWN_OUT)/power/power.log; then \
	  cat $(OWN_OUT)/power/power.txt; \
	  echo "own-power: PASS,$$(grep '^power: PASS' $(OWN_OUT)/power/power.log | cut -d, -f2-), table in $(OWN_OUT)/power"; \
	else \
	  grep '^FAIL' $(OWN_OUT)/power/power.log || tail -n 5 $(OWN_OUT)/power/power.log; \
	  echo "own-power: FAIL, see $(OWN_OUT)/power/power.log"; exit 1; \
	fi

# Each bad copy of the run's table must stop the report with its own FAIL line.
own-power-fault:
	$(own_need_db)
	@test -f $(POWER_RUN)/power/instances.tsv || { echo "$@: FAIL, no $(POWER_RUN)/power/instances.tsv"; exit 1; }
	@status=0; \
	for fault in short_line header not_number unknown_instance missing_instance missing_table; do \
	  run=$(OWN_OUT)/faults/power/$$fault; \
	  rm -rf $$run; mkdir -p $$run/power; \
	  cp $(POWER_RUN)/report.json $$run/report.json; \
	  table=$(POWER_RUN)/power/instances.tsv; \
	  case $$fault in \
	    short_line) awk -F'\t' -v OFS='\t' 'NR == 1000 { NF = 5 } 1' $$table > $$run/power/instances.tsv; \
	      expected='line 1000 has 5 fields, not 6';; \
	    header) sed '1s/total_w/total/' $$table > $$run/power/instances.tsv; \
	      expected='has the header';; \
	    not_number) awk -F'\t' -v OFS='\t' 'NR == 2000 { $$5 = "n/a" } 1' $$table > $$run/power/instances.tsv; \
	      expected="line 2000: 'n/a' is not a number";; \
	    unknown_instance) awk -F'\t' -v OFS='\t' '{ print } NR == 3000 { $$1 = $$1 "_spare"; print }' $$table \
	      > $$run/power/instances.tsv; \
	      expected='_spare .* is in .* but not in the database';; \
	    missing_instance) sed '4000d' $$table > $$run/power/instances.tsv; \
	      expected='is in the database but not in';; \
	    missing_table) expected='instances.tsv cannot be read';; \
	  esac; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-power DB=$(DB) POWER_RUN=$$run \
	    OWN_OUT=$$run/out > $$run/own-power.log 2>&1 && status=1; \
	  grep -q "^FAIL .*$$expected" $$run/own-power.log || status=1; \
	  echo "$$fault: $$(grep -m 1 '^FAIL' $$run/own-power.log), $$(grep '^own-power' $$run/own-power.log)"; \
	done; \
	if [ $$status -eq 0 ]; then echo "own-power-fault: PASS, the report stops on every bad table"; \
	else echo "own-power-fault: FAIL, a bad table was accepted or failed for another reason, logs in $(OWN_OUT)/faults/power"; exit 1; fi

# pins over 0.75, 1.0 and 1.5 ns at the slow corner, with the sign-off run's parasitics
own-slews:
	$(own_need_db)
	@mkdir -p $(OWN_OUT)/slews
	@OWN_DB=$(DB) OWN_CORNER=slow_1p08V_125C OWN_LIBS="$(OWN_LIBS_slow_1p08V_125C)" OWN_SDC="$(OWN_SDC_func)" \
	  OWN_SPEF=$(OWN_SPEF_DIR)/slow_1p08V_125C.spef $(OWN_OPENROAD) scripts/slew_report.tcl \
	  > $(OWN_OUT)/slews/slow_1p08V_125C.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep '^slews ' $(OWN_OUT)/slews/slow_1p08V_125C.log; then :; \
	else tail -n 3 $(OWN_OUT)/slews/slow_1p08V_125C.log; echo "own-slews: FAIL, see $(OWN_OUT)/slews"; exit 1; fi

# Spare cells: count, mix, area, state and the distance from each unit's registers to the nearest
# free spare of each type. SPARES_FREE=1 fails on any spare in use, as in the base.
SPARES_FREE ?= 0
SPARES_POWER ?=
SPARES_RENAMED ?=
.PHONY: own-spares own-spares-fault
own-spares:
	$(own_need_db)
	@mkdir -p $(OWN_OUT)/spares
	@SPARE_DB=$(DB) SPARE_EXPECT_FREE=$(SPARES_FREE) SPARE_POWER=$(SPARES_POWER) SPARE_RENAMED=$(SPARES_RENAMED) SPARE_BOXES=$(OWN_OUT)/spares/boxes.txt \
	  $(OWN_OPENROAD) scripts/spare_report.tcl > $(OWN_OUT)/spares/report.txt 2>&1; status=$$?; \
	grep '^FAIL' $(OWN_OUT)/spares/report.txt | head -20; \
	if [ $$status -eq 0 ] && grep -q '^spares: PASS' $(OWN_OUT)/spares/report.txt; then \
	  grep '^spares: PASS' $(OWN_OUT)/spares/report.txt; \
	else \
	  echo "spares: FAIL, see $(OWN_OUT)/spares/report.txt"; exit 1; \
	fi

# the report must fail on a spare input left open
own-spares-fault:
	$(own_need_db)
	@mkdir -p $(OWN_FAULTS)
	@SPARE_DB=$(DB) SPARE_FAULT=open_input $(OWN_OPENROAD) scripts/spare_report.tcl > $(OWN_FAULTS)/spares.log 2>&1 \
	  && { echo "own-spares-fault: FAIL, the report passed an open spare input"; exit 1; }; \
	grep -q '^FAIL spare_.*_nand2_1_0/A is open' $(OWN_FAULTS)/spares.log \
	  || { echo "own-spares-fault: FAIL, the report stopped without naming the open input"; exit 1; }; \
	echo "own-spares-fault: PASS, the report fails on an open spare input"
