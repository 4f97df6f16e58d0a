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
export ADDITIONAL_LEFS += $(foreach macro,$(MACRO_NAMES),$(KIT_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS += $(foreach macro,$(MACRO_NAMES),$(KIT_DIR)/lib/NLDM/$(macro).lib)

# floorplan hooks
export FOOTPRINT_TCL = $(COMMON_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(COMMON_DIR)/macros.tcl
export TAPCELL_TCL = $(COMMON_DIR)/tapcell.tcl
export PDN_TCL = $(COMMON_DIR)/pdn.tcl
export REMOVE_ABC_BUFFERS = 0
export SKIP_REPAIR_TIE_FANOUT = 0

# placement hooks
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/place_checks.tcl
export PLACE_CHECKS ?= fatal
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/place_report.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

export SKIP_REPORT_METRICS = 1
