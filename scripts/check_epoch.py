#!/usr/bin/env python3
# Epoch strobe stage check

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift"))

import netlist  # noqa: E402

TALLY = netlist.Tally()

DUMP_STAGE = 4


class Tracer:
    def __init__(self, design, values):
        self.design = design
        self.values = values

    def relevant(self, instance, function):
        constants = self.design.instance_constants(instance, self.values)
        return netlist.relevant_inputs(function, constants)

    def back(self, net):
        """Follow a net back through buffers and inverters. Returns the
        source as (instance, pin), a port name or a constant, its inversion,
        and the first cell that mixes several signals, if any."""
        parity = 0
        seen = set()
        while True:
            if net in self.values:
                return ("constant", self.values[net]), parity, None
            if net in seen:
                return None, parity, "a combinational loop"
            seen.add(net)
            driver = self.design.driver(net)
            if driver is None:
                return None, parity, f"undriven net {self.design.net_name(net)}"
            instance, pin = driver
            if instance is None:
                return ("port", pin), parity, None
            cell = instance.cell
            if cell.kind in ("comb", "tie"):
                function = cell.functions.get(pin)
                if function is None:
                    return (instance, pin), parity, f"{instance.name} ({cell.name})"
                relevant, polarity = self.relevant(instance, function)
                if len(relevant) != 1 or polarity is None:
                    return (instance, pin), parity, f"{instance.name} ({cell.name})"
                input_pin = next(iter(relevant))
                net = instance.pins.get(input_pin)
                if net is None:
                    return None, parity, f"open pin {instance.name}/{input_pin}"
                parity ^= polarity
                continue
            if cell.kind in ("flop", "latch"):
                parity ^= cell.state_outputs.get(pin, 0)
            return (instance, pin), parity, None

    def data_pins(self, instance):
        cell = instance.cell
        if cell.kind == "gate":
            return {cell.gate_enable}
        if cell.kind in ("flop", "latch"):
            relevant, _ = self.relevant(instance, cell.data)
            return relevant
        return set()

    def forward(self, nets):
        """Sequential pins reached from the nets through logic."""
        endpoints = set()
        queue = list(nets)
        seen = set(queue)
        while queue:
            net = queue.pop()
            for instance, pin in self.design.loads.get(net, []):
                cell = instance.cell
                if cell.kind in ("comb", "tie"):
                    for output, function in cell.functions.items():
                        relevant, _ = self.relevant(instance, function)
                        out_net = instance.pins.get(output)
                        if pin in relevant and out_net is not None and out_net not in seen:
                            seen.add(out_net)
                            queue.append(out_net)
                else:
                    endpoints.add((instance, pin))
        return endpoints

    def clock_root(self, instance, pin):
        net = instance.pins.get(pin)
        if net is None:
            return f"open clock pin {instance.name}/{pin}"
        source, _, mixed = self.back(net)
        if mixed:
            return f"logic at {mixed}"
        if source is None:
            return "no clock"
        if source[0] == "port":
            return f"port {source[1]}"
        if source[0] == "constant":
            return f"constant {source[1]}"
        return f"{source[0].cell.kind} {source[0].name}"

    def clocked_by(self, gate):
        """Registers whose clock comes from the gate's output through
        buffers and inverters."""
        registers = []
        others = []
        output_net = gate.pins.get(gate.cell.gate_output)
        queue = [output_net] if output_net is not None else []
        seen = set(queue)
        while queue:
            net = queue.pop()
            for instance, pin in self.design.loads.get(net, []):
                cell = instance.cell
                if cell.kind == "comb":
                    for output, function in cell.functions.items():
                        relevant, polarity = self.relevant(instance, function)
                        out_net = instance.pins.get(output)
                        if pin in relevant and out_net is not None and out_net not in seen:
                            if len(relevant) != 1 or polarity is None:
                                others.append(instance)
                                continue
                            seen.add(out_net)
                            queue.append(out_net)
                elif cell.kind in ("flop", "latch") and pin in cell.clock_pins:
                    registers.append(instance)
                else:
                    others.append(instance)
        return registers, others


