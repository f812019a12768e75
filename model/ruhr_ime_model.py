# Ruhr-IME reference model

from typing import NamedTuple

LINE_BYTES = 64
BLOCK_BYTES = 16
SLOTS = 64
HOSTS = 16
RANGES_PER_HOST = 4
KEY_TABLE_WORDS = 256
RANGE_WORD_BASE = 192
LINE_INDEX_BITS = 34
COUNTER_MAX = 0xFFFF
VERSION = 0x0001_0000

OKAY = 0b00
SLVERR = 0b10

OP_LOAD_KEYS = 0
OP_LOAD_RANGES = 1
OP_SET_VALID = 2
OP_CLEAR_VALID = 3


# GF(2^8) tables with generator 3
def _build_field_tables():
    exponent = [0] * 512
    logarithm = [0] * 256
    value = 1
    for power in range(255):
        exponent[power] = value
        logarithm[value] = power
        doubled = (value << 1) ^ (0x11B if value & 0x80 else 0)
        value ^= doubled
    for power in range(255, 512):
        exponent[power] = exponent[power - 255]
    return exponent, logarithm


_EXP, _LOG = _build_field_tables()


def gf_multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return _EXP[_LOG[a] + _LOG[b]]


# S-boxes from the field inverse and the affine map
def _build_sboxes():
    forward = [0] * 256
    inverse = [0] * 256
    for x in range(256):
        b = 0 if x == 0 else _EXP[255 - _LOG[x]]
        s = b
        for shift in range(1, 5):
            s ^= ((b << shift) | (b >> (8 - shift))) & 0xFF
        s ^= 0x63
        forward[x] = s
        inverse[s] = x
    return forward, inverse


SBOX, INV_SBOX = _build_sboxes()

ROUND_CONSTANTS = [0x01, 0x02, 0x04, 0x08, 0x10, 0x20, 0x40, 0x80, 0x1B, 0x36]


def _check_bytes(value, length, name):
    value = bytes(value)
    if len(value) != length:
        raise ValueError(f"{name} must be {length} bytes, got {len(value)}")
    return value


# AES-128 key schedule
def _schedule_word(word, round_index):
    rotated = word[1:] + word[:1]
    substituted = [SBOX[b] for b in rotated]
    substituted[0] ^= ROUND_CONSTANTS[round_index]
    return substituted


