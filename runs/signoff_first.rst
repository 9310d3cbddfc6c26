S1: first whole sign-off run
============================

The sign-off command ran whole (``make signoff``) on the routed layout of run R3: the RTL of
commit dbab8ab at ``CALENDAR_DEPTH`` = 48, with the clock tree, routing and fill of the stages in
``flow/``. The layout was built before those stages were committed (709c05c), and a fresh
``make signoff`` from a clean checkout has not been run yet. The run took about 100 minutes at
``-j 4`` and ended SIGNOFF FAIL. Every check of function, logic, layout and slack passed; the
misses are below.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench, gatesim, coverage, mutants
     - pass; lines 99.75%, branches 99.63%, mutants 96.7% and 95%
   * - equiv, rtl, crossings, size
     - pass; 56,453 synthesized cells, 100 crossings
   * - structure
     - 2 constant outputs and 37 unread inputs were not listed; the register map fixes them, and
       they are now listed under ``[[allow]]`` with that reason (a later run of the check passes)
   * - placement, macros, grid, routing, antenna, lvs, corners, parasitics
     - pass; 73,201 placed cells, utilization 57.0%, 0 router violations
   * - slack
     - pass; setup +57.2 ps at SS, hold +5.2 ps at FF in ``func``; setup +1,011.6 ps in ``shift``
   * - power
     - pass; 103.6 mW on the workload, 82.7 mW of it in the memories at the specification's
       power
   * - ir
     - VDD 3.11% (21.8 mV) against 3%, VSS 2.97%, both worst at ``u_payload_queue.u_sram_0``
   * - drc
     - 128 markers of M7.W.2 in the 74 of 368 windows that the deck checked
   * - sdc, constrained, exceptions, clocks
     - not judged: the audit of the ``func`` SS session had not finished after 60 minutes
   * - record
     - no ``runs/signoff.csv`` yet

Report lines::

    drop/VDD fail 3.1099 % (at most 3), 21.8 mV at u_payload_queue.u_sram_0.u_macro (21.364, 127.104)
    rule/M7.W.2 fail 128 of 'Max. horizontal width of M7 : 640nm' at (101.36, 24.27) ...
    run error openroad had not finished after 60 minutes (patience = 3 triples every time-out)

The M7 markers sit at the via stacks from the M6 straps up to M9. With no M7 straps in the grid,
each stack lands on M7 with a pad as wide as the 1.6 um M9 strap above it, over the 640 nm that
the deck allows. The fix is a layer of M7 straps no wider than 0.544 um between M6 and M8, so
that every stack lands on a strap; it changes the grid and needs the layout rebuilt from the
floorplan.

The drop on VDD peaks at the north payload macro in the west band, the corner of the grid farthest
from the feed points around it. The figures are estimates that rest on the specification's
macro power (4 mW per ``fakeram_256x64`` and 3 mW per ``fakeregfile_64x64``).

The run's report folder was emptied later by a second run started without its own output
folder, so the figures above are those copied from its report before that.

The timing audit ran past its time-out on a layout of 180,749 instances with fill and decoupling
cells. ``patience`` is now 6 for the next whole run. A separate run of these four checks was
started on the same layout and had not ended when this record was written.
