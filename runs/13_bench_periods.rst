=================================================
Run 13: a testbench for every clk_core period
=================================================

The testbench drives clk_core at the period it is given (``+period_ns``) and
pclk at 10 ns. Release 1.1's bench was written at 1.111 ns, and several of
its cases time a wait in nanoseconds or count a wait in core cycles. At
0.909 ns one of them failed its own stimulus check, and others passed while
no longer reaching the state they were written for. This run audits every
such constant, fixes the bench so that each case holds its intent from 0.909
to 1.111 ns, and keeps the stimulus at 1.111 ns exactly as released. RTL,
reference model, constraints and both layouts are unchanged.

Two facts shape the audit:

- The clock runs at the period rounded to the picosecond, because the half
  period is rounded (0.455 and 0.556 ns). It runs at 0.910 and 1.112 ns,
  which the bench now prints after reset (``clk_core runs at 0.9100 ns``).
- Eleven cycles of 0.910 ns and nine of 1.112 ns are both within 10 ps of
  the 10 ns pclk period. After an APB transfer the bench resumes on the first
  core cycle after a pclk edge, so a fixed count of core cycles after it
  lands at an almost fixed pclk phase, and that phase differs between the
  periods. In ``core_reset_with_record``, for example, the trap record is
  copied to pclk about 20.5 ns after the trap pulse at 0.909 ns and 29 to
  30 ns after it at 1.111 ns.

Rules for the change
====================

- At 1.111 ns the stimulus stays as released: a change may only lengthen a
  region or append cases at a shorter period, or add a check. Pacing the
  long region on the seed write's completion, for example, would have moved
  every later random draw of ``test=config`` at 1.111 ns.
- Cases appended at a shorter period are taken when ``period_ns`` is below
  1.1 ns (``shorter_period()`` in the bench).
- No check is removed or loosened at either period, and every new check was
  seen to fail on a bad input.

Audit
=====

The audit read the bench and ran all 11 runs of the released bench at both
periods in the simulator, with a probe copy that printed the crossing states
next to the bench's own timing. The probe's internal names only explain the
findings; no check of the bench uses them. Rows marked *read* were worked out
from the code and the RTL; the others are measured.

