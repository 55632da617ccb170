# valley-tm

valley_tm is one frame-buffer slice of a router traffic manager. It takes 256-byte bundles and their
descriptors from the shaper, writes each bundle to one of two HBM pseudo-channels, reads it back ahead of
its departure slot and releases it on egress in that slot. It holds a 512-slot calendar wheel, a write
buffer, a lookahead window with the HBM picker, two read-capture lanes on forwarded clocks with elastic
buffers, and a reorder buffer. It is built in ASAP7 at 900 MHz as one flat block with 16 fakeram SRAMs.
The specification is doc/plan.rst, and everything seen at the ports is in doc/interface.rst.

![final layout](runs/final.png)

The final database of run leaf-chains (RTL of commit 1c33eda, flow of commit 45038c2): SRAMs hatched, capture
fences at the south edge, cells coloured by unit, buffers and fillers grey.

## Latest run: leaf-chains

Run leaf-chains (runs/leaf-chains.rst) is one `make signoff RUN="leaf-chains" THREADS=10` in a clean checkout
of commit 45038c2, whose build folder held the v1.0 run's libraries, synthesis and placement: their stage keys
(checksums of the inputs) were equal, so make began at the clock stage. The clock stage now puts the scan
chains in a new order along the clock leaves and repairs scan-in pins that shift within a leaf to 9 ps of hold
margin, derived from the estimates' error on such pins (runs/hold-buffers.rst). Hold cells fell from 13,368
to 2,613 on the same placement, the scan class from 11,696 to 918. The run ended

    SIGNOFF OPEN valley_tm (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, power, ir;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

with nothing failed, the same open checks as the v1.0 run, and every project check passing (make exit
status 0). Setup +28.3 ps (func, SS), hold +2.8 ps (FF) in both modes. The figures in the tables below come
from this run unless a row names another. Its first try (commit d67e90d) failed sign-off's equiv on two
registers: the chains' tail walk had moved a placement buffer that also drove logic; commit 45038c2 mends it
and makes the stage check that no other pin changes net. Tag `v1.1` marks commit 45038c2, the commit of this run.

## Release 1.0

Tag `v1.0` marks this release, on commit a6e1ac6. Its figures come from one `make signoff RUN="v1.0"
THREADS=10`, run from a clean checkout of that commit with an empty build folder (runs/v1.0.rst). That run
built every stage to GDS and the hand-off views, ran the whole sign-off and the project's own checks, and
took 13,891 s (3 h 51 min), 5,952 s of it in sign-off. Every project check passed, and the make exited
with status 0: the sign-off command returned 0 on its OPEN verdict (on the first release run's FAIL it
returned non-zero, and the make exited with status 2). The commits after the tag add the run's records and documents only; no stage input
changed.

The block is **not signed off**. The run ended

    SIGNOFF OPEN valley_tm (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, power, ir;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Nothing failed. Every timing item passes in both modes at SS, TT and FF: setup +18.0 ps (func, SS),
functional hold +2.4 ps (FF), shift-mode hold +1.0 ps (FF). Bench, coverage, mutants, gatesim, power and IR
drop are open on two bench runs that miss their figures, the all-bank workload run (the sustained rate) and
the O1 run on its seed, each listed in tb/pending with its best figure and cause. Figures that rest on the
fakeram SRAMs' typical-only timing view are estimates. The block is flat, so flat timing across a hierarchy
does not apply.

An earlier release run, from commit 67176c8 (runs/release-1.0.rst), ended SIGNOFF FAIL on shift-mode hold
at FF on four ingress inputs (-6.9 ps); the tag then stood on its records commit. The miss was traced to
sign-off's shift-mode reference register (runs/eco-inputs.rst), the ECO stage now keeps core inputs' hold
against it (commit a6e1ac6), and the tag moved to that commit for the run above.

## Targets and measured results

| target (specification) | measured | where it comes from |
|---|---|---|
| 900 MHz, setup at SS with 5% OCV and 35 ps uncertainty | met: worst +28.3 ps (func, SS), in both modes at SS, TT and FF | run leaf-chains, sign-off (slack) |
| hold with 10 ps uncertainty, at SS and FF (sign-off adds TT) | met in both modes: functional +26.6, +17.2 and +2.8 ps at SS, TT and FF; shift mode +32.6, +15.5 and +2.8 ps | run leaf-chains, sign-off (slack) |
| read return at most 11 cycles, slot due, no contention | 9 cycles (`FIGURE read_return_cycles`) | run leaf-chains and the v1.0 run, sign-off's bench run +test=latency |
| one bundle written and one read every 12 cycles, refresh on | per-bank refresh: 12.00, no late bundle on its seed (7 of seeds 1 to 20 leave 1 to 3); all-bank refresh: not met, 12.29 with 84 of 3,604 bundles late on its seed, every seed of 1 to 20 late | bench runs +test=sustained_perbank and +test=workload, RTL of commit 1c33eda; tb/pending |
| clk_core insertion at most 350 ps, skew at most 80 ps (targets 300 and 60, and 20 ps of margin) | met with the margin, by 0.4 ps: 329.6 ps and 38.1 ps at SS, 235.9 and 36.9 ps at FF (v1.0 run: 321.5 and 31.8 at SS) | run leaf-chains, scripts/clock_report.tcl |
| clock-pin slew at TT at most 60 ps (sign-off) | met: 41.4 ps, no pin over, in both modes | run leaf-chains, sign-off (clocks) |
| rclk insertion at most 350 ps and capture skew at most 80 ps per lane | lane 0 190.4 and 6.5 ps, lane 1 206.1 and 5.7 ps at SS; lane inputs' hold at the pins 27.4 ps or more | runs/capture_table.rst, run leaf-chains |
| port budgets (ingress 500 ps, egress 450 ps, PHY 390 ps, lanes 100 to 500 ps at the pin) | met: sdc (22 of 22), constrained (19 of 19) and exceptions (3 of 3) pass, and every slack item passes in both modes; port-register skew at most 10.9 ps against 55.6 | run leaf-chains, sign-off |
| SLVT at most 35% of cells | 1.6% (2,170 of 138,102 cells, 4 RVT, the rest LVT) | run leaf-chains, scripts/vt_share.py |
| starting utilisation 53%, outline about 1.5:1 with the long side on the PHY, die area at most 65,000 um2 (locked goal) | 53.4%, 311.58 by 208.17 um (1.50:1), 64,862 um2 | run leaf-chains, sign-off (goals) and scripts/vt_share.py |
| about 132,000 placed instances (the plan's size, corrected from the first estimate of 50,000) | met: 132,063 without taps, 1.00 times the plan (138,102 cells in the final database, 148,818 in the v1.0 run's); sign-off's size check counts 121,340 cells against 150,000 | run leaf-chains, scripts/vt_share.py and sign-off (size) |
| signal routing M1 to M7, power M8 and M9, static IR drop at most 3% | signals on M2 to M7, 0 router violations, sign-off's routing, drc and lvs pass (run leaf-chains); static drop 2.71% (19.0 mV) on VDD and 2.20% on VSS at 94.9 mW with the per-bank run's activity | v1.0 run; the drop from a separate sign-off run of power and ir on run fifth-route with the per-bank run as the workload |
| capture-strip fence of seven rows by 80 um per lane | 80.0 by 1.89 um, 257 flops per lane | `make check-floorplan` on the v1.0 run's placement, which run leaf-chains shares |

## Sign-off run

Run leaf-chains' `signoff run signoff/valley_tm.toml --record` (signoff 1.6d, ten jobs) took about 4,500 s
(the v1.0 run's 5,952 s). Its figures are in runs/signoff.csv, and runs/leaf-chains.rst has every check.

| check | verdict | figure or cause |
|---|---|---|
| lock, size, design, structure, equiv, grid, lvs, placement, crossings, macros, drc, rtl, parasitics, electrical, corners, exceptions, constrained, sdc, routing, goals | pass | size: 121,340 cells against 150,000; rtl: 4 of 66,560 compare points rest on 20,000 random cycles, the rest proved; equiv and rtl compare with scan_en = 0 only; electrical: worst slew 308.9 ps against 320 ps (SS, on an SE pin); drc ran 258 rules; lvs: the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins; routing: 0 opens and 0 shorts in 139,469 nets |
| clocks | pass, 16 of 16 | clock-pin slew at TT 41.4 ps; port-register skew at most 10.9 ps (`clk_core`, SS) against 55.6 |
| slack | pass, 36 of 36 | setup +28.3 ps (func, SS); hold +2.8 ps (FF) in both modes; shift-mode hold +32.6 and +15.5 ps at SS and TT |
| bench | open | the workload run (all-bank rate) and the O1 run, 15 of 17 items, both listed |
| coverage, mutants, gatesim | open | the workload and O1 runs (listed); gatesim 20 of 24, the two runs on both netlists; coverage 99.50% / 99.04% and mutants 26 of 30, 19 of 20 on the runs that passed on the frozen RTL |
| power, ir | open (workload) | with the per-bank run as the workload, a separate run on run fifth-route passed both: 94.9 mW, 2.71% static drop |
| frozen, rebuilt, antenna, levels, faults, record | not applicable | nothing frozen, rebuilt, hardened or faulted is listed; the kit has no antenna rules; record wrote its 14 figures without a reference to compare |

## What is closed and what is open

Closed: the specification, interface and review documents, with the corrected command-bus bound and the rate
model's record; the integration notes for the chip team (doc/integration.rst); the protocol models (`make
model`, six runs pass, with the picker's write store modelled; not run again for the two refresh-phase rules
of commits e892bd1 and 1c33eda, which lie outside them); the reference model with its tests and generated
cases, and the rate model with its minimum-batch picker and tests; the full RTL at full size; the
self-checking testbench with twelve runs, ten of which pass, and four extra runs, of which the two
light-load runs and the held-read run pass; the constraints for both modes; the flow from synthesis through
placement, clock trees, global and detailed routing, an ECO stage, finishing and views (flow/backend.mk),
which the v1.0 run took from an empty build folder to a routed database with 0 router violations; the
core clock's insertion with the clock plan's margin (321.5 ps at SS against 350, from 352.5 ps, by the
clock stage of commit 67176c8, judged at the placement and global-route estimates first); the floorplan
check, the four-state reset check, the scan shift, the shift-exception proof, the SLVT and size script and
the hold-buffer classes, each seen to fail on a bad input (runs/flow-checks.rst, runs/hold-buffers.rst);
the clock report and the capture table; the ECO stage's hold on core inputs against sign-off's own
reference registers (runs/eco-inputs.rst); the v1.0 run, in which every sign-off check but the six that
wait on the two listed bench runs passes, timing in both modes included; the scan class of hold cells
removed by chains along the clock leaves and a derived margin for pins within a leaf (13,368 hold cells to
2,613), in run leaf-chains, which passes the same checks.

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
- the hold cells that remain: 2,613 in run leaf-chains' database, 1,028 of them on the lane inputs and 459
  on core inputs, whose hold is set by the interface (runs/hold-buffers.rst). Scan-in pins within a clock
  leaf carry no hold cell on the 9 ps margin; their estimate error reached 13.6 ps at most (15.5 at global
  route), beyond that margin, and the least of them kept 8.6 ps on the extracted routes;
- the core clock's insertion at SS rose from 321.5 to 329.6 ps with the new chains, 0.4 ps inside the clock
  plan's 20 ps margin; the cause was not traced;
- the ECO stage's incremental detailed route, which blew up on 18 hold buffers (1.8 million markers after a
  fifth of its first pass, runs/fourth-route.rst), so the stage mends only what a same-footprint swap can:
  hold by RVT swaps, and slew by SLVT driver swaps (runs/fifth-route.rst). A miss that needs new wires
  needs a new run from global route;
- the shift-mode hold cut into the SRAMs holds only for a test program that takes the SRAMs' outputs as
  unknown in capture, since what an SRAM takes in during shift can be read in a later capture cycle
  (sdc/shift.sdc);
- the flow's own sessions cannot time shift mode: the kit's clock gate has a `when` condition on its clock
  arc that OpenSTA reads as passing no edge while SE is held at 1, so the registers under the window entry
  gates are unclocked there. The flow times the functional mode only, and the ECO stage finds sign-off's
  shift-mode reference register from the functional arrivals (runs/eco-inputs.rst); shift mode itself is
  judged by sign-off alone;
- CI's time: `.ci/run` in a fresh clone of commit 45038c2 with an empty HOME took 763 s (12 min 43 s) and
  passed, beside run leaf-chains' clock stage at ten threads, within the 20-minute aim (865 s at commit
  677c259). At commit 67176c8 it took 1,036 s,
  of which about 2 minutes went to packages and the bench and coverage runs, 3 to synthesis, 2.5 to the
  floorplan, 7 to global placement at eight threads and 2 to sign-off's early run; the breakdown was not
  measured again.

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
| `make signoff` | every stage from a clean checkout, then the whole `signoff run signoff/valley_tm.toml --record` and the project's own checks; fails if the sign-off command or any check fails (the command returned 0 on an OPEN verdict) (`RUN=name` names the run in the capture table) |
| `make hold-buffers` | the hold cells of the final database by the endpoints they serve, and the hold estimate's error (10 minutes at four threads on run leaf-chains' database, 72 on one thread on run eighth-route's) |
| `make hold-error` | the hold estimates' error on scan-in pins, by whether the flop shifts within its clock leaf (6 to 20 minutes at four threads) |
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
