Interface
=========

This page gives what you see at the ports and registers of ``tile_prescheduler``, fully enough to
verify the block from. The function behind it is in :doc:`plan`.

Every port is sampled or driven on the rising edge of its clock. Every output is driven straight
from a flop, except ``ahb_hrdata``, which is selected by the registered address phase.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - core clock, 950 MHz or 850 MHz by grade
   * - ``fabric_clk``
     - in
     - 1
     -
     - west
     - fabric clock, 500 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - core
     - west
     - core reset, active low, synchronous
   * - ``fabric_rst_n``
     - in
     - 1
     - fabric
     - west
     - fabric reset (HRESETn), active low, synchronous
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - scan shift enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - west
     - scan chain outputs. The RTL ties them to 0, and the chains are stitched at layout.
   * - ``rename_valid``
     - in
     - 2
     - core
     - west
     - lane k holds a micro-op
   * - ``rename_uop``
     - in
     - 256
     - core
     - west
     - lane k in bits 128k+127:128k
   * - ``rename_ready``
     - out
     - 1
     - core
     - west
     - a beat with any valid lane is accepted in a cycle with ``rename_ready`` high
   * - ``load_valid``
     - in
     - 1
     - core
     - east
     - load data present
   * - ``load_tag``
     - in
     - 5
     - core
     - east
     - tag of the FILL that the data belongs to
   * - ``load_data``
     - in
     - 128
     - core
     - east
     - one tile row
   * - ``load_ready``
     - out
     - 1
     - core
     - east
     - falls at the first edge that samples ``core_rst_n`` low and rises at the third rising
       edge that samples it high
   * - ``load_release_valid``
     - out
     - 1
     - core
     - east
     - one-cycle pulse: the tag's landing entry has been written to its row and may be reused
   * - ``load_release_tag``
     - out
     - 5
     - core
     - east
     - the released tag; holds its last value while ``load_release_valid`` is low, except at the
       first edge that samples ``core_rst_n`` low
   * - ``engine_valid``
     - out
     - 2
     - core
     - east
     - lane k carries a MOPA this cycle
   * - ``engine_uop``
     - out
     - 256
     - core
     - east
     - the MOPA of lane k in bits 128k+127:128k; holds its last value while the lane is idle
   * - ``engine_operand``
     - out
     - 256
     - core
     - east
     - the source row of lane k's MOPA, read at its Start; holds its last value while idle
   * - ``pass_in_data``
     - in
     - 512
     - core
     - south
     - return bus data
   * - ``pass_in_control``
     - in
     - 32
     - core
     - south
     - return bus control
   * - ``pass_out_data``
     - out
     - 512
     - core
     - north
     - ``pass_in_data`` of two cycles before
   * - ``pass_out_control``
     - out
     - 32
     - core
     - north
     - ``pass_in_control`` of two cycles before
   * - ``ahb_hsel`` ... ``ahb_hwdata``, ``ahb_hready``
     - in
     -
     - fabric
     - west
     - AHB-Lite slave inputs: ``hsel``, ``haddr[31:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - out
     - 1, 1, 32
     - fabric
     - west
     - always 1 (no wait states), always 0 (OKAY), read data in the data phase
   * - ``ahb_irq``
     - out
     - 1
     - fabric
     - west
     - level interrupt, ``STATUS`` sticky bits and ``CONTROL`` enables

The engine port has no ready: the engine takes every beat. Each lane carries at most one MOPA per
cycle, and a lane's beats leave in Start order.

Rename link
-----------

A beat is a transfer on the cycle's rising edge with ``rename_ready`` high and at least one bit of
``rename_valid`` high. Either lane may be valid alone. Rename may change or drop a beat that was
not accepted. ``rename_ready`` is low while the core is in reset, until the first configuration
snapshot has been applied, while a new snapshot is pending, in hold cycles, and when fewer than
two window entries or no payload pair are free (see :doc:`plan`, intake credits).

Load return
-----------

A landing is a cycle with ``load_valid`` and ``load_ready`` high. Data may land before its FILL
reaches intake. For a FILL whose slot issues in cycle ``c``, the data must land in cycle ``c - 2`` or
earlier, or the slot holds (a late fill). The tag is released by a pulse in cycle ``c + 1``, unless
the first edge that samples a core reset ends cycle ``c`` (see :doc:`plan`, reset of one domain
alone).

The load unit must keep to two rules. A tag is not reused for a new load until its release has
been seen. A core reset cancels every outstanding tile load in the load unit, including one that is
being presented, so that no return from before the reset lands after it.

Registers
---------

Registers are 32 bits wide at word addresses. Every read returns the whole word, whatever its
``hsize``. Writes to read-only fields and to unmapped addresses are ignored; reads of unmapped
addresses and reserved bits return 0. ``haddr[31:8]`` is not decoded.

From release 1.3 a write may be 8, 16 or 32 bits wide, and changes only the bytes on its active
lanes. The lanes follow the little-endian rule of AHB-Lite, from ``haddr[1:0]`` and ``hsize`` of
the address phase:

.. list-table::
   :header-rows: 1

   * - ``hsize``
     - ``haddr[1:0]``
     - bytes written
   * - 0 (8 bits)
     - 0, 1, 2, 3
     - byte ``haddr[1:0]`` alone
   * - 1 (16 bits)
     - 0 or 2
     - bytes 1:0 or 3:2
   * - 2 (32 bits)
     - 0
     - all four bytes
   * - 1 at an odd address, 2 at an address that is not 0, or 3 to 7
     - any
     - none: the transfer is illegal

The other bytes keep their value. A W1C write to ``STATUS`` clears only the bits of its active
lanes, and a write to ``CONTROL`` or ``STATUS`` that leaves out byte 0 changes nothing. An illegal
transfer is answered OKAY with no wait state, as every transfer is, and changes no register.
Release 1.2 and earlier wrote all four bytes from ``ahb_hwdata`` at any size and address.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4D495132
     - block identifier (0x4D495131 up to release 1.2)
   * - 0x04
     - ``CONTROL``
     - RW
     - 0
     - [0] interrupt enable for ``LATE``; [1] interrupt enable for ``DUPLICATE``
   * - 0x08
     - ``LATENCY``
     - RW
     - 0x20181008
     - latency of class k in bits 8k+7:8k, in core cycles (reset 8, 16, 24, 32). A class-k FILL
       takes no slot before its intake time plus this latency, and its data must land two cycles
       before its slot issues. Set a class to the load's cycles from the FILL's acceptance to its
       data's landing, plus 2, to avoid late fills.
   * - 0x0C
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] ``CURRENT`` (RO): the core's last report shows the value of ``LATENCY`` applied and
       no snapshot pending; [1] ``LATE`` (W1C): a late fill happened; [2] ``DUPLICATE`` (W1C): a
       landing was dropped on a full entry or a FILL arrived with a tag still in flight
   * - 0x10
     - ``LATE_COUNT``
     - RO
     - 0
     - [15:0] late fills since core reset, as last reported by the core; stops at 65,535
   * - 0x14
     - ``DUPLICATE_COUNT``
     - RO
     - 0
     - [15:0] duplicate events since core reset, as last reported by the core; stops at 65,535
   * - 0x18
     - ``DEPTH``
     - RO
     - ``CALENDAR_DEPTH``
     - [7:0] calendar depth

