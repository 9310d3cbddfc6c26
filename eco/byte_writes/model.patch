--- a/model/prescheduler.py
+++ b/model/prescheduler.py
@@ -11,6 +11,7 @@
 ENGINE_DELAY = 5
 RESET_LATENCY = 0x20181008
 DEFAULT_DEPTH = 48
+BLOCK_ID = 0x4D495132
 
 
 def field_bits(value, high, low):
@@ -469,6 +470,107 @@
     return results
 
 
+# Registers
+
+ID = 0x00
+CONTROL = 0x04
+LATENCY = 0x08
+STATUS = 0x0C
+LATE_COUNT = 0x10
+DUPLICATE_COUNT = 0x14
+DEPTH = 0x18
+
+
+def byte_lanes(address, size):
+    offset = address & 3
+    if size == 0:
+        return 1 << offset
+    if size == 1 and offset in (0, 2):
+        return 0x3 << offset
+    if size == 2 and offset == 0:
+        return 0xF
+    return 0
+
+
+def merge_bytes(old, new, lanes):
+    for lane in range(4):
+        if lanes >> lane & 1:
+            mask = 0xFF << (8 * lane)
+            old = (old & ~mask) | (new & mask)
+    return old
+
+
+class Registers:
+
+    def __init__(self, depth=DEFAULT_DEPTH):
+        self.depth = depth
+        self.reset()
+
+    def reset(self):
+        self.control = 0
+        self.latency = RESET_LATENCY
+        self.late = False
+        self.duplicate = False
+        self.late_count = 0
+        self.duplicate_count = 0
+        self.applied_latency = None
+
+    def step(self, write=None, report=None):
+        # Take the report's sets first, because a set wins over a W1C of the same cycle.
+        late_set = duplicate_set = False
+        if report is not None:
+            late, duplicate, applied = report
+            late_set = late != self.late_count and late != 0
+            duplicate_set = duplicate != self.duplicate_count and duplicate != 0
+            self.late_count, self.duplicate_count, self.applied_latency = late, duplicate, applied
+        if write is not None:
+            self.write(*write)
+        self.late = self.late or late_set
+        self.duplicate = self.duplicate or duplicate_set
+
+    def write(self, address, size, data):
+        lanes = byte_lanes(address, size)
+        word = address & 0xFC
+        if word == CONTROL and lanes & 1:
+            self.control = data & 0x3
+        elif word == LATENCY:
+            self.latency = merge_bytes(self.latency, data, lanes)
+        elif word == STATUS and lanes & 1:
+            self.late = self.late and not data & 0x2
+            self.duplicate = self.duplicate and not data & 0x4
+
+    def read(self, address):
+        word = address & 0xFC
+        current = self.applied_latency == self.latency
+        values = {
+            ID: BLOCK_ID,
+            CONTROL: self.control,
+            LATENCY: self.latency,
+            STATUS: int(current) | int(self.late) << 1 | int(self.duplicate) << 2,
+            LATE_COUNT: self.late_count,
+            DUPLICATE_COUNT: self.duplicate_count,
+            DEPTH: self.depth,
+        }
+        return values.get(word, 0)
+
+    @property
+    def irq(self):
+        return (self.late and self.control & 1) or (self.duplicate and self.control >> 1 & 1)
+
+
+def replay_transfers(transfers, depth=DEFAULT_DEPTH):
+    registers = Registers(depth)
+    misses = []
+    for kind, address, size, data, mask in transfers:
+        if kind == "write":
+            registers.step(write=(address, size, data))
+        else:
+            value = registers.read(address)
+            if value & mask != data & mask:
+                misses.append((address, size, value, data, mask))
+    return misses
+
+
 # Case files
 
 def hex128(value):
@@ -498,6 +600,33 @@
     return lines
 
 
