# fulmar_rzf exception check and hand-off views

.PHONY: check-exceptions check-exceptions-bad-input scan-enable-report scan-enable-report-bad-input views check-views check-views-bad-input abstract-placement

VIEWS_INPUT ?= build/flow
VIEWS_DIR ?= build/views
VIEWS_LOGS ?= build/flow/logs
VIEWS_THREADS ?= 4
VIEWS_OPENROAD = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
EXCEPTIONS_SPEF ?= $(VIEWS_INPUT)/final.spef
EXCEPTIONS_WORK ?= build/exceptions
EXCEPTIONS_SATURATION ?=

# Broadcast, freeze and enable nets of the final database, each mode in a
# session of its own. EXCEPTIONS_SATURATION=1 adds the groups of release
# 1.2's clamp and SATURATION registers.
check-exceptions:
	@mkdir -p $(VIEWS_LOGS)
	@status=0; \
	for mode in func shift; do \
	  echo "check-exceptions: mode $$mode, started $$(date +%T)"; \
	  EXCEPTIONS_DB=$(VIEWS_INPUT)/final.odb EXCEPTIONS_MODE=$$mode EXCEPTIONS_SPEF=$(EXCEPTIONS_SPEF) \
	    EXCEPTIONS_SATURATION=$(EXCEPTIONS_SATURATION) $(VIEWS_OPENROAD) flow/exceptions.tcl 2>&1 | tee $(VIEWS_LOGS)/exceptions_$$mode.log \
	    | grep --line-buffered "^exceptions:" || status=1; \
	  if grep -E "WARNING STA-[0-9]+\].* not found" $(VIEWS_LOGS)/exceptions_$$mode.log; then \
	    echo "check-exceptions: a name in the $$mode constraints matches nothing"; status=1; fi; \
	done; \
	echo "check-exceptions: finished $$(date +%T), exit $$status"; exit $$status

# scan_en to every SE pin of the scan flops and clock gates in the shift mode,
# setup and hold, at SS, TT and FF, each corner in a session of its own
SCAN_ENABLE_SDC ?=
SCAN_ENABLE_CORNERS ?= slow typ fast
scan-enable-report:
	@mkdir -p $(VIEWS_LOGS)
	@echo "scan-enable-report: $(VIEWS_INPUT)/final.odb, corners $(SCAN_ENABLE_CORNERS), started $$(date +%T)"
	@status=0; pids=""; logs=""; \
	for corner in $(SCAN_ENABLE_CORNERS); do \
	  log=$(VIEWS_LOGS)/scan_enable_$$corner.log; logs="$$logs $$log"; \
	  SCAN_ENABLE_DB=$(VIEWS_INPUT)/final.odb SCAN_ENABLE_CORNER=$$corner SCAN_ENABLE_SPEF=$(EXCEPTIONS_SPEF) \
	    SCAN_ENABLE_SDC=$(SCAN_ENABLE_SDC) openroad -no_init -no_splash -threads 1 -exit flow/scan_enable.tcl \
	    > $$log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^scan_enable:" $$logs; \
	echo "scan-enable-report: finished $$(date +%T), exit $$status"; exit $$status

# The report must fail on a shift SDC that leaves scan_en 9,990 ps of the
# 10 ns period outside the block against core_clk
scan-enable-report-bad-input:
	@mkdir -p $(EXCEPTIONS_WORK) $(VIEWS_LOGS)
	@{ cat constraints/shift.sdc; echo 'set_input_delay {*}$$core_outside -max 9990.0 -add_delay [get_ports scan_en]'; } \
	  > $(EXCEPTIONS_WORK)/scan_en_late.sdc
	@if $(MAKE) --no-print-directory scan-enable-report SCAN_ENABLE_CORNERS=slow SCAN_ENABLE_SDC=$(EXCEPTIONS_WORK)/scan_en_late.sdc \
	  VIEWS_LOGS=$(VIEWS_LOGS)/scan_enable_bad > /dev/null 2>&1; then \
	  echo "scan-enable-report-bad-input: the report passed scan_en arriving 9,990 ps late"; exit 1; fi
	@grep -h "^scan_enable: FAIL  SS setup, core_clk, worst slack -" $(VIEWS_LOGS)/scan_enable_bad/scan_enable_slow.log || \
	  { echo "scan-enable-report-bad-input: the report failed, but not on scan_en's setup against core_clk"; exit 1; }
	@echo "scan-enable-report-bad-input: the report failed on a late scan_en, as it must"

