# Hanley-ARS

Hanley-ARS is the adaptive-routing cell scheduler and reorder block of a
switch fabric element, in ASAP7 at 800 MHz. Four identical slices
(`ars_slice`, hardened once and placed four times) each move one 64-byte
cell per cycle in each direction over eight 64-bit fabric links. The top
level (`hanley_ars`) ranks the slices for each ingress cell from
per-destination group loads, drives the 4 x 512-bit ingress crossbar and
holds the egress buffers. On receive, each slice restores per-source order
before the cell leaves on its egress device port.

![Routed slice, run r102](runs/r102_slice_routed.png)

Stepping A is **signed off at both levels**: the slice's whole sign-off
on run r102 and the top's on run r103 each give SIGNOFF PASS, with their
figures recorded in runs/signoff.csv (runs/r102_clock_feed.rst). Both
layouts are on the RTL of commit 16ec91b, whose ring node performs a
write again after a core reset that met its handshake, and in both the
net that feeds a register file's clock buffer has a driver sized for that
load. Flat timing of both levels passes setup, hold and the plan's 30 ps
bound on port registers' clock arrivals, in both modes at both corners.
Stepping B's sign-off configurations have not run, and the release is
not started. What is open stands in signoff/pending and below.

## Targets and results

Each figure names the run that made it (runs/runs.csv and the records in
runs/). Runs r102 (both levels) were built at commit 3a414eb and r103
(the top's ECO stage again on r102) at 09843b0, all on the RTL of
16ec91b. "bench" is the testbench of commit cd9c646, which both
sign-offs ran, and "check" is one of the project's own scripts. The
testbench of 62fea48 adds one case to the latency run, which reads the
top's EPOCH_LENGTH back after a SCRATCH write and a read of its node;
on it the top's function checks (`make signoff-function` at 62fea48:
lock, design, bench, mutants, coverage) pass, with 30 of 30 mutants and
20 of 20 in control logic caught and coverage 99.9% of lines and 99.8%
of branches, and all twelve of B's runs pass (`make bench-b` at
62fea48); neither whole sign-off has run on it. Every figure rests on
the register files' typical-only timing model, so timing near them is
an estimate. Figures of the top from the router are its own extraction,
not the sign-off's.

| Target | Limit | Slice | Top | Run |
|---|---|---|---|---|
| Setup at SS, 1.25 ns, 38 ps uncertainty, 5% OCV | slack >= 0 | +32.0 ps, sign-off | +7.4 ps, sign-off | r102, r103 |
| Hold at FF, 10 ps uncertainty | slack >= 0 | +10.2 ps, sign-off | +14.4 ps, sign-off | r102, r103 |
| Slew, capacitance and fanout | library and SDC limits | pass, sign-off | pass, sign-off | r102, r103 |
| Throughput per slice and direction | >= 990 cells per 1,000 cycles | 997 receiving with 29% of cells held; 998 transmitting | | bench, r69 |
| Ingress to first link word, idle | <= 16 cycles | 12 | | bench |
| Scan chains, shift at 100 MHz | <= 400 flops | 48 chains of 64 to 334, shift passes | 288 chains of 64 to 334, shift passes | check on r102, r103 |
| SLVT share of cells | <= 35% | 3.2% | 5.0% | check on r102, r103 |
| Utilization with spares | 56% at placement | 63.1% routed, listed open in flow/open_targets | | r102 |
| Channels between slices | <= 8 um | | 4.056 um | r45 on |
| Outline | slice 1:2, top about 5:1 | 230.04 x 115.02 um | 932.364 x 204.66 um (4.56:1) | r61, r34 on |
| Spare cells | >= 2% of cell area, every site within 25 um | 2.42%, 20.0 um | 3.48%, 22.5 um | check on r102, r103 |
| Static IR drop | slice 1%, top 2% | 0.47% (VDD), 0.46% (VSS) | 1.92% (VDD), 1.82% (VSS) | r102, r103 |
| DRC and LVS | clean | 0 router and 0 DRC violations, LVS passes | 0 router and 0 DRC violations, LVS passes | r102, r103 |
| Synthesized logic cells | slice 81,000 (1.5 x planned), top 87,400 (twice the top's 43,700) | 60,678 | 48,124 (sign-off) | r102, r103 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 29 of 30, 20 of 20 | 30 of 30 (1 proved equivalent), 20 of 20 | r102, r103 |
| Coverage | 90% of lines and branches | 99.9%, 99.8% | 99.9%, 99.8% | r102, r103 |
| Four-state reset, control outputs known | after reset | passes on the RTL and on both levels' routed netlists together | | check on r102, r103 |
| Flat timing and clock arrivals | slack >= 0, arrivals within 30 ps | | func setup +7.2 ps at SS, hold +10.2 ps at FF; port registers within +27.6 ps (func) and +29.1 ps (shift) at SS, +25.4 ps at FF | check on r102, r103 |

The outlines are ars_slice 230.04 x 115.02 um (26,459.2 um2) and
hanley_ars 932.364 x 204.66 um (190,817.6 um2). The slice synthesizes to
about 2.2 times the plan's 27,000 cells, so the number of reorder
contexts is 32, the lowest allowed (doc/plan.rst, section 5.4).

## What is closed and what is open

Closed: the specification (doc/interface.rst), the plan and its reviews
(doc/design_review.rst), the Murphi models (`make model`, all six runs
pass, doc/protocol_models.rst); the RTL of both levels (doc/plan.rst,
section 1); the self-checking testbench with its reference model (eleven
runs in lockstep, `make bench`), which judges the receive credits by the
exact grant rule (doc/interface.rst, section 9.2); the register files'
read data, which the design takes only in the cycle after its read
(`make bench-regfile`); the constraints of both modes; the flow of both
levels to GDS; the balance of the slices' clock trees against the top's,
with each slice on the same side of the top's mean at SS and FF (runs/r92_slvt_slice_under_top.rst,
runs/r93_slice_receive_mends.rst); `make views` and the integration
notes (doc/integration.rst); `make signoff`, which rebuilds every
level and runs the command and the project's own checks; and the whole
sign-off of both levels of stepping A (slice r102, top r103), with the
project's own checks on both.

