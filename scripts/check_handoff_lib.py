#!/usr/bin/env python3
"""Hand-off timing views against the netlist"""

import argparse
import bisect
import fnmatch
import re
import sys
import tomllib

GROUPS = [
    ("rx_ in", "input", ["rx_*"]),
    ("rx_ out", "output", ["rx_*"]),
    ("pt_ready", "input", ["pt_ready"]),
    ("pt_ out", "output", ["pt_*"]),
    ("ae_ out", "output", ["ae_*"]),
    ("err_ready", "input", ["err_ready"]),
    ("err_ out", "output", ["err_*"]),
    ("ahb_ in", "input", ["ahb_*"]),
    ("ahb_ out", "output", ["ahb_*"]),
    ("scan_in", "input", ["scan_in*"]),
    ("scan_out", "output", ["scan_out*"]),
]
CORNERS = ["ss", "tt", "ff"]


def read_liberty(path, text=None):
    """Templates and, for each pin, its timing groups"""
    templates = {}
    pins = {}
    template = pin = timing = table = None
    if text is None:
        with open(path) as lib:
            text = lib.read()
    text = re.sub(r"\\\n", " ", text)
    for line in text.split("\n"):
        line = line.strip()
        match = re.match(r"lu_table_template\s*\((\w+)\)", line)
        if match:
            template = templates.setdefault(match.group(1), {})
            continue
        if re.match(r"(bus|cell)\s*\(", line):
            pin = None
            continue
        match = re.match(r'pin\s*\("?([^")]+)"?\)\s*{', line)
        if match:
            pin = pins.setdefault(match.group(1), {"direction": None, "capacitance": 0.0, "timing": []})
            template = timing = None
            continue
        if re.match(r"timing\s*\(\)", line) and pin is not None:
            timing = {"related_pin": None, "timing_type": None, "sdf_cond": False, "tables": {}}
            pin["timing"].append(timing)
            continue
        match = re.match(r"(variable_\d)\s*:\s*(\w+)", line)
        if match and template is not None:
            template[match.group(1)] = match.group(2)
            continue
        match = re.match(r'(index_\d)\s*\("([^"]*)"\)', line)
        if match:
            values = [float(v) for v in match.group(2).split(",")]
            if table is not None:
                table[match.group(1)] = values
            elif template is not None:
                template[match.group(1)] = values
            continue
        match = re.match(r"capacitance\s*:\s*([\d.]+)", line)
        if match and pin is not None and timing is None:
            pin["capacitance"] = float(match.group(1))
            continue
        match = re.match(r"direction\s*:\s*(\w+)", line)
        if match and pin is not None:
            pin["direction"] = match.group(1)
            continue
        match = re.match(r'(related_pin|timing_type)\s*:\s*"?([^";]+)"?', line)
        if match and timing is not None:
            timing[match.group(1)] = match.group(2)
            continue
        if line.startswith("sdf_cond") and timing is not None:
            timing["sdf_cond"] = True
            continue
        match = re.match(r"(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\s*\((\w+)\)", line)
        if match and timing is not None:
            table = {"template": match.group(2)}
            timing["tables"][match.group(1)] = table
            continue
        match = re.match(r"values\s*\((.*)\)", line)
        if match and table is not None:
            rows = re.findall(r'"([^"]*)"', match.group(1))
            table["values"] = [[float(v) for v in row.split(",")] for row in rows]
            table = None
            continue
    for name, pin in pins.items():
        for timing in pin["timing"]:
            for kind, table in timing["tables"].items():
                if "values" not in table:
                    sys.exit(f"lib_check: {path}: {name} {kind} has no values")
                if table["template"] == "scalar":
                    continue
                for key, value in templates[table["template"]].items():
                    table.setdefault(key, value)
    return pins


def lookup(table, point):
    """Bilinear interpolation, linear outside the index as the timer does"""
    def axis(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        at = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
        return at, at + 1, (value - index[at]) / (index[at + 1] - index[at])

    values = table["values"]
    if table["template"] == "scalar":
        return values[0][0]
    first = point[table["variable_1"]]
    i0, i1, fi = axis(table["index_1"], first)
    if "variable_2" not in table:
        row = values[0] if len(values) == 1 else [r[0] for r in values]
        return row[i0] + fi * (row[i1] - row[i0])
    second = point[table["variable_2"]]
    j0, j1, fj = axis(table["index_2"], second)
    low = values[i0][j0] + fj * (values[i0][j1] - values[i0][j0])
    high = values[i1][j0] + fj * (values[i1][j1] - values[i1][j0])
    return low + fi * (high - low)


def read_sdc(path):
    """Each port's clock and delays"""
    ports = {}
    with open(path) as sdc:
        text = re.sub(r"\\\n", " ", sdc.read())
    for line in text.split("\n"):
        match = re.match(r"set_(input|output)_delay ([\d.]+) -clock \[get_clocks \{(\S+)\}\] -(max|min).*\[get_ports \{(\S+)\}\]\s*$", line)
        if match:
            kind, delay, clock, side, port = match.groups()
            ports.setdefault((kind, port), {})["clock"] = clock
            ports[(kind, port)][side] = float(delay)
    return ports


def read_ports(path):
    """Each port's requirement at its pin, as the netlist timed it"""
    found = {}
    finished = False
    with open(path) as log:
        for line in log:
            fields = line.split()
            if fields[:2] == ["ports:", "done"]:
                finished = True
            if len(fields) != 6 or fields[0] != "ports:" or fields[2] not in ("input", "output") or fields[5] == "none":
                continue
            _, _, direction, port, side, value = fields
            found[(direction, port, side)] = float(value)
    if not finished:
        sys.exit(f"lib_check: {path} is incomplete")
    return found


def allowed_silent(config, seen=None):
    """Ports that sign-off allows to be constant or unread, so they carry no arcs"""
    seen = set() if seen is None else seen
    if config in seen:
        sys.exit(f"lib_check: {config} includes itself")
    seen.add(config)
    try:
        with open(config, "rb") as handle:
            settings = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"lib_check: cannot read the sign-off configuration {config}: {error}")
    names = {name for entry in settings.get("allow", []) if entry.get("what") in ("constant_output", "unread_input")
             for name in entry.get("names", [])}
    print(f"lib_check: allow {config}, {len(names)} ports constant or unread")

    # Included files add up in sign-off, so their lists count here too
    included = settings.get("include", [])
    for path in [included] if isinstance(included, str) else included:
        names |= allowed_silent(path, seen)
    return names


