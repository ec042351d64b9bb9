# Slice top level

export DESIGN_NAME = lbs_slice
export DESIGN_NICKNAME = lbs_slice
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
export LEVEL_DIR = $(FLOW_DIR)/lbs_slice

# Sources
# The partitions are synthesised alone. Here they are blocks, known by their timing views.
export VERILOG_FILES = $(RTL_PACKAGE) \
	$(RTL_DIR)/lbs_clock_gate.sv \
	$(sort $(wildcard $(RTL_DIR)/top/*.sv)) \
	$(RTL_DIR)/lbs_slice.sv
export SDC_FILE = $(PROJECT_DIR)/constraints/lbs_slice/func.sdc

# Partition views
# The early variant synthesises the top before the partitions are placed: they are black boxes
# known by the ports of their RTL (stubs that the Makefile writes), for the constraint checks that CI runs.
ifeq ($(FLOW_VARIANT),early)
export VERILOG_FILES += $(PROJECT_DIR)/build/lbs_slice/early/partition_ports.sv
export SYNTH_BLACKBOXES = lbs_tile lbs_reorder
else
PARTITION_VIEWS = $(foreach block,lbs_tile lbs_reorder,$(PROJECT_DIR)/build/$(block)/results/asap7/$(block)/base/$(block)$(1))
export ADDITIONAL_LEFS = $(call PARTITION_VIEWS,.lef)
export ADDITIONAL_LIBS = $(call PARTITION_VIEWS,_slow.lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(call PARTITION_VIEWS,_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(call PARTITION_VIEWS,_fast.lib)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(call PARTITION_VIEWS,_typical.lib)
export ADDITIONAL_GDS = $(foreach block,lbs_tile lbs_reorder,$(PROJECT_DIR)/build/$(block)/results/asap7/$(block)/base/6_final.gds)
# Each partition's mean clock arrival at its registers, written with its slow view
export CLOCK_PARTITION_FILES = $(call PARTITION_VIEWS,_clock.txt)
endif

# Outline
# The west region, four tiles with 8 um channels, the second crossbar's channel, the
# reorder unit and the east strip, between strips north and south. The north strip is 22 um: at
# 530 x 265 um (a 12 um north strip) it could not carry the east-west nets over the tiles, and
# global routing did not clear its overflow. The second
# crossbar's channel is 8 um, so that the east strip keeps rows (9 um): at 12 um the strip was
# 5 um, had no rows, and legalisation moved its egress cells up to 124 um. With the partitions'
# outlines of the RTL freeze (tile 72.954 um, reorder unit 146.016 um wide), the west region takes
# 70.5 um so that the die keeps its 2:1 shape at 550 x 275 um, with the east strip at 9.07 um.
export DIE_AREA = 0 0 550.0 275.0
export CORE_AREA = 0 0.54 549.936 274.59
export MAX_ROUTING_LAYER = M7
export PARTITION_ORIGIN_Y = 8.64
export WEST_REGION_UM = 70.5
export TILE_WIDTH_UM = 72.954
export TILE_CHANNEL_UM = 8.0
export CROSSBAR_CHANNEL_UM = 8.0
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl

# Rows
# The crossbar channel and the east strip hold logic, so the rows keep only a site-row clear of
# the partitions and run down to 5 um with a tap at each end. The tile channels are blocked.
export MACRO_ROWS_HALO_X = 0.54
export SHORT_ROW_UM = 5.0

# Placement
# Descriptor stage 1 stands in the north strip's top rows under desc_in, with the inverter that
# drives the bus across tile 2, and stage 2 in the south strip's bottom rows over desc_out, 14 rows
# each, fixed (desc_stages.tcl).
export DESC_STAGE_ROWS = 14
export DESC_DRIVER = INVx8_ASAP7_75t_R
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/place_fixed.tcl
# The setup repair after legalisation swings between -62 and -125 ps at the top without converging,
# so the top keeps only the repair before legalisation.
export PLACE_DENSITY = 0.50
export POST_DETAIL_PLACE_TCL =
export POST_RESIZE_TCL = $(LEVEL_DIR)/resize_done.tcl
# Repair the worst 5% of the failing endpoints only: the full repair at the top ran for over 20 minutes
# without converging, on paths that cross the die in one cycle.
export TNS_END_PERCENT = 5
# The second crossbar's slot register selects every read-lane bit's rotation: its buffer trees are
# rebuilt from the placed loads after global placement (flow/scripts/select_tree.tcl).
export SELECT_TREE_REGISTERS = u_xbar_out.u_slot.slot*
export SELECT_TREE_BUFFER = BUFx6f_ASAP7_75t_R
export SELECT_TREE_LEAF = 32
export SCAN_CHAINS = 4
export SCAN_FIRST_CHAIN = 12
# The chains take a lockup latch where they pass from one clock region to the next.
export SCAN_LOCKUP_LATCH = DLLx1_ASAP7_75t_L
# A region change over a longer hop takes no latch (scan_stitch.tcl).
export SCAN_LOCKUP_MAX_UM = 50

# Power grid
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
# The common supply check, then the bump points of sign-off on the M9 straps of their rails
export POST_PDN_TCL = $(LEVEL_DIR)/pdn_done.tcl
export BUMPS_TOML = $(PROJECT_DIR)/signoff/lbs_slice_bumps.toml
export PDN_M7_PITCH = 10.8
export PDN_M8_PITCH = 21.6
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/layer_rc.tcl

# Clock trunk
# A trunk along the south strip, two spines and a trunk along the north strip, with a tap buffer
# for each partition's clock pin and a root for each region of the top's registers
# (clock_trunk.tcl); the tree builder builds below the region roots and the clock gates only. After the tree, early taps are delayed to the latest one, with
# each partition counted with its own mean insertion behind its pin, from the file written
# with its slow view (clock_balance.tcl).
export CLOCK_TRUNK_BUFFER = BUFx12_ASAP7_75t_L
export CLOCK_TRUNK_STEP_UM = 85
export CLOCK_REGION_UM = 110
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/clock_balance.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 20 \
	-sink_clustering_max_diameter 30 -sink_clustering_levels 2 \
	-buf_list "$(CTS_BUF_LIST)"

# Global routing
# Global routing ended with 2,286 overflowing cells after 30 passes (2,205 of them on M6, by the
# south edge's descriptor pins and over the partitions), from 10,402 after 5, so the layout goes
# on to detailed routing with them. The repair after global routing is left out in this pass: its
# figure then was -216.7 ps on scan_out, with scan enable timed at speed in the flow.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 20 -congestion_report_iter_step 5 -verbose -allow_congestion
# Global routing runs on copies of the partitions' views without their M6 obstruction, and the
# top blocks M6 over them itself, so that M7 stays open over the partitions (route_views.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route_views.tcl
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route_done.tcl
# The kit has no antenna diode, so antenna repair finds nothing to insert; after a route with
# overflow it left the global routes unreadable for parasitic estimation (EST-0005).
export SKIP_ANTENNA_REPAIR = 1
export SKIP_INCREMENTAL_REPAIR = 1
# The ECO's incremental global route lets the same overflow through.
export ECO_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route_setup.tcl
# Tie nets along a partition edge get a trunk beside the edge (detail_route_setup.tcl).
export PRE_DETAIL_ROUTE_TCL = $(LEVEL_DIR)/detail_route_setup.tcl
# Before the filler cells, the nets in detailed routing's markers can be routed again on the
# partitions' own views (route_repair.tcl, off: ROUTE_REPAIR = 1 turns it on), and the timing ECO
# follows (off at the top).
export PRE_FILLCELL_TCL = $(LEVEL_DIR)/route_repair.tcl
export ROUTE_REPAIR ?= 0
