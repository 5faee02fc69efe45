#!/usr/bin/env python3
"""Scan shift simulation of a level's final netlist: every chain traced in the netlist, then flushed with patterns."""

import argparse
import collections
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}
SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
# Scan chains of each level
CHAINS = {"hje_lane": 4, "hje_join": 4, "hje_top": 25}


# Instance whose flops a chain of the level holds: lane j's chain k is the top's 4j+k, the join unit's
# are 16 to 19, and 20 to 24 are the top's own
def chain_owner(level, index):
    if level != "hje_top" or index >= 20:
        return ""
    if index >= 16:
        return "u_join"
    return f"u_lane{index // 4}"


failures = 0


def result(ok, item, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {item}: {text}", flush=True)
    if not ok:
        failures += 1


def next_stops(flat, loads, net, end):
    """Scan inputs and the chain's end reached from a net through buffers and inverters, with their inversions."""
    stops, pending, seen = [], [(net, 0)], set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == end:
            stops.append(("end", None, inverted))
        for master, name, pin in loads.get(net, []):
            if SCAN_FLOP.match(master) and pin == "SI":
                stops.append(("flop", name, inverted))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                output = flat.cell_by_name[name].get("Y")
                if output is not None:
                    pending.append((flat.find(output), inverted ^ bool(INVERTER.match(master))))
    return stops


def trace_chain(flat, loads, index):
    """Length and inversion of chain index, from scan_in through SI and QN to scan_out."""
    net = flat.find(f"scan_in[{index}]")
    end = flat.find(f"scan_out[{index}]")
    length, inverted, seen = 0, 0, set()
    while True:
        stops = next_stops(flat, loads, net, end)
        if len(stops) != 1:
            return length, 0, seen, f"{len(stops)} ways on after {length} flops"
        kind, name, parity = stops[0]
        inverted ^= parity
        if kind == "end":
            return length, inverted, seen, ""
        if name in seen:
            return length, 0, seen, f"loops back to {name}"
        seen.add(name)
        length += 1
        # The scan flop's only output is QN, so every stage inverts.
        inverted ^= 1
        net = flat.cell_by_name[name].get("QN")
        if net is None:
            return length, 0, seen, f"{name} has no QN net"
        net = flat.find(net)


def read_flat(paths, level):
    """The level's flat netlist, with each net's loads"""
    modules = netlist.read_modules(paths)
    flat = netlist.Flat(modules, level)
    flat.cell_by_name = {name: pins for _, name, pins in flat.cells}
    loads = collections.defaultdict(list)
    for master, name, pins in flat.cells:
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[flat.find(net)].append((master, name, pin))
    return flat, loads


def compare_baseline(paths, level, lengths, scan_flops):
    """Chain lengths against the baseline's (the revision before a change): no chain may get
    shorter, and the chains must grow by exactly the scan flops that the change added."""
    try:
        flat, loads = read_flat(paths, level)
    except (netlist.NetlistError, ValueError, KeyError) as error:
        result(False, "baseline", f"unparsed baseline netlist: {error}")
        return
    baseline_flops = sum(1 for master, _, _ in flat.cells if SCAN_FLOP.match(master))
    grown = 0
    for index, length in enumerate(lengths):
        before, _, _, broken = trace_chain(flat, loads, index)
        if broken:
            result(False, f"baseline/{index}", f"baseline chain broken after {before} flops: {broken}")
            continue
        grown += length - before
        if length != before:
            result(length > before, f"growth/{index}", f"{before} flops before, {length} now")
    added = scan_flops - baseline_flops
    result(grown == added, "growth/total",
           f"chains {grown:+d} flops, scan flops {added:+d} ({baseline_flops} before, {scan_flops} now)")


# The kit's clock gate has no output function in its Liberty, so the cell models made from it leave
# the gate out. This one latches ENA | SE while CLK is low and passes CLK while the latch holds 1.
CLOCK_GATE_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg open;
  always @(*)
    if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""


def write_clock_gates(cells, model_paths, path):
    """Models of the clock gate masters in the netlist that no other model file defines"""
    modelled = netlist.modelled_modules(model_paths)
    masters = sorted({master for master, _, _ in cells if CLOCK_GATE.match(master) and master not in modelled})
    with open(path, "w") as handle:
        for master in masters:
            handle.write(CLOCK_GATE_MODEL.format(name=master))
    return masters


TESTBENCH = """module scan_tb;
  localparam integer CHAINS = {chains};
  localparam integer CYCLES = {cycles};
  reg clk = 1'b0;
  reg [CHAINS-1:0] scan_in = {{CHAINS{{1'b0}}}};
  wire [CHAINS-1:0] scan_out;
  integer length [0:CHAINS-1];
  reg invert [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer first_error [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  integer cycle;
  integer chain;
  reg expected;

  {top} dut (
{connections}
  );

  // Pattern bit of a chain at a cycle, from an integer hash
  function pattern(input integer chain_index, input integer time_index);
    reg [31:0] x;
    begin
      x = time_index * 32'h9E3779B1 ^ (chain_index + 1) * 32'h85EBCA6B;
      x = x ^ (x >> 15);
      x = x * 32'h2C1B3C6D;
      x = x ^ (x >> 12);
      pattern = x[0];
    end
  endfunction

  initial begin
{lengths}
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      errors[chain] = 0;
      first_error[chain] = -1;
      checked[chain] = 0;
    end
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      #5;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain] && cycle < 2 * length[chain] + 16) begin
          expected = pattern(chain, cycle - length[chain]) ^ invert[chain];
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected) begin
            errors[chain] = errors[chain] + 1;
            if (first_error[chain] < 0) first_error[chain] = cycle;
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      $display("chain %0d: %0d bits checked, %0d wrong, first at cycle %0d", chain, checked[chain], errors[chain], first_error[chain]);
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(CHAINS))
    parser.add_argument("--netlist", action="append", required=True, help="the level's netlist, then its partitions'")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--cells", required=True, help="Verilog of the kit's cells made from their Liberty")
    parser.add_argument("--work", required=True)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--baseline", action="append", default=[],
                        help="netlists of the revision before a change, in the order of --netlist")
    args = parser.parse_args()

    for path in args.netlist + args.baseline + args.macro_model + [args.cells]:
        if not os.path.exists(path):
            result(False, "inputs", f"{path} is missing")
            return 1

    try:
        flat, loads = read_flat(args.netlist, args.level)
    except (netlist.NetlistError, ValueError, KeyError) as error:
        result(False, "netlist", f"unparsed netlist: {error}")
        return 1

    # Chains in the netlist
    ports = {name: bits for name, _, bits in flat.top.ports}
    count = CHAINS[args.level]
    for port in ("scan_in", "scan_out"):
        found = len(ports.get(port, []))
        result(found == count, f"ports/{port}", f"{found} bits, {count} chains")
    if failures:
        return 1
    scan_flops = sum(1 for master, _, _ in flat.cells if SCAN_FLOP.match(master))
    lengths, inversions = [], []
    for index in range(count):
        length, inverted, flops, broken = trace_chain(flat, loads, index)
        result(not broken and length > 0, f"trace/{index}",
               f"{length} flops, {'inverting' if inverted else 'not inverting'} {broken}".rstrip())
        owners = sorted({name.rpartition("/")[0] or "the level itself" for name in flops})
        expected = chain_owner(args.level, index) or "the level itself"
        result(owners == [expected], f"owner/{index}", f"flops of {', '.join(owners)}, {expected} intended")
        lengths.append(length)
        inversions.append(inverted)
    result(sum(lengths) == scan_flops, "trace/coverage", f"{sum(lengths)} of {scan_flops} scan flops on the chains")
    if args.baseline:
        compare_baseline(args.baseline, args.level, lengths, scan_flops)
    if any(length == 0 for length in lengths):
        print(f"scan_shift {args.level}: {failures} failures")
        return 1

    # Testbench: shift enabled, every clock on the shift clock, other inputs low
    connections = []
    for name, direction, bits in flat.top.ports:
        if name in ("clk", "ring_clk"):
            value = "clk"
        elif name == "scan_en":
            value = "1'b1"
        elif name in ("rst_n", "ring_rst_n"):
            value = "1'b1"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = f"{len(bits)}'b0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    settings = [f"    length[{i}] = {length};\n    invert[{i}] = 1'b{inversions[i]};" for i, length in enumerate(lengths)]
    cycles = 2 * max(lengths) + 16
    os.makedirs(args.work, exist_ok=True)
    gates = os.path.join(args.work, "clock_gates.v")
    gate_masters = write_clock_gates(flat.cells, [args.cells] + args.macro_model, gates)
    gate_count = sum(1 for master, _, _ in flat.cells if CLOCK_GATE.match(master))
    print(f"scan_shift {args.level}: {gate_count} clock gates, models written for {' '.join(gate_masters) or 'none'}")
    stubs = os.path.join(args.work, "physical_cells.v")
    missing = netlist.physical_stubs(flat.cells, [args.cells, gates] + args.macro_model, stubs)
    result(not missing, "models", f"{len(missing)} cell masters without a model {missing[:4]}")
    if missing:
        return 1
    bench = os.path.join(args.work, "scan_tb.v")
    with open(bench, "w") as handle:
        handle.write(TESTBENCH.format(chains=count, cycles=cycles, top=args.level,
                                      connections=",\n".join(connections), lengths="\n".join(settings)))

    # The cell models are made from Liberty and the netlist comes from the router, so we silence lint.
    command = [args.verilator, "--binary", "--timing", "-j", args.threads, "--top-module", "scan_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "--x-assign", "unique", "--x-initial", "unique", "-CFLAGS", "-O1",
               "--Mdir", os.path.join(args.work, "obj"), "-o", "scan_tb",
               bench, args.cells, gates, stubs] + args.macro_model + args.netlist
    with open(os.path.join(args.work, "build.log"), "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        result(False, "build", f"the simulation did not build; see {args.work}/build.log")
        return 1
    run = subprocess.run([os.path.join(args.work, "obj", "scan_tb"), "+verilator+rand+reset+2"],
                         capture_output=True, text=True, timeout=1800)
    found = {}
    for line in run.stdout.splitlines():
        match = re.match(r"chain (\d+): (\d+) bits checked, (\d+) wrong, first at cycle (-?\d+)", line)
        if match:
            found[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    for index in range(count):
        if index not in found:
            result(False, f"shift/{index}", "no result line from the simulation")
            continue
        checked, wrong, first = found[index]
        result(wrong == 0 and checked == lengths[index] + 16, f"shift/{index}",
               f"{checked} bits through {lengths[index]} flops, {wrong} wrong" + (f", first at cycle {first}" if wrong else ""))
    print(f"scan_shift {args.level}: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
