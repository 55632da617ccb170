Hold buffers
============

The clock stage inserts about 13,000 hold buffers, a tenth of the placed
instances. scripts/hold_buffers.tcl (``make hold-buffers``) sorts them by the
worst min path through each, in the functional mode in which the flow
repairs, and measures how far the placement estimate that the clock stage
repairs against lies from the extracted routes. It ran at FF on the final
database of run eighth-route as rebuilt from an empty build folder at commit
aad235d (runs/eighth-signoff.rst), with its extracted parasitics, in 72
minutes on one thread.

Classes
-------

Of the 13,962 cells, 12,974 are ``hold<N>`` buffers of timing repair (12,916
from the clock stage and 58 from global route), 474 are global route's
scan-in delay cells and 514 the lane input delay cells.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 14 22 22

   * - cells
     - inserted by
     - endpoint
     - startpoint
     - clocks
     - mode that needs it
   * - 11,792
     - repair
     - scan flop SI
     - scan flop QN
     - clk_core 7,575, rclk1 2,130, rclk0 2,087, none crossing
     - shift
   * - 471
     - scan-in cells
     - scan flop SI
     - scan flop QN
     - clk_core 462, lanes 9
     - shift
   * - 433
     - repair 430, scan-in cells 3
     - scan flop D (417) or SI (16)
     - ``in_*`` or ``scan_in`` port
     - clk_core 431, rclk0 2
     - both
   * - 1,028
     - repair 514, lane delay cells 514
     - capture flop D
     - ``phy_rd*`` port
     - rclk0 and rclk1, 257 a lane each
     - functional
   * - 43
     - repair
     - flop D
     - flop QN
     - clk_core 35, lanes 8
     - both
   * - 195
     - repair
     - SRAM address, write data, enables
     - flop QN
     - clk_core
     - both

No hold buffer serves a crossing: the functional constraints cut hold on
every one. The scan paths are the class that sets the count. Each chain
passes QN straight to the next flop's SI, so its hold slack is the
clock-to-output delay less the skew between the two flops' leaves and the
10 ps uncertainty, and the clock stage asks 15 ps more. The functional
constraints time these paths although ``scan_en`` is 0 there, because the
kit's scan flops have no condition on their SI checks, and shift mode needs
them met on the same trees.

Estimate error
--------------

Hold slack with the placement estimate (the clock stage's wire model, M5 for
clocks) less the slack with the extracted parasitics, on the same netlist
and placement, for endpoints within 60 ps either way. A positive error is an
estimate that promised more hold than the routes give.

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - mean
     - p50
     - p90
     - p99
     - p99.9
     - max (ps)
   * - all
     - 40,136
     - -0.7
     - 0.0
     - 1.5
     - 9.0
     - 20.5
     - 30.2
   * - served by a hold cell
     - 13,256
     - -0.2
     - 0.1
     - 2.3
     - 7.1
     - 13.3
     - 20.3
   * - SI pins among them
     - 12,150
     - -0.1
     - 0.1
     - 2.3
     - 7.0
     - 13.2
     - 20.3
   * - D pins among them
     - 960
     - -1.5
     - -0.9
     - 0.8
     - 2.8
     - 6.7
     - 6.7

The clock stage's 15 ps on top of the 10 ps uncertainty covers the error
of 99.9% of the endpoints it repairs (13.3 ps). The rest, up to 20.3 ps, is
left to global route, which repairs to 10 ps on its own estimate and gives a
delay cell to each scan-in pin under 15 ps, and to the ECO stage's swaps. A
margin at the 99th percentile (7 ps) would pass about 130 more endpoints on
to those stages, and was not tried.

Release 1.0's database
----------------------

The same script ran on the final database of the release 1.0 run (flow of
commit 67176c8, the clock stage that flattened the gates' tree and split
wide branch nets) with its extracted parasitics, at FF, in 38 minutes on four
threads. Of 13,368 hold cells (13,962 in run eighth-route), 12,406 are
``hold<N>`` buffers, 448 global route's delay cells for scan-in and core
input pins, and 514 the lane input delay cells.

