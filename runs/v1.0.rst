Release 1.0: the run of tag v1.0
================================

The run of tag ``v1.0`` is one ``make signoff RUN="v1.0" THREADS=10`` from a
clean checkout of commit a6e1ac6 with an empty build folder: synthesis,
placement, the clock stage, global and detailed routing, the ECO stage,
finishing, the hand-off views, the whole ``signoff run
signoff/valley_tm.toml --record`` and the project's own checks, the
floorplan check among them. Its stage inputs differ from those of the first
release run (runs/release-1.0.rst, commit 67176c8) only in the ECO stage
(commit a6e1ac6), which keeps core inputs' hold against sign-off's own
reference registers (runs/eco-inputs.rst).

Stages
------

The run began at 02:14:26 and wrote the views at 04:05 (ten threads, twelve
for detailed routing and the ECO stage). Synthesis, placement, the clock
stage and detailed routing gave the same files as the first release run, bit
for bit (synth.v, placed.odb, cts.odb and route.odb compared by checksum).
Slacks are in ps with the 5% derates, from the flow's own timing.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 12 22

   * - stage (finished at)
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - other
   * - synthesis (02:16:44), placement (02:26:08)
     -
     -
     -
     -
     - 21,389 scan flops in 32 chains
   * - clock tree and repair (02:48:48)
     - 12.0
     - 24.4
     - 260.8
     - 13.4
     - 12,403 hold buffers
   * - global route, after repair (03:06:55)
     - 24.9
     - 27.9
     - 255.2
     - 10.2
     - 0 overflow; 448 pins given a delay cell
   * - detailed route (03:49:48)
     -
     -
     -
     -
     - 0 violations, 36 min 53 s
   * - extracted, ECO (03:54:11)
     - 18.0
     - 22.7
     - 277.1
     - 2.4
     - 4 drivers to SLVT for slew; 12 cells to RVT on core inputs, leads
       17.6 ps (SS) and 15.4 ps (FF); ``in_desc_word[2]`` left 1.0 ps
       against the earliest reference
   * - finishing (03:54:47), views (04:05:32)
     - 18.0
     - 22.7
     - 277.1
     - 2.4
     - 16 swaps applied

Sign-off
--------

``signoff run signoff/valley_tm.toml --record`` (signoff 1.6d, ten jobs)
ran from 04:05 for 5,952 s::

    SIGNOFF OPEN valley_tm (not signed off): 22 passed; open: bench,
    coverage, mutants, gatesim, power, ir; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Every open check is open on the two bench runs listed in tb/pending, and
nothing failed. Its 14 figures are in runs/signoff.csv. Against the first
release run, only these items changed: shift-mode hold at FF (-6.9 to
+1.0 ps) and TT (+3.4 to +4.2 ps), functional setup at TT (204.1 to
203.5 ps, on an ingress input path that the swaps slowed) and FF (275.19 to
275.20 ps); every other item's text is the same.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - check
     - verdict
     - figure or cause
   * - lock, size, design, structure, equiv, grid, lvs, placement,
       crossings, macros, drc, rtl, parasitics, electrical, corners,
       exceptions, constrained, sdc, routing, goals
     - pass
     - size: 121,340 cells against 150,000; rtl: 21,417 of 21,421
       registers' next states proved equal, and 0 differences in 64 random
       runs of 20,000 cycles;
       equiv and rtl compare with ``scan_en`` = 0 only; electrical: worst
       slew 314.9 ps against 320 ps at FF on ``wire31750/A``; drc ran 258
       rules; routing: 0 opens and 0 shorts in 150,185 nets; goals: die area
       64,862 um2 against 65,000
   * - clocks
     - pass, 16 of 16
     - clock-pin slew at TT 42.4 ps against 60; port-register skew at most
       15.8 ps (``clk_core``, FF) against 55.6
   * - slack
     - pass, 36 of 36
     - below
   * - bench
     - open, 15 of 17
     - the workload run (all-bank rate) and the O1 run on its seed 11, both
       listed in tb/pending
   * - coverage, mutants, gatesim, power, ir
     - open
     - the same two runs, listed; gatesim passes 20 of 24 items, the two runs
       failing on both netlists as on the RTL
   * - frozen, rebuilt, antenna, levels, faults, record
     - not applicable
     - nothing frozen, rebuilt, hardened or faulted is listed; the kit has no
       antenna rules; no reference to compare the figures with

