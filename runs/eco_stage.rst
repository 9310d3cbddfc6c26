E1 and E2: the ECO stage on the routed layout
=============================================

The ECO stage (``make eco``, ``flow/eco.tcl``) sits between routing and finishing. It reads
``5_route.odb`` with the slow and fast corners, extracts the routed wires with the kit's rules and
measures the figures in the table below. A layout that meets them all is saved unchanged as
``5_eco.odb`` and ``5_eco.def``. Otherwise the stage takes out the decoupling and filler cells,
opens an incremental global route, runs ``repair_design``, setup repair at the slow corner and hold
repair at both corners with the margins of ``flow/settings.tcl``, and legalizes the new and resized
cells while every unchanged cell is locked. It then closes the incremental global route, removes
the wires of every net whose cells or pins changed, fills the rows again, routes in detail with the
routing stage's layers and iterations, and repairs antennas with one more detailed route if any are
found. Finally it extracts again and writes the table to ``reports/5_eco.txt``. ``make finish`` now
reads ``5_eco.odb``.

The stage fails when routing leaves a marker or when a figure is worse than on the routed layout.
A TNS or a count is worse if it grew. A worst slack is worse only if it fell below both its value
on the routed layout and the stage's margin, because hold buffers can cost a met path a fraction
of a picosecond (setup at the fast corner lost 0.1 ps in run E2). Markers between two macros'
own obstructions, like the two M4 spacing markers between the tile bank columns of run R3, are
counted apart. No routing can mend them, so they must only not grow. A design rule report
that is missing or holds a line that the stage can't read stops the stage.

Both runs used the routed layout of run R3, copied to ``build/eco_dev/flow``. The copy's stamps
name ``build/flow``, so make was told to leave its routed database alone::

    make eco FLOW_DIR=build/eco_dev/flow -o build/eco_dev/flow/5_route.odb

Results
-------

In run E1 the stage ran with the flow's margins (10 ps setup, 5 ps hold). R3 met them, so the
stage saved the layout unchanged in 22 s, and ``5_eco.def`` is byte for byte ``5_route.def``.
``make finish`` then read ``5_eco.odb``, passed its checks and reported the figures of R3. The
two stages took 45 s together.

Run E2 forced work with the stage's test knob, which you set only for such a test:
``ECO_TEST_SETUP_MARGIN=50 ECO_TEST_HOLD_MARGIN=12``. The knob is part of the stage's stamp, so
the next run without it repeats the stage. Setup repair resized 15 cells (11 of them to another
threshold flavour) and hold repair added 785 buffers. Legalization moved no cell. The router laid
2,477 nets anew and cleared its own new markers in three passes (27, 6, then 0), in 6.4 s. The
whole stage took 53 s. ``make finish`` on the result counted 73,986 cells, found every routed net
joined by its metal and reported the same slack as the stage.

.. list-table:: Figures of ``reports/5_eco.txt``, extracted wires
   :header-rows: 1

   * - figure
     - R3 routed layout
     - after E1
     - after E2
   * - cells added, resized, moved
     - 
     - 0, 0, 0
     - 785, 15, 0
   * - nets laid anew
     - 
     - 0
     - 2,477
   * - setup WNS slow (ps)
     - +41.9
     - +41.9
     - +51.8
   * - setup WNS fast (ps)
     - +298.2
     - +298.2
     - +298.1
   * - hold WNS slow (ps)
     - +20.4
     - +20.4
     - +23.4
   * - hold WNS fast (ps)
     - +5.6
     - +5.6
     - +8.3
   * - TNS, setup and hold, both corners (ps)
     - 0
     - 0
     - 0
   * - slew, capacitance and fanout violators
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - router markers
     - 0
     - 0
     - 0
   * - markers between macros
     - 2
     - 2
     - 2
   * - antenna violations
     - 0
     - 0
     - 0

Lines from the log of E2::

    [INFO RSZ-0051] Resized 15 instances: 1 up, 0 up match, 3 down, 11 VT
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 785 hold buffers.
    eco: 785 cells added, 0 removed, 15 resized, 0 moved
    eco: wires of 0 touched nets destroyed, 2477 nets to route
    5_eco: setup 51.8 ps at slow, hold 23.4 ps at slow and 8.3 ps at fast, 0 slew, 0 capacitance and 0 fanout violators, 0 router markers, 2 between macros, 0 antenna violations

