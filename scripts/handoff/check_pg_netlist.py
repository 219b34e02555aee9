# Supply-port netlist against the LVS database

import argparse
import collections
import hashlib
import json
import re
import sys
from pathlib import Path

checks = 0
failures = []

# Items of a difference list that are printed in full
SHOWN = 10

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]|\S", re.S)


def check(condition, message):
    global checks
    checks += 1
    if condition:
        print(f"PASS {message}")
    else:
        print(f"FAIL {message}")
        failures.append(message)
    return condition


def differences(items, message):
    """One check for a list of differences, with the first few of them shown."""
    for item in items[:SHOWN]:
        print(f"  {item}")
    if len(items) > SHOWN:
        print(f"  ... and {len(items) - SHOWN} more")
    return check(not items, f"{len(items)} {message}")


def plain(name):
    """A name as the database and the netlist both give it: no escapes, bus bits in brackets."""
    return name.replace("\\", "").replace("<", "[").replace(">", "]").strip()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def bit_order(pins, bus):
    """Bits of a bus pin of a master, from the highest index down, as a Verilog concatenation lists them."""
    indices = [int(match[1]) for pin in pins if (match := re.fullmatch(re.escape(bus) + r"\[(\d+)\]", pin))]
    return [f"{bus}[{index}]" for index in sorted(indices, reverse=True)]


class Database:
    """The dump of the database that the sign-off run's LVS compared with the GDS."""

    def __init__(self, path):
        self.masters = collections.defaultdict(list)
        self.instances = {}
        self.ports = {}
        self.supplies = set()
        master = None
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                kind, *rest = line.rstrip("\n").split("\t")
                if kind == "MASTER":
                    master = rest[0]
                    self.masters[master]
                elif kind == "PIN":
                    self.masters[master].append(rest[0])
                elif kind == "INSTANCE":
                    pairs = rest[5:]
                    if len(pairs) % 2:
                        raise ValueError(f"{path}:{number}: an instance row with an odd number of pin fields")
                    nets = {pin: plain(net) or None for pin, net in zip(pairs[::2], pairs[1::2])}
                    self.instances[plain(rest[0])] = (rest[1], nets)
                elif kind == "PORT":
                    self.ports[plain(rest[0])] = plain(rest[1]) or None
                elif kind == "SUPPLY":
                    self.supplies.add(plain(rest[0]))
                elif kind not in ("UNITS", "LAYER", "SHAPE", "VIA"):
                    raise ValueError(f"{path}:{number}: unknown row {kind}")


