# Lenham-DBP

Lenham-DBP is the dead-block predictor of one home node of a server LLC. For every read request it answers dead, live or no-prediction seven cycles after acceptance, so the home node can start a speculative memory read before its 12-cycle directory lookup resolves. Fill and last-copy eviction notices train it. The design is SystemVerilog in ASAP7: the top level `lenham_dbp` (spine, AHB-Lite registers, memory-test controller, test access) and the partition `dbp_bank`, hardened once and placed four times, with five SRAM macros in each bank, a root clock gate per bank, memory BIST and full scan. Two speed grades are built from one set of sources and scripts: release 1.2 at 1.1 GHz (909 ps) and release 1.3, the 1.2 GHz grade (833 ps), for the same tile slot.

<img src="doc/figures/lenham_dbp_eco_routed.png" alt="Routed lenham_dbp, release 1.2 (1.1 GHz)" width="240"> <img src="doc/figures/lenham_dbp_1g2_routed.png" alt="Routed lenham_dbp_1g2, release 1.3 (1.2 GHz), same slot" width="240">

Left: release 1.2's top (1.1 GHz). Right: release 1.3's top (1.2 GHz) in the same outline, with the same pins and bumps. Both pictures come from the release run of commit `f1e32d4`.

The plan and specification are in `doc/plan.rst` (section 19 for the 1.2 GHz grade), the ports and registers in `doc/interface.rst`, the review table in `doc/design_review.rst`, the test note in `doc/test.rst`, the integration note in `doc/integration.rst` and the release note in `doc/release.rst`.

## Status

Release 1.3, the 1.2 GHz grade: release 1.2's function laid out anew at 833 ps as the levels `dbp_bank_1g2` and `lenham_dbp_1g2` (plan section 19). One `make signoff` from a clean checkout of commit `f1e32d4` rebuilt release 1.2 as it stands and the grade's two levels to GDS, and gave **SIGNOFF PASS** at all five configurations, each whole run with `--record` (`runs/signoff_9.rst`, `runs/signoff.csv`): `dbp_bank` (28 checks), `lenham_dbp` (29), `lenham_dbp_eco` (30), `dbp_bank_1g2` (29) and `lenham_dbp_1g2` (30). Both grade configurations hold release 1.2's ports, pin shapes, pin order and outline by `[frozen]` against release 1.2's final DEFs, and the die width and height by goals. Flat timing across the levels and every target that the project measures itself pass on the grade's layouts (`runs/measure_6.rst`) and on release 1.2's (`runs/measure_5.rst` gives the same figures). `signoff/pending` is empty. `make handoff` builds both grades' views, release 1.2's in `build/handoff` and the grade's in `build/handoff_1g2`, each with a manifest. The release run took 104.0 minutes. `.ci/run` (empty HOME, empty build folder) passed in a clean clone of commit `7b40c2e` in 6 min 10 s (load 6 to 7) and of commit `1096342` in 7 min 34 s beside the release run (load 14), against the specification's aim of 20 minutes; the commits after it change documents, run records and the grade's plan text only. The tag `v1.3` stands on the commit that adds the release run's records.

The grade changes no RTL and no bench: the bank's RTL is release 1.1's, the top's is release 1.2's patched copy (`eco/bank_off.patch`, applied by make under `build/eco`), and the bench, model and patch are locked. One SDC per level serves both grades (`DBP_GRADE`), and the grade's own settings stand by stage in `flow/common/grade.tcl`, each with its reason: a buffer at the bank's scan enable pin, release 1.2's pin table at the top, the top's repair prices and margins, a fourth M8 supply pair, the reset's own 530 ps budget at the bank edge and a 15 ps least delay on the bank's scan inputs (plan sections 19.3 and 19.4). The closure runs are in `runs/lenham_dbp_1g2_closure_1.rst`.

Open weaknesses, none of them a missed target:

- The grade top's setup slack at SS is +5.2 ps, on the scan inputs and the reset's run into the south banks; the 5% derates on two trees of about 400 ps cost these port runs about 30 ps (plan section 19.7).
- The grade top's static drop is 1.94% of its 2% on VSS, 0.4 mV under the limit.
- DR-SG-5: the grade bank pads its scan inputs against 31.5 ps (the 15 ps least delay and the port driver's 16.5 ps) where the top's shortest run gives 16.5 ps; the bank's own hold check there is about 17 ps optimistic, and only the top's check and flat timing (+7.7 ps hold at FF) hold it.
- DR-SG-6: both SDCs hold `tst_scan_en` at 1 in shift, so flat timing in shift times almost no gated register and the scan enable is timed as data in no mode; the levels' own sign-off runs time shift.
- DR-25: one `CTRL` write that clears a `BANK_OFF` bit and also clears `ENABLE` or changes a threshold gives the requests accepted 5 to 3 cycles before the end of its data phase the bank's own code. The interface specification (section 6.4) bars that write in firmware; the RTL fix (12 flops) and the model's whole-word window (DR-26) are open. The grade keeps release 1.2's function, so it carries the same rule.
- Mutants: the top's survivors are bank 1's reset register stuck at 1 in one stage valid, a sampler wait count that still reaches its bound, and bank 0's request data loaded every cycle (argued, not proved); the bank's is bit 30 of an event counter's increment. Test note, section 7.6.
- The own bench build's gate and bypass assertions and the `counter_carry` run read registers inside the design, so the sign-off bench and its mutant check do not see them; they run in CI.
- CI does not run the grade's bench, coverage and mutants: those of `dbp_bank_1g2` and the bench of `lenham_dbp_1g2` have the inputs of the `dbp_bank` and `lenham_dbp_eco` runs, with only `+period_ns` changed, and the bench counts every wait in cycles. The coverage and mutants of the patched top are run by the whole sign-off runs only.
- Release 1.2's bank has 18.9 um2 of routed area to the 52% ceiling; the grade bank stands at 51.77%.
- The SRAM timing views are typical only; every figure on an SRAM path is an estimate with a 10% derate.

## Targets and results

Both tables give the release run: `make signoff` from a clean checkout of commit `f1e32d4` (sign-off figures from `build/signoff/*_full/report.json`, own figures from `build/measure_eco/summary.txt` and `build/measure_1g2/summary.txt`, flat timing from `make eco-flat` and `make grade-flat`).

### Release 1.3: 1.2 GHz grade (`dbp_bank_1g2`, `lenham_dbp_1g2`)

| target (specification) | limit | measured | by |
|---|---|---|---|
| Clock 833 ps, SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | setup slack >= 0 | bank +33.8 ps, top +5.2 ps | sign-off slack |
| Hold at FF, 8 ps uncertainty | hold slack >= 0 | bank +10.7 ps, top +14.9 ps | sign-off slack |
| Flat timing across both levels, extracted parasitics | >= 0 | setup +22.2 ps at SS, hold +7.7 ps at FF (worst of all modes), capture at 833 ps | `make grade-flat` |
| Request and notice input, prediction output, AHB-Lite | 410, 360, 500 ps | constrained; sdc check passes | sign-off sdc |
| Same slot as release 1.2 | bank <= 82.30 x 126.37 um, die <= 183.17 x 255.97 um; ports, pins, pin order, outline kept | bank 82.296 x 126.36 um (10,399 um2), die 183.168 x 255.96 um (46,884 um2); `[frozen]` 4 of 4 at both levels | sign-off goals, frozen |
| Prediction latency | <= 10 cycles | 7 cycles in every bench run, RTL and netlists | bench, gatesim |
| Throughput, spread traffic | 1000 requests and 1000 notices per 1000 cycles | 1000 and 1000 | bench `workload` |
| Functional SRAM path group setup slack | >= 25 ps | +163.0 ps at SS | bank flow's final report |
| Memory BIST of 20 macros at speed | <= 20,000 cycles | 5,912 cycles | bench `mbist_boot` |
| Scan chains | <= 500 flops each | at most 417 at both levels, all flushed with 0 faults | `make grade-measure` |
| Idle standard-cell power | <= 15% of full load | 4.47% for the whole block (1.608 mW of 36.017 mW at TT) | `make grade-measure` |
| Partition utilization | 52% | 51.77% routed | `make grade-measure` |
| Plain channels between partitions | <= 10 um | 3.24 um | `make grade-measure` |
| Clock skew across top registers, bank registers and SRAM clock pins | <= 41 ps (5% of 833 ps) | 38.2 ps at SS, 22.1 ps at FF | `make grade-measure` |
| SLVT share | <= 35% of cells | bank 2.55%, top 11.81% | `make grade-measure` |
| Static IR drop per rail, macro power 3.3 and 2.2 mW | 1% bank, 2% top | bank 0.43%, top 1.94% | sign-off ir |
| Size (plan) | 22,000 per bank, 14,000 top | bank 15,670 synthesised, 17,753 placed; top 6,437 and 11,098 | sign-off size and placement |
| Coverage, mutants | 90%; 85% and 70% | bank 100% and 100%, 29 of 30, 20 of 20; top 99.66% and 98.94%, 29 of 30, 18 of 20 | sign-off |
| No unknown control output after reset | none | release 1.2's check: the same RTL and harness | `make eco-reset-x` |
| Sign-off of every level | SIGNOFF PASS | SIGNOFF PASS at `dbp_bank_1g2` and `lenham_dbp_1g2` | sign-off |

### Release 1.2: 1.1 GHz (`dbp_bank`, `lenham_dbp`, `lenham_dbp_eco`)

Release 1.2's figures in the release run of commit `f1e32d4` are those of its own release run (commit `3fb4d39`, `runs/signoff_8.rst`, `runs/measure_5.rst`) to the tenth of a picosecond and the hundredth of a percent; the table gives them.

| target (specification) | limit | measured | by |
|---|---|---|---|
| Clock, SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | setup slack >= 0 | bank +38.0 ps, top +32.7 ps (release top +32.8 ps) | sign-off slack |
| Hold at FF, 8 ps uncertainty | hold slack >= 0 | bank +10.9 ps, top +13.8 ps | sign-off slack |
| Flat timing across both levels, extracted parasitics | >= 0 | setup +37.9 ps at SS, hold +12.9 ps at FF, port paths +31.9 ps hold at SS | `make eco-flat` |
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

It runs, in a new build folder and in two lanes side by side within the machine's 15 cores, the reference model's self-test, the four-state reset check, the own bench build with its gate, bypass and in-operation self-tests, the sign-off command's design, bench, coverage and mutant checks at both levels and its lock, design and bench checks on the patched copy of the ECO, the bank's flow through global placement with its equivalence proof and floorplan check, and the early sign-off of both levels; for the 1.2 GHz grade, the bank's flow through placement with its equivalence proof, floorplan check and early sign-off, the early sign-off of a top synthesised from the patched RTL, and the design check of both grade levels.

    make signoff     # release 1.2 (release 1.1's levels, the ECO, flat timing, reset check, measurements) and the 1.2 GHz grade (both levels to GDS, whole runs, flat timing, measurements) side by side, all whole runs with --record
    make handoff     # both grades' GDS, LEF, Liberty per corner, netlists, SPEF per corner, resolved SDC per mode and a manifest, in build/handoff and build/handoff_1g2
    make grade-bank-gds grade-top-gds   # the grade's layouts alone
    make grade-classes                  # the grade's worst paths by class, for the run records
    make eco-bench   # the own bench with its probes on the patched copy
    make model       # the protocol models (outside CI)
    make test-note   # refresh the test note's figures from both grades' runs (test-note-release: release 1.2's alone)

The project needs the installed sign-off command `signoff`, which judges every level; only its SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and equivalence tools, their versions and the step each runs are listed in `tools/README.rst`. `build/` is a link to a folder outside the checkout.

| folder | contents |
|---|---|
| `rtl/` | RTL: `common/` (clock gate, synchroniser), `bank/` (partition), `top/` (spine) |
| `tb/` | top-level bench, reference model and its self-test, gate and bypass probes, SRAM models, reset harness |
| `constraints/` | one SDC per level, mode from `SIGNOFF_MODE`, speed grade from `DBP_GRADE` |
| `flow/` | layout stages, one Tcl file a stage, ECO stage after detailed route; the grade's settings in `flow/common/grade.tcl` |
| `eco/` | release 1.2: the RTL, model and bench patch, and the layout ECO's stages on the top's routed database |
| `tools/` | synthesis script and make includes that name the tools |
| `scripts/` | the project's own checks, measurements and document generators |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `formal/` | Murphi models of the credit protocol and the counter read-modify-write |
| `runs/` | run table and run records |
| `doc/` | plan, interface, review, test note, integration note, release note, figures |
