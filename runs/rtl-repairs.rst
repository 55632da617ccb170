Run rtl-repairs: the four RTL repairs laid out
===============================================

Run rtl-repairs takes the RTL with four repairs shown at the ports (a timing
write that stretched every activate wait, beats taken before their
descriptor, a read lane that came up without a write-side reset, and lane
events out of step with the lane) from an empty build folder through
synthesis, placement, clock trees, routing, the ECO stage, finishing, the
views, the whole ``signoff run signoff/valley_tm.toml --record`` and the
project's checks.

How it was run
--------------

``make signoff RUN="rtl-repairs" THREADS=10`` in a clean checkout with an
empty build folder. It began at commit 12ee0d2 and was stopped during
placement, because the lanes' new reset request and echo crossings had no
constraints; commit 02c37bf adds them, and make took up again at placement
(synthesis, floorplan and scan had equal keys). The ECO stage then stopped
with signal 11 inside OpenSTA (``PathExpanded::expand``), reading core-input
paths that a later search had freed; commit 593460c reads each path at once,
and the ECO stage, finishing, views, sign-off and project checks ran with
that ``flow/eco.tcl`` on the routed database of commit 02c37bf. Every other
input of the run is that of commit 02c37bf.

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
   * - synthesis (23:02)
     -
     -
     -
     -
     - area 15,580.8 um2 (15,408.2 on the RTL of run leaf-chains)
   * - placement (23:11)
     -
     -
     -
     -
     -
   * - clock tree, chains, repair (23:28)
     - 15.0
     - 29.8
     - 233.1
     - 12.3
     - 1,438 of 21,507 scan hops across leaves (12,251 before); 1,948 hold
       buffers; 250 leaf splits
   * - global route, after repair (23:42)
     - 26.1
     - 36.4
     - 225.7
     - 10.3
     - 0 overflow; 4 hold buffers; 42 pins given a delay cell
   * - detailed route (00:15)
     -
     -
     -
     -
     - 0 violations, 27 min 56 s
   * - extracted, ECO (00:42)
     - 37.5
     - 10.0
     - 230.0
     - -2.0
     - routed hold -2.1 (SS) and -5.5 (FF); 4 drivers to SLVT for slew, 1
       cell to RVT for hold; core inputs: 0 swaps, ``scan_in[2]`` to its
       chain head keeps -13.5 ps against shift mode's reference
   * - finishing, views (00:50)
     - 37.5
     - 10.0
     - 230.0
     - -2.0
     - 5 swaps applied

Sign-off
--------

``signoff run signoff/valley_tm.toml --record`` (signoff 1.6d, ten jobs)
ran from 00:50 for 5,162 s::

    SIGNOFF FAIL valley_tm (not signed off): 21 passed; failed: slack;
    open: bench, coverage, mutants, gatesim, power, ir; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

Its 14 figures are in runs/signoff.csv. The open checks are open on the same
two listed bench runs as in run leaf-chains (the all-bank workload run, 84
bundles late, and the O1 run on seed 11, now 4 late).

