# ----------------------------------------------------------------------------
# views.mk: hand-off views of both levels for chip integration
# ----------------------------------------------------------------------------

VIEWS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_WORK     = $(VIEWS_ROOT)/build/views
VIEWS_JOBS    ?= 4
VIEWS_THREADS ?= 2
VIEWS_RUN      = python3 $(VIEWS_ROOT)/views/views.py --work $(VIEWS_WORK) --jobs $(VIEWS_JOBS) --threads $(VIEWS_THREADS)

.PHONY: views views-part views-top views-fails

# Each level's views come from its signed-off database, and the read-back
# fails on a missing or unread view
views: views-part views-top

views-part:
	$(VIEWS_RUN) build rdg_part
	$(VIEWS_RUN) check rdg_part

# The top's read-back times it on the partition's hand-off timing views
views-top: views-part
	$(VIEWS_RUN) build rdg_top
	$(VIEWS_RUN) check rdg_top

# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------
# The read-back must fail on a LEF wider than the layout, on constraints that
# name a missing port, and on the committed constraints, which are no plain
# SDC. Each reads the partition's built views with one of them replaced.
views-fails: views-part
	mkdir -p $(VIEWS_WORK)/fails
	! $(VIEWS_RUN) check rdg_part --only layout --report $(VIEWS_WORK)/fails/lef.rpt \
	    --replace rdg_part.lef=$(VIEWS_ROOT)/tests/cases/rdg_part_wide.lef > $(VIEWS_WORK)/fails/lef.log 2>&1
	grep -q "^FAIL  LEF size 1200.000 x 1936.460 um" $(VIEWS_WORK)/fails/lef.log
	! $(VIEWS_RUN) check rdg_part --only timing --mode func --corner slow --report $(VIEWS_WORK)/fails/sdc.rpt \
	    --replace rdg_part_func.sdc=$(VIEWS_ROOT)/tests/cases/rdg_part_func_missing_port.sdc > $(VIEWS_WORK)/fails/sdc.log 2>&1
	grep -q "^FAIL  rdg_part_func_missing_port.sdc read, 1 warnings" $(VIEWS_WORK)/fails/sdc.log
	grep -q "^note: Warning [0-9]*: .*port 'desc_parity' not found" $(VIEWS_WORK)/fails/sdc.log
	! $(VIEWS_RUN) check rdg_part --only sdc --report $(VIEWS_WORK)/fails/plain.rpt \
	    --replace rdg_part_func.sdc=$(VIEWS_ROOT)/constraints/rdg_part_func.sdc > $(VIEWS_WORK)/fails/plain.log 2>&1
	grep -q "^FAIL  rdg_part_func.sdc is plain SDC: commands \['set', 'source'\]" $(VIEWS_WORK)/fails/plain.log
