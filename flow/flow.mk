# ----------------------------------------------------------------------------
# flow.mk: ORFS runs of the partition and the top
# ----------------------------------------------------------------------------

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF   ?= signoff
NUM_CORES ?= 4

PART_WORK    = $(ROOT)/build/flow_part
PART_RESULTS = $(PART_WORK)/results/ihp-sg13g2/rdg_part/base
PART_REPORTS = $(PART_WORK)/reports/ihp-sg13g2/rdg_part/base
PART_PLACED  = $(PART_RESULTS)/3_place.odb

TOP_WORK     = $(ROOT)/build/flow_top
TOP_VIEWS   ?= $(PART_RESULTS)
TOP_CORES    = 4
TOP_VARIANT ?= base

# ORFS runs from the project root, where the constraints name their pieces
# The partition's runs share the machine with the top's, so their thread
# count is pinned
PART_CORES = 8

# ORFS's stages depend on each other through files that its rules do not
# all name, so it always runs serially, also under make -j
ORFS_PART = $(MAKE) -j1 -C $(ROOT) -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(ROOT)/flow/rdg_part/config.mk \
            WORK_HOME=$(PART_WORK) NUM_CORES=$(PART_CORES)
ORFS_TOP  = $(MAKE) -j1 -C $(ROOT) -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(ROOT)/flow/rdg_top/config.mk \
            WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) PART_VIEWS=$(TOP_VIEWS) \
            FLOW_VARIANT=$(TOP_VARIANT)

CHECK_FLOORPLAN = openroad -no_init -exit $(ROOT)/flow/check_floorplan.tcl

.PHONY: part-synth part-place part-grt part-route part-final part-eco2 part-eco part-picture part-check part-check-fails part-views
.PHONY: top-synth top-place top-cts top-grt top-route top-final top-gds top-eco top-reports top-feeds top-feeds-check

# ORFS follows only the flow's own SDC, so a change to the constraints that it
# sources must touch it
$(ROOT)/flow/rdg_part/flow.sdc: $(ROOT)/constraints/rdg_part_func.sdc
	touch $@

$(ROOT)/flow/rdg_top/flow.sdc: $(ROOT)/constraints/rdg_top_func.sdc
	touch $@

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
part-synth: $(ROOT)/flow/rdg_part/flow.sdc
	$(ORFS_PART) synth

part-place: $(ROOT)/flow/rdg_part/flow.sdc
	$(ORFS_PART) place

# Judge congestion here before the detailed route is started
part-grt: $(ROOT)/flow/rdg_part/flow.sdc
	$(ORFS_PART) grt

part-route: $(ROOT)/flow/rdg_part/flow.sdc
	$(ORFS_PART) route

# Fill, parasitics, the final report, 6_final.odb and 6_final.gds, and the
# routed slack at sign-off's extraction corners (flow/scripts/corner_report.tcl)
CORNER_REPORT = run RUN_SCRIPT=$(ROOT)/flow/scripts/corner_report.tcl RUN_LOG_NAME_STEM=6_corner_report

part-final: $(ROOT)/flow/rdg_part/flow.sdc
	$(ORFS_PART) finish
	$(ORFS_PART) $(CORNER_REPORT)

# Timing repair on the routed database: see ECO rounds below. The top is
# placed and routed on the views of the second round (eco2), so that round is
# a target of its own, which make -j builds once for both levels
part-eco2: part-final
	$(MAKE) -C $(ROOT) -f $(ROOT)/flow/flow.mk $(ECO_RESULTS_part)/eco2/6_final.odb

part-eco: part-eco2
	$(MAKE) -C $(ROOT) -f $(ROOT)/flow/flow.mk $(PART_ECO)/6_final.gds

part-picture: part-place
	cd $(ROOT) && PICTURE_ODB=$(PART_PLACED) PICTURE_PNG=$(PART_REPORTS)/placed.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/picture.tcl

part-check: part-place
	CHECK_ODB=$(PART_PLACED) CHECK_CONFIG=$(ROOT)/flow/rdg_part/config.mk $(CHECK_FLOORPLAN)

# The check must fail on settings that route the partition into TopMetal1
part-check-fails: part-place
	! CHECK_ODB=$(PART_PLACED) CHECK_CONFIG=$(ROOT)/tests/cases/rdg_part_layers.mk \
	    $(CHECK_FLOORPLAN) > $(PART_REPORTS)/check_fails.log
	grep -q "^FAIL  MAX_ROUTING_LAYER is TopMetal1" $(PART_REPORTS)/check_fails.log

# One timing view per session, so that each corner keeps its own clock-to-output,
# written without the inputs' driving cell (flow/scripts/write_views.tcl).
# Each view then gets a library name of its own, because the top reads them in
# one session and OpenSTA refuses a second library of the same name.
# ABSTRACT_SOURCE=4_cts gives early views for the top before the partition is routed.
# The final views come from the repaired database: PART_VIEW_VARIANT=eco.
ABSTRACT_SOURCE ?= 6_final

