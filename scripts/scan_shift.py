#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[\[\]().,;:{}=]")
SCAN_PORTS = ("clk", "scan_en", "test_mode", "scan_in")


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


# LEF PIN DIRECTIONS
def read_outputs(lef_files):
    outputs = {}
    pins = {}
    for path in lef_files:
        master = None
        pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                outputs.setdefault(master, set())
                pins.setdefault(master, set())
            elif master and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
                pins[master].add(pin)
            elif master and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[master].add(pin)
    return outputs, pins


# NETLIST
def name(token):
    return token[1:] if token.startswith("\\") else token


def bits(tokens):
    """Expand one connection (a net, a bit, a part select or a concatenation) into single-bit names, MSB first."""
    if tokens and tokens[0] == "{":
        result = []
        depth = 0
        part = []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                result += bits(part)
                part = []
                continue
            depth += {"{": 1, "}": -1}.get(token, 0)
            part.append(token)
        return result + bits(part)
    if len(tokens) == 4 and tokens[1] == "[":
        return [f"{name(tokens[0])}[{tokens[2]}]"]
    if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":":
        high, low = int(tokens[2]), int(tokens[4])
        step = -1 if high >= low else 1
        return [f"{name(tokens[0])}[{i}]" for i in range(high, low + step, step)]
    if len(tokens) == 1:
        return [name(tokens[0])]
    raise ValueError(" ".join(tokens))


