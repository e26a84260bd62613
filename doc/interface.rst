===========================================
Checkpoint and alias unit: port interface
===========================================

The checkpoint and alias unit (``checkpoint_alias``) holds the speculative
state of one VLIW core that runs translated guest code in regions. It contains
the working registers with their shadow copies, the alias table that checks
reordered loads and stores, and the gated store buffer that holds a region's
stores until the region commits. A region ends in a commit, which keeps its
results, or in a rollback, which restores the last committed state and
discards its stores. The region model follows the article "Transmeta Breaks
x86 Low-Power Barrier", sections "x86-Flavored VLIW" and "Decoding x86
Binaries in Software".

This document states what you can see at the ports and registers. It is the
contract for the RTL, the reference model and the testbench, and everything
here can be checked from the pins. The chip places four copies of the block.

Conventions
===========

A request *presented in cycle t* is on the input pins during clk_core cycle
t and is sampled at the rising edge that ends cycle t. An output *in cycle
t+k* is the value driven during cycle t+k by a flop that changed at the edge
that began that cycle. Every output leaves from a flop, and every input is
captured in a flop near its pin.

Vectors are packed. Lane i of a group of lanes of width W occupies bits
[W*i+W-1 : W*i] (``ex_rd_addr`` lane 2 is bits [17:12]). Byte i of a
doubleword is bits [8i+7 : 8i], and bit i of a byte mask selects byte i.

The parameter ``NUM_REGS`` sets the number of registers. It may be set from
40 to 56, and the block is built with 56 (see the specification, section
Size).

Ports
=====

Clocks and resets
~~~~~~~~~~~~~~~~~

==============  ===  =====  =========  ==========  ==========================================
Port            Dir  Width  Clock      Edge        Meaning
==============  ===  =====  =========  ==========  ==========================================
``clk_core``    in   1                 rising      core clock, 1.111 ns
``core_rst_n``  in   1      none       level, low  clk_core domain reset, asynchronous at the pin
``pclk``        in   1                 rising      APB clock, 10 ns, asynchronous to clk_core
``presetn``     in   1      none       level, low  pclk domain reset, asynchronous at the pin
==============  ===  =====  =========  ==========  ==========================================

Each reset is synchronized inside the block by two flops of its own clock and
then acts as a synchronous reset.

Execution lanes
~~~~~~~~~~~~~~~

================  ===  =====  ========  ======  ================================================
Port              Dir  Width  Clock     Edge    Meaning
================  ===  =====  ========  ======  ================================================
``ex_rd_valid``   in   4      clk_core  rising  read request, one bit per read port
``ex_rd_addr``    in   24     clk_core  rising  register number, 6 bits per read port
``ex_rd_data``    out  256    clk_core  rising  read result, 64 bits per read port
``ex_wr_valid``   in   2      clk_core  rising  write request, one bit per write port
``ex_wr_addr``    in   12     clk_core  rising  register number, 6 bits per write port
``ex_wr_data``    in   128    clk_core  rising  write data, 64 bits per write port
================  ===  =====  ========  ======  ================================================

Memory operations and forwarded data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  ===  ======  ========  ======  ================================================
Port              Dir  Width   Clock     Edge    Meaning
================  ===  ======  ========  ======  ================================================
``mem_valid``     in   1       clk_core  rising  a memory operation is presented
``mem_store``     in   1       clk_core  rising  1 for a store, 0 for a load
``mem_protect``   in   1       clk_core  rising  the operation was reordered and takes part in alias checking
``mem_addr``      in   [47:3]  clk_core  rising  doubleword address
``mem_mask``      in   8       clk_core  rising  bytes accessed, never 0 with ``mem_valid``
``mem_wdata``     in   64      clk_core  rising  store data, meaningful in the bytes that ``mem_mask`` selects
``mem_region``    in   1       clk_core  rising  parity of the operation's region, see Region rules
``fwd_valid``     out  1       clk_core  rising  the result of a load is present
``fwd_hit``       out  1       clk_core  rising  at least one byte is forwarded
``fwd_mask``      out  8       clk_core  rising  forwarded bytes, shifted to byte 0 like the data
``fwd_data``      out  64      clk_core  rising  forwarded bytes, aligned to byte 0
================  ===  ======  ========  ======  ================================================

