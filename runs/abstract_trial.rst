T1: the LEF abstract in a two-copy top
=======================================

The abstract of release 1.0 blocked M1 to M9 over the whole die, the signal pins and the gaps
between the M8 and M9 straps included, and it marked ``core_clk`` and ``fabric_clk`` as signal
pins. ``flow/abstract.tcl`` now writes it differently, and ``scripts/check_abstract.py`` holds
the new form to the final DEF. Run T1 built the abstract from the final database of run S2, checked
it, and routed two copies of it in a small top with ``make abstract-trial``. Run T0 is the same
trial on the abstract of release 1.0.

The abstract
------------

On M4 to M7, each signal pin gets an open band from the die edge to two tracks past its inner
end and two tracks to each side. The kit counts an obstruction as wide metal, which needs
0.072 um to a wire, so a narrower band would keep a wire off the pin. Inside a band the block's
own metal is written shape by shape: a pin's own wire on the pin's layer becomes part of the pin,
and every other shape becomes an obstruction of its own size. The rest of M4 to M7, and M1 to M3,
stay blocked. On M8 and M9 only the metal outside the supply straps is obstructed, and the S2
layout has none, so the abstract has no obstruction on those layers. The clock pins are
``USE CLOCK``, and the macro has no ``SYMMETRY``, so it may be placed in R0 only.

No mirrored orientation can put every pin on the kit's tracks. The die is 223.992 um wide, 24 nm
over a multiple of the M5 pitch and 56 nm over a multiple of the M7 pitch. Mirrored about the
y axis, the M5 pins land on track only at an x that is a multiple of 48 nm and the M7 pins only at
40 nm over a multiple of 64 nm, and no x is both. The M4 and M6 pins clash in the same way under
a mirror about the x axis. This is arithmetic on the track offsets, and no mirrored copy was
placed.

The check passed with 19 of 19 items on T1's abstract::

    ok   clock pins: core_clk fabric_clk in the DEF, USE CLOCK on core_clk fabric_clk
    ok   signal pins free of obstructions on their layer: all
    ok   signal pins with no obstruction within 0.072 um but the block's own metal: all
    ok   M4 metal: 417403 shapes in the DEF, each under an obstruction or a pin of its net
    ok   M9 obstructions: 0, each on the DEF's metal

It failed, as it must, on a copy of the abstract with one obstruction over all of M9::

    FAIL M9 obstructions: 1, 1 cover area without metal in the DEF, first (0.0, 0.0, 223.992, 149.31)
    18 passed, 1 failed

It also failed on a copy with a ``SYMMETRY X Y`` line, on a copy without the two obstructions that
stand for ``ahb_hwdata[19]``'s M4 wire beside the pin ``ahb_hwdata[18]``, and on the abstract of
release 1.0 (clock pins, obstructions over all 2,153 signal pins, and the M8 and M9 obstructions).
The check reads about 830,000 metal shapes of the DEF and takes 40 seconds.

The trial
---------

