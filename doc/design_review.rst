=============================================
Checkpoint and alias unit: design review
=============================================

The plan's review worked concrete cases through the plan and found the
sixteen faults below, each shown by its failing case. Every fix is now part
of the specification (the specification and its port interface), and the
last column names the testbench case, model or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Committed slots 10 (address A, value 1) and 11 (A, value 2), head
       at 10. A load of A hits both in M2, the drain pops slot 10 in that
       cycle, so in M3 slot 10 counts as 255 slots from the new head and is
       picked as the youngest, and the load receives 1.
     - serious
     - Head and tail are sampled with the lookup in M2. Hits outside them
       are dropped, and age counts from the sampled head.
     - ``r1_drain_in_m2`` in ``forward``, Murphi pipeline model
   * - R2
     - The entry is cleared when the head slot is read. With ``drain_ready``
       low for 20 cycles, a load of that address misses the table and takes
       the old bytes from the L1. Clearing at the handshake still leaves the
       L1's write-to-read window.
     - serious
     - The drain buffer carries set and way. The entry is cleared and the
       slot freed a fixed delay after the handshake, stated with the L1
       visibility it assumes.
     - ``r2_drain_ready_low`` in ``forward``, Murphi message model with the L1
       as its own state
   * - R3
     - A drain frees way w of set S, operation A takes w and writes it at
       the end of its M3, and a load of the old address presented two cycles
       after A reads the old word at that edge and hits it through A's
       valid bit.
     - serious
     - The ways written by the operations in M3 and M4 are masked out of
       the macro hits, and those operations are compared as in-flight ways.
     - ``r3_reused_way`` in ``alias``, Murphi pipeline model
   * - R4
     - With a store in every region and steady traffic, the table is never
       empty, so a new seed or enable never applies. After a clk_core reset
       alone, operations are accepted before the configuration round trip
       ends.
     - serious
     - ``fe_ready`` stays low until the configuration has arrived. A later
       change makes operations after the next region boundary trap QUIESCE
       until the buffer drains, and a pending bit shows it on APB.
     - ``r4_quiesce_under_traffic`` in ``config``, ``core_reset``,
       ``apb_reset``
   * - R5
     - The ``ex_``, ``mem_`` and ``fe_`` ports have no ready, and two
       synchronizers of one reset can release a cycle apart, so a load
       presented one cycle early is dropped and never gets ``fwd_valid``.
     - serious
     - The registered output ``fe_ready``. The block ignores its inputs
       while it is low.
     - ``r5_first_cycle_store``, ``r5_first_cycle_load`` and ``core_reset_ignored_inputs`` in ``core_reset`` and ``apb_reset``
   * - R6
     - The next region's store is presented before the previous region's
       commit, so moving the commit pointer to the tail makes it drainable
       and clears its load entries.
     - serious
     - The front end commits only after the region's last operation has
       returned and starts the next region with the commit. The RTL asserts
       the order.
     - ``r6_commit_at_minimum_gap`` in ``region``, and the design's region-order assertion
   * - R7
     - With a two-entry drain buffer and ``drain_ready`` always high, a read
       started in cycle d lands at the end of d+1, so the drain stalls in
       every third cycle.
     - moderate
     - Three entries.
     - ``workload_window`` in ``workload``, ``drains_per_kcycle`` in
       ``workload``
   * - R8
     - A read in cycle 0 and a write of the same register in cycle 1. The
       plan promised the new value, and the pipeline returns the old one.
     - moderate
     - A read returns every write presented in its own cycle or earlier.
     - ``r8_write_then_read`` and ``r8_read_then_write`` in ``regfile``
   * - R9
     - Nine stores to one doubleword always trap SET_FULL, and a region of
       128 stores to distinct addresses traps about half the time.
     - moderate
     - A covering store takes over an uncommitted store entry of the same
       tag, a covered protected load logs nothing, and an owner bit per slot
       guards the drain's clear.
     - ``r9_repeated_stores_one_doubleword`` in ``region``, SET_FULL rate in ``random``
   * - R10
     - A byte store followed by a doubleword load of the same address traps
       PARTIAL on every replay.
     - moderate
     - ``fwd_mask`` tells the load unit which bytes to take from the L1, and
       PARTIAL is raised only when another buffered store overlaps a byte
       that is not forwarded.
     - ``r10_partial`` in ``region``
   * - R11
     - A rollback presented in the cycle in which an older operation decides
       a trap lets ``fe_trap`` rise a cycle later, charged to the new region.
     - moderate
     - ``fe_rollback`` cancels the unreported traps in its own cycle.
     - ``r11_trap_at_rollback`` in ``region``
   * - R12
     - Traps can come 6.7 ns apart while pclk needs 10 to 30 ns to sample
       them, so the trap record is overwritten across the crossing.
     - moderate
     - The record is frozen until pclk releases it, with an overrun bit.
     - ``r12_trap_record`` and ``r12_trap_gap_sweep`` in ``region``
   * - R13
     - The kit's 32x46 model ORs its writes and does not compile, and its
       128x64 model is single-port while its LEF and Liberty are 1R1W.
     - moderate
     - The wrappers use the project's own models with the LEF's pins,
       writing under the mask.
     - the macro models, and gate-level simulation at sign-off
   * - R14
     - Four 33.6 um store-buffer macros along a 77.5 um edge do not fit,
       and columns of four alias macros leave 10 um for halos and edge
       flops.
     - moderate
     - Groups of facing two-high columns, alias north and store buffer
       south, halos of 2 um or less, channels with rows of at least 14 um,
       and a stated fallback into the west half.
     - the first floorplan, and the floorplan check in CI
   * - R15
     - 48,000 instances do not fit a 155 um side at 46%, and the plan's
       content counts only 31,000 to 36,000.
     - moderate
     - The bottom-up count is part of the specification, ``NUM_REGS`` is
       set by its rule, and a remaining gap is recorded as a corrected
       planned size.
     - the first synthesis and placement count in the run records
   * - R16
     - With ``scan_en`` held at 1 the timer passes no edge through the clock
       gates, so the flow leaves 6,144 flops untimed in shift while sign-off
       times them, and their shift hold is never repaired.
     - moderate
     - The flow's SDC leaves ``scan_en`` free, and only the sign-off shift
       SDC holds it.
     - sign-off timing of the shift mode at the fast corner
   * - M1
     - Found by the pipeline model, not by the plan's review. Stores to one
       address in three cycles with masks 0x01, 0xFF and 0x01: the second
       takes over the first's way, and in the third's M2 both sit in flight
       (M3 and M4) naming that way. Compared as two ways, the third takes
       over the stale M4 entry and erases the second's.
     - serious
     - Only the M3 operation counts when M3 and M4 write the same set and
       way. The RTL gives the right result on the replayed trace.
     - ``model_stale_inflight_way`` in ``region``, Murphi pipeline model

