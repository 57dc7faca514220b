# mip_lane physical flow. Each stage reads the previous stage's database and
# writes build/<stage>/mip_lane.odb. A stage is redone when the content of
# its inputs changes: build/<stage>/inputs.sha256 is rewritten only then.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
DESIGN_JSON ?= design.json
NUM_CORES := 4
BUILD := build
OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit
RUN_STAGE = mkdir -p $(BUILD)/$(1)/reports && /usr/bin/time -v -o $(BUILD)/$(1)/time.txt \
	$(OPENROAD) -log $(BUILD)/$(1)/$(1).log -metrics $(BUILD)/$(1)/metrics.json flow/$(1).tcl > $(BUILD)/$(1)/$(1).out 2>&1 \
	|| { tail -n 20 $(BUILD)/$(1)/$(1).out; exit 1; }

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
stage_inputs.place = $(BUILD)/pdn/mip_lane.odb flow/place.tcl flow/common.tcl $(sdc_files)

.PHONY: all synth floorplan scan pdn place ci-flow check-floorplan cts route final views signoff clean FORCE
all: place
synth: $(BUILD)/synth/mip_lane.v
floorplan: $(BUILD)/floorplan/mip_lane.odb
scan: $(BUILD)/scan/mip_lane.odb
pdn: $(BUILD)/pdn/mip_lane.odb
place: $(BUILD)/place/mip_lane.odb

# content hashes
$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/mip_lane.v
$(BUILD)/scan/inputs.sha256: $(BUILD)/floorplan/mip_lane.odb
$(BUILD)/pdn/inputs.sha256: $(BUILD)/scan/mip_lane.odb
$(BUILD)/place/inputs.sha256: $(BUILD)/pdn/mip_lane.odb
$(BUILD)/%/inputs.sha256: FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum $(stage_inputs.$*); echo "NUM_CORES=$(NUM_CORES) DONT_USE=$(SYNTH_DONT_USE)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

$(BUILD)/synth/mip_lane.v: $(BUILD)/synth/inputs.sha256
	rm -rf $(BUILD)/synth/results $(BUILD)/synth/logs $(BUILD)/synth/objects $(BUILD)/synth/reports
	/usr/bin/time -v -o $(BUILD)/synth/time.txt $(ORFS_SYNTH) $(abspath $(SYNTH_RESULTS))/1_2_yosys.v > $(BUILD)/synth/synth.log 2>&1
	cp $(SYNTH_RESULTS)/1_2_yosys.v $@

$(BUILD)/floorplan/mip_lane.odb: $(BUILD)/floorplan/inputs.sha256
	$(call RUN_STAGE,floorplan)

$(BUILD)/scan/mip_lane.odb: $(BUILD)/scan/inputs.sha256
	$(call RUN_STAGE,scan)

$(BUILD)/pdn/mip_lane.odb: $(BUILD)/pdn/inputs.sha256
	$(call RUN_STAGE,pdn)

$(BUILD)/place/mip_lane.odb: $(BUILD)/place/inputs.sha256
	$(call RUN_STAGE,place)

# CI gate through global placement
ci-flow: place
	mkdir -p $(BUILD)/ci
	SDC_MODE=func $(OPENROAD) -log $(BUILD)/ci/ci_func.log flow/ci_checks.tcl >/dev/null
	SDC_MODE=shift $(OPENROAD) -log $(BUILD)/ci/ci_shift.log flow/ci_checks.tcl >/dev/null
	$(MAKE) --no-print-directory check-floorplan

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

cts route final views signoff:
	@echo "make $@: this stage is not written yet" >&2; exit 1

# Landing check: function sign-off, the flow through global placement, early sign-off and the floorplan check
SIGNOFF_CONFIG := signoff/mip_lane.toml
CI_STEPS := model lock-bench mutants ci-flow early
.PHONY: ci $(addprefix ci-step-,$(CI_STEPS))

ci:
	@mkdir -p $(BUILD)/ci
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory ci-step-$$step > $(BUILD)/ci/$$step.log 2>&1; then \
	        echo "ci: $$step passed"; passed=$$((passed + 1)); \
	    else \
	        echo "ci: $$step FAILED, last lines of $(BUILD)/ci/$$step.log:"; tail -n 15 $(BUILD)/ci/$$step.log; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-step-model:
	python3 -m unittest model.test_model
	python3 -m model.make_cases --check

ci-step-lock-bench:
	signoff lock
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci-bench -j $(NUM_CORES) | tee $(BUILD)/ci/lock-bench.verdict
	grep -q '^SIGNOFF PARTIAL' $(BUILD)/ci/lock-bench.verdict
	! grep -q '^FAIL' $(BUILD)/ci/lock-bench.verdict

ci-step-mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(BUILD)/signoff/ci-mutants -j $(NUM_CORES) | tee $(BUILD)/ci/mutants.verdict
	! grep -q '^FAIL' $(BUILD)/ci/mutants.verdict

ci-step-ci-flow:
	$(MAKE) --no-print-directory ci-flow

ci-step-early:
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/mip_lane.odb --out $(BUILD)/signoff/ci-early -j $(NUM_CORES) | tee $(BUILD)/ci/early.verdict
	! grep -q '^FAIL' $(BUILD)/ci/early.verdict
	grep -q '^SIGNOFF PARTIAL' $(BUILD)/ci/early.verdict

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/pdn $(BUILD)/place $(BUILD)/ci
include scripts/checks/checks.mk
