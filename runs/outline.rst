C1: a 1.5:1 die
================

The outline that chip integration receives is the die, and the limits now hold it to an aspect of
1.49 to 1.51 and at most 33,500 um2. Run S1's die, 222.642 x 150.120 um, was 1.483:1, because the
floorplan stage gave the core the 1.5:1 aspect and added the 2.16 um margin on every side.

The floorplan stage (``flow/floorplan.tcl``) now solves for the core height that gives the die,
margins included, the set aspect (``die_aspect`` in ``flow/settings.tcl``) at the core area of
the 52% starting utilization, rounds it to whole rows, and takes the core width from the die width
on the site grid. Taps are counted in the area as before. The layout check reads the die from the
DEF and fails a die more than 0.01 off the aspect; on S1's floorplan it fails with ``die aspect
1.4831``.

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - aspect
     - die area (um2)
     - core (um)
     - utilization at the floorplan
   * - S1
     - 222.642 x 150.120
     - 1.4831
     - 33,423.0
     - 218.322 x 145.800
     - 51.98%
   * - C1 to C5
     - 223.992 x 149.310
     - 1.5002
     - 33,444.2
     - 219.672 x 144.990 (537 rows of 4,068 sites)
     - 51.95%

The die grows by 21 um2. The macros, pins and fences are placed from the core's edges and move with
them. The supply feed points, which follow the M9 straps, are written from the final DEF by
``make power-sources``, and ``make signoff`` fails if the configuration does not hold the points
that the layout gives.
