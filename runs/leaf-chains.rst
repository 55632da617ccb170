Run leaf-chains: scan chains along the clock leaves
===================================================

Run leaf-chains takes release 1.0's placement through a clock stage that
puts the scan chains in a new order along the clock leaves and repairs the
scan-in pins that shift within a leaf to a margin of their own
(runs/hold-buffers.rst), then through global and detailed routing, the ECO
stage, finishing, the views, the whole ``signoff run
signoff/valley_tm.toml --record`` and the project's checks.

How it was run
--------------

``make signoff RUN="leaf-chains" THREADS=10`` in a clean checkout of commit
45038c2, whose build folder held only the libraries, synthesis and placement
of the v1.0 run (runs/v1.0.rst), copied. Make's stage keys are checksums of
each stage's inputs; those of synthesis and placement were equal, so make
began at the clock stage, and every later stage ran. The flow files of
synthesis and placement are the same as at commit a6e1ac6; the run did not
rebuild them from an empty folder.

Three tries
-----------

* Commit e62e1d2 (chains reordered, 15 ps for every pin): stopped after the
  clock stage, which inserted 7,362 hold buffers for 7,504 endpoints, against
  12,403 for 12,647 in release 1.0. About 5,250 of those endpoints were
  scan-in pins within a leaf, with 12.5 to 15 ps on the placement estimate.
* Commit d67e90d (pins within a leaf repaired to 9 ps): 2,057 hold buffers at
  the clock stage; routed with 0 violations, extracted setup +14.2 ps (SS) and
  hold +4.0 ps (FF). Sign-off's equiv failed: ``2 of 21389 registers' next
  states differ from the synthesised netlist:
  u_ingress.u_data_input.head[73], u_reorder.entry_meta[43][12]``, and
  gatesim passed 10 of 24 items. The two registers' fan-in, traced in both
  final netlists, had a placement repair buffer (``load_slew18461``,
  ``load_slew18444``) whose input had moved from the flop that fed it to
  another flop: the walk back from a chain's ``scan_out`` port had passed
  through that buffer, which also drove functional logic, and the tail was
  moved with it. The sign-off run was stopped.
* Commit 45038c2: the walk stops below any buffer with another load, and the
  stage stops if a tail's load reaches anything but buffers and its port, or
  if any other input pin leaves its net (330,190 pins checked in this run).
  That check, run with the old walk on release 1.0's tree database, stopped
  with ``the tail of a chain at load_slew18461 also drives u_ingress._2229_``.
  This is the run recorded below.

Stages
------

Ten threads, twelve for detailed routing and the ECO stage. Slacks in ps with
the 5% derates, from the flow's own timing.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 12 22

   * - stage (finished at)
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - other
   * - clock tree, chains, repair (09:03:56)
     - 13.6
     - 27.8
     - 251.4
     - 12.5
     - 1,459 of 21,357 scan hops across leaves (12,342 before); 19,898
       scan-in pins within a leaf, none repaired; 2,057 hold buffers
       (release 1.0: 12.0, 24.4, 260.8, 13.4 and 12,403)
   * - global route, after repair (09:16:59)
     - 26.0
     - 24.1
     - 256.8
     - 10.6
     - 0 overflow; 2 hold buffers; 40 pins given a delay cell (448)
   * - detailed route (09:50:06)
     -
     -
     -
     -
     - 0 violations, 27 min 53 s (36 min 53 s)
   * - extracted, ECO (09:53:15)
     - 28.3
     - 27.4
     - 289.6
     - 2.8
     - 1 driver to SLVT for slew; 4 cells to RVT on core inputs, leads
       9.7 ps (SS) and 13.5 ps (FF)
   * - finishing (09:53:42), views (10:01:05)
     - 28.3
     - 27.4
     - 289.6
     - 2.8
     - 5 swaps applied

Hold cells of the final database by class: 2,613 against release 1.0's
13,368, the scan class 918 against 11,696 (runs/hold-buffers.rst).

Sign-off
--------

``signoff run signoff/valley_tm.toml --record`` (signoff 1.6d, ten jobs)
ran from 10:01 for about 4,500 s::

    SIGNOFF OPEN valley_tm (not signed off): 22 passed; open: bench,
    coverage, mutants, gatesim, power, ir; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The same verdict as the v1.0 run: every open check is open on the two bench
