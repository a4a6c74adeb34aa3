I/O timing budgets
==================

Every external interface of the node is timed here from its pins to the
first capture cell, or from the last launch cell to the pins. nextpnr times
only register paths inside the device, so none of these budgets is checked by
place and route, and each is derived below instead.

Each figure carries its source:

* *routed*: the nextpnr SDF of a routed run, written with
  ``nextpnr-ecp5 --85k --package CABGA381 --speed N --json RUN/node_routed.json
  --no-pack --no-place --no-route --sdf RUN/node.sdf`` as ``make paths`` does;
* *device*: the Trellis timing database of the speed grade, the same cell
  figures that nextpnr uses (I/O buffers, IDDRX1F, IDDRX2F and ODDRX1F), and
  the package data for balls and banks;
* *standard*: a published specification, cited by title and section;
* *design*: fixed by the RTL or the specification (PLL settings, dividers,
  windows);
* *assumed*: a figure that no file on this machine gives. Each one is in the
  table of assumed figures below, and the budget must be rechecked when a
  better figure is known.

Sampling points and margins computed from these are marked *derived*.

The routed figures come from ``scripts/io_budget.py``, which traces every I/O
cell's clock back through the clock buffers to its pad or PLL output in the
SDF, reads the data connections of each pin, adds the device figures and
writes the tables at the end of this document. The runs are the release
1.3 runs of 04ea4b3 that meet every clock: grade 8 seeds 2, 4 and 5 and
grade 7 seeds 1, 2 and 4 (``runs/release.md``, ``runs/io_budget.md``), with
the DELAYF of the receive trim routed. The margins are the same as on the
release 1.2 runs of 0dc60d3. To redo the tables on other runs:

.. code-block:: sh

   python3 scripts/io_budget.py build/release --update doc/io_timing.rst

The script exits with 1 when a budget has a negative margin, and with 2 when a
file, a path or a section of the SDF is missing. For RGMII receive it judges
the image setting with the PHY receive delay on (the mode of port 0), the
centred setting of both PHY modes, and that both modes have a setting for
every network delay from 0 to 3 ns. ``--setting TAP PAIRING`` judges another
setting in place of the image's.

What the routed model contains
------------------------------

nextpnr gives the connections of the I/O and clock cells fixed delays, so the
routed figures are the same on every seed of both grades:

==========================================  ==========  ========
Connection                                  Delay, ns   Source
==========================================  ==========  ========
pad to a clock buffer (DCCA, ECLKSYNCB)     0.25        routed
PLL output to a clock buffer                0.15        routed
ECLKSYNCB to the bank's edge clock buffer   0.10        routed
pad to its I/O logic cell                   0.05        routed
DELAYF output to IDDRX2F                    0.10        routed
DELAYF output to IDDRX1F (RGMII)            0.10        taken from the
                                                        line above
I/O logic cell to its pad                   0.10        routed
primary clock line, DCCA to any clock pin   0           routed
==========================================  ==========  ========

The last row matters most. The primary clock network spans the die, and its
real delay from the DCCA to an I/O cell is certainly not zero, but neither
nextpnr nor the Trellis database has a figure for it. The delays of the pad
buffers themselves (pad to PADDI, PADDO to pad) are missing from the SDF too
and are taken from the device data instead.
Only the PPS input, which reaches a fabric flop through general routing,
changes from seed to seed.

