C1 to C5: hold buffers by endpoint and cause
=============================================

Run R3 placed 7,387 hold buffers, a tenth of its cells. The clock tree stage now writes the hold
misses at FF before the first repair, after setup repair and after hold repair
(``reports/4_cts_hold_causes_*.txt``, written by ``flow/hold_causes.tcl``). In runs R3 (H0) to C6
the script passed its 5 ps margin to the timer in seconds where the timer takes picoseconds, so
the counts below are of endpoints with negative hold slack, and the slack wanted is what each
needed to reach +5 ps. From commit 27e9015 on it counts every endpoint below the margin. On the
tree of C6, rebuilt with that script (run C7, the same database byte for byte), 931 endpoints are
below 5 ps (903 at ports, 28 shift paths), against the 756 below 0 ps in the table. Each endpoint
is filed by what it serves (an input or output port by interface, a memory pin, a register by
unit, a crossing) and by cause: a port budget where the path starts or ends at a port, memory
hold at a memory pin, clock skew where the capture clock arrives more than 10 ps after the launch
clock, and a short path otherwise. The figures below are from placement parasitics with the tree
built, at FF unless noted. R3's breakdown came from its own placement, taken through the clock
tree stage of that time up to its first repair (run H0).

Causes
------

.. list-table:: Negative hold slack at FF after the tree is built, endpoints and the slack wanted in all
   :header-rows: 1

   * - run
     - port budget
     - memory hold
     - clock skew
     - hold buffers placed
   * - R3
     - 917, 23.8 ns
     - 419, 7.9 ns
     - 416, 3.5 ns
     - 7,387
   * - C1
     - 1,000, 17.9 ns
     - 383, 6.7 ns
     - 315, 3.3 ns
     - 7,449
   * - C2
     - 805, 20.4 ns
     - 0
     - 11, 0.1 ns
     - 3,616
   * - C3
     - 805, 20.4 ns
     - 0
     - 11, 0.1 ns
     - 3,622
   * - C5
     - 746, 8.7 ns
     - 0
     - 10, 0.1 ns
     - 2,713
   * - C6, S2
     - 746, 8.7 ns
     - 0
     - 10, 0.1 ns
     - 2,683

Scan shift paths. Every miss filed as clock skew ends on a scan input (``SI``). The chains were
stitched by location before the tree existed, so neighbours in a chain often sat on different
leaf nets, up to 50 ps apart, and a shift path has no logic to absorb that. The clock tree stage
now orders each chain after the tree is built (``order_chains_by_clock`` in
``flow/scan_stitch.tcl``): the flops of a chain keep their chain, are grouped by leaf clock net,
and the groups run from the latest clocked to the earliest, so that each shift path launches no
earlier than it captures. On R3's routed layout the same step left 2 hold misses and took out
2,772 hold buffers that served only shift paths (run H1). The chains' wire grows by the jumps between
groups, and routing still found no overflow. The first version of the step also moved the input
of the first buffer behind a chain's old last flop to its new last flop, and where placement had
made that buffer drive logic too, the logic took the wrong flop's value. Sign-off's equivalence
check of the first closing attempt, on C5's layout, found 1,003 registers and two memory inputs
that differ, and the equivalence checker rejected C5's final netlist. From C6 on, only the buffers
that drive nothing but the path to ``scan_out`` move, and the checker accepts the final netlist.

Memory hold. The memories need 50 ps of input hold, and in R3 their clocks arrived about 30 ps
after the gated registers that write them, because each memory's buffer was fed like the nearest
ungated leaf buffer. Feeding it one stage further up (C1) was not enough. From C2 on, each memory's
buffer is fed from the net at the input of the clock gate of the registers that write it, so the
memory clock arrives ahead of those registers, and no memory pin misses hold. The memories' read
paths gain the same time. Setup into the memories still meets, the worst setup path of run C3
being register to register (+36.8 ps at SS in sign-off).

Port budgets. An input's minimum delay is 0 from the register nearest the mean clock arrival.
The hold check takes that register's early arrival and the port register's late one, and the two
clock paths share only the root, so the 5% derates cost about a tenth of the latency (34 ps at SS
on a 340 ps tree, 20 ps at FF). With the library hold time and the 8 ps uncertainty, an input
needed up to 36 ps at FF on top of its port buffer in R3. Two further causes added to that: the
pass-through input registers sat at the south edge about 25 ps behind the mean, and the rename
registers are behind a clock gate. The tree builder now takes a latency on the clock pins of the
input registers and builds it as skew: 25 ps asked of the rename and pass-through registers in C1,
40 ps of those and the load return's in C2 and C3, and in C5 60 ps of the rename and pass-through
registers and 30 ps of the load return's, which writes the whole landing buffer, a third of the
registers, and would otherwise pull the mean with it. The wanted slack fell from 23.8 to 8.7 ns.
Asking more of the load return in C2 had moved the mean earlier and left the pass-through inputs
worse than in C1. The inputs that still miss (470 pass-through, 237 rename and 27 load return bits
at FF, by 6 to 7 ps on average) keep about two hold buffers each.

Port buffers. The data ports are buffered at placement from C1 on (``flow/place.tcl``), after the
chains are stitched and before the high-fanout repair, so the port buffers are placed with the
rest and setup repair sees them. The pass-through buffers join the fence of their flop stage, as
before. Placement now reports the port paths: setup at placement was -25.4 ps at SS in C1, all of
it repaired in the clock tree stage.

Where the buffers go
--------------------

In the closing run S2 (the layout of C6), the clock tree stage's hold repair placed 1,517 buffers
and the repair on global routes 1,166, of which 1,164 pad 2,262 endpoints that meet hold by too
little for the coupling and variation that detailed routing adds (RSZ-9495). Those are the router's own reserve under a tree with skew on purpose. They leave
FF hold at +9.1 ps after detailed routing, and at +5.6 ps in sign-off, where the 5 ps margin alone
would leave about +1 ps after routing. They stay, because hold at FF must not fall below the
+5.2 ps of run S1.

.. list-table:: Cells of the final layout by kind (``make cell-count``)
   :header-rows: 1

   * - kind
     - R3
     - C3
     - S2
   * - hold buffers
     - 7,387
     - 3,622
     - 2,683
   * - port buffers
     - 2,090
     - 2,096
     - 2,096
   * - clock tree buffers and inverters
     - 2,377
     - 2,725
     - 2,473
   * - cells without macros, taps, decap and filler
     - 73,201
     - 70,279
     - 68,855

Not checked: the breakdown is at FF only after the tree. At SS, 78 inputs still miss in C5
(``reports/4_cts_hold_causes_setup_slow.txt``). Hold after routing is judged by sign-off.
