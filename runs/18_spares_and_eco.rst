===================================================
Run 18: spare modules and the metal-only rehearsal
===================================================

Both grades were laid out again with 40 spare modules in their base, in the
outline, macro places and release 1.0 pin boxes of release 1.3, and each
grade's rehearsal ECO was built on its base by the new metal-only stage
(commits 90071c7 and 7fe2fc8). The RTL did not change.

Spare stage
===========

The first clock-tree stage with spares stopped in the stage's spare check:
setup repair had swapped both flops of ``spare_0_0`` to RVT in each grade
(design review E5). The spare flops now get dont_touch once the tree is
built. The fresh review of the stage then showed that detailed placement
moved 9 modules of the 900 MHz placement (8 in the grade) to within 0.47 um
of a macro halo and spread some to 6.9 by 1.9 um (E9), so every module is now
placed at a free footprint of its rows, clear of taps, in the rows'
orientation, and fixed. Points that fall on a macro moved by 2.3 to 7.8 um.

Before routing, the global route of each grade was read:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - At global route
     - 900 MHz, 1.3
     - 900 MHz, 1.4
     - 1,100 MHz, 1.3
     - 1,100 MHz, 1.4
   * - setup slack after repair (flow, SS)
     - +47.0 ps
     - +67.7 ps
     - +30.7 ps
     - +26.3 ps
   * - hold slack after repair (flow, FF)
     - +12.4 ps
     - +10.6 ps
     - +10.7 ps
     - +10.5 ps
   * - overflow
     - 0
     - 0
     - 0
     - 0
   * - busiest M3 tile, guide demand over tracks
     - 95%
     - 94%
     - 104%
     - 99%

The worst setup endpoint after the repair at global route is a store-buffer
pointer flop (``u_store.tail[3]``) at 900 MHz and the read address of alias
way 3 in the grade, both on paths that release 1.3 also had near its worst. ``make spare-report`` gave the new scan links through
the spare flops at least +11.9 ps into a spare SI and +10.6 ps out of a
spare QN at 900 MHz (+10.7 and +10.5 ps in the grade), against the repair's
10 ps margin, with the spare flops' clock within 19.9 ps (7.6 ps) of the
register mean at FF. ``make congestion-map`` shows the register file's
guide demand on M2 to M4 within a few points of release 1.3's, tile by
tile, so the modules there cost no routing room that the router noticed.

The macro clock lead took 4 delay stages at 900 MHz (65.4 ps at FF) and 3 in
the grade (45.5 ps), one fewer than release 1.3 in each.

A rebuild of both grades from the floorplan on, into empty folders,
repeated both ``final.def`` files byte for byte (900 MHz ``18a9369a``,
grade ``1dcc834a``), which the release records in
``eco/base_layouts.sha256``.

Checks seen failing
===================

``make spare-cases`` on the 900 MHz placement: the layout as built passes,
and each copy with one fault fails (no spares, one module taken out, a gate
input moved to a functional net, a gate output on a net, a module moved into
a macro halo, a spare flop dropped from its chain). The floorplan check on
release 1.3's routed layout fails on the count (0 of 40) and the reach
(48,634 cells beyond 20 um). On the rehearsal's layout it fails without the
patch given (``spare_0_0_inv_0/A on _25355_``) and passes with it.

``make eco-wiring-cases`` on the 900 MHz base: the good case passes, and a
moved filler, an M1 wire added to a touched net, a changed supply shape, a
new net not listed as touched, an untouched via removed and an untouched
wire moved by one track each fail.

``make eco-cases`` on the 900 MHz base:

.. code-block:: text

   eco-cases: base_changed fail, expected fail: ... is not the released one (08a9369a...)
   eco-cases: gate_held_on pass, expected pass: eco: flop spare_0_0_sdfh_0 clocked by clk_core, rising edge at 312.7 ps
   eco-cases: good pass, expected pass: saved build/eco_cases/good//out/patched.def and touched_nets.txt
   eco-cases: leaf_gated_off fail, expected fail: ... the patch leaves 8 register pins unclocked, such as spare_0_0_sdfh_0/CLK ...
   eco-cases: no_clock_edge fail, expected fail: ... flop spare_0_0_sdfh_0 has no rising clock edge at CLK
   eco-cases: not_an_edit fail, expected fail: ... line 1 is not a connection edit: resize spare_0_0_inv_0 INVx3_ASAP7_75t_L
   eco-cases: open_input fail, expected fail: ... spare_0_0_inv_0/A is left open
   eco-cases: port_redriven pass, expected pass: saved build/eco_cases/port_redriven//out/patched.def and touched_nets.txt

``make eco-cases GRADE=1100`` gave the same verdicts on the grade's base
(its leaf clock net holds 23 register pins).

Rehearsal
=========