def main():
    parser = argparse.ArgumentParser(description="Check the register stages of the epoch strobe in a netlist.")
    parser.add_argument("--netlist", action="append", required=True, help="gate-level Verilog, repeated")
    parser.add_argument("--liberty", action="append", required=True, help="cell library, repeated")
    parser.add_argument("--top", required=True)
    parser.add_argument("--physical", action="append", default=[],
                        help="regular expression of cells without a function, such as bond pads, repeated")
    parser.add_argument("--start-register", help="regular expression of the timebase strobe register")
    parser.add_argument("--start-port", help="input port that carries stage 2 (partition level)")
    parser.add_argument("--channels", type=int, required=True, help="channels in the netlist")
    parser.add_argument("--partitions", type=int, default=1, help="partitions in the netlist")
    parser.add_argument("--gate-name", default=r"u_dump_gate", help="regular expression of the dump clock gates")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input held for functional mode, repeated")
    args = parser.parse_args()

    result = TALLY.result
    finish = TALLY.finish

    if bool(args.start_register) == bool(args.start_port):
        print("check_epoch: give exactly one of --start-register and --start-port")
        result(False, "start of the epoch path")
        finish()

    # Read the netlist
    for path in args.netlist + args.liberty:
        if not os.path.isfile(path):
            result(False, f"input file {path} exists")
            finish()
    netlist.progress(f"check_epoch: reading {', '.join(args.netlist)}")
    try:
        design = netlist.load_design(args.netlist, args.liberty, args.top, args.physical)
    except netlist.NetlistError as error:
        result(False, f"netlist read: {error}")
        finish()
    netlist.progress(f"check_epoch: {len(design.instances)} cells in {args.top}")

    # Hold the test inputs in functional mode
    settings = {}
    for item in args.hold:
        name, _, value = item.partition("=")
        settings[name] = int(value)
    try:
        values = design.propagate(settings)
    except netlist.NetlistError as error:
        result(False, f"functional settings: {error}")
        finish()
    tracer = Tracer(design, values)

    # Find the first stage
    stage_of = {}
    if args.start_register:
        pattern = re.compile(args.start_register)
        found = [i for i in design.instances if i.cell.kind == "flop" and pattern.search(i.name)]
        result(len(found) == 1, f"timebase strobe register matching {args.start_register!r}: "
               + (", ".join(i.name for i in found) or "none"))
        if len(found) != 1:
            finish()
        first_stage = 1
        start = found[0]
        stage_of[start] = first_stage
        start_nets = [start.pins[pin] for pin in start.cell.state_outputs if pin in start.pins]
        start_name = start.name
    else:
        port = design.ports.get(args.start_port)
        result(port is not None and port[0] == "input", f"input port {args.start_port}")
        if port is None:
            finish()
        first_stage = 2
        start = ("port", args.start_port)
        start_nets = [port[1]]
        start_name = f"port {args.start_port}"

    # Follow the pure copies of the strobe, stage by stage
    # A register joins a stage when its data input is the previous stage's
    # register through buffers and inverters alone. Other loads are noted
    # but not followed, and the search runs a few stages past the dump
    # stage so that a gate fed too late is still found.
    parent = {}
    parity_of = {}
    members = {first_stage: [(start, start_nets)]}
    gates = {}
    side_loads = {}
    for stage in range(first_stage, DUMP_STAGE + 4):
        next_members = []
        for member, nets in members.get(stage, []):
            for instance, pin in sorted(tracer.forward(nets), key=lambda e: (e[0].name, e[1])):
                if pin not in tracer.data_pins(instance):
                    continue
                source, parity, mixed = tracer.back(instance.pins[pin])
                if mixed or source is None:
                    side_loads[stage] = side_loads.get(stage, 0) + 1
                    continue
                matches = source == member if isinstance(member, tuple) else source[0] is member
                if not matches:
                    side_loads[stage] = side_loads.get(stage, 0) + 1
                    continue
                base_parity = 0 if isinstance(member, tuple) else parity_of.get(member, 0)
                if instance in stage_of:
                    continue
                stage_of[instance] = stage + 1
                parent[instance] = member
                parity_of[instance] = base_parity ^ parity
                if instance.cell.kind == "gate":
                    gates[instance] = stage
                else:
                    outputs = [instance.pins[p] for p in instance.cell.state_outputs if p in instance.pins]
                    next_members.append((instance, outputs))
        members[stage + 1] = next_members
        here = start_name if stage == first_stage else f"{len(members[stage])} register(s)"
        netlist.progress(f"check_epoch: stage {stage}, {here}: copied by {len(next_members)} register(s), "
                         f"enables {sum(1 for s in gates.values() if s == stage)} clock gate(s), "
                         f"{side_loads.get(stage, 0)} other load(s)")
        if not next_members:
            break

    # Dump clock gates
    gate_pattern = re.compile(args.gate_name)
    named = [i for i in design.instances if i.cell.kind == "gate" and gate_pattern.search(i.name)]
    result(len(named) == args.channels,
           f"{len(named)} dump clock gates named {args.gate_name!r}, {args.channels} expected")
    unreached = [g for g in named if g not in gates]
    for gate in unreached:
        source, _, mixed = tracer.back(gate.pins[gate.cell.gate_enable])
        where = mixed or (source[1] if source and source[0] in ("port", "constant") else
                          source[0].name if source else "nothing")
        result(False, f"{gate.name}: enable is not a copy of the strobe (it comes from {where})")
    stray = [g for g in gates if g not in named]
    for gate in stray:
        print(f"note: clock gate {gate.name} is also enabled by stage {gates[gate]}", flush=True)

    # Stage of every dump gate
    channel_rows = []
    for gate in sorted((g for g in named if g in gates), key=lambda g: g.name):
        chain = []
        node = parent[gate]
        while not isinstance(node, tuple) and node is not None:
            chain.append(node)
            node = parent.get(node)
        chain.reverse()
        stage = gates[gate]
        inverted = parity_of.get(gate, 0)
        registers, others = tracer.clocked_by(gate)
        channel_rows.append((gate, stage, chain, registers, others, inverted))
        result(stage == DUMP_STAGE and not inverted,
               f"{gate.name}: enabled by stage {stage}"
               + (" inverted" if inverted else "")
               + f", so its {len(registers)} dump registers load {stage} cycles after the timebase strobe")

    # One replica per channel, one per partition upstream
    if channel_rows:
        enablers = [row[2][-1] for row in channel_rows if row[2]]
        result(len(set(enablers)) == len(channel_rows),
               f"every dump gate has its own stage {DUMP_STAGE} register "
               f"({len(set(enablers))} registers for {len(channel_rows)} gates)")
        for stage in range(first_stage + (1 if args.start_port else 0), DUMP_STAGE):
            on_stage = {reg for row in channel_rows for reg in row[2] if stage_of.get(reg) == stage}
            expected = 1 if stage == 1 else args.partitions
            result(len(on_stage) == expected,
                   f"stage {stage}: {len(on_stage)} distinct register(s) on the way to the gates, {expected} expected")

    # Dump registers
    if channel_rows:
        counts = sorted({len(row[3]) for row in channel_rows})
        result(len(counts) == 1 and counts[0] > 0,
               f"dump registers per channel: {', '.join(str(c) for c in counts)}"
               f" ({sum(len(row[3]) for row in channel_rows)} in all)")
        for gate, _, _, _, others, _ in channel_rows:
            if others:
                names = ", ".join(sorted({o.name for o in others})[:3])
                result(False, f"{gate.name}: the gated clock also reaches {len(others)} other pin(s), such as {names}")

    # Clocks of the stages
    roots = {}
    stage_cells = {reg for row in channel_rows for reg in row[2]} | {row[0] for row in channel_rows}
    for instance in stage_cells:
        for pin in instance.cell.clock_pins:
            roots.setdefault(tracer.clock_root(instance, pin), []).append(instance.name)
    result(len(roots) == 1 and next(iter(roots), "").startswith("port "),
           "every stage register and dump gate runs on the free clock: "
           + "; ".join(f"{root} ({len(names)})" for root, names in sorted(roots.items())))

    # Table of the channels
    print(flush=True)
    print(f"{'dump clock gate':60s} {'stage':>5s} {'dump registers':>14s}  path")
    for gate, stage, chain, registers, _, _ in channel_rows:
        names = [reg.name for reg in chain]
        if args.start_port:
            names.insert(0, start_name)
        path = " > ".join(names)
        print(f"{gate.name:60s} {stage:5d} {len(registers):14d}  {path}")
    print(flush=True)
    finish()


if __name__ == "__main__":
    TALLY.run(main)
