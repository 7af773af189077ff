# ==============================================================================
# eco_release.mk : release 1.2 sign-off, flat timing and measurements
# ==============================================================================
#
# Outside the build: release 1.2's layout ECO is no longer laid out, judged or
# handed off, and the Makefile no longer includes this file; the 1.1 GHz
# product's flat timing, reset check and measurements are in
# tools/release.mk. It runs at commit d11832f.
#
#   make eco-signoff   whole sign-off of the ECO'd top (signoff/lenham_dbp_eco.toml)
#   make eco-flat      flat timing of both levels on the ECO layout
#   make eco-reset-x   four-state reset check of the patched RTL
#   make eco-measure   every own measurement on the ECO layout
#
# Included after top.mk, eco.mk and eco_flow.mk. The bank is release 1.1's:
# its whole run (BANK_SIGNOFF_RUN) is the one that these runs pair with.

ECO_SIGNOFF_OUT  ?= build/signoff/lenham_dbp_eco_full
ECO_SIGNOFF_JOBS ?= $(TOP_SIGNOFF_JOBS)
ECO_FLAT         := build/eco/flat
ECO_MEASURE_OUT  ?= build/measure_eco
ECO_RESET_X      := build/eco/reset_x

.PHONY: eco-signoff eco-flat eco-reset-x eco-measure

# ------------------------------------------------------------------------------
# Whole sign-off, under the same lock as the levels' runs
# ------------------------------------------------------------------------------
eco-signoff: eco-tree eco-synth eco-gds
	@test -f $(BANK_SIGNOFF_RUN)/report.json || { echo "eco-signoff: the bank's whole run $(BANK_SIGNOFF_RUN) has not finished"; exit 1; }
	@mkdir -p $(dir $(TOP_LOCK))
	@until ( set -C; echo "lenham_dbp_eco $$$$ $$(date -u +%FT%TZ)" > $(TOP_LOCK) ) 2> /dev/null; do \
	    echo "eco-signoff: waiting for $(TOP_LOCK)"; sleep 60; done
	trap 'rm -f $(TOP_LOCK)' EXIT; \
	    signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) -j $(ECO_SIGNOFF_JOBS) 2>&1 | tee $(ECO_SIGNOFF_OUT).log

# ------------------------------------------------------------------------------
# Flat timing, reset check and measurements, by the release's own targets
# ------------------------------------------------------------------------------
eco-flat:
	$(MAKE) --no-print-directory top-flat TOP_SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) TOP_FLAT=$(ECO_FLAT)

eco-reset-x: eco-tree
	$(MAKE) --no-print-directory reset-x RESET_X_BUILD=$(ECO_RESET_X) \
	    POPPY_RTL="$(patsubst %,$(ECO_TREE)/%,$(POPPY_RTL))"

eco-measure:
	$(MAKE) --no-print-directory measure MEASURE_TOP_RUN=$(ECO_SIGNOFF_OUT) MEASURE_OUT=$(ECO_MEASURE_OUT)
