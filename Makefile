# mip_lane physical flow. Each stage reads the previous stage's database and
# writes build/<stage>/mip_lane.odb. A stage is redone when the content of
# its inputs changes: build/<stage>/inputs.sha256 is rewritten only then.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
DESIGN_JSON ?= design.json
NUM_CORES := 4
BUILD := build
OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit
RUN_STAGE = mkdir -p $(BUILD)/$(1)/reports && /usr/bin/time -v -o $(BUILD)/$(1)/time.txt \
	openroad -no_init -threads $(or $(threads.$(1)),$(NUM_CORES)) -exit \
	-log $(BUILD)/$(1)/$(1).log -metrics $(BUILD)/$(1)/metrics.json flow/$(1).tcl > $(BUILD)/$(1)/$(1).out 2>&1 \
	|| { tail -n 20 $(BUILD)/$(1)/$(1).out; exit 1; }

# Stages after placement run on 8 threads, and draw their pictures off screen.
PD_STAGES := stitch cts groute route final eco eco_apply views
$(foreach stage,$(PD_STAGES),$(eval threads.$(stage) := 8))
# Global routing and its repair take 12 threads. Detailed routing is most of
# the run and needs about 48 GB whatever the thread count (runs/14), more than
# the 47 GB of the machine it ran on without a swap file; it takes 12 threads,
# as does the ECO stage, which routes again.
threads.groute := 12
threads.route := 12
threads.eco := 12
threads.eco_apply := 4
export QT_QPA_PLATFORM := offscreen

# The platform overwrites DONT_USE_CELLS, so it is given on make's command line.
# DFFHQx4 has no scan twin, and SLVT cells are kept for timing repair.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL

ORFS_SYNTH = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
	WORK_HOME=$(abspath $(BUILD)/synth) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(SYNTH_DONT_USE)'
SYNTH_RESULTS := $(BUILD)/synth/results/asap7/mip_lane/base

rtl_files = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d.get("files") or []))' $(DESIGN_JSON))
sdc_files = constraints/mip_lane_func.sdc constraints/mip_lane_shift.sdc constraints/mip_lane_common.sdc

stage_inputs.synth = $(DESIGN_JSON) $(rtl_files) flow/config.mk $(sdc_files)
stage_inputs.floorplan = $(BUILD)/synth/mip_lane.v flow/floorplan.tcl flow/common.tcl $(sdc_files)
stage_inputs.scan = $(BUILD)/floorplan/mip_lane.odb flow/scan.tcl flow/common.tcl
stage_inputs.pdn = $(BUILD)/scan/mip_lane.odb flow/pdn.tcl flow/common.tcl
stage_inputs.place = $(BUILD)/pdn/mip_lane.odb flow/place.tcl flow/post_place.tcl flow/common.tcl $(sdc_files)
stage_inputs.stitch = $(BUILD)/place/mip_lane.odb $(BUILD)/scan/chain_plan.tsv flow/stitch.tcl flow/common.tcl $(sdc_files)
stage_inputs.cts = $(BUILD)/stitch/mip_lane.odb flow/cts.tcl flow/post_place.tcl flow/common.tcl $(sdc_files) flow/sram_hold.tcl flow/long_nets.tcl
stage_inputs.groute = $(BUILD)/cts/mip_lane.odb flow/groute.tcl flow/post_place.tcl flow/pictures.tcl flow/common.tcl $(sdc_files) flow/sram_hold.tcl flow/clock_leaves.tcl flow/long_nets.tcl
stage_inputs.route = $(BUILD)/groute/mip_lane.odb flow/route.tcl flow/post_place.tcl flow/pictures.tcl flow/common.tcl $(sdc_files)
stage_inputs.final = $(BUILD)/route/mip_lane.odb flow/final.tcl flow/post_place.tcl flow/pictures.tcl flow/common.tcl $(sdc_files)
stage_inputs.eco = $(BUILD)/final/mip_lane.odb $(BUILD)/final/mip_lane.spef $(BUILD)/final/mip_lane.def flow/eco.tcl flow/eco_apply.tcl flow/vt_libs.tcl scripts/checks/def_swap_only.py flow/post_place.tcl flow/pictures.tcl flow/common.tcl $(sdc_files)
stage_inputs.views = $(BUILD)/eco/mip_lane.odb flow/views.tcl flow/vt_libs.tcl flow/post_place.tcl flow/common.tcl $(sdc_files)

