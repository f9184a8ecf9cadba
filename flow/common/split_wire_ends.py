#!/usr/bin/env python3
# ---------------------------------------------------------------
# split_wire_ends.py  DEF copy for KLayout with wire end segments apart
# ---------------------------------------------------------------
# Usage: split_wire_ends.py IN.def OUT.def LEF...

import re
import sys

ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
EXTENDED_POINT = re.compile(r"\(\s*\S+\s+\S+\s+\d+\s*\)")


def fail(message):
    sys.exit(f"split_wire_ends: {message}")


# ===============================================================
# Via layers from the LEF and the DEF
# ===============================================================
def lef_tokens(path):
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            yield from line.split()


def read_lef(path, routing, vias):
    tokens = lef_tokens(path)
    for token in tokens:
        if token in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            name = token
        elif token in ("LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE"):
            name = next(tokens)
        elif token == "BEGINEXT":
            for token in tokens:
                if token == "ENDEXT":
                    break
            continue
        elif token == "END":
            next(tokens, None)
            continue
        else:
            for token in tokens:
                if token == ";":
                    break
            continue

        # Block body up to END name
        body = []
        previous = None
        for item in tokens:
            if previous == "END" and item == name:
                break
            body.append(item)
            previous = item
        else:
            fail(f"{path}: no END {name}")

        if token == "LAYER" and "TYPE" in body:
            if body[body.index("TYPE") + 1] == "ROUTING":
                routing.add(name)
        elif token == "VIA":
            vias[name] = {body[i + 1] for i, item in enumerate(body[:-1]) if item == "LAYER"}


def read_def_via(statement, vias):
    tokens = statement.split()
    name = tokens[1]
    layers = set()
    for i, token in enumerate(tokens[:-1]):
        if tokens[i - 1] == "+" and token in ("RECT", "POLYGON"):
            layers.add(tokens[i + 1])
        elif tokens[i - 1] == "+" and token == "LAYERS":
            layers.update(tokens[i + 1:i + 4])
    vias[name] = layers


# ===============================================================
# Routing of one net
# ===============================================================
class Statement:
    def __init__(self, layer, options):
        self.layer = layer
        self.options = options
        self.items = []


# A point item keeps the text offset after its closing parenthesis
def parse_routing(tokens, start):
    statements = []
    words = [word for word, _ in tokens]
    i = start + 1
    while True:
        if i >= len(words) or words[i] in ("+", ";"):
            return statements, i
        if words[i] == "NEW" or i == start + 1:
            if words[i] == "NEW":
                i += 1
            statement = Statement(words[i], [])
            i += 1
            while i < len(words) and words[i] in ("TAPER", "TAPERRULE", "STYLE"):
                length = 1 if words[i] == "TAPER" else 2
                statement.options += words[i:i + length]
                i += length
            statements.append(statement)
            continue

        word = words[i]
        if word == "(":
            end = words.index(")", i)
            values = words[i + 1:end]
            if len(values) not in (2, 3):
                fail(f"point {' '.join(words[i:end + 1])}")
            statement.items.append(("point", values, tokens[end][1]))
            i = end + 1
        elif word in ("RECT", "VIRTUAL"):
            end = words.index(")", i)
            statement.items.append((word.lower(), words[i:end + 1], None))
            i = end + 1
        elif word == "MASK":
            statement.items.append(("mask", words[i:i + 2], None))
            i += 2
        else:
            via = [word]
            i += 1
            if i < len(words) and words[i] in ORIENTS:
                via.append(words[i])
                i += 1
            statement.items.append(("via", via, None))


