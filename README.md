# Lenham-DBP

Lenham-DBP is the dead-block predictor of one home node of a server LLC. For every read request it answers dead, live or no-prediction seven cycles after acceptance, so the home node can start a speculative memory read before its 12-cycle directory lookup resolves. Fill and last-copy eviction notices train it. The design is SystemVerilog in ASAP7 at 1.1 GHz: the top level `lenham_dbp` (spine, AHB-Lite registers, memory-test controller, test access) and the partition `dbp_bank`, hardened once and placed four times, with five SRAM macros in each bank, memory BIST and full scan.

<img src="doc/figures/lenham_dbp_routed.png" alt="Routed lenham_dbp: four banks beside the north-south spine" width="260">

The plan and specification are in `doc/plan.rst`, the ports and registers in `doc/interface.rst`, the review table in `doc/design_review.rst`, the test note in `doc/test.rst` and the integration notes in `doc/integration.rst`.

## Status

Both levels are routed to GDS at 909 ps, and the installed sign-off command gives **SIGNOFF PASS** on `dbp_bank` and on `lenham_dbp` (whole runs with `--record`, tree of commit `0d0d1f2`, record `runs/signoff_5.rst`, figures in `runs/signoff.csv`). The block is **not done**: three targets of the specification that the project measures with its own scripts are missed (idle power, partition utilization, and the skew across levels against the project's own bound), and they stand in `signoff/pending` with their figures.

The RTL is frozen at commit `9922baf`. From the routed cell areas, 52% partition utilization gives a bank core (and die) of 10,413 um2, 82.41 x 126.36 um at the routed height (cells, taps and macros 5,415 um2), and a top die of 183.40 x 255.96 um, 46,943 um2, with the spine and stack gaps as routed. The die area can be fixed as a goal from these figures.

## Targets and results

The table gives each target of the specification against the measured result. Sign-off figures come from run 5 of each level; the project's own measurements from `runs/measure_1.rst` (layouts of run 3, same RTL function).

| target (specification) | limit | measured | run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | setup slack >= 0 | bank +41.3 ps, top +19.2 ps | sign-off slack |
| Hold at FF, 8 ps uncertainty | hold slack >= 0 | bank +9.9 ps, top +11.2 ps | sign-off slack |
| Flat timing across both levels, extracted parasitics | >= 0 | setup +27.4 ps at SS, hold +1.0 ps | `make top-flat` (route 3) |
| Request and notice input delay | 410 ps | constrained; sdc check passes | sign-off sdc |
| Prediction output delay | 360 ps | constrained; sdc check passes | sign-off sdc |
| AHB-Lite input and output delay | 500 ps | constrained; sdc check passes | sign-off sdc |
| Prediction latency | <= 10 cycles | 7 cycles in every bench run, on the RTL and on both netlists with scan | bench, gatesim |
| Throughput, spread traffic at one home | 1000 requests and 1000 notices per 1000 cycles | 1000 and 1000, guard never fires | bench `workload` |
| Functional SRAM path group setup slack | >= 25 ps | +152.0 ps at SS (route 3) | `scripts/sram_paths.tcl` |
| Memory BIST of 20 macros at speed | <= 20,000 cycles | 5,912 cycles; a planted fault sets exactly its macro's bit | bench `mbist_boot`, `mbist_stuck` |
| Scan chains | <= 500 flops each | bank 8 of 418 to 419, top 8 of 230 to 231; all 40 flushed on the final netlists, macro enables off | `make measure-chains-* measure-flush-*` |
| Idle standard-cell power | <= 15% of full load | **84.5%** (missed) | `make measure-power` |
| Partition utilization | 52% | **55.5%** after routing (missed); core sized at 52% of the synthesised cells | `make measure-utilization` |
| Plain channels between partitions | <= 10 um | 3.24 um | `make measure-channels` |
| SLVT share | <= 35% of cells | bank 1.3%, top 13.0% | `make measure-slvt-*` |
| Static IR drop per rail | 3% (1% bank, 2% top) | bank 0.40%, top 1.89% | sign-off ir |
| Size (plan) | 22,000 per bank, 14,000 top | bank 15,271 synthesised, 17,913 placed; top 6,403 and 10,428 | sign-off size and placement |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | bank 100% lines and branches, 28 of 30, 20 of 20; top 99.5% and 98.7%, 26 of 30, 16 of 20 | sign-off |
| No unknown control output after reset | none | none in 600 cycles | `make reset-x` |
| Flat sign-off of the assembled block | SIGNOFF PASS, every target met | SIGNOFF PASS at both levels; three own targets missed | sign-off, own scripts |

## Open items

- `idle_power`: 84.5% of full load against 15%. Each bank has only 8 clock gates, so with no traffic the register clock tree and the flops' clock pins still toggle (145 clock-tree nets). Meeting it needs the idle register groups gated, an RTL change after the freeze.
- `partition_utilization`: 55.5% of the bank die against 52%; the clock tree, repair and hold buffers add 3.5 points to the 52% at which the core is sized. The outline above gives the die at which it would be met.
- `clock_skew_levels`: 93.0 ps at SS across top registers, bank registers and SRAM clock pins, against the project's own 45 ps (the specification states no bound); each level alone passes the sign-off clocks check.
- The measurements in `runs/measure_1.rst` were taken on the layouts of run 3; the RTL change since (fixed-position nibble and lane writes) keeps the function, but the figures were not taken again on the run-5 layouts.
- Two bank mutants survive: bit 30 of an event counter's increment (a long counter) and the write buffer's two-cycle age hold-off, which the design does not need for correctness, so no test can reach it.
- The design is smaller than the plan's estimate with `UPD_DEPTH` at 16, the deepest accepted value; no logic is added to reach the estimate.
- The 32 AHB read-data registers are clocked one buffer late for pin timing and are listed under `[[timing.offset]]` in `signoff/lenham_dbp.toml`.

## Build and test

The test command, run by CI, is:

    make ci

It runs the reference model's self-test, the four-state reset check, the sign-off command's design, bench, coverage and mutant checks at both levels, the bank's flow through global placement with its equivalence proof and floorplan check, and the early sign-off of both levels. `make signoff` rebuilds both levels from a clean checkout to GDS and runs the whole sign-off, flat timing and the project's own measurements; `make handoff` collects the GDS, LEF, Liberty, netlists, SPEF and SDC; `make model` runs the protocol models (outside CI).

The project needs the installed sign-off command `signoff`, which judges every level; only its SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and equivalence tools, their versions and the step each runs are listed in `tools/README.rst`. `build/` is a link to a folder outside the checkout.

| folder | contents |
|---|---|
| `rtl/` | RTL: `common/` (clock gate, synchroniser), `bank/` (partition), `top/` (spine) |
| `tb/` | top-level bench, reference model and its self-test, SRAM models, reset harness |
| `constraints/` | one SDC per level, mode from `SIGNOFF_MODE` |
| `flow/` | layout stages, one Tcl file a stage |
| `tools/` | synthesis script and make includes that name the tools |
| `scripts/` | the project's own checks and measurements |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `formal/` | Murphi models of the credit protocol and the counter read-modify-write |
| `runs/` | run table and run records |
| `doc/` | plan, interface, review, test note, integration notes, figures |
