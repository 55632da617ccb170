=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. Each finding was shown
with a failing case worked through the plan. The findings fall into three
groups: ordinary operation (O), limits, errors and mode changes (L), and the
budgets (B). The plan was then reviewed a second time after the interface was
fixed (S). Every fix below is in the specification or the interface document.

Testbench runs are named by their plusarg. The flow checks are the floorplan
check script, the per-lane capture table, the clock insertion and skew
scripts, sign-off's ir and power checks, and the size report.


First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - O1
     - Bundle A was written long ago from write-buffer entry 17, which now
       holds bundle B on the other pseudo-channel, waiting for an all-bank
       refresh there. A waits about 335 cycles on B's pending bit and leaves
       after its slot although its own pseudo-channel is idle.
     - high
     - Each entry keeps the slot and bucket of the bundle it holds. A read is
       held only while the entry is pending for that same bundle.
     - ``+test=o1``, ``+test=model``
   * - O2
     - A read-to-write spacing of 5 cycles puts a WR beat (issued at 12,
       WL 8) on the data bus at 20, where the beat of a RD issued at 0 already
       is.
     - medium
     - tRTW = RL + 2 - WL = 14, and tWTR counts from the end of write data.
       The picker runs rounds of writes and reads on each pseudo-channel,
       whose length the command-bus bound sets (specification, Throughput):
       rounds of five need 101.7% of the command bus with all-bank refresh.
     - the bench's DRAM model in every run, ``+test=workload``,
       ``+test=sustained_perbank``
   * - O3
     - The kit's fakeram models OR a write into the old word, leave X in
       four-state simulation after the first write, and drive X after a cycle
       without a read.
     - medium
     - The wrappers are simulated with the project's overwrite models, given
       to sign-off as the macros' models. Read data is used only in the cycle
       after its read.
     - ``+test=workload`` (every buffer word reused), the four-state reset
       simulation
   * - O4
     - An allocator that fills one pseudo-channel first sends about 1,000
       bundles in a row there, which then needs 18 commands in 12 cycles. A
       shaper that stamps the earliest slot makes late insertion the normal
       path.
     - medium
     - The traffic contract is stated (address reuse after egress,
       alternation with bounded imbalance, bank spread, a derived minimum
       lead time), and late insertion runs at full rate.
     - ``+test=workload``, ``+test=sustained_perbank``, ``+test=slots``
   * - L1
     - A core reset during a postponed-refresh backlog restarts the owed
       count, so up to 17 intervals pass without refresh. An activate can
       follow a REFab by less than tRFC, and a cut write burst leaves its
       bank open.
     - high
     - The core reset leaves the DRAM alone. Every bank timer is loaded with
       511 cycles, and each pseudo-channel gets PREA and then nine REFab
       before any activate. Eight pay the largest debt postponement allows,
       and the ninth the DRAM's interval under way, which the reset does not
       restart. The single REFab first planned was shown short by the
       protocol model (specification, protocol rule F6), and eight were shown
       short by the bench at a DRAM interval phase of 2000 cycles. Beats with
       no read outstanding are dropped.
     - ``+test=core_reset``
   * - L2
     - A four-cycle lane reset during a burst makes the core forget the read,
       and the old beats arrive as the next read's data without an error
       flag. The read side sees 13 entries in an 8-entry buffer.
     - medium
     - The lane reset also resets the read side through the core, the lane
       stays down until READ_LATENCY + 12 cycles after the write side leaves
       reset, beats arriving meanwhile are dropped, and reads in flight leave
       as error releases.
     - ``+test=lane0_reset``, ``+test=lane1_reset``
   * - L3
     - A read clock stops after beat 3. Its lane reset never acts, reads
       continue on that pseudo-channel, and the 64 reorder entries fill in
       about 1,500 cycles, so the other lane stops too. A lane clock that
       starts after the core reset leaves its pointer unknown.
     - medium
     - Each lane reset is also synchronised into the core. A watchdog marks
       the lane down when a read's last beat is more than READ_LATENCY + 16
       cycles late. A lane comes up only after the core sees its write side
       leave reset. The read clocks must run for eight cycles during reset,
       and the outcome otherwise is specified.
     - ``+test=clock_stop``, the four-state reset simulation
   * - L4
     - Halving a 48-cycle slot length at the next boundary makes 256
       descriptors already stamped up to 64 slots ahead due every 6 cycles,
       and the last leave about 64 slots late.
     - medium
     - A SLOT_LENGTH write names the first slot it applies to and is answered
       when it takes effect.
     - ``+test=config``
   * - L5
     - A core reset after three beats of a bundle shifts every later bundle
       by three beats against its descriptor, and the slot count restarts at
       zero while the shaper is at slot 300.
     - high
     - ``in_data_last`` and ``eg_last`` frame bundles. A tag on each
       descriptor and its beats lets ingress realign after reset. The slot
       number must be loaded again, and egress reports the end of reset.
     - ``+test=core_reset``
   * - B1
     - With taps at the 30 um rule an 80 um row holds 59 SDFHx1 flops, so a
       four-row fence holds 236 of a lane's 257.
     - medium
     - The fence is seven rows (1.89 um) by 80 um, about 62% full, with the
       hold-delay cells and local clock buffers just north of it.
     - the floorplan check script, the per-lane capture table
   * - B2
     - One VDD bump per 5,000 um2 at about 2 W/mm2 gives about 3.5% drop with
       pad-sized feeds and 6.4% with point feeds.
     - medium
     - Bumps on a 50 um pitch for each rail, offset by half a pitch, each
       feeding the M9 straps under its 16 um pad. A drop budget by layer sizes
       the straps for 2.5%.
     - sign-off's ir check from the first routed run
   * - B3
     - The fakeram Liberty charges about 2.4 mW per SRAM at 900 MHz, and the
       specified SRAM power is added on top, about 87 mW instead of 48 mW.
     - medium
     - The run-time copies of the fakeram Liberty views that sign-off reads
       have their internal power removed.
     - sign-off's power check (macro power 48 mW)
   * - B4
     - A lane tree of 450 ps, or a core tree of 400 ps with 100 ps of skew,
       passes sign-off's slack and port-skew checks.
     - medium
     - No change to the locked limits, because sign-off's clock figures merge
       every clock and mode. Project scripts measure insertion and skew for
       ``clk_core`` and each lane at SS and FF, and fail above 350 and 80 ps.
     - the clock insertion and skew scripts, the per-lane capture table
   * - B5
     - The size check allows 1.5 times the cell ceiling, so a netlist of
       140,000 cells would pass.
     - medium
     - None to the locked limits. The ceiling is twice the 50,000-instance
       estimate on purpose, because synthesis settings alone move the count
       by half. No accepted ``WINDOW_DEPTH`` comes near that estimate, so the
       planned size was corrected to the measured 132,000 placed instances.
     - the size report at first synthesis and at every placed run