PART_VIEW_VARIANT ?= base
PART_VIEW_RESULTS  = $(PART_WORK)/results/ihp-sg13g2/rdg_part/$(PART_VIEW_VARIANT)

part-views:
	for corner in fast "" slow; do \
	    $(ORFS_PART) FLOW_VARIANT=$(PART_VIEW_VARIANT) run RUN_SCRIPT=$(ROOT)/flow/scripts/write_views.tcl \
	        RUN_LOG_NAME_STEM=views_$${corner:-typ} ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=$$corner || exit 1; \
	done
	for corner in typ fast slow; do \
	    sed -i "1s/^library (rdg_part)/library (rdg_part_$$corner)/" $(PART_VIEW_RESULTS)/rdg_part_$$corner.lib; \
	done

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/rdg_top/$(TOP_VARIANT)
TOP_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/rdg_top/$(TOP_VARIANT)

TOP_SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                $(TOP_VIEWS)/rdg_part_slow.lib

# The top's synthesis reads the partition's views
top-synth: $(ROOT)/flow/rdg_top/flow.sdc
	$(ORFS_TOP) synth

top-place: $(ROOT)/flow/rdg_top/flow.sdc
	$(ORFS_TOP) place

top-cts: $(ROOT)/flow/rdg_top/flow.sdc
	$(ORFS_TOP) cts

# Congestion is judged here, under the banks and in the stem, before the
# detailed route is started
top-grt: $(ROOT)/flow/rdg_top/flow.sdc
	$(ORFS_TOP) grt

top-route: $(ROOT)/flow/rdg_top/flow.sdc
	$(ORFS_TOP) route

# Fill, parasitics and the final report, which need no partition layout
top-final: $(ROOT)/flow/rdg_top/flow.sdc
	$(ORFS_TOP) $(TOP_WORK)/logs/ihp-sg13g2/rdg_top/$(TOP_VARIANT)/6_report.log
	$(ORFS_TOP) $(CORNER_REPORT)

# The GDS merges the banks' and the routed partition's own
top-gds: $(ROOT)/flow/rdg_top/flow.sdc
	$(ORFS_TOP) finish

# Timing repair on the routed top: see ECO rounds below
top-eco: top-final
	$(MAKE) -C $(ROOT) -f $(ROOT)/flow/flow.mk $(TOP_ECO)/6_final.gds TOP_VIEWS=$(TOP_VIEWS)

# Worst paths at the slow corner and the picture of a stage's database,
# placement unless TOP_STAGE names another
TOP_STAGE      ?= 3_place
TOP_PARASITICS ?= placement
TOP_TREE       ?= 0

top-reports:
	cd $(ROOT) && PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SLOW_LIB_FILES="$(TOP_SLOW_LIBS)" \
	    REPORT_ODB=$(TOP_RESULTS)/$(TOP_STAGE).odb REPORT_SDC=$(ROOT)/flow/rdg_top/flow.sdc \
	    REPORT_PARASITICS=$(TOP_PARASITICS) REPORT_TREE=$(TOP_TREE) REPORT_FILE=$(TOP_REPORTS)/$(TOP_STAGE)_paths.rpt \
	    openroad -no_init -threads $(TOP_CORES) -exit flow/scripts/report_top.tcl
	cd $(ROOT) && PICTURE_ODB=$(TOP_RESULTS)/$(TOP_STAGE).odb PICTURE_PNG=$(TOP_REPORTS)/$(TOP_STAGE).png \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/picture_top.tcl

# Feed points of the sign-off drop analysis, one at each end of every TopMetal2 strap
FEED_TOML ?= $(ROOT)/signoff/rdg_top_feeds.toml

top-feeds:
	cd $(ROOT) && FEED_ODB=$(TOP_RESULTS)/2_floorplan.odb FEED_TOML=$(FEED_TOML) \
	    openroad -no_init -exit flow/scripts/feed_points_top.tcl

# The committed feed points must be those of the floorplan that is signed off
top-feeds-check:
	mkdir -p $(ROOT)/build/signoff
	$(MAKE) -f $(ROOT)/flow/flow.mk top-feeds FEED_TOML=$(ROOT)/build/signoff/rdg_top_feeds.toml > $(ROOT)/build/signoff/rdg_top_feeds.log
	diff -u $(ROOT)/signoff/rdg_top_feeds.toml $(ROOT)/build/signoff/rdg_top_feeds.toml

