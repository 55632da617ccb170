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

The block is one flat level in ASAP7 at 900 MHz (1.111 ns), of about 132,000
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

Each bundle is one activate and eight column commands when written, and the
same again when read. One bundle written and one read every 12 cycles gives
each pseudo-channel one written and one read bundle in every 24 cycles, which
is 16 column commands and 2 activates on its command bus.

A change of direction leaves command cycles without a column command. After a
write at cycle t the next read may be issued at t + WL + 1 + tWTR = t+16, so
15 cycles pass without one. After a read at t the next write may be issued at
t + tRTW = t+14, so 13 pass. A round of n writes and n reads on one
pseudo-channel therefore costs 16n column cycles and 28 turnaround cycles.
Each activate also needs a command cycle unless it falls in a turnaround gap.
A gap holds four activates of the next phase (tRRD 4 puts the fourth 12 cycles
after the first, tFAW 15 keeps a fifth out, and the first, issued in the gap's
first cycle, meets tRCD 13 at the first column command). The other n - 4
activates of each phase take a cycle each.

.. list-table::
   :header-rows: 1
   :widths: 20 25 20 20 15

   * - bundles per phase (n)
     - command cycles per round, 16n + 28 + 2 max(0, n - 4)
     - demand, 24n
     - busy without refresh
     - with all-bank refresh
   * - 4
     - 92
     - 96
     - 95.8%
     - 105.8%
   * - 5
     - 110
     - 120
     - 91.7%
     - 101.7%
   * - 6
     - 128
     - 144
     - 88.9%
     - 98.9%
   * - 8
     - 164
     - 192
     - 85.4%
     - 95.4%
   * - 10
     - 200
     - 240
     - 83.3%
     - 93.3%

An all-bank refresh costs more than tRFCab. A read bundle precharges at
tRAS after its activate and its bank is idle tRC = 43 cycles after it, 23
cycles after its last read. REFab waits for that, and the first column
command after the refresh waits tRCD. From the last read to the next column
command is therefore 23 + 315 + 13 = 351 cycles, 10.0% of tREFI (3510), and
no turnaround gap hides it. Rounds of five need 101.7% of the command bus
with all-bank refresh, so the rate cannot hold with them (about 12.2 cycles a
bundle). Rounds of six leave 1.1% and rounds of eight 4.6%.

The table assumes that every bank of a phase is idle when its activate is due.
A write bank is busy for 56 cycles after its activate (tRCD + 7 + WL + 1 + tWR
+ tRP) and a read bank for 43 (tRC). Bundles of a phase start about 8 cycles
apart, so a bank can serve a second write of the same phase only seven bundles
later, and a second read six bundles later. A write phase of eight therefore
needs seven different banks. With five, in the pattern A, B, C, D, E, A, B, C,
the second A waits until 56 cycles after the first activate, and the phase
ends 93 cycles after its first activate instead of 81. The round then takes
176 cycles instead of 164 (91.7% busy without refresh, 101.7% with all-bank
refresh, about 12.2 cycles a bundle).

That estimate counts only the stall inside a write phase. With five banks in
rotation every bank also takes part in both phases, one write and one read in
each 120 cycles at the rated load (five bundles of 24 cycles), and these hold
the bank for at least 56 + 43 = 99 cycles. The frozen picker leaves each bank
idle for longer than the remaining 21. In the testbench's workload run with
five banks in rotation (``+banks=worst``), well before the first all-bank
refresh after start-up (cycle 29,709), a round of eight writes and eight
reads on one pseudo-channel takes about 204 cycles against 192 of demand. On pseudo-channel 0 between cycles
3,900 and 5,200 a bank freed by a read waits on average 17.5 cycles for its
next write activate and 11.9 for its next read, a bank freed by a write waits
7.7 and 3.5, and an activate is issued about 5 cycles earlier than tRCD needs,
which keeps its bank open that much longer. A write and a read therefore take
about 130 cycles of each bank.

The reads slip towards their slots until they come within one slot, near
cycle 5,250. From then on every write round is ended by the writing channel's
read of the current or next slot, rounds shrink to five or six activates, and
writes fall 500 to 580 cycles behind their arrival, so each read becomes free
only near the end of its slot. The write queue is served in arrival order
even for bundles that have already left as LATE, and the picker does not
recover. Of 3,604 bundles, 2,092 leave LATE (28.96 cycles a bundle), 1,248
of them never activated for their read and 543 written only after their LATE
release. Every seed gives the same run, because the seed changes only the bank
numbers, rows, start slot and lane phases.

