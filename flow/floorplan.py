# nextpnr pre-place script: fixed regions of the shell, and the core regions when CORE_REGIONS=1
import os
import re

# Instance paths. shell_port_io keeps its hierarchy through synthesis, so
# every cell of a port starts with its instance path.
PORT_INSTANCE = os.environ.get("SHELL_PORT_INSTANCE", "g_port[{n}].u_io")
HOST_INSTANCE = os.environ.get("SHELL_HOST_INSTANCE", "u_host")

# Out-of-context runs of one unit: every fabric cell belongs to this port
OOC_PORT = os.environ.get("SHELL_OOC_PORT")

# Regions in tile coordinates (x0, y0, x1, y1), inclusive. Each takes block
# RAM columns on the rows y = 22, 46, 70 and 82.
REGIONS = {
    "shell_left": (1, 2, 8, 93),
    "shell_right": (118, 2, 125, 93),
    "shell_top_right": (88, 1, 113, 23),
}
LEFT_PORTS = range(0, 4)
RIGHT_PORTS = range(4, 8)

# Core regions: units 2 to 4 of each side in its own half of the die, the
# switch's crossbar and address table across the middle. The halves span
# every block RAM row and include the shell strips, whose cells stay in their
# strips, so that each half keeps about a quarter of its LUTs free.
CORE_REGIONS = os.environ.get("CORE_REGIONS", "0") == "1"
CORE_INSTANCE = os.environ.get("CORE_PORT_INSTANCE", "g_port[{n}].u_port")
SWITCH_INSTANCE = "g_switch."
CORE_SPLIT = int(os.environ.get("CORE_SPLIT", "63"))
# CORE_GAP=n keeps the ports' units out of n columns on each side of the
# split, which only the switch's units may then use
CORE_GAP = int(os.environ.get("CORE_GAP", "0"))
CORE_REGION_AREAS = {
    "core_left": (1, 1, CORE_SPLIT - CORE_GAP, 94),
    "core_right": (CORE_SPLIT + 1 + CORE_GAP, 1, 125, 94),
    "core_middle": (48, 1, 79, 94),
}
CORE_FULL_LIMIT = 0.9

# Crossbar split: the input and output slices of the switch's crossbar, with
# the data multiplexers that synthesis names after them, are kept on their
# port's side and out of the middle band, where the table, the arbiters and
# the result queues stay. In the switch's unrouted runs the middle band held
# most of the overuse.
CROSSBAR_SPLIT = os.environ.get("CROSSBAR_SPLIT", "0") == "1"
CROSSBAR_CELL = re.compile(r"^g_switch\.u_fabric\.u_crossbar\.g_(in|out)\[(\d)\]\.")
CROSSBAR_AREAS = {
    "crossbar_left": (1, 1, 47, 94),
    "crossbar_right": (80, 1, 125, 94),
}

# Pads, DDR registers, PLL and clock buffers stay where the pins put them
FABRIC_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "TRELLIS_SLICE", "DP16KD", "CCU2C"}

# Cells that stay free. The transmit reset relays of each port carry
# tx_reset from the clock logic to the pins, so they must sit on the way. The
# host register file feeds every port in core_clk, and held in the corner it
# made the longest core paths of the design.
RELAY_CELLS = re.compile(r"\.tx_reset_relay_(first|second)(_TRELLIS_FF_Q.*)?$")
HOST_REGISTERS = HOST_INSTANCE + ".u_regs."

# Nets whose driver and users nextpnr packs into one slice or one chain
CLUSTER_DRIVER_PORTS = re.compile(r"^(FCO|OFX|WADO\d|WDO\d)$")


def map_items(container):
    # The map iterator of these bindings cannot be used in a comprehension
    found = []
    iterator = iter(container)
    while True:
        try:
            pair = next(iterator)
        except StopIteration:
            return found
        found.append((pair.first, pair.second))


def region_of_port(port):
    return "shell_left" if port in LEFT_PORTS else "shell_right"


def region_of_name(name):
    if RELAY_CELLS.search(name) or name.startswith(HOST_REGISTERS):
        return None
    if OOC_PORT is not None:
        return region_of_port(int(OOC_PORT))
    for port in list(LEFT_PORTS) + list(RIGHT_PORTS):
        if name.startswith(PORT_INSTANCE.format(n=port) + "."):
            return region_of_port(port)
    if name.startswith(HOST_INSTANCE + "."):
        return "shell_top_right"
    return None


def crossbar_region_of_name(name):
    found = CROSSBAR_CELL.match(name)
    if found is None:
        return None
    return "crossbar_left" if int(found.group(2)) in LEFT_PORTS else "crossbar_right"


