#!/usr/bin/env python3
"""A copy of a netlist with one fault put in, as a failing case of a check describes it."""

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

from netlist import Connectivity, Lef, read_netlist, top_module
from scan_chains import Tracer

FLOP = "DFFHQNx1_ASAP7_75t_R"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def instance_span(text, name):
    """Start and end of an instance statement, from its master to its semicolon."""
    pattern = re.compile(r"(?m)^[ \t]*[\\A-Za-z_]\S*[ \t]+" + re.escape(name) + r"[ \t]*\(")
    match = pattern.search(text)
    if not match:
        raise ValueError(f"instance {name} not found in the text")
    end = text.index(";", match.end())
    return match.start(), end + 1


def replace_pin(text, name, pin, expression):
    start, end = instance_span(text, name)
    statement = text[start:end]
    pattern = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(([^()]*)\)")
    if not pattern.search(statement):
        raise ValueError(f"pin {pin} of {name} not found")
    statement = pattern.sub(lambda _: f".{pin}({expression})", statement, count=1)
    return text[:start] + statement + text[end:]


def add_lines(text, module_name, lines):
    """Puts lines at the end of a module."""
    match = re.search(r"(?ms)^module\s+" + re.escape(module_name) + r"\b.*?^endmodule", text)
    if not match:
        raise ValueError(f"module {module_name} not found")
    position = match.end() - len("endmodule")
    return text[:position] + "".join(f"  {line}\n" for line in lines) + text[position:]


def break_chain(text, module, lef, chain, position):
    """Ties the scan input of one flop of a chain low, so that the flops behind it are cut off."""
    tracer = Tracer(module, lef, {})
    net = tracer.nets.net(f"scan_in[{chain}]")
    for _ in range(position + 1):
        stops = tracer.next_stops(net)
        if len(stops) != 1 or stops[0][0] != "flop":
            raise ValueError(f"chain {chain} has no flop at position {position}")
        flop = stops[0][1]
        net = tracer.nets.pin_net(flop, "QN")
    return replace_pin(text, flop.name, "SI", "1'b0"), f"{flop.name}.SI tied low, flop {position} of chain {chain}"


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def redrive_port(text, module, lef, blocks, port, driver):
    """Cuts a port bit from its driver and drives it from a flop that no reset reaches, or from
    a constant."""
    nets = Connectivity(module, lef, blocks)
    net = nets.net(port)
    if net not in nets.driver:
        raise ValueError(f"no cell drives {port}")
    inst, pin, _ = nets.driver[net]
    if inst.pin_bits(pin) != [port]:
        raise ValueError(f"{inst.name}.{pin} does not drive {port} by its own name")
    cut = re.sub(r"\W", "_", port) + "_cut"
    text = replace_pin(text, inst.name, pin, cut)
    lines = [f"wire {cut};"]
    if driver == "uninitialised":
        # The flop's output feeds its own input, so it toggles from X and never settles.
        flop = re.sub(r"\W", "_", port) + "_uninitialised"
        lines += [f"wire {flop}_q;",
                  f"{FLOP} {flop} (.CLK(clk), .D({flop}_q), .QN({flop}_q));",
                  f"assign {port} = {flop}_q;"]
        what = f"{port} cut from {inst.name} and driven by a flop without reset"
    else:
        lines += [f"assign {port} = 1'b{driver};"]
        what = f"{port} cut from {inst.name} and tied to {driver}"
    return add_lines(text, module.name, lines), what


def tie_pin(text, module, name, pin, bit, value):
    """Ties one bit of a pin of an instance to a constant."""
    inst = next((inst for inst in module.instances if inst.name == name), None)
    if inst is None:
        raise ValueError(f"no instance {name}")
    bits = list(inst.pin_bits(pin))
    if bit >= len(bits):
        raise ValueError(f"{name}.{pin} has no bit {bit}")
    bits[len(bits) - 1 - bit] = f"1'b{value}"
    expression = "{ " + ", ".join(escape(b) if not re.search(r"\[\d+\]$|^1'b", b) else b for b in bits) + " }"
    return replace_pin(text, name, pin, expression), f"{name}.{pin}[{bit}] tied to {value}"


def tie_masters(text, module, pattern, pin, value):
    """Ties one pin of every instance of the matching masters to a constant."""
    chosen = {inst.name for inst in module.instances
              if fnmatch.fnmatchcase(inst.master, pattern) and pin in inst.pins}
    if not chosen:
        raise ValueError(f"no instance of {pattern} has a pin {pin}")
    header = re.compile(r"(?m)^[ \t]*[\\A-Za-z_]\S*[ \t]+(\S+)[ \t]*\(")
    connection = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(([^()]*)\)")
    pieces = []
    done = 0
    position = 0
    for match in header.finditer(text):
        if match.start() < position or match.group(1) not in chosen:
            continue
        end = text.index(";", match.end()) + 1
        pieces.append(text[position:match.start()])
        pieces.append(connection.sub(f".{pin}(1'b{value})", text[match.start():end], count=1))
        position = end
        done += 1
    pieces.append(text[position:])
    return "".join(pieces), f"{pin} of {done} instances of {pattern} tied to {value}"


def to_slvt(text, share):
    """Moves the first cells of the netlist to the SLVT threshold until they make the share."""
    statement = re.compile(r"(?m)^([ \t]*)(\w+_ASAP7_75t_)(R|L)(?=[ \t]+\S+[ \t]*\()")
    cells = [match for match in statement.finditer(text) if not PHYSICAL.match(match.group(2))]
    count = round(share * len(cells))
    chosen = {match.start() for match in cells[:count]}

    def swap(match):
        if match.start() not in chosen:
            return match.group()
        return match.group(1) + match.group(2) + "SL"

    return statement.sub(swap, text), f"{count} of {len(cells)} cells moved to SLVT"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True, help="JSON description of the fault")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="a hardened block, whose ports give the directions of its pins")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    case = json.loads(Path(args.case).read_text())
    text = Path(args.netlist).read_text()
    module = top_module(read_netlist(args.netlist), case.get("module"))
    lef = Lef(args.lefs)
    blocks = {}
    for entry in args.block:
        name, path = entry.split("=", 1)
        blocks[name] = top_module(read_netlist(path), name)
    fault = case["fault"]
    if fault == "break_chain":
        text, what = break_chain(text, module, lef, case["chain"], case["position"])
    elif fault == "redrive_port":
        text, what = redrive_port(text, module, lef, blocks, case["port"], case["driver"])
    elif fault == "tie_pin":
        text, what = tie_pin(text, module, case["instance"], case["pin"], case["bit"], case["value"])
    elif fault == "tie_masters":
        text, what = tie_masters(text, module, case["master"], case["pin"], case["value"])
    elif fault == "slvt":
        text, what = to_slvt(text, case["share"])
    else:
        raise ValueError(f"unknown fault {fault}")
    Path(args.out).write_text(text)
    print(f"edit_netlist: {args.out}: {what}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"edit_netlist: {error}")
