#!/usr/bin/env python3
# ============================================================================
# gen_erasure_writes.py  Receive-map write vectors for the erasure testbench
# ============================================================================

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import crediton_model as model
import gen_cases

SEED = 5113

# Kind and pair range of each write, in the order in which the testbench
# makes them. The codes are those of the testbench. A write ahead lands
# before its pair is read, a write behind after it, so that it first shows
# in the next symbol, and a race lands in an FFT gap just before or just
# after the read.
KINDS = {"ahead": 0, "behind": 1, "race_before": 2, "race_after": 3}
SCHEDULE = [
    ("ahead",       200, 470),
    ("behind",      8,   160),
    ("race_before", 40,  470),
    ("race_after",  40,  470),
    ("race_before", 40,  470),
    ("race_after",  40,  470),
]


# ============================================================================
# Case files
# ============================================================================

def read_hex(path, bits):
    with open(path) as source:
        values = [int(line, 16) for line in source if line.strip()]
    for value in values:
        if value >> bits:
            sys.exit(f"gen_erasure_writes: {path} holds a value wider than {bits} bits")
    return values


def read_case(folder):
    counts = read_hex(os.path.join(folder, "counts.hex"), 32)
    symbols = counts[0]
    pairs = read_hex(os.path.join(folder, "fft_pairs.hex"), 57)
    if len(pairs) != symbols * model.PAIRS:
        sys.exit(f"gen_erasure_writes: {folder} has {len(pairs)} FFT pairs for {symbols} symbols")
    tones = np.array([model.unpack_tones(pair, 14) for pair in pairs], dtype=np.int64)

    feq_words = read_hex(os.path.join(folder, "feq.hex"), 64)
    feq = np.array([[(word >> (16 * i)) & 0xFFFF for i in range(4)] for word in feq_words], dtype=np.int64)
    feq = model.sign_extend(feq, 16)

    case = argparse.Namespace()
    case.symbols = symbols
    case.fft_tones = tones.reshape(symbols, model.PAIRS, 4)
    case.feq = feq
    case.rxmap = np.array(read_hex(os.path.join(folder, "rxmap.hex"), 32), dtype=np.int64)
    case.rx_words = read_hex(os.path.join(folder, "rx_words.hex"), 33)
    case.rx_words_base = read_hex(os.path.join(folder, "rx_words_base.hex"), 33)
    return case


# ============================================================================
# Decoding
# ============================================================================

def decode(case, symbols, maps, width):
    """Receive words of each listed case symbol, decoded with its own map."""
    result = model.receive(case.fft_tones[symbols], np.asarray(maps), case.feq, width, tone_erasure=True)
    return [gen_cases.symbol_words(result.bits[[row]], result.plan.total[[row]]) for row in range(len(symbols))]


def check_model(case, width):
    every = list(range(case.symbols))
    erased = model.receive(case.fft_tones, case.rxmap, case.feq, width, tone_erasure=True)
    base = model.receive(case.fft_tones, case.rxmap, case.feq, width)
    if gen_cases.symbol_words(erased.bits, erased.plan.total) != case.rx_words:
        sys.exit("gen_erasure_writes: the model's decode with erasure differs from rx_words.hex")
    if gen_cases.symbol_words(base.bits, base.plan.total) != case.rx_words_base:
        sys.exit("gen_erasure_writes: the model's base decode differs from rx_words_base.hex")
    return decode(case, every, [case.rxmap] * case.symbols, width)


# ============================================================================
# Written words
# ============================================================================

LOADS = 0x000F_000F
FLAG_FIRST = 1 << 15
FLAG_SECOND = 1 << 31


def load_options(word):
    """New loads with the same sum, so that the symbol keeps its bit count."""
    load_v = word & 0xF
    load_w = (word >> 16) & 0xF
    options = [(load_w, load_v)]
    for step in (1, -1, 2, -2, 3, -3):
        options.append((load_v + step, load_w - step))
    return [(v, w) for v, w in options if 1 <= v <= 12 and 1 <= w <= 12 and v != load_v]


