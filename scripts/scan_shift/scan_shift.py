#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import netlist  # noqa: E402

TALLY = netlist.Tally()

BENCH = "scan_shift_tb"


class ChainError(Exception):
    pass


class Chain:
    def __init__(self, scan_in, scan_out):
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.flops = []
        self.latches = []
        self.inverted = 0
        self.clocks = {}


class ChainTracer:
    def __init__(self, design, values):
        self.design = design
        self.values = values

    def constants(self, instance):
        return self.design.instance_constants(instance, self.values)

    def through_logic(self, net, what):
        """Follow a net back through cells that pass one input, given the
        test settings. Returns the driving (instance, pin) or port name and
        the inversion on the way."""
        parity = 0
        seen = set()
        while True:
            if net in self.values:
                raise ChainError(f"{what} is held at {self.values[net]} by the test settings "
                                 f"(net {self.design.net_name(net)})")
            if net in seen:
                raise ChainError(f"{what} runs into a combinational loop")
            seen.add(net)
            driver = self.design.driver(net)
            if driver is None:
                raise ChainError(f"{what} reaches the undriven net {self.design.net_name(net)}")
            instance, pin = driver
            if instance is None:
                return pin, parity
            cell = instance.cell
            if cell.kind != "comb":
                return (instance, pin), parity
            function = cell.functions[pin]
            relevant, polarity = netlist.relevant_inputs(function, self.constants(instance))
            if len(relevant) != 1 or polarity is None:
                steering = ", ".join(sorted(relevant)) or "none"
                raise ChainError(f"{what} is not a plain path at {instance.name} ({cell.name}), "
                                 f"inputs that steer it: {steering}")
            input_pin = next(iter(relevant))
            if input_pin not in instance.pins:
                raise ChainError(f"{what} reaches the open pin {instance.name}/{input_pin}")
            parity ^= polarity
            net = instance.pins[input_pin]

    def clock_root(self, instance, pin):
        """Port that clocks a register in shift, through buffers, clock
        multiplexers and clock gates whose test input is held at 1."""
        if pin not in instance.pins:
            raise ChainError(f"{instance.name} has an open clock pin {pin}")
        net = instance.pins[pin]
        parity = 0
        for _ in range(10000):
            source, inverted = self.through_logic(net, f"the clock of {instance.name}")
            parity ^= inverted
            if isinstance(source, str):
                return source, parity
            gate, gate_pin = source
            cell = gate.cell
            if cell.kind == "gate" and gate_pin == cell.gate_output:
                test = gate.pins.get(cell.gate_test) if cell.gate_test else None
                if test is None or self.values.get(test) != 1:
                    raise ChainError(f"the clock of {instance.name} passes {gate.name}, "
                                     f"whose test enable is not held at 1")
                net = gate.pins[cell.gate_clock]
                continue
            raise ChainError(f"the clock of {instance.name} comes from {gate.name} ({cell.name})")
        raise ChainError(f"the clock of {instance.name} cannot be traced")

    def trace(self, scan_in, scan_out):
        chain = Chain(scan_in, scan_out)
        port = self.design.ports.get(scan_out)
        if port is None or port[0] != "output":
            raise ChainError(f"no output port {scan_out}")
        if scan_in not in self.design.ports or self.design.ports[scan_in][0] != "input":
            raise ChainError(f"no input port {scan_in}")
        net = port[1]
        what = f"the path to {scan_out}"
        visited = set()
        while True:
            source, inverted = self.through_logic(net, what)
            chain.inverted ^= inverted
            if isinstance(source, str):
                if source != scan_in:
                    raise ChainError(f"{what} starts at port {source}, not {scan_in}")
                break
            instance, pin = source
            cell = instance.cell
            if instance in visited:
                raise ChainError(f"{what} comes back to {instance.name}")
            visited.add(instance)
            if cell.kind not in ("flop", "latch"):
                raise ChainError(f"{what} comes from {instance.name} ({cell.name})")
            chain.inverted ^= cell.state_outputs.get(pin, 0)

            # A register held in reset breaks the chain
            constants = self.constants(instance)
            for async_pin in cell.async_pins:
                if constants.get(async_pin) is None:
                    raise ChainError(f"{instance.name}: {async_pin} is not held by the test settings")
            for action, function in cell.async_functions.items():
                if function.evaluate(constants) != 0:
                    pins = ", ".join(function.names)
                    raise ChainError(f"{instance.name}: the test settings hold its {action} active ({pins})")
            relevant, polarity = netlist.relevant_inputs(cell.data, constants)
            if not relevant:
                raise ChainError(f"{instance.name} ({cell.name}) loads a constant in shift mode, "
                                 f"so the chain is cut there")
            if len(relevant) != 1 or polarity is None:
                steering = ", ".join(sorted(relevant)) or "none"
                raise ChainError(f"{instance.name} ({cell.name}) does not shift one input "
                                 f"in test mode (inputs that steer it: {steering})")
            data_pin = next(iter(relevant))
            chain.inverted ^= polarity
            if cell.kind == "flop":
                chain.flops.append(instance)
                clock_pin = next(iter(cell.clock_pins))
                root, clock_inverted = self.clock_root(instance, clock_pin)
                key = root + (" inverted" if clock_inverted else "")
                chain.clocks[key] = chain.clocks.get(key, 0) + 1
            else:
                chain.latches.append(instance)
            if data_pin not in instance.pins:
                raise ChainError(f"{instance.name}: open scan input {data_pin}")
            net = instance.pins[data_pin]
            what = f"the scan input of {instance.name}"
        chain.flops.reverse()
        chain.latches.reverse()
        return chain


