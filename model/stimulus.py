# ---------------------------------------------------------------
# stimulus.py  Test vector writers for the two benches
# ---------------------------------------------------------------
import os

import block as block_model
import engine as engine_model
import tables

OP_END           = 0x00
OP_BEAT          = 0x01
OP_FEED          = 0x01
OP_IDLE          = 0x02
OP_APB_WRITE     = 0x03
OP_APB_READ      = 0x04
OP_WAIT_IDLE     = 0x05
OP_DRAIN         = 0x06
OP_CORE_RESET    = 0x07
OP_APB_RESET     = 0x08
OP_READY_MODE    = 0x09
OP_MEASURE_START = 0x0A
OP_MEASURE_STOP  = 0x0B
OP_SOURCE_GAP    = 0x0C

# Carried out by the top bench itself
OP_LOAD_GO_SWEEP = 0x10
OP_RANDOM        = 0x11
OP_RESET_MIN     = 0x12
OP_BEAT_RESET    = 0x13

FIGURES = ("scan_mbytes_per_s", "random_order_mbytes_per_s",
           "unbalanced_mbytes_per_s", "short_packet_mbytes_per_s")

FEED_DATA  = 0
FEED_CLEAR = 1

STAGING       = 4096
BEAT_BYTES    = 16
ENGINE_BUFFER = engine_model.CONTEXTS * 3 * BEAT_BYTES

# Rough clk cycle costs, used for time-outs and the run length estimate
APB_CYCLES           = 30
APB_HANDSHAKE_CYCLES = 75
PARK_CYCLES          = 8
WORD_CYCLES          = (2, 4, 20, 2)
PCLK_CYCLES          = 9
CORE_RESET_MIN       = 37
APB_RESET_MIN        = 4
SWEEP_CYCLES         = (20000, 2000)


def stim_line(code, fields=0):
    return f"{(code << 184) | fields:048x}"


def expect_lines(segments):
    lines = []
    for records in segments:
        for record in records:
            words = record.words()
            for index, word in enumerate(words):
                last = int(index == len(words) - 1)
                lines.append(f"{(last << 64) | word:018x}")
        lines.append(f"{1 << 68:018x}")
    return lines


def write_case(directory, stim, expect):
    os.makedirs(directory, exist_ok=True)
    for name, lines in (("stim.hex", stim), ("expect.hex", expect)):
        with open(os.path.join(directory, name), "w", newline="\n") as handle:
            handle.write("\n".join(lines) + "\n")


class Estimate:
    """Clock-cycle estimate of a run, one byte per cycle per engine."""

    def __init__(self, engines):
        self.now = 0
        self.ready = [0] * engines
        self.results = 0
        self.ready_mode = 0

    def work(self, engine, cycles):
        self.ready[engine] = max(self.ready[engine], self.now) + cycles

    def record(self, engine, record):
        walk = record.walk + PARK_CYCLES
        if record.captures:
            walk += record.end - record.start + 1
        self.work(engine, walk)
        words = 4 if record.captures else 2
        self.results = max(self.results, self.ready[engine]) + words * WORD_CYCLES[self.ready_mode]

    def stage(self, engine):
        self.now = max(self.now, self.ready[engine] - STAGING)

    def busy_until(self):
        return max(self.ready + [self.results, self.now])

    def drain(self):
        remaining = self.busy_until() - self.now
        self.now = self.busy_until()
        return remaining


