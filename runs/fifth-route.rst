Run fifth-route
===============

The fifth back-end run took the frozen RTL (commit 4d6c025) from synthesis
to GDS and the hand-off views with the flow of commit 10278a2, on a new
machine with an empty build folder, by ``make views`` (eight threads, twelve
for detailed routing and the ECO stage). Its placement is the same as that
of run fourth-route and of the CI runs: the same worst setup slack (+54.9
ps) with ideal clocks.

Changes against run fourth-route
--------------------------------

* Clock stage of commit a65a2f2: one root buffer for the register tree, the
  tree built without the builder's SRAM avoidance, and the gate tree's
  delay chain at the tap. The register tree's arrivals at SS with placement
  parasitics were 379.0 to 427.2 ps (median 396.7 ps; run fourth-route
  395.6 to 458.1 ps), with 13,003 hold buffers against 13,421.
* Global route (commit 554a94b): scan-in pins fed from a port keep the shift
  mode's earlier port reference on top of their 15 ps hold margin, here
  15.5 ps more at FF, for the shift-mode hold misses of scan_in[7] and
  scan_in[8] in run fourth-route's sign-off run.
* Shift constraints (commit 554a94b): the reset inputs get the shift period
  as a set_max_delay to their synchronisers' first stages besides the hold
  cut, and the three shift-mode hold cuts have their proof in
  scripts/shift_exceptions.py (commit 76d062c).

An earlier try of this run, on the same flow, was stopped with its machine
during the ECO stage. This run repeated every stage from synthesis, and
each figure that both reached came out the same at the same thread counts:
the tree and its 13,003 hold buffers, global route and its repair, and the
extracted slacks of the routed database.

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
     - 31.4
     - 22.9
     - 257.1
     - -1.0
     - 13,003 hold buffers
   * - global route, before repair
     - -28.5
     - 21.7
     - 255.7
     - 3.0
     - TNS -314 ps, no overflow
   * - global route, after repair
     - 28.2
     - 22.7
     - 267.8
     - 10.1
     - 172 slew buffers on 105 nets, 13 hold buffers, 397 scan delay cells
   * - detailed route
     -
     -
     -
     -
     - 0 violations (38,787 after the first pass), 69 min on 12 threads
   * - extracted, before the ECO
     - 26.8
     - 25.8
     - 264.3
     - -1.7
     - 8 slew misses (up to 325.3 ps against 320 ps at SS)
   * - ECO (4 drivers to SLVT, 6 cells to RVT)
     - 26.8
     - 25.8
     - 264.3
     - 2.4
     - no slew, capacitance or hold miss
   * - extracted (finish)
     - 26.8
     - 25.8
     - 264.3
     - 2.4
     - design area 37,183 um2, 58%

Global route used 24.93% of its resources with 1,378,804 um of wire and no
overflow on any layer (M2 46.6%, M3 38.5%, M4 35.8%, M5 13.8%, M6 19.4%,
M7 2.8%). Detailed routing left 1,111,150 um of wire and 1,516,331 vias.

ECO stage
---------

The ECO stage stopped at first, as it was written to on any slew or
capacitance miss of the extracted routes::

    Pin                                    Limit    Slew   Slack
    u_window.write_desc[77]$_DFF_P_/SE    320.00  325.29   -5.29 (VIOLATED)
    ...
    Error: eco.tcl, 38 eco: 8 slew and capacitance misses on the routed database

All eight are scan-enable pins of one net (``net32157``, a BUFx8 driving 63
SE pins and the next buffer of the scan-enable tree, 79 fF). The slew was
140.6 ps at the driver's output and 325.3 ps at the far pins, so the wire
makes most of it. Resizing the driver would move cells and need new wires,
which this stage does not route (run fourth-route's incremental detailed
route blew up), so the stage now swaps such a net's driver to its SLVT twin,
which keeps the footprint and pins; a driver that is already SLVT passes
the swap to its own driver. The search runs against 98% of the limit. On
this database the first swap alone brought the worst pin to 318.5 ps; the
search then went three buffers further up the scan-enable tree, each a
BUFx8, in its four rounds. At its last count, before the fourth swap, 8
pins were still within 2% of the limit; none is over it.
The six hold paths under the stage's 2 ps margin at FF then took one RVT swap
each.

