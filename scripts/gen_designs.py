#!/usr/bin/env python3
"""Writes designs/LEVEL.json for the sign-off command from the RTL, model and bench folders."""
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

BENCH_RUNS = {
    "hje_top": ["workload", "latency", "spill", "probe_rate", "multipass", "backpressure",
                "range", "epoch", "reset_write", "reset_ring_command", "ring", "tags"],
    "hje_lane": ["workload", "multipass", "backpressure", "range"],
    "hje_join": ["latency", "spill", "probe_rate", "epoch"],
}

# Runs that start from a random state of every flop and memory, as the netlist runs do, so that the
# write port's power-up drain meets a state that no reset reaches; the seed is one that leaves the
# port draining with addresses or data presented
RANDOM_START = {"reset_write": 1, "reset_ring_command": 6, "tags": 3}

MACROS = {
    "hje_top": ["fakeregfile_128x64", "fakeram_256x128", "fakeram7_256x34", "fakeram7_256x32",
                "hje_lane", "hje_join"],
    "hje_lane": ["fakeregfile_128x64"],
    "hje_join": ["fakeram_256x128"],
}


def sources(folder, pattern="*.v"):
    return sorted(str(path.relative_to(ROOT)) for path in (ROOT / folder).glob(pattern))


def plusargs(run):
    if run in RANDOM_START:
        return f"+test={run} +verilator+rand+reset+2 +verilator+seed+{RANDOM_START[run]}"
    return f"+test={run}"


def design(level):
    common = sources("rtl/common")
    lane = sources("rtl/lane")
    join = sources("rtl/join")
    top = sources("rtl/top")
    bench_files = ["model/hje_model_pkg.sv"] + sources("tb", "*.sv")
    own = {"hje_top": common + lane + join + top, "hje_lane": lane, "hje_join": join}[level]
    rest = [path for path in common + lane + join + top if path not in own]
    bench = {"top": "hje_tb", "inc": [], "data": [], "seconds": 40,
             "plusargs": [plusargs(run) for run in BENCH_RUNS[level]]}
    if level == "hje_top":
        bench["files"] = bench_files
        clocks = [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
                  {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}]
        reset = {"port": "rst_n", "active": "low", "sync": False}
    else:
        bench["files"] = rest + bench_files
        bench["instance"] = "dut.u_lane0" if level == "hje_lane" else "dut.u_join"
        clocks = [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}]
        reset = {"port": "rst_n", "active": "low", "sync": True}
    entry = {
        "top": level,
        "files": own,
        "inc": [],
        "clocks": clocks,
        "reset": reset,
        "bench": bench,
        "spec": "doc/specification.rst",
        "model": "model/hje_model_pkg.sv",
        "macros": MACROS[level],
        "platform": "asap7",
        "flow": {"config": "flow/flow.mk", "sdc": [f"constraints/{level}.func.sdc"]},
        "goal": {"figure": "bench_partition_rows_per_kcycle" if level == "hje_top" else "logic_cells",
                 "claimed": None},
        "lineage": {"kind": "own", "documents": ["LINQits: Big Data on Little Clients"]},
    }
    if level == "hje_top":
        entry["more_resets"] = [{"port": "ring_rst_n", "active": "low", "sync": False}]
    return entry


def main():
    check = "--check" in sys.argv
    stale = []
    for level in BENCH_RUNS:
        text = json.dumps(design(level), indent=2) + "\n"
        path = ROOT / "designs" / f"{level}.json"
        if check:
            if not path.exists() or path.read_text() != text:
                stale.append(str(path.relative_to(ROOT)))
        else:
            path.parent.mkdir(exist_ok=True)
            path.write_text(text)
    if stale:
        print("gen_designs: out of date, run 'make designs':", " ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
