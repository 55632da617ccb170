First placement
===============

The first run of the integrated design through global placement used the
synthesis of run first-synthesis with ABC's fanout buffers still in, and the
placer's default of two timing-driven passes with the capture fences as
placement groups.

Result
------

Setup at placement was within the target (WNS no worse than about -55 ps),
but the run took 30.5 minutes, and the floorplan check failed on the scan
chains::

   worst slack max -23.83
   tns max -186.43
   [INFO GPL-0107] Timing-driven: repair_design delta area: -488.628 um^2 (-2.21%)
   [INFO GPL-0109] Timing-driven: repair_design, gcells created: 4854, deleted: 10975
   outline 309.42 x 206.01 um, 132875 instances, utilisation 53.3%
   FAIL chain 0 has 994 flops
   ...
   FAIL chain 15 has 995 flops
   check_floorplan: 16 failed

The worst path ran from the picker's scheduler into the write queue of the
write buffer (``u_picker.g_channel[1].u_scheduler.head_bank[3]`` to
``u_write_buffer.wq_bank[5]``, 1,076 ps against 1,052 ps required), through a
pop signal that fans out to 23 loads of the queue.

Causes
------

The placer's timing-driven pass removed 10,975 buffers (most of them ABC's)
and inserted 3,121, and that pass was most of the 25 minutes of placement.

The package gives 16 scan chains to ``clk_core`` and four to each read clock
(24 ports). The core has 15,917 scan flops, so each core chain holds 995,
above the plan's limit of about 700. No stitching order can fix this: at least
23 core chains are needed. This is a fault of the design, not of the check,
and it stands until the RTL widens the scan buses (``CORE_SCAN_CHAINS = 24``
gives 663 a chain). The constraints and the stitching take the split from the
width of the scan buses, so no flow change is needed then.

Fix
---

ABC no longer buffers (run first-synthesis). The next run then diverged in
global placement (run fence-divergence).

The RTL then widened the core's scan to 24 chains (32 scan ports). The core
chains hold 677 or 678 flops, the lane chains 579 or 580, and the floorplan
check passes with no change to the flow (run one-timing-pass).
