Protocol models
===============

The store buffer and the alias table share one protocol. Memory operations
log entries and buffered stores, each marked with the parity of its region. A
commit changes them for the open region while the next region's operations
go on, a rollback discards both regions, and the drain hands committed stores
to the L1 and releases them a fixed time later. Two Murphi models in ``model/`` check that protocol before
the RTL exists. You run them with ``make model``, which is not part of CI.

Running the models
------------------

``make model`` builds every model with rumur (Debian package ``rumur``),
compiles the generated checker with ``-O2 -mcx16``, runs it with 4 threads and
writes the sources, checkers and logs to ``build/model/``. The target fails
when a checker reports an error, leaves a cover property unreached or runs
past 300 s. ``make model-fault`` builds nine seeded faults and fails unless
each one is reported (see Seeded faults below).

The figures below come from one ``make model`` on the build machine on
2026-12-20, with 4 threads for each checker while other jobs shared the
machine. The check time is the checker's own. The wall time runs from the
generation of the model to the result, so it includes compilation.

.. list-table::
   :header-rows: 1

   * - target
     - model
     - states
     - check
     - wall
   * - ``model-messages``
     - ``messages.m``
     - 1,160,522
     - 186 s
     - 194 s
   * - ``model-pipeline-same-set``
     - ``pipeline.m``, both addresses in one set, stores unprotected
     - 805,239
     - 44 s
     - 65 s
   * - ``model-pipeline-same-tag``
     - ``pipeline.m``, both addresses in one set with one partial tag, stores
       unprotected
     - 793,011
     - 44 s
     - 64 s
   * - ``model-pipeline-same-set-protected``
     - ``pipeline.m``, both addresses in one set, stores protected
     - 802,599
     - 46 s
     - 66 s
   * - ``model-pipeline-same-tag-protected``
     - ``pipeline.m``, one set and one partial tag, stores protected
     - 782,882
     - 49 s
     - 72 s
   * - ``model-pipeline-two-slots``
     - ``pipeline.m``, 2 slots and one address, 4 operations, both kinds of
       store
     - 3,596,889
     - 175 s
     - 201 s

The whole of ``make model`` took 11 minutes, and ``make model-fault`` 5
minutes. The two-slot run is the longest of the pipeline runs and used 58%
of the 300 s limit.

Regions in the models
---------------------

Both models carry the region parity of every memory operation
(``mem_region``). The front end of each model keeps the parity of the open
region, and it may present operations of the next region before the open
region commits, once the open region has at least one operation. It never
presents an open-region operation after a next-region one, and it commits
only when no open-region operation was presented in the commit cycle or in
the five cycles before. An operation presented in the commit cycle therefore
belongs to the next region. A trap of the open region forces a rollback,
which discards both regions. A trap of the next region still allows the open
region to commit, and the next region, now open, is then rolled back.

Message model
-------------

``messages.m`` treats the front end, address generation, the block and the L1
as separate parties that exchange one message per port and cycle. Each party
asserts what it expects, so a message that its state does not allow is an
error:

* Address generation expects ``fwd_valid`` exactly five cycles after each load
  that was not cancelled, with the bytes of the youngest earlier store in
  program order, across both regions, or of the L1 when no buffered store
  holds them.
* The front end expects ``fe_trap`` only while ``fe_ready`` is high and only for
  an operation of a region that is neither rolled back nor committed.
* The L1 expects ``drain_valid`` only while ``fe_ready`` is high, offering the
  oldest committed store that it has not yet taken, and held with the same
  address and data until ``drain_ready`` is high.

The block is described at the level of the interface. Each buffered store
carries its region bit, and a commit marks only the stores of the open region
committed and flips the open parity. A rollback removes every uncommitted
store of both regions. A store is visible to loads presented up to two cycles
after its handshake (three cycles is allowed) and is released at the end of
the fifth cycle after it. The L1 is its own state, with the write of a
handshake in cycle h visible to loads presented in h+3 or later. A clk_core
reset alone empties the buffer, cancels operations in flight, sets the open
parity to 0 and lowers ``fe_ready`` until the configuration returns.

