#!/usr/bin/env python3
"""Die, macro, keep-out and pin plan of csc_slice and csc_top, written as a Tcl script."""

import math
import os
import re
import sys
from collections import defaultdict

ENGINES = 8


def setting(name, kind=float):
    return kind(os.environ[name])


def pair(name):
    return [float(value) for value in os.environ[name].split()]


def snap_down(value, grid):
    return math.floor(value / grid + 1e-6) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-6) * grid


def snap(value, grid):
    return round(value / grid) * grid


class Plan:
    def __init__(self):
        self.lines = ["set block [ord::get_db_block]", "set port_regions {}", "set stage_regions {}", ""]

    def add(self, line=""):
        self.lines.append(line)

    def floorplan(self, width, height, inset=0.0):
        self.add(f"initialize_floorplan -die_area {{0 0 {width:.3f} {height:.3f}}} "
                 f"-core_area {{0 {inset:.3f} {width:.3f} {height - inset:.3f}}} -site $::env(PLACE_SITE)")
        self.add("source $::env(MAKE_TRACKS)")
        self.add()

    def macro(self, name, x, y, orient):
        self.add(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} "
                 f"-orientation {orient} -exact")

    def blockage(self, box, soft=False):
        x1, y1, x2, y2 = box
        if x2 - x1 <= 0 or y2 - y1 <= 0:
            return
        self.add(f"set blockage [odb::dbBlockage_create $block {dbu(x1)} {dbu(y1)} {dbu(x2)} {dbu(y2)}]")
        if soft:
            self.add("$blockage setSoft")

    def port_region(self, name, box, pattern):
        corners = " ".join(dbu(value) for value in box)
        self.add(f"lappend port_regions {name} [list {corners}] {{{pattern}}}")

    def stage_region(self, name, boxes, pattern):
        corners = " ".join("[list " + " ".join(dbu(value) for value in box) + "]" for box in boxes)
        self.add(f"lappend stage_regions {name} [list {corners}] {{{pattern}}}")

    def pin(self, name, layer, x, y):
        self.add(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                 f"-force_to_die_boundary")

    def write(self, path):
        with open(path, "w") as stream:
            stream.write("\n".join(self.lines) + "\n")


def dbu(value):
    return f"[ord::microns_to_dbu {value:.4f}]"


# Pin slots: every second track of each pin layer, so that neighbouring pins
# keep a free track between them.
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064), "M7": (0.016, 0.064)}


def slots(layers, low, high, blocked=()):
    result = []
    for layer in layers:
        offset, pitch = TRACKS[layer]
        first = math.ceil((low - offset) / (2 * pitch))
        position = offset + first * 2 * pitch
        while position <= high:
            if not any(a <= position <= b for blocked_layer, a, b in blocked if blocked_layer == layer):
                result.append((position, layer))
            position += 2 * pitch
    return sorted(result)


def take_nearest(free, centre, count, low=None, high=None):
    """Take count slots closest to centre (within low..high) and return them in order."""
    chosen = sorted((slot for slot in free
                     if (low is None or slot[0] >= low) and (high is None or slot[0] <= high)),
                    key=lambda slot: abs(slot[0] - centre))[:count]
    if len(chosen) < count:
        sys.exit(f"floorplan: {count} pins do not fit around {centre:.2f} um")
    for slot in chosen:
        free.remove(slot)
    return sorted(chosen)


def plain(name):
    """Port name without the escapes that a netlist of split bus bits carries."""
    return name.replace("\\", "")


def bus_index(name):
    match = re.match(r"^(.*?)\[(\d+)\]$", plain(name))
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def strap_keepouts(layer, pitch, offset, width, length):
    keepouts = []
    position = offset
    while position < length:
        keepouts.append((layer, position - 0.2, position + width + 0.2))
        position += pitch
    return keepouts