Second round
============

A second reading of the plan raised three cases, R17 to R19. The fix of R17
changed the architecture, so the changed specification and port interface
were reviewed again by working cases through them, from the requirements and
those two documents alone. That review gave R20 to R25. R26 and R27 were
found by reasoning about the crossings while R18 was checked. Two findings of
the second review did not hold, and are listed after the table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - The last memory operation of a region is presented in cycle 0, its
       traps are known in cycle 5, and the commit comes in cycle 6 at the
       earliest. The next region's operations had to wait for the commit, so
       every region end cost 5 memory cycles. With regions of 16 operations
       the workload window on the RTL before the change served 96
       operations in 128 cycles (``memops_per_kcycle`` 750), against the
       requirement of one per cycle.
     - serious
     - Every operation carries the parity of its region (``mem_region``).
       The next region's operations enter before the open region commits,
       the table keeps a region bit per entry, a commit acts on the open
       region only and a rollback clears both. Across the boundary,
       forwarding works as for any older store, while ALIAS, covering and
       takeover stay within one region.
     - the ``workload`` window, which now contains a region end every 16
       operations, the two-region cases of the testbench, both Murphi
       models
   * - R18
     - The plan crossed the configuration and the trap record by toggles. A
       clk_core reset of 4 cycles returns the request toggle to 0 and the
       new request sets it again between two pclk edges, so pclk sees no
       change and ``fe_ready`` never rises.
     - serious
     - Already handled in the RTL, which uses levels held until the other
       side answers, with the core's own configuration request as a level
       that stays set until a configuration is taken. The specification
       named toggles and now describes the levels.
     - short-reset sweeps of both domains in ``core_reset`` and
       ``apb_reset``, which pass on the RTL before and after this change
   * - R19
     - A change waits for an empty table. Under regions of protected loads
       alone the buffer is empty, so nothing traps QUIESCE, and each next
       region logs a load before the table is ever empty.
     - moderate
     - Already handled: every operation from the next commit traps QUIESCE,
       is not logged and does not count as in flight. The interface also
       starts QUIESCE at a rollback, which the RTL did not do. The RTL now
       does.
     - load-only QUIESCE cases in ``config``, with a commit and with a
       rollback as the boundary (the rollback case fails on the RTL before
       the fix)
   * - R20
     - With two regions in flight, a next-region register write presented
       before the open region's commit is copied into the shadow by that
       commit, and a later rollback of the next region keeps it.
     - serious
     - The next region's register writes are presented in the commit cycle
       or later. A pipeline that writes registers 6 or more cycles after
       address generation, as the commit does, keeps this by itself, so no
       register cycle is lost.
     - a testbench case that commits the open region, then rolls back the
       next one, with its register writes from the commit cycle
   * - R21
     - The plan gave a store its slot in M1 but recorded the next region's
       first slot in M3, so a commit between the two committed a store of
       the next region. A rolled-back region's recorded slot was never
       forgotten.
     - serious
     - A store takes its slot in M3, when it is written, which the RTL
       already did. The record is cleared at every commit and rollback.
     - commits with next-region stores presented 1 to 6 cycles before
       them, in ``region``
   * - R22
     - Region 0 traps ALIAS and the trap is reported. The same trap of a
       next-region store two cycles later is suppressed. The front end
       commits region 0 and later region 1, which has silently lost its
       store.
     - moderate
     - A region in which a trap was reported is never committed, and the
       RTL asserts it. When the reported trap is of a next-region
       operation, the open region may commit first.
     - assertion ``region_trapped``, trap cases across the boundary in
       ``region``, the ``rule_break`` case
   * - R23
     - A store that traps SET_FULL still held the slot that the plan gave
       it in M1, so the next store found the buffer full.
     - moderate
     - As R21: the slot is taken in M3 by a store that does not trap.
     - ``buffer_full`` cases in ``drain``, a next-region store that traps
       before the commit
   * - R24
     - The QUIESCE timing counted from the last release, but a next-region
       load entry logged before the commit keeps the table busy after it.
     - moderate
     - The interface counts from the cycle in which the table's last entry
       is cleared, by a release, a commit or a rollback.
     - QUIESCE with two regions in ``config``
   * - R25
     - The parity cannot tell region k+2 from region k. With regions of
       fewer than 5 memory operations, region k+2 waits for region k's
       commit, so idle memory cycles remain.
     - moderate
     - None in the design: a wider region number would need a first-slot
       record and a tag compare per region in flight. The interface states
       the rule and its cost (5 - m idle cycles after a region of m
       operations, m below 5), and the throughput target is met for regions
       of 5 or more operations.
     - assertion ``region_order``, the ``workload`` window with regions of
       16 operations
   * - R26
     - A trap record is copied to pclk and not cleared, then clk_core
       alone is reset. The interface says that the record reads empty by the
       time ``CORE_READY`` reads 1 again, but the pclk copy stayed.
     - moderate
     - The pclk copy is cleared while pclk sees the core not ready, and
       the core stays not ready until pclk has answered that it saw this,
       because a reset of 4 cycles can end between two pclk edges.
     - record cases after a clk_core reset alone, with resets of 4 cycles
       at 12 pclk phases, in ``core_reset``; they fail on the RTL before
       the fix
   * - R27
     - A trap is reported a few ns before ``presetn`` falls and is held in
       clk_core, but pclk has not copied it. After the pclk reset pclk
       copies it, so the record does not read empty as the interface says.
     - moderate
     - A pclk reset leaves the record's taken level set, so the core drops
       a record that was never shown, and the handshake then returns to
       idle.
     - ``apb_reset_before_copy`` in ``apb_reset``, a trap 0 to 12 ns
       before ``presetn`` falls, which fails on the RTL without the fix at
       offsets up to 8.5 ns

