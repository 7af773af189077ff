# Lenham-DBP

Lenham-DBP is the dead-block predictor of one home node of a server LLC. For every read request it answers dead, live or no-prediction seven cycles after acceptance, so the home node can start a speculative memory read before its 12-cycle directory lookup resolves. Fill and last-copy eviction notices train it. The design is SystemVerilog in ASAP7: the top level `lenham_dbp` (spine, AHB-Lite registers, memory-test controller, test access) and the partition `dbp_bank`, hardened once and placed four times, with five SRAM macros in each bank, a root clock gate per bank, memory BIST and full scan. Three products are built from one set of sources and scripts: release 1.2 at 1.1 GHz (909 ps); the 1.2 GHz grade (833 ps) for the same tile slot, whose release 1.5 is a base for metal-only fixes and release 1.6 its first metal-only fix, metal revision 1; and release 1.7, the 1.1 GHz product with release 1.6's function floorplanned anew for a wider, shorter tile slot (at most 270.0 x 180.0 um), a new base at metal revision 0.

<img src="doc/figures/lenham_dbp_wide_spares.png" alt="Routed lenham_dbp_wide, release 1.7, spine spares marked" width="330"> <img src="doc/figures/dbp_bank_wide_spares.png" alt="Routed dbp_bank_wide, release 1.7, spares marked" width="160">

Release 1.7 (1.1 GHz, wide tile slot): the routed top, 263.844 x 172.8 um, and one routed bank, 122.634 x 86.4 um, each with its spare clusters marked (`make wide-spare-pictures`), from release run 13 (commit `6b4f4ab`).

<img src="doc/figures/lenham_dbp_eco_routed.png" alt="Routed lenham_dbp, release 1.2 (1.1 GHz)" width="240"> <img src="doc/figures/lenham_dbp_1g2_routed.png" alt="Routed lenham_dbp_1g2, release 1.5 (1.2 GHz), same slot" width="240"> <img src="doc/figures/dbp_bank_1g2_routed.png" alt="Routed dbp_bank_1g2, release 1.5" width="120"> <img src="doc/figures/dbp_bank_1g2_r1_spares.png" alt="dbp_bank_1g2_r1, release 1.6: spares used by the fix marked" width="120">

Left: release 1.2's top (1.1 GHz). Middle: release 1.5's top and bank (1.2 GHz) in the same outline, with the same pins and bumps, from the release run of commit `19269d4`. Right: release 1.6's bank with the ten spares that its metal fix uses marked, in clusters `spare_c25` and `spare_c29`, from release run 12 (commit `d7103d4`, `make fix-metal-measure`).

The plan and specification are in `doc/plan.rst` (section 19 for the 1.2 GHz grade, section 20 for release 1.4, section 21 for release 1.5, section 22 for release 1.6, section 23 for release 1.7), the ports and registers in `doc/interface.rst` (release 1.6's rows in the copy that `eco/revision_1.patch` changes), the review table in `doc/design_review.rst`, the test note in `doc/test.rst`, the integration note in `doc/integration.rst` (sections 11 and 12; `doc/spares/` for release 1.5's spare maps and `doc/spares/revision_1/` for release 1.6's) and the release note in `doc/release.rst`.

## Status

Release 1.7 (plan section 23): the 1.1 GHz product in the wide tile slot, levels `dbp_bank_wide` (four copies) and `lenham_dbp_wide`. It takes release 1.6's function from the same sources and patches (per-bank disable, one whole `CTRL` word per request, `REVISION`, `DEAD_THR` = 0 turning dead predictions off; latency 7 cycles) at metal revision 0: `REVISION` reads 0x00000000, from the product's one revision setting (`WIDE_METAL_REVISION` in `tools/wide_fn.mk`), which the RTL, the model, the model's self-test and the tie check read. The bank is 122.634 x 86.4 um (10,595.6 um2, sized from its 10,600 um2 bound) with the signature macros flush west, the samplers' column, then the counter's column nearest the spine edge (arrangement `wide_b`, chosen over `wide_a` at global route, `runs/dbp_bank_wide_floorplan_1.rst`), 241 pins at 0.288 um on its spine edge, and its rows one row short of its north edge, where the north pair abuts. The die is 263.844 x 172.8 um (45,592.2 um2) inside the 270.0 x 180.0 um slot, with release 1.2's pin sides and order and 15 VDD and 15 VSS bumps at release 1.2's pitch and pattern. The same stages build it from the `wide` column of the stage settings; no stage is copied, and release 1.2's and the grade's layouts rebuild unchanged. One `make signoff FLOW_THREADS=6 TOP_THREADS=6 TOP_SIGNOFF_JOBS=8 GRADE_THREADS=6 GRADE_TOP_THREADS=6 GRADE_SIGNOFF_JOBS=8 MEASURE_THREADS=3 ECO_THREADS=6 ECO_SIGNOFF_JOBS=8 FIX_THREADS=6 FIX_TOP_THREADS=6 FIX_VARIANT_JOBS=4 WIDE_THREADS=6 WIDE_TOP_THREADS=6` from a clean checkout of commit `6b4f4ab` (release run 13, `runs/signoff_13.rst`, 144 min 35 s) rebuilt releases 1.2, 1.5 and 1.6 as they stand (their final DEFs byte-equal to the earlier release runs' trees, their `runs/signoff.csv` rows unchanged) and built release 1.7, and gave **SIGNOFF PASS** at all nine configurations, each whole run with `--record`: `dbp_bank` (28 checks), `lenham_dbp` (29), `lenham_dbp_eco` (30), `dbp_bank_1g2` (29), `lenham_dbp_1g2` (30), `dbp_bank_1g2_r1` (29), `lenham_dbp_1g2_r1` (30), `dbp_bank_wide` (28) and `lenham_dbp_wide` (29). Flat timing and every own measurement pass on the derivative's layouts inside the slot (`runs/measure_10.rst`). `make handoff` in the same tree built the views of release 1.2, release 1.6 and release 1.7, each with a manifest, in 16 min 10 s beside the run's checks. `.ci/run` (empty HOME, empty build folder) passed in a clean clone of commit `2717bd6` in 14 min 49 s, with release 1.2's last measurement running beside it (20 min 57 s at commit `6b4f4ab` with the derivative's measurements loading the machine), against the aim of 20 minutes. `signoff lock` passes and `signoff/pending` is empty. The run is under four hours, so `make signoff` stays one target. Commits after `6b4f4ab` change documents, CI's order, and two steps that `make wide-layouts` now runs (the floorplan check of `wide_b` and the congestion pictures), both run by hand on release run 13's layouts.

