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

The picture shows the placement of run 02 (L-shaped core, register file in
the west half, alias ways and store-buffer macros in the south-east quarter),
drawn by `make layout-picture` and scaled down.

**Status: SIGNOFF PASS.** The whole sign-off run on the committed state
(run 05: commit cd2bf97, on the layout rebuilt from an empty build folder at
commit 3f3e3a1) passed all 29 checks that apply, and the project's own
checks passed on the same layout. The steps were run one by one (`make
layout`, the whole run, `make own-checks`), not yet as one `make signoff`
from a fresh clone. The RTL is frozen, with the outline fixed at a side of
164.16 um.

## Targets

Figures come from run 04 (layout of commit 3f3e3a1, whole sign-off run),
unless a row says otherwise. Figures that rest on the macros' typical-only
views are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_core at SS, 0.63 V, 100 C | 1.111 ns, 33 ps setup and 8 ps hold uncertainty, 5% OCV | setup +57.0 ps (SS), hold +6.8 ps (FF), in func and shift; paths through the macros are estimates | sign-off slack, run 04 |
| pclk and scan shift | 100 MHz, asynchronous; shift at 100 MHz | setup +5.31 ns in shift (SS), hold +6.8 ps (FF) | sign-off slack, run 04 |
| Modes | func and shift, full scan, clock gating | 16 chains (15 on clk_core, 1 on pclk) shift correctly in simulation; 100 clock gates | `make scan-sim`, run 04 |
| Port budgets | per edge, from the mean clock arrival | met; port registers within 14 ps of the mean arrival | sign-off sdc and clocks, run 04 |
| SLVT share | at most 28% of instances | 0.5% (physical-only cells aside) | `make cell-usage`, run 04 |
| Cell list | no instance outside the approved list | none, with tree, hold, tie, tap and filler cells | `make cell-usage`, run 04 |
| Outline | L-shaped, 46% starting utilization | side 164.16 um, 45.4% at the floorplan, 50.7% of the L core when routed, frozen | run 04 |
| Size | about 48,000 instances | 48,986 placed cells without fill and taps (corrected planned size) | sign-off placement, run 04 |
| Signal routing | M1 to M7 | M2 to M7, 0 router markers, DRC clean | sign-off routing and drc, run 04 |
| Static IR drop | 3% per rail | VDD 0.89%, VSS 0.97% (estimate) | sign-off ir, run 04 |
| Throughput | 1000 bundles, memory operations and drains per kilocycle | 1000, 1000, 1000 | bench `workload` |
| Latency | conflict within 4 cycles, forwarded data in 5 | 4 and 5 | bench figures, sign-off goals |

Flat timing across a hierarchy does not apply: the block is one flat level.
The routed layout is in `doc/img/layout.png` (M8 supply straps on top).

## What is closed and open

Closed: the specification and its port interface, the review table and the
protocol model report (all in `doc/`), the Murphi models (`make model`), full
RTL at 56 registers (frozen), reference model and self-checking testbench
(11 runs; coverage 100% of lines and 99.3% of branches; mutants 90% and 100%
in control logic), synthesis, placement, clock trees, routing and GDS at
full size with equivalence proved, timing in both modes at all three
corners, DRC, LVS, static IR drop, the scan shift and four-state
simulations, the cell-usage report, the floorplan and port-register checks,
the hand-off views (`make handoff`), and CI.

Open: `make signoff` as one command from a fresh clone; global routing
leaves 12 tracks of overflow over the alias macros since the grid was
densified, which the detailed router clears; three mutants survive that no
zero-delay test can show (two clock inversions and one reset value of a bit
read only when valid).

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
