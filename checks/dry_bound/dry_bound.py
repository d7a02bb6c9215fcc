#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# dry_bound.py : worst-case runway of a started lane packet
# -----------------------------------------------------------------------------

import argparse
import collections
import functools
import itertools
import multiprocessing
import os
import pathlib
import random
import re
import sys
import time

ROOT    = pathlib.Path(__file__).resolve().parents[2]
WRITER  = "rtl/top/dlp_lane_writer.sv"
ARBITER = "rtl/top/dlp_read_arbiter.sv"

# =============================================================================
# Timing of one writer and its lane, in clk_core cycles
# =============================================================================

# From the arbiter's winner cycle
GRANT_SEEN    = 1    # grant register, the next request may be issued
HAND_SEEN     = 2    # slot_granted, the row counts in hand
RETURN_EXTRA  = 1    # receive register to slot_filled, after RETURN_STAGES

# From a cycle of writer state to urgent_flags at the arbiters
URGENT_SEEN   = 2

# From the cycle a word is written
PUBLISH_SEEN  = 2    # the first link edge that may read it ends this much later
LANE_LOADED   = 6    # link read edge to the lane output register's load

SLOTS         = 4
CROSSING      = 4
PARTS         = 4
MAX_CLUSTERS  = 16
HEADER_WORDS  = 2

# Allocator words of one crossing
NOTHING, SHORT, CLUSTERS = 0, 1, 2
ASSIGNMENT_NAMES = ("no assignment", "two-word packet", "packet with clusters")

# Row entries not yet granted
ELIGIBLE_NEXT = 1000
ELIGIBLE      = 1001

INFINITE      = 10 ** 6
PRE_FLOOR     = -60

# =============================================================================
# Parameters
# =============================================================================


class Timing:
    def __init__(self, start_words, urgent_words, start_clusters, lanes, return_stages):
        self.start_words = start_words
        self.urgent_words = urgent_words
        self.start_clusters = start_clusters
        self.lanes = lanes
        self.urgent_wait = lanes - 1
        self.row_written = return_stages + RETURN_EXTRA
        self.landed = -self.row_written


def rtl_text(path):
    if not (ROOT / path).is_file():
        sys.exit(f"dry_bound: no {path} under {ROOT}")
    return (ROOT / path).read_text()


def rtl_parameter(path, name, required=True):
    found = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", rtl_text(path))
    if found is None and required:
        sys.exit(f"dry_bound: no localparam {name} in {path}")
    return int(found.group(1)) if found else None


def urgent_class():
    # the writer's URGENT_WORDS and the arbiter's urgent input
    return (rtl_parameter(WRITER, "URGENT_WORDS", required=False) is not None
            and re.search(r"input\s+logic\s*\[[^]]*\]\s*urgent\s*,", rtl_text(ARBITER)) is not None)


# =============================================================================
# Packet shapes
# =============================================================================


class Shape:
    def __init__(self, sequence, timing):
        rows = []
        for part, count in enumerate(sequence):
            row_count = (count + 3) // 4
            for row in range(row_count):
                words = 4 if row < row_count - 1 else (count - 1) % 4 + 1
                rows.append((part, words, row == row_count - 1))
        self.sequence = sequence
        self.count = len(rows)
        self.part = [row[0] for row in rows]
        self.words = [row[1] for row in rows]
        self.last = [row[2] for row in rows]
        self.first = []
        word = HEADER_WORDS
        for row in rows:
            self.first.append(word)
            word += row[1]
        self.total = word
        self.timing = timing

    def counts(self):
        return tuple(self.sequence) + (0,) * (PARTS - len(self.sequence))

    def name(self):
        return " ".join(str(count) for count in self.counts())


def sequences(start_clusters):
    # The writer skips empty partitions and the ports are alike, so a shape
    # is the sequence of its nonempty partitions' counts. A packet of
    # START_CLUSTERS cluster words or fewer is whole before it starts.
    for length in range(1, PARTS + 1):
        for sequence in itertools.product(range(1, MAX_CLUSTERS + 1), repeat=length):
            if sum(sequence) > start_clusters:
                yield sequence


# =============================================================================
# Allocator words
# =============================================================================

# The allocator's select in cycle X puts an assignment's first word on the
# FIFO port in X+2, phase q0, and a two-word packet's second word in q1. The
# CRC of a packet with clusters leaves the combination in X+5 and waits for
# the next assignment's words, so it takes q0, q1 or q2 of the next
# crossing. Phase q3 is never taken. Link edges end the cycles q0 and q2.


