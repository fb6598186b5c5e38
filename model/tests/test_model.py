# Reference model self-tests

import pathlib
import random
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

import bpf_model as model
import pictures


def group_with_runs(generator, count):
    cuts = sorted(generator.sample(range(1, model.GROUP_PIXELS), count - 1))
    bounds = [0] + cuts + [model.GROUP_PIXELS]
    codes = []
    value = generator.randrange(64)
    for start, end in zip(bounds, bounds[1:]):
        codes.extend([value] * (end - start))
        value = (value + generator.randrange(1, 64)) % 64
    return codes


def plane_bits(codes, plane):
    return [(code >> plane) & 1 for code in codes]


def word_bits(word):
    return [(word >> i) & 1 for i in range(model.GROUP_PIXELS)]


class GroupCoding(unittest.TestCase):
    def round_trip(self, codes):
        words = model.pack_group(codes)
        slot = model.slot_word(words)
        self.assertEqual(model.decode_slot_word(slot), codes)
        for plane in range(model.PLANES):
            self.assertEqual(word_bits(model.plane_word(model.decode_slot_word(slot), plane)),
                             plane_bits(codes, plane))
        return words

    def test_run_groups(self):
        generator = random.Random(1)
        for count in range(1, model.MAX_RUNS + 1):
            for _ in range(200):
                codes = group_with_runs(generator, count)
                words = self.round_trip(codes)
                self.assertEqual(len(words), 1)
                self.assertEqual(words[0] >> 124, 0)
                self.assertEqual((words[0] >> 120) & 15, count - 1)

    def test_raw_escapes(self):
        generator = random.Random(2)
        for count in range(model.MAX_RUNS + 1, model.GROUP_PIXELS + 1):
            for _ in range(50):
                codes = group_with_runs(generator, count)
                words = self.round_trip(codes)
                self.assertEqual(len(words), 2)
                self.assertEqual(words[0] >> 120, 0x80)
                self.assertEqual(words[1] >> 120, 0)

    def test_field_positions(self):
        codes = [5] * 3 + [63] * 37
        self.assertEqual(model.pack_group(codes), [1 << 120 | (63 << 6 | 37) << 12 | 5 << 6 | 3])
        raw = list(range(40))
        first, second = model.pack_group(raw)
        self.assertEqual((first >> 6 * 19) & 63, 19)
        self.assertEqual(second & 63, 20)
        self.assertEqual((second >> 6 * 19) & 63, 39)

    def test_positions_past_last_run(self):
        word = 1 << 120 | (9 << 6 | 10) << 12 | 4 << 6 | 7
        self.assertEqual(model.decode_slot_word(word), [4] * 7 + [9] * 33)

    def test_stream_parse(self):
        generator = random.Random(3)
        groups = []
        for _ in range(model.BLOCK_GROUPS):
            groups.append(group_with_runs(generator, generator.randrange(1, 41)))
        words = []
        for codes in groups:
            words.extend(model.pack_group(codes))
        self.assertLessEqual(len(words), 432)
        slot = model.fill_slot(words)
        self.assertEqual([model.decode_slot_word(data) for data in slot], groups)


class Diffuser(unittest.TestCase):
    def test_saturation(self):
        self.assertEqual(model.diffuse_pixel(255, 3, 3), (63, 2, 1))
        self.assertEqual(model.diffuse_pixel(253, 1, 2), (63, 2, 1))
        self.assertEqual(model.diffuse_pixel(251, 1, 2), (63, 1, 1))
        self.assertEqual(model.diffuse_pixel(0, 0, 0), (0, 0, 0))

    def test_output_ranges(self):
        for pixel in range(256):
            for residual in range(2):
                for error in range(3):
                    code, error_out, residual_out = model.diffuse_pixel(pixel, residual, error)
                    self.assertLess(code, 64)
                    self.assertLessEqual(error_out, 2)
                    self.assertLessEqual(residual_out, 1)

    def test_error_loop(self):
        codes, residuals, error = model.diffuse_partition_row([2] * 240, [0] * 240, 0, True)
        self.assertEqual(codes[:6], [0, 0, 1, 0, 0, 1])
        self.assertEqual(residuals[:3], [1, 1, 0])
        self.assertEqual(error, 0)

    def test_line_start_error(self):
        codes, _, _ = model.diffuse_partition_row([2] * 240, [0] * 240, 2, False)
        self.assertEqual(codes[:3], [1, 0, 0])
        codes, _, _ = model.diffuse_partition_row([2] * 240, [0] * 240, 2, True)
        self.assertEqual(codes[:3], [0, 0, 1])

    def test_error_crosses_partitions(self):
        generator = random.Random(4)
        line = [generator.randrange(256) for _ in range(model.WIDTH)]
        old = [generator.randrange(2) for _ in range(model.WIDTH)]
        expected = []
        error = 0
        for pixel, residual in zip(line, old):
            code, error, _ = model.diffuse_pixel(pixel, residual, error)
            expected.append(code)
        picture = [[line] * model.HEIGHT for _ in range(model.COLORS)]
        residuals = [[old] * model.HEIGHT for _ in range(model.COLORS)]
        codes, _ = model.diffuse_frame(picture, residuals)
        self.assertEqual(codes[2][539], expected)

    def test_zero_residuals(self):
        picture = pictures.picture("mixed", 3)
        zeros = [[[0] * model.WIDTH for _ in range(model.HEIGHT)] for _ in range(model.COLORS)]
        self.assertEqual(model.diffuse_frame(picture, None), model.diffuse_frame(picture, zeros))


