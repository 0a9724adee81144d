#!/usr/bin/env python3
"""Reference model self-test"""

import os
import random
import sys
import unittest
from dataclasses import replace
from unittest import mock

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cmp_model as model
from cmp_model import (BAD_CONFIG, DICT_ERROR, DONE, INTERRUPTED, L2_ERROR, PIECE_END,
                       TARGET_FULL, CompEntry, Config, Descriptor, ExpEntry, Operation, Record)

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
BIG = 1 << 19


def report(text):
    print(f"  {text}", flush=True)


def pack(symbols, size, bit_offset=0, partial=0):
    bits = partial & ((1 << bit_offset) - 1)
    for number, symbol in enumerate(symbols):
        bits |= symbol << (bit_offset + number * size)
    total = bit_offset + len(symbols) * size
    return bits.to_bytes(-(-total // 8), "little")


def sources(name, count, seed, longest=3000):
    rng = random.Random(f"test-{name}-{seed}")
    language = model.Language(model.DICTIONARIES[name]["seed"])
    for number in range(count):
        if number % 4 == 3:
            yield bytes(rng.randrange(256) for _ in range(rng.randint(0, 400)))
        else:
            yield language.text(rng, rng.randint(0, longest), phrase_rate=rng.choice([0.02, 0.2]))


# Checks that the negative tests run against broken copies

def round_trip_failures(words, texts):
    failures = []
    for text in texts:
        packed = model.compress(words.comp, Operation(False, words.symbol_size, text, BIG))
        restored = model.expand(words.exp, Operation(True, words.symbol_size, packed.output, BIG))
        if packed.record.status != DONE or restored.output != text:
            failures.append(text)
    return failures


def reissue_identity(table, op, stops=None, cuts=(), caps=None):
    whole = model.execute(table, op)
    joined, runs = model.run_in_pieces(table, op, cuts, stops, caps)
    last = runs[-1][1].record
    same_end = (last.status, last.bit_offset, last.partial) == (
        whole.record.status, whole.record.bit_offset, whole.record.partial)
    return joined == whole.output and same_end, len(runs)


# Hand-built dictionary

def hand_tables(size=9):
    comp = [CompEntry(model.KIND_CHARACTER).encode() for _ in range(256)]
    comp += [0] * ((1 << size) - 256)
    exp = [ExpEntry(1, False, 0, 0, bytes([c]).ljust(7, b"\0")).encode() for c in range(256)]
    exp += [0] * ((1 << size) - 256)

    # root a: children bc, b, then a sibling descriptor with x
    comp[0x61] = CompEntry.listing(model.KIND_CHARACTER, [b"bc", b"b"], 256, True).encode()
    comp[256] = CompEntry(model.KIND_CHARACTER).encode()
    comp[257] = CompEntry(model.KIND_CHARACTER).encode()
    comp[258] = CompEntry.listing(model.KIND_SIBLING, [b"x"], 259, False).encode()
    comp[259] = CompEntry(model.KIND_CHARACTER).encode()

    exp[256] = ExpEntry(2, True, 0x61, 1, b"bc".ljust(5, b"\0")).encode()
    exp[257] = ExpEntry(2, False, 0, 0, b"ab".ljust(7, b"\0")).encode()
    exp[259] = ExpEntry(1, True, 0x61, 1, b"x".ljust(5, b"\0")).encode()
    return comp, exp


class Formats(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        print("\ncommand words and beats", flush=True)

    def test_known_words(self):
        self.assertEqual(Config(13, 0x100).encode(), 0xE800002000000000)
        self.assertEqual(Config(9, 0x200).encode(), 0xC800004000000000)
        word = Descriptor(True, True, True, 1, 2, 3, 4, 5, 6).encode()
        self.assertEqual(word, (7 << 60) | (1 << 40) | (2 << 20) | (3 << 17) | (4 << 10) | (5 << 5) | 6)
        self.assertEqual(Record(PIECE_END, 3, 4, 5, 6).encode(),
                         (1 << 61) | (3 << 41) | (4 << 21) | (5 << 18) | (6 << 11))
        report("field positions agree with hand-computed words")

    def test_round_trips(self):
        rng = random.Random(1)
        for _ in range(2000):
            config = Config(rng.randrange(16), rng.randrange(1 << 30))
            self.assertEqual(Config.decode(config.encode()), config)
            descriptor = Descriptor(bool(rng.randrange(2)), bool(rng.randrange(2)),
                                    bool(rng.randrange(2)), rng.randrange(1 << 20),
                                    rng.randrange(1 << 20), rng.randrange(8), rng.randrange(128),
                                    rng.randrange(32), rng.randrange(32))
            self.assertEqual(Descriptor.decode(descriptor.encode()), descriptor)
            record = Record(rng.randrange(8), rng.randrange(1 << 20), rng.randrange(1 << 20),
                            rng.randrange(8), rng.randrange(128))
            self.assertEqual(Record.decode(record.encode()), record)
            entry = rng.getrandbits(64)
            self.assertEqual(CompEntry.decode(entry).encode(), entry & ~(0b111 << 53))
            self.assertEqual(ExpEntry.decode(entry).encode(),
                             entry if entry >> 60 & 1 else entry & ~(0xF << 56))
        with self.assertRaises(ValueError):
            Descriptor(src_len=1 << 20).encode()
        report("2000 random configuration packets, descriptors, records and entries")

    def test_children(self):
        entry = CompEntry(model.KIND_CHARACTER, 0b01101, False, 7, b"abcde")
        self.assertEqual(entry.children(), [b"a", b"bc", b"d"])
        self.assertEqual(CompEntry.listing(model.KIND_CHARACTER, [b"a", b"bc", b"d"], 7, False).ends,
                         0b01101)
        report("children runs follow the ends bits")

    def test_store_and_load_beats(self):
        beats = model.store_beats(bytes(range(40)), 30)
        self.assertEqual([block for block, _, _ in beats], [0, 1, 2])
        self.assertEqual([strobe for _, _, strobe in beats], [0xC0000000, 0xFFFFFFFF, 0x3F])
        self.assertEqual(beats[0][1][30:], bytes([0, 1]))
        self.assertEqual(beats[2][1][:6], bytes(range(34, 40)))
        self.assertEqual(len(model.load_beats(bytes(33), 31)), 2)
        self.assertEqual(len(model.load_beats(bytes(34), 31)), 3)
        self.assertEqual(model.load_beats(b"", 5), [])
        report("store strobes and load beat count")


class HandVectors(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        print("\nhand-built dictionary", flush=True)

    def setUp(self):
        self.comp, self.exp = hand_tables()

    def test_compress(self):
        op = Operation(False, 9, b"abcabdaxa", 100)
        result = model.compress(self.comp, op)
        self.assertEqual(result.symbols, [256, 257, 0x64, 259, 0x61])
        self.assertEqual(result.output, pack(result.symbols, 9))
        self.assertEqual(result.record, Record(DONE, 9, 6, 0, 0))
        report("first full match wins, sibling descriptor, flush of 45 bits into 6 bytes")

    def test_piece_end(self):
        result = model.compress(self.comp, Operation(False, 9, b"abcabdaxa", 100, more=True))
        bits = int.from_bytes(pack(result.symbols, 9), "little")
        self.assertEqual(result.record, Record(PIECE_END, 8, 4, 4, bits >> 32 & 0xF))
        result = model.compress(self.comp, Operation(False, 9, b"ab", 100, more=True))
        self.assertEqual(result.record.status, PIECE_END)
        result = model.compress(self.comp, Operation(False, 9, b"ab", 100))
        self.assertEqual(result.symbols, [257])
        result = model.compress(self.comp, Operation(False, 9, b"abd", 100, more=True))
        self.assertEqual((result.symbols, result.record.status), ([257, 0x64], DONE))
        self.assertEqual(result.record.tgt_done, 2)
        report("PIECE_END on a pending earlier child, DONE without flush when more = 1")

    def test_target_full(self):
        result = model.compress(self.comp, Operation(False, 9, b"abcab", 2))
        self.assertEqual(result.record, Record(TARGET_FULL, 3, 1, 1, 1))
        result = model.compress(self.comp, Operation(False, 9, b"abcab", 2, 6, 0x3F))
        self.assertEqual(result.record, Record(TARGET_FULL, 3, 1, 7, 0x40))
        report("target full keeps the pending bits")

    def test_carried_partial(self):
        result = model.compress(self.comp, Operation(False, 9, b"abc", 100, 5, 0x7F))
        self.assertEqual(result.output, pack([256], 9, 5, 0x1F))
        result = model.compress(self.comp, Operation(False, 9, b"", 1, 3, 0x5))
        self.assertEqual((result.record.status, result.output), (DONE, b"\x05"))
        result = model.compress(self.comp, Operation(False, 9, b"", 0, 3, 0x5))
        self.assertEqual(result.record, Record(TARGET_FULL, 0, 0, 3, 0x5))
        report("carried partial byte, the empty-source flush and a flush with no room")

    def test_expand(self):
        stream = pack([256, 257, 0x64, 259, 0x61], 9)
        result = model.expand(self.exp, Operation(True, 9, stream, 100))
        self.assertEqual(result.output, b"abcabdaxa")
        self.assertEqual(result.record, Record(DONE, 5, 9, 5, 0))
        result = model.expand(self.exp, Operation(True, 9, stream, 4))
        self.assertEqual(result.record, Record(TARGET_FULL, 1, 3, 1, 0))
        shifted = pack([256, 257], 9, 6)
        result = model.expand(self.exp, Operation(True, 9, shifted, 100, bit_offset=6))
        self.assertEqual((result.output, result.record.bit_offset), (b"abcab", 0))
        report("preceded and unpreceded strings, target full, leftover bits")

    def test_interrupted(self):
        op = Operation(False, 9, b"abcabdaxa", 100)
        result = model.compress(self.comp, op, stop_before=2)
        bits = int.from_bytes(pack([256, 257], 9), "little")
        self.assertEqual(result.record, Record(INTERRUPTED, 5, 2, 2, bits >> 16))
        result = model.compress(self.comp, op, stop_before=0)
        self.assertEqual(result.record, Record(INTERRUPTED, 0, 0, 0, 0))
        stream = pack([256, 257, 0x64], 9)
        result = model.expand(self.exp, Operation(True, 9, stream, 100), stop_before=1)
        self.assertEqual(result.record, Record(INTERRUPTED, 1, 3, 1, 0))
        report("interrupt at a symbol boundary, and with no progress")

    def test_l2_error(self):
        op = Operation(False, 9, b"abcax", 100)
        result = model.compress(self.comp, op, l2_errors={258})
        self.assertEqual((result.symbols, result.record.status, result.record.src_done),
                         ([256], L2_ERROR, 3))
        stream = pack([257, 256, 257], 9)
        result = model.expand(self.exp, Operation(True, 9, stream, 100), l2_errors={0x61})
        self.assertEqual((result.output, result.record.status), (b"ab", L2_ERROR))
        report("L2 error on a descriptor read and on a parent read")

    def test_dict_errors(self):
        comp, exp = list(self.comp), list(self.exp)
        comp[0x7A] = 0
        comp[0x79] = CompEntry.listing(model.KIND_CHARACTER, [b"y"], 600, False).encode()
        for text in (b"z", b"yy"):
            result = model.compress(comp, Operation(False, 9, b"ab" + text, 100))
            self.assertEqual((result.record.status, result.symbols), (DICT_ERROR, [257]))

        exp[300] = ExpEntry(6, True, 0x61, 1, b"abcde").encode()
        exp[301] = ExpEntry(2, True, 0x61, 2, b"zz".ljust(5, b"\0")).encode()
        exp[302] = ExpEntry(2, True, 600, 1, b"zz".ljust(5, b"\0")).encode()
        exp[303] = ExpEntry(2, True, 304, 10, b"zz".ljust(5, b"\0")).encode()
        exp[304] = ExpEntry(5, True, 303, 5, b"abcde").encode()
        for bad in (258, 300, 301, 302, 303):
            stream = pack([257, bad, 257], 9)
            result = model.expand(exp, Operation(True, 9, stream, 100))
            self.assertEqual((result.output, result.record.status), (b"ab", DICT_ERROR), bad)
        report("kind 00, index beyond the table, count 0 and 6, span rule, parent loop")

    def test_step_limit(self):
        comp, _ = hand_tables(10)
        comp[0x71] = CompEntry(model.KIND_CHARACTER, 0, True, 300, b"\0" * 5).encode()
        for chain in (254, 255):
            table = list(comp)
            for number in range(chain):
                table[300 + number] = CompEntry(model.KIND_SIBLING, 0, number + 1 < chain,
                                                301 + number, b"\0" * 5).encode()
            result = model.compress(table, Operation(False, 10, b"q", 100))
            expected = DONE if chain == 254 else DICT_ERROR
            self.assertEqual(result.record.status, expected)
        report("255 steps pass, 256 steps are a dictionary error")

    def test_bad_config(self):
        for size in (0, 8, 14, 15):
            for expand in (False, True):
                op = Operation(expand, size, b"abc", 100, 3, 0x7F)
                result = model.execute(self.comp, op)
                self.assertEqual(result.record.status, BAD_CONFIG)
                self.assertEqual((result.record.src_done, result.record.tgt_done, result.output),
                                 (0, 0, b""))
        report("symbol sizes 0, 8, 14 and 15 end BAD_CONFIG with no progress")


class Dictionaries(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        print("\ngenerated dictionaries", flush=True)

    def check_structure(self, name):
        words = model.named_dictionary(name)
        limit = 1 << words.symbol_size
        self.assertEqual(len(words.comp), limit)
        for index, text in words.strings.items():
            found = model.expand_symbol(lambda i: words.exp[i], index, BIG)
            self.assertEqual(found, text, f"{name} symbol {index:#x}")
        for index in words.descriptors:
            self.assertEqual(ExpEntry.decode(words.exp[index]).count, 0)
            self.assertEqual(CompEntry.decode(words.comp[index]).kind, model.KIND_SIBLING)
        self.assertLessEqual(model.max_steps(words.comp, words.symbol_size), model.MAX_STEPS)
        return words

    def test_structure(self):
        for name, spec in model.DICTIONARIES.items():
            words = self.check_structure(name)
            stats = words.stats()
            self.assertLessEqual(stats["entries"], spec["entries"])
            self.assertGreater(stats["descriptors"], 0)
            self.assertGreaterEqual(stats["longest_count"], spec["long_strings"])
            report(f"{name}: {stats['symbols']} symbols, {stats['descriptors']} descriptors, "
                   f"{stats['longest_count']} strings of 132 bytes, "
                   f"{stats['multi_entry']} preceded")

    def test_deterministic(self):
        again = model.build_dictionary(**model.DICTIONARIES["d9"])
        self.assertEqual(again.comp, model.named_dictionary("d9").comp)
        self.assertEqual(again.exp, model.named_dictionary("d9").exp)
        report("d9 rebuilds identically from its seed")

    def test_round_trip(self):
        for name in model.DICTIONARIES:
            words = model.named_dictionary(name)
            texts = list(sources(name, 40, 1))
            self.assertEqual(round_trip_failures(words, texts), [])
            report(f"{name}: expand(compress(x)) == x for {len(texts)} sources, "
                   f"{sum(map(len, texts))} bytes")


class Reissue(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        print("\nreissue identities", flush=True)

    def operations(self, name, count, seed):
        words = model.named_dictionary(name)
        rng = random.Random(f"reissue-{name}-{seed}")
        for text in sources(name, count, seed, longest=1500):
            offsets = dict(src_offset=rng.randrange(32), tgt_offset=rng.randrange(32))
            start = rng.randrange(8)
            carried = rng.randrange(128)
            yield rng, words.comp, Operation(False, words.symbol_size, text, BIG, start, carried,
                                             **offsets)
            stream = model.compress(words.comp, Operation(False, words.symbol_size, text, BIG,
                                                          start)).output
            yield rng, words.exp, Operation(True, words.symbol_size, stream, BIG, start, **offsets)

    def test_interrupt(self):
        runs = 0
        for name in model.DICTIONARIES:
            for rng, table, op in self.operations(name, 10, 2):
                stops = {number: rng.choice([0, 1, 2, 7, 40]) for number in range(6)}
                same, count = reissue_identity(table, op, stops=stops)
                self.assertTrue(same, f"{name} {op.expand}")
                runs += count
        report(f"interrupted and reissued output matches, {runs} runs")

    def test_pieces(self):
        runs = 0
        for name in model.DICTIONARIES:
            for rng, table, op in self.operations(name, 10, 3):
                length = len(op.source)
                cuts = sorted({rng.randrange(length + 1) for _ in range(rng.randint(1, 6))})
                same, count = reissue_identity(table, op, cuts=cuts)
                self.assertTrue(same, f"{name} {op.expand} cuts {cuts}")
                runs += count
        report(f"pieces joined match one run, {runs} runs")

    def test_target_full(self):
        runs = 0
        statuses = set()
        for name in model.DICTIONARIES:
            for rng, table, op in self.operations(name, 10, 4):
                caps = {number: rng.randrange(0, 300) for number in range(8)}
                same, count = reissue_identity(table, op, caps=caps)
                self.assertTrue(same, f"{name} {op.expand}")
                statuses |= {result.record.status for _, result in model.run_in_pieces(
                    table, op, caps=caps)[1]}
                runs += count
        self.assertIn(TARGET_FULL, statuses)
        report(f"target-full reissues match one run, {runs} runs")

    def test_everything_at_once(self):
        runs = 0
        for name in model.DICTIONARIES:
            for rng, table, op in self.operations(name, 8, 5):
                cuts = sorted({rng.randrange(len(op.source) + 1) for _ in range(3)})
                stops = {number: rng.randrange(30) for number in range(0, 12, 3)}
                caps = {number: rng.randrange(50, 400) for number in range(1, 12, 3)}
                same, count = reissue_identity(table, op, stops, cuts, caps)
                self.assertTrue(same, f"{name} {op.expand}")
                runs += count
        report(f"pieces, interrupts and target-full reissues mixed, {runs} runs")


class Cases(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        print("\ncommitted files", flush=True)

    def test_dictionary_files(self):
        for name in model.DICTIONARIES:
            words = model.named_dictionary(name)
            prefix = os.path.join(CASE_DIR, name)
            self.assertEqual(model.read_words(prefix + "_comp.hex"), words.comp, name)
            self.assertEqual(model.read_words(prefix + "_exp.hex"), words.exp, name)
            report(f"{name}_comp.hex and {name}_exp.hex match the generator")

    def test_case_files(self):
        for name, status in model.CASES.items():
            table, op, record, output = model.read_case(CASE_DIR, name)
            expected_table, expected_op, result = model.make_case(name, 1)
            self.assertEqual((table, op), (expected_table, expected_op), name)
            self.assertEqual((record, output), (result.record, result.output), name)
            self.assertEqual(record.status, status, name)
            self.assertLess(len(op.source), 4096, name)
            beats = model.store_beats(output, op.tgt_offset)
            self.assertEqual(sum(bin(strobe).count("1") for _, _, strobe in beats), len(output))
            report(f"{name}: {record}")

    def test_case_resume(self):
        _, op, _, output = model.read_case(CASE_DIR, "c9_resume")
        words = model.named_dictionary("d9")
        text = model._sample("d9", 1, 2400)
        whole = model.compress(words.comp, Operation(False, 9, text, 4096))
        stop = next(stop for stop in range(101, 200) if model.compress(
            words.comp, Operation(False, 9, text, 4096), stop_before=stop).record.partial)
        first = model.compress(words.comp, Operation(False, 9, text, 4096), stop_before=stop)
        self.assertNotEqual(op.bit_offset, 0)
        self.assertNotEqual(op.partial, 0)
        self.assertEqual(first.output + output, whole.output)
        report(f"c9_resume carries bit_offset {op.bit_offset} and partial {op.partial:#04x}, "
               f"and completes the interrupted run")


class Negative(unittest.TestCase):
    """The checks above must fail on a broken model or dictionary."""

    @classmethod
    def setUpClass(cls):
        print("\nnegative checks on broken copies", flush=True)

    def test_corrupted_expansion_entry(self):
        words = model.named_dictionary("d9")
        texts = list(sources("d9", 10, 6))
        used = model.compress(words.comp, Operation(False, 9, texts[0], BIG)).symbols
        target = max(used, key=lambda symbol: len(words.strings[symbol]))
        entry = ExpEntry.decode(words.exp[target])
        chars = bytearray(entry.chars)
        chars[0] ^= 0x20
        broken = replace(words, exp=list(words.exp))
        broken.exp[target] = replace(entry, chars=bytes(chars)).encode()
        self.assertNotEqual(round_trip_failures(broken, texts), [])
        report(f"a flipped character in expansion entry {target:#x} fails the round trip")

    def test_corrupted_compression_run(self):
        words = model.named_dictionary("d9")
        entry_index = next(index for index in sorted(words.strings) if index >= 256
                           and CompEntry.decode(words.comp[index]).children())
        entry = CompEntry.decode(words.comp[entry_index])
        broken = replace(words, comp=list(words.comp))
        chars = bytearray(entry.chars)
        chars[0] ^= 0x01
        broken.comp[entry_index] = replace(entry, chars=bytes(chars)).encode()
        parent_text = words.strings.get(entry_index)
        self.assertIsNotNone(parent_text)
        probe = parent_text + bytes(chars[:5]) * 3
        self.assertEqual(round_trip_failures(words, [probe]), [])
        self.assertNotEqual(round_trip_failures(broken, [probe]), [])
        report(f"a changed child run in compression entry {entry_index:#x} fails the round trip")

    def test_reissue_without_partial(self):
        words = model.named_dictionary("d9")
        op = Operation(False, 9, next(sources("d9", 1, 7, 2000)), BIG)
        stops = {0: 3, 1: 5}
        self.assertTrue(reissue_identity(words.comp, op, stops)[0])
        original = model.reissue

        def forgetful(op, record, *args, **kwargs):
            return replace(original(op, record, *args, **kwargs), partial=0)

        with mock.patch.object(model, "reissue", forgetful):
            self.assertFalse(reissue_identity(words.comp, op, stops)[0])
        report("a model that drops the carried partial byte fails the interrupt identity")

    def test_msb_first_unpacker(self):
        comp, exp = hand_tables()
        stream = pack([256, 257, 0x64, 259, 0x61], 9)

        def msb_first(source, bit, size):
            value = 0
            for k in range(size):
                position = bit + k
                value = value << 1 | (source[position // 8] >> (position % 8) & 1)
            return value

        with mock.patch.object(model, "read_symbol", msb_first):
            result = model.expand(exp, Operation(True, 9, stream, 100))
        self.assertNotEqual(result.output, b"abcabdaxa")
        report("a model that unpacks MSB first fails the hand vector")

    def test_last_match_walker(self):
        comp, _ = hand_tables()
        original = CompEntry.children

        def reversed_children(entry):
            runs = original(entry)
            return runs[::-1] if len(runs) > 1 else runs

        with mock.patch.object(CompEntry, "children", reversed_children):
            result = model.compress(comp, Operation(False, 9, b"abcabdaxa", 100))
        self.assertNotEqual(result.symbols, [256, 257, 0x64, 259, 0x61])
        report("a walker that scans children in reverse fails the hand vector")


if __name__ == "__main__":
    unittest.main(verbosity=2)
