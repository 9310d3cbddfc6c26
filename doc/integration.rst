Integration notes
=================

The tile issue prescheduler is delivered as a hard block for core integration, which places 96
copies of it. This guide gives you what the chip needs beyond the views themselves: the outline
and pins, the supply and what the block asks of the chip's grid, the clocks, the port budgets,
reset and scan, and what the timing models leave out. The clock, power, IR and path figures
come from the layout of release 2.0, which run S25 built from a clean checkout and signed off in
both grades; they are sign-off's own, copied from S25's reports into runs/release_figures.rst by
``make release-figures``. Other figures come from the layout of release 1.2 where a table names
one of its runs (S11 to S14), and the sections on the outline, the supply grid and the models'
method hold for every release since.

Changes in release 2.0
----------------------

Release 2.0 is a new layout, built from the sources with release 1.3's byte-lane register writes
merged in, at 950 MHz. The same final layout is signed off at 950 MHz and at 850 MHz, so one set
of views serves both grades. For the chip:

- **Grade and constraints.** Take ``tile_prescheduler_950.func.ss.sdc`` and its FF and shift
  companions for the 950 MHz grade (``core_clk`` period 1,052 ps, crossing bound 1,052 ps, reset
  and scan port budgets of 526 ps), and ``tile_prescheduler.func.ss.sdc`` and its companions for
  the 850 MHz grade, which are release 1.3's figures. Every other port budget is the same absolute
  external delay in both grades (see Port budgets).
- **Outline, pins and function.** The die is release 1.3's, 223.992 x 149.310 um, and
  ``views/tile_prescheduler.pins.csv`` is the same file, so every pin is on the same edge, layer
  and position. The LEF's pin rectangles at the die edge are release 1.3's; what the abstract
  shows inside the die follows the new routing. The register map is release 1.3's.
- **Function.** Three behaviours at the ports differ from release 1.3's. After a late-fill hold
  the intake credits count in run cycles, so the beat after a hold is accepted at the same
  schedule time as without the hold, and one stream always gives the same calendar. Release 1.3
  could accept that beat one cycle early where a hold met a credit limit. ``STATUS.CURRENT`` reads
  1 only once the core has applied the value of ``LATENCY``, also for a value of 0 after power-up
  or a core reset. ``STATUS.LATE`` and ``STATUS.DUPLICATE`` are set by every event, also once
  their counts have stopped at 65,535. A driver that waits for ``CURRENT`` and clears the sticky
  bits by W1C needs no change.
- **Timing models.** The models at SS and FF are written from the 950 MHz functional constraints
  without ``set_driving_cell``, one corner a session. Their arcs are the block's own and do not
  depend on the period, except that an arc's check is read against the grade's clock; ``make
  model-check`` holds them against the block with each grade's constraints (run S25,
  within 1.0 ps at every port group). The arcs come from a new layout and were not compared with
  release 1.3's models: replace those models, do not patch them.
- **Power and IR drop at 950 MHz.** Sign-off's workload at TT draws 110.0 mW at 950 MHz, 22.8 mW
  of it in the logic (0.12 mW of that leakage) and 87.2 mW in the twelve memories as sign-off
  charges them (run S25, runs/power_split.rst). Release 1.3 drew 103.1 mW at 850 MHz, 20.33 mW in
  the logic. The static drop at 950 MHz is 1.45% on ``VDD`` and 2.02% on ``VSS`` (see Supply),
  with the same feed points and placement rule as before.
- **Cells and clocks.** The layout has 68,563 placed cells (release 1.3: 67,902), 11.0% of them
  SLVT (runs/slvt_report.rst). SLVT cells leak more, so the block's logic leakage at TT rose from
  0.029 mW (release 1.2, run S14) to 0.123 mW. The ``core_clk`` insertion delay at SS is 334.8 ps,
  14.2 ps longer than release 1.3's (see Clocks): balance the chip's tree to the new figure.

