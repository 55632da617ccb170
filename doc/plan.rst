=======================
valley_tm specification
=======================

valley_tm is one frame-buffer slice of a router traffic manager. The traffic
manager carries 32 slices, one for each HBM channel across two stacks, and each
slice buffers a 150 Gb/s port group. The shaper stamps every 256-byte bundle
with a departure slot. The slice writes the bundle to one of its channel's two
pseudo-channels, reads it back ahead of that slot and releases it on egress
within the slot. One bundle written and one read every 12 cycles of the
900 MHz core clock is 153.6 Gb/s in each direction.

The block is one flat level in ASAP7 at 900 MHz (1.111 ns), of about 50,000
placed instances and 16 SRAMs. The ports, word formats, registers and every
rule seen at the ports are given in the valley_tm interface document. Cycle
numbers in both documents are core cycles.


Data flow
=========

Ingress takes descriptors and 256-bit data beats from the shaper over
valid/ready. A descriptor is paired with its eight beats by a sequence tag,
encoded with SEC-DED and written into the calendar wheel at its slot. Its beats
go into the write buffer. The picker writes each buffered bundle to DRAM as
one activate and eight write commands on one bank, the last with
auto-precharge.

The window fetches slots from the calendar a configured number of slots
(LOOKAHEAD) ahead of the current slot. The picker reads each fetched bundle
back as one activate and eight reads. The data returns on the read lane of its
pseudo-channel, is captured on that lane's forwarded clock, crosses into the
core through an elastic buffer and is written into the reorder buffer. The
reorder buffer releases the bundle on egress during its slot.

Configuration packets travel in order with the descriptors and each is
answered on egress.


Units and pipelines
===================

.. list-table::
   :header-rows: 1
   :widths: 18 22 10 50

   * - unit
     - instance
     - clock
     - contents
   * - ingress
     - ``u_ingress``
     - core
     - descriptor and data input registers, tag pairing, configuration
       decode, SEC-DED encode
   * - configuration
     - ``u_config``
     - core
     - registers, slot counter, status counters
   * - calendar
     - ``u_calendar``
     - core
     - 512 slots by 4 buckets, per-slot fill counts, fetch pointer
   * - write buffer
     - ``u_write_buffer``
     - core
     - 64 bundles, free list, pending bit and owner per entry, one write
       queue per pseudo-channel
   * - window
     - ``u_window``
     - core
     - ``WINDOW_DEPTH`` fetched descriptors, SEC-DED decode on entry
   * - picker
     - ``u_picker``
     - core
     - one command per pseudo-channel per cycle, 2 x 16 bank timers,
       turnaround, tRRD, tFAW, refresh
   * - read capture
     - ``u_capture0``, ``u_capture1``
     - rclk0, rclk1
     - 257 capture flops, write side of an 8-entry elastic buffer
   * - lane
     - ``u_lane0``, ``u_lane1``
     - core
     - Gray pointer synchronisers, read mux into the reorder buffer,
       expected-beat queue, watchdog
   * - reorder buffer
     - ``u_reorder``
     - core
     - 64 bundles, free list, release by slot
   * - egress
     - ``u_egress``
     - core
     - report queue, merge with releases, output registers

Every port is registered at the pins. A command that the picker chooses in
cycle t is at the PHY pins in cycle t+1. A write beat leaves on ``phy_wr_`` in
cycle t+1+WRITE_LATENCY, read from the write buffer in between. A read beat
arrives at the lane pins in cycle t+1+READ_LATENCY.

Ingress
  Descriptors and beats enter through input registers. A descriptor is
  paired with its beats, checked against the current slot and its slot's
  fill count, encoded, and then either written to the calendar or, when its
  slot has already been fetched, inserted straight into the window at full
  rate. The
  beats are written into the write buffer entry that was taken for the
  bundle.

Calendar
  Each fetch reads one slot's four buckets in parallel in one cycle, and
  pushes the valid buckets into the window. Fetches advance one slot at a
  time, never skip a slot, and stop while the window lacks room for four
  descriptors.

Write buffer
  One beat is written from ingress and one is read for the PHY in each cycle.
  The two streams use the two banks alternately, so one stall cycle aligns
  them. The PHY read wins, because its timing is fixed by the write latency.

