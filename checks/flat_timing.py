# ---------------------------------------------------------------
# flat_timing.py  Flat timing sessions across the hierarchy
# ---------------------------------------------------------------

import argparse
import os
import re
import subprocess
import time

import checklib

FLOW_SCRIPT = os.path.join(checklib.CHECKS_DIR, "..", "flow", "common", "flat_timing.tcl")
PARTITIONS = {"rxe_top": ["u_engine0", "u_engine1", "u_engine2", "u_engine3"]}

PATH = r"(?:slack (?P<slack>-?\d+\.\d) start (?P<start>\S+) end (?P<end>\S+)|(?P<none>none))"
HEADER = re.compile(r"flat_timing design (?P<design>\S+) corner (?P<corner>\S+) mode (?P<mode>\S+)$")
SUMMARY = re.compile(r"summary (?P<check>setup|hold) " + PATH +
                     r" tns (?P<tns>-?\d+\.\d) failing (?P<failing>\d+)$")
CROSSING = re.compile(r"crossing (?P<where>\S+) (?P<side>input|output) (?P<check>setup|hold) " + PATH + "$")
INSIDE = re.compile(r"inside (?P<where>\S+) (?P<check>hold) " + PATH + "$")
REFERENCE = re.compile(r"reference (?P<clock>\S+) mean (?P<mean>-?\d+\.\d) registers (?P<own>\d+) "
                       r"of (?P<all>\d+) pin (?P<pin>\S+)$")
LOOP = re.compile(r"loop (?P<where>\S+) setup " + PATH + r" report (?P<report>\S+)$")
FOOTER = "end flat_timing"

