Design review
=============

The architecture plan was reviewed before design work by reviewers who had only the requirements
and the plan, and a second set of cases was later found by reading the plan against the
requirements. Each row gives the failing case, its severity, the fix that the specification
(:doc:`plan`, :doc:`interface`) carries, and the testbench run or layout run that covers it.
Bench runs are named by their plusargs (see :doc:`verification`).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - MOPA M1 on a busy accumulator bank reads row R at slot 18, a younger MOPA M2 reads R at
       slot 9, and a FILL of R that waited only for M2 writes R at slot 11, so M1 reads new data.
     - high
     - A FILL waits until every older micro-op naming its row is booked and starts at or after
       the latest of their finishes.
     - ``+test=directed`` (this stream), ``+test=random_1`` and ``+test=random_2`` (row reuse),
       each against the model
   * - DR-2
     - Landing entries fill with data booked late by a pessimistic class; an earlier FILL's data
       meets a closed ``load_ready`` and the pointer holds for ever. Data arriving before its
       FILL was dropped and the FILL hung.
     - high
     - One landing entry per tag, written on arrival whether or not the FILL has reached intake;
       ``load_ready`` is low only in reset; a landing on a full entry is dropped and counted.
     - ``+test=directed`` (pessimistic class; data ahead of its FILL while rename is stalled)
   * - DR-3
     - A pass-through gated by ``pass_in_control[0]`` stalls or repeats beats, and a core reset
       drops beats on a bus that cannot refuse them.
     - high
     - No reset in the pass-through; every bit of both stages loads in every cycle (see case 6
       of the second review).
     - pass-through check in every run, every cycle, also during a core reset
   * - DR-4
     - Calendar rows indexed by low time bits exist only at depth 64.
     - medium
     - The issue row counts modulo ``CALENDAR_DEPTH``; a booking row is the issue row plus the
       offset with one conditional subtract.
     - every bench run at depth 48 in sign-off, and at depths 64 and 96 on cases that the model
       writes for each depth (``make bench-depths``, outside sign-off)
   * - DR-5
     - One beat carries FILLs of banks 0 and 2 with the same predicted landing; lane 1 sees no
       shared bank and books the same slot, whose single write entry then holds two FILLs.
     - high
     - The lane-1 clash covers the same bank or two FILLs at one slot.
     - ``+test=directed``; the calendar's assertion of at most one FILL a slot
   * - DR-6
     - A late fill holds the pointer while the time base runs on, so the horizon maps onto rows
       that still hold unissued bookings.
     - high
     - Schedule time stops with the pointer, and every time in the scheduler counts in schedule
       time.
     - ``+test=late_fill +saturate_duplicates``: after each hold the engine beats equal the
       model's, shifted by the hold
   * - DR-7
     - With a reset synchronizer on ``fabric_rst_n``, an AHB write in the first cycle after
       release is lost.
     - high
     - Resets are synchronous to their clocks and the AHB slave leaves reset in the first cycle.
     - ``+test=fabric_reset`` (AHB write and read in the first fabric cycle), ``+test=core_reset``
       (a rename beat and a landing in the first cycle they are accepted)
   * - DR-8
     - A latency write during a core reset blocks the bus; after a core reset the core runs on
       defaults while AHB reads the programmed values; a write mid-stream lands a cycle early or
       late with the clocks' phase.
     - high
     - AHB writes never wait on the crossing; the core takes a full snapshot again and again and
       applies a changed one only with the block empty, holding ``rename_ready`` low meanwhile.
     - ``+test=core_reset``, ``+test=fabric_reset``, ``+test=config`` (write while a segment is
       in flight)
   * - DR-9
     - The booking loop at depth 96 was estimated at 1,113 ps plus derate against 1,141 ps, with
       about 150 ps more where a new start bound enters the loop.
     - high
     - Start bounds reach the loop only from flops; busy bits update through D inputs.
     - trial synthesis and placement at depths 48 and 96, loop slack in the run records
   * - DR-10
     - The centre band held 75 to 99% of its area in flops while the east band was 19% full.
     - high
     - Narrow pair channels, a wider centre that may also use the rows of the pass-through
       channel.
     - first placement: density by region and the congestion map in the run record

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The load unit cannot tell when a tag is free. It reuses a tag whose entry still waits for
       a delayed FILL, the new data is dropped, and the FILL of the reuse hangs the pointer.
     - high
     - ``load_release_valid`` and ``load_release_tag`` pulse when a FILL's write empties its
       entry, and a tag must not be reused before its release.
     - ``+test=directed`` (reuse right after release against a delayed FILL)
   * - 2
     - A load outstanding across a core reset returns after it and is taken as a new FILL's data.
     - high
     - Interface rule: a core reset also cancels every outstanding tile load in the load unit.
     - interface rule; ``+test=core_reset`` resets with loads outstanding and presents no old
       return
   * - 3
     - After a core reset, rename traffic starts on default latencies before the snapshot lands,
       and sustained traffic blocks a later snapshot for ever.
     - high
     - ``rename_ready`` stays low until the first snapshot is applied, and falls while a changed
       snapshot is pending until the block has drained and applied it.
     - ``+test=core_reset``, ``+test=config``
   * - 4
     - Booking goes on during a late-fill hold with schedule time stopped, so the calendar
       depends on when load data arrives.
     - high
     - Intake, eligibility, selection and booking stand still with schedule time. Because the
       hold is known a cycle ahead, ``rename_ready`` is already low in the first hold cycle and
       no skid buffer is needed. The intake credits count in run cycles, so the beat after a hold
       is accepted at the same schedule time as without it.
     - ``+test=late_fill +saturate_duplicates`` (a beat offered through each hold);
       ``+test=full_window``, segment ``late_beyond_horizon`` (holds that meet the window credit
       limit)
   * - 5
     - Eligibility two cycles after booking limits an accumulator chain to one booking in three
       cycles, 1.33 micro-ops per cycle over four chains.
     - high
     - The booking broadcast is applied by bypass, so a successor is selected in the cycle after
       its predecessor's booking.
     - ``+test=workload``, MOPA-only segment at 2.0 per cycle
   * - 6
     - A pass-through gated by control bit 0 shows beat 2's control with beat 1's data when bit 0
       is low.
     - high
     - All 544 bits of both stages load in every cycle; the block gives no bit a meaning.
     - pass-through check in every run, with control bit 0 high and low