Window and picker
  The window decodes each descriptor as it enters and holds it until its
  read is issued. A read is held back only while the write-buffer entry it
  names is still pending for that same bundle (the owner rule of the design
  review, finding O1). The picker serves each pseudo-channel every cycle from
  live bank timers. It chooses among column commands of bundles already
  activated, activates for new bundles (reads oldest slot first among ready
  banks), precharges and refresh commands.

  The picker gives the two pseudo-channels opposite directions, one writing
  while the other reads, and swaps them when both have finished a round of
  up to eight activates. A round also ends when its channel has no work in
  its direction, is refreshing, or lets 24 activate slots pass unused. The
  writing channel ends its round at once when its window offers a read whose
  slot is the current or the next one, unless the reading channel has such a
  read as well.

  Each pseudo-channel's scheduler moves the head of its write queue into a
  write store of four entries, kept in arrival order, whenever its last
  entry is free. The head is then ignored for three cycles while the queue
  pops. Of the stored writes, the oldest whose bank will be ready within a
  few cycles is chosen, and it is activated once that bank is ready. A bank
  under refresh or inside tRC therefore holds up only its own bundle, and
  the writes of one pseudo-channel can be activated out of queue order. This
  is safe because a read waits for the pending bit of its own entry, which
  only its own WRA clears, and because the traffic contract keeps a DRAM
  address from being reused while its bundle is buffered. The store is
  updated in the cycle of the fill or the activate, and a choice made
  against a store that changes in that cycle is dropped for one cycle (rule
  F8).

  In per-bank mode the REFpb of the bank next in rotation waits while that
  bank is needed by the write-queue head, a stored write, the current read
  candidate or a read offered in the last 64 to 128 cycles. Once eight
  refreshes are owed it no longer waits, and activates to that bank are
  blocked until it has been issued. In all-bank mode an early REFab may begin
  from six owed, while the channel is clear of reads and recent writes. The
  two pseudo-channels take turns, in alternate cycles, to ask for one, and
  neither asks while the other is due or refreshing. The request is taken
  afresh in every cycle, so it falls in the other channel's turn and blocks
  activates only in alternate cycles until the refresh can be issued.

Read capture and lane
  Each lane's data is captured in a fenced strip of flops on its own clock.
  The next cycle writes the elastic buffer and advances its Gray pointer.
  In the core the pointer passes two synchroniser flops, and the read mux
  drives the beat straight into the reorder buffer's SRAM write port.

Reorder buffer
  One beat is written and one is read for release in each cycle. Writes
  always win, because the elastic buffer has little room to wait. When both
  lanes offer a beat in one cycle, one waits a cycle in its elastic buffer. A
  bundle's release starts once its first beat has been counted as written,
  and each beat is read for release only after it has been counted, so a beat
  is read two cycles after its write at the earliest.

Egress
  Releases take egress first. Configuration responses, drop reports and
  events wait for cycles in which no bundle is in progress.


Protocol rules
==============

The picker's protocol was model-checked in Murphi before and while the RTL was
written (``make model``, model/murphi). The models found the rules below
missing or too loose in the first plan. Each is now part of this
specification, and each counterexample is a directed case in the testbench.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - model
     - rule
   * - F1
     - A write-buffer entry's pending bit and owner are set in the cycle its
       descriptor is accepted, so the window never sees a descriptor before
       the pending state of its bundle.
   * - F2
     - A write-buffer entry returns to the free list only after its last
       beat has been read out for the PHY, not at the WRA command.
   * - F3
     - A reorder entry is freed only after its release and after all eight
       beats have arrived or the lane has reported the read lost.
   * - F4
     - The lane tracks a read from its first RD to its eighth beat, and
       reports it lost when the lane goes down even if some of its RDs were
       never issued.
   * - F5
     - A release cut by its lane going down ends with one ``RSN_LANE_DOWN``
       error word (interface document, release rules).
   * - F6
     - The DRAM keeps its refresh debt through a core reset, so the picker
       pays the largest debt, eight REFab, and one more for the DRAM's
       interval under way, before the first activate.
   * - F7
     - No PREA while a refresh started before a core reset can still run:
       PREA waits 511 cycles, the largest tRFCab the register holds.
   * - F8
     - Every table a pick changes (bank timers, tRRD, tFAW, turnaround,
       queue heads, write store) is updated in the pick cycle, so the next
       pick never issues the same activate twice.
   * - F9
     - The two pseudo-channels never both take the shared write-data slot or
       break the lane spacing in one cycle. Priority between them alternates,
       and the second sees the first's grant in the same cycle.
   * - F10
     - A read activate already on its way to the pins when its lane goes down
       has its bank precharged explicitly, like any bank opened for a read.
   * - F11
     - At most one RD per pseudo-channel reaches the pins after its lane goes
       down. The lane counts it as in flight and reports it lost.


Memory organisation
===================

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 58

   * - store
     - cell
     - count
     - arrangement
   * - calendar
     - fakeram_256x64
     - 8
     - four buckets of two SRAMs, slot bit 8 selects the SRAM and bits 7:0
       the word, one 64-bit codeword per slot and bucket
   * - write buffer
     - fakeram_256x128
     - 4
     - two banks by beat parity, each two SRAMs side by side (256 bits),
       word = entry x 4 + beat[2:1]
   * - reorder buffer
     - fakeram_256x128
     - 4
     - as the write buffer
   * - elastic buffers
     - flops
     - 2 x 8 x 257
     - one per lane, written on the lane clock, read in the core
   * - slot fill counts
     - flops
     - 512 x 3
     - bundles held per wheel slot (0 to 4), including late insertions

