Run 8: registered room levels in the ingest, global placement
==============================================================

Commit "Register the ingest's room levels, add a skid after the rows stage, copy spine and read selects",
``make place check-floorplan BUILD=build/tcore NUM_CORES=6``. Synthesis, floorplan and global placement
took 6, 4 and 16 minutes. The same RTL placed at four threads in another build gave an identical timing
report, and an earlier revision of these changes placed twice gave identical reports.

.. image:: r07_placement.png

Run 7 left the ingest's accept decision at -170.7 ps: 415 ps of credit compare, then 670 ps through five
buffers to the hold enable of the ingest register. Four changes answer the groups of run 7:

* The ingest register holds, for each slot and lane, the needed credit level as a one-hot vector, and
  the credits are held as levels, so the room check is one AND-OR of registers. Both outcomes of the next
  credit update are computed ahead.
* A skid register after the rows logic takes the group behind a waiting ingest register. The search and
  extraction stall on its registered full flag, held in six copies, so ``group_ready`` drives only the
  ingest register and the flag.
* Each lane has its own copy of the spine's valid and lane fields (``u_crossbar -> lane.u_input``,
  -30.2 ps, started with a 124.5 ps clock-to-output and a 61.8 ps buffer).
* The column buffer's read select is one-hot in four copies, one for each 32 data bits
  (``u_column_buffer -> u_packer``, -29.7 ps, had about 490 ps of buffering).

.. code-block:: text

   mode func, corner SS, global placement, placement parasitics
   setup WNS -20.5 ps
   setup TNS -1278.7 ps
   utilization 47.5% (32064 um2 of cells and macros in 67533 um2 of core)

   start -> end                                 endpoints   worst ps
   lane.u_input -> lane.u_decode                      176      -20.5
   lane.u_input -> lane.u_queue                         1       -8.0

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 8
   * - Setup WNS
     - -170.7 ps
     - -20.5 ps
   * - Setup TNS
     - -17.7 ns
     - -1.3 ns
   * - Cells at synthesis
     - 130,509
     - 132,668
   * - Flops
     - 14,851
     - 15,424
   * - Cells placed
     - 130,879
     - 132,664
   * - Outline
     - 323.784 x 215.856 um
     - 323.352 x 215.568 um

Every violating path now lies inside a lane, from the staging's ``take_first`` into the decoder's byte
buffer, within the target of -50 ps. The lane files did not change between runs 7 and 8, so the lane paths
moved from -30.2 ps only because the placement moved. The thinnest passing margins are
``m_axis_tready`` into the packer (+4.6 ps) and the search output registers (+21.3 ps).

``make check-floorplan`` passed all 20 items, with 8 chains of 1,928 flops. The bench gives 16 bytes and
4 values a cycle and 15 cycles of latency as before, and the mutants check passes at 26 of 30 with 20 of
20 in control logic. Hold, congestion and everything after global placement were not checked in this run.
