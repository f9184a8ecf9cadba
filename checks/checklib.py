# ---------------------------------------------------------------
# checklib.py  Shared reporting, cell classes and chain tracing
# ---------------------------------------------------------------

import fnmatch
import os
import re
import sys
import tomllib
from collections import Counter

import netlist

CHECKS_DIR = os.path.dirname(os.path.abspath(__file__))
TARGETS = os.path.join(CHECKS_DIR, "targets.toml")


# ---------------------------------------------------------------
# Report
# ---------------------------------------------------------------

class CheckError(Exception):
    pass


class Report:
    def __init__(self, name):
        self.name = name
        self.failed = False

    def line(self, status, label, text):
        print(f"{status:<5} {label:<34} {text}", flush=True)

    def item(self, passed, label, text):
        self.line("PASS" if passed else "FAIL", label, text)
        if not passed:
            self.failed = True
        return passed

    def fail(self, label, text):
        return self.item(False, label, text)

    def info(self, label, text):
        self.line("INFO", label, text)

    def finish(self):
        verdict = "FAIL" if self.failed else "PASS"
        print(f"CHECK {self.name} {verdict}", flush=True)
        return 1 if self.failed else 0


def run(name, main, verdict=None):
    report = Report(name)
    try:
        main(report, sys.argv[1:])
    except SystemExit as leave:
        if leave.code not in (0, None):
            report.fail("usage", f"bad arguments (exit {leave.code})")
    except Exception as error:
        report.fail("error", f"{type(error).__name__}: {error}")
    if verdict:
        print(f"{verdict} {'FAIL' if report.failed else 'PASS'}", flush=True)
    sys.exit(report.finish())


def need_file(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing input {path}")
    return path


def load_targets(path=None):
    with open(need_file(path or TARGETS), "rb") as handle:
        return tomllib.load(handle)


def level_targets(targets, level):
    if level not in targets:
        raise CheckError(f"no targets for level {level}")
    return targets[level]


# ---------------------------------------------------------------
# Cell classes
# ---------------------------------------------------------------

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE",
                  "ENDCAP_POST", "CORE_ANTENNACELL", "COVER"}
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
FLOP = re.compile(r"^(DFF|SDF)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^(DLL|DHL)x")


def cell_vt(master):
    match = VT_SUFFIX.search(master)
    return match.group(1) if match else None


def is_physical_only(master, master_type=None):
    return bool(PHYSICAL_ONLY.match(master)) or master_type in PHYSICAL_TYPES


def matches_any(name, patterns):
    return any(re.search(pattern, name) for pattern in patterns)


def glob_any(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# ---------------------------------------------------------------
# Databases
# ---------------------------------------------------------------

def read_db(path):
    import odb
    need_file(path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"{path} holds no block")
    return db, chip.getBlock()


def read_def(def_path, lef_paths):
    import odb
    db = odb.dbDatabase.create()
    for path in lef_paths:
        odb.read_lef(db, need_file(path))
    chip = odb.read_def(db.getTech(), need_file(def_path))
    if chip is None:
        raise CheckError(f"{def_path} could not be read")
    return db, chip.getBlock()


def kit_lefs(extra=()):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                            "platforms", "asap7", "lef")
    names = ["asap7_tech_1x_201209.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram_256x64.lef", "fakeram_256x128.lef",
             "fakeram7_256x256.lef", "fakeram7_128x64.lef"]
    return [os.path.join(platform, name) for name in names] + list(extra)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    scale = block.getDbUnitsPerMicron()
    return (box.xMin() / scale, box.yMin() / scale,
            box.xMax() / scale, box.yMax() / scale)


# ---------------------------------------------------------------
# Levels for cell counts
# ---------------------------------------------------------------

class Level:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.cells = Counter()        # std cell master -> count
        self.physical = Counter()     # fill, tap, decap
        self.memories = Counter()
        self.children = Counter()     # hardened child level -> count


def levels_from_db(path, memory_patterns):
    _, block = read_db(path)
    level = Level(block.getName(), path)
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if is_physical_only(name, master.getType()):
            level.physical[name] += 1
        elif cell_vt(name):
            level.cells[name] += 1
        elif matches_any(name, memory_patterns):
            level.memories[name] += 1
        elif master.isBlock():
            level.children[name] += 1
        else:
            raise CheckError(f"{path}: instance {inst.getName()} of unknown "
                             f"master {name}")
    return [level]


def levels_from_verilog(path, memory_patterns):
    modules = netlist.read_files([path])
    result = []
    for root in netlist.roots(modules):
        level = Level(root, path)

        def expand(module, count):
            for master, name, _ in module.instances:
                if is_physical_only(master):
                    level.physical[master] += count
                elif cell_vt(master):
                    level.cells[master] += count
                elif matches_any(master, memory_patterns):
                    level.memories[master] += count
                elif master in modules:
                    expand(modules[master], count)
                else:
                    level.children[master] += count

        expand(modules[root], 1)
        result.append(level)
    return result


def levels_from_file(path, memory_patterns):
    need_file(path)
    if path.endswith(".odb"):
        return levels_from_db(path, memory_patterns)
    if path.endswith((".v", ".sv")):
        return levels_from_verilog(path, memory_patterns)
    raise CheckError(f"{path}: expected a .odb or .v file")


def read_levels(paths, memory_patterns):
    levels = {}
    for path in paths:
        for level in levels_from_file(path, memory_patterns):
            if level.name in levels:
                raise CheckError(f"level {level.name} is given twice "
                                 f"({levels[level.name].path}, {path})")
            levels[level.name] = level
    return levels