The Supply and Clocks tables below give release 2.0's figures. The figures of the Timing models
section (the correction of S13 and the derate comparison of D1) are release 1.2's and were not
measured again on release 2.0. The release notes keep release 1.3's figures.

Changes in release 1.3
----------------------

Release 1.3 is release 1.2's layout with one ECO: register writes of 8 and 16 bits change only
the bytes of their active lanes, an illegal size or alignment writes nothing, and ``ID`` reads
0x4D495132 (see the interface notes, Registers). The ECO adds 74 cells beside the AHB registers in
the west corner and moves no cell, so the outline, the pins, the pin order, the memories, the
supply grid and the ``core_clk`` tree are those of release 1.2, and
``views/tile_prescheduler.pins.csv`` is the same file. Use release 1.3's views in place of release
1.2's. Figures elsewhere in these notes are release 1.2's and hold for release 1.3 unless this
section names them. For the chip:

- ``ahb_hsize[2:0]`` and ``ahb_haddr[1:0]`` are now read. Each drives one ``BUFx2_ASAP7_75t_R``
  port buffer beside its pin, as every other input does, so its load is 0.67 to 0.70 fF at SS
  (0.74 to 0.77 fF at FF), up from the bare pin's 0.01 fF. Each has setup and hold arcs to the
  rising ``fabric_clk`` in the timing models, against the AHB-Lite budget of 1.0 ns.
- The other AHB-Lite arcs follow the changed logic: the models' tables of ``ahb_hwdata``,
  ``ahb_hwrite``, ``ahb_hsel``, ``ahb_htrans[1]``, ``ahb_hready``, ``ahb_haddr[7:4]``,
  ``fabric_rst_n``, ``ahb_hrdata`` and ``ahb_irq`` change, and so does ``scan_out[15]``, the end
  of the fabric chain, which is 4 flops longer (218). No arc of any other port changes by more
  than 0.5 ps.
- The ``fabric_clk`` pin's load grows from 5.23 to 5.24 fF at SS, for the four lane registers on
  one of its leaves.
- The two M6 pins that are now connected, ``ahb_haddr[0]`` and ``ahb_hsize[1]``, carry in the
  abstract the end of their own wire past the pin, 13 nm long, as every connected M6 input does.
  Their rectangles at the die edge are unchanged.

Release 1.3's views were built by ``make eco-views`` at its commit, 079f06d, and its abstract was
committed there as ``views/byte_writes/tile_prescheduler.lef``.

Changes since release 1.1
-------------------------

Release 1.2 has a shorter ``core_clk`` tree and less logic power. For the chip, these figures
change:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (S6)
     - release 1.2 (S14)
   * - ``core_clk`` insertion delay, SS / TT / FF
     - 365.4 / 269.7 / 215.7 ps
     - 320.6 / 236.1 / 188.1 ps
   * - ``core_clk`` skew at SS
     - 93.0 ps
     - 77.5 ps
   * - ``fabric_clk`` insertion delay, SS / TT / FF
     - 164.9 / 119.3 / 94.0 ps
     - 145.5 / 104.6 / 82.0 ps
   * - clock pin load, ``core_clk`` / ``fabric_clk``
     - 3.86 / 4.65 fF
     - 2.71 / 5.21 fF
   * - block power at TT on the workload, logic part
     - 104.1 mW, 21.37 mW
     - 103.1 mW, 20.33 mW
   * - least hold at FF
     - +8.3 ps at ``scan_in[15]``
     - +9.6 ps at ``scan_in[3]``
   * - input registers ahead of the mean clock arrival
     - up to 52.6 ps
     - up to 47.0 ps

