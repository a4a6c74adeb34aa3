Release notes
=============

Release 1.3
-----------

Every flop without an asynchronous reset now starts at its configuration
value in the RTL, which is its synchronous reset value or else its idle
value, as the device starts it. From random or unknown initial state the
release 1.2 RTL came up in states that no host asked for and no reset
cleared: a transmit source that never sent again after a start it was
never granted, a subband table armed and copied with a made-up version, an
entry of the default table changed, and a weight switch pending before any
write. The reset synchronizers keep no initial value, so their rising edge
still resets every domain in simulation. One late digitizer lane now counts
one deskew error where it counted two, and a lane whose K27.7 of a frame
never came no longer loses every later frame of its port while it leads the
other lanes. No pin, clock, register or frame format changes.

New checks show each fault on the release 1.2 RTL: ``flop-initial-values``
on the flattened node, the node scenario and the beamformer's power-up case
from random initial values, the digitizer cases with one lane 11 to 20
characters late and with one lane's K27.7 missing while it leads, and the
four-state run, which now starts from an unknown state on a generic netlist
and carries timing, beamlets, training messages and register replies.

Release 1.3 is built by ``make release`` from commit 58bcf32, the RTL of
6648d8f, one netlist (``12318f88...395b920c``) for both grades, with the
committed seeds grade 8 seed 4 and grade 7 seed 2. Each grade reports seeds
1 to 4, a run still routing after 12,600 s being stopped and not met, and
both release records pass without ``--timing-allow-fail``. Grade 8 seed 4
meets every clock (``link_clk`` 90.09, ``bf_clk`` 148.65, ``bus_clk`` 63.11
MHz) with every check, bitstream ``19078a1f...cce1cbae``; seeds 1 and 2
meet every clock too, and seed 3 was stopped at the limit. Grade 7 seed 2
meets every clock (``link_clk`` 77.42, ``bf_clk`` 136.86, ``bus_clk`` 54.79
MHz) with every check, bitstream ``f0b7ff04...c3038f80``; seeds 1 and 4
meet every clock, and seed 3 misses ``bus_clk`` (43.13 MHz). The
bitstreams have been built once each; no second clone has repeated them
(``runs/release.md``, sections Seeds 1 to 4 under the routing time limit
at 58bcf32 and Release runs at 6648d8f and 04ea4b3).

Checks on release 1.3, at 58bcf32: the node testbench's smoke test
``top_ci`` passes on the release netlist, the four-state node run passes
with its planted case caught, line coverage is 95.1 % of the RTL's lines
by every testbench (84.7 % by the node testbench alone, a listed miss),
the node long group passes 23 of 23, and the station run at line rate
passes with every rate and counter clean. The station long group was not
run on release 1.3; its last run is at the release 1.2 RTL.

Release 1.2
-----------

Release 1.2 adds a receive delay trim on the RGMII inputs, a station test
source and a reply store for repeated register requests, with the closure
fixes found on releases 1.0 and 1.1. It is built from commit 0dc60d3, one
netlist (``cdd0b42c...a38795a0``) for both grades, and both release
records pass without ``--timing-allow-fail``. The grade-8 image passes on
the committed seed 1 (``bf_clk`` 135.70, ``link_clk`` 87.84, ``bus_clk``
66.12 MHz, no hold violation listed, routed crossing delays within their
bounds), and a second clean clone gave the same bitstream
``75d16385...0c1f601a``; seeds 2, 3 and 4 meet every clock too. The grade-7
committed seed, now 3, meets every clock and check (``link_clk`` 76.66,
``bf_clk`` 132.61, ``bus_clk`` 56.69 MHz), bitstream
``490f9bea...2d0d98d6``, and seed 2 meets every clock; seed 1 misses
``bus_clk`` (49.94 MHz) and seed 4 ``link_clk`` (74.69 MHz) and
``eth_rx_clk[1]`` (119.23 MHz). ``make release RELEASE_SEEDS=committed``
in a fresh clone of 3311f22, the commit that names seed 3, rebuilt the
same netlist and both bitstreams, and both of its records pass, so
release 1.2 replaces release 1.1 as the grade-7 image too.