def steal(phase, push_left, crc_pending, owed, assignment):
    if phase == 0:
        crc_pending = owed
        push_left = (0, 2, 1)[assignment]
        owed = 1 if assignment == CLUSTERS else 0
    if push_left:
        return "push", push_left - 1, crc_pending, owed
    if crc_pending:
        return "crc", push_left, 0, owed
    return None, push_left, crc_pending, owed


def link_edge(phase):
    return phase % 2 == 0


# =============================================================================
# Exact search
# =============================================================================

# Cycle 0 is the pop, the first cluster word's write. Until the start the
# arbiters may grant or refuse each request in any cycle and the allocator
# may send any words, so every state up to the start is searched.
#
# From the start, runway counts at most the words ahead of the first row
# not granted, so the writer is urgent while a row r waits and its first
# word a_r is less than URGENT_WORDS ahead of the lane. The arbiter then
# grants r within urgent_wait cycles of max(eligible, onset), onset being
# when urgent_flags shows it. Its real urgency can only come earlier, so
# these grants at their latest bound every real grant. With grants so
# fixed, a later grant or another allocator word makes no later event
# earlier, so after the start only the allocator words are searched, and a
# crossing without an assignment is never worse than a two-word packet.


def onset(shape, row, since_link, start_offset):
    # Cycles from now until the arbiters surely see the writer urgent while
    # row waits. since_link is now less s0, start_offset the start cycle less s0.
    return max(start_offset + 1 + URGENT_SEEN - since_link,
               2 * (shape.first[row] - shape.timing.urgent_words) + 1 + URGENT_SEEN - since_link)


def pop_states(shape):
    # Rows 1 to 3 at the pop: not issued, waiting, in flight or landed. A row
    # issued before the pop behind one of its own partition needed that
    # row's grant a cycle earlier.
    landed = shape.timing.landed
    options = ["idle", "waiting"] + list(range(landed + 1, 0)) + [landed]
    extra = min(SLOTS - 1, shape.count - 1)
    found = set()
    for combination in itertools.product(options, repeat=extra):
        entries = [landed]
        valid = True
        for index, status in enumerate(combination):
            row = index + 1
            if status == "idle":
                valid = all(later == "idle" for later in combination[index:])
                break
            before = entries[row - 1]
            if shape.part[row] == shape.part[row - 1]:
                if before >= ELIGIBLE_NEXT or before > -GRANT_SEEN - 1:
                    valid = False
                elif status == landed and before != landed:
                    valid = False
                elif status not in ("waiting", landed) and before != landed and status < before + 2:
                    valid = False
                if not valid:
                    break
            entries.append(ELIGIBLE if status == "waiting" else status)
        if valid:
            found.add(tuple(entries))
    steals = [(0, 0, 0, 0)] + [(phase, 0, 0, owed) for phase in (1, 2, 3) for owed in (0, 1)]
    states = []
    for entries in sorted(found):
        for phase, push_left, crc_pending, owed in steals:
            states.append((0, 0, len(entries), entries, phase, push_left, crc_pending, owed, PRE_FLOOR))
    return states


def in_hand(shape, writing, written, rows):
    # words in hand as the writer counts them, and the rows they cover
    words = 0
    chain = 0
    for index, entry in enumerate(rows):
        if entry >= ELIGIBLE_NEXT or entry > -HAND_SEEN:
            break
        row = writing + index
        if entry <= shape.timing.landed:
            words += shape.words[row]
        else:
            words += 1 if shape.last[row] else 4
        chain += 1
    if chain:
        words -= written
    return words, chain


def issue_free(shape, writing, issued, rows):
    # a staging slot and the partition's request register are free
    if issued >= shape.count or issued - writing >= SLOTS:
        return False
    if issued > 0 and issued - 1 >= writing and shape.part[issued - 1] == shape.part[issued]:
        entry = rows[issued - 1 - writing]
        return entry < ELIGIBLE_NEXT and entry <= -GRANT_SEEN
    return True


def shifted(entries, landed):
    return tuple(ELIGIBLE if entry >= ELIGIBLE_NEXT else max(entry - 1, landed) for entry in entries)


