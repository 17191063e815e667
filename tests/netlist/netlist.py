#!/usr/bin/env python3
# ============================================================================
# netlist.py    Cell models, chain table and spoiled netlist copies
# ============================================================================

import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);[ \t]*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL)$")

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF([HL])x\d")


class Instance:
    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


# Instances as the layout tool writes them, each ended by ");" at a line end
class Netlist:
    def __init__(self, path):
        self.text = pathlib.Path(path).read_text()
        self.instances = {}
        for match in INSTANCE.finditer(self.text):
            cell, name, body = match.groups()
            if cell in KEYWORDS:
                continue
            pins = {pin: net for pin, net in PIN.findall(body)}
            name = name[1:] if name.startswith("\\") else name
            self.instances[name] = Instance(cell, name, pins, match.start(3), match.end(3))
        self.assigns = {target: source for target, source in ASSIGN.findall(self.text)}
        self._drivers = None

    def cells(self):
        return sorted({instance.cell for instance in self.instances.values()})

    # Output pins of the cells met on scan paths
    def drivers(self):
        if self._drivers is None:
            self._drivers = {}
            for instance in self.instances.values():
                for pin in ("Y", "QN"):
                    net = instance.pins.get(pin)
                    if net:
                        self._drivers[net] = (instance, pin)
        return self._drivers

    # Walks back from a net through buffers and inverters to the cell or port
    # that drives it, and counts the inversions on the way.
    def trace(self, net):
        inversions = 0
        seen = set()
        while True:
            net = self.assigns.get(net, net)
            if net in seen:
                return ("loop", net), inversions
            seen.add(net)
            found = self.drivers().get(net)
            if found is None:
                return ("port", net), inversions
            instance, pin = found
            if pin == "Y" and BUFFER.match(instance.cell):
                net = instance.pins.get("A")
            elif pin == "Y" and INVERTER.match(instance.cell):
                inversions += 1
                net = instance.pins.get("A")
            else:
                return ("cell", instance.name, pin), inversions
            if not net:
                return ("open", instance.name), inversions


