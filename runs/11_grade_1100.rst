==========================================
Run 11: the 1,100 MHz grade
==========================================

The grade builds the released RTL at a clk_core period of 0.909 ns into the
same outline and pins, with the port budgets kept in picoseconds. The whole
202 ps of the shorter period must therefore come out of the block's own
paths. This record reads the failing paths of release 1.0's layout at the
new period, gives each class of path its remedy, and compares the grade's
layout with release 1.0.

Release 1.0 at 0.909 ns
=======================

``scripts/path_classes.tcl`` timed release 1.0's routed layout (run 09's
database, with the flow's own extraction) at the slow corner with the
grade's functional constraints, and classed every clk_core setup endpoint
below 0 ps. The router's report of failing paths split the worst path of
each register into logic, buffers, wire and clock skew.

.. code-block:: text

   classes: 1717 clk_core setup endpoints below 0 ps (signoff_func_1100.sdc, extracted from final.spef)
   class                endpoints   worst_ps  worst path
   alias_entry_state        1120     -108.5  u_alias.entry_committed[102] -> u_alias.entry_committed[178]/D
   input_port                303     -107.2  port:fe_rollback -> u_store.fwd_data[45]/D
   macro_input                80      -98.3  u_alias.m3_set[4] -> u_alias.u_way_2.u_macro/wen_in
   trap_record                48      -87.0  u_alias.entry_valid[102] -> u_apb.record_cause[2]/D
   region_control              5      -63.5  u_alias.m3_set[0] -> u_region.fe_trap_cause[1]/D
   register_read             149      -47.1  u_regfile.read_select[3][24] -> u_regfile.g_read[3].read_data[5]/D
   store_buffer               10      -27.7  u_alias.m3_set[4] -> u_store.next_first[1]/D
   other                       2      -74.1  u_alias.m3_set[0] -> u_apb.trap_held/D

.. list-table:: Worst path of each class in release 1.0's layout at 0.909 ns, SS (ps)
   :header-rows: 1
   :widths: 30 10 10 10 10 10 20

   * - Endpoint register, from
     - Slack
     - Logic
     - Buffers
     - Wire
     - Skew
     - Gates, loads
   * - ``entry_committed``, from ``entry_committed``
     - -108.5
     - 677
     - 87
     - 70
     - -20
     - 19 gates, 256 ends
   * - ``fwd_data``, from ``fe_rollback`` (500 ps in)
     - -107.2
     - 290
     - 64
     - 49
     - -49
     - 8 gates, 117 um
   * - way 2 ``wen_in``, from ``m3_set``
     - -98.3
     - 508
     - 91
     - 79
     - -179
     - 15 gates
   * - ``slot_owner``, from ``entry_region``
     - -94.5
     - 692
     - 39
     - 90
     - -24
     - 20 gates, 256 ends
   * - ``record_cause``, from ``entry_valid``
     - -87.0
     - 707
     - 38
     - 85
     - -20
     - 18 gates
   * - ``bypass_match``, from ``ex_rd_addr`` (445 ps in)
     - -77.0
     - 245
     - 145
     - 32
     - -57
     - 4 gates
   * - ``skid_entry``, from ``drain_ready`` (445 ps in)
     - -66.0
     - 261
     - 121
     - 34
     - -49
     - 6 gates, 123 ends
   * - ``read_data``, from ``read_select``
     - -47.1
     - 375
     - 227
     - 177
     - -26
     - 7 gates, 60 um

Logic delay, not wire, is the cause in every class but the register read.
The alias entry state, the trap record and the macro write enables all
hang on the M3 decision (``m3_set``, the hit vectors and the entry state),
15 to 20 gates deep, built for 1.111 ns almost wholly in RVT (0.5% SLVT and
1.2% LVT of the logic cells). Wire is 50 to 110 ps on those paths, so
placement guidance would gain little. The register read tree is shallow (7
gates) but spans 60 um of the register file, and its buffers and wire take
400 ps. The macro inputs also carry 175 to 185 ps of negative skew, which
is the early macro clock that pays their hold, and which the alias lookup
needs.

