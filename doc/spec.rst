=============================================
Checkpoint and alias unit: specification
=============================================

The checkpoint and alias unit holds the speculative state of one in-order
VLIW core that runs guest code through a dynamic translator. Translated
regions run speculatively and end in a commit or a rollback, as the article
"Transmeta Breaks x86 Low-Power Barrier" describes in its sections
"x86-Flavored VLIW" and "Decoding x86 Binaries in Software". The unit keeps
the core's working registers and their shadow copies, an alias table that
catches reordered loads and stores that touch the same bytes, and a gated
store buffer that holds a region's stores until the region commits. The
application processor has four such cores, so the chip places four copies of
this block.

The block is one flat hardened level, ``checkpoint_alias``, on ASAP7 under
the approved cell list. It runs on clk_core at 900 MHz (1.111 ns, at SS,
0.63 V and 100 C) and has an APB slave on pclk at 100 MHz, asynchronous to
clk_core. It is planned at about 48,000 instances with 12 SRAM macros. A
1,100 MHz grade of the same RTL, outline and pins runs clk_core at 0.909 ns
with the same port budgets in picoseconds, so all of the shorter period
comes out of the block's own paths. What
you can see at its ports and registers, with every latency and every
outcome of colliding requests, is stated in the port interface document. This
document describes how the block meets that contract, and how it is laid
out, clocked, powered and verified.

Units
=====

Each unit is one SystemVerilog module in its own file. SRAMs, clock gates
and synchronizers are instantiated only through wrappers, so that the macro
models, the gate cell and the synchronizer flops can be exchanged in one
place.

.. list-table::
   :header-rows: 1
   :widths: 18 12 44 26

   * - Module
     - Instance
     - Function
     - Storage
   * - ``regfile``
     - ``u_regfile``
     - Working and shadow registers, four read and two write ports, bypass
       of both writes, commit copy and rollback restore
     - 2 x ``NUM_REGS`` x 64 flops, one clock gate per register and per
       copy
   * - ``alias_table``
     - ``u_alias``
     - Set hash, read and compare of eight ways, conflict and forwarding
       decision, logging
     - 8 x ``sram_32x46`` (``u_way``), with the valid, committed, kind and
       region bits of all 256 entries in flops
   * - ``store_buffer``
     - ``u_store``
     - Slot allocation, store write, forwarding read and byte alignment,
       drain
     - 4 x ``sram_128x64`` (``u_data_lo``, ``u_data_hi``, ``u_addr_lo``,
       ``u_addr_hi``), head, commit and tail pointers, first slot of the
       next region
   * - ``region_ctrl``
     - ``u_region``
     - Commit and rollback sequencing, trap arbitration, ``fe_ready``,
       configuration apply and the region-order assertion
     - flops
   * - ``apb_regs``
     - ``u_apb``
     - APB slave, enables, hash seed, trap record, every clock crossing
     - about 300 flops on pclk
   * - ``reset_sync``
     - ``u_core_reset``, ``u_apb_reset``
     - Reset synchronizer of each domain
     - two flops each

The wrappers are ``sram_32x46`` and ``sram_128x64`` around the kit's
``fakeregfile_32x46`` and ``fakeregfile_128x64`` (the macro cell is named
``u_macro`` in each), ``clock_gate`` around an LVT or RVT integrated clock
gate, ``macro_clock_gate`` around the x5 LVT gate that drives a macro clock
pin, and ``sync_cell`` with two flops and no reset. Slots 0 to 127 live in
the ``_lo`` macros and slots 128 to 255 in the ``_hi`` macros. The kit's
behavioural models of both macros cannot be used (one ORs its writes and does
not compile, the other is single-port while its views are 1R1W), so the
project has its own models with the pins of the LEF, writing under the bit
mask.

Register file
=============

A read takes three cycles inside the block. In the cycle in which it is
presented, the address is decoded into a one-hot select of ``NUM_REGS``
lines, which is captured at the edge. In the next cycle the select drives an
AND-OR tree over the working array, and the bypass replaces the array value
with the captured write of either port when its register matches, port 1
before port 0. In the third cycle an output flop drives ``ex_rd_data``.
Writes are captured at the pins, and the captured write is written into the
array at the end of the following cycle, which is why the bypass compares
against the captured writes.

Every register and every shadow has its own 64-bit clock gate. A commit sets
one registered enable in the cycle after it is presented, and that enable
opens the gates of all shadows, which then load the array in one cycle. A
rollback sets a registered select in the cycle after it is presented, which
switches the write multiplexer of every working register to its shadow and
opens every working gate. The select drives 64 x ``NUM_REGS`` multiplexers
(3,072 at 48 registers), so it is buffered as a balanced tree from the flop
in the notch corner. Both enables are qualified before they are registered,
so a rollback wins over a commit and nothing is taken while ``fe_ready`` is
0.

Memory pipeline
===============

One memory operation enters per cycle and passes six stages. Stage M0 is the
cycle in which it is presented, so the stage number counts cycles from
presentation.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - M0
     - The request is captured in flops at the south edge.
   * - M1
     - The doubleword address is hashed with the seed into a 5-bit set, and
       the read address of the eight way macros is driven. A way is read
       only if it holds a valid entry in some set or was written in the
       cycle before.
   * - M2
     - The eight ways and their valid bits give hit vectors (tag equal, masks
       overlap, kind). The operations in M3 and M4 are compared as two more
       ways, because their entries cannot be read from the macros yet, and
       the ways that they write are masked out of the macro hits, because
       the macro returned the old contents of those ways. The head is
       sampled as the base of the age order.
   * - M3
     - Conflict, coverage and overflow are decided. The youngest hit store
       is picked by its age from the sampled head. A store's entry is
       cleared at the edge that frees its slot, so every hit lies between
       the head and the tail, and the store in M3, which holds the slot at
       the tail, is the youngest. A free way is picked or an
       entry is taken over and written. A store that does not trap takes
       the slot at the tail, and its data, address and mask are written into
       it, so a trapped store leaves no hole. The slot address for
       forwarding is driven.
   * - M4
     - Data and address of the forwarding slot are read, the full address is
       compared, and the bytes are aligned to byte 0.
   * - M5
     - ``fwd_valid``, ``fwd_hit``, ``fwd_mask`` and ``fwd_data`` leave from
       their output flops.

