#!/usr/bin/env python3
# ============================================================================
# scan_bench.py : scan chain tracer and shift testbench writer
# ============================================================================
"""Traces the scan chains of a netlist and writes a shift testbench for them."""

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

from netlist_sim import (NetlistError, parse_equivalents, read_cell_models,
                         write_simulation_copy)


@dataclass
class Chain:
    index: int
    start: str = ""
    stages: list = field(default_factory=list)
    inversions: int = 0
    clocks: set = field(default_factory=set)


# ============================================================================
# Connectivity
# ============================================================================
class Design:
    def __init__(self, modules, models, cells, top):
        self.modules = modules
        self.models = models
        self.cells = cells
        self.top = top
        self.driver_maps = {}
        self.port_maps = {}

    def cell(self, instance):
        return self.cells[self.models[instance.cell]]

    def direction(self, instance, pin):
        if instance.cell in self.modules:
            return self.modules[instance.cell].directions.get(pin)
        return self.cell(instance).directions.get(pin)

    def pin_bits(self, instance, pin):
        if instance.cell in self.modules:
            return self.modules[instance.cell].port_bits(pin)
        return [pin]

    def port_bit_map(self, module_name):
        """Port and position of each bit of the module's ports."""
        if module_name not in self.port_maps:
            module = self.modules[module_name]
            mapping = {}
            for port in module.ports:
                for position, bit in enumerate(module.port_bits(port)):
                    mapping[bit] = (port, position)
            self.port_maps[module_name] = mapping
        return self.port_maps[module_name]

    def drivers(self, module_name):
        """Net bit to its driver: ('assign', source) or ('pin', instance, pin, position)."""
        if module_name in self.driver_maps:
            return self.driver_maps[module_name]
        module = self.modules[module_name]
        mapping = {}
        for target, source in module.assigns:
            mapping[target] = ("assign", source)
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                if self.direction(instance, pin) != "output":
                    continue
                for position, bit in enumerate(bits):
                    if bit in mapping:
                        raise NetlistError(f"{module_name}: net {bit} has two drivers")
                    mapping[bit] = ("pin", instance, pin, position)
        self.driver_maps[module_name] = mapping
        return mapping

    def is_input_port(self, module_name, bit):
        entry = self.port_bit_map(module_name).get(bit)
        return entry is not None and self.modules[module_name].directions.get(entry[0]) == "input"

    # ------------------------------------------------------------------------
    # Chains, backward from a scan output
    # ------------------------------------------------------------------------
    def trace_chain(self, module_name, bit, prefix, chain, visited):
        """Follows QN to SI back to an input port bit; returns that bit."""
        drivers = self.drivers(module_name)
        while True:
            if self.is_input_port(module_name, bit):
                return bit
            if bit.startswith("1'b"):
                raise NetlistError(f"chain {chain.index} is tied to a constant in {prefix or module_name}")
            driver = drivers.get(bit)
            if driver is None:
                raise NetlistError(f"chain {chain.index} is cut: net {prefix}{bit} has no driver")
            if driver[0] == "assign":
                bit = driver[1]
                continue
            _, instance, pin, position = driver
            name = prefix + instance.name
            if instance.cell in self.modules:
                inner = self.modules[instance.cell].port_bits(pin)[position]
                start = self.trace_chain(instance.cell, inner, name + "/", chain, visited)
                port, start_position = self.port_bit_map(instance.cell)[start]
                connection = instance.pins.get(port, [])
                if start_position >= len(connection):
                    raise NetlistError(f"chain {chain.index} is cut: {name}/{start} is unconnected")
                bit = connection[start_position]
                continue
            if name in visited:
                raise NetlistError(f"chain {chain.index} closes a loop at {name}")
            visited.add(name)
            cell = self.cell(instance)
            parity = cell.buffer_parity()
            if parity is not None:
                chain.inversions += parity
                connection = instance.pins.get(cell.inputs()[0], [])
                if not connection:
                    raise NetlistError(f"chain {chain.index} is cut at the input of {name}")
                bit = connection[0]
                continue
            if cell.is_scan_flop() and pin in ("Q", "QN"):
                chain.stages.append(name)
                chain.inversions += 1 if pin == "QN" else 0
                connection = instance.pins.get("SI", [])
                if not connection:
                    raise NetlistError(f"chain {chain.index} is cut: SI of {name} is unconnected")
                bit = connection[0]
                continue
            raise NetlistError(f"chain {chain.index} passes through {instance.cell} {name} ({pin})")

    # ------------------------------------------------------------------------
    # Clock port behind each register
    # ------------------------------------------------------------------------
    def clock_of(self, frames, bit):
        """frames: (module name, prefix, instance in the parent) from the top down."""
        depth = len(frames) - 1
        while True:
            module_name, prefix, parent_instance = frames[depth]
            if self.is_input_port(module_name, bit):
                if depth == 0:
                    return bit.split("[")[0]
                port, position = self.port_bit_map(module_name)[bit]
                connection = parent_instance.pins.get(port, [])
                if position >= len(connection):
                    return None
                bit = connection[position]
                depth -= 1
                continue
            driver = self.drivers(module_name).get(bit)
            if driver is None:
                return None
            if driver[0] == "assign":
                bit = driver[1]
                continue
            _, instance, pin, position = driver
            if instance.cell in self.modules:
                return None
            cell = self.cell(instance)
            if cell.buffer_parity() is not None:
                bit = (instance.pins.get(cell.inputs()[0]) or [None])[0]
            elif cell.is_clock_gate():
                bit = (instance.pins.get("CLK") or [None])[0]
            else:
                return None
            if bit is None:
                return None

    def registers(self, module_name=None, frames=None):
        """Every register of the hierarchy: (full name, cell, frames, instance)."""
        module_name = module_name or self.top
        frames = frames or [(module_name, "", None)]
        found = []
        for instance in self.modules[module_name].instances:
            name = frames[-1][1] + instance.name
            if instance.cell in self.modules:
                found.extend(self.registers(instance.cell, frames + [(instance.cell, name + "/", instance)]))
            elif self.cell(instance).is_register():
                found.append((name, self.cell(instance), frames, instance))
        return found


