#!/usr/bin/env python3
# Tiznit-PME reference model

import argparse
import collections
import pathlib
import random
import sys
import time

SLICES = 8
SLICE_STRIDE = 256
LANES = 8
WORD_BYTES = 16
ALL_ONES = (1 << 256) - 1
OFFSET_LIMIT = (1 << 24) - 1
COUNT_LIMIT = 65535
TAG_MODULUS = 65536
ANY_BYTE = frozenset(range(256))
FAULTS = ("drop-lane-gate", "ignore-b")

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"


class PatternError(ValueError):
    pass


Pattern = collections.namedtuple("Pattern", "number text fold positions")
Placement = collections.namedtuple("Placement", "number slice first_bit last_bit index")
Word = collections.namedtuple("Word", "data keep sop eop")


# Pattern syntax

def fold_case(charset):
    folded = set(charset)
    for value in charset:
        if 0x41 <= value <= 0x5A:
            folded.add(value + 0x20)
        elif 0x61 <= value <= 0x7A:
            folded.add(value - 0x20)
    return folded


def parse_escape(text, position):
    if position + 1 >= len(text):
        raise PatternError("lone backslash at the end of %r" % text)
    following = text[position + 1]
    if following == "x":
        digits = text[position + 2:position + 4]
        if len(digits) != 2 or any(c not in "0123456789abcdefABCDEF" for c in digits):
            raise PatternError("bad \\x escape in %r" % text)
        return int(digits, 16), position + 4
    if following.isalnum() or not (33 <= ord(following) <= 126):
        raise PatternError("unknown escape \\%s in %r" % (following, text))
    return ord(following), position + 2


def parse_class_char(text, position):
    if position >= len(text):
        raise PatternError("unterminated class in %r" % text)
    character = text[position]
    if character == "\\":
        return parse_escape(text, position)
    if not (33 <= ord(character) <= 126):
        raise PatternError("character %r not allowed in %r" % (character, text))
    return ord(character), position + 1


def parse_class(text, position, fold):
    negate = position < len(text) and text[position] == "^"
    if negate:
        position += 1
    members = set()
    first_item = True
    while True:
        if position >= len(text):
            raise PatternError("unterminated class in %r" % text)
        if text[position] == "]" and not first_item:
            position += 1
            break
        if text[position] == "]":
            raise PatternError("empty class in %r" % text)
        low, position = parse_class_char(text, position)
        high = low
        if position + 1 < len(text) and text[position] == "-" and text[position + 1] != "]":
            high, position = parse_class_char(text, position + 1)
            if high < low:
                raise PatternError("reversed range in %r" % text)
        members.update(range(low, high + 1))
        first_item = False
    if fold:
        members = fold_case(members)
    if negate:
        members = set(ANY_BYTE) - members
    if not members:
        raise PatternError("class matches no byte in %r" % text)
    return frozenset(members), position


def parse_pattern(text, fold=False, repeat_limit=256):
    positions = []
    position = 0
    while position < len(text):
        character = text[position]
        if character == "[":
            charset, position = parse_class(text, position + 1, fold)
        elif character == ".":
            charset, position = ANY_BYTE, position + 1
        elif character == "\\":
            value, position = parse_escape(text, position)
            charset = frozenset(fold_case({value}) if fold else {value})
        elif character in "]{}" or not (33 <= ord(character) <= 126):
            raise PatternError("character %r not allowed in %r" % (character, text))
        else:
            value = ord(character)
            charset = frozenset(fold_case({value}) if fold else {value})
            position += 1

        # repeat count
        repeat = 1
        if position < len(text) and text[position] == "{":
            close = text.find("}", position)
            digits = text[position + 1:close] if close > 0 else ""
            if not digits.isdigit() or not 1 <= int(digits) <= repeat_limit:
                raise PatternError("bad repeat count in %r" % text)
            repeat = int(digits)
            position = close + 1
        positions.extend([charset] * repeat)
    if not positions:
        raise PatternError("empty pattern")
    return positions


def content_lines(path):
    for line_number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        stripped = line.strip()
        if stripped and not stripped.startswith("#"):
            yield line_number, stripped


