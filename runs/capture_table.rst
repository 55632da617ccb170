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
     - 193.6
     - 6.1
     - 506.2
     - 39.3
   * - 0
     - FF
     - 130.4
     - 5.8
     - 571.5
     - 38.6
   * - 1
     - SS
     - 212.0
     - 8.4
     - 499.8
     - 20.0
   * - 1
     - FF
     - 140.2
     - 7.0
     - 566.1
     - 28.4

The specification allows 350 ps of insertion and 80 ps of skew.
Run fanout-laid-out, checkout 9db0aad-dirty: database ``build/backend/final.odb``, parasitics ``build/backend/final.spef``.
This file is written by scripts/capture_table.py.
