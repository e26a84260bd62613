# Chitose-CAU: register checkpoint and alias unit

`checkpoint_alias` holds the speculative state of one core of a
binary-translating VLIW processor: 56 working registers of 64 bits with
shadow copies for commit and rollback in one cycle, an alias table of eight
32x46 macros that checks reordered loads and stores, and a gated store buffer
of 256 stores in four 128x64 macros that forwards to loads and drains
committed stores to the L1. An APB slave on its own clock holds the
configuration and the trap record. The block is built on ASAP7 under a
yield-approved cell list for clk_core at 900 MHz, and the chip places four
copies. A 1,100 MHz grade of the same RTL, outline and pins is built beside
it (`GRADE=1100`).

<img src="doc/img/placement.png" width="480" alt="placement of checkpoint_alias with cells coloured by unit">

The picture shows the placement of run 18 at 900 MHz, the base of release 1.5, with standard cells coloured by
unit, the twelve SRAM macros outlined with their instance names, the 40 spare
modules as yellow boxes, and the pins coloured by interface. The register file fills the west half beside
the execution-lane pins, the alias ways stand in two groups along the notch
edge, and the store-buffer macros stand above the memory and drain pins of
the south edge. Flops, clock gates and macros take their unit from their
instance names. Synthesized logic has no hierarchical name and takes the
unit of most of its netlist neighbours, so the borders between units are
approximate. Clock-tree, hold, scan-enable, tap and fill cells belong to no
unit and are drawn in grey. `doc/img/placement.png` and `doc/img/layout.png`
(the routed view, with the M4 to M7 wires longer than 10 um in the colour of
their driving cell), with `placement_1100.png` and `layout_1100.png` for the
grade, are drawn by `scripts/unit_picture.py` through
`make layout-picture`, from the placed and the final DEF.

**Status.** Release 1.5 is the metal-only ECO `fix_1_5` of both grades on
the base layers of release 1.4, built from commit 33aecbe and signed off
under its own configurations (`signoff/checkpoint_alias_fix_1_5.toml` and
`signoff/checkpoint_alias_1100_fix_1_5.toml`), with `--release`, from a fresh
clone (runs 20 and 21). It mends two faults of
the released RTL: protected loads were logged while `CTRL.ALIAS_EN` was 0,
and a trap from before a second short clk_core reset could stay in the trap
record, because the core could take an answer that pclk gave before its
reset began. The RTL and test change is `eco/fix_1_5.diff`, which make
applies to a copy of the sources, and the patches `eco/fix_1_5_900.eco` and
`eco/fix_1_5_1100.eco` join 17 spare cells of three modules (18 in the grade),
so no base layer changes. Ports, pin boxes and port budgets are those of
release 1.0. Release 1.4, the base, is built from commit d51b361, release 1.3
from bfa44ce, release 1.2 from 65b0914, release 1.1 from 9ee6311 and release
1.0 from 9b5cb64. The released base layouts, which the ECO stage compares
each rebuild with (`eco/base_layouts.sha256`), have these checksums of
`final.def`:

| Configuration | sha256 of `final.def` (release 1.4) |
|---|---|
| `checkpoint_alias` (900 MHz) | `18a9369a1f729c16fa8ed19898ef1d406e6bab4d82b76bdafe771f47bd791331` |
| `checkpoint_alias_1100` | `1dcc834a4a46cc619405ba24369408a2ed9edd5f2768fd56bc75e9d3475c7180` |

Memory operations carry their region's parity (`mem_region`), so the next
region's operations enter before the open region commits and a region end
costs no memory cycle. The outline is fixed at a side of 164.16 um.

## Targets

Figures come from run 20, the whole sign-off of release 1.5's ECO in both
grades, made on the base layouts of run 18, which make rebuilds byte for
byte. Figures of the base that the ECO leaves as they were (size, spare
cells, SLVT share) are run 18's. Figures that rest on the macros'
typical-only views are estimates.

