#!/usr/bin/env python3
# Bedstraw-BPF reference model

import argparse
import sys

WIDTH = 960
HEIGHT = 540
COLORS = 3
PARTITIONS = 4
PARTITION_COLUMNS = 240
GROUP_PIXELS = 40
GROUPS_PER_ROW = PARTITION_COLUMNS // GROUP_PIXELS
BLOCKS = 15
BLOCK_ROWS = 36
BLOCK_GROUPS = BLOCK_ROWS * GROUPS_PER_ROW
MAX_RUNS = 10
STREAM_WORDS = 512
RESIDUAL_PIXELS = 16
RESIDUAL_WORDS = PARTITION_COLUMNS // RESIDUAL_PIXELS
PLANES = 6
UNITS = 63

CODED_BASE = 0x000000
RESIDUAL_BASE = 0x040000
ADDRESS_MASK = 0xFFFFFF


# Diffuser

def diffuse_pixel(pixel, residual, error):
    total = min(pixel + residual + error, 255)
    code = total >> 2
    remainder = total & 3
    return code, (remainder + 1) >> 1, remainder >> 1


def diffuse_partition_row(pixels, residuals, error_in, first_partition):
    error = 0 if first_partition else error_in
    codes = []
    new_residuals = []
    for pixel, residual in zip(pixels, residuals):
        code, error, residual_out = diffuse_pixel(pixel, residual, error)
        codes.append(code)
        new_residuals.append(residual_out)
    return codes, new_residuals, error


def diffuse_frame(picture, residuals=None):
    """Return (codes, residuals) as [color][row][column] lists.

    picture is [color][row][column] of 8-bit values, residuals the same shape of 2-bit
    values from the last frame, or None for zero residuals.
    """
    codes = [[None] * HEIGHT for _ in range(COLORS)]
    new_residuals = [[None] * HEIGHT for _ in range(COLORS)]
    zero_row = [0] * PARTITION_COLUMNS
    for color in range(COLORS):
        for row in range(HEIGHT):
            row_codes = []
            row_residuals = []
            error = 0
            for partition in range(PARTITIONS):
                first = partition * PARTITION_COLUMNS
                last = first + PARTITION_COLUMNS
                pixels = picture[color][row][first:last]
                if residuals is None:
                    old = zero_row
                else:
                    old = residuals[color][row][first:last]
                part_codes, part_residuals, error = diffuse_partition_row(
                    pixels, old, error, partition == 0)
                row_codes.extend(part_codes)
                row_residuals.extend(part_residuals)
            codes[color][row] = row_codes
            new_residuals[color][row] = row_residuals
    return codes, new_residuals


# Residual words

def pack_residual_word(red, green, blue):
    word = 0
    for j in range(RESIDUAL_PIXELS):
        word |= (red[j] & 3) << (8 * j + 4)
        word |= (green[j] & 3) << (8 * j + 2)
        word |= (blue[j] & 3) << (8 * j)
    return word


def unpack_residual_word(word):
    red = [(word >> (8 * j + 4)) & 3 for j in range(RESIDUAL_PIXELS)]
    green = [(word >> (8 * j + 2)) & 3 for j in range(RESIDUAL_PIXELS)]
    blue = [(word >> (8 * j)) & 3 for j in range(RESIDUAL_PIXELS)]
    return red, green, blue


def residual_words(residuals, partition, row):
    words = []
    for word in range(RESIDUAL_WORDS):
        first = partition * PARTITION_COLUMNS + word * RESIDUAL_PIXELS
        last = first + RESIDUAL_PIXELS
        words.append(pack_residual_word(residuals[0][row][first:last],
                                        residuals[1][row][first:last],
                                        residuals[2][row][first:last]))
    return words


# Packer

def runs_of(codes):
    runs = []
    for code in codes:
        if runs and runs[-1][0] == code:
            runs[-1][1] += 1
        else:
            runs.append([code, 1])
    return [tuple(run) for run in runs]


