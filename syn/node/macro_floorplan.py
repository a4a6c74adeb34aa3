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
# 72p / 32 to (72p + 71) / 32.
#
# The 24 product bits that each multiplier drives go only to a fabric stage
# register of the lane (bf_lane.sv). The placer put that register wherever
# the adds after it pulled it: in grade 7 seed 2 of d3d3670 one stage flop sat
# 49 columns from its multiplier, and that route (7.96 ns) missed bf_clk.
# Every flop driven by a multiplier output is therefore put on a fixed site:
# the 24 flops of a multiplier fill the three free logic tiles nearest to it,
# the rows beside the multiplier row first, at most STAGE_REACH tiles away
# (the flops of a multiplier share clock, reset and enable, so a full tile is
# legal). A region constraint was tried first, and the static placer's
# legaliser failed with it. Everything else is left to the placer.
import re

LANES = 24
PAIRS = 11
LANE_ROWS = (34, 58)
PAIR_ROWS = {p: (46 if p <= 5 else 70) for p in range(PAIRS)}
MULTIPLIERS = ("rr", "ii", "ri", "ir")
MULTIPLIER_OUTPUTS = 36
PRODUCT_BITS = 24
FLOPS_PER_TILE = 8
STAGE_REACH = 3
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


def users(net):
    it = iter(net.users)
    while True:
        try:
            yield next(it)
        except StopIteration:
            return


def stage_flops(mult):
    """The flops whose data input a multiplier output drives."""
    flops = []
    for bit in range(MULTIPLIER_OUTPUTS):
        port = mult.ports["P%d" % bit]
        if port.net is None:
            continue
        for user in users(port.net):
            if user.cell.type != "TRELLIS_FF":
                raise RuntimeError("macro_floorplan: %s.P%d drives %s, not a flop"
                                   % (mult.name, bit, user.cell.name))
            flops.append(user.cell.name)
    return flops


def free_flop_tiles():
    """Logic tiles whose eight flop sites are all free, by location."""
    tiles = {}
    for bel in ctx.getBels():
        if ctx.getBelType(bel) != "TRELLIS_FF":
            continue
        loc = ctx.getBelLocation(bel)
        tiles.setdefault((loc.x, loc.y), []).append((loc.z, bel))
    return {xy: [bel for _, bel in sorted(bels)] for xy, bels in tiles.items()
            if len(bels) == FLOPS_PER_TILE and all(ctx.checkBelAvail(bel) for _, bel in bels)}


flop_tiles = free_flop_tiles()
constrained = 0
for lane in range(LANES):
    for kind in MULTIPLIERS:
        name = "beamformer.lane_gen[%d].lane.multiplier_%s.multiplier" % (lane, kind)
        mult = cell(name)
        loc = ctx.getBelLocation(mult.bel)
        flops = stage_flops(mult)
        if len(flops) != PRODUCT_BITS:
            raise RuntimeError("macro_floorplan: %s drives %d flops, expected %d"
                               % (name, len(flops), PRODUCT_BITS))
        # the nearest whole free tiles, the rows beside the multiplier first
        near = sorted(flop_tiles, key=lambda xy: (abs(xy[0] - loc.x) + abs(xy[1] - loc.y),
                                                  abs(xy[1] - loc.y), xy))
        chosen = near[:PRODUCT_BITS // FLOPS_PER_TILE]
        reach = max(abs(x - loc.x) + abs(y - loc.y) for x, y in chosen)
        if reach > STAGE_REACH:
            raise RuntimeError("macro_floorplan: no free tiles within %d of %s" % (STAGE_REACH, name))
        bels = [bel for xy in chosen for bel in flop_tiles.pop(xy)]
        for flop, bel in zip(flops, bels):
            ctx.bindBel(bel, cell(flop), STRENGTH_USER)
            constrained += 1
        for bel in bels:
            if not ctx.isBelLocationValid(bel, False):
                raise RuntimeError("macro_floorplan: stage flops of %s are not legal at %s"
                                   % (name, ctx.getBelName(bel)))

print("macro_floorplan: %d multipliers and weight EBRs on fixed sites" % bound)
print("macro_floorplan: %d multiplier stage flops on fixed sites within %d tiles of their multiplier"
      % (constrained, STAGE_REACH))
