# valley-tm

valley_tm is one frame-buffer slice of a router traffic manager. It takes 256-byte bundles and their
descriptors from the shaper, writes each bundle to one of two HBM pseudo-channels, reads it back ahead of
its departure slot and releases it on egress in that slot. It holds a 512-slot calendar wheel, a write
buffer, a lookahead window with the HBM picker, two read-capture lanes on forwarded clocks with elastic
buffers, and a reorder buffer. It is built in ASAP7 at 900 MHz as one flat block with 16 fakeram SRAMs.
The specification is doc/plan.rst, and everything seen at the ports is in doc/interface.rst.

![final layout](runs/final.png)

The final database of run eighth-route (RTL of commit 1c33eda), rebuilt from an empty build folder: SRAMs
hatched, capture fences at the south edge, cells coloured by unit, buffers and fillers grey.

## Targets and measured results

The block is **not signed off**. The last whole sign-off run (runs/eighth-signoff.rst) judged run
eighth-route's database, rebuilt from an empty build folder with the stage inputs of commit aad235d, and
ended SIGNOFF FAIL on two checks. Slack failed on one core input in shift mode (-9.1 ps of hold at FF), for
which global route now keeps a margin (commit 2251607). Run ninth-route routed that margin, and sign-off's
slack check passes on it (+2.0 ps at FF in shift mode, runs/ninth-route.rst), but its core clock insertion
came to 352.5 ps at SS, over the 350 ps limit, so no database yet meets both. Gatesim failed on the O1 run, which fails on the RTL too and is now listed for both netlists. The
sustained rate with all-bank refresh misses its limit after five well-founded attempts, and the bench,
coverage, mutants, power and IR drop stay open on it. The core clock's insertion kept 0.9 ps of its limit on
run eighth-route and lost it on run ninth-route by routing alone, against the clock plan's 20 ps of margin. Each miss is in tb/pending with what it keeps sign-off from
judging. Figures that rest on the fakeram SRAMs' typical-only timing view are estimates. The block is flat,
so flat timing across a hierarchy does not apply.