def pack_runs(runs):
    word = (len(runs) - 1) << 120
    for k, (value, length) in enumerate(runs):
        word |= ((value & 63) << 6 | (length & 63)) << (12 * k)
    return word


def pack_raw(codes):
    first = 1 << 127
    second = 0
    for i in range(20):
        first |= (codes[i] & 63) << (6 * i)
        second |= (codes[20 + i] & 63) << (6 * i)
    return [first, second]


def pack_group(codes):
    runs = runs_of(codes)
    if len(runs) <= MAX_RUNS:
        return [pack_runs(runs)]
    return pack_raw(codes)


def group_words(word):
    return 2 if word >> 127 else 1


# Streams

def stream(codes, color, block, partition):
    """Coded words of one (color, block, partition) stream in word order."""
    words = []
    for row in range(block * BLOCK_ROWS, (block + 1) * BLOCK_ROWS):
        for group in range(GROUPS_PER_ROW):
            first = partition * PARTITION_COLUMNS + group * GROUP_PIXELS
            words.extend(pack_group(codes[color][row][first:first + GROUP_PIXELS]))
    return words


def parse_stream(words):
    """Split a stream into its 216 groups, as the prefetcher does."""
    groups = []
    index = 0
    while len(groups) < BLOCK_GROUPS:
        count = group_words(words[index])
        groups.append(words[index:index + count])
        index += count
    return groups


# Frame memory map

def coded_offset(buffer, color, block, partition, word):
    return buffer << 17 | color << 15 | block << 11 | partition << 9 | word


def residual_offset(buffer, partition, row, word):
    return buffer << 16 | partition << 14 | row << 4 | word


def coded_address(buffer, color, block, partition, word, base=CODED_BASE):
    return (base + coded_offset(buffer, color, block, partition, word)) & ADDRESS_MASK


def residual_address(buffer, partition, row, word, base=RESIDUAL_BASE):
    return (base + residual_offset(buffer, partition, row, word)) & ADDRESS_MASK


def partition_write_address(kind, color=0, block=0, word=0, row=0):
    if kind == 0:
        return color << 13 | block << 9 | word
    return row << 4 | word


def partition_read_address(kind, buffer=0, color=0, block=0, word=0, row=0):
    if kind == 1:
        return buffer << 15 | color << 13 | block << 9 | word
    return row << 4 | word


def frame_writes(codes, residuals, buffer=0, coded_base=CODED_BASE,
                 residual_base=RESIDUAL_BASE):
    """Every word one frame writes, as a dict from address to data."""
    writes = {}
    for color in range(COLORS):
        for block in range(BLOCKS):
            for partition in range(PARTITIONS):
                words = stream(codes, color, block, partition)
                for word, data in enumerate(words):
                    address = coded_address(buffer, color, block, partition, word,
                                            coded_base)
                    writes[address] = data
    for partition in range(PARTITIONS):
        for row in range(HEIGHT):
            for word, data in enumerate(residual_words(residuals, partition, row)):
                address = residual_address(buffer, partition, row, word, residual_base)
                writes[address] = data
    return writes


def read_residuals(memory, buffer, residual_base=RESIDUAL_BASE):
    """Rebuild [color][row][column] residuals from frame memory."""
    residuals = [[[0] * WIDTH for _ in range(HEIGHT)] for _ in range(COLORS)]
    for partition in range(PARTITIONS):
        for row in range(HEIGHT):
            for word in range(RESIDUAL_WORDS):
                data = memory[residual_address(buffer, partition, row, word,
                                               residual_base)]
                first = partition * PARTITION_COLUMNS + word * RESIDUAL_PIXELS
                for color, values in enumerate(unpack_residual_word(data)):
                    residuals[color][row][first:first + RESIDUAL_PIXELS] = values
    return residuals


# Slots and plane reader

def slot_address(slot, group):
    return 256 * slot + group


def slot_word(words):
    if len(words) == 2:
        return words[1] << 128 | words[0]
    return words[0]


