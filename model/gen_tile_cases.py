#!/usr/bin/env python3
# ------------------------------------------------------------------------
# gen_tile_cases.py    Writes the tile testbench's case files
# ------------------------------------------------------------------------

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import vihuela_model as vm

LINE_BITS = 384
HEADER = "// written by model/gen_tile_cases.py"

# ------------------------------------------------------------------------
# Line tags, bits 383:376 of every line
# ------------------------------------------------------------------------

TAG_CONFIG = 0x01     # 15:0 CONTROL, 79:16 seed, 335:80 masks of types 0 to 7
TAG_WORD = 0x02       # 255:0 slice, 319:256 word, 335:320 frame, 343:336 index,
                      # 344 first, 359:352 idle cycles before the word
TAG_FLIP = 0x03       # 255:0 bits, 256 on the readback, 257 on the expected slice
TAG_SYNC = 0x04       # 0 wait for an empty fail log too
TAG_CHECK = 0x05      # 63:0 signature, 95:64 sticky, 111:96 compares,
                      # 127:112 overflows, 143:128 STATUS, 159:144 records
TAG_RECORD = 0x06     # 319:0 five beats, beat 0 lowest
TAG_READY = 0x07      # 1:0 mode (0 low, 1 high, 2 random), 15:8 percent high
TAG_DRAIN = 0x08      # 15:0 beats to take, then ready low
TAG_WRITE = 0x09      # 15:0 data, 21:16 address
TAG_READ = 0x0A       # 15:0 expected data, 21:16 address
TAG_RESET = 0x0B      # 15:0 words sent before it, 31:16 cycles after that,
                      # 39:32 length, 40 ignored request and word inside
TAG_SELECT = 0x0C     # 0 select
TAG_SATURATE = 0x0D   # 31:0 words, 47:32 session length, 63:48 frame base,
                      # 319:64 bits flipped on the expected slice
TAG_LIVE = 0x0E       # 21:16 address, read during traffic
TAG_WAIT = 0x0F       # 15:0 cycles
TAG_WAIT_WORDS = 0x10  # 15:0 words sent
TAG_END = 0x11
TAG_CLEAR_LAST = 0x12  # CLEAR at the edge that takes the last beat of the oldest record
TAG_RAISE = 0x13      # 15:0 CONTROL, 23:16 edge after the word, 31:24 word of those
                      # that follow, 47:32 COMPARE_COUNT after them; a CLEAR ends it

READY_LOW, READY_HIGH, READY_RANDOM = 0, 1, 2

SATURATE_MULTIPLIER = 0x9E3779B97F4A7C15


def saturate_word(k):
    return (k * SATURATE_MULTIPLIER) & vm.WORD_MASK


# ------------------------------------------------------------------------
# Case builder
# ------------------------------------------------------------------------

