Repairs at the ports
====================

Three behaviours at the ports broke the specification, and each needed an RTL change, so the
block was laid out again from the repaired sources at 950 MHz and signed off at both grades.

- A hold cycle loaded ``rename_ready`` from window and pair counts that already held the bookings
  and releases of the last run cycle, so where a hold met a credit limit the next beat was
  accepted one schedule cycle early and later slots moved. ``rename_ready`` now takes the credit
  condition of the last run cycle in hold cycles, in the RTL and in the reference model.
- ``STATUS.CURRENT`` compared ``LATENCY`` with the core's applied latency, whose reset value is 0,
  so a write of 0 after power-up or a core reset read ``CURRENT`` = 1 while the core still applied
  the old value. The status report now carries the core's configured state, and ``CURRENT``
  requires it.
- The sticky bits were set only by a report whose count changed, and the counts stop at 65,535,
  so no event after that was reported. The report now carries a flag per kind for events since
  the crossing last took a report.

Bench runs
----------

Each new test was run on the RTL before the repairs (commit 323e22c, with the new bench and
cases) and after them, with ``signoff run ... --only bench`` on the 950 MHz configuration:

.. list-table:: Runs B1 and B2, the bench before and after the repairs
   :header-rows: 1

   * - run
     - before (B1)
     - after (B2)
   * - ``+test=full_window``
     - fail: beat 307 of ``crowded_first`` accepted in cycle 465, expected 466
     - pass
   * - ``+test=core_reset``
     - fail: ``STATUS`` right after the ``LATENCY`` write of ``zero_latency_at_power_up`` reads 1
     - pass
   * - ``+test=late_fill +saturate_duplicates``
     - fail: ``STATUS.DUPLICATE`` never set by a repeat landing with ``DUPLICATE_COUNT`` at 65535
     - pass
   * - the other nine runs
     - pass
     - pass

The bench stops at its first failure, so the later segments were also run alone on the earlier
RTL: ``late_beyond_horizon`` (holds at the window credit limit) accepted beat 138 one cycle early,
and the segments that write a ``LATENCY`` of 0 after core resets of 1 and 4 cycles read
``CURRENT`` = 1 in the transfer after the write. ``+test=late_fill +saturate_duplicates`` takes
3.8 s at RTL, and all twelve runs about 7 s together. ``LATE_COUNT`` is not taken to its limit,
because 65,541 late fills would take far longer (doc/verification.rst, Weaknesses).

Run B3 ran ``+test=late_fill +saturate_duplicates`` on the synthesized netlist of a24c4ac with
sign-off's gate-level check, in a scratch copy that listed it and ``+test=fabric_reset`` alone: it
passed from all four starts in about 15 s each.

Specification bounds
--------------------

Run X1 simulated the two crossings alone, with a synchronizer model that resolves at random near
the edge, 16 runs of 4,000 trials at core periods of 1.176 and 1.052 ns against a fabric period of
2.0 ns. A write to ``LATENCY`` made its snapshot pending within 25.9 ns at most, and a change of a
count reached the fabric registers within 29.0 ns. The specification gives the bounds derived
from the handshakes, 28 ns and 34 ns. The same run simulated the whole block in directed cases of
the core and fabric resets, ``CURRENT`` after a reset and the cycles from an applied snapshot to
``rename_ready``, and each behaved as the specification now states it.

Layout
------

Run D1 built the layout from the repaired sources with the flow as it stood. The repair stage on
the routed layout refused its own result::

   setup WNS, slow (ps)                 22.2          3.5
   hold WNS, fast (ps)                   7.8         12.0
   eco: setup WNS, slow (ps) worse than on the routed layout

Its hold repair had resized the last buffers of the path from ``load_tag[3]`` to
``u_landing_buffer.duplicate_landing``: the path's FF hold rose by 0.7 ps and its SS setup fell
from 41.6 to 3.5 ps (a BUFx12f SLVT became a BUFx4 RVT on a 10.7 fF net). The hold repair now
keeps the setup margin as well. Run D2 then kept 22.2 ps of setup and reached 12.0 ps of FF hold,
with 89 cells added and 145 resized. Its final DEF has SHA-256 ``fda00871c5b734f0``, and run S25
rebuilt the same file from a clean checkout.

.. list-table:: Partial sign-off runs on D2's build, 950 MHz configuration
   :header-rows: 1

   * - run
     - checks
     - result
   * - S25a
     - slack, corners, parasitics, electrical, power, ir, placement, routing, antenna, grid,
       macros
     - passed; setup +25.2 ps at SS, hold +9.8 ps at FF, power 109.97 mW
   * - S25b
     - size, equiv, rtl, structure, crossings, frozen, drc, lvs, rebuilt, levels
     - passed; 57,559 synthesized cells, 2 of 47,748 compare points on random cycles

Sign-off
--------

Run S25 was ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of a29109b. A first start
built the layout and views from an empty ``build/`` in about 6 minutes and was stopped early in
sign-off, because its checkout stood where the lock folder could not be found (the lock check read
N/A). The checkout was moved beside the lock folder and the command started again on the same
build, where make redid no stage. Both configurations ended SIGNOFF PASS with 30 checks passed,
and every own check passed, in 1 hour 44 minutes.

.. list-table:: Run S25 against run S24, the layout before the repairs
   :header-rows: 1

   * - figure
     - S24
     - S25
   * - setup at SS, 950 MHz
     - +21.1 ps
     - +25.2 ps
   * - setup at SS, 850 MHz
     - +116.1 ps
     - +137.1 ps
   * - hold at FF
     - +10.7 ps
     - +9.8 ps
   * - input registers ahead of the mean clock arrival (limit 52.6 ps)
     - 43.9 ps
     - 47.6 ps
   * - placed cells
     - 69,980
     - 68,563
   * - SLVT share
     - 8.8%
     - 11.0%
   * - logic power at TT, 950 MHz (limit 25.0 mW)
     - 23.44 mW
     - 22.78 mW
   * - IR drop on ``VSS``, 950 MHz
     - 2.03%
     - 2.02%
   * - ``core_clk`` insertion delay at SS
     - 349.9 ps
     - 334.8 ps
   * - ``scan_en`` latency at SS
     - 1,352 ps
     - 1,953 ps
   * - mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20

The status crossing's mutant that survived S24 (``request_seen`` held at 1 in the capture term) is
caught by ``+test=late_fill +saturate_duplicates``; which of its checks fails on it was not read.
The SLVT share rose, and the ``scan_en`` tree's latency grew by 601 ps; neither was traced.
Run CI18 (``.ci/run`` from a fresh clone of a29109b with an empty environment and HOME, beside S25)
passed in 6.8 minutes.

Release runs
------------

Release 2.0 is commit 239fb67, which changes only documents and records after a29109b. Its
release runs were made from a clean checkout of 239fb67 on S25's build, one configuration at a
time, each in its own folder with the lock compared::

    signoff run signoff/tile_prescheduler_950.toml --release -j 8 -D flow=build/flow --out build/signoff/release_950
    signoff run signoff/tile_prescheduler.toml --release -j 8 -D flow=build/flow --out build/signoff/release_850

Run S26 (950 MHz) ended ``SIGNOFF PASS tile_prescheduler_950: 31 passed; not applicable: frozen,
antenna, levels`` in 49 minutes, with ``record`` 18 of 18 against the figures that S25 wrote.
Run S27 (850 MHz) ended ``SIGNOFF PASS tile_prescheduler: 31 passed; not applicable: frozen,
antenna, levels`` in 52 minutes, with ``record`` 18 of 18.
