Run fourth-route
================

The fourth back-end run took the frozen RTL (commit 4d6c025) from the scan
netlist to GDS with the port, naming and slew fixes that run third-route's
sign-off run called for, on eight threads (twelve for detailed routing and
the ECO stage). Placement is that of commit fcdb9f6's flow, whose scan ports
are buffered after the chains are stitched.

Changes against run third-route
-------------------------------

* Scan ports. Every scan input drives one buffer named without brackets
  (``scan_in_7_buffer18422``), and scan_out[0] is driven by a buffer of its
  own. The finishing stage renamed nothing (``finish: 0 cells and nets
  renamed without bare brackets``).
* Slews. Global route repairs slews with a 25% margin, since the extracted
  routes of run third-route raised them by up to 24% over the estimate. It
  repaired 112 nets with 169 buffers, and the extracted routed database has
  no slew or capacitance miss in the flow's own timing.
* ECO stage (flow/eco.tcl) between detailed routing and finishing, on the
  extracted routed database.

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
     - 25.1
     - 19.1
     - 264.0
     - -1.4
     - 13,421 hold buffers, RSZ-0064
   * - global route, before repair
     - -20.2
     - 19.2
     - 252.7
     - 0.6
     - TNS -152 ps, no overflow
   * - global route, after repair
     - 21.7
     - 21.7
     - 271.9
     - 10.8
     - 169 slew buffers, 43 hold buffers, 462 scan delay cells
   * - detailed route
     -
     -
     -
     -
     - 0 violations (39,375 after the first pass)
   * - extracted, before the ECO
     - 16.1
     - -8.6
     - 256.0
     - -8.4
     - 18 hold endpoints, no slew or capacitance miss
   * - ECO (19 cells to RVT)
     - 16.1
     - 4.6
     - 256.0
     - -4.6
     - one endpoint left
   * - extracted (finish)
     - 16.1
     - 4.6
     - 256.0
     - -4.6
     - design area 37,232 um2, 58%

Global route used 24.98% of its resources with 1,381,504 um of wire.

ECO stage
---------

The extracted routed database missed hold on 18 endpoints, which the global
route estimate had put at +21.7 ps (SS) and +10.8 ps (FF): the first flops
of some scan chains and write-data pins of the write buffer's SRAMs.

The first form of the stage repaired them as the timing repair does, with
18 hold buffers, and rerouted the 36 changed nets incrementally. The
detailed route read every net's guides again and reported::

    Completing 20% with 1803318 violations.
    elapsed time = 00:02:46, memory = 27798.34 (MB).

with ``marker bloat`` warnings on the new nets, and it was stopped at 32 GB.
The same form had run on run third-route's database (25 slew buffers) with
253 markers at 60% of its first pass before it was stopped for memory, so
the cause was not found. The stage now swaps cells to their RVT twins, which
have the same footprint and pins as the LVT and SLVT cells, so every wire
stays as routed: the last LVT or SLVT cell of each failing path is swapped,
and a swap that costs setup below zero is undone. Nineteen cells were
swapped in two rounds. Slew and capacitance misses stop the stage, since
their repair needs new wires.

The one endpoint left is a scan input in functional mode, at FF::

    scan_in[7] (in)                                   0.4  196.1
    scan_in_7_buffer18422/Y (BUFx4_ASAP7_75t_R)      20.9  217.0
    u_picker.phy_cmd0_row[6]$_DFF_P_/SI              22.9  239.9
    ...
    slack (VIOLATED)                                       -4.6

The port buffer is 22.9 ps of wire away from the
first flop of chain 7. Its hold at FF was over the 15 ps at which global
route gives a scan-in pin a delay cell, and it lost more than that once
extracted.

Finishing and the router's patches
----------------------------------

The first form of the stage also wrote its database after extracting
parasitics, and extraction drops the router's patches: the finished DEF
held 1,526 RECT patches, against 248,021 once the routed database was
finished directly. Sign-off's DRC of that first GDS found markers that run
third-route did not have::

    fail rule/V1.M2.EN.2: 38310 of 'enclosure of V1 by M2 on one side : 5nm'
    fail rule/M3.S.6: 2518 of 'Min. corner-to-corner spacing between two M3 : 20nm'
    fail rule/M2.S.6: 417 of 'Min. corner-to-corner spacing between two M2 : 20nm'
    fail rule/V1.S.3: 12 ...    fail rule/M4.S.2: 8 ...

and its LVS check 18 database wires missing from the GDS. The ECO session
now writes only the list of swaps (eco.swaps), and the finishing stage reads
the routed database, applies the 19 swaps and finishes as before. The
final database, DEF, GDS and SPEF were made again that way, outside make,
from the same routed database and the same 19 swaps (read from the first
ECO database): extracted slack is unchanged (+16.1 and +4.6 ps at SS,
+256.0 and -4.6 ps at FF), and design area 37,232 um2 (58%).

Clock figures
-------------

From ``scripts/clock_report.tcl`` on the final database with its extracted
parasitics, one corner a session:

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 20 20

   * - clock
     - corner
     - insertion (ps)
     - skew (ps)
     - run third-route
   * - ``clk_core``
     - SS
     - 378.5
     - 57.1
     - 364.7 and 43.0
   * - ``clk_core``
     - FF
     - 277.8
     - 57.1
     - 261.2 and 42.0
   * - lane 0 capture flops
     - SS
     - 190.4
     - 6.2
     - 192.1 and 8.1
   * - lane 1 capture flops
     - SS
     - 210.4
     - 9.0
     - 214.4 and 14.1

