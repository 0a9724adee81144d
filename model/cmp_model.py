#!/usr/bin/env python3
"""Mehsana-CMP reference model"""

import argparse
import os
import random
import sys
from dataclasses import dataclass, replace

DONE = 0
PIECE_END = 1
TARGET_FULL = 2
INTERRUPTED = 3
L2_ERROR = 4
DICT_ERROR = 5
BAD_CONFIG = 6

STATUS_NAMES = {
    DONE: "DONE",
    PIECE_END: "PIECE_END",
    TARGET_FULL: "TARGET_FULL",
    INTERRUPTED: "INTERRUPTED",
    L2_ERROR: "L2_ERROR",
    DICT_ERROR: "DICT_ERROR",
    BAD_CONFIG: "BAD_CONFIG",
}

KIND_CHARACTER = 0b01
KIND_SIBLING = 0b10

MAX_STEPS = 255
MAX_STRING = 132
MAX_OFFSET = 127
BEAT_BYTES = 32

COMPRESS_BASE = 0x100
EXPAND_BASE = 0x200


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def put(value, high, low):
    width = high - low + 1
    if value < 0 or value >> width:
        raise ValueError(f"{value:#x} does not fit in [{high}:{low}]")
    return value << low


def low_bits(value, count):
    return value & ((1 << count) - 1)


# Command words

@dataclass
class Config:
    symbol_size: int = 9
    dict_base: int = 0

    def encode(self):
        return put(1, 63, 63) | put(self.symbol_size, 62, 59) | put(self.dict_base, 58, 29)

    @staticmethod
    def decode(word):
        if not field(word, 63, 63):
            raise ValueError("not a configuration packet")
        return Config(field(word, 62, 59), field(word, 58, 29))


@dataclass
class Descriptor:
    expand: bool = False
    keep: bool = False
    more: bool = False
    src_len: int = 0
    tgt_len: int = 0
    bit_offset: int = 0
    partial: int = 0
    src_offset: int = 0
    tgt_offset: int = 0

    def encode(self):
        return (put(int(self.expand), 62, 62)
                | put(int(self.keep), 61, 61)
                | put(int(self.more), 60, 60)
                | put(self.src_len, 59, 40)
                | put(self.tgt_len, 39, 20)
                | put(self.bit_offset, 19, 17)
                | put(self.partial, 16, 10)
                | put(self.src_offset, 9, 5)
                | put(self.tgt_offset, 4, 0))

    @staticmethod
    def decode(word):
        if field(word, 63, 63):
            raise ValueError("not an operation descriptor")
        return Descriptor(bool(field(word, 62, 62)), bool(field(word, 61, 61)),
                          bool(field(word, 60, 60)), field(word, 59, 40),
                          field(word, 39, 20), field(word, 19, 17), field(word, 16, 10),
                          field(word, 9, 5), field(word, 4, 0))


@dataclass
class Record:
    status: int
    src_done: int = 0
    tgt_done: int = 0
    bit_offset: int = 0
    partial: int = 0

    def encode(self):
        return (put(self.status, 63, 61)
                | put(self.src_done, 60, 41)
                | put(self.tgt_done, 40, 21)
                | put(self.bit_offset, 20, 18)
                | put(self.partial, 17, 11))

    @staticmethod
    def decode(word):
        return Record(field(word, 63, 61), field(word, 60, 41), field(word, 40, 21),
                      field(word, 20, 18), field(word, 17, 11))

    def __str__(self):
        name = STATUS_NAMES.get(self.status, str(self.status))
        return (f"{name} src_done={self.src_done} tgt_done={self.tgt_done} "
                f"bit_offset={self.bit_offset} partial={self.partial:#04x}")


# Dictionary entries

