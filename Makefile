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
CONSTRAINTS = $(wildcard constraints/*.sdc)
LOAD = flow/load.tcl $(CONSTRAINTS)

.PHONY: all views synth floorplan place ci-flow check-floorplan report-place picture trial-cts clock-insertion cts route final views-handoff signoff clean

all: place

# run-time copies of the SRAM views
views: $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)

$(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS) &: scripts/prepare_views.py
	python3 scripts/prepare_views.py --out $(VIEWS_DIR)

# synthesis in ORFS
synth: $(BLOCK_DIR)/synth.v

$(BLOCK_DIR)/synth.v: $(VERILOG_FILES) flow/config.mk constraints/flow.sdc $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS) | $(LOGS)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NAME)/base/synth_stat.txt $(LOGS)/synth_stat.txt

$(LOGS):
	mkdir -p $@

# floorplan: macros, channels and pins, then taps and grid, then scan flops
floorplan: $(BLOCK_DIR)/2_floorplan.odb

$(BLOCK_DIR)/2_1_floorplan.odb: $(BLOCK_DIR)/synth.v flow/floorplan.tcl $(LOAD) | $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_1_floorplan.log

$(BLOCK_DIR)/2_2_power.odb: $(BLOCK_DIR)/2_1_floorplan.odb flow/power.tcl $(LOAD)
	$(OPENROAD) flow/power.tcl 2>&1 | tee $(LOGS)/2_2_power.log

$(BLOCK_DIR)/2_floorplan.odb: $(BLOCK_DIR)/2_2_power.odb flow/scan.tcl $(LOAD)
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/2_3_scan.log

# placement
place: $(BLOCK_DIR)/3_place.odb

$(BLOCK_DIR)/3_1_global_place.odb: $(BLOCK_DIR)/2_floorplan.odb flow/global_place.tcl $(LOAD)
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/3_1_global_place.log

$(BLOCK_DIR)/3_place.odb: $(BLOCK_DIR)/3_1_global_place.odb flow/place.tcl $(LOAD)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/3_2_place.log

# continuous integration: through global placement, then the flow's own checks in every mode
# check.tcl fails on an unconstrained endpoint, an illegal macro or an unconnected supply pin, and
# the grep fails on a constraint that matched nothing.
CHECK_MODES = flow hr lr shift

ci-flow: $(foreach mode,$(CHECK_MODES),$(LOGS)/check_$(mode).log)

$(LOGS)/check_%.log: $(BLOCK_DIR)/3_1_global_place.odb flow/check.tcl $(LOAD)
	CHECK_DB=$< FLOW_SDC=$(CURDIR)/constraints/$*.sdc $(OPENROAD) flow/check.tcl 2>&1 | tee $@.tmp
	! grep -E "STA-[0-9]+\] .*(not found|no valid objects)" $@.tmp
	mv $@.tmp $@

check-floorplan: $(BLOCK_DIR)/3_1_global_place.odb
	openroad -python -exit scripts/check_floorplan.py $< flow/config.mk 2>&1 | tee $(LOGS)/check_floorplan.log

# placed timing in the high-rate mode, and a picture of the placement
report-place: $(BLOCK_DIR)/3_place.odb
	REPORT_DB=$< FLOW_SDC=$(CURDIR)/constraints/hr.sdc $(OPENROAD) flow/report.tcl 2>&1 | tee $(LOGS)/3_place_hr.rpt

picture: $(BLOCK_DIR)/3_place.odb
	PICTURE_DB=$< PICTURE=$(BLOCK_DIR)/3_place.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

# trial clock tree with the stock builder, and its insertion delay and skew in hr and lr
trial-cts: $(BLOCK_DIR)/4_trial_cts.odb

$(BLOCK_DIR)/4_trial_cts.odb: $(BLOCK_DIR)/3_place.odb flow/trial_cts.tcl $(LOAD)
	$(OPENROAD) flow/trial_cts.tcl 2>&1 | tee $(LOGS)/4_trial_cts.log

clock-insertion: $(BLOCK_DIR)/4_trial_cts.odb
	INSERTION_DB=$< FLOW_SDC=$(CURDIR)/constraints/hr.sdc $(OPENROAD) scripts/clock_insertion.tcl 2>&1 | tee $(LOGS)/clock_insertion_hr.log
	INSERTION_DB=$< FLOW_SDC=$(CURDIR)/constraints/lr.sdc $(OPENROAD) scripts/clock_insertion.tcl 2>&1 | tee $(LOGS)/clock_insertion_lr.log

# later stages
cts route final views-handoff signoff:
	@echo "make $@: this stage is not written yet" >&2
	@exit 1

clean:
	rm -rf $(BLOCK_DIR)
