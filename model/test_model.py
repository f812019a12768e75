# Reference model tests

import random
import sys

import gen_vectors
import ruhr_ime_model as model

FULL = (1 << model.LINE_BYTES) - 1


def hex_bytes(text):
    return bytes.fromhex(text)


# FIPS-197 known answers
def test_fips197_appendix_c1():
    key = hex_bytes("000102030405060708090a0b0c0d0e0f")
    plaintext = hex_bytes("00112233445566778899aabbccddeeff")
    ciphertext = hex_bytes("69c4e0d86a7b0430d8cdb78070b4c55a")
    assert model.encrypt_block(key, plaintext) == ciphertext
    assert model.decrypt_block(key, ciphertext) == plaintext


def test_fips197_appendix_b():
    key = hex_bytes("2b7e151628aed2a6abf7158809cf4f3c")
    plaintext = hex_bytes("3243f6a8885a308d313198a2e0370734")
    ciphertext = hex_bytes("3925841d02dc09fbdc118597196a0b32")
    assert model.encrypt_block(key, plaintext) == ciphertext
    assert model.decrypt_block(key, ciphertext) == plaintext


def test_last_round_key_and_backward_schedule():
    key = hex_bytes("2b7e151628aed2a6abf7158809cf4f3c")
    last = hex_bytes("d014f9a8c9ee2589e13f0cc8b6630ca6")
    assert model.last_round_key(key) == last
    assert model.expand_key_backward(last) == model.expand_key(key)


# IEEE 1619 XTS-AES-128 known answers
def test_ieee1619_vector_1():
    ciphertext = hex_bytes("917cf69ebd68b2ec9b9fe9a3eadda692cd43d2f59598ed858c02c2652fbf922e")
    tweak = (0).to_bytes(16, "little")
    assert model.xts_encrypt(bytes(16), bytes(16), tweak, bytes(32)) == ciphertext
    assert model.xts_decrypt(bytes(16), bytes(16), tweak, ciphertext) == bytes(32)


def test_ieee1619_vector_2():
    k1 = bytes([0x11] * 16)
    k2 = bytes([0x22] * 16)
    tweak = (0x3333333333).to_bytes(16, "little")
    plaintext = bytes([0x44] * 32)
    ciphertext = hex_bytes("c454185e6a16936e39334038acef838bfb186fff7480adc4289382ecd6d394f0")
    assert model.xts_encrypt(k1, k2, tweak, plaintext) == ciphertext
    assert model.xts_decrypt(k1, k2, tweak, ciphertext) == plaintext


# Cross-check against the cryptography package
def test_xts_against_cryptography():
    from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes

    rng = random.Random(2024)
    for _ in range(40):
        k1 = rng.randbytes(16)
        k2 = rng.randbytes(16)
        line_index = rng.getrandbits(model.LINE_INDEX_BITS)
        plaintext = rng.randbytes(model.LINE_BYTES)
        tweak = model.line_tweak(line_index)
        cipher = Cipher(algorithms.AES(k1 + k2), modes.XTS(tweak))
        expected = cipher.encryptor().update(plaintext)
        assert model.encrypt_line(k1, k2, line_index, plaintext) == expected
        assert model.decrypt_line(k1, k2, line_index, expected) == plaintext


# Tweak layout and alpha steps
def test_line_tweak_layout():
    tweak = model.line_tweak(0x3_1234_56FF)
    assert tweak[0] == 0xFF
    assert tweak[3] == 0x12
    assert tweak[4] == 0x03
    assert tweak[5:] == bytes(11)


def test_line_index_limit():
    try:
        model.line_tweak(1 << model.LINE_INDEX_BITS)
    except ValueError:
        return
    raise AssertionError("a 35-bit line index was accepted")


def test_alpha_carry():
    top = bytes(15) + b"\x80"
    assert model.multiply_alpha(top) == b"\x87" + bytes(15)
    assert model.multiply_alpha(b"\x80" + bytes(15)) == b"\x00\x01" + bytes(14)


# Bus formats
def test_beats_and_strobes():
    line = bytes(range(64))
    beat0, beat1 = model.line_to_beats(line)
    assert beat0 & 0xFF == 0
    assert (beat0 >> 248) == 31
    assert beat1 & 0xFF == 32
    assert model.beats_to_line(beat0, beat1) == line
    strobe0, strobe1 = model.enables_to_strobes(1 | (1 << 40))
    assert (strobe0, strobe1) == (1, 1 << 8)