def read_patterns(path):
    patterns = []
    for line_number, line in content_lines(path):
        fields = line.split()
        if len(fields) != 2 or fields[0] not in ("c", "i"):
            raise PatternError("%s:%d: expected 'c PATTERN' or 'i PATTERN'" % (path, line_number))
        try:
            positions = parse_pattern(fields[1], fields[0] == "i")
        except PatternError as error:
            raise PatternError("%s:%d: %s" % (path, line_number, error)) from None
        patterns.append(Pattern(len(patterns), fields[1], fields[0] == "i", positions))
    return patterns


# Pattern compiler

class Program:
    def __init__(self, pattern_bits):
        self.pattern_bits = pattern_bits
        self.tables = [[ALL_ONES] * 256 for _ in range(SLICES)]
        self.boundary = [0] * SLICES
        self.report = [0] * SLICES
        self.placements = []


def compile_patterns(patterns, pattern_bits=256):
    if not 192 <= pattern_bits <= 256:
        raise PatternError("PATTERN_BITS must be 192 to 256, not %d" % pattern_bits)
    program = Program(pattern_bits)
    used = [0] * SLICES
    for pattern in patterns:
        length = len(pattern.positions)

        # place at the first slice with room
        slice_number = next((s for s in range(SLICES) if used[s] + length <= pattern_bits), None)
        if slice_number is None:
            raise PatternError("pattern %d (%d bytes) does not fit" % (pattern.number, length))
        first_bit = used[slice_number]
        last_bit = first_bit + length - 1
        used[slice_number] = last_bit + 1

        # clear table bits and set masks
        table = program.tables[slice_number]
        for step, charset in enumerate(pattern.positions):
            clear = ~(1 << (first_bit + step))
            for value in charset:
                table[value] &= clear
            if first_bit + step != last_bit:
                program.boundary[slice_number] |= 1 << (first_bit + step)
        program.report[slice_number] |= 1 << last_bit
        index = slice_number * SLICE_STRIDE + last_bit
        program.placements.append(Placement(pattern.number, slice_number, first_bit, last_bit, index))
    return program


# Records

def match_record(tag, offset, index):
    return (tag % TAG_MODULUS) << 40 | min(offset, OFFSET_LIMIT) << 16 | index


def end_record(tag, length, count):
    return 1 << 63 | (tag % TAG_MODULUS) << 40 | min(length, OFFSET_LIMIT) << 16 | min(count, COUNT_LIMIT)


def decode_record(record):
    if record >> 63:
        return ("end", record >> 40 & 0xFFFF, record >> 16 & 0xFFFFFF, record & 0xFFFF)
    return ("match", record >> 40 & 0xFFFF, record >> 16 & 0xFFFFFF, record & 0x7FF)


# Shift-Or engine

class SliceScanner:
    def __init__(self, program, slice_number, fault=None):
        used = (1 << program.pattern_bits) - 1
        self.table = program.tables[slice_number]
        self.boundary = ALL_ONES if fault == "ignore-b" else program.boundary[slice_number] & used
        self.report = program.report[slice_number] & used
        self.gate_lanes = fault != "drop-lane-gate"
        self.state = ALL_ONES

    def scan_beat(self, lanes, lane_valid, first):
        state = ALL_ONES if first else self.state
        if lane_valid == 0 and self.gate_lanes:
            self.state = state
            return None
        table = self.table
        boundary = self.boundary
        report = self.report
        matches = [0] * LANES
        found = False
        for lane in range(LANES):
            if lane_valid >> lane & 1:
                state = table[lanes[lane]] | ((state & boundary) << 1 & ALL_ONES)
            elif self.gate_lanes:
                continue
            match = ~state & report
            if match:
                matches[lane] = match
                found = True
        self.state = state
        return matches if found else None


def keep_is_prefix(keep):
    return keep & (keep + 1) == 0


