# ---------------------------------------------------------------
# scan_shift.py  Scan shift simulation through every chain
# ---------------------------------------------------------------

import argparse
import os
import random
import re
import subprocess

import checklib
import netlist

STDCELL_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                           "platforms", "asap7", "verilog", "stdcell")
COMBINATIONAL = ["asap7sc7p5t_AO_RVT_TT_201020.v",
                 "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                 "asap7sc7p5t_OA_RVT_TT_201020.v",
                 "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]


# ---------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------

# Every storage cell updates 10 ps after its clock edge. The kit's own
# models switch in zero time, so flops behind a deeper branch of the clock
# tree would sample data that has already shifted.
SEQUENTIAL = """
module DFFHQNx{n}_ASAP7_75t_{vt} (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= #0.01 ~D;
endmodule
module DFFLQNx{n}_ASAP7_75t_{vt} (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(negedge CLK) QN <= #0.01 ~D;
endmodule
module DHLx{n}_ASAP7_75t_{vt} (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(CLK or D) if (CLK) Q <= #0.01 D;
endmodule
module DLLx{n}_ASAP7_75t_{vt} (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(CLK or D) if (!CLK) Q <= #0.01 D;
endmodule
"""

SEQUENTIAL_SCAN = """
module SDFHx{n}_ASAP7_75t_{vt} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule
module SDFLx{n}_ASAP7_75t_{vt} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(negedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule
"""

SEQUENTIAL_SINGLE = """
module DFFHQx4_ASAP7_75t_{vt} (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(posedge CLK) Q <= #0.01 D;
endmodule
module DFFLQx4_ASAP7_75t_{vt} (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(negedge CLK) Q <= #0.01 D;
endmodule
module DFFASRHQNx1_ASAP7_75t_{vt} (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) QN <= #0.01 1'b1;
    else if (!SETN) QN <= #0.01 1'b0;
    else QN <= #0.01 ~D;
endmodule
"""

CLOCK_GATE = """
module ICG{size}_ASAP7_75t_{vt} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""

ICG_SIZES = ["x1", "x2", "x2p67DC", "x3", "x4DC", "x4", "x5", "x5p33DC",
             "x6p67DC", "x8DC"]
PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\b", re.S | re.M)


def write_cell_models(folder, vts):
    paths = []
    for vt in sorted(vts):
        path = os.path.join(folder, f"cells_{vt}.v")
        parts = []
        for name in COMBINATIONAL:
            with open(checklib.need_file(os.path.join(STDCELL_DIR, name))) as handle:
                text = PRIMITIVE.sub("", handle.read())
            parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
        parts.append("`timescale 1ns/1ps\n")
        for n in (1, 2, 3):
            parts.append(SEQUENTIAL.format(n=n, vt=vt))
        for n in (1, 2, 3, 4):
            parts.append(SEQUENTIAL_SCAN.format(n=n, vt=vt))
        parts.append(SEQUENTIAL_SINGLE.format(vt=vt))
        for size in ICG_SIZES:
            parts.append(CLOCK_GATE.format(size=size, vt=vt))
        with open(path, "w") as handle:
            handle.write("\n".join(parts))
        paths.append(path)
    return paths


def write_stubs(folder, modules, flat, defined):
    """Empty modules for macros and physical cells; macro outputs float."""
    widths = {}
    for master, pins in flat.instances.values():
        if master in defined:
            continue
        ports = widths.setdefault(master, {})
        for pin in pins:
            match = checklib.BUS_BIT.match(pin)
            base, index = (match.group(1), int(match.group(2))) if match else (pin, None)
            ports[base] = max(ports.get(base, -1), -1 if index is None else index)
    path = os.path.join(folder, "stubs.v")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for master, ports in sorted(widths.items()):
            names = sorted(ports)
            handle.write(f"module {master} ({', '.join(names)});\n")
            for name in names:
                width = f"[{ports[name]}:0] " if ports[name] >= 0 else ""
                handle.write(f"  input {width}{name};\n")
            handle.write("endmodule\n")
    return path, sorted(widths)


# ---------------------------------------------------------------
# Testbench
# ---------------------------------------------------------------

def port_groups(module):
    groups = []
    for port in module.ports:
        msb, lsb = module.ranges.get(port, (None, None))
        groups.append((port, module.directions[port], msb, lsb))
    return groups


def write_bench(folder, module, chains, settings, seed):
    period = settings["shift_period_ns"]
    width = len(chains)
    cycles = max(2 * chain.length + 16 for chain in chains) + 1
    generator = random.Random(seed)
    stimulus = [[0] * width for _ in range(cycles)]
    expected = [[0] * width for _ in range(cycles)]
    compare = [[0] * width for _ in range(cycles)]
    for column, chain in enumerate(chains):
        parity = chain.inversions % 2
        pattern = [generator.randint(0, 1) for _ in range(chain.length + 16)]
        for cycle, bit in enumerate(pattern):
            stimulus[cycle][column] = bit
            expected[cycle + chain.length][column] = bit ^ parity
            compare[cycle + chain.length][column] = 1

    for name, table in (("stimulus", stimulus), ("expected", expected),
                        ("compare", compare)):
        with open(os.path.join(folder, f"{name}.mem"), "w") as handle:
            for row in table:
                handle.write("".join(str(bit) for bit in reversed(row)) + "\n")

    hold_high = set(settings["hold_high"])
    clocks = set(settings["clocks"]) & set(module.ports)
    if not clocks:
        raise checklib.CheckError(f"{module.name} has none of the clock ports "
                                  f"{', '.join(settings['clocks'])}")
    lines = ["`timescale 1ns/1ps", "module scan_bench;"]
    connections = []
    for port, direction, msb, lsb in port_groups(module):
        vector = f"[{msb}:{lsb}] " if msb is not None else ""
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {vector}{port};")
        connections.append(f"    .{port}({port})")
    lines += [f"  reg [{width - 1}:0] stimulus [0:{cycles - 1}];",
              f"  reg [{width - 1}:0] expected [0:{cycles - 1}];",
              f"  reg [{width - 1}:0] compare [0:{cycles - 1}];",
              f"  integer mismatches [0:{width - 1}];",
              f"  integer first [0:{width - 1}];",
              "  integer cycle;",
              "  integer column;",
              "",
              f"  {module.name} dut (",
              ",\n".join(connections),
              "  );",
              "",
              "  initial begin",
              '    $readmemb("stimulus.mem", stimulus);',
              '    $readmemb("expected.mem", expected);',
              '    $readmemb("compare.mem", compare);']
    for port, direction, msb, lsb in port_groups(module):
        if direction != "input":
            continue
        value = "~0" if port in hold_high else "0"
        lines.append(f"    {port} = {value};")
    lines += [f"    for (column = 0; column < {width}; column = column + 1) begin",
              "      mismatches[column] = 0;",
              "      first[column] = -1;",
              "    end",
              f"    #({period / 2});",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin"]
    for column, chain in enumerate(chains):
        lines.append(f"      {chain.start} = stimulus[cycle][{column}];")
    for column, chain in enumerate(chains):
        out_bit = chain.end
        lines += [f"      if (compare[cycle][{column}] && {out_bit} !== expected[cycle][{column}]) begin",
                  f"        if (first[{column}] < 0) first[{column}] = cycle;",
                  f"        mismatches[{column}] = mismatches[{column}] + 1;",
                  "      end"]
    # Every clock rises and falls together
    lines.append(f"      #({period / 4});")
    for clock in sorted(clocks):
        lines.append(f"      {clock} = 1'b1;")
    lines.append(f"      #({period / 2});")
    for clock in sorted(clocks):
        lines.append(f"      {clock} = 1'b0;")
    lines.append(f"      #({period / 4});")
    lines.append("    end")
    for column, chain in enumerate(chains):
        lines.append(f'    $display("CHAIN {chain.index} length {chain.length} '
                     f'compared {chain.length + 16} mismatches %0d first %0d", '
                     f"mismatches[{column}], first[{column}]);")
    lines += ['    $display("BENCH DONE");', "    $finish;", "  end", "endmodule", ""]
    with open(os.path.join(folder, "scan_bench.v"), "w") as handle:
        handle.write("\n".join(lines))
    return cycles


# ---------------------------------------------------------------
# Main
# ---------------------------------------------------------------

def main(report, argv):
    parser = argparse.ArgumentParser(prog="scan_shift")
    parser.add_argument("netlists", nargs="+", help="netlist .v files, the "
                        "partition's after the top's")
    parser.add_argument("--top", help="top module (default: the only root)")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--targets")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args(argv)

    targets = checklib.load_targets(args.targets)
    settings = targets["scan"]
    for path in args.netlists:
        checklib.need_file(path)
    modules = netlist.read_files(args.netlists)
    roots = netlist.roots(modules)
    top = args.top or (roots[0] if len(roots) == 1 else None)
    if top is None or top not in modules:
        raise checklib.CheckError(f"top module not found (roots: {', '.join(roots)})")
    flat = netlist.Flat(modules, top)
    graph = checklib.graph_from_flat(flat)
    report.info(top, f"{len(flat.instances):,} leaf instances from "
                     f"{len(args.netlists)} netlists")

    chains, problems, owner = checklib.trace_chains(
        graph, settings["in_port"], settings["out_port"])
    for problem in problems:
        report.fail("trace", problem)
    if not chains:
        report.fail("trace", f"no {settings['in_port']} port on {top}")
    expected_chains = targets.get(top, {}).get("scan_chains")
    if expected_chains is not None:
        report.item(len(chains) == expected_chains, "chains",
                    f"{len(chains)} (target {expected_chains})")
    for chain in chains:
        if chain.end is None:
            continue
        if checklib.port_index(chain.end, settings["out_port"]) != chain.index:
            report.fail(f"chain {chain.index}", f"starts at {chain.start}, "
                                                f"ends at {chain.end}")
    if report.failed:
        return

    vts = {checklib.cell_vt(master) for master, _ in flat.instances.values()}
    vts.discard(None)
    folder = os.path.abspath(os.path.join(args.work, top))
    os.makedirs(folder, exist_ok=True)
    cell_files = write_cell_models(folder, vts)
    defined = set(modules)
    for path in cell_files:
        with open(path) as handle:
            defined.update(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    stub_file, stubs = write_stubs(folder, modules, flat, defined)
    for master in stubs:
        if not (checklib.matches_any(master, targets["cells"]["memories"])
                or checklib.is_physical_only(master)):
            report.fail("model", f"no model for {master}")
    if report.failed:
        return
    if stubs:
        report.info("stubs", ", ".join(stubs))

    cycles = write_bench(folder, modules[top], chains, settings, args.seed)
    for chain in chains:
        report.info(f"chain {chain.index}",
                    f"{chain.start} to {chain.end}, {chain.length:,} flops, "
                    f"{chain.inversions:,} inversions, {len(chain.lockups)} lockup latches")

    sources = [os.path.abspath(path) for path in args.netlists]
    compile_log = os.path.join(folder, "compile.log")
    command = ["iverilog", "-g2005", "-o", "scan_bench.vvp", "-s", "scan_bench",
               "scan_bench.v"] + sources + cell_files + [stub_file]
    with open(compile_log, "w") as log:
        result = subprocess.run(command, cwd=folder, stdout=log,
                                stderr=subprocess.STDOUT, timeout=args.timeout)
    if result.returncode != 0:
        with open(compile_log) as log:
            tail = log.read().strip().splitlines()[-3:]
        report.fail("compile", f"iverilog exit {result.returncode}: {' | '.join(tail)}")
        return

    run_log = os.path.join(folder, "run.log")
    with open(run_log, "w") as log:
        result = subprocess.run(["vvp", "-n", "scan_bench.vvp"], cwd=folder,
                                stdout=log, stderr=subprocess.STDOUT,
                                timeout=args.timeout)
    with open(run_log) as log:
        output = log.read()
    if result.returncode != 0 or "BENCH DONE" not in output:
        report.fail("simulate", f"vvp exit {result.returncode}, see {run_log}")
        return
    report.info("simulate", f"{cycles:,} shift cycles at "
                            f"{settings['shift_period_ns']} ns")

    seen = set()
    for line in output.splitlines():
        match = re.match(r"CHAIN (\d+) length (\d+) compared (\d+) mismatches "
                         r"(\d+) first (-?\d+)$", line)
        if not match:
            continue
        index, length, compared, mismatches, first = map(int, match.groups())
        seen.add(index)
        text = f"{compared:,} bits out after {length:,} flops"
        if mismatches:
            text += f", {mismatches:,} wrong from cycle {first:,}"
        report.item(mismatches == 0, f"chain {index}", text)
    if seen != {chain.index for chain in chains}:
        report.fail("simulate", f"results for {len(seen)} of {len(chains)} chains")


if __name__ == "__main__":
    checklib.run("scan_shift", main, verdict="SCAN")
