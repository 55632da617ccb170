===================
valley_tm interface
===================

The slice has four interfaces: ingress from the shaper (descriptors with
configuration packets, and frame data), egress to the egress neighbour, the
PHY (commands, write data and two read lanes), and scan. Ingress, egress, the
commands and the write data are synchronous to ``clk_core``. Each read lane is
synchronous to its own forwarded clock. A transfer on a valid/ready pair takes
place at a rising edge of ``clk_core`` at which both are high. Cycle numbers
are ``clk_core`` cycles. The names of codes and constants are those of
``vtm_pkg``.


Ports
=====

Every output leaves from a register, including both ready signals.

.. list-table::
   :header-rows: 1
   :widths: 30 7 8 55

   * - port
     - dir
     - width
     - meaning
   * - ``clk_core``
     - in
     - 1
     - core clock, 900 MHz
   * - ``rst_core_n``
     - in
     - 1
     - core reset, asserted low, asynchronous at the pin
   * - ``in_desc_valid``
     - in
     - 1
     - descriptor bus word valid
   * - ``in_desc_ready``
     - out
     - 1
     - descriptor bus word taken
   * - ``in_desc_word``
     - in
     - 64
     - bundle descriptor or configuration packet
   * - ``in_desc_tag``
     - in
     - 4
     - sequence tag of a bundle descriptor, ignored for other kinds
   * - ``in_data_valid``
     - in
     - 1
     - frame data beat valid
   * - ``in_data_ready``
     - out
     - 1
     - frame data beat taken
   * - ``in_data_last``
     - in
     - 1
     - last (eighth) beat of a bundle
   * - ``in_data_tag``
     - in
     - 4
     - sequence tag of the bundle the beat belongs to
   * - ``in_data_payload``
     - in
     - 256
     - one beat, 32 bytes
   * - ``eg_valid``
     - out
     - 1
     - egress word valid, no backpressure
   * - ``eg_last``
     - out
     - 1
     - last word of a bundle, or a single-word message
   * - ``eg_kind``
     - out
     - 2
     - word kind (egress kinds below)
   * - ``eg_error``
     - out
     - 1
     - error flag
   * - ``eg_slot``
     - out
     - 10
     - slot of the bundle or descriptor concerned
   * - ``eg_meta``
     - out
     - 18
     - the descriptor's meta field
   * - ``eg_data``
     - out
     - 256
     - beat data or message fields
   * - ``phy_cmd0_valid``, ``phy_cmd1_valid``
     - out
     - 1
     - a command is issued in this cycle on pseudo-channel 0 or 1
   * - ``phy_cmdN_op``
     - out
     - 4
     - operation (opcodes below)
   * - ``phy_cmdN_bank``
     - out
     - 4
     - bank
   * - ``phy_cmdN_row``
     - out
     - 14
     - row, for ACT
   * - ``phy_cmdN_col``
     - out
     - 5
     - column = bundle column x 8 + beat, for RD, RDA, WR and WRA
   * - ``phy_wr_valid``
     - out
     - 1
     - write beat on the write-data bus
   * - ``phy_wr_pc``
     - out
     - 1
     - pseudo-channel of that beat
   * - ``phy_wr_data``
     - out
     - 256
     - write beat
   * - ``rclk0``, ``rclk1``
     - in
     - 1
     - forwarded read clocks, 900 MHz, phase unknown
   * - ``rst_rd0_n``, ``rst_rd1_n``
     - in
     - 1
     - lane resets, asserted low, asynchronous at the pin
   * - ``phy_rd0_valid``, ``phy_rd1_valid``
     - in
     - 1
     - read beat valid, launched on the lane clock's rising edge
   * - ``phy_rd0_data``, ``phy_rd1_data``
     - in
     - 256
     - read beat, valid from 100 ps to 500 ps after that edge, captured on
       the next rising edge of the lane clock
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 33
     - scan chains: 25 on ``clk_core``, 4 on ``rclk0``, 4 on ``rclk1``

The command fields that an operation does not use carry no meaning, and no
output other than ``eg_valid``, ``phy_cmdN_valid`` and ``phy_wr_valid`` has a
meaning while its valid is low.


