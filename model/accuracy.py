import argparse

import numpy as np

import qrd_model as qm
from gen_cases import beam_response

RSQRT = np.array([qm.RSQRT_TABLE.get(v, 0) for v in range(257)], dtype=np.int64)
LOG2 = np.array(qm.LOG2_TABLE, dtype=np.int64)


class Widths:
    def __init__(self, fraction=6, cosine=12, sine=11, norm_fraction=None, root_fraction=None):
        self.fraction = fraction
        self.cosine = cosine
        self.sine = sine
        self.data = 18 + fraction
        self.norm_fraction = 2 * fraction if norm_fraction is None else norm_fraction
        self.norm = 36 + self.norm_fraction
        self.root_fraction = fraction + 4 if root_fraction is None else root_fraction
        self.root = 18 + self.root_fraction

    def label(self):
        return "x %d, c %d, s %d, d %d, r %d" % (self.data, self.cosine, self.sine, self.norm, self.root)

    def multiplier_bits(self):
        return self.data * (2 * self.cosine + 4 * self.sine)


def sat(value, bits):
    limit = (1 << (bits - 1)) - 1
    return np.clip(value, -limit, limit)


def leading_one(value):
    return np.frexp(value.astype(np.float64))[1].astype(np.int64) - 1


def shift_round(value, shift):
    return (value + (np.int64(1) << (shift - 1))) >> shift


# array with adjustable widths, one group per array element

def boundary(d, r, xr, xi, widths):
    zero = (xr == 0) & (xi == 0)
    d_new = shift_round(xr * xr + xi * xi, 2 * widths.fraction - widths.norm_fraction)
    d_new = np.minimum(d + d_new, (np.int64(1) << widths.norm) - 1)
    empty = zero | (d_new == 0)
    safe = np.where(empty, 1, d_new)

    # products of d and y are held in 64 bits here
    assert safe.max() < 1 << 45, "norm too large for the int64 array model"

    # y is 2^(17 + norm/2) / sqrt(d << 2k)
    p = leading_one(safe)
    k = (widths.norm - 1 - p) >> 1
    m = safe << (2 * k)
    u = m >> (widths.norm - 8)
    f = (m >> (widths.norm - 16)) & 0xFF
    y = RSQRT[u] - (((RSQRT[u] - RSQRT[u + 1]) * f + 128) >> 8)
    base = 17 + widths.norm // 2 - widths.norm_fraction // 2 - k

    c = np.minimum((1 << widths.cosine) - 1, shift_round(r * y, base + widths.root_fraction - widths.cosine))
    sine_shift = base + widths.fraction - (widths.sine - 1)
    sr = sat(shift_round(xr * y, sine_shift), widths.sine)
    si = sat(shift_round(xi * y, sine_shift), widths.sine)
    r_new = shift_round(safe * y, base + widths.norm_fraction - widths.root_fraction)
    r_new = np.minimum((np.int64(1) << widths.root) - 1, r_new)

    c = np.where(empty, 0, c)
    sr = np.where(empty, 0, sr)
    si = np.where(empty, 0, si)
    return (c, sr, si), np.where(empty, d, d_new), np.where(empty, r, r_new)


def rotate(rotation, r, x, widths):
    c, sr, si = rotation
    scale = 1 << (widths.cosine - widths.sine + 1)
    half = 1 << (widths.cosine - 1)
    identity = (c == 0) & (sr == 0) & (si == 0)

    p1 = sr * x[0]
    p2 = si * x[1]
    p3 = sr * x[1]
    p4 = si * x[0]
    r_re = sat((c * r[0] + scale * (p1 + p2) + half) >> widths.cosine, widths.data)
    r_im = sat((c * r[1] + scale * (p3 - p4) + half) >> widths.cosine, widths.data)

    q1 = sr * r[0]
    q2 = si * r[1]
    q3 = sr * r[1]
    q4 = si * r[0]
    x_re = sat((c * x[0] - scale * (q1 - q2) + half) >> widths.cosine, widths.data)
    x_im = sat((c * x[1] - scale * (q3 + q4) + half) >> widths.cosine, widths.data)

    r_out = (np.where(identity, r[0], r_re), np.where(identity, r[1], r_im))
    x_out = (np.where(identity, x[0], x_re), np.where(identity, x[1], x_im))
    return r_out, x_out


