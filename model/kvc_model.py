from collections import deque

HEADS = 4
SLOTS = 2048
ROWS = 128
PAGES = 128
GENERATIONS = 4
FREE_DEPTH = 1024
SCORE_MAX = 0xFFFFFF
AGE_MAX = 255
BINS = 49

NOP = 0x0
SET_BUDGET = 0x1
SET_WINDOW = 0x2
SET_LENGTH = 0x3
SET_BASE = 0x4
FREE_PUSH = 0x5
MAP = 0x6
COMPACT = 0x7
RELEASE = 0x8
LOOKUP = 0x9
STATUS = 0xA
READ_SCORE = 0xB
SET_SINK = 0xC
COMPACT_DONE = 0xE
RELEASE_DONE = 0xF

OK = 0
BAD_OPCODE = 1
BAD_ARG = 2
NOT_RELEASED = 3
NO_PAGES = 4
FULL = 5
NONE_TO_RELEASE = 6

PAUSING = (COMPACT, READ_SCORE)


def bf16_to_fixed(value):
    sign = (value >> 15) & 1
    exponent = (value >> 7) & 0xFF
    fraction = value & 0x7F
    if sign or exponent == 0:
        return 0
    if exponent == 255:
        return SCORE_MAX if fraction == 0 else 0
    if exponent >= 127:
        return SCORE_MAX
    mantissa = 0x80 | fraction
    if exponent >= 110:
        return mantissa << (exponent - 110)
    return mantissa >> (110 - exponent)


def score_bin(score):
    if score == 0:
        return 0
    position = score.bit_length() - 1
    below = (score >> (position - 1)) & 1 if position > 0 else 0
    return 1 + 2 * position + below


def select_survivors(scores, length, budget, window, sinks=0):
    window_start = max(0, length - window)
    candidates = window_start
    kept_sinks = min(sinks, budget, candidates)
    budget -= kept_sinks
    if budget >= candidates - kept_sinks:
        kept = list(range(kept_sinks, candidates))
    elif budget == 0:
        kept = []
    else:
        bins = [score_bin(scores[slot]) for slot in range(kept_sinks, candidates)]
        counts = [0] * BINS
        for value in bins:
            counts[value] += 1
        threshold = BINS - 1
        above = 0
        while above + counts[threshold] < budget:
            above += counts[threshold]
            threshold -= 1
        room = budget - above
        kept = []
        for slot, value in zip(range(kept_sinks, candidates), bins):
            if value > threshold:
                kept.append(slot)
            elif value == threshold and room > 0:
                kept.append(slot)
                room -= 1
    return list(range(kept_sinks)) + kept + list(range(window_start, length))


def pages_for(count):
    return (count + 15) // 16


# old page, old beat, new page, new beat, in request order
def move_beats(survivors):
    for new_slot, old_slot in enumerate(survivors):
        for k in range(4):
            yield (old_slot >> 4, 4 * (old_slot & 15) + k,
                   new_slot >> 4, 4 * (new_slot & 15) + k)


def page_beats(survivor_count, page):
    full = survivor_count // 16
    if page < full:
        return 64
    return 4 * (survivor_count - 16 * full)


def map_index(head, generation, page):
    return (head << 9) | (generation << 7) | page


def mix32(key, lane):
    x = (key * 0x9E3779B1 + lane * 0x85EBCA77 + 0x165667B1) & 0xFFFFFFFF
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & 0xFFFFFFFF
    x ^= x >> 12
    x = (x * 0x297A2D39) & 0xFFFFFFFF
    x ^= x >> 15
    return x


# beat data modes, shared with the testbench
MODE_TYPICAL = 0
MODE_RAW = 1
MODE_CONSTANT = 2
MODE_TABLE = 3
MODE_SPARSE = 4
MODE_COARSE = 5
MODE_PEAK = 6


def beat_lanes(mode, key, table=None):
    lanes = []
    for lane in range(64):
        x = mix32(key, lane)
        if mode == MODE_TYPICAL:
            value = ((100 + (x >> 8) % 25) << 7) | (x & 0x7F)
        elif mode == MODE_RAW:
            value = x & 0xFFFF
        elif mode == MODE_CONSTANT:
            value = key & 0xFFFF
        elif mode == MODE_TABLE:
            value = table[key][lane]
        elif mode == MODE_SPARSE:
            if (x >> 24) & 7 == 0:
                value = ((118 + (x >> 8) % 4) << 7) | (x & 0x7F)
            else:
                value = 0
        elif mode == MODE_COARSE:
            value = (120 + (x >> 8) % 3) << 7
        elif mode == MODE_PEAK:
            value = 0x3F00 if (lane + 5 * (lane >> 4)) & 15 == key & 15 else 0x3A00
        else:
            raise ValueError(mode)
        lanes.append(value)
    return lanes


def command_word(opcode, head=0, value=0):
    return (opcode << 60) | (head << 56) | value


def response_word(opcode, status, payload=0):
    return (opcode << 60) | (status << 56) | payload


class Head:
    def __init__(self):
        self.score = [0] * SLOTS
        self.age = [0] * SLOTS
        self.budget = 0
        self.window = 0
        self.length = 0
        self.sinks = 0
        self.generation = 0
        self.unreleased = None


class Compaction:
    def __init__(self, survivors, old_generations, unmapped_pages):
        self.survivors = survivors
        self.old_generations = old_generations
        self.unmapped_pages = unmapped_pages

    def counts(self):
        return [len(s) for s in self.survivors]


