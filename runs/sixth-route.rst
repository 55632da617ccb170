Run sixth-route
===============

The sixth back-end run took the frozen RTL (commit 4d6c025) from synthesis
to GDS and the hand-off views with the clock stage of commit 0de9a30, on a
new machine with an empty build folder, by ``make views`` at commit 2f16a08
(eight threads, twelve for detailed routing and the ECO stage). It is the
first routed database with the long clock leaves split and one clock buffer
for each SRAM (runs/leaf-split.rst), made against the clock slew miss of run
fifth-route. Synthesis and placement came out as in run fifth-route (+54.9 ps
at placement with ideal clocks), and the clock stage and global route
repeated the figures of the leaf-split trial exactly.

The whole run took 1 h 54 min, from 01:18 to 03:12: synthesis 2 min, floorplan
and scan 4 min, placement 6 min, clock stage 18 min, global route 19 min,
detailed route 33 min, then the ECO stage, finishing and views.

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
     - 54.9
     - -5.8
     -
     -
     - TNS 0
   * - clock tree and repair
     - 26.6
     - 23.8
     - 256.5
     - -5.9
     - 264 leaf splits, 16 SRAM buffers
   * - global route, before repair
     - -13.9
     - 7.1
     - 259.2
     - -12.1
     - TNS -79 ps, no overflow
   * - global route, after repair
     - 29.6
     - 22.6
     - 275.5
     - 10.0
     - 171 slew buffers on 103 nets, 20 hold buffers, 452 scan delay cells
   * - detailed route
     -
     -
     -
     -
     - 0 violations (39,100 after the first pass), 27 min of routing
   * - extracted, before the ECO
     - 17.3
     - 25.2
     - 263.0
     - 2.5
     - 13 pins within 2% of a slew limit
   * - ECO (1 driver to SLVT)
     - 17.3
     - 25.2
     - 263.0
     - 2.5
     - no slew, capacitance or hold miss
   * - extracted (finish)
     - 17.3
     - 25.2
     - 263.0
     - 2.5
     - design area 37,274 um2, 58%

Detailed routing left 1,118,418 um of wire (M2 195,567, M3 350,425, M4
283,745, M5 126,186, M6 142,811, M7 19,681) and 1,518,780 vias. Setup at SS
is 9.5 ps below run fifth-route's after extraction, though global route read
1.4 ps above it.

Clock slew at TT
----------------

Sign-off's clocks check, run alone on the final database
(``signoff run signoff/valley_tm.toml --only clocks``, 64 min), passes every
item of the tree but the pending row that the miss had opened::

    FAIL  clocks       16 of 17 items passed, 3847 s
            fail pending/slew/*/TT: nothing fails under the pending row valley_tm:clocks:slew/*/TT: remove the row

.. list-table::
   :header-rows: 1

   * - item
     - run fifth-route
     - this run
   * - clock-pin slew at TT, func and shift (at most 60 ps)
     - 100.2 ps, 25 of 21,387 pins over
     - 28.7 ps (u_capture0.eb_storage[1518]), none over
   * - clk_core port skew at SS
     -
     - 28.8 ps (at most 55.6)
   * - scan clock port skew at SS
     -
     - 100.4 ps (at most 500)

The row has been removed from tb/pending. The other checks of sign-off were
not run on this database: the RTL changed after it was built (commits
e892bd1 and 1c33eda), so its netlists no longer match the RTL that sign-off
reads.

Core clock insertion
--------------------

From ``scripts/clock_report.tcl`` on the final database with its extracted
parasitics, one corner a session:

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 20 20

   * - clock
     - corner
     - insertion (ps)
     - skew (ps)
     - run fifth-route
   * - ``clk_core`` (16,753 registers)
     - SS
     - 345.9
     - 52.0
     - 345.9 and 52.2
   * - ``clk_core``
     - FF
     - 251.8
     - 47.9
     - 247.8 and 42.4
   * - lane 0 capture flops
     - SS
     - 190.9
     - 6.5
     - 191.2 and 6.9
   * - lane 1 capture flops
     - SS
     - 206.6
     - 6.9
     - 207.9 and 7.2

The insertion at SS keeps only 4.1 ps of the 350 ps limit, against a margin
of 20 ps that the clock plan asks for. The latest registers' clock paths,
read from the extracted database, show where it goes. The trunk takes 91.6
ps to the tap (three BUFx12f over 211 um of M6 and M7, 33 to 37 ps a stage),
and most tree stages take 21 to 31 ps. The last stage of the latest paths
does not:

.. list-table::
   :header-rows: 1

   * - latest register
     - arrival (ps)
     - stage that sets it
     - stage delay (ps)
   * - u_window.entry_meta[205] (behind entry 11's clock gate)
     - 345.9
     - clkbuf_0 of entry 11 (fo 16) to clock_split_55, 64 um away
     - 67.4
   * - u_config.watchdog_count0[3] (register tree)
     - 345.2
     - clkbuf_6_38__f (fo 16) to clkbuf_leaf_310, 58 um away
     - 59.6

Each split leaf's copy and each SRAM buffer hangs on the net above a leaf,
and the buffer of that net stayed where the tree builder had put it, so such
nets reach 50 to 80 um with up to 18 loads. The split moved the long wire
from the leaf to the level above it, which cured the slew but not the delay.
Commit fd8d969 moves each such buffer to the centre of its loads, sizes up
the window entry clock gates that drive a moved buffer (ICGx3) and lets the
tree builder cluster sinks within 30 um. From this run's placement with
placement parasitics it moved the latest register from 417.3 to 410.5 ps and
the 99th percentile from 413.7 to 403.9 ps. Removing the trunk's middle
buffer was weighed on the extracted wires and gains nothing: the two trunk
nets hold 1,525 and 1,635 ohm and 12.8 and 16.2 fF, and one net of their sum
would take about as long as the two stages do now.

Project checks
--------------

* ``scripts/vt_share.py``: SLVT 2,033 of 149,663 cells (1.4%), the rest LVT;
  starting utilisation 53.4%, outline 311.58 by 208.17 um (1.50:1, 64,862
  um2 against the locked goal of 65,000); 132,450 placed instances against
  the plan's corrected 132,000, so it passes.
* ``scripts/clock_report.tcl``: passes at SS and FF (above).
* ``scripts/scan_shift.py``: 32 chains, 21,387 flops, longest 699,
  ``SCAN SHIFT PASS``.
* ``scripts/shift_exceptions.py``: every scan flop takes SE from scan_en
  through at most 33 buffers, and none of the 21,387 SI pins is fed from an
  SRAM, ``SHIFT EXCEPTIONS PASS``.

Not run on this database: the whole sign-off run, power and IR drop, the
capture table and the four-state reset check (it reads the RTL).
