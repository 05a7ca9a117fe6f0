#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_models  # noqa: E402

TOP = "flambeau_attn"
CHAINS = 12
MEMORIES = {"fakeram_256x128", "fakeram7_256x32", "fakeram7_256x256"}
SHIFT_PERIOD_NS = 10.0


def fail(text):
    print(f"scan shift: FAIL, {text}")
    sys.exit(1)


# whether output follows source inverted, for a flop after one edge
def inverts(cell, source, output, fixed):
    results = []
    for value in (False, True):
        values = dict(fixed, **{source: value})
        if cell.is_flop():
            _, state, inverse, _ = cell.storage
            stored = liberty_models.evaluate(cell.next_state(), values)
            values.update({state: stored, inverse: not stored})
        results.append(liberty_models.evaluate(cell.pins[output][1], values))
    if results[0] == results[1]:
        raise ValueError(f"{cell.name}/{output} does not follow {source}")
    return results[0]


def trace_chains(instances, cells):
    loads = defaultdict(list)
    for cell, name, pins in instances:
        if cell in cells:
            for pin, net in pins.items():
                if net and cells[cell].pins[pin][0] == "input":
                    loads[net].append((cell, name, pin))
    output_of = {name: pins[cells[cell].outputs()[0]] for cell, name, pins in instances
                 if cell in cells and len(cells[cell].outputs()) == 1 and cells[cell].outputs()[0] in pins}
    flops = {name: cell for cell, name, _ in instances if cell in cells and cells[cell].is_flop()}

    # buffers and inverters pass the chain on, a scan input ends the step
    def step(net):
        queue, found = [(net, False)], []
        seen = set()
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, name, pin in loads[net]:
                info = cells[cell]
                if pin == "SI" and info.is_flop():
                    found.append((name, inverted))
                elif not info.storage and not info.gating and len(info.pins) == 2 and name in output_of:
                    queue.append((output_of[name], inverted ^ inverts(info, pin, info.outputs()[0], {})))
            if net.startswith("scan_out["):
                found.append((net, inverted))
        return found

    chains = []
    on_chain = {}
    for index in range(CHAINS):
        net, length, parity, end = f"scan_in[{index}]", 0, False, f"scan_out[{index}]"
        while True:
            found = step(net)
            if len(found) != 1:
                raise ValueError(f"chain {index} forks or breaks after {length} flops ({len(found)} successors)")
            name, inverted = found[0]
            parity ^= inverted
            if name == end:
                break
            if name.startswith("scan_out["):
                raise ValueError(f"chain {index} ends at {name}")
            if name in on_chain:
                raise ValueError(f"chain {index} runs into {name}, which is already on chain {on_chain[name]}")
            on_chain[name] = index
            cell = cells[flops[name]]
            parity ^= inverts(cell, "SI", cell.outputs()[0], {"SE": True, "D": False})
            net = output_of[name]
            length += 1
        chains.append((length, parity))
    missed = sorted(set(flops) - set(on_chain))
    if missed:
        raise ValueError(f"{len(missed)} flops are on no chain, such as {missed[0]}")
    lengths = [length for length, _ in chains]
    if max(lengths) - min(lengths) > 1:
        raise ValueError(f"chains of {min(lengths)} to {max(lengths)} flops are not balanced")
    return chains