Codes
=====

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - descriptor bus kind
     - value
     - word
   * - ``KIND_BUNDLE``
     - 0
     - bundle descriptor
   * - ``KIND_CFG_WRITE``
     - 1
     - configuration write
   * - ``KIND_CFG_READ``
     - 2
     - configuration read
   * - ``KIND_RESERVED``
     - 3
     - consumed and answered with a drop report (``RSN_BAD_KIND``)

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - egress kind
     - value
     - word
   * - ``EG_BUNDLE``
     - 0
     - bundle beat or error release
   * - ``EG_CFG``
     - 1
     - configuration response
   * - ``EG_DROP``
     - 2
     - drop report
   * - ``EG_EVENT``
     - 3
     - event

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - reason
     - value
     - cause
   * - ``RSN_SLOT_FULL``
     - 1
     - the slot already holds four bundles
   * - ``RSN_SLOT_PAST``
     - 2
     - the slot is in the past
   * - ``RSN_ECC_DOUBLE``
     - 3
     - uncorrectable error in the stored descriptor
   * - ``RSN_NO_SLOT``
     - 4
     - the slot number has not been loaded since reset
   * - ``RSN_BAD_KIND``
     - 5
     - reserved descriptor bus kind
   * - ``RSN_TAG``
     - 6
     - descriptor without its data, dropped by tag realignment
   * - ``RSN_LANE_DOWN``
     - 8
     - error release: the bundle's read lane was down
   * - ``RSN_LATE``
     - 9
     - error release: the bundle had not started when its slot ended

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - event
     - value
     - meaning
   * - ``EVT_RESET_DONE``
     - 1
     - the core has left reset
   * - ``EVT_LANE_DOWN``
     - 2
     - a lane has gone down (lane in ``eg_data[8]``)
   * - ``EVT_LANE_UP``
     - 3
     - a lane has come up (lane in ``eg_data[8]``)

.. list-table::
   :header-rows: 1
   :widths: 20 10 20 50

   * - opcode
     - value
     - fields used
     - command
   * - ``OP_NOP``
     - 0
     -
     - no operation
   * - ``OP_ACT``
     - 1
     - bank, row
     - activate
   * - ``OP_RD``
     - 2
     - bank, col
     - read
   * - ``OP_RDA``
     - 3
     - bank, col
     - read with auto-precharge
   * - ``OP_WR``
     - 4
     - bank, col
     - write
   * - ``OP_WRA``
     - 5
     - bank, col
     - write with auto-precharge
   * - ``OP_PRE``
     - 6
     - bank
     - precharge one bank
   * - ``OP_PREA``
     - 7
     -
     - precharge all banks
   * - ``OP_REFAB``
     - 8
     -
     - all-bank refresh
   * - ``OP_REFPB``
     - 9
     - bank
     - per-bank refresh


Descriptor bus words
====================

.. list-table::
   :header-rows: 1
   :widths: 12 36 30 22

   * - bits
     - bundle descriptor
     - configuration write
     - configuration read
   * - 63:62
     - kind = 0
     - kind = 1
     - kind = 2
   * - 61:52
     - slot
     - 61:56 register address, 55:46 apply slot (SLOT_LENGTH only)
     - 61:56 register address
   * - 51
     - pseudo-channel
     -
     -
   * - 50:47
     - bank
     -
     -
   * - 46:33
     - row
     -
     -
   * - 32:31
     - bundle column within the row (DRAM column = col x 8 + beat)
     - 31:0 value
     -
   * - 30:13
     - meta, returned on egress
     -
     -
   * - 12:0
     - ignored
     -
     -

Bits not named for a kind are ignored. A bundle descriptor is followed on
``in_data_`` by exactly eight beats with its tag, the eighth with
``in_data_last``. The shaper increments the tag, modulo 16, for each bundle
descriptor. Configuration packets and reserved words carry no data and no tag.


Ingress
=======

Pairing
-------

