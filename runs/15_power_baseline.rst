==========================================
Run 15: power of release 1.2 by class
==========================================

Sign-off's power check of release 1.2 (run 14, commit 65b0914) runs the
workload bench on the final netlist, annotates the pins with its activity
and reads the routed parasitics at TT. It gives 95.5 mW at 900 MHz and
116.8 mW for the 1,100 MHz grade. ``make power-breakdown`` runs
``scripts/power_breakdown.py`` on a sign-off run's folder and splits the
figure by class, by unit and by macro. The macro clock pins are priced from
the macro Liberty's energy per edge and the pins' transition rates in the
activity. Logic without a hierarchical name takes the unit of most of its
netlist neighbours, as in the layout pictures. The script fails when its
classes do not add up to sign-off's ``power_mw`` within 0.1 mW.

.. code-block:: sh

   make power-breakdown POWER_RUN=<release run>/signoff/checkpoint_alias POWER_DEF=<release run>/flow/final.def
   make power-breakdown GRADE=1100 POWER_RUN=<release run>/signoff/checkpoint_alias_1100 POWER_DEF=<release run>/flow_1100/final.def

By class
========

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Class (mW)
     - 900 MHz
     - 1,100 MHz
   * - Macro clock pins (24 pins, 1.345 pJ per edge)
     - 58.06
     - 70.94
   * - Other macro pins and leakage
     - 1.67
     - 1.70
   * - Assumed macro power (1.5 and 3 mW a macro, scaled for the grade)
     - 24.00
     - 29.34
   * - Flops
     - 4.87
     - 5.85
   * - Clock tree (tree, macro clock and register delay buffers)
     - 2.87
     - 3.69
   * - Clock gates
     - 0.10
     - 0.12
   * - Hold buffers
     - 0.37
     - 0.47
   * - Combinational
     - 3.53
     - 4.64
   * - Total, equal to sign-off's ``power_mw``
     - 95.48
     - 116.75

Of the clock tree, 2.48 mW (3.21 in the grade) is the tree buffers and
0.38 mW (0.46) the macro clock buffers. Sign-off's own
``combinational_power_mw`` (3.90 mW at 900 MHz) holds the hold buffers too.

By unit, at 900 MHz, the alias table takes 54.8 mW (51.9 in its macros),
the store buffer 33.2 mW (31.9 in its macros), the register file 4.0 mW,
the clock tree 2.9 mW and the APB registers 0.2 mW.

Macro enables
=============

Every one of the 24 macro clock pins toggles at the clk_core rate, since
both wrappers tie ``rclk`` and ``wclk`` to ``clk``. The enables are high in
these shares of the workload's cycles, the same at both grades:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Macros
     - ``ren_in`` high
     - ``wen_in`` high
   * - alias ways 0 to 7
     - 0.658 each
     - 0.281, 0.104, 0.051, 0.026, 0.015, 0.009, 0.003, 0.001
   * - store buffer, low bank (data and address)
     - 0.134
     - 0.186
   * - store buffer, high bank
     - 0.118
     - 0.142

With each clock pin toggling only in the cycles where its enable is high,
these shares give about 16.7 mW of macro clock power at 900 MHz in place of
58.1 mW, and about 54 mW for the block (estimate, from the shares alone).

Note that the workload's clk_core runs at 899.3 MHz in the activity (1.112
ns, the period rounded to the picosecond), so activity-based figures are
about 0.1% below the nominal clock.

Bad inputs
==========

``make power-cases`` writes small run folders with
``tests/cases/power/make_cases.py`` into ``build/power_cases``, one good and
one for each fault, and runs the breakdown on each. The good run passes and
each fault ends the script with ``power breakdown: FAIL``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Message
   * - ``missing_file``
     - missing file ``.../missing_file/report.json``
   * - ``missing_column``
     - ``instances.tsv`` has no column ``leakage_w``
   * - ``bad_row``
     - line 7 does not parse (``n/a`` in a power field)
   * - ``missing_macro``
     - no activity for macro pin ``u_store.u_data_lo.u_macro.ren_in`` and its other three
   * - ``bad_activity_line``
     - ``activity.tcl`` line 11 does not parse
   * - ``no_clock_energy``
     - pin ``wclk`` of ``fakeregfile_128x64`` has no rise_power table
   * - ``not_adding_up``
     - the breakdown does not add up to the run's report

On the real runs, the 1,100 MHz run read with the 900 MHz limits fails by
5.34 mW of assumed macro power, and the 900 MHz run read with the grade's
DEF fails the instance match.
