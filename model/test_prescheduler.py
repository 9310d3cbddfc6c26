# Reference model unit tests

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path
from unittest import mock

sys.path.insert(0, str(Path(__file__).resolve().parent))

import prescheduler
from prescheduler import Beat, Segment, fill_bits, mopa_bits, simulate, simulate_file, read_case
from prescheduler import (BLOCK_ID, CONTROL, LATENCY, RESET_LATENCY, STATUS, Registers, byte_lanes,
                          read_transfers, replay_transfers)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
ROW_A = 0x020
ROW_R = 0x105
OLD_DATA = 0x0123456789ABCDEF0011223344556677
NEW_DATA = 0xFEDCBA98765432100F1E2D3C4B5A6978


def mopa_beat(cycle, row, accumulator, duration=1, lane=0):
    uops = [0, 0]
    uops[lane] = mopa_bits(row, accumulator, duration)
    return Beat(cycle, 1 << lane, tuple(uops))


def fill_beat(cycle, row, tag, latency_class=0, lane=1):
    uops = [0, 0]
    uops[lane] = fill_bits(row, tag, latency_class)
    return Beat(cycle, 1 << lane, tuple(uops))


def reader_stream():
    beats = [
        fill_beat(0, ROW_R, 0),
        mopa_beat(1, ROW_A, 0, 4),
        mopa_beat(2, ROW_A, 0, 4),
        mopa_beat(3, ROW_R, 0, 4),
        mopa_beat(4, ROW_R, 1, 1, lane=1),
        fill_beat(5, ROW_R, 1),
    ]
    return Segment("readers", beats=beats, landings=[(2, 0, OLD_DATA), (10, 1, NEW_DATA)])


class Timing(unittest.TestCase):

    def test_single_mopa(self):
        result = simulate(Segment("one", beats=[mopa_beat(0, ROW_A, 0)]))
        self.assertEqual(result.accepts, [(0, 0)])
        self.assertEqual([e[:3] for e in result.engines], [(11, 0, 6)])
        self.assertIsNone(result.engines[0][4])

    def test_reader_in_the_same_beat(self):
        beat = Beat(0, 3, (fill_bits(ROW_R, 3, 0), mopa_bits(ROW_R, 1, 1)))
        result = simulate(Segment("pair", beats=[beat], landings=[(6, 3, OLD_DATA)]))
        self.assertEqual(result.releases, [(9, 3)])
        self.assertEqual(result.engines, [(14, 1, 9, beat.uops[1], OLD_DATA)])
        self.assertEqual(result.holds, [])

    def test_late_landing_holds_the_calendar(self):
        first = Beat(0, 3, (fill_bits(ROW_R, 3, 0), mopa_bits(ROW_R, 1, 1)))
        second = mopa_beat(8, ROW_A, 0)
        result = simulate(Segment("late", beats=[first, second], landings=[(7, 3, OLD_DATA)]))
        self.assertEqual(result.holds, [8])
        self.assertEqual(result.accepts, [(0, 0), (1, 9)])
        self.assertEqual(result.releases, [(10, 3)])
        self.assertEqual([e[:3] for e in result.engines], [(15, 1, 10), (20, 0, 15)])

    def test_accumulator_chain(self):
        beats = [mopa_beat(0, ROW_A, 0, 4), mopa_beat(0, ROW_A, 0, 4)]
        result = simulate(Segment("chain", beats=beats))
        self.assertEqual(result.accepts, [(0, 0), (1, 1)])
        self.assertEqual([e[:3] for e in result.engines], [(11, 0, 6), (15, 0, 10)])
        self.assertEqual(result.uops[1].selections, [result.uops[0].booked + 1])

    def test_two_fills_of_one_beat_take_two_slots(self):
        beat = Beat(0, 3, (fill_bits(0x005, 1, 0), fill_bits(0x205, 2, 0)))
        result = simulate(Segment("two", beats=[beat], landings=[(5, 1, 1), (6, 2, 2)]))
        self.assertEqual([op.start for op in result.uops], [8, 9])
        self.assertEqual(result.releases, [(9, 1), (10, 2)])

    def test_failed_booking_is_retried(self):
        latency = (67 << 24) | 0x181008
        beat = Beat(0, 3, (fill_bits(0x005, 0, 3), fill_bits(0x205, 1, 3)))
        result = simulate(Segment("retry", latency, beats=[beat], landings=[(60, 0, 1), (61, 1, 2)]), depth=64)
        self.assertEqual(result.releases, [(68, 0), (69, 1)])
        self.assertEqual(result.uops[1].selections, [3, 5])

    def test_duplicate_landing_is_dropped(self):
        beats = [fill_beat(0, ROW_R, 2), mopa_beat(4, ROW_R, 0)]
        landings = [(1, 2, OLD_DATA), (3, 2, NEW_DATA)]
        result = simulate(Segment("duplicate", beats=beats, landings=landings))
        self.assertEqual(result.dropped, [(3, 2)])
        self.assertEqual(result.engines[0][4], OLD_DATA)


