A1_BUILD := build/a1
A1_SRC := $(A1_BUILD)/src
A1_DESIGN := signoff/jinsha_bch_a1_design.json
A1_JOBS ?= 4
A1_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
A1_MUTANTS := $(sort $(basename $(notdir $(wildcard eco/a1_mutants/*.patch))))

# sources and runs come from a design JSON, as signoff reads them
a1_json = $(shell python3 -c 'import json; d = json.load(open("$(1)")); print(" ".join($(2)))')
A1_RTL = $(call a1_json,$(A1_DESIGN),d["files"])
A1_TB = $(call a1_json,$(A1_DESIGN),d["bench"]["files"])
A1_BASE_RTL = $(call a1_json,design.json,d["files"])
A1_LOCKED_TB = $(call a1_json,design.json,d["bench"]["files"])
A1_PERIOD = $(call a1_json,$(A1_DESIGN),[str(d["clocks"][0]["period_ns"])])
A1_RUN_NAMES = $(call a1_json,$(A1_DESIGN),[p.replace("+", "").replace(" ", ",") for p in d["bench"]["plusargs"]])

.PHONY: a1-sources a1-bench a1-bench-base a1-locked a1-mutants
.PRECIOUS: $(A1_BUILD)/bench_mutants/%/src/rtl/reg_port.sv

# sources

# The patched file is made again from the frozen one each time, and a patch that needs
# fuzz or leaves a reject stops the build with nothing written.
# frozen file, patch, patched file, root that the patch paths are relative to
define a1_patch
	@mkdir -p $(dir $(3))
	@rm -f $(3)
	@cp $(1) $(3)
	@patch -d $(4) -p1 --fuzz=0 --batch --no-backup-if-mismatch --reject-file=- < $(2) > $(3).patch.log 2>&1 \
	  || { cat $(3).patch.log; rm -f $(3); echo "a1: $(2) does not apply cleanly to $(1)"; exit 1; }
	@sed 's/^/$(notdir $(2)): /' $(3).patch.log
endef

$(A1_SRC)/rtl/%.sv: rtl/%.sv
	@mkdir -p $(@D)
	@cp $< $@

$(A1_SRC)/rtl/reg_port.sv: rtl/reg_port.sv eco/a1_rtl.patch
	$(call a1_patch,rtl/reg_port.sv,eco/a1_rtl.patch,$@,$(A1_SRC))

$(A1_SRC)/tb/jinsha_bch_tb.sv: tb/jinsha_bch_tb.sv eco/a1_tb.patch
	$(call a1_patch,tb/jinsha_bch_tb.sv,eco/a1_tb.patch,$@,$(A1_SRC))

a1-sources: $(patsubst rtl/%,$(A1_SRC)/rtl/%,$(wildcard rtl/*.sv)) $(A1_SRC)/tb/jinsha_bch_tb.sv

# The kit's own model of this cell is built on a UDP, which Verilator does not read.
$(A1_BUILD)/bench/sg13g2_slgcp_1.v:
	@mkdir -p $(@D)
	@printf '%s\n' \
	  'module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);' \
	  '  reg enable_latch;' \
	  '  always_latch if (!CLK) enable_latch = GATE | SCE;' \
	  '  assign GCLK = CLK & enable_latch;' \
	  'endmodule' > $@

# build: folder, RTL files, bench files
define a1_verilate
	@test -n "$(PDK_ROOT)" || { echo "a1: PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(1)
	verilator --binary --timing -j $(A1_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  +define+FUNCTIONAL --top-module jinsha_bch_tb -Mdir $(1)/obj -o Vjinsha_bch_tb \
	  $(A1_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(A1_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	  $(A1_BUILD)/bench/sg13g2_slgcp_1.v $(2) $(3) > $(1)/build.log 2>&1 \
	  || { tail -n 30 $(1)/build.log; exit 1; }
endef

# every run of A1's design JSON: folder; writes the count of failed runs to folder/failed
define a1_runs
	@mkdir -p $(1)/runs
	@python3 -c 'import json; [print(p) for p in json.load(open("$(A1_DESIGN)"))["bench"]["plusargs"]]' > $(1)/runs.txt
	@passed=0; failed=0; total=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	  log=$(1)/runs/$$name.log; \
	  start=$$(date +%s.%N); \
	  timeout 300 $(1)/obj/Vjinsha_bch_tb $$plusargs +period_ns=$(A1_PERIOD) > $$log 2>&1 < /dev/null; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  total=$$(awk "BEGIN { print $$total + $$seconds }"); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q '^%Error\|BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); result=pass; \
	  else \
	    failed=$$((failed + 1)); result=FAIL; \
	  fi; \
	  figures=$$(grep '^FIGURE' $$log | cut -d' ' -f2- | tr '\n' ' '); \
	  printf '%-28s %-4s %6.1f s  %s\n' "$$name" "$$result" "$$seconds" "$$figures"; \
	done < $(1)/runs.txt; \
	printf '%d passed, %d failed, %.1f s in all\n' $$passed $$failed $$total; \
	echo $$failed > $(1)/failed
endef

# A1's testbench on A1's RTL
$(A1_BUILD)/bench/obj/Vjinsha_bch_tb: $(A1_RTL) $(A1_TB) $(A1_BUILD)/bench/sg13g2_slgcp_1.v
	$(call a1_verilate,$(A1_BUILD)/bench,$(A1_RTL),$(A1_TB))

a1-bench: $(A1_BUILD)/bench/obj/Vjinsha_bch_tb
	$(call a1_runs,$(A1_BUILD)/bench)
	@for name in $(A1_RUN_NAMES); do grep -m 5 '^ERROR\|%Error' $(A1_BUILD)/bench/runs/$$name.log | sed "s/^/    $$name: /"; done
	@test "$$(cat $(A1_BUILD)/bench/failed)" = 0

# A1's testbench on the RTL without the flag must fail, and only in the refresh checks
$(A1_BUILD)/bench_base/obj/Vjinsha_bch_tb: $(A1_BASE_RTL) $(A1_TB) $(A1_BUILD)/bench/sg13g2_slgcp_1.v
	$(call a1_verilate,$(A1_BUILD)/bench_base,$(A1_BASE_RTL),$(A1_TB))

a1-bench-base: $(A1_BUILD)/bench_base/obj/Vjinsha_bch_tb
	$(call a1_runs,$(A1_BUILD)/bench_base)
	@python3 eco/a1_failures.py base $(foreach name,$(A1_RUN_NAMES),$(A1_BUILD)/bench_base/runs/$(name).log) \
	  && echo "a1-bench-base: A1's testbench fails on the RTL without the flag, in the refresh checks alone" \
	  || { echo "a1-bench-base: A1's testbench does not fail, or fails in more than the refresh checks"; exit 1; }

# the locked testbench on A1's RTL must fail, and only in the reads that A1 changes
$(A1_BUILD)/bench_locked/obj/Vjinsha_bch_tb: $(A1_RTL) $(A1_LOCKED_TB) $(A1_BUILD)/bench/sg13g2_slgcp_1.v
	$(call a1_verilate,$(A1_BUILD)/bench_locked,$(A1_RTL),$(A1_LOCKED_TB))

a1-locked: $(A1_BUILD)/bench_locked/obj/Vjinsha_bch_tb
	$(call a1_runs,$(A1_BUILD)/bench_locked)
	@python3 eco/a1_failures.py locked $(foreach name,$(A1_RUN_NAMES),$(A1_BUILD)/bench_locked/runs/$(name).log) \
	  && echo "a1-locked: the locked testbench fails on A1's RTL in the CTRL and STATUS reads that A1 changes alone" \
	  || { echo "a1-locked: the locked testbench does not fail on A1's RTL, or fails in more than those reads"; exit 1; }

# mutants of the flag's logic, each a patch on A1's reg_port.sv
$(A1_BUILD)/bench_mutants/%/src/rtl/reg_port.sv: $(A1_SRC)/rtl/reg_port.sv eco/a1_mutants/%.patch
	$(call a1_patch,$(A1_SRC)/rtl/reg_port.sv,eco/a1_mutants/$*.patch,$@,$(A1_BUILD)/bench_mutants/$*/src)

$(A1_BUILD)/bench_mutants/%/obj/Vjinsha_bch_tb: $(A1_BUILD)/bench_mutants/%/src/rtl/reg_port.sv $(A1_RTL) $(A1_TB) \
                                                 $(A1_BUILD)/bench/sg13g2_slgcp_1.v
	$(call a1_verilate,$(A1_BUILD)/bench_mutants/$*,$(patsubst $(A1_SRC)/rtl/reg_port.sv,$<,$(A1_RTL)),$(A1_TB))

# a mutant counts as caught only against a testbench that passes on A1's RTL
a1-mutants: a1-bench $(foreach name,$(A1_MUTANTS),$(A1_BUILD)/bench_mutants/$(name)/obj/Vjinsha_bch_tb)
	@test -n "$(A1_MUTANTS)" || { echo "a1-mutants: no patches in eco/a1_mutants"; exit 1; }
	@caught=0; missed=0; \
	for mutant in $(A1_MUTANTS); do \
	  echo "$$mutant"; \
	  $(MAKE) --no-print-directory a1-mutant-runs A1_MUTANT=$$mutant | sed 's/^/    /'; \
	  if [ "$$(cat $(A1_BUILD)/bench_mutants/$$mutant/failed)" -gt 0 ]; then caught=$$((caught + 1)); \
	  else missed=$$((missed + 1)); echo "    NOT CAUGHT"; fi; \
	done; \
	echo "a1-mutants: $$caught of $$((caught + missed)) mutants caught"; \
	test $$missed -eq 0

.PHONY: a1-mutant-runs
a1-mutant-runs:
	$(call a1_runs,$(A1_BUILD)/bench_mutants/$(A1_MUTANT))
