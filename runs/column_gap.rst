R4: a gap between the tile bank columns
=======================================

Run R3 left two M4 spacing markers of the router between the two tile bank columns, where the
column pitch put the macros 32 nm apart and their M4 obstructions closer than the M4 spacing
rule. Run R4 added a gap of two halos (2 um) to the column pitch and rebuilt the block from
synthesis through detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - router markers
     - setup WNS SS (ps)
     - hold WNS SS (ps)
     - hold WNS FF (ps)
     - hold buffers after the tree
   * - R3
     - 2
     - +41.9
     - +20.4
     - +5.6
     - 7,008
   * - R4
     - 0
     - +32.0
     - -44.1
     - -35.3
     - 4,346

The markers were gone, but hold repair after the clock tree stopped early::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [WARNING RSZ-9913] No room was found in the rows for more hold cells.

Cause
-----

The hold misses that R4 left (898 endpoints at FF, read from its clock tree database with
``flow/hold_causes.tcl`` in run H2) were not where the gap took room. 545 of them ended on scan inputs:
shift paths between neighbours of a chain, stitched by location before the tree existed, that
sat on leaf nets up to 50 ps apart, in the centre (landing buffer, ready window, slot calendar)
and in the east band between the bank pairs. The other 332 were inputs: pass-through bits at the
fenced south edge, rename bits by the west edge and load return bits in the east band. The
repair had to put several buffers next to each such register, and it found no free sites near
enough in these crowded places, although the rows were 57% full over the whole core. The gap
only moved the east band 2 um west, and the tree and chains that followed from the new placement
asked for a few more cells in those places than R3's had. The demand, not the gap, was the cause.

Fix
---

The gap of two keep-outs stays (``bank_column_gap`` in ``flow/settings.tcl``), and the layout
check fails a layout whose bank columns stand closer. The demand for hold cells is removed at its
causes (``runs/hold_buffers.rst``): the chains are ordered by clock arrival once the tree exists,
the memories are clocked ahead of their writers and the input registers ahead of the mean. From
run C2 on, hold repair finds room everywhere and detailed routing leaves no marker between the
bank columns.

.. list-table::
   :header-rows: 1

   * - run
     - column gap
     - router markers
     - hold buffers
     - hold WNS FF after routing (ps)
   * - R3
     - 0.032 um
     - 2
     - 7,387
     - +5.6
   * - R4
     - 2 um
     - 0
     - 4,346, repair stopped
     - -35.3
   * - C5
     - 2 um
     - 0
     - 2,713
     - +10.0
