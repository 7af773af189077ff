# Lenham-DBP

Lenham-DBP is the dead-block predictor of one home node of a server LLC. For every read request it answers dead, live or no-prediction seven cycles after acceptance, so the home node can start a speculative memory read before its 12-cycle directory lookup resolves. Fill and last-copy eviction notices train it. The design is SystemVerilog in ASAP7: the top level `lenham_dbp` (spine, AHB-Lite registers, memory-test controller, test access) and the partition `dbp_bank`, hardened once and placed four times, with five SRAM macros in each bank, a root clock gate per bank, memory BIST and full scan. Three products are built from one set of sources and scripts: the 1.1 GHz product (909 ps) with release 1.2's function; the 1.2 GHz grade (833 ps) for the same tile slot with release 1.6's function at metal revision 1, a base for metal-only fixes; and the wide product, release 1.7's function at 1.1 GHz in a wider, shorter tile slot (at most 270.0 x 180.0 um) at metal revision 0. Release 1.8 lays all three out anew with the mend of the bank's engines.

<img src="doc/figures/lenham_dbp_routed.png" alt="Routed lenham_dbp, release 1.8 (1.1 GHz)" width="200"> <img src="doc/figures/lenham_dbp_1g2_routed.png" alt="Routed lenham_dbp_1g2, release 1.8 (1.2 GHz grade)" width="200"> <img src="doc/figures/lenham_dbp_wide_spares.png" alt="Routed lenham_dbp_wide, release 1.8, spine spares marked" width="280">

<img src="doc/figures/dbp_bank_routed.png" alt="Routed dbp_bank, release 1.8" width="110"> <img src="doc/figures/dbp_bank_1g2_routed.png" alt="Routed dbp_bank_1g2, release 1.8" width="110"> <img src="doc/figures/dbp_bank_wide_spares.png" alt="Routed dbp_bank_wide, release 1.8, spares marked" width="170">

Release 1.8's routed tops (above) and banks (below): the 1.1 GHz product and the 1.2 GHz grade in release 1.2's slot, 183.168 x 255.96 um with 82.296 x 126.36 um banks, and the wide product, 263.844 x 172.8 um with 122.634 x 86.4 um banks and its spare clusters marked, from release run 14 (`runs/signoff_14.rst`).

The plan and specification are in `doc/plan.rst` (section 24 for release 1.8; sections 19 to 23 for the grade's and the wide product's earlier releases), the ports and registers in `doc/interface.rst` (release 1.6's rows in the copy that `eco/revision_1.patch` changes), the review table in `doc/design_review.rst`, the test note in `doc/test.rst`, the integration note in `doc/integration.rst` (section 14 for release 1.8), and the release note in `doc/release.rst`.

## Status

Release 1.8 (plan section 24): the mend of the bank's counter and signature engines (`eco/engines.patch`, applied to every product's copy right after `eco/bank_off.patch`) and the restored check of the memory-test pin's synchroniser, in all three products, each laid out anew in one round; no feature added. Release run 14 (`runs/signoff_14.rst`) built and judged it in one tree: the layout phase of `make signoff` from a clean checkout of commit `d9fbab7`; `make signoff FLOW_THREADS=6 TOP_THREADS=6 TOP_SIGNOFF_JOBS=8 GRADE_THREADS=6 GRADE_TOP_THREADS=6 GRADE_SIGNOFF_JOBS=8 MEASURE_THREADS=3 WIDE_THREADS=6 WIDE_TOP_THREADS=6` at commit `179a781` (the same RTL, constraints and stages), which laid out nothing again and gave SIGNOFF PASS at `dbp_bank_wide` (28 checks), `lenham_dbp_wide` (29) and `dbp_bank_1g2` (29) with every wide check, while `lenham_dbp_1g2`'s `[frozen]` refused the new 1.1 GHz top's pins (253 moved, 230 reordered); then, at commit `037c346`, which gives the 1.1 GHz top release 1.2's pin table, the three products' layouts again (every final DEF byte-equal to the first but the 1.1 GHz top's) and the checks that the new top and the grade top's reference need. Release run 14 gave **SIGNOFF PASS** at all six configurations, each whole run with `--record`: `dbp_bank` (28 checks), `lenham_dbp` (29), `dbp_bank_1g2` (29), `lenham_dbp_1g2` (30), `dbp_bank_wide` (28) and `lenham_dbp_wide` (29); flat timing, least delays and scan pin hold, reset checks, every own measurement, the spare map and reach and `REVISION`'s ties pass in each product (Targets and results). `signoff lock` passes and `signoff/pending` is empty. `make handoff` in the same tree built the three products' views with manifests. `.ci/run` (empty HOME, empty build folder) passed in a clean clone of commit `037c346` in 28 min 26 s with release run 14's checks loading the machine (load 10 to 15), over the aim of 20 minutes; at `179a781` it passed in 38 min 48 s beside the run's whole runs and `make handoff`. No unloaded CI time of this tree was measured. Commits after `037c346` change documents and records alone.

