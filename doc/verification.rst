Verification
============

The block is verified by one self-checking testbench, ``tile_prescheduler_tb``, against the
reference model in ``model/``. The model is cycle-accurate for everything that the ports show: it
takes a micro-op stream with the cycles at which rename offers each beat, the load landings and
the latency registers, and gives the cycle in which each beat is accepted, each MOPA's issue cycle
and engine beat, and each tag release. The bench compares every port event with the model's cases, cycle for cycle.
It reads them from ``tests/cases``, or from the folder that ``+case_folder`` names.

Case files
----------

``model/cases.py`` writes every case file; the files are committed with it. A file holds one or
more segments. Each segment starts from an empty, configured block and counts its cycles from its
own cycle 0, which is the first core cycle in which the bench may offer a beat.

.. list-table:: Records, one per line; cycles in decimal, wide values in hexadecimal
   :header-rows: 1

   * - record
     - meaning
   * - ``segment NAME LATENCY START``
     - a new segment; ``LATENCY`` is the value of the ``LATENCY`` register (8 hex digits).
       ``START`` is ``idle`` (the previous segment's expected events have all been seen),
       ``overlap`` (the previous segment's beats have all been accepted, and the ``LATENCY`` write
       is made while its micro-ops are still in flight) or ``ready`` (the segment follows
       power-up or a core reset, and ``LATENCY``, which must differ from the register, is written
       in the first cycle with ``rename_ready`` high)
   * - ``beat CYCLE MASK UOP0 UOP1``
     - a beat offered from cycle ``CYCLE``, or from the cycle after the previous beat was
       accepted if that is later, and held until accepted; ``MASK`` is ``rename_valid``;
       ``UOP0`` and ``UOP1`` are 32 hex digits each
   * - ``land CYCLE TAG DATA``
     - ``load_valid`` high in cycle ``CYCLE`` with this tag and 32 hex digits of data
   * - ``window FROM TO``
     - steady-state window of the sustained workload, cycles ``FROM`` to ``TO - 1``
   * - ``accept INDEX CYCLE``
     - beat ``INDEX`` (from 0 in the segment) is accepted in cycle ``CYCLE``
   * - ``engine CYCLE LANE ISSUE UOP OPERAND``
     - an engine beat on ``LANE`` in ``CYCLE`` of the MOPA whose slot issued in ``ISSUE``;
       ``OPERAND`` is 32 hex digits, or ``x`` where the row was never written
   * - ``release CYCLE TAG``
     - a ``load_release_valid`` pulse with this tag
   * - ``core_reset CYCLE LENGTH``
     - the bench drives ``core_rst_n`` low from cycle ``CYCLE`` for ``LENGTH`` cycles; the model
       lists no event of the segment from ``CYCLE`` on, and the bench checks that none appears
   * - ``fabric_reset CYCLE LENGTH``
     - the bench drives ``fabric_rst_n`` low for ``LENGTH`` fabric cycles from the first fabric edge
       at or after core cycle ``CYCLE``; the core's events are unchanged
   * - ``end``
     - end of the segment

From release 1.3 the bench also reads register transfers, ahead of the first segment. They are made back to back on the AHB port, in file order,
each write read back by the next transfer.

.. list-table:: Register records of release 1.3
   :header-rows: 1

   * - record
     - meaning
   * - ``ahb write ADDRESS SIZE DATA``
     - a write with ``haddr`` = ``ADDRESS``, ``hsize`` = ``SIZE`` and ``hwdata`` = ``DATA``
       (8 hex digits each for address and data)
   * - ``ahb read ADDRESS SIZE DATA MASK``
     - a read that must return ``DATA`` in every bit set in ``MASK``; ``STATUS.CURRENT`` follows the
       core, so the model masks it

A segment is complete when every ``accept``, ``engine`` and ``release`` event has been seen at its
cycle and no other engine beat or release has appeared. For a segment that starts ``idle`` the
bench waits ten quiet cycles after the previous one, checks that ``STATUS.CURRENT`` is set, writes
``LATENCY`` if it differs and polls ``STATUS.CURRENT`` again, and waits for ``rename_ready``. Its
cycle 0 is the next cycle. For a segment that starts ``ready`` the bench writes ``LATENCY`` as soon
as ``rename_ready`` is high, requires ``STATUS.CURRENT`` = 0 in the next transfer, polls it and
then waits for ``rename_ready`` in the same way.

Figures
-------

``FIGURE operand_latency_max`` is the largest engine-beat cycle minus issue cycle over every MOPA
of every run; the bench fails any MOPA above 6. ``FIGURE slotted_per_cycle`` is the number of
micro-ops that leave the calendar (engine beats plus tag releases) in the workload's window,
divided by the window's length.

Grades and planted faults
-------------------------

The sign-off command runs the bench at each grade's period, which it takes from the
configuration's design file: 1.052 ns for ``signoff/tile_prescheduler_950.toml``
(``design_950.json``) and 1.176 ns for ``signoff/tile_prescheduler.toml`` (``design.json``).
``scripts/grade_files.py --check``, run by ``make ci`` and ``make signoff``, fails where a grade's
constraints, design file or configuration differ from ``constraints/grades.toml``. It was seen to
fail on a 950 MHz configuration that named ``design.json`` and on a constraint file with another
period.

Eight faults planted in the byte-lane logic and its resets (``tests/faults/``) stand in both
configurations, and each must fail the bench: a live address for the lanes, swapped lanes, an
upper halfword written low, a W1C without lanes, an illegal size that writes, a W1C that beats a
report, a write that beats a fabric reset, and registers that take the core reset. Run G6 saw all
eight fail the bench on the merged RTL at 1.052 ns.

Calendar depths
---------------

Sign-off runs the bench at the default ``CALENDAR_DEPTH`` of 48. ``make bench-depths`` runs each of
its runs at depths 64 and 96, on cases that ``model/cases.py --depth N`` writes for that depth and
on the RTL built at that depth, and fails if any run fails. Where a case depends on the depth, the
model derives it from the depth: the pessimistic latency classes of ``+test=directed``,
``+test=backpressure`` and ``+test=full_window`` lie beyond the horizon, and the sweeps of
``+test=calendar_sweep`` take every calendar row. ``DEPTH`` must read the depth in every run, and
the register transfers of ``+test=byte_writes`` read it too.

Weaknesses
----------

These stand open:

- One mutant survives the bench in run S25 (29 of 30 caught, and 20 of 20 in control logic): the
  read enable of the payload register file ``u_payload_queue.u_sram_2`` held at 1. It was not
  analysed past the payload queue: whether a read in a cycle without a read request can reach an
  engine beat was not traced, and it was not proven equivalent.
- ``+test=late_fill +saturate_duplicates`` takes ``DUPLICATE_COUNT`` past 65,535 and sees
  ``STATUS.DUPLICATE`` set again. No run takes ``LATE_COUNT`` there, because 65,541 late fills
  would take far longer than the bench's time. ``STATUS.LATE`` past 65,535 rests on the same
  kind of event flag in the status report as ``STATUS.DUPLICATE``, and is not simulated.
- Sign-off's RTL comparison rests 2 of 47,748 compare points (``start_held`` bits of ready window
  entries 3 and 23) on 20,000 random cycles, not on a proof (run S25).
