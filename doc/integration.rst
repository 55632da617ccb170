=================
Integration notes
=================

valley_tm is a hard block of the traffic manager, placed once for each HBM
channel. It abuts the PHY on its south edge and meets the shaper and the
egress neighbour on its north edge. It is one flat level in ASAP7 at 900 MHz
with 16 SRAMs. Its ports and every rule seen at them are given in the
valley_tm interface document, and its budgets are derived in the valley_tm
specification. The block is not signed off (see Open items).


Outline and pins
================

The outline is a rectangle with the long side on the PHY. The core is inset
by 1.08 um on every side.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - die
     - 311.58 by 208.17 um (1.50:1), 64,862 um2
   * - core
     - 309.42 by 206.01 um
   * - starting utilisation
     - 54.0% (run fanout-laid-out)
   * - placed instances, without tap cells
     - 136,076 (run fanout-laid-out)
   * - SRAMs
     - eight 256x64 (calendar), eight 256x128 (write and reorder buffers),
       in one row across the middle of the block

Every signal pin is 0.024 um wide and 0.24 um deep, on a routing track at the
die edge.

.. list-table::
   :header-rows: 1
   :widths: 10 60 10 10

   * - edge
     - groups, west to east or south to north
     - pins
     - layer
   * - south
     - lane 0 (``phy_rd0_*`` with ``rclk0`` and ``rst_rd0_n`` at its
       centre, 259), ``phy_cmd0_*`` (28), ``phy_wr_*`` (258),
       ``phy_cmd1_*`` (28), lane 1 (``phy_rd1_*`` with ``rclk1`` and
       ``rst_rd1_n`` at its centre, 259)
     - 832
     - M5
   * - north
     - ``in_desc_*`` (70) and ``in_data_*`` (263) in the west half,
       ``eg_*`` (289) in the east half, ``rst_core_n`` and ``clk_core``
       within 5 um of the northeast corner
     - 624
     - M5
   * - west
     - ``scan_en``, ``scan_in`` (33), ``scan_out`` (33)
     - 67
     - M4
   * - east
     - none
     - 0
     -

Each lane's pins are 0.288 um apart and centred on its read clock, at 18% of
the core width from the west and east ends (about 56.8 and 254.8 um from the
west die edge). A lane spans about 75 um, and the lane's 257 capture flops
sit in a fenced strip of 80 by 1.89 um just above it. The supply pins are the
M9 straps (see Power).


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 26 14 23 23

   * - clock
     - pin
     - period
     - SS insertion, skew (ps)
     - FF insertion, skew (ps)
   * - ``clk_core``
     - north edge, northeast corner
     - 1.111 ns
     - 333.4, 37.9
     - 237.8, 36.9
   * - ``rclk0``
     - south edge, centre of lane 0
     - 1.111 ns
     - 193.6, 6.1
     - 130.4, 5.8
   * - ``rclk1``
     - south edge, centre of lane 1
     - 1.111 ns
     - 212.0, 8.4
     - 140.2, 7.0

Insertion is the latest rising-edge arrival at a clock sink from the block's
clock pin, with the late derate and the extracted parasitics of run
fanout-laid-out (runs/fanout-laid-out.rst). Skew is the spread of those arrivals. For
``clk_core`` the sinks are its 17,165 scan flops and the 16 SRAM clock pins,
which arrive at 308.3 to 333.4 ps at SS and 215.5 to 237.1 ps at FF; the
registers arrive at 295.5 to 332.8 ps and 201.0 to 237.8 ps, so the latest
sink at SS is an SRAM clock pin, 0.6 ps after the latest register. For a read clock they are its lane's 257 capture
flops. The specification allows 350 ps of insertion and 80 ps of
skew. The port budgets below are referenced to the mean ``clk_core``
arrival at the registers, taken midway between the early and late arrival.
In run fanout-laid-out's sign-off that mean was 287.5 ps at SS, 231.3
ps at TT and 202.5 ps at FF. The lane means were 178.8 and 187.2 ps at SS,
and 118.5 and 123.7 ps at FF, and the scan clock's mean over all three trees
in shift mode was 265.2 ps at SS and 185.1 ps at FF.

