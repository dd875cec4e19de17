# fulmar_rzf release 1.2, the SATURATION ECO

SAT := build/saturation
SAT_LOGS := $(SAT)/logs
SAT_SRC := $(SAT)/src
SAT_PATCH := eco/saturation.patch
SAT_START := build/flow
SAT_THREADS ?= 8
SAT_OPENROAD = openroad -no_init -no_splash -threads $(SAT_THREADS) -exit
SAT_PARTS := design.json rtl tb model tests
SAT_BASE_FILES := $(shell find $(SAT_PARTS) -type f ! -path '*/__pycache__/*' ! -name '*.pyc' 2>/dev/null | LC_ALL=C sort)
SAT_ORFS := $(CURDIR)/$(SAT)/orfs
SAT_ORFS_RESULTS := $(SAT_ORFS)/results/asap7/$(DESIGN_NAME)/base
SAT_RTL_FILES = python3 -c "import json; print(' '.join(json.load(open('$(SAT)/design.json'))['files']))"

.PHONY: saturation-source saturation-synth saturation-logic saturation-eco saturation-final saturation \
        saturation-views saturation-lef saturation-lef-bad-input saturation-signoff saturation-own-checks \
        saturation-exceptions-bad-input

# Digest of the prerequisites and of the copy's RTL, which is read only once
# the copy exists
define saturation_digest
@mkdir -p $(@D)
@files=$$($(SAT_RTL_FILES)); sha256sum $(filter-out FORCE,$^) $$files > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "digest: saturation/$(@F) changed"; fi
endef

# Run one ECO stage script from the project root, logged and timed
define saturation_stage
@mkdir -p $(SAT_LOGS)
@echo "stage $(1): started $$(date +%T)"
$(2) /usr/bin/time -f "stage $(1): %e s elapsed, %M kB peak" $(SAT_OPENROAD) flow/$(1).tcl 2>&1 | tee $(SAT_LOGS)/$(1).log
@if grep -E "WARNING STA-[0-9]+\].* not found" $(SAT_LOGS)/$(1).log; then \
  echo "stage $(1): a name in the constraints matches nothing"; exit 1; fi
endef

# Patched copy of the sources. A copy that is a link belongs to a developer's
# working tree: it is used as it stands and never replaced.
$(SAT)/src.sha: $(SAT_PATCH) $(SAT_BASE_FILES) FORCE
	$(digest)