The top is 243.84 x 319.68 um with two copies in R0, 1.41 um apart, at offsets that are multiples
of 0.96 um so that their pins lie on the top's tracks. It is made from the technology LEF and the
abstract alone. The 544 ``pass_out`` pins of the lower copy are joined to the ``pass_in`` pins of
the upper copy, and the script fails unless each pair stands exactly opposite. Eight pins of each
west and east edge of each copy go to top pins on the same track: six spread along the edge, and
the two that stand closest to an obstruction (``ahb_hwdata[18]`` and ``ahb_hrdata[31]`` on the
west, 0.024 and 0.096 um away, and ``engine_operand[255]`` and ``engine_operand[169]`` on the east,
each 0.024 um from another net's metal). The two clock pins of both copies share a top pin each, and
two nets run from the west to the east edge of the top at mid-height of each copy. The top grid has
Pad straps, 1.6 um wide, one per rail every 21.6 um at the places that the integration notes give
for the lower copy, tied
by M9 straps beside the copies, and vias from each copy's M9 straps to the Pad straps. Signals
route on M4 to M9.

.. list-table::
   :header-rows: 1

   * - run
     - abstract
     - clock pins
     - feeds per copy, VDD / VSS
     - router violations
     - crossing nets on M8 and M9 over their copy
     - result
   * - T0
     - release 1.0
     - none marked
     - 140 / 147
     - 0
     - 0.0 um, routed around the copies
     - FAIL
   * - T1
     - this change
     - ``core_clk``, ``fabric_clk``
     - 140 / 147
     - 0
     - 224.2 and 224.1 um, over 224.0 um copies
     - PASS

Every M9 strap of both copies has at least one feed of its own net and none of the other (20
``VDD`` and 21 ``VSS`` straps a copy). The M8 straps are fed through the copies' own vias where
they cross the M9 straps, which the abstract does not show. The router's last lines in T1::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.
    [INFO DRT-0199]   Number of violations = 0.
    trial: 0 violations after detailed routing
    wiring: every routed net is joined by its metal
    trial: over_lower runs 224.2 um on M8 and M9 over the 224.0 um of u_lower
    trial: PASS

The target takes about 5 seconds at four threads, the picture included.

.. image:: abstract_trial.png
   :width: 500

Not tried
---------

T0 shows that this router lands on a pin even under a whole-die obstruction, so the trial does not
prove that the open bands are needed with this router. They serve a router that keeps out of
every obstruction. No mirrored copy was placed. The trial top was not written to GDS, and no DRC
deck, antenna check or timing was run on it. The abstract carries no antenna values. The chip's
real supply (bumps and its own grid) and a signal crossing at full density over the block were not
modelled.

On the layout of release 1.1
----------------------------

The committed abstract was built again from run L6, whose port buffers and M8 straps differ from
S2's, and ``make abstract-trial`` passed on it in the same way. The closing runs S4 and S5 rebuilt
the same abstract (sign-off's ``rebuilt`` check compares it with the committed one). Run T2 is
``make abstract-trial`` on the build of S5; it passed, wrote the same picture as the one above, and
ended::

    trial: u_lower VDD: 20 M9 straps with 140 feeds from the top grid, 13 M8 straps
    trial: u_lower VSS: 21 M9 straps with 147 feeds from the top grid, 14 M8 straps
    trial: u_upper VDD: 20 M9 straps with 140 feeds from the top grid, 13 M8 straps
    trial: u_upper VSS: 21 M9 straps with 147 feeds from the top grid, 14 M8 straps
    trial: 0 violations after detailed routing
    trial: over_lower runs 224.0 um on M8 and M9 over the 224.0 um of u_lower
    trial: over_upper runs 224.2 um on M8 and M9 over the 224.0 um of u_upper
    trial: PASS

On the layout of release 1.2
----------------------------

The new layout keeps the pin order and the die-edge pin rectangles, and its routing gives the pins
other access shapes and the abstract other obstructions. Run T3 is ``make abstract-trial`` on the
abstract of commit 07785bd, built from the same final DEF as run K19, and it passed::

    trial: west pins closest to an obstruction: ahb_hrdata[31] (0.096 um), ahb_hrdata[29] (0.096 um)
    trial: east pins closest to an obstruction: engine_operand[255] (0.024 um), engine_operand[160] (0.024 um)
    trial: 0 violations after detailed routing
    trial: over_lower runs 224.0 um on M8 and M9 over the 224.0 um of u_lower
    trial: over_upper runs 224.2 um on M8 and M9 over the 224.0 um of u_upper
    trial: PASS

Each copy's M9 straps had the same 140 and 147 feeds as in T2. What T0 showed still holds, so the
trial proves no more about the open bands than before. The picture above is now T3's.

The clock tree stage then gave some leaf nets one more buffer, and the abstract was built again.
Run T4 is ``make abstract-trial`` on the build of run S11, whose abstract is the committed one of
release 1.2 (commit c9ff8f5). It passed with the same feeds, no router violation and the same
lengths over the copies as T3.
