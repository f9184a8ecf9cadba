# ---------------------------------------------------------------
# engine.py  Match engine model: passes, contexts, records
# ---------------------------------------------------------------
import tables

CONTEXTS = 4
DEPTH    = 8 * (256 // CONTEXTS)
MASK32   = (1 << 32) - 1


class ModelError(RuntimeError):
    pass


def configure(contexts):
    """Sizes the model for another CONTEXTS, with the history depth to match."""
    global CONTEXTS, DEPTH
    if not 4 <= contexts <= 16:
        raise ModelError(f"CONTEXTS of {contexts} is outside 4 to 16")
    CONTEXTS = contexts
    DEPTH = 8 * (256 // contexts)


class Record:
    def __init__(self, flow, end, start, found, truncated, tags, final_state, walk):
        self.flow = flow
        self.end = end
        self.start = start
        self.found = found
        self.truncated = truncated
        self.tags = tags
        self.final_state = final_state
        self.walk = walk

    @property
    def captures(self):
        return self.tags is not None

    def words(self):
        mask = sum(1 << slot for slot in self.tags) if self.tags else 0
        header = (self.flow << 56) | (int(self.captures) << 50)
        header |= (int(self.truncated) << 49) | (int(self.found) << 48)
        header |= (mask << 40) | (self.end & MASK32)
        words = [header, self.start & MASK32]
        if self.captures:
            for word in range(2):
                value = 0
                for lane in range(4):
                    slot = 4 * word + lane
                    offset = (self.tags.get(slot, self.start) - self.start) & 0xFFFF
                    value |= offset << (16 * lane)
                words.append(value)
        return words


class Context:
    def __init__(self):
        self.clear(0)

    def clear(self, start_state):
        self.state = start_state
        self.offset = 0
        self.history = bytearray()


class Engine:
    """One rxe_engine, driven by the load words it receives.

    Bank rows that were not written since the last reset are undefined,
    and the model refuses to read them.
    """

    def __init__(self, number, emit):
        self.number = number
        self.emit = emit
        self.reset()

    def reset(self):
        self.banks = [dict() for _ in range(4)]
        self.class_map = [0] * 256
        self.forward_start = 0
        self.anchored_start = 0
        self.reverse_start = 0
        self.capture_enable = False
        self.contexts = [Context() for _ in range(CONTEXTS)]
        self.matches = 0
        self.scanned = 0

    # Load words

    def apply(self, kind, addr, data):
        if kind == tables.KIND_TABLE:
            self.banks[(addr >> 8) & 3][addr & 0xFF] = data
        elif kind == tables.KIND_CONFIG and addr < 8:
            for value in range(32):
                self.class_map[32 * addr + value] = (data >> (4 * value)) & 0xF
        elif kind == tables.KIND_CONFIG and addr == tables.CONFIG_STARTS:
            self.forward_start = data & 0xFF
            self.anchored_start = (data >> 8) & 0xFF
            self.reverse_start = (data >> 16) & 0xFF
            self.capture_enable = bool((data >> 24) & 1)
        elif kind == tables.KIND_CONFIG and addr == tables.CONFIG_CLEAR:
            for context in range(CONTEXTS):
                if (data >> context) & 1:
                    self.clear(context)
        else:
            raise ModelError(f"load word kind {kind} address {addr} is not accepted")

    def clear(self, context):
        self.contexts[context].clear(self.forward_start)

    def image(self):
        """Everything a load word can change, for comparisons."""
        banks = tuple(tuple(sorted(bank.items())) for bank in self.banks)
        contexts = tuple((entry.state, entry.offset, bytes(entry.history)) for entry in self.contexts)
        starts = (self.forward_start, self.anchored_start, self.reverse_start, self.capture_enable)
        return banks, tuple(self.class_map), starts, contexts

    def entry(self, base, state, value):
        cls = self.class_map[value]
        row = self.banks[base + (cls >> 3)].get(state)
        if row is None:
            raise ModelError(f"bank {base + (cls >> 3)} row {state} read before it was loaded")
        return (row >> (16 * (cls & 7))) & 0xFFFF

    # Forward pass

    def scan(self, context, data):
        current = self.contexts[context]
        for value in data:
            word = self.entry(tables.BANK_FORWARD, current.state, value)
            current.state = word & 0xFF
            end = current.offset
            current.offset = (current.offset + 1) & MASK32
            current.history.append(value)
            if len(current.history) > DEPTH:
                del current.history[0]
            self.scanned += 1
            if word & tables.ACCEPT:
                self.report(context, current, end)

    # Reverse and capture passes

    def report(self, context, current, end):
        history = current.history
        oldest = end + 1 - len(history)
        state = self.reverse_start
        start = None
        last = end
        dead = False
        for index in range(len(history) - 1, -1, -1):
            word = self.entry(tables.BANK_REVERSE, state, history[index])
            last = oldest + index
            state = word & 0xFF
            if word & tables.ACCEPT:
                start = last
            if word & tables.DEAD:
                dead = True
                break
        found = start is not None
        truncated = (not dead) and last == oldest and end + 1 > DEPTH
        if not found:
            start = last

        tags = None
        final_state = None
        if self.capture_enable and found:
            tags = {}
            state = self.anchored_start
            for offset in range(start, end + 1):
                word = self.entry(tables.BANK_FORWARD, state, history[offset - oldest])
                if word & tables.TAG_VALID:
                    tags[(word >> 11) & 7] = offset
                state = word & 0xFF
            final_state = state

        record = Record((context << 2) | self.number, end, start, found, truncated,
                        tags, final_state, end - last + 1)
        self.matches += 1
        self.emit(record)