class Engine:
    def __init__(self, program, fault=None):
        # A slice with an empty report mask can never match, so it is left out
        # to keep long runs fast. Its state is never observed.
        self.scanners = [(s, SliceScanner(program, s, fault)) for s in range(SLICES) if program.report[s]]
        self.counters = dict(PACKETS=0, MATCHES=0, ERR_KEEP=0, ERR_SOP=0, ERR_EMPTY=0)

    def run(self, words):
        records = []
        counters = self.counters
        tag = 0
        word_number = 0
        length = 0
        count = 0
        for word in words:
            keep = word.keep & 0xFFFF
            data = word.data.ljust(WORD_BYTES, b"\0")

            # count rule breaks
            if not keep_is_prefix(keep) or (keep != 0xFFFF and not word.eop):
                counters["ERR_KEEP"] += 1
            if word.sop != (word_number == 0):
                counters["ERR_SOP"] += 1

            # split into beats
            beats = [(data[0:8], keep & 0xFF, word_number == 0, 16 * word_number)]
            if not (word.eop and keep >> 8 == 0):
                beats.append((data[8:16], keep >> 8, False, 16 * word_number + 8))

            for lanes, lane_valid, first, base in beats:
                # scan every slice, then merge by lane, slice and bit
                beat_matches = [(slice_number, scanner.scan_beat(lanes, lane_valid, first))
                                for slice_number, scanner in self.scanners]
                beat_matches = [(slice_number, vectors) for slice_number, vectors in beat_matches if vectors]
                if not beat_matches:
                    continue
                for lane in range(LANES):
                    for slice_number, vectors in beat_matches:
                        vector = vectors[lane]
                        while vector:
                            lowest = vector & -vector
                            vector ^= lowest
                            index = slice_number * SLICE_STRIDE + lowest.bit_length() - 1
                            records.append(match_record(tag, base + lane, index))
                            count += 1
            length += keep.bit_count()

            # close the packet
            if word.eop:
                records.append(end_record(tag, length, count))
                counters["PACKETS"] += 1
                counters["MATCHES"] += count
                if length == 0:
                    counters["ERR_EMPTY"] += 1
                tag = (tag + 1) % TAG_MODULUS
                word_number = length = count = 0
            else:
                word_number += 1
        return records


# Plain search

def plain_search(patterns, program, words):
    indices = {placement.number: placement.index for placement in program.placements}
    packets = []
    offsets = []
    values = []
    word_number = 0
    for word in words:
        keep = word.keep & 0xFFFF
        data = word.data.ljust(WORD_BYTES, b"\0")

        # collect the enabled bytes
        if keep == 0xFFFF:
            offsets.extend(range(16 * word_number, 16 * word_number + WORD_BYTES))
            values.extend(data)
        elif keep:
            for byte_number in range(WORD_BYTES):
                if keep >> byte_number & 1:
                    offsets.append(16 * word_number + byte_number)
                    values.append(data[byte_number])
        if not word.eop:
            word_number += 1
            continue

        # compare every pattern at every enabled byte
        matches = []
        for pattern in patterns:
            positions = pattern.positions
            first = positions[0]
            size = len(positions)
            for last in range(size - 1, len(values)):
                start = last - size + 1
                if values[start] in first and all(values[start + step] in positions[step] for step in range(1, size)):
                    matches.append((offsets[last], indices[pattern.number]))
        matches.sort()
        packets.append((len(values), matches))
        offsets, values, word_number = [], [], 0
    return packets


def expected_records(packets):
    records = []
    for tag, (length, matches) in enumerate(packets):
        records.extend(match_record(tag, offset, index) for offset, index in matches)
        records.append(end_record(tag, length, len(matches)))
    return records


def stream_errors(records, packet_count):
    errors = []
    tag = 0
    matches = 0
    last = None
    ends = 0
    for position, record in enumerate(records):
        kind, record_tag, field, low = decode_record(record)
        if record >> 56 & 0x7F or (kind == "match" and low != record & 0xFFFF):
            errors.append("record %d: reserved bits set" % position)
        if record_tag != tag % TAG_MODULUS:
            errors.append("record %d: tag %d, expected %d" % (position, record_tag, tag % TAG_MODULUS))
            break
        if kind == "end":
            ends += 1
            if low != min(matches, COUNT_LIMIT):
                errors.append("record %d: count %d, %d match records" % (position, low, matches))
            tag += 1
            matches = 0
            last = None
            continue

        # byte order, then ascending index on one byte
        key = (field, low)
        if last is not None and (key <= last if field < OFFSET_LIMIT else field < last[0]):
            errors.append("record %d: (offset %d, index %d) after %s" % (position, field, low, last))
        last = key
        matches += 1
    if matches:
        errors.append("match records after the last end record")
    if ends != packet_count:
        errors.append("%d end records for %d packets" % (ends, packet_count))
    return errors


