# ==============================================================================
# formal.mk : model-check the credit and read-modify-write models
# ==============================================================================
#
# make model, or make -f formal/formal.mk model, from the repository root

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

FORMAL_SRC     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FORMAL_BUILD   := $(or $(BUILD),build)/formal
FORMAL_THREADS := 2
FORMAL_LIMIT_S := 300
FORMAL_CC      := cc -std=c11 -O2 -mcx16
FORMAL_RUMUR   := rumur --threads $(FORMAL_THREADS) --deadlock-detection stuck --set-capacity 1000000000 \
                  --pack-state off

# Runs that must end with no error
FORMAL_PASS    := credits credits_noreset rmw

# Runs that must find a counterexample, each with the property it breaks
FORMAL_FAIL    := credits_pulse credits_nowait rmw_nohold
credits_pulse_BREAKS  := ingress credits are conserved
credits_nowait_BREAKS := bist mode with updates in the bank
rmw_nohold_BREAKS     := merge source is not the merged row

# Constants changed in each derived copy, and how many lines that changes.
# The pulse copy runs the full queue, because a grant of four pulses ends
# before the first notice can leave the queue.
credits_noreset_EDIT  := s/^  MID_RUN_RESET : true;/  MID_RUN_RESET : false;/
credits_noreset_LINES := 1

credits_pulse_EDIT    := s/^  CREDIT_MERGE  : true;/  CREDIT_MERGE  : false;/; s/^  QUEUE_DEPTH   : 4;/  QUEUE_DEPTH   : 8;/
credits_pulse_LINES   := 2

credits_nowait_EDIT   := s/^  STOP_WAIT     : 8;/  STOP_WAIT     : 0;/
credits_nowait_LINES  := 1

rmw_nohold_EDIT       := s/^  ROW_HOLD   : true;/  ROW_HOLD   : false;/
rmw_nohold_LINES      := 1

.PHONY: model formal_rumur

FORMAL_RUNS    := $(FORMAL_PASS) $(FORMAL_FAIL)
FORMAL_COPIES  := credits_noreset credits_pulse credits_nowait rmw_nohold

.SECONDARY: $(foreach m,$(FORMAL_RUNS),$(FORMAL_BUILD)/$(m).m $(FORMAL_BUILD)/$(m).c $(FORMAL_BUILD)/$(m).bin)

model: $(foreach m,$(FORMAL_RUNS),$(FORMAL_BUILD)/$(m).result)
	@cat $^

# ------------------------------------------------------------------------------
# Tool
# ------------------------------------------------------------------------------

formal_rumur:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	@command -v rumur >/dev/null

# ------------------------------------------------------------------------------
# Models
# ------------------------------------------------------------------------------

$(FORMAL_BUILD)/%.m: $(FORMAL_SRC)/%.m
	@mkdir -p $(FORMAL_BUILD)
	cp $< $@

# A derived copy that does not differ as intended stops the run.
define formal_copy
	@mkdir -p $(FORMAL_BUILD)
	sed '$($*_EDIT)' $< > $@
	test "$$(diff $< $@ | grep -c '^>')" = $($*_LINES)
endef

$(patsubst %,$(FORMAL_BUILD)/%.m,$(filter credits_%,$(FORMAL_COPIES))): $(FORMAL_BUILD)/%.m: $(FORMAL_SRC)/credits.m
	$(formal_copy)

$(patsubst %,$(FORMAL_BUILD)/%.m,$(filter rmw_%,$(FORMAL_COPIES))): $(FORMAL_BUILD)/%.m: $(FORMAL_SRC)/rmw.m
	$(formal_copy)

$(FORMAL_BUILD)/%.c: $(FORMAL_BUILD)/%.m | formal_rumur
	$(FORMAL_RUMUR) --output $@ $<

$(FORMAL_BUILD)/%.bin: $(FORMAL_BUILD)/%.c
	$(FORMAL_CC) -o $@ $< -lpthread

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# A time-out, a crash or a missing summary line is a failure.
$(foreach m,$(FORMAL_PASS),$(FORMAL_BUILD)/$(m).result): $(FORMAL_BUILD)/%.result: $(FORMAL_BUILD)/%.bin
	/usr/bin/time -f 'wall %e s, peak %M KB' -o $(FORMAL_BUILD)/$*.time \
	  timeout $(FORMAL_LIMIT_S) $< > $(FORMAL_BUILD)/$*.log 2>&1
	grep -q 'No error found' $(FORMAL_BUILD)/$*.log
	printf '%-16s pass   %s %s\n' $* \
	  "$$(grep 'rules fired in' $(FORMAL_BUILD)/$*.log | tr -s ' \t' ' ')" \
	  "$$(tail -n 1 $(FORMAL_BUILD)/$*.time)" > $@

$(foreach m,$(FORMAL_FAIL),$(FORMAL_BUILD)/$(m).result): $(FORMAL_BUILD)/%.result: $(FORMAL_BUILD)/%.bin
	status=0; \
	  /usr/bin/time -f 'wall %e s, peak %M KB' -o $(FORMAL_BUILD)/$*.time \
	    timeout $(FORMAL_LIMIT_S) $< > $(FORMAL_BUILD)/$*.log 2>&1 || status=$$?; \
	  test $$status = 1
	grep -q 'error trace' $(FORMAL_BUILD)/$*.log
	grep -q '$($*_BREAKS)' $(FORMAL_BUILD)/$*.log
	printf '%-16s found  "%s" after %s %s\n' $* '$($*_BREAKS)' \
	  "$$(grep 'rules fired in' $(FORMAL_BUILD)/$*.log | tr -s ' \t' ' ')" \
	  "$$(tail -n 1 $(FORMAL_BUILD)/$*.time)" > $@
