=============================
Lenham-DBP integration notes
=============================

1 Hand-off views
================

The tile integrator places ``lenham_dbp`` as one hard block, with its four
banks already inside. The block is handed off with the views in the following
table. None of the generated views has been built yet.

.. list-table::
   :header-rows: 1
   :widths: 28 46 26

   * - View
     - Content
     - Status
   * - Assembled GDS
     - ``lenham_dbp`` with the four banks, routed
     - not yet built
   * - Block abstract (LEF)
     - Outline, pins on the south and north edges, routing obstructions up
       to M7, supply pins on M9 at the bump positions
     - not yet built
   * - Block timing model (Liberty)
     - One view per corner (SS, FF, typical), each written alone
     - not yet built
   * - Netlist and parasitics
     - Final Verilog netlist with scan; SPEF per corner, for each level
     - not yet built
   * - Constraints (SDC)
     - One set per mode (func, shift, mbist), in ps and fF
     - not yet written
   * - Partition abstract and timing model
     - LEF of ``dbp_bank`` and one Liberty view per corner
     - not yet built
   * - Partition budgets
     - The bank's port budgets as the split of each spine path (Lenham-DBP
       plan, section 15.3)
     - stated; SDC not yet written
   * - Test note
     - Chains, memory test access and timing by mode (Lenham-DBP test note)
     - in this set
   * - Specification
     - Lenham-DBP plan and Lenham-DBP interface specification
     - in this set

The partition views serve the tile's flat timing and its review of the
assembled block. The tile instantiates only ``lenham_dbp``.

2 Placement and supplies
========================

The home-node ports are on the south edge, and the AHB-Lite port and the test
access on the north edge, all under the spine, with pins on M5 and M7. The
block routes signals up to M7 and carries its power grid on M8 and M9 over
the whole die, so the tile routes no wire over it. The die size is an
estimate until the first placement (Lenham-DBP plan, section 13).

The block expects its supplies at the tile's bumps on its M9 straps, at the
positions in the Lenham-DBP plan, section 14.1. Its static drop budget of 3%
per rail covers the drop from those bumps to every cell, 2% in the top's grid
and 1% in each bank's. The drop in the tile's own supply network up to the
bumps is outside that budget.

3 Clock and reset
=================

``mesh_clk`` is the block's only clock. The Liberty view of each corner gives
the block's clock insertion delay, and the port budgets count from the mean
clock arrival at the block's port registers. The tile clocks its own
registers on the request, notice, prediction and AHB-Lite paths to that
arrival, or accounts for the difference in its own budget.

``mesh_rst_n`` is synchronous to ``mesh_clk`` and active low, and is held low
for at least 4 cycles. A reset clears the block's state, including the
sender's credits (Lenham-DBP plan, section 11). The home node and the block
are reset together, since the home node must restart its credit count from
zero.

4 Timing
========

The tile times its paths into and out of the block with the block's Liberty
view of each corner, and gives each path the part of the cycle that the
block's port budgets leave outside the block (Lenham-DBP plan, section 15.2).
Each corner's view is written in a session with that corner alone, so that
the fast view carries the fast clock-to-output.

The three test nets ``tst_scan_mode``, ``tst_scan_en`` and ``tst_mbist_mode``
are static. The tile holds them by case analysis in each mode, as given in
the Lenham-DBP test note, section 3, and drives them from its test
controller without registers between.

5 Function at the tile
======================

Each home node has one block. The block decodes the low 12 bits of the
AHB-Lite address, and the crossbar decodes the rest. The address
interleaving across homes must keep ``addr[5:0]`` as the home select, since
the block selects its bank by ``addr[7:6]`` (Lenham-DBP interface
specification, section 3). After reset the block grants eight notice credits
once its tables are initialised, and accepts requests from then on.