# Case files

def parse_bytes(text):
    positions = parse_pattern(text, repeat_limit=1 << 16) if text else []
    if any(len(charset) != 1 for charset in positions):
        raise PatternError("payload %r may hold only single bytes" % text)
    return bytes(next(iter(charset)) for charset in positions)


def packet_words(payload):
    words = []
    for start in range(0, max(len(payload), 1), WORD_BYTES):
        chunk = payload[start:start + WORD_BYTES]
        words.append(Word(chunk.ljust(WORD_BYTES, b"\0"), (1 << len(chunk)) - 1,
                          start == 0, start + WORD_BYTES >= len(payload)))
    return words


def read_packets(path):
    case = dict(patterns=None, bits=[256, 192], words=[], expect=None)
    for line_number, line in content_lines(path):
        fields = line.split()
        where = "%s:%d" % (path, line_number)
        try:
            if fields[0] == "patterns" and len(fields) == 2:
                case["patterns"] = pathlib.Path(path).parent / fields[1]
            elif fields[0] == "bits" and len(fields) >= 2:
                case["bits"] = [int(value) for value in fields[1:]]
            elif fields[0] == "packet" and len(fields) <= 2:
                case["words"].extend(packet_words(parse_bytes(fields[1] if len(fields) == 2 else "")))
            elif fields[0] == "word" and len(fields) in (3, 4):
                flags, keep = fields[1], int(fields[2], 16)
                if set(flags) - set("se-") or len(fields[2]) != 4:
                    raise PatternError("bad word flags or enables")
                data = parse_bytes(fields[3] if len(fields) == 4 else "")
                if len(data) > WORD_BYTES:
                    raise PatternError("word longer than 16 bytes")
                case["words"].append(Word(data.ljust(WORD_BYTES, b"\0"), keep, "s" in flags, "e" in flags))
            elif fields[0] == "expect" and len(fields) >= 4:
                expect = case["expect"] if case["expect"] is not None else set()
                tag, offset = int(fields[1]), int(fields[2])
                expect.update((tag, offset, int(number)) for number in fields[3:])
                case["expect"] = expect
            else:
                raise PatternError("unknown line")
        except (PatternError, ValueError) as error:
            raise PatternError("%s: %s" % (where, error)) from None
    if case["patterns"] is None:
        raise PatternError("%s: no patterns line" % path)
    if case["words"] and not case["words"][-1].eop:
        raise PatternError("%s: last word has no eop" % path)
    return case


# Self-check

class Checker:
    def __init__(self, fault):
        self.fault = fault
        self.passed = 0
        self.failed = 0
        self.start = time.monotonic()

    def report(self, name, errors, detail=""):
        if errors:
            self.failed += 1
            print("FAIL  %s" % name)
            for error in errors[:5]:
                print("      %s" % error)
            if len(errors) > 5:
                print("      ... %d more" % (len(errors) - 5))
        else:
            self.passed += 1
            print("pass  %s%s [%.1f s]" % (name, detail, time.monotonic() - self.start))
        sys.stdout.flush()

    def compare(self, name, patterns, program, words):
        words = list(words)
        packets = plain_search(patterns, program, words)
        engine = Engine(program, self.fault)
        records = engine.run(words)
        expected = expected_records(packets)
        errors = stream_errors(records, len(packets))
        if records != expected:
            errors.append("record streams differ (%d from the engine, %d from the plain search)"
                          % (len(records), len(expected)))
            for position, (got, want) in enumerate(zip(records, expected)):
                if got != want:
                    errors.append("first difference at record %d: %016x, expected %016x" % (position, got, want))
                    break
        matches = sum(len(found) for _, found in packets)
        self.report(name, errors, " (%d packets, %d matches)" % (len(packets), matches))
        return packets


def check_records(checker):
    errors = []
    if match_record(0x1234, 0x56789A, 0x3FF) != 0x00123456789A03FF:
        errors.append("match record layout")
    if end_record(0xBEEF, 0x10, 0xFFFF) != 0x80BEEF000010FFFF:
        errors.append("end record layout")
    if end_record(0x10001, 1 << 24, 70000) != 0x8000_01FF_FFFF_FFFF:
        errors.append("end record saturation and tag wrap")
    if match_record(3, 1 << 30, 2047) != 0x0000_03FF_FFFF_07FF:
        errors.append("match record offset saturation")
    checker.report("record layout", errors)