Balance the chip's trees to the new insertion delays and use the new stand-alone constraints,
whose input and output delays follow them. The pins' access shapes inside the die and the
abstract's obstructions follow the new routing, so use the new abstract. The outline, the pin order
and the pin rectangles at the die edge, the memories' places, the supply pins, the feed rule and
the port budgets are unchanged, and ``views/tile_prescheduler.pins.csv`` is the same file. The
load return's registers are no longer clocked ahead of the mean, and its inputs meet hold with a
buffer behind each port buffer. Every input still drives one ``BUFx2`` port buffer beside its pin
and nothing else. The timing models' setup tables of the falling ``rename_valid`` inputs are
raised by 2.9 to 4.0 ps to the block's own timing, where the model writer had left a path out (see
Timing models); no other table of the models is changed by that step.

Views
-----

``make views`` writes every view from the final database into ``build/flow/views``. The LEF
abstract and the pin order are also committed in ``views/``, and each whole sign-off run checks
that they equal a fresh build. ``make views`` also loads each constraint file alone in a timing
session and holds it to the block's own constraints (see Port budgets), and it fails when the edge
order below differs from the fresh pin order.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - layout
     - ``tile_prescheduler.gds``
     - the memories stay empty cells named ``fakeram_256x64`` and ``fakeregfile_64x64``
   * - abstract
     - ``tile_prescheduler.lef``
     - die outline, every signal pin with its layer and shape, the M8 and M9 straps as the
       ``VDD`` and ``VSS`` pins, obstructions over M1 to M7 except an open band at each signal
       pin, and none on M8 and M9 beyond metal outside the straps (this layout has none);
       ``core_clk`` and ``fabric_clk`` are ``USE CLOCK``, and there is no ``SYMMETRY``
   * - pin order
     - ``tile_prescheduler.pins.csv``
     - edge, order from the corner, pin, layer and centre, generated by ``scripts/pin_order.py``
   * - timing models
     - ``tile_prescheduler.ss.lib``, ``tile_prescheduler.ff.lib``
     - functional mode, one corner each
   * - netlist
     - ``tile_prescheduler.v``
     - the final netlist without physical cells
   * - parasitics
     - ``tile_prescheduler.ss.spef``, ``tile_prescheduler.ff.spef``
     - both from the kit's one set of extraction rules, so they hold the same values
   * - constraints, 950 MHz
     - ``tile_prescheduler_950.func.ss.sdc``, ``tile_prescheduler_950.func.ff.sdc``,
       ``tile_prescheduler_950.shift.ss.sdc``, ``tile_prescheduler_950.shift.ff.sdc``
     - the block's constraints of each mode at each corner, with every port budget a number
   * - constraints, 850 MHz
     - ``tile_prescheduler.func.ss.sdc``, ``tile_prescheduler.func.ff.sdc``,
       ``tile_prescheduler.shift.ss.sdc``, ``tile_prescheduler.shift.ff.sdc``
     - the same at 850 MHz

Outline and pins
----------------

The die is 223.992 x 149.310 um (33,444 um2, 1.5:1), with its origin at the lower left corner and
the long edges to the north and south. Place it in orientation R0 only. The abstract has no
``SYMMETRY``, because a mirrored copy can't have all its pins on the kit's tracks. The die is 24 nm
over a multiple of the M5 pitch and 56 nm over a multiple of the M7 pitch, so mirrored about the y
axis the M5 pins need x at a multiple of 48 nm and the M7 pins at 40 nm over a multiple of 64 nm,
which no place gives. Mirrored about the x axis, the M4 and M6 pins clash in the same way.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers
   * - west
     - 410
     - M4 and M6 in turn
   * - east
     - 655
     - M4 and M6 in turn
   * - south
     - 544
     - M5 and M7 in turn
   * - north
     - 544
     - M5 and M7 in turn

The tables below give the pin groups along each edge, in order from the corner, with the span of
their pin centres along the edge. They are generated from the pin order file by
``scripts/edge_order.py`` (``make edge-order``). On the east edge, engine lane 1 (bits 255 to 128)
comes first from the south, then the load return, then engine lane 0.