The slack check fails on one path in three items: ``scan_in[2]`` to the
scan-in pin of ``u_write_buffer.g_queue[1].store[66]``, the first flop of
chain 2, misses hold by 2.2 ps in functional mode at FF, and by 7.1 and 13.5
ps in shift mode at TT and FF. Every other hold path keeps 3.3 ps or more at
FF. The chains now follow the clock leaves, and this chain's head lies 146 um
from its port buffer (1.2, 21.9 um to 5.1, 167.9 um). The global-route
estimate of that wire left the pin above the 31 ps that port-fed pins keep at
FF, so it got no delay cell, and after routing the port buffer, already
swapped to RVT, left the ECO stage nothing to swap. Commit 476ed3b gives every
chain head a delay cell at global route; it is not in this run.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - check
     - verdict
     - figure or cause (run leaf-chains in brackets)
   * - lock, size, design, structure, equiv, grid, lvs, placement,
       crossings, macros, drc, rtl, parasitics, electrical, corners,
       exceptions, constrained, sdc, routing, goals
     - pass
     - size: 122,610 cells against 150,000 (121,340); rtl: 4 of 67,010
       compare points rest on 20,000 random cycles; crossings 5 of 5 with
       the lanes' reset request and echo; cell area 19,216 um2 (19,084)
   * - clocks
     - pass, 16 of 16
     - clock-pin slew at TT 29.3 ps against 60 (41.4); port-register skew
       at most 29.4 ps (``clk_core``, SS) against 55.6 (10.9)
   * - slack
     - fail, 33 of 36
     - hold/func/FF, hold/shift/TT and hold/shift/FF, one path each, above
   * - bench, coverage, mutants, gatesim, power, ir
     - open
     - the workload and O1 runs, listed; gatesim 20 of 24
   * - frozen, rebuilt, antenna, levels, faults, record
     - not applicable
     - as in run leaf-chains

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
     - 37.5
     - 167.9
     - 225.3
     - 13.0
     - 6.0
     - -2.2
   * - shift
     - 5,352.0
     - 5,503.7
     - 5,582.9
     - 1.8
     - -7.1
     - -13.5

Clock report
------------

``scripts/clock_report.tcl`` on the final database with its extracted
parasitics, over every sink of ``clk_core`` (16,899 registers and the 16 SRAM
clock pins):

.. list-table::
   :header-rows: 1

   * - corner
     - registers (ps)
     - SRAMs (ps)
     - insertion, skew (ps)
     - lane 0, lane 1 insertion and skew (ps)
   * - SS
     - 293.2 to 345.7
     - 304.8 to 316.9
     - 345.7, 52.5
     - 177.8 / 8.4, 189.2 / 18.6
   * - FF
     - 203.5 to 253.1
     - 213.6 to 222.0
     - 253.1, 49.7
     - 122.5 / 8.8, 130.7 / 13.9

The SRAM clock pins lie inside the registers' spread at both corners, so they
set neither figure. Both meet the specification's 350 and 80 ps, but the
insertion at SS (345.7 ps) is 4.3 ps inside the limit, not the clock plan's
20 ps (run leaf-chains: 329.6 ps, without the SRAMs); the rise was not traced.

Project checks
--------------

``make signoff`` ran them after sign-off; it exited with status 2 after
6,969 s of its second start (sign-off and the floorplan check failed).

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - check
     - verdict
     - figures
   * - floorplan
     - fail
     - the 24 core chains hold 704 or 705 flops against the 700 that the
       check allows (the plan says about 700 a chain); the repairs added
       150 scan flops, 21,539 in 32 chains; fences 80.0 by 1.89 um
       with 257 flops each
   * - clock report, SS and FF
     - pass
     - above
   * - capture table
     - pass
     - lane 0 177.8 / 8.4 ps and lane 1 189.2 / 18.6 ps at SS; hold at the
       lane pins 39.1 ps or more (runs/capture_table.rst)
   * - scan shift
     - pass
     - 32 chains, 21,539 flops, longest 705
   * - shift exceptions
     - pass
     - 14 first stages, the lanes' request and echo synchronisers included
   * - SLVT share and size
     - pass
     - SLVT 1.6% (2,172 of 139,142 cells, 1 RVT); 133,200 placed instances,
       1.01 times the plan; starting utilisation 53.7%
   * - four-state reset
     - pass
     - 1,159 cycles, 12 egress words, 4 commands

Not run on this database: ``make hold-buffers`` and ``make hold-error``.

What follows
------------

The hold miss and the chain length are listed in tb/pending. Commit 476ed3b
gives every chain head a hold delay cell at global route. The lanes' reset
handshake of this run has a power-up hole, closed in the RTL of commit
17f693f, which is not laid out; a new layout and sign-off of it are owed.
