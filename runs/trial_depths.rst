R1: calendar depth from trial synthesis and placement
=====================================================

The calendar depth was chosen from full-size trial runs at the three depths that the
specification allows, each taken through synthesis, floorplan, scan swap, global placement,
chain stitching and detailed placement (``make place CALENDAR_DEPTH=N FLOW_DIR=build/flowN`` at
commit 1c41660). The booking loop's slack was read from the placed database with placement
parasitics, on the paths that end at the calendar's busy and valid bits.

.. list-table::
   :header-rows: 1

   * - depth
     - synthesized cells
     - registers
     - placed instances
     - taps
     - die (um)
     - worst setup slack (ps)
     - booking loop slack (ps)
   * - 48
     - 57,285
     - 15,143
     - 62,250
     - 4,752
     - 223.07 x 150.39
     - +30.1
     - +127.2
   * - 64
     - 63,894
     - 16,183
     - 69,590
     - 4,963
     - 229.61 x 154.44
     - +30.4
     - +110.6
   * - 96
     - 76,222
     - 18,396
     - 83,652
     - 5,319
     - 241.27 x 162.27
     - -103.5
     - +60.4

Every depth is over the planned 48,000 instances, and depth 48 comes nearest, so
``CALENDAR_DEPTH`` is 48. A synthesis of the same RTL at depth 64 that kept the hierarchy gave
about 20,700 cells for the calendar, 16,900 for the window and 6,800 for the predictor. The
estimate behind the plan counted the storage of these units but not their search logic: the
window's 32 x 32 wait matrix and age order, and the calendar search that finds the booked readers
of a FILL's row for both lanes. Each of them is part of the dispatch rule, so the size is
recorded as a miss of the estimate rather than cut.

The booking loop closes at every depth. Its slack falls by about 1 ps a row, from the wider
first-free encoders. At depth 96 the worst paths are elsewhere: they run from the calendar's lane
entries through the reader search into the intake register of a FILL's start (the worst is
``u_intake.write_start[10]``), whose comparators grow with the depth. At 48 and 64 the worst
paths run from the booking stage's offset flops into the window's broadcast registers
(``u_ready_window.broadcast_write_start[13]`` at depth 48).

Hold shows -6.5 ps at every depth, on the pass-through's first stage from ``pass_in_data`` with
ideal clocks. It is left to hold repair after the clock tree.

Density by region
-----------------

The floorplan script reports the cell density in four vertical bands of the depth-48 placement
(cell area over the free area of the band, macros and fences excluded). The centre, which the
plan's review found overfull, now sits at about 41%, because the centre band was widened and
its cells also spread into the pass-through channel's rows and the crossbar channel between the
bank rows.

.. list-table::
   :header-rows: 1

   * - band
     - x (um)
     - cell area (um2)
     - free area (um2)
     - density
   * - west
     - 2.16 to 42.16
     - 1,592.5
     - 4,906.5
     - 32.5%
   * - pass-through channel
     - 42.16 to 72.16
     - 2,229.4
     - 4,382.1
     - 50.9%
   * - centre
     - 72.16 to 139.92
     - 4,079.7
     - 9,897.7
     - 41.2%
   * - east
     - 139.92 to 220.91
     - 2,624.0
     - 6,212.9
     - 42.2%

.. figure:: placed.png

   Depth 48 after detailed placement (R1-48): payload macros in the west band, the pass-through
   fences at the south and north ends of their channel, the four tile bank pairs face to face in
   the east band. The picture is made by ``flow/picture.tcl`` (``make picture``).

Not checked in this run: congestion (no global route was run), clock tree, hold repair, routing.
