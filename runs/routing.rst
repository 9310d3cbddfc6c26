R3: global and detailed routing
===============================

The routing stage (``make route``, ``flow/route.tcl``) routes globally with signals on M2 to M7
and clocks on M4 to M7, stops when the global route overflows or setup misses by more than
``route_setup_floor``, repairs on the global routes, fills the rows with decoupling and filler
cells, and routes in detail. The finishing stage (``make finish``) writes ``6_final.def``, its
netlist and SPEF, and ``make gds`` merges the kit's cell layouts into ``6_final.gds``.

Global route overflow
---------------------

With the platform's 25% of tracks held back on every layer, the global route ended with 38 gcell
edges over their derated capacity, all of them vertical and nearly all along the lower edge of the
north pass-through fence (y = 134.5 um), where the 544 wires from the first stage come up into
the second stage's flops::

    [INFO GRT-9011] Tightest area (57.0, 134.5) (59.3, 136.8) um: 104% of what detailed routing can fill; 0.1% of the die is above 100%.
    Total          4215242       1356294           32.18%             1 /  3 / 38

Overall the die uses under a third of its tracks, so the upper layers hold back less. The same
spot stayed the tightest in every try, and more congestion rounds did not clear it.

.. list-table:: Global route of the same clock tree database, overflowing gcell edges
   :header-rows: 1

   * - adjustment
     - commit 900e313, run R2b
     - commit dbab8ab, run R2e
   * - 25% on M2 to M7
     - 38
     - not tried
   * - 25% on M2 and M3, 15% above
     - 6
     - not tried
   * - 25% on M2, 15% above
     - 0
     - 4
   * - 25% on M2, 10% above
     - not tried
     - 0

The stage keeps 25% on M2, where the cell pins are reached, and 10% above. It still fails on any
overflow, so a change of the netlist that crowds the fence edge again stops the flow here. The
fence edge is the first place to look then: a lower ``pass_region_density`` makes the fence
taller and spreads the stage's flops over more rows.

Setup after global routing
--------------------------

On the new RTL (R2e) the global routes read setup 20.4 ps short at SS, which the first limit of
20 ps stopped. The worst path ran from ``u_ready_window.broadcast_onehot[19]`` (clock at 370 ps)
into ``u_ready_window.g_entry[5].start_held[7]`` (clock at 314 ps). The limit is now 40 ps, and
the repair on the global routes took the slack to +26.3 ps before detailed routing.

Detailed route
--------------

Detailed routing took 27 s and left two violations, both on M4 where two macro columns meet::

    Violations left: 2 Metal Spacing on M4.
      1 at ( 180.40 2.16 ) - ( 180.43 44.16 ): pins or wires hemmed in by obstructions or supply wires
      1 at ( 180.40 106.22 ) - ( 180.43 148.22 ): pins or wires hemmed in by obstructions or supply wires

The markers lie between ``u_tile_regfile.u_sram_5`` and ``u_sram_6`` in the south row and between
``u_sram_1`` and ``u_sram_2`` in the north row. The column pitch of the tile banks in
``flow/macros.tcl`` leaves 32 nm between the east edge of one pair and the west edge of the next,
and the macros' M4 obstructions stand closer than the M4 spacing rule. No routing can mend this.
The column pitch needs a gap of at least the macro halo (or of the M4 spacing) between the pairs.

.. list-table:: Timing at the end of each step, commit dbab8ab
   :header-rows: 1

   * - step
     - parasitics
     - setup WNS SS (ps)
     - setup TNS SS (ps)
     - hold WNS SS (ps)
     - hold WNS FF (ps)
   * - clock tree (R2e)
     - placement
     - +33.6
     - 0
     - +14.5
     - +7.6
   * - global route
     - global routes
     - -20.4
     - -73.1
     - +3.8
     - -5.2
   * - repair on global routes
     - global routes
     - +26.3
     - 0
     - +15.2
     - +3.5
   * - detailed route
     - extracted
     - +41.9
     - 0
     - +20.4
     - +5.6

The final database has 73,201 cells and 12 macros without taps, decoupling and filler cells, in a
core of 218.32 x 145.80 um. Of the cells, 7,387 are hold buffers, 2,090 port buffers and about
2,100 clock buffers. The global route had no antenna violation to repair (the kit has no antenna
rules). The flow's own timing uses one extraction for both corners, and sign-off extracts again.
