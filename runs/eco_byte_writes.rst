EB1 to EB11: byte-lane register writes as an ECO on release 1.2
================================================================

Release 1.3 makes a write of 8, 16 or 32 bits to ``CONTROL``, ``LATENCY`` or ``STATUS`` change only
the bytes of its active lanes, answers an illegal size or alignment OKAY without writing, and reads
``ID`` as 0x4D495132 (see the interface notes). The chip floorplan is fixed, so the change is an
ECO on release 1.2's final routed database. ``rtl/``, ``tb/``, ``tests/cases/``, ``model/``,
``constraints/`` and ``flow/`` stay as in release 1.2, and ``make signoff`` still builds release
1.2's layout from them and signs it off. The RTL, bench, case and model changes are patches in
``eco/byte_writes/``, which ``make eco-source`` applies to a copy in
``build/eco/byte_writes/src``. ``make eco-synth`` synthesizes the patched RTL as the ECO's
reference netlist, and ``make eco-layout`` runs ``eco/byte_writes/layout.tcl`` on
``build/flow/6_final.odb``.

The netlist change
------------------

The stage finds every object by query: the registers by their RTL names, each ``LATENCY`` bit's
reset gate behind its hold buffer, the ``CONTROL`` and ``STATUS`` write decodes among the gates
on ``data_phase_write``'s output by the registers that they reach, and the read data of bits 0 and
1 ahead of their output buffers. Where a new cell takes over a net, the old driver gets a new net,
so that the loads keep their wires.

.. list-table:: Cells of the change (run EB9)
   :header-rows: 1

   * - part
     - cells
   * - port buffers of ``ahb_haddr[1:0]`` and ``ahb_hsize[2:0]``, each beside its pin
     - 5 ``BUFx2``
   * - lane decode of the address phase (byte, halfword and word selects, illegal sizes none)
     - 16: 4 ``INVx1``, 4 ``NOR2x1``, 1 ``AND2x2``, ``AND3x1``, ``AND4x1``, ``AND5x1``,
       4 ``AO221x1``
   * - lane registers ``data_phase_lanes[3:0]``, scan flops on ``data_phase_write``'s clock leaf
       and scan enable, stitched into chain 15 ahead of ``data_phase_write``
     - 4 ``SDFHx1``
   * - byte selects of ``LATENCY``: take new or reset value, keep old
     - 8: 4 ``NAND2x1``, 4 ``AND2x2``
   * - ``LATENCY`` bit selects, an AOI22 of the inverted reset gate and the flop's QN
     - 32 ``AOI22x1``; the 32 reset gates change to their inverse in place (27 ``AND2x2`` to
       ``NAND2x1``, 5 ``OR2x2`` to ``NOR2x1``, the same width)
   * - ``CONTROL`` and ``STATUS`` writes qualified by lane 0
     - 3: ``OR2x2``, ``INVx1``, ``AND2x2``
   * - ``ID`` bits 0 and 1 where the data phase word is 0
     - 5: 2 ``NAND3x1``, ``OA21x2``, ``NOR2x1``, ``OR2x2``
   * - hold buffer at ``data_phase_word[3]``
     - 1 ``BUFx2``

That is 74 cells added, 32 changed in master and none removed or moved. The new cells take the
sites of decoupling and filler cells that the stage clears around the AHB registers (1,984 in a
window from the west edge to x = 15.1 um, y = 9.7 to 44.9 um) and within 4 um of each new cell,
and the rows are filled again before each detailed route. The stage routes the changed nets with
the block's layers (M2 to M7) and iterations, measures on extracted wires, and then puts a buffer
beside each register input that misses the hold margin of 12 ps and routes those nets once more.
``runs/eco_cells.png`` (``make eco-picture``) shows the corner, new cells red and changed ones
yellow.

.. image:: eco_cells.png
   :width: 300

Runs on the way
---------------

