# valley-tm

valley_tm is one frame-buffer slice of a router traffic manager. It takes 256-byte bundles and their
descriptors from the shaper, writes each bundle to one of two HBM pseudo-channels, reads it back ahead of
its departure slot and releases it on egress in that slot. It holds a 512-slot calendar wheel, a write
buffer, a lookahead window with the HBM picker, two read-capture lanes on forwarded clocks with elastic
buffers, and a reorder buffer. It is built in ASAP7 at 900 MHz as one flat block with 16 fakeram SRAMs.
The specification is doc/plan.rst, and everything seen at the ports is in doc/interface.rst.

![final layout](runs/final.png)

The final database of run fifth-route (RTL of commit 4d6c025): SRAMs hatched, capture fences at the south
edge, cells coloured by unit, buffers and fillers grey.

## Targets and measured results

The block is **not signed off**. The sustained rate with all-bank refresh misses its limit after four
well-founded attempts, 25 register clock pins exceed sign-off's clock slew limit at TT, and the size is far
above the plan's, each listed in tb/pending with what they keep sign-off from judging. The frozen RTL was
rebuilt from an empty build folder by `make views` at commit 10278a2 with the ECO stage of commit 99508c1
(run fifth-route, runs/fifth-route.rst), and judged by a whole sign-off run, summarised below. Figures that
rest on the fakeram SRAMs' typical-only timing view are estimates. The block is flat, so flat timing across a
hierarchy does not apply.

| target (specification) | measured | where it comes from |
|---|---|---|
| 900 MHz, setup at SS with 5% OCV and 35 ps uncertainty | met: sign-off's setup passes in both modes at SS, TT and FF, worst +26.8 ps (func, SS; the flow's extracted timing reads the same); +54.9 ps at placement with ideal clocks | sign-off run of run fifth-route (timing reports); runs/fifth-route.rst |
| hold with 10 ps uncertainty, at SS and FF | met in both modes at SS, TT and FF: worst +2.4 ps at FF (func and shift), +25.8 ps at SS; the ECO stage mended six paths by RVT swaps | sign-off run of run fifth-route; flow/eco.tcl |
| read return at most 11 cycles, slot due, no contention | 9 cycles (`FIGURE read_return_cycles`) | bench run +test=latency, RTL of commit 4d6c025 |
| one bundle written and one read every 12 cycles, refresh on | per-bank refresh: 12.00, no late bundle (met on its seed); all-bank refresh: not met, 12.29 with 84 of 3,604 bundles late (12.23 and 68 on the frozen RTL) | bench runs +test=sustained_perbank and +test=workload, RTL of commit e892bd1 (4d6c025 for the frozen figures), `make test`; tb/pending |
| clk_core insertion at most 350 ps, skew at most 80 ps (targets 300 and 60) | met: 345.9 ps and 52.2 ps at SS, 247.8 and 42.4 ps at FF; the 300 ps target is missed (run fourth-route: 378.5 ps) | scripts/clock_report.tcl on run fifth-route |
| rclk insertion at most 350 ps and capture skew at most 80 ps per lane | lane 0 191.2 and 6.9 ps, lane 1 207.9 and 7.2 ps at SS; 129.3 and 7.2, 139.1 and 7.1 ps at FF; input hold at the pins 25.8 ps or more | scripts/clock_report.tcl on run fifth-route; runs/capture_table.rst |
| port budgets (ingress 500 ps, egress 450 ps, PHY 390 ps, lanes 100 to 500 ps at the pin) | met: constrained in sdc/func.sdc, and sign-off's sdc (22 of 22), constrained (19 of 19), exceptions (3 of 3) and slack checks pass in both modes | sign-off run of run fifth-route |
| SLVT at most 35% of cells | 1.2% (1,733 of 149,349 cells; 6 RVT from the ECO stage, the rest LVT) | scripts/vt_share.py on run fifth-route |
| starting utilisation 53%, outline about 1.5:1 with the long side on the PHY | 53.4%, 311.58 by 208.17 um (1.50:1) | scripts/vt_share.py on run fifth-route |
| about 50,000 placed instances | not met: 132,450 without taps, 2.65 times the plan (scripts/vt_share.py fails on it) | run fifth-route, tb/pending |
| signal routing M1 to M7, power M8 and M9, static IR drop at most 3% | signals on M2 to M7, the router left 0 violations, sign-off's drc and lvs pass; static drop 2.71% (19.0 mV) on VDD and 2.20% on VSS at 94.9 mW with the per-bank run's activity | run fifth-route; a separate sign-off run of power and ir with the per-bank run as the workload |
| capture-strip fence of seven rows by 80 um per lane | 80.0 by 1.89 um, 257 flops per lane | `make check-floorplan` on the placement of run fifth-route and of the CI runs |

