# Test pictures

from bpf_model import COLORS, HEIGHT, WIDTH, GROUP_PIXELS, BLOCK_ROWS

PATTERNS = ("gradient", "noise", "mixed", "runs")
LFSR_MASK = 0x80200003
LFSR_SEED = 0x9E3779B9


def noise_row(frame, row):
    state = (LFSR_SEED ^ (frame << 24) ^ (row << 8)) & 0xFFFFFFFF
    words = []
    for _ in range(WIDTH):
        state = (state >> 1) ^ (LFSR_MASK if state & 1 else 0)
        words.append(state)
    return words


def noise_value(word, color):
    return (word >> (16 - 8 * color)) & 0xFF


def gradient_value(frame, row, column, color):
    return 4 * ((column // 16 + row // 9 + 21 * color + frame) % 64)


def runs_value(frame, row, column, color):
    seed = column // GROUP_PIXELS + row + 7 * color + frame
    count = 1 + seed % 10
    position = column % GROUP_PIXELS
    start = 0
    for run in range(count - 1):
        start += 1 + (seed // 10 + 3 * run) % (39 // (count - 1))
        if position < start:
            return 4 * ((seed + 23 * run) % 64)
    return 4 * ((seed + 23 * (count - 1)) % 64)


def mixed_value(frame, row, column, color, word):
    kind = (column // GROUP_PIXELS + row // BLOCK_ROWS + frame) % 5
    position = column % GROUP_PIXELS
    if kind == 0:
        return noise_value(word, color)
    if kind == 1:
        return 40 * color + 2 * (row % 32) + 1 + column // GROUP_PIXELS
    if kind == 2:
        return 4 * (position // 4 + 3 * color + row % 8)
    if kind == 3:
        return 4 * ((11 * position) // 40 + 3 * color + row % 8)
    return 240 + (column + row + frame + color) % 16


def picture(pattern, frame):
    """[color][row][column] values of one test picture."""
    values = [[None] * HEIGHT for _ in range(COLORS)]
    for row in range(HEIGHT):
        words = noise_row(frame, row) if pattern in ("noise", "mixed") else None
        for color in range(COLORS):
            if pattern == "gradient":
                line = [gradient_value(frame, row, column, color) for column in range(WIDTH)]
            elif pattern == "runs":
                line = [runs_value(frame, row, column, color) for column in range(WIDTH)]
            elif pattern == "noise":
                line = [noise_value(word, color) for word in words]
            else:
                line = [mixed_value(frame, row, column, color, words[column])
                        for column in range(WIDTH)]
            values[color][row] = line
    return values