class Credits(unittest.TestCase):

    def test_window_fills_and_frees(self):
        latency = (255 << 24) | 0x181008
        beats = [fill_beat(0, j, j, 3, lane=0) for j in range(32)]
        landings = [(100 + j, j, j) for j in range(32)]
        result = simulate(Segment("window", latency, beats=beats, landings=landings), depth=64)
        self.assertEqual(result.accepts[:31], [(j, j) for j in range(31)])
        self.assertEqual(result.accepts[31], (31, 194))


class ReaderRule(unittest.TestCase):

    def check_readers(self):
        result = simulate(reader_stream())
        fill = result.uops[5]
        late_reader = result.uops[3]
        self.assertEqual(late_reader.start, 15)
        self.assertEqual(fill.start, late_reader.finish)
        operands = {e[2]: e[4] for e in result.engines}
        self.assertEqual(operands[15], OLD_DATA)
        self.assertEqual(operands[10], OLD_DATA)
        self.assertEqual(result.releases, [(9, 0), (20, 1)])

    def test_fill_waits_for_older_readers(self):
        self.check_readers()

    def test_broken_reader_rule_is_caught(self):
        def older_fills_only(simulator, op):
            deps = [other for other in simulator.row_ops.get(op.row, []) if other.is_fill]
            simulator.row_ops[op.row] = [op]
            simulator.last_fill[op.row] = op
            return deps

        with mock.patch.object(prescheduler.Simulator, "fill_dependencies", older_fills_only):
            with self.assertRaises(AssertionError):
                self.check_readers()