def read_netlist(path, top):
    if not pathlib.Path(path).is_file():
        fail(f"no netlist {path}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.S)
    statements = []
    statement = []
    for token in TOKEN.findall(text):
        if token == ";":
            statements.append(statement)
            statement = []
        else:
            statement.append(token)

    ports = {}
    widths = {}
    instances = {}
    assigns = {}
    inside = False
    for statement in statements:
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            inside = name(statement[1]) == top
            continue
        if head == "endmodule":
            inside = False
            if not statement[1:]:
                continue
            statement = statement[1:]
            head = statement[0]
        if not inside:
            continue
        if head in ("input", "output", "inout"):
            width = None
            rest = statement[1:]
            if rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for port in rest:
                if port != ",":
                    ports[name(port)] = head
                    widths[name(port)] = width
        elif head in ("wire", "reg", "supply0", "supply1"):
            continue
        elif head == "assign":
            split = statement.index("=")
            for left, right in zip(bits(statement[1:split]), bits(statement[split + 1:])):
                assigns[left] = right
        else:
            master, instance = head, name(statement[1])
            connections = {}
            i = 3
            while i < len(statement) - 1:
                if statement[i] == ".":
                    pin = statement[i + 1]
                    depth = 0
                    j = i + 2
                    while True:
                        depth += {"(": 1, ")": -1}.get(statement[j], 0)
                        if depth == 0:
                            break
                        j += 1
                    expression = statement[i + 3:j]
                    if expression:
                        connections[pin] = bits(expression)
                    i = j + 1
                else:
                    i += 1
            instances[instance] = (master, connections)
    if not ports:
        fail(f"module {top} not found in {path}")
    return ports, widths, instances, assigns


# DESIGN
class Design:
    """One level's netlist with the driver of every net. Hardened blocks are Designs of their own."""

    def __init__(self, path, top, outputs, blocks):
        self.top = top
        self.ports, self.widths, self.instances, self.assigns = read_netlist(path, top)
        self.blocks = blocks
        self.drivers = {}
        for instance, (master, connections) in self.instances.items():
            if master in blocks:
                block_outputs = {port for port, direction in blocks[master].ports.items() if direction == "output"}
            elif master in outputs:
                block_outputs = outputs[master]
            else:
                fail(f"{top}: {instance} is a {master}, which has neither a LEF nor a netlist")
            for pin, nets in connections.items():
                if pin in block_outputs:
                    for index, net in enumerate(nets):
                        self.drivers[net] = (instance, pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]")

    def pin_net(self, instance, pin_bit):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin_bit)
        connections = self.instances[instance][1]
        if match and match.group(1) in connections and len(connections[match.group(1)]) > 1:
            nets = connections[match.group(1)]
            return nets[len(nets) - 1 - int(match.group(2))]
        return connections[pin_bit][0]

    def unused_spare(self, instance):
        # A spare flop stands on a chain once an ECO clocks it; an unused one has its clock tied.
        if not instance.startswith("spare_"):
            return False
        clock = self.instances[instance][1].get("CLK", [""])[0]
        return re.fullmatch(r"spare_c\d+_tie_lo", clock) is not None

    def scan_flops(self, chain_masters, prefix=""):
        flops = set()
        for instance, (master, _) in self.instances.items():
            if master in chain_masters and not self.unused_spare(instance):
                flops.add(prefix + instance)
            elif master in self.blocks:
                flops |= self.blocks[master].scan_flops(chain_masters, f"{prefix}{instance}/")
        return flops

    def trace(self, port_bit, chain_masters, prefix=""):
        """Walk back from a scan output to the port that feeds it. Returns (start, flops, inverted)."""
        net = port_bit
        flops = []
        inverted = False
        seen = set()
        while True:
            while net in self.assigns:
                net = self.assigns[net]
            if net not in self.drivers:
                return net, flops, inverted
            instance, pin = self.drivers[net]
            if (instance, pin) in seen:
                fail(f"{self.top} {port_bit} runs into a loop at {instance}")
            seen.add((instance, pin))
            master, connections = self.instances[instance]
            if master in chain_masters:
                flops.append(prefix + instance)
                inverted ^= pin == "QN"
                net = connections["SI"][0]
            elif master in self.blocks and pin.startswith("scan_out["):
                start, inner, inner_inverted = self.blocks[master].trace(pin, chain_masters, f"{prefix}{instance}/")
                if not start.startswith("scan_in["):
                    fail(f"{instance} {pin} starts at {start} inside {master}")
                flops += inner
                inverted ^= inner_inverted
                net = self.pin_net(instance, start)
            elif re.match(r"(BUF|HB)\w*_ASAP7", master):
                net = connections["A"][0]
            elif re.match(r"INV\w*_ASAP7", master):
                inverted = not inverted
                net = connections["A"][0]
            else:
                fail(f"{self.top} {port_bit} runs into {master} {instance} (pin {pin})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="extend", nargs="*", default=[], metavar="NAME=NETLIST")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs, pins = read_outputs(args.lef)
    chain_masters = {master for master, names in pins.items() if "SI" in names and "SE" in names}
    blocks = {}
    block_paths = []
    for entry in args.block:
        block, _, path = entry.partition("=")
        blocks[block] = Design(path, block, outputs, {})
        block_paths.append(path)
    design = Design(args.netlist, args.top, outputs, blocks)

    if design.widths.get("scan_out") is None or design.widths.get("scan_in") is None:
        fail("scan_in and scan_out must be buses on the top")
    chains = design.widths["scan_out"][0] - design.widths["scan_out"][1] + 1
    scan_flops = design.scan_flops(chain_masters)

    # WALK EVERY CHAIN
    errors = []
    lengths = []
    inversions = []
    owner = {}
    order = []
    for chain in range(chains):
        start, flops, inverted = design.trace(f"scan_out[{chain}]", chain_masters)
        if start != f"scan_in[{chain}]":
            errors.append(f"chain {chain} starts at {start}, not at scan_in[{chain}]")
        if len(flops) > args.limit:
            errors.append(f"chain {chain} has {len(flops)} flops, over the limit of {args.limit}")
        if not flops:
            errors.append(f"chain {chain} holds no flop")
        for flop in flops:
            if flop in owner:
                errors.append(f"{flop} lies on chains {owner[flop]} and {chain}")
            owner[flop] = chain
        order += [f"{chain} {flop}" for flop in reversed(flops)]
        lengths.append(len(flops))
        inversions.append(inverted)
        print(f"chain {chain}: {len(flops)} flops from {start}, {'inverting' if inverted else 'not inverting'}")

    missing = sorted(scan_flops - owner.keys())
    if missing:
        errors.append(f"{len(missing)} scan flops lie on no chain, {missing[0]} among them")
    print(f"{len(scan_flops)} scan flops, {sum(lengths)} on {chains} chains")

    # TESTBENCH SETTINGS
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "chains.txt").write_text("\n".join(order) + "\n")
    ties = [f".{port}('0)" for port, direction in design.ports.items() if direction == "input" and port not in SCAN_PORTS]
    (out / "chains.svh").write_text(
        f"`define SCAN_TOP {args.top}\n"
        f"`define SCAN_CHAINS {chains}\n"
        f"`define SCAN_LENGTHS '{{{', '.join(str(n) for n in lengths)}}}\n"
        f"`define SCAN_INVERTED '{{{', '.join(str(int(v)) for v in inversions)}}}\n"
        f"`define SCAN_HELD {', '.join(ties)}\n"
    )

    # The kit's models exist for the RVT cells only, so the copy names every cell by its RVT twin.
    netlist = "".join(pathlib.Path(path).read_text() for path in [args.netlist] + block_paths)
    netlist = re.sub(r"^(\s*\w+_ASAP7_75t_)(L|SL)\b", r"\1R", netlist, flags=re.M)
    (out / "netlist.v").write_text(netlist)

    for error in errors:
        print(f"FAIL: {error}")
    if errors:
        sys.exit(1)


if __name__ == "__main__":
    main()