def pre_step(shape, state, assignment, first_cycle, record=None):
    # One cycle before the start: the next states, one per set of grants,
    # or the states at the start with the slack of the words written so far
    writing, written, issued, rows, phase, push_left, crc_pending, owed, pre_worst = state
    timing = shape.timing
    taken, push_left, crc_pending, owed = steal(phase, push_left, crc_pending, owed, assignment)
    if first_cycle and taken:
        return None

    # write
    next_writing, next_written = writing, written
    wrote = False
    if taken is None and writing < shape.count and rows and rows[0] <= timing.landed:
        word = shape.first[writing] + written
        pre_worst = max(pre_worst, -2 * word)
        wrote = True
        if record is not None:
            record.append(("write", word, writing, None))
        next_written += 1
        if next_written == shape.words[writing]:
            next_writing, next_written = writing + 1, 0
    elif taken and record is not None:
        record.append(("steal", taken))

    # start rule on this cycle's registers
    start = wrote and next_writing == shape.count
    if not first_cycle and not start:
        words, chain = in_hand(shape, writing, written, rows)
        before = shape.first[writing] + written
        start = (before + (1 if wrote else 0) >= HEADER_WORDS + timing.start_clusters
                 and (chain == shape.count - writing or before + words >= timing.start_words))

    # issue
    next_issued = issued
    entries = list(rows)
    if issue_free(shape, writing, issued, rows):
        entries.append(ELIGIBLE_NEXT)
        next_issued += 1
        if record is not None:
            record.append(("issue", issued))
    if next_writing > writing:
        entries = entries[1:]

    if start:
        # Word 0 is read at the first link edge at least PUBLISH_SEEN after
        # the start cycle, or a link cycle later on a lane still sending an
        # earlier word. Later still is no worse: every deadline and onset
        # moves four cycles and the pop stays where it was.
        entries = shifted(entries, timing.landed)
        results = []
        for busy in (0, 1):
            start_offset = -PUBLISH_SEEN - (0 if link_edge(phase + PUBLISH_SEEN) else 1) - 2 * busy
            since_link = start_offset + 1
            fixed = tuple(onset(shape, next_writing + index, since_link, start_offset) + timing.urgent_wait
                          if entry >= ELIGIBLE_NEXT else entry
                          for index, entry in enumerate(entries))
            slack = -start_offset - PUBLISH_SEEN - pre_worst if pre_worst > PRE_FLOOR else INFINITE
            results.append(((next_writing, next_written, next_issued, fixed, (phase + 1) % CROSSING,
                             push_left, crc_pending, owed, since_link, start_offset), slack))
        return ("start", results)

    # grants, any set of the waiting requests
    waiting = [index for index, entry in enumerate(entries) if entry == ELIGIBLE]
    following = []
    for mask in range(1 << len(waiting)):
        granted = list(entries)
        rows_granted = []
        for bit, index in enumerate(waiting):
            if mask >> bit & 1:
                granted[index] = 0
                rows_granted.append(next_writing + index)
        following.append((mask, (next_writing, next_written, next_issued, shifted(granted, timing.landed),
                                 (phase + 1) % CROSSING, push_left, crc_pending, owed,
                                 max(pre_worst - 1, PRE_FLOOR)), rows_granted))
    return ("run", following)


def post_step(shape, state, assignment, record=None):
    writing, written, issued, rows, phase, push_left, crc_pending, owed, since_link, start_offset = state
    timing = shape.timing
    taken, push_left, crc_pending, owed = steal(phase, push_left, crc_pending, owed, assignment)

    next_writing, next_written = writing, written
    slack = INFINITE
    if taken is None and rows and rows[0] <= timing.landed:
        word = shape.first[writing] + written
        slack = 2 * word - PUBLISH_SEEN - since_link
        if record is not None:
            record.append(("write", word, writing, slack))
        next_written += 1
        if next_written == shape.words[writing]:
            next_writing, next_written = writing + 1, 0
    elif taken and record is not None:
        record.append(("steal", taken))

    next_issued = issued
    entries = list(rows)
    if issue_free(shape, writing, issued, rows):
        grant = max(1, onset(shape, issued, since_link, start_offset)) + timing.urgent_wait
        entries.append(grant)
        next_issued += 1
        if record is not None:
            record.append(("issue", issued, grant))
    if next_writing > writing:
        entries = entries[1:]
    after = (next_writing, next_written, next_issued, tuple(max(entry - 1, timing.landed) for entry in entries),
             (phase + 1) % CROSSING, push_left, crc_pending, owed, since_link + 1, start_offset)
    return after, slack