def core_region_of_name(name):
    if CROSSBAR_SPLIT:
        return crossbar_region_of_name(name)
    if name.startswith(SWITCH_INSTANCE):
        return "core_middle"
    for port in list(LEFT_PORTS) + list(RIGHT_PORTS):
        if name.startswith(CORE_INSTANCE.format(n=port) + "."):
            return "core_left" if port in LEFT_PORTS else "core_right"
    return None


# Cells that nextpnr packs together
parent = {}


def find(name):
    root = name
    while parent.setdefault(root, root) != root:
        root = parent[root]
    while parent[name] != root:
        parent[name], name = root, parent[name]
    return root


def join(first, second):
    parent[find(first)] = find(second)


cells = {}
for name, cell in map_items(ctx.cells):
    if str(cell.type) in FABRIC_TYPES:
        cells[str(name)] = cell

for name, cell in cells.items():
    find(name)
    for port_name, port in map_items(cell.ports):
        net = port.net
        if net is None or net.driver.cell is None:
            continue
        driver = str(net.driver.cell.name)
        if driver not in cells:
            continue
        # A flop on DI takes the LUT output inside its own slice
        if str(cell.type) == "TRELLIS_FF" and str(port_name) == "DI":
            join(name, driver)
        elif CLUSTER_DRIVER_PORTS.match(str(net.driver.port)):
            join(name, driver)

# Each group goes to the one region that its members ask for. A group whose
# members ask for two regions is left free, because a packed slice or a carry
# chain cannot be split and no region can hold it. A shell region wins over a
# core region, so a core cell packed with a shell cell follows it into the strip.
wanted = {}
wanted_core = {}
for name in cells:
    region = region_of_name(name)
    if region is not None:
        wanted.setdefault(find(name), set()).add(region)
    if (CORE_REGIONS or CROSSBAR_SPLIT) and OOC_PORT is None:
        region = core_region_of_name(name)
        if region is not None:
            wanted_core.setdefault(find(name), set()).add(region)

for region, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

counts = {region: 0 for region in REGIONS}
pulled = {region: 0 for region in REGIONS}
split_cells = 0
core_members = {}
assigned = {}
for name in cells:
    root = find(name)
    regions = wanted.get(root, set())
    if not regions:
        core = wanted_core.get(root, set())
        if len(core) == 1:
            core_members.setdefault(next(iter(core)), []).append(name)
        split_cells += len(core) > 1
        continue
    if len(regions) != 1:
        split_cells += 1
        continue
    region = next(iter(regions))
    ctx.constrainCellToRegion(name, region)
    assigned[name] = region
    counts[region] += 1
    if region_of_name(name) is None:
        pulled[region] += 1

for region in REGIONS:
    print("floorplan: %d cells constrained to %s %s, %d of them packed with a shell cell"
          % (counts[region], region, REGIONS[region], pulled[region]))
print("floorplan: %d cells left free because their slice or chain spans two regions" % split_cells)

# An instance name that matches nothing would leave the shell unplaced, so stop
empty = [region for region in REGIONS if counts[region] == 0]
if OOC_PORT is not None:
    empty = [] if sum(counts.values()) else ["the out-of-context port"]
if empty:
    raise RuntimeError("floorplan: no cells found for %s; check the instance names at the top of the script"
                       % ", ".join(empty))


# Core regions
def bels_in(area):
    x0, y0, x1, y1 = area
    found = {}
    for bel in ctx.getBels():
        location = ctx.getBelLocation(bel)
        if x0 <= location.x <= x1 and y0 <= location.y <= y1:
            kind = str(ctx.getBelType(bel))
            found[kind] = found.get(kind, 0) + 1
    return found


if CROSSBAR_SPLIT and OOC_PORT is None:
    for region in sorted(CROSSBAR_AREAS):
        if not core_members.get(region):
            raise RuntimeError("floorplan: no cells found for %s; check the crossbar instance names" % region)
        ctx.createRectangularRegion(region, *CROSSBAR_AREAS[region])
        for name in core_members[region]:
            ctx.constrainCellToRegion(name, region)
            assigned[name] = region
        print("floorplan: %d crossbar cells constrained to %s %s"
              % (len(core_members[region]), region, CROSSBAR_AREAS[region]))