Worst slacks by mode and corner, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - 18.0
     - 203.5
     - 275.2
     - 20.8
     - 16.6
     - 2.4
   * - shift
     - 5,354.8
     - 5,483.8
     - 5,557.5
     - 5.1
     - 4.2
     - 1.0

The worst paths: functional setup at SS ``u_config.slot_loaded`` to
``u_write_buffer.entry_row[514]``; functional hold at FF into the write
buffer SRAM's ``wd_in[22]``; shift-mode hold at FF ``in_desc_word[2]`` to
``u_ingress.u_desc_input.spare[2]`` D, the pin that the ECO stage had left
at 1.0 ps, and sign-off read the same 1.0 ps. That margin is thin: the pin's
two cells are RVT already, and more would need a delay cell at global route.

Project checks
--------------

``make signoff`` ran the project's checks after sign-off, each through make,
on the same build folder; none rebuilt a stage.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - check
     - verdict
     - figures
   * - floorplan
     - pass
     - 309.42 by 206.01 um core, 55.0% at placement; lane fences 80.0 by
       1.89 um with 257 flops each, 62% full; 21,389 scan flops in 32
       chains
   * - clock report, SS and FF
     - pass
     - ``clk_core`` 321.5 ps insertion and 31.8 ps skew at SS, 229.3 and
       31.7 ps at FF, over 16,755 registers; lanes 192.3 / 8.3 and 205.2 /
       6.4 ps at SS, 129.8 / 8.2 and 137.3 / 6.5 ps at FF
   * - capture table
     - pass
     - runs/capture_table.rst. Its setup and hold figures (lane 0 499.8 and
       42.4 ps, lane 1 479.8 and 31.7 ps at SS; 564.8 / 40.4 and 558.4 /
       34.0 ps at FF) equal the worst slacks from the ``phy_rd0_*`` and
       ``phy_rd1_*`` ports in sign-off's functional timing of the same run
       (its sta.tsv at SS and FF, read after the run). It names checkout
       ``v1.0-1-ga6e1ac6-dirty``: git's description of commit a6e1ac6 while
       the tag stood on the earlier records commit, and dirty because
       sign-off's record check had rewritten runs/signoff.csv in that
       checkout; no other file differed
   * - scan shift
     - pass
     - 32 chains, 21,389 flops, the longest 699, 0 wrong bits
   * - shift exceptions
     - pass
     - every scan flop takes SE from ``scan_en`` through at most 31 buffers,
       and none of the 21,389 SI pins is fed from an SRAM
   * - SLVT and size
     - pass
     - SLVT 1.5% (2,176 of 148,818 cells; 12 RVT, the rest LVT), starting
       utilisation 53.4%, 311.58 by 208.17 um, 132,063 placed instances
   * - four-state reset
     - pass
     - 1,159 cycles, 12 egress words and 4 commands checked

The whole ``make signoff`` took 13,891 s (3 h 51 min) from 02:14 and ended
with exit status 0: the sign-off command returned 0 on its OPEN verdict,
and every project check passed. The first release run, whose sign-off ended
SIGNOFF FAIL, exited with status 2. The layout
picture runs/final.png, drawn from this run's final DEF by
scripts/layout_picture.py, is the same file, byte for byte, as the one of
the first release run, since the placement is the same and the ECO swaps
keep every footprint.

Views
-----

``make backend`` wrote the hand-off views of this database into
build/backend/views (not committed): GDS, abstract LEF, Liberty timing
models at SS and FF (one corner a session, from an SDC without driving
cells), the final netlist, the SPEF and the SDC of both modes, with the
timing model's SDC. doc/integration.rst says what each holds and leaves out.

Not done here: power and IR drop of this database (sign-off waits for the
workload run).
