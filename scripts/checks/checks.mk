# Project checks that sign-off does not make, run on the final database
.PHONY: checks check-reset check-scan check-pins check-vt check-clock liberty check-models check-pair
checks: check-reset check-scan check-pins check-vt check-clock check-models check-pair

check-reset:
	scripts/checks/reset_x.sh

check-scan: final
	python3 scripts/checks/scan_shift.py build/final/mip_lane.v

check-pins: final
	CHECK_DB=build/final/mip_lane.odb $(OPENROAD) scripts/checks/twin_pins.tcl

check-vt: final
	CHECK_DB=build/final/mip_lane.odb $(OPENROAD) scripts/checks/vt_share.tcl

check-clock: final
	status=0; for corner in SS TT FF; do \
	  CHECK_DB=build/final/mip_lane.odb SPEF=build/final/mip_lane.spef CORNER=$$corner \
	  $(OPENROAD) scripts/checks/clock_tree.tcl || status=1; done; exit $$status

liberty: final
	mkdir -p build/views
	for corner in SS TT FF; do CORNER=$$corner LIBERTY_OUT=build/views/mip_lane_$$corner.lib \
	  $(OPENROAD) scripts/checks/write_liberty.tcl; done

check-models: liberty
	python3 scripts/checks/model_vs_flat.py --liberty-dir build/views

check-pair: liberty
	python3 scripts/checks/pair_timing.py --model build/views/mip_lane_SS.lib
