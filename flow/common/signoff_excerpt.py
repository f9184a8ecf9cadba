#!/usr/bin/env python3
# ---------------------------------------------------------------
# signoff_excerpt.py  Short excerpt of a sign-off run's reports
# ---------------------------------------------------------------
# Prints, from one sign-off output folder: the verdict and figures,
# the items of the timing, clock, electrical and layout checks, and
# the worst setup path at SS and the worst hold path at FF of the
# functional mode, copied from the command's own reports; with --flat,
# the summary table of a flat timing log too. It judges nothing; the
# excerpts under runs/ are its output.
#
#   python3 flow/common/signoff_excerpt.py build/signoff/rxe_top --run clean-top \
#       --flat build/flat/rxe_top.log

import argparse
import json
import pathlib
import re
import sys

CHECKS = ("slack", "clocks", "electrical", "ir", "power", "drc", "lvs", "routing")


def fail(message):
    print(f"signoff_excerpt.py: {message}", file=sys.stderr)
    sys.exit(1)


def path_block(report, endpoint):
    """The report's first path whose endpoint is the given pin's instance."""
    if not report.is_file():
        fail(f"{report} is missing")
    text = report.read_text()
    instance = endpoint.rsplit("/", 1)[0]
    for block in re.split(r"\n(?=Startpoint: )", text):
        match = re.search(r"^Endpoint: (\S+)", block, re.M)
        if match and match.group(1) == instance:
            return block.rstrip()
    fail(f"no path to {instance} in {report}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path, help="a sign-off run's --out folder")
    parser.add_argument("--run", required=True, help="the run's name in the run table")
    parser.add_argument("--flat", type=pathlib.Path, help="a flat timing log of the same build")
    args = parser.parse_args()

    report_path = args.out / "report.json"
    if not report_path.is_file():
        fail(f"{report_path} is missing")
    report = json.loads(report_path.read_text())
    checks = report["checks"]

    print(f"## {report['name']}, run {args.run}: {report['verdict']}")
    for name, figure in sorted(report["figures"].items()):
        value = figure["value"] if isinstance(figure, dict) else figure
        print(f"   {name} = {value}")
    for name in CHECKS:
        if name not in checks:
            fail(f"{report_path} has no check {name}")
        check = checks[name]
        print(f"\n### {name}: {check['status']}")
        for item in check["items"]:
            print(f"   {item['status']:4}  {item['name']}  {item['text']}")

    worst = {}
    for item in checks["slack"]["items"]:
        if item["name"] in ("setup/func/SS", "hold/func/FF"):
            match = re.search(r" to (\S+)$", item["text"])
            if not match:
                fail(f"no endpoint in the slack item {item['name']}")
            worst[item["name"]] = match.group(1)
    for name, corner, kind in (("setup/func/SS", "SS", "setup"), ("hold/func/FF", "FF", "hold")):
        if name not in worst:
            fail(f"no slack item {name}")
        print(f"\n### worst {kind} path, func at {corner} (timing/func/{corner}/{kind}.rpt)")
        print(path_block(args.out / "timing" / "func" / corner / f"{kind}.rpt", worst[name]))

    if args.flat:
        if not args.flat.is_file():
            fail(f"{args.flat} is missing")
        lines = args.flat.read_text().splitlines()
        start = next((i for i, line in enumerate(lines) if line.startswith("Design ")), None)
        end = next((i for i, line in enumerate(lines) if line.startswith("CHECK flat_timing ")), None)
        if start is None or end is None or end < start:
            fail(f"no summary table and verdict in {args.flat}")
        print(f"\n### flat timing ({args.flat.name})")
        print("\n".join(lines[start:end + 1]))


if __name__ == "__main__":
    main()
