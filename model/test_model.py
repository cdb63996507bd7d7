"""Unit tests of the reference model and the case generator."""

import random
import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
from mgt_model import (  # noqa: E402
    CLEAR_ALL, DENSE_WRITE, FMT_BITMAP, FMT_DENSE, FMT_EMPTY, FMT_RUN_LIST, HALFWORDS,
    LINKS, MASTER, PTR_WRITE, READ_DENSE, READ_PTR, READ_REC, REC_WRITE, SEL_DENSE0,
    SEL_PTR0, SEL_REC0, Driver, Record, TableController, TableImage, TableOverflow,
    bitmap_length, check_make_before_break, choose_record, command, decode_bitmap,
    decode_run_list, encode_bitmap, encode_run_list, lookup, make_entry, pack, parity,
    run_list_length, run_mask, split_payload, with_parity_halfword,
)

ALL_LINKS = (1 << LINKS) - 1


def image_with_record(group, fmt, payload, length, first):
    image = TableImage()
    image.set_entry(group, make_entry(fmt, length, first))
    for j, data in enumerate(split_payload(payload, length)):
        image.set_halfword(first + j, with_parity_halfword(data))
    return image


class EncodingTest(unittest.TestCase):

    def test_entry_parity_is_even(self):
        for fmt in range(4):
            for length in range(1, 9):
                entry = make_entry(fmt, length, 0x2A5)
                self.assertEqual(parity(entry), 0)
                self.assertEqual((entry >> 10) & 7, length - 1)

    def test_halfword_parity_is_even(self):
        for data in (0, 1, 0x7FFFFFFF, 0x12345678):
            self.assertEqual(parity(with_parity_halfword(data)), 0)

    def test_run_list_edges(self):
        runs = [(10, 5), (190, 200), (192, 195), (191, 191), (0, 0)]
        self.assertEqual(decode_run_list(encode_run_list(runs)), run_mask(190, 191) | 1)

    def test_only_n_run_runs_count(self):
        runs = [(8 * i, 8 * i) for i in range(12)]
        payload = encode_run_list(runs)
        self.assertEqual(bin(decode_run_list(payload, 6)).count("1"), 6)
        self.assertEqual(bin(decode_run_list(payload, 8)).count("1"), 8)
        self.assertEqual(bin(decode_run_list(payload, 12)).count("1"), 12)

    def test_bitmap_round_trip(self):
        rng = random.Random(5)
        for _ in range(200):
            mask = gen_cases.mask_with_leaves(rng, rng.randint(1, 24))
            payload, leaves = encode_bitmap(mask)
            self.assertEqual(decode_bitmap(payload), mask)
            self.assertLessEqual(bitmap_length(leaves), 7)

    def test_lengths(self):
        self.assertEqual([run_list_length(c) for c in range(1, 13)], [1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 7])
        self.assertEqual(bitmap_length(4), 2)
        self.assertEqual(bitmap_length(5), 3)
        self.assertEqual(bitmap_length(24), 7)

    def test_choose_record_takes_shorter(self):
        self.assertEqual(choose_record(run_mask(3, 150)).fmt, FMT_RUN_LIST)
        self.assertEqual(choose_record(0x55), Record(FMT_BITMAP, 0x55000001, 2))
        self.assertEqual(choose_record(0x15).fmt, FMT_RUN_LIST)
        spread = sum(1 << (8 * k) for k in range(8))
        self.assertEqual(choose_record(spread).fmt, FMT_BITMAP)
        many = sum(1 << (2 * k) for k in range(12))
        self.assertEqual(choose_record(many, 8).fmt, FMT_BITMAP)