| Target | Specification | 900 MHz (run 20) | 1,100 MHz grade (run 20) | Source |
|---|---|---|---|---|
| clk_core at SS, 0.63 V, 100 C | 1.111 ns (grade 0.909 ns), 33 ps setup and 8 ps hold uncertainty, 5% OCV | setup +89.5 ps (SS), hold +11.9 ps (FF) | setup +42.9 ps (SS), hold +9.7 ps (FF) | sign-off slack, func and shift; paths through the macros are estimates |
| pclk and scan shift | 100 MHz, asynchronous; shift at 100 MHz | setup +5.21 ns in shift (SS) | setup +5.14 ns in shift (SS) | sign-off slack |
| Modes | func and shift, full scan, clock gating | 16 chains shift correctly in simulation, spare flops included | the same | `make scan-sim` |
| Port budgets | per edge in ps, from the mean clock arrival | met | met | sign-off sdc and clocks, `make check-targets` |
| Timing exceptions | each with a written reason | 8 path exceptions and 2 case analyses, 11,136 excepted endpoints, each tabled in the specification | the same 10, 11,136 endpoints | sign-off exceptions |
| SLVT share | at most 28% of instances | 0.3% (140 cells, physical-only cells aside) | 1.6% (825 cells) | `make cell-report` |
| Cell list | no instance outside the approved list | none, with tree, hold, tie, tap, filler and spare cells | none | `make cell-report` |
| Outline and pins | L-shaped, 46% starting utilization | side 164.16 um, frozen; release 1.0's pin boxes | the same outline and pin boxes | `make check-targets DEF=...final.def` in `make own-checks` |
| Size | about 48,000 instances | 50,176 placed cells without fill and taps, 49,376 without the spares (corrected planned size) | 50,465, 49,665 without the spares | `make cell-report` |
| Spare cells | about 40 modules of 20 approved cells, every cell within about 20 um of one, spare flops in the chains | 40 modules, 800 cells, 106 um2; every cell within 18.0 um; 80 flops in clk_core chains | 40 modules; within 17.7 um | `make check-floorplan`, `make check-targets` |
| Metal-only ECO | a fix of the function in metal, signed off with base layers and untouched wiring held | release 1.5: SIGNOFF PASS, 0 cells added, removed, moved or resized, 17 spare cells joined, 36 nets rerouted, V1 to M5 changed, every untouched net and held layer equal to the base; the rehearsal as in run 19 | SIGNOFF PASS, 18 spare cells, 39 nets, V1 to M5 | `make eco-metal`, `make eco-wiring`, `signoff/checkpoint_alias_fix_1_5.toml` |
| Signal routing | M1 to M7 | M2 to M7, 0 global-route overflow, 0 router markers, DRC clean | the same | sign-off routing and drc |
| Static IR drop | 3% per rail | worst rail 1.08% (estimate) | worst rail 0.97% (estimate) | sign-off ir |
| Power | at most 60 mW at 900 MHz, 73 mW for the grade, on the workload at TT | 45.8 mW (estimate) | 55.8 mW (estimate) | sign-off power |
| Throughput | 1000 bundles, memory operations and drains per kilocycle, with a region end every 16 operations | 1000, 1000, 1000 | 1000, 1000, 1000 | bench `workload` |
| Latency | conflict within 4 cycles, forwarded data in 5 | 4 and 5 | 4 and 5 | bench figures, sign-off goals |
| Testbench | every run passes | the 11 runs of the locked bench and the ECO's `unchecked_loads` and `reset_record` pass on the RTL and both netlists; lines 100%, branches 99.4%, mutants 96.7% (29 of 30) | the same at 0.909 ns; lines 100%, branches 99.4%, mutants 96.7% | sign-off bench, gatesim, coverage and mutants |

Flat timing across a hierarchy does not apply: the block is one flat level.

## What is closed and open