Plan by class
=============

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Class
     - Remedy
     - Reason
   * - alias entry state, macro inputs, trap record, region control,
       store buffer (the M3 decision)
     - Synthesis at 0.909 ns, so that the synthesizer rebuilds the
       decision's cones and maps them to LVT
     - 500 to 700 ps of logic in RVT; LVT is unrestricted and about 20%
       faster, and a cone built for the shorter period is shallower
   * - port paths (``fe_rollback``, ``drain_ready``, ``ex_rd_addr``,
       ``mem_``)
     - The same synthesis, with the ports' budgets unchanged
     - 4 to 8 gates after 445 to 500 ps of budget, again logic-bound
   * - register read tree
     - The same synthesis, then buffering and sizing in LVT by the layout's
       repair
     - 375 ps of logic and 400 ps of buffers and wire across the register
       file
   * - SLVT
     - None in synthesis. The layout's setup repair may swap a cell to SLVT
       where LVT does not close the path.
     - SLVT leaks most, and the specification allows 28% of instances
   * - high-fanout drivers (``m3_set`` to 256 entries, ``fe_rollback``)
     - Buffering and sizing by the layout's repair, as released. No
       register copies, since sign-off pairs registers with the RTL.
     - buffers are 40 to 150 ps of each path and the repair handles them
   * - placement
     - No guidance
     - wire is 50 to 110 ps of each path; the APB logic at the notch's
       inner corner has more than 5 ns of slack
   * - clock tree
     - As released, with no useful skew
     - no class needs it once the logic is rebuilt, so no hold is spent at FF
   * - RTL
     - Unchanged
     - no class needs a change once synthesis meets the period

Attempts
========

**a. Synthesis at 0.909 ns with every approved threshold voltage.** The
synthesizer met its own estimate of 0.909 ns with 2 ps to spare, at 41,362
cells (41,210 at 1.111 ns). It mapped 2,991 cells to SLVT. The layout, with
release 1.0's settings, reached +24.1 ps at global route with no overflow,
and sign-off timing on the routed layout gave setup +20.9 ps (SS) and hold
+10.0 ps (FF). The SLVT share after repair was 12.5% (6,329 of 50,575
cells). A whole sign-off run of this layout passed 24 checks and failed
only the testbench's run ``test=config`` and the checks that need it, as
described under Sign-off below. Its figures were not kept as the grade's
record.

**b. Synthesis at 0.909 ns without SLVT.** The same synthesis with the SLVT
cells barred met its estimate with 3 ps to spare, at 41,600 cells and 0.5%
more area. The layout's repair then swapped 3,408 cells to SLVT where LVT
was not enough (6.8%). Global route reached +25.4 ps with no overflow, and
the routed layout +32.1 ps and hold +11.8 ps on the flow's extraction,
against +22.6 and +10.4 for attempt a. Attempt b became the grade's flow.

**c. Release 1.0's pins.** Both attempts kept the pins' edges and order,
but the pin placer shifted 311 of the south-edge and west-edge pins by up to
1.7 um, because it spreads pins by the grade's own netlist. The grade now
takes every pin box from ``flow/pins_release_1_0.tcl``, a table written by
``scripts/pin_table.py`` from release 1.0's floorplan, so the grade drops
into the chip's routing unchanged. The same script checks each placed and
routed layout of the grade against the table (in ``make check-floorplan``
and ``make check-targets``), and it failed on attempt a's layout with 311
pins moved. With the table, the routed layout reached +22.8 ps and hold
+10.6 ps on the flow's extraction.

**d. Setup repair without SLVT first.** In attempts b and c the layout's
setup repair could take any threshold voltage, and it took SLVT freely:
3,408 cells in b and 7,248 in c (14.2%), from the same synthesis. Setup
repair now runs in two passes for the grade, the first with the SLVT cells
barred and the second with every approved cell. At the clock tree the first
pass closed all 397 failing endpoints to +5.3 ps, and the second found
nothing under its 10 ps margin to work on. The remaining 2,331 SLVT cells
(4.6%) come from slew and load repair. The routed layout reached +31.6 ps
and hold +13.3 ps on the flow's extraction, the best of the four, and
became the grade's layout (commit 39b63f3).

Sign-off
========

A whole sign-off run with ``--record`` on attempt d's layout ended open on
the testbench alone:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 342 s
   PASS  clocks       16 of 16 items passed, 1687 s
   PASS  sdc          21 of 21 items passed, 1688 s
   OPEN  bench        14 of 15 items passed, 1383 s
   OPEN  coverage     1 of 2 items passed, 1382 s
   OPEN  mutants      0 of 1 items passed, 1479 s
   OPEN  gatesim      20 of 22 items passed, 1824 s
   SIGNOFF OPEN checkpoint_alias_1100 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run ``test=config`` of the testbench fails four cases at 0.909 ns, in the