Two findings did not hold. ``STATUS.CFG_PENDING`` was said to read 0 for
one pclk cycle when the synchronized acknowledge resolves before the
synchronized "not yet applied" level, which rises at the same core edge. In
the RTL the pclk request is still high in that cycle and drops only at the
next edge, by which time both levels have been seen, so ``CFG_PENDING``
stays 1. ``OVERRUN`` was said to be held data without a synchronizer, but it
is a level of its own through ``sync_cell``. Its row was missing from the
crossing table of the specification and has been added.

Hand-off reading
================

A reading of the signed-off block for hand-off, of its constraints, run
records, pictures and open list, raised four findings, R28 to R31. None
changed the RTL or a requirement. The layout findings are worked out in run
09's record.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R28
     - The sign-off record gave 12 exceptions and 11,118 excepted endpoints
       of 45,504 timed, and no document said what each exception covers. In
       shift the reset pins' bounds reach every flop with a reset through
       the synchronizers' bypass, far more than the synchronizer that their
       reason names.
     - minor
     - The specification's timing budget tables every exception and case
       analysis with its endpoints in each mode, read from the timer on the
       routed block, and says why the reach in shift is right. The
       integration notes ask for the reset pins to be held steady through a
       shift.
     - ``make exception-report`` on run 09, which stops on an exception
       that it does not list; sign-off's exceptions check and record
   * - R29
     - The worst hold path at FF (+7.3 ps) linked the shadow bit 38 of two
       registers under two clock gates, and 779 of 10,661 chain links
       crossed gates. Once chains kept to one gate, sign-off found hold at
       +2.0 ps on ``scan_in[15]``, which the repair at global route had
       judged at more than 20 ps.
     - minor
     - Chains finish each clock gate's flops before they step to another
       gate (116 crossings), and detailed routing repairs hold again on
       extracted wires when it is under the 10 ps margin.
     - run 09, sign-off slack at all three corners in both modes
   * - R30
     - The Murphi models stopped at three memory operations a run and four
       slots, so no run filled the buffer or took a released slot again.
     - moderate
     - A run with 2 slots and one address fits four operations in the
       five-minute bound, and its covers show BUFFER_FULL and slot reuse.
       Two seeded faults, one in each rule, are found in it.
     - ``make model`` (``model-pipeline-two-slots``), ``make model-fault``
   * - R31
     - The placement picture showed mostly supply rails, so the floorplan's
       data flow could not be read from it.
     - minor
     - The pictures colour cells by unit, outline and name the macros and
       colour the pins by interface, with the rails left out.
     - ``make layout-picture``, the README's picture

