# nextpnr-ecp5 --pre-route script: give every DCCA-driven net a global line.
#
# nextpnr's global router takes the DCCA cells in its own cell order and
# gives each the lowest free global. Only globals 0 to 7 reach fabric inputs
# (EBR, multiplier and PLL clock pins); a clock that drives such a pin and
# finds 0 to 7 taken by earlier clocks is silently left to the general
# router. The resets that syn/node/reset_globals.py puts on DCCAs also count
# as fabric nets, and of 0 to 7 only 4 to 7 reach a logic tile's LSR mux
# without general routing. This script swaps whole DCCA cells (bel and every
# port) so that the order is clocks with fabric inputs, then resets, then
# the rest. Physically nothing moves: each net keeps its DCCA site. It fails
# when the nets cannot fit.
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


def net_kind(net):
    ports = []
    it = iter(net.users)
    while True:
        try:
            user = next(it)
        except StopIteration:
            break
        ports.append((user.cell.type, user.port))
    if ports and all(port == ("TRELLIS_FF", "LSR") for port in ports):
        return "reset"
    if any(port not in CLOCK_PORTS for port in ports):
        return "fabric"
    return "clock pins only"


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
kind = {}
for cell in dccas:
    net = cell.ports["CLKO"].net
    if net is None:
        raise RuntimeError("globals: DCCA %s drives nothing" % cell.name)
    kind[cell.name] = net_kind(net)

# Router order wanted: clocks with fabric inputs, then resets, then the rest.
rank = {"fabric": 0, "reset": 1, "clock pins only": 2}
n_fabric = sum(1 for k in kind.values() if k == "fabric")
n_reset = sum(1 for k in kind.values() if k == "reset")
print("globals: %d DCCA nets, %d clocks with fabric inputs, %d resets" % (len(dccas), n_fabric, n_reset))
if len(dccas) > 16 or n_fabric + n_reset > 8:
    raise RuntimeError("globals: %d nets (%d with fabric inputs, %d resets) do not fit "
                       "16 globals of which 8 reach fabric" % (len(dccas), n_fabric, n_reset))

# Selection sort by swapping whole cells; a cell keeps its position in the
# router's order and takes the other cell's site and nets.
for position in range(len(dccas)):
    best = min(range(position, len(dccas)), key=lambda i: (rank[kind[dccas[i].name]], i))
    if best != position:
        a, b = dccas[position], dccas[best]
        print("globals: swap %s <-> %s" % (a.name, b.name))
        swap(a, b)
        kind[a.name], kind[b.name] = kind[b.name], kind[a.name]

for index, cell in enumerate(dccas):
    net = cell.ports["CLKO"].net
    print("globals: order %2d %-40s %-28s %s" % (index, cell.name, net.name, net_kind(net)))
    if rank[net_kind(net)] != rank[kind[cell.name]]:
        raise RuntimeError("globals: reordering failed at %s" % cell.name)
    if net_kind(net) == "reset" and not 4 <= index <= 7:
        raise RuntimeError("globals: reset %s at position %d, outside globals 4 to 7" % (net.name, index))
    if net_kind(net) == "fabric" and index >= 8:
        raise RuntimeError("globals: clock %s with fabric inputs at position %d" % (net.name, index))
