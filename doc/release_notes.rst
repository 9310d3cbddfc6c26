Release notes
=============

Every release of ``tile_prescheduler`` is a commit from which ``make signoff`` rebuilds the layout
in an empty ``build/`` folder and signs it off with the installed tools. To rebuild an earlier
release, check out its commit in a clean clone and run ``make signoff`` there. The releases are
listed newest first.

Release 2.0
-----------

Release 2.0 adds a 950 MHz grade (``core_clk`` period 1.052 ns at SS 0.63 V 100 C) in release
1.3's outline and pins. The byte-lane register writes, an ECO in release 1.3, now stand in the
sources, and the layout is built anew from them. That one final layout is signed off at both
grades, 950 MHz and 850 MHz. Three behaviours at the ports differ from release 1.3's: a late-fill
hold no longer moves the calendar where it meets an intake credit limit, ``STATUS.CURRENT`` reads
1 only once the core holds ``LATENCY``, and the sticky bits are set by every event past a count of
65,535 (doc/integration.rst, Changes in release 2.0). The figures are in the README's targets
table, from run S25 (``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of a29109b:
SIGNOFF PASS in both configurations). How the 950 MHz layout was planned and closed is in
runs/plan_950.rst, and the repairs in runs/port_repairs.rst. Release 2.0 is commit 239fb67. Its
release runs, ``signoff run CONFIG --release`` on S25's layout with each configuration in its own
folder, are S26 at 950 MHz and S27 at 850 MHz, and both ended SIGNOFF PASS.

In release 2.0, ``make ci`` checks the grade files, runs the model's unit tests and the reset
check, runs the sign-off command with the 950 MHz configuration on the lock, the design, the
bench, coverage, mutants and the planted faults, and places the design at 950 MHz for the early
run and the equivalence proof (run CI18, 6.8 minutes beside a sign-off run).

Release 1.3
-----------

Release 1.3, commit 079f06d, is release 1.2's layout with one functional ECO, byte-lane register
writes (``eco/byte_writes``, runs/eco_byte_writes.rst). Release 1.2's RTL, bench, cases, model,
constraints and flow stay as they were (the RTL frozen at dbab8ab), so the same checkout still
builds release 1.2 and signs it off. The ECO's RTL, bench, case and model changes are patches that
make applies to a copy. To rebuild release 1.3, run ``git checkout 079f06d`` and ``make signoff``.
Make rebuilds release 1.2's layout and signs it off, then builds the ECO on it and signs that off
with the ECO's configuration (``make eco-signoff``). The ECO's other targets are ``make
eco-source``, ``make eco-synth``, ``make eco-layout``, ``make eco-views`` and ``make eco-picture``.

The RTL, the reference model and the testbench were complete at full size, and the bench matched
the model cycle for cycle in all of its runs. The block was **signed off** by the sign-off command
and released as **release 1.3** on these runs:

- Run S19, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 31cc2bf with an
  empty ``build/``, rebuilt release 1.2's layout (its ``6_final.def`` byte for byte that of S13)
  and signed it off with SIGNOFF PASS (29 passed), and every own check of that layout passed. It
  then built the ECO on it (the final DEF byte for byte that of run EB9) and signed that off with
  the ECO's configuration, SIGNOFF PASS (31 passed, the lock check and 7 planted faults among
  them). Every own check of the ECO's layout passed but the power split, whose call in the Makefile
  split its run name and stopped at the argument parser, so ``make signoff`` exited 2 after 112
  minutes. Commit 72bc302 quotes the name, and the same power split run by hand on S19's reports
  passed (logic 20.328 mW). runs/signoff.csv holds S19's figures of both configurations.
- Run S20, the release run ``signoff run signoff/tile_prescheduler_byte_writes.toml --release
  -j 8`` on a checkout of 079f06d with a copy of S19's build in its own folder, ended SIGNOFF PASS
  (32 passed) with the release bars, the locked limits (0 of 17 locked files changed), the record
  (18 of 18) and all 8 planted faults, in 46 minutes. Its figures equal S19's.
