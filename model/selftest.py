import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from kvc_model import *


def check(condition, message):
    if not condition:
        raise SystemExit("selftest failed: " + message)


def test_conversion():
    cases = [
        (0x0000, 0),
        (0x8000, 0),
        (0x0001, 0),
        (0x007F, 0),
        (0x7F80, 0xFFFFFF),
        (0xFF80, 0),
        (0x7FC0, 0),
        (0x7F81, 0),
        (0xFFC0, 0),
        (0x3F80, 0xFFFFFF),
        (0x7F7F, 0xFFFFFF),
        (0xBF80, 0),
        (0x3F7F, 0xFF0000),
        (0x3F00, 0x800000),
        (0x3700, 0x80),
        (0x3680, 0x40),
        (0x0080, 0),
        (0x3380, 0x1),
        (0x3300, 0x0),
        (0x33FF, 0x1),
    ]
    for value, expected in cases:
        got = bf16_to_fixed(value)
        check(got == expected, "bf16 %04x gives %06x, not %06x" % (value, got, expected))

    # against exact arithmetic for every non-negative finite value
    for value in range(0x0080, 0x7F80):
        exponent = value >> 7
        mantissa = 0x80 | (value & 0x7F)
        exact = (mantissa << 24) * 2 ** (exponent - 127) // 2 ** 7 if exponent >= 134 else \
            (mantissa << 24) // 2 ** (127 - exponent + 7)
        check(bf16_to_fixed(value) == min(exact, SCORE_MAX), "bf16 %04x against floor(w*2^24)" % value)


def test_bins():
    check(score_bin(0) == 0, "bin of 0")
    check(score_bin(1) == 1, "bin of 1")
    check(score_bin(2) == 3, "bin of 2")
    check(score_bin(3) == 4, "bin of 3")
    check(score_bin(4) == 5, "bin of 4")
    check(score_bin(6) == 6, "bin of 6")
    check(score_bin(0xFFFFFF) == 48, "bin of max")
    check(score_bin(0x800000) == 47, "bin of 2^23")
    previous = 0
    for score in range(0, 1 << 12):
        current = score_bin(score)
        check(current >= previous, "bins are monotonic")
        previous = current


def test_selection():
    scores = [5, 9, 9, 0, 7, 9, 1, 2] + [0] * (SLOTS - 8)
    check(select_survivors(scores, 8, 8, 0) == list(range(8)), "budget covers every candidate")
    check(select_survivors(scores, 8, 0, 0) == [], "budget 0 keeps nothing")
    check(select_survivors(scores, 8, 0, 3) == [5, 6, 7], "window only")
    check(select_survivors(scores, 8, 0, 20) == list(range(8)), "window longer than length")
    # bins: 5 -> 5, 9 -> 7, 7 -> 6, 1 -> 1, 2 -> 3, 0 -> 0
    check(select_survivors(scores, 8, 2, 0) == [1, 2], "two best, slot order in the tie")
    check(select_survivors(scores, 8, 3, 0) == [1, 2, 5], "three of bin 7")
    check(select_survivors(scores, 8, 4, 0) == [1, 2, 4, 5], "next bin down")
    check(select_survivors(scores, 8, 4, 2) == [1, 2, 4, 5, 6, 7], "window after candidates")
    check(select_survivors(scores, 8, 7, 0) == [0, 1, 2, 4, 5, 6, 7], "only bin 0 dropped")
    check(select_survivors(scores, 0, 5, 5) == [], "empty head")
    zeros = [0] * SLOTS
    check(select_survivors(zeros, 10, 3, 2) == [0, 1, 2, 8, 9], "tie in bin 0")
    # 6 and 7 share bin 6, so the lower slot wins although its score is lower
    tie = [6, 7] + [0] * (SLOTS - 2)
    check(select_survivors(tie, 2, 1, 0) == [0], "bin resolution, not exact score")

    rng = random.Random(3)
    for _ in range(200):
        length = rng.randint(0, 200)
        budget = rng.randint(0, 220)
        window = rng.randint(0, 220)
        scores = [rng.choice([0, 1, rng.randint(0, 50), rng.randint(0, SCORE_MAX)]) for _ in range(SLOTS)]
        kept = select_survivors(scores, length, budget, window)
        candidates = max(0, length - window)
        check(len(kept) == min(budget, candidates) + min(window, length), "survivor count")
        check(kept == sorted(set(kept)), "survivors in slot order")
        chosen = [s for s in kept if s < candidates]
        dropped = [s for s in range(candidates) if s not in chosen]
        if chosen and dropped:
            check(min(score_bin(scores[s]) for s in chosen) >= max(score_bin(scores[s]) for s in dropped),
                  "no dropped candidate in a higher bin")


