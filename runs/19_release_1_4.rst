======================================
Run 19: release 1.4 sign-off
======================================

Release 1.4 was built from commit d51b361, which holds the spare modules,
the metal-only ECO stage, both grades' rehearsal patches and configurations,
and the record that run 18 renewed. In a fresh clone of that commit these
commands ran one after the other:

.. code-block:: sh

   make signoff SIGNOFF_JOBS=12
   signoff run signoff/checkpoint_alias.toml --release --out build/signoff/release -j 12
   signoff run signoff/checkpoint_alias_1100.toml --release --out build/signoff/release_1100 -j 12
   make handoff
   make handoff GRADE=1100

``make signoff`` built both grades from an empty build folder to GDS at 4
layout threads, and for each grade ran the base's whole sign-off, the
project's own checks, the rehearsal ECO and its whole sign-off with the
project's checks on its layout, in 156 minutes. Its verdict lines:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS checkpoint_alias: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   eco: base build/flow/final.def is the released layout, 18a9369a1f729c16fa8ed19898ef1d406e6bab4d82b76bdafe771f47bd791331
   eco wiring: 50525 untouched nets equal to the base
   changed layers: V1 M2 V2 M3 V3 M4
   eco wiring: PASS
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS checkpoint_alias_rehearsal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: checkpoint_alias 3 passed, 0 failed
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS checkpoint_alias_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   eco: base build/flow_1100/final.def is the released layout, 1dcc834a4a46cc619405ba24369408a2ed9edd5f2768fd56bc75e9d3475c7180
   eco wiring: 50809 untouched nets equal to the base
   changed layers: V1 M2 V2 M3 V3 M4
   eco wiring: PASS
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS checkpoint_alias_1100_rehearsal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: checkpoint_alias_1100 3 passed, 0 failed
   signoff: 2 grades passed, 0 failed

Both ``final.def`` files equal run 18's and the checksums in
``eco/base_layouts.sha256`` byte for byte (``18a9369a...`` at 900 MHz,
``1dcc834a...`` for the grade), so the ECO stage accepted each rebuild, and
every figure of run 18 holds for the release. The record check compared the
figures of each base with ``runs/signoff.csv`` and passed.

The steps took, by the times of their files: the 900 MHz layout 6
minutes, its sign-off 31, the rehearsal ECO 3 and its sign-off 32; the
grade's layout 5 minutes, its sign-off 39, the rehearsal ECO 3 and its
sign-off 33. The project's checks took 1 to 2 minutes after each sign-off.

Each rehearsal's sign-off passed 30 checks: the 29 of run 18's rehearsal
sign-offs and the record check, which compared 22 of its figures with the
rehearsal rows that run 18 recorded in ``runs/signoff.csv``. Its frozen check
found 0 changes in the base layers, pins, pin order, outline, ports and
clock tree and on each of the 13 held layers (V0, V4 to M9, V9, Pad), and
its goals held: 0 cells added, removed, resized or moved, and 4 nets
rerouted. The slack and power of each rehearsal equal its base's to the
printed digits (+89.7 and +11.9 ps, 45.79 mW at 900 MHz; +42.9 and
+9.4 ps, 55.83 mW in the grade). The project's checks on each rehearsal's
netlist and DEF passed: scan shift, four-state, cell usage, and the
floorplan and target checks with the patch's instances exempt from the tie
rules.

``--release`` then passed for each base configuration, with ``release``
true and nothing left unrun in each report (28 and 37 minutes):

.. code-block:: text

   SIGNOFF PASS checkpoint_alias: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS checkpoint_alias_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff`` and ``make handoff GRADE=1100`` built both sets, with
manifests naming commit d51b361. They also ran once beside the grade's
rehearsal sign-off, after ``make signoff`` had built both layouts; both
builds gave the same files. The LEF abstract of both grades is byte for
byte that of releases 1.0 to 1.3 (``11865af5...``), pins and obstructions
included, so no pin moved. The other views change with the layouts, which
hold the spare modules. ``make check-views`` read each set back in the open
timer and passed:

.. code-block:: text

   checkpoint_alias hand-off views from commit d51b361e10db4a2e0cde62a99674d304983882b3

   11865af52164fd695d3a782ecbd95ed1a4a26041904d1f3f946b7f79e1943817  checkpoint_alias.lef
   ba8f2fe22c08d3f9b624e63a7028bc7879b1cb52a41cbab57d4fecf02ca36872  checkpoint_alias.v
   1b9cbd8c93e0fa3683c7840a85a6ccc8f116b9c0d2e8286f5fa8f3a432b59a92  checkpoint_alias.spef
   11ac91b82ffce860850b79f12b325ecaa3c93fb7a4ac0b95fb25b5145663a918  checkpoint_alias.gds
   262918b88be7a03e01c18a5e4e69cde46f455a9ee345830e1a298ac13c82219f  checkpoint_alias_cells.txt

   checkpoint_alias_1100 hand-off views from commit d51b361e10db4a2e0cde62a99674d304983882b3

   11865af52164fd695d3a782ecbd95ed1a4a26041904d1f3f946b7f79e1943817  checkpoint_alias_1100.lef
   706e90fa5f7ddc492a0e73f29ff2a3dfba6a5aed8df1876a794fda6715a739cd  checkpoint_alias_1100.v
   0900a563360b9c7e948fdf69c73b62bf70a7dee0742b065f41e53c79492e30f0  checkpoint_alias_1100.spef
   747058d13e68fefecc95c27bf1e5479af734340e1d234172a7292b44e551ba7c  checkpoint_alias_1100.gds
   dae8c4a04ae2de5190adef5c9922cb1c69b6a10f4c3ba71361161ba9d7f3d367  checkpoint_alias_1100_cells.txt

(Lines of the manifests; each also lists the SDC of both modes and the
Liberty view of each corner.)

The power breakdown of each base sign-off (``make power-breakdown``) adds up
to sign-off's ``power_mw`` within 0.1 mW and gives the spare modules
0.091 mW at 900 MHz, all in their 80 flops (0.111 mW in the grade, 0.110 mW
of it in the flops); the release notes table it by
class against release 1.3.

CI (``.ci/run`` with an empty home folder) passed on a clean clone of commit
d51b361 in 1,012 s (16.9 minutes), with ``ci: 0 of 5 steps failed``, while
the base sign-off of the 900 MHz grade ran beside it at 12 jobs: the cell
list 11 s, the 900 MHz function checks 615 s beside the grade's bench
(295 s), then the two grades' flow, equivalence and early sign-off 366 and
379 s side by side.

After the record of this run was committed (commit 5dd1888, which changes
only documents), CI passed on a clean clone of it in 826 s (13.8 minutes) on
an otherwise idle machine: the cell list 8 s, the 900 MHz function checks
482 s beside the grade's bench (236 s), then the two grades' flow,
equivalence and early sign-off 307 and 332 s side by side.
