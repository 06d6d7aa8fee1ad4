# ----------------------------------------------------------------------------
# Makefile: build, check and sign off Jacaranda-RDG
# ----------------------------------------------------------------------------

SIGNOFF ?= signoff
JOBS    ?= 4
LEVELS  := rdg_part rdg_top

.PHONY: test model-test designs function mtbf

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
test: model-test function

model-test:
	python3 -m unittest discover -s model

designs:
	python3 designs/gen_designs.py
	git diff --exit-code designs/

function:
	for level in $(LEVELS); do \
	    $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench -j $(JOBS) \
	        --out build/signoff/$$level.function || exit 1; \
	done

# ----------------------------------------------------------------------------
# Synchronizer MTBF table
# ----------------------------------------------------------------------------
mtbf:
	python3 mtbf/mtbf.py