Open (each miss that a check judges stands with its figure in
signoff/pending, or in flow/open_targets for the floorplan check):

- the top's global route on r102 ends 6,787 tracks over the capacity that
  it keeps back for detailed routing (r101: 595), in the top's logic
  above slices 1 and 2, mostly on chains of the setup repair's buffers;
  detailed routing ends with no violation, and why the repair strung more
  of them there than in r101 was not read;
- the slice's utilization, 63.1% routed against 56% at placement, listed
  in flow/open_targets;
- the bench's time: the slice's whole sign-off on r102 measured its runs
  at 115 s together with the machine loaded by other runs, and r93's at
  54 s on a quieter one, against 40 s;
- the surviving mutants: the slice's survivor 23 (r102, as on r99) makes
  macro 2 of the load table read in every cycle
  (rtl/slice/ars_load_table.sv): every reader takes the table's data
  only in the cycle after a read of its own, so only the macro's power
  changes and no port can show it. The top's mutant check in CI on
  34d8372 left survivor 5, the repeated write of slice 1's ring node
  held off (rtl/common/ars_ring_node.sv); the core reset run now writes
  to every node's registers across a core reset, and the top's mutant
  check on the bench of cd9c646 catches all 30 mutants. The top's
  survivor 109 of r94, the releasing flag of context 0 in slice 3 held
  at 0 (rtl/slice/ars_rx_context.sv), fails the contexts run (the
  sign-off's mutated design of r94, run alone with that mutant). The
  same mutant on context 1 is likely to survive. The hold-timer case of
  the overtaking run cannot see context 0's stop at 4095, since that
  context queues its expiry in the cycle its timer reaches 4095;
- stepping B: both changes are specified (interface specification,
  section 11) and stand as patches in eco/; all twelve of B's runs pass
  on B's RTL (`make bench-b`), the twelfth, stepping_b, holding both
  changes' directed cases. On A's slice of r102 both stages route clean
  from spares alone (63 used, 2,173 left free), change 1's exclude-mask
  registers meet setup by 33.3 ps and change 2's slice by 15.6 ps at the
  router's extraction, and B's slice netlist is proved equal to B's RTL
  through B's own synthesis (`make equivalence-b`,
  runs/r102_clock_feed.rst). Change 2's cases run after change
  1's in stepping_b, since in the other order B's slice netlist of r97
  failed change 1's link_disabled case at gate level, for a reason not
  found. B's gate-level runs pass with B's slice netlist of r102 and A's
  netlist fails them (`make bench-b-gates`, on the testbench of
  cd9c646), and the XOR against A on r102 finds every base layer and
  cell as in A (`make xor-slice-b`). B's sign-off configurations have not run, and the
  release is not started.

Known weaknesses: the bench's runs take about 79 s together (`make
bench` at 182bf7c, four cores), over the 40 s that the sign-off asks
for; the bench's ring accesses have no queue, so cases that run side by
side delay each other by hundreds of cycles, and waits to a cycle
counted ahead wait nothing once that cycle has passed; many directed
checks read the reference model's state, so the RTL's state is checked
only through the ports; watched flows are keyed by source and
destination only, so cases on different slices must use distinct
sources; the scan ports' multicycle paths in func mode are exercised
only in gate-level simulation; the bench checks egress timing within a
window; and the RTL simulator starts the registers without reset at
zero, so that only gate simulation from random starts exercises their
power-up values. In the backpressure run, the case
spare_for_late_credit was built on the old lowest-link grant, so on the
mended RTL the rotating grant may send the decisive credit elsewhere and
the case may no longer reach that stress. The check that a ring node's
response holds while the ring side may load it is a checker bound into
the design, which the sign-off's bench does not allow, so it runs only
in `make bench-node-hold`; the sign-off's core reset run checks only
that the response is one of the outcomes of the specification. The
credit argument of doc/interface.rst, section 9.2, shows that the link
that closes a gap always receives a slot, not that the hold cap is never
reached first: order under stalls rests on the backpressure run's
order_under_stalls case. The core reset run's write_meets_core_reset
case places each reset by a count of cycles after the frame, measured
for the node's latency at the run's ring period, since no port shows the
cycle in which the node performs a write; a later reset than it allows
would let the write be lost legitimately and fail the case. The case checks only the final value of each register, so it does not tell a write performed once after the reset from
one performed twice. No case checks that a repeated write goes ahead of
a frame taken during the reset, or that a ring reset cancels it.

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
