==========================================
Run 09: scan order by clock gate and hold
==========================================

In run 08 the worst hold path at FF (+7.3 ps with the 8 ps uncertainty in)
was a scan link from the shadow bit 38 of register 31 to the same bit of
register 19. The two registers have their own clock gates, so the link
meets the derated skew of two branches that split near the root, and 779 of
the 10,661 chain links crossed gates in that way. The chain order counted
a step to another gate as 8 um longer, which was not enough where a
register's 64 bits are spread over the west half.

The stitch now finishes each clock gate's flops in nearest-neighbour order
before it steps to the nearest flop of another gate. On the same netlist,
116 links cross gates, one for each gate, and the scan wire between
neighbours grows from 30.2 to 44.2 mm (scripts/scan_hold_report.py on
the routed DEF). The hold buffers that end on a scan input fell from 508
to 124.

A whole sign-off run of that layout (trial a, flow of commit 0605538 with
the new stitch, not recorded) then found the worst hold at +2.0 ps on
``scan_in[15]`` to ``u_apb.copy_addr[40]``, the first flop of the pclk
chain, whose clock arrives 12.5 ps after the mean that the port budget
counts from. The repair at global route had judged this path at more than
20 ps on estimated wires, and the flow's own timing after detailed routing
already read 2.6 ps:

.. code-block:: text

   u_apb.copy_addr[40]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)   94.27   96.85    2.58 (MET)

Detailed routing now extracts the routed wires and, when hold is under the
10 ps margin, repairs it with BUFx2 alone and reroutes the changed nets
(commit cd9f55f). That repair added 301 buffers, and the flow's worst hold
rose from 2.6 to 16.1 ps with setup unchanged.

The worst hold path at FF is still a scan link, now between two ungated
pclk-record flops on two leaves of the clk_core tree (``record_addr[39]``
to ``record_addr[44]``, +15.5 ps). A link from QN straight to SI carries
0.1 ps of wire and no logic, so it is the shortest path in the block and
sets hold wherever the repair stops; it stops at its 10 ps margin on the
flow's extraction.

Run 09 is the whole sign-off run of the resulting layout, with
``--record``, in the working copy of commit 726f248 (the layout of
cd9f55f). It ended in SIGNOFF PASS (see the verdict below), and its figures
renewed runs/signoff.csv.

.. list-table:: Worst slack by mode and corner, from sign-off (ps)
   :header-rows: 1

   * - Mode, corner
     - Run 08 layout: setup, hold
     - Trial a: setup, hold
     - Run 09: setup, hold
   * - func SS
     - +67.9, +31.4
     - +101.3, +16.8
     - +100.7, +34.1
   * - func TT
     - +252.0, +19.5
     - +260.6, +8.6
     - +260.0, +30.2
   * - func FF
     - +337.9, +7.3
     - +343.9, +2.0
     - +343.6, +15.5
   * - shift SS
     - +5,327.2, +31.4
     - +5,319.7, +16.8
     - +5,319.7, +34.1
   * - shift TT
     - +5,549.5, +19.5
     - +5,542.5, +8.6
     - +5,542.5, +30.2
   * - shift FF
     - +5,668.1, +7.3
     - +5,662.6, +2.0
     - +5,662.6, +15.5

The run 08 layout was rebuilt from commit 0605538 on this machine and timed
by ``signoff run --only parasitics,corners,slack``; its setup and hold
figures equal run 08's to the last digit. The worst hold paths were:

.. list-table:: Worst hold path at FF
   :header-rows: 1

   * - Layout
     - Path
     - Kind
   * - run 08
     - ``g_reg[31].shadow[38]`` to ``g_reg[19].shadow[38]``
     - scan link between two clock gates
   * - trial a
     - ``scan_in[15]`` to ``u_apb.copy_addr[40]``
     - scan input port, first flop of chain 15
   * - run 09
     - ``u_apb.record_addr[39]`` to ``u_apb.record_addr[44]``
     - scan link inside one clock group

.. list-table:: Scan and hold repair (flow figures, routed DEF)
   :header-rows: 1

   * - Figure
     - Run 08 layout
     - Trial a
     - Run 09
   * - chain links between clock gates
     - 779 of 10,661
     - 116
     - 116
   * - scan wire between neighbours
     - 30.2 mm
     - 44.2 mm
     - 44.2 mm
   * - hold buffers
     - 2,296
     - 2,143
     - 2,444
   * - of them ending on a scan input
     - 508
     - 124
     - 247
   * - placed cells without fill and taps
     - 49,005
     - 48,954
     - 49,255

Setup at SS stays met. Its worst path was the alias set into way 0's
macro (``m3_set[4]``, +67.9 ps) and is now ``fe_rollback`` into the
forwarded data (+100.7 ps); the placement around the alias macros differs
between the two layouts, and the gain was not traced further.

Timing exceptions
-----------------

``make exception-report`` on the run 09 layout counted, at the slow corner,
22,753 timed endpoints in func and 22,751 in shift. The specification's
timing budget tables each exception. The counts that the sign-off record
keeps are ``exceptions`` 12 and ``excepted_endpoints`` 11,118, which is
twice the maximum-delay reach (94 in func and 5,465 in shift), once for the
bounds and once for the hold false paths.

.. code-block:: text

   mode   exception   from        to        endpoints   untimed
   shift  max_delay   core_rst_n  -              5268         -
   shift  max_delay   presetn     -               107         -
   shift  max_delay   clk_core    pclk             54         -
   shift  max_delay   pclk        clk_core         36         -
   shift  case        scan_en     -             10793     10793
   shift  case        test_mode   -              5373         0

Not run or unchecked
--------------------

The trial layout's sign-off run was stopped after its timing, LVS,
crossings, equivalence, bench and IR checks had passed, once the post-route
repair was written; its DRC, power, mutants and coverage did not finish.
The run 08 layout was not run through the whole sign-off again.
