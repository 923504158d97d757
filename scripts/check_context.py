#!/usr/bin/env python3
"""Hand-off timing in sign-off's context"""

import argparse
import fnmatch
import re
import sys

from check_handoff_lib import GROUPS, allowed_silent

SIDES = ("setup", "hold")


def say(text):
    print(f"context: {text}", flush=True)


def group_of(name, direction):
    """Group label of a port, the hand-off groups first, then the port's own name"""
    for label, kind, patterns in GROUPS:
        if kind == direction and any(fnmatch.fnmatchcase(name, p) for p in patterns):
            return label
    base = re.sub(r"\[\d+\]$", "", name)
    return f"{base} {'in' if direction == 'input' else 'out'}"


def read_table(path):
    """Reference arrivals and port figures of one session"""
    references = {}
    ports = {}
    directions = {}
    finished = False
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        sys.exit(f"context: cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if line == "done":
            finished = True
        elif fields[0] in ("reference", "sdc_reference") and len(fields) == 5:
            key = fields[1] if fields[0] == "reference" else ("sdc", fields[1])
            references[key] = {"pin": fields[2], "late": float(fields[3]), "early": float(fields[4])}
        elif fields[0] == "latency" and len(fields) == 5:
            references[("latency", fields[1])] = {"pin": fields[2], "early": float(fields[3]),
                                                  "counted": float(fields[4])}
        elif fields[0] == "view" and len(fields) == 2:
            references["view"] = fields[1]
        elif fields[0] == "port" and len(fields) == 5 and fields[4] == "none":
            ports[(fields[2], fields[3])] = None
            directions[fields[2]] = fields[1]
        elif fields[0] == "port" and len(fields) == 8:
            _, direction, name, side, slack, end, start, edge = fields
            ports[(name, side)] = {"direction": direction, "slack": float(slack), "end": end, "start": start,
                                   "edge": edge}
            directions[name] = direction
        elif line:
            sys.exit(f"context: {path}:{number}: cannot read '{line[:80]}'")
    if not finished:
        sys.exit(f"context: {path} is incomplete")
    return references, ports, directions


def read_sdc(path):
    """Ports with a port delay and their direction, and the ports held by case analysis"""
    try:
        text = re.sub(r"\\\n\s*", " ", open(path).read())
    except OSError as error:
        sys.exit(f"context: cannot read {path}: {error}")
    delayed = {}
    clocks = {}
    held = set()
    for match in re.finditer(r"^set_(input|output)_delay .*?-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]\s*$",
                             text, re.M):
        delayed[match.group(3)] = match.group(1)
        clocks[match.group(3)] = match.group(2)
    for match in re.finditer(r"^set_case_analysis \S+ \[get_ports \{(\S+)\}\]", text, re.M):
        held.add(match.group(1))
    return delayed, held, clocks


def read_signoff(path):
    """Sign-off's worst path of each endpoint, by side"""
    rows = []
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"context: cannot read {path}: {error}")
    with handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                sys.exit(f"context: {path}: cannot read '{line.strip()[:80]}'")
            rows.append({"side": "setup" if fields[1] == "max" else "hold", "role": fields[2],
                         "at_port": fields[3] == "1", "slack": 1000.0 * float(fields[4]),
                         "end": fields[5], "start": fields[6]})
    if not rows:
        sys.exit(f"context: {path} has no slack rows")
    return rows


def missing_figures(required, silent, ports, label, where):
    """Faults for the port sides that must have a figure but have none"""
    faults = []
    for name, side in sorted(required):
        if name in silent:
            continue
        if (name, side) not in ports:
            faults.append(f"{label} {name} {side}: not in {where}")
        elif ports[(name, side)] is None:
            faults.append(f"{label} {name} {side}: no figure in {where}")
    return faults


def worst_by_group(ports, directions):
    """Worst figure of each group and side, with its port"""
    worst = {}
    for (name, side), entry in ports.items():
        if entry is None:
            continue
        key = (group_of(name, directions[name]), side)
        if key not in worst or entry["slack"] < worst[key][1]["slack"]:
            worst[key] = (name, entry)
    return worst


def reference_gap(references, clock, direction, side):
    """How far the hand-off SDC's own reference register would move a group's figure"""
    used = references.get(clock)
    named = references.get(("sdc", clock))
    if used is None or named is None:
        return None
    edge = "late" if side == "setup" else "early"

    # A later reference delays an input's data and an output's capture edge
    gap = named[edge] - used[edge]
    return gap if (direction == "input") == (side == "setup") else -gap


