# ==============================================================================
# doc.mk : generated figures of the test note
# ==============================================================================
#
#   make -f doc/doc.mk test-note            the generated tables of doc/test.rst:
#                                           release 1.2 and the speed grade
#   make -f doc/doc.mk test-note-release    release 1.2's tables alone; the
#                                           grade's section kept as it stands
#   make -f doc/doc.mk test-note-selftest   the generator refusing three bad
#                                           copies of the release's runs
#
# Inputs: both levels' whole sign-off runs and one measurement of that pair
# (make measure), for the release and for the grade, or copies of them:
#   make -f doc/doc.mk test-note TEST_NOTE_BANK_RUN=DIR TEST_NOTE_TOP_RUN=DIR TEST_NOTE_MEASURE=DIR \
#       TEST_NOTE_GRADE_BANK_RUN=DIR TEST_NOTE_GRADE_TOP_RUN=DIR TEST_NOTE_GRADE_MEASURE=DIR
# Each run's configuration and command are read from the run itself.
# Works alone or included by the Makefile; it names no tool.

TEST_NOTE_BANK_RUN ?= build/signoff/dbp_bank_full
# The 1.1 GHz product: the top's whole run and the measurement of its layout
TEST_NOTE_TOP_RUN  ?= build/signoff/lenham_dbp_full
TEST_NOTE_MEASURE  ?= build/measure

# Release 1.3's speed grade: both levels' whole runs and their measurement
TEST_NOTE_GRADE_BANK_RUN ?= build/signoff/dbp_bank_1g2_full
TEST_NOTE_GRADE_TOP_RUN  ?= build/signoff/lenham_dbp_1g2_full
TEST_NOTE_GRADE_MEASURE  ?= build/measure_1g2
TEST_NOTE_GRADE_TITLE    ?= Speed grade 1.2 GHz (release 1.5)

TEST_NOTE          ?= doc/test.rst
TEST_NOTE_DEV      ?= build/test_note_dev
TEST_NOTE_PYTHON   ?= python3
TEST_NOTE_SCRIPT   ?= scripts/test_note_figures.py

# The figure that the self-test removes from its copy of the bank's report
TEST_NOTE_DROPPED  ?= hold_slack_shift_FF_ns

TEST_NOTE_RELEASE_RUNS = --bank-run $(TEST_NOTE_BANK_RUN) --top-run $(TEST_NOTE_TOP_RUN) \
                         --measure $(TEST_NOTE_MEASURE)

.PHONY: test-note test-note-release test-note-selftest

# The note is made after a whole make signoff, which builds the release and
# the grade: a grade run that is missing or still in progress fails it.
test-note:
	@$(TEST_NOTE_PYTHON) $(TEST_NOTE_SCRIPT) $(TEST_NOTE_RELEASE_RUNS) \
	    --grade-bank-run $(TEST_NOTE_GRADE_BANK_RUN) --grade-top-run $(TEST_NOTE_GRADE_TOP_RUN) \
	    --grade-measure $(TEST_NOTE_GRADE_MEASURE) --grade-title '$(TEST_NOTE_GRADE_TITLE)' \
	    --note $(TEST_NOTE) \
	    || { echo "test-note: FAIL (make test-note-release refreshes the release's tables alone)"; exit 1; }

# Release 1.2's tables from its own runs while the grade has none: release
# 1.2's test note is regenerated from the release's final run, which builds
# no grade. The grade's section is left as it stands, and the generator says so.
test-note-release:
	$(TEST_NOTE_PYTHON) $(TEST_NOTE_SCRIPT) $(TEST_NOTE_RELEASE_RUNS) --release-only --note $(TEST_NOTE)

# ------------------------------------------------------------------------------
# Self-test: copies of the release's runs and the note, each with one fault
# (its report's time kept, so that only the fault is wrong); the generator
# must exit non-zero, name that fault in every fault line and leave the note
# as it was
#   figure         one figure taken out of the bank's report
#   configuration  the configuration's name taken out of the top's report
#   command        the top's design check command line cut short, so that
#                  the run's --out is not known
# ------------------------------------------------------------------------------
TEST_NOTE_BAD := $(TEST_NOTE_DEV)/selftest

