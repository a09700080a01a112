COUNTERS_BUILD := build/counters
COUNTERS_FAULT := $(COUNTERS_BUILD)/fault
COUNTERS_JOBS ?= 2
COUNTERS_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
COUNTERS_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: counters counters-build counters-fault counters-fault-build

# build: object directory, RTL files
define counters_verilate
	@test -n "$(PDK_ROOT)" || { echo "counters: PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(1)
	verilator --binary --timing -j $(COUNTERS_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  +define+FUNCTIONAL --top-module counters_tb -Mdir $(1)/obj -o Vcounters_tb \
	  $(COUNTERS_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(COUNTERS_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	  $(BENCH_BUILD)/sg13g2_slgcp_1.v $(2) tb/counters_tb.sv > $(1)/build.log 2>&1 \
	  || { tail -n 30 $(1)/build.log; exit 1; }
endef

# run: object directory
define counters_run
	@start=$$(date +%s); \
	timeout 120 $(1)/obj/Vcounters_tb > $(1)/run.log 2>&1 < /dev/null; \
	echo "exit status $$?, $$(( $$(date +%s) - start )) s"; \
	grep '^FAIL' $(1)/run.log | head -n 20; \
	grep -v '^- ' $(1)/run.log | tail -n 2
endef

# the clock gate model comes from tb/bench.mk
counters-build: $(BENCH_BUILD)/sg13g2_slgcp_1.v
	$(call counters_verilate,$(COUNTERS_BUILD),$(COUNTERS_RTL))

counters: counters-build
	$(call counters_run,$(COUNTERS_BUILD))
	@test "$$(grep -v '^- ' $(COUNTERS_BUILD)/run.log | tail -n 1)" = "COUNTERS PASS" \
	  && ! grep -q '^FAIL\|%Error' $(COUNTERS_BUILD)/run.log

# A deliberate test fault: bit 21 of UNCORRECTABLE reads 0 in a copy of the RTL, which the
# bench must report. Only a finished run with a FAIL line on that counter counts as a catch.
counters-fault-build: $(BENCH_BUILD)/sg13g2_slgcp_1.v
	@rm -rf $(COUNTERS_FAULT)/rtl
	@mkdir -p $(COUNTERS_FAULT)/rtl
	@cp $(COUNTERS_RTL) $(COUNTERS_FAULT)/rtl/
	@sed -i \
	  -e "s/^  logic \[31:0\] uncorrectable;/&\n  logic [31:0] uncorrectable_count;\n  assign uncorrectable = {uncorrectable_count[31:22], 1'b0, uncorrectable_count[20:0]};/" \
	  -e "s/\.count(uncorrectable)/.count(uncorrectable_count)/" \
	  $(COUNTERS_FAULT)/rtl/reg_port.sv
	@test $$(grep -cw uncorrectable_count $(COUNTERS_FAULT)/rtl/reg_port.sv) -eq 3 \
	  || { echo "counters-fault: the fault did not apply to reg_port.sv"; exit 1; }
	$(call counters_verilate,$(COUNTERS_FAULT),$(addprefix $(COUNTERS_FAULT)/,$(COUNTERS_RTL)))

counters-fault: counters-fault-build
	$(call counters_run,$(COUNTERS_FAULT))
	@test "$$(grep -v '^- ' $(COUNTERS_FAULT)/run.log | tail -n 1)" = "COUNTERS FAIL" \
	  && grep -q '^FAIL UNCORRECTABLE preload [0-9a-f]*: read ' $(COUNTERS_FAULT)/run.log \
	  && ! grep -q '^FAIL watchdog\|not sent within\|no rp_ack\|%Error' $(COUNTERS_FAULT)/run.log \
	  && echo "counters-fault: fault caught"
