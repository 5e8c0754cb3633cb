# Ledsham-DMAP build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

NUM_CORES = 8
BUILD_DIR ?= build/dmap
FLOW_HOME ?= /opt/orfs/flow
VERILOG_FILES ?= $(abspath $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
export NUM_CORES FLOW_HOME VERILOG_FILES
export BUILD_DIR := $(abspath $(BUILD_DIR))
export TMPDIR := /tmp

ORFS_WORK = $(BUILD_DIR)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/dmap/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES)
OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit
FLOW_TCL = flow/common.tcl flow/settings.tcl flow/stitch.tcl flow/extract.tcl
SDC = constraints/dmap_func.sdc constraints/dmap_shift.sdc

.PHONY: synth floorplan scan grid global_place detail_place place timing ci-flow \
        cts global_route detail_route timing-eco antenna eco-after-antenna antenna-last final gds route \
        check-floorplan check-placement check-floorplan-selftest clean-flow

synth: $(BUILD_DIR)/1_synth.odb
floorplan: $(BUILD_DIR)/2_floorplan.odb
scan: $(BUILD_DIR)/3_scan.odb
grid: $(BUILD_DIR)/4_grid.odb
global_place: $(BUILD_DIR)/5_global_place.odb
detail_place: $(BUILD_DIR)/6_detail_place.odb
timing: $(BUILD_DIR)/reports/timing_place.rpt
place: detail_place timing check-placement
cts: $(BUILD_DIR)/7_cts.odb
global_route: $(BUILD_DIR)/8_global_route.odb
detail_route: $(BUILD_DIR)/9_detail_route.odb
timing-eco: $(BUILD_DIR)/9_3_eco.odb
eco-after-antenna: $(BUILD_DIR)/9_5_eco.odb
antenna-last: $(BUILD_DIR)/9_6_antenna.odb
antenna: $(BUILD_DIR)/9_4_antenna.odb
final: $(BUILD_DIR)/final/6_final.odb
gds: $(BUILD_DIR)/final/6_final.gds
route: final gds

# Synthesis in ORFS
$(BUILD_DIR)/1_synth.odb: $(VERILOG_FILES) flow/config.mk flow/synth.tcl flow/abc_area.script
	mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports $(BUILD_DIR)/synth
	rm -rf $(ORFS_RESULTS)/1_*
	start=$$(date +%s); $(ORFS) synth 2>&1 | tee $(BUILD_DIR)/logs/1_synth.log; \
	echo "1_synth $$(( $$(date +%s) - start )) s" >> $(BUILD_DIR)/logs/stage_times.txt
	cp $(ORFS_RESULTS)/1_synth.odb $@
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD_DIR)/synth/1_2_yosys.v
	cp $(ORFS_WORK)/reports/ihp-sg13g2/dmap/base/synth_stat.txt $(BUILD_DIR)/reports/

# Own stages, each from the database of the one before
define stage
$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/$(2).odb flow/$(3).tcl $(FLOW_TCL) $(SDC)
	mkdir -p $(BUILD_DIR)/logs
	start=$$$$(date +%s); $(OPENROAD) flow/$(3).tcl 2>&1 | tee $(BUILD_DIR)/logs/$(1).log; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(BUILD_DIR)/logs/stage_times.txt
endef
$(eval $(call stage,2_floorplan,1_synth,floorplan))
$(eval $(call stage,3_scan,2_floorplan,scan))
$(eval $(call stage,4_grid,3_scan,grid))
$(eval $(call stage,5_global_place,4_grid,global_place))
$(BUILD_DIR)/5_global_place.odb: flow/spare.tcl
$(eval $(call stage,6_detail_place,5_global_place,detail_place))
$(eval $(call stage,7_1_cts,6_detail_place,cts))
$(eval $(call stage,7_cts,7_1_cts,cts_mirror))
$(eval $(call stage,8_global_route,7_cts,global_route))
$(eval $(call stage,9_detail_route,8_global_route,detail_route))