The new pictures show that the APB logic is placed at the inner corner of
the notch rather than near its pins on the north edge, so its wires cross
the north part of the register file. The pclk paths have more than 5 ns of
setup slack, so the floorplan was left as it is, and the README lists this
as a weakness.

1,100 MHz grade
===============

The grade's plan (the same RTL, outline and pins at 0.909 ns, with its own
constraints, layout and sign-off) was read against the requirements and the
released limits before any layout of the grade. The four findings below are
fixed in the grade's limits and configuration.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Port budgets given as shares of the period shrink with it. As 50%
       of the period, ``mem_addr`` would be 555 ps in at 900 MHz but 455 ps
       at 0.909 ns. The grade would then be signed off with 421 ps for its
       own path (after 33 ps of uncertainty), while a neighbour that keeps
       its 555 ps leaves only 321 ps, and the block fails at chip
       integration.
     - serious
     - The port budgets stay in ns as the specification gives them. The
       whole 202 ps of the shorter period comes out of the block's own
       paths.
     - sign-off sdc and slack of the grade (run 11)
   * - G2
     - The scan ports' budget in func, copied from 900 MHz (0.444 ns, 40% of
       1.111 ns), exceeds 40% of 0.909 ns (0.364 ns), and sign-off's sdc
       check fails it.
     - moderate
     - The grade's own port entries follow from its clock: 0.364 ns for
       the scan ports in func. The functional ports in shift keep the
       locked ns budgets.
     - the grade's early sign-off in CI, sign-off sdc (run 11)
   * - G3
     - With the grade signed off only outside CI, a constraint of the grade
       that breaks its limits would land unseen and show only in the next
       whole run.
     - moderate
     - CI places the grade, proves its placed netlist equal to the RTL and
       runs its early sign-off on every landing (``make ci-grade``).
     - CI
   * - G4
     - With one sign-off run per release, a change to a shared flow script
       made for the grade is never signed off at 900 MHz.
     - moderate
     - One ``make signoff`` builds and signs off both grades from a clean
       checkout, and ``GRADE`` narrows it to one while working. The 900 MHz
       run keeps its record check against ``runs/signoff.csv``.
     - the release run of 1.1

The grade's first whole sign-off found one more fault, in the testbench
rather than the plan (G5). A review of the plan for a testbench that holds
at every clk_core period found four more (G6 to G9), and the audit of the
testbench's timed and counted waits found three more and a surviving mutant
(G10 to G13). All are fixed in the testbench of release 1.2 (run 13). At
1.111 ns its stimulus is the released one, so the fixes lengthen a region,
add checks, or add cases only below 1.1 ns.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G5
     - Run ``test=config`` writes the hash seed when 52 operations of a
       region stream have gone, waits 60 ns and then requires fewer than
       142 operations gone. At 0.909 ns the write and the wait span about
       99 operations, so four cases fail the bench's own check, with no
       mismatch against the model.
     - moderate
     - The long region is ``max(100, 16 + ceil(90 / period_ns))``
       operations, 116 at 0.909 ns, with the write-end check and the
       boundary wait moved with it.
     - ``loads_only_quiesce_*`` in ``config`` (run 13)
   * - G6
     - The rollback variants of ``loads_only_quiesce_*`` find a change
       that waits for idle only because the 1,000 ns status poll ends while
       load traffic still runs, with 12% margin at 0.909 ns. A shorter
       period or a longer poll would let such a change pass.
     - moderate
     - Every variant fails if CFG_PENDING is seen clear only after the
       load traffic has stopped.
     - ``loads_only_quiesce_*`` in ``config`` (run 13)
   * - G7
     - Pacing the long region on the seed write's completion would move
       every later random draw of ``test=config`` at 1.111 ns, so the
       released stimulus would no longer be the one signed off.
     - moderate
     - A change may only lengthen a region or append cases at a shorter
       period. ``make bench-compare`` shows the case and FIGURE lines of
       all 11 runs at 1.111 ns equal to release 1.1's.
     - ``make bench-compare`` (run 13)
   * - G8
     - ``r12_trap_gap_sweep`` sweeps 7 to 30 cycles, 27.3 ns at 0.909 ns,
       while the record's copy to pclk and its hand-over can take 33.3 ns,
       so at some phases no second trap comes after the hand-over.
     - moderate
     - The sweep runs to ``max(30, ceil(33.3 / period_ns))`` cycles and
       fails unless some second trap lands after the hand-over, measured
       from the trap pulses and pclk edges at the ports.
     - ``r12_trap_gap_sweep`` in ``region`` (run 13)
   * - G9
     - ``short_apb_resets`` steps the trap by ``n % 9`` core cycles, 82% of
       a pclk period at 0.909 ns, and its 1.0 ns reset falls after the
       0.91 ns trap pulse.
     - moderate
     - ``int'(10.0 / period_ns)`` steps, the extra cases appended, a reset
       half a core period into the pulse below 1.1 ns, and the measured
       phase printed for each case.
     - ``short_apb_reset`` cases in ``apb_reset`` (run 13)
   * - G10
     - ``core_reset_with_record`` times its in-flight resets in ns from
       the trap. At 0.909 ns the record is copied 20.5 ns after the pulse,
       so two of the six fall after the copy and none between the copy
       and the core's take, and the case still passes.
     - moderate
     - Each in-flight reset prints where it fell against the copy edge.
       Where none fell within two core cycles after it, two resets at the
       copy are appended, and the case fails if none lands there.
     - ``core_reset_with_record`` in ``core_reset`` (run 13)
   * - G11
     - The -10 and -5 ns cases of ``short_apb_resets`` start the reset at
       once, because it can't wait backwards from the store, so both fall
       2 to 3 ns before the pulse at both periods.
     - minor
     - Below 1.1 ns, two cases start the reset ahead of the load and check
       where presetn fell. At 1.111 ns the gap stays (open list).
     - ``short_apb_reset`` cases in ``apb_reset`` (run 13)
   * - G12
     - A four-cycle core reset of ``4.0 * period_ns`` is 4 ps shorter than
       four cycles of the clock, which runs at the period rounded to the
       picosecond, so a few start phases would hold it over three edges.
     - minor
     - Every core reset counts the clock's rising edges and fails below
       four.
     - every run with a core reset (run 13)
   * - G13
     - Mutant 13 of sign-off's draw, which makes the store bit of one alias
       entry toggle after its write, survived every run at 0.909 ns. The
       open-load commit sweep reads that bit at one cycle parity only.
     - moderate
     - Below 1.1 ns, ``commit_clears_open_loads_late`` repeats the sweep
       with the commit one cycle later. At 1.111 ns ``test=region``
       catches the mutant by its random draw.
     - sign-off mutants of the grade (run 13)

