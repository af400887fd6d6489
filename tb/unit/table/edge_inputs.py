# nextpnr pre-place script: the wrapper's lookup registers of ports 0 to 3 on the left edge, 4 to 7 on the right
import re

# the shell strips of the floorplan, in tile coordinates (x0, y0, x1, y1)
EDGES = {"edge_left": (1, 2, 8, 93), "edge_right": (118, 2, 125, 93)}
LOOKUP_NET = re.compile(r"^(?:table_unit\.)?lookup_(valid|class|da)\[(\d+)\]$")


def map_items(container):
    # The map iterator of these bindings cannot be used in a comprehension
    found = []
    iterator = iter(container)
    while True:
        try:
            pair = next(iterator)
        except StopIteration:
            return found
        found.append(pair)


for region, (x0, y0, x1, y1) in EDGES.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

placed = {region: 0 for region in EDGES}
for name, cell in map_items(ctx.cells):
    if str(cell.type) != "TRELLIS_FF":
        continue
    for port_name, port in map_items(cell.ports):
        if str(port_name) != "Q" or port.net is None:
            continue
        found = LOOKUP_NET.match(str(port.net.name))
        if found is None:
            continue
        bit = int(found.group(2))
        port_number = bit // 48 if found.group(1) == "da" else bit
        region = "edge_left" if port_number < 4 else "edge_right"
        ctx.constrainCellToRegion(str(name), region)
        placed[region] += 1

# 8 valid, 8 class and 384 address flops
print("edge_inputs: %d lookup registers on the left edge, %d on the right"
      % (placed["edge_left"], placed["edge_right"]))
if placed["edge_left"] != 200 or placed["edge_right"] != 200:
    raise RuntimeError("edge_inputs: expected 200 lookup registers on each edge")
