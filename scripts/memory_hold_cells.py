#!/usr/bin/env python3
"""Hold cells at the memory inputs of a level's final netlist.

Counts, for every memory macro of the level, the buffers named hold* on the chain of buffers
that drives each of its data inputs, as the flow's memory clock report does on a database
(flow/lib/reports.tcl, memory_hold_cells). It reads only the netlist, so it gives the same
figure for a layout built by an earlier flow that wrote no such report, such as release 1.0's.
A level with no memory, or with fewer than it should hold, fails.

    memory_hold_cells.py LEVEL NETLIST
"""

import re
import sys

from netlist import Flat, NetlistError, read_modules

# Memory masters with their clock pins, and how many each level holds
CLOCK_PINS = {
    "fakeregfile_128x64": {"wclk", "rclk"},
    "fakeram_256x128": {"clk"},
    "fakeram7_256x34": {"clk"},
    "fakeram7_256x32": {"clk"},
}
MEMORIES = {"hje_lane": 8, "hje_join": 8, "hje_top": 2}
BUFFER = re.compile(r"^(BUF|HB)")


def count(level, path):
    flat = Flat(read_modules([path]), level)
    drivers = {}
    memories = []
    for master, name, pins in flat.cells:
        if BUFFER.match(master):
            if "Y" not in pins or "A" not in pins:
                raise NetlistError(f"{name} ({master}) lacks pin A or Y")
            drivers[flat.find(pins["Y"])] = (name, flat.find(pins["A"]))
        if master in CLOCK_PINS:
            memories.append((master, name, pins))
    if len(memories) != MEMORIES[level]:
        raise NetlistError(f"{level}: {len(memories)} memories in {path}, expected {MEMORIES[level]}")
    rows = []
    for master, name, pins in sorted(memories, key=lambda item: item[1]):
        cells = 0
        for pin, net in pins.items():
            if pin in CLOCK_PINS[master] or net.startswith("1'b"):
                continue
            net = flat.find(net)
            for _ in range(64):
                if net not in drivers:
                    break
                driver, net = drivers[net]
                if driver.rsplit("/", 1)[-1].startswith("hold"):
                    cells += 1
        rows.append((name, cells))
    return rows


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in MEMORIES:
        sys.exit(f"usage: memory_hold_cells.py {{{','.join(MEMORIES)}}} NETLIST")
    level, path = sys.argv[1:]
    try:
        rows = count(level, path)
    except (NetlistError, OSError) as error:
        sys.exit(f"memory_hold_cells: {error}")
    for name, cells in rows:
        print(f"{name}: {cells} hold cells at its inputs")
    print(f"hold cells at memory inputs: {sum(cells for _, cells in rows)}")


if __name__ == "__main__":
    main()
