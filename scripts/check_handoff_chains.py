#!/usr/bin/env python3
# Scan chain view against the hand-off netlist

import argparse
import glob
import gzip
import itertools
import os
import re
import sys
import time
from pathlib import Path

CLOCKS = ("core_clk", "fab_clk")
SCAN_ENABLE = "scan_en"
MACRO_VIEWS = ["fakeram_256x128.lib", "fakeram7_128x64.lib"]
VT_TAGS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SPARE_PREFIX = "spare_"
FAULTS_SHOWN = 12
DEPTH_LIMIT = 64


def say(message):
    print(f"chain_check: {message}", flush=True)


def stop(message):
    say(f"FAIL, {message}")
    sys.exit(1)


# Liberty functions

TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def parse_function(text):
    tokens = [match.group(1) or match.group(2) or match.group(3) for match in TOKEN.finditer(text)
              if match.group(0).strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [both()]
        while peek() in ("+", "|"):
            take()
            terms.append(both())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def both():
        terms = [exclusive()]
        while peek() is not None and (peek() in ("*", "&", "(", "!") or re.match(r"\w", peek())):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return ("and", terms) if len(terms) > 1 else terms[0]

    def exclusive():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return ("xor", terms) if len(terms) > 1 else terms[0]

    def unary():
        token = peek()
        if token is None:
            raise ValueError(f"function '{text}' ends early")
        if token == "!":
            take()
            node = ("not", unary())
        elif token == "(":
            take()
            node = either()
            if take() != ")":
                raise ValueError(f"function '{text}' has an unclosed parenthesis")
        elif token in ("0", "1"):
            take()
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            take()
            node = ("name", token)
        else:
            raise ValueError(f"function '{text}' has '{token}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = either()
    if position != len(tokens):
        raise ValueError(f"function '{text}' has '{tokens[position]}' left over")
    return tree


def evaluate(tree, values):
    kind, operand = tree
    if kind == "const":
        return operand
    if kind == "name":
        return values[operand]
    if kind == "not":
        return 1 - evaluate(operand, values)
    results = [evaluate(term, values) for term in operand]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) % 2


def names_in(tree):
    kind, operand = tree
    if kind == "name":
        return {operand}
    if kind == "not":
        return names_in(operand)
    if kind == "const":
        return set()
    return set().union(*(names_in(term) for term in operand))


# Liberty views

LIBERTY_ITEM = re.compile(
    r"(?:^|\{)\s*(?:(cell|pin|bus|ff|latch|statetable)\s*\(([^)]*)\)"
    r"|(direction|function|next_state|clocked_on|state_function|table|clock_gating_integrated_cell)"
    r"\s*:\s*(\"[^\"]*\"|[^;\n]*))", re.MULTILINE)


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as view:
        text = view.read().replace("\\\n", " ")
    cell = pin = group = None
    for match in LIBERTY_ITEM.finditer(text):
        kind, name, attribute, value = match.groups()
        if kind == "cell":
            cell = {"pins": {}, "functions": {}, "states": [], "statetable": None, "gate": None}
            cells[name.strip().strip('"')] = cell
            pin = group = None
        elif cell is None:
            continue
        elif kind in ("pin", "bus"):
            pin = name.strip().strip('"')
            cell["pins"].setdefault(pin, None)
            group = None
        elif kind in ("ff", "latch"):
            variables = [part.strip().strip('"') for part in name.split(",")]
            group = {"kind": kind, "state": variables[0], "complement": variables[1] if len(variables) > 1 else None}
            cell["states"].append(group)
            pin = None
        elif kind == "statetable":
            inputs, outputs = [part.strip().strip('"').split() for part in name.split(",")]
            group = {"kind": "statetable", "inputs": inputs, "outputs": outputs, "rows": []}
            cell["statetable"] = group
            pin = None
        elif attribute == "direction" and pin is not None:
            cell["pins"][pin] = value.strip()
        elif attribute in ("function", "state_function") and pin is not None:
            cell["functions"][pin] = value.strip().strip('"')
        elif attribute in ("next_state", "clocked_on") and group is not None and group["kind"] in ("ff", "latch"):
            group[attribute] = value.strip().strip('"')
        elif attribute == "table" and group is not None and group["kind"] == "statetable":
            group["rows"] = [row.split(":") for row in value.strip().strip('"').split(",") if row.strip()]
        elif attribute == "clock_gating_integrated_cell":
            cell["gate"] = value.strip().strip('"')
    return len(text)


def liberty_files(platform, tags):
    folder = Path(platform) / "lib" / "NLDM"
    files = []
    for tag in sorted(tags):
        vt = VT_TAGS[tag]
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            found = glob.glob(str(folder / f"asap7sc7p5t_{group}_{vt}_TT_nldm_2*.lib*"))
            if len(found) != 1:
                stop(f"expected one {group} {vt} TT view in {folder}, found {len(found)}")
            files += found
        files.append(str(folder / f"asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib"))
    files += [str(folder / name) for name in MACRO_VIEWS]
    for path in files:
        if not os.path.isfile(path):
            stop(f"cannot read {path}")
    return files


# Roles of the cells on scan and clock paths

def role_of(cell):
    """Buffer, inverter, scan flop, clock gate or other, from the cell's Liberty functions"""
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]

    # Classify one-input cells by their truth table
    if len(inputs) == 1 and len(outputs) == 1 and not cell["states"] and cell["statetable"] is None:
        function = cell["functions"].get(outputs[0])
        if function is None:
            return {"kind": "other"}
        tree = parse_function(function)
        table = tuple(evaluate(tree, {inputs[0]: value}) for value in (0, 1))
        if table == (0, 1):
            return {"kind": "buffer", "input": inputs[0], "output": outputs[0], "inverts": 0}
        if table == (1, 0):
            return {"kind": "buffer", "input": inputs[0], "output": outputs[0], "inverts": 1}
        return {"kind": "other"}

    # Find the flop's next state from SI with SE at 1
    if len(cell["states"]) == 1 and cell["states"][0]["kind"] == "ff" and {"SE", "SI"} <= set(inputs):
        state = cell["states"][0]
        clock = parse_function(state["clocked_on"])
        if names_in(clock) - set(inputs) or len(names_in(clock)) != 1:
            return {"kind": "other"}
        clock_pin = names_in(clock).pop()
        next_state = parse_function(state["next_state"])
        others = sorted(names_in(next_state) - {"SE", "SI"})
        polarity = set()
        for values in itertools.product((0, 1), repeat=len(others)):
            assignment = dict(zip(others, values), SE=1)
            polarity.add(tuple(evaluate(next_state, dict(assignment, SI=bit)) for bit in (0, 1)))
        if polarity == {(0, 1)}:
            stored = 0
        elif polarity == {(1, 0)}:
            stored = 1
        else:
            return {"kind": "other"}

        # Take the output that shows the state
        for pin in outputs:
            function = cell["functions"].get(pin, "").strip()
            if function == state["state"]:
                return {"kind": "scan", "input": "SI", "output": pin, "clock": clock_pin,
                        "inverts": stored, "rising": evaluate(clock, {clock_pin: 1}) == 1}
            if function == state["complement"]:
                return {"kind": "scan", "input": "SI", "output": pin, "clock": clock_pin,
                        "inverts": 1 - stored, "rising": evaluate(clock, {clock_pin: 1}) == 1}
        return {"kind": "other"}

    # Check that the gate passes CLK with SE at 1
    # With SE at 1 the latch must load 1 while CLK is low and keep it while
    # CLK is high, so the output function reduces to CLK itself.
    table = cell["statetable"]
    if cell["gate"] and table is not None and len(table["outputs"]) == 1 and len(outputs) == 1:
        try:
            clock_column = table["inputs"].index("CLK")
            enable_column = table["inputs"].index("SE")
        except ValueError:
            return {"kind": "other"}
        loads = set()
        for row in table["rows"]:
            if len(row) != 3:
                return {"kind": "other"}
            levels = row[0].split()
            if levels[enable_column] in ("H", "-"):
                loads.add((levels[clock_column], row[2].strip()))
        function = cell["functions"].get(outputs[0])
        if {level for clock, level in loads if clock == "L"} != {"H"} \
                or not {level for clock, level in loads if clock == "H"} <= {"N", "H"} or function is None:
            return {"kind": "other"}
        tree = parse_function(function)
        state = table["outputs"][0]
        if tuple(evaluate(tree, {"CLK": bit, state: 1}) for bit in (0, 1)) != (0, 1):
            return {"kind": "other"}
        return {"kind": "gate", "input": "CLK", "output": outputs[0]}
    return {"kind": "other"}


