=====================================================
Checkpoint and alias unit: releases
=====================================================

Release 1.5 mends two faults of the block's function with a metal-only ECO
of each grade on the base layers of release 1.4: the 900 MHz block and the
1,100 MHz grade, in release 1.0's outline and pin boxes. Both are built from
the same commit, and ``GRADE`` selects the grade (900 by default, or 1100).

Release 1.5: two faults mended in metal
=======================================

Release 1.5 is the ECO ``fix_1_5`` on the base of release 1.4, whose layout
make rebuilds byte for byte from the frozen RTL and scripts. No cell is
added, moved or resized, and no base layer changes. Since release 1.4:

- Protected loads are logged only while ``CTRL.ALIAS_EN`` is 1. Release 1.4
  logged them with checking off as well, so nine protected loads to one set
  trapped SET_FULL, and their entries kept a configuration change trapping
  QUIESCE until a rollback.
- After a clk_core reset the core takes only an answer that pclk gave after
  the reset began. Release 1.4 read a level that a second short reset could
  still find set from the first, so the core became ready before pclk had
  seen it not ready, and a trap copied just before the reset stayed in the
  record (``STATUS`` 0x0000000A after ``CORE_READY`` read 1 again). The
  answer now also carries ``CTRL`` and ``SEED``, in place of the core's old
  request for a configuration, and takes a write still waiting for its
  launch, so the write reaches the core once.
- The change is ``eco/fix_1_5.diff`` (RTL and testbench), which make applies
  to a copy of the sources, and a patch for each grade that joins 17 spare
  cells (18 in the grade) of the modules ``spare_1_3``, ``spare_2_3`` and
  ``spare_3_3`` to the design's nets. The patch touches 36 nets at 900 MHz
  and 39 in the grade, which are routed on M2 to M4 with every other net
  held. Nets that had wires on M5 lose them, so the masks V1 to M5 change
  and V0, M1 and V5 up stay as released.
- The bench has two new runs, ``unchecked_loads`` and ``reset_record``, one
  sign-off entry, which fail on release 1.4's RTL and pass on release 1.5's
  at both periods. The released bench and its eleven runs do not change.
- The port interface states the power-up order of the resets, how the
  64-cycle bound of ``fe_ready`` counts around a pclk reset, what a pclk
  reset does to a configuration change that has not reached the core, and
  that a store is not checked against loads served with checking off. Four
  of its timing and reset statements are corrected to what the block does,
  and eight open points are settled, in the documents only. The design review
  of the changed crossing is F1 to F7.
- ``make eco-handoff ECO=fix_1_5`` writes the hand-off set from the ECO's
  layout, and CI runs the ECO's bench for both grades.

In a fresh clone of commit 33aecbe, ``make eco-signoff ECO=fix_1_5`` rebuilt
both bases and both ECOs byte for byte and ended in SIGNOFF PASS for each,
with the record check, and ``--release`` passed for both ECO configurations
(run 21).

Hand-off sets
-------------

``make eco-handoff ECO=fix_1_5`` and ``make eco-handoff ECO=fix_1_5
GRADE=1100`` write the two sets from the ECOs' layouts into
``build/handoff_fix_1_5`` and ``build/handoff_1100_fix_1_5``, with the file
names of release 1.4. Their manifests name commit 33aecbe (run 21). The LEF
abstract has the same 868 pins, shapes and obstructions as releases 1.0 to
1.4, and differs from their file only in where the VDD and VSS pin entries
stand. The netlist, parasitics, timing views and GDS change with the ECO.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 900 MHz, 1.4 (run 18)
     - 900 MHz, 1.5 (run 20)
     - 1,100 MHz, 1.4 (run 18)
     - 1,100 MHz, 1.5 (run 20)
   * - Sign-off
     - SIGNOFF PASS (base)
     - SIGNOFF PASS (ECO)
     - SIGNOFF PASS (base)
     - SIGNOFF PASS (ECO)
   * - Cells added, removed, moved or resized
     - 
     - none
     - 
     - none
   * - Spare cells joined, nets rerouted
     - 
     - 17, 36
     - 
     - 18, 39
   * - clk_core setup (SS) / hold (FF)
     - +89.7 / +11.9 ps
     - +89.5 / +11.9 ps
     - +42.9 / +9.4 ps
     - +42.9 / +9.7 ps
   * - Power on the workload (TT), estimate
     - 45.79 mW
     - 45.79 mW
     - 55.83 mW
     - 55.83 mW
   * - Coverage (lines, branches), mutants caught
     - 100%, 99.4%, 29 of 30
     - 100%, 99.4%, 29 of 30
     - the same
     - 100%, 99.4%, 29 of 30
   * - Bench runs
     - 11
     - 11 and ``unchecked_loads`` with ``reset_record``
     - 11
     - the same