A copy of the testbench with longer slots (four bundles a slot, the same
banks) shows late bundles at every load tried with the frozen picker:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - cycles a bundle
     - late bundles
     - first late release
   * - 12.0
     - 2,092 of 3,604
     - cycle 5,426
   * - 12.5
     - 1,283 of 3,456
     - cycle 12,320
   * - 13.0
     - 722 of 3,328
     - cycle 30,021
   * - 14.0
     - 334 of 3,088
     - cycle 6,884

At 14.0 the reads of one bank lag those of the others (bank 1 read 569 to 669
cycles after arrival, bank 5 410 to 450), because the read of the oldest slot
is passed over while its bank is busy and the bank is then taken by the next
write. Three picker changes were tried on seed 16, and none was adopted:
without the near-read turn rule 1,411 bundles are late (19.84 cycles a
bundle), with rounds of five activates 2,311 (33.99), and with the write store
leaving alone the bank of its channel's oldest ready read, found by a second
search of the window, 2,266, and 985 and 403 at 13.0 and 14.0. The five-bank
rotation is therefore a limit of the picker's policy, since every bank
alternates between the phases, and not a single fault.

A read that is fetched as an all-bank refresh begins (with the precharge)
waits 23 + 315 + 13 cycles for its first read command, then RL (20) and the
read-return pipeline (9) to its first beat at egress, 380 cycles in all. A
second read of the same slot follows 8 cycles later (388). A window of 32
entries fetches 8 slots, 384 cycles, ahead, so at full load such reads are
late. Margins in this section count a bundle as on time when its first beat
can be at egress by the start of its slot, which is stricter than the release
rule.

Minimum batch and refresh point
-------------------------------

The picker was modelled with the following policy to meet these bounds. It
is not adopted, because the rate model does not hold 12 cycles with it (see
the rate-model record below), and the picker of the frozen RTL stays as
described under Window and picker.

* The two pseudo-channels take opposite directions and turn together. They
  turn when each has no more work in its own direction (or has a bundle of
  the other direction that would miss its slot), and one of them has at
  least n_min bundles waiting in the other direction. A read is counted as
  missing its slot when its slot starts within 120 cycles, and a waiting write
  when its slot starts within 260 cycles.
* Activates of the next phase are issued in command cycles that carry no
  column command, which places them in the turnaround gap.
* A write phase takes, from the whole write queue of its pseudo-channel, the
  bundle of the earliest slot whose bank is idle.
* An all-bank refresh starts only when every fetched read of its
  pseudo-channel has been activated (a read held behind its own pending write
  counts as not activated), no waiting write's slot starts within 480 cycles,
  no write of the pseudo-channel is open, and the current slot is at most 16
  cycles old. One refresh is paid at each such point, and postponement, up to
  eight owed, covers intervals without one.
* After the refresh, the pseudo-channel takes its work in slot order across
  reads and writes, a write ranked 70 cycles ahead of its slot, and keeps a
  direction while its next bundle is due within 96 cycles of the other
  direction's, until every read fetched before the refresh ended is activated.

In the RTL each of these decisions would be taken from registered flags, so
that the batch rule adds no logic between the live bank timers and the
command choice. The flags "the other direction has n_min waiting" (a write
count per pseudo-channel, and a count of eligible window entries), "a read or
write would miss its slot" (slot distance of the window's oldest candidate and
of the write queue head against a constant), and "refresh point" (no untaken
window entry of the channel, write queue head at least ten slots ahead, slot
age below 16 cycles) can each be registered one cycle ahead from counters and
slot distances. The smallest change to the current picker is in the turn
condition of ``vtm_picker``, which is already built from registered flags:
``turn`` would require, besides ``&role_done``, that some channel's
``next_role_work`` be replaced by its registered batch flag or its near-slot
flag, and ``round_full`` (ROUND_MAX) would be dropped. In
``vtm_pc_scheduler`` the write count and the registered batch and near-slot
flags are added beside ``has_write`` and ``has_read``, and ``refresh_due``
replaces its early branch (from six owed, when the channel is clear) with the
refresh point above. The write store and the reads-first rule after a refresh
would stay, because the model gains nothing from choosing writes across the
whole buffer or from slot order after the refresh (below).

