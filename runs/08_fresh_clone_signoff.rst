==============================================
Run 08: make signoff from a fresh clone
==============================================

``make signoff`` ran as one command in a fresh clone of commit c542b7e,
which adds the alias-run cases for the two table mutants that survived run
07. It built the level from an empty build folder to GDS, ran the whole
sign-off and then the project's own checks, in 41 minutes at 4 layout
threads and ``-j 8``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1891 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS checkpoint_alias: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan-sim: PASS
   x-check: PASS
   cell_usage: PASS
   check_targets: PASS
   signoff: 2 passed, 0 failed

The layout repeated run 07 exactly (setup +67.9 ps, hold +7.3 ps, 41,198
synthesized cells, 428,451 um of wire), so ``record`` found every figure of
``runs/signoff.csv`` again. The new cases raised the mutants caught from 26
to 28 of 30 (93.3%, 20 of 20 in control logic). The two survivors are clock
inversions, at a shadow register's clock gate and at the write clock of
alias way 0, which a zero-delay testbench cannot tell from the true clock.
