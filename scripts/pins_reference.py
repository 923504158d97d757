#!/usr/bin/env python3
"""Pin reference from a layout's DEF"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--source", required=True, help="what the DEF is, for the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()

    # Keep the header, the die and the pins
    header = []
    for line in text.splitlines():
        if line.startswith(("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")):
            header.append(line)
        if line.startswith("DIEAREA"):
            break
    pins = re.search(r"\nPINS \d+ ;\n.*?\nEND PINS\n", text, re.S)
    if len(header) != 6 or not pins:
        sys.exit(f"pins_reference: {args.def_file} lacks a header line or its pins")

    with open(args.out, "w") as out:
        out.write(f"# Pins and die of {args.source}, written by scripts/pins_reference.py\n")
        out.write("\n".join(header) + "\n")
        out.write(pins.group(0).lstrip("\n"))
        out.write("END DESIGN\n")
    count = int(re.search(r"PINS (\d+) ;", pins.group(0)).group(1))
    print(f"pins_reference: {count} pins written to {args.out}")


if __name__ == "__main__":
    main()
