#!/usr/bin/env python3
"""Holm-TWE reference model"""

import argparse
import sys

LANES = 8
SAMPLES = 4
PIXELS_PER_LANE = 32
BEATS_PER_TILE = 16
COLORS_PER_ROW = 8
HEADER_ROWS = 4
ROW_BYTES = 64
MAX_BURST_BEATS = 16
PAGE_BYTES = 4096
SAMPLE_MASK = (1 << 64) - 1


def pixel_colors(samples):
    """Return the distinct colors of a pixel and its mask byte."""
    colors = []
    mask = 0
    for index, value in enumerate(samples):
        if value not in colors:
            colors.append(value)
        mask |= colors.index(value) << (2 * index)
    return colors, mask


def lane_pixels(tile, lane):
    """Return the 32 pixels of a lane, in the lane's pixel order."""
    first = PIXELS_PER_LANE * lane
    return tile[first:first + PIXELS_PER_LANE]


def lane_beats(tile, lane):
    """Return the 16 tile-buffer beats of a lane as 512-bit integers."""
    pixels = lane_pixels(tile, lane)
    beats = []
    for beat in range(BEATS_PER_TILE):
        value = 0
        for half in range(2):
            for sample in range(SAMPLES):
                position = 4 * half + sample
                value |= pixels[2 * beat + half][sample] << (64 * position)
        beats.append(value)
    return beats


def pack_row(colors):
    """Place up to 8 colors in a 512-bit row, color i in bits 64i+63:64i."""
    row = 0
    for position, color in enumerate(colors):
        row |= color << (64 * position)
    return row