The 16 SRAMs occupy 16,854 um2 (eight of 16.72 by 42 um and eight of 16.72 by
84 um). The SRAMs are used only through the wrappers ``vtm_sram_256x64`` and
``vtm_sram_256x128``. The kit's behavioural models OR a write into the old
word and drive X on the read data after a cycle without a read. The wrappers
are therefore simulated with the project's own overwrite models, which
sign-off is given as the macros' models, and read data is used only in the
cycle after its read.


DRAM timing and refresh
=======================

Throughput is judged with an HBM-class reference timing set. Every value is a
reset value of a configuration register and can be changed. Read and write
latencies include the PHY. Each pseudo-channel has 16 banks.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - parameter
     - cycles
     - ns
     - note
   * - tRCD
     - 13
     - 14.4
     -
   * - tRP
     - 13
     - 14.4
     -
   * - tRAS
     - 30
     - 33.3
     -
   * - tRC
     - 43
     - 47.8
     - tRAS + tRP
   * - tWR
     - 14
     - 15.6
     -
   * - tRRD
     - 4
     - 4.4
     -
   * - tFAW
     - 15
     - 16.7
     - at most four activates
   * - read latency (RL)
     - 20
     - 22.2
     - RD at the pins to its beat at the lane pins
   * - write latency (WL)
     - 8
     - 8.9
     - WR at the pins to its beat on ``phy_wr_``
   * - tWTR
     - 7
     - 7.8
     - from the end of write data to the next RD
   * - tRTW
     - 14
     - 15.6
     - RL + 2 - WL, from a RD to the next WR
   * - tREFI
     - 3510
     - 3900
     -
   * - tRFC, all banks
     - 315
     - 350
     -
   * - tRFC, per bank
     - 144
     - 160
     -

The commands and parameters follow the usual DRAM model, as summarised in *A
survey of optimizing the energy efficiency of memory system on DRAM
architectures* (Zhan, Bao and Sun), section 1.2. tRTW keeps a write burst off
the data bus until the last read beat has left it. A RD at cycle t puts its
beat on the bus at t+20, and a WR at t+14 puts its beat there at t+22, one idle
cycle later.

Refresh runs in one of two modes, set by REFRESH_MODE.

All-bank refresh (mode 0)
  One REFab is owed every tREFI on each pseudo-channel. The picker may
  postpone it while accesses are waiting, up to eight owed refreshes, and
  then must issue it. This is the postponement scheme described in the
  survey, section 2.3. A REFab needs every bank idle and blocks every
  activate on its pseudo-channel for tRFCab.

Per-bank refresh (mode 1)
  One REFpb is owed every tREFI / 16 cycles, rounded down (219 cycles), to
  banks 0 to 15 in rotation, with at most eight owed. A REFpb needs only its
  own bank idle and blocks only that bank for tRFCpb, so the other banks keep
  serving reads and writes. The survey, section 3.3, describes why refreshing
  part of the array while the rest serves accesses recovers bandwidth.

After a core reset the picker cannot know what was in flight, and the DRAM
keeps its refresh debt. Every bank timer is loaded with 511 cycles, the
largest tRFCab the register holds, so that PREA cannot meet a refresh started
just before the reset. PREA is followed by nine REFab, each tRFCab after the
last, and only then is the first activate issued. Eight pay the largest debt
that postponement allows. The ninth pays the interval that the DRAM has under
way, because the reset restarts the picker's interval counter but not the
DRAM's. Without it, whenever the DRAM's interval ends before the counter's,
the DRAM owes one more than the picker counts until the counter catches up,
so eight postponed by the picker are nine in the DRAM. The picker takes nine as
owed when the reset ends, so after the start-up the DRAM owes at most what
the picker counts, and the picker keeps its full postponement of eight. The
ninth REFab delays the first activate by one tRFCab. The block is ready for
traffic 516 + tRP + 9 x tRFCab cycles after ``rst_core_n`` rises, 3,364
cycles (3.7 us) at the reference timing. A single REFab after the reset, as
first planned, was shown by the protocol model to let the debt pass eight
when the reset came during a postponed backlog (model/murphi, finding F6).
A reset that falls while eight are owed, with a DRAM interval ending before
the first REFab, leaves the DRAM owing nine until that REFab, at most 529
cycles after ``rst_core_n`` rises. No start-up sequence can avoid it, since
PREA must wait for a refresh that may still run.


Budgets
=======

Read return
-----------