def expand_key(key):
    """Return the eleven round keys of an AES-128 key, round key 0 first."""
    key = _check_bytes(key, 16, "key")
    words = [list(key[4 * i:4 * i + 4]) for i in range(4)]
    for i in range(4, 44):
        temp = words[i - 1]
        if i % 4 == 0:
            temp = _schedule_word(temp, i // 4 - 1)
        words.append([words[i - 4][j] ^ temp[j] for j in range(4)])
    return [bytes(sum(words[4 * r:4 * r + 4], [])) for r in range(11)]


def last_round_key(key):
    return expand_key(key)[10]


def expand_key_backward(last_key):
    """Return the eleven round keys from round key 10, as the decrypt unit runs them."""
    last_key = _check_bytes(last_key, 16, "last round key")
    words = [None] * 44
    for i in range(4):
        words[40 + i] = list(last_key[4 * i:4 * i + 4])
    for i in range(43, 3, -1):
        temp = words[i - 1]
        if i % 4 == 0:
            temp = _schedule_word(temp, i // 4 - 1)
        words[i - 4] = [words[i][j] ^ temp[j] for j in range(4)]
    return [bytes(sum(words[4 * r:4 * r + 4], [])) for r in range(11)]


# AES round steps on a column-major state
def _add_round_key(state, round_key):
    return [s ^ k for s, k in zip(state, round_key)]


def _shift_rows(state):
    return [state[(i % 4) + 4 * ((i // 4 + i % 4) % 4)] for i in range(16)]


def _inverse_shift_rows(state):
    return [state[(i % 4) + 4 * ((i // 4 - i % 4) % 4)] for i in range(16)]


def _mix_column(column, matrix):
    return [
        gf_multiply(matrix[row][0], column[0])
        ^ gf_multiply(matrix[row][1], column[1])
        ^ gf_multiply(matrix[row][2], column[2])
        ^ gf_multiply(matrix[row][3], column[3])
        for row in range(4)
    ]


_MIX = [[2, 3, 1, 1], [1, 2, 3, 1], [1, 1, 2, 3], [3, 1, 1, 2]]
_INVERSE_MIX = [[14, 11, 13, 9], [9, 14, 11, 13], [13, 9, 14, 11], [11, 13, 9, 14]]


def _mix_columns(state, matrix):
    result = []
    for column in range(4):
        result.extend(_mix_column(state[4 * column:4 * column + 4], matrix))
    return result


def encrypt_block(key, block):
    block = _check_bytes(block, 16, "block")
    round_keys = expand_key(key)
    state = _add_round_key(list(block), round_keys[0])
    for round_index in range(1, 11):
        state = [SBOX[b] for b in state]
        state = _shift_rows(state)
        if round_index != 10:
            state = _mix_columns(state, _MIX)
        state = _add_round_key(state, round_keys[round_index])
    return bytes(state)


def decrypt_block_with_last_key(last_key, block):
    block = _check_bytes(block, 16, "block")
    round_keys = expand_key_backward(last_key)
    state = _add_round_key(list(block), round_keys[10])
    for round_index in range(9, -1, -1):
        state = _inverse_shift_rows(state)
        state = [INV_SBOX[b] for b in state]
        state = _add_round_key(state, round_keys[round_index])
        if round_index != 0:
            state = _mix_columns(state, _INVERSE_MIX)
    return bytes(state)


def decrypt_block(key, block):
    return decrypt_block_with_last_key(last_round_key(key), block)


# XTS tweak arithmetic
def multiply_alpha(tweak):
    value = int.from_bytes(_check_bytes(tweak, 16, "tweak"), "little")
    carry = value >> 127
    value = (value << 1) & ((1 << 128) - 1)
    if carry:
        value ^= 0x87
    return value.to_bytes(16, "little")


def line_tweak(line_index):
    if not 0 <= line_index < (1 << LINE_INDEX_BITS):
        raise ValueError(f"line index {line_index:#x} exceeds {LINE_INDEX_BITS} bits")
    return line_index.to_bytes(16, "little")


def block_tweaks(k2, tweak, count):
    tweaks = [encrypt_block(k2, tweak)]
    while len(tweaks) < count:
        tweaks.append(multiply_alpha(tweaks[-1]))
    return tweaks


def _xor(left, right):
    return bytes(a ^ b for a, b in zip(left, right))


# XTS-AES-128 over whole blocks
def xts_encrypt(k1, k2, tweak, data):
    data = bytes(data)
    if len(data) == 0 or len(data) % BLOCK_BYTES:
        raise ValueError("data must be a whole number of 16-byte blocks")
    count = len(data) // BLOCK_BYTES
    tweaks = block_tweaks(k2, _check_bytes(tweak, 16, "tweak"), count)
    result = b""
    for j in range(count):
        block = data[BLOCK_BYTES * j:BLOCK_BYTES * (j + 1)]
        result += _xor(encrypt_block(k1, _xor(block, tweaks[j])), tweaks[j])
    return result


def xts_decrypt(k1, k2, tweak, data):
    data = bytes(data)
    if len(data) == 0 or len(data) % BLOCK_BYTES:
        raise ValueError("data must be a whole number of 16-byte blocks")
    count = len(data) // BLOCK_BYTES
    tweaks = block_tweaks(k2, _check_bytes(tweak, 16, "tweak"), count)
    k10 = last_round_key(k1)
    result = b""
    for j in range(count):
        block = data[BLOCK_BYTES * j:BLOCK_BYTES * (j + 1)]
        result += _xor(decrypt_block_with_last_key(k10, _xor(block, tweaks[j])), tweaks[j])
    return result


def encrypt_line(k1, k2, line_index, plaintext):
    plaintext = _check_bytes(plaintext, LINE_BYTES, "line")
    return xts_encrypt(k1, k2, line_tweak(line_index), plaintext)


def decrypt_line(k1, k2, line_index, ciphertext):
    ciphertext = _check_bytes(ciphertext, LINE_BYTES, "line")
    return xts_decrypt(k1, k2, line_tweak(line_index), ciphertext)


# Bus and SRAM word formats
def bytes_to_vector(value):
    return int.from_bytes(bytes(value), "little")


def vector_to_bytes(value, length):
    return value.to_bytes(length, "little")


def line_to_beats(line):
    line = _check_bytes(line, LINE_BYTES, "line")
    return bytes_to_vector(line[:32]), bytes_to_vector(line[32:])


def beats_to_line(beat0, beat1):
    return vector_to_bytes(beat0, 32) + vector_to_bytes(beat1, 32)


def enables_to_strobes(enables):
    return enables & 0xFFFF_FFFF, enables >> 32


def strobes_to_enables(strobe0, strobe1):
    return strobe0 | (strobe1 << 32)


def merge_line(old_line, new_line, enables):
    return bytes(new_line[b] if (enables >> b) & 1 else old_line[b] for b in range(LINE_BYTES))


class Range(NamedTuple):
    valid: bool
    slot: int
    base: int
    limit: int


def encode_range(valid, slot, base, limit):
    return (int(bool(valid)) << 31) | ((slot & 0x3F) << 24) | ((base & 0xFFF) << 12) | (limit & 0xFFF)


def decode_range(word):
    return Range(bool((word >> 31) & 1), (word >> 24) & 0x3F, (word >> 12) & 0xFFF, word & 0xFFF)


def range_word(ranges):
    """Pack four ranges (Range tuples or 32-bit words), range 0 in bits [31:0]."""
    word = 0
    for position, entry in enumerate(ranges):
        if isinstance(entry, Range):
            entry = encode_range(*entry)
        word |= (entry & 0xFFFF_FFFF) << (32 * position)
    return word


class Outcome(NamedTuple):
    status: str
    slot: int


class ReadResult(NamedTuple):
    data: bytes
    error: bool
    status: str


# Line-level slice model
class SliceModel:
    """Visible behaviour of one slice, with lines taken in acceptance order."""

    def __init__(self, media_default=bytes(LINE_BYTES)):
        self.media_default = _check_bytes(media_default, LINE_BYTES, "media default")
        self.media = {}
        self.key_table = [0] * KEY_TABLE_WORDS
        self.slot_valid = [False] * SLOTS
        self.range_loaded = [False] * HOSTS
        self.unknown_tag_count = 0
        self.unmapped_count = 0
        self.invalid_slot_count = 0
        self.core_ready = True
        self.reset_staging()

    # Resets
    def begin_core_reset(self):
        self.core_ready = False
        self.key_table = [0] * KEY_TABLE_WORDS
        self.slot_valid = [False] * SLOTS
        self.range_loaded = [False] * HOSTS
        self.unknown_tag_count = 0
        self.unmapped_count = 0
        self.invalid_slot_count = 0

    def end_core_reset(self):
        self.core_ready = True

    def reset_core(self):
        self.begin_core_reset()
        self.end_core_reset()

    def reset_staging(self):
        self.k1_staging = [0] * 4
        self.k2_staging = [0] * 4
        self.range_staging = [0] * 4

    # Key table contents
    def k1(self, slot):
        return vector_to_bytes(self.key_table[3 * slot], 16)

    def k1_last(self, slot):
        return vector_to_bytes(self.key_table[3 * slot + 1], 16)

    def k2(self, slot):
        return vector_to_bytes(self.key_table[3 * slot + 2], 16)

    def ranges(self, host):
        word = self.key_table[RANGE_WORD_BASE + host]
        return [decode_range((word >> (32 * r)) & 0xFFFF_FFFF) for r in range(RANGES_PER_HOST)]

    # Commands
    def load_keys(self, slot, k1, k2):
        k1 = _check_bytes(k1, 16, "K1")
        k2 = _check_bytes(k2, 16, "K2")
        self.slot_valid[slot] = False
        self.key_table[3 * slot] = bytes_to_vector(k1)
        self.key_table[3 * slot + 1] = bytes_to_vector(last_round_key(k1))
        self.key_table[3 * slot + 2] = bytes_to_vector(k2)

    def load_ranges(self, host, ranges):
        if not 0 <= host < HOSTS:
            raise ValueError(f"host {host} out of range")
        word = ranges if isinstance(ranges, int) else range_word(ranges)
        self.key_table[RANGE_WORD_BASE + host] = word
        self.range_loaded[host] = True

    def set_valid(self, slot):
        self.slot_valid[slot] = True

    def clear_valid(self, slot):
        self.slot_valid[slot] = False

    # Range lookup
    def lookup(self, host, line_index):
        if not self.range_loaded[host]:
            return Outcome("unmapped", -1)
        region = line_index >> 22
        for entry in self.ranges(host):
            if entry.valid and entry.base <= region <= entry.limit:
                if not self.slot_valid[entry.slot]:
                    return Outcome("invalid_slot", entry.slot)
                return Outcome("ok", entry.slot)
        return Outcome("unmapped", -1)

    def _count_error(self, outcome):
        if outcome.status == "unmapped":
            self.unmapped_count = min(self.unmapped_count + 1, COUNTER_MAX)
        elif outcome.status == "invalid_slot":
            self.invalid_slot_count = min(self.invalid_slot_count + 1, COUNTER_MAX)

    def media_line(self, line_index):
        return self.media.get(line_index, self.media_default)

    # Host line operations
    def write_line(self, host, line_index, data, enables=(1 << LINE_BYTES) - 1):
        data = _check_bytes(data, LINE_BYTES, "line")
        outcome = self.lookup(host, line_index)
        if outcome.status != "ok":
            self._count_error(outcome)
            return outcome
        k1 = self.k1(outcome.slot)
        k2 = self.k2(outcome.slot)
        if enables != (1 << LINE_BYTES) - 1:
            old = decrypt_line(k1, k2, line_index, self.media_line(line_index))
            data = merge_line(old, data, enables)
        self.media[line_index] = encrypt_line(k1, k2, line_index, data)
        return outcome

    def read_line(self, host, line_index):
        outcome = self.lookup(host, line_index)
        if outcome.status != "ok":
            self._count_error(outcome)
            return ReadResult(bytes(LINE_BYTES), True, outcome.status)
        data = decrypt_line(self.k1(outcome.slot), self.k2(outcome.slot), line_index,
                            self.media_line(line_index))
        return ReadResult(data, False, outcome.status)

    def unknown_tag_return(self):
        self.unknown_tag_count = min(self.unknown_tag_count + 1, COUNTER_MAX)

    # AXI4-Lite register map
    def axil_write(self, address, data, strobe=0xF):
        address &= 0xFFC
        data &= 0xFFFF_FFFF
        if strobe != 0xF:
            return SLVERR
        if 0x010 <= address <= 0x01C:
            self.k1_staging[(address - 0x010) >> 2] = data
            return OKAY
        if 0x020 <= address <= 0x02C:
            self.k2_staging[(address - 0x020) >> 2] = data
            return OKAY
        if 0x030 <= address <= 0x03C:
            self.range_staging[(address - 0x030) >> 2] = data
            return OKAY
        if address == 0x008:
            return self._command(data)
        if address in (0x000, 0x004, 0x040, 0x044, 0x048, 0x050, 0x054, 0x058):
            return OKAY
        return SLVERR

    def _command(self, data):
        operation = (data >> 8) & 0x3
        index = data & 0x3F
        if not self.core_ready:
            return SLVERR
        if operation == OP_LOAD_RANGES and index >= HOSTS:
            return SLVERR
        if operation == OP_LOAD_KEYS:
            k1 = b"".join(w.to_bytes(4, "little") for w in self.k1_staging)
            k2 = b"".join(w.to_bytes(4, "little") for w in self.k2_staging)
            self.load_keys(index, k1, k2)
            self.reset_staging()
        elif operation == OP_LOAD_RANGES:
            self.load_ranges(index, list(self.range_staging))
            self.reset_staging()
        elif operation == OP_SET_VALID:
            self.set_valid(index)
        else:
            self.clear_valid(index)
        return OKAY

    def axil_read(self, address):
        address &= 0xFFC
        slot_bits = sum(1 << s for s in range(SLOTS) if self.slot_valid[s])
        host_bits = sum(1 << h for h in range(HOSTS) if self.range_loaded[h])
        constant = {0x000: VERSION, 0x004: int(self.core_ready), 0x008: 0}
        staging = {}
        for word in range(4):
            staging[0x010 + 4 * word] = 0
            staging[0x020 + 4 * word] = 0
            staging[0x030 + 4 * word] = self.range_staging[word]
        core = {
            0x040: slot_bits & 0xFFFF_FFFF,
            0x044: slot_bits >> 32,
            0x048: host_bits,
            0x050: self.unknown_tag_count,
            0x054: self.unmapped_count,
            0x058: self.invalid_slot_count,
        }
        if address in constant:
            return constant[address], OKAY
        if address in staging:
            return staging[address], OKAY
        if address in core:
            if not self.core_ready:
                return 0, SLVERR
            return core[address], OKAY
        return 0, SLVERR