Closed in release 1.8 (design review, rows DR-R18-1 to DR-R18-3; release run 14 unless named):

- DR-R18-1: a debug read that an initialisation cancels in flight is issued again after it. The bench's `dbg_init` (13 reads of counter and signature rows sampled at R, at R+1 after a `DBG_SEL` write at R, and at P+1 to P+3 after a memory test) completes every read in 264 to 267 wait states with the row as the macro holds it, in every whole run on the RTL and both netlists; on each product's copy with the committed engines it ends in BENCH FAIL (9 errors, 4 of 13 reads completed; `make engines-selftest`, `grade-engines-selftest`, `wide-engines-selftest`).
- DR-R18-2: the guard's wait is counted by each read that can't be dropped, and decrements stay off the free write-buffer slots while the oldest has waited 16 cycles (plan section 6 states both). `stream_visible`, a request in every cycle to one bank with evicts at full credit: 323 of 323 probes 512 to 533 cycles after an evict saw its increment in every whole run; in the own bench (`make eco-bench` at `179a781`, 24 of 24 runs) 1,074 of 1,074 and 1,076 of 1,076 over 9,000 cycles with hits and misses, every probe at 75 and 50 requests in 100 cycles, the longest ingress wait 72 cycles, 761 requests and 119 notices per 1,000 cycles; `workload` keeps 1,000 requests and 1,000 notices per 1,000 cycles with `GUARD_COUNT` 0. On the committed engines `stream_visible` ends in BENCH FAIL (2 of 37 probes, longest ingress wait 2,446 cycles).
- DR-R18-3: `tst_mbist_mode` has no case analysis in func and mbist; the SDC bounds it to one period into the synchroniser's first stage and takes it out of hold, and every top-level configuration lists it as a synchroniser crossing, verified in func and mbist at `lenham_dbp`, `lenham_dbp_1g2` and `lenham_dbp_wide`; a netlist with the pin into the second stage and one with it into another flop fail crossings (development runs on the 1.1 GHz layouts of `d11832f`).
- The 1.1 GHz product is one layout of release 1.2's function (no layout ECO) with release 1.2's pins; the grade is one all-layer layout of release 1.6's function with spares at metal revision 1, and its `REVISION` tie check reads the revision setting (01), no longer release 1.5's RTL constant.

Open in release 1.8, none of them a missed target:

- Mutants of the mend that survive the sign-off mutant check at the banks (27 of 30 and 19 of 20 caught at each bank): the `op_age_q` increment's constant bit 0 inverted, the starvation hold's drop of a decrement that matches a free or written-back entry stuck off, and `op_kind_q == OP_INC` stuck at 1 in `wait_hold`. The streams pass without the drop branch; no test yet shows a notice that needs it. Bank survivor 3, an event counter's bit 30, is release 1.2's.
- The read-modify-write model (`formal/rmw.m`) keeps the earlier decrement rule and does not hold the starvation hold's drops.
- A request stream to one bank with that bank's updates waiting runs at 0.75 requests a cycle (761 per 1,000 cycles measured, plan section 6).
- The grade's configurations give no written `REVISION` word, so a wrong `FIX_METAL_REVISION` would pass their function checks (the tie check reads the same setting).
- The copies' own benches, the model self-tests and the own mutants run in CI, not in `make signoff`.
- CI took 28 min 26 s and 38 min 48 s under the release run's load; its unloaded time at this tree is not measured.
- The 1.1 GHz bank's hold at FF is +4.7 ps at sign-off (an input port's path, `bist_mode` into `bist_mode_q`), where the flow read +11.8 ps; release 1.2's bank had +10.9 ps. Flat timing across the levels is the judge of the port paths (+11.3 ps hold at FF across the levels).
- Carried from release 1.7 for the wide product: DR-R17-9 (the floorplan check's 52% +- 5 band and data-flow rule), DR-R17-11 (the counter's address pins 35 to 49 um from the request pins), DR-R17-13 (10 spine spare clusters against the grade's 22), the tree trim borrowed from the grade (17 ps at SS, 8 ps at FF), and drc on a fifth of the top's windows a draw.
- Carried from earlier releases: DR-R16-10 (the spare mix), DR-R14-8 (the top's view of the bank's scan pins kinder than flat), the typical-only SRAM views, the hand-off check's one allowed warning (tied `tst_scan_en` pins of the banks' views), the bench self-tests run without pipefail, and the earlier mutant survivors of the tops (test note, section 7.6).

## Releases