An access that crosses a doubleword is split before it reaches the block.

Drain to the L1 data cache
~~~~~~~~~~~~~~~~~~~~~~~~~~

================  ===  ======  ========  ======  ================================================
Port              Dir  Width   Clock     Edge    Meaning
================  ===  ======  ========  ======  ================================================
``drain_valid``   out  1       clk_core  rising  a committed store is offered
``drain_addr``    out  [47:3]  clk_core  rising  its doubleword address
``drain_mask``    out  8       clk_core  rising  its byte mask
``drain_data``    out  64      clk_core  rising  its data in the bytes that ``drain_mask`` selects, in the byte lanes as written, other bytes free
``drain_ready``   in   1       clk_core  rising  the L1 accepts the offered store
================  ===  ======  ========  ======  ================================================

Front end
~~~~~~~~~

==================  ===  =====  ========  ======  ================================================
Port                Dir  Width  Clock     Edge    Meaning
==================  ===  =====  ========  ======  ================================================
``fe_commit``       in   1      clk_core  rising  commit the region
``fe_rollback``     in   1      clk_core  rising  roll the region back
``fe_ready``        out  1      clk_core  rising  the block accepts requests on every clk_core port
``fe_trap``         out  1      clk_core  rising  one-cycle pulse reporting a trap
``fe_trap_cause``   out  3      clk_core  rising  cause of the trap, 0 when ``fe_trap`` is 0
==================  ===  =====  ========  ======  ================================================

APB
~~~

================  ===  =====  =====  ======  ================================================
Port              Dir  Width  Clock  Edge    Meaning
================  ===  =====  =====  ======  ================================================
``apb_psel``      in   1      pclk   rising  slave select
``apb_penable``   in   1      pclk   rising  access phase
``apb_pwrite``    in   1      pclk   rising  1 for a write
``apb_paddr``     in   12     pclk   rising  byte address
``apb_pwdata``    in   32     pclk   rising  write data
``apb_prdata``    out  32     pclk   rising  read data, 0 outside a read access phase
``apb_pready``    out  1      pclk   rising  transfer completes, 0 while the pclk side is in reset
``apb_pslverr``   out  1      pclk   rising  error response, 0 outside an access phase
================  ===  =====  =====  ======  ================================================

Test
~~~~

=============  ===  =====  ==========================  ======  ==================================================
Port           Dir  Width  Clock                       Edge    Meaning
=============  ===  =====  ==========================  ======  ==================================================
``scan_en``    in   1      none                        level   1 selects shift in every scan flop and enables every clock gate
``test_mode``  in   1      none                        level   1 makes each reset follow its pin directly
``scan_in``    in   16     clk_core, pclk for bit 15   rising  chain inputs
``scan_out``   out  16     clk_core, pclk for bit 15   rising  chain outputs
=============  ===  =====  ==========================  ======  ==================================================

In functional operation you must hold ``scan_en`` and ``test_mode`` at 0.
The RTL ties ``scan_out`` to 0. The chains are stitched in the layout flow,
so in a netlist ``scan_out`` carries the last flop of each chain and its
value in functional operation means nothing. A testbench must not check it
there.

Ready and reset
===============

``fe_ready`` is the single ready of the clk_core ports. It is 0 during a
clk_core reset and afterwards until the core has applied its first
configuration from the APB side, and then stays 1 until the next clk_core
reset. It rises at most 64 clk_core cycles after ``core_rst_n`` is released.
If ``presetn`` is low at any time from 50 ns before that release until
``fe_ready`` rises, the 64 cycles count from 50 ns after ``presetn`` last
rises, and pclk must run. If ``presetn`` falls less than 40 ns before
``core_rst_n`` is released, or after that and before ``fe_ready`` rises, the
core may start with the values that ``CTRL`` and ``SEED`` held at any time in
the 70 ns before ``presetn`` fell, and the reset values then follow as
described for a pclk reset. At power-up, release ``core_rst_n`` no earlier than
40 ns after ``presetn`` has fallen with pclk running, so that the APB side's
reset has reached the core. Otherwise the first configuration that the core
applies is undefined.

