Run fanout-laid-out
===================

The layout and whole sign-off of the ingress framing of commit 6e2cfed, in
which a bundle's first beat is taken only after its tag has met the bundle's
own descriptor. Against run beatless-laid-out, which routed the same RTL and
stopped in the ECO stage on the slew of one write-buffer net, it adds a
fanout limit of 32 loads to the placement repair (commit 045e392) and a
capture-flop swap for core inputs to the ECO stage (commit 9db0aad). No
ECO patch or metal change outside the flow was made for this layout.

How it was run
--------------

``make signoff THREADS=10 RUN="fanout-laid-out"`` in a clean checkout of
commit 045e392 with an empty build folder, started at 15:54; ten threads,
twelve for detailed routing and the ECO stage. Beside it, a trial of the
same flow (the fanout limit as an uncommitted edit of the same script,
built to global route earlier in a scratch folder) was
routed, finished, and given ``signoff run --only slack``. That trial's
global-route timing report equals this run's byte for byte, and its slack
run failed one item::

    fail hold/shift/FF: -9.9e-05 ns (at least 0), in_desc_word[25] to
    u_ingress.u_desc_input.spare[25]$_DFFE_PP_/D

The ECO stage of commit 045e392 had seen the same path and printed it
(``keeps -0.1 ps of hold against the earliest reference``) without
stopping. Its port buffer and its one gate were RVT already, so the stage
had nothing left to swap. On the trial's database the capturing flop's RVT
twin gave the path 1.5 ps more at FF (0.8 ps less at SS, where it had 59
ps); its SLVT twin 1.8 ps more at FF and 2.6 ps less at SS. Commit 9db0aad
makes the ECO stage take the capturing flop's RVT twin once the path has no
other cell to swap, and stop on a core input left below zero. On the trial's
routed database it kept +1.4 ps, and with the new swap disabled the stage
stopped on that path.

This run had by then finished with the old ECO stage (the same -0.1 ps) and
had started writing its views. It was stopped, its checkout moved to commit
9db0aad, which changes flow/eco.tcl alone against 045e392, and ``make
signoff`` was started again at 17:32 on the same build folder. Every stage
key up to the detailed route was equal, so the ECO stage, finishing and
the views ran again, then the sign-off and the project's checks; nothing
before the ECO stage did.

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
   * - synthesis (15:57)
     -
     -
     -
     -
     - area 15,767.2 um2 (15,619.2 in run repairs-laid-out)
   * - placement (16:08)
     -
     -
     -
     -
     - fanout limit: 518 nets over 32 loads, 981 buffers in 592 nets; 33
       chains of 21,821 flops: 25 of 686 or 687 on ``clk_core``, 4 of 582
       on each read clock
   * - clock tree, chains, repair (16:31)
     - 10.8
     - 21.5
     - 244.0
     - 12.5
     - 247 leaf splits; 514 lane delay cells; 20,343 scan-in pins shift
       within their clock leaf
   * - global route, before repair
     - -41.1 (tns -1,798)
     - 22.1
     - 237.9
     - 10.2
     -
   * - global route (16:47)
     - 25.3
     - 23.0
     - 252.1
     - 11.2
     - 36 pins given a delay cell, 31 more chain heads (33 in all)
   * - detailed route (17:23)
     -
     -
     -
     -
     - 0 violations, 30 min 37 s
   * - extracted, ECO (17:36)
     - 27.2
     - 20.0
     - 251.3
     - 4.6
     - 4 drivers to SLVT for slew (13 pins left within 2% of the 320 ps
       limit, none over it); 0 cells to RVT for hold; 12 cells to RVT for
       core inputs, the last the flop ``u_ingress.u_desc_input.spare[25]``
       (+1.4 ps against the earliest reference)
   * - finishing, views (17:47)
     - 27.2
     - 20.0
     - 251.3
     - 4.6
     - 16 swaps applied