@dataclass
class CompEntry:
    kind: int = 0
    ends: int = 0
    more: bool = False
    first_child: int = 0
    chars: bytes = b""

    def encode(self):
        return (put(self.kind, 63, 62)
                | put(self.ends, 61, 57)
                | put(int(self.more), 56, 56)
                | put(self.first_child, 52, 40)
                | put(int.from_bytes(self.chars, "little"), 39, 0))

    @staticmethod
    def decode(word):
        return CompEntry(field(word, 63, 62), field(word, 61, 57), bool(field(word, 56, 56)),
                         field(word, 52, 40), field(word, 39, 0).to_bytes(5, "little"))

    def children(self):
        runs = []
        start = 0
        for position in range(5):
            if self.ends >> position & 1:
                runs.append(bytes(self.chars[start:position + 1]))
                start = position + 1
        return runs

    @staticmethod
    def listing(kind, runs, first_child, more):
        ends = 0
        chars = b""
        for run in runs:
            chars += run
            ends |= 1 << (len(chars) - 1)
        if len(chars) > 5 or len(runs) > 5:
            raise ValueError("children do not fit one entry")
        return CompEntry(kind, ends, more, first_child, chars.ljust(5, b"\0"))


@dataclass
class ExpEntry:
    count: int = 0
    preceded: bool = False
    parent: int = 0
    offset: int = 0
    chars: bytes = b""

    def encode(self):
        word = put(self.count, 63, 61) | put(int(self.preceded), 60, 60)
        if self.preceded:
            return (word | put(self.parent, 59, 47) | put(self.offset, 46, 40)
                    | put(int.from_bytes(self.chars, "little"), 39, 0))
        return word | put(int.from_bytes(self.chars, "little"), 55, 0)

    @staticmethod
    def decode(word):
        count = field(word, 63, 61)
        if field(word, 60, 60):
            return ExpEntry(count, True, field(word, 59, 47), field(word, 46, 40),
                            field(word, 39, 0).to_bytes(5, "little"))
        return ExpEntry(count, False, 0, 0, field(word, 55, 0).to_bytes(7, "little"))

    def legal_count(self):
        return 1 <= self.count <= (5 if self.preceded else 7)

    def span(self):
        return (self.offset if self.preceded else 0) + self.count


# Operations and results

@dataclass
class Operation:
    expand: bool
    symbol_size: int
    source: bytes
    tgt_len: int
    bit_offset: int = 0
    partial: int = 0
    more: bool = False
    src_offset: int = 0
    tgt_offset: int = 0
    keep: bool = False

    def descriptor(self):
        return Descriptor(self.expand, self.keep, self.more, len(self.source), self.tgt_len,
                          self.bit_offset, self.partial if not self.expand else 0,
                          self.src_offset, self.tgt_offset)

    def config(self, dict_base=None):
        if dict_base is None:
            dict_base = EXPAND_BASE if self.expand else COMPRESS_BASE
        return Config(self.symbol_size, dict_base)


@dataclass
class Result:
    record: Record
    output: bytes
    symbols: list


class _Stop(Exception):
    def __init__(self, status):
        super().__init__(STATUS_NAMES[status])
        self.status = status


def _reader(dictionary, symbol_size, l2_errors):
    limit = 1 << symbol_size

    def read(index):
        if index >= limit:
            raise _Stop(DICT_ERROR)
        if index in l2_errors:
            raise _Stop(L2_ERROR)
        return dictionary[index] if index < len(dictionary) else 0

    return read


# Compression

def walk(read, source, start, more):
    """Return (symbol, bytes consumed) for the symbol at source[start]."""
    node = source[start]
    consumed = 1
    steps = 1
    entry = CompEntry.decode(read(node))
    while True:
        if entry.kind not in (KIND_CHARACTER, KIND_SIBLING):
            raise _Stop(DICT_ERROR)

        # compare every listed child
        at = start + consumed
        win = None
        pending = False
        for number, run in enumerate(entry.children()):
            inside = source[at:at + len(run)]
            if len(inside) == len(run):
                if inside == run:
                    win = number
                    break
            elif run[:len(inside)] == inside:
                pending = True
        if more and pending:
            raise _Stop(PIECE_END)

        if win is None and not entry.more:
            return node, consumed

        # check the step limit before the read, so a looping table sends no more requests
        steps += 1
        if steps > MAX_STEPS:
            raise _Stop(DICT_ERROR)

        # follow the winner or the sibling descriptor
        if win is not None:
            consumed += len(entry.children()[win])
            node = entry.first_child + win
            entry = CompEntry.decode(read(node))
        else:
            entry = CompEntry.decode(read(entry.first_child + bin(entry.ends).count("1")))


