#!/usr/bin/env python3
"""Copy a SPEF file without the *D_NET sections of the nets listed.

A repair round reads the extracted parasitics over its placement estimates.
A net that the round joined from several (a removed buffer's input and
output nets) still has its old, partial section in the file, which would
time the joined net without the wire to its new loads; dropped from the
copy, the net keeps its placement estimate (rebuffer_chains.tcl).

usage: spef_drop_nets.py IN OUT NETS   (NETS: one net name a line)
Every listed net must be found in the name map, or the script fails.
"""
import sys


def unescape(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, listing = sys.argv[1:]
    with open(listing) as handle:
        wanted = {unescape(line.strip()) for line in handle if line.strip()}
    indices = set()
    found = set()
    dropped = 0
    with open(source) as spef, open(target, "w") as out:
        in_map = False
        skipping = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                index, _, name = line.rstrip("\n").partition(" ")
                if unescape(name.strip()) in wanted:
                    indices.add(index)
                    found.add(unescape(name.strip()))
            if line.startswith("*D_NET "):
                key = line.split()[1]
                if key in indices or unescape(key) in wanted:
                    skipping = True
                    dropped += 1
                    found.add(unescape(key))
                    continue
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            out.write(line)
    missing = wanted - found
    if missing:
        sys.exit(f"spef_drop_nets: {len(missing)} nets not in {source}, e.g. {sorted(missing)[:3]}")
    print(f"spef_drop_nets: {dropped} net sections of {len(wanted)} nets dropped from {source}")


if __name__ == "__main__":
    main()
