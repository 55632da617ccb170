# valley-tm

valley_tm is one frame-buffer slice of a router traffic manager. It takes 256-byte bundles and their
descriptors from the shaper, writes each bundle to one of two HBM pseudo-channels, reads it back ahead of
its departure slot and releases it on egress in that slot. It holds a 512-slot calendar wheel, a write
buffer, a lookahead window with the HBM picker, two read-capture lanes on forwarded clocks with elastic
buffers, and a reorder buffer. It is built in ASAP7 at 900 MHz as one flat block with 16 fakeram SRAMs.
The specification is doc/plan.rst, and everything seen at the ports is in doc/interface.rst.

![final layout](runs/final.png)

The final database of run fanout-laid-out (commit 9db0aad): SRAMs hatched, capture fences at the south edge,
cells coloured by unit, buffers and fillers grey.

## Latest run: fanout-laid-out

Run fanout-laid-out (runs/fanout-laid-out.rst) is the layout and whole sign-off of the RTL at the head of the
repository, whose ingress framing (commit 6e2cfed) takes a bundle's first beat only after its tag has met the
bundle's own descriptor on `in_data_`, so that no beat is taken on the credit of a descriptor whose beats never
came (directed run test=beatless_descriptor in the extra bench, which fails on the RTL before that commit). It
is one `make signoff THREADS=10 RUN="fanout-laid-out"` from an empty build folder in a clean checkout of commit
045e392, which limits the placement repair to 32 loads a net, against the write-buffer net whose slew stopped
run beatless-laid-out. Its ECO stage then left one core input 0.1 ps short of hold against sign-off's
shift-mode reference, a miss that a slack-only sign-off run on a trial of the same flow confirmed (-0.1 ps, shift
mode, FF). Commit 9db0aad gives such a path's capturing flop its RVT twin and stops the ECO stage on a core
input left below zero; the run's checkout was moved to that commit, which changes only flow/eco.tcl, and its
`make signoff` started again on the same build folder, where every stage key up to the detailed route was
equal. It routed with 0 violations and meets timing in both modes at SS, TT and FF: setup +27.2 ps (func, SS),
hold +4.6 ps functional and +1.4 ps in shift mode (FF). The sign-off ended

    SIGNOFF OPEN valley_tm (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, power, ir;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Nothing failed. Bench, coverage, mutants, gatesim, power and IR drop are open on the two bench runs that miss
their figures, the all-bank workload run (the sustained rate) and the O1 run on its seed, each listed in
tb/pending with its best figure and cause. Figures that rest on the fakeram SRAMs' typical-only timing view are
estimates. The block is flat, so flat timing across a hierarchy does not apply.
The project's own checks in the same make (floorplan, clock report, capture table, scan shift on 33 chains of
21,821 flops, shift exceptions, SLVT share and size, four-state reset) all passed, and the make ended without
an error. A separate sign-off run of power and IR drop on its database, with the per-bank run as the workload,
passed both: 96.0 mW at TT, static drop 1.37% on VDD and 1.53% on VSS against 3%.

No ECO patch, script or metal change outside the flow's own stages was made for this layout, so none stays in
the tree beside the flow: its ECO stage (flow/eco.tcl) is a stage of `make signoff`.

## Earlier runs

Run beatless-laid-out (runs/beatless-laid-out.rst, commit 6e2cfed), the first layout of the present ingress
framing, routed with 0 violations and stopped in the ECO stage on 51 slew misses of one write-buffer net (a
placement buffer driving 96 pins, 414 ps against 320); it has no views and no sign-off.

Run repairs-laid-out (runs/repairs-laid-out.rst, commit bb6f282, second sign-off at commit 8773d28), on the RTL
before commit 6e2cfed, ended SIGNOFF OPEN with 22 passed and nothing failed (setup +29.2 ps, hold +2.2 ps at FF
in both modes). Its first sign-off failed only on a pending row that no longer failed, and its scan shift check
failed on the bench's own chain count, mended in commits bfc56c8 and 3a40432.

