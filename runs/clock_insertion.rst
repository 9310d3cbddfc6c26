K1 to K5: where the longer core clock tree of release 1.1 comes from
=====================================================================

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