An alias entry is 46 bits wide, exactly one word of a 32x46 macro: a 29-bit
partial tag, the 8-bit mask, the kind and the 8-bit slot. The valid,
committed, kind and region bits of all 256 entries are held in flops, so a
commit or a rollback changes them in one cycle without touching the macros.
The region bit is the parity of the operation's region (``mem_region``),
carried through M1 to M4 with the operation.
The word of an address macro holds the 45-bit address, the mask, the 5-bit
set, the 3-bit way and a logged flag (62 of its 64 bits), so that a drain
can find and clear the entry of its slot.

A store that covers an uncommitted store entry with the same tag takes that
entry over, and a protected load covered by a logged load of the same tag
logs nothing new. While ``CTRL.ALIAS_EN`` is 0 a protected load is treated
as unprotected and logs nothing, so it takes no way and cannot trap
SET_FULL, and the table can empty for a configuration change under such
loads. Without these rules, repeated stores of one doubleword fill
a set after eight, and a region of 128 stores to distinct addresses traps
about half the time. One owner bit per slot says whether the slot still holds
its entry, so that a drain clears only an entry that its slot owns.

The youngest matching store supplies the bytes that it covers. A load traps
as PARTIAL only when another buffered store matches a byte that the youngest
one leaves out, so a byte store followed by a doubleword load forwards one
byte and the load unit takes the rest from the L1.

Commit, rollback and drain
==========================

A region's commit can only be decided once the traps of its last memory
operation are known, six cycles after that operation. The next region's
operations do not wait for it. Each operation carries the parity of its
region, so the block holds up to two uncommitted regions: the open region,
which the next commit closes, and the region after it. The region control
keeps the open region's parity, which every commit flips and a rollback
leaves as it is.

A commit acts on the open region only. It clears the load entries and marks
the store entries committed whose region bit equals the open parity, and it
moves the commit pointer to the first slot of the next region, or to the
tail when the next region has no store yet. The store buffer records that
slot when the first store of the next region is written in M3, and forgets
it at every commit and rollback. A store of the next region presented two
cycles before the commit or later is written at or after the commit's edge,
so the tail at that edge is already its first slot. A committed store
keeps its entry until it drains, so later loads still forward from it. A
rollback sets the tail back to the commit pointer, clears every uncommitted
entry of both regions and cancels the operations still in the pipeline.

Between the regions, an operation of the next region treats the open
region's stores as older stores, for forwarding, PARTIAL and FALSE_MATCH. It
ignores the open region's load entries for ALIAS and for covering, and a
store takes over only a store entry of its own region. Without the region
bit, a covered load of the next region would lose its protection when the
open region's covering load entry is cleared at the commit, and a takeover
across the boundary would leave an open-region store without an entry if
the next region were rolled back. Slots are taken in program order, so the
age order and the drain are not affected.

The front end may commit only once no operation of the open region has been
presented in the last five cycles, and it presents no open-region operation
after a next-region operation. The RTL asserts both in simulation. Without
them, a commit would act on an operation whose trap is still unknown.

The drain reads the head slot from the data and address macros into a
three-entry output buffer, so ``drain_ready`` loads only flops. A buffer
read started in one cycle lands at the end of the next, so with two entries
the drain would stall in every third cycle. The drain skips its read in a
cycle in which a forwarding load reads the buffer. Each buffer entry carries
its store's set and way. A store's entry is cleared and its slot freed a fixed
number of cycles after the L1 has accepted it, long enough that a load
presented before the L1 can return the new bytes still finds the entry. The
number and the L1 visibility that it assumes are part of the interface.

Configuration and trap record
=============================

The seed and the enables cross to clk_core as held data qualified by a
four-phase handshake. The core applies them only when the table holds no
valid entry and no operation is in flight, because a changed hash would lose
the entries already logged. A waiting change makes every memory operation
from the next commit or rollback on trap as QUIESCE. Those operations are not
logged, take no slot and do not count as in flight, so the table empties as
the committed stores drain, and the change then applies even under steady
traffic of loads alone.

The trap record is frozen in clk_core until pclk acknowledges it, because
traps can follow each other by 6.7 ns while pclk needs 10 to 30 ns to sample
a request. An overrun bit counts a trap that found the record full.

Every crossing is a level that is held until the other side has answered.
A level request is held until the acknowledge is seen, and a new one starts
only after the acknowledge is seen low. The acknowledge flop of the
configuration follows the request without a reset, so a clk_core reset
leaves the handshake consistent. The pclk side restarts after its reset from
an idle handshake and waits for the core's acknowledge to fall before it
launches. A pclk reset sets the trap record's taken level, so the core drops
a record that the APB side had not yet shown, and the record reads empty
after the reset as the interface states.

After a clk_core reset the core must not become ready before pclk has seen
it not ready, since only then has pclk emptied the trap record, and it must
not take an answer given before its reset began. Two resets can follow each
other faster than pclk samples, so a level that only says that pclk has seen
the core not ready can still be set from the first reset when the second
ends. The core therefore holds, while its reset is active, the answer that it
sees, and requests its complement. pclk answers by copying the request while
it sees the core not ready, and sends the configuration again in the same
cycle. The core takes the configuration and becomes ready once the answer
equals its request. An answer given before the reset began equals the
complement of the request and is never taken. An answer on its way when the
reset begins matches a request that the core made earlier and has not been
ready since, so it is valid. The core never resets its request to a fixed
value. A pclk reset sets the answer to 0, which a waiting request of 0 then
takes, and that is valid too, since the pclk reset empties the record. The
configuration taken with it is the one last sent, which is an earlier
write's when a write still waits for its launch, because the pclk reset
drops the waiting write. The reset values then follow as an ordinary
change. Sending the configuration with the answer also takes a write whose
launch still waits, so the APB side clears its pending change there and the
write reaches the core once. The round trip takes two synchronizers and one
pclk cycle, which keeps the first
``fe_ready`` within 64 clk_core cycles of the release at 0.909 ns.