Closed in release 1.7 (design review, rows DR-R17-1 to DR-R17-8, DR-R17-10, DR-R17-12 and DR-R17-14; release run 13 unless named):

- DR-R17-1: `REVISION` reads 0x00000000 against a written 0 in both whole runs, on the RTL and the synthesised and final netlists; the same read refuses release 1.6's RTL (`make wide-bench-selftest`); the model's self-test refuses release 1.6's model under the derivative's setting and a run without a setting; the routed top's 16 tie cells read 0 (`make wide-rev-ties-routed`). Release 1.6's bench, self-test, mutants and function checks give the results they gave, and its fixed top resynthesises byte-equal.
- DR-R17-2: with 15 VDD and 15 VSS bumps on the grade's grid, the top's static drop is 1.505% on VDD and 1.692% on VSS against 2%.
- DR-R17-3, DR-R17-4: every macro in MY, all 837 macro pin shapes on M4 tracks, 18.00 and 18.05 um channels, 44.79 um of logic east of the last column, 737 rows each with a tap, the shortest 15.93 um; the floorplan check refuses the counter macro raised 0.024 um; detailed route and drc pass.
- DR-R17-5: 50.92% routed utilization with spares, bank 10,595.6 um2 against 10,600.
- DR-R17-6: the abutting banks' edge rails no longer lie on one line; the top's drc passes with 0 V1.S.1 markers in the whole run's 98 of 486 windows and in a second draw of 98 (`--only drc --seed 2` on the same layout).
- DR-R17-7, DR-R17-8: the top's `rtl` and `gatesim` pass on the derivative's RTL; the least delays derived on the wide layouts (-2.6 ps and +32.6 ps at FF, 45 ps skew bound) stand above the SDC's -39 and -9 ps, and flat timing holds +11.1 ps hold at FF.
- DR-R17-10, DR-R17-12: skew across the levels 26.5 ps at SS, 24.4 ps at FF against 45 ps with the grade's tree trim; the bank's port paths and the top's spine paths keep their budgets (sign-off sdc and slack, flat timing).
- DR-R16-9 (release 1.6): the 17.9 ps between the flow's +4.4 ps and sign-off's +22.3 ps on the fixed bank's prediction path are 9.7 ps of extraction (the flow's 8.6% more capacitance) and 8.1 ps of the flow's timer taking a gate's inputs on one net as switching together (`runs/dbp_bank_1g2_r1_extraction_1.rst`); the wide bank reads 14.1 ps better at sign-off than in the flow, as that record foretells, and its stage margins stay.
- Release 1.6's hand-off manifest now names the fix's stages for its fixed files (`scripts/handoff_manifest.py --fix`), checksums unchanged.

Open in release 1.7, none of them a missed target:

- DR-R17-9: the floorplan check passes a placed bank within 52% +- 5 and asks of the data flow only that the signature macros stand west of the other three; the routed utilization is judged by the own measurement.
- DR-R17-11: the centred counter's address pins stand 35 to 49 um north of the request pins; the samplers stand behind the counter, 79.6 um from the spine edge.
- DR-R17-13: the spine holds 10 spare clusters (140 cells) against the grade's 22, enough for its 25 um cover.
- The top's tree trims the banks' insertion by the grade's offsets (17 ps at SS, 8 ps at FF), read on the grade's layout; on the wide layouts the skew is 26.5 ps at SS, 24.4 ps at FF.
- The top's drc runs on a fifth of the die's windows a draw; two draws found no V1.S.1 marker, and the abutment line is clean by construction (no rail or V1 cut of the south banks above 86.139 um), but no draw covers every window of it.
- `wide-handoff` takes the views from the built layouts with the fix's guards (`BANK_FIX`, `TOP_FIX`), so that a hand-off never places or routes a level again.
- The derivative's own bench, model self-test and mutants run in CI, not in `make signoff`, as release 1.6's do.
- Release 1.6's configurations give no written `REVISION` word, so a wrong `FIX_METAL_REVISION` would pass their function checks; release 1.5's tie check still takes its value from release 1.5's RTL constant.

