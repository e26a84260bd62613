# Chitose-CAU: register checkpoint and alias unit

`checkpoint_alias` holds the speculative state of one core of a
binary-translating VLIW processor: 56 working registers of 64 bits with
shadow copies for commit and rollback in one cycle, an alias table of eight
32x46 macros that checks reordered loads and stores, and a gated store buffer
of 256 stores in four 128x64 macros that forwards to loads and drains
committed stores to the L1. An APB slave on its own clock holds the
configuration and the trap record. The block is built on ASAP7 under a
yield-approved cell list for clk_core at 900 MHz, and the chip places four
copies.

<img src="doc/img/placement.png" width="480" alt="placement of checkpoint_alias with cells coloured by unit">

The picture shows the placement of run 09, with standard cells coloured by
unit, the twelve SRAM macros outlined with their instance names, and the
pins coloured by interface. The register file fills the west half beside
the execution-lane pins, the alias ways stand in two groups along the notch
edge, and the store-buffer macros stand above the memory and drain pins of
the south edge. Flops, clock gates and macros take their unit from their
instance names. Synthesized logic has no hierarchical name and takes the
unit of most of its netlist neighbours, so the borders between units are
approximate. Clock-tree, hold, scan-enable, tap and fill cells belong to no
unit and are drawn in grey. `doc/img/placement.png` and `doc/img/layout.png`
(the routed view, with the M4 to M7 wires longer than 10 um in the colour of
their driving cell) are drawn by `scripts/unit_picture.py` through
`make layout-picture`, from the placed and the final DEF.

**Status: release 1.0, SIGNOFF PASS, at commit 9b5cb64.** `make signoff`
in a fresh clone of that commit rebuilt the level to GDS, passed all 29
checks of the whole sign-off run that apply and the project's own checks,
and `signoff run signoff/checkpoint_alias.toml --release` then passed on the
same layout with nothing pending (run 10). `make handoff` builds the
hand-off set from it, and the release notes (`doc/release.rst`) list its
contents. Memory operations carry their region's parity (`mem_region`), so
the next region's operations enter before the open region commits and a
region end costs no memory cycle. The outline is fixed at a side of
164.16 um.

## Targets

Figures come from run 10, the release run in a fresh clone of commit
9b5cb64, whose layout and figures repeated run 09 exactly. Figures that
rest on the macros' typical-only views are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_core at SS, 0.63 V, 100 C | 1.111 ns, 33 ps setup and 8 ps hold uncertainty, 5% OCV | setup +100.7 ps (SS), hold +15.5 ps (FF), in func and shift; paths through the macros are estimates | sign-off slack, run 10 |
| pclk and scan shift | 100 MHz, asynchronous; shift at 100 MHz | setup +5.32 ns in shift (SS), hold +15.5 ps (FF) | sign-off slack, run 10 |
| Modes | func and shift, full scan, clock gating | 16 chains (15 on clk_core, 1 on pclk) shift correctly in simulation | `make scan-sim`, run 10 |
| Port budgets | per edge, from the mean clock arrival | met; port registers within 12.5 ps of the mean arrival | sign-off sdc and clocks, run 10 |
| Timing exceptions | each with a written reason | 8 path exceptions and 2 case analyses, 11,118 excepted endpoints over both modes, each tabled in the specification | `make exception-report` on run 09's layout, sign-off exceptions in run 10 |
| SLVT share | at most 28% of instances | 0.3% (physical-only cells aside) | `make cell-report` in `make handoff`, run 10 |
| Cell list | no instance outside the approved list | none, with tree, hold, tie, tap and filler cells | `make cell-report` in `make handoff`, run 10 |
| Outline | L-shaped, 46% starting utilization | side 164.16 um, frozen; 51.8% of the L core when routed (cells, taps and macros over 19,507 um2) | `make check-targets DEF=build/flow/final.def` in `make own-checks`, run 10 |
| Size | about 48,000 instances | 49,255 placed cells without fill and taps (corrected planned size) | `make cell-report` in `make handoff`, run 10 |
| Signal routing | M1 to M7 | M2 to M7, 0 global-route overflow, 0 router markers, DRC clean | sign-off routing and drc, run 10 |
| Static IR drop | 3% per rail | VDD 1.31%, VSS 1.40% (estimate) | sign-off ir, run 10 |
| Throughput | 1000 bundles, memory operations and drains per kilocycle, with a region end every 16 operations | 1000, 1000, 1000 | bench `workload`, run 10 |
| Latency | conflict within 4 cycles, forwarded data in 5 | 4 and 5 | bench figures, sign-off goals, run 10 |

Flat timing across a hierarchy does not apply: the block is one flat level.

## What is closed and open

Closed: the specification and its port interface with two regions in
flight, the design review in three rounds (R1 to R31, in `doc/`), the
Murphi models (`make model`, six runs, nine seeded faults, and covers that
show BUFFER_FULL and slot reuse), the RTL at 56 registers, the reference
model and self-checking testbench (11 runs; coverage 100% of lines and
99.4% of branches; mutants 93.3% and 100% in control logic), synthesis,
placement with zero global-route overflow, clock trees, scan chains kept
inside each clock gate's group, routing with a hold repair on the routed
wires, and GDS at full size with equivalence proved, timing in both modes
at all three corners, every timing exception counted and explained, DRC,
LVS, static IR drop, the scan shift and four-state simulations, the
cell-usage report, the floorplan and port-register checks, the hand-off
views with the constraints of both modes and the cell-usage report
(`make handoff`), the release sign-off with `--release`, and CI on a clean
clone of the release commit.

Open:

- Two mutants survive, clock inversions at a shadow register's clock gate
  and at the write clock of alias way 0, which no zero-delay test can show.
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
- The worst hold path is a scan link from QN straight to SI (+15.5 ps at
  FF), where the hold repair stops at its 10 ps margin on the flow's
  extraction.

## Use

You need the installed `signoff` command (the project's sign-off) and the
four design tools for synthesis, place and route, simulation and equivalence
that the README of `tools/` names, with their versions and the step each
runs. The ASAP7 kit is read from
its installed platform folder.

| Command | Does |
|---|---|
| `make ci` | the test command: sign-off checks of the sources (lock, design, bench, mutants, coverage), the flow through placement with the floorplan check, equivalence of the placed netlist, and the early sign-off run; ends with one summary line |
| `make bench` | the testbench runs alone |
| `make place` | synthesis, floorplan, scan, power grid and placement into `build/flow/` |
| `make layout` | the whole flow to the routed GDS in `build/flow/` |
| `make signoff` | the flow to GDS, the whole sign-off run and the project's own checks |
| `make handoff` | the hand-off set (GDS, LEF, Liberty per corner, netlist, SPEF, SDC of both modes, cell-usage report) with a manifest |
| `make cell-report` | the cell-usage report of the routed layout, by class, threshold voltage and removal rule |
| `make exception-report` | the endpoints that each timing exception covers, mode by mode |
| `make layout-picture` | the placed and routed pictures by unit |
| `make own-checks` | scan shift, four-state, cell-usage and target checks on the routed layout |
| `make model` | the Murphi models (outside CI; needs the `rumur` package) |

`build/` is a scratch folder. Every result is rebuilt from committed files,
and a stage is redone only when the content of its inputs changes.
