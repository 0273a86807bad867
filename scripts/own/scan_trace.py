#!/usr/bin/env python3
import argparse
import re
import sys

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
AND_GATE = re.compile(r"^AND\d")
SCAN_FLOP = re.compile(r"^SDF[HL]")
TIE_LOW = re.compile(r"^TIELO")
SPARE = "spare_"
SPARE_TIED_PINS = ("CLK", "D", "SI", "SE")


class NetlistError(Exception):
    pass


# NETLIST READER
def tokens_of(text):
    """Split Verilog text into identifiers, escaped identifiers and punctuation."""
    position = 0
    size = len(text)
    while position < size:
        char = text[position]
        if char.isspace():
            position += 1
        elif text.startswith("//", position):
            position = text.index("\n", position) if "\n" in text[position:] else size
        elif text.startswith("/*", position):
            position = text.index("*/", position) + 2
        elif char == "\\":
            end = position
            while end < size and not text[end].isspace():
                end += 1
            yield text[position + 1:end]
            position = end
        elif char.isalnum() or char in "_$'":
            end = position
            while end < size and (text[end].isalnum() or text[end] in "_$'"):
                end += 1
            yield text[position:end]
            position = end
        else:
            yield char
            position += 1


def bit_name(tokens, index):
    """Read a net reference (name or name[bit]) starting at tokens[index]."""
    name = tokens[index]
    index += 1
    if index + 2 < len(tokens) and tokens[index] == "[" and tokens[index + 2] == "]":
        name += "[" + tokens[index + 1] + "]"
        index += 3
    return name, index


def read_netlist(path, top):
    with open(path) as handle:
        tokens = list(tokens_of(handle.read()))

    instances = {}
    aliases = []
    index = 0
    try:
        index = tokens.index("module")
        while tokens[index + 1] != top:
            index = tokens.index("module", index + 1)
    except (ValueError, IndexError):
        raise NetlistError(f"module {top} not found in {path}")

    index = tokens.index(";", index) + 1
    while True:
        if index >= len(tokens):
            raise NetlistError("netlist ends inside module " + top)
        word = tokens[index]
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            index = tokens.index(";", index) + 1
        elif word == "assign":
            target, index = bit_name(tokens, index + 1)
            if tokens[index] != "=":
                raise NetlistError(f"unparsed assign to {target}")
            source, index = bit_name(tokens, index + 1)
            if tokens[index] != ";":
                raise NetlistError(f"unparsed assign to {target}: only plain nets are read")
            aliases.append((source, target))
            index += 1
        else:
            master, name = word, tokens[index + 1]
            if tokens[index + 2] != "(":
                raise NetlistError(f"unparsed statement at {master} {name}")
            index += 3
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != "." or tokens[index + 2] != "(":
                    raise NetlistError(f"unparsed pin list of {name}")
                pin = tokens[index + 1]
                index += 3
                depth = 1
                nets = []
                while depth:
                    token = tokens[index]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        depth -= 1
                    if depth == 0:
                        index += 1
                        break
                    if token not in ("{", "}", ","):
                        net, index = bit_name(tokens, index)
                        nets.append(net)
                        continue
                    index += 1
                pins[pin] = nets[0] if len(nets) == 1 else None
            if tokens[index + 1] != ";":
                raise NetlistError(f"unparsed end of instance {name}")
            index += 2
            if name in instances:
                raise NetlistError(f"instance {name} appears twice")
            instances[name] = (master, pins)
    return instances, aliases