.. list-table:: Wall-clock constants, timed delays and counted waits of the released bench
   :header-rows: 1
   :widths: 16 14 18 15 15 8 14

   * - Case
     - Constant
     - Assumes
     - At 0.909 ns
     - At 1.111 ns
     - Holds
     - Fix
   * - clock generator
     - ``#(period_ns / 2.0)``
     - clk_core runs at ``period_ns``
     - 0.910 ns
     - 1.112 ns
     - yes / yes
     - print the period (N5)
   * - watchdog
     - ``#400us``
     - every run ends well inside it
     - longest run 58.8 us
     - 59.4 us
     - yes / yes
     - none
   * - ``start_up``
     - 8 core and 3 pclk edges, ``#3``, 10 cycles
     - both resets long enough, presetn released first
     - fe_ready at cycle 76
     - cycle 63
     - yes / yes
     - none
   * - core loop
     - ``fe_ready`` within 64 cycles of a release
     - the interface's rise time
     - at most 36 cycles
     - at most 32
     - yes / yes
     - none
   * - ``apb_expect_status``, ``apb_wait_config``, ``wait_ready``
     - 8, 100 and 200 polls
     - the crossing settles well inside them
     - paced by pclk; 182 ns for 200 cycles against at most 36 used
     - 222 ns
     - yes / yes
     - none
   * - ``apb_release_record``
     - ``next(40)``
     - the slot is free before the next trap
     - free at most 21.8 ns after the clear, wait 41 ns
     - 12.2 ns, wait 50 ns
     - yes / yes
     - none
   * - ``apb_check_record``
     - ``next(20)``, 10 polls
     - polling finds the record once it has crossed
     - first read 28 to 41 ns after the trap
     - 31 to 42 ns
     - yes / yes
     - none
   * - every four-cycle core reset
     - ``#(4.0 * period_ns)``
     - core_rst_n low over four rising edges
     - 3.636 ns against 3.640 ns of clock: 36 of 36 spanned four edges
     - 36 of 36
     - yes / yes, by phase
     - count the edges (N5)
   * - ``core_reset_with_record``, long reset
     - ``60.0 * period_ns``
     - pclk sees the core not ready before release
     - 54.5 ns, seen in 6 of 6
     - 66.7 ns, 6 of 6
     - yes / yes
     - none
   * - ``core_reset_with_record``, in flight
     - 0 to 30 ns after the trap
     - the resets fall while the record crosses, up to its copy
     - 4 of 6 before the copy; 24 and 30 ns fall 4.1 and 9.7 ns after it
     - 6 of 6, the last 1.5 ns after the copy
     - **partly** / yes
     - N1
   * - ``r12_trap_record``
     - second trap 7 cycles later
     - the record is still crossing
     - 6.4 ns, copy after 20 ns or more
     - 7.8 ns
     - yes / yes
     - none
   * - ``r12_trap_gap_sweep``
     - 7 to 30 cycles
     - some second trap lands after the record's hand-over (up to 33.3 ns)
     - 6.4 to 27.3 ns
     - 7.8 to 33.4 ns
     - **no** / yes
     - B3
   * - ``quiesce_boundary_op``, ``quiesce_two_regions``
     - ``next(150)``
     - the change has reached the core
     - taken 129.7 ns before it is needed
     - 159.6 ns
     - yes / yes
     - none
   * - ``r4_quiesce_under_traffic``
     - 90 operations beside the SEED and CTRL writes
     - both writes reach the core before the commit
     - CTRL taken 4 cycles after the commit
     - 8 cycles before
     - yes / yes
     - none (N4)
   * - ``loads_only_quiesce_*``
     - 52 operations, 60 ns, 100-operation region
     - the seed write and its wait end inside the long region
     - 88 to 99 operations: 4 cases fail
     - 72 to 81 operations
     - **no** / yes
     - B1
   * - ``loads_only_quiesce_*_rollback``
     - 1,000 ns status poll
     - the poll ends while load traffic still runs
     - 1,099 cycles against about 1,280 of traffic (*read*)
     - 899 cycles
     - yes, 12% margin / yes
     - B1
   * - ``core_reset_*``, ``r5_first_cycle_*``
     - ``next`` of 10 to 400 cycles, 80-cycle rise
     - counted in core cycles around a reset longer than the round trip
     - rise at most 36 cycles
     - at most 32
     - yes / yes
     - none
   * - ``short_core_reset``
     - offsets of n % 12 x 10/12 ns after a pclk edge
     - twelve pclk phases
     - fell after 3 cycles, rose after 25 to 36
     - 3, 21 to 32
     - yes / yes
     - none (N6)
   * - ``short_apb_reset``
     - trap stepped by n % 9 core cycles
     - the steps cover a pclk period
     - 8.2 of 10 ns
     - 10.0 of 10 ns
     - **no** / yes
     - B4
   * - ``short_apb_reset``
     - 1.0 ns after the trap
     - the reset falls inside the one-cycle pulse
     - 0.09 ns after the pulse
     - inside
     - **no** / yes
     - B4
   * - ``short_apb_reset``
     - -10 and -5 ns
     - the reset falls 10 and 5 ns before the pulse
     - both 2.27 ns before
     - both 2.78 ns before
     - **no** / **no**
     - N2
   * - ``short_apb_reset`` at a TRAP_CLEAR
     - offsets from a pclk edge
     - phases of the clear
     - pclk only
     - pclk only
     - yes / yes
     - none
   * - ``apb_reset_before_copy``
     - trap 0.1 ns to a cycle after a pclk edge, reset 0 to 12 ns after
     - the copy threshold lies inside the sweep
     - threshold 8.1 to 9.0 ns
     - 7.7 to 8.8 ns
     - yes / yes
     - none (N3)
   * - ``apb_reset_mid_traffic``
     - ``#2``, ``#4``, 200 operations
     - traffic spans the reset and the first access
     - traffic ends 37 ns before the APB thread
     - ends with it
     - yes / yes
     - none
   * - core-only runs (workload, regfile, forward, alias, drain, random)
     - ``WINDOW``, run lengths, ``drain_all``
     - counted in core cycles
     - each case starts 13 cycles later (fe_ready), same draws
     - as released
     - yes / yes
     - none

Faults and fixes
================

