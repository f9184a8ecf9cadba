#!/usr/bin/env python3
# ---------------------------------------------------------------
# gen_cases.py  Generates the top and engine test vectors
# ---------------------------------------------------------------
import argparse
import os
import random
import sys

# Keep the checkout free of bytecode caches
sys.dont_write_bytecode = True

import block as block_model
import byteclass
import engine as engine_model
import selfcheck
import stimulus
import tables

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CASES = os.path.join(ROOT, "tests", "cases")

# ---------------------------------------------------------------
# Pattern sets
# ---------------------------------------------------------------

QUIET = ["evil\\xff", "x[0-9]+\\xff"]
DENSE = ["(a|ab)(bcd|c)", "x[e-w]*y", "[0-9][0-9]"]
TAGGED = ["k([0-9]+)=([a-j]+);", "m([0-9]+)"]
BURST = ["k([0-9]+)=([a-z]+);", "[0-9][0-9]"]
BEFORE = ["=([0-9]+);", "x([e-w]+)y"]
AFTER = ["y[e-w]*x", ";[0-9]+="]
SHORT = ["abc", "z[0-9]"]
PARKED = ["abc", "x([e-w]+)y"]
ORDER = ["abc", "<[d-w]+>"]
BASIC = ["k([0-9]+)=([a-z]+);", "abc"]
HISTORY = ["[e-w]*abc", "<([a-w]+)>"]
ORDER_TAGGED = ["abc", "<([d-w]+)>"]
RESET = ["a", "x([e-w]+)y", "[\\x80-\\xff][\\x00-\\x0f]"]
SPANS = ["a([0-9]+)b([\\x80-\\xff]+)c([e-w]+)d", "[\\xc0-\\xff][\\x00-\\x0f]"]
NULLS = ["\\x00\\x00\\x00"]
MIXED = ["k([0-9]+)=([a-z\\x80-\\xff]+);", "abc", "[\\xf0-\\xff]x", "q[^q]*q"]

# Fragments that the self-check builds its streams from
SAMPLES = [
    (QUIET, [b"evil\xff", b"x12\xff", b"evil", b"x0"]),
    (DENSE, [b"xabcdx", b"12", b"xefgy", b"ab", b"c"]),
    (TAGGED, [b"k12=abc;", b"k7=j;", b"m5", b"m123", b"k=a;"]),
    (BURST, [b"k12=ab;", b"123", b"k="]),
    (BEFORE, [b"=12;", b"xefgy", b"=;", b"xy"]),
    (AFTER, [b"yfx", b";9=", b"yx"]),
    (SHORT, [b"abc", b"z1", b"ab", b"c"]),
    (PARKED, [b"abc", b"xefy", b"xy"]),
    (ORDER, [b"abc", b"<def>", b"<>"]),
    (BASIC, [b"k12=abc;", b"abc", b"k5=z;"]),
    (HISTORY, [b"efgabc", b"<abc>", b"<>"]),
    (ORDER_TAGGED, [b"abc", b"<def>", b"<>"]),
    (RESET, [b"a", b"xefy", b"xy", b"\x80\x0f", b"\xff\x00\x10"]),
    (SPANS, [b"a12b\x80\xffcefd", b"a0b\xc5\x03cwd", b"\xc0\x0f", b"a1b\x90c", b"ab\x80cd"]),
    (NULLS, [b"\x00\x00\x00\x00", b"\x00", b"\x01\x00"]),
    (MIXED, [b"k12=a\xf0b;", b"abc", b"\xf5x", b"qabcq", b"q\x00\xffq", b"k=;"]),
]

FILLER = b"efghijklmnopqrstuvw"
QUIET_BYTES = bytes(range(0xFF))


# ---------------------------------------------------------------
# Tables without a pattern
# ---------------------------------------------------------------

class LongWalk:
    """Tables under which every reverse walk runs to the oldest byte held.

    Byte M is in class 1 and every other byte in class 0. The one forward
    state accepts on class 1, and the one reverse state neither accepts
    nor dies, so no record finds its start.
    """

    label = "M, reverse walk to the oldest byte"

    def load_words(self):
        forward = (tables.KIND_TABLE, tables.BANK_FORWARD << 8, tables.ACCEPT << 16)
        reverse = (tables.KIND_TABLE, tables.BANK_REVERSE << 8, 0)
        word, lane = divmod(ord("M"), 32)
        classes = [(tables.KIND_CONFIG, index, (1 << (4 * lane)) if index == word else 0)
                   for index in range(8)]
        return [forward, reverse] + classes + [(tables.KIND_CONFIG, tables.CONFIG_STARTS, 0)]


class ShortWalk(LongWalk):
    """Tables under which every reverse walk stops on the match end.

    As LongWalk, except that the reverse state dies on every class. Each
    record covers its M alone, with found clear and start equal to end.
    """

    label = "M, reverse walk of one byte"

    def load_words(self):
        words = super().load_words()
        words[1] = (tables.KIND_TABLE, tables.BANK_REVERSE << 8, tables.DEAD | (tables.DEAD << 16))
        return words


# Contexts are named as for eight per engine and folded onto the contexts
# that the engine has, so the runs keep their shape at every size.
def flow(engine, context):
    return ((context % engine_model.CONTEXTS) << 2) | engine


def pick(rng, count, alphabet):
    return bytes(rng.choice(alphabet) for _ in range(count))


def split(rng, length, low=1, high=16):
    sizes = []
    while length:
        size = min(length, rng.randint(low, high))
        sizes.append(size)
        length -= size
    return sizes


def quiet_payload(rng, length):
    """Match-free bytes for QUIET that still walk the forward automaton."""
    payload = bytearray()
    while len(payload) < length:
        if rng.random() < 0.05:
            payload += rng.choice((b"evil", b"evi", b"x12", b"x0", b"ev"))
        else:
            payload += pick(rng, 8, QUIET_BYTES)
    return bytes(payload[:length])


def long_match(rng, length, first=b"x", last=b"y", alphabet=FILLER):
    return first + pick(rng, length - 2, alphabet) + last