.PHONY: all synth floorplan scan pdn place stitch cts groute route final eco views ci-flow check-floorplan signoff clean FORCE
all: place
synth: $(BUILD)/synth/mip_lane.v
floorplan: $(BUILD)/floorplan/mip_lane.odb
scan: $(BUILD)/scan/mip_lane.odb
pdn: $(BUILD)/pdn/mip_lane.odb
place: $(BUILD)/place/mip_lane.odb
stitch: $(BUILD)/stitch/mip_lane.odb
cts: $(BUILD)/cts/mip_lane.odb
groute: $(BUILD)/groute/mip_lane.odb
route: $(BUILD)/route/mip_lane.odb
final: $(BUILD)/final/mip_lane.gds
eco: $(BUILD)/eco/mip_lane.gds
views: $(BUILD)/views/mip_lane_FF.lib

# content hashes
$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/mip_lane.v
$(BUILD)/scan/inputs.sha256: $(BUILD)/floorplan/mip_lane.odb
$(BUILD)/pdn/inputs.sha256: $(BUILD)/scan/mip_lane.odb
$(BUILD)/place/inputs.sha256: $(BUILD)/pdn/mip_lane.odb
$(BUILD)/stitch/inputs.sha256: $(BUILD)/place/mip_lane.odb
$(BUILD)/cts/inputs.sha256: $(BUILD)/stitch/mip_lane.odb
$(BUILD)/groute/inputs.sha256: $(BUILD)/cts/mip_lane.odb
$(BUILD)/route/inputs.sha256: $(BUILD)/groute/mip_lane.odb
$(BUILD)/final/inputs.sha256: $(BUILD)/route/mip_lane.odb
$(BUILD)/eco/inputs.sha256: $(BUILD)/final/mip_lane.odb
$(BUILD)/views/inputs.sha256: $(BUILD)/eco/mip_lane.odb
$(BUILD)/%/inputs.sha256: FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum $(stage_inputs.$*); echo "NUM_CORES=$(NUM_CORES) DONT_USE=$(SYNTH_DONT_USE)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

$(BUILD)/synth/mip_lane.v: $(BUILD)/synth/inputs.sha256
	rm -rf $(BUILD)/synth/results $(BUILD)/synth/logs $(BUILD)/synth/objects $(BUILD)/synth/reports
	/usr/bin/time -v -o $(BUILD)/synth/time.txt $(ORFS_SYNTH) $(abspath $(SYNTH_RESULTS))/1_2_yosys.v > $(BUILD)/synth/synth.log 2>&1
	cp $(SYNTH_RESULTS)/1_2_yosys.v $@

# synthesis at another residual width
# Cell count and setup at SS before any layout. The floorplan holds only the
# six SRAMs of W = 4, so no other width goes further than this.
WIDTH ?= 8
.PHONY: synth-width
synth-width:
	rm -rf $(BUILD)/synth_w$(WIDTH) && mkdir -p $(BUILD)/synth_w$(WIDTH)
	VERILOG_TOP_PARAMS='RESIDUAL_WIDTH $(WIDTH)' $(MAKE) --no-print-directory -C $(FLOW_HOME) \
		DESIGN_CONFIG=$(CURDIR)/flow/config.mk DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
		WORK_HOME=$(abspath $(BUILD)/synth_w$(WIDTH)) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
		$(abspath $(BUILD)/synth_w$(WIDTH))/results/asap7/mip_lane/base/1_2_yosys.v > $(BUILD)/synth_w$(WIDTH)/synth.log 2>&1
	sed -n '/=== design hierarchy ===/,$$p' $(BUILD)/synth_w$(WIDTH)/reports/asap7/mip_lane/base/synth_stat.txt \
		| grep -E 'cells$$|Chip area'
	FLOW_HOME=$(FLOW_HOME) NETLIST=$(BUILD)/synth_w$(WIDTH)/results/asap7/mip_lane/base/1_2_yosys.v \
		$(OPENROAD) flow/synth_timing.tcl > $(BUILD)/synth_w$(WIDTH)/timing.txt 2>&1
	grep 'setup WNS' $(BUILD)/synth_w$(WIDTH)/timing.txt