# the selection of release 1.3, as a ranking by bin and then slot
def ranked(scores, length, budget, window):
    candidates = max(0, length - window)
    order = sorted(range(candidates), key=lambda slot: (-score_bin(scores[slot]), slot))
    return sorted(order[:budget]) + list(range(candidates, length))


def test_sinks():
    scores = [5, 9, 9, 0, 7, 9, 1, 2] + [0] * (SLOTS - 8)
    check(select_survivors(scores, 8, 2, 0, 1) == [0, 1], "one sink and the best of the rest")
    # bins 5 7 7 0 6 7 1 3, so slots 1, 2 and 5 of bin 7 compete for the two places after the sink
    check(select_survivors(scores, 8, 3, 0, 1) == [0, 1, 2], "tie at the threshold after a sink")
    check(select_survivors(scores, 8, 3, 0, 3) == [0, 1, 2], "sinks fill the budget")
    check(select_survivors(scores, 8, 2, 0, 5) == [0, 1], "sinks capped by the budget")
    check(select_survivors(scores, 8, 0, 3, 4) == [5, 6, 7], "budget 0 keeps no sink")
    check(select_survivors(scores, 8, 6, 5, 7) == list(range(8)), "sinks capped by the candidates")
    check(select_survivors(scores, 8, 1, 5, 7) == [0, 3, 4, 5, 6, 7], "sinks capped by the budget before the window")
    check(select_survivors(scores, 8, 2, 2, 20) == [0, 1, 6, 7], "sinks beyond the length")
    check(select_survivors(scores, 8, 4, 0, 2048) == [0, 1, 2, 3], "largest sink count")
    check(select_survivors(scores, 0, 4, 0, 4) == [], "empty head with sinks")
    check(select_survivors(scores, 8, 4, 2, 3) == [0, 1, 2, 5, 6, 7], "sinks then the best of the rest")
    check(select_survivors(scores, 8, 4, 0, 2) == [0, 1, 2, 5], "two sinks, then the rest of bin 7")
    low = [0, 0, 3, 3, 3, 3, 40, 3] + [0] * (SLOTS - 8)
    check(select_survivors(low, 8, 4, 0, 0) == [2, 3, 4, 6], "tie without sinks")
    check(select_survivors(low, 8, 4, 0, 2) == [0, 1, 2, 6], "sinks take the tie's places")

    rng = random.Random(4)
    for _ in range(400):
        length = rng.randint(0, 200)
        budget = rng.randint(0, 220)
        window = rng.randint(0, 220)
        sinks = rng.choice([0, 1, rng.randint(0, 40), rng.randint(0, 250), 2048])
        scores = [rng.choice([0, 1, 2, 3, rng.randint(0, 50), rng.randint(0, SCORE_MAX)]) for _ in range(SLOTS)]
        plain = ranked(scores, length, budget, window)
        check(select_survivors(scores, length, budget, window) == plain, "release 1.3 selection")
        check(select_survivors(scores, length, budget, window, 0) == plain, "no sinks, no change")

        kept = select_survivors(scores, length, budget, window, sinks)
        candidates = max(0, length - window)
        fixed = min(sinks, budget, candidates)
        check(len(kept) == min(budget, candidates) + min(window, length), "survivor count with sinks")
        check(kept[:fixed] == list(range(fixed)), "sinks survive")
        rest = ranked(scores[fixed:] + [0] * fixed, length - fixed, budget - fixed, window)
        check(kept[fixed:] == [fixed + slot for slot in rest], "the rest as release 1.3 on the slots after the sinks")


def test_accumulate():
    kvc = Kvc()
    lanes = [0x3F00] * 64
    kvc.beat(3, lanes)
    kvc.beat(3, lanes)
    check(kvc.heads[0].score[48] == SCORE_MAX, "score saturates")
    for _ in range(300):
        kvc.beat(3, [0] * 64)
    check(kvc.heads[2].age[50] == AGE_MAX, "age saturates")
    check(kvc.heads[2].age[47] == 0, "other rows untouched")


def test_mapping():
    beats = list(move_beats([5, 17, 40]))
    check(beats[0] == (0, 20, 0, 0), "first beat")
    check(beats[7] == (1, 7, 0, 7), "second survivor")
    check(beats[11] == (2, 35, 0, 11), "third survivor")
    check(page_beats(37, 2) == 20, "partial last page")
    check(page_beats(37, 1) == 64, "full page")
    check(page_beats(32, 1) == 64, "exact pages")