The ECO's configurations hold the base layers, pins, pin order, outline,
ports, clock tree and the layers V0 and V5 to Pad, and sign-off found no
change on any of them. Size, spare cells, SLVT share and cell area are
release 1.4's.

Release 1.4: spare cells and metal-only ECOs
============================================

Release 1.4 is built from commit d51b361. The chip places four copies of
one layout, and once its base layers are released a change of the block's
function can be made only in metal, with cells that are already placed.
Release 1.3 has no spare cells. Release 1.4 puts spare cells into the base
of both grades and adds the metal-only ECO stage that uses them. The RTL,
ports, pin boxes, port budgets and function are those of release 1.3. Since
release 1.3:

- 40 spare modules stand in the base of each grade, each of 20 approved
  cells (2 LVT scan flops, 1 clock gate, 3 NAND2, 3 NOR2, 3 INVx2, 2 AOI22,
  2 OAI22, 1 XOR2, 1 BUFx4, a tie-high and a tie-low), on a grid of 7 by 7
  points 23.45 um apart, less the 9 points in the notch, each placed at a
  free footprint of its rows and fixed. Every standard cell lies within 18.0 um of a module
  (17.7 um in the grade). Spare gates have their inputs tied and outputs
  open, with dont_touch; the 80 spare flops hang on the ungated clk_core
  tree with tied data inputs and are stitched into the clk_core chains.
- A stage after the first global placement creates the modules, and every
  later stage checks that none was removed, resized or untied. The
  floorplan check carries the spare targets.
- ``make eco-metal ECO=NAME`` applies a patch of connection edits to the
  rebuilt base once its ``final.def`` equals the released checksum in
  ``eco/base_layouts.sha256``, routes only the touched nets on M2 to M4 in a
  session of their own with every other net held, splices them into the
  base's DEF, and writes DEF, GDS, netlist and parasitics. Its wiring check
  compares every untouched net, cell, pin and supply shape with the base.
  ``make eco-signoff ECO=NAME`` signs the result off under its own
  configuration with a ``[frozen]`` table, and ``make signoff`` includes
  each ECO of ``ECOS``.
- Each grade has a rehearsal ECO, ``eco/rehearsal_900.eco`` and
  ``eco/rehearsal_1100.eco``: one net re-driven through two spare inverters
  of its nearest module, equal in function.
- The design review of the spare cells and the ECO stage is E1 to E17.

In a fresh clone of commit d51b361, ``make signoff`` built both grades and
ended in SIGNOFF PASS for both bases and both rehearsals, and
``--release`` passed for each base configuration (run 19). Both
``final.def`` files equal run 18's and the released checksums byte for
byte, so every figure of run 18 holds for the release.

Hand-off sets
-------------

``make handoff`` and ``make handoff GRADE=1100`` build the two sets with the
file names of release 1.3. Their manifests name commit d51b361 (run 19).
The LEF abstract of both grades is byte for byte that of releases 1.0 to
1.3 (``11865af5...``), pins and obstructions included, so no pin moved.
The netlist, parasitics, timing views and GDS change with the new layouts,
which hold the spare modules.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 900 MHz, 1.3 (run 16)
     - 900 MHz, 1.4 (run 18)
     - 1,100 MHz, 1.3 (run 16)
     - 1,100 MHz, 1.4 (run 18)
   * - Sign-off of the base
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Rehearsal ECO
     - none
     - SIGNOFF PASS, 0 cells changed, 4 nets rerouted
     - none
     - SIGNOFF PASS, the same
   * - clk_core setup (SS) / hold (FF)
     - +78.0 / +14.6 ps
     - +89.7 / +11.9 ps
     - +25.3 / +9.7 ps
     - +42.9 / +9.4 ps
   * - Power on the workload (TT), estimate
     - 45.30 mW
     - 45.79 mW
     - 55.55 mW
     - 55.83 mW
   * - Cell area
     - 7,973.2 um\ :sup:`2`
     - 8,168.9 um\ :sup:`2`, 8,063.3 without the spares
     - 8,117.8 um\ :sup:`2`
     - 8,188.4 um\ :sup:`2`, 8,082.8 without the spares
   * - Placed cells without fill and taps
     - 48,646
     - 50,176, 49,376 without the spares
     - 50,414
     - 50,465, 49,665 without the spares
   * - SLVT (physical-only cells aside)
     - 126 (0.3%)
     - 140 (0.3%)
     - 1,149 (2.3%)
     - 825 (1.6%)
   * - Hold buffers
     - 2,449
     - 2,773
     - 2,190
     - 1,891
   * - Timed endpoints
     - 45,584
     - 45,744
     - 45,584
     - 45,744
   * - Farthest cell from a spare module
     - no spares
     - 18.0 um
     - no spares
     - 17.7 um