The model has 4 slots, 2 addresses, 1-bit data and whole-doubleword masks.
Every operation can trap, standing in for every trap cause, and at most 3
memory operations, one trapping operation and one clk_core reset occur in a
run.

Pipeline model
--------------

``pipeline.m`` follows M1 to M5 cycle by cycle. It holds every table that the
pipeline reads and writes:

.. list-table::
   :header-rows: 1

   * - state
     - contents
   * - way flops
     - valid, committed, kind and region bit of each way
   * - way macro word
     - partial tag, byte mask and slot, read at the end of M1
   * - store slots
     - address, mask, data, set and way of each slot, and its owner bit
   * - pointers
     - head (oldest slot not yet released), drain read pointer, commit pointer,
       tail, and the recorded first slot of the next region with its valid
       bit
   * - region control
     - the open parity, flipped when a commit applies
   * - pipeline
     - the operation in each of M1 to M5 with its region bit and hit vectors,
       the head and tail sampled in M2, its M3 decision and its forwarding
       result
   * - drain
     - three-entry output buffer with its read in flight, and the release
       delay line of five cycles
   * - L1
     - its contents and the writes not yet visible

The M2 hit vectors take the macro words of the set and the valid, committed,
kind and region flops as they are in M2, mask out the ways written by the
operations in M3 and M4, and compare those two operations as in-flight ways
with their region bits. A load entry, in the table or in flight, counts for
ALIAS and for covering only when its region bit equals the operation's, and a
store takes over only an uncommitted store entry of its own region. Store
entries of either region count for forwarding and PARTIAL. M3 decides traps,
takes over or picks a free way, writes the entry with the operation's region
bit and the slot, and reads the forwarding slot. The drain reads the head
slot into the output buffer when no forwarding load in M3 uses the read
port, and releases the entry five cycles after the handshake.

Slots are allocated in M3, as the specification states. A store that does
not trap takes the slot at the tail and writes its data, address and mask
into it in the same cycle, so a trapped store takes no slot and leaves no
hole. The tail that M2 samples as the age base is the current tail, and so
is the slot of a store in M3 that M2 compares as an in-flight way. That
store counts as inside the sampled range, because it writes the tail slot in
that cycle, and it is the youngest store by age.

The first store of the next region that writes its slot in M3 records that
slot as the first slot of the next region. A commit presented in cycle c
applies at the end of c+1. It clears the load entries and commits the store
entries whose region bit equals the open parity, moves the commit pointer to
the recorded slot, or to the tail before the store write of that cycle when
none is recorded, clears the record and flips the open parity. A next-region
store presented in c-3 or earlier is recorded by then. One presented in c-2
writes at the commit's edge and one presented in c-1 writes in c+2, so both
take slots from the tail that the commit pointer moves to onwards, outside
the committed range. A rollback applies at the end of r+1, clears every uncommitted entry,
frees the slots from the commit pointer to the tail, sets the tail back and
clears the record.

The model has 2 sets, 2 ways, 4 slots, 2 addresses and 2-byte masks. The
addresses are placed in one set with different tags, or in one set with one
partial tag, so that the false match is reached. Loads are protected. Stores
are unprotected in two runs and protected in the other two. A run presents at
most 3 memory operations, of which at most 3 are stores.

These four runs never fill the buffer, because 3 stores do not fill 4 slots,
and never take a released slot again. The two-slot run
(``model-pipeline-two-slots``) reaches both. It cuts the store buffer to 2
slots and 4 pointers and the addresses to one, and it presents up to 4
memory operations, at most 3 of them stores, of both kinds. Two stores then
fill the buffer, so a third can trap BUFFER_FULL or take the slot of a store
that has been released. The ways, masks, regions, drain and release are those
of the other runs.

The run sets ``REUSE_COVERS``, which turns four cover properties into checks.
A cover that no state reaches is reported as an error, so the run fails. In
the other runs the covers hold trivially.

