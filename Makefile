# Botley build

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

# design sources, package first
DESIGN_FILES ?= $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))

BUILD ?= build
NUM_CORES ?= 8
CORNERS := slow typical fast
MODES := func shift capture
FLOW_HOME ?= /opt/orfs/flow

FLOW_DIR := $(BUILD)/flow
STAMPS := $(BUILD)/stamps
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
ORFS_WORK := $(abspath $(BUILD)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/botley/base
NETLIST := $(ORFS_RESULTS)/1_2_yosys.v

export BUILD_DIR := $(abspath $(BUILD))
export FLOW_DIR_ABS := $(abspath $(FLOW_DIR))
export REPORTS_DIR_ABS := $(abspath $(REPORTS))
export NETLIST
export NUM_CORES
export FLOW_HOME

OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(ORFS_WORK) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
	DESIGN_FILES="$(abspath $(DESIGN_FILES))" SYNTH_SDC=$(BUILD_DIR)/synth/clock.sdc \
	$(if $(ABC_AREA),ABC_AREA=$(ABC_AREA))

COMMON := flow/settings.tcl flow/common.tcl
SDC := $(wildcard constraints/*.sdc)

.PHONY: ci picture synth units floorplan scan pdn gplace place timing check-floorplan test-check-floorplan ci-place test-ci-checks clean FORCE \
	cts route eco gds signoff timing-final handoff own-checks check-clock-tree check-hold-buffers test-clock-tree test-hold-buffers \
	check-scan-enable check-reset-skew test-reset-skew check-four-state check-scan-shift test-scan-shift check-tm2-spacing check-ir-drop test-ir-drop test-fill \
	check-signal-layers test-signal-layers picture-route pins check-handoff test-handoff check-post-limit test-post-limit \
	check-read-data test-read-data
FORCE:

# stamps of stage inputs, rewritten only when their content changes
$(STAMPS)/synth.sha: FORCE
	@flow/stamp.sh $@ $(DESIGN_FILES) flow/config.mk abc_area=$(ABC_AREA)
$(STAMPS)/floorplan.sha: $(STAMPS)/synth.sha FORCE
	@flow/stamp.sh $@ $< flow/floorplan.tcl $(COMMON)
$(STAMPS)/scan.sha: $(STAMPS)/floorplan.sha FORCE
	@flow/stamp.sh $@ $< flow/scan_replace.tcl $(COMMON)
$(STAMPS)/pdn.sha: $(STAMPS)/scan.sha FORCE
	@flow/stamp.sh $@ $< flow/pdn.tcl $(COMMON)
$(STAMPS)/gplace.sha: $(STAMPS)/pdn.sha FORCE
	@flow/stamp.sh $@ $< flow/global_place.tcl $(COMMON)
$(STAMPS)/place.sha: $(STAMPS)/gplace.sha FORCE
	@flow/stamp.sh $@ $< flow/repair.tcl flow/detail_place.tcl $(COMMON) $(SDC)
$(STAMPS)/cts.sha: $(STAMPS)/place.sha FORCE
	@flow/stamp.sh $@ $< flow/cts.tcl flow/clock_balance.tcl flow/cts_repair.tcl flow/detail_place.tcl $(COMMON) $(SDC)
$(STAMPS)/route.sha: $(STAMPS)/cts.sha FORCE
	@flow/stamp.sh $@ $< flow/route.tcl flow/route_detail.tcl flow/antenna.tcl $(COMMON) $(SDC)
$(STAMPS)/eco.sha: $(STAMPS)/route.sha FORCE
	@flow/stamp.sh $@ $< flow/extract.tcl flow/eco.tcl flow/clock_balance.tcl flow/antenna.tcl $(COMMON) $(SDC) $(ECO_ROUNDS)
$(STAMPS)/eco_sck.sha: $(STAMPS)/eco.sha FORCE
	@flow/stamp.sh $@ $< flow/extract.tcl flow/eco_sck.tcl flow/antenna.tcl $(COMMON) $(SDC)
$(STAMPS)/gds.sha: $(STAMPS)/eco_sck.sha FORCE
	@flow/stamp.sh $@ $< flow/gds.sh flow/fill.py $(COMMON)
$(STAMPS)/timing.sha: $(STAMPS)/place.sha FORCE
	@flow/stamp.sh $@ $< flow/timing.tcl $(COMMON) $(SDC)

# synthesis
$(NETLIST): $(STAMPS)/synth.sha
	@test -n "$(strip $(DESIGN_FILES))" || { echo "synth: no design files (rtl/*.sv is empty)"; exit 1; }
	mkdir -p $(BUILD_DIR)/synth $(LOGS)
	echo "create_clock -name FCLK -period 10.0 [get_ports FCLK]" > $(BUILD_DIR)/synth/clock.sdc
	rm -rf $(ORFS_WORK)
	$(ORFS) synth > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	@mkdir -p $(REPORTS)
	@python3 flow/unit_cells.py $(ORFS_WORK)/reports/ihp-sg13g2/botley/base/synth_stat.txt > $(REPORTS)/synth_units.txt
	@grep '^instances' $(REPORTS)/synth_units.txt

synth: $(NETLIST)

# cells per unit of the hierarchy
units: $(NETLIST)
	@cat $(REPORTS)/synth_units.txt

# The SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF, a unit slip for the 64 fF
# that ends its delay tables, and the resizer stops on it (RSZ-0169). The flow reads copies
# with 0.064 pF.
SRAM := RM_IHPSG13_1P_1024x64_c2_bm_bist
SRAM_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(BUILD)/lib/$(SRAM)_$(corner).lib)
$(BUILD)/lib/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	@mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@
	grep -q 'max_capacitance  : "0.064"' $@

# project stages, each restarted from the database of the one before
define stage
$(FLOW_DIR)/$(1).odb: $(2) $(STAMPS)/$(1).sha $(SRAM_LIBS)
	@mkdir -p $(FLOW_DIR) $(REPORTS) $(LOGS)
	@echo "stage: $(1)"
	@start=$$$$(date +%s); \
	$(OPENROAD) -log $(LOGS)/$(1).log flow/$(3).tcl > /dev/null || { tail -20 $(LOGS)/$(1).log; exit 1; }; \
	echo "stage: $(1) done in $$$$(( $$$$(date +%s) - start )) s"
$(1): $(FLOW_DIR)/$(1).odb
endef

$(eval $(call stage,floorplan,$(NETLIST),floorplan))
$(eval $(call stage,scan,$(FLOW_DIR)/floorplan.odb,scan_replace))
$(eval $(call stage,pdn,$(FLOW_DIR)/scan.odb,pdn))
$(eval $(call stage,gplace,$(FLOW_DIR)/pdn.odb,global_place))

# Repair runs in functional mode and then in shift mode, where the scan enable and the
# test-mode reset are live and the groups are clocked 10 ns apart.
$(FLOW_DIR)/place.odb: $(FLOW_DIR)/gplace.odb $(STAMPS)/place.sha $(SRAM_LIBS)
	@echo "stage: place"
	@start=$$(date +%s); \
	MODE=func INPUT_STAGE=gplace OUTPUT_STAGE=repair_func $(OPENROAD) -log $(LOGS)/repair_func.log flow/repair.tcl > /dev/null \
	  || { tail -20 $(LOGS)/repair_func.log; exit 1; }; \
	MODE=shift INPUT_STAGE=repair_func OUTPUT_STAGE=repair_shift $(OPENROAD) -log $(LOGS)/repair_shift.log flow/repair.tcl > /dev/null \
	  || { tail -20 $(LOGS)/repair_shift.log; exit 1; }; \
	INPUT_STAGE=repair_shift $(OPENROAD) -log $(LOGS)/place.log flow/detail_place.tcl > /dev/null \
	  || { tail -20 $(LOGS)/place.log; exit 1; }; \
	echo "stage: place done in $$(( $$(date +%s) - start )) s"
place: $(FLOW_DIR)/place.odb

# Clock tree, then repair in functional, shift and capture mode at the slow and fast corners,
# the test modes one corner at a time (flow/cts_repair.tcl).
# Capture mode times the status inputs into the SCK-domain synchronizer, clocked from group 3
# in the test modes: unrepaired, its hold missed by 0.417 ns (run S2).
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/place.odb $(STAMPS)/cts.sha $(SRAM_LIBS)
	@echo "stage: cts"
	@start=$$(date +%s); \
	$(OPENROAD) -log $(LOGS)/cts_tree.log flow/cts.tcl > /dev/null || { tail -20 $(LOGS)/cts_tree.log; exit 1; }; \
	MODE=func INPUT_STAGE=cts_tree OUTPUT_STAGE=cts_func $(OPENROAD) -log $(LOGS)/cts_func.log flow/cts_repair.tcl > /dev/null \
	  || { tail -20 $(LOGS)/cts_func.log; exit 1; }; \
	stage=cts_func; \
	for step in shift:slow shift:fast capture:slow capture:fast; do \
	  MODE=$${step%:*} CORNER=$${step#*:} INPUT_STAGE=$$stage OUTPUT_STAGE=cts_$${step/:/_} $(OPENROAD) \
	    -log $(LOGS)/cts_$${step/:/_}.log flow/cts_repair.tcl > /dev/null || { tail -20 $(LOGS)/cts_$${step/:/_}.log; exit 1; }; \
	  stage=cts_$${step/:/_}; \
	done; \
	INPUT_STAGE=cts_capture_fast OUTPUT_STAGE=cts $(OPENROAD) -log $(LOGS)/cts.log flow/detail_place.tcl > /dev/null \
	  || { tail -20 $(LOGS)/cts.log; exit 1; }; \
	echo "stage: cts done in $$(( $$(date +%s) - start )) s"
cts: $(FLOW_DIR)/cts.odb

# Global and detailed route, diodes and fill cells. The router runs on a terminal so that
# its log shows each pass as it ends, where a -log file is written in large blocks.
$(FLOW_DIR)/routed.odb: $(FLOW_DIR)/cts.odb $(STAMPS)/route.sha $(SRAM_LIBS)
	@echo "stage: route"
	@start=$$(date +%s); \
	script -qefc "$(OPENROAD) flow/route.tcl" $(LOGS)/route.log > /dev/null || { tail -20 $(LOGS)/route.log; exit 1; }; \
	script -qefc "$(OPENROAD) flow/route_detail.tcl" $(LOGS)/route_detail.log > /dev/null \
	  || { tail -20 $(LOGS)/route_detail.log; exit 1; }; \
	echo "stage: route done in $$(( $$(date +%s) - start )) s"
route: $(FLOW_DIR)/routed.odb

# Timing ECO on the routed database in six rounds, each on the parasitics of the one
# before, extracted in a session of their own: func at the slow and fast corners with the
# clock work, then shift at the slow corner and func again, and shift last. A round repairs
# the nets that it changes on placement estimates, which miss what the route makes of them:
# after one round in func the ECO's own view was +0.003 ns where sign-off read -1.865 ns (run
# S4). A func round balances the FCLK tree, which moves group 3's clock and the SCK-domain
# flip-flops behind it in the test modes: ending on func, runs F8 and F10 missed hold in shift
# and capture by 0.105 and 0.273 ns (SPI_MOSI to u_spi/is_read), which no later round timed.
# A closing round in func follows, with only the repairs judged on the extracted view: in
# run F14 the sixth round's repairs, timed on placement estimates, left func and shift setup at
# -0.613 ns after their route.
ECO_ROUNDS := 1:func:routed:eco1 2:shift:eco1:eco2 3:func:eco2:eco3 4:shift:eco3:eco4 5:func:eco4:eco5 \
	6:shift:eco5:eco6 7:func:eco6:eco7:closing
$(FLOW_DIR)/eco7.odb: $(FLOW_DIR)/routed.odb $(STAMPS)/eco.sha $(SRAM_LIBS)
	@echo "stage: eco"
	@start=$$(date +%s); \
	for entry in $(ECO_ROUNDS); do \
	  IFS=: read -r round mode input output kind <<< "$$entry"; \
	  corners="slow fast"; if [ $$mode != func ]; then corners=slow; fi; \
	  closing=0; if [ "$$kind" = closing ]; then closing=1; fi; \
	  INPUT_STAGE=$$input $(OPENROAD) -log $(LOGS)/extract_$$input.log flow/extract.tcl > /dev/null \
	    || { tail -20 $(LOGS)/extract_$$input.log; exit 1; }; \
	  script -qefc "env ROUND=$$round MODE=$$mode CORNERS='$$corners' CLOSING=$$closing INPUT_STAGE=$$input OUTPUT_STAGE=$$output \
	    $(OPENROAD) flow/eco.tcl" $(LOGS)/eco_$$round.log > /dev/null || { tail -20 $(LOGS)/eco_$$round.log; exit 1; }; \
	  echo "stage: eco round $$round ($$mode) done after $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "stage: eco done in $$(( $$(date +%s) - start )) s"

# The falling-edge SCK registers' clock in the test modes, on the last round's parasitics
# (flow/eco_sck.tcl). The rounds above met every slack in run F16 and left these registers
# at 3.455 to 3.811 ns from the FCLK pad in shift, against 3.5 ns.
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/eco7.odb $(STAMPS)/eco_sck.sha $(SRAM_LIBS)
	@echo "stage: eco_sck"
	@start=$$(date +%s); \
	INPUT_STAGE=eco7 $(OPENROAD) -log $(LOGS)/extract_eco7.log flow/extract.tcl > /dev/null \
	  || { tail -20 $(LOGS)/extract_eco7.log; exit 1; }; \
	script -qefc "env INPUT_STAGE=eco7 OUTPUT_STAGE=final $(OPENROAD) flow/eco_sck.tcl" $(LOGS)/eco_sck.log > /dev/null \
	  || { tail -20 $(LOGS)/eco_sck.log; exit 1; }; \
	echo "stage: eco_sck done in $$(( $$(date +%s) - start )) s"
eco: $(FLOW_DIR)/final.odb

# Timing of the final database in every mode and corner on its extracted parasitics, each
# in a session of its own, which fails the ECO when any of them misses. The rounds alternate
# between func and shift, and in runs F8 to F11 the last round decided which mode was left
# short.
ECO_CHECKS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(mode):$(corner)))
$(REPORTS)/eco_check.txt: $(FLOW_DIR)/final.spef flow/eco_check.tcl $(SRAM_LIBS)
	@mkdir -p $(REPORTS) $(LOGS)
	@echo "stage: eco check"
	@rm -f $(REPORTS)/eco_check_*.txt
	@status=0; \
	printf '%s\n' $(ECO_CHECKS) | xargs -P 3 -I{} sh -c 'entry={}; MODE=$${entry%:*} CORNER=$${entry#*:} \
	  openroad -no_init -no_splash -threads 2 -exit -log $(LOGS)/eco_check_$${entry%:*}_$${entry#*:}.log flow/eco_check.tcl \
	  > /dev/null' || status=1; \
	for entry in $(ECO_CHECKS); do \
	  cat $(REPORTS)/eco_check_$${entry%:*}_$${entry#*:}.txt || status=1; \
	done > $@.new; \
	cat $@.new; \
	if [ $$status -ne 0 ]; then echo "eco check: a mode or corner misses or could not be timed"; exit 1; fi; \
	mv $@.new $@

# stream, seal ring and metal fill
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(REPORTS)/eco_check.txt $(STAMPS)/gds.sha
	@echo "stage: gds"
	@start=$$(date +%s); \
	flow/gds.sh > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }; \
	echo "stage: gds done in $$(( $$(date +%s) - start )) s"
gds: $(FLOW_DIR)/final.gds

# slow-corner timing of the placed database in every mode
$(REPORTS)/timing_summary.txt: $(FLOW_DIR)/place.odb $(STAMPS)/timing.sha $(SRAM_LIBS)
	@mkdir -p $(REPORTS) $(LOGS)
	for mode in func shift capture; do \
	  MODE=$$mode DATABASE=$(FLOW_DIR)/place.odb $(OPENROAD) -log $(LOGS)/timing_$$mode.log flow/timing.tcl > /dev/null \
	    || { tail -20 $(LOGS)/timing_$$mode.log; exit 1; }; \
	done
	cat $(REPORTS)/timing_func.summary $(REPORTS)/timing_shift.summary $(REPORTS)/timing_capture.summary > $@
	cat $@

timing: $(REPORTS)/timing_summary.txt

# parasitics of the final database, at nominal RC and for each corner
$(FLOW_DIR)/final_slow.spef: $(FLOW_DIR)/final.spef
$(FLOW_DIR)/final.spef: $(FLOW_DIR)/final.odb
	@mkdir -p $(LOGS)
	INPUT_STAGE=final $(OPENROAD) -log $(LOGS)/extract_final.log flow/extract.tcl > /dev/null \
	  || { tail -20 $(LOGS)/extract_final.log; exit 1; }

# slow-corner timing of the final database in every mode, on its own extraction: the flow's
# view after the ECO, ahead of sign-off's
timing-final: $(FLOW_DIR)/final.spef $(SRAM_LIBS)
	@mkdir -p $(REPORTS) $(LOGS)
	for mode in func shift capture; do \
	  MODE=$$mode DATABASE=$(FLOW_DIR)/final.odb SPEF=$(FLOW_DIR)/final_slow.spef $(OPENROAD) -log $(LOGS)/timing_final_$$mode.log \
	    flow/timing.tcl > /dev/null || { tail -20 $(LOGS)/timing_final_$$mode.log; exit 1; }; \
	done
	cat $(REPORTS)/timing_final_func.summary $(REPORTS)/timing_final_shift.summary $(REPORTS)/timing_final_capture.summary \
	  | tee $(REPORTS)/timing_final_summary.txt

# hand-off views for chip integration: GDS, abstract LEF, Liberty at the slow, typical and
# fast corners, netlist, SPEF and the SDC of every mode, in build/handoff
HANDOFF := $(BUILD)/handoff
handoff: $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.spef $(SRAM_LIBS)
	@mkdir -p $(HANDOFF) $(LOGS)
	for corner in slow typical fast; do \
	  VIEW=liberty CORNER=$$corner HANDOFF_DIR=$(abspath $(HANDOFF)) $(OPENROAD) -log $(LOGS)/handoff_$$corner.log \
	    flow/handoff.tcl > /dev/null || { tail -20 $(LOGS)/handoff_$$corner.log; exit 1; }; \
	done
	for mode in func shift capture; do \
	  VIEW=sdc MODE=$$mode HANDOFF_DIR=$(abspath $(HANDOFF)) $(OPENROAD) -log $(LOGS)/handoff_$$mode.log \
	    flow/handoff.tcl > /dev/null || { tail -20 $(LOGS)/handoff_$$mode.log; exit 1; }; \
	done
	VIEW=layout HANDOFF_DIR=$(abspath $(HANDOFF)) $(OPENROAD) -log $(LOGS)/handoff_layout.log flow/handoff.tcl > /dev/null \
	  || { tail -20 $(LOGS)/handoff_layout.log; exit 1; }
	ls -l $(HANDOFF)

# pin list of the final database, every pad in ring order
PIN_LIST ?= doc/pins.rst
pins: $(FLOW_DIR)/final.odb
	@mkdir -p $(LOGS)
	DATABASE=$(FLOW_DIR)/final.odb PIN_LIST=$(PIN_LIST) $(OPENROAD) -log $(LOGS)/pin_list.log scripts/pin_list.tcl > /dev/null \
	  || { tail -20 $(LOGS)/pin_list.log; exit 1; }
	@grep '^pin_list' $(LOGS)/pin_list.log

# hand-off views against the database that they were written from: the Liberty's port
# timing on sign-off's parasitics with one corner in each session, LEF pins and size, SPEF
# nets, netlist and GDS instances, and each mode's SDC read back
HANDOFF_VIEWS ?= $(HANDOFF)
SIGNOFF_PARASITICS ?= $(BUILD)/signoff/botley/parasitics
HANDOFF_CHECK := $(BUILD)/handoff_check
check-handoff: $(SRAM_LIBS)
	@mkdir -p $(HANDOFF_CHECK)
	$(PYTHON_EXE) scripts/check_handoff.py --database $(CHECK_DATABASE) --views $(HANDOFF_VIEWS) \
	  --parasitics $(SIGNOFF_PARASITICS) --out $(HANDOFF_CHECK) | tee $(HANDOFF_CHECK)/check.txt

# The check must fail on each kept bad set of views, at the check that the case names, and
# pass that check on the views themselves. The database figures of the last check-handoff
# are used again.
test-handoff: $(SRAM_LIBS)
	@test -f $(HANDOFF_CHECK)/check.txt || { echo "case: no $(HANDOFF_CHECK)/check.txt, run make check-handoff first"; exit 1; }
	@for case in tests/cases/handoff/*.sh; do \
	  name=$$(basename $$case .sh); \
	  expected=$$(sed -n 's/^# fails: //p' $$case); \
	  work=$(BUILD)/handoff_cases/$$name; \
	  echo "case: $$name, expected to fail $$expected"; \
	  test -n "$$expected" || { echo "case: $$name names no failing check"; exit 1; }; \
	  if grep -q "^FAIL $$expected:" $(HANDOFF_CHECK)/check.txt; then \
	    echo "case: the views themselves fail $$expected, so $$name shows nothing"; exit 1; \
	  fi; \
	  rm -rf $$work; mkdir -p $$work; \
	  bash $$case $(HANDOFF_VIEWS) $$work/views || { echo "case: $$name made no views"; exit 1; }; \
	  if $(PYTHON_EXE) scripts/check_handoff.py --database $(CHECK_DATABASE) --views $$work/views \
	    --parasitics $(SIGNOFF_PARASITICS) --out $$work --figures $(HANDOFF_CHECK) > $$work/check.txt; then \
	    echo "case: $$name passed but must fail"; exit 1; \
	  fi; \
	  grep '^FAIL' $$work/check.txt; \
	  grep -q "^FAIL $$expected:" $$work/check.txt || { echo "case: $$name did not fail $$expected"; exit 1; }; \
	done
	@echo "every bad case failed at its check"

# floorplan, pad ring, pin list and scan check of the placed database
check-floorplan: $(FLOW_DIR)/place.odb
	DATABASE=$(FLOW_DIR)/place.odb $(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl

# the check must fail on each kept bad case, at the check that the case names
test-check-floorplan: $(FLOW_DIR)/place.odb
	@for case in tests/cases/floorplan/*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  expected=$$(sed -n 's/^# fails: //p' $$case); \
	  echo "case: $$name, expected to fail $$expected"; \
	  test -n "$$expected" || { echo "case: $$name names no failing check"; exit 1; }; \
	  if DATABASE=$(FLOW_DIR)/place.odb CASE=$$case $(OPENROAD) -log $(LOGS)/check_$$name.log scripts/check_floorplan.tcl > /dev/null; then \
	    echo "case: $$name passed but must fail"; exit 1; \
	  fi; \
	  grep '^FAIL' $(LOGS)/check_$$name.log; \
	  grep -q "^FAIL $$expected:" $(LOGS)/check_$$name.log || { echo "case: $$name did not fail $$expected"; exit 1; }; \
	done
	@echo "every bad case failed at its check"

# constraint, macro, supply and scan checks through global placement, for CI
ci-place: $(FLOW_DIR)/gplace.odb
	@for mode in func shift capture; do \
	  DATABASE=$(FLOW_DIR)/gplace.odb flow/ci_mode.sh $$mode $(LOGS)/ci_$$mode.log; \
	done
	@DATABASE=$(FLOW_DIR)/gplace.odb $(OPENROAD) -log $(LOGS)/ci_floorplan.log scripts/check_floorplan.tcl > /dev/null; \
	status=$$?; grep -E '^(check|PASS|FAIL)|check_floorplan' $(LOGS)/ci_floorplan.log; exit $$status

# the CI checks must fail on each kept bad case, at the check that the case names
test-ci-checks: $(FLOW_DIR)/gplace.odb
	@for case in tests/cases/ci/*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  mode=$$(sed -n 's/^# mode: //p' $$case); \
	  expected=$$(sed -n 's/^# fails: //p' $$case); \
	  echo "case: $$name in $$mode, expected to fail $$expected"; \
	  test -n "$$mode" -a -n "$$expected" || { echo "case: $$name names no mode or failing check"; exit 1; }; \
	  if CASE=$$case DATABASE=$(FLOW_DIR)/gplace.odb flow/ci_mode.sh $$mode $(LOGS)/ci_case_$$name.log > $(LOGS)/ci_case_$$name.out; then \
	    echo "case: $$name passed but must fail"; exit 1; \
	  fi; \
	  grep '^FAIL' $(LOGS)/ci_case_$$name.out; \
	  grep -q "^FAIL $$mode $$expected:" $(LOGS)/ci_case_$$name.out || { echo "case: $$name did not fail $$expected"; exit 1; }; \
	done
	@echo "every bad case failed at its check"

# clock tree check of the final database, one session for each corner and mode
CHECK_DATABASE ?= $(FLOW_DIR)/final.odb
CHECK_SPEF = $(basename $(CHECK_DATABASE))_$(1).spef
check-clock-tree: $(CHECK_DATABASE) $(call CHECK_SPEF,slow)
	@status=0; \
	for corner in $(CORNERS); do for mode in $(MODES); do \
	  DATABASE=$(CHECK_DATABASE) SPEF=$(call CHECK_SPEF,$$corner) CORNER=$$corner MODE=$$mode $(OPENROAD) -log $(LOGS)/clock_tree_$${mode}_$$corner.log \
	    scripts/check_clock_tree.tcl > /dev/null || status=1; \
	  grep -E '^(check|PASS|FAIL|note|  |check_clock_tree)' $(LOGS)/clock_tree_$${mode}_$$corner.log; \
	done; done; exit $$status

check-signal-layers: $(CHECK_DATABASE)
	DATABASE=$(CHECK_DATABASE) $(OPENROAD) -log $(LOGS)/signal_layers.log scripts/check_signal_layers.tcl > /dev/null; \
	status=$$?; grep -E '^(check|PASS|FAIL)' $(LOGS)/signal_layers.log; exit $$status

check-hold-buffers: $(CHECK_DATABASE)
	DATABASE=$(CHECK_DATABASE) $(OPENROAD) -log $(LOGS)/hold_buffers.log scripts/check_hold_buffers.tcl > /dev/null; \
	status=$$?; grep -E '^(check|PASS|FAIL)' $(LOGS)/hold_buffers.log; exit $$status

# Each own check must fail on its kept bad case, at the check that the case names, and
# pass that check on the database itself, or the case shows nothing.
define case_test
test-$(1): $(CHECK_DATABASE)
	@for case in tests/cases/$(1)/*.tcl; do \
	  name=$$$$(basename $$$$case .tcl); \
	  expected=$$$$(sed -n 's/^# fails: //p' $$$$case); \
	  echo "case: $$$$name, expected to fail $$$$expected"; \
	  test -n "$$$$expected" || { echo "case: $$$$name names no failing check"; exit 1; }; \
	  DATABASE=$(CHECK_DATABASE) $(2) $(OPENROAD) -log $(LOGS)/$(1)_clean.log scripts/$(3) > /dev/null || true; \
	  if grep -q "^FAIL $$$$expected" $(LOGS)/$(1)_clean.log; then \
	    echo "case: the database itself fails $$$$expected, so $$$$name shows nothing"; exit 1; \
	  fi; \
	  if CASE=$$$$case DATABASE=$(CHECK_DATABASE) $(2) $(OPENROAD) -log $(LOGS)/$(1)_$$$$name.log scripts/$(3) > /dev/null; then \
	    echo "case: $$$$name passed but must fail"; exit 1; \
	  fi; \
	  grep '^FAIL' $(LOGS)/$(1)_$$$$name.log; \
	  grep -q "^FAIL $$$$expected" $(LOGS)/$(1)_$$$$name.log || { echo "case: $$$$name did not fail $$$$expected"; exit 1; }; \
	done
	@echo "every bad case failed at its check"
endef
$(eval $(call case_test,clock_tree,CORNER=fast MODE=func SPEF=$(call CHECK_SPEF,fast),check_clock_tree.tcl))
$(eval $(call case_test,hold_buffers,,check_hold_buffers.tcl))
$(eval $(call case_test,signal_layers,,check_signal_layers.tcl))
test-clock-tree: test-clock_tree
test-signal-layers: test-signal_layers
test-hold-buffers: test-hold_buffers

# The fill step must stop on each kept bad layout, with the message that the case names
test-fill:
	@mkdir -p $(BUILD)/fill_cases
	@for case in tests/cases/fill/*.py; do \
	  name=$$(basename $$case .py); \
	  expected=$$(sed -n 's/^# fails: //p' $$case); \
	  echo "case: $$name, expected to fail with: $$expected"; \
	  test -n "$$expected" || { echo "case: $$name names no failure"; exit 1; }; \
	  klayout -b -r $$case -rd output=$(BUILD)/fill_cases/$$name.gds > /dev/null || { echo "case: $$name wrote no layout"; exit 1; }; \
	  if klayout -b -r flow/fill.py -rd input=$(BUILD)/fill_cases/$$name.gds -rd output=$(BUILD)/fill_cases/$$name.filled.gds \
	    -rd topcell=botley > $(BUILD)/fill_cases/$$name.log 2>&1; then \
	    echo "case: $$name passed but must fail"; exit 1; \
	  fi; \
	  grep 'fill: ERROR' $(BUILD)/fill_cases/$$name.log; \
	  grep -qF "fill: ERROR $$expected" $(BUILD)/fill_cases/$$name.log || { echo "case: $$name did not fail as expected"; exit 1; }; \
	done
	@echo "every bad layout stopped the fill"

# The project's own checks, run after sign-off on the final database. Each runs in full and
# the list fails if any of them failed.
OWN_CHECKS := check-floorplan check-clock-tree check-hold-buffers check-signal-layers check-scan-enable check-reset-skew check-four-state \
	check-scan-shift check-tm2-spacing check-ir-drop
FINAL := $(FLOW_DIR)/final.odb

check-scan-enable:
	scripts/scan_enable_check.sh

# the testbench's reset and record cases with the SRAM enables taken before the address and data, and its
# self-test on asynchronous resets
check-reset-skew:
	scripts/reset_skew_check.sh
test-reset-skew:
	scripts/reset_skew_check.sh --selftest

# proof that no word is written at POST_LIMIT, and its self-test on a reserve of four words
check-post-limit:
	scripts/formal_proof.sh post_limit --out $(BUILD)/post_limit
test-post-limit:
	scripts/formal_proof.sh post_limit --selftest --out $(BUILD)/post_limit_selftest

# proof that the SCK side loads only the read data of its own request, and its self-test on an early acknowledge
check-read-data:
	scripts/formal_proof.sh read_data --out $(BUILD)/read_data
test-read-data:
	scripts/formal_proof.sh read_data --selftest --out $(BUILD)/read_data_selftest
check-four-state: $(FINAL)
	scripts/four_state_sim.sh
	DATABASE=$(FINAL) NETLIST_OUT=$(FLOW_DIR_ABS)/final.v $(OPENROAD) -log $(LOGS)/write_netlist.log flow/write_netlist.tcl > /dev/null
	scripts/four_state_sim.sh --netlist $(FLOW_DIR_ABS)/final.v --out $(BUILD)/four_state_final

# netlist of the final database for the gate-level simulations, with its tree, hold, diode and ECO cells
$(FLOW_DIR)/final.v: $(FINAL)
	@mkdir -p $(LOGS)
	DATABASE=$(FINAL) NETLIST_OUT=$(FLOW_DIR_ABS)/final.v $(OPENROAD) -log $(LOGS)/write_netlist.log flow/write_netlist.tcl > /dev/null
check-scan-shift: $(FINAL) $(FLOW_DIR)/final.v
	scripts/scan_shift_sim.sh --netlist $(FLOW_DIR)/final.v --out $(BUILD)/scan_shift $(FINAL)
test-scan-shift: $(FINAL) $(FLOW_DIR)/final.v
	scripts/scan_shift_sim.sh --selftest --netlist $(FLOW_DIR)/final.v --out $(BUILD)/scan_shift_case $(FINAL)
check-tm2-spacing: $(FINAL)
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(FINAL)

# static drop under the shift load and the workload, whose activity signoff run writes
IR_ACTIVITY := $(BUILD)/signoff/botley/activity/activity.tcl
check-ir-drop: $(FINAL) $(FLOW_DIR)/final.spef
	scripts/ir_drop.sh --spef $(FLOW_DIR)/final.spef --activity $(IR_ACTIVITY) --out $(BUILD)/ir_drop $(FINAL)
test-ir-drop: $(FINAL) $(FLOW_DIR)/final.spef
	scripts/ir_drop.sh --selftest --spef $(FLOW_DIR)/final.spef --activity $(IR_ACTIVITY) --out $(BUILD)/ir_drop_cases $(FINAL)

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "own check: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed"

# Every stage from the sources to the GDS, sign-off with every check, then the own checks.
# Sign-off takes over an hour on this die, most of it in drc.
signoff: $(FLOW_DIR)/final.gds
	@status=0; \
	signoff run signoff/botley.toml --out $(BUILD)/signoff/botley || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

clean:
	rm -rf $(FLOW_DIR) $(STAMPS) $(REPORTS) $(LOGS) $(ORFS_WORK) $(BUILD)/synth $(BUILD)/lib

# every CI step, as .ci/run calls it
ci:
	scripts/ci.sh

# small picture of the placed die for the run records
picture: $(FLOW_DIR)/place.odb
	@mkdir -p $(BUILD)/pictures
	echo "read_db $(FLOW_DIR)/place.odb; write_def $(BUILD)/pictures/place.def" > $(BUILD)/pictures/write_def.tcl
	$(OPENROAD) $(BUILD)/pictures/write_def.tcl > /dev/null
	$(PYTHON_EXE) flow/picture.py $(BUILD)/pictures/place.def $(BUILD)/pictures/place.png \
	  $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef RM_IHPSG13_1P_1024x64_c2_bm_bist.lef)
	convert $(BUILD)/pictures/place.png -colors 64 PNG8:runs/pictures/place.png

# the routed die, from the DEF that the route writes
picture-route: $(FLOW_DIR)/final.odb
	@mkdir -p $(BUILD)/pictures
	$(PYTHON_EXE) flow/picture.py $(FLOW_DIR)/final.def $(BUILD)/pictures/route.png \
	  $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef RM_IHPSG13_1P_1024x64_c2_bm_bist.lef)
	convert $(BUILD)/pictures/route.png -colors 64 PNG8:runs/pictures/route.png

# the final die without fill, the cells coloured by unit and the clock tree in black, from
# the DEF that the ECO writes; it builds nothing, like the records below
picture-final:
	@mkdir -p $(BUILD)/pictures
	$(PYTHON_EXE) flow/picture_final.py $(FLOW_DIR)/final.def $(BUILD)/pictures/final.png \
	  $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef RM_IHPSG13_1P_1024x64_c2_bm_bist.lef)
	convert $(BUILD)/pictures/final.png -colors 64 PNG8:runs/pictures/final.png

# Records of a run. They read the databases as they stand and build nothing, so that a kept
# run can be read too (FLOW_DIR=...).
RECORD_DATABASE ?= $(FLOW_DIR)/final.odb

# the nets whose wires cross the pin channel mouths, and their drivers
mouth-crossings:
	@mkdir -p $(LOGS)
	@status=0; \
	DATABASE=$(RECORD_DATABASE) $(OPENROAD) -log $(LOGS)/mouth_crossings.log scripts/mouth_crossings.tcl > /dev/null || status=1; \
	grep -E '^(case|FAIL|mouth)' $(LOGS)/mouth_crossings.log; exit $$status

$(eval $(call case_test,mouth_crossings,,mouth_crossings.tcl))
test-mouth-crossings: test-mouth_crossings
.PHONY: picture-final mouth-crossings test-mouth-crossings test-mouth_crossings

# cell area by class at each stage; synthesized cells count at their masters after scan
# insertion, and a later change of master counts as resizing
AREA_STAGES := $(foreach stage,floorplan scan place cts routed,$(FLOW_DIR)/$(stage).odb)
AREA_ENV := STAGES="$(AREA_STAGES)" REFERENCE=$(FLOW_DIR)/scan.odb
cell-area:
	@mkdir -p $(LOGS)
	@status=0; \
	DATABASE=$(RECORD_DATABASE) $(AREA_ENV) $(OPENROAD) -log $(LOGS)/cell_area.log scripts/cell_area.tcl > /dev/null || status=1; \
	grep -E '^(case|FAIL|cell area|class|[A-Z])' $(LOGS)/cell_area.log; exit $$status

$(eval $(call case_test,cell_area,$(AREA_ENV),cell_area.tcl))
test-cell-area: test-cell_area
.PHONY: cell-area test-cell-area test-cell_area
