# ==============================================================================
# reset_check.mk : four-state reset check in the simulator, make include
# ==============================================================================
#
# poppy runs the design from an all-unknown start with the kit's own cell
# models (clock gates) and tb/reset_x_tb.sv, which fails on any unknown
# control output after a reset of minimum length.

POPPY          ?= poppy
POPPY_CELLS     = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
POPPY_RTL       = tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_128x64.sv \
                  $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/bank/*.sv)) \
                  $(sort $(wildcard rtl/top/*.sv))
RESET_X_BUILD  := build/reset_x

.PHONY: reset-x reset-x-selftest

reset-x:
	@mkdir -p $(RESET_X_BUILD)
	$(POPPY) sim $(POPPY_CELLS) $(POPPY_RTL) tb/reset_x_tb.sv --top reset_x_tb -nospecify \
	  > $(RESET_X_BUILD)/run.log 2>&1 || { tail -n 20 $(RESET_X_BUILD)/run.log; exit 1; }
	@grep -q "^RESET X PASS" $(RESET_X_BUILD)/run.log || { tail -n 20 $(RESET_X_BUILD)/run.log; exit 1; }
	@grep "^CHECKED\|^RESET X" $(RESET_X_BUILD)/run.log

# The check must fail on a copy whose req_ready register has lost its reset.
reset-x-selftest:
	@mkdir -p $(RESET_X_BUILD)/bad
	sed 's/      req_ready_q <= 1.b0;/      req_ready_q <= req_ready_q;/' rtl/top/lenham_req_path.sv \
	  > $(RESET_X_BUILD)/bad/lenham_req_path.sv
	@! cmp -s rtl/top/lenham_req_path.sv $(RESET_X_BUILD)/bad/lenham_req_path.sv || \
	  { echo "reset-x-selftest: the planted fault did not apply"; exit 1; }
	@if $(POPPY) sim $(POPPY_CELLS) $(filter-out rtl/top/lenham_req_path.sv,$(POPPY_RTL)) \
	      $(RESET_X_BUILD)/bad/lenham_req_path.sv tb/reset_x_tb.sv --top reset_x_tb -nospecify \
	      > $(RESET_X_BUILD)/bad/run.log 2>&1; then \
	    echo "reset-x-selftest: FAIL the check passed a design with an unreset req_ready"; exit 1; \
	fi
	@grep -q "^RESET X FAIL" $(RESET_X_BUILD)/bad/run.log || { echo "reset-x-selftest: no verdict"; exit 1; }
	@echo "reset-x-selftest: the check refused the unreset req_ready"
