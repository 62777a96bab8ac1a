Run 14: global route with layer adjustments, and a clean detailed route
=====================================================================

Run 14 took run 10's clock tree (run 8's placement, the tree database that run 12 also routed) through the
global route of commit "Global route: repair 20% under the slew and capacitance limits, since run 12 left
17 pins over 320 ps after routing" and then the detailed route, fill, final report and GDS with the commands
of ``make grt``, ``make route`` and ``make final``, started by hand in a scratch folder from that tree
database (global route at 8 threads, detailed route at 11, jemalloc preloaded).

Global route
------------

Two settings changed against run 12. The layer adjustments of run 13 (0.55 on M2, 0.45 on M3, 0.35 on M4,
0.15 on M5 to M7) replace the platform's flat 0.25, and the repair of this stage works 20% under the slew
and capacitance limits, because run 12 came out of routing with 17 pins over the 320 ps slew limit.
The global route again had no overflow, and it moved a third of the M2 demand to M5 and M6:

.. list-table::
   :header-rows: 1

   * - Layer
     - Run 10 demand
     - Run 14 demand
     - Run 14 usage
   * - M2
     - 558,218
     - 372,711
     - 47.5%
   * - M3
     - 670,633
     - 532,129
     - 41.3%
   * - M4
     - 458,374
     - 481,836
     - 41.6%
   * - M5
     - 154,702
     - 292,004
     - 16.6%
   * - M6
     - 136,919
     - 282,953
     - 21.9%
   * - M7
     - 5,837
     - 16,954
     - 1.2%

Total wire length was 1,429,809 um against 1,424,232 um in run 10. The repair found 145 slew violations
(202 buffers in 128 nets), then 2,075 setup endpoints, repaired to a worst slack of +0.2 ps on the flow's
constraints, and 1,656 hold endpoints, repaired with 1,486 hold buffers to +20.0 ps:

.. code-block:: text

       final |      10 |     411 |       86 |      3 |    10 |    +0.0% |    0.197 |   -97982.1 |        0.0 |      0 | gen_lane\[0\].u_lane.u_queue.u_sram.u_macro/wd_in[239]
       final |       0 |    1486 |            0 |    +0.6% |  20.011 |   0.000 | gen_lane[5].u_lane.u_decode.running_sum[31]$_DFFE_PP_/SI
   [INFO RSZ-0032] Inserted 1486 hold buffers.

As in run 10, the hold repair stood at -30.5 ps on the same scan input for about 1,100 of its iterations
before it went on. The stage took 76 minutes (pin access 10, global route 6, repair 56) and 4.9 GB. The
flow's own report on the written database gave setup -5.8 ps (three endpoints, the worst a scan output in ``func``)
and hold +19.6 ps at FF.

SRAM clock trim
---------------

Run 12's worst paths ran into the column banks, whose clocks lead the lanes' word registers by about 115 ps.
A stage that added buffers ahead of a macro's clock buffer, while the macro's input setup was short and its
output setup and input hold left room, was tried after this global route, in a session of its own with a
fresh global route. It added nothing. At FF the macro inputs kept only 17 to 55 ps of hold, against the
60 ps that the stage kept, so no macro clock can come later without hold buffers at its inputs:

.. code-block:: text

   [INFO FLW-0071] round 0 u_column_buffer.gen_bank\[3\].u_sram.u_macro: input setup -107.3 ps, output setup 369.1 ps, input hold 54.5 ps
   [INFO FLW-0072] added 0 buffers ahead of the sram clock buffers

Its fresh global route also read other setup slacks than the stage that it followed (bank 3's inputs at
-107 ps, where the written database gives -5.8 ps as the worst of all endpoints), so its database was set
aside, the stage was taken out of the flow again, and the detailed route started from the global route's
own database.