Release 1.6 (plan section 22): metal revision 1 of release 1.5, the first metal-only fix on the grade's base. `CTRL.DEAD_THR` = 0 turns dead predictions off while live predictions go on, and `REVISION` reads 0x00000001 (`eco/revision_1.patch`, applied fourth to the grade's copy). The fix's stages (`flow/fix/`) rewire cells of release 1.5's routed layouts: in each bank ten spares of two clusters, found by query, make a flag beside the threshold register, its zero detect and a gate on the dead compare's net, and the flag is stitched into scan chain 4; at the top `REVISION` bit 0 moves to its tie-high cell. No cell is added, removed, resized or moved, and ten masks differ from release 1.5's (V1 to V5 and M2 to M6). One `make signoff FLOW_THREADS=6 TOP_THREADS=6 TOP_SIGNOFF_JOBS=8 GRADE_THREADS=6 GRADE_TOP_THREADS=6 GRADE_SIGNOFF_JOBS=8 MEASURE_THREADS=3 ECO_THREADS=6 ECO_SIGNOFF_JOBS=8 FIX_THREADS=6 FIX_TOP_THREADS=6 FIX_VARIANT_JOBS=4` from a clean checkout of commit `d7103d4` (release run 12, `runs/signoff_12.rst`) rebuilt releases 1.2 and 1.5 as they stand and release 1.6 on release 1.5's final databases, and gave **SIGNOFF PASS** at all seven configurations, each whole run with `--record`: `dbp_bank` (28 checks), `lenham_dbp` (29), `lenham_dbp_eco` (30), `dbp_bank_1g2` (29), `lenham_dbp_1g2` (30), `dbp_bank_1g2_r1` (29) and `lenham_dbp_1g2_r1` (30). It took 143.2 minutes; its first attempt, on commit `094080b`, was stopped when a self-test's recipe wrote into a folder that a clean build lacks. Releases 1.2 and 1.5 read as in their own release runs. The fixed levels' `[frozen]` keeps ports, pins, pin order, outline, base layers and clock tree against release 1.5's final DEFs (13 items at the bank, 11 at the top). Flat timing across the levels and every target that the project measures itself pass on release 1.6's layouts (`runs/measure_9.rst`). `signoff/pending` is empty. `make handoff` in the release run's tree built release 1.2's views in `build/handoff` and release 1.6's in `build/handoff_1g2_r1`, each with a manifest, in 19 min 30 s. `.ci/run` (empty HOME, empty build folder) passed in a clean clone of commit `c179839` in 13 min 49 s on an otherwise idle machine, against the specification's aim of 20 minutes (14 min 37 s at commit `fa31ecc` with other runs loading the machine). Release 1.5's closed and open items stand unless this section says otherwise.

Closed in release 1.6 (design review, rows DR-R15-1, DR-R16-1 to DR-R16-8 and DR-R16-11 to DR-R16-13; release run 12 unless named):

- DR-R15-1: the rules that judge a metal fix ran on their first fix. Equivalence of each fixed netlist with the four-patch RTL resynthesised passes 6 of 6 at both levels, `[frozen]` keeps the base layers, and the goals hold 0 cells added, removed, resized and moved. The same fix with bit 1 moved instead of bit 0 (`rev_bit1`), or with the zero detect's bit 0 on bit 1's tap (`wrong_bit`), fails equivalence.
- Function: under `DEAD_THR` 0 the bench's `dead_off` cases (six settings with a bank on, counters on both sides of `LIVE_THR`) and 16 window cases between `DEAD_THR` 10 and 0 pass against the model in both whole runs, on the RTL and on the synthesised and final netlists; in the own bench (development runs and CI) they make 272 requests, none mixed, and release 1.5's RTL fails all of them (6 of 6, 16 of 16) and both `REVISION` reads. The four-patch bench fails on release 1.5's layouts at both levels. The flag loads with the threshold at one edge (DR-R16-4): the mutant that loads it a cycle late is caught, as are the mutant that gates the dead code alone (DR-R16-2) and `REVISION` back at 0 (DR-R16-1): 3 of 3 own mutants (development runs and CI).
- The gate sits on the compare's net common to both code bits, found by query with its polarity (DR-R16-2): the bank's setup at SS is +22.3 ps at sign-off, hold +11.2 ps at FF; the top's +12.3 and +13.5 ps; flat +11.6 and +11.2 ps, 15,535 of 15,535 clock pins rising.
- Scan (DR-R16-3, DR-R16-5): the flag is stitched through its cluster's 2:1 select before a flop on its own clock leaf, chain 4 of each bank 417 flops, the longest 417, flush 0 faults through the flag in the bank and in the top's four banks; the new links hold by +33.6 and +22.3 ps at FF in shift before wiring, so no spare buffer was due. The chain trace follows a spare select into its flop only on a `tst_scan_en` net and fails on a spare flop off its tie on no chain; the unstitched variant fails it.
- Checks (DR-R16-6 to DR-R16-8, DR-R16-11 to DR-R16-13): `make fix-checks` names every check of release 1.6; each wrong variant and the four-patch bench on release 1.5's layouts must fail by its expected line; both start databases equal release 1.5's recorded SHA-256 (bank `5119cccc...`, top `6f0265a8...`), with a self-test; the reset check of the four-patch RTL passes; the route stages fail on a net rerouted beside the touched ones, and the mask list finds only V1 to V5 and M2 to M6 changed.

Open items and weaknesses, none of them a missed target:

- DR-R16-9: the gate takes 40.5 ps from the bank's prediction path at sign-off (+62.8 to +22.3 ps); the flow reads +4.4 ps there, under the +10 ps for fixes, while sign-off keeps it; the gap is explained (closed above) and a later fix there needs sign-off's reading. The committed stage prints a note there.
- DR-R16-10: the spare mix holds one 2:1 select a cluster and plain `DFFHQNx1` flops (no enable, reset or scan, root-gate leaves only, RVT only); a fix that needs a flop with an enable, a reset or a gated-stage clock and a scan select cannot take it from one cluster. Open for the next base.
- DR-R16-14: after the fix the bank's reach over unused spares is 17.01 um at `cfg_dead_thr_q[1]` (its cluster's `INVx3` used), beyond the 15 um of the base's cover; reported, not judged.
- DR-R16-15: the flush holds the scan enable at 1, so no project check simulates capture through the zero detect and the gate; chain 4 of each bank grows from 416 to 417 flops and inverts, so release 1.5's test patterns do not fit revision 1.
- The top's skew across the levels is 38.9 ps at SS against 41 ps, as in release 1.5, reached there by trimming the banks' tree target by the routed offset of one layout (17 ps at SS, 8 ps at FF); a new top placement can move that offset. The fix keeps the clock tree (`[frozen]` `clock_tree`). The grade bank's utilization stands 0.13 points under 52%.
- The flow's port reference register differs from sign-off's by 12 to 14 ps at SS (a session of six scenes against one corner), so the top's routed repair aims at 25 ps to give +10 ps at sign-off; the top's setup at sign-off is +12.3 ps after the fix.
- The routed top's repair removed 74 hold buffers on setup paths whose ends kept the hold margin and 3 ps without them; hold is judged in the top's own frame, and flat timing reads hold 11.2 ps at FF, 18.1 ps on port paths.
- Spare flops are scanned only when a fix stitches them: release 1.6 stitches the one that it uses, and the other 63 in each bank and 44 in the spine stay unscanned. No test pattern reaches an unused spare.
- DR-R14-8: the top's view of the bank reads hold at the scan pins kinder than flat; the bank's own check is kept the harshest of the three.
- Release 1.2 and 1.3 keep their firmware rule on `CTRL` writes (interface specification, section 6.4).
- Mutants: the tops' survivors are bank 1's reset register stuck at 1 in one stage valid, a sampler wait count that still reaches its bound, and bank 0's request data loaded every cycle (argued, not proved); the bank's is bit 30 of an event counter's increment. Test note, section 7.6. A mutant that drops `REVISION` from the read multiplexer reads 0; in release 1.5 that is the register's value and no read can tell it, and in release 1.6 it reads as `rev_zero` does, which the bench refuses. It is not in the own set.
- The own bench build's gate, bypass and delay-flop reset assertions and the `counter_carry` run read registers inside the design, so the sign-off bench and its mutant check do not see them; they run in CI.
- The bench's self-tests (`tb/bench.mk`, locked) print log lines through `| head`, which under the Makefile's pipefail ended `bench-bypass-selftest` with SIGPIPE (Error 141) in CI of commit `19269d4` after its probe had refused the bad input; the Makefile runs those three recipes without pipefail.
- The hand-off SDC check accepts one warning by name: the tied `tst_scan_en` pins of the banks' views in func and mbist.
- Release 1.6's own bench, its self-test on release 1.5's RTL, the fix's own mutants and the sign-off command's function checks and mutants of `dbp_bank_1g2_r1` and `lenham_dbp_1g2_r1` run in CI (`.ci/run`), not in `make signoff`; their figures are from the CI targets' development runs (test note, section 7.11).
- The SRAM timing views are typical only; every figure on an SRAM path is an estimate with a 10% derate.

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

Release 1.2 is also rebuilt, unchanged, by `make signoff` from every later release's commit, and from release 1.6's commit on `make signoff` builds release 1.5's grade before the fix that starts from it. From release 1.7's commit, `make signoff` builds releases 1.2, 1.5, 1.6 and 1.7, nine configurations.

## Targets and results

Release 1.7's table gives release run 13 (commit `6b4f4ab`, `runs/signoff_13.rst`, `runs/measure_10.rst`: sign-off figures from `build/signoff/*_wide_full/report.json`, own figures from `build/measure_wide/summary.txt`, flat timing from `build/flow/top_wide/flat/judged.txt`, least delays from `build/flow/least_wide/least.txt`, spares from `build/measure_wide/spares/`), but for the own bench, the model's self-test on the revision setting and the own mutants, which `make signoff` does not run: those come from the development runs of the test note's section on release 1.7, and CI runs them.

### Release 1.7: 1.1 GHz, wide tile slot (`dbp_bank_wide`, `lenham_dbp_wide`)

