Release 1.0
===========

The release run is one ``make signoff RUN="release 1.0" THREADS=10`` from a
clean checkout of commit 67176c8 with an empty build folder: synthesis,
placement, the clock stage, global and detailed routing, the ECO stage,
finishing, the hand-off views, the whole ``signoff run
signoff/valley_tm.toml --record`` and the project's own checks. Its flow
inputs differ from run ninth-route's only in the clock stage (commit
67176c8), which was judged first on run ninth-route's placement.

Clock stage
-----------

Run ninth-route's core clock reached 352.5 ps at SS, over the 350 ps limit
and 22.5 ps short of the clock plan's 20 ps margin.
``scripts/clock_tail.tcl`` (MODE=spef) on its final database found the
latest 40 registers behind four window entry gates, whose first buffer each
drove 9 to 15 leaf buffers over 52 to 80 um: a stage of 46 to 81 ps at SS,
against about 25 ps for a branch of the register tree. The register tree's
latest registers (332.3 ps) sat below a level-6 net of 18 leaves over 59 um
(53 ps); at the global-route estimate they sat below level-6 nets of 20 to 23
leaves (48 ps). The gates' own tree spent three levels (about 75 ps) on 32
gates that stand within about 20 um of each other.

Each variant below was built by the clock stage up to the gates' delay
(flow/cts.tcl without the lane delay cells and repair) on run ninth-route's
placement, which the release run's placement equals bit for bit, and judged
by ``scripts/clock_tail.tcl`` at the placement estimate and, where it
finished, at the global-route estimate (the flow's global route, 0 overflow
in each). Arrivals of clk_core at SS, in ps:

.. list-table::
   :header-rows: 1

   * - variant
     - estimate
     - latest
     - median
     - earliest
     - gates' median / latest
     - register tree's median / latest
   * - run ninth-route, routed and extracted
     - extracted
     - 352.5
     - 311.8
     - 291.5
     - 320.5 / 352.5
     - 311.0 / 332.3
   * - run ninth-route's clock stage
     - global route
     - 336.4
     - 304.6
     - 283.4
     - 306.3 / 336.4
     - 304.4 / 320.5
   * - run ninth-route's clock stage
     - placement
     - 429.6
     - 385.3
     - 357.0
     - 393.9 / 429.6
     - 384.8 / 400.7
   * - A: wide nets (beyond 40 um) split by a copy of the driver, gates sized
       to ICGx3
     - global route
     - 344.6
     - 304.3
     - 283.4
     - 316.7 / 344.6
     - 303.6 / 320.6
   * - B: A without the buffer before the gates' tree
     - global route
     - 334.2
     - 316.1
     - 264.5
     - 290.1 / 318.0
     - 317.2 / 334.2
   * - C: gates' tree flattened; nets beyond 40 um or 12 loads split, below a
       gate by a new level; gates' delay buffer BUFx8
     - placement
     - 401.0
     - 378.6
     - 359.9
     - 387.9 / 401.0
     - 377.9 / 393.9
   * - D: C with the gates' delay buffer sized to the target (BUFx12f), commit
       67176c8
     - placement
     - 395.0
     - 378.9
     - 361.0
     - 377.4 / 390.4
     - 379.0 / 395.0
   * - D, commit 67176c8
     - global route
     - 312.4
     - 298.9
     - 278.8
     - 291.9 / 308.1
     - 299.3 / 312.4

A left the gate driving the far copies itself (72 ps from an ICGx3 to three
buffers at the placement estimate), so the gates' registers came later. B
showed why the buffer before the gates' tree stays: without it the trunk's
last buffer drives the long wire to the gates' root, and the whole register
tree came 13 ps later. C and D are what the stage now does (commit 67176c8):
the gates straight on their root, a new level below a gate whose first
buffer reaches beyond 40 um or drives more than 12 loads (31 gates), copies
of the driver for such nets in the register tree (81), the first buffer
before the gates' tree always in, its target moved by the 10.9 ps that the
placement estimate misplaced the gates' median in run ninth-route, and its
size chosen to land nearest the target. At the global-route estimate the
latest register moved from 336.4 to 312.4 ps and the spread from 53.0 to
33.7 ps. Run ninth-route's routes put its latest register 16.1 ps after the
global-route estimate, so about 329 ps was expected once routed.

Once routed and extracted in the release run (``scripts/clock_tail.tcl``
MODE=spef on the detailed-route database), the latest core register came at
321.5 ps at SS and the earliest at 289.8 ps, a spread of 31.7 ps, against
352.5 and 61.0 ps in run ninth-route. The gates' registers' median came 1.7
ps after the register tree's (307.0 against 305.3 ps), so the 10.9 ps lead
taken for the placement estimate held to within 2 ps.

Stages
------

The run began at 21:40 and wrote the views at 23:23 (ten threads, twelve for
detailed routing and the ECO stage). Synthesis and placement gave the same
databases as run ninth-route, bit for bit. Slacks are in ps with the 5%
derates, from the flow's own timing.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 12 22

   * - stage
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - other
   * - clock tree and repair
     - 12.0
     - 24.4
     - 260.8
     - 13.4
     - 12,403 hold buffers (12,916 in run ninth-route)
   * - global route, after repair
     - 24.9
     - 27.9
     - 255.2
     - 10.2
     - 0 overflow; 448 scan-in and core input pins given a delay cell for
       the shift-mode margin (14.2 ps at FF)
   * - detailed route
     -
     -
     -
     -
     - 0 violations (39,691 after the first pass), 35 min
   * - extracted, ECO (4 drivers to SLVT for slew)
     - 18.0
     - 22.7
     - 277.1
     - 2.4
     - 1,110,404 um of wire, 1,515,089 vias