def compress(dictionary, op, stop_before=None, l2_errors=frozenset()):
    b0 = op.bit_offset
    if not 9 <= op.symbol_size <= 13:
        return Result(Record(BAD_CONFIG, 0, 0, b0, low_bits(op.partial, b0)), b"", [])
    read = _reader(dictionary, op.symbol_size, l2_errors)
    source = bytes(op.source)
    position = 0
    pending_bits = low_bits(op.partial, b0)
    bits_out = b0
    output = bytearray()
    symbols = []

    while True:
        if stop_before is not None and len(symbols) >= stop_before:
            status = INTERRUPTED
            break
        if position >= len(source):
            status = DONE
            break
        try:
            symbol, consumed = walk(read, source, position, op.more)
        except _Stop as stop:
            status = stop.status
            break
        if bits_out + op.symbol_size > 8 * op.tgt_len:
            status = TARGET_FULL
            break

        # pack LSB first
        pending_bits |= symbol << (bits_out % 8)
        bits_out += op.symbol_size
        while len(output) < bits_out // 8:
            output.append(pending_bits & 0xFF)
            pending_bits >>= 8
        symbols.append(symbol)
        position += consumed

    # flush the partial byte only at the very end of the operand, and only into room
    if status == DONE and not op.more and bits_out % 8 and len(output) >= op.tgt_len:
        status = TARGET_FULL
    if status == DONE and not op.more and bits_out % 8:
        output.append(pending_bits & 0xFF)
        bits_out = 8 * len(output)
        pending_bits = 0
    record = Record(status, position, len(output), bits_out % 8, pending_bits)
    return Result(record, bytes(output), symbols)


# Expansion

def expand_symbol(read, symbol, room):
    entry = ExpEntry.decode(read(symbol))
    if not entry.legal_count():
        raise _Stop(DICT_ERROR)
    length = entry.span()
    if length > room:
        raise _Stop(TARGET_FULL)

    # place characters down the parent chain
    text = bytearray(length)
    while True:
        start = entry.offset if entry.preceded else 0
        text[start:start + entry.count] = entry.chars[:entry.count]
        if not entry.preceded:
            return bytes(text)
        parent = ExpEntry.decode(read(entry.parent))
        if not parent.legal_count() or parent.span() != entry.offset:
            raise _Stop(DICT_ERROR)
        entry = parent


