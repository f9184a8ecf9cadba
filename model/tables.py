# ---------------------------------------------------------------
# tables.py  Table compiler and load word image
# ---------------------------------------------------------------
import automaton
import byteclass
import pattern

STATES        = 256
LANES         = 8

KIND_TABLE    = 2
KIND_CONFIG   = 3

BANK_FORWARD  = 0
BANK_REVERSE  = 2

CONFIG_STARTS = 8
CONFIG_CLEAR  = 9

ACCEPT        = 1 << 8
DEAD          = 1 << 9
TAG_VALID     = 1 << 10


class TableError(ValueError):
    pass


def entry(dfa, state, cls, offset):
    target = dfa.next[state][cls]
    word = target + offset
    if dfa.accept[target]:
        word |= ACCEPT
    if dfa.dead(target):
        word |= DEAD
    if dfa.tag and dfa.tag[state][cls] is not None:
        word |= TAG_VALID | (dfa.tag[state][cls] << 11)
    return word


class Tables:
    """Compiled pattern set: class map, bank rows and start states."""

    def __init__(self, patterns, captures=True):
        self.patterns = list(patterns)
        tree, self.groups = pattern.union(self.patterns)
        positions = pattern.Positions(tree)
        self.class_of, masks = byteclass.partition(positions.bytes[1:])
        self.classes = len(masks)

        self.forward = automaton.forward(positions, masks)
        self.reverse = automaton.reverse(positions, masks)

        self.anchored = None
        self.capture_note = "no capture groups"
        if captures and self.groups:
            try:
                self.anchored = automaton.anchored(positions, masks, self.groups)
                self.capture_note = "one-pass"
            except automaton.CaptureError as error:
                self.capture_note = f"captures disabled: {error}"
        elif self.groups:
            self.capture_note = "captures disabled on request"

        self.forward_start = 0
        self.anchored_start = self.forward.count if self.anchored else 0
        self.reverse_start = 0
        self.forward_space = self.forward.count + (self.anchored.count if self.anchored else 0)
        if self.forward_space > STATES:
            raise TableError(f"forward banks need {self.forward_space} states")
        if self.reverse.count > STATES:
            raise TableError(f"reverse banks need {self.reverse.count} states")

    @property
    def capture_enable(self):
        return self.anchored is not None

    @property
    def banks_per_space(self):
        return 1 if self.classes <= LANES else 2

    def forward_row(self, state):
        if state < self.forward.count:
            return [entry(self.forward, state, c, 0) for c in range(self.classes)]
        local = state - self.anchored_start
        return [entry(self.anchored, local, c, self.anchored_start) for c in range(self.classes)]

    def reverse_row(self, state):
        return [entry(self.reverse, state, c, 0) for c in range(self.classes)]

    def table_words(self):
        words = []
        spaces = ((BANK_FORWARD, self.forward_space, self.forward_row),
                  (BANK_REVERSE, self.reverse.count, self.reverse_row))
        for base, count, row_of in spaces:
            for state in range(count):
                row = row_of(state) + [0] * (2 * LANES - self.classes)
                for half in range(self.banks_per_space):
                    lanes = row[LANES * half:LANES * (half + 1)]
                    data = sum(value << (16 * lane) for lane, value in enumerate(lanes))
                    words.append((KIND_TABLE, ((base + half) << 8) | state, data))
        return words

    def class_words(self):
        words = []
        for index in range(8):
            data = 0
            for value in range(32):
                data |= self.class_of[32 * index + value] << (4 * value)
            words.append((KIND_CONFIG, index, data))
        return words

    def start_word(self):
        data = self.forward_start | (self.anchored_start << 8) | (self.reverse_start << 16)
        data |= int(self.capture_enable) << 24
        return (KIND_CONFIG, CONFIG_STARTS, data)

    def load_words(self):
        return self.table_words() + self.class_words() + [self.start_word()]

    def summary(self):
        return (f"classes {self.classes}, forward {self.forward.count}, "
                f"anchored {self.anchored.count if self.anchored else 0}, "
                f"reverse {self.reverse.count}, {self.capture_note}")


def clear_word(contexts):
    return (KIND_CONFIG, CONFIG_CLEAR, sum(1 << c for c in contexts))
