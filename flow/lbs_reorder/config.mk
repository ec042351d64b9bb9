# Reorder partition

export DESIGN_NAME = lbs_reorder
export DESIGN_NICKNAME = lbs_reorder
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
export LEVEL_DIR = $(FLOW_DIR)/lbs_reorder

# Sources
export VERILOG_FILES = $(RTL_PACKAGE) \
	$(RTL_DIR)/lbs_clock_gate.sv \
	$(RTL_DIR)/lbs_sram_64x256.sv \
	$(RTL_DIR)/lbs_sram_64x28.sv \
	$(sort $(wildcard $(RTL_DIR)/reorder/*.sv)) \
	$(RTL_DIR)/lbs_reorder.sv
export SDC_FILE = $(PROJECT_DIR)/constraints/lbs_reorder/func.sdc

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# Outline
# From the netlist of the RTL freeze: (12,799.9 um2 of SRAM + 5,722.1 um2 of cells) / 0.52 / 244 um
# gives 145.98 um, rounded up to whole sites (doc/floorplan.rst).
export DIE_AREA = 0 0 146.016 244
export CORE_AREA = 0.108 0.54 145.908 243.54
export MAX_ROUTING_LAYER = M6
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl

# Placement
export PLACE_DENSITY = 0.40
export SCAN_CHAINS = 4
export REORDER_WEST_COLUMN_UM = 28.08

# Power grid
# M5 straps closer than the common 5.4 um: VDD dropped 1.08% and VSS 1.06% (limit 0.5%) at output 2's
# 64x28 SRAM with 5.4 um; the tile's drop fell from 0.503% to 0.39% with the same change.
export PDN_M5_PITCH = 4.32

# Global routing
# The first detailed-routing pass left 13,877 markers, most of them M2 shorts (1,573) and M3
# spacing (823) beside the cells, with global routing at 41% on M2 and 38% on M3: keep more
# of both for pin access.
export GRT_M2_M3_ADJUSTMENT = 0.45 0.35
# The repair at global route ran for over 40 minutes at -82 ps on the input lanes without
# converging, in two runs, so the partition goes to detailed routing with the repair after its tree.
export SKIP_INCREMENTAL_REPAIR = 1
