Integration notes
=================

Avarua-WDU is delivered as one hard block, ``wdu``, for each of the 64 compute clusters. This chapter lists what the
cluster around it must provide and what it may rely on.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source
     - Notes
   * - ``clk``
     - 1.1 GHz, or 1.25 GHz in the faster grade
     - Cluster clock
     - Enters at the middle of the west edge. Port budgets count from the mean arrival at the port registers.
   * - ``pclk``
     - 100 MHz
     - APB clock
     - Asynchronous to ``clk``. Both crossings are inside the register block.

In scan shift both clocks run at 100 MHz, with ``scan_en`` and ``scan_mode`` at 1.

Resets
------

``rst_n`` and ``presetn`` are active low and may be driven asynchronously. Each is synchronized to its own clock on
assertion and on release, so the block takes two cycles of its clock to enter and to leave reset. Each must be held
low for at least four cycles of its clock, with the clock running. The two may be applied in any order, alone or
together. While the ``clk`` domain is in reset, ``dma_ready`` and ``tile_ready`` are 0, and while the ``pclk``
domain is in reset, ``apb_pready`` is 0.

Port timing
-----------

Every input is assumed driven by ``BUFx2_ASAP7_75t_L`` and every output loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Input delay
     - Output delay
   * - DMA (``dma_*``)
     - west
     - ``clk``
     - 500 ps
     - 500 ps
   * - APB (``apb_*``)
     - west
     - ``pclk``
     - 5 ns
     - 5 ns
   * - Scan (``scan_*``)
     - west
     - shift clocks
     - 40% of the period
     - 40% of the period
   * - Activation in (``act_in``)
     - north
     - ``clk``
     - 410 ps
     -
   * - Activation out (``act_out``)
     - south
     - ``clk``
     -
     - 410 ps
   * - Tile read (``tile_*``)
     - east
     - ``clk``
     - 365 ps
     - 365 ps

In the functional mode every port path starts or ends at a flop, and no port is wired to a macro pin or through
combinational logic to another port.

Latencies
---------

``act_out`` repeats ``act_in`` exactly two cycles later, through resets. Tile-read data follows its request by three
cycles. The array schedule may rely on both numbers.

The array samples ``tile_ready`` and reads a tile from the cycle after it has seen the tile's bit at 1, as its 365 ps
budgets require. An array that reads one row per cycle and releases each tile with its last read gets a tile every 64
cycles up to 50% density. Reads in any cycle in which the tile's bit is 1, the cycle in which it rises included, are
served and never hold the drain. A read requested together with a release can delay the tile's next rise by one
cycle (interface, Tile read port).

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, on M9 vertical straps at the top of the block's grid, 17 for
each net at a pitch of 10.8 um. M8 carries horizontal straps below them. The cluster's grid connects on M9 over the
whole block. Signals use M1 to M7 only. The block's own static drop limit is 2% of the supply on each rail with its
pins held at the nominal supply, and the drop of the cluster grid above the pins adds to that figure. The README
gives the measured drop.

At the workload at SS the block draws 60.83 mW at 1.1 GHz and 61.57 mW at 1.25 GHz, the A0 ECO layouts that are
handed off 61.20 and 61.95 mW, and A1 61.21 and 61.96 mW, about 97 and 98 mA from the 0.63 V supply (runs R40 and
R41). The
macros take 48.3 mW of it, of which
40 mW is the fixed figure of the specification for the ten instances; their clocks run only in the cycles that
access them. The figures of the next paragraph are those of the sizing case, with every macro clocked in every
cycle, which draws more.

The pins are taken as ideal, so the current that runs along an M9 strap between two of the cluster's contacts is the
cluster's share. The strap over the tile column carries the most, 27 mA of the block's 128 mA on ``VDD``, and up to
166 uA per um of its length (run R8). An M9 strap of 1.6 um has 0.25 ohm/um, so with contacts P um apart the drop
midway between them is about 5.2 P\ :sup:`2` uV. Contacts at most 20 um apart on every M9 strap keep it within
2.1 mV.

Test
----

Full scan in sixteen chains, ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 are clocked by ``clk`` and chain 15 by
``pclk``. Every chain inverts, because the scan flops have only an inverted output. The 42 spare flops are in no
chain.

Revisions
---------

