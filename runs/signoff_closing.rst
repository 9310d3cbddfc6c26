S2: the closing run
===================

Run S2 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit e25c1c9 with an empty
``build/``. It synthesized the RTL of commit dbab8ab unchanged, built the layout through every
stage (the ECO stage found nothing to repair and saved the routed layout unchanged), wrote the
GDS and the views, ran the whole sign-off command at ``-j 4`` and then the project's own checks.
It took 117 minutes, of which the timing audit of the two SS sessions took about 85, and ended::

    SIGNOFF PASS tile_prescheduler: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` had nothing to compare in that clone's folder, ``antenna`` has no rules in the kit,
``frozen``, ``levels`` and ``faults`` have nothing configured, and ``record`` wrote
``runs/signoff.csv`` instead of comparing.

Release
-------

Run S3 judged the same build again with the release bars, ``signoff run
signoff/tile_prescheduler.toml --release -j 4``, on a checkout of commit 63fe8cc, which adds the
record of S2's figures, with ``build/`` linked to S2's build folder. In that checkout ``lock``
compares the project's limits with the locked ones, and ``record`` compares the figures with the
record. It took 103 minutes and ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tile_prescheduler: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.0 is commit 63fe8cc.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench, gatesim, coverage, mutants
     - pass; sustained rate 2.000 micro-ops a cycle, operand latency 5 cycles; lines 99.75%,
       branches 99.63%; mutants 96.7% and 95%
   * - design, structure, crossings, equiv, rtl, size
     - pass; 56,453 synthesized cells, 15,143 registers, 100 crossings
   * - placement, macros, grid, routing, lvs, corners, parasitics, rebuilt
     - pass; 68,855 placed cells, utilization 56.0%, no router violation, the committed abstract
       and pin order equal to the fresh build
   * - slack
     - pass; ``func`` setup +56.7 ps at SS, hold +5.6 ps at FF and +19.8 ps at SS; ``shift``
       setup +957.5 ps at SS
   * - clocks
     - pass; skew 86.2 ps over all registers, port registers at most 52.8 ps from the mean (limit
       58.8 ps), largest clock slew 37.2 ps
   * - sdc, constrained, exceptions
     - pass; 10 exceptions covering 400 endpoints of 65,302
   * - electrical
     - pass
   * - power, ir
     - pass; 103.5 mW on the workload at TT, 82.7 mW of it in the memories; drop 2.91% (20.4 mV)
       on ``VDD`` and 2.79% (19.5 mV) on ``VSS``, both at ``u_payload_queue.u_sram_0``
   * - drc
     - pass; no marker outside the rules that stock blocks break too
   * - goals
     - pass; die 223.992 x 149.310 um, 33,444.2 um2, aspect 1.5002

The project's own checks after the sign-off command all passed: no ``fakeram_256x128`` in the
synthesized and final netlists, the DEF or the GDS; 0% SLVT; the supply feed points equal to the
layout's; no unknown control output after reset in the RTL and in the final netlist; all 16
chains shift in the final netlist; and 94 of 94 layout checks on the final DEF.

The first attempt
-----------------

Run S2a, the same command on a clean checkout of commit 96cfc4d (layout C5), was stopped after
its equivalence check failed::

    FAIL  equiv        4 of 6 items passed, 1407 s
            fail registers: 1003 of 15143 registers' next states differ from the synthesised netlist: ...
            fail macros: 2 of 1176 macro inputs differ from the synthesised netlist: u_tile_regfile.u_sram_3.u_macro/wd_in[9], u_tile_regfile.u_sram_3.u_macro/wd_in[60]

Ordering the chains by clock arrival had moved a buffer that also drove logic from the old last
flop of a chain to the new one. The equivalence checker rejected C5's final netlist and accepted
that of C6, built after the fix (commit e25c1c9), which S2 then judged.

Compared with S1
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - S1
     - S2
   * - setup at SS, ``func``
     - +57.2 ps
     - +56.7 ps
   * - hold at FF
     - +5.2 ps
     - +5.6 ps
   * - IR drop, ``VDD`` and ``VSS``
     - 3.11%, 2.97%
     - 2.91%, 2.79%
   * - M7.W.2 markers
     - 128
     - 0
   * - timing audit
     - past its time-out
     - pass
   * - placed cells, hold buffers among them
     - 73,201, 7,387
     - 68,855, 2,683
   * - die
     - 222.642 x 150.120 um, 1.483:1
     - 223.992 x 149.310 um, 1.500:1

Weaknesses
----------

The run passes with little room in three places. The ``VDD`` drop is 0.6 mV under its limit, at
the north payload memory. The port registers stand up to 52.8 ps from the mean against a limit
of 58.8 ps, because the input registers are asked 60 ps ahead of the tree. FF hold is +5.6 ps, as
S1's was. The
model check (run V2) fails by 2.1 ps at the load return inputs, so a chip that times the block by
its models must keep that margin there. The report folder of S2 was emptied by the release run,
which used the same build folder; the figures above were read from its report before that.

Release 1.1
-----------

Release 1.1 corrects the hand-off of release 1.0 (runs/port_buffers.rst, runs/power_grid.rst,
runs/abstract_trial.rst). The RTL is unchanged.

The first closing attempt, S4a (``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of
fde1ef7), was stopped after 40 minutes when sign-off's electrical check failed at SS in both
modes::

    FAIL  electrical   11 of 13 items passed, 1887 s
        fail slew/func/SS: 9 pins over; worst u_slot_calendar.g_row[20].g_lane[0].u_lane_gate.u_cell/SE 0.3254 ns (at most 0.32), ...

The nine pins are ``SE`` pins of clock gates at the ends of the ``scan_en`` tree, driven by a
``BUFx3`` with 32 loads along the slot calendar's rows. Both modes hold ``scan_en`` at 0, so the
flow's timer gave the tree no slew after placement, and its buffering stayed as placement had
built it, while the clock tree and hold repair moved its loads. Release 1.0's tree had passed at
223 ps (run F1). The routing stage now frees ``scan_en`` for the electrical repair on the global
routes, with slews kept 10% under their limits, and holds the tree through the timing repair that
follows. A timing session of the final layout with ``scan_en`` freed, on the flow's extracted
wires, found 66 slew misses in S4a's layout (up to 340 ps at the same pin, on wires more
pessimistic than sign-off's) and none in run L6, where that pin has 192 ps. Before it was stopped,
S4a had passed slack (setup +46.2 ps at SS, hold +9.2 ps at FF), power, IR (``VDD`` 1.36%),
routing, lvs, equiv, bench and coverage.

Run S4 is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit 12457a8 with an empty
``build/``, in a folder where ``lock`` compares the locked limits. It rebuilt every stage, ran the
whole sign-off command and the project's own checks, and took about 3 hours, the timing audit most
of it. It ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 1133 s
    PASS  ir           2 of 2 items passed, 1732 s
    SIGNOFF PASS tile_prescheduler: 29 passed; not applicable: frozen, antenna, levels, faults, record
    model check: ss model at most 1.0 ps above the block at every port group
    model check: ff model at most 1.0 ps above the block at every port group

The reset checks, the scan shift of all 16 chains, the SLVT share (0%), the layout check (95 of 95,
every input with one port buffer) and the feed points passed too. ``runs/signoff.csv`` holds S4's
figures, and ``make release-figures RELEASE_RUN=S4`` wrote runs/release_figures.rst from its
reports.

.. list-table:: Release 1.0 (S2) against release 1.1 (S4)
   :header-rows: 1

   * - figure
     - S2
     - S4
   * - setup at SS, ``func``
     - +56.7 ps
     - +48.3 ps
   * - hold at FF, ``func``
     - +5.6 ps
     - +8.3 ps
   * - ``VDD`` drop
     - 2.91% (20.4 mV)
     - 1.36% (9.5 mV)
   * - ``VSS`` drop
     - 2.79% (19.5 mV)
     - 1.89% (13.2 mV)
   * - port registers from the mean
     - 52.8 ps
     - 52.6 ps
   * - ``core_clk`` insertion at SS
     - 315.4 ps
     - 365.4 ps
   * - placed cells
     - 68,855
     - 68,755
   * - power at TT
     - 103.5 mW
     - 104.1 mW
   * - model check
     - fails by 2.1 ps (V2)
     - passes

Run S5 is the same command on a fresh clone of commit edd4e02, which changes only the job count
of the whole sign-off run from 4 to 8, on a replaced machine with an empty ``build/``. It rebuilt
every stage to the same final DEF as S4, byte for byte (SHA-256 ``6a9f1ac0c8917e36...``), and ended
SIGNOFF PASS with the same 16 figures in ``runs/signoff.csv``. The model check, the reset checks,
the scan shift of all 16 chains, the SLVT share, the layout check (95 of 95) and the feed points
passed. It took 63 minutes: 3 minutes to the GDS, 58 in sign-off, where the single-threaded audit
of the ``func`` SS constraints took most of the time::

    PASS  exceptions   3 of 3 items passed, 3507 s
    PASS  sdc          23 of 23 items passed, 3510 s
    SIGNOFF PASS tile_prescheduler: 29 passed; not applicable: frozen, antenna, levels, faults, record
    model check: ss model at most 1.0 ps above the block at every port group
    model check: ff model at most 1.0 ps above the block at every port group

Release 1.1
~~~~~~~~~~~

Run S6 judged S5's layout again with the release bars, ``signoff run
signoff/tile_prescheduler.toml --release -j 8``, on a fresh clone of commit 8f99596, which adds
the record of S4's figures (the same as S5's), with ``build/`` linked to a copy of S5's build folder
of its own. In that checkout ``lock`` compares the project's limits with the locked ones, and
``record`` compares the figures with the record. It ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  sdc          23 of 23 items passed, 3870 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tile_prescheduler: 30 passed; not applicable: frozen, antenna, levels, faults

It took 65 minutes. ``record`` compared its figures with S4's in ``runs/signoff.csv``, and its
figures line gives the same values as S5's (setup +48.3 ps at SS, hold +8.3 ps at FF, power
104.1 mW, ``VSS`` drop 1.89%).

Release 1.1 is commit 8f99596. ``make release-figures RELEASE_RUN=S6`` wrote
runs/release_figures.rst from S6's reports.
