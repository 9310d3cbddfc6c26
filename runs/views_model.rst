V1: hand-off views and model check on R3
========================================

The hand-off views were built by ``make views`` from a copy of the routed layout of run R3 (the
layout that S1 judged), and ``make model-check`` then timed the two timing models against the
block. Both targets passed. The views take about a minute at four threads and the model check
about 20 seconds. The layout is being changed for timing closure, so ``views/tile_prescheduler.lef``
and ``views/tile_prescheduler.pins.csv`` must be rebuilt from the closing layout before release.

Views
-----

The released GDS is a copy of ``6_final.gds``, and the withdrawn-memory check passes on it (210
masters, no ``fakeram_256x128``). The netlist is a copy of ``6_final.v`` and the constraints are
the two committed SDC files.

The LEF abstract blocks each used layer over the whole die. It has the die outline
(222.642 x 150.12 um), all 2,153 signal pins on M4 to M7 at the die edge, obstructions on M1 to
M9, and the supply pins VDD (13 straps on M8, 20 on M9) and VSS (14 on M8, 21 on M9).
``scripts/check_abstract.py`` holds it to the final DEF on every build. It failed, as it must, on a
copy of the abstract without the supply pins and on one without the M3 obstruction::

    FAIL supply pin VDD: missing
    FAIL supply pin VSS: missing
    4 passed, 2 failed

The edge pin order table is written by ``scripts/pin_order.py`` from the final DEF. North and south
pins are counted from the west end, east and west pins from the south end. It lists 544 pins on
the north edge and 544 on the south edge (M5 and M7), 655 on the east edge and 410 on the west
edge (M4 and M6). The script fails on a pin that touches no die edge, a pin with more than one
shape, and a DEF without a pin section.

The SS and FF timing models were each written in a session that loads only that corner's Liberty,
the final database, its parasitics and the functional constraints without ``set_driving_cell``.
The kit has one set of extraction rules, so the SS and FF parasitics come from the same rules.
They hold the same values, and only the numbering of some coupling nodes differs between the two
files.

Model against block
-------------------

The check times the block itself (final database, parasitics of the corner, functional
constraints) and a wrapper that holds the model as one instance with the block's ports and the
same constraints. It reports the worst setup and hold slack of each port group, one corner per
session. The port budgets count from the register nearest the mean clock arrival, which the model
does not have, so the wrapper's slack is moved by that register's clock arrival (at SS 282.3 ps
early and 331.3 ps late for ``core_clk``). The check fails where the model shows more than 1 ps
more slack than the block.

.. list-table:: Worst port slack in ps, block / model
   :header-rows: 1

   * - port group
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - rename inputs
     - 73.5 / 73.7
     - 47.7 / 47.3
     - 340.8 / 340.9
     - 11.3 / 11.1
   * - ``rename_ready``
     - 262.6 / 248.8
     - 218.5 / 204.9
     - 453.9 / 446.6
     - 92.3 / 85.1
   * - load return inputs
     - 74.1 / 74.3
     - 29.0 / 28.7
     - 296.9 / 297.0
     - 6.8 / 6.6
   * - load return outputs
     - 228.7 / 214.8
     - 163.6 / 150.0
     - 403.2 / 395.7
     - 65.9 / 58.7
   * - engine port
     - 260.2 / 246.1
     - 116.5 / 102.8
     - 480.8 / 467.6
     - 54.3 / 41.6
   * - pass-through inputs
     - 244.7 / 244.8
     - 43.6 / 43.3
     - 373.1 / 373.2
     - 12.9 / 12.7
   * - pass-through outputs
     - 305.3 / 291.2
     - 113.9 / 100.4
     - 463.1 / 455.5
     - 51.6 / 44.4
   * - AHB-Lite inputs
     - 654.8 / 655.1
     - 34.4 / 34.0
     - 816.2 / 816.4
     - 10.0 / 9.6
   * - AHB-Lite outputs
     - 495.1 / 488.1
     - 136.8 / 131.1
     - 743.6 / 732.9
     - 65.0 / 59.8
   * - ``core_rst_n``
     - 79.6 / 79.8
     - 47.5 / 47.2
     - 297.7 / 297.8
     - 16.3 / 16.1
   * - ``fabric_rst_n``
     - 607.1 / 607.4
     - 67.9 / 67.5
     - 792.1 / 792.3
     - 32.3 / 31.9
   * - ``scan_in[14:0]``
     - 224.7 / 221.3
     - 23.7 / 23.4
     - 390.6 / 387.0
     - 15.1 / 14.9
   * - ``scan_in[15]``
     - 839.7 / 840.0
     - 29.6 / 29.2
     - 904.3 / 904.5
     - 7.7 / 7.3
   * - ``scan_out[14:0]``
     - 146.2 / 132.2
     - 150.9 / 137.3
     - 345.6 / 338.1
     - 74.4 / 67.2
   * - ``scan_out[15]``
     - 758.8 / 734.0
     - 165.5 / 141.6
     - 861.5 / 857.9
     - 66.3 / 63.4