Two revisions of the block exist in each grade, and ``ID`` tells them apart: bits 15 to 0 read 0x0001 in A0 and
0x0002 in A1. A1 is A0's tapeout database, the kit-update ECO layout, with a metal-only patch. Its cells, places,
fill, pins, clock tree, power grid, and wiring on M6 to M9 and V5 to V8 are those of A0, so it differs from A0 only
in the masks of M1 to M5 and V1 to V4, and it has the same abstract, pins and port timing budgets. Its timing models
and parasitics are its own, since about 150 nets were routed again. The cluster integrates either revision without
change, and software that reads the error counters should treat 0xFFFF in A1 as at least 65,535 errors.

Hand-off views
--------------

``make handoff`` writes the views of the block into ``build/handoff/`` from a routed database and the DEF, GDS and
netlist that the flow wrote from it. The inputs are named by ``HANDOFF_DB``, ``HANDOFF_DEF``, ``HANDOFF_GDS`` and
``HANDOFF_NETLIST``, the extraction rules by ``HANDOFF_RCX_RULES`` and the kit's ``setRC.tcl``, whose via lines give
the cut resistance, by ``HANDOFF_SET_RC_TCL``. They default to the kit-update ECO's database and files and to the
updated kit, whose views are the released ones. ``make handoff`` runs ``make final`` first and builds the ECO where it
is missing, so a clean checkout gets every view from the one command. The frozen layout is handed off by setting them
to its own files and to the platform's ``rcx_patterns.rules`` and ``setRC.tcl``. Every view is a make target of its
own, so a second run rebuilds only what its inputs changed. The checks below run on every build and leave their
figures in ``build/handoff/check.txt``, which is written only when all of them pass.
``make handoff GRADE=1g25`` writes the views of the 1.25 GHz grade's ECO layout into ``build/handoff_1g25/`` in the
same way. ``make handoff-a1`` writes revision A1's views from its patched layout into ``build/handoff_a1/``, and
``build/handoff_a1_1g25/`` with ``GRADE=1g25``, building the metal patch first where it is missing. The figures
below are those of the layouts of runs R40 (1.1 GHz) and R41 (1.25 GHz), A0's ECO layouts and A1's patched ones. Each set took about a minute, one
four-thread session at a time.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Written by
     - Left out
   * - ``wdu.gds``
     - Layout
     - Copy of ``HANDOFF_GDS``
     - Nothing
   * - ``wdu.lef``
     - Abstract
     - ``write_abstract_lef -bloat_occupied_layers``
     - Antenna data, routing inside the block
   * - ``wdu_ss.lib``, ``wdu_tt.lib``, ``wdu_ff.lib``
     - Timing model of the functional mode
     - ``write_timing_model``, one session for each corner
     - Scan shift, internal paths, power
   * - ``wdu.v``
     - Netlist
     - ``write_verilog`` from the database
     - Fill, decap and tap cells, supply connections
   * - ``wdu_ss.spef``, ``wdu_tt.spef``, ``wdu_ff.spef``
     - Parasitics
     - ``extract_parasitics`` with the kit's ``rcx_patterns.rules`` and cut resistance
     - Nets that end on one cell pin
   * - ``wdu_func.sdc``, ``wdu_shift.sdc``
     - Constraints of each mode
     - ``write_sdc`` after reading ``constraints/wdu_<mode>.sdc``
     - The port-budget procedures, replaced by their results

The GDS is checked against the DEF that sign-off reads. It must have the single top cell ``wdu``, the DEF's outline
(183.384 x 214.920 um) and, master by master, the DEF's placed cells (124,337 of 178 masters at 1.1 GHz, 124,815
of 249 at 1.25 GHz, in both revisions). The DEF must in turn
have the database's instance count and die area.

The abstract has the full outline, the 1,992 signal pins (904 shapes on M4 at the west and east edges, 544 each on M5
and M7 at the north and south edges) and the two supply pins. ``VDD`` (class POWER) and ``VSS`` (class GROUND) each
take the block's own straps as pin shapes, 20 horizontal ones on M8 and 17 vertical ones on M9. Every layer that
the block uses, M1 to M9 and the threshold-voltage layers, is obstructed over the whole outline, so the cluster routes
no signal across the block and reaches its supply only through these pins. The check reads the abstract back with
``read_lef`` and fails unless both supply nets have shapes on M8 and on M9, the outline equals the die and the
signal pins equal the database's ports. The kit's LEF has no antenna rules, so the abstract has no antenna data.
A1's abstract holds the same lines as A0's in each grade, with the supply pins in another order.

