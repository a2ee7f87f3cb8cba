#!/usr/bin/env python3
# =============================================================================
# hoolock_ref.py : reference model of the path selector
# =============================================================================

import argparse
import contextlib
import copy
import os
import sys

# -----------------------------------------------------------------------------
# Sizes and codes
# -----------------------------------------------------------------------------

PATHS = 8
WAYS = 4
SETS = 32
ROWS = SETS * WAYS
PAIRS = ROWS * PATHS
CATALOG = 256
COUNTERS = 9

SEL_PATH, SEL_NOPATH, SEL_PROBE, SEL_NOENTRY = 0, 1, 2, 3
FB_ACK, FB_ECN, FB_PROBE, FB_LOSS = 0, 1, 2, 3

(SELECTIONS, NO_PATH, MISSES, FILLS, FB_APPLIED, FB_DROPPED,
 INFLIGHT_EXCESS, PROBES_SENT, PROBES_LOST) = range(COUNTERS)

LFSR_RESET = 0xACE1

REG_ID = 0x0000
REG_STATUS = 0x0001
REG_DEF_WEIGHT = 0x0010
REG_DEF_WINDOW = 0x0011
REG_DEF_SRTT = 0x0012
REG_MAX_WEIGHT = 0x0013
REG_MAX_WINDOW = 0x0014
REG_PROBE_GAP = 0x0015


def mask(bits):
    return (1 << bits) - 1


def lfsr_next(value):
    feedback = ((value >> 15) ^ (value >> 13) ^ (value >> 12) ^ (value >> 10)) & 1
    return ((value << 1) & 0xFFFF) | feedback


# -----------------------------------------------------------------------------
# Field packing
# -----------------------------------------------------------------------------

def make_desc(key, group=0, cookie=0, entropy=0, no_alloc=0, reserved=0):
    return ((key & mask(50)) | (group & 31) << 50 | (cookie & mask(20)) << 55
            | (entropy & 0xFFFF) << 75 | (no_alloc & 1) << 91 | (reserved & 15) << 92)


def make_fb(kind, handle, key_check, count=0, value=0):
    return ((kind & 3) | (handle & 1023) << 2 | (key_check & mask(24)) << 12
            | (count & 255) << 36 | (value & mask(20)) << 44)


def make_sel(kind, handle=0, cookie=0, container=0):
    return (container & mask(128)) | (cookie & mask(20)) << 128 | (handle & 1023) << 148 | (kind & 3) << 158


def sel_fields(sel):
    return {"kind": sel >> 158 & 3, "handle": sel >> 148 & 1023,
            "cookie": sel >> 128 & mask(20), "container": sel & mask(128)}


class Word:
    __slots__ = ("weight", "inflight", "window", "srtt", "ecn", "catalog", "probe")

    def __init__(self, weight, window, srtt, catalog):
        self.weight = weight
        self.inflight = 0
        self.window = window
        self.srtt = srtt
        self.ecn = 0
        self.catalog = catalog
        self.probe = 0

    def pack(self):
        return (self.weight | self.inflight << 8 | self.window << 16 | self.srtt << 24
                | self.ecn << 40 | self.catalog << 48 | self.probe << 56)


# -----------------------------------------------------------------------------
# Pick rule
# -----------------------------------------------------------------------------

def pick_weights(weights, eligible, draw):
    total = sum(weights[i] for i in eligible)
    prefix = 0
    for i in eligible:
        prefix += weights[i]
        if 65536 * prefix > draw * total:
            return i
    return None


def eligible_paths(words):
    return [i for i, word in enumerate(words) if word.inflight < word.window]


def pick(words, draw):
    return pick_weights([word.weight for word in words], eligible_paths(words), draw)


# -----------------------------------------------------------------------------
# Selector model
# -----------------------------------------------------------------------------

class Ambiguous(Exception):
    """A pick that depends on whether the weights of the three operations ahead are seen."""