Ingress takes a bundle descriptor and then its eight beats. It takes no beat
of a bundle before that bundle's descriptor. ``in_data_ready`` is low before
a bundle's first beat, and rises only after that beat has been seen on
``in_data_`` beside the bundle descriptor at the head of ``in_desc_``, with
the descriptor's tag or a tag behind it (see Tag realignment). It then stays
high, while the input register has room, up to the beat with
``in_data_last`` or the eighth beat. A beat that is valid must therefore stay
on ``in_data_`` unchanged until it is taken. The first beat is taken two
cycles after its descriptor at the earliest, and a shaper that sends each
descriptor ahead of its beats gets eight beats in nine cycles. A configuration packet is
executed when it reaches the head of the descriptor bus, at any time: while
the previous bundle's beats are still arriving, during tag realignment, and
before the slot number is loaded. A configuration packet is held at the head
only while the response queue is full, or while a SLOT_LENGTH write waits for
its apply slot. Everything behind it on the bus waits with it, because the bus
is in order.

Tag realignment
---------------

After a core reset, and whenever a bundle's first beat on ``in_data_``
carries a tag other than that of the bundle descriptor at the head of
``in_desc_``, ingress realigns. After a core reset, the first beat on
``in_data_`` counts as a bundle's first beat, even when its bundle began
before the reset. Let d = (data tag - descriptor tag) mod 16.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - d
     - action
   * - 0
     - the beat is taken as the bundle's first beat and pairing resumes
   * - 1 to 7
     - the data is ahead: the descriptor is consumed and answered with a
       drop report (``RSN_TAG``), and the beat is left on ``in_data_`` for
       the next descriptor
   * - 8 to 15
     - the beat is behind: it and the rest of its bundle, up to
       ``in_data_last``, are taken and discarded without a report

Acceptance
----------

A paired bundle descriptor is checked in this order, and the first rule that
applies decides. Ingress applies the rules in the cycle it can take the
descriptor, which is when a write-buffer entry is free (and, for a slot the
calendar has already fetched, when the window has room). A descriptor whose
slot passes while it waits for an entry is therefore dropped with
``RSN_SLOT_PAST``, since it could no longer leave in its slot.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - condition
     - outcome
   * - the slot number has not been loaded since reset
     - drop report ``RSN_NO_SLOT``, beats discarded
   * - d = (slot - slot_now) mod 1024 is 512 or more
     - drop report ``RSN_SLOT_PAST``, beats discarded
   * - the slot already holds four bundles, counting those inserted after
       its fetch
     - drop report ``RSN_SLOT_FULL``, beats discarded
   * - otherwise
     - accepted

An accepted descriptor takes a write-buffer entry. If the calendar has not yet fetched the slot, the descriptor is
written into the calendar. If it has, which can only be so for a slot within
the fetch distance of the current slot (d = 0 included), the descriptor is
inserted straight into the window at full rate, and ingress waits while the
window has no room. The
beats are written into the write buffer. A bank conflict with the write-data
stream to the PHY holds ``in_data_ready`` low for one cycle at a time.

Slot numbering
--------------

``slot_now`` counts slots of SLOT_LENGTH cycles, modulo 1024. A SLOT_NOW write
loads it, and the loaded slot starts in the cycle the packet is executed. The
calendar is a wheel of 512 slots, and slot s uses wheel index s mod 512. The
slot boundaries are those of the internal counter. The packet is executed
after its transfer on ``in_desc_`` and before its response appears on egress,
so a testbench places the boundaries from the transfer with that tolerance.
The response leaves two cycles after the loaded slot starts at the earliest.

A bundle's release is decided in a cycle from the second of its slot to the
last, and a word decided in cycle c is on egress in cycle c + 3, one cycle
later for each cycle in which a lane write holds its reorder-buffer bank (see
Where requests meet). Without such a hold a bundle's first beat leaves between
the fifth cycle of its slot and the third cycle after it. This holds for a
slot that a SLOT_NOW write ends, so a bundle of that slot can start on egress
as late as the third cycle of the loaded slot.

SEC-DED
-------

The calendar stores each accepted descriptor as a (64,57) extended Hamming
codeword. Bit 0 is the overall parity, even over bits 1 to 63. Bits 1 to 63
form a Hamming(63,57) code with check bits at positions 1, 2, 4, 8, 16 and 32,
the check bit at position 2^k being the even parity of all positions whose
index has bit k set. The 57 payload bits fill the other positions in
ascending order (payload bit 0 at position 3, bit 1 at 5, bit 2 at 6, bit 3 at
7, bit 4 at 9, and so on).

