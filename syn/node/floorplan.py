# Floorplan of the node, run by nextpnr-ecp5 before placement
#
# Without regions the placer draws every unit towards the digitizer and PHY
# pins on the left, and routing congests there while the right third of the
# die, which only the mesh pins use so far, stays empty. The device has EBR
# rows at Y 22, 46, 70 and 82 and multiplier rows at Y 10, 34 and 58, 52
# sites each across the full width. The regions split the die so that no
# unit can stay near the left pins: the digitizer ports and Ethernet take the
# left third, the beamformer the upper right (its 96 multipliers need the
# three multiplier rows from X 45 on) and the reorder buffers the lower right.

regions = [
    # prefix of the cell name, region, x0, y0, x1, y1 (inclusive)
    ("ethernet.g_port[2]", "ethernet_port2", 70, 75, 124, 94),
    ("ethernet", "ethernet", 1, 46, 45, 94),
    ("g_rgmii", "ethernet", 1, 46, 45, 94),
    ("beamformer", "beamformer", 45, 1, 124, 74),
    ("reorder", "reorder", 45, 60, 124, 94),
    ("scatter", "scatter", 30, 10, 60, 50),
    ("g_dig", "digitizer", 1, 1, 45, 45),
    ("control", "control", 30, 45, 60, 70),
]

constrained_types = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"}


def region_of(name):
    for prefix, region, *_ in regions:
        if name.startswith(prefix):
            return region
    return None


# Cells that the packer chains together (carry chains, wide multiplexers, LUT
# RAM) are left free: the placer could not legalise a chain inside a region,
# with or without the rest of the chain. Every other cell goes to the region
# of its unit, and the chains follow their neighbours.
parent = {}


def find(name):
    while parent.get(name, name) != name:
        parent[name] = parent.get(parent[name], parent[name])
        name = parent[name]
    return name


def join(first, second):
    first, second = find(first), find(second)
    if first != second:
        parent[first] = second


chain_ports = ("FCO", "OFX", "OFX0", "OFX1", "WDO", "WADO", "WCKO", "WREO")
for name, cell in ctx.cells:
    for port_name, port in cell.ports:
        if port.net is None or not port_name.startswith(chain_ports):
            continue
        if port.net.driver.cell is None or port.net.driver.cell.name != name:
            continue
        for user in port.net.users:
            join(name, user.cell.name)

group_size = {}
for name, cell in ctx.cells:
    root = find(name)
    group_size[root] = group_size.get(root, 0) + 1

made = set()
for prefix, region, x0, y0, x1, y1 in regions:
    if region not in made:
        ctx.createRectangularRegion(region, x0, y0, x1, y1)
        made.add(region)

count = {}
for name, cell in ctx.cells:
    if cell.type not in constrained_types or group_size[find(name)] > 1:
        continue
    region = region_of(name)
    if region is None:
        continue
    ctx.constrainCellToRegion(name, region)
    count[region] = count.get(region, 0) + 1

for region in sorted(count):
    print(f"floorplan: {count[region]} cells in {region}")
if set(count) != made:
    raise SystemExit(f"floorplan: regions without cells: {sorted(made - set(count))}")
