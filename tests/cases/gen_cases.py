#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : generates the test vectors from the reference model
# =============================================================================

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import a2a_model as model
from a2a_model import DESTS, SOURCES, ERROR_CAP, ERROR_FULL, ERROR_SHORT, ERROR_NOHDR

BANKS_VALUES = range(3, 7)

# Word widths in bits
META_W   = 32
TILE_W   = 136
EGRESS_W = 144
COUNT_W  = 16
TOTAL_W  = 64
RING_W   = 64
ERROR_W  = 32

# Tile beat fields
TILE_END  = 135
TILE_WAIT = 134
TILE_HEAD = 132
TILE_DEST = 128

# Egress word fields
EGRESS_LAYER = 136
EGRESS_DEST  = 132
EGRESS_SRC   = 130
EGRESS_END   = 0xFF


def error(group, source):
    return 1 << (group + source)


# -----------------------------------------------------------------------------
# Tile beat streams
# -----------------------------------------------------------------------------

class Tile:

    def __init__(self, source, rng):
        self.source = source
        self.rng    = rng
        self.beats  = []
        self.layer  = 0
        self.index  = 0
        self.wait   = False
        self.early  = False

    # A header sent ahead of its layer carries that layer's wait on its second flit.
    def next_layer(self):
        self.layer += 1
        self.index  = 0
        self.wait   = not self.early
        self.early  = False

    def send(self, head, dest, data):
        self.beats.append(model.Beat(head, dest, data, int(self.wait)))
        self.wait = False

    def header_start(self, counts):
        first, _ = model.header_words(counts)
        self.send(1, self.rng.randrange(DESTS), first)

    def header(self, counts, early=False):
        first, second = model.header_words(counts)
        self.send(1, self.rng.randrange(DESTS), first)
        self.wait  = early
        self.early = early
        self.send(1, self.rng.randrange(DESTS), second)

    # Low word {layer, tile, dest, index} makes every flit of a case unique.
    def tokens(self, dests):
        for dest in dests:
            tag = self.layer << 24 | self.source << 20 | dest << 16 | self.index
            self.send(0, dest, self.rng.getrandbits(96) << 32 | tag)
            self.index += 1


# Destination lists

def counts_of(pairs):
    counts = [0] * DESTS
    for dest, count in pairs.items():
        counts[dest] = count
    return counts


def listed(counts):
    return [dest for dest, count in enumerate(counts) for _ in range(count)]


def shuffled(counts, rng, last=None):
    dests = listed(counts)
    rng.shuffle(dests)
    if last is not None:
        dests.remove(last)
        dests.append(last)
    return dests


def interleaved(counts):
    left  = list(counts)
    dests = []
    while any(left):
        for dest in range(DESTS):
            if left[dest]:
                dests.append(dest)
                left[dest] -= 1
    return dests


def random_counts(rng, top):
    return [rng.randrange(top + 1) for _ in range(DESTS)]


def split(total, rng):
    cuts = sorted(rng.randrange(total + 1) for _ in range(DESTS - 1))
    ends = cuts + [total]
    return [end - start for start, end in zip([0] + cuts, ends)]


def uniform(tiles, rng, per_dest):
    counts = [per_dest] * DESTS
    for tile in tiles:
        tile.header(counts)
        tile.tokens(shuffled(counts, rng))


