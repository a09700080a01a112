# revision A1: the timing revision with the read-refresh flag wired from spare cells, metal only
A1_VARIANT := a1
A1_CONFIG := signoff/jinsha_bch_a1.toml
A1_START := $(REV_RESULTS)
A1_RESULTS := $(ECO_WORK)/results/ihp-sg13g2/jinsha_bch/$(A1_VARIANT)
A1_PATCH_DIR := build/a1/patch
# The patch's top routing layer. On the base with register-port groups, routing on Metal2 and
# Metal3 alone left shorts of the rerouted register-port nets in the crowded register port, more
# with each attempt; up to Metal4 the attempts came down to tie-net spacing inside groups and long
# nets over the antenna rule, and did not route in fifteen (record Revision A1). A long run on a
# lower layer into a small gate is mended by a jumper to the layer above near the gate, and near
# the SRAM bank Metal4 is taken by the SRAMs' supply pins, so the patch routes up to Metal5.
A1_LAYER := Metal5
# routing attempts, each passing over the spares at the last one's violations
A1_ATTEMPTS := 20
# a patch net longer than this (half perimeter, um) gets a spare sg13g2_buf_8 near its driver
A1_REPEAT_UM := 200
A1_OUT := build/signoff/a1
A1_LOG := build/signoff/a1.log
A1_OWN_LOG := build/signoff/own_checks_a1.log
A1_POWER_LOG := build/signoff/own_power_a1.log
A1_ECO_LOG := build/signoff/own_eco_a1.log
A1_RELEASE_OUT := build/signoff/release_a1
A1_RELEASE_LOG := build/signoff/release_a1.log
A1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(ECO_WORK) NUM_CORES=$(ECO_CORES) FLOW_VARIANT=$(A1_VARIANT) DESIGN_JSON=$(A1_DESIGN)
A1_OPENROAD = openroad -no_init -no_splash -threads $(ECO_CORES) -exit