# Three rounds of timing ECO on the routed design, each from the one before
# On the release 1.5 netlist the second round's repair reached +0.061 ns on its estimate and -0.057 ns
# on the rerouted wires (u_lane_buffer0.head_word through the merge's unaligned-lane logic).
$(BUILD_DIR)/9_1_eco.odb $(BUILD_DIR)/9_2_eco.odb $(BUILD_DIR)/9_3_eco.odb: $(BUILD_DIR)/9_%_eco.odb: flow/eco.tcl flow/extract.tcl $(FLOW_TCL) $(SDC)
	mkdir -p $(BUILD_DIR)/logs
	start=$$(date +%s); ECO_ROUND=$* $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/logs/9_$*_eco.log; \
	echo "9_$*_eco $$(( $$(date +%s) - start )) s" >> $(BUILD_DIR)/logs/stage_times.txt
$(BUILD_DIR)/9_1_eco.odb: $(BUILD_DIR)/9_detail_route.odb
$(BUILD_DIR)/9_2_eco.odb: $(BUILD_DIR)/9_1_eco.odb
$(BUILD_DIR)/9_3_eco.odb: $(BUILD_DIR)/9_2_eco.odb

# Antenna repair with a margin on the routed design, from the pins' ratios read in parallel sessions
$(eval $(call stage,9_4_antenna,9_3_eco,antenna))
$(BUILD_DIR)/9_4_antenna.odb: flow/antenna_ratios.tcl

# A fourth timing ECO round after the antenna repair
$(BUILD_DIR)/9_5_eco.odb: $(BUILD_DIR)/9_4_antenna.odb flow/eco.tcl flow/extract.tcl $(FLOW_TCL) $(SDC)
	mkdir -p $(BUILD_DIR)/logs
	start=$$(date +%s); ECO_ROUND=4 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/logs/9_5_eco.log; \
	echo "9_5_eco $$(( $$(date +%s) - start )) s" >> $(BUILD_DIR)/logs/stage_times.txt

# A diode and a new route for each pin that the fourth round left over a limit
$(eval $(call stage,9_6_antenna,9_5_eco,antenna_last))

# Final database, netlist and parasitics
$(BUILD_DIR)/final/6_final.odb: $(BUILD_DIR)/9_6_antenna.odb flow/final.tcl $(FLOW_TCL) $(SDC)
	mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/final
	start=$$(date +%s); $(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD_DIR)/logs/10_final.log; \
	echo "10_final $$(( $$(date +%s) - start )) s" >> $(BUILD_DIR)/logs/stage_times.txt

# Stream the layout with the platform's KLayout technology
# The technology's LEF paths count from the DEF's folder, so it is written beside the DEF.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = $(shell sed -n 's/^ *{\(RM_IHPSG13_[^ ]*\) .*/\1/p' flow/settings.tcl | sort -u)
$(BUILD_DIR)/final/6_final.gds: $(BUILD_DIR)/final/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $(BUILD_DIR)/final/klayout.lyt --reference-dir $(BUILD_DIR)/final \
	    --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	        $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef) \
	    --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	klayout -zz -rd design_name=dmap -rd in_def=$(BUILD_DIR)/final/6_final.def \
	    -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)" \
	    -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/final/klayout.lyt \
	    -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD_DIR)/logs/10_gds.log

$(BUILD_DIR)/reports/timing_place.rpt: $(BUILD_DIR)/6_detail_place.odb flow/timing_report.tcl $(FLOW_TCL) $(SDC)
	$(OPENROAD) flow/timing_report.tcl 2>&1 | tee $(BUILD_DIR)/logs/7_timing_report.log

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD_DIR)/5_global_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/logs/check_floorplan.log

check-placement: $(BUILD_DIR)/6_detail_place.odb
	CHECK_ODB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/logs/check_placement.log