The timing models are written from the functional constraints as ``write_sdc`` gave them, without their
``set_driving_cell`` lines, because ``write_timing_model`` counts an input's driving cell into every arc, the clock
port's included. The constraints' derates (5% for on-chip variation, 10% on the macros) are in force. They enter the
setup and hold checks and the minimum periods, so the cluster must not derate these again. At SS the first entry of
the ``dma_valid`` setup check is 9.7 ps and that of its hold check 175.0 ps in A0 (9.4 and 175.3 ps in A1), and
-57.5 and 194.7 ps at 1.25 GHz (-57.6 and 195.0 ps in A1). Each corner is written in a session that has
loaded only that corner's libraries. A model written from an earlier layout with both SS and FF loaded took the SS
minimum period of ``clk`` at FF (890.4 ps for 484.1 ps), though its clock-to-output arcs were right. Each model contains the following.

.. list-table::
   :header-rows: 1

   * - Pins
     - Arcs
   * - 845 inputs
     - Setup and hold checks against ``clk`` or ``pclk``
   * - ``rst_n``, ``presetn``
     - Setup check only, because the constraints take no hold on the reset inputs
   * - 1,110 outputs
     - A late and an early clock-to-output arc each, the early one marked by ``sdf_cond``
   * - ``clk``, ``pclk``
     - Minimum period, minimum pulse width and the clock tree's early and late insertion
   * - ``scan_en``, ``scan_mode``
     - None, since both are held at 0 in the functional mode
   * - ``apb_paddr[1:0]``, ``apb_pwdata[31:3]``
     - None, since the block does not read them

The macros have only a typical view, which stands in at SS and FF too. The port arcs start or end at flops and pass
through no macro, but the minimum periods cover the internal paths, macro paths among them, so at SS and FF they are
estimates.

.. list-table::
   :header-rows: 1

   * - Corner
     - Least early clock to output
     - Greatest late clock to output
     - ``clk`` minimum period
     - ``pclk`` minimum period
   * - SS, 1.1 GHz, A0
     - 247.2 ps
     - 585.1 ps
     - 864.6 ps (estimate)
     - 704.3 ps (estimate)
   * - TT, 1.1 GHz, A0
     - 175.6 ps
     - 423.6 ps
     - 616.2 ps
     - 481.6 ps
   * - FF, 1.1 GHz, A0
     - 133.6 ps
     - 338.5 ps
     - 487.7 ps (estimate)
     - 358.0 ps (estimate)
   * - SS, 1.1 GHz, A1
     - 248.7 ps
     - 585.1 ps
     - 864.6 ps (estimate)
     - 705.5 ps (estimate)
   * - TT, 1.1 GHz, A1
     - 175.8 ps
     - 423.8 ps
     - 616.3 ps
     - 482.5 ps
   * - FF, 1.1 GHz, A1
     - 133.8 ps
     - 338.7 ps
     - 487.7 ps (estimate)
     - 358.7 ps (estimate)
   * - SS, 1.25 GHz, A0
     - 298.8 ps
     - 564.4 ps
     - 789.4 ps (estimate)
     - 808.0 ps (estimate)
   * - TT, 1.25 GHz, A0
     - 212.2 ps
     - 417.6 ps
     - 570.5 ps
     - 551.0 ps
   * - FF, 1.25 GHz, A0
     - 162.2 ps
     - 335.6 ps
     - 459.0 ps (estimate)
     - 409.0 ps (estimate)
   * - SS, 1.25 GHz, A1
     - 300.7 ps
     - 571.1 ps
     - 789.3 ps (estimate)
     - 819.8 ps (estimate)
   * - TT, 1.25 GHz, A1
     - 213.4 ps
     - 417.6 ps
     - 570.5 ps
     - 558.5 ps
   * - FF, 1.25 GHz, A1
     - 163.1 ps
     - 335.7 ps
     - 459.0 ps (estimate)
     - 414.1 ps (estimate)

The check reads the three models back with ``read_liberty``. Their pins must equal the database's ports, and each of
the four figures above must grow from FF to TT to SS, which the mixed-corner model above fails.

The netlist is the database written without its CORE SPACER and CORE WELLTAP cells, that is fill, decap and taps.
It holds 34,684 instances at 1.1 GHz and 34,720 at 1.25 GHz in both revisions, the 10 macros, the tie cells and the
1,008 spare cells included, and must name the same cells as
``HANDOFF_NETLIST``. It has no supply connections and serves simulation and timing.