$(BUILD)/floorplan/mip_lane.odb: $(BUILD)/floorplan/inputs.sha256
	$(call RUN_STAGE,floorplan)

$(BUILD)/scan/mip_lane.odb: $(BUILD)/scan/inputs.sha256
	$(call RUN_STAGE,scan)

$(BUILD)/pdn/mip_lane.odb: $(BUILD)/pdn/inputs.sha256
	$(call RUN_STAGE,pdn)

$(BUILD)/place/mip_lane.odb: $(BUILD)/place/inputs.sha256
	$(call RUN_STAGE,place)

$(BUILD)/stitch/mip_lane.odb: $(BUILD)/stitch/inputs.sha256
	$(call RUN_STAGE,stitch)

$(BUILD)/cts/mip_lane.odb: $(BUILD)/cts/inputs.sha256
	$(call RUN_STAGE,cts)

$(BUILD)/groute/mip_lane.odb: $(BUILD)/groute/inputs.sha256
	$(call RUN_STAGE,groute)

# Detailed routing peaked at 48.9 GB on run 22, more than the 47 GB of the
# machine, so the stage needs a swap file and stops at once without one.
ROUTE_MEMORY_GB := 50
$(BUILD)/route/mip_lane.odb: $(BUILD)/route/inputs.sha256
	scripts/check_memory.sh $(ROUTE_MEMORY_GB) route
	$(call RUN_STAGE,route)

# GDS
# The .lyt finds its LEFs relative to the DEF, so it is written beside it.
# The SRAMs have no layout and stay empty cells.
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(foreach m,fakeram7_128x64 fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(KIT)/lef/$(m).lef)
KIT_GDS := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds \
	$(KIT)/gds/asap7sc7p5t_28_R_220121a.gds
STREAM_GDS = python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	--output $(BUILD)/$(1)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(BUILD)/$(1) \
	&& GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=mip_lane -rd in_def=$(BUILD)/$(1)/mip_lane.def \
	-rd in_files="$(KIT_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$(BUILD)/$(1)/mip_lane.gds \
	-rd tech_file=$(BUILD)/$(1)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/$(1)/gds.log 2>&1 \
	&& test -s $(BUILD)/$(1)/mip_lane.gds || { tail -n 20 $(BUILD)/$(1)/gds.log; exit 1; }

$(BUILD)/final/mip_lane.odb: $(BUILD)/final/inputs.sha256
	$(call RUN_STAGE,final)

$(BUILD)/final/mip_lane.spef $(BUILD)/final/mip_lane.def: $(BUILD)/final/mip_lane.odb

$(BUILD)/final/mip_lane.gds: $(BUILD)/final/mip_lane.odb
	$(call STREAM_GDS,final)

# The ECO chooses its swaps in one session (flow/eco.tcl) and makes them on a
# fresh copy of the routed database in another (flow/eco_apply.tcl), whose
# DEF must then differ from the routed DEF by the listed swaps alone.
$(BUILD)/eco/mip_lane.odb: $(BUILD)/eco/inputs.sha256
	$(call RUN_STAGE,eco)
	$(call RUN_STAGE,eco_apply)
	python3 scripts/checks/def_swap_only.py $(BUILD)/final/mip_lane.def $(BUILD)/eco/mip_lane.def $(BUILD)/eco/swaps.tsv \
	    || { rm -f $@; exit 1; }

$(BUILD)/eco/mip_lane.gds: $(BUILD)/eco/mip_lane.odb
	$(call STREAM_GDS,eco)

