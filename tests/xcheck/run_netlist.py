#!/usr/bin/env python3
# Reset X check on the netlist

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
             "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]
MACRO_MODELS = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram7_128x64.sv"]
BENCH = "tests/xcheck/xcheck_tb.sv"
HOOK = "tools/sim_gate.sh"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
RESET_FLOP = re.compile(r"\b(DFFASRHQNx1_ASAP7_75t_(?:R|L|SL))\s+(\\(\S+))\s*\((.*?)\);", re.DOTALL)


def fail(message):
    print(f"xcheck_netlist: FAIL, {message}", flush=True)
    sys.exit(1)


def reset_flops(text, prefix):
    found = [match for match in RESET_FLOP.finditer(text) if match[3].startswith(prefix)]
    if not found:
        fail(f"no flop with an asynchronous reset matches {prefix}")
    return found


def tie_reset(text, prefix):
    # Tie RESETN to the SETN net, which is tied high
    for match in reversed(reset_flops(text, prefix)):
        pins = match[4]
        setn = re.search(r"\.SETN\(([^()]*)\)", pins)
        if not setn or not re.search(r"\bTIEHIx\w+\s+\S+\s*\(\.H\(" + re.escape(setn[1]) + r"\)\)", text):
            fail(f"SETN of {match[3]} is not tied high")
        pins = re.sub(r"\.RESETN\([^()]*\)", f".RESETN({setn[1]})", pins)
        print(f"xcheck_netlist: RESETN of {match[3]} tied to {setn[1]}", flush=True)
        text = text[:match.start(4)] + pins + text[match.end(4):]
    return text


def drop_reset(text, prefix):
    # Swap each for the flop without reset, keeping CLK, D and QN
    for match in reversed(reset_flops(text, prefix)):
        pins = [pin for pin in re.findall(r"\.\w+\([^()]*\)", match[4])
                if not pin.startswith((".RESETN", ".SETN"))]
        flavor = match[1].rsplit("_", 1)[1]
        swapped = f"DFFHQNx1_ASAP7_75t_{flavor} {match[2]} ({', '.join(pins)});"
        print(f"xcheck_netlist: {match[3]} swapped for a flop without reset", flush=True)
        text = text[:match.start()] + swapped + text[match.end():]
    return text


def write_models(kit, flavors, folder):
    # Give the other Vt flavors the kit's models under their own names
    files = []
    folder.mkdir(parents=True, exist_ok=True)
    for flavor in sorted(flavors):
        for name in KIT_FILES:
            source = kit / name
            if not source.is_file():
                fail(f"cell models not found: {source}")
            if flavor == "R":
                files.append(str(source))
                continue
            target = folder / f"{flavor}_{name}"
            target.write_text(source.read_text().replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}"))
            files.append(str(target))
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--work", default="build/own/xcheck")
    parser.add_argument("--timeout", type=int, default=300, help="seconds")
    parser.add_argument("--tie-reset", metavar="PREFIX",
                        help="bad input: tie off RESETN of the reset flops whose name starts with PREFIX")
    parser.add_argument("--drop-reset", metavar="PREFIX",
                        help="bad input: swap the reset flops whose name starts with PREFIX for flops without reset")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only when the testbench ends with BENCH FAIL")
    options = parser.parse_args()
    start = time.monotonic()
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)

    # Read the netlist, and break a copy of it when asked
    netlist = options.netlist
    if not os.path.isfile(netlist):
        fail(f"cannot read {netlist}")
    text = Path(netlist).read_text()
    if options.tie_reset or options.drop_reset:
        if options.tie_reset:
            text = tie_reset(text, options.tie_reset)
        if options.drop_reset:
            text = drop_reset(text, options.drop_reset)
        netlist = str(work / "broken.v")
        Path(netlist).write_text(text)
    cells = {match[2]: match[1] for match in INSTANCE.finditer(text) if match[1] not in KEYWORDS}
    if not cells:
        fail(f"no cell instances found in {netlist}")
    print(f"xcheck_netlist: {netlist}, {len(cells)} instances", flush=True)

    # Collect the models and check that every cell has one
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                                   / "platforms" / "asap7"))
    flavors = {match[1] for match in (re.search(r"_ASAP7_75t_(R|L|SL)$", cell) for cell in set(cells.values()))
               if match}
    models = write_models(platform / "verilog" / "stdcell", flavors, work / "models")
    known = set()
    for path in models + MACRO_MODELS:
        known |= set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(errors="replace"), re.MULTILINE))
    missing = sorted(set(cells.values()) - known)
    if missing:
        fail(f"no model for {len(missing)} cells: {' '.join(missing[:8])}")

    # Write the file list
    listing = work / "files.f"
    listing.write_text("\n".join(models + MACRO_MODELS + [netlist, BENCH]) + "\n")

    # Simulate through the netlist hook
    log_path = work / "xcheck.log"
    print(f"xcheck_netlist: simulating, log in {log_path}, at most {options.timeout} s", flush=True)
    with open(log_path, "w") as log:
        try:
            status = subprocess.run([HOOK, "xcheck_tb", str(listing)], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=options.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"simulation passed its time limit of {options.timeout} s, see {log_path}")
    elapsed = time.monotonic() - start
    lines = [line.strip() for line in log_path.read_text(errors="replace").splitlines() if line.strip()]
    for line in lines:
        if line.startswith("xcheck:"):
            print(line, flush=True)
    last = lines[-1] if lines else "nothing"

    # Judge on the closing line alone
    if options.expect_fail:
        if last == "BENCH FAIL" and status != 0:
            print(f"xcheck_netlist: PASS, the broken netlist failed as expected in {elapsed:.0f} s", flush=True)
            return
        fail(f"the broken netlist ended with '{last}', exit {status}, not with BENCH FAIL, see {log_path}")
    if status != 0 or last != "BENCH PASS":
        fail(f"simulator exit {status}, last line '{last}' after {elapsed:.0f} s, see {log_path}")
    print(f"xcheck_netlist: PASS in {elapsed:.0f} s", flush=True)


if __name__ == "__main__":
    main()