Assumed figures
---------------

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Figure
     - Value
     - Basis
   * - Primary clock network, pad buffer to an I/O cell, beyond the routed
       0.25 ns
     - 1.0 to 1.5 ns
     - nextpnr's packer has fixed DELAYG settings for inputs clocked from a
       primary clock (``SCLK_CENTERED`` 39, ``SCLK_ALIGNED`` 50 and
       ``SCLK_ZEROHOLD`` 59 taps, 1.0 to 1.5 ns at 25 ps), which delay the
       data to make up for this network.
   * - RXC against RXD and RX_CTL on the board
     - 0.10 ns
     - matched traces
   * - Two primary lines of PLL1 into one bank (TXC against data)
     - 0.15 ns
     - same source, same kind of line
   * - PLL1 CLKOS against CLKOP, static phase error and jitter
     - 0.15 ns
     -
   * - Half period lost through ODDRX1F and the output buffer
     - 0.10 ns
     -
   * - DELAYF and DELAYG step
     - 25 ps
     - as in the specification, 128 taps
   * - DELAYF delay at tap 0
     - 0.30 to 0.50 ns
     - neither the Trellis timing database nor the routed SDF has a DELAYF
       arc, so the figure is assumed; the simulation model uses 0.40 ns
   * - RXC behind the data at a PHY with its receive delay on
     - 2.0 ns (1.5 to 2.5 ns)
     - the budget itself uses the standard's TsetupR and TholdR
   * - LVDS data jitter against its forwarded clock, peak to peak
     - 0.10 ns
     -
   * - LVDS clock jitter: digitizer forwarded clock, mesh ``link_eclk``
       against the peer's
     - 0.05, 0.10 ns
     - the mesh receiver samples with its own PLL0
   * - LVDS duty cycle distortion and intersymbol interference
     - 0.05 ns
     -
   * - Eye centre error of a scan in steps of two taps
     - 0.05 ns each side
     -
   * - Digitizer lane skew at the pins
     - 0.3 UI
     - as in the interface document
   * - Mesh pair skew at the pins, drift of a link between scans
     - 0.1 ns, 0.3 ns
     - the station testbench uses 0.2 UI and 150 ps

RGMII receive
-------------

Each PHY's RXC enters a PCLK pin (H2, G2, L19) and reaches the IDDRX1F of
RX_CTL and RXD[3:0] through a DCCA and a primary clock line. The data goes
from its pad through a DELAYF into the IDDRX1F. The IDDRX1F samples at the
moment the clock edge reaches it, so the sampling point after the RXC edge
at the node's pins is the clock path less the data path, and the DELAYF
moves it earlier by its own delay at tap 0 and 25 ps a tap. Pairing 1 takes
the rising-edge data from the falling edge before it (Node specification,
section RGMII receive delay trim), which moves the usable window a high
time earlier. Figures are in ns.

