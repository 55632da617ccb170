Runs
====

Each row is one run of the whole design through the flow, on the RTL of its
day. Setup slack is at SS with 5% OCV derates, 35 ps uncertainty and ideal
clocks; hold is the worst hold slack at SS before any hold repair. Overflow is
global placement's final overflow. Area is the standard-cell area with taps,
SRAMs aside. The records beside this file say what each run decided.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - instances
   * - first-placement
     - placement
     - -23.8
     - -186
     - -14.9
     - 0.10
     - not routed
     - not kept
     - 132,875
   * - fence-divergence, no ABC buffers
     - global placement (GPL-0307)
     -
     -
     -
     -
     - not routed
     -
     -
   * - fence-divergence, capture flops by pin
     - placement
     - 6.1
     - 0
     - -9.4
     - 0.10
     - not routed
     - 17,594
     - 135,896
   * - one-timing-pass
     - placement
     - 27.2
     - 0
     - -9.3
     - 0.10
     - not routed
     - 17,818
     - 137,650
   * - one-timing-pass, next RTL
     - placement
     - -23.2
     - -708
     - -10.4
     - 0.10
     - not routed
     - 17,581
     - 134,389
   * - one-timing-pass, 32 scan chains
     - placement
     - -31.6
     - -489
     - -8.9
     - 0.10
     - not routed
     - 17,623
     - 134,789

   * - CI dry run, commit 215e87b (picker of commit 314c480)
     - placement
     - -78.4
     - -3,757
     - -10.9
     - 0.10
     - not routed
     - 17,789
     - 136,311
   * - release-from-registers, commit fffc333
     - placement
     - 3.5
     - 0
     - -7.4
     - 0.10
     - not routed
     - 17,680
     - 135,342
   * - CI dry run, commit 21ec6ea (picker of commit 4d6c025)
     - placement
     - 40.2
     - 0
     - -12.6
     - 0.10
     - not routed
     - 18,135
     - 138,610
   * - CI dry run, commit 9349cfd (RTL of commit 4d6c025, calendar gap)
     - placement
     - -17.8
     - -78
     - -8.2
     - 0.10
     - not routed
     - 18,099
     - 138,526
   * - second-route, commit 4d6c025
     - GDS and a whole sign-off run
     - 17.8 (extracted)
     - 0
     - -1.4 (FF, extracted)
     - 0.10
     - router 0; kit deck 630 in 4 rules
     - 20,329 after routing
     - 138,526 at placement
   * - third-route, flow of commit e9bc3a0 (RTL of commit 4d6c025)
     - GDS and a whole sign-off run
     - 20.7 (extracted)
     - 0
     - 0.9 (FF, extracted)
     - 0.10
     - router 0; deck clean in the judged rules (135 of 672 windows)
     - 20,359 after routing
     - 139,814 at placement
   * - fourth-route, flow of commits a79fe30 and 5b9c51b (RTL of commit 4d6c025)
     - GDS; sign-off run not ended at this writing
     - 16.1 (extracted)
     - 0
     - -4.6 (FF, extracted, one endpoint)
     - 0.10
     - router 0; deck clean in the judged rules (135 of 672 windows)
     - 20,379 after routing
     - 157,265 with taps, final
   * - fifth-route, flow of commits 10278a2 and 99508c1 (RTL of commit 4d6c025)
     - GDS, views and a whole sign-off run
     - 26.8 (extracted)
     - 0
     - 2.4 (FF, extracted)
     - 0.10
     - router 0; sign-off drc passes (135 of 672 windows)
     - 20,329 after routing
     - 132,450 placed, without taps
   * - leaf-split, clock stage of commit 0de9a30 (RTL of commit 4d6c025)
     - global route, from run fifth-route's placement
     - 29.6 (global route)
     - 0
     - 10.0 (FF, global route)
     - 0.10
     - not yet routed
     - 20,420 after global route
     - 157,067 with taps, after global route
   * - sixth-route, clock stage of commit 0de9a30 (RTL of commit 4d6c025)
     - GDS, views and sign-off's clocks check
     - 17.3 (extracted)
     - 0
     - 2.5 (FF, extracted)
     - 0.10
     - router 0
     - 20,420 after routing
     - 132,450 placed, without taps
   * - seventh-route, clock stage of commit fd8d969 (RTL of commit 1c33eda)
     - ECO stage, stopped on 12 slew misses
     - 38.0 (extracted)
     - 0
     - 3.6 (FF, extracted)
     - 0.10
     - router 0
     -
     -
   * - eighth-route, clock stage of commit 0de9a30 (RTL of commit 1c33eda)
     - GDS and views
     - 18.1 (extracted)
     - 0
     - 3.7 (FF, extracted)
     - 0.10
     - router 0
     - 20,393 after routing
     - 132,063 placed, without taps
   * - eighth-route rebuilt from an empty build folder (stage inputs of commit aad235d)
     - GDS, views and the whole sign-off run (SIGNOFF FAIL: slack, gatesim)
     - 18.1 (sign-off, SS)
     - 0
     - -9.1 (sign-off, shift mode, FF)
     - 0.10
     - router 0, sign-off's drc passes
     - 20,177 (sign-off)
     - 132,063 placed, without taps
   * - ninth-route, global-route margin of commit 2251607 (RTL of commit 1c33eda)
     - GDS, views and sign-off's slack and electrical checks (pass)
     - 23.1 (extracted)
     - 0
     - 2.0 (sign-off, shift mode, FF)
     - 0.10
     - router 0
     -
     - 132,063 placed, without taps
   * - release-1.0, clock stage of commit 67176c8 (RTL of commit 1c33eda)
     - GDS, views and the whole sign-off (SIGNOFF FAIL on shift-mode hold)
     - 18.0 (sign-off)
     - 0
     - -6.9 (sign-off, shift mode, FF)
     - 0.10
     - router 0
     -
     - 132,063 placed, without taps
   * - v1.0, ECO stage of commit a6e1ac6 (RTL of commit 1c33eda)
     - GDS, views and the whole sign-off (SIGNOFF OPEN on the two listed
       bench runs)
     - 18.0 (sign-off)
     - 0
     - 1.0 (sign-off, shift mode, FF)
     - 0.10
     - router 0
     - 20,161 (sign-off)
     - 132,063 placed, without taps
   * - leaf-chains, chains along the clock leaves (commit 45038c2, RTL of
       commit 1c33eda)
     - GDS, views and the whole sign-off (SIGNOFF OPEN on the two listed
       bench runs)
     - 28.3 (sign-off)
     - 0
     - 2.8 (sign-off, FF, both modes)
     - 0.10
     - router 0
     - 19,084 (sign-off)
     - 132,063 placed, without taps; 138,102 cells final
   * - rtl-repairs, the four RTL repairs (commit 02c37bf, the ECO stage of
       commit 593460c)
     - GDS, views and the whole sign-off (SIGNOFF FAIL on one hold path,
       open on the two listed bench runs)
     - 37.5 (sign-off)
     - 0
     - -13.5 (sign-off, FF, shift mode; -2.2 functional)
     - 0.10
     - router 0
     - 19,216 (sign-off)
     - 133,200 placed, without taps; 139,142 cells final
   * - repairs-laid-out, the repaired RTL with the lanes' power-up mend and
       33 scan chains (commit bb6f282; second sign-off at commit 8773d28)
     - GDS, views and the whole sign-off (the first SIGNOFF FAIL on a stale pending row alone; the second SIGNOFF OPEN, open on the two listed bench runs)
     - 29.2 (sign-off)
     - 0
     - 2.2 (sign-off, FF, both modes)
     - 0.10
     - router 0
     - 19,273 (sign-off)
     - 133,674 placed, without taps; 139,627 cells final
   * - beatless-laid-out, the ingress framing of commit 6e2cfed
     - detailed route (ECO stopped on 51 write-buffer slew misses)
     - 27.5 (global route)
     - 0
     - 10.6 (global route, FF)
     - 0.10
     - router 0
     - not kept
     - not kept
   * - fanout-laid-out, the same RTL with a fanout limit at placement
       (commit 045e392) and the ECO stage's capture-flop swap (commit
       9db0aad)
     - GDS, views and the whole sign-off (SIGNOFF OPEN, open on the two
       listed bench runs)
     - 27.2 (sign-off)
     - 0
     - 1.4 (sign-off, FF, shift mode; 4.6 functional)
     - 0.10
     - router 0
     - 19,614 (sign-off)
     - 136,076 placed, without taps; 142,149 cells final