The codeword is decoded when the descriptor enters the window, by either
path. A single-bit error is corrected and counted in ECC_COUNT, and the bundle
continues as normal. A double-bit error drops the descriptor with a drop
report ``RSN_ECC_DOUBLE``, carrying the slot it was fetched or inserted for
and meta 0, and is counted. Its data has already been written to DRAM and is
not read back.

Error injection
---------------

ECC_INJECT holds {enable_b[14], bit_b[13:8], enable_a[6], bit_a[5:0]}. Bit 7 is
stored and read back but has no effect. The next bundle descriptor that is
encoded (the next accepted one) has codeword bit bit_a inverted if enable_a is
set and bit bit_b if enable_b is set, and the register then clears. With both
enabled and bit_a equal to bit_b nothing is inverted.


Egress
======

``eg_valid`` has no backpressure. Every bit of ``eg_data`` not named below is 0.

.. list-table::
   :header-rows: 1
   :widths: 17 8 16 10 8 41

   * - word
     - eg_kind
     - eg_last
     - eg_error
     - eg_slot, eg_meta
     - eg_data
   * - bundle beat
     - 0
     - 1 on beat 8
     - 0
     - bundle's
     - beat data
   * - error release
     - 0
     - 1
     - 1
     - bundle's
     - [3:0] ``RSN_LANE_DOWN`` or ``RSN_LATE``
   * - configuration response
     - 1
     - 1
     - 1 if the address is unknown or the write refused
     - 0, 0
     - [31:0] value, [37:32] address, [38] 1 for a write
   * - drop report
     - 2
     - 1
     - 1
     - descriptor's
     - [3:0] reason
   * - event
     - 3
     - 1
     - 0
     - 0, 0
     - [3:0] event, [8] lane for lane events

The value in a response is the register's current value for a read, and the
value now in force for a write. A refused write changes nothing, so its
response carries the unchanged value.

Outcomes
--------

* Every accepted bundle descriptor ends in exactly one of: its eight beats
  released in its slot with ``eg_error`` 0, one error release, a release cut
  by a lane going down (below), or (for a double-bit error) one drop report.
* Every bundle descriptor that is not accepted, and every reserved word, gets
  exactly one drop report.
* Every configuration packet gets exactly one response, and responses keep
  packet order.
* The first egress word after a core reset is ``EVT_RESET_DONE``. Bundles
  inside the slice when the core reset takes effect are lost without a word.

Release rules
-------------

* A bundle's beats leave only while ``slot_now`` equals the bundle's slot, in
  beat order, possibly with idle cycles between beats. Nothing else is
  interleaved between beat 1 and beat 8 of a bundle. A bundle that has
  started when its slot ends is finished after the slot.
* The order of bundles within one slot is free.
* A beat is sent only after that beat has been written into the reorder
  buffer, so no word ever carries stale buffer contents.
* A bundle that has not started when its slot ends leaves as one error
  release (``RSN_LATE``) after the slot.
* A bundle whose lane is down while its read is still to be issued, or whose
  read was in flight when the lane went down, leaves as one error release
  (``RSN_LANE_DOWN``) at or after the start of its slot.
* A bundle whose release has already started when its lane goes down ends
  with one error word in place of its remaining beats: ``eg_kind`` 0,
  ``eg_error`` 1, ``eg_last`` 1 and ``RSN_LANE_DOWN``, with the bundle's slot
  and meta. The beats sent before it belong to the same bundle, and the egress
  neighbour drops the whole bundle. Waiting for all eight beats before the
  first is released would cost about seven cycles of the read-return budget.
* Responses, drop reports and events use cycles in which no bundle is in
  progress. Their order relative to bundles, and among different sources, is
  free.
* SLOT_LENGTH cannot be set below 36 (``MIN_SLOT_LENGTH``), the 32 beats of
  four bundles plus room for messages.


Configuration registers
=======================

Addresses are six bits. Counters saturate at all ones.