Read data at the PHY pins must reach egress within 11 cycles when its slot is
already due and nothing contends.

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - step
     - clock
     - cycles
   * - capture register
     - rclk
     - 1
   * - elastic-buffer write and Gray pointer
     - rclk
     - 1
   * - pointer synchroniser, two flops plus the unknown phase
     - core
     - 2 to 3
   * - read mux straight into the reorder SRAM write port
     - core
     - 1
   * - release decision on the counted beat, read request register
     - core
     - 2
   * - reorder SRAM read
     - core
     - 1
   * - egress output register
     - core
     - 1
   * - total
     -
     - 9 to 10

The release engine decides from registered state only: a bundle starts once
its first beat has been counted as written, and read requests queue two deep,
so no path runs from a lane's pointer compare into the release decision. This
costs two cycles against a release that starts on a beat being written, and it
keeps the lanes' paths to the reorder buffer within the cycle at placement.
The spare cycle covers one register between the reorder SRAMs and the egress
registers, if placement needs it. Nothing is added between the elastic buffer
and the reorder SRAMs.

Throughput
----------

Each bundle is eight beats and nine commands (one activate and eight column
commands) when written, and the same again when read. One bundle written and
one read every 12 cycles is 16 beats and 18 commands in 12 cycles, so each
pseudo-channel carries on average 8 data beats and 9 commands in 12 cycles.

A change of direction costs data-bus cycles on a pseudo-channel. After a write
at cycle t, whose beat is on the bus at t+8, the next read may be issued at
t + WL + 1 + tWTR = t+16 and its beat arrives at t+36, so 27 data cycles are
lost. After a read, the next write costs one cycle (see tRTW above). Together
a write-read turn costs 28 cycles, and a round of n writes and n reads takes
16n + 28 cycles of one pseudo-channel's data bus.

The write-data bus is shared by the two pseudo-channels, and the read-return
path into the reorder buffer takes one burst at a time. The picker therefore
pairs a write phase on one pseudo-channel with a read phase on the other. With
rounds of five writes and five reads, each pseudo-channel's round takes
80 + 28 = 108 cycles, and in 108 cycles the slice writes ten bundles and reads
ten: 10.8 cycles per bundle. Each pseudo-channel issues 90 commands in those
108 cycles, which leaves room for precharge and refresh. At most ten
activates fall in 108 cycles, far from the tRRD and tFAW limits.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - refresh mode
     - cost
     - cycles per bundle
   * - none
     - 0
     - 10.8
   * - all-bank
     - 315 / 3510 = 9.0% of each pseudo-channel
     - 10.8 / 0.910 = 11.9
   * - per-bank
     - at most 144 / 3510 = 4.1% of a bank, plus one command per 219 cycles
     - at most 11.3

Both modes meet the specification's 12 cycles, all-bank refresh with about 1%
to spare. A bank stays busy for 56 cycles after a write activate
(tRCD + 7 + WL + 1 + tWR + tRP) and 43 after a read activate, so the five
bundles of one phase must lie in five different banks.

Traffic contract
----------------

The rate rests on rules that the shaper and the upstream address allocator
keep. The block does not check them. When they are broken the rate falls, and
bundles that miss their slot leave as LATE error releases.

* A DRAM address is reused only after its bundle has left on egress.
* Consecutive bundles alternate pseudo-channels. A lasting imbalance cannot
  be absorbed, because the all-bank rate has only about 1% to spare, so the
  running difference between the two counts must stay within four bundles.
  Each bundle of difference adds about 22 cycles of work to one
  pseudo-channel (16 beats at 108 / 80 cycles per beat).
* Any five bundles of one pseudo-channel that are consecutive in arrival
  order or in slot order use five different banks.
* A descriptor's slot starts at least the minimum lead time after the
  descriptor arrives, derived below for a balanced stream. Each bundle of
  pseudo-channel imbalance adds 22 cycles to it.

The minimum lead time is set by a bundle that arrives as its pseudo-channel
starts an all-bank refresh.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - cycles
   * - ingress of eight beats and enqueue
     - 10
   * - all-bank refresh started on its pseudo-channel (tRFCab)
     - 315
   * - write phase: four bundles ahead of it and its own eight beats
     - 40
   * - write recovery and precharge before the read activate
       (WL + 1 + tWR + tRP)
     - 36
   * - activate to first read (tRCD)
     - 13
   * - eight reads, read latency, read return (8 + 20 + 8)
     - 36
   * - minimum lead time
     - 450

Late insertion into a slot that the window has already fetched is a
full-rate path, so a shaper may stamp the earliest slot that keeps this lead
time.

Window depth
------------

At one bundle every 12 cycles a 48-cycle slot holds four bundles, so the reset
LOOKAHEAD of 8 slots needs a window of 8 x 4 = 32 descriptors and fetches
384 cycles ahead. That covers an all-bank refresh and the read pipeline
(315 + 49 = 364 cycles) with 20 cycles to spare. A window of 16 fetches only
four full slots (192 cycles) ahead, which no longer covers an all-bank
refresh at full load. A window of 64 allows LOOKAHEAD up to 15.