# SPEF names that do not match the netlist leave those nets unannotated,
# and the session only warns about them.
SPEF_MISS = re.compile(r"^Warning \d+: .*\.spef line \d+, .*not found")
ANNOTATION = re.compile(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$")


# ---------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------

def session_inputs(design, corner, top_out, engine_out):
    inputs = [os.path.join(engine_out, "layout", "final.v"),
              os.path.join(engine_out, "parasitics", f"{corner}.spef")]
    if design == "rxe_top":
        inputs += [os.path.join(top_out, "layout", "final.v"),
                   os.path.join(top_out, "parasitics", f"{corner}.spef")]
    return inputs


def spef_has_nets(path):
    with open(path, errors="replace") as handle:
        return any(line.startswith("*D_NET") for line in handle)


# ---------------------------------------------------------------
# Report parsing
# ---------------------------------------------------------------

def parse_report(path):
    checklib.need_file(path)
    with open(path) as handle:
        numbered = [(number, line.rstrip("\n")) for number, line in enumerate(handle, start=1)
                    if not line.startswith("#")]
    if not numbered:
        raise checklib.CheckError(f"{path}: empty report")
    number, first = numbered[0]
    header = HEADER.match(first)
    if not header:
        raise checklib.CheckError(f"{path} line {number}: unparsed header '{first}'")
    if numbered[-1][1] != FOOTER:
        raise checklib.CheckError(f"{path}: report truncated, no '{FOOTER}' line")

    result = dict(header.groupdict(), summary={}, crossing={}, inside={}, reference={}, loop=None)
    for number, line in numbered[1:-1]:
        if match := REFERENCE.match(line):
            result["reference"][match["clock"]] = match.groupdict()
        elif match := LOOP.match(line):
            result["loop"] = match.groupdict()
        elif match := SUMMARY.match(line):
            result["summary"][match["check"]] = match.groupdict()
        elif match := CROSSING.match(line):
            result["crossing"][(match["where"], match["side"], match["check"])] = match.groupdict()
        elif match := INSIDE.match(line):
            result["inside"][(match["where"], match["check"])] = match.groupdict()
        else:
            raise checklib.CheckError(f"{path} line {number}: unparsed '{line}'")
    return result


def expected_sections(design):
    places = PARTITIONS.get(design, [design])
    crossing = [(where, side, check) for where in dict.fromkeys([design] + places)
                for side in ("input", "output") for check in ("setup", "hold")]
    inside = [(where, "hold") for where in places]
    return crossing, inside


def judge_path(report, label, entry):
    if entry["none"]:
        return report.fail(label, "no constrained path")
    slack = float(entry["slack"])
    return report.item(slack >= 0, label,
                       f"{slack:8.1f} ps  {entry['start']} -> {entry['end']}")


def judge_report(report, result):
    tag = f"{result['design']} {result['corner']} {result['mode']}"
    places = PARTITIONS.get(result["design"], [])
    if not result["reference"]:
        report.fail(f"{tag} reference", "section missing from report")
    for clock, entry in sorted(result["reference"].items()):
        inside = [where for where in places if entry["pin"].startswith(where + "/")]
        report.item(not inside, f"{tag} reference {clock}",
                    f"mean {float(entry['mean']):.1f} ps over {int(entry['own']):,} of "
                    f"{int(entry['all']):,} registers, pin {entry['pin']}"
                    + (f", inside {inside[0]}" if inside else ""))

    for check in ("setup", "hold"):
        entry = result["summary"].get(check)
        if entry is None:
            report.fail(f"{tag} {check}", "section missing from report")
            continue
        judge_path(report, f"{tag} {check}", entry)
        report.item(int(entry["failing"]) == 0 and float(entry["tns"]) >= 0,
                    f"{tag} {check} tns",
                    f"{float(entry['tns']):.1f} ps, {entry['failing']} failing endpoints")

    crossing, inside = expected_sections(result["design"])
    for key in crossing:
        label = f"{tag} crossing {' '.join(key)}"
        if key not in result["crossing"]:
            report.fail(label, "section missing from report")
        else:
            judge_path(report, label, result["crossing"][key])
    for key in inside:
        label = f"{tag} inside {' '.join(key)}"
        if key not in result["inside"]:
            report.fail(label, "section missing from report")
        else:
            judge_path(report, label, result["inside"][key])

    loop = result["loop"]
    if loop is None:
        report.fail(f"{tag} DFA loop", "section missing from report")
    elif loop["none"]:
        report.fail(f"{tag} DFA loop", f"no constrained path in {loop['where']}")
    else:
        report.info(f"{tag} DFA loop",
                    f"{float(loop['slack']):8.1f} ps  {loop['start']} -> {loop['end']}, "
                    f"path in {loop['report']}")


# ---------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------

def run_session(report, args, corner, mode):
    tag = f"{args.design} {corner} {mode}"
    work = os.path.join(args.work, f"{args.design}_{corner}_{mode}")
    os.makedirs(work, exist_ok=True)
    result_file = os.path.join(work, "result.txt")
    log_file = os.path.join(work, "session.log")
    if os.path.exists(result_file):
        os.remove(result_file)

    sdc = args.sdc.format(design=args.design, mode=mode)
    missing = [path for path in session_inputs(args.design, corner, args.top_out, args.engine_out) + [sdc]
               if not os.path.isfile(path)]
    if missing:
        report.fail(f"{tag} inputs", "missing " + ", ".join(missing))
        return None
    empty = [path for path in session_inputs(args.design, corner, args.top_out, args.engine_out)
             if path.endswith(".spef") and not spef_has_nets(path)]
    if empty:
        report.fail(f"{tag} inputs", "no D_NET in " + ", ".join(empty))
        return None

    env = dict(os.environ, FLAT_DESIGN=args.design, FLAT_CORNER=corner, FLAT_MODE=mode,
               FLAT_SDC=os.path.abspath(sdc), FLAT_WORK=os.path.abspath(work),
               FLAT_REPORT=os.path.abspath(result_file),
               FLAT_TOP_OUT=os.path.abspath(args.top_out),
               FLAT_ENGINE_OUT=os.path.abspath(args.engine_out))
    command = [args.sta, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
               os.path.abspath(FLOW_SCRIPT)]
    start = time.monotonic()
    with open(log_file, "w") as log:
        try:
            status = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
    seconds = time.monotonic() - start

    if status is None:
        report.fail(f"{tag} session", f"time-out after {args.timeout} s, log {log_file}")
        return None
    with open(log_file, errors="replace") as log:
        log_lines = log.read().splitlines()
    if status != 0:
        errors = [line for line in log_lines if line.startswith(("FLAT-ERROR", "Error"))]
        report.fail(f"{tag} session", f"exit {status}: " + (errors[-1] if errors else f"see {log_file}"))
        return None
    report.info(f"{tag} run time", f"{seconds:.0f} s")

    unannotated = sum(1 for line in log_lines if SPEF_MISS.match(line))
    report.item(unannotated == 0, f"{tag} parasitics",
                f"{unannotated} SPEF names not found in the netlist")

    drivers = {}
    for line in log_lines:
        if match := ANNOTATION.match(line):
            drivers[match[2]] = int(match[1])
    # Drivers without a load (clkload cells, unused SRAM outputs) have no
    # SPEF entry, so whole-net misses are listed and only partial ones fail.
    for kind in ("unannotated", "partially unannotated"):
        if kind not in drivers:
            report.fail(f"{tag} {kind}", "annotation count missing from session log")
        elif kind == "unannotated":
            report.info(f"{tag} {kind}", f"{drivers[kind]} drivers, list in {log_file}")
        else:
            report.item(drivers[kind] == 0, f"{tag} {kind}", f"{drivers[kind]} drivers")

    result = parse_report(result_file)
    if (result["design"], result["corner"], result["mode"]) != (args.design, corner, mode):
        raise checklib.CheckError(f"{result_file}: report is for {result['design']} "
                                  f"{result['corner']} {result['mode']}")
    result["seconds"] = seconds
    return result


# ---------------------------------------------------------------
# Summary table
# ---------------------------------------------------------------

def summary_table(results):
    head = (f"{'Design':<11} {'Corner':<6} {'Mode':<6} {'Setup WNS':>10} {'Setup TNS':>10} "
            f"{'Fail':>5} {'Hold WNS':>9} {'Hold TNS':>9} {'Fail':>5} {'Loop':>7} {'Time':>6}")
    rows = [head, "-" * len(head)]
    for result in results:
        cells = []
        for check in ("setup", "hold"):
            entry = result["summary"].get(check, {})
            cells += [entry.get("slack") or "-", entry.get("tns", "-"), entry.get("failing", "-")]
        loop = (result["loop"] or {}).get("slack") or "-"
        seconds = result.get("seconds")
        rows.append(f"{result['design']:<11} {result['corner']:<6} {result['mode']:<6} "
                    f"{cells[0]:>10} {cells[1]:>10} {cells[2]:>5} {cells[3]:>9} {cells[4]:>9} "
                    f"{cells[5]:>5} {loop:>7} {(f'{seconds:.0f} s' if seconds else '-'):>6}")
    return "\n".join(rows)


def main(report, argv):
    parser = argparse.ArgumentParser(prog="flat_timing")
    parser.add_argument("--design", default="rxe_top", choices=["rxe_top", "rxe_engine"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--top-out", default="build/signoff/rxe_top")
    parser.add_argument("--engine-out", default="build/signoff/rxe_engine")
    parser.add_argument("--sdc", default="constraints/{design}_{mode}.sdc")
    parser.add_argument("--work", default="build/flat")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--parse", nargs="+", metavar="REPORT",
                        help="judge finished reports without running sessions")
    args = parser.parse_args(argv)

    results = []
    if args.parse:
        for path in args.parse:
            results.append(parse_report(path))
            judge_report(report, results[-1])
    else:
        for corner in args.corners:
            for mode in args.modes:
                result = run_session(report, args, corner, mode)
                if result:
                    results.append(result)
                    judge_report(report, result)

    if results:
        table = summary_table(results)
        print(table, flush=True)
        if not args.parse:
            with open(os.path.join(args.work, f"{args.design}_summary.txt"), "w") as handle:
                handle.write(table + "\n")


if __name__ == "__main__":
    checklib.run("flat_timing", main)
