HANDOFF_THREADS := 4
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_BUILD := build/handoff

# corners as sign-off names them, each with its own Liberty
HANDOFF_STDCELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
HANDOFF_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_ROLE_slow_1p08V_125C := slow
HANDOFF_ROLE_typ_1p20V_25C := typ
HANDOFF_ROLE_fast_1p32V_m40C := fast
HANDOFF_LIBS_slow_1p08V_125C := $(HANDOFF_STDCELL_LIB)_slow_1p08V_125C.lib $(HANDOFF_SRAM_LIB)_slow_1p08V_125C.lib
HANDOFF_LIBS_typ_1p20V_25C := $(HANDOFF_STDCELL_LIB)_typ_1p20V_25C.lib $(HANDOFF_SRAM_LIB)_typ_1p20V_25C.lib
HANDOFF_LIBS_fast_1p32V_m40C := $(HANDOFF_STDCELL_LIB)_fast_1p32V_m40C.lib $(HANDOFF_SRAM_LIB)_fast_1p32V_m55C.lib

# one revision's views, from the base's signed database unless given
HANDOFF_DB ?= $(ECO_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(dir $(HANDOFF_DB))6_final.gds
HANDOFF_SPEF_DIR ?= $(REV_PARASITICS)/parasitics
HANDOFF_SDC_FUNC ?= constraints/jinsha_bch_func.sdc
HANDOFF_SDC_SHIFT ?= constraints/jinsha_bch_shift.sdc
HANDOFF_DIR ?= $(HANDOFF_BUILD)/base
HANDOFF_LOGS = $(HANDOFF_DIR)_logs

# The revision's parasitics come from a sign-off run of their own, which empties its folder.
HANDOFF_ECO_PARASITICS := $(HANDOFF_BUILD)/eco_parasitics

HANDOFF_CHECK_DIRS ?= $(HANDOFF_BUILD)/base $(HANDOFF_BUILD)/eco $(HANDOFF_BUILD)/a1
HANDOFF_FAULT_SOURCE ?= $(HANDOFF_BUILD)/base
HANDOFF_FAULT_DIR ?= $(HANDOFF_BUILD)/fault

.PHONY: handoff handoff-views handoff-eco-parasitics handoff-check handoff-check-fault

handoff: rev-parasitics flow-rev-final handoff-eco-parasitics
	@$(MAKE) --no-print-directory handoff-views HANDOFF_DB=$(ECO_RESULTS)/6_final.odb \
	  HANDOFF_SPEF_DIR=$(REV_PARASITICS)/parasitics HANDOFF_SDC_FUNC=constraints/jinsha_bch_func.sdc \
	  HANDOFF_DIR=$(HANDOFF_BUILD)/base
	@$(MAKE) --no-print-directory handoff-views HANDOFF_DB=$(REV_RESULTS)/6_final.odb \
	  HANDOFF_SPEF_DIR=$(HANDOFF_ECO_PARASITICS)/parasitics HANDOFF_SDC_FUNC=eco/jinsha_bch_func.sdc \
	  HANDOFF_DIR=$(HANDOFF_BUILD)/eco
	@$(MAKE) --no-print-directory handoff-check HANDOFF_CHECK_DIRS="$(HANDOFF_BUILD)/base $(HANDOFF_BUILD)/eco"
	@test -s $(A1_OUT)/parasitics/typ_1p20V_25C.spef || { echo "handoff: A1's views need the parasitics of its sign-off run, make signoff first"; exit 1; }
	@$(MAKE) --no-print-directory handoff-views HANDOFF_DB=$(A1_RESULTS)/6_final.odb \
	  HANDOFF_SPEF_DIR=$(A1_OUT)/parasitics HANDOFF_SDC_FUNC=eco/a1_func.sdc HANDOFF_SDC_SHIFT=eco/a1_shift.sdc \
	  HANDOFF_DIR=$(HANDOFF_BUILD)/a1
	@$(MAKE) --no-print-directory handoff-check HANDOFF_CHECK_DIRS="$(HANDOFF_BUILD)/base $(HANDOFF_BUILD)/eco $(HANDOFF_BUILD)/a1"

# extracted again only when the revision's database or its sign-off configuration changes
handoff-eco-parasitics: flow-rev-final
	@mkdir -p $(HANDOFF_BUILD)
	@hash=$$(sha256sum $(REV_RESULTS)/6_final.odb $(REV_CONFIG) signoff/jinsha_bch_design.toml \
	  signoff/jinsha_bch.limits.toml | sha256sum | cut -d' ' -f1); \
	if [ -f $(HANDOFF_ECO_PARASITICS)/parasitics/typ_1p20V_25C.spef ] \
	    && [ "$$hash" = "$$(cat $(HANDOFF_BUILD)/eco_parasitics.hash 2>/dev/null)" ]; then \
	  echo "$@: inputs unchanged, $(HANDOFF_ECO_PARASITICS) kept"; \
	else \
	  rm -f $(HANDOFF_BUILD)/eco_parasitics.hash && \
	  signoff run $(REV_CONFIG) --only parasitics -j $(HANDOFF_THREADS) --out $(HANDOFF_ECO_PARASITICS) && \
	  echo $$hash > $(HANDOFF_BUILD)/eco_parasitics.hash; \
	fi

# handoff_run STEP, LOG, SETTINGS
define handoff_run
	HANDOFF_STEP=$(1) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF_DIR=$(HANDOFF_SPEF_DIR) \
	  $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(HANDOFF_LIBS_$(corner))") $(3) \
	  $(HANDOFF_OPENROAD) flow/handoff.tcl > $(HANDOFF_LOGS)/$(2).log 2>&1 \
	  || { tail -n 5 $(HANDOFF_LOGS)/$(2).log; echo "handoff-views: FAIL, $(2) stopped, see $(HANDOFF_LOGS)/$(2).log"; exit 1; }
endef

# The SDC is written first, since each model is timed by it.
handoff-views:
	@for input in $(HANDOFF_DB) $(HANDOFF_GDS) $(HANDOFF_SDC_FUNC) $(HANDOFF_SDC_SHIFT) \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SPEF_DIR)/$(corner).spef); do \
	  test -s $$input || { echo "$@: FAIL, $$input does not exist or is empty"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS) && mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	@echo "$@: $(HANDOFF_DB) into $(HANDOFF_DIR)"; date +%s > $(HANDOFF_LOGS)/start
	@cp $(HANDOFF_GDS) $(HANDOFF_DIR)/jinsha_bch.gds
	@$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_SPEF_DIR)/$(corner).spef $(HANDOFF_DIR)/jinsha_bch_$(HANDOFF_ROLE_$(corner)).spef;)
	@$(call handoff_run,layout,layout)
	@$(call handoff_run,sdc,sdc_func,HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_MODE=func HANDOFF_SDC=$(HANDOFF_SDC_FUNC))
	@$(call handoff_run,sdc,sdc_shift,HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_MODE=shift HANDOFF_SDC=$(HANDOFF_SDC_SHIFT))
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_run,model,model_$(corner),HANDOFF_CORNERS=$(corner) HANDOFF_ROLE=$(HANDOFF_ROLE_$(corner)));)
	@grep -h 'FLW-086[27]' $(HANDOFF_LOGS)/*.log
	@echo "$@: $(HANDOFF_DIR) written in $$(( $$(date +%s) - $$(cat $(HANDOFF_LOGS)/start) )) s"; ls -l $(HANDOFF_DIR)

# Each revision's views are read back as the top level would read them: the netlist linked, the
# models and SPEF onto it, and the SDC onto the netlist.
handoff-check:
	@status=0; \
	for dir in $(HANDOFF_CHECK_DIRS); do \
	  unread=2-31; [ "$$(basename $$dir)" = a1 ] && unread="2-7 13-31"; \
	  HANDOFF_CHECK_DIR=$$dir HANDOFF_CHECK_LIBS="$(HANDOFF_LIBS_slow_1p08V_125C)" HANDOFF_UNREAD_WDATA="$$unread" \
	    sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff/check.tcl > $${dir}_check.log 2>&1 || status=1; \
	  grep -E '^(FAIL|no arcs)' $${dir}_check.log; \
	  grep "^handoff-check $$dir: " $${dir}_check.log || \
	    { echo "handoff-check $$dir: FAIL, stopped: $$(tail -n 1 $${dir}_check.log)"; status=1; }; \
	done; \
	exit $$status

# passes only when the check catches an abstract that has lost the pin rp_ack
handoff-check-fault:
	@test -f $(HANDOFF_FAULT_SOURCE)/jinsha_bch.lef || { echo "$@: FAIL, no views in $(HANDOFF_FAULT_SOURCE)"; exit 1; }
	@rm -rf $(HANDOFF_FAULT_DIR) && mkdir -p $(HANDOFF_FAULT_DIR)
	@for view in $(HANDOFF_FAULT_SOURCE)/*; do ln -s $$(realpath $$view) $(HANDOFF_FAULT_DIR)/; done
	@rm $(HANDOFF_FAULT_DIR)/jinsha_bch.lef
	@awk '/^  PIN rp_ack$$/, /^  END rp_ack$$/ { next } { print }' $(HANDOFF_FAULT_SOURCE)/jinsha_bch.lef \
	  > $(HANDOFF_FAULT_DIR)/jinsha_bch.lef
	@if $(MAKE) --no-print-directory handoff-check HANDOFF_CHECK_DIRS=$(HANDOFF_FAULT_DIR) \
	    > $(HANDOFF_FAULT_DIR)_make.log 2>&1; then \
	  echo "$@: the check passed an abstract without rp_ack"; exit 1; \
	fi; \
	grep -E '^FAIL lef: .*missing 1: rp_ack$$' $(HANDOFF_FAULT_DIR)_make.log || \
	  { echo "$@: the check stopped without a FAIL line for rp_ack"; exit 1; }
