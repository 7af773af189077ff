# Lenham-DBP

Lenham-DBP is the dead-block predictor of one home node of a server LLC. For every read request it answers dead, live or no-prediction seven cycles after acceptance, so the home node can start a speculative memory read before its 12-cycle directory lookup resolves. Fill and last-copy eviction notices train it. The design is SystemVerilog in ASAP7: the top level `lenham_dbp` (spine, AHB-Lite registers, memory-test controller, test access) and the partition `dbp_bank`, hardened once and placed four times, with five SRAM macros in each bank, a root clock gate per bank, memory BIST and full scan. Two products are built from one set of sources and scripts: release 1.2 at 1.1 GHz (909 ps) and release 1.5, the 1.2 GHz grade (833 ps) rebuilt as a base for metal-only fixes, for the same tile slot.

<img src="doc/figures/lenham_dbp_eco_routed.png" alt="Routed lenham_dbp, release 1.2 (1.1 GHz)" width="240"> <img src="doc/figures/lenham_dbp_1g2_routed.png" alt="Routed lenham_dbp_1g2, release 1.5 (1.2 GHz), same slot" width="240"> <img src="doc/figures/dbp_bank_1g2_routed.png" alt="Routed dbp_bank_1g2, release 1.5" width="120">

Left: release 1.2's top (1.1 GHz). Middle and right: release 1.5's top and bank (1.2 GHz) in the same outline, with the same pins and bumps. All three from the release run of commit `19269d4`.

The plan and specification are in `doc/plan.rst` (section 19 for the 1.2 GHz grade, section 20 for release 1.4, section 21 for release 1.5), the ports and registers in `doc/interface.rst`, the review table in `doc/design_review.rst`, the test note in `doc/test.rst`, the integration note in `doc/integration.rst` (section 11 and `doc/spares/` for the spare map) and the release note in `doc/release.rst`.

## Status

Release 1.5 (plan section 21): the grade's function of release 1.4 plus the read-only `REVISION` register (0x034, `eco/revision.patch`), whose eight bits are tie-cell pairs that a metal change can rewire, and spare cell clusters at both grade levels for metal-only fixes. One `make signoff FLOW_THREADS=6 TOP_THREADS=6 TOP_SIGNOFF_JOBS=8 GRADE_THREADS=6 GRADE_TOP_THREADS=6 GRADE_SIGNOFF_JOBS=8 MEASURE_THREADS=3 ECO_THREADS=6 ECO_SIGNOFF_JOBS=8` from a clean checkout of commit `19269d4` rebuilt release 1.2 as it stands and release 1.5's two levels to GDS and gave **SIGNOFF PASS** at all five configurations, each whole run with `--record` (`runs/signoff_11.rst`, `runs/signoff.csv`): `dbp_bank` (28 checks), `lenham_dbp` (29), `lenham_dbp_eco` (30), `dbp_bank_1g2` (29) and `lenham_dbp_1g2` (30). It took 105.4 minutes. Both grade configurations hold release 1.2's ports, pin shapes, pin order and outline by `[frozen]` against release 1.2's final DEFs. Flat timing across the levels and every target that the project measures itself pass on the grade's layouts, the spare map and the spare reach included (`runs/measure_8.rst`), and on release 1.2's. `signoff/pending` is empty. `make handoff` in the release run's tree built both products' views, release 1.2's in `build/handoff` and release 1.5's in `build/handoff_1g2`, each with a manifest. `.ci/run` (empty HOME, empty build folder) passed in a clean clone of commit `5666ada` in 10 min 37 s on the idle machine against the specification's aim of 20 minutes. Release 1.4's closed and open items stand unless this section says otherwise.

Closed in release 1.5 (design review, rows DR-R15-2 to DR-R15-7, each by a run of the release run unless named):