# ---------------------------------------------------------------
# Top-level runs
# ---------------------------------------------------------------

def rotate(stim, rng, per_engine, sizes):
    """Equal byte totals per engine in each round, engines in turn."""
    sent = 0
    while sent < per_engine:
        size = sizes()
        for engine in range(4):
            stim.packet(flow(engine, rng.randrange(8)), quiet_payload(rng, size))
        sent += size


def top_workload(rng):
    stim = stimulus.TopStim(rng)
    stim.load(tables.Tables(QUIET))

    def sizes():
        return rng.randint(64, 1518)

    rotate(stim, rng, 6000, sizes)
    stim.measure_start()
    rotate(stim, rng, 13500, sizes)
    stim.measure_stop("scan_mbytes_per_s", 3600)
    return stim, [QUIET]


def top_random_order(rng):
    stim = stimulus.TopStim(rng)
    stim.load(tables.Tables(QUIET))

    # Random engine per packet
    def random_packets(total):
        sent = 0
        while sent < total:
            size = rng.randint(64, 1518)
            stim.packet(flow(rng.randrange(4), rng.randrange(8)), quiet_payload(rng, size))
            sent += size

    random_packets(10000)
    stim.measure_start()
    random_packets(12000)
    stim.measure_stop("random_order_mbytes_per_s")

    # Engine 0 takes 1,518-byte packets, the others 64
    def unbalanced(rounds):
        for _ in range(rounds):
            stim.packet(flow(0, rng.randrange(8)), quiet_payload(rng, 1518))
            for engine in (1, 2, 3):
                stim.packet(flow(engine, rng.randrange(8)), quiet_payload(rng, 64))

    unbalanced(3)
    stim.measure_start()
    unbalanced(3)
    stim.measure_stop("unbalanced_mbytes_per_s")
    return stim, [QUIET]


# Staging is sure to take 60 packets while paused (Bukavu-RXE interface
# specification, section 7.2). A beat that it refuses would hold the
# resume behind it, so the rest are sent after the pause is cleared.
PAUSED_PACKETS = 60


def crowded_list(stim, rng, engine, contexts, count, sizes, paused):
    """Short packets of a few flows that keep one engine's packet list full."""
    flows = [flow(engine, context) for context in contexts]
    if paused:
        stim.pause()
    for index in range(count):
        if paused and index == PAUSED_PACKETS:
            stim.resume()
        size = rng.randint(*sizes)
        payload = bytearray(b"x" * size)
        for _ in range(rng.choice((0, 1, 1, 2))):
            payload[rng.randrange(size)] = ord("M")
        stim.packet(rng.choice(flows), bytes(payload))
    stim.settle()


def top_short_packets(rng):
    stim = stimulus.TopStim(rng)
    stim.load(tables.Tables(QUIET))
    flows = [flow(engine, (3 * engine) % 8) for engine in range(4)]

    def rounds(count):
        for _ in range(count):
            for number in flows:
                stim.packet(number, quiet_payload(rng, 65))

    rounds(70)
    stim.measure_start()
    rounds(95)
    stim.measure_stop("short_packet_mbytes_per_s", 3600)

    # Packet lists kept full while they wrap, one engine at a time. The
    # first burst has 16-byte packets, the others 1 to 16 bytes.
    stim.settle()
    stim.load(ShortWalk(), clear=range(engine_model.CONTEXTS))
    contexts = range(engine_model.CONTEXTS)
    crowded_list(stim, rng, 0, contexts, 514, (16, 16), True)
    for engine in (1, 2, 3, 0, 1):
        crowded_list(stim, rng, engine, contexts, rng.randint(400, 700), (1, 16), engine % 2 == 0)
    return stim, [QUIET, [ShortWalk.label]]


