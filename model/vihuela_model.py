#!/usr/bin/env python3
# ------------------------------------------------------------------------
# vihuela_model.py    Reference model of the Vihuela-DFT tile and top
# ------------------------------------------------------------------------

import argparse
import sys

GROUPS = 8
SLICE_BITS = 256
WORD_BITS = 64
SLICES = 256
FAIL_LOG_DEPTH = 22

WORD_MASK = (1 << WORD_BITS) - 1
SLICE_MASK = (1 << SLICE_BITS) - 1
REG_MASK = 0xFFFF
SATURATE = 0xFFFF

# ------------------------------------------------------------------------
# Tile register map
# ------------------------------------------------------------------------

CONTROL = 0x00
COMMAND = 0x01
STATUS = 0x02
OVERFLOW_COUNT = 0x03
SEED0 = 0x04
SIGNATURE0 = 0x08
STICKY0 = 0x0C
STICKY1 = 0x0D
COMPARE_COUNT = 0x0E
MASK_BASE = 0x10

SOURCE_RING = 0
SOURCE_WALKING_ONE = 1
SOURCE_WALKING_ZERO = 2


# ------------------------------------------------------------------------
# Decompressor
# ------------------------------------------------------------------------

def ring_step(state):
    feedback = ((state >> 63) ^ (state >> 62) ^ (state >> 60) ^ (state >> 59)) & 1
    return ((state << 1) & WORD_MASK) | feedback


def phase_taps(bit):
    quarter = bit // 64
    return (bit % 64, (bit + 21 + quarter) % 64, (bit + 43 + 2 * quarter) % 64)


def phase_shift(state):
    value = 0
    for bit in range(SLICE_BITS):
        a, b, c = phase_taps(bit)
        value |= (((state >> a) ^ (state >> b) ^ (state >> c)) & 1) << bit
    return value


def decompress(seed, words):
    """One slice for each word of a session, word 0 taking the seed."""
    slices = []
    state = seed & WORD_MASK
    for word in words:
        state = ring_step(state) ^ (word & WORD_MASK)
        slices.append(phase_shift(state))
    return slices


def walking(index, zero):
    one_hot = 1 << (index % SLICE_BITS)
    return (SLICE_MASK ^ one_hot) if zero else one_hot


# ------------------------------------------------------------------------
# Comparator helpers
# ------------------------------------------------------------------------

def frame_type(frame_addr):
    return (frame_addr >> 13) & 0x7


