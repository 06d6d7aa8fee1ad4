# ----------------------------------------------------------------------------
# config.mk: ORFS settings of the partition rdg_part
# ----------------------------------------------------------------------------

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BANK    := RM_IHPSG13_2P_512x32_c2_bm_bist

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME     = rdg_part
export DESIGN_NICKNAME = rdg_part
export PLATFORM        = ihp-sg13g2

export VERILOG_FILES   = $(PROJECT)/rtl/rdg_pkg.sv \
                         $(sort $(wildcard $(PROJECT)/rtl/common/*.sv)) \
                         $(sort $(wildcard $(PROJECT)/rtl/part/*.sv))
export SDC_FILE        = $(PROJECT)/flow/rdg_part/flow.sdc

export ADDITIONAL_LEFS = $(SRAM)/lef/$(BANK).lef
export ADDITIONAL_LIBS = $(SRAM)/lib/$(BANK)_typ_1p20V_25C.lib
export ADDITIONAL_GDS  = $(SRAM)/gds/$(BANK).gds

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
export LIB_FILES       = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                         $(ADDITIONAL_LIBS)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(SRAM)/lib/$(BANK)_slow_1p08V_125C.lib
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(SRAM)/lib/$(BANK)_fast_1p32V_m55C.lib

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
export PRE_FLOORPLAN_TCL      = $(PROJECT)/flow/scripts/floorplan.tcl
export FLOORPLAN_UTILIZATION  = 52
export FLOORPLAN_GROWTH       = 1.18
export FLOORPLAN_ASPECT       = 1.7
export CORE_MARGIN            = 10
export MAKE_TRACKS            = $(PROJECT)/flow/scripts/make_tracks.tcl

# ABC strings its buffers in chains that the fanout repair then lengthens, so
# they are removed here and repair_design builds the trees from the placement
export REMOVE_ABC_BUFFERS     = 1

export MACRO_PLACEMENT_TCL    = $(PROJECT)/flow/scripts/macro_place.tcl
export POST_TAPCELL_TCL       = $(PROJECT)/flow/scripts/capture_flops.tcl
export PDN_TCL                = $(PROJECT)/flow/scripts/pdn_part.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Fences keep the word logic under its pins and the read return registers at
# the mouths of their channels, so that no net crosses a bank; they end with
# global placement (runs/part_05_routable_floorplan.rst)
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(PROJECT)/flow/scripts/fences.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT)/flow/scripts/scan_stitch.tcl
export SCAN_CHAINS                   = word_clk 0 core_clk {1 2 3 4}
export PRE_IO_PLACEMENT_TCL          = $(PROJECT)/flow/scripts/pins_part.tcl
export PLACE_DENSITY                 = 0.60
# Timing-driven placement stops in its virtual repair on this design with
# RSZ-2008 (buffering pin _39990_/X: wire step options empty), with and
# without the corner wire RC, so the partition is placed for wire length and
# repaired ahead of legalization (place_repair.tcl)
export GPL_TIMING_DRIVEN             = 0
export POST_GLOBAL_PLACE_TCL         = $(PROJECT)/flow/scripts/unfence.tcl
export PRE_DETAIL_PLACE_TCL          = $(PROJECT)/flow/scripts/place_repair.tcl
export TIE_SHARE_BIN                 = 60
export TIE_SHARE_CELLS               = sg13g2_tiehi L_HI sg13g2_tielo L_LO
export POST_DETAIL_PLACE_TCL         = $(PROJECT)/flow/scripts/connect_supplies.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export PRE_CTS_TCL            = $(PROJECT)/flow/scripts/pre_cts.tcl
# buf_16 at every level took 75,600 um2 for 1,680 buffers; buf_8 gives the
# same latencies and skew for half the area
export CTS_BUF_LIST           = sg13g2_buf_8
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT)/flow/scripts/post_cts.tcl
export FLOW_SDC               = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 0.05
export CLOCK_SKEW_TARGETS     = core_clk 0.30 word_clk 0.30

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER      = Metal2
export MAX_ROUTING_LAYER      = Metal5
export PRE_GLOBAL_ROUTE_TCL   = $(PROJECT)/flow/scripts/global_route_setup.tcl
# Run 19 left buf_1 port buffers on 1,300 um nets at 308 fF and 1.94 ns, and
# a fanout buffer at 339 fF, where sign-off allows 300 fF: repair_design
# works 20% inside the limits from global route on (grt_margins.tcl)
export GRT_CAP_MARGIN         = 20
export GRT_SLEW_MARGIN        = 20

export GLOBAL_ROUTE_ARGS      = -congestion_iterations 30 -congestion_report_iter_step 10 -verbose

# Slew, setup and hold are repaired on the global route, and antennas there
# and after the detailed route. One more timing round follows the antenna
# repair, and it mends hold on the short branch of a path where the endpoint's
# long path has no setup to spare (runs/part_07_route.rst).
export SKIP_INCREMENTAL_REPAIR = 0
export POST_GLOBAL_ROUTE_TCL   = $(PROJECT)/flow/scripts/grt_repair.tcl

# Decap cells break M1.b beside some cells, so the rows get plain fill
export FILL_CELLS             = sg13g2_fill_1 sg13g2_fill_2
