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

<img src="doc/img/placement.png" width="320" alt="placed layout of checkpoint_alias">

The picture shows the placement of run 07 (L-shaped core, register file in
the west half, alias ways and store-buffer macros in the south-east quarter),
drawn by `make layout-picture` and scaled down.

**Status: SIGNOFF PASS.** `make signoff`, run as one command in a fresh
clone of commit c542b7e (run 08), rebuilt the level to GDS, passed all 29
checks of the whole sign-off run that apply, and passed the project's own
checks. Memory operations carry their region's parity (`mem_region`), so the
next region's operations enter before the open region commits and a region
end costs no memory cycle. The outline is fixed at a side of 164.16 um.

## Targets

Figures come from run 08 (`make signoff` in a fresh clone of commit
c542b7e), whose layout repeated that of run 07 exactly, unless a row says
otherwise. Later commits change only the testbench and the documents, and
CI passed on commit b79e195, the last one that changed the testbench. Figures that rest on the macros' typical-only
views are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_core at SS, 0.63 V, 100 C | 1.111 ns, 33 ps setup and 8 ps hold uncertainty, 5% OCV | setup +67.9 ps (SS), hold +7.3 ps (FF), in func and shift; paths through the macros are estimates | sign-off slack, run 08 |
| pclk and scan shift | 100 MHz, asynchronous; shift at 100 MHz | setup +5.33 ns in shift (SS), hold +7.3 ps (FF) | sign-off slack, run 08 |
| Modes | func and shift, full scan, clock gating | 16 chains (15 on clk_core, 1 on pclk) shift correctly in simulation | `make scan-sim`, run 08 |
| Port budgets | per edge, from the mean clock arrival | met; port registers within 8.8 ps of the mean arrival | sign-off sdc and clocks, run 08 |
| SLVT share | at most 28% of instances | 0.3% (physical-only cells aside) | `make cell-usage`, run 07 (passed again in run 08) |
| Cell list | no instance outside the approved list | none, with tree, hold, tie, tap and filler cells | `make cell-usage`, run 07 (passed again in run 08) |
| Outline | L-shaped, 46% starting utilization | side 164.16 um, frozen; 51.5% of the L core when routed | `make check-targets`, run 07 (passed again in run 08) |
| Size | about 48,000 instances | 49,005 placed cells without fill and taps (corrected planned size) | sign-off placement, run 08 |
| Signal routing | M1 to M7 | M2 to M7, 0 global-route overflow, 0 router markers, DRC clean | sign-off routing and drc, run 08 |
| Static IR drop | 3% per rail | VDD 1.31%, VSS 1.40% (estimate) | sign-off ir, run 08 |
| Throughput | 1000 bundles, memory operations and drains per kilocycle, with a region end every 16 operations | 1000, 1000, 1000 | bench `workload`, run 08 |
| Latency | conflict within 4 cycles, forwarded data in 5 | 4 and 5 | bench figures, sign-off goals |

Flat timing across a hierarchy does not apply: the block is one flat level.
The routed layout is in `doc/img/layout.png` (M8 supply straps on top).

## What is closed and open

Closed: the specification and its port interface with two regions in
flight, the design review in two rounds (R1 to R27, in `doc/`), the Murphi
models (`make model`, five runs and seven seeded faults), the RTL at 56
registers, the reference model and self-checking testbench (11 runs;
coverage 100% of lines and 99.4% of branches; mutants 93.3% and 100% in
control logic), synthesis, placement with zero global-route overflow, clock
trees, routing and GDS at full size with equivalence proved, timing in both
modes at all three corners, DRC, LVS, static IR drop, the scan shift and
four-state simulations, the cell-usage report, the floorplan and
port-register checks, the hand-off views (`make handoff`, rebuilt from run
07's layout), `make signoff` as one command from a fresh clone, and CI.

Open:

- Two mutants survive, clock inversions at a shadow register's clock gate
  and at the write clock of alias way 0, which no zero-delay test can show.
- Hold margin stays thin (+7.3 ps at FF), set by scan links that still
  cross clock gates.
- Regions of fewer than 5 memory operations leave 5 - m idle memory cycles
  each, because a one-bit parity holds only two uncommitted regions (design
  review R25).
- The four-state check finds 799 data-path flops unknown when `fe_ready`
  rises (no reset by design, among them the 256 region bits of the table);
  none reached an output in its stimulus.
- The Murphi models are cut to three memory operations a run and leave out
  slot reuse and BUFFER_FULL.
- A continuous stream of forwarding loads holds the drain back for as long
  as it lasts, since the buffer read goes to the load.
- The DRC deck runs on 58 of the die's 289 windows, as sign-off samples
  large dies. The shift-mode SDC is not in the hand-off set.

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
| `make handoff` | the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) with a manifest |
| `make own-checks` | scan shift, four-state, cell-usage and target checks on the routed layout |
| `make model` | the Murphi models (outside CI; needs the `rumur` package) |

`build/` is a scratch folder. Every result is rebuilt from committed files,
and a stage is redone only when the content of its inputs changes.