- Run S22, ``make eco-signoff`` at commit 14398ae in S19's checkout and build, repeated the ECO
  stage (the same final DEF), its views, its sign-off (SIGNOFF PASS, 32 passed) and every own check
  of the ECO's layout, the power split included, and exited 0 after 46 minutes.

``signoff/pending`` was empty. The commits from 31cc2bf to 079f06d change documents and records,
the Makefile's call of the ECO's power split, and add an eighth planted fault. Commit c489dab drops
an unused procedure of the ECO stage, whose rerun (run EB10) gave EB9's final DEF byte for byte.
After 079f06d, commits change documents and records, the Makefile's two power split calls, now
built from one command, and the ECO stage's hold padding, which now times the result of its last
pass. That stage's rerun (run EB11) gave EB9's final DEF and netlist byte for byte.

In release 1.3, ``make ci`` also applies the ECO's patches to a copy, runs the patched model's unit
tests and the reset check of the patched RTL, and runs the sign-off command on the ECO's
configuration for the lock, the design, the bench, coverage, mutants and the planted faults. It
took 11 minutes in run CI11. Run CI12, ``.ci/run`` on a fresh clone of 079f06d with an empty
environment and HOME, passed in 11.3 minutes.

Release 1.3's views are the same set as release 1.2's, written from the ECO's layout by ``make
eco-views`` into ``build/eco/byte_writes/flow/views``. At commit 079f06d its abstract is committed
as ``views/byte_writes/tile_prescheduler.lef``, and its pin order is
``views/tile_prescheduler.pins.csv`` unchanged.

Closed in release 1.3
~~~~~~~~~~~~~~~~~~~~~

Writes of 8 and 16 bits to ``CONTROL``, ``LATENCY`` and ``STATUS`` change only the bytes of their
active lanes, and a W1C clears only its lanes' bits. An illegal size or alignment is answered OKAY
and writes nothing, and ``ID`` reads 0x4D495132 (the interface notes, Registers). The change is an
ECO on release 1.2's final database (``eco/byte_writes/layout.tcl``, ``make eco-layout``). It adds
74 cells beside the AHB registers and changes 32 reset gates in place to their inverse. No cell is
moved or removed, and the ``core_clk`` tree is untouched. Its sign-off configuration
``signoff/tile_prescheduler_byte_writes.toml`` includes the same locked limits, compares the
netlist with the resynthesized patched RTL and the layout with release 1.2's under ``[frozen]``,
and holds the ECO's own targets as goals. Eight faults planted in the lane logic and its resets
each fail the patched bench. The path from the first script to this layout is in
runs/eco_byte_writes.rst (runs EB1 to EB11).

Open in release 1.3
~~~~~~~~~~~~~~~~~~~

The abstract's two newly connected M6 pins, ``ahb_haddr[0]`` and ``ahb_hsize[1]``, carry the 13 nm
end of their own wire past the pin, as every connected M6 input does. The LEF's pin shapes of those
two pins are therefore not byte for byte release 1.2's, though their rectangles at the die edge
are. The W1C-against-report case of the bench asks for at least one interrupt while the writes
run, not one for each report. The team's equivalence checker did not decide the ECO's final
netlist against the patched RTL's reference (run Q1: INCONCLUSIVE, exit 2, after 13 minutes, and
again after 8 with release 1.2's synthesis hints), where it proves release 1.2's final netlist in
half a minute. The sign-off command's ``equiv`` and ``rtl`` checks prove the ECO's netlist, and its
gate-level bench runs pass. What stays open from release 1.2 is listed under Release 1.2 and holds
for release 1.3 as well.

Targets of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

The figures below come from S19's reports, which S20's equal, unless a row names another run.

