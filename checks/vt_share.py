# ---------------------------------------------------------------
# vt_share.py  SLVT share of standard cells per level
# ---------------------------------------------------------------

import argparse

import checklib


def share_line(report, label, cells, limit):
    counts = {vt: 0 for vt in checklib.VT_NAMES}
    for master, number in cells.items():
        counts[checklib.cell_vt(master)] += number
    total = sum(counts.values())
    if total == 0:
        return report.fail(f"{label} slvt_share", "no standard cells found")
    mix = ", ".join(f"{checklib.VT_NAMES[vt]} {counts[vt]:,}" for vt in counts)
    report.info(f"{label} cells", f"{total:,} standard cells ({mix})")
    share = 100.0 * counts["SL"] / total
    return report.item(share <= limit, f"{label} slvt_share",
                       f"SLVT {counts['SL']:,} of {total:,} = {share:.1f}% "
                       f"(max {limit:.1f}%)")


def main(report, argv):
    parser = argparse.ArgumentParser(prog="vt_share")
    parser.add_argument("inputs", nargs="+", help=".odb or netlist .v files")
    parser.add_argument("--targets")
    args = parser.parse_args(argv)

    targets = checklib.load_targets(args.targets)
    limit = targets["cells"]["slvt_share_max_pct"]
    levels = checklib.read_levels(args.inputs, targets["cells"]["memories"])

    for name, level in levels.items():
        excluded = sum(level.physical.values())
        report.info(name, f"{level.path}, {excluded:,} fill, tap and decap "
                          f"cells left out")
        share_line(report, name, level.cells, limit)

    top, total, missing = checklib.whole_block(levels)
    if missing:
        report.fail("block", f"{top} holds {', '.join(missing)}, which was "
                             f"not given")
        return
    copies = ", ".join(f"{number} x {child}"
                       for name, level in levels.items()
                       for child, number in level.children.items())
    report.info("block", f"{top}" + (f" with {copies}" if copies else ""))
    share_line(report, "block", total, limit)


if __name__ == "__main__":
    checklib.run("vt_share", main)
