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
     - 192.3
     - 8.3
     - 499.8
     - 42.4
   * - 0
     - FF
     - 129.8
     - 8.2
     - 564.8
     - 40.4
   * - 1
     - SS
     - 205.2
     - 6.4
     - 479.8
     - 31.7
   * - 1
     - FF
     - 137.3
     - 6.5
     - 558.4
     - 34.0

The specification allows 350 ps of insertion and 80 ps of skew.
Run v1.0, checkout v1.0-1-ga6e1ac6-dirty: database ``build/backend/final.odb``, parasitics ``build/backend/final.spef``.
This file is written by scripts/capture_table.py.