``WINDOW_DEPTH`` is planned at 32 and accepted from 16 to 64. It moves the
size more than any other parameter, and it is set at first synthesis to come
nearest to 50,000 placed instances.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - value
   * - ``WINDOW_DEPTH``
     - 32
   * - synthesised cells at that depth
     - 121,228 (16: 111,803; 64: 141,280)
   * - placed instances at that depth
     - 134,389 (run one-timing-pass)

Every accepted depth is far above 50,000 placed instances, and 16 would come
nearest. The depth stays at 32 because a window of 16 cannot cover an
all-bank refresh at full load, and even 32 does not yet hold the 12-cycle
rate with refresh (the sustained runs measure 12.35 to 12.73). The size
follows from the flop count of the units themselves (about 20,900 flops: the
two capture strips and elastic buffers alone hold 4,634), not from the window,
and the 50,000 of the first plan is not reached at any depth. The cell counts
are from the runs first-synthesis and one-timing-pass.


Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1
   :widths: 15 35 20 30

   * - clock
     - source
     - period
     - reaches
   * - ``clk_core``
     - chip clock spine, north edge at the northeast corner
     - 1.111 ns
     - all logic except the two capture domains
   * - ``rclk0``
     - PHY, south edge at the centre of lane 0
     - 1.111 ns, phase unknown
     - lane 0 capture strip and elastic-buffer write side
   * - ``rclk1``
     - PHY, south edge at the centre of lane 1
     - 1.111 ns, phase unknown
     - lane 1 capture strip and elastic-buffer write side

The read clocks run at the core frequency with unknown phase and are treated
as asynchronous. Every crossing goes through a ``vtm_sync`` or
``vtm_reset_sync`` instance, and the elastic-buffer storage is read only
behind its synchronised pointer. Crossings are bounded in the constraints by
``set_max_delay -ignore_clock_latency`` to one core period, with
``set_false_path -hold``, and never by clock groups. The one-period bound keeps
the Gray pointer bits within one code step and settles each stored word
before its pointer is seen in the core.

There are two modes, each with its own constraint file. In ``func`` the three
clocks run at 900 MHz and ``scan_en`` is 0. In ``shift`` one clock,
``scan_clk`` at 100 MHz, is created on all three clock ports, and ``scan_en``
is held at 1 by case analysis.

In ``shift`` the read clock crossings become paths within ``scan_clk``, and
their hold is not timed. This rests on two facts of the final netlist, which
``scripts/shift_exceptions.py`` checks (``make shift-exceptions``). Every scan
flop, the synchronisers' first stages included, takes its scan enable from
``scan_en`` through buffers only, so no D pin is selected while the chains
shift. No SI pin is fed from an SRAM output.

Each clock domain has its own reset input, asserted low, synchronised inside
its domain by ``vtm_reset_sync`` and applied synchronously, because the ASAP7
scan flops have no reset pin. A lane reset is also synchronised into the core.
What each reset alone does at the ports, including the first cycle after it
ends, is specified in the interface document, section Resets.


Timing targets
==============

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with extracted
parasitics and 5% OCV derates on cells and nets, early and late. Instances
that have only a typical view (the SRAMs) take a 10% derate.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - target
     - specification
     - plan
   * - setup and hold uncertainty
     - 35 ps, 10 ps
     -
   * - ``clk_core`` insertion and skew
     - 350 ps, 80 ps
     - 300 ps, 60 ps
   * - read-clock insertion and skew across a lane's capture flops
     - 350 ps, 80 ps
     - 150 ps, 40 ps
   * - read return, PHY pins to egress
     - 11 cycles
     - 9 to 10 cycles
   * - sustained rate, each refresh mode
     - 12 cycles per bundle
     - 11.9 (all-bank), 11.3 (per-bank)
   * - SLVT share of cells
     - at most 35%
     - 25%

Port budgets are measured from the clock at the port registers, so the tree
insertion gives no credit.

.. list-table::
   :header-rows: 1
   :widths: 30 15 25 30

   * - ports
     - direction
     - outside the block
     - inside, less 35 ps uncertainty
   * - ``in_desc_*``, ``in_data_*``
     - in
     - 500 ps
     - 576 ps to the input registers
   * - ``in_desc_ready``, ``in_data_ready``
     - out
     - 500 ps
     - 576 ps from the clock
   * - ``eg_*``
     - out
     - 450 ps
     - 626 ps from the clock
   * - ``phy_cmd0_*``, ``phy_cmd1_*``, ``phy_wr_*``
     - out
     - 390 ps
     - 686 ps from the clock
   * - ``phy_rd0_*``, ``phy_rd1_*``
     - in
     - valid 100 ps to 500 ps after rclk at its pin
     - captured on the next rclk edge
   * - ``scan_*``
     - in and out
     - 40% of the period
     - 60% of the period

