"""Release 1.1's wires inside a clock net's non-default spacing, with their coupling and the clock arrivals."""
import csv
import math
import os
import re
import subprocess
import sys

import odb

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BUILD = os.environ.get("BUILD_DIR", os.path.join(ROOT, "build"))
RELEASE = os.environ.get("ECO_SPACING_RELEASE", os.path.join(BUILD, "signoff", "csc_top_eco"))
BASE = os.environ.get("ECO_SPACING_BASE", os.path.join(BUILD, "signoff", "csc_top"))
TOUCHED = os.environ.get("ECO_SPACING_NETS", os.path.join(BUILD, "csc_top_eco", "touched_nets.txt"))
OUT = os.environ.get("ECO_SPACING_OUT", os.path.join(BUILD, "eco_spacing"))
DOC = os.environ.get("ECO_SPACING_DOC", os.path.join(ROOT, "doc", "eco_spacing.rst"))
EXPECTED = int(os.environ.get("ECO_SPACING_PLACES", "8"))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
SLICE = os.path.join(BUILD, "csc_slice")
COMMAND = "openroad -python -exit -threads 2 flow/eco_spacing.py"
SINKS_PER_PLACE = 3

BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|csc_slice|fakeram)")
TIE = re.compile(r"^TIE(HI|LO)")


def fail(message):
    sys.exit(f"eco_spacing: {message}")


def plain(name):
    return name.replace("\\", "")


def load(run):
    database = odb.dbDatabase.create()
    odb.read_db(database, os.path.join(run, "layout", "final.odb"))
    block = database.getChip().getBlock()
    if block.getName() != "csc_top":
        fail(f"{run}: the layout is of {block.getName()}")
    return database, block


def wire_shapes(net):
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    # A path without a rule is a DEF TAPER, drawn with the default rule even on a net with its own.
    while paths.getNextPath(path):
        kind = "taper" if path.rule is None else "segment"
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = step.point.x(), step.point.y()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer.getType() == "ROUTING":
                        shapes.append((layer.getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(),
                                       y + box.yMax(), "via"))
            else:
                shapes.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(),
                               shape.yMax(), kind))
    return shapes


def gap(first, second):
    dx = max(second[1] - first[3], first[1] - second[3], 0)
    dy = max(second[2] - first[4], first[2] - second[4], 0)
    return dx, dy


def middle(low_a, high_a, low_b, high_b):
    low, high = max(low_a, low_b), min(high_a, high_b)
    if low > high:
        low, high = high, low
    return (low + high) / 2


def clock_shapes(block, tech):
    shapes = {}
    for net in block.getNets():
        rule = net.getNonDefaultRule()
        if rule is None:
            continue
        for shape in wire_shapes(net):
            layer_rule = rule.getLayerRule(tech.findLayer(shape[0]))
            if layer_rule is None:
                fail(f"{net.getName()}: rule {rule.getName()} has no spacing on {shape[0]}")
            shapes.setdefault(shape[0], []).append((net.getName(), shape, layer_rule.getSpacing()))
    return shapes


def find_places(block, tech, touched, required):
    clocks = clock_shapes(block, tech)
    places, via_pairs = [], []
    for name in touched:
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            if required and (net is None or net.getITermCount() + net.getBTermCount() > 1):
                fail(f"net {name} is not routed in the layout")
            continue
        for shape in wire_shapes(net):
            for clock, other, spacing in clocks.get(shape[0], []):
                dx, dy = gap(shape, other)
                distance = math.hypot(dx, dy)
                if distance >= spacing:
                    continue
                if distance == 0:
                    fail(f"{name} touches {clock} on {shape[0]} at {shape[1:5]}")
                pair = {
                    "touched": name, "clock": clock, "layer": shape[0], "gap": distance, "spacing": spacing,
                    "x": middle(shape[1], shape[3], other[1], other[3]),
                    "y": middle(shape[2], shape[4], other[2], other[4]),
                    "clock_kind": other[5], "shapes": (shape, other),
                }
                if "via" in (shape[5], other[5]):
                    via_pairs.append(pair)
                else:
                    places.append(pair)
    return places, via_pairs


