#!/usr/bin/env python3
# ============================================================================
# decoding_loss.py  Decoding loss of the fixed-point Viterbi decoder
# ============================================================================

import os

# one thread per worker process
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import argparse
import multiprocessing
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import crediton_model as model

SEED = 31907


# ============================================================================
# Unquantized decoder
# ============================================================================

def nearest_in_class(r, beta, lo, hi):
    """Nearest odd coordinate p in [lo, hi] with bit 0 of (p - 1) / 2 equal to beta."""
    offset = 2 * beta + 1
    point = 4 * np.round((r - offset) / 4) + offset
    point = np.where(point > hi, np.where((((hi - 1) >> 1) & 1) == beta, hi, hi - 2), point)
    point = np.where(point < lo, np.where((((lo - 1) >> 1) & 1) == beta, lo, lo + 2), point)
    return point


def cross_rectangles(load):
    """The constellation as one or two rectangles of odd coordinates."""
    x_lo, x_hi, y_lo, y_hi = model.axis_ranges(load)
    inner = 4 * model.block_size(load) - 1
    cross = model.is_cross(load)
    first = (np.where(cross, -inner, x_lo), np.where(cross, inner, x_hi), y_lo, y_hi)
    second = (x_lo, x_hi, np.where(cross, -inner, y_lo), np.where(cross, inner, y_hi))
    return first, second


def exact_points(r_i, r_q, load):
    """Nearest constellation point and squared distance for every 2D coset."""
    points = []
    distances = []
    for coset in range(4):
        best_distance = None
        for x_lo, x_hi, y_lo, y_hi in cross_rectangles(load):
            px = nearest_in_class(r_i, coset >> 1, x_lo, x_hi)
            py = nearest_in_class(r_q, coset & 1, y_lo, y_hi)
            distance = (r_i - px) ** 2 + (r_q - py) ** 2
            empty = model.class_is_empty(coset >> 1, x_lo, x_hi)
            distance = np.where(empty, np.inf, distance)
            if best_distance is None:
                best_distance, best_i, best_q = distance, px, py
            else:
                closer = distance < best_distance
                best_distance = np.where(closer, distance, best_distance)
                best_i = np.where(closer, px, best_i)
                best_q = np.where(closer, py, best_q)
        distances.append(best_distance)
        points.append(np.stack([best_i, best_q], axis=-1).astype(np.int64))
    return np.stack(distances, axis=-1), np.stack(points, axis=-2)


