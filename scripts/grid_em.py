#!/usr/bin/env python3
"""Largest currents in the top's supply grid per strap width and per via cut, from drop analyses' branch currents."""

import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

RAILS = ["VDD", "VSS"]
CUT_LAYERS = {("M5", "M6"): "V5", ("M6", "M7"): "V6", ("M7", "M8"): "V7", ("M8", "M9"): "V8"}
ROUTE = re.compile(r"^\s*(?:\+ ROUTED|NEW) (M\d) (\d+)(?: \+ SHAPE \w+)? \( (\S+) (\S+) \)(?: \( (\S+) (\S+) \))?(?: (\w+))?")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)")


def read_abstract(path):
    """Size and the M5 supply pin widths of a partition's abstract, in microns."""
    size = None
    widths = set()
    pin = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and size is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin in RAILS and layer == "M5":
            widths.add(round(float(words[3]) - float(words[1]), 4))
    if size is None or len(widths) != 1:
        sys.exit(f"{path}: expected a SIZE and one M5 supply pin width, found {size} and {sorted(widths)}")
    return size, widths.pop()


def read_def(path, masters):
    """Partition boxes, supply stripes on M5 and M8, and the cut count of each supply via, in DEF units."""
    dbu = None
    boxes = {}
    vias = {}
    stripes = defaultdict(list)
    cuts = None
    section = None
    net = None
    last = None
    definition = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
                cuts = Cuts(dbu)
            elif line.startswith(("COMPONENTS", "VIAS", "SPECIALNETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match and match.group(2) in masters:
                    name, master, x, y, orient = match.groups()
                    width, height = (round(value * dbu) for value in masters[master][0])
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    boxes[name] = (master, int(x), int(y), int(x) + width, int(y) + height)
            elif section == "VIAS":
                words = line.split()
                if words[:1] == ["-"]:
                    definition = []
                definition += words
                if words and words[-1] == ";":
                    vias[definition[1]] = via_cuts(definition)
            elif section == "SPECIALNETS":
                if line.lstrip().startswith("- "):
                    net = line.split()[1]
                    continue
                match = ROUTE.match(line)
                if not match or net not in RAILS:
                    continue
                layer, width, x0, y0, x1, y1, via = match.groups()
                x0 = last[0] if x0 == "*" else int(x0)
                y0 = last[1] if y0 == "*" else int(y0)
                if via:
                    if vias.get(via):
                        cut_layer, count = vias[via]
                        cuts.add(net, cut_layer, x0, y0, count)
                    last = (x0, y0)
                elif x1 is not None and layer in ("M5", "M8"):
                    x1 = x0 if x1 == "*" else int(x1)
                    y1 = y0 if y1 == "*" else int(y1)
                    stripes[(net, layer)].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), int(width)))
                    last = (x1, y1)
    if dbu is None or not boxes:
        sys.exit(f"{path}: no units or no partition of {sorted(masters)} placed")
    return dbu, boxes, stripes, cuts


def via_cuts(words):
    """Cut layer and cut count of a via definition, or None."""
    if "ROWCOL" in words:
        rows, columns = words[words.index("ROWCOL") + 1:words.index("ROWCOL") + 3]
        return words[words.index("LAYERS") + 2], int(rows) * int(columns)
    layers = [words[index + 1] for index, word in enumerate(words) if word == "RECT"]
    cut_layers = [layer for layer in layers if layer.startswith("V")]
    return (cut_layers[0], len(cut_layers)) if cut_layers else None


def stripe_width(stripes, x0, y0, x1, y1):
    """Width of the stripe along which a branch runs, or None."""
    for left, bottom, right, top, width in stripes:
        half = width // 2
        if y0 == y1 and bottom == top and abs(y0 - bottom) <= half and left <= min(x0, x1) and max(x0, x1) <= right:
            return width
        if x0 == x1 and left == right and abs(x0 - left) <= half and bottom <= min(y0, y1) and max(y0, y1) <= top:
            return width
    return None