elif CORE_REGIONS and OOC_PORT is None:
    for side in ("core_left", "core_right"):
        if not core_members.get(side):
            raise RuntimeError("floorplan: no cells found for %s; check CORE_PORT_INSTANCE" % side)

    # Everything that must fit in a core region, shell strips included
    shell_inside = {"core_left": ["shell_left"], "core_right": ["shell_right", "shell_top_right"], "core_middle": []}
    for region in sorted(core_members):
        area = CORE_REGION_AREAS[region]
        ctx.createRectangularRegion(region, *area)
        for name in core_members[region]:
            ctx.constrainCellToRegion(name, region)
            assigned[name] = region
        inside = [name for name in cells if assigned.get(name) in [region] + shell_inside[region]]
        capacity = bels_in(area)
        # with a block RAM plan the block RAMs get regions of their own below
        kinds = ("TRELLIS_COMB", "DP16KD") if os.environ.get("BRAM_PLAN", "none") == "none" else ("TRELLIS_COMB",)
        for kind in kinds:
            used = sum(1 for name in inside if str(cells[name].type) == kind)
            share = used / float(capacity.get(kind, 1))
            print("floorplan: %s %s holds %d of %d %s (%.0f%%)"
                  % (region, area, used, capacity.get(kind, 0), kind, 100 * share))
            if share > CORE_FULL_LIMIT:
                raise RuntimeError("floorplan: %s is %.0f%% full of %s, over the %.0f%% that leaves the placer room"
                                   % (region, 100 * share, kind, 100 * CORE_FULL_LIMIT))
    if "core_middle" not in core_members:
        print("floorplan: core_middle not created, no cell under %s" % SWITCH_INSTANCE)


# Block RAM plan. Without it the placers put the block RAMs wherever a site
# is free: in the switch's placed runs the address table's 24 block RAMs lay
# along the whole row y = 22 and one port's 18 along two rows from x = 6 to
# x = 73, with 88% of the sites in use. Every lookup then crosses the die,
# and the block RAM rows in the middle, where the crossbar sits, took the
# worst of the overuse. BRAM_PLAN=side keeps each port's block RAMs on its
# side of the die and the switch's (table and result queues) in a middle
# band; BRAM_PLAN=row gives each port in addition one block RAM row of its
# side. The shell's receive FIFOs stay in their strips.
BRAM_PLAN = os.environ.get("BRAM_PLAN", "none")
BRAM_MIDDLE = (52, 74)
BRAM_ROWS = {1: 22, 5: 22, 0: 46, 4: 46, 3: 70, 6: 70, 2: 82, 7: 82}
SWITCH_BRAM = re.compile(r"^g_switch\.")
PORT_BRAM = re.compile(r"^g_port\[(\d)\]\.")

if BRAM_PLAN not in ("none", "side", "row"):
    raise RuntimeError("floorplan: BRAM_PLAN must be none, side or row, not %s" % BRAM_PLAN)
if BRAM_PLAN != "none" and OOC_PORT is None:
    bram_areas = {"bram_middle": (BRAM_MIDDLE[0], 1, BRAM_MIDDLE[1], 94)}
    wanted_bram = {}
    for name, cell in cells.items():
        # a core region's block RAMs are narrowed to the plan's own region
        if str(cell.type) != "DP16KD" or assigned.get(name) in REGIONS:
            continue
        if SWITCH_BRAM.match(name):
            wanted_bram[name] = "bram_middle"
            continue
        found = PORT_BRAM.match(name)
        if found is None:
            continue
        port = int(found.group(1))
        left = port in LEFT_PORTS
        x0, x1 = (1, BRAM_MIDDLE[0] - 1) if left else (BRAM_MIDDLE[1] + 1, 125)
        if BRAM_PLAN == "row":
            region = "bram_port%d" % port
            bram_areas[region] = (x0, BRAM_ROWS[port], x1, BRAM_ROWS[port])
        else:
            region = "bram_left" if left else "bram_right"
            bram_areas[region] = (x0, 1, x1, 94)
        wanted_bram[name] = region
    sites = {}
    for bel in ctx.getBels():
        if str(ctx.getBelType(bel)) != "DP16KD":
            continue
        location = ctx.getBelLocation(bel)
        for region, (x0, y0, x1, y1) in bram_areas.items():
            if x0 <= location.x <= x1 and y0 <= location.y <= y1:
                sites[region] = sites.get(region, 0) + 1
    for region in sorted(bram_areas):
        members = [name for name, wanted_region in wanted_bram.items() if wanted_region == region]
        if not members:
            raise RuntimeError("floorplan: no block RAM found for %s" % region)
        # the shell's FIFOs in the strips may take up to three sites of a side region
        x0, y0, x1, y1 = bram_areas[region]
        if len(members) > sites.get(region, 0):
            raise RuntimeError("floorplan: %s %s has %d block RAM sites for %d block RAMs"
                               % (region, bram_areas[region], sites.get(region, 0), len(members)))
        ctx.createRectangularRegion(region, x0, y0, x1, y1)
        for name in members:
            ctx.constrainCellToRegion(name, region)
            assigned[name] = region
        print("floorplan: %d block RAMs constrained to %s %s, %d sites there"
              % (len(members), region, bram_areas[region], sites.get(region, 0)))