.. list-table::
   :header-rows: 1
   :widths: 8 18 7 9 58

   * - addr
     - name
     - bits
     - reset
     - notes
   * - 0x00
     - SLOT_NOW
     - 10
     - unloaded
     - a write loads the current slot number, a read returns it (0 before
       the first load)
   * - 0x01
     - SLOT_LENGTH
     - 10
     - 48
     - takes effect at the start of the apply slot named in the packet, and
       is answered then; values below 36 are refused
   * - 0x02
     - LOOKAHEAD
     - 4
     - 8
     - slots fetched ahead of ``slot_now`` (the fetch distance), 1 to 15
   * - 0x03
     - REFRESH_MODE
     - 1
     - 0
     - 0 all-bank refresh with postponement, 1 per-bank refresh
   * - 0x04
     - T_REFI
     - 12
     - 3510
     -
   * - 0x05
     - T_RFC_AB
     - 9
     - 315
     -
   * - 0x06
     - T_RFC_PB
     - 9
     - 144
     -
   * - 0x07
     - T_RCD
     - 6
     - 13
     -
   * - 0x08
     - T_RP
     - 6
     - 13
     -
   * - 0x09
     - T_RAS
     - 6
     - 30
     -
   * - 0x0a
     - T_RC
     - 7
     - 43
     -
   * - 0x0b
     - T_WR
     - 6
     - 14
     -
   * - 0x0c
     - T_RRD
     - 4
     - 4
     -
   * - 0x0d
     - T_FAW
     - 6
     - 15
     -
   * - 0x0e
     - READ_LATENCY
     - 6
     - 20
     - RD at the pins to its beat at the lane pins
   * - 0x0f
     - WRITE_LATENCY
     - 5
     - 8
     - WR at the pins to its beat on ``phy_wr_``, 3 to 31
   * - 0x10
     - T_WTR
     - 5
     - 7
     - from the end of write data to the next RD on that pseudo-channel
   * - 0x11
     - T_RTW
     - 6
     - 14
     - from a RD to the next WR on that pseudo-channel
   * - 0x12
     - ECC_INJECT
     - 15
     - 0
     - error injection, clears after use
   * - 0x13
     - ECC_COUNT
     - 32
     - 0
     - read-only counts, [15:0] corrected, [31:16] uncorrectable; a write
       clears both
   * - 0x14
     - LANE_STATUS
     - 32
     - (state)
     - read-only, [0] lane 0 up, [1] lane 1 up, [15:8] lane 0 watchdog
       events, [23:16] lane 1 watchdog events
   * - 0x15
     - DROP_COUNT
     - 16
     - 0
     - read-only count of drop reports sent; a write clears it

A write is refused (response with ``eg_error`` 1) when the address is unknown,
the register is LANE_STATUS, or the value has a bit set above the register's
width or lies outside the range given above. A read of an unknown address is
answered with ``eg_error`` 1 and value 0. A write to ECC_COUNT or DROP_COUNT
is never refused. It clears the counts whatever its value, bits above bit 15
of a DROP_COUNT write included, and is answered with value 0. The block takes
every other timing value as given, and T_RTW must be at least
READ_LATENCY + 2 - WRITE_LATENCY for read and write data never to meet on a
pseudo-channel.

A SLOT_LENGTH write names its apply slot, because descriptors already in the
wheel were stamped against the old length. The apply slot must lie ahead of
the current slot (1 to 511 slots ahead), and a write naming any other slot is
refused. Before the slot number is loaded a SLOT_LENGTH write takes effect at
once.


DRAM command rules
==================

Each pseudo-channel has 16 banks. A command is at the PHY in the cycle in
which its ``phy_cmdN_valid`` is high, and each pseudo-channel takes at most one
command per cycle. Times are in cycles between commands on one
pseudo-channel, with the configured values.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - command
     - rules
   * - ACT(bank, row)
     - bank idle; at least tRP after that bank's precharge started; at least
       tRC after that bank's previous ACT; at least tRRD after any ACT; at
       most four ACTs in any tFAW window; at least tRFCab after a REFab; at
       least tRFCpb after a REFpb of that bank
   * - RD, RDA, WR, WRA(bank, col)
     - bank open, at least tRCD after its ACT
   * - PRE(bank)
     - bank open, and the bounds of an auto-precharge hold
   * - PREA
     - the bounds of an auto-precharge hold for every open bank
   * - REFab
     - every bank idle; no ACT on the pseudo-channel for tRFCab
   * - REFpb(bank)
     - that bank idle; no ACT to that bank for tRFCpb

