# valley-tm

valley_tm is one frame-buffer slice of a router traffic manager. It takes 256-byte bundles and their
descriptors from the shaper, writes each bundle to one of two HBM pseudo-channels, reads it back ahead of
its departure slot and releases it on egress in that slot. It holds a 512-slot calendar wheel, a write
buffer, a lookahead window with the HBM picker, two read-capture lanes on forwarded clocks with elastic
buffers, and a reorder buffer. It is built in ASAP7 at 900 MHz as one flat block with 16 fakeram SRAMs.
The specification is doc/plan.rst, and everything seen at the ports is in doc/interface.rst.

![placed layout](runs/placed.png)

The placed design of run second-route (RTL of commit 4d6c025): SRAMs hatched, capture fences at the south
edge, cells coloured by unit.

## Targets and measured results

The block is **not signed off**. The sustained rate with all-bank refresh misses its limit, the core clock
misses its insertion and skew limits, hold at FF misses by 1.4 ps, and the size is far above the plan's. The
frozen RTL was routed to GDS (run second-route); its whole sign-off run is summarised below. Figures that rest on the fakeram SRAMs' typical-only timing view are estimates. The block is flat, so
flat timing across a hierarchy does not apply.

| target (specification) | measured | where it comes from |
|---|---|---|
| 900 MHz, setup at SS with 5% OCV and 35 ps uncertainty | +17.8 ps on the routed database with extracted parasitics (flow's own timing); +22.9 ps at global route; at placement with ideal clocks -17.8 ps | runs/second-route.rst (RTL of commit 4d6c025) |
| hold with 10 ps uncertainty, at SS and FF | +5.1 ps at SS; -1.4 ps at FF on two scan shift paths into the write buffer (TNS -2 ps), not repaired | runs/second-route.rst |
| read return at most 11 cycles, slot due, no contention | 9 cycles (`FIGURE read_return_cycles`) | bench run +test=latency, RTL of commit 4d6c025 |
| one bundle written and one read every 12 cycles, refresh on | per-bank refresh: 12.00, no late bundle (met on its seed); all-bank refresh: not met, 12.23 with 68 of 3,604 bundles late | bench runs +test=sustained_perbank and +test=workload, RTL of commit 4d6c025, `make test`; tb/pending |
| clk_core insertion at most 350 ps, skew at most 80 ps | not met: 381.6 ps and 110.0 ps at SS, 276.1 ps and 89.6 ps at FF; the window's gated branches are not balanced against the register tree | scripts/clock_report.tcl on run second-route; tb/pending |
| rclk insertion at most 350 ps and capture skew at most 80 ps per lane | lane 0 192.2 and 7.0 ps, lane 1 217.5 and 11.5 ps at SS; 129.9 and 6.7, 146.8 and 11.9 ps at FF; input hold at the pins 8.4 ps or more | runs/capture_table.rst (run second-route) |
| port budgets (ingress 500 ps, egress 450 ps, PHY 390 ps, lanes 100 to 500 ps at the pin) | constrained in sdc/func.sdc; sign-off's early run passes placement, sdc, constrained and exceptions | CI dry run of commit 21ec6ea |
| SLVT at most 35% of cells | 1.2% (1,786 of 148,846 cells) | runs/second-route.rst, global-route database |
| starting utilisation 53%, outline about 1.5:1 with the long side on the PHY | 53.4%, 311.58 by 208.17 um (1.50:1) | runs/second-route.rst |
| about 50,000 placed instances | not met: 131,122 without taps, 2.62 times the plan (scripts/vt_share.py fails on it) | runs/second-route.rst, tb/pending |
| signal routing M1 to M7, power M8 and M9, static IR drop at most 3% | signals on M2 to M7, the router's checker left 0 violations; static drop 2.04% at 95.2 mW with the per-bank run's activity (sign-off's own workload run fails) | runs/second-route.rst; sign-off `--only power,ir` on run second-route |
| capture-strip fence of seven rows by 80 um per lane | 80.0 by 1.89 um, 257 flops, 62% full | `make check-floorplan`, CI dry run of commit 21ec6ea |

## Sign-off run

`signoff run signoff/valley_tm.toml` (signoff 1.6d, ten jobs) on the final database of run second-route, RTL of
commit 4d6c025, started at the end of finishing. Its results as far as they had come when this was written (macros, routing, clocks, sdc, constrained,
exceptions, goals and record had not ended);
the open rows in tb/pending carry each miss with its figure and cause.

| check | verdict | figure or cause |
|---|---|---|
| lock, design, size, structure, equiv, rtl, crossings, placement, parasitics, corners, grid, lvs | pass | |
| bench | open | the workload run (all-bank rate), 16 of 17 items |
| coverage, mutants | open | cannot run while the workload run fails; 99.50% / 99.04% and 26 of 30, 19 of 20 on the passing runs |
| gatesim | fails (listed) | the workload run fails on both netlists as on the RTL; every other run passes from all four starts |
| drc | fails (listed) | 510 M6.W.2 and 93 V7.M7.EN.1 markers at the grid's M5-to-M8 via stacks, 25 M6.W.3 and 2 M7.W.3 from the clock trunk's double-width rule (the deck ran on 135 of 672 windows) |
| slack | fails (listed) | hold at FF -1.4 ps on two scan paths; hold in shift mode down to -123 ps on the read-clock crossings |
| electrical | fails (listed) | slew up to 4.2 ns on the single tie cells' nets (526 to 544 pins); 33 inputs without a buffer |
| power, ir | cannot run | the power workload is the workload run, which fails on the final netlist |
| power and ir with the per-bank run as the workload | pass | 95.2 mW (48.2 mW of it the SRAMs at the specification's figures), static drop 2.04% (14.3 mV) against 3%, fed at the bump feed areas; a separate run (`--only power,ir`, with `power.workload` set to the per-bank run in a configuration that is not committed) |
| antenna | not applicable | the kit has no antenna rules; the router's own check found none |

## What is closed and what is open

Closed: the specification, interface and review documents; the protocol models (`make model`, six runs
pass, with the picker's write store modelled); the reference model with its tests and generated cases; the
full RTL at full size, frozen; the self-checking testbench with twelve runs, eleven of which pass; the
constraints for both modes; the flow to global placement with the floorplan, pins, SRAM row, capture fences,
power grid and scan swap and stitching, and the back-end scripts through clock trees, global and detailed
routing, finishing and views (flow/backend.mk); the floorplan check, the four-state reset check, the scan
shift and the SLVT and size script, each seen to fail on a bad input (runs/flow-checks.rst); the clock
report and the capture table.

Open, each listed in tb/pending with its figure:

- the sustained rate with all-bank refresh: 12.23 cycles per bundle against 12, 68 late bundles in the
  workload run. After each all-bank refresh a pseudo-channel is busy 78 to 82% of its command cycles against
  a demand of 75%, and turnaround takes about 13%, so the refresh backlog clears only over thousands of
  cycles. Three lines of work have each missed it: the deadline-aware refresh of commit 314c480 (12.21), the
  write store and refresh turns of commits b6060fc and 4d6c025 (12.23, which met the per-bank rate and the O1
  run), and a window of 64 entries with LOOKAHEAD 12 or 15 (12.17 and 13.87 on seed 1, tried outside the
  repository). Other seeds of the per-bank, config and O1 runs show single late bundles;
- coverage and mutants, which sign-off cannot judge while the workload run fails: on the eleven runs that
  pass, coverage is 99.50% of lines and 99.04% of branches, and 26 of 30 mutants over all modules and 19 of
  20 in control logic are caught;
- the Murphi finding F3 in part (tb/pending);
- the size (about 135,000 placed instances against the plan's 50,000);
- the core clock tree: 381.6 ps of insertion and 110.0 ps of skew at SS, because the clock gates' tree is
  not balanced against the register tree (runs/second-route.rst);
- hold at FF: -1.4 ps on two scan shift paths, to be repaired by an ECO on the routed database.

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