def decode_slot_word(data):
    """The 40 codes of one slot word."""
    if (data >> 127) & 1:
        low = data & ((1 << 120) - 1)
        high = (data >> 128) & ((1 << 120) - 1)
        raw = high << 120 | low
        return [(raw >> (6 * i)) & 63 for i in range(GROUP_PIXELS)]

    # Positions past the last run keep the last run's value.
    count = ((data >> 120) & 15) + 1
    codes = []
    value = 0
    for k in range(count):
        field = (data >> (12 * k)) & 0xFFF
        value = field >> 6
        length = field & 63
        codes.extend([value] * length)
    codes = codes[:GROUP_PIXELS]
    codes.extend([value] * (GROUP_PIXELS - len(codes)))
    return codes


def plane_word(codes, plane):
    word = 0
    for i, code in enumerate(codes):
        word |= ((code >> plane) & 1) << i
    return word


def fill_slot(words):
    """Slot contents (group to 256-bit word) after the prefetch of one stream."""
    return [slot_word(group) for group in parse_stream(words)]


def plane_load(slot, plane):
    """The 216 plane words a load streams, in group order."""
    return [plane_word(decode_slot_word(data), plane) for data in slot]


# DMD port

def dmd_column(partition, segment, bit):
    return PARTITION_COLUMNS * partition + GROUP_PIXELS * segment + bit


