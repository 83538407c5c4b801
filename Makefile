SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
export BLOCK_DIR = $(BUILD_DIR)/$(DESIGN_NAME)
export FLOW_DIR = $(CURDIR)/flow
export FLOW_SDC = $(CURDIR)/constraints/flow.sdc
export TMPDIR ?= /tmp

ORFS_WORK = $(BLOCK_DIR)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/base
LOGS = $(BLOCK_DIR)/logs
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

# content stamps
# A stage depends on the stamps of its sources, and a stamp is rewritten only when the file's hash
# changes, so that a checkout or a copy that touches dates alone redoes nothing. A new stamp is dated
# at the epoch for the same reason.
STAMPS = $(BLOCK_DIR)/stamps
stamp = $(addprefix $(STAMPS)/,$(addsuffix .sha,$(patsubst $(CURDIR)/%,%,$(abspath $(1)))))

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(dir $@)
	@if [ ! -f $@ ]; then sha256sum $* > $@; touch -d @0 $@; \
	elif ! sha256sum $* | cmp -s - $@; then sha256sum $* > $@; fi

FORCE:

# The stages read the flow's own SDC, which sources the common part. The mode SDCs serve sign-off,
# the checks and the hand-off views.
CONSTRAINTS = constraints/flow.sdc constraints/common.sdc constraints/grade.sdc
LOAD = $(call stamp,flow/load.tcl flow/config.mk $(CONSTRAINTS))

.PHONY: all views synth floorplan place ci-flow check-floorplan report-place report-grt-antennas picture clock-insertion tree-trial \
  cts route eco-check final gds layout-picture views-handoff signoff clean

all: final

# run-time copies of the SRAM views
views: $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)

$(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS) &: $(call stamp,scripts/prepare_views.py)
	python3 scripts/prepare_views.py --out $(VIEWS_DIR)

# synthesis in ORFS
synth: $(BLOCK_DIR)/synth.v

$(BLOCK_DIR)/synth.v: $(call stamp,$(VERILOG_FILES) flow/config.mk flow/synth_names.tcl flow/write_copy_map.v constraints/flow.sdc) $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS) | $(LOGS)
	# ORFS judges its results by date alone, so it starts from an empty folder
	rm -rf $(ORFS_WORK)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NAME)/base/synth_stat.txt $(LOGS)/synth_stat.txt

$(LOGS):
	mkdir -p $@

# floorplan: macros, channels and pins, then taps and grid, then scan flops
floorplan: $(BLOCK_DIR)/2_floorplan.odb

$(BLOCK_DIR)/2_1_floorplan.odb: $(BLOCK_DIR)/synth.v $(call stamp,flow/floorplan.tcl) $(LOAD) | $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_1_floorplan.log

$(BLOCK_DIR)/2_2_power.odb: $(BLOCK_DIR)/2_1_floorplan.odb $(call stamp,flow/power.tcl) $(LOAD)
	$(OPENROAD) flow/power.tcl 2>&1 | tee $(LOGS)/2_2_power.log

$(BLOCK_DIR)/2_floorplan.odb: $(BLOCK_DIR)/2_2_power.odb $(call stamp,flow/scan.tcl) $(LOAD)
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/2_3_scan.log

# placement, with the scan chains stitched again in placement order
place: $(BLOCK_DIR)/3_place.odb

$(BLOCK_DIR)/3_1_global_place.odb: $(BLOCK_DIR)/2_floorplan.odb $(call stamp,flow/global_place.tcl) $(LOAD)
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/3_1_global_place.log

$(BLOCK_DIR)/3_place.odb: $(BLOCK_DIR)/3_1_global_place.odb $(call stamp,flow/place.tcl) $(LOAD)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/3_2_place.log

# clock tree: the designed tree, then repair with propagated clocks
cts: $(BLOCK_DIR)/4_cts.odb

$(BLOCK_DIR)/4_1_tree.odb: $(BLOCK_DIR)/3_place.odb $(call stamp,flow/cts.tcl flow/gate_phase.tcl) $(LOAD)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_1_tree.log