At the inputs the model agrees with the block within 0.4 ps, except for setup at
``scan_in[14:0]``, where the model is 3.5 ps lower. At the outputs the data arrival
through the model equals the block's within 1 ps (engine port at SS: 706.4 ps in the block,
707.2 ps through the model). The model's output slack is 3 to 25 ps lower because the block takes
credit for the clock path that the launching register shares with its reference register, which
no register outside the block has::

    Endpoint: engine_uop[60] (output port clocked by core_clk)
      13.31 1436.59   clock reconvergence pessimism
             260.21   slack (MET)

The check failed, as it must, when the SS model was given to it as the FF model. The slow
clock-to-output hid hold at the outputs, and eight port groups showed up to 248 ps more hold slack
than the block (``rename_ready``: 92.3 ps in the block, 340.0 ps through the model).

Hold margin at the ports
------------------------

At FF the block leaves the chip's flat timing 6.6 ps of hold at the load return inputs (6.8 ps in
the block itself, at ``load_data[65]``), 7.3 ps at ``scan_in[15]``, 9.6 ps at the AHB-Lite inputs,
11.1 ps at the rename inputs and 12.7 ps at the pass-through inputs. Every output keeps at least
41.6 ps through the model. Inside the block the FF hold WNS is 5.6 ps. These figures count from
a minimum input delay of 0 at the reference register, as the functional constraints give it.

Not checked
-----------

The views come from R3 and not from the closing layout. No model was written for scan shift
mode. The model writer leaves out the ``set_max_delay`` exceptions between the two clocks, which
no port path crosses, so only internal crossings are missing from the models. The abstract carries
no antenna values, and it was not tried in a top's placement and routing. The released GDS is a
copy of the one that S1 checked and was not run through DRC and LVS again. Block and model were
timed by the same timer, with no second timer to compare.

V2: the closing layout
----------------------

The closing run S2 built the views from a clean checkout, and its ``rebuilt`` check found the
committed abstract and pin order equal to the fresh build. ``make model-check`` was then run on
the same build. It **fails**: at both corners the model shows 2.1 ps more hold slack at the load
return inputs than the block does. Every other group agrees as in V1.

.. list-table:: Worst port slack of the closing layout in ps, block / model
   :header-rows: 1

   * - port group
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - rename inputs
     - 74.2 / 74.3
     - 42.0 / 41.7
     - 336.6 / 336.6
     - 7.8 / 7.6
   * - load return inputs
     - 80.0 / 79.0
     - 17.4 / 19.5
     - 297.5 / 297.4
     - 6.9 / 9.0
   * - pass-through inputs
     - 260.6 / 260.7
     - 41.4 / 41.0
     - 380.1 / 380.2
     - 8.0 / 7.8
   * - AHB-Lite inputs
     - 642.5 / 642.9
     - 41.2 / 40.7
     - 808.5 / 808.9
     - 13.5 / 13.0
   * - engine port
     - 236.5 / 222.9
     - 113.4 / 100.4
     - 479.2 / 471.5
     - 44.8 / 37.4
   * - load return outputs
     - 163.3 / 150.1
     - 157.0 / 144.0
     - 379.7 / 372.1
     - 66.1 / 58.7
   * - pass-through outputs
     - 241.9 / 228.4
     - 104.4 / 91.4
     - 434.6 / 426.8
     - 53.4 / 46.0

