BENCH_BUILD := build/bench
BENCH_JOBS ?= 2
BENCH_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_BINARY := $(BENCH_BUILD)/obj/Vjinsha_bch_tb

# sources and runs come from design.json, as signoff reads them
bench_list = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
BENCH_RTL = $(call bench_list,d["files"])
BENCH_TB = $(call bench_list,d["bench"]["files"])
BENCH_PERIOD = $(call bench_list,[str(d["clocks"][0]["period_ns"])])

.PHONY: bench bench-build bench-signoff

# The kit's own model of this cell is built on a UDP, which Verilator does not read.
$(BENCH_BUILD)/sg13g2_slgcp_1.v:
	@mkdir -p $(@D)
	@printf '%s\n' \
	  'module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);' \
	  '  reg enable_latch;' \
	  '  always_latch if (!CLK) enable_latch = GATE | SCE;' \
	  '  assign GCLK = CLK & enable_latch;' \
	  'endmodule' > $@

bench-build: $(BENCH_BUILD)/sg13g2_slgcp_1.v
	@test -n "$(PDK_ROOT)" || { echo "bench: PDK_ROOT is not set"; exit 1; }
	verilator --binary --timing -j $(BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  +define+FUNCTIONAL --top-module jinsha_bch_tb -Mdir $(BENCH_BUILD)/obj -o Vjinsha_bch_tb \
	  $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(BENCH_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	  $(BENCH_BUILD)/sg13g2_slgcp_1.v $(BENCH_RTL) $(BENCH_TB) > $(BENCH_BUILD)/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_BUILD)/build.log; exit 1; }

bench: bench-build
	@mkdir -p $(BENCH_BUILD)/runs
	@python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' > $(BENCH_BUILD)/runs.txt
	@passed=0; failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	  log=$(BENCH_BUILD)/runs/$$name.log; \
	  start=$$(date +%s.%N); \
	  timeout 300 $(BENCH_BINARY) $$plusargs +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q '^%Error\|BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); result=pass; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  figures=$$(grep '^FIGURE' $$log | cut -d' ' -f2- | tr '\n' ' '); \
	  printf '%-28s %-4s %6.1f s  %s\n' "$$name" "$$result" "$$seconds" "$$figures"; \
	  if [ $$result = FAIL ]; then grep -m 5 'ERROR\|%Error' $$log | sed 's/^/    /'; fi; \
	done < $(BENCH_BUILD)/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

bench-signoff:
	signoff run signoff/jinsha_bch.toml --only lock,design,bench -j $(BENCH_JOBS) --out build/signoff_bench