# ----------------------------------------------------------------------------
# ECO rounds
# ----------------------------------------------------------------------------
# Timing repair on the routed database (flow/scripts/eco.tcl). A round reads a
# flow variant's 6_final.odb with sign-off's own parasitics of it, repairs,
# reroutes and writes the next variant, whose final report, and in the last
# round its GDS, follow from the stock steps. Both levels are signed off and
# viewed from the variant eco. The flow estimates wires at sign-off's corners
# (flow/scripts/layer_rc.tcl), so the top needs one round. The partition
# takes two: its routed layout reads up to 0.8 ns worse than its global
# route, the first round leaves a few picoseconds on each side and the
# second meets both (runs/part_09_leaf_regroup.rst, run 20).
#
# The top's round also puts a strong buffer at each partition output whose net
# reaches more than 0.8 ns of slew at a load. A partition's output drivers are
# small: row_valid's view gives 3.85 ns at 1 fF and 4.81 ns at its routed load
# of 171 fF (1.07 ns of slew), the resizer can't rebuffer a block's output
# (RSZ-0075), and the build of commit 79b3e2f, with the threshold at 2.0 ns,
# missed setup by 0.098 ns on that net. The round then balances its core
# clock on the extracted layout (flow/scripts/eco_clock_top.tcl), from the
# partition's slow view.
#
# The partition's third round only evens out its register clock arrivals on
# the extracted tree (flow/scripts/eco_clock_part.tcl), within the window of
# PART_CLOCK_SPREAD, and its last round repairs on the extraction of that:
# run 21 took the core registers from 2.363 to 3.267 ns to 2.582 to 2.983 ns
# (runs/part_10_clock_round.rst).
#
# $(1) level, $(2) source variant, $(3) target variant, $(4) setup margin in
# ns, $(5) further stock steps, $(6) load slew in ns above which a block's
# output gets a buffer at its pin, $(7) the partition's slow view for the
# clock balance, $(8) the register windows of a clock round, $(9) register
# clock slew in ns at the slow corner above which a clock leaf gets a copy of
# its buffer
define ECO_ROUND
$$(ECO_RESULTS_$(1))/$(3)/6_final.odb: $$(ECO_RESULTS_$(1))/$(2)/6_final.odb $$(ROOT)/flow/scripts/eco.tcl \
                                       $$(ROOT)/flow/scripts/eco_clock_top.tcl $$(ROOT)/flow/scripts/clock_view.tcl \
                                       $$(ROOT)/flow/scripts/eco_clock_part.tcl
	cd $$(ROOT) && $$(SIGNOFF) run signoff/rdg_$(1).toml --only parasitics -D $(1)_variant=$(2) \
	    --out $$(ROOT)/build/signoff/rdg_$(1).$(2)
	$$(ORFS_$(1)) FLOW_VARIANT=$(3) run RUN_SCRIPT=$$(ROOT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_SOURCE=$$(ECO_RESULTS_$(1))/$(2) ECO_SPEF_DIR=$$(ROOT)/build/signoff/rdg_$(1).$(2)/parasitics \
	    ECO_SETUP_MARGIN=$(4) ECO_BLOCK_SLEW=$(6) ECO_PART_VIEW=$(7) ECO_CLOCK_SPREAD="$(8)" \
	    ECO_CLOCK_LEAF_SLEW=$(9)
	$$(ORFS_$(1)) FLOW_VARIANT=$(3) do-6_report $(5)
	$$(ORFS_$(1)) FLOW_VARIANT=$(3) $$(CORNER_REPORT)
	cp $$(ECO_RESULTS_$(1))/$(3)/6_1_fill.sdc $$(ECO_RESULTS_$(1))/$(3)/6_final.sdc
endef

ECO_RESULTS_part = $(PART_WORK)/results/ihp-sg13g2/rdg_part
ECO_RESULTS_top  = $(TOP_WORK)/results/ihp-sg13g2/rdg_top
ORFS_part        = $(ORFS_PART)
ORFS_top         = $(ORFS_TOP)
PART_ECO         = $(ECO_RESULTS_part)/eco
# Register window of each clock in the partition's clock round, in ns: with
# the top's registers inside the partitions' window, the flat core skew is
# about the partition's own (limit 0.6 ns)
PART_CLOCK_SPREAD = core_clk 0.40 word_clk 0.40
TOP_ECO          = $(ECO_RESULTS_top)/eco

$(eval $(call ECO_ROUND,part,base,eco1,0.10,,,,))
$(eval $(call ECO_ROUND,part,eco1,eco2,0.10,,,,))
$(eval $(call ECO_ROUND,part,eco2,eco_clock,0.10,,,,$(PART_CLOCK_SPREAD)))
$(eval $(call ECO_ROUND,part,eco_clock,eco,0.10,do-gds,,,,0.20))
$(eval $(call ECO_ROUND,top,$(TOP_VARIANT),eco,0.10,do-gds,0.8,$(TOP_VIEWS)/rdg_part_slow.lib))

$(PART_ECO)/6_final.gds: $(PART_ECO)/6_final.odb
$(TOP_ECO)/6_final.gds: $(TOP_ECO)/6_final.odb
