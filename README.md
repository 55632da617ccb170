# valley-tm

valley_tm is one frame-buffer slice of a router traffic manager. It takes 256-byte bundles and their
descriptors from the shaper, writes each bundle to one of two HBM pseudo-channels, reads it back ahead of
its departure slot and releases it on egress in that slot. It holds a 512-slot calendar wheel, a write
buffer, a lookahead window with the HBM picker, two read-capture lanes on forwarded clocks with elastic
buffers, and a reorder buffer. It is built in ASAP7 at 900 MHz as one flat block with 16 fakeram SRAMs.
The specification is doc/plan.rst, and everything seen at the ports is in doc/interface.rst.

![final layout](runs/final.png)

The final database of run fourth-route (RTL of commit 4d6c025): SRAMs hatched, capture fences at the south
edge, cells coloured by unit, buffers and fillers grey.

## Targets and measured results

The block is **not signed off**. The sustained rate with all-bank refresh misses its limit after three
well-founded attempts, the core clock's insertion at SS misses its limit, two scan-input paths miss hold in shift mode at FF,
and the size is far above the plan's, each listed in tb/pending. The frozen RTL was routed to GDS in
run fourth-route (flow of commit a79fe30, finished again as in commit 5b9c51b, runs/fourth-route.rst), whose
sign-off run is summarised below. The clock stage of commit a65a2f2 came after that run and has been judged at
the clock stage only, so `make signoff` at this commit builds a database that no run has measured yet.
Figures that rest on the fakeram SRAMs' typical-only timing view are estimates. The block is flat, so flat
timing across a hierarchy does not apply.

