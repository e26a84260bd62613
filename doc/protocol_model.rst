Protocol models
===============

The store buffer and the alias table share one protocol: memory operations
log entries and buffered stores, a commit or rollback changes them for a whole
region, and the drain hands committed stores to the L1 and releases them a
fixed time later. Two Murphi models in ``model/`` check that protocol before
the RTL exists. You run them with ``make model``, which is not part of CI.

Running the models
------------------

``make model`` builds every model with rumur (Debian package ``rumur``),
compiles the generated checker with ``-O2 -mcx16``, runs it with 4 threads and
writes the sources, checkers and logs to ``build/model/``. The target fails
when a checker reports an error or runs past 300 s. ``make model-fault``
builds both models with the entry released at the handshake instead of five
cycles later, and fails unless both report wrong load bytes.

.. list-table::
   :header-rows: 1

   * - target
     - model
     - states
     - time
   * - ``model-messages``
     - ``messages.m``
     - 2,031,204
     - 239 s
   * - ``model-pipeline-same-set``
     - ``pipeline.m``, both addresses in one set
     - 5,604,395
     - 225 s
   * - ``model-pipeline-same-tag``
     - ``pipeline.m``, both addresses in one set with one partial tag
     - 6,977,623
     - 270 s

The times are wall-clock times on the build machine with 4 threads.

Message model
-------------

``messages.m`` treats the front end, address generation, the block and the L1
as separate parties that exchange one message per port and cycle. Each party
asserts what it expects, so a message that its state does not allow is an
error:

* Address generation expects ``fwd_valid`` exactly five cycles after each load
  that was not cancelled, with the bytes of the youngest earlier store of the
  region, or of the L1 when no buffered store holds them.
* The front end expects ``fe_trap`` only while ``fe_ready`` is high and only for
  an operation of its current region.
* The L1 expects ``drain_valid`` only while ``fe_ready`` is high, offering the
  oldest committed store that it has not yet taken, and held with the same
  address and data until ``drain_ready`` is high.

The block is described at the level of the interface: a store is visible to
loads presented up to two cycles after its handshake (three cycles is
allowed) and is released at the end of the fifth cycle after it. The L1 is
its own state, with the write of a handshake in cycle h visible to loads
presented in h+3 or later. A clk_core reset alone empties the buffer, cancels
operations in flight and lowers ``fe_ready`` until the configuration returns.

The model has 4 slots, 2 addresses, 1-bit data and whole-doubleword masks.
Every operation can trap, standing in for every trap cause, and at most 4
memory operations and one clk_core reset occur in a run.

Pipeline model
--------------

``pipeline.m`` follows M1 to M5 cycle by cycle. It holds every table that the
pipeline reads and writes:

.. list-table::
   :header-rows: 1

   * - state
     - contents
   * - way flops
     - valid, committed and kind of each way
   * - way macro word
     - partial tag, byte mask and slot, read at the end of M1
   * - store slots
     - address, mask, data, set and way of each slot, and its owner bit
   * - pointers
     - head (oldest slot not yet released), drain read pointer, commit pointer,
       tail
   * - pipeline
     - the operation in each of M1 to M5 with its hit vectors, the head and
       tail sampled in M2, its M3 decision and its forwarding result
   * - drain
     - three-entry output buffer with its read in flight, and the release
       delay line of five cycles
   * - L1
     - its contents and the writes not yet visible

The M2 hit vectors take the macro words of the set and the valid, committed
and kind flops as they are in M2, mask out the ways written by the operations
in M3 and M4, and compare those two operations as in-flight ways. M3 decides
traps, takes over or picks a free way, writes the entry and the slot, and
reads the forwarding slot. The drain reads the head slot into the output
buffer when no forwarding load in M3 uses the read port, and releases the
entry five cycles after the handshake.