.. list-table:: Targets of the specification
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - core clock, SS 0.63 V 100 C
     - 850 MHz (1,176 ps), 35 ps setup uncertainty, 5% OCV
     - setup +51.4 ps at SS, extracted
     - S19
   * - hold, SS and FF, 8 ps uncertainty
     - no negative slack
     - +9.6 ps at FF (``scan_in[3]``), +29.2 ps at SS
     - S19
   * - fabric clock and scan shift
     - 500 MHz, and 100 MHz on both clock ports
     - met (shift setup +985.7 ps at SS)
     - S19
   * - port registers
     - within 5% of the period of the mean clock arrival
     - 47.0 ps (limit 58.8 ps)
     - S19
   * - booking loop
     - one cycle
     - +127.2 ps, placed
     - R1-48
   * - sustained rate
     - 2 micro-ops slotted per cycle
     - 2.000
     - bench ``+test=workload``, S19
   * - operand latency
     - at most 6 cycles from slot issue
     - 5 cycles, every MOPA of every run
     - bench, S19
   * - size
     - about 48,000 instances
     - 67,902 placed cells and 12 macros (release 1.2: 67,828, from 56,453 synthesized cells)
     - S19
   * - outline
     - 1.5:1, long edges north and south, 52% utilization at the start, at most 33,500 um2
     - die 223.992 x 149.310 um (1.5002, 33,444.2 um2), core 219.672 x 144.990 um, 51.95% at the
       floorplan and 55.5% when routed
     - S19
   * - IR drop
     - at most 3% per rail, estimate on the stated macro power
     - VDD 1.35% (9.5 mV), VSS 1.88% (13.2 mV) (estimates)
     - S19
   * - power
     - estimate on a workload
     - 103.1 mW at TT, 82.7 mW of it in the memories and 20.33 mW in the logic
     - S19
   * - SLVT share
     - at most 25% of instances
     - 0% (LVT and RVT only)
     - S19
   * - withdrawn macro
     - no ``fakeram_256x128``
     - none in the synthesized and final netlists, the DEF or the GDS
     - S19
   * - scan
     - full scan, 16 chains, every chain shifts
     - 15,147 flops in 15 core chains and 1 fabric chain, and all 16 shift in the final netlist
     - S19, ``make scan-sim``
   * - coverage and mutants
     - 90% of lines and branches, 26 of 30 and 14 of 20 mutants
     - 99.76% and 99.64%, 29 of 30 and 19 of 20
     - S19
   * - DRC, LVS
     - no class of error beyond a stock block's
     - LVS passes, and no marker lies outside the stock rules
     - S19
   * - timing models
     - within 1 ps of the block at every port group, SS and FF
     - at most 1.0 ps above the block at every port group, SS and FF (FF rename setup 335.8 ps in
       the model, 335.7 ps in the block), with 2 of 4,004 input tables a corner raised to the
       block's margins (release 1.2: 2 of 3,984)
     - S19, ``make model-check``