The core clock misses the 350 ps insertion limit at SS by 28.5 ps on this
placement. After the run the clock stage was read on the same placement
with placement parasitics: the register tree started with a second root
buffer beside the one that splits it off the tap (about 21 ps for every
register), the builder's SRAM avoidance had pushed two western branch
points to one SRAM edge 32 and 45 um east of their leaves (the latest
registers 43 ps after the median), and the gate-tree delay chain stood at
the gates' root, leaving the trunk's last buffer a 140 um tap net. The clock
stage of commit a65a2f2 removes all three. Through the whole clock stage
script on this placement:

.. list-table::
   :header-rows: 1

   * - clock stage
     - register tree at SS (ps)
     - hold buffers
     - setup SS / hold FF after repair (ps)
   * - as routed here
     - 395.6 to 458.1, median 414.4
     - 13,421
     - 25.1 / -1.4
   * - commit a65a2f2
     - 379.0 to 427.2, median 396.7
     - 13,003
     - 31.4 / -1.0

These are placement-parasitic figures: the latest register at 458.1 ps
here came out at 378.5 ps once routed and extracted. The change has not been
routed.

Project checks
--------------

* Scan shift on the final netlist: 32 chains, 21,387 flops, longest 699,
  ``SCAN SHIFT PASS``.
* Four-state reset check: ``RESET XCHECK PASS``.
* SLVT 1,735 of 149,861 cells (1.2%), 19 RVT, the rest LVT; starting
  utilisation 53.4%, outline 311.58 by 208.17 um (1.50:1); 132,450 placed
  instances against 50,000, so scripts/vt_share.py fails on the size.
* Capture table: runs/capture_table.rst.

These ran on the first final database (without patches); the netlist and
the placement are the same in the second.

Power and IR drop
-----------------

A separate sign-off run of power and ir, with the per-bank run as the
workload (a copy of signoff/valley_tm.toml with power.workload set to
``test=sustained_perbank,seed=2``), on the first final database: 95.3 mW
(48.2 mW of it the SRAMs at the specification's figure, clock 19.5 mW,
leakage 0.27 mW at TT) and a static drop of 2.13% (14.9 mV) against 3%,
both items passing. The grid is the same in the second database.

Sign-off run
------------

``signoff run signoff/valley_tm.toml --record`` (ten jobs) started on the
first final database. What had ended at this writing passed lock, design,
size, structure, equiv, rtl, corners and placement. Electrical and
parasitics failed only on their pending rows from run third-route (slews,
unbuffered scan ports, the scan-input nets without parasitics), which no
longer apply and were removed. The functional mode's slack passes at SS, TT
and FF. Shift mode misses hold::

    fail hold/shift/FF: -0.042565 ns (at least 0), rst_rd0_n to
      u_lane0.u_lane_reset.stage1_n$_DFF_P_/D; 6 of 44506 endpoints miss

on the three reset inputs into their synchronisers' first stages, and on
scan_in[7] (-8.6 ps at FF) and scan_in[8] (-0.8 ps) into the first flops of
their chains. The elastic-buffer words into the reorder SRAMs, which failed
in run third-route, pass with the exception of commit b1aa26a. The reset
inputs are now excepted for hold in shift mode as in functional mode; the
scan inputs need a delay cell that only a new route can bring.

DRC and LVS of that run judged the database without patches. A separate
run of drc and lvs on the database finished again: LVS passes (7 of 7)
and DRC passes (3 of 3 items, on 135 of the die's 672 windows; 99,711
markers lie in 15 rules that stock blocks break too and are not judged).

That first run did not end: crossings, macros, grid, routing, clocks, sdc,
constrained, exceptions, levels, goals, faults and record were still open
when it was stopped.

Second sign-off run
-------------------

With the shift-mode exceptions for the reset inputs (commit 554a94b: the
hold cut, plus the shift period as a set_max_delay to the synchronisers'
first stages, without which sign-off's constrained check failed port_hold
on the three reset ports), an early run on this run's placement passed
constrained (19 of 19), exceptions (3 of 3) and sdc (22 of 22).

``signoff run signoff/valley_tm.toml --record`` (six jobs) then started on
the database finished with its patches. The machine stopped after 2 h 17 min,
before the run ended. What had ended:

* N/A: frozen, rebuilt, antenna.
* PASS: lock, design (14 of 14), size (2 of 2), structure (6 of 6), equiv
  (6 of 6), placement (4 of 4), lvs (7 of 7), drc (3 of 3), rtl (7 of 7),
  grid (7 of 7), crossings (5 of 5), electrical (13 of 13), parasitics
  (3 of 3), corners (11 of 11), macros (11 of 11).
* OPEN, every miss on its pending row: bench (16 of 17, the workload run),
  coverage (1 of 2), mutants (0 of 1), gatesim (22 of 24, the workload run
  on both netlists), power (0 of 1) and ir (0 of 1), which have no power
  for the failing workload run.
* OPEN slack (33 of 36): the reset inputs no longer fail in shift mode. The
  three misses are shift-mode hold on scan_in[7] into
  u_picker.phy_cmd0_row[6]/SI: -0.057 ps at SS, -4.7 ps at TT and -8.6 ps
  at FF (three endpoints at FF).

Routing (re-checking its tile strips after 1.5 h), clocks, sdc, constrained,
exceptions, levels, goals, faults and record had not ended. So this run,
too, is not a whole sign-off run.
