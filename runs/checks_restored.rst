Bench depths and withdrawn-memory checks
========================================

Two checks that the documents describe were missing or could not fail. Both were restored without
a new layout.

Bench at other calendar depths
------------------------------

``make bench-depths`` writes the cases of depths 64 and 96 with ``model/cases.py --depth N``,
builds the RTL with ``CALENDAR_DEPTH`` set by a ``defparam`` module, and runs every run of the
950 MHz design file at 1.052 ns in the simulator.

.. list-table:: Runs BD1 and BD2
   :header-rows: 1

   * - run
     - input
     - result
   * - BD1
     - cases and RTL of depths 64 and 96 (commit a29109b)
     - 24 of 24 runs passed in 31 s, 2.000 micro-ops slotted per cycle at both depths; 0.4 to
       1.5 s a run at depth 64 and 0.5 to 1.8 s at depth 96
   * - BD2
     - the cases of depth 64 on the RTL at depth 96
     - failed: ``backpressure``, ``directed``, ``full_window`` and ``byte_writes`` (a ``DEPTH``
       read of 0x60 against 0x40)

The other eight runs of BD2 passed on the wrong depth's cases, because their streams do not
depend on the depth. Sign-off runs the bench at depth 48 alone.

Withdrawn-memory checks
-----------------------

``scripts/check_withdrawn.py`` compared master names with ``fakeram_256x128`` and nothing else,
and ``scripts/check_layout.py`` skipped every master but the two expected before it tested for
the withdrawn shape, so that test could not fail. Both now size each memory from its LEF and
Liberty views. Run W1 ran them on the layout of run D2 and on copies with one change each, under
a scratch folder:

.. list-table:: Run W1
   :header-rows: 1

   * - input
     - check_withdrawn.py
     - check_layout.py
   * - the synthesized and final netlists, the final DEF and the GDS
     - 4 passed
     - 100 passed
   * - one master renamed to ``fakeram_256x128``
     - fails (``contains fakeram_256x128``)
     - fails (no LEF describes it)
   * - a 256 x 128 memory under another name, sized by LEF properties, by LEF pins or by Liberty
     - fails in 6 of 6 copies (``is 256 words x 128 bits, the withdrawn shape``)
     - fails (unexpected master, and its shape)
   * - a tap cell's master changed to another memory, with the counts of eight and four kept
     - not judged (not a memory of the withdrawn shape)
     - fails (``where only fakeram_256x64 and fakeregfile_64x64 are expected``)
   * - a netlist master with no view
     - fails (``no LEF view gives the size``)
     - not run

The scripts as they stood passed the renamed 256 x 128 memory and the unexpected macro. A macro
that is sized only by its pins needs an input bus named like an address. Make's ``signoff``,
``gds`` and ``views`` targets and synthesis now pass the cell and memory LEFs and the memories'
Liberty views to the withdrawn-memory check.
