======================================
Run 12: release 1.1 sign-off
======================================

Release 1.1 was built from commit 9ee6311, which holds the grade's flow of
run 11, its record and the pending rows of the locked testbench. In a fresh
clone of that commit these commands ran one after the other:

.. code-block:: sh

   make signoff SIGNOFF_JOBS=12
   signoff run signoff/checkpoint_alias.toml --release --out build/signoff/release -j 12
   signoff run signoff/checkpoint_alias_1100.toml --release --out build/signoff/release_1100 -j 12
   make handoff
   make handoff GRADE=1100

``make signoff`` built both grades from an empty build folder to GDS at 4
layout threads, ran each grade's whole sign-off and then its own checks, in
75 minutes. Its verdict lines:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS checkpoint_alias: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: checkpoint_alias 2 passed, 0 failed
   OPEN  coverage     1 of 2 items passed, 331 s
   OPEN  bench        14 of 15 items passed, 333 s
   OPEN  mutants      0 of 1 items passed, 1054 s
   OPEN  gatesim      20 of 22 items passed, 1254 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN checkpoint_alias_1100 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: checkpoint_alias_1100 2 passed, 0 failed
   signoff: 2 grades passed, 0 failed

The 900 MHz layout equals release 1.0's byte for byte (``final.def``
``ea7ef3a7...``, ``final.v`` ``8a8832e8...``), so the flow changes made
for the grade left it as it was, and its record check passed. The grade's
layout equals run 11's (``final.def`` ``2eeb954d...``), and its record check
passed too. The own checks passed for both grades, the pin table included
for the grade.

The ``--release`` run of the 900 MHz configuration passed in 25 minutes,
with nothing pending and no check left unrun. The grade's ``--release`` run,
in which pending rows don't count, failed on exactly the items that
``tb/pending`` lists:

.. code-block:: text

   SIGNOFF PASS checkpoint_alias: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  bench        14 of 15 items passed, 361 s
   ERROR coverage     1 of 2 items passed, 283 s
   ERROR mutants      0 of 1 items passed, 939 s
   FAIL  gatesim      20 of 22 items passed, 1056 s
   SIGNOFF FAIL checkpoint_alias_1100 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 stays signed off, now rebuilt from commit 9ee6311. The grade is
handed off from the same commit as a listed miss, not signed off.

``make handoff`` built both sets. The 900 MHz manifest names commit 9ee6311
and equals release 1.0's file for file, but for the GDS, whose headers
carry the build date. The grade's set equals the one built from run 11's
layout in the working copy, the GDS aside. Its LEF abstract is byte for
byte release 1.0's (``11865af5...``), so the grade's outline, pins and
obstructions are the same. The grade's read-back of its views passed:

.. code-block:: text

   checkpoint_alias_1100 hand-off views from commit 9ee6311968c68a07df9c9266f39262e9f100b53b

   11865af52164fd695d3a782ecbd95ed1a4a26041904d1f3f946b7f79e1943817  checkpoint_alias_1100.lef
   987bf6a798b3a946beab472b12c203ed82d1c8f8d22a7dcc2682dea125ef8da9  checkpoint_alias_1100.v
   913fb1f491218cf26d7563749c18f6ce13c05ad41b13fe0635fd09b4fceb1a4c  checkpoint_alias_1100.spef
   ce824e877921aec15bc2c72dc374079a4258b6124faf4c3b0409a44c94d34aae  checkpoint_alias_1100.sdc
   81fdb40e4c0d74ee360065890cf38d7fd237f8d78bb9e0d2408226ad42ead3ec  checkpoint_alias_1100_shift.sdc
   d3b3da7b22259ec301482a213bbfd6880979350ae411b8d2c4c24ef991815a2a  checkpoint_alias_1100_SS.lib
   e5d3b1b30ab4aa0f3211edb587ff7562e33203e6c284f54a85bf30bb115d9591  checkpoint_alias_1100_TT.lib
   ea1df2a4b803e2a7ae0dc3c7d6a5ae2f9354aa829d7057a25d02917b74f19d89  checkpoint_alias_1100_FF.lib
   26b3b8cad9c9a817f6d3c2bd895914e4fad78a813b784b4e73edf729837daf99  checkpoint_alias_1100.gds
   b9f35afa9b792509981480dccd164f4787d3fee92681253a99859365122ef8f6  checkpoint_alias_1100_cells.txt

   check views: SS area 9874.4 um2, clock to ex_rd_data[0] 383.7 to 407.0 ps, setup of mem_addr[3] -45.5 ps, hold 129.3 ps
   check views: FF area 9874.4 um2, clock to ex_rd_data[0] 217.9 to 229.6 ps, setup of mem_addr[3] -58.6 ps, hold 109.8 ps
   check views: PASS

CI (``.ci/run`` with an empty home folder) passed on a clean clone of
commit 9ee6311 in 13.6 minutes, the grade's placement, equivalence and
early sign-off included:

.. code-block:: text

   ci-grade: ci-early at GRADE=1100
   SIGNOFF PARTIAL checkpoint_alias_1100 (not signed off): 5 passed; not run: design, bench, coverage, ...
   ci: 5 passed, 0 failed
