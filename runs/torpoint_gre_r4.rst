torpoint_gre r4: placement of the RTL with plane links and pin registers
========================================================================

The RTL changed for the paths of r2 (plane links, per-bank slice registers,
a self-clearing merge chain, pin registers on the command, DMA and host
ports, a two-stage multiply). This run placed it (commit bf0589b) with the
partition row closed to cells: the taps in the row were removed after the tap
step and the channels beside, between and above the partitions got hard
blockages.

1 What failed
-------------

With the hard blockages in place before global placement, the placer's
routability mode read the band as 47 times its routing target, swelled the
cells to a target density of 2.1 and stayed at an overflow of 0.55 after 620
iterations. The run was stopped. With the blockages made hard only after
global placement, the first repair (repair_design) found 22,553 long wires,
inserted 66,055 buffers in 20,208 nets, and detailed placement failed:

.. code-block:: text

   [ERROR DPL-0036] Detailed placement failed, 105423 sites short: fixed
   cells, blockages and regions leave too few where these cells may stand.

Repair buffers join no placement group, and the groups' regions covered
the band and the slice channels, where those buffers belong.

With the regions released before repair, detailed placement passed, but
placed as it stood the worst path ran from u_merge.u_west_mid to
u_merge.u_west_end (about 100 um apart) in -1,713 ps through 36 buffers that
wandered along the south strip from x = 97 to 447 um and back. The scan
chains had been stitched on the first global placement (without pins); the
final global placement then moved the cells, so a flop's scan hop reached
across the die and repair buffered the shared part of the net.

2 Fixes carried into r5
-----------------------

* Scan chains are stitched on the final global placement
  (POST_GLOBAL_PLACE_TCL).
* The placement regions steer global placement and are released before the
  first repair (repair_room.tcl), together with closing the partition row.
* The placer's routability and timing modes are off; congestion is judged
  at the global route.

3 Figures
---------

==============================  ==================
item                            r4 (as placed)
==============================  ==================
worst setup slack, slow         -1,712.7 ps
failing endpoints               4,485
repair_design buffers           66,055
==============================  ==================
