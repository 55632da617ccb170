Global placement diverging on the capture fences
================================================

Without ABC's buffers, global placement stopped twice, first with the placer's
timing-driven changes kept and then with them virtual::

   [WARNING GPL-0323] Divergence detected between consecutive iterations
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
   increasing relative to minimum,and the HPWL has significantly worsened.

Diagnosis
---------

The placer runs one Nesterov region for each fence group beside the top-level
region. Each capture fence holds 257 flops in 151 um2, and its overflow
settled near 0.2 within a few dozen iterations, while the top-level region
still stood at 0.97 (its density penalty grows slowly from 1e-13). The fence
regions then oscillated, their wirelength grew, and the divergence check
fired. The first placement had passed through the same phase only by chance.

Keeping the flops fixed inside their fences did not help: a region with no
movable cell stops at once::

   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being -nan.

Fix
---

The capture flops are now placed by script before global placement
(``flow/capture.tcl``): each goes to the free slot of its fence nearest the x
of its own pin, avoiding the taps, and is held FIRM. The fences are lifted for
global placement and restored, with the same boxes and members, before
detailed placement, so that the legaliser keeps every other cell out of them.
The farthest capture flop now lies 0.51 um in x from its pin.

.. list-table::
   :header-rows: 1

   * - run
     - global placement
     - WNS (ps)
     - TNS (ps)
     - place stage (min)
   * - fences as placement groups, ABC buffers
     - passed
     - -23.8
     - -186
     - 25
   * - fences as placement groups, no ABC buffers
     - GPL-0307
     - 
     - 
     - 
   * - capture flops placed by pin, fences lifted
     - passed
     - 6.1
     - 0
     - 13