+def format_transfer(kind, address, size, data, mask):
+    if kind == "write":
+        return f"ahb write {address:08x} {size} {data:08x}"
+    return f"ahb read {address:08x} {size} {data:08x} {mask:08x}"
+
+
+def read_transfers(path):
+    transfers = []
+    with open(path) as handle:
+        for number, line in enumerate(handle, 1):
+            words = line.split()
+            if not words or words[0] != "ahb":
+                continue
+            try:
+                kind = words[1]
+                if kind == "write" and len(words) == 5:
+                    transfers.append((kind, int(words[2], 16), int(words[3]), int(words[4], 16), 0))
+                elif kind == "read" and len(words) == 6:
+                    transfers.append((kind, int(words[2], 16), int(words[3]), int(words[4], 16),
+                                      int(words[5], 16)))
+                else:
+                    raise ValueError(f"unknown transfer {kind}")
+            except (IndexError, ValueError) as error:
+                raise ValueError(f"{path}:{number}: cannot parse '{line.strip()}' ({error})")
+    return transfers
+
+
 def read_case(path):
     segments = []
     expected = []
@@ -535,6 +664,8 @@
                     events["release"].append((int(args[0]), int(args[1])))
                 elif record == "end":
                     segment = None
+                elif record == "ahb" and segment is None:
+                    continue
                 else:
                     raise ValueError(f"unknown record {record}")
             except (IndexError, ValueError, AttributeError) as error:
@@ -557,6 +688,12 @@
 
     failures = 0
     for path in args.cases:
+        transfers = read_transfers(path)
+        if transfers:
+            misses = replay_transfers(transfers, args.depth)
+            failures += len(misses)
+            status = "agrees" if not misses else f"DIFFERS at {len(misses)} reads, first {misses[0]}"
+            print(f"{path}: {len(transfers)} register transfers: {status}")
         segments, expected = read_case(path)
         results = simulate_file(segments, args.depth)
         for segment, events, result in zip(segments, expected, results):
--- a/model/cases.py
+++ b/model/cases.py
@@ -9,6 +9,8 @@
 
 from prescheduler import (RESET_LATENCY, DEFAULT_DEPTH, ENGINE_DELAY, TAGS, WINDOW_ENTRIES, Beat, Segment,
                           fill_bits, format_segment, latency_of, mopa_bits, simulate, slotted_per_cycle)
+from prescheduler import (CONTROL, DEPTH, DUPLICATE_COUNT, ID, LATE_COUNT, LATENCY, STATUS, Registers,
+                          byte_lanes, format_transfer, replay_transfers)
 
 HEADER = "# Generated by model/cases.py from the reference model. Do not edit by hand."
 
@@ -727,11 +729,95 @@
     return [first, second]
 
 
