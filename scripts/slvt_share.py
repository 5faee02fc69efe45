#!/usr/bin/env python3
"""SLVT share of the standard cells of a DEF or a Verilog netlist, held to the specification's limit."""

import re
import sys

LIMIT_PCT = 32.0

# Physical-only cells have no threshold flavour that matters and are not counted.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def masters_of_def(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        raise ValueError("no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def masters_of_verilog(text):
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)


def main():
    if len(sys.argv) != 2:
        print("usage: slvt_share.py DESIGN.def|NETLIST.v")
        return 2
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()
    masters = masters_of_def(text) if path.endswith(".def") else masters_of_verilog(text)
    counts = {"R": 0, "L": 0, "SL": 0}
    for master in masters:
        match = FLAVOUR.search(master)
        if match is None or PHYSICAL.match(master):
            continue
        counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL slvt_share: no standard cells found in {path}")
        return 1
    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"{verdict} slvt_share: {share:.1f} % of {total} cells are SLVT "
          f"(RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}), limit {LIMIT_PCT:.0f} %")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