def arcs(pin, clock, point):
    """Worst setup and hold, or latest and earliest clock-to-output, of a pin at one point"""
    found = {}
    for timing in pin["timing"]:
        if timing["related_pin"] != clock:
            continue
        kind = timing["timing_type"]
        for table_kind, table in timing["tables"].items():
            if kind in ("setup_rising", "hold_rising"):
                key = kind.split("_")[0]
            elif kind == "rising_edge" and table_kind.startswith("cell_"):
                key = "early" if timing["sdf_cond"] else "late"
            else:
                continue
            value = lookup(table, point)
            keep = min if key == "early" else max
            found[key] = keep(found.get(key, value), value)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
    parser.add_argument("--config", required=True, help="the release's sign-off configuration, for its [[allow]] list")
    parser.add_argument("--load", type=float, default=5.0, help="fF on each output, as the SDC sets")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps allowed between view and netlist")
    parser.add_argument("--ports", required=True, help="folder with ports_<corner>.log of the netlist timing")
    args = parser.parse_args()

    ports = read_sdc(f"{args.handoff}/emory_ide_func.sdc")
    silent = allowed_silent(args.config)
    faults = []
    compared = []

    for corner in CORNERS:
        lib_path = f"{args.handoff}/emory_ide_{corner}.lib"
        pins = read_liberty(lib_path)
        netlist = read_ports(f"{args.ports}/ports_{corner}.log")
        print(f"lib_check: {lib_path}, {len(pins)} pins")
        for label, direction, patterns in GROUPS:
            members = [name for name, pin in pins.items() if pin["direction"] == direction and name not in silent
                       and any(fnmatch.fnmatchcase(name, p) for p in patterns)]
            if not members:
                faults.append(f"{corner} {label}: no ports in the view")
                continue
            for name in members:
                constraint = ports.get((direction, name))
                if constraint is None or "max" not in constraint:
                    faults.append(f"{corner} {name}: no {direction} delay in the SDC")
                    continue
                clock = constraint["clock"]

                # Read an output at the load plus the view's own pin capacitance, as a timer does
                load = args.load + pins[name]["capacitance"]
                ideal = arcs(pins[name], clock, {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                                                  "input_net_transition": 0.0, "total_output_net_capacitance": load})
                wanted = ("setup", "hold") if direction == "input" else ("late", "early")
                if any(key not in ideal for key in wanted):
                    faults.append(f"{corner} {name}: {direction} arcs to {clock} missing, found {sorted(ideal)}")
                    continue

                # Compare the view with the netlist at the pin
                for key, side in zip(wanted, ("max", "min")):
                    timed = netlist.get((direction, name, side))
                    if timed is None:
                        faults.append(f"{corner} {name}: the netlist timing gives no {side} path")
                        continue
                    gap = ideal[key] - timed
                    compared.append((corner, label, key, name, ideal[key], timed, gap))
                    if abs(gap) > args.tolerance:
                        faults.append(f"{corner} {name} {key}: view {ideal[key]:.1f} ps, netlist {timed:.1f} ps, "
                                      f"{gap:+.1f} ps apart")

    # Print the view against the netlist, worst gap of each group
    print("lib_check: corner | ports | value | view ps | netlist ps | largest gap ps | at port")
    groups = {}
    for corner, label, key, name, view, timed, gap in compared:
        entry = groups.get((corner, label, key))
        if entry is None or abs(gap) > abs(entry[3]):
            groups[(corner, label, key)] = (view, timed, name, gap)
    for (corner, label, key), (view, timed, name, gap) in groups.items():
        print(f"lib_check: {corner.upper()} | {label} | {key} | {view:.1f} | {timed:.1f} | {gap:+.1f} | {name}")
    print(f"lib_check: {len(compared)} port values compared with the netlist, "
          f"largest gap {max((abs(c[6]) for c in compared), default=0.0):.1f} ps")

    for fault in faults:
        print(f"lib_check: FAULT {fault}")
    if faults:
        print(f"lib_check: FAIL, {len(faults)} faults")
        return 1
    print(f"lib_check: PASS, every view value within {args.tolerance:g} ps of the netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
