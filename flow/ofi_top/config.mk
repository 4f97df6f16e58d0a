export DESIGN_NAME = ofi_top
LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(LEVEL_DIR)/../common/config.mk
include $(LEVEL_DIR)/floorplan.mk
include $(LEVEL_DIR)/place.mk
include $(LEVEL_DIR)/cts.mk
include $(LEVEL_DIR)/recover.mk
include $(LEVEL_DIR)/route.mk

# the routed partitions' views and streams
PARTITIONS = ofi_slice ofi_stitch
PARTITION_BUILD = $(foreach partition,$(PARTITIONS),$(PROJECT_DIR)/build/$(partition))
export ADDITIONAL_LEFS += $(foreach build,$(PARTITION_BUILD),$(wildcard $(build)/views/*.lef))
export ADDITIONAL_LIBS += $(foreach build,$(PARTITION_BUILD),$(wildcard $(build)/views/*_slow.lib))
export SLOW_VIEW_LIBS = $(foreach build,$(PARTITION_BUILD),$(wildcard $(build)/views/*_slow.lib))
export TYPICAL_VIEW_LIBS = $(foreach build,$(PARTITION_BUILD),$(wildcard $(build)/views/*_typical.lib))
export FAST_VIEW_LIBS = $(foreach build,$(PARTITION_BUILD),$(wildcard $(build)/views/*_fast.lib))
export ADDITIONAL_GDS = $(foreach build,$(PARTITION_BUILD),$(build)/final.gds)

# chains 0 to 7 run on clk through every partition and then a top segment,
# chain 8 on pclk through the top alone
export SCAN_CLOCK_CHAINS = clk {0 1 2 3 4 5 6 7} pclk {8}
export SCAN_PARTITIONS = u_slice0 u_slice1 u_slice2 u_slice3 u_stitch
export SCAN_PARTITION_REPORTS = $(foreach partition,$(PARTITIONS),$(partition) $(PROJECT_DIR)/build/$(partition)/scan_chains.txt)

# contacts of the top's grid on the partitions' supply pins, for their own
# drop analysis
export PARTITION_CONTACTS = $(REPORTS_DIR)/partition_contacts.txt