.. include:: edge_order.rst

The pass-through pins of the north and south edges stand directly opposite each other, bit for bit,
so that a column of blocks connects by abutment or by straight wires. ``views/tile_prescheduler.pins.csv``
gives every pin's place.

Supply
------

The block has one supply, ``VDD`` and ``VSS`` at 0.7 V. Its pins are the top straps of its grid:
M9 straps run north to south and M8 straps east to west, each 1.6 um wide, with a ``VDD`` and a
``VSS`` strap in every 10.8 um. The grid below them has M7 straps under the M9 straps, M6 and M5
straps (one pair every 5.4 um) and the rails on M1 and M2, and finer M5 straps over each memory.
No M7 strap crosses the pass-through channel (x from 42.2 to 72.2 um).

The abstract obstructs M8 and M9 only where the block has metal outside its straps, which this
layout does not have, so the chip's wires can cross the block on M8 and M9 in the gaps between the
straps. Each signal pin has an open band on its own layer from the die edge to two tracks past and
beside the pin. Inside the band the block's own wires are shown, as part of the pin or as narrow
obstructions, so your router keeps the normal spacing there. ``make abstract-trial`` places two
copies in R0, one above the other, routes the lower copy's ``pass_out`` pins to the upper copy's
``pass_in`` pins, some west and east pins and the clocks to top pins, and one net over each copy on
M8 and M9, and feeds every M9 strap from a top grid. It fails on any router violation or unfed
strap (runs/abstract_trial.rst).

The chip feeds the block on its M9 straps. The block's IR figures rest on a feed that the chip's
grid must give at least as densely: each M9 strap is fed where it crosses a chip strap of its own
net above M9, and the chip straps run east to west with each rail every 21.6 um, ``VDD`` at 5.4 um
plus a multiple of 21.6 um above the die's lower edge and ``VSS`` at 16.2 um plus a multiple of
21.6 um. That gives 140 ``VDD`` and 147 ``VSS`` feed points (``make power-sources`` writes them
into the sign-off configuration from the DEF). Place each copy so that its lower edge lies at a
multiple of 21.6 um from the chip strap pattern, that is 5.4 um below a ``VDD`` strap's centre.
The block's M8 straps then lie 1.6 um beside the chip straps of their own net (``VDD`` M8 straps
at 7.0 um and ``VSS`` M8 straps at 3.8 um plus multiples of 10.8 um), and the feed current runs
only that far along the M9 straps.

.. list-table:: Static IR drop at 950 MHz, estimates (run S25)
   :header-rows: 1

   * - rail
     - drop
     - where
   * - ``VDD``
     - 1.45% (10.1 mV)
     - a middle payload memory, ``u_payload_queue.u_sram_2``
   * - ``VSS``
     - 2.02% (14.1 mV)
     - the south payload memory, ``u_payload_queue.u_sram_3``

Release 1.2 dropped 1.35% on ``VDD`` and 1.88% on ``VSS`` at 850 MHz (run S11), and release 1.0
2.91% and 2.79%. The M6 straps at half their former
pitch and the M8 straps beside the feeds took most of the drop out of the memories' connection
(runs/power_grid.rst), with the same feed points and memory power. Most of what remains on
``VSS`` lies along the M9 straps between an M8 strap and its feed.

The drop is an estimate. It rests on the power of a simulated workload at TT at 950 MHz (110.0 mW
in run S25, 22.8 mW of it in the logic) and on the memory power that sign-off charges: each
memory's Liberty power at the workload's activity (about 2.7 mW for a ``fakeram_256x64`` and
5.3 mW for a ``fakeregfile_64x64``) plus the specification's figure on top (4 mW and 3 mW),
87.2 mW for the twelve memories together (runs/power_split.rst). The specification's figures
alone come to 44 mW, so the memories' share of the drop is taken high.

Clocks
------