def test_range_encoding():
    word = model.encode_range(True, 5, 0x123, 0xABC)
    assert word == 0x8512_3ABC
    assert model.decode_range(word) == model.Range(True, 5, 0x123, 0xABC)


# Range lookup
def make_slice():
    slice_model = model.SliceModel()
    slice_model.load_keys(3, bytes(range(16)), bytes(range(16, 32)))
    slice_model.set_valid(3)
    slice_model.load_keys(9, bytes([0xA5] * 16), bytes([0x5A] * 16))
    slice_model.set_valid(9)
    return slice_model


def region_line(region, offset=0):
    return (region << 22) | offset


def test_lookup_needs_loaded_ranges():
    slice_model = make_slice()
    slice_model.key_table[model.RANGE_WORD_BASE + 2] = model.range_word(
        [model.Range(True, 3, 0, 0xFFF), 0, 0, 0])
    assert slice_model.lookup(2, 0).status == "unmapped"
    slice_model.load_ranges(2, [model.Range(True, 3, 0, 0xFFF), 0, 0, 0])
    assert slice_model.lookup(2, 0) == model.Outcome("ok", 3)


def test_lookup_first_match_and_bounds():
    slice_model = make_slice()
    slice_model.load_ranges(1, [
        model.Range(False, 9, 0, 0xFFF),
        model.Range(True, 3, 0x010, 0x020),
        model.Range(True, 9, 0x000, 0x0FF),
        model.Range(True, 12, 0x100, 0x100),
    ])
    assert slice_model.lookup(1, region_line(0x010)) == model.Outcome("ok", 3)
    assert slice_model.lookup(1, region_line(0x020, 0x3F_FFFF)) == model.Outcome("ok", 3)
    assert slice_model.lookup(1, region_line(0x021)) == model.Outcome("ok", 9)
    assert slice_model.lookup(1, region_line(0x00F)) == model.Outcome("ok", 9)
    assert slice_model.lookup(1, region_line(0x100)) == model.Outcome("invalid_slot", 12)
    assert slice_model.lookup(1, region_line(0x101)).status == "unmapped"


def test_invalid_first_match_does_not_fall_through():
    slice_model = make_slice()
    slice_model.load_ranges(0, [model.Range(True, 7, 0, 0xFFF), model.Range(True, 3, 0, 0xFFF), 0, 0])
    assert slice_model.lookup(0, 5) == model.Outcome("invalid_slot", 7)


# Line operations
def test_full_write_then_read():
    slice_model = make_slice()
    slice_model.load_ranges(0, [model.Range(True, 3, 0, 0xFFF), 0, 0, 0])
    line = bytes(range(64, 128))
    assert slice_model.write_line(0, 0x1234, line).status == "ok"
    assert slice_model.media[0x1234] == model.encrypt_line(slice_model.k1(3), slice_model.k2(3), 0x1234, line)
    assert slice_model.read_line(0, 0x1234) == model.ReadResult(line, False, "ok")


def test_partial_write_merges():
    slice_model = make_slice()
    slice_model.load_ranges(0, [model.Range(True, 3, 0, 0xFFF), 0, 0, 0])
    slice_model.write_line(0, 77, bytes([0x11] * 64))
    enables = 0xF | (1 << 63)
    slice_model.write_line(0, 77, bytes([0x22] * 64), enables)
    expected = bytes([0x22] * 4 + [0x11] * 59 + [0x22])
    assert slice_model.read_line(0, 77).data == expected


def test_partial_write_to_unwritten_line():
    slice_model = make_slice()
    slice_model.load_ranges(0, [model.Range(True, 3, 0, 0xFFF), 0, 0, 0])
    slice_model.write_line(0, 8, bytes([0x33] * 64), 1)
    old = model.decrypt_line(slice_model.k1(3), slice_model.k2(3), 8, bytes(64))
    assert slice_model.read_line(0, 8).data == b"\x33" + old[1:]


def test_errors_drop_writes_and_zero_reads():
    slice_model = make_slice()
    slice_model.load_ranges(0, [model.Range(True, 3, 0, 0), model.Range(True, 20, 1, 1), 0, 0])
    slice_model.write_line(0, 5, bytes([0x44] * 64))
    before = dict(slice_model.media)
    assert slice_model.write_line(0, region_line(2), bytes(64)).status == "unmapped"
    assert slice_model.write_line(0, region_line(1), bytes(64)).status == "invalid_slot"
    assert slice_model.media == before
    assert slice_model.read_line(0, region_line(1)) == model.ReadResult(bytes(64), True, "invalid_slot")
    assert slice_model.read_line(5, 5) == model.ReadResult(bytes(64), True, "unmapped")
    assert (slice_model.unmapped_count, slice_model.invalid_slot_count) == (2, 2)