.. list-table::
   :header-rows: 1
   :widths: 6 40 44 10

   * - ID
     - Fault
     - Fix
     - Check
   * - B1
     - ``loads_only_quiesce_*``: the seed write and its 60 ns wait must end
       6 operations before the end of a 100-operation region, 100 ns at
       1.111 ns but 82 ns at 0.909 ns, so four cases fail. The rollback
       variants find a missed QUIESCE only because the 1,000 ns status poll
       ends while load traffic still runs, with 12% margin at 0.909 ns.
     - The long region is ``max(100, 16 + ceil(90 / period_ns))``
       operations (116 at 0.909 ns), and the write-end check and boundary
       wait move with it. Every variant fails if CFG_PENDING is seen clear
       only after the load traffic has stopped.
     - new
   * - B2
     - Pacing the stream on the write's completion would move every later
       random draw of ``test=config`` at 1.111 ns.
     - Rule above: lengthen or append only.
     - bench-compare
   * - B3
     - ``r12_trap_gap_sweep`` ends at 27.3 ns at 0.909 ns, against a
       hand-over of up to 33.3 ns (three pclk edges, then three core edges).
     - The sweep runs to ``max(30, ceil(33.3 / period_ns))`` cycles (37 at
       0.909 ns) and fails unless some second trap lands after the
       hand-over, measured from the trap pulses and pclk edges at the ports.
     - new
   * - B4
     - ``short_apb_resets`` steps the trap over 82% of a pclk period at
       0.909 ns, and its 1.0 ns reset misses the 0.91 ns trap pulse.
     - ``int'(10.0 / period_ns)`` steps (9 and 11), the two extra cases
       appended; a reset half a core period into the pulse below 1.1 ns;
       each case prints the pulse's measured phase against pclk.
     - prints
   * - N1
     - ``core_reset_with_record`` at 0.909 ns: two of its six in-flight
       resets fall after the copy, and none between the copy and the
       core's take of it, two cycles later.
     - Each in-flight reset prints where it fell against the copy edge
       (the third pclk edge after the pulse). Where none fell within two
       core cycles after it, two resets 0.5 ns after the copy are appended
       (at 0.909 ns), and the case fails if none lands there.
     - new
   * - N2
     - ``short_apb_resets`` can't wait backwards from the store, so its
       -10 and -5 ns resets both fall 2 to 3 ns before the pulse, at both
       periods. No trap comes while presetn is well into its reset.
     - Below 1.1 ns, two cases start the reset ahead of the load and fail
       if presetn falls more than 0.2 ns from its offset. At 1.111 ns the
       gap stays, since its stimulus must not change.
     - new
   * - N5
     - A four-cycle reset of ``4.0 * period_ns`` is 4 ps shorter than four
       cycles of the rounded clock, so 0.4% of start phases would hold
       core_rst_n over three edges (*read*).
     - ``core_reset_release`` fails if fewer than four rising edges passed.
     - new
   * - M13
     - Mutant 13 of sign-off's draw (``entry_store`` of one alias entry
       inverted after its write, so that it toggles) survived all runs at
       0.909 ns; ``test=region`` catches it at 1.111 ns by its random draw.
       ``commit_clears_open_loads`` commits a fixed number of cycles after
       each entry's write, so it reads the toggled bit at one parity only.
     - Below 1.1 ns, ``commit_clears_open_loads_late`` repeats the sweep
       with the commit one cycle later; it fails with SET_FULL and a lost
       forward under the mutant.
     - new case

N3, N4 and N6 need no change. In ``apb_reset_before_copy`` the opening
TRAP_CLEAR lands one pclk edge after the previous trap's copy at 0.909 ns
(two at 1.111 ns), held in 25 of 25 cases; a lost clear would fail its own
check. In ``r4_quiesce_under_traffic`` the CTRL write reaches the core after
the commit at 0.909 ns, with the same result since it writes 1 over 1. In
``short_core_resets`` no reset at 0.909 ns falls in the one cycle where the
configuration acknowledge is still high after its request fell; that flop
has no reset.

New checks on bad inputs
========================

Each new check was run once on a copy of the bench with a bad input, in the
simulator at 0.909 ns:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bad input
     - Failure
   * - the released 100-operation region
     - ``loads_only_quiesce_gap_commit: the seed write ended too late for the long region`` (the moved check; four cases)
   * - two trailing regions instead of 80
     - ``loads_only_quiesce_gap_commit: CFG_PENDING read 0 only after the load traffic had stopped``
   * - the sweep cut back to 22 cycles
     - ``r12_trap_gap_sweep: no second trap came after the record's hand-over to pclk`` (0 of 16)
   * - no resets appended at the copy
     - ``core_reset_with_record: no clk_core reset fell between the record's copy and the core's take``
   * - four-cycle resets of ``3.0 * period_ns``
     - ``core_rst_n held low over 3 clk_core rising edges, fewer than 4``
   * - early resets started 3 ns late
     - ``short_apb_reset 10 ns before the trap pulse: presetn fell -7.02 ns from the trap pulse``
   * - bench-compare on the 1.111 and 0.909 ns logs of release 1.1's bench
     - ``bench-compare: FAIL, 44 differences over 11 runs``

The sweep cut back to 30 cycles, the bad input first planned for B3, passes
at 0.909 ns: there the record is copied 20.0 to 20.9 ns after the first
trap, so gaps of 26 cycles and more land after the hand-over. At 1.111 ns
the copy comes 29 to 30 ns after it and only the 30-cycle gap lands after
(1 of 24). The sweep to 37 cycles covers the worst phase at 0.909 ns too.

Stimulus at 1.111 ns
====================

