Runs
====

Each row is one run of the flow. Slack is at the SS corner in functional mode, with 5% derates
and the 35 ps setup uncertainty, from placement-based parasitics and ideal clocks until the clock
tree exists. Area is the core area. Instances are placed cells and macros without taps.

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

Records
-------

.. toctree::
   :maxdepth: 1

   trial_depths
