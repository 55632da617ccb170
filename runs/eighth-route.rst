Run eighth-route
================

The eighth back-end run took the RTL of commit 1c33eda (the two refresh fixes
of commits e892bd1 and 1c33eda) from run seventh-route's placement through
the clock stage of commit 0de9a30, which run sixth-route had routed on the
frozen RTL, to GDS, by ``make views`` at commit 5472386 (eight threads,
twelve for detailed routing and the ECO stage). Only the clock stage had
changed since run seventh-route, so synthesis and placement were kept
(+37.0 ps at placement with ideal clocks, against +54.9 ps on the frozen
RTL). It is the first routed database of the current RTL.

Results by stage
----------------

Slacks are in ps with the 5% derates, from the flow's own timing.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 12 22

   * - stage
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - other
   * - placement (ideal clocks)
     - 37.0
     - -5.0
     -
     -
     - TNS 0
   * - clock tree and repair
     - 8.8
     - 26.8
     - 258.6
     - -12.5
     - 287 leaf splits, 12,916 hold buffers
   * - global route, before repair
     - -33.2
     - 17.5
     - 246.5
     - -1.9
     - TNS -530 ps, no overflow
   * - global route, after repair
     - 25.1
     - 28.4
     - 253.3
     - 11.5
     - 145 slew buffers on 88 nets, 58 hold buffers, 474 scan delay cells
   * - detailed route
     -
     -
     -
     -
     - 0 violations (39,720 after the first pass), 29 min of routing
   * - extracted, before the ECO
     - 18.1
     - 24.5
     - 271.4
     - 3.7
     - 16 pins within 2% of a slew limit
   * - ECO (5 drivers to SLVT)
     - 18.1
     - 24.5
     - 271.4
     - 3.7
     - no slew, capacitance or hold miss
   * - extracted (finish)
     - 18.1
     - 24.5
     - 271.4
     - 3.7
     - design area 37,247 um2, 58%

Detailed routing left 1,106,046 um of wire and 1,513,906 vias. The write-buffer
slews that stopped run seventh-route did not come back with this clock stage:
the ECO stage's driver swaps brought the 16 pins near the limit under it.

Core clock insertion
--------------------

From ``scripts/clock_report.tcl`` on the routed database with its extracted
parasitics (the ECO stage swapped only five signal drivers):

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 20 20

   * - clock
     - corner
     - insertion (ps)
     - skew (ps)
     - run sixth-route
   * - ``clk_core`` (16,755 registers)
     - SS
     - 349.1
     - 57.6
     - 345.9 and 52.0
   * - ``clk_core``
     - FF
     - 251.6
     - 49.3
     - 251.8 and 47.9
   * - lane 0 capture flops
     - SS
     - 190.8
     - 7.1
     - 190.9 and 6.5
   * - lane 1 capture flops
     - SS
     - 207.2
     - 5.8
     - 206.6 and 6.9

The insertion meets the 350 ps limit by 0.9 ps at SS and misses the clock
plan's 20 ps margin, as in run sixth-route (runs/sixth-route.rst, where the
cause is traced to the nets above split leaves).

Project checks
--------------

* ``scripts/vt_share.py``: SLVT 2,050 of 149,282 cells (1.4%), the rest LVT;
  starting utilisation 53.4%, outline 311.58 by 208.17 um (1.50:1); 132,063
  placed instances against the planned 132,000, so it passes.
* ``scripts/clock_report.tcl``: passes at SS and FF (above).
* ``scripts/scan_shift.py``: 32 chains, 21,389 flops (two more than the
  frozen RTL, the start-up counts' fourth bit), longest 699, ``SCAN SHIFT
  PASS``.
* ``scripts/shift_exceptions.py``: every scan flop takes SE from scan_en
  through at most 31 buffers, and no SI pin is fed from an SRAM, ``SHIFT
  EXCEPTIONS PASS``.

Sign-off's clocks check, run alone on the final database
(``signoff run signoff/valley_tm.toml --only clocks``, 66 min), passes::

    PASS  clocks       16 of 16 items passed, 3935 s

Its worst register clock-pin slew at TT is 37.6 ps (u_capture0.eb_storage[1948],
none of 21,389 pins over 60 ps) in both modes, and the clk_core port skew at
SS 13.7 ps against 55.6.

Not run on this database: sign-off's other checks, power and IR drop, the
capture table and the layout picture.