Gated macro clocks
==================

Release 1.3 gates each macro clock pin with its own enable, because sign-off's
power figure of release 1.2 (95.5 mW at 900 MHz) spends 58.1 mW at the 24
macro clock pins, which toggle in every cycle whether or not the macro reads
or writes (run 15). Before the RTL changed, the plan for this was read
against the requirements, the released RTL, clock-tree and floorplan scripts
and the run records. The four faults below are fixed in the plan. A second
reading of the changed RTL, clock-tree stage and constraints followed,
before the first full layout, and its findings are listed after them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The clock-tree stage disconnects every macro ``rclk`` and ``wclk``
       pin and hangs both pins of each macro on an ungated buffer. With
       gates in the wrappers, the routed netlist would hold 24 gates that
       drive nothing, the macro clocks would run in every cycle (about
       95 mW against 60 mW), and equivalence would fail at the 24 pins.
     - serious
     - The gates' clock pins take the macro pins' place on the macro
       buffers, each gate drives its own pin, the lead is measured at every
       gated pin, and the floorplan check fails when a macro clock pin is
       not driven by a clock gate of its own on clk_core.
     - sign-off power and equiv, the floorplan check seen failing on the
       release 1.2 layout (run 16)
   * - P2
     - The alias write enables and the store buffer's read and write
       enables come from the third memory stage, the block's deepest
       logic (``u_alias.m3_set[4]`` to ``wen_in`` of way 2 was at -98.3 ps
       at 0.909 ns on an early netlist). A gate clocked earlier than the
       macro pin fails at 0.909 ns, and one enable shared by the eight ways
       runs their write clocks in 49% of cycles and misses both power
       targets.
     - serious
     - Each gate is clocked where its macro pin was clocked before, so its
       enable keeps the macro enable's budget, and the pin trails by the
       gate's delay. The register tree's delay stages are set again from
       the lead at the gated pins. Where an exact enable can't make it, a
       superset decided a stage earlier and registered drives the gate.
     - both grades' slack at every corner, the power goals (run 16)
   * - P3
     - The register file's ``clock_gate`` is an x1 RVT gate, which gives
       about 245 ps of transition into a macro clock pin at TT and 400 ps
       at SS.
     - serious
     - The memory wrappers use ``macro_clock_gate``, an x5 LVT gate (about
       47 ps at TT and 72 ps at SS), which the clock-tree stage places
       beside the macro's clock pins.
     - sign-off electrical and clocks (run 16)
   * - P4
     - The 900 MHz settings left the pin table empty, so a new netlist
       moves release 1.0's pins (311 pins by up to 1.7 um in run 11), and
       the pin-table check ran only for the grade.
     - serious
     - Both configurations place their pins from the release 1.0 table,
       and both check it at placement and on the final layout.
     - ``make check-floorplan`` and ``make own-checks`` of both grades
       (run 16)
   * - P5
     - The gates are not clocked where the macro pins were. The macro
       buffer now drives two gate pins of about 2 fF instead of two macro
       pins of about 25 fF, so it switches earlier, and the gate's enable
       setup is about 58 ps at SS against the macro's 50 ps. On release
       1.2's grade layout with the gates put in, the worst enable slack
       falls from 69.8 to 43.2 ps at 0.909 ns, and each delay stage ahead
       of the register tree takes about 17 ps more (estimate).
     - moderate
     - The specification gives the enables' loss. The grade's lead at the
       fast corner is 45 ps, not 65, so its tree takes three or four
       delay stages rather than seven. The fast-corner hold of the macro
       inputs is judged by sign-off, and no hold buffer drives a macro
       input in either grade.
     - both grades' sign-off slack (run 16)
   * - P6
     - The flow's SDC times ``scan_en`` into the gates' test enables
       against the early macro clock, about 130 ps ahead of the flops'
       (about -4 ps on release 1.2's grade layout with the gates put in).
       Sign-off never times these paths, because ``scan_en`` is held in
       both modes, so only the flow's repair pays for them.
     - minor
     - No change. The flow's repair met them in both grades at global
       route, and the grade's SLVT count is given in run 16.
     - the flow's slack at global route (run 16)
   * - P7
     - The new floorplan check followed a clock gate's clock pin through
       other gates, and checked neither the gate's enable nor its test
       enable, so a gate clocked by another gate or enabled by a tied
       net passed.
     - minor
     - The gate's clock must reach clk_core through buffers alone, its
       enable must come from the same driver as the macro's enable of
       that port (through buffers and inverters of even count), and its
       test enable from ``scan_en``.
     - the check fails when one gate's enable is moved to another net
       of a placed layout (run 16)
   * - P8
     - The documents were out of step with the change: the exception
       table's counts of clock gates and endpoints behind ``scan_en``,
       and the promise that no hold buffer sits on a macro input while
       the grade's lead was lowered.
     - minor
     - The exception table takes the new counts from the routed layouts,
       and no hold buffer drives a macro input net in either grade
       (run 16).
     - run 16

The second change of release 1.3 reads an alias way only while it can hold a
valid entry (``way_occupied``, loaded each cycle with the OR of the way's
valid bits over all sets and the way's write). A reading of that change
worked cycles through the candidate gathering, ``cand_live``, the in-flight
compare, the entry updates and reset, and found no failing case. A way
skipped at the read in M1 can hold a valid entry in M3 only if it was
written at the edge that ends M1 or M2, and both writes mark it rewritten
for the operation, so its stale read data never counts. Without the write
term, the bench fails 9 of its 11 runs. With any one way's occupancy stuck
at 0, the released bench fails 9 or 10 of its 11 runs, and a stuck-at-1
only adds reads that no output uses.

Spare cells and metal-only ECOs
===============================

The plan for release 1.4 puts 40 spare modules into the base of both grades
and adds a metal-only ECO stage that joins their pins to the design's nets.
Before any work, a reading of the plan against the flow scripts, the
floorplan check and the sign-off configuration found the first four faults
below (E1 to E4). The first clock-tree stage with spares found E5. Before
the first full layout, a fresh review of the spare stage, the ECO stage and
the rehearsal's sign-off configuration, with small experiments on copies of
the layout, found E6 to E17.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Routing the touched nets on the whole database moves neighbouring
       nets and clock trunks, whatever their wire type, so a patch of two
       inverters could change every mask from V1 to M7 and move clock
       arrivals where the grade's hold is +9.7 ps, with no repair after it.
     - serious
     - The touched nets are routed in a scratch session from the DEF in
       which every other net is held as special wiring with exactly its
       shapes, and their wiring is spliced into the base's DEF. A check of
       the project compares every untouched net's wiring, the cells, pins
       and supply wiring with the base, and reports the changed layers.
       The sign-off configuration holds every unchanged layer.
     - ``make eco-wiring-cases`` (six broken DEFs fail, run 18), the
       rehearsal's sign-off at both grades
   * - E2
     - The database refuses to connect or disconnect a pin of a dont_touch
       instance or net, so the patch's first edit would stop the stage.
     - serious
     - The stage lifts dont_touch from exactly the instances that the
       patch names, and from the nets that its edits touch for the time of
       the edits. The tie nets get it back.
     - the rehearsal at both grades (run 18)
   * - E3
     - A spare flop behind a clock gate held off has no clock edge in
       function, and one behind a gate held on was said to pass no rising
       edge in the flow's timer, so an ECO's flop would be left untimed.
     - serious
     - The spare flops hang on the ungated clk_core tree, in the chains,
       with their clock power recorded. The stage stops when a flop that the
       patch names has no rising clock edge (see also E12 and E13).
     - ``make eco-cases``: ``no_clock_edge`` stops (run 18)
   * - E4
     - Nothing shows that the rebuilt base is the released base. A changed
       placer could legalize one cell elsewhere, and the metal would no
       longer fit the released base layers.
     - serious
     - The release records each base layout's checksum in
       ``eco/base_layouts.sha256``, and the stage stops before any edit
       when the rebuilt ``final.def`` differs.
     - ``make eco-cases``: ``base_changed`` stops (run 18)
   * - E5
     - Setup repair after the clock tree swapped both spare flops of
       ``spare_0_0`` to RVT in each grade, as it swaps any cell with slack
       to spare. The stage's spare check stopped the clock-tree stage.
     - serious
     - The spare flops get dont_touch once the tree is built. The tree
       builder, which stops at a dont_touch flop, has then finished with
       them.
     - the spare check after every stage of both grades (run 18)
   * - E6
     - A new via on a spare's output pin is counted by sign-off's frozen
       check as an M1 change even when its M1 enclosure lies inside the pin
       (seen on a copy with one VIA12 added inside a pin: ``layer/M1``
       fails), so a configuration that holds M1 fails every patch.
     - serious
     - M1 is not listed among the held layers. The project's wiring check
       holds the M1 mask: an M1 wire or patch, or a via enclosure outside
       the pin it lands on, fails it.
     - ``m1_segment_added`` in ``make eco-wiring-cases``, the rehearsal's
       sign-off (run 18)
   * - E7
     - The ECO's final session reads the spliced DEF, which carries no
       dont_touch, so its spare check failed on the first module for every
       patch.
     - serious
     - The session holds every spare again, all but those that the patch
       names, before the check, and the ECO database keeps them held for a
       later patch.
     - the rehearsal at both grades (run 18)
   * - E8
     - The floorplan check required every spare input on its tie and every
       spare output open, so the project's checks failed on every patched
       layout.
     - serious
     - The check takes the patch and exempts exactly the instances that it
       names from the tie and open-output rules.
     - ``make spare-cases``, the ECO's own checks (run 18)
   * - E9
     - Detailed placement moved spare cells to within 0.47 um of a macro
       halo and spread a module to 6.9 by 1.9 um (9 modules of the 900 MHz
       placement, 8 of the grade's), so the floorplan check failed in CI.
     - serious
     - Each module is placed at a free footprint of its rows, clear of taps
       and end caps, in the rows' orientation, and fixed, so that the
       legalizer moves the logic around it.
     - ``make ci-flow`` at both grades (run 18)
   * - E10
     - The held layers were a guess, and the router could take any signal
       layer (a two-pin trial swap reached M5), so a rehearsal could fail
       ``layer/M5`` only at the end of a whole sign-off, or leave an unused
       layer unheld.
     - lesser
     - The ECO routes on M2 to M4 unless the ECO settings name more, and the
       wiring check fails unless the configuration's held layers are
       exactly the unchanged layers besides M1.
     - the rehearsal at both grades (run 18)
   * - E11
     - Only the project's own check bounded the nets that the ECO routed
       again.
     - lesser
     - Each rehearsal configuration has a goal of at most 4 rerouted nets.
     - the rehearsal's sign-off (run 18)
   * - E12
     - A flop behind a spare gate whose enable is tied high does have a
       rising clock edge in this timer (a three-flop netlist showed it with
       normal setup slack), so the premise of E3 does not hold for a gate
       held on.
     - lesser
     - No change to the rule. The stage's case for that patch expects it to
       go on, with the flop timed.
     - ``gate_held_on`` in ``make eco-cases`` (run 18)
   * - E13
     - The clock-edge check looked only at flops that the patch names, so a
       patch that drives a leaf clock net from the spare gate, enable tied
       low, would leave 55 flops unclocked unseen.
     - lesser
     - The stage counts the register pins that the timer finds unclocked
       before and after the edits and stops if any is.
     - ``leaf_gated_off`` in ``make eco-cases`` (run 18)
   * - E14
     - A patch that touches a clock net routes it again with every
       neighbour held, and every sink's arrival moves, where the grade's hold
       margin is 9.7 ps and nothing repairs it.
     - lesser
     - The stage records the clock arrival of every clock pin at the fast
       corner on the base's parasitics and stops when the ECO's differ by
       more than 0.5 ps.
     - the rehearsal at both grades (run 18)
   * - E15
     - The stage counted every port as a driver, so a patch that drives an
       output port's net from a spare stopped with two drivers.
     - lesser
     - An output port counts as a load.
     - ``port_redriven`` in ``make eco-cases`` (run 18)
   * - E16
     - The ECO's settings stood in the layout's settings file, which every
       base stage hashes, so changing one for a later fix would edit the
       frozen design's scripts and rebuild the base.
     - lesser
     - The ECO's settings have a file of their own, which only the ECO's
       steps read.
     - the layout stages' stamps in the Makefile, which hash the layout's
       settings and not the ECO's
   * - E17
     - The settings gave the grid pitch as 23.14 um (it is 164.16 / 7 =
       23.45 um), and the stage restored dont_touch to held nets by
       comparing net names with instance names.
     - minor
     - Both corrected.
     - reading

The review also checked the following and found them sound: the untouched
nets of the trial ECO's DEF equal the base's, and its via definitions are
unchanged; the special wiring that holds a net keeps its patches exactly;
sign-off's base-layer, pin, pin-order, outline, port and clock-tree
comparisons pass on the trial; the mix of 20 LVT cells on the approved list;
the reach of 18.0 um (900 MHz) and 17.7 um (grade) against 20 um; all 80
spare flops in clk_core chains of 706 or 707 flops. It did not check timing,
equivalence or power on a routed base with spares, the rehearsal's choice of
net, or whether ``final.def`` repeats byte for byte at another thread count.
A check that the routing session made no via definition of its own was added
after the review.

Release 1.5: the answer to a clk_core reset
===========================================

Release 1.5 changes the crossing by which the core learns, after its reset,
that pclk has emptied the trap record, and sends the configuration with that
answer, and it stops logging protected loads while ``CTRL.ALIAS_EN`` is 0.
A fresh review of the changed plan, given the requirements, the
specification and the port interface but not the RTL, worked cases of
overlapping resets of both domains, writes around a reset, power-up and the
64-cycle bound. It found F1 to F5. Writing the testbench cases for the two
faults that the release mends found F6 and F7.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - At power-up, ``core_rst_n`` released before pclk's reset has set the
       answer to 0 and that value has crossed leaves the request unknown, so
       the core can match the reset answer while pclk is still in reset and
       apply configuration values that no reset has set. The same order let
       the previous release capture an unknown configuration request.
     - serious
     - The port interface states the power-up order: ``core_rst_n`` is
       released no earlier than 40 ns after ``presetn`` has fallen with pclk
       running. No change of the RTL.
     - the four-state check (``make x-check``), which applies both resets
       in that order
   * - F2
     - ``presetn`` falling just after ``core_rst_n`` is released and held
       40 ns delays the answer until pclk leaves its reset: ``fe_ready``
       rises in cycle 75 at 0.909 ns. The interface's exception covered only
       a ``presetn`` low at the release or released less than 50 ns before.
       The previous release waited for a configuration launch after the
       pclk reset in the same case.
     - lesser
     - The exception counts from 50 ns after ``presetn`` last rises whenever
       it is low between 50 ns before the release and the rise of
       ``fe_ready``.
     - reading; no bench case
   * - F3
     - A write still waiting for its launch when pclk answers the reset was
       sent twice, with the answer and by its own launch after ``fe_ready``
       rose. The second delivery waited for a commit, so operations trapped
       QUIESCE and ``CFG_PENDING`` read 1 past its bound.
     - serious
     - The answer clears the pending change, since it sends the current
       ``CTRL`` and ``SEED``.
     - the last case of ``reset_record`` (run 20)
   * - F4
     - With alias checking off, a protected load of the next region
       presented before a commit that lets a change to 1 apply leaves no
       entry, so a store of that region served after the change is not
       checked against it.
     - lesser
     - No change of the RTL. This follows from treating every operation as
       unprotected while ``ALIAS_EN`` is 0, and the port interface now
       states it.
     - reading
   * - F5
     - The plan did not say what a clk_core reset does to the held trap, and
       one reading lets pclk copy a mix of the old record and zeros.
     - minor
     - The specification states that the reset clears the held level but
       not the cause and address, so a copy during the reset is the old
       record, which pclk then empties.
     - ``reset_record`` (run 20)
   * - F6
     - A trap reported in T+5 to T+8 after a short reset, while pclk still
       holds a copied record from before it, is lost with no ``OVERRUN``,
       because pclk releases its taken level one pclk cycle after it
       answers.
     - minor
     - No change. The port interface lets a trap reported before
       ``CORE_READY`` reads 1 again be held or lost.
     - a probe on a scratch copy of the bench; not a bench case
   * - F7
     - A pclk reset while the core waits with a request of 0 lets the core
       take the reset answer without pclk having seen it not ready, with the
       configuration last sent before the pclk reset. A write still waiting
       for its launch when the pclk reset acts is never sent, so the core
       can start with the values of an earlier write, and a pclk reset alone
       drops such a write too. In both cases the core keeps those values
       until the reset values of ``CTRL`` and ``SEED`` apply.
     - minor
     - No change of the RTL. The pclk reset empties the record, and the
       reset values follow as an ordinary change. The port interface states
       that a pclk reset may drop a change that has not reached the core,
       and that when ``presetn`` falls near the end of a clk_core reset the
       core may start with the values that ``CTRL`` and ``SEED`` held in the
       70 ns before ``presetn`` fell.
     - reading

The review also worked these cases and found them sound: the 64-cycle bound
recomputed from the synchronizer latencies (at most 40 ns plus 7 clk_core
cycles, 51 cycles at 0.909 ns); a long reset, in which the request and the
answer take turns but only one change is ever in flight; an answer on its
way when a second reset begins; a reset within 30 ns of ``fe_ready``
rising; a pclk reset during a clk_core reset, for the trap record (for a
waiting write it is F7); the stability of the held configuration against
the core's sampling; writes during a reset; the record against
``CORE_READY``; and a change of ``ALIAS_EN`` from 1 to 0.
