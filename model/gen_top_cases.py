#!/usr/bin/env python3
# ------------------------------------------------------------------------
# gen_top_cases.py    Writes the top testbench's session vectors
# ------------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import vihuela_model as vm

HEADER = "// written by model/gen_top_cases.py"

# ------------------------------------------------------------------------
# File layout, one 256-bit line each, at these line addresses
# ------------------------------------------------------------------------

AT_SLICES = 0x000     # 256 g + k: frame data of word k in group g
AT_BEATS = 0x800      # 127:0 compare beat m
AT_HEAD = 0x880       # 7:0 TILE_ENABLE, 23:8 FRAME_BASE, 35:24 injections,
                      # 47:36 SRAM edits, 59:48 records, 67:60 fail-log depth,
                      # 79:68 sessions of the repeat expectations
AT_STUCK = 0x881      # 32 g + 31: SRAM g has a stuck bit; 32 g + 16 its value,
                      # 32 g + 15:32 g + 8 the bit, 32 g + 7:32 g the word
AT_CONFIG = 0x888     # 2 t: 15:0 CONTROL, 79:16 seed; 2 t + 1: MASK registers
                      # 0x10 to 0x1F, register 0x10 + i in bits 16 i + 15:16 i
AT_EXPECT = 0x898     # t: 15:0 STATUS, 31:16 OVERFLOW_COUNT, 95:32 signature,
                      # 127:96 sticky, 143:128 COMPARE_COUNT, 159:144 fails
AT_INJECT = 0x8A0     # 2 i: 2:0 group, 15:8 word; 2 i + 1: bits flipped on the readback
AT_EDIT = 0xAA0       # 2 i: 2:0 group, 15:8 slice; 2 i + 1: bits flipped in the SRAM
AT_RECORD = 0xAC0     # 2 r: beat 0; 2 r + 1: E; by group, each in compare order
AT_REPEAT = 0xDC0     # t: as AT_EXPECT, after that many sessions without a CLEAR
LINES = 0xDC8

MAX_INJECT = (AT_EDIT - AT_INJECT) // 2
MAX_EDIT = (AT_RECORD - AT_EDIT) // 2
MAX_RECORD = (LINES - AT_RECORD) // 2


def control(source=vm.SOURCE_RING, read_latency=1):
    return (source & 0x3) | ((read_latency - 1) << 2)


def flip(*bits):
    value = 0
    for bit in bits:
        value |= 1 << bit
    return value


def byte_flip(*bytes_):
    return flip(*[8 * byte + 3 for byte in bytes_])


# ------------------------------------------------------------------------
# One session
# ------------------------------------------------------------------------

