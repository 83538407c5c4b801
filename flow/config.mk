export DESIGN_NAME = shaula_acq
export PLATFORM = sky130hd

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export PDK_ROOT ?= /opt/pdk
export BUILD_DIR ?= $(PROJECT_DIR)/build
export VIEWS_DIR ?= $(BUILD_DIR)/$(DESIGN_NAME)/views

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_DIR)/rtl/shaula_pkg.sv \
                       $(filter-out %/shaula_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc

# speed grade
# The layout is closed against the 100 MHz grade, whose hr constraints are the tighter, and both
# grades sign off the same layout.
export HR_PERIOD ?= 10.0

# sram views, run-time copies from scripts/prepare_views.py
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
export ADDITIONAL_LEFS = $(VIEWS_DIR)/$(SRAM).lef
export ADDITIONAL_LIBS = $(VIEWS_DIR)/$(SRAM)_TT_1p8V_25C.lib

# corners
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# synthesis
# No generic ABC pass, no adder map and the area script (which maps for delay here) gave the
# best synthesized slack at the slow corner of the settings tried, for nearly twice the cells.
# State machines keep their RTL encoding (-nofsm). Recoded to one-hot under their old names, the
# search controller's three machines could not be paired with the RTL register by register.
export SYNTH_ARGS = -noabc -nofsm
export ABC_AREA = 1
export ADDER_MAP_FILE =
# ABC's delay target is the grade's high-rate period, in ps
export ABC_CLOCK_PERIOD_IN_PS = $(shell awk 'BEGIN { printf "%d", $(HR_PERIOD) * 1000 }')
# Arrays that the RTL keeps in flops reach 5,120 bits, above the stock limit of 4,096.
export SYNTH_MEMORY_MAX_BITS = 8192
# Arrays are mapped to flip-flops as soon as they are read, so that each flop keeps its element's name.
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_names.tcl
export NUM_CORES ?= 8

# routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
