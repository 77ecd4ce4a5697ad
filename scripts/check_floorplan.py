#!/usr/bin/env python3
"""Holds a placed partition and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import json
import pathlib
import re
import sys
import tomllib

FLIPPED_X = {"FN", "S"}
DEF_ORIENTATION = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}


# Reading DEF and LEF

def statements(section):
    return [part.strip() for part in section.split(";") if part.strip()]


def def_section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = {"units": units, "die": die, "rows": [], "tracks": {}, "components": {}, "pins": {}, "nets": {}}

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY \d+ STEP (\d+)", text, re.M):
        x, y, _, count, step = match.groups()
        design["rows"].append((int(x), int(y), int(x) + int(count) * int(step)))
    for match in re.finditer(r"^TRACKS (X|Y) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        axis, start, count, step, layer = match.groups()
        design["tracks"][(layer, axis)] = (int(start), int(count), int(step))

    for item in statements(def_section(text, "COMPONENTS")):
        match = re.match(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = {"master": master, "status": status, "x": int(x), "y": int(y),
                                          "orient": orient}
        else:
            name, master = item.split()[1:3]
            design["components"][name] = {"master": master, "status": "UNPLACED"}

    for item in statements(def_section(text, "PINS")):
        name = item.split()[1]
        net = re.search(r"\+ NET (\S+)", item).group(1)
        pin = {"net": net, "special": "+ SPECIAL" in item, "ports": []}
        for port in item.split("+ PORT")[1:]:
            rects = [(layer, [int(v) for v in coords]) for layer, *coords in
                     re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)]
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                continue
            px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, (x0, y0, x1, y1) in rects:
                if orient == "N":
                    box = (px + x0, py + y0, px + x1, py + y1)
                elif orient == "S":
                    box = (px - x1, py - y1, px - x0, py - y0)
                elif orient == "FN":
                    box = (px - x1, py + y0, px - x0, py + y1)
                else:
                    box = (px + x0, py - y1, px + x1, py - y0)
                pin["ports"].append((layer, box))
        design["pins"][name] = pin

    for item in statements(def_section(text, "NETS")):
        head = item.split("\n")[0].split()
        name = head[1]
        connections = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
        layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", item))
        design["nets"][name] = {"connections": connections, "layers": layers}

    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", def_section(text, "SPECIALNETS")))
    return design


def read_lefs(paths):
    macros = {}
    layers = []
    for path in paths:
        text = pathlib.Path(path).read_text()
        layers += [name for name, kind in re.findall(r"^LAYER (\S+)\s+TYPE (\w+)", text, re.M)
                   if kind == "ROUTING"]
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([\w ]+?) ;", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                use = re.search(r"USE (\w+)", pin.group(2))
                rects = [tuple(float(v) for v in r) for r in
                         re.findall(r"RECT ([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", pin.group(2))]
                pins[pin.group(1)] = {"use": use.group(1) if use else "SIGNAL", "rects": rects}
            macros[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                            "class": kind.group(1) if kind else "", "pins": pins}
    return macros, layers


# Edits of a test case, made to the design as read

def apply_case(design, case):
    for edit in case["edits"]:
        if "bank" in edit:
            banks = sorted((c["y"], n) for n, c in design["components"].items()
                           if c["master"] == edit["master"] and c.get("status") != "UNPLACED" and
                           (c["x"] == 0) == (edit["bank"] == "west"))
            if not banks:
                raise SystemExit(f"case: no {edit['bank']} bank of {edit['master']}")
            design["components"][banks[0][1]]["orient"] = DEF_ORIENTATION[edit["orientation"]]
        if "move_pin" in edit:
            pin = design["pins"][edit["move_pin"]]
            top = design["die"][3]
            pin["ports"] = [(layer, (x0, top - (y1 - y0), x1, top)) for layer, (x0, y0, x1, y1) in pin["ports"]]


# Checks

class Report:
    def __init__(self):
        self.failed = []

    def result(self, name, good, text):
        print(f"{'PASS' if good else 'FAIL'} {name}: {text}")
        if not good:
            self.failed.append(name)


def um(design, value):
    return value / design["units"]


def cell_boxes(design, lef, kinds):
    for name, comp in design["components"].items():
        master = lef.get(comp["master"])
        if master is None or comp["status"] == "UNPLACED":
            continue
        if kinds(master):
            w = round(master["width"] * design["units"])
            h = round(master["height"] * design["units"])
            if comp["orient"] in ("W", "E", "FW", "FE"):
                w, h = h, w
            yield name, comp, (comp["x"], comp["y"], comp["x"] + w, comp["y"] + h)


def is_macro(master):
    return master["class"].startswith("BLOCK")


def is_tap(master):
    return master["class"] == "CORE WELLTAP"


def is_standard(master):
    return master["class"].startswith("CORE") and not is_tap(master)


def check_outline(report, design, settings):
    rules = settings["outline"]
    x0, y0, x1, y1 = design["die"]
    width, height = um(design, x1 - x0), um(design, y1 - y0)
    on_grid = all(abs(v / g - round(v / g)) < 1e-6 for v, g in
                  ((width, rules["x_grid_um"]), (height, rules["y_grid_um"])))
    report.result("outline", on_grid and x0 == 0 and y0 == 0,
                  f"{width:.3f} x {height:.3f} um, grid {rules['x_grid_um']} x {rules['y_grid_um']} um")


def check_utilization(report, design, lef, settings):
    rows = design["rows"]
    top_row = max(y for _, y, _ in rows)
    core_area = (max(x1 for _, _, x1 in rows) - min(x0 for x0, _, _ in rows)) * \
        (top_row + round(0.27 * design["units"]) - min(y for _, y, _ in rows))
    used = sum((b[2] - b[0]) * (b[3] - b[1]) for _, _, b in cell_boxes(design, lef, lambda m: True))
    utilization = 100.0 * used / core_area
    target = 100.0 * settings["outline"]["utilization"]
    report.result("utilization", utilization <= target,
                  f"{utilization:.1f}% of the core (cells, taps and banks), target {target:.0f}%")
    return utilization


def pin_side(master, orient):
    signal = [r for p in master["pins"].values() if p["use"] == "SIGNAL" for r in p["rects"]]
    centre = sum((r[0] + r[2]) / 2 for r in signal) / len(signal)
    west = centre < master["width"] / 2
    return "west" if west != (orient in FLIPPED_X) else "east"


def check_macros(report, design, lef, settings):
    rules = settings["macros"]
    rows = design["rows"]
    core_x0 = min(x for x, _, _ in rows)
    core_x1 = max(x for _, _, x in rows)
    core_y0 = min(y for _, y, _ in rows)
    core_y1 = max(y for _, y, _ in rows) + round(0.27 * design["units"])
    banks = list(cell_boxes(design, lef, lambda m: is_macro(m)))
    faults = []
    if len(banks) != rules["count"]:
        faults.append(f"{len(banks)} banks, expected {rules['count']}")
    for side, edge, orientation in (("west", core_x0, rules["west_orientation"]),
                                    ("east", core_x1, rules["east_orientation"])):
        column = [(n, c, b) for n, c, b in banks if (b[0] == edge if side == "west" else b[2] == edge)]
        if len(column) != rules["count"] // 2:
            faults.append(f"{len(column)} banks flush with the {side} edge")
            continue
        facing = "east" if side == "west" else "west"
        for name, comp, _ in column:
            if comp["orient"] != DEF_ORIENTATION[orientation]:
                faults.append(f"{name} is {comp['orient']}, expected {orientation}")
            if pin_side(lef[comp["master"]], comp["orient"]) != facing:
                faults.append(f"{name} has its pins on the {side} side, not facing {facing}")
        low = min(b[1] for _, _, b in column)
        high = max(b[3] for _, _, b in column)
        offset = abs((low + high) / 2 - (core_y0 + core_y1) / 2)
        if offset > 0.27 * design["units"]:
            faults.append(f"the {side} stack is {um(design, offset):.2f} um off the core's centre")
    report.result("macros", not faults, "; ".join(faults) or
                  f"{len(banks)} banks, {rules['west_orientation']} at the west edge and "
                  f"{rules['east_orientation']} at the east edge, pins facing the core, stacks centred")
    return banks


def check_keepouts(report, design, lef, settings, banks):
    halo = round(settings["macros"]["halo_um"] * design["units"])
    zones = [(n, (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)) for n, _, b in banks]
    intruders = []
    for name, _, box in cell_boxes(design, lef, lambda m: not is_macro(m)):
        for bank, zone in zones:
            if box[0] < zone[2] and zone[0] < box[2] and box[1] < zone[3] and zone[1] < box[3]:
                intruders.append(f"{name} in the halo of {bank}")
    report.result("keepouts", not intruders, "; ".join(intruders[:5]) or
                  f"no cell within {settings['macros']['halo_um']} um of a bank")


def check_taps(report, design, lef, settings):
    limit = settings["taps"]["limit_um"] * design["units"]
    taps = {}
    for _, _, box in cell_boxes(design, lef, is_tap):
        taps.setdefault(box[1], []).append((box[0] + box[2]) / 2)
    worst = 0.0
    far = []
    for name, _, box in cell_boxes(design, lef, is_standard):
        centre = (box[0] + box[2]) / 2
        row_taps = taps.get(box[1], [])
        distance = min((abs(centre - t) for t in row_taps), default=float("inf"))
        worst = max(worst, distance)
        if distance > limit:
            far.append(name)
    report.result("taps", not far, f"{len(far)} cells farther than {settings['taps']['limit_um']} um "
                  f"from a tap in their row, the farthest {um(design, worst):.1f} um" +
                  (f", such as {far[0]}" if far else ""))


def check_pins(report, design, settings):
    rules = settings["pins"]
    x0, y0, x1, y1 = design["die"]
    track_start, track_count, track_step = design["tracks"][(rules["layer"], "X")]
    faults = []
    positions = {"north": [], "south": []}
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if len(pin["ports"]) != 1:
            faults.append(f"{name} has {len(pin['ports'])} shapes")
            continue
        layer, (a, b, c, d) = pin["ports"][0]
        north = any(name.startswith(prefix) for prefix in rules["north"])
        side = "north" if d == y1 else "south" if b == y0 else "inside"
        if side != ("north" if north else "south"):
            faults.append(f"{name} is on the {side} edge")
        if layer != rules["layer"]:
            faults.append(f"{name} is on {layer}")
        if ((a + c) // 2 - track_start) % track_step:
            faults.append(f"{name} is off the {rules['layer']} tracks")
        positions.get(side, []).append((a + c) / 2)
    spacing = min((q - p for side in positions.values() for p, q in zip(sorted(side), sorted(side)[1:])),
                  default=0)
    if spacing < rules["pitch_tracks"] * track_step:
        faults.append(f"pins stand {um(design, spacing):.3f} um apart")
    report.result("pins", not faults, "; ".join(faults[:5]) or
                  f"{len(positions['south'])} on the south edge, {len(positions['north'])} on the north edge, "
                  f"on {rules['layer']} tracks, at least {rules['pitch_tracks']} tracks apart")


def check_supply_pins(report, design, settings):
    height = design["die"][3]
    faults = []
    summary = []
    for net in ("VDD", "VSS"):
        pin = design["pins"].get(net)
        if not pin:
            faults.append(f"no {net} pin")
            continue
        centres = sorted({(b[1] + b[3]) // 2 * 2 for layer, b in pin["ports"]
                          if layer == settings["grid"]["pin_layer"] and b[2] - b[0] > b[3] - b[1]})
        mirrored = sorted(2 * height - c for c in centres)
        if centres != mirrored:
            faults.append(f"the {net} straps are not symmetric about the centre line")
        summary.append(f"{len(centres)} {net}")
    report.result("supply_pins", not faults, "; ".join(faults) or
                  f"{' and '.join(summary)} straps on {settings['grid']['pin_layer']}, "
                  f"each net symmetric about the centre line")


def check_scan(report, design, lef, settings):
    rules = settings["scan"]
    is_scan = lambda master: master.startswith("SDF")
    buffer = lambda master: re.match(r"(BUF|HB|INV|CKINV)", master) is not None
    inverter = lambda master: "INV" in master
    # Nets by driver, so that a chain can be followed from each flop's output
    output_net = {}
    for name, net in design["nets"].items():
        for inst, pin in net["connections"]:
            if pin in ("QN", "Y") and inst != "PIN":
                output_net[inst] = name
    loads = {}
    for name, net in design["nets"].items():
        loads[name] = net["connections"]

    def next_in_chain(net):
        queue, seen, found = [net], set(), []
        while queue:
            name = queue.pop()
            if name in seen:
                continue
            seen.add(name)
            for inst, pin in loads.get(name, []):
                if inst == "PIN":
                    if name != net or design["pins"].get(pin, {}).get("net") == name:
                        found.append(("PIN", pin))
                    continue
                master = design["components"][inst]["master"]
                if is_scan(master) and pin == "SI":
                    found.append((inst, pin))
                elif buffer(master) and pin == "A" and inst in output_net:
                    queue.append(output_net[inst])
        return found

    faults = []
    lengths = []
    on_chain = set()
    for chain in range(rules["chains"]):
        net = design["pins"][f"scan_in[{chain}]"]["net"]
        length = 0
        last = None
        while True:
            sinks = [s for s in next_in_chain(net) if not (s[0] == "PIN" and s[1].startswith("scan_in"))]
            flops = [s for s in sinks if s[0] != "PIN"]
            ports = [s for s in sinks if s[0] == "PIN" and s[1].startswith("scan_out")]
            if len(flops) == 1 and not ports:
                inst = flops[0][0]
                if inst in on_chain:
                    faults.append(f"chain {chain} meets {inst} twice")
                    break
                on_chain.add(inst)
                length += 1
                last = inst
                net = output_net.get(inst)
                if net is None:
                    faults.append(f"chain {chain} ends at {inst}, whose output is open")
                    break
                continue
            if ports == [("PIN", f"scan_out[{chain}]")] and not flops:
                break
            faults.append(f"chain {chain} forks or ends after {length} flops at {last}")
            break
        lengths.append(length)
        if last and any(fnmatch.fnmatchcase(last, p) for p in rules["exclude"]):
            faults.append(f"chain {chain} ends on {last}, a synchronizer's first stage")

    scan_flops = {n for n, c in design["components"].items() if is_scan(c["master"])}
    plain_flops = {n for n, c in design["components"].items() if re.match(r"DFF", c["master"])}
    off_chain = scan_flops - on_chain
    if off_chain:
        faults.append(f"{len(off_chain)} scan flops on no chain, such as {sorted(off_chain)[0]}")
    for name in plain_flops:
        if not any(fnmatch.fnmatchcase(name, p) for p in rules["exclude"]) and \
                not design["components"][name]["master"].startswith("DFFASR"):
            faults.append(f"{name} is a plain flop that no rule keeps off the chains")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chains of {min(lengths)} to {max(lengths)} flops")

    # scan_en reaches every scan enable, not inverted, through a tree of buffers and inverters.
    enables = 0
    inverted = 0
    widest = 0
    tree = [(design["pins"]["scan_en"]["net"], False)]
    seen = set()
    while tree:
        name, flipped = tree.pop()
        if name in seen:
            continue
        seen.add(name)
        widest = max(widest, len(loads.get(name, [])) - 1)
        for inst, pin in loads.get(name, []):
            if inst == "PIN":
                continue
            master = design["components"][inst]["master"]
            if is_scan(master) and pin == "SE":
                enables += 1
                inverted += flipped
            elif buffer(master) and pin == "A" and inst in output_net:
                tree.append((output_net[inst], flipped != inverter(master)))
    if inverted:
        faults.append(f"scan_en reaches {inverted} scan enables inverted")
    if enables != len(scan_flops):
        faults.append(f"scan_en reaches {enables} of {len(scan_flops)} scan enables")
    if widest > rules["enable_max_fanout"]:
        faults.append(f"a net of the scan_en tree has {widest} loads")
    report.result("scan", not faults, "; ".join(faults[:5]) or
                  f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, every scan flop on one, "
                  f"scan_en tree of at most {widest} loads a net")


def check_layers(report, design, settings, limits, layer_order):
    rules = settings["routing"]
    limit = limits["routing"]
    faults = []
    if rules["max_layer"] != limit["top_layer"]:
        faults.append(f"the flow routes up to {rules['max_layer']}, the specification's limit is {limit['top_layer']}")
    top = layer_order.index(limit["top_layer"])
    supply_top = layer_order.index(limit.get("top_supply_layer", limit["top_layer"]))
    for name, pin in design["pins"].items():
        for layer, _ in pin["ports"]:
            if layer_order.index(layer) > (supply_top if pin["special"] else top):
                faults.append(f"pin {name} is on {layer}")
    for name, net in design["nets"].items():
        for layer in net["layers"]:
            if layer in layer_order and layer_order.index(layer) > top:
                faults.append(f"net {name} is routed on {layer}")
    for layer in design["special_layers"]:
        if layer in layer_order and layer_order.index(layer) > supply_top:
            faults.append(f"the supply grid uses {layer}")
    report.result("layers", not faults, "; ".join(faults[:5]) or
                  f"signals up to {limit['top_layer']}, supplies up to {limit.get('top_supply_layer')}, "
                  f"as the flow sets ({rules['min_layer']} to {rules['max_layer']})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--expect-failure", help="a test case: its edits are made to the design as read, "
                        "and the run passes only if exactly the checks that it names fail")
    args = parser.parse_args()

    settings = tomllib.loads(pathlib.Path(args.settings).read_text())
    limits = tomllib.loads(pathlib.Path(args.limits).read_text())
    lef, layer_order = read_lefs(args.lefs)
    design = read_def(args.def_path)
    case = None
    if args.expect_failure:
        case = json.loads(pathlib.Path(args.expect_failure).read_text())
        print(f"case {args.expect_failure}: {case['description']}")
        apply_case(design, case)

    report = Report()
    check_outline(report, design, settings)
    check_utilization(report, design, lef, settings)
    banks = check_macros(report, design, lef, settings)
    check_keepouts(report, design, lef, settings, banks)
    check_taps(report, design, lef, settings)
    check_pins(report, design, settings)
    check_supply_pins(report, design, settings)
    check_scan(report, design, lef, settings)
    check_layers(report, design, settings, limits, layer_order)

    if case:
        expected = set(case["fails"])
        good = set(report.failed) == expected
        print(f"{'PASS' if good else 'FAIL'} case: failed {sorted(report.failed)}, expected {sorted(expected)}")
        sys.exit(0 if good else 1)
    print(f"floorplan check: {'FAIL' if report.failed else 'PASS'}")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