check-floorplan-selftest: $(BUILD_DIR)/5_global_place.odb
	$(OPENROAD) scripts/check_floorplan_selftest.tcl
	if CHECK_ODB=$(BUILD_DIR)/check_floorplan_bad.odb $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD_DIR)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "FAIL: the floorplan check passed a spoiled placement"; exit 1; fi
	grep "^FAIL" $(BUILD_DIR)/logs/check_floorplan_bad.log
	grep -q "^FAIL  macro codebook1   R0" $(BUILD_DIR)/logs/check_floorplan_bad.log
	grep -q "^FAIL  pin sides.*llr_ready on north" $(BUILD_DIR)/logs/check_floorplan_bad.log
	grep -q "^FAIL  scan flops" $(BUILD_DIR)/logs/check_floorplan_bad.log
	grep -q "^FAIL  scan chain  5" $(BUILD_DIR)/logs/check_floorplan_bad.log
	grep -q "^FAIL  spare gates" $(BUILD_DIR)/logs/check_floorplan_bad.log
	echo "The floorplan check fails the spoiled placement on all five faults"

# Continuous integration: synthesis to global placement and the floorplan check
ci-flow: global_place check-floorplan check-floorplan-selftest

clean-flow:
	rm -rf $(BUILD_DIR)

# Reference model, generated cases and the test suite of the README
.PHONY: test cases model-check bench

model-check:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py --p $(CODEWORDS_PER_CYCLE) --out tests/cases

bench:
	signoff run signoff/dmap.toml --only lock,design,bench -j $(NUM_CORES) --out build/signoff/bench

test:
	bash scripts/run_tests.sh

# Congestion map of the global routing (runs/images/congestion_grt.png is committed, made by this target)
.PHONY: congestion-map
congestion-map: $(BUILD_DIR)/8_global_route.odb
	mkdir -p runs/images
	DATABASE=$< CONGESTION=$(BUILD_DIR)/reports/congestion_map.txt $(OPENROAD) scripts/congestion_map.tcl
	python3 scripts/layout_picture.py $(BUILD_DIR)/reports/congestion_map.txt runs/images/congestion_grt.png

# Hand-off views
# The abstract, netlists, parasitics and stream take one session, the constraints one a mode and the
# timing model one a corner. The model sessions read the hand-off constraints of the func session.
VIEWS_DIR = $(BUILD_DIR)/views
VIEWS_COMMITTED = dmap.lef dmap_slow.lib dmap_typ.lib dmap_fast.lib dmap_clocks.txt dmap_pins.txt
.PHONY: views views-commit
views: $(VIEWS_DIR)/dmap_pins.txt
$(VIEWS_DIR)/dmap_pins.txt: $(BUILD_DIR)/final/6_final.gds flow/views.tcl scripts/pin_order.tcl $(FLOW_TCL) $(SDC)
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR) $(BUILD_DIR)/logs
	for view in abstract func shift slow typ fast; do \
	  echo "== view $$view"; \
	  VIEW=$$view $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD_DIR)/logs/11_views_$$view.log; \
	done
	{ cat $(VIEWS_DIR)/clocks_slow.txt; grep -hv -e '^#' -e '^clock ' $(VIEWS_DIR)/clocks_{typ,fast}.txt; } > $(VIEWS_DIR)/dmap_clocks.txt
	PIN_ORDER_ODB=$(BUILD_DIR)/final/6_final.odb PIN_ORDER_TABLE=$@ $(OPENROAD) scripts/pin_order.tcl 2>&1 | tee $(BUILD_DIR)/logs/11_views_pins.log

# Copy the committed views from the last build
# Run it after make views, and state the run in views/README.rst.
views-commit:
	mkdir -p views
	for view in $(VIEWS_COMMITTED); do \
	  cp $(VIEWS_DIR)/$$view views/$$view; \
	  echo "Copied $(VIEWS_DIR)/$$view to views/"; \
	done

# Timing models against flat timing of the final netlist, and the check's self-test
.PHONY: model-check-views model-check-views-selftest
model-check-views: $(VIEWS_DIR)/dmap_pins.txt
	bash scripts/model_vs_flat.sh $(VIEWS_DIR) $(BUILD_DIR)/model_check 2>&1 | tee $(BUILD_DIR)/logs/model_check_views.log

