======================================
Run 21: release 1.5 from a fresh clone
======================================

Release 1.5 was built from commit 33aecbe, which holds the ECO ``fix_1_5``,
its configurations and the record that run 20 wrote. In a fresh clone of
that commit, with an empty build folder, these commands ran one after the
other:

.. code-block:: sh

   make layout
   make layout GRADE=1100
   make eco-signoff ECO=fix_1_5 SIGNOFF_JOBS=12
   make eco-signoff ECO=fix_1_5 GRADE=1100 SIGNOFF_JOBS=12
   signoff run signoff/checkpoint_alias_fix_1_5.toml --release --out build/signoff/release_fix_1_5 -j 12
   signoff run signoff/checkpoint_alias_1100_fix_1_5.toml --release --out build/signoff/release_1100_fix_1_5 -j 12
   make eco-handoff ECO=fix_1_5
   make eco-handoff ECO=fix_1_5 GRADE=1100

Both rebuilt bases equal the released checksums (``18a9369a...`` and
``1dcc834a...``), so the ECO stage accepted them, and the 900 MHz
``eco.def`` equals run 20's byte for byte.

Each ``make eco-signoff`` rebuilt the ECO (synthesis of the patched copy,
the patch, the routing session, the wiring check), ran the whole sign-off
and the project's checks on its layout. The record check compared 22 of the
figures of each with the rows that run 20 wrote and passed:

.. code-block:: text

   eco: base build/flow/final.def is the released layout, 18a9369a1f729c16fa8ed19898ef1d406e6bab4d82b76bdafe771f47bd791331
   eco wiring: 36 touched nets listed in build/eco/fix_1_5/touched_nets.txt
   eco wiring: 50507 untouched nets equal to the base
   changed layers: V1 M2 V2 M3 V3 M4 V4 M5
   eco wiring: PASS
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS checkpoint_alias_fix_1_5: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco wiring: 39 touched nets listed in build/eco_1100/fix_1_5/touched_nets.txt
   eco wiring: 50789 untouched nets equal to the base
   changed layers: V1 M2 V2 M3 V3 M4 V4 M5
   eco wiring: PASS
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS checkpoint_alias_1100_fix_1_5: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both ``eco.def`` files equal run 20's byte for byte, so every figure of run
20 holds for the release. The project's checks passed on both: scan shift
through the 16 chains, the four-state check (799 of 10,765 flops unknown
when ``fe_ready`` rises), cell usage, and the floorplan, target and pin
checks.

``--release`` then passed for both ECO configurations, with ``release`` true
and nothing left unrun (16 minutes each):

.. code-block:: text

   SIGNOFF PASS checkpoint_alias_fix_1_5: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS checkpoint_alias_1100_fix_1_5: 30 passed; not applicable: antenna, rebuilt, levels, faults

By the times of their files, the layouts took 6 and 5 minutes, the ECO
sign-offs with their rebuilds and checks 15 and 18 minutes, and both hand-off
sets 2 minutes. ``make eco-handoff`` wrote both sets from the ECOs' routed
databases, with manifests naming commit 33aecbe, and ``check-views`` read
each back in the open timer and passed:

.. code-block:: text

   checkpoint_alias hand-off views from commit 33aecbeea67cf7fde573c1efad740345f2499c1d

   e9dffedb0d115896dea8387191b46ea1b0a79ff73c7117b5ac8d558b6405b71c  checkpoint_alias.lef
   8ee657ba504d4b66cf7dfc457768fc861f4add3d760547b27e52da97292320e4  checkpoint_alias.v
   a635a2718b479f8d32665a0f38279d744d42ff56fcf8666f2c4d3c5e181e7b9c  checkpoint_alias.spef
   b5371160d8ff7cce5444569711caa956d4f92923a2ecc40a70f2f02a9241fc45  checkpoint_alias_cells.txt

   checkpoint_alias_1100 hand-off views from commit 33aecbeea67cf7fde573c1efad740345f2499c1d

   e9dffedb0d115896dea8387191b46ea1b0a79ff73c7117b5ac8d558b6405b71c  checkpoint_alias_1100.lef
   e28a5a0a7d76fbe499e177040dc09d14d67a37b1aaad12084b57fd3fe0d7ef85  checkpoint_alias_1100.v
   5238c90c8edbdf2d206d22418639690bfbd8095a33d52a7d1f245bae208085ef  checkpoint_alias_1100.spef
   8083e7e5a58b29da99794cd0d18334e6ca3837307bcf79294f92cf5da077f2f1  checkpoint_alias_1100_cells.txt

(Lines of the manifests; each also lists the SDC of both modes, the Liberty
view of each corner and the GDS.)

The LEF abstract of the ECO differs from release 1.4's file
(``11865af5...``) only in where the VDD and VSS pin entries stand: a
comparison of the two files, written from the base's and the ECO's
databases, found the same 868 pins with the same shapes and the same
obstructions, and nothing else changed. The ECO's database is read from its
DEF, which lists the supply pins in another order. The netlist, parasitics,
timing views and GDS change with the ECO.

CI (``.ci/run`` with an empty home folder) passed on a clean clone of commit
33aecbe in 596 s (9.9 minutes), with ``ci: 0 of 7 steps failed``, while this
clone built its first layout beside it: the cell list 4 s, the 900 MHz
function checks 279 s beside the grade's bench (133 s), then the two
grades' flow, equivalence and early sign-off (147 and 157 s) beside the
ECO's bench at both periods (270 and 309 s).

After this record was committed (commit 18e6299, documents only), CI passed
on a clean clone of it in 594 s (9.9 minutes) on an otherwise idle machine,
with ``ci: 0 of 7 steps failed``: the 900 MHz function checks 293 s, the
flows 142 and 149 s, and the ECO's bench 293 and 295 s.

Not run: one whole ``make signoff``, which would also sign off both bases
and both rehearsals again. Their layouts are the ones that run 19 signed off,
byte for byte.
