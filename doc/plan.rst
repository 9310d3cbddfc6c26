Tile issue prescheduler
=======================

The tile issue prescheduler sits between rename and the matrix engine of one core. It takes
decoded outer-product micro-ops, two per cycle, books each one into a calendar of future issue
slots, and at each slot reads the operand tile row and sends it to the engine together with the
micro-op. The calendar follows the time-triggered dispatch rule of "Deterministic Superscalar AI
Hardware Accelerator for Dependable Embedded Real-Time Systems", Section 6.2.2 (Rule 1 and
Rule 2), so that one micro-op stream always gives the same calendar, whatever the load data and
the engine do.

The block is one flat level, ``tile_prescheduler``, on ASAP7 at 850 MHz and at 950 MHz at the SS
corner. Ports and registers are specified in :doc:`interface`; this page gives the function,
the pipeline, clocking and reset, and the floorplan.

Micro-ops
---------

Each micro-op is 128 bits. Lane 0 of a rename beat is older than lane 1, and a beat is older
than every later beat. This order is the program order that the rules below refer to.

.. list-table:: Micro-op fields
   :header-rows: 1

   * - bits
     - MOPA (outer-product accumulate)
     - FILL (tile-row load announcement)
   * - 0
     - kind, 0
     - kind, 1
   * - 10:1
     - source tile row: bank in 10:9, row index in 8:1
     - destination tile row, same layout
   * - 12:11
     - accumulator bank
     - latency class
   * - 14:13
     - duration minus one (d = 1 to 4)
     - ignored
   * - 19:15
     - engine fields
     - load tag
   * - 127:20
     - engine fields
     - ignored

The engine fields are opaque to the block. A MOPA leaves on the engine port with all 128 bits
as they arrived. A FILL never reaches the engine port.

Schedule time
-------------

Schedule time is a count of core cycles that advances by one in every cycle in which the
calendar issues a slot (a *run* cycle), and stops in a *hold* cycle (see late fills below).
Intake times, predicted landings, Start, Finish and the horizon are all in schedule time. The
whole scheduling pipeline (intake, window, selection and booking) advances only in run cycles,
so a hold shifts every later event by the length of the hold and changes nothing else.
The RTL keeps no absolute count. Each bound is held as an 8-bit offset from the next booking
cycle, which counts down in run cycles and saturates at ``LEAD``, and the calendar's issue row
counts modulo its depth.

The constants are the calendar depth ``D`` (parameter ``CALENDAR_DEPTH``, 48 to 96) and the
booking lead ``LEAD`` = 2. A booking made at schedule time ``t`` can use the slots ``t + 2`` to
``t + D - 1``; the last of these is the horizon.

Dispatch rule
-------------

Each micro-op ``i`` has a start bound ``B(i)``, the latest of the finishes of its producer and
its predecessors. It is booked at the earliest slot ``s >= max(B(i), t + LEAD)``, with
``s <= t + D - 1``, at which its resources are free, where ``t`` is the schedule time of the
booking. Its finish is then ``Finish(i) = s + d`` for a MOPA and ``s + 1`` for a FILL.

.. list-table:: Producers, predecessors and resources
   :header-rows: 1

   * - micro-op
     - producer
     - predecessors
     - resources at Start
   * - MOPA
     - the youngest older FILL of its source row, while that FILL's slot has not yet issued
     - the youngest older MOPA on the same accumulator bank
     - the lane entry of its own intake lane; the port of its tile bank (a read)
   * - FILL
     - the predicted landing, ``P = intake time + LATENCY[class]``
     - every older micro-op that names the same tile row
     - the slot's single write entry; the port of its tile bank (a write)

Intake time is the schedule time of the cycle in which the beat was accepted on the rename link.
The producer's finish for a FILL is ``P`` itself. A MOPA also marks its accumulator bank busy for
``d`` slots from Start; the predecessor chain already keeps these ranges apart, so the busy
marks are a record that an assertion checks, and no booking reads them. Marks that would fall
beyond the horizon are not recorded.