def read_symbol(source, bit, size):
    value = 0
    for k in range(size):
        position = bit + k
        value |= (source[position // 8] >> (position % 8) & 1) << k
    return value


def expand(dictionary, op, stop_before=None, l2_errors=frozenset()):
    b0 = op.bit_offset
    if not 9 <= op.symbol_size <= 13:
        return Result(Record(BAD_CONFIG, 0, 0, b0, 0), b"", [])
    read = _reader(dictionary, op.symbol_size, l2_errors)
    source = bytes(op.source)
    size = op.symbol_size
    output = bytearray()
    symbols = []

    while True:
        if stop_before is not None and len(symbols) >= stop_before:
            status = INTERRUPTED
            break
        bit = b0 + len(symbols) * size
        if bit + size > 8 * len(source):
            status = DONE
            break
        symbol = read_symbol(source, bit, size)
        try:
            output += expand_symbol(read, symbol, op.tgt_len - len(output))
        except _Stop as stop:
            status = stop.status
            break
        symbols.append(symbol)

    used = b0 + len(symbols) * size
    record = Record(status, used // 8, len(output), used % 8, 0)
    return Result(record, bytes(output), symbols)


def execute(dictionary, op, stop_before=None, l2_errors=frozenset()):
    run = expand if op.expand else compress
    return run(dictionary, op, stop_before, frozenset(l2_errors))


# Reissue and pieces

def reissue(op, record, tgt_len=None, extra=b"", more=None):
    """Build the descriptor that the core issues after a record."""
    if tgt_len is None:
        tgt_len = op.tgt_len - record.tgt_done
    return replace(op,
                   source=bytes(op.source[record.src_done:]) + bytes(extra),
                   tgt_len=tgt_len,
                   bit_offset=record.bit_offset,
                   partial=record.partial,
                   more=op.more if more is None else more,
                   src_offset=(op.src_offset + record.src_done) % BEAT_BYTES,
                   tgt_offset=(op.tgt_offset + record.tgt_done) % BEAT_BYTES,
                   keep=True)


def run_in_pieces(dictionary, op, cuts=(), stops=None, caps=None, l2_errors=frozenset()):
    """Run op as the core would, reissuing after every record.

    The source is split at cuts into pieces (more = 1 on all but the last).  stops maps
    a run number to the symbol before which that run is interrupted, caps maps a run
    number to a smaller target length that forces TARGET_FULL.  Returns the joined
    output and the list of (operation, result).
    """
    stops = stops or {}
    caps = caps or {}
    source = bytes(op.source)
    edges = [0] + sorted(cuts) + [len(source)]
    piece = 1
    current = replace(op, source=source[:edges[1]], more=op.more or len(edges) > 2)
    room = op.tgt_len
    output = bytearray()
    runs = []
    while len(runs) < 100000:
        number = len(runs)
        if number in caps:
            current = replace(current, tgt_len=min(caps[number], room))
        result = execute(dictionary, current, stops.get(number), l2_errors)
        runs.append((current, result))
        output += result.output
        room -= result.record.tgt_done
        status = result.record.status
        if status == INTERRUPTED or (status == TARGET_FULL and number in caps):
            current = reissue(current, result.record, room)
        elif status in (DONE, PIECE_END) and piece + 1 < len(edges):
            extra = source[edges[piece]:edges[piece + 1]]
            piece += 1
            current = reissue(current, result.record, room, extra,
                              more=op.more or piece + 1 < len(edges))
        else:
            return bytes(output), runs
    raise RuntimeError("operation makes no progress")


# Store channel view

def store_beats(output, tgt_offset):
    """Return the store beats as (block, data bytes, strobe) for output written at tgt_offset."""
    beats = []
    for position, value in enumerate(output):
        block, lane = divmod(tgt_offset + position, BEAT_BYTES)
        if not beats or beats[-1][0] != block:
            beats.append((block, bytearray(BEAT_BYTES), 0))
        number, data, strobe = beats[-1]
        data[lane] = value
        beats[-1] = (number, data, strobe | 1 << lane)
    return [(block, bytes(data), strobe) for block, data, strobe in beats]


def load_beats(source, src_offset):
    """Return the load beats of an operation, beat 0 first, unused bytes zero."""
    count = -(-(src_offset + len(source)) // BEAT_BYTES) if source else 0
    image = bytearray(count * BEAT_BYTES)
    image[src_offset:src_offset + len(source)] = source
    return [bytes(image[k * BEAT_BYTES:(k + 1) * BEAT_BYTES]) for k in range(count)]


# Training text

class Language:
    """Pseudo-random text with a fixed vocabulary and a few long repeated phrases."""

    LETTERS = "etaoinshrdlcumwfgypbvkjxqz"
    WEIGHTS = [12, 9, 8, 8, 7, 7, 6, 6, 6, 4, 4, 3, 3, 2, 2, 2, 2, 2, 2, 1, 1, 1, 1, 1, 1, 1]
    SEPARATORS = [" ", " ", " ", " ", ", ", ".\n", "; ", " - "]

    def __init__(self, seed, words=400, phrases=12):
        rng = random.Random(f"language-{seed}")
        self.words = []
        while len(self.words) < words:
            length = rng.choice([2, 3, 3, 4, 4, 5, 5, 6, 7, 8, 9, 11])
            word = "".join(rng.choices(self.LETTERS, self.WEIGHTS, k=length))
            if rng.random() < 0.08:
                word = word.capitalize()
            if word not in self.words:
                self.words.append(word)
        self.phrases = []
        for _ in range(phrases):
            text = ""
            while len(text) < MAX_STRING + 20:
                text += rng.choice(self.words) + rng.choice(self.SEPARATORS)
            self.phrases.append(text.encode())

    def word(self, rng):
        rank = int(rng.paretovariate(1.1)) - 1
        return self.words[rank % len(self.words)]

    def text(self, rng, length, phrase_rate=0.04, noise_rate=0.01):
        out = bytearray()
        while len(out) < length:
            draw = rng.random()
            if draw < phrase_rate:
                out += rng.choice(self.phrases)
            elif draw < phrase_rate + noise_rate:
                out += bytes(rng.randrange(256) for _ in range(rng.randint(1, 6)))
            else:
                out += (self.word(rng) + rng.choice(self.SEPARATORS)).encode()
        return bytes(out[:length])


# Dictionary builder

class Tree:
    """Compression tree: node n has a string, a parent, an edge run and ordered children."""

    def __init__(self, max_groups):
        self.strings = [bytes([c]) for c in range(256)]
        self.parents = [None] * 256
        self.children = [[] for _ in range(256)]
        self.max_groups = max_groups
        self.cost = 256

    @staticmethod
    def groups(runs):
        groups = []
        for run in runs:
            if groups and len(groups[-1]) < 5 and sum(map(len, groups[-1])) + len(run) <= 5:
                groups[-1].append(run)
            else:
                groups.append([run])
        return groups

    def node_cost(self, node, extra=None):
        runs = [self.edge(child) for child in self.children[node]]
        if extra is not None:
            runs.append(extra)
        if not runs:
            return 0
        return len(runs) + len(self.groups(runs)) - 1

    def edge(self, node):
        parent = self.parents[node]
        return self.strings[node][len(self.strings[parent]):]

    def match(self, text, start):
        node = text[start]
        at = start + 1
        while True:
            for child in self.children[node]:
                run = self.edge(child)
                if text[at:at + len(run)] == run:
                    node = child
                    at += len(run)
                    break
            else:
                return node, at - start

    def can_add(self, node, run, budget):
        if len(self.strings[node]) > MAX_OFFSET or len(self.strings[node]) + len(run) > MAX_STRING:
            return False
        runs = [self.edge(child) for child in self.children[node]] + [run]
        if len(self.groups(runs)) > self.max_groups:
            return False
        return self.cost - self.node_cost(node) + self.node_cost(node, run) <= budget

    def add(self, node, run):
        self.cost += self.node_cost(node, run) - self.node_cost(node)
        child = len(self.strings)
        self.strings.append(self.strings[node] + run)
        self.parents.append(node)
        self.children.append([])
        self.children[node].append(child)
        return child

    def insert(self, text, runs, budget):
        node = text[0]
        at = 1
        for run in runs:
            piece = text[at:at + run]
            at += run
            known = [child for child in self.children[node] if self.edge(child) == piece]
            if known:
                node = known[0]
            elif self.can_add(node, piece, budget):
                node = self.add(node, piece)
            else:
                return False
        return True


@dataclass
class Dictionary:
    symbol_size: int
    comp: list
    exp: list
    strings: dict
    descriptors: set

    def stats(self):
        lengths = [len(s) for s in self.strings.values()]
        multi = sum(1 for index in self.strings if ExpEntry.decode(self.exp[index]).preceded)
        return {
            "entries": len(self.strings) + len(self.descriptors),
            "symbols": len(self.strings),
            "descriptors": len(self.descriptors),
            "longest": max(lengths),
            "longest_count": lengths.count(MAX_STRING),
            "multi_entry": multi,
        }


def long_runs(rng):
    """Edge runs for a 132-byte path: the parent must end exactly at 127 bytes."""
    runs = []
    total = 1
    while total < MAX_OFFSET:
        run = min(rng.choice([3, 4, 5, 5, 5]), MAX_OFFSET - total)
        runs.append(run)
        total += run
    runs.append(MAX_STRING - MAX_OFFSET)
    return runs


def build_dictionary(size, entries, seed, long_strings=1, text_length=None, max_groups=8):
    budget = min(entries, 1 << size)
    rng = random.Random(f"dictionary-{size}-{entries}-{seed}")
    language = Language(seed)
    tree = Tree(max_groups)

    # anchor the longest strings first
    for phrase in language.phrases[:long_strings]:
        if not tree.insert(phrase[:MAX_STRING], long_runs(rng), budget):
            raise ValueError("budget too small for the long strings")

    # grow the tree over the training text
    text = language.text(rng, text_length or 40 * budget)
    position = 0
    while position < len(text) and tree.cost < budget:
        node, consumed = tree.match(text, position)
        position += consumed
        run = text[position:position + rng.choice([1, 2, 3, 4, 5, 5, 5])]
        if run and tree.can_add(node, run, budget):
            tree.add(node, run)

    return _allocate(tree, size, rng)


def _allocate(tree, size, rng):
    limit = 1 << size
    comp = [0] * limit
    exp = [0] * limit
    index = {node: node for node in range(256)}
    strings = {}
    descriptors = set()
    cursor = 256

    # place children in consecutive blocks, breadth first
    queue = list(range(256))
    for node in queue:
        runs = [tree.edge(child) for child in tree.children[node]]
        groups = tree.groups(runs) if runs else [[]]
        child_iter = iter(tree.children[node])
        where = index[node]
        kind = KIND_CHARACTER
        for number, group in enumerate(groups):
            first = cursor if group else 0
            for _ in group:
                child = next(child_iter)
                index[child] = cursor
                queue.append(child)
                cursor += 1
            more = number + 1 < len(groups)
            comp[where] = CompEntry.listing(kind, group, first, more).encode()
            if more:
                where = cursor
                descriptors.add(where)
                cursor += 1
                kind = KIND_SIBLING
    if cursor > limit:
        raise ValueError("dictionary overflows its table")

    # expansion entries: short strings mostly stand alone
    for node, text in enumerate(tree.strings):
        strings[index[node]] = text
        parent = tree.parents[node]
        alone = len(text) <= 7 and (parent is None or rng.random() < 0.75)
        if alone:
            entry = ExpEntry(len(text), False, 0, 0, text.ljust(7, b"\0"))
        else:
            offset = len(tree.strings[parent])
            run = text[offset:]
            entry = ExpEntry(len(run), True, index[parent], offset, run.ljust(5, b"\0"))
        exp[index[node]] = entry.encode()
    return Dictionary(size, comp, exp, strings, descriptors)


def max_steps(comp, size):
    """Worst walk length over every node reachable from the roots."""
    worst = 0
    queue = [(root, 1) for root in range(256)]
    while queue:
        node, steps = queue.pop()
        entry = CompEntry.decode(comp[node])
        while True:
            for number, _ in enumerate(entry.children()):
                queue.append((entry.first_child + number, steps + 1))
            if not entry.more:
                break
            steps += 1
            entry = CompEntry.decode(comp[entry.first_child + bin(entry.ends).count("1")])
        worst = max(worst, steps)
    return worst


# Hex files

def write_words(path, words, digits=16):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def write_dictionary(prefix, dictionary):
    write_words(prefix + "_comp.hex", dictionary.comp)
    write_words(prefix + "_exp.hex", dictionary.exp)


# Golden cases

DICTIONARIES = {
    "d9": dict(size=9, entries=512, seed=9, long_strings=1),
    "d13": dict(size=13, entries=8192, seed=13, long_strings=6),
    "d11w": dict(size=11, entries=2048, seed=11, long_strings=8),
}

_built = {}


def named_dictionary(name):
    if name not in _built:
        _built[name] = build_dictionary(**DICTIONARIES[name])
    return _built[name]


def _sample(name, seed, length, phrase_rate=0.04):
    rng = random.Random(f"source-{name}-{seed}")
    return Language(DICTIONARIES[name]["seed"]).text(rng, length, phrase_rate)


def _compressed(name, text, bit_offset=0):
    words = named_dictionary(name)
    op = Operation(False, words.symbol_size, text, 1 << 19, bit_offset=bit_offset)
    return compress(words.comp, op).output


def _looping(words):
    """Two expansion entries that name each other as parent."""
    table = list(words.exp)
    first, second = sorted(words.descriptors)[:2]
    table[first] = ExpEntry(2, True, second, 10, b"xy".ljust(5, b"\0")).encode()
    table[second] = ExpEntry(5, True, first, 5, b"abcde").encode()
    return table, first


def _stepping(words, root):
    """A root that is a sibling descriptor naming itself, so its walk never ends."""
    table = list(words.comp)
    table[root] = CompEntry(KIND_SIBLING, 0, True, root, b"\0" * 5).encode()
    return table


def make_case(name, seed):
    """Return (dictionary table, operation, expected result)."""
    if name == "c9_basic":
        words = named_dictionary("d9")
        op = Operation(False, 9, _sample("d9", seed, 2048), 4096)
        table = words.comp
    elif name == "c13_long":
        words = named_dictionary("d13")
        text = _sample("d13", seed, 3500, phrase_rate=0.25)
        op = Operation(False, 13, text, 4096, src_offset=13, tgt_offset=21)
        table = words.comp
    elif name == "e9_basic":
        words = named_dictionary("d9")
        stream = _compressed("d9", _sample("d9", seed, 1500))
        op = Operation(True, 9, stream, 4096)
        table = words.exp
    elif name == "e13_multi":
        words = named_dictionary("d13")
        stream = _compressed("d13", _sample("d13", seed, 3000, phrase_rate=0.3), bit_offset=3)
        op = Operation(True, 13, stream, 4096, bit_offset=3, src_offset=7, tgt_offset=30)
        table = words.exp
    elif name == "c9_tfull":
        words = named_dictionary("d9")
        op = Operation(False, 9, _sample("d9", seed, 1200), 301, tgt_offset=5)
        table = words.comp
    elif name == "c9_piece":
        words = named_dictionary("d9")
        phrase = Language(DICTIONARIES["d9"]["seed"]).phrases[0]
        text = _sample("d9", seed, 900) + phrase[:60]
        op = Operation(False, 9, text, 4096, more=True, src_offset=2)
        table = words.comp
    elif name == "e9_dicterr":
        words = named_dictionary("d9")
        table, bad = _looping(words)
        stream = _compressed("d9", _sample("d9", seed, 1000))
        size = 9
        symbols = [read_symbol(stream, k * size, size) for k in range(8 * len(stream) // size)]
        symbols.insert(len(symbols) // 2, bad)
        bits = sum(symbol << (k * size) for k, symbol in enumerate(symbols))
        stream = bits.to_bytes(-(-len(symbols) * size // 8), "little")
        op = Operation(True, 9, stream, 4096)
    elif name == "c9_resume":
        words = named_dictionary("d9")
        text = _sample("d9", seed, 2400)
        for stop in range(101, 200):
            first = compress(words.comp, Operation(False, 9, text, 4096), stop_before=stop)
            if first.record.bit_offset and first.record.partial:
                break
        op = reissue(Operation(False, 9, text, 4096, src_offset=9, tgt_offset=3), first.record)
        op = replace(op, keep=False)
        table = words.comp
    elif name == "c9_steps":
        words = named_dictionary("d9")
        table = _stepping(words, 0x7F)
        text = _sample("d9", seed, 400) + b"\x7f" + _sample("d9", seed + 1, 200)
        op = Operation(False, 9, text, 4096)
    elif name == "c9_flush":
        words = named_dictionary("d9")
        op = Operation(False, 9, b"", 4, bit_offset=6, partial=0x2D)
        table = words.comp
    elif name == "e9_tfull":
        words = named_dictionary("d9")
        stream = _compressed("d9", _sample("d9", seed, 1500))
        op = Operation(True, 9, stream, 777, tgt_offset=17)
        table = words.exp
    elif name in ("e11w_single", "e11w_multi"):
        words = named_dictionary("d11w")
        multi = name.endswith("multi")
        pool = sorted(index for index in words.strings
                      if ExpEntry.decode(words.exp[index]).preceded == multi)
        rng = random.Random(f"{name}-{seed}")
        symbols = [rng.choice(pool) for _ in range(300 if multi else 1500)]
        bits = sum(symbol << (k * 11) for k, symbol in enumerate(symbols))
        stream = bits.to_bytes(-(-len(symbols) * 11 // 8), "little")
        op = Operation(True, 11, stream, 1 << 16)
        table = words.exp
    elif name == "c11w_basic":
        words = named_dictionary("d11w")
        op = Operation(False, 11, _sample("d11w", seed, 4000, phrase_rate=0.1), 8192)
        table = words.comp
    else:
        raise KeyError(name)
    return table, op, execute(table, op)


CASES = {
    "c9_basic": DONE,
    "c13_long": DONE,
    "e9_basic": DONE,
    "e13_multi": DONE,
    "c9_tfull": TARGET_FULL,
    "c9_piece": PIECE_END,
    "e9_dicterr": DICT_ERROR,
    "c9_resume": DONE,
    "c9_steps": DICT_ERROR,
    "c9_flush": DONE,
    "e9_tfull": TARGET_FULL,
    "c11w_basic": DONE,
    "e11w_single": DONE,
    "e11w_multi": DONE,
}


def write_case(directory, name, seed):
    table, op, result = make_case(name, seed)
    if result.record.status != CASES[name]:
        raise ValueError(f"{name} ends {result.record}, not {STATUS_NAMES[CASES[name]]}")
    base = os.path.join(directory, name)
    write_words(base + ".cmd.hex", [op.config().encode(), op.descriptor().encode()])
    write_words(base + ".dict.hex", table)
    write_words(base + ".src.hex", op.source, 2)
    write_words(base + ".out.hex", result.output, 2)
    write_words(base + ".rsp.hex", [result.record.encode()])
    write_words(base + ".len.hex", [len(op.source), len(result.output)], 8)
    return op, result


def read_case(directory, name):
    """Load a written case and return (table, operation, record, output)."""
    base = os.path.join(directory, name)
    config_word, descriptor_word = read_words(base + ".cmd.hex")
    config = Config.decode(config_word)
    descriptor = Descriptor.decode(descriptor_word)
    source = bytes(read_words(base + ".src.hex"))
    op = Operation(descriptor.expand, config.symbol_size, source, descriptor.tgt_len,
                   descriptor.bit_offset, descriptor.partial, descriptor.more,
                   descriptor.src_offset, descriptor.tgt_offset, descriptor.keep)
    record = Record.decode(read_words(base + ".rsp.hex")[0])
    output = bytes(read_words(base + ".out.hex"))
    lengths = read_words(base + ".len.hex")
    if lengths != [len(source), len(output)] or descriptor.src_len != len(source):
        raise ValueError(f"{name}: lengths disagree")
    return read_words(base + ".dict.hex"), op, record, output


# Command line

def main(argv=None):
    parser = argparse.ArgumentParser(description="Mehsana-CMP reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    make = commands.add_parser("dict", help="build a dictionary pair")
    make.add_argument("--size", type=int, required=True)
    make.add_argument("--entries", type=int, required=True)
    make.add_argument("--seed", type=int, required=True)
    make.add_argument("--long", type=int, default=1, help="number of 132-byte strings")
    make.add_argument("--out", required=True, help="output prefix")

    case = commands.add_parser("case", help="write a golden case")
    case.add_argument("name", choices=list(CASES) + ["all"])
    case.add_argument("--seed", type=int, default=1)
    case.add_argument("--out", required=True, help="output directory")

    args = parser.parse_args(argv)

    if args.command == "dict":
        print(f"building size {args.size}, {args.entries} entries, seed {args.seed}")
        words = build_dictionary(args.size, args.entries, args.seed, args.long)
        write_dictionary(args.out, words)
        summary = ", ".join(f"{key} {value}" for key, value in words.stats().items())
        print(f"wrote {args.out}_comp.hex and {args.out}_exp.hex: {summary}, "
              f"worst walk {max_steps(words.comp, args.size)} steps")
        return 0

    os.makedirs(args.out, exist_ok=True)
    for name in list(CASES) if args.name == "all" else [args.name]:
        op, result = write_case(args.out, name, args.seed)
        kind = "expand" if op.expand else "compress"
        print(f"{name}: {kind} size {op.symbol_size}, {len(op.source)} source bytes, "
              f"{len(result.symbols)} symbols, {result.record}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
