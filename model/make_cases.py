#!/usr/bin/env python3
"""Book engine testbench cases."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from book_model import (ADD, ASK, BID, CHANGE, CRC_LEVELS, DELETE, INSTRUMENTS, LEVELS, MASK32,
                        QUEUE_DEPTH, RESYNC_STATUS, TYPE_TOP, VERIFY, Book, Delta, Lane, Venue, self_test,
                        snapshot_beats)

OUTPUT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

# Record opcodes, shared with the testbench
BEAT = 0x01
EVENT = 0x02
REQUEST = 0x03
SNAP = 0x04
SNAPBEAT = 0x05
WAIT = 0x06
DRAIN = 0x07
NOREQ = 0x08
REGISTER = 0x09
PAUSE = 0x0A
MARK = 0x0B
REQREADY = 0x0C
NOTE = 0x0D
END = 0x0F

# Flags
BEAT_THROUGHPUT = 0x2
EVENT_LATENCY = 0x1
EVENT_REPLAY = 0x2
SNAP_PARALLEL = 0x1
SNAP_STALL = 0x2
SNAP_MEASURE = 0x4

# Keep a snapshot header this many cycles clear of the lane's last ingress beat, so the beat has
# left update control and the order of the two is fixed.
QUIET_CYCLES = 40


class LaneScript:
    def __init__(self, lane, seed):
        self.lane = lane
        self.random = random.Random(seed)
        self.venue = Venue(self.random)
        self.model = Lane(lane)
        self.lines = []
        self.consumed = 0
        self.previous_applied = False
        self.throughput = False

    # Records

    def record(self, op, arg=0, user=0, data=0):
        # One $readmemh word: opcode 8 bits, argument 16, user 8, data 128
        self.lines.append("%02x%04x%02x%032x" % (op, arg & 0xFFFF, user & 0xFF, data))

    def comment(self, text):
        self.lines.append("// " + text)

    def note(self, text):
        chunks = [text[index:index + 16] for index in range(0, len(text), 16)] or [""]
        for index, chunk in enumerate(chunks):
            data = int.from_bytes(chunk.ljust(16, "\0").encode("ascii"), "big")
            self.record(NOTE, arg=int(index + 1 < len(chunks)), data=data)

    def section(self, text):
        self.comment(text)
        self.note(text)

    # Ingress

    def send(self, delta, corrupt=False):
        sent = Delta(delta.instrument, delta.side, delta.action, delta.price, delta.size,
                     delta.sequence, delta.checksum ^ (0x00010000 if corrupt else 0))
        before = len(self.model.events)
        outcome = self.model.delta(sent)
        applied = outcome == "applied"
        flags = BEAT_THROUGHPUT if applied and self.previous_applied and self.throughput else 0
        self.record(BEAT, arg=flags, user=sent.user(), data=sent.data())
        for user, data in self.model.events[before:]:
            latency = EVENT_LATENCY if applied and (user >> 6) == TYPE_TOP else 0
            self.record(EVENT, arg=latency, user=user, data=data)
        self.previous_applied = applied
        return outcome

    def update(self, instrument, side, action, price, size, corrupt=False):
        return self.send(self.venue.next(instrument, side, action, price, size), corrupt)

    def random_update(self, instrument, corrupt=False):
        return self.send(self.venue.random_delta(instrument), corrupt)

    def skip(self, instrument, count=1):
        return [self.venue.random_delta(instrument) for _ in range(count)]

    # Recovery

    def expect_request(self):
        assert self.consumed < len(self.model.requests), "no request due"
        data = self.model.requests[self.consumed]
        self.consumed += 1
        self.record(REQUEST, data=data)
        self.previous_applied = False
        return (data >> 32) & 31, data & MASK32

    def snapshot(self, beats, parallel=False, measure=False, beat_gap=0, process=True, quiet=QUIET_CYCLES):
        before = len(self.model.events)
        outcome = self.model.snapshot(beats) if process else "drained"
        flags = (SNAP_PARALLEL if parallel else 0) | (SNAP_MEASURE if measure else 0)
        if outcome in ("done", "replayed", "failed"):
            flags |= SNAP_STALL
        self.record(SNAP, arg=len(beats), user=flags, data=beat_gap << 16 | quiet)
        for data, first, last in beats:
            self.record(SNAPBEAT, user=int(first) | int(last) << 1, data=data)
        for index, (user, data) in enumerate(self.model.events[before:]):
            self.record(EVENT, arg=EVENT_REPLAY if measure and index == 0 else 0, user=user, data=data)
        self.previous_applied = False
        return outcome

    def serve(self, instrument, sequence, **options):
        return self.snapshot(self.venue.snapshot(instrument, sequence), **options)

    def sync(self, instruments):
        """Bring unsynchronized instruments into the book, lowest number first."""
        for instrument in sorted(instruments):
            self.random_update(instrument)
        for _ in instruments:
            instrument, _ = self.expect_request()
            outcome = self.serve(instrument, self.venue.sequence[instrument])
            assert outcome == "done", outcome

    # Control

    def wait(self, cycles):
        self.record(WAIT, arg=cycles)
        self.previous_applied = False

    def drain(self):
        self.record(DRAIN)
        self.previous_applied = False

    def no_request(self, cycles=150):
        self.wait(cycles)
        self.record(NOREQ)

    def register(self, address, value, mask=MASK32):
        self.record(REGISTER, arg=address, data=(mask & MASK32) << 32 | (value & MASK32))
        self.previous_applied = False

    def counters(self, indices=range(7)):
        self.drain()
        for index in indices:
            if index not in self.model.uncertain:
                self.register(0x100 * (self.lane + 1) + 4 * index, self.model.counters[index])

    def resync_status(self):
        self.register(0x100 * (self.lane + 1) + 4 * RESYNC_STATUS, self.model.resync_status(), 0x71F)

    def pause(self, number, reset=False):
        self.record(PAUSE, arg=number)
        if reset:
            self.lane_reset()
        self.previous_applied = False

    def mark(self, number, reset=False):
        self.record(MARK, arg=number)
        if reset:
            self.lane_reset()
        self.previous_applied = False

    def lane_reset(self):
        self.model.reset()
        self.consumed = 0

    def request_ready(self, on):
        self.record(REQREADY, arg=int(on))

    def end(self):
        assert self.consumed == len(self.model.requests), "requests left unanswered"
        self.drain()
        self.record(END)

    def write(self, test):
        path = os.path.join(OUTPUT, "%s_lane%d.hex" % (test, self.lane))
        with open(path, "w") as handle:
            handle.write("// Generated by model/make_cases.py; do not edit\n")
            handle.write("\n".join(self.lines) + "\n")


def random_traffic(script, instruments, count):
    for _ in range(count):
        script.random_update(script.random.choice(instruments))


def fill_random(script, instruments, low=2, high=12):
    for instrument in instruments:
        script.venue.fill(instrument, script.random.randint(low, high), script.random.randint(low, high))


def inside_add(script, instrument, side, position=None):
    """Add a level ahead of the worst one, at position 0 or at a random place with room."""
    levels = script.venue.books[instrument].sides[side].levels()
    step = 1 if side == BID else -1
    places = [index for index in range(1, len(levels)) if abs(levels[index - 1][0] - levels[index][0]) > 1]
    if position is None and places:
        position = script.random.choice(places)
    if not levels:
        price = script.venue.mid[instrument] - step
    elif not position:
        price = levels[0][0] + step * script.random.randint(1, 5)
    else:
        price = levels[position][0] + step
    return script.update(instrument, side, ADD, price, script.venue.size())


def top_up(script, instrument):
    """Add levels behind the worst until both sides hold LEVELS."""
    for side in (BID, ASK):
        book_side = script.venue.books[instrument].sides[side]
        step = 1 if side == BID else -1
        while book_side.count() < LEVELS:
            levels = book_side.levels()
            worst = levels[-1][0] if levels else script.venue.mid[instrument]
            script.update(instrument, side, ADD, worst - step * script.random.randint(2, 6), script.venue.size())


def snapshot_with_extras(book, sequence, instrument, extra_bids=0, extra_asks=0):
    """Snapshot beats of a book with levels beyond LEVELS appended on each side."""
    bids = book.sides[BID].levels()
    asks = book.sides[ASK].levels()
    bid_floor = bids[-1][0] if bids else 1 << 20
    ask_floor = asks[-1][0] if asks else 1 << 21
    bids = bids + [(bid_floor - 1 - index, 7 + index) for index in range(extra_bids)]
    asks = asks + [(ask_floor + 1 + index, 9 + index) for index in range(extra_asks)]
    header = (sequence & MASK32) | instrument << 32 | len(bids) << 40
    words = [header] + [price | size << 32 for price, size in bids + asks]
    return [(word, index == 0, index == len(words) - 1) for index, word in enumerate(words)]


def shuffled_side(script, levels):
    """Exactly LEVELS beats of one side in random order, with an older size of some prices ahead of the true one."""
    beats = list(levels)
    script.random.shuffle(beats)
    while len(beats) < LEVELS:
        price, size = script.random.choice(levels)
        position = script.random.randint(0, beats.index((price, size)))
        beats.insert(position, (price, size % 5000 + 1))
    return beats


def side_tail(levels, step):
    """Beats that would change a side if applied: a better price, a kept price with another size, a worse price."""
    kept_price, kept_size = levels[len(levels) // 2]
    return [(levels[0][0] + step, 31), (kept_price, kept_size % 5000 + 1), (levels[-1][0] - step, 33)]


def unsorted_snapshot(script, book, sequence, instrument):
    """Snapshot beats of a book with each side shuffled and padded to LEVELS, then a tail beyond LEVELS."""
    bids = book.sides[BID].levels()
    asks = book.sides[ASK].levels()
    bid_beats = shuffled_side(script, bids) + side_tail(bids, 1)
    ask_beats = shuffled_side(script, asks) + side_tail(asks, -1)
    header = (sequence & MASK32) | instrument << 32 | len(bid_beats) << 40
    words = [header] + [price | size << 32 for price, size in bid_beats + ask_beats]
    return [(word, index == 0, index == len(words) - 1) for index, word in enumerate(words)]


def side_update(script, instrument, side):
    """A random add, change or delete on one side."""
    levels = script.venue.books[instrument].sides[side].levels()
    mid = script.venue.mid[instrument]
    roll = script.random.random()
    if levels and roll < 0.3:
        return script.update(instrument, side, CHANGE, script.random.choice(levels)[0], script.venue.size())
    if len(levels) > 2 and roll < 0.5:
        return script.update(instrument, side, DELETE, script.random.choice(levels)[0], 0)
    price = script.random.randint(mid - 500, mid) if side == BID else script.random.randint(mid + 1, mid + 500)
    return script.update(instrument, side, ADD, price, script.venue.size())


def cut_replay(script, instrument, other, number, queued=40):
    """Queue a long replay that ends in bid deltas, and offer its snapshot after pause 10 + number."""
    script.section("replay to cut, %d" % number)
    script.sync([instrument, other])
    random_traffic(script, [instrument, other], 4)
    script.skip(instrument, 1)
    assert script.random_update(instrument) == "gap"
    _, minimum = script.expect_request()
    for index in range(queued):
        side = script.random.randint(BID, ASK) if index < 4 else BID
        assert side_update(script, instrument, side) == "queued"
    script.pause(10 + number)
    script.mark(number)
    script.serve(instrument, minimum, process=False)


def replay_after_reset(script, instrument, other):
    """Resync an instrument through a replay that ends in a bid delta, then check its book."""
    script.section("replay after the reset")
    script.no_request()
    assert script.random_update(instrument) == "gap"
    _, minimum = script.expect_request()
    for side in (BID, ASK, BID, ASK, ASK, BID):
        assert side_update(script, instrument, side) == "queued"
    assert script.serve(instrument, minimum) == "replayed"
    script.sync([other])
    for side in (BID, ASK):
        inside_add(script, instrument, side, 0)
    random_traffic(script, [instrument, other], 12)
    script.counters()
    script.resync_status()


# Tests

def workload():
    scripts = []
    for lane in range(2):
        script = LaneScript(lane, 100 + lane)
        fill_random(script, range(INSTRUMENTS), 1, 10)
        for instrument in (3, 17):
            script.venue.fill(instrument, LEVELS - 2, LEVELS - 1)
        script.venue.start_at(9, 0xFFFFFFF8)
        script.section("sync 32 books")
        script.sync(range(INSTRUMENTS))
        script.section("full rate")
        script.mark(1)
        script.throughput = True
        for round_number in range(6):
            random_traffic(script, list(range(INSTRUMENTS)), 15)
            for instrument in (3, 17):
                for side in (BID, ASK):
                    inside_add(script, instrument, side, 0 if round_number % 2 else None)
        script.throughput = False
        script.mark(2)
        script.counters((0, 1, 2, 3, 4))
        script.end()
        scripts.append(script)
    return scripts


def empty_ask_side(script, instrument):
    script.section("O1 empty ask side")
    script.sync([instrument])
    mid = script.venue.mid[instrument]
    for price, size in ((mid + 100, 10), (mid + 50, 5), (mid + 200, 7), (mid + 75, 3)):
        script.update(instrument, ASK, ADD, price, size)
    script.update(instrument, BID, ADD, mid - 10, 4)
    script.update(instrument, ASK, DELETE, mid + 50, 0)
    script.update(instrument, ASK, CHANGE, mid + 75, 8)
    script.update(instrument, BID, ADD, mid - 5, 2)
    script.update(instrument, BID, VERIFY, 0, 0)


def short_snapshot(script, instrument):
    script.section("O1 short snapshot")
    script.venue.fill(instrument, 10, 6)
    script.sync([instrument])
    book = script.venue.books[instrument]
    worst_bid = book.sides[BID].levels()[-1][0]
    worst_ask = book.sides[ASK].levels()[-1][0]
    script.update(instrument, BID, ADD, worst_bid - 3, 11)
    script.update(instrument, ASK, ADD, worst_ask + 3, 12)
    script.update(instrument, BID, ADD, worst_bid - 7, 13)
    script.update(instrument, ASK, ADD, worst_ask + 9, 14)
    script.update(instrument, ASK, ADD, book.sides[ASK].levels()[2][0] + 1, 15)
    script.section("O1 full side")
    while script.venue.books[instrument].sides[BID].count() < LEVELS:
        script.update(instrument, BID, ADD, script.venue.books[instrument].sides[BID].levels()[-1][0] - 2, 16)
    worst_bid = script.venue.books[instrument].sides[BID].levels()[-1][0]
    script.update(instrument, BID, ADD, worst_bid - 1, 17)
    script.update(instrument, BID, ADD, script.venue.mid[instrument] - 1, 18)
    script.update(instrument, BID, DELETE, script.venue.books[instrument].sides[BID].levels()[5][0], 0)
    script.update(instrument, BID, CHANGE, worst_bid - 1, 19)


def deep_book(script, instrument):
    script.section("O1 deep book")
    script.venue.fill(instrument, LEVELS, LEVELS)
    script.sync([instrument])
    top_up(script, instrument)
    for side, step in ((BID, 1), (ASK, -1)):
        levels = script.venue.books[instrument].sides[side].levels()
        script.update(instrument, side, ADD, levels[0][0] + step, 21)
        levels = script.venue.books[instrument].sides[side].levels()
        script.update(instrument, side, ADD, levels[LEVELS // 2][0] + step, 22)
        levels = script.venue.books[instrument].sides[side].levels()
        script.update(instrument, side, ADD, levels[LEVELS - 3][0] + step, 23)
        levels = script.venue.books[instrument].sides[side].levels()
        script.update(instrument, side, ADD, levels[LEVELS - 1][0] - step, 24)
    for _ in range(LEVELS - CRC_LEVELS + 9):
        for side in (BID, ASK):
            best = script.venue.books[instrument].sides[side].levels()[0][0]
            script.update(instrument, side, DELETE, best, 0)
    script.update(instrument, ASK, VERIFY, 0, 0)


def held_valid(script, instruments):
    script.section("O2 tvalid held")
    random_traffic(script, instruments, 12)


def mismatch_then_other(script, instrument, other):
    script.section("O3 mismatch, other next")
    script.sync([instrument, other])
    bad = script.venue.random_delta(instrument)
    assert script.send(bad, corrupt=True) == "mismatch"
    assert script.random_update(other) == "applied"
    assert script.random_update(instrument) == "queued"
    _, minimum = script.expect_request()
    assert script.serve(instrument, minimum) == "replayed"
    random_traffic(script, [instrument, other], 3)


def mismatch_in_flight(script, instrument, skip_first=False):
    script.section("O3 mismatch")
    script.sync([instrument])
    random_traffic(script, [instrument], 3)
    bad = script.venue.random_delta(instrument)
    assert script.send(bad, corrupt=True) == "mismatch"
    assert script.random_update(instrument) == "queued"
    _, minimum = script.expect_request()
    assert minimum == (bad.sequence - 1) & MASK32
    start = bad.sequence if skip_first else minimum
    assert script.serve(instrument, start) == "replayed"
    random_traffic(script, [instrument], 3)


def gap_in_flight(script, instrument):
    script.section("O3 gap")
    script.sync([instrument])
    random_traffic(script, [instrument], 2)
    script.skip(instrument, 3)
    gap = script.venue.random_delta(instrument)
    assert script.send(gap) == "gap"
    assert script.random_update(instrument) == "queued"
    _, minimum = script.expect_request()
    assert script.serve(instrument, minimum) == "replayed"
    random_traffic(script, [instrument], 2)


def second_gap(script, first, second):
    script.section("L5 second gap")
    script.sync([first, second])
    script.skip(first, 1)
    assert script.random_update(first) == "gap"
    script.expect_request()
    script.skip(second, 2)
    assert script.random_update(second) == "gap"
    for _ in range(4):
        assert script.random_update(second) == "dropped"
    assert script.random_update(first) == "queued"
    assert script.serve(first, script.venue.sequence[first] - 1) == "replayed"
    _, minimum = script.expect_request()
    assert minimum == script.venue.sequence[second]
    for _ in range(3):
        assert script.random_update(second) == "queued"
    assert script.serve(second, minimum - 2) == "old"
    _, again = script.expect_request()
    assert again == minimum
    assert script.serve(second, minimum) == "replayed"
    random_traffic(script, [first, second], 4)


def hot_instrument(script, hot, others, queued=40):
    script.section("L3 hot instrument")
    script.sync([hot])
    random_traffic(script, [hot] + others, 4)
    script.skip(hot, 1)
    assert script.random_update(hot) == "gap"
    _, minimum = script.expect_request()
    for index in range(queued):
        assert script.random_update(hot) == "queued"
        if index % 4 == 3:
            script.random_update(script.random.choice(others))
    assert script.serve(hot, minimum, parallel=True, measure=True) == "replayed"
    for _ in range(4):
        script.random_update(hot)
        script.random_update(script.random.choice(others))


def first_sequence_zero(script, instrument):
    script.section("first delta at sequence 0")
    script.venue.start_at(instrument, MASK32)
    assert script.random_update(instrument) == "gap"
    _, minimum = script.expect_request()
    assert minimum == MASK32
    assert script.serve(instrument, minimum) == "replayed"
    random_traffic(script, [instrument], 3)


def insert_positions(script, instrument):
    script.section("adds at every place")
    script.venue.fill(instrument, LEVELS, LEVELS, spacing=6)
    script.sync([instrument])
    top_up(script, instrument)
    for position in reversed(range(LEVELS)):
        for side in (BID, ASK):
            step = 1 if side == BID else -1
            levels = script.venue.books[instrument].sides[side].levels()
            price = levels[position][0] + step if position else levels[0][0] + 3 * step
            assert script.update(instrument, side, ADD, price, script.venue.size()) == "applied"
    script.section("adds into part-filled sides")
    for _ in range(LEVELS - 8):
        for side in (BID, ASK):
            worst = script.venue.books[instrument].sides[side].levels()[-1][0]
            script.update(instrument, side, DELETE, worst, 0)
    for position in (0, None, 0, None, None):
        for side in (BID, ASK):
            inside_add(script, instrument, side, position)


def full_side_loads(script, instrument):
    script.section("full sides reloaded")
    script.venue.fill(instrument, LEVELS, LEVELS)
    script.sync([instrument])
    top_up(script, instrument)
    for _ in range(LEVELS - CRC_LEVELS + 4):
        for side in (BID, ASK):
            book_side = script.venue.books[instrument].sides[side]
            step = 1 if side == BID else -1
            script.update(instrument, side, DELETE, book_side.levels()[0][0], 0)
            worst = book_side.levels()[-1][0]
            script.update(instrument, side, ADD, worst - step * script.random.randint(1, 9), script.venue.size())
            script.update(instrument, side, CHANGE, book_side.levels()[-1][0], script.venue.size())
            assert book_side.count() == LEVELS


def deep_replay(script, instrument):
    script.section("replay onto full sides")
    script.venue.fill(instrument, LEVELS, LEVELS, spacing=6)
    script.sync([instrument])
    top_up(script, instrument)
    for sides, count in (((BID, ASK), 4), ((BID,), 4), ((ASK,), 4), ((ASK, BID), 4), ((BID,), 1), ((ASK,), 1)):
        script.skip(instrument, 1)
        outcomes = []
        for index in range(count):
            side = sides[index % len(sides)]
            levels = script.venue.books[instrument].sides[side].levels()
            step = 1 if side == BID else -1
            if index == 2:
                outcomes.append(script.update(instrument, side, DELETE, levels[LEVELS // 2][0], 0))
            else:
                outcomes.append(script.update(instrument, side, ADD, levels[0][0] + 2 * step, script.venue.size()))
        assert outcomes[0] == "gap" and all(outcome == "queued" for outcome in outcomes[1:]), outcomes
        _, minimum = script.expect_request()
        assert script.serve(instrument, minimum) == "replayed"
        for side in (BID, ASK):
            inside_add(script, instrument, side)
    top_up(script, instrument)


def verdict_forwarding(script, first, others):
    script.section("mismatch, others next")
    script.sync([first] + others)
    for other in others:
        random_traffic(script, [first] + others, 3)
        assert script.random_update(first, corrupt=True) == "mismatch"
        assert script.random_update(other) == "applied"
        assert script.random_update(first) == "queued"
        assert script.random_update(other) == "applied"
        _, minimum = script.expect_request()
        assert script.serve(first, minimum) == "replayed"
    script.section("gap, others next")
    for other in others:
        random_traffic(script, [first] + others, 3)
        script.skip(first, 1)
        assert script.random_update(first) == "gap"
        assert script.random_update(other) == "applied"
        _, minimum = script.expect_request()
        assert script.serve(first, minimum) == "replayed"
    random_traffic(script, [first] + others, 3)


def spaced_duplicates(script, first, second):
    script.section("duplicates, spaced")
    script.sync([first, second])
    script.skip(first, 1)
    gap = script.venue.random_delta(first)
    assert script.send(gap) == "gap"
    _, minimum = script.expect_request()
    script.wait(60)
    assert script.send(gap) == "dropped"
    script.skip(second, 1)
    stale = script.venue.random_delta(second)
    assert script.send(stale) == "gap"
    script.wait(60)
    assert script.send(stale) == "dropped"
    queued = script.venue.random_delta(first)
    assert script.send(queued) == "queued"
    script.wait(60)
    assert script.send(queued) == "dropped"
    assert script.serve(first, minimum) == "replayed"
    _, again = script.expect_request()
    assert script.serve(second, again) == "done"
    random_traffic(script, [first, second], 3)


def review():
    scripts = []
    for lane in range(2):
        script = LaneScript(lane, 200 + lane)
        base = 4 * lane
        first_sequence_zero(script, 8 + base)
        empty_ask_side(script, 1 + base)
        short_snapshot(script, 2 + base)
        held_valid(script, [1 + base, 2 + base])
        deep_book(script, 20 + base)
        mismatch_in_flight(script, 3 + base, skip_first=bool(lane))
        mismatch_then_other(script, 21 + base, 22 + base)
        gap_in_flight(script, 4 + base)
        second_gap(script, 5 + base, 6 + base)
        hot_instrument(script, 7 + base, [1 + base, 2 + base])
        insert_positions(script, 9 + base)
        full_side_loads(script, 10 + base)
        deep_replay(script, 11 + base)
        verdict_forwarding(script, 12 + 4 * lane, [28 - 28 * lane, 13 + 4 * lane])
        spaced_duplicates(script, 14 + 4 * lane, 15 + 4 * lane)
        script.counters((0, 3, 4))
        script.end()
        scripts.append(script)
    return scripts


def old_snapshot(script, instrument):
    script.section("old snapshot")
    script.sync([instrument])
    script.skip(instrument, 2)
    assert script.random_update(instrument) == "gap"
    _, minimum = script.expect_request()
    assert script.serve(instrument, minimum - 3) == "old"
    _, again = script.expect_request()
    assert again == minimum
    assert script.serve(instrument, minimum) == "replayed"
    random_traffic(script, [instrument], 2)


def deep_snapshot(script, instrument):
    script.section("deep snapshot")
    script.venue.fill(instrument, LEVELS, LEVELS)
    script.sync([instrument])
    top_up(script, instrument)
    script.venue.next(instrument, BID, VERIFY, 0, 0)
    assert script.random_update(instrument) == "gap"
    _, minimum = script.expect_request()
    beats = snapshot_with_extras(script.venue.history[instrument][minimum], minimum, instrument, 4, 3)
    assert len(beats) == 2 * LEVELS + 8
    assert script.snapshot(beats) == "replayed"
    random_traffic(script, [instrument], 3)


def hidden_gap(script, instrument):
    script.section("gap, checksum ok")
    script.sync([instrument])
    script.skip(instrument, 1)
    assert script.random_update(instrument) == "gap"
    _, minimum = script.expect_request()
    script.random_update(instrument)
    script.venue.next(instrument, BID, VERIFY, 0, 0)
    script.random_update(instrument)
    assert script.serve(instrument, minimum) == "failed"
    _, again = script.expect_request()
    assert script.serve(instrument, again) == "done"
    random_traffic(script, [instrument], 2)


def duplicates(script, first, second):
    script.section("duplicates")
    script.sync([first, second])
    script.skip(first, 1)
    gap = script.venue.random_delta(first)
    assert script.send(gap) == "gap"
    _, minimum = script.expect_request()
    assert script.send(gap) == "dropped"
    script.skip(second, 1)
    stale = script.venue.random_delta(second)
    assert script.send(stale) == "gap"
    assert script.send(stale) == "dropped"
    queued = script.venue.random_delta(first)
    assert script.send(queued) == "queued"
    assert script.send(queued) == "dropped"
    assert script.serve(first, minimum) == "replayed"
    _, again = script.expect_request()
    assert script.serve(second, again) == "done"
    random_traffic(script, [first, second], 3)


def odd_snapshots(script, instrument):
    script.section("odd snapshots")
    script.venue.fill(instrument, 5, 6)
    script.sync([instrument])
    script.skip(instrument, 1)
    assert script.random_update(instrument) == "gap"
    _, minimum = script.expect_request()
    beats = script.venue.snapshot(instrument, minimum)
    beats = [(data, first or index == 3, last) for index, (data, first, last) in enumerate(beats)]
    assert script.snapshot(beats) == "replayed"
    script.section("asks only")
    script.venue.books[instrument].sides[BID].load([])
    script.skip(instrument, 1)
    assert script.random_update(instrument) == "gap"
    _, minimum = script.expect_request()
    assert script.serve(instrument, minimum) == "replayed"
    random_traffic(script, [instrument], 2)


def snapshot_ahead(script, instrument):
    script.section("case 3 ahead")
    script.sync([instrument])
    script.skip(instrument, 2)
    gap = script.venue.random_delta(instrument)
    later = script.skip(instrument, 5)
    assert script.send(gap) == "gap"
    script.expect_request()
    assert script.serve(instrument, later[-1].sequence) == "done"
    for delta in [gap] + later:
        assert script.send(delta) == "dropped"
    random_traffic(script, [instrument], 2)
    script.no_request()


def stale_empty_queue(script, first, second):
    script.section("case 4 stale")
    script.sync([first, second])
    script.skip(first, 1)
    assert script.random_update(first) == "gap"
    script.expect_request()
    script.resync_status()
    script.skip(second, 1)
    assert script.random_update(second) == "gap"
    for _ in range(3):
        assert script.random_update(second) == "dropped"
    assert script.serve(first, script.venue.sequence[first]) == "done"
    _, minimum = script.expect_request()
    assert minimum == script.venue.sequence[second]
    assert script.serve(second, minimum) == "done"
    script.section("case 4 continuity")
    script.skip(second, 1)
    assert script.random_update(second) == "gap"
    _, minimum = script.expect_request()
    script.random_update(second)
    script.skip(second, 1)
    script.random_update(second)
    assert script.serve(second, minimum) == "failed"
    _, again = script.expect_request()
    assert again == script.venue.sequence[second]
    assert script.serve(second, again) == "done"
    random_traffic(script, [first, second], 3)


def overflow_outstanding(script, instrument):
    script.section("case 5 overflow")
    script.sync([instrument])
    script.skip(instrument, 1)
    assert script.random_update(instrument) == "gap"
    _, minimum = script.expect_request()
    pending = script.venue.snapshot(instrument, minimum)
    for _ in range(QUEUE_DEPTH - 1):
        assert script.random_update(instrument) == "queued"
    assert script.random_update(instrument) == "overflow"
    script.no_request()
    assert script.snapshot(pending) == "pending"
    _, again = script.expect_request()
    assert again == script.venue.sequence[instrument]
    script.no_request()
    assert script.serve(instrument, again) == "done"
    random_traffic(script, [instrument], 2)


def mismatch_while_resyncing(script, first, second):
    script.section("mismatch, other resyncing")
    script.sync([first, second])
    script.skip(first, 1)
    assert script.random_update(first) == "gap"
    _, minimum = script.expect_request()
    script.random_update(second)
    assert script.random_update(second, corrupt=True) == "mismatch"
    assert script.random_update(second) == "dropped"
    assert script.serve(first, minimum) == "replayed"
    _, again = script.expect_request()
    assert again == script.venue.sequence[second]
    assert script.serve(second, again) == "done"
    random_traffic(script, [first, second], 4)


def other_instrument(script, instrument, other):
    script.section("other instrument")
    script.sync([instrument])
    script.skip(instrument, 1)
    assert script.random_update(instrument) == "gap"
    _, minimum = script.expect_request()
    assert script.serve(other, script.venue.sequence[other]) == "other"
    script.no_request()
    assert script.serve(instrument, minimum) == "replayed"
    random_traffic(script, [instrument], 2)


def stray_beat(script, instrument):
    script.section("case 6 stray beat")
    assert script.snapshot([(0x0000000500000123, False, False)]) == "stray"
    assert script.snapshot([(0x0000000600000456, False, True)]) == "stray"
    random_traffic(script, [instrument], 2)


def replay_gaps(script, instrument):
    script.section("gap behind the snapshot")
    script.sync([instrument])
    script.skip(instrument, 1)
    assert script.random_update(instrument) == "gap"
    _, minimum = script.expect_request()
    script.venue.next(instrument, BID, VERIFY, 0, 0)
    assert script.random_update(instrument) == "queued"
    assert script.serve(instrument, minimum) == "failed"
    _, again = script.expect_request()
    assert script.serve(instrument, again) == "done"
    random_traffic(script, [instrument], 2)

    script.section("gap after skipped deltas")
    script.skip(instrument, 1)
    assert script.random_update(instrument) == "gap"
    _, minimum = script.expect_request()
    assert script.random_update(instrument) == "queued"
    script.venue.next(instrument, ASK, VERIFY, 0, 0)
    assert script.random_update(instrument) == "queued"
    assert script.serve(instrument, minimum + 2) == "failed"
    _, again = script.expect_request()
    assert script.serve(instrument, again) == "done"
    random_traffic(script, [instrument], 2)

    script.section("gap after one skipped")
    script.skip(instrument, 1)
    assert script.random_update(instrument) == "gap"
    _, minimum = script.expect_request()
    script.venue.next(instrument, BID, VERIFY, 0, 0)
    assert script.random_update(instrument) == "queued"
    assert script.serve(instrument, minimum + 1) == "failed"
    _, again = script.expect_request()
    assert script.serve(instrument, again) == "done"
    random_traffic(script, [instrument], 2)


def snapshot_shapes(script, instrument):
    script.section("snapshot shapes")
    script.sync([instrument])
    shapes = ((0, 7, 0, 0), (LEVELS, 5, 0, 0), (LEVELS, LEVELS, 3, 2), (2, LEVELS, 0, 4),
              (LEVELS, 0, 2, 0), (0, 0, 0, 0), (6, 0, 0, 0), (0, LEVELS, 0, 0), (LEVELS, 1, 0, 0))
    for index, (bids, asks, extra_bids, extra_asks) in enumerate(shapes):
        script.section("bids %d asks %d" % (bids + extra_bids, asks + extra_asks))
        script.venue.fill(instrument, bids, asks)
        script.venue.next(instrument, BID, VERIFY, 0, 0)
        replay = index % 2 == 0
        if replay:
            assert script.random_update(instrument) == "gap"
        else:
            assert script.send(script.venue.next(instrument, ASK, VERIFY, 0, 0)) == "gap"
        _, minimum = script.expect_request()
        sequence = minimum if replay else minimum + 1
        beats = snapshot_with_extras(script.venue.history[instrument][sequence & MASK32], sequence, instrument,
                                     extra_bids, extra_asks)
        outcome = script.snapshot(beats, beat_gap=3 * (index % 3))
        assert outcome == ("replayed" if replay else "done"), outcome
        for side in (BID, ASK):
            inside_add(script, instrument, side, 0)
        random_traffic(script, [instrument], 2)


def snapshot_tail(script, instrument):
    script.section("unsorted snapshot, tails")
    script.venue.fill(instrument, LEVELS - 3, LEVELS - 2, spacing=6)
    script.sync([instrument])
    for replay in (True, False):
        script.section("tails, %s" % ("replay" if replay else "no replay"))
        script.venue.next(instrument, BID, VERIFY, 0, 0)
        if replay:
            assert script.random_update(instrument) == "gap"
        else:
            assert script.send(script.venue.next(instrument, ASK, VERIFY, 0, 0)) == "gap"
        _, minimum = script.expect_request()
        sequence = minimum if replay else minimum + 1
        beats = unsorted_snapshot(script, script.venue.history[instrument][sequence & MASK32], sequence, instrument)
        assert (beats[0][0] >> 40) & 63 == LEVELS + 3
        outcome = script.snapshot(beats, beat_gap=0 if replay else 2)
        assert outcome == ("replayed" if replay else "done"), outcome
        for side in (BID, ASK):
            inside_add(script, instrument, side, 0)
        random_traffic(script, [instrument], 2)


def paired_instruments(script, low):
    high = low + 16
    script.section("pair %d and %d" % (low, high))
    script.sync([low, high])
    random_traffic(script, [low, high], 6)

    script.section("pair, high resyncs")
    script.skip(high, 1)
    assert script.random_update(high) == "gap"
    _, minimum = script.expect_request()
    for _ in range(2):
        assert script.random_update(low) == "applied"
        assert script.random_update(high) == "queued"
    assert script.serve(high, minimum) == "replayed"
    random_traffic(script, [low, high], 4)

    script.section("pair, low resyncs")
    script.skip(low, 1)
    assert script.random_update(low) == "gap"
    _, minimum = script.expect_request()
    assert script.random_update(high, corrupt=True) == "mismatch"
    assert script.random_update(high) == "dropped"
    assert script.random_update(low) == "queued"
    assert script.serve(low, minimum) == "replayed"
    _, again = script.expect_request()
    assert again == script.venue.sequence[high]
    assert script.random_update(low) == "applied"
    assert script.serve(high, again) == "done"
    random_traffic(script, [low, high], 4)

    script.section("pair, high fails")
    script.skip(high, 1)
    assert script.random_update(high) == "gap"
    _, minimum = script.expect_request()
    assert script.random_update(high) == "queued"
    script.venue.next(high, ASK, VERIFY, 0, 0)
    assert script.random_update(low) == "applied"
    assert script.random_update(high) == "queued"
    assert script.serve(high, minimum) == "failed"
    _, again = script.expect_request()
    assert script.random_update(low) == "applied"
    assert script.serve(high, again) == "done"
    random_traffic(script, [low, high], 4)


def resync():
    lane0 = LaneScript(0, 300)
    old_snapshot(lane0, 1)
    deep_snapshot(lane0, 8)
    hidden_gap(lane0, 9)
    duplicates(lane0, 10, 11)
    odd_snapshots(lane0, 12)
    snapshot_ahead(lane0, 2)
    stale_empty_queue(lane0, 3, 4)
    overflow_outstanding(lane0, 5)
    replay_gaps(lane0, 17)
    snapshot_shapes(lane0, 14)
    paired_instruments(lane0, 0)
    paired_instruments(lane0, 15)
    snapshot_tail(lane0, 24)
    lane0.counters((0, 3, 4, 6))
    lane0.pause(1)
    lane0.pause(2, reset=True)
    lane0.section("after reset")
    lane0.venue.start_at(13, MASK32)
    lane0.sync([1, 13])
    random_traffic(lane0, [1, 13], 3)
    lane0.end()

    lane1 = LaneScript(1, 301)
    lane1.venue.fill(16, 10, 10)
    gap_in_flight(lane1, 10)
    mismatch_in_flight(lane1, 11)
    second_gap(lane1, 12, 13)
    mismatch_while_resyncing(lane1, 18, 19)
    duplicates(lane1, 20, 21)
    other_instrument(lane1, 14, 15)
    stray_beat(lane1, 14)
    replay_gaps(lane1, 26)
    snapshot_shapes(lane1, 7)
    paired_instruments(lane1, 6)
    paired_instruments(lane1, 9)
    snapshot_tail(lane1, 24)
    lane1.counters((0, 3, 4))
    lane1.section("case 6 reset")
    lane1.sync([16])
    lane1.skip(16, 1)
    assert lane1.random_update(16) == "gap"
    _, minimum = lane1.expect_request()
    lane1.pause(1)
    lane1.serve(16, minimum, beat_gap=12, process=False)
    lane1.wait(2000)
    lane1.pause(2, reset=True)
    lane1.section("after reset")
    lane1.venue.start_at(17, MASK32)
    lane1.sync([16, 17])
    random_traffic(lane1, [16, 17], 4)
    lane1.end()
    return [lane0, lane1]


def segment_traffic(script, instruments, count, mark=None):
    script.sync(instruments)
    random_traffic(script, instruments, count // 2)
    if mark is not None:
        script.mark(mark)
    random_traffic(script, instruments, count - count // 2)


def reset_traffic():
    scripts = []
    for lane in range(2):
        script = LaneScript(lane, 400 + lane)
        fill_random(script, range(8))
        marks = lane == 0
        script.section("traffic, rst_n")
        segment_traffic(script, [0, 1, 2, 3], 30, 1 if marks else None)
        script.pause(1, reset=True)
        script.section("traffic, presetn")
        segment_traffic(script, [2, 4, 5], 30, 2 if marks else None)
        script.pause(2, reset=True)
        script.section("resync, rst_n")
        script.sync([6, 7])
        random_traffic(script, [6, 7], 6)
        script.skip(6, 1)
        assert script.random_update(6) == "gap"
        script.expect_request()
        if marks:
            script.mark(3)
        random_traffic(script, [6, 7], 20)
        script.pause(3, reset=True)
        script.section("after resets")
        script.sync([0, 6])
        random_traffic(script, [0, 6], 6)
        script.counters()
        script.pause(4)
        script.section("rst_n in scan mode")
        random_traffic(script, [0, 6], 8)
        if lane == 1:
            script.mark(4)
        random_traffic(script, [0, 6], 20)
        script.pause(5, reset=True)
        script.section("after rst_n in scan mode")
        script.sync([0, 6])
        random_traffic(script, [0, 6], 6)
        script.counters()
        script.pause(6)
        script.end()
        scripts.append(script)
    return scripts


def reset_sweep():
    scripts = []
    for lane in range(2):
        script = LaneScript(lane, 500 + lane)
        fill_random(script, range(8))
        for number in (1, 2, 3):
            script.section("random state %d" % number)
            segment_traffic(script, [number, number + 3], 16, number if lane == 0 else None)
            script.pause(number, reset=True)
        script.section("before sweep")
        script.sync(range(INSTRUMENTS))
        random_traffic(script, list(range(INSTRUMENTS)), 8)
        script.counters()
        script.pause(4)
        script.pause(5, reset=True)
        script.section("after sweep")
        script.sync(range(INSTRUMENTS))
        random_traffic(script, list(range(INSTRUMENTS)), 8)
        script.counters()
        script.end()
        scripts.append(script)
    return scripts


def reset_replay():
    scripts = []
    for lane in range(2):
        script = LaneScript(lane, 1000 + lane)
        fill_random(script, range(12), 4, 14)

        # rst_n in the bid pass, then presetn in the ask pass, each lane in turn
        for number in (1, 2, 3, 4):
            instrument = 2 * number
            if lane == (number - 1) % 2:
                cut_replay(script, instrument, instrument + 1, number)
            else:
                script.section("held at pause %d" % number)
                script.sync([instrument, instrument + 1])
                random_traffic(script, [instrument, instrument + 1], 6)
            script.pause(number, reset=True)
            replay_after_reset(script, instrument, instrument + 1)

        # Lane-1 power-down in the bid pass, then in the ask pass
        if lane == 1:
            for number in (5, 6):
                instrument = 2 * number - 10
                cut_replay(script, instrument, instrument + 1, number)
                script.lane_reset()
                replay_after_reset(script, instrument, instrument + 1)
        else:
            script.section("traffic while lane 1 powers down")
            script.sync([10, 11])
            random_traffic(script, [10, 11], 120)
            script.counters()
        script.end()
        scripts.append(script)
    return scripts


def lane0_traffic(seed, books, updates):
    """Lane-0 traffic that runs beside a lane-1 power test."""
    script = LaneScript(0, seed)
    fill_random(script, range(books))
    script.sync(range(books))
    random_traffic(script, list(range(books)), updates)
    script.end()
    return script


def power():
    lane0 = lane0_traffic(600, 6, 400)

    lane1 = LaneScript(1, 601)
    fill_random(lane1, range(6))
    lane1.section("power down in traffic")
    segment_traffic(lane1, [0, 1, 2], 16)
    lane1.mark(1, reset=True)
    lane1.section("held through power")
    lane1.sync([0, 1])
    random_traffic(lane1, [0, 1], 6)
    lane1.counters()
    lane1.section("held request")
    lane1.request_ready(False)
    lane1.skip(1, 1)
    assert lane1.random_update(1) == "gap"
    lane1.mark(2)
    lane1.expect_request()
    lane1.mark(3, reset=True)
    lane1.request_ready(True)
    lane1.sync([2, 3])
    random_traffic(lane1, [2, 3], 4)
    lane1.counters()
    lane1.section("mid-snapshot")
    lane1.skip(3, 1)
    assert lane1.random_update(3) == "gap"
    _, minimum = lane1.expect_request()
    lane1.mark(4)
    lane1.serve(3, minimum, beat_gap=30, process=False)
    lane1.mark(5, reset=True)
    lane1.sync([3, 4])
    random_traffic(lane1, [3, 4], 6)
    lane1.counters()
    lane1.section("ask levels of a snapshot")
    lane1.venue.fill(4, 2, 14)
    lane1.skip(4, 1)
    assert lane1.random_update(4) == "gap"
    _, minimum = lane1.expect_request()
    lane1.mark(6)
    lane1.serve(4, minimum, beat_gap=30, process=False)
    lane1.mark(7, reset=True)
    lane1.sync([4, 5])
    random_traffic(lane1, [4, 5], 6)
    lane1.counters()
    lane1.end()
    return [lane0, lane1]


def power_limit():
    lane0 = lane0_traffic(700, 6, 400)

    lane1 = LaneScript(1, 701)
    fill_random(lane1, range(6))
    lane1.section("egress held off")
    segment_traffic(lane1, [0, 1], 10)
    lane1.mark(1)
    random_traffic(lane1, [0, 1], 3)
    lane1.pause(1, reset=True)
    lane1.section("after timeout")
    lane1.sync([0, 2])
    random_traffic(lane1, [0, 2], 6)
    lane1.counters()
    lane1.section("rail off")
    random_traffic(lane1, [0, 2], 4)
    lane1.mark(2, reset=True)
    lane1.sync([2, 5])
    random_traffic(lane1, [2, 5], 6)
    lane1.counters()
    lane1.section("rail off in sweep")
    random_traffic(lane1, [2, 5], 2)
    lane1.mark(3, reset=True)
    lane1.sync([5, 6])
    random_traffic(lane1, [5, 6], 4)
    lane1.counters()
    lane1.section("rail off in drain")
    lane1.mark(4)
    random_traffic(lane1, [5, 6], 3)
    lane1.pause(4, reset=True)
    lane1.sync([6, 7])
    random_traffic(lane1, [6, 7], 4)
    lane1.counters()
    lane1.end()
    return [lane0, lane1]


def drain_snapshot():
    lane0 = lane0_traffic(1100, 4, 200)

    lane1 = LaneScript(1, 1101)
    lane1.section("snapshot in flight at the drain")
    lane1.venue.start_at(10, 4)
    lane1.venue.fill(10, 0, 8)
    assert lane1.update(10, ASK, VERIFY, 0, 0) == "gap"
    assert lane1.expect_request() == (10, 4)
    lane1.mark(1)
    lane1.serve(10, 5, beat_gap=12, process=False)

    # Offer a second reply right behind the first. Lane 1 must leave it waiting until it is powered up again.
    lane1.snapshot(snapshot_beats(5, 10, Book()), process=False)
    lane1.pause(1, reset=True)

    lane1.section("discarded snapshot at the drain")
    lane1.venue.fill(1, 4, 6)
    lane1.venue.fill(12, 1, 2)
    lane1.sync([1, 2])
    random_traffic(lane1, [1, 2], 6)
    lane1.counters()
    lane1.mark(2)
    assert lane1.serve(1, lane1.venue.sequence[1], beat_gap=12) == "unrequested"

    # Space the second reply's beats 400 cycles apart, because reading it in the drain would pass DRAIN_LIMIT
    assert lane1.serve(12, lane1.venue.sequence[12], beat_gap=400) == "unrequested"
    lane1.pause(2, reset=True)

    # Offer an empty reply 2 cycles after an update starts. The lane judges it once the update has
    # left, by then in the drain.
    lane1.section("empty reply judged in the drain")
    lane1.venue.start_at(5, 8)
    lane1.sync([3])
    assert lane1.update(5, BID, VERIFY, 0, 0) == "gap"
    assert lane1.expect_request() == (5, 8)
    lane1.mark(3)
    assert lane1.random_update(3) == "applied"
    lane1.snapshot(snapshot_beats(9, 5, Book()), process=False, quiet=2)
    lane1.snapshot(snapshot_beats(9, 5, Book()), process=False)
    lane1.pause(3, reset=True)

    lane1.section("after the drains")
    lane1.sync([1, 3, 10, 12])
    random_traffic(lane1, [1, 3, 10, 12], 8)
    lane1.counters()

    # Hold an empty reply at pause 14 and 15. The bench resumes the script so that the header is
    # taken in the first and then in the second cycle of DRAIN, with a second reply offered behind it.
    for number, instrument in ((4, 6), (5, 7)):
        lane1.section("empty reply taken in the drain, %d" % (number - 3))
        assert lane1.update(instrument, BID, VERIFY, 0, 0) == "gap"
        lane1.expect_request()
        lane1.wait(QUIET_CYCLES)
        lane1.pause(10 + number)
        reply = lane1.venue.snapshot(instrument, lane1.venue.sequence[instrument])
        assert len(reply) == 1 and reply[0][1] and reply[0][2]
        lane1.snapshot(reply, process=False, quiet=0)
        lane1.snapshot(snapshot_beats(lane1.venue.sequence[instrument], instrument, Book()), process=False)
        lane1.pause(number, reset=True)

    # The bench raises the off request in the ask pass of the replay
    fill_random(lane1, [8, 9])
    cut_replay(lane1, 8, 9, 6)
    lane1.snapshot(snapshot_beats(lane1.venue.sequence[8], 8, Book()), process=False)
    lane1.pause(6, reset=True)

    lane1.section("after the last drains")
    lane1.sync([6, 8])
    random_traffic(lane1, [6, 8], 6)
    lane1.counters()
    lane1.end()
    return [lane0, lane1]


def backpressure():
    scripts = []
    for lane in range(2):
        script = LaneScript(lane, 800 + lane)
        fill_random(script, range(12), 2, 20)
        script.section("sync 12 books")
        script.sync(range(12))
        script.section("random traffic")
        for round_number in range(6):
            random_traffic(script, list(range(12)), 12)
            instrument = script.random.randrange(12)
            if round_number % 2:
                script.skip(instrument, 1)
                assert script.random_update(instrument) == "gap"
            else:
                assert script.random_update(instrument, corrupt=True) == "mismatch"
            script.random_update(instrument)
            _, minimum = script.expect_request()
            script.serve(instrument, minimum)
        random_traffic(script, list(range(12)), 12)
        script.counters()
        script.end()
        scripts.append(script)
    return scripts


def registers():
    lane0 = LaneScript(0, 900)
    lane0.pause(1)
    lane0.section("ingress enable")
    lane0.sync([0])
    lane0.pause(2)
    random_traffic(lane0, [0], 1)
    lane0.pause(3)
    random_traffic(lane0, [0], 1)
    lane0.counters()
    lane0.section("older deltas")
    lane0.pause(4)
    stale = lane0.venue.sequence[0] - 1000
    for index in range(600):
        lane0.send(Delta(0, BID, VERIFY, 0, 0, stale + index, 0))
    lane0.drain()
    lane0.pause(5)
    lane0.end()

    lane1 = LaneScript(1, 901)
    lane1.pause(1)
    lane1.section("ingress enable")
    lane1.sync([0])
    lane1.pause(2)
    random_traffic(lane1, [0], 1)
    lane1.pause(3)
    random_traffic(lane1, [0], 1)
    lane1.counters()
    lane1.pause(4)
    lane1.end()
    return [lane0, lane1]


TESTS = {
    "workload": workload,
    "review": review,
    "resync": resync,
    "reset_traffic": reset_traffic,
    "reset_sweep": reset_sweep,
    "power": power,
    "power_limit": power_limit,
    "drain_snapshot": drain_snapshot,
    "backpressure": backpressure,
    "registers": registers,
    "reset_replay": reset_replay,
}


def main():
    self_test()
    os.makedirs(OUTPUT, exist_ok=True)
    for name, build in TESTS.items():
        scripts = build()
        for script in scripts:
            script.write(name)
        print("%-14s %s" % (name, "  ".join("lane %d: %d records" % (s.lane, sum(1 for line in s.lines if not line.startswith("//")))
                                           for s in scripts)))


if __name__ == "__main__":
    main()
