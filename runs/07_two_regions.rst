=====================================================
Run 07: two regions in flight, whole sign-off
=====================================================

The workload window of the testbench now contains a region end every 16
memory operations. On the RTL of run 04 the fastest timing that its rules
allowed, a commit 6 cycles after a region's last operation and the next
region's operations only from the commit on, gave:

.. code-block:: text

   FIGURE bundles_per_kcycle 1000
   FIGURE memops_per_kcycle 750
   FIGURE drains_per_kcycle 1000
   workload window below one per cycle: bundles 128 memops 96 drains 128 of 128

Every memory operation now carries its region's parity on ``mem_region``,
so the next region's operations enter while the open region waits for its
commit. The alias table keeps a region bit per entry (256 flops), the store
buffer records the next region's first slot, and region control keeps the
open parity and asserts the front end's region rules. The design review's
second round (R17 to R27) records the change and the faults found in it.

The testbench then found two faults of the first version of the change, and
both were fixed before this run. A trap that fired in the cycle after a
commit was armed again by that commit, so a second trap of one region was
reported (``workload``, cycle 1983: "fe_trap (cause 2) while a trap was
already reported in this region"). A commit or rollback now arms the report
in its own cycle. A clk_core reset of 4 cycles behind a seed write let
``fe_ready`` rise after about 8 cycles, between two pclk edges, so pclk
never saw the core not ready and kept the old trap record (``core_reset``,
"short_core_reset offset 0.00 ns behind a seed write": ``STATUS
0000000b``). The core now stays not ready until pclk answers that it has
seen it so.

The layout was built with the flow of run 06 (zero overflow after global
route and after repair, chains stitched by clock gate) from commit da8f64d,
and the whole sign-off run wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 07
   * - ``memops_per_kcycle`` with region ends in the window
     - 750 (bench on the RTL of run 04)
     - 1000
   * - synthesized cells, registers
     - 39,651, 10,403
     - 41,198, 10,677
   * - placed cells (no fill or taps)
     - 48,986
     - 49,005
   * - overflow after global route, after repair
     - 12, 1 gcell edges
     - 0, 0
   * - setup slack, func, SS
     - +57.0 ps
     - +67.9 ps
   * - hold slack, func and shift, FF
     - +6.8 ps
     - +7.3 ps
   * - clock skew, port skew (clk_core, SS)
     - 22.7 ps, 14.1 ps
     - 21.9 ps, 8.8 ps
   * - IR drop VDD, VSS (estimates)
     - 0.89%, 0.97%
     - 1.31%, 1.40%
   * - power on the workload, TT (estimate)
     - 94.9 mW
     - 95.6 mW
   * - coverage, lines and branches
     - 100%, 99.3%
     - 100%, 99.4%
   * - mutants caught, all and control
     - 90%, 100%
     - 86.7%, 100%
   * - router markers, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean

The whole run took 30 minutes at ``-j 8`` and 7.2 GB:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1568 s
   PASS  mutants      2 of 2 items passed, 1794 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS checkpoint_alias: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path runs from the alias set register into the write
enable of way 0 (+67.9 ps). Hold is set at the fast corner by a scan link
between shadow bits under two clock gates
(``g_reg[31].shadow[38]`` to ``g_reg[19].shadow[38]``, +7.3 ps), one of the
links that still cross gates after run 06. The wider macro M6 pitch of run
06 raised the drop from 0.97% to 1.40%, still under half of the 3% limit.

Four mutants survived, against three in run 04: the two clock inversions
that no zero-delay test can show, the owner bit that a takeover clears
(``takeover_slot[2]`` stuck at 0) and the region bit of one entry in the
commit (``entry_region[214]`` stuck at 1). The bar (85% of all, 70% of
control) was met, and the last two call for better tests. The DRC deck ran
on 58 of the die's 289 windows, as sign-off samples large dies.

The stage stop on overflow was seen to fail once: global route of this
layout's tree with 90% of every layer held back reported overflow on 20,000
gcell edges and stopped without saving its database (exit status 1).