``make bench-compare`` runs release 1.1's bench (commit 9ee6311) and the
changed one through sign-off's bench at 1.111 ns and compares each run's
case and FIGURE lines. At commit d6ac0f4, and again with the same result at
commit 65b0914, release 1.2's:

.. code-block:: text

   bench-compare: run.test=apb_reset.log: 68 case lines equal
   bench-compare: run.test=apb_reset.log: 3 figure lines equal
   bench-compare: run.test=config.log: 12 case lines equal
   bench-compare: run.test=core_reset.log: 47 case lines equal
   bench-compare: run.test=region.log: 27 case lines equal
   bench-compare: PASS, 11 runs with equal case and FIGURE lines

The changed logs differ from the released ones only by the new report lines
(measured phases, copy edges, hand-over counts and the clock period).

Results at 0.909 ns
===================

Sign-off's bench, coverage and mutants ran on the sources at 0.909 ns
(``signoff run signoff/checkpoint_alias_1100.toml --only
lock,design,bench,coverage,mutants``, commit d6ac0f4). All 11 runs pass.
The appended cases show in the case counts:

.. list-table:: Cases and cycles of each run
   :header-rows: 1
   :widths: 22 13 13 13 13 26

   * - Run
     - Cases, 1.111 ns
     - Cycles, 1.111 ns
     - Cases, 0.909 ns
     - Cycles, 0.909 ns
     - Added at 0.909 ns
   * - ``workload``
     - 3
     - 2,953
     - 3
     - 2,966
     -
   * - ``regfile``
     - 58
     - 2,086
     - 58
     - 2,099
     -
   * - ``forward``
     - 13
     - 2,654
     - 13
     - 2,667
     -
   * - ``alias``
     - 10
     - 12,386
     - 11
     - 13,979
     - late commit sweep
   * - ``drain``
     - 6
     - 1,953
     - 6
     - 1,966
     -
   * - ``region``
     - 27
     - 13,271
     - 27
     - 16,168
     - sweep to 37 cycles
   * - ``config``
     - 12
     - 13,465
     - 12
     - 14,449
     - 116-operation regions
   * - ``core_reset``
     - 47
     - 19,355
     - 49
     - 22,581
     - two resets at the copy
   * - ``apb_reset``
     - 68
     - 53,403
     - 73
     - 68,983
     - two steps, half-period and two early resets
   * - ``random`` seeds 1 and 2
     - 1
     - 10,515
     - 1
     - 10,581
     -

Start-up takes 13 cycles more at 0.909 ns (``fe_ready`` at cycle 76), so
every run is that much longer. In ``r12_trap_gap_sweep`` 12 of 31 second
traps land after the hand-over at 0.909 ns, and 1 of 24 at 1.111 ns.

.. list-table:: Coverage and mutants
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - 900 MHz (run 12)
     - 0.909 ns, commit ecf5f4a
     - 0.909 ns, commit d6ac0f4
   * - Lines
     - 100%
     - 100%
     - 100%
   * - Branches
     - 99.4%
     - 99.4%
     - 99.4%
   * - Mutants, all / control
     - 93.3% / 100%
     - 90.0% / 100%
     - 93.3% / 100%
   * - Survivors
     - two clock inversions
     - the same two and mutant 13
     - the same two

Mutant 13 survived the first of these runs, before the late commit sweep
was added (G13 in the design review). The two clock inversions, at a shadow
register's clock gate and at alias way 0's write clock, survive at both
periods because no zero-delay run can show them.

Sign-off of the grade
=====================

The grade's whole sign-off ran at commit f5273d4 on run 11's layout, which
the bench change leaves as it was (``final.def`` ``2eeb954d...``), with the
record of ``runs/signoff.csv`` as committed for release 1.1
(``signoff run signoff/checkpoint_alias_1100.toml -j 8``, 39 minutes):

.. code-block:: text

   PASS  bench        15 of 15 items passed, 771 s
   PASS  coverage     3 of 3 items passed, 871 s
   PASS  gatesim      22 of 22 items passed, 1490 s
   PASS  mutants      2 of 2 items passed, 1558 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS checkpoint_alias_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

No recorded figure moved: the recorded bench figures come from the workload
run and the latency maxima, which the change leaves as they were, so the
record was not renewed. The grade's rows are gone from ``tb/pending``, which
is empty. The 900 MHz configuration passed its lock, design, bench,
coverage (100% of lines, 99.4% of branches) and mutants (93.3% and 100%,
the two clock inversions surviving) with the changed bench, built from the
working tree while commit f5273d4 was made, so from that commit or from
d6ac0f4, which differ only in clearing the reset-edge count at start-up.
Its whole sign-off is part of the release run.

Not run here: the ``--release`` runs and the fresh-clone build, which are
the release run's.