A bundle is one ACT and then eight column commands on that bank, issued in beat
order for beats 0 to 7 (columns col x 8 to col x 8 + 7), the last with
auto-precharge (RDA or WRA). The column commands of one bundle need not be in
consecutive cycles. Auto-precharge starts at max(RDA time, ACT + tRAS) for a
read and at max(WRA time + WL + 1 + tWR, ACT + tRAS) for a write. A precharged
bank is idle tRP later.

Data:

* A WR at cycle t puts its beat on ``phy_wr_`` at t + WL for one cycle, with
  ``phy_wr_pc`` equal to the command's pseudo-channel. ``phy_wr_valid`` is
  high at no other cycle.
* A RD at cycle t returns its beat at the lane pins at t + RL.
* On one pseudo-channel a RD is at least WL + 1 + tWTR after the last WR, and
  a WR at least tRTW after the last RD.
* A bundle is read only after it has been written, so every read returns
  written data.
* The RD bursts of the two lanes never interleave, and at least two idle
  cycles separate the last RD of one lane's burst from the first RD of the
  other lane's burst.

Refresh:

* All-bank mode: a REFab is owed every tREFI on each pseudo-channel, and at
  most eight are owed at any time.
* Per-bank mode: a REFpb is owed every tREFI / 16 cycles, rounded down, to
  banks 0 to 15 in rotation, and at most eight are owed.
* The DRAM keeps its refresh debt and its interval through a core reset,
  and the picker knows neither. After a core reset the first commands on
  each pseudo-channel are PREA, issued 511 cycles after the reset ends so
  that a refresh started before the reset with the largest tRFCab has
  finished, and then nine REFab, each tRFCab after the last. Eight pay the
  largest debt allowed and the ninth the DRAM's interval under way, which
  can end before the picker's restarted one. Only then is an ACT issued.
  A DRAM that owes eight at the first of these REFab, with its interval at
  any phase when the reset ends, never owes more than eight afterwards,
  across T_REFI writes too.
* No PREA or PRE is issued while a refresh of that bank can still be running.


Resets
======

A reset takes effect two cycles of its own clock after it is asserted at the
pin, and a clock must run for a reset to act in its domain. Transfers taken in
those cycles are lost with the rest of the slice's contents. No port takes a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - reset alone
     - while asserted
     - after it ends
   * - ``rst_core_n``
     - Core logic and, through a synchronised copy in each read clock
       domain, both elastic-buffer write sides are reset. The DRAM is not.
       No ready is high, and no egress word, command or write beat is valid.
     - Configuration is at its reset values and SLOT_NOW is unloaded. The
       first egress word is ``EVT_RESET_DONE``. Each pseudo-channel gets PREA
       and then nine REFab before any ACT (see Refresh, and the table below).
       Bundles accepted meanwhile wait in the write buffer (64 at most), and a
       slot due before then is missed (LATE). They are all written after the
       first ACT, those already released as ``RSN_LATE`` included. The writes
       have caught up in the first cycle after the first ACT in which no
       bundle accepted since the reset has waited more than 280 cycles after
       its last beat for its write (the WRA, its eighth column command, on
       ``phy_cmdN_op``), and a bundle whose slot starts before that cycle plus
       the lead time of the traffic contract can also leave as ``RSN_LATE``.
       The 280 cycles are the wait for a write in the minimum lead time of the
       valley_tm specification, section Traffic contract, at the reference
       DRAM timing.
       Read beats that arrive with no read
       outstanding are dropped. Ingress realigns tags, executes configuration
       packets from the first cycle its ready is high, and answers
       descriptors with ``RSN_NO_SLOT`` until a SLOT_NOW write. Each lane is
       down until READ_LATENCY + 12 cycles after the core has seen its write
       side leave reset, and then comes up with ``EVT_LANE_UP``.
   * - ``rst_rd0_n``, ``rst_rd1_n``
     - Capture and the elastic-buffer write side are reset on the lane clock.
       In the core the read side is reset and the lane is marked down, with
       ``EVT_LANE_DOWN``, even if the lane clock has stopped. The other lane,
       ingress, egress, writes and refresh carry on.
     - The lane stays down until READ_LATENCY + 12 cycles after the core has
       seen the write side leave reset, then comes up with ``EVT_LANE_UP``.
       A read may be issued on its pseudo-channel in the first cycle after
       that, and its beats are captured as normal.