def check_stream_rules(checker):
    good = expected_records([(5, [(1, 7), (1, 300), (4, 2)]), (0, []), (3, [(OFFSET_LIMIT, 9)])])
    broken = {
        "swapped indices": [good[1], good[0]] + good[2:],
        "swapped offsets": [good[0], good[2], good[1]] + good[3:],
        "missing end record": good[:3] + good[4:],
        "extra end record": good[:4] + good[3:],
        "wrong count": good[:3] + [good[3] ^ 1] + good[4:],
        "wrong tag": good[:4] + [good[4] ^ 1 << 41] + good[5:],
    }
    errors = ["ordered stream rejected: %s" % stream_errors(good, 3)] if stream_errors(good, 3) else []
    errors += ["%s not detected" % name for name, stream in broken.items() if not stream_errors(stream, 3)]
    checker.report("record order rules", errors)


def check_syntax(checker):
    errors = []
    good = [
        ("abc", False, [{0x61}, {0x62}, {0x63}]),
        ("aB", True, [{0x41, 0x61}, {0x42, 0x62}]),
        ("\\x00\\xFF\\.\\[", False, [{0}, {255}, {0x2E}, {0x5B}]),
        ("[0-2x]", False, [{0x30, 0x31, 0x32, 0x78}]),
        ("[-a]", False, [{0x2D, 0x61}]),
        ("[a-]", False, [{0x2D, 0x61}]),
        ("[^a]", True, [set(range(256)) - {0x41, 0x61}]),
        ("[\\]\\x41-\\x42]", False, [{0x5D, 0x41, 0x42}]),
        (".", False, [set(range(256))]),
        ("q{3}[ab]{2}", False, [{0x71}] * 3 + [{0x61, 0x62}] * 2),
    ]
    for text, fold, want in good:
        try:
            got = [set(charset) for charset in parse_pattern(text, fold)]
        except PatternError as error:
            errors.append("%r raised %s" % (text, error))
            continue
        if got != want:
            errors.append("%r parsed wrongly" % text)
    for text in ["", "[", "[]", "[^\\x00-\\xff]", "a{0}", "a{257}", "\\q", "\\x4", "a b", "]", "{2}", "[z-a]"]:
        try:
            parse_pattern(text)
            errors.append("%r was accepted" % text)
        except PatternError:
            pass
    checker.report("pattern syntax", errors)


def check_tables(checker):
    patterns = read_patterns(CASES / "patterns_basic.txt")
    program = compile_patterns(patterns, 256)
    last_bits = [2, 5, 8, 10, 12, 15, 16, 17, 25, 28, 32]
    errors = []
    if [placement.index for placement in program.placements] != last_bits:
        errors.append("indices %s" % [placement.index for placement in program.placements])
    report = sum(1 << bit for bit in last_bits)
    if program.report[0] != report:
        errors.append("E is %x" % program.report[0])
    if program.boundary[0] != ((1 << 33) - 1) ^ report:
        errors.append("B is %x" % program.boundary[0])
    entries = {
        ord("A"): ALL_ONES ^ (1 << 9) ^ (1 << 14),
        ord("q"): ALL_ONES ^ (1 << 10) ^ (1 << 14),
        0x00: ALL_ONES ^ (1 << 9) ^ (1 << 11) ^ (1 << 14),
        ord("C"): ALL_ONES ^ 1 ^ (1 << 3) ^ (1 << 9) ^ (1 << 14),
    }
    for value, want in entries.items():
        if program.tables[0][value] != want:
            errors.append("entry %02x is %064x" % (value, program.tables[0][value]))
    if any(program.tables[s] != [ALL_ONES] * 256 or program.boundary[s] or program.report[s] for s in range(1, SLICES)):
        errors.append("unused slices are not empty")
    checker.report("table and masks of patterns_basic", errors)


