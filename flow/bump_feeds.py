#!/usr/bin/env python3
"""Supply feed points of the top: every M9 strap crossing under a bump pad of its net."""

import argparse
import re
import sys

BEGIN = "# feed points begin: written by flow/bump_feeds.py, do not edit"
END = "# feed points end"


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(v) / units for v in re.search(
        r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        sys.exit(f"{path}: no SPECIALNETS section")
    straps = {}
    for block in re.split(r"^ *- ", section.group(1), flags=re.M)[1:]:
        net = block.split()[0]
        for width, x1, y1, x2, y2 in re.findall(
                r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
            if x1 != x2:
                sys.exit(f"{path}: M9 strap of {net} is not vertical")
            straps.setdefault(net, []).append(
                (int(x1) / units, int(width) / units, min(int(y1), int(y2)) / units,
                 max(int(y1), int(y2)) / units))
    return die, straps


def bumps(die, pitch, pad, origin, offset):
    """Centres of one rail's bumps whose pads lie wholly on the die."""
    x0, y0 = origin[0] + offset, origin[1] + offset
    xs = [x0 + pitch * i for i in range(int(die[2] // pitch) + 1)]
    ys = [y0 + pitch * j for j in range(int(die[3] // pitch) + 1)]
    half = pad / 2
    return [(x, y) for y in ys for x in xs
            if x - half >= die[0] and x + half <= die[2] and y - half >= die[1] and y + half <= die[3]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--pitch", type=float, default=40.0, help="bump pitch of each rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad width, um")
    parser.add_argument("--origin", type=float, nargs=2, default=(20.0, 20.0), help="first VDD bump, um")
    parser.add_argument("--toml", help="sign-off configuration whose feed point block is rewritten")
    parser.add_argument("--table", help="CSV of the bumps and their feed points")
    parser.add_argument("--check", action="store_true", help="fail if the files differ from what would be written")
    args = parser.parse_args()

    die, straps = read_def(args.def_file)
    rails = {"VDD": 0.0, "VSS": args.pitch / 2}
    rows = []
    sources = {}
    for net, offset in rails.items():
        if net not in straps:
            sys.exit(f"{args.def_file}: no M9 straps on {net}")
        for index, (cx, cy) in enumerate(bumps(die, args.pitch, args.pad, args.origin, offset)):
            points = []
            for x, width, y1, y2 in sorted(straps[net]):
                # the whole strap width lies under the pad, and the strap runs through the pad's centre row
                if x - width / 2 >= cx - args.pad / 2 and x + width / 2 <= cx + args.pad / 2 and y1 <= cy <= y2:
                    points.append((x, cy))
            if not points:
                sys.exit(f"{net} bump at ({cx}, {cy}) has no M9 strap of its net under its pad")
            sources.setdefault(net, []).extend(points)
            rows.append((net, index, cx, cy, points))

    block = [BEGIN, f"# {len(rows)} bumps of {args.pad:g} um on a {args.pitch:g} um pitch a rail, "
             f"first VDD bump at ({args.origin[0]:g}, {args.origin[1]:g}) um"]
    for net, points in sources.items():
        block.append(f"sources.{net} = [")
        block += [f'  ["M9", {x:.3f}, {y:.3f}],' for x, y in points]
        block.append("]")
    block.append(END)

    table = ["net,bump,x_um,y_um,feed_points,feed_x_um"]
    table += [f"{net},{index},{cx:.3f},{cy:.3f},{len(points)},{' '.join(f'{x:.3f}' for x, _ in points)}"
              for net, index, cx, cy, points in rows]

    status = 0
    if args.toml:
        text = open(args.toml).read()
        pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
        if not pattern.search(text):
            sys.exit(f"{args.toml}: no feed point block")
        new = pattern.sub(lambda _: "\n".join(block), text)
        if args.check:
            status |= new != text
        else:
            open(args.toml, "w").write(new)
    if args.table:
        new = "\n".join(table) + "\n"
        if args.check:
            try:
                status |= open(args.table).read() != new
            except FileNotFoundError:
                status = 1
        else:
            open(args.table, "w").write(new)
    for net, points in sources.items():
        print(f"{net}: {sum(1 for row in rows if row[0] == net)} bumps, {len(points)} feed points")
    if status:
        sys.exit("feed points differ from the layout's straps")


if __name__ == "__main__":
    main()