``rclk0`` and ``rclk1`` are forwarded by the PHY at the core frequency with
unknown phase. They are asynchronous to ``clk_core`` and to each other, and
the chip need not balance them against ``clk_core``. Every crossing goes
through a synchroniser or the elastic buffer behind a synchronised pointer,
and is bounded in the constraints by a one-period maximum delay without clock
latency. No clock groups are declared.

In scan shift all three clock ports carry one 100 MHz scan clock (see Scan),
so in test the scan clock must also be driven onto ``rclk0`` and ``rclk1`` at
the block's pins.


Port budgets
============

Every port is registered at the pins. The budgets below are the time left
outside the block, with a setup uncertainty of 35 ps and a hold uncertainty of
10 ps on top. For an input the maximum is the latest arrival after the edge
and the minimum the earliest change after it. For an output the maximum is
the time that the receiver needs before the next edge and the minimum its
hold time after the edge.

.. list-table::
   :header-rows: 1
   :widths: 34 8 30 28

   * - ports
     - dir
     - outside the block (max, min)
     - reference
   * - ``in_desc_valid``, ``in_desc_word``, ``in_desc_tag``,
       ``in_data_valid``, ``in_data_last``, ``in_data_tag``,
       ``in_data_payload``
     - in
     - 500 ps, 0 ps
     - ``clk_core`` at the mean register arrival
   * - ``in_desc_ready``, ``in_data_ready``
     - out
     - 500 ps, 0 ps
     - ``clk_core`` at the mean register arrival
   * - ``eg_*``
     - out
     - 450 ps, 0 ps
     - ``clk_core`` at the mean register arrival
   * - ``phy_cmd0_*``, ``phy_cmd1_*``, ``phy_wr_*``
     - out
     - 390 ps, 0 ps
     - ``clk_core`` at the mean register arrival
   * - ``phy_rd0_valid``, ``phy_rd0_data``
     - in
     - valid from 100 ps to 500 ps after the rising edge, captured on the
       next rising edge
     - ``rclk0`` at its pin
   * - ``phy_rd1_valid``, ``phy_rd1_data``
     - in
     - as lane 0
     - ``rclk1`` at its pin
   * - ``scan_en``, ``scan_in[0:24]``, ``scan_out[0:24]``
     - in, out
     - 445 ps, 0 ps (40% of the period)
     - ``clk_core`` at the mean register arrival
   * - ``scan_in[25:28]``, ``scan_out[25:28]``
     - in, out
     - 445 ps, 0 ps
     - ``rclk0`` at the mean register arrival
   * - ``scan_in[29:32]``, ``scan_out[29:32]``
     - in, out
     - 445 ps, 0 ps
     - ``rclk1`` at the mean register arrival
   * - ``rst_core_n``, ``rst_rd0_n``, ``rst_rd1_n``
     - in
     - asynchronous, reaching every synchroniser within one period
     - none, no hold check

The ``clk_core`` budgets are measured from the clock edge at the block's
register whose arrival is nearest the mean over all ``clk_core`` registers,
at every corner, and not from the clock pin. The tree insertion therefore
gives the chip no credit. A chip register that launches into ingress or
captures from egress must be clocked at that mean arrival for the budgets to
hold. Sign-off's clocks check on run fanout-laid-out gave a ``clk_core`` port
skew of 19.3 ps at SS and 16.8 ps at FF against its limit of 55.6 ps. The read lanes
are timed from the lane clock at its pin, as the PHY launches them.

In shift mode every port is timed against the one scan clock, at the
register whose arrival is nearest the mean over all three trees; the lane
trees pull that mean earlier. In run fanout-laid-out that register was
``u_window.entry_meta[395]``, with an early arrival of 172.3 ps at FF against
187.8 ps for the functional reference ``u_lane0.queue_store[20][7]`` (the
flow's ECO stage, with sign-off's reference registers): a chip
register that launches ingress inputs in shift mode sees 15.5 ps less hold
there than in functional mode.

The budgets were closed with a BUFx4 driving every input, a BUFx8 driving each
clock port and 5 fF on every output. A chip driver with a slower edge, or a
larger load on an output, must be checked on the block's netlist and SPEF.

In scan shift every port takes 4,000 ps outside the block (40% of the scan
period) against the scan clock at its mean register arrival, and the reset
inputs reach their synchronisers within the 10 ns period.