After ``rst_core_n`` rises, the start-up commands on each pseudo-channel come
at these cycles at the pins, counted with the ``clk_core`` cycle in which
``rst_core_n`` rises as cycle 1. A rise that meets the synchroniser's first
edge can be taken a cycle later.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - command
     - cycle after the rise
     - at the reset values
   * - PREA
     - 516
     - 516
   * - first REFab
     - 516 + tRP
     - 529
   * - ninth REFab
     - 516 + tRP + 8 x tRFCab
     - 3,049
   * - first ACT, at the earliest
     - 516 + tRP + 9 x tRFCab
     - 3,364 (3.7 us)

The ninth REFab costs one tRFCab (315 cycles) before the first ACT, which
every bundle accepted after the reset waits for. A bundle whose
slot starts before the first ACT plus the lead time of the traffic contract
can leave LATE. A reset that falls while the DRAM owes eight, with its
interval ending before the first REFab, leaves it owing nine until that
REFab. No start-up can avoid this, because PREA must wait for a refresh that
may still be running.

The core marks a lane down within four ``clk_core`` cycles of its lane reset
falling (two synchroniser flops after an unknown phase, and the lane state
register). A RD already in the command register still leaves, and a burst in
progress is cut after it, so no RD reaches ``phy_cmd0_`` or ``phy_cmd1_``
later than the fifth ``clk_core`` edge after the fall. The RDs that leave are
counted as in flight and their bundles reported lost.

While a lane is down:

* no read is issued on its pseudo-channel, and beats arriving on it are
  dropped;
* reads that were in flight leave as ``RSN_LANE_DOWN`` error releases at
  their slots;
* window entries of that pseudo-channel leave as ``RSN_LANE_DOWN`` error
  releases as their slots arrive, and are freed;
* banks opened for reads on that pseudo-channel are closed by an explicit
  PRE once their timers allow it, in a cycle that no burst, ACT or REFpb at
  the owed limit takes, which can be tens of cycles later;
* writes and refresh on that pseudo-channel continue.

A watchdog marks a lane down when the last beat of an outstanding read has
not arrived within READ_LATENCY + 16 cycles of its RD command, and counts the
event in LANE_STATUS. This covers a read clock that stops for good. The lane
assigns arriving beats to reads by their order, so a clock that stops and
starts again before the watchdog fires can put one beat's data on another
read, with ``eg_error`` 0. A read clock that stops may therefore start again
only while its lane reset is asserted, or after the watchdog has marked the
lane down. A lane marked down by the watchdog comes up again only after a lane
reset, asserted and released with its clock running.

A read clock must run for at least eight cycles while its lane reset, or the
core reset, is asserted. Its write side then holds itself in reset after the
reset ends, until a request that the core raises a few cycles later reaches
it, and the lane comes up only after the write side has answered that
request. A lane whose clock runs for fewer than eight cycles in the reset, or
not at all, stays down, and its bundles leave as ``RSN_LANE_DOWN`` error
releases, until a later lane reset with the clock running, even if the clock
starts after the reset has ended. At power-up the read-clock flops take random
values, some of which are the state that a reset leaves, so a lane whose clock
first runs after the first core reset can come up when the clock starts, with
its write side cleared. No data is corrupted.

