from collections import deque
from decimal import Decimal, getcontext
import math
import os
import sys

BEAMS = 32
USERS = 64
BEATS_PER_LOAD = 1024
PREFIX_BANKS = 4
PREFIX_WORDS = 256
MAX_PREFIX = 7

EVALUATE = 0
STORE = 1
EXTEND = 2
SWAP = 3

OK = 0
BAD_COUNT = 1
NO_PREFIX = 2
STORE_TOO_LONG = 3
ZERO_NOISE = 4
UNLOADED = 5
BAD_LOAD = 6

STATUS_NAMES = ["OK", "BAD_COUNT", "NO_PREFIX", "STORE_TOO_LONG", "ZERO_NOISE", "UNLOADED", "BAD_LOAD"]

DATA_BITS = 24
DATA_FRACTION = 6
ONE = 1 << DATA_FRACTION
D_BITS = 48
D_FRACTION = 12
R_BITS = 28
R_FRACTION = 10
C_BITS = 12
S_BITS = 11
RATE_BITS = 20


def sat(value, bits):
    limit = (1 << (bits - 1)) - 1
    return max(-limit, min(limit, value))


def usat(value, bits):
    return max(0, min((1 << bits) - 1, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# tables

def rsqrt_entry(v):
    # round half up of 2^21 / sqrt(v), settled in integers
    n = int(2 ** 21 / math.sqrt(v) + 0.5)
    while (2 * n + 1) ** 2 * v <= 1 << 44:
        n += 1
    while (2 * n - 1) ** 2 * v > 1 << 44:
        n -= 1
    return n


def log2_entry(g):
    getcontext().prec = 50
    value = Decimal(2048) * (Decimal(256 + g) / Decimal(256)).ln() / Decimal(2).ln()
    return int((value + Decimal("0.5")).to_integral_value(rounding="ROUND_FLOOR"))


RSQRT_TABLE = {v: rsqrt_entry(v) for v in range(64, 257)}
LOG2_TABLE = [log2_entry(g) for g in range(257)]


# boundary unit

def rsqrt_lookup(d):
    p = d.bit_length() - 1
    k = (D_BITS - 1 - p) >> 1
    m = d << (2 * k)
    u = m >> (D_BITS - 8)
    f = (m >> (D_BITS - 16)) & 0xFF
    y = RSQRT_TABLE[u] - (((RSQRT_TABLE[u] - RSQRT_TABLE[u + 1]) * f + 128) >> 8)
    return y, k


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def boundary(d, r, x):
    xr, xi = x
    d_new = usat(d + round_shift(xr * xr + xi * xi, 2 * DATA_FRACTION - D_FRACTION), D_BITS)
    if (xr == 0 and xi == 0) or d_new == 0:
        return 0, d, r

    # y / 2^base is 1 / sqrt of the norm in d units
    y, k = rsqrt_lookup(d_new)
    base = 17 + D_BITS // 2 - D_FRACTION // 2 - k
    c = min((1 << C_BITS) - 1, round_shift(r * y, base + R_FRACTION - C_BITS))
    sr = sat(round_shift(xr * y, base + DATA_FRACTION - S_BITS + 1), S_BITS)
    si = sat(round_shift(xi * y, base + DATA_FRACTION - S_BITS + 1), S_BITS)
    r_new = min((1 << R_BITS) - 1, round_shift(d_new * y, base + D_FRACTION - R_FRACTION))
    word = ((si & 0x7FF) << 23) | ((sr & 0x7FF) << 12) | c
    return word, d_new, r_new


def split_word(word):
    return word & 0xFFF, signed(word >> 12, S_BITS), signed(word >> 23, S_BITS)


# rotation lane

def lane(word, phase, a, b):
    c, sr, si = split_word(word)
    if c == 0 and sr == 0 and si == 0:
        return a

    p1 = sr * b[0]
    p2 = si * b[1]
    p3 = sr * b[1]
    p4 = si * b[0]
    if phase == 0:
        re = (c * a[0] + 4 * (p1 + p2) + 2048) >> 12
        im = (c * a[1] + 4 * (p3 - p4) + 2048) >> 12
    else:
        re = (c * a[0] - 4 * (p1 - p2) + 2048) >> 12
        im = (c * a[1] - 4 * (p3 + p4) + 2048) >> 12
    return sat(re, DATA_BITS), sat(im, DATA_BITS)


def rotate(word, r, x):
    return lane(word, 0, r, x), lane(word, 1, x, r)


# prefix addresses

def beam_address(beam, column):
    return 7 * beam + column - 1


def identity_address(user, column):
    return 224 + (column - 1) * column // 2 + user - 1


# rate unit

def log_q11(v):
    p = v.bit_length() - 1
    w = (v << 16) >> p
    g = (w >> 8) & 0xFF
    h = w & 0xFF
    return 2048 * p + LOG2_TABLE[g] + (((LOG2_TABLE[g + 1] - LOG2_TABLE[g]) * h + 128) >> 8)


def layer_rate(d, q):
    if d <= 0:
        return 0
    return max(0, log_q11(d) - log_q11(q))


def sinr_code(d, q):
    n = d - q
    if n <= 0:
        return 0

    e = n.bit_length() - q.bit_length()
    while not fits(q, e, n):
        e -= 1
    while fits(q, e + 1, n):
        e += 1

    if e <= 11:
        mantissa = ((n << (11 - e)) // q) - 2048
    else:
        mantissa = (n // (q << (e - 11))) - 2048
    exponent = e + 16
    if exponent < 1:
        return 0
    if exponent > 31:
        return 0xFFFF
    return (exponent << 11) | mantissa


def fits(q, e, n):
    if e >= 0:
        return q << e <= n
    return q <= n << -e


def noise_q(sigma):
    return sigma * sigma << D_FRACTION


# channel subband

def field14(value):
    return signed(value, 14)


def subband_from_beats(beats):
    channel = [[(0, 0)] * BEAMS for _ in range(USERS)]
    for n, tdata in enumerate(beats[:BEATS_PER_LOAD]):
        user = n >> 4
        pair = n & 15
        channel[user][2 * pair] = (field14(tdata), field14(tdata >> 16))
        channel[user][2 * pair + 1] = (field14(tdata >> 32), field14(tdata >> 48))
    return channel


def beats_from_subband(channel, upper=None):
    # upper(n, position) gives bits [15:14] of a field, else the sign extension is written
    beats = []
    for n in range(BEATS_PER_LOAD):
        user = n >> 4
        pair = n & 15
        fields = [channel[user][2 * pair][0], channel[user][2 * pair][1],
                  channel[user][2 * pair + 1][0], channel[user][2 * pair + 1][1]]
        tdata = 0
        for position, value in enumerate(fields):
            value &= 0xFFFF
            if upper is not None:
                value = (value & 0x3FFF) | (upper(n, position) << 14)
            tdata |= value << (16 * position)
        beats.append(tdata)
    return beats


# array

def beam_rows(channel, users):
    for beam in range(BEAMS):
        yield beam, None, [(channel[u][beam][0] * ONE, channel[u][beam][1] * ONE) for u in users]


def direct(channel, users, sigma):
    count = len(users)
    d = [0] * count
    r = [0] * count
    cells = [[(0, 0)] * count for _ in range(count)]
    words = {}

    rows = list(beam_rows(channel, users))
    for k in range(1, count + 1):
        x = [(0, 0)] * count
        x[k - 1] = (sigma * ONE, 0)
        rows.append((None, k, x))

    for beam, identity_user, x in rows:
        first = 1 if identity_user is None else identity_user
        for i in range(first, count + 1):
            word, d[i - 1], r[i - 1] = boundary(d[i - 1], r[i - 1], x[i - 1])
            if beam is not None:
                words[beam_address(beam, i)] = word
            else:
                words[identity_address(identity_user, i)] = word
            for j in range(i + 1, count + 1):
                cells[i - 1][j - 1], x[j - 1] = rotate(word, cells[i - 1][j - 1], x[j - 1])
    return d, words


def extend_column(channel, words, p, sigma, candidate):
    d = 0
    r = 0
    cells = [(0, 0)] * p

    for beam in range(BEAMS):
        x = (channel[candidate][beam][0] * ONE, channel[candidate][beam][1] * ONE)
        for i in range(1, p + 1):
            cells[i - 1], x = rotate(words[beam_address(beam, i)], cells[i - 1], x)
        _, d, r = boundary(d, r, x)

    for k in range(1, p + 1):
        x = (0, 0)
        for i in range(k, p + 1):
            cells[i - 1], x = rotate(words[identity_address(k, i)], cells[i - 1], x)
        _, d, r = boundary(d, r, x)

    _, d, r = boundary(d, r, (sigma * ONE, 0))
    return d


def group_layers(d_values, sigma):
    q = noise_q(sigma)
    codes = [sinr_code(d, q) for d in d_values]
    rate = 0
    for d in d_values:
        rate += layer_rate(d, q)
    return codes, usat(rate, RATE_BITS)


def result_words(codes, rate):
    packed = 0
    for k, code in enumerate(codes):
        packed |= code << (16 * k)
    packed |= rate << 112
    return [(packed >> (34 * w)) & ((1 << 34) - 1) for w in range(4)]


def unpack_result_words(words):
    packed = 0
    for w in range(4):
        packed |= words[252 + w] << (34 * w)
    codes = [(packed >> (16 * k)) & 0xFFFF for k in range(7)]
    rate = (packed >> 112) & ((1 << RATE_BITS) - 1)
    return codes, rate


# result format

def pack_result(seq, mode, count, status, bank, codes=(), rate=0, candidate=0, candidate_index=0):
    beat0 = 0
    for k, code in enumerate(codes):
        beat0 |= code << (16 * k)
    beat1 = (seq | (mode << 16) | (count << 18) | (status << 22) | (rate << 26)
             | (bank << 46) | (candidate << 48) | (candidate_index << 54))
    return beat0, beat1


def unpack_result(beat0, beat1):
    return {
        "sinr": [(beat0 >> (16 * k)) & 0xFFFF for k in range(8)],
        "seq": beat1 & 0xFFFF,
        "mode": (beat1 >> 16) & 3,
        "count": (beat1 >> 18) & 15,
        "status": (beat1 >> 22) & 15,
        "rate": (beat1 >> 26) & 0xFFFFF,
        "bank": (beat1 >> 46) & 3,
        "candidate": (beat1 >> 48) & 63,
        "candidate_index": (beat1 >> 54) & 1,
    }


# descriptor

def make_descriptor(mode, count=0, sigma=0, users=(), bank=0):
    word = mode | (bank << 2) | (count << 4) | (sigma << 8)
    for k, user in enumerate(users):
        word |= user << (16 + 6 * k)
    return word


def decode_descriptor(word):
    return {
        "mode": word & 3,
        "bank": (word >> 2) & 3,
        "count": (word >> 4) & 15,
        "sigma": (word >> 8) & 0xFF,
        "users": [(word >> (16 + 6 * k)) & 63 for k in range(8)],
    }


# block

class Prefix:
    def __init__(self):
        self.valid = False
        self.p = 0
        self.sigma = 0
        self.words = [0] * PREFIX_WORDS
        self.users = []


class Qrd:
    def __init__(self):
        self.loading = []
        self.loads = deque()
        self.compute = None
        self.banks = [Prefix() for _ in range(PREFIX_BANKS)]
        self.sequence = 0
        self.extensions_checked = 0

    # channel stream

    def beat(self, tdata, tlast):
        self.loading.append(tdata)
        if tlast:
            good = len(self.loading) == BEATS_PER_LOAD
            self.loads.append((good, subband_from_beats(self.loading) if good else None))
            self.loading = []

    def invalidate(self):
        for bank in self.banks:
            bank.valid = False

    # descriptor stream

    def descriptor(self, word):
        fields = decode_descriptor(word)
        mode = fields["mode"]
        count = fields["count"]
        sigma = fields["sigma"]
        bank = fields["bank"]
        seq = self.sequence
        self.sequence = (self.sequence + 1) & 0xFFFF

        if mode == SWAP:
            return [self.swap(seq, bank)]

        status = self.check(fields)
        if status != OK:
            return [pack_result(seq, mode, count, status, bank)]

        users = fields["users"][:count]
        if mode == EXTEND:
            return [self.extend(seq, bank, users[n], n) for n in range(count)]

        d_values, words = direct(self.compute, users, sigma)
        codes, rate = group_layers(d_values, sigma)
        if mode == STORE:
            prefix = self.banks[bank]
            prefix.words = [words.get(a, 0) for a in range(PREFIX_WORDS)]
            prefix.words[252:256] = result_words(codes, rate)
            prefix.p = count
            prefix.sigma = sigma
            prefix.users = list(users)
            prefix.valid = True
        return [pack_result(seq, mode, count, OK, bank, codes, rate)]

    def check(self, fields):
        mode = fields["mode"]
        count = fields["count"]
        if mode in (EVALUATE, STORE) and not 1 <= count <= 8:
            return BAD_COUNT
        if mode == EXTEND and count not in (1, 2):
            return BAD_COUNT
        if mode == STORE and count > MAX_PREFIX:
            return STORE_TOO_LONG
        if mode in (EVALUATE, STORE) and fields["sigma"] == 0:
            return ZERO_NOISE
        if self.compute is None:
            return UNLOADED
        if mode == EXTEND and not self.banks[fields["bank"]].valid:
            return NO_PREFIX
        return OK

    def swap(self, seq, bank):
        if not self.loads:
            raise RuntimeError("swap %d waits for a load that never completes" % seq)
        good, channel = self.loads.popleft()
        self.compute = channel if good else None
        self.invalidate()
        return pack_result(seq, SWAP, 0, OK if good else BAD_LOAD, bank)

    def extend(self, seq, bank, candidate, index):
        prefix = self.banks[bank]
        d = extend_column(self.compute, prefix.words, prefix.p, prefix.sigma, candidate)
        prefix_codes, prefix_rate = unpack_result_words(prefix.words)
        q = noise_q(prefix.sigma)
        codes = prefix_codes[:prefix.p] + [sinr_code(d, q)]
        rate = usat(prefix_rate + layer_rate(d, q), RATE_BITS)
        result = pack_result(seq, EXTEND, prefix.p + 1, OK, bank, codes, rate, candidate, index)

        d_values, _ = direct(self.compute, prefix.users + [candidate], prefix.sigma)
        direct_codes, direct_rate = group_layers(d_values, prefix.sigma)
        assert (direct_codes, direct_rate) == (codes, rate), \
            "extension of bank %d by user %d differs from direct evaluation" % (bank, candidate)
        self.extensions_checked += 1
        return result


def run(beats, descriptors, invalidate_before=()):
    block = Qrd()
    for tdata, tlast in beats:
        block.beat(tdata, tlast)
    results = []
    for n, word in enumerate(descriptors):
        if n in invalidate_before:
            block.invalidate()
        results.extend(block.descriptor(word))
    return results, block


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def replay(folder):
    beats = [(value & ((1 << 64) - 1), value >> 64) for value in read_hex(os.path.join(folder, "beats.hex"))]
    descriptors = read_hex(os.path.join(folder, "desc.hex"))
    marks = os.path.join(folder, "invalidate.hex")
    invalidate_before = set(read_hex(marks)) if os.path.exists(marks) else set()
    expected = read_hex(os.path.join(folder, "results.hex"))
    results, _ = run(beats, descriptors, invalidate_before)

    mismatches = 0
    for n, (beat0, beat1) in enumerate(results):
        fields = unpack_result(beat0, beat1)
        same = n < len(expected) and expected[n] == (beat1 << 128) | beat0
        mismatches += not same
        print("%3d seq %5d mode %d count %d %-14s bank %d cand %2d/%d rate %8.4f sinr %s%s" % (
            n, fields["seq"], fields["mode"], fields["count"], STATUS_NAMES[fields["status"]], fields["bank"],
            fields["candidate"], fields["candidate_index"], fields["rate"] / 2048,
            " ".join("%04x" % code for code in fields["sinr"][:max(fields["count"], 1)]),
            "" if same else "  differs from results.hex"))
    if len(expected) != len(results):
        mismatches += 1
        print("results.hex holds %d results, the model gives %d" % (len(expected), len(results)))
    return mismatches


if __name__ == "__main__":
    failed = sum(replay(folder) for folder in sys.argv[1:])
    print("REPLAY %s" % ("PASS" if not failed else "FAIL"))
    sys.exit(1 if failed else 0)
