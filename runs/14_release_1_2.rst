======================================
Run 14: release 1.2 sign-off
======================================

Release 1.2 was built from commit 65b0914, which holds the testbench of
run 13 and an empty ``tb/pending``. In a fresh clone of that commit these
commands ran one after the other:

.. code-block:: sh

   make signoff SIGNOFF_JOBS=12
   signoff run signoff/checkpoint_alias.toml --release --out build/signoff/release -j 12
   signoff run signoff/checkpoint_alias_1100.toml --release --out build/signoff/release_1100 -j 12
   make handoff
   make handoff GRADE=1100

``make signoff`` built both grades from an empty build folder to GDS at 4
layout threads, ran each grade's whole sign-off and then its own checks, in
57 minutes. Its verdict lines:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 274 s
   PASS  coverage     3 of 3 items passed, 608 s
   PASS  gatesim      22 of 22 items passed, 843 s
   PASS  mutants      2 of 2 items passed, 961 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS checkpoint_alias: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: checkpoint_alias 2 passed, 0 failed
   PASS  bench        15 of 15 items passed, 298 s
   PASS  coverage     3 of 3 items passed, 338 s
   PASS  gatesim      22 of 22 items passed, 1342 s
   PASS  mutants      2 of 2 items passed, 1431 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS checkpoint_alias_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: checkpoint_alias_1100 2 passed, 0 failed
   signoff: 2 grades passed, 0 failed

Both layouts equal those of releases 1.0 and 1.1 byte for byte
(``final.def`` ``ea7ef3a7...`` at 900 MHz and ``2eeb954d...`` for the
grade), so the record checks passed against the figures committed for
release 1.1, and no figure was recorded anew. Setup and hold slack are
+100.7 and +15.5 ps at 900 MHz and +29.1 and +13.0 ps for the grade, as in
runs 10 and 11. Coverage is 100% of lines and 99.4% of branches at both
periods, and mutants 93.3% over all modules and 100% in control logic,
with the same two clock inversions surviving at both. The project's own
checks passed for both grades.

Both ``--release`` runs passed with nothing pending and no check left
unrun, in 29 and 24 minutes:

.. code-block:: text

   SIGNOFF PASS checkpoint_alias: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS checkpoint_alias_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each report gives ``release`` true and an empty list of checks not run.
The grade is signed off.

``make handoff`` built both sets, and the read-back of their views passed.
Both manifests name commit 65b0914, and each of their other nine files has
the SHA-256 sum that release 1.1 lists (the 900 MHz set's as in release 1.0).
Only the GDS sums differ. With the date fields of the GDS library and
structure records blanked, both GDS files equal the ones built in the
working copy from the same layouts for runs 11 and 13.

.. code-block:: text

   checkpoint_alias hand-off views from commit 65b0914b2d00585ec6379e0180353ad152b2323d
   11865af52164fd695d3a782ecbd95ed1a4a26041904d1f3f946b7f79e1943817  checkpoint_alias.lef
   8a8832e84d39deab8e766bec3460ed3ad8cf3b9bb680882f71537fdfb050ac03  checkpoint_alias.v
   0341e7e905499be90e2b2cc2bcf708ab1f08f550aba6ba80d4c05d1c82c584a9  checkpoint_alias.gds

   checkpoint_alias_1100 hand-off views from commit 65b0914b2d00585ec6379e0180353ad152b2323d
   11865af52164fd695d3a782ecbd95ed1a4a26041904d1f3f946b7f79e1943817  checkpoint_alias_1100.lef
   987bf6a798b3a946beab472b12c203ed82d1c8f8d22a7dcc2682dea125ef8da9  checkpoint_alias_1100.v
   0cff5f2e904fff918101916c93e67d8c06ed678a0462132552d0b3c9aa8a2ae9  checkpoint_alias_1100.gds

   check views: PASS

CI (``.ci/run`` with an empty home folder) passed on a clean clone of
commit 65b0914 in 17.6 minutes with the machine otherwise idle. Its grade
step now runs the grade's bench at 0.909 ns before the grade's flow,
equivalence and early sign-off:

.. code-block:: text

   ci-grade: bench at GRADE=1100
   SIGNOFF PARTIAL checkpoint_alias_1100 (not signed off): 3 passed; not run: coverage, mutants, ...
   ci: 5 passed, 0 failed
   real	17m35.946s

``make bench-compare`` at commit 65b0914 showed the case and FIGURE lines of
all 11 runs at 1.111 ns equal to release 1.1's (``bench-compare: PASS, 11
runs with equal case and FIGURE lines``).
