# Shared flow settings

export PLATFORM = asap7
export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Libraries
# LVT comes first, so flops, clock gates from the map file and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
# The typical corner serves only the partitions' views.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE =
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export RTL_DIR = $(PROJECT_DIR)/rtl
export RTL_PACKAGE = $(RTL_DIR)/lbs_pkg.sv

# Constraints
# The flow reads the functional SDC with scan_en free, and again after the tree.
export FLOW_SDC = $(SDC_FILE)
export FLOW_SCAN_FREE = 1

# Floorplan
# The tile's SRAM rows set the layer of the lane pins in both partitions.
export TILE_ROW_Y = 25.92 133.92
export TILE_ROW_HEIGHT = 84.0
export LANE_M6_MARGIN_UM = 0.25
export CHANNEL_UM = 6.0
export CHANNEL_MOUTH_UM = 5.0
export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 1.08
export SHORT_ROW_UM = 14.0
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl

# Power grid
# The M6 straps are the supply pins.
export PDN_TCL = $(FLOW_DIR)/scripts/pdn_partition.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/pdn_check.tcl
export PDN_M5_WIDTH = 0.12
export PDN_M5_SPACING = 0.072
export PDN_M5_PITCH = 5.4
export PDN_M5_OFFSET = 0.3
export PDN_M6_WIDTH = 0.288
export PDN_M6_SPACING = 0.096
export PDN_M6_PITCH = 5.4
export PDN_M6_OFFSET = 0.513
export PDN_SRAM_M5_PITCH = 2.7
export PDN_SRAM_M5_OFFSET = 1.0

# Placement
export FEEDTHROUGH_BUFFER = BUFx6f_ASAP7_75t_L
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/feedthroughs.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/global_place_done.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/scripts/repair_setup.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/repair_placed.tcl
export SCAN_SYNC_PATTERN = *sync*
export SCAN_FIRST_CHAIN = 0

# Repair
# Sign-off reads 17 pins over the 320 ps slew limit at SS where the flow's estimate had none,
# so repair aims 20% under it.
export SLEW_MARGIN = 20

# Clock tree and timing repair
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Clusters of 20 sinks within 30 um, clustered on two levels, with the gated branches kept at
# equal depth: on the tile this gave the least latency spread at SS (307 to 409 ps) of five trials.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 20 \
	-sink_clustering_max_diameter 30 -sink_clustering_levels 2 -balance_levels \
	-buf_list "$(CTS_BUF_LIST)"
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/pre_cts.tcl
export CLOCK_PORT = clk
export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_LEAF_SPAN_UM = 30
export CLOCK_BRANCH_SPAN_UM = 60
export HOLD_SLACK_MARGIN = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl

# Timing ECO on the routed database, before the filler cells (flow/scripts/eco.tcl)
# Off by default. A level sets ECO_ROUNDS in its config.mk to take the ECO in its flow, and
# make eco-LEVEL runs it on a level's routed database.
export PRE_FILLCELL_TCL = $(FLOW_DIR)/scripts/eco.tcl
export ECO_ROUNDS = 0
export ECO_HOLD_MARGIN = 8
export ECO_MAX_BUFFER_PERCENT = 10
export ECO_MAX_ITERATIONS = 300
export ECO_ACCESS_RETRIES = 5
export ECO_SETUP_SEQUENCE = sizeup
export ECO_SDC = $(SDC_FILE)

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/plain_names.tcl

# Global routing
export FASTROUTE_TCL = $(FLOW_DIR)/scripts/fastroute.tcl