.. list-table:: Targets of release 1.3's ECO (run S19), against release 1.2 (S14)
   :header-rows: 1

   * - target
     - aim
     - release 1.3
     - met
   * - cells moved
     - none, and every removed cell named
     - 0 moved, 0 removed (fill aside)
     - yes
   * - cells added
     - at most 150
     - 74 (fill aside), and 32 changed in master
     - yes
   * - nets rerouted
     - at most 400
     - 210
     - yes
   * - sign-off in ``func`` and ``shift``, ``equiv`` against the resynthesized patched RTL, ``rtl``
       against the patched RTL
     - SIGNOFF PASS
     - SIGNOFF PASS in S19 (31 passed)
     - yes
   * - FF hold and SS setup
     - +8 ps and +40 ps or more
     - +9.6 ps (``scan_in[3]``) and +51.4 ps
     - yes
   * - IR drop, same feed points
     - each rail at most 3%
     - VDD 1.35% (9.5 mV), VSS 1.88% (13.2 mV) (estimates), the same 140 and 147 feed points
     - yes
   * - ``core_clk`` tree
     - cells, places and sinks unchanged, and insertion delay and skew at SS within 1 ps of
       320.6 ps and 77.5 ps
     - unchanged under ``[frozen]``, 320.6 ps and 77.5 ps
     - yes
   * - pins
     - ``views/tile_prescheduler.pins.csv`` and the LEF's pin shapes unchanged
     - the pin order file and every pin rectangle at the die edge unchanged, and the two newly
       connected M6 pins gain their own wire's 13 nm end in the LEF
     - the pin order and rectangles yes, the LEF's shapes of those two pins no
   * - timing models
     - ``make model-check`` passes, with arcs at the newly read inputs
     - passes at every port group at SS and FF, with setup and hold arcs at ``ahb_hsize[2:0]`` and
       ``ahb_haddr[1:0]``
     - yes (S19)
   * - abstract
     - ``make abstract-trial`` passes
     - passes
     - yes (S19)
   * - scan
     - every new register a scan flop in the ``fabric_clk`` chain, and all 16 chains shift
     - 4 lane registers in chain 15 (218 flops), and 16 of 16 chains shift
     - yes (S19, ``make scan-sim``)
   * - the change's own tests
     - faults planted in the change each fail the bench
     - 8 of 8 caught, and the patched bench's 12 runs pass
     - yes (S19, S21)

Release 1.2
-----------

Release 1.2, commit 2996042, has a shorter ``core_clk`` tree and less logic power than release
1.1, and timing models corrected where the model writer leaves paths out. Run S13, ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout of cdb0b9b, built it, and run S14 is its release run.
It was first named at c9ff8f5 from runs S11 and S12 on the same layout. The RTL is frozen at
dbab8ab. To rebuild release 1.2, run ``git checkout 2996042`` and ``make signoff``.

Its final layout, pictured by run S11 (``make picture``), has the payload queue macros in the west
band, the pass-through channel's M5 and M7 wires from the south to the north edge, and the tile
bank pairs face to face in the east band. Run S13 rebuilt the same ``6_final.def`` byte for byte,
and release 1.3 keeps it with 74 more cells in the west corner.

Closed in release 1.2
~~~~~~~~~~~~~~~~~~~~~

The longer ``core_clk`` tree of release 1.1 is traced to the input pins' nets held during global
placement and to the load return's 30 ps clock lead (runs K6 to K24, runs/clock_insertion.rst).
The port buffers are now fixed beside their pins before global placement, the load return is asked
no lead and the rename link 30 ps, and leaf nets that the tree clocks too far ahead get one more
buffer. ``scripts/power_split.py`` (``make power-split``) splits a sign-off run's power by cell
group (runs/power_split_s6.rst, and runs/power_split.rst at commit 079f06d). The hold repair mends only the ends that
miss, setup repair's sized-up registers go back to the smallest size where they keep 45 ps, and the
routed repair counts port budgets from the routed clock arrival as sign-off does (runs/power.rst).
``make abstract-trial`` passed on the released abstract (run T4). The model check's miss of S11 at
the rename inputs is traced to the model writer, which leaves out paths from one output of a cell
into another output of the same cell, here a full adder's carry into its sum (run M1). ``make
views`` now raises each input table of the models that lies under the block's own margin, 2 of
3,984 a corner in this layout, and ``make model-check`` passes at every port group at SS and FF
(runs M2 and S13, runs/views_model.rst).

Open in release 1.2, and still open in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These items are open, or pass with little room.

- ``core_clk``'s insertion delay at SS is 320.6 ps, 0.6 ps over the 320 ps aimed at. The tree
  builder's report is shorter than release 1.0's, but the later leaves that hold the input
  registers within the port skew limit raise the mean (runs/clock_insertion.rst).