Synthesis maps to LVT. Timing repair may use SLVT, which is held to at most
35% of cells and aimed at 25%.

Paths through the SRAMs rest on the kit's typical-only fakeram view (218 ps
clock to output, 50 ps setup) with its 10% derate. Their slacks are estimates
(for example the reorder SRAM read into the egress registers, about 240 ps
before wire).


Floorplan
=========

The outline is a rectangle of about 1.5:1 with the long side on the PHY
(south), sized for 53% starting utilisation. With 16,854 um2 of SRAM and an
estimated 8,000 um2 of cells, (16,854 + 8,000) / 0.53 = 46,900 um2, which is
about 265 by 177 um. The first synthesis replaced the cell estimate: with
17,581 um2 of cells the outline is 309.42 by 206.01 um (1.50:1) at 54.0%
starting utilisation (run one-timing-pass). The
SRAMs take 36% of the core, so the cell regions are sparse, and placement
density is set to keep logic near its pins and macros.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - band
     - contents, west to east
   * - south
     - lane 0 capture strip and elastic buffer, pseudo-channel 0 command
       registers, write-data registers, pseudo-channel 1 command registers,
       lane 1 capture strip and elastic buffer. The picker, bank timers and
       window sit just north of the command registers.
   * - middle
     - one row of SRAMs, 84 um high (85.2 um at the calendar): write
       buffer, reorder buffer in the centre between the two lanes, calendar
       as four stacks of two 256x64 SRAMs. The upper SRAM of each stack
       stands 1.2 um above the lower one, on the next 2.16 um step, because
       its ``rd_out[0]`` pin lies one track above its bottom edge and cannot
       be left on M4 against an abutting SRAM.
   * - north
     - ingress and enqueue logic in the west, egress and release logic in
       the east

Every SRAM has its signal pins on one long edge, on M4. The SRAMs are
mirrored in pairs so that the pin edges of a pair face one channel of at least
10 um, and neighbouring pairs stand back to back. The row holds twelve SRAM
columns (four write buffer, four reorder buffer, four calendar stacks) and six
channels, 12 x 16.72 + 6 x 10 = 260.6 um of the 265 um width, so the channels
cannot grow without widening the core. The SRAMs obstruct M1 to M4, and
signals cross the row on M5 to M7. The rest of the height (93 um) is shared by
the south and north bands, the south band taking the larger part.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 28

   * - edge
     - groups, in order
     - pins
     - layer
   * - south
     - lane 0 (``phy_rd0_*``, ``rclk0`` at its centre, ``rst_rd0_n``, 259),
       ``phy_cmd0_*`` (28), ``phy_wr_*`` (258), ``phy_cmd1_*`` (28),
       lane 1 (``phy_rd1_*``, ``rclk1`` at its centre, ``rst_rd1_n``, 259)
     - 832
     - M5
   * - north
     - ``in_desc_*`` (70) and ``in_data_*`` (263) in the west half,
       ``eg_*`` (289) in the east half, ``clk_core`` and ``rst_core_n`` at
       the northeast corner
     - 624
     - M5
   * - west
     - ``scan_en``, ``scan_in`` (24), ``scan_out`` (24)
     - 49
     - M4
   * - east
     - none
     - 0
     -

Capture strips
--------------

Each lane's 257 capture flops (``capture_data``, ``capture_valid``) are held in
a fenced region directly above the lane's pins, so every flop is within a few
microns of its pin. The flops are SDFHx1 cells, 1.35 um wide on 0.27 um rows.
With three tap cells (0.108 um) at the 30 um tap rule, an 80 um row holds
(80 - 0.32) / 1.35 = 59 flops, so four rows hold only 236. The fence is
therefore seven rows (1.89 um) by 80 um, which holds 413 flops, and 257 fill
it to 62%. The lane's hold-delay cells and local clock buffers join no group
and are placed just north of the fence, next to the elastic-buffer storage
(``eb_storage``).


Clock plan
==========

``clk_core`` enters at the northeast corner, up to 265 + 177 = 442 um from the
farthest sink. A placed trunk of three BUFx12f buffers on M6 and M7, with a
rule of three times the minimum width and twice the spacing (an even multiple
of the minimum width is forbidden on M6 and M7), carries it towards the centre
of the core, and the tree
builder works below the trunk tap. Once the tree is built, the trunk is
spread again so that its last buffer stands next to the first buffer of the
register tree, which the tree builder places itself 20 to 40 um from the
centre of the sinks. The wide rule also covers the tap net and the
upper four levels of the trees below it. The SRAM clock pins are taken off the macro tree,
and each SRAM gets a clock buffer of its own beside its pin, fed from the register-tree net
above the nearest leaf, since a 25 fF SRAM pin on a leaf slows that leaf's edges. A leaf
whose farthest load lies more than 20 um from its buffer is split in two, to keep every
register's clock slew under the 60 ps that sign-off allows at TT. The tree builder gives the window's clock
gates a shallow tree of their own from the tap and does not balance it
against the register tree, so a chain of clock buffers is put ahead of that
tree until the median arrival of its registers meets the register tree's
median. Targets are 300 ps insertion and 60 ps skew at
SS, against the specification's 350 and 80 ps.

