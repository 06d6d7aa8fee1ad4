# ----------------------------------------------------------------------------
# flow.mk: ORFS runs of the partition and the top
# ----------------------------------------------------------------------------

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

PART_WORK    = $(ROOT)/build/flow_part
PART_RESULTS = $(PART_WORK)/results/ihp-sg13g2/rdg_part/base
PART_REPORTS = $(PART_WORK)/reports/ihp-sg13g2/rdg_part/base
PART_PLACED  = $(PART_RESULTS)/3_place.odb

TOP_WORK     = $(ROOT)/build/flow_top

# ORFS runs from the project root, where the constraints name their pieces
ORFS_PART = $(MAKE) -C $(ROOT) -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(ROOT)/flow/rdg_part/config.mk \
            WORK_HOME=$(PART_WORK) NUM_CORES=$(NUM_CORES)
ORFS_TOP  = $(MAKE) -C $(ROOT) -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(ROOT)/flow/rdg_top/config.mk \
            WORK_HOME=$(TOP_WORK) NUM_CORES=$(NUM_CORES)

CHECK_FLOORPLAN = openroad -no_init -exit $(ROOT)/flow/check_floorplan.tcl

.PHONY: part-synth part-place part-picture part-check part-check-fails part-views top-synth top-place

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

# One timing view per session, so that each corner keeps its own clock-to-output.
# Each view then gets a library name of its own, because the top reads them in
# one session and OpenSTA refuses a second library of the same name.
# ABSTRACT_SOURCE=4_cts gives early views for the top before the partition is routed.
ABSTRACT_SOURCE ?= 6_final

part-views:
	$(ORFS_PART) do-generate_abstract ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=
	$(ORFS_PART) do-generate_abstract ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=fast
	$(ORFS_PART) do-generate_abstract ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNERS=slow
	for corner in typ fast slow; do \
	    sed -i "1s/^library (rdg_part)/library (rdg_part_$$corner)/" $(PART_RESULTS)/rdg_part_$$corner.lib; \
	done

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
top-place: $(ROOT)/flow/rdg_top/flow.sdc
	$(ORFS_TOP) place

# The top's synthesis reads the partition's views
top-synth: $(ROOT)/flow/rdg_top/flow.sdc
	$(ORFS_TOP) synth