The worst setup endpoint after global route is ``u_write_buffer.wq_row[13]``
(+25.3 ps), with the beat register's entries next (``u_ingress.beat_head``,
+25.7 ps).

Sign-off
--------

``signoff run signoff/valley_tm.toml --record`` (signoff 1.6d, ten jobs,
commit 9db0aad), from 17:47; its last check, routing, ended 5,520 s in::

    SIGNOFF OPEN valley_tm (not signed off): 22 passed; open: bench,
    coverage, mutants, gatesim, power, ir; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Nothing failed. Every timing path meets setup and hold in both modes at SS,
TT and FF. Worst slacks by mode and corner, in ps, from sign-off's sta.tsv:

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
     - 27.2
     - 179.3
     - 255.6
     - 20.0
     - 19.2
     - 4.6
   * - shift
     - 5,322.3
     - 5,482.3
     - 5,567.1
     - 26.3
     - 13.1
     - 1.4

The worst setup paths end on ``u_reorder.entry_meta[4][15]`` and
``[7][15]`` from ``u_picker.g_channel[0].u_scheduler.ctx_head[0]``. The
worst functional hold path at FF is a calendar SRAM's write data,
``u_calendar.g_bucket[3].u_low`` from ``u_calendar.late_code[0]``. The worst
shift-mode hold path at FF is ``in_desc_word[25]`` to
``u_ingress.u_desc_input.spare[25]`` (+1.4 ps, the path of the ECO stage's
flop swap; the next core inputs, ``in_desc_tag[0]`` and ``in_desc_word[19]``,
keep +2.5 ps), and at TT ``scan_in[4]`` to its chain head (+13.1 ps).

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - check
     - verdict
     - figure or cause (run repairs-laid-out in brackets)
   * - lock, size, design, structure, equiv, grid, lvs, placement,
       crossings, macros, drc, rtl, parasitics, corners, exceptions,
       constrained, sdc, routing, goals
     - pass
     - size: 123,958 cells against 150,000 (122,919); rtl: 4 of 67,856
       compare points rest on 20,000 random cycles (4 of 67,082); crossings
       5 of 5; cell area 19,613.8 um2 (19,273.5); 0 router violations, 0
       opens and shorts; wire length 1,161,214 um
   * - electrical
     - pass, 13 of 13
     - worst slew 316.5 ps at FF, 311.2 at SS, against 320, on
       ``u_window.entry_taken[26]``'s SE pin; worst capacitance 21.4 fF
       against 23.0
   * - clocks
     - pass, 16 of 16
     - clock-pin slew at TT 32.5 ps against 60 (32.3); port-register skew
       at most 19.3 ps (``clk_core``, SS) against 55.6 (13.9)
   * - slack
     - pass, 36 of 36
     - above
   * - bench, coverage, mutants, gatesim, power, ir
     - open
     - the workload and O1 runs, listed; bench 15 of 17, gatesim 20 of 24
       (both runs on both netlists, from all four starts, with the first
       LATE release of the RTL: meta 2142 at cycle 30,124 and meta 601 at
       cycle 18,923)
   * - frozen, rebuilt, antenna, levels, faults, record
     - not applicable
     - as in run repairs-laid-out

Sign-off's mean ``clk_core`` arrival at the registers, to which the port
budgets refer, was 287.5 ps at SS, 231.3 ps at TT and 202.5 ps at FF; the
lane means 178.8 and 187.2 ps at SS and 118.5 and 123.7 ps at FF; and the
scan clock's mean over all three trees in shift mode 265.2 ps at SS and
185.1 ps at FF.

Clock report
------------

``scripts/clock_report.tcl`` on the final database with its extracted
parasitics, over every sink of ``clk_core`` (17,165 registers and the 16 SRAM
clock pins):

.. list-table::
   :header-rows: 1

   * - corner
     - registers (ps)
     - SRAMs (ps)
     - insertion, skew (ps)
     - lane 0, lane 1 insertion and skew (ps)
   * - SS
     - 295.5 to 332.8
     - 308.3 to 333.4
     - 333.4, 37.9
     - 193.6 / 6.1, 212.0 / 8.4
   * - FF
     - 201.0 to 237.8
     - 215.5 to 237.1
     - 237.8, 36.9
     - 130.4 / 5.8, 140.2 / 7.0

