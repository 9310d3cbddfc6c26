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
