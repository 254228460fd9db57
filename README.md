# Hanley-ARS

Hanley-ARS is the adaptive-routing cell scheduler and reorder block of a
switch fabric element, in ASAP7 at 800 MHz. Four identical slices
(`ars_slice`, hardened once and placed four times) each move one 64-byte
cell per cycle in each direction over eight 64-bit fabric links. The top
level (`hanley_ars`) ranks the slices for each ingress cell from
per-destination group loads, drives the 4 x 512-bit ingress crossbar and
holds the egress buffers. On receive, each slice restores per-source order
before the cell leaves on its egress device port.

![Routed slice, run r84](runs/r84_slice_routed.png)

The design is **not signed off**. The current layouts are the slice of
run r84 and the top of run r86, on the RTL frozen at commit 3b175dc. The
slice's whole sign-off on r84 passes every design check, the constraints
audit included, and fails only `record`, whose recorded figures predate
the current RTL. The top of r86 meets setup (+11.7 ps), hold (+3.9 ps)
and the electrical limits at sign-off. The rest of its whole sign-off
has not run on it: the top's last whole run (r67) failed on setup at one
port, its audit and its levels check, and the audit alone passed on the
layout of r77 (run r81). Flat timing of the two levels misses setup at SS
by 8.4 ps and hold at FF by 1.0 ps, and the clock arrivals miss the
plan's 30 ps (runs/r85_top_flat.rst, runs/r86_top_port_hold.rst).
What is open stands in signoff/pending and below.

## Targets and results

Each figure names the run that made it (runs/runs.csv and the records in
runs/). The slice's layout of run r63 was built at commit a8622fb, the
top's of run r67 at ee0ecc4, where its whole sign-off ran, the top's of
run r77 at 0251a1b, the slice's of run r80 on the RTL of 2e3da59 with
the flow of 5a6dd77, the top's of run r83 on that slice with the
flow of b72a760, the slice's of run r84 and the top's of run r85 on
the RTL of 3b175dc with the flow of 82808b4, and the top's of run r86
with the flow of 332495a. "bench" is the testbench of commit 7436fb8 on the
frozen RTL of b8082ab, "bench 2e3da59" that of the two-path engine, and
"check" is one of the project's own scripts. Every figure
rests on the register files' typical-only timing model, so timing near
them is an estimate. Figures of the top from the router are its own
extraction, not the sign-off's.

