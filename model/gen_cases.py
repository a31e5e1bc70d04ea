#!/usr/bin/env python3
# ============================================================================
# gen_cases.py  Testbench vectors from the Crediton-TCM model
# ============================================================================

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import crediton_model as model

SEED = 20479


# ============================================================================
# Tone maps, gains and channel
# ============================================================================

def largest_coordinate(load):
    x_lo, x_hi, y_lo, y_hi = model.axis_ranges(load)
    return np.maximum(x_hi, y_hi)


def gain_ceiling(load):
    """Largest gain that keeps every point of the load inside 12 bits."""
    return 16379 // largest_coordinate(load)


def fitting_gains(rng, load, low, high):
    ceiling = np.minimum(gain_ceiling(load), high)
    return low + (rng.random(load.shape) * (ceiling - low + 1)).astype(np.int64)


def random_channel(rng, gains):
    # Keep g |H| above 256 so that the FEQ coefficient 2^23 / (g H) fits in
    # 16 signed bits.
    smallest = np.maximum(1.05, 270.0 / np.maximum(gains, 1))
    magnitude = smallest + rng.random(gains.shape) * (2.0 - smallest)
    phase = rng.random(gains.shape) * 2 * np.pi
    return magnitude * np.exp(1j * phase)


def feq_for_channel(channel, gains):
    inverse = (1 << 23) / (gains * channel)
    coefficients = np.stack([np.round(inverse.real), np.round(inverse.imag)], axis=-1)
    assert np.abs(coefficients).max() <= 32767
    return coefficients.reshape(model.PAIRS, 4).astype(np.int64)


def quantize_fft(values):
    values = np.round(values)
    return np.clip(values, -8192, 8191).astype(np.int64)


def through_channel(tones, channel, gains, error):
    """tones (S, 512, 4) from the IFFT port, error (S, 512, 2) complex in grid units."""
    sent = tones[..., 0::2] + 1j * tones[..., 1::2]
    received = channel * (sent + gains / 8.0 * error)
    return np.stack([quantize_fft(received.real), quantize_fft(received.imag)], axis=-1).reshape(tones.shape)


def gaussian_error(rng, shape, sigma):
    return sigma * (rng.standard_normal(shape) + 1j * rng.standard_normal(shape))


def corner_pushes(rng, points, loads, share, distance):
    """Moves chosen cross points towards a corner point of the same coset."""
    push = np.zeros(points.shape[:-1] + (2,), dtype=complex)
    for tone in range(2):
        point_i = points[..., 2 * tone]
        point_q = points[..., 2 * tone + 1]
        load = loads[tone]
        x_lo, x_hi, _, _ = model.axis_ranges(load)
        chosen = rng.random(point_i.shape) < share
        for step_i, step_q in ((4, 0), (-4, 0), (0, 4), (0, -4)):
            target_i = point_i + step_i
            target_q = point_q + step_q
            inside = (np.abs(target_i) <= x_hi) & (np.abs(target_q) <= x_hi)
            hit = chosen & inside & model.is_corner(target_i, target_q, load) & (push[..., tone] == 0)
            push[..., tone] = np.where(hit, distance * (step_i + 1j * step_q) / 4, push[..., tone])
    return push


def place_symbol_end(load_v, load_w, pairs, offset, changeable):
    """Moves first-tone loads of the changeable pairs, within 1 to 12, until the
    data bits of the first `pairs` pairs end `offset` bits into a framer word."""
    for pair in changeable:
        x, y, _ = model.effective_loads(load_v, load_w)
        total = int(model.data_bits_per_pair(x[0], y[0])[:pairs].sum())
        shift = (offset - total) % 32
        if shift == 0:
            return
        if shift > 16:
            shift -= 32
        load_v[pair] = np.clip(load_v[pair] + shift, 1, model.MAX_LOAD)
    x, y, _ = model.effective_loads(load_v, load_w)
    total = int(model.data_bits_per_pair(x[0], y[0])[:pairs].sum())
    assert total % 32 == offset, "no load change places the symbol end"


