# ---------------------------------------------------------------
# selfcheck.py  Model against a brute-force search with re
# ---------------------------------------------------------------
import random
import re

import byteclass
import engine as engine_model
import pattern
import tables

LETTERS = bytes(range(ord("a"), ord("w") + 1))


class SelfCheckError(AssertionError):
    pass


def letters(rng, count, alphabet=LETTERS):
    return bytes(rng.choice(alphabet) for _ in range(count))


def cases(rng):
    """Pattern sets with the fragments and filler their streams are built from."""
    depth = engine_model.DEPTH
    lengths = (depth - 3, depth - 2, depth - 1, max(300, depth + 44))
    long_runs = [b"x" + letters(rng, n) + b"y" for n in lengths]
    return [
        (["abc"], [b"abc", b"ab", b"c"], b"abcx", 300),
        (["(a|ab)(bcd|c)"], [b"xabcdx", b"abcd", b"ac"], b"abcdx", 300),
        (["k([0-9]+)=([a-z]+);", "m(x|yz)", "<([a-w]+)>"],
         [b"k12=ab;", b"k7=q;", b"mx", b"myz", b"<abc>", b"<" + letters(rng, 60) + b">", b"k=a;"],
         b"k0=a;m<>xyz", 500),
        (["x[a-w]*y"], long_runs, b"abxy", 900),
        (["[e-w]*abc", "<([a-w]+)>"], [b"abc", letters(rng, 40, b"efgh") + b"abc", b"<hello>"],
         b"abcefg<>", 600),
        (["\\d\\d", "a.c", "[^a-z]q+", "\\x41\\.\\*"],
         [b"12", b"a\nc", b"a\xffc", b"Aqq", b"A.*", b"\x00q"], b"a1cqA.*\xff\n", 400),
        (["evil\\xff", "x[0-9]+\\xff"], [b"evil\xff", b"x123\xff", b"evi", b"x9"], b"evilx1\xff", 400),
        (["(a|b)c(d)", "e(f)g"], [b"acd", b"bcd", b"efg", b"ef"], b"abcdefg", 300),
        (["a(b)c?", "m([0-9]+)"], [b"ab", b"abc", b"m12", b"m1"], b"abcm12", 300),
    ]


def reference(patterns):
    joined = b"|".join(b"(?:" + text.encode("latin-1") + b")" for text in patterns)
    return re.compile(joined, re.DOTALL)


def least_start(regex, stream, low, end):
    for start in range(low, end + 1):
        if regex.fullmatch(stream, start, end + 1):
            return start
    return None


def make_stream(rng, fragments, filler, length):
    stream = bytearray()
    while len(stream) < length:
        if rng.random() < 0.4:
            stream += rng.choice(fragments)
        else:
            stream += letters(rng, rng.randint(1, 6), filler)
    return bytes(stream)


def decode(compiled, record, group):
    """Span of a group from the record tags and the tags that fall at the end."""
    length = record.end - record.start + 1
    final = compiled.anchored.final_tags[record.final_state - compiled.anchored_start]
    bounds = []
    for slot in (pattern.open_tag(group), pattern.close_tag(group)):
        if slot in record.tags:
            bounds.append(record.tags[slot] - record.start)
        elif slot in final:
            bounds.append(length)
        else:
            return None
    return tuple(bounds)


def corrupt(unit):
    """Clears one accept bit of the forward banks, for --selftest-bad."""
    for row, data in sorted(unit.banks[tables.BANK_FORWARD].items()):
        for lane in range(8):
            if (data >> (16 * lane)) & tables.ACCEPT:
                unit.banks[tables.BANK_FORWARD][row] = data & ~(tables.ACCEPT << (16 * lane))
                return


def check_stream(compiled, regex, stream, rng, bad):
    records = []
    unit = engine_model.Engine(0, records.append)
    for word in compiled.load_words():
        unit.apply(*word)
    if bad:
        corrupt(unit)

    position = 0
    while position < len(stream):
        size = rng.randint(1, 16)
        unit.scan(engine_model.CONTEXTS - 1, stream[position:position + size])
        position += size

    expected = [end for end in range(len(stream)) if least_start(regex, stream, 0, end) is not None]
    ends = [record.end for record in records]
    if ends != expected:
        missing = sorted(set(expected) - set(ends))[:5]
        extra = sorted(set(ends) - set(expected))[:5]
        raise SelfCheckError(f"{compiled.patterns}: match ends differ from re "
                             f"(missing {missing}, extra {extra})")

    for record in records:
        check_record(compiled, regex, stream, record)
    return len(records)


def check_record(compiled, regex, stream, record):
    end = record.end
    depth = engine_model.DEPTH
    oldest = max(0, end + 1 - depth)
    leftmost = least_start(regex, stream, 0, end)
    in_window = least_start(regex, stream, oldest, end)
    where = f"{compiled.patterns} end {end}"

    if record.found != (in_window is not None):
        raise SelfCheckError(f"{where}: found {record.found}, re finds {in_window}")
    if record.found and record.start != in_window:
        raise SelfCheckError(f"{where}: start {record.start}, re gives {in_window}")
    if not record.found and (record.start != oldest or not record.truncated):
        raise SelfCheckError(f"{where}: no start found but start {record.start}, "
                             f"truncated {record.truncated}")
    if record.truncated and end + 1 <= depth:
        raise SelfCheckError(f"{where}: truncated within the first {depth} bytes")
    if leftmost < oldest and not record.truncated:
        raise SelfCheckError(f"{where}: start {leftmost} is out of history but not truncated")
    if not record.truncated and record.start != leftmost:
        raise SelfCheckError(f"{where}: start {record.start}, leftmost is {leftmost}")

    if compiled.capture_enable and record.found:
        match = regex.fullmatch(stream, record.start, end + 1)
        for group in range(1, compiled.groups + 1):
            span = match.span(group)
            want = None if span == (-1, -1) else (span[0] - record.start, span[1] - record.start)
            have = decode(compiled, record, group)
            if have != want:
                raise SelfCheckError(f"{where}: group {group} decodes to {have}, re gives {want}")
    elif record.captures:
        raise SelfCheckError(f"{where}: capture words without a capture pass")


def check_rejections():
    rejected = [(["a*"], pattern.PatternError),
                (["(a|b?)"], pattern.PatternError),
                ([chr(ord("a") + n) for n in range(17)], byteclass.ClassError),
                (["[ab]*a" + "[ab]" * 8], tables.TableError)]
    for patterns, error in rejected:
        try:
            tables.Tables(patterns)
        except error:
            continue
        raise SelfCheckError(f"{patterns} was not rejected")
    for text in ("(a|ab)(bcd|c)", "(a*)a", "(a)|a", "a(b*)c(d)*"):
        if tables.Tables([text]).capture_enable:
            raise SelfCheckError(f"{text!r} is not one-pass but keeps its captures")


def run(bad=False, samples=(), streams=4, seed=2024):
    """Checks the fixed cases and each (patterns, fragments) sample."""
    rng = random.Random(seed)
    check_rejections()
    summary = []
    checked = cases(rng)
    checked += [(patterns, fragments, b"".join(fragments), 300) for patterns, fragments in samples]
    for index, (patterns, fragments, filler, length) in enumerate(checked):
        compiled = tables.Tables(patterns)
        regex = reference(patterns)
        total = 0
        for _ in range(streams):
            stream = make_stream(rng, fragments, filler, length)
            total += check_stream(compiled, regex, stream, rng, bad and index == 0)
        summary.append((patterns, compiled.summary(), total))
    return summary
