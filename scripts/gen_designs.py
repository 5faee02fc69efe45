#!/usr/bin/env python3
"""Writes designs/LEVEL.json (revision A) and designs/LEVEL_b.json (revision B) for the sign-off
command from the RTL, model and bench folders."""
import argparse
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

BENCH_RUNS = {
    "hje_top": ["workload", "latency", "spill", "probe_rate", "multipass", "backpressure",
                "range", "epoch", "reset_write", "reset_ring_command", "ring", "tags"],
    # The top holds the sign-off command's twelve runs, so later top-level runs stand at the
    # partition they exercise
    "hje_lane": ["workload", "multipass", "backpressure", "range", "reset_drain_edge"],
    # The join unit's own runs never hold a bank entry's second slot; backpressure does (13 entries)
    "hje_join": ["latency", "spill", "probe_rate", "epoch", "backpressure", "spill_rate"],
}

# Runs that start from a random state of every flop and memory, as the netlist runs do, so that the
# write port's power-up drain meets a state that no reset reaches; the seed is one that leaves the
# port draining with addresses or data presented
RANDOM_START = {"reset_write": 1, "reset_ring_command": 6, "tags": 3, "reset_drain_edge": 1}

# Revision B is revision A's tree patched in build/rev_b by make rev-b; its design files name
# that copy. Its bench takes revision A's runs and the directed runs of each change present.
# The top already has the sign-off command's twelve runs, so each change's run stands at the level
# it changes (the null-key run at the join unit), whose bench is the same top-level bench.
REV_B = "build/rev_b"
ECO_RUNS = {
    "scatter_lane": {"hje_lane": ["+test=scatter_lane +revision=b"]},
    "null_key": {"hje_join": ["+test=null_key"]},
}

MACROS = {
    "hje_top": ["fakeregfile_128x64", "fakeram_256x128", "fakeram7_256x34", "fakeram7_256x32",
                "hje_lane", "hje_join"],
    "hje_lane": ["fakeregfile_128x64"],
    "hje_join": ["fakeram_256x128"],
}


def added_files():
    """Files that a patch of eco/ creates, as paths from the repository root."""
    added = set()
    for patch in sorted((ROOT / "eco").glob("*.patch")):
        text = patch.read_text()
        for match in re.finditer(r"^--- /dev/null\n\+\+\+ b/(\S+)$", text, re.M):
            added.add(match.group(1))
    return added


def sources(folder, pattern="*.v", revision="a"):
    paths = {str(path.relative_to(ROOT)) for path in (ROOT / folder).glob(pattern)}
    if revision == "b":
        paths |= {path for path in added_files()
                  if pathlib.PurePath(path).parent == pathlib.PurePath(folder)
                  and pathlib.PurePath(path).match(pattern)}
        return sorted(f"{REV_B}/{path}" for path in paths)
    return sorted(paths)


def bench_runs(level, revision):
    runs = [plusargs(run) for run in BENCH_RUNS[level]]
    if revision == "b":
        for change, levels in ECO_RUNS.items():
            if (ROOT / "eco" / f"{change}.patch").exists():
                runs += levels.get(level, [])
    return runs


def plusargs(run):
    if run in RANDOM_START:
        return f"+test={run} +verilator+rand+reset+2 +verilator+seed+{RANDOM_START[run]}"
    return f"+test={run}"


def design(level, revision="a"):
    common = sources("rtl/common", revision=revision)
    lane = sources("rtl/lane", revision=revision)
    join = sources("rtl/join", revision=revision)
    top = sources("rtl/top", revision=revision)
    prefix = f"{REV_B}/" if revision == "b" else ""
    model = f"{prefix}model/hje_model_pkg.sv"
    bench_files = [model] + sources("tb", "*.sv", revision=revision)
    # The partitions take the clock gate wrapper from the common folder; the synchronizers are the top's
    gate = [path for path in common if path.endswith("/hje_clock_gate.v")]
    own = {"hje_top": common + lane + join + top, "hje_lane": gate + lane, "hje_join": gate + join}[level]
    rest = [path for path in common + lane + join + top if path not in own]
    bench = {"top": "hje_tb", "inc": [f"{prefix}tb"] if revision == "b" else [], "data": [],
             "seconds": 40, "plusargs": bench_runs(level, revision)}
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
        "model": model,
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
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare instead of writing")
    parser.add_argument("--revision", choices=["a", "b"], action="append",
                        help="only this revision (default: both)")
    args = parser.parse_args()
    check = args.check
    stale = []
    for revision in args.revision or ["a", "b"]:
        for level in BENCH_RUNS:
            text = json.dumps(design(level, revision), indent=2) + "\n"
            suffix = "_b" if revision == "b" else ""
            path = ROOT / "designs" / f"{level}{suffix}.json"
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
