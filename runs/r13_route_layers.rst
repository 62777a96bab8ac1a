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

Detailed route
--------------

The router started from the global route's own database, at 11 threads under jemalloc, with the flow's
iteration limit. Its first pass ended with 46,049 violations in 37 minutes, against 62,319 in 79 minutes on
run 10's global route, and the passes after it converged:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Minutes
   * - 0
     - 46,049
     - 37
   * - 1
     - 7,140
     - 45
   * - 2
     - 5,336
     - 30
   * - 3
     - 187
     - 12
   * - 4
     - 30
     - 1
   * - 5 to 54
     - 16
     - about 1 each
   * - 55 to 63
     - 10
     - about 1 each

The route took 3 hours 14 minutes with a peak of 47.2 GB (pass 0 reached 46 GB, as in run 12), so the
detailed route must still run alone. The antenna check after it found no violation. The flow's
limit of 64 passes ended the route with 10 violations, after the 16 of pass 5 had stood for fifty passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10.
   Viol/Layer          M4     M5
   Metal Spacing        4      0
   Rect Only            0      6

The ``Rect Only`` markers (twelve on M5 and M6 after pass 5, six on M5 at the end) lie on the clock
trunk, nets ``clk`` and ``net27185``, each a few tens of nanometres wide. The trunk carries a
double-width rule, and the likely cause is a shape that is not a rectangle where a wide wire joins its
vias, which was not examined in the layout. Passes 0 to 2 showed 36 such markers, the same count as both
passes of run 12. The four M4 spacing markers lie at
the pin edges of the queue macros of lanes 0, 1, 4 and 5, each between the macro and bit 0 of the read
data of the next macro in the same stack, whose wire runs along the macro edge.

.. image:: r13_routing.png

The picture is the final report's routing view, shrunk by ``scripts/shrink_picture.py``. Unlike run 12's, it
shows no crowd of violation markers over the lane logic.

.. image:: r13_congestion.png

Final database
--------------

Fill, the final report (12.5 minutes) and the GDS followed with the flow's settings. The flow's own timing
report on the final database and its extracted parasitics (``flow/report_timing.tcl``, ``func``):

.. code-block:: text

   setup slow: worst -12.3 ps, total -271.7 ps, 51 failing endpoints
   hold fast: worst 1.0 ps, total 0.0 ps, 0 failing endpoints
   standard cells 145053, of which buffers 27679

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 14
   * - Router violations
     - 12,659
     - 10
   * - Routing time
     - 1 h 43 min, two passes
     - 3 h 14 min, 64 passes
   * - Setup at SS, flow's report
     - not taken
     - -12.3 ps, 51 endpoints
   * - Setup at SS, sign-off
     - -33.4 ps, 152 endpoints
     - -12.3 ps, 51 endpoints
   * - Hold at FF, flow's report
     - not taken
     - +1.0 ps
   * - Standard cells
     - 145,110
     - 145,053

The flow's drop analysis in the final report gave 2.64% on VDD and 2.51% on VSS, against the sign-off
command's 1.19% on run 12, with other sources. The reset input ``rst_n`` still runs through a chain of 28
hold buffers (about 800 ps) ahead of its synchronizer, which the flow's constraints ask for and the
functional ones do not.

Sign-off
--------

``signoff run signoff/lvcd.toml`` ran on run 14 in two parts beside each other:
``--only parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions`` (``-j 8``) and
``--only routing,antenna,lvs,placement,macros,grid,structure,size`` (``-j 4``). When this record was
written they had given:

.. code-block:: text

   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    7 of 7 items passed, 94 s
   PASS  placement    4 of 4 items passed, 104 s
   PASS  grid         7 of 7 items passed, 195 s
   PASS  macros       11 of 11 items passed, 371 s
   FAIL  lvs          7 of 8 items passed, 508 s
           fail pending/*: nothing fails under the pending row lvcd:lvs: remove the row
   OPEN  electrical   11 of 13 items passed, 1012 s
           fail slew/func/SS: 1 pins over; worst _160217_/C 0.3206 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 1017 s
   OPEN  slack        35 of 36 items passed, 1020 s
           fail setup/func/SS: -0.012312 ns (at least 0), gen_lane[3].u_lane.u_input.first_length[5]$_DFFE_PP_/QN to gen_lane[3].u_lane.u_queue.u_sram.u_macro/wd_in[203]; 51 of 32994 endpoints miss, by 0.2717 ns in all
   PASS  corners      11 of 11 items passed, 1020 s
   FAIL  exceptions   3 of 4 items passed, 2000 s
           fail pending/*: nothing fails under the pending row lvcd:exceptions: remove the row
   PASS  constrained  19 of 19 items passed, 2000 s
   PASS  clocks       16 of 16 items passed, 2001 s
   PASS  sdc          21 of 21 items passed, 2001 s

LVS and exceptions pass on their own items, so their pending rows were removed. The worst slacks of the reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - func
     - -12.3 ps
     - +303.8 ps
     - +28.9 ps
     - +1.1 ps
   * - shift
     - +4,287.9 ps
     - +4,931.3 ps
     - +28.9 ps
     - +1.1 ps

The 179 crossing inputs that failed hold in shift in run 12 are no longer checked for hold, since the
shift constraints drop that check on D inputs that capture nothing while ``scan_en`` is 1. The sign-off
setup figure equals the flow's own, where run 12 read 19 ps worse at sign-off than at global route.

``scripts/clock_report.tcl`` on the final database: ``func`` skew at the port registers 18.9 ps at SS and
17.8 ps at FF, insertion 424 ps at SS; ``shift`` skew 81.9 ps at SS and 53.6 ps at FF, which fails the 30 ps
target as in run 12. The macro clocks lead the mean port-register arrival by 66 to 107 ps at SS in ``func``.

Not done
--------

The routing and antenna checks had not reported when this record was written. DRC, crossings, equivalence, gate-level simulation, power and IR drop were not run on
run 14, and no ``--record`` run was made. No hand-off views were written for run 14, and of the project's
own checks only the clock report ran on its final database. The hold repair ahead of ``rst_n``, the trunk's ``Rect Only`` markers and the M4
markers at the queue macros are the next changes to the flow.
