Protocol models
===============

The mesh link protocol and the reorder slot pipeline are checked in Murphi before their RTL is written. Both models live in ``model/`` and run with rumur. ``make -C model`` (or ``make model`` from the top) translates each model, compiles the verifier with ``cc -O2 -mcx16`` and runs it on four threads under a 300 s time-out. The target fails if rumur is missing, if a verifier reports any error or deadlock, or if it runs out of time. ``make -C model check-faults`` builds each model once per planted fault (the ``PLANTED_FAULT`` constant) and passes only if rumur reports the property that the fault breaks. Build outputs and traces go to ``build/model/``.

Both models leave every field that has no meaning in the current state undefined (rumur's ``undefine``), so a state never differs from another only in a stale value. Both also shift every BSN down by a fixed step whenever the counters have moved far enough. All comparisons are modulo the width, so this renames nothing, but it stops the model from repeating the same behaviour at every BSN value.

Link protocol model
-------------------

The model has a source node and a receiving node on one link, with both directions of that link. Blocks flow from the source to the receiving node, while credits and training messages flow back, and training messages also flow forward. Data in the other direction uses the same rules and shares nothing with this direction except the link state and training, so the source's own receive side is left out. It stays in aligned once trained. Two nodes are enough for requests to collide. A credit crosses a block on the wire, a training message crosses a sync, a cut hits mid-frame, and a reboot lands during a table switch.

Each node has its own block strobe, and the two strobes may be one block apart in either direction. A message crosses at most one block boundary of its receiver. These two rules stand for the sub-block skew of the PPS and the 0.7 block store-and-forward of a frame. Each node's BSN is the station BSN while valid. A rebooted node gets a BSN half the model's range away, marked invalid.

The link state of a node is down, training, aligned (waiting for a sync) or running. Tracking is part of running. Every message that a state does not expect is an error (``error "frame during training"`` and the like).

.. list-table:: Link model sizes
   :header-rows: 1

   * - Quantity
     - Model
     - Design
   * - BSN width
     - 16 values
     - 32 bits on the link, 64 bits in the node
   * - Slots and deadline D
     - 4
     - 32
   * - ``blocks_per_sync``
     - 4
     - 156,250 (16 in simulation)
   * - Table versions
     - 2
     - register
   * - Messages in flight per direction
     - 2
     - stream

Four slots are the fewest at which the window (D - 1 blocks) covers a block sent one block after it was complete, one block of strobe skew and one block boundary crossed in flight. Four blocks per sync are the fewest that leave one block per interval in which the next sync BSN may be sent (see below).

The faults are link cut, link restored, reboot of either node (only while the other holds a valid BSN), lost credit, repeated credit, CRC error on a frame, lost frame and a digitizer error (no usable data for a block). The host may arm a table switch while the link runs. A ``faults stop`` step ends all faults for the rest of a trace. From then on the model counts the receiving node's syncs until it runs.

.. list-table:: Link model properties
   :header-rows: 1

   * - Property
     - Kind
     - Check
   * - Ownership
     - assertions
     - no data frame arrives above the receiver's window top, and a slot is always empty when a block is written to it
   * - Data
     - assertions, invariant
     - a block read at its deadline has the BSN and table version it was sent with, no good block is discarded for its version, and every valid BSN equals the station BSN
   * - Order
     - assertion
     - the slot read for block n holds block n or nothing
   * - Counting
     - assertion
     - the receiving node loses alignment only when a frame was lost in the interval, never from a void frame, a CRC error or a lost credit
   * - Deadlock
     - rumur
     - stuttering deadlock detection
   * - Rejoin
     - bounded invariant
     - after the link is up and the faults stop, the receiving node is running by the fifth sync and then stays running

The rejoin bound is a step count rather than a liveness property because the strobes are forced forward by timing rules (a node trains at least once a block, the source sends each block within the block after it, the receiving node sends at least one credit a block, and no message is older than one boundary). In the model the bound is 5 syncs. With 4 blocks per interval the one block that may carry the next sync BSN can be missed, the BSN loads at the PPS after it is received, and training can then end just after a sync block. In the design that is the PPS at which the BSN is loaded, plus one complete interval. A bound of 4 syncs fails (see the test ``link_rejoin_bound``).

Link rules the specification must state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These rules were decided while writing the model, and each one is needed for the properties above to hold.

* Window. Block n is accepted from local BSN n + 1 to n + D - 1. Its slot is read at local BSN n + D.
* Credit. The credit limit is the top of the window, local BSN - 1. The source sends block n as data only if n is at or below its last limit. A block still uncredited when the block after it ends goes out as a void frame. A limit that falls more than D blocks behind the source's own BSN is forgotten, so lost credits cannot make a stale limit look current after the BSN wraps.
* Void frame. Every BSN is sent exactly once, as data or as a header-only void frame. A void frame needs no credit, takes no slot and counts towards the interval. The receiving node flags that block only.
* Counting. A frame with a CRC error counts under the BSN expected at that point. A sync flag is taken from a good frame, or from the expected BSN for a CRC-error frame. In running, a sync with a count other than ``blocks_per_sync`` drops the source to aligned, and it runs again at the sync that closes the next complete interval.
* Alignment. A freshly trained receiving node becomes running on a sync frame with a good CRC whose BSN is from local BSN - D + 1 up to the local BSN itself. The upper end is the block being collected, because a void sync frame needs no credit and can arrive that early.
* Training handshake. A training message carries ``ready`` (own eye scan done and BSN valid) and ``ack`` (ready seen from the peer). A node aligns once it has both sent and received a message with ready and ack set. A node sends a training message at least once a block, and at once when it may first set both bits.
* BSN and tables. A training message from a node with a valid BSN carries the full 64-bit BSN of the next sync with the active and pending subband tables, their versions and the switch BSN. It is sent only from the second block of an interval to three blocks before its end, so strobe skew and flight time cannot carry it past that sync. A rebooted node takes the BSN and the tables from the same message at its next PPS.
* Table version. The expected version of a block comes from its own BSN, the old version below the switch BSN S and the new one from S on. A node keeps both until local BSN S + D, when the last old block has passed its deadline.
* Restart. After training, the source starts with the block it is now collecting, so a cut and retrain inside one block never sends a block twice.

What the link model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model leaves out the eye scan and lane tracking (a scan is one step), loss or corruption of training messages, frames of the other direction, more than two nodes, a reboot while no peer holds a valid BSN (that needs the host), host writes of the subband table other than an armed switch, and the source skew of up to 150 us. The skew is covered by the reorder deadline, which the model scales to 4 slots. Words within a block and the 32-bit wrap of the link BSN are not modelled either.

Reorder slot pipeline model
---------------------------

The write side runs in ``link_clk``. A frame header gives the BSN n. The header is admitted only if the window of n is open at that cycle, and an admitted header clears the slot's valid bit. Each word write is enabled only while the window is still open, and a frame that has a word refused loses its admission for good. The frame ends with a commit or an abort. A commit sets the slot's tag and valid bit only if the frame is still admitted and the window is open in that cycle. The frame may stall at any word.

At each link-side block boundary the BSN is incremented and held for a whole block, together with a snapshot of the slot's tag and valid bit taken after that cycle's commit. A toggle carries the strobe through a pulse synchronizer to ``bf_clk``, where it is seen 2 or 3 cycles later. The read side then reads block L - D from slot (L - D) mod D, one word every ``HOLD`` cycles. A word is zero with the missing flag when the snapshot does not show block L - D.

The two clocks are unrelated, so their cycles interleave freely within a bounded phase. Link cycles count 3 time units and ``bf_clk`` cycles 2, so a block is 6 and 9 cycles long. Either clock may lead by up to one link cycle. Only one slot is tracked, chosen as slot 1, because slots share nothing but the frame stream and the read pipeline. Frames for other slots appear as idle link cycles, and every read has the same timing. Frame headers for the tracked slot may come for any BSN from one block before its window to one block after it, and may repeat a BSN, so the write side is checked against any frame order.

.. list-table:: Reorder model sizes
   :header-rows: 1

   * - Quantity
     - Model
     - Design
   * - Slots and deadline D
     - 4
     - 32
   * - Words per block
     - 3
     - 64
   * - ``link_clk`` cycles per block
     - 6
     - 480
   * - ``bf_clk`` cycles per block
     - 9
     - 768 (704 at 110 MHz)
   * - Cycles between word reads
     - 2
     - 10
   * - Synchronizer delay
     - 2 to 3 ``bf_clk`` cycles
     - 2 to 3 ``bf_clk`` cycles

.. list-table:: Reorder model properties
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - no word is written and no header is admitted into a slot while it is read, and the slot's next window has not opened at any word read
   * - Data
     - every word of a block read as valid was written by the frame that committed it
   * - Order
     - every word of a block read as valid carries that block's BSN
   * - Strobe
     - no strobe is lost in the synchronizer, and a read ends before the next strobe
   * - Deadlock
     - stuttering deadlock detection

Timing bound
~~~~~~~~~~~~

The slot of block n stays closed to writes for exactly the link-side block L = n + D. The read must therefore end before the next link-side boundary. With 9 ``bf_clk`` cycles per block, the last word may be read at most 8 cycles after the first ``bf_clk`` edge that follows the strobe toggle. A synchronizer delay of 4 cycles, or a hold of 3 cycles, breaks this (test ``reorder_read_past_boundary``). The rule for the design is that the synchronizer delay, plus one cycle to start the read, plus the cycles from the first to the last word read, must not exceed the ``bf_clk`` cycles per block minus one. At 120 MHz, with 64 words read 10 cycles apart, that is 3 + 1 + 630 = 634 against 767, and at 110 MHz 634 against 703.

What the reorder model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model leaves out slot contents other than the tracked slot, the zero fill data path (a missed read is not checked beyond its flag), frequency drift between the clocks beyond the bounded phase, resets of either domain, and the counters of dropped frames.

Results
-------

The runs below were made with rumur 2025.02.02 on four threads.

.. list-table:: Model runs
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - ``link``
     - 22,157,494
     - 117 s to 137 s
     - no error
   * - ``reorder``
     - 23,694
     - under 1 s
     - no error

.. list-table:: Planted faults
   :header-rows: 1

   * - Fault
     - Wrong rule
     - Reported as
   * - link 1
     - uncredited block dropped without a void frame
     - alignment lost without a lost frame
   * - link 2
     - table version taken from the arrival time
     - good block discarded
   * - link 3
     - rebooted node ignores the BSN in training
     - rejoin within one interval plus training
   * - link 4
     - source ignores the credit limit
     - block above the credit window
   * - link 5
     - next sync BSN sent in the first block of an interval
     - BSN restored from the peer
   * - link 6
     - CRC-error block not counted
     - alignment lost without a lost frame
   * - reorder 1
     - header admitted outside its window
     - slot taken during its read
   * - reorder 2
     - admitted header keeps the slot's valid bit
     - word of an uncommitted frame read
   * - reorder 3
     - word hold one cycle longer
     - slot reopened before its read ended
   * - reorder 4
     - word write enabled by the header alone
     - write into a slot being read

Counterexamples
---------------

Each counterexample met while writing the models is kept as a scenario in ``tests/cases/`` so that the RTL testbench can replay it.

.. list-table:: Counterexamples and fixes
   :header-rows: 1

   * - Test
     - What failed
     - Fix
   * - ``link_ready_lost_while_down``
     - a ready message sent while the peer was still down was lost, and the peer never learnt it
     - ready and ack handshake
   * - ``link_bsn_load_skew``
     - a next sync BSN sent in the first block of an interval was taken at the wrong PPS by a node one block behind
     - send it only from the second block to three blocks before the sync
   * - ``link_retrain_repeats_block``
     - a cut and retrain inside one block sent a block twice into a full slot
     - restart with the block being collected
   * - ``link_stale_table_snapshot``
     - a table snapshot loaded apart from the BSN kept a switch that had already retired
     - load BSN and tables from one message at one PPS
   * - ``link_lost_frame_then_crc``
     - a fresh alignment on a CRC-error frame at an assumed BSN lost alignment an interval later
     - fresh alignment only on a good frame
   * - ``link_stale_credit_wrap``
     - a limit kept through many lost credits looked ahead after the BSN wrapped
     - forget a limit more than D blocks old
   * - ``link_void_sync_early``
     - a void sync frame arrived before its window opened and was ignored
     - accept the sync up to the local BSN
   * - ``link_sync_after_window``
     - with a send lag of one block every sync frame arrived past the window top
     - send each block within the block after it
   * - ``link_rejoin_bound``
     - a rebooted source was not running by the fourth sync
     - bound of five syncs in the model
   * - ``reorder_stalled_frame_commit``
     - a frame stalled past its window committed with a refused word
     - a refused word ends the frame's admission
   * - ``link_drop_uncredited_block`` to ``link_crc_block_not_counted``, ``reorder_header_outside_window`` to ``reorder_word_without_window``
     - planted faults
     - none, the wrong rules are kept only behind ``PLANTED_FAULT``