# KLayout joins a run with its first or last segment when that segment
# is shorter than half the wire width and has an extension of its own,
# such as the router's ( x y 0 ) ends. The joined path keeps only the
# outer extensions and loses the overhang that OpenDB draws at the inner
# point. Every end segment with its own extension is therefore cut off
# into a NEW statement, which KLayout reads as a path of its own.
def split_points(statement, vias, routing):
    cuts = {}
    layer = statement.layer
    x = y = None
    run = []

    def close_run():
        # Repeated coordinates only carry an extension
        points = []
        for index, px, py, ext in run:
            if points and (px, py) == points[-1][1:3]:
                points[-1] = (index, px, py, ext if ext is not None else points[-1][3])
            else:
                points.append((index, px, py, ext))
        if len(points) < 3:
            return
        if points[0][3] is not None:
            cuts[points[1][0]] = layer
        if points[-1][3] is not None:
            cuts[points[-2][0]] = layer

    for index, (kind, values, _) in enumerate(statement.items):
        if kind == "point":
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            if x is None or y is None:
                fail(f"relative point {values} at the start of a statement")
            ext = int(values[2]) if len(values) == 3 else None
            run.append((index, x, y, ext))
        elif kind == "via":
            close_run()
            metals = vias.get(values[0], set()) & routing
            if layer not in metals or len(metals) != 2:
                fail(f"via {values[0]} has no routing layer pair with {layer}")
            layer = (metals - {layer}).pop()
            run = [(index, x, y, None)]
        elif kind != "mask":
            close_run()
            run = []
    close_run()
    return {index: (run_point(statement, index), layer) for index, layer in cuts.items()}


def run_point(statement, index):
    x = y = None
    for kind, values, _ in statement.items[:index + 1]:
        if kind == "point":
            x = x if values[0] == "*" else values[0]
            y = y if values[1] == "*" else values[1]
    return [x, y] + statement.items[index][1][2:]


# A cut only inserts text, so every coordinate stays as written
def rewrite_net(text, vias, routing):
    tokens = [(match.group(), match.end()) for match in re.finditer(r"\S+", text)]
    inserts = []
    i = 0
    while i < len(tokens) - 1:
        if tokens[i][0] != "+" or tokens[i + 1][0] not in ROUTING_KEYWORDS:
            i += 1
            continue
        statements, i = parse_routing(tokens, i + 1)
        for statement in statements:
            cuts = split_points(statement, vias, routing)
            if cuts and any(item[0] == "mask" for item in statement.items):
                fail("a wire with MASK would be split")
            for index, (point, layer) in cuts.items():
                words = ["NEW", layer] + statement.options + ["("] + point + [")"]
                inserts.append((statement.items[index][2], "\n      " + " ".join(words)))

    for offset, addition in sorted(inserts, reverse=True):
        text = text[:offset] + addition + text[offset:]
    return text, len(inserts)


# ===============================================================
# Main
# ===============================================================
if len(sys.argv) < 4:
    fail("usage: split_wire_ends.py IN.def OUT.def LEF...")
in_path, out_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]

routing = set()
vias = {}
for path in lef_paths:
    read_lef(path, routing, vias)
if not routing:
    fail("no routing layer in the LEF files")

section = None
declared = None
nets = 0
changed_nets = 0
segments = 0
statement = []
with open(in_path) as source, open(out_path, "w") as target:
    for line in source:
        words = line.split()
        if section is None:
            if words[:1] == ["VIAS"]:
                section = "VIAS"
            elif words[:1] == ["NETS"]:
                section = "NETS"
                declared = int(words[1])
            target.write(line)
            continue
        if words[:2] == ["END", section]:
            if statement:
                fail(f"unfinished statement before END {section}")
            section = None
            target.write(line)
            continue

        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = "".join(statement)
        statement = []
        if section == "VIAS":
            read_def_via(text, vias)
            target.write(text)
            continue

        nets += 1
        if not EXTENDED_POINT.search(text):
            target.write(text)
            continue
        text, count = rewrite_net(text, vias, routing)
        target.write(text)
        if count:
            changed_nets += 1
            segments += count

if declared is None:
    fail(f"{in_path} has no NETS section")
if nets != declared:
    fail(f"read {nets} nets, the NETS section declares {declared}")
print(f"split_wire_ends: {segments} wire end segments in {changed_nets} of {nets} nets written apart")
