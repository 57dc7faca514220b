# Project checks that sign-off does not make, on the hand-off database
# These targets build nothing, so a missing input fails its check. An empty
# CHECK_SPEF has the clock check estimate parasitics from placement.

CHECK_DB ?= $(BUILD)/eco/mip_lane.odb
CHECK_NETLIST ?= $(BUILD)/views/mip_lane.v
CHAIN_PLAN ?= $(BUILD)/scan/chain_plan.tsv
CHECK_LIBERTY_DIR ?= $(BUILD)/views
CHECK_LEF ?= $(BUILD)/views/mip_lane.lef

# The ECO writes a SPEF of its own only when it has repaired something, so the
# default is the views' extraction of the ECO database. The kit has one set
# of extraction rules, so every corner reads this one file.
CHECK_SPEF ?= $(BUILD)/views/mip_lane_TT.spef

.PHONY: checks check-reset check-scan check-pins check-vt check-clock check-models check-pair check-equal
checks: check-reset check-scan check-pins check-vt check-clock check-models check-pair

check-reset:
	scripts/checks/reset_x.sh

check-scan:
	python3 scripts/checks/scan_shift.py $(CHECK_NETLIST) --plan $(CHAIN_PLAN)

# on the database and again on the abstract that the SoC places
check-pins:
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/checks/twin_pins.tcl
	CHECK_LEF=$(CHECK_LEF) $(OPENROAD) scripts/checks/twin_pins.tcl

check-vt:
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/checks/vt_share.tcl

check-clock:
	status=0; for corner in SS TT FF; do \
	  CHECK_DB=$(CHECK_DB) SPEF=$(CHECK_SPEF) CORNER=$$corner \
	  $(OPENROAD) scripts/checks/clock_tree.tcl || status=1; done; exit $$status

check-models:
	python3 scripts/checks/model_vs_flat.py --db $(CHECK_DB) --spef $(CHECK_SPEF) --liberty-dir $(CHECK_LIBERTY_DIR)

check-pair:
	python3 scripts/checks/pair_timing.py --netlist $(CHECK_NETLIST) --spef $(CHECK_SPEF) \
	  --model $(CHECK_LIBERTY_DIR)/mip_lane_SS.lib

# RTL only: the short-column term of the inverse transform is always true at W = 4
check-equal:
	scripts/checks/equal_change.sh
