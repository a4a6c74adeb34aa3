# nextpnr-ecp5 --pre-route script: give every DCCA-driven clock a global line.
#
# nextpnr's global router takes the DCCA cells in its own cell order and
# gives each the lowest free global. Only globals 0 to 7 reach fabric inputs
# (EBR, multiplier and PLL clock pins); a clock that drives such a pin and
# finds 0 to 7 taken by earlier clocks is silently left to the general
# router. This script swaps whole DCCA cells (bel and every port) so that the
# clocks with fabric inputs come first in that order. Physically nothing
# moves: each clock keeps its DCCA site. It fails when the clocks cannot fit.
#
# The allocation itself is checked after the run by
# syn/node/check_globals.py, which reads the log.

CLOCK_PORTS = {
    ("TRELLIS_FF", "CLK"),
    ("TRELLIS_COMB", "WCK"),
    ("IOLOGIC", "CLK"),
    ("SIOLOGIC", "CLK"),
}


def items(mapping):
    """Iterate a nextpnr map in its own order as (key, value) pairs."""
    it = iter(mapping)
    while True:
        try:
            entry = next(it)
        except StopIteration:
            return
        yield entry.first, entry.second


def drives_fabric(net):
    for user in net.users:
        if (user.cell.type, user.port) not in CLOCK_PORTS:
            return True
    return False


def port_nets(cell):
    return {name: (port.net.name if port.net is not None else None)
            for name, port in items(cell.ports)}


def swap(a, b):
    """Exchange the bels and all port connections of two DCCA cells."""
    nets_a, nets_b = port_nets(a), port_nets(b)
    bel_a, bel_b = a.bel, b.bel
    for port in set(nets_a) | set(nets_b):
        if nets_a.get(port) is not None:
            ctx.disconnectPort(a.name, port)
        if nets_b.get(port) is not None:
            ctx.disconnectPort(b.name, port)
    for port in set(nets_a) | set(nets_b):
        if nets_b.get(port) is not None:
            ctx.connectPort(nets_b[port], a.name, port)
        if nets_a.get(port) is not None:
            ctx.connectPort(nets_a[port], b.name, port)
    ctx.unbindBel(bel_a)
    ctx.unbindBel(bel_b)
    ctx.bindBel(bel_a, b, STRENGTH_USER)
    ctx.bindBel(bel_b, a, STRENGTH_USER)


dccas = [cell for _, cell in items(ctx.cells) if cell.type == "DCCA"]
fabric = {}
for cell in dccas:
    net = cell.ports["CLKO"].net
    if net is None:
        raise RuntimeError("globals: DCCA %s drives nothing" % cell.name)
    fabric[cell.name] = drives_fabric(net)

n_fabric = sum(fabric.values())
print("globals: %d DCCA clocks, %d with fabric inputs" % (len(dccas), n_fabric))
if len(dccas) > 16 or n_fabric > 8:
    raise RuntimeError("globals: %d clocks (%d with fabric inputs) do not fit "
                       "16 globals of which 8 reach fabric" % (len(dccas), n_fabric))

# Move fabric clocks into the first n_fabric positions of the router's order.
late = [c for c in dccas[n_fabric:] if fabric[c.name]]
early = [c for c in dccas[:n_fabric] if not fabric[c.name]]
for a, b in zip(early, late):
    print("globals: swap %s <-> %s" % (a.name, b.name))
    swap(a, b)
    fabric[a.name], fabric[b.name] = True, False

for index, cell in enumerate(dccas):
    net = cell.ports["CLKO"].net
    print("globals: order %2d %-40s %-28s %s" % (
        index, cell.name, net.name, "fabric" if drives_fabric(net) else "clock pins only"))
    if (index < n_fabric) != drives_fabric(net):
        raise RuntimeError("globals: reordering failed at %s" % cell.name)
