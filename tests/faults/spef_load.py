#!/usr/bin/env python3
"""Deliberate test bug: add a ground capacitance at one pin of an extracted net in a SPEF file.

Usage: spef_load.py SPEF PIN CAPACITANCE_FF, where PIN is a port or INSTANCE/PIN of the netlist. A register's
instance name may leave out the suffix that synthesis gives it ($_SDFF_PP0_ and the like).
"""

import os
import re
import sys


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def main():
    path, pin, added_ff = sys.argv[1], sys.argv[2], float(sys.argv[3])
    lines = open(path).read().split("\n")
    if "*C_UNIT 1 PF" not in lines:
        sys.exit(f"spef_load: {path} does not give capacitance in pF")

    index = {}
    for line in lines:
        if line.startswith("*PORTS"):
            break
        if match := re.match(r"^(\*\d+) (\S+)$", line):
            index[plain(match[2])] = match[1]
    instance, _, pin_name = pin.rpartition("/")
    if instance and instance not in index:
        found = [name for name in index if name.startswith(instance + "$")]
        if len(found) != 1:
            sys.exit(f"spef_load: {len(found)} instances named {instance} in {path}")
        instance = found[0]
    node = f"{index[instance]}:{pin_name}" if instance else pin

    # the net whose connection list holds the pin
    start = None
    for number, line in enumerate(lines):
        if line.startswith("*D_NET "):
            start = number
        elif start is not None and re.match(rf"^\*[PI] {re.escape(node)} ", line):
            break
    else:
        sys.exit(f"spef_load: no net connects {pin} in {path}")
    header = lines[start].split()
    cap_start = lines.index("*CAP", start)
    cap_end = next(number for number in range(cap_start + 1, len(lines)) if lines[number] in ("*RES", "*END"))
    last = max(int(line.split()[0]) for line in lines[cap_start + 1:cap_end])
    added_pf = added_ff / 1000.0
    lines.insert(cap_end, f"{last + 1} {node} {added_pf:g}")
    lines[start] = f"*D_NET {header[1]} {float(header[2]) + added_pf:g}"

    # replace the file rather than write into it, since a build folder may hold links to another one
    temporary = path + ".fault"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines))
    os.replace(temporary, path)
    print(f"spef_load: {added_ff:g} fF added at {pin} on net {header[1]} of {path}")


if __name__ == "__main__":
    main()