Records
-------

* first-synthesis: cell count against window depth, mapping by unit, outline.
* first-placement: the first placed design, and the floorplan check's failure
  on the scan chains.
* fence-divergence: global placement diverging on the capture fences.
* one-timing-pass: run time against slack in global placement, and the worst
  path of each group.
* flow-checks: the flow's own checks on spoiled inputs.
* release-from-registers: the reorder buffer's release decision taken off the
  lanes' paths, and placement setup met.
* second-route: the calendar stack gap, the core clock trunk ended at the
  register tree and the double-width rule on that tree, and the stage slacks
  through global route.
* third-route: the grid joined layer by layer, the trunk's wide rule, the clock
  gates' tree balanced against the register tree, buffered ports and tie
  cells, and the sign-off run's misses that remain.
* fourth-route: scan ports buffered after stitching, slews repaired at global
  route with a margin, and the ECO stage, whose incremental reroute blew up and
  which now mends hold by threshold-voltage swaps.
* fifth-route: the clock stage that brought the core clock's insertion under
  its limit, the ECO stage's slew mending by SLVT driver swaps, and the whole
  sign-off run on its final database, with its clock slew miss at TT.
* leaf-split: long clock leaves split and a clock buffer for each SRAM, against
  that miss, judged through global route.
* sixth-route: the same clock stage routed, sign-off's clocks check passing on
  it, and the core clock's latest paths traced to the nets above split leaves.
