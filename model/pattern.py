# ---------------------------------------------------------------
# pattern.py  Regex parser and tagged position automaton
# ---------------------------------------------------------------
"""Byte-level regular expressions for the Bukavu-RXE table compiler.

The syntax is a subset of Python's bytes patterns: literals, escapes
(\\xHH, \\n, \\r, \\t, \\f, \\v, \\d, \\w, \\s and any escaped
punctuation), '.', bracket classes with ranges and '^', concatenation,
'|', '*', '+', '?' and capture groups '(...)'.  '.' matches every byte,
as re.DOTALL does.  A pattern that matches the empty string is rejected.

Capture group k (counted from 1 across the whole pattern set) owns two
tags: tag 2k-2 marks its opening boundary and tag 2k-1 its closing one.
A boundary is carried by the transition that consumes the first byte
after it, so an opening tag holds the offset of the group's first byte
and a closing tag the offset of the byte just past the group.  A
boundary that falls at the match end has no byte after it, so its tag
is never written and its tag_mask bit stays clear.  A group whose
opening tag is written and whose closing tag is not therefore runs to
the end of the match.

A transition writes one tag at most, so captures are kept only for
one-pass sets, in which every path through a transition crosses the
same boundaries and every accepting state ends its groups in one way.
Other sets keep start and end only (capture enable 0).
"""

ALL_BYTES = (1 << 256) - 1
MAX_GROUPS = 4

DIGITS = sum(1 << value for value in range(0x30, 0x3A))
WORD = DIGITS | (1 << 0x5F)
WORD |= sum(1 << value for value in range(0x41, 0x5B))
WORD |= sum(1 << value for value in range(0x61, 0x7B))
SPACE = sum(1 << value for value in b" \t\n\r\f\v")

SIMPLE_ESCAPES = {"n": 0x0A, "r": 0x0D, "t": 0x09, "f": 0x0C, "v": 0x0B}
CLASS_ESCAPES = {"d": DIGITS, "w": WORD, "s": SPACE}


class PatternError(ValueError):
    pass


# ---------------------------------------------------------------
# Parser
# ---------------------------------------------------------------

class Parser:
    def __init__(self, text, first_group):
        self.text = text
        self.index = 0
        self.groups = first_group

    def fail(self, message):
        raise PatternError(f"{message} at {self.index} in {self.text!r}")

    def peek(self):
        return self.text[self.index] if self.index < len(self.text) else None

    def take(self):
        char = self.peek()
        if char is None:
            self.fail("unexpected end")
        self.index += 1
        return char

    def parse(self):
        node = self.alternation()
        if self.peek() is not None:
            self.fail("unbalanced ')'")
        return node

    def alternation(self):
        branches = [self.concatenation()]
        while self.peek() == "|":
            self.index += 1
            branches.append(self.concatenation())
        return branches[0] if len(branches) == 1 else ("alt", branches)

    def concatenation(self):
        items = []
        while self.peek() not in (None, "|", ")"):
            items.append(self.repetition())
        if not items:
            return ("empty",)
        return items[0] if len(items) == 1 else ("cat", items)

    def repetition(self):
        node = self.atom()
        while self.peek() in ("*", "+", "?"):
            operator = self.take()
            node = ({"*": "star", "+": "plus", "?": "opt"}[operator], node)
        return node

    def atom(self):
        char = self.take()
        if char == "(":
            self.groups += 1
            number = self.groups
            inner = self.alternation()
            if self.peek() != ")":
                self.fail("missing ')'")
            self.index += 1
            return ("group", number, inner)
        if char == "[":
            return ("bytes", self.bracket())
        if char == ".":
            return ("bytes", ALL_BYTES)
        if char == "\\":
            return ("bytes", self.escape())
        if char in "*+?":
            self.fail("nothing to repeat")
        if char in "{}":
            self.fail("counted repetition is not supported")
        return ("bytes", 1 << self.byte_value(char))

    def byte_value(self, char):
        value = ord(char)
        if value > 0xFF:
            self.fail("character outside one byte")
        return value

    def escape(self):
        char = self.take()
        if char == "x":
            digits = self.take() + self.take()
            try:
                return 1 << int(digits, 16)
            except ValueError:
                self.fail("bad \\x escape")
        if char in SIMPLE_ESCAPES:
            return 1 << SIMPLE_ESCAPES[char]
        if char in CLASS_ESCAPES:
            return CLASS_ESCAPES[char]
        if char.isalnum():
            self.fail(f"unsupported escape \\{char}")
        return 1 << self.byte_value(char)

    def class_item(self):
        char = self.take()
        if char == "\\":
            mask = self.escape()
            single = mask & (mask - 1) == 0
            return mask, (mask.bit_length() - 1) if single else None
        value = self.byte_value(char)
        return 1 << value, value

    def bracket(self):
        negate = self.peek() == "^"
        if negate:
            self.index += 1
        mask = 0
        first = True
        while True:
            char = self.peek()
            if char is None:
                self.fail("missing ']'")
            if char == "]" and not first:
                self.index += 1
                break
            first = False
            low_mask, low = self.class_item()
            if self.peek() == "-" and self.text[self.index + 1:self.index + 2] not in ("]", ""):
                self.index += 1
                high_mask, high = self.class_item()
                if low is None or high is None or high < low:
                    self.fail("bad range")
                mask |= ((1 << (high + 1)) - 1) ^ ((1 << low) - 1)
            else:
                mask |= low_mask
        if negate:
            mask ^= ALL_BYTES
        if mask == 0:
            self.fail("empty class")
        return mask