| target (specification) | limit | measured | by |
|---|---|---|---|
| Clock 909 ps, SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | setup slack >= 0; >= +10 ps for metal fixes (plan) | bank +62.3 ps, top +38.0 ps | sign-off slack |
| Hold at FF, 8 ps uncertainty | hold slack >= 0; >= +5 ps for metal fixes (plan) | bank +11.1 ps, top +12.6 ps | sign-off slack |
| Flat timing across both levels, extracted parasitics, scan enable as data in shift | >= 0, every register clocked | setup +31.3 ps at SS, hold +11.1 ps at FF, every mode; 15,523 of 15,523 clock pins rising | `make wide-flat` |
| Request and notice input delay | 410 ps | constrained; sdc check passes, 29 of 29 items at each level | sign-off sdc, constrained |
| Prediction output delay | 360 ps | constrained; sdc check passes | sign-off sdc, constrained |
| AHB-Lite input and output delay | 500 ps | constrained; sdc check passes | sign-off sdc, constrained |
| Partition port budgets (plan section 23.7) | 460 ps outside the bank, reset 500 ps; scan least delays -39 and -9 ps | bank slack and sdc pass; the least delays derived on the layouts at FF are -2.6 ps (`tst_scan_in`) and +32.6 ps (`tst_scan_en`), above the SDC's, with the 45 ps skew bound | sign-off; `make wide-least`, `wide-least-selftest` |
| Functional SRAM path group setup slack | >= 25 ps | +154.7 ps at SS on the whole run's extraction (+145.6 ps in the bank flow's final report) | `make wide-measure` (`scripts/measure_sram_paths.tcl`) |
| Prediction latency | <= 10 cycles | 7 cycles in every bench run, RTL and netlists | bench, gatesim, sign-off goals |
| Throughput, spread traffic | 1000 requests and 1000 notices per 1000 cycles | 1000 and 1000 | bench `workload`, sign-off goals |
| One whole `CTRL` word per request; `DEAD_THR` = 0 | no mix of fields; dead predictions off | `bank_off_window` and `dead_off` pass in both whole runs, RTL and netlists | bench `thresholds` run |
| `REVISION` (metal revision 0) | 0x00000000 after reset, read-only | 0x00000000 against the written 0 in both whole runs, RTL and netlists; release 1.6's RTL refused by the same read; 16 of 16 tie cells in the routed top, every bit on its tie-low | bench `protocol`, `make wide-bench-selftest`, `wide-rev-ties-routed` |
| Memory BIST of 20 macros at speed | <= 20,000 cycles | 5,912 cycles; a planted fault sets exactly its macro's bit | bench `mbist_boot`, `mbist_stuck` |
| Scan chains | <= 500 flops each, flushed | at most 417 at both levels; the bank's 8 chains and the top's flushed with 0 faults | `make wide-measure` |
| Idle standard-cell power | <= 15% of full load | 3.97% for the whole block (1.307 mW of 32.891 mW at TT, workload activity); top alone 26.77%, each bank 0.70% | `make wide-measure` |
| Partition utilization, spares included | <= 52% | 50.92% routed | `make wide-measure` |
| Plain channels between partitions | <= 10 um | 0.000 um: the banks abut at 86.4 um; the spine between the columns holds the top's logic | `make wide-measure` |
| Clock skew across top registers, bank registers and SRAM clock pins | <= 45 ps (5% of 909 ps) | 26.5 ps at SS, 24.4 ps at FF | `make wide-measure` |
| SLVT share | <= 35% of cells | bank 3.28%, top 1.22% | `make wide-measure` |
| Static IR drop per rail, macro power 3 and 2 mW | 1% bank, 2% top | bank 0.362% (VDD), top 1.692% (VSS), with 15 VDD and 15 VSS bumps | sign-off ir |
| Tile slot (goals) | die <= 270.0 x 180.0 um, <= 47,180 um2; bank <= 10,600 um2 | die 263.844 x 172.8 um, 45,592.2 um2; bank 122.634 x 86.4 um, 10,595.6 um2 | sign-off goals |
| Floorplan (plan section 23.4) | macros R0 or MY, every macro pin on an M4 track, 18 um channels at pin edges, taps in every row | 20 of 20 verdicts; the counter macro raised 0.024 um refused by the pin-on-track verdict | `make wide-bank-check` |
| Spare reach (plan) | every cell within 15 um (bank) and 25 um (spine) of each kind; every spare unused | bank 13.23 um, spine 18.63 um; the map finds 0 faults, every spare unused: 462 cells in 33 clusters (52.44 um2) in each bank, 140 in 10 in the spine | `make wide-spare-map`, `wide-spare-reach` |
| Size (plan) | 22,000 per bank, 14,000 top | bank 15,453 synthesised, 18,005 placed; top 6,494 and 9,320 | sign-off size and placement |
| Coverage, mutants | 90%; 85% and 70% | bank 100% lines and branches, 29 of 30, 20 of 20; top 99.66% and 98.94%, 29 of 30, 18 of 20 | sign-off |
| No unknown control output after reset | none | RESET X PASS, the derivative's RTL, 600 cycles | `make wide-reset-x` |
| Sign-off of every level | SIGNOFF PASS | SIGNOFF PASS at `dbp_bank_wide` (28 checks) and `lenham_dbp_wide` (29), recorded | sign-off |

Release 1.6's table gives release run 12 (commit `d7103d4`, `runs/signoff_12.rst`, `runs/measure_9.rst`: sign-off figures from `build/signoff/*_1g2_r1_full/report.json`, own figures from `build/measure_1g2_r1/summary.txt`, spares and masks from `build/measure_1g2_r1/metal/`, flat timing from `build/flow/top_1g2_r1/flat/judged.txt`, the SRAM path group from `build/flow/bank_1g2_r1/8_final_report.txt`), but for the own bench, its self-test on release 1.5's RTL and the own mutants, which `make signoff` does not run: those come from the development runs of the test note's section 7.11, and CI runs them. Release 1.2's table gives its release run. Release 1.5's figures are in the release note, section 3, and `runs/signoff_11.rst`.

