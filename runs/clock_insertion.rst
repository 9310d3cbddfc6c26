K1 to K24: where the longer core clock tree of release 1.1 comes from
======================================================================

The ``core_clk`` insertion delay at SS, as sign-off measures it, rose from 315.4 ps in release 1.0
(run S2) to 365.4 ps in release 1.1 (runs S4 to S6), and ``fabric_clk``'s rose too. Runs K1 to K5
took commits of both releases through the clock tree stage (``make cts``, four threads), each with
one change, and compare the tree builder's own report of the tree in ``build/flow/logs/cts.log``.
The report gives the latency from the clock port to the registers, before any routing, so its
figures are lower than sign-off's; the comparison is between runs, not with sign-off.

.. list-table:: The tree builder's report, ``core_clk`` and ``fabric_clk``
   :header-rows: 1

   * - run
     - commit and change
     - ``core_clk`` latency (ps)
     - buffers
     - depth
     - ``fabric_clk`` latency (ps)
   * - K1
     - 63fe8cc (release 1.0)
     - 277.1 to 355.3
     - 2,425
     - 5 to 8
     - 154.0 to 158.2
   * - K2
     - 63fe8cc, M6 straps at 5.4 um as in release 1.1
     - 277.1 to 355.3
     - 2,425
     - 5 to 8
     - 154.0 to 158.2
   * - K3
     - 12457a8 (release 1.1's layout), M6 straps at 10.8 um as in release 1.0
     - 323.0 to 391.5
     - 2,742
     - 7 to 9
     - 173.9 to 176.0
   * - S5
     - edd4e02 (release 1.1's layout)
     - 323.0 to 391.5
     - 2,742
     - 7 to 9
     - 173.9 to 176.0
   * - K4
     - 12457a8 without holding the input pins' nets during global placement
     - 280.1 to 354.1
     - 2,481
     - 5 to 8
     - 157.1 to 160.6
   * - K5
     - 12457a8 without holding the port buffers and fixing them after legalization
     - 306.2 to 377.6
     - 2,368
     - 6 to 9
     - 149.5 to 161.0

The halved M6 strap pitch changes nothing in the tree builder's report (K2 and K3 equal K1 and S5). Taking out the
hold on the input pins' nets during global placement alone brings the tree back to release 1.0's
depth and latency (K4), so that hold is what lengthens it. The same run shows why it stays: without
it, 15 ``load_data`` inputs lost their port buffer (the placement stage's own line,
``ports: 982 input port buffers and their pin nets held; without a port buffer: ...
load_data[106] ...``, against 997 and none in S5), which is the fault of release 1.0 that the hold
cures (runs/port_buffers.rst). How the hold changes the placement so that the tree builder needs
two more levels was not traced. Setup slack at SS is +48.3 ps in S4 to S6 against +56.7 ps in S2;
how much of that difference the longer tree takes was not measured. The port budgets, the models
and the stand-alone constraints count from the measured clock arrival, so they follow the tree.

K1 to K5 ran in folders of their own under ``/var/cache`` and are not part of ``make signoff``;
each change was an edit of a scratch checkout and was not committed.

K6 to K24: the cause and the fix
--------------------------------

Runs K6 to K19 started from a scratch checkout of 41473fb (release 1.1's layout) with the same
synthesis and floorplan, and took each change through the clock tree stage, some of them to GDS.
The flow is deterministic at four threads, so a run without a change (the clock tree stage of
41473fb) gave S5's tree exactly.

.. list-table:: The tree builder's report for ``core_clk``, and the hold buffers of the clock tree stage
   :header-rows: 1

   * - run
     - change from release 1.1
     - latency (ps)
     - buffers
     - hold buffers
   * - K6
     - the clock ports' nets taken out of the hold during global placement
     - 323.0 to 391.5
     - 2,742
     - 1,336
   * - K7
     - no net held; the input port buffers put in before global placement and fixed beside their pins
     - 281.7 to 362.2
     - 2,711
     - 2,615
   * - K8
     - K7 with no register asked ahead of the tree
     - 272.9 to 305.0
     - 2,393
     - 3,083
   * - K9
     - K7 with the pass-through and rename registers asked 60 ps ahead, the load return nothing
     - 295.2 to 374.4
     - 2,683
     - 1,342
   * - K10
     - K7 with only the load return asked 30 ps ahead
     - 343.7 to 391.6
     - 2,737
     - 2,572, hold missed by 54 ps at FF
   * - K11
     - K7 with only the pass-through asked 60 ps ahead
     - 302.9 to 375.9
     - 2,727
     - 2,338
   * - K12
     - K7 with only the pass-through asked 45 ps ahead
     - 300.8 to 361.2
     - 2,384
     - 1,903
   * - K13
     - K7 with the pass-through asked 60 ps and the rename 30 ps ahead, the load return nothing
     - 269.0 to 347.7
     - 2,389
     - 975
   * - K14
     - the leads of K13 on release 1.1's placement, input pin nets held
     - 323.2 to 387.1
     - 2,655
     - 1,536
   * - K15 to K19
     - K13 with the scan inputs' port buffers fixed beside their pins too (commit 621b8b8 and the leads of 9bd76df)
     - 266.3 to 346.9
     - 2,389
     - 828

Holding the input pins' nets changes the tree through the whole placement, not through the input
registers. Between K2 (release 1.0's placement) and S5 the 4,096 landing buffer registers behind
``load_*`` keep their place (mean x 173.3 and 173.5 um) and every register moves little (median
2.2 um, 90% within 7.2 um), but the tree builder then reaches every register two levels deeper.
The registers asked 60 ps ahead sit at depth 7 of the tree in S5 against 5 and 6 in K2, so the
builder met the leads through a longer trunk (levels counted from the clock port, clock gates
included). The clock ports' own nets play no part (K6). Fixing each input's port buffer beside its
pin before global placement leaves no long pin net, so none needs to be held, and every input
still has one BUFx2 beside its pin as its only load (K7, 997 inputs, at most 2.28 um from the
pin). How the builder's choice of trunk follows from the small moves was not traced inside it. Its
result is sensitive to them: K11 and K12 ask less than K13 and still build a longer tree.

The leads set the rest. Without any (K8) the tree is 305 ps deep with 32 ps of skew, but hold
repair then needs 3,083 buffers. Asking the load return 30 ps ahead (K10) costs the most: 4,096 of
its 4,129 registers lie behind the landing buffer's 32 entry gates at the east edge, the farthest
from the clock pin on the west edge, so every other register is delayed to let them lead. The
early landing buffer also launches early into the registers that read it, which took about 1,300
hold buffers of their own (K7 against K9). Its inputs need less: with no lead, their hold delay
sits behind the port buffer, where one buffer serves all 32 entries of a bit (152 hold buffers for
the 128 ``load_data`` bits in K19). The pass-through keeps its 60 ps lead, because its fence has no
room for hold buffers (K10 missed hold by 54 ps at FF without it). The rename registers lie beside
the clock pin and take 30 ps. Both changes are needed: the new leads on release 1.1's placement
give release 1.1's tree again (K14).

Runs K15 to K21 went to GDS with the same tree and changed only the stages after it; the power
record (runs/power.rst) gives what they moved. Sign-off then read the ``core_clk`` insertion delay
at 319.6 ps on K21's layout (run S9), but the tree builder had clocked the pass-through's registers
66.1 ps ahead of that mean where 60 ps were asked, over the port skew limit of 58.8 ps::

    fail port_skew/func/SS/core_clk: 0.066097 ns (at most 0.0588), u_passthrough.first_data[292]$_DFF_P_/CLK at 0.2535, mean 0.3196; 276 of 6100 port registers over

Asking the pass-through 45 ps instead (K24) gave a tree of 332.2 to 390.6 ps again, so the leads
stay as they are and the clock tree stage corrects the overshoot after the tree is built. Every leaf
net that clocks an input register more than 50 ps ahead of the mean, in the stage's own timing on
placement wires, gets one more buffer ahead of its loads (23 nets). With a BUFx4 (K22) the input
registers ended at most 37.2 ps from the mean and the mean rose 1.5 ps, in the flow's own timing
of the routed layout; with a BUFx12 (K23) they ended at most 47.5 ps from it and the mean rose
0.3 ps, with 398 fewer hold buffers at the pass-through inputs. K23 is the layout of release 1.2,
and the release figures give sign-off's own clock figures for it.

K25 and K26
-----------

The 23 leaf nets that K23 delays carry the 544 pass-through registers that the tree clocks more than
50 ps ahead, and all of them hang below one net of the tree, ``clknet_3_1_0_core_clk``, whose
loads are six buffers that feed only those leaves. K25 traced the early registers' leaf nets up to
the highest net whose whole fanout lies on them and gave that net one buffer ahead of its loads, of
the size that leaves the registers' lead nearest under 50 ps, in the stage's own timing on placement
wires. The sizes left the lead at 33.9 (BUFx2), 45.3 (BUFx3), 41.9 (BUFx4), 50.8 (BUFx4f), 49.0
(BUFx5), 56.9 (BUFx6f), 52.1 (BUFx8), 56.0 (BUFx10), 54.6 (BUFx12) and 60.1 ps (BUFx12f), not in
the order of their drive, and K25 took the BUFx5. A first pass of the stage with six of these sizes
(BUFx2, BUFx3, BUFx4, BUFx6f, BUFx8 and BUFx12) had taken the BUFx3 at 45.3 ps, so the list was
widened before K25 went on. The tree builder's report was that of K23
(266.3 to 346.9 ps), and the clock tree stage's hold repair put in 1,307 buffers against 1,319.

On the routed layout, in the flow's own timing at SS, the mean arrival at the registers was
324.4 ps against 322.1 ps for the layout of release 1.2, and the input registers stood at most
48.2 ps from it against 47.5 ps. The buffers of the tree's second level were clocked 1.2 to 2.2 ps
later (``clkbuf_2_0__f_core_clk`` 146.9 ps late against 144.7 ps), although nothing above them
changed: the router laid the trunk's wires differently once cells around them had moved. That is
more than the 0.6 ps by which release 1.2 misses the insertion target, in either direction. The
global route overflowed by one track on M3 at the lower edge of the north pass-through fence, which
the route stage refuses; K25 went on to GDS with that check turned off in its scratch checkout.
The ECO stage then found 539 ends under its hold margin against 310 and added 342 hold buffers
against 145, and setup at its input was 24.7 ps against 37.3 ps, on a path inside the ready
window that the change does not touch. K25 saves 0.065 mW of logic power (runs/power.rst) but was
not taken, because its setup and insertion delay came out worse by more than it gains.

K26 took the clock tree stage of commit cdb0b9b, whose correction reads the mean arrival through
the constraints' public ``mean_clock_arrival`` and each register's arrival from its own report,
instead of the constraint helper's internal procedures. Its ``4_cts.def`` is byte for byte that of
S11. K25 and K26 ran in scratch checkouts under ``/var/cache``; K25's change was not committed.