``make eco-sites`` listed, for each module, two-pin nets within 8 um with at
least 300 ps of setup and 30 ps of hold slack. Each grade re-drives the D
input of a shadow register beside ``spare_0_0`` (900 MHz, net ``_25355_``,
883 ps and 36 ps) or ``spare_0_1`` (grade, net ``net11152``, 644 ps and
37 ps) through two spare inverters:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Rehearsal
     - 900 MHz
     - 1,100 MHz
   * - nets touched
     - 4 (the net, two new nets, the module's tie-low net)
     - 4
   * - other nets held as special wiring
     - 50,525, 1,149,595 shapes
     - 50,809, 1,192,498 shapes
   * - router markers, antennas
     - 0, 0
     - 0, 0
   * - changed layers
     - V1 M2 V2 M3 V3 M4
     - V1 M2 V2 M3 V3 M4
   * - M1 via enclosures
     - 13 added, 11 removed, all inside their pins
     - the same
   * - untouched nets equal to the base
     - all 50,525
     - all 50,809
   * - clock arrival at 10,929 clock pins, FF
     - within 0.003 ps of the base
     - within 0.001 ps
   * - ``make eco-metal``
     - 2 min 41 s
     - 3 min 7 s

Sign-off
========

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 900 MHz, 1.3 (run 16)
     - 900 MHz, 1.4
     - 1,100 MHz, 1.3 (run 16)
     - 1,100 MHz, 1.4
   * - setup slack (SS)
     - +78.0 ps
     - +89.7 ps
     - +25.3 ps
     - +42.9 ps
   * - hold slack (FF)
     - +14.6 ps
     - +11.9 ps
     - +9.7 ps
     - +9.4 ps
   * - power on the workload (TT, estimate)
     - 45.30 mW
     - 45.79 mW
     - 55.55 mW
     - 55.83 mW
   * - cell area (sign-off)
     - 7,973.2 um\ :sup:`2`
     - 8,168.9 um\ :sup:`2`, 8,063.3 without the spares
     - 8,117.8 um\ :sup:`2`
     - 8,188.4 um\ :sup:`2`, 8,082.8 without the spares
   * - placed cells without fill and taps
     - 48,646
     - 50,176, 49,376 without the spares
     - 50,414
     - 50,465, 49,665 without the spares
   * - SLVT (physical-only cells aside)
     - 126 (0.3%)
     - 140 (0.3%)
     - 1,149 (2.3%)
     - 825 (1.6%)
   * - hold buffers
     - 2,449
     - 2,773
     - 2,190
     - 1,891
   * - wire length
     - 415,737 um
     - 423,599 um
     - 475,857 um
     - 469,430 um
   * - timed endpoints
     - 45,584
     - 45,744
     - 45,584
     - 45,744

Both whole sign-offs ended in SIGNOFF PASS (28 checks passed, the rest not
applicable), with equivalence to the RTL proved with the spares in the
netlist, in 33 minutes at 900 MHz and 37 in the grade. The record was renewed
with ``--record``: cell area, power, slack, wire length and the timed
endpoints moved. The 160 new endpoints are the D and SI pins of the 80 spare
flops. The grade's worst hold is still a scan link, 0.3 ps below release
1.3's and above zero at every corner, and its setup gained 17.6 ps.

The spare modules draw 0.09 mW on the workload at 900 MHz (0.11 mW in the
grade), all of it in the flops, and the clock tree draws 0.30 mW more than
release 1.3's (0.24 mW in the grade), so the spare flops' clocks cost about
0.4 mW in each grade. The block draws 0.49 and 0.28 mW more in all, within
the goals of 60 and 73 mW. SLVT enters only where setup repair without it
left a path short, as in release 1.3.

Each grade's rehearsal ended in SIGNOFF PASS under its own configuration
(29 checks passed, frozen among them, in 34 minutes at 900 MHz and 41 in
the grade). Its frozen check found
0 changes in the base layers, pins, pin order, outline, ports and clock tree
and on every held layer (V0, V4 to M9, V9, Pad), and its goals held:
0 cells added, removed, moved or resized, and 4 nets rerouted. Their slack,
power and area equal their bases' (+89.7 and +11.9 ps, 45.79 mW; +42.9 and
+9.4 ps, 55.83 mW), because the re-driven paths are far from the worst ones.
The project's checks on each netlist and DEF pass: scan shift, four-state, cell usage, and the floorplan
and target checks with the patch's instances exempt from the tie rules.

CI passed on a clean clone of commit cbf616d in 24.9 minutes, while the
grade's rehearsal sign-off ran beside it at 10 jobs: ``ci-function`` took
557 s, ``ci-flow`` 116 s, ``ci-equiv`` 18 s, ``ci-early`` 178 s and
``ci-grade`` 617 s. The bench, mutant and coverage runs of the two grades
take most of it.

With the two grades side by side (commit dcfa77d), CI passed on a clean clone
in 12.4 minutes on an otherwise idle machine: the cell list 10 s, the 900 MHz
function checks 444 s beside the grade's bench (253 s), then the two grades'
flow, equivalence and early sign-off 261 and 281 s side by side.