model-check-views-selftest: $(VIEWS_DIR)/dmap_pins.txt
	bash scripts/model_vs_flat_selftest.sh $(VIEWS_DIR) $(BUILD_DIR)/model_check_selftest 2>&1 | tee $(BUILD_DIR)/logs/model_check_views_selftest.log

# Own checks on the final layout, each with a self-test on a spoiled input
PYTHON_EXE ?= python3
FINAL_DIR = $(BUILD_DIR)/final
LAYOUT_INPUTS = LAYOUT_ODB=$(FINAL_DIR)/6_final.odb LAYOUT_SPEF=$(FINAL_DIR)/6_final.spef \
                LAYOUT_CHECK_LOGS=$(BUILD_DIR)/layout_checks
.PHONY: own-checks own-checks-selftest scan-sim scan-sim-selftest gray-bus-report clock-tree-report \
        utilization-check no-topmetal2 layout-checks-selftest four-state four-state-selftest

scan-sim: $(FINAL_DIR)/6_final.odb
	bash scripts/scan_shift_sim.sh $(FINAL_DIR)/6_final.v $(BUILD_DIR)/reports/scan_chains.rpt 2>&1 | tee $(BUILD_DIR)/logs/scan_shift_sim.log

scan-sim-selftest: $(FINAL_DIR)/6_final.odb
	bash scripts/scan_shift_selftest.sh $(FINAL_DIR)/6_final.v 7 $(BUILD_DIR)/reports/scan_chains.rpt 2>&1 | tee $(BUILD_DIR)/logs/scan_shift_selftest.log

gray-bus-report: $(FINAL_DIR)/6_final.odb
	$(LAYOUT_INPUTS) bash scripts/layout_corners.sh gray_bus_report

clock-tree-report: $(FINAL_DIR)/6_final.odb
	$(LAYOUT_INPUTS) bash scripts/layout_corners.sh clock_tree_report

utilization-check: $(BUILD_DIR)/6_detail_place.odb $(FINAL_DIR)/6_final.odb
	LAYOUT_ODB=$(BUILD_DIR)/6_detail_place.odb $(OPENROAD) scripts/utilization_check.tcl
	LAYOUT_ODB=$(FINAL_DIR)/6_final.odb $(OPENROAD) scripts/utilization_check.tcl

no-topmetal2: $(FINAL_DIR)/6_final.gds
	$(PYTHON_EXE) scripts/no_topmetal2.py $<

# Strict antenna check of the stream, with the macros' own metal and gates, and its self-test on a
# small spoiled layout of the kit's cells
.PHONY: antenna-strict antenna-strict-selftest
antenna-strict: $(FINAL_DIR)/6_final.gds
	bash scripts/antenna_strict.sh $< $(BUILD_DIR)/antenna_strict dmap 2>&1 | tee $(BUILD_DIR)/logs/antenna_strict.log

antenna-strict-selftest:
	mkdir -p $(BUILD_DIR)/logs
	PYTHON_EXE=$(PYTHON_EXE) bash scripts/antenna_strict_selftest.sh $(BUILD_DIR)/antenna_strict_selftest 2>&1 \
	    | tee $(BUILD_DIR)/logs/antenna_strict_selftest.log

layout-checks-selftest: $(FINAL_DIR)/6_final.odb
	SELFTEST_ODB=$< $(LAYOUT_INPUTS) PYTHON_EXE=$(PYTHON_EXE) bash scripts/layout_checks_selftest.sh

four-state:
	bash scripts/four_state_sim.sh

four-state-selftest:
	bash scripts/four_state_selftest.sh

own-checks:
	bash scripts/own_checks.sh own-checks

own-checks-selftest:
	bash scripts/own_checks.sh own-checks-selftest

# Full sign-off: the layout from a clean build, the signoff command and every own check
# The checks of the RTL run beside the flow, on up to 6 threads.
.PHONY: signoff
signoff:
	WORKLOAD_JOBS=3 LOST_MARKER_JOBS=3 bash scripts/own_checks.sh rtl & rtl=$$!; \
	status=0; $(MAKE) --no-print-directory gds views || status=1; \
	[ $$status -ne 0 ] || bash scripts/own_checks.sh signoff || status=1; \
	wait $$rtl || status=1; \
	cat $(BUILD_DIR)/logs/own_checks_rtl.txt; \
	exit $$status

