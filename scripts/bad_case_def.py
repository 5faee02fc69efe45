#!/usr/bin/env python3
"""Copy a test case of the layout checks and write its small DEF files, and the test partition's power, into the copy."""

import argparse
import re
import shutil
from pathlib import Path

HEADER = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN {design} ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( {width} {height} ) ;
"""

SITE = 54
ROW_HEIGHT = 270
RAILS = ("VDD", "VSS")

# Drop analysis: a 20 um partition with one M5 pin a rail, under a top with M8 straps over it

PART_SIZE = 20000
PART_PINS = {"VDD": 5000, "VSS": 15000}
LOAD_COLUMNS = {"a": 4800, "b": 14800}
LOADS = 20
LOAD_CELL = "BUFx2_ASAP7_75t_R"
LOAD_WATTS = "1.25e-05"

TOP_WIDTH = 40000
TOP_HEIGHT = 30000
PART_ORIGIN = (10000, 5000)
FEED_X = {"VDD": 30000, "VSS": 36000}
STRAPS_Y = {"VDD": (10000, 20000), "VSS": (13000, 23000)}

# Stack name, lower layer, cut layer, cut half width, upper layer
STACKS = [("stack56", "M5", "V5", 12, "M6"), ("stack67", "M6", "V6", 16, "M7"),
          ("stack78", "M7", "V7", 16, "M8"), ("stack89", "M8", "V8", 20, "M9")]


def load_row(index):
    # One load every 3.8 rows up each pin, none in the bottom row
    return max(1, -(-19 * index // 5))


def part_def():
    text = HEADER.format(design="ir_test_part", width=PART_SIZE, height=PART_SIZE)
    text += f"ROW ROW_0 asap7sc7p5t 0 0 N DO {PART_SIZE // SITE} BY 1 STEP {SITE} 0 ;\n"
    text += f"COMPONENTS {LOADS * len(LOAD_COLUMNS)} ;\n"
    for index in range(LOADS):
        for column, x in LOAD_COLUMNS.items():
            text += f"  - u_load_{column}{index} {LOAD_CELL} + PLACED ( {x} {load_row(index) * ROW_HEIGHT} ) N ;\n"
    text += "END COMPONENTS\n"
    text += f"PINS {len(PART_PINS)} ;\n"
    for rail, x in PART_PINS.items():
        text += pin(rail, "M5", 60, PART_SIZE // 2, (x, PART_SIZE // 2))
    text += "END PINS\n"
    text += f"SPECIALNETS {len(RAILS)} ;\n"
    for rail in RAILS:
        text += f"  - {rail} + USE {use(rail)} ;\n"
    return text + "END SPECIALNETS\nEND DESIGN\n"


def part_power():
    text = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"
    for index in range(LOADS):
        for column in LOAD_COLUMNS:
            text += f"u_load_{column}{index}\t{LOAD_CELL}\t{LOAD_WATTS}\t0.0\t0.0\t{LOAD_WATTS}\n"
    return text


def top_def(upper_stacks):
    text = HEADER.format(design="ir_test_top", width=TOP_WIDTH, height=TOP_HEIGHT)
    text += f"ROW ROW_0 asap7sc7p5t 0 0 N DO {TOP_WIDTH // SITE} BY 1 STEP {SITE} 0 ;\n"
    text += f"VIAS {len(STACKS)} ;\n"
    for name, lower, cut, half, upper in STACKS:
        text += f"  - {name}\n    + RECT {lower} ( -60 -200 ) ( 60 200 )\n"
        for centre in (-150, -50, 50, 150):
            text += f"    + RECT {cut} ( -{half} {centre - 16} ) ( {half} {centre + 16} )\n"
        text += f"    + RECT {upper} ( -60 -200 ) ( 60 200 ) ;\n"
    text += "END VIAS\n"
    text += f"COMPONENTS 1 ;\n  - u_part ir_test_part + FIXED ( {PART_ORIGIN[0]} {PART_ORIGIN[1]} ) N ;\nEND COMPONENTS\n"
    text += f"PINS {len(FEED_X)} ;\n"
    for rail, x in FEED_X.items():
        text += pin(rail, "M9", 1000, TOP_HEIGHT // 2, (x, TOP_HEIGHT // 2))
    text += "END PINS\n"
    text += f"SPECIALNETS {len(RAILS)} ;\n"
    for rail, feed in FEED_X.items():
        lines = []
        for y in STRAPS_Y[rail]:
            lines.append(f"M8 2000 + SHAPE STRIPE ( 0 {y} ) ( {TOP_WIDTH} {y} )")
            lines.append(f"M8 0 + SHAPE STRIPE ( {feed} {y} ) stack89")
        lines.append(f"M9 2000 + SHAPE STRIPE ( {feed} 0 ) ( {feed} {TOP_HEIGHT} )")

        # The bad case lands only the lower strap on the partition pin
        pin_x = PART_ORIGIN[0] + PART_PINS[rail]
        for y in STRAPS_Y[rail][:None if upper_stacks else 1]:
            for name, lower, _, _, _ in STACKS[:3]:
                lines.append(f"{lower} 0 + SHAPE STRIPE ( {pin_x} {y} ) {name}")
        text += f"  - {rail} ( * {rail} ) + USE {use(rail)}\n    + ROUTED " + "\n    NEW ".join(lines) + " ;\n"
    return text + "END SPECIALNETS\nNETS 0 ;\nEND NETS\nEND DESIGN\n"


def pin(rail, layer, half_width, half_length, place):
    return (f"  - {rail} + NET {rail} + SPECIAL + DIRECTION INOUT + USE {use(rail)}\n"
            f"    + PORT + LAYER {layer} ( -{half_width} -{half_length} ) ( {half_width} {half_length} )"
            f" + FIXED ( {place[0]} {place[1]} ) N ;\n")


def use(rail):
    return "POWER" if rail == "VDD" else "GROUND"


# Utilization: a lane floorplan far under its target, and a top with one channel too wide and the wrong aspect

LANE_WIDTH = 21060
LANE_HEIGHT = 6480
LANE_MARGIN = 540
LANE_ROWS = 20
LANE_SITES = 370
INVERTERS = 10

TOP_DIE_HEIGHT = 220000
TOP_MARGIN = 2160
TOP_CORE_ROWS = 800
CHANNEL = 10800
WIDE_CHANNEL = 20000
PARTITIONS = [("u_lane0", "hje_lane"), ("u_lane1", "hje_lane"), ("u_lane2", "hje_lane"),
              ("u_lane3", "hje_lane"), ("u_join", "hje_join")]


def lane_floorplan():
    text = HEADER.format(design="hje_lane", width=LANE_WIDTH, height=LANE_HEIGHT)
    for row in range(LANE_ROWS):
        orient = "N" if row % 2 == 0 else "FS"
        text += (f"ROW ROW_{row} asap7sc7p5t {LANE_MARGIN} {LANE_MARGIN + row * ROW_HEIGHT} {orient}"
                 f" DO {LANE_SITES} BY 1 STEP {SITE} 0 ;\n")
    text += f"COMPONENTS {INVERTERS} ;\n"
    for index in range(INVERTERS):
        text += f"    - inverter_{index} INVx1_ASAP7_75t_R + PLACED ( {LANE_MARGIN * (index + 1)} {LANE_MARGIN} ) N ;\n"
    return text + "END COMPONENTS\nEND DESIGN\n"


def block_width(lef):
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY", lef.read_text(), re.MULTILINE)
    if not size:
        raise SystemExit(f"bad_case_def: {lef} gives no SIZE")
    return round(float(size.group(1)) * 1000)


def top_floorplan(case):
    widths = {master: block_width(case / master / f"{master}.lef") for master in ("hje_lane", "hje_join")}
    components = []
    x = CHANNEL
    for name, master in PARTITIONS:
        if name == "u_lane1":
            x += WIDE_CHANNEL - CHANNEL
        components.append(f"    - {name} {master} + FIXED ( {x} {TOP_MARGIN} ) N ;\n")
        x += widths[master] + CHANNEL
    sites = (x - 2 * TOP_MARGIN) // SITE
    text = HEADER.format(design="hje_top", width=x, height=TOP_DIE_HEIGHT)
    text += f"ROW ROW_0 asap7sc7p5t {TOP_MARGIN} {TOP_MARGIN} N DO {sites} BY 1 STEP {SITE} 0 ;\n"
    text += (f"ROW ROW_1 asap7sc7p5t {TOP_MARGIN} {TOP_MARGIN + (TOP_CORE_ROWS - 1) * ROW_HEIGHT} FS"
             f" DO {sites} BY 1 STEP {SITE} 0 ;\n")
    return text + f"COMPONENTS {len(components)} ;\n" + "".join(components) + "END COMPONENTS\nEND DESIGN\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    if args.out.exists():
        shutil.rmtree(args.out)
    shutil.copytree(args.case, args.out)
    if args.case.name == "top_ir":
        (args.out / "part.def").write_text(part_def())
        (args.out / "part.instances.tsv").write_text(part_power())
        (args.out / "top.def").write_text(top_def(upper_stacks=True))
        (args.out / "top_bad.def").write_text(top_def(upper_stacks=False))
    elif args.case.name == "utilization":
        (args.out / "hje_lane").mkdir(exist_ok=True)
        (args.out / "hje_top").mkdir(exist_ok=True)
        (args.out / "hje_lane" / "1_floorplan.def").write_text(lane_floorplan())
        (args.out / "hje_top" / "1_floorplan.def").write_text(top_floorplan(args.case))
    else:
        raise SystemExit(f"bad_case_def: no DEF files for the case {args.case}")


if __name__ == "__main__":
    main()