runs listed in tb/pending (the all-bank workload run, 84 bundles late, and
the O1 run on seed 11), and nothing failed. Its 14 figures are in
runs/signoff.csv.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - check
     - verdict
     - figure or cause (v1.0 run in brackets)
   * - lock, size, design, structure, equiv, grid, lvs, placement,
       crossings, macros, drc, rtl, parasitics, electrical, corners,
       exceptions, constrained, sdc, routing, goals
     - pass
     - size: 121,340 cells against 150,000; equiv 6 of 6 (compared with
       ``scan_en`` = 0 only); electrical: worst slew 308.9 ps against 320
       at SS on an SE pin (314.9); routing: 0 opens and 0 shorts in 139,469
       signal nets (150,185); goals: die area 64,862 um2 against 65,000;
       cell area 19,084 um2 (20,161)
   * - clocks
     - pass, 16 of 16
     - clock-pin slew at TT 41.4 ps against 60 (42.4); port-register skew
       at most 10.9 ps (``clk_core``, SS) against 55.6 (15.8)
   * - slack
     - pass, 36 of 36
     - below
   * - bench, coverage, mutants, gatesim, power, ir
     - open
     - the workload and O1 runs, listed; gatesim 20 of 24, the two runs
       failing on both netlists as on the RTL
   * - frozen, rebuilt, antenna, levels, faults, record
     - not applicable
     - as in the v1.0 run

Worst slacks by mode and corner, in ps, from sign-off's sta.tsv:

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
     - 28.3 (18.0)
     - 217.0
     - 287.3
     - 26.6
     - 17.2
     - 2.8 (2.4)
   * - shift
     - 5,369.0
     - 5,495.1
     - 5,568.6
     - 32.6 (5.1)
     - 15.5 (4.2)
     - 2.8 (1.0)

Hold at FF in both modes is least on ``u_ingress.u_data_input.head[149]``
into the write buffer SRAM's write data, as in the v1.0 run's functional
mode. The thin shift-mode margin on ``in_desc_word[2]`` of the v1.0 run
(1.0 ps) is gone: the ECO stage's leads were 9.7 and 13.5 ps here, and it
swapped 4 cells.

Project checks
--------------

``make signoff`` ran them after sign-off and exited with status 0.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - check
     - verdict
     - figures
   * - floorplan
     - pass
     - the same placement as the v1.0 run; 21,389 scan flops in 32 chains
   * - clock report, SS and FF
     - pass
     - ``clk_core`` 329.6 ps insertion and 38.1 ps skew at SS (321.5 and
       31.8), 235.9 and 36.9 ps at FF; lanes 190.4 / 6.5 and 206.1 / 5.7 ps
       at SS
   * - capture table
     - pass
     - runs/capture_table.rst: lane 0 498.5 and 41.7 ps, lane 1 499.6 and
       27.4 ps of setup and hold at SS. Not compared with sign-off's
       lane slacks for this run
   * - scan shift
     - pass
     - 32 chains, 21,389 flops, the longest 699, 0 wrong bits, in the new
       order
   * - shift exceptions
     - pass
     - every scan flop takes SE from ``scan_en`` through at most 31 buffers;
       none of the 21,389 SI pins is fed from an SRAM
   * - SLVT and size
     - pass
     - SLVT 1.6% (2,170 of 138,102 cells; 4 RVT); 132,063 placed instances
       before the tree
   * - four-state reset
     - pass
     - 1,159 cycles, 12 egress words and 4 commands checked

What it decided
---------------

The scan class of hold cells is removed at its cause: 13,368 hold cells
became 2,613, the scan class 11,696 became 918, on the same placement,
routed, with every check that the v1.0 run passed passing again and more
setup and hold margin. The core clock's insertion rose by 8.1 ps to 329.6 ps
at SS, 20.4 ps under the 350 ps limit, within the 20 ps margin that the
clock plan keeps; what moved it was not traced. The layout picture
runs/final.png is drawn from this run's final DEF by
scripts/layout_picture.py.