Closed: the specification and its port interface with two regions in
flight, the design review in three rounds (R1 to R31, in `doc/`), the
Murphi models (`make model`, six runs, nine seeded faults, and covers that
show BUFFER_FULL and slot reuse), the RTL at 56 registers, the reference
model and self-checking testbench (11 runs; coverage 100% of lines and
99.4% of branches; mutants 96.7% and 100% in control logic), synthesis,
placement with zero global-route overflow, clock trees, scan chains kept
inside each clock gate's group, routing with a hold repair on the routed
wires, and GDS at full size with equivalence proved, timing in both modes
at all three corners, every timing exception counted and explained, DRC,
LVS, static IR drop, the scan shift and four-state simulations, the
cell-usage report, the floorplan and port-register checks, the hand-off
views with the constraints of both modes and the cell-usage report
(`make handoff`), the release sign-off with `--release`, and CI on a clean
clone of the release commit. For the 1,100 MHz grade: its configuration and
constraints, the plan by path class and four layout attempts (run 11),
timing at 0.909 ns in both modes at all three corners, layout, DRC, LVS, IR
drop, the own checks with release 1.0's pins held to the nanometre, its
hand-off set (`make handoff GRADE=1100`), its early sign-off and bench in
CI, and one `make signoff` for both grades. The testbench's audit of every
timed and counted wait at both periods, its fixes, and the grade's whole
sign-off with the bench, gate-level runs, coverage and mutants at 0.909 ns
(run 13), and release 1.2 with `--release` for both grades (run 14). For
release 1.3: the power breakdown of release 1.2 (run 15), the design review
of the gated macro clocks (P1 to P8 and the alias read change), a clock gate
of its own on each macro clock pin and alias reads only of occupied ways,
both grades laid out again in four attempts and signed off with their power
goals and a renewed record (run 16), and the release run (run 17). For
release 1.4: the design review of the spare cells and the metal-only ECO
stage (E1 to E17), 40 spare modules in the base of both grades with their
checks, both grades laid out again and signed off with a renewed record, and
the metal-only ECO stage with its checks seen failing and each grade's
rehearsal built with every untouched wire held (run 18), and the release
run from a fresh clone of commit d51b361 with both bases and both rehearsals
signed off, `--release` for both bases and both hand-off sets (run 19). For
release 1.5: the two faults of the released RTL (protected loads logged with
alias checking off, and a trap record kept over a second short clk_core
reset) mended in the RTL patch with two bench runs that fail on release
1.4's RTL and pass on release 1.5's at both periods, the design review of
the changed crossing (F1 to F7), a metal-only ECO of each grade with its
wiring and own checks, and each grade's whole sign-off with equivalence to
the patched RTL (run 20); from a fresh clone of commit 33aecbe, both ECOs
rebuilt byte for byte and signed off again with the record check, `--release`
for both, and both hand-off sets (run 21); CI with the ECO's bench; the port
interface's twelve corrections and settled points, and its statement of what
a pclk reset does to a configuration change that has not reached the core.

Open:

- Release 1.5 was signed off from a fresh clone with `make eco-signoff` for
  each grade on rebuilt bases, not with one whole `make signoff`, which
  would also sign off both bases and both rehearsals again (run 21).
- The power-up order of the resets is a rule of the port interface:
  `core_rst_n` released earlier than 40 ns after `presetn` has fallen with
  pclk running leaves the first configuration undefined (design review F1),
  as it did in release 1.4. No check covers it.
- A trap reported in T+5 to T+8 after a short clk_core reset, while pclk
  still holds a copied record from before it, is lost without `OVERRUN`
  (design review F6), which the port interface allows.
- A pclk reset drops a write of `CTRL` or `SEED` that has not reached the
  core, which keeps its configuration until the reset values apply, and a
  pclk reset near the end of a clk_core reset can start the core with the
  values of an earlier write (design review F7). The port interface allows
  both, and no bench case covers them.
