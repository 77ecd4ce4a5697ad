#!/usr/bin/env python3
"""Cells that each layout stage adds, by kind, from the synthesized netlist to the last database."""

import argparse
import pathlib
import re
import sys

# Kinds of added cells, by the names that the layout steps give them, then by master
NAMED_KINDS = [
    ("hold buffers", re.compile(r"hold\d+$")),
    ("clock tree", re.compile(r"(clkbuf|clkload|clkinv|cts)_?\w*$")),
    ("port buffers", re.compile(r"(input|output)\d+$")),
    ("repair repeaters", re.compile(r"(rebuffer|split|load_slew|max_cap|max_length|wire|buffer|gain)\d+$")),
    ("repair logic", re.compile(r"(remap|clone)\d+$")),
]
MASTER_KINDS = [
    ("fill", re.compile(r"FILLER")),
    ("decap", re.compile(r"DECAP")),
    ("taps", re.compile(r"TAPCELL")),
    ("tie cells", re.compile(r"TIE(HI|LO)")),
]
ADDED_KINDS = [kind for kind, _ in NAMED_KINDS[:2]] + ["taps"] + [kind for kind, _ in NAMED_KINDS[2:]] \
    + ["tie cells", "fill", "decap", "other"]
ROWS = ["cells", "logic cells"] + ["added: " + kind for kind in ADDED_KINDS] \
    + ["scan flops swapped", "resized", "of them to delay cells", "removed"]
PHYSICAL = re.compile(r"FILLER|DECAP|TAPCELL")


def fail(message):
    sys.exit(f"cell_growth: {message}")


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


def read_verilog(path):
    """Instances of the one module of a flat netlist, as name to master."""
    text = read_text(path)
    instances = {}
    statements = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)
    for master, name in statements:
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances[name.lstrip("\\")] = master
    if text.count("endmodule") != 1:
        fail(f"{path}: expected one flat module")
    openings = len(re.findall(r"^\s*(?!module\b)\S+\s+\S+\s*\(\s*$", text, re.M))
    if openings != len(instances):
        fail(f"{path}: {openings} instance statements, {len(instances)} read")
    return instances


def read_def(path):
    text = read_text(path)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    instances = {}
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M):
        instances[name.replace("\\", "")] = master
    if len(instances) != int(section.group(1)):
        fail(f"{path}: COMPONENTS {section.group(1)}, {len(instances)} read")
    return instances


def added_kind(name, master):
    for kind, pattern in MASTER_KINDS:
        if pattern.match(master):
            return kind
    leaf = name.rsplit("/", 1)[-1]
    for kind, pattern in NAMED_KINDS:
        if pattern.match(leaf):
            return kind
    return "other"


def growth(previous, current, blocks):
    counts = dict.fromkeys(ROWS, 0)
    counts["cells"] = len(current)
    counts["logic cells"] = sum(1 for master in current.values()
                                if not PHYSICAL.match(master) and master not in blocks)
    if previous is None:
        return counts
    for name, master in current.items():
        before = previous.get(name)
        if before is None:
            counts["added: " + added_kind(name, master)] += 1
        elif before != master:
            if before.startswith("DFF") and master.startswith("SDF"):
                counts["scan flops swapped"] += 1
            else:
                counts["resized"] += 1
                if master.startswith("HB") and not before.startswith("HB"):
                    counts["of them to delay cells"] += 1
    counts["removed"] = sum(1 for name in previous if name not in current)
    return counts


def table(columns, stages):
    width = max(len(row) for row in ROWS)
    widths = [width] + [max(len(stage), 7) for stage in stages]
    rule = " ".join("=" * w for w in widths)
    lines = [rule, " ".join(f"{h:<{w}}" for h, w in zip(["kind"] + stages, widths)), rule]
    for row in ROWS:
        values = [f"{column[row]:,}" if column[row] else "" for column in columns]
        if row in ("cells", "logic cells"):
            values = [f"{column[row]:,}" for column in columns]
        lines.append(" ".join(f"{v:<{w}}" for v, w in zip([row] + values, widths)))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--stage", action="append", required=True, metavar="DEF",
                        help="a stage's DEF, in the order of the flow")
    parser.add_argument("--block", action="append", default=[],
                        help="master of a macro or partition, kept out of the logic cells")
    parser.add_argument("--tsv", help="the same figures as tab-separated values")
    args = parser.parse_args()

    names = ["synthesis"] + [pathlib.Path(path).stem for path in args.stage]
    netlists = [read_verilog(args.synth)] + [read_def(path) for path in args.stage]
    columns = []
    previous = None
    for instances in netlists:
        columns.append(growth(previous, instances, set(args.block)))
        previous = instances

    # Every cell of a stage is either kept, resized or added, and every cell of the one before
    # is kept, resized or removed.
    for before, after, name in zip(columns, columns[1:], names[1:]):
        added = sum(after["added: " + kind] for kind in ADDED_KINDS)
        if before["cells"] + added - after["removed"] != after["cells"]:
            fail(f"{name}: counts do not add up")

    # Stages that change no cell are named under the table rather than given a column.
    changes = ROWS[2:]
    kept = [0] + [index for index in range(1, len(columns)) if any(columns[index][row] for row in changes)]
    print(table([columns[index] for index in kept], [names[index] for index in kept]))
    unchanged = [names[index] for index in range(len(columns)) if index not in kept]
    if unchanged:
        print(f"\nNo cell changes at {', '.join(unchanged)}.")
    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write("\t".join(["row"] + names) + "\n")
            for row in ROWS:
                out.write("\t".join([row] + [str(column[row]) for column in columns]) + "\n")


if __name__ == "__main__":
    main()