A1_SYNTH_INPUTS = $(A1_DESIGN) $(A1_RTL) $(sort $(wildcard constraints/*)) flow/config.mk
A1_PATCH_INPUTS = scripts/eco_patch.py $(A1_START)/6_final.v $(A1_RESULTS)/1_2_yosys.v
A1_APPLY_INPUTS = flow/a1.mk flow/a1_apply.tcl flow/a1_patch.sh scripts/a1_banned.py flow/eco_route.tcl scripts/def_hold.py flow/config.mk \
  $(A1_START)/6_final.odb $(A1_START)/6_1_fill.sdc $(A1_PATCH_DIR)/patch.json
A1_FINAL_INPUTS = flow/backend.mk flow/final.tcl $(A1_RESULTS)/6_1_fill.odb

.PHONY: a1 a1-synth a1-patch a1-apply a1-final a1-checks signoff-a1

# a1_stage NAME, INPUTS, COMMAND, RESULT
define a1_stage
	@mkdir -p $(A1_RESULTS) $(A1_PATCH_DIR)
	@hash=$$(sha256sum $(2) | sha256sum | cut -d' ' -f1); \
	if [ -f $(4) ] && [ "$$hash" = "$$(cat $(A1_RESULTS)/$(1).hash 2>/dev/null)" ]; then \
	  echo "a1 $(1): inputs unchanged, $(4) kept"; \
	else \
	  rm -f $(A1_RESULTS)/$(1).hash && $(3) && echo $$hash > $(A1_RESULTS)/$(1).hash; \
	fi
endef

# A1's RTL through the project's synthesis, which is also the netlist that A1 is signed off against
a1-synth: a1-sources
	$(call a1_stage,synth,$(A1_SYNTH_INPUTS),$(A1_ORFS) do-yosys-canonicalize do-yosys,$(A1_RESULTS)/1_2_yosys.v)

# the logic that differs from the timing revision, mapped onto the spare cells
a1-patch: a1-synth flow-rev-final
	$(call a1_stage,patch,$(A1_PATCH_INPUTS),\
	  TMPDIR=/tmp python3 scripts/eco_patch.py patch --database $(A1_START)/6_final.v \
	  --netlist $(A1_RESULTS)/1_2_yosys.v --out $(A1_PATCH_DIR) > $(A1_PATCH_DIR)/patch.log 2>&1 \
	  || { tail -n 20 $(A1_PATCH_DIR)/patch.log; exit 1; },$(A1_PATCH_DIR)/patch.json)

# Spares are taken and rewired in the timing revision's database, and only the changed nets are
# routed, every other wire held. A spare that the router cannot reach is passed over and the
# patch taken again. The result goes where the flow's last stages expect it.
A1_ROUTE_MAKE = $(A1_ORFS) ECO_ROUTE_ITERATIONS=$(A1_ROUTE_ITERATIONS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl \
  RUN_LOG_NAME_STEM=6_0_a1_route
A1_ROUTE_ITERATIONS := 10

a1-apply: a1-patch
	$(call a1_stage,apply,$(A1_APPLY_INPUTS),\
	  rm -f $(A1_RESULTS)/6_1_fill.odb && \
	  A1_DB=$(A1_START)/6_final.odb A1_PATCH=$(A1_PATCH_DIR)/patch.json A1_DIR=$(A1_PATCH_DIR) \
	  A1_RESULT=$(A1_RESULTS)/6_1_fill.odb A1_LAYER=$(A1_LAYER) A1_REPEAT_UM=$(A1_REPEAT_UM) A1_THREADS=$(ECO_CORES) A1_ATTEMPTS=$(A1_ATTEMPTS) \
	  A1_ROUTE_MAKE="$(A1_ROUTE_MAKE)" flow/a1_patch.sh && \
	  cp $(A1_START)/6_1_fill.sdc $(A1_RESULTS)/6_1_fill.sdc,\
	  $(A1_RESULTS)/6_1_fill.odb)

a1-final: a1-apply
	$(call a1_stage,final,$(A1_FINAL_INPUTS),\
	  $(A1_ORFS) do-6_report do-gds && cp $(A1_RESULTS)/6_1_fill.sdc $(A1_RESULTS)/6_final.sdc,$(A1_RESULTS)/6_final.gds)

# The patched netlist against A1's, the wires against the timing revision's, and the patch's
# spares, nets and masks. The sign-off command's equivalence and frozen checks are the proof; these
# print what the patch did and fail on a wire changed outside it.
a1-checks: a1-final
	@python3 -c 'import json, sys; \
	  patch = json.load(open(sys.argv[1])); \
	  assigned = {f[0]: f[1].replace(chr(92), "") for f in (line.split() for line in open(sys.argv[2]))}; \
	  [cell.__setitem__("instance", assigned[cell["id"]]) for cell in patch["cells"]]; \
	  json.dump(patch, open(sys.argv[3], "w"), indent=1)' \
	  $(A1_PATCH_DIR)/patch.json $(A1_PATCH_DIR)/assigned.txt $(A1_PATCH_DIR)/patch_assigned.json
	TMPDIR=/tmp python3 scripts/eco_patch.py verify --patched $(A1_RESULTS)/6_final.v \
	  --netlist $(A1_RESULTS)/1_2_yosys.v --patch $(A1_PATCH_DIR)/patch_assigned.json
	COMPARE_BEFORE=$(A1_START)/6_final.odb COMPARE_AFTER=$(A1_RESULTS)/6_final.odb COMPARE_NETS=$(A1_PATCH_DIR)/nets_all.txt COMPARE_RENAMED=$(A1_PATCH_DIR)/assigned.txt \
	  $(A1_OPENROAD) scripts/route_compare.tcl > $(A1_PATCH_DIR)/compare.log 2>&1 \
	  || { tail -n 20 $(A1_PATCH_DIR)/compare.log; exit 1; }
	@cat $(A1_PATCH_DIR)/spares.txt
	@grep -A40 -i 'layer' $(A1_PATCH_DIR)/compare.log | head -40

# The REFRESH_LEVEL payload crosses to core_clk under the payload's bound and without hold checks
# (Design review, Review of revision A1). Without A1's own constraints the same check must fail.
A1_CROSSING = CROSSING_DB=$(A1_RESULTS)/6_final.odb CROSSING_LIBS="$(OWN_LIBS_slow_1p08V_125C)" \
  $(A1_OPENROAD) scripts/a1_crossing.tcl

a1-crossing: a1-final
	@CROSSING_SDC=eco/a1_func.sdc $(A1_CROSSING) > $(A1_PATCH_DIR)/crossing.log 2>&1; status=$$?; \
	grep '^FAIL\|^bounded' $(A1_PATCH_DIR)/crossing.log | head -20; \
	grep '^crossing: PASS' $(A1_PATCH_DIR)/crossing.log && [ $$status -eq 0 ] \
	  || { echo "a1-crossing: FAIL, see $(A1_PATCH_DIR)/crossing.log"; exit 1; }
	@CROSSING_SDC=eco/jinsha_bch_func.sdc $(A1_CROSSING) > $(A1_PATCH_DIR)/crossing_fault.log 2>&1 \
	  && { echo "a1-crossing: FAIL, the check passed without A1's constraints"; exit 1; }; \
	grep -q '^FAIL .*synchronous check' $(A1_PATCH_DIR)/crossing_fault.log \
	  || { echo "a1-crossing: FAIL, the check without A1's constraints stopped for another reason"; exit 1; }; \
	echo "a1-crossing: the check fails without A1's constraints, as it must"

a1: a1-checks a1-crossing

# A1's whole sign-off run and the own checks on its database
signoff-a1: a1-final
	@mkdir -p $(dir $(A1_LOG))
	@set -o pipefail; $(MAKE) --no-print-directory a1-checks a1-crossing a1-bench-revision 2>&1 \
	  | tee $(A1_ECO_LOG); echo $$? > $(A1_ECO_LOG).status
	@set -o pipefail; signoff run $(A1_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(A1_OUT) 2>&1 \
	  | tee $(A1_LOG); echo $$? > $(A1_LOG).status
	@set -o pipefail; $(MAKE) --no-print-directory own-checks DB=$(A1_RESULTS)/6_final.odb \
	  OWN_SPEF_DIR=$(A1_OUT)/parasitics OWN_OUT=build/ownchecks/a1 OWN_SDC_func=eco/a1_func.sdc OWN_SDC_shift=eco/a1_shift.sdc 2>&1 \
	  | tee $(A1_OWN_LOG); echo $$? > $(A1_OWN_LOG).status
	@set -o pipefail; { $(MAKE) --no-print-directory own-power DB=$(A1_RESULTS)/6_final.odb POWER_RUN=$(A1_OUT) \
	  OWN_OUT=build/ownchecks/a1 && $(MAKE) --no-print-directory own-spares DB=$(A1_RESULTS)/6_final.odb \
	  SPARES_POWER=$(A1_OUT)/power/instances.tsv SPARES_RENAMED=$(A1_PATCH_DIR)/assigned.txt OWN_OUT=build/ownchecks/a1; } 2>&1 \
	  | tee $(A1_POWER_LOG); echo $$? > $(A1_POWER_LOG).status
	@test "$$(cat $(A1_ECO_LOG).status)" = 0 || { echo "signoff-a1: the patch checks failed, see $(A1_ECO_LOG)"; exit 1; }
	@test "$$(cat $(A1_LOG).status)" = 0 || { echo "signoff-a1: the sign-off run failed, see $(A1_LOG)"; exit 1; }
	@tail -n 1 $(A1_LOG) | grep -q '^SIGNOFF PASS' || { echo "signoff-a1: not signed off, $$(tail -n 1 $(A1_LOG))"; exit 1; }
	@test "$$(cat $(A1_OWN_LOG).status)" = 0 || { echo "signoff-a1: the own checks failed, see $(A1_OWN_LOG)"; exit 1; }
	@test "$$(cat $(A1_POWER_LOG).status)" = 0 || { echo "signoff-a1: the power or spare report failed, see $(A1_POWER_LOG)"; exit 1; }

# A1's testbench on the timing revision's final netlist must fail, and in the refresh checks alone
A1_REVISION_BENCH := build/a1/bench_revision
A1_REVISION_NETLIST ?= $(A1_START)/6_final.v

$(A1_REVISION_BENCH)/cells.v:
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(OWN_STDCELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib; \
	  write_verilog -noattr $@" > $(@D)/cells.log 2>&1 || { tail -n 5 $(@D)/cells.log; exit 1; }

a1-bench-revision: a1-sources $(A1_BUILD)/bench/sg13g2_slgcp_1.v $(A1_REVISION_BENCH)/cells.v
	@test -f $(A1_REVISION_NETLIST) || { echo "$@: $(A1_REVISION_NETLIST) does not exist"; exit 1; }
	$(call a1_verilate,$(A1_REVISION_BENCH),$(A1_REVISION_BENCH)/cells.v $(A1_REVISION_NETLIST),$(A1_TB))
	$(call a1_runs,$(A1_REVISION_BENCH))
	@python3 eco/a1_failures.py base $(foreach name,$(A1_RUN_NAMES),$(A1_REVISION_BENCH)/runs/$(name).log) \
	  && echo "$@: A1's testbench fails on the timing revision's netlist, in the refresh checks alone" \
	  || { echo "$@: A1's testbench does not fail on the timing revision's netlist, or fails in more than the refresh checks"; exit 1; }