def byte_mask(mask32):
    """Expand a 32-bit byte mask into the 256 bits it clears."""
    bits = 0
    for byte in range(SLICE_BITS // 8):
        if (mask32 >> byte) & 1:
            bits |= 0xFF << (8 * byte)
    return bits


def fold(error):
    value = 0
    for lane in range(SLICE_BITS // WORD_BITS):
        value ^= (error >> (WORD_BITS * lane)) & WORD_MASK
    return value


def sticky_bits(error):
    bits = 0
    for byte in range(SLICE_BITS // 8):
        if (error >> (8 * byte)) & 0xFF:
            bits |= 1 << byte
    return bits


def signature_step(signature, error):
    return ring_step(signature) ^ fold(error)


def record_beats(group, frame_addr, index, ftype, error):
    head = (frame_addr & 0xFFFF) | ((index & 0xFF) << 16) \
        | ((ftype & 0x7) << 24) | ((group & 0x7) << 27)
    return [head] + [(error >> (64 * lane)) & WORD_MASK for lane in range(4)]


# ------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------

class TileModel:
    """Registers, generator and comparator of one tile, at word level.

    The model has no cycle timing: the caller decides when a word is
    presented, when it is compared and when a record leaves.  `busy` stands
    for the pipeline part of BUSY and is left to the caller.
    """

    def __init__(self, depth=FAIL_LOG_DEPTH):
        self.depth = depth
        self.busy = False
        self.reset()

    def reset(self):
        self.control = 0
        self.seed = 0
        self.masks = [0] * 8
        self.state = 0
        self.log = []
        self.beat = 0
        self.clear()

    # counters and log
    def clear(self, in_progress=None):
        """CLEAR.  A record whose first beat has left stays until it ends."""
        if in_progress is None:
            in_progress = self.beat > 0
        if in_progress and self.log:
            self.log = self.log[:1]
        else:
            self.log = []
            self.beat = 0
        self.signature = 0
        self.sticky = 0
        self.compare_count = 0
        self.overflow_count = 0
        self.results_known = True

    @property
    def source(self):
        return self.control & 0x3

    @property
    def read_latency(self):
        return ((self.control >> 2) & 0x3) + 1

    # register port
    def write(self, addr, data):
        addr &= 0x3F
        data &= REG_MASK
        if addr == CONTROL:
            self.control = data & 0xF
        elif addr == COMMAND:
            if data & 1:
                self.clear()
        elif SEED0 <= addr < SEED0 + 4:
            lane = 16 * (addr - SEED0)
            self.seed = (self.seed & ~(REG_MASK << lane)) | (data << lane)
        elif MASK_BASE <= addr < MASK_BASE + 16:
            ftype, high = divmod(addr - MASK_BASE, 2)
            lane = 16 * high
            self.masks[ftype] = (self.masks[ftype] & ~(REG_MASK << lane)) | (data << lane)

    def write_in_flight(self, addr, data):
        """A write while words are in flight.  Only a raise of READ_LATENCY
        with SOURCE unchanged keeps every compare, and the slice at which it
        applies is free."""
        addr &= 0x3F
        data &= 0xF
        if addr != CONTROL or (data & 0x3) != self.source \
                or ((data >> 2) & 0x3) + 1 <= self.read_latency:
            raise ValueError(f"write of {data:#x} to register {addr:#04x} in flight is not "
                             "a raise of READ_LATENCY")
        self.control = data

    def status(self):
        self.require_results()
        # OVERFLOWED is taken as OVERFLOW_COUNT not 0, so CLEAR clears it
        value = 1 if self.sticky else 0
        value |= (1 << 1) if (self.busy or self.log) else 0
        value |= (len(self.log) & 0x3F) << 2
        value |= (1 << 8) if self.overflow_count else 0
        return value

    def require_results(self):
        if not self.results_known:
            raise ValueError("slice results are free after a raise in flight until a CLEAR")

    def read(self, addr):
        addr &= 0x3F
        if addr in (STATUS, OVERFLOW_COUNT, STICKY0, STICKY1) or SIGNATURE0 <= addr < SIGNATURE0 + 4:
            self.require_results()
        if addr == CONTROL:
            return self.control
        if addr == STATUS:
            return self.status()
        if addr == OVERFLOW_COUNT:
            return self.overflow_count
        if SEED0 <= addr < SEED0 + 4:
            return (self.seed >> (16 * (addr - SEED0))) & REG_MASK
        if SIGNATURE0 <= addr < SIGNATURE0 + 4:
            return (self.signature >> (16 * (addr - SIGNATURE0))) & REG_MASK
        if addr == STICKY0:
            return self.sticky & REG_MASK
        if addr == STICKY1:
            return (self.sticky >> 16) & REG_MASK
        if addr == COMPARE_COUNT:
            return self.compare_count
        if MASK_BASE <= addr < MASK_BASE + 16:
            ftype, high = divmod(addr - MASK_BASE, 2)
            return (self.masks[ftype] >> (16 * high)) & REG_MASK
        return 0

    # stimulus
    def present(self, first, word, index):
        """Step the generator for one valid word and give its frame slice."""
        previous = self.seed if first else self.state
        self.state = ring_step(previous) ^ (word & WORD_MASK)
        if self.source == SOURCE_WALKING_ONE:
            return walking(index, False)
        if self.source == SOURCE_WALKING_ZERO:
            return walking(index, True)
        return phase_shift(self.state)

    # comparator
    def masked_error(self, frame_addr, readback, expected):
        mask = byte_mask(self.masks[frame_type(frame_addr)])
        return (readback ^ expected) & SLICE_MASK & ~mask

    def compare(self, frame_addr, index, readback, expected):
        """Compare one slice and return its masked error vector."""
        error = self.masked_error(frame_addr, readback, expected)
        self.signature = signature_step(self.signature, error)
        self.sticky |= sticky_bits(error)
        self.compare_count = min(self.compare_count + 1, SATURATE)
        if error:
            if len(self.log) < self.depth:
                self.log.append((frame_addr & 0xFFFF, index & 0xFF, frame_type(frame_addr), error))
            else:
                self.overflow_count = min(self.overflow_count + 1, SATURATE)
        return error

    def count_compare(self):
        """A compare whose slice result is free: only COMPARE_COUNT is known."""
        self.compare_count = min(self.compare_count + 1, SATURATE)
        self.results_known = False

    # fail drain
    def peek_record(self):
        frame_addr, index, ftype, error = self.log[0]
        return record_beats(0, frame_addr, index, ftype, error)

    def take_beat(self):
        """Take one drain beat and give (beat, last)."""
        value = self.peek_record()[self.beat]
        self.beat += 1
        last = self.beat == 5
        if last:
            self.log.pop(0)
            self.beat = 0
        return value, last

    def pop_record(self):
        """The five beats of the oldest entry, which leaves the log."""
        beats = self.peek_record()
        self.log.pop(0)
        self.beat = 0
        return beats


# ------------------------------------------------------------------------
# Top: load, compare and BIST streams
# ------------------------------------------------------------------------

def load_beats(expected):
    """The 4,096 beats of a load, from expected[group][slice]."""
    beats = []
    for group in range(GROUPS):
        for index in range(SLICES):
            value = expected[group][index] & SLICE_MASK
            beats.append(value & ((1 << 128) - 1))
            beats.append(value >> 128)
    return beats


def compare_beats(words):
    """The 128 beats of a compare, two words to a beat."""
    assert len(words) == SLICES
    return [(words[2 * m] & WORD_MASK) | ((words[2 * m + 1] & WORD_MASK) << 64)
            for m in range(SLICES // 2)]


def march_c_minus(words=256, width=SLICE_BITS):
    """The BIST's accesses in order, as (op, address, data) with op 'w' or 'r'."""
    zero, one = 0, (1 << width) - 1
    up = list(range(words))
    down = up[::-1]
    elements = [
        (up, [("w", zero)]),
        (up, [("r", zero), ("w", one)]),
        (up, [("r", one), ("w", zero)]),
        (down, [("r", zero), ("w", one)]),
        (down, [("r", one), ("w", zero)]),
        (up, [("r", zero)]),
    ]
    sequence = []
    for order, steps in elements:
        for addr in order:
            for op, data in steps:
                sequence.append((op, addr, data))
    return sequence


# ------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Vihuela-DFT reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    tile = commands.add_parser("tile-cases", help="write the tile testbench vectors")
    tile.add_argument("--out", default="tests/cases/tile")
    tile.add_argument("--seed", type=int, default=1)

    slices = commands.add_parser("slices", help="print the slices of a session")
    slices.add_argument("seed", type=lambda text: int(text, 0))
    slices.add_argument("words", nargs="+", type=lambda text: int(text, 0))

    args = parser.parse_args(argv)
    if args.command == "tile-cases":
        import gen_tile_cases
        gen_tile_cases.write_all(args.out, args.seed, verbose=True)
    elif args.command == "slices":
        for index, value in enumerate(decompress(args.seed, args.words)):
            print(f"{index:3d} {value:064x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