# Hand-off netlist

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBdDhH][0-9a-fA-FxzXZ_]+|\d+|[^\s\w]")


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = NETLIST_TOKEN.findall(text)
    ports = {}
    instances = {}
    statement = []
    modules = 0
    for token in tokens:
        if token != ";":
            statement.append(token)
            continue
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            modules += 1
        elif head in ("input", "output", "inout"):
            bits = None
            names = statement[1:]
            if names and names[0] == "[":
                high, low = int(names[1]), int(names[3])
                bits = range(min(high, low), max(high, low) + 1)
                names = names[5:]
            for name in (part for part in names if part != ","):
                if bits is None:
                    ports[name] = head
                else:
                    for bit in bits:
                        ports[f"{name}[{bit}]"] = head
        elif head in ("wire", "assign", "endmodule", "supply0", "supply1"):
            if head == "assign":
                stop(f"{path} has an assign statement, which this check does not follow")
        else:
            instances[name_of(statement[1])] = {"cell": head, "pins": connections(statement, path)}
        statement = []
    if modules != 1:
        stop(f"{path} holds {modules} modules, expected one flat module")
    return ports, instances


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def connections(statement, path):
    pins = {}
    index = 2
    if statement[index] != "(":
        stop(f"{path}: cannot read instance {statement[1]}")
    index += 1
    while index < len(statement) and statement[index] != ")":
        if statement[index] == ",":
            index += 1
            continue
        if statement[index] != "." or statement[index + 2] != "(":
            stop(f"{path}: cannot read the pins of {statement[1]} near '{' '.join(statement[index:index + 4])}'")
        pin = statement[index + 1]
        index += 3
        nets = []
        while statement[index] != ")":
            if statement[index] not in ("{", "}", ","):
                if re.match(r"\d+'", statement[index]):
                    stop(f"{path}: {statement[1]} pin {pin} is tied to a constant, which this check does not follow")
                nets.append(name_of(statement[index]))
            index += 1
        pins[pin] = nets
        index += 1
    return pins