def test_commands():
    kvc = Kvc()
    check(kvc.command(command_word(MAP, 1, 4))[0] == response_word(MAP, NO_PAGES), "map on an empty list")
    check(kvc.command(command_word(SET_BUDGET, 0, 2049))[0] == response_word(SET_BUDGET, BAD_ARG), "bad budget")
    for opcode in (0xD, 0xE, 0xF):
        check(kvc.command(command_word(opcode))[0] == response_word(opcode, BAD_OPCODE), "bad opcode")
    check(kvc.command(command_word(RELEASE))[0] == response_word(RELEASE, NONE_TO_RELEASE), "nothing to release")
    kvc.command(command_word(SET_BASE, 0, 0xFFFFFFF0))
    for index in range(0, FREE_DEPTH, 2):
        response, _ = kvc.command(command_word(FREE_PUSH, 0, (1 << 32) | ((index + 1) << 16) | index))
        check(response == response_word(FREE_PUSH, OK), "free push")
    check(kvc.command(command_word(FREE_PUSH, 0, 7))[0] == response_word(FREE_PUSH, FULL), "full list")
    response, _ = kvc.command(command_word(MAP, 2, 0))
    check(response == response_word(MAP, OK, 0xFFFFFFF0), "map takes the head of the list")
    response, _ = kvc.command(command_word(MAP, 2, 1))
    check(response & 0xFFFFFFFF == 0xFFFFFFF1, "pool base wraps")
    check(kvc.command(command_word(FREE_PUSH, 0, (1 << 32) | 5))[0] == response_word(FREE_PUSH, OK), "room for two")

    kvc.command(command_word(SET_LENGTH, 2, 40))
    kvc.command(command_word(SET_BUDGET, 2, 10))
    kvc.command(command_word(SET_WINDOW, 2, 5))
    for row in range(3):
        kvc.beat(row, beat_lanes(MODE_TYPICAL, row))
    response, reports = kvc.command(command_word(COMPACT))
    check(response == response_word(COMPACT, OK), "compaction accepted")
    check(reports[0] == response_word(COMPACT_DONE, OK, 15 << 24), "survivor count report")
    check(kvc.heads[2].length == 15, "length becomes S")
    check(kvc.last_compaction.unmapped_pages[2] == [2], "page 2 of head 2 was not mapped")
    check(kvc.command(command_word(COMPACT))[0] == response_word(COMPACT, NOT_RELEASED), "third generation")
    check(kvc.entry_word(2, 1, 0) >> 37 == 3 and (kvc.entry_word(2, 1, 0) >> 32) & 31 == 15, "last page entry")
    response, reports = kvc.command(command_word(RELEASE))
    check(reports[0] == response_word(RELEASE_DONE, OK, 2), "two pages freed")
    status = kvc.command(command_word(STATUS))[0]
    check(status & 0xFF == 0x55 and (status >> 14) & 1 == 1, "status generations and unmapped")


def test_sink_commands():
    kvc = Kvc()
    check(kvc.command(command_word(SET_SINK, 3, 2048))[0] == response_word(SET_SINK, OK), "sink count 2048")
    check(kvc.heads[3].sinks == 2048, "sink count set")
    for value in (2049, 4095):
        check(kvc.command(command_word(SET_SINK, 3, value))[0] == response_word(SET_SINK, BAD_ARG), "bad sink count")
        check(kvc.heads[3].sinks == 2048, "bad sink count changes nothing")
    noise = (3 << 58) | (((1 << 44) - 1) << 12)
    check(kvc.command(command_word(SET_SINK, 1, 7) | noise)[0] == response_word(SET_SINK, OK), "ignored bits")
    check([head.sinks for head in kvc.heads] == [0, 7, 0, 2048], "sink count of one head")

    # the compaction takes K as it stood when accepted
    kvc.command(command_word(SET_BASE, 0, 0x100))
    for index in range(0, 64, 2):
        kvc.command(command_word(FREE_PUSH, 0, (1 << 32) | ((index + 1) << 16) | index))
    kvc.command(command_word(SET_LENGTH, 1, 48))
    kvc.command(command_word(SET_BUDGET, 1, 10))
    kvc.command(command_word(SET_WINDOW, 1, 8))
    for row in range(3):
        kvc.beat(row, beat_lanes(MODE_TYPICAL, 0x40 + row))
    scores = list(kvc.heads[1].score)
    response, reports = kvc.command(command_word(COMPACT))
    check(response == response_word(COMPACT, OK), "compaction with sinks")
    kept = kvc.last_compaction.survivors[1]
    check(kept == select_survivors(scores, 48, 10, 8, 7) and kept[:7] == list(range(7)), "seven sinks kept")
    check(reports[0] == response_word(COMPACT_DONE, OK, 18 << 12), "survivor count unchanged by sinks")

    kvc.reset()
    check(all(head.sinks == 0 for head in kvc.heads), "reset clears the sink counts")


def main():
    test_conversion()
    test_bins()
    test_selection()
    test_sinks()
    test_accumulate()
    test_mapping()
    test_commands()
    test_sink_commands()
    print("model selftest passed")


if __name__ == "__main__":
    main()