def new_word(word, loads):
    """New loads, the set spare bits cleared and new gain fields. Erasing a
    tone that carries little noise seldom changes the decode, so a write
    only clears flags, which brings an erased tone's impulse noise back."""
    result = (word & ~(LOADS | FLAG_FIRST | FLAG_SECOND)) | loads[0] | (loads[1] << 16)
    result ^= (0x5A5 << 4) | (0x2D2 << 20)
    return result & 0xFFFF_FFFF


def mixed_words(old, new):
    """Every word that takes the loads and the two spare bits from different
    sides of the write, where those fields differ."""
    fields = [LOADS, FLAG_FIRST, FLAG_SECOND]
    outcomes = {old & sum(fields), new & sum(fields)}
    words = set()
    for choice in range(8):
        word = new & ~sum(fields)
        for index, mask in enumerate(fields):
            word |= (new if choice >> index & 1 else old) & mask
        if word & sum(fields) not in outcomes:
            words.add(word)
    return sorted(words)


def visible_write(case, symbol, pair, width, plain):
    """The written word and its receive words, if the write shows and every
    mix of old and new fields differs from both outcomes."""
    old = int(case.rxmap[pair])
    for loads in load_options(old):
        new = new_word(old, loads)
        maps = []
        for word in [new] + mixed_words(old, new):
            changed = case.rxmap.copy()
            changed[pair] = word
            maps.append(changed)
        words = decode(case, [symbol] * len(maps), maps, width)
        if len(words[0]) != len(plain[symbol]) or words[0] == plain[symbol]:
            continue
        if all(mix != plain[symbol] and mix != words[0] for mix in words[1:]):
            return new, words[0]
    return None


def pick_write(case, rng, low, high, taken, width, plain):
    load_v = case.rxmap & 0xF
    load_w = (case.rxmap >> 16) & 0xF
    flags = case.rxmap & (FLAG_FIRST | FLAG_SECOND)
    pairs = [p for p in range(low, high + 1)
             if p not in taken and flags[p] != 0 and 1 <= load_v[p] <= 12 and 1 <= load_w[p] <= 12]
    for symbol in rng.permutation(case.symbols):
        symbol = int(symbol)
        order = [int(pair) for pair in rng.permutation(pairs)]

        # only pairs whose cleared flags alone change the decode can pass
        maps = []
        for pair in order:
            changed = case.rxmap.copy()
            changed[pair] &= ~(FLAG_FIRST | FLAG_SECOND)
            maps.append(changed)
        unflagged = decode(case, [symbol] * len(maps), maps, width)

        for pair, words in zip(order, unflagged):
            if words == plain[symbol]:
                continue
            found = visible_write(case, symbol, pair, width, plain)
            if found:
                return symbol, pair, found[0], found[1]
    sys.exit(f"gen_erasure_writes: no write to pairs {low}..{high} shows every mix of old and new fields")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Receive-map write vectors for the erasure testbench")
    parser.add_argument("--case", default="tests/cases/erasure", help="folder of the erasure case")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--metric-width", type=int, default=model.DEFAULT_WIDTH,
                        help="METRIC_WIDTH of the decoder, 8 to 12")
    arguments = parser.parse_args()

    case = read_case(arguments.case)
    plain = check_model(case, arguments.metric_width)
    rng = np.random.default_rng(SEED)

    writes = []
    variant_words = []
    taken = set()
    for kind, low, high in SCHEDULE:
        symbol, pair, word, words = pick_write(case, rng, low, high, taken, arguments.metric_width, plain)
        taken.add(pair)
        writes.append((KINDS[kind] << 56) | (symbol << 48) | (pair << 32) | word)
        variant_words.extend(words)
        changed = sum(a != b for a, b in zip(words, plain[symbol]))
        print(f"{kind:<11} symbol {symbol}  pair {pair:3d}  word {int(case.rxmap[pair]):08x} -> {word:08x}  "
              f"{changed} of {len(words)} receive words change")

    os.makedirs(arguments.out, exist_ok=True)
    gen_cases.write_hex(os.path.join(arguments.out, "writes.hex"), writes, 64)
    gen_cases.write_hex(os.path.join(arguments.out, "variant_words.hex"), variant_words, 33)
    return 0


if __name__ == "__main__":
    sys.exit(main())