.. list-table::
   :header-rows: 1

   * - cover
     - reached when
     - hits
   * - a store traps BUFFER_FULL
     - a store in M3 finds both slots in use
     - 772,864
   * - a store takes a released slot
     - a store writes a slot whose earlier store was released
     - 262,848
   * - a store takes the slot released in the cycle before
     - a store presented in h+3, the first cycle in which the interface lets
       it count the slot as free, writes that slot in its M3
     - 144,000
   * - a load picks the youngest store across the slot wrap
     - the youngest hit store of a load has a lower slot number than another
       hit store
     - 84,512

The hits count how often each cover held in the run of the figures above. The
cover of a released slot tests the tail. A run holds fewer stores than there
are pointers, so a tail at or past the number of slots names a slot whose
earlier store was released. With ``REUSE_COVERS`` set, the four-slot run of
``model-pipeline-same-set`` (not a ``make`` target) reports all four covers as
not reached in 805,239 states.

Properties
----------

Both models check the same four groups:

.. list-table::
   :header-rows: 1

   * - group
     - property
     - model
   * - ownership
     - a valid store entry is owned by its slot, and its slot's address word
       names its set and way
     - pipeline
   * - ownership
     - a release clears only an entry that its slot owns
     - pipeline
   * - ownership
     - a forwarding read never finds its slot freed or holding another store
     - pipeline
   * - ownership
     - a store writes the slot at the tail, and the slot owns no entry then
     - pipeline
   * - ownership
     - a logged operation never overwrites a valid way, and a takeover finds
       the entry that M2 saw
     - pipeline
   * - data
     - every load of a committed region received the bytes of the youngest
       earlier store in program order, across the region boundary, or the
       L1's when no buffered store held them
     - both
   * - data
     - once every committed store is released, the L1 holds the committed
       memory
     - both
   * - data
     - a macro word read before its write is never used for a hit
     - pipeline
   * - order
     - drains leave in slot order, and only committed slots are read
     - both
   * - order
     - a rollback leaves exactly the committed stores, and ``fwd_valid`` comes
       only for operations that were not cancelled
     - both
   * - order
     - no trap of a rolled-back or committed region reaches the front end
     - both
   * - region
     - a commit commits no next-region store and leaves no open-region store
       uncommitted
     - both
   * - region
     - the next region's slots follow the open region's, and the recorded
       first slot is the first of them
     - pipeline
   * - region
     - an uncommitted next-region entry exists only while the next region
       runs, so a rollback leaves none, and no open-region entry is written
       in the cycle its commit applies
     - pipeline
   * - region
     - an uncommitted store entry carries the region bit of its slot
     - pipeline
   * - region
     - a protected store traps whenever an earlier protected load of its own
       region overlaps it, so a protected load of the next region keeps its
       protection across the open region's commit
     - pipeline
   * - region
     - ALIAS is raised only against a protected load of the store's own
       region, never between a load of the open region and a store of the
       next
     - pipeline
   * - deadlock
     - every committed store eventually drains, and ``fe_ready`` eventually
       rises
     - messages
   * - deadlock
     - with ``drain_ready`` high, the drain never waits more than two cycles
       without a transfer, apart from cycles whose read a forwarding load took
     - pipeline

The region checks of the pipeline model use two ghost records that the RTL
does not hold: the region bit of every allocated slot, and the bytes of each
address read by protected loads of each region since its start. A store
captures from the second, when it is presented, whether it must or may raise
ALIAS. A region that already holds a trap is exempt from the first ALIAS
check, because a load that trapped SET_FULL is not logged and the region is
rolled back anyway.

The data check uses one watched byte, because a wrong source shows on it as
well as on any other byte. Only one store of a run may write a 1 into it, so
a load that takes any other store's byte or the stale L1 byte reads the wrong
value.

Counterexamples
---------------

Takeover of a stale in-flight way
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first pipeline run failed with "takeover of an entry that changed since
M2". Three stores to one doubleword are presented in consecutive cycles. The
second covers the first and takes over its way. The third is covered only by
the first, and in its M2 both older stores are in flight and name the same
way. The masks are given at the port, where the model's 2-byte mask 0x03 is
0xFF. Compared as two separate in-flight ways, the first store still looks like
a live entry, so the third store takes over a way that already holds the
second store and erases it.