def software_map(rng, load_v, load_w, spare_v=0, spare_w=0):
    """Receive map with the same loads and gain fields that the datapath ignores."""
    junk = rng.integers(0, 2048, size=(2, model.PAIRS))
    return model.pack_tone_map(load_v, junk[0], load_w, junk[1], spare_v, spare_w)


# ============================================================================
# Cases
# ============================================================================

class Case:

    def __init__(self, name, symbols, summary):
        self.name = name
        self.symbols = symbols
        self.summary = summary
        self.corners = 0
        self.tone_erasure = False


def transmit_case(case, rng, txmap):
    load_v, _, load_w, _ = model.unpack_tone_map(txmap)
    x, y, _ = model.effective_loads(load_v, load_w)
    plan = model.BitPlan(np.repeat(x, case.symbols, 0), np.repeat(y, case.symbols, 0))
    case.txmap = txmap
    case.tx_bits = model.random_bits(rng, plan.total)
    case.sent = model.transmit(case.tx_bits, txmap)


def channel_case(case, rng, sigma, gains, push=None):
    channel = random_channel(rng, gains)
    error = gaussian_error(rng, case.sent.tones.shape[:-1] + (2,), sigma)
    if push is not None:
        error = error + push
    case.fft_tones = through_channel(case.sent.tones, channel, gains, error)
    case.feq = feq_for_channel(channel, gains)


def random_case(rng):
    case = Case("random", 4, "Random loads 1 to 12 with one-bit tones, (1,1) pairs and one-bit "
                "tones in pairs 510 and 511, gains 200 to 400, four tones driven into saturation")
    load_v = rng.integers(1, 13, size=model.PAIRS)
    load_w = rng.integers(1, 13, size=model.PAIRS)
    single = rng.choice(model.BODY_PAIRS, size=24, replace=False)
    load_v[single[:8]] = 1
    load_w[single[8:16]] = 1
    load_v[single[16:]] = 1
    load_w[single[16:]] = 1
    load_v[510], load_w[510] = 1, rng.integers(2, 13)
    load_v[511], load_w[511] = rng.integers(2, 13), 1

    loads = np.stack([load_v, load_w], axis=-1)
    gains = rng.integers(200, 401, size=loads.shape)
    saturating = gains > gain_ceiling(loads)
    keep = np.zeros(saturating.size, dtype=bool)
    keep[rng.choice(np.flatnonzero(saturating), size=4, replace=False)] = True
    keep = keep.reshape(saturating.shape)
    gains = np.where(saturating & ~keep, fitting_gains(rng, loads, 200, 400), gains)
    spare = rng.integers(0, 2, size=loads.shape)

    txmap = model.pack_tone_map(load_v, gains[:, 0], load_w, gains[:, 1], spare[:, 0], spare[:, 1])
    transmit_case(case, rng, txmap)
    channel_case(case, rng, 0.28, gains)
    case.rxmap = software_map(rng, load_v, load_w)
    return case


def loads_case(rng):
    case = Case("loads", 2, "Every pair of loads 1 to 12 at least three times, noise pushing "
                "cross points into corner blocks.  The 10 data bits of pair 511 cross a word "
                "boundary")
    combinations = np.array([(x, y) for x in range(1, 13) for y in range(1, 13)])
    extra = combinations[rng.integers(0, len(combinations), model.BODY_PAIRS - 3 * len(combinations))]
    body = np.concatenate([combinations, combinations, combinations, extra])
    order = rng.permutation(model.BODY_PAIRS)
    body = body[order]
    load_v = np.concatenate([body[:, 0], [1, 11]])
    load_w = np.concatenate([body[:, 1], [12, 2]])

    # Pair 511 starts 27 bits into a word, so its 10 bits end in the next
    # word. Only pairs beyond the three rounds of combinations are changed.
    place_symbol_end(load_v, load_w, model.PAIRS - 1, 27, np.flatnonzero(order >= 3 * len(combinations)))

    loads = np.stack([load_v, load_w], axis=-1)
    gains = fitting_gains(rng, loads, 200, 400)
    txmap = model.pack_tone_map(load_v, gains[:, 0], load_w, gains[:, 1])
    transmit_case(case, rng, txmap)

    spaced = (np.arange(model.PAIRS) % 2 == 0)[None, :, None]
    push = corner_pushes(rng, case.sent.points, (case.sent.x, case.sent.y), 1.0, 2.5) * spaced
    channel_case(case, rng, 0.2, gains, push)
    case.rxmap = software_map(rng, load_v, load_w)
    return case