# The check must fail on a func SDC with a false path on one broadcast bit,
# on one with a multicycle path on the registered ready, and on one whose
# wout_ready input delay leaves the block less than its path needs
check-exceptions-bad-input:
	@mkdir -p $(EXCEPTIONS_WORK) $(VIEWS_LOGS)
	@cp constraints/func.sdc $(EXCEPTIONS_WORK)/broadcast_false_path.sdc
	@echo 'set_false_path -through [get_nets -of_objects [get_pins {u_update.bcast\[5\]$$_SDFFCE_PN0P_/QN}]]' \
	  >> $(EXCEPTIONS_WORK)/broadcast_false_path.sdc
	@cp constraints/func.sdc $(EXCEPTIONS_WORK)/ready_multicycle.sdc
	@echo 'set_multicycle_path 2 -setup -through [get_nets -of_objects [get_pins {u_wout.ready_q$$_DFF_P_/QN}]]' \
	  >> $(EXCEPTIONS_WORK)/ready_multicycle.sdc
	@# Raise the neighbour's share of the cycle from 510 ps to 700 ps, which is
	@# more than the block's slack on wire estimates as well as on the extracted wires
	@sed 's/^set wout_budget .*/set wout_budget 700.0/' constraints/func.sdc > $(EXCEPTIONS_WORK)/ready_input_delay.sdc
	@if cmp -s constraints/func.sdc $(EXCEPTIONS_WORK)/ready_input_delay.sdc; then \
	  echo "check-exceptions-bad-input: no wout_budget line to raise in constraints/func.sdc"; exit 1; fi
	@for case in broadcast_false_path:broadcast ready_multicycle:freeze ready_input_delay:wout_ready; do \
	  name=$${case%:*}; group=$${case#*:}; log=$(VIEWS_LOGS)/exceptions_$$name.log; \
	  echo "check-exceptions-bad-input: $$name.sdc, started $$(date +%T)"; \
	  if EXCEPTIONS_DB=$(VIEWS_INPUT)/final.odb EXCEPTIONS_MODE=func EXCEPTIONS_SDC=$(EXCEPTIONS_WORK)/$$name.sdc \
	    EXCEPTIONS_SPEF= $(VIEWS_OPENROAD) flow/exceptions.tcl > $$log 2>&1; then \
	    echo "check-exceptions-bad-input: the check passed $$name.sdc"; exit 1; fi; \
	  if grep -E "WARNING STA-[0-9]+\].* not found" $$log; then \
	    echo "check-exceptions-bad-input: the added exception in $$name.sdc matches nothing"; exit 1; fi; \
	  grep "^exceptions: FAIL" $$log | head -5; \
	  grep -q "^exceptions: FAIL  $$group" $$log || \
	    { echo "check-exceptions-bad-input: the check failed on $$name.sdc, but not on group $$group"; exit 1; }; \
	done
	@echo "check-exceptions-bad-input: the check failed on every bad input, as it must"

# Hand-off views of the final database, one OpenROAD session at a time
VIEWS_CORNERS := SS TT FF
views:
	@mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS)
	@echo "views: $(VIEWS_INPUT) into $(VIEWS_DIR), started $$(date +%T)"
	cp $(VIEWS_INPUT)/final.gds $(VIEWS_DIR)/fulmar_rzf.gds
	{ echo "// fulmar_rzf final netlist, generated by OpenROAD write_verilog (final stage)"; \
	  cat $(VIEWS_INPUT)/final.v; } > $(VIEWS_DIR)/fulmar_rzf.v
	@# The kit has one extraction rule set, so every corner gets the same parasitics
	for corner in $(VIEWS_CORNERS); do cp $(VIEWS_INPUT)/final.spef $(VIEWS_DIR)/fulmar_rzf_$$corner.spef; done
	@for mode in func shift; do \
	  VIEWS_DB=$(VIEWS_INPUT)/final.odb VIEWS_SPEF=$(VIEWS_INPUT)/final.spef VIEWS_DIR=$(VIEWS_DIR) \
	    VIEWS_STEP=constraints VIEWS_MODE=$$mode /usr/bin/time -f "views: constraints $$mode, %e s elapsed, %M kB peak" \
	    $(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS_LOGS)/views_$$mode.log 2>&1 \
	    || { tail -5 $(VIEWS_LOGS)/views_$$mode.log; exit 1; }; \
	  grep "^views:" $(VIEWS_LOGS)/views_$$mode.log; \
	done
	@for corner in $(VIEWS_CORNERS); do \
	  VIEWS_DB=$(VIEWS_INPUT)/final.odb VIEWS_SPEF=$(VIEWS_INPUT)/final.spef VIEWS_DIR=$(VIEWS_DIR) \
	    VIEWS_STEP=liberty VIEWS_CORNER=$$corner /usr/bin/time -f "views: liberty $$corner, %e s elapsed, %M kB peak" \
	    $(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS_LOGS)/views_$$corner.log 2>&1 \
	    || { tail -5 $(VIEWS_LOGS)/views_$$corner.log; exit 1; }; \
	  grep "^views:" $(VIEWS_LOGS)/views_$$corner.log; \
	done
	@ls -l $(VIEWS_DIR)
	@echo "views: finished $$(date +%T)"

