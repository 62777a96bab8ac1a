Run 7: lane paths shortened, global placement
=============================================

Commit "Shorten the lane's staging, search and prefix-sum paths", ``make place NUM_CORES=6``,
``make check-floorplan`` and ``make early``. Synthesis took 6 minutes, the floorplan 4 and global placement
15 (peak 2.5 GB).

.. image:: r05_placement.png

The lane now reads staging from entry 0, finds varint ends with a one-hot search instead of a chain of
length decodes, keeps the prefix sum as carry-save halves up to one resolving adder, and writes its output
FIFO as a ping-pong pair. The bench gives the same figures as before (16.000 bytes and 4.000 values a cycle,
latency 15).

.. code-block:: text

   mode func, corner SS, global placement, placement parasitics
   setup WNS -170.7 ps
   setup TNS -17694.3 ps
   utilization 47.5% (31785 um2 of cells and macros in 66934 um2 of core)

   start -> end                                 endpoints   worst ps
   u_ingest -> u_ingest                               322     -170.7
   u_crossbar -> lane.u_input                          18      -30.2
   u_column_buffer -> u_packer                        169      -29.7

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 7
   * - Setup WNS
     - -188.3 ps
     - -170.7 ps
   * - Setup TNS
     - -73.2 ns
     - -17.7 ns
   * - Worst lane path
     - -71.7 ps
     - -30.2 ps
   * - Cells at synthesis
     - 130,259
     - 130,509
   * - Cells placed
     - 131,479
     - 130,879
   * - Outline
     - 323.460 x 215.640 um
     - 323.784 x 215.856 um

Every lane group is now within 31 ps, and the column buffer to packer group fell from -99 ps to -30 ps
because the lanes no longer pull the column macros' logic apart. What is left is the ingest's accept
decision. The worst path starts at the credit counter ``u_ingest.credits[0]``, takes 415 ps through the
room compare and the accept OR, and then 670 ps through five buffers to the hold enable of the ingest
register ``u_ingest.u_rows.group_data``:

.. code-block:: text

    68.2  414.6 v _161527_/Y (OR5x2_ASAP7_75t_L)
    91.0  505.6 v place21165/Y (BUFx5_ASAP7_75t_R)
   125.1  630.7 v place21164/Y (BUFx5_ASAP7_75t_R)
   127.1  757.8 v place21163/Y (BUFx5_ASAP7_75t_R)
   136.7  894.4 v place21162/Y (BUFx2_ASAP7_75t_R)
   123.6 1018.0 v place21161/Y (BUFx5_ASAP7_75t_R)
    67.6 1085.6 v _162186_/Y (AND2x2_ASAP7_75t_R)

The ingest register sits in the centre beside the crossbar while the stall that holds it is decided from
counters that the placer keeps near the extraction stage in the south-west. The picture shows the ingest
(blue) both along the south edge and in the centre. The accept decision must be computed next to the
register that it holds, or from registered room levels, which is the next change.

``make check-floorplan`` passed all 19 items, with 8 chains of 1,856 to 1,857 flops. Hold, congestion and
everything after global placement were not checked in this run.