def pre_start(shape):
    # Every state at the start, with the least slack of the words written
    # before it. A state is kept once, with the latest writes of the paths
    # that reach it, and taken up again when a path brings later ones.
    starts = {}
    parents = {}
    latest = {}
    queue = collections.deque((state, True) for state in pop_states(shape))
    while queue:
        state, first_cycle = queue.popleft()
        if not first_cycle and latest[state[:-1]] != state[-1]:
            continue
        for assignment in ((NOTHING, SHORT, CLUSTERS) if state[4] == 0 else (NOTHING,)):
            result = pre_step(shape, state, assignment, first_cycle)
            if result is None:
                continue
            if result[0] == "start":
                for after, slack in result[1]:
                    if after not in starts or starts[after][0] > slack:
                        starts[after] = (slack, state, first_cycle, assignment)
                continue
            for mask, following, rows_granted in result[1]:
                key, worst = following[:-1], following[-1]
                if key not in latest or latest[key] < worst:
                    latest[key] = worst
                    parents[following] = (state, first_cycle, assignment, mask)
                    queue.append((following, False))
    return starts, parents


def post_start(shape, memo, state):
    found = memo.get(state)
    if found is not None:
        return found[0]
    if state[0] == shape.count:
        memo[state] = (INFINITE, None)
        return INFINITE
    best = (INFINITE + 1, None)
    for assignment in ((SHORT, CLUSTERS) if state[4] == 0 else (NOTHING,)):
        after, slack = post_step(shape, state, assignment)
        value = min(slack, post_start(shape, memo, after))
        if value < best[0]:
            best = (value, assignment)
    memo[state] = best
    return best[0]


def exact(shape, want_path=False):
    starts, parents = pre_start(shape)
    memo = {}
    worst = (INFINITE, 0, None)
    for after, (pre_slack, before, first_cycle, assignment) in starts.items():
        value = min(pre_slack, post_start(shape, memo, after))
        busy = 1 if after[9] < -PUBLISH_SEEN - 1 else 0
        if (value, busy) < worst[:2]:
            worst = (value, busy, after)
    worst = (worst[0], worst[2])
    if not want_path or worst[1] is None:
        return worst[0], None

    # decisions back to the pop, then forward from the start
    after = worst[1]
    pre_slack, state, first_cycle, assignment = starts[after]
    decisions = [(state, first_cycle, assignment, None)]
    while not first_cycle:
        state, first_cycle, assignment, mask = parents[state]
        decisions.append((state, first_cycle, assignment, mask))
    decisions.reverse()
    post = []
    state = after
    while state[0] < shape.count:
        assignment = memo[state][1]
        post.append((state, assignment))
        state, _ = post_step(shape, state, assignment)
    return worst[0], (decisions, after, post)


# =============================================================================
# Timeline
# =============================================================================


def describe(shape, record, phase, assignment):
    notes = []
    if phase == 0:
        notes.append(ASSIGNMENT_NAMES[assignment])
    for item in record:
        if item[0] == "write":
            word, row, slack = item[1], item[2], item[3]
            text = f"write word {word} (row {row}, partition {shape.part[row]})"
            if slack is not None:
                text += f", slack {slack}"
            notes.append(text)
        elif item[0] == "steal":
            notes.append(f"{item[1]} word")
        elif item[0] == "issue":
            notes.append(f"issue row {item[1]}")
    return notes


