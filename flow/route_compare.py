#!/usr/bin/env python3
# ============================================================================
# route_compare.py    compare two detailed routes of one database
# ============================================================================
"""Usage: route_compare.py FOLDER_A FOLDER_B

Each folder is one output of flow/route_repeat.tcl. Prints the violation
counts by iteration side by side, and the nets whose routed wires differ.
Exits 1 when the routes differ and 2 when a folder lacks a file."""

import hashlib
import re
import sys
from pathlib import Path


def counts(folder):
    return [int(line) for line in (folder / "counts.txt").read_text().split()]


def net_wires(folder):
    text = (folder / "routed.def").read_text()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        raise ValueError(f"{folder}/routed.def has no NETS section")
    wires = {}
    for entry in match.group(1).split(";\n"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        routed = entry[entry.find("+ ROUTED"):] if "+ ROUTED" in entry else ""
        wires[name] = hashlib.sha1(routed.encode()).hexdigest()
    return wires


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    first, second = Path(sys.argv[1]), Path(sys.argv[2])
    try:
        counts_a, counts_b = counts(first), counts(second)
        wires_a, wires_b = net_wires(first), net_wires(second)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 2
    if not counts_a or not counts_b:
        print("FAIL  a route gave no violation count")
        return 2
    print(f"{'iteration':>9} {'violations A':>13} {'violations B':>13}")
    for index in range(max(len(counts_a), len(counts_b))):
        a = counts_a[index] if index < len(counts_a) else "-"
        b = counts_b[index] if index < len(counts_b) else "-"
        print(f"{index + 1:>9} {a:>13} {b:>13}")
    names = set(wires_a) | set(wires_b)
    differing = sorted(name for name in names if wires_a.get(name) != wires_b.get(name))
    print(f"nets {len(names)}, routed wires differing on {len(differing)}")
    for name in differing[:20]:
        print(f"  {name}")
    same = counts_a == counts_b and not differing
    print("routes equal" if same else "routes differ")
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