def check_cases(checker):
    files = sorted(CASES.glob("packets_*.txt"))
    if not files:
        checker.report("case files", ["no packets_*.txt in %s" % CASES])
    for path in files:
        try:
            case = read_packets(path)
            patterns = read_patterns(case["patterns"])
        except (OSError, PatternError) as error:
            checker.report(path.name, [str(error)])
            continue
        for bits in case["bits"]:
            name = "%s at %d bits" % (path.stem, bits)
            try:
                program = compile_patterns(patterns, bits)
            except PatternError as error:
                checker.report(name, [str(error)])
                continue
            packets = checker.compare(name, patterns, program, case["words"])
            if case["expect"] is None:
                continue

            # hand-written matches
            numbers = {placement.index: placement.number for placement in program.placements}
            found = {(tag, offset, numbers[index]) for tag, (_, matches) in enumerate(packets)
                     for offset, index in matches}
            errors = ["missing %s" % (item,) for item in sorted(case["expect"] - found)]
            errors += ["unexpected %s" % (item,) for item in sorted(found - case["expect"])]
            checker.report("%s expected matches" % name, errors)


def check_limits(checker):
    # wrap the tag
    patterns = [Pattern(0, "a", False, parse_pattern("a"))]
    program = compile_patterns(patterns)
    words = [Word(b"a" * 16, 0x0001 if tag % 7 else 0, True, True) for tag in range(TAG_MODULUS + 3)]
    checker.compare("tag wrap over %d packets" % len(words), patterns, program, words)

    # saturate the offset
    patterns = [Pattern(0, "ab", True, parse_pattern("ab", True))]
    program = compile_patterns(patterns)
    skipped = 1 << 20
    empty = Word(b"ab" * 8, 0, False, False)

    def long_packet():
        yield Word(b"x" * 15 + b"a", 0xFFFF, True, False)
        for _ in range(skipped - 2):
            yield empty
        yield Word(b"b" + b"Ab" * 7 + b"A", 0xFFFF, False, False)
        yield Word(b"bAb" + b"\0" * 13, 0x0007, False, True)

    checker.compare("offset saturation (%d words)" % skipped, patterns, program, long_packet())

    # saturate the match count
    patterns = [Pattern(number, ".", False, parse_pattern(".")) for number in range(256)]
    program = compile_patterns(patterns)
    payload = bytes(range(256)) + b"z"
    checker.compare("match count saturation", patterns, program, packet_words(payload))

    # saturate the length
    full = Word(b"0123456789abcdef", 0xFFFF, False, False)

    def huge_packet():
        yield Word(full.data, 0xFFFF, True, False)
        for _ in range((1 << 20) - 1):
            yield full
        yield Word(full.data, 0x0001, False, True)

    program = compile_patterns([])
    records = Engine(program, checker.fault).run(huge_packet())
    errors = [] if records == [end_record(0, OFFSET_LIMIT, 0)] else ["records %s" % [hex(r) for r in records[:3]]]
    checker.report("length saturation (%d bytes, no pattern)" % ((1 << 24) + 1), errors)


ALPHABET = b"abAB01-\x00\xff"


def random_charset(generator):
    choice = generator.random()
    if choice < 0.7:
        return "\\x%02x" % generator.choice(ALPHABET)
    if choice < 0.8:
        return "."
    members = "".join("\\x%02x" % value for value in generator.sample(ALPHABET, generator.randint(2, 3)))
    return "[%s%s]" % ("^" if choice < 0.9 else "", members)


def random_patterns(generator, pattern_bits, slices_used):
    patterns = []
    used = [0] * slices_used
    while True:
        if generator.random() < 0.03:
            length = generator.randint(pattern_bits - 8, pattern_bits)
        else:
            length = generator.choice([1, 2, 3, 3, 4, 5, 6, 8, 12, 20])

        # stop at the first pattern that does not fit
        slice_number = next((s for s in range(slices_used) if used[s] + length <= pattern_bits), None)
        if slice_number is None:
            return patterns
        used[slice_number] += length
        text = "".join(random_charset(generator) for _ in range(length))
        fold = generator.random() < 0.3
        patterns.append(Pattern(len(patterns), text, fold, parse_pattern(text, fold)))


def random_payload(generator, patterns):
    size = generator.choice([0, 1, 7, 8, 9, 15, 16, 17, generator.randint(0, 90)])
    payload = bytes(generator.choice(ALPHABET) for _ in range(size))
    if not patterns or generator.random() < 0.5:
        return payload

    # plant a few pattern instances
    for _ in range(generator.randint(1, 3)):
        pattern = generator.choice(patterns)
        instance = bytes(generator.choice(sorted(charset)) for charset in pattern.positions)
        cut = generator.randint(0, len(payload))
        payload = payload[:cut] + instance + payload[cut:]
    return payload