class Session:
    def __init__(self, name, seed, enable, frame_base, overflow=False, sessions=0):
        self.name = name
        self.overflow = overflow
        self.sessions = sessions
        self.rng = random.Random(f"{name}:{seed}")
        self.enable = enable
        self.frame_base = frame_base
        self.controls = [control()] * vm.GROUPS
        self.seeds = [self.rng.getrandbits(64) | 1 for _ in range(vm.GROUPS)]
        self.masks = [[0] * 8 for _ in range(vm.GROUPS)]
        self.inject = {}
        self.edit = {}
        self.stuck = {}
        self.words = [self.rng.getrandbits(64) for _ in range(vm.SLICES)]

    def frame(self, word):
        return (self.frame_base + word) & 0xFFFF

    def build(self):
        tiles = []
        slices = []
        for group in range(vm.GROUPS):
            tile = vm.TileModel()
            tile.write(vm.CONTROL, self.controls[group])
            for lane in range(4):
                tile.write(vm.SEED0 + lane, (self.seeds[group] >> (16 * lane)) & 0xFFFF)
            for ftype in range(8):
                tile.write(vm.MASK_BASE + 2 * ftype, self.masks[group][ftype] & 0xFFFF)
                tile.write(vm.MASK_BASE + 2 * ftype + 1, self.masks[group][ftype] >> 16)
            tile.write(vm.COMMAND, 1)
            slices.append([tile.present(k == 0, self.words[k], k) for k in range(vm.SLICES)])
            tiles.append(tile)

        expected = [[slices[g][s] ^ self.edit.get((g, s), 0) for s in range(vm.SLICES)]
                    for g in range(vm.GROUPS)]
        # a stuck SRAM bit reads as its value whatever the load wrote
        for group, (address, bit, value) in self.stuck.items():
            expected[group][address] = (expected[group][address] & ~(1 << bit)) | (value << bit)

        # the bench drains every record, so the model pops each at once
        records = []
        fails = [0] * vm.GROUPS
        for group in range(vm.GROUPS):
            if not (self.enable >> group) & 1:
                continue
            tile = tiles[group]
            for k in range(vm.SLICES):
                readback = slices[group][k] ^ self.inject.get((group, k), 0)
                if tile.compare(self.frame(k), k, readback, expected[group][k]):
                    fails[group] += 1
                    beats = tile.pop_record()
                    beats[0] |= group << 27
                    records.append(beats)
        self.expect = [self.expectation(tile, fails[group]) for group, tile in enumerate(tiles)]

        # the same session again and again, the tiles not cleared
        self.repeat = [0] * vm.GROUPS
        for group in range(vm.GROUPS):
            if not self.sessions or not (self.enable >> group) & 1:
                continue
            tile = tiles[group]
            for _ in range(self.sessions - 1):
                for k in range(vm.SLICES):
                    readback = slices[group][k] ^ self.inject.get((group, k), 0)
                    if tile.compare(self.frame(k), k, readback, expected[group][k]):
                        tile.pop_record()
        if self.sessions:
            self.repeat = [self.expectation(tile, self.sessions * fails[group])
                           for group, tile in enumerate(tiles)]

        assert len(self.inject) <= MAX_INJECT and len(self.edit) <= MAX_EDIT
        assert len(records) <= MAX_RECORD
        # without back-pressure no log may fill, whatever the drain's pace
        assert self.overflow or max(fails) <= vm.FAIL_LOG_DEPTH
        self.slices = slices
        self.tiles = tiles
        self.records = records
        self.fails = fails
        self.loaded = expected
        return self

    @staticmethod
    def expectation(tile, fails):
        return (tile.status() | (tile.overflow_count << 16) | (tile.signature << 32)
                | (tile.sticky << 96) | (tile.compare_count << 128) | (min(fails, 0xFFFF) << 144))

    def stuck_plusargs(self):
        return " ".join(f"+sram_stuck{n}=group[{group}]:{address}:{bit}:{value}"
                        for n, (group, (address, bit, value)) in enumerate(sorted(self.stuck.items())))

    def lines(self):
        lines = {}
        for group in range(vm.GROUPS):
            for k in range(vm.SLICES):
                lines[AT_SLICES + 256 * group + k] = self.slices[group][k]
        for m, beat in enumerate(vm.compare_beats(self.words)):
            lines[AT_BEATS + m] = beat
        lines[AT_HEAD] = (self.enable | (self.frame_base << 8) | (len(self.inject) << 24)
                          | (len(self.edit) << 36) | (len(self.records) << 48)
                          | (vm.FAIL_LOG_DEPTH << 60) | (self.sessions << 68))
        if self.stuck:
            stuck_line = 0
            for group, (address, bit, value) in self.stuck.items():
                stuck_line |= ((1 << 31) | (value << 16) | (bit << 8) | address) << (32 * group)
            lines[AT_STUCK] = stuck_line
        for group, tile in enumerate(self.tiles):
            lines[AT_CONFIG + 2 * group] = self.controls[group] | (self.seeds[group] << 16)
            mask_line = 0
            for register in range(16):
                mask_line |= tile.read(vm.MASK_BASE + register) << (16 * register)
            lines[AT_CONFIG + 2 * group + 1] = mask_line
            lines[AT_EXPECT + group] = self.expect[group]
            if self.sessions:
                lines[AT_REPEAT + group] = self.repeat[group]
        for i, ((group, k), bits) in enumerate(sorted(self.inject.items())):
            lines[AT_INJECT + 2 * i] = group | (k << 8)
            lines[AT_INJECT + 2 * i + 1] = bits
        for i, ((group, s), bits) in enumerate(sorted(self.edit.items())):
            lines[AT_EDIT + 2 * i] = group | (s << 8)
            lines[AT_EDIT + 2 * i + 1] = bits
        for r, beats in enumerate(self.records):
            lines[AT_RECORD + 2 * r] = beats[0]
            lines[AT_RECORD + 2 * r + 1] = sum(beats[1 + lane] << (64 * lane) for lane in range(4))
        return lines

    def write(self, folder):
        path = os.path.join(folder, f"{self.name}.hex")
        with open(path, "w") as out:
            out.write(f"{HEADER}: session '{self.name}', do not edit\n")
            out.write(f"// TILE_ENABLE {self.enable:02x}, FRAME_BASE {self.frame_base:04x}, "
                      f"{len(self.records)} records, fails by group {self.fails}\n")
            if self.stuck:
                out.write(f"// run with {self.stuck_plusargs()}\n")
            last = None
            for address, value in sorted(self.lines().items()):
                if address != last:
                    out.write(f"@{address:03x}\n")
                out.write(f"{value:064x}\n")
                last = address + 1
        return path