.. list-table::
   :header-rows: 1

   * - run
     - what happened
     - what followed
   * - EB1
     - The stage stopped at ``data_phase_word[0]``: the database keeps the bus brackets of
       instance names escaped.
     - The register query drops the escapes before comparing.
   * - EB2
     - Hold repair on the placement estimates resized three base hold buffers from ``BUFx2`` to
       ``BUFx4``, which overlapped their locked neighbours (DPL-0033 at the placement check).
     - Base cells are held untouched during the ECO's hold repair.
   * - EB3
     - Legalization failed (DPL-0036): the seven new hold buffers stood beyond the cleared window.
     - Fill within 4 um of every new cell is cleared before each legalization.
   * - EB4
     - The first complete layout, 80 cells added. Run S15 passed ``frozen``, ``structure`` and
       ``equiv``. Run S16 failed ``parasitics`` on the 11 nets of the lane registers, and
       ``power`` and ``ir`` could not run, because the new registers' names lacked the escaped
       brackets that the synthesized ones have. The LEF's ``ahb_hrdata[0]`` shape changed,
       because moving its output buffer's input made the router lay the buffer's output again.
     - The lane registers are named with escaped brackets, and new cells re-drive the old nets.
   * - EB5, EB6
     - Nets laid anew fell from 56 to 16, and the LEF differs from release 1.2's only at the two
       pins that the change connects. EB6 rebuilt in the build folder gave the same DEF byte for
       byte. Run S18 (``make eco-signoff``) passed 30 checks and failed ``rebuilt``, on a
       committed abstract from EB4, and ``record``, which had no row for this configuration.
     - The abstract was committed again. Of the seven hold buffers, two sat on pass-through
       inputs that the change does not touch, because legalization had left every net on
       placement estimates.
   * - EB7
     - With the base layout's parasitics read again before hold repair, the repair found no miss,
       but the routed change missed hold at FF by 1.1 ps (10.9 ps at ``data_phase_word[3]``).
     - A second round repairs on the extracted wires.
   * - EB8
     - The second round's hold repair also padded two pass-through inputs that met the margin by
       0.06 ps (3 buffers).
     - The second round puts a buffer beside each missing input alone.
   * - EB9
     - One buffer at ``data_phase_word[3]``; hold at FF 12.1 ps, as on release 1.2. This is the
       layout of release 1.3.
     -
   * - EB10, EB11
     - The stage without an unused procedure (EB10), and with its hold padding timed once more
       after its last pass (EB11): final DEF and netlist byte for byte those of EB9.
     -

Timing at the changed paths
---------------------------

The flow's own timing of the final databases, extracted wires, the worst path to each group of
registers and ports (slack in ps). Every AHB path is on ``fabric_clk`` (2 ns).

.. list-table::
   :header-rows: 1

   * - paths
     - release 1.2, SS setup / FF hold
     - release 1.3 (EB9), SS setup / FF hold
   * - to the lane registers
     - none
     - 557.6 / 16.7
   * - from ``ahb_hsize`` and ``ahb_haddr[1:0]``
     - none
     - 684.5 / 16.7
   * - to the ``LATENCY`` registers
     - 681.0 / 13.6
     - 568.5 / 18.9
   * - to the ``CONTROL`` registers
     - 675.1 / 19.4
     - 648.4 / 14.3
   * - to the ``STATUS`` sticky bits
     - 692.1 / 12.6
     - 683.2 / 13.8
   * - to ``ahb_hrdata[1:0]``
     - 479.7 / 66.3
     - 413.8 / 76.7

The whole block reads setup +37.3 ps at SS and hold +12.1 ps at FF in the flow's timing, before
and after the ECO. The lane registers join the clock leaf that clocks ``data_phase_write``, whose
arrival grew with them and took hold from the leaf's other inputs: that is the miss of EB7.

Sign-off
--------

