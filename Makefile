# fulmar_rzf flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_HOME
include flow/config.mk
include flow/backend.mk
include flow/route.mk
-include flow/views.mk
export TMPDIR := /tmp

BUILD := build/flow
LOGS := $(BUILD)/logs
ORFS_WORK := $(CURDIR)/$(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN_NAME)/base
OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/common.sdc
STAGE_SETTINGS := flow/config.mk flow/tech.tcl $(CONSTRAINTS)

.PHONY: ci test-units signoff-function signoff-function-saturation all synth units floorplan power scan global_place place stitch cts global_route route eco final signoff picture-final picture-saturation picture-units check check-global-place check-bad-input picture \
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
$(BUILD)/1_synth.sha: design.json $(RTL_FILES) flow/config.mk $(CONSTRAINTS) flow/synth.tcl $(wildcard flow/synth/*.v) FORCE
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
$(BUILD)/units.sha: design.json $(RTL_FILES) flow/config.mk flow/units.tcl flow/units.py FORCE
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

# From the scan stitch on, the flow times with scan_en free
LATE_SETTINGS := $(STAGE_SETTINGS) flow/backend.mk constraints/flow.sdc flow/hold.tcl

# Scan chains stitched by placement
$(BUILD)/7_stitch.sha: $(BUILD)/6_place.odb flow/stitch.tcl $(STAGE_SETTINGS) constraints/flow.sdc FORCE
	$(digest)

$(BUILD)/7_stitch.odb: $(BUILD)/7_stitch.sha
	$(call stage,stitch)

stitch: $(BUILD)/7_stitch.odb

# Clock trees, with timing repaired against them
$(BUILD)/8_cts.sha: $(BUILD)/7_stitch.odb flow/cts.tcl flow/clock_trim.tcl flow/scan_order.tcl $(LATE_SETTINGS) FORCE
	$(digest)

$(BUILD)/8_cts.odb: $(BUILD)/8_cts.sha
	$(call stage,cts)

cts: $(BUILD)/8_cts.odb

# Global routing and repair on its parasitics
$(BUILD)/9_global_route.sha: $(BUILD)/8_cts.odb flow/global_route.tcl $(LATE_SETTINGS) FORCE
	$(digest)

$(BUILD)/9_global_route.odb: $(BUILD)/9_global_route.sha
	$(call stage,global_route)

global_route: $(BUILD)/9_global_route.odb

# Detailed routing and fill
$(BUILD)/10_route.sha: $(BUILD)/9_global_route.odb flow/route.tcl $(LATE_SETTINGS) flow/route.mk FORCE
	$(digest)

$(BUILD)/10_route.odb: $(BUILD)/10_route.sha
	$(call stage,route)

route: $(BUILD)/10_route.odb

# Timing ECO on the routed database, with extracted wires
$(BUILD)/11_eco.sha: $(BUILD)/10_route.odb flow/eco.tcl $(LATE_SETTINGS) flow/route.mk FORCE
	$(digest)

$(BUILD)/11_eco.odb: $(BUILD)/11_eco.sha
	$(call stage,eco)

eco: $(BUILD)/11_eco.odb

# Extraction, final database, netlist and DEF
$(BUILD)/final.sha: $(BUILD)/11_eco.odb flow/final.tcl $(LATE_SETTINGS) flow/route.mk FORCE
	$(digest)

$(BUILD)/final.odb: $(BUILD)/final.sha
	$(call stage,final)

# GDS streamed by KLayout with the platform's layer map, from a technology
# file whose LEF paths count from the DEF's folder
$(BUILD)/final.gds: $(BUILD)/final.odb flow/route.mk
	$(or $(PYTHON_EXE),python3) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/klayout.lyt --reference-dir $(CURDIR)/$(BUILD) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef --map-files $(wildcard $(PLATFORM_DIR)/*map)
	/usr/bin/time -f "stage gds: %e s elapsed, %M kB peak" klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(CURDIR)/$(BUILD)/final.def -rd in_files="$(GDS_CELL_FILES)" -rd seal_file="" \
	  -rd out_file=$(CURDIR)/$@ -rd tech_file=$(CURDIR)/$(BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/gds.log

final: $(BUILD)/final.gds

# Full sign-off of both configurations, release 1.1 and its SATURATION ECO
# (release 1.2), from whatever the build folder holds; every part runs, and
# the target fails if any part fails. RECORD=1 renews the rows of both in
# runs/signoff.csv. The views and own checks run in make's own sessions, so
# that each reads its targets afresh.
#
# Release 1.1's flow runs first, with the patched RTL's synthesis beside its
# own, since every ECO stage starts from release 1.1's final database. The
# ECO's placement and routing follow alone: its whole-die detailed route
# peaks at about 40 GB of the machine's 47. Then release 1.1's views,
# sign-off and own checks run in the background beside the ECO's final
# stage, GDS, sign-off, views and own checks.
#
# Cores: the two sign-off runs take SIGNOFF_CORES (6) each, and the views
# and own checks the rest of the machine's 15.
SIGNOFF_CORES ?= 6
signoff:
	@mkdir -p $(LOGS) $(SAT_LOGS)
	@status=0; start=$$(date +%s); \
	echo "signoff: release 1.1's flow and the patched RTL's synthesis, started $$(date +%T)"; \
	$(MAKE) --no-print-directory saturation-synth > $(SAT_LOGS)/signoff_synth.log 2>&1 & synth_pid=$$!; \
	$(MAKE) --no-print-directory $(BUILD)/final.gds || status=1; \
	wait $$synth_pid || { tail -20 $(SAT_LOGS)/signoff_synth.log; echo "signoff: the patched RTL's synthesis failed"; status=1; }; \
	if [ $$status -ne 0 ]; then echo "signoff: no database to sign off, stopped after $$(( $$(date +%s) - start )) s"; exit 1; fi; \
	echo "signoff: the ECO's placement and routing, alone, started $$(date +%T)"; \
	$(MAKE) --no-print-directory saturation-eco || { echo "signoff: the ECO's routing failed after $$(( $$(date +%s) - start )) s"; exit 1; }; \
	echo "signoff: release 1.1's sign-off in the background (log $(LOGS)/signoff_base.log), the ECO's final stages, started $$(date +%T)"; \
	$(MAKE) --no-print-directory signoff-base SIGNOFF_CORES=$(SIGNOFF_CORES) > $(LOGS)/signoff_base.log 2>&1 & base_pid=$$!; \
	$(MAKE) --no-print-directory signoff-saturation SIGNOFF_CORES=$(SIGNOFF_CORES) || status=1; \
	wait $$base_pid || status=1; \
	cat $(LOGS)/signoff_base.log; \
	$(MAKE) --no-print-directory saturation-lef || status=1; \
	echo "signoff: $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

# Release 1.1: views, sign-off and own checks on its built database
signoff-base:
	@status=0; \
	$(MAKE) --no-print-directory signoff-views || status=1; \
	/usr/bin/time -f "stage signoff: %e s elapsed" signoff run signoff/fulmar_rzf.toml $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES)) \
	  $(if $(RECORD),--record) 2>&1 | tee $(LOGS)/signoff.log || status=1; \
	$(MAKE) --no-print-directory signoff-own-checks || status=1; \
	exit $$status

# The ECO: its stages, then its sign-off beside its views and the own checks
# that need no power table, then the clock and buffer reports, which read the
# sign-off's. Only the first step builds, so that no two make sessions renew
# one digest at the same time.
SAT_EARLY_CHECKS = $(filter-out clock-report buffer-report,$(OWN_CHECKS))
signoff-saturation:
	@status=0; \
	$(MAKE) --no-print-directory saturation-synth saturation-final || { echo "signoff: the ECO's stages failed"; exit 1; }; \
	$(MAKE) --no-print-directory saturation-signoff > $(SAT_LOGS)/signoff_run.log 2>&1 & signoff_pid=$$!; \
	$(MAKE) --no-print-directory saturation-views || status=1; \
	$(MAKE) --no-print-directory saturation-own-checks SAT_OWN_CHECKS="$(SAT_EARLY_CHECKS)" || status=1; \
	wait $$signoff_pid || status=1; \
	cat $(SAT_LOGS)/signoff_run.log; \
	$(MAKE) --no-print-directory saturation-own-checks SAT_OWN_CHECKS="clock-report buffer-report" || status=1; \
	exit $$status

.PHONY: signoff-views signoff-own-checks signoff-base signoff-saturation
signoff-views: $(if $(wildcard flow/views.mk),views)

OWN_CHECKS := check-final clock-report buffer-report check-exceptions scan-enable-report check-views cells scan-shift four-state
signoff-own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  /usr/bin/time -f "stage $$check: %e s elapsed" $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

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

# Layout picture of the routed design, fill left out
$(BUILD)/reports/final.png: $(BUILD)/final.odb flow/picture.tcl flow/picture.py
	@mkdir -p $(@D)
	PICTURE_DB=$< PICTURE_BOXES=$(BUILD)/reports/final_boxes.txt $(OPENROAD) flow/picture.tcl > $(LOGS)/picture_final.log 2>&1
	python3 flow/picture.py $(BUILD)/reports/final_boxes.txt $@ 2>&1 | tee -a $(LOGS)/picture_final.log

picture-final: $(BUILD)/reports/final.png

# The same of release 1.2's ECO database, the cells that the ECO added in
# magenta (found by their names: the new logic and hold buffers, the lane
# and update clamps and the SATURATION register)
SAT_PICTURE_NEW := ^saturation_eco ^g_lane.*\.u_clamp\. ^u_update\.u_clamp\. ^u_regs\.u_saturation\.
picture-saturation:
	@mkdir -p build/saturation/reports build/saturation/logs
	PICTURE_DB=build/saturation/final.odb PICTURE_BOXES=build/saturation/reports/final_boxes.txt \
	  PICTURE_NEW="$(SAT_PICTURE_NEW)" $(OPENROAD) flow/picture.tcl > build/saturation/logs/picture_final.log 2>&1
	@echo "picture-saturation: $$(grep -c '^new ' build/saturation/reports/final_boxes.txt) cells drawn as new"
	python3 flow/picture.py build/saturation/reports/final_boxes.txt build/saturation/reports/final.png \
	  2>&1 | tee -a build/saturation/logs/picture_final.log

# Placement picture coloured by unit
PICTURE_UNITS_DB ?= $(BUILD)/6_place.odb
PICTURE_UNITS_TITLE ?= $(notdir $(PICTURE_UNITS_DB))
$(BUILD)/reports/place_units.png: $(PICTURE_UNITS_DB) flow/picture_units.tcl flow/picture_units.py
	@mkdir -p $(@D) $(LOGS)
	PICTURE_DB=$< PICTURE_BOXES=$(BUILD)/reports/place_units_cells.txt $(OPENROAD) flow/picture_units.tcl > $(LOGS)/picture_units.log 2>&1
	python3 flow/picture_units.py $(BUILD)/reports/place_units_cells.txt $@ --title "$(PICTURE_UNITS_TITLE)" 2>&1 | tee -a $(LOGS)/picture_units.log

picture-units: $(BUILD)/reports/place_units.png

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

# The same for the ECO's configuration, on the patched copy
signoff-function-saturation: saturation-source
	signoff run signoff/fulmar_rzf_eco.toml --only lock,design,bench,mutants,coverage --out build/signoff-function-eco 2>&1 \
	  | tee build/signoff-function-eco.log

# Continuous integration, the README's test command: the function sign-off
# of each configuration, one after the other, runs beside the flow, and their
# log follows once both have ended
ci: test-units
	@mkdir -p build
	@start=$$(date +%s); status=0; \
	( function_status=0; \
	  $(MAKE) --no-print-directory signoff-function || function_status=1; \
	  $(MAKE) --no-print-directory signoff-function-saturation || function_status=1; \
	  exit $$function_status ) > build/ci-signoff-function.log 2>&1 & function_pid=$$!; \
	$(MAKE) --no-print-directory ci-flow || status=1; \
	wait $$function_pid || status=1; \
	cat build/ci-signoff-function.log; \
	echo "ci: $$(( $$(date +%s) - start )) s after the unit tests, exit $$status"; exit $$status

# Own layout checks

.PHONY: check-final check-chain-bad-input clock-report clock-report-bad-input

# Floorplan, scan and chain checks on the routed database
check-final:
	@mkdir -p $(LOGS)
	CHECK_DB=$(BUILD)/final.odb CHECK_LEGAL=1 $(OPENROAD) flow/check.tcl 2>&1 | tee $(LOGS)/check_final.log

# The chain check must fail on a stitched database with one SI cut
CHAIN_SOURCE ?= $(BUILD)/7_stitch.odb
check-chain-bad-input:
	@mkdir -p build/clockcheck $(LOGS)
	BAD_SOURCE=$(CHAIN_SOURCE) BAD_DB=build/clockcheck/bad_chain.odb $(OPENROAD) flow/bad_chain.tcl > $(LOGS)/bad_chain.log 2>&1
	@if CHECK_DB=build/clockcheck/bad_chain.odb CHECK_LEGAL=0 $(OPENROAD) flow/check.tcl 2>&1 | tee $(LOGS)/check_chain_bad_input.log; then \
	  echo "check-chain-bad-input: the check passed a broken chain"; exit 1; fi
	@if ! grep -q "check: FAIL  scan_in" $(LOGS)/check_chain_bad_input.log; then \
	  echo "check-chain-bad-input: the check failed, but not on a chain"; exit 1; fi
	@echo "check-chain-bad-input: the check failed on the cut chain, as it must"

# Clock trees of CLOCK_DB, each mode at each corner in a session of its own,
# CLOCK_JOBS at a time on one thread each. The SPEF files belong to final.odb
# only: the corner's own file, else the shared final.spef. The clock network's
# power comes from the sign-off's power table at TT, which belongs to the
# final netlist only.
CLOCK_DB ?= $(BUILD)/final.odb
CLOCK_RUNS ?= func:slow func:typ func:fast shift:slow shift:fast
CLOCK_JOBS ?= 4
CLOCK_SKEW_MAX ?=
CLOCK_EXTRA_SDC ?=
CLOCK_REPORT ?= $(BUILD)/reports/clocks
CLOCK_WORK ?= build/clockcheck
CLOCK_POWER_TSV ?= build/signoff/fulmar_rzf/power/instances.tsv
CLOCK_TAG ?= clock
clock-report:
	@mkdir -p $(CLOCK_WORK) $(LOGS) $(dir $(CLOCK_REPORT))
	@echo "clock-report: $(CLOCK_DB), runs $(CLOCK_RUNS), $(CLOCK_JOBS) at a time, started $$(date +%T)"
	@pids=""; results=""; \
	for run in $(CLOCK_RUNS); do \
	  while [ $$(jobs -rp | wc -l) -ge $(CLOCK_JOBS) ]; do sleep 2; done; \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  result=$(CLOCK_WORK)/$(CLOCK_TAG)_$${mode}_$$corner.json; log=$(LOGS)/$(CLOCK_TAG)_$${mode}_$$corner.log; \
	  results="$$results $$mode:$$corner:$$result:$$log"; \
	  echo "clock-report: $$mode $$corner started $$(date +%T), log $$log"; \
	  spef=""; if [ "$(CLOCK_DB)" = "$(BUILD)/final.odb" ]; then \
	    for file in $(BUILD)/final_$$corner.spef $(BUILD)/final.spef; do if [ -f $$file ]; then spef=$$file; break; fi; done; \
	  fi; \
	  CLOCK_DB=$(CLOCK_DB) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_SPEF=$$spef CLOCK_RESULT=$$result \
	    CLOCK_EXTRA_SDC=$(CLOCK_EXTRA_SDC) openroad -no_init -no_splash -threads 1 -exit flow/clock_report.tcl \
	    > $$log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "clock_report: FAIL" $(foreach run,$(CLOCK_RUNS),$(LOGS)/$(CLOCK_TAG)_$(subst :,_,$(run)).log) || true; \
	python3 flow/clock_report.py --database $(CLOCK_DB) --skew-max "$(CLOCK_SKEW_MAX)" --power-tsv "$(CLOCK_POWER_TSV)" \
	  --text $(CLOCK_REPORT).txt --json $(CLOCK_REPORT).json $$results || status=1; \
	echo "clock-report: finished $$(date +%T), exit $$status"; exit $$status

# The clock report must fail on the placed database, which has no tree, and
# on a tree with a clock slew limit that it can't meet. Neither database is
# in the power table, so clock power is left out of both.
CLOCK_TREE_DB ?= $(BUILD)/8_cts.odb
clock-report-bad-input:
	@mkdir -p $(CLOCK_WORK)
	@if $(MAKE) --no-print-directory clock-report CLOCK_DB=$(BUILD)/6_place.odb CLOCK_TAG=bad_tree CLOCK_POWER_TSV= \
	  CLOCK_REPORT=$(CLOCK_WORK)/clocks_no_tree; then \
	  echo "clock-report-bad-input: the report passed a database without a clock tree"; exit 1; fi
	@grep -q "has no tree" $(LOGS)/bad_tree_func_slow.log || \
	  { echo "clock-report-bad-input: the report failed, but not for the missing tree"; exit 1; }
	@echo 'set_max_transition -clock_path 20 [all_clocks]' > $(CLOCK_WORK)/tight_clock_slew.sdc
	@if $(MAKE) --no-print-directory clock-report CLOCK_DB=$(CLOCK_TREE_DB) CLOCK_RUNS=func:slow CLOCK_TAG=bad_slew \
	  CLOCK_POWER_TSV= CLOCK_EXTRA_SDC=$(CLOCK_WORK)/tight_clock_slew.sdc CLOCK_REPORT=$(CLOCK_WORK)/clocks_tight_slew; then \
	  echo "clock-report-bad-input: the report passed clock slews over a 20 ps limit"; exit 1; fi
	@grep -q "over the max transition" $(CLOCK_WORK)/clocks_tight_slew.txt || \
	  { echo "clock-report-bad-input: the report failed, but not on clock slew"; exit 1; }
	@echo "clock-report-bad-input: the report failed without a tree and on clock slew, as it must"

# Delay and hold buffers of the final netlist by origin, with their power at
# TT from the sign-off's power table. BUFFER_MAX, when given, bounds their
# count. The stage databases tell which stage added each hold<N> buffer.
BUFFER_NETLIST ?= $(BUILD)/final.v
BUFFER_POWER_TSV ?= build/signoff/fulmar_rzf/power/instances.tsv
BUFFER_SUMMARY ?= build/signoff/fulmar_rzf/report.json
BUFFER_STAGES ?= cts=$(BUILD)/8_cts.odb global_route=$(BUILD)/9_global_route.odb
BUFFER_MAX ?=
BUFFER_REPORT ?= $(BUILD)/reports/buffers
BUFFER_WORK ?= build/buffercheck
.PHONY: buffer-report buffer-report-bad-input
buffer-report:
	@mkdir -p $(LOGS) $(dir $(BUFFER_REPORT))
	BUFFER_STAGES="$(BUFFER_STAGES)" BUFFER_STAGE_NAMES=$(BUFFER_REPORT)_stages.tsv \
	  openroad -no_init -no_splash -threads 1 -exit flow/buffer_report.tcl 2>&1 | tee $(LOGS)/buffer_report.log
	python3 flow/buffer_report.py --netlist $(BUFFER_NETLIST) --power-tsv $(BUFFER_POWER_TSV) \
	  --summary $(BUFFER_SUMMARY) --stages $(BUFFER_REPORT)_stages.tsv --max "$(BUFFER_MAX)" \
	  --text $(BUFFER_REPORT).txt --json $(BUFFER_REPORT).json 2>&1 | tee -a $(LOGS)/buffer_report.log

# The buffer report must fail on a power table cut short
buffer-report-bad-input:
	@mkdir -p $(BUFFER_WORK)
	head -n 100000 $(BUFFER_POWER_TSV) > $(BUFFER_WORK)/truncated_instances.tsv
	@if $(MAKE) --no-print-directory buffer-report BUFFER_POWER_TSV=$(BUFFER_WORK)/truncated_instances.tsv \
	  BUFFER_REPORT=$(BUFFER_WORK)/buffers_truncated; then \
	  echo "buffer-report-bad-input: the report passed a truncated power table"; exit 1; fi
	@grep -q "have no power row" $(BUFFER_WORK)/buffers_truncated.txt || \
	  { echo "buffer-report-bad-input: the report failed, but not on the missing power rows"; exit 1; }
	@echo "buffer-report-bad-input: the report failed on a truncated power table, as it must"

# Own netlist checks

.PHONY: scan-shift scan-shift-bad-input four-state four-state-bad-input

NETLIST ?= $(BUILD)/final.v
SCAN_CHAINS ?= $(BUILD)/scan_chains.json
NETSIM := build/netsim
CELL_MODELS := $(NETSIM)/cells.v
BAD_CHAIN ?= 3

# The whole netlist by default; an empty SCAN_SHIFT_ARGS simulates only the
# shift-mode cone of SI, SE, CLK and scan_out, which takes a quarter of the time
SCAN_SHIFT_ARGS ?= --full --timeout 2400

# Cell models from the Liberty functions; ICGx1 comes from tb/models
$(CELL_MODELS): tests/xsim/cell_models.py tb/models/ICGx1_ASAP7_75t_L.v
	@mkdir -p $(@D)
	python3 tests/xsim/cell_models.py --out $@ --own tb/models/ICGx1_ASAP7_75t_L.v

# Shift a flush and a pattern through the eight chains of NETLIST
scan-shift: $(CELL_MODELS)
	python3 tests/scan/run_scan_shift.py --netlist $(NETLIST) --chains $(SCAN_CHAINS) --cells $(CELL_MODELS) \
	  --work $(NETSIM)/scan_shift $(SCAN_SHIFT_ARGS) 2>&1 | tee $(NETSIM)/scan_shift.log

# The shift test must fail on a copy with one flop of chain BAD_CHAIN bypassed
scan-shift-bad-input: $(CELL_MODELS)
	python3 tests/scan/break_chain.py $(NETLIST) $(SCAN_CHAINS) $(NETSIM)/bad_chain.v --chain $(BAD_CHAIN)
	@if python3 tests/scan/run_scan_shift.py --netlist $(NETSIM)/bad_chain.v --chains $(SCAN_CHAINS) \
	  --cells $(CELL_MODELS) --work $(NETSIM)/scan_shift_bad 2>&1 | tee $(NETSIM)/scan_shift_bad_input.log; then \
	  echo "scan-shift-bad-input: the test passed a broken chain"; exit 1; fi
	@grep -Eq "FAIL chain $(BAD_CHAIN): [1-9][0-9]* mismatches" $(NETSIM)/scan_shift_bad_input.log || \
	  { echo "scan-shift-bad-input: the test failed, but the simulation did not report chain $(BAD_CHAIN)"; exit 1; }
	@echo "scan-shift-bad-input: the test failed on the broken chain, as it must"

# Reset NETLIST from power-up in four states and look for X on the control outputs
four-state: $(CELL_MODELS)
	python3 tests/xsim/run_four_state.py --netlist $(NETLIST) --cells $(CELL_MODELS) --work $(NETSIM)/four_state \
	  2>&1 | tee $(NETSIM)/four_state.log

# The reset test must fail on a copy with the core reset synchronizer's output open
four-state-bad-input: $(CELL_MODELS)
	python3 tests/xsim/break_reset.py $(NETLIST) $(NETSIM)/bad_reset.v
	@if python3 tests/xsim/run_four_state.py --netlist $(NETSIM)/bad_reset.v --cells $(CELL_MODELS) \
	  --work $(NETSIM)/four_state_bad 2>&1 | tee $(NETSIM)/four_state_bad_input.log; then \
	  echo "four-state-bad-input: the test passed an open reset"; exit 1; fi
	@grep -q "FAIL control output .* is X or Z" $(NETSIM)/four_state_bad_input.log || \
	  { echo "four-state-bad-input: the test failed, but not on an X control output"; exit 1; }
	@echo "four-state-bad-input: the test failed on X control outputs, as it must"

.PHONY: cells cells-bad-input

# Check the cell models alone
cells: $(CELL_MODELS)
	python3 tests/xsim/run_cells.py --cells $(CELL_MODELS) --work $(NETSIM)/cells 2>&1 | tee $(NETSIM)/cells.log

# The cell self-test must fail on models with one clock gate that ignores SE
cells-bad-input: $(CELL_MODELS)
	python3 tests/xsim/break_clock_gate.py $(CELL_MODELS) $(NETSIM)/bad_gate.v
	@if python3 tests/xsim/run_cells.py --cells $(NETSIM)/bad_gate.v --work $(NETSIM)/cells_bad \
	  2>&1 | tee $(NETSIM)/cells_bad_input.log; then \
	  echo "cells-bad-input: the self-test passed a clock gate without SE"; exit 1; fi
	@grep -q "FAIL ICGx5_ASAP7_75t_L GCLK" $(NETSIM)/cells_bad_input.log || \
	  { echo "cells-bad-input: the self-test failed, but not on the broken clock gate"; exit 1; }
	@echo "cells-bad-input: the self-test failed on the broken clock gate, as it must"

# Release 1.2, the SATURATION ECO on release 1.1's final database
include flow/saturation.mk