.. list-table::
   :header-rows: 1

   * - class (endpoint, startpoint)
     - release 1.0
     - eighth-route
   * - scan flop SI from scan flop QN (repair and delay cells)
     - 11,696 (clk_core 7,472, rclk1 2,134, rclk0 2,090)
     - 12,263
   * - scan flop D or SI from an ``in_*`` or ``scan_in`` port
     - 463 (clk_core 462, rclk0 1)
     - 433
   * - capture flop D from a ``phy_rd*`` port
     - 1,028 (257 repair and 257 delay cells a lane)
     - 1,028
   * - SRAM write data, address and enables from a flop
     - 161
     - 195
   * - flop D from flop QN
     - 20
     - 43

None serves a crossing. The scan class fell by 567 cells with the clock
stage of commit 67176c8 (same placement, same chains); which of its changes
did that was not measured. The
estimate error on the endpoints that hold cells serve was 11.7 ps at the
99.9th percentile and 19.1 ps at most; on D pins among them (973, most of
them inputs) 18.4 ps at the 99.9th percentile. The full output is not
committed; the figures above are copied from it.

A derived margin at the clock stage, tried
------------------------------------------

The clock stage repairs hold to 15 ps at its placement estimate. On release
1.0's database the estimate's error on the endpoints that hold cells serve
was 11.7 ps at the 99.9th percentile, so the clock stage of commit 67176c8
was run again on the release run's placement with its ``repair_timing
-hold`` margin at 12 ps (the lane delay cells kept their 15 ps), and then
global route unchanged, four threads each, beside the release run of
v1.0. Cells inserted for hold:

.. list-table::
   :header-rows: 1

   * - stage
     - margin 15 ps (release 1.0)
     - margin 12 ps (trial)
   * - clock stage, repair
     - 12,403
     - 8,659
   * - global route, repair
     - 3
     - 41
   * - global route, delay cells on scan-in and core input pins
     - 448
     - 3,437
   * - lane input delay cells
     - 514
     - 514
   * - all
     - 13,368
     - 12,651

Global route's own rule (every scan-in pin under 15 ps at FF at its estimate
gets a delay cell) took up most of what the clock stage left, so the saving
was 717 cells, 5%. After global route's repair the trial read setup +25.2 ps
at SS and hold +9.6 ps at FF, against +24.9 and +10.2 ps. It was not routed
or extracted, so whether its hold holds on the routes is not known, and it
was not adopted: the release was built with the 15 ps margin.

The error on scan-in pins by clock leaf
---------------------------------------

scripts/hold_error.tcl splits the scan-in pins of a routed database by
whether the flop shifts from a flop on its own clock leaf net, and measures
each estimate's hold slack against the extracted one: the placement estimate
of the clock stage and the global-route estimate of the routing stage (the
global route run again on the final database with the routing stage's layer
settings). On release 1.0's final database with its SPEF, at FF, four threads,
20 minutes:

.. list-table::
   :header-rows: 1

   * - estimate
     - leaf
     - pins
     - mean
     - p50
     - p90
     - p99
     - p99.9
     - max (ps)
   * - placement
     - same
     - 9,012
     - 0.2
     - 0.2
     - 0.9
     - 2.9
     - 7.9
     - 12.9
   * - placement
     - other
     - 12,242
     - -0.1
     - 0.0
     - 2.6
     - 7.7
     - 11.4
     - 24.5
   * - global route
     - same
     - 9,012
     - 0.8
     - 0.7
     - 1.7
     - 3.4
     - 8.1
     - 14.1
   * - global route
     - other
     - 12,218
     - 1.1
     - 1.0
     - 3.9
     - 9.1
     - 14.5
     - 19.4

A pin that shifts within its leaf sees the skew between two pins of one net,
which both estimates get nearly right; one that shifts across leaves sees
the skew between two branches of the tree. The flat 15 ps margin is set by
the second class (11.4 and 14.5 ps at the 99.9th percentile), and 9 ps covers
the first at both estimates. The largest errors of the first class (12.9 and
14.1 ps) lie beyond it, with the 10 ps hold uncertainty and the ECO stage's
RVT swaps behind them.

Chains along the clock leaves, and the scan class removed
---------------------------------------------------------

