Where the power goes, and what release 1.2 recovers
===================================================

Sign-off's power check runs the bench's workload (``+test=workload``, 1,664 ns) on the final
netlist at TT, annotates every pin with the activity of that run, and adds the specification's
power for each memory to what the memory models give. ``scripts/power_split.py`` (``make
power-split``) splits its instance table into cell groups by name and master, with the same rules
as ``make cell-count``, and traces each register's clock pin back to a clock gate or a clock port.
A register's clock pin power is part of its own internal power. The script fails unless its groups
add up to the run's ``power_mw`` within 0.01 mW. runs/power_split_s6.rst is its output for
release 1.1 (run S6), and runs/power_split.rst at commit 079f06d for release 1.2 (run S14, the same layout as S12);
the file now holds release 2.0's split.

The memories draw 82.7 mW of the block's 104.1 mW in S6, 44.0 mW of that from the specification's
figures, and their share does not change with the layout. The logic draws the other 21.37 mW.

.. list-table:: Logic power by group in mW, release 1.1 (S6) and release 1.2 (K23)
   :header-rows: 1

   * - group
     - cells, S6
     - mW, S6
     - cells, K23
     - mW, K23
     - change (mW)
   * - clock tree buffers and inverters
     - 2,800
     - 4.316
     - 2,463
     - 3.715
     - -0.601
   * - clock gates
     - 350
     - 0.169
     - 350
     - 0.171
     - +0.002
   * - registers behind a clock gate
     - 12,744
     - 4.827
     - 12,744
     - 4.815
     - -0.012
   * - registers on the free clock
     - 2,399
     - 3.814
     - 2,399
     - 3.765
     - -0.049
   * - hold buffers
     - 2,617
     - 0.914
     - 1,561
     - 0.424
     - -0.490
   * - port buffers
     - 2,112
     - 1.525
     - 2,112
     - 1.525
     - 0.000
   * - repair buffers and inverters
     - 4,902
     - 2.257
     - 5,294
     - 2.259
     - +0.002
   * - combinational cells
     - 40,831
     - 3.549
     - 40,905
     - 3.657
     - +0.108
   * - logic
     - 68,755
     - 21.370
     - 67,828
     - 20.330
     - -1.040

The logic power falls by 4.9%, and misses the 20.3 mW asked by 0.03 mW. The layout of K21 gave
20.22 mW (5.4% less), but its pass-through registers stood 66.1 ps ahead of the mean clock arrival
in sign-off (run S9), over the limit of 58.8 ps. K22 and K23 give the leaf nets of those registers
one more buffer. With a BUFx4 (K22) they move about 29 ps and their inputs need 556 more hold
buffers (20.43 mW). With a BUFx12 (K23) they move about 19 ps, more than the 14 ps that release 1.1's 52.6 ps needs, and their
inputs need 158 more hold buffers, while the 23 larger buffers draw 0.07 mW more on the clock. Leakage is 0.03 mW of the logic at TT, so
the logic power is internal power (11.6 mW in S6) and switching power (9.7 mW), and the largest
parts are the registers' clock pins, the tree and the wires.

Savings by cause
----------------

Runs K13 and K15 to K23 went to GDS, and sign-off's power check alone ran on K13, K17 to K19 and
K21 to K23.
Each row adds its change to the one above.

.. list-table:: Logic power of the runs in mW
   :header-rows: 1

   * - run
     - change
     - hold buffers
     - logic
   * - S6
     - release 1.1
     - 2,617
     - 21.370
   * - K13
     - shorter clock tree (runs/clock_insertion.rst)
     - 2,741
     - 20.548
   * - K17
     - scan inputs' port buffers fixed too, and the routed layout's repair mends only the hold misses
     - 2,212
     - 20.517
   * - K18
     - the repair on the global routes mends only the hold misses too
     - 1,143
     - 20.260
   * - K19
     - sized-up registers returned to the smallest size, and the routed repair aims 2 ps further
     - 1,021
     - 20.110
   * - K21
     - the routed repair judges slews 5% under the limit, takes its port reference register from the
       extracted wires and aims at 12 ps
     - 1,403
     - 20.219
   * - K22
     - leaf nets of input registers more than 50 ps ahead of the mean get one more buffer, a BUFx4
     - 1,959
     - 20.432
   * - K23
     - the same with a BUFx12 (the layout of release 1.2)
     - 1,561
     - 20.330

