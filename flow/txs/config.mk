TXS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TXS_FLOW := $(TXS_ROOT)/flow/txs

export DESIGN_NAME = txs
export DESIGN_NICKNAME = txs
export PLATFORM = asap7

# synthesis
export VERILOG_FILES = $(TXS_RTL_FILES)
export SDC_FILE = $(TXS_ROOT)/constraints/flow.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# repair at both ends; the macros have one view, used at both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10
export LAYER_PARASITICS_FILE = $(TXS_FLOW)/setrc.tcl

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# floorplan; the core edges lie on both the row and the M4 track grid (2.16 um), so macros flush with them keep their pins on track
export DIE_AREA = 0 0 241.92 151.2
export CORE_AREA = 2.16 2.16 239.76 149.04
export FOOTPRINT_TCL = $(TXS_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TXS_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TXS_FLOW)/floorplan.tcl
export TAPCELL_TCL = $(TXS_FLOW)/tapcell.tcl
export PDN_TCL = $(TXS_FLOW)/pdn.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# ASAP7 pin access needs room beside each cell: r9c's detailed routing ended its first pass with 93,284
# violations, most of them end-of-line and shorts on M2 to M4 around the cells' pins
export PLACE_DENSITY_LB_ADDON = 0.10
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TXS_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TXS_FLOW)/place_report.tcl
export SKIP_REPORT_METRICS = 1
# Every design repair, the platform's and the flow's own, aims 10% under the slew limit (288 ps for 320). rel7b's
# repairs aimed at the limit itself, and sign-off's extraction read 52 pins over it at SS, by at most 19.5 ps (6%):
# inputs of data gates, scan inputs, and the SE pins of the scan-enable tree.
export SLEW_MARGIN = 10

# clock tree; port budgets are set again from the built tree before repair
export TXS_SDC = $(TXS_ROOT)/constraints/flow.sdc
# Clock gates, leaf buffers and the tree are SLVT: about 2,000 cells, two points of the 25% share, for a shorter
# insertion and so less of the 5% derate between launch and capture. cts_pre.tcl builds every stage below the
# tree itself, so the builder balances only the stage inputs and adds no insertion delay of its own.
export TXS_CLOCK_VT = SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_SL -no_insertion_delay -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TXS_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(TXS_FLOW)/cts_post.tcl
# At 5% r12b left 1,466 failing endpoints at sign-off. At 100% the tree stage's repair had not ended after 30 minutes
# on r16a's 2,167 endpoints (iteration 1,146, WNS -63.0 ps from -209.6), so half of them are worked through.
export TNS_END_PERCENT = 50
export TXS_SETUP_ITERATIONS = 100
# At 1% hold repair stopped with RSZ-0060 and left 95 scan inputs failing at sign-off.
export TXS_HOLD_BUFFER_PERCENT = 5
# rounds of full estimate and repair at the end of the global-route hook (grt_post.tcl)
export TXS_GRT_ROUNDS ?= 2

# routing; the stock repair after global routing is replaced by a bounded one in POST_GLOBAL_ROUTE_TCL
export SKIP_INCREMENTAL_REPAIR = 1
export FASTROUTE_TCL = $(TXS_FLOW)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TXS_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(TXS_FLOW)/grt_post.tcl
# timing-critical nets first through the congestion passes (grt_pre.tcl)
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -critical_nets_percentage 10 -verbose

# a first pass to GDS on the base variant's global route: detailed routing ends after iterations 0 and 1,
# violations and all (make first-pass)
ifeq ($(FLOW_VARIANT),first)
export DETAILED_ROUTE_END_ITERATION = 1
endif

# continuous integration: a faster mapping and placement, held to the same gates and checks
ifeq ($(FLOW_VARIANT),ci)
export ABC_AREA = 1
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
export REMOVE_ABC_BUFFERS = 1
endif
