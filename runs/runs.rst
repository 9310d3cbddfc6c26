Runs
====

Each row is one run of the flow. Slack is at the SS corner in functional mode, with 5% derates
and the 35 ps setup uncertainty, from placement-based parasitics and ideal clocks until the clock
tree exists. Area is the core area. Instances are placed cells and macros without taps. P0 and
P1 are development placements: P0 ran on the first full RTL before it was committed, and P1 on
the RTL of dbab8ab, whose setup paths the clock tree stage of R2e then repaired.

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

Records
-------

.. toctree::
   :maxdepth: 1

   trial_depths
   clock_tree
   routing
   signoff_first
   column_gap
