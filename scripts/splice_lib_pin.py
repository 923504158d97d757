#!/usr/bin/env python3
"""Splice one pin's group into a timing view"""

import argparse
import re
import sys


def fail(message):
    print(f"splice: FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as view:
            return view.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def pin_span(text, pin, path):
    """Start and end of the pin's group, braces included"""
    matches = list(re.finditer(r'^[ \t]*pin\("' + re.escape(pin) + r'"\)\s*\{', text, re.M))
    if len(matches) != 1:
        fail(f"{path} has {len(matches)} groups of pin {pin}, expected 1")
    depth = 0
    for at in range(matches[0].end() - 1, len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                end = at + 1
                if text[end:end + 1] == "\n":
                    end += 1
                return matches[0].start(), end
    fail(f"{path}: the group of pin {pin} does not close")


def templates(text):
    """Each lu_table_template's variables and indices, by name"""
    found = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variables = tuple(re.findall(r"(variable_\d)\s*:\s*(\w+)", body))
        indices = tuple(re.findall(r'(index_\d)\s*\("([^"]*)"\)', body))
        found[match.group(1)] = (variables, indices)
    return found


def attributes(group):
    """The group's lines outside its timing groups"""
    kept = []
    depth = 0
    for line in group.splitlines():
        if depth == 0 and re.match(r"\s*timing\(\)\s*\{", line):
            depth = 1
            continue
        if depth:
            depth += line.count("{") - line.count("}")
            continue
        if line.strip():
            kept.append(line.strip())
    return kept


def arcs(group):
    return [(related, kind) for related, kind in
            re.findall(r'timing\(\)\s*\{\s*related_pin\s*:\s*"([^"]+)";\s*timing_type\s*:\s*(\w+);', group)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True, help="view that takes the group")
    parser.add_argument("--donor", required=True, help="view whose group is taken")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read both views and find the pin's groups
    view = read(args.view)
    donor = read(args.donor)
    view_start, view_end = pin_span(view, args.pin, args.view)
    donor_start, donor_end = pin_span(donor, args.pin, args.donor)
    old_group = view[view_start:view_end]
    group = donor[donor_start:donor_end]
    print(f"splice: {args.pin} in {args.view}, {len(arcs(old_group))} arcs, "
          f"in {args.donor}, {len(arcs(group))} arcs")
    if not arcs(group):
        fail(f"{args.donor} gives {args.pin} no arcs")

    # Compare the groups outside their timing
    # The writer fits an input's capacitance to the timing through its net, and
    # only the donor times scan_en, so the values may differ. The donor's group
    # is taken whole, but both groups must hold the same attributes.
    old_attributes = attributes(old_group)
    new_attributes = attributes(group)
    names = [re.match(r"\w*", line).group(0) for line in old_attributes]
    if names != [re.match(r"\w*", line).group(0) for line in new_attributes]:
        fail(f"{args.pin} has other attributes in the two views: {old_attributes} and {new_attributes}")
    for old, new in zip(old_attributes, new_attributes):
        if old != new:
            print(f"splice: {args.pin} {old} in the view, {new} in the donor, taken from the donor")

    # Point each table at a template of the view
    # Template names are numbered per view, so a donor name means another
    # table in the view. A table takes the view's template of the same
    # variables and indices, or one of the same variables with the donor's
    # indices written into the table, so that the view's header stays as it is.
    view_templates = templates(view)
    donor_templates = templates(donor)
    same = alike = 0

    def retarget(match):
        nonlocal same, alike
        kind, name, indent = match.group(1), match.group(2), match.group(3)
        if name not in donor_templates:
            fail(f"{args.donor} has no template {name}")
        variables, indices = donor_templates[name]
        for candidate, definition in view_templates.items():
            if definition == (variables, indices):
                same += 1
                return f"{kind}({candidate}) {{\n"
        for candidate, (candidate_variables, candidate_indices) in view_templates.items():
            if candidate_variables == variables and [k for k, _ in candidate_indices] == [k for k, _ in indices]:
                alike += 1
                lines = "".join(f'{indent}{key}("{values}");\n' for key, values in indices)
                return f"{kind}({candidate}) {{\n{lines}"
        fail(f"{args.view} has no template with the variables of {name}")

    group = re.sub(r"(\w+_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\((template_\d+)\)\s*\{\n(\s*)",
                   lambda match: retarget(match) + match.group(3), group)
    print(f"splice: {same} tables on a template of the view, {alike} with the donor's indices written in")

    # Write the view with the new group
    spliced = view[:view_start] + group + view[view_end:]
    with open(args.out, "w") as out:
        out.write(spliced)

    # Read the written view back and compare it outside the group
    written = read(args.out)
    start, end = pin_span(written, args.pin, args.out)
    if written[:start] != view[:view_start] or written[end:] != view[view_end:]:
        fail(f"{args.out} differs from {args.view} outside the group of {args.pin}")
    for related, kind in arcs(group):
        print(f"splice: {args.pin} {kind} to {related}")
    print(f"splice: wrote {args.out}, lines {view[:view_start].count(chr(10)) + 1} to "
          f"{view[:view_end].count(chr(10))} replaced by {group.count(chr(10))} lines")


if __name__ == "__main__":
    main()
