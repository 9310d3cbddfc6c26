Placement plan at 950 MHz
=========================

The 950 MHz grade takes 124 ps from every core path. Release 1.3 kept 51.4 ps of setup at 850 MHz
(run S19), so its layout would miss by about 73 ps. The runs below built the merged sources at
1.052 ns with the flow as it stood, read the worst paths by class at each stage, and then changed
the flow only where a class called for it. ``make path-classes`` gives the classes (worst setup
slack at SS of the paths into each group of ends), and the flow's stage reports give the rest.

Classes as the flow stood
-------------------------

Run G1 built the layout at 1.052 ns with RVT and LVT only, the die still sized from the
synthesized area. Synthesis estimated a miss of 53 ps on 58,056 cells. At placement, with ideal
clocks, the worst class was the ready window's broadcast cone:

.. list-table:: Run G1, worst ends at placement (SS, placement wires, ideal clocks)
   :header-rows: 1

   * - ends
     - class
     - worst (ps)
   * - ``u_ready_window.broadcast_write_start``, 13 bits
     - broadcast cone
     - -77.5
   * - ``u_ready_window.broadcast_start``, 11 bits
     - broadcast cone
     - -68.6
   * - ``u_ready_window.entry_valid``, 11 bits
     - ready window entries
     - -22.4
   * - ``u_intake.pair_free_count``, 2 bits
     - intake credits
     - -20.8

``broadcast_start`` and ``broadcast_write_start`` load in the same cycle from the same pick, and
the next pick reads them again through ``merged_start``, so one worst path ends where the next
starts. Clocking those registers later would take the time from their successors, so useful
skew gains nothing for this class. Repair after the clock tree closed it without SLVT (the
broadcast cone was not among the routed misses). What stayed was a port class:

.. code-block:: text

   590.00 1002.76 v input external delay        (load_tag[4], the load return budget)
   ...    1198.57   data arrival at u_landing_buffer.g_entry[8].u_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
   219.21 1271.21   clock network delay          (the gate sits 193 ps above the mean register arrival)
   -69.06 1167.14   library setup time
   -31.42           slack at global route

The load return keeps the specification's absolute budget of 590 ps, the landing buffer's 32 entry
gates decode ``load_tag`` and ``load_valid``, and each gate is clocked early because it drives an
entry's 128 data registers. The RVT gate's enable setup is 69 ps (LVT 41 ps, SLVT 34 ps at the
smallest slew). Routing gave -11.4 ps and the repair stage could not mend it (-14.8 ps, 20 ends, all
landing-buffer gates), because clock gates are barred from repair and the decode was already at
LVT.

Plan
----

.. list-table::
   :header-rows: 1

   * - class
     - cause
     - fix
     - figure
   * - ready window broadcast cone
     - the path from the broadcast registers through ``merged_start`` and the pick to the next
       broadcast, under ideal clocks
     - none beyond repair: after the tree it closes with RVT and LVT and gains from SLVT swaps on
       the paths that still miss
     - G1 -77.5 ps placed; G5 +14.6 ps after the tree, +25.3 ps routed
   * - booking loop (slot calendar)
     - the slot pick of lane 1 after lane 0
     - none; it keeps room at every stage
     - G5 +26.6 ps placed, +44.8 ps routed
   * - macro to crossbar
     - register file read into the operand stage
     - none
     - G5 +694.6 ps routed
   * - load return to the landing buffer's gates
     - absolute 590 ps budget, early gate clock, 69 ps RVT gate setup
     - SLVT on the tag decode, by repair after the tree
     - G1 -14.8 ps at the repair stage; G5 +18.4 ps routed
   * - outline
     - the die was sized from the synthesized area, which grew by 2.0% (9,853.6 to 10,048.0 um2)
     - the die is fixed to the slot, 223.992 x 149.310 um, so the pins stay where release 1.3 has
       them
     - G3 225.180 x 150.120 um with moved pins; G4 and G5 pins.csv byte for byte release 1.3's

No path called for an RTL change, so the RTL is release 1.3's merged sources and the architecture
is unchanged. No clock work was added: the tree, its leads and the port register limits are those
of release 1.3. The flow's routing floor is unchanged: detailed routing starts only when the
worst setup slack at SS after global routing is above -40 ps (``route_setup_floor``), and every
run above routed within it.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed (ps)
     - after the tree (ps)
     - routed (ps)
     - repair stage (ps)
     - SLVT cells
   * - G1
     - flow as it stood, RVT and LVT
     - -77.5
     - -18.0
     - -11.4
     - -14.8 (stage failed)
     - 0
   * - G3
     - SLVT loaded in the layout
     - -22.0
     - +21.5
     - +23.3
     - +23.6
     - 6,146
   * - G4
     - die fixed to the slot
     - -39.8
     - +11.7
     - +25.6
     - +19.0
     - 7,038 (10.1%)
   * - G5
     - SLVT barred at placement
     - -47.4
     - +6.5
     - +12.6
     - +19.0
     - 6,186 (8.8%)

Run G2 synthesized with SLVT as well: 12.0% of the synthesized cells were SLVT (6,844) and the
estimated miss fell from 53 to 31 ps. It was not taken, because synthesis places SLVT by its own
estimate of the wires, not at the ends that miss in the layout.

In run G4, 95% of the SLVT cells lay on paths that kept 50 ps or more at the end (``make
vt-report``): the placer's repair had swapped them under ideal clocks. Barring SLVT at placement
(run G5) left 852 fewer SLVT cells, and 1,312 of them now lie on paths with 25 to 50 ps. Sign-off
read +24.8 ps of setup at SS and +10.2 ps of hold at FF on G4 (run S23) and +21.1 ps and +10.7 ps on
G5 (run G7), so G5 is the release layout.

What was not tried: an LVT or SLVT clock gate for the landing buffer, which the RTL instantiates
as RVT, and power recovery of the SLVT cells that kept room at the end.
