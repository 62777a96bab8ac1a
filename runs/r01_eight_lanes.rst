Runs 1 and 2: first synthesis and placement at eight lanes
==========================================================

Both runs took the full-size RTL with ``LANES`` = 8 through synthesis, the floorplan and global placement
(``make place``, 4 threads). The RTL was not yet committed. It lies between the commits "Add the full-size
RTL of every unit" and "Finish the lane", and run 2 also adds ``SYNTH_ARGS = -noabc``. Timing is the
flow's own report in ``func`` at SS with placement parasitics, before any repair after placement.

Cell count
----------

The synthesized netlist of run 2, from ``flow/cell_report.tcl``:

.. code-block:: text

   class           cells     area_um2
   flops           17205       5017.0
   clock_gates         8          2.1
   logic          108440      11507.9
   buffers         16852       1233.5
   inverters        9359        409.7
   macros             12      18066.7
   total          151877      36236.9

One lane is about 13,000 cells (1,750 flops, of which the decoder's two read slots take 512). Eight lanes
alone are therefore about 104,000 cells, and the whole design is three times the planned 50,000 cells.
Within the accepted range of 6 to 8 lanes, six come nearest the plan, so ``LANES`` was set to 6
(run 3). Reducing the lane itself is still open.

Timing
------

.. code-block:: text

   run 1  setup WNS -270.7 ps  TNS -1252001.7 ps  utilization 48.8%
   run 2  setup WNS -207.8 ps  TNS  -603023.4 ps  utilization 48.7%

   violating endpoints by start and end unit (run 2)
   start -> end                                 endpoints   worst ps
   lane.u_decode -> lane.u_decode                    1239     -207.8
   u_column_buffer -> u_packer                         71     -172.8
   lane.u_input -> lane.u_decode                     4073     -161.1
   lane.u_input -> lane.u_queue                      2144     -157.5
   lane.u_input -> lane.u_input                       812     -117.5
   u_column_buffer -> u_column_buffer                 222     -117.4
   lane.u_decode -> u_column_buffer                   126     -102.4
   u_ingest -> u_ingest                               332      -62.8

The worst path of run 2 runs from ``gen_lane[0].u_lane.u_decode.restart_first`` through about 24 gate
levels of the varint boundary search and the upper half of the prefix sum to
``upper_second_carry[0]``. The column buffer's read select fans out through three buffers to the 128-bit
read mux (238 ps in one buffer) ahead of the packer's hold mux. Both are RTL structure, so the next step is
RTL work on the lane decode, the lane input's byte enables and the read select, not flow settings.

The picture of run 2's placement showed each lane's logic spread over the north half between the queue
macros, and the column buffer's arbiters drawn east of the column pairs by the lanes that they serve.

What was not checked
--------------------

No repair, clock tree or routing ran. Hold, congestion and routing were not looked at.