A clk_core reset clears the level that says a trap is held, but not the
held cause and address. A copy that pclk takes while the reset is active is
therefore the old record, which pclk empties once it sees the core not
ready.

.. list-table:: Clock crossings, all in ``apb_regs``
   :header-rows: 1
   :widths: 34 16 50

   * - Crossing
     - Direction
     - Scheme
   * - ``CTRL`` and ``SEED``
     - pclk to clk_core
     - held data, request level through ``sync_cell``
   * - configuration acknowledge
     - clk_core to pclk
     - level through ``sync_cell``
   * - configuration not yet applied
     - clk_core to pclk
     - level through ``sync_cell``
   * - request to empty the trap record after a clk_core reset
     - clk_core to pclk
     - level through ``sync_cell``
   * - answer to that request, with the configuration sent again
     - pclk to clk_core
     - level through ``sync_cell``, held data for the configuration
   * - trap record
     - clk_core to pclk
     - held data, level through ``sync_cell``
   * - trap record taken
     - pclk to clk_core
     - level through ``sync_cell``
   * - ``OVERRUN``
     - clk_core to pclk
     - level through ``sync_cell``, shown one pclk cycle after the copy
   * - ``CORE_READY``
     - clk_core to pclk
     - level through ``sync_cell``

Clocks, resets and test
=======================

clk_core clocks the register file, the memory pipeline, the region control
and all 12 macros. pclk clocks only the APB side of ``apb_regs``. The block's
clock enters at the inner corner of the notch, between the register file
and the memory side, and the tree is built from there.

Each reset is synchronized in its own domain by ``reset_sync`` and used as a
synchronous reset, because no scan flop of the kit has an asynchronous
reset. A clk_core reset alone empties the table and the buffer and clears the
registers, and the core then asks pclk to empty the trap record and send the
configuration again, with ``fe_ready`` low until both have arrived. A pclk reset alone restores the APB
registers, whose values reach the core by the same handshake. With
``test_mode`` at 1 each synchronizer passes its pin, so that a tester
controls the resets directly.

Every flop is a scan flop, in 16 chains. Chain 15 holds the pclk flops and
chains 0 to 14 the clk_core flops. No chain mixes clocks, so no lockup latch
is needed. With the flop count estimated under Floorplan, a clk_core chain holds
about 600 flops, and one load takes about 6 us at the 100 MHz shift clock.
In shift mode (``scan_en`` at 1) both clocks run at 10 ns.

The chains are ordered after global placement. Each clock gate's flops are
taken as one group, in nearest-neighbour order, and the chain moves to the
nearest flop of another gate only when its group is used up. A link between
two gates sees the derated skew of two branches that split near the root
and needs hold buffers, while a link inside one group shares the gate and
most of its branch. The register file's bits are placed by bit, so this
order takes more wire than one that ignores the gates (44 mm against 30 mm
in run 09).

Each macro clock pin has a gate of its own in the memory wrapper, enabled by
exactly that port's enable (``read_enable`` for ``rclk``, ``write_enable``
for ``wclk``), so a macro's clock pins toggle only in the cycles in which it
reads or writes. Each pin takes 1.345 pJ on every edge, or 2.42 mW at
900 MHz when it runs in every cycle. The gate is an x5 LVT gate, because the
register file's x1 gate would leave about 400 ps of transition on the pin at
SS. The clock-tree stage clocks the two gates of each macro from one buffer
beside the macro's pins, off the register tree, and places each gate beside
its pin.

Every clock gate takes ``scan_en`` on its test enable. The flow's SDC leaves
``scan_en`` and ``test_mode`` free, so that the shift paths behind the
clock gates are timed and get hold repair in the flow. Only the sign-off
shift SDC holds ``scan_en`` at 1. The timer passes no clock edge through a
gate whose test enable is held at 1, so holding it in the flow would leave
the 6,144 register-file flops untimed in shift, while sign-off times them.

Timing budget
=============

The clk_core period is 1,111 ps. Setup uncertainty takes 33 ps and hold
uncertainty 8 ps, and a 5% derate applies to the paths inside the block.
Every port is registered at the pin, so each interface gives its flop and
wire the cycle less the external delay and the uncertainty. The derate then
leaves the window divided by 1.05 for the delay of cells and wires.

.. list-table:: Window per interface
   :header-rows: 1
   :widths: 30 18 26 26

   * - Interface
     - External delay (ps)
     - Window (ps)
     - Path delay before derate (ps)
   * - ``ex_`` inputs
     - 445
     - 633
     - 603
   * - ``ex_rd_data``
     - 500
     - 578
     - 550
   * - ``mem_`` inputs
     - 555
     - 523
     - 498
   * - ``fwd_`` outputs
     - 500
     - 578
     - 550
   * - ``drain_`` inputs and outputs
     - 445
     - 633
     - 603
   * - ``fe_`` inputs
     - 500
     - 578
     - 550
   * - ``fe_`` outputs
     - 390
     - 688
     - 655
   * - APB inputs and outputs
     - 4,000 (40% of 10 ns)
     - 5,967
     - 5,683

For an input, the insertion delay of the capturing flop's clock adds to its
window. For an output, the insertion delay of the launching flop's clock is
spent from it, so the output flops are placed at the pins on short clock
branches. The ``ex_`` input window also holds the read address decoder, and
the ``fe_rollback`` input window holds the clear of the trap flops, which
act in the rollback's own cycle. The ``mem_`` inputs have the narrowest
window and go straight into their capture flops.