Hold repair stopped at 8.3 ps, short of the 12 ps asked, and warned that the rows had no room
for more hold cells, as it did after the clock tree of run R4. Here the rows were 57% full once
the fillers were out, so the warning does not mean that the rows lack room. In a trial with a
20 ps margin the repair added only 17 buffers and gained nothing. The timing repair and the
incremental global route took the wires off the nets that they changed (1,631 and 61) before the
stage's own removal ran, so that step found none left. It stays for the nets of cells that
legalization moves.

The stage's checks were each seen to fail once on bad input, in a session that loaded the stage's
procedures with the R3 database. A report with an extra marker between a net and a macro counted
one router marker, a marker without sources counted as the router's, and a line that is no part
of the report format stopped the count. Figures with a lower hold slack, a higher slew count or a
router marker left were each reported as faults, and a setup slack that shrank but stayed above
its margin was not.

Not checked
-----------

Detailed routing never stopped with DRT-1231, so the stage has no step for it. Antenna repair and
its second route, and ``repair_design`` on real slew or capacitance violators, were not exercised,
since neither layout had any. No run started from a layout that misses timing, such as R4. The
sign-off command was not run on either result, because its configuration reads ``build/flow``.
The scan shift simulation and the equivalence check were not run on the netlist of E2, whose hold
buffers sit on scan paths. The copy in ``build/eco_dev/flow`` now holds the result of E1.

The closing run
---------------

In the closing run S2 the stage measured the routed layout of commit e25c1c9 and found nothing to
repair, so it saved the layout unchanged::

    5_eco_input: setup 44.1 ps at slow, hold 26.9 ps at slow and 9.1 ps at fast, 0 slew, 0 capacitance and 0 fanout violators, 0 router markers, 0 between macros, 0 antenna violations
    eco: the routed layout meets every figure, so it is saved unchanged

The bank columns now stand two halos apart, so no marker lies between macros. The stage judges
the layout with the layout tool's extraction and both corners loaded. Sign-off, one corner a
session, read FF hold at +5.6 ps where the stage read +9.1 ps, so the stage's hold margin of 5 ps
does not by itself keep sign-off's hold at or above S1's +5.2 ps.

Release 1.2: slews and port hold as sign-off reads them
-------------------------------------------------------

Two record runs of release 1.2 stopped on figures that the stage had passed. In S7 sign-off read
one scan input over the slew limit, where the stage had counted no violator::

    fail slew/func/SS: 1 pins over; worst u_slot_calendar.g_row[33].tag_held[0]$_DFF_P_/SI 0.3202 ns (at most 0.32)

The stage now judges and repairs slews at 304 ps, 5% under the limit. On the same layout it then
found 62 pins over that mark and added 13 buffers, and sign-off's electrical check passed when run
alone (K20).

In S8 sign-off read +4.9 ps of hold at FF at ``rename_uop[205]`` where the stage had read +10.1 ps.
The port budgets take as their reference the register nearest the mean clock arrival when the
constraints are read, and the stage read them before its extracted wires. Read after them, in a
scratch session of the same layout, the input had +8.3 ps instead of +16.5 ps. The stage now reads the
route stage's extracted wires ahead of the constraints and aims at 12 ps, because with both
corners loaded its reference still differs from sign-off's at FF alone by about 3.4 ps. On the
released layout (run S11) the stage read::

    5_eco_input: setup 37.3 ps at slow, hold 6.6 ps at slow and -0.1 ps at fast, 51 slew, 0 capacitance and 0 fanout violators, 0 router markers, 0 between macros, 0 antenna violations
    eco: 158 cells added, 0 removed, 171 resized, 0 moved
    5_eco: setup 37.3 ps at slow, hold 31.2 ps at slow and 12.1 ps at fast, 0 slew, 0 capacitance and 0 fanout violators, 0 router markers, 0 between macros, 0 antenna violations

and sign-off read +9.6 ps at FF, at ``scan_in[3]``.