Hand-off review of release 1.0
------------------------------

The hand-off of release 1.0 (views, integration notes, interface, constraints and run records)
was read as core integration reads it before placing 96 copies. Each finding is closed in release
1.1 by the change and the run or check named here.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - HR-1
     - The models show 2.1 ps more hold slack than the block at the 134 load return inputs, at SS
       and FF, because those pins carry up to 16 fF of wire and repair buffer.
     - high
     - Each input gets one ``BUFx2`` port buffer fixed beside its pin, and hold delay goes behind
       it. Since release 1.2 the buffers are put in and fixed before global placement, so that no
       pin net is held there. The notes give each interface's input load and output drive.
     - ``make model-check`` inside ``make signoff`` (runs L4, S4, S5 and S13, where the models are
       corrected to the block's input margins, runs/views_model.rst); the layout check's port
       buffer item; runs/port_buffers.rst
   * - HR-2
     - ``VDD`` drops 2.91% against 3%, most of it between the mesh and the north payload memory.
     - high
     - M6 straps every 5.4 um, and the M8 straps 1.6 um beside the chip feeds of their net, with
       the same feed points and memory power. The notes name the feed layer (M9) and the
       placement rule.
     - sign-off IR of runs L1, S4, S5 and S6, drop by layer in runs/power_grid.rst
   * - HR-3
     - The notes offer MY, but mirrored the pass-through pins sit off the M7 tracks.
     - medium
     - R0 only, in the notes and in the abstract, which has no ``SYMMETRY``.
     - the abstract check's orientation item; ``make abstract-trial`` (runs T1 and T2)
   * - HR-4
     - Clock insertion delays, the FF hold endpoint and a statement on chip-level hold rest on no
       run record, and S2's report folder is gone.
     - high
     - ``make release-figures`` copies the release run's clock figures, ``scan_en`` latency and
       worst paths into a record; the unsupported statement is dropped.
     - runs/release_figures.rst at commit 8f99596 (release run S6); the file now holds release
       2.0's figures
   * - HR-5
     - The notes give the east edge order reversed against the pin order file.
     - medium
     - The edge order text is generated from the pin order file.
     - ``make views`` compares doc/edge_order.rst with the fresh pin order
   * - HR-6
     - The delivered SDC sources the sign-off command's helper and does not load in a chip's
       timing.
     - medium
     - Constraint views per mode and corner with every budget a number.
     - ``make views`` loads each in a plain timing session and compares every port (run V3)
   * - HR-7
     - The abstract obstructs M1 to M9 over the whole die, pins and the gaps between the M8 and
       M9 straps included, and its clock pins are ``USE SIGNAL``.
     - medium
     - Open bands at the signal pins, M8 and M9 obstructed only on the block's metal, clock pins
       ``USE CLOCK``.
     - the abstract check (seen failing on an abstract that obstructs all of M9);
       ``make abstract-trial`` (runs T0, T1 and T2)
   * - HR-8
     - ``load_ready`` is described two ways, the notes call the models free of derates while the
       constraints keep them, ``scan_out`` differs between RTL and netlist, and the README names
       a tag that a clone does not hold.
     - low
     - ``load_ready`` rises at the third edge that samples ``core_rst_n`` high, in both documents;
       the models' input checks hold the derates and their delays don't (run D1); the notes say
       that ``scan_out`` is stitched at layout; releases are named by commit.
     - bench ``+test=core_reset`` checks the edge (run B1); run D1

Release 1.1 read for the chip
-----------------------------

Release 1.1 was read again as the chip team reads it before placing 96 copies. One finding was
worse than in release 1.0 and unexplained. It is closed in release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CT-1
     - The ``core_clk`` tree at SS grew from 315.4 ps of insertion delay and 86.2 ps of skew
       (release 1.0) to 365.4 ps and 93.0 ps, with 317 more tree buffers, and setup at SS fell
       from +56.7 ps to +48.3 ps. Every tree buffer counts 96 times on the chip.
     - high
     - The input pins' nets held during global placement deepened the tree, and asking the load
       return's 4,129 registers 30 ps ahead lengthened it further. Port buffers are fixed
       beside their pins before global placement, so no net is held, and the load return and
       rename registers are asked less. Leaf nets whose input registers the tree clocks more than
       50 ps ahead of the mean get one more buffer.
     - runs K6 to K26 (runs/clock_insertion.rst); the release figures of run S14; the layout
       check's port buffer item and ``make model-check`` in run S13


Byte-lane writes for release 1.3
--------------------------------

Release 1.3 adds byte-lane register writes as an ECO on release 1.2's layout. Each row is a case
that the change could break, found by reading the change against the requirements and the
AHB-Lite rules on transfer size and active byte lanes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - BW-1
     - An ERROR response to an illegal size or alignment makes ``ahb_hreadyout`` and
       ``ahb_hresp`` flop outputs, with new timing at the chip's HREADY multiplexer.
     - high
     - The block answers every transfer OKAY with no wait state and an illegal one changes no
       register, so both outputs stay constant.
     - bench ``+test=byte_writes`` (every illegal size and alignment on each writable register,
       with the response checked in every cycle); the structure check's listed constant outputs
       in the ECO's sign-off
   * - BW-2
     - Sign-off draws its mutants over the whole RTL, so few land in the lane logic, and a wrong
       lane decode can pass the mutant bar.
     - medium
     - Eight planted faults, each of which must fail the bench: lanes from the live address,
       lanes 1 and 2 swapped, an upper halfword on lanes 0 and 1, a W1C that ignores the lanes, an
       illegal size that writes, a W1C that beats a report, a write that beats a fabric reset, and
       registers that also take the core reset.
     - the faults check of the ECO's configuration (runs S17 and S21)
   * - BW-3
     - The held bench drives a random ``hsize`` of 0 to 2 with whole-word data and expects ``ID``
       0x4D495131, so it fails on the patched RTL at every run.
     - medium
     - The patched copy drives 32-bit word accesses and expects 0x4D495132; the held bench is
       left as it is, and release 1.2 keeps its own.
     - run B2 (held bench on the patched RTL, 11 of 11 runs fail at ``ID``); run S17
   * - BW-4
     - ``[[allow]]`` names of inputs that the change starts to read stop matching, and a name
       that matches nothing fails the structure check.
     - low
     - The ECO's configuration lists the unread inputs without ``ahb_haddr[1:0]`` and
       ``ahb_hsize``.
     - the structure check of the ECO's configuration (runs S15 and S18)
   * - BW-5
     - A release run fails while any item is open, so a missed ECO target stops release 1.3.
     - medium
     - A target that three attempts miss stands in the pending list with its figure, the README
       says that release 1.3 is not signed off on it, and the release goes on.
     - the release run of the ECO's configuration
   * - BW-6
     - A ``LATENCY`` value written as narrow writes reaches the core one write at a time, so the
       core can apply a mix of old and new classes.
     - low
     - The interface notes state it and tell you to write the word in one transfer to change
       every class at once.
     - bench ``+test=byte_writes`` (segment 1 runs on a ``LATENCY`` written as a halfword and a
       byte, with a core reset over the writes)

950 MHz grade for release 2.0
-----------------------------

These cases were found by reading the release 2.0 plan against the requirements. The grade changes
no architecture, so no case of the booking loop or the ready window is new here.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - The planted byte-lane faults were written against the patched source copy, and the allow
       list of unread inputs still names ``ahb_haddr[1:0]`` and ``ahb_hsize``, so after the merge
       a fault may not apply or may fail for a missing file, and the structure check fails on
       names that match nothing.
     - medium
     - The eight faults are rebased onto ``rtl/`` and stand in both configurations, and both take
       the allow list without those inputs.
     - the faults check of the 950 MHz configuration (run G6, 8 of 8 fail the bench on the merged
       RTL); the structure check of both configurations
   * - SR-2
     - The bench takes its period from the design file's first clock and sign-off holds the power
       run's clock to the SDC, so one design file for two grades runs the 950 MHz bench and power
       at 1.176 ns.
     - high
     - The 950 MHz configuration reads ``design_950.json``, written from ``design.json`` with
       ``core_clk`` at 1.052 ns, and ``scripts/grade_files.py --check`` holds the two together.
     - the bench runs of the 950 MHz configuration (core period 1.052 ns in every run log) and
       its ``period/core_clk`` check
   * - SR-3
     - The crossing bound and the half-period budgets of the resets and scan ports follow the
       period, and a copy left at 1,176 ps or 588 ps in one mode passes the timing of the other.
     - medium
     - ``constraints/grades.toml`` sets each grade's period, crossing bound and half-period once,
       both modes of each grade are written from it, and the check fails on a committed file or a
       configuration that differs.
     - the ``sdc`` check in ``shift`` and ``func`` of both configurations; ``grade_files.py
       --check`` in ``make ci``
   * - SR-4
     - Scaling the port budgets with the period would hide a miss at the chip, whose neighbours
       and wires stay as they are.
     - high
     - Both grades keep the specification's absolute external delays, and only the reset and
       scan ports take half the grade's period.
     - the port timing of the 950 MHz sign-off run (slack and clocks checks)
   * - SR-5
     - Closing the worst class by useful skew fails for the broadcast cone, because
       ``broadcast_start`` and ``broadcast_write_start`` load together and one worst path ends
       where the next starts, and routing a layout that misses by more than the flow's floor
       wastes the router's time.
     - medium
     - The placement plan names the worst class at each stage and closes it by threshold swaps
       in repair, with no skew or RTL change, and detailed routing starts only when setup at
       SS after global routing is above the flow's floor of -40 ps.
     - the placement plan's record (runs/plan_950.rst, runs G1 to G5)
