export DESIGN_NAME = ofi_top
LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(LEVEL_DIR)/../common/config.mk
include $(LEVEL_DIR)/floorplan.mk
include $(LEVEL_DIR)/place.mk

# the placed partitions' views
PARTITION_VIEWS = $(PROJECT_DIR)/build/ofi_slice/views $(PROJECT_DIR)/build/ofi_stitch/views
export ADDITIONAL_LEFS += $(foreach views,$(PARTITION_VIEWS),$(wildcard $(views)/*.lef))
export ADDITIONAL_LIBS += $(foreach views,$(PARTITION_VIEWS),$(wildcard $(views)/*_slow.lib))
