=======================================
Run 01: first synthesis and placement
=======================================

The first full-size synthesis and placement were run at the plan's 48
registers to count instances, as the plan's section Size asks (finding R15).
The run used the committed flow with ``NUM_REGS=48`` on the make command line
(``make place NUM_REGS=48``).

.. list-table::
   :header-rows: 1

   * - ``NUM_REGS``
     - Synthesis, cells with macros
     - Placement, instances with macros
     - Die side (um)
   * - 48
     - 35,369
     - 39,123
     - 156.60
   * - 56 (run 02)
     - 39,675
     - 44,150
     - 164.16

The count at 48 registers lies about 9,000 below the planned 48,000.
The plan's bottom-up count (31,000 to 36,000 before the tree and repair)
already expected the shortfall. Each register adds about 630 placed
instances, more than the plan's 380. The placed netlist holds about one
inverter for each flop, because the kit's flops and scan flops have only an
inverted output, and the read trees widen with every register. The sizing rule therefore
sets ``NUM_REGS`` to 56, the top of the accepted range. The remaining gap is
recorded as a corrected planned size once the block is routed, and nothing is
added to close it.

Synthesis reports (``build/synth/reports/results.txt``):

.. code-block:: text

   NUM_REGS=48: cells 35357  registers 9347   area 7286.197
   NUM_REGS=56: cells 39663  registers 10403  area 7921.928

Not checked in this run: hold, clock trees, routing.