# $(call test_note_copy,CASE): of both runs, what the generator reads (report,
# bench logs, final netlist, design check command line); of the measurement,
# its summary, naming the copies, and its logs; and the note; in
# TEST_NOTE_BAD/CASE
define test_note_copy
@rm -rf $(TEST_NOTE_BAD)/$(1)
@for level in bank top; do \
    if [ $$level = bank ]; then run=$(TEST_NOTE_BANK_RUN); else run=$(TEST_NOTE_TOP_RUN); fi; \
    copy=$(TEST_NOTE_BAD)/$(1)/$${level}_run; \
    mkdir -p $$copy/layout $$copy/bench $$copy/design; \
    cp -p $$run/report.json $$copy/report.json; \
    cp -p $$run/layout/final.v $$copy/layout/final.v; \
    cp -p $$run/bench/run.*.log $$copy/bench/; \
    cp -p $$run/design/build.log.cmd $$copy/design/build.log.cmd; \
done
@mkdir -p $(TEST_NOTE_BAD)/$(1)/measure
@cp -p $(TEST_NOTE_MEASURE)/summary.txt $(TEST_NOTE_MEASURE)/*.log $(TEST_NOTE_BAD)/$(1)/measure/
@sed -i 's|^\(dbp_bank  *\)\S*|\1$(TEST_NOTE_BAD)/$(1)/bank_run|; s|^\(lenham_dbp  *\)\S*|\1$(TEST_NOTE_BAD)/$(1)/top_run|' \
    $(TEST_NOTE_BAD)/$(1)/measure/summary.txt
@cp $(TEST_NOTE) $(TEST_NOTE_BAD)/$(1)/test.rst
endef

# $(call test_note_edit,CASE,LEVEL,PYTHON): PYTHON changes the dict 'report'
# of LEVEL's report copy (bank or top); the file keeps its time
define test_note_edit
@$(TEST_NOTE_PYTHON) -c "import json, sys; path = sys.argv[1]; report = json.load(open(path)); \
    $(3); json.dump(report, open(path, 'w'))" $(TEST_NOTE_BAD)/$(1)/$(2)_run/report.json
@touch -r $(TEST_NOTE_BANK_RUN)/report.json $(TEST_NOTE_BAD)/$(1)/bank_run/report.json
@touch -r $(TEST_NOTE_TOP_RUN)/report.json $(TEST_NOTE_BAD)/$(1)/top_run/report.json
endef

# $(call test_note_refused,CASE,TEXT): the generator refuses CASE's copies,
# each fault line holds TEXT, and the note copy is unchanged
define test_note_refused
@if $(TEST_NOTE_PYTHON) $(TEST_NOTE_SCRIPT) --release-only --bank-run $(TEST_NOTE_BAD)/$(1)/bank_run \
        --top-run $(TEST_NOTE_BAD)/$(1)/top_run --measure $(TEST_NOTE_BAD)/$(1)/measure \
        --note $(TEST_NOTE_BAD)/$(1)/test.rst > $(TEST_NOTE_BAD)/$(1)/refusal.log 2>&1; then \
    echo "test-note-selftest: FAIL $(1): the generator accepted it"; exit 1; \
elif ! grep -qF "$(2)" $(TEST_NOTE_BAD)/$(1)/refusal.log \
        || grep "FAULT" $(TEST_NOTE_BAD)/$(1)/refusal.log | grep -qvF "$(2)"; then \
    echo "test-note-selftest: FAIL $(1): the refusal does not name '$(2)' alone"; \
    cat $(TEST_NOTE_BAD)/$(1)/refusal.log; exit 1; \
elif ! cmp -s $(TEST_NOTE) $(TEST_NOTE_BAD)/$(1)/test.rst; then \
    echo "test-note-selftest: FAIL $(1): the generator changed the note while refusing"; exit 1; \
fi
@cat $(TEST_NOTE_BAD)/$(1)/refusal.log
@echo "test-note-selftest: $(1) refused"
endef

test-note-selftest:
	$(call test_note_copy,figure)
	$(call test_note_edit,figure,bank,del report['figures']['$(TEST_NOTE_DROPPED)'])
	$(call test_note_refused,figure,no figure $(TEST_NOTE_DROPPED))
	$(call test_note_copy,configuration)
	$(call test_note_edit,configuration,top,del report['name'])
	$(call test_note_refused,configuration,names no configuration)
	$(call test_note_copy,command)
	@head -c 100 $(TEST_NOTE_TOP_RUN)/design/build.log.cmd > $(TEST_NOTE_BAD)/command/top_run/design/build.log.cmd
	$(call test_note_refused,command,build.log.cmd is not 'cd ROOT)
	@echo "test-note-selftest: PASS (3 bad inputs refused: no $(TEST_NOTE_DROPPED), no configuration name, no --out)"