def dmd_load(codes, color, block, plane):
    """(row address, segment, 160-bit data) for each row word of one load."""
    loads = []
    for partition in range(PARTITIONS):
        slot = fill_slot(stream(codes, color, block, partition))
        loads.append(plane_load(slot, plane))
    words = []
    for group in range(BLOCK_GROUPS):
        data = 0
        for partition in range(PARTITIONS):
            data |= loads[partition][group] << (40 * partition)
        words.append((BLOCK_ROWS * block + group // 6, group % 6, data))
    return words


def dmd_word_direct(codes, color, row, segment, plane):
    data = 0
    for partition in range(PARTITIONS):
        for bit in range(GROUP_PIXELS):
            code = codes[color][row][dmd_column(partition, segment, bit)]
            data |= ((code >> plane) & 1) << (40 * partition + bit)
    return data


# Display schedule

class Schedule:
    def __init__(self, unit, transition):
        self.unit = unit
        self.transition = transition
        self.phase_step = 4 * unit + unit // 5
        self.starts = [((1 << k) - 1) * unit for k in range(PLANES + 1)]
        self.field_length = transition + UNITS * unit + BLOCKS
        self.dark_start = transition + UNITS * unit
        self.dark_end = transition + BLOCKS

    def phase(self, block):
        return block * self.phase_step

    def first_plane(self, block):
        q = self.phase(block)
        for k in range(PLANES):
            if self.starts[k] <= q < self.starts[k + 1]:
                return k
        raise ValueError("phase past the sequence")

    def resets(self, block):
        """(due time, plane shown from it) for every reset of one block in a field."""
        q = self.phase(block)
        begin = self.transition + block
        plane = self.first_plane(block)
        resets = [(begin, plane)]

        # Walk the plane starts after the phase, then the wrap to plane 0 and on.
        span = UNITS * self.unit
        crossings = [self.starts[k] for k in range(1, PLANES + 1)]
        crossings += [span + self.starts[k] for k in range(1, PLANES)]
        for position in crossings:
            if not q < position < q + span:
                continue
            plane = (plane + 1) % PLANES
            resets.append((begin + position - q, plane))
        return resets

    def sequence_end(self, block):
        return self.transition + block + UNITS * self.unit

    def plane_weights(self, block):
        weights = [0] * PLANES
        resets = self.resets(block)
        ends = [due for due, _ in resets[1:]] + [self.sequence_end(block)]
        for (due, plane), end in zip(resets, ends):
            weights[plane] += end - due
        return weights

    def ordered_resets(self):
        """(due, block, reset index, plane) of the whole field in due-time order."""
        entries = []
        for block in range(BLOCKS):
            for index, (due, plane) in enumerate(self.resets(block)):
                entries.append((due, block, index, plane))
        return sorted(entries)

    def least_spacing(self):
        """Least gap between resets of two blocks, leaving out every first reset."""
        entries = [entry for entry in self.ordered_resets() if entry[2] > 0]
        spacing = None
        for (due_a, block_a, _, _), (due_b, block_b, _, _) in zip(entries, entries[1:]):
            if block_a != block_b:
                gap = due_b - due_a
                spacing = gap if spacing is None else min(spacing, gap)
        return spacing

    def dark(self, time):
        """dmd_dark at a time of a field whose neighbours run on time."""
        return time < self.dark_end or time >= self.dark_start


# Command line

def parse_codes(text):
    values = [int(value, 0) for value in text.replace(",", " ").split()]
    if len(values) != GROUP_PIXELS or not all(0 <= value < 64 for value in values):
        raise SystemExit("need 40 codes from 0 to 63")
    return values


def command_schedule(arguments):
    schedule = Schedule(arguments.unit, arguments.transition)
    print(f"U {schedule.unit}  T {schedule.transition}  P {schedule.phase_step}  "
          f"field {schedule.field_length}  dark from {schedule.dark_start} "
          f"to {schedule.dark_end}  least spacing {schedule.least_spacing()}")
    for block in range(BLOCKS):
        resets = " ".join(f"{due}:{plane}" for due, plane in schedule.resets(block))
        print(f"block {block:2d}  k0 {schedule.first_plane(block)}  {resets}")


def command_group(arguments):
    codes = parse_codes(arguments.codes)
    words = pack_group(codes)
    kind = "raw" if len(words) == 2 else f"{len(runs_of(codes))} runs"
    print(kind)
    for word in words:
        print(f"{word:032x}")
    slot = slot_word(words)
    for plane in range(PLANES):
        print(f"plane {plane} {plane_word(decode_slot_word(slot), plane):010x}")


def command_address(arguments):
    if arguments.kind == "coded":
        address = coded_address(arguments.buffer, arguments.color, arguments.block,
                                arguments.partition, arguments.word)
    else:
        address = residual_address(arguments.buffer, arguments.partition, arguments.row,
                                   arguments.word)
    print(f"{address:06x}")


def command_load(arguments):
    import pictures

    picture = pictures.picture(arguments.pattern, arguments.frame)
    codes, _ = diffuse_frame(picture)
    words = dmd_load(codes, arguments.color, arguments.block, arguments.plane)
    for group, (row, segment, data) in enumerate(words):
        print(f"{group:3d} row {row:3d} segment {segment} {data:040x}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Bedstraw-BPF reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    schedule = commands.add_parser("schedule", help="due times of one field")
    schedule.add_argument("unit", type=int)
    schedule.add_argument("transition", type=int)
    schedule.set_defaults(run=command_schedule)

    group = commands.add_parser("group", help="code one 40-pixel group")
    group.add_argument("codes", help="40 codes separated by spaces or commas")
    group.set_defaults(run=command_group)

    address = commands.add_parser("address", help="frame-memory address of a word")
    address.add_argument("kind", choices=["coded", "residual"])
    address.add_argument("--buffer", type=int, default=0)
    address.add_argument("--color", type=int, default=0)
    address.add_argument("--block", type=int, default=0)
    address.add_argument("--partition", type=int, default=0)
    address.add_argument("--row", type=int, default=0)
    address.add_argument("--word", type=int, default=0)
    address.set_defaults(run=command_address)

    load = commands.add_parser("load", help="DMD row words of one load, zero residuals")
    load.add_argument("pattern", choices=["gradient", "noise", "mixed"])
    load.add_argument("frame", type=int)
    load.add_argument("color", type=int, choices=range(COLORS))
    load.add_argument("block", type=int, choices=range(BLOCKS))
    load.add_argument("plane", type=int, choices=range(PLANES))
    load.set_defaults(run=command_load)

    arguments = parser.parse_args(argv)
    arguments.run(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