## Sign-off run

`signoff run signoff/valley_tm.toml --record` (signoff 1.6d, ten jobs) ran on run fifth-route's final
database from 19:03 to 21:50 and ended every check:

    SIGNOFF FAIL valley_tm (not signed off): 20 passed; failed: clocks, goals; open: bench, coverage,
    mutants, gatesim, power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its 14 figures are in runs/signoff.csv. The goals check failed only on a stale pending row (the per-bank run
gives 12.00 cycles per bundle, and a failing run gives no figure), which has been removed. The clock slew miss
has been added to tb/pending with its figure. The bench's test=slots gained the full-reorder-buffer case of
rule F3 after this run (commit e367cd1); `make bench-check` on commit 49e21b0 in a fresh clone with an empty
HOME gave the same verdict, 16 of 17 bench items with only the workload run open.

| check | verdict | figure or cause |
|---|---|---|
| lock, size, design, structure, equiv, crossings, placement, grid, rtl, electrical, parasitics, corners, macros, routing | pass | rtl: 4 of 66,554 compare points rest on 20,000 random cycles; equiv compared with scan_en = 0 only; electrical: worst slew 314.3 ps against 320 ps at SS, on the scan-enable net that the ECO stage mended; routing: nets with a non-default rule were held to the LEF's spacing |
| slack | pass, 36 of 36 | every timing item in both modes at SS, TT and FF: worst setup +26.8 ps (func, SS), worst hold +2.4 ps (FF) |
| sdc, constrained, exceptions | pass | 22 of 22, 19 of 19, 3 of 3 |
| drc | pass | 3 of 3 items, on 135 of the die's 672 windows; 99,876 markers lie in 15 rules that stock blocks break too and are not judged |
| lvs | pass | 7 of 7; the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins |
| clocks | fail, 14 of 16 | clock-pin slew at TT: 100.2 ps against 60 ps at u_window.write_desc[220], 25 of 21,387 pins over, in both modes (tb/pending) |
| goals | fail, 2 of 3 | only on the stale row valley_tm:goals:bench_max_cycles_per_bundle, since removed |
| bench | open | the workload run (all-bank rate), 16 of 17 items |
| coverage, mutants | open | cannot run while the workload run fails; 99.50% / 99.04% and 26 of 30, 19 of 20 on the passing runs (RTL of commit 4d6c025) |
| gatesim | open | the workload run fails on both netlists as on the RTL; every other run passes from all four starts |
| power, ir | open (workload) | with the per-bank run as the workload, a separate run passed both: 94.9 mW, 2.71% static drop |
| frozen, rebuilt, antenna, levels, faults, record | not applicable | nothing frozen, rebuilt, hardened or faulted is listed; the kit has no antenna rules; record wrote its figures without a reference to compare |

## What is closed and what is open

