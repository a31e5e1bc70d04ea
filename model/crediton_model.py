#!/usr/bin/env python3
# ============================================================================
# crediton_model.py  Bit-exact Crediton-TCM datapath model
# ============================================================================

import argparse
import sys

import numpy as np

# ============================================================================
# Constants
# ============================================================================

PAIRS         = 512
BODY_PAIRS    = 510
BLOCK_STEPS   = 32
BLOCKS        = PAIRS // BLOCK_STEPS
STATES        = 16
MAX_LOAD      = 12
LABEL_BITS    = 12
MIN_WIDTH     = 8
MAX_WIDTH     = 12
DEFAULT_WIDTH = 9

# Arrays carry a leading symbol axis, so one call handles a batch of symbols
# that each have their own tone map.  Pairs are the next axis.


# ============================================================================
# Small helpers
# ============================================================================

def sign_extend(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return value - ((value >> (bits - 1)) << bits)


def field(word, low, bits):
    return (np.asarray(word, dtype=np.int64) >> low) & ((1 << bits) - 1)


def check_width(width):
    if not MIN_WIDTH <= width <= MAX_WIDTH:
        raise ValueError(f"METRIC_WIDTH {width} is outside {MIN_WIDTH}..{MAX_WIDTH}")


def terminating_pairs():
    return np.arange(PAIRS) >= BODY_PAIRS


# ============================================================================
# Tone maps and bit counts
# ============================================================================

def unpack_tone_map(words):
    words = np.asarray(words, dtype=np.int64)
    load_v = field(words, 0, 4)
    gain_v = field(words, 4, 11)
    load_w = field(words, 16, 4)
    gain_w = field(words, 20, 11)
    return load_v, gain_v, load_w, gain_w


def spare_bits(words):
    words = np.asarray(words, dtype=np.int64)
    return field(words, 15, 1), field(words, 31, 1)


def pack_tone_map(load_v, gain_v, load_w, gain_w, spare_v=0, spare_w=0):
    word = np.asarray(load_v, dtype=np.int64) & 0xF
    word = word | ((np.asarray(gain_v, dtype=np.int64) & 0x7FF) << 4)
    word = word | ((np.asarray(spare_v, dtype=np.int64) & 1) << 15)
    word = word | ((np.asarray(load_w, dtype=np.int64) & 0xF) << 16)
    word = word | ((np.asarray(gain_w, dtype=np.int64) & 0x7FF) << 20)
    word = word | ((np.asarray(spare_w, dtype=np.int64) & 1) << 31)
    return word


def effective_loads(load_v, load_w):
    """Returns x, y and, per symbol, whether any load was replaced."""
    load_v = np.atleast_2d(load_v)
    load_w = np.atleast_2d(load_w)
    x = np.clip(load_v, 1, MAX_LOAD)
    y = np.clip(load_w, 1, MAX_LOAD)
    y = np.where(terminating_pairs() & (x == 1) & (y == 1), 2, y)
    replaced = (x != load_v) | (y != load_w)
    return x, y, replaced.any(axis=-1)


def data_bits_per_pair(x, y):
    return x + y - np.where(terminating_pairs(), 3, 1)


class BitPlan:
    """Stream position of every data bit of a symbol, -1 where a label bit is not data."""

    def __init__(self, x, y):
        body = ~terminating_pairs()
        count = data_bits_per_pair(x, y)
        start = np.cumsum(count, axis=-1) - count

        has_u1 = np.broadcast_to(body, x.shape).astype(np.int64)
        has_u2 = (body & ~((x == 1) & (y == 1))).astype(np.int64)
        has_u3 = ((x >= 2) & (y >= 2)).astype(np.int64)
        self.u1 = np.where(has_u1 == 1, start, -1)
        self.u2 = np.where(has_u2 == 1, start + has_u1, -1)
        self.u3 = np.where(has_u3 == 1, start + has_u1 + has_u2, -1)

        first_v = start + has_u1 + has_u2 + has_u3
        first_w = first_v + np.maximum(x - 2, 0)
        bit = np.arange(LABEL_BITS)
        self.v = np.where((bit >= 2) & (bit < x[..., None]), first_v[..., None] + bit - 2, -1)
        self.w = np.where((bit >= 2) & (bit < y[..., None]), first_w[..., None] + bit - 2, -1)

        self.count = count
        self.start = start
        self.total = count.sum(axis=-1)
        self.last = np.where(count > 0, start + count - 1, -1)
        self.assigned = has_u1 + has_u2 + has_u3 + np.maximum(x - 2, 0) + np.maximum(y - 2, 0)


def take_bits(bits, positions):
    symbols = bits.shape[0]
    padded = np.concatenate([bits, np.zeros((symbols, 1), dtype=bits.dtype)], axis=1)
    flat = positions.reshape(symbols, -1)
    index = np.where(flat < 0, bits.shape[1], flat)
    return np.take_along_axis(padded, index, axis=1).reshape(positions.shape).astype(np.int64)


def put_bits(bits, positions, values):
    symbols = bits.shape[0]
    padded = np.concatenate([bits, np.zeros((symbols, 1), dtype=bits.dtype)], axis=1)
    flat = positions.reshape(symbols, -1)
    index = np.where(flat < 0, bits.shape[1], flat)
    np.put_along_axis(padded, index, values.reshape(symbols, -1).astype(bits.dtype), axis=1)
    bits[:] = padded[:, :-1]


# ============================================================================
# Trellis encoder and termination
# ============================================================================

def state_bits(state):
    return [(state >> i) & 1 for i in range(4)]


def next_state(state, u1, u2):
    s0, s1, s2, s3 = state_bits(state)
    t0 = s0 ^ s1 ^ u2
    t1 = s2 ^ u1 ^ u2
    t2 = s3 ^ u2
    t3 = s0
    return t0 | (t1 << 1) | (t2 << 2) | (t3 << 3)


def predecessor(state, u1, u2):
    t0, t1, t2, t3 = state_bits(state)
    s0 = t3
    s1 = t0 ^ t3 ^ u2
    s2 = t1 ^ u1 ^ u2
    s3 = t2 ^ u2
    return s0 | (s1 << 1) | (s2 << 2) | (s3 << 3)


def termination_inputs(state, pair):
    s0, s1, s2, s3 = state_bits(state)
    if pair == BODY_PAIRS:
        return s1 ^ s2, s0 ^ s1
    return s2 ^ s3, s3


def trellis_encoder(u1_data, u2_data, x, y):
    """Runs the encoder over every pair and returns u0, u1, u2 and the final state."""
    symbols = x.shape[0]
    one_bit_pair = (x == 1) & (y == 1)
    state = np.zeros(symbols, dtype=np.int64)
    u0 = np.zeros_like(x)
    u1 = np.zeros_like(x)
    u2 = np.zeros_like(x)

    for pair in range(PAIRS):
        u0[:, pair] = state & 1
        if pair < BODY_PAIRS:
            u1[:, pair] = u1_data[:, pair]
            u2[:, pair] = np.where(one_bit_pair[:, pair], u0[:, pair], u2_data[:, pair])
        else:
            u1[:, pair], u2[:, pair] = termination_inputs(state, pair)
        state = next_state(state, u1[:, pair], u2[:, pair])

    return u0, u1, u2, state


def third_input(u0, u1, u2, u3_data, x, y):
    return np.where((x >= 2) & (y >= 2), u3_data, np.where(x == 1, u1, u0 ^ u1 ^ u2))


def bit_conversion(u0, u1, u2, u3):
    v0 = u3
    v1 = u1 ^ u3
    w0 = u2 ^ u3
    w1 = u0 ^ u1 ^ u2 ^ u3
    return v0, v1, w0, w1


# ============================================================================
# Constellation encoder and fine gain
# ============================================================================

def axis_bits(load):
    return load // 2, load - load // 2


def is_cross(load):
    return ((load & 1) == 1) & (load >= 5)


def block_size(load):
    return 1 << np.maximum((load - 1) // 2 - 2, 0)


def axis_ranges(load):
    """Largest and smallest odd coordinate of each axis for the load."""
    x_bits, y_bits = axis_bits(load)
    x_hi = np.where(x_bits == 0, 1, (1 << x_bits) - 1)
    x_lo = np.where(x_bits == 0, 1, 1 - (1 << x_bits))
    y_hi = (1 << y_bits) - 1
    cross_hi = 6 * block_size(load) - 1
    x_hi = np.where(is_cross(load), cross_hi, x_hi)
    x_lo = np.where(is_cross(load), -cross_hi, x_lo)
    y_hi = np.where(is_cross(load), cross_hi, y_hi)
    return x_lo, x_hi, -y_hi, y_hi


def signed_axis_value(labels, first, bits):
    value = np.zeros(labels.shape[:-1], dtype=np.int64)
    for i in range(LABEL_BITS // 2):
        value = value | ((labels[..., first + 2 * i] & (i < bits)) << i)
    sign = np.where(bits > 0, (value >> np.maximum(bits - 1, 0)) & 1, 0)
    return value - (sign << bits)


def cross_fold(x_value, y_value, load):
    q = block_size(load)
    bx = x_value // q
    by = y_value // q
    ox = x_value - q * bx
    oy = y_value - q * by
    moved = is_cross(load) & ((by == 3) | (by == -4))
    new_bx = np.where((bx & 1) == 0, 2, -3)
    new_by = np.where(bx < 0, -2, 0) + np.where(by == 3, 1, 0)
    return np.where(moved, q * new_bx + ox, x_value), np.where(moved, q * new_by + oy, y_value)


def constellation_encoder(labels, load):
    """Label bits (..., 12) to the odd grid point (I, Q)."""
    x_bits, y_bits = axis_bits(load)
    x_value = signed_axis_value(labels, 1, x_bits)
    y_value = signed_axis_value(labels, 0, y_bits)
    x_value, y_value = cross_fold(x_value, y_value, load)
    return 2 * x_value + 1, 2 * y_value + 1


def fine_gain(point, gain):
    return np.clip((point * gain + 4) >> 3, -2048, 2047)


# ============================================================================
# Transmit path
# ============================================================================

class Transmit:
    """Everything the transmit path produces for a batch of symbols."""


def transmit(bits, txmap_words):
    """bits: (symbols, N) data streams.  txmap_words: (512,) or (symbols, 512)."""
    symbols = bits.shape[0]
    txmap_words = np.broadcast_to(np.asarray(txmap_words, dtype=np.int64), (symbols, PAIRS))
    load_v, gain_v, load_w, gain_w = unpack_tone_map(txmap_words)
    x, y, replaced = effective_loads(load_v, load_w)
    plan = BitPlan(x, y)

    u1_data = take_bits(bits, plan.u1)
    u2_data = take_bits(bits, plan.u2)
    u3_data = take_bits(bits, plan.u3)
    u0, u1, u2, final_state = trellis_encoder(u1_data, u2_data, x, y)
    u3 = third_input(u0, u1, u2, u3_data, x, y)
    v0, v1, w0, w1 = bit_conversion(u0, u1, u2, u3)

    v_labels = take_bits(bits, plan.v)
    w_labels = take_bits(bits, plan.w)
    v_labels[..., 0] = v0
    v_labels[..., 1] = v1
    w_labels[..., 0] = w0
    w_labels[..., 1] = w1

    v_i, v_q = constellation_encoder(v_labels, x)
    w_i, w_q = constellation_encoder(w_labels, y)

    result = Transmit()
    result.x = x
    result.y = y
    result.plan = plan
    result.map_invalid = replaced
    result.final_state = final_state
    result.points = np.stack([v_i, v_q, w_i, w_q], axis=-1)
    result.gains = np.stack([gain_v, gain_v, gain_w, gain_w], axis=-1)
    result.tones = fine_gain(result.points, result.gains)
    return result


# ============================================================================
# FEQ
# ============================================================================

def pack_feq(coefficients):
    """coefficients (..., 4): real and imaginary of tone 2p, then of tone 2p+1."""
    coefficients = np.asarray(coefficients, dtype=np.int64)
    words = []
    for row in coefficients.reshape(-1, 4):
        word = 0
        for i, value in enumerate(row):
            word |= (int(value) & 0xFFFF) << (16 * i)
        words.append(word)
    return words


def feq(tones, coefficients):
    """tones (..., 4) as I, Q of both tones; coefficients (..., 4) as real, imaginary."""
    equalized = []
    for tone in range(2):
        yr = tones[..., 2 * tone]
        yi = tones[..., 2 * tone + 1]
        cr = coefficients[..., 2 * tone]
        ci = coefficients[..., 2 * tone + 1]
        pr = yr * cr - yi * ci
        pi = yr * ci + yi * cr
        equalized.append(np.clip((pr + (1 << 15)) >> 16, -2048, 2047))
        equalized.append(np.clip((pi + (1 << 15)) >> 16, -2048, 2047))
    return np.stack(equalized, axis=-1)


# ============================================================================
# Bins and the axis slicer
# ============================================================================

def bins(z):
    return np.clip((z + 16) >> 5, -32, 31)


def axis_slicer(k, beta, lo, hi):
    point = np.where((k & 1) == beta, 2 * k + 1, 2 * k - 1)
    point = np.where(point > hi, np.where((((hi - 1) >> 1) & 1) == beta, hi, hi - 2), point)
    point = np.where(point < lo, np.where((((lo - 1) >> 1) & 1) == beta, lo, lo + 2), point)
    return point


def class_is_empty(beta, lo, hi):
    return (lo == hi) & ((((lo - 1) >> 1) & 1) != beta)


# ============================================================================
# Branch metrics
# ============================================================================

def saturation_limit(width):
    return ((1 << (width - 1)) - 1) // 3


def distances_2d(z_i, z_q, k_i, k_q, load, width, erased=0):
    """Subset distances (..., 4) of one tone, indexed by the 2D coset.  An
    erased tone has distance 0 in every coset that its load does not leave
    empty."""
    limit = saturation_limit(width)
    x_lo, x_hi, y_lo, y_hi = axis_ranges(load)
    distances = []
    for coset in range(4):
        c1 = coset >> 1
        c0 = coset & 1
        px = axis_slicer(k_i, c1, x_lo, x_hi)
        py = axis_slicer(k_q, c0, y_lo, y_hi)
        ex = np.minimum(np.abs(z_i - 16 * px), 63)
        ey = np.minimum(np.abs(z_q - 16 * py), 63)
        distance = np.minimum((ex * ex + ey * ey) >> (14 - width), limit)
        distance = np.where(erased == 1, 0, distance)
        empty = class_is_empty(c1, x_lo, x_hi) | class_is_empty(c0, y_lo, y_hi)
        distances.append(np.where(empty, limit, distance))
    return np.stack(distances, axis=-1)


def subset_cosets(subset):
    u0 = subset & 1
    u1 = (subset >> 1) & 1
    u2 = subset >> 2
    return 2 * u1, 2 * (u0 ^ u1 ^ u2) + u2


def metrics_4d(dv, dw, width):
    """Branch metrics m[0..7] and subset choice bits."""
    limit = saturation_limit(width)
    metrics = []
    choices = []
    for subset in range(8):
        a, b = subset_cosets(subset)
        s0 = dv[..., a] + dw[..., b]
        s1 = dv[..., 3 - a] + dw[..., 3 - b]
        choices.append((s1 < s0).astype(np.int64))
        metrics.append(np.minimum(np.minimum(s0, s1), limit))
    return np.stack(metrics, axis=-1), np.stack(choices, axis=-1)


# ============================================================================
# Add-compare-select
# ============================================================================

PREDECESSORS = np.array([[predecessor(t, d & 1, d >> 1) for d in range(4)] for t in range(STATES)])
BRANCH_SUBSETS = np.array([[4 * (d >> 1) + 2 * (d & 1) + (t >> 3) for d in range(4)] for t in range(STATES)])


def modulo_less(a, b, width):
    return (((a - b) >> (width - 1)) & 1) == 1


def initial_metrics(symbols, width):
    # Other states start at M, not at the specification's 2M.  With 2M a
    # state can hold 3M after the first step while state 0 holds 0, so the
    # candidates of the second step spread up to 4M, beyond the 2^(W-1) that
    # the modulo compare resolves, and noiseless symbols decode wrongly.  M
    # keeps every spread within 3M.
    metrics = np.full((symbols, STATES), saturation_limit(width), dtype=np.int64)
    metrics[:, 0] = 0
    return metrics


def add_compare_select(metrics, branch_metrics, width):
    mask = (1 << width) - 1
    candidates = (metrics[:, PREDECESSORS] + branch_metrics[:, BRANCH_SUBSETS]) & mask
    c0 = candidates[..., 0]
    c1 = candidates[..., 1]
    c2 = candidates[..., 2]
    c3 = candidates[..., 3]

    low_later = modulo_less(c1, c0, width)
    low_winner = np.where(low_later, 1, 0)
    low_metric = np.where(low_later, c1, c0)
    high_later = modulo_less(c3, c2, width)
    high_winner = np.where(high_later, 3, 2)
    high_metric = np.where(high_later, c3, c2)

    high_wins = modulo_less(high_metric, low_metric, width)
    decisions = np.where(high_wins, high_winner, low_winner)
    new_metrics = np.where(high_wins, high_metric, low_metric)
    return new_metrics, decisions


def run_acs(branch_metrics, width):
    """Returns decisions (symbols, 512, 16) and the metrics after each block."""
    symbols = branch_metrics.shape[0]
    metrics = initial_metrics(symbols, width)
    decisions = np.zeros((symbols, PAIRS, STATES), dtype=np.int64)
    block_end_metrics = np.zeros((symbols, BLOCKS, STATES), dtype=np.int64)
    for step in range(PAIRS):
        metrics, decisions[:, step] = add_compare_select(metrics, branch_metrics[:, step], width)
        if step % BLOCK_STEPS == BLOCK_STEPS - 1:
            block_end_metrics[:, step // BLOCK_STEPS] = metrics
    return decisions, block_end_metrics


# ============================================================================
# Traceback
# ============================================================================

def best_metric_state(metrics, width):
    index = np.broadcast_to(np.arange(STATES), metrics.shape)
    value = metrics
    while index.shape[-1] > 1:
        later = modulo_less(value[..., 1::2], value[..., 0::2], width)
        index = np.where(later, index[..., 1::2], index[..., 0::2])
        value = np.where(later, value[..., 1::2], value[..., 0::2])
    return index[..., 0]


def pass_start_states(block_end_metrics, width):
    """Start state of passes P1 to P14, indexed by k."""
    starts = np.zeros(block_end_metrics.shape[:2], dtype=np.int64)
    for k in range(1, BLOCKS - 1):
        starts[:, k] = best_metric_state(block_end_metrics[:, k], width)
    return starts


def trace_back(decisions, state, block, subsets=None):
    rows = np.arange(decisions.shape[0])
    first = block * BLOCK_STEPS
    for step in range(first + BLOCK_STEPS - 1, first - 1, -1):
        decision = decisions[rows, step, state]
        u1 = decision & 1
        u2 = decision >> 1
        u0 = state >> 3
        if subsets is not None:
            subsets[:, step] = 4 * u2 + 2 * u1 + u0
        state = predecessor(state, u1, u2)
    return state


def traceback_passes(decisions, starts):
    symbols = decisions.shape[0]
    subsets = np.zeros((symbols, PAIRS), dtype=np.int64)

    # P1 to P14 from the best state, P15 from state 0
    for k in range(1, BLOCKS):
        state = starts[:, k] if k < BLOCKS - 1 else np.zeros(symbols, dtype=np.int64)
        state = trace_back(decisions, state, k)
        trace_back(decisions, state, k - 1, subsets)

    # final pass from state 0
    final = np.zeros(symbols, dtype=np.int64)
    trace_back(decisions, final, BLOCKS - 1, subsets)
    return subsets


# ============================================================================
# Re-slice and demap
# ============================================================================

def uncross_fold(x_value, y_value, load):
    q = block_size(load)
    bx = x_value // q
    by = y_value // q
    ox = x_value - q * bx
    oy = y_value - q * by
    side = is_cross(load) & ((bx == 2) | (bx == -3))
    corner = side & ((by == 2) | (by == -3))
    by = np.where(corner, np.where(by == 2, 0, -1), by)
    old_by = np.where((by & 1) == 1, 3, -4)
    old_bx = np.where(by < 0, -2, 0) + np.where(bx == 2, 0, 1)
    return np.where(side, q * old_bx + ox, x_value), np.where(side, q * old_by + oy, y_value)


def is_corner(point_i, point_q, load):
    q = block_size(load)
    bx = ((point_i - 1) >> 1) // q
    by = ((point_q - 1) >> 1) // q
    return is_cross(load) & ((bx == 2) | (bx == -3)) & ((by == 2) | (by == -3))


def constellation_decoder(point_i, point_q, load):
    """Odd grid point to label bits (..., 12), the inverse of the encoder."""
    x_value, y_value = uncross_fold((point_i - 1) >> 1, (point_q - 1) >> 1, load)
    x_bits, y_bits = axis_bits(load)
    labels = np.zeros(np.shape(point_i) + (LABEL_BITS,), dtype=np.int64)
    for i in range(LABEL_BITS // 2):
        labels[..., 2 * i + 1] = (x_value >> i) & 1 & (i < x_bits)
        labels[..., 2 * i] = (y_value >> i) & 1 & (i < y_bits)
    return labels


def reslice(subsets, choices, x, y, tone_bins):
    """Returns u0 to u3 and the sliced points (..., 4) of every step."""
    u0 = subsets & 1
    u1 = (subsets >> 1) & 1
    u2 = subsets >> 2
    # u3 is always the stored choice bit, also where a one-bit tone fixes it
    # at the transmitter.  The two differ only when the sum of the valid
    # product exceeds M, which takes heavy noise.
    u3 = np.take_along_axis(choices, subsets[..., None], axis=-1)[..., 0]
    v0, v1, w0, w1 = bit_conversion(u0, u1, u2, u3)

    vx_lo, vx_hi, vy_lo, vy_hi = axis_ranges(x)
    wx_lo, wx_hi, wy_lo, wy_hi = axis_ranges(y)
    points = np.stack([
        axis_slicer(tone_bins[..., 0], v1, vx_lo, vx_hi),
        axis_slicer(tone_bins[..., 1], v0, vy_lo, vy_hi),
        axis_slicer(tone_bins[..., 2], w1, wx_lo, wx_hi),
        axis_slicer(tone_bins[..., 3], w0, wy_lo, wy_hi),
    ], axis=-1)
    return (u0, u1, u2, u3), points


def extract_data_bits(inputs, v_labels, w_labels, plan):
    u0, u1, u2, u3 = inputs
    symbols = u1.shape[0]
    bits = np.zeros((symbols, max(int(plan.total.max()), 1)), dtype=np.int64)
    put_bits(bits, plan.u1, u1)
    put_bits(bits, plan.u2, u2)
    put_bits(bits, plan.u3, u3)
    put_bits(bits, plan.v, v_labels)
    put_bits(bits, plan.w, w_labels)
    return bits


# ============================================================================
# Receive path
# ============================================================================

class Receive:
    """Everything the receive path produces for a batch of symbols."""


def receive_branch_metrics(z, x, y, width, erased_v=0, erased_w=0):
    tone_bins = bins(z)
    dv = distances_2d(z[..., 0], z[..., 1], tone_bins[..., 0], tone_bins[..., 1], x, width, erased_v)
    dw = distances_2d(z[..., 2], z[..., 3], tone_bins[..., 2], tone_bins[..., 3], y, width, erased_w)
    metrics, choices = metrics_4d(dv, dw, width)
    return tone_bins, metrics, choices


def receive(fft_tones, rxmap_words, feq_coefficients, width=DEFAULT_WIDTH, tone_erasure=False):
    """fft_tones (symbols, 512, 4) as I, Q of both tones.  feq_coefficients (512, 4).
    tone_erasure selects the tone-erasure revision, which erases the tones
    whose spare bit is set in the receive map.  The base revision ignores it."""
    fft_tones = np.asarray(fft_tones, dtype=np.int64)
    z = feq(fft_tones, np.broadcast_to(feq_coefficients, fft_tones.shape))
    return decode_equalized(z, rxmap_words, width, tone_erasure)


def decode_equalized(z, rxmap_words, width=DEFAULT_WIDTH, tone_erasure=False):
    """Receive path from the FEQ output z (symbols, 512, 4) on."""
    check_width(width)
    symbols = z.shape[0]
    rxmap_words = np.broadcast_to(np.asarray(rxmap_words, dtype=np.int64), (symbols, PAIRS))
    load_v, _, load_w, _ = unpack_tone_map(rxmap_words)
    x, y, replaced = effective_loads(load_v, load_w)
    plan = BitPlan(x, y)
    erased_v, erased_w = spare_bits(rxmap_words) if tone_erasure else (0, 0)

    tone_bins, metrics, choices = receive_branch_metrics(z, x, y, width, erased_v, erased_w)
    decisions, block_end_metrics = run_acs(metrics, width)
    starts = pass_start_states(block_end_metrics, width)
    subsets = traceback_passes(decisions, starts)
    inputs, points = reslice(subsets, choices, x, y, tone_bins)
    v_labels = constellation_decoder(points[..., 0], points[..., 1], x)
    w_labels = constellation_decoder(points[..., 2], points[..., 3], y)

    result = Receive()
    result.x = x
    result.y = y
    result.plan = plan
    result.map_invalid = replaced
    result.z = z
    result.branch_metrics = metrics
    result.choices = choices
    result.decisions = decisions
    result.subsets = subsets
    result.points = points
    result.bits = extract_data_bits(inputs, v_labels, w_labels, plan)
    return result


# ============================================================================
# Port words
# ============================================================================

def pack_words(bits, total):
    """Data bits of one symbol to 32-bit framer words, bit 0 first, zero padded."""
    words = []
    for first in range(0, int(total), 32):
        chunk = bits[first:min(first + 32, int(total))]
        words.append(sum(int(bit) << i for i, bit in enumerate(chunk)))
    return words


def pack_tones(tones, bits):
    """Four signed fields of one pair into one bus word, first tone lowest."""
    word = 0
    for i, value in enumerate(tones):
        word |= (int(value) & ((1 << bits) - 1)) << (bits * i)
    return word


def unpack_tones(word, bits):
    return [int(sign_extend((word >> (bits * i)) & ((1 << bits) - 1), bits)) for i in range(4)]


# ============================================================================
# Registers
# ============================================================================

REVISION_IDS = {"base": 0x54434D01, "tone_erasure": 0x54434D02, "metal": 0x54434D03}


def sticky_status(flags, set_bits, clear_bits):
    """STATUS sticky bits after one core_clk cycle.  clear_bits are the write
    data of a STATUS write granted in the cycle, else 0.  A bit set in the
    cycle of its clearing write stays set."""
    return (flags & ~clear_bits) | set_bits


def rx_stalled_set(fft_valid, fft_ready):
    """Set term of RX_STALLED, STATUS bit 4 of the metal revision."""
    return fft_valid & ~fft_ready & 1


# ============================================================================
# Self-test
# ============================================================================

def random_tone_maps(rng, symbols, low_load=1, high_load=MAX_LOAD):
    load_v = rng.integers(low_load, high_load + 1, size=(symbols, PAIRS))
    load_w = rng.integers(low_load, high_load + 1, size=(symbols, PAIRS))
    return load_v, load_w


def every_combination_maps(rng):
    """One map per symbol.  Each holds all 144 load pairs in pairs 0 to 509, and
    pairs 510 and 511 step through all 144 combinations over the batch."""
    combinations = np.array([(x, y) for x in range(1, MAX_LOAD + 1) for y in range(1, MAX_LOAD + 1)])
    count = len(combinations)
    load_v = np.zeros((count, PAIRS), dtype=np.int64)
    load_w = np.zeros((count, PAIRS), dtype=np.int64)
    for symbol in range(count):
        body = np.concatenate([combinations, combinations, combinations,
                               combinations[rng.integers(0, count, BODY_PAIRS - 3 * count)]])
        body = body[rng.permutation(BODY_PAIRS)]
        load_v[symbol, :BODY_PAIRS] = body[:, 0]
        load_w[symbol, :BODY_PAIRS] = body[:, 1]
        load_v[symbol, BODY_PAIRS:] = combinations[[symbol, (7 * symbol + 3) % count], 0]
        load_w[symbol, BODY_PAIRS:] = combinations[[symbol, (7 * symbol + 3) % count], 1]
    return load_v, load_w


def random_bits(rng, total):
    bits = rng.integers(0, 2, size=(len(total), int(total.max())))
    bits[np.arange(bits.shape[1]) >= total[:, None]] = 0
    return bits


def ideal_link(tones):
    """Gain 256 gives 32 P, so twice that on the FFT port and a coefficient of
    2^14 bring the FEQ output to exactly 16 P."""
    fft_tones = 2 * tones
    coefficients = np.tile(np.array([16384, 0, 16384, 0]), (PAIRS, 1))
    return fft_tones, coefficients


def through_ports(tones, bits):
    words = [[pack_tones(pair, bits) for pair in symbol] for symbol in tones]
    return np.array([[unpack_tones(word, bits) for word in symbol] for symbol in words])


def shadow_acs(branch_metrics, width):
    """ACS on unbounded integers with true comparisons, the same tie rule."""
    symbols = branch_metrics.shape[0]
    metrics = initial_metrics(symbols, width)
    decisions = np.zeros((symbols, PAIRS, STATES), dtype=np.int64)
    largest_spread = 0
    for step in range(PAIRS):
        candidates = metrics[:, PREDECESSORS] + branch_metrics[:, step][:, BRANCH_SUBSETS]
        spread = candidates.max(axis=-1) - candidates.min(axis=-1)
        largest_spread = max(largest_spread, int(spread.max()))
        low = np.where(candidates[..., 1] < candidates[..., 0], 1, 0)
        high = np.where(candidates[..., 3] < candidates[..., 2], 3, 2)
        low_metric = np.take_along_axis(candidates, low[..., None], -1)[..., 0]
        high_metric = np.take_along_axis(candidates, high[..., None], -1)[..., 0]
        decisions[:, step] = np.where(high_metric < low_metric, high, low)
        metrics = np.minimum(low_metric, high_metric)
    return decisions, largest_spread


class SelfTest:

    def __init__(self):
        self.failures = 0

    def report(self, name, passed, detail=""):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<48} {detail}")
        if not passed:
            self.failures += 1

    def equations(self):
        round_trip = all(predecessor(next_state(s, u1, u2), u1, u2) == s
                         for s in range(STATES) for u1 in (0, 1) for u2 in (0, 1))
        self.report("predecessors invert the encoder", round_trip)

        reach = all(len({next_state(next_state(s, a & 1, a >> 1), b & 1, b >> 1)
                         for a in range(4) for b in range(4)}) == STATES for s in range(STATES))
        self.report("every state reaches every state in two steps", reach)

    def termination(self):
        ends = []
        for start in range(STATES):
            state = start
            for pair in (BODY_PAIRS, BODY_PAIRS + 1):
                u1, u2 = termination_inputs(state, pair)
                state = next_state(state, u1, u2)
            ends.append(state)
        self.report("termination from every state ends in 0", all(end == 0 for end in ends))

    def plan_counts(self, x, y):
        plan = BitPlan(x, y)
        counts_agree = np.array_equal(plan.assigned, plan.count)
        self.report("bit assignment matches the data-bit count", counts_agree)
        low = int(plan.total.min())
        high = int(plan.total.max())
        self.report("symbol bit counts within 510 to 11772", 510 <= low and high <= 11772,
                    f"{low} to {high}")

    def cross_fold(self):
        good = True
        for load in range(1, MAX_LOAD + 1):
            labels = (np.arange(1 << load)[:, None] >> np.arange(LABEL_BITS)) & 1
            loads = np.full(1 << load, load)
            point_i, point_q = constellation_encoder(labels, loads)
            x_lo, x_hi, y_lo, y_hi = axis_ranges(loads)
            distinct = len(set(zip(point_i.tolist(), point_q.tolist()))) == (1 << load)
            inside = (point_i >= x_lo).all() and (point_i <= x_hi).all()
            inside = inside and (point_q >= y_lo).all() and (point_q <= y_hi).all()
            odd = ((point_i & 1) == 1).all() and ((point_q & 1) == 1).all()
            coset_kept = np.array_equal(((point_i - 1) >> 1) & 1, labels[:, 1])
            coset_kept = coset_kept and np.array_equal(((point_q - 1) >> 1) & 1, labels[:, 0])
            no_corner = not is_corner(point_i, point_q, loads).any()
            inverse = np.array_equal(constellation_decoder(point_i, point_q, loads), labels)
            largest = max(int(np.abs(point_i).max()), int(np.abs(point_q).max()))
            fits = largest == max(int(x_hi[0]), int(y_hi[0]))
            ok = distinct and inside and odd and coset_kept and no_corner and inverse and fits
            if not ok:
                print(f"      load {load}: distinct {distinct} inside {inside} coset {coset_kept}"
                      f" corner-free {no_corner} inverse {inverse} range {fits}")
            good = good and ok
        self.report("constellations are bijections that keep cosets", good)

        corners_kept = True
        for load in (5, 7, 9, 11):
            hi = int(axis_ranges(np.array(load))[1])
            grid = np.arange(-hi, hi + 1, 2)
            point_i, point_q = np.meshgrid(grid, grid)
            loads = np.full(point_i.shape, load)
            corner = is_corner(point_i, point_q, loads)
            labels = constellation_decoder(point_i, point_q, loads)
            back_i, back_q = constellation_encoder(labels, loads)
            kept = np.array_equal(((back_i - 1) >> 1) & 1, ((point_i - 1) >> 1) & 1)
            kept = kept and np.array_equal(((back_q - 1) >> 1) & 1, ((point_q - 1) >> 1) & 1)
            corners_kept = corners_kept and kept and corner.sum() == 4 * block_size(load) ** 2
        self.report("corner rule keeps the coset", corners_kept)

    def slicer(self):
        good = True
        for load in range(1, MAX_LOAD + 1):
            ranges = [int(value) for value in axis_ranges(np.array(load))]
            for lo, hi in (ranges[0:2], ranges[2:4]):
                for beta in (0, 1):
                    members = [p for p in range(lo, hi + 1, 2) if ((p - 1) >> 1) & 1 == beta]
                    if not members:
                        good = good and bool(class_is_empty(beta, lo, hi))
                        continue
                    for z in range(-2048, 2048, 3):
                        point = int(axis_slicer(bins(np.int64(z)), beta, lo, hi))
                        best = min(abs(z - 16 * p) for p in members)
                        if point not in members or abs(z - 16 * point) > best:
                            good = False
        self.report("axis slicer gives the nearest point of the class", good)

    def loopback(self, widths):
        rng = np.random.default_rng(1)
        load_v, load_w = every_combination_maps(rng)
        self.plan_counts(*effective_loads(load_v, load_w)[:2])

        gains = np.full(load_v.shape, 256)
        txmap = pack_tone_map(load_v, gains, load_w, gains)
        plan = BitPlan(*effective_loads(load_v, load_w)[:2])
        bits = random_bits(rng, plan.total)
        sent = transmit(bits, txmap)
        self.report("encoder ends every symbol in state 0", (sent.final_state == 0).all())

        fft_tones, coefficients = ideal_link(through_ports(sent.tones, 12))
        fft_tones = through_ports(fft_tones, 14)
        for width in widths:
            got = receive(fft_tones, txmap, coefficients, width)
            exact = np.array_equal(got.z, 16 * sent.points)
            same = np.array_equal(got.bits[:, :bits.shape[1]], bits)
            errors = int((got.bits[:, :bits.shape[1]] != bits).sum())
            self.report(f"loopback, all load pairs, W = {width}", exact and same,
                        f"{len(bits)} symbols, {int(plan.total.sum())} bits, {errors} errors")

    def modulo_acs(self, widths):
        rng = np.random.default_rng(2)
        load_v, load_w = random_tone_maps(rng, 8)
        gains = np.full(load_v.shape, 256)
        txmap = pack_tone_map(load_v, gains, load_w, gains)
        plan = BitPlan(*effective_loads(load_v, load_w)[:2])
        sent = transmit(random_bits(rng, plan.total), txmap)

        for width in widths:
            check_width(width)
            limit = saturation_limit(width)
            quiet = 16 * sent.points + rng.integers(-6, 7, size=sent.points.shape)
            far = np.where(rng.integers(0, 2, size=quiet.shape) == 1, 2047, -2048)
            mixed = np.where(rng.integers(0, 2, size=(8, PAIRS, 1)) == 1, far, quiet)
            z = np.concatenate([quiet, far, mixed])
            x = np.concatenate([sent.x] * 3)
            y = np.concatenate([sent.y] * 3)
            _, metrics, _ = receive_branch_metrics(z, x, y, width)

            extremes = limit * rng.integers(0, 2, size=(16, PAIRS, 8))
            uniform = rng.integers(0, limit + 1, size=(16, PAIRS, 8))
            metrics = np.concatenate([metrics, extremes, uniform])

            decisions, _ = run_acs(metrics, width)
            shadow, spread = shadow_acs(metrics, width)
            self.report(f"modulo ACS equals unbounded ACS, W = {width}",
                        np.array_equal(decisions, shadow) and spread <= 3 * limit,
                        f"largest spread {spread}, 3M = {3 * limit}, 2^(W-1) = {1 << (width - 1)}")

    def registers(self):
        ids = list(REVISION_IDS.values())
        self.report("revision IDs are TCM and the revision number",
                    all(value >> 8 == 0x54434D and value & 0xFF == number + 1 for number, value in enumerate(ids)),
                    " ".join(f"{name} {value:08x}" for name, value in REVISION_IDS.items()))

        # One cycle at a time against the rule written out over a sequence:
        # the flag is 1 when the last stall comes no earlier than the last
        # clearing write.
        rng = np.random.default_rng(4)
        valid, ready, clear = rng.integers(0, 2, size=(3, 4000))
        clear = clear & (rng.random(4000) < 0.1)
        flag = 0
        good = True
        last_stall = -1
        last_clear = -1
        for cycle in range(len(valid)):
            flag = int(sticky_status(flag, rx_stalled_set(valid[cycle], ready[cycle]), clear[cycle]))
            if valid[cycle] and not ready[cycle]:
                last_stall = cycle
            if clear[cycle]:
                last_clear = cycle
            good = good and flag == int(last_stall >= 0 and last_stall >= last_clear)
        same_cycle = int(((valid == 1) & (ready == 0) & (clear == 1)).sum())
        self.report("RX_STALLED set, hold and clear", good, f"{len(valid)} cycles, {same_cycle} stalls "
                    "in the cycle of a clearing write")

        steps = [(0, 0, 0, 0), (0, 1, 0, 0), (1, 1, 0, 0), (1, 0, 0, 1), (0, 0, 0, 1), (0, 0, 1, 0),
                 (1, 0, 0, 1), (1, 0, 1, 1), (0, 1, 1, 0)]
        flag = 0
        good = True
        for fft_valid, fft_ready, cleared, expected in steps:
            flag = int(sticky_status(flag, rx_stalled_set(fft_valid, fft_ready), cleared))
            good = good and flag == expected
        self.report("RX_STALLED steps, stall in a clearing cycle", good)

    def erasure(self, widths):
        rng = np.random.default_rng(3)
        load_v, load_w = random_tone_maps(rng, 8)
        load_v[:, 5:BODY_PAIRS:9] = 1
        load_w[:, 7:BODY_PAIRS:13] = 1
        gains = np.full(load_v.shape, 256)
        spare_v = (rng.random(load_v.shape) < 0.125).astype(np.int64)
        spare_w = (rng.random(load_w.shape) < 0.125).astype(np.int64)
        spare_v[:, 40:48] = 1
        spare_w[:, 40:48] = 1
        plain = pack_tone_map(load_v, gains, load_w, gains)
        marked = pack_tone_map(load_v, gains, load_w, gains, spare_v, spare_w)
        plan = BitPlan(*effective_loads(load_v, load_w)[:2])
        bits = random_bits(rng, plan.total)
        sent = transmit(bits, plain)

        # Impulse noise of up to two grid units lands on the marked tones only
        clean, coefficients = ideal_link(sent.tones)
        hit = np.stack([spare_v, spare_v, spare_w, spare_w], axis=-1)
        noisy = clean + hit * rng.integers(-128, 129, size=clean.shape)

        width = DEFAULT_WIDTH
        limit = saturation_limit(width)
        base = receive(noisy, plain, coefficients, width)
        ignored = receive(noisy, marked, coefficients, width)
        self.report("base revision ignores the spare bits",
                    np.array_equal(base.bits, ignored.bits)
                    and np.array_equal(base.branch_metrics, ignored.branch_metrics))
        unmarked = receive(noisy, plain, coefficients, width, tone_erasure=True)
        self.report("erasure without spare bits equals the base",
                    np.array_equal(base.bits, unmarked.bits)
                    and np.array_equal(base.branch_metrics, unmarked.branch_metrics))

        erased = receive(noisy, marked, coefficients, width, tone_erasure=True)
        tone_bins = bins(erased.z)
        dw = distances_2d(erased.z[..., 2], erased.z[..., 3], tone_bins[..., 2], tone_bins[..., 3], erased.y, width)
        dv = distances_2d(erased.z[..., 0], erased.z[..., 1], tone_bins[..., 0], tone_bins[..., 1], erased.x, width)
        one_bit_dv = np.broadcast_to(np.array([0, 0, limit, limit]), dv.shape)
        first_only = (spare_v == 1) & (spare_w == 0) & (erased.x >= 2)
        one_bit = (spare_v == 1) & (spare_w == 0) & (erased.x == 1)
        both = (spare_v == 1) & (spare_w == 1) & (erased.x >= 2) & (erased.y >= 2)
        alone, alone_choices = metrics_4d(np.zeros_like(dv), dw, width)
        kept, kept_choices = metrics_4d(one_bit_dv, dw, width)
        good = np.array_equal(erased.branch_metrics[first_only], alone[first_only])
        good = good and np.array_equal(erased.choices[first_only], alone_choices[first_only])
        self.report("erased first tone leaves the second tone's metrics", good,
                    f"{int(first_only.sum())} pairs")
        good = np.array_equal(erased.branch_metrics[one_bit], kept[one_bit])
        good = good and np.array_equal(erased.choices[one_bit], kept_choices[one_bit])
        self.report("erased one-bit tone keeps its empty cosets at M", good,
                    f"{int(one_bit.sum())} pairs")
        good = not erased.branch_metrics[both].any() and not erased.choices[both].any()
        self.report("both tones erased give metrics and choices 0", good,
                    f"{int(both.sum())} pairs")

        base_errors = int((base.bits[:, :bits.shape[1]] != bits).sum())
        erased_errors = int((erased.bits[:, :bits.shape[1]] != bits).sum())
        self.report("erasing the hit tones lowers the bit errors", erased_errors < base_errors,
                    f"{erased_errors} against {base_errors} errors")

        # Noiseless decoding is exact only while erasures are sparse. With both
        # tones of a pair erased nothing decides u3, and erasures in
        # consecutive pairs let a wrong path through at no cost. The loopback
        # therefore erases one tone in at most every second pair.
        sparse = (np.arange(PAIRS) % 2 == 0) & (rng.random(load_v.shape) < 0.5)
        first = rng.integers(0, 2, size=load_v.shape)
        sparse_map = pack_tone_map(load_v, gains, load_w, gains, sparse & (first == 1), sparse & (first == 0))
        for width in widths:
            got = receive(clean, sparse_map, coefficients, width, tone_erasure=True)
            errors = int((got.bits[:, :bits.shape[1]] != bits).sum())
            self.report(f"loopback with sparse erasures, W = {width}", errors == 0,
                        f"{int(sparse.sum())} erased tones, {errors} errors")


def self_test():
    widths = range(MIN_WIDTH, MAX_WIDTH + 1)
    test = SelfTest()
    test.equations()
    test.termination()
    test.cross_fold()
    test.slicer()
    test.loopback(widths)
    test.modulo_acs(widths)
    test.erasure(widths)
    test.registers()
    print(f"{'FAILED' if test.failures else 'PASSED'}: {test.failures} failing checks")
    return 1 if test.failures else 0


def main():
    parser = argparse.ArgumentParser(description="Crediton-TCM reference model")
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