def invalid_case(rng):
    case = Case("invalid", 2, "Loads 0, 13, 14 and 15 and (1,1) in pairs 510 and 511 in both maps.  "
                "Pairs 510 and 511 carry no data bits and pair 509 fills the final word exactly")
    load_v = rng.integers(1, 13, size=model.PAIRS)
    load_w = rng.integers(1, 13, size=model.PAIRS)
    for loads in (load_v, load_w):
        wrong = rng.choice(model.BODY_PAIRS, size=64, replace=False)
        loads[wrong] = np.resize([0, 13, 14, 15], 64)
    load_v[510], load_w[510] = 1, 1
    load_v[511], load_w[511] = 0, 0

    # Pairs 510 and 511 carry no data bits, and the data bits of pair 509
    # fill the final word of the symbol exactly.
    valid = (load_v[:model.BODY_PAIRS] >= 1) & (load_v[:model.BODY_PAIRS] <= model.MAX_LOAD) \
        & (load_w[:model.BODY_PAIRS] >= 1) & (load_w[:model.BODY_PAIRS] <= model.MAX_LOAD)
    place_symbol_end(load_v, load_w, model.BODY_PAIRS, 0, np.flatnonzero(valid))

    x, y, _ = model.effective_loads(load_v, load_w)
    loads = np.stack([x[0], y[0]], axis=-1)
    gains = fitting_gains(rng, loads, 200, 400)
    txmap = model.pack_tone_map(load_v, gains[:, 0], load_w, gains[:, 1])
    transmit_case(case, rng, txmap)
    channel_case(case, rng, 0.25, gains)
    case.rxmap = software_map(rng, load_v, load_w)
    return case


def workload_case(rng):
    case = Case("workload", 8, "Loads 9 to 12 on every tone, low noise")
    load_v = rng.integers(9, 13, size=model.PAIRS)
    load_w = rng.integers(9, 13, size=model.PAIRS)
    loads = np.stack([load_v, load_w], axis=-1)
    gains = fitting_gains(rng, loads, 200, 400)
    txmap = model.pack_tone_map(load_v, gains[:, 0], load_w, gains[:, 1])
    transmit_case(case, rng, txmap)
    channel_case(case, rng, 0.18, gains)
    case.rxmap = software_map(rng, load_v, load_w)
    return case


def maxdist_case(rng):
    case = Case("maxdist", 2, "Receive tones at full scale, beyond every subset, in every pair of "
                "symbol 0 and in a random half of the pairs of symbol 1, the rest exactly on the "
                "transmitted points.  Transmit gains cover 0 to 2047.  Pair 510 fills the final "
                "word exactly and pair 511 carries no data bits")
    load_v = rng.integers(1, 13, size=model.PAIRS)
    load_w = rng.integers(1, 13, size=model.PAIRS)
    load_v[510], load_w[510] = 2, 3
    load_v[511], load_w[511] = 2, 1

    # The two data bits of pair 510 fill the final word exactly, and pair
    # 511 carries none.
    place_symbol_end(load_v, load_w, model.PAIRS - 1, 0, np.arange(model.BODY_PAIRS))
    gains = rng.integers(0, 2048, size=(model.PAIRS, 2))
    txmap = model.pack_tone_map(load_v, gains[:, 0], load_w, gains[:, 1])
    transmit_case(case, rng, txmap)

    # FEQ of 2^14 times a quarter turn: four times the wanted point on the
    # FFT port comes out exact, and full scale comes out saturated.
    turn = 1j ** rng.integers(0, 4, size=(model.PAIRS, 2))
    coefficient = 16384 * turn
    case.feq = np.stack([coefficient.real, coefficient.imag], axis=-1).reshape(model.PAIRS, 4)
    case.feq = np.round(case.feq).astype(np.int64)

    signs = rng.integers(0, 2, size=(2, model.PAIRS, 4))
    far = np.where(signs == 1, 8191, -8192)
    point = 16 * case.sent.points[1]
    exact = (point[:, 0::2] + 1j * point[:, 1::2]) * 4 / turn
    exact = np.stack([np.round(exact.real), np.round(exact.imag)], axis=-1).reshape(model.PAIRS, 4)
    mixed = np.where(rng.integers(0, 2, size=(model.PAIRS, 1)) == 1, far[1], exact)
    case.fft_tones = np.stack([far[0], mixed]).astype(np.int64)
    case.rxmap = software_map(rng, load_v, load_w)
    return case


