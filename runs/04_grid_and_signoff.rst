================================================
Run 04: power grid rebuilt, whole sign-off
================================================

Run 03 failed static IR drop at the alias macros (VDD 47.5%, 333 mV at
``u_alias.u_way_7``). The standard cells dropped about 1 mV, so the fault
lay in the macros' path to the pins. The current files of that run showed
where:

.. code-block:: text

   M6,148.88,73.28,M6,158.778,73.28,9.254e-03    about 10 um of 0.288 um M6, roughly 120 mV
   M7,145.48,62.48,M7,145.48,73.28,1.195e-02     about 11 um of M7, roughly 95 mV

Each alias macro drew 9.3 mA (the specification's 1.5 mW plus about 5 mW of
the macro's own Liberty power, which sign-off adds) through two M5 straps,
four vias to M6, no M7 within 11 um and three M8 pins over the whole
quarter. The grid now gives each macro its own M5, M6 and M7 straps from
its M4 stripes up to M8 pins every 5.4 um, and M5 every 5.4 um beside the
macros, where a rail ends without a strap (a trial showed a 41 uA clock
buffer there at 16.5 mV). The layout was rebuilt from a clean build folder
at commit 3f3e3a1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 04
   * - IR drop VDD
     - 47.5%, 333 mV
     - 0.89%, 6.2 mV
   * - IR drop VSS
     - 15.8%, 111 mV
     - 0.97%, 6.8 mV
   * - setup slack, func, SS
     - +67.5 ps
     - +57.0 ps
   * - hold slack, func and shift, FF
     - +7.8 ps
     - +6.8 ps
   * - clock skew, port skew
     - 22.4 ps, 12.9 ps
     - 22.7 ps, 14.1 ps
   * - placed cells (no fill or taps)
     - 49,694
     - 48,986
   * - router markers, DRC
     - 0, 0
     - 0, 0

The whole sign-off run took 36 minutes at ``-j 8`` (while a CI run shared
the machine) and passed every check but ``record``, which failed only
because the pending row for it had nothing left to cover; the run itself
wrote ``runs/signoff.csv``. The worst setup path runs from the alias
table's set register through the trap decision into the APB trap record:

.. code-block:: text

   Startpoint: u_alias.m3_set[4]$_DFF_P_       clock arrival 0.2884 ns
   Endpoint:   u_apb.trap_held$_DFF_P_         data arrival  1.2762 ns
   slack (MET) 0.057 ns, 31 cells deep

The drop and power figures rest on the macros' typical-only views and are
estimates. The DRC deck ran on 58 of the die's 289 windows, as sign-off
samples large dies.

Run 05 repeated the whole run on the same layout with ``runs/signoff.csv``
committed and the pending list empty (commit cd2bf97). It took 33 minutes:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS checkpoint_alias: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