class LaneBlock:
    """Mask word, color list and sub-block of one lane."""

    def __init__(self, pixels):
        self.colors = []
        self.mask_bytes = []
        self.mask_word = 0
        for index, samples in enumerate(pixels):
            colors, mask = pixel_colors(samples)
            self.colors.extend(colors)
            self.mask_bytes.append(mask)
            self.mask_word |= mask << (8 * index)
        self.rows = -(-len(self.colors) // COLORS_PER_ROW)
        self.words = [
            pack_row(self.colors[start:start + COLORS_PER_ROW])
            for start in range(0, len(self.colors), COLORS_PER_ROW)
        ]

    def beat_counts(self):
        """Return the number of colors that each beat adds."""
        counts = []
        for beat in range(BEATS_PER_TILE):
            total = 0
            for half in range(2):
                mask = self.mask_bytes[2 * beat + half]
                total += max((mask >> (2 * sample)) & 3
                             for sample in range(SAMPLES)) + 1
            counts.append(total)
        return counts


class Block:
    """Compressed block of one tile."""

    def __init__(self, tile):
        if len(tile) != LANES * PIXELS_PER_LANE:
            raise ValueError("a tile has 256 pixels")
        self.lanes = [LaneBlock(lane_pixels(tile, lane)) for lane in range(LANES)]
        self.sizes = [lane.rows for lane in self.lanes]
        self.offsets = []
        offset = HEADER_ROWS
        for size in self.sizes:
            self.offsets.append(offset)
            offset += size
        self.row_count = offset
        self.rows = []
        for pair in range(HEADER_ROWS):
            even = self.lanes[2 * pair].mask_word
            odd = self.lanes[2 * pair + 1].mask_word
            self.rows.append(even | (odd << 256))
        for lane in self.lanes:
            self.rows.extend(lane.words)


def encode_tile(tile):
    """Return the compressed block of a tile of 256 pixels of 4 samples."""
    return Block(tile)


def decode_offsets(header_rows):
    """Recompute the sub-block offsets from the four header rows."""
    offsets = []
    offset = HEADER_ROWS
    for lane in range(LANES):
        word = (header_rows[lane // 2] >> (256 * (lane % 2))) & ((1 << 256) - 1)
        count = 0
        for pixel in range(PIXELS_PER_LANE):
            mask = (word >> (8 * pixel)) & 0xFF
            count += max((mask >> (2 * sample)) & 3 for sample in range(SAMPLES)) + 1
        offsets.append(offset)
        offset += -(-count // COLORS_PER_ROW)
    return offsets, offset


def bursts(address, rows):
    """Split a block into INCR bursts of at most 16 beats within 4 KB pages."""
    address &= ~(ROW_BYTES - 1)
    result = []
    left = rows
    while left > 0:
        to_page = (PAGE_BYTES - address % PAGE_BYTES) // ROW_BYTES
        beats = min(MAX_BURST_BEATS, left, to_page)
        result.append((address, beats))
        address += beats * ROW_BYTES
        left -= beats
    return result


def tile_cycles(rows):
    """Return the steady-state cycles per tile of a stream of equal tiles."""
    return rows


def uniform_tile(colors):
    """Build a tile with one color per pixel from 256 colors."""
    return [(color,) * SAMPLES for color in colors]


def self_test():
    """Check the model against the examples of the interface."""
    failures = 0

    def check(name, got, expected):
        nonlocal failures
        status = "ok" if got == expected else "FAIL"
        if got != expected:
            failures += 1
        print(f"  {status:4s} {name}: {got!r} (expected {expected!r})")

    # Check the mask examples
    print("mask examples")
    a, b, c, d = 0x1111, 0x2222, 0x3333, 0x4444
    examples = [
        ((a, a, a, a), [a], 0x00),
        ((a, b, a, b), [a, b], 0x44),
        ((a, a, b, c), [a, b, c], 0x90),
        ((a, b, c, d), [a, b, c, d], 0xE4),
        ((a, b, b, a), [a, b], 0x14),
    ]
    for samples, colors, mask in examples:
        got_colors, got_mask = pixel_colors(samples)
        check(f"colors of {samples}", got_colors, colors)
        check(f"mask of {samples}", hex(got_mask), hex(mask))

    # Check block sizes of uniform and all-distinct tiles
    print("block sizes")
    uniform = uniform_tile([0x1000 + index for index in range(256)])
    block = encode_tile(uniform)
    check("uniform sizes", block.sizes, [4] * LANES)
    check("uniform rows", block.row_count, 36)
    check("uniform cycles", tile_cycles(block.row_count), 36)
    check("uniform header", block.rows[:HEADER_ROWS], [0] * HEADER_ROWS)
    distinct = [tuple(4 * index + sample + 1 for sample in range(SAMPLES))
                for index in range(256)]
    block = encode_tile(distinct)
    check("distinct sizes", block.sizes, [16] * LANES)
    check("distinct rows", block.row_count, 132)
    check("distinct cycles", tile_cycles(block.row_count), 132)
    check("distinct header row 0 byte 0", block.rows[0] & 0xFF, 0xE4)
    check("distinct header row 0 lane 1 byte 0", (block.rows[0] >> 256) & 0xFF, 0xE4)
    check("distinct row 4 color 0", block.rows[4] & SAMPLE_MASK, 1)
    check("distinct row 4 color 7", block.rows[4] >> 448, 8)

    # Check a lane of 33 colors and zero padding
    print("padding and offsets")
    pixels = list(uniform)
    pixels[40] = (7, 8, 7, 7)
    block = encode_tile(pixels)
    check("33-color lane sizes", block.sizes, [4, 5, 4, 4, 4, 4, 4, 4])
    check("offsets", block.offsets, [4, 8, 13, 17, 21, 25, 29, 33])
    check("rows", block.row_count, 37)
    last = block.rows[block.offsets[1] + 4]
    check("last row of lane 1", last, 0x1000 + 63)
    check("lane 1 beat counts", block.lanes[1].beat_counts()[4], 3)
    check("decoded offsets", decode_offsets(block.rows[:HEADER_ROWS]),
          (block.offsets, block.row_count))

    # Check the beat layout
    print("beat layout")
    beats = lane_beats(distinct, 0)
    check("beat 0 sample 0 of pixel 0", beats[0] & SAMPLE_MASK, 1)
    check("beat 0 sample 0 of pixel 1", (beats[0] >> 256) & SAMPLE_MASK, 5)
    check("beat 15 sample 3 of pixel 31", beats[15] >> 448, 128)
    beats = lane_beats(distinct, 7)
    check("lane 7 beat 0 sample 0", beats[0] & SAMPLE_MASK, 4 * 224 + 1)

    # Check the burst split
    print("burst split")
    check("aligned 36 rows", bursts(0x1000, 36), [(0x1000, 16), (0x1400, 16), (0x1800, 4)])
    check("one row before a page", bursts(0xFC0, 36),
          [(0xFC0, 1), (0x1000, 16), (0x1400, 16), (0x1800, 3)])
    check("132 rows from mid page", [beats for _, beats in bursts(0x12_3456_7E00, 132)],
          [8, 16, 16, 16, 16, 16, 16, 16, 12])
    check("low bits ignored", bursts(0x103F, 2), [(0x1000, 2)])

    print(f"{'self-test passed' if failures == 0 else f'self-test FAILED: {failures} checks'}")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true",
                        help="check the model against the interface examples")
    arguments = parser.parse_args()
    if arguments.self_test:
        return 0 if self_test() else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