Closed: the specification, interface and review documents; the protocol models (`make model`, six runs
pass, with the picker's write store modelled); the reference model with its tests and generated cases; the
full RTL at full size, frozen but for the ninth start-up REFab of commit e892bd1; the self-checking
testbench with twelve runs, ten of which pass (the O1 run's seed leaves one LATE bundle since that change); the
constraints for both modes; the flow from synthesis through placement, clock trees, global and detailed
routing, an ECO stage, finishing and views (flow/backend.mk), with the supply grid joined layer by layer, the
clock gates' tree balanced against the register tree, buffered ports, one tie cell per constant load, slews
repaired at global route with a margin, and hold on the extracted routes mended by threshold-voltage swaps;
the floorplan check, the four-state reset check, the scan shift, the shift-exception proof and the SLVT and
size script, each seen to fail on a bad input (runs/flow-checks.rst); the clock report, which passes on run
fifth-route, and the capture table; a whole sign-off run on run fifth-route, in which drc, lvs and every
timing item pass.

Open; the first four are listed in tb/pending with their figures:

- the sustained rate with all-bank refresh: 12.29 cycles per bundle against 12, 84 late bundles in the
  workload run (12.23 and 68 on the frozen RTL). After each all-bank refresh a pseudo-channel is busy 78 to 82% of its command cycles against
  a demand of 75%, and turnaround takes about 13%, so the refresh backlog clears only over thousands of
  cycles. Three well-founded lines of work have each missed it: the deadline-aware refresh of commit 314c480
  (12.21), the write store and refresh turns of commits b6060fc and 4d6c025 (12.23, which met the per-bank
  rate and the O1 run), and a window of 64 entries with LOOKAHEAD 12 or 15 (12.17 and 13.87 on seed 1, tried
  outside the repository). A fourth, traced on the workload run, found both pseudo-channels saturated from
  one refresh to the next and 10 of 11 refreshes forced at the postponement limit; two picker changes against
  that (next-round activates held behind the current round's bursts, a late-window refresh held once begun)
  gave 12.09 with 28 late bundles and cut the late total over 20 workload seeds from 3,178 to 819, but raised
  the O1 run's total over seven seeds from 8 to 27, so they were not adopted. It stays open with its best
  figure, and the back end goes on from the frozen RTL. Other seeds of the per-bank, config and O1 runs show
  single late bundles;
- coverage, mutants, gatesim, power and IR drop, which sign-off cannot judge while the workload run fails:
  on the eleven runs that pass, coverage is 99.50% of lines and 99.04% of branches, and 26 of 30 mutants
  over all modules and 19 of 20 in control logic are caught;
- clock-pin slew at TT: 25 register clock pins exceed sign-off's 60 ps, worst 100.2 ps. Twenty sit on two
  leaves behind window entry clock gates that reach 61 and 62 um from their buffers, and five on a leaf that
  the clock stage also gave two SRAM clock pins of 25 fF each. The clock stage now splits leaves longer than
  20 um and gives each SRAM a buffer of its own (runs/leaf-split.rst); a trial through global route from run
  fifth-route's placement kept setup and hold (29.6 and 10.0 ps) with 280 more clock cells, but no database
  built with it has been routed and judged by sign-off yet, so the figures above stay those of run
  fifth-route;
- the size (132,450 placed instances against the plan's 50,000);
- the ECO stage's incremental detailed route, which blew up on 18 hold buffers (1.8 million markers after a
  fifth of its first pass, runs/fourth-route.rst), so the stage mends only what a same-footprint swap can:
  hold by RVT swaps, and slew by SLVT driver swaps (runs/fifth-route.rst). A miss that needs new wires stops
  the flow;
- the shift-mode hold cut into the SRAMs holds only for a test program that takes the SRAMs' outputs as
  unknown in capture, since what an SRAM takes in during shift can be read in a later capture cycle
  (sdc/shift.sdc);
- `make test` takes longer than the 20 minutes that CI aims at: CI's last recorded run had taken 1,919 s
  when it stopped in sign-off's early run, and dry runs in a fresh clone took 51 minutes (commit 10278a2, beside a
  running flow) and 44 minutes (commit 8980542, beside a sign-off run), both passing; most of it is synthesis and placement at eight threads.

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
