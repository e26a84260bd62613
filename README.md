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

**Status: not signed off.** The block is placed at full size; clock trees,
routing, GDS and the whole sign-off run are open.

## Targets

Figures come from commit 726c969 (runs 01 and 02 in `runs/`) and the bench
at commit 4337256, unless a row says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_core at SS, 0.63 V, 100 C | 1.111 ns, 33 ps setup and 8 ps hold uncertainty, 5% OCV | placement, ideal clocks: WNS 0, worst slack +99 ps; hold not yet timed | run 02 |
| Modes | func and shift, full scan, clock gating | 16 chains stitched (15 on clk_core, 1 on pclk), 100 clock gates; shift not yet timed | run 02 |
| Port budgets | per edge, from the mean clock arrival | constraints written; judged by the early sign-off run in CI | `constraints/` |
| SLVT share | at most 28% of instances | 3.7% of placed instances | run 02 |
| Outline | L-shaped, 46% starting utilization | side 164.16 um, 45.4% at the floorplan, 47.3% placed (not yet frozen) | run 02 |
| Size | about 48,000 instances | 44,150 placed at 56 registers | runs 01, 02 |
| Signal routing | M1 to M7 | not routed | open |
| Static IR drop | 3% per rail | not analysed | open |
| Throughput | 1000 bundles, memory operations and drains per kilocycle | 1000, 1000, 1000 (bench `workload`) | bench |
| Latency | conflict within 4 cycles, forwarded data in 5 | asserted in every bench run (trap in t+4, FALSE_MATCH and data in t+5) | bench |
| Cell list | no instance outside the approved list | none in the synthesized and placed netlists | run 02 |

## What is closed and open

Closed: the specification and its port interface, the review table (all in
`doc/`), full RTL at 56 registers, reference model and
self-checking testbench (11 runs pass in the simulator and in the sign-off
bench check), mutants (27 of 30 and 20 of 20 in control logic in the last
measurement), coverage (above 90% of lines and branches), synthesis and
placement at full size on the designed floorplan with equivalence proved,
and CI.

Open: the Murphi models of the store-buffer protocol, clock trees, routing,
GDS, the whole sign-off run in both modes, the project's own scan shift and
four-state simulations, the cell-usage report, IR drop, and RTL freeze.
`signoff/pending` lists each sign-off miss once a whole run has been made.

## Use

You need the installed `signoff` command (the project's sign-off) and the
four design tools for synthesis, place and route, simulation and equivalence
that the README of `tools/` names, with their versions and the step each
runs. The ASAP7 kit is read from
its installed platform folder.

| Command | Does |
|---|---|
| `make ci` | the test command: sign-off checks of the sources (lock, design, bench, mutants), the flow through placement with the floorplan check, equivalence of the placed netlist, and the early sign-off run; ends with one summary line |
| `make bench` | the testbench runs alone |
| `make place` | synthesis, floorplan, scan, power grid and placement into `build/flow/` |
| `make model` | the Murphi models (outside CI; needs the `rumur` package) |

`build/` is a scratch folder. Every result is rebuilt from committed files,
and a stage is redone only when the content of its inputs changes.