class FrameMemory(unittest.TestCase):
    def test_residual_word_format(self):
        word = model.pack_residual_word([1] + [0] * 15, [0] * 15 + [3], [0] * 16)
        self.assertEqual(word, 1 << 4 | 3 << (8 * 15 + 2))
        self.assertEqual(model.unpack_residual_word(word),
                         ([1] + [0] * 15, [0] * 15 + [3], [0] * 16))

    def test_addresses(self):
        self.assertEqual(model.coded_address(1, 2, 14, 3, 431), 0x20000 | 2 << 15 | 14 << 11 | 3 << 9 | 431)
        self.assertEqual(model.residual_address(1, 3, 539, 14), 0x40000 + (1 << 16 | 3 << 14 | 539 << 4 | 14))
        self.assertEqual(model.coded_address(0, 0, 0, 0, 1, base=0xFFFFFF), 0)
        self.assertEqual(model.partition_write_address(0, color=2, block=14, word=511), 0x5DFF)
        self.assertEqual(model.partition_read_address(1, buffer=1, color=2, block=14, word=511), 0xDDFF)

    def test_regions_disjoint(self):
        coded = {model.coded_address(buffer, color, block, partition, word)
                 for buffer in range(2) for color in range(3) for block in range(15)
                 for partition in range(4) for word in range(512)}
        residual = {model.residual_address(buffer, partition, row, word)
                    for buffer in range(2) for partition in range(4) for row in range(540)
                    for word in range(15)}
        self.assertEqual(len(coded), 2 * 3 * 15 * 4 * 512)
        self.assertEqual(len(residual), 2 * 4 * 540 * 15)
        self.assertFalse(coded & residual)

    def test_residual_round_trip(self):
        codes, residuals = model.diffuse_frame(pictures.picture("mixed", 0))
        memory = model.frame_writes(codes, residuals, buffer=1)
        self.assertEqual(model.read_residuals(memory, 1), residuals)


class Display(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.codes, _ = model.diffuse_frame(pictures.picture("mixed", 2))

    def test_dmd_word_order(self):
        self.assertEqual(model.dmd_column(3, 5, 39), 959)
        self.assertEqual(model.dmd_column(1, 2, 7), 327)
        for color, block, plane in ((0, 0, 0), (1, 7, 3), (2, 14, 5)):
            words = model.dmd_load(self.codes, color, block, plane)
            self.assertEqual(len(words), 216)
            for group, (row, segment, data) in enumerate(words):
                self.assertEqual(row, 36 * block + group // 6)
                self.assertEqual(segment, group % 6)
                self.assertEqual(data, model.dmd_word_direct(self.codes, color, row, segment, plane))


class DisplaySchedule(unittest.TestCase):
    UNITS = (15, 17, 25, 37, 64, 100, 1000, 9440, 65535)
    TRANSITIONS = (0, 3500, 4000, 72000)

    def test_no_shared_cycle(self):
        for unit in self.UNITS:
            for transition in self.TRANSITIONS:
                with self.subTest(unit=unit, transition=transition):
                    dues = [entry[0] for entry in model.Schedule(unit, transition).ordered_resets()]
                    self.assertEqual(len(dues), len(set(dues)))

    def test_known_collision(self):
        dues = [entry[0] for entry in model.Schedule(16, 4000).ordered_resets()]
        self.assertNotEqual(len(dues), len(set(dues)))

    def test_plane_weights(self):
        for unit in self.UNITS + (1, 16, 24):
            schedule = model.Schedule(unit, 4000)
            for block in range(model.BLOCKS):
                weights = schedule.plane_weights(block)
                self.assertEqual(weights, [(1 << k) * unit for k in range(model.PLANES)])
                self.assertEqual(sum(weights), 63 * unit)

    def test_reset_counts(self):
        for unit in self.UNITS:
            schedule = model.Schedule(unit, 4000)
            counts = [len(schedule.resets(block)) for block in range(model.BLOCKS)]
            self.assertEqual(counts, [6] + [7] * 14)

    def test_unit_64(self):
        schedule = model.Schedule(64, 4000)
        self.assertEqual(schedule.phase_step, 268)
        self.assertEqual(schedule.field_length, 8047)
        self.assertEqual(schedule.resets(0), [(4000, 0), (4064, 1), (4192, 2), (4448, 3),
                                              (4960, 4), (5984, 5)])
        self.assertEqual(schedule.resets(1), [(4001, 2), (4181, 3), (4693, 4), (5717, 5),
                                              (7765, 0), (7829, 1), (7957, 2)])
        self.assertEqual(schedule.first_plane(14), 5)
        self.assertEqual(schedule.resets(14)[-1], (6278, 5))

    def test_resets_inside_sequence(self):
        for unit in self.UNITS:
            schedule = model.Schedule(unit, 4000)
            for block in range(model.BLOCKS):
                dues = [due for due, _ in schedule.resets(block)]
                self.assertEqual(dues, sorted(dues))
                self.assertEqual(dues[0], 4000 + block)
                self.assertLess(dues[-1], schedule.sequence_end(block))
                self.assertLess(schedule.sequence_end(block), schedule.field_length)


if __name__ == "__main__":
    unittest.main(verbosity=2)