| Target | Limit | Slice | Top | Run |
|---|---|---|---|---|
| Setup at SS, 1.25 ns, 38 ps uncertainty, 5% OCV | slack >= 0 | +37.3 ps (r64), +58.6 ps (r80, two-path engine), +47.2 ps (r84), sign-off | +14.0 ps (r77), +6.6 ps (r83), +24.6 ps (r85), +11.7 ps (r86), sign-off | r64, r80, r84, r77, r83, r85, r86 |
| Hold at FF, 10 ps uncertainty | slack >= 0 | +6.8 ps (r64), +11.9 ps (r80), +10.2 ps (r84), sign-off | +13.4 ps (r77), +6.4 ps (r83), +7.5 ps (r85), +3.9 ps (r86), sign-off | r64, r80, r84, r77, r83, r85, r86 |
| Slew at SS | 320 ps | 0 pins over, worst 265 ps (r64); 0 pins over (r80, r84) | 0 pins over (r77, r83, r85, r86) | r64, r80, r84, r77, r83, r85, r86 |
| Throughput per slice and direction | >= 990 cells per 1,000 cycles | 997 receiving with 29% of cells held (two-path engine), 708 on the frozen engine; 998 transmitting | | bench 2e3da59, r69 |
| Ingress to first link word, idle | <= 16 cycles | 12 | | bench |
| Scan chains, shift at 100 MHz | <= 400 flops | 48 chains of 63 to 323, shift passes | 288 chains of 63 to 323, shift passes | check on r63, r77 |
| SLVT share of cells | <= 35% | 0.8% | 5.6% | check on r63, r77 |
| Utilization with spares | 56% at placement | 58.8% routed (frozen engine); 60.2% at placement and 62.7% routed (two-path engine); 62.8% routed (r84), listed open in flow/open_targets | | r64, CI on 2e3da59, r80, r84 |
| Channels between slices | <= 8 um | | 4.056 um | r45 on |
| Outline | slice 1:2, top about 5:1 | 230.04 x 115.02 um | 932.364 x 204.66 um (4.56:1) | r61, r34 on |
| Spare cells | >= 2% of cell area, every site within 25 um | 2.64%, 20.1 um | 3.58%, 23.7 um | check on r63, r77 |
| Static IR drop | slice 1%, top 2% | 0.47% (VDD), 0.44% (VSS) (r64); 0.47% (r84) | 1.93% (VDD), 1.82% (VSS) | r64, r84, r67 |
| DRC and LVS | clean | 0 router and 0 DRC violations, LVS passes | 0 router and 0 DRC violations, LVS passes | r64, r67 |
| Synthesized logic cells | slice 81,000 (1.5 x planned), top 87,400 (twice the top's 43,700) | 49,390 | 48,356 | r64, r67 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 29 of 30, 18 of 20 (r64); 27 of 30, 20 of 20 (r84, whole run) | 28 of 30, 19 of 20 (r67); 30 of 30, 20 of 20 (CI on 3a1d2e3) | r64, r84, r67, CI |
| Coverage | 90% of lines and branches | 99.9%, 99.6% | | r64 |
| Four-state reset, control outputs known | after reset | passes on the RTL and both routed netlists | | check on r63, r77 |
| Flat timing and clock arrivals | slack >= 0, arrivals within 30 ps | | r85: setup +6.8 ps at SS, hold -12.0 ps at FF at input ports; r86: setup -8.4 ps at SS at device inputs, hold -1.0 ps at FF from a slice into the top; both: slices 21 to 29 ps after the top's mean at SS and 24 to 41 ps before it at FF, port registers up to +48.3 ps from the mean | check on r85, r86 |

The RTL was frozen at commit b8082ab, where every layout up to run r77
was built; r80 and r83 are on the two-path engine of 2e3da59, and r84
and r85 on commit 3b175dc, whose receive buffer takes the register
files' read data in the cycle after the read. The freeze was lifted at
commit 2e3da59 for the two-path reorder engine and declared again at
commit 3b175dc, once the slice's whole sign-off on it (run r84) had
passed the bench, gate simulation and the mutant check (doc/plan.rst,
section 1). The outlines are ars_slice 230.04 x 115.02 um (26,459.2 um2)
and hanley_ars
932.364 x 204.66 um (190,817.6 um2). The top's first outline at 5:1 did
not route (run r33).

The slice synthesizes to about 1.8 times the plan's 27,000 cells, so the
number of reorder contexts is 32, the lowest allowed (doc/plan.rst,
section 5.4).

## What is closed and what is open

Closed: the slice's slew (r63, the scan enable's tree); the top's setup
on its clock gates' enables, by copies of each gate for every 64
neighbouring registers, and the balance of the slices' flops to the top's
mean arrival, which the routed slice's measured insertion sets (r77,
runs/r70_top_clock_tree.rst); the top's electrical limits, with the scan
mode's tree repaired once its case analysis is lifted (r77); flat timing
with every register clocked, the clock gate's "ENA or SE" condition left
out of the flat sessions' libraries; the project's own checks on the
routed levels (Vt mix, spares, scan shift and the four-state reset on r63
and r77, whose scan chains shift through the clock gates' copies); the specification (doc/interface.rst), the plan and its three
reviews (doc/design_review.rst, findings 1 to 29), the Murphi models
(`make model`, all six runs pass, doc/protocol_models.rst); the RTL of
both levels (frozen); the self-checking testbench with its reference model
(eleven runs in lockstep), whose scan inputs toggle in every run with the
scan enable low; the register files' read data, which the design takes
only in the cycle after its read (`make bench-regfile`: every run passes
with the data changed at random in every other cycle, in every instance,
and the bad input with every read scrambled fails); the receive credit
choice, which the reference model judges on the counts the slice grants
on, a cycle before the pulse (doc/interface.rst, section 9.2; the links
run passes at seeds 1 to 20); the constraints of both modes; the flow of both levels to
GDS; `make views` and the integration notes (doc/integration.rst); and
`make signoff`, which rebuilds every level and runs the command and the
project's own checks.

Open, each listed in signoff/pending with its figure where the sign-off
command judges it:

- the top's levels check, which finds no whole slice run that passed on
  the slice's GDS: the slice's whole run on r84 passed every check but
  `record`, whose figures date from before the two-path engine and are
  written only by a run with `--record` (`make signoff
  SIGNOFF_FLAGS=--record`; runs/r84_slice_regfile_read.rst);
- the top's whole sign-off on its current layout: only slack and the
  electrical limits have run on r86, and its audit (3 h 25 min alone on
  r77) is to run early in a session on an otherwise idle machine;
- flat timing and the clock arrivals (check on r85): setup passes in
  both modes at SS and FF, hold passes at SS (+27.4 ps) and misses at FF
  by 12.0 ps at input ports into the top's ingress and egress registers,
  whose budgets count from the whole block's mean, which the slices'
  early registers pull 25 ps ahead of the top's own. The slices' path
  scales from SS to FF more than the top's (0.61 against 0.68), so the
  chains at their clock pins end with the slices 21 to 29 ps late at SS
  and 24 to 41 ps early at FF. Each level's registers also spread over
  about 90 ps (slice) and 116 ps (top) at SS, so port registers stand up
  to 48.3 ps from the mean, against the plan's 30 ps
  (runs/r85_top_flat.rst). Repairing the top's core inputs for hold against
  the whole block's mean (r86) moves the miss to setup at SS (-8.4 ps)
  and leaves -1.0 ps of hold at FF from a slice's register into the top's
  (runs/r86_top_port_hold.rst). The cause is the trees' Vt: the top's is
  built of SLVT buffers and the slices' of RVT. An RVT tree at the top
  balanced both corners within 12 ps at the clock step but broke setup
  and routing (run r89), so the slices' trees are to be built of SLVT: at the slice's clock
  step that takes its insertion from 339 to 208 ps at SS and its FF
  delay from 0.57 to 0.64 of its SS delay, against the top's 0.68 (run
  r90).
  The flat check gave no verdict before r85: its
  library copies were never used and four sessions of the stand-alone
  timer ran out of memory;