What changed since releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds three features for field bring-up and fixes what the
release runs of 1.0 and 1.1 showed. No pin, clock or frame format changes.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Change
     - What a user sees
   * - RGMII receive delay trim (R36, R37)
     - A DELAYF sits before the IDDRX1F of every RXD and RX_CTL input. Each
       port has a tap (0 to 127) and a half-cycle pairing in ``rx_delay``,
       with the present tap in ``rx_delay_status``. PHY 0 runs with its
       receive delay on, which the board fixes. The image default (tap 36,
       pairing 0) is centred for that mode at the assumed clock network
       delay. A new port-0 setting is tentative and returns to the last
       confirmed one after 1.0 s unless ``rx_delay_confirm`` is written,
       and at any reset that stops the timer. The host client scans a port
       and sets the centre of its window.
   * - Station test source (R39)
     - ``test_source`` in each digitizer region replaces the port's blocks
       with a pseudo-random or a constant source on the node's own block
       grid, taken at a block boundary. Every sample is a stated function of
       node, input, subband and BSN, which the reference model computes, so
       a station without digitizers can be checked beamlet for beamlet.
   * - Repeated register requests (R38)
     - Control keeps the last reply of each of four hosts. A request that
       repeats its host's last sequence number gets that reply again,
       marked by byte 2 of every entry, and is not executed. The host
       client resends with the same sequence number. ``requests_repeated``
       counts such replies.
   * - Timing closure (R40, R41)
     - The ``bf`` register bridge decides its answer a cycle ahead into a
       flop (grade 7 seed 2 of 1.1 missed ``bf_clk`` there). The reorder
       counters, the reorder register read, the timing region's register
       port and a link's source alignment are registered. Scatter
       registers the subband table's output before it addresses the frame
       buffers (the committed grade-7 seed of 5094660 missed ``link_clk``
       there), so an emission takes one ``link_clk`` cycle more and every
       item leaves scatter a cycle later; no rate or window changes.
   * - Counters (R42)
     - Each mesh link counts the copy grants that scatter withdrew
       (``copy_grants_withdrawn``), and ``tx_skipped`` now counts exactly
       the blocks that scatter skipped for that link.
   * - Drive and slew (R44)
     - Every single-ended output sets its drive strength and slew rate in
       the constraints (Board interface).

