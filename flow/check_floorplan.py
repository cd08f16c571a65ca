#!/usr/bin/env python3
"""Floorplan and scan rules of csc_slice and csc_top, held against a placed DEF and the flow's settings."""

import math
import os
import re
import sys
import tomllib
from collections import defaultdict

def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "pins": {}, "size": (0.0, 0.0)}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": "", "use": "SIGNAL", "rects": []}
                    macro["pins"][words[1].replace("\\", "")] = pin
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is not None and words[0] == "RECT":
                    pin["rects"].append([float(value) for value in words[1:5]])
                elif words[0] == "END" and pin is not None and len(words) > 1 and \
                        words[1].replace("\\", "") in macro["pins"]:
                    pin = None
    return macros


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": defaultdict(list), "units": 1000}
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = [value / design["units"] for value in numbers[:4]]
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            parse_statement(design, section, statement.strip())
            statement = ""
    return design


def parse_statement(design, section, text):
    units = design["units"]
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
        design["components"][name] = {
            "master": words[2],
            "location": (int(placed.group(2)) / units, int(placed.group(3)) / units) if placed else None,
            "orient": placed.group(4) if placed else None}
    elif section == "PINS":
        joined = " ".join(words)
        layers = re.findall(r"\+ LAYER (\S+)", joined)
        placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", joined)
        use = re.search(r"\+ USE (\S+)", joined)
        net = re.search(r"\+ NET (\S+)", joined)
        design["pins"][name] = {
            "net": net.group(1).replace("\\", "") if net else name,
            "layer": layers[0] if layers else None,
            "layers": sorted(set(layers)),
            "use": use.group(1) if use else "SIGNAL",
            "location": (int(placed.group(2)) / units, int(placed.group(3)) / units) if placed else None}
    elif section == "NETS":
        connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
        design["nets"][name] = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in connections]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(f"{'pass' if passed else 'FAIL'}  {text}")
        if not passed:
            self.failures += 1


def transform(box, orient, size):
    """Box of a master's shape in the placed instance, relative to its lower left corner."""
    width, height = size
    x1, y1, x2, y2 = box
    if orient in ("N", "R0"):
        return x1, y1, x2, y2
    if orient in ("FN", "MY"):
        return width - x2, y1, width - x1, y2
    if orient in ("FS", "MX"):
        return x1, height - y2, x2, height - y1
    if orient in ("S", "R180"):
        return width - x2, height - y2, width - x1, height - y1
    raise ValueError(f"orientation {orient} is not handled")


def pin_side(master, orient):
    """Edge of the placed instance that at least nine in ten of its signal pins touch."""
    width, height = master["size"]
    boxes = [transform(rect, orient, master["size"]) for pin in master["pins"].values()
             if pin["use"] == "SIGNAL" for rect in pin["rects"]]
    touching = defaultdict(int)
    for x1, y1, x2, y2 in boxes:
        for side, distance in (("west", x1), ("east", width - x2), ("south", y1), ("north", height - y2)):
            if distance < 0.01:
                touching[side] += 1
    side = max(touching, key=touching.get, default=None)
    return side if side and touching[side] >= 0.9 * len(boxes) else None


def instance_box(component, master):
    x, y = component["location"]
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return x, y, x + width, y + height


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else math.inf


def edge_of(location, die):
    x, y = location
    for side, on_edge in (("west", abs(x - die[0]) < 0.5), ("east", abs(x - die[2]) < 0.5),
                          ("south", abs(y - die[1]) < 0.5), ("north", abs(y - die[3]) < 0.5)):
        if on_edge:
            return side
    return "inside"