- One mutant survives in both grades, a clock inversion at a shadow
  register's clock gate, which no zero-delay test can show.
- The flow's own SDCs time `scan_en` into the macro clock gates' test
  enables against the early macro clock, a path that sign-off never times
  (design review P6); the flow's repair met it in both grades.
- Regions of fewer than 5 memory operations leave 5 - m idle memory cycles
  each, because a one-bit parity holds only two uncommitted regions (design
  review R25).
- The four-state check finds 799 data-path flops unknown when `fe_ready`
  rises (no reset by design, among them the 256 region bits of the table);
  none reached an output in its stimulus.
- The Murphi runs are cut to three memory operations, or four with 2 slots
  and one address. No run sees a store after a BUFFER_FULL trap, a second
  wrap of the slots, or a load that reads a slot's old store in the cycle
  before a new store takes it.
- A continuous stream of forwarding loads holds the drain back for as long
  as it lasts, since the buffer read goes to the load.
- The DRC deck runs on 58 of the die's 289 windows, as sign-off samples
  large dies.
- The APB logic is placed at the inner corner of the notch rather than near
  its north-edge pins, so its wires cross the north of the register file
  (pclk setup slack is above 5 ns).
- Hold is thin at FF: +11.9 ps at 900 MHz on a scan link from QN straight
  to SI, where the hold repair stops at its 10 ps margin on the flow's
  extraction, and +9.7 ps in the grade's ECO on an input path from
  `ex_rd_addr` (+9.4 ps on a scan link in its base).
- A metal-only fix has no repair behind it: it holds only where the chosen
  nets have slack, and a fix that touches a clock net stops if any clock
  arrival moves by more than 0.5 ps. No pclk flop is spare; release 1.5
  reuses the synchronizer that its own change frees.
- In the layout of release 1.5 the flop `cfg_need` and the gate that forms
  its next state stay in place with no load outside that loop.
- At 1.111 ns no trap comes while presetn is well into a reset: the
  cases named -10 and -5 ns fall 2.8 ns before the trap pulse (design
  review G11). The cases that start the reset ahead of the load run only
  below 1.1 ns, since the released stimulus must not change.
