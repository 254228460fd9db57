# Hanley-ARS

Hanley-ARS is the adaptive-routing cell scheduler and reorder block of a
switch fabric element, in ASAP7 at 800 MHz. Four identical slices
(`ars_slice`, hardened once and placed four times) each move one 64-byte
cell per cycle in each direction over eight 64-bit fabric links. The top
level (`hanley_ars`) ranks the slices for each ingress cell from
per-destination group loads, drives the 4 x 512-bit ingress crossbar and
holds the egress buffers. On receive, each slice restores per-source order
before the cell leaves on its egress device port.

![Routed slice, run r61](runs/r61_slice_routed.png)

The design is **not signed off**. Both levels are routed and streamed to
GDS. The slice's whole sign-off run on the RTL as now frozen (r61) passes
timing in both modes at every corner, DRC, LVS, equivalence, crossings,
the bench, gate simulation from every start, mutants, coverage and the
drop, and misses the slew limit on 11 pins by up to 17 ps. The top is
routed without router faults on the slice of the frozen RTL (r46, r47).
Its sign-off of r46 (every check but drc and the function checks) passes
placement, crossings, LVS, routing and the drop (1.92% VDD, 1.84% VSS),
and r47 passes slack; one scan-enable leaf is 7 ps over the slew limit,
and four constraint checks timed out. These stand in signoff/pending.

## Targets and results

Each figure names the run that made it (runs/runs.csv and the records in
runs/). "bench" is the testbench of commit 7436fb8 on the frozen RTL, and
"check" is one of the project's own scripts. Every figure rests on the
register files' typical-only timing model, so timing near them is an
estimate. Figures of the top from the router are its own extraction, not
the sign-off's.

| Target | Limit | Slice | Top | Run |
|---|---|---|---|---|
| Setup at SS, 1.25 ns, 38 ps uncertainty, 5% OCV | slack >= 0 | +45.9 ps, routed, sign-off | +12.8 ps, sign-off | r61, r47 |
| Hold at FF, 10 ps uncertainty | slack >= 0 | +6.4 ps, routed, sign-off | +7.6 ps, sign-off | r61, r47 |
| Slew at SS | 320 ps | 11 pins over, worst 337 ps | 1 pin over, 327 ps | r61, r47 |
| Throughput per slice and direction | >= 990 cells per 1,000 cycles | 998 | | bench |
| Ingress to first link word, idle | <= 16 cycles | 12 | | bench |
| Scan chains, shift at 100 MHz | <= 400 flops | 48 chains of 63 to 323, shift passes | 288 chains of 63 to 323, shift passes | check on r61, r45 |
| SLVT share of cells | <= 35% | 0.9% | 5.0% | check on r61, r45 |
| Utilization with spares | 56% at placement | 58.7% routed | | r61 |
| Channels between slices | <= 8 um | | 4.056 um | r45 |
| Outline | slice 1:2, top about 5:1 | 230.04 x 115.02 um | 932.364 x 204.66 um (4.56:1) | r61, r34 on |
| Spare cells | >= 2% of cell area, every site within 25 um | 2.64%, 20.1 um | 3.56%, 22.6 um | check on r61, r45 |
| Static IR drop | slice 1%, top 2% | 0.47% (VDD), 0.44% (VSS) | 1.92% VDD, 1.84% VSS | r61, r46 |
| DRC and LVS | clean | 0 router and 0 DRC violations, LVS passes | 0 router faults | r61, r45 |
| Synthesized logic cells | 1.5 x planned (81,000 slice, 48,000 top) | 49,390 | 48,037 | r61, r38 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 29 of 30, 18 of 20 | 29 of 30, 20 of 20 | r61, CI set |
| Coverage | 90% of lines and branches | 99.9%, 99.6% | | r61 |

The RTL is frozen at commit b8082ab (doc/plan.rst, section 1), with the
outlines ars_slice 230.04 x 115.02 um (26,459.2 um2) and hanley_ars
932.364 x 204.66 um (190,817.6 um2). The top's first outline at 5:1 did
not route (run r33).

The slice synthesizes to about 1.8 times the plan's 27,000 cells, so the
number of reorder contexts is 32, the lowest allowed (doc/plan.rst,
section 5.4).

## What is closed and what is open

Closed: the specification (doc/interface.rst), the plan and its review
with the cases of a second review (doc/design_review.rst, findings 15 to
20), the Murphi models (`make model`, all six runs pass, doc/protocol_models.rst),
the RTL of both levels (frozen), the self-checking testbench with its
reference model (eleven runs in lockstep), the constraints of both modes,
the flow of both levels to GDS with the hand-off views (`make views-slice`,
`make views-top`), and `make signoff`, which rebuilds every level and runs
the command and the project's own checks.

Open, each listed in signoff/pending with its figure where the sign-off
command judges it:

- the slice's slew: 11 pins up to 17 ps over the 320 ps limit at SS on
  one chain of repair buffers (r61), for a scripted ECO on the routed
  database;
- the top's whole sign-off: drc and the function checks were not run on
  r46 or r47, the constraint checks timed out on shared cores, one
  scan-enable leaf is over the slew limit, and the gate simulation row
  is that of r38, before the bench's reset fix;
- the top's synthesized count, 48,037 logic cells against 48,000 (r38);
- flat timing across the hierarchy on the routed netlists, not run since
  the RTL changed;
- the four-state reset check: it passes on the RTL, and on the routed top
  (r45) it stops because the decap cells of the netlist have no model in
  the check, so it fails as a check that cannot run;
- directed tests for the slice's control mutants 93, 99 and 109, which
  survive while the bar is met;
- a reorder window over all held cells: order is kept only while at most
  16 later cells of a source overtake a cell (interface specification,
  section 9.4);
- stepping B.

Known weaknesses: receive throughput falls to 1/(1+h) when a fraction h
of cells is held, since the engine does one operation or one release
step per cycle; the scan ports' multicycle paths in func mode rest on
the written case analysis (scan_en is 0), with no testbench assertion;
the bench checks receive credits and egress timing within a window; the
register files' read data is taken to hold while the read enable is low,
which their timing view does not state; and the RTL simulator starts the
registers without reset at zero, so that only gate simulation from random
starts exercises their power-up values.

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
`make route-slice`, `make route-top`, `make views-slice` and
`make views-top` (hand-off views: LEF, Liberty at each corner, netlist,
parasitics, constraints and GDS), `make checks` (the project's own
checks), and `make signoff`, which rebuilds every level to GDS and runs
the sign-off command on each level and the project's own checks. The flow
stops after synthesis if its log shows a net that nothing declares or one
read with no driver.
