# =============================================================================
# a2a_model.py : transaction model of the Dobelet-A2A layers
# =============================================================================

from collections import namedtuple

# Sizes
SOURCES = 4
DESTS   = 16
ROWS    = 256
COUNT_W = 16

# ERROR bit groups, one bit per source
ERROR_CAP   = 0
ERROR_FULL  = 4
ERROR_SHORT = 8
ERROR_NOHDR = 12

# Ring message fields
MESSAGE_DEST  = 60
MESSAGE_SRC   = 56
MESSAGE_LAYER = 55
MESSAGE_TOTAL = 39
MESSAGE_OFF1  = 26
MESSAGE_OFF2  = 13
MESSAGE_OFF3  = 0

Beat  = namedtuple("Beat", "head dest data wait")
Layer = namedtuple("Layer", "counts bases totals offsets messages errors egress")


class ModelError(Exception):
    pass


def capacity(banks):
    return banks * ROWS


# -----------------------------------------------------------------------------
# Header, bases and slots
# -----------------------------------------------------------------------------

def header_words(counts):
    words = [0, 0]
    for dest, count in enumerate(counts):
        if not 0 <= count < 1 << COUNT_W:
            raise ModelError(f"count {count} of destination {dest} does not fit 16 bits")
        words[dest // 8] |= count << (COUNT_W * (dest % 8))
    return words


def header_counts(words):
    mask = (1 << COUNT_W) - 1
    return [(words[dest // 8] >> (COUNT_W * (dest % 8))) & mask for dest in range(DESTS)]


def prefix_bases(counts):
    bases   = []
    running = 0
    for count in counts:
        bases.append(running)
        running += count
    return bases


def slot_place(slot, banks):
    bank = slot % banks
    row  = slot // banks
    return bank, row


# -----------------------------------------------------------------------------
# Bucket partition of one source
# -----------------------------------------------------------------------------

class Bucket:

    def __init__(self, source, banks):
        self.source   = source
        self.banks    = banks
        self.memory   = [[None] * ROWS for _ in range(banks)]
        self.position = 0
        self.waits    = 0
        self.counts   = [0] * DESTS
        self.bases    = [0] * DESTS
        self.written  = [0] * DESTS

    def flag(self, group, layer):
        # An error of layer n > 0 must come after the tile's n-th wait beat.
        # Earlier, it could be set before ERROR of layer n-1 is checked and cleared.
        if layer > 0 and self.waits < layer:
            raise ModelError(f"tile {self.source} sets an error of layer {layer} before its wait beat")
        return 1 << (group + self.source)

    def open(self, words, layer):
        counts = header_counts(words)
        total  = sum(counts)
        over   = total > capacity(self.banks)
        errors = 0

        if over:
            errors = self.flag(ERROR_CAP, layer)
            counts = [0] * DESTS

        self.counts  = counts
        self.bases   = prefix_bases(counts)
        self.written = [0] * DESTS
        return total, over, errors

    def fill(self, beats, layer):
        errors   = 0
        first    = None
        total    = None
        over     = False
        accepted = 0

        while total is None or accepted < total:
            if self.position == len(beats):
                raise ModelError(f"tile {self.source} ends inside the fill of layer {layer}")
            beat = beats[self.position]

            # The k-th wait beat of a tile is held until k layers have drained.
            if beat.wait and self.waits >= layer:
                raise ModelError(f"tile {self.source} waits for a drain that its fill of layer {layer} blocks")

            # Short fill, header left for the next layer
            if beat.head and total is not None:
                errors |= self.flag(ERROR_SHORT, layer)
                break

            self.position += 1
            self.waits    += beat.wait

            # Header flits
            if beat.head and first is None:
                first = beat.data
            elif beat.head:
                total, over, header_errors = self.open([first, beat.data], layer)
                errors |= header_errors

            # Token with no open fill
            elif total is None:
                errors |= self.flag(ERROR_NOHDR, layer)
                first   = None

            # Token
            else:
                accepted += 1
                dest      = beat.dest
                if self.written[dest] < self.counts[dest]:
                    bank, row = slot_place(self.bases[dest] + self.written[dest], self.banks)
                    self.memory[bank][row] = beat.data
                    self.written[dest]    += 1
                elif not over:
                    errors |= self.flag(ERROR_FULL, layer)

        return errors

    def read(self, dest):
        stream = []
        for index in range(self.written[dest]):
            bank, row = slot_place(self.bases[dest] + index, self.banks)
            stream.append(self.memory[bank][row])
        return stream


# -----------------------------------------------------------------------------
# Count exchange and drain
# -----------------------------------------------------------------------------

def exchange(counts):
    totals  = []
    offsets = [[0] * DESTS for _ in range(SOURCES)]
    for dest in range(DESTS):
        running = 0
        for source in range(SOURCES):
            offsets[source][dest] = running
            running += counts[source][dest]
        totals.append(running)
    return totals, offsets


def ring_message(dest, source, layer, total, offsets):
    message  = dest << MESSAGE_DEST
    message |= source << MESSAGE_SRC
    message |= (layer & 1) << MESSAGE_LAYER
    message |= total << MESSAGE_TOTAL
    message |= offsets[1] << MESSAGE_OFF1
    message |= offsets[2] << MESSAGE_OFF2
    message |= offsets[3] << MESSAGE_OFF3
    return message


def ring_messages(cluster, layer, totals, offsets):
    messages = []
    for step in range(1, DESTS):
        dest = (cluster + step) % DESTS
        column = [offsets[source][dest] for source in range(SOURCES)]
        messages.append(ring_message(dest, cluster, layer, totals[dest], column))
    return messages


def drain_order(cluster):
    return [(cluster + step) % DESTS for step in range(DESTS)]


# -----------------------------------------------------------------------------
# Layers from reset
# -----------------------------------------------------------------------------

def run(cluster, banks, streams):
    buckets = [Bucket(source, banks) for source in range(SOURCES)]
    layers  = []

    while any(bucket.position < len(beats) for bucket, beats in zip(buckets, streams)):
        layer  = len(layers)
        errors = 0
        for bucket, beats in zip(buckets, streams):
            errors |= bucket.fill(beats, layer)

        counts          = [list(bucket.written) for bucket in buckets]
        bases           = [list(bucket.bases) for bucket in buckets]
        totals, offsets = exchange(counts)
        messages        = ring_messages(cluster, layer, totals, offsets)

        egress = {}
        for dest in drain_order(cluster):
            for bucket in buckets:
                egress[dest, bucket.source] = bucket.read(dest)

        layers.append(Layer(counts, bases, totals, offsets, messages, errors, egress))

    return layers
