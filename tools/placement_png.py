#!/usr/bin/env python3
"""Draw a placed design as a small PNG, either every cell of nextpnr's --placed-svg or, from the routed JSON, cells coloured by unit."""
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

CELL = re.compile(r'<rect x="([\d.]+)" y="([\d.]+)" width="[\d.]+" height="[\d.]+" stroke="#FF3030" fill="#FF8080"/>')
GRID = re.compile(r'<rect [^>]*stroke="#808080" fill="none"/>')
BEL = re.compile(r"^X(\d+)/Y(\d+)/(\w+?)(?:\.(\w+))?$")

# Legend order, label and colour of each unit group
GROUPS = [
    ("port0", "port 0, units 2 to 4", "#1f5fa8"),
    ("port1", "port 1", "#3c9bd6"),
    ("port2", "port 2", "#18a3a0"),
    ("port3", "port 3", "#53b848"),
    ("port4", "port 4", "#c0282d"),
    ("port5", "port 5", "#ef7d1a"),
    ("port6", "port 6", "#d9559b"),
    ("port7", "port 7", "#8a5a2b"),
    ("shell", "unit 1, RGMII I/O", "#303030"),
    ("host", "unit 7, host bridge", "#7a4fb5"),
    ("clocks", "clocks and resets", "#d4b000"),
    ("fabric", "bridge fabric", "#9aa0a6"),
    ("switch", "crossbar and table", "#e5cf2f"),
    ("other", "not attributed", "#d9d9d9"),
]
COLOURS = {key: colour for key, _, colour in GROUPS}
PORT = re.compile(r"^g_port\[(\d)\]\.(u_io|u_port)\.")
TILE = 5
COLUMNS, ROWS = 127, 96


def group_of(name):
    match = PORT.match(name)
    if match:
        return "shell" if match.group(2) == "u_io" else "port" + match.group(1)
    if name.startswith("u_host."):
        return "host"
    if name.startswith(("u_clocks.", "g_core_reset[", "$gbuf$")) or name in ("core_rst", "tx_rst", "host_rst"):
        return "clocks"
    if name.startswith("g_bridge."):
        return "fabric"
    if name.startswith("g_switch."):
        return "switch"
    if re.match(r"^(rgmii|mdio|mdc|phy_reset)", name):
        return "shell"
    if name.startswith(("usb_",)):
        return "host"
    return None


def placed_svg(args):
    text = open(args.svg).read()
    cells = len(CELL.findall(text))
    if cells == 0:
        sys.exit("placement_png: no placed cells found in " + args.svg)

    # Tile outlines go, and each cell becomes a 6 x 6 square, so that a
    # placed tile reads as a dot at a few hundred pixels across.
    text = GRID.sub("", text)
    text = CELL.sub(lambda match: '<rect x="%s" y="%s" width="6" height="6" fill="#C02020"/>'
                    % (match.group(1), match.group(2)), text)
    render(text, args.png, args.width)
    print(f"placement_png: {cells} cells drawn into {args.png}")


