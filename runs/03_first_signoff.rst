==========================================
Run 03: first routed layout and sign-off
==========================================

The whole flow ran from a clean build folder to GDS in about six minutes at
4 threads (``make layout``), with the floorplan fixes of commit 639dc5c: the
notch pins stand 0.1 um inside the die, back-to-back macro columns abut, and
every port has a buffer. A trial routing of the same placement before those
fixes had ended with 21 router markers (18 at the notch pins, 3 between two
store-buffer macros); this run ended with none.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - clock tree
     - clk_core skew 19.5 ps at SS, macros 136 to 154 ps ahead of the register mean at SS and 71 to 88 ps at FF, largest clock-pin slew 39 ps at TT
   * - global route
     - overflow on 2 gcell edges (2 tracks), cleared by the detailed router
   * - detailed route
     - 0 markers, setup +53.6 ps and hold +8.1 ps on the flow's extraction
   * - size
     - 49,694 placed instances with the 12 macros, 4,716 of them BUFx2 hold buffers

The whole sign-off run (``signoff run signoff/checkpoint_alias.toml``) took 25
minutes and ended in SIGNOFF FAIL with 27 checks passed and two failed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 47.54 % (at most 3), 333 mV at u_alias.u_way_7.u_macro (160.018, 72.72)
         fail drop/VSS: 15.81 % (at most 3), 111 mV at u_alias.u_way_2.u_macro (129.832, 55.152)
   ERROR record       runs/signoff.csv has no row for checkpoint_alias

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +67.5 ps (``u_alias.entry_valid[138]`` to ``u_alias.entry_committed[198]``)
   * - hold slack, func, FF
     - +7.8 ps
   * - clock skew, port skew
     - 22.4 ps, 12.9 ps
   * - power (workload, TT)
     - 94.9 mW, of which 83.7 mW in the macros (an estimate: typical-only views)
   * - coverage
     - 100% of lines, 99.3% of branches
   * - mutants
     - 90% caught, 100% in control logic
   * - router markers, DRC
     - 0, 0 (26,546 stock markers not judged)

The IR drop of the standard cells is about 1 mV, while the macros' supply
pins sit 333 mV below the supply, so the macros' M4 stripes reach the grid
through a weak path. The macro power also includes the macros' own Liberty
power on top of the 1.5 mW and 3 mW that the specification assumes, so the
drop figures are estimates that rest on the typical-only macro views. The
grid is the next fix. The record check needs one whole run with
``--record``, which is made after the grid fix.

Not checked by this run: the own scan shift, four-state, cell-usage and
target scripts, which ran separately on the same layout (see the README).