- Spares: 32 clusters in each bank (50.9 um2) and 22 in the spine (35.0 um2), each of a two-input NAND, NOR and XOR, an AND-OR-invert, a 2:1 select (`AO22x1` and `INVx1`, DR-R15-6), inverters and buffers of two strengths, a tie pair and two flops; placed by query of the placed design; every standard cell within 13.29 um of each kind of spare in the bank (limit 15 um) and 17.37 um in the spine (25 um). The spare map finds no fault: inputs on their tie, outputs open, `dont_touch`, and every spare flop clocked below its bank's root gate or on the spine's ungated branch (DR-R15-3). The sign-off checks take the spares with no entry.
- Area (DR-R15-2): the grade bank's cells without spares went from 2,679.1 to 2,622.1 um2 (hold buffers 82.7 to 45.7 um2 with the kit's delay cells, placement's repair buffers 82.1 to 70.8 um2 with slack given for area); utilization 51.87% with the spares, under 52%. The scan inputs' hold padding stays; the least delays pass (`make grade-least`).
- Margins: setup +42.8 ps (bank) and +11.9 ps (top) at SS, hold +11.2 and +13.5 ps at FF, against the +10 and +5 ps that a metal fix needs. The top's static drop 1.61% with M9 straps widened from 1.6 to 2.4 um after a layout read 1.902% (DR-R15-4).
- `REVISION` reads 0x00000000 after reset and after a write in the bench; the own mutants that wire a bit to its tie-high (bits 0, 7, all) or read `ID` in its place end in BENCH FAIL (11 of 11 own mutants caught); its 16 tie cells stand in the synthesised and the routed top, each bit read from its tie.
- DR-R15-5: the release table below names, for each release, the commit of its release run and the first commit that also builds its views; `make handoff` at `1e412ba` built release 1.4's views from the layouts of its release run (`runs/lenham_dbp_1g2_base_1.rst`, section 5).
- DR-R15-7: the grade's function checks took 451.7 s against 913.1 s, each alone at CI's flags; `.ci/run` of commit `5666ada` passed in 10 min 37 s (release 1.4: 20 min 24 s with `make handoff` beside it).

Open items and weaknesses, none of them a missed target:

- DR-R15-1: the rules that judge a metal fix on this base (plan section 21.7) are fixed in the plan; their run belongs to the first metal fix, release 1.6, and none was tried here.
- The top's skew across the levels is 38.9 ps at SS against 41 ps, reached by trimming the banks' tree target by the routed offset of one layout (17 ps at SS, 8 ps at FF); a new top placement can move that offset. The grade bank's utilization stands 0.13 points under 52%.
- The flow's port reference register differs from sign-off's by 12 to 14 ps at SS (a session of six scenes against one corner), so the top's routed repair aims at 25 ps to give +10 ps at sign-off; the top's setup at sign-off is +11.9 ps.
- The routed top's repair removed 74 hold buffers on setup paths whose ends kept the hold margin and 3 ps without them; hold is judged in the top's own frame, and flat timing reads port hold 11.2 ps at FF.
- Spare flops are not scanned, and no test pattern reaches a spare; a fix that uses a spare flop stays unscanned unless it stitches it.
- DR-R14-8: the top's view of the bank reads hold at the scan pins kinder than flat; the bank's own check is kept the harshest of the three.
- Release 1.2 and 1.3 keep their firmware rule on `CTRL` writes (interface specification, section 6.4).
- Mutants: the tops' survivors are bank 1's reset register stuck at 1 in one stage valid, a sampler wait count that still reaches its bound, and bank 0's request data loaded every cycle (argued, not proved); the bank's is bit 30 of an event counter's increment. Test note, section 7.6. A mutant that drops `REVISION` from the read multiplexer reads 0, release 1.5's value, and is not in the own set.
- The own bench build's gate, bypass and delay-flop reset assertions and the `counter_carry` run read registers inside the design, so the sign-off bench and its mutant check do not see them; they run in CI.
- The bench's self-tests (`tb/bench.mk`, locked) print log lines through `| head`, which under the Makefile's pipefail ended `bench-bypass-selftest` with SIGPIPE (Error 141) in CI of commit `19269d4` after its probe had refused the bad input; the Makefile runs those three recipes without pipefail.
- The hand-off SDC check accepts one warning by name: the tied `tst_scan_en` pins of the banks' views in func and mbist.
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

Release 1.2 is also rebuilt, unchanged, by `make signoff` from every later release's commit.

## Targets and results

