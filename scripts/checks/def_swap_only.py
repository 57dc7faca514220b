#!/usr/bin/env python3
"""Check that an ECO's DEF differs from the routed DEF only by listed Vt swaps.

Usage: def_swap_only.py ROUTED.def ECO.def SWAPS.tsv

Every line of the two DEFs must be equal, except component lines of cells in
the swap list, whose master must change from the listed LVT master to its
SLVT or RVT twin and nothing else. Wires, vias, pins, rows, blockages and placement
are compared line by line, so a lost or changed wire fails the check.
Exit status 0 only when the whole of both files was compared.
"""
import re
import sys


def read_swaps(path):
    swaps = {}
    with open(path) as fh:
        for line in fh:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise SystemExit(f"def_swap_only: FAIL unparsed swap line: {line.rstrip()}")
            name, was, now = fields
            if not was.endswith("_ASAP7_75t_L") or now not in (was[: -len("_L")] + "_SL", was[: -len("_L")] + "_R"):
                raise SystemExit(f"def_swap_only: FAIL {name}: {was} to {now} is not a twin swap")
            # The database may keep escaped brackets in a name, as DEF does.
            swaps[unescape(name)] = (was, now)
    return swaps


# "- name master + ..." in the COMPONENTS section; DEF escapes brackets
COMPONENT = re.compile(r"^(\s*-\s+)(\S+)(\s+)(\S+)(.*)$")


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\/", "/")


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    routed_path, eco_path, swaps_path = sys.argv[1:]
    swaps = read_swaps(swaps_path)
    seen = set()
    lines = 0
    last = ""
    section = None
    with open(routed_path) as routed, open(eco_path) as eco:
        for number, (a, b) in enumerate(zip(routed, eco), 1):
            lines = number
            last = a.strip()
            if a.startswith("COMPONENTS "):
                section = "COMPONENTS"
            elif a.startswith("END COMPONENTS"):
                section = None
            if a == b:
                continue
            ma, mb = COMPONENT.match(a), COMPONENT.match(b)
            if section != "COMPONENTS" or not ma or not mb:
                raise SystemExit(f"def_swap_only: FAIL line {number} differs outside the components:\n  {a.rstrip()}\n  {b.rstrip()}")
            name = unescape(ma.group(2))
            if ma.group(2) != mb.group(2) or ma.group(5) != mb.group(5) or name not in swaps:
                raise SystemExit(f"def_swap_only: FAIL line {number}: cell {name} changed other than by a listed swap:\n  {a.rstrip()}\n  {b.rstrip()}")
            if (ma.group(4), mb.group(4)) != swaps[name]:
                raise SystemExit(f"def_swap_only: FAIL {name}: {ma.group(4)} to {mb.group(4)}, the list says {swaps[name][0]} to {swaps[name][1]}")
            seen.add(name)
        rest_a, rest_b = routed.read(1), eco.read(1)
    if rest_a or rest_b:
        raise SystemExit(f"def_swap_only: FAIL the files differ in length after line {lines}")
    if last != "END DESIGN":
        raise SystemExit(f"def_swap_only: FAIL the DEFs end at line {lines} without END DESIGN")
    missing = set(swaps) - seen
    if missing:
        raise SystemExit(f"def_swap_only: FAIL {len(missing)} listed swaps not in the ECO's DEF, first {sorted(missing)[:3]}")
    print(f"def_swap_only: PASS {lines} lines compared, {len(seen)} cells differ, each by its listed swap to an SLVT or RVT twin, nothing else")


if __name__ == "__main__":
    main()