def slice_plan(inventory, plan):
    row, site = setting("ROW_HEIGHT"), setting("SITE_WIDTH")
    halo_x, halo_y = pair("MACRO_HALO")
    lane_pattern = re.compile(os.environ["SRAM_LANE_PATTERN"])
    survivor_pattern = re.compile(os.environ["SRAM_SURVIVOR_PATTERN"])

    # size
    lanes, survivors = {}, {}
    for macro in inventory["macros"]:
        if macro["master"] == os.environ["SRAM_LANE_MASTER"] and lane_pattern.search(macro["name"]):
            lanes[int(lane_pattern.search(macro["name"]).group(1))] = macro
        elif macro["master"] == os.environ["SRAM_SURVIVOR_MASTER"] and survivor_pattern.search(macro["name"]):
            survivors[survivor_pattern.search(macro["name"]).group(1)] = macro
        else:
            sys.exit(f"floorplan: macro {macro['name']} ({macro['master']}) has no place in the slice")
    if sorted(lanes) != list(range(len(lanes))) or sorted(survivors) != ["x", "y"]:
        sys.exit(f"floorplan: lanes {sorted(lanes)} and survivors {sorted(survivors)} are incomplete")

    macro_area = sum(m["width"] * m["height"] for m in inventory["macros"])
    placed = (inventory["cell_area"] + inventory["scan_area"]) * (1 + setting("PLACE_GROWTH") / 100)
    core_area = (placed + macro_area) / (setting("CORE_UTILIZATION") / 100)
    height = snap_up(setting("CORE_HEIGHT"), row)
    width = snap_up(core_area / height, site)
    if "CORE_WIDTH" in os.environ:
        width = snap(setting("CORE_WIDTH"), site)
    lane_width = max(m["width"] for m in lanes.values())
    lane_height = lanes[0]["height"]
    survivor_width = sum(m["width"] for m in survivors.values()) + setting("SURVIVOR_GAP")
    if width < lane_width + survivor_width + 4 * halo_x:
        sys.exit(f"floorplan: width {width:.2f} um leaves no room beside the SRAMs")
    print(f"floorplan: placed cells {placed:.0f} um2 (with growth), macros {macro_area:.0f} um2, "
          f"core {width:.3f} x {height:.3f} um, {100 * (placed + macro_area) / (width * height):.1f}% used")
    plan.floorplan(width, height)

    # SRAMs, mirrored so that their pins on the west edge of the master face the spine
    # The SRAM pins are on M4 tracks only where the macro's origin is on the common grid of rows and M4
    # tracks, and two tracks between lanes keep their pin shapes apart from the next lane's obstruction.
    macro_grid = setting("MACRO_GRID")
    lane_pitch = lane_height + setting("LANE_GAP")
    column_base = snap((height - len(lanes) * lane_pitch) / 2, macro_grid)
    lane_centre = {}
    for lane, macro in sorted(lanes.items()):
        y = column_base + lane * lane_pitch
        plan.macro(macro["name"], 0.0, y, "MY")
        lane_centre[lane] = y + lane_height / 2
    survivor_x = snap(lane_width + (width - lane_width - survivor_width) / 2, site)
    survivor_y = snap((height - survivors["x"]["height"]) / 2, macro_grid)
    x = survivor_x
    for name in ("x", "y"):
        macro = survivors[name]
        plan.macro(macro["name"], x, survivor_y, "MY")
        x = snap(x + macro["width"] + setting("SURVIVOR_GAP"), site)
    plan.add()

    # Soft blockages on the pin side keep logic out during placement and leave
    # the room to the hold buffers that repair puts on the SRAM inputs.
    band = setting("HOLD_BAND")
    column_top = column_base + len(lanes) * lane_pitch
    plan.blockage((lane_width + halo_x, column_base, lane_width + halo_x + band, column_top), soft=True)
    x = survivor_x
    for name in ("x", "y"):
        macro = survivors[name]
        right = x + macro["width"]
        gap_end = x + macro["width"] + setting("SURVIVOR_GAP") - halo_x if name == "x" else right + halo_x + band
        plan.blockage((right + halo_x, survivor_y, min(gap_end, right + halo_x + band),
                       survivor_y + macro["height"]), soft=True)
        x = snap(right + setting("SURVIVOR_GAP"), site)
    plan.add()

    # pins on the east edge only
    blocked = strap_keepouts(os.environ["PDN_PIN_LAYER"], setting("PDN_M6_PITCH"),
                             setting("PDN_M6_OFFSET"), setting("PDN_M6_WIDTH"), height)
    free = slots(os.environ["IO_PLACER_H"].split(), 0.5, height - 0.5, blocked)
    lane_pattern = re.compile(os.environ["LANE_PORT_PATTERN"])
    lane_bits = setting("LANE_BITS", int)
    by_lane = defaultdict(list)
    others = []
    for name, _, sig_type in inventory["ports"]:
        if sig_type in ("POWER", "GROUND"):
            continue
        match = lane_pattern.fullmatch(plain(name))
        if match:
            by_lane[int(match.group(2)) // lane_bits].append(name)
        else:
            others.append(name)
    for lane, names in sorted(by_lane.items()):
        names.sort(key=lambda n: (not plain(n).startswith("in_"), bus_index(n)))
        for name, (y, layer) in zip(names, take_nearest(free, lane_centre[lane], len(names))):
            plan.pin(name, layer, width, y)
    others.sort(key=bus_index)
    for name, (y, layer) in zip(others, take_nearest(free, height / 2, len(others))):
        plan.pin(name, layer, width, y)


def top_plan(inventory, plan):
    row, site = setting("ROW_HEIGHT"), setting("SITE_WIDTH")
    slice_pattern = re.compile(os.environ["SLICE_PATTERN"])
    slices = {}
    for macro in inventory["macros"]:
        match = slice_pattern.search(macro["name"])
        if macro["master"] == os.environ["SLICE_MASTER"] and match:
            slices[int(match.group(1))] = macro
        else:
            sys.exit(f"floorplan: macro {macro['name']} ({macro['master']}) has no place at the top")
    if sorted(slices) != list(range(ENGINES)):
        sys.exit(f"floorplan: slices {sorted(slices)} are incomplete")

    # size: strips, four slice rows and their channels; spine between two slice columns
    slice_width = slices[0]["width"]
    slice_height = slices[0]["height"]
    margin = snap(setting("EDGE_MARGIN"), site)
    spine = snap(setting("SPINE_WIDTH"), site)
    strip = snap(setting("STRIP_HEIGHT"), row)
    channel = snap(setting("CHANNEL_WIDTH"), row)
    rows = ENGINES // 2
    width = snap_up(2 * (margin + slice_width) + spine, site)

    # The slice's pins lie on its own M4 and M6 tracks. The router reaches them only where the slice's origin
    # stands on the common grid of those tracks, so the rows of slices keep to that grid.
    pin_grid = math.lcm(*(round(TRACKS[layer][1] * 1000) for layer in ("M4", "M6"))) / 1000
    row_base_y = snap_up(strip, pin_grid)
    row_pitch = snap_up(slice_height + channel, pin_grid)
    channel = row_pitch - slice_height
    height = snap_up(row_base_y + (rows - 1) * row_pitch + slice_height + strip, row)
    spine_west = margin + slice_width
    spine_east = width - margin - slice_width
    print(f"floorplan: die {width:.3f} x {height:.3f} um, slice {slice_width:.3f} x {slice_height:.3f} um, "
          f"spine {spine_east - spine_west:.3f} um, channels {row_pitch - slice_height:.3f} um")
    # The supply rails on the die's south and north edges got no vias under the port pins, so cells there hung
    # on up to 60 um of M1 and M2 rail and dropped 11% of the supply. The rows stop one row short of both edges.
    plan.floorplan(width, height, inset=row)

    # slices: west column R0, east column mirrored about the vertical axis
    row_base = {}
    for index, macro in sorted(slices.items()):
        row_index, column = divmod(index, 2)
        y = row_base_y + row_index * row_pitch
        row_base[row_index] = y
        if column == 0:
            plan.macro(macro["name"], margin, y, "R0")
        else:
            plan.macro(macro["name"], width - margin - slice_width, y, "MY")
    plan.add()

    # Soft blockages keep the logic in the strips and the spine. The rows under
    # them stay, so their taps and any repair buffer are legal.
    for x1, x2 in ((0, spine_west), (spine_east, width)):
        plan.blockage((x1, row_base[0], x2, row_base[rows - 1] + slice_height), soft=True)
    plan.add()

    # Each top port is registered next to its pin, so the registers on the CPR
    # and FEC ports are held in their strips.
    # The placer closes a region that holds cells to every other cell, so the east end of the south strip
    # stays outside it for the AHB slave and the registers.
    east_reserve = snap(setting("EAST_RESERVE"), site)
    plan.port_region("south_ports", (0, 0, width - east_reserve, row_base[0]), os.environ["SOUTH_PORT_PATTERN"])
    plan.port_region("north_ports", (0, row_base[rows - 1] + slice_height, width, height),
                     os.environ["NORTH_PORT_PATTERN"])
    plan.add()

    # Each row's spine stages sit in the spine beside that row, channel included, so that every stage
    # drives at most one row pitch of wire. The stages connect register to register, so nothing else needs
    # to enter. A lane on each side of the spine stays free for the BIST controller, the register bank and
    # repair buffers, since no other cell may enter a region.
    stage_pattern = os.environ["ROW_STAGE_PATTERN"]
    side = snap(setting("STAGE_SIDE_LANE"), site)
    # Row 3 passes its results straight to the north strip and keeps only a few flops, so it gets no
    # region of its own. Row 2's region reaches up to the north strip, so that its result stages can sit
    # as close to the FEC registers as to their slices.
    region_rows = [int(value) for value in os.environ["STAGE_REGION_ROWS"].split()]
    for row_index in region_rows:
        y1 = row_base[row_index] - (channel if row_index else 0)
        y2 = row_base[row_index] + slice_height
        if row_index == region_rows[-1]:
            y2 = row_base[rows - 1] + slice_height
        plan.stage_region(f"row{row_index}_stages", [(spine_west + side, y1, spine_east - side, y2)],
                          stage_pattern.replace("ROW", str(row_index)))

    # The BIST controller, the register bank and the AHB slave get no region. The placer closes a region to
    # every cell outside its group, and their logic gates, which synthesis names apart from their modules,
    # would then have to sit outside around their own flops.
    plan.add()

    # ports
    groups = defaultdict(list)
    pin_groups = ["south", "north", "east_bus", "scan"]
    if os.environ.get("EAST_CLOCK_PORT_PATTERN"):
        pin_groups.insert(0, "east_clock")
    patterns = {group: re.compile(os.environ[f"{group.upper()}_PORT_PATTERN"]) for group in pin_groups}
    for name, _, sig_type in inventory["ports"]:
        if sig_type in ("POWER", "GROUND"):
            continue
        for group, pattern in patterns.items():
            if pattern.fullmatch(plain(name)):
                groups[group].append(name)
                break
        else:
            sys.exit(f"floorplan: port {name} matches no pin group")

    widths = defaultdict(int)
    for name, _, _ in inventory["ports"]:
        widths[bus_index(name)[0]] += 1

    def engine(name):
        base, index = bus_index(name)
        per_engine = widths[base] // ENGINES
        return index // per_engine if per_engine and widths[base] % ENGINES == 0 else None

    # Buses of west engines go west of the spine's centre, east engines east of
    # it, and the clock and reset between them.
    def spine_edge(names, y, edge_layers):
        free = slots(edge_layers, 0.5, width - 0.5)
        centre = (spine_west + spine_east) / 2
        shared = sorted((n for n in names if engine(n) is None), key=bus_index)
        west = sorted((n for n in names if engine(n) is not None and engine(n) % 2 == 0),
                      key=lambda n: (engine(n), bus_index(n)))
        east = sorted((n for n in names if engine(n) is not None and engine(n) % 2 == 1),
                      key=lambda n: (engine(n), bus_index(n)))
        for name, (x, layer) in zip(west + shared + east, take_nearest(free, centre, len(names))):
            plan.pin(name, layer, x, y)

    vertical = os.environ["IO_PLACER_V"].split()
    horizontal = os.environ["IO_PLACER_H"].split()
    spine_edge(groups["south"], 0.0, vertical)
    spine_edge(groups["north"], height, vertical)

    # east edge: the AHB slave's pins and the top's own scan pins at the south end,
    # each slice row's scan pins at the mouth of its channel
    blocked = strap_keepouts(os.environ["PDN_PIN_LAYER"], setting("PDN_M6_PITCH"),
                             setting("PDN_M6_OFFSET"), setting("PDN_M6_WIDTH"), height)
    free = slots(horizontal, 0.5, height - 0.5, blocked)
    east_bus = sorted(groups["east_bus"], key=bus_index)
    for name, (y, layer) in zip(east_bus, take_nearest(free, 1.0, len(east_bus), high=strip)):
        plan.pin(name, layer, width, y)
    # A clock pin on the east edge stands at the mouth of a channel between two slice rows, on the upper layer,
    # so that its tree reaches the south and north strips alike.
    if groups["east_clock"]:
        channel_row = setting("CLOCK_PIN_CHANNEL", int)
        low = row_base[channel_row] + slice_height
        high = row_base[channel_row + 1]
        upper = [slot for slot in free if slot[1] == horizontal[-1]]
        for name, (y, layer) in zip(groups["east_clock"],
                                    take_nearest(upper, (low + high) / 2, len(groups["east_clock"]), low, high)):
            free.remove((y, layer))
            plan.pin(name, layer, width, y)
    chains_per_slice = setting("SLICE_SCAN_CHAINS", int)
    by_row = defaultdict(list)
    for name in groups["scan"]:
        base, index = bus_index(name)
        if base in ("scan_in", "scan_out") and index < chains_per_slice * ENGINES:
            by_row[index // chains_per_slice // 2].append(name)
        else:
            by_row["top"].append(name)
    top_scan = sorted(by_row.pop("top"), key=bus_index)
    for name, (y, layer) in zip(top_scan, take_nearest(free, 1.0, len(top_scan), high=strip)):
        plan.pin(name, layer, width, y)
    for row_index, names in sorted(by_row.items()):
        channel_row = min(row_index, rows - 2)
        low = row_base[channel_row] + slice_height
        high = row_base[channel_row + 1]
        names.sort(key=bus_index)
        for name, (y, layer) in zip(names, take_nearest(free, (low + high) / 2, len(names), low, high)):
            plan.pin(name, layer, width, y)


def main():
    inventory_path, plan_path = sys.argv[1:3]
    inventory = {"macros": [], "ports": []}
    with open(inventory_path) as stream:
        for line in stream:
            kind, *fields = line.rstrip("\n").split("\t")
            if kind == "macro":
                name, master, width, height = fields
                inventory["macros"].append({"name": name, "master": master,
                                            "width": float(width), "height": float(height)})
            elif kind == "port":
                inventory["ports"].append(fields)
            elif kind == "design":
                inventory["design"] = fields[0]
            else:
                inventory[kind] = float(fields[0])
    plan = Plan()
    if inventory["design"] == "csc_slice":
        slice_plan(inventory, plan)
    else:
        top_plan(inventory, plan)
    plan.write(plan_path)


if __name__ == "__main__":
    main()
