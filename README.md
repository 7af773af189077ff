# Lenham-DBP

Lenham-DBP is the dead-block predictor of one home node of a server LLC. For every read request it answers dead, live or no-prediction seven cycles after acceptance, so the home node can start a speculative memory read before its 12-cycle directory lookup resolves. Fill and last-copy eviction notices train it. The design is SystemVerilog in ASAP7 at 1.1 GHz: the top level `lenham_dbp` (spine, AHB-Lite registers, memory-test controller, test access) and the partition `dbp_bank`, hardened once and placed four times, with five SRAM macros in each bank, memory BIST and full scan.

<img src="doc/figures/lenham_dbp_routed.png" alt="Routed lenham_dbp: four banks beside the north-south spine" width="260">

The plan and specification are in `doc/plan.rst`, the ports and registers in `doc/interface.rst`, the review table in `doc/design_review.rst`, the test note in `doc/test.rst` and the integration notes in `doc/integration.rst`.

## Status

The design is **not signed off**. Both levels are routed to GDS at 909 ps. The last whole sign-off run of each level ends SIGNOFF OPEN: 25 of the bank's checks and 27 of the top's pass, and every failing item stands in `signoff/pending` with its reason. The figures below come from those runs (third whole run of each level, RTL of commit `a9e2230`, bench of commit `c69ef49`; records in `runs/`) unless a row names another run.

## Targets and results

The table gives each target of the specification against the measured result, with the run that gave it.

| target (specification) | limit | measured | run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C, 5% OCV, 27 ps setup uncertainty | setup slack >= 0 | bank +50.5 ps, top +17.5 ps | whole sign-off, slack |
| Hold at FF, 8 ps uncertainty | hold slack >= 0 | bank +13.5 ps, top +12.6 ps | whole sign-off, slack |
| Flat timing across both levels, extracted parasitics | >= 0 | setup +27.4 ps at SS, hold +1.0 ps | `make top-flat` |
| Request and notice input delay | 410 ps | constrained, sdc check passes | whole sign-off, sdc |
| Prediction output delay | 360 ps | constrained, sdc check passes | whole sign-off, sdc |
| AHB-Lite input and output delay | 500 ps | constrained, sdc check passes | whole sign-off, sdc |
| Prediction latency | <= 10 cycles | 7 cycles in every bench run, RTL and gate netlists | bench, gatesim |
| Throughput, spread traffic at one home | 1000 requests and 1000 notices per 1000 cycles | 1000 and 1000 | bench `workload` |
| Functional SRAM path group setup slack | >= 25 ps | +152.0 ps at SS (hold +23.8 ps at FF) | `scripts/sram_paths.tcl` on the bank's run |
| Memory BIST of 20 macros at speed | <= 20,000 cycles | 5,912 cycles (MBIST_CYCLES 5,897) | bench `mbist_boot` |
| Scan chains | <= 500 flops each | bank 8 chains of 369 to 370, top 8 of 230 to 231 | flow scan stage |
| Idle standard-cell power | <= 15% of full load | not yet measured | |
| Partition utilization | 52% | core sized at 52.0% of the synthesised bank; 55.1% after routing | `make bank-route` |
| Plain channels between partitions | <= 10 um | 3.24 um between stacked banks | top floorplan report |
| SLVT share | <= 35% of cells | bank 5.6%, top 7.7% | cell counts of the flow |
| Static IR drop per rail | 3% (1% bank, 2% top) | bank 0.38% / 0.36%, top 1.54% / 1.85% | whole sign-off, ir |
| Size (plan) | 22,000 per bank, 14,000 top | bank 15,179 synthesised, 18,394 placed; top 6,398 and 10,604 | sign-off size, flow counts |
| Flat sign-off of the assembled block | SIGNOFF PASS | OPEN at both levels | whole sign-off |

## Open items

- `dbp_bank:mutants`: the bench catches 23 of 30 drawn mutants (bar 26); survivors are in the counter write-buffer slot logic, a long event counter and a memory-test background bit.
- `dbp_bank:gatesim`: `mbist_stuck` did not plant its fault in the flattened netlist's macro name; the SRAM models now match the name by substrings, not yet confirmed by a whole run.
- `lenham_dbp:levels`: follows the bank's own verdict.
- `record` at both levels: `runs/signoff.csv` is written by a whole run with `--record`.
- The measured routed partition utilization is 55.1% against the 52% at which the core is sized; the clock tree, repair and hold buffers add 3 points.
- Not yet measured by the project's own scripts: idle power over full load, the scan flush of every chain on the final netlists (DR-5), skew and insertion delay across the levels.
- The design is smaller than the plan's estimate (bank 18,394 placed cells against 22,000, top 10,604 against 14,000) with `UPD_DEPTH` at 16, the deepest accepted value; no logic is added to reach the estimate.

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