def test_key_reload_changes_visible_data():
    slice_model = make_slice()
    slice_model.load_ranges(0, [model.Range(True, 3, 0, 0xFFF), 0, 0, 0])
    line = bytes([0x5C] * 64)
    slice_model.write_line(0, 40, line)
    slice_model.load_keys(3, bytes([1] * 16), bytes([2] * 16))
    assert slice_model.read_line(0, 40).status == "invalid_slot"
    slice_model.set_valid(3)
    assert slice_model.read_line(0, 40).data != line


def test_counters_saturate():
    slice_model = make_slice()
    slice_model.unknown_tag_count = model.COUNTER_MAX - 1
    slice_model.unknown_tag_return()
    slice_model.unknown_tag_return()
    assert slice_model.unknown_tag_count == model.COUNTER_MAX


# Register map
def test_register_map_load_and_status():
    slice_model = model.SliceModel()
    key = hex_bytes("2b7e151628aed2a6abf7158809cf4f3c")
    for word in range(4):
        assert slice_model.axil_write(0x010 + 4 * word, int.from_bytes(key[4 * word:4 * word + 4], "little")) == model.OKAY
        assert slice_model.axil_write(0x020 + 4 * word, 0x0101_0101 * (word + 1)) == model.OKAY
    assert slice_model.axil_read(0x010) == (0, model.OKAY)
    assert slice_model.axil_write(0x008, (model.OP_LOAD_KEYS << 8) | 33) == model.OKAY
    assert slice_model.k1(33) == key
    assert slice_model.key_table[3 * 33 + 1] == model.bytes_to_vector(hex_bytes("d014f9a8c9ee2589e13f0cc8b6630ca6"))
    assert slice_model.k1_staging == [0] * 4
    assert slice_model.axil_read(0x044) == (0, model.OKAY)
    slice_model.axil_write(0x008, (model.OP_SET_VALID << 8) | 33)
    assert slice_model.axil_read(0x044) == (1 << 1, model.OKAY)
    assert slice_model.axil_read(0x000) == (model.VERSION, model.OKAY)


def test_register_map_errors():
    slice_model = model.SliceModel()
    assert slice_model.axil_write(0x030, 0x8000_0FFF, 0x7) == model.SLVERR
    assert slice_model.axil_read(0x030) == (0, model.OKAY)
    assert slice_model.axil_write(0x008, (model.OP_LOAD_RANGES << 8) | 16) == model.SLVERR
    assert slice_model.range_loaded == [False] * model.HOSTS
    assert slice_model.axil_read(0x100) == (0, model.SLVERR)
    slice_model.begin_core_reset()
    assert slice_model.axil_read(0x004) == (0, model.OKAY)
    assert slice_model.axil_read(0x048) == (0, model.SLVERR)
    assert slice_model.axil_write(0x008, (model.OP_SET_VALID << 8) | 1) == model.SLVERR
    assert slice_model.axil_read(0x030) == (0, model.OKAY)
    slice_model.end_core_reset()
    assert slice_model.axil_read(0x004) == (1, model.OKAY)


def test_load_ranges_through_registers():
    slice_model = make_slice()
    slice_model.axil_write(0x030, model.encode_range(True, 9, 0, 0xFFF))
    assert slice_model.axil_read(0x030) == (model.encode_range(True, 9, 0, 0xFFF), model.OKAY)
    assert slice_model.axil_write(0x008, (model.OP_LOAD_RANGES << 8) | 15) == model.OKAY
    assert slice_model.axil_read(0x048) == (1 << 15, model.OKAY)
    assert slice_model.axil_read(0x030) == (0, model.OKAY)
    assert slice_model.lookup(15, 99) == model.Outcome("ok", 9)


# Committed vector file
def test_vector_file_is_current():
    text, _ = gen_vectors.generate()
    assert gen_vectors.DEFAULT_OUTPUT.read_text() == text


# Plain runner for machines without pytest
def run_all():
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_") and callable(value)]
    passed = 0
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
        else:
            passed += 1
            print(f"PASS {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(run_all())