$(BLOCK_DIR)/4_2_setup.odb: $(BLOCK_DIR)/4_1_tree.odb $(call stamp,flow/cts_repair.tcl flow/cts_trim.tcl) $(LOAD)
	LOAD_CORNERS=slow $(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(LOGS)/4_2_setup.log

# hold in hr with scan free (the flow SDC), then in lr
$(BLOCK_DIR)/4_3_hold.odb: $(BLOCK_DIR)/4_2_setup.odb $(call stamp,flow/hold.tcl) $(LOAD)
	HOLD_SOURCE=4_2_setup HOLD_TARGET=4_3_hold LOAD_CORNERS=fast $(OPENROAD) flow/hold.tcl 2>&1 | tee $(LOGS)/4_3_hold.log

$(BLOCK_DIR)/4_cts.odb: $(BLOCK_DIR)/4_3_hold.odb $(call stamp,flow/hold.tcl constraints/lr.sdc) $(LOAD)
	HOLD_SOURCE=4_3_hold HOLD_TARGET=4_cts FLOW_SDC=$(CURDIR)/constraints/lr.sdc LOAD_CORNERS=fast \
	  $(OPENROAD) flow/hold.tcl 2>&1 | tee $(LOGS)/4_4_hold_lr.log

# routing on met1 to met4
route: $(BLOCK_DIR)/5_2_route.odb

$(BLOCK_DIR)/5_1_global_route.odb: $(BLOCK_DIR)/4_cts.odb $(call stamp,flow/global_route.tcl flow/report_pipelines.tcl) $(LOAD)
	LOAD_CORNERS=slow $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/5_1_global_route.log

# antenna estimate on the global routes, a report that changes nothing
report-grt-antennas: $(BLOCK_DIR)/5_1_global_route.odb $(call stamp,flow/grt_antennas.tcl) $(LOAD)
	LOAD_CORNERS=slow $(OPENROAD) flow/grt_antennas.tcl 2>&1 | tee $(LOGS)/5_1_antennas.log

$(BLOCK_DIR)/5_2_route.odb: $(BLOCK_DIR)/5_1_global_route.odb $(call stamp,flow/detail_route.tcl) $(LOAD)
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(LOGS)/5_2_detail_route.log

# last fixes on the routed database: slew, capacitance and setup at ss, then hold at ff
# Each session loads one corner and reads wires extracted at that corner's end of the kit's rules.
$(BLOCK_DIR)/%_slow.spef: $(BLOCK_DIR)/%.odb $(call stamp,flow/eco_extract.tcl) $(LOAD)
	ECO_SOURCE=$* LOAD_CORNERS=slow $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(LOGS)/$*_extract_slow.log

$(BLOCK_DIR)/%_fast.spef: $(BLOCK_DIR)/%.odb $(call stamp,flow/eco_extract.tcl) $(LOAD)
	ECO_SOURCE=$* LOAD_CORNERS=fast $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(LOGS)/$*_extract_fast.log

$(BLOCK_DIR)/5_3_1_setup.odb: $(BLOCK_DIR)/5_2_route.odb $(BLOCK_DIR)/5_2_route_slow.spef $(call stamp,flow/eco.tcl flow/eco_setup.tcl) $(LOAD)
	LOAD_CORNERS=slow $(OPENROAD) flow/eco_setup.tcl 2>&1 | tee $(LOGS)/5_3_1_setup.log

# hold in hr with scan free (the flow SDC), then in lr
$(BLOCK_DIR)/5_3_2_hold.odb: $(BLOCK_DIR)/5_3_1_setup.odb $(BLOCK_DIR)/5_3_1_setup_fast.spef $(call stamp,flow/eco.tcl flow/eco_hold.tcl) $(LOAD)
	ECO_SOURCE=5_3_1_setup ECO_TARGET=5_3_2_hold LOAD_CORNERS=fast $(OPENROAD) flow/eco_hold.tcl 2>&1 | tee $(LOGS)/5_3_2_hold.log

$(BLOCK_DIR)/5_3_eco.odb: $(BLOCK_DIR)/5_3_2_hold.odb $(BLOCK_DIR)/5_3_2_hold_fast.spef $(call stamp,flow/eco.tcl flow/eco_hold.tcl constraints/lr.sdc) $(LOAD)
	ECO_SOURCE=5_3_2_hold ECO_TARGET=5_3_eco FLOW_SDC=$(CURDIR)/constraints/lr.sdc LOAD_CORNERS=fast \
	  $(OPENROAD) flow/eco_hold.tcl 2>&1 | tee $(LOGS)/5_3_3_hold_lr.log

eco-check: $(BLOCK_DIR)/5_3_eco_slow.spef $(BLOCK_DIR)/5_3_eco_fast.spef $(call stamp,flow/eco_check.tcl) $(LOAD)
	ECO_SOURCE=5_3_eco LOAD_CORNERS=slow $(OPENROAD) flow/eco_check.tcl 2>&1 | tee $(LOGS)/5_3_eco_check_slow.log
	ECO_SOURCE=5_3_eco LOAD_CORNERS=fast $(OPENROAD) flow/eco_check.tcl 2>&1 | tee $(LOGS)/5_3_eco_check_fast.log

final: $(BLOCK_DIR)/final.gds

# nets that an earlier stage left without wires, routed
$(BLOCK_DIR)/5_3_4_opens.odb: $(BLOCK_DIR)/5_3_eco.odb $(call stamp,flow/eco.tcl flow/eco_opens.tcl) $(LOAD)
	LOAD_CORNERS=slow $(OPENROAD) flow/eco_opens.tcl 2>&1 | tee $(LOGS)/5_3_4_opens.log

# slew and capacitance once more at ss, after the last antenna diodes
$(BLOCK_DIR)/5_3_5_slew.odb: $(BLOCK_DIR)/5_3_4_opens.odb $(BLOCK_DIR)/5_3_4_opens_slow.spef $(call stamp,flow/eco.tcl flow/eco_slew.tcl) $(LOAD)
	LOAD_CORNERS=slow $(OPENROAD) flow/eco_slew.tcl 2>&1 | tee $(LOGS)/5_3_5_slew.log

# hold at ff once more, since the slew repair at ss may resize a hold ECO's delay cell
# On the fifth pass it made hold49940 a buf_2, and m_axis_tdata[1] then missed its external
# hold by 0.08 ns at ff in every mode.
$(BLOCK_DIR)/5_3_6_hold.odb: $(BLOCK_DIR)/5_3_5_slew.odb $(BLOCK_DIR)/5_3_5_slew_fast.spef $(call stamp,flow/eco.tcl flow/eco_hold.tcl) $(LOAD)
	ECO_SOURCE=5_3_5_slew ECO_TARGET=5_3_6_hold LOAD_CORNERS=fast $(OPENROAD) flow/eco_hold.tcl 2>&1 | tee $(LOGS)/5_3_6_hold.log

# slew at ss once more, on the hold stage's wires, which can lengthen a net that the slew stage passed
$(BLOCK_DIR)/5_3_7_slew.odb: $(BLOCK_DIR)/5_3_6_hold.odb $(BLOCK_DIR)/5_3_6_hold_slow.spef \
  $(call stamp,flow/eco.tcl flow/eco_slew_last.tcl flow/slew_repeaters.tcl) $(LOAD)
	LOAD_CORNERS=slow $(OPENROAD) flow/eco_slew_last.tcl 2>&1 | tee $(LOGS)/5_3_7_slew.log

# skew at ss on the routed tree, by a drive step on the earliest column's inverters
$(BLOCK_DIR)/5_3_8_skew.odb: $(BLOCK_DIR)/5_3_7_slew.odb $(BLOCK_DIR)/5_3_7_slew_slow.spef $(call stamp,flow/eco.tcl flow/eco_skew.tcl) $(LOAD)
	LOAD_CORNERS=slow $(OPENROAD) flow/eco_skew.tcl 2>&1 | tee $(LOGS)/5_3_8_skew.log

$(BLOCK_DIR)/final.odb $(BLOCK_DIR)/final.def $(BLOCK_DIR)/final.v &: $(BLOCK_DIR)/5_3_8_skew.odb $(call stamp,flow/final.tcl) $(LOAD)
	FINAL_SOURCE=5_3_8_skew.odb $(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/6_final.log

# GDS streamed by KLayout from the final DEF, with the cells' and the SRAM's layouts
GDS_FILES = $(wildcard $(PLATFORM_DIR)/gds/*.gds) $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds
KLAYOUT_TECH = $(BLOCK_DIR)/klayout.lyt

$(KLAYOUT_TECH): $(ADDITIONAL_LEFS)
	cp $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(BLOCK_DIR)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/$(PLATFORM).lyt \
	  --output $@ --lef-files $(BLOCK_DIR)/klayout_tech.lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(ADDITIONAL_LEFS) \
	  --reference-dir $(BLOCK_DIR) --map-files $(wildcard $(PLATFORM_DIR)/*map)

gds: $(BLOCK_DIR)/final.gds

# picture of the final GDS, copied to runs/layout.png for the README
layout-picture: $(BLOCK_DIR)/final.gds $(call stamp,scripts/layout_picture.py)
	klayout -zz -rd gds=$< -rd lyp=$(PLATFORM_DIR)/$(PLATFORM).lyp -rd out=$(BLOCK_DIR)/layout.png -r scripts/layout_picture.py

$(BLOCK_DIR)/final.gds: $(BLOCK_DIR)/final.def $(KLAYOUT_TECH)
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(BLOCK_DIR)/final.def -rd in_files="$(GDS_FILES)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/6_gds.log
	! grep -i "warning.*via\|error" $(LOGS)/6_gds.log

# continuous integration: through global placement, then the flow's own checks in every mode
# check.tcl fails on an unconstrained endpoint, an illegal macro or an unconnected supply pin, and
# the grep fails on a constraint that matched nothing.
CHECK_MODES = flow hr lr shift

ci-flow: $(foreach mode,$(CHECK_MODES),$(LOGS)/check_$(mode).log)

$(LOGS)/check_%.log: $(BLOCK_DIR)/3_1_global_place.odb constraints/%.sdc $(call stamp,flow/check.tcl) $(LOAD)
	CHECK_DB=$< FLOW_SDC=$(CURDIR)/constraints/$*.sdc $(OPENROAD) flow/check.tcl 2>&1 | tee $@.tmp
	! grep -E "STA-[0-9]+\] .*(not found|no valid objects)" $@.tmp
	mv $@.tmp $@

check-floorplan: $(BLOCK_DIR)/3_1_global_place.odb
	openroad -python -exit scripts/check_floorplan.py $< flow/config.mk 2>&1 | tee $(LOGS)/check_floorplan.log

# placed timing in the high-rate mode, and a picture of the placement
report-place: $(BLOCK_DIR)/3_place.odb
	REPORT_DB=$< FLOW_SDC=$(CURDIR)/constraints/hr.sdc $(OPENROAD) flow/report.tcl 2>&1 | tee $(LOGS)/3_place_hr.rpt

# failing setup endpoints at ss by start and end unit, with their depth, in every mode
ENDPOINT_DB ?= $(BLOCK_DIR)/3_place.odb
ENDPOINT_MODES ?= hr lr shift

.PHONY: endpoint-table
endpoint-table: $(ENDPOINT_DB) $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS) $(call stamp,scripts/endpoint_table.tcl constraints/grade.sdc \
    constraints/hr.sdc constraints/lr.sdc constraints/shift.sdc) $(LOAD) | $(LOGS)
	status=0; pids=""; \
	for mode in $(ENDPOINT_MODES); do \
	  ENDPOINT_DB=$< FLOW_SDC=$(CURDIR)/constraints/$$mode.sdc $(OPENROAD) scripts/endpoint_table.tcl \
	    > $(LOGS)/endpoints_$(HR_PERIOD)_$(basename $(notdir $(ENDPOINT_DB)))_$$mode.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in $(ENDPOINT_MODES); do \
	  echo "$$mode:"; grep '^endpoint_table: ' $(LOGS)/endpoints_$(HR_PERIOD)_$(basename $(notdir $(ENDPOINT_DB)))_$$mode.log | head -30 || status=1; \
	done; \
	exit $$status

picture: $(BLOCK_DIR)/3_place.odb
	PICTURE_DB=$< PICTURE=$(BLOCK_DIR)/3_place.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

# insertion delay and skew of clk_acq from clk_hr in hr and from clk_lr in lr, at every corner
INSERTION_DB ?= $(BLOCK_DIR)/4_cts.odb

INSERTION_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
INSERTION_MODES ?= hr lr
INSERTION_LOG ?= $(LOGS)/clock_insertion
INSERTION_IDEAL_PIN ?= 0

# the corners of a mode side by side
clock-insertion: $(INSERTION_DB)
	status=0; \
	for mode in $(INSERTION_MODES); do \
	  pids=""; \
	  for corner in $(INSERTION_CORNERS); do \
	    INSERTION_DB=$< INSERTION_CORNER=$$corner INSERTION_IDEAL_PIN=$(INSERTION_IDEAL_PIN) FLOW_SDC=$(CURDIR)/constraints/$$mode.sdc \
	      $(OPENROAD) scripts/clock_insertion.tcl > $(INSERTION_LOG)_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  for corner in $(INSERTION_CORNERS); do \
	    echo "$$mode: $$(grep '^clock_insertion: ' $(INSERTION_LOG)_$${mode}_$$corner.log | tail -2 | head -1)"; \
	  done; \
	done; \
	exit $$status

# the clock spine's nets at ss on a routed layout: register arrivals below each spine load and
# every spine pin's slew (a report; it judges nothing)
SPINE_DB ?= $(BLOCK_DIR)/final.odb
SPINE_SPEF ?= $(BLOCK_DIR)/handoff/$(DESIGN_NAME)_ss_100C_1v60.spef
SPINE_SDC ?= $(BLOCK_DIR)/handoff/$(DESIGN_NAME)_lr.sdc

.PHONY: spine-report
spine-report: $(SPINE_DB) $(ADDITIONAL_LIBS) | $(LOGS)
	SPINE_DB=$(SPINE_DB) SPINE_SPEF=$(SPINE_SPEF) SPINE_SDC=$(SPINE_SDC) \
	  $(OPENROAD) scripts/spine_report.tcl 2>&1 | tee $(LOGS)/spine_report.log; exit $${PIPESTATUS[0]}

# trial of the tree stage with stand-in clock gates, on a placement of the ungated RTL
# TRIAL_PLACE names that placement (release 1.1's 3_place.odb); insertion and skew at ss in hr and lr
TRIAL_DIR = $(BLOCK_DIR)/tree_trial

tree-trial: $(call stamp,scripts/tree_trial_gates.tcl scripts/tree_trial_trim.tcl flow/cts.tcl flow/gate_phase.tcl flow/cts_trim.tcl) $(LOAD) | $(LOGS)
	mkdir -p $(TRIAL_DIR)/logs
	TRIAL_PLACE=$(TRIAL_PLACE) TRIAL_DIR=$(TRIAL_DIR) $(OPENROAD) scripts/tree_trial_gates.tcl 2>&1 | tee $(TRIAL_DIR)/logs/gates.log
	BLOCK_DIR=$(TRIAL_DIR) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(TRIAL_DIR)/logs/4_1_tree.log
	BLOCK_DIR=$(TRIAL_DIR) LOAD_CORNERS=slow $(OPENROAD) scripts/tree_trial_trim.tcl 2>&1 | tee $(TRIAL_DIR)/logs/trim.log
	$(MAKE) --no-print-directory clock-insertion INSERTION_DB=$(TRIAL_DIR)/4_1_tree.odb INSERTION_CORNERS=ss_100C_1v60 \
	  INSERTION_LOG=$(TRIAL_DIR)/logs/insertion_tree
	$(MAKE) --no-print-directory clock-insertion INSERTION_DB=$(TRIAL_DIR)/4_1_trim.odb INSERTION_CORNERS=ss_100C_1v60 \
	  INSERTION_LOG=$(TRIAL_DIR)/logs/insertion_trim

# hand-off views: abstract and netlist, a model, parasitics and delays at each corner, the constraints of each mode
HANDOFF_DB ?= $(BLOCK_DIR)/final.odb
HANDOFF_DIR = $(BLOCK_DIR)/handoff
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES = hr lr shift
HANDOFF_VIEWS = $(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_DIR)/$(DESIGN_NAME).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).lib $(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(mode).sdc $(HANDOFF_DIR)/$(DESIGN_NAME)_100mhz_$(mode).sdc)

# The check holds every view to the final DEF and GDS, and each model's clock insertion to the
# insertion script's figures on the final database, read from an ideal edge at the pins as the
# models are.
INSERTION_REPORTS = $(foreach kind,final_insertion final_insertion_pin,\
  $(foreach mode,hr lr,$(foreach corner,$(HANDOFF_CORNERS),$(LOGS)/$(kind)_$(mode)_$(corner).log)))

views-handoff: $(HANDOFF_VIEWS) $(BLOCK_DIR)/final.gds $(INSERTION_REPORTS) $(call stamp,scripts/check_views.py)
	cp $(BLOCK_DIR)/final.gds $(HANDOFF_DIR)/$(DESIGN_NAME).gds
	python3 scripts/check_views.py $(HANDOFF_DIR) --def $(BLOCK_DIR)/final.def --gds $(BLOCK_DIR)/final.gds \
	  --insertion $(LOGS) 2>&1 | tee $(LOGS)/check_views.log

# The insertion script exits 1 where a figure is over its limit, which make signoff reports. Its
# status is ignored here, and the view check fails on a log without a figure. The database is up
# to date by now, so the inner make is told not to remake it.
$(INSERTION_REPORTS) &: $(HANDOFF_DB) $(call stamp,scripts/clock_insertion.tcl constraints/hr.sdc constraints/lr.sdc constraints/common.sdc) \
    $(ADDITIONAL_LIBS) | $(LOGS)
	-$(MAKE) --no-print-directory -o $< clock-insertion INSERTION_DB=$< INSERTION_LOG=$(LOGS)/final_insertion
	-$(MAKE) --no-print-directory -o $< clock-insertion INSERTION_DB=$< INSERTION_LOG=$(LOGS)/final_insertion_pin INSERTION_IDEAL_PIN=1

$(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_DIR)/$(DESIGN_NAME).v &: $(HANDOFF_DB) $(call stamp,flow/views_layout.tcl) | $(LOGS)
	VIEWS_DB=$< VIEWS_OUT=$(HANDOFF_DIR) $(OPENROAD) flow/views_layout.tcl 2>&1 | tee $(LOGS)/views_layout.log

# one session for each corner, with that corner's libraries alone
$(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib $(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef $(HANDOFF_DIR)/$(DESIGN_NAME)_%.sdf: $(HANDOFF_DB) \
    $(call stamp,flow/views_corner.tcl constraints/hr.sdc constraints/common.sdc) $(ADDITIONAL_LIBS) | $(LOGS)
	VIEWS_DB=$< VIEWS_OUT=$(HANDOFF_DIR) VIEWS_CORNER=$* $(OPENROAD) flow/views_corner.tcl 2>&1 | tee $(LOGS)/views_$*.log
	! grep -E "STA-[0-9]+\] .*(not found|no valid objects)" $(LOGS)/views_$*.log

# The mode SDCs' stamps are named only through this pattern rule, so make would delete them as
# intermediate files and write the SDCs again on every run.
.SECONDARY: $(call stamp,$(foreach mode,$(HANDOFF_MODES),constraints/$(mode).sdc))

# the constraints of each mode at each speed grade: 12.0 ns at 83.33 MHz, 10.0 ns at 100 MHz
$(HANDOFF_DIR)/$(DESIGN_NAME)_%.sdc: $(HANDOFF_DB) $(call stamp,flow/views_sdc.tcl flow/config.mk constraints/%.sdc constraints/common.sdc \
    constraints/grade.sdc) $(HANDOFF_DIR)/$(DESIGN_NAME)_ss_100C_1v60.spef $(HANDOFF_DIR)/$(DESIGN_NAME)_ff_n40C_1v95.spef | $(LOGS)
	HR_PERIOD=12.0 VIEWS_GRADE= VIEWS_DB=$< VIEWS_OUT=$(HANDOFF_DIR) VIEWS_MODE=$* $(OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(LOGS)/views_$*.log
	! grep -E "STA-[0-9]+\] .*(not found|no valid objects)" $(LOGS)/views_$*.log

$(HANDOFF_DIR)/$(DESIGN_NAME)_100mhz_%.sdc: $(HANDOFF_DB) $(call stamp,flow/views_sdc.tcl flow/config.mk constraints/%.sdc constraints/common.sdc \
    constraints/grade.sdc) $(HANDOFF_DIR)/$(DESIGN_NAME)_ss_100C_1v60.spef $(HANDOFF_DIR)/$(DESIGN_NAME)_ff_n40C_1v95.spef | $(LOGS)
	HR_PERIOD=10.0 VIEWS_GRADE=_100mhz VIEWS_DB=$< VIEWS_OUT=$(HANDOFF_DIR) VIEWS_MODE=$* $(OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(LOGS)/views_100mhz_$*.log
	! grep -E "STA-[0-9]+\] .*(not found|no valid objects)" $(LOGS)/views_100mhz_$*.log

# sign-off: the command in every mode and corner, then the project's own checks on the final layout
# Every check runs even when an earlier one fails, and the target fails if any did.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=
OWN_BUILD = $(BLOCK_DIR)/own_checks
FINAL_NETLIST = $(HANDOFF_DIR)/$(DESIGN_NAME).v
SIGNOFF_NAME ?= $(DESIGN_NAME)
# The two grades' sign-off runs go one after the other. Side by side on 47 GB, the kernel's OOM
# killer ended one of them in two recorded attempts of release 1.3 (about 16 GB resident each).
# The project's checks that do not read the sign-off results run beside them, in the background
# with their own log, since they need a few GB and a few cores. The latency figures come from the
# sign-off benches, so they run last.
signoff: $(BLOCK_DIR)/final.gds views-handoff
	status=0; \
	( checks=0; \
	  $(MAKE) --no-print-directory own-checks || checks=1; \
	  $(MAKE) --no-print-directory rtl-checks || checks=1; \
	  exit $$checks ) > $(LOGS)/checks.log 2>&1 & checks_pid=$$!; \
	signoff run signoff/shaula_acq.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) > $(LOGS)/signoff.log 2>&1 || status=1; \
	signoff run signoff/shaula_acq_100mhz.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) > $(LOGS)/signoff_100mhz.log 2>&1 || status=1; \
	cat $(LOGS)/signoff.log $(LOGS)/signoff_100mhz.log; \
	wait $$checks_pid || status=1; \
	cat $(LOGS)/checks.log; \
	python3 scripts/latency_figures.py build/signoff/$(SIGNOFF_NAME)/bench signoff/$(DESIGN_NAME).limits.toml 2>&1 | tee $(LOGS)/latency.log || status=1; \
	python3 scripts/latency_figures.py build/signoff/$(SIGNOFF_NAME)_100mhz/bench signoff/$(DESIGN_NAME)_100mhz.limits.toml 2>&1 | tee $(LOGS)/latency_100mhz.log || status=1; \
	exit $$status

# the checks of the RTL alone that make signoff runs
.PHONY: rtl-checks
rtl-checks: | $(LOGS)
	mkdir -p $(OWN_BUILD)
	status=0; \
	python3 tests/write_copies/run_write_copies.py --jobs 3 --build $(OWN_BUILD)/write_copies 2>&1 | tee $(LOGS)/write_copies.log || status=1; \
	python3 tests/write_copies/run_write_copies.py --timeline --jobs 3 --build $(OWN_BUILD)/write_copies 2>&1 | tee $(LOGS)/timeline.log || status=1; \
	python3 tests/clock_gating/run_clock_gating.py --faults --jobs 4 --build $(OWN_BUILD)/clock_gating 2>&1 | tee $(LOGS)/clock_gating.log || status=1; \
	python3 tests/correlator/run_correlator.py --faults --jobs 2 --build $(OWN_BUILD)/correlator 2>&1 | tee $(LOGS)/correlator.log || status=1; \
	python3 tests/peak_replace/run_peak_replace.py --faults --jobs 2 --build $(OWN_BUILD)/peak_replace 2>&1 | tee $(LOGS)/peak_replace.log || status=1; \
	python3 tests/detector/run_detector.py --faults --jobs 2 --build $(OWN_BUILD)/detector 2>&1 | tee $(LOGS)/detector.log || status=1; \
	$(MAKE) --no-print-directory release-comparison || status=1; \
	exit $$status

# the project's own checks on the final layout in BLOCK_DIR
# make passes no -o to an inner make, so the insertion run is told again not to remake the final
# database.
.PHONY: own-checks
own-checks: $(BLOCK_DIR)/final.gds views-handoff
	mkdir -p $(OWN_BUILD)
	status=0; \
	$(MAKE) --no-print-directory -o $(BLOCK_DIR)/final.odb clock-insertion INSERTION_DB=$(BLOCK_DIR)/final.odb \
	  INSERTION_LOG=$(LOGS)/final_insertion || status=1; \
	python3 tests/clock_mux/run_switches.py --netlist $(FINAL_NETLIST) --sdf $(HANDOFF_DIR)/$(DESIGN_NAME)_ss_100C_1v60.sdf \
	  --sdf-value max --build $(OWN_BUILD)/switches_ss 2>&1 | tee $(LOGS)/switches_ss.log || status=1; \
	python3 tests/clock_mux/run_switches.py --netlist $(FINAL_NETLIST) --sdf $(HANDOFF_DIR)/$(DESIGN_NAME)_ff_n40C_1v95.sdf \
	  --sdf-value min --build $(OWN_BUILD)/switches_ff 2>&1 | tee $(LOGS)/switches_ff.log || status=1; \
	python3 tests/clock_mux/run_switches.py --netlist $(FINAL_NETLIST) --sdf $(HANDOFF_DIR)/$(DESIGN_NAME)_ss_100C_1v60.sdf \
	  --sdf-value max --exact-periods --build $(OWN_BUILD)/switches_ss_exact 2>&1 | tee $(LOGS)/switches_ss_exact.log || status=1; \
	python3 tests/clock_mux/run_switches.py --netlist $(FINAL_NETLIST) --sdf $(HANDOFF_DIR)/$(DESIGN_NAME)_ff_n40C_1v95.sdf \
	  --sdf-value min --exact-periods --build $(OWN_BUILD)/switches_ff_exact 2>&1 | tee $(LOGS)/switches_ff_exact.log || status=1; \
	python3 tests/clock_mux/run_switches.py --netlist $(FINAL_NETLIST) --sdf $(HANDOFF_DIR)/$(DESIGN_NAME)_ss_100C_1v60.sdf \
	  --sdf-value max --hr-period 10.0 --build $(OWN_BUILD)/switches_ss_10ns 2>&1 | tee $(LOGS)/switches_ss_10ns.log || status=1; \
	python3 tests/clock_mux/run_switches.py --netlist $(FINAL_NETLIST) --sdf $(HANDOFF_DIR)/$(DESIGN_NAME)_ff_n40C_1v95.sdf \
	  --sdf-value min --hr-period 10.0 --build $(OWN_BUILD)/switches_ff_10ns 2>&1 | tee $(LOGS)/switches_ff_10ns.log || status=1; \
	python3 tests/clock_mux/run_switches.py --netlist $(FINAL_NETLIST) --sdf $(HANDOFF_DIR)/$(DESIGN_NAME)_ss_100C_1v60.sdf \
	  --sdf-value max --hr-period 10.0 --exact-periods --build $(OWN_BUILD)/switches_ss_exact_10ns 2>&1 | tee $(LOGS)/switches_ss_exact_10ns.log || status=1; \
	python3 tests/clock_mux/run_switches.py --netlist $(FINAL_NETLIST) --sdf $(HANDOFF_DIR)/$(DESIGN_NAME)_ff_n40C_1v95.sdf \
	  --sdf-value min --hr-period 10.0 --exact-periods --build $(OWN_BUILD)/switches_ff_exact_10ns 2>&1 | tee $(LOGS)/switches_ff_exact_10ns.log || status=1; \
	python3 tests/scan_flush/run_flush.py --netlist $(FINAL_NETLIST) --build $(OWN_BUILD)/scan_flush 2>&1 | tee $(LOGS)/scan_flush.log || status=1; \
	python3 tests/scan_flush/run_scan_entry.py --netlist $(FINAL_NETLIST) --faults --jobs 4 --build $(OWN_BUILD)/scan_entry 2>&1 | tee $(LOGS)/scan_entry.log || status=1; \
	python3 tests/scan_flush/run_scan_exit.py --netlist $(FINAL_NETLIST) --build $(OWN_BUILD)/scan_exit 2>&1 | tee $(LOGS)/scan_exit.log || status=1; \
	python3 tests/reset_x/run_reset_x.py --netlist $(FINAL_NETLIST) --no-scan-out --build $(OWN_BUILD)/reset_x_hr 2>&1 | tee $(LOGS)/reset_x_hr.log || status=1; \
	python3 tests/reset_x/run_reset_x.py --netlist $(FINAL_NETLIST) --no-scan-out --rate-low 1 --build $(OWN_BUILD)/reset_x_lr 2>&1 | tee $(LOGS)/reset_x_lr.log || status=1; \
	HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD) flow/report_final_pipelines.tcl 2>&1 | tee $(LOGS)/pipelines_final.log || status=1; \
	exit $$status

# the RTL against the same RTL with its live clock gate held open, at every output port
# RELEASE_FAULT=window_first_position plants a fault in the gated copy, which must fail the run
RELEASE_FAULT ?=

.PHONY: release-comparison
release-comparison: | $(LOGS)
	python3 tests/release_comparison/run_release_comparison.py --jobs 4 --build $(BLOCK_DIR)/release_comparison \
	  $(if $(RELEASE_FAULT),--fault $(RELEASE_FAULT)) 2>&1 | tee $(LOGS)/release_comparison.log

# the peak detector's replace test against the specification's rule, with its planted faults
.PHONY: peak-replace
peak-replace: | $(LOGS)
	python3 tests/peak_replace/run_peak_replace.py --faults --jobs 2 --build $(BLOCK_DIR)/peak_replace 2>&1 | tee $(LOGS)/peak_replace.log

# power on the bench's workload by unit and by kind, from a gate-level run of the final netlist
# POWER_REFERENCE=<mW> fails the target when the total is more than POWER_TOLERANCE percent from it.
# POWER_GRADE=_100mhz runs the 100 MHz grade (clk_hr 10.0 ns, that grade's macro power).
POWER_DB ?= $(BLOCK_DIR)/final.odb
POWER_SPEF ?= $(HANDOFF_DIR)/$(DESIGN_NAME)_tt_025C_1v80.spef
POWER_GRADE ?=
POWER_PERIOD = $(if $(POWER_GRADE),10.0,12.0)
POWER_DIR ?= $(BLOCK_DIR)/power$(POWER_GRADE)
POWER_REFERENCE ?=
POWER_TOLERANCE ?= 1.0

.PHONY: power-breakdown
power-breakdown: $(POWER_DB) $(POWER_SPEF) $(ADDITIONAL_LIBS) | $(LOGS)
	python3 scripts/power_breakdown.py --odb $(POWER_DB) --spef $(POWER_SPEF) $(addprefix --lib ,$(ADDITIONAL_LIBS)) \
	  --limits signoff/$(DESIGN_NAME)$(POWER_GRADE).limits.toml --period $(POWER_PERIOD) \
	  --out $(POWER_DIR) --jobs $(NUM_CORES) $(if $(POWER_REFERENCE),--reference $(POWER_REFERENCE) --tolerance $(POWER_TOLERANCE)) \
	  2>&1 | tee $(LOGS)/power_breakdown$(POWER_GRADE).log

clean:
	rm -rf $(BLOCK_DIR)