Each tile bank is a pair of single-port macros, so its port does one read or one write per slot.
Each slot therefore holds at most one MOPA per lane, at most one FILL, and at most one access per
tile bank. Because a FILL starts after the finish of every older micro-op of its row, it never
overwrites a row that an older MOPA has still to read, and because a MOPA starts after its
producer's finish, it always reads the data of the youngest older FILL of its row. A MOPA that
reads a row which no FILL has written since power-up gets undefined data. Core reset does not
clear the tile register file.

Pipeline
--------

Cycle numbers below count run cycles from the cycle ``a`` in which a beat is accepted.

.. list-table:: Scheduling pipeline
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - a
     - rename link
     - beat accepted; its intake time is the schedule time of this cycle
   * - a + 1
     - intake
     - beat in the intake flops; payload pair written; fields decoded; predicted landing formed;
       calendar searched for booked readers of each FILL's row
   * - a + 2
     - window write
     - producer and predecessors found; each micro-op written to a window entry at the end of
       the cycle
   * - a + 3 or later
     - selection
     - each lane picks its oldest eligible entry
   * - selection + 1
     - booking
     - the picks are booked, lane 0 first; booked entries leave the window at the end of the
       cycle
   * - Start
     - slot issue
     - the slot's entries drive the tile banks and the payload queue
   * - Start + 5
     - engine port
     - the MOPA and its operand row leave on the engine port of its lane

Dependencies and the window
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the window-write cycle each micro-op finds the older micro-ops that it depends on. Those that
are still in the window (including any that are being booked in that same cycle, and lane 0 of
the same beat for lane 1) become *waits* of the new entry. Those already booked give their
finishes, which go into the entry's bound at once: the arrival predictor holds the state and
finish of every FILL from window write until its slot issues, a table of four holds the youngest
MOPA on each accumulator bank, and for a FILL the booked MOPAs that read its row are found by a
search of the calendar. A FILL's bound also includes its predicted landing.

When an entry is booked, its finish is broadcast in the next cycle. Every entry that waits on it
drops that wait and takes the finish into its bound. An entry is *eligible* in a selection cycle
when it is valid, is not being booked, has no wait left once that cycle's broadcast is applied,
and its bound (with the broadcast applied) is no later than the horizon of the booking cycle that
would follow, ``t + 1 + D - 1``. A successor can therefore be selected in the cycle right after
its last producer or predecessor is booked, so one accumulator chain books once every two cycles
and four chains sustain two micro-ops per cycle.

Each lane selects the oldest eligible entry of its own lane. Because a dependent is never
eligible in the cycle in which its producer or predecessor is selected, the two picks of one
cycle never depend on each other and never share an accumulator bank.

Booking
~~~~~~~

Lane 0's pick books first, against the calendar as the previous cycle left it. Lane 1's pick
books against the same calendar plus lane 0's booking. The only conflicts between the two lie at
one slot: the same tile bank, or two FILLs (one write entry). Lane 1 therefore finds its first
and second free slot in parallel with lane 0 and chooses by one compare.

A pick that finds no free slot up to the horizon is not booked. It stays in the window and can be
selected again from the cycle after its booking attempt.

The calendar is a circular buffer of ``D`` rows. The issue row counts modulo ``D``, and a booking
row is the issue row plus the slot offset, with one conditional subtract. Each row holds two lane
entries (valid, source row, payload address, duration), one write entry (valid, tag, destination
row), four bank-busy bits and four accumulator-busy bits.

Slot issue and late fills
~~~~~~~~~~~~~~~~~~~~~~~~~

Slot ``s`` issues in the first cycle ``c`` after slot ``s - 1`` issued in which, if the slot holds
a FILL of tag ``g``, the data of tag ``g`` was accepted on the load-return port in cycle
``c - 2`` or earlier. Each cycle in which the slot cannot issue is a hold cycle. The FILL is then
a late fill: rename_ready is low, schedule time and the whole scheduling pipeline stand still,
the engine port is idle, the late-fill counter counts the FILL once, and its sticky status bit
is set. Operands already in flight leave the engine port normally, and load data is still
accepted. The calendar after a hold is the calendar before it, shifted by the length of the hold.