Rate-model record
-----------------

The rate model (model/rate.py, ``--batch``) runs both pickers at the
reference timing over 8 refresh intervals (the tool's default), with descriptors 12 slots (576
cycles) ahead of their arrival as in the testbench's workload run, the gaps
between offers varied by up to 4 cycles, and banks in shuffled blocks of 16
(a different order for each seed) or in the worst pattern that the bank rule
allows (five banks in a fixed cycle). The walk offers 13.0, 12.5, 12.25, 12.0
and 11.76 cycles a bundle. "Shortest" is the shortest of these with no late
bundle at it and at every longer one, and the other figures are from the run at
12.0. The first-read margin is the smallest margin of the first read after
each all-bank refresh. With n_min = 8 and a window of 32 entries, seeds 1 to
20 each:

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 12 12 12 14

   * - run
     - shortest
     - late at 12.0, of about 2,020
     - write buffer peak
     - reorder peak
     - owed peak
     - first-read margin
   * - all-bank, shuffled banks
     - none at 13.0
     - 283 to 508
     - 43 to 57
     - 31 to 34
     - 1 to 3
     - -68 to +14
   * - per-bank, shuffled banks
     - 13.0 on 4 seeds, 12.5 on 1, none on 15
     - 0 to 11 (0 on 5 seeds)
     - 29 to 32
     - 32 to 33
     - 3 to 5
     -
   * - all-bank, worst pattern
     - none at 13.0
     - 255 to 684
     - 42 to 57
     - 25 to 32
     - 5 to 7
     - -1 to +24
   * - per-bank, worst pattern
     - none at 13.0
     - 404 to 1,107
     - 33 to 42
     - 19 to 27
     - 6 to 9
     -

No run broke a DRAM command rule. The policy therefore misses the decision
rule (no late bundle at 12 cycles on all 40 seeds, and none at 11.76), and it
is not adopted. What the runs show:

* Without refresh the batch picker holds 12.0 with no late bundle (seed 1,
  smallest margin 115 cycles), so the rounds themselves fit, as the table
  above predicts for n = 8.
* With all-bank refresh the late bundles cluster from about 200 cycles before
  a refresh to about 1,000 after it. A refresh leaves about 351 x 0.854 = 300
  cycles of work behind, which the 14.6% of spare command time clears only in
  about 2,000 cycles. During that time every bundle waits up to 300 cycles
  longer than one round, which a read fetched 384 cycles ahead of its slot
  cannot absorb. The 190-cycle wait of the architecture's estimate holds only
  away from a refresh.
* A write still waiting at the refresh point needs its slot at least about
  10 + 45 + 413 cycles after its arrival, plus the work taken ahead of it
  after the refresh. With writes batched by eight, the only points where every
  waiting write is that young come right after a write phase and a read phase,
  so the lead time would have to be about 610 cycles. Moving the write limit
  at the refresh point from 480 to 560 cycles made such points so rare that
  eight refreshes were owed (seed 1).
* Slot order after a refresh gave more late bundles than taking up the rounds
  at once (seed 1 at 12.0: 463 against 143), and choosing writes across the
  whole write queue gave the same result as the store of four in arrival
  order, since with the worst pattern the queue holds only those five banks.
* n_min was tried at 6 and 10 beside the 8 that the bound suggests (rounds
  of six leave 1.1% with all-bank refresh, rounds of eight 4.6%). With 6 the
  all-bank runs of seeds 1 to 5 left 197 to 439 bundles late at 12.0. With 10
  they left none, but the refresh point was then met so seldom that seven
  refreshes were owed, so the runs had postponed the refresh cost past their
  end and show no steady state.