class Case:
    """Emits the lines of one run and keeps the model in step with them."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(f"{name}:{seed}")
        self.model = vm.TileModel()
        self.lines = []
        self.popped = []
        self.ready_mode = READY_LOW
        self.pending_fails = 0

    def emit(self, tag, value=0):
        assert value < (1 << (LINE_BITS - 8))
        self.lines.append((tag << (LINE_BITS - 8)) | value)

    # configuration
    def config(self, control=0, seed=0, masks=None):
        masks = list(masks or [0] * 8)
        self.model.write(vm.CONTROL, control)
        for lane in range(4):
            self.model.write(vm.SEED0 + lane, (seed >> (16 * lane)) & 0xFFFF)
        value = (control & 0xFFFF) | ((seed & vm.WORD_MASK) << 16)
        for ftype, mask in enumerate(masks):
            self.model.write(vm.MASK_BASE + 2 * ftype, mask & 0xFFFF)
            self.model.write(vm.MASK_BASE + 2 * ftype + 1, mask >> 16)
            value |= (mask & 0xFFFFFFFF) << (80 + 32 * ftype)
        self.emit(TAG_CONFIG, value)

    def select(self, value):
        self.emit(TAG_SELECT, value & 1)

    def ready(self, mode, percent=50):
        self.ready_mode = mode
        if mode != READY_LOW:
            self.pending_fails = 0
        self.emit(TAG_READY, mode | (percent << 8))

    # stimulus
    def word_line(self, word, frame, index, first, gap):
        golden = self.model.present(first, word, index)
        self.emit(TAG_WORD, golden | (word << 256) | (frame << 320) | (index << 336)
                  | (int(first) << 344) | (gap << 352))
        return golden

    def word(self, word, frame, index, first=False, gap=0, read_flip=0, expect_flip=0):
        golden = self.word_line(word, frame, index, first, gap)
        if read_flip:
            self.emit(TAG_FLIP, read_flip | (1 << 256))
        if expect_flip:
            self.emit(TAG_FLIP, expect_flip | (1 << 257))
        error = self.model.compare(frame, index, golden ^ read_flip, golden ^ expect_flip)
        if error:
            self.pending_fails += 1
            # a flowing drain of unknown speed must never let the log fill
            if self.ready_mode != READY_LOW:
                assert self.pending_fails < self.model.depth, self.name
        return error

    def session(self, frames, indexes=None, words=None, gaps=None, flips=None, first=True):
        count = len(frames)
        indexes = indexes if indexes is not None else list(range(count))
        words = words if words is not None else [self.rng.getrandbits(64) for _ in range(count)]
        gaps = gaps if gaps is not None else [0] * count
        flips = flips or {}
        errors = []
        for k in range(count):
            read_flip, expect_flip = flips.get(k, (0, 0))
            errors.append(self.word(words[k], frames[k], indexes[k], first and k == 0,
                                    gaps[k], read_flip, expect_flip))
        return errors

    def saturate(self, count, length, base, flip):
        self.emit(TAG_SATURATE, count | (length << 32) | (base << 48) | (flip << 64))
        mask_cache = {}
        model = self.model
        for k in range(count):
            index = k % length
            first = index == 0
            model.state = vm.ring_step(model.seed if first else model.state) ^ saturate_word(k)
            frame = (base + k) & 0xFFFF
            ftype = vm.frame_type(frame)
            if ftype not in mask_cache:
                mask_cache[ftype] = flip & ~vm.byte_mask(model.masks[ftype])
            error = mask_cache[ftype]
            model.signature = vm.signature_step(model.signature, error)
            model.sticky |= vm.sticky_bits(error)
            model.compare_count = min(model.compare_count + 1, vm.SATURATE)
            if error:
                if len(model.log) < model.depth:
                    model.log.append((frame, index, ftype, error))
                else:
                    model.overflow_count = min(model.overflow_count + 1, vm.SATURATE)

    # drain and checks
    def drain(self, beats):
        self.emit(TAG_DRAIN, beats)
        for _ in range(beats):
            last = self.model.beat == 4
            beat_record = self.model.peek_record() if last else None
            self.model.take_beat()
            if last:
                self.popped.append(beat_record)
        self.ready_mode = READY_LOW

    def sync(self, drain=True):
        self.emit(TAG_SYNC, int(drain))
        if drain:
            assert self.ready_mode != READY_LOW or not self.model.log, self.name
            while self.model.log:
                record = self.model.peek_record()
                self.model.pop_record()
                self.popped.append(record)
            self.pending_fails = 0

    def check(self):
        for record in self.popped:
            value = 0
            for lane, beat in enumerate(record):
                value |= beat << (64 * lane)
            self.emit(TAG_RECORD, value)
        model = self.model
        self.emit(TAG_CHECK, model.signature | (model.sticky << 64) | (model.compare_count << 96)
                  | (model.overflow_count << 112) | (model.status() << 128)
                  | (len(self.popped) << 144))
        self.popped = []

    def settle(self, drain=True):
        self.sync(drain)
        self.check()

    # register port
    def write(self, addr, data):
        self.model.write(addr, data)
        self.emit(TAG_WRITE, (data & 0xFFFF) | ((addr & 0x3F) << 16))

    def read(self, addr):
        self.emit(TAG_READ, self.model.read(addr) | ((addr & 0x3F) << 16))

    def live(self, addr):
        self.emit(TAG_LIVE, (addr & 0x3F) << 16)

    def clear(self):
        self.write(vm.COMMAND, 1)

    def clear_at_last_beat(self):
        assert self.ready_mode == READY_HIGH and len(self.model.log) >= 2, self.name
        self.emit(TAG_CLEAR_LAST)
        self.popped.append(self.model.pop_record())
        self.model.clear(in_progress=False)

    def raise_latency(self, latency, edge, frames, at=0, gaps=None):
        """A new session whose word `at` sees READ_LATENCY raised at edge t + edge."""
        assert self.ready_mode == READY_LOW and not self.model.log and edge >= 2, self.name
        gaps = gaps or [0] * len(frames)
        control = (self.model.control & 0x3) | ((latency - 1) << 2)
        self.model.write_in_flight(vm.CONTROL, control)
        count = min(self.model.compare_count + len(frames), vm.SATURATE)
        self.emit(TAG_RAISE, control | (edge << 16) | (at << 24) | (count << 32))
        for k, frame in enumerate(frames):
            self.word_line(self.rng.getrandbits(64), frame, k, k == 0, gaps[k])
            self.model.count_compare()
        self.model.clear()

    def reset(self, after_words, delay, length, ignored=True):
        self.emit(TAG_RESET, after_words | (delay << 16) | (length << 32) | (int(ignored) << 40))
        self.model.reset()
        self.ready_mode = READY_LOW
        self.pending_fails = 0

    def wait(self, cycles):
        self.emit(TAG_WAIT, cycles)

    def wait_words(self, words):
        self.emit(TAG_WAIT_WORDS, words)

    def write_file(self, directory):
        self.emit(TAG_END)
        path = os.path.join(directory, f"{self.name}.hex")
        with open(path, "w") as handle:
            handle.write(HEADER + "\n")
            for line in self.lines:
                handle.write(f"{line:096x}\n")
        return path

    # helpers
    def random_flip(self, bits=None):
        bits = bits or self.rng.randint(1, 4)
        value = 0
        for _ in range(bits):
            value |= 1 << self.rng.randrange(256)
        return value

    def random_frames(self, count, types=None):
        frames = set()
        result = []
        while len(result) < count:
            ftype = self.rng.choice(types) if types else self.rng.randrange(8)
            frame = (ftype << 13) | self.rng.randrange(1 << 13)
            if frame not in frames:
                frames.add(frame)
                result.append(frame)
        return result

    def control(self, source=0, latency=1):
        return (source & 3) | ((latency - 1) << 2)


def based_frames(base, count):
    return [(base + k) & 0xFFFF for k in range(count)]


def permutation(rng, count):
    values = list(range(count))
    rng.shuffle(values)
    return values


# ------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------

def case_workload(seed):
    case = Case("workload", seed)
    rng = case.rng
    masks = [0] * 8
    masks[1] = 0x0000000F
    masks[6] = 0xF0000000
    case.config(case.control(0, 2), rng.getrandbits(64), masks)
    case.select(1)
    case.ready(READY_RANDOM, 60)
    bases = [0x0100, 0x2300, 0xC100, 0x6200]
    for block in range(2):
        for session in range(2):
            base = bases[2 * block + session]
            flips = {}
            for k in rng.sample(range(256), 3):
                flips[k] = (case.random_flip(), 0) if k % 2 else (0, case.random_flip())
            # one error that the type's mask hides
            hidden = rng.randrange(256)
            if vm.frame_type(base + hidden) == 1:
                flips[hidden] = (0xF0, 0)
            case.session(based_frames(base, 256), flips=flips)
        for step in range(40):
            case.wait_words(12)
            case.live([vm.COMPARE_COUNT, vm.SIGNATURE0, vm.SIGNATURE0 + 3, vm.STICKY0,
                       vm.STATUS, vm.STICKY1][step % 6])
        case.settle()
        masks = [rng.getrandbits(32) & 0x00FF00FF for _ in range(8)]
        masks[0] = 0
        case.config(case.control(3, 2), rng.getrandbits(64), masks)
        case.wait(3)
    return case


def case_walking(seed):
    case = Case("walking", seed)
    rng = case.rng
    case.select(1)
    case.ready(READY_HIGH)
    for source in (vm.SOURCE_WALKING_ONE, vm.SOURCE_WALKING_ZERO):
        case.config(case.control(source, 2), rng.getrandbits(64))
        flips = {k: (case.random_flip(2), 0) for k in rng.sample(range(256), 4)}
        case.session(case.random_frames(256), indexes=permutation(rng, 256), flips=flips)
        case.settle()
    # the ring generator kept stepping through the walking words
    case.config(case.control(0, 2), case.model.seed)
    gaps = [rng.choice([0, 0, 0, 1, 3]) for _ in range(64)]
    case.session(based_frames(0x4000, 64), indexes=permutation(rng, 64), gaps=gaps, first=False)
    case.settle()
    case.session(based_frames(0x5000, 32), words=[0] * 32)
    case.settle()
    return case


def case_masks(seed):
    case = Case("masks", seed)
    rng = case.rng
    case.select(1)
    case.ready(READY_LOW)
    plans = [
        [0x00000000, 0xFFFFFFFF, 0x00000001, 0x80000000, 0x0000FFFF, 0xFFFF0000, 0x55555555, 0xAAAAAAAA],
        [rng.getrandbits(32) for _ in range(8)],
        [1 << (4 * t + 1) for t in range(8)],
    ]
    for plan, masks in enumerate(plans):
        case.config(case.control(plan, plan + 1), rng.getrandbits(64), masks)
        frames = case.random_frames(96)
        flips = {}
        fails = 0
        for k in range(96):
            mask = case.model.masks[vm.frame_type(frames[k])]
            flip = 0
            for byte in rng.sample(range(32), rng.randint(1, 6)):
                flip |= rng.randrange(1, 256) << (8 * byte)
            fails_here = bool(flip & ~vm.byte_mask(mask))
            if fails_here and fails >= 14:
                flip &= vm.byte_mask(mask)
                fails_here = False
            fails += fails_here
            if flip:
                flips[k] = (flip, 0) if k % 3 else (0, flip)
        case.session(frames, indexes=permutation(rng, 96), flips=flips)
        case.sync(drain=False)
        case.check()
        case.ready(READY_RANDOM, 50)
        case.settle()
        case.ready(READY_LOW)
    return case


def case_overflow(seed):
    case = Case("overflow", seed)
    rng = case.rng
    case.select(1)
    case.config(case.control(0, 1), rng.getrandbits(64))
    case.ready(READY_LOW)

    # forty fails into sixteen entries
    flips = {k: (case.random_flip(), 0) for k in rng.sample(range(64), 40)}
    case.session(based_frames(0x0800, 64), flips=flips)
    case.settle(drain=False)

    # three records leave, then three of five new fails fit
    case.drain(15)
    case.settle(drain=False)
    flips = {k: (0, case.random_flip()) for k in (2, 9, 10, 11, 30)}
    case.session(based_frames(0x0900, 32), flips=flips)
    case.settle(drain=False)
    case.drain(7)
    case.wait(5)
    case.ready(READY_RANDOM, 30)
    case.settle()

    # both counters saturate
    case.ready(READY_LOW)
    case.saturate(65600, 256, 0xF000, case.random_flip(3))
    case.settle(drain=False)
    case.ready(READY_RANDOM, 40)
    case.settle()
    case.clear()
    case.wait(4)
    case.check()
    return case


def case_signature(seed):
    case = Case("signature", seed)
    rng = case.rng
    case.select(1)
    case.config(case.control(0, 3), rng.getrandbits(64))
    case.ready(READY_HIGH)
    errors = [1, 1 << 63, 1 << 64, 1 << 127, 1 << 128, 1 << 191, 1 << 192, 1 << 255,
              (1 << 3) | (1 << 67), (1 << 62) | (1 << 130) | (1 << 250),
              vm.SLICE_MASK, rng.getrandbits(256), 0, 0, rng.getrandbits(256)]
    for k, error in enumerate(errors):
        flip = (error, 0) if k % 2 else (0, error)
        case.session([0x3000 + k], indexes=[k], flips={0: flip})
        case.settle()
    case.session(based_frames(0x3100, 64), flips={k: (rng.getrandbits(256), 0) for k in range(0, 64, 5)})
    case.settle()
    return case


def case_registers(seed):
    case = Case("registers", seed)
    rng = case.rng

    # reset values, with and without select
    for select in (0, 1):
        case.select(select)
        for addr in range(64):
            case.read(addr)

    # read-write registers
    writable = [vm.CONTROL] + [vm.SEED0 + k for k in range(4)] + [vm.MASK_BASE + k for k in range(16)]
    for select in (0, 1, 0):
        case.select(select)
        for addr in writable:
            value = rng.getrandbits(16)
            case.write(addr, value)
            case.read(addr)
        for bit in range(16):
            case.write(vm.SEED0 + (bit % 4), 1 << bit)
            case.read(vm.SEED0 + (bit % 4))
            case.write(vm.MASK_BASE + bit, 0xFFFF ^ (1 << bit))
            case.read(vm.MASK_BASE + bit)
        for addr in range(64):
            case.read(addr)

    # read-only registers ignore writes
    for addr in [vm.COMMAND, vm.STATUS, vm.OVERFLOW_COUNT, vm.SIGNATURE0, vm.SIGNATURE0 + 3,
                 vm.STICKY0, vm.STICKY1, vm.COMPARE_COUNT, 0x0F, 0x20, 0x3F]:
        case.write(addr, 0xFFFE)
        case.read(addr)

    # ten records drained, so that the log's slots have wrapped past half way
    case.select(1)
    case.config(case.control(0, 4), rng.getrandbits(64), [0] * 8)
    case.ready(READY_HIGH)
    flips = {k: (case.random_flip(), 0) for k in range(0, 40, 4)}
    case.session(based_frames(0x0F00, 40), flips=flips)
    case.settle()

    # fails to fill some state
    case.ready(READY_LOW)
    flips = {k: (case.random_flip(), 0) for k in (1, 4, 5, 20, 21, 40)}
    case.session(based_frames(0x1000, 48), flips=flips)
    case.settle(drain=False)
    for addr in range(0x20):
        case.read(addr)

    # CLEAR with a record in progress finishes that record
    case.drain(7)
    case.clear()
    case.wait(6)
    case.check()
    case.ready(READY_RANDOM, 50)
    case.settle()

    # CLEAR before any beat has left removes every entry
    case.ready(READY_LOW)
    flips = {k: (case.random_flip(), 0) for k in (3, 7, 8)}
    case.session(based_frames(0x1100, 16), flips=flips)
    case.settle(drain=False)
    case.clear()
    case.wait(8)
    case.check()
    case.ready(READY_HIGH)
    case.settle()

    # CLEAR with a single entry, in progress and not yet started
    for beats in (2, 0):
        case.ready(READY_LOW)
        case.session(based_frames(0x1180 + 0x10 * beats, 4), flips={1: (case.random_flip(), 0)})
        case.settle(drain=False)
        if beats:
            case.drain(beats)
        case.clear()
        case.wait(6)
        case.check()
        case.ready(READY_HIGH)
        case.settle()

    # CLEAR at the edge that ends one record and would start the next
    case.ready(READY_LOW)
    flips = {k: (case.random_flip(), 0) for k in (0, 1, 5, 6)}
    case.session(based_frames(0x11A0, 8), flips=flips)
    case.settle(drain=False)
    case.ready(READY_HIGH)
    case.clear_at_last_beat()
    case.wait(6)
    case.check()
    flips = {k: (case.random_flip(), 0) for k in (2, 3)}
    case.session(based_frames(0x11B0, 8), flips=flips)
    case.settle()

    # a session straight after CLEAR, with no read between them
    case.clear()
    flips = {k: (case.random_flip(), 0) for k in (0, 9, 31)}
    case.session(based_frames(0x11C0, 32), flips=flips)
    case.settle()

    # CLEAR while unselected, counters only
    flips = {2: (1 << 77, 0)}
    case.session(based_frames(0x1200, 8), flips=flips)
    case.settle()
    case.select(0)
    case.clear()
    case.wait(4)
    case.check()
    for addr in range(0x10):
        case.read(addr)
    return case


def case_bubbles(seed):
    case = Case("bubbles", seed)
    rng = case.rng
    case.select(1)
    case.config(case.control(0, 3), rng.getrandbits(64), [0, 0, 0x0F0F0F0F, 0, 0, 0, 0, 0])
    case.ready(READY_RANDOM, 40)
    for session in range(4):
        count = rng.choice([64, 100, 128])
        gaps = [rng.choice([0, 0, 1, 1, 2, 3, 5, 9]) for _ in range(count)]
        gaps[0] = rng.choice([0, 1, 7])
        flips = {k: (case.random_flip(), 0) for k in rng.sample(range(count), 4)}
        case.session(based_frames(0x2000 * session + 0x40 * session, count), gaps=gaps, flips=flips)
        if session == 1:
            case.settle()
            case.select(0)
            case.wait(9)
            case.select(1)
    case.settle()
    return case


def case_latency(seed):
    case = Case("latency", seed)
    rng = case.rng
    case.ready(READY_RANDOM, 70)
    for latency in (1, 2, 3, 4, 1):
        # set up and read out with the tile unselected
        case.select(0)
        case.config(case.control(0, latency), rng.getrandbits(64))
        case.select(1)
        count = 64
        gaps = [0] * count if latency % 2 else [rng.choice([0, 1, 2, 4]) for _ in range(count)]
        flips = {k: (case.random_flip(), 0) for k in rng.sample(range(count), 3)}
        case.session(based_frames(0x0400 * latency + rng.randrange(0x100), count), gaps=gaps, flips=flips)
        case.sync()
        case.select(0)
        case.check()
    return case


def case_reset(seed):
    case = Case("reset", seed)
    rng = case.rng
    case.select(1)
    case.config(case.control(0, 4), rng.getrandbits(64), [0x3, 0, 0, 0, 0, 0, 0, 0])
    case.ready(READY_LOW)

    # reset while words are in flight and the log holds entries
    flips = {k: (case.random_flip(), 0) for k in (5, 6, 40, 90, 100, 102)}
    case.session(based_frames(0x0600, 128), flips=flips)
    case.reset(104, 0, 4)

    # the first cycle after reset: a read and a word of a new session
    case.read(vm.SEED0)
    flips = {k: (case.random_flip(), 0) for k in (0, 17, 18)}
    case.session(based_frames(0x0700, 32), flips=flips)
    case.settle(drain=False)
    for addr in range(0x20):
        case.read(addr)

    # reset in the middle of a record
    case.drain(7)
    case.reset(0, 2, 3)
    case.read(vm.SEED0)
    case.wait(3)
    for addr in range(0x20):
        case.read(addr)

    # a one-cycle reset during traffic, then a normal session
    case.config(case.control(0, 2), rng.getrandbits(64))
    case.ready(READY_HIGH)
    case.session(based_frames(0x0800, 64))
    case.reset(20, 1, 1, ignored=False)
    case.config(case.control(0, 3), rng.getrandbits(64))
    case.ready(READY_RANDOM, 50)
    flips = {k: (case.random_flip(), 0) for k in (1, 33, 63)}
    case.session(based_frames(0x0900, 64), flips=flips)
    case.settle()
    return case


def case_raise(seed):
    case = Case("raise", seed)
    rng = case.rng
    case.select(1)
    case.ready(READY_LOW)
    case.config(case.control(0, 1), rng.getrandbits(64))
    frame = 0x0A00

    # one word, raised at every edge of its flight
    for old in (1, 2, 3):
        for new in range(old + 1, 5):
            for edge in range(2, 9 + old):
                case.write(vm.CONTROL, case.control(0, old))
                case.raise_latency(new, edge, based_frames(frame, 1))
                frame += 1
            case.check()

    # three words back to back, raised under the first and under the last
    for old, new in ((1, 2), (1, 4), (2, 3), (3, 4)):
        for at, edge in ((0, 4), (0, 8), (0, 9), (2, 6), (2, 8), (2, 7 + old)):
            case.write(vm.CONTROL, case.control(0, old))
            case.raise_latency(new, edge, based_frames(frame, 3), at=at)
            frame += 3
        case.check()

    # words with gaps, raised twice in a row
    case.write(vm.CONTROL, case.control(0, 1))
    case.raise_latency(2, 8, based_frames(frame, 4), at=1, gaps=[0, 2, 0, 1])
    case.raise_latency(4, 5, based_frames(frame + 4, 4), at=2, gaps=[0, 1, 3, 0])
    frame += 8
    case.check()

    # an ordinary session at the raised READ_LATENCY
    case.ready(READY_HIGH)
    flips = {k: (case.random_flip(), 0) for k in rng.sample(range(32), 3)}
    case.session(based_frames(frame, 32), flips=flips)
    case.settle()
    return case


CASES = [case_workload, case_walking, case_masks, case_overflow, case_signature,
         case_registers, case_bubbles, case_latency, case_reset, case_raise]


def write_all(directory, seed=1, verbose=False):
    os.makedirs(directory, exist_ok=True)
    for build in CASES:
        case = build(seed)
        path = case.write_file(directory)
        if verbose:
            print(f"{path}: {len(case.lines)} lines")


if __name__ == "__main__":
    write_all(sys.argv[1] if len(sys.argv) > 1 else "tests/cases/tile",
              int(sys.argv[2]) if len(sys.argv) > 2 else 1, verbose=True)