Clock figures
-------------

From ``scripts/clock_report.tcl`` on the final database with its extracted
parasitics, one corner a session (``make clock-report``):

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 20 20

   * - clock
     - corner
     - insertion (ps)
     - skew (ps)
     - run fourth-route
   * - ``clk_core`` (16,753 registers)
     - SS
     - 345.9
     - 52.2
     - 378.5 and 57.1
   * - ``clk_core``
     - FF
     - 247.8
     - 42.4
     - 277.8 and 57.1
   * - lane 0 capture flops
     - SS
     - 191.2
     - 6.9
     - 190.4 and 6.2
   * - lane 1 capture flops
     - SS
     - 207.9
     - 7.2
     - 210.4 and 9.0

The core clock now meets the specification's 350 ps insertion at SS, by
4.1 ps, and misses the flow's own aim of 300 ps; the clock stage of commit
a65a2f2 took 32.6 ps off it. The lanes' figures at FF and their input
slacks are in runs/capture_table.rst.

Project checks
--------------

On the final database and netlist of this run:

* ``make shift-exceptions``: ``SHIFT EXCEPTIONS PASS``; 10 first-stage
  flops and all 21,387 scan flops take SE from scan_en through buffers only
  (at most 33 deep), and none of the 21,387 SI pins is fed from an SRAM.
* ``make scan-shift``: 32 chains, 21,387 flops, longest 699,
  ``SCAN SHIFT PASS``.
* ``make reset-xcheck``: 1,159 cycles, ``RESET XCHECK PASS``.
* ``make vt-share``: SLVT 1,733 of 149,349 cells (1.2%), 6 RVT, the rest
  LVT; starting utilisation 53.4%, outline 311.58 by 208.17 um (1.50:1);
  132,450 placed instances against 50,000, so it fails on the size, as
  listed.
* ``make capture-table``: runs/capture_table.rst.
* ``make clock-report``: passes at SS and FF (above).

Power and IR drop
-----------------

A separate sign-off run of power and ir with the per-bank run as the
workload (a copy of signoff/valley_tm.toml with power.workload set to
``test=sustained_perbank,seed=2``, two jobs beside the whole run):
94.9 mW at TT (48.2 mW of it the SRAMs at the specification's figure, clock
19.1 mW, leakage 0.27 mW), and a static drop of 2.71% (19.0 mV) on VDD and
2.20% (15.4 mV) on VSS against 3%, both items passing. The worst VDD point
lies near (259, 66) um, between the bump columns at 231 and 279 um. Run
fourth-route read 2.13% on the same grid with its own clock tree.

Sign-off run
------------

``signoff run signoff/valley_tm.toml --record --out build/signoff/full -j 10``
was first started on the final database at 16:11, beside the views, the
project checks and the per-bank power run, and was stopped with the session
after 1 h 45 min with ten checks still running or waiting. It was started
again on the same database at 19:03 and ended every check at 21:50::

    SIGNOFF FAIL valley_tm (not signed off): 20 passed; failed: clocks, goals;
    open: bench, coverage, mutants, gatesim, power, ir; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

* N/A: frozen, rebuilt, antenna, levels (no hardened block), faults (none
  listed), record (14 figures written to runs/signoff.csv, with no reference
  to compare).
* PASS: lock, size (2 of 2), structure (6 of 6), design (14 of 14), equiv
  (6 of 6), crossings (5 of 5), lvs (7 of 7), grid (7 of 7), drc (3 of 3 on
  135 of 672 windows; 99,876 markers in 15 rules that stock blocks break too,
  not judged), rtl (7 of 7), placement (4 of 4), electrical (13 of 13),
  parasitics (3 of 3), slack (36 of 36), corners (11 of 11), exceptions (3 of
  3), constrained (19 of 19), sdc (22 of 22), macros (11 of 11), routing (6 of
  6).