At issue, a FILL reads the landing entry of its tag, writes it to its tile row and empties the
entry. The tag is released on ``load_release_valid`` and ``load_release_tag`` in the next cycle.
A MOPA reads its source row and its payload; both leave on the engine port five cycles after
issue, which meets the specification's bound of six cycles with one cycle to spare. No path after
issue waits for anything.

.. list-table:: Issue pipeline of a slot that issues in cycle c
   :header-rows: 1

   * - cycle
     - registers that hold the slot's work
   * - c
     - issue register (loaded with the slot in cycle c - 1)
   * - c + 1
     - macro address, enable and write-data flops
   * - c + 2
     - macro outputs (tile bank and payload)
   * - c + 3
     - bank output flops
   * - c + 4
     - crossbar flops
   * - c + 5
     - engine port output flops

Landing buffer
~~~~~~~~~~~~~~

The landing buffer holds one 128-bit entry per tag. Load data is written to its tag's entry when
it arrives, whether or not the FILL has reached intake. A landing on a full entry is dropped, and
the duplicate counter and sticky bit record it. The load unit must not reuse a tag before the
block releases it, and ``load_ready`` is low from the first edge that samples the core reset until
the third rising edge that samples ``core_rst_n`` high.

Intake credits
~~~~~~~~~~~~~~

The payload queue holds 64 pairs, one a row. A beat takes one payload pair, whatever its lanes
hold, and one window entry for each valid lane. Both are counted as taken from the cycle after the
beat is accepted. A window entry is counted free again from the run cycle after its booking. A
payload pair is counted free again from the second run cycle after the last of its MOPAs issues,
or from the run cycle after the window write if the beat holds no MOPA. The extra cycle keeps the
payload write of a new beat off the read of the last one.

``rename_ready`` is a flop. In cycle ``c`` it is loaded with the conditions below, which then hold
``rename_ready`` in cycle ``c + 1``: the core is out of reset, the configuration is applied with no
snapshot pending, cycle ``c + 1`` is not a hold cycle, and the free counts of cycle ``c`` (of the
last run cycle before it, if ``c`` is a hold cycle), less what the beat accepted in that cycle
takes, leave at least two window entries and at least one payload pair. A booking or a release in
run cycle ``c`` therefore first counts for ``rename_ready`` in the second run cycle after ``c``,
however many hold cycles lie between.

Configuration
~~~~~~~~~~~~~

The latency classes live in the fabric domain's ``LATENCY`` register. The core takes a full
snapshot of it through a four-phase handshake of two-flop synchronizers, again and again. When a
snapshot differs from the applied configuration, the snapshot is pending: rename_ready falls, the
intake stages, the window and the calendar drain, and the snapshot is applied in the first cycle
in which rename_ready is low and they are all empty. rename_ready rises two cycles later. One
stream thus never sees two latency settings between two empty points.

A write to ``LATENCY`` makes a differing snapshot pending within 28 ns of the end of its data
phase. The worst case is a write that ends at the fabric edge at which the crossing captures
``LATENCY``, so that this snapshot carries the old value and the next handshake the new one. The
two take at most eight fabric and ten core cycles, 27.8 ns at 850 MHz and 26.5 ns at 950 MHz.
A beat accepted after ``STATUS.CURRENT`` reads 1 uses the new value, provided that the write
waited for ``CURRENT`` to read 1 after the write before it. One accepted earlier may use the old
or the new value, so wait for ``CURRENT`` before work that needs the new value.

Clocks, resets and modes
------------------------

``core_clk`` clocks everything except the AHB-Lite slave and its registers, which run on
``fabric_clk`` (500 MHz). The two clocks are asynchronous. Only the configuration and status
crossings pass data between them, each as a four-phase request and acknowledge handshake whose
data is held stable while the acknowledge is high.

The block comes in two grades at SS, 0.63 V and 100 C. ``core_clk`` runs at 850 MHz (period
1,176 ps) in the first and at 950 MHz (period 1,052 ps) in the second. Both grades have the same
outline, pins and function, and one layout serves both.

Ports by grade
~~~~~~~~~~~~~~

