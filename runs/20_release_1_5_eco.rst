=================================================
Run 20: release 1.5, two faults mended in metal
=================================================

Release 1.4's RTL logged protected loads while ``CTRL.ALIAS_EN`` was 0, and
after a second short clk_core reset it could keep a trap from before that
reset in the trap record. Both are mended by one metal-only ECO of each
grade, ``fix_1_5``, on the base of release 1.4, which make rebuilt byte for
byte (``18a9369a...`` and ``1dcc834a...``).

Cause and fix
=============

The alias table's third stage formed the load term of ``needs_entry`` from
``m3_protect`` alone, while the ALIAS term already held ``cfg_alias_en``. The
term now holds ``cfg_alias_en`` too. In the layout the inverter that gave
``m3_protect`` from its flop's QN now takes the OR of both flops' QN, from a
NOR2 and an inverter of ``spare_1_3``.

After a clk_core reset the core waited for pclk's level "core seen not
ready", which said nothing about which reset pclk had seen. After the first
of two short resets the level stays set until pclk sees ``fe_ready`` high
again, 20 to 35 ns after it rises, so a second reset that ended within that
time found it set, and the core was ready again before any pclk edge had
seen it not ready. pclk, which had copied a trap held just before the
reset, never emptied its copy. The core's held request for a configuration
had the same flaw. Reading only a request that the reset sets, and a new one
only after the old answer has gone, would put the answer one four-phase
round trip late: 63 ns after the release at 0.909 ns against the 58.2 ns of
64 cycles. The core therefore holds, while its reset is active, the answer
it sees and requests the complement; pclk copies the request into its answer
while it sees the core not ready, and sends ``CTRL`` and ``SEED`` again in
that cycle; the core takes them and becomes ready once the answer equals the
request. One round trip takes two synchronizers and a pclk cycle, and the
testbench measured ``fe_ready`` back 20 to 36 cycles after the release.

No pclk flop is spare, so the request crosses through the synchronizer of
the core's old request for a configuration, which the change frees, and
the answer keeps the flop ``core_reset_seen`` and its synchronizer. The
held answer is the spare flop ``spare_2_3_sdfh_0``. Its data input, the
comparison of answer and request, ``record_cleared`` and the configuration
capture take gates of ``spare_2_3``; the answer flop's data input and the
load of the values being sent take gates of ``spare_3_3``. The RTL change
(``eco/fix_1_5.diff``) keeps the base's names for the reused registers, since
the first equivalence run with new names left six registers of the layout
and five of the synthesized RTL without a partner.

Attempts
========

1. The first patch left the inverter of ``m3_protect`` without a load, and
   the stage removed its net, which the wiring check reported as a missing
   untouched net. The inverter now stays in the path.
2. Two reset nets and the ``presetn`` net of the grade ran on M6 and M7, so
   routing them again would have changed those masks. The patch takes reset
   nets that run on M2 to M4 and makes the other polarity with a spare
   inverter, so V1 to M5 change in both grades.
3. Equivalence found ``cfg_new`` different: the capture that the answer
   causes was not gated by the reset in the layout, as it was in the RTL.
   The RTL now gates the whole capture, and a NOR2 gates the answer's term.
4. The design review of the changed crossing (F1 to F7) found that a write
   still waiting for its launch when pclk answers was sent twice. The answer
   now clears the waiting change. The new case at the end of
   ``reset_record`` fails on that variant (trials 2 to 5, QUIESCE 73 ns after
   the write against a bound of 45 ns) and passes on the release.
5. With its reset taken from a net driven by an INVx1, the 900 MHz patch
   showed -21.9 ps in the flow's report on a path from ``test_mode``
   through the reset tree into the configuration capture, at a slew of
   137 ps. The patch takes its reset from a BUFx3 net instead, and the
   flow's worst setup is then +50.9 ps (+16.1 ps in the grade, on the same
   kind of path). Sign-off holds ``test_mode`` at 0 in the functional mode
   and does not time that path.

Results
=======

Both configurations ran whole from the working tree of commit 4d4c1e3, one
after the other at 12 jobs, with ``--record`` to write their rows of
``runs/signoff.csv`` (13.5 and 15 minutes):

