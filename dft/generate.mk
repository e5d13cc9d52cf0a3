# ============================================================================
# generate.mk : stuck-at pattern generation
# ============================================================================

DFT_VENV          ?= $(DFT_DIR)/venv
DFT_PYTHON        ?= $(DFT_VENV)/bin/python
DFT_GENERATE_DIR  ?= $(DFT_DIR)/generate
DFT_SEED          ?= 1
DFT_CONFLICTS     ?= 10000
DFT_MEMORY_FAULTS ?= $(DFT_DIR)/memory/macro_faults.txt
DFT_GENERATE_RUN  := PYTHONDONTWRITEBYTECODE=1 $(DFT_PYTHON) dft/generate.py --seed $(DFT_SEED) \
                     --conflicts $(DFT_CONFLICTS)

.PHONY: dft-generate dft-generate-selftest dft-generate-repeat

# The solver package comes from the registry. Pip keeps no cache, so that
# the rule also runs with an empty HOME, and a failed install removes the
# folder so that the next make tries again.
$(DFT_VENV): dft/requirements.txt
	rm -rf $@
	python3 -m venv $@ && $@/bin/pip install --no-cache-dir --disable-pip-version-check -q \
	    -r dft/requirements.txt || { rm -rf $@; exit 1; }
	touch $@

# The routed netlists are read in place and never made from here
dft-generate: $(DFT_VENV)
	@for netlist in $(DFT_TOP_NETLIST) $(DFT_PARTITION_NETLIST); do \
	    test -f $$netlist || { echo "dft-generate: FAIL, $$netlist is missing"; exit 1; }; done
	$(DFT_GENERATE_RUN) --top $(DFT_TOP_NETLIST) --partition $(DFT_PARTITION_NETLIST) \
	    --out $(DFT_GENERATE_DIR) --threads $(DFT_THREADS) --memory-faults $(DFT_MEMORY_FAULTS)

# A second run must give the same chains, patterns and fault list
dft-generate-repeat: dft-generate
	$(DFT_GENERATE_RUN) --top $(DFT_TOP_NETLIST) --partition $(DFT_PARTITION_NETLIST) \
	    --out $(DFT_GENERATE_DIR)/repeat --threads $(DFT_THREADS) --memory-faults $(DFT_MEMORY_FAULTS)
	@cmp $(DFT_GENERATE_DIR)/digests.txt $(DFT_GENERATE_DIR)/repeat/digests.txt \
	    && echo "dft-generate-repeat: PASS, two runs give the same digests" \
	    || { echo "dft-generate-repeat: FAIL, the two runs' digests differ"; exit 1; }

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# The small case must give its expected classes, and its patterns must
# replay; a copy whose redundant term is made testable, a pattern file
# with one expected bit flipped and a run at another seed must each fail.
DFT_SMALL          := tests/cases/dft/stuck_at
DFT_SMALL_OUT      := $(DFT_GENERATE_DIR)/selftest
DFT_SMALL_RUN      := $(DFT_GENERATE_RUN) --threads 2 --expect $(DFT_SMALL)/expected_classes.txt

dft-generate-selftest: $(DFT_VENV)
	@rm -rf $(DFT_SMALL_OUT)
	@mkdir -p $(DFT_SMALL_OUT)
	@$(DFT_SMALL_RUN) --top $(DFT_SMALL)/small_core.v --out $(DFT_SMALL_OUT)/good > $(DFT_SMALL_OUT)/good.log 2>&1 \
	    || { cat $(DFT_SMALL_OUT)/good.log; echo "dft-generate-selftest: FAIL, the small case misses its classes"; exit 1; }
	@PYTHONDONTWRITEBYTECODE=1 $(DFT_PYTHON) $(DFT_SMALL)/check_patterns.py --netlist $(DFT_SMALL)/small_core.v \
	    --run $(DFT_SMALL_OUT)/good \
	    || { echo "dft-generate-selftest: FAIL, the small case's patterns do not replay"; exit 1; }
	@$(DFT_SMALL_RUN) --top $(DFT_SMALL)/bad_core.v --out $(DFT_SMALL_OUT)/bad > $(DFT_SMALL_OUT)/bad.log 2>&1; \
	    status=$$?; grep '^fault\|mismatches\|^generate:' $(DFT_SMALL_OUT)/bad.log; \
	    [ $$status -ne 0 ] && grep -q '^fault u_vote.u_term_bc/A sa0: class detected, expected redundant' \
	    $(DFT_SMALL_OUT)/bad.log \
	    || { echo "dft-generate-selftest: FAIL, the testable term was not found"; exit 1; }
	@mkdir -p $(DFT_SMALL_OUT)/flipped
	@cp $(DFT_SMALL_OUT)/good/faults.txt $(DFT_SMALL_OUT)/flipped/
	@awk '/^pattern 2 /{found = 1} found && /^unload/ && !done \
	    {$$3 = (substr($$3, 1, 1) == "0" ? "1" : "0") substr($$3, 2); done = 1} {print}' \
	    $(DFT_SMALL_OUT)/good/stuck.pat > $(DFT_SMALL_OUT)/flipped/stuck.pat
	@! PYTHONDONTWRITEBYTECODE=1 $(DFT_PYTHON) $(DFT_SMALL)/check_patterns.py --netlist $(DFT_SMALL)/small_core.v \
	    --run $(DFT_SMALL_OUT)/flipped \
	    || { echo "dft-generate-selftest: FAIL, a flipped expected bit replays"; exit 1; }
	@$(DFT_SMALL_RUN) --top $(DFT_SMALL)/small_core.v --out $(DFT_SMALL_OUT)/again > /dev/null 2>&1
	@$(DFT_SMALL_RUN) --top $(DFT_SMALL)/small_core.v --out $(DFT_SMALL_OUT)/seed2 --seed 2 > /dev/null 2>&1
	@cmp -s $(DFT_SMALL_OUT)/good/digests.txt $(DFT_SMALL_OUT)/again/digests.txt \
	    || { echo "dft-generate-selftest: FAIL, two runs of the small case differ"; exit 1; }
	@! cmp -s $(DFT_SMALL_OUT)/good/digests.txt $(DFT_SMALL_OUT)/seed2/digests.txt \
	    || { echo "dft-generate-selftest: FAIL, another seed gives the same digests"; exit 1; }
	@echo "dft-generate-selftest: PASS, the small case gives its classes and replays, and its testable copy, a flipped bit and another seed fail"