def routed_json(args):
    with open(args.routed) as handle:
        modules = json.load(handle)["modules"]
    tops = [module for module in modules.values() if "top" in module.get("attributes", {})]
    if len(tops) != 1:
        sys.exit("placement_png: %s has %d top modules" % (args.routed, len(tops)))
    top = tops[0]

    # Cells without a unit name (split carry cells) take the group of a named neighbour
    groups = {}
    users = {}
    for name, cell in top["cells"].items():
        groups[name] = group_of(name)
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    users.setdefault(bit, []).append(name)
    for _ in range(3):
        for name, cell in top["cells"].items():
            if groups[name] is not None:
                continue
            found = [groups[other] for bits in cell["connections"].values() for bit in bits
                     if isinstance(bit, int) and len(users[bit]) < 64
                     for other in users[bit] if other != name and groups[other] is not None]
            if found:
                groups[name] = max(sorted(set(found)), key=found.count)

    # Slices and block RAMs by majority
    sites = {}
    blocks = {}
    missing = 0
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            missing += 1
            continue
        match = BEL.match(bel)
        if not match:
            sys.exit("placement_png: BEL %s of %s not understood" % (bel, name))
        x, y, site = int(match.group(1)), int(match.group(2)), match.group(3)
        group = groups[name] or "other"
        if site.startswith("SLICE"):
            key = (x, y, "ABCD".index(site[-1]))
            sites.setdefault(key, []).append(group)
        elif cell["type"] == "DP16KD":
            blocks[(x, y, site)] = group
    if missing:
        sys.exit("placement_png: %d cells have no placement in %s; is it a routed netlist?" % (missing, args.routed))
    if not sites:
        sys.exit("placement_png: no placed slice in " + args.routed)

    width, height = COLUMNS * TILE, ROWS * TILE
    legend_rows = (len(GROUPS) + 3) // 4
    total = height + 26 + legend_rows * 16
    shapes = ['<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d" shape-rendering="crispEdges">'
              % (width, total),
              '<rect width="%d" height="%d" fill="white"/>' % (width, total),
              '<text x="4" y="13" font-family="sans-serif" font-size="12">%s</text>' % args.title,
              '<g transform="translate(0,18)">',
              '<rect x="0" y="0" width="%d" height="%d" fill="#f4f4f4"/>' % (width, height)]
    counts = {}
    for (x, y, index), members in sorted(sites.items()):
        group = max(sorted(set(members)), key=members.count)
        counts[group] = counts.get(group, 0) + len(members)
        shapes.append('<rect x="%d" y="%d" width="2" height="2" fill="%s"/>'
                      % (x * TILE + (index % 2) * 2, y * TILE + (index // 2) * 2, COLOURS[group]))
    for (x, y, site), group in sorted(blocks.items()):
        shapes.append('<rect x="%d" y="%d" width="%d" height="4" fill="%s" stroke="black" stroke-width="0.5"/>'
                      % (x * TILE, y * TILE, 2 * TILE, COLOURS[group]))
    shapes.append("</g>")

    # Legend
    for index, (key, label, colour) in enumerate(GROUPS):
        x = 4 + (index % 4) * (width // 4)
        y = height + 30 + (index // 4) * 16
        shapes.append('<rect x="%d" y="%d" width="10" height="10" fill="%s"/>' % (x, y - 9, colour))
        shapes.append('<text x="%d" y="%d" font-family="sans-serif" font-size="11">%s</text>' % (x + 14, y, label))
    shapes.append("</svg>")
    render("\n".join(shapes), args.png, None)
    summary = ", ".join("%s %d" % (key, counts[key]) for key, _, _ in GROUPS if key in counts)
    print("placement_png: %d slices and %d block RAMs drawn into %s (cells by group: %s)"
          % (len(sites), len(blocks), args.png, summary))


def render(svg_text, png, width):
    with tempfile.TemporaryDirectory() as folder:
        source = os.path.join(folder, "placement.svg")
        large = os.path.join(folder, "placement.png")
        with open(source, "w") as handle:
            handle.write(svg_text)
        scale = ["-w", str(width * 4)] if width else []
        subprocess.run(["rsvg-convert"] + scale + [source, "-o", large], check=True)

        # A fixed palette keeps a unit that has only a few cells in its own colour
        palette = os.path.join(folder, "palette.png")
        swatches = [colour for _, _, colour in GROUPS] + ["#ffffff", "#f4f4f4", "#c0c0c0", "#808080", "#404040",
                                                          "#000000"]
        subprocess.run(["convert"] + ["xc:" + colour for colour in swatches] + ["+append", palette], check=True)
        resize = ["-resize", f"{width}x"] if width else []
        subprocess.run(["convert", large] + resize + ["+dither", "-remap", palette, "-strip", png], check=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("svg", nargs="?", help="nextpnr --placed-svg (cells in one colour)")
    parser.add_argument("png")
    parser.add_argument("--routed", help="nextpnr --write of a routed run (cells coloured by unit)")
    parser.add_argument("--title", default="placement by unit")
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()
    if args.routed:
        routed_json(args)
    elif args.svg:
        placed_svg(args)
    else:
        parser.error("give a placed SVG or --routed")


if __name__ == "__main__":
    main()
