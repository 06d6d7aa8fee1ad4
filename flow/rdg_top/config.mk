# ----------------------------------------------------------------------------
# config.mk: ORFS settings of the top rdg_top
# ----------------------------------------------------------------------------

PROJECT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRAM       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BANK       := RM_IHPSG13_1P_512x64_c2_bm_bist
# A copy of the partition's views can stand in while the partition is rebuilt
PART_VIEWS ?= $(PROJECT)/build/flow_part/results/ihp-sg13g2/rdg_part/base
PART       := $(PART_VIEWS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME     = rdg_top
export DESIGN_NICKNAME = rdg_top
export PLATFORM        = ihp-sg13g2

# The partition is read from its Liberty view, not its RTL
export VERILOG_FILES   = $(PROJECT)/rtl/rdg_pkg.sv \
                         $(sort $(wildcard $(PROJECT)/rtl/common/*.sv)) \
                         $(sort $(wildcard $(PROJECT)/rtl/top/*.sv))
export SDC_FILE        = $(PROJECT)/flow/rdg_top/flow.sdc

# The partition enters as its hardened views, one timing view per corner. The
# ring bank's view serves only to read rdg_sram_2p, which the top leaves unused.
export ADDITIONAL_LEFS = $(SRAM)/lef/$(BANK).lef \
                         $(PART)/rdg_part.lef
export ADDITIONAL_LIBS = $(SRAM)/lib/$(BANK)_typ_1p20V_25C.lib \
                         $(SRAM)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
                         $(PART)/rdg_part_typ.lib
export ADDITIONAL_GDS  = $(SRAM)/gds/$(BANK).gds \
                         $(PART)/6_final.gds

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
export LIB_FILES       = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                         $(ADDITIONAL_LIBS)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(SRAM)/lib/$(BANK)_slow_1p08V_125C.lib \
                         $(PART)/rdg_part_slow.lib
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(SRAM)/lib/$(BANK)_fast_1p32V_m55C.lib \
                         $(PART)/rdg_part_fast.lib

# Every stage estimates wires with sign-off's slow and fast capacitance
export LAYER_PARASITICS_FILE  = $(PROJECT)/flow/scripts/layer_rc.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export PRE_FLOORPLAN_TCL      = $(PROJECT)/flow/scripts/floorplan_top.tcl
export MAKE_TRACKS            = $(PROJECT)/flow/scripts/tracks_top.tcl
export CORE_MARGIN            = 10
export PARTITION_CHANNEL      = 30
export STEM_WIDTH             = 450
# The band holds the descriptor banks over a corridor of BANK_UNDER for the
# buses of the outer partitions and the banks (flow/scripts/macro_place_top.tcl)
export BAND_HEIGHT            = 380
export BANK_UNDER             = 160
export WORD_STRIP             = 22.68

export MACRO_PLACEMENT_TCL    = $(PROJECT)/flow/scripts/macro_place_top.tcl
export PDN_TCL                = $(PROJECT)/flow/scripts/pdn_top.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT)/flow/scripts/scan_stitch.tcl
export SCAN_CHAINS                   = core_clk {20 21 22 23} ring_clk 24
export PRE_IO_PLACEMENT_TCL          = $(PROJECT)/flow/scripts/pins_top.tcl
export PLACE_DENSITY                 = 0.60
export GPL_TIMING_DRIVEN             = 1
export POST_DETAIL_PLACE_TCL         = $(PROJECT)/flow/scripts/place_repair_top.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The trunks to the outer partitions run over 2 mm. Buffers every 100 um there
# cost delay that the insertion limit can't spare, since the partitions' own
# trees take up to 3.1 ns of the 5.1 ns.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 200
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT)/flow/scripts/clock_balance_top.tcl
# Insertion window of every word sink, top and partition together (DR-11)
export WORD_SINK_WINDOW       = 2.0 2.5
export FLOW_SDC               = $(SDC_FILE)
# Hold into the partitions' descriptor and scan pins lost 0.09 ns from global
# route to extraction
export HOLD_SLACK_MARGIN      = 0.10

# Routed parasitics put 22 long nets over their capacitance limit and 9 over
# the slew limit after repair at global route
export CAP_MARGIN             = 20
export SLEW_MARGIN            = 20
# From global route on, slew is repaired to half the library's limit
# (1.25 ns at the slow corner): top run 12 routed with a weak gate at 1.4 to
# 2.4 ns on each of its worst paths, -1.27 ns in all (grt_margins.tcl). The
# capacitance margin stays CAP_MARGIN's.
export GRT_SLEW_MARGIN        = 50

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER      = Metal2
export MAX_ROUTING_LAYER      = TopMetal1
export FASTROUTE_TCL          = $(PROJECT)/flow/scripts/fastroute_top.tcl
export PRE_GLOBAL_ROUTE_TCL   = $(PROJECT)/flow/scripts/antenna_top.tcl

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
# Decap cells break M1.b next to some cells, so only plain fill is used
export FILL_CELLS             = sg13g2_fill_1 sg13g2_fill_2