# ------------------------------------------------------------------------
# The sessions
# ------------------------------------------------------------------------

def full_session(seed):
    """Every group, generator slices, fabric fails that masks partly hide."""
    s = Session("full", seed, 0xFF, 0x3FA0)
    latencies = [1, 2, 3, 4, 2, 1, 4, 3]
    s.controls = [control(vm.SOURCE_RING, latency) for latency in latencies]
    # words 0 to 95 are of type 1, the rest of type 2
    s.masks[0][1] = 0x0000000F
    s.masks[3][2] = 0x80000001
    s.masks[6][1] = 0xFFFFFFFF
    s.inject[(1, 3)] = byte_flip(10)
    s.inject[(0, 10)] = byte_flip(0, 20)
    s.inject[(0, 11)] = byte_flip(2)
    s.inject[(2, 50)] = flip(0, 63, 64, 255)
    s.inject[(3, 120)] = byte_flip(0, 31)
    s.inject[(3, 121)] = byte_flip(1)
    s.inject[(4, 255)] = s.rng.getrandbits(256)
    s.inject[(5, 0)] = flip(128)
    s.inject[(6, 40)] = byte_flip(5)
    s.inject[(6, 200)] = byte_flip(5)
    s.inject[(7, 128)] = flip(7)
    s.inject[(7, 129)] = flip(200)
    s.edit[(2, 77)] = flip(31, 32)
    s.edit[(5, 254)] = byte_flip(17)
    s.edit[(6, 20)] = byte_flip(9)
    return s.build()


def one_session(seed):
    """Only group 5 takes part; fails set up for other groups never happen."""
    s = Session("one", seed, 0x20, 0xC123)
    s.controls[5] = control(vm.SOURCE_RING, 3)
    s.masks[5][6] = 0x00010000
    s.inject[(5, 0)] = flip(1)
    s.inject[(5, 17)] = byte_flip(16)
    s.inject[(5, 18)] = byte_flip(16, 3)
    s.inject[(5, 255)] = flip(255)
    s.inject[(2, 30)] = flip(9)
    s.edit[(5, 100)] = flip(100)
    s.edit[(1, 5)] = flip(5)
    return s.build()


def pair_session(seed):
    """Fails in two groups on one frame and slice, walking slices, address wrap."""
    s = Session("pair", seed, 0xFF, 0xFF80)
    latencies = [4, 3, 2, 1, 1, 2, 3, 4]
    sources = [vm.SOURCE_WALKING_ONE, vm.SOURCE_WALKING_ZERO] * 4
    s.controls = [control(source, latency) for source, latency in zip(sources, latencies)]
    # words 0 to 127 are of type 7, the rest of type 0 after the wrap
    s.masks[4][7] = 0x00FF00FF
    s.masks[0][0] = 0x0F0F0F0F
    both = s.rng.getrandbits(256)
    s.inject[(3, 77)] = both
    s.inject[(4, 77)] = both
    s.inject[(0, 200)] = byte_flip(4, 8)
    s.inject[(7, 200)] = byte_flip(4, 8)
    s.inject[(1, 130)] = flip(130)
    s.inject[(2, 130)] = flip(130)
    s.inject[(5, 127)] = flip(0)
    s.inject[(6, 128)] = flip(0)
    s.edit[(2, 140)] = flip(141)
    s.edit[(1, 0)] = flip(0)
    return s.build()


