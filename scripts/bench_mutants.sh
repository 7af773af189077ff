#!/bin/sh
# ----------------------------------------------------------------------------
# bench_mutants.sh  The sign-off bench's runs on chosen mutants of a sign-off
# run's mutant netlist (mutants/mutated.v, every mutant selected by
# +signoff_mutant=N), to try a bench change on survivors before the whole
# mutant check. Builds into build/mut unless BUILD says otherwise.
#
#   scripts/bench_mutants.sh MUTANT_DIR [N ...]
#   MUTANT_DIR: e.g. build/signoff/lenham_dbp_full/mutants (top level only:
#   the bank level's mutated.v holds dbp_bank, not the bench's top)
#   N: mutant numbers (mutants.csv); none: the unmutated netlist alone
# ----------------------------------------------------------------------------
set -e
dir=$1; shift
build=${BUILD:-build/mut}
runs=$(python3 -c "import json; print('\n'.join(json.load(open('designs/lenham_dbp.json'))['bench']['plusargs']))")
mkdir -p $build/logs
sum=$(cat $dir/mutated.v $dir/bench0/models.sv rtl/*/*.sv tb/*.sv tb/macros/*.sv | sha256sum | cut -d' ' -f1)
if [ ! -x $build/obj/bench ] || [ "$(cat $build/inputs.sha 2>/dev/null)" != "$sum" ]; then
  rm -f $build/inputs.sha
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir $build/obj --cc --main --exe --prefix Vbench \
    --top-module lenham_dbp_tb -o bench --x-initial unique --x-assign unique --build -j 4 -Itb/macros \
    $dir/bench0/models.sv rtl/common/dbp_clock_gate.sv rtl/common/dbp_sync.sv rtl/bank/*.sv \
    rtl/top/lenham_hash.sv rtl/top/lenham_event_counter.sv rtl/top/lenham_ntc_queue.sv \
    rtl/top/lenham_req_path.sv rtl/top/lenham_ntc_path.sv rtl/top/lenham_pred_merge.sv \
    rtl/top/lenham_regs.sv rtl/top/lenham_mbist_ctrl.sv $dir/rtl*.sv $dir/nets.v $dir/mutated.v \
    tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_128x64.sv tb/dbp_model_pkg.sv tb/lenham_dbp_tb.sv \
    > $build/build.log 2>&1 || { tail -n 20 $build/build.log; exit 1; }
  echo "$sum" > $build/inputs.sha
fi
for m in none "$@"; do
  line="mutant $m:"
  caught=0
  echo "$runs" | {
    while read -r run; do
      sel=""; [ "$m" = none ] || sel="+signoff_mutant=$m"
      log=$build/logs/$m.$(echo "$run" | sed 's/^+//; s/ +/,/g').log
      timeout 60 $build/obj/bench +verilator+seed+1 $run $sel +period_ns=0.909 > "$log" 2>&1 || true
      verdict=$(grep -v '^- ' "$log" | tail -n 1)
      if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then line="$line pass"; else line="$line FAIL"; caught=1; fi
    done
    if [ "$m" = none ]; then echo "$line"; elif [ $caught = 1 ]; then echo "$line (caught)"; else echo "$line (survives)"; fi
  }
done
