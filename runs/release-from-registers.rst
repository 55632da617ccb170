Release decision from registers
===============================

The CI dry run of commit 215e87b placed with a worst setup slack of -78.4 ps
and a TNS of -3,757 ps at SS. Its worst paths started at a lane's read
pointer and ran through the reorder buffer's write grant, the beat-0 start
(a 64-way select of the entry's candidate flag by the written entry), the
bank-conflict check and the request register's free flag into the 64
``started`` flags::

    u_lane0.read_gray -> grant_one -> write_entry -> fast_candidate[write_entry]
      -> fast_start -> load_fast_start -> start_now[e] -> u_reorder.started[e]

Cause and fix
-------------

The release engine took three decisions in the cycle in which a lane's beat
arrived: a bundle could start on its first beat while that beat was being
written, a beat could be released on the cycle of its own write, and the
request register was free only if its read fired past the lanes' write in
the same cycle. Commit fffc333 removes all three. A bundle starts once its
first beat has been counted as written, a beat is released only after it has
been counted, and read requests queue two deep, so the engine loads a request
whenever the second place is empty. The lanes' paths now end at the SRAM
write port, the beat counters and the read's conflict check.

Results
-------

Placement on the tree of commit fffc333, four threads, ideal clocks, SS with
5% OCV and 35 ps uncertainty (build/flow/place.timing.txt).

.. list-table::
   :header-rows: 1

   * - figure
     - commit 215e87b
     - commit fffc333
   * - worst setup slack (ps)
     - -78.4
     - 3.5
   * - setup TNS (ps)
     - -3,757
     - 0
   * - worst hold slack before repair (ps)
     - -10.9
     - -7.4
   * - placed instances
     - 136,311
     - 135,342
   * - read return (cycles, bench run +test=latency)
     - 7
     - 9

The worst path is now inside the window, from ``report_pick_valid`` through
the candidate select into ``cand_meta``::

    u_window.report_pick_valid  ->  u_window.cand_meta[4]      3.5 ps

The picker loop has 111 ps to spare, and the elastic buffer into the reorder
SRAMs 470 ps. The read return grows by two cycles and stays within the
specification's 11. The workload, per-bank and O1 runs fail as before on the
sustained rate; the other nine runs pass.