| target (specification) | measured | where it comes from |
|---|---|---|
| 900 MHz, setup at SS with 5% OCV and 35 ps uncertainty | met: sign-off's setup passes in both modes at SS, TT and FF; +16.1 ps in the flow's extracted timing; +54.9 ps at placement with ideal clocks | sign-off run of run fourth-route; runs/fourth-route.rst |
| hold with 10 ps uncertainty, at SS and FF | func mode met in sign-off at SS, TT and FF (the flow's own timing reads +4.6 ps at SS and -4.6 ps at FF on scan_in[7], after the ECO stage mended 18 endpoints); shift mode not met on scan_in[7] and scan_in[8] (-8.6 and -0.8 ps at FF) and on the reset inputs, since excepted | sign-off run of run fourth-route; flow/eco.tcl; tb/pending |
| read return at most 11 cycles, slot due, no contention | 9 cycles (`FIGURE read_return_cycles`) | bench run +test=latency, RTL of commit 4d6c025 |
| one bundle written and one read every 12 cycles, refresh on | per-bank refresh: 12.00, no late bundle (met on its seed); all-bank refresh: not met, 12.23 with 68 of 3,604 bundles late | bench runs +test=sustained_perbank and +test=workload, RTL of commit 4d6c025, `make test`; tb/pending |
| clk_core insertion at most 350 ps, skew at most 80 ps (targets 300 and 60) | skew met: 57.1 ps at SS and FF; insertion not met at SS: 378.5 ps (277.8 ps at FF); run third-route had 364.7 and 43.0 ps | scripts/clock_report.tcl on run fourth-route; tb/pending |
| rclk insertion at most 350 ps and capture skew at most 80 ps per lane | lane 0 190.4 and 6.2 ps, lane 1 210.4 and 9.0 ps at SS; 128.6 and 6.5, 141.8 and 9.5 ps at FF; input hold at the pins 21.7 ps or more | scripts/clock_report.tcl on run fourth-route; runs/capture_table.rst |
| port budgets (ingress 500 ps, egress 450 ps, PHY 390 ps, lanes 100 to 500 ps at the pin) | constrained in sdc/func.sdc; sign-off's sdc, constrained and exceptions checks: see the sign-off run below | sign-off run of run fourth-route |
| SLVT at most 35% of cells | 1.2% (1,735 of 149,861 cells; 19 RVT from the ECO stage, the rest LVT) | scripts/vt_share.py on run fourth-route |
| starting utilisation 53%, outline about 1.5:1 with the long side on the PHY | 53.4%, 311.58 by 208.17 um (1.50:1) | scripts/vt_share.py on run fourth-route |
| about 50,000 placed instances | not met: 132,450 without taps, 2.65 times the plan (scripts/vt_share.py fails on it) | run fourth-route, tb/pending |
| signal routing M1 to M7, power M8 and M9, static IR drop at most 3% | signals on M2 to M7, the router left 0 violations; static drop 2.13% (14.9 mV) at 95.3 mW with the per-bank run's activity | run fourth-route; a separate sign-off run of power and ir with the per-bank run as the workload |
| capture-strip fence of seven rows by 80 um per lane | 80.0 by 1.89 um, 257 flops per lane | `make check-floorplan` on the placement of run fourth-route (flow of commit fcdb9f6) |

## Sign-off run

`signoff run signoff/valley_tm.toml --record` (signoff 1.6d, ten jobs) was started on run fourth-route's first
final database, the one whose patches the ECO stage had dropped (runs/fourth-route.rst), and had not ended
at this writing. Its DRC and LVS results belong to that database; a separate run of drc and lvs on the
database finished again from the routed one stands beside them. The open rows in tb/pending carry each miss
with its figure and cause.

| check | verdict | figure or cause |
|---|---|---|
| lock, design, size, structure, equiv, rtl, corners, placement | pass | rtl: 4 of 66,554 compare points rest on 20,000 random cycles |
| electrical | pass on its items | the slews of run third-route are gone (slew margin at global route) and every port has a buffer; the check failed only on the two pending rows that no longer apply, since removed |
| parasitics | pass on its items | every loaded net has parasitics (no bracket names); failed only on its stale pending row, since removed |
| slack | open | func mode passes at SS, TT and FF; shift mode misses hold on the reset inputs into their synchronisers (-38.8 to -42.6 ps, since excepted in sdc/shift.sdc, not yet judged) and on scan_in[7] and scan_in[8] into their chains' first flops (-8.6 and -0.8 ps at FF) |
| bench | open | the workload run (all-bank rate), 16 of 17 items |
| coverage, mutants | open | cannot run while the workload run fails; 99.50% / 99.04% and 26 of 30, 19 of 20 on the passing runs (RTL of commit 4d6c025) |
| gatesim | open | the workload run fails on both netlists as on the RTL; every other run passes from all four starts |
| drc | fails on the first database, passes on the second | V1.M2.EN.2 (38,310), M3.S.6, M2.S.6, V1.S.3 and M4.S.2, from the dropped patches; passes (3 of 3 items, 135 of 672 windows) on the database finished again |
| lvs | fails on the first database, passes on the second | 18 database wires missing from the GDS; passes (7 of 7) on the database finished again |
| antenna | not applicable | the kit has no antenna rules |
| power, ir | open (workload) | with the per-bank run as the workload, a separate run passed both: 95.3 mW, 2.13% static drop |
| crossings, macros, grid, routing, clocks, sdc, constrained, exceptions, levels, goals, faults, record | not ended | still running at this writing (the routing check took over two hours in run third-route's run); runs/signoff.csv is not yet written |

## What is closed and what is open

Closed: the specification, interface and review documents; the protocol models (`make model`, six runs
pass, with the picker's write store modelled); the reference model with its tests and generated cases; the
full RTL at full size, frozen; the self-checking testbench with twelve runs, eleven of which pass; the
constraints for both modes; the flow from synthesis through placement, clock trees, global and detailed
routing, an ECO stage, finishing and views (flow/backend.mk), with the supply grid joined layer by layer, the
clock gates' tree balanced against the register tree, buffered ports, one tie cell per constant load, slews
repaired at global route with a margin, and hold on the extracted routes mended by threshold-voltage swaps;
the floorplan check, the four-state reset check, the scan shift and the SLVT and size script, each seen to fail
on a bad input (runs/flow-checks.rst); the clock report and the capture table.

Open, each listed in tb/pending with its figure:

- the sustained rate with all-bank refresh: 12.23 cycles per bundle against 12, 68 late bundles in the
  workload run. After each all-bank refresh a pseudo-channel is busy 78 to 82% of its command cycles against
  a demand of 75%, and turnaround takes about 13%, so the refresh backlog clears only over thousands of
  cycles. Three well-founded lines of work have each missed it: the deadline-aware refresh of commit 314c480
  (12.21), the write store and refresh turns of commits b6060fc and 4d6c025 (12.23, which met the per-bank
  rate and the O1 run), and a window of 64 entries with LOOKAHEAD 12 or 15 (12.17 and 13.87 on seed 1, tried
  outside the repository). It stays open with its best figure, and the back end goes on from the frozen RTL.
  Other seeds of the per-bank, config and O1 runs show single late bundles;
- coverage, mutants, gatesim, power and IR drop, which sign-off cannot judge while the workload run fails:
  on the eleven runs that pass, coverage is 99.50% of lines and 99.04% of branches, and 26 of 30 mutants
  over all modules and 19 of 20 in control logic are caught;
- the Murphi finding F3 in part (tb/pending);
- the size (132,450 placed instances against the plan's 50,000);
- the core clock's insertion at SS, 378.5 ps against 350 ps in run fourth-route. The clock stage of commit
  a65a2f2 removes a second root buffer of the register tree, the builder's SRAM avoidance (which pushed
  branch points to SRAM edges far from their leaves) and a 140 um tap net; on the same placement it moved
  the latest register 31 ps earlier with placement parasitics, and has not yet been routed;
- shift-mode hold from scan_in[7] and scan_in[8] into their chains' first flops, -8.6 and -0.8 ps at FF in
  sign-off (the flow's own func-mode timing reads -4.6 ps on the first, where sign-off's func mode passes):
  the port buffers are already RVT and the paths cannot be slowed without new wires. The reset inputs'
  shift-mode hold misses are excepted in sdc/shift.sdc, not yet judged by a sign-off run;
- the ECO stage's incremental detailed route, which blew up on 18 hold buffers (1.8 million markers after a
  fifth of its first pass), so slew and capacitance misses on a routed database stop the flow instead of
  being mended there (runs/fourth-route.rst).

The RTL is frozen as of commit 4d6c025 (doc/plan.rst, RTL freeze). A later RTL change needs a reason from a
report, a review or a failing test.

## Tools

The project needs these installed tools: `signoff`, the sign-off command (only its SIGNOFF PASS counts as
signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3
with pytest, and rumur for `make model`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Commands

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: `signoff run --only lock,design,bench,coverage`, the reference model's tests, the four-state reset check, and the flow through global placement with sign-off's early run and the floorplan check |
| `make place` | synthesis, floorplan, scan flop swap and global placement into build/flow/ |
| `make backend` | clock trees, routing, the ECO stage, finishing and hand-off views into build/backend/ |
| `make signoff` | every stage from a clean checkout, then the whole `signoff run signoff/valley_tm.toml` and the project's own checks; fails if any fails |
| `make model` | the Murphi models of the picker protocol (outside CI, about six minutes) |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking testbench, the SRAM overwrite models, unit benches, open items (tb/pending) |
| model/ | the Python reference model, its case generator and tests, the rate model, the Murphi models |
| tests/cases/ | test vectors written by model/gen_cases.py |
| sdc/ | constraints for the func and shift modes |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| signoff/ | the sign-off configuration and the specification's locked limits |
| scripts/ | the project's own checks beside sign-off |
| doc/ | specification, interface, design review, integration notes |
| runs/ | the table of runs, run records and the layout picture |
