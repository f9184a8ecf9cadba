# ---------------------------------------------------------------
# floorplan.py  Floorplan, pin, macro and scan targets
# ---------------------------------------------------------------

import argparse
import os
import re
from collections import Counter

import checklib
import netlist

STAGES = ("floorplan", "global", "detailed")


# ---------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------

def overlap(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > 1e-6 and
            min(first[3], second[3]) - max(first[1], second[1]) > 1e-6)


def inside(box, region, slack=1e-3):
    return (box[0] >= region[0] - slack and box[1] >= region[1] - slack and
            box[2] <= region[2] + slack and box[3] <= region[3] + slack)


def subtract(intervals, cut):
    result = []
    for low, high in intervals:
        if cut[1] <= low or cut[0] >= high:
            result.append((low, high))
            continue
        if cut[0] > low:
            result.append((low, cut[0]))
        if cut[1] < high:
            result.append((cut[1], high))
    return result


def open_row_length(region, rows, blocks):
    """Row length inside region that no hard blockage or macro covers."""
    total = 0.0
    for row in rows:
        if row[3] <= region[1] + 1e-6 or row[1] >= region[3] - 1e-6:
            continue
        intervals = [(max(row[0], region[0]), min(row[2], region[2]))]
        if intervals[0][1] - intervals[0][0] <= 1e-6:
            continue
        for block in blocks:
            if block[1] <= row[1] + 1e-6 and block[3] >= row[3] - 1e-6:
                intervals = subtract(intervals, (block[0], block[2]))
        total += sum(high - low for low, high in intervals)
    return total


def point_in_polygon(point, points):
    x, y = point
    result = False
    for index in range(len(points)):
        x1, y1 = points[index - 1]
        x2, y2 = points[index]
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            result = not result
    return result


def quarter_box(die, name):
    x_mid = (die[0] + die[2]) / 2
    y_mid = (die[1] + die[3]) / 2
    return {"northwest": (die[0], y_mid, x_mid, die[3]),
            "northeast": (x_mid, y_mid, die[2], die[3]),
            "southwest": (die[0], die[1], x_mid, y_mid),
            "southeast": (x_mid, die[1], die[2], y_mid)}[name]


def fmt(box):
    return f"({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f})"


# ---------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------

ASSIGNMENT = [re.compile(r"^\s*(?:export\s+)?MAX_ROUTING_LAYER\s*(?:\?=|:=|=)\s*(\S+)\s*(?:#.*)?$"),
              re.compile(r"^\s*set\s+(?:::env\()?MAX_ROUTING_LAYER\)?\s+(\S+)\s*(?:#.*)?$")]
LAYER_COMMAND = re.compile(r"^\s*set_routing_layers\b(.*)$")
LAYER_RANGE = re.compile(r"-(signal|clock)\s+(\w+)-(\w+)")


def flow_routing_layers(paths):
    """Top routing layers set by the flow, as (path, line, kind, layer)."""
    found = []
    for path in paths:
        with open(checklib.need_file(path)) as handle:
            for number, text in enumerate(handle, 1):
                text = text.split("#")[0] if path.endswith(".mk") else text
                if text.lstrip().startswith("#"):
                    continue
                if "MAX_ROUTING_LAYER" in text:
                    for pattern in ASSIGNMENT:
                        match = pattern.match(text)
                        if match:
                            found.append((path, number, "signal", match.group(1).strip("\"{}")))
                            break
                    else:
                        raise checklib.CheckError(f"{path}:{number}: unparsed line "
                                                  f"naming MAX_ROUTING_LAYER")
                match = LAYER_COMMAND.match(text)
                if match:
                    ranges = LAYER_RANGE.findall(match.group(1))
                    if not ranges:
                        raise checklib.CheckError(f"{path}:{number}: unparsed "
                                                  f"set_routing_layers")
                    for kind, _, top in ranges:
                        found.append((path, number, kind, top))
    return found


# ---------------------------------------------------------------
# Design view
# ---------------------------------------------------------------