The macro inputs need 50 ps of hold at every corner, and hold uncertainty
adds 8 ps. The macros are clocked earlier than the flops that launch into
them, so that hold is met with little or no data delay and no hold buffer
sits on a macro input. The lead lengthens every path that starts at a macro
and shortens those that end at one. It is measured at the macro clock pins
at FF: at least 65 ps at 900 MHz, and at least 45 ps for the 1,100 MHz
grade, where the launching flops' clock-to-output (about 30 ps at FF) pays
the rest of the hold. The clock-tree stage adds delay stages ahead of the
register tree until the lead is reached, and each stage costs about 17 ps
at SS on the paths into the macros and their clock gates (run 16).

The macro clock gates are clocked from the buffers that clocked the macro
pins before the gates were added, and each pin trails its gate's clock by
the gate's delay. The enables still lose about 40 ps at SS against the
macro's own enable pins, because each buffer now drives two light gate pins
and switches earlier, and the gate's enable setup is about 58 ps against
the macro's 50 ps. In run 16 the worst enable kept +92.0 ps at 900 MHz and
+71.7 ps in the grade.

.. list-table:: Internal paths (estimates at SS with the derate)
   :header-rows: 1
   :widths: 40 16 16 14 14

   * - Path
     - Estimate (ps)
     - Available (ps)
     - Margin (ps)
     - Starts
   * - alias lookup: macro read, eight compares, hit detect
     - 600
     - 1,138
     - 538
     - at a macro
   * - forwarding: macro read, full-address compare, byte align
     - 550
     - 1,138
     - 588
     - at a macro
   * - register read: one-hot select, 48-to-1 AND-OR, bypass
     - 450
     - 1,078
     - 628
     - at a flop
   * - commit and rollback: one flop to about 3,100 loads
     - 450
     - 1,078
     - 628
     - at a flop

The estimates for the two macro paths include a macro read of 218 ps with a
further 10% for the macro's timing model, which is typical-only (0.7 V,
25 C). They stay estimates until the macros have slow and fast views. The
paths into the macros (the hash and read address in M1, the way and slot
writes in M3) have 1,078 ps less the 60 ps of the early clock and the
macro's 50 ps setup, 968 ps in all, and the M3 writes are the longest of
them.

Timing exceptions
-----------------

The block has eight path exceptions, written once for both modes, and two
ports held by case analysis in each mode. No multicycle path and no clock
group is used. The table gives the endpoints that each one covers on the
routed layout, as ``make exception-report`` reads them from the timer at the
slow corner (run 16, 900 MHz). Of 22,793 timed endpoints in func and 22,791
in shift, the path exceptions cover 94 in func and 5,473 in shift.

.. list-table::
   :header-rows: 1
   :widths: 22 18 12 12 36

   * - Exception
     - From, to
     - func
     - shift
     - Reason
   * - ``set_max_delay`` 1 period, ``-ignore_clock_latency``
     - ``core_rst_n``
     - 2
     - 5,276
     - The pin is asynchronous and its first flop is in ``reset_sync``.
       The bound keeps the pin's wire to that flop short.
   * - ``set_false_path -hold``
     - ``core_rst_n``
     - 1
     - 5,276
     - Hold has no meaning for an asynchronous pin.
   * - ``set_max_delay`` 1 period, ``-ignore_clock_latency``
     - ``presetn``
     - 2
     - 107
     - As for ``core_rst_n``, in the pclk domain
   * - ``set_false_path -hold``
     - ``presetn``
     - 1
     - 107
     - As for ``core_rst_n``
   * - ``set_max_delay`` 1 clk_core period, ``-ignore_clock_latency``
     - clk_core to pclk
     - 54
     - 54
     - The clocks are asynchronous. Every crossing ends in a synchronizer
       or in a register that a synchronized level qualifies.
   * - ``set_false_path -hold``
     - clk_core to pclk
     - 54
     - 54
     - Hold has no meaning between asynchronous clocks.
   * - ``set_max_delay`` 1 clk_core period, ``-ignore_clock_latency``
     - pclk to clk_core
     - 36
     - 36
     - As above, for the configuration and the trap acknowledge
   * - ``set_false_path -hold``
     - pclk to clk_core
     - 36
     - 36
     - As above
   * - ``set_case_analysis``
     - ``scan_en``, 0 in func and 1 in shift
     - 10,825
     - 10,825
     - Selects the mode. The port reaches the scan enables of 10,685 flops
       and 140 clock gates, whose own checks the constant removes.
   * - ``set_case_analysis``
     - ``test_mode``, 0 in func and 1 in shift
     - 5,381
     - 5,381
     - Selects the reset source. The port reaches the flops with a
       synchronous reset through the synchronizers' bypass.

In func the reset pins reach only the synchronizer's first flop and the
bypass input that ``test_mode`` blocks, which is what their reason is
about. In shift ``test_mode`` hands both resets to the pins, so the bounds
reach the D pin of every flop with a reset. That reach is right, because
the pins are held steady through a shift (see the integration notes) and
those D pins are not captured while ``scan_en`` is 1. The sign-off figure
``excepted_endpoints`` (11,134 in run 16) counts the maximum-delay and the
hold exceptions of both modes, 2 x (94 + 5,473).

The layout flow's own SDCs leave ``scan_en`` and ``test_mode`` free and give
them 40% of the core period, so that the shift paths are repaired. Their
paths to the pclk flops are bounded by one pclk period with
``-ignore_clock_latency`` instead of the clk_core crossing bound, because
both pins change only between shift and capture at the 10 ns shift clock.
The crossing bound, counted from the registers' mean clock arrival, left
about 300 ps for a path from the north edge to the APB flops, which only the
flow times (run 16). Sign-off holds both pins in each mode, so this bound
appears in no sign-off mode.

Floorplan
=========

The outline is a square of side S with its north-east quarter notched for
the front end's decode block, so the core is an L of area 0.75 S\ :sup:`2`.
The side is set by a starting utilization of 46%:

  S = sqrt(A / (0.75 x 0.46))

