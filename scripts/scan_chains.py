#!/usr/bin/env python3
# Scan chain walk

import argparse
import json
import os
import re
import sys

BUFFERS = re.compile(r"(CK)?(BUF|HB\d)")
INVERTERS = re.compile(r"(CK)?INV")
SCAN_FLOP = re.compile(r"SDF")
CLOCK_GATE = re.compile(r"ICG")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.loads = {}
        self.drivers = {}


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        position = skip_to(tokens, position, ";") + 1
        while tokens[position] != "endmodule":
            statement_end = skip_to(tokens, position, ";")
            read_statement(module, tokens[position:statement_end])
            position = statement_end + 1
        modules[module.name] = module
        print(f"scan chains: read {module.name} from {path}, {len(module.instances)} instances")
    return modules


def skip_to(tokens, position, mark):
    while tokens[position] != mark:
        position += 1
    return position


def read_statement(module, words):
    if not words:
        return
    if words[0] in ("input", "output", "inout", "wire"):
        width = 1
        names = words[1:]
        if names and names[0] == "[":
            msb, lsb = int(names[1]), int(names[3])
            width = (msb, lsb)
            names = names[5:]
        for name in names:
            if name == ",":
                continue
            module.widths[name] = width
            if words[0] != "wire":
                module.ports[name] = words[0]
        return
    if words[0] == "assign":
        raise SystemExit(f"scan chains: {module.name} has an assign statement, which this walk does not follow")
    cell, name = words[0], words[1]
    pins = {}
    position = 3
    while position < len(words) - 1:
        if words[position] == ".":
            pin = words[position + 1]
            depth = 0
            start = position + 3
            end = start
            while True:
                if words[end] == "(":
                    depth += 1
                elif words[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            pins[pin] = expand(module, words[start:end])
            position = end + 1
        else:
            position += 1
    module.instances[name] = (cell, pins)


def expand(module, words):
    """Net bits of a connection, most significant first."""
    if not words:
        return []
    if words[0] == "{":
        bits = []
        part = []
        for word in words[1:-1]:
            if word == ",":
                bits.extend(expand(module, part))
                part = []
            else:
                part.append(word)
        bits.extend(expand(module, part))
        return bits
    if len(words) == 4 and words[1] == "[":
        return [f"{words[0]}[{words[2]}]"]
    if len(words) == 1:
        width = module.widths.get(words[0], 1)
        if width == 1:
            return [words[0]]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{words[0]}[{bit}]" for bit in range(msb, lsb + step, step)]
    return ["".join(words)]


def index_nets(module, modules):
    for name, (cell, pins) in module.instances.items():
        inner = modules.get(cell)
        for pin, bits in pins.items():
            if inner is not None:
                direction = inner.ports.get(pin)
            else:
                direction = "output" if pin in OUTPUT_PINS else "input"
            for bit in bits:
                if direction == "output":
                    module.drivers.setdefault(bit, []).append((name, pin))
                else:
                    module.loads.setdefault(bit, []).append((name, pin))


def pin_net(module, instance, pin):
    bits = module.instances[instance][1].get(pin)
    return bits[0] if bits else None


def next_stages(module, modules, net, end_net):
    """Chain stages reached from a net through buffers and inverters, with their inversion."""
    stages = []
    frontier = [(net, 0)]
    visited = set()
    while frontier:
        current, inverted = frontier.pop()
        if current in visited:
            continue
        visited.add(current)
        if current == end_net:
            stages.append(("end", None, inverted))
        for instance, pin in module.loads.get(current, []):
            cell = module.instances[instance][0]
            if cell in modules and pin == "scan_in":
                stages.append(("partition", instance, inverted))
            elif SCAN_FLOP.match(cell) and pin == "SI":
                stages.append(("flop", instance, inverted))
            elif pin == "A" and (BUFFERS.match(cell) or INVERTERS.match(cell)):
                onward = pin_net(module, instance, "Y")
                if onward:
                    frontier.append((onward, inverted ^ bool(INVERTERS.match(cell))))
    return stages


def walk(module, modules, start_net, end_net, label, walked):
    """Stages of one chain from start_net to end_net; partitions are walked once and reused."""
    chain = {"flops": [], "inverted": 0, "partitions": []}
    net = start_net
    seen = set()
    while True:
        stages = next_stages(module, modules, net, end_net)
        if not stages:
            after = chain["flops"][-1] if chain["flops"] else start_net
            raise ChainError(f"{label} breaks after {after}: net {net} reaches no scan input")
        if len(stages) > 1:
            names = ", ".join(stage[1] or end_net for stage in stages[:4])
            raise ChainError(f"{label} forks at net {net} into {names}")
        kind, instance, inverted = stages[0]
        chain["inverted"] ^= inverted
        if kind == "end":
            return chain
        if instance in seen:
            raise ChainError(f"{label} loops back to {instance}")
        seen.add(instance)
        if kind == "flop":
            chain["flops"].append(instance)
            chain["inverted"] ^= 1
            net = pin_net(module, instance, "QN")
        else:
            cell = module.instances[instance][0]
            if cell not in walked:
                inner = modules[cell]
                walked[cell] = walk(inner, modules, "scan_in", "scan_out", f"{label} in {cell}", walked)
            inner_chain = walked[cell]
            chain["flops"].extend(f"{instance}/{flop}" for flop in inner_chain["flops"])
            chain["inverted"] ^= inner_chain["inverted"]
            chain["partitions"].append(instance)
            net = pin_net(module, instance, "scan_out")
        if net is None:
            raise ChainError(f"{label} ends at {instance}, whose output drives nothing")


class ChainError(Exception):
    pass


def source_port(module, modules, net, context):
    """The port of the top that drives a net, and whether it arrives inverted, back through
    buffers, inverters, clock gates and partition pins."""
    inverted = 0
    for _ in range(256):
        if module.ports.get(net.split("[")[0]) == "input" and not module.drivers.get(net):
            if not context:
                return net, inverted
            module, instance = context[-1]
            context = context[:-1]
            net = pin_net(module, instance, net)
            if net is None:
                return None, inverted
            continue
        drivers = module.drivers.get(net, [])
        if len(drivers) != 1:
            return None, inverted
        instance, pin = drivers[0]
        cell = module.instances[instance][0]
        if CLOCK_GATE.match(cell):
            net = pin_net(module, instance, "CLK")
        elif BUFFERS.match(cell) or INVERTERS.match(cell):
            inverted ^= bool(INVERTERS.match(cell))
            net = pin_net(module, instance, "A")
        else:
            return None, inverted
        if net is None:
            return None, inverted
    return None, inverted


def flop_context(top, modules, hierarchical_name):
    """The module, instance and nesting of a flop named through its partitions."""
    context = []
    module = top
    parts = hierarchical_name.split("/")
    for part in parts[:-1]:
        context.append((module, part))
        module = modules[module.instances[part][0]]
    return module, parts[-1], context


def main():
    parser = argparse.ArgumentParser(description="Walk the scan chains of a netlist across its partitions")
    parser.add_argument("top", help="netlist of the top")
    parser.add_argument("--partition", action="append", default=[], help="netlist of a hardened partition")
    parser.add_argument("--top-module", default="mcs_top")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--clock", default="core_clk", help="clock of every chain but those of --chain-clock")
    parser.add_argument("--chain-clock", action="append", default=[], help="CHAIN=PORT")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--output", required=True, help="JSON of the chains")
    parser.add_argument("--plusargs", help="lengths and inversions as plusargs for the shift simulation")
    arguments = parser.parse_args()

    # read the netlists
    modules = {}
    for path in arguments.partition + [arguments.top]:
        modules.update(read_netlist(path))
    for module in modules.values():
        index_nets(module, modules)
    top = modules[arguments.top_module]
    chain_clocks = {int(entry.split("=")[0]): entry.split("=")[1] for entry in arguments.chain_clock}

    # walk every chain
    failures = []
    chains = []
    walked = {}
    for index in range(arguments.chains):
        start, end = f"scan_in[{index}]", f"scan_out[{index}]"
        if arguments.chains == 1:
            start, end = "scan_in", "scan_out"
        try:
            chain = walk(top, modules, start, end, f"chain {index}", walked)
        except ChainError as error:
            failures.append(str(error))
            print(f"scan chains: FAIL {error}")
            continue
        chain["index"] = index
        chain["length"] = len(chain["flops"])
        chains.append(chain)
        print(f"scan chains: chain {index} holds {chain['length']} flops"
              + (f" through {', '.join(chain['partitions'])}" if chain["partitions"] else "")
              + f", {'inverting' if chain['inverted'] else 'not inverting'}")

    # every scan flop on exactly one chain, once every chain could be walked
    for name, module in modules.items():
        if len(chains) != arguments.chains:
            break
        flops = {instance for instance, (cell, pins) in module.instances.items() if SCAN_FLOP.match(cell)}
        if name == arguments.top_module:
            on_chains = {flop for chain in chains for flop in chain["flops"] if "/" not in flop}
        elif name in walked:
            on_chains = set(walked[name]["flops"])
        else:
            continue
        missing = sorted(flops - on_chains)
        if missing:
            failures.append(f"{len(missing)} scan flops of {name} are on no chain, such as {missing[0]}")
            print(f"scan chains: FAIL {failures[-1]}")

    # clock and scan enable of every flop on a chain
    for chain in chains:
        clock = chain_clocks.get(chain["index"], arguments.clock)
        foreign = []
        unenabled = []
        for flop in chain["flops"]:
            module, instance, context = flop_context(top, modules, flop)
            if source_port(module, modules, pin_net(module, instance, "CLK"), context) != (clock, 0):
                foreign.append(flop)
            if source_port(module, modules, pin_net(module, instance, "SE"), context) != (arguments.scan_enable, 0):
                unenabled.append(flop)
        chain["clock"] = clock
        if foreign:
            failures.append(f"chain {chain['index']} holds {len(foreign)} flops not clocked by the rising edge of {clock}, "
                            f"such as {foreign[0]}")
            print(f"scan chains: FAIL {failures[-1]}")
        if unenabled:
            failures.append(f"chain {chain['index']} holds {len(unenabled)} flops whose SE is not "
                            f"{arguments.scan_enable}, such as {unenabled[0]}")
            print(f"scan chains: FAIL {failures[-1]}")

    # write the chains
    summary = [{key: chain[key] for key in ("index", "length", "inverted", "clock", "partitions")}
               | {"first": chain["flops"][0] if chain["flops"] else None,
                  "last": chain["flops"][-1] if chain["flops"] else None}
               for chain in chains]
    with open(arguments.output, "w") as handle:
        json.dump({"chains": summary, "failures": failures}, handle, indent=1)
    if arguments.plusargs and failures and os.path.exists(arguments.plusargs):
        os.remove(arguments.plusargs)
    if arguments.plusargs and not failures:
        with open(arguments.plusargs, "w") as handle:
            handle.write(f"+chains={len(chains)}\n")
            for chain in chains:
                handle.write(f"+chain_length_{chain['index']}={chain['length']}\n")
                handle.write(f"+chain_inverted_{chain['index']}={chain['inverted']}\n")

    if failures:
        print(f"scan chains: FAIL, {len(failures)} faults")
        sys.exit(1)
    total = sum(chain["length"] for chain in chains)
    print(f"scan chains: PASS, {len(chains)} chains of {total} flops")


if __name__ == "__main__":
    main()