While ``fe_ready`` is 0 the block ignores ``ex_rd_valid``, ``ex_wr_valid``,
``mem_valid``, ``fe_commit``, ``fe_rollback`` and ``drain_ready``, so no
transfer takes place, and it drives every other clk_core output to 0. A request
presented in a cycle in which ``fe_ready`` is 1 is accepted, including the
first such cycle after a reset.

You must hold each reset low for at least 4 cycles of its running clock.
Because a reset acts only after its synchronizer, ``fe_ready`` falls at most
3 clk_core cycles after ``core_rst_n`` falls, and ``apb_pready`` falls at
most 3 pclk cycles after ``presetn`` falls. A request presented between the
fall of the reset pin and the fall of the ready may be served or lost. An
offered drain store is withdrawn by a clk_core reset without a handshake.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 18 41 41

   * - Event
     - clk_core side
     - APB side
   * - clk_core reset
     - Every working and shadow register becomes 0. The alias table and the
       store buffer are emptied, so buffered stores are lost whether they
       were committed or not. Operations in flight are cancelled. The core
       then asks the APB side for the configuration again.
     - ``CTRL`` and ``SEED`` keep their values and are sent again.
       ``STATUS.CFG_PENDING`` reads 1 until the core has applied them.
       Every register can be read and written during the reset. The trap
       record is emptied, as described under Trap record.
   * - pclk reset
     - ``fe_ready`` stays 1 and traffic goes on. The reset values of
       ``CTRL`` and ``SEED`` arrive as an ordinary configuration change
       written in the cycle in which ``apb_pready`` rises, and apply as
       described under Configuration. A change that has not reached the
       core when ``presetn`` falls may be dropped, and until the reset
       values apply the core keeps the configuration that it has.
     - Every register returns to its reset value, and a held trap record is
       dropped. ``apb_pready`` is 0 until the reset has left its
       synchronizer, at most 3 pclk cycles after ``presetn`` rises.

A transfer whose setup phase starts in a cycle in which ``apb_pready`` is
already 1 after a pclk reset completes normally, including the first one.
You must start no transfer before that. If you do, its read returns 0 or
the register's value after the reset, whether its write takes effect is
free, and no register changes while the reset is active.

Register file
=============

A read presented in cycle t (``ex_rd_valid[i]`` = 1) returns
``ex_rd_data[i]`` in cycle t+2. If ``ex_rd_valid[i]`` is 0 in cycle t,
``ex_rd_data[i]`` keeps in cycle t+2 its value of cycle t+1. A write
presented in cycle t lands in the register at the end of cycle t+1.

Outside a rollback, a read returns every write presented in its own cycle
or earlier, and no later write. A register number at or above ``NUM_REGS`` reads 0 and a write
to it does nothing. Every register is 0 after a clk_core reset.

A commit presented in cycle c copies every working register to its shadow.
The copy holds every write presented in cycle c-1 or earlier and no later
one, so a write presented in the commit cycle belongs to the next region. A
rollback presented in cycle r loads every working register from its shadow
at the end of cycle r+1 and discards the write presented in cycle r.

