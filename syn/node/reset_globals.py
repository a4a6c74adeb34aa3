# nextpnr-ecp5 --pre-pack script: carry the two largest resets on global lines.
#
# link_rst and bf_rst reach about 9,200 and 2,200 flop LSR pins across the
# die. Left to the general router they take several thousand arcs, and every
# logic tile can take its LSR only from a handful of local wires. Here a DCCA
# is inserted on each and only the flop LSR pins move to its output, so the
# global router delivers the reset; logic inputs that read the reset stay on
# the original net. Globals 4 to 7 reach the LSR mux of a logic tile directly,
# and syn/node/globals.py puts these buffers there.

RESET_NETS = ["link_rst", "bf_rst"]


def iterate(container):
    it = iter(container)
    while True:
        try:
            yield next(it)
        except StopIteration:
            return


for name in RESET_NETS:
    if name not in ctx.nets:
        raise RuntimeError("reset_globals: no net %s in the netlist" % name)
    net = ctx.nets[name]
    loads = [(user.cell.name, user.port) for user in iterate(net.users)]
    moved = [(cell, port) for cell, port in loads
             if port == "LSR" and ctx.cells[cell].type == "TRELLIS_FF"]
    if not moved:
        raise RuntimeError("reset_globals: net %s drives no flop LSR pin" % name)

    buffer_name = "reset_buffer_" + name
    global_name = name + "_global"
    ctx.createNet(global_name)
    buffer = ctx.createCell(buffer_name, "DCCA")
    buffer.addInput("CLKI")
    buffer.addInput("CE")
    buffer.addOutput("CLKO")
    ctx.connectPort(name, buffer_name, "CLKI")
    ctx.connectPort("$PACKER_VCC_NET", buffer_name, "CE")
    ctx.connectPort(global_name, buffer_name, "CLKO")
    for cell, port in moved:
        ctx.disconnectPort(cell, port)
        ctx.connectPort(global_name, cell, port)
    print("reset_globals: %s, %d of %d loads moved to %s" % (name, len(moved), len(loads), global_name))