.. list-table::
   :header-rows: 1

   * - cycle
     - presented
     - M2
     - M3
     - way 0 after the cycle
   * - 0
     - store A, mask 0x01 (S0)
     -
     -
     - invalid
   * - 1
     - store A, mask 0xFF (S1)
     -
     -
     - invalid
   * - 2
     - store A, mask 0x01 (S2)
     - S0
     -
     - invalid
   * - 3
     -
     - S1
     - S0 logs in way 0
     - S0, slot 0
   * - 4
     -
     - S2 finds S1 (M3) and S0 (M4) in way 0 and picks S0 to take over
     - S1 takes over way 0
     - S1, slot 1
   * - 5
     -
     -
     - S2 takes over way 0
     - S2, slot 2, with S1 lost

S1's bytes outside S2's mask are then missing from the table, and S1's slot
keeps its owner bit without an entry, so its release later clears S2's entry.
The fix is in the model: an in-flight way in M4 is ignored when the operation
in M3 writes the same way of the same set, because the younger write replaces
it. With the fix, S2 finds no entry to take over and logs in a free way.

First slot recorded in M3 with the slot allocated in M1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An earlier version of the pipeline model took a store's slot from the tail
in M1 and wrote it in M3. With the first slot of the next region recorded at
the M3 write, that version failed in 34,636 states with "a commit commits a
next-region store". Masks are given at the port.

.. list-table::
   :header-rows: 1

   * - cycle
     - presented
     - store buffer
   * - 0
     - protected load A, mask 0xFF, region 0 (open)
     -
   * - 5
     - store A, mask 0x01, region 1 (next)
     -
   * - 6
     - ``fe_commit``
     - the store is in M1 and takes slot 0 at the end of the cycle
   * - 7
     -
     - the store is in M2, nothing is recorded, and the commit applies with
       the commit pointer moved to the tail, past slot 0
   * - 8
     -
     - the store writes slot 0 in M3, which is already committed and can
       drain before its region commits

A rollback after cycle 6 would then leave the next-region store in the
buffer, and it would reach the L1. The failure comes from allocating and
recording in different stages. The model now allocates the slot in M3, in
the cycle in which the store writes it, as the specification and the RTL do,
and the same sequence passes. The store of cycle 5 is still in M2 when the
commit applies in cycle 7, so the tail is 0 and the commit pointer stays at
0. The store takes slot 0 in cycle 8, outside the committed range.

Seeded faults
-------------

``make model-fault`` builds nine variants that must fail, each with the
error message that it is expected to give.

.. list-table::
   :header-rows: 1

   * - variant
     - fault
     - error reported
   * - ``messages_release_at_handshake``
     - the entry is released at the handshake
     - a load receives stale bytes
   * - ``pipeline_release_at_handshake``
     - the entry is released at the handshake
     - a committed region holds a load with wrong bytes
   * - ``messages_commit_next_region``
     - a commit also commits the stores of the next region
     - committed stores are neither lost nor duplicated
   * - ``pipeline_cover_across_regions``
     - load entries of the other region count for ALIAS and covering
       (``FAULT`` set to 2), run with protected stores
     - ALIAS against a load of another region
   * - ``pipeline_commit_to_tail``
     - the commit pointer moves to the tail even when a first slot is
       recorded (``FAULT`` set to 4)
     - a commit commits a next-region store
   * - ``pipeline_late_first_slot``
     - the first slot of the next region is recorded one cycle after the
       store writes it (``FAULT`` set to 5)
     - next-region slots do not follow from the recorded slot
   * - ``pipeline_drop_store_in_m3``
     - a store in M3 is dropped as outside the sampled tail (``FAULT`` set
       to 6)
     - a committed region holds a load with wrong bytes
   * - ``pipeline_age_by_slot_number``
     - the youngest hit store is picked by slot number instead of by age
       from the sampled head (``FAULT`` set to 7), two-slot run with
       unprotected stores
     - a committed region holds a load with wrong bytes
   * - ``pipeline_full_without_trap``
     - a store that finds every slot in use takes no slot and raises no trap
       (``FAULT`` set to 8), two-slot run with unprotected stores
     - a committed region holds a load with wrong bytes, or committed stores
       do not reach the L1