The port budgets are absolute external delays, counted from the mean clock arrival of the port's
clock at the block's registers (the integration notes, Port budgets). Both grades keep the same
figures, because the chip keeps the block's slot, its neighbours and the wires between them: a
neighbour's clock-to-output and a wire's delay do not shrink with the core period, so the faster
grade leaves the block less of each cycle, not the neighbours. The ``core_clk`` reset and scan
ports have no neighbour of their own and take half the grade's core period in functional mode;
in shift mode, at 100 MHz, every port has 2,000 ps in both grades. The crossings between
the two clocks are bounded by one core period of the grade, in both modes.

.. list-table:: External delays at SS, by grade
   :header-rows: 1

   * - ports
     - clock
     - 850 MHz (1,176 ps)
     - 950 MHz (1,052 ps)
   * - rename link, in and out
     - ``core_clk``
     - 530 ps
     - 530 ps
   * - load return, in and out
     - ``core_clk``
     - 590 ps
     - 590 ps
   * - engine port, out
     - ``core_clk``
     - 470 ps
     - 470 ps
   * - pass-through, in / out
     - ``core_clk``
     - 650 / 530 ps
     - 650 / 530 ps
   * - AHB-Lite, in and out
     - ``fabric_clk`` (500 MHz)
     - 1,000 ps
     - 1,000 ps
   * - ``core_rst_n``, ``scan_in[14:0]``, ``scan_out[14:0]``, functional mode
     - ``core_clk``
     - 588 ps
     - 526 ps
   * - crossing bound (``set_max_delay``)
     - between the clocks
     - 1,176 ps
     - 1,052 ps

Each grade's period, crossing bound and half-period budget are set in one place, the grade table
of the constraints, from which both grades' functional and shift constraints are written.

Both resets are synchronous to their own clocks, active low, and are asserted and released on an
edge of that clock while the clock runs. There is no asynchronous reset, so every flop can be a
scan flop.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - reset
     - what it does
   * - ``core_rst_n``
     - Passes through a two-flop reset pipeline. Clears the intake stages, window, predictor,
       calendar, landing buffer, issue pipeline valid bits, counters and the applied
       configuration. The tile register file and payload macros keep their contents.
       ``rename_ready``, ``load_ready`` and ``engine_valid`` are low from the first edge at which
       the reset is sampled. ``load_ready`` rises at the third rising edge that samples
       ``core_rst_n`` high, one edge after the reset pipeline releases. ``rename_ready`` rises
       once the first snapshot of the configuration has been applied. The slot that issues in
       the cycle that ends with the first edge that samples the reset still writes its FILL's
       row, with no release, and every later slot is cancelled. Every outstanding tile load is
       cancelled by the same reset in the load unit, so no return from before the reset is
       presented afterwards. The pass-through keeps running.
   * - ``fabric_rst_n``
     - Resets the AHB-Lite slave and its registers directly, with no synchronizer, so an address
       phase in the first cycle after release is taken normally. The core keeps running with its
       applied configuration. Its next snapshot then shows the register defaults, which it takes
       as a change (drain, then apply) if they differ. Until the core's next status report,
       ``CURRENT`` and the counts read 0. That report sets ``LATE`` and ``DUPLICATE`` where its
       counts are not 0.

Pass-through
~~~~~~~~~~~~

The L2-to-vector return bus (512 data bits and 32 control bits) enters on the south edge and
leaves on the north edge through two flop stages, so every bit arrives exactly two core cycles
later. The block gives no meaning to any bit, so all 544 flops of both stages load in every cycle.
The stages have no reset and keep running while the core is in reset.

Test
~~~~

Mode ``shift`` shifts 16 scan chains at 100 MHz on both clock ports. Each chain lies within one
clock domain, so no lockup latches are needed. ``scan_en`` selects shift and opens every clock
gate through its test pin. The scan ports stand in the RTL (outputs tied low) and are connected
when the chains are stitched after the first global placement. Clock gates are instances of the
``clock_gate`` wrapper at every register group with an enable; synchronizers are instances of
``bit_synchronizer``; memories sit behind ``sram_256x64`` and ``sram_64x64_2clk``.

Floorplan
---------

The floorplan follows the data flow from west to east. Rename and AHB-Lite enter on the west
edge, next to the payload queue; the scheduling logic fills the centre; the tile banks, the
crossbar and the engine and load-return pins sit in the east band. The pass-through crosses from
south to north in its own channel west of the centre, so its wires never compete with the
crossbar's in the east band.

