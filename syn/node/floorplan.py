# Floorplan of the node, run by nextpnr-ecp5 before placement
#
# Without regions the placer draws every unit towards the digitizer and PHY
# pins on the left and routing congests there while the right half, which
# only the mesh pins use so far, stays empty. Each unit gets a region; the
# beamformer and the reorder buffers take the right half, where the EBR rows
# (Y 22, 46, 70, 82) and multiplier rows (Y 10, 34, 58) run the full width.

regions = [
    # prefix of the cell name, region, x0, y0, x1, y1 (inclusive)
    ("ethernet.g_port[2]", "ethernet_port2", 70, 60, 124, 94),
    ("ethernet", "ethernet", 1, 50, 75, 94),
    ("g_rgmii", "ethernet", 1, 50, 75, 94),
    ("beamformer", "beamformer", 45, 25, 124, 80),
    ("reorder", "reorder", 45, 3, 124, 50),
    ("scatter", "scatter", 15, 3, 60, 45),
    ("g_dig", "digitizer", 1, 3, 40, 50),
    ("control", "control", 20, 35, 70, 70),
]

constrained_types = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"}

made = set()
for prefix, region, x0, y0, x1, y1 in regions:
    if region not in made:
        ctx.createRectangularRegion(region, x0, y0, x1, y1)
        made.add(region)

count = {}
for name, cell in ctx.cells:
    if cell.type not in constrained_types:
        continue
    for prefix, region, *_ in regions:
        if name.startswith(prefix):
            ctx.constrainCellToRegion(name, region)
            count[region] = count.get(region, 0) + 1
            break

for region in sorted(count):
    print(f"floorplan: {count[region]} cells in {region}")
if len(count) != len(made):
    raise SystemExit(f"floorplan: regions without cells: {sorted(made - set(count))}")