Checks on the release 1.2 RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` passes in a fresh clone (the README names the run). The
feature cases (``top_trim_short``, ``top_repeated``, ``top_test_source``,
``station_test_source_lone``) run in CI, ``top_trim`` and the other station
test source cases in the long groups. At the RTL of 0dc60d3 the node long
group passed 23 of 23 and the four-state run passes. The station run at
line rate passed over its whole window of 1,024 blocks with every stated
rate met; its counter table fails on counters that the testbench reads
at the wrong time (listed). Run again with the beamformer and port
counters read a deadline later, those counters are clean, but the reorder
counters, read at the same later times, counted the voids after the
streams. In the third run the reorder counters, read in a request of their
own at the arrival times, are clean too and the rate table passes, but the
testbench failed the run because that request went out two blocks after
its window, behind the first read (listed; its blocks are moved, not yet
run at full length).
The station long group passed 38 of 38 (c3e2af3). Its late node's own
source, whose digitizer lanes may lock up to 14 blocks after its
``link_clk`` domain runs, is now left open up to the first sync at which both
ports can have aligned; before that, ``station_out_of_step`` failed where
port 1 of that node locked in block 27, inside that time. The two-link long group passed 76 of 76 and ``top_ci`` on
the synthesized netlist passed (354 s, its planted beamlet caught), both at
795a3b6 (RTL of 0dc60d3). The planted reset run caught 30 of 32 plants; the
two misses came from the test (a plant text and the parity of the accesses
before a bus reset), and once it was changed the run caught 32 of 32. Line
coverage passes: every testbench's CI set covers 94.6 % of the ``rtl/``
lines, the node testbench alone 83.3 % (listed). The I/O budgets pass on
the finished release runs. The README's known issues list each open item
with its reason.

Releases 1.0 and 1.1
--------------------

Release 1.0 is the image for the grade-8 part (LFE5U-85F-8, CABGA381) and
release 1.1 the image for the grade-7 part. Both are built from commit
67053e6, one RTL and one synthesized netlist, so a station can mix the two
grades with the same pinout, line rates, frame formats, credit rules,
deadline and beamlets. They differ only in the speed grade given to place
and route. Each meets every clock on its committed seed without
``--timing-allow-fail``.

What the image does
~~~~~~~~~~~~~~~~~~~

The node takes the 12 digitizer inputs of two LVDS ports (five data pairs
and a forwarded clock each, 600 Mb/s a pair), keeps the 32 of 128 subbands
that the host's table assigns to it and sends the rest to its three peers
over mesh links with credits. Four reorder buffers align the blocks of the
four sources by sequence number within a deadline of ``D`` blocks, zeroing
and flagging what is late. The beamformer forms 10 beams per polarization
from the 24 station inputs with weights that are loaded into a shadow copy
and switched at a sync, requantizes the beamlets to 8+8 bits and hands them
to three UDP packetizers with RGMII MACs. Register access arrives on port 0.
A lost link or a rebooted peer is flagged as a missing source, and the link
rejoins at the next sync interval without host action. The Node
specification has the details, the Node interfaces document what is seen at
the pins and registers, the Board interface document what the board must
provide, and the Host bring-up document the order of the host's first
writes.

Release record
~~~~~~~~~~~~~~

``make release`` builds both images from a clean checkout: synthesis, place
and route of grades 8 and 7 on seeds 1 to 4 without ``--timing-allow-fail``,
the checks on the committed seed of each grade, and a record per grade in
``build/release/record_grade8.md`` and ``record_grade7.md``. It was run in a
fresh clone of 67053e6 with an empty build folder, and ``make release
RELEASE_SEEDS=committed`` in a second fresh clone rebuilt both committed
seeds. Both records pass. All four records name the same netlist hash, so
the two images place and route one netlist and their beamlets are the same
bit for bit.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.0 (grade 8)
     - Release 1.1 (grade 7)
   * - Commit
     - 67053e6
     - 67053e6
   * - Committed seed
     - 1
     - 1
   * - Netlist SHA-256
     - ``a85b9f9a...3088a166`` [#netlist]_
     - the same
   * - Bitstream SHA-256
     - ``8b9c1b3236e887957e0c4d579abc17906b9d41c507019c586167f3ac39551d8a``
     - ``2f4497907c2e05cb77397a1a9e78cf2ff93074ab8a714d1fdfa96efd82a3a243``
   * - Rebuild in a second clone
     - same bitstream
     - same bitstream
   * - ``bf_clk`` (target 120 MHz)
     - 134.59 MHz
     - 133.30 MHz
   * - ``link_clk`` (target 75 MHz)
     - 94.60 MHz
     - 80.72 MHz
   * - Every other clock
     - met with at least 38 %
     - met with at least 10 %
   * - Hold
     - no violation listed
     - no violation listed
   * - Other seeds meeting every clock
     - 2, 3 and 4
     - 3 and 4 (seed 2 misses ``bf_clk``, 112.0 MHz)
   * - Logic cells, flip-flops, EBRs, multipliers
     - 50,324, 40,478, 136, 96
     - the same

.. [#netlist] ``a85b9f9a57091e18f048bac1afe99d7bcd8e223701d4408c0c606f3c3088a166``

A hash is quoted either in full or in the short form that the record
generator writes, its first and last eight digits. CI compares every quoted
hash of the documents with the full ones in the records and in
``runs/release_hashes.txt`` (``scripts/check_hashes.py``).

Tools: Yosys 0.69 with ``read_slang``, nextpnr-ecp5 0.11.1, ecppack of
Project Trellis 1.4. On each committed seed the global clock lines, the pin
placement, the bitstream pack, the RAM write drivers and the routed delay of
every clock crossing pass, and the two grades have the same pins and clock
plan (85 pins, 28 clock cells, 12 clocks compared). The run record of the
release has every seed's clocks and limiting paths.

Checks at the release commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every check below ran on the RTL of 67053e6. Commits after it change only
tests and documents, and ``make synth`` at the head gives the same netlist.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Check
     - Commit
     - Result
   * - ``.ci/run`` in a fresh clone with an empty home
     - 67053e6
     - 33 passed, 0 failed, in 744 s
   * - Node testbench, long group (``make -C tests/top long``)
     - 09d4cb3
     - 19 of 19 pass, with the 32 bound reset checks
   * - Station testbench, long group (``make -C tests/station long``)
     - 09d4cb3
     - 19 of 19 pass (12 scenarios and 7 planted checks), least slack of
       the 150 us late source 3.31 to 3.59 blocks
   * - Two-link testbench, long group (``make -C tests/mesh/link long``)
     - da5443f
     - 75 of 75 pass
   * - ``top_ci`` on the synthesized netlist (``make netlist-sim``)
     - 09d4cb3
     - pass, with its planted beamlet caught
   * - Four-state run of the node (``make -C tests/netlist test``)
     - 09d4cb3
     - 19 control pin bits never X or Z for 60 us after the resets; the
       planted case and the RAM comparison pass
   * - Line coverage (``make coverage``)
     - 09d4cb3
     - 94.3 % of 5,072 lines with every testbench, 82.0 % with the node
       testbench alone (listed miss)
   * - Planted faults of the changed units
     - 67053e6 and its branches
     - beamformer 12 of 12 and control caught at the branch head, mesh
       link layer 20 of 21 (one listed as equivalent), scatter 43 caught
       and one equivalent at 09d4cb3; the CI table passes in ``make ci``
   * - Parser position proof (``make -C tests/mesh/core proof``)
     - 67053e6
     - k-induction passes, the planted reload fails as it must
   * - Scatter and reorder out of context, seed 1
     - 09d4cb3
     - met on both grades, scatter ``link_clk`` 104.7 MHz on grade 7
   * - Murphi models (``make model``)
     - 2421dcd
     - pass: ``link`` 23.5 M states in 80 s, ``link-states`` 27.5 M states
       in 98 s, ``reorder`` 23,694 states (the models have not changed
       since)
   * - Other out-of-context runs
     - not rerun
     - the units' last figures are in the README with their commits

Known issues
~~~~~~~~~~~~

Every known issue is listed, with its reason, in the README at the release
commit. Those that a user of the image meets first are:

* Timing margins of the whole node are far below the third that the units
  keep out of context: ``link_clk`` keeps 7.6 % on the grade-7 committed
  seed and 26 % on grade 8. Grade 7 seed 2 misses ``bf_clk`` in the
  register bridge, so another netlist may need another seed.
* The RGMII receive budget at the image setting holds with PHY 0's receive
  delay on and every transmit delay off, as the board must strap them, and
  it rests on an assumed primary clock network delay of 1.0 to 1.5 ns that
  nextpnr models as zero (Node I/O timing).
* The mesh links and the digitizer ports are over their LUT shares.
  Counted by instance, the control unit grew by 12.6 % in LUTs from the
  first grade-8 bitstream (231bedb) to 67053e6, more than the tenth that
  an existing unit may grow, and every other unit stayed within a tenth.
  The grade-7 image does not grow against release 1.0, as both use one
  netlist.
* Hold is checked only within nextpnr's model, and no bitstream has been on
  hardware.