In ``messages_commit_next_region`` an open-region store of address 1 and a
next-region store of address 0 are buffered, and the commit of the open
region makes both drainable. The next-region store reaches the L1 before its
region commits, so the drained L1 differs from the committed memory. In
``pipeline_cover_across_regions`` a protected load of the open region (mask
0xFF) is followed in the next cycle by a protected store of the next region to
the same doubleword (mask 0x01), and the store traps ALIAS on the open
region's load entry in flight. With that assertion removed, the same fault
fails in 73,624 states with "a protected store passes a protected load of its
region": a protected load of the open region (mask 0xFF) in cycle 0, a
protected load of the next region (mask 0x01) in cycle 5, which the open
region's entry covers, and a protected store of the next region (mask 0x01)
presented with ``fe_commit`` in cycle 6. The commit clears the covering entry
at the end of cycle 7, the store finds no load entry in its M2 in cycle 8,
and it is buffered without ALIAS. ``pipeline.m`` also has ``FAULT`` set to 1 (a
commit of both regions) and 3 (a takeover across regions), which are not
``make`` targets.

The faults with ``FAULT`` set to 4, 5 and 6 are each found within seconds.
The state count and the trace that a run reports depend on the thread
schedule. The two faults of the first slot fail on one sequence. A
protected load of the open region is presented in cycle 0, an unprotected
store of the next region (mask 0x01) in cycle 3 and ``fe_commit`` in cycle
6. The store takes slot 0 in its M3 in cycle 6, and the record holds slot 0
from then on. The commit applies at the end of cycle 7 with the tail at 1,
so a commit pointer moved to the tail makes the next-region store drainable.
In ``pipeline_late_first_slot`` the invariant on the recorded slot fails
already at the end of the store's write cycle. A run of that fault with the
invariant removed (not a ``make`` target) failed with "a commit commits a
next-region store" on the sequence above, because the late record would
land at the commit's edge, which clears it.

Full buffer and slot reuse
~~~~~~~~~~~~~~~~~~~~~~~~~~

The two faults with ``FAULT`` set to 7 and 8 are run in the two-slot
configuration. In the ``make model-fault`` of the run figures,
``pipeline_age_by_slot_number`` failed after 1,981,009 states in 84 s,
because its trace is 25 cycles deep, and ``pipeline_full_without_trap``
after 308,016 states in 11 s. Both faults pass without an error in the
four-slot configuration of ``model-pipeline-same-set`` (805,239 states, not
``make`` targets), because there 3 stores neither fill nor wrap the buffer.

In ``pipeline_age_by_slot_number`` the load takes its bytes from the older of
two stores after the tail has wrapped. All operations address A. Masks are
given at the port.

.. list-table::
   :header-rows: 1

   * - cycle
     - presented
     - store buffer
   * - 0
     - store A, mask 0x01, data 0 (S0)
     - S0 takes slot 0 in cycle 3
   * - 1
     - store A, mask 0x01, data 0 (S1)
     - S1 takes slot 1 in cycle 4 and takes over the entry of S0
   * - 7
     - ``fe_commit``
     - S0 and S1 are committed at the end of cycle 8
   * - 11
     -
     - S0 is handed to the L1 and is released at the end of cycle 16
   * - 15
     -
     - S1 is handed to the L1 and is released at the end of cycle 20
   * - 17
     - store A, mask 0x01, data 1 (S2)
     - S2 takes slot 0 again in cycle 20
   * - 18
     - load A, mask 0x01, next region
     - in cycle 20 the load's M2 finds S1 in slot 1 and S2 in M3 with slot 0
   * - 21
     -
     - the load reads slot 1, which stays readable for one cycle after its
       release

By age from the sampled head, which is slot 1, S2 is the youngest store. By
slot number S1 wins, and the load receives 0 where it must receive 1. The
commits in cycles 23 and 24 close both regions, and the second one fails.

