Run 3: six lanes, global placement
==================================

``LANES`` = 6 from commit "Set LANES to 6 from the first synthesis", with the flow of commit "Add the ci
target" (``make place NUM_CORES=6``, then ``make check-floorplan`` and ``signoff run --early``). The run
took 34 minutes: Yosys 8.0, floorplan with macros, taps and grid 4.3, global placement 15.5.

.. image:: r02_placement.png

Cells coloured by unit: ingest blue, crossbar cyan, lanes dark and light green, column buffer orange,
packer red, register file violet, macros dark grey (the three queue macros of each side form one stack).

Cells and utilization
---------------------

.. code-block:: text

   class           synthesis          after global placement
   flops           13591              13591   4953.9 um2
   clock_gates         6                  6
   logic           86055              86055   9170.3 um2
   buffers         13313              15512   1447.6 um2
   inverters        7583               7583    337.0 um2
   physical            0               6530    190.4 um2
   macros             10                 10  14954.5 um2
   total          120559             129289  31055.5 um2

The outline is 315.684 by 210.456 um (1.5 to 1), sized to 46.00% at the floorplan of the synthesized
netlist, and 48.6% after global placement. Six lanes saved 31,318 cells against run 2, close to two lanes
of about 13,000 cells each and their share of the column buffer. The design is still 2.4 times the
planned 50,000 cells.

Timing
------

.. code-block:: text

   mode func, corner SS, global placement, placement parasitics
   setup WNS -215.1 ps
   setup TNS -644757.5 ps

   start -> end                                 endpoints   worst ps
   lane.u_input -> lane.u_queue                      1647     -215.1
   lane.u_input -> lane.u_decode                     3068     -205.6
   lane.u_decode -> lane.u_decode                     971     -173.4
   lane.u_input -> lane.u_input                      1146     -163.0
   lane.u_decode -> u_column_buffer                   145     -104.6
   u_ingest -> u_ingest                               478      -95.6
   u_ingest -> u_crossbar                              92      -88.7
   u_column_buffer -> u_column_buffer                  31      -77.0
   u_column_buffer -> lane.u_decode                   268      -61.5

The worst path starts at ``gen_lane[5].u_lane.u_input.stage_head[1]``, which drives three buffers in a
row (200 ps) before the staging read mux, and ends at the queue macro's ``wd_in[221]`` after 18 levels.
The column buffer's read select, worst in run 2, is now inside the lane groups' spread, because the
column buffer's own paths have more wire to spare with two fewer lanes.

The picture explains most of the wire delay: each lane's logic is spread over the whole north half
instead of lying between its queue stack and the column buffer, so the staging head, the byte enables and
the decoder's read slots cross 100 um or more. The next steps are placement regions for the lanes
beside their queue macros and RTL changes to the staging read and the decoder's boundary search.

Checks
------

``make check-floorplan`` passed all 19 items: utilization 46.00%, outline 1.5000 to 1, 10 macros in
their planned orientations on the grid, fixed, inside the core, at least 14 um from an edge and apart,
every supply pin on its net, 20 um pin channels with soft blockages, two low-density regions, 294 south
and 103 west pins in the DMA hub's order, signals on M2 to M7, 13,591 scan flops in 8 chains of 1,698 to
1,699 flops. ``signoff run --early`` on the placed database is recorded in the runs table.

Not checked: hold, congestion, legal placement and anything after global placement.
