#!/usr/bin/env python3
"""Deliberate test bug: scale every table of the delay and constraint arcs in a Liberty view.

Usage: liberty_faster.py LIBERTY FACTOR. With a factor below 1 the view promises shorter delays and
setup times than the layout has, so a comparison with flat timing must find it optimistic for setup.
The file is replaced, not written into, since a build folder can be a tree of links to another build.
"""

import os
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: liberty_faster.py LIBERTY FACTOR")
    path, factor = sys.argv[1], float(sys.argv[2])
    text = open(path).read()
    pattern = re.compile(r"(\b(?:%s)\s*\([^)]*\)\s*\{[^}]*?values\s*\()([^)]*)(\))" % "|".join(TABLES), re.S)
    count = 0

    def scale(match):
        nonlocal count
        count += 1
        body = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", lambda number: f"{float(number[0]) * factor:.6g}",
                      match[2])
        return match[1] + body + match[3]

    text = pattern.sub(scale, text)
    if count == 0:
        sys.exit(f"liberty_faster: no delay or constraint table found in {path}")
    os.remove(path)
    with open(path, "w") as output:
        output.write(text)
    print(f"liberty_faster: {count} tables of {path} scaled by {factor:g}")


if __name__ == "__main__":
    main()
