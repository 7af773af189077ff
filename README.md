# Lenham-DBP

Lenham-DBP is the dead-block predictor of one home node of a server LLC. For every read request it answers dead, live or no-prediction seven cycles after acceptance, so the home node can start a speculative memory read before its 12-cycle directory lookup resolves. Fill and last-copy eviction notices train it. The design is SystemVerilog in ASAP7: the top level `lenham_dbp` (spine, AHB-Lite registers, memory-test controller, test access) and the partition `dbp_bank`, hardened once and placed four times, with five SRAM macros in each bank, a root clock gate per bank, memory BIST and full scan. Two products are built from one set of sources and scripts: release 1.2 at 1.1 GHz (909 ps) and release 1.4, the 1.2 GHz grade's revision (833 ps), for the same tile slot.

<img src="doc/figures/lenham_dbp_eco_routed.png" alt="Routed lenham_dbp, release 1.2 (1.1 GHz)" width="240"> <img src="doc/figures/lenham_dbp_1g2_routed.png" alt="Routed lenham_dbp_1g2, release 1.4 (1.2 GHz), same slot" width="240"> <img src="doc/figures/dbp_bank_1g2_routed.png" alt="Routed dbp_bank_1g2, release 1.4" width="120">

Left: release 1.2's top (1.1 GHz), from the release run of commit `f1e32d4`. Middle and right: release 1.4's top and bank (1.2 GHz) in the same outline, with the same pins and bumps, from the release run of commit `e4b9fe5`.

The plan and specification are in `doc/plan.rst` (section 19 for the 1.2 GHz grade, section 20 for release 1.4), the ports and registers in `doc/interface.rst`, the review table in `doc/design_review.rst`, the test note in `doc/test.rst`, the integration note in `doc/integration.rst` and the release note in `doc/release.rst`.

## Status

Release 1.4, the 1.2 GHz grade's revision (plan section 20): one whole `CTRL` word per request (DR-25, DR-26, `eco/ctrl_word.patch`), setup taken off the scan inputs in func and mbist on the proof of the equivalence check, least delays at the bank's scan pins derived from the top's runs (DR-SG-5, DR-R14-2), and the scan enable timed as data in shift with a flat shift session that times every register's clock (DR-SG-6, DR-R14-3). One `make signoff` from a clean checkout of commit `e4b9fe5` rebuilt release 1.2 as it stands and release 1.4's two levels to GDS, and gave **SIGNOFF PASS** at all five configurations, each whole run with `--record` (`runs/signoff_10.rst`, `runs/signoff.csv`): `dbp_bank` (28 checks), `lenham_dbp` (29), `lenham_dbp_eco` (30), `dbp_bank_1g2` (29) and `lenham_dbp_1g2` (30). Both grade configurations hold release 1.2's ports, pin shapes, pin order and outline by `[frozen]` against release 1.2's final DEFs, and the die width and height by goals. Flat timing across the levels and every target that the project measures itself pass on the grade's layouts (`runs/measure_7.rst`) and on release 1.2's. `signoff/pending` is empty. `make handoff` builds both products' views, release 1.2's in `build/handoff` and release 1.4's in `build/handoff_1g2`, each with a manifest. The release run took 106.5 minutes. `.ci/run` (empty HOME, empty build folder) passed in a clean clone of commit `7c67622` in 20 min 24 s, with `make handoff` running beside it for its first 15 minutes, against the specification's aim of 20 minutes; the longest new jobs are the grade top's mutants (7.4 min) and the own mutants of the delay line (about 8 min at 3 jobs). The commits after it change the hand-off check's tied-pin allowance (`tools/handoff.mk`, which `make handoff` then passed in the release run's tree) and documents only. The tag `v1.4` stands on the commit that adds the release run's records.

Closed in release 1.4, each by a run of the release run (design review, rows DR-25, DR-26, DR-SG-5, DR-SG-6, DR-R14-1 to DR-R14-10):

- DR-25, DR-26, DR-R14-1, DR-R14-4, DR-R14-5: every request sees one whole `CTRL` word. The new cases in `bank_off_window` fail on release 1.2's top (bank-on cases, 10 of 10 with the mix at E-5 to E-3) and pass on release 1.4's (340 single-write and 148 back-to-back requests, none mixed); the own mutants of the 12 delay flops are caught, 7 of 7.
- DR-SG-5, DR-R14-2, DR-R14-7: the bank's least delays (-39 ps on `tst_scan_in`, -9 ps on `tst_scan_en`) hold against the release layouts at FF and SS (margins -4.1 and 28.7 ps at FF); the bank alone is the harshest of bank, top view and flat on every one of the 36 scan pins.
- DR-SG-6, DR-R14-3, DR-R14-6: the scan enable is timed in shift at both grade levels; every flat session counts every register clock pin with a rising arrival (15,235 of 15,235 on the grade, 15,223 of 15,223 on release 1.2). Release 1.2's flat shift session with the scan enable as data reads +6,922.6 ps setup at SS and +12.9 ps hold at FF: no miss, nothing for `signoff/pending`.
- The grade top's setup worst moved off the scan inputs (+5.2 ps in release 1.3) to the reset's run into the top's registers: +21.8 ps at SS.

