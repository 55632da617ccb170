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
| one bundle written and one read every 12 cycles, refresh on | per-bank refresh: 12.00, no late bundle (met on its seed); all-bank refresh: not met, 12.23 with 68 of 3,604 bundles late | bench runs +test=sustained_perbank and +test=workload on the picker of commit 4d6c025, `make test`; tb/pending |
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
- clock trees, routing, GDS, hand-off views and a whole sign-off run of the current RTL.

The block is flat, so flat timing across a hierarchy does not apply to it.

## Tools

The project needs these installed tools: `signoff`, the sign-off command (only its SIGNOFF PASS counts as
signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3
with pytest, and rumur for `make model`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Commands

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: `signoff run --only lock,design,bench,coverage`, the reference model's tests, the four-state reset check, and the flow through global placement with sign-off's early run and the floorplan check |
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
