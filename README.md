# valley-tm

valley_tm is one frame-buffer slice of a router traffic manager. It takes 256-byte bundles and their
descriptors from the shaper, writes each bundle to one of two HBM pseudo-channels, reads it back ahead of
its departure slot and releases it on egress in that slot. It holds a 512-slot calendar wheel, a write
buffer, a lookahead window with the HBM picker, two read-capture lanes on forwarded clocks with elastic
buffers, and a reorder buffer. It is built in ASAP7 at 900 MHz as one flat block with 16 fakeram SRAMs.
The specification is doc/plan.rst, and everything seen at the ports is in doc/interface.rst.

![final layout](runs/final.png)

The final database of run sixth-route (RTL of commit 4d6c025): SRAMs hatched, capture fences at the south
edge, cells coloured by unit, buffers and fillers grey.

## Targets and measured results

The block is **not signed off**. The sustained rate with all-bank refresh misses its limit after five
well-founded attempts, the fifth a minimum-batch picker tried in the rate model, which held the rate at no
lead time and window depth, and the core clock's insertion keeps 0.9 ps of its limit on the current RTL
against the clock plan's 20 ps of margin. Each miss is listed in tb/pending with what it keeps sign-off from judging. The last whole
sign-off run judged run fifth-route (frozen RTL of commit 4d6c025, runs/fifth-route.rst), summarised below.
Run sixth-route (runs/sixth-route.rst) rebuilt the same RTL from an empty build folder with the clock stage of
commit 0de9a30, and sign-off's clocks check passes on it but for the clock slew row, which it closed. The RTL
has since changed twice, for the refresh payment after a core reset (commit e892bd1) and for a shorter T_REFI
(commit 1c33eda), and run eighth-route (runs/eighth-route.rst) routed it with the same clock stage; of
sign-off's checks only clocks has judged that database, and it passes. Figures that rest on the fakeram SRAMs' typical-only timing view are
estimates. The block is flat, so flat timing across a hierarchy does not apply.

| target (specification) | measured | where it comes from |
|---|---|---|
| 900 MHz, setup at SS with 5% OCV and 35 ps uncertainty | met: sign-off's setup passes in both modes at SS, TT and FF, worst +26.8 ps (func, SS); the flow's extracted timing reads +17.3 ps on run sixth-route and +18.1 ps on run eighth-route (current RTL) | sign-off run of run fifth-route (timing reports); runs/sixth-route.rst, runs/eighth-route.rst |
| hold with 10 ps uncertainty, at SS and FF | met in both modes at SS, TT and FF: worst +2.4 ps at FF (func and shift), +25.8 ps at SS; the flow's extracted timing reads +2.5 ps (run sixth-route) and +3.7 ps (run eighth-route) at FF | sign-off run of run fifth-route; runs/sixth-route.rst, runs/eighth-route.rst |
| read return at most 11 cycles, slot due, no contention | 9 cycles (`FIGURE read_return_cycles`) | bench run +test=latency, RTL of commit 1c33eda |
| one bundle written and one read every 12 cycles, refresh on | per-bank refresh: 12.00, no late bundle on its seed (7 of seeds 1 to 20 leave 1 to 3); all-bank refresh: not met, 12.29 with 84 of 3,604 bundles late on its seed (12.23 and 68 on the frozen RTL), every seed of 1 to 20 late | bench runs +test=sustained_perbank and +test=workload, RTL of commit 1c33eda, `make test`; tb/pending |
| clk_core insertion at most 350 ps, skew at most 80 ps (targets 300 and 60, and 20 ps of margin) | limit met, margin not: 349.1 ps and 57.6 ps at SS, 251.6 and 49.3 ps at FF on the current RTL; 345.9 and 52.0 ps at SS on the frozen RTL | scripts/clock_report.tcl on runs eighth-route and sixth-route |
| clock-pin slew at TT at most 60 ps (sign-off) | met: 37.6 ps on the current RTL and 28.7 ps on the frozen RTL, no pin over, in both modes (100.2 ps in run fifth-route) | sign-off's clocks check (16 of 16) on run eighth-route, and on run sixth-route |
| rclk insertion at most 350 ps and capture skew at most 80 ps per lane | lane 0 190.8 and 7.1 ps, lane 1 207.2 and 5.8 ps at SS; 128.4 and 6.8, 138.3 and 6.0 ps at FF; input hold at the pins 29.4 ps or more | scripts/clock_report.tcl on run eighth-route |
| port budgets (ingress 500 ps, egress 450 ps, PHY 390 ps, lanes 100 to 500 ps at the pin) | met: constrained in sdc/func.sdc, and sign-off's sdc (22 of 22), constrained (19 of 19), exceptions (3 of 3) and slack checks pass in both modes | sign-off run of run fifth-route |
| SLVT at most 35% of cells | 1.4% (2,050 of 149,282 cells, the rest LVT) | scripts/vt_share.py on run eighth-route |
| starting utilisation 53%, outline about 1.5:1 with the long side on the PHY, die area at most 65,000 um2 (locked goal) | 53.4%, 311.58 by 208.17 um (1.50:1), 64,862 um2 | scripts/vt_share.py on run eighth-route |
| about 132,000 placed instances (the plan's size, corrected from the first estimate of 50,000) | met: 132,063 without taps, 1.00 times the plan (132,450 on the frozen RTL) | scripts/vt_share.py on runs eighth-route and sixth-route |
| signal routing M1 to M7, power M8 and M9, static IR drop at most 3% | signals on M2 to M7, the router left 0 violations (runs fifth-route to eighth-route), sign-off's drc and lvs pass; static drop 2.71% (19.0 mV) on VDD and 2.20% on VSS at 94.9 mW with the per-bank run's activity | run fifth-route; a separate sign-off run of power and ir with the per-bank run as the workload |
| capture-strip fence of seven rows by 80 um per lane | 80.0 by 1.89 um, 257 flops per lane | `make check-floorplan` on the placement of run fifth-route and of the CI runs |

## Sign-off run

`signoff run signoff/valley_tm.toml --record` (signoff 1.6d, ten jobs) ran on run fifth-route's final
database from 19:03 to 21:50 and ended every check:

    SIGNOFF FAIL valley_tm (not signed off): 20 passed; failed: clocks, goals; open: bench, coverage,
    mutants, gatesim, power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its 14 figures are in runs/signoff.csv. The goals check failed only on a stale pending row (the per-bank run
gives 12.00 cycles per bundle, and a failing run gives no figure), which has been removed. The clock slew miss
was then listed, and sign-off's clocks check, run alone on run sixth-route, passes on it (16 of 17 items, the
17th being the pending row, since removed). The bench has changed since this run: test=slots holds the
full-reorder-buffer case of rule F3, the DRAM model keeps its refresh interval through a core reset and fails
on more than eight refreshes owed, and four extra runs cover the throughput review's R1 to R3. The bench check
now reads 15 of 17 items, with the workload run and the O1 run open (tb/pending).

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

