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

The layout is in progress. Synthesis, placement, routing and sign-off have
not yet run on this block, the side of the outline is not yet fixed, and
none of the hand-off views below exists yet. Until the README reports a
sign-off, treat every figure in these notes as planned.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Content
   * - GDS
     - The routed block, merged with the kit's cells and the macro layouts
   * - LEF abstract
     - The L outline with the notch, the pins, the M8 supply straps, and
       obstructions on M1 to M7
   * - Liberty
     - One timing model of the block per sign-off corner (slow, typical
       and fast). Figures that depend on the macros rest on their
       typical-only timing model and are estimates.
   * - netlist
     - The final Verilog netlist with the scan chains stitched
   * - SPEF
     - The extracted parasitics of the routed block
   * - SDC
     - The functional and shift-mode constraints of the block
   * - cell-usage report
     - Instances outside the approved cell list (zero required, clock-tree,
       hold, tie and filler cells included) and the SLVT share

The Makefile's hand-off target is to build these views once the block is
routed. They are the same for all four copies.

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

Port budgets
============

The budgets below are the external delays that the block is constrained
with, measured from the clock edge at the block's clock pin. An input must
arrive within its input delay after the edge, and an output leaves the rest
of the cycle after its output delay to your logic. The minimum external
delay is 0, so you need no hold margin at the block's inputs. Clock skew
between the block and its neighbours must come out of these delays.

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 16

   * - Interface
     - Edge
     - Input delay (ps)
     - Output delay (ps)
   * - ``ex_`` (execution lanes)
     - west
     - 445
     - 500
   * - ``mem_`` (address generation)
     - south
     - 555
     - none
   * - ``fwd_`` (forwarded data)
     - south
     - none
     - 500
   * - ``drain_`` (L1 drain)
     - south
     - 445
     - 445
   * - ``fe_`` (front end)
     - notch
     - 500
     - 390
   * - ``apb_``
     - north
     - 40% of the pclk period
     - 40% of the pclk period

Power
=====

The block's VDD and VSS pins are straps on M8, and your core grid must
connect to every strap. The block routes signals on M1 to M7 only. Static IR
drop inside the block is held within 3% per rail, measured from its M8
straps. The drop of your grid down to the straps adds to it and must be
budgeted at chip level.

Front end and L1 obligations
============================

The block relies on its neighbours for these rules, which
the port interface document states exactly:

* Nothing is presented on ``ex_``, ``mem_`` or ``fe_`` while ``fe_ready`` is
  low. The block ignores such requests.
* A commit comes only after the region's last memory operation has returned
  its result, and the next region's operations start with the commit.
* A memory operation addresses one doubleword, with a mask that is never
  empty.
* The L1 returns a drained store's bytes to loads presented three cycles
  after the cycle in which it accepted the store, or later.
* ``scan_en`` and ``test_mode`` are 0 in functional operation.

The RTL asserts the region order and the mask rule in simulation. Keep the
block's RTL, with its assertions, in chip simulations.

pclk domain
===========

The APB slave decodes a 4 KB window (12 address bits) with seven registers
at its base, answers with no wait states, and gives ``apb_pslverr`` for any
other offset. It holds the enables, the set-hash seed and the trap record.
A pclk reset alone restores these registers and leaves the core running.

Scan
====

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``.
Chain 15 is clocked by pclk and chains 0 to 14 by clk_core. In shift mode
(``scan_en`` at 1) both clocks run at 10 ns. Connect ``test_mode`` to your
test controller, because it hands the resets to the pins. The chain lengths
come with the netlist.
