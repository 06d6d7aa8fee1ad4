# ----------------------------------------------------------------------------
# Makefile: build, check and sign off Jacaranda-RDG
# ----------------------------------------------------------------------------

SIGNOFF ?= signoff
JOBS    ?= 4

include flow/flow.mk
include checks/checks.mk
include views/views.mk

PART_TOP_SYNTH = $(TOP_WORK)/results/ihp-sg13g2/rdg_top/base/1_2_yosys.v

.PHONY: test model-test designs function-part function-top early-part early-top mtbf

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Run with make -j so that the bench, the mutants and the flow share the machine
test: model-test function-part function-top early-part early-top part-check part-check-fails \
      checks-xprop checks-xprop-fails checks-scan-fails

model-test:
	python3 -m unittest discover -s model

designs:
	python3 designs/gen_designs.py
	git diff --exit-code designs/

function-part:
	$(SIGNOFF) run signoff/rdg_part.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/rdg_part.function

function-top:
	$(SIGNOFF) run signoff/rdg_top.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/rdg_top.function

early-part: part-place
	$(SIGNOFF) run signoff/rdg_part.toml --early $(PART_PLACED) -j $(JOBS) --out build/signoff/rdg_part.early

# The top has no placed partition in CI, so its early check reads its own
# synthesized netlist over views of the placed partition
early-top: part-place
	$(MAKE) part-views ABSTRACT_SOURCE=3_place
	$(MAKE) top-synth
	$(SIGNOFF) run signoff/rdg_top.toml --early $(PART_TOP_SYNTH) -D part_variant=base -j $(JOBS) \
	    --out build/signoff/rdg_top.early

# ----------------------------------------------------------------------------
# Synchronizer MTBF table
# ----------------------------------------------------------------------------
mtbf:
	python3 mtbf/mtbf.py

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Both levels from a clean checkout to GDS, signoff at each level, the
# project's own checks on the final netlists and the hand-off views. It takes
# hours: run it as make -j2 -k signoff, so that the levels overlap and every
# level and check reports.
.PHONY: signoff signoff-part signoff-top top-on-base top-built

# Each level's verdict is kept in a file, so that the own checks, which read
# sign-off's parasitics, still run after a failing verdict; the target signoff
# fails at the end if either level failed. The hand-off views come last, from
# the signed-off databases only.
signoff: signoff-part signoff-top checks
	@for level in rdg_part rdg_top; do \
	    echo "$$level: signoff exit status $$(cat build/signoff/$$level.status)"; \
	done
	test "$$(cat build/signoff/rdg_part.status build/signoff/rdg_top.status)" = "$$(printf '0\n0')"
	$(MAKE) views

signoff-part: part-eco
	mkdir -p build/signoff
	status=0; $(SIGNOFF) run signoff/rdg_part.toml -j 8 --out build/signoff/rdg_part || status=$$?; \
	echo $$status > build/signoff/rdg_part.status

# The top's flow runs on views of the routed partition before its repair
# (flow variant base), beside the partition's repair rounds under make -j.
# Its own repair rounds read the views of the repaired partition (eco), one
# corner a session, and its GDS merges that partition's. The rounds are asked
# for by file, since top-final would read the new views as changed inputs.
top-on-base: part-final
	$(MAKE) part-views PART_VIEW_VARIANT=base ABSTRACT_SOURCE=6_final
	$(MAKE) top-final

top-built: top-on-base part-eco
	$(MAKE) part-views PART_VIEW_VARIANT=eco ABSTRACT_SOURCE=6_final
	$(MAKE) -f flow/flow.mk $(TOP_ECO)/6_final.gds TOP_VIEWS=$(PART_ECO)

# The top's check of levels reads the partition's finished run
signoff-top: top-built signoff-part
	mkdir -p build/signoff
	$(MAKE) top-feeds-check
	status=0; $(SIGNOFF) run signoff/rdg_top.toml -j 8 --out build/signoff/rdg_top || status=$$?; \
	echo $$status > build/signoff/rdg_top.status

# The own checks read both levels' final netlists and sign-off's parasitics
checks: signoff-part signoff-top