def next_layer(tiles):
    for tile in tiles:
        tile.next_layer()


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def workload(tiles, size, rng):
    uniform(tiles, rng, size // DESTS)
    next_layer(tiles)
    uniform(tiles, rng, size // DESTS)
    return None


def skew(tiles, size, rng):
    unit = size // DESTS
    own  = 11

    # Layer 0: destination 2 hot, tile 3 nearly silent, 7 and 13 empty
    counts = [[0] * DESTS for _ in range(SOURCES)]
    for dest in range(DESTS):
        if dest not in (7, 13):
            counts[0][dest] = 3
            counts[1][dest] = 2
    counts[0][2]   = size // 4
    counts[0][own] = unit
    counts[1][2]   = size // 2
    counts[2][2]   = size // 8
    counts[2][5]   = unit
    counts[2][own] = 1
    counts[3][2]   = 1

    tiles[0].header(counts[0])
    tiles[0].tokens(shuffled(counts[0], rng, last=own))
    tiles[1].header(counts[1])
    tiles[1].tokens(sorted(listed(counts[1]), reverse=True))
    tiles[2].header(counts[2])
    tiles[2].tokens(shuffled(counts[2], rng, last=own))
    tiles[3].header(counts[3])
    tiles[3].tokens(listed(counts[3]))

    # Layer 1: own destination hot, tile 0 nearly silent, tile 2 exactly full
    next_layer(tiles)
    live   = [dest for dest in range(DESTS) if dest not in (0, 4, 9)]
    counts = [[0] * DESTS for _ in range(SOURCES)]
    for dest in live:
        counts[1][dest] = rng.randrange(unit + 1)
        counts[2][dest] = 2
        counts[3][dest] = unit // 2
    counts[0][15]  = 1
    counts[0][own] = 1
    counts[1][own] = 2 * unit
    counts[2][own] = size - 2 * (len(live) - 1)

    # Layer 2: two destinations from every tile, one from tile 2 alone
    following = [[0] * DESTS for _ in range(SOURCES)]
    for source in range(SOURCES):
        following[source][own] = unit * (source + 1)
        following[source][12]  = unit * (SOURCES - source)
    following[0][10] = 3
    following[2][3]  = 5

    tiles[0].header(counts[0])
    tiles[0].tokens([15, own])
    tiles[1].header(counts[1])
    tiles[1].tokens(shuffled(counts[1], rng))
    tiles[2].header(counts[2])
    tiles[2].tokens(shuffled(counts[2], rng, last=own))
    tiles[3].header(counts[3])
    tiles[3].tokens(interleaved(counts[3]))
    tiles[3].header(following[3], early=True)

    next_layer(tiles)
    tiles[0].header(following[0])
    tiles[0].tokens(shuffled(following[0], rng))
    tiles[1].header(following[1])
    tiles[1].tokens(shuffled(following[1], rng, last=own))
    tiles[2].header(following[2])
    tiles[2].tokens(listed(following[2]))
    tiles[3].tokens(shuffled(following[3], rng, last=own))
    return None


def errors(tiles, size, rng):
    unit     = size // DESTS
    expected = []

    # Layer 0: over capacity, full bucket, token before header, token inside header
    over     = [unit] * DESTS
    over[0] += 1
    tiles[0].header(over)
    tiles[0].tokens(shuffled(over, rng))

    full     = counts_of({3: unit, 5: unit, 8: 4})
    sent     = list(full)
    sent[3] += 1
    sent[5] -= 1
    tiles[1].header(full)
    tiles[1].tokens(shuffled(sent, rng))

    plain = [2] * DESTS
    tiles[2].tokens([6, 1, 6])
    tiles[2].header(plain)
    tiles[2].tokens(shuffled(plain, rng))

    mixed = random_counts(rng, 4)
    tiles[3].header_start([7] * DESTS)
    tiles[3].tokens([9])
    tiles[3].header(mixed)
    tiles[3].tokens(shuffled(mixed, rng))

    expected.append(error(ERROR_CAP, 0) | error(ERROR_FULL, 1) | error(ERROR_NOHDR, 2) | error(ERROR_NOHDR, 3))

    # Layer 1: zero total, short fill, flit for an empty bucket, wrapped total
    next_layer(tiles)
    tiles[0].header([0] * DESTS)

    short = counts_of({2: 8, 6: 8, 9: 8, 14: 5})
    early = random_counts(rng, 6)
    tiles[1].header(short)
    tiles[1].tokens(shuffled(counts_of({2: 3, 6: 8, 9: 5, 14: 2}), rng))
    tiles[1].header(early, early=True)

    tiles[2].header(counts_of({4: 6, 10: 3}))
    tiles[2].tokens(shuffled(counts_of({4: 6, 10: 2, 12: 1}), rng))

    # The total 0x10000 truncates to 0 in 16 bits.
    wrapped = counts_of({0: 0xFFFF, 15: 1})
    tail    = random_counts(rng, 3)
    tiles[3].header(wrapped)
    tiles[3].tokens([0, 15, 15, 3, 0])
    tiles[3].header(tail, early=True)

    expected.append(error(ERROR_SHORT, 1) | error(ERROR_FULL, 2) | error(ERROR_CAP, 3) | error(ERROR_SHORT, 3))

    # Layer 2: token before header, exact capacity, two held headers
    next_layer(tiles)
    opening = random_counts(rng, 5)
    tiles[0].tokens([0, 13])
    tiles[0].header(opening)
    tiles[0].tokens(shuffled(opening, rng))

    tiles[1].tokens(shuffled(early, rng))

    exact = split(size, rng)
    tiles[2].header(exact)
    tiles[2].tokens(shuffled(exact, rng))

    tiles[3].tokens(interleaved(tail))

    expected.append(error(ERROR_NOHDR, 0))

    # Layer 3: full bucket then short fill, short fill with no token
    next_layer(tiles)
    closing = [random_counts(rng, 4) for _ in range(SOURCES)]
    tiles[0].header(counts_of({0: 2, 1: 3}))
    tiles[0].tokens([0, 0, 0, 1])
    tiles[0].header(closing[0], early=True)

    for source in (1, 2):
        counts = random_counts(rng, 4)
        tiles[source].header(counts)
        tiles[source].tokens(shuffled(counts, rng))

    tiles[3].header(counts_of({7: 4}))
    tiles[3].header(closing[3], early=True)

    expected.append(error(ERROR_FULL, 0) | error(ERROR_SHORT, 0) | error(ERROR_SHORT, 3))

    # Layer 4: clean
    next_layer(tiles)
    tiles[0].tokens(shuffled(closing[0], rng))
    for source in (1, 2):
        tiles[source].header(closing[source])
        tiles[source].tokens(shuffled(closing[source], rng))
    tiles[3].tokens(shuffled(closing[3], rng))

    expected.append(0)
    return expected


def credits(tiles, size, rng):
    uniform(tiles, rng, 8)
    return None


def small(tiles, size, rng):
    for tile in tiles:
        dests = [rng.randrange(DESTS) for _ in range(3 + tile.source)]
        if tile.source == 0:
            dests.append(7)
        tile.header([dests.count(dest) for dest in range(DESTS)])
        tile.tokens(dests)
    return None


def small2(tiles, size, rng):
    for tile in tiles:
        counts = counts_of({(3 * tile.source + 8) % DESTS: 2, 15 - tile.source: 1 + tile.source})
        tile.header(counts)
        tile.tokens(interleaved(counts))
    return None


CASES = [
    # name       cluster  seed  builder
    ("workload", 5,       1,    workload),
    ("skew",     11,      2,    skew),
    ("errors",   0,       3,    errors),
    ("credits",  3,       4,    credits),
    ("small",    7,       5,    small),
    ("small2",   7,       6,    small2),
]


# -----------------------------------------------------------------------------
# Vector files
# -----------------------------------------------------------------------------

def write_words(path, width, words):
    digits = width // 4
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def tile_words(beats):
    words = []
    for beat in beats:
        words.append(beat.wait << TILE_WAIT | beat.head << TILE_HEAD | beat.dest << TILE_DEST | beat.data)
    words.append(1 << TILE_END)
    return words


def generate(directory, cluster, banks, tiles, expected):
    layers = model.run(cluster, banks, [tile.beats for tile in tiles])

    if expected is not None and [layer.errors for layer in layers] != expected:
        raise model.ModelError(f"{directory}: errors {[layer.errors for layer in layers]} against {expected}")

    egress = []
    for number, layer in enumerate(layers):
        for (dest, source), stream in layer.egress.items():
            for data in stream:
                egress.append(number << EGRESS_LAYER | dest << EGRESS_DEST | source << EGRESS_SRC | data)
    if len(set(egress)) != len(egress):
        raise model.ModelError(f"{directory}: egress flits are not unique")

    counts   = []
    totals   = []
    messages = []
    for layer in layers:
        for source in range(SOURCES):
            counts += layer.counts[source]
        for dest in range(DESTS):
            word  = layer.totals[dest] << 48
            word |= layer.offsets[1][dest] << 32
            word |= layer.offsets[2][dest] << 16
            word |= layer.offsets[3][dest]
            totals.append(word)
        messages += layer.messages

    os.makedirs(directory, exist_ok=True)
    write_words(os.path.join(directory, "meta.hex"), META_W, [cluster, len(layers), len(egress), banks])
    for tile in tiles:
        write_words(os.path.join(directory, f"tile{tile.source}.hex"), TILE_W, tile_words(tile.beats))
    write_words(os.path.join(directory, "egress.hex"), EGRESS_W, egress + [EGRESS_END << EGRESS_LAYER])
    write_words(os.path.join(directory, "counts.hex"), COUNT_W, counts)
    write_words(os.path.join(directory, "totals.hex"), TOTAL_W, totals)
    write_words(os.path.join(directory, "ring.hex"), RING_W, messages)
    write_words(os.path.join(directory, "errors.hex"), ERROR_W, [layer.errors for layer in layers])
    return len(layers), len(egress)


def main():
    for banks in BANKS_VALUES:
        for name, cluster, seed, builder in CASES:
            rng       = random.Random(seed * 100 + banks)
            tiles     = [Tile(source, rng) for source in range(SOURCES)]
            expected  = builder(tiles, model.capacity(banks), rng)
            directory = os.path.join(HERE, f"b{banks}", name)
            layers, flits = generate(directory, cluster, banks, tiles, expected)
            print(f"b{banks}/{name:<9} {layers} layers {flits:6d} egress flits")


if __name__ == "__main__":
    main()
