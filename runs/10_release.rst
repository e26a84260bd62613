=====================================
Run 10: release 1.0 sign-off
=====================================

Release 1.0 was built from commit 9b5cb64, which holds the flow of run 09
and its record. In a fresh clone of that commit, two commands ran one after
the other:

.. code-block:: sh

   make signoff
   signoff run signoff/checkpoint_alias.toml --release --out build/signoff/release -j 8

``make signoff`` built the level from an empty build folder to GDS at 4
layout threads, ran the whole sign-off at ``-j 8`` and then the own checks,
in 47 minutes. Its verdict lines:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS checkpoint_alias: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan_chains: PASS, 16 chains linked
   x-check: PASS
   cell_usage: PASS
   check_targets: PASS
   signoff: 2 passed, 0 failed

The ``--release`` run on the same layout, with nothing pending, took 38
minutes, and its report marks the run as a release with no check left
unrun:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2045 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS checkpoint_alias: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff`` then wrote the hand-off set from the same layout. Its
manifest names commit 9b5cb64 without uncommitted changes. Every file
equals the one built from run 09's layout in the working copy, byte for
byte, except the GDS, which differs only in the dates of its library and
structure headers.

.. code-block:: text

   11865af52164fd695d3a782ecbd95ed1a4a26041904d1f3f946b7f79e1943817  checkpoint_alias.lef
   8a8832e84d39deab8e766bec3460ed3ad8cf3b9bb680882f71537fdfb050ac03  checkpoint_alias.v
   908551453d81d857322ccc4f6b43033a656b2c4a4687345ed327bafbdf68a153  checkpoint_alias.spef
   b6c447301137b85bf3d6adb6ee2d6c2aac57913bddb7d2c089a2dab6bf98c384  checkpoint_alias.sdc
   b413b7dc88fb9a600aed6a9651121bcc0871a61ffdc7905542b5e85db550e5fe  checkpoint_alias_shift.sdc
   989c9bf5d18f9cb1118b33f41e91ac177c34478ee3931bb2d08915d515689821  checkpoint_alias_SS.lib
   327063043d0aa4894ef24c0ddbe9cc85594b14670e7e474d51644786eed5256c  checkpoint_alias_TT.lib
   835305e346bf9afdbda2726f99e990b770a0cc28aa37e479129a197d39d76300  checkpoint_alias_FF.lib
   f5469e73c80b2984c1cc7d510c1cd9f8d1d90746666efd7f163ff7737bb79171  checkpoint_alias.gds
   bdb3042b7c2a28ff5e04add6adaa0f6ceb76c0f62b35da5bd039334508a69d4f  checkpoint_alias_cells.txt

An excerpt of the cell-usage report of the hand-off set:

.. code-block:: text

   pass 0 instances outside the approved list, clock-tree, hold, tie, tap and filler cells
     included
   pass SLVT share with physical-only cells aside 0.3% (170 of 49255), at most 28%

   class                         RVT      LVT     SLVT   macro    total
   logic                       34014      418      170       0    34602
   flops                       10672        5        0       0    10677
   clock gates                    11      105        0       0      116
   clock tree                      0      774        0       0      774
   hold buffers                 2444        0        0       0     2444
   tie                           630        0        0       0      630
   macros                          0        0        0      12       12
   tap                          3280        0        0       0     3280
   filler                     307101     6710      520       0   314331
   decap                           0        0        0       0        0

   cells removed by each rule          RVT    LVT   SLVT   total  matched
   drive below x1                       61     61     61     183      183
   and-or with a three-input group      19     19     19      57      117
   SLVT flop, latch or clock gate        0      0     33      33       33
   kept in the list                    132    132     99     363
   installed                           212    212    212     636

The layout repeated run 09 exactly, so every figure equals run 09's and
``runs/signoff.csv`` stands as run 09 recorded it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 10
   * - setup slack (SS)
     - +100.7 ps
     - +100.7 ps
   * - hold slack (FF)
     - +15.5 ps
     - +15.5 ps
   * - synthesized cells
     - 41,198
     - 41,198
   * - cell area
     - 8,077.3 um2
     - 8,077.3 um2
   * - wire
     - 444,139 um
     - 444,139 um
   * - power (estimate)
     - 95.5 mW
     - 95.5 mW
   * - IR drop, VDD and VSS (estimate)
     - 1.31%, 1.40%
     - 1.31%, 1.40%
   * - clock skew, port skew
     - 22.5 ps, 12.5 ps
     - 22.5 ps, 12.5 ps
   * - coverage, lines and branches
     - 100%, 99.4%
     - 100%, 99.4%
   * - mutants, all and control
     - 93.3%, 100%
     - 93.3%, 100%
   * - four-state unknown flops at ``fe_ready``
     - 799
     - 799

Not run: the Murphi models (``make model``, last run for this release's
model files in the working copy, all six runs and nine seeded faults
passing), and the layout pictures. CI ran separately: ``.ci/run`` with an empty
home folder on a clean clone of commit 9b5cb64 ended with
``ci: 4 passed, 0 failed`` in 712 s. The DRC deck covered 58 of the die's 289
windows, as sign-off samples large dies.