``core_clk`` runs at 950 MHz (1,052 ps) or 850 MHz (1,176 ps) by grade, and ``fabric_clk`` at
500 MHz. They are asynchronous to
each other, and only the two handshake crossings join them. The insertion delay below is the mean
clock arrival over each clock's registers, midway between early and late, as sign-off measured it
at each corner. Balance the chip's trees to it.

.. list-table:: Clock insertion delay (run S25, runs/release_figures.rst)
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 334.8 ps
     - 245.0 ps
     - 194.6 ps
   * - ``fabric_clk``
     - 140.8 ps
     - 101.5 ps
     - 80.0 ps

The ``core_clk`` insertion delay at SS is 14.2 ps longer than release 1.2's and 1.3's (320.6 ps,
run S14), with a skew over all registers of 69.4 ps at SS against 77.5 ps. The tree is built by
the same rules as in release 1.3, with 2,432 buffers and inverters against 2,463 (the power
splits of runs S25 and S14); the longer insertion was not traced further. The insertion delay is
the same in both grades, since one layout serves both. Runs K6 to K24 (runs/clock_insertion.rst)
traced release 1.1's longer tree to the input pins' nets held during global placement and to the
load return's clock lead.

The memories are clocked ahead of the registers that write them, and the input registers of the
pass-through (60 ps) and the rename link (30 ps) are asked ahead of the mean, so that their hold is
met mostly by the clock. The load return's registers are not, and its inputs take their hold
delay behind the port buffer. Leaf nets whose input registers the tree clocks more than 50 ps
ahead of the mean get one more buffer. Their arrival counts in the mean above.

Port budgets
------------

Every budget counts from the mean clock arrival of the port's clock at the block's registers, at
each corner, with a ``BUFx4_ASAP7_75t_R`` driving each input and 8 fF on each output. The minimum
input and output delays are 0.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - clock
     - input delay, max
     - output delay, max
   * - rename link
     - west
     - ``core_clk``
     - 530 ps
     - 530 ps
   * - load return
     - east
     - ``core_clk``
     - 590 ps
     - 590 ps
   * - engine port
     - east
     - ``core_clk``
     -
     - 470 ps
   * - pass-through
     - south in, north out
     - ``core_clk``
     - 650 ps
     - 530 ps
   * - AHB-Lite
     - west
     - ``fabric_clk``
     - 1,000 ps
     - 1,000 ps
   * - resets, scan ports
     - west
     - the sampling clock
     - half its period
     - half its period

The model check (``make model-check``, part of ``make signoff``) compares the timing models with
the block's own timing at every port group at SS and FF, and fails where a model shows more than
1 ps more slack than the block. It passed at every group and both corners in run S13; at FF the
rename inputs' setup is 335.7 ps in the block and 335.8 ps in the model. The model writer leaves out
paths from one output of a cell into another output of the same cell, which left the falling
``rename_valid`` inputs' setup 3.2 ps (FF) and 4.0 ps (SS) short in the models of run S11, so
``make views`` now raises such tables to the block's own margin (see Timing models). At FF the
block meets hold at its inputs with a few picoseconds to spare: in the block's own timing of run
S11, 12.1 ps at ``ahb_hwdata[2]``, 12.4 ps at ``pass_in_data[326]`` and 12.6 ps at ``rename_uop[214]`` and ``load_data[43]`` (sign-off reads 9.6 ps at ``scan_in[3]``).

Port loads
~~~~~~~~~~

Every input pin drives one ``BUFx2_ASAP7_75t_R`` port buffer beside the pin and nothing else, and
any hold delay lies behind that buffer, so the pin's load is the buffer's input and a short wire.
The clock inputs drive the root buffer of their tree. The layout check of ``make signoff`` fails
if an input drives more than its port buffer, or if the buffer stands more than 10 um from the
pin. The table below is release 1.2's, from its SS model. In release 1.3 ``ahb_hsize[2:0]`` and
``ahb_haddr[1:0]`` load 0.67 to 0.70 fF as well (see Changes in release 1.3).

