Verification
============

Planted faults
--------------

We check the checks by planting faults. Each fault changes one line in a copy of the design or of its pin table, and the unit check for that line must then fail. The faults are rows of ``tests/planted_faults.csv``, and ``scripts/plant_faults.py`` both draws them and runs them. The table is committed before it is run, so a row is never picked after its result is known.

Drawing rows
~~~~~~~~~~~~

``plant_faults.py draw --count N --seed S --files GLOB...`` picks lines at random from the tracked design files that match the globs (``rtl/**/*.sv`` by default) and that have a unit check. One row of every draw (``--constraint-count``) comes from the pin table. The seed, count and globs are written into the ``drawn`` column, and the same call on the same tree and table gives the same rows. A line that is already in the table is never drawn again. The draw only appends rows, and it leaves the existing ones as they are.

For each line, the script collects the operators that apply and picks one of them and one site in the line. Comments, declarations other than parameter values, and testbench system tasks are left out.

.. list-table:: Fault operators
   :header-rows: 1

   * - Operator
     - Applies to
     - Fault
   * - ``relational``
     - a comparison
     - ``==`` and ``!=`` swapped, ``<`` and ``<=`` swapped, ``>`` and ``>=`` swapped
   * - ``logical``
     - ``&&`` or ``||``
     - one replaced by the other
   * - ``constant``
     - a literal or a parameter value
     - off by one, wrapped to the literal's width
   * - ``bit_select``
     - an index or a part select
     - moved by one bit
   * - ``condition``
     - an ``if``
     - condition negated
   * - ``invert``
     - a continuous or nonblocking assignment
     - right-hand side inverted
   * - ``ball``
     - a pin table row
     - port moved to a ball of the package that the table does not use
   * - ``io_standard``
     - a pin table row
     - I/O standard replaced by another of LVCMOS33, LVCMOS25 and LVDS
   * - ``frequency``
     - a clock row of the pin table
     - frequency doubled or halved

A row holds the line as drawn, the two lines on either side of it as context, the operator, the original fragment and its replacement, the check command and a status. The fragment is widened to whole tokens until it occurs once in the line.

.. list-table:: Check for each source
   :header-rows: 1

   * - Source
     - Check
   * - ``rtl/control``
     - ``make -s -C tests/control test``
   * - ``rtl/digitizer``
     - ``make -s -C tests/digitizer test``
   * - ``rtl/scatter``
     - ``make -s -C tests/scatter test``
   * - ``rtl/reorder``
     - ``make -s -C tests/reorder test``
   * - ``constraints/pins.csv``
     - ``bash syn/io_test/run.sh``

The common cells in ``rtl/common`` are not drawn from, because no single unit check owns them. Nor are the beamformer, Ethernet, mesh link, clocking, I/O and top-level sources yet, because the table above gives them no check. A fault in the pin table is carried into the LPF of the copy by ``scripts/gen_lpf.py``, as an engineer would do after editing the table. Without this step the I/O test would fail on the difference between table and LPF alone, and the fault itself would never be judged.

Following a line
~~~~~~~~~~~~~~~~

``plant_faults.py run`` first finds every active row in the current tree. It looks for the line's text in its own file, ignoring spacing, and uses the context to choose when the text occurs more than once. If the text is gone, it takes the line in the same file that contains the original fragment and is most similar to the drawn line and its context. Other files are searched only when the row's file no longer exists, because some lines are copied between units (the deadline clamp is in both the subband table and the reorder buffer). A row whose line cannot be found, whose fragment is not in the line exactly once, or whose line now belongs to another unit's check fails the run with a message. The row must then be updated by hand rather than skipped.

Judging a row
~~~~~~~~~~~~~

Every check command in the table is first run once on an unmodified copy. A check that fails there cannot judge anything, and its rows fail. Each row is then planted in its own copy of the tracked files under ``build/planted/<id>``, and its check runs in that copy, so the work tree is left alone. Two checks run at a time (``--jobs``), and each has 900 s (``--limit``).