In ``pipeline_full_without_trap`` stores to A with mask 0x01 and data 0, 0
and 1 are presented in cycles 0 to 2 and a load of A in cycle 3. The first
two stores take slots 0 and 1. The third finds both in use in its M3 in cycle
5, and the faulty block drops it without a trap. The load then forwards the
second store's 0, and the commit in cycle 9 fails. Other thread schedules
report the invariant "committed stores reach the L1" first, on a trace in
which the dropped store is the last write of A in a committed region, so the
target accepts either message.

Release at the handshake
~~~~~~~~~~~~~~~~~~~~~~~~

The first seeded fault releases the entry at the end of the handshake cycle,
the case of finding R2 in the design review. Both models fail the data check.
In the
pipeline model a store A (mask 0x01, data 1) is committed, the drain hands it
over in cycle h, and a load of A presented in cycle h-1 reads the table in
h+1, after the entry is gone, and receives the L1 byte, which changes only for
loads presented in h+3.

.. list-table::
   :header-rows: 1

   * - cycle
     - presented
     - store buffer
     - L1 byte seen by a new load
   * - c
     - ``fe_commit``
     - store A committed
     - 0
   * - h-1
     - load A, mask 0x01
     - drain buffer holds A
     - 0
   * - h
     -
     - handshake, entry released at the end of the cycle
     - 0
   * - h+1
     -
     - the load's M2 finds no entry
     - 0
   * - h+4
     -
     - ``fwd_valid`` with ``fwd_hit`` = 0
     - 1

Decisions
---------

The models needed the following rules, which the plan leaves open. The
specification states them, apart from the exception in the fifth rule.

#. The age base that M2 samples is the oldest slot not yet released, not the
   drain read pointer, because a store in the output buffer or waiting for its
   release must still forward.
#. An in-flight way counts only when its operation logs an entry. An
   operation that traps, or a protected load covered by a logged load, is not
   compared. The way masked for it is the way it writes, including a way that
   it takes over.
#. An in-flight way in M4 is ignored when the operation in M3 writes the same
   way of the same set.
#. A store takes its slot at the tail in M3 only when it does not trap, and
   writes it in the same cycle. A store that traps takes no slot and writes
   neither data, entry nor owner bit, so the slots from the commit pointer to
   the tail hold no hole.
#. A store in M3 is compared by an operation in M2 with the current tail as
   its slot. It counts as inside the sampled head and tail, because it writes
   that slot in the same cycle. Dropped as outside the range
   (``pipeline_drop_store_in_m3``), it gives "a committed region holds a load
   with wrong bytes". In one reported trace a store A (mask 0x01, data 1) is
   presented in cycle 1 and a load A (mask 0x01) in cycle 2, and the load
   takes the L1's byte because the store was in M3 during the load's M2.
   The specification's Memory pipeline section states it: every hit lies
   between the head and the tail, and the store in M3 holds the slot at the
   tail.
#. The front end never commits a region with a trap. After a trap of the open
   region it rolls back, which discards both regions. After a trap of the next
   region it may first commit the open region, and it then rolls back.
#. ``fe_rollback`` also cancels, in its own cycle, the forwarding result that
   would appear in the next cycle, because the load presented four cycles
   before the rollback must get no ``fwd_valid``.
#. A commit applied in cycle c+1 sets the commit pointer to the recorded
   first slot of the next region, or else to the tail before the store write
   of that cycle, which belongs to the next region.
#. The first slot of the next region is recorded when the first next-region
   store writes its slot in M3, in the same stage as the allocation (see the
   counterexample above). The record is cleared at every commit and
   rollback, including one written at the commit's edge, because that store
   belongs to the open region after the commit.
#. A load entry counts for ALIAS and covering, and a store entry for takeover,
   only when its region bit equals that of the operation. The lookup
   therefore needs no open parity. Only the commit reads it, to select the
   entries that it clears or commits.
#. A commit cancels nothing. Next-region operations in M1 to M5 go on, and an
   entry of the next region may be written in the cycle in which the commit
   applies, because the commit leaves entries of that region bit alone.
#. A commit or rollback presented in cycle x clears the record of a reported
   trap in cycle x, so a trap that appears in x+1 is reported, as the
   interface states. With the next region running, such a trap can follow
   the commit by one cycle.
#. An operation presented in the rollback cycle is cancelled, whatever its
   region bit.
