# Hanley-ARS

Hanley-ARS is the adaptive-routing cell scheduler and reorder block of a
switch fabric element, in ASAP7 at 800 MHz. Four identical slices
(`ars_slice`, hardened once and placed four times) each move one 64-byte
cell per cycle in each direction over eight 64-bit fabric links. The top
level (`hanley_ars`) ranks the slices for each ingress cell from
per-destination group loads, drives the 4 x 512-bit ingress crossbar and
holds the egress buffers. On receive, each slice restores per-source order
before the cell leaves on its egress device port.

![Routed slice, run r63](runs/r63_slice_routed.png)

The design is **not signed off**. Both levels are routed, streamed to GDS
and run through a whole sign-off in both modes at every corner. Every
check of the slice passes on its layout of run r63: the whole run r64
passes all but the four checks of the constraints audit, which it
stopped at the hour, and those four pass in a run of their own with a
longer time-out. The top's run r67 passes placement, crossings,
equivalence, the bench, coverage, mutants, gate simulation, DRC, LVS,
routing, the drop and the electrical limits, and misses setup by 32.7 ps on one
port path.
What is open stands in signoff/pending and below.

## Targets and results

Each figure names the run that made it (runs/runs.csv and the records in
runs/). The slice's layout of run r63 was built at commit a8622fb, and
the top's of run r67 at ee0ecc4, where its sign-off ran. The flow at HEAD
rebuilds both byte for byte (DEF and netlist compared, the top with the
run's seven threads). "bench" is the
testbench of commit 7436fb8 on the frozen RTL, and
"check" is one of the project's own scripts. Every figure rests on the
register files' typical-only timing model, so timing near them is an
estimate. Figures of the top from the router are its own extraction, not
the sign-off's.

| Target | Limit | Slice | Top | Run |
|---|---|---|---|---|
| Setup at SS, 1.25 ns, 38 ps uncertainty, 5% OCV | slack >= 0 | +37.3 ps, sign-off | -32.7 ps, sign-off (21 endpoints) | r64, r67 |
| Hold at FF, 10 ps uncertainty | slack >= 0 | +6.8 ps, sign-off | +9.3 ps, sign-off | r64, r67 |
| Slew at SS | 320 ps | 0 pins over, worst 265 ps | 0 pins over | r64, r67 |
| Throughput per slice and direction | >= 990 cells per 1,000 cycles | 708 receiving with 32% of cells held, 998 transmitting | | r69 |
| Ingress to first link word, idle | <= 16 cycles | 12 | | bench |
| Scan chains, shift at 100 MHz | <= 400 flops | 48 chains of 63 to 323, shift passes | 288 chains of 63 to 323, shift passes | check on r63, r67 |
| SLVT share of cells | <= 35% | 0.8% | 3.4% | check on r63, r67 |
| Utilization with spares | 56% at placement | 58.8% routed | | r64 |
| Channels between slices | <= 8 um | | 4.056 um | r45 on |
| Outline | slice 1:2, top about 5:1 | 230.04 x 115.02 um | 932.364 x 204.66 um (4.56:1) | r61, r34 on |
| Spare cells | >= 2% of cell area, every site within 25 um | 2.64%, 20.1 um | 3.32%, 23.7 um | check on r63, r67 |
| Static IR drop | slice 1%, top 2% | 0.47% (VDD), 0.44% (VSS) | 1.93% (VDD), 1.82% (VSS) | r64, r67 |
| DRC and LVS | clean | 0 router and 0 DRC violations, LVS passes | 0 router and 0 DRC violations, LVS passes | r64, r67 |
| Synthesized logic cells | 1.5 x planned (81,000 slice, 48,000 top) | 49,390 | 48,356 | r64, r67 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 29 of 30, 18 of 20 (r64); 29 of 30, 20 of 20 with the bench of 51ff745 | 28 of 30, 19 of 20 | r64, r67 |
| Coverage | 90% of lines and branches | 99.9%, 99.6% | | r64 |
| Four-state reset, control outputs known | after reset | passes on the RTL and both routed netlists | | check on r63, r67 |
| Flat timing and clock arrivals | slack >= 0, arrivals within 30 ps | | fails: hold -16.9 ps at SS and -14.6 ps at FF at input ports, and the top's registers 72 to 93 ps after the slices' (func) | check on r64, r67 |

The RTL is frozen at commit b8082ab (doc/plan.rst, section 1), with the
outlines ars_slice 230.04 x 115.02 um (26,459.2 um2) and hanley_ars
932.364 x 204.66 um (190,817.6 um2). The top's first outline at 5:1 did
not route (run r33).

The slice synthesizes to about 1.8 times the plan's 27,000 cells, so the
number of reorder contexts is 32, the lowest allowed (doc/plan.rst,
section 5.4).

## What is closed and what is open

Closed: the slice's slew (r63, the scan enable's tree), the top's
electrical limits and port buffers (r67), the project's own checks on the
routed levels (Vt mix, spares, scan shift and the four-state reset on r63
and r67), the specification (doc/interface.rst), the plan and its review
with the cases of a second review (doc/design_review.rst, findings 15 to
20), the Murphi models (`make model`, all six runs pass, doc/protocol_models.rst),
the RTL of both levels (frozen), the self-checking testbench with its
reference model (eleven runs in lockstep), the constraints of both modes,
the flow of both levels to GDS with the hand-off views (`make views-slice`,
`make views-top`), and `make signoff`, which rebuilds every level and runs
the command and the project's own checks.