### Release 1.6: 1.2 GHz grade, metal revision 1 (`dbp_bank_1g2_r1`, `lenham_dbp_1g2_r1`)

| target (specification) | limit | measured | by |
|---|---|---|---|
| Clock 833 ps, SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | setup slack >= 0; >= +10 ps for metal fixes (plan) | bank +22.3 ps (the prediction register; +62.8 ps before the fix), top +12.3 ps | sign-off slack |
| Hold at FF, 8 ps uncertainty | hold slack >= 0; >= +5 ps for metal fixes (plan) | bank +11.2 ps, top +13.5 ps | sign-off slack |
| Flat timing across both levels, extracted parasitics, scan enable as data in shift | >= 0, every register clocked | setup +11.6 ps at SS, hold +11.2 ps at FF; 15,535 of 15,535 clock pins rising | `make fix-flat` |
| Request and notice input delay | 410 ps | constrained; sdc check passes, 29 of 29 items at each level | sign-off sdc, constrained |
| Prediction output delay | 360 ps | constrained; sdc check passes | sign-off sdc, constrained |
| AHB-Lite input and output delay | 500 ps | constrained; sdc check passes | sign-off sdc, constrained |
| Functional SRAM path group setup slack | >= 25 ps, held for the next speed bin | +160.8 ps at SS on the flow's extraction (hold +18.5 ps at FF), as in release 1.5 | bank fix's final report |
| Prediction latency | <= 10 cycles | 7 cycles in every bench run, RTL and netlists | bench, gatesim, sign-off goals |
| Throughput, spread traffic | 1000 requests and 1000 notices per 1000 cycles | 1000 and 1000 | bench `workload`, sign-off goals |
| One whole `CTRL` word per request | no mix of fields | the 16 words between `DEAD_THR` 10 and 0 pass in both whole runs; own bench 18 of 18 runs, 272 requests none mixed; release 1.5's RTL refused in 16 of 16 | bench `bank_off_window`; `make fix-bench`, `fix-bench-selftest` |
| `CTRL.DEAD_THR` = 0 (from release 1.6) | dead predictions off; live at or under `LIVE_THR`, else none | `dead_off` passes in both whole runs; own bench 6 of 6 `DEAD_THR` 0 cases and 3 controls; release 1.5's RTL refused in 6 of 6 and release 1.5's bank layout in the run that holds the cases; own mutants 3 of 3 caught | bench `dead_off`; `make fix-base-gatesim`, `fix-bench-selftest`, `fix-mutants` |
| `REVISION` | 0x00000001 after reset, read-only | 0x00000001 after reset and after a write; release 1.5's top layout refused ("REVISION after reset read 0x00000000"); 16 of 16 tie cells in the routed top, bit 0 on its tie-high | bench `protocol`, `make fix-base-gatesim`, `fix-rev-ties-routed` |
| Metal-only fix (plan) | no cell added, removed, resized or moved; base layers, clock tree, ports, pins and outline kept; masks of M1 to M6 and V1 to V5 (bank), M1 to M7 and V1 to V6 (top) at most | 0, 0, 0, 0 at both levels; `[frozen]` 13 of 13 (bank) and 11 of 11 (top), `clock_tree` among them; 24 and 1 nets rerouted by sign-off's count (the bank's route stage laid 27); masks V1 to V5 and M2 to M6 at both levels, nothing outside the allowed layers; both start databases are release 1.5's | sign-off goals and frozen, `make fix-metal-measure`, `fix-base-identity` |
| Equivalence with the four-patch RTL | proved; wrong fixes refused | 6 of 6 at both levels, `equiv` and `rtl`; `rev_bit1`, `wrong_bit` and `unstitched` refused by their expected lines | sign-off equiv and rtl, `make fix-variants` |
| Memory BIST of 20 macros at speed | <= 20,000 cycles | 5,912 cycles; a planted fault sets exactly its macro's bit | bench `mbist_boot`, `mbist_stuck` |
| Scan chains | <= 500 flops each | at most 417 at both levels, the flag on chain 4 of each bank (416 to 417 flops); the bank's 8 chains and the top's 40 flushed with 0 faults, through the flag in each bank | `make fix-own-measure` |
| Idle standard-cell power | <= 15% of full load | 4.79% for the whole block | `make fix-own-measure` |
| Partition utilization | 52% | 51.87% routed, spares included | `make fix-own-measure` |
| Spare reach (plan) | every cell within 15 um (bank) and 25 um (spine) of each kind, for the base | over the unused spares after the fix: bank 17.01 um (reported, not judged), spine 17.37 um; the map finds no fault, 10 of 448 used in each bank, 0 of 308 in the spine | `make fix-metal-measure` |
| Plain channels between partitions | <= 10 um | 3.24 um | `make fix-own-measure` |
| Clock skew across top registers, bank registers and SRAM clock pins (spare flops included) | <= 41 ps (5% of 833 ps) | 38.9 ps at SS, 22.8 ps at FF | `make fix-own-measure` |
| SLVT share | <= 35% of cells | bank 7.43%, top 11.98% | `make fix-own-measure` |
| Static IR drop per rail, macro power 3.3 and 2.2 mW | 1% bank, 2% top | bank 0.39%, top 1.61% | sign-off ir |
| Same slot as release 1.2 | bank <= 82.30 x 126.37 um, die <= 183.17 x 255.97 um; ports, pins, pin order, outline kept | bank 82.296 x 126.36 um (10,399 um2), die 183.168 x 255.96 um (46,884 um2); `[frozen]` ports, pins, pin order and outline 0 changes at both levels | sign-off goals, frozen |
| Size (plan) | 22,000 per bank, 14,000 top | bank 15,579 synthesised, 18,042 placed; top 6,496 and 11,328 | sign-off size and placement |
| Coverage, mutants | 90%; 85% and 70% | bank 100% and 100%, 29 of 30, 20 of 20; top 99.66% and 98.94%, 29 of 30, 18 of 20; the fix's own mutants 3 of 3 | sign-off; `make fix-mutants` |
| No unknown control output after reset | none | RESET X PASS, the four-patch RTL, 600 cycles | `make fix-reset-x` |
| Sign-off of every level | SIGNOFF PASS | SIGNOFF PASS at `dbp_bank_1g2_r1` (29 checks) and `lenham_dbp_1g2_r1` (30), recorded | sign-off |