where A is the area of the synthesized cells, scan flops included, plus the
area of the macros. The macros take 1,941 um\ :sup:`2` by their LEF outlines
(eight of 6.08 x 16.8 um and four of 8.36 x 33.6 um). S is fixed at RTL
freeze and then joins the specification's limits.

The plan's content gives the current estimate. About 9,200 scan flops
(6,144 in the registers, about 430 at the execution-lane pins, about 2,200
on the memory side and about 400 in APB and control) at 0.3645 um\ :sup:`2`
each, the area of the kit's smallest scan flop, take
3,350 um\ :sup:`2`, and the other 21,800 to 26,800 cells at about
0.10 um\ :sup:`2` each take 2,200 to 2,700 um\ :sup:`2`. A is then 7,500 to
8,000 um\ :sup:`2`, and S is 147 to 152 um. At 56 registers A grows by about
570 um\ :sup:`2` and S is 153 to 157 um.

The measured area at 56 registers is larger than the estimate: the
synthesized netlist, with each of its 10,403 flops counted as its scan twin,
gives A = 8,861 um\ :sup:`2` (6,920 um\ :sup:`2` of cells plus the
macros). The core is the die inset by a margin
of 1.08 um, and S is rounded up to a step of 1.08 um so that the notch corner
lies on the row and site grid, which gives S = 164.16 um at 45.4% starting
utilization.

RTL freeze
----------

The RTL is frozen at the layout of run 03. From then on an RTL change needs a
reason from a report, a review or a failing test, and CI measures coverage
on every landing. The outline is fixed as follows; the locked sign-off
limits hold its bounding square's area (``die_area_um2``, 26,948 to
26,949 um\ :sup:`2`). The region bit
(``mem_region``), the QUIESCE start at a rollback and the trap record's
behaviour at a reset of one side were changed after the freeze, for the
cases of the design review's second round, within the frozen outline.

.. list-table:: Frozen outline
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - die side S
     - 164.16 um
   * - die polygon (um)
     - (0, 0) (164.16, 0) (164.16, 82.08) (82.08, 82.08) (82.08, 164.16) (0, 164.16)
   * - core polygon (um)
     - (1.08, 1.08) (163.08, 1.08) (163.08, 81.00) (81.00, 81.00) (81.00, 163.08) (1.08, 163.08)
   * - core area
     - 19,507 um\ :sup:`2`
   * - bounding square area (``die_area_um2``)
     - 26,948.5 um\ :sup:`2`

.. list-table:: Regions
   :header-rows: 1
   :widths: 20 50 30

   * - Region
     - Contents
     - Pins
   * - west half
     - Register file. The working and shadow bits of one register sit side
       by side with the read trees between them, and the read output and
       write input flops run along the west edge.
     - ``ex_`` on the west edge
   * - south-east quarter
     - North half: the eight alias macros in two groups. South half: the
       four store-buffer macros, with the forwarding and drain logic between
       them.
     - ``mem_``, ``fwd_`` and ``drain_`` on the south edge
   * - inner corner of the notch
     - Commit and rollback flops, trap flops, the clock entry
     - ``fe_``, ``clk_core`` and ``core_rst_n`` on the notch edges
   * - north-west corner
     - ``apb_regs`` and the synchronizers
     - ``apb_``, ``pclk``, ``presetn`` and the test pins on the north edge

Every macro has its signal pins on M4 along one edge, the west edge in R0.
An alias group is two columns of two macros that face each other, the west
column mirrored so that both pin edges look into a channel of at least 18 um
with rows, where the compare logic is placed. A group is 33.6 um tall and
30.2 um wide plus its halos. The store buffer is two facing pairs, the data
and address macros of one half across a channel of at least 14 um, each pair
30.7 um wide plus its halos. Macros abut within a column, halos are 2 um or
less, and a channel with rows is at least 14 um wide, because shorter rows
beside a macro get no taps.

The quarter is S/2 wide. Both rows of groups fit its width with 2 um halos
(68.3 and 69.4 um). In height, the two rows take 67.2 um, their halos 8 um,
and the flops of the 314 south-edge pins about 1.6 um of rows, so the
quarter needs about 77 um, which is S of at least 154 um. At the current
estimate the quarter is too short, and the store-buffer groups then move
into the south strip of the west half, beside the quarter, with the same
orientation and channel. The first floorplan decides which of the two holds.

.. list-table:: Pins per edge
   :header-rows: 1
   :widths: 30 40 30

   * - Edge
     - Groups
     - Pins
   * - west
     - ``ex_``
     - 426
   * - south
     - ``mem_``, ``fwd_``, ``drain_``
     - 314
   * - notch edges
     - ``fe_``, ``clk_core``, ``core_rst_n``
     - 9
   * - north
     - ``apb_``, ``pclk``, ``presetn``, test
     - 117

The die is drawn as the L polygon. If a stage is seen to fail on that
polygon, the square die with placement and routing blockages over the notch
stands in, and the LEF abstract still carries the notch.

Power
=====

The standard cells take their supply from rails on M1 and M2. A mesh on M5
and M6 feeds the rails and is denser over the macros, whose supply pins are
M4 stripes across their whole width. The block's supply pins are straps on
M8, where the chip's core grid can meet them. Signals route on M1 to M7.

Static IR drop must stay within 3% on each rail. The drop is checked at the
typical corner with its 0.7 V supply, so the limit is 21 mV on VDD and
21 mV on VSS. The specification assumes 1.5 mW for each 32x46 macro and
3 mW for each 128x64 macro, 24 mW in all, or 34 mA at 0.7 V. A 32x46 macro
draws 2.1 mA and a 128x64 macro 4.3 mA, all of it in the south-east quarter
or, with the fallback, at the south edge, which is why the mesh is densest
there. The logic's current adds to this and is taken from the activity of
the workload run. The block is one level, so the 3% is its own, measured
from its M8 straps. At chip level the drop of the core grid adds to it.