.. list-table:: Sizes at ``CALENDAR_DEPTH`` = 48 (run S2)
   :header-rows: 1

   * - item
     - size
     - derivation
   * - standard cells
     - 9,854 um2
     - synthesized cells, each flop at the size of its scan twin
   * - macros
     - 6,554 um2
     - 8 x 16.72 x 42.00 um plus 4 x 8.36 x 28.00 um
   * - die
     - 223.992 x 149.310 um, 1.5:1
     - the die takes the aspect, because it is the outline that the chip receives
   * - core
     - 219.672 x 144.990 um
     - cells, macros and about 5,000 taps over the starting utilization of 52%; 537 rows of
       0.27 um and 4,068 sites of 0.054 um, with the die width at 1.5 times the die height.
       From release 2.0 the die is fixed at this size, the block's slot in the chip, and the
       950 MHz synthesis (10,048 um2 of cells) starts at 52.56% (run G5)
   * - core margin
     - 2.16 um
     - eight rows on each side
   * - tile bank pair
     - 40.5 um wide
     - two macros of 16.72 um around a 7 um channel that holds their address, enable and
       output flops; the left macro is mirrored so that both pin edges face the channel
   * - east band
     - 83 um
     - two bank pairs side by side, 2 um apart (two halos, so that the macros' M4 obstructions
       keep the router's spacing), flush with the core's east edge; banks 0 and 1 at the north
       edge, 2 and 3 at the south, with the crossbar channel of about 61 um between the rows
   * - payload column
     - 8.36 um wide, 15 um from the core's west edge
     - four macros, lane 0 to the north, mirrored so their pins face east; the 15 um leaves
       room for the rename and AHB input flops between the pins and the macros
   * - pass-through channel
     - 30 um, 40 um from the core's west edge
     - 544 pins at one M5 pitch (0.048 um) alternating between M5 and M7 take 26 um; each flop
       stage sits in a fence at its end of the channel, filled to 50%

Cells keep a 1 um halo from every macro. The pass-through fences are the only regions, and the
scheduling logic may use the rest of the channel's rows.

Pins. The west edge carries 410 pins (AHB-Lite, clocks, resets, scan, rename) and the east edge
655 (engine lane 0, then load return, then engine lane 1, so that the load pins lie level with
the crossbar channel), each spread evenly over the edge on M4 and M6 in turn. The pass-through
pins stand on the south and north edges directly opposite, bit for bit.

Power grid. M1 and M2 carry the rails. M5 straps (0.12 um wide, 5.4 um pitch) and M6 straps
(0.544 um, 10.8 um) form the lower mesh. M7 straps (0.544 um, the widest that the rules allow)
lie under the M9 straps at the same pitch, so that every M6 strap reaches M8 and M9 through a
strap and no via stack lands a wide pad on M7. M8 and M9 straps (1.6 um wide, a ``VDD`` and a
``VSS`` strap every 10.8 um) carry the block's supply pins. Each memory has M5 straps of its own
at a 2.16 um pitch, joined to every M4 supply bar of the memory below and to the M6 straps above,
because the core's M5 straps cross a payload memory only once or twice a net. No M7 strap crosses
the pass-through channel, whose vertical wires take half of its M7 tracks. The M6 straps cross the
channel and reach M7 on both sides. The via cut pitches above M5 are wider than the generator's
default to keep the kit's via spacing rules. Signals route on M2 to M7 (M1 holds only cell pins
and rails).