def bus_index(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def main():
    def_path = sys.argv[1]
    design_name = os.environ["DESIGN_NAME"]
    lefs = read_lef(os.environ["SC_LEF"].split() + os.environ["ADDITIONAL_LEFS"].split())
    with open(os.path.join(os.environ["ROOT_DIR"], "signoff", f"{design_name}.limits.toml"), "rb") as stream:
        limits = tomllib.load(stream)
    design = read_def(def_path)
    die = design["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    report = Report()
    components = design["components"]
    for name, component in components.items():
        if component["master"] not in lefs:
            sys.exit(f"check_floorplan: no LEF for master {component['master']} of {name}")

    # placement and utilization
    unplaced = [name for name, component in components.items() if component["location"] is None]
    report.check(not unplaced, f"every instance is placed ({len(unplaced)} unplaced)")
    areas = defaultdict(float)
    for component in components.values():
        master = lefs[component["master"]]
        kind = "macro" if master["class"].startswith("BLOCK") else \
            "tap" if "WELLTAP" in master["class"] or "ENDCAP" in master["class"] or \
            component["master"].startswith("TAPCELL") else "cell"
        areas[kind] += master["size"][0] * master["size"][1]
    measured = 100 * sum(areas.values()) / die_area
    print(f"info  die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, cells {areas['cell']:.0f} um2, "
          f"taps {areas['tap']:.0f} um2, macros {areas['macro']:.0f} um2, utilization {measured:.1f}%")
    if "CORE_UTILIZATION" in os.environ:
        target = float(os.environ["CORE_UTILIZATION"])
        tolerance = float(os.environ["CORE_UTILIZATION_TOLERANCE"])
        growth = float(os.environ["PLACE_GROWTH"]) / 100
        projected = 100 * (areas["cell"] * (1 + growth) + areas["tap"] + areas["macro"]) / die_area
        report.check(abs(projected - target) <= tolerance and measured <= target + tolerance,
                     f"utilization {measured:.1f}% placed, {projected:.1f}% with {100 * growth:.0f}% growth "
                     f"from the tree and repair, target {target:.0f} +- {tolerance:.0f}%")

    # macros: inside the die, apart, with their keep-outs free of cells
    halo_x, halo_y = [float(value) for value in os.environ["MACRO_HALO"].split()]
    macros = {name: component for name, component in components.items()
              if lefs[component["master"]]["class"].startswith("BLOCK") and component["location"]}
    boxes = {name: instance_box(component, lefs[component["master"]]) for name, component in macros.items()}
    outside = [name for name, box in boxes.items()
               if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] + 1e-6 or box[3] > die[3] + 1e-6]
    report.check(not outside, f"{len(macros)} macros inside the die {outside[:3]}")
    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    report.check(not clashes, f"macros overlap nothing {clashes[:3]}")
    keepouts = [(box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y) for box in boxes.values()]
    intruders = []
    for name, component in components.items():
        if name in macros or component["location"] is None:
            continue
        box = instance_box(component, lefs[component["master"]])
        if any(overlaps(box, keepout) for keepout in keepouts):
            intruders.append(name)
    report.check(not intruders, f"keep-outs of {halo_x} x {halo_y} um around the macros hold no cell "
                 f"({len(intruders)} inside, first {intruders[:3]})")

    # orientation: every macro's pins face the spine
    centre = (die[0] + die[2]) / 2
    if design_name == "csc_slice":
        expected = {name: "east" for name in macros}
        orient_ok = {name: True for name in macros}
    else:
        expected = {}
        orient_ok = {}
        for name, box in boxes.items():
            west = (box[0] + box[2]) / 2 < centre
            expected[name] = "east" if west else "west"
            orient_ok[name] = macros[name]["orient"] == ("N" if west else "FN")
    wrong = [f"{name} {macros[name]['orient']} pins {pin_side(lefs[macros[name]['master']], macros[name]['orient'])}"
             for name in sorted(macros)
             if not orient_ok[name] or pin_side(lefs[macros[name]["master"]], macros[name]["orient"]) != expected[name]]
    rule = "SRAM pins face the spine (east)" if design_name == "csc_slice" else \
        "west slices R0 and east slices MY, pins facing the spine"
    report.check(not wrong, f"{rule} {wrong[:3]}")

    # channels between slice rows, per column
    if "CHANNEL_MAX" in os.environ:
        limit = float(os.environ["CHANNEL_MAX"])
        widths = []
        for column in (True, False):
            stack = sorted((box for box in boxes.values() if ((box[0] + box[2]) / 2 < centre) == column),
                           key=lambda box: box[1])
            widths += [upper[1] - lower[3] for lower, upper in zip(stack, stack[1:])]
        report.check(widths and max(widths) <= limit,
                     f"channels between slice rows {min(widths, default=0):.2f} to {max(widths, default=0):.2f} um, "
                     f"at most {limit:.0f}")

    # pins: sides and layers
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    report.check(os.environ["MAX_ROUTING_LAYER"] == top_layer,
                 f"routing ends on {os.environ['MAX_ROUTING_LAYER']}, the limit's top layer {top_layer}")
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    high = [name for name, pin in signal_pins.items() if layer_number(pin["layer"]) > layer_number(top_layer)]
    report.check(not high, f"{len(signal_pins)} signal pins on {top_layer} or below {high[:3]}")
    supply_layers = sorted({layer for pin in supply_pins.values() for layer in pin["layers"]})
    report.check(supply_pins and all(layer_number(layer) <= layer_number(supply_layer) for layer in supply_layers),
                 f"supply pins on {supply_layers}, at most {supply_layer}")
    if design_name == "csc_slice":
        sides = {"east": re.compile(".*")}
        layers = {"east": os.environ["IO_PLACER_H"].split()}
    else:
        sides = {"south": re.compile(os.environ["SOUTH_PORT_PATTERN"]),
                 "north": re.compile(os.environ["NORTH_PORT_PATTERN"]),
                 "east": re.compile("|".join(os.environ[name] for name in
                                             ("EAST_BUS_PORT_PATTERN", "SCAN_PORT_PATTERN", "EAST_CLOCK_PORT_PATTERN")
                                             if os.environ.get(name)))}
        layers = {"south": os.environ["IO_PLACER_V"].split(), "north": os.environ["IO_PLACER_V"].split(),
                  "east": os.environ["IO_PLACER_H"].split()}
    for side, pattern in sides.items():
        group = {name: pin for name, pin in signal_pins.items() if pattern.fullmatch(name)}
        misplaced = [name for name, pin in group.items()
                     if pin["location"] is None or edge_of(pin["location"], die) != side or
                     pin["layer"] not in layers[side]]
        report.check(group and not misplaced, f"{len(group)} pins on the {side} edge on {'/'.join(layers[side])} "
                     f"({len(misplaced)} elsewhere, first {misplaced[:3]})")
        if side in ("south", "north") and group:
            span_limit = float(os.environ["SPINE_PIN_SPAN"])
            xs = [pin["location"][0] for pin in group.values() if pin["location"]]
            middle = (min(xs) + max(xs)) / 2
            report.check(max(xs) - min(xs) <= span_limit and abs(middle - centre) < 5,
                         f"{side} pins span {max(xs) - min(xs):.1f} um centred at {middle:.1f} um "
                         f"(spine centre {centre:.1f}), at most {span_limit:.0f} um")
    unassigned = [name for name in signal_pins if not any(p.fullmatch(name) for p in sides.values())]
    report.check(not unassigned, f"every signal pin belongs to an edge {unassigned[:3]}")

    check_chains(design, lefs, report, design_name)
    print(f"{report.failures} failed" if report.failures else "all checks passed")
    return 1 if report.failures else 0


def check_chains(design, lefs, report, design_name):
    """Trace every chain from scan_in[i] through SI and QN to scan_out[i]."""
    si_pin, so_pin, clock_pin = (os.environ[name] for name in ("SCAN_SI_PIN", "SCAN_OUT_PIN", "SCAN_CLOCK_PIN"))
    components = design["components"]
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}
    net_of = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            net_of[connection] = net
    direction = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst != "PIN":
                direction[(inst, pin)] = lefs[components[inst]["master"]]["pins"].get(pin, {}).get("direction", "")

    def clock_root(inst):
        net = net_of.get((inst, clock_pin))
        for _ in range(64):
            if net is None:
                return None
            ports = [name for kind, name in design["nets"][net] if kind == "PIN"]
            if ports:
                return ports[0]
            drivers = [(i, p) for i, p in design["nets"][net] if i != "PIN" and direction.get((i, p)) == "OUTPUT"]
            if not drivers:
                return None
            driver = drivers[0][0]
            pins = lefs[components[driver]["master"]]["pins"]
            inputs = [p for p, info in pins.items() if info["direction"] == "INPUT" and (driver, p) in net_of]
            clocks = [p for p in inputs if pins[p]["use"] == "CLOCK"]
            chosen = clocks if len(clocks) == 1 else inputs
            if len(chosen) != 1:
                return None
            net = net_of[(driver, chosen[0])]
        return None

    def buffer_like(inst):
        pins = lefs[components[inst]["master"]]["pins"].values()
        signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
        return len(signals) == 2 and sorted(pin["direction"] for pin in signals) == ["INPUT", "OUTPUT"]

    def scan_loads(net):
        """SI pins and scan_out ports that a net reaches, through buffers and inverters."""
        loads, ports, pending, seen = [], [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in design["nets"][current]:
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        ports.append(pin)
                elif pin == si_pin:
                    loads.append(inst)
                elif direction.get((inst, pin)) == "INPUT" and buffer_like(inst):
                    outputs = [net_of[(inst, p)] for p, info in lefs[components[inst]["master"]]["pins"].items()
                               if info["direction"] == "OUTPUT" and (inst, p) in net_of]
                    pending.extend(outputs)
        return loads, ports

    def data_source(inst):
        """Register or gate behind a flop's data pin, through buffers and inverters."""
        net = net_of.get((inst, "D"))
        for _ in range(16):
            drivers = [i for i, p in design["nets"].get(net, []) if i != "PIN" and direction.get((i, p)) == "OUTPUT"]
            if not drivers:
                return None
            if not buffer_like(drivers[0]):
                return drivers[0]
            inputs = [p for p, info in lefs[components[drivers[0]]["master"]]["pins"].items()
                      if info["direction"] == "INPUT" and (drivers[0], p) in net_of]
            net = net_of[(drivers[0], inputs[0])]
        return None

    plan = os.environ["SCAN_CHAIN_PLAN"].split()
    expected = sum(int(count) for count in plan[1::2])
    first = int(os.environ["SCAN_PORT_FIRST"])
    limit = int(os.environ["SCAN_CHAIN_MAX"])
    lengths = {}
    problems = []
    for index in range(first, first + expected):
        net = port_net.get(f"scan_in[{index}]")
        flops = []
        while net is not None and len(flops) <= limit + 1:
            nexts, ends = scan_loads(net)
            if ends and not nexts:
                if ends != [f"scan_out[{index}]"]:
                    problems.append(f"chain {index} ends on {ends}")
                break
            if len(nexts) != 1:
                problems.append(f"chain {index} forks or stops after {len(flops)} flops")
                break
            flops.append(nexts[0])
            net = net_of.get((nexts[0], so_pin))
        lengths[index] = len(flops)
        roots = {clock_root(flop) for flop in flops}
        if len(roots) > 1 or None in roots:
            problems.append(f"chain {index} spans clocks {sorted(map(str, roots))}")
        if flops:
            source = data_source(flops[-1])
            if source and (source, clock_pin) in net_of and clock_root(source) not in roots:
                problems.append(f"chain {index} ends on the first stage of a synchronizer ({flops[-1]})")

    def through_buffers(net, forward):
        """The pins beyond a net's buffers and inverters: its loads going forward, its driver going back."""
        found, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in design["nets"][current]:
                if inst == "PIN":
                    continue
                wanted = "INPUT" if forward else "OUTPUT"
                if direction.get((inst, pin)) != wanted:
                    continue
                if not buffer_like(inst):
                    found.append((inst, pin))
                    continue
                other = "OUTPUT" if forward else "INPUT"
                pending.extend(net_of.get((inst, p)) for p, info in lefs[components[inst]["master"]]["pins"].items()
                               if info["direction"] == other)
        return sorted(found)

    # A slice's chains pass the top's ports to the slice's own scan pins, buffered by the layout's repair or not.
    if design_name != "csc_slice":
        chains = int(os.environ["SLICE_SCAN_CHAINS"])
        for index in range(first):
            for port, forward in ((f"scan_in[{index}]", True), (f"scan_out[{index}]", False)):
                slice_pins = through_buffers(port_net.get(port), forward)
                wanted = (f"u_slice{index // chains}", f"{port.split('[')[0]}[{index % chains}]")
                if slice_pins != [wanted]:
                    problems.append(f"{port} reaches {slice_pins[:2]}, not {wanted} alone")
    stitched = sum(1 for length in lengths.values() if length)
    if not stitched:
        report.check(False, "scan chains: none stitched")
        return
    report.check(not problems and stitched == expected,
                 f"{stitched} of {expected} chains stitched, {min(lengths.values())} to {max(lengths.values())} flops, "
                 f"one clock each {problems[:3]}")
    report.check(max(lengths.values()) <= limit, f"chains at most {limit} flops (longest {max(lengths.values())})")


if __name__ == "__main__":
    sys.exit(main())
