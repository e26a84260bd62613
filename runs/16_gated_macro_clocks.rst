==========================================
Run 16: gated macro clocks at both grades
==========================================

Each macro clock pin now passes through an x5 LVT clock gate in the memory
wrapper, enabled by exactly that port's enable, and an alias way is read
only while it can hold a valid entry (commit 446ca98). The clock-tree stage
clocks the gates from the macro buffers and measures the lead at the gated
pins. Both grades were laid out four times before both signed off. Every
attempt kept the outline, the macro places and release 1.0's pin boxes,
which both configurations now place from the pin table and check.

Attempts
========

.. list-table::
   :header-rows: 1
   :widths: 8 40 26 26

   * - Attempt
     - Change
     - 900 MHz
     - 1,100 MHz
   * - A
     - gates in the wrappers, lead target 65 ps, at most 4 delay stages
       ahead of the register tree
     - 4 stages, lead 72.6 ps at FF; global route +29.4 ps, 0 overflow
     - 4 stages, lead 46.5 ps, short of 65; global route +24.5 ps
   * - B
     - at most 8 stages
     - as A
     - 7 stages, lead 73.3 ps; -39.1 ps after the tree's repair, stopped
   * - C
     - grade's lead target 45 ps; alias ways read only while occupied
     - routed +61.8 ps (flow); **SIGNOFF PASS**, setup +75.8 ps, hold
       +14.9 ps, 45.3 mW, SLVT 2.1%
     - 3 stages, routed +18.4 ps (flow); **SIGNOFF FAIL** in electrical,
       setup +21.8 ps, hold +10.9 ps, 56.5 mW, SLVT 14.5%
   * - D
     - test inputs bounded by pclk at the pclk flops, setup repair without
       SLVT first at both grades, M6 holds back 10%
     - 6 stages, lead 66.7 ps; routed +62.9 ps (flow), SLVT 0.3%
     - 4 stages, lead 51.4 ps; routed +20.6 ps (flow), SLVT 2.3%

The figures in the table are the flow's own at the slow corner unless they
name sign-off.

A to B: the lead at the gated pins
==================================

With the gates in, the macro pins trail their buffers by the gate's delay
(about 26 ps at FF), and the grade's register tree came out 19 ps faster at
FF than release 1.1's. At the cap of four delay stages the grade's lead
stayed at 46.5 ps. Attempt B let the loop reach 65 ps with seven stages,
and the tree stage's repair then ended at -39.1 ps:

.. code-block:: text

   macro clock: lead 73.3 ps at the fast corner with 7 delay stages before the register tree
   violating endpoints: 140
      32    -39.1  test_mode -> u_apb.prdata[*]$_SDFF_PP0_/D
      32    -38.2  test_mode -> u_apb.send_seed[*]$_DFFE_PP_/D
       8    -22.4  scan_en -> u_apb.seed[*]$_DFFE_PP_/SE

Every stage adds about 17 ps at SS to the registers' mean arrival, from
which the test inputs' external delay counts, and those paths end at the
pclk flops under the one-period clk_core crossing bound. The same stages
take from the macro gates' enables, which are clocked on the macro branch.
The grade's lead target was therefore set to 45 ps. The launching flops'
clock-to-output at FF (about 30 ps) covers the rest of the macros' 50 ps
input hold, and sign-off's hold check judges it.

C: sign-off and the cost in SLVT
================================

The 900 MHz block passed its whole sign-off, with 45.3 mW against the 60 mW
goal. The grade failed one item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 343 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ex_rd_addr[22]
   SIGNOFF FAIL checkpoint_alias_1100 (not signed off): 27 passed; failed: electrical

The tree stage's setup repair had rebuilt a cone of logic onto the port's
net, ahead of its input buffer. Its other figures passed: setup +21.8 ps,
hold +10.9 ps, 56.5 mW. The cell count showed the larger cost: 14.5% of
the grade's cells were SLVT (4.6% in release 1.1) and 2.1% at 900 MHz
(0.3%). In the grade's tree stage, the pass without SLVT ended at -44.1 ps
on 94 endpoints, all of them test inputs at the APB flops, which sign-off
never times because it holds ``scan_en`` and ``test_mode`` in both modes.

D: the test inputs and M6
=========================

