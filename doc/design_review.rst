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