def compare_netlist(args):
    """Step 1, the netlist in context against sign-off's figures"""
    silent = allowed_silent(args.config)
    faults = []
    rows = []
    for mode in args.modes:
        delayed, held, clocks = read_sdc(args.sdc or f"{args.handoff}/emory_ide_{mode}.sdc")
        for corner in args.corners:
            label = f"{mode} {corner.upper()}"
            path = f"{args.work}/netlist_{mode}_{corner}{args.suffix}.tsv"
            references, ports, directions = read_table(path)
            signoff = read_signoff(f"{args.signoff}/timing/{mode}/{corner.upper()}/sta.tsv")
            arrivals = [(clock if isinstance(clock, str) else f"the SDC's {clock[1]}", r)
                        for clock, r in sorted(references.items(), key=str)
                        if isinstance(clock, str) or clock[0] == "sdc"]
            say(f"{label}: {path}, {len(ports)} port figures, reference arrivals "
                + ", ".join(f"{clock} {r['pin']} late {r['late']:.1f} ps early {r['early']:.1f} ps"
                            for clock, r in arrivals))

            # Take sign-off's worst row of each group, and its rows by endpoint
            signed = {}
            by_end = {}
            timed = set()
            for row in signoff:
                by_end.setdefault((row["side"], row["end"]), row)
                port = row["end"] if row["at_port"] else row["start"]
                if "/" in port or port not in directions:
                    continue
                if row["at_port"] != (directions[port] == "output"):
                    continue
                timed.add((port, row["side"]))
                key = (group_of(port, directions[port]), row["side"])
                if key not in signed or row["slack"] < signed[key]["slack"]:
                    signed[key] = row

            # Every port with a port delay needs both figures, and every other
            # port the sides that sign-off times
            required = {(name, side) for name in delayed if name not in held for side in SIDES} | timed
            faults += missing_figures(required, silent, ports, label, path)
            worst = worst_by_group(ports, directions)
            for key in sorted(set(worst) | set(signed)):
                group, side = key
                here = worst.get(key)
                there = signed.get(key)
                if here is None:
                    faults.append(f"{label} {group} {side}: sign-off times the group, the netlist session gives no figure")
                    rows.append((mode, corner, group, side, "-", None, there["slack"], None, "NO FIGURE", None))
                    continue
                name, entry = here
                verdict = "match"
                if there is None or entry["slack"] < there["slack"] - args.tolerance:
                    # Look for a worse start point at the port's own endpoint
                    other = by_end.get((side, entry["end"]))
                    if other is not None and other["start"] != entry["start"] \
                            and other["slack"] <= entry["slack"] + args.tolerance:
                        verdict = (f"hidden: at {entry['end']} sign-off's worst path starts at "
                                   f"{other['start']}, {other['slack']:.1f} ps")
                    else:
                        verdict = "MISMATCH"
                elif entry["slack"] > there["slack"] + args.tolerance:
                    verdict = "MISMATCH"
                if verdict == "MISMATCH":
                    signed_text = "none" if there is None else f"{there['slack']:.1f} ps"
                    faults.append(f"{label} {group} {side}: netlist {entry['slack']:.1f} ps at {name}, "
                                  f"sign-off {signed_text}")
                gap = reference_gap(references, clocks.get(name), directions[name], side)
                rows.append((mode, corner, group, side, name, entry["slack"],
                             None if there is None else there["slack"],
                             None if there is None else entry["slack"] - there["slack"], verdict, gap))

    say("mode | corner | ports | side | worst port | netlist ps | sign-off ps | difference ps "
        "| the SDC's own reference would add ps | verdict")
    for mode, corner, group, side, name, here, there, difference, verdict, gap in rows:
        say(f"{mode} | {corner.upper()} | {group} | {side} | {name} | "
            f"{'-' if here is None else f'{here:.1f}'} | {'-' if there is None else f'{there:.1f}'} | "
            f"{'-' if difference is None else f'{difference:+.1f}'} | "
            f"{'-' if gap is None else f'{gap:+.1f}'} | {verdict}")
    largest = max((abs(r[7]) for r in rows if r[7] is not None and r[8] == "match"), default=0.0)
    say(f"{len(rows)} group figures, largest difference of a match {largest:.1f} ps, "
        f"{sum(1 for r in rows if r[8].startswith('hidden'))} behind another start point")
    return finish(faults, f"netlist within {args.tolerance:g} ps of sign-off")


