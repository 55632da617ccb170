Read capture
============

Each lane's data is captured on its own forwarded clock in a fenced strip
of 257 flops. The figures below are measured on the routed database with
extracted parasitics, one corner at a time. Insertion delay is the latest
arrival of the lane clock at a capture flop, from the clock pin of the
block, with the late derate. Skew is the spread of those arrivals. The
slacks are those of the paths from the lane's data and valid inputs.

.. list-table::
   :header-rows: 1

   * - lane
     - corner
     - insertion (ps)
     - skew (ps)
     - worst setup slack (ps)
     - worst hold slack (ps)
   * - 0
     - SS
     - 177.8
     - 8.4
     - 476.6
     - 55.1
   * - 0
     - FF
     - 122.5
     - 8.8
     - 553.7
     - 46.4
   * - 1
     - SS
     - 189.2
     - 18.6
     - 485.9
     - 44.3
   * - 1
     - FF
     - 130.7
     - 13.9
     - 560.8
     - 39.1

The specification allows 350 ps of insertion and 80 ps of skew.
Run rtl-repairs, commit 02c37bf with the ECO stage of commit 593460c: database ``build/backend/final.odb``, parasitics ``build/backend/final.spef``.
This file is written by scripts/capture_table.py.
