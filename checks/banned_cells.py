# ---------------------------------------------------------------
# banned_cells.py  Banned masters in a netlist or database
# ---------------------------------------------------------------

import argparse

import re

import checklib

# Drives below x1 that the ban does not name (xp25, xp2, xp75) are listed
# for information only.
SUB_X1 = re.compile(r"xp\d+_")


def main(report, argv):
    parser = argparse.ArgumentParser(prog="banned_cells")
    parser.add_argument("inputs", nargs="+", help=".odb or netlist .v files")
    parser.add_argument("--targets")
    args = parser.parse_args(argv)

    targets = checklib.load_targets(args.targets)
    banned = targets["cells"]["banned"]
    levels = [level for path in args.inputs
              for level in checklib.levels_from_file(path, targets["cells"]["memories"])]

    for level in levels:
        name = level.name
        report.info(name, level.path)
        every = level.cells + level.physical
        half_adders = sum(number for master, number in every.items()
                          if master.startswith("HAxp5_"))
        report.info(f"{name} HAxp5", f"{half_adders:,} instances")
        hits = sorted((master, number) for master, number in every.items()
                      if checklib.matches_any(master, banned))
        for master, number in hits:
            report.fail(f"{name} {master}", f"{number:,} instances")
        others = sorted((master, number) for master, number in every.items()
                        if SUB_X1.search(master) and (master, number) not in hits)
        if others:
            report.info(f"{name} other sub-x1",
                        ", ".join(f"{master} {number:,}" for master, number in others))
        total = sum(number for _, number in hits)
        report.item(total == 0, f"{name} banned", f"{total:,} instances of "
                                                  f"{len(hits)} banned masters")


if __name__ == "__main__":
    checklib.run("banned_cells", main)
