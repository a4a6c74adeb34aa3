# nextpnr-ecp5 --pre-place script: fixed sites for the beamformer's
# multipliers and weight memories.
#
# Left to the placer, the four multipliers of a lane land in different
# multiplier rows and the weight EBRs far from the lanes they feed: in a
# placement of the whole node the weight buses averaged 66 tiles of half
# perimeter each, and the lanes' own nets 16. This script puts each lane's
# four multipliers on neighbouring sites and each weight column pair next to
# the lanes that read it:
#
# * lanes 0 to 11 on multiplier row 34, left to right, and lanes 12 to 23 on
#   row 58, right to left, so lanes 11 and 12 sit at the same end;
# * weight pairs 0 to 5 on EBR row 46 and pairs 6 to 10 on EBR row 70, each
#   on the five free sites nearest the middle of its lanes.
#
# Pair p holds row bits 72p to 72p + 71, which are the weights of lanes
# 72p / 32 to (72p + 71) / 32. Everything else is left to the placer.
import re

LANES = 24
PAIRS = 11
LANE_ROWS = (34, 58)
PAIR_ROWS = {p: (46 if p <= 5 else 70) for p in range(PAIRS)}
MULTIPLIERS = ("rr", "ii", "ri", "ir")
EBRS = ("a_low", "a_high", "shared", "b_low", "b_high")


def sites(bel_type):
    rows = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) != bel_type:
            continue
        loc = ctx.getBelLocation(bel)
        rows.setdefault(loc.y, []).append((loc.x, loc.z, bel))
    for row in rows.values():
        row.sort()
    return rows


def cell(name):
    try:
        return ctx.cells[name]
    except KeyError:
        raise RuntimeError("macro_floorplan: no cell %s" % name)


mult_rows = sites("MULT18X18D")
ebr_rows = sites("DP16KD")
lanes_per_row = LANES // len(LANE_ROWS)
lane_x = {}
bound = 0

for lane in range(LANES):
    row_index = lane // lanes_per_row
    row = LANE_ROWS[row_index]
    slot = lane % lanes_per_row
    if row_index % 2 == 1:
        slot = lanes_per_row - 1 - slot
    row_sites = mult_rows[row]
    first = slot * len(row_sites) // lanes_per_row
    xs = []
    for i, kind in enumerate(MULTIPLIERS):
        x, _, bel = row_sites[first + i]
        name = "beamformer.lane_gen[%d].lane.multiplier_%s.multiplier" % (lane, kind)
        ctx.bindBel(bel, cell(name), STRENGTH_USER)
        xs.append(x)
        bound += 1
    lane_x[lane] = sum(xs) / len(xs)

taken = set()
for pair in range(PAIRS):
    first_lane = 72 * pair // 32
    last_lane = min((72 * pair + 71) // 32, LANES - 1)
    target = sum(lane_x[k] for k in range(first_lane, last_lane + 1)) / (last_lane - first_lane + 1)
    row = PAIR_ROWS[pair]
    free = [(abs(x - target), x, bel) for x, _, bel in ebr_rows[row] if bel not in taken]
    free.sort()
    chosen = sorted(free[:len(EBRS)], key=lambda item: item[1])
    if len(chosen) < len(EBRS):
        raise RuntimeError("macro_floorplan: EBR row %d is full" % row)
    for kind, (_, _, bel) in zip(EBRS, chosen):
        name = "beamformer.weight_memory.pair_gen[%d].ebr_%s.ram" % (pair, kind)
        ctx.bindBel(bel, cell(name), STRENGTH_USER)
        taken.add(bel)
        bound += 1

print("macro_floorplan: %d multipliers and weight EBRs on fixed sites" % bound)