def random_words(generator, patterns, packets):
    words = []
    for _ in range(packets):
        payload = random_payload(generator, patterns)
        packet = packet_words(payload)
        if generator.random() < 0.25:
            packet = [word._replace(keep=generator.choice([word.keep, word.keep & ~(1 << generator.randrange(16)),
                                                           generator.getrandbits(16)]),
                                    sop=generator.random() < 0.5) for word in packet]
            if generator.random() < 0.3:
                packet.insert(0, Word(bytes(16), generator.choice([0, 1, 0x8000, 0x00FF]), True, False))
            if generator.random() < 0.3:
                packet[-1] = packet[-1]._replace(eop=False)
                packet.append(Word(bytes(16), generator.choice([0, 0x0100, 0x8001]), False, True))
        words.extend(packet)
    return words


def check_random(checker, seed, iterations):
    generator = random.Random(seed)
    for iteration in range(iterations):
        pattern_bits = generator.choice([192, 256, generator.randint(192, 256)])
        patterns = random_patterns(generator, pattern_bits, generator.randint(1, SLICES))
        program = compile_patterns(patterns, pattern_bits)
        words = random_words(generator, patterns, 300)
        name = "random %d, seed %d, %d patterns at %d bits" % (iteration, seed, len(patterns), pattern_bits)
        checker.compare(name, patterns, program, words)


def run_check(arguments):
    checker = Checker(arguments.fault)
    if arguments.fault:
        print("fault %s is enabled in the engine" % arguments.fault)
    start = time.monotonic()
    steps = [check_records, check_stream_rules, check_syntax, check_tables, check_cases, check_limits]
    for step in steps:
        try:
            step(checker)
        except Exception as error:
            checker.report(step.__name__, ["%s: %s" % (type(error).__name__, error)])
    try:
        check_random(checker, arguments.seed, arguments.iterations)
    except Exception as error:
        checker.report("check_random", ["%s: %s" % (type(error).__name__, error)])
    print("run time %.1f s" % (time.monotonic() - start))
    print("%d passed, %d failed" % (checker.passed, checker.failed))
    return 1 if checker.failed or not checker.passed else 0


# Command line

def run_compile(arguments):
    program = compile_patterns(read_patterns(arguments.patterns), arguments.bits)
    for placement in program.placements:
        print("pattern %d slice %d bits %d-%d index %d" % placement)
    for slice_number in range(SLICES):
        for value in range(256):
            entry = program.tables[slice_number][value]
            if entry != ALL_ONES or not arguments.changed:
                print("table %d %02x %064x" % (slice_number, value, entry))
        print("mask_b %d %064x" % (slice_number, program.boundary[slice_number]))
        print("mask_e %d %064x" % (slice_number, program.report[slice_number]))
    return 0


def run_records(arguments):
    case = read_packets(arguments.packets)
    patterns = read_patterns(arguments.patterns or case["patterns"])
    engine = Engine(compile_patterns(patterns, arguments.bits), arguments.fault)
    for record in engine.run(case["words"]):
        print("%016x" % record)
    for name, value in engine.counters.items():
        print("# %s %d" % (name, value))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Tiznit-PME reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", help="run the self-check")
    check.add_argument("--fault", choices=FAULTS, help="scan with a deliberately wrong engine")
    check.add_argument("--seed", type=int, default=1)
    check.add_argument("--iterations", type=int, default=40)
    check.set_defaults(run=run_check)

    compile_command = commands.add_parser("compile", help="print tables and masks")
    compile_command.add_argument("patterns")
    compile_command.add_argument("--bits", type=int, default=256)
    compile_command.add_argument("--changed", action="store_true", help="print only entries other than all ones")
    compile_command.set_defaults(run=run_compile)

    records = commands.add_parser("records", help="print the record stream of a packets file")
    records.add_argument("packets")
    records.add_argument("--patterns")
    records.add_argument("--bits", type=int, default=256)
    records.add_argument("--fault", choices=FAULTS)
    records.set_defaults(run=run_records)

    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except (OSError, PatternError) as error:
        print("error: %s" % error, file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