+# Byte-lane register writes
+
+WRITABLE = (CONTROL, LATENCY, STATUS)
+NARROW_WRITES = [(offset, 0) for offset in range(4)] + [(0, 1), (2, 1)]
+ILLEGAL_WRITES = [(0, size) for size in range(3, 8)] + [(1, 1), (3, 1), (1, 2), (2, 2), (3, 2)]
+
+
+def lane_data(rng, current, lanes):
+    # Give every other lane the complement of the register, so a write to a wrong lane shows.
+    data = ~current & 0xFFFFFFFF
+    for lane in range(4):
+        if lanes >> lane & 1:
+            old = current >> (8 * lane) & 0xFF
+            new = rng.choice([value for value in range(256) if value != old])
+            data = (data & ~(0xFF << (8 * lane))) | (new << (8 * lane))
+    return data
+
+
+def register_transfers(depth, rng):
+    registers = Registers(depth)
+    transfers = []
+
+    def write(address, size, data):
+        registers.step(write=(address, size, data))
+        transfers.append(("write", address, size, data, 0))
+
+    def read(address, size=2):
+        mask = 0xFFFFFFFE if address & 0xFC == STATUS else 0xFFFFFFFF
+        transfers.append(("read", address, size, registers.read(address), mask))
+
+    # Read reset values at every size
+    for word in (ID, CONTROL, LATENCY, STATUS, LATE_COUNT, DUPLICATE_COUNT, DEPTH):
+        read(word)
+    for word in (ID, LATENCY):
+        for offset in range(4):
+            read(word + offset, 0)
+        for offset in (0, 2):
+            read(word + offset, 1)
+    read(LATENCY + 1, 2)
+    read(ID, 3)
+
+    # Write each lane, reading back in the next transfer
+    for word in WRITABLE:
+        for offset, size in NARROW_WRITES:
+            current = registers.read(word) if word != STATUS else 0
+            write(word + offset, size, lane_data(rng, current, byte_lanes(offset, size)))
+            read(word)
+    for offset, size in NARROW_WRITES:
+        write(LATENCY + offset, size, rng.getrandbits(32))
+        read(LATENCY, rng.randrange(3))
+
+    # Write read-only words narrow
+    for word in (ID, LATE_COUNT, DUPLICATE_COUNT, DEPTH):
+        for offset, size in NARROW_WRITES[::3]:
+            write(word + offset, size, 0xFFFFFFFF)
+            read(word)
+
+    # Send illegal transfers, which change nothing
+    write(CONTROL, 2, 0x1)
+    for word in WRITABLE:
+        for offset, size in ILLEGAL_WRITES:
+            write(word + offset, size, ~registers.read(word) & 0xFFFFFFFF)
+            read(word)
+    read(CONTROL)
+
+    # Restore the reset values
+    write(CONTROL, 2, 0)
+    write(LATENCY, 2, RESET_LATENCY)
+    read(CONTROL)
+    read(LATENCY)
+    if replay_transfers(transfers, depth):
+        raise AssertionError("the register transfers disagree with the model")
+    return transfers
+
+
+def byte_writes(depth, rng):
+    first = latency_probe("narrow_latency", 0x2A181C09, "idle", rng, 60)
+    second = latency_probe("after_narrow_core_reset", 0x2A24140C, "idle", rng, 60)
+    third = random_stream(rng, "w1c_during_reports", 160, latency=0x2A24140C, fill_share=0.45,
+                          late_share=0.15)
+    return [first, second, third]
+
+
 # Files
 
-def finish_file(path, streams, depth, rng, checks=None):
+def finish_file(path, streams, depth, rng, checks=None, transfers=()):
     rows = {}
     lines = [HEADER]
+    lines.extend(format_transfer(*transfer) for transfer in transfers)
     summary = []
     for stream in streams:
         segment, result = finalize(stream, depth, rows, rng)
@@ -819,6 +905,12 @@
     if wanted("fabric_reset"):
         finish_file(args.out / "fabric_reset.txt", fabric_reset(depth, random.Random(7)), depth,
                     random.Random(17), in_flight)
+
+    if wanted("byte_writes"):
+        transfers = register_transfers(depth, random.Random(10))
+        finish_file(args.out / "byte_writes.txt", byte_writes(depth, random.Random(20)), depth,
+                    random.Random(30), transfers=transfers)
+        print(f"  {len(transfers)} register transfers")
     return 0
 
 
--- a/model/test_prescheduler.py
+++ b/model/test_prescheduler.py
@@ -11,6 +11,8 @@
 
 import prescheduler
 from prescheduler import Beat, Segment, fill_bits, mopa_bits, simulate, simulate_file, read_case
+from prescheduler import (BLOCK_ID, CONTROL, LATENCY, RESET_LATENCY, STATUS, Registers, byte_lanes,
+                          read_transfers, replay_transfers)
 
 CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
 ROW_A = 0x020
@@ -134,8 +136,84 @@
                 self.check_readers()
 
 
