======================================
Run 17: release 1.3 sign-off
======================================

Release 1.3 was built from commit bfa44ce, which holds the gated macro
clocks, the alias read change, the flow changes of run 16 and the record
that run 16 renewed. In a fresh clone of that commit these commands ran one
after the other:

.. code-block:: sh

   make signoff SIGNOFF_JOBS=12
   signoff run signoff/checkpoint_alias.toml --release --out build/signoff/release -j 12
   signoff run signoff/checkpoint_alias_1100.toml --release --out build/signoff/release_1100 -j 12
   make handoff
   make handoff GRADE=1100

``make signoff`` built both grades from an empty build folder to GDS at 4
layout threads, ran each grade's whole sign-off and then its own checks, in
94 minutes. Its verdict lines:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS checkpoint_alias: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: checkpoint_alias 2 passed, 0 failed
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS checkpoint_alias_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: checkpoint_alias_1100 2 passed, 0 failed
   signoff: 2 grades passed, 0 failed

Both ``final.def`` files equal those of run 16 byte for byte
(``5c053255...`` at 900 MHz, ``f64380d2...`` for the grade), so every
figure of run 16 holds for the release. The record check compared 22
figures of each grade with ``runs/signoff.csv`` and passed.

``--release`` then passed for each configuration, with ``release`` true and
nothing left unrun in each report (30 and 54 minutes):

.. code-block:: text

   SIGNOFF PASS checkpoint_alias: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS checkpoint_alias_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The grade's sign-off took about 50 of the 94 minutes. Most of it went to
sign-off's audit of the constraints in each mode, about 45 minutes against
21 minutes on release 1.1's layout of the grade. The cause was not found.

``make handoff`` built both sets, with manifests naming commit bfa44ce. The
LEF abstract of both grades is byte for byte that of releases 1.0 to 1.2
(``11865af5...``), pins and obstructions included, so no pin moved. The
other views change with the layouts:

.. code-block:: text

   checkpoint_alias hand-off views from commit bfa44ce0bdb5e1577f910b71528df4af6db55231

   11865af52164fd695d3a782ecbd95ed1a4a26041904d1f3f946b7f79e1943817  checkpoint_alias.lef
   17de1ec8c14f2782d31e7f3482fe51553013eea805589bbfc35bbb655d507c3c  checkpoint_alias.v
   87c1dbbde932788166bbe5dae85b15def8b76bebf625c5cae61fb124de00f4d4  checkpoint_alias.gds
   096244579959163c10a1f2094e92867e9788dfcc7458e8fa01e9d330b1e2d0d7  checkpoint_alias_cells.txt

   checkpoint_alias_1100 hand-off views from commit bfa44ce0bdb5e1577f910b71528df4af6db55231

   11865af52164fd695d3a782ecbd95ed1a4a26041904d1f3f946b7f79e1943817  checkpoint_alias_1100.lef
   55af6806c6f962ca1b455913571d28f3d748bd1c4ca79a53176a11f2fca90f4d  checkpoint_alias_1100.v
   dc44044e7c63a804a7e418922ad75f84d003123734d05b3f34ac9c44002b9ee4  checkpoint_alias_1100.gds
   f061902ad8238a99da75dbac207620933bf6ab26e814bf08e381a780c5a7cc76  checkpoint_alias_1100_cells.txt

CI (``.ci/run`` with an empty home folder) passed on a clean clone of commit
bfa44ce in 1,313 s (21.9 minutes), with ``ci: 5 passed, 0 failed``. It ran
beside the first half of ``make signoff``, so the machine was shared. That
is over the 20-minute aim, and is listed as open.