The scan class has a cause that the scan order removes. Chains stitched by
location at placement, before the tree exists, crossed from one clock leaf
net to another on 12,342 of 21,357 scan hops of release 1.0's tree, and a
hop across leaves carries the skew between two branches of the tree. The
clock stage now puts each clock's flops in a new order that shifts through
every flop of one leaf before it moves to the next, and cuts it into the same
32 chains at the same lengths (flow/restitch.tcl, commit e62e1d2; its tail
walk mended in commit 45038c2): 1,459 hops cross between leaves. A hop
within a leaf sees the skew between two pins of one net, on which the
estimates' error is small (the table above), so such scan-in pins are
repaired to 9 ps and the rest to 15 ps as before (commit b852e0f).

Counted on the same placement (release 1.0's, bit for bit), the clock
stage's repair inserted:

.. list-table::
   :header-rows: 1

   * - clock stage
     - endpoints under the margin
     - hold buffers
   * - release 1.0 (chains by location, 15 ps)
     - 12,647
     - 12,403
   * - chains along the leaves, 15 ps for every pin (commit e62e1d2, not
       routed)
     - 7,504
     - 7,362
   * - chains along the leaves, 9 ps within a leaf (commit 45038c2, run
       leaf-chains)
     - 2,257 (the 19,898 pins within a leaf: none under 9 ps, the least at
       12.5 ps)
     - 2,057

The second row shows that the scan order alone removed 5,041 buffers, and
that the flat 15 ps margin then still took about 5,250 pins that shift
within a leaf (7,504 less 2,257), whose slack on the placement estimate lay between 12.5 and
15 ps. Run leaf-chains (runs/leaf-chains.rst) routed the third row. Its
final database, with its extracted parasitics, at FF, through
scripts/hold_buffers.tcl (four threads, 10 minutes):

.. list-table::
   :header-rows: 1

   * - class (endpoint, startpoint)
     - release 1.0
     - leaf-chains
   * - scan flop SI from scan flop QN (repair and delay cells)
     - 11,696
     - 918 (clk_core 710, rclk1 109, rclk0 99)
   * - scan flop D or SI from an ``in_*`` or ``scan_in`` port
     - 463
     - 459 (clk_core 457, rclk0 2)
   * - capture flop D from a ``phy_rd*`` port
     - 1,028
     - 1,028
   * - SRAM write data, address and enables from a flop
     - 161
     - 170
   * - flop D from flop QN
     - 20
     - 38
   * - all
     - 13,368
     - 2,613 (2,059 ``hold<N>``, 40 global-route delay cells, 514 lane
       delay cells)

None serves a crossing. The scan class fell from 11,696 to 918 cells; the
other classes are within a few tens of where they were. The final database
holds 138,102 cells against release 1.0's 148,818 (scripts/vt_share.py;
placement, before the tree, is the same 132,063 instances).

scripts/hold_error.tcl on the same database (FF, four threads, 6 minutes)
shows what the 9 ps margin left: the 19,898 scan-in pins within a leaf, none
of them with a hold cell, kept 8.6 ps of hold at least on the extracted
routes, and their error was as on release 1.0's database.

.. list-table::
   :header-rows: 1

   * - estimate
     - leaf
     - pins
     - p50
     - p90
     - p99
     - p99.9
     - max
     - least extracted slack (ps)
   * - placement
     - same
     - 19,898
     - 0.2
     - 0.8
     - 2.6
     - 7.8
     - 13.6
     - 8.6
   * - placement
     - other
     - 1,444
     - 0.0
     - 4.1
     - 10.9
     - 16.4
     - 17.8
     - 5.2
   * - global route
     - same
     - 19,898
     - 0.6
     - 1.3
     - 3.0
     - 8.2
     - 15.5
     - 8.6
   * - global route
     - other
     - 1,424
     - 1.2
     - 5.7
     - 13.3
     - 23.8
     - 29.1
     - 5.2

The script fails on a database without ``hold<N>`` buffers: on the scan-swap
database of the same rebuild it stopped with ``no hold<N> buffer in
build/flow/scan.odb; it is not a repaired database``. It also fails on a
driver that the SPEF leaves unannotated, other than the tie cells and the
clock stage's dummy loads, which drive nothing by wire.

scripts/hold_error.tcl fails on a database whose chains are not stitched: on
the scan-swap database of release 1.0's build it stopped with
``hold_error: u_calendar.clear_ready$_SDFF_PP0_ has no scan input`` and wrote
no report.