class View:
    def __init__(self, block, targets):
        self.block = block
        self.die = checklib.box_um(block, block.getDieArea())
        self.core = checklib.box_um(block, block.getCoreArea())
        self.memories = targets["cells"]["memories"]
        self.macros = []
        self.cells = []
        self.partitions = []
        for inst in block.getInsts():
            master = inst.getMaster()
            name = master.getName()
            if checklib.matches_any(name, self.memories):
                self.macros.append(inst)
            elif master.isBlock():
                self.partitions.append(inst)
            elif not checklib.is_physical_only(name, master.getType()):
                self.cells.append(inst)
        self.rows = [checklib.box_um(block, row.getBBox()) for row in block.getRows()]
        self.hard_blockages = [checklib.box_um(block, blockage.getBBox())
                               for blockage in block.getBlockages()
                               if not blockage.isSoft()]

    def box(self, inst):
        return checklib.box_um(self.block, inst.getBBox())

    def placed(self, inst):
        return inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER")

    def pin_side(self, inst):
        """Side of a placed macro that holds its signal pins."""
        xs = []
        ys = []
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            box = checklib.box_um(self.block, iterm.getBBox())
            xs.append((box[0] + box[2]) / 2)
            ys.append((box[1] + box[3]) / 2)
        if not xs:
            return None
        box = self.box(inst)
        middle_x = sum(xs) / len(xs) - (box[0] + box[2]) / 2
        middle_y = sum(ys) / len(ys) - (box[1] + box[3]) / 2
        if abs(middle_x) / (box[2] - box[0]) >= abs(middle_y) / (box[3] - box[1]):
            return "east" if middle_x > 0 else "west"
        return "north" if middle_y > 0 else "south"


# ---------------------------------------------------------------
# Items
# ---------------------------------------------------------------

def check_outline(report, view, level, settings, args):
    width = view.die[2] - view.die[0]
    height = view.die[3] - view.die[1]
    report.info("outline", f"die {width:.2f} x {height:.2f} um, core {fmt(view.core)}")
    if "aspect_ratio_max" in settings:
        ratio = max(width, height) / min(width, height)
        report.item(ratio <= settings["aspect_ratio_max"], "aspect_ratio",
                    f"{ratio:.2f}:1 (max {settings['aspect_ratio_max']:.1f}:1)")

    if "utilization_pct" in settings:
        if not args.synth:
            report.fail("utilization", "needs the synthesized netlist (--synth)")
            return
        modules = netlist.read_files([args.synth])
        roots = netlist.roots(modules)
        if level not in roots:
            raise checklib.CheckError(f"{args.synth} has no top module {level}")
        counts = {}

        def expand(module, number):
            for master, _, _ in module.instances:
                if master in modules:
                    expand(modules[master], number)
                else:
                    counts[master] = counts.get(master, 0) + number

        expand(modules[level], 1)
        db = view.block.getDataBase()
        cell_area = 0.0
        for master, number in counts.items():
            if checklib.matches_any(master, view.memories):
                continue
            found = db.findMaster(master)
            if found is None:
                raise checklib.CheckError(f"{args.synth}: master {master} is "
                                          f"not in the database's libraries")
            cell_area += number * found.getWidth() * found.getHeight() / \
                view.block.getDbUnitsPerMicron() ** 2
        macro_area = sum((box[2] - box[0]) * (box[3] - box[1])
                         for box in map(view.box, view.macros))
        core_area = (view.core[2] - view.core[0]) * (view.core[3] - view.core[1])
        utilization = 100.0 * (cell_area + macro_area) / core_area
        target = settings["utilization_pct"]
        tolerance = settings["utilization_tolerance_pct"]
        report.item(abs(utilization - target) <= tolerance, "utilization",
                    f"{utilization:.1f}% = ({cell_area:,.0f} cells + "
                    f"{macro_area:,.0f} macros) / {core_area:,.0f} um2 core "
                    f"(target {target:.0f} +/- {tolerance:.0f}%)")


def pin_on_side(box, die, side, tolerance):
    return {"west": box[0] <= die[0] + tolerance,
            "east": box[2] >= die[2] - tolerance,
            "south": box[1] <= die[1] + tolerance,
            "north": box[3] >= die[3] - tolerance}[side]