Run rtl-repairs (runs/rtl-repairs.rst, commit 02c37bf), the first layout of the four repairs, ended SIGNOFF FAIL
on one chain head's hold (`scan_in[2]`, -2.2 ps functional and -13.5 ps in shift mode at FF), and its 24 core
chains of 704 or 705 flops failed the floorplan check; run repairs-laid-out mends both.

Run leaf-chains (runs/leaf-chains.rst, tag `v1.1` on commit 45038c2), on the RTL before the four repairs, ended
SIGNOFF OPEN with 22 passed and nothing failed (setup +28.3 ps, hold +2.8 ps at FF in both modes).

### Release 1.0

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
| 900 MHz, setup at SS with 5% OCV and 35 ps uncertainty | met: worst +27.2 ps (func, SS), in both modes at SS, TT and FF | run fanout-laid-out, sign-off (slack) |
| hold with 10 ps uncertainty, at SS and FF (sign-off adds TT) | met: functional +20.0, +19.2 and +4.6 ps at SS, TT and FF; shift mode +26.3, +13.1 and +1.4 ps; the least functional path is a calendar SRAM's write data, the least in shift mode the core input `in_desc_word[25]` | run fanout-laid-out, sign-off (slack) |
| read return at most 11 cycles, slot due, no contention | 9 cycles (`FIGURE read_return_cycles`) | run fanout-laid-out, sign-off's bench run +test=latency |
| one bundle written and one read every 12 cycles, refresh on | **not met**. Per-bank refresh under the traffic contract: 12.00 to 12.08 cycles per bundle, with late bundles on 5 of 20 runs at 48-cycle slots and 11 of 12 at 36-cycle slots (35 bundles); all-bank refresh: 13.57 with 413 of 3,604 bundles late on its seed on the RTL of commit 6e2cfed (12.29 with 84 before it), every seed of 1 to 20 late | bench runs on the RTL of commit 12ee0d2, the all-bank seed also on commit 6e2cfed and in run fanout-laid-out's sign-off (tb/pending: perbank_contract_rate and the workload row) |
| clk_core insertion at most 350 ps, skew at most 80 ps (targets 300 and 60, and 20 ps of margin) | met, without the margin: 333.4 ps and 37.9 ps at SS, 237.8 and 36.9 ps at FF, over every sink; the latest sink at SS is an SRAM clock pin (`u_reorder.u_odd_low`, 333.4 ps; the registers 295.5 to 332.8 ps), and the 16 SRAM clock pins arrive at 308.3 to 333.4 ps (SS) and 215.5 to 237.1 ps (FF) | run fanout-laid-out, scripts/clock_report.tcl |
| clock-pin slew at TT at most 60 ps (sign-off) | met: 32.5 ps, no pin over, in both modes | run fanout-laid-out, sign-off (clocks) |
| rclk insertion at most 350 ps and capture skew at most 80 ps per lane | lane 0 193.6 and 6.1 ps, lane 1 212.0 and 8.4 ps at SS; lane inputs' hold at the pins 20.0 ps or more | runs/capture_table.rst, run fanout-laid-out |
| port budgets (ingress 500 ps, egress 450 ps, PHY 390 ps, lanes 100 to 500 ps at the pin) | met: sdc (22 of 22), constrained (19 of 19) and exceptions (3 of 3) pass; port-register skew at most 19.3 ps against 55.6 | run fanout-laid-out, sign-off |
| SLVT at most 35% of cells | 1.5% (2,198 of 142,149 cells, 12 RVT, the rest LVT) | run fanout-laid-out, scripts/vt_share.py |
| starting utilisation 53%, outline about 1.5:1 with the long side on the PHY, die area at most 65,000 um2 (locked goal) | 54.0%, 311.58 by 208.17 um (1.50:1), 64,862 um2 | run fanout-laid-out, sign-off (goals) and scripts/vt_share.py |
| about 132,000 placed instances (the plan's size, corrected from the first estimate of 50,000) | met: 136,076 without taps, 1.03 times the plan (142,149 cells in the final database); sign-off's size check counts 123,958 cells against 150,000 | run fanout-laid-out, scripts/vt_share.py and sign-off (size) |
| signal routing M1 to M7, power M8 and M9, static IR drop at most 3% | signals on M2 to M7, 0 router violations, sign-off's routing, drc and lvs pass; static drop 1.37% (9.6 mV) on VDD and 1.53% (10.7 mV) on VSS at 96.0 mW with the per-bank run's activity | run fanout-laid-out; the drop from a separate sign-off run of power and ir on its database with the per-bank run as the workload |
| capture-strip fence of seven rows by 80 um per lane; chains of at most about 700 flops | fences 80.0 by 1.89 um, 257 flops per lane; 33 chains of 21,821 flops, 25 of them on `clk_core` (17,165 flops, 686 or 687 a chain) and 4 on each read clock (582 a chain), and `make check-floorplan` passes | the stitch log and `make check-floorplan` of run fanout-laid-out |

## Sign-off run

The `signoff run signoff/valley_tm.toml --record` of run fanout-laid-out (signoff 1.6d, ten jobs, commit 9db0aad)
ran for about 5,520 s, when its last check, routing, ended. Its figures are in runs/signoff.csv, and runs/fanout-laid-out.rst
has every check.

| check | verdict | figure or cause |
|---|---|---|
| lock, size, design, structure, equiv, grid, lvs, placement, crossings, macros, drc, rtl, parasitics, electrical, corners, exceptions, constrained, sdc, routing, goals | pass | size: 123,958 cells against 150,000; rtl: 4 of 67,856 compare points rest on 20,000 random cycles, the rest proved; equiv and rtl compare with scan_en = 0 only; drc ran on 135 of the die's 672 windows; lvs: the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins; crossings 5 of 5; electrical: worst slew 316.5 ps against 320 (a window entry's SE pin, FF) |
| clocks | pass, 16 of 16 | clock-pin slew at TT 32.5 ps; port-register skew at most 19.3 ps (`clk_core`, SS) against 55.6 |
| slack | pass, 36 of 36 | setup +27.2 ps (func, SS); hold +4.6 ps (func, FF) and +1.4 ps (shift, FF) |
| bench | open | the workload run (all-bank rate) and the O1 run, 15 of 17 items, both listed |
| coverage, mutants, gatesim | open | the workload and O1 runs (listed); gatesim 20 of 24, the two runs on both netlists |
| power, ir | open (workload) | the power workload is the failing workload run; a separate run on this database with the per-bank run as the workload passed both: 96.0 mW, static drop 1.37% (VDD) and 1.53% (VSS) |
| frozen, rebuilt, antenna, levels, faults, record | not applicable | nothing frozen, rebuilt, hardened or faulted is listed; the kit has no antenna rules; record wrote its 14 figures without a reference to compare |