def read_chains(path):
    chains = []
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            fields = dict(zip(words[2::2], words[3::2]))
            chains.append({"index": int(words[1]), "clock": fields["clock"], "edge": fields["edge"],
                           "length": int(fields["length"]), "flops": []})
        else:
            # Escapes in OpenDB names are dropped, as the netlist writes none
            chains[-1]["flops"].append(re.sub(r"\\(.)", r"\1", words[0]))
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"chain {chain['index']}: {len(chain['flops'])} flops listed, header says {chain['length']}")
    return sorted(chains, key=lambda chain: chain["index"])


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit's models cover the RVT cells only. Every LVT and SLVT cell of the
# netlist gets a wrapper around its RVT twin, which has the same function.
def model_ports(files):
    ports = {}
    for path in files:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", text, re.M | re.S):
            name, header, body = match.groups()
            directions = {}
            for direction, names in re.findall(r"\b(input|output)\s+(?:wire\s+|reg\s+)?([^;]+);", body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            order = [port.strip() for port in (header or "").split(",") if port.strip()]
            ports[name] = [(port, directions.get(port, "input")) for port in order]
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\(", text, re.M):
            ports.setdefault(match.group(1), None)
    return ports


def command_models(arguments):
    netlist = Netlist(arguments.netlist)
    known = model_ports(arguments.cells)
    for name in model_ports(arguments.macros):
        known.setdefault(name, None)

    wrappers = []
    missing = []
    for cell in netlist.cells():
        if cell in known:
            continue
        match = FLAVOUR.match(cell)
        twin = match and match.group(1) + "R"
        if not twin or known.get(twin) is None:
            missing.append(cell)
            continue
        ports = known[twin]
        header = f" ({', '.join(port for port, _ in ports)})" if ports else ""
        lines = [f"module {cell}{header};"]
        lines += [f"  {direction} {port};" for port, direction in ports]
        connections = ", ".join(f".{port}({port})" for port, _ in ports)
        lines += [f"  {twin} twin ({connections});", "endmodule", ""]
        wrappers.append("\n".join(lines))

    if missing:
        for cell in missing:
            print(f"models: no model for {cell}", file=sys.stderr)
        sys.exit(1)
    banner = "// " + "=" * 75
    with open(arguments.output, "w") as output:
        output.write(f"{banner}\n// {pathlib.Path(arguments.output).name}    LVT and SLVT cells as their RVT twins\n{banner}\n\n")
        output.write("`timescale 1ns/10ps\n\n")
        output.write("\n".join(wrappers))
    print(f"models: {len(netlist.cells())} cell types, {len(wrappers)} wrapped as their RVT twin")


# ----------------------------------------------------------------------------
# Chain table
# ----------------------------------------------------------------------------
# One line a chain: index, length, capture edge, and 1 where scan_out carries
# the complement of what entered scan_in. Every flop inverts (QN), and so does
# every inverter on the links. A link that does not lead back to the previous
# flop of the list is reported but kept, so that the simulation judges it.
def link_source(netlist, net):
    source, inversions = netlist.trace(net)
    if source[0] == "cell" and source[2] == "QN":
        return source[1], inversions
    if source[0] == "port":
        return source[1], inversions
    return None, inversions


def command_chains(arguments):
    netlist = Netlist(arguments.netlist)
    chains = read_chains(arguments.chains)
    if [chain["index"] for chain in chains] != list(range(len(chains))):
        sys.exit("chains: chain indices are not 0 to N-1")

    problems = 0
    lines = []
    for chain in chains:
        index = chain["index"]
        inversions = 0
        previous = f"scan_in[{index}]"
        for flop in chain["flops"]:
            instance = netlist.instances.get(flop)
            if instance is None or not SCAN_FLOP.match(instance.cell):
                sys.exit(f"chains: {flop} of chain {index} is no scan flop in the netlist")
            if SCAN_FLOP.match(instance.cell).group(1) != chain["edge"]:
                print(f"chains: {flop} of chain {index} does not capture on edge {chain['edge']}")
                problems += 1
            net = instance.pins.get("SI")
            source, link = link_source(netlist, net) if net else (None, 0)
            if source != previous:
                print(f"chains: chain {index}: {flop}/SI comes from {source or 'no flop or port'}, not {previous}")
                problems += 1
            inversions += link + 1
            previous = flop
        source, link = link_source(netlist, f"scan_out[{index}]")
        if source != previous:
            print(f"chains: chain {index}: scan_out comes from {source or 'no flop or port'}, not {previous}")
            problems += 1
        inversions += link
        lines.append(f"{index} {chain['length']} {chain['edge']} {inversions % 2}")
        print(f"chains: chain {index:2d}  {chain['clock']:<8s} {chain['edge']}  {chain['length']:5d} flops  "
              f"{inversions:5d} inversions")

    pathlib.Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"chains: {len(chains)} chains, {sum(c['length'] for c in chains)} flops, "
          f"{problems} links differ from the chain list")


# ----------------------------------------------------------------------------
# Spoiled copies
# ----------------------------------------------------------------------------
def replace_pin(text, instance, pin, net):
    body = text[instance.start:instance.end]
    body, count = re.subn(rf"\.{pin}\s*\(\s*[^()]*?\s*\)", f".{pin}({net})", body, count=1)
    if count != 1:
        sys.exit(f"spoil: {instance.name} has no pin {pin}")
    return text[:instance.start] + body + text[instance.end:]


def command_spoil(arguments):
    netlist = Netlist(arguments.netlist)
    edits = []

    if arguments.fault in ("swap", "cut"):
        chains = read_chains(arguments.chains)
        chain = chains[arguments.chain]
        flops = chain["flops"]
        first = netlist.instances[flops[len(flops) // 3]]
        if arguments.fault == "swap":
            second = netlist.instances[flops[2 * len(flops) // 3]]
            edits = [(first, "SI", second.pins["SI"]), (second, "SI", first.pins["SI"])]
            print(f"spoil: chain {chain['index']}: SI of {first.name} and {second.name} swapped")
        else:
            edits = [(first, "SI", "")]
            print(f"spoil: chain {chain['index']}: SI of {first.name} left open")

    elif arguments.fault == "reset-clear":
        prefix = f"{arguments.synchroniser}.sync_stage"
        clearing = [instance for name, instance in netlist.instances.items()
                    if name.startswith(prefix) and "RESETN" in instance.pins]
        if not clearing:
            sys.exit(f"spoil: no clearing flop under {arguments.synchroniser}")
        edits = [(instance, "RESETN", "1'b1") for instance in clearing]
        print(f"spoil: RESETN of {', '.join(instance.name for instance in clearing)} tied high")

    text = netlist.text
    for instance, pin, net in sorted(edits, key=lambda edit: -edit[0].start):
        text = replace_pin(text, instance, pin, net)
    pathlib.Path(arguments.output).write_text(text)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    models = commands.add_parser("models")
    models.add_argument("--netlist", required=True)
    models.add_argument("--cells", nargs="+", required=True)
    models.add_argument("--macros", nargs="+", required=True)
    models.add_argument("--output", required=True)
    models.set_defaults(run=command_models)

    chains = commands.add_parser("chains")
    chains.add_argument("--netlist", required=True)
    chains.add_argument("--chains", required=True)
    chains.add_argument("--output", required=True)
    chains.set_defaults(run=command_chains)

    spoil = commands.add_parser("spoil")
    spoil.add_argument("--netlist", required=True)
    spoil.add_argument("--fault", required=True, choices=("swap", "cut", "reset-clear"))
    spoil.add_argument("--chains")
    spoil.add_argument("--chain", type=int, default=3)
    spoil.add_argument("--synchroniser", default="u_core_reset")
    spoil.add_argument("--output", required=True)
    spoil.set_defaults(run=command_spoil)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
