Run beatless-laid-out
=====================

The first layout of the ingress framing of commit 6e2cfed, in which a
bundle's first beat is taken only after its tag has met the bundle's own
descriptor on ``in_data_``, the beat credit is gone and the beat register is
three beats deep. It was started as one ``make signoff THREADS=10`` in a
clean checkout of commit 6e2cfed with an empty build folder. Every flow
setting and script is that of run repairs-laid-out.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS (ps)
     - setup FF (ps)
     - hold FF (ps)
     - note
   * - clock tree
     - 10.9
     - 21.5
     - 244.0
     - 12.5
     - 514 lane delay cells
   * - global route, before repair
     - -32.7 (tns -851)
     - 21.3
     - 227.6
     - 10.2
     -
   * - global route
     - 27.5
     - 23.2
     - 243.1
     - 10.6
     - 37 pins given a delay cell, 33 chain heads in all
   * - detailed route
     -
     -
     -
     -
     - 0 violations, 23 min 45 s
   * - ECO, extracted routes
     -
     -
     -
     -
     - 51 slew misses at SS, stopped

Scan inserted 21,821 flops in 33 chains (258 more than run
repairs-laid-out, the third beat entry and the framing flops less the
credit and the beat tags), and the floorplan check passes on the placed
design (``check_floorplan: 0 failed``). The worst setup endpoints after
global route are the new beat register's entries
(``u_ingress.beat_head[108]``, +27.5 ps).

ECO stop
--------

The ECO stage stopped, as written, on slew misses of the extracted routes
that its driver swaps could not mend::

    u_write_buffer._7685_/A2              320.00  414.33  -94.33 (VIOLATED)
    u_write_buffer._7671_/B               320.00  414.14  -94.14 (VIOLATED)
    ...
    place12000/A                          320.00  356.41  -36.41 (VIOLATED)
    ...
    Error: eco.tcl, 110 eco: 51 slew and capacitance misses on the routed database

All 51 pins are loads of one net, ``net12001``, which a BUFx10 placed by
the placement repair (``place12001``) drives into 96 pins of the write
buffer. Each ECO round swapped one driver to SLVT and left 57 pins within 2%
of the limit. This is the class of miss that stopped run seventh-route
(12 write-buffer pins, 324 ps there). Global route's repair had left the net
under the limit on its own estimate: on the global-route database, with the
flow's parasitics estimated from the global routes, the worst pin
(``u_write_buffer._7685_/A2``) has 222.9 ps rise and 199.2 ps fall, inside
the 25% slew margin of that repair, against 414.3 ps on the extracted
routes. The estimate of this one net is thus short by almost half. The write buffer's RTL did not change,
so the net's size and place follow from the new placement. Not done: a fix
(a fanout limit for the placement repair, or a repair with buffering on the
routed database), the views, and the whole sign-off. The block's latest
whole sign-off remains that of run repairs-laid-out, on the RTL before
commit 6e2cfed.

Bench on the RTL of commit 6e2cfed
----------------------------------

Run by hand with the sign-off bench's own build command, before the layout.
The directed run ``test=beatless_descriptor`` fails on the RTL before the
commit (beats of the held bundle taken before its descriptor, with and
without the core reset, and after the reset the bundle leaves LATE with no
beat released) and passes on it. Every other bench and extra-bench run ends
as on the RTL before, but for the LATE counts of the runs that miss the
sustained rate, which move both ways:

.. list-table::
   :header-rows: 1

   * - run
     - LATE before
     - LATE on 6e2cfed
   * - workload, seeds 1 to 6
     - 84, 56, 43, 510, 52, 84 (829)
     - 413, 109, 57, 159, 180, 45 (963)
   * - o1, seeds 11 and 2 to 6
     - 4, 0, 1, 2, 0, 3 (10)
     - 2, 1, 0, 1, 2, 5 (11)
   * - sustained_perbank, 36-cycle slots (extra bench)
     - 6
     - 0
   * - workload, banks=worst
     - 2,042
     - 2,042

The front unit bench gives 10.76 cycles a bundle at ingress (10.77 before),
and the four-state reset check passes.
