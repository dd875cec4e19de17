# fulmar_rzf flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_HOME
include flow/config.mk
export TMPDIR := /tmp

BUILD := build/flow
LOGS := $(BUILD)/logs
ORFS_WORK := $(CURDIR)/$(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN_NAME)/base
OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/common.sdc
STAGE_SETTINGS := flow/config.mk flow/tech.tcl $(CONSTRAINTS)

.PHONY: ci test-units signoff-function all synth units floorplan power scan global_place place check check-global-place check-bad-input picture \
        ci-flow signoff-early clean-flow FORCE
all: place check picture

# Rewrite a stage's digest only when the content of one of its inputs changed,
# so that make's dates follow content
define digest
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "digest: $(@F) changed"; fi
endef

# Run one OpenROAD stage from the project root, logged and timed, and fail on
# an SDC name that matches nothing
define stage
@mkdir -p $(LOGS)
@echo "stage $(1): started $$(date +%T)"
/usr/bin/time -f "stage $(1): %e s elapsed, %M kB peak" $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log
@if grep -E "WARNING STA-[0-9]+\].* not found" $(LOGS)/$(1).log; then \
  echo "stage $(1): a name in the constraints matches nothing"; exit 1; fi
endef

# Synthesis in ORFS
$(BUILD)/1_synth.sha: design.json $(RTL_FILES) flow/config.mk $(CONSTRAINTS) FORCE
	$(digest)

$(BUILD)/1_synth.v: $(BUILD)/1_synth.sha
	@mkdir -p $(LOGS)
	rm -rf $(ORFS_WORK)
	/usr/bin/time -f "stage synth: %e s elapsed, %M kB peak" \
	  $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	  "DONT_USE_CELLS=$(DONT_USE_CELLS)" YOSYS_EXE=$$(command -v yosys) OPENROAD_EXE=$$(command -v openroad) \
	  $(ORFS_RESULTS)/1_2_yosys.v 2>&1 | tee $(LOGS)/synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

synth: $(BUILD)/1_synth.v

# Cells by unit, from a hierarchical synthesis of the same RTL
$(BUILD)/units.sha: design.json $(RTL_FILES) flow/units.tcl flow/units.py FORCE
	$(digest)

$(BUILD)/units.txt: $(BUILD)/units.sha
	@mkdir -p $(LOGS)
	/usr/bin/time -f "stage units: %e s elapsed, %M kB peak" yosys -c flow/units.tcl > $(LOGS)/units.log 2>&1
	python3 flow/units.py $(BUILD)/units.json $@

units: $(BUILD)/units.txt

# Floorplan: outline, macros, keep-out, rows, taps and pins
$(BUILD)/2_floorplan.sha: $(BUILD)/1_synth.v flow/floorplan.tcl $(STAGE_SETTINGS) FORCE
	$(digest)

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.sha
	$(call stage,floorplan)

floorplan: $(BUILD)/2_floorplan.odb

# Power grid
$(BUILD)/3_power.sha: $(BUILD)/2_floorplan.odb flow/power.tcl $(STAGE_SETTINGS) FORCE
	$(digest)

$(BUILD)/3_power.odb: $(BUILD)/3_power.sha
	$(call stage,power)

power: $(BUILD)/3_power.odb

# Scan flops in place of the plain ones
$(BUILD)/4_scan.sha: $(BUILD)/3_power.odb flow/scan.tcl $(STAGE_SETTINGS) FORCE
	$(digest)

$(BUILD)/4_scan.odb: $(BUILD)/4_scan.sha
	$(call stage,scan)

scan: $(BUILD)/4_scan.odb

# Global placement
$(BUILD)/5_global_place.sha: $(BUILD)/4_scan.odb flow/global_place.tcl $(STAGE_SETTINGS) FORCE
	$(digest)

$(BUILD)/5_global_place.odb: $(BUILD)/5_global_place.sha
	$(call stage,global_place)

global_place: $(BUILD)/5_global_place.odb

# Repair, legalization and timing repair
$(BUILD)/6_place.sha: $(BUILD)/5_global_place.odb flow/place.tcl $(STAGE_SETTINGS) FORCE
	$(digest)

$(BUILD)/6_place.odb: $(BUILD)/6_place.sha
	$(call stage,place)

place: $(BUILD)/6_place.odb

# Restart one stage from its saved input, whatever the state of earlier stages
do-%:
	$(call stage,$*)

# Floorplan and scan targets, on the placed database or on CHECK_DB
CHECK_DB ?= $(BUILD)/6_place.odb
CHECK_LEGAL ?= 1
check: $(if $(filter $(BUILD)/6_place.odb,$(CHECK_DB)),$(BUILD)/6_place.odb)
	CHECK_DB=$(CHECK_DB) CHECK_LEGAL=$(CHECK_LEGAL) $(OPENROAD) flow/check.tcl 2>&1 | tee $(LOGS)/check.log

check-global-place: $(BUILD)/5_global_place.odb
	CHECK_DB=$< CHECK_LEGAL=0 $(OPENROAD) flow/check.tcl 2>&1 | tee $(LOGS)/check_global_place.log

# The check must fail on a floorplan with a turned and a moved SRAM
check-bad-input: $(BUILD)/5_global_place.odb
	BAD_SOURCE=$< BAD_DB=$(BUILD)/bad_macro.odb $(OPENROAD) flow/bad_macro.tcl > $(LOGS)/bad_macro.log 2>&1
	@if CHECK_DB=$(BUILD)/bad_macro.odb CHECK_LEGAL=0 $(OPENROAD) flow/check.tcl 2>&1 | tee $(LOGS)/check_bad_input.log; then \
	  echo "check-bad-input: the check passed a bad floorplan"; exit 1; fi
	@echo "check-bad-input: the check failed, as it must"

# Layout picture of the placed design
$(BUILD)/reports/place.png: $(BUILD)/6_place.odb flow/picture.tcl flow/picture.py
	@mkdir -p $(@D)
	PICTURE_DB=$< PICTURE_BOXES=$(BUILD)/reports/place_boxes.txt $(OPENROAD) flow/picture.tcl > $(LOGS)/picture.log 2>&1
	python3 flow/picture.py $(BUILD)/reports/place_boxes.txt $@ 2>&1 | tee -a $(LOGS)/picture.log

picture: $(BUILD)/reports/place.png

signoff-early: $(BUILD)/5_global_place.odb
	@test -f signoff/fulmar_rzf.toml || { echo "signoff-early: signoff/fulmar_rzf.toml is missing"; exit 1; }
	/usr/bin/time -f "stage signoff-early: %e s elapsed" \
	  signoff run signoff/fulmar_rzf.toml --early $< --out build/signoff-early 2>&1 | tee $(LOGS)/signoff_early.log

# Synthesis to global placement, its checks and the early sign-off
ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory check-global-place && \
	$(MAKE) --no-print-directory signoff-early; \
	status=$$?; echo "ci-flow: $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

clean-flow:
	rm -rf $(BUILD)

# Model self-check and unit tests
test-units:
	python3 model/test_model.py
	bash tests/unit/run.sh
	bash tests/unit/run_ports.sh

# Function sign-off: lock, design, bench, mutants and coverage
signoff-function:
	signoff run signoff/fulmar_rzf.toml --only lock,design,bench,mutants,coverage --out build/signoff-function 2>&1 \
	  | tee build/signoff-function.log

# Continuous integration, the README's test command
ci: test-units signoff-function ci-flow