# Read the abstract in OpenROAD and the models in OpenSTA, and compare the
# models' clock-to-output across the corners
check-views:
	@mkdir -p $(VIEWS_LOGS)
	VIEWS_DIR=$(VIEWS_DIR) $(VIEWS_OPENROAD) flow/check_views.tcl 2>&1 | tee $(VIEWS_LOGS)/check_views.log \
	  | grep "^check_views:"
	python3 flow/check_views.py $(VIEWS_DIR) 2>&1 | tee -a $(VIEWS_LOGS)/check_views.log

# The model comparison must fail when the SS and FF models trade places, the
# shift SDC check on a copy that holds scan_en by case analysis, and the
# abstract check on an OBS rectangle in the keep-out
VIEWS_BAD ?= build/views_bad
check-views-bad-input:
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)/keep_out $(VIEWS_LOGS)
	@for file in $(abspath $(VIEWS_DIR))/*.sdc; do ln -s $$file $(VIEWS_BAD)/; done
	@ln -s $(abspath $(VIEWS_DIR))/fulmar_rzf_SS.lib $(VIEWS_BAD)/fulmar_rzf_FF.lib
	@ln -s $(abspath $(VIEWS_DIR))/fulmar_rzf_TT.lib $(VIEWS_BAD)/fulmar_rzf_TT.lib
	@ln -s $(abspath $(VIEWS_DIR))/fulmar_rzf_FF.lib $(VIEWS_BAD)/fulmar_rzf_SS.lib
	@if python3 flow/check_views.py $(VIEWS_BAD); then \
	  echo "check-views-bad-input: the check passed swapped corners"; exit 1; fi
	@echo "check-views-bad-input: the check failed on swapped corners, as it must"
	@mkdir -p $(VIEWS_BAD)/scan_en
	@for file in $(abspath $(VIEWS_DIR))/*.lib $(abspath $(VIEWS_DIR))/fulmar_rzf_func.sdc; do ln -s $$file $(VIEWS_BAD)/scan_en/; done
	@{ cat $(VIEWS_DIR)/fulmar_rzf_shift.sdc; echo "set_case_analysis 1 [get_ports {scan_en}]"; } > $(VIEWS_BAD)/scan_en/fulmar_rzf_shift.sdc
	@if python3 flow/check_views.py $(VIEWS_BAD)/scan_en > $(VIEWS_LOGS)/check_views_scan_en.log 2>&1; then \
	  echo "check-views-bad-input: the check passed a shift SDC that holds scan_en"; exit 1; fi
	@grep -q "^check_views: FAIL  fulmar_rzf_shift.sdc: scan_en held by 1 case analysis" $(VIEWS_LOGS)/check_views_scan_en.log || \
	  { echo "check-views-bad-input: the check failed, but not on the held scan_en"; exit 1; }
	@echo "check-views-bad-input: the check failed on a shift SDC that holds scan_en, as it must"
	@for file in $(abspath $(VIEWS_DIR))/*.lib $(abspath $(VIEWS_DIR))/*.sdc; do ln -s $$file $(VIEWS_BAD)/keep_out/; done
	@awk -v keep=$(KEEP_OUT_UM) '{ print } /^ *SIZE / { width = $$2; height = $$4 } \
	  /^ *OBS *$$/ { x = width - keep / 2; y = height - keep / 2; \
	    printf "    LAYER M4 ;\n     RECT  %.3f %.3f %.3f %.3f ;\n", x - 0.5, y - 0.5, x + 0.5, y + 0.5 }' \
	  $(VIEWS_DIR)/fulmar_rzf.lef > $(VIEWS_BAD)/keep_out/fulmar_rzf.lef
	@if VIEWS_DIR=$(VIEWS_BAD)/keep_out $(VIEWS_OPENROAD) flow/check_views.tcl > $(VIEWS_LOGS)/check_views_keep_out.log 2>&1; then \
	  echo "check-views-bad-input: the check passed an obstruction in the keep-out"; exit 1; fi
	@grep "^check_views: FAIL" $(VIEWS_LOGS)/check_views_keep_out.log
	@grep -q "^check_views: FAIL  obstruction shapes inside the north-east keep-out on M4: 1" $(VIEWS_LOGS)/check_views_keep_out.log || \
	  { echo "check-views-bad-input: the check failed on the added obstruction, but not on the keep-out"; exit 1; }
	@echo "check-views-bad-input: the check failed on an obstruction in the keep-out, as it must"

# Place the abstract and a stand-in macro for the keep-out in a small chip,
# and report what the macro placer and check_placement say
PLACEMENT_WORK ?= build/abstract_placement
abstract-placement:
	@mkdir -p $(PLACEMENT_WORK) $(VIEWS_LOGS)
	PLACEMENT_LEF=$(VIEWS_DIR)/fulmar_rzf.lef PLACEMENT_WORK=$(PLACEMENT_WORK) \
	  $(VIEWS_OPENROAD) flow/abstract_placement.tcl 2>&1 | tee $(VIEWS_LOGS)/abstract_placement.log \
	  | grep -E "^abstract_placement:|^\[(ERROR|WARNING) (MPL|DPL)|^ u_"