#. When a FALSE_MATCH of one load and another cause of the next operation
   would reach ``fe_trap`` in the same cycle, the older operation's trap is
   reported.
#. A slot stays readable for one cycle after its release, because a load
   presented in h+3 reads the slot at the end of h+6. A store in M3 may take
   and write the slot again in h+6. That store and the load are never in M3
   together, so a forwarding read and a write of one slot never meet.
#. The drain issues a read when the output buffer entries plus the read in
   flight are fewer than three. With ``drain_ready`` high this gives one
   transfer per cycle.
#. A forwarding load takes the buffer read port, so loads that forward in
   every cycle hold the drain back for as long as they continue. Committed
   stores drain in the cycles without a forwarding load. Because the next
   region's operations may fill the five cycles before a commit, no cycle
   without a forwarding load is guaranteed any more, and the drain relies on
   the load stream having gaps.
#. A clk_core reset withdraws a drain offer that the L1 has not yet taken. A
   transfer in the cycle in which the reset takes effect is complete.
#. A load's L1 bytes are those the L1 shows to a load presented in the same
   cycle. The L1 shows a drained store to loads presented three or more cycles
   after the handshake.
#. When a store covers several uncommitted store entries of its tag, it takes
   over any one of them. The model takes the first.

What the models leave out
-------------------------

The runs were cut down to finish within 300 s. A four-slot pipeline run with
4 operations and both kinds of store did not finish (over 4,000,000 states at
300 s), and neither did a message run with 4 operations (over 5,000,000
states) or a two-slot run with 4 operations, 2 addresses and unprotected
stores (over 4,500,000 states at 300 s). Each run therefore covers part of the
protocol:

.. list-table::
   :header-rows: 1

   * - run
     - covers
     - leaves out
   * - ``model-messages``
     - operations, commit, rollback, drain and release between separate
       parties, with the L1 as a state of its own, one trap standing in for
       every cause, and a clk_core reset alone
     - byte masks, BUFFER_FULL as a cause of its own, slot reuse (the buffer
       is kept as a queue), more than 3 operations and more than one trap
   * - ``model-pipeline-same-set``
     - M1 to M5 with every table, SET_FULL, takeover, covering, forwarding
       and PARTIAL, the in-flight ways, the region boundary, the drain and the
       release, with unprotected stores
     - the false match, ALIAS of a store, BUFFER_FULL, slot reuse and a
       fourth operation
   * - ``model-pipeline-same-tag``
     - as the same-set run, and the false match of one partial tag
     - ALIAS of a store, BUFFER_FULL, slot reuse and a fourth operation
   * - ``model-pipeline-same-set-protected``
     - as the same-set run, with protected stores and ALIAS
     - the false match, unprotected stores, BUFFER_FULL, slot reuse and a
       fourth operation
   * - ``model-pipeline-same-tag-protected``
     - as the same-tag run, with protected stores and ALIAS
     - unprotected stores, BUFFER_FULL, slot reuse and a fourth operation
   * - ``model-pipeline-two-slots``
     - BUFFER_FULL, a store that takes a released slot, also in the first
       cycle that allows it, the age order across the slot wrap, both kinds
       of store in one run, and two operations on each side of a commit
     - a second address (other tags and sets, the false match, SET_FULL
       against another address), a fourth store (a store after a BUFFER_FULL
       trap, a second wrap) and buffers of more than 2 slots

No run checks the following:

* more than 4 memory operations or more than 3 stores in a run,
* protected and unprotected stores in one run with two addresses,
* unprotected loads, and masks without byte 0 (masks are 0x01 and 0x03, so
  two masks of one address always overlap),
* the layout with the two addresses in different sets,
* commits of a region without memory operations in the pipeline model (the
  message model has them),
* the QUIESCE trap, configuration changes and the APB side,
* commit and rollback presented in one cycle,
* byte alignment of ``fwd_data`` and ``fwd_mask``,
* the register file.

The release delay of five cycles was checked, and a delay of zero fails. Other
delays were not run. The check that a protected store traps after an
overlapping protected load of its region is skipped in a region that already
holds a trap.
