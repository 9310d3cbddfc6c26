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

The cause is not yet found: the gap takes 2 um from the east band's free rows, which is far less
than the repair lacked, so the difference more likely lies in the tree or the placement that
the new macro positions gave. The change was not kept. The router's own check and the sign-off
command's routing check disagree on these two markers (S1 passes routing), so they are recorded
here and not in ``signoff/pending``.