def find_via(cuts, net, cut_layer, dbu, ends):
    """The via of a branch: at one of its two ends, or else the nearest within 1.5 um, since the
    solver puts a via's nodes on each layer's own node grid and splits a wide array along its
    length. Returns its place and cut count."""
    for x, y in ends:
        if (net, cut_layer, x, y) in cuts:
            return (x, y), cuts[(net, cut_layer, x, y)]
    x, y = ends[0]
    near = [(abs(vx - x) + abs(vy - y), (vx, vy)) for vx, vy in cuts.nearby(net, cut_layer, x, y)]
    near = [entry for entry in near if entry[0] <= 1.5 * dbu]
    if not near:
        return None, 0
    place = min(near)[1]
    return place, cuts[(net, cut_layer, *place)]


class Cuts(dict):
    """Cut counts by (net, cut layer, x, y), with a 1 um bucket index for look-ups within 2 um."""

    def __init__(self, dbu):
        super().__init__()
        self.dbu = dbu
        self.buckets = defaultdict(list)

    def add(self, net, cut_layer, x, y, count):
        if (net, cut_layer, x, y) not in self:
            self.buckets[(net, cut_layer, x // self.dbu, y // self.dbu)].append((x, y))
            self[(net, cut_layer, x, y)] = 0
        self[(net, cut_layer, x, y)] += count

    def nearby(self, net, cut_layer, x, y):
        for i in range(-2, 3):
            for j in range(-2, 3):
                yield from self.buckets.get((net, cut_layer, x // self.dbu + i, y // self.dbu + j), [])


def region(boxes, x, y):
    for name, (master, left, bottom, right, top) in boxes.items():
        if left <= x <= right and bottom <= y <= top:
            return name
    return "top"


def analyse(folder, net, dbu, boxes, masters, stripes, cuts):
    """Largest current of each element kind in each region, each partition's stack current, and
    what each M9 strap gathers. The solver splits a wide via array into several branches, so the
    branches of one via are added up before the via is judged."""
    path = os.path.join(folder, f"{net}.current.csv")
    worst = {}
    vias = defaultdict(float)
    unknown = defaultdict(lambda: [0, 0.0])
    stripe_index = defaultdict(lambda: defaultdict(list))
    for (stripe_net, layer), shapes in stripes.items():
        if stripe_net == net:
            for shape in shapes:
                key = shape[1] if shape[1] == shape[3] else shape[0]
                stripe_index[layer][key].append(shape)

    def keep(kind, where, amps, per, text):
        if (kind, where) not in worst or per > worst[(kind, where)]["per"]:
            worst[(kind, where)] = {"ma": 1e3 * amps, "per": per, "at": text}

    # Wires by their width, vias gathered by their place
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows)
        if len(header) != 7 or header[-1] != "Current":
            sys.exit(f"{path}: unexpected header {header}")
        for layer0, x0, y0, layer1, x1, y1, current in rows:
            amps = abs(float(current))
            x0, y0, x1, y1 = (round(float(value) * dbu) for value in (x0, y0, x1, y1))
            if layer0 == layer1 and layer0 in ("M5", "M8"):
                where = region(boxes, (x0 + x1) // 2, (y0 + y1) // 2)
                if layer0 == "M5" and where != "top":
                    width = round(masters[boxes[where][0]][1] * dbu)
                else:
                    candidates = stripe_index[layer0].get(y0 if y0 == y1 else x0, [])
                    width = stripe_width(candidates, x0, y0, x1, y1)
                if width is None:
                    unknown[layer0][0] += 1
                    unknown[layer0][1] = max(unknown[layer0][1], amps)
                    continue
                keep(f"{layer0} wire", where, amps, 1e3 * amps / (width / dbu),
                     f"({x0 / dbu:.3f}, {y0 / dbu:.3f}) to ({x1 / dbu:.3f}, {y1 / dbu:.3f}), {width / dbu:.3f} um")
            elif (layer0, layer1) in CUT_LAYERS or (layer1, layer0) in CUT_LAYERS:
                cut_layer = CUT_LAYERS.get((layer0, layer1)) or CUT_LAYERS[(layer1, layer0)]
                place, count = find_via(cuts, net, cut_layer, dbu, [(x0, y0), (x1, y1)])
                if not count:
                    unknown[cut_layer][0] += 1
                    unknown[cut_layer][1] = max(unknown[cut_layer][1], amps)
                    continue
                vias[(cut_layer, place)] += amps

    stacks = defaultdict(lambda: [0.0, 0])
    straps = defaultdict(float)
    for (cut_layer, place), amps in vias.items():
        count = cuts[(net, cut_layer, *place)]
        where = region(boxes, *place)
        kind = "V8 array" if cut_layer == "V8" else "V5-V7 stack"
        keep(kind, where, amps, 1e3 * amps / count,
             f"({place[0] / dbu:.3f}, {place[1] / dbu:.3f}), {cut_layer} of {count} cuts")
        if cut_layer == "V5" and where != "top":
            stacks[where][0] += amps
            stacks[where][1] += 1
        if cut_layer == "V8":
            straps[place[0]] += amps
    return worst, stacks, straps, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="top_def", required=True, help="the top's routed DEF")
    parser.add_argument("--partition", action="append", required=True, metavar="MASTER=ABSTRACT",
                        help="a partition's master and abstract LEF")
    parser.add_argument("--currents", action="append", required=True, metavar="LABEL=FOLDER",
                        help="a folder with VDD.current.csv and VSS.current.csv of one analysis")
    parser.add_argument("--out", help="JSON of the figures")
    args = parser.parse_args()

    masters = {}
    for item in args.partition:
        master, _, abstract = item.partition("=")
        masters[master] = read_abstract(abstract)
    dbu, boxes, stripes, cuts = read_def(args.top_def, masters)

    figures = {}
    for item in args.currents:
        label, _, folder = item.partition("=")
        for net in RAILS:
            worst, stacks, straps, unknown = analyse(folder, net, dbu, boxes, masters, stripes, cuts)
            figures[f"{label}/{net}"] = {"worst": worst, "stacks": stacks, "straps": straps, "unknown": unknown}

    # Worst over each partition master and over the top's own area
    groups = {name: master for name, (master, *_rest) in boxes.items()}
    groups["top"] = "top"
    report = {}
    for key, result in figures.items():
        print(f"{key}")
        for kind, unit in (("M8 wire", "mA/um"), ("V8 array", "mA/cut"),
                           ("V5-V7 stack", "mA/cut"), ("M5 wire", "mA/um")):
            for group in sorted(set(groups.values())):
                entries = [(where, value) for (name, where), value in result["worst"].items()
                           if name == kind and groups[where] == group]
                if not entries:
                    continue
                where, value = max(entries, key=lambda entry: entry[1]["per"])
                report.setdefault(key, {}).setdefault(kind, {})[group] = {**value, "instance": where}
                print(f"  {kind:12s} {group:9s} {value['ma']:8.3f} mA  {value['per']:8.3f} {unit:6s} "
                      f"{where} {value['at']}")
        # The M9 straps are the analysis's supply along their whole length, so no current flows
        # along them there. What each strap gathers through its V8 arrays is what the chip's grid
        # must bring into it.
        if result["straps"]:
            x, amps = max(result["straps"].items(), key=lambda item: item[1])
            total = sum(result["straps"].values())
            report.setdefault(key, {})["M9 straps"] = {"count": len(result["straps"]), "total_ma": 1e3 * total,
                                                       "largest_ma": 1e3 * amps, "largest_x_um": x / dbu}
            print(f"  M9 straps: {len(result['straps'])} gather {1e3 * total:.2f} mA through their V8 arrays, "
                  f"the largest {1e3 * amps:.3f} mA at x = {x / dbu:.3f} um")
        for where in sorted(result["stacks"]):
            amps, count = result["stacks"][where]
            report.setdefault(key, {}).setdefault("stack totals", {})[where] = {"ma": 1e3 * amps, "stacks": count}
            print(f"  stacks into {where}: {count} carry {1e3 * amps:.2f} mA, {1e3 * amps / count:.3f} mA on average")
        for layer, (count, amps) in sorted(result["unknown"].items()):
            print(f"  {count} branches on {layer} (up to {1e3 * amps:.3f} mA) without a known width or via are left out")
        report.setdefault(key, {})["left out"] = {layer: {"branches": count, "largest_ma": 1e3 * amps}
                                                  for layer, (count, amps) in result["unknown"].items()}
    if args.out:
        with open(args.out, "w") as handle:
            json.dump({"def": os.path.abspath(args.top_def), "figures": report}, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
