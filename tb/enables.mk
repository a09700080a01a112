ENABLES_BUILD := build/enables
ENABLES_JOBS ?= 2

.PHONY: enables

# Enable rates of the clock gates and change rates of the free-running banks on the workload run.
# The monitors are bound into the bench's build, so the bench itself is unchanged.
enables: $(BENCH_BUILD)/sg13g2_slgcp_1.v
	@test -n "$(PDK_ROOT)" || { echo "enables: PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(ENABLES_BUILD)
	verilator --binary --timing -j $(ENABLES_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  +define+FUNCTIONAL --top-module jinsha_bch_tb -Mdir $(ENABLES_BUILD)/obj -o Vjinsha_bch_tb \
	  $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(BENCH_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	  $(BENCH_BUILD)/sg13g2_slgcp_1.v $(BENCH_RTL) $(BENCH_TB) tb/enable_rates.sv > $(ENABLES_BUILD)/build.log 2>&1 \
	  || { tail -n 30 $(ENABLES_BUILD)/build.log; exit 1; }
	@timeout 300 $(ENABLES_BUILD)/obj/Vjinsha_bch_tb +test=workload +period_ns=$(BENCH_PERIOD) \
	  > $(ENABLES_BUILD)/workload.log 2>&1 < /dev/null; \
	grep -q '^BENCH PASS' $(ENABLES_BUILD)/workload.log || { echo "enables: the workload run did not pass"; exit 1; }; \
	grep '^gate ' $(ENABLES_BUILD)/workload.log | sort -k 2,2V > $(ENABLES_BUILD)/rates.txt; \
	grep '^bank ' $(ENABLES_BUILD)/workload.log >> $(ENABLES_BUILD)/rates.txt; \
	cat $(ENABLES_BUILD)/rates.txt; \
	echo "$$(grep -c '^gate ' $(ENABLES_BUILD)/rates.txt) clock gates, $$(grep -c '^bank ' $(ENABLES_BUILD)/rates.txt) free-running banks"; \
	grep -q '^gate ' $(ENABLES_BUILD)/rates.txt