.. code-block:: text

   SIGNOFF PASS checkpoint_alias_fix_1_5: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS checkpoint_alias_1100_fix_1_5: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - 900 MHz base (run 18)
     - 900 MHz ECO
     - 1,100 MHz base (run 18)
     - 1,100 MHz ECO
   * - clk_core setup (SS) / hold (FF)
     - +89.7 / +11.9 ps
     - +89.5 / +11.9 ps
     - +42.9 / +9.4 ps
     - +42.9 / +9.7 ps
   * - Shift setup (SS)
     - +5.21 ns
     - +5.21 ns
     - +5.14 ns
     - +5.14 ns
   * - Power on the workload (TT), estimate
     - 45.79 mW
     - 45.79 mW
     - 55.83 mW
     - 55.83 mW
   * - Worst rail IR drop, estimate
     - 1.08%
     - 1.08%
     - 0.97%
     - 0.97%
   * - Excepted endpoints
     - 11,134
     - 11,136
     - 11,134
     - 11,136
   * - Cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
     - 
     - 0, 0, 0, 0
   * - Spare cells joined, nets rerouted
     - 
     - 17, 36
     - 
     - 18, 39
   * - Coverage (lines, branches), mutants
     - 100%, 99.4%, 96.7% (run 16)
     - 100%, 99.4%, 96.7%
     - the same
     - 100%, 99.4%, 96.7%

The frozen check found 0 changes in the base layers, pins, pin order,
outline, ports and clock tree, and on each held layer (V0, V5 to M9, V9,
Pad). Equivalence (``equiv`` against the synthesized patched RTL, ``rtl``
against the patched RTL) passed in both grades. Crossings passed with the
spare flop named as the source of the request's synchronizer. The two new
excepted endpoints are the D and SI pins of ``spare_2_3_sdfh_0``, which now
has a functional path, behind the same exceptions as every flop of its
chain. The one surviving mutant is the clock inversion at a shadow
register's clock gate, as before. The wiring check passed in both grades
with V1 to M5 changed and 50,507 (900 MHz) and 50,789 untouched nets equal
to the base; every clock pin's arrival at the fast corner stayed within
0.067 ps of the base's.

The project's checks on each ECO's netlist and DEF passed: scan shift
through the 16 chains, the four-state check (799 of 10,765 flops unknown
when ``fe_ready`` rises, as in the base), cell usage, and the floorplan,
target and pin checks with the patch's spare cells exempt from the tie
rules.

Bench
=====

The two new runs share one sign-off entry, ``+test=unchecked_loads
+then=reset_record``, since sign-off takes at most twelve runs. In the
project's simulator each fails on release 1.4's RTL and passes on release
1.5's, at 1.111 and 0.909 ns (and at 0.95, 1.0 and 1.05 ns):

.. code-block:: text

   release 1.4, unchecked_loads, 1.111 ns: cycle 462: unexpected fe_trap cause 3 ... 3 model mismatches, 18 bench errors, BENCH FAIL
   release 1.4, reset_record, 1.111 ns: record_over_second_reset load T+0, fall T+11, 6 cycles: the trap record survived the second clk_core reset (STATUS 0000000a, TRAP_CAUSE 1) ... 6 bench errors, BENCH FAIL
   release 1.4, reset_record, 0.909 ns: failures at fall T+15 to T+19, 12 bench errors, BENCH FAIL
   release 1.5, both runs, both periods: BENCH PASS

``reset_record`` measured ``fe_ready`` back 20 to 36 cycles after each
release. Its last case, a write of ``CTRL`` and ``SEED`` 20 ns apart swept
over 23 placements from 50 ns before a short reset's fall to 65 ns after it,
passes on release 1.5 and fails on the variant that sends a waiting write
twice. The reference model now empties the trap record at a clk_core reset
and leaves it unknown for 30 ns after ``fe_ready`` rises. The eleven released
runs give the same case and FIGURE lines with the new bench at both periods.

Not checked: a ``presetn`` reset that falls within 50 ns of a
``core_rst_n`` release (design review F2 and F7) and the power-up order of
F1 have no bench case.