Each read clock drives a local tree over its capture strip and elastic
buffer, targeted at 150 ps insertion and 40 ps skew across the capture flops.
Data launched on one rclk edge is stable at the pin from 500 ps until the next
word appears 100 ps after the following edge (1,211 ps). It is captured on that
following edge, which reaches the flops at 1,111 + 150 = 1,261 ps, after the
pin window closes. Hold is therefore met with delay cells on the lane data
inputs of at least 150 + 10 - 100 = 60 ps plus the flop hold time, sized at
both corners. Setup then has 1,111 + 150 - 500 - 35 ps, less the delay cells,
wire and setup time, which is about 500 ps to spare.

Insertion delay and skew are measured by project scripts for each clock and
each lane at SS and FF, and fail above the specification's 350 and 80 ps,
because sign-off's clock figures merge every clock and mode.


Power grid
==========

The grid has M1 and M2 followpins on every row, sparse M5, M6 and M7 straps,
and main straps on M8 and M9, with the supply pins on M9. Each pair of
adjacent layers is joined by its own vias: a stack from M5 straight to M8
lands on M6 and M7 pads as wide as the M8 strap, which breaks the maximum M6
width and the V7 enclosure rules. Signals stay on M1 to
M7. The M5 straps also cross every SRAM and connect to its M4 supply stripes.
The supply comes from bumps on a 50 um pitch for each rail, with the VDD and
VSS arrays offset by half a pitch. Each bump feeds the M9 straps under its
16 um pad, and these feed areas are sign-off's power sources. Between 15 and 20
bumps of each rail land on the block, depending on where the chip's array
falls.

Power
-----

Each 256x64 SRAM is taken at 2 mW and each 256x128 at 4 mW, 48 mW in all. These
figures are the SRAMs' whole power, so the internal power is removed from the
run-time copies of their Liberty views that sign-off reads. The cell power
below is an estimate from about 50,000 cells at 900 MHz at the typical corner
(0.70 V).

.. list-table::
   :header-rows: 1
   :widths: 55 25 20

   * - part
     - basis
     - mW (estimate)
   * - clock network, flop clock pins and tree
     - about 20 pF each cycle
     - 9
   * - flop internal power
     - about 15,000 flops at 1 fJ per cycle
     - 14
   * - combinational cells
     - 35,000 cells, 15% activity, 1.5 fJ per toggle
     - 7
   * - leakage, LVT with a quarter SLVT
     -
     - 5
   * - cells
     -
     - 35
   * - SRAMs
     - specification
     - 48

The grid is sized for 100 mW, which leaves margin over the 83 mW estimate.
That is 143 mA in each rail, or 3.0 uA/um2 on average. Cell regions are taken
at 5 uA/um2, twice their average, to cover the capture strips and the picker.
The SRAM row carries 48 mW in 265 by 84 um.

Drop budget
-----------

The limit is 3% of the supply on each rail. The grid aims at 2.5%
(17.5 mV at 0.70 V), shared between the levels as below. Resistances are the
flow's extraction figures: M1 and M2 followpins 70 and 46 ohm/um, M5 0.46 and
M6 0.38 ohm per square, one cut of V2 or V3 17.2 ohm, of V4 or V5 11.8 ohm, of
V6 or V7 8.2 ohm. The flow extracts M8 and M9 at 8.4e-3 and 8.9e-3 kohm/um at
their 40 nm minimum width (0.34 and 0.36 ohm per square). Sign-off takes M9 at
about 0.4 ohm per square, and that figure is used for both.

.. list-table::
   :header-rows: 1
   :widths: 26 34 20 20

   * - level
     - geometry
     - estimate
     - budget
   * - bump pads, M9 and M8
     - 1.6 um straps at 8 um per net, each layer
     - 0.24%
     - 0.5%
   * - V5 to V7, M8 down to M5
     - two cuts per level at every crossing
     - 0.44%
     - 0.8%
   * - M5 and M6 straps
     - M5 0.12 um at 5.4 um per net, M6 0.288 um at 10.8 um per net
     - 0.12%
     - 0.3%
   * - V2 to V4, M5 down to the followpins
     - one cut per level at every crossing
     - 0.10%
     - 0.3%
   * - M1 and M2 followpins
     - 18 nm on every row
     - 0.04%
     - 0.3%
   * - SRAM supply stripes
     - M5 at 5.4 um per net over each SRAM
     - 0.01%
     - 0.1%
   * - distribution and hot spots
     -
     -
     - 0.2%
   * - total
     -
     - 0.9%
     - 2.5%

