# Lenham-DBP

Lenham-DBP is the dead-block predictor of one home node of a server LLC. For every read request it answers dead, live or no-prediction seven cycles after acceptance, so the home node can start a speculative memory read before its 12-cycle directory lookup resolves. Fill and last-copy eviction notices train it. The design is SystemVerilog in ASAP7 at 1.1 GHz: the top level `lenham_dbp` (spine, AHB-Lite registers, memory-test controller, test access) and the partition `dbp_bank`, hardened once and placed four times, with five SRAM macros in each bank, a root clock gate per bank, memory BIST and full scan.

<img src="doc/figures/lenham_dbp_routed.png" alt="Routed lenham_dbp: four banks beside the north-south spine" width="260">

The plan and specification are in `doc/plan.rst`, the ports and registers in `doc/interface.rst`, the review table in `doc/design_review.rst`, the test note in `doc/test.rst`, the integration note in `doc/integration.rst` and the release note in `doc/release.rst`.

## Status

Release 1.1. One `make signoff` from a clean checkout of commit `dfea657` built both levels to GDS through the post-route ECO stage and gave **SIGNOFF PASS** at `dbp_bank` (28 checks) and at `lenham_dbp` (29 checks), both recorded with `--record` (`runs/signoff_7.rst`, `runs/signoff.csv`). Flat timing across the levels is met, and every target that the project measures itself passes on the same layouts (`runs/measure_4.rst`). `signoff/pending` is empty. Release 1.1 removes the write buffer's age hold-off, which served no function (DR-24), and holds the scan enable net so that no buffer on it escapes the slew limit; two clean runs before the release run failed on that net and are recorded with their causes in `runs/signoff_7.rst`. `make ci` (`.ci/run`, empty HOME) passed in a clean clone of commit `dfea657` in 13 min 50 s; the commits after it change documents only.

Open weaknesses, none of them a missed target:

- Mutants: both levels are above their bars. The release run's bank survivors are bit 30 of an event counter's increment (reached only by the own bench build's preset) and the write buffer's in-operation flag cleared before the write lands (mutant 29). The top's are the same in-operation flag (mutant 3), bank 1's reset register stuck at 1 in one stage valid, a sampler wait count that still reaches its bound, bank 0's request data loaded every cycle, and a signature write left out of an engine's idle; none of these showed at the ports. Since commit `93fafc0` the `inop_window` test (in the `same_row` run; test note, section 7.5) shows the in-operation flag at the ports: the bank's mutant check catches 29 (29 of 30), and the release run's mutated top netlist fails the run with mutant 3; the top's mutant check has not been run again.
- The own bench build's gate and bypass assertions and the `counter_carry` run read registers inside the design, so the sign-off bench and its mutant check do not see them; they run in the CI target.
- Not tested by a bench run: a read of `GEN_SIZE` and `DBG_SEL` after a reset that follows a write of them (DR-14); the directed sampler test of DR-20.
- The bank's routed utilization moves with the outline by more than its margin to the 52% ceiling (18.9 um2 of routed area; plan section 13.2), so any outline or cell change needs it read again.
- The flow reports slew on the static test nets at every stage but does not stop on it; the sign-off command is the check.
- The top's hold slack at FF is +10.6 ps and its setup slack at SS +29.8 ps, the smallest margins of the release run.
- The SRAM timing views are typical only; every figure on an SRAM path is an estimate with a 10% derate.

## Targets and results

The table gives each target of the specification against the release run (commit `dfea657`, `make signoff`; sign-off figures from `build/signoff/*_full/report.json`, own figures from `build/measure/summary.txt`).

| target (specification) | limit | measured | by |
|---|---|---|---|
| Clock, SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | setup slack >= 0 | bank +38.0 ps, top +29.8 ps | sign-off slack |
| Hold at FF, 8 ps uncertainty | hold slack >= 0 | bank +10.9 ps, top +10.6 ps | sign-off slack |
| Flat timing across both levels, extracted parasitics | >= 0 | setup +37.9 ps at SS, hold +10.6 ps at FF, port paths +22.6 ps hold at SS | `make top-flat` |
| Request and notice input delay | 410 ps | constrained; sdc check passes | sign-off sdc |
| Prediction output delay | 360 ps | constrained; sdc check passes | sign-off sdc |
| AHB-Lite input and output delay | 500 ps | constrained; sdc check passes; no register clocked apart | sign-off sdc |
| Prediction latency | <= 10 cycles | 7 cycles in every bench run, RTL and netlists | bench, gatesim |
| Throughput, spread traffic at one home | 1000 requests and 1000 notices per 1000 cycles | 1000 and 1000 | bench `workload` |
| Functional SRAM path group setup slack | >= 25 ps | +168.8 ps at SS | flow's final report |
| Memory BIST of 20 macros at speed | <= 20,000 cycles | 5,912 cycles; a planted fault sets exactly its macro's bit | bench `mbist_boot`, `mbist_stuck` |
| Scan chains | <= 500 flops each | bank 8 of at most 417, top 8 of at most 417; all 40 flushed with 0 faults | `make measure-chains-* measure-flush-*` |
| Idle standard-cell power | <= 15% of full load | 4.00% for the whole block (1.324 mW of 33.145 mW at TT, workload activity); top alone 25.2%, each bank 0.69% | `make measure-power` |
| Partition utilization | 52% | 51.82% routed | `make measure-utilization` |
| Outline (RTL-freeze goal) | bank <= 10,470 um2, die <= 47,180 um2 | bank 82.296 x 126.36 um (10,399 um2), die 183.168 x 255.96 um (46,884 um2) | sign-off goals |
| Plain channels between partitions | <= 10 um | 3.24 um | `make measure-channels` |
| Clock skew across top registers, bank registers and SRAM clock pins | <= 45 ps (plan) | 35.4 ps at SS, 24.4 ps at FF | `make measure-skew-ss measure-skew-ff` |
| SLVT share | <= 35% of cells | bank 1.25%, top 5.12% | `make measure-slvt-*` |
| Static IR drop per rail | 3% (1% bank, 2% top) | bank 0.25%, top 1.74% | sign-off ir |
| Size (plan) | 22,000 per bank, 14,000 top | bank 15,552 synthesised, 17,962 placed; top 6,463 and 10,688 | sign-off size and placement |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | bank 100% lines and branches, 28 of 30, 20 of 20; top 99.66% and 98.94%, 28 of 30, 17 of 20 | sign-off |
| No unknown control output after reset | none | none in 600 cycles | `make reset-x` |
| Flat sign-off of the assembled block | SIGNOFF PASS, every target met | SIGNOFF PASS at both levels, every target met | sign-off, own scripts |

## Build, test, sign off and hand off

The test command, run by CI, is:

    make ci

It runs the reference model's self-test, the four-state reset check, the own bench build with its gate and bypass probes and both probes' self-tests, the sign-off command's design, bench, coverage and mutant checks at both levels, the bank's flow through global placement with its equivalence proof and floorplan check, and the early sign-off of both levels.

    make signoff     # both levels from a clean checkout to GDS, whole sign-off with --record, flat timing, reset check, own measurements
    make handoff     # GDS, LEF, Liberty per corner, netlists, SPEF per corner, resolved SDC per mode and a manifest, in build/handoff
    make model       # the protocol models (outside CI)
    make test-note   # refresh the test note's figures from the runs

The project needs the installed sign-off command `signoff`, which judges every level; only its SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and equivalence tools, their versions and the step each runs are listed in `tools/README.rst`. `build/` is a link to a folder outside the checkout.

| folder | contents |
|---|---|
| `rtl/` | RTL: `common/` (clock gate, synchroniser), `bank/` (partition), `top/` (spine) |
| `tb/` | top-level bench, reference model and its self-test, gate and bypass probes, SRAM models, reset harness |
| `constraints/` | one SDC per level, mode from `SIGNOFF_MODE` |
| `flow/` | layout stages, one Tcl file a stage, ECO stage after detailed route |
| `tools/` | synthesis script and make includes that name the tools |
| `scripts/` | the project's own checks, measurements and document generators |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `formal/` | Murphi models of the credit protocol and the counter read-modify-write |
| `runs/` | run table and run records |
| `doc/` | plan, interface, review, test note, integration note, release note, figures |