# CHAIN DESCRIPTION
def read_description(path):
    chains = {}
    members = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.match(r"^chain (\d+)\s+scan_in\[(\d+)\] to scan_out\[(\d+)\]\s+(\d+) flops\s+(true|inverted) at scan_out$", text)
            if match:
                chain = int(match.group(1))
                if int(match.group(2)) != chain or int(match.group(3)) != chain:
                    raise NetlistError(f"{path}:{number}: chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
                chains[chain] = (int(match.group(4)), match.group(5) == "inverted")
                continue
            match = re.match(r"^(\d+) (\d+) (\S+)$", text)
            if match:
                name = match.group(3).replace("\\", "")
                members.setdefault(int(match.group(1)), []).append((int(match.group(2)), name))
                continue
            raise NetlistError(f"{path}:{number}: unparsed line: {text}")
    return chains, {chain: [name for _, name in sorted(items)] for chain, items in members.items()}


# TRACING
class Tracer:
    def __init__(self, instances, aliases):
        self.instances = instances
        self.loads = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if net is not None:
                    self.loads.setdefault(net, []).append((name, pin))
        self.alias_targets = {}
        for source, target in aliases:
            self.alias_targets.setdefault(source, []).append(target)
        self.test_mode_nets = self.forward_buffers("test_mode")

    def forward_buffers(self, net):
        found = {net}
        pending = [net]
        while pending:
            current = pending.pop()
            following = list(self.alias_targets.get(current, []))
            for name, pin in self.loads.get(current, []):
                master, pins = self.instances[name]
                if BUFFER.match(master) and pin == "A" and pins.get("Y"):
                    following.append(pins["Y"])
            for net_next in following:
                if net_next not in found:
                    found.add(net_next)
                    pending.append(net_next)
        return found

    def next_stage(self, net):
        """Scan inputs and scan_out ports reached from net through buffers, inverters and test_mode gates."""
        flops = []
        ports = []
        seen = set()
        pending = [(net, 0)]
        while pending:
            current, parity = pending.pop()
            if (current, parity) in seen:
                continue
            seen.add((current, parity))
            port = re.match(r"^scan_out\[(\d+)\]$", current)
            if port:
                ports.append((int(port.group(1)), parity))
            for target in self.alias_targets.get(current, []):
                pending.append((target, parity))
            for name, pin in self.loads.get(current, []):
                master, pins = self.instances[name]
                if SCAN_FLOP.match(master) and pin == "SI":
                    flops.append((name, parity))
                elif BUFFER.match(master) and pin == "A" and pins.get("Y"):
                    pending.append((pins["Y"], parity))
                elif INVERTER.match(master) and pin == "A" and pins.get("Y"):
                    pending.append((pins["Y"], parity ^ 1))
                elif AND_GATE.match(master) and pins.get("Y"):
                    others = [other for other_pin, other in pins.items() if other_pin not in (pin, "Y")]
                    if all(other in self.test_mode_nets for other in others):
                        pending.append((pins["Y"], parity))
        return flops, ports

    def trace(self, chain):
        members = []
        parity = 0
        net = f"scan_in[{chain}]"
        visited = set()
        while True:
            flops, ports = self.next_stage(net)
            where = members[-1] if members else f"scan_in[{chain}]"
            if len(flops) > 1:
                raise NetlistError(f"chain {chain}: {where} feeds {len(flops)} scan inputs ({flops[0][0]}, {flops[1][0]})")
            if flops:
                name, step = flops[0]
                if name in visited:
                    raise NetlistError(f"chain {chain}: loops back to {name}")
                visited.add(name)
                master, pins = self.instances[name]
                if pins.get("QN"):
                    net, step = pins["QN"], step ^ 1
                elif pins.get("Q"):
                    net = pins["Q"]
                else:
                    raise NetlistError(f"chain {chain}: {name} ({master}) has no connected output")
                members.append(name)
                parity ^= step
                continue
            if ports:
                if len(ports) > 1 or ports[0][0] != chain:
                    raise NetlistError(f"chain {chain}: {where} reaches scan_out{[port for port, _ in ports]}")
                return members, parity ^ ports[0][1]
            raise NetlistError(f"chain {chain}: cut after {len(members)} flops, {where} reaches no scan input and no scan_out")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("description")
    parser.add_argument("table", help="chain, length and inversion parity, one line a chain, for the bench")
    parser.add_argument("--top", default="iba")
    parser.add_argument("--chains", type=int, default=12)
    parser.add_argument("--spread", type=float, default=0.05, help="largest length difference over the shortest")
    arguments = parser.parse_args()

    try:
        instances, aliases = read_netlist(arguments.netlist, arguments.top)
        described, described_members = read_description(arguments.description)
        tracer = Tracer(instances, aliases)

        traced = [tracer.trace(chain) for chain in range(arguments.chains)]

        # DESCRIPTION CROSS-CHECK
        problems = []
        if sorted(described) != list(range(arguments.chains)):
            problems.append(f"description lists chains {sorted(described)}")
        for chain, (members, parity) in enumerate(traced):
            if chain not in described:
                continue
            length, inverted = described[chain]
            if length != len(members) or inverted != bool(parity):
                problems.append(f"chain {chain}: traced {len(members)} flops {'inverted' if parity else 'true'}, "
                                f"described {length} {'inverted' if inverted else 'true'}")
            elif described_members.get(chain) != members:
                problems.append(f"chain {chain}: order differs from the description")

        # UNCHAINED FLOPS
        chained = {name for members, _ in traced for name in members}
        scan_flops = [name for name, (master, _) in instances.items()
                      if SCAN_FLOP.match(master) and not name.startswith(SPARE)]
        loose = [name for name in scan_flops if name not in chained]
        if loose:
            problems.append(f"{len(loose)} scan flops on no chain, first {loose[0]}")

        # SPARE FLOPS
        # Spare flops stay off the chains, with every input on a spare tie cell's net.
        tie_nets = {pins.get("L") for name, (master, pins) in instances.items()
                    if TIE_LOW.match(master) and name.startswith(SPARE)} - {None}
        spare_flops = sorted(name for name, (master, _) in instances.items()
                             if SCAN_FLOP.match(master) and name.startswith(SPARE))
        untied = [f"{pin} of {name}" for name in spare_flops for pin in SPARE_TIED_PINS
                  if instances[name][1].get(pin) not in tie_nets]
        if untied:
            problems.append(f"{len(untied)} spare flop pins not on a spare tie net, first {untied[0]}")

        # LENGTH SPREAD
        lengths = [len(members) for members, _ in traced]
        shortest, longest = min(lengths), max(lengths)
        if longest > (1 + arguments.spread) * shortest:
            problems.append(f"lengths {shortest} to {longest} differ by more than {arguments.spread:.0%}")
        if problems:
            raise NetlistError("; ".join(problems))
    except (NetlistError, OSError) as error:
        print(f"scan trace: {error}")
        return 1

    with open(arguments.table, "w") as handle:
        handle.write(f"# Generated by scripts/own/scan_trace.py from {arguments.netlist}\n")
        for chain, (members, parity) in enumerate(traced):
            handle.write(f"{chain} {len(members)} {parity}\n")
    for chain, (members, parity) in enumerate(traced):
        print(f"chain {chain}: {len(members)} flops, {'inverted' if parity else 'true'} at scan_out")
    spread = (longest - shortest) / shortest
    spares = f", {len(spare_flops)} spare flops tied off" if spare_flops else ""
    print(f"TRACE {arguments.chains} chains, {len(chained)} flops, {shortest} to {longest} flops, spread {spread:.2%}{spares}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
