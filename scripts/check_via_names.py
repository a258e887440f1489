#!/usr/bin/env python3
"""Via definitions that a top and its hardened partition share by name must be drawn alike.

The final stage streams the top's DEF and then reads the partition's GDS into the same layout, and a cell that both
define under one name takes the shapes of both. pdngen names a generated via by its layers, cut rows and columns and
cut pitches, not by its enclosures, so a top whose straps differ in width from the partition's can generate a via
of the same name and another shape. In slice-route-14, VIA45_1_2_58_58 under the top's 0.408 um M5 straps carried
an M5 enclosure of that width into every rail via of the partitions, and sign-off's lvs found the partition no longer
drawn as in its own GDS. This check compares the VIAS sections of the two DEFs and fails on any name that both use
with different definitions, or when either DEF has no VIAS section.

Usage: check_via_names.py TOP.def PARTITION.def
"""
import re
import sys


def vias(path):
    text = open(path).read()
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    if not section:
        sys.exit(f"FAIL: no VIAS section in {path}")
    found = {}
    for entry in re.split(r"^\s*-\s+", section.group(1), flags=re.M)[1:]:
        name, _, body = entry.partition("\n")
        name = name.split()[0]
        found[name] = " ".join((name + " " + body).split()[1:]).rstrip(" ;")
        # A definition in one line keeps its fields after the name
        if not found[name]:
            found[name] = " ".join(entry.split()[1:]).rstrip(" ;")
    if not found:
        sys.exit(f"FAIL: the VIAS section of {path} could not be read")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    top, part = vias(sys.argv[1]), vias(sys.argv[2])
    shared = sorted(set(top) & set(part))
    differ = [name for name in shared if top[name] != part[name]]
    for name in differ:
        print(f"  {name}\n    top:       {top[name]}\n    partition: {part[name]}")
    if differ:
        print(f"FAIL: {len(differ)} of {len(shared)} shared via names are drawn differently: {' '.join(differ)}")
        return 1
    print(f"PASS: {len(shared)} via names shared by the top ({len(top)}) and the partition ({len(part)}), all alike")
    return 0


if __name__ == "__main__":
    sys.exit(main())
