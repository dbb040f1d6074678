import numpy as np

from model.fixed import rnd, sat
from model.node import (ANTENNAS, LAST_PAIR_SUBCARRIERS, PAIR_SUBCARRIERS, USERS, Entry, gram_index)

UNIT = 8192                   # unit-energy symbol
H_SCALE = 512                 # standard deviation of each H component
SIGNAL_POWER = 2 ** 23        # one user's mean power at one antenna, in y units
G_LIMIT = 32000               # largest Gram-inverse component, below the 16-bit limit
WEIGHT_PER_SINR = 256
ENERGY = {1: 2, 2: 10, 3: 42, 4: 170}


def pair_subcarriers(pair):
    return LAST_PAIR_SUBCARRIERS if pair == 136 else PAIR_SUBCARRIERS


def range_subcarriers(first, last):
    return sum(pair_subcarriers(p) for p in range(first, last + 1))


# QAM MAPPING (Gray, as in 3GPP TS 38.211 clause 5.1)

def amplitude(bits):
    if not bits:
        return 1
    return (1 << len(bits)) - (1 - 2 * bits[0]) * amplitude(bits[1:])


def modulate(bits, code):
    """Bits b0 .. b(2m-1) of one symbol to the integer point in UNIT scale."""
    m = code
    scale = UNIT / np.sqrt(ENERGY[code])
    i = (1 - 2 * bits[0]) * amplitude(bits[2::2])
    q = (1 - 2 * bits[1]) * amplitude(bits[3::2])
    return int(round(i * scale)), int(round(q * scale))


# CHANNEL AND PREPROCESSING

def quantize_h(rng):
    h = rng.standard_normal((ANTENNAS, USERS, 2)) * H_SCALE
    return np.clip(np.round(h), -2048, 2047).astype(np.int64)


def complex_h(h):
    return h[:, :, 0] + 1j * h[:, :, 1]


def noise_variance(snr_db):
    return SIGNAL_POWER / 10 ** (snr_db / 10)


def regularized_inverse(hc, variance):
    """Smallest regularization at or above the MMSE value whose scaled inverse fits 16 bits."""
    gram = hc.conj().T @ hc / 2 ** 22
    identity = np.eye(USERS)

    def scaled(regularization):
        r = np.linalg.inv(gram + regularization * identity)
        scale = USERS / np.real(np.trace(r @ gram))
        return r, scale, np.max(np.abs(np.stack([(UNIT * scale * r).real, (UNIT * scale * r).imag])))

    low = variance / 2 ** 26
    r, scale, peak = scaled(low)
    if peak > G_LIMIT:
        high = 16.0
        for _ in range(48):
            middle = (low + high) / 2
            if scaled(middle)[2] > G_LIMIT:
                low = middle
            else:
                high = middle
        r, scale, peak = scaled(high)
    return gram, r, scale


def sinr(gram, r, scale, variance):
    bias = scale * r @ gram
    signal = np.abs(np.diag(bias)) ** 2
    interference = np.sum(np.abs(bias) ** 2, axis=1) - signal
    noise = scale ** 2 * variance / UNIT ** 2 * np.real(np.diag(r @ gram @ r))
    return signal / (interference + noise)


def channel_entry(rng, snr_db):
    h = quantize_h(rng)
    hc = complex_h(h)
    variance = noise_variance(snr_db)
    gram, r, scale = regularized_inverse(hc, variance)
    g = []
    for i in range(USERS):
        for j in range(i, USERS):
            value = UNIT * scale * r[i, j]
            g.append((sat(int(round(value.real)), 16), sat(int(round(value.imag)), 16)))
    weights = [min(65535, int(round(WEIGHT_PER_SINR * v))) for v in sinr(gram, r, scale, variance)]
    hq = [[(int(h[t, s, 0]), int(h[t, s, 1])) for s in range(USERS)] for t in range(ANTENNAS)]
    return Entry(hq, g, weights)


def full_scale_entry(rng):
    """Random coefficients over the whole range, diagonal imaginary parts included, weights at maximum."""
    hq = [[(int(rng.integers(-2048, 2048)), int(rng.integers(-2048, 2048))) for s in range(USERS)]
          for t in range(ANTENNAS)]
    g = [(int(rng.integers(-32768, 32768)), int(rng.integers(-32768, 32768))) for k in range(36)]
    return Entry(hq, g, [65535] * USERS)


def receive(entry, symbols, rng, snr_db):
    """Antenna samples for one subcarrier: H s rounded to the y scale, plus noise, saturated to 16 bits."""
    sigma = np.sqrt(noise_variance(snr_db) / 2) if snr_db is not None else 0.0
    y = []
    for t in range(ANTENNAS):
        acc_i = 0
        acc_q = 0
        for s in range(USERS):
            hi, hq = entry.h[t][s]
            si, sq = symbols[s]
            acc_i += hi * si - hq * sq
            acc_q += hi * sq + hq * si
        noise = rng.standard_normal(2) * sigma
        y.append((sat(rnd(acc_i, 11) + int(round(noise[0])), 16), sat(rnd(acc_q, 11) + int(round(noise[1])), 16)))
    return y


def full_scale_samples(rng):
    return [(int(rng.integers(-32768, 32768)), int(rng.integers(-32768, 32768))) for t in range(ANTENNAS)]


# FLOATING-POINT REFERENCE

def float_estimate(entry, y):
    """The node's detector in floating point: no rounding, no saturation."""
    h = np.array([[complex(*entry.h[t][s]) for s in range(USERS)] for t in range(ANTENNAS)])
    g = np.zeros((USERS, USERS), dtype=complex)
    for i in range(USERS):
        for j in range(i, USERS):
            g[i, j] = complex(*entry.g[gram_index(i, j)])
            if j > i:
                g[j, i] = np.conj(g[i, j])
    yv = np.array([complex(*v) for v in y])
    z = h.conj().T @ yv / 2 ** 11
    x = g @ z / 2 ** 13
    return x, np.array([w >> 3 for w in entry.w])


def float_combined(estimates):
    """Weighted mean over nodes of the floating-point estimates, in UNIT scale."""
    numerator = sum(w * x for x, w in estimates)
    denominator = sum(w for x, w in estimates)
    return numerator / denominator
