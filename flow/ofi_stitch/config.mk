export DESIGN_NAME = ofi_stitch
LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(LEVEL_DIR)/../common/config.mk
include $(LEVEL_DIR)/floorplan.mk
include $(LEVEL_DIR)/place.mk