def compare_views(args):
    """Step 2, the views in context against the netlist in context"""
    silent = allowed_silent(args.config)
    faults = []
    causes = []
    rows = []
    for mode in args.modes:
        delayed, held, _ = read_sdc(f"{args.handoff}/emory_ide_{mode}.sdc")
        for corner in args.corners:
            label = f"{mode} {corner.upper()}"
            arrivals, netlist, directions = read_table(f"{args.work}/netlist_{mode}_{corner}.tsv")
            path = f"{args.work}/views_{mode}_{corner}{args.suffix}.tsv"
            header, views, _ = read_table(path)
            if "view" not in header:
                sys.exit(f"context: {path} does not name its view")
            say(f"{label}: {path}, {len(views)} port figures, view {header['view']}")
            required = {(name, side) for name in delayed if name not in held for side in SIDES}
            faults += missing_figures(required, silent, views, label, path)
            latencies = {key[1]: value for key, value in arrivals.items() if isinstance(key, tuple) and key[0] == "latency"}

            # Compare port by port and keep the extremes of each group
            groups = {}
            for (name, side), entry in netlist.items():
                if entry is None:
                    continue
                view = views.get((name, side))
                if view is None:
                    faults.append(f"{label} {name} {side}: the netlist gives {entry['slack']:.1f} ps, the view none")
                    continue
                difference = view["slack"] - entry["slack"]
                group = groups.setdefault((group_of(name, directions[name]), side),
                                          {"netlist": None, "view": None, "above": None, "below": None, "out": 0,
                                           "latency": 0})
                for kind, value in (("netlist", entry["slack"]), ("view", view["slack"])):
                    if group[kind] is None or value < group[kind][1]:
                        group[kind] = (name, value)
                if group["above"] is None or difference > group["above"][1]:
                    group["above"] = (name, difference)
                if group["below"] is None or difference < group["below"][1]:
                    group["below"] = (name, difference)
                if difference <= args.above and difference >= -args.below:
                    continue
                # Place a view that cannot leave out the clock latency between the two netlist figures
                latency = latencies.get(name)
                if side == "setup" and latency is not None \
                        and entry["slack"] - args.below <= view["slack"] <= latency["counted"] + args.above:
                    group["latency"] += 1
                    causes.append(f"{label} {name} {side}: view {view['slack']:.1f} ps, netlist "
                                  f"{entry['slack']:.1f} ps, {difference:+.1f} ps, cause: the SDC's max delay "
                                  f"from {name} leaves out the clock latency, which the view's setup table holds; "
                                  f"with the early latency to {latency['pin']} ({latency['early']:.1f} ps) counted "
                                  f"the netlist gives {latency['counted']:.1f} ps, "
                                  f"{view['slack'] - latency['counted']:+.1f} ps from the view")
                    continue
                group["out"] += 1
                faults.append(f"{label} {name} {side}: view {view['slack']:.1f} ps, netlist "
                              f"{entry['slack']:.1f} ps, {difference:+.1f} ps")
            for (group, side), entry in sorted(groups.items()):
                rows.append((mode, corner, group, side, entry))

    say("mode | corner | ports | side | netlist worst ps | view worst ps | most above ps | most below ps "
        "| ports out | out with a cause")
    for mode, corner, group, side, entry in rows:
        say(f"{mode} | {corner.upper()} | {group} | {side} | {entry['netlist'][1]:.1f} at {entry['netlist'][0]} | "
            f"{entry['view'][1]:.1f} at {entry['view'][0]} | {entry['above'][1]:+.1f} at {entry['above'][0]} | "
            f"{entry['below'][1]:+.1f} at {entry['below'][0]} | {entry['out']} | {entry['latency']}")
    for cause in causes:
        say(f"CAUSE {cause}")
    return finish(faults, f"views within +{args.above:g}/-{args.below:g} ps of the netlist"
                  + (f", {len(causes)} port figures outside with their cause shown" if causes else ""))


def finish(faults, what):
    for fault in faults:
        say(f"FAULT {fault}")
    if faults:
        say(f"FAIL, {len(faults)} faults, {what} not met")
        return 1
    say(f"PASS, {what}")
    return 0