class Kvc:
    def __init__(self):
        self.reset()

    def reset(self):
        self.heads = [Head() for _ in range(HEADS)]
        self.base = 0
        self.free = deque()
        self.entries = {}
        self.unmapped = False
        self.last_compaction = None
        self.last_release = None

    # weight beats

    def beat(self, row, lanes):
        for h, head in enumerate(self.heads):
            for i in range(16):
                slot = 16 * row + i
                value = bf16_to_fixed(lanes[16 * h + i])
                head.score[slot] = min(head.score[slot] + value, SCORE_MAX)
                head.age[slot] = min(head.age[slot] + 1, AGE_MAX)

    # page map

    def entry(self, head, generation, page):
        return self.entries.get(map_index(head, generation, page))

    def set_entry(self, head, generation, page, last, count, physical):
        self.entries[map_index(head, generation, page)] = {
            "valid": True, "last": last, "count": count, "page": physical}

    def entry_word(self, head, generation, page):
        e = self.entry(head, generation, page)
        if e is None:
            return 0
        return (int(e["valid"]) << 38) | (int(e["last"]) << 37) | (e["count"] << 32) | e["page"]

    def take_page(self):
        return (self.base + self.free.popleft()) & 0xFFFFFFFF

    # commands

    def status_word(self):
        word = 0
        for h, head in enumerate(self.heads):
            word |= head.generation << (2 * h)
            if head.unreleased is not None:
                word |= 1 << (8 + h)
        word |= int(self.unmapped) << 14
        word |= len(self.free) << 15
        return word

    def command(self, word):
        opcode = (word >> 60) & 0xF
        h = (word >> 56) & 3
        head = self.heads[h]
        value = word & 0xFFF

        if opcode == NOP:
            return response_word(opcode, OK), []

        if opcode in (SET_BUDGET, SET_WINDOW, SET_LENGTH, SET_SINK):
            if value > SLOTS:
                return response_word(opcode, BAD_ARG), []
            if opcode == SET_BUDGET:
                head.budget = value
            elif opcode == SET_WINDOW:
                head.window = value
            elif opcode == SET_LENGTH:
                head.length = value
            else:
                head.sinks = value
            return response_word(opcode, OK), []

        if opcode == SET_BASE:
            self.base = word & 0xFFFFFFFF
            return response_word(opcode, OK), []

        if opcode == FREE_PUSH:
            pages = [word & 0xFFFF]
            if (word >> 32) & 1:
                pages.append((word >> 16) & 0xFFFF)
            if len(self.free) + len(pages) > FREE_DEPTH:
                return response_word(opcode, FULL), []
            self.free.extend(pages)
            return response_word(opcode, OK), []

        if opcode == MAP:
            if not self.free:
                return response_word(opcode, NO_PAGES), []
            physical = self.take_page()
            self.set_entry(h, head.generation, word & 0x7F, False, 16, physical)
            return response_word(opcode, OK, physical), []

        if opcode == COMPACT:
            if any(x.unreleased is not None for x in self.heads):
                return response_word(opcode, NOT_RELEASED), []
            needed = sum(pages_for(min(x.length, x.budget + x.window)) for x in self.heads)
            if len(self.free) < needed:
                return response_word(opcode, NO_PAGES), []
            return response_word(opcode, OK), [self.compact()]

        if opcode == RELEASE:
            if all(x.unreleased is None for x in self.heads):
                return response_word(opcode, NONE_TO_RELEASE), []
            return response_word(opcode, OK), [self.release()]

        if opcode == LOOKUP:
            generation = (word >> 7) & 3
            return response_word(opcode, OK, self.entry_word(h, generation, word & 0x7F)), []

        if opcode == STATUS:
            return response_word(opcode, OK, self.status_word()), []

        if opcode == READ_SCORE:
            slot = word & 0x7FF
            return response_word(opcode, OK, (head.age[slot] << 24) | head.score[slot]), []

        return response_word(opcode, BAD_OPCODE), []

    def compact(self):
        survivors = []
        old_generations = []
        unmapped_pages = []
        for h, head in enumerate(self.heads):
            kept = select_survivors(head.score, head.length, head.budget, head.window, head.sinks)
            survivors.append(kept)
            old = head.generation
            new = (old + 1) % GENERATIONS
            old_generations.append(old)

            # a read through an entry that is not valid still goes out, and is flagged
            missing = sorted({s >> 4 for s in kept
                              if not (self.entry(h, old, s >> 4) or {}).get("valid")})
            unmapped_pages.append(missing)
            if missing:
                self.unmapped = True

            score = [head.score[s] for s in kept]
            age = [head.age[s] for s in kept]
            count = len(kept)
            head.score = score + [0] * (SLOTS - count)
            head.age = age + [0] * (SLOTS - count)
            head.length = count
            head.generation = new
            head.unreleased = old

        # pages are handed out in free-list order; which head gets which is not fixed
        for h, kept in enumerate(survivors):
            count = len(kept)
            total = pages_for(count)
            for page in range(total):
                physical = self.take_page()
                self.set_entry(h, self.heads[h].generation, page, page == total - 1,
                               min(16, count - 16 * page), physical)

        self.last_compaction = Compaction(survivors, old_generations, unmapped_pages)
        payload = 0
        for h, kept in enumerate(survivors):
            payload |= len(kept) << (12 * h)
        return response_word(COMPACT_DONE, OK, payload)

    def release(self):
        freed = 0
        released = []
        for h, head in enumerate(self.heads):
            if head.unreleased is None:
                continue
            released.append((h, head.unreleased))
            for page in range(PAGES):
                e = self.entry(h, head.unreleased, page)
                if e and e["valid"]:
                    if len(self.free) < FREE_DEPTH:
                        self.free.append((e["page"] - self.base) & 0xFFFF)
                    e["valid"] = False
                    freed += 1
            head.unreleased = None
        self.last_release = released
        return response_word(RELEASE_DONE, OK, freed)
