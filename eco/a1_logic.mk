ECO_LOGIC_DIR ?= build/a1/eco_logic
ECO_LOGIC_DATABASE ?= build/flow/results/ihp-sg13g2/jinsha_bch/eco/6_final.v
ECO_LOGIC_NETLIST ?= build/flow/results/ihp-sg13g2/jinsha_bch/a1/1_2_yosys.v
ECO_LOGIC_PATCHED ?= $(ECO_LOGIC_DIR)/patched.v
ECO_PATCH = TMPDIR=/tmp python3 scripts/eco_patch.py

.PHONY: eco-logic eco-logic-verify eco-logic-fault

# patch search, with its self-check on the database plus patch
eco-logic:
	$(ECO_PATCH) patch --database $(ECO_LOGIC_DATABASE) --netlist $(ECO_LOGIC_NETLIST) --out $(ECO_LOGIC_DIR)

# a patched database written after the physical stage
eco-logic-verify:
	$(ECO_PATCH) verify --patched $(ECO_LOGIC_PATCHED) --netlist $(ECO_LOGIC_NETLIST) --patch $(ECO_LOGIC_DIR)/patch.json

# Each fault must make the tool fail, and the target passes only then: a register renamed in the
# new netlist, and a new flip-flop's D pin tied to a port in the patched netlist.
eco-logic-fault: eco-logic
	@mkdir -p $(ECO_LOGIC_DIR)/fault
	sed 's/\\ctrl_copy\[0\]\$$/\\ctrl_copy_fault[0]$$/' $(ECO_LOGIC_NETLIST) > $(ECO_LOGIC_DIR)/fault/renamed.v
	@grep -q 'ctrl_copy_fault\[0\]' $(ECO_LOGIC_DIR)/fault/renamed.v || { echo "eco-logic-fault: the rename matched nothing"; exit 1; }
	@if $(ECO_PATCH) patch --database $(ECO_LOGIC_DATABASE) --netlist $(ECO_LOGIC_DIR)/fault/renamed.v \
	  --out $(ECO_LOGIC_DIR)/fault/renamed > $(ECO_LOGIC_DIR)/fault/renamed.log 2>&1; then \
	  echo "eco-logic-fault: a renamed register was accepted"; exit 1; fi
	@grep 'eco_patch: error' $(ECO_LOGIC_DIR)/fault/renamed.log
	sed '/^ sg13g2_sdfrbpq_1 eco_ff1 /s/\.D([^)]*)/.D(rp_req)/' $(ECO_LOGIC_DIR)/patched.v > $(ECO_LOGIC_DIR)/fault/miswired.v
	@! cmp -s $(ECO_LOGIC_DIR)/patched.v $(ECO_LOGIC_DIR)/fault/miswired.v || { echo "eco-logic-fault: the rewire matched nothing"; exit 1; }
	@if $(ECO_PATCH) verify --patched $(ECO_LOGIC_DIR)/fault/miswired.v --netlist $(ECO_LOGIC_NETLIST) \
	  --patch $(ECO_LOGIC_DIR)/patch.json > $(ECO_LOGIC_DIR)/fault/miswired.log 2>&1; then \
	  echo "eco-logic-fault: a wrong connection was accepted"; exit 1; fi
	@grep 'eco_patch: ' $(ECO_LOGIC_DIR)/fault/miswired.log
	@echo "eco-logic-fault: both faults rejected"
