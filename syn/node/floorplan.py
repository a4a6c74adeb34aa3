# Floorplan of the node, run by nextpnr-ecp5 before placement
#
# Without regions the placer draws every unit towards the digitizer and PHY
# pins on the left and routing congests there while the right half, which
# only the mesh pins use so far, stays empty. The device has EBR rows at
# Y 22, 46, 70 and 82 and multiplier rows at Y 10, 34 and 58, 52 sites each
# across the full width. The beamformer takes the multiplier rows 34 and 58
# with the EBR row between them (55 of its EBRs need three more from row 70),
# the reorder buffers row 22 above it, and scatter and Ethernet row 82.

regions = [
    # prefix of the cell name, region, x0, y0, x1, y1 (inclusive)
    ("ethernet", "lower", 1, 76, 124, 94),
    ("scatter", "lower", 1, 76, 124, 94),
    ("beamformer", "beamformer", 1, 30, 124, 72),
    ("reorder", "reorder", 1, 15, 124, 28),
]

# Only the block RAMs and multipliers are placed by region. Logic cells sit in
# clusters (carry chains, flip-flops packed with their LUTs) that can span
# units, and a cluster with members in two regions has no legal place; the
# logic follows its RAMs and multipliers well enough.
constrained_types = {"DP16KD", "MULT18X18D"}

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
if set(count) != made:
    raise SystemExit(f"floorplan: regions without cells: {sorted(made - set(count))}")
