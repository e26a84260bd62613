==============================================
Checkpoint and alias unit: integration notes
==============================================

``checkpoint_alias`` is one hardened block that holds the speculative
registers, the alias table and the gated store buffer of one VLIW core. You
place four copies, one beside each core's front end. The outline is an L, a
square with its north-east quarter notched, and the notch takes the front
end's decode block. The ports, registers and every timing rule seen at them
are in the port interface document, and the design, floorplan and budgets
in the specification.

Status
======

Release 1.5 is the hand-off of both grades: the metal-only ECO ``fix_1_5``
on the base layers of release 1.4, signed off under its own configuration
in each grade (run 20). It mends two faults of the block's function, which
the release notes describe: protected loads are no longer logged while
``CTRL.ALIAS_EN`` is 0, and after a clk_core reset the trap record reads
empty when ``CORE_READY`` reads 1 again, as the port interface states. No
port, pin box or port budget changed, and no cell or base layer, so the
masks below V1 are release 1.4's. Take the new views of both grades, which
``make eco-handoff ECO=fix_1_5`` (and ``GRADE=1100``) writes from the ECO's
layout into ``build/handoff_fix_1_5`` and ``build/handoff_1100_fix_1_5``:
the netlist, parasitics, timing models and GDS change with the ECO's wires.
The LEF abstract has release 1.4's pins and obstructions, and only the VDD
and VSS pin entries stand elsewhere in the file.
The port interface now also states the power-up order of the two resets
(``core_rst_n`` released no earlier than 40 ns after ``presetn`` has fallen
with pclk running), which your reset controller must keep. The release
notes give each release's contents, figures against the targets and open
weaknesses.

Speed grades
============

Both grades are the same RTL, cell name, outline and pins. The 1,100 MHz
grade takes every pin box from release 1.0, so you can exchange the views
without changing your routing to the block. The port budgets are the same
in picoseconds, so your side of each port keeps its delay, and the grade
gains all of the shorter period inside the block.

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - Grade
     - ``clk_core``
     - Built with
     - Hand-off files
   * - 900 MHz (release 1.0)
     - 1.111 ns
     - ``make eco-handoff ECO=fix_1_5``
     - ``build/handoff_fix_1_5/checkpoint_alias*``
   * - 1,100 MHz (release 1.1, signed off in 1.2)
     - 0.909 ns
     - ``make eco-handoff ECO=fix_1_5 GRADE=1100``
     - ``build/handoff_1100_fix_1_5/checkpoint_alias_1100*``

The file names carry the grade, while the LEF macro, the Liberty cell, the
netlist's module and the GDS structure are all named ``checkpoint_alias``.
Read only one grade's views at a time.

Hand-off views
==============

``make handoff`` builds the views from the routed database of the base,
reads them back in the open timer and copies them to ``build/handoff`` with a
manifest that lists each file's SHA-256 sum and the commit it came from.
``make eco-handoff ECO=NAME`` does the same from an ECO's routed database,
into ``build/handoff_NAME``, and release 1.5's views are those of the ECO
``fix_1_5``. They are the same for all four copies.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Content
   * - GDS
     - The routed block merged with the kit's cells. The SRAM macros have no
       layout in the kit and stay empty cells.
   * - LEF abstract
     - The bounding square of the block with its pins and the M8 supply
       straps, blocked on M1 to M8 over the L only, so the notch is free on
       every layer and M9 is free over the straps. The notch pins lie 0.1 um
       inside the outline, and your wires reach them through openings in
       the M4 and M5 obstructions.
   * - Liberty
     - One timing model per corner (SS, TT and FF), each written in a
       session that loads only its own corner, so the fast model keeps its
       own clock-to-output. The models contain the block's clock tree
       latency, so time them with propagated clocks. Figures that depend on
       the macros rest on their typical-only views and are estimates.
   * - netlist
     - The final Verilog netlist, without fill, with the scan chains stitched
   * - SPEF
     - One file for every corner, since the kit has one set of extraction
       rules
   * - SDC
     - The sign-off constraints of both modes, each written flat from a
       session of its own on the routed block: ``checkpoint_alias.sdc``
       (functional) and ``checkpoint_alias_shift.sdc`` (scan shift)
   * - cell-usage report
     - ``checkpoint_alias_cells.txt``: instances by class (logic, flops,
       clock gates, clock-tree buffers and inverters, hold buffers, tie,
       tap, filler, decap, macros) and by threshold voltage, the count
       outside the approved cell list (zero), the SLVT share, and the
       list's removal rules with the cells that each removed from the
       installed libraries

Clocks and resets
=================

``clk_core`` (1.111 ns) enters on the notch edges and ``pclk`` (10 ns) on
the north edge. The two clocks are asynchronous, and every crossing between
them is inside the block. Deliver each clock itself at its pin. If your pclk
comes from a divider, the divided clock, or its phase, goes to the pin, and
the block derives no clock of its own.