# Layout picture of the routed design (doc/images/layout.png is committed, made by this target)
.PHONY: picture
picture: $(BUILD_DIR)/final/6_final.odb
	DATABASE=$< OUTLINES=$(BUILD_DIR)/outlines.txt $(OPENROAD) scripts/layout_picture.tcl
	python3 scripts/layout_picture.py $(BUILD_DIR)/outlines.txt doc/images/layout.png

# Long sustained workload on the RTL and on a netlist, and its check on spoiled inputs
WORKLOAD_NETLIST ?= $(FINAL_DIR)/6_final.v
WORKLOAD_DIR ?= build/workload_long
export WORKLOAD_DIR
.PHONY: workload-long workload-long-netlist workload-long-selftest workload-seeds workload-seeds-netlist \
        workload-seeds-selftest lost-marker-seeds lane-occupancy lane-occupancy-selftest

workload-long:
	bash scripts/workload_long.sh rtl

workload-long-netlist:
	bash scripts/workload_long.sh netlist $(WORKLOAD_NETLIST)

workload-long-selftest:
	bash scripts/workload_long_selftest.sh

# The long workload at seeds 1 to 25 (WORKLOAD_SEEDS) on the RTL, WORKLOAD_JOBS at a time on 2 threads each
workload-seeds:
	bash scripts/workload_seeds.sh rtl

# The same, then the netlist at the three worst seeds of the RTL
workload-seeds-netlist:
	WORKLOAD_NETLIST=$(WORKLOAD_NETLIST) bash scripts/workload_seeds.sh netlist

# lost_marker at bench seeds 1 to 25 (LOST_MARKER_SEEDS)
lost-marker-seeds:
	bash scripts/lost_marker_seeds.sh

# Judgement of both sweeps on prepared logs
workload-seeds-selftest:
	bash scripts/workload_seeds_selftest.sh

# Lane-buffer peaks of the seed sweep against an ideal time-ordered merge, and its self-test
lane-occupancy:
	python3 scripts/lane_occupancy.py --sweep $(WORKLOAD_DIR)/seeds

lane-occupancy-selftest:
	OCCUPANCY_SCRATCH=build/lane_occupancy_selftest bash scripts/lane_occupancy_selftest.sh $(WORKLOAD_DIR)/rtl

# Synchronizer flip-flop metastability at the slow corner and the MTBF table of the plan (ngspice)
.PHONY: sync-mtbf
sync-mtbf:
	bash scripts/sync_mtbf.sh

# The same table from the resolution times that gray-bus-report measured on the final layout
.PHONY: sync-mtbf-layout sync-mtbf-layout-selftest
sync-mtbf-layout:
	python3 scripts/sync_mtbf_table.py --measured $(BUILD_DIR)/layout_checks/sync_resolution_slow.txt

# The same on the measured figures with one write pointer synchronizer cut to 0.2 ns of resolution
sync-mtbf-layout-selftest:
	mkdir -p $(BUILD_DIR)/layout_checks_selftest
	sed 's/^\(synchronizer u_lane_buffer0.u_write_sync [a-z_0-9]* [0-9]*\) .*/\1 0.2/' \
	    $(BUILD_DIR)/layout_checks/sync_resolution_slow.txt > $(BUILD_DIR)/layout_checks_selftest/sync_resolution_cut.txt
	if python3 scripts/sync_mtbf_table.py --measured $(BUILD_DIR)/layout_checks_selftest/sync_resolution_cut.txt \
	    > $(BUILD_DIR)/layout_checks_selftest/sync_mtbf_cut.log 2>&1; then \
	  echo "FAIL: the MTBF check passed a 0.2 ns resolution time"; exit 1; fi
	grep "SYNC MTBF FAIL" $(BUILD_DIR)/layout_checks_selftest/sync_mtbf_cut.log

