# ete_slice on IHP SG13G2, driven by the Makefile at the repository root

# Design
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = ete_slice
export DESIGN_NICKNAME = ete_slice
export VERILOG_FILES = $(ETE_SLICE_FILES)
export SDC_FILE = sdc/ete_slice_flow.sdc
export FLOW_SDC = $(SDC_FILE)
export SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export FLOW_DIR = flow/ete_slice
export COMMON_DIR = flow/common

# The SRAM's Liberty states its output's max_capacitance as 6.4e-14 in pF units, which stops repair
# (RSZ-0169). The flow reads a run-time copy with 0.064 pF, built by the Makefile under build/kit.
export KIT_VIEWS = build/kit

# Corners: synthesis and repair at the slow corner, hold at the fast one too
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(KIT_VIEWS)/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(KIT_VIEWS)/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(KIT_VIEWS)/$(SRAM)_typ_1p20V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# The outline at RTL freeze (specification, Floorplan, Die outline at RTL freeze): the first routed slice's
# cells and macros at about 58% of the core. Slice origins at the top stand 1187.84 um apart, sixteen
# TopMetal1 strap pitches of 74.24 um and a whole number of 0.48 um sites, so that every slice's straps
# meet the top's at the same phase; the width leaves a 39.36 um channel.
export SLICE_WIDTH ?= 1148.48
export SLICE_HEIGHT ?= 1320.0
export CORE_SPACE = 10.0
export DIE_AREA = 0 0 $(SLICE_WIDTH) $(SLICE_HEIGHT)
export CORE_AREA = $(CORE_SPACE) $(CORE_SPACE) \
  $(shell echo "$(SLICE_WIDTH) - $(CORE_SPACE)" | bc) $(shell echo "$(SLICE_HEIGHT) - $(CORE_SPACE)" | bc)
export MAKE_TRACKS = $(COMMON_DIR)/tracks.tcl
# Pins are placed by script, so the platform's pad views stay out
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(COMMON_DIR)/tapcell.tcl
export PARSER_BAND = 120.0
export SRAM_CHANNEL = 80.0
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export STRAP_PITCH = 74.24
export STRAP_OFFSET = 37.12

# Scan
export SCAN_CHAINS = core_clk {0 1 2 3}
export SCAN_CELLS = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
                    sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
export SCAN_SYNC_FIRST = *u_stage1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl

# Wire parasitics at sign-off's corners (slow and fast capacitance factors)
export LAYER_PARASITICS_FILE = $(COMMON_DIR)/layer_rc.tcl
# Metal5 keeps the kit's estimate here (no METAL5_CAPACITANCE). With the extracted value, the slice's repair at
# global route resized 267 cells and put in 153 buffers (137 and 88 before), its routed setup read -0.400 ns
# before the last repair (-0.296 before), and after it -0.047 ns on a clock gate's enable
# (u_regs/address[1] to u_regs/g_register[12].u_gate), where the kit's estimate had closed at +0.130 ns
# (runs slice-31 and slice-32).

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
# improve_placement stops with "bad optional access" beside the turned macros
export ENABLE_DPO = 0
# One tie cell per eight tied pins, chosen by placement
export PRE_RESIZE_TCL = $(COMMON_DIR)/ties.tcl
export TIE_FANOUT = 8
export TIE_CELLS = sg13g2_tiehi L_HI sg13g2_tielo L_LO
export POST_RESIZE_TCL = $(COMMON_DIR)/resize.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/place.tcl

# Clock tree: port budgets follow the tree, so the SDC is read again before repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_DIR)/cts.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# Sinks far apart under one leaf gave a 700 um leaf wire (run slice-24), and buffers added after the tree cost
# port skew (run slice-26), so the tree builder keeps each cluster within 100 um and balances its levels.
# No dummy loads: they only add capacitance to leaf buffers, and the tree came out the same without them
# (424 cells of the slice, runs/cells-01-growth.rst)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 -sink_clustering_size 8 \
  -sink_clustering_max_diameter 100 -balance_levels -dont_use_dummy_load \
  -root_buf sg13g2_buf_16 -buf_list sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_16
# The tree is built and balanced on buf_16, then sized by level and by each net's span in um
# (flow/common/clock_sizes.tcl). The reaches keep a routed clock net under about 100 ps of slew at the typical
# corner, against 150 ps: buf_4 drives up to about 60 fF and buf_8 about 120 fF, at 0.3 fF/um routed.
export CLOCK_LEAF_CELLS = sg13g2_buf_4 150 sg13g2_buf_8 350
export CLOCK_BRANCH_CELLS = sg13g2_buf_8 350
# A port buffer behind a hold buffer goes (flow/common/hold_ports.tcl)
export HOLD_PORT_FOLD = 1
# The translation macros are clocked ahead of the registers, without the tree builder's delay chain
# (flow/common/macro_clock.tcl): at the tree stage that halved the hold buffers and took setup from +0.80 ns to
# +1.50 ns, since the macros' read path was the slice's longest
export MACRO_CLOCK_EARLY = 1
export MACRO_CLOCK_PIN = A_CLK
export HOLD_SLACK_MARGIN = 0.05
# The last repair's routing took hold from +0.050 ns to +0.031 ns with the tree sized by level (run slice-43), so
# that repair keeps 0.07 ns
export ECO_HOLD_MARGIN = 0.07
# Placement estimates read the long configuration paths 0.4 to 0.7 ns better than global route did, and the
# routed slice read 0.6 ns worse than global route again (-0.845 ns extracted against -0.216 ns, run slice-25)
export SETUP_SLACK_MARGIN = 0.5

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(COMMON_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/route.tcl
# The flow's own repair at global route is replaced by a setup-only one
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/grt_repair.tcl
export SKIP_ANTENNA_REPAIR = 1
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Runs repeat with a fixed thread count and seed
export NUM_CORES ?= 8
export OR_SEED = 1
export SKIP_REPORT_METRICS ?= 0