def parse(text, first_group=0):
    parser = Parser(text, first_group)
    return parser.parse(), parser.groups


# ---------------------------------------------------------------
# Tagged position automaton
# ---------------------------------------------------------------

def open_tag(group):
    return 2 * group - 2


def close_tag(group):
    return 2 * group - 1


class Positions:
    """Glushkov automaton with the tags crossed on every edge.

    Position 0 is the start.  Edges are (source, target, tags), with tags
    a tuple in the order crossed.  finals maps an accepting position to
    the set of tag tuples crossed between it and the match end.
    """

    def __init__(self, tree):
        self.bytes = [0]
        self.edges = set()
        first, last, empty = self.walk(tree)
        if empty:
            raise PatternError("pattern matches the empty string")
        self.edges |= {(0, target, tags) for target, tags in first}
        self.finals = {}
        for position, tags in last:
            self.finals.setdefault(position, set()).add(tags)

    def walk(self, node):
        kind = node[0]

        if kind == "empty":
            return set(), set(), {()}

        if kind == "bytes":
            self.bytes.append(node[1])
            position = len(self.bytes) - 1
            return {(position, ())}, {(position, ())}, set()

        if kind == "group":
            group = node[1]
            first, last, empty = self.walk(node[2])
            opening = (open_tag(group),)
            closing = (close_tag(group),)
            return ({(p, opening + t) for p, t in first},
                    {(p, t + closing) for p, t in last},
                    {opening + t + closing for t in empty})

        if kind == "cat":
            first, last, empty = self.walk(node[1][0])
            for item in node[1][1:]:
                item_first, item_last, item_empty = self.walk(item)
                self.link(last, item_first)
                first = first | {(p, n + t) for n in empty for p, t in item_first}
                last = item_last | {(p, t + n) for p, t in last for n in item_empty}
                empty = {a + b for a in empty for b in item_empty}
            return first, last, empty

        if kind == "alt":
            first, last, empty = set(), set(), set()
            for branch in node[1]:
                branch_first, branch_last, branch_empty = self.walk(branch)
                first |= branch_first
                last |= branch_last
                empty |= branch_empty
            return first, last, empty

        first, last, empty = self.walk(node[1])
        if kind == "opt":
            return first, last, empty | {()}
        self.link(last, first)
        if kind == "star":
            return first, last, empty | {()}
        return first, last, empty

    def link(self, last, first):
        self.edges |= {(p, q, a + b) for p, a in last for q, b in first}

    def successors(self):
        table = {}
        for source, target, tags in self.edges:
            table.setdefault(source, set()).add((target, tags))
        return table

    def predecessors(self):
        table = {}
        for source, target, tags in self.edges:
            table.setdefault(target, set()).add(source)
        return table


def union(patterns):
    """Parse a pattern set as one alternation with groups numbered in order."""
    branches = []
    groups = 0
    for text in patterns:
        tree, groups = parse(text, groups)
        branches.append(tree)
    tree = branches[0] if len(branches) == 1 else ("alt", branches)
    return tree, groups
