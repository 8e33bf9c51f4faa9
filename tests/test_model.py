#!/usr/bin/env python3
# ============================================================================
# test_model.py : unit checks of the reference model and generator
# ============================================================================

import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases
import vlsu_model as vm


def load_lane(result, lane):
    return (result.load_beat >> (32 * lane)) & 0xFFFFFFFF


def read_records(path):
    records = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        value = int(line, 16)
        records.append((value >> gen_cases.PAYLOAD_BITS,
                        value & ((1 << gen_cases.PAYLOAD_BITS) - 1)))
    return records


class AddressMap(unittest.TestCase):

    def test_fields(self):
        address = 0b1011_0110_1101_1100
        self.assertEqual(vm.half_of(address), 1)
        self.assertEqual(vm.bank_of(address), 3)
        self.assertEqual(vm.row_of(address), 0b1011_0110)
        self.assertEqual(vm.macro_of(address), (3 + 1 + 2 + 3 + 2) % 4)

    def test_aligned_vector_spans_eight_banks(self):
        for base in range(0, 0x10000, 0x148):
            base &= 0xFFF8
            addresses = vm.lane_addresses(vm.Command(base=base))
            banks = {vm.bank_of(a) for a in addresses}
            self.assertEqual(len(banks), 8)
            self.assertTrue(vm.conflict_free(addresses, [True] * 16))

    def test_power_of_two_pitch_rotates_macros(self):
        for shift in range(8, 16):
            pitch = 1 << shift
            steps = min(4, 0x10000 // pitch)
            macros = {vm.macro_of((pitch * step) & 0xFFFF)
                      for step in range(steps)}
            self.assertEqual(len(macros), steps, "pitch %d" % pitch)


class Commands(unittest.TestCase):

    def test_encode_decode(self):
        command = vm.Command(store=True, mode=vm.MODE_STRIDED, tag=45,
                             base=0xBEEC, stride=-12, mask=0x5A5A)
        word = command.encode()
        self.assertEqual((word >> 56) & 1, 1)
        self.assertEqual((word >> 54) & 3, 1)
        self.assertEqual((word >> 48) & 0x3F, 45)
        self.assertEqual((word >> 32) & 0xFFFF, 0xBEEC)
        self.assertEqual((word >> 16) & 0xFFFF, 0xFFF4)
        self.assertEqual(vm.Command.decode(word), command)

    def test_beats_needed(self):
        self.assertEqual(vm.Command(store=False).beats_needed(), 0)
        self.assertEqual(vm.Command(store=True).beats_needed(), 1)
        self.assertEqual(vm.Command(mode=vm.MODE_INDEXED).beats_needed(), 1)
        self.assertEqual(vm.Command(store=True, mode=vm.MODE_INDEXED)
                         .beats_needed(), 2)
        self.assertEqual(vm.Command(store=True, mode=vm.MODE_RESERVED)
                         .beats_needed(), 0)

    def test_strided_wraps(self):
        addresses = vm.lane_addresses(vm.Command(mode=vm.MODE_STRIDED,
                                                 base=8, stride=-4))
        self.assertEqual(addresses[3], 0xFFFC)


class Model(unittest.TestCase):

    def test_store_then_load(self):
        model = vm.VlsuModel()
        values = list(range(0x1000, 0x1010))
        model.perform(vm.Command(store=True, base=0x40),
                      [vm.make_beat(values)])
        result = model.perform(vm.Command(base=0x40))
        self.assertEqual([load_lane(result, i) for i in range(16)], values)
        self.assertEqual(result.known_bytes, (1 << 64) - 1)
        self.assertFalse(result.error)

    def test_byte_enables(self):
        model = vm.VlsuModel()
        model.perform(vm.Command(store=True, base=0, mask=1),
                      [vm.make_beat([0x11223344] * 16)])
        model.perform(vm.Command(store=True, base=0, mask=1),
                      [vm.make_beat([0xAABBCCDD] * 16, [0b0101] * 16)])
        result = model.perform(vm.Command(base=0, mask=1))
        self.assertEqual(load_lane(result, 0), 0x11BB33DD)

    def test_highest_lane_wins(self):
        model = vm.VlsuModel()
        values = [lane * 0x01010101 for lane in range(16)]
        enables = [0xF] * 16
        enables[15] = 0b0010
        model.perform(vm.Command(store=True, mode=vm.MODE_STRIDED, base=0x100,
                                 stride=0), [vm.make_beat(values, enables)])
        result = model.perform(vm.Command(base=0x100, mask=1))
        self.assertEqual(load_lane(result, 0), 0x0E0E0F0E)

    def test_scatter_duplicates(self):
        model = vm.VlsuModel()
        indices = [0, 4, 0, 4] + [8] * 12
        values = list(range(1, 17))
        model.perform(vm.Command(store=True, mode=vm.MODE_INDEXED, base=0x200),
                      [vm.make_beat(indices), vm.make_beat(values)])
        result = model.perform(vm.Command(base=0x200, mask=0x7))
        self.assertEqual([load_lane(result, i) for i in range(3)], [3, 4, 16])

    def test_misaligned_base_load(self):
        model = vm.VlsuModel()
        result = model.perform(vm.Command(base=0x0002))
        self.assertTrue(result.error)
        self.assertEqual(result.load_beat, 0)
        self.assertEqual(result.known_bytes, (1 << 64) - 1)

    def test_misaligned_lanes_store(self):
        model = vm.VlsuModel()
        model.perform(vm.Command(store=True, base=0x300),
                      [vm.make_beat([0] * 16)])
        result = model.perform(vm.Command(store=True, mode=vm.MODE_STRIDED,
                                          base=0x300, stride=6),
                               [vm.make_beat([0xFFFFFFFF] * 16)])
        self.assertTrue(result.error)
        loaded = model.perform(vm.Command(base=0x300))
        expected = [0] * 16
        for lane in range(0, 16, 2):
            if 6 * lane < 64:
                expected[(6 * lane) // 4] = 0xFFFFFFFF
        self.assertEqual([load_lane(loaded, i) for i in range(16)], expected)

    def test_reserved_mode_and_empty_mask(self):
        model = vm.VlsuModel()
        result = model.perform(vm.Command(mode=vm.MODE_RESERVED))
        self.assertTrue(result.error)
        self.assertEqual(result.load_beat, 0)
        result = model.perform(vm.Command(mode=vm.MODE_RESERVED, store=True))
        self.assertTrue(result.error)
        self.assertIsNone(result.load_beat)
        result = model.perform(vm.Command(base=0x2, mask=0))
        self.assertFalse(result.error)
        self.assertEqual(result.load_beat, 0)

    def test_unknown_bytes_are_not_checked(self):
        model = vm.VlsuModel()
        model.perform(vm.Command(store=True, base=0, mask=1),
                      [vm.make_beat([0xFFFFFFFF] * 16, [0b1000] * 16)])
        result = model.perform(vm.Command(base=0, mask=3))
        self.assertEqual(result.known_bytes & 0xFF, 0x08)
        self.assertEqual(result.known_bytes >> 8, (1 << 56) - 1)

    def test_wrong_beat_count(self):
        with self.assertRaises(ValueError):
            vm.VlsuModel().perform(vm.Command(store=True), [])

    def test_gather_words(self):
        addresses = [64 * lane for lane in range(16)]
        self.assertEqual(vm.busiest_bank_words(addresses, [True] * 16), 16)
        addresses = [0, 4] * 8
        self.assertEqual(vm.busiest_bank_words(addresses, [True] * 16), 1)


class Generator(unittest.TestCase):

    def test_cases_parse_and_match_committed(self):
        with tempfile.TemporaryDirectory() as directory:
            names = gen_cases.generate(directory)
            for name in names:
                fresh = Path(directory) / (name + ".hex")
                records = read_records(fresh)
                self.assertEqual(records[-1][0], gen_cases.RECORD_END)
                self.assertLessEqual(len(records), gen_cases.CASE_LIMIT)
                kinds = {kind for kind, _ in records}
                self.assertTrue(kinds <= {1, 2, 3, 4, 5, 6, 0xFF})
                commands = sum(kind == 1 for kind, _ in records)
                completions = sum(kind == 4 for kind, _ in records)
                self.assertEqual(commands, completions)
                committed = ROOT / "tests" / "cases" / (name + ".hex")
                self.assertEqual(committed.read_text(), fresh.read_text(),
                                 "rerun model/gen_cases.py")
            manifest = (ROOT / "tests" / "cases" / "cases.txt").read_text()
            listed = [line for line in manifest.splitlines()
                      if line and not line.startswith("//")]
            self.assertEqual(listed, names)

    def test_word_address(self):
        for bank, macro, row in ((3, 0, 0), (3, 1, 140), (5, 2, 255), (0, 3, 77)):
            address = gen_cases.word_address(bank, macro, row)
            self.assertEqual((vm.bank_of(address), vm.macro_of(address),
                              vm.row_of(address)), (bank, macro, row))

    def test_beats_follow_commands(self):
        records = read_records(ROOT / "tests" / "cases" / "errors.hex")
        owed = 0
        for kind, payload in records:
            if kind == gen_cases.RECORD_COMMAND:
                self.assertEqual(owed, 0)
                owed = vm.Command.decode(payload).beats_needed()
            elif kind == gen_cases.RECORD_BEAT:
                owed -= 1
        self.assertEqual(owed, 0)


if __name__ == "__main__":
    unittest.main()