Both tables give the release run: `make signoff` from a clean checkout of commit `19269d4` (sign-off figures from `build/signoff/*_full/report.json`, own figures from `build/measure_eco/summary.txt` and `build/measure_1g2/summary.txt`, flat timing from `make eco-flat` and `make grade-flat`, least delays from `make grade-least`, scan pin hold from `make grade-scan-hold`, spares from `make grade-spare-map grade-spare-reach`, SRAM path groups from each bank flow's final report).

### Release 1.5: 1.2 GHz grade (`dbp_bank_1g2`, `lenham_dbp_1g2`)

| target (specification) | limit | measured | by |
|---|---|---|---|
| Clock 833 ps, SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | setup slack >= 0; >= +10 ps for metal fixes (plan) | bank +42.8 ps, top +11.9 ps | sign-off slack |
| Hold at FF, 8 ps uncertainty | hold slack >= 0; >= +5 ps for metal fixes (plan) | bank +11.2 ps, top +13.5 ps | sign-off slack |
| Flat timing across both levels, extracted parasitics, scan enable as data in shift | >= 0, every register clocked | setup +11.4 ps at SS, hold +11.2 ps at FF (worst of all modes), capture at 833 ps; 15,535 of 15,535 clock pins rising | `make grade-flat` |
| Request and notice input delay | 410 ps | constrained; sdc check passes | sign-off sdc |
| Prediction output delay | 360 ps | constrained; sdc check passes | sign-off sdc |
| AHB-Lite input and output delay | 500 ps | constrained; sdc check passes | sign-off sdc |
| Functional SRAM path group setup slack | >= 25 ps, held for the next speed bin | +160.8 ps at SS | bank flow's final report |
| Prediction latency | <= 10 cycles | 7 cycles in every bench run, RTL and netlists | bench, gatesim |
| Throughput, spread traffic | 1000 requests and 1000 notices per 1000 cycles | 1000 and 1000 | bench `workload` |
| One whole `CTRL` word per request | no mix of fields | none mixed; release 1.2's top refused (bank-on cases BENCH FAIL) | bench `bank_off_window`, `make grade-bench-selftest` |
| `REVISION` (from release 1.5) | 0x00000000 after reset, read-only | 0x00000000 after reset and after a write; 16 of 16 tie cells, each bit read from its tie, synthesised and routed | bench `protocol`, `make grade-rev-ties-routed` |
| Memory BIST of 20 macros at speed | <= 20,000 cycles | 5,912 cycles | bench `mbist_boot` |
| Scan chains | <= 500 flops each | at most 417 at both levels, all flushed with 0 faults; spare flops out of the chains | `make grade-measure` |
| Idle standard-cell power | <= 15% of full load | 4.79% for the whole block | `make grade-measure` |
| Partition utilization | 52% | 51.87% routed, spares included | `make grade-measure` |
| Spare reach (plan) | every cell within 15 um (bank) and 25 um (spine) of each kind | 13.29 um and 17.37 um; the map finds no fault | `make grade-spare-reach grade-spare-map` |
| Plain channels between partitions | <= 10 um | 3.24 um | `make grade-measure` |
| Clock skew across top registers, bank registers and SRAM clock pins (spare flops included) | <= 41 ps (5% of 833 ps) | 38.9 ps at SS, 22.7 ps at FF | `make grade-measure` |
| SLVT share | <= 35% of cells | bank 7.43%, top 11.98% | `make grade-measure` |
| Static IR drop per rail, macro power 3.3 and 2.2 mW | 1% bank, 2% top | bank 0.39%, top 1.61% | sign-off ir |
| Same slot as release 1.2 | bank <= 82.30 x 126.37 um, die <= 183.17 x 255.97 um; ports, pins, pin order, outline kept | bank 82.296 x 126.36 um (10,399 um2), die 183.168 x 255.96 um (46,884 um2); `[frozen]` 4 of 4 at both levels | sign-off goals, frozen |
| Size (plan) | 22,000 per bank, 14,000 top | bank 15,670 synthesised, 18,042 placed; top 6,576 and 11,328 | sign-off size and placement |
| Coverage, mutants | 90%; 85% and 70% | bank 100% and 100%, 29 of 30, 20 of 20; top 99.66% and 98.94%, 29 of 30, 18 of 20; own mutants 11 of 11 | sign-off, `make grade-mutants` |
| No unknown control output after reset | none | none in 600 cycles, the grade's RTL | `make grade-reset-x` |
| Sign-off of every level | SIGNOFF PASS | SIGNOFF PASS at `dbp_bank_1g2` and `lenham_dbp_1g2` | sign-off |

### Release 1.2: 1.1 GHz (`dbp_bank`, `lenham_dbp`, `lenham_dbp_eco`)

Release 1.2's figures in the release run of commit `19269d4` are those of its own release run (commit `3fb4d39`, `runs/signoff_8.rst`, `runs/measure_5.rst`) to the tenth of a picosecond and the hundredth of a percent; the table gives them.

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

It runs, in a new build folder and in two lanes side by side within the machine's 15 cores, the reference model's self-test, the four-state reset check, the own bench build with its gate, bypass and in-operation self-tests, the sign-off command's design, bench, coverage and mutant checks at both levels and its lock, design and bench checks on the patched copy of the ECO, the bank's flow through global placement with its equivalence proof and floorplan check, and the early sign-off of both levels; for the 1.2 GHz grade (release 1.5), the bank's flow through placement with its equivalence proof, floorplan check and early sign-off, the early sign-off of a top synthesised from the grade's patched RTL, the design check of both grade levels, the grade top's lock, design, bench, coverage and mutant checks, the own mutants of the `BANK_OFF` delay and of `REVISION`'s ties, its own bench with the probes, the bench cases on release 1.2's top, its reset check and the check of `REVISION`'s 16 tie cells in the synthesised top.

    make signoff     # release 1.2 (release 1.1's levels, the ECO, flat timing, reset check, measurements) and release 1.5 (both grade levels with spares to GDS, whole runs, flat timing, least delays, scan pin hold, reset check, bench cases on release 1.2's top, measurements, spare map and reach, REVISION's ties) side by side, all whole runs with --record
    make handoff     # both products' GDS, LEF, Liberty per corner, netlists, SPEF per corner, resolved SDC per mode and a manifest, in build/handoff and build/handoff_1g2
    make grade-bank-gds grade-top-gds   # the grade's layouts alone
    make grade-classes                  # the grade's worst paths by class, for the run records
    make grade-bench grade-mutants      # the grade's own bench with probes, and its own mutants (delay flops, REVISION's ties)
    make grade-spare-map grade-spare-reach   # the spare map and reach of the grade's routed levels
    make eco-bench   # the own bench with its probes on release 1.2's patched copy
    make model       # the protocol models (outside CI)
    make test-note   # refresh the test note's figures from both products' runs (test-note-release: release 1.2's alone)

Release 1.2 is rebuilt by `make signoff` from this tree, beside release 1.5. Earlier releases are rebuilt the same way from the commits of the release table above.

The project needs the installed sign-off command `signoff`, which judges every level; only its SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and equivalence tools, their versions and the step each runs are listed in `tools/README.rst`. `build/` is a link to a folder outside the checkout.

| folder | contents |
|---|---|
| `rtl/` | RTL: `common/` (clock gate, synchroniser), `bank/` (partition), `top/` (spine) |
| `tb/` | top-level bench, reference model and its self-test, gate and bypass probes, SRAM models, reset harness |
| `constraints/` | one SDC per level, mode from `SIGNOFF_MODE`, speed grade from `DBP_GRADE` |
| `flow/` | layout stages, one Tcl file a stage, ECO stage after detailed route; the grade's settings in `flow/common/grade.tcl` |
| `eco/` | release 1.2's RTL, model and bench patch and the layout ECO's stages on the top's routed database; the grade's second and third patches (`ctrl_word.patch`, `revision.patch`) |
| `tools/` | synthesis script and make includes that name the tools |
| `scripts/` | the project's own checks, measurements and document generators |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `formal/` | Murphi models of the credit protocol and the counter read-modify-write |
| `runs/` | run table and run records |
| `doc/` | plan, interface, review, test note, integration note, release note, figures |