class Selector:
    """Processes operations one at a time in acceptance order."""

    def __init__(self):
        self.catalog = [None] * CATALOG
        self.registers = {}
        self.ring_reset()
        self.core_reset()

    def ring_reset(self):
        self.registers = {REG_DEF_WEIGHT: 16, REG_DEF_WINDOW: 8, REG_DEF_SRTT: 0,
                          REG_MAX_WEIGHT: 64, REG_MAX_WINDOW: 32, REG_PROBE_GAP: 256}

    def core_reset(self):
        self.valid = [False] * ROWS
        self.tag = [0] * ROWS
        self.words = [[Word(1, 1, 0, 0) for _ in range(PATHS)] for _ in range(ROWS)]
        self.plru = [0] * SETS
        self.lfsr = LFSR_RESET
        self.counters = [0] * COUNTERS
        self.scan = 0
        self.recent = [None, None, None]
        self.ambiguous = False

    # The three operations ahead, for the weight exception of the pick
    def remember(self, effect):
        self.recent = [effect] + self.recent[:-1]

    # Weights of each allowed outcome: 0, 1, 2 or 3 changes undone
    def outcome_weights(self, row):
        weights = [word.weight for word in self.words[row]]
        outcomes = [list(weights)]
        for effect in self.recent:
            if effect is not None and effect[1] == row:
                if effect[0] == "fill":
                    break
                weights[effect[2]] = effect[3]
            outcomes.append(list(weights))
        return outcomes

    def pick_choices(self, row, draw):
        eligible = eligible_paths(self.words[row])
        return [pick_weights(weights, eligible, draw) for weights in self.outcome_weights(row)]

    # Configuration, as copied into the core
    def ring_write(self, address, value):
        if address in (REG_DEF_WEIGHT, REG_DEF_WINDOW, REG_MAX_WEIGHT, REG_MAX_WINDOW):
            self.registers[address] = (value & 0xFF) or 1
        elif address in (REG_DEF_SRTT, REG_PROBE_GAP):
            self.registers[address] = value & 0xFFFF
        else:
            raise ValueError("not a configuration register: %04x" % address)

    def count(self, number, amount=1):
        self.counters[number] = (self.counters[number] + amount) & mask(32)

    def container(self, index):
        if self.catalog[index] is None:
            raise ValueError("catalog entry %d read before it was written" % index)
        return self.catalog[index]

    # pLRU
    def victim(self, set_index):
        bits = self.plru[set_index]
        if not bits & 1:
            return (bits >> 1) & 1
        return 2 + ((bits >> 2) & 1)

    def touch(self, set_index, way):
        bits = self.plru[set_index]
        if way < 2:
            bits = (bits | 1) & ~2
            if way == 0:
                bits |= 2
        else:
            bits = (bits & ~1) & ~4
            if way == 2:
                bits |= 4
        self.plru[set_index] = bits

    # Selection
    def descriptor(self, desc):
        key = desc & mask(50)
        group = desc >> 50 & 31
        cookie = desc >> 55 & mask(20)
        entropy = desc >> 75 & 0xFFFF
        no_alloc = desc >> 91 & 1
        set_index = key & 31
        tag = key >> 5

        draw = self.lfsr ^ entropy
        self.lfsr = lfsr_next(self.lfsr)

        self.ambiguous = False
        filled = False
        way = None
        for candidate in range(WAYS):
            row = 4 * set_index + candidate
            if self.valid[row] and self.tag[row] == tag:
                way = candidate
        if way is None:
            self.count(MISSES)
            if no_alloc:
                self.remember(None)
                return make_sel(SEL_NOENTRY, 0, cookie, 0)
            invalid = [w for w in range(WAYS) if not self.valid[4 * set_index + w]]
            way = invalid[0] if invalid else self.victim(set_index)
            row = 4 * set_index + way
            self.valid[row] = True
            self.tag[row] = tag
            regs = self.registers
            self.words[row] = [Word(regs[REG_DEF_WEIGHT], regs[REG_DEF_WINDOW], regs[REG_DEF_SRTT],
                                    8 * group + path) for path in range(PATHS)]
            self.count(FILLS)
            filled = True
        row = 4 * set_index + way
        self.touch(set_index, way)

        if filled:
            path = pick(self.words[row], draw)
        else:
            choices = self.pick_choices(row, draw)
            path = choices[0]
            self.ambiguous = len(set(choices)) > 1
        self.remember(("fill", row) if filled else None)
        if path is None:
            self.count(NO_PATH)
            return make_sel(SEL_NOPATH, row << 3, cookie, 0)
        word = self.words[row][path]
        word.inflight += 1
        self.count(SELECTIONS)
        return make_sel(SEL_PATH, row << 3 | path, cookie, self.container(word.catalog))

    # Feedback
    def feedback(self, fb):
        kind = fb & 3
        handle = fb >> 2 & 1023
        key_check = fb >> 12 & mask(24)
        count = fb >> 36 & 255
        sample = fb >> 44 & 0xFFFF
        row = handle >> 3
        word = self.words[row][handle & 7]
        width = 20 if kind == FB_PROBE else 24
        if not self.valid[row] or (key_check ^ self.tag[row]) & mask(width):
            self.count(FB_DROPPED)
            self.remember(None)
            return
        self.count(FB_APPLIED)
        regs = self.registers
        self.remember(None if kind == FB_PROBE else ("weight", row, handle & 7, word.weight))

        if kind != FB_PROBE:
            if count > word.inflight:
                self.count(INFLIGHT_EXCESS, count - word.inflight)
            word.inflight = max(0, word.inflight - count)
        if kind in (FB_ACK, FB_PROBE):
            word.srtt = word.srtt - word.srtt // 8 + sample // 8
        if kind == FB_ACK:
            word.ecn = word.ecn - word.ecn // 16
            if word.weight < regs[REG_MAX_WEIGHT]:
                word.weight += 1
            if word.window < regs[REG_MAX_WINDOW]:
                word.window += 1
        elif kind == FB_ECN:
            word.ecn = min(255, word.ecn - word.ecn // 16 + 16)
            word.weight = word.weight - word.weight // 4
            word.window = word.window - word.window // 4
        elif kind == FB_PROBE:
            word.probe = 0
        else:
            word.weight = max(1, word.weight // 2)
            word.window = max(1, word.window // 2)

    # Probe scanner
    def visit(self):
        pair = self.scan
        self.scan = (pair + 1) % PAIRS
        row = pair >> 3
        if not self.valid[row]:
            return None
        word = self.words[row][pair & 7]
        if word.probe:
            word.probe = 0
            self.count(PROBES_LOST)
            return None
        word.probe = 1
        self.count(PROBES_SENT)
        return make_sel(SEL_PROBE, pair, self.tag[row] & mask(20), self.container(word.catalog))


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------
#
# One operation per line, hexadecimal fields:
#   W addr value       configuration write through the ring
#   K index container  catalog write through the ring
#   D desc             descriptor
#   F fb               feedback event
#   B fb desc          feedback and descriptor accepted on one edge
#   I desc             descriptor sent with empty queues, latency checked
#   G count            the next count operations (B counts two) enter back to back
#   V count            scanner visits that take place here
#   Q                  wait until every output has left
#   S                  snapshot, followed by its expected counters
#   E sel              expected output, in order
#   C c0 .. c8         expected counters of the snapshot above

def checked(model, desc, strict=True):
    sel = model.descriptor(desc)
    if strict and model.ambiguous:
        raise Ambiguous("descriptor %024x: the pick depends on the weights of the operations ahead" % desc)
    return sel


def apply_op(model, fields, strict=True):
    """Runs one operation line and returns the expected lines that follow it."""
    code = fields[0]
    values = [int(field, 16) for field in fields[1:]]
    if code == "W":
        model.ring_write(values[0], values[1])
    elif code == "K":
        model.catalog[values[0]] = values[1]
    elif code in ("D", "I"):
        return ["E %040x" % checked(model, values[0], strict)]
    elif code == "F":
        model.feedback(values[0])
    elif code == "B":
        model.feedback(values[0])
        return ["E %040x" % checked(model, values[1], strict)]
    elif code == "V":
        lines = []
        for _ in range(values[0]):
            sel = model.visit()
            if sel is not None:
                lines.append("E %040x" % sel)
        return lines
    elif code == "S":
        return ["C " + " ".join("%08x" % value for value in model.counters)]
    elif code not in ("Q", "G"):
        raise ValueError("unknown operation " + code)
    return []


def expect(lines):
    model = Selector()
    result = []
    for line in lines:
        text = line.strip()
        if not text or text.startswith("#") or text[0] in "EC":
            continue
        result.append(text)
        result.extend(apply_op(model, text.split()))
    return result


def replay(lines, hooks=None, upto=None):
    """Expected outputs of a case, with hooks that change the model before
    given lines, up to and including the line numbered upto."""
    model = Selector()
    result = []
    for index, text in enumerate(lines):
        if upto is not None and index > upto:
            break
        if text[0] in "EC#":
            continue
        for hook in (hooks or {}).get(index, []):
            hook(model)
        result.extend(apply_op(model, text.split(), strict=False))
    return result


# -----------------------------------------------------------------------------
# Directed cases
# -----------------------------------------------------------------------------

class Case:
    """Collects operations and checks each against a running model."""

    def __init__(self, name):
        self.name = name
        self.model = Selector()
        self.lines = []
        self.draws = 0
        self.strict = False
        self.faults = []
        self.next_tag = 0x3A000

    def emit(self, text):
        self.lines.append(text)
        self.lines.extend(apply_op(self.model, text.split()))
        return self.lines[-1]

    def here(self):
        return len(self.lines)

    def config(self, address, value):
        self.emit("W %04x %08x" % (address, value))

    def catalog(self, index, container):
        self.emit("K %02x %032x" % (index, container))

    def entropy_for(self, draw):
        return self.model.lfsr ^ draw

    def desc(self, key, group=0, cookie=0, draw=None, entropy=0, no_alloc=0, code="D"):
        """Emits a descriptor whose pick is the same whichever weights of the three
        operations ahead it sees: a free entropy is changed, a set draw is moved
        behind three dropped feedback events."""
        for attempt in range(20):
            if draw is not None:
                entropy = self.entropy_for(draw)
            saved = copy.deepcopy(self.model)
            length = len(self.lines)
            try:
                return self.emit("%s %024x" % (code, make_desc(key, group, cookie, entropy, no_alloc)))
            except Ambiguous:
                self.model = saved
                del self.lines[length:]
                if draw is None and attempt < 16:
                    entropy = (entropy * 0x9E37 + 0x3C5 + attempt) & 0xFFFF
                else:
                    self.separate()
        raise SystemExit("case %s: no unambiguous pick for key %x" % (self.name, key))

    def separate(self):
        if self.strict:
            raise SystemExit("case %s: a pick in a back-to-back group depends on the weights ahead" % self.name)
        invalid = [row for row in range(ROWS) if not self.model.valid[row]]
        row = invalid[0] if invalid else 0
        check = 0 if invalid else (self.model.tag[0] ^ 0x800000) & mask(24)
        for _ in range(3):
            self.fb(FB_ACK, row << 3, check, 0)

    def fb(self, kind, handle, key_check, count=0, value=0):
        self.emit("F %016x" % make_fb(kind, handle, key_check, count, value))

    def both(self, fb, desc):
        return self.emit("B %016x %024x" % (fb, desc))

    def quiet(self):
        self.emit("Q")

    def snapshot(self):
        self.emit("Q")
        self.emit("S")

    def row_of(self, key):
        set_index = key & 31
        for way in range(WAYS):
            row = 4 * set_index + way
            if self.model.valid[row] and self.model.tag[row] == key >> 5:
                return row
        return None

    def fresh(self, set_index):
        self.next_tag += 0x1F3
        return key_for(set_index, self.next_tag)

    # Operations that the testbench must issue so that they enter in
    # consecutive cycles. The count is written once the group is complete.
    @contextlib.contextmanager
    def back_to_back(self):
        start = len(self.lines)
        self.lines.append("G 0")
        self.strict = True
        try:
            yield
        finally:
            self.strict = False
        count = 0
        for line in self.lines[start + 1:]:
            if line[0] in "DF":
                count += 1
            elif line[0] == "B":
                count += 2
            elif line[0] != "E":
                raise SystemExit("case %s: %s inside a back-to-back group" % (self.name, line))
        self.lines[start] = "G %x" % count

    # Aimed picks
    def default_row(self, group):
        regs = self.model.registers
        return [Word(regs[REG_DEF_WEIGHT], regs[REG_DEF_WINDOW], regs[REG_DEF_SRTT], 8 * group + path)
                for path in range(PATHS)]

    def draws_for(self, key, group, want, avoid, step):
        row = self.row_of(key)
        if row is None:
            words = self.default_row(group)
            outcomes = [[word.weight for word in words]]
        else:
            words = self.model.words[row]
            outcomes = self.model.outcome_weights(row)
        eligible = eligible_paths(words)
        others = [([word.weight for word in row_words], eligible_paths(row_words)) for row_words in avoid]
        found = []
        for draw in range(step // 2, 65536, step):
            choices = {pick_weights(weights, eligible, draw) for weights in outcomes}
            if len(choices) != 1:
                continue
            path = choices.pop()
            if want is not None and path != want:
                continue
            if any(pick_weights(weights, paths, draw) == path for weights, paths in others):
                continue
            found.append(draw)
        return found

    def aim(self, key, want=None, avoid=(), group=0, cookie=0):
        """Emits a descriptor whose pick is want for every weight outcome and
        differs from the pick on each row in avoid."""
        for attempt in range(2):
            found = self.draws_for(key, group, want, avoid, 61) or self.draws_for(key, group, want, avoid, 1)
            if found:
                draw = found[len(found) // 2]
                return self.emit("D %024x" % make_desc(key, group, cookie, self.entropy_for(draw)))
            if attempt == 0:
                self.separate()
        raise SystemExit("case %s: no draw for key %x aimed at path %s" % (self.name, key, want))

    def changed_row(self, row, changes):
        """A copy of a row with some fields of some paths replaced."""
        words = [copy.copy(word) for word in self.model.words[row]]
        for path, fields in changes.items():
            for field, value in fields.items():
                setattr(words[path], field, value)
        return words

    # Faults that the case must reveal, each as hooks on the model
    def must_reveal(self, name, hooks, upto=None):
        self.faults.append((name, hooks, upto))

    def check_faults(self):
        for name, hooks, upto in self.faults:
            if replay(self.lines, hooks, upto) == replay(self.lines, None, upto):
                raise SystemExit("case %s: %s leaves every output unchanged" % (self.name, name))

    def text(self, command):
        return "# generated by %s\n" % command + "\n".join(self.lines) + "\n"


def key_for(set_index, tag):
    return (tag << 5) | set_index


def container_pattern(index):
    value = 0
    for word in range(4):
        value |= ((index * 0x9E3779B1 + word * 0x7F4A7C15) & mask(32)) << (32 * word)
    return value ^ (index << 120) ^ (index << 8)


def program_catalog(case, groups):
    for group in groups:
        for path in range(PATHS):
            case.catalog(8 * group + path, container_pattern(8 * group + path))


def handle_of(sel):
    return sel_fields(int(sel.split()[1], 16))["handle"]


def case_basic():
    case = Case("basic")
    case.config(REG_PROBE_GAP, 0)
    program_catalog(case, [0, 1, 31])

    # latency of a fill and of a hit with empty queues
    key = key_for(3, 0x1234567)
    case.desc(key, group=1, cookie=0xABCDE, code="I")
    case.quiet()
    case.desc(key, group=1, cookie=0x12345, code="I")
    case.quiet()

    # hits spread over the row, then a no_alloc miss
    for n in range(20):
        case.desc(key, group=0, cookie=n, entropy=(n * 0x3C5A) & 0xFFFF)
    case.desc(key_for(3, 0x7654321), cookie=0xFFFFF, no_alloc=1, entropy=0xFFFF)
    case.desc(key_for(3, 0x7654321), group=31, cookie=0x00001)

    # fill one set, then evict by pLRU in several touch orders
    keys = [key_for(9, 0x100 + n) for n in range(4)]
    for n, key in enumerate(keys):
        case.desc(key, group=n % 2, cookie=n)
    spare = [key_for(9, 0x200 + n) for n in range(8)]
    for order in ([0, 2, 1, 3], [3, 1], [2], [0, 1, 2, 3, 0], [], [1, 1]):
        for index in order:
            case.desc(keys[index], cookie=0x40 + index)
        fresh = spare.pop(0)
        case.desc(fresh, group=31, cookie=0x80 + len(spare))
        gone = next(k for k in keys if case.row_of(k) is None)
        keys[keys.index(gone)] = fresh
        spare.append(gone)

    # no_alloc on a hit behaves as a hit, reserved bits are ignored
    live = keys[0]
    case.emit("D %024x" % make_desc(live, 1, 0x5A5A5, 0x1111, 1, 15))
    case.quiet()

    # every set and way once, back to back
    for set_index in range(SETS):
        for way in range(WAYS):
            case.desc(key_for(set_index, 0x1FFFFFFFFFF0 | way), group=set_index % 2,
                      cookie=set_index * 4 + way, entropy=set_index * 997)
    case.snapshot()
    return case


def case_feedback():
    case = Case("feedback")
    case.config(REG_PROBE_GAP, 0)
    case.config(REG_DEF_WEIGHT, 200)
    case.config(REG_DEF_WINDOW, 3)
    case.config(REG_DEF_SRTT, 0x1234)
    case.config(REG_MAX_WEIGHT, 203)
    case.config(REG_MAX_WINDOW, 5)
    program_catalog(case, [2, 3])

    key = key_for(17, 0x2AAAA55555A)
    check = (key >> 5) & mask(24)
    first = case.desc(key, group=2, cookie=1)
    row = handle_of(first) >> 3

    # acks grow weight and window to their ceilings
    for n in range(5):
        case.fb(FB_ACK, row << 3 | 4, check, 0, 0x8000 + n)
    for n in range(12):
        case.desc(key, cookie=0x100 + n, draw=(n * 0x1555) & 0xFFFF)
    # saturation at zero and the excess counter
    case.fb(FB_ACK, row << 3 | 4, check, 200, 0xFFFF)
    case.fb(FB_LOSS, row << 3 | 5, check, 1)
    case.fb(FB_ECN, row << 3 | 6, check, 255)
    case.fb(FB_ACK, row << 3 | 7, check, 0)
    for n in range(6):
        case.fb(FB_ECN, row << 3 | 0, check, 0)
    for n in range(10):
        case.fb(FB_LOSS, row << 3 | 1, check, 0)
    for n in range(24):
        case.desc(key, cookie=0x200 + n, draw=(n * 0x0AB1 + 7) & 0xFFFF)

    # key_check: 24 bits compared, upper key bits not
    case.fb(FB_ACK, row << 3 | 2, check ^ 0x800000, 3)
    case.fb(FB_ACK, row << 3 | 2, check ^ 0x000001, 3)
    case.fb(FB_ACK, row << 3 | 2, check, 3)
    case.fb(FB_PROBE, row << 3 | 3, check ^ 0xF00000, 1, 0xF1234)
    case.fb(FB_PROBE, row << 3 | 3, check ^ 0x080000, 1, 0x4321)
    case.fb(FB_LOSS, (row ^ 1) << 3 | 2, check, 1)
    case.fb(FB_ECN, 0x3FF, 0, 1)
    for n in range(8):
        case.desc(key, cookie=0x300 + n, draw=0xFFFF - n * 0x2000)

    # a second destination that aliases in bits 28:5 only
    alias = key ^ (1 << 40)
    case.desc(alias, group=3, cookie=0x400)
    for kind in (FB_ACK, FB_ECN, FB_LOSS, FB_PROBE):
        case.fb(kind, row << 3, check, 1, 0x777)
    for n in range(8):
        case.desc(key, cookie=0x500 + n, draw=n * 0x1F00)
    case.snapshot()
    return case


def case_bypass():
    case = Case("bypass")
    case.config(REG_PROBE_GAP, 0)
    case.config(REG_DEF_WINDOW, 2)
    case.config(REG_DEF_WEIGHT, 5)
    case.config(REG_MAX_WINDOW, 4)
    program_catalog(case, [4])

    key = key_for(5, 0x0C0FFEE)
    check = (key >> 5) & mask(24)
    row = handle_of(case.desc(key, group=4, cookie=0)) >> 3
    for n in range(15):
        case.desc(key, cookie=1 + n, draw=n * 0x1111)

    # full row: feedback then selection on the next cycle, and on one edge
    for path in range(PATHS):
        case.fb(FB_ACK, row << 3 | path, check, 1)
        case.desc(key, cookie=0x10 + path, draw=0xFFFF)
        case.desc(key, cookie=0x20 + path, draw=0x0000)
    for path in range(PATHS):
        fb = make_fb(FB_LOSS, row << 3 | path, check, 1)
        case.both(fb, make_desc(key, 0, 0x30 + path, case.entropy_for(0xFFFF)))

    # window raised and lowered by the operation just ahead
    for path in (3, 0, 7):
        case.fb(FB_ACK, row << 3 | path, check, 0)
        case.desc(key, cookie=0x40 + path, draw=0x0000)
        case.fb(FB_ECN, row << 3 | path, check, 0)
        case.desc(key, cookie=0x48 + path, draw=0xFFFF)
        case.fb(FB_LOSS, row << 3 | path, check, 0)
        case.desc(key, cookie=0x50 + path, draw=0x0000)
        case.desc(key, cookie=0x58 + path, draw=0xFFFF)

    # selection then feedback on the chosen path
    for n in range(8):
        sel = case.desc(key, cookie=0x60 + n, draw=n * 0x2000)
        case.fb(FB_ACK, handle_of(sel), check, 2)
        case.desc(key, cookie=0x68 + n, draw=n * 0x2000)

    # weight change seen by the next selection
    for n in range(6):
        case.fb(FB_ACK, row << 3 | 2, check, 0)
        case.desc(key, cookie=0x70 + n, draw=0x2000 + n * 0x1000)
    for n in range(4):
        case.fb(FB_LOSS, row << 3 | 2, check, 0)
        case.desc(key, cookie=0x78 + n, draw=0x2000 + n * 0x1000)
    case.snapshot()
    return case


def case_evict():
    case = Case("evict")
    case.config(REG_PROBE_GAP, 0)
    case.config(REG_DEF_WINDOW, 1)
    program_catalog(case, [5, 6, 7])

    set_index = 11
    keys = [key_for(set_index, 0x5000 + n) for n in range(6)]
    checks = [(k >> 5) & mask(24) for k in keys]
    handles = {}
    for n in range(4):
        handles[n] = [handle_of(case.desc(keys[n], group=5 + n % 3, cookie=n))]
        for m in range(7):
            handles[n].append(handle_of(case.desc(keys[n], cookie=0x10 * n + m)))

    # evict a full destination with its own operations just ahead and behind
    victim_row = 4 * set_index + case.model.victim(set_index)
    victim = next(n for n in range(4) if case.row_of(keys[n]) == victim_row)
    case.fb(FB_ECN, handles[victim][7], checks[victim], 1)
    case.fb(FB_ACK, handles[victim][0], checks[victim], 1)
    case.desc(keys[4], group=6, cookie=0x101)
    case.fb(FB_ACK, handles[victim][1], checks[victim], 1)
    case.desc(keys[4], cookie=0x102)
    case.desc(keys[victim], cookie=0x103, no_alloc=1)

    # stale feedback after the old destination returns to the same way
    for n in range(4):
        if n != victim:
            case.desc(keys[n], cookie=0x110 + n)
    back = handle_of(case.desc(keys[victim], group=7, cookie=0x120))
    if back >> 3 != victim_row:
        raise SystemExit("evict case: destination did not return to its way")
    for handle in handles[victim][2:5]:
        case.fb(FB_ACK, handle, checks[victim], 1)
    case.fb(FB_LOSS, handles[victim][5], checks[victim], 9)
    for n in range(8):
        case.desc(keys[victim], cookie=0x130 + n, draw=n * 0x2100)
    case.quiet()

    # two misses in one set back to back, same and different keys
    case.desc(keys[5], group=5, cookie=0x140)
    case.desc(keys[5], cookie=0x141)
    other = key_for(set_index, 0x6000)
    case.desc(other, group=6, cookie=0x142)
    case.desc(key_for(set_index, 0x6001), group=7, cookie=0x143)
    case.desc(other, cookie=0x144)
    case.fb(FB_ACK, back, checks[victim], 1)
    case.snapshot()
    return case


def case_pick():
    case = Case("pick")
    case.config(REG_PROBE_GAP, 0)
    case.config(REG_DEF_WEIGHT, 0)
    case.config(REG_DEF_WINDOW, 0)
    case.config(REG_MAX_WEIGHT, 1)
    case.config(REG_MAX_WINDOW, 0x1FF)
    program_catalog(case, [8, 9])

    # every weight at its minimum, with boundary draws
    key = key_for(20, 0x99)
    check = (key >> 5) & mask(24)
    row = handle_of(case.desc(key, group=8, cookie=0, draw=0)) >> 3
    case.fb(FB_ACK, row << 3, check, 1)
    for path in range(PATHS):
        for n in range(40):
            case.fb(FB_ACK, row << 3 | path, check, 0)
    for draw in (0x0000, 0x1FFF, 0x2000, 0x2001, 0x7FFF, 0x8000, 0xDFFF, 0xE000, 0xFFFF):
        sel = case.desc(key, cookie=draw, draw=draw)
        case.fb(FB_LOSS, handle_of(sel), check, 0)
    for n in range(80):
        case.desc(key, cookie=0x800 + n, entropy=(n * 0x3B9F) & 0xFFFF)
    case.quiet()

    # unequal weights, with draws on each boundary of the scaled prefix sums
    case.config(REG_MAX_WEIGHT, 255)
    weights = [1, 2, 3, 5, 8, 13, 21, 41]
    second = key_for(21, 0x77)
    check2 = (second >> 5) & mask(24)
    row2 = handle_of(case.desc(second, group=9, cookie=1, draw=0)) >> 3
    case.fb(FB_ACK, row2 << 3, check2, 1)
    for path, weight in enumerate(weights):
        for n in range(weight - 1):
            case.fb(FB_ACK, row2 << 3 | path, check2, 0)
    for path in range(PATHS):
        case.fb(FB_ECN, row2 << 3 | path, check2, 0)
        case.fb(FB_ACK, row2 << 3 | path, check2, 0)
    words = case.model.words[row2]
    live = [word.weight for word in words]
    total = sum(live)
    prefix = 0
    for path in range(PATHS):
        prefix += live[path]
        exact = (65536 * prefix) // total
        for draw in (exact - 1, exact, exact + 1):
            if 0 <= draw <= 0xFFFF:
                sel = case.desc(second, cookie=draw & 0xFFFFF, draw=draw)
                case.fb(FB_ACK, handle_of(sel), check2, 1)
                case.fb(FB_LOSS, handle_of(sel), check2, 0)
                case.fb(FB_ACK, handle_of(sel), check2, 0)
    for n in range(64):
        case.desc(second, cookie=0x1000 + n, entropy=(n * 0x9E37) & 0xFFFF)
    case.snapshot()
    return case


def case_probe():
    case = Case("probe")
    case.config(REG_PROBE_GAP, 0)
    program_catalog(case, [10, 11])

    # rows 0 to 3 (set 0) valid with one recent way, the rest of the table empty
    keys = [key_for(0, 0xF00000 + (way << 20) + 0x1234 * way) for way in range(4)]
    for way, key in enumerate(keys):
        case.desc(key, group=10 + way % 2, cookie=way)
    case.desc(keys[2], cookie=0x10)
    case.desc(keys[0], cookie=0x11)
    case.quiet()

    # first walk probes the 32 pairs of set 0
    case.config(REG_PROBE_GAP, 1)
    case.emit("V %x" % 32)
    case.quiet()
    # return some probes with random upper bits, lose the others
    for pair in range(32):
        row, tag = pair >> 3, case.model.tag[pair >> 3]
        if pair % 3 == 0:
            case.fb(FB_PROBE, pair, ((pair * 7 + 1) & 15) << 20 | tag & mask(20), 0, 0x100 * pair)
        elif pair % 3 == 1:
            case.fb(FB_PROBE, pair, (tag ^ 0x10) & mask(24), 0, 0x100)
    case.quiet()

    # the second walk clears the lost ones, the third probes them again
    case.emit("V %x" % PAIRS)
    case.quiet()
    case.emit("V %x" % PAIRS)
    case.quiet()
    case.config(REG_PROBE_GAP, 0)

    # the scanner has left pLRU alone, so the next misses evict by it
    for n in range(3):
        case.desc(key_for(0, 0x1000 + n), group=11, cookie=0x20 + n)
    case.snapshot()
    return case


# -----------------------------------------------------------------------------
# Operations close behind one another
# -----------------------------------------------------------------------------

WORD_FIELDS = ("weight", "inflight", "window", "srtt", "ecn", "probe")


def keep_word(store, row, path):
    def hook(model):
        store[(row, path)] = copy.copy(model.words[row][path])
    return hook


def keep_row(store, row):
    def hook(model):
        for path in range(PATHS):
            store[(row, path)] = copy.copy(model.words[row][path])
    return hook


def put_fields(store, row, paths, fields):
    def hook(model):
        for path in paths:
            for field in fields:
                setattr(model.words[row][path], field, getattr(store[(row, path)], field))
    return hook


def key_check_of(key):
    return (key >> 5) & mask(24)


class Filler:
    """Operations on two rows of their own, placed between the ones under test."""

    def __init__(self, case, set_index, group):
        self.case = case
        self.keys = [case.fresh(set_index), case.fresh(set_index)]
        for key in self.keys:
            case.desc(key, group=group)
        self.turn = 0

    def emit(self, count):
        case = self.case
        for _ in range(count):
            if self.turn % 2 == 0:
                case.aim(self.keys[0])
            else:
                row = case.row_of(self.keys[1])
                case.fb(FB_ACK, row << 3 | (self.turn // 2) % PATHS, key_check_of(self.keys[1]), 0)
            self.turn += 1


def load_path(case, key, path, inflight):
    row = case.row_of(key)
    while case.model.words[row][path].inflight < inflight:
        case.aim(key, want=path)


def raise_window(case, key, path, times):
    row = case.row_of(key)
    for _ in range(times):
        case.fb(FB_ACK, row << 3 | path, key_check_of(key), 0)


def make_victim(case, keys, old):
    """Touches the other ways of the set so that the next miss replaces old."""
    way = case.row_of(old) % WAYS
    by_way = {case.row_of(key) % WAYS: key for key in keys}
    for other in [way ^ 1] + [w for w in range(WAYS) if w // 2 != way // 2]:
        case.desc(by_way[other])
    if case.model.victim(old & 31) != way:
        raise SystemExit("case %s: way %d is not the victim" % (case.name, way))


def fill_set(case, set_index, group):
    keys = [case.fresh(set_index) for _ in range(WAYS)]
    for key in keys:
        case.desc(key, group=group)
    return keys


FLIPS = [
    # what changes path p, window raises and inflight before, operation and count
    ("a selection that fills the path", 0, 3, None, 0),
    ("an acknowledgement that frees the path", 2, 6, FB_ACK, 1),
    ("an ECN echo that frees the path", 0, 4, FB_ECN, 2),
    ("a loss that frees the path", 0, 4, FB_LOSS, 3),
    ("an acknowledgement that raises the window", 0, 4, FB_ACK, 0),
    ("an ECN echo that lowers the window", 0, 3, FB_ECN, 0),
    ("a loss that lowers the window", 0, 2, FB_LOSS, 0),
]


def case_ahead():
    case = Case("ahead")
    case.config(REG_PROBE_GAP, 0)
    case.config(REG_DEF_WEIGHT, 16)
    case.config(REG_DEF_WINDOW, 4)
    case.config(REG_MAX_WEIGHT, 64)
    case.config(REG_MAX_WINDOW, 6)
    program_catalog(case, [10, 11])
    filler = Filler(case, 31, 11)

    # one path changes eligibility one to four operations ahead of a selection
    scenario = 0
    for name, raises, inflight, kind, count in FLIPS:
        for distance in range(1, 5):
            key = case.fresh(scenario)
            path = (scenario * 3) % PATHS
            case.desc(key, group=10)
            row = case.row_of(key)
            raise_window(case, key, path, raises)
            load_path(case, key, path, inflight)
            before = copy.copy(case.model.words[row][path])
            case.separate()

            with case.back_to_back():
                first = case.here()
                if kind is None:
                    case.aim(key, want=path)
                else:
                    case.fb(kind, row << 3 | path, key_check_of(key), count)
                filler.emit(distance - 1)
                last = case.here()
                unseen = case.changed_row(row, {path: {"inflight": before.inflight, "window": before.window}})
                older = case.changed_row(row, {path: {"inflight": before.inflight, "window": before.window,
                                                      "weight": before.weight}})
                case.aim(key, avoid=[unseen, older])
            store = {}
            case.must_reveal("%s %d ahead, not seen" % (name, distance),
                             {first: [keep_word(store, row, path)],
                              last: [put_fields(store, row, [path], ("inflight", "window"))]}, last)
            scenario += 1
    case.snapshot()
    return case


def case_refill():
    case = Case("refill")
    case.config(REG_PROBE_GAP, 0)
    case.config(REG_DEF_WEIGHT, 16)
    case.config(REG_DEF_WINDOW, 1)
    case.config(REG_MAX_WEIGHT, 64)
    case.config(REG_MAX_WINDOW, 8)
    program_catalog(case, [12, 13])
    filler = Filler(case, 31, 13)

    # a fill one to four operations ahead of a selection for the new destination
    for distance in range(1, 5):
        for turn in range(2):
            set_index = 8 * turn + distance
            keys = fill_set(case, set_index, 12)
            old = keys[(distance + turn) % WAYS]
            row = case.row_of(old)
            path = (distance * 3 + turn * 5) % PATHS
            raise_window(case, old, path, 2)
            load_path(case, old, (path + 1) % PATHS, 1)
            make_victim(case, keys, old)
            old_row = [copy.copy(word) for word in case.model.words[row]]
            case.separate()

            new = case.fresh(set_index)
            with case.back_to_back():
                fill = case.here()
                case.aim(new, want=path, group=12 + turn)
                if case.row_of(new) != row:
                    raise SystemExit("case refill: the fill missed row %d" % row)
                filler.emit(distance - 1)
                last = case.here()
                uncounted = case.changed_row(row, {path: {"inflight": 0}})
                case.aim(new, avoid=[old_row, uncounted])
            store = {}
            case.must_reveal("a fill %d ahead whose own pick is not counted" % distance,
                             {last: [lambda model, row=row, path=path: setattr(model.words[row][path], "inflight", 0)]},
                             last)
            case.must_reveal("a fill %d ahead behind which the evicted row is seen" % distance,
                             {fill: [keep_row(store, row)],
                              last: [put_fields(store, row, range(PATHS), ("weight", "inflight", "window"))]}, last)
            case.fb(FB_ACK, row << 3 | path, key_check_of(new), 255)
    case.snapshot()
    return case


def case_evicted():
    case = Case("evicted")
    case.config(REG_PROBE_GAP, 0)
    case.config(REG_DEF_WEIGHT, 16)
    case.config(REG_MAX_WEIGHT, 64)
    case.config(REG_MAX_WINDOW, 16)
    program_catalog(case, [14, 15])
    filler = Filler(case, 31, 15)

    # Loss feedback for the old destination one to three operations ahead of
    # the fill that evicts it, and two selections for the new destination
    # right behind the fill. With DEF_WINDOW 2 the old path is full and the
    # new one free, with DEF_WINDOW 1 the other way round.
    for window in (2, 1):
        case.config(REG_DEF_WINDOW, window)
        for ahead in (1, 2, 3):
            set_index = 4 * window + ahead
            keys = fill_set(case, set_index, 14)
            old = keys[ahead % WAYS]
            row = case.row_of(old)
            path = (3 * ahead + window) % PATHS
            if window == 2:
                chosen = (path + 3) % PATHS
                raise_window(case, old, path, 6)
                load_path(case, old, path, 7)
            else:
                chosen = path
                raise_window(case, old, path, 7)
                load_path(case, old, path, 3)
            make_victim(case, keys, old)
            case.separate()

            new = case.fresh(set_index)
            store = {}
            with case.back_to_back():
                case.fb(FB_LOSS, row << 3 | path, key_check_of(old), 1)
                filler.emit(ahead - 1)
                stale = copy.copy(case.model.words[row][path])
                fill = case.here()
                case.aim(new, want=chosen, group=14 + window % 2)
                if case.row_of(new) != row:
                    raise SystemExit("case evicted: the fill missed row %d" % row)
                for behind in range(2):
                    last = case.here()
                    merged = case.changed_row(row, {path: {"inflight": stale.inflight, "window": stale.window}})
                    case.aim(new, avoid=[merged])
                    case.must_reveal("loss %d ahead of a fill seen by the selection %d behind it" % (ahead, behind + 1),
                                     {fill: [keep_word(store, row, path)],
                                      last: [put_fields(store, row, [path], ("inflight", "window"))]}, last)
            case.fb(FB_LOSS, row << 3 | path, key_check_of(old), 1)
            case.fb(FB_ACK, row << 3 | path, key_check_of(new), 255)
    case.snapshot()
    return case


def rmw_pair(case, key, path, kinds, apart, others):
    """Two feedback events on one path, apart operations from each other."""
    row = case.row_of(key)
    tag = case.model.tag[row]
    events = []
    for number, kind in enumerate(kinds):
        check = (0xA << 20 | tag & mask(20)) if kind == FB_PROBE else key_check_of(key)
        events.append(make_fb(kind, row << 3 | path, check, 2 - number, 0x7000 + 0x1357 * number))
    case.separate()

    # the words that a lost update would leave
    whole = copy.deepcopy(case.model)
    whole.feedback(events[1])
    part = copy.deepcopy(case.model)
    part.feedback(events[0])
    for field in ("weight", "srtt", "ecn", "probe"):
        setattr(part.words[row][path], field, getattr(case.model.words[row][path], field))
    part.feedback(events[1])

    with case.back_to_back():
        first = case.here()
        case.emit("F %016x" % events[0])
        for n in range(apart - 1):
            case.aim(others[n % len(others)])
        second = case.here()
        case.emit("F %016x" % events[1])

    alternatives = []
    for lost in (whole, part):
        model = copy.deepcopy(case.model)
        model.words[row][path] = copy.copy(lost.words[row][path])
        alternatives.append(model)
    return row, first, second, alternatives


def reveal_rmw(case, name, row, path, first, second):
    for label, fields in (("whole word", WORD_FIELDS), ("all but inflight and window", ("weight", "srtt", "ecn", "probe"))):
        store = {}
        case.must_reveal("%s loses the %s of the first" % (name, label),
                         {first: [keep_word(store, row, path)], second: [put_fields(store, row, [path], fields)]})


def observe_path(case, key, path, alternatives):
    """Picks and counters that show the weight, inflight and window of one
    path. The alternatives follow the same operations, and a pick is placed
    to differ from each of them where one can."""
    row = case.row_of(key)
    start = case.here()

    def follow():
        nonlocal start
        for line in case.lines[start:]:
            if line[0] in "DFB":
                for model in alternatives:
                    apply_op(model, line.split(), strict=False)
        start = case.here()

    def tell_apart():
        case.separate()
        follow()
        for model in alternatives:
            if case.draws_for(key, 0, None, [model.words[row]], 61):
                case.aim(key, avoid=[model.words[row]])
                follow()

    tell_apart()
    case.fb(FB_ACK, row << 3 | path, key_check_of(key), 255)
    follow()
    tell_apart()
    while case.model.words[row][path].inflight < case.model.words[row][path].window:
        case.aim(key, want=path)
    case.aim(key, avoid=[case.changed_row(row, {path: {"inflight": 0}})])


def case_rmw():
    case = Case("rmw")
    case.config(REG_PROBE_GAP, 0)
    case.config(REG_DEF_WEIGHT, 17)
    case.config(REG_DEF_WINDOW, 8)
    case.config(REG_MAX_WEIGHT, 64)
    case.config(REG_MAX_WINDOW, 32)
    program_catalog(case, [16, 17, 18])
    kinds = (FB_ACK, FB_ECN, FB_PROBE, FB_LOSS)
    names = {FB_ACK: "acknowledgement", FB_ECN: "ECN echo", FB_PROBE: "probe return", FB_LOSS: "loss"}

    # A probe return first: what a lost update shows is the probe still
    # outstanding, so the next walk counts it lost and sends no request.
    keys = fill_set(case, 0, 16)
    case.config(REG_PROBE_GAP, 1)
    case.emit("V %x" % (WAYS * PATHS))
    case.config(REG_PROBE_GAP, 0)
    scenario = 0
    for second in kinds:
        for apart in (2, 3):
            key = keys[scenario // 4]
            path = scenario % 4
            name = "%s then %s %d apart" % (names[FB_PROBE], names[second], apart)
            row, first_line, second_line, _ = rmw_pair(case, key, path, (FB_PROBE, second), apart, keys[2:])
            if second != FB_PROBE:
                reveal_rmw(case, name, row, path, first_line, second_line)
            scenario += 1
    case.config(REG_PROBE_GAP, 1)
    case.emit("V %x" % PAIRS)
    case.config(REG_PROBE_GAP, 0)
    case.snapshot()

    # Other kinds first, seen through the picks and the in-flight excess. The
    # odd default weight keeps an acknowledgement visible through a halving.
    others = [case.fresh(31), case.fresh(31)]
    for key in others:
        case.desc(key, group=18)
    scenario = 0
    for first in (FB_ACK, FB_ECN, FB_LOSS):
        for second in kinds:
            for apart in (2, 3):
                key = case.fresh(1 + scenario)
                path = (scenario * 5) % PATHS
                case.desc(key, group=16 + scenario % 3)
                load_path(case, key, path, 5)
                name = "%s then %s %d apart" % (names[first], names[second], apart)
                row, first_line, second_line, lost = rmw_pair(case, key, path, (first, second), apart, others)
                observe_path(case, key, path, lost)
                reveal_rmw(case, name, row, path, first_line, second_line)
                scenario += 1
    case.snapshot()
    return case


def case_tie():
    case = Case("tie")
    case.config(REG_PROBE_GAP, 0)
    case.config(REG_DEF_WINDOW, 255)
    case.config(REG_MAX_WINDOW, 255)
    case.config(REG_MAX_WEIGHT, 255)
    program_catalog(case, [20, 21])

    # equal weights, where 65536 x prefix equals the draw x total at 8192 x (i + 1)
    for number, weight in enumerate((1, 16, 37, 255)):
        case.config(REG_DEF_WEIGHT, weight)
        for path in range(PATHS - 1):
            case.desc(case.fresh(number * 8 + path), group=20, cookie=path, draw=8192 * (path + 1))
        key = case.fresh(number * 8 + 7)
        case.desc(key, group=21, draw=0)
        for path in range(PATHS - 1):
            for offset in (-1, 0, 1):
                draw = 8192 * (path + 1) + offset
                case.desc(key, cookie=draw, draw=draw)

    # four eligible paths of equal weight
    case.config(REG_DEF_WEIGHT, 9)
    case.config(REG_DEF_WINDOW, 1)
    key = case.fresh(2)
    case.desc(key, group=20, draw=8192 + 4096)
    for path in (3, 5, 7):
        load_path(case, key, path, 1)
    for number in range(3):
        for offset in (-1, 0, 1):
            draw = 16384 * (number + 1) + offset
            case.desc(key, cookie=draw, draw=draw)

    # unequal weights summing to 64, so every prefix boundary is a tie
    case.config(REG_DEF_WEIGHT, 16)
    case.config(REG_DEF_WINDOW, 255)
    key = case.fresh(3)
    row = handle_of(case.desc(key, group=21, draw=0)) >> 3
    for path, halvings in enumerate((4, 4, 3, 2, 1, 0, 0, 0)):
        for _ in range(halvings):
            case.fb(FB_LOSS, row << 3 | path, key_check_of(key), 0)
    if sum(word.weight for word in case.model.words[row]) != 64:
        raise SystemExit("case tie: weights do not sum to 64")
    prefix = 0
    for path in range(PATHS - 1):
        prefix += case.model.words[row][path].weight
        for offset in (-1, 0, 1):
            draw = 1024 * prefix + offset
            case.desc(key, cookie=draw, draw=draw)
    case.snapshot()
    return case


# -----------------------------------------------------------------------------
# Change two ahead in the last sum
# -----------------------------------------------------------------------------

SUM_BITS = 28


def sum_pick(weights, eligible, draw, offset=0):
    """The pick from the sign of D_i - 1 in SUM_BITS bits, with offset added
    to the last sum only."""
    total = sum(weights[j] for j in eligible)
    prefix = 0
    for i in range(PATHS):
        if i in eligible:
            prefix += weights[i]
        level = 65536 * prefix - draw * total - 1
        if i == PATHS - 1:
            level += offset
        if not (level & mask(SUM_BITS)) >> (SUM_BITS - 1):
            return i
    return None


def correction_offset(term, removed, bit, value):
    """How much a correction bit stuck at value moves the last sum. A removed
    path is subtracted as its complement plus one."""
    word = ~term & mask(SUM_BITS) if removed else term
    return (value - (word >> bit & 1)) << bit


def sum_faults(case, key, path, removed, draw, faults):
    """Checks that every stuck correction bit of the change to path two ahead
    changes the pick that the next selection on key makes with draw."""
    words = case.model.words[case.row_of(key)]
    weights = [word.weight for word in words]
    eligible = eligible_paths(words)
    term = (65536 - draw) * weights[path]
    expected = pick_weights(weights, eligible, draw)
    if sum_pick(weights, eligible, draw) != expected:
        raise SystemExit("case %s: the sums disagree with the pick rule at draw %04x" % (case.name, draw))
    for bit, value in faults:
        offset = correction_offset(term, removed, bit, value)
        if offset == 0 or sum_pick(weights, eligible, draw, offset) == expected:
            raise SystemExit("case %s: bit %d of path %d's correction stuck at %d leaves draw %04x's pick unchanged"
                             % (case.name, bit, path, value, draw))


def full_row(case, set_index, group):
    key = case.fresh(set_index)
    case.desc(key, group=group)
    for path in range(PATHS):
        load_path(case, key, path, 1)
    return key, case.row_of(key)


def covering_draws(weight, start):
    """Two draws from start on whose terms both set bit 23 and together set
    every bit below 24."""
    terms = [(65536 - draw) * weight for draw in range(65536)]
    top = [draw for draw in range(1, 65536) if terms[draw] >> 23 & 1]
    for first in (draw for draw in top if draw >= start):
        found = [draw for draw in top if terms[first] | terms[draw] == mask(24)]
        if found:
            return first, found[len(found) // 2]
    raise SystemExit("case correction: no draws cover the terms of weight %d" % weight)


def case_correction():
    case = Case("correction")
    case.config(REG_PROBE_GAP, 0)
    case.config(REG_DEF_WINDOW, 1)
    case.config(REG_MAX_WINDOW, 1)
    case.config(REG_DEF_WEIGHT, 255)
    case.config(REG_MAX_WEIGHT, 255)
    program_catalog(case, [22, 23])
    filler = Filler(case, 31, 23)

    # only free path filled two ahead, none left
    # Weight 255 with a draw below 32640 sets bit 23 of the removed term, and
    # the two draws of each path set every bit below 24 between them. The
    # third has another path filled one ahead, so that U takes that path's
    # candidate, which takes its low half from sum 0 and shows bits 16 up.
    key, row = full_row(case, 1, 22)
    check = key_check_of(key)
    for path in range(PATHS):
        first, second = covering_draws(255, 1 + path * 0x0FF1)
        other = (path + 3) % PATHS
        for draw, one_ahead in ((first, None), (second, None), ((first + second) // 2, other)):
            case.fb(FB_ACK, row << 3 | path, check, 1)
            if one_ahead is not None:
                case.fb(FB_ACK, row << 3 | one_ahead, check, 1)
            with case.back_to_back():
                case.aim(key, want=path)
                if one_ahead is None:
                    filler.emit(1)
                    low = 0
                else:
                    case.aim(key, want=one_ahead)
                    low = 16
                term = (65536 - draw) * 255
                sum_faults(case, key, path, True, draw, [(bit, 1) for bit in range(low, 24) if term >> bit & 1])
                case.desc(key, draw=draw)

    # path k filled two ahead, path 7 left
    # A draw of 0xFFFF leaves D_7 - 1 at zero, so a correction bit lost from
    # the removed term takes path 7's pass away. Odd paths have weight 1.
    case.config(REG_DEF_WEIGHT, 2)
    case.config(REG_MAX_WEIGHT, 2)
    key, row = full_row(case, 2, 22)
    check = key_check_of(key)
    for path in range(1, PATHS, 2):
        case.fb(FB_LOSS, row << 3 | path, check, 0)
    case.separate()
    for path in range(PATHS - 1):
        case.fb(FB_ACK, row << 3 | path, check, 1)
        case.fb(FB_LOSS, row << 3 | 7, check, 1)
        with case.back_to_back():
            case.aim(key, want=path)
            filler.emit(1)
            term = (65536 - 0xFFFF) * case.model.words[row][path].weight
            sum_faults(case, key, path, True, 0xFFFF,
                       [(bit, 0) for bit in range(SUM_BITS) if not term >> bit & 1])
            case.desc(key, draw=0xFFFF)

    # path 7 freed two ahead, its term exactly 2^b
    # Bits 0 to 6 come from weight 1, bits 7 to 23 from weight 128.
    for bit in range(7):
        with case.back_to_back():
            case.fb(FB_LOSS, row << 3 | 7, check, 1)
            filler.emit(1)
            draw = 65536 - (1 << bit)
            sum_faults(case, key, 7, False, draw, [(bit, 0), (SUM_BITS - 1, 1)])
            case.desc(key, draw=draw)
    case.config(REG_DEF_WEIGHT, 128)
    case.config(REG_MAX_WEIGHT, 128)
    key, row = full_row(case, 3, 23)
    check = key_check_of(key)
    for bit in range(7, 24):
        with case.back_to_back():
            case.fb(FB_ACK, row << 3 | 7, check, 1)
            filler.emit(1)
            draw = 65536 - (1 << (bit - 7))
            sum_faults(case, key, 7, False, draw, [(bit, 0), (SUM_BITS - 1, 1)])
            case.desc(key, draw=draw)
    case.snapshot()
    return case


CASES = [case_basic, case_feedback, case_bypass, case_evict, case_pick, case_probe, case_ahead, case_refill,
         case_evicted, case_rmw, case_tie, case_correction]


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hoolock-PSE reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("expect", help="add expected outputs to a file of operations")
    run.add_argument("ops")
    generate = commands.add_parser("generate", help="write the directed case files")
    generate.add_argument("directory")
    arguments = parser.parse_args()

    if arguments.command == "expect":
        with open(arguments.ops) as handle:
            lines = handle.readlines()
        header = [line.rstrip("\n") for line in lines if line.startswith("#")][:1]
        sys.stdout.write("\n".join(header + expect(lines)) + "\n")
        return 0

    command = "python3 model/hoolock_ref.py generate " + arguments.directory
    os.makedirs(arguments.directory, exist_ok=True)
    names = []
    for builder in CASES:
        case = builder()
        check = expect(case.lines)
        if check != case.lines:
            raise SystemExit("case %s does not reproduce" % case.name)
        case.check_faults()
        path = os.path.join(arguments.directory, case.name + ".case")
        with open(path, "w") as handle:
            handle.write(case.text(command))
        names.append(path)
    with open(os.path.join(arguments.directory, "cases.list"), "w") as handle:
        handle.write("# generated by %s\n" % command + "\n".join(names) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