The latest sink at SS is the clock pin of the SRAM ``u_reorder.u_odd_low``
(333.4 ps), 0.6 ps after the latest register. The insertion at SS is 16.6 ps
inside the specification's 350 ps, not the clock plan's 20 ps margin. The
clock stage was not changed.

Project checks
--------------

``make signoff`` ran them after the sign-off, and the make ended without an
error.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - check
     - verdict
     - figures
   * - floorplan
     - pass
     - ``check_floorplan: 0 failed``
   * - clock report, SS and FF
     - pass
     - above
   * - capture table
     - pass
     - lane 0 193.6 / 6.1 ps and lane 1 212.0 / 8.4 ps at SS; hold at the
       lane pins 20.0 ps or more (runs/capture_table.rst, which names the
       checkout 9db0aad-dirty: the sign-off's record had rewritten
       runs/signoff.csv in it)
   * - scan shift
     - pass
     - 33 chains traced, 21,821 flops, longest 687, every chain shifts
   * - shift exceptions
     - pass
     - 14 first stages take SE from ``scan_en`` through buffers only; all
       21,821 SI pins walked back, none fed from an SRAM
   * - SLVT share and size
     - pass
     - SLVT 1.5% (2,198 of 142,149 cells, 12 RVT); 136,076 placed
       instances, 1.03 times the plan; starting utilisation 54.0%
   * - four-state reset
     - pass
     - 1,159 cycles, 12 egress words, 4 commands

Hold cells
----------

``scripts/hold_buffers.tcl`` (FF, four threads, the command of ``make
hold-buffers`` run by hand beside the project checks) on the final database:
2,532 hold cells, 1,951 of the flow's hold repair, 67 scan-hold delay cells
and 514 lane delay cells (run repairs-laid-out: 2,606). 1,028 serve the lane
inputs; 386 of the hold repair's cells serve paths from core ports (379 D
pins, 7 SI pins), and 42 scan-hold cells serve port-fed pins. Of the 1,868
served endpoints within 60 ps, the placement estimate of hold slack was at
most 37.6 ps optimistic against the extracted figure (28.6 ps in run
repairs-laid-out), on a scan-in pin. ``scripts/hold_error.tcl`` (FF, four
threads, the command of ``make hold-error`` run by hand on the same database
after the run, 7 minutes): of the 20,343 scan-in pins within 60 ps that shift
within their clock leaf, the placement estimate of hold slack was at most 13.0
ps optimistic (p99.9 7.8 ps; 11.9 ps at global route), beyond the 9 ps margin
that such pins keep, and the least of them kept 10.9 ps on the extracted
routes; of the 1,428 that shift across leaves, at most 11.3 ps (13.9 ps at
global route) against their 15 ps margin, the least keeping 12.0 ps (run
repairs-laid-out: 11.5 and 12.5 ps within a leaf, the least 9.0 ps). Its log
carries over 1,000 warnings ``STA-0101 object 'NULL' not found``, as the same
script's log on run repairs-laid-out does; their source was not traced.

Power and IR drop
-----------------

A separate ``signoff run`` of power and ir beside the sign-off, with the
per-bank run as the workload (a copy of signoff/valley_tm.toml with
``power.workload = "test=sustained_perbank,seed=2"``, two jobs): 96.0 mW at
TT (48.1 mW of it the SRAMs at the specification's figure, clock 19.5 mW,
leakage 0.31 mW), and a static drop of 1.37% (9.6 mV) on VDD, at a hold
buffer near (77, 205) um, and 1.53% (10.7 mV) on VSS, at a clock buffer
near (52, 152) um, against 3%; both items passed.

The picture runs/final.png is drawn from this run's final DEF by
scripts/layout_picture.py.
