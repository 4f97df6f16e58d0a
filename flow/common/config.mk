# settings that every level shares; each level's config.mk sets DESIGN_NAME and
# LEVEL_DIR, then includes this file and its own floorplan.mk and place.mk

COMMON_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(COMMON_DIR)/../..)
KIT_DIR := $(FLOW_HOME)/platforms/asap7

export PLATFORM = asap7
export WORK_HOME = $(PROJECT_DIR)/build/$(DESIGN_NAME)/pnr
export FLOW_VARIANT = base

# the netlist and constraints are put in place by the project's Makefile
export VERILOG_FILES = $(WORK_HOME)/results/asap7/$(DESIGN_NAME)/base/1_2_yosys.v
export SDC_FILE = $(WORK_HOME)/results/asap7/$(DESIGN_NAME)/base/1_2_yosys.sdc
# the flow unsets SDC_FILE after synthesis; hooks that read the constraints again use this
export CONSTRAINTS_SDC = $(SDC_FILE)

# slow corner, three flavours; the first gives flops and clock buffers
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# memories
MACRO_NAMES = fakeram_256x128 fakeram7_256x32 fakeram7_256x34 fakeram7_128x64
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(KIT_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS += $(foreach macro,$(MACRO_NAMES),$(KIT_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export MEMORY_MASTERS = $(MACRO_NAMES)
export MEMORY_CLOCK_PIN = clk

# each memory's clock gate stands within this many um of its clock pin
export MEMORY_GATE_CLOCK_PIN = CLK
export MEMORY_GATE_ENABLE_PIN = ENA
export MEMORY_GATE_REACH = 5

# setup is repaired at the slow corner and hold at both; the memories have a
# typical view only, which serves every corner
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(SLOW_VIEW_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(TYPICAL_VIEW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(FAST_VIEW_LIBS)
export LAYER_PARASITICS_FILE = $(COMMON_DIR)/set_rc.tcl

# floorplan hooks
export FOOTPRINT_TCL = $(COMMON_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(COMMON_DIR)/macros.tcl
export TAPCELL_TCL = $(COMMON_DIR)/tapcell.tcl
export PDN_TCL = $(COMMON_DIR)/pdn.tcl
export REMOVE_ABC_BUFFERS = 0
export SKIP_REPAIR_TIE_FANOUT = 0

# placement hooks: checks and scan chains after the first global placement
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/global_place_after.tcl
export SCAN_CLOCK_CHAINS ?= clk {0 1 2 3 4 5 6 7}
export SCAN_NO_END = *sync.stage1*
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R A Y

# spare cells after detailed placement (the plan's Spare cells)
export SPARE_PLAN = $(LEVEL_DIR)/spares.tcl
export PLACE_CHECKS ?= fatal
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/place_report.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

export SKIP_REPORT_METRICS = 1

include $(COMMON_DIR)/cts.mk
include $(COMMON_DIR)/route.mk
include $(COMMON_DIR)/recover.mk
include $(COMMON_DIR)/final.mk
