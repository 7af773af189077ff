# Lenham-DBP

Lenham-DBP is the dead-block predictor of one home node of a server LLC. For every read request it answers dead, live or no-prediction seven cycles after acceptance, so the home node can start a speculative memory read before its 12-cycle directory lookup resolves. Fill and last-copy eviction notices train it. The design is SystemVerilog in ASAP7 at 1.1 GHz: the top level `lenham_dbp` (spine, AHB-Lite registers, memory-test controller, test access) and the partition `dbp_bank`, hardened once and placed four times, with five SRAM macros in each bank, a root clock gate per bank, memory BIST and full scan.

<img src="doc/figures/lenham_dbp_eco_routed.png" alt="Routed lenham_dbp after the release 1.2 ECO: four banks beside the north-south spine" width="260">

The plan and specification are in `doc/plan.rst`, the ports and registers in `doc/interface.rst`, the review table in `doc/design_review.rst`, the test note in `doc/test.rst`, the integration note in `doc/integration.rst` and the release note in `doc/release.rst`.

## Status

Release 1.2: release 1.1 with the per-bank prediction disable `CTRL.BANK_OFF` added as an ECO on the top's routed database (plan section 18). One `make signoff` from a clean checkout of commit `3fb4d39` rebuilt the frozen design's bank and top to GDS and gave **SIGNOFF PASS** at `dbp_bank` (28 checks) and `lenham_dbp` (29 checks), then ran the ECO on the top's routed database and gave **SIGNOFF PASS** at its configuration `lenham_dbp_eco` (30 checks, with `[frozen]`: ports, pins, pin order, outline and every release cell's place kept; 36 cells added, none moved, removed or resized). All three whole runs are recorded with `--record` (`runs/signoff_8.rst`, `runs/signoff.csv`). Flat timing across the levels is met on the ECO layout, the reset check passes on the patched RTL, and every target that the project measures itself passes on the ECO layout. `signoff/pending` is empty. The first clean run, on commit `bce0e59`, stopped at the measurements' pairing of runs, which took only a report named `lenham_dbp`; `runs/signoff_8.rst` gives the cause and fix. `.ci/run` (empty HOME, empty build folder) passed on commit `3fb4d39` in a clean clone in 29 min 12 s on the idle machine (32 min 21 s beside the release run); the commits after it change documents and the integration note's generator only.

The frozen design stays release 1.1's RTL and scripts, and the ECO's RTL, model and bench change is the patch `eco/bank_off.patch`, which make applies to a copy under `build/eco`. Since release 1.1 the flow stops any stage whose electrical report with the static test pins free lists a violator, and the top's global-route stage buffers the scan enable port net; the rebuilt release layouts therefore differ from release 1.1's by that buffer and the repair after it.

Open weaknesses, none of them a missed target:

- DR-25: one `CTRL` write that clears a `BANK_OFF` bit and also clears `ENABLE` or changes a threshold gives the requests accepted 5 to 3 cycles before the end of its data phase the bank's own code, which neither the old nor the new word gives. The interface specification (section 6.4) states the field-by-field window and bars that write in firmware; the RTL fix that aligns the field with `ENABLE` (12 flops) is open, and the model's union of fields (DR-26) goes with it.
- Mutants: the top's survivors are bank 1's reset register stuck at 1 in one stage valid (shows only with a reset shorter than the interface's 4 cycles), a sampler wait count that still reaches its bound, and bank 0's request data loaded every cycle (equivalent at the ports by argument from the RTL, not by a formal proof); the bank's is bit 30 of an event counter's increment, reached only by the own build's preset. Test note, section 7.6, gives the reasons.
- The own bench build's gate and bypass assertions and the `counter_carry` run read registers inside the design, so the sign-off bench and its mutant check do not see them; they run in the CI target.
- The bank's routed utilization has 18.9 um2 of routed area to the 52% ceiling, less than it moves between outlines (plan section 13.2).
- CI takes 29 min 12 s from an empty build folder on the idle machine, against the specification's aim of 20 minutes. Most of it is the sign-off mutant checks of both levels, run one after the other, and the bank's flow through global placement; CI no longer reuses an earlier run's outputs, which the 13 min 50 s of release 1.1 did.
- The SRAM timing views are typical only; every figure on an SRAM path is an estimate with a 10% derate.

## Targets and results

The table gives each target of the specification against the release run (commit `3fb4d39`, `make signoff`; sign-off figures from `build/signoff/*_full/report.json`, own figures from `build/measure_eco/summary.txt`, all on the ECO layout of the top with the release bank).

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

It runs, in a new build folder, the reference model's self-test, the four-state reset check, the own bench build with its gate, bypass and in-operation self-tests, the sign-off command's design, bench, coverage and mutant checks at both levels and its lock, design and bench checks on the patched copy of the ECO, the bank's flow through global placement with its equivalence proof and floorplan check, and the early sign-off of both levels.

    make signoff     # release 1.1's levels to GDS and their whole runs, then the ECO, its whole run, flat timing, reset check and own measurements on its layout, all with --record
    make handoff     # the ECO'd top's and the bank's GDS, LEF, Liberty per corner, netlists, SPEF per corner, resolved SDC per mode and a manifest, in build/handoff
    make eco-bench   # the own bench with its probes on the patched copy
    make model       # the protocol models (outside CI)
    make test-note   # refresh the test note's figures from the runs

The project needs the installed sign-off command `signoff`, which judges every level; only its SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and equivalence tools, their versions and the step each runs are listed in `tools/README.rst`. `build/` is a link to a folder outside the checkout.

| folder | contents |
|---|---|
| `rtl/` | RTL: `common/` (clock gate, synchroniser), `bank/` (partition), `top/` (spine) |
| `tb/` | top-level bench, reference model and its self-test, gate and bypass probes, SRAM models, reset harness |
| `constraints/` | one SDC per level, mode from `SIGNOFF_MODE` |
| `flow/` | layout stages, one Tcl file a stage, ECO stage after detailed route |
| `eco/` | release 1.2: the RTL, model and bench patch, and the layout ECO's stages on the top's routed database |
| `tools/` | synthesis script and make includes that name the tools |
| `scripts/` | the project's own checks, measurements and document generators |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `formal/` | Murphi models of the credit protocol and the counter read-modify-write |
| `runs/` | run table and run records |
| `doc/` | plan, interface, review, test note, integration note, release note, figures |