def timeline(shape, path):
    pre_path, start, post_path = path
    state = pre_path[0][0]
    held = []
    for index, entry in enumerate(state[3]):
        if entry == shape.timing.landed:
            held.append(f"row {index} landed")
        elif entry >= ELIGIBLE_NEXT:
            held.append(f"row {index} waiting")
        else:
            held.append(f"row {index} granted in cycle {entry}")
    held.append(f"cycle 0 in q{state[4]}")
    if state[7]:
        held.append("a CRC owed to the next crossing")
    lines = ["  at the pop: " + ", ".join(held),
             "  cycle  phase  events, cycle 0 writes the first cluster word"]

    cycle = 0
    grants = {}
    first_dry = None
    steps = [(state, first_cycle, assignment, mask, True) for state, first_cycle, assignment, mask in pre_path]
    steps += [(state, False, assignment, None, False) for state, assignment in post_path]
    for state, first_cycle, assignment, mask, before_start in steps:
        record = []
        if before_start:
            result = pre_step(shape, state, assignment, first_cycle, record)
        else:
            post_step(shape, state, assignment, record)
        notes = describe(shape, record, state[4], assignment)
        if before_start and result[0] == "run":
            for each_mask, _, rows_granted in result[1]:
                if each_mask == mask:
                    notes.extend(f"grant row {row}" for row in rows_granted)
        elif before_start:
            link_start = cycle + 1 - start[8]
            busy = ", after an earlier packet's last word" if start[9] < -PUBLISH_SEEN - 1 else ""
            notes.append(f"start rule holds, the lane reads word 0 at the link edge ending cycle {link_start}{busy}")
            for index, entry in enumerate(start[3]):
                if entry > 0:
                    grants[cycle + 1 + entry] = start[0] + index
        else:
            for item in record:
                if item[0] == "issue":
                    grants[cycle + item[2]] = item[1]
                if item[0] == "write" and item[3] < 0 and first_dry is None:
                    first_dry = (item[1], item[2], cycle, -item[3])
            if cycle in grants:
                notes.append(f"grant row {grants[cycle]}, the latest the arbiter allows")
        if notes:
            lines.append(f"  {cycle:5d}  q{state[4]}     {'; '.join(notes)}")
        cycle += 1
    return "\n".join(lines), first_dry


# =============================================================================
# Max-plus bound
# =============================================================================

# A lower bound of the exact search's slack, fast enough for every shape.
# The writer's stream is bounded by the allocator words that any interval
# can hold (every q0 and q1, and one q2 more), the rows granted before the
# start by the latest grants that still meet the start rule in cycle h, and
# the others by the urgent grant above. A start four cycles later, or a lane
# still busy, only moves the pop earlier against the rest, so h runs over
# the four cycles from the first that the start rule allows.


def service_spans(limit):
    spans = []
    for phase in range(CROSSING):
        row = [0]
        for count in range(1, limit):
            length = 0
            while True:
                length += 1
                base = sum(1 for k in range(length) if (phase + k) % CROSSING in (0, 1))
                able = sum(1 for k in range(length) if (phase + k) % CROSSING in (0, 1, 2))
                if length - min(able, base + 1) >= count:
                    break
            row.append(length - 1)
        spans.append(row)
    return spans


SPANS     = service_spans(HEADER_WORDS + PARTS * MAX_CLUSTERS + 2)
SPAN_LOW  = [min(SPANS[phase][count] - 2 * count for count in range(1, len(SPANS[phase]))) for phase in range(CROSSING)]
SPAN_HIGH = [max(SPANS[phase][count] - 2 * count for count in range(1, len(SPANS[phase]))) for phase in range(CROSSING)]


