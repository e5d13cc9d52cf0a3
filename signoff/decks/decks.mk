# ============================================================================
# decks.mk : self-test of the project's own rule decks
# ============================================================================
# wide_line_space.drc runs in sign-off's drc check of every top-level
# configuration. Here it runs on a GDS of six cases, of which two break
# the rule, and must mark those two alone. A variant of the deck that looks
# for a space of 2 um, the layer's plain minimum, marks nothing there, and
# the verdict must then fail.

OWN_DECKS_SELFTEST ?= $(BUILD)/own_decks_selftest
KLAYOUT ?= klayout

.PHONY: own-decks-selftest
own-decks-selftest: signoff/decks/wide_line_space.drc signoff/decks/wide_line_space_cases.py \
        signoff/decks/wide_line_space_selftest.py
	@rm -rf $(OWN_DECKS_SELFTEST) && mkdir -p $(OWN_DECKS_SELFTEST)
	@$(KLAYOUT) -b -r signoff/decks/wide_line_space_cases.py \
	    -rd out=$(abspath $(OWN_DECKS_SELFTEST))/cases.gds > $(OWN_DECKS_SELFTEST)/cases.log 2>&1 \
	    || { tail -n 20 $(OWN_DECKS_SELFTEST)/cases.log; exit 1; }
	@$(KLAYOUT) -b -r signoff/decks/wide_line_space.drc \
	    -rd input=$(abspath $(OWN_DECKS_SELFTEST))/cases.gds -rd top_cell=wide_line_space_cases \
	    -rd report=$(abspath $(OWN_DECKS_SELFTEST))/cases.lyrdb > $(OWN_DECKS_SELFTEST)/deck.log 2>&1 \
	    || { tail -n 20 $(OWN_DECKS_SELFTEST)/deck.log; exit 1; }
	python3 signoff/decks/wide_line_space_selftest.py $(OWN_DECKS_SELFTEST)/cases.lyrdb
	@sed 's/^space_wide = 5.0$$/space_wide = 2.0/' signoff/decks/wide_line_space.drc \
	    > $(OWN_DECKS_SELFTEST)/variant_2um.drc
	@cmp -s signoff/decks/wide_line_space.drc $(OWN_DECKS_SELFTEST)/variant_2um.drc \
	    && { echo "own-decks-selftest: the 2 um variant equals the deck"; exit 1; } || true
	@$(KLAYOUT) -b -r $(OWN_DECKS_SELFTEST)/variant_2um.drc \
	    -rd input=$(abspath $(OWN_DECKS_SELFTEST))/cases.gds -rd top_cell=wide_line_space_cases \
	    -rd report=$(abspath $(OWN_DECKS_SELFTEST))/variant_2um.lyrdb > $(OWN_DECKS_SELFTEST)/variant_2um.log 2>&1 \
	    || { tail -n 20 $(OWN_DECKS_SELFTEST)/variant_2um.log; exit 1; }
	@if python3 signoff/decks/wide_line_space_selftest.py $(OWN_DECKS_SELFTEST)/variant_2um.lyrdb; then \
	    echo "own-decks-selftest: FAIL: the verdict passed the 2 um variant, which marks no case"; exit 1; \
	else \
	    echo "own-decks-selftest: the 2 um variant fails the verdict, as it must"; \
	fi
	@echo "own-decks-selftest: PASS"