The flow's SDCs now bound ``scan_en`` and ``test_mode`` at the pclk flops by
one pclk period, since both change only at the 10 ns shift clock, and setup
repair runs without SLVT first at both grades. The grade's global route then
overflowed by one track on one gcell edge, over way 2 at the seam between
the back-to-back alias columns, where M6 is the only horizontal layer:

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:net148 net:net159 net:net166 net:net85
           comment: capacity:3 usage:4 congestion:1
           bbox = (132.2400, 54.7200) - (132.8100, 55.2900) on Layer -

A region adjustment of 0 on M6 over the alias ways made it worse (126
edges, capacity 1 at the macro edges), so it was taken back. M6 now holds
back 10% of its tracks everywhere instead of 15%, and both grades route
with no overflow. No port net meets logic in either final layout.

Results of D
============

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 900 MHz
     - 1,100 MHz
   * - Sign-off
     - SIGNOFF PASS, 28 checks passed, record renewed
     - SIGNOFF PASS, 28 checks passed, record renewed
   * - Setup, SS / hold, FF
     - +78.0 ps / +14.6 ps
     - +25.3 ps / +9.7 ps
   * - Power (workload, TT)
     - 45.3 mW (95.5 in release 1.2)
     - 55.6 mW (116.8)
   * - SLVT share, physical cells aside
     - 0.3% (126 of 48,646)
     - 2.3% (1,149 of 50,414)
   * - Delay stages, lead at FF
     - 6, 66.7 ps
     - 4, 51.4 ps
   * - Hold buffers inserted at global route
     - 900
     - 1,122
   * - Placed area (um2, cells, taps and macros)
     - 10,010
     - 10,155

The SLVT cells that remain are those on which LVT did not close a path in
the repair's first pass: 126 at 900 MHz and 1,149 in the grade, against 150
and 4.6% of the cells in releases 1.0 and 1.1.

Macro clocks of D
=================

``make macro-clock-report`` reads each final layout with sign-off's
parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (ps)
     - 900 MHz
     - 1,100 MHz
   * - Macro clock pins, arrival at SS
     - 143.2 to 156.9
     - 142.3 to 157.7
   * - Macro clock pins, arrival at FF
     - 90.4 to 103.5
     - 89.9 to 104.7
   * - Register mean at SS / FF
     - 287.3 / 173.9
     - 259.9 / 158.9
   * - Lead of the pins on the register mean at FF
     - 70.4 to 83.5
     - 54.3 to 69.0
   * - Largest pin slew at SS
     - 53.2
     - 53.6
   * - Worst gate enable setup at SS
     - +92.0 (way 2 write)
     - +71.7 (way 7 write)
   * - Worst gate enable hold at FF
     - +158.6
     - +142.8

The read gates of the alias ways have +245 ps or more of enable setup at
the grade, since their enables come from two flops and an AND gate. The
write gates and the store buffer's gates, whose enables come from the third
memory stage, are the closest, at +71.7 ps in the grade.

Layouts of D
============

.. image:: ../doc/img/layout.png
   :width: 45%

.. image:: ../doc/img/layout_1100.png
   :width: 45%

The routed layouts of both grades, 900 MHz first, with the M4 to M7 wires
longer than 10 um in the colour of their driving cell. The macro places,
outline and pins are release 1.0's.

Function
========

The locked bench passed at both periods on the RTL, on the synthesized and
on the final netlists, with coverage of 100% of lines and 99.4% of branches.
Of sign-off's 30 drawn mutants, 29 were caught at both grades and one was
proved equivalent and replaced. None was set aside. The one survivor is
release 1.2's clock inversion at a shadow register's clock gate
(``rtl/clock_gate.sv:11``; sign-off names it by the flattened clk_core net,
``u_alias.u_way_0.u_read_gate.clk``). The inverted write clock of alias
way 0, the other survivor of release 1.2, is now caught by
``test=workload``, and a stuck-at-0 enable of a store-buffer read gate by
``test=drain``. No new survivor needed a test of its own.

Own checks
==========

``make own-checks`` passed at both grades on the final layouts: the scan
shift through all 16 chains, the four-state run (799 data-path flops
unknown when ``fe_ready`` rises, as before), the cell-usage report, the
floorplan check with a gate of its own on every macro clock pin, the port
registers and release 1.0's pin table (866 pins). The floorplan check fails
on release 1.2's final layout (``0 gates, ungated
u_alias.u_way_0.u_macro/rclk``) and on a placed layout whose way 3 write
gate was moved to way 3's read enable (``23 gates, ungated
u_alias.u_way_3.u_macro/wclk``).
