# valley-tm

valley_tm is one frame-buffer slice of a router traffic manager. It takes 256-byte bundles and their
descriptors from the shaper, writes each bundle to one of two HBM pseudo-channels, reads it back ahead of
its departure slot and releases it on egress in that slot. It holds a 512-slot calendar wheel, a write
buffer, a lookahead window with the HBM picker, two read-capture lanes on forwarded clocks with elastic
buffers, and a reorder buffer. It is built in ASAP7 at 900 MHz as one flat block with 16 fakeram SRAMs.
The specification is doc/plan.rst, and everything seen at the ports is in doc/interface.rst.

![placed layout](runs/placed.png)

The placed design (run one-timing-pass with 32 scan chains): SRAMs hatched, capture fences at the south
edge, cells coloured by unit.

## Targets and measured results

The block is **not signed off**: it has been placed but not yet routed, and the sustained rate misses its
limit. Figures that rest on the fakeram SRAMs' typical-only timing view are estimates.

| target (specification) | measured | where it comes from |
|---|---|---|
| 900 MHz, setup at SS with 5% OCV and 35 ps uncertainty | at placement with ideal clocks (aim: no worse than about -55 ps): WNS +3.5 ps, TNS 0 | runs/release-from-registers.rst, placement of commit fffc333 |
| hold uncertainty 10 ps, hold also at FF | -8.9 ps at SS before any hold repair; not yet repaired or measured at FF | runs/README.rst, commit d0dfb09 |
| read return at most 11 cycles, slot due, no contention | 9 cycles (`FIGURE read_return_cycles`) | bench run +test=latency at commit fffc333 |
| one bundle written and one read every 12 cycles, refresh on | not met: 12.21 (all-bank refresh, 60 of 3,604 bundles late), 12.24 (per-bank, 70 late) | bench runs +test=workload and +test=sustained_perbank at commit 314c480, tb/pending |
| clk_core insertion at most 350 ps, skew at most 80 ps | tree not yet final; the best trunk trial gave 346 to 385 ps of latency at the registers | runs/cts_trunk.rst (trials on the placed database) |
| rclk insertion at most 350 ps and capture skew at most 80 ps per lane | tree not yet final; trials gave 95 to 148 ps of latency at the capture flops | runs/cts_trunk.rst (trials on the placed database) |
| port budgets (ingress 500 ps, egress 450 ps, PHY 390 ps, lanes 100 to 500 ps at the pin) | constrained in sdc/func.sdc; sign-off's early run passes lock, sdc, constrained and exceptions | `make early`, commit d0dfb09 |
| SLVT at most 35% of cells | 0% (LVT only at placement) | run one-timing-pass |
| starting utilisation 53%, outline about 1.5:1 with the long side on the PHY | 54.1%, 309.42 by 206.01 um (1.50:1) | runs/one-timing-pass.rst |
| about 50,000 placed instances | 134,789 (every accepted window depth is above 110,000 cells) | runs/first-synthesis.rst, tb/pending |
| signal routing M1 to M7, power M8 and M9, static IR drop at most 3% | not routed yet | |
| capture-strip fence of seven rows by 80 um per lane | 80.0 by 1.89 um, 257 flops, 62% full | `make check-floorplan`, runs/one-timing-pass.rst |

## What is closed and what is open

Closed: the specification, interface and review documents; the protocol models (`make model`, all five runs
pass after eleven findings were written into the specification); the reference model with its tests and
generated cases; the full RTL at full size; the self-checking testbench with twelve runs; the constraints
for both modes; the flow to global placement with the floorplan, pins, SRAM row, capture fences, power grid
and scan swap and stitching; the floorplan check and the four-state reset check.

Open, each listed in tb/pending with its figure:

- the sustained rate with refresh (12.21 and 12.24 cycles per bundle against 12, with late bundles), which
  also leaves one late bundle in the O1 run; the picker's refresh scheduling is the cause (each bundle takes
  nine command cycles on a one-command-per-cycle channel, so with all-bank refresh a channel is about 95%
  busy), and the deadline-aware policy of commit 314c480 has reduced it from 12.73 and 12.35;
- two of the protocol model's counterexamples (F3 in part, F11) as listed in tb/pending;
- the size (134,789 placed instances against the plan's 50,000);
- mutants, which cannot be judged while bench runs fail (on a scratch configuration with the passing runs
  the bars were met, 26 of 30 and 20 of 20); coverage is not yet measured;
- clock trees, routing, GDS, hand-off views and a whole sign-off run: a first pass through the back-end
  scripts (flow/backend.mk) on the placed database of this session reached global route without overflow
  (runs/groute_scan_enable.rst) and a detailed route that ended with 4 router violations and no antenna
  violation, then a GDS (build log of flow/droute.tcl at commit 2832847); its timing, clock figures and
  checks were not yet read, and no sign-off run was made on it.

The block is flat, so flat timing across a hierarchy does not apply to it.

## Tools

The project needs these installed tools: `signoff`, the sign-off command (only its SIGNOFF PASS counts as
signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3
with pytest, and rumur for `make model`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Commands

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: `signoff run --only lock,design,bench`, the reference model's tests, the four-state reset check, and the flow through global placement with sign-off's early run and the floorplan check |
| `make place` | synthesis, floorplan, scan flop swap and global placement into build/flow/ |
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