### Release 1.2: 1.1 GHz (`dbp_bank`, `lenham_dbp`, `lenham_dbp_eco`)

Release 1.2's figures in release runs 11 (commit `19269d4`) and 12 (commit `d7103d4`) are those of its own release run (commit `3fb4d39`, `runs/signoff_8.rst`, `runs/measure_5.rst`) to the tenth of a picosecond and the hundredth of a percent; the table gives them.

| target (specification) | limit | measured | by |
|---|---|---|---|
| Clock, SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | setup slack >= 0 | bank +38.0 ps, top +32.7 ps (release top +32.8 ps) | sign-off slack |
| Hold at FF, 8 ps uncertainty | hold slack >= 0 | bank +10.9 ps, top +13.8 ps | sign-off slack |
| Flat timing across both levels, extracted parasitics | >= 0 | setup +37.9 ps at SS, hold +12.9 ps at FF, port paths +31.9 ps hold at SS; shift with the scan enable as data +6,922.6 ps setup and +12.9 ps hold, 15,223 of 15,223 clock pins rising | `make eco-flat` |
| Request and notice input delay | 410 ps | constrained; sdc check passes | sign-off sdc |
| Prediction output delay | 360 ps | constrained; sdc check passes | sign-off sdc |
| AHB-Lite input and output delay | 500 ps | constrained; sdc check passes | sign-off sdc |
| Prediction latency | <= 10 cycles | 7 cycles in every bench run, RTL and netlists | bench, gatesim |
| Throughput, spread traffic at one home | 1000 requests and 1000 notices per 1000 cycles | 1000 and 1000 | bench `workload` |
| Functional SRAM path group setup slack | >= 25 ps | +168.8 ps at SS (bank unchanged by the ECO) | bank flow's final report |
| Memory BIST of 20 macros at speed | <= 20,000 cycles | 5,912 cycles; a planted fault sets exactly its macro's bit | bench `mbist_boot`, `mbist_stuck` |
| Scan chains | <= 500 flops each | bank 8 of at most 417, top 8 of at most 417 (the ECO's 4 flops in chain 7); all 40 flushed with 0 faults | `make eco-measure` |
| Idle standard-cell power | <= 15% of full load | 4.00% for the whole block (1.325 mW of 33.159 mW at TT, workload activity); top alone 25.12%, each bank 0.69% | `make eco-measure` |
| Partition utilization | 52% | 51.82% routed | `make eco-measure` |
| Outline (RTL-freeze goal) | bank <= 10,470 um2, die <= 47,180 um2 | bank 82.296 x 126.36 um (10,399 um2), die 183.168 x 255.96 um (46,884 um2) | sign-off goals |
| Plain channels between partitions | <= 10 um | 3.24 um | `make eco-measure` |
| Clock skew across top registers, bank registers and SRAM clock pins | <= 45 ps (plan) | 37.3 ps at SS, 25.4 ps at FF | `make eco-measure` |
| SLVT share | <= 35% of cells | bank 1.25%, top 5.02% | `make eco-measure` |
| Static IR drop per rail | 3% (1% bank, 2% top) | bank 0.25%, top 1.75% | sign-off ir |
| Size (plan) | 22,000 per bank, 14,000 top | bank 15,552 synthesised, 17,962 placed; top 6,465 and 10,882 | sign-off size and placement |
| ECO (own goals) | no release cell moved or removed; cells added <= 2 x 27 | 0 moved, 0 removed, 0 resized, 36 added, 74 nets routed again | sign-off frozen and goals |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | bank 100% lines and branches, 29 of 30, 20 of 20; top 99.66% and 98.94%, 29 of 30, 18 of 20 | sign-off |
| No unknown control output after reset | none | none in 600 cycles, patched RTL | `make eco-reset-x` |
| Sign-off of every level | SIGNOFF PASS, every target met | SIGNOFF PASS at `dbp_bank`, `lenham_dbp` and `lenham_dbp_eco`, every target met | sign-off, own scripts |


## Build, test, sign off and hand off

The test command, run by CI, is:

    make ci

It runs, in a new build folder and in two lanes side by side within the machine's 15 cores, the reference model's self-test, the four-state reset check, the own bench build with its gate, bypass and in-operation self-tests, the sign-off command's design, bench, coverage and mutant checks at both levels and its lock, design and bench checks on the patched copy of the ECO, the bank's flow through global placement with its equivalence proof and floorplan check, and the early sign-off of both levels; for the 1.2 GHz grade (release 1.5), the bank's flow through placement with its equivalence proof, floorplan check and early sign-off, the early sign-off of a top synthesised from the grade's patched RTL, the design check of both grade levels, the grade top's lock, design, bench, coverage and mutant checks, the own mutants of the `BANK_OFF` delay and of `REVISION`'s ties, its own bench with the probes, the bench cases on release 1.2's top, its reset check and the check of `REVISION`'s 16 tie cells in the synthesised top; for release 1.6, the fourth patch's copy (`fix-tree`), its own bench with the probes (`fix-bench`), the new bench cases on release 1.5's RTL (`fix-bench-selftest`), the reset check of the four-patch RTL (`fix-reset-x`), the own mutants of the fix (`fix-mutants`), the lock, design, bench and coverage checks of both fixed levels (`fix-rtl-signoff`) and their mutant checks (`fix-bank-mutants`, `fix-top-mutants`); for release 1.7, the derivative's copy at metal revision 0 (`wide-tree`), its own bench (`wide-bench`), the model's self-test on the revision setting (`wide-model-selftest`), the written-0 `REVISION` read on release 1.6's RTL (`wide-bench-selftest`), its reset check, the lock, design, bench and coverage checks and the mutants of both wide levels, the wide bank through placement with its equivalence proof, floorplan check (with the raised-macro bad input) and early sign-off (`ci-wide`), and the check of `REVISION`'s ties in a synthesised wide top. `.ci/run` passed in a clean clone of commit `2717bd6` in 14 min 49 s, with one other measurement running beside it.

    make signoff     # release 1.2 (release 1.1's levels, the ECO, flat timing, reset check, measurements), release 1.7 (both wide levels to GDS and the second macro arrangement through global route, whole runs, flat timing, least delays, scan pin hold, reset check, the written-0 REVISION read on release 1.6's RTL, measurements with the SRAM path group, spare map, reach and pictures, REVISION's ties), release 1.5 (both grade levels with spares to GDS, whole runs, flat timing, least delays, scan pin hold, reset check, bench cases on release 1.2's top, measurements, spare map and reach, REVISION's ties) and release 1.6 (the metal fix on release 1.5's layouts, whole runs, base identity, wrong variants, the four-patch bench on release 1.5's layouts, flat timing, least delays, scan pin hold, reset check, measurements, spare checks and mask list, REVISION's ties) side by side, all whole runs with --record
    make handoff     # the products' GDS, LEF, Liberty per corner, netlists, SPEF per corner, resolved SDC per mode and a manifest: release 1.2's in build/handoff, release 1.7's in build/handoff_wide, and for the grade's release 1.6 build/handoff_1g2_r1 (make grade-handoff: release 1.5's, in build/handoff_1g2)
    make wide-layouts wide-checks       # release 1.7's layouts and its checks
    make wide-bank-arrangements         # both macro arrangements of the wide bank, for plan section 23.4
    make fix-layouts fix-checks         # release 1.6's metal fix on release 1.5's routed databases, and its checks
    make fix-bench fix-mutants fix-variants   # release 1.6's own bench with probes, its own mutants, and the wrong variants of the fix
    make grade-bank-gds grade-top-gds   # the grade's layouts alone
    make grade-classes                  # the grade's worst paths by class, for the run records
    make grade-bench grade-mutants      # the grade's own bench with probes, and its own mutants (delay flops, REVISION's ties)
    make grade-spare-map grade-spare-reach   # the spare map and reach of the grade's routed levels
    make eco-bench   # the own bench with its probes on release 1.2's patched copy
    make model       # the protocol models (outside CI)
    make test-note   # refresh the test note's figures from both products' runs (test-note-release: release 1.2's alone)

Release 1.2 is rebuilt by `make signoff` from this tree, beside releases 1.5, 1.6 and 1.7. Earlier releases are rebuilt the same way from the commits of the release table above.

The project needs the installed sign-off command `signoff`, which judges every level; only its SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and equivalence tools, their versions and the step each runs are listed in `tools/README.rst`. `build/` is a link to a folder outside the checkout.

| folder | contents |
|---|---|
| `rtl/` | RTL: `common/` (clock gate, synchroniser), `bank/` (partition), `top/` (spine) |
| `tb/` | top-level bench, reference model and its self-test, gate and bypass probes, SRAM models, reset harness |
| `constraints/` | one SDC per level, mode from `SIGNOFF_MODE`, speed grade from `DBP_GRADE` |
| `flow/` | layout stages, one Tcl file a stage, ECO stage after detailed route; the products' settings in `flow/common/grade.tcl` (columns 1g1, 1g2, wide) and the bank's macro arrangements in `flow/bank/plan.tcl`; release 1.6's metal-only fix stages in `flow/fix/` |
| `eco/` | release 1.2's RTL, model and bench patch and the layout ECO's stages on the top's routed database; the grade's second, third and fourth patches (`ctrl_word.patch`, `revision.patch`, `revision_1.patch`) |
| `tools/` | synthesis script and make includes that name the tools |
| `scripts/` | the project's own checks, measurements and document generators |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `formal/` | Murphi models of the credit protocol and the counter read-modify-write |
| `runs/` | run table and run records |
| `doc/` | plan, interface, review, test note, integration note, release note, figures, spare maps (`spares/`, `spares/revision_1/`) |
