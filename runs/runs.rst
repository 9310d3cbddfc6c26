Runs
====

Each row is one run of the flow. Slack is at the SS corner in functional mode, with 5% derates
and the 35 ps setup uncertainty, from placement-based parasitics and ideal clocks until the clock
tree exists, and from extracted wires once routed. Hold is at FF where the row says so. Area is
the core area. Instances are the placed logic cells, without macros, taps, decoupling and filler
cells. P0 and P1 are development placements: P0 ran on the first full RTL before it was committed,
and P1 on the RTL of dbab8ab, whose setup paths the clock tree stage of R2e then repaired. Rows
P2, P3, P5, A1, S2a, S2, S3, S4a, S4, S5, S6, S7 to S10, W1 and W2 are sign-off runs, whose slack is sign-off's own; I1
and L1 ran sign-off's power and IR checks alone, L4 its slack check alone, and H0 to H2 are analysis sessions of the layout tool. Rows C1 to C4 ran on the way to
commit 6fd7750, and L1 to L6 on the way to release 1.1, each with the changes that its row names
added to the one before. T0 to F1 and T2 are runs of the hand-off views and the bench. K1 to K5 took two commits
through the clock tree stage with one change each, in scratch checkouts, to find why release 1.1's
clock tree is longer; their slack is the flow's own after the stage's repair. K6 to K24 did the same from 41473fb
for release 1.2, some of them to GDS, where the slack is the flow's own on the final layout, and some with
sign-off's power or slack check run alone on their build. K25 and K26 did the same from ed1feff and
cdb0b9b. M1 and M2 traced the model check's miss of S11 on a copy of S11's build, in analysis
sessions and a rebuild of its views. EB1 to EB11 are runs of the byte-lane ECO's stage on release
1.2's final database (runs/eco_byte_writes.rst), where slack is the flow's own on the ECO's final
layout; B2 ran the held bench on the ECO's patched RTL, Q1 the equivalence checker on the ECO's netlist, and S15 to S22 are sign-off runs of the
ECO's configuration, S19 of both configurations and S20 its release run. G1 to G7 built and judged the
950 MHz grade (runs/plan_950.rst), where slack is the flow's own at the repair stage unless the row
says sign-off; the message of commit 7fffb54 calls G4, G5 and G7 P4, P5 and P7. S23 and S24 are
whole sign-off runs of release 2.0's configurations, S24b a model check on S24's build, and CI16
and CI17 runs of the CI script. B1 to B3 ran the bench before and after the repairs at the ports,
X1 the crossings, D1 and D2 built their layout, S25a and S25b ran sign-off checks alone on D2's
build and O1 the own checks on it. S25 is the whole sign-off run of both configurations, S26 and
S27 are release 2.0's release runs, and CI18 and CI19 runs of the CI script
(runs/port_repairs.rst). BD1, BD2 and W1 ran the restored checks (runs/checks_restored.rst).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - depth
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - instances
   * - P0
     - before 0d6cf39
     - 64
     - detailed placement, first full RTL
     - -19.8
     - -58.3
     - -6.5
     - not routed
     - not routed
     - not recorded
     - not recorded
   * - P1
     - dbab8ab
     - 48
     - detailed placement
     - -27.4
     - -169.1
     - -6.5
     - not routed
     - not routed
     - 31,831
     - 61,495
   * - R1-48
     - 1c41660
     - 48
     - detailed placement
     - +30.1
     - 0
     - -6.5
     - not routed
     - not routed
     - 31,953
     - 62,250
   * - R1-64
     - 1c41660
     - 64
     - detailed placement
     - +30.4
     - 0
     - -6.5
     - not routed
     - not routed
     - 33,821
     - 69,590
   * - R1-96
     - 1c41660
     - 96
     - detailed placement
     - -103.5
     - -1,609
     - -6.5
     - not routed
     - not routed
     - 37,427
     - 83,652
   * - R2a
     - 900e313
     - 48
     - clock tree; stopped by the scan enable tree check
     - not reached
     - not reached
     - not reached
     - not routed
     - not routed
     - 31,953
     - not recorded
   * - R2b
     - 900e313
     - 48
     - clock tree, hold repair
     - +38.7
     - 0
     - +5.3 (FF)
     - not routed
     - not routed
     - 31,953
     - not recorded
   * - R2c
     - 900e313
     - 48
     - clock tree, hold repair
     - +36.4
     - 0
     - -18.8 (FF)
     - not routed
     - not routed
     - 31,953
     - not recorded
   * - R2d
     - 900e313
     - 48
     - clock tree, hold repair
     - +6.3
     - 0
     - +5.2 (FF)
     - not routed
     - not routed
     - 31,953
     - not recorded
   * - R2e
     - dbab8ab
     - 48
     - clock tree, hold repair
     - +33.6
     - 0
     - +7.6 (FF)
     - not routed
     - not routed
     - 31,831
     - 73,201
   * - R3
     - dbab8ab
     - 48
     - detailed route, fill, GDS
     - +41.9
     - 0
     - +5.6 (FF)
     - 0
     - 2 (router)
     - 31,831
     - 73,201
   * - S1
     - dbab8ab
     - 48
     - whole sign-off run on R3
     - +57.2
     - 0
     - +5.2 (FF)
     - 0
     - 128 (deck, 74 of 368 windows)
     - 31,831
     - 73,201
   * - R4
     - aa4af48 and a column gap
     - 48
     - detailed route
     - +32.0
     - 0
     - -44.1 (SS), -35.3 (FF)
     - 0
     - 0 (router)
     - 31,831
     - not kept
   * - E1
     - R3 layout, ECO stage
     - 48
     - ECO passed through, finish
     - +41.9
     - 0
     - +5.6 (FF)
     - not rerouted
     - 2 (between macros)
     - 31,831
     - 73,201
   * - E2
     - R3 layout, ECO stage with test margins
     - 48
     - ECO repair and incremental route, finish
     - +51.8
     - 0
     - +8.3 (FF)
     - not reported
     - 2 (between macros)
     - 31,831
     - 73,986
   * - C1
     - before 6fd7750
     - 48
     - detailed routing; die 1.5:1, M7 straps, column gap, port buffers at placement, input registers 25 ps ahead, memories one stage up
     - +30.2
     - 0
     - +1.7 (FF)
     - 0
     - 0 (router)
     - 31,850
     - 73,446
   * - C2
     - before 6fd7750
     - 48
     - detailed routing; chains ordered by clock arrival, memories fed at their writers' clock gate, input registers 40 ps ahead
     - +37.9
     - 0
     - +12.1 (FF)
     - 0
     - 0 (router)
     - 31,850
     - 70,089
   * - C3
     - before 6fd7750
     - 48
     - GDS; M5 straps over the memories
     - +27.9
     - 0
     - +12.0 (FF)
     - 0
     - 0 (router)
     - 31,850
     - 70,279
   * - C4
     - before 6fd7750
     - 48
     - global routing; rename and pass-through registers 60 ps ahead, load return 30 ps
     - +34.3 (tree)
     - 0
     - +6.8 (FF, tree)
     - 1 track on M7 in the pass-through channel, stopped
     - not routed
     - 31,850
     - 67,552 (tree)
   * - C5
     - 6fd7750
     - 48
     - GDS; no M7 straps over the pass-through channel
     - +37.8
     - 0
     - +10.0 (FF)
     - 0
     - 0 (router)
     - 31,850
     - 68,945
   * - P3
     - 6fd7750 (C3 layout)
     - 48
     - partial sign-off: slack, electrical, routing, DRC, grid, macros
     - +36.8 (sign-off)
     - 0
     - +8.5 (FF, sign-off)
     - 0
     - no M7.W.2; stock classes only
     - 31,850
     - 70,279
   * - P5
     - 6fd7750 (C5 layout)
     - 48
     - partial sign-off, stopped once S2a started: slack, routing and DRC pass; IR and clocks not reached
     - +48.1 (sign-off)
     - 0
     - +6.5 (FF, sign-off)
     - 0
     - no M7.W.2; stock classes only
     - 31,850
     - 68,945
   * - C6
     - e25c1c9
     - 48
     - GDS; only the buffers that serve scan_out alone move when the chains are ordered (C5's netlist failed the equivalence check)
     - +44.1
     - 0
     - +9.1 (FF)
     - 0
     - 0 (router)
     - 31,850
     - 68,855
   * - A1
     - 7cab999 (R3 layout)
     - 48
     - sdc, constrained, exceptions and clocks alone, 2 hours
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - 31,831
     - 73,201
   * - V2
     - e25c1c9 (S2 build)
     - 48
     - views and model check; model check fails by 2.1 ps of hold at the load return inputs
     - not judged
     - not judged
     - not judged
     - not routed again
     - not judged
     - 31,850
     - 68,855
   * - S2
     - e25c1c9
     - 48
     - make signoff from a clean checkout, SIGNOFF PASS
     - +56.7 (sign-off)
     - 0
     - +5.6 (FF, sign-off)
     - 0
     - 0 outside the stock rules
     - 31,850
     - 68,855
   * - S3
     - 63fe8cc (S2 build)
     - 48
     - signoff run --release, SIGNOFF PASS, release 1.0
     - +56.7 (sign-off)
     - 0
     - +5.6 (FF, sign-off)
     - 0
     - 0 outside the stock rules
     - 31,850
     - 68,855
   * - I1
     - 11750a8 (R3 layout)
     - 48
     - power and IR checks alone, to read where S1's drop arose
     - not judged
     - not judged
     - not judged
     - not routed again
     - not judged
     - 31,831
     - 73,201
   * - H0
     - 11750a8 (R3 placement)
     - 48
     - clock tree stage of R3 up to its first repair, hold misses by cause
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - 31,831
     - not recorded
   * - H1
     - 11750a8 (R3 routed layout)
     - 48
     - chains ordered by clock arrival on R3's routed database: 2 hold misses left, 2,772 hold buffers idle
     - not judged
     - not judged
     - not judged
     - not routed again
     - not routed again
     - 31,831
     - 73,201
   * - H2
     - R4 layout
     - 48
     - hold misses of R4's clock tree database by cause and place
     - -44.1 (hold, SS)
     - not judged
     - -35.3 (FF)
     - not routed again
     - not routed again
     - 31,831
     - not recorded
   * - V1
     - 11750a8 (R3 layout)
     - 48
     - views and model check on R3, both pass
     - not judged
     - not judged
     - not judged
     - not routed again
     - not judged
     - 31,831
     - 73,201
   * - P2
     - 6fd7750 (C2 layout)
     - 48
     - partial sign-off, stopped for P3 after size, placement and grid passed
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - 31,850
     - 70,089
   * - S2a
     - 96cfc4d (C5 layout, clean checkout)
     - 48
     - first closing attempt, stopped: equiv found 1,003 registers and 2 memory inputs that differ
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - 31,850
     - 68,945
   * - W1
     - 11750a8 (R3 layout)
     - 48
     - whole sign-off run of the R3 build started by mistake beside the others, stopped after 30 minutes, nothing judged
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 31,831
     - 73,201
   * - CI1
     - e25c1c9
     - 48
     - .ci/run on a fresh clone with an empty environment and HOME, passed in 11 minutes
     - placement only
     - 0
     - not judged
     - not routed
     - not routed
     - 31,850
     - not recorded
   * - C7
     - 27e9015 (C6 placement)
     - 48
     - clock tree stage again with the corrected hold report: database byte-identical to C6's, 931 endpoints below 5 ps at the tree
     - +38.2 (clock tree stage)
     - 0
     - see C6
     - not routed
     - not routed
     - 31,850
     - as C6
   * - L1
     - eb63682 and the grid change of 7e0cff1
     - 48
     - final layout with M6 straps every 5.4 um and M8 straps beside the feeds, then sign-off's power and IR checks alone: VDD 1.36%, VSS 1.88%
     - +60.2 (route)
     - 0
     - +10.5 (FF, route)
     - 0
     - 0 router violations
     - 31,850
     - 69,315
   * - L2
     - 7e0cff1 without the fixing of port buffers
     - 48
     - final layout, input pin nets held through placement; 80 port buffers moved up to 46.5 um by repair
     - +33.1 (route)
     - 0
     - +5.0 (FF, route)
     - 0
     - 0 router violations
     - 31,850
     - 68,477
   * - L3
     - 7e0cff1 with hold repair at 5 ps
     - 48
     - final layout, port buffers fixed beside their pins
     - +31.0 (route)
     - 0
     - +5.0 (FF, route)
     - 0
     - 0 router violations
     - 31,850
     - 68,632
   * - L4
     - 7e0cff1
     - 48
     - final layout with hold repair at 8 ps, views and model check (pass at both corners); sign-off's slack check alone: setup +47.7, hold +8.9 at FF
     - +47.7 (sign-off)
     - 0
     - +8.9 (FF, sign-off)
     - 0
     - 0 router violations
     - 31,850
     - 69,034
   * - L5
     - f57daa9
     - 48
     - final layout with the scan_en port buffer; views, model check, abstract trial and port loads pass; source of the committed views
     - +32.3 (final, flow)
     - 0
     - +9.2 (FF, final, flow)
     - 0
     - 0 router violations
     - 31,850
     - 68,845
   * - W2
     - 0f6fc9d (L5 build)
     - 48
     - whole sign-off run started by a dry run of make signoff, whose recipe line holds a sub-make and so runs; stopped within two minutes, nothing judged
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 31,850
     - 68,845
   * - T0
     - S2 layout, abstract of release 1.0
     - 48
     - abstract trial: router clean, but no clock pins and the crossing nets routed around the copies, FAIL as it must
     - not judged
     - not judged
     - not judged
     - 0
     - 0 router violations
     - not judged
     - not judged
   * - T1
     - S2 layout, then L5
     - 48
     - abstract trial with the new abstract: 0 violations, 140 and 147 feeds a copy, nets routed over both copies, PASS
     - not judged
     - not judged
     - not judged
     - 0
     - 0 router violations
     - not judged
     - not judged
   * - V3
     - S2 layout
     - 48
     - stand-alone constraint views written, loaded alone and compared: 2,153 of 2,153 ports with the block's delays in all four files
     - not judged
     - not judged
     - not judged
     - not routed again
     - not judged
     - 31,850
     - 68,855
   * - D1
     - S2 layout
     - 48
     - block against the SS model with and without derates: the model's input checks hold the derates, its delays don't
     - not judged
     - not judged
     - not judged
     - not routed again
     - not judged
     - 31,850
     - 68,855
   * - B1
     - cb75fa6
     - 48
     - bench with the exact load_ready edge: 11 runs pass; fails as it must when the second edge is expected
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - not judged
     - not judged
   * - F1
     - S2 layout, S3 reports
     - 48
     - make release-figures on release 1.0: clock, path and scan_en figures and the port table; fails on a missing report
     - +56.7 (sign-off)
     - 0
     - +5.6 (FF, sign-off)
     - not routed again
     - not judged
     - 31,850
     - 68,855
   * - CI2
     - fde1ef7
     - 48
     - .ci/run on a fresh clone with an empty environment and HOME, passed in about 10 minutes
     - placement only
     - 0
     - not judged
     - not routed
     - not routed
     - 31,850
     - not recorded
   * - S4a
     - fde1ef7 (clean checkout)
     - 48
     - first closing attempt of release 1.1, stopped after 40 minutes: electrical failed on 9 scan_en SE pins at 325 ps against 320 ps; slack, power, IR (VDD 1.36%), routing, lvs, equiv, bench and coverage had passed
     - +46.2 (sign-off)
     - 0
     - +9.2 (FF, sign-off)
     - 0
     - not reached
     - 31,850
     - 68,845
   * - L6
     - 1245951
     - 48
     - final layout with the scan_en tree repaired on the global routes; views, model check, abstract trial and port loads pass; source of the committed views
     - +36.0 (final, flow)
     - 0
     - +8.3 (FF, final, flow)
     - 0
     - 0 router violations
     - 31,850
     - 68,755
   * - S4
     - 12457a8 (clean checkout)
     - 48
     - make signoff --record, SIGNOFF PASS with the locked limits compared, own checks and model check pass; release 1.1
     - +48.3 (sign-off)
     - 0
     - +8.3 (FF, sign-off)
     - 0
     - 0 outside the stock rules
     - 31,850
     - 68,755
   * - S5
     - edd4e02 (clean checkout)
     - 48
     - make signoff --record on a replaced machine, SIGNOFF PASS with the locked limits compared, own checks and model check pass; the same final DEF as S4 byte for byte, 63 minutes
     - +48.3 (sign-off)
     - 0
     - +8.3 (FF, sign-off)
     - 0
     - 0 outside the stock rules
     - 31,850
     - 68,755
   * - T2
     - edd4e02, build of S5
     - 48
     - make abstract-trial on the abstract of S5: PASS, 0 router violations, every supply pin connected
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router violations
     - 31,850
     - 68,755
   * - K1
     - 63fe8cc
     - 48
     - clock tree stage of release 1.0; core_clk tree 277.1 to 355.3 ps, depth 5 to 8 (runs/clock_insertion.rst)
     - +38.2 (flow)
     - 0
     - +6.8 (FF, flow)
     - not routed
     - not routed
     - 31,850
     - not recorded
   * - K2
     - 63fe8cc, M6 straps at 5.4 um
     - 48
     - clock tree stage; the same tree as K1
     - +36.9 (flow)
     - 0
     - +6.8 (FF, flow)
     - not routed
     - not routed
     - 31,850
     - not recorded
   * - K3
     - 12457a8, M6 straps at 10.8 um
     - 48
     - clock tree stage; the same tree as S5 (323.0 to 391.5 ps, depth 7 to 9)
     - +36.0 (flow)
     - 0
     - +8.4 (FF, flow)
     - not routed
     - not routed
     - 31,850
     - not recorded
   * - K4
     - 12457a8, input pins' nets not held in global placement
     - 48
     - clock tree stage; tree 280.1 to 354.1 ps, depth 5 to 8; 15 inputs without a port buffer
     - +34.3 (flow)
     - 0
     - +8.3 (FF, flow)
     - not routed
     - not routed
     - 31,850
     - not recorded
   * - K5
     - 12457a8, port buffers neither held nor fixed
     - 48
     - clock tree stage; tree 306.2 to 377.6 ps, depth 6 to 9
     - +39.4 (flow)
     - 0
     - +8.9 (FF, flow)
     - not routed
     - not routed
     - 31,850
     - not recorded
   * - S6
     - 8f99596, build of S5 copied
     - 48
     - signoff run --release, SIGNOFF PASS (30 passed) with the locked limits and the record compared; release 1.1
     - +48.3 (sign-off)
     - 0
     - +8.3 (FF, sign-off)
     - 0
     - 0 outside the stock rules
     - 31,850
     - 68,755
   * - CI3
     - 4ac3a02
     - 48
     - .ci/run on a fresh clone with an empty environment and HOME, passed in about 7 minutes
     - placement only
     - 0
     - not judged
     - not routed
     - not routed
     - 31,850
     - not recorded
   * - CI4
     - 8a4f278
     - 48
     - .ci/run on a fresh clone with an empty environment and HOME, passed in about 7 minutes
     - placement only
     - 0
     - not judged
     - not routed
     - not routed
     - 31,850
     - not recorded
   * - CI5
     - b5d7fb6
     - 48
     - .ci/run on a fresh clone with an empty environment and HOME, passed in about 7 minutes
     - placement only
     - 0
     - not judged
     - not routed
     - not routed
     - 31,850
     - not recorded
   * - CI6
     - 4eb03fb
     - 48
     - .ci/run on a fresh clone with an empty environment and HOME, passed in 6.6 minutes
     - placement only
     - 0
     - not judged
     - not routed
     - not routed
     - 31,850
     - not recorded
   * - K6
     - 41473fb, clock ports' nets not held
     - 48
     - clock tree stage; the same tree as S5
     - +37.1 (flow)
     - 0
     - +8.4 (FF, flow)
     - not routed
     - not routed
     - 31,850
     - not recorded
   * - K7
     - 41473fb, port buffers fixed before global placement, no net held
     - 48
     - clock tree stage; tree 281.7 to 362.2 ps
     - +39.8 (flow)
     - 0
     - +8.3 (FF, flow)
     - not routed
     - not routed
     - 31,850
     - not recorded
   * - K8
     - K7, no register leads
     - 48
     - clock tree stage; tree 272.9 to 305.0 ps, 3,083 hold buffers
     - +36.8 (flow)
     - 0
     - +8.0 (FF, flow)
     - not routed
     - not routed
     - 31,850
     - not recorded
   * - K9
     - K7, pass-through and rename leads only
     - 48
     - clock tree stage; tree 295.2 to 374.4 ps, 1,342 hold buffers
     - +41.9 (flow)
     - 0
     - +9.2 (FF, flow)
     - not routed
     - not routed
     - 31,850
     - not recorded
   * - K10
     - K7, load return lead only
     - 48
     - clock tree stage; tree 343.7 to 391.6 ps, hold repair fell short
     - +40.4 (flow)
     - 0
     - -54.3 (FF, flow)
     - not routed
     - not routed
     - 31,850
     - not recorded
   * - K11
     - K7, pass-through lead of 60 ps only
     - 48
     - clock tree stage; tree 302.9 to 375.9 ps
     - +36.2 (flow)
     - 0
     - +8.4 (FF, flow)
     - not routed
     - not routed
     - 31,850
     - not recorded
   * - K12
     - K7, pass-through lead of 45 ps only
     - 48
     - clock tree stage; tree 300.8 to 361.2 ps
     - +42.3 (flow)
     - 0
     - +8.2 (FF, flow)
     - not routed
     - not routed
     - 31,850
     - not recorded
   * - K13
     - K7, pass-through 60 ps and rename 30 ps leads
     - 48
     - GDS; tree 269.0 to 347.7 ps; sign-off power alone 103.29 mW; scan inputs without port buffers
     - +53.3 (flow)
     - 0
     - +14.2 (FF, flow)
     - 0
     - 0 router markers
     - 31,850
     - 68,769
   * - K14
     - 41473fb, leads of K13
     - 48
     - clock tree stage; tree 323.2 to 387.1 ps
     - +34.5 (flow)
     - 0
     - +9.5 (FF, flow)
     - not routed
     - not routed
     - 31,850
     - not recorded
   * - K15
     - K13 with the scan inputs' port buffers fixed
     - 48
     - GDS; tree 266.3 to 346.9 ps; routed repair padded 1,042 hold buffers
     - +41.1 (flow)
     - 0
     - +7.9 (FF, flow)
     - 0
     - 0 router markers
     - 31,850
     - 69,523
   * - K16
     - K15, the router's power recovery on the global routes
     - 48
     - GDS; the recovery resized one cell
     - +40.1 (flow)
     - 0
     - +8.0 (FF, flow)
     - 0
     - 0 router markers
     - 31,850
     - 68,526
   * - K17
     - K15, routed repair mends only the hold misses
     - 48
     - GDS; sign-off power alone 103.27 mW
     - +41.1 (flow)
     - 0
     - +7.8 (FF, flow)
     - 0
     - 0 router markers
     - 31,850
     - 68,534
   * - K18
     - K17, repair on global routes mends only the hold misses
     - 48
     - GDS; sign-off power alone 103.01 mW
     - +43.3 (flow)
     - 0
     - +8.0 (FF, flow)
     - 0
     - 0 router markers
     - 31,850
     - 67,465
   * - K19
     - K18, registers downsized, routed repair aims at 10 ps (the layout of 07785bd)
     - 48
     - GDS; sign-off power alone 102.86 mW; sign-off slack alone passed
     - +37.0 (flow)
     - 0
     - +10.1 (FF, flow)
     - 0
     - 0 router markers
     - 31,850
     - 67,347
   * - S7
     - 07785bd, clean checkout
     - 48
     - make signoff SIGNOFF_ARGS=--record, stopped by hand after 24 checks: electrical failed, one scan input at 320.2 ps against the 320 ps slew limit at SS, and the other 23 passed, slack, drc and power included
     - not recorded
     - 0
     - not recorded
     - 0
     - 0 outside the stock rules
     - 31,850
     - 67,347
   * - K20
     - K19, routed slews judged 5% under the limit (commit 99b59de)
     - 48
     - GDS; the ECO added 13 slew buffers; sign-off electrical alone passed
     - +37.0 (flow)
     - 0
     - +10.1 (FF, flow)
     - 0
     - 0 router markers
     - 31,850
     - 67,356
   * - K21
     - K20, ECO reads the extracted wires before the constraints, hold aim 12 ps (the layout of 93f858e)
     - 48
     - GDS; sign-off slack, electrical and power alone passed, logic 20.22 mW
     - +59.8 (sign-off)
     - 0
     - +8.5 (FF, sign-off)
     - 0
     - 0 router markers
     - 31,850
     - 67,738
   * - S8
     - e34f5fd, clean checkout
     - 48
     - make signoff SIGNOFF_ARGS=--record, stopped by hand after 24 checks, all passed; FF hold read +4.9 ps at rename_uop[205], under the 8 ps that release 1.2 keeps
     - +59.8 (sign-off)
     - 0
     - +4.9 (FF, sign-off)
     - 0
     - 0 outside the stock rules
     - 31,850
     - 67,356
   * - CI7
     - a840221
     - 48
     - .ci/run on a fresh clone with an empty environment and HOME, passed in 6.7 minutes
     - placement only
     - 0
     - not judged
     - not routed
     - not routed
     - 31,850
     - not recorded
   * - K22
     - fd7d4bd: leaf nets of input registers over 50 ps ahead get a BUFx4
     - 48
     - GDS; input registers at most 37.2 ps from the mean, mean 323.3 ps (flow's own extracted timing); sign-off power alone, logic 20.43 mW
     - +30.1 (flow)
     - 0
     - +11.5 (FF, flow)
     - 0
     - 0 router markers
     - 31,850
     - 68,370
   * - K23
     - K22 with a BUFx12 (the layout of fa0e334)
     - 48
     - GDS; input registers at most 47.5 ps from the mean, mean 322.1 ps, skew 81.0 ps (flow's own extracted timing); sign-off power alone, logic 20.33 mW
     - +37.3 (flow)
     - 0
     - +12.1 (FF, flow)
     - 0
     - 0 router markers
     - 31,850
     - 67,828
   * - K24
     - K21 with the pass-through asked 45 ps ahead instead of 60
     - 48
     - clock tree stage; tree 332.2 to 390.6 ps, not kept
     - not recorded
     - 0
     - not recorded
     - not routed
     - not routed
     - 31,850
     - not recorded
   * - S9
     - 93f858e, clean checkout
     - 48
     - make signoff SIGNOFF_ARGS=--record, SIGNOFF FAIL: clocks, the pass-through registers 66.1 ps ahead of the mean (limit 58.8 ps), 276 of 6,100 port registers over; the other 28 checks and the own checks passed; core_clk insertion 319.6 ps
     - +59.8 (sign-off)
     - 0
     - +8.5 (FF, sign-off)
     - 0
     - 0 outside the stock rules
     - 31,850
     - 67,738
   * - S10
     - 85398b8 (the layout of K22), clean checkout
     - 48
     - make signoff SIGNOFF_ARGS=--record, stopped by hand after 21 checks, all passed, when K23 gave the same fix for less power
     - not recorded
     - 0
     - not recorded
     - 0
     - not reached
     - 31,850
     - 68,370
   * - T3
     - 07785bd, build of the K19 layout
     - 48
     - make abstract-trial on the abstract of 07785bd: PASS, 0 router violations, every supply pin connected; make model-check passed at SS and FF on the same build
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router violations
     - 31,850
     - 67,347
   * - T4
     - c9ff8f5, build of S11
     - 48
     - make abstract-trial on the released abstract: PASS, 0 router violations, every supply pin connected
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router violations
     - 31,850
     - 67,828
   * - S11
     - fa0e334, clean checkout
     - 48
     - make signoff SIGNOFF_ARGS=--record, SIGNOFF PASS (29 passed, lock 17 of 17 files), runs/signoff.csv written; the own checks passed but make model-check (FF setup of the rename inputs, model 3.3 ps above the block); core_clk insertion 320.6 ps, input registers 47.0 ps from the mean; the layout of K23
     - +51.4 (sign-off)
     - 0
     - +9.6 (FF, sign-off)
     - 0
     - 0 outside the stock rules
     - 31,850
     - 67,828
   * - S12
     - c9ff8f5, build of S11 copied
     - 48
     - signoff run --release, SIGNOFF PASS (30 passed) with the locked limits (17 of 17 files) and the record compared; release 1.2
     - +51.4 (sign-off)
     - 0
     - +9.6 (FF, sign-off)
     - 0
     - 0 outside the stock rules
     - 31,850
     - 67,828
   * - CI8
     - 117af81
     - 48
     - .ci/run on a fresh clone with an empty environment and HOME, passed in 6.4 minutes
     - placement only
     - 0
     - not judged
     - not routed
     - not routed
     - 31,850
     - not recorded
   * - CI9
     - 46df6ab
     - 48
     - .ci/run on a fresh clone with an empty environment and HOME, passed in 6.8 minutes
     - placement only
     - 0
     - not judged
     - not routed
     - not routed
     - 31,850
     - not recorded
   * - M1
     - c9ff8f5, build of S11 copied
     - 48
     - analysis sessions of the layout tool: every input timed in the block and in the model at SS and FF; only the falling rename_valid inputs' setup differs (model 3.2 ps above the block at FF, 4.0 at SS), through a full adder's carry into its own sum, which the model writer leaves out
     - +51.4 (S12)
     - 0
     - not timed
     - 0
     - not judged
     - 31,850
     - 67,828
   * - M2
     - ed1feff, build of S11 copied
     - 48
     - views of S11's layout with the models corrected to the block's input margins (2 of 3,984 tables a corner raised), then the model check's steps: passed at SS and FF
     - +51.4 (S12)
     - 0
     - not timed
     - 0
     - not judged
     - 31,850
     - 67,828
   * - K25
     - ed1feff with one delay buffer at the top of the early registers' branch (BUFx5) instead of one a leaf net, route overflow check off, not committed
     - 48
     - clock tree stage first with six buffer sizes (BUFx3 taken, lead 45.3 ps), then with ten (BUFx5, 49.0 ps) and on to GDS; global route overflow 1 track; flow's mean arrival 324.4 ps (release 1.2: 322.1 ps), input registers 48.2 ps from it; sign-off's power check alone: logic 20.265 mW; not kept
     - +24.7 (ECO input), not recorded after
     - 0
     - not recorded
     - 1
     - not judged
     - 31,850
     - 67,841
   * - K26
     - cdb0b9b, scratch checkout
     - 48
     - clock tree stage; 4_cts.def byte for byte that of S11
     - not recorded
     - 0
     - not recorded
     - not routed
     - not routed
     - 31,850
     - not recorded
   * - S13
     - cdb0b9b, clean checkout
     - 48
     - make signoff SIGNOFF_ARGS=--record, SIGNOFF PASS (29 passed, lock 17 of 17 files), runs/signoff.csv written equal to S11's; every own check passed, make model-check at SS and FF included (2 input tables a corner raised); 6_final.def byte for byte that of S11; 50.4 minutes
     - +51.4 (sign-off)
     - 0
     - +9.6 (FF, sign-off)
     - 0
     - 0 outside the stock rules
     - 31,850
     - 67,828
   * - S14
     - 2996042, build of S13 copied
     - 48
     - signoff run --release, SIGNOFF PASS (30 passed) with the locked limits (17 of 17 files) and the record compared (18 of 18); release 1.2; 42.2 minutes; runs/release_figures.rst and runs/power_split.rst written from its reports, equal to S12's but for the run's name
     - +51.4 (sign-off)
     - 0
     - +9.6 (FF, sign-off)
     - 0
     - 0 outside the stock rules
     - 31,850
     - 67,828
   * - CI10
     - 2996042
     - 48
     - .ci/run on a fresh clone with an empty environment and HOME, passed in 5.9 minutes
     - placement only
     - 0
     - not judged
     - not routed
     - not routed
     - 31,850
     - not recorded
   * - B2
     - 58e9b12's ECO copy before its bench patch
     - 48
     - sign-off's lock, design and bench on the ECO's configuration with the held bench: all 11 runs fail, ID reads 0x4D495132 where 0x4D495131 is expected
     - not timed
     -
     - not timed
     - not routed
     - not routed
     - 31,850
     - not recorded
   * - EB1
     - ECO stage, not committed
     - 48
     - stopped at the first register query: the database keeps instance names' bus brackets escaped
     -
     -
     -
     -
     -
     - 31,850
     -
   * - EB2
     - ECO stage, not committed
     - 48
     - hold repair on placement estimates resized three base hold buffers, which overlapped their locked neighbours (DPL-0033)
     -
     -
     -
     -
     -
     - 31,850
     -
   * - EB3
     - ECO stage, not committed
     - 48
     - legalization failed (DPL-0036), new hold buffers beyond the cleared window
     -
     -
     -
     -
     -
     - 31,850
     -
   * - EB4
     - 58e9b12
     - 48
     - first complete ECO layout: 80 cells added, 32 changed in master, none moved; lane registers named without escaped brackets
     - +37.3 (flow)
     - 0
     - +12.1 (FF, flow)
     - 0
     - 0
     - 31,850
     - 67,908
   * - S15
     - 58e9b12, build of EB4
     - 48
     - sign-off's frozen, structure and equiv on the ECO's configuration: all pass (cells_added 80, cells_moved 0, nets_rerouted 243)
     -
     -
     -
     -
     -
     - 31,850
     - 67,908
   * - S16
     - 58e9b12, build of EB4
     - 48
     - sign-off's timing, layout, decks, crossings, rtl, gatesim, rebuilt and goals on the ECO's configuration: parasitics failed on the 11 nets of the lane registers, power and ir could not run (the registers' names)
     - +51.4 (sign-off)
     - 0
     - +9.6 (FF, sign-off)
     - 0
     - 0 outside the stock rules
     - 31,850
     - 67,908
   * - S17
     - 58e9b12 with the bench, model and case patches
     - 48
     - sign-off's lock, design, bench, coverage, mutants and faults on the ECO's configuration: all pass, 12 bench runs, 99.76% lines and 99.64% branches, 29 of 30 and 19 of 20 mutants, 7 of 7 faults; the base configuration's lock, design and bench pass
     - not timed
     -
     - not timed
     - not routed
     - not routed
     - 31,850
     - not recorded
   * - EB5
     - ECO stage, scratch folder
     - 48
     - new cells re-drive the changed nets: 16 wires laid anew, the abstract differs from release 1.2's only at the two newly connected M6 pins
     - +37.3 (flow)
     - 0
     - +12.1 (FF, flow)
     - 0
     - 0
     - 31,850
     - 67,908
   * - EB6
     - 32f546c
     - 48
     - lane registers with escaped brackets; the same DEF in a scratch folder and in the build
     - +37.3 (flow)
     - 0
     - +12.1 (FF, flow)
     - 0
     - 0
     - 31,850
     - 67,908
   * - S18
     - 32f546c, build of EB6
     - 48
     - make eco-signoff: sign-off of the ECO's configuration 30 passed, failed rebuilt (abstract committed from EB4) and record (no row yet); goals met (cells_added 80, cells_moved 0, nets_rerouted 230, core_clk 320.6 ps and 77.5 ps); stopped after sign-off
     - +51.4 (sign-off)
     - 0
     - +9.6 (FF, sign-off)
     - 0
     - 0 outside the stock rules
     - 31,850
     - 67,908
   * - EB7
     - ECO stage, scratch folder
     - 48
     - hold repair on the base wires found no miss; the routed change missed hold at FF, 10.9 ps at data_phase_word[3]; stage stopped
     - +37.3 (flow)
     - 0
     - +10.9 (FF, flow)
     - 0
     - 0
     - 31,850
     - 67,901
   * - EB8
     - ECO stage, scratch folder
     - 48
     - second round of the flow's hold repair on the extracted wires: 3 buffers, two of them on pass-through inputs at 12.06 ps
     - +37.3 (flow)
     - 0
     - +12.1 (FF, flow)
     - 0
     - 0
     - 31,850
     - 67,904
   * - EB9
     - 5366902
     - 48
     - second round pads the missing input alone: 74 cells added (one hold buffer), 32 changed in master, none moved or removed; release 1.3's layout
     - +37.3 (flow)
     - 0
     - +12.1 (FF, flow)
     - 0
     - 0
     - 31,850
     - 67,902
   * - EB10
     - c489dab, scratch folder
     - 48
     - the ECO stage without its unused instance lookup: final DEF and netlist byte for byte those of EB9
     - +37.3 (flow)
     - 0
     - +12.1 (FF, flow)
     - 0
     - 0
     - 31,850
     - 67,902
   * - Q1
     - abf1120 on the build of EB9
     - 48
     - the team's equivalence checker (make eqcheck) on the ECO's final netlist against the patched RTL's reference: INCONCLUSIVE (exit 2) after 13 minutes, no relation found between the registers; again INCONCLUSIVE after 8 minutes with release 1.2's synthesis hints; release 1.2's final netlist against its own reference: EQUIVALENT in half a minute
     - not timed
     -
     - not timed
     -
     -
     - 31,850
     - 67,902
   * - S21
     - abf1120 on the build of EB9
     - 48
     - sign-off's faults on the ECO's configuration: 8 of 8 caught, the core reset fault by the byte_writes and core_reset runs
     - not timed
     -
     - not timed
     -
     -
     - 31,850
     - not recorded
   * - CI11
     - 232823d
     - 48
     - .ci/run on a fresh clone with an empty environment and HOME, the ECO's checks included, passed in 11.1 minutes
     - placement only
     - 0
     - not judged
     - not routed
     - not routed
     - 31,850
     - not recorded
   * - S19
     - 31cc2bf, clean checkout
     - 48
     - make signoff SIGNOFF_ARGS=--record: release 1.2's layout rebuilt (6_final.def byte for byte that of S13), SIGNOFF PASS (29 passed) and its own checks passed; the ECO built on it (EB9's DEF byte for byte), SIGNOFF PASS on the ECO's configuration (31 passed, goals met: 74 cells added, 0 moved, 210 nets rerouted), own checks passed but the ECO's power split, whose make call split its run name (exit 2 after 112 minutes); that power split run by hand on S19's reports passed (logic 20.328 mW); runs/signoff.csv written
     - +51.4 (sign-off)
     - 0
     - +9.6 (FF, sign-off)
     - 0
     - 0 outside the stock rules
     - 31,850
     - 67,902
   * - S20
     - 079f06d, build of S19 copied
     - 48
     - signoff run of the ECO's configuration with --release, SIGNOFF PASS (32 passed) with the locked limits (0 of 17 files changed), the record (18 of 18) and 8 of 8 faults; release 1.3; 45.8 minutes; figures equal to S19's
     - +51.4 (sign-off)
     - 0
     - +9.6 (FF, sign-off)
     - 0
     - 0 outside the stock rules
     - 31,850
     - 67,902
   * - CI12
     - 079f06d
     - 48
     - .ci/run on a fresh clone with an empty environment and HOME, the ECO's checks included, passed in 11.3 minutes
     - placement only
     - 0
     - not judged
     - not routed
     - not routed
     - 31,850
     - not recorded
   * - CI13
     - a3678f6
     - 48
     - .ci/run on a fresh clone with an empty environment and HOME, passed in 10.1 minutes
     - placement only
     - 0
     - not judged
     - not routed
     - not routed
     - 31,850
     - not recorded
   * - S22
     - 14398ae, S19's checkout and build
     - 48
     - make eco-signoff: the ECO stage repeated (its script changed in c489dab; final DEF byte for byte EB9's as in EB10), views rebuilt, SIGNOFF PASS on the ECO's configuration (32 passed, the record compared), and every own check of the ECO's layout passed, the power split included; exit 0 after 46 minutes
     - +51.4 (sign-off)
     - 0
     - +9.6 (FF, sign-off)
     - 0
     - 0 outside the stock rules
     - 31,850
     - 67,902
   * - EB11
     - the hold padding fix after 2271099, scratch folder
     - 48
     - the ECO stage with its hold padding rechecked after the last pass: final DEF and netlist byte for byte those of EB9
     - +37.3 (flow)
     - 0
     - +12.1 (FF, flow)
     - 0
     - 0
     - 31,850
     - 67,902
   * - CI14
     - 9eb7a0e
     - 48
     - .ci/run on a fresh clone with an empty environment and HOME, passed in 9.9 minutes
     - placement only
     - 0
     - not judged
     - not routed
     - not routed
     - 31,850
     - not recorded

Records
-------
   * - G1
     - b473753 with the 950 MHz constraints
     - 48
     - flow at 1.052 ns as it stood (RVT and LVT, die from the synthesized area) to the repair stage, which failed: 20 ends at the landing buffer's clock gates from load_tag (runs/plan_950.rst)
     - -14.8
     - -277.5
     - +12.1 (FF)
     - 0
     - 0
     - 32,201
     - -
   * - G2
     - b473753 with the 950 MHz constraints
     - 48
     - synthesis with SLVT as well, in a scratch folder: 12.0% SLVT, estimated miss 31 ps against 53; not taken
     - -
     - -
     - -
     - -
     - -
     - -
     - 57,082 synthesized
   * - G3
     - b473753 with the 950 MHz constraints
     - 48
     - SLVT loaded in the layout, die from the synthesized area (225.180 x 150.120 um, pins moved), to the final layout
     - +23.6
     - 0
     - +11.9 (FF)
     - 0
     - 0
     - 32,201
     - 69,717
   * - G4
     - b05885c
     - 48
     - die fixed to the slot, to the final layout and views; pins.csv byte for byte release 1.3's, pin rectangles at the die edge equal; 7,038 SLVT cells (10.1%)
     - +19.0
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - 31,850
     - 69,898
   * - S23
     - b05885c, G4's build
     - 48
     - whole sign-off run of the 950 MHz configuration: slack, clocks, electrical, sdc, exceptions, drc, lvs, routing, equiv and rtl passed (22 passed); every bench run failed for the case files the held bench reads from build/ (no copy there yet), and the faults for a full disk
     - +24.8 (sign-off)
     - 0
     - +10.2 (FF, sign-off)
     - 0
     - 0 outside the stock rules
     - 31,850
     - 69,898
   * - G6
     - b05885c, G4's build
     - 48
     - signoff --only bench,coverage,faults on the 950 MHz configuration with the case files in place: 12 of 12 bench runs at 1.052 ns, coverage, faults 8 of 8 on the merged RTL; 2.000 slotted a cycle, operand latency 5
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - G5
     - 7fffb54 (uncommitted until then)
     - 48
     - SLVT barred at placement, to the final layout and views; 6,186 SLVT cells (8.8%); pins and edge rectangles as G4
     - +19.0
     - 0
     - +12.1 (FF)
     - 0
     - 0
     - 31,850
     - 69,980
   * - G7
     - 7fffb54, G5's build
     - 48
     - signoff --only slack,clocks,electrical on the 950 MHz configuration: slack and electrical passed; stopped in clocks, which waits for the constraint audit
     - +21.1 (sign-off)
     - 0
     - +10.7 (FF, sign-off)
     - -
     - -
     - 31,850
     - 69,980
   * - CI16
     - db16dcc
     - 48
     - .ci/run on a fresh clone with an empty environment and HOME, beside run S24: passed in 863 s (grade files, model tests, reset check, sign-off on lock, design, bench, coverage, mutants and faults at 950 MHz, placement, layout check, early run, equivalence proof EQUIVALENT)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - CI17
     - 060b148
     - 48
     - .ci/run on a fresh clone with an empty environment and HOME, alone on the machine: passed in 972 s, the same steps as CI16
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - S24
     - 7fffb54
     - 48
     - make signoff SIGNOFF_ARGS=--record from a clean checkout with an empty build/ (4 h 32 min): the layout rebuilt (final DEF SHA-256 3e65d028b668219a), SIGNOFF PASS at 950 MHz (30 passed, faults 8 of 8) and at 850 MHz (30 passed, setup +116.1 ps); own checks passed but the 850 MHz model check, which the Makefile skipped (exit 2); logic power 23.44 mW at 950 MHz, SLVT 8.8%, IR 2.03%
     - +21.1 (sign-off, 950 MHz)
     - 0
     - +10.7 (FF, sign-off)
     - 0
     - 0 outside the stock rules
     - 31,850
     - 69,980
   * - S24b
     - 094ef33, S24's build
     - 48
     - make model-check with the grades' checks each on one shell line: SS and FF models within 1.0 ps of the block at every port group with the 950 MHz and the 850 MHz constraints
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - B1
     - 323e22c with the new bench
     - 48
     - the bench of a29109b on the RTL before the repairs, 950 MHz configuration: 13 of 16 items, full_window, core_reset and late_fill +saturate_duplicates failed
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - B2
     - a29109b
     - 48
     - the same bench on the repaired RTL: 16 of 16 items; coverage 100% of lines and branches, mutants 29 of 30 and 20 of 20
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - D1
     - a24c4ac
     - 48
     - the layout from synthesis; the repair stage refused its result (setup 22.2 ps before, 3.5 ps after its hold repair)
     - +22.2 (routed)
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - -
     - -
   * - D2
     - 135df25
     - 48
     - the repair stage keeps the setup margin in hold repair: 89 cells added, 145 resized; final DEF SHA-256 fda00871c5b734f0
     - +22.2
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - 31,850
     - 68,563
   * - S25a
     - 135df25, D2's build
     - 48
     - sign-off's slack, corners, parasitics, electrical, power, ir, placement, routing, antenna, grid and macros alone, 950 MHz: passed, power 109.97 mW
     - +25.2 (sign-off)
     - 0
     - +9.8 (FF, sign-off)
     - -
     - -
     - -
     - -
   * - S25b
     - 135df25, D2's build
     - 48
     - sign-off's size, equiv, rtl, structure, crossings, frozen, drc, lvs, rebuilt and levels alone, 950 MHz: passed
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - BD1
     - a29109b
     - 48
     - make bench-depths: 24 of 24 runs passed at depths 64 and 96 in 31 s, 2.000 slotted per cycle
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - BD2
     - a29109b
     - 48
     - the cases of depth 64 on the RTL at depth 96: failed in four runs
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - W1
     - 6ff8d64, D2's build
     - 48
     - the withdrawn-memory and layout checks on the layout (passed) and on copies with a renamed, a 256x128 or an unexpected memory (failed)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - S25
     - a29109b
     - 48
     - make signoff SIGNOFF_ARGS=--record from a clean checkout: the layout rebuilt (final DEF SHA-256 fda00871c5b734f0), SIGNOFF PASS at 950 MHz (30 passed, faults 8 of 8) and at 850 MHz (30 passed, setup +137.1 ps); every own check passed; logic power 22.78 mW at 950 MHz, SLVT 11.0%, IR 2.02%
     - +25.2 (sign-off, 950 MHz)
     - 0
     - +9.8 (FF, sign-off)
     - 0
     - 0 outside the stock rules
     - 31,850
     - 68,563
   * - CI18
     - a29109b
     - 48
     - .ci/run on a fresh clone with an empty environment and HOME, beside S25: passed in 6.8 minutes
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - S26
     - 239fb67, S25's build
     - 48
     - signoff run signoff/tile_prescheduler_950.toml --release in its own folder, clean checkout: SIGNOFF PASS, 31 passed (record 18 of 18), lock compared, 49 min
     - +25.2 (sign-off)
     - 0
     - +9.8 (FF, sign-off)
     - 0
     - 0 outside the stock rules
     - 31,850
     - 68,563
   * - S27
     - 239fb67, S25's build
     - 48
     - signoff run signoff/tile_prescheduler.toml --release in its own folder, clean checkout: SIGNOFF PASS, 31 passed, lock compared, 52 min
     - +137.1 (sign-off, 850 MHz)
     - 0
     - +9.8 (FF, sign-off)
     - 0
     - 0 outside the stock rules
     - 31,850
     - 68,563
   * - CI19
     - ed3d53d
     - 48
     - .ci/run on a fresh clone with an empty environment and HOME, alone on the machine: passed in 7.8 minutes
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - B3
     - a24c4ac
     - 48
     - sign-off's gatesim alone on the synthesized netlist, in a scratch copy with the saturation run and fabric_reset: passed from four starts, about 15 s a run
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - X1
     - a24c4ac
     - 48
     - simulation of the two crossings (16 runs of 4,000 trials, both core periods) and directed cases of the whole block: LATENCY write to pending at most 25.9 ns, count to the fabric at most 29.0 ns
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - O1
     - 135df25, D2's build
     - 48
     - the own checks of make signoff on D2's build: reset checks, scan shift, model check, abstract trial and layout check passed; the withdrawn-memory call lacked its views and failed
     - -
     - -
     - -
     - -
     - -
     - -
     - -

.. toctree::
   :maxdepth: 1

   trial_depths
   clock_tree
   routing
   signoff_first
   column_gap
   eco_stage
   views_model
   outline
   power_grid
   hold_buffers
   timing_audit
   signoff_closing
   port_buffers
   abstract_trial
   release_figures
   clock_insertion
   power
   power_split_s6
   power_split
   eco_byte_writes
   plan_950
   slvt_report
   port_repairs
   checks_restored