def connect(ports, instances, cells):
    """Drivers and loads of each net"""
    drivers = {}
    loads = {}
    for port, direction in ports.items():
        if direction == "input":
            drivers.setdefault(port, []).append(("port", port))
        else:
            loads.setdefault(port, []).append(("port", port))
    unknown = {}
    for name, instance in instances.items():
        cell = cells.get(instance["cell"])
        for pin, nets in instance["pins"].items():
            direction = cell["pins"].get(pin) if cell else None
            for net in nets:
                if direction is None:
                    unknown.setdefault(net, []).append((name, pin))
                elif direction == "output":
                    drivers.setdefault(net, []).append((name, pin))
                else:
                    loads.setdefault(net, []).append((name, pin))
    return drivers, loads, unknown


class Design:
    def __init__(self, ports, instances, cells):
        self.instances = instances
        self.drivers, self.loads, self.unknown = connect(ports, instances, cells)
        self.clock_of_net = {}
        self.roles = {}
        for cell in {instance["cell"] for instance in instances.values()}:
            try:
                self.roles[cell] = role_of(cells[cell]) if cell in cells else {"kind": "unknown"}
            except ValueError as error:
                stop(f"cannot read the Liberty functions of {cell}: {error}")

    def role(self, instance):
        return self.roles[self.instances[instance]["cell"]]

    def net(self, instance, pin):
        nets = self.instances[instance]["pins"].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def source(self, net, through_gates):
        """Port that drives a net through buffers, inverters and, if asked, clock gates, and its parity"""
        parity = 0
        cells = []
        for _ in range(DEPTH_LIMIT):
            drivers = self.drivers.get(net, [])
            if net in self.unknown:
                instance, pin = self.unknown[net][0]
                return None, parity, f"net {net} reaches {instance}/{pin} of {self.instances[instance]['cell']}, " \
                    "a cell or pin without a Liberty view", cells
            if len(drivers) != 1:
                return None, parity, f"net {net} has {len(drivers)} drivers", cells
            instance, pin = drivers[0]
            if instance == "port":
                return pin, parity, None, cells
            role = self.role(instance)
            cell = self.instances[instance]["cell"]
            if role["kind"] == "buffer" or (role["kind"] == "gate" and through_gates):
                parity ^= role.get("inverts", 0)
                cells.append(instance)
                net = self.net(instance, role["input"])
                if net is None:
                    return None, parity, f"{instance} has no net on {role['input']}", cells
                continue
            return None, parity, f"{instance} ({cell}, pin {pin}) drives net {net}", cells
        return None, parity, f"no port within {DEPTH_LIMIT} cells of net {net}", cells

    def clock(self, instance, pin):
        net = self.net(instance, pin)
        if net is None:
            return None, f"{instance} has no net on {pin}"
        if net not in self.clock_of_net:
            port, parity, problem, _ = self.source(net, through_gates=True)
            self.clock_of_net[net] = (port, parity, problem)
        port, parity, problem = self.clock_of_net[net]
        if problem:
            return None, problem
        if port not in CLOCKS:
            return None, f"clock of {instance} comes from port {port}"
        if parity:
            return None, f"clock of {instance} is {port} inverted"
        return port, None

    def hop(self, net):
        """Scan inputs and scan-out ports reached from a net through buffers and inverters"""
        reached = []
        dead = []
        pending = [(net, 0, [])]
        seen = set()
        while pending:
            net, parity, cells = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.unknown.get(net, []):
                dead.append(f"net {net} reaches {instance}/{pin} of {self.instances[instance]['cell']}, "
                            "a cell or pin without a Liberty view")
            for instance, pin in self.loads.get(net, []):
                if instance == "port":
                    if pin.startswith("scan_out["):
                        reached.append(("port", pin, parity, cells))
                    continue
                role = self.role(instance)
                if role["kind"] == "scan" and pin == role["input"]:
                    reached.append((instance, pin, parity, cells))
                elif role["kind"] == "buffer" and pin == role["input"]:
                    output = self.net(instance, role["output"])
                    if output is not None:
                        pending.append((output, parity ^ role["inverts"], cells + [instance]))
        return reached, dead