.. list-table:: Register traffic that meets on one register
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Read and write presented in one cycle
     - The read returns the new value.
   * - Write in cycle t, read in t+1 or t+2
     - The read returns the new value.
   * - Read in cycle t, write in t+1 or t+2
     - The read returns the old value.
   * - Both write ports in one cycle
     - Port 1's data is written. A read in that cycle or later returns it.
   * - Read in the rollback cycle r
     - Returns the values before the rollback, with the writes presented up
       to r-1 and without the discarded write of cycle r.
   * - Read in r+1 or later
     - Returns the restored values with the writes presented from r+1 on.
   * - Commit in c, rollback in c+1 or later
     - The rollback restores the state committed in c.
   * - Rollback in r, commit in r+1
     - The shadows keep the restored values.
   * - Commit and rollback in one cycle
     - The rollback wins, and the commit is ignored in the register file
       and on the memory side.

Memory operations
=================

One memory operation can be presented per cycle. Every load and store reads
its set of the alias table and compares all eight ways. Every store is
logged as a store entry and takes a store-buffer slot, because loads find
buffered stores through the table. A protected load is logged as a load
entry, unless a logged load entry with the same tag in the same set covers
its mask. A protected store is checked against the logged load entries.
Unprotected stores are not checked, and unprotected loads are not logged.
While ``CTRL.ALIAS_EN`` is 0, every operation is treated as unprotected. A
protected load served while ``ALIAS_EN`` is 0 therefore leaves no entry, and
a store of the same region served after a change to 1 is not checked
against it.

A store whose mask covers the mask of an uncommitted store entry with the
same tag in the same set takes that entry over instead of taking a new way.
The older store keeps its slot and still drains. Repeated stores of one
doubleword that each cover the earlier ones therefore never fill a set,
while stores of different bytes of one doubleword take one way each.

Set and tag
~~~~~~~~~~~

The set is a 5-bit hash of the doubleword address under ``SEED``. The
address is cut into nine groups of 5 bits, g\ :sub:`k` =
``mem_addr[3+5k+4 : 3+5k]`` for k = 0 to 8. Each group is rotated left
within its 5 bits by r\ :sub:`k` = ``SEED[5+3k+2 : 5+3k]`` mod 5, and

  set = ``SEED[4:0]`` XOR rotl(g\ :sub:`0`, r\ :sub:`0`) XOR ... XOR
  rotl(g\ :sub:`8`, r\ :sub:`8`)

The tag is ``mem_addr[31:3]``. Two entries *match* when their sets and tags
are equal and their masks share a byte. Different addresses with equal set
and tag match falsely. ALIAS, PARTIAL, takeover and covering are decided on
matches, so a false match can raise them. Only the forwarded data is checked
on the full address.

Load result
~~~~~~~~~~~

A load presented in cycle t gets ``fwd_valid`` = 1 in cycle t+5, whatever
its trap. Stores get no ``fwd_valid``. Outside cycles with ``fwd_valid`` the
outputs ``fwd_hit``, ``fwd_mask`` and ``fwd_data`` are 0.

Let Y be the youngest buffered store, in the order in which the stores were
presented, whose entry matches the load. Let o be the index of the lowest set
bit of the load's ``mem_mask``.

* If Y exists and its full address equals the load's, ``fwd_hit`` = 1,
  ``fwd_mask`` = (Y mask AND load mask) >> o, and byte i of ``fwd_data`` is
  byte i+o of Y's data where ``fwd_mask[i]`` is 1 and 0 elsewhere.
* If no Y exists, or Y's full address differs, ``fwd_hit``, ``fwd_mask``
  and ``fwd_data`` are 0.

The load unit takes the bytes that ``fwd_mask`` leaves out from the L1.

A store is buffered from the cycle in which it is presented until it is
released after its drain, or until a rollback discards it. A store that
trapped with any cause is never buffered.

.. list-table:: Memory operations that meet on one doubleword
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Store in cycle t, load in t+d (d of 1 to 4, or later)
     - The load sees the store. If it is Y, the load forwards from it.
   * - Load in cycle t, store in t+d
     - The load does not see the store.
   * - Protected load in t, protected store in t+d, same region, masks
       overlap
     - The store traps ALIAS and is not buffered.
   * - Protected store in t, protected load in t+d
     - The load forwards from the store and is logged. Nothing traps.
   * - Two stores, then a load that overlaps both
     - The younger store supplies its bytes. The load traps PARTIAL if the
       older store overlaps a load byte that the younger one does not cover.
   * - Drain of an older store while a load is looked up
     - Y is chosen by the order of presentation, whatever the drain does.
   * - Load that matches a store whose slot drains
     - See Release below.
   * - Store into a slot or way that a released store used
     - Later loads see only the new store.