def walk_session(seed):
    """Walking slices of the other kind in every group, for the gap run."""
    s = Session("walk", seed, 0xFF, 0x5FC0)
    latencies = [2, 4, 1, 3, 3, 1, 4, 2]
    sources = [vm.SOURCE_WALKING_ZERO, vm.SOURCE_WALKING_ONE] * 4
    s.controls = [control(source, latency) for source, latency in zip(sources, latencies)]
    # words 0 to 63 are of type 2, the rest of type 3
    for group in range(vm.GROUPS):
        s.masks[group][3] = 0x3 << (4 * group)
        s.inject[(group, 10 + 30 * group)] = s.rng.getrandbits(256)
        s.inject[(group, 100 + 19 * group)] = byte_flip(8 * (group % 4), 8 * (group % 4) + 1)
    s.edit[(3, 33)] = flip(3)
    s.edit[(6, 250)] = flip(250)
    return s.build()


def flood_session(seed):
    """More fails than any log holds, masks that split the bytes between two types."""
    s = Session("flood", seed, 0xFF, 0x9F80, overflow=True)
    sources = [vm.SOURCE_RING, 3, vm.SOURCE_RING, vm.SOURCE_RING,
               vm.SOURCE_RING, vm.SOURCE_RING, 3, vm.SOURCE_RING]
    s.controls = [control(source, 1 + s.rng.randrange(4)) for source in sources]
    # words 0 to 127 are of type 4, the rest of type 5, masked on the other bytes
    run = (vm.FAIL_LOG_DEPTH + 8) // 2
    for group in range(vm.GROUPS):
        mask = s.rng.getrandbits(32)
        s.masks[group][4] = mask
        s.masks[group][5] = mask ^ 0xFFFFFFFF
        for first in (12 + 4 * group, 140 + 4 * group):
            for k in range(first, first + run):
                s.inject[(group, k)] = s.rng.getrandbits(256)
    return s.build()


def stuck_session(seed):
    """Stuck SRAM bits in every group but 6, run 256 times to saturate COMPARE_COUNT."""
    s = Session("stuck", seed, 0xFF, 0x6E00, sessions=256)
    latencies = [3, 1, 4, 2, 2, 4, 1, 3]
    s.controls = [control(vm.SOURCE_RING, latency) for latency in latencies]
    for group in range(vm.GROUPS):
        for i in range(5):
            s.inject[(group, 9 + 28 * i + 3 * group)] = flip(s.rng.randrange(vm.SLICE_BITS))
    s.inject[(6, 250)] = byte_flip(31)
    s.build()

    # Each stuck bit lies in another 32-bit word of the BIST checker's
    # compare, and the values alternate. The bit is the first in its word
    # whose loaded value differs from the stuck one, so that it fails.
    addresses = [0, 200, 57, 131, 66, 255, None, 18]
    for group, address in enumerate(addresses):
        if address is None:
            continue
        value = group % 2
        word = (group + 3) % 8
        loaded = s.loaded[group][address]
        bit = next(b for b in range(32 * word, 32 * word + 32) if (loaded >> b) & 1 != value)
        s.stuck[group] = (address, bit, value)
    return s.build()


SESSIONS = [full_session, one_session, pair_session, walk_session, flood_session, stuck_session]


def write_all(folder, seed):
    os.makedirs(folder, exist_ok=True)
    paths = [session(seed).write(folder) for session in SESSIONS]
    return paths


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the top testbench's session vectors")
    parser.add_argument("--out", default="tests/cases/top")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)
    for path in write_all(args.out, args.seed):
        print(path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