+class ByteLanes(unittest.TestCase):
+
+    def test_lanes_follow_size_and_address(self):
+        self.assertEqual([byte_lanes(offset, 0) for offset in range(4)], [0x1, 0x2, 0x4, 0x8])
+        self.assertEqual([byte_lanes(offset, 1) for offset in range(4)], [0x3, 0, 0xC, 0])
+        self.assertEqual([byte_lanes(offset, 2) for offset in range(4)], [0xF, 0, 0, 0])
+        self.assertEqual([byte_lanes(0, size) for size in range(3, 8)], [0] * 5)
+
+    def test_narrow_writes_keep_other_bytes(self):
+        registers = Registers()
+        registers.write(LATENCY + 1, 0, 0xAABBCCDD)
+        self.assertEqual(registers.read(LATENCY), 0x2018CC08)
+        registers.write(LATENCY + 2, 1, 0x11223344)
+        self.assertEqual(registers.read(LATENCY), 0x1122CC08)
+        registers.write(LATENCY, 2, 0x01020304)
+        self.assertEqual(registers.read(LATENCY), 0x01020304)
+
+    def test_control_takes_byte_zero_only(self):
+        registers = Registers()
+        registers.write(CONTROL + 2, 1, 0xFFFFFFFF)
+        registers.write(CONTROL + 1, 0, 0xFFFFFFFF)
+        self.assertEqual(registers.read(CONTROL), 0)
+        registers.write(CONTROL, 0, 0xFFFFFF02)
+        self.assertEqual(registers.read(CONTROL), 2)
+
+    def test_illegal_transfers_change_nothing(self):
+        registers = Registers()
+        for offset, size in [(0, 3), (0, 7), (1, 1), (3, 1), (2, 2)]:
+            registers.write(LATENCY + offset, size, 0)
+            registers.write(CONTROL + offset, size, 0xFFFFFFFF)
+        self.assertEqual(registers.read(LATENCY), RESET_LATENCY)
+        self.assertEqual(registers.read(CONTROL), 0)
+
+    def test_reads_return_the_whole_word(self):
+        registers = Registers()
+        self.assertEqual(registers.read(3), BLOCK_ID)
+        self.assertEqual(BLOCK_ID, 0x4D495132)
+        self.assertEqual(registers.read(LATENCY + 2), RESET_LATENCY)
+
+    def test_w1c_clears_active_lanes_only(self):
+        registers = Registers()
+        registers.step(report=(1, 1, RESET_LATENCY))
+        self.assertEqual(registers.read(STATUS), 0x7)
+        registers.write(STATUS + 1, 0, 0xFFFFFFFF)
+        registers.write(STATUS + 2, 1, 0xFFFFFFFF)
+        registers.write(STATUS + 2, 2, 0xFFFFFFFF)
+        self.assertEqual(registers.read(STATUS), 0x7)
+        registers.write(STATUS, 0, 0xFFFFFF02)
+        self.assertEqual(registers.read(STATUS), 0x5)
+
+    def test_set_wins_over_a_clear_of_the_same_cycle(self):
+        registers = Registers()
+        registers.step(write=(STATUS, 0, 0x06), report=(0, 1, RESET_LATENCY))
+        self.assertEqual(registers.read(STATUS) & 0x6, 0x4)
+        registers.step(write=(STATUS, 0, 0x06), report=(0, 1, RESET_LATENCY))
+        self.assertEqual(registers.read(STATUS) & 0x6, 0)
+
+    def test_wrong_lanes_are_caught(self):
+        transfers = read_transfers(CASES / "byte_writes.txt")
+        swapped = {0x2: 0x4, 0x4: 0x2}
+        with mock.patch.object(prescheduler, "byte_lanes",
+                               lambda address, size: swapped.get(byte_lanes(address, size),
+                                                                 byte_lanes(address, size))):
+            self.assertTrue(replay_transfers(transfers))
+
+
 class CaseFiles(unittest.TestCase):
 
+    def test_register_transfers_agree_with_the_model(self):
+        paths = sorted(CASES.glob("*.txt"))
+        counted = 0
+        for path in paths:
+            with self.subTest(case=path.name):
+                transfers = read_transfers(path)
+                counted += len(transfers)
+                self.assertEqual(replay_transfers(transfers), [])
+        self.assertTrue(counted, "no case file holds register transfers")
+
     def test_case_files_agree_with_the_model(self):
         paths = sorted(CASES.glob("*.txt"))
         self.assertTrue(paths, "no case files")
