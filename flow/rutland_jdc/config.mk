BLOCK_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS := $(BLOCK_HOME)/flow

export DESIGN_NAME = rutland_jdc
export DESIGN_NICKNAME = rutland_jdc
export PLATFORM = asap7

TAPS ?= 2
export TAPS

# design
export VERILOG_FILES = $(sort $(wildcard $(BLOCK_HOME)/rtl/*.v))
export VERILOG_TOP_PARAMS = TAPS $(TAPS)
export SDC_FILE ?= $(BLOCK_HOME)/constraints/rutland_jdc_func.sdc

# one or two taps use the 128-bit store macro, three taps the 256-bit one
ifeq ($(TAPS),3)
  SRAM_MASTER = fakeram7_256x256
else
  SRAM_MASTER = fakeram_256x128
endif
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MASTER).lib

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# the stock full-adder map and the ABC speed script leave the accumulator
# loops short of 1 ns at this size, so both are dropped
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# floorplan
# the outline in floorplan.tcl replaces the flow's own; these only seed it
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.77
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/rutland_jdc/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/lib/scan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_TAPCELL_TCL = $(FLOW_SCRIPTS)/lib/taps.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/rutland_jdc/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export HOLD_SLACK_MARGIN = 10

# placement
# Cells fill about a third of the area left by the macros, so a target
# density of 0.62 keeps the logic together beside the macro channels. The
# placer is routability driven because the sample bus crosses the datapath
# north to south and the pin channels are narrow, and timing driven for the
# single-cycle accumulator and bypass loops.
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/lib/global_place.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/lib/scan_enable.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/rutland_jdc/clock.tcl
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/rutland_jdc/clock.tcl
export BLOCK_SDC_FILE = $(SDC_FILE)

# reports
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/lib/layer_rc.tcl
