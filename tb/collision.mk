COLLISION_BUILD := build/collision
COLLISION_FAULT := $(COLLISION_BUILD)/fault
COLLISION_JOBS ?= 2

# runs as the sign-off configuration lists them for this bench
COLLISION_RUNS = python3 -c 'import tomllib; \
  [print(p) for b in tomllib.load(open("signoff/jinsha_bch_design.toml", "rb")).get("extra_bench", []) \
   if b["top"] == "list_collision_tb" for p in b["plusargs"]]'

.PHONY: collision collision-build collision-fault collision-fault-build

# build: object directory, RTL files
define collision_verilate
	@test -n "$(PDK_ROOT)" || { echo "collision: PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(1)
	verilator --binary --timing -j $(COLLISION_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  +define+FUNCTIONAL --top-module list_collision_tb -Mdir $(1)/obj -o Vlist_collision_tb \
	  $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(BENCH_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	  $(BENCH_BUILD)/sg13g2_slgcp_1.v $(2) tb/list_collision_tb.sv > $(1)/build.log 2>&1 \
	  || { tail -n 30 $(1)/build.log; exit 1; }
endef

# run: object directory, plusargs
define collision_run
	name=$$(echo "$(2)" | tr -d '+' | tr ' ' ','); \
	log=$(1)/runs/$$name.log; \
	mkdir -p $(1)/runs; \
	start=$$(date +%s.%N); \
	timeout 120 $(1)/obj/Vlist_collision_tb $(2) +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
	seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q '^%Error\|BENCH FAIL' $$log; then result=pass; else result=FAIL; fi; \
	printf '%-36s %-4s %6.1f s  %s\n' "$$name" "$$result" "$$seconds" "$$(grep -v '^- ' $$log | tail -n 2 | head -n 1)"
endef

collision-build: $(BENCH_BUILD)/sg13g2_slgcp_1.v
	$(call collision_verilate,$(COLLISION_BUILD),$(BENCH_RTL))

collision: collision-build
	@$(COLLISION_RUNS) > $(COLLISION_BUILD)/runs.txt
	@test -s $(COLLISION_BUILD)/runs.txt || { echo "collision: no runs of list_collision_tb in signoff/jinsha_bch_design.toml"; exit 1; }
	@passed=0; failed=0; \
	while read -r plusargs; do \
	  line=$$($(call collision_run,$(COLLISION_BUILD),$$plusargs)); \
	  echo "$$line"; \
	  case "$$line" in *" pass "*) passed=$$((passed + 1)) ;; *) failed=$$((failed + 1)) ;; esac; \
	done < $(COLLISION_BUILD)/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# A deliberate test fault in a copy of the RTL: the group that a release of slot 0 writes
# straight into entry 13 has bit 5 at 1. The first run must end with a word mismatch, and
# a watchdog, a stall or a crash does not count as a catch.
collision-fault-build: $(BENCH_BUILD)/sg13g2_slgcp_1.v
	@rm -rf $(COLLISION_BUILD)/rtl
	@mkdir -p $(COLLISION_BUILD)/rtl
	@cp $(BENCH_RTL) $(COLLISION_BUILD)/rtl/
	@sed -i "s/^\(        read_slot_group <= entry_write\[1\] && size\[1\] == SIZE_BITS'(i) ? \)entry_group :/\1(i == 13 ? entry_group | GROUP_BITS'(32) : entry_group) :/" \
	  $(COLLISION_BUILD)/rtl/error_list.sv
	@test $$(grep -c "i == 13 ? entry_group | GROUP_BITS'(32)" $(COLLISION_BUILD)/rtl/error_list.sv) -eq 1 \
	  || { echo "collision-fault: the fault did not apply to error_list.sv"; exit 1; }
	$(call collision_verilate,$(COLLISION_FAULT),$(addprefix $(COLLISION_BUILD)/,$(BENCH_RTL)))

collision-fault: collision-fault-build
	@$(COLLISION_RUNS) | head -n 1 > $(COLLISION_FAULT)/runs.txt
	@test -s $(COLLISION_FAULT)/runs.txt || { echo "collision-fault: no runs of list_collision_tb in signoff/jinsha_bch_design.toml"; exit 1; }
	@plusargs=$$(cat $(COLLISION_FAULT)/runs.txt); \
	$(call collision_run,$(COLLISION_FAULT),$$plusargs); \
	log=$(COLLISION_FAULT)/runs/$$(echo "$$plusargs" | tr -d '+' | tr ' ' ',').log; \
	grep -m 4 '^ERROR' $$log; \
	test "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH FAIL" \
	  && grep -q '^ERROR sector [0-9]* after a release at [0-9]* (hold -1): word [0-9]* is ' $$log \
	  && ! grep -q '^ERROR watchdog\|^ERROR no word\|%Error' $$log \
	  && echo "collision-fault: fault caught" \
	  || { echo "collision-fault: the fault was not caught"; exit 1; }
