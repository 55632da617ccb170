Run repairs-laid-out: the repaired RTL on 33 scan chains
=========================================================

Run repairs-laid-out takes the current RTL from an empty build folder through
synthesis, placement, clock trees, routing, the ECO stage, finishing, the
views, the whole ``signoff run signoff/valley_tm.toml --record`` and the
project's checks. Against run rtl-repairs it adds the lanes' reset handshake
of commit 17f693f (the write side holds itself in reset until the core's
request rises), a hold delay cell on every chain head at global route (commit
476ed3b), and a 25th core scan chain with its own ``scan_in`` and ``scan_out``
bit (commit bb6f282).

Why 33 chains
-------------

With 24 chains on ``clk_core``, the 16,907 core scan flops of the repaired RTL
make chains of 704 or 705 flops, and the floorplan check, which holds chains
to the plan's "at most about 700 flops a chain" at 700, failed on run
rtl-repairs and in CI. The read clocks' 2,328 flops each fill four chains of
582, and three would hold 776, so no chain can move between domains. Commit
bb6f282 makes the core 25 chains (``CORE_SCAN_CHAINS``), so the block has 33
scan ports. The flow, the constraints and the checks find the chains by
query; the scan shift bench named its chain count and was mended after this
run (below).

How it was run
--------------

``make signoff THREADS=10`` in a clean checkout of commit bb6f282 with an
empty build folder, started at 03:08; ten threads, twelve for detailed
routing and the ECO stage. Sign-off ran for 6,057 s (beside it, a separate
power and IR run with two jobs, a second sign-off and the layout picture
for part of that time), and ``make`` exited with status 2: sign-off failed
its slack check on a stale pending row alone (below), and the scan shift
check failed.

The pending row ``valley_tm:slack`` in tb/pending described run rtl-repairs'
hold miss at a chain head. This run has no such miss, so sign-off failed the
item "nothing fails under the pending row valley_tm:slack: remove the row".
Commit 8773d28 removes the row (and the lanes' power-up row, which this run
closes), and a second ``signoff run signoff/valley_tm.toml --record --out
build/signoff/full2 -j 10`` ran in a clean checkout of that commit on the same
build folder: every stage key was equal, since 8773d28 changes only
tb/pending and documents against bb6f282.

Stages
------

Slacks in ps with the 5% derates, from the flow's own timing.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 12 22

   * - stage (finished at)
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - other
   * - synthesis (03:09)
     -
     -
     -
     -
     - area 15,619.2 um2 (15,580.8 in run rtl-repairs)
   * - placement (03:16)
     -
     -
     -
     -
     - 33 chains: 25 of 676 or 677 flops on ``clk_core``, 4 of 582 on each
       read clock
   * - clock tree, chains, repair (03:30)
     - 11.9
     - 17.3
     - 247.0
     - 12.2
     - 1,430 of 21,530 scan hops across leaves (12,483 before); 2,010 hold
       buffers; 246 leaf splits
   * - global route, after repair (03:42)
     - 29.0
     - 17.6
     - 266.3
     - 10.2
     - 0 overflow; 2 hold buffers; 48 pins short of hold given a delay cell,
       then 32 more chain heads (33 heads in all)
   * - detailed route (04:14)
     -
     -
     -
     -
     - 0 violations, 26 min 54 s
   * - extracted, ECO (04:18)
     - 29.2
     - 17.2
     - 280.5
     - 2.2
     - routed hold -0.4 (FF); 2 cells to RVT for hold, 4 for core inputs
       against shift mode's reference; 0 slew swaps
   * - finishing, views (04:29)
     - 29.2
     - 17.2
     - 280.5
     - 2.2
     - 6 swaps applied

Sign-off
--------

First sign-off (commit bb6f282), ten jobs, 6,057 s::

    SIGNOFF FAIL valley_tm (not signed off): 21 passed; failed: slack;
    open: bench, coverage, mutants, gatesim, power, ir; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

The slack check passed 36 of its 37 items; the one failed item is the stale
pending row above. Every timing path meets setup and hold in both modes at
SS, TT and FF. Worst slacks by mode and corner, in ps, from sign-off's
sta.tsv:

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
     - 29.2
     - 202.5
     - 281.9
     - 17.2
     - 13.7
     - 2.2
   * - shift
     - 5,381.9
     - 5,512.8
     - 5,583.8
     - 29.8
     - 14.4
     - 2.2

The worst setup path ends on ``u_write_buffer.entry_row[377]`` from
``u_config.slot_loaded``; the worst hold path at FF in both modes is a
write-buffer SRAM's write data, ``wd_in[66]`` of
``u_write_buffer.g_bank[1].u_low`` from ``u_ingress.beat_head[66]`` (+2.2
ps; run leaf-chains had the same kind of path at +2.8 ps). The least port
hold is ``scan_in[25]`` to the lane 0 chain head at +4.9 ps (func, FF) and
``in_desc_word[50]`` to its ``u_desc_input.spare`` flop at +2.4 ps (shift,
FF).

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - check
     - verdict
     - figure or cause (run rtl-repairs in brackets)
   * - lock, size, design, structure, equiv, grid, lvs, placement,
       crossings, macros, drc, rtl, parasitics, electrical, corners,
       exceptions, constrained, sdc, routing, goals
     - pass
     - size: 122,919 cells against 150,000 (122,610); rtl: 4 of 67,082
       compare points rest on 20,000 random cycles; crossings 5 of 5; cell
       area 19,273 um2 (19,216); 0 router violations, 0 opens and shorts
   * - clocks
     - pass, 16 of 16
     - clock-pin slew at TT 32.3 ps against 60 (29.3); port-register skew
       at most 13.9 ps (``clk_core``, SS) against 55.6 (29.4)
   * - slack
     - fail, 36 of 37
     - the stale pending row only; every path meets (above)
   * - bench, coverage, mutants, gatesim, power, ir
     - open
     - the workload and O1 runs, listed; bench 15 of 17, gatesim 20 of 24
   * - frozen, rebuilt, antenna, levels, faults, record
     - not applicable
     - as in run rtl-repairs