class ByteLanes(unittest.TestCase):

    def test_lanes_follow_size_and_address(self):
        self.assertEqual([byte_lanes(offset, 0) for offset in range(4)], [0x1, 0x2, 0x4, 0x8])
        self.assertEqual([byte_lanes(offset, 1) for offset in range(4)], [0x3, 0, 0xC, 0])
        self.assertEqual([byte_lanes(offset, 2) for offset in range(4)], [0xF, 0, 0, 0])
        self.assertEqual([byte_lanes(0, size) for size in range(3, 8)], [0] * 5)

    def test_narrow_writes_keep_other_bytes(self):
        registers = Registers()
        registers.write(LATENCY + 1, 0, 0xAABBCCDD)
        self.assertEqual(registers.read(LATENCY), 0x2018CC08)
        registers.write(LATENCY + 2, 1, 0x11223344)
        self.assertEqual(registers.read(LATENCY), 0x1122CC08)
        registers.write(LATENCY, 2, 0x01020304)
        self.assertEqual(registers.read(LATENCY), 0x01020304)

    def test_control_takes_byte_zero_only(self):
        registers = Registers()
        registers.write(CONTROL + 2, 1, 0xFFFFFFFF)
        registers.write(CONTROL + 1, 0, 0xFFFFFFFF)
        self.assertEqual(registers.read(CONTROL), 0)
        registers.write(CONTROL, 0, 0xFFFFFF02)
        self.assertEqual(registers.read(CONTROL), 2)

    def test_illegal_transfers_change_nothing(self):
        registers = Registers()
        for offset, size in [(0, 3), (0, 7), (1, 1), (3, 1), (2, 2)]:
            registers.write(LATENCY + offset, size, 0)
            registers.write(CONTROL + offset, size, 0xFFFFFFFF)
        self.assertEqual(registers.read(LATENCY), RESET_LATENCY)
        self.assertEqual(registers.read(CONTROL), 0)

    def test_reads_return_the_whole_word(self):
        registers = Registers()
        self.assertEqual(registers.read(3), BLOCK_ID)
        self.assertEqual(BLOCK_ID, 0x4D495132)
        self.assertEqual(registers.read(LATENCY + 2), RESET_LATENCY)

    def test_w1c_clears_active_lanes_only(self):
        registers = Registers()
        registers.step(report=(1, 1, RESET_LATENCY))
        self.assertEqual(registers.read(STATUS), 0x7)
        registers.write(STATUS + 1, 0, 0xFFFFFFFF)
        registers.write(STATUS + 2, 1, 0xFFFFFFFF)
        registers.write(STATUS + 2, 2, 0xFFFFFFFF)
        self.assertEqual(registers.read(STATUS), 0x7)
        registers.write(STATUS, 0, 0xFFFFFF02)
        self.assertEqual(registers.read(STATUS), 0x5)

    def test_set_wins_over_a_clear_of_the_same_cycle(self):
        registers = Registers()
        registers.step(write=(STATUS, 0, 0x06), report=(0, 1, RESET_LATENCY))
        self.assertEqual(registers.read(STATUS) & 0x6, 0x4)
        registers.step(write=(STATUS, 0, 0x06), report=(0, 1, RESET_LATENCY))
        self.assertEqual(registers.read(STATUS) & 0x6, 0)

    def test_wrong_lanes_are_caught(self):
        transfers = read_transfers(CASES / "byte_writes.txt")
        swapped = {0x2: 0x4, 0x4: 0x2}
        with mock.patch.object(prescheduler, "byte_lanes",
                               lambda address, size: swapped.get(byte_lanes(address, size),
                                                                 byte_lanes(address, size))):
            self.assertTrue(replay_transfers(transfers))


class CaseFiles(unittest.TestCase):

    def test_register_transfers_agree_with_the_model(self):
        paths = sorted(CASES.glob("*.txt"))
        counted = 0
        for path in paths:
            with self.subTest(case=path.name):
                transfers = read_transfers(path)
                counted += len(transfers)
                self.assertEqual(replay_transfers(transfers), [])
        self.assertTrue(counted, "no case file holds register transfers")

    def test_case_files_agree_with_the_model(self):
        paths = sorted(CASES.glob("*.txt"))
        self.assertTrue(paths, "no case files")
        for path in paths:
            with self.subTest(case=path.name):
                segments, expected = read_case(path)
                for events, result in zip(expected, simulate_file(segments)):
                    self.assertEqual(events["accept"], result.accepts)
                    self.assertEqual(sorted(events["engine"]), sorted(result.engines))
                    self.assertEqual(sorted(events["release"]), sorted(result.releases))

    def test_generator_reproduces_the_case_files(self):
        with tempfile.TemporaryDirectory() as folder:
            subprocess.run([sys.executable, str(Path(__file__).with_name("cases.py")), "--out", folder],
                           check=True, capture_output=True)
            for path in sorted(Path(folder).glob("*.txt")):
                with self.subTest(case=path.name):
                    self.assertEqual(path.read_text(), (CASES / path.name).read_text())


if __name__ == "__main__":
    unittest.main(verbosity=2)
