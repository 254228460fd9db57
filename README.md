# Hanley-ARS

Hanley-ARS is the adaptive-routing cell scheduler and reorder block of a
switch fabric element, in ASAP7 at 800 MHz. Four identical slices
(`ars_slice`, hardened once and placed four times) each move one 64-byte
cell per cycle in each direction over eight 64-bit fabric links. The top
level (`hanley_ars`) ranks the slices for each ingress cell from
per-destination group loads, drives the 4 x 512-bit ingress crossbar and
holds the egress buffers. On receive, each slice restores per-source order
before the cell leaves on its egress device port.

![Slice placement, run r18](runs/r18_slice_placement.png)

The design is **not signed off**. Both levels are placed and meet setup at
the slow corner before the clock tree; routing and the whole sign-off run
are the open work listed below.

## Targets and results

Each figure names the run that made it (runs/runs.csv and the records in
runs/). Figures from placement rest on ideal clocks, estimated wires and a
typical-only model of the register files, and are estimates.

| Target | Limit | Slice | Top | Run |
|---|---|---|---|---|
| Setup at SS, 1.25 ns, 38 ps uncertainty, 5% OCV | WNS >= 0 | +70.4 ps placed (estimate) | +1.3 ps placed (estimate) | r18, r19 |
| Hold at FF, 10 ps uncertainty | >= 0 | not yet routed | not yet routed | |
| Throughput per slice and direction | >= 990 cells per 1,000 cycles | 998 (testbench workload run) | | bench |
| Ingress to first link word, idle | <= 16 cycles | 12 (testbench latency run) | | bench |
| Scan chains, shift at 100 MHz | <= 400 flops | 323 | 296 | r18, r19 |
| SLVT share of cells | <= 35% | 4.9% | 4.6% | placed, check-vt |
| Utilization with spares | 56% | 56.1% | | r11 |
| Channels between slices | <= 8 um | | 4.05 um | r13 |
| Outline | slice 1:2, top about 5:1 | 230.04 x 115.02 um | 932.31 x 186.57 um | r11, r13 |
| Spare cells | >= 2% of cell area, every site within 25 um | 2.79%, 22.2 um | 3.12%, 23.3 um | placed, check-spares |
| Static IR drop | slice 1%, top 2% | not yet measured | not yet measured | |
| Synthesized cells | 1.5 x planned (81,000 slice, 48,000 top) | 49,478 | 48,158 | r14, synth-top |

The RTL is frozen at commit 23d9b5f, with the outlines ars_slice
230.04 x 115.02 um (26,459.2 um2) and hanley_ars 932.31 x 186.57 um
(173,941.1 um2).

The slice synthesizes to about 1.8 times the plan's 27,000 cells, so the
number of reorder contexts is 32, the lowest allowed (doc/plan.rst,
section 5.4).

## What is closed and what is open

Closed: the specification (doc/interface.rst), the plan and its review
(doc/plan.rst, doc/design_review.rst), the Murphi models of the receive
protocol, the reorder pipeline and the ager (`make model`), the RTL of both
levels, the self-checking testbench with its reference model, the
constraints of both modes, and the flow of both levels through placement.

Open, each listed in signoff/pending where the sign-off command judges it:

- clock trees, routing, GDS and the whole sign-off run of both levels;
- the mutation and coverage bars of the testbench;
- IR drop, flat timing across the hierarchy and hold on the routed design;
- stepping B.

The figures above were taken from the runs named in the table, on the RTL
of the commit that last changed this file.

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

It runs the sign-off command's lock, design, bench and mutant checks on the
top, the slice's flow through global placement with the equivalence proof
of its netlist, the early sign-off of both levels, and the floorplan check.

Other targets: `make bench` (all testbench runs), `make model` (Murphi),
`make place-slice`, `make place-top`, `make checks` (the project's own
checks).
