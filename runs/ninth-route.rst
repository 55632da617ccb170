Run ninth-route
===============

The ninth back-end run took the rebuilt clock-stage database of run
eighth-route (RTL of commit 1c33eda) from global route to GDS and views with
the global-route margin of commit 2251607, by ``make backend`` at that commit
(eight threads, twelve for detailed routing and the ECO stage). Synthesis,
placement and the clock stage were kept, since their inputs had not
changed. It answers the shift-mode hold miss of the sign-off run of run
eighth-route (runs/eighth-signoff.rst).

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
   * - clock tree and repair (kept)
     - 8.8
     - 26.8
     - 258.6
     - -12.5
     - 12,916 hold buffers
   * - global route, after repair
     - 25.1
     - 28.4
     - 253.3
     - 11.5
     - 520 hold delay cells on scan-in and core input pins (474 in run
       eighth-route), 15.1 ps of shift-mode difference at FF
   * - detailed route
     -
     -
     -
     -
     - 0 violations (39,652 after the first pass), 30 min
   * - extracted, ECO (2 drivers to SLVT)
     - 23.1
     - 26.9
     - 270.9
     - 4.1
     - no slew, capacitance or hold miss

Detailed routing left 1,106,021 um of wire and 1,514,797 vias. The SLVT
share is 1.4% (2,047 of 149,328 cells) and the starting utilisation 53.4%.

Sign-off's timing
-----------------

``signoff run signoff/valley_tm.toml --only slack,electrical`` (ten jobs,
1,606 s) on this database gave SIGNOFF PARTIAL with both checks passing,
slack 36 of 36 items and electrical 13 of 13:

.. list-table::
   :header-rows: 1

   * - worst hold (ps)
     - run eighth-route
     - run ninth-route
   * - func, SS / TT / FF
     - 26.9 / 13.4 / 3.8
     - 24.4 / 19.6 / 4.1
   * - shift, SS / TT / FF
     - 11.0 / -0.3 / -9.1
     - 13.6 / 12.0 / 2.0
   * - ``in_desc_word[9]`` in shift mode at FF
     - -9.1
     - 2.0

Setup is +23.1 ps at SS (func). The shift-mode miss is closed with 2.0 ps
in hand at FF on the same input, 11.1 ps better. The other checks of a
whole sign-off run were not run on this database.

Core clock insertion
--------------------

The clock stage is unchanged, but the routes are not, and
``scripts/clock_report.tcl`` at SS now fails on the core clock:

.. list-table::
   :header-rows: 1

   * - at SS
     - run eighth-route
     - run ninth-route
   * - ``clk_core`` insertion (ps)
     - 349.1
     - 352.5
   * - ``clk_core`` skew (ps)
     - 57.6
     - 61.0
   * - lane 0 insertion and skew (ps)
     - 190.8 and 7.1
     - 191.0 and 7.2
   * - lane 1 insertion and skew (ps)
     - 207.2 and 5.8
     - 206.9 and 6.6

Forty-six delay cells at the ingress moved the routes enough to put the
latest core register 3.4 ps later, over the 350 ps limit. The 0.9 ps that
run eighth-route kept was never a margin, and the clock plan's 20 ps is
needed to hold the limit against routing alone. The insertion is a miss of
this run, and the clock stage is where it is fixed.