Note that the sign-off power check adds the specification's 1.5 mW and
3 mW to each macro's own Liberty power, about 5 mW, so the drop is judged
at 6.5 mW for a 32x46 macro and 8.0 mW for a 128x64 macro (9.3 mA and
11.4 mA), 84 mW in the macros and 95 mW in all. The grid is sized for those
currents, which rest on the macros' typical-only views and are estimates.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 30 20 20 30

   * - Layer
     - Width (um)
     - Pitch (um)
     - Serves
   * - M1, M2 rails
     - 0.018
     - row
     - cells
   * - M5
     - 0.216
     - 5.4
     - rails; a rail beside a macro ends without a strap on one side
   * - M6
     - 0.288
     - 10.8
     - M5 mesh
   * - M7
     - 0.544
     - 21.6
     - M6 mesh
   * - M8 supply pins
     - 1.6
     - 5.4
     - the chip's grid, about 15 pins a net over the south-east quarter
   * - macro M5, M6, M7
     - 0.12, 0.288, 0.544
     - 1.2, 4.8, 5.4
     - each macro's M4 stripes, from below up to the M8 pins

Over one alias macro a rail's current meets 5 M5, 3 or 4 M6 and 1 M7 straps
and 3 M8 pins, and no point lies more than 2.7 um from an M8 pin. The macro
M6 straps are 4.8 um apart because M6 is the only layer on which the nets
between the two alias groups cross the back-to-back columns. At 2.4 um the
straps took a third of its tracks there, and global routing overflowed.
Sign-off reads 9.2 mV on VDD and 9.8 mV on VSS at this pitch against the
21 mV limit (run 07, estimates), where the 2.4 um pitch gave 6.2 and 6.8 mV
(run 04).

Block power
-----------

Sign-off's power figure runs the workload on the final netlist at TT with
the routed parasitics, and adds the assumed macro power above. It must stay
at or below 60 mW at 900 MHz and 73 mW for the 1,100 MHz grade, which are
goals on ``power_mw`` in both sign-off configurations. Release 1.2 drew
95.5 and 116.8 mW, of which 58.1 and 70.9 mW went to the 24 macro clock
pins running in every cycle (run 15). With each pin gated by its own enable
and each alias way read only while it may hold a valid entry, the macro
clock pins toggle in the workload's shares of cycles below.

.. list-table:: Macro enables in the workload (run 15)
   :header-rows: 1
   :widths: 40 30 30

   * - Macros
     - Read enable high
     - Write enable high
   * - alias ways 0 to 7
     - 0.658 each before the way check
     - 0.281, 0.104, 0.051, 0.026, 0.015, 0.009, 0.003, 0.001
   * - store buffer, low bank
     - 0.134
     - 0.186
   * - store buffer, high bank
     - 0.118
     - 0.142

Cell list and budgets
=====================

A script builds the approved cell list at the start of the flow from the
installed RVT, LVT and SLVT libraries, and only removes cells from them:

* every cell with a drive below x1, fillers excepted,
* every AND-OR and OR-AND cell with a three-input group,
* every SLVT flop, latch and clock gate.

Synthesis, repair, the clock tree, ties and fill use only the list. The
kit's hold buffers are all below x1, so hold is repaired with chains of
BUFx2. At most 28% of the instances may be SLVT, which is 8,680 to 10,080
cells at the planned count and 13,440 at 48,000. SLVT flops are banned, so
the SLVT share goes first to the register read trees and the alias
compares. LVT is not limited. The hand-off's cell-usage report shows zero
instances outside the list, counting clock-tree, hold, tie and filler cells,
and gives the SLVT share.

Size
====

The size is the number of instances of the routed netlist, physical-only
cells aside, plus the 12 macros. Counted from the content of the plan, 48
registers give about 31,000 to 36,000 instances:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Part
     - Instances
   * - register file
     - about 20,500 (6,144 flops, 9,000 read-tree cells, 3,072 write and
       restore multiplexers, port flops, decoders)
   * - memory side
     - about 6,700
   * - APB and control
     - about 1,100
   * - clock tree, repair and ties
     - 3,000 to 4,000

Each register adds about 380 instances, so the accepted range of
``NUM_REGS`` moves the count by about 3,000 either way. The count is taken at
the first synthesis and the first placement, and ``NUM_REGS`` is then set
within 40 to 56 to come nearest to 48,000. By this count the rule is expected
to give 56 registers and still fall short, and the remaining gap is then
recorded as a corrected planned size. Nothing is added or cut to close it.

.. list-table:: Measured size (run records 01 and 02)
   :header-rows: 1
   :widths: 30 35 35

   * - ``NUM_REGS``
     - Synthesis, instances with macros
     - Placement, instances with macros
   * - 48
     - 35,369
     - 39,123
   * - 56
     - 39,675
     - 44,150

At 48 registers the placed block has about 40,000 instances, so
``NUM_REGS`` is set to 56, the top of the accepted range. The clock trees
and hold repair add to the placed count. The corrected planned size is the
routed count at 56 registers, 49,694 instances with the macros (run 03), of
which 4,716 are hold buffers. From release 1.4 the base also holds 800
spare cells in 40 modules, and run 18 gives the counts with and without them.

Spare cells and metal-only ECOs
===============================

The chip places four copies of one layout. Once its base layers are
released, a change of the block's function can only be made in metal, with
cells that are already placed. The base of both grades therefore holds 40
spare modules, and a metal-only ECO stage joins their pins to the design's
nets.

Spare modules
-------------

Every module has the same 20 cells, all from the approved list, so a fix can
be planned from the module nearest to the logic that it changes.