def write_midpoint(args):
    """Copy of the SDC with each budget counted from the reference's mean arrival"""
    references, _, _ = read_table(args.table)
    mean = {key: (r["late"] + r["early"]) / 2 for key, r in references.items()
            if isinstance(key, str) and key != "view"}
    text = open(args.sdc).read()
    count = 0

    def plain(match):
        nonlocal count
        command, value, rest, pin, tail = match.groups()
        clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", rest)
        if clock is None or clock.group(1) not in mean:
            sys.exit(f"context: no reference arrival for the clock of {command} {rest}")
        count += 1
        sign = -1 if command == "set_output_delay" else 1
        return f"{command} {float(value) + sign * mean[clock.group(1)]:.4f} {rest}{tail}"

    text = re.sub(r"^(set_(?:input|output)_delay) ([-0-9.eE+]+) (.*?)\s*-reference_pin \[get_pins \{(\S+)\}\](.*)$",
                  plain, text, flags=re.M)
    if count == 0:
        sys.exit(f"context: {args.sdc} has no budget with a reference pin")
    with open(args.out, "w") as handle:
        handle.write(text)
    say(f"wrote {args.out}, {count} budgets as plain delays from the mean arrival "
        + ", ".join(f"{clock} {value:.1f} ps" for clock, value in mean.items()))
    return 0


def write_bad_view(args):
    """Copy of a view with one table of one port's timing group moved"""
    _, views, _ = read_table(args.table)
    entry = views.get((args.port, args.side))
    if entry is None:
        sys.exit(f"context: {args.table} has no {args.side} figure of {args.port}")
    if entry["direction"] == "input":
        kind = f"{args.side}_rising"
        table = f"{entry['edge']}_constraint"
        sign = 1 if args.side == "setup" else -1
    else:
        kind = "rising_edge"
        table = f"cell_{entry['edge']}"
        sign = 1 if args.side == "setup" else -1
    text = open(args.view).read()
    start = text.find(f'pin("{args.port}")')
    if start < 0:
        sys.exit(f"context: {args.view} has no pin {args.port}")
    end = text.find("\n    pin(", start + 1)
    end = len(text) if end < 0 else end
    block = text[start:end]

    # Pick the timing group: for an output the late group has no sdf_cond, the early one has
    groups = [m for m in re.finditer(r"timing\(\) \{(.*?)\n      \}", block, re.S)
              if f"timing_type : {kind};" in m.group(1)
              and (entry["direction"] == "input" or ("sdf_cond" in m.group(1)) == (args.side == "hold"))]
    if len(groups) != 1:
        sys.exit(f"context: {args.port} has {len(groups)} {kind} groups for {args.side}")
    group = groups[0]
    found = re.search(table + r"\(\w+\) \{.*?values\((.*?)\);", group.group(1), re.S)
    if found is None:
        sys.exit(f"context: {args.port} {kind} has no {table} table")
    moved = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                   lambda number: f"{float(number.group(0)) + sign * args.delta:.2f}", found.group(1))
    at = start + group.start(1) + found.start(1)
    text = text[:at] + moved + text[at + len(found.group(1)):]
    with open(args.out, "w") as handle:
        handle.write(text)
    say(f"wrote {args.out}: {args.port} {kind} {table} moved by {sign * args.delta:+g} ps, "
        f"so its {args.side} slack is {args.delta:g} ps worse")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("netlist", "views"):
        command = commands.add_parser(name)
        command.add_argument("--work", required=True, help="folder of the session tables")
        command.add_argument("--handoff", required=True, help="folder of the hand-off views")
        command.add_argument("--config", required=True, help="the release's sign-off configuration")
        command.add_argument("--modes", nargs="+", default=["func", "shift"])
        command.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
        command.add_argument("--suffix", default="", help="suffix of the session tables to check")
    commands.choices["netlist"].add_argument("--signoff", required=True, help="sign-off output folder")
    commands.choices["netlist"].add_argument("--sdc", help="constraints of the sessions, if not the hand-off's")
    commands.choices["netlist"].add_argument("--tolerance", type=float, default=2.0)
    commands.choices["views"].add_argument("--above", type=float, default=1.0, help="ps a view may be above the netlist")
    commands.choices["views"].add_argument("--below", type=float, default=3.0, help="ps a view may be below the netlist")
    command = commands.add_parser("midpoint")
    command.add_argument("--sdc", required=True)
    command.add_argument("--table", required=True, help="netlist session table with the reference arrivals")
    command.add_argument("--out", required=True)
    command = commands.add_parser("bad-view")
    command.add_argument("--view", required=True)
    command.add_argument("--table", required=True, help="view session table, for the port's edge")
    command.add_argument("--port", required=True)
    command.add_argument("--side", choices=SIDES, default="setup")
    command.add_argument("--delta", type=float, default=5.0)
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    run = {"netlist": compare_netlist, "views": compare_views, "midpoint": write_midpoint, "bad-view": write_bad_view}
    return run[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