Traps
=====

A trap is decided for one operation and reported on ``fe_trap`` with its
cause on ``fe_trap_cause``. For an operation presented in cycle t, the trap
appears in cycle t+4, except FALSE_MATCH, which appears in t+5.

.. list-table:: Trap causes
   :header-rows: 1
   :widths: 16 8 60 16

   * - Cause
     - Code
     - Condition
     - ``fe_trap``
   * - ALIAS
     - 1
     - A protected store matches a logged load entry while
       ``CTRL.ALIAS_EN`` is 1.
     - t+4
   * - PARTIAL
     - 2
     - A load: some buffered store other than Y matches a load byte that
       Y does not cover.
     - t+4
   * - SET_FULL
     - 3
     - An operation must be logged, it takes over no entry, and no way of
       its set is free.
     - t+4
   * - BUFFER_FULL
     - 4
     - A store finds all 256 slots in use.
     - t+4
   * - QUIESCE
     - 5
     - A configuration change waits, see Configuration.
     - t+4
   * - FALSE_MATCH
     - 6
     - A load has a Y whose full address differs from the load's.
     - t+5

Code 0 means no trap and code 7 is not used. When several causes hold for
one operation, the first of QUIESCE, BUFFER_FULL, SET_FULL, ALIAS and
PARTIAL is taken. FALSE_MATCH is raised only for a load with none of these.

An operation that traps with QUIESCE, BUFFER_FULL, SET_FULL or ALIAS is not
logged and a store with one of them takes no slot. A load that traps with
PARTIAL or FALSE_MATCH is logged as usual. A load always gets its result as
stated under Load result, whatever its trap.

Only the first trap after a commit, a rollback or the rise of ``fe_ready``
is reported. Later traps are suppressed until the next commit or rollback,
but their operations still behave as above. A commit or rollback presented
in cycle x arms the report for traps that would appear in x+1 or later. If a
FALSE_MATCH of one load and a trap of the next operation fall in one cycle,
the FALSE_MATCH of the older load is the one reported.

The block does not stop a region after a trap, and you must roll the
region back. A region in which a trap was reported is never committed,
because the traps that follow the first one are suppressed and may belong
to the other region. When the reported trap is of a next-region operation,
you can commit the open region first and then roll back, or roll back at
once, which discards both regions.

Region rules
============

Regions are numbered in program order, and ``mem_region`` carries the
parity of the region of each operation. The *open* region is the oldest
region that has not been committed. After a clk_core reset the open region
has parity 0. A commit closes the open region, and the region after it
becomes the open one. A rollback discards the open region and the region
after it, and the open region keeps its parity, because the front end runs
it again from its start.

The operations of the region after the open one (the *next* region) may be
presented before the open region commits, from the cycle after the open
region's last operation. The block then holds two uncommitted regions, and a
region end costs no memory cycle. The parity cannot tell a third region from
the open one, so the region after the next one starts in the open region's
commit cycle at the earliest. A region with m memory operations, m below 5,
therefore leaves 5 - m idle memory cycles before the region after it can
start, and regions of 5 or more memory operations follow each other with no
idle cycle.

The region's register writes do not move with its memory operations. A
register write presented before the commit cycle belongs to the open region,
as Register file states, so the next region's writes are presented in the
commit cycle or later. In a pipeline whose register write stage lies 6 or
more cycles after address generation, as the commit does, this holds by
itself, and no register cycle is lost.

