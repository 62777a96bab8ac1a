Run 6: lane restructured for timing, global placement
=====================================================

Commit "Restructure the lane's staging read, packer and decoder for timing", ``make place NUM_CORES=6``
and ``make check-floorplan``. The first attempt stopped in the outline sizing:

.. code-block:: text

   [ERROR FLW-0020] no core of 8-row steps fits an outline of 1.5 to one

One 8-row step of core height moves the top margin by about 4.3 um, and the window for it was 8 rows
(2.16 um) wide, so about half of all cell areas found no outline. The window is now 16 rows (commit "Widen
the top-margin window"), and the run went on: floorplan 4.4 minutes, global placement 15.8.

.. image:: r04_placement.png

The lane changes move the staging read ahead of the wide byte muxes, cut the decoder's boundary search
into shallower steps and register the byte enables toward the queue macro.

.. code-block:: text

   mode func, corner SS, global placement, placement parasitics
   setup WNS -188.3 ps
   setup TNS -73164.1 ps
   utilization 47.6% (31835 um2 of cells and macros in 66866 um2 of core)

   start -> end                                 endpoints   worst ps
   u_ingest -> u_ingest                               872     -188.3
   u_column_buffer -> u_packer                        152      -99.1
   u_ingest -> u_crossbar                              84      -72.3
   lane.u_decode -> lane.u_decode                      36      -71.7
   lane.u_queue -> lane.u_decode                      558      -52.2
   lane.u_queue -> lane.u_queue                        10      -23.5
   lane.u_input -> lane.u_decode                     165      -20.6
   lane.u_decode -> lane.u_queue                        5      -12.8

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 6
   * - Setup WNS
     - -215.1 ps
     - -188.3 ps
   * - Setup TNS
     - -644.8 ns
     - -73.2 ns
   * - Worst lane path
     - -215.1 ps
     - -71.7 ps
   * - Cells at synthesis
     - 120,559
     - 130,259
   * - Flops
     - 13,591
     - 14,683
   * - Outline
     - 315.684 x 210.456 um
     - 323.460 x 215.640 um

The worst path now starts at the ingest's credit counter ``u_ingest.credits[1]`` and ends at the boundary
search's ``u_search.start[3]``: the accept decision stalls the field-start register, and the picture shows
why it is long. The input register and boundary search sit above the row-stream pins in the south-west,
while the ingest register and its credits sit beside the crossbar in the centre, so the stall crosses
about 150 um (a 162 ps buffer on the way). The column buffer's read select into the packer (-99 ps) is the
next group. The lane groups are now within 72 ps.

The cost is 9,700 more cells, mostly flops of the registered byte enables and the split boundary search.
The mutants check on this RTL caught 25 of 30 (bar 26) and 18 of 20 in control logic; the survivors are
listed in the pending list.

``make check-floorplan`` passed all 19 items, with 8 chains of 1,835 to 1,836 flops.

Not checked: hold, congestion and everything after global placement.
