#!/usr/bin/env python3
"""Tables of the context check by release, port group, mode and corner"""

import argparse
import sys

COLUMNS = [(mode, corner) for mode in ("func", "shift") for corner in ("SS", "TT", "FF")]


def rows_of(path, width):
    """Table rows of one step's log, keyed by mode, corner, group and side"""
    rows = {}
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        sys.exit(f"tables: cannot read {path}: {error}")
    for line in lines:
        if not line.startswith("context: ") or line.count(" | ") != width - 1:
            continue
        fields = [field.strip() for field in line[len("context: "):].split(" | ")]
        if fields[0] == "mode":
            continue
        rows[(fields[0], fields[1], fields[2], fields[3])] = fields[4:]
    if not rows:
        sys.exit(f"tables: {path} holds no table rows")
    return rows


def number(text):
    return text.split(" at ")[0]


def table(title, keys, cell):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "", "   * - Ports, side"]
    lines += [f"     - {mode} {corner}" for mode, corner in COLUMNS]
    for group, side in keys:
        lines.append(f"   * - ``{group}`` {side}")
        lines += [f"     - {cell(mode, corner, group, side)}" for mode, corner in COLUMNS]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", action="append", required=True,
                        help="NAME=FOLDER, the context folder of a release's check")
    parser.add_argument("--run", required=True, help="the run that made the logs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = ["Context check tables", "====================", "",
            f"Written by ``scripts/context_tables.py`` from the check folders of {args.run}.",
            "Step 1 gives the hand-off netlist's worst slack of each port group in",
            "sign-off's context less sign-off's own figure. Step 2 gives how far the",
            "views' port slacks lie above and below step 1's, port by port, as most",
            "above / most below. All figures in ps.", ""]
    for entry in args.release:
        name, _, folder = entry.partition("=")
        netlist = rows_of(f"{folder}/netlist.log", 10)
        views = rows_of(f"{folder}/views.log", 10)
        keys = sorted({(group, side) for _, _, group, side in netlist} | {(group, side) for _, _, group, side in views})
        print(f"tables: release {name}, {len(netlist)} step 1 rows, {len(views)} step 2 rows")
        heading = f"Release {name}"
        text += [heading, "-" * len(heading), ""]

        def step1(mode, corner, group, side):
            row = netlist.get((mode, corner, group, side))
            if row is None:
                return "-"
            return row[3] if row[5] == "match" else f"{row[3]} ({row[5]})"

        def step2(mode, corner, group, side):
            row = views.get((mode, corner, group, side))
            if row is None:
                return "-"
            extra = f", {row[4]} out" if row[4] != "0" else ""
            extra += f", {row[5]} with cause" if row[5] != "0" else ""
            return f"{number(row[2])} / {number(row[3])}{extra}"

        text += table("Step 1, netlist less sign-off", keys, step1)
        text += table("Step 2, views against step 1", keys, step2)
    with open(args.out, "w") as out:
        out.write("\n".join(text))
    print(f"tables: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