A commit presented in cycle c makes every buffered store of the open region
committed, so it can drain, clears the open region's load entries and marks
its store entries committed. Entries and stores of the next region are left
as they are, and belong to the open region from then on. A committed store
keeps its entry until its release, so loads of later regions still forward
from it. A rollback presented in cycle r clears every uncommitted entry of
both regions, frees the slots of uncommitted stores and cancels operations
still in the pipeline. Committed stores are kept and go on draining. An
operation presented in the rollback cycle belongs to the rolled-back
regions.

An operation of the next region sees the buffered stores of the open region
like any older store, so it forwards from them and can trap PARTIAL or
FALSE_MATCH on them. It is not checked against the load entries of the open
region, it is not covered by them, and a store of the next region never
takes over a store entry of the open region. Those loads come earlier in
program order, and their entries go at the open region's commit. For
SET_FULL, an operation of the next region presented in the five cycles
before a commit may or may not count the open region's load entries that
the commit clears.

.. list-table:: Operations of the open and the next region on one doubleword
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Protected load of the open region, protected store of the next
       region, masks overlap
     - No ALIAS. The store is buffered.
   * - Protected load of the open region, protected load of the next region
       whose mask it covers
     - The later load is logged as a load entry of the next region.
   * - Store of the open region, covering store of the next region
     - The later store takes a new way, and both stores keep their entries.
   * - Store of the open region, load of the next region
     - The load forwards from the store as from any older store.

.. list-table:: Operations in flight at a rollback presented in cycle r
   :header-rows: 1
   :widths: 30 70

   * - Operation presented in
     - Outcome
   * - r-5 or earlier
     - Completes. The result of an operation of r-5 is on the outputs in
       cycle r, together with its FALSE_MATCH if it is reported.
   * - r-4
     - Cancelled. Its trap, if reported, is already on ``fe_trap`` in cycle
       r and stands, and it goes to the trap record like any reported
       trap. It gets no ``fwd_valid``.
   * - r-3 to r
     - Cancelled. No ``fwd_valid``, no trap, no entry and no slot.
   * - r+1 or later
     - Belongs to the new region. It sees committed stores only.

No trap of an operation presented in cycle r or earlier appears in r+1 or
later.

Front end obligations
~~~~~~~~~~~~~~~~~~~~~

The front end and the address generation must keep these rules. The RTL
checks them with assertions in simulation and reports a violation as an
error. The outcome of a violation is not specified.

* A commit presented in cycle c requires that no operation of the open
  region was presented in cycles c-5 to c-1. An operation in those cycles is
  allowed only if a rollback was presented after it and before c. The last
  operation of the open region is thus presented in c-6 or earlier, after
  its traps have been reported.
* Once an operation of the next region has been presented, no operation of
  the open region follows it before the next commit or rollback.
  An operation presented in a commit cycle belongs to a region after the
  committed one, so one that carries the committed region's parity starts
  the region after the next.
* A commit never closes a region in which a trap was reported since the
  last rollback.
* ``mem_mask`` is never 0 while ``mem_valid`` is 1.

Drain
=====

Committed stores leave in the order in which they were presented, one per
transfer. A transfer takes place in a cycle h with ``drain_valid`` = 1 and
``drain_ready`` = 1. While ``drain_valid`` is 1 and ``drain_ready`` is 0,
``drain_addr``, ``drain_mask`` and ``drain_data`` are stable. While
``drain_valid`` is 0 they are 0. Every buffered store of a committed region
drains exactly once, including stores whose entries were taken over. A
rollback does not affect the drain.

After a commit presented in cycle c, the first store that it made
committed is offered in cycle c+2 at the earliest. If no older committed
store waits and no forwarding load takes the buffer read in cycles c to c+3,
it is offered in cycle c+4 at the latest.

With ``drain_ready`` at 1 and committed stores waiting, a store is
transferred in every cycle, the first cycle after a stall included. A load
that matches a buffered store (with ``fwd_hit`` = 1 or a FALSE_MATCH) takes
the buffer read of its cycle, and the drain then skips that read. A burst of
drains therefore loses at most one transfer for each such load, and never
changes the order.