The budget sets the largest pitch and the smallest width at each level,
working upwards, and the grid script draws finer pitches and wider straps
than those bounds. The estimates are for the drawn grid.

* Followpins. Each rail is shared by two rows and carries
  5 uA/um2 x 0.54 um = 2.7 uA per um. Fed from M5 straps at pitch P on both
  sides, its drop is 2.7 uA/um x 28 ohm/um x P^2 / 8, which meets 0.3% for
  P up to 15 um. The V2 to V4 stack at each crossing carries 2.7 uA/um x P
  through 46 ohm, which meets 0.3% for P up to 17 um. P = 10.8 um (20 row
  pairs) would give 1.1 and 1.3 mV. The grid draws P = 5.4 um, which gives
  0.3 and 0.7 mV.
* M5 to M8, as first drawn with a stack at each M5/M8 crossing (the grid now
  goes through M6 and M7 straps, see below). Each M8/M5 crossing feeds 5 uA/um2 x 10.8 um x P8, where P8 is
  the M8 pitch per net, through a stack of 14.1 ohm (two cuts per level). The
  0.8% budget allows P8 up to 7.4 um at an M5 pitch of 10.8 um. The grid
  draws P8 = 8 um with M5 at 5.4 um, so each stack feeds 5 uA/um2 x 5.4 um
  x 8 um = 0.22 mA and drops 3.0 mV, and two straps of each net lie under
  every 16 um pad. The M5 strap between two M8 feeds drops
  5 uA/um2 x 5.4 um x 3.9 ohm/um x 8^2 / 8 = 0.8 mV.
* M8 and M9. Each bump serves a 50 by 50 um tile at 3.0 uA/um2, 7.6 mA. Taken
  as a sheet fed from a disc of the pad's area (radius 9 um) out to a disc of
  the tile's (28 um), the drop is J R / 2 x (b^2 ln(b/a) - (b^2 - a^2) / 2)
  = 0.84 mV per ohm of effective sheet resistance. The 0.5% budget allows
  4.2 ohm, so straps at 8 um need at least 0.8 um. The grid draws 1.6 um, an
  effective sheet of 0.4 x 8 / 1.6 = 2.0 ohm and a drop of 1.7 mV.
* SRAMs. Each 256x128 draws 5.7 mA through 110 M4 supply stripes. Over the
  SRAMs the M5 straps run at 5.4 um per net, so at least three of each net
  cross every SRAM and no stripe carries current more than 2.7 um.

* M5 to M8 through M6 and M7. Each net has an M6 strap (0.288 um) and an M7
  strap (0.544 um) every 10.8 um, so each M6/M7 crossing feeds a 10.8 by
  10.8 um tile, 0.58 mA. The M6 strap has 1.3 ohm/um (the kit's 11.9 ohm/um
  at the 32 nm minimum width), so fed every 10.8 um its drop is
  5 uA/um2 x 10.8 um x 1.3 ohm/um x 10.8^2 / 8 = 1.0 mV, on top of
  the stacks' share above; the M7 strap carries the tile's current at most
  4 um to the nearest M8 strap.

The M6 straps also tie the M5 straps together around the SRAMs. Every figure in this section is an estimate until sign-off's ir
check runs on the routed block, with the bump feed areas as its sources.


Scan
====

Flops are mapped to DFFHQN and swapped to SDFH after the floorplan. Chains are
stitched by location after global placement, and each chain stays within one
clock domain, so no lockup latch is needed. A chain holds at most about 700
flops.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - domain
     - chains
     - flops (estimate)
   * - ``clk_core``
     - 24
     - 15,917 at first synthesis, 663 a chain
   * - ``rclk0``
     - 4
     - 256 capture data + valid + 8 x 256 elastic buffer + pointer and
       reset synchronisers, 2,317 at first synthesis
   * - ``rclk1``
     - 4
     - as ``rclk0``

The core's chain count was set at first synthesis: 16 chains, as first
planned, would hold 995 flops each. The 32 chains have their own ``scan_in`` and ``scan_out`` ports on the west
edge. No chain ends on a synchroniser's first stage. Clock gates are ICG
cells (``vtm_icg``) whose SE pin is ``scan_en``. In shift mode the three clock
ports all carry ``scan_clk``, so each domain's chains shift with its own tree.

RTL freeze
==========

The RTL is frozen as of commit 4d6c025, and the routed database and the
whole sign-off run are built from it. A later change to rtl/ needs a reason
from a report, a review finding or a failing test, named in its commit. The
only change since is the ninth start-up REFab in vtm_pc_scheduler (a 4-bit
start-up count and a reset value of nine owed), for the core-reset run at a
DRAM interval phase of 2000 cycles; the routed database does not have it. The workload run's sustained rate with all-bank
refresh (12.23 cycles per bundle against 12) is such a failing test.