Sign-off
--------

``signoff run signoff/valley_tm.toml --record`` (signoff 1.6d, ten jobs)
ran from 23:23 to 00:59, 5,737 s::

    SIGNOFF FAIL valley_tm (not signed off): 21 passed; failed: slack; open:
    bench, coverage, mutants, gatesim, power, ir; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Its 14 figures are in runs/signoff.csv.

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
     - size: 121,340 cells against 150,000; rtl: 4 of 66,560 compare points
       rest on random cycles; equiv and rtl compare with ``scan_en`` = 0 only;
       electrical: worst slew 314.9 ps against 320 ps at FF on
       ``wire31750/A``; drc on 135 of 672 windows, 100,347 markers in 15
       rules that stock blocks break too; routing: 0 opens and 0 shorts in
       150,185 nets; goals: die area 64,862 um2 against 65,000
   * - clocks
     - pass, 16 of 16
     - clock-pin slew at TT 42.4 ps against 60; port-register skew at most
       15.8 ps (``clk_core``, FF) against 55.6
   * - slack
     - fail, 35 of 36
     - setup +18.0 ps (func, SS); functional hold +2.4 ps (FF); shift-mode
       hold -6.9 ps at FF on 4 endpoints (below); shift mode passes at SS and
       TT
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
     - hold SS
     - hold TT
     - hold FF
   * - func
     - 18.0
     - 20.8
     - 16.6
     - 2.4
   * - shift
     - 5,354.8
     - 5.1
     - 3.4
     - -6.9

Shift-mode hold at FF
---------------------

Four endpoints of 44,503 miss, 14.7 ps in all, each an ingress
descriptor input to its ``u_ingress.u_desc_input.spare`` flop:

.. list-table::
   :header-rows: 1

   * - input
     - shift hold FF (ps)
     - functional hold FF (ps)
   * - ``in_desc_word[2]``
     - -6.9
     - 9.8
   * - ``in_desc_word[59]``
     - -5.5
     - 11.1
   * - ``in_desc_word[46]``
     - -1.5
     - 15.1
   * - ``in_desc_word[61]``
     - -0.9
     - 15.8

Shift mode times every input against the scan clock's mean arrival over all
three trees, 183.3 ps at FF, and the functional mode against the core
clock's, 199.9 ps: 16.6 ps apart, which each path loses between the two
modes. Global route estimated that lead at 14.2 ps and gave every input
timed against ``clk_core`` at least 15 ps plus the lead of functional hold
at FF (a delay cell where short), so these pins had at least 29.2 ps at its
estimate and 9.8 to 15.8 ps once extracted: the routes took up to 19.4 ps.
That is above the 15 ps that covers 99.9% of the clock stage's repaired
endpoints (runs/hold-buffers.rst; the worst there was 20.3 ps), so the
margin that global route keeps on inputs does not cover these pins. The ECO
stage repairs functional hold only. Not tried: judging these pins in the ECO
stage against the lead measured on the extracted routes, or a global-route
margin derived from the ingress inputs' own estimate error. Run ninth-route's
sign-off slack check, on the clock trees of run eighth-route, had passed
shift mode at FF with +2.0 ps.

The figures of the two means above are the clocks' means; the hold paths
launch at a reference register's early arrival, and runs/eco-inputs.rst
traces the miss to those registers (185.6 ps functional, 169.0 ps shift, at
FF) and gives the ECO stage's rule that answers it.

Project checks
--------------

``make signoff`` ran the project's checks after sign-off, each through make,
on the same build folder; none rebuilt a stage. The floorplan check was not
in the release commit's list (it is since commit ff4c3c1) and was run by hand
with the same command on the same placed database in the same checkout right
after, outside make.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - check
     - verdict
     - figures
   * - floorplan (by hand)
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
       34.0 ps at FF) equal sign-off's worst slacks from the ``phy_rd0_*``
       and ``phy_rd1_*`` ports in the same run. It names checkout
       ``67176c8-dirty`` because sign-off's record check had rewritten
       runs/signoff.csv in that checkout; no other file differed
   * - scan shift
     - pass
     - 32 chains, 21,389 flops, the longest 699
   * - shift exceptions
     - pass
     - every scan flop takes SE from ``scan_en`` through at most 31 buffers,
       and none of the 21,389 SI pins is fed from an SRAM
   * - SLVT and size
     - pass
     - SLVT 1.5% (2,176 of 148,818 cells), starting utilisation 53.4%,
       311.58 by 208.17 um, 132,063 placed instances
   * - four-state reset
     - pass
     - 1,159 cycles, 12 egress words and 4 commands checked

The whole ``make signoff`` took 12,844 s from 21:40 and ended with exit
status 2 on the sign-off verdict.

Views
-----

``make backend`` wrote the hand-off views of this database into
build/backend/views (not committed): GDS, abstract LEF, Liberty timing
models at SS and FF (one corner a session), the final netlist, the SPEF and
the SDC of both modes, with the timing model's SDC. doc/integration.rst says
what each holds and leaves out.

Not done here: power and IR drop of this database (sign-off waits for the
workload run), and the hold-buffer classes of this database
(``make hold-buffers``, about 70 minutes).