Open weaknesses, none of them a missed target:

- DR-R14-8: the top's view of the bank reads hold at the scan pins 0.9 to 4.3 ps kinder than flat on the same reference, and flat timing counts port budgets from the mean of all registers; the bank's own check is kept the harshest of the three.
- The grade bank's utilization is 51.93% against the 52% ceiling after the scan inputs' new hold padding; the grade top's static drop is 1.84% of 2%.
- Release 1.2 and 1.3 keep their firmware rule on `CTRL` writes (interface specification, section 6.4); only release 1.4 is whole-word.
- Mutants: the tops' survivors are bank 1's reset register stuck at 1 in one stage valid, a sampler wait count that still reaches its bound, and bank 0's request data loaded every cycle (argued, not proved); the bank's is bit 30 of an event counter's increment. Test note, section 7.6.
- The own bench build's gate, bypass and delay-flop reset assertions and the `counter_carry` run read registers inside the design, so the sign-off bench and its mutant check do not see them; they run in CI.
- The bench cases of writes back to back are not run on release 1.2's RTL by the self-test; the three-write cases give code 0 under every word, so they show a mix but not which word a request saw.
- The stand-alone timer passes no rising edge through a clock gate whose test enable is held at 1; the flat sessions run in the flow's timer, which does, and the clock check's self-test uses the stand-alone timer for that bad input.
- The hand-off SDC check accepts one warning by name: the tied `tst_scan_en` pins of the banks' views in func and mbist (release run's first `make handoff` refused it; `tools/handoff.mk`).
- CI took 20 min 24 s, 24 s over the aim.
- The SRAM timing views are typical only; every figure on an SRAM path is an estimate with a 10% derate.

## Targets and results

Both tables give the release run: `make signoff` from a clean checkout of commit `e4b9fe5` (sign-off figures from `build/signoff/*_full/report.json`, own figures from `build/measure_eco/summary.txt` and `build/measure_1g2/summary.txt`, flat timing from `make eco-flat` and `make grade-flat`, least delays from `make grade-least`, scan pin hold from `make grade-scan-hold`).

### Release 1.4: 1.2 GHz grade (`dbp_bank_1g2`, `lenham_dbp_1g2`)

| target (specification) | limit | measured | by |
|---|---|---|---|
| Clock 833 ps, SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | setup slack >= 0 | bank +32.1 ps, top +21.8 ps (release 1.3: +33.8 and +5.2 ps) | sign-off slack |
| Hold at FF, 8 ps uncertainty | hold slack >= 0 | bank +10.8 ps, top +13.3 ps | sign-off slack |
| Flat timing across both levels, extracted parasitics, scan enable as data in shift | >= 0, every register clocked | setup +20.1 ps at SS, hold +10.8 ps at FF (worst of all modes), capture at 833 ps; 15,235 of 15,235 clock pins rising | `make grade-flat` |
| One whole `CTRL` word per request | no mix of fields | 340 single-write and 148 back-to-back requests, none mixed; release 1.2's top refused (10 of 10 bank-on cases mixed) | bench `bank_off_window`, `make grade-bench-selftest` |
| Bank's scan least delays not kinder than the top | margin >= SDC value | `tst_scan_in` -4.1 ps against -39 ps, `tst_scan_en` +28.7 ps against -9 ps at FF (+4.1 and +73.9 ps at SS); bank alone the harshest on all 36 scan pins | `make grade-least`, `make grade-scan-hold` |
| Request and notice input, prediction output, AHB-Lite | 410, 360, 500 ps | constrained; sdc check passes | sign-off sdc |
| Same slot as release 1.2 | bank <= 82.30 x 126.37 um, die <= 183.17 x 255.97 um; ports, pins, pin order, outline kept | bank 82.296 x 126.36 um (10,399 um2), die 183.168 x 255.96 um (46,884 um2); `[frozen]` 4 of 4 at both levels | sign-off goals, frozen |
| Prediction latency | <= 10 cycles | 7 cycles in every bench run, RTL and netlists | bench, gatesim |
| Throughput, spread traffic | 1000 requests and 1000 notices per 1000 cycles | 1000 and 1000 | bench `workload` |
| Memory BIST of 20 macros at speed | <= 20,000 cycles | 5,912 cycles | bench `mbist_boot` |
| Scan chains | <= 500 flops each | at most 417 at both levels, all flushed with 0 faults | `make grade-measure` |
| Idle standard-cell power | <= 15% of full load | 4.11% for the whole block (1.465 mW of 35.634 mW at TT) | `make grade-measure` |
| Partition utilization | 52% | 51.93% routed | `make grade-measure` |
| Plain channels between partitions | <= 10 um | 3.24 um | `make grade-measure` |
| Clock skew across top registers, bank registers and SRAM clock pins | <= 41 ps (5% of 833 ps) | 33.6 ps at SS, 30.1 ps at FF | `make grade-measure` |
| SLVT share | <= 35% of cells | bank 1.84%, top 10.07% | `make grade-measure` |
| Static IR drop per rail, macro power 3.3 and 2.2 mW | 1% bank, 2% top | bank 0.43%, top 1.84% | sign-off ir |
| Size (plan) | 22,000 per bank, 14,000 top | bank 15,670 synthesised, 17,887 placed; top 6,474 and 11,038 | sign-off size and placement |
| Coverage, mutants | 90%; 85% and 70% | bank 100% and 100%, 29 of 30, 20 of 20; top 99.66% and 98.94%, 29 of 30, 18 of 20; own mutants of the 12 delay flops 7 of 7 | sign-off, `make grade-mutants` |
| No unknown control output after reset | none | none in 600 cycles, the grade's RTL | `make grade-reset-x` |
| Sign-off of every level | SIGNOFF PASS | SIGNOFF PASS at `dbp_bank_1g2` and `lenham_dbp_1g2` | sign-off |

