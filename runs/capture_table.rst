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
     - 192.1
     - 8.1
     - 497.9
     - 42.0
   * - 0
     - FF
     - 129.9
     - 8.8
     - 566.0
     - 40.4
   * - 1
     - SS
     - 214.4
     - 14.1
     - 467.0
     - 25.1
   * - 1
     - FF
     - 142.7
     - 11.4
     - 553.2
     - 31.4

The specification allows 350 ps of insertion and 80 ps of skew.
Database: ``build/backend/final.odb``, parasitics: ``build/backend/final.spef``. This file is written by
scripts/capture_table.py.