``core_rst_n`` and ``presetn`` are active low and may be asserted and
released asynchronously. Each is synchronized inside and acts as a
synchronous reset, so its clock must run while it is low, and each domain
can be reset alone. The block reports the end of a clk_core reset on
``fe_ready``, and your front end, dispatch and address generation must present
nothing before it is high.

Timing modes
============

The block is signed off in two modes. Both use the same tree, the same
port budgets in picoseconds, 33 ps of setup and 8 ps of hold uncertainty and
a 5% derate. Set the two test controls by case analysis as below.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 20 20

   * - Mode
     - ``clk_core`` period
     - ``pclk`` period
     - ``scan_en``
     - ``test_mode``
   * - func
     - 1.111 ns (0.909 ns in the 1,100 MHz grade)
     - 10 ns
     - 0
     - 0
   * - shift
     - 10 ns
     - 10 ns
     - 1
     - 1

With ``scan_en`` at 0 the chains are idle and every clock gate follows its
functional enable. With ``test_mode`` at 1 each reset synchronizer passes
its pin, so the reset pins reach the flops with a synchronous reset directly.
Hold ``core_rst_n`` and ``presetn`` steady while you shift. The chains'
scan input paths are timed in both modes, because the scan flop's check on
its scan input has no condition on ``scan_en``.

Port budgets
============

