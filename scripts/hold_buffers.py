#!/usr/bin/env python3
"""Count the hold buffers of a layout by where they sit."""

import argparse
import collections
import glob
import os
import re
import sys


def read_outputs(paths):
    """Output pin names of each cell, from LEF views."""
    outputs = {}
    for path in paths:
        text = open(path).read()
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            names = set()
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                if re.search(r"DIRECTION OUTPUT", pin_body):
                    names.add(pin)
            outputs[macro] = names
    if not outputs:
        sys.exit("hold_buffers: no cells read from the LEF views")
    return outputs


def read_def(path):
    """Return masters by instance, macro names, pins by net and nets by pin."""
    text = open(path).read()
    comps = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not comps or not nets:
        sys.exit(f"hold_buffers: {path} has no COMPONENTS or NETS section")
    masters = {}
    for entry in comps.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if match:
            masters[match.group(1).replace("\\", "")] = match.group(2)
    if not masters:
        sys.exit(f"hold_buffers: no components read from {path}")
    net_pins = {}
    pin_net = {}
    for entry in re.split(r";\s*\n", nets.group(1)):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        body = match.group(2).split("+")[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
        net_pins[name] = pins
        for pin in pins:
            pin_net[pin] = name
    return masters, net_pins, pin_net


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--tsv")
    args = parser.parse_args()
    # Take pin directions from the kit's views unless --lef names them
    if not args.lef:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
        args.lef = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")) + glob.glob(os.path.join(platform, "fakeram*.lef")))

    outputs = read_outputs(args.lef)
    masters, net_pins, pin_net = read_def(args.def_file)
    missing = sorted({master for master in masters.values() if master not in outputs})
    if missing:
        sys.exit(f"hold_buffers: no view of {len(missing)} cells, such as {missing[0]}")
    holds = sorted(name for name in masters if re.fullmatch(r"hold\d+", name))
    is_hold = set(holds)

    def driver(net):
        """The driving pin of a net: a port (PIN), or an output pin."""
        for inst, pin in net_pins.get(net, []):
            if inst == "PIN":
                if pin not in ("VDD", "VSS"):
                    return ("PIN", pin)
            elif pin in outputs[masters[inst]]:
                return (inst, pin)
        return None

    def net_of(inst, pin):
        net = pin_net.get((inst, pin))
        if net is None:
            sys.exit(f"hold_buffers: {inst}/{pin} is on no net")
        return net

    def source(inst):
        """Walk back through buffers to the first other driver."""
        seen = 0
        while inst in is_hold or masters.get(inst, "").startswith("BUF"):
            found = driver(net_of(inst, "A"))
            if found is None:
                sys.exit(f"hold_buffers: the input net of {inst} has no driver")
            inst = found[0] if found[0] != "PIN" else "PIN:" + found[1]
            seen += 1
            if seen > 1000:
                sys.exit(f"hold_buffers: a loop of hold buffers at {inst}")
        return inst

    def sinks(inst):
        """Walk forward through hold buffers to the other loads."""
        found = []
        stack = [inst]
        while stack:
            here = stack.pop()
            for load, pin in net_pins.get(net_of(here, "Y"), []):
                if load in is_hold and pin == "A":
                    stack.append(load)
                elif load != here:
                    found.append((load, pin))
        return found

    def port_of(start):
        return start[4:] if start.startswith("PIN:") else None

    # Sort each hold buffer by its chain of hold buffers
    # A chain that starts at an input port, walked back through buffers of any
    # kind, is a port trunk. Any other chain is sorted by the pins it ends at,
    # the first of scan input, SRAM input, register data and other.
    counts = collections.Counter()
    rows = []
    for inst in holds:
        start = source(inst)
        port = port_of(start)
        if port is not None:
            place = "trunk " + re.sub(r"\[\d+\]$", "", port)
        else:
            kinds = set()
            for load, pin in sinks(inst):
                if load == "PIN":
                    kinds.add("other")
                elif masters.get(load, "").startswith("fakeram"):
                    kinds.add("sram")
                elif pin == "SI":
                    kinds.add("scan")
                elif pin == "D":
                    kinds.add("data")
                else:
                    kinds.add("other " + pin)
            others = sorted(kind for kind in kinds if kind.startswith("other"))
            place = next((kind for kind in ("scan", "sram", "data") if kind in kinds), others[0] if others else "other")
        counts[place] += 1
        rows.append((inst, masters[inst], start, place))

    label = f"{args.label}: " if args.label else ""
    print(f"hold_buffers: {label}{len(holds)} hold buffers in {args.def_file}")
    for place in sorted(counts, key=lambda key: (not key.startswith("trunk"), key)):
        print(f"hold_buffers: {label}{place:24s} {counts[place]:6d}")
    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write("instance\tcell\tsource\tplace\n")
            for row in rows:
                out.write("\t".join(row) + "\n")


if __name__ == "__main__":
    main()