class LookupTest(unittest.TestCase):

    def test_empty_and_garbage_empty(self):
        image = TableImage()
        image.set_entry(9, make_entry(FMT_EMPTY, 3, 77))
        self.assertEqual(lookup(image, 9), (0, 0, None))
        self.assertEqual(lookup(image, 10), (0, 0, None))

    def test_record_wraps(self):
        mask = gen_cases.mask_with_leaves(random.Random(1), 18)
        payload, leaves = encode_bitmap(mask)
        image = image_with_record(3, FMT_BITMAP, payload, bitmap_length(leaves), HALFWORDS - 2)
        self.assertEqual(lookup(image, 3).mask, mask)

    def test_beyond_length_reads_zero(self):
        payload = encode_run_list([(40, 47), (2, 6)], 3)
        image = image_with_record(0, FMT_RUN_LIST, payload, 1, 100)
        image.set_halfword(101, with_parity_halfword(0x7FFFFFFF) ^ (1 << 31))
        self.assertEqual(lookup(image, 0), (run_mask(40, 47) | run_mask(2, 6) | 1, 0, None))

    def test_pointer_errors(self):
        image = TableImage()
        image.set_entry(600, make_entry(FMT_RUN_LIST, 1, 4) ^ (1 << 15))
        image.set_entry(7, make_entry(FMT_RUN_LIST, 8, 4))
        self.assertEqual(lookup(image, 600), (0, 1, (SEL_PTR0 + 1, 150 - 128)))
        self.assertEqual(lookup(image, 7), (0, 1, (SEL_PTR0, 1)))

    def test_record_error_reports_first_bad_halfword(self):
        mask = gen_cases.mask_with_leaves(random.Random(2), 24)
        payload, _ = encode_bitmap(mask)
        image = image_with_record(1, FMT_BITMAP, payload, 7, 13)
        for index in (17, 15):
            image.set_halfword(index, image.halfword(index) ^ (1 << 31))
        self.assertEqual(lookup(image, 1), (0, 1, (SEL_REC0 + (7 & 3), 7 >> 2)))

    def test_dense_error_order(self):
        image = TableImage()
        image.set_entry(2, make_entry(FMT_DENSE, 1, 40))
        image.dense[40] = ALL_LINKS
        self.assertEqual(lookup(image, 2), (ALL_LINKS, 0, None))
        image.dense_parity[40] = 0b110
        self.assertEqual(lookup(image, 2), (0, 1, (SEL_DENSE0 + 1, 40)))
        image.dense_parity[40] = 0b100
        self.assertEqual(lookup(image, 2), (0, 1, (SEL_DENSE0 + 2, 40)))


class ControllerTest(unittest.TestCase):

    def test_writes_compute_parity(self):
        table = TableController()
        entry = make_entry(FMT_RUN_LIST, 1, 4) ^ (1 << 15)
        table.execute(command(PTR_WRITE, 0, (entry, 0)))
        table.execute(command(REC_WRITE, 2, (encode_run_list([(1, 9)]) | (1 << 31), 0)))
        self.assertEqual(lookup(table.copies[3], 0).mask, run_mask(1, 9))
        self.assertEqual(table.execute(command(READ_PTR, 0))[0], make_entry(FMT_RUN_LIST, 1, 4))

    def test_dense_write_and_read(self):
        table = TableController()
        mask = (1 << 191) | 1
        words = [(mask >> (32 * j)) & 0xFFFFFFFF for j in range(6)]
        table.execute(command(DENSE_WRITE, 63, words))
        self.assertEqual(table.execute(command(READ_DENSE, 63)), words + [0b101])

    def test_injection_hits_one_copy_once(self):
        table = TableController()
        table.arm_injection(2, 0b0010)
        table.execute(command(READ_REC, 0))
        table.execute(command(CLEAR_ALL))
        entry = make_entry(FMT_DENSE, 1, 3)
        table.execute(command(PTR_WRITE, 1, (entry << 16, 0)))
        self.assertEqual(lookup(table.copies[2], 5).report, (SEL_PTR0, 1))
        self.assertEqual(lookup(table.copies[0], 5).err, 0)
        self.assertEqual(lookup(table.master, 5).err, 0)
        table.execute(command(PTR_WRITE, 1, (entry << 16, 0)))
        self.assertEqual(lookup(table.copies[2], 5).err, 0)

    def test_injection_in_master_and_repair(self):
        table = TableController()
        table.arm_injection(MASTER, 0b01)
        table.execute(command(REC_WRITE, 9, (1, 0)))
        self.assertEqual(table.execute(command(READ_REC, 9))[0], 1)
        self.assertFalse(table.repair("rec", 9))
        table.execute(command(REC_WRITE, 9, (1, 0)))
        table.copies[1].rec[9] ^= 1 << 63
        self.assertTrue(table.repair("rec", 9))
        self.assertEqual(table.copies[1].rec[9], table.master.rec[9])

    def test_bad_commands(self):
        table = TableController()
        with self.assertRaises(ValueError):
            table.execute(command(8))
        with self.assertRaises(ValueError):
            table.execute(command(PTR_WRITE, 256))


