#!/usr/bin/env python3
"""Scan chains of a netlist, traced from each scan_in bit to its scan_out bit."""

import argparse
import re
import sys

from netlist import Connectivity, Lef, read_netlist, top_module

SCAN_FLOP = re.compile(r"^SDF[HL]x")
REPEATER = re.compile(r"^(BUFx|HB\dx|INVx|CKINVDCx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")


class ChainError(Exception):
    pass


class Tracer:
    def __init__(self, module, lef, blocks):
        self.module = module
        self.blocks = blocks
        self.nets = Connectivity(module, lef, {name: chains["module"] for name, chains in blocks.items()})

    def next_stops(self, net):
        """Scan inputs that a net reaches through buffers and inverters, with the inversions
        on the way."""
        stops = []
        seen = {net}
        queue = [(net, 0)]
        while queue:
            current, inversions = queue.pop()
            port = self.nets.port_of.get(current)
            if port and port.startswith("scan_out["):
                stops.append(("port", int(port[9:-1]), inversions))
            for inst, pin, index in self.nets.loads.get(current, []):
                if SCAN_FLOP.match(inst.master) and pin == "SI":
                    stops.append(("flop", inst, inversions))
                elif inst.master in self.blocks and pin == "scan_in":
                    stops.append(("block", (inst, index), inversions))
                elif REPEATER.match(inst.master) and pin == "A":
                    output = self.nets.pin_net(inst, "Y")
                    if output is not None and output not in seen:
                        seen.add(output)
                        queue.append((output, inversions + bool(INVERTER.match(inst.master))))
        return stops

    def trace(self, chain):
        start = self.nets.net(f"scan_in[{chain}]")
        length = 0
        inversions = 0
        first = last = None
        visited = set()
        net = start
        while True:
            stops = self.next_stops(net)
            if not stops:
                if last is None:
                    raise ChainError(f"chain {chain}: scan_in[{chain}] reaches no scan flop and no scan_out, so the chain is not stitched")
                raise ChainError(f"chain {chain} stops after {length} flops at {last}, whose output reaches no scan input or scan_out")
            if len(stops) > 1:
                names = ", ".join(describe(stop) for stop in stops[:4])
                raise ChainError(f"chain {chain} forks after {length} flops into {names}")
            kind, place, on_way = stops[0]
            inversions += on_way
            if kind == "port":
                if place != chain:
                    raise ChainError(f"chain {chain} ends on scan_out[{place}]")
                return {"chain": chain, "length": length, "inverted": inversions % 2,
                        "first": first or "-", "last": last or "-"}
            if kind == "flop":
                inst = place
                if inst.name in visited:
                    raise ChainError(f"chain {chain} loops back to {inst.name}")
                visited.add(inst.name)
                length += 1
                inversions += "QN" in inst.pins
                first = first or inst.name
                last = inst.name
                net = self.nets.pin_net(inst, "QN" if "QN" in inst.pins else "Q")
                if net is None:
                    raise ChainError(f"chain {chain} stops at {inst.name}, whose output is open")
            else:
                inst, index = place
                inner = self.blocks[inst.master]["chains"].get(index)
                if inner is None:
                    raise ChainError(f"chain {chain} enters {inst.name} on its broken chain {index}")
                length += inner["length"]
                inversions += inner["inverted"]
                first = first or f"{inst.name}/{inner['first']}"
                last = f"{inst.name}/{inner['last']}"
                net = self.nets.pin_net(inst, "scan_out", index)
                if net is None:
                    raise ChainError(f"chain {chain} stops at {inst.name}, whose scan_out[{index}] is open")


def describe(stop):
    kind, place, _ = stop
    if kind == "port":
        return f"scan_out[{place}]"
    if kind == "flop":
        return place.name
    return f"{place[0].name}/scan_in[{place[1]}]"


def trace_module(path, top, lef, blocks):
    modules = read_netlist(path)
    module = top_module(modules, top)
    tracer = Tracer(module, lef, blocks)
    width = len(module.bits("scan_in"))
    chains, faults = {}, []
    for chain in range(width):
        try:
            chains[chain] = tracer.trace(chain)
        except ChainError as error:
            faults.append(str(error))
    on_chains = sum(1 for inst in module.instances if SCAN_FLOP.match(inst.master))
    return module, width, chains, faults, on_chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="a hardened block whose chains pass through the top")
    parser.add_argument("--table", required=True, help="memory file of length and polarity per chain")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lef = Lef(args.lefs)
    blocks = {}
    for entry in args.block:
        name, path = entry.split("=", 1)
        module, _, chains, faults, _ = trace_module(path, name, lef, {})
        for fault in faults:
            print(f"FAIL trace_{name} {fault}")
        blocks[name] = {"module": module, "chains": chains}

    module, width, chains, faults, scan_flops = trace_module(args.netlist, args.top, lef, blocks)
    level = module.name

    with open(args.table, "w") as table, open(args.report, "w") as report:
        report.write("chain\tflops\tinverted\tfirst\tlast\n")
        for chain in range(width):
            entry = chains.get(chain)
            # A chain that could not be traced goes to the bench with length 0, which it fails.
            word = (entry["length"] << 1 | entry["inverted"]) if entry else 0
            table.write(f"{word:08x}\n")
            if entry:
                report.write(f"{chain}\t{entry['length']}\t{entry['inverted']}\t{entry['first']}\t{entry['last']}\n")
            else:
                report.write(f"{chain}\t-\t-\t-\t-\n")

    own = sum(entry["length"] for entry in chains.values())
    print(f"netlist {args.netlist}")
    print(f"FIGURE {level}_scan_chains {width}")
    print(f"FIGURE {level}_scan_chains_traced {len(chains)}")
    if chains:
        print(f"FIGURE {level}_scan_longest_chain {max(e['length'] for e in chains.values())}")
    for fault in faults:
        print(f"FAIL trace_{level} {fault}")
    if not blocks:
        # Every scan flop of a partition must sit on one of its chains.
        print(f"FIGURE {level}_scan_flops {scan_flops}")
        verdict = "PASS" if own == scan_flops and not faults else "FAIL"
        print(f"{verdict} flops_{level} {own} of {scan_flops} scan flops on the chains")
    if not faults:
        print(f"PASS trace_{level} {width} chains traced from scan_in to scan_out")
    print("END trace")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"FAIL trace {error}")
        print("END trace")
        sys.exit(1)
