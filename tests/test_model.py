# ------------------------------------------------------------------------
# test_model.py    Hand-worked checks of the reference model
# ------------------------------------------------------------------------

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import vihuela_model as vm

ONES64 = (1 << 64) - 1
ONES256 = (1 << 256) - 1


def bits(*positions):
    value = 0
    for position in positions:
        value |= 1 << position
    return value


# ring generator
def test_ring_step_shift_and_feedback():
    assert vm.ring_step(1) == 2
    assert vm.ring_step(1 << 63) == 1
    assert vm.ring_step(1 << 62) == (1 << 63) | 1
    assert vm.ring_step(1 << 60) == (1 << 61) | 1
    assert vm.ring_step(1 << 59) == (1 << 60) | 1
    assert vm.ring_step(1 << 61) == 1 << 62
    assert vm.ring_step(0xC000000000000000) == 0x8000000000000000
    assert vm.ring_step(0) == 0


def test_ring_step_wrong_state_differs():
    assert vm.ring_step(1 << 61) != (1 << 62) | 1


# phase shifter
def test_phase_taps():
    assert vm.phase_taps(0) == (0, 21, 43)
    assert vm.phase_taps(63) == (63, 20, 42)
    assert vm.phase_taps(64) == (0, 22, 45)
    assert vm.phase_taps(255) == (63, 23, 48)
    for bit in range(256):
        assert len(set(vm.phase_taps(bit))) == 3


def test_phase_shift_of_bit_zero():
    # state bit 0 is tap a of bits 0, 64, 128, 192, tap b of 43, 106, 169, 232
    # and tap c of 21, 83, 145, 207
    expected = bits(0, 64, 128, 192, 43, 106, 169, 232, 21, 83, 145, 207)
    assert vm.phase_shift(1) == expected


def test_phase_shift_is_linear():
    a, b = 0x0123456789ABCDEF, 0xF0E1D2C3B4A59687
    assert vm.phase_shift(a ^ b) == vm.phase_shift(a) ^ vm.phase_shift(b)


def test_decompress_session():
    # seed 1: S0 = R(1) ^ 0 = 2, S1 = R(2) ^ 4 = 0
    slices = vm.decompress(1, [0, 4, 0])
    assert slices[0] == bits(1, 65, 129, 193, 44, 107, 170, 233, 22, 84, 146, 208)
    assert slices[1] == 0
    assert slices[2] == 0
    assert vm.decompress(0, [5, 0]) == [vm.phase_shift(5), vm.phase_shift(10)]


def test_decompress_wrong_seed_fails():
    assert vm.decompress(2, [0])[0] != bits(1, 65, 129, 193, 44, 107, 170, 233, 22, 84, 146, 208)


# walking generator
def test_walking():
    assert vm.walking(5, False) == 0x20
    assert vm.walking(255, False) == 1 << 255
    assert vm.walking(0, True) == ONES256 - 1
    assert vm.walking(200, True) == ONES256 ^ (1 << 200)


# comparator
def test_frame_type():
    assert vm.frame_type(0x0000) == 0
    assert vm.frame_type(0x1FFF) == 0
    assert vm.frame_type(0x2000) == 1
    assert vm.frame_type(0xE123) == 7


def test_signature_of_one_slice():
    tile = vm.TileModel()
    error = bits(0, 64, 129)
    assert tile.compare(0x0010, 3, error, 0) == error
    assert tile.signature == 0x2
    assert tile.read(vm.SIGNATURE0) == 0x2
    tile.compare(0x0011, 4, 0, 0)
    assert tile.signature == 0x4
    tile.signature = 1 << 63
    tile.compare(0x0012, 5, 0, 0)
    assert tile.signature == 1


def test_mask_sticky_and_record():
    tile = vm.TileModel()
    tile.write(vm.MASK_BASE + 2, 0x0001)
    tile.write(vm.MASK_BASE + 3, 0x8000)
    assert tile.masks[1] == 0x80000001
    error = tile.compare(0x2345, 0x67, 0x1FF | (0xFF << 248) | (1 << 240), 0)
    assert error == 0x100 | (1 << 240)
    assert tile.read(vm.STICKY0) == 0x0002
    assert tile.read(vm.STICKY1) == 0x4000
    assert tile.read(vm.STATUS) == 0x1 | 0x2 | (1 << 2)
    assert tile.pop_record() == [0x01672345, 0x100, 0, 0, 1 << 48]
    assert vm.record_beats(5, 0x1234, 0x56, 7, 0)[0] == 0x2F561234


