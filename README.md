# Hanley-ARS

Hanley-ARS is the adaptive-routing cell scheduler and reorder block of a
switch fabric element, in ASAP7 at 800 MHz. Four identical slices
(`ars_slice`, hardened once and placed four times) each move one 64-byte
cell per cycle in each direction over eight 64-bit fabric links. The top
level (`hanley_ars`) ranks the slices for each ingress cell from
per-destination group loads, drives the 4 x 512-bit ingress crossbar and
holds the egress buffers. On receive, each slice restores per-source order
before the cell leaves on its egress device port.

![Routed slice, run r28](runs/r28_slice_routed.png)

The design is **not signed off**. The slice is routed, and its whole
sign-off run (r28) passes timing in both modes at every corner, DRC, LVS,
equivalence, crossings, the bench and coverage, and fails three items: the
mutation bar, gate simulation (a fault of the bench, since mended and not
yet run again) and the VDD drop. The top is synthesized and placed on the
frozen RTL; its clock tree, routing and sign-off are in progress.

## Targets and results

Each figure names the run that made it (runs/runs.csv and the records in
runs/). "bench" is the testbench on the RTL at commit 23d9b5f, and "check"
is one of the project's own scripts. Figures from placement rest on ideal
clocks and estimated wires, and every figure rests on the register files'
typical-only timing model, so they are estimates.

| Target | Limit | Slice | Top | Run |
|---|---|---|---|---|
| Setup at SS, 1.25 ns, 38 ps uncertainty, 5% OCV | slack >= 0 | +32.2 ps, routed, sign-off | +1.3 ps placed, before the RTL freeze | r28, r19 |
| Hold at FF, 10 ps uncertainty | slack >= 0 | +6.4 ps, routed, sign-off | not yet routed | r28 |
| Throughput per slice and direction | >= 990 cells per 1,000 cycles | 998 | | bench |
| Ingress to first link word, idle | <= 16 cycles | 12 | | bench |
| Scan chains, shift at 100 MHz | <= 400 flops | 323 | 296 | r18, r19 |
| SLVT share of cells | <= 35% | 1.2% | 4.6% | r28, check on r19 |
| Utilization with spares | 56% at placement | 56.1% placed, 58.7% routed | | r11, r28 |
| Channels between slices | <= 8 um | | 4.05 um | r13 |
| Outline | slice 1:2, top about 5:1 | 230.04 x 115.02 um | 932.31 x 186.57 um | r11, r13 |
| Spare cells | >= 2% of cell area, every site within 25 um | 2.79%, 22.2 um | 3.12%, 23.3 um | check on r18, r19 |
| Static IR drop | slice 1%, top 2% | 1.035% (VDD), 0.975% (VSS) | not yet measured | r28 |
| DRC and LVS | clean | 0 router and 0 DRC violations, LVS passes | not yet routed | r28 |
| Synthesized logic cells | 1.5 x planned (81,000 slice, 48,000 top) | 49,182 | 48,061 | r28, size check |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 25 of 30, 18 of 20 | 29 of 30, 20 of 20 | r28, CI set |
| Coverage | 90% of lines and branches | 99.9%, 99.6% | | r28 |

The RTL is frozen at commit 23d9b5f, with the outlines ars_slice
230.04 x 115.02 um (26,459.2 um2) and hanley_ars 932.31 x 186.57 um
(173,941.1 um2).

The slice synthesizes to about 1.8 times the plan's 27,000 cells, so the
number of reorder contexts is 32, the lowest allowed (doc/plan.rst,
section 5.4).

## What is closed and what is open

Closed: the specification (doc/interface.rst), the plan and its review
(doc/plan.rst, doc/design_review.rst), the Murphi models of the receive
protocol, the reorder pipeline and the ager (`make model`, all six runs
pass), the RTL of both levels (frozen), the self-checking testbench with
its reference model (ten runs in lockstep), the constraints of both modes,
the flow of both levels through placement, and the slice through routing,
GDS and one whole sign-off run.

Open, each listed in signoff/pending with its figure where the sign-off
command judges it:

- the top's clock tree, routing, GDS and sign-off, and flat timing across
  the hierarchy on routed netlists;
- the slice's mutation bar (25 of 30), its gate simulation after the bench
  fix, and its VDD drop (1.035% against 1%);
- the top's synthesized count, 48,061 logic cells against 48,000;
- a routed run of the slice on the flow as committed, which has changed
  since r28 (register-file straps, hold repair in both modes);
- stepping B.

The slice's figures and the bench's come from the RTL of commit 23d9b5f
(run r28); the top's placed figures (r19) come from the RTL of commit
24cba30, before the top's register polarity change of commit 3c25a1a.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL: common/ wrappers and ring node, slice/, top/, macros/ (register-file models) |
| tb/ | testbench, reference model, link partners, device drivers, ring master |
| doc/ | interface specification, plan, design review, protocol models |
| murphi/ | Murphi models of the receive protocol, reorder pipeline and ager |
| constraints/ | SDC of each level and mode |
| flow/ | OpenROAD-flow-scripts configuration and floorplan, pin, grid, scan and spare scripts |
| scripts/ | the project's own checks (floorplan, Vt mix, spares, scan shift, four-state reset, flat timing) |
| signoff/ | sign-off configurations, locked limits and the pending list |
| runs/ | run table, run records, layout pictures and report excerpts |
| tools/ | everything that names a particular tool: synthesis script, tool commands, versions |
| tests/ | inputs that the project's checks are seen to fail on |

## Tools

The project needs the sign-off command `signoff` (version 1.6d), which
judges every level; only its SIGNOFF PASS counts as signed off. Synthesis,
the router, the simulator and the equivalence checker are named, with
their versions and the step each runs, in tools/README.rst. Open tools
(OpenROAD, OpenROAD-flow-scripts, Yosys, Verilator, KLayout) do the rest.
`make model` needs the Debian package `rumur`.

## Use

The test command, which CI runs through .ci/run:

    make test

It runs the sign-off command's lock, design, bench, mutant and coverage
checks on the top, the slice's flow through global placement with the equivalence proof
of its netlist, the early sign-off of both levels, and the floorplan check.

Other targets: `make bench` (all testbench runs), `make model` (Murphi),
`make place-slice`, `make place-top`, `make checks` (the project's own
checks).