.. list-table:: Row verdicts
   :header-rows: 1

   * - Result of the check
     - Verdict
   * - non-zero exit
     - caught (pass)
   * - zero exit
     - missed (fail)
   * - Verilator or Python syntax or elaboration error
     - does not build (fail)
   * - time-out, or the fault cannot be applied
     - fail

The run prints one line per row and ends with ``N passed, N failed``. It exits non-zero if any row fails, if fewer than three rows are run, or if none of them is in the pin table. A subset run with ``--ids`` is held to the same rules.

Changing the status of a row is done by hand, and the row stays in the table with a reason in the ``note`` column.

.. list-table:: Row status
   :header-rows: 1

   * - Status
     - Meaning
   * - ``active``
     - planted and judged on every run
   * - ``no-build``
     - the fault gives a syntax or elaboration error, never a test failure
   * - ``equivalent``
     - the fault cannot change any output, and the note says why
   * - ``deleted``
     - the logic of the line was removed from the design

When a row leaves the active set, another one is drawn with a new seed (``draw --count 1 --constraint-count 0`` for a design row).

Current table and limits
~~~~~~~~~~~~~~~~~~~~~~~~

The first draw (seed 1, five rows) had four rows caught and one missed. Row P004 halved the subband table's retire deadline (``deadline[6:1]`` for ``deadline[5:0]``), which the scatter testbench did not see until its version-switch timing tests were added; it is caught now.

The second draw (seed 2, six rows) took five lines of the mesh link and scatter RTL, judged by the two-link testbench and the scatter testbench, and one line of the pin table. The scatter row (P008) and the pin row (P011, an LVCMOS25 input made LVCMOS33 in a 2.5 V bank) were caught at once. The four mesh rows were missed on the first run:

