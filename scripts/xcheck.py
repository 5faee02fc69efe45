#!/usr/bin/env python3
"""Four-state run of a level's final netlist from an unknown start: no control output may be unknown after a power-up reset."""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

CONTROL = re.compile(r"(ready|valid|last|credit|done)$")
CHECK_CYCLES = 2400
KIT_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")

failures = 0


def result(ok, item, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {item}: {text}", flush=True)
    if not ok:
        failures += 1


def kit_models(model_dir, work):
    """The kit's cell models, with run-time copies renamed for the LVT and SLVT cells."""
    files = []
    for group in KIT_GROUPS:
        found = sorted(glob.glob(os.path.join(model_dir, f"asap7sc7p5t_{group}_RVT_*.v")))
        if not found:
            raise FileNotFoundError(f"no {group} model in {model_dir}")
        files.append(found[0])
    # Each file repeats the same primitives, so we keep them from one file only.
    primitives = {}
    for source in files:
        with open(source) as handle:
            for text in re.findall(r"^primitive .*?^endprimitive", handle.read(), re.S | re.M):
                primitives.setdefault(text.split()[1], text)
    primitive_file = os.path.join(work, "kit_primitives.v")
    with open(primitive_file, "w") as handle:
        handle.write("\n".join(primitives.values()) + "\n")
    copies = [primitive_file]
    for flavour in ("R", "L", "SL"):
        path = os.path.join(work, f"kit_cells_{flavour}.v")
        with open(path, "w") as out:
            for source in files:
                with open(source) as handle:
                    text = re.sub(r"^primitive .*?^endprimitive", "", handle.read(), flags=re.S | re.M)
                # The simulator wants a name on every primitive instance, which the models leave out.
                counter = iter(range(1 << 30))
                text = re.sub(r"^(\s*)(altos_\w+)\s*\(", lambda m: f"{m.group(1)}{m.group(2)} primitive_{next(counter)} (",
                              text, flags=re.M)
                out.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
        copies.append(path)
    return copies


def testbench(top, ports, controls, reset_cycles):
    lines = ["`timescale 1ns/10ps", "module xcheck_tb;", "  reg clk = 1'b0;", "  reg ring_clk = 1'b0;",
             "  reg reset_n = 1'b0;", "  integer cycle;"]
    for name in controls:
        lines.append(f"  integer unknown_{name};")
        lines.append(f"  integer known_{name};")
    connections = []
    for name, direction, bits in ports:
        if name in ("clk", "ring_clk"):
            value = name
        elif name in ("rst_n", "ring_rst_n"):
            value = "reset_n"
        elif direction == "input":
            value = f"{len(bits)}'b0"
        elif name in controls:
            lines.append(f"  wire {name};")
            value = name
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    lines.append(f"  {top} dut (\n" + ",\n".join(connections) + "\n  );")
    lines.append("  always #1 clk = ~clk;")
    lines.append("  always #5 ring_clk = ~ring_clk;")
    lines.append("  initial begin")
    for name in controls:
        lines.append(f"    unknown_{name} = -1;")
        lines.append(f"    known_{name} = -1;")
    lines.append(f"    repeat ({reset_cycles}) @(posedge clk);")
    lines.append("    @(negedge clk) reset_n = 1'b1;")
    lines.append(f"    for (cycle = 0; cycle < {CHECK_CYCLES}; cycle = cycle + 1) begin")
    lines.append("      @(negedge clk);")
    for name in controls:
        lines.append(f"      if ($isunknown({name})) unknown_{name} = cycle;")
        lines.append(f"      else if (known_{name} < 0) known_{name} = cycle;")
    lines.append("    end")
    for name in controls:
        lines.append(f'    $display("control {name}: last value %b, first known at cycle %0d, last unknown at cycle %0d", {name}, known_{name}, unknown_{name});')
    lines.append('    $display("xcheck done");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the level's netlist, then its partitions'")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--kit-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--simulator", required=True, help="the simulator's command, which takes -f FILE and --top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--reset-cycles", type=int, required=True,
                        help="clk cycles for which both resets are held low at power-up")
    args = parser.parse_args()

    if args.reset_cycles < 1:
        result(False, "inputs", f"a power-up reset of {args.reset_cycles} cycles")
        return 1
    for path in args.netlist + args.macro_model:
        if not os.path.exists(path):
            result(False, "inputs", f"{path} is missing")
            return 1
    os.makedirs(args.work, exist_ok=True)
    try:
        models = kit_models(args.kit_models, args.work)
        modules = netlist.read_modules(args.netlist)
        flat = netlist.Flat(modules, args.level)
    except (FileNotFoundError, netlist.NetlistError, ValueError, KeyError) as error:
        result(False, "inputs", str(error))
        return 1

    controls = [name for name, direction, bits in flat.top.ports
                if direction == "output" and len(bits) == 1 and CONTROL.search(name)]
    result(bool(controls), "controls", f"{len(controls)} control outputs: {' '.join(controls)}")
    stubs = os.path.join(args.work, "physical_cells.v")
    missing = netlist.physical_stubs(flat.cells, models + args.macro_model, stubs)
    result(not missing, "models", f"{len(missing)} cell masters without a model {missing[:4]}")
    if failures:
        return 1

    bench = os.path.join(args.work, "xcheck_tb.v")
    with open(bench, "w") as handle:
        handle.write(testbench(args.level, flat.top.ports, controls, args.reset_cycles))
    file_list = os.path.join(args.work, "xcheck.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join([bench] + models + [stubs] + args.macro_model + args.netlist) + "\n")
    command = shlex.split(args.simulator) + ["-f", file_list, "--top", "xcheck_tb"]
    with open(os.path.join(args.work, "simulation.log"), "w") as log:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=3600)
        log.write(run.stdout)
    result(run.returncode == 0, "simulation", f"exit {run.returncode}; see {args.work}/simulation.log")

    found = {}
    for line in run.stdout.splitlines():
        match = re.match(r"control (\w+): last value (\S+), first known at cycle (-?\d+), last unknown at cycle (-?\d+)", line)
        if match:
            found[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if "xcheck done" not in run.stdout:
        result(False, "simulation", "the run did not reach its end")
    for name in controls:
        if name not in found:
            result(False, f"unknown/{name}", "no result line from the simulation")
            continue
        value, known, unknown = found[name]
        text = f"known from cycle {known}" if known >= 0 else "never known"
        text += f", last unknown at cycle {unknown}" if unknown >= 0 else ", never unknown"
        result(unknown < 0, f"unknown/{name}",
               f"{text} of {CHECK_CYCLES} after rst_n rises from {args.reset_cycles} cycles low, last value {value}")
    print(f"xcheck {args.level}: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