def write_bench(path, cycles):
    half = SHIFT_PERIOD_NS / 2
    with open(path, "w") as handle:
        handle.write(f"""`timescale 1ns / 1ps
module scan_shift_tb;
  logic core_clk = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;
  logic [11:0] pattern [{cycles}];
  logic s_axis_tready;
  logic m_axis_tvalid;
  logic [255:0] m_axis_tdata;
  logic m_axis_tlast;
  logic done;
  logic error;

  {TOP} dut (
    .core_clk(core_clk), .rst_n(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .s_axis_tvalid(1'b0), .s_axis_tdata('0), .s_axis_tuser('0), .s_axis_tlast(1'b0), .s_axis_tready(s_axis_tready),
    .m_axis_tvalid(m_axis_tvalid), .m_axis_tdata(m_axis_tdata), .m_axis_tlast(m_axis_tlast), .m_axis_tready(1'b0),
    .done(done), .error(error)
  );

  always #{half} core_clk = ~core_clk;

  initial begin
    string file;
    if (!$value$plusargs("pattern=%s", file)) $fatal(1, "no pattern");
    $readmemh(file, pattern);
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge core_clk);
      $display("OUT %0d %03h", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $finish;
  end
endmodule
""")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--build", default="build/scan_shift")
    parser.add_argument("--models", nargs="+", default=[f"tb/models/{memory}.sv" for memory in sorted(MEMORIES)])
    args = parser.parse_args()
    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")
    os.makedirs(args.build, exist_ok=True)

    # chains as the netlist wires them
    instances = liberty_models.read_netlist(args.netlist)
    names = {cell for cell, _, _ in instances} - MEMORIES
    cells = liberty_models.read_cells(names)
    if names - set(cells):
        fail(f"no Liberty function for {', '.join(sorted(names - set(cells)))}")
    try:
        chains = trace_chains(instances, cells)
    except ValueError as error:
        fail(str(error))
    liberty_models.write_models(cells, os.path.join(args.build, "cells.v"))

    # random pattern, long enough to fill every chain and read it out again
    cycles = 2 * max(length for length, _ in chains) + 16
    generator = random.Random(7)
    pattern = [[generator.getrandbits(1) for _ in range(CHAINS)] for _ in range(cycles)]
    with open(os.path.join(args.build, "pattern.hex"), "w") as handle:
        for bits in pattern:
            handle.write(f"{sum(bit << chain for chain, bit in enumerate(bits)):03x}\n")
    bench = os.path.join(args.build, "scan_shift_tb.sv")
    write_bench(bench, cycles)

    # simulation
    objects = os.path.join(args.build, "obj")
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
             "--x-assign", "unique", "--x-initial", "unique", "--top-module", "scan_shift_tb", "-Mdir", objects, "-o", "sim",
             os.path.join(args.build, "cells.v"), *args.models, args.netlist, bench]
    with open(os.path.join(args.build, "build.log"), "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode:
            fail(f"the simulation did not build, see {log.name}")
    run = subprocess.run([os.path.join(objects, "sim"), "+verilator+rand+reset+2", "+verilator+seed+11",
                          f"+pattern={os.path.join(args.build, 'pattern.hex')}"], capture_output=True, text=True)
    with open(os.path.join(args.build, "run.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    seen = {int(cycle): int(value, 16) for cycle, value in re.findall(r"^OUT (\d+) ([0-9a-fA-F]+)$", run.stdout, re.M)}
    if run.returncode or len(seen) != cycles:
        fail(f"the simulation stopped after {len(seen)} of {cycles} cycles, see {args.build}/run.log")

    # each chain must give back the pattern after exactly its length, with its parity
    faults = []
    for chain, (length, parity) in enumerate(chains):
        sent = [pattern[cycle][chain] for cycle in range(cycles)]
        got = [(seen[cycle] >> chain) & 1 for cycle in range(cycles)]
        if all(got[cycle] == sent[cycle - length] ^ parity for cycle in range(length, cycles)):
            continue
        start = length + 16
        matches = [(delay, inverted) for delay in range(1, start) for inverted in (0, 1)
                   if all(got[cycle] == sent[cycle - delay] ^ inverted for cycle in range(start, cycles))]
        found = ", ".join(f"{delay} flops {'inverted' if inverted else 'true'}" for delay, inverted in matches) or "no shift"
        faults.append(f"chain {chain}: expected {length} flops {'inverted' if parity else 'true'}, the pattern came out as {found}")
    summary = ", ".join(str(length) for length, _ in chains)
    if faults:
        for text in faults:
            print(text)
        fail(f"{len(faults)} of {CHAINS} chains wrong")
    inverted = sum(parity for _, parity in chains)
    print(f"scan shift: PASS, {CHAINS} chains of {summary} flops ({sum(length for length, _ in chains)} in all, "
          f"{inverted} inverting) shift a {cycles}-bit pattern at {1000 / SHIFT_PERIOD_NS:.0f} MHz")


if __name__ == "__main__":
    main()
