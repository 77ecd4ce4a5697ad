#!/usr/bin/env python3
"""Pin activity of one level from the simulator's net activity."""

import argparse
import re
import sys

from netlist import read_netlist, top_module

ATOM = re.compile(r"\(|\)|\"[^\"]*\"|(?:\\.|[^\s()\\])+")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_$])", r"\\\1", name)


def read_scope(path, scope):
    """Records of the nets directly under one scope, and the duration."""
    wanted = scope.split("/")
    stack = []
    nets = {}
    duration = None
    with open(path) as saif:
        text = saif.read()
    atoms = ATOM.findall(text)
    index = 0
    depth_names = []
    while index < len(atoms):
        atom = atoms[index]
        if atom == "(":
            keyword = atoms[index + 1]
            if keyword == "INSTANCE":
                depth_names.append(unescape(atoms[index + 2]))
                stack.append("INSTANCE")
                index += 3
                continue
            if keyword == "DURATION":
                duration = float(atoms[index + 2])
            if keyword in ("NET", "PORT") and depth_names == wanted:
                index += 2
                while atoms[index] == "(":
                    name = unescape(atoms[index + 1])
                    index += 2
                    record = {}
                    while atoms[index] == "(":
                        record[atoms[index + 1]] = float(atoms[index + 2])
                        index += 4
                    nets[name] = record
                    index += 1
                stack.append(keyword)
                continue
            stack.append(keyword)
            index += 2
            continue
        if atom == ")":
            if stack and stack.pop() == "INSTANCE":
                depth_names.pop()
        index += 1
    return nets, duration


def net_key(bit):
    return bit[1:] if bit.startswith("\\") else bit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module")
    parser.add_argument("--blocks", nargs="*", default=[], help="masters of hardened blocks")
    parser.add_argument("--scope", action="append", required=True, help="scope in the simulator's file")
    parser.add_argument("--out", action="append", required=True)
    parser.add_argument("--name", required=True, help="run name for the printed lines")
    args = parser.parse_args()
    if len(args.scope) != len(args.out):
        sys.exit("saif_pins: give one --out for each --scope")

    module = top_module(read_netlist(args.netlist), args.module)
    aliases = {}
    for left, right in module.assigns:
        for a, b in zip(left, right):
            aliases.setdefault(net_key(a), net_key(b))
            aliases.setdefault(net_key(b), net_key(a))

    # The simulator gives the toggles of each net, and power analysis reads them by instance
    # pin only, so every cell pin gets the record of its net. A hardened block's pins stay out,
    # because its own cells are given from its own scope.
    for scope, out in zip(args.scope, args.out):
        nets, duration = read_scope(args.saif, scope)
        tag = f"{args.name}_{scope.split('/')[-1]}"
        if not nets or not duration:
            print(f"FAIL activity_{tag} no nets under {scope} in {args.saif}")
            continue
        pins = found = 0
        with open(out, "w") as saif:
            saif.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n'
                       f"(TIMESCALE 1 ps)\n(DURATION {duration:.0f})\n(INSTANCE design\n")
            for inst in module.instances:
                if inst.master in args.blocks or PHYSICAL.match(inst.master):
                    continue
                entries = []
                for pin, bits in inst.pins.items():
                    if len(bits) != 1:
                        continue
                    pins += 1
                    bit = net_key(bits[0])
                    if bit.startswith("1'b"):
                        high = duration if bit == "1'b1" else 0.0
                        record = {"T0": duration - high, "T1": high, "TC": 0.0}
                    else:
                        record = nets.get(bit) or nets.get(aliases.get(bit, ""))
                        if record is None:
                            continue
                    found += 1
                    entries.append(f"   ({escape(pin)} (T0 {record.get('T0', 0):.0f}) (T1 {record.get('T1', 0):.0f}) "
                                   f"(TX {record.get('TX', 0):.0f}) (TC {record.get('TC', 0):.0f}))\n")
                if entries:
                    saif.write(f" (INSTANCE {escape(net_key(inst.name))}\n  (PORT\n")
                    saif.writelines(entries)
                    saif.write("  )\n )\n")
            saif.write(")\n)\n")
        share = 100.0 * found / pins if pins else 0.0
        print(f"FIGURE activity_{tag}_pins_pct {share:.1f}")
        verdict = "PASS" if share >= 95.0 else "FAIL"
        print(f"{verdict} activity_{tag} {found} of {pins} cell pins have the activity of their net over {duration / 1000:.1f} ns")
    print("END activity")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"FAIL activity {error}")
        print("END activity")
        sys.exit(1)