def erasure_case(rng):
    case = Case("erasure", 4, "Tone-erasure revision.  Random loads 1 to 12 with one-bit tones and a "
                "(1,1) pair.  About one tone in sixteen is erased, and so are the first tone of pair 0, "
                "the second tone of pair 510, both tones of pair 511, of the (1,1) pair and of pairs "
                "200 to 205, and one-bit tones in both places.  The erased tones carry impulse noise "
                "of 2 grid units rms and the others noise of 0.2")
    case.tone_erasure = True
    load_v = rng.integers(1, 13, size=model.PAIRS)
    load_w = rng.integers(1, 13, size=model.PAIRS)
    single = rng.choice(model.BODY_PAIRS, size=25, replace=False)
    load_v[single[:12]] = 1
    load_w[single[12:24]] = 1
    load_v[single[24]], load_w[single[24]] = 1, 1
    load_v[510], load_w[510] = 1, rng.integers(2, 13)
    load_v[511], load_w[511] = rng.integers(2, 13), 1

    erased = rng.random((model.PAIRS, 2)) < 1 / 16
    erased[0, 0] = True
    erased[510, 1] = True
    erased[511] = True
    erased[single[24]] = True
    erased[200:206] = True
    erased[single[:4], 0] = True
    erased[single[12:16], 1] = True

    loads = np.stack([load_v, load_w], axis=-1)
    gains = fitting_gains(rng, loads, 200, 400)
    spare = rng.integers(0, 2, size=loads.shape)
    txmap = model.pack_tone_map(load_v, gains[:, 0], load_w, gains[:, 1], spare[:, 0], spare[:, 1])
    transmit_case(case, rng, txmap)

    impulse = gaussian_error(rng, case.sent.tones.shape[:-1] + (2,), 2.0) * erased
    channel_case(case, rng, 0.2, gains, impulse)
    case.rxmap = software_map(rng, load_v, load_w, erased[:, 0], erased[:, 1])
    return case


CASES = [random_case, maxdist_case, loads_case, invalid_case, workload_case, erasure_case]


# ============================================================================
# Output
# ============================================================================

def write_hex(path, values, bits):
    digits = (bits + 3) // 4
    with open(path, "w") as out:
        for value in values:
            out.write(f"{int(value):0{digits}x}\n")


def symbol_words(bits, totals):
    words = []
    for symbol, total in enumerate(totals):
        packed = model.pack_words(bits[symbol], total)
        words.extend(word | ((i == len(packed) - 1) << 32) for i, word in enumerate(packed))
    return words


def decode_case(case, width):
    case.got = model.receive(case.fft_tones, case.rxmap, case.feq, width, case.tone_erasure)
    if case.tone_erasure:
        case.base = model.receive(case.fft_tones, case.rxmap, case.feq, width)
        total = case.tx_bits.shape[1]
        case.base_errors = int((case.base.bits[:, :total] != case.tx_bits).sum())
    points = case.got.points
    case.corners = int(model.is_corner(points[..., 0], points[..., 1], case.got.x).sum()
                       + model.is_corner(points[..., 2], points[..., 3], case.got.y).sum())
    if case.name == "maxdist":
        case.errors = None
    else:
        total = case.tx_bits.shape[1]
        case.errors = int((case.got.bits[:, :total] != case.tx_bits).sum())


