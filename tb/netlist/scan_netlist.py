import argparse
import json
import random
import re
import sys
from pathlib import Path

CHAINS = 8

# Shortest overlap that counts as a match when a failing chain is searched for its real delay
MATCH_BITS = 64

# Cells that pass a scan bit along, with their input and output pins and whether they invert
REPEATERS = {
    r"sg13g2_buf_\d+": ("A", "X", 0),
    r"sg13g2_dlygate4sd\d_1": ("A", "X", 0),
    r"sg13g2_inv_\d+": ("A", "Y", 1),
}

# Kit flops and latches, which need a delayed wrapper in zero-delay simulation
STORAGE_CELL = re.compile(r"sg13g2_(s?df\w+|dl[hl]\w*)$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][\w]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class NetlistError(Exception):
    pass


# NETLIST READER

class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.alias = {}
        tokens = [token for token in TOKEN.findall(Path(path).read_text())
                  if not token.startswith(("//", "/*"))]
        self.tokens = tokens
        self.position = 0
        self.read_module()
        del self.tokens
        self.loads = {}
        for instance, pins in self.pins.items():
            for pin, net in pins.items():
                if isinstance(net, str):
                    self.loads.setdefault(self.canonical(net), []).append((instance, pin))

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            raise NetlistError(f"expected '{wanted}' but found '{token}' at token {self.position}")

    def net(self):
        name = self.next()
        if self.tokens[self.position] == "[":
            self.position += 1
            index = self.next()
            self.expect("]")
            name = f"{name}[{index}]"
        return name

    def canonical(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def read_module(self):
        self.expect("module")
        self.top = self.next()
        while self.next() != ";":
            pass
        while True:
            token = self.next()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout"):
                self.read_declaration(token)
            elif token == "wire":
                while self.next() != ";":
                    pass
            elif token == "assign":
                target = self.net()
                self.expect("=")
                source = self.net()
                self.expect(";")
                if self.canonical(source) != self.canonical(target):
                    self.alias[self.canonical(target)] = self.canonical(source)
            else:
                self.read_instance(token)
        if self.position < len(self.tokens) and self.tokens[self.position] == "module":
            raise NetlistError("more than one module; a flat netlist is expected")

    def read_declaration(self, direction):
        width = None
        if self.tokens[self.position] == "[":
            self.position += 1
            high = int(self.next())
            self.expect(":")
            low = int(self.next())
            self.expect("]")
            width = (high, low)
        while True:
            name = self.next()
            if width is None:
                self.ports[name] = direction
            else:
                for index in range(min(width), max(width) + 1):
                    self.ports[f"{name}[{index}]"] = direction
            if self.next() == ";":
                break

    def read_instance(self, cell):
        instance = self.next()
        self.expect("(")
        pins = {}
        while self.tokens[self.position] != ")":
            self.expect(".")
            pin = self.next()
            self.expect("(")
            if self.tokens[self.position] == "{":
                self.position += 1
                bits = []
                while self.tokens[self.position] != "}":
                    bits.append(self.net())
                    if self.tokens[self.position] == ",":
                        self.position += 1
                self.position += 1
                pins[pin] = bits
            elif self.tokens[self.position] != ")":
                pins[pin] = self.net()
            self.expect(")")
            if self.tokens[self.position] == ",":
                self.position += 1
        self.position += 1
        self.expect(";")
        self.cells[instance] = cell
        self.pins[instance] = pins


# CHAIN TRACING

def repeater(cell):
    for pattern, pins in REPEATERS.items():
        if re.fullmatch(pattern, cell):
            return pins
    return None


def next_stages(netlist, start_nets, scan_outputs):
    """Scan inputs and scan_out ports reached from start_nets through repeaters, with polarity."""
    found = []
    pending = list(start_nets)
    seen = set()
    while pending:
        net, inverted = pending.pop()
        net = netlist.canonical(net)
        if net in seen:
            continue
        seen.add(net)
        if net in scan_outputs:
            found.append((scan_outputs[net], inverted))
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cells[instance]
            if pin == "SCD" and "SCE" in netlist.pins[instance]:
                found.append((instance, inverted))
                continue
            pins = repeater(cell)
            if pins and pin == pins[0] and pins[1] in netlist.pins[instance]:
                pending.append((netlist.pins[instance][pins[1]], inverted ^ pins[2]))
    return found


def trace_chains(netlist):
    scan_flops = sorted(name for name, pins in netlist.pins.items() if "SCD" in pins)
    scan_inputs = [port for port in netlist.ports if port.startswith("scan_in[")]
    scan_outputs = {netlist.canonical(port): port for port in netlist.ports if port.startswith("scan_out[")}
    problems = []
    if len(scan_inputs) != CHAINS or len(scan_outputs) != CHAINS:
        problems.append(f"{len(scan_inputs)} scan_in and {len(scan_outputs)} scan_out ports, "
                        f"{CHAINS} of each expected")

    chains = []
    placed = set()
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        flops = []
        inverted = 0
        stages = next_stages(netlist, [(port, 0)], scan_outputs)
        while True:
            where = f"after {flops[-1]}" if flops else f"at {port}"
            if not stages:
                problems.append(f"chain {chain}: broken {where}, which reaches no scan input")
                break
            if len(stages) > 1:
                names = ", ".join(name for name, _ in stages[:4])
                problems.append(f"chain {chain}: forks {where} into {names}")
                break
            stage, inverted = stages[0]
            if stage.startswith("scan_out["):
                if stage != f"scan_out[{chain}]":
                    problems.append(f"chain {chain}: ends at {stage}")
                elif not flops:
                    problems.append(f"chain {chain}: holds no flops")
                else:
                    chains.append({"chain": chain, "length": len(flops), "inverted": inverted,
                                   "first": flops[0], "last": flops[-1]})
                break
            if stage in placed:
                problems.append(f"chain {chain}: {stage} is reached a second time")
                break
            placed.add(stage)
            flops.append(stage)
            outputs = [(netlist.pins[stage][pin], inverted ^ (pin == "Q_N"))
                       for pin in ("Q", "Q_N") if isinstance(netlist.pins[stage].get(pin), str)]
            stages = next_stages(netlist, outputs, scan_outputs)

    unplaced = [flop for flop in scan_flops if flop not in placed]
    if unplaced:
        problems.append(f"{len(unplaced)} scan flops on no chain, first {unplaced[0]}")
    return scan_flops, chains, problems


# SIMULATION FILES

def write_netlist(netlist, source, target, wrappers):
    wrapped = set(re.findall(r"^module delayed_(\w+)", Path(wrappers).read_text(), re.M))
    unwrapped = sorted({cell for cell in netlist.cells.values()
                        if STORAGE_CELL.match(cell) and cell not in wrapped})
    if unwrapped:
        raise NetlistError(f"no delayed wrapper for {', '.join(unwrapped)}")
    pattern = re.compile(r"^(\s*)(" + "|".join(sorted(wrapped)) + r")(\s)", re.M)
    Path(target).write_text(pattern.sub(r"\1delayed_\2\3", Path(source).read_text()))


def write_flop_check(scan_flops, target):
    lines = ["task automatic count_unknown_flops(output int count);", "  count = 0;"]
    for flop in scan_flops:
        name = flop + " " if flop.startswith("\\") else flop
        lines.append(f"  count += $isunknown(dut.{name}.Q);")
    lines.append("endtask")
    Path(target).write_text("\n".join(lines) + "\n")


def write_patterns(cycles, seed, target):
    generator = random.Random(seed)
    rows = [format(generator.getrandbits(CHAINS), f"0{CHAINS}b") for _ in range(cycles)]
    Path(target).write_text("\n".join(rows) + "\n")


def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist = Netlist(arguments.netlist)
    print(f"netlist {arguments.netlist}: module {netlist.top}, {len(netlist.cells)} instances")
    scan_flops, chains, problems = trace_chains(netlist)
    for chain in chains:
        polarity = ", inverting" if chain["inverted"] else ""
        print(f"chain {chain['chain']}: {chain['length']} flops, {chain['first']} to {chain['last']}{polarity}")
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"scan flops: {len(scan_flops)}, on chains: {sum(chain['length'] for chain in chains)}")
    if problems:
        return 1

    longest = max(chain["length"] for chain in chains)
    cycles = longest + arguments.extra
    write_netlist(netlist, arguments.netlist, out / "netlist.v", arguments.wrappers)
    write_flop_check(scan_flops, out / "flops.svh")
    write_patterns(cycles, arguments.seed, out / "scan_in.mem")
    (out / "chains.json").write_text(json.dumps({"cycles": cycles, "longest": longest,
                                                 "flops": len(scan_flops), "chains": chains}, indent=1))
    return 0


# SHIFT RESULT

def compare(arguments):
    plan = json.loads(Path(arguments.chains).read_text())
    sent = Path(arguments.patterns).read_text().split()
    seen = Path(arguments.observed).read_text().split()
    if len(seen) != plan["cycles"]:
        print(f"FAIL {len(seen)} cycles recorded, {plan['cycles']} expected")
        return 1

    failed = 0
    for chain in plan["chains"]:
        bit = CHAINS - 1 - chain["chain"]
        pattern = [int(row[bit]) ^ chain["inverted"] for row in sent]
        output = [row[bit] for row in seen]
        length = chain["length"]
        compared = range(length, len(output))
        wrong = [cycle for cycle in compared if output[cycle] != str(pattern[cycle - length])]
        if not wrong:
            print(f"chain {chain['chain']}  length {length:5d}  PASS  {len(compared)} bits")
            continue
        failed = 1
        unknown = sum(output[cycle] not in "01" for cycle in compared)
        delays = [delay for delay in range(len(output) - MATCH_BITS)
                  if all(output[cycle] == str(pattern[cycle - delay]) for cycle in range(delay, len(output)))]
        delay = f"delay seen {delays[0]}" if delays else "no delay matches"
        print(f"chain {chain['chain']}  length {length:5d}  FAIL  {len(wrong)} of {len(compared)} bits wrong, "
              f"{unknown} unknown, first at cycle {wrong[0]}, {delay}")
    return failed


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_command = commands.add_parser("prepare")
    prepare_command.add_argument("netlist")
    prepare_command.add_argument("--out", required=True)
    prepare_command.add_argument("--wrappers", required=True)
    prepare_command.add_argument("--seed", type=int, default=1)
    prepare_command.add_argument("--extra", type=int, default=256)
    compare_command = commands.add_parser("compare")
    compare_command.add_argument("--chains", required=True)
    compare_command.add_argument("--patterns", required=True)
    compare_command.add_argument("--observed", required=True)
    arguments = parser.parse_args()
    try:
        return prepare(arguments) if arguments.command == "prepare" else compare(arguments)
    except (NetlistError, IndexError, OSError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