The PHY's delays are part of READ_LATENCY and WRITE_LATENCY. A RD issued
at cycle t returns its beat at the lane pins at t + READ_LATENCY, and a WR
puts its beat on ``phy_wr_*`` at t + WRITE_LATENCY. Egress has no
backpressure, so the egress neighbour must take a word in every cycle in which
``eg_valid`` is high.


Resets
======

Each clock domain has its own reset input, asserted low and asynchronous at
the pin. It is synchronised in every domain that it reaches and applied
synchronously. A reset takes effect two cycles of its own clock after the pin
falls, and transfers taken in those cycles are lost with the rest of the
slice's contents. No port takes a transfer while the logic behind it is in
reset.

Each reset is specified alone, and none has to be asserted or released
before another. The clocks must run during reset. ``clk_core`` must run for
``rst_core_n`` to act, and each read clock must run for at least eight cycles
while its lane reset, or the core reset, is asserted. A lane whose clock does
not run then stays down, and its bundles leave as ``RSN_LANE_DOWN`` error
releases until a later lane reset with the clock running, and so does a lane
whose reset lasts fewer than eight of its clock cycles. At power-up, a lane
whose clock first runs after the core reset can come up when the clock
starts, because some of the random start states of its write side are the
state that a reset leaves, and the write side is then cleared. No data is
corrupted.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - reset
     - while asserted
     - after it ends
   * - ``rst_core_n``
     - The core and both elastic-buffer write sides are reset. The DRAM is
       not. No ready, egress word, command or write beat is valid.
     - The first egress word is ``EVT_RESET_DONE``. Configuration is at its
       reset values. Configuration packets are executed from the first cycle
       in which ``in_desc_ready`` is high, and descriptors are answered with
       ``RSN_NO_SLOT`` until a SLOT_NOW write. Each pseudo-channel gets PREA
       516 cycles after the rise and then nine REFab. The first ACT comes
       3,364 cycles (3.7 us) after the rise at the earliest, at the reset
       timing. Each lane comes up with ``EVT_LANE_UP``
       READ_LATENCY + 12 cycles after the core has seen its write side leave
       reset.
   * - ``rst_rd0_n``, ``rst_rd1_n``
     - Capture and the write side are reset on the lane clock. The core
       marks the lane down within four cycles with ``EVT_LANE_DOWN``, even
       with the lane clock stopped. Reads in flight leave as
       ``RSN_LANE_DOWN``. The other lane, ingress, egress, writes and
       refresh carry on.
     - The lane comes up with ``EVT_LANE_UP`` READ_LATENCY + 12 cycles
       after the core has seen its write side leave reset. A read can be
       issued on its pseudo-channel in the first cycle after that.

A bundle accepted after a core reset waits for the first ACT, so a bundle whose
slot starts before that cycle plus the lead time of the traffic contract can
leave as ``RSN_LATE``. The write buffer can then hold up to 64 bundles taken
during the start-up. They are all written after the first ACT, those already
released as ``RSN_LATE`` included. The writes have caught up in the first cycle
after the first ACT in which no bundle accepted since the reset has waited more
than 280 cycles after its last beat for its write (its WRA, the eighth column
command), and a bundle whose slot starts before that cycle plus the lead time
can also leave as ``RSN_LATE``. The 280 cycles are the wait for a write in the
minimum lead time (ingress, one round and a place in a write phase of eight;
valley_tm specification, section Traffic contract) at the reference DRAM timing.
A per-lane watchdog marks a lane down when the last beat of a read is more than
READ_LATENCY + 16 cycles late, which covers a read clock that stops for good.
Such a lane comes up only after a lane reset with its clock running. Because the
lane assigns returning beats to reads by their order, a read clock that stops
may start again only while its lane reset is asserted or after the watchdog has
marked the lane down. The valley_tm interface document, section Resets, gives
the full behaviour and the start-up command timing.


Traffic contract
================