- The logic power is 20.33 mW, 0.03 mW over the 5% recovery aimed at, for the same reason
  (runs/power.rst). Run K25 gave those registers one delay buffer at the top of their branch
  instead of one a leaf net. The logic power fell to 20.265 mW, but in the flow's own timing the
  routed trunk came out 2 ps later and setup at the input of the repair stage (``make eco``) 12.6 ps
  lower, so it was not taken.
- The input registers stand 47.0 ps from the mean clock arrival against a limit of 58.8 ps. FF
  hold is +9.6 ps, at ``scan_in[3]``.
- The models are corrected by whole tables at their zero-slew entry, and their output arcs are not
  corrected, though the model check shows them at or under the block.
- Sign-off does not time the ``scan_en`` tree, since both modes hold it constant, and only its
  slews are checked.
- The drop is an estimate on the stated memory power and the assumed feed points, and the split of
  the drop by layer (``scripts/ir_path.py``) follows one current path only.
- The abstract trial shows that this router reaches a pin under an obstruction too, so it does not
  prove the open bands, and the abstract carries no antenna values.
- The registers that the RTL leaves off the clock gates were not gated, because the RTL stays
  frozen (runs/power.rst).
- The size is 67,828 placed cells against the first estimate of 48,000, as the plan explains
  (Size).
- The repair stage extracts the routed wires again although it has read the route stage's
  parasitics, which costs a few seconds.

.. list-table:: Targets of release 1.2, against release 1.1 (S6)
   :header-rows: 1

   * - target
     - aim
     - release 1.1
     - release 1.2
     - met
   * - ``core_clk`` insertion delay at SS
     - 320 ps or less (release 1.0: 315.4 ps)
     - 365.4 ps
     - 320.6 ps
     - no, by 0.6 ps
   * - ``core_clk`` skew at SS
     - 86.2 ps or less
     - 93.0 ps
     - 77.5 ps
     - yes
   * - ``fabric_clk`` insertion delay at SS
     - no longer than release 1.1
     - 164.9 ps
     - 145.5 ps
     - yes
   * - input registers from the mean clock arrival
     - no farther than release 1.1
     - 52.6 ps
     - 47.0 ps
     - yes
   * - logic power at TT on the workload
     - 20.3 mW or less (5% under release 1.1)
     - 21.37 mW
     - 20.33 mW
     - no, by 0.03 mW (runs/power.rst)
   * - FF hold
     - +8 ps or more
     - +8.3 ps
     - +9.6 ps
     - yes
   * - setup at SS
     - +40 ps or more
     - +48.3 ps
     - +51.4 ps
     - yes
   * - IR drop, each rail
     - 2.7% or less, same feed points
     - 1.36% and 1.89%
     - 1.35% and 1.88%
     - yes
   * - SLVT share
     - 0%
     - 0%
     - 0%
     - yes
   * - placed cells
     - no more than release 1.1
     - 68,755
     - 67,828
     - yes
   * - hold buffers
     - fewer where the tree no longer needs them
     - 2,617
     - 1,561
     - yes

Release 1.1
-----------

Release 1.1, commit 8f99596, corrects the hand-off for core integration. Runs S4 and S5, ``make
signoff SIGNOFF_ARGS=--record`` from clean checkouts of 12457a8 and edd4e02, built it, and run S6
is its release run. The model check passes at every port group and both corners and is part of
``make signoff`` (runs L4 to L6, S4, S5), every input pin's only load is one small port buffer
beside it, ``VDD`` drops 1.36% and ``VSS`` 1.89%, from 2.91% and 2.79% (runs L1, S4 to S6), and
the abstract passes its own check and the two-copy trial (runs T1, T2). To rebuild release 1.1,
run ``git checkout 8f99596`` and ``make signoff``.

Release 1.0
-----------

Release 1.0, commit 63fe8cc, is the first sign-off of the block and its views. Run S2, ``make
signoff`` from a clean checkout of e25c1c9, built it, and run S3 is its release run. To rebuild
release 1.0, run ``git checkout 63fe8cc`` and ``make signoff``.