def bound_scenario(shape, h, phase, landed_rows):
    timing = shape.timing
    count = shape.count
    first = shape.first
    words = shape.words
    delay = timing.row_written
    held_last = HEADER_WORDS + timing.start_clusters - 1
    link_start = h + PUBLISH_SEEN + (0 if link_edge(phase + h + PUBLISH_SEEN) else 1)

    # rows granted before the start, at the latest that meets the rule at h
    cap = [None] * count
    total = HEADER_WORDS
    chain = 0
    for row in range(count):
        landed = row == 0 or first[row] <= held_last or row in landed_rows
        if row == 0:
            cap[row] = -delay
        elif first[row] <= held_last:
            cap[row] = h - delay - (held_last - first[row])
        elif landed:
            cap[row] = h - delay
        else:
            cap[row] = h - HAND_SEEN
        total += words[row] if (landed or not shape.last[row]) else 1
        chain = row + 1
        if total >= timing.start_words and first[row] + words[row] > held_last:
            break
    if any(row >= chain for row in landed_rows):
        return None
    for row in range(chain - 2, 0, -1):
        if shape.part[row] == shape.part[row + 1]:
            cap[row] = min(cap[row], cap[row + 1] - 2)

    issue = [0] * count
    grant = [0] * count
    end = [0] * count
    # the last word the start waits for is written by h, so a busy stretch
    # that takes it in ends by h
    candidates = [(h + 1, held_last + 1)]
    floor = h + 1 - 2 * (held_last + 1) + SPAN_LOW[(phase + h + 1) % CROSSING]
    least = INFINITE
    for row in range(count):
        if row == 0:
            issue[row] = cap[0] - 1
            grant[row] = cap[0]
        else:
            latest = max(issue[row - 1] + 1, 0)
            if shape.part[row] == shape.part[row - 1]:
                latest = max(latest, grant[row - 1] + GRANT_SEEN)
            if row >= SLOTS:
                latest = max(latest, end[row - SLOTS] + 1)
            if row < chain:
                issue[row] = min(latest, cap[row] - 1)
                grant[row] = cap[row]
            else:
                issue[row] = latest
                urgent = max(h + 1 + URGENT_SEEN,
                             link_start + 2 * (first[row] - timing.urgent_words) + 1 + URGENT_SEEN)
                grant[row] = max(issue[row] + 1, urgent) + timing.urgent_wait
        if first[row] > held_last:
            # a stream start that surely ends earlier than another's is dropped
            arrival = grant[row] + delay
            reach = arrival - 2 * first[row]
            if reach + SPAN_HIGH[(phase + arrival) % CROSSING] >= floor:
                candidates.append((arrival, first[row]))
                low = reach + SPAN_LOW[(phase + arrival) % CROSSING]
                if low > floor:
                    floor = low
                    candidates = [(start, first_word) for start, first_word in candidates
                                  if start - 2 * first_word + SPAN_HIGH[(phase + start) % CROSSING] >= floor]
        for offset in range(words[row]):
            word = first[row] + offset
            if word <= held_last:
                written = h - (held_last - word)
            else:
                written = -INFINITE
                for start, first_word in candidates:
                    value = start + SPANS[(phase + start) % CROSSING][word - first_word + 1]
                    if value > written:
                        written = value
            least = min(least, link_start + 2 * word - PUBLISH_SEEN - written)
        end[row] = written
    return least


def bound(shape):
    # landed last rows shorten the chain, so only those of the longest count
    held_last = HEADER_WORDS + shape.timing.start_clusters - 1
    total = HEADER_WORDS
    longest = shape.count
    for row in range(shape.count):
        landed = row == 0 or shape.first[row] <= held_last
        total += shape.words[row] if (landed or not shape.last[row]) else 1
        if total >= shape.timing.start_words and shape.first[row] + shape.words[row] > held_last:
            longest = row + 1
            break
    lasts = [row for row in range(1, longest) if shape.last[row] and shape.first[row] > held_last]
    choices = [()]
    for size in range(1, len(lasts) + 1):
        choices.extend(itertools.combinations(lasts, size))
    least = INFINITE
    for h in range(held_last - HEADER_WORDS, held_last - HEADER_WORDS + CROSSING):
        for phase in range(CROSSING):
            for landed_rows in choices:
                value = bound_scenario(shape, h, phase, set(landed_rows))
                if value is not None and value < least:
                    least = value
    return least


def shape_bound(timing, sequence):
    return bound(Shape(sequence, timing))


def shape_exact(timing, sequence):
    sys.setrecursionlimit(20000)
    return exact(Shape(sequence, timing))[0]


# =============================================================================
# Main
# =============================================================================


