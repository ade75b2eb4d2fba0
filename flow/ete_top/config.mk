# ete_top on IHP SG13G2, with the slice as a hardened block, driven by the Makefile at the repository root

# Design
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = ete_top
export DESIGN_NICKNAME = ete_top
export VERILOG_FILES = $(ETE_TOP_FILES)
export SDC_FILE = sdc/ete_top_flow.sdc
export FLOW_SDC = $(SDC_FILE)
export SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export SLICE = ete_slice
export FLOW_DIR = flow/ete_top
export COMMON_DIR = flow/common

# The SRAM's Liberty states its output's max_capacitance as 6.4e-14 in pF units, which stops repair
# (RSZ-0169). The flow reads a run-time copy with 0.064 pF, built by the Makefile under build/kit.
export KIT_VIEWS = build/kit

# Corners, with the slice's views written one corner per session
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(KIT_VIEWS)/$(SRAM)_slow_1p08V_125C.lib $(SLICE_VIEWS)/$(SLICE)_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(KIT_VIEWS)/$(SRAM)_fast_1p32V_m55C.lib $(SLICE_VIEWS)/$(SLICE)_fast.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(KIT_VIEWS)/$(SRAM)_typ_1p20V_25C.lib $(SLICE_VIEWS)/$(SLICE)_typ.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(KIT_VIEWS)/$(SRAM)_slow_1p08V_125C.lib $(SLICE_VIEWS)/$(SLICE)_slow.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef $(SLICE_VIEWS)/$(SLICE).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export REMOVE_ABC_BUFFERS = 1
# Synthesis would merge the four equal reset pipelines into one register for all slices. slang names each
# instance's module apart, so all four are listed.
export SYNTH_KEEP_MODULES = $(foreach slice,0 1 2 3,ete_reset_pipe$$ete_top.u_spine.g_reset[$(slice)].u_reset_pipe)

# Floorplan
# The outline at RTL freeze (specification, Floorplan, Die outline at RTL freeze): the top block at the west,
# four slices at the east, 39.36 um apart on the 0.48 um site grid, and the spine above them. The slices'
# size is read from their abstract. The height keeps the spine at about 126 um above the lifted slices: with
# 97 um, global routing sent the slices' read data under the slices and overflowed there.
export TOP_WIDTH ?= 6497.0
export TOP_HEIGHT ?= 1480.0
export SLICE_CHANNEL = 39.36
# Six rows under the slices: three for the mac ports' buffers and three inside the slices' keep-out
export SLICE_LIFT = 22.68
export CORE_SPACE = 10.0
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = $(CORE_SPACE) $(CORE_SPACE) \
  $(shell echo "$(TOP_WIDTH) - $(CORE_SPACE)" | bc) $(shell echo "$(TOP_HEIGHT) - $(CORE_SPACE)" | bc)