def fixed_point_d(channel, sigma, widths):
    groups, beams, count = channel.shape
    one = np.int64(1) << widths.fraction
    zeros = np.zeros(groups, dtype=np.int64)
    d = [zeros.copy() for _ in range(count)]
    r = [zeros.copy() for _ in range(count)]
    cells = {(i, j): (zeros, zeros) for i in range(count) for j in range(i + 1, count)}

    rows = []
    for beam in range(beams):
        rows.append((0, [(channel[:, beam, j].real.astype(np.int64) * one,
                          channel[:, beam, j].imag.astype(np.int64) * one) for j in range(count)]))
    for user in range(count):
        x = [(zeros, zeros)] * count
        x[user] = (sigma * one, zeros)
        rows.append((user, x))

    for first, x in rows:
        x = list(x)
        for i in range(first, count):
            rotation, d[i], r[i] = boundary(d[i], r[i], x[i][0], x[i][1], widths)
            for j in range(i + 1, count):
                cells[i, j], x[j] = rotate(rotation, cells[i, j], x[j], widths)
    return np.stack(d, axis=1)


def log_q11(value):
    p = leading_one(value)
    w = (value << 16) >> p
    g = (w >> 8) & 0xFF
    h = w & 0xFF
    return 2048 * p + LOG2[g] + (((LOG2[g + 1] - LOG2[g]) * h + 128) >> 8)


def layer_rates(d, sigma, widths):
    q = (sigma * sigma << widths.norm_fraction)[:, None]
    positive = d > 0
    rates = np.maximum(0, log_q11(np.where(positive, d, 1)) - log_q11(q))
    return np.where(positive, rates, 0) / 2048.0


# float reference

def float_rates(channel, sigma):
    groups, beams, count = channel.shape
    identity = np.broadcast_to(np.eye(count), (groups, count, count)) * sigma[:, None, None]
    stacked = np.concatenate([channel, identity], axis=1)
    diagonal = np.abs(np.diagonal(np.linalg.qr(stacked, mode="r"), axis1=1, axis2=2)) ** 2
    return np.log2(diagonal / (sigma[:, None] ** 2))


# random groups

def make_groups(rng, groups, count):
    sigma = rng.integers(32, 256, size=groups)
    channel = np.zeros((groups, qm.BEAMS, count), dtype=complex)
    for g in range(groups):
        for k in range(count):
            h = np.zeros(qm.BEAMS, dtype=complex)
            for _ in range(rng.integers(1, 4)):
                h += (rng.normal() + 1j * rng.normal()) * beam_response(rng.uniform(-np.pi / 3, np.pi / 3))
            snr = 10 ** (rng.uniform(0.0, 30.0) / 10)
            channel[g, :, k] = h * sigma[g] * np.sqrt(snr / np.sum(np.abs(h) ** 2))
    channel = np.clip(np.rint(channel.real), -8192, 8191) + 1j * np.clip(np.rint(channel.imag), -8192, 8191)
    return channel, sigma.astype(np.int64)


def check_against_model(channel, sigma, limit):
    fixed = fixed_point_d(channel[:limit], sigma[:limit], Widths())
    for g in range(limit):
        users = [[(int(channel[g, b, k].real), int(channel[g, b, k].imag)) for b in range(qm.BEAMS)]
                 for k in range(channel.shape[2])]
        d, _ = qm.direct(users, list(range(len(users))), int(sigma[g]))
        assert list(fixed[g]) == d, "vectorised array differs from qrd_model in group %d" % g


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--groups", type=int, default=2000)
    parser.add_argument("--users", type=int, default=8)
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    channel, sigma = make_groups(rng, args.groups, args.users)
    check_against_model(channel, sigma, 40)
    reference = float_rates(channel, sigma)
    nominal = Widths().multiplier_bits()

    configurations = [
        Widths(),
        Widths(fraction=4), Widths(fraction=8),
        Widths(cosine=10, sine=9), Widths(cosine=11, sine=10), Widths(cosine=13, sine=12), Widths(cosine=14, sine=13),
        Widths(norm_fraction=4, root_fraction=6), Widths(norm_fraction=8), Widths(norm_fraction=10),
        Widths(root_fraction=6), Widths(root_fraction=8), Widths(root_fraction=12),
    ]
    print("%d groups of %d users, sigma 32..255, SNR 0..30 dB, errors in bits/s/Hz" % (args.groups, args.users))
    print("%-34s %10s %10s %10s %10s %10s %6s" % ("widths", "layer max", "layer mean", "sum max", "sum mean",
                                                "sum p99", "lanes"))
    for widths in configurations:
        fixed = layer_rates(fixed_point_d(channel, sigma, widths), sigma, widths)
        layer_error = np.abs(fixed - reference)
        sum_error = np.abs(fixed.sum(axis=1) - reference.sum(axis=1))
        print("%-34s %10.4f %10.5f %10.4f %10.5f %10.4f %6.2f" % (
            widths.label(), layer_error.max(), layer_error.mean(), sum_error.max(), sum_error.mean(),
            np.percentile(sum_error, 99), widths.multiplier_bits() / nominal))


if __name__ == "__main__":
    main()