### Release 1.2: 1.1 GHz (`dbp_bank`, `lenham_dbp`, `lenham_dbp_eco`)

Release 1.2's figures in the release run of commit `e4b9fe5` are those of its own release run (commit `3fb4d39`, `runs/signoff_8.rst`, `runs/measure_5.rst`) to the tenth of a picosecond and the hundredth of a percent; the table gives them.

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

It runs, in a new build folder and in two lanes side by side within the machine's 15 cores, the reference model's self-test, the four-state reset check, the own bench build with its gate, bypass and in-operation self-tests, the sign-off command's design, bench, coverage and mutant checks at both levels and its lock, design and bench checks on the patched copy of the ECO, the bank's flow through global placement with its equivalence proof and floorplan check, and the early sign-off of both levels; for the 1.2 GHz grade (release 1.4), the bank's flow through placement with its equivalence proof, floorplan check and early sign-off, the early sign-off of a top synthesised from the grade's patched RTL, the design check of both grade levels, the grade top's lock, design, bench, coverage and mutant checks, the own mutants of the `BANK_OFF` delay, its own bench with the probes, the bench cases on release 1.2's top and its reset check.

    make signoff     # release 1.2 (release 1.1's levels, the ECO, flat timing, reset check, measurements) and release 1.4 (both grade levels to GDS, whole runs, flat timing, least delays, scan pin hold, reset check, bench cases on release 1.2's top, measurements) side by side, all whole runs with --record
    make handoff     # both products' GDS, LEF, Liberty per corner, netlists, SPEF per corner, resolved SDC per mode and a manifest, in build/handoff and build/handoff_1g2
    make grade-bank-gds grade-top-gds   # the grade's layouts alone
    make grade-classes                  # the grade's worst paths by class, for the run records
    make grade-bench grade-mutants      # release 1.4's own bench with probes, and the own mutants of its delay flops
    make eco-bench   # the own bench with its probes on release 1.2's patched copy
    make model       # the protocol models (outside CI)
    make test-note   # refresh the test note's figures from both products' runs (test-note-release: release 1.2's alone)

Release 1.2 is rebuilt by `make signoff` from this tree, beside release 1.4. Release 1.3 and earlier are rebuilt the same way from a checkout of their tags (`v1.3`, `v1.2`, `v1.1`, `v1.0`).

The project needs the installed sign-off command `signoff`, which judges every level; only its SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and equivalence tools, their versions and the step each runs are listed in `tools/README.rst`. `build/` is a link to a folder outside the checkout.

| folder | contents |
|---|---|
| `rtl/` | RTL: `common/` (clock gate, synchroniser), `bank/` (partition), `top/` (spine) |
| `tb/` | top-level bench, reference model and its self-test, gate and bypass probes, SRAM models, reset harness |
| `constraints/` | one SDC per level, mode from `SIGNOFF_MODE`, speed grade from `DBP_GRADE` |
| `flow/` | layout stages, one Tcl file a stage, ECO stage after detailed route; the grade's settings in `flow/common/grade.tcl` |
| `eco/` | release 1.2's RTL, model and bench patch and the layout ECO's stages on the top's routed database; release 1.4's second patch (`ctrl_word.patch`) |
| `tools/` | synthesis script and make includes that name the tools |
| `scripts/` | the project's own checks, measurements and document generators |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `formal/` | Murphi models of the credit protocol and the counter read-modify-write |
| `runs/` | run table and run records |
| `doc/` | plan, interface, review, test note, integration note, release note, figures |