The sustained rate of one bundle written and one read every 12 cycles rests
on rules that the shaper and the upstream address allocator keep. The block
does not check them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - rule
     - requirement
   * - address reuse
     - A DRAM address (pseudo-channel, bank, row, column) is reused only after
       the bundle stored there has left on egress. A bundle that leaves as
       ``RSN_LATE`` before it was written is still written afterwards, so
       its error release does not yet free its address (see Open items).
   * - pseudo-channel balance
     - Consecutive bundles alternate pseudo-channels, and the running
       difference between the two counts stays within four bundles. Each
       bundle of difference adds about 22 cycles of work to one
       pseudo-channel.
   * - bank spread
     - Any five bundles of one pseudo-channel that are consecutive in
       arrival order or in slot order use five different banks. The picker
       and the testbench are built to this rule, but it does not hold the
       rate for every pattern it allows. Five banks in a fixed rotation fall
       far below it (see Rate and read return), and a picker with a minimum
       batch of eight would need seven different banks.
   * - slot lead time
     - A descriptor's slot starts at least 450 cycles after the descriptor
       arrives, plus 22 cycles for each bundle by which its pseudo-channel is
       ahead of the other. The testbench stamps slots 576 cycles ahead. The
       block does not hold the rate under this rule in either refresh mode. The
       specification derives about 874 cycles for a picker with a minimum
       batch, a sum that its rate model has not confirmed.
   * - slot load
     - After every core reset (``EVT_RESET_DONE`` on egress) a SLOT_NOW write
       loads the current slot. Descriptors sent before it are answered with
       ``RSN_NO_SLOT``.

The lead time is derived at the reference DRAM timing. With another timing set
it is the sum of the same steps, given in the valley_tm specification,
section Traffic contract. A slot that the window has already fetched is filled
at full rate, so the shaper may stamp the earliest slot that keeps the lead
time.

When the contract is broken nothing in the block is corrupted, but the rate
falls. A bundle that has not started leaving when its slot ends is released
after the slot as one error word (``RSN_LATE``), and its data is not sent. An
address reused too early returns the newer data for the older bundle, which
the block cannot detect.


Rate and read return
====================

The figures come from the testbench's runs on the RTL of commit 1c33eda, the
RTL of the v1.0 run, unless the row names another commit.

.. list-table::
   :header-rows: 1
   :widths: 30 10 36 24

   * - figure
     - limit
     - measured
     - bench run
   * - read return, PHY pins to egress, slot already due, no contention
     - 11 cycles
     - 9 cycles
     - ``test=latency``, seed 3
   * - sustained rate, per-bank refresh, under the traffic contract
     - 12 cycles a bundle
     - 12.00 to 12.08, not met, with late bundles on 5 of 20 runs at
       48-cycle slots and on 11 of 12 at 36-cycle slots (35 bundles), on
       the RTL of commit 12ee0d2
     - ``test=sustained_perbank +banks=spread +pace=12``, seeds 1 to 20,
       and with ``+slot_length=36 +lead_slots=17 +bundles=900``, seeds 1
       to 12
   * - sustained rate, all-bank refresh
     - 12 cycles a bundle
     - 13.57, not met, with 413 of 3,604 bundles late (12.29 and 84
       before the present ingress framing)
     - ``test=workload``, seed 1
   * - sustained rate, five banks in rotation on each pseudo-channel
     - 12 cycles a bundle
     - 28.96, not met, with 2,092 of 3,604 bundles late (picker of commit
       4d6c025, 28.02 on commit e892bd1)
     - ``test=workload +banks=worst``, seed 16

The rate is not met in either refresh mode. With all-bank refresh
(REFRESH_MODE 0, the reset value) every seed from 1 to 20 of the workload run
leaves bundles late, 3,312 in all and 43 to 675 a seed. With per-bank refresh
(REFRESH_MODE 1) the runs offer one bundle every 12 cycles from each slot
start, the pseudo-channels alternating and any five consecutive bundles of a
pseudo-channel in five different banks. At 48-cycle slots with 576 cycles of
lead, 5 of 20 runs leave one bundle late each (12.00 cycles a bundle). At
36-cycle slots with 612 cycles of lead, 11 of 12 runs leave 1 to 6 bundles
late, 35 in all (12.01 to 12.08 cycles a bundle).


Power
=====

The supply comes from bumps on a 50 um pitch for each rail, the VDD and VSS
arrays offset by half a pitch. Each bump feeds the M9 straps under its 16 um
pad. Between 15 and 20 bumps of each rail land on the block, depending on
where the chip's array falls. Sign-off takes both arrays centred on the block,
with the feed areas below as its power sources.

