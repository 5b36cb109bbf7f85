# =============================================================================
# test_model.py : hand-worked checks of the reference model
# =============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import a2a_model as model
from a2a_model import Beat

TESTS = []


def test(function):
    TESTS.append(function)
    return function


# Beat builders

def header(counts, wait=0):
    first, second = model.header_words(counts)
    return [Beat(1, 0, first, wait), Beat(1, 0, second, 0)]


def held_header(counts):
    first, second = model.header_words(counts)
    return [Beat(1, 0, first, 0), Beat(1, 0, second, 1)]


def token(dest, data, wait=0):
    return Beat(0, dest, data, wait)


def counts_of(pairs):
    counts = [0] * model.DESTS
    for dest, count in pairs.items():
        counts[dest] = count
    return counts


def idle_tiles(layers=1):
    streams = []
    for _ in range(model.SOURCES - 1):
        beats = []
        for layer in range(layers):
            beats += header([0] * model.DESTS, wait=int(layer > 0))
        streams.append(beats)
    return streams


# -----------------------------------------------------------------------------
# Header and bases
# -----------------------------------------------------------------------------

@test
def header_layout():
    first, second = model.header_words(list(range(1, 17)))
    assert first  == 0x0008_0007_0006_0005_0004_0003_0002_0001
    assert second == 0x0010_000F_000E_000D_000C_000B_000A_0009


@test
def bases_are_exclusive_prefix_sum():
    counts = counts_of({0: 3, 2: 5, 3: 1, 15: 7})
    bases  = model.prefix_bases(counts)
    assert bases[:5] == [0, 3, 3, 8, 9]
    assert bases[15] == 9


@test
def slot_to_bank_and_row():
    assert model.slot_place(9, 4)    == (1, 2)
    assert model.slot_place(9, 3)    == (0, 3)
    assert model.slot_place(1279, 5) == (4, 255)


# -----------------------------------------------------------------------------
# Fill outcomes
# -----------------------------------------------------------------------------

@test
def short_fill_keeps_header_bases():
    counts = counts_of({0: 4, 1: 4, 2: 4})
    beats  = header(counts)
    beats += [token(0, 0xA0), token(1, 0xB0), token(1, 0xB1), token(0, 0xA1)]
    beats += [token(1, 0xB2), token(1, 0xB3), token(2, 0xC0)]
    beats += held_header(counts_of({5: 1})) + [token(5, 0xD0)]

    layers = model.run(0, 4, [beats] + idle_tiles(2))
    short  = layers[0]
    assert short.errors           == 1 << model.ERROR_SHORT
    assert short.counts[0][:3]    == [2, 4, 1]
    assert short.bases[0][:4]     == [0, 4, 8, 12]
    assert short.egress[1, 0]     == [0xB0, 0xB1, 0xB2, 0xB3]
    assert short.egress[2, 0]     == [0xC0]
    assert layers[1].egress[5, 0] == [0xD0]
    assert layers[1].errors       == 0


@test
def full_bucket_closes_on_total():
    counts = counts_of({3: 2, 5: 2})
    beats  = header(counts) + [token(3, 1), token(3, 2), token(3, 3), token(5, 4)]
    beats += [token(7, 5, wait=1)] + header([0] * 16)

    layers = model.run(0, 4, [beats] + idle_tiles(2))
    assert layers[0].errors       == 1 << model.ERROR_FULL
    assert layers[0].counts[0][3] == 2
    assert layers[0].counts[0][5] == 1
    assert layers[0].egress[3, 0] == [1, 2]
    assert layers[0].egress[5, 0] == [4]
    assert layers[1].errors       == 1 << model.ERROR_NOHDR


@test
def over_capacity_drops_without_full():
    counts     = [48] * 16
    counts[9] += 1
    beats      = header(counts) + [token(index % 16, index) for index in range(769)]
    streams    = idle_tiles()
    streams.insert(1, beats)

    layers = model.run(0, 3, streams)
    assert len(layers)         == 1
    assert layers[0].errors    == 1 << (model.ERROR_CAP + 1)
    assert layers[0].counts[1] == [0] * 16
    assert layers[0].totals    == [0] * 16


@test
def wrapped_total_is_over_capacity():
    counts = counts_of({0: 0xFFFF, 15: 1})
    beats  = header(counts) + [token(0, 1), token(15, 2)] + held_header([0] * 16)

    layers = model.run(0, 6, [beats] + idle_tiles(2))
    assert layers[0].errors    == 1 << model.ERROR_CAP | 1 << model.ERROR_SHORT
    assert layers[0].counts[0] == [0] * 16


@test
def token_before_and_inside_header():
    counts = counts_of({4: 1})
    beats  = [token(4, 0x11)]
    beats += header([7] * 16)[:1] + [token(4, 0x22)]
    beats += header(counts) + [token(4, 0x33)]

    streams = idle_tiles()
    streams.insert(2, beats)

    layers = model.run(0, 4, streams)
    assert layers[0].errors       == 1 << (model.ERROR_NOHDR + 2)
    assert layers[0].counts[2][4] == 1
    assert layers[0].egress[4, 2] == [0x33]


@test
def zero_total_closes_at_once():
    layers = model.run(0, 4, [header([0] * 16) for _ in range(model.SOURCES)])
    assert len(layers)      == 1
    assert layers[0].errors == 0
    assert sum(len(stream) for stream in layers[0].egress.values()) == 0


@test
def wait_on_short_fill_header_deadlocks():
    beats  = header(counts_of({1: 2})) + [token(1, 1)]
    beats += header([0] * 16, wait=1)
    try:
        model.run(0, 4, [beats] + idle_tiles())
    except model.ModelError as error:
        assert "waits for a drain" in str(error)
        return
    raise AssertionError("no deadlock reported")


@test
def error_ahead_of_wait_beat_is_refused():
    beats = header([0] * 16) + [token(2, 1)] + header([0] * 16, wait=1)
    try:
        model.run(0, 4, [beats] + idle_tiles(2))
    except model.ModelError as error:
        assert "before its wait beat" in str(error)
        return
    raise AssertionError("race with the check of layer 0 not reported")


# -----------------------------------------------------------------------------
# Exchange and ring
# -----------------------------------------------------------------------------

@test
def totals_and_offsets():
    counts = [[0] * 16 for _ in range(model.SOURCES)]
    counts[0][6] = 5
    counts[1][6] = 0
    counts[2][6] = 7
    counts[3][6] = 2
    totals, offsets = model.exchange(counts)
    assert totals[6] == 14
    assert [offsets[source][6] for source in range(4)] == [0, 5, 5, 12]


@test
def message_format():
    message = model.ring_message(6, 5, 1, 0x123, [0, 1, 2, 3])
    assert message == 0x6580_9180_0400_4003


@test
def ring_order_and_parity():
    totals   = list(range(16))
    offsets  = [[0] * 16 for _ in range(model.SOURCES)]
    messages = model.ring_messages(14, 3, totals, offsets)
    assert [message >> 60 for message in messages] == [15] + list(range(14))
    assert all(message >> 55 & 1 for message in messages)
    assert all(message >> 56 & 0xF == 14 for message in messages)
    assert messages[0] >> 39 & 0x1FFF == 15


@test
def drain_starts_at_own_cluster():
    assert model.drain_order(5) == list(range(5, 16)) + list(range(5))


# -----------------------------------------------------------------------------
# Runner
# -----------------------------------------------------------------------------

def main():
    passed = 0
    failed = 0
    for function in TESTS:
        try:
            function()
            passed += 1
        except Exception as error:
            failed += 1
            print(f"FAIL {function.__name__}: {type(error).__name__} {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