* OPEN, each miss on its pending row: coverage (1 of 2), bench (16 of 17),
  mutants (0 of 1), gatesim (22 of 24), power (0 of 1) and ir (0 of 1), all
  from the workload run's sustained-rate miss.
* FAIL goals (2 of 3)::

      fail pending/bench_max_cycles_per_bundle: nothing fails under the pending
        row valley_tm:goals:bench_max_cycles_per_bundle: remove the row

  The recorded figure is 12 cycles per bundle, from the per-bank run, since a
  failing run gives none. The row has been removed.
* FAIL clocks (14 of 16)::

      fail slew/func/TT: 100.18 ps (at most 60), u_window.write_desc[220]$_DFF_P_/CLK; 25 of 21387 pins over
      fail slew/shift/TT: 100.18 ps (at most 60), u_window.write_desc[220]$_DFF_P_/CLK; 25 of 21387 pins over

  The TT slews of all clock pins were read back from the final database with
  sign-off's TT parasitics. The buffers drive 13 to 19 ps, and the wire behind
  them does the rest:

  .. list-table::
     :header-rows: 1

     * - leaf net
       - loads
       - span of its pins (um)
       - pins over 60 ps
       - worst (ps)
     * - clknet_2_3_0_u_window.g_entry[0].entry_clk
       - 18 registers
       - 62.3
       - 11
       - 69.1
     * - clknet_2_3_0_u_window.g_entry[6].entry_clk
       - 18 registers
       - 60.8
       - 9
       - 71.4
     * - clknet_leaf_599_clock_tap_regs
       - 22 registers, 2 SRAMs
       - 44.2
       - 5
       - 100.2

  The first two are leaves of the trees behind window entry clock gates,
  whose registers lie spread over the window's area; the tree builder
  clustered them over 60 um and more, and the routes ran on M3 and M4. The
  third is a compact register leaf that the clock stage also gave two SRAM
  clock pins of 25 fF each, so that its total load was 68 fF and its SRAM
  pins saw 139 ps. Of the 1,183 clock nets that drive registers, the register
  tree's leaves stay under 41 ps, and the entry-gate leaves reach up to
  71 ps. The slack check's worst slacks:

  .. list-table::
     :header-rows: 1

     * - mode
       - corner
       - setup (ps)
       - hold (ps)
     * - func
       - SS
       - 26.8
       - 25.8
     * - func
       - TT
       - 190.9
       - 21.3
     * - func
       - FF
       - 260.6
       - 2.4
     * - shift
       - SS
       - 5,372
       - 24.0
     * - shift
       - TT
       - 5,490
       - 16.1
     * - shift
       - FF
       - 5,557
       - 2.4

  The scan inputs that missed shift-mode hold in run fourth-route now pass:
  with the shift offset, global route gave their first flops delay cells
  (u_picker.phy_cmd0_row[6], first of chain 7, takes its SI through an
  HB2xp67, scan_hold33084). The reset inputs pass with their exceptions. The
  worst slew, 314.3 ps against 320 ps at SS, is on the scan-enable pin that
  the ECO stage mended.

With the clock slew row added to tb/pending, ``signoff run --only clocks,goals``
on the same database reports clocks OPEN (14 of 16) under that row. Its goals
check errs, since a run without the bench measures no bench figure; in the
whole run above, goals passed both figures and failed only on the row since
removed.

The first start's partial results agreed with the second on every check that
ended in both, except that its slack check failed on the shift-mode hold row
of run fourth-route, which had nothing left under it and was removed before
the second start. The timing audits run one mode and corner at a time (func
at SS 41 minutes, shift at SS 38), so the whole run took 2 h 47 min.
