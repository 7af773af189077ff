================================================================
dbp_bank route run 1: first whole sign-off of the routed bank
================================================================

1 Scope
=======

First layout of ``dbp_bank`` from placement to GDS with the new stages
(``5_cts``, ``6_global_route``, ``7_detailed_route``, ``8_finish``,
``9_abstract`` and the GDS merge), and its whole sign-off runs. The RTL is
that of 22:42 (``UPD_DEPTH`` 16). Run 1 found two layout faults; the flow
mended both, and runs 2 and 3 read the mended layout of 23:14.

2 Commands
==========

The commands of the runs are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Command
   * - Layout
     - ``make bank-route`` (floorplan through ``8_finish`` and the abstract),
       then ``make bank-gds`` (GDS and ``doc/figures/dbp_bank_routed.png``)
   * - Sign-off
     - ``make bank-signoff``, which runs
       ``signoff run signoff/dbp_bank.toml -j 6 --out build/signoff/dbp_bank_full``
       under ``build/signoff/LOCK``: run 1 at 23:03, run 2 at 23:33, run 3 at 00:09
   * - SRAM path group
     - ``SRAM_RUN=build/signoff/dbp_bank_full SRAM_CORNER=SS SIGNOFF_MODE=func
       openroad -no_splash -exit scripts/sram_paths.tcl`` (and TT, FF), on the
       sign-off run's own database and SPEF

3 Faults met before the first run
=================================

The faults met before the first run are listed with their causes and fixes
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Symptom
     - Cause
     - Fix
   * - ``DRT-0073``: 559 macro pins without an access point
     - ``u_ctr_ram`` and both ``u_blm_ram`` macros stood on whole rows at
       y = 42.12, 29.43 and 63.18 um, off the M4 track grid (0.048 um), so
       their M4 pins lay between tracks
     - ``1_floorplan.tcl`` raises each macro's y to a multiple of 0.048 um
   * - 15 router markers (M6 spacing) at the east edge
     - M6 signal pins placed over the M6 supply straps
     - the grid is laid before the pins; a pin whose M6 place lies within
       0.10 um of a strap takes M4
   * - ``DPL-0050``: no filler for LVTN
     - fillers of the RVT row only
     - fillers of all three Vt

4 Figures
=========

Sign-off figures come from ``build/signoff/dbp_bank_full/report.json`` of
each run (run 2's copy in ``build/flow/bank/signoff_run_2.json``); flow
figures from ``build/flow/bank/8_final_report.txt`` and ``8_final_tree.txt``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 1
     - Run 2
   * - Setup slack func and mbist, SS / TT / FF
     - +60.4 / +220.9 / +266.7 ps
     - +50.5 / +219.8 / +261.3 ps
   * - Hold slack, every mode, SS / TT / FF
     - +32.2 / +22.2 / +13.9 ps
     - +37.6 / +24.0 / +13.5 ps
   * - Setup slack shift, SS / FF
     - +7733.8 / +7857.7 ps
     - +7738.5 / +7852.3 ps
   * - SRAM path group, func, setup SS / hold FF (``sram_paths.tcl``)
     - +147.7 / +19.3 ps
     - +152.0 / +23.8 ps
   * - Clock arrival, mean, SS / TT / FF
     - 209.3 / 147.3 / 112.8 ps
     - 209.3 / 147.3 / 112.8 ps
   * - Clock skew, port skew
     - 56.6 ps, 6.5 ps
     - 16.0 ps, 7.7 ps
   * - Clock slew at register pins, TT
     - 96.8 ps (limit 60)
     - 32.3 ps
   * - Placed cells (no taps, no fill), synthesis cells
     - 18,644, 15,179
     - 18,394, 15,179
   * - Utilisation over the sign-off core (59.67 x 126.36 um)
     -
     - 72.0 %
   * - Utilisation over the die (77.44 x 126.36 um), flow
     - 55.7 %
     - 55.5 %
   * - Wire, vias
     - 143,450 um
     - 141,647 um, 208,601
   * - Router markers, DRC markers
     - 0, 0
     - 0, 0 (18,789 in 11 stock rules, not judged)
   * - Antenna
     - N/A, the kit has no rules (flow: 0)
     - N/A (flow: 0)
   * - Power, TT, workload
     - no bench
     - 19.73 mW (macros 13.01, clock 1.95, leakage 0.006)
   * - Static drop VDD / VSS (limit 1 %)
     - no bench
     - 0.377 % (2.64 mV) / 0.360 % (2.52 mV)

5 Failing items and diagnosis
=============================

Run 1: SIGNOFF FAIL. Its failing items are diagnosed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Diagnosis
   * - ``clocks: slew/*/TT``
     - 96.8 ps at 100 of 3,349 register clock pins. Each SRAM clock pin was
       joined to the nearest register leaf net, whose BUFx8 then drove the
       macro's pin and the wire to it as well as its 20 to 25 flops.
   * - ``electrical: port_buffers``
     - six inputs (``bist_mode``, ``bist_start``, ``cfg_init_start``,
       ``cfg_rd_valid``, ``ntc_valid``, ``req_valid``) met a gate before
       their register, with no buffer at the pin.
   * - ``design``, ``bench``, ``coverage``, ``mutants``, ``gatesim``,
       ``power``, ``ir``
     - the bench ``tb/lenham_dbp_tb.sv`` was not yet in the repository.
   * - ``record``
     - ``runs/signoff.csv`` holds no row for ``dbp_bank``.
   * - ten ``pending`` items
     - rows written before routing under which nothing failed any more.

Fixes, all in ``5_cts.tcl``, which reran stages 5 to 8, the abstract and
the GDS:

- each SRAM gets a BUFx8 of its own beside its clock pins, fed by the net
  that feeds the nearest register leaf buffer, so that it is clocked with
  the registers and no leaf carries a macro;
- every input that meets logic other than a register gets a BUFx2 at its
  pin (six ports).

Run 2: SIGNOFF FAIL, with every layout, timing and deck check passed.
What failed was five pending rows under which nothing failed any more
(``design:bench``, ``bench``, ``coverage``, ``power``, ``ir``); they are
removed. Three items stay open:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Diagnosis
   * - ``mutants``
     - the unmutated ``test=workload`` run fails on the RTL as Yosys reads
       it (cycle 431: bank 3, signature 0x0e9, code 1 where the model
       allows 0), while all ten runs pass in Verilator on the same RTL. A
       fault of the RTL or of the bench, not of the layout.
   * - ``gatesim``
     - ``test=mbist_stuck`` fails on ``synth.v`` and on the routed netlist
       alike (cycle 5922: ``tst_mbist_pass`` 1, expected 0); the other 18
       runs pass. The SRAM models plant their fault only where their
       instance path holds ``.u_sig_ram0.``; sign-off's flattened netlist
       names the macro ``u_u_sig_ram0.u_macro``, so no fault is planted. A
       fault of the SRAM models' matching, not of the layout.
   * - ``record``
     - no row in ``runs/signoff.csv`` until a run with ``--record``.

Run 3, with the pending rows brought up to date and the same layout:
SIGNOFF OPEN, 25 checks passed, ``mutants``, ``gatesim`` and ``record``
open, the same figures as run 2.

6 Open
======

- The three open items above; none is a layout fault.
- Utilisation reads 72.0 % over the rows east of the outer macro column
  (sign-off's core) and 55.5 % over the die.
