=========================================
Run 02: placement at 56 registers
=========================================

The whole flow through detailed placement ran at 56 registers in 90 seconds
on 8 threads (``make ci-flow THREADS=8``): synthesis, the L-shaped floorplan
of side 164.16 um at 45.4% starting utilization, the scan flop swap, the
power grid, timing-driven global placement, stitching of 16 chains and
detailed placement. The floorplan check passed, and equivalence of the placed
netlist with the RTL was proved (``make ci-equiv``).

Timing with ideal clocks met with 99 ps to spare. The worst clk_core
endpoints are the alias table's committed flags and the register file's
working registers:

.. code-block:: text

   u_alias.entry_committed[214]$_DFFE_PP_/D   required 1037.75  actual 938.59   slack 99.16
   u_alias.entry_committed[212]$_DFFE_PP_/D   required 1037.73  actual 936.34   slack 101.39
   u_regfile.g_reg[24].working[57]$_DFF_P_/D  required 1037.41  actual 933.89   slack 103.53

The SLVT share of the placed instances is 3.7% (1,614 of 44,150), and
utilization of the L core after placement is 47.3%.

The global router's trial after global placement reported congestion at the
notch's inner corner (cells at x and y near 82 um, capacity 0 inside the
notch). Legalization moves those cells back into the core. Routing must show
whether the notch edge needs a blockage.

The early sign-off run on this DEF (``signoff run ... --early``) first failed
``sdc``: the scan ports had no func-mode budget in the sign-off
configuration. The configuration now gives them one.

Not checked: hold, clock trees, routing, IR drop.