def unquantized_decode(received, x, y):
    """Viterbi decode of grid-unit tones with exact distances and float metrics."""
    dv, points_v = exact_points(received[..., 0], received[..., 1], x)
    dw, points_w = exact_points(received[..., 2], received[..., 3], y)

    metrics = []
    choices = []
    for subset in range(8):
        a, b = model.subset_cosets(subset)
        s0 = dv[..., a] + dw[..., b]
        s1 = dv[..., 3 - a] + dw[..., 3 - b]
        choices.append((s1 < s0).astype(np.int64))
        metrics.append(np.minimum(s0, s1))
    metrics = np.stack(metrics, axis=-1)
    choices = np.stack(choices, axis=-1)

    # ACS with state 0 favoured at the start, as in the fixed-point decoder
    symbols = received.shape[0]
    path = np.full((symbols, model.STATES), 10.7)
    path[:, 0] = 0.0
    decisions = np.zeros((symbols, model.PAIRS, model.STATES), dtype=np.int64)
    starts = np.zeros((symbols, model.BLOCKS), dtype=np.int64)
    for step in range(model.PAIRS):
        candidates = path[:, model.PREDECESSORS] + metrics[:, step][:, model.BRANCH_SUBSETS]
        candidates = np.where(np.isfinite(candidates), candidates, 1e30)
        decisions[:, step] = np.argmin(candidates, axis=-1)
        path = candidates.min(axis=-1)
        path = path - path.min(axis=-1, keepdims=True)
        if step % model.BLOCK_STEPS == model.BLOCK_STEPS - 1:
            starts[:, step // model.BLOCK_STEPS] = np.argmin(path, axis=-1)

    subsets = model.traceback_passes(decisions, starts)
    u0 = subsets & 1
    u1 = (subsets >> 1) & 1
    u2 = subsets >> 2
    u3 = np.take_along_axis(choices, subsets[..., None], axis=-1)[..., 0]
    v0, v1, w0, w1 = model.bit_conversion(u0, u1, u2, u3)
    point_v = np.take_along_axis(points_v, (2 * v1 + v0)[..., None, None], axis=-2)[..., 0, :]
    point_w = np.take_along_axis(points_w, (2 * w1 + w0)[..., None, None], axis=-2)[..., 0, :]
    v_labels = model.constellation_decoder(point_v[..., 0], point_v[..., 1], x)
    w_labels = model.constellation_decoder(point_w[..., 0], point_w[..., 1], y)
    return model.extract_data_bits((u0, u1, u2, u3), v_labels, w_labels, model.BitPlan(x, y))


# ============================================================================
# Measurement
# ============================================================================

def measurement_map(rng):
    load_v = rng.integers(2, 13, size=model.PAIRS)
    load_w = rng.integers(2, 13, size=model.PAIRS)
    gains = np.full(model.PAIRS, 256)
    return model.pack_tone_map(load_v, gains, load_w, gains)


def noise_sigma(snr_db):
    """Noise per axis, in grid units, for a normalized SNR of the given dB."""
    return np.sqrt(1.0 / (3.0 * 10 ** (snr_db / 10)))


def measure_point(job):
    snr_db, symbols, batch, widths, index = job
    rng = np.random.default_rng([SEED, index])
    txmap = measurement_map(np.random.default_rng(SEED))
    errors = {width: 0 for width in widths}
    errors["float"] = 0
    changed = {width: 0 for width in widths}
    bits_sent = 0

    for first in range(0, symbols, batch):
        count = min(batch, symbols - first)
        load_v, _, load_w, _ = model.unpack_tone_map(np.broadcast_to(txmap, (count, model.PAIRS)))
        x, y, _ = model.effective_loads(load_v, load_w)
        plan = model.BitPlan(x, y)
        bits = model.random_bits(rng, plan.total)
        sent = model.transmit(bits, txmap)

        received = sent.points + noise_sigma(snr_db) * rng.standard_normal(sent.points.shape)
        z = np.clip(np.round(16 * received), -2048, 2047).astype(np.int64)
        total = bits.shape[1]
        bits_sent += int(plan.total.sum())

        decoded = {}
        for width in widths:
            decoded[width] = model.decode_equalized(z, txmap, width).bits[:, :total]
            errors[width] += int((decoded[width] != bits).sum())
        for width in widths:
            changed[width] += int((decoded[width] != decoded[widths[-1]]).sum())
        got = unquantized_decode(received, x, y)
        errors["float"] += int((got[:, :total] != bits).sum())

    return snr_db, bits_sent, errors, changed


def snr_at(target, snrs, rates):
    """Normalized SNR at the target bit error rate, by log-linear interpolation."""
    for i in range(len(snrs) - 1):
        high, low = rates[i], rates[i + 1]
        if high >= target > low and low > 0:
            fraction = (np.log10(high) - np.log10(target)) / (np.log10(high) - np.log10(low))
            return snrs[i] + fraction * (snrs[i + 1] - snrs[i])
    return None


def main():
    parser = argparse.ArgumentParser(description="Decoding loss of the fixed-point decoder")
    parser.add_argument("--snr", type=float, nargs="+", default=[1.0, 1.5, 2.0, 2.5, 3.0, 3.5],
                        help="normalized SNR points in dB")
    parser.add_argument("--symbols", type=int, default=1600, help="symbols per SNR point")
    parser.add_argument("--target", type=float, default=1e-4, help="bit error rate for the SNR figure")
    parser.add_argument("--processes", type=int, default=2, help="worker processes")
    arguments = parser.parse_args()

    widths = list(range(model.MIN_WIDTH, model.MAX_WIDTH + 1))
    jobs = [(snr, arguments.symbols, 100, widths, index) for index, snr in enumerate(arguments.snr)]
    started = time.time()
    with multiprocessing.Pool(arguments.processes) as pool:
        results = sorted(pool.map(measure_point, jobs))
    elapsed = time.time() - started

    snrs = [result[0] for result in results]
    decoders = ["float"] + widths
    rates = {decoder: [errors[decoder] / bits for _, bits, errors, _ in results] for decoder in decoders}
    reference = snr_at(arguments.target, snrs, rates["float"])

    print(f"Bit error rate against normalized SNR 1 / (3 sigma^2), sigma per axis in grid units")
    print(f"{arguments.symbols} symbols and {results[0][1]} data bits per point, loads 2 to 12\n")
    header = "Decoder      " + "".join(f"{snr:>9.1f}" for snr in snrs)
    header += f"   SNR at {arguments.target:.0e}   Loss"
    print(header)
    print("-" * len(header))
    for decoder in decoders:
        name = "unquantized" if decoder == "float" else f"W = {decoder}"
        row = f"{name:<13}" + "".join(f"{rate:>9.2e}" for rate in rates[decoder])
        point = snr_at(arguments.target, snrs, rates[decoder])
        if point is None or reference is None:
            row += f"   {'out of range':>12}"
        else:
            row += f"   {point:>9.2f} dB   {point - reference:+.2f} dB"
        print(row)
    changed = {width: sum(result[3][width] for result in results) for width in widths}
    listing = ", ".join(f"W = {width}: {changed[width]}" for width in widths[:-1])
    print(f"\nDecoded bits that differ from W = {widths[-1]} over all points: {listing}")
    print(f"{elapsed:.0f} s on {arguments.processes} processes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