class PackerTest(unittest.TestCase):

    def test_full_store_of_one_run_groups(self):
        masks = {g: run_mask(g % 180, g % 180 + g // 180) for g in range(1024)}
        placements = pack(masks)
        self.assertEqual(sum(p.record.length for p in placements), HALFWORDS)
        self.assertTrue(all(p.record.fmt == FMT_RUN_LIST for p in placements))

    def test_overflow_moves_longest_to_dense_then_reports(self):
        rng = random.Random(3)
        long_masks = [gen_cases.mask_with_leaves(rng, 24) for _ in range(70)]
        masks = {g: long_masks[g] for g in range(70)}
        masks.update({70 + g: run_mask(g % 150, g % 150 + 1 + g // 150) for g in range(600)})
        placements = pack(masks)
        dense = [p for p in placements if p.record.fmt == FMT_DENSE]
        self.assertEqual(len(dense), 64)
        with self.assertRaises(TableOverflow):
            pack(masks, reserve_halfwords=600)

    def test_equal_masks_share(self):
        masks = {1: run_mask(3, 4), 900: run_mask(3, 4), 5: run_mask(7, 7)}
        driver = Driver()
        driver.load(masks)
        self.assertEqual(driver.shadow.entry(1), driver.shadow.entry(900))
        self.assertEqual(driver.halfwords_used(), 2)


class UpdateTest(unittest.TestCase):

    def setUp(self):
        rng = random.Random(7)
        self.old = {g: gen_cases.mixed_mask(rng, 8) for g in range(0, 400, 2)}
        self.driver = Driver()
        self.load = self.driver.load(self.old)
        self.new = dict(self.old)
        for group in range(0, 200, 2):
            self.new[group] = gen_cases.mixed_mask(rng, 8)
        self.new[2] = 0
        self.new[3] = self.old[10]
        self.update = self.driver.update({g: self.new.get(g, 0) for g in range(200)})

    def table_after_load(self):
        table = TableController()
        for cmd in self.load:
            table.execute(cmd)
        return table

    def test_update_makes_before_breaking(self):
        table = self.table_after_load()
        self.assertEqual(check_make_before_break(table, self.update, self.old, self.new), [])
        for group in range(400):
            self.assertEqual(lookup(table.copies[0], group).mask, self.new.get(group, 0))

    def test_check_fails_when_pointers_go_first(self):
        pointers = [c for c in self.update if c.opcode == PTR_WRITE]
        others = [c for c in self.update if c.opcode != PTR_WRITE]
        table = self.table_after_load()
        self.assertNotEqual(check_make_before_break(table, pointers + others, self.old, self.new), [])

    def test_freed_space_waits_for_release(self):
        pending = set(self.driver.pending[0])
        self.assertTrue(pending)
        self.assertFalse(any(self.driver.free_halfwords[h] for h in pending))
        self.driver.release()
        self.assertTrue(all(self.driver.free_halfwords[h] for h in pending))


class CaseFileTest(unittest.TestCase):

    def test_replay_catches_a_wrong_mask(self):
        case = gen_cases.build_formats(8)
        with tempfile.TemporaryDirectory() as directory:
            for name, text in gen_cases.case_files(case).items():
                Path(directory, name).write_text(text)
            self.assertEqual(gen_cases.replay(directory, "formats", 8), [])

            path = Path(directory, "formats_look.hex")
            lines = path.read_text().splitlines()
            index = next(i for i, line in enumerate(lines) if line.startswith("// group")) + 3
            lines[index] = "%08X" % (int(lines[index], 16) ^ 1)
            path.write_text("\n".join(lines) + "\n")
            self.assertNotEqual(gen_cases.replay(directory, "formats", 8), [])

    def test_replay_catches_a_missing_header(self):
        case = gen_cases.build_formats(8)
        with tempfile.TemporaryDirectory() as directory:
            for name, text in gen_cases.case_files(case).items():
                Path(directory, name).write_text(text.split("\n", 1)[1])
            self.assertNotEqual(gen_cases.replay(directory, "formats", 8), [])


if __name__ == "__main__":
    unittest.main()