def write_case(case, folder):
    os.makedirs(folder, exist_ok=True)
    sent = case.sent
    got = case.got

    tx_words = symbol_words(case.tx_bits, sent.plan.total)
    rx_words = symbol_words(got.bits, got.plan.total)
    status = int(sent.map_invalid.any()) | (int(got.map_invalid.any()) << 1)
    write_hex(os.path.join(folder, "counts.hex"), [case.symbols, len(tx_words), len(rx_words), status], 32)

    write_hex(os.path.join(folder, "txmap.hex"), case.txmap, 32)
    write_hex(os.path.join(folder, "rxmap.hex"), case.rxmap, 32)
    write_hex(os.path.join(folder, "feq.hex"), model.pack_feq(case.feq), 64)
    write_hex(os.path.join(folder, "tx_words.hex"), tx_words, 33)
    write_hex(os.path.join(folder, "rx_words.hex"), rx_words, 33)
    if case.tone_erasure:
        base_words = symbol_words(case.base.bits, case.base.plan.total)
        write_hex(os.path.join(folder, "rx_words_base.hex"), base_words, 33)

    last_pair = np.arange(model.PAIRS) == model.PAIRS - 1
    ifft = [model.pack_tones(pair, 12) | (int(last) << 48)
            for symbol in sent.tones for pair, last in zip(symbol, last_pair)]
    fft = [model.pack_tones(pair, 14) | (int(last) << 56)
           for symbol in case.fft_tones for pair, last in zip(symbol, last_pair)]
    write_hex(os.path.join(folder, "ifft_pairs.hex"), ifft, 49)
    write_hex(os.path.join(folder, "fft_pairs.hex"), fft, 57)

    last_words = []
    base = 0
    for symbol in range(case.symbols):
        last = got.plan.last[symbol]
        last_words.extend(np.where(last < 0, 0xFFFF, base + last // 32))
        base += (int(got.plan.total[symbol]) + 31) // 32
    write_hex(os.path.join(folder, "rx_last_word.hex"), last_words, 16)

    case.tx_words = len(tx_words)
    case.rx_words = len(rx_words)
    case.status = status


# ============================================================================
# README
# ============================================================================

README = """\
.. ============================================================================
.. README.rst  Crediton-TCM testbench vectors
.. ============================================================================

==============================
Crediton-TCM Testbench Vectors
==============================

1 Origin
========

Every file in this folder, this one included, is generated by
``model/gen_cases.py`` from the reference model ``model/crediton_model.py``,
with the command below, the fixed seed {seed} and ``METRIC_WIDTH`` = {width}.
The files are not edited by hand.  The receive words depend on the metric
width, so the files are generated again whenever the width changes.

.. code-block:: text

   python3 model/gen_cases.py --out tests/cases --metric-width {width}

The erasure case is for the tone-erasure and metal revisions (Crediton-TCM
Specification, sections 13 and 14), and the model decodes it with
``tone_erasure`` set.  Every other case is for every revision.

2 Files
=======

Each case is a folder holding the files below.  A file holds one hexadecimal
value per line in lower case, zero-padded to the width, with no comments and
no address markers, so it is read with ``$readmemh``.  ``S`` is the number of
symbols of the case.

.. table:: Files of a case

   ======================  ==============  ====  ==========================================
   File                    Lines           Bits  Content
   ======================  ==============  ====  ==========================================
   ``counts.hex``          4               32    ``S``, transmit words, receive words and
                                                 expected ``STATUS`` bits 3:0
   ``txmap.hex``           512             32    transmit tone map, word ``p`` on line ``p``
   ``rxmap.hex``           512             32    receive tone map
   ``feq.hex``             512             64    FEQ coefficients
   ``tx_words.hex``        transmit words  33    framer transmit words, bit 32 is
                                                 ``frm_tx_last``
   ``ifft_pairs.hex``      512 per symbol  49    expected IFFT pairs, bit 48 is
                                                 ``ifft_last``
   ``fft_pairs.hex``       512 per symbol  57    FFT input pairs, bit 56 is ``fft_last``
   ``rx_words.hex``        receive words   33    expected framer receive words, bit 32 is
                                                 ``frm_rx_last``
   ``rx_last_word.hex``    512 per symbol  16    receive word holding the last data bit of
                                                 each received pair
   ``rx_words_base.hex``   receive words   33    erasure case only, the framer receive
                                                 words of the base revision
   ======================  ==============  ====  ==========================================

The expected ``STATUS`` bits are the two map-invalid bits and the two
last-error bits after the whole case, with the last flags driven as the files
give them.  ``RX_STALLED`` (bit 4, metal revision) depends on the timing of
the testbench's streams, not on the case, and is not given.  In
``rx_last_word.hex`` words are counted from 0 over all symbols of the case,
and ``ffff`` marks a pair that carries no data bits.

The transmit and receive streams of a case are independent.  Except in the
maxdist case, the FFT input is the model's transmit output for the same
symbols, passed through a channel with a complex gain per tone (magnitude
1.05 to 2, random phase), Gaussian noise and rounding to 14 bits, and the FEQ
coefficients are the inverse of that channel and of the tone's fine gain.  The expected receive words are the
model's decode of the FFT input, not the transmitted data, so they keep any
decoding errors.  The gain fields of the receive map are filled with random
values, which the datapath ignores.  The spare bits of the transmit map are
random in the random and erasure cases.  Those of the receive map mark the
erased tones in the erasure case and are 0 in the others.  The base revision
ignores them, so for the erasure case it must give ``rx_words_base.hex``
instead of ``rx_words.hex``, and every other file holds for every revision.

3 Cases
=======

The table below gives the cases and the figures of this generation.  Bit
errors count the decoded bits that differ from the transmitted data, and
corner hits count re-sliced points that fall in a corner block of a cross.

.. table:: Cases

   ==========  =====  ========  ========  ======  ==========  =======
   Case        S      Tx words  Rx words  STATUS  Bit errors  Corners
   ==========  =====  ========  ========  ======  ==========  =======
{rows}
   ==========  =====  ========  ========  ======  ==========  =======

{descriptions}
"""


def write_readme(cases, folder, width):
    rows = []
    descriptions = []
    for case in cases:
        errors = "n/a" if case.errors is None else str(case.errors)
        status = f"0x{case.status:x}"
        rows.append(f"   {case.name:<10}  {case.symbols:<5}  {case.tx_words:<8}  {case.rx_words:<8}"
                    f"  {status:<6}  {errors:<10}  {case.corners}")
        summary = case.summary
        if case.tone_erasure:
            summary += (f".  The base revision decodes the same input with {case.base_errors} bit "
                        f"errors, which ``rx_words_base.hex`` keeps")
        descriptions.append(f"``{case.name}``\n   {summary}.\n")
    text = README.format(seed=SEED, width=width, rows="\n".join(rows),
                         descriptions="\n".join(descriptions).rstrip() + "\n")
    with open(os.path.join(folder, "README.rst"), "w") as out:
        out.write(text)


def main():
    parser = argparse.ArgumentParser(description="Generate the Crediton-TCM testbench vectors")
    parser.add_argument("--out", default="tests/cases", help="output folder")
    parser.add_argument("--metric-width", type=int, default=model.DEFAULT_WIDTH,
                        help="METRIC_WIDTH of the decoder, 8 to 12")
    arguments = parser.parse_args()
    if not model.MIN_WIDTH <= arguments.metric_width <= model.MAX_WIDTH:
        parser.error(f"--metric-width must be {model.MIN_WIDTH} to {model.MAX_WIDTH}")

    cases = []
    for index, build in enumerate(CASES):
        rng = np.random.default_rng([SEED, index])
        case = build(rng)
        decode_case(case, arguments.metric_width)
        write_case(case, os.path.join(arguments.out, case.name))
        errors = "n/a" if case.errors is None else case.errors
        print(f"{case.name:<10} symbols {case.symbols}  tx words {case.tx_words:<5} "
              f"rx words {case.rx_words:<5} status {case.status:x}  bit errors {errors}  "
              f"corners {case.corners}")
        cases.append(case)

    write_readme(cases, arguments.out, arguments.metric_width)
    return 0


if __name__ == "__main__":
    sys.exit(main())