* seventh-route: those nets' buffers recentred and the sinks clustered within
  30 um, which left the insertion where it was and widened the skew, so the
  clock stage went back; the run stopped in the ECO stage on signal slews.
* eighth-route: the current RTL routed with the clock stage of run
  sixth-route, the first database of that RTL.
* eighth-signoff: that database rebuilt from an empty build folder and taken
  through the whole sign-off run, which failed on shift-mode hold at one core
  input and on the O1 run in gate-level simulation; the global-route margin
  that answers the first.
* hold-buffers: the hold cells by the endpoints they serve, and the clock
  stage's hold margin against the placement estimate's error.
* ninth-route: the global-route margin for core inputs routed, sign-off's
  slack check passing on it, and the core clock's insertion over its limit
  from the changed routes alone.
* release-1.0: the clock stage that gave the core clock its margin (321.5 ps
  at SS), and the release's ``make signoff`` from an empty build folder with
  every check, its shift-mode hold miss at FF on four ingress inputs, the
  capture table and the views.
* eco-inputs: that miss traced to sign-off's shift-mode reference register,
  and the ECO stage's rule that keeps core inputs' hold against it, run on
  the release database (in_desc_word[2] -6.9 -> +1.0 ps at FF).
* v1.0: the release's ``make signoff`` from a clean checkout of commit
  a6e1ac6, the run of tag v1.0: SIGNOFF OPEN with nothing failed, every
  timing item passing in both modes, and the capture table and views of its
  database.

* leaf-chains: scan chains put in a new order along the clock leaves after
  the clock tree, and scan-in pins within a leaf repaired to their own
  derived margin: hold cells 13,368 -> 2,613 on the release placement; the
  first try's equiv failure and its cause; the whole sign-off run, SIGNOFF
  OPEN with nothing failed.
* rtl-repairs: the four RTL repairs from an empty build folder; the crash of
  the ECO stage and its mend; SIGNOFF FAIL on one chain head's hold, whose
  cause is traced, and the floorplan check's chain length; the clock report
  over every sink.
* repairs-laid-out: the repaired RTL with the lanes' power-up mend, a delay
  cell on every chain head and 33 scan chains, from an empty build folder;
  timing met in both modes; the stale pending row and the second sign-off;
  the scan shift bench's two faults; hold cells counted; the per-bank power
  and IR run.
* beatless-laid-out: the ingress framing of commit 6e2cfed from an empty
  build folder; stopped in the ECO stage on one write-buffer net's slew, so
  no views and no sign-off.
* fanout-laid-out: the same RTL with at most 32 loads a net at placement,
  from an empty build folder; the ECO stage's shift-mode hold miss on one
  core input, confirmed by a slack-only sign-off run on a trial, and its
  capture-flop swap; SIGNOFF OPEN with nothing failed; clock report, project
  checks and the per-bank power and IR run.

The picture final.png shows the final database of run fanout-laid-out, and
placed.png the placement of run second-route: SRAMs hatched, the capture fences
outlined at the south edge, and cells coloured by unit (ingress dark blue,
configuration and egress light blue, calendar purple, write buffer green,
window olive, picker red, capture strips and elastic buffers orange, lane
cores brown, reorder buffer pink, placement buffers grey).