.. list-table:: Cells of a spare module
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Inputs
   * - ``SDFHx1_ASAP7_75t_L``
     - 2
     - D on the module's tie-low net, CLK on the ungated clk_core tree, SE
       on ``scan_en``, SI in a clk_core chain
   * - ``ICGx1_ASAP7_75t_L``
     - 1
     - CLK, ENA and SE tied low
   * - ``NAND2x1_ASAP7_75t_L``
     - 3
     - tied low
   * - ``NOR2x1_ASAP7_75t_L``
     - 3
     - tied high
   * - ``INVx2_ASAP7_75t_L``
     - 3
     - tied low
   * - ``AOI22x1_ASAP7_75t_L``
     - 2
     - tied low
   * - ``OAI22x1_ASAP7_75t_L``
     - 2
     - tied high
   * - ``XOR2x1_ASAP7_75t_L``
     - 1
     - tied low
   * - ``BUFx4_ASAP7_75t_L``
     - 1
     - tied low
   * - ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``
     - 1 each
     - drive the module's nets ``spare_R_C_tie_hi`` and ``spare_R_C_tie_lo``

Gate outputs are left open. A module is two rows of 5.02 um, 2.64 um\ :sup:`2`
of cells, and its cells are named ``spare_R_C_KIND_N`` after its grid row R
(from the south), its column C (from the west), the cell kind and an index.

The modules stand on a grid of 7 by 7 points over the die's square, 23.45 um
apart, and the 9 points in the notch are left out, which gives 40 modules,
800 cells and 106 um\ :sup:`2`. Logic fills every row of the L outside the
macros, so the grid is regular over the whole core. A cell inside a grid
square lies at most 23.45 / sqrt(2) = 16.6 um from the square's centre, which
leaves 3.4 um of the 20 um reach for the points that must move. A point whose
module would meet a macro's halo, plus 1 um of clearance, or leave the core,
moves to the nearest free footprint within 14 um. At the alias and store
macros this puts modules in the channels between the macro columns and in
the strips around them, and at the notch edge it moves the middle column of
the north half 4.7 um west.

The spares are created after the first global placement, before the scan
chains are stitched, and are legalized with the rest of the block. Synthesis
and the RTL do not see them. Spare gates and tie cells carry dont_touch from
the start, so repair, buffer removal and the clock tree leave them alone.
The flops get dont_touch only once the clock tree is built, because the tree
builder stops at a dont_touch flop, and because without it setup repair
swaps their threshold voltage like that of any cell with slack to spare.
Every stage from the spares on checks that no spare cell was removed,
changed or untied.

The spare flops hang on the ungated clk_core tree, so a flop that an ECO
takes keeps a clock that every timer propagates. They are stitched into the
clk_core chains like every other flop, and the scan shift simulation passes
through them.

Metal-only ECO stage
--------------------

A metal-only ECO starts from the released base, which make rebuilds from the
frozen RTL and scripts. Before it edits anything, the stage compares the
rebuilt ``final.def`` with the checksum that the release recorded in
``eco/base_layouts.sha256`` and stops on a mismatch, because a changed tool
could legalize one cell elsewhere. The fix itself is a patch of connection
edits in ``eco/``, one line each:

.. list-table:: Patch lines
   :header-rows: 1
   :widths: 40 60

   * - Line
     - Edit
   * - ``disconnect INSTANCE PIN``
     - takes the pin off its net (a spare input off its tie, a load off its
       driver)
   * - ``connect INSTANCE PIN NET``
     - joins an open pin to a net, which is created when it does not exist

A patch adds, moves and resizes no instance, so the base layers stay as they
are. Any other line stops the stage, and so does a touched net left with
other than one driver and at least one load, an input of a named instance
left open, a register clock pin that no clock reaches, or a named flop
without a rising clock edge. The stage lifts dont_touch from exactly the
instances that the patch names. An RTL or test change that goes with a fix
is a patch of its own in ``eco/``, which make applies to a copy of the
sources, so that the frozen design is never edited.

The stage runs in four steps, each in its own session:

1. The edits are applied to the base's database, and the wires of every
   touched net are removed (``flow/eco_patch.tcl``). The clock arrival at
   every clock pin is recorded on the base's extracted wires.
2. A scratch session reads the patched DEF, turns every other net into
   special wiring with exactly its shapes, and routes the touched nets alone
   on M2 to M4 (``flow/eco_route.tcl``). The router moves neighbouring nets
   and clock trunks when it runs on the whole database, whatever their wire
   type, which is why every other net is held.
3. The touched nets' new wiring is spliced into the patched DEF
   (``scripts/eco_splice.py``).
4. The final session checks placement, supplies, the spares, the router's
   rules and antennas, writes the database, netlist and parasitics, and
   stops if any clock pin's arrival at the fast corner moved by more than
   0.5 ps (``flow/eco_finish.tcl``). The GDS is merged as for the base.

There is no repair in a metal-only stage, so the patch is chosen where its
timing is met. ``make eco-sites`` lists, for each module, two-pin nets within
8 um of it with at least 300 ps of setup and 30 ps of hold slack. The
project's wiring check (``make eco-wiring``) then compares the ECO's DEF with
the base's: cells and fill, pins, rows and supply wiring must be equal, and
so must every untouched net's wiring. It reports which metal and via layers
changed and fails if M1 or a layer below it changed (a via enclosure on M1
counts only where it leaves the pin that it lands on), and it fails unless
the ECO's sign-off configuration holds every other unchanged layer.

Each ECO has its own sign-off configuration with the base's limits. Its
``[frozen]`` table starts from the base's ``final.def``, keeps the base
layers, pins, pin order, outline, ports and clock tree, and lists under
``layers`` every layer that the patch did not need. M1 cannot be listed
there, because sign-off counts a new via on a pin as an M1 change even
inside the pin's shape, so the wiring check holds the M1 mask. Goals bound
the cells added, removed, moved and resized to zero and the nets routed again
to those that the patch touched.

The rehearsal is the first patch: in each grade, the D input of one shadow
register, with over 600 ps of setup and over 30 ps of hold slack, is
re-driven through two inverters of the nearest module, which leaves its
function as it was. ``make signoff`` builds and signs off the rehearsal of
each grade after its base.