export MAKE_TRACKS = $(COMMON_DIR)/tracks.tcl
# Pins are placed by script, so the platform's pad views stay out
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export BANK_CHANNEL = 80.0
export BANK_COLUMN_GAP = 40.0
export TAPCELL_TCL = $(COMMON_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/slice_straps.tcl
export STRAP_PITCH = 74.24

# Scan: chains 16 to 19 on core_clk, 20 on apb_clk; 0 to 15 are the slices' own
export SCAN_CHAINS = core_clk {16 17 18 19} apb_clk {20}
export SCAN_CELLS = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
                    sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
export SCAN_SYNC_FIRST = *u_stage1
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_replace.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/reset_pipe.tcl
# Width of the block of receiving registers at the spine's west end
export RECEIVE_BLOCK_WIDTH = 120.0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl

# Wire parasitics at sign-off's corners (slow and fast capacitance factors)
export LAYER_PARASITICS_FILE = $(COMMON_DIR)/layer_rc.tcl
export CLOCK_WIRE_LAYER = Metal4
# Metal5 at its extracted capacitance, 0.18 fF/um against the kit's 0.086 (flow/common/layer_rc.tcl): with it,
# the read-multiplexer path that sign-off read at -0.280 ns was repaired at global route and passed at +0.388 ns,
# and no register output stayed over 300 fF (runs top-19 and top-20)
export METAL5_CAPACITANCE = 1.8E-04

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
# One tie cell per eight tied pins, chosen by placement
export PRE_RESIZE_TCL = $(COMMON_DIR)/ties.tcl
export TIE_FANOUT = 8
export TIE_CELLS = sg13g2_tiehi L_HI sg13g2_tielo L_LO
export POST_RESIZE_TCL = $(COMMON_DIR)/resize.tcl
# Routed spine nets came out over a third above their global-route estimate and up to 417 fF against the
# 300 fF limit (run top-10), where repair at global route may only resize. The top's own logic is sparse, so
# its repair at placement keeps a margin, and its repair at global route may buffer.
export CAP_MARGIN = 40
export SLEW_MARGIN = 30
export GRT_REPAIR_BUFFERS = 1
export GRT_CAP_MARGIN = 40
export GRT_SLEW_MARGIN = 40
export GRT_REPAIR_SETUP = 1
# A read-multiplexer path went from +1.72 ns at global route to -0.28 ns at sign-off (run top-19); most of it
# was Metal5's capacitance, now estimated as extracted (flow/common/layer_rc.tcl), and the rest is kept in hand
export GRT_SETUP_MARGIN = 0.5
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/place.tcl

# Clock tree
# core_clk gets a trunk of placed buffers along the spine with a tap for each group of sinks, and the tree
# builder works only below the taps. The taps are then delayed to the latest group.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_balance.tcl
export TRUNK_CELL = sg13g2_buf_16
# Routed, each trunk stage of 400 um took 0.11 to 0.2 ns at 40 to 70 ps of slew (run top-13), so the stages are
# longer: every stage and delay cell below the trunk's common part costs the 5% derate twice
export TRUNK_SPACING = 800
export TAP_CELL = sg13g2_buf_8
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# A spine tap's registers spread over a slice's width, and leaf wires up to the tree builder's choice gave 731 ps
# of clock slew at the typical corner (run top-13). Clusters stay within 100 um, as in the slice.
export CTS_CLUSTER_DIAMETER = 100
# The tree below the taps is built and balanced on buf_16, then sized by level and span before the taps are
# balanced, as in the slice (flow/common/clock_sizes.tcl)
export CTS_BUILD_CELL = sg13g2_buf_16
export CLOCK_LEAF_CELLS = sg13g2_buf_4 150 sg13g2_buf_8 350
export CLOCK_BRANCH_CELLS = sg13g2_buf_8 350
# Long last-level nets of the tree get buffers before the taps are balanced (clock_split.tcl): a net whose
# slowest load reads over 0.12 ns at the slow corner on placement estimates, for loads over 150 um from its
# driver. One such net read 0.28 ns at placement and 0.58 ns at sign-off at the typical corner (run top-19).
export CLOCK_SPLIT_CELL = sg13g2_buf_16
export CLOCK_SPLIT_SLEW = 0.12
export CLOCK_SPLIT_REACH = 150
# A frame input's port buffer goes where hold repair has put a delay cell in front of it
# (flow/common/hold_ports.tcl)
export HOLD_PORT_FOLD = 1
# Delay cells for the taps, with a first guess of their step at the slow corner in ns
export BALANCE_CELLS = sg13g2_dlygate4sd3_1 0.6 sg13g2_buf_2 0.12
export BANK_CLOCK_LEAD = 0.5
export HOLD_SLACK_MARGIN = 0.05
# Placement estimates read long paths 0.4 to 0.7 ns better than global route does, and routed wires read
# worse again (the slice by 0.6 ns, run slice-25), so the repair after the tree keeps 0.5 ns in hand
export SETUP_SLACK_MARGIN = 0.5
# Design-rule repair in the last repair may change footprints and buffer (flow/common/eco.tcl)
export ECO_DESIGN_ANY_CELL = 1
# The taps' delay cells balanced again on the extraction before the last repair, with buf_2 as the step
export ECO_CLOCK_BALANCE_TCL = $(FLOW_DIR)/eco_clock_balance.tcl
export ECO_CLOCK_BALANCE_CELL = sg13g2_buf_2
# Diodes beside the gates that the last repair puts on nets that a slice drives
export ECO_POST_REPAIR_TCL = $(FLOW_DIR)/slice_diodes.tcl
# Port budgets counted again on the extracted wires before the last repair (flow/common/eco.tcl)
export ECO_SDC_ON_EXTRACTION = 1
# Hold buffers of the last repair leave 0.3 ns of setup on the paths they delay (flow/common/eco.tcl)
export ECO_HOLD_SETUP_MARGIN = 0.3
# The last repair's second round puts delay cells in front of the pins that miss hold: the cell, its least delay
# at the fast corner (0.24 ns on the top's routed database), and its delay at the slow corner (0.63 ns)
export ECO_HOLD_CELL = sg13g2_dlygate4sd3_1
export ECO_HOLD_CELL_STEP = 0.2
export ECO_HOLD_CELL_DELAY = 0.7
# and a driver after them in front of a slice's or a macro's pin, with its delay at the slow corner
export ECO_BLOCK_PIN_DRIVER = sg13g2_buf_4
export ECO_BLOCK_PIN_DRIVER_DELAY = 0.2
# A short hold miss where the delay cell leaves too little setup takes buf_2 cells: about 0.04 ns each at the
# fast corner and 0.13 ns at the slow one
export ECO_HOLD_SMALL_CELL = sg13g2_buf_2
export ECO_HOLD_SMALL_CELL_STEP = 0.04
export ECO_HOLD_SMALL_CELL_DELAY = 0.13
# Cells over their capacitance limit on the last repair's extraction get a stronger drive (flow/common/eco.tcl)
export ECO_UPSIZE_CAP = 1
# with 5% more wire capacitance than extracted in that check
export ECO_UPSIZE_CAP_MARGIN = 1.05

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(COMMON_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_route.tcl
export ANTENNA_DIODE = sg13g2_antennanp
export GRT_METAL3_ADJUSTMENT = 0.3
export SLICE_DIODE_REACH = 300
# A slice input's diode stands two rows off the slice's edge, and legalisation moves it a few microns
export SLICE_DIODE_NEAR = 50
# A frame input's port buffer stands a fraction of a micron off its slice pin, and the jog between them falls
# in the gcell that the slice's edge blocks, so each slice keeps two gcells of overflow 1 that global routing
# cannot remove (runs top-15 to top-17); the router takes those on, and what it leaves is reported
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# The flow's own repair at global route is replaced by a setup-only one
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/grt_repair.tcl
export SKIP_ANTENNA_REPAIR = 1
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Runs repeat with a fixed thread count and seed
export NUM_CORES ?= 8
export OR_SEED = 1