.. include:: port_loads.rst

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

In the block's own constraints each budget names the register nearest the mean clock arrival as
its reference pin, which a chip can't name. The delivered constraint files give every budget as a
number from the ideal edge at the clock port instead, in one file for each mode and corner. An
input delay is the budget plus the rising clock arrival at that register, late for the maximum and
early for the minimum. An output delay is the budget less that arrival, early for the maximum and
late for the minimum. This is how the timer takes a reference pin. Clocks, uncertainty, case
analysis, derates, drivers, loads and the crossing exceptions are written as the block's own
session holds them. The session that writes the files measures the mean clock arrival within 1 ps
of the figures under Clocks.

.. list-table:: Clock arrival at the reference register, in ps (run S11)
   :header-rows: 1

   * - clock
     - SS early
     - SS late
     - FF early
     - FF late
   * - ``core_clk``
     - 295.7
     - 348.2
     - 174.3
     - 202.4
   * - ``fabric_clk``
     - 134.3
     - 158.7
     - 75.7
     - 89.2

For example, a rename input at SS has an input delay of 878.2 ps maximum (530 + 348.2) and 295.7 ps
minimum, and an engine output has an output delay of 174.3 ps maximum (470 - 295.7) and -348.2 ps
minimum. Use the file of the corner that you time.

``make views`` writes each file from a timing session of the final database and its parasitics at
that corner. It then reads the file in a session that holds only the corner's Liberty, the
delivered netlist and parasitics, and fails unless every port has the block's input and output
delays, clocks and case analysis. Timed alone with these files on the layout of release 1.0 (run
V3), the block showed the slack of its own session at every input. At the outputs it showed
12.8 ps (``core_clk``) and 5.8 ps (``fabric_clk``) less at SS, and 7.3 ps and 3.0 ps less at FF.
The block's own session credits the clock path that each launching register shares with the
reference register (clock reconvergence pessimism), and a number can't carry that credit. On the
layout of release 1.1, the check of ``make views`` in run S5 read the same worst slack with each
loaded file as with the block's own constraints (``func``: setup +36.0 ps and hold +29.3 ps at SS,
setup +293.5 ps and hold +8.7 ps at FF); the port-by-port output figures were not measured again
there. On the layout of release 1.2, the check of ``make views`` in run S11 read setup +37.3 ps and
hold +31.3 ps at SS, and setup +295.1 ps and hold +12.1 ps at FF, with the loaded files.

Resets
------

Each domain can be reset alone, and both resets are synchronous and active low. The plan (Clocks, resets
and modes) gives what each does inside. At the ports:

.. list-table::
   :header-rows: 1

   * - reset
     - at the ports
   * - ``core_rst_n``
     - ``rename_ready``, ``load_ready`` and ``engine_valid`` fall at the first edge that samples
       the reset. ``load_ready`` rises at the third rising edge that samples ``core_rst_n`` high,
       ``rename_ready`` once the first configuration snapshot is applied. The load unit must cancel
       every outstanding tile load with the same reset. The pass-through keeps running, and the
       AHB-Lite port keeps answering.
   * - ``fabric_rst_n``
     - The AHB-Lite slave and its registers return to their defaults, and an address phase in the
       first cycle after release is taken. The core ports keep running, and the next
       configuration snapshot carries the defaults.

Scan
----

Mode ``shift`` shifts 16 chains at 100 MHz with ``scan_en`` high. ``scan_in[k]`` feeds chain k and
``scan_out[k]`` ends it. Chains 0 to 14 are on ``core_clk`` and chain 15 on ``fabric_clk``, so no
chain crosses a domain and none needs a lockup latch. Every scan flop is ``SDFHx*``, whose only
output is inverted, and the chains are ordered by clock arrival after the tree is built, so their
order is not the order of location. ``make scan-sim`` shifts a pattern through every chain of the
final netlist.