* A window of 56 entries (LOOKAHEAD 14, the reorder buffer's limit) cut the
  all-bank late count at 12.0 to 41 to 102 on seeds 1 to 5 (first-read margin
  8 to 17 cycles, reorder peak 44 to 45, window peak 50 to 54), but did not
  remove it. In per-bank mode it held 12.0 on 19 of 20 seeds and 11.76 on 15
  of them (reorder peak 43 to 46, window peak 39 to 45); seed 12 left one
  bundle late at 12.0.
* The worst pattern misses even without refresh (seed 1 at 12.0: 17 late),
  while six banks in a fixed cycle hold 12.0 without refresh on seeds 1 to 3.

Lead time and window depth
~~~~~~~~~~~~~~~~~~~~~~~~~~

The late bundles of the runs above are not set by the command bus. At 13.0
cycles (92% load) seed 1 still leaves 328 bundles late with all-bank refresh,
against 467 at 12.0, and between refreshes each pseudo-channel has a command
in 81% of its cycles at 12.0 and 76% at 13.0. The bundles were traced (seed 1,
window 32, slots 576 cycles ahead), with times counted from arrival:

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 10 10 10 14 12 14

   * - offered
     - lead
     - write activate
     - last write
     - fetched
     - read activate
     - REFab of its pseudo-channel
     - miss
     - cause
   * - 12.0
     - 620
     - 472
     - 517
     - 236
     - 577
     - 145
     - 14
     - write waits through the refresh
   * - 12.0
     - 578
     - 375
     - 412
     - 194
     - 549
     - 521 before arrival
     - 92
     - post-refresh backlog
   * - 13.0
     - 619
     - 472
     - 523
     - 235
     - 560
     - 145
     - 39
     - write waits through the refresh
   * - 13.0
     - 589
     - 406
     - 440
     - 205
     - 555
     - 509 before arrival
     - 18
     - post-refresh backlog

In almost every late bundle the read was fetched well before its write was
issued, so the window lookahead did not hold it back. At 12.0, 432 of the 467
wait for a read phase after a write that came late, 33 have a write too late
for any read to follow in time, and 2 were fetched after their write. 431 of
the 467 arrive in the 600 cycles before a REFab of their pseudo-channel or the
1,000 after it (at 13.0, 326 of 328). The write of a late bundle is activated
a median of 437 cycles after arrival (all bundles: median 195, largest 611),
and its read is activated a median of 372 cycles after it was fetched, beyond
the 342 that a 384-cycle lookahead leaves. What binds is the time that the
refresh and its backlog add to a bundle's write and read, against the lead
time and the lookahead together.

Both pickers were then run with the lead time and the window as parameters
(``rate.py --batch`` or ``--five``, with ``--intervals 12``, ``--lead`` and
``--window``), LOOKAHEAD being a quarter of the window. These runs cover 12
refresh intervals, so seed 1 at lead 576 and window 32 shows 467 late of 3,189
here against 305 of 2,022 in the table above. The table gives, for seeds 1 to 5,
the late bundles at 12.0 of about 3,100, the peaks of the write buffer and
reorder buffer (64 entries each) and the first-read margin with all-bank
refresh, and the seeds that hold 11.76 with per-bank refresh:

.. list-table::
   :header-rows: 1
   :widths: 8 8 16 10 10 12 22 10

   * - lead
     - window
     - minimum batch, all-bank
     - write peak
     - first-read margin
     - reorder peak
     - minimum batch, per-bank, seeds holding 11.76
     - write peak
   * - 576
     - 32
     - 467 to 719
     - 45 to 52
     - -66 to 14
     - 33 to 34
     - none, up to 11 late at 12.0
     - 30 to 31
   * - 576
     - 48
     - 14 to 213
     - 40 to 48
     - -1 to 17
     - 44 to 46
     - 3
     - 30 to 31
   * - 576
     - 56
     - 44 to 168
     - 42 to 46
     - 7 to 17
     - 44 to 46
     - 4
     - 30 to 31
   * - 672
     - 32
     - 183 to 292
     - 52 to 56
     - -13 to 16
     - 33 to 34
     - none, up to 9 late at 12.0
     - 30 to 31
   * - 672
     - 48
     - 49 to 146
     - 49 to 55
     - 11 to 18
     - 47 to 48
     - 5
     - 30 to 31
   * - 672
     - 56
     - 23 to 57
     - 41 to 48
     - 46 to 88
     - 52 to 54
     - 5
     - 30 to 31
   * - 768
     - 32
     - 63 to 85
     - 56 to 62
     - 6 to 21
     - 33 to 35
     - none, up to 8 late at 12.0
     - 30 to 31
   * - 768
     - 48
     - 34 to 62
     - 51 to 54
     - 16 to 33
     - 49 to 50
     - 4
     - 30 to 31
   * - 768
     - 56
     - 22 to 75
     - 47 to 50
     - 75 to 92
     - 55 to 56
     - 5
     - 30 to 31
   * - 864
     - 32
     - 8 to 39
     - 51 to 59
     - 9 to 18
     - 33 to 34
     - none, up to 11 late at 12.0
     - 30 to 31
   * - 864
     - 48
     - 29 to 58
     - 53 to 59
     - -6 to 31
     - 49 to 50
     - 5
     - 30 to 31
   * - 864
     - 56
     - 21 to 53
     - 51 to 53
     - 72 to 125
     - 57 to 59
     - 5
     - 30 to 31

No all-bank run at any lead or window reached even 13.0 without a late
bundle, and no run broke a DRAM command rule. The rounds-of-five picker
failed in every combination in both modes: the write buffer filled (64) and
ingress waited, with 7,494 to 13,620 late bundles and ingress wait cycles at 12.0
with all-bank refresh. On its own (seed 1, slots 768 cycles ahead, window 56) it
leaves bundles late at 14.0 with all-bank refresh and at 13.0 with per-bank
refresh. The model's rounds of five are not the frozen RTL's picker, whose
write store and urgency rules it leaves out: with per-bank refresh the RTL
passes the testbench's sustained per-bank run at 12.00 cycles on its seed,
where the model's rounds of five are late at 13.0, but it does not hold the
rate under every workload that keeps the traffic contract (12.00 to 12.08
cycles a bundle, with late bundles, see the valley_tm integration notes,
Rate and read return). These figures therefore judge the modelled
policy, not the RTL.

The write buffer holds every bundle from arrival to its write in every
combination (largest peak 62 of 64, at lead 768 with window 32). A longer
lead keeps more bundles waiting only with all-bank refresh and slot order
after the refresh: that order ranks a write by its slot, so a longer lead
defers it. With per-bank refresh the peak stays at 30 to 31 at every lead.

Two further changes were tried with all-bank refresh, each on seeds 1 to 3 at
leads 768 and 864 and windows 48 and 56. Ranking a write 200 or 300 cycles
ahead of its slot after a refresh, instead of 70, gave 17 to 164 late. Taking
up the rounds at once after a refresh, and starting a refresh only when every
fetched read is activated (the read limit raised from 400 to 600 cycles, so
that it covers the whole lookahead, ``--no-slot-order --refresh-reads 600``),
gave the fewest. Over seeds 1 to 20 at
lead 768 and window 48 it leaves 2 to 12 bundles late at 12.0 and 7 to 22 at
11.76 (write peak 37 to 42, reorder peak 49 to 50, first-read margin 0 to 24).
At lead 720 it left 9 to 16 late (window 48), at 816 with window 52 it left 1
to 5, and at 864 with window 48 it left 13 to 16 (seeds 1 to 3). The late
bundles of the lead-768 runs (seeds 1 to 5, 30 in all) are of two kinds: 17
were written after waiting through a refresh and its backlog (write activate
433 and 466 cycles after arrival in two of them, read about 300 later), and 10 were fetched
just before a REFab and read after the write phase that follows it (read
activate 526 to 554 cycles after the REFab, 6 to 34 cycles late). The other
3 lie away from a refresh.

Over seeds 1 to 20, the promising combinations gave:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - run
     - late at 12.0
     - late at 11.76
     - peaks
   * - all-bank, lead 672, window 56
     - 23 to 72
     - 35 to 473
     - write 41 to 49, reorder 52 to 54
   * - all-bank, lead 864, window 56
     - 21 to 70
     - 18 to 65
     - write 49 to 55, reorder 57 to 59
   * - all-bank, lead 768, window 48, rounds at once after a refresh
     - 2 to 12
     - 7 to 22
     - write 37 to 42, reorder 49 to 50
   * - per-bank, lead 672, window 48
     - 0
     - 0
     - write 29 to 32, reorder 47 to 49, owed 3 to 6
   * - per-bank, lead 672, window 56
     - 0
     - 0 on 19 seeds, 1 on seed 7
     - write 29 to 32, reorder 51 to 54
   * - per-bank, lead 672, window 48, seven banks in a fixed cycle
     - 0 on 18 seeds, 2 and 1 on seeds 1 and 15
     - 0 on 15 seeds, 1 on 5
     - write 29 to 32, reorder 46 to 49

Per-bank refresh at lead 672 with a window of 48 holds 12.0 and 11.76 on all
20 seeds with shuffled banks, but not with the worst pattern that the bank
rule of seven allows. No combination holds all-bank refresh. By the decision
rule (no late bundle at 12.0 or 11.76 on 20 seeds in each refresh mode, at the
contract's minimum lead) no combination of picker, lead time and window depth
is adopted, and the traffic contract's lead time stays unconfirmed.

Traffic contract
----------------

The rate rests on rules that the shaper and the upstream address allocator
keep. The block does not check them. When they are broken the rate falls, and
bundles that miss their slot leave as LATE error releases.

* A DRAM address is reused only after its bundle has left on egress.
* Consecutive bundles alternate pseudo-channels, and the running difference
  between the two counts stays within four bundles. Each bundle of difference
  adds about 22 cycles of work to one pseudo-channel.
* Any five bundles of one pseudo-channel that are consecutive in arrival
  order or in slot order use five different banks. The picker of the frozen
  RTL and the testbench are built to this rule. A write phase of eight can
  reuse a bank only seven bundles later (see Throughput), so a picker with a
  minimum batch of eight would need seven. The rate model shows five banks in
  a fixed cycle failing its minimum-batch picker even without refresh, and
  six holding 12.0 without refresh.
* A descriptor's slot starts at least the minimum lead time after the
  descriptor arrives. The frozen RTL and the testbench use 450 cycles (the
  testbench stamps slots 576 cycles ahead), which does not hold the rate in
  either refresh mode. The sum below is derived for a balanced stream and a
  picker with a minimum batch. Each bundle of pseudo-channel imbalance adds
  22 cycles to it.

The minimum lead time is the sum of the time a bundle can wait for its write
and the lookahead that its read needs. The lookahead is set by a read that is
fetched just as its pseudo-channel decides on an all-bank refresh. The
refresh starts after the last reads and the precharge, and after it the
pseudo-channel first takes the write phase that built up during the refresh.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - lookahead for an all-bank refresh
     - cycles
   * - refresh decision to REFab: last reads and precharge
     - 45
   * - tRFCab
     - 315
   * - one round taken first after the refresh (n = 8 at 12 cycles a bundle)
     - 192
   * - activate to first read (tRCD)
     - 13
   * - read latency and read-return pipeline to the first beat at egress
     - 29
   * - lookahead needed
     - 594, so 13 slots (624 cycles)

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - minimum lead time
     - cycles
   * - ingress of eight beats and enqueue, the descriptor taken with its first beat
     - 11
   * - wait for the pseudo-channel's next write phase (one round)
     - 192
   * - place in a write phase of eight: tRCD and eight bursts
     - 77
   * - lookahead for an all-bank refresh
     - 594
   * - minimum lead time
     - about 874

The rate model measures the terms that this sum rests on. The first reads
after a refresh were activated 526 to 554 cycles after the REFab, which is 211
to 239 cycles after tRFCab rather than the 192 of one round, and with a
lookahead of 12 slots they missed their slots by 6 to 34 cycles. The sum is
not confirmed. With all-bank refresh no lead from 576 to 864 cycles, with a
window of 32, 48 or 56, holds 12 cycles without a late bundle (see the
rate-model record), so the contract's lead time cannot yet be fixed from the
model, and about 874 cycles is the arithmetic figure. The earlier estimate of
about 610 cycles left out the wait for the write phase and the round taken
after the refresh, and the figure of 450 before it assumed that a bundle waits
only for the refresh and its own write and read. With per-bank refresh the
model holds 12 cycles at 672 cycles with a window of 48. The testbench's
workload run stamps slots 12 slots (576 cycles) ahead, below both.

Late insertion into a slot that the window has already fetched is a
full-rate path, so a shaper may stamp the earliest slot that keeps this lead
time.

Window depth
------------

At one bundle every 12 cycles a 48-cycle slot holds four bundles, so the reset
LOOKAHEAD of 8 slots needs a window of 8 x 4 = 32 descriptors and fetches
384 cycles ahead. A read fetched as an all-bank refresh is decided needs about
594 cycles to its first beat at egress, because the round after the refresh
goes first (see Traffic contract). That is 13 slots, a window of 52 entries,
and the rate model's first reads after a refresh were late with 12 slots. The
window holds at most what it fetches ahead, so a lookahead longer than the
lead time adds nothing.
The reorder buffer must hold every fetched read and the bundle still leaving,
so its 64 entries allow at most 14 slots (56 entries) of lookahead. A window of 16 fetches only
four full slots (192 cycles) ahead, which no longer covers an all-bank
refresh at full load. A window of 64 allows LOOKAHEAD up to 15.

``WINDOW_DEPTH`` is planned at 32 and accepted from 16 to 64. It moves the
size more than any other parameter, but the depth is chosen for the rate, not
the size.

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

The first plan estimated about 50,000 placed instances, and no accepted depth
comes near it: the size follows from the flop count of the units themselves
(about 20,900 flops, of which the two capture strips and elastic buffers hold
4,634) with their scan, clock-tree and hold cells, not from the window. The
planned size is therefore the measured one, about 122,000 synthesised cells
and 132,000 placed instances at a depth of 32, and the project's size check
holds the placed count within 25% of 132,000. The depth stays at 32 because a
window of 16 cannot cover an all-bank refresh at full load. The cell counts
are from the runs first-synthesis and one-timing-pass, the placed count from
runs fifth-route and sixth-route (132,450).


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
     - 11.4 (all-bank, rounds of eight, command-bus bound); not met in the
       rate model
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
     - ``scan_en``, ``scan_in`` (33), ``scan_out`` (33)
     - 67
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
each lane at SS and FF, over every sink of ``clk_core`` (the SRAM clock pins
included) and over each lane's capture flops, and fail above the
specification's 350 and 80 ps, because sign-off's clock figures merge every
clock and mode.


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
flops. Once the clock tree is built, each domain's flops are put in a new
order that shifts through every flop of one clock leaf net before it moves to
the next leaf, and the order is cut into the same chains at the same lengths
(flow/restitch.tcl). A scan path's hold slack is the flop's clock-to-output
delay less the skew between the two flops, so a hop within a leaf needs no
hold cell, and one across leaves often does: stitched by location, the chains
crossed between leaves on 12,342 of 21,357 hops on release 1.0's tree, and
1,459 in the new order.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - domain
     - chains
     - flops (estimate)
   * - ``clk_core``
     - 25
     - 15,917 at first synthesis, 16,907 after the RTL repairs, 676 or 677 a chain
   * - ``rclk0``
     - 4
     - 256 capture data + valid + 8 x 256 elastic buffer + pointer and
       reset synchronisers, 2,317 at first synthesis
   * - ``rclk1``
     - 4
     - as ``rclk0``

The core's chain count was set at first synthesis: 16 chains, as first
planned, would hold 995 flops each. The 24 chains set then held 704 or 705
flops once the RTL repairs had added scan flops, so the core has 25. The 33
chains have their own ``scan_in`` and ``scan_out`` ports on the west
edge. No chain ends on a synchroniser's first stage. Clock gates are ICG
cells (``vtm_icg``) whose SE pin is ``scan_en``. In shift mode the three clock
ports all carry ``scan_clk``, so each domain's chains shift with its own tree.

RTL freeze
==========

The RTL was frozen at commit 4d6c025, and the whole sign-off run of run
fifth-route and the routed database of run sixth-route are built from it. A
later change to rtl/ needs a reason from a report, a review finding or a
failing test, named in its commit. Two changes to vtm_pc_scheduler's refresh
count have been made since, each for runs in which the bench's DRAM model
found nine refreshes owed: the ninth start-up REFab after a core reset (a
4-bit start-up count and a reset value of nine owed, commit e892bd1, for the
core-reset run at a DRAM interval phase of 2000 cycles), and a shorter T_REFI
taken at once (commit 1c33eda, for o1 and config on other seeds). Four
faults shown at the ports were mended after the layout of run leaf-chains,
each with a directed run in the extra bench: a timing write that stretched
every activate wait (commit 851e87a, test=timing_rise), beats taken before
their descriptor (commit c2984cb, test=early_beats), a lane that came up
without a write-side reset (commit ee483a3, test=idle_rclk) and a lane event
sent while the lane reset acted (commit 8a4116d, test=lane_reset_rise).
Ingress framing was changed after run repairs-laid-out, because beats of a
bundle could still be taken before its descriptor on the beat credit of a
descriptor whose beats never came (test=beatless_descriptor). The
workload run's sustained rate with all-bank refresh is a failing test that
would allow a change of the picker's policy, and none has been found that
the rate model supports.
