# Intermediate tile partition

export DESIGN_NAME = lbs_tile
export DESIGN_NICKNAME = lbs_tile
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
export LEVEL_DIR = $(FLOW_DIR)/lbs_tile

# Sources
export VERILOG_FILES = $(RTL_PACKAGE) \
	$(RTL_DIR)/lbs_clock_gate.sv \
	$(RTL_DIR)/lbs_sram_256x128.sv \
	$(sort $(wildcard $(RTL_DIR)/tile/*.sv)) \
	$(RTL_DIR)/lbs_tile.sv
export SDC_FILE = $(PROJECT_DIR)/constraints/lbs_tile/func.sdc

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Outline
# From the netlist of the RTL freeze: (7,022.4 um2 of SRAM + 1,342.5 um2 of cells) / 0.47 / 244 um
# gives 72.94 um, rounded up to whole sites (doc/floorplan.rst).
export DIE_AREA = 0 0 72.954 244
export CORE_AREA = 0.108 0.54 72.846 243.54
export MAX_ROUTING_LAYER = M6
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl

# Placement
export PLACE_DENSITY = 0.40
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/global_place_done.tcl
export POST_RESIZE_TCL = $(LEVEL_DIR)/resize_done.tcl
export SCAN_CHAINS = 2

# Power grid
# M5 straps closer than the common 5.4 um: VSS dropped 0.503% (limit 0.5%) beside an SRAM
# clock buffer between the SRAM rows.
export PDN_M5_PITCH = 4.32

# Feedthroughs
# The feedthrough lanes missed their output budget by up to 13 ps with BUFx6f.
export FEEDTHROUGH_BUFFER = BUFx12f_ASAP7_75t_L
# The port's driver alone drove each lane's wire, and the detours of rd_in[198] missed by 33 ps.
export FEEDTHROUGH_INPUT_BUFFER = BUFx6f_ASAP7_75t_L

# Clock tree
# The reset and event registers may stand by their pins beside the clock pin, 115 um below the
# free tree's branch in the middle band.
export CLOCK_ROOT_BRANCH_UM = 80
# Each SRAM clock buffer by its clock pin, on a tree net within 30 um. In the closure trial one
# stood 67 um north of its SRAM, beside the north row, and VDD dropped 0.58% there.
export SRAM_CLOCK_REACH_UM = 30

# Global routing
# Layers by resistance for the most critical fifth of the nets: the router took the detours of
# some feedthrough lanes through the middle band on M2 and M3, and at global route the worst
# output lane read -38.4 ps with the stock layer assignment and -6.2 ps with this one.
export ENABLE_RESISTANCE_AWARE = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
	-critical_nets_percentage 20