def main():
    parser = argparse.ArgumentParser(description="Worst-case runway of a started lane packet")
    parser.add_argument("--start-words", type=int)
    parser.add_argument("--urgent-words", type=int)
    parser.add_argument("--start-clusters", type=int)
    parser.add_argument("--shape", help="cluster counts n0,n1,n2,n3 of one shape")
    parser.add_argument("--timeline", action="store_true", help="print the worst shape's timeline")
    parser.add_argument("--compare", type=int, default=0, metavar="N",
                        help="hold the bound to the exact search on N random shapes")
    parser.add_argument("--jobs", type=int, default=min(8, os.cpu_count() or 1))
    arguments = parser.parse_args()

    # Without the urgent class a waiting request has no bound, so the check
    # then runs only for an URGENT_WORDS given here
    if not urgent_class():
        if arguments.urgent_words is None:
            print("FAIL  dry_bound  the read arbiters have no urgent class, so a waiting request has no bound")
            sys.exit(1)
        print("the RTL has no urgent class, so the figures below hold for the arbitration "
              "of checks/dry_bound/README.rst, section 2")
    timing = Timing(
        arguments.start_words if arguments.start_words is not None else rtl_parameter(WRITER, "START_WORDS"),
        arguments.urgent_words if arguments.urgent_words is not None else rtl_parameter(WRITER, "URGENT_WORDS"),
        arguments.start_clusters if arguments.start_clusters is not None else rtl_parameter(WRITER, "START_CLUSTERS"),
        rtl_parameter("rtl/common/dlp_pkg.sv", "NUM_LANES"),
        rtl_parameter(ARBITER, "RETURN_STAGES"))
    sys.setrecursionlimit(20000)
    print(f"start words {timing.start_words}, urgent words {timing.urgent_words}, "
          f"start clusters {timing.start_clusters}, {timing.lanes} lanes, "
          f"rows written {timing.row_written} cycles after their grant, words in the lane "
          f"register {PUBLISH_SEEN + LANE_LOADED} or more cycles after their write")

    # bound of every shape, then the exact search in the order of the bound
    # until the bound reaches the worst slack found
    begin = time.time()
    if arguments.shape:
        sequence = tuple(count for count in (int(value) for value in arguments.shape.split(",")) if count)
        if sum(sequence) <= timing.start_clusters:
            sys.exit(f"dry_bound: a shape of {timing.start_clusters} clusters or fewer is whole before it starts")
        shapes = [sequence]
    else:
        shapes = list(sequences(timing.start_clusters))
    jobs = max(1, arguments.jobs)
    pool = multiprocessing.Pool(jobs) if jobs > 1 and len(shapes) > 1 else None
    run = pool.map if pool else lambda function, items, chunksize=1: list(map(function, items))
    values = run(functools.partial(shape_bound, timing), shapes, chunksize=256)
    candidates = sorted(zip(values, shapes))
    bounded = time.time() - begin

    worst = INFINITE
    worst_shapes = []
    searched = set()
    index = 0
    while index < len(candidates) and candidates[index][0] < worst:
        batch = [sequence for value, sequence in candidates[index:index + 4 * jobs] if value < worst]
        index += 4 * jobs
        for sequence, slack in zip(batch, run(functools.partial(shape_exact, timing), batch, chunksize=1)):
            searched.add(sequence)
            if slack < worst:
                worst, worst_shapes = slack, [sequence]
            elif slack == worst:
                worst_shapes.append(sequence)
    if pool:
        pool.close()
    worst_shapes.sort(key=lambda sequence: candidates.index((shape_bound(timing, sequence), sequence)))
    unsearched = sum(1 for value, sequence in candidates if value == worst and sequence not in searched)
    print(f"{len(candidates)} shapes bounded in {bounded:.0f} s, {len(searched)} searched exactly "
          f"in {time.time() - begin - bounded:.0f} s")

    if arguments.compare:
        generator = random.Random(1)
        for _ in range(arguments.compare):
            sequence = tuple(generator.randint(1, MAX_CLUSTERS) for _ in range(generator.randint(1, PARTS)))
            if sum(sequence) <= timing.start_clusters:
                continue
            shape = Shape(sequence, timing)
            low, high = bound(shape), exact(shape)[0]
            if low > high:
                print(f"FAIL  dry_bound/compare  shape {shape.name()}: bound {low} above exact {high}")
                sys.exit(1)
        print(f"bound at or below the exact search on {arguments.compare} random shapes")

    names = ", ".join(Shape(sequence, timing).name() for sequence in worst_shapes[:6])
    print(f"least slack {worst} cycles in shape {names}" +
          (f" and {len(worst_shapes) - 6} more" if len(worst_shapes) > 6 else "") +
          (f"; {unsearched} shapes more have a bound of {worst} and were not searched" if unsearched else ""))
    verdict = "PASS" if worst >= 0 else "FAIL"
    if verdict == "FAIL" or arguments.timeline:
        shape = Shape(worst_shapes[0], timing)
        slack, path = exact(shape, want_path=True)
        print(f"shape {shape.name()}, {shape.total} words, rows (partition/words) "
              + " ".join(f"{row}:{shape.part[row]}/{shape.words[row]}" for row in range(shape.count)))
        text, first_dry = timeline(shape, path)
        if first_dry:
            word, row, cycle, late = first_dry
            print(f"runs dry at word {word} (row {row}, partition {shape.part[row]}), "
                  f"written in cycle {cycle}, {late} cycle{'s' if late > 1 else ''} after the last cycle the lane could take it")
        print(text)
    print(f"{verdict}  dry_bound  least slack {worst} clk_core cycles")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