Open, each listed in signoff/pending with its figure where the sign-off
command judges it:

- the top's setup: one path from dev_in3_valid to the clock gate of port
  3's ingress stage g1 is 32.7 ps short at SS (21 endpoints, r67). The
  gate's clock pin arrives 343 ps before the registers' mean, from which
  the port's budget counts;
- the top's constraints audit (sdc, clocks, constrained, exceptions):
  in run r67 it had not ended after 180 minutes (patience = 3) in the
  shift mode, so these four checks have no verdict. The slice's four
  audit checks, stopped at the hour in
  r64, pass in a run of their own on the same layout with a longer
  time-out (2 h 12 min);
- the top's levels check, which finds no whole slice run that passed on
  the slice's GDS (r64 ended FAIL on its audit's time-out alone);
- the top's synthesized count, 48,356 logic cells against 48,000 (r67);
- flat timing across the hierarchy (check on the netlists of r64 and
  r67): in the functional mode, hold misses at input ports of 16.9 ps at
  SS and 14.6 ps at FF, and the top's own registers clocked 72 to 93 ps
  after the slices' at SS, against the 30 ps that the plan allows (runs/
  r63_scan_enable_link_band.rst, section 5); in the shift mode, hold
  misses of 22.3 ps at FF and 22.8 ps at SS, with 71,232 of the clk_core
  registers untimed, since the timer passes no edge through a clock gate
  held open;
- receive throughput: the workload receives with a third of its cells
  held and gives 708 cells per 1,000 cycles (r69), the engine's limit of
  1/(1+h) less its hold-cap searches, and about 5% less again at 64 and
  96 contexts (`make bench-contexts`);
- the slice's mutant 17, which no port can show. The top's mutants 11
  and 92 (r67) and the slice's mutants 99 and 109 now fail the bench on
  copies of the RTL mutated by hand (commits a29b673, b6806c9, 5ea256c
  and 51ff745). The mutant check alone on the slice with the bench of
  51ff745 catches 29 of 30, and 20 of 20 in control logic. The mutant
  check has not been run with the cases of a29b673 and b6806c9;
- a reorder window over all held cells: order is kept only while at most
  16 later cells of a source overtake a cell (interface specification,
  section 9.4);
- stepping B.

Known weaknesses: receive throughput falls to 1/(1+h) when a fraction h
of cells is held, since the engine does one operation or one release
step per cycle; the scan ports' multicycle paths in func mode are
exercised only in gate-level simulation, where every scan_in bit toggles
in every run with scan_en asserted low;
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
| doc/ | interface specification, plan, design review, protocol models, integration notes (integration.rst) |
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

The hand-off views of both levels, with the constraints of both modes,
one folder a level in build/views (Hanley-ARS Integration Notes,
section 2):

    make views

Other targets: `make bench` (all testbench runs), `make bench-contexts`
(the workload at 64 and 96 reorder contexts), `make model` (Murphi),
`make route-slice`, `make route-top`, `make views-slice` and
`make views-top` (hand-off views: LEF, Liberty at each corner, netlist,
parasitics, constraints and GDS), `make checks` (the project's own
checks), and `make signoff`, which rebuilds every level to GDS and runs
the sign-off command on each level and the project's own checks. The flow
stops after synthesis if its log shows a net that nothing declares or one
read with no driver.