class TopStim:
    """Builds a top-level run while the block model follows every op."""

    def __init__(self, rng):
        self.rng = rng
        self.block = block_model.Block()
        self.lines = []
        self.estimate = Estimate(block_model.ENGINES)
        self.block.listeners.append(self.on_record)
        self.flow_engine = 0
        self.mid_packet = False
        self.gap = 0
        self.unsettled = [0] * block_model.ENGINES

    def on_record(self, record):
        self.estimate.record(record.flow & 3, record)

    def op(self, code, fields=0):
        self.lines.append(stim_line(code, fields))

    # Ingress

    def beat_fields(self, data, keep, last, user):
        padded = bytes(data) + bytes(self.rng.randrange(256) for _ in range(BEAT_BYTES - len(data)))
        tdata = int.from_bytes(padded, "little")
        return (int(last) << 152) | (user << 144) | (keep << 128) | tdata

    def beat(self, data, keep, last, user):
        self.op(OP_BEAT, self.beat_fields(data, keep, last, user))
        self.estimate.now += round(100 / (100 - self.gap))
        self.follow(data, keep, last, user)

    def follow(self, data, keep, last, user):
        if not self.mid_packet:
            self.flow_engine = user & 3
        self.mid_packet = not last
        length = block_model.packed_length(keep) or 0
        self.unsettled[self.flow_engine] += length
        self.estimate.work(self.flow_engine, length)
        self.estimate.stage(self.flow_engine)
        self.block.beat(bytes(data[:length]), keep, last, user)

    def packet(self, flow, payload, sizes=None, later_user=None):
        """Sends payload in beats of the given sizes (16 bytes by default)."""
        if sizes is None:
            sizes = [BEAT_BYTES] * (len(payload) // BEAT_BYTES)
            if len(payload) % BEAT_BYTES or not payload:
                sizes.append(len(payload) % BEAT_BYTES)
        if sum(sizes) != len(payload):
            raise ValueError("beat sizes do not add up to the payload")
        position = 0
        for index, size in enumerate(sizes):
            user = flow if index == 0 or later_user is None else later_user(index)
            chunk = payload[position:position + size]
            self.beat(chunk, (1 << size) - 1, index == len(sizes) - 1, user)
            position += size

    def bad_packet(self, flow, payload_beats, bad_index, bad_keep):
        """Sends a packet whose beat bad_index carries a keep that is not packed."""
        for index, chunk in enumerate(payload_beats):
            keep = bad_keep if index == bad_index else (1 << len(chunk)) - 1
            self.beat(chunk, keep, index == len(payload_beats) - 1, flow)

    def idle(self, cycles):
        self.op(OP_IDLE, cycles)
        self.estimate.now += cycles

    def source_gap(self, percent):
        self.op(OP_SOURCE_GAP, percent)
        self.gap = percent

    def ready_mode(self, mode):
        self.op(OP_READY_MODE, mode)
        self.estimate.ready_mode = mode

    # Register access

    def apb_write(self, addr, data, error=None):
        expected = self.block.write(addr, data)
        if error is not None and error != expected:
            raise engine_model.ModelError(f"write {addr:#x}: expected pslverr {error}, model {expected}")
        self.op(OP_APB_WRITE, (expected << 64) | (addr << 32) | data)
        slow = addr in (block_model.ADDR_LOAD_GO, block_model.ADDR_SNAPSHOT)
        self.estimate.now += APB_HANDSHAKE_CYCLES if slow else APB_CYCLES

    def apb_read(self, addr, mask=0xFFFFFFFF, error=None):
        data, expected = self.block.read(addr)
        if error is not None and error != expected:
            raise engine_model.ModelError(f"read {addr:#x}: expected pslverr {error}, model {expected}")
        self.op(OP_APB_READ, (expected << 96) | (mask << 64) | (addr << 32) | (data & mask))
        self.estimate.now += APB_CYCLES

    def wait_idle(self):
        self.block.require_known("WAIT_IDLE")
        remaining = self.estimate.drain()
        self.op(OP_WAIT_IDLE, max(2000, remaining // 3))
        self.estimate.now += APB_CYCLES

    def drain(self):
        self.block.require_known("DRAIN")
        remaining = self.estimate.drain()
        self.op(OP_DRAIN, max(20000, 3 * remaining))
        self.block.segments.append([])

    def settle(self):
        """Waits until every byte sent so far has been scanned.

        Once every record has arrived, an engine can still hold the bytes
        it was sent since the last settle, up to its staging and input
        buffers, and it scans at most one of them per cycle.
        """
        backlog = max(min(sent, STAGING + ENGINE_BUFFER) for sent in self.unsettled)
        self.drain()
        self.idle(backlog + 200)
        self.unsettled = [0] * block_model.ENGINES

    def pause(self):
        self.apb_write(block_model.ADDR_CTRL, 1)
        self.wait_idle()

    def resume(self):
        self.apb_write(block_model.ADDR_CTRL, 0)

    def load_registers(self, kind, addr, data):
        for index, register in enumerate(block_model.ADDR_LOAD_DATA):
            value = (data >> (32 * index)) & 0xFFFFFFFF
            if value != self.block.load_data[index]:
                self.apb_write(register, value)
        self.apb_write(block_model.ADDR_LOAD_ADDR, (kind << 16) | addr)

    def load_word(self, kind, addr, data):
        self.load_registers(kind, addr, data)
        self.apb_write(block_model.ADDR_LOAD_GO, 0, error=0)

    def load(self, compiled, clear=()):
        self.pause()
        for word in compiled.load_words():
            self.load_word(*word)
        if clear:
            self.load_word(*tables.clear_word(clear))
        self.resume()

    def read_counters(self, engines=range(block_model.ENGINES)):
        self.apb_write(block_model.ADDR_SNAPSHOT, 0, error=0)
        for number in engines:
            for counter in block_model.COUNTERS:
                self.apb_read(block_model.count_address(number, counter))

    # Resets and measurements

    def core_reset(self, cycles, phase_ps):
        self.op(OP_CORE_RESET, (phase_ps << 32) | cycles)
        self.after_core_reset(cycles)

    def after_core_reset(self, cycles):
        self.block.core_reset()
        self.mid_packet = False
        self.estimate.now += cycles + 10
        self.estimate.ready = [self.estimate.now] * block_model.ENGINES
        self.estimate.results = self.estimate.now

    def apb_reset(self, cycles):
        self.op(OP_APB_RESET, cycles)
        self.after_apb_reset(cycles)

    def after_apb_reset(self, cycles):
        self.block.apb_reset()
        self.estimate.now += cycles * PCLK_CYCLES + 20

    def measure_start(self):
        self.op(OP_MEASURE_START)
        self.estimate.now += APB_HANDSHAKE_CYCLES + 24 * APB_CYCLES

    def measure_stop(self, figure, bar=0):
        self.op(OP_MEASURE_STOP, (bar << 32) | FIGURES.index(figure))
        self.estimate.now += APB_HANDSHAKE_CYCLES + 24 * APB_CYCLES

    # Bench-directed operations

    def random_traffic(self, cycles):
        """Bench traffic that the model cannot follow, cut after the given cycles."""
        block = self.block
        if block.paused or block.pending or self.mid_packet:
            raise engine_model.ModelError("random traffic needs the scan running and no packet open")
        if not all(unit.banks[tables.BANK_FORWARD] for unit in block.engines):
            raise engine_model.ModelError("random traffic before the tables are loaded")
        self.op(OP_RANDOM, cycles)
        block.scramble()
        self.estimate.now += cycles

    def reset_min(self, core=True, apb=False, offset_ps=0):
        self.op(OP_RESET_MIN, (offset_ps << 32) | (int(apb) << 1) | int(core))
        if core:
            self.after_core_reset(CORE_RESET_MIN)
        if apb:
            self.after_apb_reset(APB_RESET_MIN)

    def beat_reset(self, flow, data, offset_ps):
        """One-beat packet offered in the cycle in which rst_n falls."""
        keep = (1 << len(data)) - 1
        fields = self.beat_fields(data, keep, True, flow)
        self.op(OP_BEAT_RESET, (offset_ps << 168) | fields)
        self.after_core_reset(CORE_RESET_MIN)
        self.follow(data, keep, True, flow)

    def load_go_sweep(self, apb, offset_ps):
        """Resets stepped through a LOAD_GO of the word held in the load registers."""
        block = self.block
        block.require_known("LOAD_GO sweep")
        if not block.paused or block.pending:
            raise engine_model.ModelError("LOAD_GO sweep needs the scan paused with nothing staged")

        # Every step may apply the word, so it must change nothing
        before = [unit.image() for unit in block.engines]
        if block.load_go() or [unit.image() for unit in block.engines] != before:
            raise engine_model.ModelError("the sweep's load word is refused or changes the tables")

        self.op(OP_LOAD_GO_SWEEP, (offset_ps << 32) | int(apb))
        if apb:
            data, addr = list(block.load_data), block.load_addr
            self.after_apb_reset(APB_RESET_MIN)
            block.write(block_model.ADDR_CTRL, 1)
            for register, value in zip(block_model.ADDR_LOAD_DATA, data):
                block.write(register, value)
            block.write(block_model.ADDR_LOAD_ADDR, addr)
        else:
            self.after_core_reset(CORE_RESET_MIN)
        if block.load_go():
            raise engine_model.ModelError("the LOAD_GO after the sweep is refused")
        self.estimate.now += SWEEP_CYCLES[int(apb)]

    def finish(self):
        self.op(OP_END)
        self.estimate.drain()
        return self.lines, expect_lines(self.block.segments)

    def record_count(self):
        return sum(len(records) for records in self.block.segments)


class EngineStim:
    """Builds an engine bench run while one engine model follows it."""

    def __init__(self, rng):
        self.rng = rng
        self.segments = [[]]
        self.engine = engine_model.Engine(0, self.collect)
        self.lines = []
        self.estimate = Estimate(1)
        self.placed = {}
        self.recent = []

    def collect(self, record):
        self.segments[-1].append(record)
        self.estimate.record(0, record)

    def op(self, code, fields=0):
        self.lines.append(stim_line(code, fields))

    def feed(self, kind, context=0, count=0, addr=0, data=0):
        self.op(OP_FEED, (kind << 164) | (context << 160) | (count << 155) | (addr << 144) | data)
        self.estimate.now += 1

    def place(self, context):
        """Engine context of a run's context, which the runs number 0 to 7.

        With 8 contexts or more the run's contexts are spread up to the
        top one. With fewer, a context that finds none free takes the
        least recently used one, which is cleared first.
        """
        if not 0 <= context < 8:
            raise engine_model.ModelError(f"run context {context} is outside 0 to 7")
        count = engine_model.CONTEXTS
        if context not in self.placed:
            taken = set(self.placed.values())
            free = [number for number in range(count) if number not in taken]
            if count >= 8:
                number = (context + 1) * count // 8 - 1
            elif context in free:
                number = context
            elif free:
                number = free[0]
            else:
                number = self.recent[0]
                owner = next(key for key, value in self.placed.items() if value == number)
                del self.placed[owner]
                self.feed(FEED_CLEAR, number)
                self.engine.clear(number)
            self.placed[context] = number
        number = self.placed[context]
        if number in self.recent:
            self.recent.remove(number)
        self.recent.append(number)
        return number

    def data(self, context, payload, sizes=None):
        context = self.place(context)
        if sizes is None:
            sizes = [min(BEAT_BYTES, len(payload) - start) for start in range(0, len(payload), BEAT_BYTES)]
        position = 0
        for size in sizes:
            chunk = payload[position:position + size]
            padded = bytes(chunk) + bytes(self.rng.randrange(256) for _ in range(BEAT_BYTES - size))
            self.feed(FEED_DATA, context, size, 0, int.from_bytes(padded, "little"))
            self.estimate.work(0, size)
            self.engine.scan(context, chunk)
            position += size

    def clear(self, context):
        context = self.place(context)
        self.feed(FEED_CLEAR, context)
        self.engine.clear(context)

    def load_word(self, kind, addr, data):
        self.feed(kind, 0, 0, addr, data)
        self.engine.apply(kind, addr, data)

    def load(self, compiled, clear=()):
        self.wait_idle()
        for word in compiled.load_words():
            self.load_word(*word)
        if clear:
            self.load_word(*tables.clear_word([self.place(context) for context in clear]))

    def idle(self, cycles):
        self.op(OP_IDLE, cycles)
        self.estimate.now += cycles

    def wait_idle(self):
        remaining = self.estimate.drain()
        self.op(OP_WAIT_IDLE, max(5000, 3 * remaining))

    def drain(self):
        remaining = self.estimate.drain()
        self.op(OP_DRAIN, max(20000, 3 * remaining))
        self.segments.append([])

    def ready_mode(self, mode):
        self.op(OP_READY_MODE, mode)
        self.estimate.ready_mode = mode

    def finish(self):
        self.op(OP_END)
        self.estimate.drain()
        return self.lines, expect_lines(self.segments)

    def record_count(self):
        return sum(len(records) for records in self.segments)