.. list-table::
   :header-rows: 1
   :widths: 10 20 35 35

   * - rail
     - pads
     - rows, from the south die edge (um)
     - feed centres, from the west die edge (um)
   * - VDD
     - 18, three rows of six
     - 54, 104, 154
     - 27, 83, 131, 179, 227, 283
   * - VSS
     - 20, four rows of five
     - 29, 79, 129, 179
     - 55, 103, 159, 207, 255

The VDD and VSS pins are the M9 straps, which run north to south over the
whole block. The M8 and M9 straps are 1.6 um wide at an 8 um pitch for each
net. The block uses every layer from M1 to M9, so nothing of the chip is
routed over it.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - figure
     - limit
     - measured
   * - power at TT, per-bank workload
     -
     - 96.0 mW (SRAMs 48.1 mW, clock 19.5 mW, leakage 0.31 mW)
   * - static drop, VDD
     - 3%
     - 1.37% (9.6 mV), worst near (77, 205) um
   * - static drop, VSS
     - 3%
     - 1.53% (10.7 mV), worst near (52, 152) um

These figures are from a separate sign-off run of power and IR drop on the
final database of run fanout-laid-out, with the
per-bank run (``test=sustained_perbank``, seed 2) as the workload. Sign-off's
workload is the all-bank run, which fails on the sustained rate, so
sign-off computes no power from it. The SRAMs are taken at the
specification's figures (2 mW for each 256x64, 4 mW for each 256x128), and
the internal and leakage power of their Liberty views is removed to avoid
counting them twice. The 3% is the block's share from the bump pads down,
and the drop above the pads adds to it.


Scan
====

The block has 33 scan chains, each within one clock domain, so no chain has a
lockup latch. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - chains
     - clock
     - flops
     - flops a chain
   * - 0 to 24
     - ``clk_core``
     - 17,165
     - 686 or 687
   * - 25 to 28
     - ``rclk0``
     - 2,328
     - 582
   * - 29 to 32
     - ``rclk1``
     - 2,328
     - 582

The flops of each domain are split into chains of equal count, first in
vertical slabs by location, and once the clock tree is built in an order that
shifts through every flop of one clock leaf before it moves to the next, cut
into the same chains at the same lengths. Run fanout-laid-out's scan shift simulation shifted all 33
chains, 21,821 flops, through the final netlist, the longest of 687 flops.
Each flop passes the chain on from its QN output, so a chain inverts at every
flop and at every inverter on it, and the test program takes each chain's
polarity from the final netlist. No chain ends on a synchroniser's first
stage, and no chain passes through an SRAM.

Shift runs at 100 MHz with ``scan_en`` at 1 throughout, and all three clock
ports (``clk_core``, ``rclk0``, ``rclk1``) carry the one scan clock. Each
domain then shifts on its own tree. The clock gates take ``scan_en`` on their
SE pins and are open during shift. ``scan_en`` must be 0 in functional use.

The block is constrained in two modes, functional and shift. In shift, hold is
not timed from the elastic-buffer words into the reorder SRAMs. What an SRAM
takes in while the chains shift stays in it, and a later capture cycle can
read it. The test program must therefore take every SRAM output as unknown in
capture. The shift-mode hold cuts rest on that rule and on two facts of the
final netlist that run fanout-laid-out's shift-exception check confirmed: every
scan flop takes its scan enable from ``scan_en`` through buffers only, and no
SI pin is fed from an SRAM.


Hand-off views
==============