class Netlist:
    """One module of a structural Verilog netlist: ports, instances and their pins by bit."""

    def __init__(self, path, top, masters):
        text = Path(path).read_text()
        self.tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.at, self.masters = 0, masters
        self.ranges, self.ports, self.instances = {}, [], {}
        self.aliases = {}
        self.assigns = 0
        found = False
        while self.at < len(self.tokens):
            if self.take() != "module":
                continue
            name = plain(self.take())
            if name != top:
                self.skip_to("endmodule")
                continue
            found = True
            self.module()
            break
        if not found:
            raise ValueError(f"{path} holds no module {top}")

    def take(self):
        token = self.tokens[self.at]
        self.at += 1
        return token

    def peek(self):
        return self.tokens[self.at]

    def expect(self, token):
        if (got := self.take()) != token:
            raise ValueError(f"expected '{token}' and read '{got}' at token {self.at}")

    def skip_to(self, token):
        while self.take() != token:
            pass

    def module(self):
        header = []
        if self.peek() == "(":
            self.take()
            while (token := self.take()) != ")":
                if token != ",":
                    header.append(plain(token))
        self.expect(";")
        while (token := self.take()) != "endmodule":
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token != "wire")
            elif token == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    raise ValueError(f"an assign of {len(right)} bits to {len(left)}")
                for one, other in zip(left, right):
                    self.join(one, other)
                self.assigns += 1
            else:
                self.instance(token)
        declared = set(self.ports)
        missing = [name for name in header if name not in self.ranges]
        if missing:
            raise ValueError(f"ports without a direction: {', '.join(missing[:5])}")
        self.ports = [bit for name in header for bit in self.bits(name)] if header else sorted(declared)

    def declaration(self, is_port):
        span = None
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            self.expect(":")
            low = int(self.take())
            self.expect("]")
            span = (high, low)
        while True:
            name = plain(self.take())
            self.ranges[name] = span
            if is_port:
                self.ports.append(name)
            if self.take() == ";":
                break

    def bits(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [name]
        step = -1 if span[0] >= span[1] else 1
        return [f"{name}[{index}]" for index in range(span[0], span[1] + step, step)]

    def expression(self):
        """Bits of a net expression, from the highest down."""
        token = self.take()
        if token == "{":
            found = []
            while True:
                found += self.expression()
                if self.take() == "}":
                    return found
        if re.fullmatch(r"\d+'[bBhHdD].+", token):
            return [f"constant {token}"]
        if token.startswith("\\"):
            return [plain(token)]
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.expect("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            self.expect("]")
            return [f"{token}[{high}]"]
        return self.bits(token)

    def instance(self, master):
        if self.peek() == "#":
            raise ValueError(f"a parameter on an instance of {master}")
        name = plain(self.take())
        self.expect("(")
        pins = {}
        while (token := self.take()) != ")":
            if token == ",":
                continue
            if token != ".":
                raise ValueError(f"{name}: pins must be connected by name")
            pin = plain(self.take())
            self.expect("(")
            nets = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            order = bit_order(self.masters.get(master, []), pin)
            if not nets:
                continue
            if len(nets) == 1 and not order:
                pins[pin] = nets[0]
            elif len(nets) == len(order):
                pins.update(zip(order, nets))
            else:
                pins[f"{pin} ({len(nets)} bits, the master has {len(order) or 1})"] = nets[0]
        self.expect(";")
        if name in self.instances:
            raise ValueError(f"the instance {name} is written twice")
        self.instances[name] = (master, pins)

    def join(self, one, other):
        self.aliases[self.find(one)] = self.find(other)

    def find(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


def compare(netlist, database):
    """Every instance, master, pin connection and port, with the netlist's net names mapped to the database's."""
    names = {net for _, nets in database.instances.values() for net in nets.values() if net}
    names |= {net for net in database.ports.values() if net} | database.supplies

    # Instances and masters
    missing = sorted(set(database.instances) - set(netlist.instances))
    extra = sorted(set(netlist.instances) - set(database.instances))
    differences([f"{name} ({database.instances[name][0]}) is not in the netlist" for name in missing],
                "instances of the database are missing from the netlist")
    differences([f"{name} ({netlist.instances[name][0]}) is not in the database" for name in extra],
                "instances of the netlist are not in the database")
    common = sorted(set(database.instances) & set(netlist.instances))
    differences([f"{name} is a {netlist.instances[name][0]} in the netlist and a {database.instances[name][0]} in the database"
                 for name in common if netlist.instances[name][0] != database.instances[name][0]],
                "instances have another master")

    # Map each net of the netlist to the database net of the same name, or else to that of its first pin
    mapped, renamed = {}, []
    for name in common:
        for pin, net in netlist.instances[name][1].items():
            net = netlist.find(net)
            if net in mapped:
                continue
            if net in names:
                mapped[net] = net
            elif (target := database.instances[name][1].get(pin)):
                mapped[net] = target
                renamed.append(f"{net} as {target}")
    print(f"net names: {len(mapped) - len(renamed)} equal, {len(renamed)} mapped")
    for item in renamed[:SHOWN]:
        print(f"  {item}")

    # Pin connections, supply pins included
    wrong, unknown = [], []
    pins = supply_pins = 0
    for name in common:
        master = database.instances[name][0]
        reference, written = database.instances[name][1], netlist.instances[name][1]
        unknown += [f"{name}/{pin} is not a pin of {master}" for pin in written if pin not in reference]
        for pin, expected in reference.items():
            net = written.get(pin)
            got = mapped.get(netlist.find(net), netlist.find(net)) if net else None
            pins += 1
            supply_pins += expected in database.supplies
            if got != expected:
                wrong.append(f"{name}/{pin} is on {net or 'no net'} in the netlist and on {expected or 'no net'} in the database")
    differences(unknown, "pins of the netlist are on no pin of their master")
    differences(wrong, "pin connections differ")

    # Nets that the netlist splits
    sources = collections.defaultdict(set)
    for net, target in mapped.items():
        sources[target].add(net)
    differences([f"{target} of the database is {', '.join(sorted(nets))} in the netlist" for target, nets in sorted(sources.items()) if len(nets) > 1],
                "nets of the database are split in the netlist")

    # Ports and the nets behind them
    differences([f"{port} is not a port of the netlist" for port in sorted(set(database.ports) - set(netlist.ports))],
                "ports of the database are missing from the netlist")
    differences([f"{port} is not a port of the database" for port in sorted(set(netlist.ports) - set(database.ports))],
                "ports of the netlist are not in the database")
    differences([f"{port} drives {mapped.get(netlist.find(port), netlist.find(port))} in the netlist and {database.ports[port]} in the database"
                 for port in sorted(set(database.ports) & set(netlist.ports))
                 if mapped.get(netlist.find(port), netlist.find(port)) != database.ports[port]],
                "ports are on another net")
    return {"instances": len(common), "pins": pins, "supply_pins": supply_pins, "nets": len(sources),
            "ports": len(set(database.ports) & set(netlist.ports)), "nets_mapped": len(renamed), "assigns": netlist.assigns}


def main():
    parser = argparse.ArgumentParser(description="Prove a netlist with supply ports equal to the database that a sign-off run's LVS compared")
    parser.add_argument("--netlist", required=True, help="netlist with supply ports")
    parser.add_argument("--run", required=True, help="folder of a whole sign-off run of the level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", help="JSON record of the proof, for the manifest")
    args = parser.parse_args()

    run = Path(args.run)
    print(f"netlist {args.netlist} against the LVS of the sign-off run in {run}")

    # The run and its LVS
    report = json.loads((run / "report.json").read_text())
    verdict = report.get("verdict")
    lvs = report.get("checks", {}).get("lvs", {})
    print(f"sign-off run {report.get('name')}: verdict {verdict}, release bars {'on' if report.get('release') else 'off'}")
    check(report.get("top") == args.top, f"the run judged {report.get('top')} (top {args.top})")
    check(verdict == "PASS", f"the run's verdict is {verdict}")
    check(lvs.get("status") == "pass", f"its lvs check is {lvs.get('status', 'missing')}")
    compared = next((item["text"] for item in lvs.get("items", []) if item.get("name") == f"top/{args.top}"), "")
    counted = re.match(r"compared (\d+) instances, (\d+) nets and (\d+) ports", compared)
    check(counted is not None, f"its lvs check says what it compared ({compared or 'no top item'})")

    # The database that it compared
    dump = run / "decks" / "database.tsv"
    database = Database(dump)
    print(f"database: {len(database.instances)} instances, {len(database.ports)} ports, supplies {', '.join(sorted(database.supplies))}")
    if counted:
        check(int(counted[1]) == len(database.instances) and int(counted[3]) == len(database.ports),
              f"the dump holds the {counted[1]} instances and {counted[3]} ports that LVS compared")

    # The netlist, read against the masters of the database
    netlist = Netlist(args.netlist, args.top, database.masters)
    print(f"netlist: {len(netlist.instances)} instances, {len(netlist.ports)} port bits, {netlist.assigns} assigns")
    figures = compare(netlist, database)
    print(f"compared {figures['instances']} instances, {figures['pins']} pin connections "
          f"({figures['supply_pins']} of them supply pins), {figures['nets']} nets and {figures['ports']} ports")

    record = {"netlist": args.netlist, "sha256": sha256(args.netlist),
              "lvs_run": {"folder": str(run), "name": report.get("name"), "verdict": verdict, "release": report.get("release"),
                          "lvs": lvs.get("status"), "lvs_compared": compared, "report_sha256": sha256(run / "report.json")},
              "compared": figures, "equal": not failures}
    if args.out:
        Path(args.out).write_text(json.dumps(record, indent=2) + "\n")
        print(f"record: {args.out}")
    print(f"{checks - len(failures)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


main()