def check_pins(report, view, settings):
    rules = settings["pin_sides"]
    tolerance = settings["pin_edge_tolerance_um"]
    notch = notch_box(view, settings)
    wrong = {}
    counts = {}
    for bterm in view.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        rule = next((rules[pattern] for pattern in rules
                     if checklib.glob_any(name, [pattern])), None)
        if rule is None:
            wrong.setdefault("no rule", []).append(name)
            continue
        side, _, limit = rule.partition(" ")
        boxes = [checklib.box_um(view.block, box)
                 for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        counts[rule] = counts.get(rule, 0) + 1
        if not boxes:
            wrong.setdefault("not placed", []).append(name)
            continue
        for box in boxes:
            good = pin_on_side(box, view.die, side, tolerance)
            if limit == "below_notch":
                good = good and notch is not None and box[3] <= notch[1] + 1e-6
            if not good:
                wrong.setdefault(rule, []).append(name)
                break
    for rule, number in sorted(counts.items()):
        bad = wrong.get(rule, [])
        report.item(not bad, f"pins {rule.replace('_', ' ')}",
                    f"{number - len(bad)} of {number} pins"
                    + (f", wrong: {', '.join(bad[:6])}" if bad else ""))
    for reason in ("no rule", "not placed"):
        if reason in wrong:
            report.fail(f"pins {reason}",
                        f"{len(wrong[reason])}: {', '.join(wrong[reason][:6])}")
    if not counts:
        report.fail("pins", "no signal pins found")


def notch_box(view, settings):
    if "notch" not in settings:
        return None
    return quarter_box(view.die, settings["notch"])


def check_macros(report, view, settings):
    for inst in view.macros + view.partitions:
        if not view.placed(inst):
            report.fail("macro placed", f"{inst.getName()} is not placed")
    tolerance = settings.get("macro_edge_tolerance_um", 0.0)
    found = {}
    for role, rule in settings.get("macros", {}).items():
        matches = [inst for inst in view.macros + view.partitions
                   if re.search(rule["name"], inst.getName())]
        if len(matches) != 1:
            report.fail(f"macro {role}", f"pattern {rule['name']} matches "
                                         f"{len(matches)} instances")
            continue
        inst = matches[0]
        found[role] = inst
        box = view.box(inst)
        notes = []
        good = True
        if "orient" in rule:
            ok = inst.getOrient() == rule["orient"]
            notes.append(inst.getOrient() if ok else
                         f"{inst.getOrient()} (target {rule['orient']})")
            good &= ok
        if "pins" in rule:
            side = view.pin_side(inst)
            ok = side == rule["pins"]
            notes.append(f"pins face {side}")
            good &= ok
        if "edge" in rule:
            gap = (box[0] - view.core[0] if rule["edge"] == "west"
                   else view.core[2] - box[2])
            ok = -1e-3 <= gap <= tolerance
            notes.append(f"{gap:.2f} um from the {rule['edge']} core edge")
            good &= ok
        if "half" in rule:
            middle = (view.core[1] + view.core[3]) / 2
            ok = box[1] >= middle - 1e-3 if rule["half"] == "upper" else box[3] <= middle + 1e-3
            notes.append(f"{rule['half']} half" if ok else f"not in the {rule['half']} half")
            good &= ok
        if "quarter" in rule:
            ok = inside(box, quarter_box(view.die, rule["quarter"]))
            notes.append(f"{rule['quarter']} quarter" if ok
                         else f"not inside the {rule['quarter']} quarter")
            good &= ok
        if "east_of" in rule:
            reference = found.get(rule["east_of"])
            if reference is None:
                ok = False
                notes.append(f"{rule['east_of']} not found")
            else:
                channel = box[0] - view.box(reference)[2]
                low, high = rule["channel_um"]
                ok = low <= channel <= high
                notes.append(f"{channel:.2f} um east of {rule['east_of']} "
                             f"(range {low:g} to {high:g})")
            good &= ok
        report.item(good, f"macro {role}", f"{inst.getName()} at {fmt(box)}, "
                                          + ", ".join(notes))


def check_channels(report, view, settings):
    if "channel_max_um" not in settings:
        return
    limit = settings["channel_max_um"]
    boxes = sorted((inst.getName(), view.box(inst)) for inst in view.partitions)
    if len(boxes) < 2:
        report.fail("channels", f"{len(boxes)} partition instances found")
        return
    pairs = 0
    for index, (first_name, first) in enumerate(boxes):
        for second_name, second in boxes[index + 1:]:
            if overlap(first, second):
                report.fail(f"channel {first_name} {second_name}", "boxes overlap")
                continue
            x_overlap = min(first[2], second[2]) - max(first[0], second[0])
            y_overlap = min(first[3], second[3]) - max(first[1], second[1])
            if y_overlap > 1e-6:
                gap = max(first[0], second[0]) - min(first[2], second[2])
                between = (min(first[2], second[2]), max(first[1], second[1]),
                           max(first[0], second[0]), min(first[3], second[3]))
            elif x_overlap > 1e-6:
                gap = max(first[1], second[1]) - min(first[3], second[3])
                between = (max(first[0], second[0]), min(first[3], second[3]),
                           min(first[2], second[2]), max(first[1], second[1]))
            else:
                continue
            if any(overlap(between, other) for name, other in boxes
                   if name not in (first_name, second_name)):
                continue
            pairs += 1
            report.item(gap <= limit, f"channel {first_name} {second_name}",
                        f"{gap:.2f} um (max {limit:g})")
    if pairs == 0:
        report.fail("channels", "no two partitions face each other")


def check_keepouts(report, view, settings, stage):
    halo = settings["macro_halo_um"]
    blocks = view.hard_blockages + [view.box(inst) for inst in view.macros + view.partitions]
    # Global placement leaves cells off the rows, so cells are held to the
    # halos only once they are legalized.
    placed_cells = [view.box(inst) for inst in view.cells if view.placed(inst)] \
        if stage == "detailed" else []
    for inst in view.macros:
        box = view.box(inst)
        own_halo = inst.getHalo()
        strips = {"west": (box[0] - halo, box[1], box[0], box[3]),
                  "east": (box[2], box[1], box[2] + halo, box[3]),
                  "south": (box[0], box[1] - halo, box[2], box[1]),
                  "north": (box[0], box[3], box[2], box[3] + halo)}
        open_sides = []
        for side, strip in strips.items():
            strip = (max(strip[0], view.core[0]), max(strip[1], view.core[1]),
                     min(strip[2], view.core[2]), min(strip[3], view.core[3]))
            if strip[2] - strip[0] <= 1e-6 or strip[3] - strip[1] <= 1e-6:
                continue
            others = [block for block in blocks if block != box]
            length = open_row_length(strip, view.rows, others)
            intruders = sum(1 for cell in placed_cells if overlap(cell, strip))
            if own_halo is not None and length > 0:
                length = 0.0
            if length > 1e-6 or intruders:
                open_sides.append(f"{side} ({length:.1f} um of open row, "
                                  f"{intruders} cells)")
        cells_note = "" if stage == "detailed" else ", cells not judged before the detailed stage"
        report.item(not open_sides, f"keepout {inst.getName()}",
                    f"{halo:g} um halo" + (f" open on {', '.join(open_sides)}"
                                           if open_sides else " clear on every side")
                    + cells_note)

    notch = notch_box(view, settings)
    if notch is None:
        return
    polygon = view.block.getDieAreaPolygon()
    scale = view.block.getDbUnitsPerMicron()
    points = [(point.getX() / scale, point.getY() / scale)
              for point in polygon.getPoints()]
    outside_die = not point_in_polygon(((notch[0] + notch[2]) / 2,
                                        (notch[1] + notch[3]) / 2), points)
    length = open_row_length(notch, view.rows, view.hard_blockages)
    report.item(length <= 1e-6, "notch rows",
                f"{length:.1f} um of open row in the notch {fmt(notch)}")
    obstructed = set()
    for obstruction in view.block.getObstructions():
        box = obstruction.getBBox()
        layer = box.getTechLayer()
        if layer is not None and inside(notch, checklib.box_um(view.block, box)):
            obstructed.add(layer.getName())
    layers = [layer.getName() for layer in view.block.getTech().getLayers()
              if layer.getType() == "ROUTING" and re.match(r"M\d+$", layer.getName())]
    missing = [layer for layer in layers if layer not in obstructed]
    report.item(outside_die or not missing, "notch routing",
                "outside the die" if outside_die else
                (f"obstructed on {len(layers) - len(missing)} of {len(layers)} "
                 f"layers" + (f", open on {', '.join(missing)}" if missing else "")))
    inside_notch = [inst.getName() for inst in view.macros + view.partitions + view.cells
                    if view.placed(inst) and overlap(view.box(inst), notch)]
    report.item(not inside_notch, "notch empty",
                f"{len(inside_notch)} instances in the notch"
                + (f": {', '.join(inside_notch[:6])}" if inside_notch else ""))


def check_layers(report, view, settings, args):
    target = settings["max_routing_layer"]
    order = [layer.getName() for layer in view.block.getTech().getLayers()
             if layer.getType() == "ROUTING"]
    found = flow_routing_layers(args.config)
    if not any(kind == "signal" for _, _, kind, _ in found):
        report.fail("routing layer", "no MAX_ROUTING_LAYER or set_routing_layers "
                                     "-signal in " + ", ".join(args.config))
    for path, number, kind, layer in found:
        if layer not in order:
            report.fail("routing layer", f"{path}:{number}: unknown layer {layer}")
            continue
        good = layer == target if kind == "signal" else \
            order.index(layer) <= order.index(target)
        report.item(good, f"routing layer {kind}",
                    f"{layer} at {os.path.relpath(path)}:{number} (target {target})")


def check_chains(report, view, settings, targets, level):
    scan = targets["scan"]
    partitions = {inst.getMaster().getName(): None for inst in view.partitions}
    graph = checklib.graph_from_block(view.block)
    chains, problems, owner = checklib.trace_chains(
        graph, scan["in_port"], scan["out_port"], partitions)
    for problem in problems:
        report.fail("chain trace", problem)
    report.item(len(chains) == settings["scan_chains"], "chain count",
                f"{len(chains)} (target {settings['scan_chains']})")
    for chain in chains:
        if chain.end is None:
            continue
        end_index = checklib.port_index(chain.end, scan["out_port"])
        via = f", through {len(chain.partitions)} partition chains" if chain.partitions else ""
        report.item(end_index == chain.index, f"chain {chain.index}",
                    f"{chain.start} to {chain.end}, {len(chain.flops):,} flops{via}, "
                    f"{len(chain.lockups)} lockup latches")

    flops = [name for name, (master, _) in graph.instances.items()
             if checklib.FLOP.match(master)]
    kept_off = [name for name in flops
                if checklib.matches_any(name.replace("\\", ""), scan["off_chain"])]
    on_chain_wrongly = sorted(name for name in kept_off if name in owner)
    report.item(not on_chain_wrongly, "flops kept off the chains",
                f"{len(kept_off)} by the off_chain patterns"
                + (f", but on a chain: {', '.join(on_chain_wrongly[:6])}" if on_chain_wrongly else ""))
    all_flops = flops
    flops = [name for name in flops if name not in kept_off]
    unscanned = sorted(name for name in flops if name not in owner)
    masters = Counter(graph.instances[name][0] for name in unscanned)
    report.item(not unscanned, "flops on chains",
                f"{len(flops) - len(unscanned):,} of {len(flops):,}"
                + (f", missing {len(unscanned)} ("
                   + ", ".join(f"{number} {master}" for master, number in masters.items())
                   + f"): {', '.join(unscanned[:6])}" if unscanned else ""))
    loose = []
    total = 0
    for inst in view.partitions:
        for iterm in inst.getITerms():
            name = iterm.getMTerm().getName()
            if checklib.port_index(name, scan["in_port"]) is None:
                continue
            total += 1
            if f"{inst.getName()}/{name}" not in owner:
                loose.append(f"{inst.getName()} {name}")
    if total:
        report.item(not loose, "partition chains",
                    f"{total - len(loose)} of {total} on a chain"
                    + (f", loose: {', '.join(loose[:6])}" if loose else ""))

    first_stages = [name for name in all_flops
                    if checklib.matches_any(name.replace("\\", ""), scan["sync_first_stage"])]
    minimum = settings.get("synchronizers_min", 0)
    report.item(len(first_stages) >= minimum, "synchronizers",
                f"{len(first_stages)} first stages found (at least {minimum})")
    ends = [chain.stages[-1][1] for chain in chains
            if chain.stages and chain.stages[-1][0] == "flop"]
    bad_ends = [name for name in ends if name in first_stages]
    report.item(not bad_ends, "chain ends",
                "no chain ends on a synchronizer first stage" if not bad_ends
                else f"ends on {', '.join(bad_ends)}")


# ---------------------------------------------------------------
# Main
# ---------------------------------------------------------------

def main(report, argv):
    parser = argparse.ArgumentParser(prog="floorplan")
    parser.add_argument("database", help=".odb, or .def with --lef")
    parser.add_argument("--stage", choices=STAGES, required=True)
    parser.add_argument("--config", nargs="+", required=True,
                        help="flow settings files that set MAX_ROUTING_LAYER")
    parser.add_argument("--synth", help="synthesized netlist (partition)")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--targets")
    args = parser.parse_args(argv)

    targets = checklib.load_targets(args.targets)
    if args.database.endswith(".def"):
        _, block = checklib.read_def(args.database, checklib.kit_lefs(args.lef))
    else:
        _, block = checklib.read_db(args.database)
    level = block.getName()
    settings = checklib.level_targets(targets, level)
    report.info("design", f"{level} from {args.database}, {args.stage} stage")
    view = View(block, targets)

    if args.stage != "floorplan":
        unplaced = sum(1 for inst in view.cells if not view.placed(inst))
        report.item(unplaced == 0, "cells placed",
                    f"{len(view.cells) - unplaced:,} of {len(view.cells):,}")

    check_outline(report, view, level, settings, args)
    check_channels(report, view, settings)
    check_pins(report, view, settings)
    check_macros(report, view, settings)
    check_keepouts(report, view, settings, args.stage)
    check_layers(report, view, settings, args)
    if args.stage == "floorplan":
        report.info("chains", "judged from the global stage on")
    else:
        check_chains(report, view, settings, targets, level)


if __name__ == "__main__":
    checklib.run("floorplan", main)