def whole_block(levels):
    """Cells of the root level with every child level expanded."""
    used = {child for level in levels.values() for child in level.children}
    tops = [name for name in levels if name not in used]
    if len(tops) != 1:
        raise CheckError(f"expected one top level, found {', '.join(tops)}")
    total = Counter()
    missing = set()

    def expand(name, count, trail):
        if name in trail:
            raise CheckError(f"level {name} contains itself")
        level = levels[name]
        for master, number in level.cells.items():
            total[master] += number * count
        for child, number in level.children.items():
            if child in levels:
                expand(child, count * number, trail + [name])
            else:
                missing.add(child)

    expand(tops[0], 1, [])
    return tops[0], total, sorted(missing)


# ---------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------

class Graph:
    def __init__(self):
        self.ports = {}        # bit -> (direction, net)
        self.instances = {}    # name -> (master, {pin: net})
        self.loads = {}        # net -> [(instance, pin)]

    def index(self):
        self.loads = {}
        for name, (_, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is not None:
                    self.loads.setdefault(net, []).append((name, pin))
        self.output_ports = {}
        for bit, (direction, net) in self.ports.items():
            if direction == "output" and net is not None:
                self.output_ports.setdefault(net, []).append(bit)


def graph_from_flat(flat):
    graph = Graph()
    graph.ports = dict(flat.ports)
    graph.instances = dict(flat.instances)
    graph.index()
    return graph


def graph_from_block(block):
    graph = Graph()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = bterm.getNet()
        graph.ports[bterm.getName()] = (bterm.getIoType().lower(),
                                        net.getName() if net else None)
    for inst in block.getInsts():
        pins = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            pins[iterm.getMTerm().getName()] = net.getName()
        graph.instances[inst.getName()] = (inst.getMaster().getName(), pins)
    graph.index()
    return graph


class Chain:
    def __init__(self, index, start):
        self.index = index
        self.start = start
        self.end = None
        self.flops = []          # scan flops in shift order
        self.stages = []         # ("flop", name) or ("partition", name, index)
        self.partitions = []     # (instance, chain index) passed through
        self.lockups = []
        self.inversions = 0
        self.length = 0          # flops, partition chains included when known


BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")


def port_index(bit, base):
    match = BUS_BIT.match(bit)
    if match and match.group(1) == base:
        return int(match.group(2))
    if bit == base:
        return 0
    return None


def next_stage(graph, net, partitions, scan_out):
    """Follow buffers, inverters and lockup latches to the next stage."""
    found = []
    seen = {net}
    queue = [(net, 0, [])]
    while queue:
        current, inversions, lockups = queue.pop()
        for bit in graph.output_ports.get(current, []):
            if port_index(bit, scan_out) is not None:
                found.append(("port", bit, None, inversions, lockups))
        for name, pin in graph.loads.get(current, []):
            master, pins = graph.instances[name]
            following = None
            if SCAN_FLOP.match(master):
                if pin == "SI":
                    found.append(("flop", name, None, inversions, lockups))
                continue
            if master in partitions:
                index = port_index(pin, "scan_in")
                if index is not None:
                    found.append(("partition", name, index, inversions, lockups))
                continue
            if pin == "A" and BUFFER.match(master):
                following = (pins.get("Y"), inversions, lockups)
            elif pin == "A" and INVERTER.match(master):
                following = (pins.get("Y"), inversions + 1, lockups)
            elif pin == "D" and LATCH.match(master):
                following = (pins.get("Q"), inversions, lockups + [name])
            if following and following[0] is not None and following[0] not in seen:
                seen.add(following[0])
                queue.append(following)
    return found


def trace_chains(graph, scan_in="scan_in", scan_out="scan_out",
                 partitions=None):
    """Chains from each scan input port; partitions maps a master to
    {chain index: (length, inversions)} or to None when unknown."""
    partitions = partitions or {}
    starts = sorted(((port_index(bit, scan_in), bit)
                     for bit, (direction, _) in graph.ports.items()
                     if direction == "input" and port_index(bit, scan_in) is not None))
    chains = []
    problems = []
    owner = {}
    for index, bit in starts:
        chain = Chain(index, bit)
        net = graph.ports[bit][1]
        while True:
            if net is None:
                problems.append(f"chain {index} is open after {chain_tail(chain)}")
                break
            found = next_stage(graph, net, partitions, scan_out)
            if len(found) != 1:
                if not found:
                    problems.append(f"chain {index} is open after {chain_tail(chain)}")
                else:
                    names = ", ".join(f"{item[1]}" for item in found[:4])
                    problems.append(f"chain {index} forks after "
                                    f"{chain_tail(chain)} into {names}")
                break
            kind, name, sub_index, inversions, lockups = found[0]
            chain.inversions += inversions
            chain.lockups += lockups
            if kind == "port":
                chain.end = name
                break
            key = name if kind == "flop" else f"{name}/scan_in[{sub_index}]"
            if key in owner:
                problems.append(f"chain {index} meets {key} a second time "
                                f"(first on chain {owner[key]})")
                break
            owner[key] = index
            if kind == "flop":
                chain.stages.append(("flop", name))
                chain.flops.append(name)
                chain.length += 1
                chain.inversions += 1
                net = graph.instances[name][1].get("QN")
                continue
            master = graph.instances[name][0]
            chain.partitions.append((name, sub_index))
            chain.stages.append(("partition", name, sub_index))
            known = partitions[master]
            if known is not None:
                if sub_index not in known:
                    problems.append(f"chain {index} enters {name} on "
                                    f"scan_in[{sub_index}], which has no chain")
                    break
                length, parity = known[sub_index]
                chain.length += length
                chain.inversions += parity
            net = graph.instances[name][1].get(f"scan_out[{sub_index}]")
        chains.append(chain)
    return chains, problems, owner


def chain_tail(chain):
    if chain.flops:
        return chain.flops[-1]
    return chain.start
