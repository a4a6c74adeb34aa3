Release notes
=============

Release 1.0 is the image for the grade-8 part (LFE5U-85F-8, CABGA381) and
release 1.1 the image for the grade-7 part. Both come from one commit, one
RTL and one synthesized netlist, so a station can mix the two grades with
the same pinout, line rates, frame formats, credit rules, deadline and
beamlets. They differ only in the speed grade given to place and route and
in the seed. Neither is released yet: the release runs of the candidate
commits, 793007c and then d3d3670, did not finish (see Release record).

What the image does
-------------------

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
--------------

Neither release exists yet. ``make release`` was run on d3d3670, which gives
every beamformer lane its own sample-hold and sample-load registers after
the grade-7 miss of 793007c, in a fresh clone with an empty build folder
(grades 8 and 7, seeds 1 to 4, no ``--timing-allow-fail``), and ``make
release RELEASE_SEEDS=committed`` in a second clone. Both clones synthesized
the same netlist (SHA-256
``4f3db8f01c6eefef0efaf1849d30aaca4a2aca6e4ffb8c255b33923f54c41100``). With
ten runs side by side, routing went too slowly for the session: after 2.8
hours every run still had 58,800 to 97,100 of 235,632 arcs left, so the
committed seeds, the repeat and five other runs were stopped. Grade 7 seed 2, left to route alone, routed and missed ``bf_clk`` (116.1 MHz against 120) at a multiplier output into its fabric stage; ``link_clk`` met with 1.3 % left, every other clock with at least 16 %.
There is no bitstream, no bitstream hash and no release record. The run
record of the release describes each run and where it stopped. When the
runs complete, ``build/release/record_grade8.md`` and ``record_grade7.md``
are the release records of 1.0 and 1.1, with the commit, tool versions,
seeds, netlist, constraint and bitstream hashes, every clock's achieved and
target frequency on all four seeds, hold as nextpnr reports it and resource
use.

Checks at the release commit
----------------------------

Every check below ran on the RTL of d3d3670. Commits after it change only
tests, documents and the flow's plotting script, and ``make synth`` at the
head gives the same netlist (SHA-256 ``4f3db8f...``).

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Check
     - Commit
     - Result
   * - ``make ci`` in a fresh clone with an empty home
     - d3d3670, f3b3f23
     - 32 passed, 0 failed, each time
   * - Node testbench, long group (``make -C tests/top long``)
     - f3b3f23
     - 19 of 19 pass, with the 32 bound reset checks
   * - Station testbench, long group (``make -C tests/station long``)
     - f3b3f23
     - 19 of 19 pass (12 scenarios and 7 planted checks)
   * - ``top_ci`` on the synthesized netlist (``make netlist-sim``)
     - d142d8a
     - pass, with its planted beamlet caught
   * - Four-state run of the node (``make -C tests/netlist test``)
     - d142d8a
     - 19 control pin bits never X or Z for 60 us after the resets; the
       planted case and the RAM comparison pass
   * - Line coverage (``make coverage``)
     - 9c9e8de
     - 94.2 % of 5,003 lines with every testbench, 81.9 % with the node
       testbench alone (listed miss)
   * - Beamformer unit tests and planted bugs
     - d3d3670
     - 69,370 checks pass; 11 of 11 planted bugs caught, the early sample
       hold release among them; the four-state beamformer run passes
   * - Murphi models (``make model``)
     - 2421dcd
     - pass: ``link`` 23.5 M states in 80 s, ``link-states`` 27.5 M states
       in 98 s, ``reorder`` 23,694 states (the models have not changed)
   * - Planted faults per unit, out-of-context runs
     - not rerun
     - the CI table of planted faults passes in ``make ci``

Known issues
------------

Every known issue is listed, with its reason, in the README at the release
commit. Those that a user of the image meets first are:

* No release run of d3d3670 routed to the end except grade 7 seed 2
  (``runs/release.md``), so neither grade has a committed seed that meets
  every clock without ``--timing-allow-fail``, and the comparison of the two
  grades' pins and clock plan (``make release-pins``) has not been run on
  release runs.
* Timing margins of the whole node are far below the third that the units
  keep out of context. The last complete rounds (99bb31e and 6112434, with
  ``--timing-allow-fail``) met every clock on all grade-8 seeds and on three
  of four grade-7 seeds.
* The RGMII receive budget holds only with every PHY's receive and transmit
  delay off, and it rests on an assumed primary clock network delay of 1.0
  to 1.5 ns that nextpnr models as zero (Node I/O timing).
* The mesh links and the digitizer ports are over their LUT shares, and
  against b29f126 the reorder buffers, the beamformer's flip-flops, the
  control unit and scatter's flip-flops grew by more than a tenth (the
  split between units is by cell name and moves by several per cent on its
  own).
* Hold is checked only within nextpnr's model, and no bitstream has been on
  hardware.