def top_staging(rng):
    stim = stimulus.TopStim(rng)
    stim.load(tables.Tables(QUIET), clear=range(engine_model.CONTEXTS))

    # 24 packets of 64 bytes to one engine, then to the next, so the
    # engines' byte totals stay within 1,536 bytes of each other
    def rotations(count):
        for _ in range(count):
            for engine in range(4):
                for _ in range(24):
                    number = flow(engine, rng.randrange(engine_model.CONTEXTS))
                    stim.packet(number, quiet_payload(rng, 64))

    # Measured from the fourth rotation over 16 (about 24,600 cycles at
    # 3.6 GB/s), while one more still waits at the source
    rotations(3)
    stim.measure_start()
    rotations(16)
    stim.measure_stop("short_packet_mbytes_per_s", 3600)
    rotations(1)
    stim.settle()

    # While paused, one engine takes 3,840 bytes of packets of one size
    # (Bukavu-RXE interface specification, section 3.3). The pause is
    # cleared only after the last beat is taken, so a beat that staging
    # refuses holds the run until the watchdog ends it.
    for engine, size in enumerate((64, 128, 256, 768)):
        stim.pause()
        for _ in range(3840 // size):
            number = flow(engine, rng.randrange(engine_model.CONTEXTS))
            stim.packet(number, quiet_payload(rng, size))
        stim.resume()
        stim.settle()
        stim.read_counters([engine])

    # Runs of 46 to 56 packets of 64 bytes to one engine, each on one
    # flow, the engines in turn. A run's length is drawn so that no
    # engine's packet total leaves the others by more than 56 packets
    # (3,584 bytes), inside what staging holds.
    totals = [0] * 4

    def runs(count):
        for _ in range(count):
            for engine in range(4):
                others = totals[:engine] + totals[engine + 1:]
                low = max(46, max(others) - 56 - totals[engine])
                high = min(56, min(others) + 56 - totals[engine])
                length = rng.randint(low, high)
                totals[engine] += length
                number = flow(engine, rng.randrange(engine_model.CONTEXTS))
                for _ in range(length):
                    stim.packet(number, quiet_payload(rng, 64))

    runs(2)
    stim.measure_start()
    runs(7)
    stim.measure_stop("short_packet_mbytes_per_s", 3600)
    runs(1)
    stim.settle()
    return stim, [QUIET]


def digit_streams(stim, rng, flows, total, letters=b"abcdxy"):
    """Digit runs cut into small packets of random beat sizes, flows interleaved."""
    for _ in range(total):
        number = rng.choice(flows)
        payload = bytearray()
        for _ in range(rng.randint(1, 40)):
            payload += bytes([rng.choice(b"0123456789")]) if rng.random() < 0.85 \
                else bytes([rng.choice(letters)])
        stim.packet(number, bytes(payload), split(rng, len(payload)))


def long_matches(stim, rng, number, lengths, gap=b"zz"):
    """Matches of the given lengths on one flow, sent in 64-byte packets."""
    payload = b"zzzzzzzzzzzzzzzzzzzz"
    for length in lengths:
        payload += long_match(rng, length) + gap
    for start in range(0, len(payload), 64):
        chunk = payload[start:start + 64]
        stim.packet(number, chunk, split(rng, len(chunk), 4, 16))


def top_dense(rng):
    stim = stimulus.TopStim(rng)
    stim.load(tables.Tables(DENSE))

    # Matches in the first bytes of a stream
    stim.packet(flow(1, 0), b"12")
    stim.packet(flow(2, 5), b"xabcdx")

    # Dense matches across packet boundaries
    digit_streams(stim, rng, [flow(0, 1), flow(1, 2), flow(2, 3), flow(3, 4), flow(0, 6)], 60)

    # DEPTH-1, DEPTH and DEPTH+1 bytes after earlier bytes, and from offset 0
    depth = engine_model.DEPTH
    long_matches(stim, rng, flow(3, 7), (depth - 1, depth, depth + 1))
    stim.packet(flow(0, 2), long_match(rng, depth), split(rng, depth, 8, 16))
    stim.packet(flow(1, 3), long_match(rng, depth + 1), split(rng, depth + 1, 8, 16))

    # One-pass captures, tags checked
    stim.settle()
    stim.load(tables.Tables(TAGGED), clear=range(8))
    tokens = [b"k12=abc;", b"k7=j;", b"m5", b"m123", b"k123=hij;m4"]
    for _ in range(40):
        number = flow(rng.randrange(4), rng.randrange(8))
        payload = b"".join(rng.choice(tokens) + pick(rng, rng.randint(0, 3), b"09=;q")
                           for _ in range(rng.randint(1, 4)))
        stim.packet(number, payload, split(rng, len(payload)))
    for length in (5, 100, 301):
        payload = b"k" + pick(rng, length - 5, b"0123456789") + b"=ab;"
        stim.packet(flow(2, 6), payload, split(rng, len(payload), 8, 16))

    # Tagged matches beyond the history on every engine, found clear
    for engine in range(4):
        for length in (depth + 1, depth + 40):
            payload = b"k" + pick(rng, length - 5, b"0123456789") + b"=ab;"
            stim.packet(flow(engine, 5), payload, split(rng, len(payload), 8, 16))
    return stim, [DENSE, TAGGED]


def top_backpressure(rng):
    stim = stimulus.TopStim(rng)
    stim.load(tables.Tables(BURST))
    flows = [flow(engine, context) for engine in range(4) for context in (0, 5)]

    stim.ready_mode(1)
    digit_streams(stim, rng, flows, 24, b"k=ab;")
    stim.drain()

    stim.ready_mode(2)
    digit_streams(stim, rng, flows, 6, b"k=ab;")
    stim.drain()

    # Result port held off, then released
    stim.ready_mode(3)
    digit_streams(stim, rng, flows, 5, b"k=ab;")
    stim.idle(1500)
    stim.ready_mode(0)
    stim.drain()
    return stim, [BURST]


def top_tables(rng):
    stim = stimulus.TopStim(rng)
    first = tables.Tables(BEFORE)
    stim.load(first)
    tokens = [b"=12;", b"xefgy", b"=7;", b"xhhhhhhy", b";9=", b"yfx"]

    def traffic(count):
        for _ in range(count):
            payload = b"".join(rng.choice(tokens) for _ in range(rng.randint(1, 3)))
            stim.packet(flow(rng.randrange(4), rng.randrange(8)), payload, split(rng, len(payload)))

    # Load requests during traffic must fail and change nothing
    traffic(10)
    stim.apb_write(0x010, 0xFFFFFFFF)
    stim.apb_write(0x014, 0xFFFFFFFF)
    stim.apb_write(0x020, (tables.KIND_TABLE << 16) | (tables.BANK_FORWARD << 8))
    stim.apb_write(0x024, 0, error=1)
    traffic(10)
    stim.apb_write(0x020, (tables.KIND_CONFIG << 16) | 0)
    stim.apb_write(0x024, 0, error=1)
    traffic(10)

    # Match in flight when the pause arrives
    number = flow(1, 4)
    payload = long_match(rng, 230)
    stim.settle()
    stim.packet(number, payload[:-32])
    stim.settle()
    stim.packet(number, payload[-32:])
    stim.idle(64)
    stim.pause()

    # Register checks while paused and idle
    stim.apb_read(0x008, mask=0x7)
    stim.apb_read(0x010)
    stim.apb_read(0x020)
    stim.apb_write(0x020, 1 << 16)
    stim.apb_write(0x024, 0, error=1)
    stim.apb_write(0x020, (tables.KIND_CONFIG << 16) | 10)
    stim.apb_write(0x024, 0, error=1)
    stim.apb_write(0x000, 0, error=1)
    stim.apb_write(0x040, 0, error=1)
    stim.apb_read(0x040, error=1)
    stim.apb_read(0x024, error=1)
    stim.apb_read(0x030, error=1)
    stim.apb_read(0x118, error=0)

    # New tables, every context cleared, then resume
    stim.load(tables.Tables(AFTER), clear=range(8))
    traffic(20)
    stim.packet(number, b";5=" + long_match(rng, 40, b"y", b"x"))
    return stim, [BEFORE, AFTER]


def top_errors(rng):
    stim = stimulus.TopStim(rng)
    stim.load(tables.Tables(SHORT))
    letters = b"defghijklmnopqrstuvwxy"

    # Invalid flow IDs on consecutive beats
    for _ in range(48):
        user = rng.choice((rng.randrange(engine_model.CONTEXTS << 2, 0x40), rng.randrange(0x40, 0x100)))
        stim.packet(user, b"abcz1" + pick(rng, rng.randint(0, 11), letters))
    stim.packet(0xE1, b"abc" * 10, [16, 14], later_user=lambda index: flow(1, 1))
    for engine in range(4):
        stim.packet(flow(engine, 2), b"abcz9" + pick(rng, 20, letters))
    stim.settle()
    stim.read_counters()

    # Bad keep on the first, middle and last beat of packets of 1, 20 and 600 beats
    bad_keeps = [0xFF00, 0x0002, 0xFFFE, 0x8000, 0x0F0F, 0x7FFE, 0x00F0]
    cases = [(1, 0), (20, 0), (20, 10), (20, 19), (600, 0), (600, 300), (600, 599)]
    for index, (beats, bad) in enumerate(cases):
        number = flow(index % 3 + 1, index % 8)
        stim.packet(number, b"ab" + pick(rng, 10, letters) + b"ab")
        chunks = [pick(rng, 16, letters) for _ in range(beats)]
        for position in (2, beats // 2 - 1, beats - 2):
            if 0 <= position < bad:
                chunks[position] = chunks[position][:8] + b"abc" + chunks[position][11:]
        stim.bad_packet(number, chunks, bad, bad_keeps[index])
        stim.packet(number, b"c" + pick(rng, 6, letters) + b"abcz5")

    # Keep error right after "ab", next packet starts with "c"
    number = flow(0, 3)
    stim.packet(number, pick(rng, 30, letters))
    stim.bad_packet(number, [pick(rng, 16, letters), pick(rng, 14, letters) + b"ab",
                             b"c" * 16, pick(rng, 16, letters)], 2, 0xFF00)
    stim.packet(number, b"c" + pick(rng, 20, letters) + b"abc")

    # Empty beats and empty packets on one flow
    def other_user(index):
        return 0xC0 | index

    number = flow(2, 5)
    stim.packet(number, b"", [0])
    stim.packet(number, b"", [0, 0, 0], later_user=other_user)
    stim.packet(number, b"abc", [0, 2, 0, 0, 1, 0], later_user=other_user)
    stim.packet(number, b"", [0])
    stim.packet(number, b"xz7ab", [0, 5])
    stim.packet(number, b"c", [1])

    stim.settle()
    stim.read_counters()
    return stim, [SHORT]


def top_core_reset(rng):
    stim = stimulus.TopStim(rng)
    compiled = tables.Tables(PARKED)
    stim.load(compiled)
    tokens = [b"abc", b"xefy", b"qq", b"xghijy"]

    def traffic(count, flows):
        for _ in range(count):
            payload = b"".join(rng.choice(tokens) for _ in range(rng.randint(1, 4)))
            stim.packet(rng.choice(flows), payload, split(rng, len(payload)))

    everyone = [flow(engine, context) for engine in range(4) for context in range(8)]
    traffic(20, everyone)

    # Park a context on a long match, then reset in mid-traffic
    number = flow(1, 3)
    payload = long_match(rng, 240)
    stim.settle()
    stim.packet(number, payload[:-16])
    stim.settle()
    stim.packet(number, payload[-16:])
    traffic(6, [n for n in everyone if n != number])
    stim.idle(40)
    stim.apb_write(0x004, 1)
    stim.core_reset(37, 300)

    # A beat of the parked flow in the first cycle after the reset
    stim.packet(number, b"qabcq")
    stim.apb_read(0x000)
    stim.wait_idle()
    stim.apb_read(0x008, mask=0x7)
    stim.apb_read(0x100 + 0x20 * 1)
    stim.load(compiled)
    traffic(20, everyone)
    stim.settle()
    stim.read_counters()

    # Second reset while idle, at the minimum length, then reload
    stim.core_reset(37, 800)
    stim.load(compiled)
    traffic(10, everyone)
    return stim, [PARKED]


def top_apb_reset(rng):
    stim = stimulus.TopStim(rng)
    stim.load(tables.Tables(SHORT))
    tokens = [b"abc", b"z1", b"qq", b"ab", b"c"]
    everyone = [flow(engine, context) for engine in range(4) for context in range(8)]

    def traffic(count):
        for _ in range(count):
            payload = b"".join(rng.choice(tokens) for _ in range(rng.randint(1, 5)))
            stim.packet(rng.choice(everyone), payload, split(rng, len(payload)))

    # Reset alone in mid-traffic, access in the first cycle after
    traffic(15)
    stim.apb_reset(4)
    stim.apb_read(0x000)
    traffic(15)

    # Reset clears the pause and the load registers
    stim.settle()
    stim.apb_write(0x014, 0x12345678)
    stim.apb_write(0x004, 1)
    traffic(8)
    stim.apb_read(0x004)
    stim.apb_read(0x014)
    stim.apb_reset(4)
    stim.apb_read(0x004)
    stim.apb_read(0x014)
    stim.apb_write(0x024, 0, error=1)
    traffic(10)
    stim.settle()
    stim.read_counters()
    return stim, [SHORT]


# The check of ordered_feed reads the scanned counter above these bits
ORDER_BITS = 10


def ordered_feed(stim, rng, engine, first, second):
    """Packets of one flow, then a packet of another flow that starts with M.

    The other flow's first word may only follow the first flow's last
    word, so its record finds the first flow scanned but for three input
    slots (48 bytes) at most. The first flow's total places that bound,
    with what the engine scanned before, on a multiple of 2^ORDER_BITS,
    and the read compares the bits above. The last packet has 200 bytes,
    so a record sent at an earlier packet boundary finds at least 152
    bytes fewer, more than the engine scans while the record and the
    SNAPSHOT write travel.
    """
    stim.settle()
    unit = stim.block.engines[engine]
    window = 1 << ORDER_BITS
    boundary = -(-(unit.scanned + rng.randint(600, 7000) - 48) // window) * window
    rest = boundary - unit.scanned + 48 - 200
    count = rng.randint(max(5, -(-rest // 200)), min(49, rest // 64))
    sizes = [64] * count
    left = rest - 64 * count
    while left:
        index = rng.randrange(count)
        step = min(left, 200 - sizes[index], rng.randint(1, 136))
        sizes[index] += step
        left -= step
    for size in sizes + [200]:
        stim.packet(flow(engine, first), b"x" * size)
    stim.packet(flow(engine, second), b"M" + b"x" * rng.randint(0, 47))
    stim.drain()

    mask = (block_model.MASK32 >> ORDER_BITS) << ORDER_BITS
    if unit.scanned & mask != boundary:
        raise engine_model.ModelError("the scanned count of ordered_feed leaves its window")
    stim.apb_write(block_model.ADDR_SNAPSHOT, 0, error=0)
    stim.apb_read(block_model.count_address(engine, "scanned"), mask=mask)


def top_context_order(rng):
    stim = stimulus.TopStim(rng)
    stim.load(tables.Tables(ORDER))
    first = flow(2, 1)
    second = flow(2, 6)

    # A, one byte of B, A, then A, A with a match across A's packets
    stim.packet(first, b"qqqqqqqqqqqqqqab", [16])
    stim.packet(second, b"a", [1])
    stim.packet(first, b"cqq", [3])
    stim.packet(first, b"qa", [2])
    stim.packet(first, b"bc", [2])
    stim.packet(first, b"a", [1])
    stim.packet(first, b"b", [1])
    stim.packet(second, b"b", [1])
    stim.packet(first, b"c", [1])
    stim.packet(second, b"c", [1])
    stim.packet(first, b"abcabc", [3, 3])

    # Mid-packet match, then packets of other flows in the same engine
    number = flow(2, 3)
    payload = pick(rng, 2, b"qz") + long_match(rng, 99, b"<", b">") + pick(rng, 1399, b"abcz<>")
    stim.packet(number, payload)
    for _ in range(12):
        other = flow(rng.choice((2, 2, 2, 0, 1, 3)), rng.choice((0, 2, 4, 5, 7)))
        chunk = pick(rng, rng.randint(16, 80), b"abcq<>ef")
        stim.packet(other, chunk, split(rng, len(chunk)))

    # Same again with a sparse source
    stim.source_gap(25)
    for _ in range(20):
        number = rng.choice((first, second, flow(0, 0), flow(3, 7)))
        chunk = pick(rng, rng.randint(1, 40), b"abcq")
        stim.packet(number, chunk, split(rng, len(chunk)))
    stim.source_gap(0)

    # Parked contexts ahead of other flows, measured
    stim.settle()
    stim.load(LongWalk(), clear=range(engine_model.CONTEXTS))
    pairs = [(flow(engine, 1), flow(engine, 6)) for engine in range(4)]

    # The match lies 64 to 96 bytes before the end of the long packet, so
    # the packet still has words staged when its context parks, and eight
    # to ten short packets of the same flow follow it. The eight oldest
    # packets of the engine then all belong to the parked context.
    def burst(length, tail, shorts):
        packets = [pick(rng, length - tail - 1, FILLER) + b"M" + pick(rng, tail, FILLER)]
        return packets + [pick(rng, size, FILLER) for size in shorts]

    # Every engine takes a burst of the same shape, first on one flow and
    # then on the other. The packets go to the engines in turn, because
    # whole bursts in turn leave the ingress waiting on one engine's full
    # staging while the other engines run dry.
    def rounds(count):
        for _ in range(count):
            for side in (0, 1):
                length = rng.randint(500, 600)
                tail = rng.randint(64, 96)
                shorts = [rng.randint(16, 32) for _ in range(rng.randint(8, 10))]
                bursts = [burst(length, tail, shorts) for _ in pairs]
                for index in range(len(shorts) + 1):
                    for pair, packets in zip(pairs, bursts):
                        stim.packet(pair[side], packets[index])

    rounds(2)
    stim.measure_start()
    rounds(8)
    stim.drain()
    stim.measure_stop("unbalanced_mbytes_per_s", 2650)

    # A flow's packets sent whole before a younger flow's first word
    stim.settle()
    stim.load(ShortWalk(), clear=range(engine_model.CONTEXTS))
    for engine in (0, 3, 1, 2, 0, 3):
        first, second = rng.sample(range(engine_model.CONTEXTS), 2)
        ordered_feed(stim, rng, engine, first, second)
    return stim, [ORDER, [LongWalk.label], [ShortWalk.label]]


def top_reset_min(rng):
    stim = stimulus.TopStim(rng)
    compiled = tables.Tables(RESET)
    stim.load(compiled)
    tokens = [b"a", b"xefy", b"qq", b"\x90\x05", b"xghijklmy"]
    everyone = [flow(engine, context) for engine in range(4) for context in range(8)]

    def traffic(count):
        for _ in range(count):
            payload = b"".join(rng.choice(tokens) for _ in range(rng.randint(1, 4)))
            stim.packet(rng.choice(everyone), payload, split(rng, len(payload)))

    # Offsets after a clock edge, 0 standing for 1 ps
    def clk_offset():
        return rng.randrange(1111)

    def pclk_offset():
        return rng.randrange(10000)

    # READY_MODE 3 would stall the random traffic for good once staging fills
    def random_start(mode):
        traffic(6)
        stim.drain()
        stim.ready_mode(mode)
        stim.random_traffic(rng.randint(100, 800))

    # A core reset leaves the banks undefined, so each one is followed by
    # a full load before any byte is scanned.
    def reload():
        stim.ready_mode(0)
        stim.load(compiled)
        traffic(6)
        stim.settle()
        stim.read_counters()

    # Core reset alone after random traffic
    random_start(1)
    stim.reset_min(core=True, offset_ps=clk_offset())
    stim.packet(flow(2, 6), b"", [0])
    stim.apb_read(0x000)
    stim.apb_read(0x004)
    reload()

    random_start(2)
    stim.reset_min(core=True, offset_ps=clk_offset())
    stim.apb_read(0x004)
    stim.packet(0x20 | 1, b"qa")
    reload()

    # Core reset with the scan paused, so that a beat with bytes waits for the load
    random_start(2)
    stim.apb_write(0x004, 1)
    stim.reset_min(core=True, offset_ps=clk_offset())
    stim.packet(flow(1, 5), b"xa")
    stim.apb_read(0x004)
    reload()

    # Beat offered as rst_n falls, with records in flight and then after random traffic
    stim.ready_mode(1)
    traffic(8)
    stim.apb_write(0x004, 1)
    stim.beat_reset(flow(3, 2), b"a", clk_offset())
    stim.apb_read(0x000)
    reload()

    random_start(1)
    stim.beat_reset(flow(0, 7), b"", clk_offset())
    stim.apb_read(0x004)
    reload()

    # APB reset alone in mid-traffic, which the core does not see
    stim.ready_mode(1)
    traffic(10)
    stim.reset_min(core=False, apb=True, offset_ps=pclk_offset())
    stim.packet(flow(0, 4), b"aqa")
    stim.apb_read(0x004)
    traffic(6)
    stim.ready_mode(0)
    stim.drain()

    # APB reset alone while paused, which releases the staged beats
    stim.settle()
    stim.apb_write(0x014, 0x5A5A0F0F)
    stim.apb_write(0x004, 1)
    traffic(4)
    stim.reset_min(core=False, apb=True, offset_ps=pclk_offset())
    stim.apb_read(0x004)
    stim.apb_read(0x014)
    stim.packet(flow(2, 3), b"xefya")
    stim.drain()

    # APB reset alone after random traffic, closed by a core reset
    random_start(1)
    stim.reset_min(core=False, apb=True, offset_ps=pclk_offset())
    stim.apb_read(0x000)
    stim.packet(flow(1, 1), b"a")
    stim.reset_min(core=True, offset_ps=clk_offset())
    stim.packet(flow(1, 1), b"", [0])
    stim.apb_read(0x004)
    reload()

    # Both resets together after random traffic
    random_start(2)
    stim.reset_min(core=True, apb=True, offset_ps=clk_offset())
    stim.packet(flow(3, 0), b"", [0])
    stim.apb_read(0x004)
    stim.apb_read(0x010)
    reload()

    random_start(2)
    stim.reset_min(core=True, apb=True, offset_ps=clk_offset())
    stim.apb_read(0x000)
    stim.packet(0x40 | 2, b"a")
    reload()

    # Resets stepped through LOAD_GO, with words that the tables already hold
    stim.pause()
    stim.load_registers(*compiled.table_words()[0])
    stim.load_go_sweep(False, clk_offset())
    stim.load(compiled)
    stim.pause()
    stim.load_registers(*compiled.class_words()[ord("a") // 32])
    stim.load_go_sweep(True, pclk_offset())
    stim.load_go_sweep(True, pclk_offset())
    stim.resume()
    traffic(10)
    stim.settle()
    stim.read_counters()
    return stim, [RESET]


TOP_RUNS = {
    "workload": top_workload,
    "random_order": top_random_order,
    "short_packets": top_short_packets,
    "dense": top_dense,
    "backpressure": top_backpressure,
    "tables": top_tables,
    "errors": top_errors,
    "core_reset": top_core_reset,
    "apb_reset": top_apb_reset,
    "reset_min": top_reset_min,
    "context_order": top_context_order,
    "staging": top_staging,
}

# ---------------------------------------------------------------
# Engine runs
# ---------------------------------------------------------------

def engine_basic(rng):
    stim = stimulus.EngineStim(rng)
    stim.load(tables.Tables(BASIC))
    tokens = [b"k12=abc;", b"abc", b"k5=z;", b"qq", b"ab", b"c"]
    for _ in range(30):
        context = rng.choice((0, 5))
        payload = b"".join(rng.choice(tokens) for _ in range(rng.randint(1, 3)))
        stim.data(context, payload, split(rng, len(payload)))
    stim.ready_mode(1)
    for _ in range(20):
        context = rng.choice((0, 5))
        payload = b"".join(rng.choice(tokens) for _ in range(rng.randint(1, 3)))
        stim.data(context, payload, split(rng, len(payload)))
    stim.ready_mode(0)
    return stim, [BASIC]


def engine_history(rng):
    stim = stimulus.EngineStim(rng)
    stim.load(tables.Tables(HISTORY))
    letters = b"abcdefghijklmnopqrstuvw"

    # Short streams from offset 0
    stim.data(2, b"abc")
    stim.data(3, b"efgabc")

    # DEPTH-1, DEPTH and DEPTH+1 bytes after earlier bytes
    depth = engine_model.DEPTH
    beyond = max(300, depth + 44)
    payload = b"0" * 20
    for length in (depth - 1, depth, depth + 1):
        payload += long_match(rng, length, b"<", b">", letters) + b"00"
    stim.data(4, payload)

    # DEPTH and DEPTH+1 bytes from offset 0, and one well beyond
    stim.data(5, long_match(rng, depth, b"<", b">", letters))
    stim.data(6, long_match(rng, depth + 1, b"<", b">", letters))
    stim.data(7, long_match(rng, beyond, b"<", b">", letters))

    # Letter run longer than the history before abc
    stim.data(1, b"0" + pick(rng, beyond, b"efgh") + b"abc")

    # In-order clear, then a new stream on the same context
    stim.clear(2)
    stim.data(2, b"abcab")
    stim.clear(2)
    stim.data(2, b"c<ab>")
    return stim, [HISTORY]


def engine_order(rng):
    stim = stimulus.EngineStim(rng)
    stim.load(tables.Tables(ORDER_TAGGED))

    # A lone match that finds the reverse pass idle
    stim.data(1, b"qqabc")
    stim.wait_idle()

    # A, one byte of B, A, then single-byte words of A
    stim.data(2, b"qqab")
    stim.data(6, b"a")
    stim.data(2, b"cq")
    stim.data(2, b"a")
    stim.data(2, b"b")
    stim.data(6, b"b")
    stim.data(2, b"c")
    stim.data(6, b"c")
    stim.data(2, b"abcabc", [3, 3])

    # Mid-stream match on context 3, then other contexts while it is parked
    payload = b"qq" + long_match(rng, 99, b"<", b">", b"defghijklmnopqrstuvw") + pick(rng, 1399, b"abcq<>")
    stim.data(3, payload[:144])
    for _ in range(10):
        context = rng.choice((4, 5, 0))
        chunk = pick(rng, rng.randint(8, 48), b"abcqd<>")
        stim.data(context, chunk, split(rng, len(chunk)))
    stim.data(3, payload[144:])
    return stim, [ORDER_TAGGED]


DIGITS = b"0123456789"
HIGH = bytes(range(0x80, 0x100))
SPAN_FILLER = b"xyz019q" + bytes((0x7F, 0x80, 0xC5, 0xFF))


def span_match(rng, length):
    """Match of the first SPANS pattern with its three groups cut at random."""
    inner = length - 4
    digits = rng.randint(1, inner - 2)
    high = rng.randint(1, inner - digits - 1)
    letters = inner - digits - high
    return (b"a" + pick(rng, digits, DIGITS) + b"b" + pick(rng, high, HIGH)
            + b"c" + pick(rng, letters, FILLER) + b"d")


def span_filler(rng, length):
    return pick(rng, length, SPAN_FILLER)


def interleave(stim, rng, payloads, sizes):
    """Feeds the payloads of several contexts word by word in random turns."""
    queues = {}
    for context, payload in payloads.items():
        words = []
        position = 0
        for size in split(rng, len(payload), *sizes):
            words.append(payload[position:position + size])
            position += size
        queues[context] = words
    while queues:
        context = rng.choice(sorted(queues))
        word = queues[context].pop(0)
        stim.data(context, word, [len(word)])
        if not queues[context]:
            del queues[context]


def round_robin(stim, payloads, size):
    """Feeds equal payloads in words of one size, contexts in a fixed turn."""
    length = max(len(payload) for payload in payloads.values())
    for start in range(0, length, size):
        for context in sorted(payloads):
            word = payloads[context][start:start + size]
            if word:
                stim.data(context, word, [len(word)])


def permuted_words(compiled, order):
    """Load words with class c renumbered order[c], both banks written."""
    words = []
    spaces = ((tables.BANK_FORWARD, compiled.forward_space, compiled.forward_row),
              (tables.BANK_REVERSE, compiled.reverse.count, compiled.reverse_row))
    for base, count, row_of in spaces:
        for state in range(count):
            lanes = [0] * (2 * tables.LANES)
            for cls, value in enumerate(row_of(state)):
                lanes[order[cls]] = value
            for half in range(2):
                bank = lanes[tables.LANES * half:tables.LANES * (half + 1)]
                data = sum(value << (16 * lane) for lane, value in enumerate(bank))
                words.append((tables.KIND_TABLE, ((base + half) << 8) | state, data))
    for index in range(8):
        data = 0
        for value in range(32):
            data |= order[compiled.class_of[32 * index + value]] << (4 * value)
        words.append((tables.KIND_CONFIG, index, data))
    return words + [compiled.start_word()]


def engine_core_reset(stim, cycles):
    """Engine reset with records of the open segment still allowed to arrive."""
    stim.op(stimulus.OP_CORE_RESET, cycles)
    stim.engine.reset()
    stim.segments.append([])
    stim.estimate.now += cycles + 10
    stim.estimate.ready = [stim.estimate.now]
    stim.estimate.results = stim.estimate.now


def engine_captures(rng):
    stim = stimulus.EngineStim(rng)
    stim.load(tables.Tables(SPANS))
    depth = engine_model.DEPTH

    # Tagged matches from 9 bytes to beyond DEPTH at every lane, rings wrapped
    payloads = {}
    for context in range(4):
        lengths = [rng.randint(9, 40) for _ in range(6)] + [64, 130, 250, depth - 1, depth, depth + 20]
        rng.shuffle(lengths)
        payload = span_filler(rng, rng.randint(0, 7))
        for length in lengths:
            payload += span_match(rng, length) + span_filler(rng, rng.randint(1, 9))
        payloads[context] = payload
    interleave(stim, rng, payloads, (4, 16))

    # Same under random match_ready, one context at a time
    stim.ready_mode(1)
    for context in range(4):
        payload = b""
        for _ in range(4):
            payload += span_filler(rng, rng.randint(0, 9)) + span_match(rng, rng.randint(17, 120))
        stim.data(context, payload, split(rng, len(payload), 1, 16))
    stim.ready_mode(0)
    return stim, [SPANS]


def engine_overlap(rng):
    stim = stimulus.EngineStim(rng)
    stim.load(tables.Tables(SPANS))

    # Four contexts end long matches together, so the reverse pass of
    # one context runs beside the capture pass of another
    for turn in range(24):
        stim.ready_mode(turn % 3)
        matches = {context: span_filler(rng, rng.randint(0, 20)) + span_match(rng, rng.randint(12, 120))
                   for context in range(4)}
        length = max(len(payload) for payload in matches.values())
        payloads = {context: span_filler(rng, length - len(payload)) + payload
                    for context, payload in matches.items()}
        round_robin(stim, payloads, rng.choice((16, 8, 5)))

    # A match inside a word while the same context queues short words
    for mode in (0, 2):
        stim.ready_mode(mode)
        for context in range(4):
            stim.wait_idle()
            lane = rng.randint(0, 14)
            word = span_filler(rng, lane) + b"\xc5\x03" + span_filler(rng, 14 - lane)
            stim.data(context, word)
            for _ in range(4):
                stim.data(context, span_filler(rng, 1))
            stim.data(context, b"\xd0")
            stim.data(context, b"\x01")
            for _ in range(3):
                stim.data(context, span_filler(rng, rng.randint(1, 2)))

    # Short words on every context under random match_ready
    stim.ready_mode(1)
    tokens = [b"\xc5\x03", b"\xf0\x0f\xc0\x00", b"z", b"a7b\x80cwd", b"q"]
    payloads = {}
    for context in range(4):
        payloads[context] = b"".join(rng.choice(tokens) for _ in range(40))
    interleave(stim, rng, payloads, (1, 4))
    stim.ready_mode(0)
    return stim, [SPANS]


def engine_reset(rng):
    stim = stimulus.EngineStim(rng)
    spans = tables.Tables(SPANS)
    nulls = tables.Tables(NULLS)

    # Class numbers scrambled so that no byte is in class 0
    order = [(7 * cls + 5) % byteclass.CLASSES for cls in range(spans.classes)]
    assert 0 not in order
    stim.wait_idle()
    for word in permuted_words(spans, order):
        stim.load_word(*word)

    # Reset while every context is busy. The last word stays on the feed
    # pins through the reset and has no zero nibble, so a class map entry
    # taken from the pins instead of cleared would show.
    stim.ready_mode(1)
    payloads = {context: span_filler(rng, rng.randint(0, 9)) + span_match(rng, rng.randint(40, 90))
                for context in range(4)}
    round_robin(stim, payloads, 16)
    stim.data(3, pick(rng, 16, [value for value in range(256) if value & 0x0F and value & 0xF0]))
    engine_core_reset(stim, 16)

    # Banks only: every byte is in class 0, capture enable is off
    stim.ready_mode(0)
    stim.wait_idle()
    for word in nulls.table_words():
        stim.load_word(*word)
    for context in range(4):
        values = list(range(256))
        rng.shuffle(values)
        stim.data(context, bytes(values), split(rng, 256, 1, 16))
    stim.drain()

    # Full load afterwards, captures back on
    stim.load(spans)
    payloads = {context: span_filler(rng, rng.randint(0, 9)) + span_match(rng, rng.randint(20, 200))
                for context in range(4)}
    interleave(stim, rng, payloads, (1, 16))
    return stim, [SPANS, NULLS]


def engine_random(rng):
    stim = stimulus.EngineStim(rng)
    tokens = [b"k12=ab\xf0;", b"abc", b"\xf7x", b"q", b"k", b"=", b";", b"\x80", b"zz"]

    def traffic(count, contexts):
        for _ in range(count):
            context = rng.choice(contexts)
            payload = b"".join(rng.choice(tokens) for _ in range(rng.randint(1, 12)))
            payload += pick(rng, rng.randint(0, 20), b"0123abcqxyz\x00\x7f\xf0\xf9")
            stim.data(context, payload, split(rng, len(payload), *rng.choice(((1, 3), (1, 16), (16, 16)))))
            if rng.random() < 0.05:
                stim.clear(context)

    stim.load(tables.Tables(MIXED))
    for mode in (0, 1, 2, 0):
        stim.ready_mode(mode)
        traffic(25, list(range(8)))

    # Result port held off with words queued, then released
    stim.ready_mode(3)
    for context in range(4):
        stim.data(context, b"abcq\xf1xq")
    stim.idle(400)
    stim.ready_mode(0)

    # Reload with some contexts cleared
    stim.load(tables.Tables(SPANS), clear=[0, 2])
    tokens = [b"\xc5\x03", b"z", b"a7b\x80cwd", b"a12b\xff\x90cefd"]
    stim.ready_mode(1)
    traffic(30, list(range(4)))
    stim.ready_mode(0)
    return stim, [MIXED, SPANS]


ENGINE_RUNS = {
    "basic": engine_basic,
    "history": engine_history,
    "order": engine_order,
    "captures": engine_captures,
    "overlap": engine_overlap,
    "reset": engine_reset,
    "random": engine_random,
}

# ---------------------------------------------------------------
# Main
# ---------------------------------------------------------------

def seed_of(level, name):
    return sum((index + 1) * ord(char) for index, char in enumerate(f"{level}/{name}"))


def build(level, runs):
    results = []
    for name, builder in runs.items():
        rng = random.Random(seed_of(level, name))
        stim, sets = builder(rng)
        lines, expect = stim.finish()
        results.append((level, name, lines, expect, stim, sets))
    return results


def main():
    parser = argparse.ArgumentParser(description="Generate the Bukavu-RXE test vectors.")
    parser.add_argument("--selftest-bad", action="store_true",
                        help="corrupt one table entry to show that the self-check fails")
    parser.add_argument("--check-only", action="store_true", help="run the self-check and stop")
    parser.add_argument("--contexts", type=int,
                        help="write only the engine runs, for this CONTEXTS, into --out")
    parser.add_argument("--out", help="folder that receives one folder per engine run")
    arguments = parser.parse_args()

    # Engine runs at another size go to a build folder, never into tests/cases
    if (arguments.contexts is None) != (arguments.out is None):
        parser.error("--contexts and --out go together")
    if arguments.out is not None:
        out = os.path.abspath(arguments.out)
        if os.path.commonpath([out, CASES]) == CASES:
            parser.error(f"{arguments.out} is inside tests/cases")
        try:
            engine_model.configure(arguments.contexts)
        except engine_model.ModelError as error:
            parser.error(str(error))

    try:
        summary = selfcheck.run(bad=arguments.selftest_bad, samples=SAMPLES)
    except selfcheck.SelfCheckError as error:
        print(f"SELF-CHECK FAILED: {error}", file=sys.stderr)
        return 1
    for patterns, description, records in summary:
        print(f"self-check  {records:4d} records  {' | '.join(patterns)}  ({description})")
    if arguments.check_only:
        return 0

    if arguments.out is not None:
        print(f"CONTEXTS {engine_model.CONTEXTS}, DEPTH {engine_model.DEPTH}")
        results = build("engine", ENGINE_RUNS)
    else:
        results = build("top", TOP_RUNS) + build("engine", ENGINE_RUNS)
    for level, name, lines, expect, stim, sets in results:
        folder = os.path.join(CASES, level) if arguments.out is None else arguments.out
        stimulus.write_case(os.path.join(folder, name), lines, expect)
        print(f"{level:6s} {name:14s} {len(lines):6d} ops  {stim.record_count():5d} records  "
              f"~{stim.estimate.now:6d} cycles  {' / '.join(' | '.join(s) for s in sets)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
