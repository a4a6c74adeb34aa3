Design review
=============

The architecture was reviewed before design work began, by working concrete
cases through it, and the changes made to it since then were reviewed the
same way. Each row gives a failing case that was shown, how serious it is,
what was changed (or why nothing was), and the test or run that covers it.
The state is updated as tests and runs land.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 15 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - R1
     - With D = 28 the slot of block ``n`` opened at local BSN ``n - 3``,
       before any node can have finished the block, so 4 of 30 slots were
       dead. A source 150 us late then finished at ``n + 25.1 + Ld`` against
       a close at ``n + 27``, under 2 blocks for digitizer latency.
     - Serious
     - D = 32 by default, window from ``n + 1`` to ``n + 31``. The margin
       was first given as ``5.9 - Ld`` blocks and is corrected in R23.
     - Reorder testbench ``window_edges``, ``late_commit``,
       ``stall_across_close`` and the replayed model cases; station test
       ``station_skew`` with one node's digitizer 150 us late
     - unit tests pass; ``station_skew`` passes with no block lost (commit
       7cf1bc2)
   * - R2
     - A table written during traffic gave one node 33 subbands and another
       31, overrunning or under-filling 64-word slots. Nodes with different
       tables summed different frequencies unflagged, and a rebooted peer came
       back with its power-on table.
     - Serious
     - Lists of exactly 32 per node, shadow copy switched at a host-written
       sync BSN, version in every mesh block, mismatch treated as missing.
     - Scatter testbench ``table_switch``; top-level ``top_ci`` (switch in
       mid-run); station tests ``station_normal`` (switch in mid-run on all
       four nodes) and ``station_reboot`` (a rebooted peer on another
       version)
     - switch passes; ``station_normal`` and ``station_reboot`` pass
       (commit 7cf1bc2); the scatter ``arm`` group covers the arm's reply
   * - R3
     - A reset of one domain alone broke its crossings: a ``dig_clk`` reset
       left the FIFO reader with a stale pointer, so the FIFO looked 1,358
       entries full and replayed old frames. A ``bus_clk`` reset left
       handshakes half done, and a ``bf_clk`` reset lost the active weight
       bank mid-interval.
     - Serious
     - A reset on either side clears both ends of a crossing, the reader
       resumes at the next frame header, and the specification gives what
       each reset clears and what survives.
     - Unit testbenches (digitizer ``dig_reset`` and ``link_reset``, reorder
       ``link_reset`` and ``bf_reset``, Ethernet resets in mid-frame,
       control); top-level ``top_registers`` (``eth_rx[2]`` in mid-traffic,
       ``dig[1]``, ``link`` and ``bf`` held, access after release),
       ``top_resets_quiet``, ``top_resets_output`` and
       ``top_resets_digitizer`` (CI), ``top_resets_link`` and
       ``top_resets_node`` (long run): every domain reset alone in
       mid-traffic, with reset checks bound into every crossing port;
       station ``station_reset_link_io`` and ``station_reset_link`` (long
       run), where the links rejoin without host action;
       ``top_reset_in_write`` (``bus`` in mid-traffic, long run)
     - pass; a ``domain_reset`` of ``eth_rx[0]`` locked the host out
       until R29
   * - R4
     - With the digitizer unplugged, a write to a register in its domain
       never got its acknowledge, and every later request timed out,
       including the status read that would explain why.
     - Serious
     - Status 5 (no clock) or 1 (in reset) at once, backed by a 5.12 us
       timeout.
     - Top-level ``top_registers``: domains held in reset, stopped RXC and
       digitizer clock, healthy read alongside; control testbench for status
       5 and 2, including ``bf`` forced into reset during an access
     - pass; statuses 2 and 5 cannot be provoked at the pins of this build
       (the bridged domains share PLL0 with ``bus_clk``)
   * - R5
     - A 48-bit BSN from the Unix epoch wraps on 2027-01-31, after which
       ``n + D`` wrapped and blocks were read 28 blocks early.
     - Serious
     - 64-bit BSN in the node, epoch fixed, every comparison modulo its
       width, BSN restored at each sync.
     - Top-level ``top_large_bsn`` (CI) and ``top_wrap`` (long run);
       digitizer, reorder and control testbenches across the wrap
     - pass
   * - R6
     - About 15,000 LUTs at 150 MHz would not close on grade 7, which is
       expected to miss even 120 MHz, and CLKDIVF offers only /2 and /3.5.
     - Serious
     - The 150 MHz domains keep only I/O cells, bit alignment and gearbox.
       Everything else on the links runs at 75 MHz from PLL0.
     - Out-of-context digitizer port and mesh link at 200 and 100 MHz
       targets on both grades
     - digitizer met on both grades (233.6 and 137.3 MHz on grade 8, 227.0
       and 121.8 MHz on grade 7, seed 1). Mesh link (seed 1): grade 8 met
       (216.5 and 114.1 MHz), grade 7 ``link_io_clk`` met (202.7 MHz) and
       ``link_clk`` missed at 97.7 MHz on the framer's CRC path, a known
       miss. In the whole node before the mesh links ``dig_sclk`` reaches
       187.8 to 235.2 MHz on grade 8 and 165.8 to 234.4 MHz on grade 7
       against 150, seeds 1 to 4
   * - R7
     - The grade-7 fallback of three-multiplier lanes did not fit: 240
       products per word do not divide into 32 lanes, and the extra logic is
       about 20 % against an allowance of 10 %.
     - Serious
     - Keep 24 lanes, pipeline first, then ``bf_clk`` at 110 MHz from a
       third PLL (704 cycles per block).
     - Out-of-context beamformer on grade 7, seeds 1 and 2; whole node on
       grade 7, seeds 1 to 4
     - met out of context: 167 and 177 MHz against 160. Whole node (no mesh
       links yet): ``bf_clk`` 124.8 to 140.0 MHz against 120, without the
       third of margin
   * - R8
     - One CRC error dropped alignment, the interval came up one block short,
       and the source returned only at the second sync after, losing one to
       two seconds.
     - Moderate
     - The bad block is dropped and flagged but counts towards the interval
       under the expected BSN.
     - Top-level ``top_dig_crc`` (local source); mesh link unit test
       ``crc_error`` and ``mesh_core`` testbench ``errors``; station test
       ``station_errors`` (CRC and character errors on mesh links)
     - local source, mesh unit tests and ``station_errors`` pass (commit
       7cf1bc2)
   * - R9
     - 1,280 rows of 768 bits from 512 x 36 EBRs needs 22 columns of 3, 66
       EBRs against a budget of 56.
     - Moderate
     - Column pairs share their third EBR, 55 in all, with whole-row writes
       through a staging register.
     - Beamformer synthesis report
     - met: 55 EBRs
   * - R10
     - Weights for the interval after next overwrote the armed bank, an arm
       near a sync slipped a whole interval unseen, and a write just after
       the switch landed in the active bank.
     - Moderate
     - Armed and done states with the switch BSN, row writes refused while
       armed, bus-side bank taken from the acknowledged switch.
     - Beamformer testbench (arm just before and after a sync block, write
       while armed); top-level ``top_ci`` (two weight switches)
     - pass
   * - R11
     - Every fabric clock came from a PLL on ``ref_clk``, so a lost reference
       could not be seen, counted or reported, and nothing restarted the
       links after relock.
     - Moderate
     - Supervisor on OSCG, domain resets held while unlocked, training
       restarted after relock, sticky status.
     - Top-level ``top_reference_loss``: reference stopped for 30 us, sticky
       status and LEDs read back
     - pass
   * - R12
     - Register replies, ARP replies, counter read-back and the BSN used by
       the digitizer port crossed domains with no listed structure.
     - Moderate
     - Reply FIFO, ARP handoff, counter snapshots, BSN restore moved into
       ``link_clk``.
     - ``clock-crossings``: crossings drawn from the synthesized netlist,
       sorted into the specification's structures and compared with its
       crossing table; ``crossing-routed-delays`` bounds each one in the
       routed delays
     - runs in CI; 37 groups fail in three causes and are listed misses
       (far-end reset and LED status synchronizers behind a gate, node
       number without a synchronizer); routed delays within their bounds
       at b29f126
   * - R13
     - Every PCLK pin of banks 3 and 6 is in ball rows G to L, so RGMII
       receive clocks cannot sit in the lowest rows.
     - Moderate
     - RXC on H2, G2 and L19, other RGMII pins low, mesh link 2 placed
       around them.
     - ``io-clocking-pnr``: the full pin constraints through place and route,
       placement checked ball by ball
     - pass, in CI
   * - R14
     - Right-side edge clocks can only be fed by a right-corner PLL, and one
       PLL output driving the ECLKSYNCB of two banks was unproven.
     - Moderate
     - ``ref_clk`` on C18 into PLL_UR. Sharing is settled by a small test
       before the pin plan is frozen.
     - ``io-clocking-pnr``
     - settled: one PLL output may feed both banks, but one ECLKSYNCB and one
       CLKDIVF serve all three links
   * - R15
     - A node rebooted in mid-run comes back without its BSN (the epoch
       seconds came from the host) and with the reset table, so its links
       train but its blocks never fit its peers' windows or versions until
       the host reloads it.
     - Serious
     - Training messages carry the next sync BSN, deadline, blocks per sync
       and the active and pending tables. A node without valid timing takes
       them over and rejoins at the next complete interval.
     - Link protocol model (planted fault 3); mesh link unit tests
       ``takeover`` and ``link_rejoin_bound``, ``mesh_core`` testbench
       ``takeover``; station tests ``station_reboot`` and
       ``station_out_of_step`` (peers that start out of step)
     - model, ``takeover`` and ``link_rejoin_bound`` pass (the training
       message header fault it found is fixed); ``station_reboot`` and
       ``station_out_of_step`` pass (commit 7cf1bc2)
   * - R16
     - One bit error in a digitizer frame made scatter send nothing for that
       BSN, so each peer counted one block short at the next sync and dropped
       the source until a complete interval had passed, about a second.
     - Moderate
     - Scatter and the mesh transmitter send a header-only void block for
       every BSN without usable data or credit. It counts towards the
       interval and flags that block only.
     - Link protocol model (planted fault 1); scatter testbench
       ``void_bad_half``; top-level ``top_dig_crc``; station test
       ``station_errors``
     - model, local source and ``station_errors`` pass (commit 7cf1bc2)
   * - R17
     - A receiver that checked each block against its current table version
       dropped, after a switch at ``S``, every block ``n < S`` arriving after
       local BSN ``S``, which is up to 23 good blocks of a source skewed by
       150 us.
     - Moderate
     - The write side takes the expected version from the block's BSN and
       keeps both versions until local BSN ``S + D``.
     - Link protocol model (planted fault 2); reorder testbench
       ``version_switch`` with a source 23 blocks behind
     - model and unit test pass; no station scenario switches the table
       with a source 150 us late (``station_skew`` has no switch)
   * - R18
     - An asynchronous reset during a weight row write cleared the upper
       address bits while the enable was still high, so the row meant for row
       900 (shadow bank) was written to row 4 of the active bank, corrupting
       beams without a flag.
     - Serious
     - No asynchronous reset on flops that drive EBR or LUT RAM enables,
       addresses and data. Enables are cleared synchronously, and address
       and data hold until the enable is low.
     - Netlist check ``scripts/check_ram_drivers.py`` on the whole node
       (CI); top-level ``top_reset_in_write`` (long run), with ``bus``
       resets between weight row writes and between table entry writes
     - both pass; the netlist check found the digitizer character FIFOs
       gated by an asynchronously reset full flag, and with the mesh links
       in, 620 paths in the link, scatter and table RAM steering, all fixed
   * - R19
     - While PLL0 relocks its VCO can reach 800 MHz, so ``bus_clk`` runs at
       up to 66.7 MHz and the bus keeps executing register writes out of
       timing.
     - Serious
     - The supervisor stops ``bus_clk`` while PLL0 is unlocked, requests
       that arrive meanwhile are discarded and counted, and the bus restarts
       after stable lock. The up to 13 us before the loss is detected
       remains exposed.
     - Control testbench (``bus_clk_enable`` low until stable lock); top-l
       evel ``top_reference_loss`` (a write sent during the loss is not
       executed)
     - pass; the detection window of up to 13 us remains
   * - R20
     - Scatter voided block ``n`` at the latest at local BSN ``n + 4`` and took
       frames only up to 7 blocks ahead of its next BSN. A node whose
       digitizer runs 150 us late delivers block ``n`` at about ``n + 25``,
       long after its void, so every destination got only voids from that
       source. With no skew at all, a digitizer latency above about 2.2
       blocks already lost blocks.
     - Serious
     - Void limit at local BSN ``n + D - 4``, never before ``n + 1``. An
       earlier void only when a port shows the block gone (its header of a
       later BSN, or its frame for ``n`` ended bad). Sync history of at least
       32 blocks. Each destination handled on its own, so a link that cannot
       take a block gets a void and nobody waits on it.
     - Scatter testbench ``void_limit``, ``late_digitizer`` (23.4 blocks
       of skew, every block data), ``early_void`` and ``link_stall`` (one
       destination not ready); station test ``station_skew`` (one digitizer
       150 us late, no block lost)
     - fixed; the scatter testbench passes (17 of 17 tests on the RTL of
       the mesh testbench merge); ``station_skew`` passes (commit 7cf1bc2)
   * - R21
     - After a cut of only the direction from A to B, B went down and its
       training messages with the receiver aligned flag clear took A back to
       aligned, while A's answers were lost in the cut. On repair B saw an
       older message of A with the flag set, ran, and stopped sending
       training messages. A never heard B's flag again and waited in aligned
       for ever, and nothing timed out of aligned.
     - Serious
     - ``ready`` and ``ack`` travel in the credit set, which is sent in every
       state. A link end runs only on the peer's ``ready`` and ``ack`` and
       forgets the peer's flags when it starts training. The link model now
       loses training messages and credit sets in both directions and cuts
       each direction on its own.
     - Link model, scope 1 (planted fault 7 keeps the flags in training
       messages only and is caught); case ``link_flag_in_training_only``;
       mesh link unit tests ``cut_forward``, ``cut_backward`` and
       ``cut_both``; ``mesh_core`` testbench ``cut_ab``, ``cut_ba`` and
       ``cut_both``; station test ``station_cut`` with a one-way cut each
       way and a two-way cut
     - fixed; model, mesh unit tests and ``station_cut`` pass (commit
       7cf1bc2)
   * - R22
     - The code-error rule (more than 8 errors in 1,024 characters) took the
       link down from any state, also during the comma search at a wrong bit
       offset and during the eye scan, which produce code errors by design.
       Training restarted for ever.
     - Serious
     - The rule counts only in aligned and running. Training has a timeout
       of 64 blocks of its own, which also ends an eye scan spoilt by a cut.
     - Link model, scope 1 (planted faults 8 and 9); cases
       ``link_code_errors_in_training`` and ``link_scan_cut``; mesh link unit
       tests ``bit_offset_0`` to ``19`` (training from every bit offset) and
       ``eye_edge_0`` to ``9`` (across an eye edge); ``mesh_core`` testbench
       ``faults`` (8 code errors kept, 20 take the link down)
     - fixed; model and mesh unit tests pass. Mesh link unit test
       ``training_timeout`` holds the data pairs low with the clock pair
       running and measures the timeout at 30,720 cycles twice (commit
       019df71)
   * - R23
     - The plan gave the skew margin as 5.9 blocks minus the digitizer
       latency. It left out the digitizer frame time (0.81 block), scatter
       handing the block to the third link (0.56) and the credit set with
       the store-and-forward mesh frame (0.69). The latest source reaches its
       last peer at ``n + 26.5 + Ld``, and scatter's void limit at
       ``n + D - 4`` is tighter still.
     - Serious
     - The specification lists every stage, defines ``Ld`` (end of the
       digitizer frame at the pins to the block at scatter) and gives the
       slack: ``4.5 - Ld`` blocks to the close of the window and
       ``2.75 - Ld`` blocks (17.6 us minus ``Ld``) to scatter's void limit.
     - Station test ``station_skew`` measures the slack of the latest block
       at the third link
     - fixed in the specification and the scatter RTL; ``station_skew``
       measured a least slack of 3.32 to 3.59 blocks (21 to 23 us) to the
       close of the window at D = 32, which puts ``Ld`` near one block
   * - R24
     - A character error in the header of frame 998 made it read as 995. The
       write side opened slot 995 at the header and cleared its committed
       block long before the CRC at the end failed, so one character error
       cost two blocks.
     - Serious
     - While a source is aligned, a header is passed on only when its BSN is
       the one expected at its place. Any other header never touches a slot,
       and the frame counts at the expected BSN as a CRC error, or drops the
       alignment if its CRC is good.
     - Mesh link unit test ``header_bsn`` (header BSN read 3 earlier and 4
       later, no committed block touched); ``mesh_core`` testbench
       ``errors``; case ``link_header_bsn_corrupted``
     - fixed; mesh unit tests pass
   * - R25
     - ``node_clocks`` ties the ECLKSYNCB stop low and resets the link divider
       only on PLL lock, so the x2 gearing cells leave reset on their own.
       The project's primitive models take their word phase from SCLK, so a
       missing start-up sequence cannot fail any test.
     - Serious
     - Stop, reset, release and restart sequence for every gearing domain
       after every lock, clock restart and domain reset, with primitive
       models whose word phase starts at reset release.
     - Primitive testbench ``tb_gear_start`` and its target
       ``gear_start.skipped``: one receive and one transmit lane started at
       8 edge-clock phases, checked over 800 bits each
     - fixed: 0 of 8 starts corrupted through the sequence, 3 of 8 with it
       skipped (``make -C tests/primitives``, Icarus)
   * - R26
     - The IDDRX2F model moves the word one bit earlier on each ALIGNWD pulse,
       where the primitive moves it one bit later. A hunt over four offsets
       works either way, but latency and a re-centring across a bit boundary
       depend on it.
     - Moderate
     - Model follows the primitive. The digitizer ports and the mesh links
       slip the word in the fabric and tie ALIGNWD to 0, so the direction no
       longer matters to the logic.
     - Primitive testbench ``tb_IDDRX2F`` (one bit later per pulse)
     - fixed
   * - R27
     - A ``bf_clk`` reset returns packet headers, ``requant_shift`` and
       ``packet_enable`` to their defaults, and a ``link_clk`` reset sets the
       digitizer lane delays to tap 0. After a reference loss and relock the
       node sends no beamlets until the host loads it again.
     - Moderate
     - Host settings kept where a reset of the using domain does not clear
       them, and copied in again after that reset.
     - Top-level ``top_reference_loss`` (settings read back unchanged,
       beamlets resume after one timing load); digitizer testbench
       ``link_reset`` (lane delay target kept, tap walks back); Ethernet
       testbench ``gate`` scenario (``packet_enable`` and headers through a
       ``bf_clk`` reset); beamformer testbench ``bf_clk`` reset in a block
       (``requant_shift`` kept); station ``station_reference_loss`` and
       ``station_reference_loss_twice`` (no host write after the loss,
       settings read back, every beamlet against the model once a peer
       supplies the timing)
     - fixed, except that a node without a running peer needs one timing
       load from the host after a relock. With its peers running, the
       station shows recovery without any host write
   * - R28
     - With ``blocks_per_sync`` of 2 or 3 no block of an interval may carry a
       training message, because it may go out only from block 1 to three
       blocks before the next sync.
     - Moderate
     - Floor raised to 4. Host writes below 4 are refused (status 4), and a
       peer value below 4 is not loaded.
     - Control testbench: a write of 3 is refused and a write of 4 taken, a
       peer load of 3 keeps the old value (fails on the old floor, planted
       fault ``blocks_per_sync_floor_two``)
     - fixed, test passes
   * - R29
     - A host write of ``domain_reset`` bit 8 held ``eth_rx[0]`` in reset
       and cleared the command FIFO. Every request arrives through that
       domain, so the write that would clear the bit could never arrive, and
       the node answered no register request until a power cycle.
     - Serious
     - Bit 8 clears itself 16 ``bus_clk`` cycles after its write ends, and
       a cancelled write starts the same release. Port 0 takes frames again
       about 0.5 us after the write, before its reply has left the node.
     - Control testbench (hold, status 1 during it, release within 600 ns);
       top-level ``top_resets_quiet`` (first request after the reply is
       answered at its single try). Both fail on the RTL before the fix
     - fixed, tests pass (commit 57c25a4)
   * - R30
     - A link that takes a copy grant and then neither commits nor drops its
       request holds the table for good. Scatter starts no emission while a
       copy holds the table, so the local buffer and all three links stop
       getting blocks, and every peer flags this node's source missing.
     - Serious
     - The subband table withdraws a grant still held 512 ``link_clk``
       cycles after it was given, about twice the 259 cycles from grant to
       commit of a whole copy, and passes that link over until it lowers its
       request. Our own link always commits or drops, so this guards against
       a link that does neither.
     - Scatter testbench group ``grant_timeout`` (in CI): link 1 hangs after
       40 entries, its grant ends after 513 cycles, the next emission
       follows 5 cycles later, link 1 gets no second grant, link 2 copies
       past it, and all 16 blocks reach all four destinations as data, the
       oldest at age 2. On the table without the limit the grant was still
       held after 1,920 cycles and no destination got a block for 2,880
       cycles. Two-link testbench ``takeover_copy_cut``: the receive line
       cut 100 cycles into a copy, which still commits whole, and every
       two-link test fails on a grant held 512 cycles (seen failing with
       the commit removed from the link).
     - fixed, tests pass
   * - R31
     - A node that takes its timing at sync ``S`` reads ``S - D`` to
       ``S - 1`` first. The reorder buffer took their sync flag from a
       history that held nothing for them and sent 0, so with 8 blocks per
       sync and ``D`` 16 the sync blocks ``S - 16`` and ``S - 8`` went out
       without the flag, and the specification did not say which flag they
       should carry.
     - Moderate
     - Every block's flag follows its BSN and the loaded numbering. The
       reorder buffer works out the flag of a block before the load from
       its distance to the load BSN and ``blocks_per_sync``.
     - Reorder testbench (start at a sync block, fails on the old RTL);
       ``top_reference_loss``; station ``station_reset_link`` and
       ``station_reference_loss`` with the model allowing one flag only;
       reference model test with a planted flag
     - fixed (commit bd3ec54); the unit and node tests pass at bd3ec54,
       the station runs at b3f0bca
   * - R32
     - The rejoin bounds of the station and two-link testbenches rested on
       the eye scan time seen in simulation (about 22 blocks). A scan spoilt
       by broken lanes was bounded only by the 64-block training timeout,
       which no test reached, so a rejoin could take far longer than any
       testbench allowed without a stated limit being broken.
     - Moderate
     - The specification derives the training time from the RTL counts:
       29 blocks from down to running on clean lanes, 71 blocks from lanes
       that come clean in mid-training.
     - Mesh link unit test ``training_timeout`` (45.04 blocks from the
       release to running); cut, reset, host and credit-loss scenarios
       check the 29 blocks; two planted bound tests fail as they should
     - fixed (commit 019df71). The station rejoin windows and the rejoin
       checks of the station and two-link testbenches are derived from
       these bounds and the sync rule (station testbench README, Rejoin
       bound; commit 4c18f52), each seen to fail on tighter bounds and on
       a planted late rejoin
   * - R33
     - The release run of 793007c missed ``bf_clk`` on grade 7 (119.1 MHz
       against 120) in the beamformer's word strobe, which drove the clock
       enables of all 384 sample flops over 7.5 ns of wire. Reading the
       netlist then showed that the 24 sample-load copies had been merged
       into one flop since they were written: ``keep`` on a register vector
       does not stop Yosys from merging bits with a common input.
     - Serious
     - Every lane has its own sample-hold and sample-load registers, as
       separate cells. A lane's samples load while the sequencer is idle
       and hold from the accepted word until the lane has loaded it.
     - Beamformer testbench assertions (hold equals ``busy != 0``, every
       lane loads the accepted word), planted early hold release caught;
       node synthesis counts the 48 copy flops after ``synth_ecp5``
     - fixed (commit d3d3670); the sample enables limit no release run
       after it
   * - R34
     - The release run of d3d3670 missed ``bf_clk`` on grade 7 seed 2
       (116.1 MHz) in a multiplier output into its fabric stage. The static
       placer had pulled the stage flops far from their MULT18X18D, so
       7.96 of the 8.61 ns were wire.
     - Serious
     - ``syn/node/macro_floorplan.py`` binds the 24 flops that each
       multiplier's outputs feed to the three nearest free logic tiles,
       and stops the run if a multiplier drives other than 24 flops or no
       free tile is within three columns.
     - The floorplan script fails with the reach set to 0 (seen once);
       release runs of 231bedb list no multiplier-to-stage path on any
       seed of either grade
     - fixed (commit 231bedb)
   * - R35
     - The release runs of 231bedb missed grade-7 clocks on seeds 1 to 3
       in four paths of logic between flops: the timing unit's PPS cycle
       window compare into the block count (``link_clk`` 73.0 MHz), the
       beamformer's acceptance terms into every lane's ``sample_hold``
       (``bf_clk`` 116.3 MHz), the index adder of a link's parser into its
       enables (``link_clk`` 73.8 MHz), and scatter's slot-state
       multiplexer and age compares into its emit decision (``link_clk``
       69.1 MHz).
     - Serious
     - Each decision now starts from flops. The beamformer registers its
       acceptance and long-busy flags, the timing unit computes its window
       flags one cycle ahead and keeps the last block index with the
       interval length, the parser holds its character position in flops,
       and scatter decides from registered views of the next BSN and
       rests in the cycle after every event that can change them.
     - Testbench assertions compare every new register with the logic it
       replaces (beamformer, control, mesh core, scatter); a k-induction
       proof of the parser flops in CI (``mesh-parse-proof``); planted
       faults in each unit's list caught by the assertions
     - fixed (commit 67053e6); none of the four paths limits a release
       run of 67053e6, and both committed seeds meet every clock
   * - R36
     - With the PHY's receive delay off the RGMII receive budget fails on
       setup when the clock network adds less than about 0.8 ns, and a data
       delay only moves the sample earlier still, so no tap repairs it. The
       DELAYF also adds its own delay at tap 0, which the budget left out.
     - Serious
     - A DELAYF on every RXD and RX_CTL input, a tap per port from
       ``bus_clk`` and a half-cycle re-pairing of the IDDRX1F outputs, so
       that some setting keeps both margins for any network delay from 0 to
       3 ns in either PHY mode; the budget counts the DELAYF at tap 0
       (0.30 to 0.50 ns, assumed) and judges both modes.
     - ``scripts/io_budget.py`` on the release 1.0 and 1.1 runs, and its
       ``bad-setting`` case (``io-budget-cases``); control testbench (tap
       walk, pairing); node testbench ``top_trim_short`` (CI, 0.3 ns) and
       ``top_trim`` (long, 0.3, 1.2 and 2.8 ns), scans of a delay-on and a
       delay-off port judged against the PHY model, each failing with the
       trim held off
     - RTL and budget done (commit fcccd52 and after); ``top_trim_short``
       passes; ``top_trim`` passes every scan and centre but is a listed
       miss for one revert count; routed figures of release 1.2 open
   * - R37
     - A host that turns on PHY 0's receive delay and writes a tentative tap
       in one request loses port 0 when the confirmation is lost, and a
       node reset that returned the tap to a register reset value would do
       the same.
     - Serious
     - The board fixes PHY 0 with its receive delay on and the host never
       changes it; port 0's default setting is an image parameter, a write
       is tentative for 1.0 s, the confirmed setting has no reset, and any
       reset that stops the revert timer returns the confirmed setting.
     - Control testbench (revert after the timer, after a ``bus`` reset and
       after a node reset, confirmation refused without a tentative
       setting, three planted faults); node testbench cases for the receive
       trim: lost confirmation and ``bus`` reset (``top_trim_short``), and
       a node reset after a confirmed setting (``top_trim``)
     - RTL done (commit fcccd52); node testbench cases written, results in
       the node testbench document
   * - R38
     - One stored reply did not survive a second host. Host A armed a
       weight switch with sequence 500 and lost the reply, host B's status
       poll replaced the stored entry, and A's resend was executed again:
       refused, or, with a PPS in between, a second switch back to the old
       weights. An ``eth_rx[0]`` reset on a PHY link loss also cleared it.
     - Serious
     - A reply store in ``bus_clk`` with one entry per host for 4 hosts,
       keyed by source IPv4 address and UDP port, least recently executed
       or matched replaced, kept through ``eth_rx[0]`` and every reset but
       ``bus`` and node; a stored reply is flagged in byte 2 of each entry.
       The host client resends with the same sequence number.
     - Murphi model ``replies`` (two scopes, three planted faults); control
       testbench store cases (match, miss, eviction with five hosts, same
       sequence with other commands, ``bus`` reset, ``eth_rx[0]`` reset,
       ``eth_tx`` reset request), each seen to fail on a planted fault;
       node testbench case with two hosts interleaved, a lost arm reply, an
       ``eth_rx[0]`` reset and the resend
     - store built (commit 8b44fb7); model and control testbench pass;
       ``top_repeated`` passes in CI and fails with the store's match held
       off
   * - R39
     - A test source selected while a digitizer frame is being passed to
       scatter, or a frame that started before a switch back, could put
       words of both sources into one block. Taking the selection only at a
       strobe with no frame in progress would not help, because a
       digitizer whose frames straddle the strobes (most phases, as a frame
       fills 81 % of a block) would never let the switch happen.
     - Moderate
     - The selection is taken at every local block strobe, through a
       registered multiplexer in front of scatter. A decoded frame is passed
       only if it started while the digitizer was in use, and no test block
       starts while one is still passed, so that block number is lost
       instead (Test source in the specification).
     - Digitizer testbench ``source_switch`` and ``source_switch_in_frame``
       (frames clear of and straddling the switch strobes), ``source_pseudo``,
       ``source_constant``, ``source_reset``; station
       ``station_test_source_switch`` (a port whose frames straddle the
       strobes and one clear of them, every beamlet checked; it failed on
       32ac71c, where the straddling port never switched),
       ``station_test_source`` and ``station_test_source_lone``; node
       testbench ``top_test_source`` (both ports switched in mid-traffic,
       every beamlet checked, fails with the test sources held off)
     - unit tests and the station cases pass (station at 6ad8cd4);
       ``top_test_source`` passes in CI
   * - R40
     - The release run of 67053e6 missed ``bf_clk`` on grade 7 seed 2
       (112.0 MHz against 120) in control's ``bf`` register bridge. Its
       ``finish`` term was logic on the unit's answer and the watchdog, and
       the placer put the response flops across the die from the bridge,
       so ``finish`` crossed the die twice (7.3 of 8.9 ns were wire).
     - Serious
     - The bridge decides ``finish`` a cycle ahead into a flop, from the
       unit's ``cfg_done`` and a watchdog count one short of the limit. The
       answer reaches the bus in the same cycle as before.
     - Assertion in ``reg_bridge`` that the flop equals the old term in
       every cycle, control testbench; planted faults
       ``finish_watchdog_late`` and ``finish_from_answer_flop`` caught by
       it; out-of-context control runs on grades 8 and 7
       (``runs/control.md``)
     - fixed; on the release runs of 0dc60d3 no ``bf_clk`` worst path is in
       the bridge (127.75 to 157.78 MHz on the finished runs)
   * - R41
     - On the release runs of 67053e6 grade-7 ``link_clk`` kept only 7.6 %
       over 75 MHz on the committed seed. The worst paths of the eight runs
       ran from the reorder buffers' window compares into the enables of
       their 24 counters (worst on grade 7 seed 2 and grade 8 seeds 1 to
       3), from the node number synchronizer into the reorder register
       read (worst on grade 7 seed 4), from the link bridge's address
       into the timing registers (worst on grade 8 seed 4), from the
       subband table into scatter's frame buffer read (worst on grade 7
       seed 1), and through a link's source alignment (worst on grade 7
       seed 3).
     - Moderate
     - The reorder counters step from a registered enable, a cycle after
       their event, and the reorder register read takes the node number
       from a local flop. The timing region's register port gets a stage
       each way inside the control unit, like every other ``link_clk``
       region. A link's source alignment takes its interval compare from a
       flop. Scatter registers the subband table's EBR output before it
       addresses the frame buffers, so its pipeline has four stages and an
       emission one cycle more (0dc60d3); the grade-7 committed seed of
       5094660 missed ``link_clk`` on that path (66.78 MHz).
     - Reorder testbench assertions (counters equal the direct count of
       the cycle before, node number unchanged at every access); planted
       faults ``held_increment_loses_commit`` and
       ``node_number_not_held`` caught by them; control testbench and its
       planted fault for the timing stage; mesh core assertion that the
       interval flop equals the compare at every header and frame end,
       planted ``interval_flag_one_count_early``; out-of-context reorder,
       control and mesh runs (``runs/reorder.md``, ``runs/control.md``,
       ``runs/mesh.md``); scatter testbench with every word checked and
       the planted ``table_register_bypassed`` (frame buffer read from the
       unregistered table output) caught by it
     - fixed; the whole-node release runs of 0dc60d3 are in
       ``runs/release.md``
   * - R42
     - Scatter's copy grant withdrawals (R30) were counted nowhere, and a
       link's ``tx_skipped`` counted every void that arrived while its
       ``tx_ready`` was low, including voids that scatter meant to send.
     - Moderate
     - Scatter pulses ``copy_withdrawn`` and ``tx_skipped`` per link, and
       each link counts them in ``copy_grants_withdrawn`` (0x03C) and
       ``tx_skipped`` (0x038).
     - Scatter testbench ``grant_timeout`` (one pulse on the withdrawn
       link, none on the others) and the skip check of every emission;
       mesh core testbench ``basic`` (forced skips, planned voids and
       withdrawal pulses against both counters); planted faults in both
       lists
     - fixed
   * - R43
     - The unit table split the flattened netlist by cell name, and ABC
       names merged logic after one of its nets, so a unit's figure moved
       with no change to its RTL (scatter 645 LUTs fewer and control 484
       more between d3d3670 and 67053e6). The growth limit of a tenth was
       judged on these figures.
     - Moderate
     - A second synthesis keeps every instance of ``node_top`` as its own
       module and the table counts each instance's cells
       (``syn/node/synth_units.sh``), with the difference in total from
       the flattened release netlist. The growth check takes another
       commit or netlist of that synthesis as its baseline.
     - Flow cases in CI: a cell named after another unit stays with its
       instance, a planted growth of a fifth fails, a flattened netlist
       and an EBR count unlike the flattened one are refused;
       ``unit-resources`` in CI; ``make unit-growth`` (231bedb to 67053e6:
       control +12.6 % in LUTs, a known issue)
     - fixed (figures); the control growth is open
   * - R44
     - No output set a drive strength or slew rate, so the RGMII, MDIO,
       PHY reset and LED pins took the tools' defaults unseen, and a change
       of default or a different setting between the grades would have
       gone unnoticed.
     - Moderate
     - The pin table sets ``DRIVE`` and ``SLEWRATE`` on every single-ended
       output (Board interface, section Drive strength and slew rate).
       nextpnr builds the drive only on LVCMOS33 pins, so the LVCMOS25
       outputs state the standard's default of 8 mA and the pin check
       refuses any other value there.
     - ``check_pins.py`` (a missing setting and an unbuilt drive planted in
       ``pins_bad.csv``); ``make release-pins`` compares both settings
       between the grades, planted drive, slew and missing cases in the
       flow checks; the I/O test in CI places, routes and packs them, and
       ``syn/io_test/check_io_settings.py`` finds every setting that the
       tools build in its configuration (planted losses fail)
     - fixed in the constraints; not checked against a board
   * - R45
     - The release notes quoted the netlist hash with its own first eight
       digits but the last eight of the b29f126 netlist (``f6c7ca65``), so
       the short form did not match the footnote, which ends in
       ``3088a166``. The short forms were typed by hand, and nothing
       compared them with the records.
     - Moderate
     - The record generator writes the short form of every hash
       (``scripts/release_record.py``), the documents quote it, and
       ``scripts/check_hashes.py`` fails on any quoted hash, full or short,
       that is in no record and not in ``runs/release_hashes.txt``.
     - ``release-hashes`` in CI (failed on the release notes, the README
       and the run record before their fix); planted cases in
       ``tests/release`` (the old table row, first digits only, an unknown
       full hash, a hash found only in a record)
     - fixed
   * - R46
     - Seven bound reset checks never reached. No node test placed a
       register access in the first ``bus_clk`` cycle after a ``bus`` reset,
       an arm in a ``link`` reset, a block check in the first ``link_clk``
       cycle after the reorder crossing reset, or a table copy cut by a
       reset, and none of the seven had been seen to fire. Reaching the
       reorder case showed that its check fired falsely on the RTL, because
       it took the block check, not the announce a cycle later, as the
       announced block.
     - Moderate
     - A directed bench runs the weight control, subband table and reorder
       alone with the same bound checks and places each case. The reorder
       check now takes the block check one cycle late. No RTL change.
     - ``tests/top/tb_reset_reach.sv`` (CI ``top-reset-reach``); seven
       plants of ``plant_resets.py`` on that bench, each caught by its own
       check
     - reached and caught, 7 of 7 (commit 28daf89); the three reorder
       plants of the node tests still caught with the changed check
       (commit 9d0d62c)
   * - R47
     - After a reference loss and relock the station capture of the node's
       RGMII transmit pins showed a lone ``TX_CTL`` half in the first byte
       time of the frame that the MAC finishes, and the pin checks rested
       over it with its cause untraced. A PHY that saw it could take it for
       a false carrier or a malformed frame start.
     - Moderate
     - Traced to the capture. It resumes after the loss at an arbitrary
       point of a byte time, and paired the first falling TXC edge with a
       rising half that came while it was held. At the pins ``TX_CTL`` is
       high on both halves of that byte time. The capture now starts at a
       rising edge, and the pin checks no longer rest. No RTL change.
     - ``station_reference_loss`` with the rest removed failed on the old
       capture (ports 0 and 2 of node 2, first falling edge after the
       resume with ``TX_CTL`` high and no rising edge seen); with the new
       capture it and ``station_reference_loss_twice`` pass with the pin
       checks on throughout
     - fixed in the testbench (commit 754efab)
   * - R48
     - No run showed the stated rates at full length: the node at its pins
       with every input at line rate for 1,000 blocks, and the units that
       count the sync interval at 156,250 blocks per sync across a wrap of
       the 32-bit BSN.
     - Moderate
     - ``station_rates`` puts every input of four nodes at line rate and
       measures the payload at the pins (``make -C tests/station rates``);
       block timing, the digitizer frame stage and the reorder buffers run
       two or more whole intervals of 156,250 blocks across the wrap in
       their own testbenches.
     - ``station-rates``, ``timing-full-intervals``,
       ``digitizer-full-intervals``, ``reorder-full-intervals`` (full
       group), each seen to fail on a planted input; the rate table fails
       on a planted lost or damaged mesh frame
     - unit runs pass; ``station_rates`` passes at 0dc60d3 over its whole
       1,024-block window, every stream at its stated rate and no error
       counter moved; its rate table fails on the beamformers'
       ``missing_blocks``, whose first read the testbench takes before the
       blocks formed since alignment; run again at a50ac8c with the
       beamformer and port counters read a deadline later, those are clean
       and the planted rejoin check passes, but the reorder counters, read
       at the same later times, counted the voids after the streams; at
       775a3ba, read at the arrival times in a request of their own, they
       are clean and the rate table passes, but the testbench fails the run
       on that request, sent two blocks after its window behind the first
       read; with its blocks moved, the run passes at 58bcf32 (RTL of
       6648d8f) with every request in its window, every rate and every
       counter clean (``runs/rates.md``)
   * - R49
     - State without a configuration value. Flops with neither a reset nor
       an initial value, or cleared only at a clock edge, were sampled at
       the first edge of their clock and steered state that no reset
       clears. From random initial values the node came up with a beamlet
       source that never sent again, a subband table armed and copied with
       a made-up version, one entry of the default table changed, and a
       weight switch pending before any write. A four-state run from an
       unknown start showed the mesh lanes and ``TX_CTL`` unknown.
     - Severe
     - Every flop without an asynchronous reset gets its configuration
       value in the RTL (its synchronous reset value, else its idle
       value). The reset synchronizers keep none, so that their rising
       edge still resets every domain in simulation.
     - ``flop-initial-values`` (planted strobe and tied-off synchronizer),
       ``top-random-init`` and ``beamformer-random-init`` in CI, each
       failing on the RTL of 388e9f6; the four-state run
       (``node-four-state``, full group) from an unknown start with traffic
     - fixed (commits 01ec055, 4700766); in release 1.3 (58bcf32), both
       records pass (``runs/release.md``)
   * - R50
     - One digitizer lane 11 to 20 character times late counted two deskew
       errors: the late lane's own K27.7 started a second wait, which
       timed out on its own.
     - Minor
     - A lane left out of a frame lost to a skew timeout is marked late,
       and its K27.7 of that frame is dropped as it comes.
     - digitizer cases ``late_lane_8`` to ``late_lane_20`` (CI), four of
       them failing before the change
     - fixed (commit 0cdbaf3); in release 1.3 (58bcf32)
   * - R51
     - A listed miss waived every failure of its check: a time-out, a
       crash or a second failure of a listed check printed the listed
       reason and passed.
     - Moderate
     - Each entry of ``tests/known_misses.txt`` names the failure lines it
       expects, and the runner fails a listed check on any other failure
       line, a time-out or a crash. Run against the new entries, the
       control planted run showed a plant whose line had moved and a time
       limit too short, both hidden before.
     - ``check-runner`` in CI (its cases fail on the old rule)
     - fixed
   * - R52
     - After one digitizer lane sent another code-group in place of its
       K27.7, every later frame of the port was lost, one deskew error
       each, as long as that lane led the others: its late mark outlived
       the lost frame, so its K27.7 of the next frame was dropped as late.
     - Serious
     - The late marks end one frame length (390 ``link_clk`` cycles) after
       the skew time-out. That is 90 cycles short of a block, the 72 idle
       characters between frames.
     - digitizer cases ``lead_lane_missing_start_1`` to ``_4`` and
       ``trail_lane_missing_start_1`` to ``_4`` (CI); the leading cases
       fail before the change (no later frame taken, 77 deskew errors)
     - fixed (commit 6648d8f); in release 1.3 (58bcf32)