## What is closed and what is open

Closed: the specification, interface and review documents, with the corrected command-bus bound and the rate
model's record; the integration notes for the chip team (doc/integration.rst); the protocol models (`make
model`, six runs pass, with the picker's write store modelled; not run again for the two refresh-phase rules
of commits e892bd1 and 1c33eda, which lie outside them); the reference model with its tests and generated
cases, and the rate model with its minimum-batch picker and tests; the full RTL at full size; the
self-checking testbench with twelve runs, ten of which pass, and ten extra runs, of which the two light-load runs, the held-read run, the per-bank run at 36-cycle slots and the five directed runs of the RTL repairs pass on the RTL of commit 6e2cfed; the constraints for both modes; the flow from synthesis through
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
2,613), in run leaf-chains, which passes the same checks; four RTL repairs shown at the ports, each with a
directed run that fails on the RTL before it (test=timing_rise, early_beats, idle_rclk, lane_reset_rise), and
the lanes' power-up hole closed (commit 17f693f), laid out with 33 scan chains in run repairs-laid-out, which
meets timing in both modes and passes every check that run leaf-chains passed; the clock report over every sink
of `clk_core`, the SRAM clock pins included; ingress framing that takes no beat before its own bundle's
descriptor (commit 6e2cfed, test=beatless_descriptor), laid out in run fanout-laid-out with a fanout limit at
placement and the ECO stage's capture-flop swap for core inputs, which meets timing in both modes and passes
the same checks.

Open; the first six are listed in tb/pending with their figures:

- the sustained rate with per-bank refresh under workloads that keep the traffic contract: late bundles on
  5 of 20 runs at 48-cycle slots and on 11 of 12 at 36-cycle slots; the cause is traced to an unforced REFpb
  taking a bank that a read in the window needs, and a guard tried beside the RTL did not close it; after a
  core reset in mid-traffic at that rate, the picker does not clear the start-up backlog on 5 of 12 runs of a
  variant of the core-reset run kept outside the repository (940 to 1,361 bundles late past the end of the
  allowance in the interface document's Resets; the commit that set that end gives the figures);

- the sustained rate with all-bank refresh: 13.57 cycles per bundle against 12 and 413 late bundles in the
  workload run on the RTL of commit 6e2cfed (12.29 and 84 before it; over seeds 1 to 6, 963 late against
  829), and late bundles on every seed of 1 to 20 (3,312 in all, before that commit). Four lines of work on the picker
  have missed it (commits 314c480, b6060fc and 4d6c025, a window of 64 entries, and two traced changes that
  cut the 20-seed total from 3,178 to 819 but raised the O1 run's). The fifth went first to the rate model
  (doc/plan.rst, Throughput): the corrected bound (rounds of five need 101.7% of the command bus with
  all-bank refresh) and a minimum-batch picker with its refresh point. That picker held 12 cycles at no lead
  from 576 to 864 cycles and no window of 32, 48 or 56 entries with all-bank refresh (best: 2 to 12 late
  bundles a seed at lead 768 and window 48), because a refresh and its backlog delay writes past what the
  lead allows, so the RTL picker was not changed. With five banks in rotation, which the traffic contract
  allows, the picker falls to 28.02 cycles per bundle on its bank hand-off between write and read phases;
  and with all-bank refresh the picker postpones refresh to its limit of eight even at one bundle every 16
  cycles: in the same variant of the core-reset run, 7 of 12 runs at that load left 1 to 5 bundles late, each
  released 333 to 798 cycles after a REFab issued with 7 or 8 refreshes owed;
- the O1 run, whose refresh interval of 1,500 cycles takes a fifth of each channel's time: its seed leaves 2
  bundles late on the RTL of commit 6e2cfed, 4 before it since ingress takes beats only after their descriptor (3 after the refresh fixes of commits
  e892bd1 and 1c33eda), which stopped the DRAM model from
  seeing nine refreshes owed on other seeds, and gatesim fails on it on both netlists; single late bundles on
  other seeds of the per-bank and O1 runs;
- coverage, mutants, gatesim, power and IR drop, which sign-off cannot judge while those runs fail: on the
  eleven runs that passed on the frozen RTL, coverage was 99.50% of lines and 99.04% of branches, and 26 of
  30 mutants over all modules and 19 of 20 in control logic were caught;
- a bundle whose slot passes before it is written leaves as RSN_LATE and is written afterwards, while the
  traffic contract lets its address be reused once it has left (test=core_reset, seed 5, on commit e892bd1);
- an early all-bank refresh request that falls every other cycle when the two channels take turns;
- the hold cells that remain: 2,532 in run fanout-laid-out's database (2,606 in run repairs-laid-out's,
  2,613 in run leaf-chains'), 1,028 of them on the lane inputs and 386 of the hold repair's on paths from
  core ports, whose hold is set by the interface (runs/hold-buffers.rst, runs/fanout-laid-out.rst). Scan-in pins within a clock leaf carry no hold
  cell on the 9 ps margin; their estimate error reached 13.0 ps at most in run fanout-laid-out (11.9 at
  global route; 11.5 and 12.5 in run repairs-laid-out), beyond that margin, and the least of them kept 10.9 ps;
- the least functional hold slack, +4.6 ps at FF on a calendar SRAM's write data, rests on the SRAMs'
  typical-only timing view; the least in shift mode, +1.4 ps at FF from the core input `in_desc_word[25]`,
  was reached by the ECO stage's swap of its capturing flop to RVT, the last same-footprint step left on
  that path;
- the core clock's insertion at SS, 333.4 ps over every sink in run fanout-laid-out (337.6 ps in run
  repairs-laid-out, 345.7 ps in run rtl-repairs), meets the 350 ps limit but not the clock plan's 20 ps margin; in run rtl-repairs the latest
  sinks hung from a level-6 buffer 38 um from its leaf and 60 um from its parent, and the clock stage was not
  changed;
- the ECO stage's incremental detailed route, which blew up on 18 hold buffers (1.8 million markers after a
  fifth of its first pass, runs/fourth-route.rst), so the stage mends only what a same-footprint swap can:
  hold by RVT swaps, and slew by SLVT driver swaps (runs/fifth-route.rst). A miss that needs new wires
  needs a new run from global route;
- the worst signal slew in run fanout-laid-out, 316.5 ps against the 320 ps limit at FF on a window entry's
  scan-enable pin, and the 13 pins that the ECO stage left within 2% of the limit; scan enable is one of
  the nets that keep more than 32 loads after placement;
- the shift-mode hold cut into the SRAMs holds only for a test program that takes the SRAMs' outputs as
  unknown in capture, since what an SRAM takes in during shift can be read in a later capture cycle
  (sdc/shift.sdc);
- the flow's own sessions cannot time shift mode: the kit's clock gate has a `when` condition on its clock
  arc that OpenSTA reads as passing no edge while SE is held at 1, so the registers under the window entry
  gates are unclocked there. The flow times the functional mode only, and the ECO stage finds sign-off's
  shift-mode reference register from the functional arrivals (runs/eco-inputs.rst); shift mode itself is
  judged by sign-off alone;
- CI: `.ci/run` in a fresh clone with an empty HOME passed in 862 s at commit c7bd6f2 (documents, records and
  tb/pending changed since commit 9db0aad; the same checks with the same outcomes), in 864 s at commit 9db0aad (bench check open on
  the same two runs, 71 model tests passed, 1 expected failure, the four-state reset check, sign-off's early
  checks and the floorplan check passed on the placement with the fanout limit), in 986 s at commit 9313fd6 (the RTL of commit
  6e2cfed; bench check open on the same two runs, 71 model tests passed, 1 expected failure, sign-off's
  early checks and the floorplan check passed on 33 chains of 21,821 flops), in 717 s at commit bb6f282 (the bench check open on
  the two listed runs, as before; 71 model tests passed, 1 expected failure; the floorplan check passed on 33
  chains) and in 820 s at commit 67f0c54 (the same checks; the later commits change records and documents only). Before commit bb6f282 it failed on the floorplan check, whose
  chain bound of 700 flops the 24 core chains exceeded (704 or 705).

The RTL was frozen at commit 4d6c025 (doc/plan.rst, RTL freeze). It has changed since for two refresh
faults that the bench's DRAM model found (commits e892bd1 and 1c33eda), for the four faults above and for the
lanes' power-up hole (commit 17f693f), and for ingress framing (commit 6e2cfed), and the scan chain count was raised to 33 (commit bb6f282); a later change needs a reason from a report, a review or a failing test.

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
