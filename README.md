# valley-tm

valley_tm is one frame-buffer slice of a router traffic manager. It takes 256-byte bundles and their
descriptors from the shaper, writes each bundle to one of two HBM pseudo-channels, reads it back ahead of
its departure slot and releases it on egress in that slot. It holds a 512-slot calendar wheel, a write
buffer, a lookahead window with the HBM picker, two read-capture lanes on forwarded clocks with elastic
buffers, and a reorder buffer. It is built in ASAP7 at 900 MHz as one flat block with 16 fakeram SRAMs.
The specification is doc/plan.rst, and everything seen at the ports is in doc/interface.rst.

![final layout](runs/final.png)

The final database of run third-route (RTL of commit 4d6c025): SRAMs hatched, capture fences at the south
edge, cells coloured by unit, buffers and fillers grey.

## Targets and measured results

The block is **not signed off**. The sustained rate with all-bank refresh misses its limit after three
well-founded attempts, the core clock's insertion at SS misses by 14.7 ps, the size is far above the plan's,
and sign-off's parasitics, electrical and shift-mode hold checks fail on items listed in tb/pending. The
frozen RTL was routed to GDS in run third-route (flow of commit e9bc3a0), whose whole sign-off run is
summarised below. Figures that rest on the fakeram SRAMs' typical-only timing view are estimates. The block
is flat, so flat timing across a hierarchy does not apply.

| target (specification) | measured | where it comes from |
|---|---|---|
| 900 MHz, setup at SS with 5% OCV and 35 ps uncertainty | met: sign-off's slack passes in func mode at SS, TT and FF; +20.7 ps in the flow's own extracted timing; +31.7 ps at placement with ideal clocks | sign-off run of run third-route; runs/third-route.rst |
| hold with 10 ps uncertainty, at SS and FF | met in func mode (sign-off's slack, all corners; +2.7 ps at SS and +0.9 ps at FF in the flow's timing); shift mode misses by up to 96 ps on the elastic-buffer words into the reorder SRAMs, since excepted in sdc/shift.sdc | sign-off run of run third-route; tb/pending |
| read return at most 11 cycles, slot due, no contention | 9 cycles (`FIGURE read_return_cycles`) | bench run +test=latency, RTL of commit 4d6c025 |
| one bundle written and one read every 12 cycles, refresh on | per-bank refresh: 12.00, no late bundle (met on its seed); all-bank refresh: not met, 12.23 with 68 of 3,604 bundles late | bench runs +test=sustained_perbank and +test=workload, RTL of commit 4d6c025, `make test`; tb/pending |
| clk_core insertion at most 350 ps, skew at most 80 ps (targets 300 and 60) | skew met: 43.0 ps at SS, 42.0 ps at FF; insertion not met at SS: 364.7 ps (261.2 ps at FF) | scripts/clock_report.tcl on run third-route; tb/pending |
| rclk insertion at most 350 ps and capture skew at most 80 ps per lane | lane 0 192.1 and 8.1 ps, lane 1 214.4 and 14.1 ps at SS; 129.9 and 8.8, 142.7 and 11.4 ps at FF; input hold at the pins 25.1 ps or more | runs/capture_table.rst (run third-route) |
| port budgets (ingress 500 ps, egress 450 ps, PHY 390 ps, lanes 100 to 500 ps at the pin) | constrained in sdc/func.sdc; sign-off's early run passes placement, sdc, constrained and exceptions on the placement of run third-route | `make early` on run third-route |
| SLVT at most 35% of cells | 1.2% (1,772 of 149,370 cells) | scripts/vt_share.py on run third-route |
| starting utilisation 53%, outline about 1.5:1 with the long side on the PHY | 53.4%, 311.58 by 208.17 um (1.50:1) | scripts/vt_share.py on run third-route |
| about 50,000 placed instances | not met: 132,410 without taps, 2.65 times the plan (scripts/vt_share.py fails on it) | run third-route, tb/pending |
| signal routing M1 to M7, power M8 and M9, static IR drop at most 3% | signals on M2 to M7, the router left 0 violations, and sign-off's DRC passes the four rules that failed in run second-route; static drop not measured on this grid (see power and ir below); 2.04% at 95.2 mW on run second-route's grid with the per-bank run's activity | run third-route; runs/second-route.rst |
| capture-strip fence of seven rows by 80 um per lane | 80.0 by 1.89 um, 257 flops, 62% full | `make check-floorplan` on run third-route |

## Sign-off run

`signoff run signoff/valley_tm.toml --record` (signoff 1.6d, ten jobs) on the final database of run
third-route, RTL of commit 4d6c025, flow of commit e9bc3a0. The open rows in tb/pending carry each miss with
its figure and cause.

| check | verdict | figure or cause |
|---|---|---|
| lock, design, size, structure, equiv, rtl, crossings, placement, lvs, grid, macros, corners | pass | |
| bench | open | the workload run (all-bank rate), 16 of 17 items |
| coverage, mutants | open | cannot run while the workload run fails; 99.50% / 99.04% and 26 of 30, 19 of 20 on the passing runs (RTL of commit 4d6c025) |
| gatesim | open | the workload run fails on both netlists as on the RTL; every other run passes from all four starts |
| drc | fails on stale rows only | the four rules of run second-route (M6.W.2, V7.M7.EN.1, M6.W.3, M7.W.3) are clean, and the check fails only because their pending rows still stood (since removed); the deck ran on 135 of 672 windows |
| slack | fails (listed) | func mode passes at every corner; shift mode fails hold by 64 to 96 ps on 132 to 520 endpoints, the elastic-buffer words into the reorder SRAMs |
| electrical | open | 32 to 87 pins over the 0.32 ns slew limit (worst 0.397 ns); four scan ports without a buffer |
| parasitics | fails (listed) | 32 scan-input nets without parasitics: their buffers' names carry bare brackets, which the SPEF reader does not match |
| power, ir | open | the power workload is the workload run, which fails on the final netlist; a separate run with the per-bank run as the workload stopped on the same SPEF names |
| antenna | not applicable | the kit has no antenna rules; the router's own check found none |
| routing, clocks, sdc, constrained, exceptions, goals, record | not ended | still running when this was written: the timing audit took 44 minutes on one thread in shift mode at SS, and the one in func mode at SS had not ended after 50 minutes; runs/signoff.csv is not yet written |

## What is closed and what is open

Closed: the specification, interface and review documents; the protocol models (`make model`, six runs
pass, with the picker's write store modelled); the reference model with its tests and generated cases; the
full RTL at full size, frozen; the self-checking testbench with twelve runs, eleven of which pass; the
constraints for both modes; the flow from synthesis through placement, clock trees, global and detailed
routing, finishing and views (flow/backend.mk), with the supply grid joined layer by layer, the clock gates'
tree balanced against the register tree, buffered ports and one tie cell per constant load; the floorplan
check, the four-state reset check, the scan shift and the SLVT and size script, each seen to fail on a bad
input (runs/flow-checks.rst); the clock report and the capture table.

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
- the size (132,410 placed instances against the plan's 50,000);
- the core clock's insertion at SS, 364.7 ps against 350 ps: about 99 ps in the trunk from the northeast
  port and the rest in nine buffers of the register tree (runs/third-route.rst);
- shift-mode hold on the elastic-buffer words into the reorder SRAMs, slews on 32 to 87 pins, four
  unbuffered scan ports and the 32 scan-input nets without parasitics, each with its fix in the flow or the
  shift constraints, none of them yet through a routed run.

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
| `make backend` | clock trees, routing, finishing and hand-off views into build/backend/ |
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