# Chain view

def read_view(path):
    chains = []
    chain = None
    with open(path) as view:
        for number, line in enumerate(view, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            header = re.fullmatch(r"chain (\d+) (scan_in\[\d+\]) (\S+) length (\d+)", " ".join(fields))
            if header:
                if int(header[1]) in {done["index"] for done in chains}:
                    stop(f"{path}:{number}: chain {header[1]} is listed twice")
                if chain is not None:
                    stop(f"{path}:{number}: chain {header[1]} starts before chain {chain['index']} ends")
                chain = {"index": int(header[1]), "scan_in": header[2], "clock": header[3],
                         "length": int(header[4]), "flops": [], "scan_out": None}
                continue
            if chain is None:
                stop(f"{path}:{number}: unparsed line '{text}'")
            if len(fields) == 4 and fields[0].isdigit() and fields[3] in ("0", "1"):
                chain["flops"].append({"position": int(fields[0]), "name": fields[1], "clock": fields[2],
                                       "inversion": int(fields[3])})
                continue
            tail = re.fullmatch(r"(scan_out\[\d+\]) inversion ([01])", " ".join(fields))
            if tail:
                chain["scan_out"] = (tail[1], int(tail[2]))
                chains.append(chain)
                chain = None
                continue
            stop(f"{path}:{number}: unparsed line '{text}'")
    if chain is not None:
        stop(f"{path}: chain {chain['index']} has no scan_out line")
    if not chains:
        stop(f"{path} lists no chains")
    for chain in chains:
        positions = [flop["position"] for flop in chain["flops"]]
        if positions != list(range(1, len(positions) + 1)):
            stop(f"{path}: chain {chain['index']} positions do not run from 1 in steps of 1")
        if len(positions) != chain["length"]:
            stop(f"{path}: chain {chain['index']} lists {len(positions)} flops under a length of {chain['length']}")
    return chains


# Trace and compare

def trace(design, index, faults):
    start = f"scan_in[{index}]"
    flops = []
    cells = 0
    net = start
    parity = 0
    visited = set()
    while True:
        reached, dead = design.hop(net)
        where = flops[-1]["name"] if flops else start
        for problem in dead:
            faults.append(f"chain {index}: after {where}, {problem}")
        if not reached:
            feeds = ", ".join(f"{name}/{pin}" for name, pin in design.loads.get(net, [])[:3]) or "nothing"
            faults.append(f"chain {index}: dead end after {where} (position {len(flops)}), net {net} feeds {feeds}")
            return flops, None, cells
        if len(reached) > 1:
            targets = ", ".join(f"{name}/{pin}" for name, pin, _, _ in reached[:4])
            faults.append(f"chain {index}: fork after {where} into {len(reached)} ends: {targets}")
            return flops, None, cells
        instance, pin, hop_parity, hop_cells = reached[0]
        cells += len(hop_cells)
        parity ^= hop_parity
        if instance == "port":
            if pin != f"scan_out[{index}]":
                faults.append(f"chain {index} ends at {pin}")
            return flops, (pin, parity), cells
        if instance in visited:
            faults.append(f"chain {index}: loop back to {instance} after {where}")
            return flops, None, cells
        visited.add(instance)
        role = design.role(instance)
        clock, problem = design.clock(instance, role["clock"])
        if problem:
            faults.append(f"chain {index}: position {len(flops) + 1} {instance}: {problem}")
        if not role["rising"]:
            faults.append(f"chain {index}: {instance} is not clocked on the rising edge")
        parity ^= role["inverts"]
        flops.append({"name": instance, "clock": clock or "unknown", "inversion": parity})
        net = design.net(instance, role["output"])
        if net is None:
            faults.append(f"chain {index}: {instance} has no net on {role['output']}")
            return flops, None, cells


def compare(index, viewed, traced, scan_out, faults):
    found = []
    if viewed["scan_in"] != f"scan_in[{index}]":
        found.append(f"chain {index}: view names scan-in {viewed['scan_in']}")
    clocks = sorted({flop["clock"] for flop in traced})
    if clocks != [viewed["clock"]]:
        found.append(f"chain {index}: view clock {viewed['clock']}, netlist clocks {' '.join(clocks) or 'none'}")
    if viewed["length"] != len(traced):
        found.append(f"chain {index}: view length {viewed['length']}, netlist {len(traced)}")
    if scan_out is not None and viewed["scan_out"] != scan_out:
        found.append(f"chain {index}: view ends at {viewed['scan_out'][0]} inversion {viewed['scan_out'][1]}, "
                     f"netlist at {scan_out[0]} inversion {scan_out[1]}")
    for position, (seen, actual) in enumerate(itertools.zip_longest(viewed["flops"], traced), 1):
        if seen is None or actual is None:
            continue
        for key in ("name", "clock", "inversion"):
            if seen[key] != actual[key]:
                found.append(f"chain {index} position {position}: {key} in view {seen[key]}, in netlist {actual[key]}")
    faults += found
    return len(found)


def check_enables(design, faults):
    """SE of every scan flop and clock gate from scan_en, not inverted"""
    counts = {"scan": 0, "gate": 0, "spare": 0}
    bad = []
    for instance in design.instances:
        role = design.role(instance)
        if role["kind"] not in ("scan", "gate"):
            continue
        if role["kind"] == "scan" and instance.startswith(SPARE_PREFIX):
            counts["spare"] += 1
            continue
        counts[role["kind"]] += 1
        net = design.net(instance, "SE")
        if net is None:
            bad.append(f"{instance} has no net on SE")
            continue
        port, parity, problem, _ = design.source(net, through_gates=False)
        if problem:
            bad.append(f"SE of {instance}: {problem}")
        elif port != SCAN_ENABLE or parity:
            bad.append(f"SE of {instance} comes from {'inverted ' if parity else ''}{port}")
    for problem in bad[:FAULTS_SHOWN]:
        faults.append(problem)
    if len(bad) > FAULTS_SHOWN:
        faults.append(f"{len(bad) - FAULTS_SHOWN} more scan enables not from scan_en")
    return counts, len(bad)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--platform", default=os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    options = parser.parse_args()
    start = time.monotonic()

    # Read the view and the netlist
    for path in (options.view, options.netlist):
        if not os.path.isfile(path):
            stop(f"cannot read {path}")
    chains = read_view(options.view)
    say(f"{options.view}: {len(chains)} chains, {sum(len(chain['flops']) for chain in chains)} flops")
    ports, instances = read_netlist(options.netlist)
    say(f"{options.netlist}: {len(instances)} instances, {len(ports)} port bits")
    for port in [SCAN_ENABLE, *CLOCKS]:
        if ports.get(port) != "input":
            stop(f"{options.netlist} has no input port {port}")

    # Read the kit's views of the cells in use
    cell_names = {instance["cell"] for instance in instances.values()}
    tags = {match[1] for match in (re.search(r"_ASAP7_75t_(R|L|SL)$", cell) for cell in cell_names) if match}
    cells = {}
    size = 0
    for path in liberty_files(options.platform, tags):
        size += read_liberty(path, cells)
    say(f"Liberty: {len(cells)} cells of {' '.join(VT_TAGS[tag] for tag in sorted(tags))} at TT and the SRAMs, "
        f"{size // 1000000} MB read")

    # Name the roles of the cells in use
    design = Design(ports, instances, cells)
    roles = {}
    for cell, role in design.roles.items():
        roles.setdefault(role["kind"], []).append(cell)
    connected = sorted({instances[instance]["cell"] for pins in design.unknown.values() for instance, _ in pins})
    say(f"cell roles: {len(roles.get('buffer', []))} buffers and inverters, {len(roles.get('scan', []))} scan flops, "
        f"{len(roles.get('gate', []))} clock gates, {len(roles.get('other', []))} others, "
        f"{len(roles.get('unknown', []))} without a Liberty view")
    if connected:
        say(f"{len(connected)} cells with pins unknown to the Liberty views: {' '.join(connected[:6])}, "
            "a fault where a chain, clock or scan enable reaches them")
    faults = []

    # Check the scan enables
    counts, bad = check_enables(design, faults)
    say(f"SE from scan_en: {counts['scan']} scan flops and {counts['gate']} clock gates traced, {bad} faults, "
        f"{counts['spare']} spare scan flops left out")

    # Trace each chain and compare it with the view
    scan_ins = sorted((port for port in ports if port.startswith("scan_in[")), key=lambda name: int(name[8:-1]))
    if len(scan_ins) != len(chains):
        faults.append(f"the netlist has {len(scan_ins)} scan-in ports, the view {len(chains)} chains")
    by_index = {chain["index"]: chain for chain in chains}
    chained = set()
    for port in scan_ins:
        index = int(port[8:-1])
        began = time.monotonic()
        before = len(faults)
        traced, scan_out, cells_on_hops = trace(design, index, faults)
        chained |= {flop["name"] for flop in traced}
        viewed = by_index.get(index)
        if viewed is None:
            faults.append(f"chain {index} is missing from the view")
            differences = "not in the view"
        else:
            differences = compare(index, viewed, traced, scan_out, faults)
            differences = "matches the view" if not differences else f"{differences} differences from the view"
        clocks = " ".join(sorted({flop["clock"] for flop in traced})) or "no clock"
        ending = f"{scan_out[0]} inversion {scan_out[1]}" if scan_out else "no scan-out"
        say(f"chain {index}: {port} to {ending}, {len(traced)} flops on {clocks}, {cells_on_hops} cells on hops, "
            f"{differences}, {time.monotonic() - began:.2f} s")
        if len(faults) - before > FAULTS_SHOWN:
            del faults[before + FAULTS_SHOWN:]
            faults.append(f"chain {index}: further differences left out")
    for index in sorted(set(by_index) - {int(port[8:-1]) for port in scan_ins}):
        faults.append(f"view chain {index} has no scan-in port in the netlist")

    # Allow only spares outside the chains
    loose = sorted(name for name in instances if design.role(name)["kind"] == "scan"
                   and name not in chained and not name.startswith(SPARE_PREFIX))
    if loose:
        faults.append(f"{len(loose)} scan flops are in no chain, e.g. {' '.join(loose[:3])}")

    # Report
    for fault in faults:
        say(f"FAULT {fault}")
    elapsed = time.monotonic() - start
    if faults:
        say(f"FAIL, {len(faults)} fault{'s' if len(faults) > 1 else ''}, {elapsed:.0f} s")
        return 1
    say(f"PASS, {len(chains)} chains and {len(chained)} flops as in the view, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