Closed: the specification, interface and review documents, with the corrected command-bus bound and the rate
model's record; the protocol models (`make model`, six runs pass, with the picker's write store modelled;
not run again for the two refresh-phase rules below, which lie outside them); the reference model with its
tests and generated cases, and the rate model with its minimum-batch picker and tests; the full RTL at full
size; the self-checking testbench with twelve runs, ten of which pass, and four extra runs, of which the two
light-load runs and the held-read run pass; the constraints for both modes; the flow from synthesis through
placement, clock trees, global and detailed routing, an ECO stage, finishing and views (flow/backend.mk);
the floorplan check, the four-state reset check, the scan shift, the shift-exception proof and the SLVT and
size script, each seen to fail on a bad input (runs/flow-checks.rst); the clock report and the capture
table; a whole sign-off run on run fifth-route, in which drc, lvs and every timing item pass; sign-off's
clocks check on run sixth-route.

Open; the first three are listed in tb/pending with their figures:

- the sustained rate with all-bank refresh: 12.29 cycles per bundle against 12, 84 late bundles in the
  workload run, and late bundles on every seed of 1 to 20 (3,312 in all). Four lines of work on the picker
  have missed it (commits 314c480, b6060fc and 4d6c025, a window of 64 entries, and two traced changes that
  cut the 20-seed total from 3,178 to 819 but raised the O1 run's). The fifth went first to the rate model
  (doc/plan.rst, Throughput): the corrected bound (rounds of five need 101.7% of the command bus with
  all-bank refresh) and a minimum-batch picker with its refresh point. That picker held 12 cycles at no lead
  from 576 to 864 cycles and no window of 32, 48 or 56 entries with all-bank refresh (best: 2 to 12 late
  bundles a seed at lead 768 and window 48), because a refresh and its backlog delay writes past what the
  lead allows, so the RTL picker was not changed. With five banks in rotation, which the traffic contract
  allows, the picker falls to 28.02 cycles per bundle on its bank hand-off between write and read phases;
- the O1 run, whose refresh interval of 1,500 cycles takes a fifth of each channel's time: its seed leaves 3
  bundles late since the refresh fixes of commits e892bd1 and 1c33eda, which stopped the DRAM model from
  seeing nine refreshes owed on other seeds; single late bundles on other seeds of the per-bank and O1 runs;
- coverage, mutants, gatesim, power and IR drop, which sign-off cannot judge while those runs fail: on the
  eleven runs that passed on the frozen RTL, coverage was 99.50% of lines and 99.04% of branches, and 26 of
  30 mutants over all modules and 19 of 20 in control logic were caught;
- the core clock's insertion at SS: 349.1 ps against 350 on the current RTL (345.9 on the frozen RTL), against
  the clock plan's 20 ps of margin. The
  latest registers sit behind nets that the leaf splits lengthened (runs/sixth-route.rst). Moving those nets'
  buffers to their loads and clustering sinks within 30 um (run seventh-route, runs/seventh-route.rst) left
  the insertion at 345.5 ps and widened the skew to 75.3 ps, so that stage was reverted;
- no sign-off run on a database of the current RTL: run eighth-route is that database, and the last whole
  sign-off run judged run fifth-route. Run seventh-route, with the reverted clock stage, stopped in the ECO
  stage on 12 slew misses of up to 323.9 ps against 320 on write-buffer nets, which its driver swaps cannot
  mend; run eighth-route did not meet them;
- the ECO stage's incremental detailed route, which blew up on 18 hold buffers (1.8 million markers after a
  fifth of its first pass, runs/fourth-route.rst), so the stage mends only what a same-footprint swap can:
  hold by RVT swaps, and slew by SLVT driver swaps (runs/fifth-route.rst). A miss that needs new wires stops
  the flow;
- the shift-mode hold cut into the SRAMs holds only for a test program that takes the SRAMs' outputs as
  unknown in capture, since what an SRAM takes in during shift can be read in a later capture cycle
  (sdc/shift.sdc);
- `make test` is near the 20 minutes that CI aims at: CI's last run took 2,432 s and passed, and a dry run
  of `.ci/run` in a fresh clone with an empty HOME took 19 min 51 s and passed (commit 5472386, beside a
  running flow); most of it is synthesis and placement at eight threads.

The RTL was frozen at commit 4d6c025 (doc/plan.rst, RTL freeze). It has changed since for two refresh
faults that the bench's DRAM model found (commits e892bd1 and 1c33eda); a later change needs a reason from a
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