Each load return input drives a large buffer that setup repair put in place of its port buffer
and a hold buffer, so the port carries about 11 fF (``load_data[35]`` in the FF model), against
0.8 to 1 fF at the rename and pass-through inputs. The model's hold constraint is a table on the
input slew, and with that load the wrapper's driver gives a slew at which the table reads 2.1 ps
less than the block's own timing of the same driver and net. The cause has not been followed
further. Until it is, a chip that times the block by its models must keep 2.1 ps more hold margin
at the load return inputs, or time them on the block's netlist and parasitics. The hold the block
leaves there at FF is 6.9 ps, the least of any input group.


M1 and M2: the rename inputs' setup in the models of release 1.2
-----------------------------------------------------------------

``make model-check`` failed in run S11 at one port group: at FF the model showed 339.0 ps of
setup slack at the rename inputs where the block had 335.7 ps, at ``rename_valid[1]``. Run M1
traced it on a copy of S11's build, in sessions of the layout tool that loaded the final database,
the corner's parasitics of ``make views`` and the views' constraints without the input driver,
so that both slews at a port are zero and the model's first table entry applies.

- The block and the wrapper were timed input by input, for each edge of the input, at setup and at
  hold (996 inputs, 3,984 figures a corner). The model's slack equals the block's, moved by the
  reference register's arrival, within 0.1 ps everywhere except at setup of a falling
  ``rename_valid[0]`` and ``rename_valid[1]``: 3.2 ps more in the model at FF, 2.9 and 4.0 ps at
  SS. Both end at ``u_intake.pair_free_count[4]``. The rising edges agree to 0.01 ps.
- The block's worst falling path runs through the full adder ``_082905_`` from its carry output
  ``CON`` into its own sum output ``SN``. With that pin made a false path, the block's worst
  falling path to the same register has 343.07 ps of slack, which is a setup constraint of
  70.88 ps: the model's figure, to the digit. The model writer leaves out paths that pass from one
  output of a cell to another output of the same cell.
- On S9's layout the worst rename path did not pass such an arc, which is why the check passed
  there; the clock tree stage's later leaves did not cause the miss.

The views session now writes the model as the writer gives it, then the largest setup and hold
constraint of each input, clock edge and input edge that the block itself shows, each measured
from the port as the model states it (``flow/model_margins.tcl``). ``scripts/correct_model.py``
raises every table of the model whose first entry lies more than 0.01 ps under the block's figure
by the difference, and never lowers one. Run M2 rebuilt the models of S11's layout this way and
ran the model check's steps: 2 of the 3,984 input tables a corner were raised (``rename_valid[0]``
and ``rename_valid[1]`` falling, by 2.86 and 4.02 ps at SS and by 3.21 and 3.22 ps at FF), no
table stood more than 1 ps above the block, and the check passed at both corners, with the FF
rename setup at 335.7 ps in the block and 335.8 ps in the model. The correction raises a whole
table by its first entry's difference, so the model's slope against the slews stays the writer's;
the check's wrapper, driven as the constraints drive the block, shows the result at the slews that
the block sees. The output arcs are not corrected: the check shows the model at or under the block
at every output group.

The script was seen to fail on bad input, each time with exit status 1 and no model written::

    correct model: FAIL ...ff.model.lib: 1 block margins have no model table, first rename_valid[1] fabric_clk rise setup fall
    correct model: FAIL ...ff.model.lib:146901: no block margin for rename_valid[1] core_clk rise setup fall
    correct model: FAIL bad/nan.tsv:3920: margin 'abc' is not a number
    correct model: FAIL bad/template.lib: template template_1 does not start at zero slew
    correct model: FAIL bad/cut.lib: 2324 block margins have no model table, first pass_in_data[0] core_clk rise hold fall
    correct model: FAIL [Errno 2] No such file or directory: '/nonexistent.lib'

The inputs were a margins file with a row that the model lacks, one without a row that the model
has, one with a margin that is not a number, a model whose table template starts at 5 ps, a model
cut off after 3 MB, and a missing model. M1 and M2 ran in scratch folders under ``/var/cache``
and are not part of ``make signoff``; the record run S13 built the corrected models from a clean
checkout.
