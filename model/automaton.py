# ---------------------------------------------------------------
# automaton.py  Forward, anchored and reverse DFA construction
# ---------------------------------------------------------------
from collections import deque

import pattern


class CaptureError(ValueError):
    pass


class Dfa:
    """A DFA over byte classes with state 0 as its start.

    accept[s] is true when s accepts.  tag[s][c] is the tag slot written
    by the transition, or None.  final_tags[s] is the tuple of tags that
    fall at the match end when a match ends in s.
    """

    def __init__(self, next_state, accept, tag=None, final_tags=None):
        self.next = next_state
        self.accept = accept
        self.tag = tag
        self.final_tags = final_tags
        self.live = self.find_live()

    @property
    def count(self):
        return len(self.next)

    def find_live(self):
        live = {s for s in range(self.count) if self.accept[s]}
        changed = True
        while changed:
            changed = False
            for state, row in enumerate(self.next):
                if state not in live and any(target in live for target in row):
                    live.add(state)
                    changed = True
        return live

    def dead(self, state):
        return state not in self.live


# ---------------------------------------------------------------
# Subset construction
# ---------------------------------------------------------------

def explore(start, step, classes):
    """Breadth-first subset construction; step(set, class) gives (set, label)."""
    index = {start: 0}
    order = [start]
    rows = []
    labels = []
    queue = deque([start])
    while queue:
        subset = queue.popleft()
        row = []
        label_row = []
        for cls in range(classes):
            target, label = step(subset, cls)
            if target not in index:
                index[target] = len(order)
                order.append(target)
                queue.append(target)
            row.append(index[target])
            label_row.append(label)
        rows.append(row)
        labels.append(label_row)
    return order, rows, labels


def matches(positions, masks, position, cls):
    return positions.bytes[position] & masks[cls] != 0


def forward(positions, masks):
    """Unanchored forward DFA for .*R; the start position is always live."""
    successors = positions.successors()

    def step(subset, cls):
        target = set()
        for source in subset | {0}:
            for position, _ in successors.get(source, ()):
                if matches(positions, masks, position, cls):
                    target.add(position)
        return frozenset(target), None

    order, rows, _ = explore(frozenset(), step, len(masks))
    accept = [any(p in positions.finals for p in subset) for subset in order]
    return minimize(Dfa(rows, accept))


def anchored(positions, masks, groups):
    """Anchored forward DFA with one tag slot per transition at most."""
    if groups > pattern.MAX_GROUPS:
        raise CaptureError(f"{groups} groups need {2 * groups} tags, the entry has 8 tag slots")
    successors = positions.successors()

    def step(subset, cls):
        target = set()
        tag_lists = set()
        for source in subset:
            for position, tags in successors.get(source, ()):
                if matches(positions, masks, position, cls):
                    target.add(position)
                    tag_lists.add(tags)
        if len(tag_lists) > 1:
            raise CaptureError("a transition would write different tags on different paths")
        tags = next(iter(tag_lists), ())
        if len(tags) > 1:
            raise CaptureError("a transition would write more than one tag")
        return frozenset(target), (tags[0] if tags else None)

    order, rows, tag = explore(frozenset({0}), step, len(masks))

    accept = []
    final_tags = []
    for subset in order:
        endings = set()
        for position in subset:
            endings |= positions.finals.get(position, set())
        if len(endings) > 1:
            raise CaptureError("a match end leaves the group bounds ambiguous")
        accept.append(bool(endings))
        final_tags.append(next(iter(endings), ()))
    return minimize(Dfa(rows, accept, tag, final_tags))


def reverse(positions, masks):
    """DFA of the reversed pattern, anchored at the match end."""
    predecessors = positions.predecessors()
    predecessors[-1] = set(positions.finals)
    first = {target for source, target, _ in positions.edges if source == 0}

    def step(subset, cls):
        target = set()
        for position in subset:
            for source in predecessors.get(position, ()):
                if source != 0 and matches(positions, masks, source, cls):
                    target.add(source)
        return frozenset(target), None

    order, rows, _ = explore(frozenset({-1}), step, len(masks))
    accept = [bool(subset & first) for subset in order]
    return minimize(Dfa(rows, accept))


# ---------------------------------------------------------------
# Minimization
# ---------------------------------------------------------------

def minimize(dfa):
    """Moore refinement that keeps acceptance, tags and final tags apart."""
    classes = len(dfa.next[0])

    def label(state):
        final = dfa.final_tags[state] if dfa.final_tags else None
        return (dfa.accept[state], final)

    def output(state, cls):
        return dfa.tag[state][cls] if dfa.tag else None

    block = [label(s) for s in range(dfa.count)]
    while True:
        keys = [(block[s], tuple((output(s, c), block[dfa.next[s][c]]) for c in range(classes)))
                for s in range(dfa.count)]
        numbering = {}
        refined = [numbering.setdefault(key, len(numbering)) for key in keys]
        if len(numbering) == len(set(block)):
            block = refined
            break
        block = refined

    # Renumber blocks in breadth-first order from the start
    order = {block[0]: 0}
    representative = {block[0]: 0}
    queue = deque([0])
    while queue:
        state = queue.popleft()
        for cls in range(classes):
            target = dfa.next[state][cls]
            if block[target] not in order:
                order[block[target]] = len(order)
                representative[block[target]] = target
                queue.append(target)

    states = sorted(representative, key=order.get)
    next_state = [[order[block[dfa.next[representative[b]][c]]] for c in range(classes)]
                  for b in states]
    accept = [dfa.accept[representative[b]] for b in states]
    tag = None
    final_tags = None
    if dfa.tag:
        tag = [[dfa.tag[representative[b]][c] for c in range(classes)] for b in states]
        final_tags = [dfa.final_tags[representative[b]] for b in states]
    return Dfa(next_state, accept, tag, final_tags)