Second review
=============

Each case below held for the plan as it then stood.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - After a core reset, a descriptor at the head of the descriptor bus
       waits for the slot number, and the SLOT_NOW packet that would load it
       is queued behind it on the same in-order bus. The slice never moves
       again.
     - high
     - Configuration packets are always executed, and descriptors are
       answered with ``RSN_NO_SLOT`` until the slot number is loaded.
     - ``+test=core_reset``
   * - S2
     - While one lane is down its unread bundles stay in the shared window,
       one about every 24 cycles, so 32 entries fill in about 768 cycles and
       the healthy lane stops as well. A lane clock that never returns hangs
       the slice.
     - high
     - Window entries of a lane that is down leave as ``RSN_LANE_DOWN`` error
       releases at their slots and are freed, as are the reads that were in
       flight.
     - ``+test=clock_stop``, ``+test=lane0_reset``, ``+test=lane1_reset``
   * - S3
     - A lane goes down in the middle of a bundle's reads. Only the last read
       carries auto-precharge, so the bank stays open, which blocks all-bank
       refresh beyond the postponement limit and every write to that bank.
     - high
     - Banks opened for reads on a lane that goes down are closed by an
       explicit PRE as soon as their timers allow. Writes and refresh on
       that pseudo-channel continue.
     - ``+test=lane0_reset``, ``+test=lane1_reset``, ``+test=clock_stop``
       (the DRAM model checks the refresh rate and bank states)
   * - S4
     - An activate and a per-bank refresh fall between two column reads of a
       bundle whose slot is already due. Egress overtakes the gap and sends
       the reorder entry's previous contents as valid data.
     - high
     - A beat is released only after it has been written into the reorder
       buffer.
     - ``+test=latency``, ``+test=sustained_perbank``
   * - S5
     - One idle cycle between read bursts of different lanes does not keep
       two beats from the reorder write port in one cycle. With 1,050 ps of
       common delay, lane 0 at a phase of 1,090 ps and 100 ps more insertion,
       both beats are sampled at the same core edge. Metastability can do the
       same with equal insertion.
     - high
     - At least two idle cycles separate read bursts of different lanes, and
       the reorder buffer arbitrates its write port, so a collision costs a
       cycle and no data.
     - ``+test=workload`` and ``+test=latency``, each run across the full
       range of both lane phases


