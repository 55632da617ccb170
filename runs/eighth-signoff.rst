Sign-off of run eighth-route
============================

The first whole sign-off run on the current RTL (commit 1c33eda) judged run
eighth-route's database, rebuilt from an empty build folder. The rebuild
took a new checkout of commit 909e66b through ``make backend`` at eight
threads (twelve for detailed routing and the ECO stage) in 1 h 40 min, and
gave run eighth-route's figures to the tenth of a picosecond at every stage:
+26.8 and -12.5 ps of hold at SS and FF after the clock stage, +18.1 ps of
setup at SS and +3.7 ps of hold at FF on the extracted routes, the same five
SLVT swaps in the ECO stage, and 0 router violations. Its stage inputs are
those of commit aad235d, from which ``make signoff RUN="eighth-route
rebuilt" THREADS=10`` ran ``signoff run signoff/valley_tm.toml --record``
(signoff 1.6d, ten jobs) in 5,552 s::

    SIGNOFF FAIL valley_tm (not signed off): 21 passed; failed: gatesim, slack;
    open: bench, coverage, mutants, power, ir; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Its 14 figures are in runs/signoff.csv.

Checks
------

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
       rest on random cycles; equiv and rtl compare with ``scan_en`` = 0
       only; electrical: worst slew 315.2 ps against 320 ps at SS, on the
       scan-enable pin of ``u_lane1.issue_beat_q[0]``; drc on 135 of 672
       windows, 99,825 markers in 15 rules that stock blocks break too;
       routing: 0 opens and 0 shorts in 150,649 nets; goals: die area 64,862
       um2 against 65,000
   * - clocks
     - pass, 16 of 16
     - clock-pin slew at TT 37.6 ps against 60; port-register skew at most
       15.7 ps (``clk_core``, FF) against 55.6
   * - slack
     - fail, 34 of 36
     - setup +18.1 ps (func, SS); functional hold +3.8 ps (FF); shift-mode
       hold -9.1 ps at FF (2 endpoints) and -0.3 ps at TT (1), both from
       ``in_desc_word[9]`` to its ingress flop, see below
   * - gatesim
     - fail, 20 of 24
     - the workload run (listed) and the O1 run on its seed 11, which fails on
       the RTL and was not yet listed for the two netlists; both now are
   * - bench, coverage, mutants, power, ir
     - open
     - the workload and O1 runs (tb/pending), on which the other four wait
   * - frozen, antenna, rebuilt, levels, faults, record
     - not applicable
     - nothing frozen, rebuilt, hardened or faulted is listed; the kit has no
       antenna rules; no reference to compare the figures with

Shift-mode hold on a core input
-------------------------------

The flow repairs hold in the functional mode, where every ingress input is
timed against the mean ``clk_core`` arrival at the registers. Shift mode times
every port against the one scan clock's mean arrival over all three trees,
which the two short lane trees pull earlier. Sign-off's figures put that
reference 18.7 ps before the core's at FF (185.3 against 204.0 ps), and on
this path the difference came to 13.0 ps:

.. list-table::
   :header-rows: 1

   * - ``in_desc_word[9]`` to ``u_ingress.u_desc_input.spare[9]``
     - SS
     - TT
     - FF
   * - functional hold (ps)
     - 26.9
     - 13.4
     - 3.8
   * - shift-mode hold (ps)
     - 11.0
     - -0.3
     - -9.1

The ECO stage's same-footprint swaps were not tried on it, since the path
has only an input buffer and an AO21 gate to slow. A shift-mode session of
the flow's own read +1.0 ps on this path at FF, 10 ps above sign-off's,
because its reference for the scan clock's mean arrival lies later (186.3
against 176.2 ps); the cause was not traced, so the fix does not rest on
that session. Global route already kept 15 ps
plus the core tree's lead over the mean of all trees (15.1 ps at its
estimate) on scan-in pins fed from a port. Commit 2251607 extends that rule
to every input timed against ``clk_core``, with the delay cell on the path's
first pin past the input buffer, since a cell at the flop's own D pin took
7.4 ps of setup from an ingress path at that stage. Judged at global route
on this rebuild's clock-stage database, it adds 46 delay cells (520 against
474) and leaves setup at +25.1 ps at SS and hold at +28.4 and +11.5 ps at
SS and FF, without overflow. It has not yet been routed through sign-off.

Project checks
--------------

``make signoff`` runs the project's checks after sign-off, each through
make. The working checkout had the global-route change of commit 2251607 by
then, so make began to rebuild from global route; that was stopped before it
wrote anything but the stage key and its log. The checks were then run by
hand, with the commands of flow/backend.mk, from a checkout of commit aad235d
on the same build folder:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - check
     - verdict
     - figures
   * - clock report, SS and FF
     - pass
     - ``clk_core`` 349.1 ps insertion and 57.6 ps skew at SS, 251.6 and
       49.3 ps at FF, over 16,755 registers
   * - capture table
     - pass
     - lane 0 190.8 and 7.1 ps, lane 1 207.2 and 5.8 ps at SS; worst lane
       input hold 29.4 ps at SS and 32.9 ps at FF (runs/capture_table.rst).
       Its setup and hold figures equal, to 0.1 ps, the worst of sign-off's
       own slacks from the ``phy_rd0_*`` and ``phy_rd1_*`` ports at SS and
       FF in the same run
   * - scan shift
     - pass
     - 32 chains, 21,389 flops (24 core chains of 698 or 699, 8 lane chains
       of 579 or 580), 0 wrong bits
   * - shift exceptions
     - pass
     - every scan flop takes SE from ``scan_en`` through at most 31 buffers,
       and no SI pin is fed from an SRAM
   * - SLVT and size
     - pass
     - SLVT 1.4% (2,050 of 149,282 cells), starting utilisation 53.4%,
       311.58 by 208.17 um, 132,063 placed instances
   * - four-state reset
     - pass
     - 1,159 cycles, 12 egress words and 4 commands checked

Not checked here: the power and IR drop of this database (sign-off waits for
the workload run), and the rclk insertion against sign-off's own figures,
which it does not report per lane.