* P009 and P010 change reset values that are never seen (the register is loaded before its first use), so they are marked equivalent, and rows P012 and P013 were drawn in their place (seed 3). P012 is equivalent as well (a one-cycle credit pulse after reset meets the link's down state, where the credit limit is ignored), and P014 was drawn for it (seed 4). P013 and P014 are caught.
* P007 makes a link ask for a table copy right after reset. The two-link testbench now checks every copy request against the training messages the peer has sent, and catches it.
* P006 makes a mesh lane lock on its first comma instead of its fourth. The specification did not state the lock rule for mesh lanes; it does now, and a single-lane test in the two-link testbench's CI set (``lane_lock``) catches the fault. No two-link scenario shows it, because a lane that locks early on a clean line still aligns correctly.

The pin checks compare the table with the device and the bank plan, and not with the board. A port moved to a free ball of its planned bank, an LVDS input changed to LVCMOS25 in a 2.5 V bank, or a halved clock frequency passes ``syn/io_test/run.sh`` once the LPF is regenerated. Rows with these faults will be missed until the checks know more of the board.

RAM write drivers
-----------------

The specification forbids an asynchronous reset on any flop that drives an
EBR or LUT RAM write enable, address or data (see Resets). An RTL simulation
changes every flop at the same instant, so it cannot show what goes wrong,
and the rule is checked on the synthesized netlist instead.
``scripts/check_ram_drivers.py`` reads the Yosys JSON of ``synth_ecp5`` and
walks back from every write pin through ``LUT4``, ``PFUMX``, ``L6MUX21``,
``CCU2C`` and the read side of ``TRELLIS_DPR16X4`` until it meets a flop, a
RAM output, an I/O cell or a port. It reports every ``TRELLIS_FF`` with an
asynchronous reset that it reaches this way, with the RAM cell and pin, the
cells in between and the flop's source line, and fails if any path is left.

.. list-table:: Pins that count
   :header-rows: 1

   * - Cell
     - Write pins
   * - ``PDPW16KD``
     - ``DI0`` to ``DI35``, ``ADW0`` to ``ADW8``, ``BE0`` to ``BE3``,
       ``CEW``, ``CSW0`` to ``CSW2``
   * - ``DP16KD``
     - ``DIA`` and ``DIB`` (at 36 bits port A writes through both), and of
       every port whose ``WE`` is not tied low its address, ``CE``, ``WE``
       and chip selects
   * - ``TRELLIS_DPR16X4``
     - ``DI``, ``WAD``, ``WRE``

Read addresses, read enables, output register enables and resets and the
clocks do not count, because they cannot change what is stored. A flop counts
as asynchronously reset when its ``SRMODE`` is ``ASYNC`` and its ``LSR`` is
not tied off (``REGSET`` only tells a set from a reset, and an asynchronous
load counts too), or when the design holds a ``GSR`` cell and the flop's
``GSR`` is not disabled. A flop with ``SRMODE`` ``LSR_OVER_CE`` takes its
reset at a clock edge and ends a path like any other flop. A reset net that
reaches RAM write pins only through the ``LSR`` or ``CE`` of flops is
therefore never reported. A reset net used as logic, as in ``we = valid &&
!rst``, is reported, because it comes from a ``reset_sync`` flop with an
asynchronous set and clears the enable in mid-cycle. A ``LUT4`` input that
its ``INIT`` ignores is not followed. ``MULT18X18D`` and ``ALU54B`` are
taken as logic from every input to every output, because their registers can
be bypassed, and every other hard cell ends a path. A cell type the script does not know stops it with exit
status 2, and so do a missing or unreadable netlist and a netlist without a
RAM write port.

``tests/ram_drivers/allow.txt`` can name paths shown to be harmless by RAM
cell and flop net pattern, with the reason. An entry that matches no path
fails the check, so the list cannot go stale. It is empty.

``make -C tests/ram_drivers test`` synthesizes two small designs in
``tests/cases``. ``ram_reset_planted.sv`` drives an EBR's byte enables,
address and data and a LUT RAM's address from asynchronously reset
registers, and gates the LUT RAM write enable with the reset itself, and
every one of those 59 paths must be reported and nothing else.
``ram_reset_clean.sv`` holds the same RAMs with write-side registers that
take the reset at a clock edge, and an asynchronously reset counter beside
them, and must pass. The unit test also checks the allow list, a stale
entry, an unknown cell type and a missing netlist. ``make -C tests/ram_drivers
node`` checks ``build/node/node.json`` and fails unless ``make synth``
finished, so a netlist left over from a failed synthesis is never taken.

On the whole node the first run found 30 paths, all of one kind. The
``wr_full`` flag of ``async_fifo`` had an asynchronous reset and gated the
storage write of every digitizer character FIFO (ten FIFOs, three
``TRELLIS_DPR16X4`` each), so a reset could switch a write on in mid-cycle.
It now takes the reset at a clock edge, and the node passes with 134 RAM
cells, 5,144 write pins and 8,642 asynchronously reset flops. Until the mesh
links are built, the three peer reorder stores have no writer, and the
table copies for the training messages and the link-side write port of the
copy used by scatter are removed by synthesis, so those paths are not
checked yet. The same check on an out-of-context synthesis of scatter, where
the copy ports are inputs, reports 65 paths on the four table copies. The
asynchronously reset ``copy_write_now`` drives the link-side write enable and
the select between copy and lookup address, and the asynchronously reset
lookup address registers of scatter reach the same address pins through that
select. The node check will fail on them once the mesh links drive the copy
ports. The reorder buffers out of context, with all four stores written,
pass.

Netlist simulation
------------------

``make netlist-sim`` runs the smoke test of the node testbench (``top_ci``
and its planted beamlet) on the netlist of ``make synth``. The JSON netlist
is written out as Verilog by ``tests/netlist/write_netlist.sh``, and the
testbench is built on it as on the RTL, without the bound reset checks
(their modules are flattened away) and with the ``packet_enable`` probe
compiled out. Every beamlet frame and register reply is compared with the
reference model, so a pass shows that synthesis kept the function of
everything ``top_ci`` reaches. It says nothing about timing, because the
netlist carries no delays.

Each cell type has exactly one model:

.. list-table::
   :header-rows: 1

   * - Cells
     - Model
   * - ``LUT4``, ``TRELLIS_FF``, ``CCU2C``, ``PFUMX``, ``L6MUX21``,
       ``TRELLIS_DPR16X4``
     - ``common_sim.vh`` and ``ccu2c_sim.vh`` of the installed Yosys, read
       where they lie through ``tests/netlist/ecp5_cells.v``
   * - ``DP16KD``, ``PDPW16KD``, ``MULT18X18D``
     - ``sim/ecp5``
   * - I/O and clocking cells
     - ``sim/ecp5``
   * - ``$_TBUF_`` (the MDIO driver)
     - ``tests/netlist/ecp5_cells.v``

Yosys's ``cells_sim.v`` is not read. Its ``DP16KD`` is an empty black box
that would clash with ours, it has no ``PDPW16KD`` or ``MULT18X18D``, and
its vendor flip-flop and buffer wrappers are not used by ``synth_ecp5``.
Note that ``TRELLIS_FF`` starts every flop at its reset value, as the device
does after configuration, so the netlist run cannot show a flop that lacks
a reset. That is the job of the four-state run below.

Yosys maps behavioural memories to ``DP16KD`` at 9, 18 and 36 bits, with
byte enables on the low address pins and the upper half of a 36-bit word on
port B's data pins. ``make -C tests/netlist rams`` synthesizes
``tests/cases/netlist_rams.sv`` (one memory of each shape, all initialized,
the 9-bit one written and read on both ports) and compares the netlist on
our model with the RTL, first over every initial word and then over 20,000
random cycles. The same design with one initial word changed must fail
(``rams-planted``).

Four-state run
~~~~~~~~~~~~~~

``make -C tests/netlist four-state`` runs the whole node in Icarus from an
unknown start and checks that no control output is X or Z once the node is
out of reset. ``tests/netlist/generic_netlist.sh`` has Yosys write a generic
netlist of ``node_top`` with the hierarchy kept, the logic as gates and each
register as a whole word. A register starts at the RTL's initial value,
written as a reg initializer, or else at X, and an inferred memory has no
initial block unless the RTL gives one. The RAM primitives that the RTL
instantiates keep our models, which start from their ``INITVAL`` contents
(zero unless set), as the device loads them at configuration. Enables and
synchronous resets become multiplexers ahead of plain flops (``dffunmap``),
because a flop written as ``if (enable)`` holds its value when the enable
is X. The clock supervisor waits 64 ``osc_clk`` cycles for a stable lock
instead of 2,048, to keep the run short.

The testbench starts the reference, both digitizer clocks and the three
receive clocks at time zero, keeps the digitizer lanes and the mesh inputs
low, and waits until every domain reset at the top level is known and low.
Port 0 then gets three requests before the first PPS (a ``design_id`` read,
a timing load with 16 blocks per sync, and the headers and
``packet_enable`` of all three ports) and three during the traffic (an MDIO
read of PHY 1, a weight row write and counter reads). From 1 us after the
resets end to 150 us after the PPS it checks these 40 bits at every change:

.. list-table::
   :header-rows: 1

   * - Output
     - Must also change
   * - ``led[3:0]``, ``phy_reset_n[2:0]``
     - no
   * - ``rgmii_txc[2:0]``, ``rgmii_tx_ctl[2:0]``, ``rgmii_txd[11:0]``
     - yes
   * - ``phy_mdc``, ``phy_mdio`` (with its pull-up), ``mdio_oe`` inside
       ``node_top``
     - yes
   * - ``mesh_tx_clk[2:0]``, ``mesh_tx_lane[8:0]``
     - yes

A mesh lane turns unknown for good with one unknown byte, because the
running disparity of its encoder then stays unknown. The run fails on a bit
that is ever X or Z, a bit of the second column that never changes, a port
with fewer than two beamlet frames, an unanswered request, a link without a
training message (K23.7 counted on its first lane), a domain that returns to
reset, or a run without its verdict line. It names every bit's first
unknown value with its time.
``make -C tests/netlist planted`` removes the reset of ``mdio_oe`` in a copy
of the RTL, and the run must then report ``mdio_oe`` and ``phy_mdio``
unknown.

Line coverage
-------------

``make coverage`` builds every Verilator testbench a second time with
``--coverage-line``, each into its own folder under ``build/coverage``, so the
normal builds are left alone. It runs the CI set of each testbench (the same
tests as ``make ci``), merges the data of each testbench with
``verilator_coverage`` and reports the lines of ``rtl/`` per file, per unit
folder and per testbench. Three job slots are shared out among the
testbenches (two for the node testbench, one for each other). Every run
writes its own data file (``+verilator+coverage+file+``), because a Verilator
simulation overwrites ``coverage.dat`` in its working folder when it ends.

.. list-table:: Testbenches and what they run
   :header-rows: 1

   * - Testbench
     - Runs
   * - Node at the pins (``tests/top``)
     - the ``ci`` group, every domain reset and the pin cases among them
   * - Station (``tests/station``)
     - ``station_errors``
   * - Two links pin to pin (``tests/mesh/link``)
     - the ``ci`` group and the single-lane test
   * - Mesh front end and mesh core
     - their ``test`` targets
   * - Control, digitizer, scatter, reorder, beamformer, Ethernet
     - their ``test`` targets

A line counts when Verilator gives it a line point, which it does for every
statement in a procedural block and every branch arm (``if``, ``else``,
``case`` items, ``default``). Continuous assignments, declarations,
comments and branches of a ``generate`` that is not elaborated have no
point and do not count. A line is covered when at least one instance of its
module executes it in at least one run. The builds name their sources by
different paths (relative in the pin-level builds, absolute in the unit
builds), so the paths are taken relative to the repository before the data is
joined. Primitive models in ``sim/`` and testbench files are left out.

Two figures come out of a run: the node testbench alone, and all
testbenches together. We judge the release requirement (90 % of the RTL's
lines) on the combined figure. The node testbench meets its three peers
through models written from the specification, so the link error paths,
training retries and one-way cuts of the real link RTL are only reached in
the two-link and station testbenches, and the unit testbenches reach
parameter settings and error cases that the node's pins cannot provoke in a
short run. Read literally, "the testbench" would be the node testbench, so
its figure is reported and checked on its own as well, and stays a listed
miss while it is under 90 %.

.. list-table:: Coverage checks (``make full``)
   :header-rows: 1

   * - Check
     - Passes when
   * - ``line-coverage``
     - every testbench passes its CI set in the coverage build, every design
       file that holds statements has data, and the combined figure is at
       least 90 %
   * - ``line-coverage-node-testbench``
     - the node testbench alone covers at least 90 %
   * - ``line-coverage-planted``
     - the clean data passes at a minimum one point under its own figure, and
       each planted input fails for its own reason

The planted inputs are a data file naming a file under ``rtl/`` with as
many unreached lines as the design has (written by the check itself), a
data file with a line that does not parse (``tests/cases/coverage_unparsed.info``),
and a minimum 0.1 point above the measured figure. A missing
``verilator_coverage``, a testbench that leaves no data and a missing run
all fail the report, and so does data from testbenches that ran on different
trees of ``rtl/``, ``tests/`` and ``sim/`` (``--only`` runs some testbenches
again and keeps the data of the others). A commit of scripts or documents
alone does not count as a different tree.

A run leaves ``report.md`` (figures per unit, file and testbench),
``summary.json`` and ``uncovered.txt`` in ``build/coverage``. The last lists
every line that no testbench reaches, and every line that only the other
testbenches reach, with its source text.

Checks and where they run
-------------------------

``make ci`` runs the checks that ``scripts/run_checks.py`` lists for CI in two
stages, up to five side by side: lint, the reference-model tests, the
primitive models, the I/O clocking place and route, every unit testbench
(the mesh front end, the two-link testbench and the short station scenario
among them), whole-node synthesis with packing and the top-level testbench
build first, then the planted-fault table, the RAM write driver check on the
node's netlist and the top-level scenarios. ``make full`` adds
whole-node place and route on both grades, the long top-level run, every
unit's own planted faults, the out-of-context runs of every unit on the
grades they were built for, the four-state beamformer run, the smoke test
on the synthesized netlist, the four-state node run with the ``DP16KD``
model check, the protocol models and line coverage. A check named in
``tests/known_misses.txt`` still runs. Its entry gives a pattern for the
lines by which the check reports a failed item and the exact failure lines
expected, and it is reported as a known miss only when it exits with an
ordinary failure status, prints every expected line and no other failure
line, and shows no crash. A time-out, a crash, another failure line or a
pass fails the run, so the list cannot go stale or hide a new failure.

Each check the project writes was seen to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input it failed on
   * - RAM write drivers (``scripts/check_ram_drivers.py``)
     - ``tests/cases/ram_reset_planted.sv`` in every run, and the
       digitizer character FIFOs of the whole node before their fix
   * - Lint (``scripts/lint.sh``)
     - a width mismatch and a hidden declaration in the top level, fixed
       since
   * - Pin check (``scripts/check_pins.py``)
     - ``tests/cases/pins_bad.csv``, compared with its expected findings in
       every run
   * - Unit testbenches
     - each unit's planted faults (``make full``)
   * - Top-level testbench
     - ``top_planted_top_ci`` flips one payload byte of an expected frame in
       every CI run and must see exactly one failure, on the netlist too
   * - ``DP16KD`` model check (``tests/netlist/ram_models.sh``)
     - a netlist with one changed initial word, in every run
   * - Four-state node run (``tests/netlist/four_state.py``)
     - a copy of the RTL whose ``mdio_oe`` has no reset, in every run
   * - Top-level checks at the pins (receive counters, PHY model, eye scan,
       ``packet_enable`` edge, beamformer counters)
     - the bad inputs listed in the top-level testbench README, run once
       by hand, and a receive parser that answered a cut ARP request
   * - Protocol models
     - ``make -C model check-faults``, one planted rule per property
   * - Planted-fault runner
     - rows that cannot be found, do not build or are missed (a hand-made
       bad table)
   * - Line coverage (``scripts/coverage.py``)
     - a data file of unreached lines, a data file with an unparsed line and
       a minimum above the measured figure, in every ``make full``
   * - Check runner
     - a listed miss that passed (``top-reference-loss`` after its fix) was
       reported as a failure
   * - Primary clock check (``syn/node/check_globals.py``)
     - the log of a whole-node run from before the DCCA reordering, where 13
       DCCA clocks got only 8 lines, the same log without the reordering
       plan, and a log of a run with the reset globals edited so that
       ``link_rst`` took global 2
   * - Unit resource table (``scripts/unit_resources.py``)
     - a beamformer grown by a fifth, a multiplier planted in control, an
       instance of no unit, a flattened netlist and an EBR total unlike the
       flattened one (``tests/flow``, every CI run)
   * - Drive and slew settings (``scripts/check_pins.py``,
       ``scripts/check_release_pins.py``, ``syn/io_test/check_io_settings.py``)
     - a missing and an unbuilt drive in ``pins_bad.csv``, a drive, a slew
       and a missing drive planted in the grade-7 copy of the release pin
       case, and a configuration with a lost drive or a changed slew
   * - Quoted hashes (``scripts/check_hashes.py``)
     - the release notes as they stood at 64bf5c8, a hash with its first
       digits only, an unknown full hash (``tests/release``, every CI run)