The model has 2 sets, 2 ways, 4 slots, 2 addresses and 2-byte masks. The
addresses are placed in one set with different tags, or in one set with one
partial tag, so that the false match is reached. Loads are protected, stores
are not, and a region holds at most 3 operations of which at most 2 are
stores. A run presents at most 4 memory operations.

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
     - a logged operation never overwrites a valid way, and a takeover finds
       the entry that M2 saw
     - pipeline
   * - data
     - every load of a committed region received the youngest earlier store's
       bytes, or the L1's when no buffered store held them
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
     - no trap of an old region reaches the new one
     - both
   * - deadlock
     - every committed store eventually drains, and ``fe_ready`` eventually
       rises
     - messages
   * - deadlock
     - with ``drain_ready`` high, the drain never waits more than two cycles
       without a transfer, apart from cycles whose read a forwarding load took
     - pipeline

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

Release at the handshake
~~~~~~~~~~~~~~~~~~~~~~~~

``make model-fault`` releases the entry at the end of the handshake cycle,
the case of finding R2 in the design review. Both models fail the data check. In the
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
specification states them.

#. The age base that M2 samples is the oldest slot not yet released, not the
   drain read pointer, because a store in the output buffer or waiting for its
   release must still forward.
#. An in-flight way counts only when its operation logs an entry. An
   operation that traps, or a protected load covered by a logged load, is not
   compared. The way masked for it is the way it writes, including a way that
   it takes over.
#. An in-flight way in M4 is ignored when the operation in M3 writes the same
   way of the same set.
#. A store that traps SET_FULL or ALIAS has taken its slot in M1, before the
   decision. It keeps that slot until the rollback that the trap forces, and
   writes neither data, entry nor owner bit. Only a BUFFER_FULL store takes no
   slot.
#. The front end presents a rollback after every trap, and never commits a
   region with a trap.
#. ``fe_rollback`` also cancels, in its own cycle, the forwarding result that
   would appear in the next cycle, because the load presented four cycles
   before the rollback must get no ``fwd_valid``.
#. A commit applied in cycle c+1 sets the commit pointer to the tail before
   the slot allocation of that cycle, which belongs to the next region.
#. When a FALSE_MATCH of one load and another cause of the next operation
   would reach ``fe_trap`` in the same cycle, the older operation's trap is
   reported.
#. A slot stays readable for one cycle after its release, because a load
   presented in h+3 reads the slot at the end of h+6. The slot may be
   allocated again in h+6, and its new data is written no earlier than h+8.
#. The drain issues a read when the output buffer entries plus the read in
   flight are fewer than three. With ``drain_ready`` high this gives one
   transfer per cycle.
#. A forwarding load takes the buffer read port, so loads that forward in
   every cycle hold the drain back for as long as they continue. Committed
   stores drain in the cycles without a forwarding load, which include at
   least the five quiet cycles before each commit.
#. A clk_core reset withdraws a drain offer that the L1 has not yet taken. A
   transfer in the cycle in which the reset takes effect is complete.
#. A load's L1 bytes are those the L1 shows to a load presented in the same
   cycle. The L1 shows a drained store to loads presented three or more cycles
   after the handshake.
#. When a store covers several uncommitted store entries of its tag, it takes
   over any one of them. The model takes the first.

What the models leave out
-------------------------

The runs were cut down to finish within 300 s. The following is not checked:

* more than 4 memory operations in a run, so a fifth store and BUFFER_FULL
  are never reached in the pipeline model,
* protected stores and the ALIAS trap in the pipeline model (the message model
  traps any operation),
* unprotected loads, and masks without byte 0 (masks are 0x01 and 0x03, so
  two masks of one address always overlap),
* byte masks in the message model, which writes whole doublewords,
* the layout with the two addresses in different sets,
* the QUIESCE trap, configuration changes and the APB side,
* commit and rollback presented in one cycle,
* byte alignment of ``fwd_data`` and ``fwd_mask``,
* the register file.

The release delay of five cycles was checked, and a delay of zero fails. Other
delays were not run.
