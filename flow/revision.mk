# timing ECO revision at 7.3 ns, on the signed-off base
REV_VARIANT := eco
REV_SDC := eco/jinsha_bch_flow.sdc
REV_CONFIG := signoff/jinsha_bch_eco.toml
REV_SETUP_MARGIN := 0.1
REV_HOLD_MARGIN := 0.05
REV_SLEW_MARGIN := 20
REV_MAX_CHANGED_PCT := 5

REV_START := $(ECO_RESULTS)
REV_RESULTS := $(ECO_WORK)/results/ihp-sg13g2/jinsha_bch/$(REV_VARIANT)
REV_PARASITICS := build/signoff/$(ECO_VARIANT)
REV_OUT := build/signoff/eco
REV_LOG := build/signoff/eco.log
REV_OWN_LOG := build/signoff/own_checks_eco.log
REV_FROZEN_LOG := build/signoff/own_frozen_eco.log
REV_POWER_LOG := build/signoff/own_power_eco.log
REV_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(ECO_WORK) NUM_CORES=$(ECO_CORES) FLOW_VARIANT=$(REV_VARIANT)

REV_SPEFS = $(addprefix $(REV_PARASITICS)/parasitics/,slow_1p08V_125C.spef typ_1p20V_25C.spef fast_1p32V_m40C.spef)
REV_INPUTS = flow/eco.tcl flow/keepouts.tcl flow/revision.mk flow/config.mk flow/fastroute.tcl $(REV_SDC) $(sort $(wildcard constraints/*)) \
  $(REV_START)/6_final.odb $(REV_PARASITICS)/spef.digest
REV_FINAL_INPUTS = flow/backend.mk flow/final.tcl $(REV_RESULTS)/eco.hash

.PHONY: rev-parasitics flow-rev flow-rev-final signoff-base signoff-rev

# rev_stage NAME, INPUTS, VALUES, COMMAND, RESULT
define rev_stage
	@mkdir -p $(REV_RESULTS)
	@hash=$$({ sha256sum $(2); echo "$(3)"; } | sha256sum | cut -d' ' -f1); \
	if [ -f $(5) ] && [ "$$hash" = "$$(cat $(REV_RESULTS)/$(1).hash 2>/dev/null)" ]; then \
	  echo "revision $(1): inputs unchanged, $(5) kept"; \
	else \
	  rm -f $(REV_RESULTS)/$(1).hash && $(4) && echo $$hash > $(REV_RESULTS)/$(1).hash; \
	fi
endef

# sign-off's parasitics of the signed-off base
rev-parasitics: flow-eco-final
	$(call rev_stage,parasitics,$(REV_START)/6_final.odb $(ECO_CONFIG) signoff/jinsha_bch_design.toml signoff/jinsha_bch.limits.toml,,\
	  signoff run $(ECO_CONFIG) -D variant=$(ECO_VARIANT) -j $(ECO_CORES) --only parasitics --out $(REV_PARASITICS) \
	  && grep -hv '^\*DATE' $(REV_SPEFS) | sha256sum > $(REV_PARASITICS)/spef.digest,$(REV_PARASITICS)/spef.digest)

# The same ECO script as the base, against the 7.3 ns constraints, with the clock tree kept.
flow-rev: rev-parasitics
	$(call rev_stage,eco,$(REV_INPUTS),$(REV_SDC) $(REV_SETUP_MARGIN) $(REV_HOLD_MARGIN) $(REV_SLEW_MARGIN) $(REV_MAX_CHANGED_PCT) $(ECO_SRAM_SLEW) $(ECO_SRAM_BUFFER) $(ECO_LONG_NET_UM) $(ECO_LONG_NET_BUFFER),\
	  rm -f $(REV_RESULTS)/6_1_fill.odb && ECO_BASE_DB=$(CURDIR)/$(REV_START)/6_final.odb \
	  ECO_SPEF_DIR=$(CURDIR)/$(REV_PARASITICS)/parasitics ECO_SDC=$(CURDIR)/$(REV_SDC) \
	  ECO_SETUP_MARGIN=$(REV_SETUP_MARGIN) ECO_HOLD_MARGIN=$(REV_HOLD_MARGIN) ECO_SLEW_MARGIN=$(REV_SLEW_MARGIN) ECO_MAX_CHANGED_PCT=$(REV_MAX_CHANGED_PCT) \
	  ECO_CLOCK_SLEW= ECO_CLOCK_BUFFER= ECO_SRAM_SLEW=$(ECO_SRAM_SLEW) ECO_SRAM_BUFFER=$(ECO_SRAM_BUFFER) ECO_LONG_NET_UM=$(ECO_LONG_NET_UM) ECO_LONG_NET_BUFFER=$(ECO_LONG_NET_BUFFER) \
	  $(REV_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco,$(REV_RESULTS)/6_1_fill.odb)

flow-rev-final: flow-rev
	$(call rev_stage,final,$(REV_FINAL_INPUTS),,\
	  $(REV_ORFS) do-6_report do-gds && cp $(REV_RESULTS)/6_1_fill.sdc $(REV_RESULTS)/6_final.sdc,$(REV_RESULTS)/6_final.gds)

rev-layout-picture: flow-rev-final
	klayout -zz -r flow/layout_picture.py -rd gds=$(REV_RESULTS)/6_final.gds -rd image=runs/layout_eco.png

# the revision's whole sign-off run and the own checks on its database
signoff-rev: flow-rev-final
	@mkdir -p $(dir $(REV_LOG))
	@set -o pipefail; signoff run $(REV_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(REV_OUT) 2>&1 \
	  | tee $(REV_LOG); echo $$? > $(REV_LOG).status
	@set -o pipefail; $(MAKE) --no-print-directory own-checks DB=$(REV_RESULTS)/6_final.odb \
	  OWN_SPEF_DIR=$(REV_OUT)/parasitics OWN_OUT=build/ownchecks/eco OWN_SDC_func=eco/jinsha_bch_func.sdc 2>&1 \
	  | tee $(REV_OWN_LOG); echo $$? > $(REV_OWN_LOG).status
	@set -o pipefail; { $(MAKE) --no-print-directory own-frozen DB=$(REV_RESULTS)/6_final.odb FROZEN_START=$(REV_START)/6_final.odb \
	  OWN_OUT=build/ownchecks/eco && $(MAKE) --no-print-directory own-frozen-fault DB=$(REV_START)/6_final.odb; } 2>&1 \
	  | tee $(REV_FROZEN_LOG); echo $$? > $(REV_FROZEN_LOG).status
	@set -o pipefail; $(MAKE) --no-print-directory own-power DB=$(REV_RESULTS)/6_final.odb POWER_RUN=$(REV_OUT) \
	  OWN_OUT=build/ownchecks/eco 2>&1 | tee $(REV_POWER_LOG); echo $$? > $(REV_POWER_LOG).status
	@test "$$(cat $(REV_LOG).status)" = 0 || { echo "signoff-rev: the sign-off run failed, see $(REV_LOG)"; exit 1; }
	@tail -n 1 $(REV_LOG) | grep -q '^SIGNOFF PASS' || { echo "signoff-rev: not signed off, $$(tail -n 1 $(REV_LOG))"; exit 1; }
	@test "$$(cat $(REV_OWN_LOG).status)" = 0 || { echo "signoff-rev: the own checks failed, see $(REV_OWN_LOG)"; exit 1; }
	@test "$$(cat $(REV_FROZEN_LOG).status)" = 0 || { echo "signoff-rev: SRAM places or supply wiring changed, see $(REV_FROZEN_LOG)"; exit 1; }
	@test "$$(cat $(REV_POWER_LOG).status)" = 0 || { echo "signoff-rev: the power report failed, see $(REV_POWER_LOG)"; exit 1; }