- the two-path reorder engine (commit 2e3da59): the workload receives
  997 cells per 1,000 cycles with 29% of its cells held, and every bench
  run passes, the cases of the third review and of the models included.
  The workload gives 997 at 64 and at 96 contexts as well
  (`make bench-contexts` at 2e3da59). Gate simulation has not yet
  run on it. Its first slice layout (run r80) has
  56,987 synthesized cells, 7,597 more than the frozen RTL's, passes slack
  (+58.6 ps setup, +11.9 ps hold) and the electrical limits at sign-off,
  and has 73,151 cells. In the outline kept since the RTL freeze the
  slice's utilization is 60.2% at placement, against 56%; the floorplan
  check lists that target as open (flow/open_targets);
- mutants: the mutant check of the CI run on 2e3da59 (the two-path
  engine) met its bars with survivor 106 in control logic, a context's
  timer held from stopping at 4095 (rtl/slice/ars_rx_context.sv), which
  the check makes in context 1 of slice 1 (CI run on d330486). The
  overtaking run's case hold_timer_stops_at_4095 now runs on every slice
  with one cell held in each of the 32 contexts, so that context c waits
  c cycles at 4095 before its expiry is queued. The overtaking run fails
  on a copy of the RTL in which only the timer of context 1 in slice 1
  runs on past 4095, built and run by hand. Context 0 queues its expiry
  in the cycle its timer reaches 4095, so the case cannot see that
  context's stop. The slice's mutant check on the RTL of 3b175dc, with
  the bench of 1b2d716, caught 27 of 30 mutants and all 20 in control
  logic. Two of its three survivors now fail the reorder run on copies
  of the RTL mutated by hand. Survivor 9 holds the expired flag of
  context 13 set (rtl/slice/ars_rx_context.sv), so that an expiry whose
  timer restarted after it was queued still flushes. The case
  expiry_after_timer_restart makes that race in each of the 32 contexts.
  Survivor 20 keeps the release path's copy of *e* at its value from the
  start of each release (rtl/slice/ars_rx_release_path.sv), so that a
  cell that joins a flush after its first step is not released. In the
  case join_at_later_flush_step a cell joins a flush that began at 1
  when it stands at 9.
  Survivor 22 stays listed. It makes macro 2 of the load table read in
  every cycle (rtl/slice/ars_load_table.sv), but every reader of the
  table takes the read data only in the cycle after a read of its own,
  when the read enable was already high for the same row, so only the
  macro's power changes. The slice's mutant 17 of r64 cannot be seen at any port. The top's mutants 11 and 92 (r67) and the slice's 99 and 109
  fail the bench on copies of the RTL mutated by hand (commits a29b673,
  b6806c9, 5ea256c and 51ff745);