- At 1.111 ns the inverted store bit of an alias entry (mutant 13 of
  sign-off's draw) is caught only by the random draw of `test=region`; the
  late commit sweep that catches it by design runs below 1.1 ns (G13).
- CI runs the two grades side by side, with the bench of release 1.5's ECO
  at both periods beside their flows, and passed on a clean clone of commit
  33aecbe in 9.9 minutes while a layout ran beside it (run 21). A busier
  machine can still push it over its 20-minute aim.
- The grade's whole sign-off took about 50 minutes at release 1.3, most of
  it in sign-off's audit of the constraints; run 18's took 37 minutes. The
  cause of the spread was not found.

## Use

You need the installed `signoff` command (the project's sign-off) and the
four design tools for synthesis, place and route, simulation and equivalence
that the README of `tools/` names, with their versions and the step each
runs. The ASAP7 kit is read from
its installed platform folder.

| Command | Does |
|---|---|
| `make ci` | the test command: the approved cell list; sign-off checks of the sources (lock, design, bench, mutants, coverage) at 900 MHz beside the grade's bench at 0.909 ns; then, for both grades side by side, the flow through placement with the floorplan check, equivalence of the placed netlist and the early sign-off run, beside the bench of release 1.5's ECO at both periods. Each step's log is printed when its phase ends, and one summary line closes it (`make ci-grade` runs the grade's part alone) |
| `make bench` | the testbench runs alone |
| `make bench-compare` | the bench's case and FIGURE lines at 1.111 ns against those of `BENCH_REF` (release 1.1's commit) |
| `make place` | synthesis, floorplan, scan, power grid and placement into `build/flow/` |
| `make layout` | the whole flow to the routed GDS in `build/flow/` |
| `make signoff` | for each grade, the flow to GDS, the whole sign-off run and the project's own checks, then each ECO (the rehearsal and release 1.5's `fix_1_5`) and its sign-off |
| `make handoff` | the hand-off set (GDS, LEF, Liberty per corner, netlist, SPEF, SDC of both modes, cell-usage report) with a manifest |
| `make cell-report` | the cell-usage report of the routed layout, by class, threshold voltage and removal rule |
| `make exception-report` | the endpoints that each timing exception covers, mode by mode |
| `make layout-picture` | the placed and routed pictures by unit |
| `make power-breakdown` | sign-off's power figure by class, unit and macro enable (`POWER_RUN` and `POWER_DEF` name another run); `make power-cases` runs it on small broken runs |
| `make macro-clock-report` | the gated macro clock pins, their lead and their gates' enable slack, with sign-off's parasitics |
| `make own-checks` | scan shift, four-state, cell-usage and target checks on the routed layout |
| `make model` | the Murphi models (outside CI; needs the `rumur` package) |
| `make eco-metal ECO=NAME` | the metal-only ECO `eco/NAME_GRADE.eco` on the base: database, netlist, parasitics, GDS and the wiring check into `build/eco/NAME/` |
| `make eco-signoff ECO=NAME` | that ECO's whole sign-off (`signoff/CONFIG_NAME.toml`) and the project's checks on its layout |
| `make eco-bench ECO=NAME` | the bench of the ECO's patched copy of the sources, with the runs that its patch adds |
| `make eco-handoff ECO=NAME` | the hand-off set written from the ECO's layout, into `build/handoff_NAME/` (release 1.5: `ECO=fix_1_5`) |
| `make eco-sites` | two-pin nets beside each spare module with the slack for a metal-only patch |
| `make spare-report`, `make congestion-map` | the spare flops' clock and scan-link hold, and the routing demand by tile, at global route |
| `make spare-cases`, `make eco-cases`, `make eco-wiring-cases` | the spare, ECO-stage and wiring checks on broken copies, each seen failing |

Every command builds the 900 MHz configuration into `build/flow/` and
its siblings. Add `GRADE=1100` for the 1,100 MHz grade, which builds into
folders ending in `_1100` and signs off with
`signoff/checkpoint_alias_1100.toml`; with `make signoff` it narrows the run
to that grade.

## Metal-only ECO

Once the base layers are released, a fix of the block's function is made in
metal with the spare modules. You write the fix as a patch of
`connect INSTANCE PIN NET` and `disconnect INSTANCE PIN` lines in
`eco/NAME_900.eco` and `eco/NAME_1100.eco`, choosing spare cells of the
module nearest to the logic (`make eco-sites` lists nets with slack beside
each module), and add `NAME` to `ECOS` in the Makefile. Copy
`signoff/checkpoint_alias_rehearsal.toml` (and its `_1100` twin) to
`signoff/checkpoint_alias_NAME.toml`, point its files at `build/eco/NAME/`,
and set its `nets_rerouted` goal and its held layers. An RTL or test change
that goes with the fix is `eco/NAME.diff`, which make applies to a copy of
the sources. `make eco-metal ECO=NAME` rebuilds the base if needed, stops
unless it equals the released one in `eco/base_layouts.sha256`, applies the
patch, routes only the touched nets on M2 to M4 with every other net held,
and runs the wiring check, which names the changed layers and fails unless
the configuration holds all the others. `make eco-signoff ECO=NAME` then
signs it off. A touched net loses its old wires on every layer, so a net that
ran above M4 changes those masks too, and the wiring check names them. An
RTL patch keeps the base's names for the registers that the fix reuses, so
that equivalence pairs them. The specification's section on spare cells and
metal-only ECOs gives every rule that the stage enforces.

`build/` is a scratch folder. Every result is rebuilt from committed files,
and a stage is redone only when the content of its inputs changes.