# Equivalence of the scorer with its bank-A word-0 read forced on (a surviving mutant), and its self-test
.PHONY: scorer-equivalence scorer-equivalence-selftest
scorer-equivalence:
	bash scripts/scorer_read_equivalence.sh --out build/scorer_read_equivalence

scorer-equivalence-selftest:
	if bash scripts/scorer_read_equivalence.sh --selftest --out build/scorer_read_equivalence_selftest; then \
	  echo "FAIL: the proof passed with the read forced off"; exit 1; fi
	echo "The proof fails with the read forced off, as it must"

# Equivalence of the update engine with the log table's read enable held high (a mutant), and its self-test
.PHONY: log-table-equivalence log-table-equivalence-selftest
log-table-equivalence:
	bash scripts/log_table_write_equivalence.sh --out build/log_table_write_equivalence

log-table-equivalence-selftest:
	if bash scripts/log_table_write_equivalence.sh --selftest --out build/log_table_write_equivalence_selftest; then \
	  echo "FAIL: the proof passed with the read enable held low"; exit 1; fi
	echo "The proof fails with the read enable held low, as it must"

# Proofs of the merge's window rule: expiry across the wrap, and no expiry on a cleared time stamp
.PHONY: merge-proofs merge-proofs-selftest reg-port-reset reg-port-reset-selftest selftest-patch
merge-proofs:
	EXPIRY_CHECK_DIR=build/merge_proofs/expiry_window bash scripts/expiry_window.sh
	STALE_CHECK_DIR=build/merge_proofs/stale_stamp bash scripts/stale_stamp.sh

# Register port split at a core reset, over reg_clk phases
reg-port-reset:
	bash scripts/reg_port_reset.sh --out build/reg_port_reset

# The merge and register port of release 1.4, before review rows D8 to D10, as the spoiled input
# scripts/release_1_4_rtl.patch turns the two files of this tree into release 1.4's, and this
# target writes it again after either file changes.
SELFTEST_RTL = build/rtl_checks_selftest/tree
selftest-patch:
	{ echo "Generated by make selftest-patch from the release 1.4 record (0689f3b); do not edit"; \
	  git diff HEAD 0689f3b -- rtl/event_merge.sv rtl/reg_port.sv; } > scripts/release_1_4_rtl.patch

$(SELFTEST_RTL)/rtl/event_merge.sv: rtl/event_merge.sv rtl/reg_port.sv scripts/release_1_4_rtl.patch
	rm -rf $(SELFTEST_RTL)
	mkdir -p $(SELFTEST_RTL)
	cp -r rtl $(SELFTEST_RTL)/
	patch -p1 --no-backup-if-mismatch -d $(SELFTEST_RTL) < scripts/release_1_4_rtl.patch

merge-proofs-selftest: $(SELFTEST_RTL)/rtl/event_merge.sv
	status=0; EXPIRY_CHECK_DIR=build/rtl_checks_selftest/expiry_window bash scripts/expiry_window.sh \
	    $(SELFTEST_RTL)/rtl/event_merge.sv || status=$$?; \
	  [ $$status -eq 1 ] || { echo "FAIL: the expiry proof gave status $$status on release 1.4's merge"; exit 1; }
	status=0; STALE_CHECK_DIR=build/rtl_checks_selftest/stale_stamp bash scripts/stale_stamp.sh \
	    $(SELFTEST_RTL)/rtl/event_merge.sv || status=$$?; \
	  [ $$status -eq 1 ] || { echo "FAIL: the stale-stamp proof gave status $$status on release 1.4's merge"; exit 1; }
	echo "Both proofs fail on release 1.4's merge, as they must"

reg-port-reset-selftest: $(SELFTEST_RTL)/rtl/event_merge.sv
	if bash scripts/reg_port_reset.sh --root $(SELFTEST_RTL) --out build/rtl_checks_selftest/reg_port_reset \
	    > build/rtl_checks_selftest/reg_port_reset.log 2>&1; then \
	  echo "FAIL: the register port bench passed release 1.4's port"; exit 1; fi
	grep -q "took effect 2 times" build/rtl_checks_selftest/reg_port_reset.log
	echo "The register port bench fails on release 1.4's port, as it must"