Each budget is an external delay measured from the block's mean clock
arrival at its registers, not from the clock pin. An input must arrive
within its maximum input delay after that arrival and stay until the
arrival itself (minimum 0). An output is valid its output delay before the
next arrival and holds until the arrival. Clock skew between the block and
its neighbours must come out of these delays.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - Interface
     - Edge
     - Input delay (ps)
     - Output delay (ps)
     - Clock
   * - ``ex_`` (execution lanes)
     - west
     - 445
     - 500
     - clk_core
   * - ``mem_`` (address generation)
     - south
     - 555
     - none
     - clk_core
   * - ``fwd_`` (forwarded data)
     - south
     - none
     - 500
     - clk_core
   * - ``drain_`` (L1 drain)
     - south
     - 445
     - 445
     - clk_core
   * - ``fe_`` (front end)
     - notch
     - 500
     - 390
     - clk_core
   * - ``apb_``
     - north
     - 4,000 (40% of the pclk period)
     - 4,000
     - pclk
   * - ``scan_in``, ``scan_out`` 0 to 14
     - north
     - 40% of the clk_core period (444 in func, 364 in the 1,100 MHz grade's func, 4,000 in shift)
     - the same
     - clk_core
   * - ``scan_in``, ``scan_out`` 15
     - north
     - 4,000 (40% of the pclk period)
     - 4,000
     - pclk
   * - ``scan_en``, ``test_mode``
     - north
     - 40% of the clk_core period
     - none
     - clk_core
   * - ``core_rst_n``, ``presetn``
     - notch, north
     - bounded to one period of their own clock, no hold check
     - none
     - clk_core, pclk

The reset pins and the paths between the clocks carry the block's only
path exceptions, each a maximum delay of one period of the capturing clock
with its hold check removed. The specification's timing budget lists every
exception with the endpoints that it covers in each mode.

To time the block at the chip from its clock pins, add the mean insertion
delay below to each budget. The figures are the mean clock arrival at the
registers in the routed block, read from sign-off run 16 for both grades.
Macros are clocked 45 ps or more ahead of the flops and are not counted.

.. list-table:: Mean insertion delay from the clock pin (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk_core`` (10,517 flops), 900 MHz
     - 287
     - 214
     - 174
   * - ``clk_core`` (10,517 flops), 1,100 MHz
     - 260
     - 195
     - 159
   * - ``pclk`` (168 flops), 900 MHz
     - 119
     - 92
     - 77
   * - ``pclk`` (168 flops), 1,100 MHz
     - 121
     - 92
     - 77

For example, ``mem_addr`` must arrive by 555 + 287 = 842 ps after the
clk_core edge at the pin at SS, and must hold until 174 ps after that edge
at FF. The timing models carry the same figures, so with them and
propagated clocks no addition is needed.

Power
=====

The block draws 45.3 mW at 900 MHz and 55.6 mW in the 1,100 MHz grade on
the workload at TT, with the specification's 1.5 and 3 mW a macro included
(sign-off run 16; estimates, since the macros have typical views only).
Each macro clock pin is gated inside the block by its own enable, so a
macro's clock runs only in the cycles in which it reads or writes. Budget
your grid for the four copies at these figures. Release 1.2 drew 95.5 and
116.8 mW.

The block's VDD and VSS pins are horizontal straps on M8, 1.6 um wide, each net every
5.4 um with the other between, and your core grid must connect
to every strap. The block routes signals on M1 to M7 only. Static IR
drop inside the block is held within 3% per rail, measured from its M8
straps. The drop of your grid down to the straps adds to it and must be
budgeted at chip level.

Front end and L1 obligations
============================

The block relies on its neighbours for these rules, which
the port interface document states exactly:

* Nothing is presented on ``ex_``, ``mem_`` or ``fe_`` while ``fe_ready`` is
  low. The block ignores such requests.
* Each memory operation carries its region's parity on ``mem_region``. A
  commit comes 6 or more cycles after the last memory operation of the
  region that it closes. The next region's memory operations may enter
  before that commit, and its register writes come in the commit cycle or
  later.
* A region in which a trap was reported is rolled back, never committed.
* A memory operation addresses one doubleword, with a mask that is never
  empty.
* The L1 returns a drained store's bytes to loads presented three cycles
  after the cycle in which it accepted the store, or later.
* ``scan_en`` and ``test_mode`` are 0 in functional operation.

The RTL asserts the region rules and the mask rule in simulation. Keep the
block's RTL, with its assertions, in chip simulations.

pclk domain
===========

The APB slave decodes a 4 KB window (12 address bits) with seven registers
at its base, answers with no wait states, and gives ``apb_pslverr`` for any
other offset. It holds the enables, the set-hash seed and the trap record.
A pclk reset alone restores these registers and leaves the core running. A
write of ``CTRL`` or ``SEED`` that has not reached the core when ``presetn``
falls may be dropped, and the reset values then apply, as the port interface
states under Reset of one domain alone.

Scan
====

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``.
Chain 15 is clocked by pclk and chains 0 to 14 by clk_core. In shift mode
(``scan_en`` at 1) both clocks run at 10 ns. Connect ``test_mode`` to your
test controller, because it hands the resets to the pins. The chain lengths
come with the netlist.

Spare cells and metal-only fixes
================================

From release 1.4, the base layers of both grades hold 40 spare modules, so
that a later fix of the block's function can be made in metal alone, with
no new base layers for the chip. Every module has the same 20 cells, all on
the approved list and all LVT:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Cell
     - Count
     - Instance names
   * - ``SDFHx1_ASAP7_75t_L`` (scan flop)
     - 2
     - ``spare_R_C_sdfh_0``, ``_1``
   * - ``ICGx1_ASAP7_75t_L`` (clock gate)
     - 1
     - ``spare_R_C_icg_0``
   * - ``NAND2x1``, ``NOR2x1``, ``INVx2``
     - 3 each
     - ``spare_R_C_nand_0`` to ``_2``, ``_nor_``, ``_inv_``
   * - ``AOI22x1``, ``OAI22x1``
     - 2 each
     - ``spare_R_C_aoi_0``, ``_1``, ``_oai_``
   * - ``XOR2x1``, ``BUFx4``
     - 1 each
     - ``spare_R_C_xor_0``, ``spare_R_C_buf_0``
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - ``spare_R_C_tiehi_0``, ``spare_R_C_tielo_0``

R and C are the module's row (0 at the south) and column (0 at the west) on
a grid of 7 by 7 points 23.45 um apart over the die's square, less the 9
points in the notch. Points that fall on a macro or its halo move to the
nearest free rows, into the channels between the alias and store-buffer
macros and the strips around them. Every standard cell of the block lies
within 20 um of a module's centre (at most 18.0 um at 900 MHz and 17.7 um
in the grade). The modules take 800 instances and 106 um\ :sup:`2` in each
grade. The spare flops are in the scan chains, clocked by the ungated
clk_core tree, so their chain lengths and the netlist's flop count include
them, and their clocks cost about 0.4 mW (run 18).

A metal-only fix can join spare pins to the design's nets and take pins off
them, with wires on the layers that the ECO settings give the router (M2
to M4). A net that the fix touches loses its old wires on every layer, so a
net that ran on M5 changes M5 and V4 too; M1 and below never change. It can add a few gates of
logic, a state bit on clk_core with scan, a gated clock, a buffer for a long
wire, or invert or re-drive a signal, wherever the nearest module has the
cells. It cannot add, move or resize a cell, change a macro, a pin, the
outline or the clock tree's cells, or repair timing, so a fix is chosen
where its paths have slack (``make eco-sites`` lists such nets by module).
Each fix is signed off as its own configuration with the base's limits and
a ``[frozen]`` table that holds the base layers and every metal layer that
it did not touch, and the project's wiring check holds every untouched net
of the base as it was. Release 1.4 rehearsed such a fix in both grades,
and release 1.5 is one: it uses 17 cells (18 in the grade) of the modules
``spare_1_3``, ``spare_2_3`` and ``spare_3_3``, including the flop
``spare_2_3_sdfh_0``, which keeps its place in its scan chain.
