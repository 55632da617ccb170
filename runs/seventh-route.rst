Run seventh-route
=================

The seventh back-end run took the RTL of commit 1c33eda (the two refresh
fixes of commits e892bd1 and 1c33eda) through the flow with the clock stage
of commit fd8d969, by ``make views`` from run sixth-route's build folder
(synthesis, placement and every later stage ran again, because the RTL had
changed). It was made to judge that clock stage, which was meant to take the
core clock's insertion at SS from 345.9 ps to 330 ps or less, the 20 ps of
margin that the clock plan asks for. It stopped in the ECO stage, and the
clock stage was reverted afterwards (commit 0658964).

Clock stage tried
-----------------

In run sixth-route the latest registers sat behind nets above split leaves
(runs/sixth-route.rst). The stage of commit fd8d969 moved the buffer of each
net above a split leaf or an SRAM buffer to the centre of its loads (56
buffers), sized up the window entry clock gates that drive a moved buffer to
ICGx3, and let the tree builder cluster sinks within 30 um. On run
sixth-route's placement with placement parasitics it had moved the latest
register from 417.3 to 410.5 ps.

.. list-table::
   :header-rows: 1

   * - figure, routed and extracted
     - run sixth-route
     - this run
   * - clk_core insertion at SS
     - 345.9 ps
     - 345.5 ps
   * - clk_core skew at SS
     - 52.0 ps
     - 75.3 ps
   * - latest register on the register tree
     - 345.2 ps
     - 338.3 ps
   * - earliest register
     - 293.8 ps
     - 270.3 ps
   * - clk_core insertion and skew at FF
     - 251.8 and 47.9 ps
     - 247.8 and 57.5 ps

The register tree's tail moved in by 7 ps, but the latest registers overall,
behind the window entry clock gates, did not: their trees were built one
level deeper with the 30 um clustering, and the last stage still runs 66 um
(u_window.entry_wb[77] at 344.3 ps, through clock_split_34, 39 ps in its last
stage). The same clustering left some register leaves one level shallower,
so the earliest register came 23.5 ps sooner and the skew rose from 52.0 to
75.3 ps, near the limit of 80 and over the plan's 60. The stage therefore
went back to that of commit 0de9a30.

Stages
------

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
     - 12.7
     - 28.7
     - 257.6
     - -7.3
     - 285 leaf splits
   * - global route, after repair
     - 31.6
     - 23.8
     - 252.8
     - 12.9
     - 561 scan delay cells
   * - detailed route
     -
     -
     -
     -
     - 0 violations, 1,103,946 um
   * - extracted, before the ECO
     - 38.0
     - 23.2
     - 272.6
     - 3.6
     - 12 slew misses at SS

The ECO stage stopped, as written, on slew misses of the extracted routes
that its driver swaps could not mend::

    u_write_buffer._7542_/A2              320.00  323.85   -3.85 (VIOLATED)
    place11800/A                          320.00  323.68   -3.68 (VIOLATED)
    ...
    Error: eco.tcl, 110 eco: 12 slew and capacitance misses on the routed database

Each round swapped two drivers to SLVT and left 21 pins within 2% of the
limit. The misses are signal nets of the write buffer, where the new RTL's
placement differs from run sixth-route's (placement setup +37.0 ps against
+54.9 ps). Global route's repair at a slew margin of 25% had left them under
the limit on its own estimate. Not checked here: whether the same misses
come with the clock stage of commit 0de9a30 on this RTL, and every later
stage.