Second sign-off (commit 8773d28, the same database), ten jobs, 5,428 s::

    SIGNOFF OPEN valley_tm (not signed off): 22 passed; open: bench,
    coverage, mutants, gatesim, power, ir; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Nothing failed. The slack check passed 36 of 36 items with the same worst
slacks, and every other check gave the verdicts and figures of the first;
its 14 figures, equal to the first's, are in runs/signoff.csv.

Clock report
------------

``scripts/clock_report.tcl`` on the final database with its extracted
parasitics, over every sink of ``clk_core`` (16,907 registers and the 16 SRAM
clock pins):

.. list-table::
   :header-rows: 1

   * - corner
     - registers (ps)
     - SRAMs (ps)
     - insertion, skew (ps)
     - lane 0, lane 1 insertion and skew (ps)
   * - SS
     - 298.5 to 337.6
     - 309.7 to 324.6
     - 337.6, 39.1
     - 192.6 / 7.0, 215.3 / 13.3
   * - FF
     - 201.6 to 237.8
     - 217.9 to 230.3
     - 237.8, 36.2
     - 130.0 / 7.3, 142.9 / 10.6

The SRAM clock pins lie inside the registers' spread at both corners. The
insertion at SS (337.6 ps) is 12.4 ps inside the specification's 350 ps, not
the clock plan's 20 ps. A trace of the latest arrival at SS (a scratch
OpenSTA script, not committed) shows how such sinks come late: in run
rtl-repairs the latest flop, ``u_write_buffer.wb_owner[683]`` at 345.7 ps,
hangs from a level-6 buffer placed 38 um west of its leaf buffer and 60 um
from its level-5 parent, whose net alone took 28.8 ps; 145 flops there
arrived after 335 ps. In this run the latest flop is
``u_window.entry_col[1]`` at 337.6 ps, below a clock gate's branch, and 27
flops arrive after 335 ps. The clock stage was not changed.

Project checks
--------------

``make signoff`` ran them after the first sign-off.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - check
     - verdict
     - figures
   * - floorplan
     - pass
     - 21,563 flops in 33 chains; fences 80.0 by 1.89 um with 257 flops
       each, 62% full
   * - clock report, SS and FF
     - pass
     - above
   * - capture table
     - pass
     - lane 0 192.6 / 7.0 ps and lane 1 215.3 / 13.3 ps at SS; hold at the
       lane pins 17.2 ps or more (runs/capture_table.rst)
   * - scan shift
     - fail, then pass
     - first failed: tb/scan_shift_tb.sv drove 32 chains against the
       netlist's 33. With 33 (commit bfc56c8) chains 25 to 27 failed with
       94 wrong bits each: the bench printed the chains in hexadecimal, and
       the unknown output of core chain 24 (677 flops) before its first bit
       returned hid the bits of the three 582-flop lane chains in its digit.
       With one character a chain (commit 3a40432) ``make scan-shift`` in a
       checkout of that commit on the same build folder passed: 33 chains,
       21,563 flops, longest 677, every chain shifts. A copy of the bench
       that inverts the printed bit of chain 32 fails on chain 32 alone
       (runs/flow-checks.rst)
   * - shift exceptions
     - pass
     - 14 first stages take SE from ``scan_en`` through buffers only; all
       21,563 SI pins walked back, none fed from an SRAM
   * - SLVT share and size
     - pass
     - SLVT 1.5% (2,125 of 139,627 cells, 6 RVT); 133,674 placed instances,
       1.01 times the plan; starting utilisation 53.7%
   * - four-state reset
     - pass
     - 1,159 cycles, 12 egress words, 4 commands

``make hold-buffers`` (FF, two threads) on the final database: 2,606 hold
cells, 2,012 of the flow's hold repair, 80 scan-hold delay cells and 514
lane delay cells (run leaf-chains: 2,613). 1,028 serve the lane inputs; 438
of the hold repair's cells serve paths from core ports (429 D pins, 9 SI
pins), and 42 scan-hold cells serve port-fed pins. Of the 1,992 served endpoints
within 60 ps, the placement estimate of hold slack was at most 28.6 ps
optimistic against the extracted figure. ``make hold-error`` (FF, four
threads): of the 20,100 scan-in pins that shift within their clock leaf, the
placement estimate of hold slack was at most 11.5 ps optimistic (12.5 ps at
global route; run leaf-chains: 13.6 and 15.5), beyond the 9 ps margin that
such pins keep, and the least of them kept 9.0 ps on the extracted routes.

Power and IR drop
-----------------

A separate ``signoff run`` of power and ir with the per-bank run as the
workload (a copy of signoff/valley_tm.toml with ``power.workload =
"test=sustained_perbank,seed=2"``, two jobs): 94.8 mW at TT (48.2 mW of it
the SRAMs at the specification's figure, clock 19.1 mW, leakage 0.31 mW), and
a static drop of 1.43% (10 mV) on VDD, at a clock buffer near (252, 66) um,
and 2.00% (14 mV) on VSS near (49, 152) um, against 3%; both items passed.
The first try named the workload by its plusargs and stopped with an error
(it must be a run's name).