# hand-off views, one session for each corner
VIEWS := common slow typical fast
# Views of an older database are removed first, so that a failed session
# leaves none of them for the checks to read.
$(BUILD)/views/mip_lane_FF.lib: $(BUILD)/views/inputs.sha256
	mkdir -p $(BUILD)/views
	rm -f $(BUILD)/views/mip_lane.* $(BUILD)/views/mip_lane_*
	for view in $(VIEWS); do \
	    VIEW=$$view openroad -no_init -threads $(threads.views) -exit -log $(BUILD)/views/views_$$view.log \
	        flow/views.tcl > $(BUILD)/views/views_$$view.out 2>&1 \
	        || { tail -n 20 $(BUILD)/views/views_$$view.out; exit 1; }; \
	done

# CI gate through placement and scan stitching
ci-flow: stitch
	mkdir -p $(BUILD)/ci
	SDC_MODE=func $(OPENROAD) -log $(BUILD)/ci/ci_func.log flow/ci_checks.tcl >/dev/null
	SDC_MODE=shift $(OPENROAD) -log $(BUILD)/ci/ci_shift.log flow/ci_checks.tcl >/dev/null
	$(MAKE) --no-print-directory check-floorplan

check-floorplan: stitch
	CHECK_DB=$(BUILD)/stitch/mip_lane.odb $(OPENROAD) scripts/check_floorplan.tcl

# Full sign-off from a clean checkout: every stage to the ECO'd GDS, the views, the command and the own checks.
# The command's checks run 8 at a time, and its routing check alone took 2 h 14 min on run 19. The command
# writes runs/signoff.csv. The project's checks run after it, all of them (-k) whatever the command's verdict,
# and the target fails if either did.
SIGNOFF_JOBS := 8
signoff: eco views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --record --out $(BUILD)/signoff/mip_lane -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status

# testbench at the other residual widths
# Sign-off builds the bench at the design's default W = 4 only. Each width is built in build/bench-w<W>, and every
# run of both widths is made before the target fails.
BENCH_WIDTH_CORES ?= 4
.PHONY: bench-widths
bench-widths:
	status=0; \
	FLOW_HOME=$(FLOW_HOME) BENCH_JOBS=$(BENCH_WIDTH_CORES) scripts/bench_width.sh 8 \
	    +test=steady_rate +test=latency_limit +test=abort_rule +test=store_readback +test=idle_power || status=1; \
	FLOW_HOME=$(FLOW_HOME) BENCH_JOBS=$(BENCH_WIDTH_CORES) scripts/bench_width.sh 2 \
	    +test=width_mix +test=abort_rule +test=store_readback +test=idle_power || status=1; \
	exit $$status

# idle_power with the clock gate and SRAM checks bound in, at the laid-out W = 4
# Sign-off's bench check rejects the binds, so the run is made here.
.PHONY: bench-idle
bench-idle:
	FLOW_HOME=$(FLOW_HOME) BENCH_JOBS=$(BENCH_WIDTH_CORES) scripts/bench_width.sh 4 +test=idle_power

# Landing check: function sign-off, the flow through placement and scan stitching, early sign-off and the floorplan check
SIGNOFF_CONFIG := signoff/mip_lane.toml
CI_STEPS := model bench ctu-bench bench-widths bench-idle coverage mutants ci-flow early
.PHONY: ci $(addprefix ci-step-,$(CI_STEPS))

# cores of the steps beside the flow
# The flow keeps NUM_CORES. Its stages up to stitching run on about one core
# whatever the thread count, and another count would change every stage's input
# hash, so CI would redo the stages of a full flow's build folder.
ci_cores.bench := 2
ci_cores.bench-widths := 2
ci_cores.bench-idle := 1
ci_cores.coverage := 2
ci_cores.mutants := 6