# ============================================================================
# Testbench
# ============================================================================
def write_bench(path, design, chains, arguments):
    top = design.modules[design.top]
    longest = max(len(chain.stages) for chain in chains)
    cycles = 2 * longest + arguments.margin
    count = len(chains)
    half = arguments.period / 2.0
    holds = dict(value.split("=", 1) for value in arguments.hold or [])

    connections = []
    for port in top.ports:
        direction = top.directions.get(port)
        if port in arguments.clock:
            connections.append(f".{port}(clock)")
        elif port == arguments.scan_enable:
            connections.append(f".{port}(1'b1)")
        elif port == arguments.scan_in:
            connections.append(f".{port}(scan_in)")
        elif port == arguments.scan_out:
            connections.append(f".{port}(scan_out)")
        elif direction == "input":
            connections.append(f".{port}({holds.get(port, chr(39) + '0')})")
        else:
            connections.append(f".{port}()")

    lengths = ", ".join(str(len(chain.stages)) for chain in chains)
    inverts = ", ".join(str(chain.inversions % 2) for chain in chains)
    seeds = ", ".join(f"32'h{(0x9E3779B9 * (index + 1)) & 0xFFFFFFFF or 1:08X}" for index in range(count))
    lines = f"""// ============================================================================
// scan_shift_tb.sv : shift of every scan chain of {design.top}
// ============================================================================
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTS [CHAINS] = '{{{inverts}}};
  localparam logic [31:0] SEEDS [CHAINS] = '{{{seeds}}};
  localparam int MAX_REPORTS = 10;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  logic [31:0]       lfsr [CHAINS];
  logic [CYCLES-1:0] sent [CHAINS];
  int                checked [CHAINS];
  int                misses [CHAINS];
  int                errors;
  logic              expected;

  always #{half} clock = ~clock;

  {design.top} dut (
    {(',' + chr(10) + '    ').join(connections)}
  );

  // Shift
  // Bit k enters on clock edge k, and the last stage of a chain of L flops
  // shows it after edge k + L - 1, so it is checked at the falling edge
  // that follows.
  initial begin
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = SEEDS[chain];
      checked[chain] = 0;
      misses[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {{1'b0, lfsr[chain][31:1]}} ^ (lfsr[chain][0] ? 32'h80200003 : 32'h0);
      end
      @(posedge clock);
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] - 1) begin
          expected = sent[chain][cycle - LENGTH[chain] + 1] ^ INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            misses[chain]++;
            errors++;
            if (errors <= MAX_REPORTS) begin
              $display("chain %0d: cycle %0d, scan_out %b, expected %b (bit %0d)", chain, cycle,
                       scan_out[chain], expected, cycle - LENGTH[chain] + 1);
            end
          end
        end
      end
    end

    // Results
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %s, %0d bits checked, %0d misses", chain, LENGTH[chain],
               INVERTS[chain] ? "inverting" : "not inverting", checked[chain], misses[chain]);
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("%0d scan bits missed", errors);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
"""
    Path(path).write_text(lines)
    return cycles