A status report from the core sets ``LATE`` (``DUPLICATE``) when it carries an event of its kind
since the crossing took the previous report, or when its count differs from the previous report
and is not 0. Every late fill and every duplicate therefore sets its bit, also once its count has
stopped at 65,535, and a core reset sets neither. An event reaches the counts and the sticky bits
within 34 ns. In the worst case the event comes in the cycle in which the crossing captures the
status, and the next handshake carries it, at most ten fabric and eleven core cycles from the
event's cycle in all (32.9 ns at 850 MHz). ``ahb_irq`` is
``(STATUS[1] & CONTROL[0]) | (STATUS[2] & CONTROL[1])``, from a flop.

During a core reset, and until the core's first report after it, ``CURRENT`` and the counts show
the core's last report from before the reset. From that report on, ``CURRENT`` reads 0 until the
core has applied ``LATENCY`` again, and the counts start again from 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two picks of one cycle on one tile bank, or two FILLs
     - lane 0 books first; lane 1 takes its next free slot
   * - two MOPAs of one lane that could start in one slot
     - the older in that lane's selection order takes the slot; the other books its next free slot
   * - a FILL and an older MOPA on one row
     - the FILL starts no earlier than the MOPA's finish
   * - a MOPA and an older FILL on one row
     - the MOPA starts no earlier than the FILL's Start + 1 and reads the FILL's data
   * - a landing on a full entry
     - dropped; ``DUPLICATE_COUNT`` counts it and ``STATUS.DUPLICATE`` is set
   * - a landing for a tag in the cycle of that tag's FILL write
     - the entry is still full in that cycle, so the landing is dropped as a duplicate
   * - a FILL whose tag is still held by an older FILL
     - counted as a duplicate; the data of both FILLs is undefined
   * - an AHB write to ``LATENCY`` while the core takes a snapshot
     - the snapshot holds the old or the new value, and a later snapshot the new one. Only a beat
       accepted after ``STATUS.CURRENT`` reads 1 is sure to use the new value
   * - a write to ``LATENCY`` that restores the value the core holds, before ``CURRENT`` has read
       1 for an earlier write
     - ``CURRENT`` can read 1 from a report taken before the core saw the earlier write, while the
       core applies the earlier value for a time and accepts beats with it. Wait for ``CURRENT``
       after each write before the next
   * - ``LATENCY`` written as several narrow writes (from release 1.3)
     - each write changes ``LATENCY`` on its own, so between two writes the core may take and
       apply a value with the new bytes of the earlier writes and the old bytes of the rest; write
       the word in one 32-bit transfer to change every class at once
   * - a byte or halfword write then a read of the same register in consecutive transfers (from
       release 1.3)
     - the read returns the whole word, with the written bytes new and the others unchanged
   * - AHB write then read of one register in consecutive transfers
     - the read returns the written value
   * - W1C of a ``STATUS`` bit in the cycle a report sets it
     - the bit stays set; from release 1.3 this holds for a byte write to byte 0 too
   * - a fabric reset in the data phase of a byte or halfword write (from release 1.3)
     - the reset wins: every register takes its reset value and the write is lost
   * - a core reset in the data phase of a byte or halfword write (from release 1.3)
     - the write completes on the fabric side; the core takes ``LATENCY`` again after its reset
   * - an AHB transfer in the first fabric cycle after ``fabric_rst_n`` is released
     - taken normally
   * - a rename beat in the first cycle with ``rename_ready`` high after a core reset
     - accepted and booked normally
   * - a landing in the first cycle with ``load_ready`` high after a core reset
     - accepted normally