Review of the throughput and refresh budget
===========================================

The sustained rate with all-bank refresh missed its limit on the built
design, and the derivation of rounds of five had left out the command cycle
of an activate outside a turnaround gap and the precharge and tRCD around an
all-bank refresh. The corrected bound and a minimum-batch policy were reviewed
in the same way. The policy was then tried in the rate model and is not
adopted (specification, rate-model record).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A bundle of pseudo-channel 0 arrives 18 cycles after that channel's
       last write phase, at the minimum lead. Its read is fetched at 48, held
       behind its own write, and REFab starts at 51. After the refresh two
       reads go first, the bundle is written at 395 to 415, and its first beat
       reaches egress at 493, after its slot ends at 480.
     - high
     - A held read counts as not issued at the refresh decision, and no
       waiting write may lie within 480 cycles of its slot. After the refresh,
       work is taken in slot order. The minimum lead time is derived again
       (about 874 cycles, not confirmed). Open: the rate model still leaves
       bundles late around all-bank refreshes.
     - model tests ``test_all_bank_refresh_starts_only_with_every_fetched_read_issued``
       and ``test_minimum_lead_bundle_around_an_all_bank_refresh_is_on_time``
       (an expected failure, 10 of 639 late); bench run ``+test=held_read``
       (seed 15, extra bench), which failed on the picker of commit
       4d6c025 with the bundle LATE in the three of six attempts that met
       the sequence, and passes with the start-up refreshes of commit
       e892bd1 (seeds 15 to 23, three or four attempts meeting it)
   * - R2
     - With banks A, B, C, D, E, A, B, C the second A of a write phase waits
       56 cycles after the first, and the round takes 176 cycles instead of
       164 (91.7% busy without refresh, 101.7% with all-bank refresh).
     - high
     - A picker with write phases of eight would need seven different banks
       among seven consecutive bundles, and choosing writes from the whole
       write buffer does not help, since the buffer then holds only the five
       banks. Open: the contract keeps five banks, which the frozen picker
       and the testbench are built to, and the picker misses the rate with
       five banks in rotation.
     - model test ``test_worst_bank_pattern_needs_six_banks_without_refresh``;
       the rate model's worst-pattern runs over 20 seeds; bench run
       ``+test=workload +banks=worst`` (five banks in rotation, seed 16,
       extra bench), which fails on the frozen picker at 28.96 cycles a
       bundle (28.02 on commit 1c33eda), since every bank alternates between the phases and the
       picker leaves it idle too long between them (specification,
       Throughput)
   * - R3
     - At one bundle every 60 cycles, pseudo-channel 0 stays in its read
       direction with one write waiting below the minimum batch. The write's
       read cannot issue, so no read turns the channel, and the bundle leaves
       LATE.
     - medium
     - The turn rule also fires for a waiting write whose slot starts within
       260 cycles.
     - model test ``test_lone_write_at_light_load_is_not_held_for_a_batch``;
       bench runs ``+test=light_allbank`` and ``+test=light_perbank`` (one
       bundle every 60 and then every 200 cycles at the minimum lead, seeds
       13 and 14, extra bench), which pass on the frozen picker
   * - R4
     - A window of 64 allows 15 slots of lookahead. At full load the reorder
       buffer would hold slots s to s+15 and the last bundle of slot s-1, 65
       bundles in 64 entries.
     - low
     - The useful depth is at most 56 entries (14 slots), unless a read is
       held while the reorder buffer has no free entry.
     - the specification's window-depth derivation; the rate model's
       56-entry runs (reorder peak 46)

The review's figure of 178 cycles for the R2 round is 176 by the count above
(the second A starts its writes at 69 and the phase ends at 93, 12 cycles
late), which gives about 12.2 cycles a bundle with all-bank refresh rather
than 12.31.