Supply feed. The block's IR figures rest on the chip's grid feeding each M9 strap where it
crosses a chip strap of its own net, with the chip straps running east to west and each rail
every 21.6 um (``VDD`` from 5.4 um and ``VSS`` from 16.2 um above the die's lower edge). This is
the block's requirement on the chip's grid: a feed at least as dense. The figures are estimates,
because the memories' power is that of their Liberty files and the specification's figures, not
of their layouts.

Clocking and scan. Each domain has one clock port on the west edge. Flops are swapped to their
scan twins after the floorplan and stitched into 15 chains of ``core_clk`` (about 1,000 flops
each) and one chain of ``fabric_clk`` (214 flops), by location, after the first global placement.
Once the trees are built, each chain is ordered again by clock arrival, the latest clocked group
of flops first, so that no shift path launches after it captures. No chain ends on a
synchronizer's first stage. The memories' clock pins are taken off the clock nets before the tree
is built, and each memory then gets a buffer of its own, fed from the input of the clock gate of
the registers that write it, so that the memory captures ahead of them and its 50 ps input hold
is met by the clock. The input registers of the pass-through are asked 60 ps ahead of the tree and
those of the rename link 30 ps, because an input's minimum delay counts from the mean clock arrival
and the 5% derates on two clock paths that share only the root cost about a tenth of the latency.
The pass-through's fence has no room for hold buffers. The load return's registers are asked
nothing, because 4,096 of them lie behind the landing buffer's 32 clock gates at the east edge,
farthest from the clock pins, and a lead there lengthens the whole tree (runs/clock_insertion.rst).
Its inputs take their hold delay behind the port buffer, where one buffer serves all 32 entries.
The tree builder can overshoot a lead, so once the tree is built every leaf net that clocks an
input register more than 50 ps ahead of the mean gets one more buffer.

Size
----

The specification estimated about 48,000 instances. At ``CALENDAR_DEPTH`` = 48 the block
synthesizes to 56,453 standard cells and 12 macros, and the layout of release 1.2 places 67,828
cells besides the macros (run S11; release 1.1 placed 68,755 in run S5 and release 1.0 68,855 in
run S2). The estimate stays as the
first estimate, and the block is larger at every depth that the specification allows: run R1
synthesized 57,285 cells at depth 48, 63,894 at 64 and 76,222 at 96, so the calendar is 48 rows
deep. The estimate counted the storage of the ready window, the calendar and the arrival predictor,
but not their search logic, the window's 32 x 32 wait matrix and age order and the calendar search
that finds the booked readers of a FILL's row for both lanes. Both belong to the dispatch rule, so
the excess is a miss of the estimate and no logic is cut.

.. list-table:: Synthesized cells by unit (record "Synthesized cells by unit", ``make synth-units``)
   :header-rows: 1

   * - unit
     - cells
     - registers
     - macros
   * - ``u_ready_window``
     - 18,254
     - 2,908
     -
   * - ``u_slot_calendar``
     - 17,079
     - 3,241
     -
   * - ``u_landing_buffer``
     - 6,294
     - 4,135
     -
   * - ``u_arrival_predictor``
     - 5,653
     - 854
     -
   * - ``u_operand_crossbar``
     - 2,887
     - 1,302
     -
   * - ``u_intake``
     - 2,183
     - 562
     -
   * - ``u_passthrough``
     - 2,176
     - 1,088
     -
   * - ``u_tile_regfile``
     - 1,166
     - 552
     - 8
   * - ``u_accumulator_table``
     - 565
     - 60
     -
   * - ``u_ahb_registers``
     - 451
     - 109
     -
   * - ``u_issue_control``
     - 422
     - 73
     -
   * - ``u_status_crossing``
     - 292
     - 141
     -
   * - ``u_config_crossing``
     - 155
     - 73
     -
   * - ``u_payload_queue``
     - 84
     - 42
     - 4
   * - top level
     - 114
     - 3
     -
   * - total
     - 57,775
     - 15,143
     - 12

Kept apart, the units come to 2.3% more cells than the flat netlist that the layout uses, because
the flat synthesis optimizes across the unit borders. Both hold the same registers.

.. list-table:: Cells of the final layout by kind (run S11, ``make cell-count``)
   :header-rows: 1

   * - kind
     - cells
   * - synthesized cells kept, 15,143 of them swapped to their scan twins
     - 54,564
   * - hold buffers
     - 1,561
   * - port buffers, one at each input and output pin besides the clocks
     - 2,112
   * - clock tree buffers and inverters, 12 of them one per memory and 23 of them later leaves
     - 2,463
   * - repair buffers and inverters (setup, slew and capacitance)
     - 5,294
   * - gates remapped by setup repair
     - 1,574
   * - tie cells
     - 260
   * - placed cells without macros, taps, decoupling and filler cells
     - 67,828