The chains are stitched at layout, and the RTL ties ``scan_out`` low. An RTL simulation therefore
shows 0 on every ``scan_out``, while a gate-level simulation of the delivered netlist shows the
last flop of each chain there, in functional mode too. Leave ``scan_out`` out of any comparison
between RTL and gate-level simulations.

.. list-table:: Chains (run S11, ``make scan-sim``)
   :header-rows: 1

   * - chains
     - clock
     - flops
     - ``scan_out`` against ``scan_in``
   * - 0, 1, 2, 4, 5, 6, 8, 9, 10, 12, 13
     - ``core_clk``
     - 995
     - inverted
   * - 3, 7, 11, 14
     - ``core_clk``
     - 996
     - true
   * - 15
     - ``fabric_clk``
     - 214
     - true

Timing models
-------------

The models are written at SS and FF, each in a session of its own corner, from the functional
constraints without ``set_driving_cell``, so that no corner's clock-to-output enters the other's
model and the clock port's driver is not counted into every arc. They leave out:

- the shift mode, which has no model;
- the clock-to-clock bounds of the two crossings, which no port path uses;
- any difference between the memories' corners, because the memories have a typical view only,
  which the block times with 10% derates at both corners.

The models agree with the block's own timing at every port group to within 1 ps at the inputs,
and are 3 to 25 ps tighter at the outputs, where the block's registers share clock path with the
mean's reference register (runs V2, S4, S5 and S13).

The model writer leaves out paths that run from one output of a cell into another output of the
same cell, such as a full adder's carry into its own sum. ``make views`` therefore measures, in the
block's own session, the largest setup and hold constraint of each input, clock edge and input
edge at zero slew, and ``scripts/correct_model.py`` raises every table of the model whose
zero-slew entry lies under it by the difference, over the whole table. In release 1.2 that raised
the falling setup of ``rename_valid[0]`` and ``rename_valid[1]``, by 2.86 and 4.02 ps at SS and by
3.21 and 3.22 ps at FF, and no other of the 3,984 input tables a corner (runs/views_model.rst,
runs M1, M2 and S13). The output arcs are not corrected.

The derates of the constraints are in the models' input checks, but not in their delays. The
setup and hold constraints of the inputs were computed with the block's derates (5% on cells and
nets, 10% on the memories), and a cell or net derate does not change a check. The clock-to-output
delays hold no derate. Apply the constraints' derates to the chip's cell and net delays as usual,
which derates the model's output arcs once, as the model check's wrapper does. Do not add a derate
on cell checks (``set_timing_derate -cell_check``), because the inputs would then take the block's
derates twice. Run D1 timed the block and the SS model with the same stand-alone functional
constraints, without input drivers, once with the derates and once without:

.. list-table:: Block against the SS model, in ps (run D1)
   :header-rows: 1

   * - arc
     - block, derated
     - block, no derates
     - model, derated
     - model, no derates
   * - ``engine_uop[60]`` clock to output, late
     - 650.4
     - 619.4
     - 651.2
     - 620.2
   * - ``engine_uop[60]`` clock to output, early
     - 559.3
     - 588.8
     - 559.0
     - 588.5
   * - ``load_data[65]`` setup slack
     - 253.3
     - 274.6
     - 253.3
     - 253.3
   * - ``load_data[65]`` hold slack
     - 33.2
     - 50.7
     - 33.2
     - 33.2

Withdrawn memory
----------------