The 160 new endpoints are the D and SI pins of the 80 spare flops.

Power
-----

Sign-off's power figure on the workload at TT with routed parasitics, split
by ``make power-breakdown`` (release 1.3 from run 16, release 1.4 from the
base sign-offs of run 19). The macro figures rest on the macros'
typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Class (mW)
     - 900 MHz, 1.3
     - 900 MHz, 1.4
     - 1,100 MHz, 1.3
     - 1,100 MHz, 1.4
   * - Macro clock pins
     - 8.48
     - 8.48
     - 10.32
     - 10.32
   * - Other macro pins and leakage
     - 1.61
     - 1.61
     - 1.63
     - 1.63
   * - Assumed macro power
     - 24.00
     - 24.00
     - 29.34
     - 29.34
   * - Flops
     - 4.85
     - 4.95
     - 5.82
     - 5.94
   * - Clock tree
     - 2.37
     - 2.67
     - 3.32
     - 3.56
   * - Clock gates
     - 0.15
     - 0.17
     - 0.17
     - 0.20
   * - Hold buffers
     - 0.36
     - 0.38
     - 0.41
     - 0.31
   * - Combinational
     - 3.48
     - 3.53
     - 4.54
     - 4.54
   * - Total (sign-off's ``power_mw``)
     - 45.30
     - 45.79
     - 55.55
     - 55.83

The spare modules draw 0.09 mW at 900 MHz (0.11 mW in the grade), all of it
in their 80 flops, and the clock tree draws 0.30 mW more than release 1.3's
(0.24 mW in the grade), so the spare flops with their clocks cost about
0.4 mW in each grade. The macro clock pins draw what they drew in release
1.3, since the RTL and the workload are the same.

What a metal-only fix can do
----------------------------

A patch joins the pins of spare cells to the design's nets with
``connect`` and ``disconnect`` lines only; it adds, moves and resizes no
cell and keeps every filler, and M1 and below stay as released. It holds
only where the chosen nets have slack, since no repair follows it, and a
patch that moves a clock arrival by more than 0.5 ps stops. The integration
notes list what such a fix can and can't do.

Open
----

- A metal-only fix has no repair behind it: it holds only where the chosen
  nets have slack, and a fix that touches a clock net stops if any clock
  arrival moves by more than 0.5 ps. The spare flops all hang on clk_core; a
  fix that needs a pclk state bit would have to move a spare flop's clock
  pin onto a pclk net, which no rehearsal has tried.
- The worst hold path of the grade is a scan link at +9.4 ps (FF), 0.3 ps
  below release 1.3's, where the hold repair stops at its 10 ps margin on
  the flow's extraction.
- One mutant survives in both grades, a clock inversion at a shadow
  register's clock gate, which no zero-delay test can show.
- The flow's own SDCs still time ``scan_en`` into the macro gates' test
  enables against the early macro clock (design review P6).
- The time of the grade's whole sign-off varies between runs (about 50
  minutes at release 1.3, 39 minutes in this release run), mostly in
  sign-off's audit of the constraints; the cause was not found.
- Release 1.3's open weaknesses hold for both grades.

Release 1.3: gated macro clocks
===============================

Release 1.3 is built from commit bfa44ce. The RTL changed after release 1.2
for one reason, which sign-off's power report gave: 58.1 of the block's
95.5 mW at 900 MHz went to the 24 macro clock pins, which ran in every cycle
whether or not the macro read or wrote (run 15). No port, pin box, port
budget or function changed. Since release 1.2:

- Each macro clock pin passes through a clock gate of its own in the memory
  wrapper (``macro_clock_gate``, an x5 LVT gate), enabled by exactly that
  port's enable, with ``scan_en`` on its test enable.
- An alias way is read only while it can hold a valid entry. This was the
  largest avoidable load left once the clocks were gated (about 12.7 mW of
  read clocks at 900 MHz), and it saves about 8 mW.
- The clock-tree stage clocks the gates from the macro buffers and places
  them beside the pins. The grade's macros lead the register mean by at
  least 45 ps at FF instead of 65 ps.
- Both configurations place their pins from release 1.0's table and check
  them. The flow's SDCs bound the test inputs at the pclk flops by the pclk
  period, setup repair uses SLVT only where LVT does not close a path, and
  M6 holds back 10% of its tracks in global routing.
- Both sign-off configurations carry goals on ``power_mw``, and
  ``make power-breakdown`` and ``make macro-clock-report`` split the power
  and report the gated clocks.

In a fresh clone of commit bfa44ce, ``make signoff`` built both grades and
ended in SIGNOFF PASS for each, and ``--release`` passed for each (run 17).
The record of figures was renewed in run 16, since power, slack, area and
the endpoint counts moved.

Power
-----

Sign-off's power figure on the workload at TT with routed parasitics, split
by ``make power-breakdown`` (runs 15 and 16). The macro figures rest on the
macros' typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Class (mW)
     - 900 MHz, 1.2
     - 900 MHz, 1.3
     - 1,100 MHz, 1.2
     - 1,100 MHz, 1.3
   * - Macro clock pins
     - 58.06
     - 8.48
     - 70.94
     - 10.32
   * - Other macro pins and leakage
     - 1.67
     - 1.61
     - 1.70
     - 1.63
   * - Assumed macro power
     - 24.00
     - 24.00
     - 29.34
     - 29.34
   * - Flops
     - 4.87
     - 4.85
     - 5.85
     - 5.82
   * - Clock tree
     - 2.87
     - 2.37
     - 3.69
     - 3.32
   * - Clock gates
     - 0.10
     - 0.15
     - 0.12
     - 0.17
   * - Hold buffers
     - 0.37
     - 0.36
     - 0.47
     - 0.41
   * - Combinational
     - 3.53
     - 3.48
     - 4.64
     - 4.54
   * - Total (sign-off's ``power_mw``)
     - 95.48
     - 45.30
     - 116.75
     - 55.55

The macro clock pins now toggle in the cycles in which their macro reads or
writes: the alias ways read in 63% of the cycles down to 0.4% (way 0 to way
7) and write in 28% down to 0.1%, and the store-buffer banks read in 12 to
13% and write in 14 to 19% of the cycles.

Hand-off sets
-------------

``make handoff`` and ``make handoff GRADE=1100`` build the two sets with
the same file names as release 1.2. Their manifests name commit bfa44ce
(run 17). The LEF abstract of both grades is byte for byte that of releases
1.0 to 1.2, pins and obstructions included. The netlist, parasitics, timing
views and GDS change with the new layouts.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Figure (run 16)
     - 900 MHz
     - 1,100 MHz grade
   * - Sign-off
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 28 checks passed
   * - clk_core setup (SS) / hold (FF)
     - +78.0 ps / +14.6 ps
     - +25.3 ps / +9.7 ps
   * - Shift setup (SS)
     - +5.28 ns
     - +5.14 ns
   * - Power on the workload (TT), estimate
     - 45.3 mW, goal 60 mW
     - 55.6 mW, goal 73 mW
   * - Static IR drop, VDD / VSS (estimate)
     - 1.17% / 0.82%
     - 0.90% / 0.93%
   * - SLVT share, physical-only cells aside
     - 0.3% (126 cells)
     - 2.3% (1,149 cells)
   * - Placed cells without fill and taps
     - 48,646
     - 50,414
   * - Utilization of the L core, routed
     - 51.3%
     - 52.1%
   * - Port registers from the mean arrival
     - within 11.8 ps
     - within 13.9 ps
   * - Excepted endpoints
     - 11,134
     - 11,134
   * - Coverage
     - 100% of lines, 99.4% of branches
     - the same
   * - Mutants, all / control
     - 96.7% / 100%, one clock inversion survives
     - 96.7% / 100%, the same one
   * - Throughput and latency
     - 1000, 1000, 1000; 4 and 5 cycles
     - the same

Open
----

- One mutant survives in both grades, a clock inversion at a shadow
  register's clock gate, which no zero-delay test can show. The inverted
  write clock of alias way 0, a survivor of release 1.2, is now caught.
- The flow's own SDCs still time ``scan_en`` into the macro gates' test
  enables against the early macro clock (design review P6). The flow's
  repair met it in both grades.
- CI took 21.9 minutes on a clean clone of commit bfa44ce while the release
  run shared the machine, over its 20-minute aim.
- The worst hold path of the grade is a scan link at +9.7 ps (FF).
- Release 1.2's open weaknesses hold for both grades.

Release 1.2: both grades signed off
===================================

Release 1.2 is built from commit 65b0914. Since release 1.1 only the
testbench has changed, beside ``make bench-compare`` and the grade's bench
in CI. The testbench now holds its intent at every clk_core period from
0.909 to 1.111 ns (run 13). At 1.111 ns its stimulus is release 1.1's:
``make bench-compare`` shows the case and FIGURE lines of all 11 runs equal
to those of commit 9ee6311. Below 1.1 ns it lengthens one region, sweeps
further and appends cases, so that every case reaches the state it was
written for. The RTL, reference model, constraints and both layouts are
unchanged.

In a fresh clone of commit 65b0914, ``make signoff`` built both grades from
an empty build folder and ended in SIGNOFF PASS for each, and ``--release``
passed for each with nothing pending (run 14). The grade is therefore signed
off, and ``tb/pending`` is empty. Both ``final.def`` files equal those of
releases 1.0 and 1.1 byte for byte.

Hand-off sets
-------------

``make handoff`` and ``make handoff GRADE=1100`` build the two sets, as
described for releases 1.0 and 1.1 below. Their manifests name commit
65b0914, and every file equals release 1.1's but for the GDS, whose headers
carry the build date (run 14).

Figures
-------

Every layout and timing figure of both grades is the one given below for
releases 1.0 and 1.1, since the layouts are the same and the record check
passed. The testbench figures are these (run 14):

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Figure
     - 900 MHz
     - 1,100 MHz grade
   * - Testbench runs
     - 11 of 11 pass at 1.111 ns, stimulus as released
     - 11 of 11 pass at 0.909 ns
   * - Gate-level runs
     - every run on the synthesized and final netlists
     - the same
   * - Coverage
     - 100% of lines, 99.4% of branches
     - 100% of lines, 99.4% of branches
   * - Mutants, all / control
     - 93.3% / 100%, two clock inversions survive
     - 93.3% / 100%, the same two
   * - Throughput and latency
     - 1000, 1000, 1000; 4 and 5 cycles
     - 1000, 1000, 1000; 4 and 5 cycles

Open
----

- At 1.111 ns no trap comes while presetn is well into a reset, and the
  inverted store bit of an alias entry is caught only by a random draw
  (design review G11 and G13). The cases that close both run only below
  1.1 ns, because the released stimulus must not change.
- The worst hold path in both grades is a scan link (+15.5 and +13.0 ps at
  FF).
- Release 1.0's open weaknesses hold for both grades.

Release 1.1: the 1,100 MHz grade
================================

Release 1.1 is the 1,100 MHz grade of the block: the released RTL, cell
name, outline and pin boxes with clk_core at 0.909 ns, built with
``GRADE=1100`` from commit 9ee6311 (run 12, which repeated run 11's layout
byte for byte). As released in 1.1 it was **not signed off**, and release
1.2 signs it off with a corrected testbench. Its
sign-off ended SIGNOFF OPEN, with every check passed except the items of the
locked testbench's run ``test=config``: four of its cases fail the bench's
own stimulus check at the shorter period, with no mismatch against the
model, and the gate-level runs of ``test=config``, coverage and mutants are
open with it (``tb/pending``, run 11). For that reason ``--release`` fails
for the grade (run 12), and the grade is handed off as a listed miss.
Timing at 0.909 ns, the layout, DRC, LVS, IR drop and the project's own
checks pass. In the same run, ``make signoff`` from a fresh clone of commit
9ee6311 built and signed off both grades, and release 1.0 passed
``--release`` again on its rebuilt layout.

Hand-off set
------------

``make handoff GRADE=1100`` writes the grade's set to ``build/handoff_1100``
with its manifest. The files are those of release 1.0 with the grade in
their names: ``checkpoint_alias_1100.gds``, ``.lef``, ``.v``, ``.spef``,
``.sdc``, ``checkpoint_alias_1100_shift.sdc``,
``checkpoint_alias_1100_SS.lib``, ``_TT.lib``, ``_FF.lib`` and
``checkpoint_alias_1100_cells.txt``. The cell inside each is
``checkpoint_alias``. The grade's LEF abstract is byte for byte release
1.0's, pins and obstructions included.

.. code-block:: text

   checkpoint_alias_1100 hand-off views from commit 9ee6311968c68a07df9c9266f39262e9f100b53b

   11865af52164fd695d3a782ecbd95ed1a4a26041904d1f3f946b7f79e1943817  checkpoint_alias_1100.lef
   987bf6a798b3a946beab472b12c203ed82d1c8f8d22a7dcc2682dea125ef8da9  checkpoint_alias_1100.v
   913fb1f491218cf26d7563749c18f6ce13c05ad41b13fe0635fd09b4fceb1a4c  checkpoint_alias_1100.spef
   ce824e877921aec15bc2c72dc374079a4258b6124faf4c3b0409a44c94d34aae  checkpoint_alias_1100.sdc
   81fdb40e4c0d74ee360065890cf38d7fd237f8d78bb9e0d2408226ad42ead3ec  checkpoint_alias_1100_shift.sdc
   d3b3da7b22259ec301482a213bbfd6880979350ae411b8d2c4c24ef991815a2a  checkpoint_alias_1100_SS.lib
   e5d3b1b30ab4aa0f3211edb587ff7562e33203e6c284f54a85bf30bb115d9591  checkpoint_alias_1100_TT.lib
   ea1df2a4b803e2a7ae0dc3c7d6a5ae2f9354aa829d7057a25d02917b74f19d89  checkpoint_alias_1100_FF.lib
   26b3b8cad9c9a817f6d3c2bd895914e4fad78a813b784b4e73edf729837daf99  checkpoint_alias_1100.gds
   b9f35afa9b792509981480dccd164f4787d3fee92681253a99859365122ef8f6  checkpoint_alias_1100_cells.txt

Targets and measured figures
----------------------------

Figures come from run 11, which run 12 repeated. The README's table sets
them beside release 1.0's. Figures that rest on the macros' typical-only views are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Target
     - Specification
     - Measured
   * - clk_core at SS
     - 0.909 ns for the grade, 33 ps setup and 8 ps hold uncertainty, 5% OCV
     - setup +29.1 ps (SS), hold +13.0 ps (FF), in func and shift
   * - Port budgets
     - as release 1.0, in ps; scan ports in func at 40% of 0.909 ns
     - met; port registers within 10.4 ps of the mean arrival
   * - SLVT share
     - at most 28% of instances
     - 4.6% (physical-only cells aside)
   * - Cell list
     - no instance outside the approved list
     - none
   * - Outline and pins
     - release 1.0's
     - the same outline and pin boxes (checked against
       ``flow/pins_release_1_0.tcl``); 52.0% of the L core when routed
   * - Signal routing
     - M1 to M7
     - M2 to M7, DRC clean
   * - Static IR drop
     - 3% per rail, with 1.834 and 3.667 mW per macro
     - VDD 1.59%, VSS 1.70% (estimate)
   * - Throughput and latency
     - 1000 per kilocycle each; 4 and 5 cycles
     - 1000, 1000, 1000; 4 and 5
   * - Testbench
     - every run passes
     - 10 of 11 runs; ``test=config`` fails its stimulus check (open)

Open
----

- The grade's sign-off is open on the testbench, as above. A bench whose
  region in ``test=config`` is long enough for the seed write at 0.909 ns
  would close it; a copy with a 130-operation region passed the run.
- The worst hold path is again a scan link (+13.0 ps at FF).
- Release 1.0's open weaknesses hold for the grade too, since its RTL and
  bench are the same.

Release 1.0: 900 MHz
====================

Release 1.0 of ``checkpoint_alias`` is the layout built from commit
9b5cb64. ``make signoff`` in a fresh clone of that commit rebuilt it from
the RTL to GDS and ended in SIGNOFF PASS with the project's own checks
passing, and ``signoff run signoff/checkpoint_alias.toml --release`` passed
on the same layout with nothing pending (run 10). The hand-off set below is
built by ``make handoff`` from the same layout.

Hand-off set
------------

``make handoff`` writes every view to ``build/handoff`` with
``manifest.txt``, which names the commit and gives each file's SHA-256 sum.
The integration notes describe how to use each view.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``checkpoint_alias.gds``
     - The routed block merged with the kit's cells. The 12 SRAM macros
       have no layout in the kit and stay empty cells.
   * - ``checkpoint_alias.lef``
     - The abstract, blocked on M1 to M8 over the L outline only
   * - ``checkpoint_alias_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - One timing model per corner, each written in a session of its own
       corner
   * - ``checkpoint_alias.v``
     - The final netlist without fill, with the scan chains stitched
   * - ``checkpoint_alias.spef``
     - The extracted wires, one file for every corner
   * - ``checkpoint_alias.sdc``, ``checkpoint_alias_shift.sdc``
     - The sign-off constraints of the functional and the scan shift mode,
       written flat
   * - ``checkpoint_alias_cells.txt``
     - The cell-usage report: instances by class and threshold voltage,
       the count outside the approved list and the SLVT share, with the
       list's removal rules

The manifest of the release's hand-off set lists these sums. The GDS sum
changes with every build, because its headers carry the build date.

.. code-block:: text

   checkpoint_alias hand-off views from commit 9b5cb648dffbdd8227f35d9a40d914cb19ecfa25

   11865af52164fd695d3a782ecbd95ed1a4a26041904d1f3f946b7f79e1943817  checkpoint_alias.lef
   8a8832e84d39deab8e766bec3460ed3ad8cf3b9bb680882f71537fdfb050ac03  checkpoint_alias.v
   908551453d81d857322ccc4f6b43033a656b2c4a4687345ed327bafbdf68a153  checkpoint_alias.spef
   b6c447301137b85bf3d6adb6ee2d6c2aac57913bddb7d2c089a2dab6bf98c384  checkpoint_alias.sdc
   b413b7dc88fb9a600aed6a9651121bcc0871a61ffdc7905542b5e85db550e5fe  checkpoint_alias_shift.sdc
   989c9bf5d18f9cb1118b33f41e91ac177c34478ee3931bb2d08915d515689821  checkpoint_alias_SS.lib
   327063043d0aa4894ef24c0ddbe9cc85594b14670e7e474d51644786eed5256c  checkpoint_alias_TT.lib
   835305e346bf9afdbda2726f99e990b770a0cc28aa37e479129a197d39d76300  checkpoint_alias_FF.lib
   f5469e73c80b2984c1cc7d510c1cd9f8d1d90746666efd7f163ff7737bb79171  checkpoint_alias.gds
   bdb3042b7c2a28ff5e04add6adaa0f6ceb76c0f62b35da5bd039334508a69d4f  checkpoint_alias_cells.txt

Targets and measured figures
----------------------------

Every figure comes from run 10, the release run, unless the row names
another. Figures that rest on the macros' typical-only views are estimates.

.. list-table::
   :header-rows: 1
   :widths: 18 30 32 20

   * - Target
     - Specification
     - Measured
     - Source
   * - clk_core at SS, 0.63 V, 100 C
     - 1.111 ns, 33 ps setup and 8 ps hold uncertainty, 5% OCV
     - setup +100.7 ps (SS), hold +15.5 ps (FF), in func and shift; paths through the macros are estimates
     - sign-off slack, run 10
   * - pclk and scan shift
     - 100 MHz, asynchronous; shift at 100 MHz
     - setup +5.32 ns in shift (SS), hold +15.5 ps (FF)
     - sign-off slack, run 10
   * - Modes
     - func and shift, full scan, clock gating
     - 16 chains (15 on clk_core, 1 on pclk) shift correctly in simulation
     - ``make scan-sim``, run 10
   * - Port budgets
     - per edge, from the mean clock arrival
     - met; port registers within 12.5 ps of the mean arrival
     - sign-off sdc and clocks, run 10
   * - Timing exceptions
     - each with a written reason
     - 8 path exceptions and 2 case analyses, 11,118 excepted endpoints over both modes, each tabled in the specification
     - ``make exception-report`` on run 09's layout, sign-off exceptions in run 10
   * - SLVT share
     - at most 28% of instances
     - 0.3% (physical-only cells aside)
     - ``make cell-report`` in ``make handoff``, run 10
   * - Cell list
     - no instance outside the approved list
     - none, with tree, hold, tie, tap and filler cells
     - ``make cell-report`` in ``make handoff``, run 10
   * - Outline
     - L-shaped, 46% starting utilization
     - side 164.16 um, frozen; 51.8% of the L core when routed (cells, taps and macros over 19,507 um2)
     - ``make check-targets DEF=build/flow/final.def`` in ``make own-checks``, run 10
   * - Size
     - about 48,000 instances
     - 49,255 placed cells without fill and taps (corrected planned size)
     - ``make cell-report`` in ``make handoff``, run 10
   * - Signal routing
     - M1 to M7
     - M2 to M7, 0 global-route overflow, 0 router markers, DRC clean
     - sign-off routing and drc, run 10
   * - Static IR drop
     - 3% per rail
     - VDD 1.31%, VSS 1.40% (estimate)
     - sign-off ir, run 10
   * - Throughput
     - 1000 bundles, memory operations and drains per kilocycle, with a region end every 16 operations
     - 1000, 1000, 1000
     - bench ``workload``, run 10
   * - Latency
     - conflict within 4 cycles, forwarded data in 5
     - 4 and 5
     - bench figures, sign-off goals, run 10

The outline row first gave 51.4%. ``make check-targets`` prints two
utilization lines: the floorplan check's, 51.4%, counts cells and macros
over the L core, and the target check's, 51.8%, counts the tap cells as
well. The row now gives the second, which holds every cell of the core
except fill. Both lines come from the routed DEF as ``make own-checks``
passes it. Without ``DEF``, ``make check-targets`` reads the placed DEF
(49.4% with taps).

Open weaknesses
---------------

These stand open in release 1.0, as the README lists them.

- Two mutants survive, clock inversions at a shadow register's clock gate
  and at the write clock of alias way 0, which no zero-delay test can show.
- Regions of fewer than 5 memory operations leave 5 - m idle memory cycles
  each, because a one-bit parity holds only two uncommitted regions (design
  review R25).
- The four-state check finds 799 data-path flops unknown when ``fe_ready``
  rises (no reset by design, among them the 256 region bits of the table);
  none reached an output in its stimulus.
- The Murphi runs are cut to three memory operations, or four with 2 slots
  and one address. No run sees a store after a BUFFER_FULL trap, a second
  wrap of the slots, or a load that reads a slot's old store in the cycle
  before a new store takes it.
- A continuous stream of forwarding loads holds the drain back for as long
  as it lasts, since the buffer read goes to the load.
- The DRC deck runs on 58 of the die's 289 windows, as sign-off samples
  large dies.
- The APB logic is placed at the inner corner of the notch rather than near
  its north-edge pins, so its wires cross the north of the register file
  (pclk setup slack is above 5 ns).
- The worst hold path is a scan link from QN straight to SI (+15.5 ps at
  FF), where the hold repair stops at its 10 ps margin on the flow's
  extraction.

Rebuilding
==========

The build needs the ``signoff`` command, the four design tools that the
README of ``tools/`` names with their versions, the ASAP7 platform of the
installed flow (``FLOW_HOME``), Python 3 with the KLayout module
(``PYTHON_EXE``), and the Debian packages ``make`` and ``time``. The
pictures also need ImageMagick, and the Murphi models ``rumur``. To rebuild
both grades, sign them off and build their hand-off sets:

.. code-block:: sh

   git clone <repository> checkpoint_alias
   cd checkpoint_alias
   make signoff
   signoff run signoff/checkpoint_alias.toml --release
   make handoff
   make handoff GRADE=1100

``make signoff`` builds each grade from an empty ``build/`` folder to GDS,
runs its whole sign-off and then the own checks (scan shift, four-state,
cell usage, floorplan, port-register clocks and, for the grade, the pin
table). The sign-off lock check reads the team's locked limits from where
the command expects them. Runs repeat exactly at 4 layout threads
(``THREADS``), the default.

Release 1.0's layout is rebuilt from commit 9ee6311 (release 1.1) or
later: the 900 MHz flow there builds the same DEF, netlist and views as
commit 9b5cb64, byte for byte (the GDS differs only in its header dates),
and passed ``--release`` again in run 12. A checkout of 9b5cb64
itself now fails the sign-off lock check, because the locked limits hold
the grade's file, which that commit lacks.
