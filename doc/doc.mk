# ==============================================================================
# doc.mk : generated figures of the test note
# ==============================================================================
#
#   make -f doc/doc.mk test-note            the generated tables of doc/test.rst
#   make -f doc/doc.mk test-note-selftest   the generator refusing a report
#                                           with one figure removed
#
# Inputs: both levels' whole sign-off runs and one measurement of that pair
# (make measure), or copies of them:
#   make -f doc/doc.mk test-note TEST_NOTE_BANK_RUN=DIR TEST_NOTE_TOP_RUN=DIR TEST_NOTE_MEASURE=DIR
# Works alone or included by the Makefile; it names no tool.

TEST_NOTE_BANK_RUN ?= build/signoff/dbp_bank_full
# Release 1.2: the ECO'd top's whole run and the measurement of its layout
TEST_NOTE_TOP_RUN  ?= build/signoff/lenham_dbp_eco_full
TEST_NOTE_MEASURE  ?= build/measure_eco
TEST_NOTE          ?= doc/test.rst
TEST_NOTE_DEV      ?= build/test_note_dev
TEST_NOTE_PYTHON   ?= python3

# The figure that the self-test removes from its copy of the bank's report
TEST_NOTE_DROPPED  ?= hold_slack_shift_FF_ns

.PHONY: test-note test-note-selftest

test-note:
	$(TEST_NOTE_PYTHON) scripts/test_note_figures.py --bank-run $(TEST_NOTE_BANK_RUN) \
	    --top-run $(TEST_NOTE_TOP_RUN) --measure $(TEST_NOTE_MEASURE) --note $(TEST_NOTE)

# ------------------------------------------------------------------------------
# Self-test: copies of the runs and the note, one figure taken out of the
# bank's report (its time kept, so that only the figure is wrong); the
# generator must exit non-zero, name that figure in every fault line and
# leave the note as it was
# ------------------------------------------------------------------------------
TEST_NOTE_BAD := $(TEST_NOTE_DEV)/selftest

test-note-selftest:
	@rm -rf $(TEST_NOTE_BAD)
	@mkdir -p $(TEST_NOTE_BAD)/bank_run/layout $(TEST_NOTE_BAD)/bank_run/bench \
	          $(TEST_NOTE_BAD)/top_run/layout $(TEST_NOTE_BAD)/top_run/bench
	@for level in bank top; do \
	    if [ $$level = bank ]; then run=$(TEST_NOTE_BANK_RUN); else run=$(TEST_NOTE_TOP_RUN); fi; \
	    cp -p $$run/report.json $(TEST_NOTE_BAD)/$${level}_run/report.json; \
	    cp -p $$run/layout/final.v $(TEST_NOTE_BAD)/$${level}_run/layout/final.v; \
	    cp -p $$run/bench/run.*.log $(TEST_NOTE_BAD)/$${level}_run/bench/; \
	done
	@cp -rp $(TEST_NOTE_MEASURE) $(TEST_NOTE_BAD)/measure
	@sed -i 's|^\(dbp_bank  *\)\S*|\1$(TEST_NOTE_BAD)/bank_run|; s|^\(lenham_dbp  *\)\S*|\1$(TEST_NOTE_BAD)/top_run|' \
	    $(TEST_NOTE_BAD)/measure/summary.txt
	@$(TEST_NOTE_PYTHON) -c "import json, sys; path = sys.argv[1]; report = json.load(open(path)); \
	    del report['figures'][sys.argv[2]]; json.dump(report, open(path, 'w'))" \
	    $(TEST_NOTE_BAD)/bank_run/report.json $(TEST_NOTE_DROPPED)
	@touch -r $(TEST_NOTE_BANK_RUN)/report.json $(TEST_NOTE_BAD)/bank_run/report.json
	@cp $(TEST_NOTE) $(TEST_NOTE_BAD)/test.rst
	@if $(TEST_NOTE_PYTHON) scripts/test_note_figures.py --bank-run $(TEST_NOTE_BAD)/bank_run \
	        --top-run $(TEST_NOTE_BAD)/top_run --measure $(TEST_NOTE_BAD)/measure \
	        --note $(TEST_NOTE_BAD)/test.rst > $(TEST_NOTE_BAD)/refusal.log 2>&1; then \
	    echo "test-note-selftest: FAIL the generator accepted a report without $(TEST_NOTE_DROPPED)"; exit 1; \
	elif ! grep -q "no figure $(TEST_NOTE_DROPPED)" $(TEST_NOTE_BAD)/refusal.log \
	        || grep "FAULT" $(TEST_NOTE_BAD)/refusal.log | grep -qv "no figure $(TEST_NOTE_DROPPED)"; then \
	    echo "test-note-selftest: FAIL the refusal does not name $(TEST_NOTE_DROPPED) alone"; \
	    cat $(TEST_NOTE_BAD)/refusal.log; exit 1; \
	elif ! cmp -s $(TEST_NOTE) $(TEST_NOTE_BAD)/test.rst; then \
	    echo "test-note-selftest: FAIL the generator changed the note while refusing"; exit 1; \
	fi
	@cat $(TEST_NOTE_BAD)/refusal.log
	@echo "test-note-selftest: PASS (a report without $(TEST_NOTE_DROPPED) was refused)"
