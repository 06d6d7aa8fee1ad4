# ----------------------------------------------------------------------------
# Makefile: build, check and sign off Jacaranda-RDG
# ----------------------------------------------------------------------------

SIGNOFF ?= signoff
JOBS    ?= 4

include flow/flow.mk
include checks/checks.mk

PART_TOP_SYNTH = $(TOP_WORK)/results/ihp-sg13g2/rdg_top/base/1_2_yosys.v

.PHONY: test model-test designs function-part function-top early-part early-top shift-placed mtbf

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Run with make -j so that the bench, the mutants and the flow share the machine
test: model-test function-part function-top early-part early-top part-check part-check-fails \
      checks-xprop checks-xprop-fails checks-scan-fails shift-placed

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
	$(SIGNOFF) run signoff/rdg_top.toml --early $(PART_TOP_SYNTH) -j $(JOBS) --out build/signoff/rdg_top.early

# The shift-mode word bus proof and its failing case, on the placed partition
shift-placed: part-place
	$(MAKE) checks-shift checks-shift-fails CHECK_PART_STAGE=3_place

# ----------------------------------------------------------------------------
# Synchronizer MTBF table
# ----------------------------------------------------------------------------
mtbf:
	python3 mtbf/mtbf.py

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Both levels from a clean checkout to GDS, signoff at each level and the
# project's own checks on the final netlists. It takes hours: run it as
# make -k signoff, so that every level and check reports.
.PHONY: signoff signoff-part signoff-top

signoff: signoff-part signoff-top checks

signoff-part: part-final
	$(SIGNOFF) run signoff/rdg_part.toml -j 8 --out build/signoff/rdg_part

# The top is built on views written from the routed partition, one corner a session
signoff-top: part-final
	$(MAKE) part-views ABSTRACT_SOURCE=6_final
	$(MAKE) top-gds
	$(SIGNOFF) run signoff/rdg_top.toml -j 8 --out build/signoff/rdg_top

checks: part-final top-gds