A lane reset of a lane that is already down, after the watchdog or while it
waits to come up, sends no ``EVT_LANE_DOWN``. The lane comes up with one
``EVT_LANE_UP`` after the reset ends, as above. The watchdog counts in
LANE_STATUS saturate at 255 and are cleared only by a core reset.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - descriptor for a slot that already holds four bundles
     - ``RSN_SLOT_FULL`` drop report, beats discarded. Bundles inserted after
       the fetch count towards the four.
   * - descriptor for a slot already fetched
     - inserted straight into the window at full rate. Ingress waits while
       the window is full. The slot-full and slot-past checks come first.
   * - descriptor for the current slot (d = 0)
     - accepted. The bundle leaves in its slot if it can be written and read
       in time, otherwise as an ``RSN_LATE`` error release.
   * - descriptor for a slot in the past (d of 512 or more)
     - ``RSN_SLOT_PAST`` drop report, beats discarded
   * - wheel wrap: slots s and s + 512 share a wheel index
     - Only slots less than 512 ahead are accepted, so while fetching keeps
       up a wheel index holds one slot at a time. When fetching has fallen
       behind ``slot_now``, a descriptor whose wheel index still holds the
       unfetched slot s - 512 waits at the head of the descriptor bus until
       the fetch has passed that index.
   * - read of a bundle whose write is still pending
     - The read is held while the write-buffer entry it names is pending for
       that same bundle (same slot and bucket). It is never issued before
       the bundle's last WR. An entry reused by another bundle does not hold
       it. A bundle held past the end of its slot leaves as ``RSN_LATE``.
   * - write buffer: ingress beat and PHY write-data read in one bank
     - the PHY read goes first, ``in_data_ready`` is low for that cycle
   * - reorder buffer: lane beat and egress read in one bank
     - the lane write goes first, and the egress beat follows a cycle later
       (an idle cycle within the bundle)
   * - reorder buffer: both lanes offer a beat in one cycle
     - One is written, and the other waits a cycle in its elastic buffer.
       Which lane goes first is free. No beat is lost.
   * - egress release of a beat not yet written
     - the release waits for the write, so a burst with gaps never
       releases stale data
   * - releases and messages in one cycle
     - a release goes first, messages take cycles outside bundles
   * - two configuration packets
     - executed and answered in bus order
   * - SLOT_LENGTH write under traffic
     - takes effect at the start of the named slot and is answered then.
       Descriptors and packets behind it wait until then.
   * - timing register write under traffic
     - Applies to commands issued after the packet is executed. Timers already
       running keep their loaded values, so each spacing rule uses the value
       in force when the earlier command was issued. A read or write keeps
       the latency in force when it was issued. A checker allows either value
       between the packet's transfer and its response.
   * - T_REFI write under traffic
     - A longer value takes effect when the running refresh interval ends. A
       shorter value cuts what is left of the running interval to the new
       length at once, because the DRAM finishes its own interval under way
       at the old length and could otherwise owe one refresh more than the
       picker counts.
   * - REFRESH_MODE write under traffic
     - Applies to refresh commands chosen after the packet is executed. A
       refresh command of the old mode can reach the pins up to the cycle
       after the response, and never later. The owed count across the change
       is not specified, and a bench restarts its refresh-rate check at the
       response.
   * - SLOT_NOW write under traffic
     - Every rule continues from the new number. Bundles whose slot is then
       ahead of ``slot_now`` leave in their slots. A bundle whose slot is
       behind it (d of 512 or more) leaves as ``RSN_LATE`` if the calendar
       has fetched it. One still in the calendar leaves when the fetch
       reaches its wheel index, either as ``RSN_LATE`` or, if its slot is
       then ahead, in that slot, which can be hundreds of slots later.
       Fetching resumes from its own pointer. The calendar's
       fetch and clear pointers are placed only by the first SLOT_NOW write
       after reset. A later write that sets the number back leaves them
       ahead of it, so a descriptor for a slot between the new ``slot_now``
       and those pointers waits at the head of the descriptor bus until its
       slot has passed, and is then dropped with ``RSN_SLOT_PAST``. Setting
       the number back by many slots therefore stops descriptors for as many
       slots.
   * - single-bit error in a stored descriptor
     - corrected, counted in ECC_COUNT[15:0], bundle leaves as normal
   * - double-bit error in a stored descriptor
     - ``RSN_ECC_DOUBLE`` drop report with meta 0, counted in
       ECC_COUNT[31:16] and DROP_COUNT
   * - ECC_INJECT write
     - acts on the next accepted descriptor, whichever path it takes, then
       reads back 0
   * - reserved kind 3
     - ``RSN_BAD_KIND`` drop report, slot and meta taken from the positions
       of a bundle descriptor
   * - descriptor with no beats yet
     - waits at the head of the bus, and packets behind it wait too
   * - response queue full
     - the configuration packet at the head waits
