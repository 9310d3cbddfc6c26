L1 to L5: one port buffer at each input pin
=============================================

The model check of release 1.0 failed at the load return inputs (run V2): the timing models gave
2.1 ps more hold slack than the block at SS and FF. The SS model showed 12.6 to 16.2 fF at five
``load_data`` pins and about 6 fF at four ``load_tag`` pins, against 0.7 to 1.9 fF elsewhere. The
model's hold check is a table on the input slew, and at that load the slew of the wrapper's driver
read the table lower than the block's own timing of the same net.

Where the load came from
------------------------

The final DEF of release 1.0 shows the cause at the pins themselves::

    - load_data[23] ( PIN load_data[23] ) ( rebuffer5567 A ) ( hold11222 A ) + USE SIGNAL
    - hold11222 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 150336 86130 ) FS ;
    - rebuffer5567 BUFx3_ASAP7_75t_R + SOURCE TIMING + PLACED ( 150984 86400 ) N ;

The pin at x 223.95 um drives a 73 um wire to a buffer that timing-driven global placement had put
on the net before the port buffers were added, and a hold buffer that the repair after the clock
tree hung on the same net. Placement's buffer was already on 19 load return nets when
``buffer_ports`` ran, and ``buffer_ports`` leaves a port alone when its net has one. The four
``load_tag`` pins kept their port buffer, but setup repair had sized it up to ``BUFx12f``.

The layout check now counts, for every input but the clocks, the cells on the pin's net and the
distance of the port buffer from the pin. On release 1.0's final DEF it fails, with 295 inputs
whose pin drives something else (``ahb_haddr[4]``, for example, drives a port buffer that repair
had sized up)::

    FAIL 996 data inputs each drive one BUFx2_ASAP7_75t_R alone, at most 7.2 um from the pin (limit 10), 37 unused; 295 misses, first ahb_haddr[4] drives 1 pins, first input6536

The 37 unused inputs (upper address bits, burst, protection and size) drive nothing and are passed
over.

Fix
---

The placement stage holds each input pin's net (``setDoNotTouch``) through global placement, so
that timing-driven placement can't buffer it, then adds the port buffers, holds each port buffer
and its pin net for the rest of the flow, and fixes the buffer in place after legalization.
``scan_en``, which ``buffer_ports`` leaves out because both modes hold it constant, gets its port
buffer from ``insert_buffer``. Hold delay then goes behind the port buffer.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - inputs with one port buffer alone
     - farthest buffer from its pin
     - setup WNS at SS, flow
     - hold WNS at FF, flow
     - hold buffers
   * - S2 (release 1.0)
     -
     - 701 of 996
     - 7.2 um
     - +56.7 (sign-off)
     - +5.6 (sign-off)
     - 2,683
   * - L1
     - grid only (runs/power_grid.rst)
     - not counted
     -
     - +60.2
     - +10.5
     -
   * - L2
     - pin nets held through placement, port buffers held
     - 996 of 996
     - 46.5 um
     - +33.1
     - +5.0
     -
   * - L3
     - port buffers also fixed after legalization
     - 996 of 996
     - 4.7 um
     - +31.0
     - +5.0
     - 2,474
   * - L4
     - hold repair aimed at 8 ps instead of 5 ps
     - 996 of 996
     - 4.7 um
     - +36.4
     - +9.1
     - 2,790
   * - L5
     - ``scan_en`` port buffer
     - 997 of 997
     - 4.7 um
     - +32.3
     - +9.2
     - see the closing run

In L2, setup repair after the clock tree moved 80 port buffers up to 46.5 um into the die, which
fixing them after legalization stopped. The setup WNS of the flow fell by about 25 ps from L1 to
L2. The worst path is inside the ready window (``broadcast_onehot`` to ``start_held``, 20 stages)
and touches no port, so the loss comes from the different global placement and not from the port
buffers themselves.

Hold margin
-----------

Sign-off's worst hold in release 1.0 was +5.6 ps at ``rename_uop[225]`` at FF, where the flow's
own timing read about a picosecond more. With the pin nets held, the flow's hold at FF ended at
exactly the repair's margin of 5 ps (L2, L3), which would have left sign-off below release 1.0. From
L4 on, hold repair aims at 8 ps, for 316 more hold buffers than L3.

Model check
-----------

``make model-check`` on L4 passed at every port group and both corners. The models now agree with
the block at the load return inputs within 0.3 ps::

    ok   ss     load     input  core_clk   hold      37.1     36.7   -306.7   -0.3
    ok   ff     load     input  core_clk   hold      10.2     10.0   -192.2   -0.3
    model check: ss model at most 1.0 ps above the block at every port group
    model check: ff model at most 1.0 ps above the block at every port group

The largest input pin of the SS model is now 1.45 fF (``pass_in_data[26]``, whose port buffer
stands in the pass-through fence), and every load return pin is at most 0.84 fF. The port loads
of the closing layout are in the integration notes (Port loads).