# Every step but early runs beside ci-flow, and early starts once ci-flow has
# ended. The results are printed in the order of CI_STEPS when all have ended.
ci:
	@mkdir -p $(BUILD)/ci
	@rm -f $(foreach step,$(CI_STEPS),$(BUILD)/ci/$(step).result)
	@run_step() { \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory ci-step-$$1 > $(BUILD)/ci/$$1.log 2>&1; then result=passed; else result=FAILED; fi; \
	    echo "$$1: $$(($$(date +%s) - start)) s" >> $(BUILD)/ci/$$1.log; \
	    echo $$result > $(BUILD)/ci/$$1.result; \
	}; \
	for step in $(filter-out ci-flow early,$(CI_STEPS)); do run_step $$step & done; \
	for step in $(filter ci-flow early,$(CI_STEPS)); do run_step $$step; done; \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if grep -qx passed $(BUILD)/ci/$$step.result 2>/dev/null; then \
	        echo "ci: $$step passed"; passed=$$((passed + 1)); \
	    else \
	        echo "ci: $$step FAILED, last lines of $(BUILD)/ci/$$step.log:"; tail -n 15 $(BUILD)/ci/$$step.log; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# test_files_are_current in model.test_model compares the vectors as make_cases --check does.
ci-step-model:
	python3 -m unittest model.test_model
	python3 -m unittest discover -s tests -p 'test_*.py'

# Unit testbench of the CTU store, three seeds
.PHONY: ctu-bench
ctu-bench:
	rm -rf $(BUILD)/ctu_bench
	mkdir -p $(BUILD)/ctu_bench
	cd $(BUILD)/ctu_bench && verilator --binary --timing --assert -j 2 -Wno-fatal $(CURDIR)/rtl/mip_pkg.sv \
	    $(CURDIR)/rtl/ctu_memory.sv $(CURDIR)/tb/ctu_memory_tb.sv --top-module ctu_memory_tb -o ctu_memory_tb > build.log 2>&1 \
	    || { tail -n 20 build.log; exit 1; }
	for seed in 1 2 3; do \
	    timeout 120 $(BUILD)/ctu_bench/obj_dir/ctu_memory_tb +seed=$$seed > $(BUILD)/ctu_bench/seed$$seed.log 2>&1; \
	    grep -v '^- ' $(BUILD)/ctu_bench/seed$$seed.log | tail -n 2; \
	    grep -v '^- ' $(BUILD)/ctu_bench/seed$$seed.log | tail -n 1 | grep -qx 'BENCH PASS' || exit 1; \
	    ! grep -q 'BENCH FAIL\|Assertion failed\|%Error' $(BUILD)/ctu_bench/seed$$seed.log || exit 1; \
	done

ci-step-ctu-bench: ctu-bench

# The lock check is left to the early step, which always runs it.
ci-step-bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out $(BUILD)/signoff/ci-bench -j $(ci_cores.bench) | tee $(BUILD)/ci/bench.verdict
	grep -q '^SIGNOFF PARTIAL' $(BUILD)/ci/bench.verdict
	! grep -q '^FAIL' $(BUILD)/ci/bench.verdict

ci-step-bench-widths:
	$(MAKE) --no-print-directory bench-widths BENCH_WIDTH_CORES=$(ci_cores.bench-widths)

ci-step-bench-idle:
	$(MAKE) --no-print-directory bench-idle BENCH_WIDTH_CORES=$(ci_cores.bench-idle)

# RTL coverage runs in CI from the RTL freeze on.
ci-step-coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(BUILD)/signoff/ci-coverage -j $(ci_cores.coverage) | tee $(BUILD)/ci/coverage.verdict
	! grep -q '^FAIL' $(BUILD)/ci/coverage.verdict
	grep -q '^PASS  coverage' $(BUILD)/ci/coverage.verdict

ci-step-mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(BUILD)/signoff/ci-mutants -j $(ci_cores.mutants) | tee $(BUILD)/ci/mutants.verdict
	! grep -q '^FAIL' $(BUILD)/ci/mutants.verdict

ci-step-ci-flow:
	$(MAKE) --no-print-directory ci-flow

ci-step-early:
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/stitch/mip_lane.odb --out $(BUILD)/signoff/ci-early -j $(NUM_CORES) | tee $(BUILD)/ci/early.verdict
	! grep -q '^FAIL' $(BUILD)/ci/early.verdict
	grep -q '^PASS  lock' $(BUILD)/ci/early.verdict
	grep -q '^SIGNOFF PARTIAL' $(BUILD)/ci/early.verdict

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/pdn $(BUILD)/place $(addprefix $(BUILD)/,$(PD_STAGES)) $(BUILD)/ci
include scripts/checks/checks.mk