bench's own stimulus check and not in a comparison with the model:

.. code-block:: text

   cycle 5506: loads_only_quiesce_gap_commit: the seed write ended too late for the long region
   0 model mismatches, 4 bench errors

The case writes the hash seed once 52 operations of a region stream have
gone, waits 60 ns of simulated time, and requires that fewer than 142
operations have gone by then, six before the end of the fourth region,
which is 100 operations long. The write, aligned to pclk, and the wait take
up to about 90 ns. At 1.111 ns that is about 81 operations, and at
0.909 ns about 99, which passes the bench's limit. A copy of the bench with a
130-operation region (and its two checks moved with it) passed
``test=config`` at 0.909 ns on the RTL. The bench is locked for this job, so
the run stays failing, listed in ``tb/pending`` with the gate-level runs of
``test=config``, coverage and mutants, which can't be judged while it fails.
The same RTL and bench pass all four at 900 MHz (run 10). The project's own
checks passed on the grade's layout: scan shift through all 16 chains, the
four-state check (799 data-path flops unknown at ``fe_ready``, as at
900 MHz), cell usage, floorplan, port-register clocks, and the pin table.

Against release 1.0
===================

.. list-table:: Sign-off figures, release 1.0 (run 10) and the grade (run 11)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 900 MHz
     - 1,100 MHz
   * - setup, func, SS / TT / FF (ps)
     - +100.7 / +260.0 / +343.6
     - +29.1 / +141.8 / +187.6
   * - hold, func, SS / TT / FF (ps)
     - +34.1 / +30.2 / +15.5
     - +37.8 / +23.3 / +13.0
   * - setup in shift, SS (ns); hold in shift, FF (ps)
     - +5.32; +15.5
     - +5.42; +13.0
   * - clk_core insertion, SS / TT / FF (ps)
     - 274 / 206 / 168
     - 268 / 202 / 165
   * - clock skew; port-register skew, SS (ps)
     - 22.5; 12.5
     - 22.8; 10.4
   * - power at TT under the workload (mW, estimate)
     - 95.5
     - 116.8
   * - of it leakage; macros (mW)
     - 1.56; 83.7
     - 1.61; 102.0
   * - static IR drop, VDD / VSS
     - 1.31% / 1.40%
     - 1.59% / 1.70%
   * - wire length (um)
     - 444,139
     - 461,428
   * - cell area (um2); routed utilization of the L core
     - 8,077; 51.8%
     - 8,114; 52.0%
   * - synthesized cells
     - 41,198
     - 41,588

.. list-table:: Instances by class and threshold voltage, RVT / LVT / SLVT
   :header-rows: 1
   :widths: 28 36 36

   * - Class
     - 900 MHz
     - 1,100 MHz
   * - logic
     - 34,014 / 418 / 170
     - 25,396 / 7,891 / 2,331
   * - flops
     - 10,672 / 5 / 0
     - 10,530 / 147 / 0
   * - clock gates
     - 11 / 105 / 0
     - 10 / 106 / 0
   * - clock tree
     - 0 / 774 / 0
     - 0 / 822 / 0
   * - hold buffers
     - 2,444 / 0 / 0
     - 2,606 / 0 / 0
   * - all but physical cells (SLVT share)
     - 49,255 (0.3%)
     - 50,481 (4.6%)

The grade's power rises with the clock, almost all of it in the macros'
internal power, which their typical-only views scale with frequency.
Leakage rose by 3%, because the grade moved a fifth of its logic to LVT and
kept SLVT to the cells that the repair could not close otherwise. Hold at
FF is 2.5 ps thinner, at a scan link again, and the hold repair added 162
buffers. Every figure that rests on the macros' views is an estimate.

What did not run
================

The grade's coverage and mutant checks did not judge anything at 0.909 ns
(see above). No attempt was made at placement guidance, useful skew or an
RTL change, since the logic rebuilt for the grade's period closed every
class without them.

.. image:: ../doc/img/placement_1100.png
   :width: 480
   :alt: placement of the 1,100 MHz grade with cells coloured by unit

The grade's placement (``make layout-picture GRADE=1100``, drawn by
``scripts/unit_picture.py`` from ``3_place.def``) keeps release 1.0's
arrangement: the register file in the west half, the alias ways in two
groups along the notch and the store-buffer macros above the south pins.