$(SAT)/source.log: $(SAT)/src.sha
	@mkdir -p $(@D)
	@if [ -L $(SAT_SRC) ]; then \
	  echo "saturation-source: $(SAT_SRC) is a link to a working copy, used as it stands" | tee $@; \
	else \
	  rm -rf $(SAT_SRC) && mkdir -p $(SAT_SRC) && cp -a $(SAT_PARTS) $(SAT_SRC)/ && \
	  echo "saturation-source: $(SAT_PATCH) on a copy of $(SAT_PARTS) in $(SAT_SRC)" > $@.new && \
	  patch -d $(SAT_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch < $(SAT_PATCH) 2>&1 | tee -a $@.new && \
	  mv $@.new $@; \
	fi

$(SAT)/design.json: $(SAT)/source.log flow/saturation_design.py $(wildcard $(SAT_SRC)/design.json)
	python3 flow/saturation_design.py $(SAT_SRC)/design.json $@ --prefix $(SAT_SRC)

saturation-source: $(SAT)/design.json

# Stage rules. The own checks below run make with BUILD set to the ECO's
# folder, where the Makefile's stage rules name the same files, so these
# stay out of those sessions.
ifneq ($(BUILD),$(SAT))

# Full synthesis of the patched RTL, with the base's settings in a work
# folder of its own
$(SAT)/1_synth.sha: $(SAT)/design.json flow/config.mk $(CONSTRAINTS) flow/synth.tcl $(wildcard flow/synth/*.v) FORCE
	$(saturation_digest)

$(SAT)/1_synth.v: $(SAT)/1_synth.sha
	@mkdir -p $(SAT_LOGS)
	rm -rf $(SAT_ORFS)
	files=$$($(SAT_RTL_FILES)); \
	/usr/bin/time -f "stage saturation synth: %e s elapsed, %M kB peak" \
	  $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(SAT_ORFS) \
	  "VERILOG_FILES=$$(printf '$(CURDIR)/%s ' $$files)" \
	  "DONT_USE_CELLS=$(DONT_USE_CELLS)" YOSYS_EXE=$$(command -v yosys) OPENROAD_EXE=$$(command -v openroad) \
	  $(SAT_ORFS_RESULTS)/1_2_yosys.v 2>&1 | tee $(SAT_LOGS)/synth.log
	cp $(SAT_ORFS_RESULTS)/1_2_yosys.v $@

saturation-synth: $(SAT)/1_synth.v

# Taps in release 1.1's database, then the new logic mapped to ASAP7 cells,
# its flops named as the full synthesis names them
SAT_LOGIC_SCRIPTS := flow/saturation_taps.tcl flow/saturation_logic.py flow/saturation_logic.tcl

$(SAT)/logic.sha: $(SAT)/design.json $(SAT)/1_synth.v $(SAT_START)/final.odb $(SAT_LOGIC_SCRIPTS) FORCE
	$(saturation_digest)

$(SAT)/eco_logic.json: $(SAT)/logic.sha
	@mkdir -p $(SAT_LOGS)
	@echo "stage saturation_logic: started $$(date +%T)"
	python3 flow/saturation_logic.py requests --out $(SAT)/tap_requests.txt 2>&1 | tee $(SAT_LOGS)/logic.log
	SAT_START_DB=$(SAT_START)/final.odb SAT_REQUESTS=$(SAT)/tap_requests.txt SAT_RESOLVED=$(SAT)/tap_nets.txt \
	  SAT_LOADS=$(SAT)/tap_loads.txt $(SAT_OPENROAD) flow/saturation_taps.tcl 2>&1 | tee $(SAT_LOGS)/taps.log
	python3 flow/saturation_logic.py wrapper --resolved $(SAT)/tap_nets.txt --loads $(SAT)/tap_loads.txt \
	  --wrapper $(SAT)/eco_logic.sv --taps $(SAT)/taps.json 2>&1 | tee -a $(SAT_LOGS)/logic.log
	SAT_SRC=$(SAT_SRC) SAT_WRAPPER=$(SAT)/eco_logic.sv SAT_DIR=$(SAT) SAT_RAW=$(SAT)/eco_logic_raw.json \
	  PLATFORM_DIR=$(PLATFORM_DIR) yosys -c flow/saturation_logic.tcl > $(SAT_LOGS)/logic_yosys.log 2>&1 \
	  || { tail -20 $(SAT_LOGS)/logic_yosys.log; exit 1; }
	python3 flow/saturation_logic.py rename --raw $(SAT)/eco_logic_raw.json --out $@ --verilog $(SAT)/eco_logic.v \
	  --synth $(SAT)/1_synth.v 2>&1 | tee -a $(SAT_LOGS)/logic.log

$(SAT)/taps.json: $(SAT)/eco_logic.json ;

saturation-logic: $(SAT)/eco_logic.json

# New cells placed in release 1.1's final database, the new flops on the
# scan chains, hold repaired on the new paths, the changed nets' wires off
$(SAT)/11_saturation_place.sha: $(SAT)/eco_logic.json $(SAT)/taps.json $(SAT_START)/final.odb $(SAT_START)/scan_chains.json \
  flow/saturation_eco.tcl flow/saturation_procs.tcl flow/saturation.mk $(LATE_SETTINGS) flow/route.mk FORCE
	$(digest)

# Hold margin of the new paths at this stage, against estimated wires
SAT_HOLD_MARGIN ?= 25
$(SAT)/11_saturation_place.odb: $(SAT)/11_saturation_place.sha
	$(call saturation_stage,saturation_eco,SAT_START_DB=$(SAT_START)/final.odb SAT_DIR=$(SAT) SAT_HOLD_MARGIN=$(SAT_HOLD_MARGIN))

# Detailed routing on the whole die, each attempt in a router session of
# its own. The nets of the pins in route/take_up.txt lose their wires
# before routing: the list starts with flow/saturation_take_up.txt, and an
# attempt that stops on a pin without access point (DRT-1231) adds that pin
# for the next attempt.
SAT_ROUTE_PASSES ?= 24
SAT_ROUTE_ATTEMPTS ?= 4
$(SAT)/12_saturation.sha: $(SAT)/11_saturation_place.odb flow/saturation_route.tcl flow/saturation_take_up.txt \
  flow/saturation.mk flow/route.mk FORCE
	$(digest)

$(SAT)/12_saturation.odb: $(SAT)/12_saturation.sha
	@mkdir -p $(SAT_LOGS)
	rm -rf $(SAT)/route
	@mkdir -p $(SAT)/route
	grep -v '^#' flow/saturation_take_up.txt > $(SAT)/route/take_up.txt
	@for attempt in $$(seq $(SAT_ROUTE_ATTEMPTS)); do \
	  echo "stage saturation_route: attempt $$attempt started $$(date +%T)"; \
	  log=$(SAT_LOGS)/saturation_route_$$attempt.log; \
	  SAT_DIR=$(SAT) ROUTE_CORES=$(ROUTE_CORES) SAT_ROUTE_PASSES=$(SAT_ROUTE_PASSES) \
	    /usr/bin/time -f "stage saturation_route: %e s elapsed, %M kB peak" \
	    $(SAT_OPENROAD) flow/saturation_route.tcl > $$log 2>&1 && { grep -E "^saturation_route:|^stage saturation_route:" $$log; exit 0; }; \
	  grep -E "^saturation_route:|^stage saturation_route:|DRT-0199|ERROR" $$log; \
	  pins=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log); \
	  if [ -z "$$pins" ]; then echo "stage saturation_route: attempt $$attempt failed"; exit 1; fi; \
	  echo "$$pins" >> $(SAT)/route/take_up.txt; \
	done; echo "stage saturation_route: $(SAT_ROUTE_ATTEMPTS) attempts stopped on pins without access point"; exit 1

saturation-eco: $(SAT)/12_saturation.odb

# Extraction, final database, netlist and DEF
$(SAT)/final.sha: $(SAT)/12_saturation.odb flow/saturation_final.tcl flow/saturation_procs.tcl flow/saturation_rerouted.py $(LATE_SETTINGS) flow/route.mk FORCE
	$(digest)

$(SAT)/final.odb: $(SAT)/final.sha
	$(call saturation_stage,saturation_final,SAT_DIR=$(SAT))

# GDS as the base streams it, from the ECO's DEF and a technology file of its own
$(SAT)/final.gds: $(SAT)/final.odb flow/route.mk
	$(or $(PYTHON_EXE),python3) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(SAT)/klayout.lyt --reference-dir $(CURDIR)/$(SAT) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef --map-files $(wildcard $(PLATFORM_DIR)/*map)
	/usr/bin/time -f "stage saturation gds: %e s elapsed, %M kB peak" klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(CURDIR)/$(SAT)/final.def -rd in_files="$(GDS_CELL_FILES)" -rd seal_file="" \
	  -rd out_file=$(CURDIR)/$@ -rd tech_file=$(CURDIR)/$(SAT)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(SAT_LOGS)/gds.log

saturation-final: $(SAT)/final.gds

saturation: saturation-synth saturation-final

endif

# Hand-off views of the ECO's final database, as built by make saturation
SAT_VIEWS := VIEWS_INPUT=$(SAT) VIEWS_DIR=$(SAT)/views VIEWS_LOGS=$(SAT_LOGS)
saturation-views:
	$(MAKE) --no-print-directory views $(SAT_VIEWS)

# The ECO's abstract keeps release 1.1's pins and outline
SAT_LEF_REFERENCE ?= build/views/fulmar_rzf.lef
saturation-lef:
	@mkdir -p $(SAT_LOGS)
	python3 flow/lef_compare.py $(SAT_LEF_REFERENCE) $(SAT)/views/fulmar_rzf.lef 2>&1 | tee $(SAT_LOGS)/lef_compare.log

# The comparison must fail on a copy with one pin shape moved by 0.2 um
saturation-lef-bad-input:
	@mkdir -p $(SAT)/views_bad $(SAT_LOGS)
	awk '/^ *PIN wout_valid *$$/ { pin = 1 } pin && /^ *RECT / && !moved { $$3 += 0.2; $$5 += 0.2; moved = 1 } { print }' \
	  $(SAT)/views/fulmar_rzf.lef > $(SAT)/views_bad/fulmar_rzf_moved_pin.lef
	@if python3 flow/lef_compare.py $(SAT_LEF_REFERENCE) $(SAT)/views_bad/fulmar_rzf_moved_pin.lef \
	  2>&1 | tee $(SAT_LOGS)/lef_compare_bad_input.log; then \
	  echo "saturation-lef-bad-input: the comparison passed a moved pin"; exit 1; fi
	@grep -q "FAIL  pin wout_valid is" $(SAT_LOGS)/lef_compare_bad_input.log || \
	  { echo "saturation-lef-bad-input: the comparison failed, but not on the moved pin"; exit 1; }
	@echo "saturation-lef-bad-input: the comparison failed on the moved pin, as it must"

# Sign-off of the ECO's configuration, on what make saturation built
saturation-signoff:
	@mkdir -p $(SAT_LOGS)
	/usr/bin/time -f "stage saturation signoff: %e s elapsed" signoff run signoff/fulmar_rzf_eco.toml \
	  $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES)) $(if $(RECORD),--record) 2>&1 | tee $(SAT_LOGS)/signoff.log

# The project's own checks on the ECO's database and netlist. Each runs in a
# make session of its own with BUILD pointed at the ECO's folder, which holds
# the same file names as build/flow. The delay and hold buffers keep the
# stage databases of release 1.1 for their origin, and the clock and buffer
# reports take the power table of the ECO's sign-off.
SAT_SIGNOFF_OUT := build/signoff/fulmar_rzf_eco
SAT_CHECK_SETTINGS := BUILD=$(SAT) NETSIM=$(SAT)/netsim $(SAT_VIEWS) CHECK_SYNTH=$(SAT)/1_synth.v \
  CLOCK_WORK=$(SAT)/clockcheck CLOCK_POWER_TSV=$(SAT_SIGNOFF_OUT)/power/instances.tsv \
  BUFFER_WORK=$(SAT)/buffercheck BUFFER_POWER_TSV=$(SAT_SIGNOFF_OUT)/power/instances.tsv \
  BUFFER_SUMMARY=$(SAT_SIGNOFF_OUT)/report.json \
  "BUFFER_STAGES=cts=$(SAT_START)/8_cts.odb global_route=$(SAT_START)/9_global_route.odb" \
  EXCEPTIONS_WORK=$(SAT)/exceptions EXCEPTIONS_SATURATION=1
SAT_OWN_CHECKS ?= $(OWN_CHECKS)
saturation-own-checks:
	@status=0; \
	for check in $(SAT_OWN_CHECKS); do \
	  /usr/bin/time -f "stage saturation $$check: %e s elapsed" $(MAKE) --no-print-directory $$check $(SAT_CHECK_SETTINGS) \
	    || { echo "saturation-own-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

# The exception check must fail on a func SDC with a false path through one
# SATURATION bit
saturation-exceptions-bad-input:
	@mkdir -p $(SAT)/exceptions $(SAT_LOGS)
	@cp constraints/func.sdc $(SAT)/exceptions/saturation_false_path.sdc
	@echo 'set_false_path -through [get_nets -of_objects [get_pins -of_objects [get_cells -regexp {u_regs\.u_saturation\.saturation\[2\]\$$.*}] -filter "direction == output"]]' \
	  >> $(SAT)/exceptions/saturation_false_path.sdc
	@echo "saturation-exceptions-bad-input: saturation_false_path.sdc, started $$(date +%T)"
	@if EXCEPTIONS_DB=$(SAT)/final.odb EXCEPTIONS_MODE=func EXCEPTIONS_SDC=$(SAT)/exceptions/saturation_false_path.sdc \
	  EXCEPTIONS_SPEF= EXCEPTIONS_SATURATION=1 $(VIEWS_OPENROAD) flow/exceptions.tcl > $(SAT_LOGS)/exceptions_bad_input.log 2>&1; then \
	  echo "saturation-exceptions-bad-input: the check passed a false path through SATURATION"; exit 1; fi
	@if grep -E "WARNING STA-[0-9]+\].* not found" $(SAT_LOGS)/exceptions_bad_input.log; then \
	  echo "saturation-exceptions-bad-input: the added false path matches nothing"; exit 1; fi
	@grep "^exceptions: FAIL" $(SAT_LOGS)/exceptions_bad_input.log | head -5
	@grep -q "^exceptions: FAIL  saturation_read" $(SAT_LOGS)/exceptions_bad_input.log || \
	  { echo "saturation-exceptions-bad-input: the check failed, but not on group saturation_read"; exit 1; }
	@echo "saturation-exceptions-bad-input: the check failed on the false path through SATURATION, as it must"