| target (specification) | measured | where it comes from |
|---|---|---|
| 900 MHz, setup at SS with 5% OCV and 35 ps uncertainty | met: worst +18.1 ps (func, SS), in both modes at SS, TT and FF | sign-off run of run eighth-route (slack) |
| hold with 10 ps uncertainty, at SS and FF (sign-off adds TT) | run eighth-route: functional mode met, worst +3.8 ps at FF; shift mode not met, -9.1 ps at FF and -0.3 ps at TT on `in_desc_word[9]` to its ingress flop (2 endpoints of 44,503). Run ninth-route: met in both modes, worst +2.0 ps (shift, FF) | sign-off run of run eighth-route (slack); sign-off's slack check on run ninth-route |
| read return at most 11 cycles, slot due, no contention | 9 cycles (`FIGURE read_return_cycles`) | bench run +test=latency in the same sign-off run |
| one bundle written and one read every 12 cycles, refresh on | per-bank refresh: 12.00, no late bundle on its seed (7 of seeds 1 to 20 leave 1 to 3); all-bank refresh: not met, 12.29 with 84 of 3,604 bundles late on its seed, every seed of 1 to 20 late | bench runs +test=sustained_perbank and +test=workload, RTL of commit 1c33eda; tb/pending |
| clk_core insertion at most 350 ps, skew at most 80 ps (targets 300 and 60, and 20 ps of margin) | run eighth-route: limit met, margin not, 349.1 ps and 57.6 ps at SS, 251.6 and 49.3 ps at FF; run ninth-route: not met, 352.5 ps and 61.0 ps at SS | scripts/clock_report.tcl on run eighth-route, rebuilt (runs/eighth-signoff.rst), and on run ninth-route |
| clock-pin slew at TT at most 60 ps (sign-off) | met: 37.6 ps, no pin over, in both modes | sign-off run of run eighth-route (clocks, 16 of 16) |
| rclk insertion at most 350 ps and capture skew at most 80 ps per lane | lane 0 190.8 and 7.1 ps, lane 1 207.2 and 5.8 ps at SS; lane inputs' hold at the pins 29.4 ps or more | runs/capture_table.rst, run eighth-route rebuilt |
| port budgets (ingress 500 ps, egress 450 ps, PHY 390 ps, lanes 100 to 500 ps at the pin) | met in the functional mode: sdc (22 of 22), constrained (19 of 19) and exceptions (3 of 3) pass, and every functional slack item passes; port-register skew at most 15.7 ps against 55.6 | sign-off run of run eighth-route |
| SLVT at most 35% of cells | 1.4% (2,050 of 149,282 cells, the rest LVT) | scripts/vt_share.py on run eighth-route |
| starting utilisation 53%, outline about 1.5:1 with the long side on the PHY, die area at most 65,000 um2 (locked goal) | 53.4%, 311.58 by 208.17 um (1.50:1), 64,862 um2 | sign-off run of run eighth-route (goals), scripts/vt_share.py |
| about 132,000 placed instances (the plan's size, corrected from the first estimate of 50,000) | met: 132,063 without taps, 1.00 times the plan; sign-off's size check counts 121,340 cells against 150,000 | scripts/vt_share.py and the sign-off run of run eighth-route |
| signal routing M1 to M7, power M8 and M9, static IR drop at most 3% | signals on M2 to M7, 0 router violations, sign-off's routing, drc and lvs pass; static drop 2.71% (19.0 mV) on VDD and 2.20% on VSS at 94.9 mW with the per-bank run's activity | sign-off run of run eighth-route; the drop from a separate sign-off run of power and ir on run fifth-route with the per-bank run as the workload |
| capture-strip fence of seven rows by 80 um per lane | 80.0 by 1.89 um, 257 flops per lane | `make check-floorplan` on the placement of run fifth-route and of the CI runs |

## Sign-off run

`make signoff RUN="eighth-route rebuilt" THREADS=10`, that is `signoff run signoff/valley_tm.toml --record`
(signoff 1.6d, ten jobs), ran for 5,552 s on the rebuilt final database of run eighth-route:

    SIGNOFF FAIL valley_tm (not signed off): 21 passed; failed: gatesim, slack; open: bench, coverage,
    mutants, power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its 14 figures are in runs/signoff.csv, and runs/eighth-signoff.rst has every check.

| check | verdict | figure or cause |
|---|---|---|
| lock, size, design, structure, equiv, grid, lvs, placement, crossings, macros, drc, rtl, parasitics, electrical, corners, exceptions, constrained, sdc, routing, goals | pass | rtl: 4 of 66,560 compare points rest on random cycles; equiv and rtl compare with scan_en = 0 only; electrical: worst slew 315.2 ps against 320 ps at SS on a scan-enable pin; drc ran on 135 of 672 windows, and 99,825 markers lie in 15 rules that stock blocks break too; lvs: the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins |
| clocks | pass, 16 of 16 | clock-pin slew at TT 37.6 ps |
| slack | fail, 34 of 36 | shift-mode hold on `in_desc_word[9]`: -9.1 ps at FF, -0.3 ps at TT |
| gatesim | fail, 20 of 24 | the workload run (listed) and the O1 run on seed 11 (failing on the RTL too, listed since) |
| bench | open | the workload run (all-bank rate) and the O1 run, 15 of 17 items |
| coverage, mutants | open | cannot run while the workload run fails; 99.50% / 99.04% and 26 of 30, 19 of 20 on the runs that passed on the frozen RTL |
| power, ir | open (workload) | with the per-bank run as the workload, a separate run on run fifth-route passed both: 94.9 mW, 2.71% static drop |
| frozen, rebuilt, antenna, levels, faults, record | not applicable | nothing frozen, rebuilt, hardened or faulted is listed; the kit has no antenna rules; record wrote its figures without a reference to compare |

## What is closed and what is open

Closed: the specification, interface and review documents, with the corrected command-bus bound and the rate
model's record; the integration notes for the chip team (doc/integration.rst); the protocol models (`make
model`, six runs pass, with the picker's write store modelled; not run again for the two refresh-phase rules
of commits e892bd1 and 1c33eda, which lie outside them); the reference model with its tests and generated
cases, and the rate model with its minimum-batch picker and tests; the full RTL at full size; the
self-checking testbench with twelve runs, ten of which pass, and four extra runs, of which the two
light-load runs and the held-read run pass; the constraints for both modes; the flow from synthesis through
placement, clock trees, global and detailed routing, an ECO stage, finishing and views (flow/backend.mk),
which rebuilds run eighth-route exactly from an empty build folder; the floorplan check, the four-state
reset check, the scan shift, the shift-exception proof, the SLVT and size script and the hold-buffer
classes, each seen to fail on a bad input (runs/flow-checks.rst, runs/hold-buffers.rst); the clock report
and the capture table; a whole sign-off run on the current RTL, in which drc, lvs, clocks, routing and every
functional timing item pass.

Open; the first five are listed in tb/pending with their figures:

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
  seeing nine refreshes owed on other seeds, and gatesim fails on it on both netlists; single late bundles on
  other seeds of the per-bank and O1 runs;
- coverage, mutants, gatesim, power and IR drop, which sign-off cannot judge while those runs fail: on the
  eleven runs that passed on the frozen RTL, coverage was 99.50% of lines and 99.04% of branches, and 26 of
  30 mutants over all modules and 19 of 20 in control logic were caught;
- a bundle whose slot passes before it is written leaves as RSN_LATE and is written afterwards, while the
  traffic contract lets its address be reused once it has left (test=core_reset, seed 5, on commit e892bd1);
- an early all-bank refresh request that falls every other cycle when the two channels take turns;
- shift-mode hold on the core inputs: -9.1 ps at FF in the sign-off run of run eighth-route. Global route
  now keeps 15 ps plus the core tree's lead over the mean of all trees on every input timed against
  clk_core (commit 2251607), and sign-off's slack check passes on run ninth-route, which routed it (+2.0 ps);
  no whole sign-off run has judged that database;
- the core clock's insertion at SS: 352.5 ps against 350 on run ninth-route, where 46 delay cells at the
  ingress changed the routes and nothing in the clock stage, 349.1 ps on run eighth-route (345.9 on the
  frozen RTL), against the clock plan's 20 ps of margin. The latest registers sit behind nets that the leaf splits lengthened
  (runs/sixth-route.rst). Moving those nets' buffers to their loads and clustering sinks within 30 um (run
  seventh-route, runs/seventh-route.rst) left the insertion at 345.5 ps and widened the skew to 75.3 ps, so
  that stage was reverted;
- the hold buffers: 13,962 hold cells, 12,263 of them on scan-in pins fed straight from the previous flop
  (runs/hold-buffers.rst). The clock stage's 15 ps margin covers the placement estimate's error on 99.9% of
  the endpoints it repairs; chains ordered along the clock leaves after the clock stage would shrink the
  scan class and have not been tried;
- the ECO stage's incremental detailed route, which blew up on 18 hold buffers (1.8 million markers after a
  fifth of its first pass, runs/fourth-route.rst), so the stage mends only what a same-footprint swap can:
  hold by RVT swaps, and slew by SLVT driver swaps (runs/fifth-route.rst). A miss that needs new wires
  needs a new run from global route;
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
| `make signoff` | every stage from a clean checkout, then the whole `signoff run signoff/valley_tm.toml --record` and the project's own checks; fails if any fails (`RUN=name` names the run in the capture table) |
| `make hold-buffers` | the hold cells of the final database by the endpoints they serve, and the hold estimate's error (about 70 minutes) |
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