def test_masked_slice_passes():
    tile = vm.TileModel()
    tile.write(vm.MASK_BASE + 0, 0xFFFF)
    tile.write(vm.MASK_BASE + 1, 0xFFFF)
    assert tile.compare(0x0001, 1, ONES256, 0) == 0
    assert tile.compare(0x2001, 2, 1, 0) == 1
    assert tile.compare_count == 2
    assert tile.read(vm.STICKY0) == 1


def test_overflow_and_clear():
    tile = vm.TileModel(depth=2)
    for index in range(3):
        tile.compare(0x0100 + index, index, 1 << index, 0)
    assert tile.overflow_count == 1
    assert tile.read(vm.STATUS) == 0x10B
    assert tile.take_beat() == (0x0100, False)
    tile.write(vm.COMMAND, 1)
    assert len(tile.log) == 1
    assert tile.read(vm.OVERFLOW_COUNT) == 0
    assert tile.read(vm.COMPARE_COUNT) == 0
    beats = [tile.take_beat() for _ in range(4)]
    assert beats[-1] == (0, True)
    assert tile.read(vm.STATUS) == 0


def test_registers():
    tile = vm.TileModel()
    tile.write(vm.CONTROL, 0xFFFF)
    assert tile.read(vm.CONTROL) == 0xF
    assert tile.read_latency == 4
    tile.write(vm.SEED0 + 3, 0xABCD)
    assert tile.seed == 0xABCD << 48
    assert tile.read(vm.COMMAND) == 0
    assert tile.read(0x0F) == 0
    assert tile.read(0x20) == 0


def refused(call, *args):
    try:
        call(*args)
    except ValueError:
        return True
    return False


def test_raise_in_flight():
    tile = vm.TileModel()
    tile.write(vm.CONTROL, 0x1)
    assert refused(tile.write_in_flight, vm.CONTROL, 0x1)
    assert refused(tile.write_in_flight, vm.CONTROL, 0x6)
    assert refused(tile.write_in_flight, vm.SEED0, 0x5)
    tile.write_in_flight(vm.CONTROL, 0x5)
    assert tile.read_latency == 2
    assert refused(tile.write_in_flight, vm.CONTROL, 0x1)
    tile.count_compare()
    assert tile.read(vm.COMPARE_COUNT) == 1
    assert refused(tile.read, vm.SIGNATURE0)
    tile.write(vm.COMMAND, 1)
    assert tile.read(vm.STATUS) == 0


# top streams and BIST
def test_load_and_compare_beats():
    expected = [[(g << 250) | (s << 128) | s for s in range(256)] for g in range(8)]
    beats = vm.load_beats(expected)
    assert len(beats) == 4096
    assert beats[1] == 0
    assert beats[3] == 1
    assert beats[512] == 0
    assert beats[1023] == (1 << 122) | 255
    words = list(range(256))
    stream = vm.compare_beats(words)
    assert len(stream) == 128
    assert stream[1] == 2 | (3 << 64)


def test_march_c_minus():
    sequence = vm.march_c_minus()
    assert len(sequence) == 2560
    assert sequence[0] == ("w", 0, 0)
    assert sequence[256] == ("r", 0, 0)
    assert sequence[257] == ("w", 0, ONES256)
    assert sequence[1280] == ("r", 255, 0)
    assert sequence[-1] == ("r", 255, 0)


# committed case files
def test_tile_cases_are_current():
    import tempfile
    import gen_tile_cases
    committed = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases", "tile")
    with tempfile.TemporaryDirectory() as fresh:
        gen_tile_cases.write_all(fresh)
        names = sorted(os.listdir(fresh))
        assert names == sorted(name for name in os.listdir(committed) if name.endswith(".hex"))
        for name in names:
            with open(os.path.join(fresh, name)) as new, open(os.path.join(committed, name)) as old:
                assert new.read() == old.read(), name


if __name__ == "__main__":
    failed = 0
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        try:
            test()
        except AssertionError:
            failed += 1
            print(f"FAILED {test.__name__}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
