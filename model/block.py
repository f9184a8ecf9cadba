# ---------------------------------------------------------------
# block.py  rxe_top model: ingress, registers, counters
# ---------------------------------------------------------------
import engine as engine_model
import tables

ENGINES = 4
MASK32  = (1 << 32) - 1

BLOCK_ID = 0x52584531

ADDR_ID         = 0x000
ADDR_CTRL       = 0x004
ADDR_STATUS     = 0x008
ADDR_LOAD_DATA  = (0x010, 0x014, 0x018, 0x01C)
ADDR_LOAD_ADDR  = 0x020
ADDR_LOAD_GO    = 0x024
ADDR_SNAPSHOT   = 0x030
ADDR_COUNT      = 0x100
ADDR_COUNT_LAST = 0x17C

COUNTERS = ("packets", "bytes", "matches", "drops", "errors", "scanned")


def count_address(engine, counter):
    return ADDR_COUNT + 0x20 * engine + 4 * COUNTERS.index(counter)


def packed_length(keep):
    """Bytes in a beat, or None when keep is not packed from byte 0."""
    length = keep.bit_length()
    return length if keep == (1 << length) - 1 else None


def flow_valid(flow):
    return flow >> 6 == 0 and (flow >> 2) & 0xF < engine_model.CONTEXTS


class Block:
    """Cycle-free model of rxe_top.

    Beats accepted while CTRL.pause is set wait in staging and are
    scanned when the pause is cleared, with the tables loaded by then.
    The generator settles the traffic before it pauses, so every earlier
    beat has reached its engine by the time the pause takes effect.

    Random traffic that the bench makes up itself leaves the core in an
    unknown state until the next core reset. Beats in that state are not
    followed, and reads that depend on the core are refused.
    """

    def __init__(self):
        self.segments = [[]]
        self.engines = [engine_model.Engine(number, self.collect) for number in range(ENGINES)]
        self.listeners = []
        self.core_reset(new_segment=False)
        self.apb_reset()

    def collect(self, record):
        self.segments[-1].append(record)
        for listener in self.listeners:
            listener(record)

    # Resets

    def core_reset(self, new_segment=True):
        if new_segment:
            self.segments.append([])
        self.unknown = False
        for unit in self.engines:
            unit.reset()
        self.counters = [dict.fromkeys(("packets", "bytes", "drops", "errors"), 0)
                         for _ in range(ENGINES)]
        self.snapshot = [[0] * 6 for _ in range(ENGINES)]
        self.pending = []
        self.in_packet = False

    def apb_reset(self):
        self.ctrl = 0
        self.load_data = [0] * 4
        self.load_addr = 0
        self.release()

    def scramble(self):
        self.unknown = True

    def require_known(self, what):
        if self.unknown:
            raise engine_model.ModelError(f"{what} before a core reset ends the random traffic")

    @property
    def paused(self):
        return bool(self.ctrl & 1)

    def release(self):
        while self.pending and not self.paused:
            self.process(*self.pending.pop(0))

    # Ingress

    def beat(self, data, keep, last, user):
        if self.unknown:
            return
        if self.paused:
            self.pending.append((data, keep, last, user))
        else:
            self.process(data, keep, last, user)

    def process(self, data, keep, last, user):
        if not self.in_packet:
            self.flow = user
            self.valid = flow_valid(user)
            self.errored = False
            if not self.valid:
                self.counters[user & 3]["drops"] += 1
        self.in_packet = not last
        if not self.valid or self.errored:
            return

        unit = self.engines[self.flow & 3]
        context = (self.flow >> 2) & 0xF
        counters = self.counters[self.flow & 3]
        length = packed_length(keep)
        if length is None:
            self.errored = True
            counters["errors"] += 1
            unit.clear(context)
            return

        counters["bytes"] += length
        unit.scan(context, data[:length])
        if last:
            counters["packets"] += 1

    # Registers

    def counter_values(self, number):
        counters = self.counters[number]
        unit = self.engines[number]
        values = (counters["packets"], counters["bytes"], unit.matches,
                  counters["drops"], counters["errors"], unit.scanned)
        return [value & MASK32 for value in values]

    def write(self, addr, data):
        """Returns the expected pslverr of an APB write."""
        if addr == ADDR_CTRL:
            self.ctrl = data & 1
            self.release()
            return 0
        if addr in ADDR_LOAD_DATA:
            self.load_data[ADDR_LOAD_DATA.index(addr)] = data
            return 0
        if addr == ADDR_LOAD_ADDR:
            self.load_addr = data & 0x303FF
            return 0
        if addr == ADDR_LOAD_GO:
            self.require_known("LOAD_GO")
            return self.load_go()
        if addr == ADDR_SNAPSHOT:
            self.require_known("SNAPSHOT")
            if self.pending:
                raise engine_model.ModelError("snapshot taken with beats still staged")
            self.snapshot = [self.counter_values(number) for number in range(ENGINES)]
            return 0
        return 1

    def load_go(self):
        kind = (self.load_addr >> 16) & 3
        addr = self.load_addr & 0x3FF
        if not self.paused:
            return 1
        if kind not in (tables.KIND_TABLE, tables.KIND_CONFIG):
            return 1
        if kind == tables.KIND_CONFIG and addr > tables.CONFIG_CLEAR:
            return 1
        data = sum(word << (32 * index) for index, word in enumerate(self.load_data))
        for unit in self.engines:
            unit.apply(kind, addr, data)
        return 0

    def read(self, addr):
        """Returns (prdata, pslverr) of an APB read."""
        if addr == ADDR_ID:
            return BLOCK_ID, 0
        if addr == ADDR_CTRL:
            return self.ctrl, 0
        if addr == ADDR_STATUS:
            self.require_known("STATUS read")
            return (3 if self.paused else 0), 0
        if addr in ADDR_LOAD_DATA:
            return self.load_data[ADDR_LOAD_DATA.index(addr)], 0
        if addr == ADDR_LOAD_ADDR:
            return self.load_addr, 0
        if ADDR_COUNT <= addr <= ADDR_COUNT_LAST and addr % 4 == 0:
            self.require_known("COUNT read")
            number, index = divmod((addr - ADDR_COUNT) // 4, 8)
            return (self.snapshot[number][index] if index < 6 else 0), 0
        return 0, 1
