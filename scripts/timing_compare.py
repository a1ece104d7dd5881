#!/usr/bin/env python3
"""Worst setup and hold slack of two sign-off runs, by mode and corner.

Usage: scripts/timing_compare.py BEFORE_DIR AFTER_DIR LABEL_BEFORE LABEL_AFTER

Each folder is the --out folder of a whole sign-off run. The worst path of
each mode, corner and check is taken from timing/MODE/CORNER/setup.rpt and
hold.rpt, leaving out the group "path delay" (the clock crossings'
maximum-delay paths), and the two runs are written side by side as an rst
table on standard output. A missing report, or one without a path, fails.
"""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from timing_excerpt import CORNERS, MODES, paths_of  # noqa: E402


def worst(root, mode, corner, check):
    report = root / "timing" / mode / corner / f"{check}.rpt"
    if not report.is_file():
        raise SystemExit(f"timing_compare: {report} is missing")
    found = None
    for group, slack, start, end in paths_of(report):
        if group == "path delay":
            continue
        if found is None or slack < found[0]:
            found = (slack, start, end)
    if found is None:
        raise SystemExit(f"timing_compare: {report} has no path outside the clock crossings")
    return found


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    before, after = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    header = ("Mode", "Corner", "Check", f"{sys.argv[3]} (ps)", f"{sys.argv[4]} (ps)", f"Worst path of {sys.argv[4]}")
    lines = [".. list-table::", "   :header-rows: 1", ""]
    rows = [header]
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                old = worst(before, mode, corner, check)
                new = worst(after, mode, corner, check)
                path = "``{}`` to ``{}``".format(new[1].replace("\\", ""), new[2].replace("\\", ""))
                rows.append((mode, corner, check, f"{old[0] * 1000:+.1f}", f"{new[0] * 1000:+.1f}", path))
    for row in rows:
        for column, cell in enumerate(row):
            lines.append(f"   {'* -' if column == 0 else '  -'} {cell}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