The kit copy that the flow uses has no view of ``fakeram_256x128``, and no memory of its shape
(256 words x 128 bits) is in the synthesized netlist, the final netlist, the final DEF or the GDS.
``scripts/check_withdrawn.py`` checks each of them in the synthesis, at ``make gds``,
at ``make views`` and in ``make signoff``. It reads the masters of the netlist's instances, the
DEF's components and the GDS's cells, and it fails on a master named ``fakeram_256x128``, on a
memory of 256 words x 128 bits under any name, and on a master that no LEF describes. The words and
bits of a macro come from its LEF (the ``depth`` and ``width`` properties, or else the address and
output pins) and from the memory group of its Liberty view, and the check fails when any of them
gives the withdrawn shape. The memories are empty cells in the GDS, so their size is read from the
LEF of the same name. The check fails on the test case ``tests/cases/withdrawn_macro.v``.

The layout check (``scripts/check_layout.py``) sizes the macros of the placed or final DEF from
their LEF in the same way. It fails on any macro (``CLASS BLOCK``) other than ``fakeram_256x64``
and ``fakeregfile_64x64``, on a macro of the withdrawn shape, and unless there are exactly eight
tile bank and four payload macros.

Open items
----------

Release 2.0's layout passed every check of the sign-off command in both configurations in run
S25 (``make signoff SIGNOFF_ARGS=--record`` from a clean checkout), and every own check of the
project. Its release runs S26 (950 MHz) and S27 (850 MHz) passed with the release bars. For the
chip:

- The least hold of the block is +9.8 ps at FF, from the slot calendar into the arrival
  predictor (runs/release_figures.rst); the least setup at 950 MHz is +25.2 ps at SS, from
  ``load_tag`` to a landing-buffer clock gate, against the load return's absolute 590 ps budget.
- The input registers stand up to 47.6 ps ahead of the mean clock arrival at SS, against limits
  of 52.6 ps at 950 MHz and 58.8 ps at 850 MHz, so a change of the tree at the chip must keep
  them there.
- The ``scan_en`` tree's latency is 1,953 ps at SS (runs/release_figures.rst); sign-off does not
  time it, because both modes hold it constant. Allow for it between a change of ``scan_en`` and
  the next shift or capture edge.

Earlier releases' items below still hold unless release 2.0 changes them.

For release 1.3:

Release 1.3 was signed off in run S19 (``make signoff SIGNOFF_ARGS=--record`` from a clean
checkout, both configurations) and in the release run S20 of the ECO's configuration. For the
chip, beyond the items of release 1.2 below:

- The abstract's pins ``ahb_haddr[0]`` and ``ahb_hsize[1]`` now carry their own wire's end, as
  every connected M6 input does (see Changes in release 1.3).
- A sequence of narrow writes to ``LATENCY`` reaches the core one write at a time. Write the word
  in one transfer to change every class at once.

For release 1.2:

Run S13 (``make signoff SIGNOFF_ARGS=--record`` from a clean checkout) passed every check of the
sign-off command, the locked limits compared, and every check of the project's own. The release
run S14 passed with the release bars, the locked limits and the record compared. The pending list
is empty. What you should still know:

- The models are corrected to the block at their inputs' zero-slew entries, by whole tables, so
  their slope against the slews is the model writer's; the model check shows the result at the
  slews of the constraints' driver.
- The least hold of the block is +9.6 ps at FF, at the input ``scan_in[3]``
  (runs/release_figures.rst at commit 079f06d).
- The input registers stand up to 47.0 ps ahead of the mean clock arrival, against a limit of
  58.8 ps, so a change of the tree at the chip must keep them there.
- The static drop rests on the feed points and the placement rule stated above and on the memory
  power that sign-off charges. It is an estimate.
- The ``scan_en`` tree is not timed by sign-off, because both modes hold it constant. Its slews are
  repaired in the flow and checked by sign-off's electrical check, and its latency is in
  runs/release_figures.rst at commit 079f06d.
- The abstract carries no antenna values, and the two-copy trial was not written to GDS or run
  through a DRC deck (runs/abstract_trial.rst). This router reaches a pin even under a whole-die
  obstruction (run T0), so the trial does not show that the open bands serve a router that keeps
  out of every obstruction.