The tree. The new tree has 337 fewer cells and one level fewer, and its power falls by 0.601 mW,
most of it internal power of the buffers.

Hold buffers. The hold repair on the global routes padded 1,169 ends that met its 8 ps margin
narrowly, against coupling still to come, and the routed layout's repair padded 1,042 more while
it mended 48 ends that missed (K15). Both now mend only the ends that miss. The routed repair
aims at 12 ps, and it now reads the extracted wires before the constraints, so that the port
budgets count from the routed clock arrival as sign-off's do. Sign-off then reads +8.5 ps at FF
(K21), where the layout of K19 gave +4.9 ps (run S8). That took 382 hold buffers more (0.10 mW). Before the hold repair of the clock
tree stage, its causes table lists 540 ends below the margin (5,465 ps wanted in all) against 906
in release 1.1 (7,594 ps), because the landing buffer no longer leads and the tree is shorter.
The hold buffers lose 0.490 mW in all. Part of it is not saved but moved: a padding buffer drove the wire
to its end, and without it the driver does, so the combinational cells gain about 0.39 mW of
switching power between K17 and K18, and the net saving is about 0.26 mW there.

Register sizes. Setup repair had sized up 1,716 registers, most of them to SDFHx2. On the global
routes, 1,579 of them go back to SDFHx1 where both their data input and their output keep 45 ps of
setup slack, which saves 0.10 mW (K18 to K19). The pass-through's registers drew 2.8 uW each at
SDFHx2 and 1.9 uW at SDFHx1 in K13.

Not recovered
-------------

The 5% target stays open with 20.33 mW as its best figure on a layout that sign-off passes. Three
recoveries were made and kept (the tree, hold repair without padding, register sizes), and K21
reached 20.22 mW with them. What limits the rest is the port skew limit at the pass-through, whose
registers now take a later clock and more hold buffers.

Run K25 tried a fourth correction of those registers' clock. The 23 leaf nets of the 544 early
pass-through registers all hang below one net of the tree, so K25 gave that net one buffer instead
of one buffer a leaf net (runs/clock_insertion.rst). Sign-off's power check alone on its build gave
20.265 mW of logic: the tree 0.121 mW less than release 1.2, the hold buffers 0.058 mW more (1,682,
121 more), the rest within 0.02 mW. The same layout, in the flow's own timing, had a mean clock
arrival 2.3 ps later than release 1.2's and 12.6 ps less setup slack at the ECO stage's input,
and its global route overflowed by one track, so it was not taken (runs/clock_insertion.rst).

Registers on the free clock draw 3.77 mW, and 1,088 of the 2,399 are the pass-through's, 2.38 mW,
which load every cycle by the specification. The ready window (528 registers, 0.57 mW), the slot
calendar (336, 0.36 mW) and the intake (197, 0.21 mW) have registers with enables that the RTL
does not put behind a clock gate. Gating them needs an RTL change, and release 1.2 keeps the RTL of
dbab8ab, so they were left as they are. Swapping LVT cells for RVT cells was not tried, because
the whole logic leaks 0.03 mW at TT. The router's own power recovery, run on the global routes in K16,
resized one cell and was left out. The repair buffers (2.28 mW) and port buffers (1.51 mW) were not reduced.

Cells by kind
-------------

From ``make cell-count`` on the final DEFs of S6 and K23. Every cell kept from synthesis counts as
a synthesized cell, whatever its size or flavour.

.. list-table:: Placed cells without macros, taps, decoupling and filler cells
   :header-rows: 1

   * - kind
     - release 1.1 (S6)
     - release 1.2 (K23)
   * - synthesized cells kept
     - 54,333
     - 54,564
   * - hold buffers
     - 2,617
     - 1,561
   * - port buffers
     - 2,112
     - 2,112
   * - clock tree buffers and inverters
     - 2,800
     - 2,463
   * - repair buffers and inverters
     - 4,902
     - 5,294
   * - remapped and cloned gates
     - 1,731
     - 1,574
   * - tie cells
     - 260
     - 260
   * - all
     - 68,755
     - 67,828

The power figures of K13, K17 to K19 and K21 to K23 are sign-off's own power check run alone on each build.
They rest on the memory models and the specification's memory power, so they are estimates, as
sign-off notes.