Release 1.5 is the ECO ``fix_1_5`` on the base of release 1.4, with its RTL
change in ``eco/fix_1_5.diff`` and a patch for each grade
(``eco/fix_1_5_900.eco`` and ``eco/fix_1_5_1100.eco``). It makes two changes
of function, each described where its rule stands: protected loads are
logged only while ``CTRL.ALIAS_EN`` is 1 (Memory pipeline), and the core takes
only an answer that pclk gave after its reset began (Configuration and trap
record). Both are made with cells of three modules, the same in both grades:

.. list-table:: Spare cells of release 1.5
   :header-rows: 1
   :widths: 16 84

   * - Module
     - Use
   * - ``spare_1_3``
     - a NOR2 and an inverter give the OR of the QN outputs of
       ``m3_protect`` and ``cfg_alias_en`` to the inverter that drove the
       protect term of ``needs_entry``
   * - ``spare_2_3``
     - a scan flop holds the answer that the reset finds, and its QN is the
       request; an AOI22 forms its data input, an XOR2 compares the answer
       with the request, and NOR2, AOI22 or NAND2 gates and inverters feed
       ``record_cleared`` and the configuration capture
   * - ``spare_3_3``
     - an AOI22 with NAND2 or NOR2 gates and inverters forms the answer
       flop's data input (``core_reset_seen``), and an XOR2, an AOI22 and an
       inverter load the values being sent on a launch or an answer

No pclk flop is spare, so the request reaches pclk through the synchronizer
that carried the core's old request for a configuration
(``u_need_sync``), which the change makes free. The RTL keeps the base's
names for the registers that the patch reuses (``u_need_sync``,
``core_reset_seen``, ``u_reset_seen_sync``), so that equivalence pairs them.
The flop ``cfg_need`` and the gate that formed its next state stay in the
layout with no load outside that loop. The patch touches 36 nets in the
900 MHz block and 39 in the grade, which are routed on M2 to M4; nets that
had wires on M5 lose them, so V1 to M5 change and V0, M1 and V5 up stay as
released.

Verification
============

This specification and a transaction-level reference model in
SystemVerilog come before the RTL. The self-checking top-level testbench is
written from the interface specification by an author other than the RTL's,
and checks every output against the model.

The store-buffer and alias protocol is model-checked in Murphi before its
RTL is written, at 2 sets, 2 ways, 4 slots and 2 addresses, the smallest
size at which requests collide. The message model covers operations, commit,
rollback, drain and ready, with the L1 as a state of its own, and treats a
message that a state does not expect as an error. The pipeline model steps
M1 to M5 cycle by cycle with the tables, the bypasses, the two in-flight
ways, the takeover and owner rules, the drain buffer and the L1's visibility
delay. Both check ownership, data, order and deadlock, and every
counterexample becomes a test case. ``make model`` runs them outside CI.
Both carry the region bit and let the next region's operations enter before
the commit. They pass, cut to at most three memory operations a run. A
further pipeline run cuts the buffer to 2 slots and one address so that
four operations fit, and its covers show that a store traps BUFFER_FULL and
that a store takes a released slot. ``make model-fault`` shows that the
models fail when the release moves to the
handshake, when a commit also commits the next region's stores, when
covering or ALIAS reach across regions, when the next region's first slot is
recorded late or ignored, when the store in M3 is left out of a lookup,
when a load picks the youngest store by slot number across a wrap, and when
a store that finds no free slot is dropped without a trap. The pipeline model found one fault of
the plan: a store that meets, in M2, the same way in flight in M3 (a
takeover) and in M4 (the entry it took over) must compare only the M3
operation, or it takes over a stale entry and erases the newer one. The
bench case ``model_stale_inflight_way`` replays the trace, and the RTL
passes it. The protocol model document
lists the decisions that the models fixed, what the cuts leave out, and the
run figures.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Covers
   * - ``workload``
     - Sustained traffic. Prints the three throughput figures and gives the
       activity for power.
   * - ``regfile``
     - Read and write distances on both ports, commit and rollback timing
   * - ``forward``
     - Forwarding, alignment, PARTIAL and FALSE_MATCH
   * - ``alias``
     - ALIAS, SET_FULL, takeover, covered loads, way reuse
   * - ``drain``
     - Drain order and rate, ``drain_ready`` held low, release timing
   * - ``region``
     - Commit and rollback with operations in every stage, traps at the
       boundary, the trap record
   * - ``config``
     - Seed and enable changes, QUIESCE
   * - ``core_reset``
     - clk_core reset alone in mid-traffic, access while ``fe_ready`` is low
       and in its first cycle
   * - ``apb_reset``
     - pclk reset alone in mid-traffic, first APB transfer after it
   * - ``random``, seeds 1 and 2
     - Random traffic against the reference model, with the SET_FULL rate
   * - ``unchecked_loads``
     - Protected loads with ``CTRL.ALIAS_EN`` at 0, which take no way, so
       nine to one set raise no SET_FULL and a change that waits under them
       applies after the commit
   * - ``reset_record``
     - A trap held just before a second short clk_core reset, over the
       reset's cycle and pclk phase, the record empty and ``fe_ready`` back
       within 64 cycles, and ``CTRL`` and ``SEED`` written before and during
       two short resets

Sign-off takes at most twelve runs, so it runs ``unchecked_loads`` and
``reset_record`` in one simulation, with the plusargs
``+test=unchecked_loads +then=reset_record``. Each can also be run alone
with ``+test``. Both belong to release 1.5 and stand in the bench of
``eco/fix_1_5.diff``, since the released bench does not change.

The bench takes the clk_core period from ``+period_ns`` and must hold its
intent at every period from 0.909 to 1.111 ns. Cases that wait on pclk are
placed against the trap pulses and pclk edges seen at the ports, and check
that they reached the crossing state they were written for. At 1.111 ns the
stimulus must stay that of release 1.1, which ``make bench-compare`` shows,
so cases are lengthened or appended only below 1.1 ns.

Every run must also pass on the synthesized and the final netlist. Short
scripts of the project add a scan shift simulation through every chain, a
four-state simulation in which no control output is unknown after reset, and
the targets that the sign-off command does not measure (the SLVT share, the
cell list and the floorplan and scan targets).
