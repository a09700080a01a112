# timing ECO on the routed base, from sign-off's own parasitics
ECO_VARIANT := signed
ECO_SDC := constraints/jinsha_bch_flow.sdc
ECO_SETUP_MARGIN := 0.1
ECO_HOLD_MARGIN := 0.05
# percent of each slew limit
ECO_SLEW_MARGIN := 20
ECO_MAX_CHANGED_PCT := 5
# sign-off limits clock-pin slew to 150 ps at the typical corner
ECO_CLOCK_SLEW := 0.140
ECO_CLOCK_BUFFER := sg13g2_buf_8
# the SRAM's Liberty limit on its input slew, and the buffer that a pin over it gets
ECO_SRAM_SLEW := 0.6
ECO_SRAM_BUFFER := sg13g2_buf_4
# the least cell of a buffer that repair adds on a long net
ECO_LONG_NET_UM := 150
ECO_LONG_NET_BUFFER := sg13g2_buf_4
ECO_CONFIG := signoff/jinsha_bch.toml
ECO_CORES = $(SIGNOFF_CORES)

# where the routed base comes from, and where the variant goes
ECO_BASE_STAGE := flow-gds
ECO_WORK := $(FLOW_WORK)
ECO_BASE := $(ECO_WORK)/results/ihp-sg13g2/jinsha_bch/base
ECO_RESULTS := $(ECO_WORK)/results/ihp-sg13g2/jinsha_bch/$(ECO_VARIANT)
ECO_PARASITICS := build/signoff/base
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(ECO_WORK) NUM_CORES=$(ECO_CORES) FLOW_VARIANT=$(ECO_VARIANT)

ECO_SPEFS = $(addprefix $(ECO_PARASITICS)/parasitics/,slow_1p08V_125C.spef typ_1p20V_25C.spef fast_1p32V_m40C.spef)
ECO_INPUTS = flow/eco.tcl flow/keepouts.tcl flow/eco.mk flow/config.mk flow/fastroute.tcl $(sort $(ECO_SDC) $(wildcard constraints/*)) \
  $(ECO_BASE)/6_final.odb $(ECO_PARASITICS)/spef.digest
ECO_FINAL_INPUTS = flow/backend.mk flow/final.tcl $(ECO_RESULTS)/eco.hash

.PHONY: eco-parasitics flow-eco flow-eco-final

# Like the stage macro of the flow, with the hash kept in the variant's results and the values of
# the listed variables hashed as well.
# eco_stage NAME, INPUTS, VALUES, COMMAND, RESULT
define eco_stage
	@mkdir -p $(ECO_RESULTS)
	@hash=$$({ sha256sum $(2); echo "$(3)"; } | sha256sum | cut -d' ' -f1); \
	if [ -f $(5) ] && [ "$$hash" = "$$(cat $(ECO_RESULTS)/$(1).hash 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, $(5) kept"; \
	else \
	  rm -f $(ECO_RESULTS)/$(1).hash && $(4) && echo $$hash > $(ECO_RESULTS)/$(1).hash; \
	fi
endef

# The digest leaves out the SPEF's date line, so that a new extraction of the same layout, after
# an edit of the sign-off configuration, does not start the ECO again.
eco-parasitics: $(ECO_BASE_STAGE)
	$(call eco_stage,parasitics,$(ECO_BASE)/6_final.odb $(ECO_CONFIG) signoff/jinsha_bch_design.toml signoff/jinsha_bch.limits.toml,,\
	  signoff run $(ECO_CONFIG) -D variant=base -j $(ECO_CORES) --only parasitics --out $(ECO_PARASITICS) \
	  && grep -hv '^\*DATE' $(ECO_SPEFS) | sha256sum > $(ECO_PARASITICS)/spef.digest,$(ECO_PARASITICS)/spef.digest)

flow-eco: eco-parasitics
	$(call eco_stage,eco,$(ECO_INPUTS),$(ECO_SDC) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SLEW_MARGIN) $(ECO_MAX_CHANGED_PCT) $(ECO_CLOCK_SLEW) $(ECO_CLOCK_BUFFER) $(ECO_SRAM_SLEW) $(ECO_SRAM_BUFFER) $(ECO_LONG_NET_UM) $(ECO_LONG_NET_BUFFER),\
	  rm -f $(ECO_RESULTS)/6_1_fill.odb && ECO_BASE_DB=$(CURDIR)/$(ECO_BASE)/6_final.odb \
	  ECO_SPEF_DIR=$(CURDIR)/$(ECO_PARASITICS)/parasitics ECO_SDC=$(CURDIR)/$(ECO_SDC) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_MAX_CHANGED_PCT=$(ECO_MAX_CHANGED_PCT) \
	  ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_CLOCK_BUFFER=$(ECO_CLOCK_BUFFER) ECO_SRAM_SLEW=$(ECO_SRAM_SLEW) ECO_SRAM_BUFFER=$(ECO_SRAM_BUFFER) ECO_LONG_NET_UM=$(ECO_LONG_NET_UM) ECO_LONG_NET_BUFFER=$(ECO_LONG_NET_BUFFER) \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco,$(ECO_RESULTS)/6_1_fill.odb)

flow-eco-final: flow-eco
	$(call eco_stage,final,$(ECO_FINAL_INPUTS),,\
	  $(ECO_ORFS) do-6_report do-gds && cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc,$(ECO_RESULTS)/6_final.gds)
