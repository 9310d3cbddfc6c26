R2: clock trees, memory clocks and hold repair
===============================================

The clock tree stage (``make cts``, ``flow/cts.tcl``) was brought up on the depth-48 placement in
four runs. Each run built both trees with a skew limit of 40 ps and a slew aim of 60 ps at the SS
corner, clock wires estimated as M5, then read the constraints again with the tree built, so that
port budgets count from the mean arrival, repaired setup at SS and hold at SS and FF with a 5 ps
margin, and legalized. Runs R2a to R2d were made at commit 900e313, and run R2e at commit
dbab8ab, which clock-gates the register groups of both crossings. Figures are from placement
parasitics.

Memory clocks
-------------

The tree builder gives macros a tree of their own, so the 16 memory clock pins are taken off
``core_clk`` before the tree is built. In run R2a each pin was then joined to the nearest ungated
leaf net of the register tree. The four north tile banks all landed on one leaf, up to 58 um from
its buffer, and that buffer drove about 100 fF of macro clock pins besides its flops::

    Clock core_clk
     491.36 source latency u_tile_regfile.u_sram_3.u_macro/clk ^
    -270.35 target latency u_operand_crossbar.g_bank[1].data[110]$_DFF_P_/CLK ^

The memories were clocked 220 ps after their address and data flops, and hold repair added 10,090
buffers, most of them into the memory inputs. From run R2b on, each memory gets a clock buffer of
its own (``BUFx12``), placed at its clock pin and fed from the net that feeds the nearest ungated
leaf buffer. The memory then sees the same number of stages as the flops around it. At SS, the
clock of ``u_tile_regfile.u_sram_3`` now arrives at 267 to 313 ps (early and late), against a mean
of 283 ps over the 14,941 register clock pins, and only 119 hold buffers end at a memory pin.

Scan enable
-----------

Setup repair removed buffers of the ``scan_en`` tree, because ``scan_en`` is held constant in both
modes and no timed path needs them. One net then drove 105 scan enable pins. The tree's buffers are
now kept through timing repair, and the stage fails if any net of the tree drives more than 64
loads. It ends with 698 buffers in 15 levels and at most 49 loads a net.

Port buffers and the pass-through fences
----------------------------------------

Sign-off wants a buffer at every port that switches, so run R2c buffered the data ports (967
inputs, 1,115 outputs). The pass-through's buffers joined the fence of their flop stage. Hold into
the first pass-through stage then missed by 18.8 ps at FF, because hold buffers join no group and
found no room beside the fenced flops::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [WARNING RSZ-9913] No room was found in the rows for more hold cells.

The capture flops of that fence sit about 21 ps after the mean arrival at FF, so each input needs
about 33 ps from the port. From run R2d on, the fences are opened to other cells after placement
(region type inclusive), which keeps the stages at their edges and lets hold buffers sit beside
them. Run R2e is the stage as it stands.

.. list-table:: Figures at the end of the stage
   :header-rows: 1

   * - run
     - commit
     - memory clocks
     - port buffers
     - hold buffers
     - setup WNS SS (ps)
     - hold WNS SS (ps)
     - hold WNS FF (ps)
   * - R2a
     - 900e313
     - nearest leaf net
     - none
     - 10,090
     - stopped by the ``scan_en`` check
     -
     -
   * - R2b
     - 900e313
     - own buffer
     - none
     - 6,965
     - +38.7
     - +22.2
     - +5.3
   * - R2c
     - 900e313
     - own buffer
     - fenced, fences closed
     - 6,876
     - +36.4
     - -17.3
     - -18.8
   * - R2d
     - 900e313
     - own buffer
     - fenced, fences open
     - 7,415
     - +6.3
     - +17.8
     - +5.2
   * - R2e
     - dbab8ab
     - own buffer
     - fenced, fences open
     - 7,233
     - +33.6
     - +14.5
     - +7.6

Cell utilization of the core is 57.0% after run R2e, against 53.6% after placement. The setup
slack of run R2d came out 30 ps below its neighbours because hold repair in full rows took setup
slack that setup repair did not win back (RSZ-9487). It was not chased, since R2e followed within
the hour on the new RTL.

The register clock pins of ``core_clk`` lie within 30 ps of the mean at SS and FF in run R2b
(latency 263 to 310 ps at SS from the tree builder), inside the port skew limit of 58.8 ps.
Clock gate cells are reached up to 148 ps ahead of the last register, which the skew report
counts but which no port register sees. Setup repair resizes about 35,000 cells, most of them to
the LVT flavour, and rebuilds about 870 cones of logic, so the equivalence check meets a netlist
that differs from synthesis beyond buffering.