- stepping B: both changes are specified (interface specification,
  section 11), their RTL, bench and model stand as patches in eco/, and
  all 13 of B's runs pass on B's RTL (`make bench-b`; the held_lost run
  holds change 2's directed cases, whose change-dependent cases fail on
  A's RTL). B's bench list has 13 runs, one more than the sign-off takes
  for a design. Both stages run on the two-path slice of run r80 with no
  cell moved or added (`make eco-b1`, `make eco-b2`, runs r82 and r87):
  change 1 takes 38 spares and change 2 15, one of them a spare flop that
  holds the flag in its own polarity, and B meets setup with +9.3 ps and
  hold with +12.3 ps at the router's extraction, against A's +38.9 and
  +12.3 ps. B's slice netlist is proved equal to B's RTL through B's own
  synthesis (`make equivalence-b`, run r87), and all 13 of B's runs pass
  with it in place of the slice's RTL (`make bench-b-gates`). The spare-use
  report lists 53 spares used and 2,131 left free (`make spare-use-b`).
  The slice of r82 XORs clean against A's in every base layer and cell,
  with M2 to M6 and V1 to V5 differing (`make xor-slice-b`); that of r87
  has not been XORed. On A's slice of r84 (run r88) both stages route
  clean, both proofs pass, the XOR against A passes (no base layer or
  cell differs) and 58 spares are used with 2,126 left free, but change 1
  misses setup by 67.7 ps at the exclude-mask registers, since A's placement left the nearest spare
  clusters further from the select loop; A's next slice is to carry a
  dense group of clusters there. B's sign-off configurations stand but have not been
  run, the top's XOR has not finished, and the release is not started;

Known weaknesses: the bench's runs take about 87 s together at commit
183a8db (`make bench`, three cores, 72 s at d666e96), over the 40 s that
the sign-off asks for; the bench's ring accesses have no queue, so cases
that run side by side delay each other by hundreds of cycles, and waits
to a cycle counted ahead wait nothing once that cycle has passed; many
directed checks read the reference model's state, so the RTL's state is
checked only through the ports; watched flows are keyed by source and
destination only, so cases on different slices must use distinct
sources; the scan ports'
multicycle paths in func mode are exercised only in gate-level simulation, where every scan_in bit toggles
in every run with scan_en asserted low; the bench checks egress timing within
a window; and the RTL simulator starts the registers without reset at
zero, so that only gate simulation from random starts exercises their
power-up values.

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
(the workload at 64 and 96 reorder contexts), `make bench-node-hold`
(the core reset run with a checker in every ring node that the response
holds while the ring side may load it), `make model` (Murphi),
`make route-slice`, `make route-top`, `make views-slice` and
`make views-top` (hand-off views: LEF, Liberty at each corner, netlist,
parasitics, constraints and GDS), `make checks` (the project's own
checks), and `make signoff`, which rebuilds every level to GDS and runs
the sign-off command on each level and the project's own checks. The flow
stops after synthesis if its log shows a net that nothing declares or one
read with no driver.

Stepping B is built from A with the patches in eco/: `make rtl-b` and
`make tb-b` (B's RTL and testbench as patched copies), `make lint-b`,
`make bench-b` (every run on B), `make eco-b1` (change 1 on A's routed
slice, from spare cells only), `make eco-b2` (change 2 on change 1's
slice), `make equivalence-b` (B's RTL against B's synthesis, and that
against B's slice netlist) and `make bench-b-gates` (B's runs that reach
the changes with B's slice netlist in the bench). The hand-over reports of B (Hanley-ARS Integration Notes, section 10) come
from `make xor-slice-b` and `make xor-top-b` (B's GDS of each level
against A's, B's top being A's with B's slice merged in by `make
gds-top-b`) and `make spare-use-b`. B's sign-off configurations are
signoff/ars_slice_b.toml and signoff/hanley_ars_b.toml, on B's synthesis
(`make synth-slice-b`) and B's slice views (`make views-slice-b`).
