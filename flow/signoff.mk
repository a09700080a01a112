SIGNOFF_CORES := 8
# The base's sign-off run shares the machine with the revision's build, so each sign-off run
# takes 7 threads and the flows keep their 8.
SIGNOFF_JOBS := 7
SIGNOFF_OUT := build/signoff/full
SIGNOFF_LOG := build/signoff/full.log
OWN_LOG := build/signoff/own_checks.log
POWER_LOG := build/signoff/own_power.log
SIGNOFF_BASE_OUT := build/signoff/signoff_base.out
SIGNOFF_A1_OUT := build/signoff/signoff_a1.out
RELEASE_JOBS := 5
RELEASE_OUT := build/signoff/release
RELEASE_LOG := build/signoff/release.log
REV_RELEASE_OUT := build/signoff/release_eco
REV_RELEASE_LOG := build/signoff/release_eco.log
# extra flags of the whole sign-off run; '--record' writes its figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

CTS_INPUTS = flow/backend.mk flow/cts.tcl flow/post_cts.tcl
GRT_INPUTS = flow/backend.mk flow/route.tcl flow/fastroute.tcl flow/keepouts.tcl
ROUTE_INPUTS = flow/backend.mk flow/keepouts.tcl flow/post_route.tcl
FINAL_INPUTS = flow/backend.mk flow/final.tcl

include flow/eco.mk
include flow/revision.mk
include flow/a1.mk
include flow/handoff.mk

.PHONY: flow-cts flow-grt flow-route flow-final flow-gds flow-layout-picture eco-layout-picture rev-layout-picture signoff release

flow-cts: flow-place
	$(call stage,cts,$(CTS_INPUTS),place,NUM_CORES=$(SIGNOFF_CORES) do-cts,4_cts.odb)

flow-grt: flow-cts
	$(call stage,grt,$(GRT_INPUTS),cts,NUM_CORES=$(SIGNOFF_CORES) do-5_1_grt,5_1_grt.odb)

flow-route: flow-grt
	$(call stage,route,$(ROUTE_INPUTS),grt,NUM_CORES=$(SIGNOFF_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_route.odb)

flow-final: flow-route
	$(call stage,final,$(FINAL_INPUTS),route,NUM_CORES=$(SIGNOFF_CORES) do-finish,6_final.odb)

flow-gds: flow-final
	$(call stage,gds,$(ROUTE_INPUTS),final,NUM_CORES=$(SIGNOFF_CORES) do-gds,6_final.gds)

flow-layout-picture: flow-gds
	klayout -zz -r flow/layout_picture.py -rd gds=$(FLOW_RESULTS)/6_final.gds -rd image=runs/layout.png

# the picture of the layout that sign-off judges
eco-layout-picture: flow-eco-final
	klayout -zz -r flow/layout_picture.py -rd gds=$(ECO_RESULTS)/6_final.gds -rd image=runs/layout.png

# make signoff builds and judges the base at 7.6 ns, the timing revision at 7.3 ns and revision A1,
# and fails if any fails. All always run, so that one failure does not hide another. Once the base
# is built, its sign-off run goes side by side with the revision's build, and once the revision is
# built, A1's build and sign-off go beside the revision's sign-off.
signoff:
	@$(MAKE) --no-print-directory flow-eco-final
	@mkdir -p $(dir $(SIGNOFF_LOG))
	@status=0; \
	$(MAKE) --no-print-directory signoff-base > $(SIGNOFF_BASE_OUT) 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory flow-rev-final || status=1; \
	$(MAKE) --no-print-directory signoff-a1 > $(SIGNOFF_A1_OUT) 2>&1 & a1=$$!; \
	$(MAKE) --no-print-directory signoff-rev || status=1; \
	wait $$base || status=1; \
	wait $$a1 || status=1; \
	cat $(SIGNOFF_BASE_OUT) $(SIGNOFF_A1_OUT); \
	exit $$status

# the release bars on all three, on the databases that make signoff judged
release:
	@mkdir -p $(dir $(SIGNOFF_LOG))
	@status=0; \
	{ signoff run signoff/jinsha_bch.toml -D variant=$(ECO_VARIANT) --release -j $(RELEASE_JOBS) --out $(RELEASE_OUT) \
	  > $(RELEASE_LOG) 2>&1; echo $$? > $(RELEASE_LOG).status; } & base=$$!; \
	{ signoff run $(A1_CONFIG) --release -j $(RELEASE_JOBS) --out $(A1_RELEASE_OUT) \
	  > $(A1_RELEASE_LOG) 2>&1; echo $$? > $(A1_RELEASE_LOG).status; } & a1=$$!; \
	signoff run $(REV_CONFIG) --release -j $(RELEASE_JOBS) --out $(REV_RELEASE_OUT) > $(REV_RELEASE_LOG) 2>&1; \
	echo $$? > $(REV_RELEASE_LOG).status; \
	wait $$base; \
	wait $$a1; \
	for log in $(RELEASE_LOG) $(REV_RELEASE_LOG) $(A1_RELEASE_LOG); do \
	  tail -n 1 $$log; \
	  [ "$$(cat $$log.status)" = 0 ] && tail -n 1 $$log | grep -q '^SIGNOFF PASS' || status=1; \
	done; \
	exit $$status

# The base's sign-off judges its ECO variant, built from the routed base and sign-off's own parasitics of it.
# Both parts always run, so that one failure does not hide the other, and the target fails if
# either does. Only the own-checks line calls make, so 'make -n signoff' starts no sign-off run.
signoff-base: flow-eco-final
	@mkdir -p $(dir $(SIGNOFF_LOG))
	@set -o pipefail; signoff run signoff/jinsha_bch.toml -D variant=$(ECO_VARIANT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 \
	  | tee $(SIGNOFF_LOG); echo $$? > $(SIGNOFF_LOG).status
	@set -o pipefail; $(MAKE) --no-print-directory own-checks DB=$(ECO_RESULTS)/6_final.odb \
	  OWN_SPEF_DIR=$(SIGNOFF_OUT)/parasitics 2>&1 | tee $(OWN_LOG); echo $$? > $(OWN_LOG).status
	@set -o pipefail; { $(MAKE) --no-print-directory own-power DB=$(ECO_RESULTS)/6_final.odb POWER_RUN=$(SIGNOFF_OUT) \
	  && $(MAKE) --no-print-directory own-power-fault DB=$(ECO_RESULTS)/6_final.odb POWER_RUN=$(SIGNOFF_OUT) | tail -n 1; } 2>&1 \
	  | tee $(POWER_LOG); echo $$? > $(POWER_LOG).status
	@test "$$(cat $(SIGNOFF_LOG).status)" = 0 || { echo "signoff-base: the sign-off run failed, see $(SIGNOFF_LOG)"; exit 1; }
	@tail -n 1 $(SIGNOFF_LOG) | grep -q '^SIGNOFF PASS' || { echo "signoff-base: not signed off, $$(tail -n 1 $(SIGNOFF_LOG))"; exit 1; }
	@test "$$(cat $(OWN_LOG).status)" = 0 || { echo "signoff-base: the own checks failed, see $(OWN_LOG)"; exit 1; }
	@test "$$(cat $(POWER_LOG).status)" = 0 || { echo "signoff-base: the power report failed, see $(POWER_LOG)"; exit 1; }