Release
~~~~~~~

A store transferred in cycle h is released at the end of cycle h+5. Its
entry is cleared if it still owns the entry, and its slot is freed.

.. list-table:: Visibility of a store transferred in cycle h
   :header-rows: 1
   :widths: 40 60

   * - Operation presented in
     - Outcome
   * - h+2 or earlier
     - Sees the store's entry, for forwarding, PARTIAL and SET_FULL.
   * - h+3
     - Either sees it or not. The order is free.
   * - h+4 or later
     - Does not see it.
   * - a store, h+2 or earlier
     - Counts the slot as in use for BUFFER_FULL.
   * - a store, h+3 or later
     - Counts the slot as free. It writes the slot at the end of its cycle
       t+3, after the last load that can still forward from the old store
       has read it.

The release delay assumes that the L1 returns the drained bytes to every
load presented in cycle h+3 or later. For a load presented in h+3 both
sources then give the same bytes. An L1 that is slower must not be used with
this block.

Configuration
=============

``CTRL`` and ``SEED`` reach the core through a handshake. A write to either
sets ``STATUS.CFG_PENDING``, and a further write while the change is pending
replaces the values to be sent. The core applies the configuration at once
when the table holds no valid entry and no operation is in flight, which is
always the case after a clk_core reset. In an idle block a write applies
within 70 ns after its access phase, and a read of ``STATUS`` whose setup
phase starts 120 ns or more after that access phase returns
``CFG_PENDING`` = 0.

Otherwise the change waits for the next commit or rollback. Every memory
operation presented in that cycle or later traps QUIESCE until every buffered
store has been released and the table is empty. The configuration then
applies, and operations are served under it. If the table's last entry is
cleared at the end of cycle e, by a release or by a commit or rollback
acting in e, operations presented up to e trap QUIESCE, those presented in
e+1 to e+4 either trap QUIESCE or are served under the new configuration,
and those presented in e+5 or later are served under it. If the table is
already empty at that commit or rollback, e is its cycle. Once an operation
has been served under the new configuration, every later one is served
under it too. An operation that traps QUIESCE is not logged, takes no
slot and does not count as in flight, so the change also applies under
traffic of protected loads alone, with no store buffered. Operations of the
next region that were presented before that commit are served as usual and
keep their entries until their region commits or is rolled back. Register
traffic is not affected, and the change cannot wait forever while stores
drain. With ``drain_ready`` held at 0 it waits. After a change that waited,
a read whose setup phase starts 120 ns or more after the write's access
phase and 30 ns or more after the configuration applied returns
``CFG_PENDING`` = 0.

Operations presented within 70 ns after a write either find the change
applied or are served under the old configuration, in which case the change
waits as above. The order is free.

APB registers
=============

The slave has no wait states. ``apb_pready`` is 1 in every cycle outside
reset, and ``apb_prdata`` and ``apb_pslverr`` are valid in the access phase.
Registers are 32 bits wide at word-aligned offsets. A read of a write-only
register returns 0, and a write to a read-only register is ignored, both
with ``apb_pslverr`` = 0. Any other offset, unaligned ones included, gives
``apb_pslverr`` = 1, reads 0 and ignores writes. Unlisted bits read 0.

========  ================  ======  =====================================================  =========
Offset    Register          Access  Fields                                                 Reset
========  ================  ======  =====================================================  =========
0x000     ``CTRL``          RW      [0] ``ALIAS_EN``, alias checking on                    0x1
0x004     ``SEED``          RW      [31:0] ``SEED``, set hash seed                         0x0
0x008     ``STATUS``        RO      [0] ``CFG_PENDING``, [1] ``TRAP_VALID``,               see below
                                    [2] ``OVERRUN``, [3] ``CORE_READY``