def net_wiring(block, names):
    return {name: sorted(wire_shapes(block.findNet(name))) for name in names if block.findNet(name)}


# clock sinks below a clock net, through the tree's buffers and inverters
def clock_sinks(block, clock):
    sinks, nets, seen = [], [block.findNet(clock)], set()
    while nets:
        net = nets.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            instance = iterm.getInst()
            master = instance.getMaster().getName()
            if BUFFER.match(master):
                for output in instance.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        nets.append(output.getNet())
            elif SEQUENTIAL.match(master):
                box = iterm.getBBox()
                sinks.append((plain(instance.getName()) + "/" + iterm.getMTerm().getName(),
                              (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
            else:
                fail(f"clock net {net.getName()} reaches {instance.getName()} ({master}), neither buffer nor sink")
    if not sinks:
        fail(f"clock net {clock} reaches no sink")
    return sinks


def driver_of(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1:
        fail(f"net {net.getName()} has {len(drivers)} drivers")
    return drivers[0]


# the clock input of the cell that drives a clock net, where the net's own share of an arrival change starts
def clock_input(block, clock):
    instance = driver_of(block.findNet(clock)).getInst()
    inputs = [iterm for iterm in instance.getITerms() if iterm.isInputSignal()
              and iterm.getMTerm().getName() in ("A", "CLK")]
    if len(inputs) != 1:
        fail(f"the driver of {clock} has no single clock input")
    return plain(instance.getName()) + "/" + inputs[0].getMTerm().getName()


# registers in the driver's fan-in, up to the first sequential cell on each path
def fan_in(driver, depth=12):
    registers, frontier, seen = set(), [(driver.getInst(), 0)], set()
    while frontier:
        instance, level = frontier.pop()
        for iterm in instance.getITerms():
            if not iterm.isInputSignal() or iterm.getNet() is None:
                continue
            net = iterm.getNet()
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            for source in net.getITerms():
                if not source.isOutputSignal():
                    continue
                other = source.getInst()
                if SEQUENTIAL.match(other.getMaster().getName()):
                    registers.add(re.sub(r"\[\d+\]|\$.*$", "", plain(other.getName())))
                elif level < depth:
                    frontier.append((other, level + 1))
            for port in net.getBTerms():
                registers.add("port " + port.getName())
    return sorted(registers)


def workload(run, pins):
    log = os.path.join(run, "activity", "run.log")
    duration = None
    with open(log) as stream:
        for line in stream:
            match = re.match(r"^SIGNOFF clock clk ([\d.]+) (\d+)\s*$", line)
            if match:
                duration = float(match.group(1)) * int(match.group(2)) * 1e-9
    if duration is None:
        fail(f"{log}: no clk line")
    rates = {}
    wanted = set(pins)
    with open(os.path.join(run, "activity", "activity.tcl")) as stream:
        for line in stream:
            match = re.match(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}\s*$', line)
            if match and plain(match.group(1)) in wanted:
                rates[plain(match.group(1))] = float(match.group(2))
    missing = wanted - set(rates)
    if missing:
        fail(f"the workload activity lacks {sorted(missing)}")
    return {pin: round(rate * duration) for pin, rate in rates.items()}, duration


# totals and coupling of named nets in one SPEF
def spef_figures(path, clocks, touched):
    wanted = set(clocks) | set(touched)
    names, totals, pins, couplings = {}, {}, {}, {}
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            if section == "map":
                if line.startswith("*") and " " in line and line[1].isdigit():
                    index, name = line.split(None, 1)
                    names[index] = plain(name.strip())
                    continue
                if line.strip() == "":
                    continue
                section = None
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET "):
                words = line.split()
                name = names.get(words[1], plain(words[1]))
                net = name if name in wanted else None
                if net:
                    totals[net] = float(words[2])
                    pins[net] = {words[1] + ":"}
                    couplings[net] = []
                part = None
                continue
            if net is None:
                continue
            if line.startswith("*END"):
                net = None
                continue
            if line.startswith("*CONN") or line.startswith("*CAP") or line.startswith("*RES"):
                part = line.split()[0]
                continue
            words = line.split()
            if not words:
                continue
            if part == "*CONN" and words[0] in ("*I", "*P"):
                pins[net].add(words[1])
            elif part == "*CAP" and len(words) == 4:
                couplings[net].append((words[1], words[2], float(words[3])))
            elif part == "*CAP" and len(words) != 3:
                fail(f"{path}: unread capacitance line in {net}: {line.strip()}")

    def owner(node, candidates):
        for name in candidates:
            if node in pins[name] or node.split(":")[0] + ":" in pins[name]:
                return name
        return None

    found = {name for name in wanted if name in totals}
    pair = {}
    for clock in clocks:
        if clock not in totals:
            fail(f"{path}: no parasitics for clock net {clock}")
        for first, second, value in couplings[clock]:
            mine = owner(first, [clock]) or owner(second, [clock])
            if mine is None:
                fail(f"{path}: coupling {first} {second} in {clock} is not on {clock}")
            other = second if owner(first, [clock]) else first
            name = owner(other, [net for net in touched if net in found])
            if name:
                pair[(name, clock)] = pair.get((name, clock), 0.0) + value
    for (name, clock), value in pair.items():
        mirror = sum(v for a, b, v in couplings[name]
                     if owner(a, [clock]) or owner(b, [clock]))
        if abs(mirror - value) > 1e-12:
            fail(f"{path}: coupling {name}-{clock} reads {value} from the clock and {mirror} from the net")
    return {name: totals[name] * 1000 for name in totals}, {key: value * 1000 for key, value in pair.items()}


def libraries(corner):
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            files.append(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}.lib.gz")
        files.append(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib")
    view = {"SS": "slow", "FF": "fast", "TT": "typical"}[corner]
    files.append(os.path.join(SLICE, f"csc_slice_{view}.lib"))
    for path in files:
        if not os.path.exists(path):
            fail(f"missing library {path}")
    return files


def tcl_name(name):
    return "{" + name + "}"


def arrivals(run, tag, corner, sinks, clocks):
    side = "max" if corner == "SS" else "min"
    script = os.path.join(OUT, f"arrival_{tag}_{corner}.tcl")
    table = os.path.join(OUT, f"arrival_{tag}_{corner}.tsv")
    lines = [f"# Written by {COMMAND}", "set_thread_count 2"]
    lines += [f"read_liberty {path}" for path in libraries(corner)]
    lines.append(f"read_lef {PLATFORM}/lef/asap7_tech_1x_201209.lef")
    lines += [f"read_lef {PLATFORM}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lines.append(f"read_lef {SLICE}/csc_slice.lef")
    lines.append(f"read_verilog {run}/layout/final.v")
    lines.append("link_design csc_top")
    lines.append("set ::SIGNOFF_MODE func")
    lines.append("set ::clock_tree_built 1")
    lines.append(f"read_sdc {ROOT}/constraints/csc_top.sdc")
    lines.append(f"read_spef {run}/parasitics/{corner}.spef")
    lines.append("set_propagated_clock [all_clocks]")
    lines.append(f"report_worst_slack -{side}")
    lines.append(f"set out [open {table} w]")
    lines.append("foreach name [list " + " ".join(tcl_name(pin) for pin, _, _ in sinks) + "] {")
    lines.append("  set pin [get_pins -quiet $name]")
    lines.append('  if {[llength $pin] != 1} { error "eco_spacing: no single pin $name" }')
    lines.append(f"  set value [get_property $pin arrival_{side}_rise]")
    lines.append('  if {![string is double -strict $value]} { error "eco_spacing: no arrival at $name" }')
    lines.append('  puts $out "pin\\t$name\\t$value"')
    lines.append("}")
    lines.append("foreach name [list " + " ".join(tcl_name(net) for net in clocks) + "] {")
    lines.append("  sta::redirect_string_begin")
    lines.append("  report_net -digits 4 $name")
    lines.append("  set text [sta::redirect_string_end]")
    lines.append('  if {![regexp {Pin capacitance: *[0-9.]+-([0-9.]+)} $text -> pins]} { '
                 'error "eco_spacing: no pin capacitance for $name" }')
    lines.append('  puts $out "net\\t$name\\t$pins"')
    lines.append("}")
    lines.append("close $out")
    with open(script, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    if os.path.exists(table):
        os.remove(table)
    log = os.path.join(OUT, f"arrival_{tag}_{corner}.log")
    with open(log, "w") as stream:
        done = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2", script],
                              stdout=stream, stderr=subprocess.STDOUT)
    if done.returncode != 0 or not os.path.exists(table):
        fail(f"timing session {tag} {corner} failed, see {log}")
    values, loads = {}, {}
    with open(table) as stream:
        for line in stream:
            words = line.rstrip("\n").split("\t")
            if len(words) == 3 and words[0] == "pin":
                values[words[1]] = float(words[2])
            elif len(words) == 3 and words[0] == "net":
                loads[words[1]] = float(words[2])
            else:
                fail(f"{table}: unread line {line.strip()}")
    if set(values) != {pin for pin, _, _ in sinks} or set(loads) != set(clocks):
        fail(f"{table}: pins or nets missing")
    return values, loads


def signed(value):
    return "0.00" if round(value, 2) == 0 else f"{value:+.2f}"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    line = lambda cells: " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def write_doc(tables):
    with open(DOC) as stream:
        text = stream.read()
    begin, end = ".. generated tables begin\n", ".. generated tables end\n"
    if text.count(begin) != 1 or text.count(end) != 1:
        fail(f"{DOC}: the generated-table markers are missing")
    head, rest = text.split(begin)
    _, tail = rest.split(end)
    with open(DOC, "w") as stream:
        stream.write(head + begin + "\n" + "\n\n".join("\n".join(table) for table in tables) + "\n\n" + end + tail)


def main():
    os.makedirs(OUT, exist_ok=True)
    touched = [line.strip() for line in open(TOUCHED) if line.strip()]

    # places on the release
    release_db, release = load(RELEASE)
    tech = release_db.getTech()
    unit = release.getDbUnitsPerMicron()
    places, via_pairs = find_places(release, tech, touched, True)
    places.sort(key=lambda place: (touched.index(place["touched"]), place["clock"], place["layer"],
                                   place["x"], place["y"]))
    for pair in via_pairs:
        near = [place for place in places if place["touched"] == pair["touched"]
                and place["clock"] == pair["clock"] and place["layer"] == pair["layer"]
                and gap(place["shapes"][0], pair["shapes"][0]) == (0, 0)
                and gap(place["shapes"][1], pair["shapes"][1]) == (0, 0)]
        if not near:
            pair["clock_kind"] += " via"
            places.append(pair)
    for place in places:
        print(f"eco_spacing: {place['layer']} ({place['x'] / unit:.3f}, {place['y'] / unit:.3f}) "
              f"{place['touched']} / {place['clock']} {place['gap']} < {place['spacing']} ({place['clock_kind']})")
    print(f"eco_spacing: {len(places)} places, {len(via_pairs)} via-pad pairs beside them")
    if len(places) != EXPECTED:
        fail(f"found {len(places)} places where the router counted {EXPECTED}")
    clocks = sorted({place["clock"] for place in places})
    pairs = sorted({(place["touched"], place["clock"]) for place in places})

    # the same search and the clock wiring on the base
    base_db, base = load(BASE)
    base_places, _ = find_places(base, base_db.getTech(), touched, False)
    release_clocks = net_wiring(release, [net.getName() for net in release.getNets() if net.getNonDefaultRule()])
    base_clocks = net_wiring(base, list(release_clocks))
    changed = sorted(name for name in release_clocks if base_clocks.get(name) != release_clocks[name])
    print(f"eco_spacing: base {len(base_places)} places for the same nets; "
          f"{len(changed)} of {len(release_clocks)} clock nets wired otherwise than on the base {changed}")

    # drivers and sinks
    drivers, registers = {}, {}
    for name in sorted({place["touched"] for place in places}):
        iterm = driver_of(release.findNet(name))
        drivers[name] = (plain(iterm.getInst().getName()), iterm.getInst().getMaster().getName(),
                         iterm.getMTerm().getName())
        registers[name] = [] if TIE.match(drivers[name][1]) else fan_in(iterm)
    toggles, duration = workload(RELEASE, [f"{inst}.{pin}" for inst, _, pin in drivers.values()])
    sinks = {}
    for place in places:
        found = clock_sinks(release, place["clock"])
        found.sort(key=lambda sink: abs(sink[1] - place["x"]) + abs(sink[2] - place["y"]))
        place["sinks"] = found[:SINKS_PER_PLACE]
        for sink in place["sinks"]:
            sinks[sink[0]] = sink
        place["input"] = clock_input(release, place["clock"])
        if clock_input(base, place["clock"]) != place["input"]:
            fail(f"the driver of {place['clock']} differs on the base")
        sinks[place["input"]] = (place["input"], 0, 0)
        base_found = {sink[0] for sink in clock_sinks(base, place["clock"])}
        if not {sink[0] for sink in place["sinks"]} <= base_found:
            fail(f"sinks of {place['clock']} differ on the base")

    # coupling and capacitance at SS
    release_total, release_pair = spef_figures(os.path.join(RELEASE, "parasitics", "SS.spef"), clocks, touched)
    base_total, base_pair = spef_figures(os.path.join(BASE, "parasitics", "SS.spef"), clocks, touched)
    for key in pairs:
        if key not in release_pair:
            fail(f"the release's SS extraction has no coupling between {key[0]} and {key[1]}")

    # clock arrivals
    timing = {}
    for tag, run in (("base", BASE), ("release", RELEASE)):
        for corner in ("SS", "FF"):
            timing[(tag, corner)] = arrivals(run, tag, corner, list(sinks.values()), clocks)

    # records
    rows = []
    for number, place in enumerate(places, 1):
        touched_net, clock = place["touched"], place["clock"]
        instance, cell, pin = drivers[touched_net]
        wire = release_total[clock]
        clock_load = wire + timing[("release", "SS")][1][clock]
        coupling = release_pair[(touched_net, clock)]
        base_coupling = base_pair.get((touched_net, clock), 0.0) if touched_net in base_total else None
        record = {
            "place": number, "layer": place["layer"], "x_um": place["x"] / unit, "y_um": place["y"] / unit,
            "gap_nm": place["gap"] * 1000 / unit, "spacing_nm": place["spacing"] * 1000 / unit,
            "clock_segment": place["clock_kind"], "touched_net": touched_net, "clock_net": clock,
            "driver": instance, "cell": cell, "switching": "static (tie)" if TIE.match(cell) else "logic",
            "driver_registers": " ".join(registers[touched_net]),
            "workload_toggles": toggles[f"{instance}.{pin}"],
            "cc_ss_ff": coupling, "cc_base_ss_ff": base_coupling,
            "clock_wire_ss_ff": wire, "clock_wire_base_ss_ff": base_total[clock], "clock_load_ss_ff": clock_load,
            "share_wire": coupling / wire, "share_load": coupling / clock_load,
        }
        for index, (name, x, y) in enumerate(place["sinks"]):
            record[f"sink{index}"] = name
            record[f"sink{index}_um"] = (abs(x - place["x"]) + abs(y - place["y"])) / unit
            for corner in ("SS", "FF"):
                before = timing[("base", corner)][0][name]
                after = timing[("release", corner)][0][name]
                record[f"sink{index}_{corner}_base_ps"] = before
                record[f"sink{index}_{corner}_release_ps"] = after
                record[f"sink{index}_{corner}_diff_ps"] = after - before
        record["clock_input"] = place["input"]
        for corner in ("SS", "FF"):
            before = timing[("base", corner)][0][place["input"]]
            after = timing[("release", corner)][0][place["input"]]
            record[f"input_{corner}_diff_ps"] = after - before
        rows.append(record)
    with open(os.path.join(OUT, "places.csv"), "w", newline="") as stream:
        stream.write(f"# Generated by {COMMAND}\n")
        writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    # tables
    placement = rst_table(
        ["Place", "Layer", "x (um)", "y (um)", "Gap (nm)", "Touched net", "Driver", "Cell",
         "Workload toggles", "Clock net"],
        [[r["place"], r["layer"] + (" (taper)" if r["clock_segment"] == "taper" else ""),
          f"{r['x_um']:.3f}", f"{r['y_um']:.3f}", f"{r['gap_nm']:.0f} < {r['spacing_nm']:.0f}",
          f"``{r['touched_net']}``", f"``{r['driver']}``", r["cell"], r["workload_toggles"],
          f"``{r['clock_net']}``"] for r in rows])
    capacitance = rst_table(
        ["Place", "Cc base (fF)", "Cc release (fF)", "Clock wire C base (fF)", "Clock wire C release (fF)",
         "Clock load C (fF)", "Cc / load"],
        [[r["place"], "new net" if r["cc_base_ss_ff"] is None else f"{r['cc_base_ss_ff']:.4f}",
          f"{r['cc_ss_ff']:.4f}", f"{r['clock_wire_base_ss_ff']:.3f}", f"{r['clock_wire_ss_ff']:.3f}",
          f"{r['clock_load_ss_ff']:.2f}", f"{100 * r['share_load']:.2f}%"] for r in rows])
    arrival = rst_table(
        ["Place", "Nearest sink", "SS base", "SS release", "SS diff", "FF base", "FF release", "FF diff",
         "SS diff, driver", "FF diff, driver"],
        [[r["place"], f"``{r['sink0']}``",
          f"{r['sink0_SS_base_ps']:.2f}", f"{r['sink0_SS_release_ps']:.2f}", signed(r["sink0_SS_diff_ps"]),
          f"{r['sink0_FF_base_ps']:.2f}", f"{r['sink0_FF_release_ps']:.2f}", signed(r["sink0_FF_diff_ps"]),
          signed(r["input_SS_diff_ps"]), signed(r["input_FF_diff_ps"])] for r in rows])
    write_doc([placement, capacitance, arrival])

    spread = [abs(r[f"sink{index}_{corner}_diff_ps"]) for r in rows for index in range(len(places[0]["sinks"]))
              for corner in ("SS", "FF")]
    print(f"eco_spacing: workload {duration * 1e9:.0f} ns; largest arrival change at the "
          f"{SINKS_PER_PLACE} nearest sinks of each place {max(spread):.2f} ps")
    for r in rows:
        print(f"eco_spacing: place {r['place']} {r['layer']} ({r['x_um']:.3f}, {r['y_um']:.3f}) "
              f"{r['touched_net']} / {r['clock_net']} Cc {r['cc_ss_ff']:.4f} fF "
              f"(base {r['cc_base_ss_ff']}) of {r['clock_load_ss_ff']:.2f} fF; registers {r['driver_registers']}")


main()
