==================================================
Run 06: global-route overflow and scan order
==================================================

Run 04 started detailed routing from a global route that left 12 tracks of
overflow on 12 gcell edges, all on M6 over the back-to-back alias columns
(x 127 to 138 um, y 55 to 72 um):

.. code-block:: text

   M6  333682  106796  32.01%   1 / 0 / 12
   bbox = (134.5200, 59.8500) - (135.0900, 60.4200)   comment: capacity:2 usage:3

The macros block M1 to M4, so M6 is the only horizontal layer across the
pair of columns, and about 175 nets cross there: broadcast macro inputs,
logic that combines all eight ways, and scan links. The macro M6 straps of
run 04 stood 2.4 um apart and took about a third of the M6 tracks, which
left gcells with a capacity of 2 or 3. The macro M6 pitch is now 4.8 um,
which alone took the overflow to 3 edges, and M6 holds back 15% of its
tracks for the router's detours instead of 25%, because it reaches no cell
pin. The stage now counts the edges in its congestion reports and stops
when the route after repair still overflows.

Hold repair of run 04 put 2,298 buffers on scan-in pins. The register file
is placed bit by bit, so a register's 64 flops spread over the west half, and
stitching by location made 6,776 of 10,387 chain links cross between clock
gates, where the derated part of the two clock paths that is not shared is
about 50 ps. Chains are now ordered by nearest neighbour, and a step to a
flop of another clock gate counts 8 um extra.

The run was a trial of the flow of commit b16bb00 on the netlist of run 04,
judged in the flow's own reports at 4 threads. Sign-off was not run on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 06
   * - overflow after global route, after repair
     - 12, 1 gcell edges
     - 0, 0
   * - setup slack at global route, before and after repair
     - +27.6, +30.2 ps
     - +39.5, +32.4 ps
   * - setup and hold after detailed route, flow extraction
     - +45.0, +7.0 ps
     - +44.4, +9.2 ps
   * - hold buffers from the tree and global route
     - 3,632
     - 2,431
   * - of them on scan-in pins
     - 2,298
     - 578
   * - chain links between clock gates, scan wire
     - 6,776, 21.3 mm
     - 979, 28.4 mm
   * - instances without taps and fill
     - 48,998
     - 47,932
   * - router violations after detailed route
     - 0
     - 0

The router's estimate of its tightest area rose from 102% to 107% of what
detailed routing can fill, with 0.2% of the die above 100%, and detailed
routing still ended clean. A drop analysis in the router of the routed
layout before fill, with sign-off's powers, sheet resistances and source
points, which gives run 04's sign-off figures on run 04's layout, read
9.2 mV on VDD and 9.8 mV on VSS against the 21 mV limit (6.5 and 7.1 mV at
the 2.4 um pitch). These are estimates, since the macro power rests on
typical-only views. Hold is now set by the 979 links that still cross
gates, and about 1,300 hold buffers sit on input-port paths.