# ============================================================================
# Main
# ============================================================================
def trace(arguments):
    cells = read_cell_models(arguments.cells)
    modules, models = write_simulation_copy(arguments.netlist, cells, parse_equivalents(arguments.equivalent),
                                            arguments.register_delay, arguments.out)
    if arguments.top not in modules:
        raise NetlistError(f"no module {arguments.top} in the netlists")
    design = Design(modules, models, cells, arguments.top)
    top = modules[arguments.top]
    if arguments.scan_in not in top.directions or arguments.scan_out not in top.directions:
        raise NetlistError(f"{arguments.top} has no {arguments.scan_in} or {arguments.scan_out} port")

    outputs = list(reversed(top.port_bits(arguments.scan_out)))
    inputs = list(reversed(top.port_bits(arguments.scan_in)))
    if len(outputs) != arguments.chains or len(inputs) != arguments.chains:
        raise NetlistError(f"{arguments.chains} chains expected, ports are {len(inputs)} in and {len(outputs)} out")

    registers = design.registers()
    by_name = {name: (cell, frames, instance) for name, cell, frames, instance in registers}
    problems = []
    chains = []
    visited = set()
    for index, output in enumerate(outputs):
        chain = Chain(index)
        try:
            chain.start = design.trace_chain(arguments.top, output, "", chain, visited)
        except NetlistError as error:
            problems.append(str(error))
            chains.append(chain)
            continue
        chain.stages.reverse()
        if chain.start != inputs[index]:
            problems.append(f"chain {index} ends on {output} but starts at {chain.start}")
        if not chain.stages:
            problems.append(f"chain {index} holds no flop")
        for stage in chain.stages:
            _, frames, instance = by_name[stage]
            clock_pin = (instance.pins.get("CLK") or [None])[0]
            clock = design.clock_of(frames, clock_pin) if clock_pin else None
            chain.clocks.add(clock or "none")
        if len(chain.clocks) != 1 or "none" in chain.clocks:
            problems.append(f"chain {index} has clocks {', '.join(sorted(chain.clocks))}")
        chains.append(chain)

    scan_flops = [name for name, cell, _, _ in registers if cell.is_scan_flop()]
    off_chain = [name for name in scan_flops if name not in visited]
    plain = [name for name, cell, _, _ in registers if not cell.is_scan_flop()]
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops are on no chain, first {off_chain[0]}")

    report = []
    for chain in chains:
        clocks = ", ".join(sorted(chain.clocks)) or "-"
        first = chain.stages[0] if chain.stages else "-"
        last = chain.stages[-1] if chain.stages else "-"
        report.append(f"chain {chain.index}: {chain.start or '?'} to {outputs[chain.index]}, "
                      f"{len(chain.stages)} flops, {chain.inversions} inversions, clock {clocks}, "
                      f"first {first}, last {last}")
    report.append(f"scan flops {len(scan_flops)}, on chains {len(scan_flops) - len(off_chain)}")
    report.append(f"registers without scan {len(plain)}" + (": " + ", ".join(plain) if plain else ""))
    for problem in problems:
        report.append(f"FAIL {problem}")
    Path(arguments.out, "chains.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    if problems:
        return 1

    cycles = write_bench(Path(arguments.out, "scan_shift_tb.sv"), design, chains, arguments)
    print(f"scan_bench: {cycles} shift cycles, testbench in {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="netlist file; hardened blocks too")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", action="append", required=True, help="cell or macro model file")
    parser.add_argument("--equivalent", action="append", help="SUFFIX=MODEL_SUFFIX")
    parser.add_argument("--register-delay", default="0.05", help="ns")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clock", action="append", required=True, help="clock port, driven in shift")
    parser.add_argument("--period", type=float, default=10.0, help="shift clock period in ns")
    parser.add_argument("--hold", action="append", help="PORT=VALUE for an input held in shift")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--margin", type=int, default=16, help="cycles beyond fill and flush")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        for path in arguments.netlist + arguments.cells:
            if not Path(path).is_file():
                raise NetlistError(f"{path}: no such file")
        return trace(arguments)
    except NetlistError as error:
        print(f"scan_bench: FAIL {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