A clone of main holds no tags. Each release is rebuilt from the commit of its release run by `make signoff`, and its hand-off views by `make handoff` from the first commit that also builds them, on the same layouts (every stage is redone only when its inputs' content changes).

| release | product | release run commit | views built from | record |
|---|---|---|---|---|
| 1.0 | 1.1 GHz | `1558a35` | `1558a35` | `runs/signoff_6.rst` |
| 1.1 | 1.1 GHz | `dfea657` | `dfea657` | `runs/signoff_7.rst` |
| 1.2 | 1.1 GHz, ECO on 1.1 | `3fb4d39` | `3fb4d39` | `runs/signoff_8.rst` |
| 1.3 | 1.2 GHz grade | `f1e32d4` | `f1e32d4` | `runs/signoff_9.rst` |
| 1.4 | 1.2 GHz grade, whole `CTRL` word | `e4b9fe5` | `1e412ba` (hand-off check's tied-pin allowance) | `runs/signoff_10.rst` |
| 1.5 | 1.2 GHz grade, spares and `REVISION` | `19269d4` | `19269d4` | `runs/signoff_11.rst` |
| 1.6 | 1.2 GHz grade, metal revision 1 of 1.5 (`DEAD_THR` = 0, `REVISION` 1) | `d7103d4` | `d7103d4` | `runs/signoff_12.rst` |
| 1.7 | 1.1 GHz, wide tile slot, release 1.6's function at metal revision 0 | `6b4f4ab` | `6b4f4ab` | `runs/signoff_13.rst` |
| 1.8 | all three products laid out anew with the engines' mend: 1.1 GHz (release 1.2's function), 1.2 GHz grade (release 1.6's, `REVISION` 1), wide (release 1.7's) | `037c346` (layouts of `d9fbab7` and checks of `179a781` in the same tree, section Status) | `179a781` and `037c346` | `runs/signoff_14.rst` |

Up to release 1.7, `make signoff` rebuilt release 1.2 unchanged beside the later releases (nine configurations at release 1.7's commit). From release 1.8's commit it builds release 1.8's three products, six configurations; release 1.2's layout ECO (`eco/*.tcl`, `tools/eco_flow.mk`, `tools/eco_release.mk`, `signoff/lenham_dbp_eco.toml`) and release 1.6's metal fix (`flow/fix/`, `tools/fix.mk`, `signoff/*_1g2_r1.toml`) stay in the tree outside the build and CI, and run at commit `d11832f`.

## Targets and results

Release 1.8's table gives release run 14 (`runs/signoff_14.rst`): sign-off figures from `build/signoff/*_full/report.json`, own figures from `build/measure/summary.txt` (1.1 GHz), `build/measure_1g2/summary.txt` and `build/measure_wide/summary.txt`, flat timing from each top's `flat/judged.txt`, least delays from `build/flow/least_1g2/` and `build/flow/least_wide/`, spares from `build/measure_1g2/` and `build/measure_wide/`; the own bench's streams from `make eco-bench` at commit `179a781`. Bank and top figures are given as bank / top.

| target (specification) | limit | 1.1 GHz (`dbp_bank`, `lenham_dbp`) | 1.2 GHz grade (`dbp_bank_1g2`, `lenham_dbp_1g2`) | wide (`dbp_bank_wide`, `lenham_dbp_wide`) | by |
|---|---|---|---|---|---|
| Setup at SS, func, 5% OCV, 27 ps uncertainty | >= 0; >= +10 ps for metal fixes (grade, wide) | +28.5 / +26.2 ps | +45.9 / +25.5 ps at 833 ps | +59.7 / +41.7 ps | sign-off slack |
| Hold at FF, 8 ps uncertainty | >= 0; >= +5 ps for metal fixes (grade, wide) | +4.7 / +15.9 ps | +10.2 / +7.6 ps | +11.4 / +10.8 ps | sign-off slack |
| Flat timing across both levels, every mode | >= 0, every register clocked | +28.4 ps setup, +11.3 ps hold; 15,331 clock pins rising | +29.9 ps setup, +6.4 ps hold; 15,631 clock pins rising | +24.1 ps setup, +11.3 ps hold; 15,639 clock pins rising | `make release-flat`, `grade-flat`, `wide-flat` |
| Port budgets: request and notice 410 ps, prediction 360 ps, AHB-Lite 500 ps | constrained | sdc 29 of 29 at each level | the same | the same | sign-off sdc, constrained |
| `tst_mbist_mode` synchroniser | crossing verified | found and verified in func and mbist | the same | the same | sign-off crossings |
| Prediction latency | <= 10 cycles | 7 cycles in every bench run, RTL and netlists | the same | the same | bench, gatesim |
| Throughput, spread traffic | 1,000 requests and 1,000 notices per 1,000 cycles | 1,000 and 1,000, `GUARD_COUNT` 0 | the same | the same | bench `workload` |
| Notice visibility (interface specification, section 8.1) | every notice applied within 512 cycles | one-bank stream: 323 of 323 probes see the increment; own bench streams every probe (1,074 and 1,076 in 9,000 cycles), longest ingress wait 72 cycles | the same | the same | bench `stream_visible`; `make eco-bench` |
| Debug read (interface specification, section 6.1) | completes, at most 300 wait states | 13 of 13 reads at R, R+1, P+1 to P+3 in 264 to 267 | the same | the same | bench `dbg_init` |
| One whole `CTRL` word; `DEAD_THR` = 0 | no mix; dead off | release 1.2's function | `bank_off_window`, `dead_off` pass | the same as the grade | bench `thresholds` run |
| `REVISION` | the product's metal revision | no register | 0x00000001; 16 of 16 ties, bit 0 on its tie-high | 0x00000000 against a written 0; 16 of 16 ties at 0 | bench `protocol`, `make grade-rev-ties-routed`, `wide-rev-ties-routed` |
| Memory BIST of 20 macros at speed | <= 20,000 cycles | 5,912 cycles | the same | the same | bench `mbist_boot`, `mbist_stuck` |
| Scan chains | <= 500 flops, flushed | at most 421, 0 faults | at most 421, 0 faults | at most 421, 0 faults | own measurement |
| Idle standard-cell power | <= 15% of full load | 4.39% | 4.30% | 4.06% | own measurement |
| Partition utilization | <= 52% | 51.78% | 51.79% with spares | 51.06% with spares | own measurement |
| Plain channels between partitions | <= 10 um | 3.24 um | 3.24 um | 0 um (banks abut) | own measurement |
| Clock skew across the levels | <= 45 ps (909 ps), 41 ps (833 ps) | 37.0 ps at SS, 20.8 ps at FF | 38.1 ps at SS, 30.2 ps at FF | 41.2 ps at SS, 32.3 ps at FF | own measurement |
| SLVT share | <= 35% of cells | 1.86% / 5.85% | 7.39% / 10.86% | 4.87% / 5.71% | own measurement |
| Functional SRAM path group | >= 25 ps | +128.6 ps at SS, hold +16.0 ps at FF (bank flow's final report) | +154.4 ps at SS, hold +19.1 ps at FF (bank flow's final report) | +207.0 ps at SS | own measurement / bank flow |
| Static IR drop, VDD and VSS | 1% bank, 2% top | 0.421% and 0.373% / 1.226% and 1.699% | 0.473% and 0.402% / 0.979% and 1.595% | 0.448% and 0.434% / 1.507% and 1.636% | sign-off ir |
| Outline | release 1.2's slot; wide slot | 82.296 x 126.36 um / 183.168 x 255.96 um; release 1.2's pins from their table | 82.296 x 126.36 um / 183.168 x 255.96 um; `[frozen]` ports, pins, pin order, outline 0 changes against the 1.1 GHz top | 122.634 x 86.4 um (10,595.6 um2) / 263.844 x 172.8 um (45,592.2 um2) | sign-off goals, frozen |
| Spare reach (plan) | 15 um bank, 25 um spine | none | 13.51 um / 17.86 um, map 0 faults | 13.71 um / 18.47 um, map 0 faults | own measurement |
| Size (plan) | 22,000 per bank, 14,000 top | 15,621 and 17,771 / 6,457 and 10,962 | 15,754 and 17,809 / 6,502 and 11,542 | 15,561 and 18,032 / 6,519 and 8,903 | sign-off size and placement |
| Coverage, mutants | 90%; 85% and 70% | bank 100% and 100%, 27 of 30, 19 of 20; top 99.67% and 98.98%, 29 of 30, 18 of 20 | bank 100% and 100%, 27 of 30, 19 of 20; top 99.67% and 98.99%, 29 of 30, 18 of 20 | the same as the grade | sign-off |
| No unknown control output after reset | none | RESET X PASS | RESET X PASS | RESET X PASS | reset checks |
| Sign-off of every level | SIGNOFF PASS | SIGNOFF PASS, 28 and 29 checks | SIGNOFF PASS, 29 and 30 checks | SIGNOFF PASS, 28 and 29 checks | sign-off, recorded |

## Build, test, sign off and hand off

The test command, run by CI, is:

    make ci

It runs, in a new build folder and in two lanes side by side within the machine's 15 cores, for the three products' copies (`build/eco/tree` at 1.1 GHz, the four-patch copy `build/grade/tree_r1` at metal revision 01 for the grade, `build/grade/tree_wide` at 00 for the wide product): the reference model's self-test and the revision model's self-test, the 1.1 GHz product's own bench with the probes (`eco-bench`: the designs' twelve sign-off runs, the probe runs, the `BANK_OFF` runs and the mend's `dbg_init` and six further streams), the probes' gate, bypass and in-operation self-tests on the committed RTL, the grade's own benches (release 1.5's copy and the four-patch copy, with the mend's runs) and their self-tests, the wide product's own bench, model self-test and written-0 `REVISION` read, the four-state reset check of each copy, each product's self-test of the mend (`engines-selftest`, `grade-engines-selftest`, `wide-engines-selftest`: `dbg_init` and `stream_visible` must end in BENCH FAIL on the copy with the committed engines), the own mutants of the grade's delay line, `REVISION`'s ties and the fix, the sign-off command's lock, design, bench, coverage and mutant checks at all six levels, the three banks' flows through placement with their equivalence proofs, floorplan checks (with their bad inputs) and early sign-off, the early sign-off of the tops, and the check of `REVISION`'s 16 tie cells in the synthesised grade (01) and wide (00) tops. `.ci/run` passed in a clean clone of commit `037c346` in 28 min 26 s with release run 14's checks beside it (Status).

    make signoff     # release 1.8: the three products' layouts side by side (release-layouts, grade-layouts, wide-layouts with the second macro arrangement through global route), then their checks side by side: six whole runs with --record, flat timing, least delays and scan pin hold (grade, wide), reset checks, every own measurement, spare map and reach (grade, wide), REVISION's ties (01, 00), the engines' self-tests, the wide floorplan checks and pictures
    make handoff     # each product's GDS, LEF, Liberty per corner, netlists, SPEF per corner, resolved SDC per mode and a manifest: build/handoff (1.1 GHz), build/handoff_1g2 (grade), build/handoff_wide (wide)
    make release-layouts release-checks # the 1.1 GHz product's layouts and checks
    make grade-layouts grade-checks     # the grade's layouts (four-patch copy, spares) and checks
    make wide-layouts wide-checks       # the wide product's layouts and checks
    make engines-selftest grade-engines-selftest wide-engines-selftest   # the mend's tests on each copy with the committed engines
    make eco-bench grade-bench fix-bench wide-bench   # the own benches with the probes and the mend's further runs
    make grade-mutants fix-mutants      # own mutants of the delay line, REVISION's ties and DEAD_THR = 0
    make grade-spare-map grade-spare-reach   # the spare map and reach of the grade's routed levels
    make model       # the protocol models (outside CI)
    make test-note   # refresh the test note's figures from the 1.1 GHz product's and the grade's runs

Every product is laid out anew by `make signoff` from its copy. Earlier releases are rebuilt from the commits of the release table above: release 1.2's layout ECO and release 1.6's metal fix at commit `d11832f`.

The project needs the installed sign-off command `signoff`, which judges every level; only its SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and equivalence tools, their versions and the step each runs are listed in `tools/README.rst`. `build/` is a link to a folder outside the checkout.

| folder | contents |
|---|---|
| `rtl/` | RTL of release 1.1: `common/` (clock gate, synchroniser), `bank/` (partition), `top/` (spine); the products' RTL is this with the patches of `eco/` |
| `tb/` | top-level bench, reference model and its self-test, gate and bypass probes, SRAM models, reset harness (locked) |
| `constraints/` | one SDC per level, mode from `SIGNOFF_MODE`, speed grade from `DBP_GRADE` |
| `flow/` | layout stages, one Tcl file a stage, ECO stage after detailed route; the products' settings in `flow/common/grade.tcl` (columns 1g1, 1g2, wide) and the bank's macro arrangements in `flow/bank/plan.tcl`; release 1.6's metal-only fix stages in `flow/fix/` (outside the build) |
| `eco/` | the patches that make applies to the copies in order: `bank_off.patch` (release 1.2), `engines.patch` (release 1.8), `ctrl_word.patch`, `revision.patch`, `revision_1.patch` (the grade and wide); release 1.2's layout ECO stages (outside the build) |
| `tools/` | synthesis script and make includes that name the tools |
| `scripts/` | the project's own checks, measurements and document generators |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `formal/` | Murphi models of the credit protocol and the counter read-modify-write |
| `runs/` | run table and run records |
| `doc/` | plan, interface, review, test note, integration note, release note, figures, spare maps (`spares/`, `spares/revision_1/`) |
