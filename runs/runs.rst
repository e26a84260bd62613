====
Runs
====

Each row is one flow run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% derate and 33 ps setup uncertainty, scan flops and
clock gates in. Before the clock tree, clocks are ideal and hold is not
judged. From run 03 on, slack is sign-off's, on extracted parasitics, with
hold at the fast corner. Area is the placed cell area with macros, as the placer reports it.

.. list-table::
   :header-rows: 1
   :widths: 6 14 14 10 10 10 10 8 10

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `01 <01_sizing.rst>`_
     - 726c969, ``NUM_REGS=48``
     - placement
     - 0 (+69.5)
     - 0
     - not judged
     - not routed
     - not routed
     - 8,561
   * - `02 <02_placement_56.rst>`_
     - 726c969
     - placement
     - 0 (+99.2)
     - 0
     - not judged
     - not routed
     - not routed
     - 9,322

   * - `03 <03_first_signoff.rst>`_
     - 639dc5c
     - GDS, whole sign-off
     - +67.5
     - 0
     - +7.8
     - 2 tracks at global route
     - 0
     - 9,919

   * - `04 <04_grid_and_signoff.rst>`_
     - 3f3e3a1
     - GDS, whole sign-off
     - +57.0
     - 0
     - +6.8
     - 12 tracks at global route, cleared by the detailed router
     - 0
     - 9,896

   * - `05 <04_grid_and_signoff.rst>`_
     - cd2bf97
     - whole sign-off of run 04's layout
     - +57.0
     - 0
     - +6.8
     - as run 04
     - 0
     - 9,896

   * - `06 <06_overflow_and_scan_order.rst>`_
     - b16bb00, netlist of run 04
     - detailed route, flow reports only
     - +44.4
     - 0
     - +9.2
     - 0 after global route and after repair
     - 0
     - not recorded

   * - `07 <07_two_regions.rst>`_
     - da8f64d
     - GDS, whole sign-off
     - +67.9
     - 0
     - +7.3
     - 0 after global route and after repair
     - 0
     - 10,055

   * - `08 <08_fresh_clone_signoff.rst>`_
     - c542b7e
     - ``make signoff`` from a fresh clone
     - +67.9
     - 0
     - +7.3
     - 0 after global route and after repair
     - 0
     - 10,055

   * - `09 <09_scan_order_and_hold.rst>`_
     - 726f248 (layout of cd9f55f)
     - GDS, whole sign-off with ``--record``
     - +100.7
     - 0
     - +15.5
     - 0 after global route and after repair
     - 0
     - 10,114

   * - `10 <10_release.rst>`_
     - 9b5cb64
     - ``make signoff`` from a fresh clone, then ``--release``
     - +100.7
     - 0
     - +15.5
     - 0 after global route and after repair
     - 0
     - 10,114

   * - `11 <11_grade_1100.rst>`_
     - 39b63f3, ``GRADE=1100``
     - GDS at 0.909 ns, whole sign-off with ``--record`` (open on the bench)
     - +29.1
     - 0
     - +13.0
     - 0 after global route and after repair
     - 0
     - 10,151

   * - `12 <12_release_1_1.rst>`_
     - 9ee6311, both grades
     - ``make signoff`` from a fresh clone, then ``--release`` for each
     - +100.7 and +29.1
     - 0
     - +15.5 and +13.0
     - 0 after global route and after repair
     - 0
     - 10,114 and 10,151

   * - `13 <13_bench_periods.rst>`_
     - d6ac0f4 and f5273d4, both grades
     - testbench audit and fixes; sign-off of the grade on run 11's layout
     - +29.1
     - 0
     - +13.0
     - as run 11
     - 0
     - 10,151

   * - `14 <14_release_1_2.rst>`_
     - 65b0914, both grades
     - ``make signoff`` from a fresh clone, then ``--release`` for each
     - +100.7 and +29.1
     - 0
     - +15.5 and +13.0
     - 0 after global route and after repair
     - 0
     - 10,114 and 10,151

   * - `15 <15_power_baseline.rst>`_
     - 65b0914, both grades
     - power breakdown of release 1.2's sign-off runs
     - +100.7 and +29.1
     - 0
     - +15.5 and +13.0
     - as run 14
     - 0
     - 10,114 and 10,151

   * - `16 <16_gated_macro_clocks.rst>`_
     - 446ca98 to 98b2110, both grades
     - gated macro clocks; four layout attempts, whole sign-off of C and D
     - +78.0 and +25.3
     - 0
     - +14.6 and +9.7
     - 0 after global route and after repair (D)
     - 0
     - 10,010 and 10,155

   * - `17 <17_release_1_3.rst>`_
     - bfa44ce, both grades
     - ``make signoff`` from a fresh clone, then ``--release`` for each
     - +78.0 and +25.3
     - 0
     - +14.6 and +9.7
     - 0 after global route and after repair
     - 0
     - 10,010 and 10,155

   * - `18 <18_spares_and_eco.rst>`_
     - 90071c7 and 7fe2fc8, both grades
     - spare modules in the base; whole sign-off of both bases; metal-only
       rehearsal ECO of each grade and its sign-off
     - +89.7 and +42.9
     - 0
     - +11.9 and +9.4
     - 0 after global route and after repair
     - 0
     - 10,205 and 10,225

   * - `19 <19_release_1_4.rst>`_
     - d51b361, both grades
     - ``make signoff`` from a fresh clone (bases and rehearsals), then
       ``--release`` for each base
     - +89.7 and +42.9
     - 0
     - +11.9 and +9.4
     - 0 after global route and after repair
     - 0
     - 10,205 and 10,225

   * - `20 <20_release_1_5_eco.rst>`_
     - 4d4c1e3, both grades
     - release 1.5's metal-only ECO of each grade on the release 1.4 base,
       and its whole sign-off
     - +89.5 and +42.9
     - 0
     - +11.9 and +9.7
     - 0 after global route and after repair
     - 0
     - 10,205 and 10,225

   * - `21 <21_release_1_5.rst>`_
     - 33aecbe, both grades
     - ``make eco-signoff ECO=fix_1_5`` for each grade from a fresh clone,
       then ``--release`` for each ECO
     - +89.5 and +42.9
     - 0
     - +11.9 and +9.7
     - 0 after global route and after repair
     - 0
     - 10,205 and 10,225

Run 05 repeated the whole sign-off run on run 04's layout after the record
of figures was committed, and ended in SIGNOFF PASS (29 checks passed, the
other five not applicable).

The figure in parentheses is the worst setup slack where it is positive.
