C1 to C5: the power grid, IR drop and the M7 width markers
===========================================================

Run S1 missed two checks of the grid. The DRC deck marked M7.W.2 (M7 at most 640 nm wide across
its direction) 128 times in the 74 windows it checked, and static drop on ``VDD`` was 3.11%
against 3% (``VSS`` 2.97%), both at the north payload memory ``u_payload_queue.u_sram_0``.

M7 width
--------

S1's grid joined each M6 strap to the M9 straps by a via stack from M6 to M9, and every stack put
a landing pad on M7 as wide as the 1.6 um M9 strap. From C1 on, M7 straps of 0.544 um (the widest
under the rule) lie under each M9 strap at the same pitch, and the grid joins M6 to M7, M7 to M8
and M8 to M9 strap to strap, with cut pitches of 0.08, 0.08 and 0.114 um, so that no via array
breaks the cut spacing rules. In run P3 (the partial sign-off of C3's layout) no M7.W.2 marker was
left, and the deck's markers all lay in the 14 rules that stock blocks break too::

    FAIL  drc          3 of 4 items passed, 2492 s
            fail pending/rule/M7.W.2: nothing fails under the pending row tile_prescheduler:drc:rule/M7.W.2: remove the row
            note: 64884 markers lie in 14 rules that stock blocks break too, and are not judged

The check failed only because the pending row still stood, which the closing run no longer has.

In C4, the M7 straps that crossed the pass-through channel left global routing one track short on
M7 there (1 track of overflow, at x 59 to 62 um), because the channel's 544 vertical wires take
half of its M7 tracks. From C5 on, the floorplan stage takes the M7 straps and their vias out of
the channel (6 straps and 137 via arrays). The M6 straps cross the channel and reach M7 straps on
both sides, and the grid check passes.

Where the drop arose
--------------------

S1's report folder no longer exists, so run I1 ran the power and IR checks alone on the same
layout (R3) and gave the same 3.11%. Its voltage table, read for this record, gives the drop at
every cell and macro supply pin. The cells near each payload memory dropped 3 to 4 mV on average
and at most 7 to 11 mV, while the payload memories' own pins dropped 18 to 22 mV:

.. list-table:: VDD drop of run I1 (S1's layout), memory pins against the cells within 12 um
   :header-rows: 1

   * - memory
     - pin drop (mV)
     - worst cell nearby (mV)
     - mean cell nearby (mV)
   * - ``u_payload_queue.u_sram_0``
     - 21.8
     - 7.2
     - 3.3
   * - ``u_payload_queue.u_sram_2``
     - 21.7
     - 10.7
     - 3.8
   * - ``u_tile_regfile.u_sram_7``
     - 8.9
     - 4.4
     - 3.6

Most of the drop therefore lay between the core's mesh and the memory, not in the mesh. A
memory's supply pins are M4 bars 0.096 um wide across its width, every 1.536 um, and the core's
M5 straps (one ``VDD`` and one ``VSS`` strap every 5.4 um) crossed an 8.36 um payload memory only
once or twice a net, so its current ran along the thin bars to one or two via rows. The grid's
upper straps were not the cause. From C3 on, each memory has M5 straps of its own every 2.16 um a
net, joined to every bar below and to the M6 straps above: four straps of each net over a payload
memory and eight over a tile bank.

What sign-off charges to the memories
-------------------------------------

S1's power report gave 82.7 mW to the twelve memories, and so did I1's. I1's table of instances
shows where it comes from. Each memory gets the internal power of its
Liberty view at the workload's activity, which is about 2.30 mW for a ``fakeram_256x64`` and
4.57 mW for a ``fakeregfile_64x64``, with 0.13 mW of leakage and a little switching power, and the
figure of ``power.macro_mw`` in the locked limits (4 mW and 3 mW, the specification's memory
power) is added to each instance on top. That gives 6.44 mW a tile bank and 7.81 mW a payload
memory. The specification's figures alone come to 44 mW, so the IR figures take the memories'
share high by about 39 mW. The limits are locked, so this stays, and the figures remain estimates.

Feed points
-----------

The IR figures rest on the block's assumption about the chip's grid, which the plan (Supply
feed) states as a requirement: each M9 strap is fed where it crosses a chip strap of its
own net, each rail every 21.6 um. ``make power-sources`` writes these points from the final DEF
(140 on ``VDD`` and 147 on ``VSS``), and ``make signoff`` fails if the configuration holds others.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - VDD drop
     - VSS drop
     - M7.W.2 markers
   * - S1
     - 3.11%, 21.8 mV
     - 2.97%, 20.8 mV
     - 128
   * - P3 (C3 layout)
     - not reached
     - not reached
     - 0
   * - S2 (closing)
     - 2.91%, 20.4 mV
     - 2.79%, 19.5 mV
     - 0

The closing run passes both rails, but with little room: the north payload memory drops 20.4 mV
against the 21 mV of the limit. The memory straps brought the other three payload memories from
18 to 22 mV down to 15 to 16 mV, while the cells around them now drop 4 to 4.4 mV on average and
at most 7 to 8 mV, so most of the memory's drop still lies in its own connection. Of the
20.4 mV, about 12 mV arise between the mesh and the memory's pins, where the sign-off's model
charges the memory 7.8 mW, of which 4.6 mW are its Liberty power on top of the specification's
3 mW. Not tried: a wider M4-to-M5 connection than the memory's bars give, or a pitch of the
memory straps finer than 2.16 um.

Not checked: the deck ran on a sample of the die's windows (69 of 345 in P3), as sign-off draws
them. Current density is not judged, because the kit gives no limits.

L1: room for 96 copies
----------------------

Release 1.0 left ``VDD`` 0.6 mV under its limit, too little for a chip that powers 96 copies.
``scripts/ir_path.py`` follows the strongest current from the worst instance to a feed point
through sign-off's own current file (``ir/NET.current.csv``), and charges each step its current
times the resistance of its wire (sign-off's sheet resistance over the strap's width from the DEF)
or its via array (sign-off's resistance of a cut over the array's cuts). Its sum is an estimate,
because the strongest branch is not the whole current. On S3's report folder (the layout of
release 1.0) it gave, at the north payload memory::

    ir path: VDD drop 19.79 mV at u_payload_queue.u_sram_0.u_macro (21.364, 126.432); starting from node ('M5', 20.904, 126.432)
    ir path: reached the feed point at ('M9', 28.96, 113.4) in 27 steps
    ir path: M6             6.01 mV
    ir path: M5             5.75 mV
    ir path: M4             3.52 mV
    ir path: M7             3.18 mV
    ir path: M9             1.55 mV
    ir path: V4 (M4-M5)     1.19 mV

The same current file shows how the memory's current left it. It reached M6 at only two crossings
of each net (one M6 strap pair every 10.8 um over a 28 um memory) and M7 at one, where 2.9 mA ran
through each M6-to-M7 via array. Each memory M5 strap carried its share along up to 5.4 um to an
M6 crossing, and the M7 strap carried 1.8 mA over 4.3 um to an M8 strap. The ``VDD`` M8 straps
lay 4.1 um from the ``VDD`` feeds, while the ``VSS`` M8 straps lay 0.9 um from theirs, which is why
``VDD`` dropped more than ``VSS``.

Two changes followed, with the same feed points and memory power:

- M6 straps every 5.4 um instead of 10.8 um, so that each memory's M5 straps reach M6 twice as
  often and the M7 straps take current from M6 every 5.4 um. M6 routing lost a further 12% of
  its tracks, and global routing still ended with no overflow.
- The M8 straps moved so that each lies 1.6 um beside a feed of its own net (``VDD`` at 7.0 um
  and ``VSS`` at 3.8 um plus multiples of 10.8 um), where the feeds lie at 5.4 um and 16.2 um plus
  multiples of 21.6 um.

Run L1 (the grid change alone, flow to the final layout, then ``signoff run --only power,ir`` with
its own output folder) gave::

    PASS  ir           2 of 2 items passed, 995 s
    VDD  Worstcase IR drop: 9.49e-03 V   Percentage drop  : 1.36 %
    VSS  Worstcase IR drop: 1.32e-02 V   Percentage drop  : 1.88 %

and along the strongest path::

    ir path: VDD drop 9.31 mV at u_payload_queue.u_sram_2.u_macro (21.364, 57.264); starting from node ('M5', 20.904, 57.264)
    ir path: M9             2.76 mV
    ir path: M7             1.54 mV
    ir path: M6             1.33 mV
    ir path: V5 (M5-M6)     0.38 mV
    ir path: VSS drop 13.16 mV at u_payload_queue.u_sram_3.u_macro (21.364, 22.656); starting from node ('M4', 21.364, 22.656)
    ir path: M9             5.16 mV
    ir path: M6             3.52 mV
    ir path: M5             1.49 mV
    ir path: V4 (M4-M5)     1.16 mV

.. list-table:: Drop at the worst instance, by layer along the strongest path, in mV (estimates)
   :header-rows: 1

   * - layer
     - ``VDD``, release 1.0 (S3 reports)
     - ``VDD``, L1
     - ``VSS``, L1
   * - M4 (memory pin bars)
     - 3.52
     - not on the path
     - 1.11
   * - M5
     - 5.75
     - not on the path
     - 1.49
   * - M6
     - 6.01
     - 1.33
     - 3.52
   * - M7
     - 3.18
     - 1.54
     - 0.42
   * - M8
     - 0.05
     - 0.00
     - 0.00
   * - M9
     - 1.55
     - 2.76
     - 5.16
   * - vias
     - 1.66
     - 0.56
     - 1.83
   * - sum along the path
     - 21.73
     - 6.19
     - 13.54
   * - drop at the instance
     - 19.79 (``u_sram_0``)
     - 9.31 (``u_sram_2``)
     - 13.16 (``u_sram_3``)

The estimate along one path is within 0.4 to 3.1 mV of the solver's drop, so it shows where the
drop lies, not its exact split. The worst place moved from the north payload memory to the middle
and south ones. ``VSS`` now drops more than ``VDD``, mostly along the M9 strap from its M8 strap to
the feed. L1 left the release 1.0 port buffers in place; the closing run of release 1.1 has both
changes, and its figures are in runs/signoff_closing.rst.

On the layout of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The closing runs S4 and S5 and the release run S6 have both changes and the port buffers of
release 1.1. Sign-off gave ``VDD`` 1.36% (9.5 mV, ``u_payload_queue.u_sram_2``) and ``VSS`` 1.89%
(13.2 mV, ``u_payload_queue.u_sram_3``). ``scripts/ir_path.py`` on S5's report folder, with the
memories' M4 pin bars at their LEF width (``--pin-width M4=0.096``, which gives L1's M4 figure
again), gave the same split as L1 within 0.03 mV a layer::

    ir path: VDD drop 9.31 mV at u_payload_queue.u_sram_2.u_macro (21.364, 57.264); starting from node ('M5', 20.904, 57.264)
    ir path: M9             2.77 mV
    ir path: M7             1.54 mV
    ir path: M6             1.33 mV
    ir path: V5 (M5-M6)     0.38 mV
    ir path: V6 (M6-M7)     0.16 mV
    ir path: VSS drop 13.20 mV at u_payload_queue.u_sram_3.u_macro (21.364, 22.656); starting from node ('M4', 21.364, 22.656)
    ir path: M9             5.19 mV
    ir path: M6             3.52 mV
    ir path: M5             1.49 mV
    ir path: V4 (M4-M5)     1.17 mV
    ir path: M4             1.11 mV