The ECO's configuration, ``signoff/tile_prescheduler_byte_writes.toml``, includes the locked
limits of the block, points at the patched copy (``build/eco/byte_writes/src/design.json``), the
resynthesized patched RTL as the reference netlist, and the ECO's final DEF and GDS. Its
``[frozen]`` table starts from release 1.2's final DEF and keeps ``ports``, ``pins``,
``pin_order``, ``outline``, ``placement`` and ``clock_tree``, with the four lane registers, the
only new clock sinks, excepted. ``netlist``, ``logic`` and ``base_layers`` are left out, because
the change adds logic and its cells take sites and wires. Its ``[[allow]]`` list of unread inputs
no longer names ``ahb_haddr[1:0]`` and ``ahb_hsize``. Its goals are the ECO's targets.

.. list-table:: Sign-off's figures of the ECO
   :header-rows: 1

   * - figure
     - release 1.2 (S14)
     - release 1.3 (S19)
   * - cells added, removed, changed in master, moved
     - 
     - 74, 0, 32, 0
   * - nets rerouted
     - 
     - 210
   * - setup at SS, hold at FF
     - +51.4 ps, +9.6 ps
     - +51.4 ps, +9.6 ps
   * - ``core_clk`` insertion delay and skew at SS
     - 320.6 ps, 77.5 ps
     - 320.6 ps, 77.5 ps
   * - ``fabric_clk`` insertion delay at SS
     - 145.5 ps
     - 145.9 ps
   * - IR drop, VDD and VSS
     - 1.35%, 1.88%
     - 1.35%, 1.88%
   * - power at TT on the workload
     - 103.1 mW
     - 103.1 mW, of it 20.33 mW in the logic
   * - placed cells
     - 67,828
     - 67,902

No cell was removed but decoupling and filler cells, so the record names none. Sign-off counts 210
nets whose wires differ from release 1.2's. The incremental global route took the wires off the 34 nets whose pins
changed (GRT-1278), the stage took them off the touched nets that still had some (7 in the first
round, 4 in the second), and
the new nets were routed anew. The detailed router then cleared its own markers in passes of 29,
4, 2 and 0 in the first round and 1 and 0 in the second, and may have laid some neighbours again
in doing so; the record does not split them. In run S19 both configurations ended SIGNOFF PASS.
The ECO's goals held (cells moved 0 of at most 0, cells added 74 of at most 150, nets rerouted 210
of at most 400, FF hold +9.6 ps, SS setup +51.4 ps, ``core_clk`` 320.61 ps and 77.49 ps), and
``[frozen]`` found no change of ports, pins, pin order, outline, placement or clock tree beyond the
four lane registers. Every own check of the ECO's layout passed (the scan shift of all 16 chains,
the four-state reset check of the patched RTL and of the final netlist, ``make model-check`` at SS
and FF with 2 of 4,004 input tables a corner raised, ``make abstract-trial``, the layout check
with 1,002 data inputs each on one port buffer, the withdrawn-memory check, the SLVT share and the
feed points) but the power split, whose call in the Makefile split its run name; run by hand on
S19's reports it passed. The release run S20 of the ECO's configuration, on commit 079f06d with a copy of
S19's build, ended SIGNOFF PASS (32 passed) with the release bars, the locked limits, the record
and all 8 planted faults, and gave the same figures.

Not checked, or checked only in part
------------------------------------

- The abstract's pins ``ahb_haddr[0]`` and ``ahb_hsize[1]`` gain their own wire's end (13 nm past
  the pin), as every connected M6 input has, so the LEF's shapes of those two pins are not release
  1.2's. Their rectangles at the die edge and the pin order file are.
- The team's equivalence checker did not decide the ECO's netlist (run Q1, INCONCLUSIVE twice).
  The sign-off command's ``equiv`` (against the resynthesized patched RTL) and ``rtl`` (against
  the patched RTL) pass, and so do its gate-level runs of the patched bench on the final netlist.
- The bench's W1C-against-report case asks for at least one interrupt while the writes run, not
  one for each report.
- The patched bench runs only from the project's root after ``make eco-source``, because its
  cases are read from the copy.
- The stage's procedures that record cell states, measure the layout, find the touched nets and
  route them repeat those of the base layout's repair stage (``flow/eco.tcl``), because ``flow/``
  stays as in release 1.2 and can't take a shared file. In its second round the stage clears the
  fill around every new cell again, not only around the new hold buffer.