``make views`` builds the views from a clean checkout with the installed
tools, into ``build/backend/views``. None of them is committed. The routed
database is written once, and the timing views are written from it one corner
a session.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - view
     - corner and mode
     - contents, and what it leaves out
   * - GDS (``valley_tm.gds``)
     - none
     - The routed block merged with the kit's cell layouts. The SRAMs are
       empty cells, because the fakeram views have no layout, so the chip
       must place the SRAM layout in them. Fillers only, no decap cells.
   * - LEF (``valley_tm.lef``)
     - none
     - Abstract with the signal pins, the M9 supply pins and, on every layer
       that the block uses, one obstruction over the whole outline.
   * - Liberty (``valley_tm_ss.lib``, ``valley_tm_ff.lib``)
     - SS and FF, functional mode only
     - Timing model from the extracted database with propagated clocks,
       written with the functional constraints less their
       ``set_driving_cell`` lines (kept beside it as
       ``valley_tm_model.sdc``). The arcs from the input ports therefore
       hold no driver delay, and the chip's timing adds its own driver at
       each pin. It holds timing only, with no shift mode and no TT
       corner.
   * - netlist (``valley_tm.v``)
     - none
     - Final Verilog netlist with the scan chains stitched and the ECO
       swaps in, without tap cells, fillers or supply pins. Cells and nets
       named after a port have their brackets replaced.
   * - SPEF (``valley_tm.spef``)
     - one extraction
     - Parasitics of the routed block from the kit's extraction rules. The
       block's timing uses this one file at SS and FF.
   * - SDC (``valley_tm_func.sdc``, ``valley_tm_shift.sdc``)
     - functional and shift
     - The block's constraints as they are. They read the sign-off command's
       ``sdc.tcl`` for ``at_mean_arrival``, which finds the reference
       register on the block's database, so they serve to time the
       block on its netlist and SPEF and are not a chip-level SDC.
   * - capture table (Read capture)
     - SS and FF, functional
     - For each lane, the read-clock insertion, the capture skew and the
       worst setup and hold slack of the lane inputs, from the final
       database. It is written by ``make capture-table`` into the run
       records, not by ``make views``, and names the run and checkout it
       comes from.

Timing through the SRAMs rests on the kit's typical-only fakeram view with a
10% derate, so the Liberty arcs through them and the slacks that rest on them
are estimates.


Open items
==========

* The sustained rate with all-bank refresh, 13.57 cycles a bundle against 12
  on its seed (12.29 on the RTL before the present ingress framing).
  Four lines of work on the RTL picker have missed it, and no picker policy
  in the rate model holds 12 cycles with all-bank refresh at a lead time from
  576 to 864 cycles with a window of 32, 48 or 56 entries.
  With all-bank refresh the picker postpones refresh to its limit of eight
  even at one bundle every 16 cycles: in a variant of the core-reset run (not
  in the repository) 7 of 12 runs at that load left 1 to 5 bundles late, each
  released 333 to 798 cycles after a REFab issued with 7 or 8 refreshes owed.
* The sustained rate with per-bank refresh under the traffic contract,
  12.00 to 12.08 cycles a bundle, with late bundles on 5 of 20 runs at
  48-cycle slots and on 11 of 12 at 36-cycle slots (35 bundles). The
  testbench's own per-bank run passes on its seed and leaves 9 bundles late
  on 7 of seeds 1 to 20. A REFpb that is not forced can take a bank for tRFCpb
  while a read for that bank is in the window or about to enter it. After a
  core reset in mid-traffic at this rate the picker does not always clear the
  start-up backlog: in 5 of 12 runs of a variant of the core-reset run (not in
  the repository), 940 to 1,361 bundles left as ``RSN_LATE`` past the end of
  the allowance in section Resets.
* Five banks in a fixed rotation, which the bank rule allows, at 28.96 cycles
  a bundle.
* The O1 run, whose T_REFI of 1,500 cycles takes about a fifth of each
  pseudo-channel's time for refresh, leaves 2 bundles late on its seed (4 on
  the RTL before the present ingress framing, and 39 over seeds 1 to 20 on
  the RTL of commit 1c33eda).
* A bundle whose slot passes before it is written leaves as ``RSN_LATE`` and
  is written afterwards, while the traffic contract lets its address be
  reused once it has left. The core-reset run's seed 5 at its default phase
  failed on this on commit e892bd1.
* Sign-off's coverage, mutants, gate-level simulation, power and IR drop
  cannot judge the block while the all-bank run fails. On the eleven runs
  that pass (frozen RTL), coverage is 99.50% of lines and 99.04% of branches,
  and 26 of 30 mutants (19 of 20 in control logic) are caught.
* Shift-mode hold at FF from ``in_desc_word[25]`` to its
  ``u_ingress.u_desc_input.spare`` flop passes by 1.4 ps in run
  fanout-laid-out's sign-off, and every other core input by 2.5 ps or more. A chip register that launches these inputs in shift mode has no
  more than that in hand against the shift-mode reference below.
* The ECO stage mends only what a same-footprint swap can (hold by RVT swaps,
  slew by SLVT driver swaps), because its incremental detailed route reached
  1.8 million markers after a fifth of its first pass. A change that needs
  new wires means a new run.