==================================  ===========  ===========  ======================
Figure                              Grade 8      Grade 7      Source
==================================  ===========  ===========  ======================
TskewT, data to RXC at a PHY        ±0.5         ±0.5         standard [#rgmii]_,
                                                              without delay
Duty_G                              45 to 55 %   45 to 55 %   standard [#rgmii]_
TsetupR, TholdR (PHY delay on)      1.0, 1.0     1.0, 1.0     standard [#rgmii]_
LVCMOS25 pad to PADDI               0.83 - 0.88  0.86 - 0.94  device
IDDRX1F setup, hold                 0.31, 0.20   0.35, 0.22   device
RXC pad to IDDRX1F                  0.25         0.25         routed, every port
RXD and RX_CTL pad to IDDRX1F       0.15         0.15         routed, DELAYF
                                                              connection added
DELAYF at tap 0                     0.30 - 0.50  0.30 - 0.50  assumed
Primary clock network               1.0 - 1.5    1.0 - 1.5    assumed
==================================  ===========  ===========  ======================

.. [#rgmii] Reduced Gigabit Media Independent Interface (RGMII), version 2.0,
   section 3.3, timing specifics.

Without any data delay the earliest sampling point on grade 8 comes with
the fast clock buffer, the shortest network delay and the slow data buffer,
less the board skew:

  0.83 + 0.25 + 1.0 - 0.88 - 0.15 - 0.10 = 0.95 ns (*derived*),

and the latest is 0.88 + 0.25 + 1.5 - 0.83 - 0.15 + 0.10 = 1.75 ns. The
data must be valid at the sampling point, less the DELAYF delay, within a
window that depends on the PHY mode and the pairing:

==================  ==============  =====================================
PHY receive delay   Pairing         Window after the RXC edge at the pins
==================  ==============  =====================================
on                  0               -1.0 to 1.0 (TsetupR, TholdR)
on                  1               -4.6 to -3.4
off                 0               0.5 to 3.1 (TskewT, shortest half
                                    period of 3.6)
off                 1               -3.1 to -0.5
==================  ==============  =====================================

With the PHY's receive delay on, the image setting of tap 36 and pairing 0
delays the data by 1.20 to 1.40 ns, which puts the sampling point at -0.45
to 0.55 ns on grade 8. The setup margin is -0.45 + 1.0 - 0.31 = 0.25 ns and
the hold margin 1.0 - 0.55 - 0.20 = 0.25 ns. Grade 7 keeps 0.16 and
0.20 ns, and its own centre is one tap lower. The image setting keeps both
margins for a network delay from 0.76 to 1.75 ns on grade 8 and 0.84 to
1.70 ns on grade 7, and a setting of its own does so for any network delay
from 0 to 3 ns in either mode. Typical settings, each with both margins on
grade 8 (*derived*):

================  ===================  ===================
Network delay     PHY delay on         PHY delay off
================  ===================  ===================
0                 tap 0, 0.14 / 0.85   tap 58, pairing 1,
                                       0.80 / 0.80
0.5               tap 6, 0.50 / 0.50   tap 78, pairing 1
1.0 to 1.5        tap 36, 0.25 / 0.25  tap 108, pairing 1,
                  (image)              0.55 / 0.55
2.0               tap 66, 0.49 / 0.50  tap 0, 0.65 / 0.95
3.0               tap 106, 0.49 / 0.50 tap 34, 0.80 / 0.80
================  ===================  ===================

The figures for a single network delay are wider than those for the assumed
range, because the range itself takes 0.5 ns of the window. Two limits show.
With the PHY delay on and no network delay at all, tap 0 is the best the
DELAYF can do, and its own delay leaves only 0.14 ns of setup (0.07 ns on
grade 7). With the PHY delay off a data delay can repair a hold shortfall
only with pairing 0, and a network delay below about 0.8 ns needs pairing 1
with a tap of 58 or more (review R36). This is why the board fixes port 0's
PHY in the delay-on mode, where the image default holds for the assumed
network delay, and the host's scan then centres the setting.

The network delay itself is not known. nextpnr gives the primary clock
line none, and the figure must be confirmed from the vendor's timing
analysis of the PCLK to I/O path or by the scan on the board. The DELAYF's
own delay at tap 0 is assumed as well. The release 1.0 and 1.1 runs have no
DELAYF on these inputs, so the script adds the 0.10 ns that nextpnr gives a
DELAYF output on the LVDS lanes, until the routed runs of release 1.2 replace
the figures.

RGMII transmit
--------------

TXD and TX_CTL leave ODDRX1F cells on ``eth_tx_clk`` (PLL1 CLKOP), and TXC
leaves an ODDRX1F that drives 1 then 0 on ``eth_txc_clk`` (PLL1 CLKOS). CLKOS
runs 1.5 VCO cycles, 2.0 ns, behind CLKOP (*design*), so each TXC edge falls
2.0 ns after the data changes, and the node meets the transmitter figures of
the delayed-clock mode at its own pins. The PHY's transmit delay must
therefore be off as well, or the clock would be shifted a second time.

Both clocks come from one PLL over primary lines into the same bank, so the
network delay that upsets the receive budget cancels here except for the
mismatch of the two lines. The ODDRX1F clock to output and the output buffer
are the same cell types on both paths and cancel as well, except for the
buffer's spread (0.03 ns on grade 8, below 0.01 ns on grade 7, *device*).

==========================================  ============  ==========
Figure                                      Value         Source
==========================================  ============  ==========
TsetupT, TholdT                             1.2, 1.2 ns   standard [#rgmii]_
PLL1 CLKOS behind CLKOP                     2.0 ns        design
PLL1 to the ODDRX1F of TXC, of the data     0.15, 0.15    routed
TXC against data at the pins, routed        0.00          routed
Line mismatch, PLL error, duty loss         0.15, 0.15,   assumed
                                            0.10 ns
TXC edge after the data change, grade 8     1.67 to 2.33  derived
Setup margin, grade 8 and 7                 0.47, 0.50    derived
Hold margin, grade 8 and 7                  0.37, 0.40    derived
==========================================  ============  ==========

Board skew between TXC and the data is covered by the 0.2 ns between the
transmitter and receiver figures of the standard.

Digitizer ports and mesh links
------------------------------

Each lane runs at 600 Mb/s, a unit interval (UI) of 1.667 ns, through a
DELAYF into an IDDRX2F on a 300 MHz edge clock. A digitizer port takes its
edge clock from its forwarded clock on a PCLK pin through an ECLKSYNCB. A
mesh receiver samples with the local ``link_eclk`` from PLL0, because the mesh
is mesochronous, and treats the forwarded clock lane as data.

The static phase between clock and data is unknown, since neither the edge
clock's insertion delay nor the board is known. The routed figures give the
clock 0.35 ns (digitizer) or 0.25 ns (mesh, from the PLL output) and the data
0.15 ns, but the edge clock buffers have no delay in the model. The DELAYF
takes care of it. Its range of 127 steps of 25 ps is 3.18 ns, 1.9 UI, and a
static offset only matters modulo one UI, so every lane has at least one eye
centre within reach whatever the insertion delay. At 66.7 taps a UI, a step is
1.5 % of a UI.

The eye left for the sampling point on grade 8 is

  1.667 - 0.10 (data jitter) - 0.05 or 0.10 (clock jitter) - 0.05
  (distortion) - 0.38 (IDDRX2F setup plus hold, *device*) - 0.10 (scan error)
  = 0.99 ns (digitizer) or 0.94 ns (mesh),

which leaves ±0.49 ns and ±0.47 ns about the centre. Grade 7 has a wider
aperture (0.42 ns) and keeps ±0.47 and ±0.45 ns.

A digitizer lane is set once by the host's scan on idle and is not tracked,
so drift between clock and data after the scan comes out of this margin.
The clock is forwarded with the data in one cable, and the drift is assumed
well inside 0.1 ns.

A mesh lane's eye scan picks the eye centre closest to tap 64, which lies
within half a UI (33 taps) of it, so in taps 31 to 97. Tracking then follows
drift by up to 24 taps either way, 0.6 ns or 0.36 UI at the assumed step,
which keeps every tap in 7 to 121. The tracking limit is therefore reached
before the end of the DELAYF's range, with 7 and 6 taps to spare, and a link
that drifts further trains again. Tracking moves one tap at most every 64
character times (1.07 us), which follows up to 23 ps/us, far faster than any
thermal drift. The assumed 0.3 ns of drift between scans is half the limit.

The deskew absorbs much more lane-to-lane skew than the board and the DELAYF
can cause:

=========  ===================================  ==================================
Port       Deskew absorbs                       Skew it must take
=========  ===================================  ==================================
Digitizer  12 ``link_clk`` cycles, 160 ns, 96   0.3 UI at the pins (*assumed*),
           UI (*design*)                        up to 1.9 UI of DELAYF and a bit of
                                                character cut, under 3 UI
Mesh link  about 3 character times, 30 UI       0.1 ns at the pins (*assumed*),
           (*design*)                           plus the same 1.9 UI and a bit,
                                                under 3 UI
=========  ===================================  ==================================

Station reference and PPS
-------------------------

``ref_clk`` feeds PLL0 directly and PLL1 over a primary line, so it has no
I/O budget of its own. The PPS enters on C6 and is sampled in ``link_clk``
(75 MHz, 13.33 ns) by a two-flop synchronizer and an edge detector. The
routed delay from its pad to the first flop is 3.2 to 4.5 ns on grade 8 and
3.5 to 5.1 ns on grade 7 (*routed*, per seed below). Because ``link_clk`` is
75 MHz and the reference 10 MHz, ``link_clk`` repeats its phase against the
reference every 200 ns, and its edges fall anywhere against the PPS.

A PPS edge that arrives within the first flop's aperture is taken at that
``link_clk`` edge or at the next one. Which edge is near depends on each
node's reference phase and cable delays, so some nodes take a PPS one cycle
later than others, and a node near the boundary may move by a cycle from one
second to the next. The nodes still number their blocks alike, because of
two rules of the design (*design*, block timing in the specification):

* The BSN of a block never comes from the PPS edge. The host loads the BSN of
  the next sync into every node before the PPS, the PPS only starts that sync
  block, and every later block counts on from it.
* After the load a PPS within 4 ``link_clk`` cycles of the expected interval
  start is regular. It restarts the block grid without adding or dropping a
  block, so a one-cycle move only lengthens or shortens that block by one
  cycle, and the window keeps 3 cycles beyond it.

The node grids then differ by a cycle or so, far inside the 150 us of source
skew that the reorder buffers absorb. The host must finish its loads well
before the PPS, as the station testbench's hosts do.

Two tests cover this:

* ``tests/control`` (``make -C tests/control test``, in CI) takes a PPS 2.5
  cycles early and 2.5 cycles late as regular and places the blocks after
  them. It passed at fa2be89 with 329 checks.
* ``station_pps_edge`` in ``tests/station`` (long group) puts the PPS between
  the earliest and the latest node's ``link_clk`` edge, so that some nodes
  take it a cycle later than the others, while the references drift by up to
  150 ps. It checks that every node logs the same sync BSNs, that the first
  sync came a cycle later on some nodes only, and every beamlet of the
  twelve ports against the four-node model. It passed on the RTL of fa2be89:
  nodes 0, 1 and 3 took every PPS 0.99 cycle after node 2, and 7 sync blocks
  and every beamlet came out alike. No node drifted across the edge during
  the run, so a node whose PPS moves by a cycle between seconds is shown
  only by the control testbench.

MDIO, PHY resets, LEDs and straps
---------------------------------

MDC is ``bus_clk`` / 20, 2.5 MHz, high and low for 200 ns each (*design*).
The station management figures are those of IEEE 802.3, clause 22
(subclause 22.2.2.13 for MDC and 22.3.4, MDIO timing relationship to MDC):
MDC at least 400 ns a period and 160 ns high and low, MDIO set up 10 ns
before and held 10 ns after the MDC rising edge when the node drives, and
driven by the PHY 0 to 300 ns after that edge when it reads.

=====================================  ===========  ============  ===========
Figure                                 Required     Node          Margin
=====================================  ===========  ============  ===========
MDC period                             400 ns       400 ns        0
MDC high, low                          160 ns       200 ns        40 ns
Write, MDIO before MDC rises           10 ns        about 200 ns  about 190 ns
Write, MDIO after MDC rises            10 ns        about 200 ns  about 190 ns
Read, sample after MDC rose            after 300    340 to 360    30 ns with
                                       ns           ns            10 ns board
Read, hold after the sample            0 ns         40 ns or      40 ns
                                                    more
=====================================  ===========  ============  ===========

The node drives MDIO after MDC falls and takes read data from the
synchronized pin in the cycle that MDC rises, 40 to 60 ns after the pin was
sampled (``mdio_master``). The period has no margin but cannot shrink,
because ``bus_clk`` is locked to the reference and stopped during a relock.
Pad and board delays of a few nanoseconds do not change these margins.

The PHY reset pins follow the ``phy_reset`` register, so their pulse width
and the wait after release are the host's to keep, by the PHY's own figures.
The LEDs are registers in ``osc_clk`` that a person watches, and the straps
are static and sampled at a node reset. None of them has a timing budget.

Banks, VCCIO and simultaneous switching
---------------------------------------

The script checks every ball of the pin table against the package data of
the device: its bank, and the bank's VCCIO in the constraints against each
single-ended standard and each LVDS output. It finds no problem. The pins per
bank are in the generated table below. Bank 6 carries the 12 RGMII transmit
outputs of ports 0 and 1 with fast slew, which switch together at 125 MHz on
both edges, and bank 3 carries the 6 of port 2.

This machine has no figures for simultaneous switching outputs (outputs per
bank, or per supply pair, for each standard, drive and slew) and none for the
board's decoupling, so the switching outputs of banks 3 and 6 are not
checked. The LVDS outputs of banks 2 and 3 draw a nearly constant current and
add little. The check against the vendor's guideline, and of the drive
strength of the RGMII outputs (the default, as no DRIVE is set), is left
open.

What is not covered
-------------------

* The primary clock network's delay, which decides the RGMII receive budget,
  is assumed. No vendor timing analysis and no board measurement was made.
  The image setting with the PHY's receive delay on holds for a network
  delay from 0.76 to 1.75 ns (grade 8) or 0.84 to 1.70 ns (grade 7), and
  outside that range port 0 needs a scan.
* The DELAYF's delay at tap 0 is assumed. The RGMII receive figures come
  from six release 1.3 runs only (grade 8 seeds 2, 4 and 5, grade 7
  seeds 1, 2 and 4).
* The routed model gives the edge clock buffers, the DCCAs and the DELAYF no
  delay, and the I/O connections fixed delays, so the routed figures cannot
  show a placement effect on these paths.
* The tap size of DELAYF and DELAYG and every jitter figure are assumed.
* Simultaneous switching and drive strength are not checked.
* The RGMII timing is budgeted only. The node testbench sets the PHY's
  data lead and the network delay per port, but its primitive models have
  no setup or hold window, so a setting fails there only where the sampling
  point crosses a data change. No PHY has been run with the node.

Generated tables
----------------

Margins are in ns, negative where a budget fails. The RGMII receive table
gives, for each PHY mode, the margins of the image setting for the assumed
network delay, the network delays for which that setting keeps both
margins, the centred setting with its margins, and the network delays from
0 to 3 ns for which some setting keeps both margins. Only the image setting
with the PHY's delay off is not judged, because a port whose PHY runs that
way gets its setting from the host.

.. begin generated budget tables

The tables of this section are generated by ``scripts/io_budget.py build/release/grade8_seed2 build/release/grade8_seed4 build/release/grade8_seed5 build/release/grade7_seed1 build/release/grade7_seed2 build/release/grade7_seed4``.

RGMII receive (ns, setup / hold margin at the IDDRX1F, DELAYF at tap 0 0.30 to 0.50 ns). The image setting is tap 36, pairing 0. A setting is given as tap, pairing. The PHY receive delay off at the image setting is for information.

.. list-table::
   :header-rows: 1

   * - Grade
     - Runs
     - Port
     - RXC pad to IDDRX1F, routed
     - Data pad to IDDRX1F, routed
     - Sampling point after RXC at the pins, no data delay
     - PHY delay on, image setting
     - PHY delay on, network delay at the image setting
     - PHY delay on, centred setting
     - PHY delay on, network delay with a setting
     - PHY delay off, image setting
     - PHY delay off, centred setting
     - PHY delay off, network delay with a setting
   * - 8
     - grade8_seed2; grade8_seed4; grade8_seed5
     - 0, 1, 2
     - 0.25
     - 0.15
     - 0.95 to 1.75
     - 0.25 / 0.25
     - 0.76 to 1.75
     - 36, 0: 0.25 / 0.25
     - 0.00 to 3.00
     - -1.25 / 2.35
     - 108, 1: 0.55 / 0.55
     - 0.00 to 3.00
   * - 7
     - grade7_seed1; grade7_seed2; grade7_seed4
     - 0, 1, 2
     - 0.25
     - 0.15
     - 0.92 to 1.78
     - 0.16 / 0.20
     - 0.84 to 1.70
     - 35, 0: 0.19 / 0.18
     - 0.00 to 3.00
     - -1.34 / 2.30
     - 107, 1: 0.49 / 0.48
     - 0.00 to 3.00

RGMII transmit (ns, at the node's pins against TsetupT and TholdT)

.. list-table::
   :header-rows: 1

   * - Grade
     - Runs
     - Port
     - PLL1 CLKOS to TXC ODDRX1F, routed
     - PLL1 CLKOP to data ODDRX1F, routed
     - TXC against data at the pins, routed
     - TXC edge after data change
     - Setup margin
     - Hold margin
   * - 8
     - grade8_seed2; grade8_seed4; grade8_seed5
     - 0, 1, 2
     - 0.15
     - 0.15
     - 0.00
     - 1.67 to 2.33
     - 0.47
     - 0.37
   * - 7
     - grade7_seed1; grade7_seed2; grade7_seed4
     - 0, 1, 2
     - 0.15
     - 0.15
     - 0.00
     - 1.70 to 2.30
     - 0.50
     - 0.40

LVDS receive at 600 Mb/s (ns, UI 1.67 ns)

.. list-table::
   :header-rows: 1

   * - Grade
     - Runs
     - Lanes
     - Edge clock from
     - Clock to IDDRX2F ECLK, routed
     - Data pad to IDDRX2F, routed
     - Clock against data, UI
     - IDDRX2F setup plus hold
     - Eye left after jitter, aperture and scan error
     - Margin each side
     - DELAYF taps in use, tracking included
   * - 8
     - grade8_seed2; grade8_seed4; grade8_seed5
     - digitizer port 0
     - dig_clk[0]
     - 0.35
     - 0.15
     - 0.12
     - 0.38
     - 0.98
     - 0.49
     - 31 to 97
   * - 8
     - grade8_seed2; grade8_seed4; grade8_seed5
     - digitizer port 1
     - dig_clk[1]
     - 0.35
     - 0.15
     - 0.12
     - 0.38
     - 0.98
     - 0.49
     - 31 to 97
   * - 8
     - grade8_seed2; grade8_seed4; grade8_seed5
     - mesh link 0, mesh link 1, mesh link 2
     - clocks.pll0/CLKOP
     - 0.25
     - 0.15
     - 0.06
     - 0.38
     - 0.93
     - 0.47
     - 7 to 121
   * - 7
     - grade7_seed1; grade7_seed2; grade7_seed4
     - digitizer port 0
     - dig_clk[0]
     - 0.35
     - 0.15
     - 0.12
     - 0.42
     - 0.95
     - 0.47
     - 31 to 97
   * - 7
     - grade7_seed1; grade7_seed2; grade7_seed4
     - digitizer port 1
     - dig_clk[1]
     - 0.35
     - 0.15
     - 0.12
     - 0.42
     - 0.95
     - 0.47
     - 31 to 97
   * - 7
     - grade7_seed1; grade7_seed2; grade7_seed4
     - mesh link 0, mesh link 1, mesh link 2
     - clocks.pll0/CLKOP
     - 0.25
     - 0.15
     - 0.06
     - 0.42
     - 0.90
     - 0.45
     - 7 to 121

PPS pad to its first cell (ns, routed)

.. list-table::
   :header-rows: 1

   * - Grade
     - Run
     - Sink
     - Delay
   * - 8
     - grade8_seed2
     - ``control.timing.pps_sync.meta_TRELLIS_FF_Q/M``
     - 2.87 to 3.17
   * - 8
     - grade8_seed4
     - ``control.timing.pps_sync.meta_TRELLIS_FF_Q/M``
     - 2.53 to 2.76
   * - 8
     - grade8_seed5
     - ``control.timing.pps_sync.meta_TRELLIS_FF_Q/M``
     - 2.23 to 2.48
   * - 7
     - grade7_seed1
     - ``control.timing.pps_sync.meta_TRELLIS_FF_Q/M``
     - 2.36 to 2.79
   * - 7
     - grade7_seed2
     - ``control.timing.pps_sync.meta_TRELLIS_FF_Q/M``
     - 2.37 to 2.81
   * - 7
     - grade7_seed4
     - ``control.timing.pps_sync.meta_TRELLIS_FF_Q/M``
     - 2.04 to 2.44

Banks (from the pin table, checked against the device's package data)

.. list-table::
   :header-rows: 1

   * - Bank
     - VCCIO V
     - Pins
   * - 0
     - 3.3
     - 3 single-ended in
   * - 1
     - 3.3
     - 4 single-ended out
   * - 2
     - 2.5
     - 8 LVDS pairs in, 8 LVDS pairs out, 1 single-ended in
   * - 3
     - 2.5
     - 4 LVDS pairs in, 4 LVDS pairs out, 6 single-ended in, 6 single-ended out
   * - 6
     - 2.5
     - 12 single-ended in, 1 single-ended inout, 16 single-ended out
   * - 7
     - 2.5
     - 12 LVDS pairs in

.. end generated budget tables