0x00C     ``TRAP_CAUSE``    RO      [2:0] cause of the held trap                           0x0
0x010     ``TRAP_ADDR_LO``  RO      [31:0] byte address bits [31:0], bits [2:0] read 0     0x0
0x014     ``TRAP_ADDR_HI``  RO      [15:0] byte address bits [47:32]                       0x0
0x018     ``TRAP_CLEAR``    WO      [0] write 1 to release the trap record                 none
========  ================  ======  =====================================================  =========

.. list-table:: STATUS fields
   :header-rows: 1
   :widths: 20 60 20

   * - Field
     - Meaning
     - Reset
   * - ``CFG_PENDING``
     - A configuration written, or restored by a reset, has not yet been
       applied by the core.
     - 1
   * - ``TRAP_VALID``
     - The trap record holds a trap.
     - 0
   * - ``OVERRUN``
     - A reported trap found the record full. Cleared with the record.
     - 0
   * - ``CORE_READY``
     - ``fe_ready`` through a two-flop synchronizer. It follows
       ``fe_ready`` within 3 pclk cycles and is not reset by ``presetn``.
     - follows ``fe_ready``

Trap record
~~~~~~~~~~~

Every reported trap is offered to the trap record with its cause and the
address of its operation. The record holds one trap and is frozen until you
release it by writing 1 to ``TRAP_CLEAR`` bit 0. A reported trap that finds
the record full is dropped and sets ``OVERRUN``. While ``TRAP_VALID`` is 0,
``TRAP_CAUSE`` and both address registers read 0.

A read whose setup phase starts 40 ns or more after the start of the
``fe_trap`` pulse shows the trap if the record took it. After a
``TRAP_CLEAR`` write, ``TRAP_VALID`` and ``OVERRUN`` read 0 until a new trap
is held. A trap reported more than 25 ns after the end of the access phase
of that write is held. One reported earlier may be held or dropped, and
whether it sets ``OVERRUN`` is free.

After a clk_core reset alone the record reads empty by the time
``CORE_READY`` reads 1 again, unless it has taken a trap reported after
``fe_ready`` rose, and a read before that may return the old record, whose
``OVERRUN`` may already read 0, or an empty one. A trap reported before
``CORE_READY`` reads 1 again may be held or lost.

After a pclk reset alone the record reads empty. A trap reported while
``presetn`` is low, or within 50 ns after it rises, may be held or lost, and
a ``fe_trap`` pulse that overlaps the fall of ``presetn`` counts as reported
while it is low.

Throughput
==========

The workload run of the testbench measures three figures from the ports.
Each is counted over one window of 128 consecutive clk_core cycles and
scaled to 1,000 cycles as count * 1000 / 128. In the window ``fe_ready`` is
1, and regions of 16 memory operations follow each other with no idle
cycle: each region is committed 6 cycles after its last operation, while
the next region's operations go on. No rollback is presented,
``drain_ready`` is held at 1, enough committed stores wait at its start to
drain in every cycle, and no load matches a buffered store.

================================  ======================================================================
Figure                            Count over the window
================================  ======================================================================
``bundles_per_kcycle``            cycles with any ``ex_rd_valid`` or ``ex_wr_valid`` bit set whose reads return the expected data two cycles later
``memops_per_kcycle``             cycles with ``mem_valid`` = 1 whose operation is a store, or a load that returns the expected result in its cycle t+5, and 0 for the window if ``fe_trap`` is 1 in any cycle from its first cycle plus 4 to its last cycle plus 5
``drains_per_kcycle``             cycles with ``drain_valid`` = 1 and ``drain_ready`` = 1
================================  ======================================================================

The run prints each figure as an integer on a line of its own, for example
``FIGURE bundles_per_kcycle 1000``. The specification requires at least
1,000 for each.

Scan and test
=============

With ``scan_en`` at 1, every flop shifts from ``scan_in[k]`` through chain
k to ``scan_out[k]``. There are 16 chains. Chain 15 holds the pclk flops and
the others hold the clk_core flops, and no chain mixes clocks. With
``test_mode`` at 1 each reset synchronizer passes its pin directly, so the
tester controls the resets, and the clock gates take ``scan_en`` on their
test enable.