def pattern_bits(count, seed):
    """Sixteen ones, sixteen zeros, then a 23-bit PRBS from the seed."""
    bits = [1] * 16 + [0] * 16
    state = seed & 0x7FFFFF or 1
    while len(bits) < count:
        feedback = ((state >> 22) ^ (state >> 17)) & 1
        state = ((state << 1) | feedback) & 0x7FFFFF
        bits.append(feedback)
    return bits[:count]


def write_bench(path, module, chains, holds, clock, period, cycles, pattern_file):
    lines = ["`timescale 1ns/1ps", "", f"module {BENCH};", ""]
    widths = {}
    for port in module.port_order:
        span = module.ranges.get(port)
        widths[port] = span
        declared = "" if span is None else f" [{span[0]}:{span[1]}]"
        kind = "logic" if module.directions[port] == "input" else "wire"
        lines.append(f"  {kind}{declared} {port};")
    lines.append(f"  logic [{len(chains) - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append("")
    connections = ",\n".join(f"    .{port}({port})" for port in module.port_order)
    lines.append(f"  {module.name} dut (\n{connections}\n  );")
    lines.append("")
    lines.append("  // shift clock")
    lines.append(f"  initial {clock} = 1'b0;")
    lines.append(f"  always #{period / 2:g} {clock} = ~{clock};")
    lines.append("")
    lines.append("  // hold the test inputs, shift the patterns in")
    lines.append("  initial begin")
    for port in module.port_order:
        if module.directions[port] == "input" and port != clock:
            lines.append(f"    {port} = '0;")
    for name, value in sorted(holds.items()):
        lines.append(f"    {name} = 1'b{value};")
    lines.append(f"    $readmemb(\"{pattern_file}\", pattern);")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append(f"      @(negedge {clock});")
    outputs = ", ".join(chain.scan_out for chain in reversed(chains))
    lines.append(f"      $display(\"scan_shift: sample %0d %b\", cycle, {{{outputs}}});")
    for index, chain in enumerate(chains):
        lines.append(f"      {chain.scan_in} = pattern[cycle][{index}];")
    lines.append("      if (cycle % 1000 == 0)")
    lines.append(f"        $display(\"scan_shift: cycle %0d of {cycles}\", cycle);")
    lines.append("    end")
    lines.append("    $display(\"scan_shift: bench done\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")


def measured_lag(inputs, outputs, parity, total, window):
    """Smallest delay at which the output repeats the input over the rest
    of the run, or None."""
    for lag in range(0, total - window + 1):
        if all(outputs[cycle] == (inputs[cycle - lag] ^ parity) for cycle in range(lag, total)):
            return lag
    return None


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift patterns through them.")
    parser.add_argument("--netlist", action="append", required=True, help="gate-level Verilog, repeated")
    parser.add_argument("--liberty", action="append", required=True, help="cell library, repeated")
    parser.add_argument("--model", action="append", default=[], help="cell model for the simulation, repeated")
    parser.add_argument("--top", required=True)
    parser.add_argument("--physical", action="append", default=[],
                        help="regular expression of cells without a function, such as bond pads, repeated")
    parser.add_argument("--chain", action="append", required=True, metavar="IN:OUT",
                        help="scan input and output port of one chain, repeated")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input held during shift, repeated")
    parser.add_argument("--clock", required=True, help="shift clock port")
    parser.add_argument("--period", type=float, default=40.0, help="shift clock period in ns")
    parser.add_argument("--window", type=int, default=256, help="cycles compared after the longest chain")
    parser.add_argument("--work", required=True, help=f"folder for {BENCH}.sv, files.f and the log")
    parser.add_argument("--simulate", help=f"command that runs the bench {BENCH} from WORK/files.f")
    parser.add_argument("--time-limit", type=int, default=3600, help="seconds the simulation may take")
    parser.add_argument("--trace-only", action="store_true", help="trace the chains and stop")
    args = parser.parse_args()

    result = TALLY.result
    finish = TALLY.finish

    # Read the netlist
    for path in args.netlist + args.liberty + args.model:
        if not os.path.isfile(path):
            result(False, f"input file {path} exists")
            finish()
    netlist.progress(f"scan_shift: reading {', '.join(args.netlist)}")
    try:
        modules = netlist.read_verilog(args.netlist)
        design = netlist.Design(modules, netlist.Library(args.liberty), args.top, args.physical)
    except netlist.NetlistError as error:
        result(False, f"netlist read: {error}")
        finish()
    netlist.progress(f"scan_shift: {len(design.instances)} cells in {args.top}")

    # Hold the shift settings
    holds = {}
    for item in args.hold:
        name, _, value = item.partition("=")
        holds[name] = int(value)
    try:
        values = design.propagate(holds)
    except netlist.NetlistError as error:
        result(False, f"shift settings: {error}")
        finish()
    tracer = ChainTracer(design, values)

    # Trace every chain back from its output
    chains = []
    for item in args.chain:
        scan_in, _, scan_out = item.partition(":")
        try:
            chain = tracer.trace(scan_in, scan_out)
        except (ChainError, netlist.NetlistError) as error:
            result(False, f"chain {scan_in} to {scan_out}: {error}")
            continue
        clocks = ", ".join(f"{root} ({count})" for root, count in sorted(chain.clocks.items()))
        ok = len(chain.flops) > 0 and all(not root.endswith("inverted") for root in chain.clocks)
        result(ok, f"chain {scan_in} to {scan_out} traced: {len(chain.flops)} flops, "
               f"{len(chain.latches)} lockup latches, {'inverting' if chain.inverted else 'not inverting'}, "
               f"clocked by {clocks or 'nothing'}")
        chains.append(chain)
    flops = [i for i in design.instances if i.cell.kind == "flop"]
    on_chains = sum(len(chain.flops) for chain in chains)
    print(f"scan_shift: {on_chains} of {len(flops)} flops are on the traced chains", flush=True)
    if TALLY.failed or args.trace_only:
        finish()
    if not args.simulate:
        result(False, "a simulation command is given")
        finish()

    # Write the bench, the patterns and the file list
    os.makedirs(args.work, exist_ok=True)
    longest = max(len(chain.flops) for chain in chains)
    cycles = longest + args.window
    streams = [pattern_bits(cycles, 0x1ACE1 + 7919 * index) for index in range(len(chains))]
    pattern_file = os.path.abspath(os.path.join(args.work, "patterns.mem"))
    with open(pattern_file, "w", encoding="utf-8") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[index][cycle]) for index in reversed(range(len(chains)))) + "\n")
    bench = os.path.abspath(os.path.join(args.work, f"{BENCH}.sv"))
    write_bench(bench, modules[args.top], chains, holds, args.clock, args.period, cycles, pattern_file)
    # Give every cell without a function and without a model an empty module
    modelled = set()
    for path in args.model:
        with open(path, encoding="utf-8", errors="replace") as handle:
            modelled.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M))
    stubs = os.path.abspath(os.path.join(args.work, "physical_cells.v"))
    with open(stubs, "w", encoding="utf-8") as handle:
        handle.write("// Empty modules of cells without a function, written by scan_shift.py\n")
        for cell, pins in sorted(design.physical_cells.items()):
            if cell not in modelled:
                ports = sorted(pins)
                handle.write(f"module {cell}({', '.join(ports)});\n")
                for port in ports:
                    handle.write(f"  input {port};\n")
                handle.write("endmodule\n")
    with open(os.path.join(args.work, "files.f"), "w", encoding="utf-8") as handle:
        for path in args.model + [stubs] + args.netlist + [bench]:
            handle.write(os.path.abspath(path) + "\n")
    netlist.progress(f"scan_shift: {cycles} shift cycles, bench {bench}")

    # Run the simulation
    log_path = os.path.join(args.work, "simulation.log")
    samples = {}
    done = False
    start = time.time()
    command = shlex.split(args.simulate)
    netlist.progress(f"scan_shift: running {' '.join(command)}")
    try:
        with open(log_path, "w", encoding="utf-8") as log:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                log.write(line)
                if line.startswith("scan_shift: sample "):
                    _, _, cycle, bits = line.split()
                    samples[int(cycle)] = bits
                elif line.startswith("scan_shift: bench done"):
                    done = True
                elif line.startswith("scan_shift: cycle"):
                    print(line.rstrip(), flush=True)
                if time.time() - start > args.time_limit:
                    process.kill()
                    break
            status = process.wait()
    except OSError as error:
        result(False, f"simulation start: {error}")
        finish()
    elapsed = time.time() - start
    result(status == 0 and done and len(samples) == cycles,
           f"simulation ran {len(samples)} of {cycles} cycles in {elapsed:.0f} s, exit status {status}"
           f" (log {log_path})")
    if len(samples) != cycles:
        with open(log_path, encoding="utf-8", errors="replace") as log:
            for line in log.readlines()[-5:]:
                print(f"  | {line.rstrip()}", flush=True)
        finish()

    # Compare each chain's output with its input
    for index, chain in enumerate(chains):
        position = len(chains) - 1 - index
        outputs = []
        for cycle in range(cycles):
            bit = samples[cycle][position]
            outputs.append(int(bit) if bit in "01" else None)
        defined = next((cycle for cycle, bit in enumerate(outputs) if bit is not None), None)
        lag = measured_lag(streams[index], outputs, chain.inverted, cycles, args.window)
        length = len(chain.flops)
        if lag is None:
            first_bad = next((cycle for cycle in range(length, cycles)
                              if outputs[cycle] != (streams[index][cycle - length] ^ chain.inverted)), None)
            result(False, f"chain {chain.scan_in} to {chain.scan_out}: the pattern does not arrive "
                   f"(first defined output in cycle {defined}, first mismatch after {length} cycles "
                   f"in cycle {first_bad})")
        else:
            result(lag == length, f"chain {chain.scan_in} to {chain.scan_out}: the pattern arrives after "
                   f"{lag} cycles, {length} flops traced")
    finish()


if __name__ == "__main__":
    TALLY.run(main)