The kit's extraction rules hold a single model, so the three SPEF files carry the same values. They are named by
corner so that a cluster reads each with ``read_spef -corner``. Each holds 36,458 nets in A0 and 36,499 in A1
(36,476 and 36,516 at 1.25 GHz) with their coupling
capacitances, which is every signal net that has wires or a port. Nets that end on a single cell pin have no wires
and are left out. The check counts the nets of each file against the database and fails on any net of two or
more pins without wires.

The technology LEF gives no cut resistance, and a database holds it only where a step of its flow set it. A1's
database is read from the LEF and a DEF and holds none, so the extraction sets the kit's values itself (17.2 ohm a cut
on V1 to V3, 11.8 ohm on V4 and V5, 8.2 ohm on V6 and V7, 6.3 ohm on V8). It also clears any resistance that an
earlier extraction left on the technology vias of a saved database, which the extractor would take first. The
extractor adds a via into the wire beside it, up to 50 ohm a resistor, so most vias are hidden in longer resistors. A
via that stands alone between two nodes is written at exactly its value, however, and the resistors of a net add up to
at least its vias. The check takes every via of the database's signal wiring at the kit's value for its cut layer,
with the cuts of one via in parallel, and each file must hold resistors of one via at these values and no net below
the sum of its vias. Extracted without cut resistance, a via gets a stand-in value that no resistor matches (about 28
ohm on V1, more than the kit's), and where the stand-in is the smaller, the nets whose vias outweigh their wires fall
short as well.

The constraints of each mode are read with the clock tree marked as built and the SS parasitics loaded, so the port
delays refer to the register nearest the mean clock arrival at SS (``-reference_pin``) and both clocks are
propagated. ``write_sdc`` then gives a file that sources nothing, which a grep for ``source`` confirms, and that
names each port, pin and library cell outright. Read alone, it must give the same worst slacks at SS as the mode's
own constraints. These slacks only compare the two files, since sign-off judges hold at FF.

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst setup slack at SS
     - Worst hold slack at SS
   * - func, 1.1 GHz, A0
     - 44.45 ps
     - 25.87 ps
   * - shift, 1.1 GHz, A0
     - 4251.63 ps
     - 25.87 ps
   * - func, 1.1 GHz, A1
     - 44.45 ps
     - 25.87 ps
   * - shift, 1.1 GHz, A1
     - 4251.61 ps
     - 25.87 ps
   * - func, 1.25 GHz, A0
     - 10.57 ps
     - 30.63 ps
   * - shift, 1.25 GHz, A0
     - 4141.18 ps
     - 30.63 ps
   * - func, 1.25 GHz, A1
     - 10.75 ps
     - 30.63 ps
   * - shift, 1.25 GHz, A1
     - 4131.44 ps
     - 30.63 ps

Not checked: the GDS against the database other than through the DEF, the parasitic values against another
extractor, and the timing models against flat timing of a cluster, since no cluster exists yet.

Releases
--------

Each release is one clean ``make signoff SIGNOFF_ARGS=--record`` of one commit, from an empty build folder, followed
by ``signoff run --release`` on each configuration. Its run record in ``runs/`` gives the sign-off lines, the
project's own checks and the figures, and later commits of a release change only documents and records.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Release
     - Run, commit
     - Change
   * - 1.0
     - R11, ``b749996``
     - The frozen block at 1.1 GHz and its kit-update ECO, both signed off.
   * - 1.1
     - R17, ``76d0cff``
     - Hold repair by cause (R12 to R16), with goals against release 1.0 for hold cells, overflow, placed cells,
       cell area, power and setup slack.
   * - 1.2
     - R23, ``ec8800f``
     - The 1.25 GHz grade and its ECO (R18 to R20), and a keep-out in front of the tile pins (R21, R22). The
       1.25 GHz ECO fails only sign-off's ``frozen:logic``, a fault of the command, and is not released.
   * - 1.3
     - R27, ``5e52070``
     - Each SRAM macro clocked only in the cycles that access it, the register block's ``pclk`` registers behind
       gates (R25), the ``presetn`` reset select as a library cell (R26), and synthesis at high effort. Power at the
       workload fell from 80.49 to 60.41 mW at 1.1 GHz.
   * - 1.4
     - R31, ``5a32ac4``
     - Spare groups and revision ties in the base layers (revision A0, R28), and revision A1 as a metal-only patch
       of each grade's tapeout database (R29, R30).
   * - 1.5
     - R33, ``abe26da``
     - The design's own hazards as planted faults in sign-off, and a guard on the start layout of the A1 patch. No
       design change: every DEF equals R31's.
   * - 1.6
     - R34, ``38b4a28``
     - The two surviving mutants answered: mutant 12 by a worked case within the interface (R35), mutant 20 by an
       induction proof that its state is not reached from reset (R36). No design or bench change: every DEF equals
       R33's.
   * - 1.7
     - R37, ``54ea1c7``
     - A fill starts to drain only with its first bitmap read, the ``clk`` domain holds ``ENABLE`` at 0 while
       ``presetn`` is asserted, the design's assertions are disarmed in test mode, a tile becomes ready with its 64th
       write at full rate and a drain from an empty bitmap queue waits for the value stream (1000 rows per
       kilocycle), and the hand-off extraction sets the via resistance. New layouts of both grades with their ECOs,
       and A1's lists written again.
   * - 1.8
     - R38, ``d259d90``
     - A tile becomes ready one cycle before its 64th write, so an array that samples ``tile_ready``, as the port
       budgets require, gets a tile every 64 cycles. New layouts of both grades with their ECOs, and A1's lists
       written again.
   * - 1.9
     - R40, ``e4b4a08``, and R41, ``c6cb354``
     - A row that meets a read of its tile goes to a one-row holding register, so no read of a ready tile holds the
       drain, and an array that reads from the first ready cycle also gets a tile every 64 cycles. The kit-update
       ECO repairs the scan enable tree. New layouts of both grades with their ECOs, and A1's lists written again.

RTL changes since the freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit ``535f339`` for releases 1.0 to 1.2. Three later changes each had a reason from a report:
the assertions are judged after a first reset cycle (``228e0fb``, netlist unchanged), the expansion unit's shift flags
are declared packed so that sign-off's reader pairs their lanes (``8878101``), and the ingress beat register is gated
on ``ready_q``. Release 1.3 changed the RTL for the power goal, with the macro and register block gates (``7b9123d``)
and the ``presetn`` reset select (``dcdfd7e``). Release 1.4 drives the revision field from tie cells (``b0a8872``),
after which ``ID`` still reads 0x5744_0001. Release 1.7 (``00b27f6``, ``0909ab3``) starts a fill's drain only with its
first bitmap read, holds ``ENABLE`` at 0 in the ``clk`` domain while ``presetn`` is asserted, disarms the design's
assertions in test mode, makes a tile ready with its 64th write at full rate, and holds the first row of a drain that
starts from an empty bitmap queue until the value stream stops reading. Release 1.8 (``4849571``, ``6f8a154``,
``ccd703e``) makes a tile ready one cycle before its 64th write and answers a read of that row made in the first ready
cycle from the write stage. Release 1.9 (``06a86ae``, ``44a902e``) sends a row that meets a read of its tile at the
macros to a one-row holding register, so no read holds the drain. A1's changes are patches in ``eco/a1`` that make
applies to copies, so ``rtl/`` holds A0. The x-check and scan benches and the model stay as locked and pass unchanged
on A0. The testbench gained the tests of releases 1.7 to 1.9, its array samples ``tile_ready``, and its bound on a
tile's ready time after its release follows the interface (63 cycles). The outline is frozen at a core of 179.280 x
210.600 um and a die of 183.384 x 214.920 um.

A new A1 patch
~~~~~~~~~~~~~~

The A1 patch lists (``eco/a1/patch_wdu.tcl``, ``eco/a1/patch_wdu_1g25.tcl``) name A0's gates and nets as synthesis
named them in the grade's tapeout database, and each has a digest (``eco/a1/start_wdu.txt``,
``eco/a1/start_wdu_1g25.txt``) of what it reads there: every instance that it names, with its master, place,
orientation and the net on each pin, and every net that it touches, with its pins. The metal stage holds its start
layout to the digest before its first operation and stops on the first difference, naming it. A change elsewhere in
the database, outside the objects that the list reads, passes this check and is judged only by the patch report and
A1's sign-off. A new tapeout database
(after a change of tools, libraries or the RTL) therefore needs its list written again: read the changed registers'
gates and nets and the wiring layers of each tap from the new tapeout DEF, choose spares near them, write the list,
then run ``make metal-digest`` (and ``GRADE=1g25``) to write the digest from the new start layout, and commit the
two together. ``make metal-guard`` runs the stage's check alone, and sign-off's fault entry ``start_gate_moved``
shows it stopping on a start layout with one gate moved by a site. The lists and digests of release 1.8's tapeout
databases are kept in ``eco/a1/release_1_8``, outside the build, and run at commit ``d259d90``.
