================================
Leichhardt-VCD integration notes
================================

The Leichhardt-VCD slice is a hard ASAP7 block, one of four slices of the streaming-log offload ASIC.
It takes one port's tagged rows on a 128-bit AXI4-Stream and sends column batches on a second one, both on the south edge, where the DMA hub abuts.
The APB port, the clocks, the resets and the scan ports are on the west edge.
The block is delivered in three revisions: the base, stepping B and B with the overlong flag.
They share the outline, the pins, the macro placement and the clock tree, so any revision can replace another in the chip without a floorplan change.

The base's figures in section Measured figures come from run 20, the signed-off layout of the current RTL, and from run 22, which built it again from an empty build folder with the same figures.
Stepping B's come from run 23, its ECO on run 22's final database, which the sign-off command passes (SIGNOFF PASS, 172 cells added and none moved).
The flag revision's figures come from run 17, its ECO on stepping B's final route of the RTL before the map commit mend, which the sign-off command does not pass: its run failed only the shift-mode hold of three D inputs of the new clear handshake, which the shift constraints now drop like the base's crossings, and the full run has not been repeated since.
The pin positions and the other sections' figures are run 17's, and the LEF of every later run equals run 17's, pin for pin.
Each measured figure is listed once, in section Measured figures, with the command that gives it, so that the final runs of the three revisions can fill the same table.


Outline and pins
================

The block is a rectangle of 1.5 to 1 with the long edge south.
The outline of each revision is given in section Measured figures.
The outline is fixed by the specification at 324.324 by 216.216 um, and the pin positions below are those of run 17's LEF view, the same as in run 15.
The LEF view of each revision gives the exact position of every pin.

Pins
----

The south edge carries both streams in the DMA hub's order, from west to east:

#. ``s_axis_tdata[0]`` to ``s_axis_tdata[127]``,
#. ``s_axis_tkeep[0]`` to ``s_axis_tkeep[15]``,
#. ``m_axis_tdata[0]`` to ``m_axis_tdata[127]``,
#. ``m_axis_tuser[0]`` to ``m_axis_tuser[15]``,
#. ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tready`` at the east end.

These 294 pins are on M5.
In run 17 they run from ``s_axis_tdata[0]`` at x = 4.188 um to ``m_axis_tready`` at x = 313.596 um, at a pitch of 1.056 um, with a wider step where an M5 power strap would cover a pin.

The west edge carries 103 pins.
All but ``clk`` are on M4 at a pitch of 0.624 um in the part of the edge below the west queue macros.
From south to north they are ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``, ``presetn``, ``pclk``, ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr`` and ``rst_n``, each bus from bit 0 upwards.
In run 17 they run from ``scan_in[0]`` at y = 4.188 um to ``rst_n`` at y = 67.212 um.
``clk`` enters on M6 near the middle of the west edge (y = 107.92 um in run 17), between two M6 straps, so that its trunk runs straight over the west queue macros to the centre of the core.

Supply pins and layers
----------------------

The supply pins ``VDD`` and ``VSS`` are the M9 straps of the block's grid.
Each net has 15 straps of 1.6 um, running north to south over the core at a pitch of 21.6 um, with the ``VSS`` strap 3.2 um west of each ``VDD`` strap.
In run 17 the straps span y = 2.151 um to 213.849 um, and the first ``VSS`` strap starts at x = 5.36 um.
The drop figures in section Measured figures assume that the chip's grid feeds every strap.

Signals use M1 to M7 inside the block, and M8 and M9 carry its power mesh.
No layer is left for chip wiring over the block.


Ports and budgets
=================

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 26 26

   * - Ports
     - Clock
     - Mode
     - Input delay, min and max
     - Output delay, min and max
   * - ``s_axis_*``, ``m_axis_*``
     - ``clk``
     - ``func``
     - 0 and 400 ps
     - 0 and 450 ps
   * - ``apb_*``
     - ``pclk``
     - ``func``
     - 0 and 4.5 ns
     - 0 and 4.5 ns
   * - every port
     - ``clk`` or ``pclk``
     - ``shift``
     - 0 and 4.0 ns
     - 0 and 4.0 ns

Each port is timed with a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF load.
The delays count from the mean clock arrival at the block's port registers, so the chip's tree must bring ``clk`` and ``pclk`` to the registers on the other side of each port at that arrival.
The mean arrival at each corner is the insertion in section Measured figures.
Stream inputs go straight into flops, and only ``s_axis_tready`` and ``m_axis_tready`` pass a few gates first.
Every output and every ready is driven from a register.
``rst_n``, ``presetn``, ``scan_in`` and ``scan_out`` have no budget in ``func``, and the block's constraints bound them to one period of their clock.


Clocks and resets
=================

``clk`` (1.0 GHz) and ``pclk`` (100 MHz) are asynchronous to each other in functional mode.
In scan shift mode the tester drives both clocks at 100 MHz in phase.
The shift constraints then drop the hold check of the D inputs of the registers that take data across the clocks, since every scan flop takes its scan input while ``scan_en`` is 1, and the chains' own steps between the clocks stay timed.
Periods, uncertainties and corners are given in the specification, section Clocks and crossings.

``rst_n`` and ``presetn`` are asynchronous, active-low inputs with no timing relation to either clock or to each other.
Each is synchronized inside the block, so after power-on the chip's reset controller may assert and release them at any time.
Both clocks must run during either reset.
``pclk`` may stop between APB transfers while neither reset is asserted, and sample ages count ``pclk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 8 ``clk`` cycles
     - clears every core register, including both maps, the queues and the batches in flight, and keeps the APB registers
   * - ``presetn``
     - 4 ``pclk`` cycles
     - clears CTRL, COMMIT_PENDING and the sampled status, and keeps MAP and every core register

At power-up both resets must be asserted together, and ``rst_n`` must be released no earlier than ``presetn`` has been low for its minimum length.
The registers of the APB domain power up at random, and an unreset commit request could otherwise reach a core that has already left reset.
The testbench releases both resets together at power-on.
While the core is in reset, ``s_axis_tready`` and ``m_axis_tvalid`` are low, and while the APB domain is in reset, ``apb_pready`` is low.
A short core reset may not show in STATUS.CORE_IN_RESET (interface document, section Resets). Where firmware needs to see the reset, the reset controller holds ``rst_n`` low long enough for it to show.
With ``test_mode`` = 1 both resets follow their pins directly.
The rules are the same in all three revisions.


Power
=====

The static IR drop of the block, within 3% on each rail, counts from its M9 supply pins with ideal supplies there.
The drop in the chip's grid above those pins adds to it and belongs to the chip's budget.
Power is taken on the testbench's sustained workload at the typical corner.
The block's power and drop are estimates, because the memories' share is the assumed 4 mW for each of the 6 queue macros and 6 mW for each of the 4 column macros.


Measured figures
================

``make signoff`` gives every figure below for each revision.
The insertion and skew come from the project's clock report, ``reports/clock_report.txt`` in the revision's build folder, which ``make views`` writes and ``make clock-report`` writes again and holds to its limits.
The others are figures of the sign-off command's run of the revision (``report.json`` in ``build/signoff/lvcd.full``, ``lvcd_b.full`` or ``lvcd_b_flag.full``), under the names in the last column.

.. list-table::
   :header-rows: 1
   :widths: 34 15 12 12 27

   * - Figure
     - Base
     - Stepping B
     - B with flag
     - Source
   * - Die
     - 324.324 x 216.216 um, run 20
     - 324.324 x 216.216 um, run 23
     - 324.324 x 216.216 um, run 17
     - ``die_width_um``, ``die_height_um``
   * - ``clk`` insertion at the port registers, ``func``, SS and FF
     - 379.4 and 224.5 ps, run 22
     - 379.2 and 224.4 ps, run 23
     - 402.6 and 238.6 ps, run 17
     - clock report, mean
   * - ``clk`` skew at the port registers, ``func``, SS and FF
     - 22.9 and 14.3 ps, run 22
     - 23.5 and 14.7 ps, run 23
     - 16.0 and 14.9 ps, run 17
     - clock report, skew
   * - ``pclk`` insertion at the port registers, ``func``, SS and FF
     - 129.8 and 73.1 ps, run 22
     - 129.8 and 73.1 ps, run 23
     - 125.5 and 70.9 ps, run 17
     - clock report, mean
   * - ``pclk`` skew at the port registers, ``func``, SS and FF
     - 8.6 and 6.0 ps, run 22
     - 8.6 and 6.1 ps, run 23
     - 17.4 and 14.3 ps, run 17
     - clock report, skew
   * - ``clk`` skew at the port registers, ``shift``, SS and FF
     - 70.3 and 56.2 ps, run 22
     - 69.5 and 56.3 ps, run 23
     - 54.5 and 42.9 ps, run 17
     - clock report, skew
   * - Setup slack, ``func``, SS
     - 10.3 ps, run 20 (estimate)
     - 12.1 ps, run 23 (estimate)
     - 10.8 ps, run 17 (estimate)
     - ``setup_slack_func_SS_ns``
   * - Hold slack, ``func``, FF
     - 7.9 ps, run 20
     - 8.5 ps, run 23
     - 7.9 ps, run 17
     - ``hold_slack_func_FF_ns``
   * - Power, sustained workload, TT
     - 120.3 mW, run 20 (estimate)
     - 120.0 mW, run 23 (estimate)
     - 119.8 mW, run 17 (estimate)
     - ``power_mw``
   * - Static IR drop, ``VDD`` and ``VSS``
     - 1.20% and 1.13%, run 20 (estimate)
     - 1.20% (8.39 mV) and 1.13% (7.92 mV), run 23 (estimate)
     - 1.20% (8.39 mV) and 1.13% (7.92 mV), run 17 (estimate)
     - ``ir`` items ``drop/VDD``, ``drop/VSS``

The clock skew in ``shift`` is held to the specification's figures for that mode, 90 ps at SS and 60 ps at FF.
The base's figures come from ``signoff run signoff/lvcd.toml --record`` with ``--out build/signoff/lvcd.r20`` and its clock figures from the clock report of run 22, which equals run 20's.
Stepping B's come from ``signoff run signoff/lvcd_b.toml --record`` with ``--out build/signoff/lvcd_b.r22``, and its clock figures from ``make own-checks-b`` on the same database.
The flag revision's come from ``signoff run signoff/lvcd_b_flag.toml --record`` with ``--out build/signoff/lvcd_b_flag.r17``, its hold figures from the rerun of the timing checks with the mended shift constraints (``--out build/signoff/lvcd_b_flag.r17_shift``), and its clock figures from ``make own-checks-b_flag``.
The worst setup path of the base runs from lane 0's column word to column bank 3's write data, and stepping B's from lane 1's staging registers to its queue macro's write data; both are marked as estimates because sign-off marks every path that touches a macro so, and the macros' views are typical only.


Hand-off views
==============

``make views`` writes the views of the base into ``build/lvcd/views/``, and ``make eco-b`` and ``make eco-b_flag`` write those of the revisions into ``build/eco/b/views/`` and ``build/eco/b_flag/views/``.
Every revision's views have the same file names, because the module is ``lvcd`` in all three.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - File
     - Content
   * - GDS
     - ``lvcd.gds``
     - full layout with the standard cells and macros
   * - LEF
     - ``lvcd.lef``
     - outline, pins, obstructions on M1 to M7, supply pins on M9
   * - Liberty
     - ``lvcd_slow.lib``, ``lvcd_fast.lib``
     - timing model of the ports in ``func`` at SS (0.63 V, 100 C) and FF, with the clock insertion as clock tree path arcs
   * - Netlist
     - ``lvcd.v``
     - gate-level Verilog with the scan chains, the revision's ECO cells and the macros as instances, without taps and fillers
   * - SPEF
     - ``lvcd_slow.spef``, ``lvcd_fast.spef``
     - parasitics of the final layout for the SS and FF corners (ASAP7 has one extraction rule set, so both hold the same values)
   * - SDC
     - ``lvcd_func.sdc``, ``lvcd_shift.sdc``
     - the block's constraints of each mode, with the port budgets referred to a port register at the mean arrival of the routed tree

Each Liberty view is written in an OpenROAD session of its own, with one corner loaded, from the functional constraints without their driving cells, since the timing model would otherwise count the driver into every arc.
The LEF and both Liberty views of each revision are kept in the repository, in ``views/lvcd/``, ``views/lvcd_b/`` and ``views/lvcd_b_flag/``, and each names the step that wrote it in its first line or its ``comment`` attribute.
``make keep-views``, ``make keep-views-b`` and ``make keep-views-b_flag`` copy them there from the build, and sign-off compares the kept views with the ones it has just built.
The GDS, netlist and SPEF are built, never kept.
The views are kept from run 20 for the base, run 23 for stepping B and run 17 for the flag revision.

The views are timing and layout abstracts.
The Liberty views model the ports only, and timing that reaches a queue or column macro rests on the macros' typical-only views.
The kit's ``fakeram`` macros are stand-ins in the GDS, and the chip takes the memories' real views from their supplier.

Reading the views back
----------------------

``make read-views`` reads the views as an integrator would, and fails on a missing view or on any error while a view is loaded.
A small top of the chip's own (``tests/cases/lvcd_integrator.v``) instantiates the block.
OpenROAD loads it with the LEF and each Liberty view and checks that both name the same pins, and OpenSTA loads it with each Liberty view alone.
In each session the budgets of ``lvcd_func.sdc`` are set on the top's ports against a clock whose registers see the edge at the block's mean insertion, and the worst setup and hold path of each port group is timed.
OpenSTA then reads the netlist with each mode's SDC and the SPEF of the slow corner, and with ``lvcd_func.sdc`` and the SPEF of the fast corner.

In run 17 (``make own-checks NUM_CORES=6`` on the final database after the last routed-database fixes) every group met its budget through the Liberty views.
The netlist with ``lvcd_func.sdc`` and the SPEF gave 7.5 ps of setup and 32.5 ps of hold slack at SS, the sign-off figures.
With ``lvcd_shift.sdc`` it gave 4,359.0 ps of setup and 33.7 ps of hold slack against sign-off's 32.5 ps at SS, because OpenSTA passes no clock edge through the lane clock gates while ``scan_en`` is held at 1, and so leaves the lane registers untimed in ``shift``.
A chip that times ``shift`` flat in OpenSTA must time the lanes' scan paths some other way.

Stepping B's views (``make own-checks-b`` on its final database of run 17) gave every figure of the table below within 0.3 ps, and its netlist gave 12.5 ps of setup and 32.5 ps of hold slack at SS with ``lvcd_func.sdc`` (sign-off's figures) and 4,310.0 ps and 33.7 ps with ``lvcd_shift.sdc``.

.. list-table:: Worst slack through the Liberty views of run 17, in ps (estimates where a macro is on the path)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Port group
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - Row stream in
     - 279.1
     - 155.8
     - 430.3
     - 69.4
   * - Row stream out (``s_axis_tready``)
     - 232.9
     - 250.5
     - 367.8
     - 139.8
   * - Column stream out
     - 259.8
     - 153.8
     - 394.2
     - 74.6
   * - Column stream in (``m_axis_tready``)
     - 118.5
     - 156.0
     - 319.5
     - 75.0
   * - APB in
     - 4734.6
     - 82.5
     - 5093.5
     - 30.2
   * - APB out
     - 5245.7
     - 154.1
     - 5365.1
     - 75.2

The Liberty views carry no on-chip variation.
They are written with the functional constraints loaded, derates included, but their port figures match the block's flat timing without its 5% derates far more closely than with them.
``make read-views`` therefore also times the same port groups flat, with the netlist, the SPEF and ``lvcd_func.sdc`` at each corner.
On run 17 (``make read-views NUM_CORES=3`` on the base's final views) the views read up to 71 ps more setup slack at SS and up to 39 ps more hold slack at FF at the block's inputs than the flat timing did:

.. list-table:: Worst slack of run 17's base in ps, through the Liberty views and flat (estimates where a macro is on the path)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Port group
     - Setup SS, views
     - Setup SS, flat
     - Hold FF, views
     - Hold FF, flat
   * - Row stream in
     - 279.1
     - 219.0
     - 69.4
     - 32.9
   * - Row stream out (``s_axis_tready``)
     - 232.9
     - 252.9
     - 139.8
     - 118.0
   * - Column stream out
     - 259.8
     - 281.1
     - 74.6
     - 59.6
   * - Column stream in (``m_axis_tready``)
     - 118.5
     - 47.7
     - 75.0
     - 36.3
   * - APB in
     - 4734.6
     - 4684.7
     - 30.2
     - 19.0
   * - APB out
     - 5245.7
     - 5263.7
     - 75.2
     - 55.7

With the derates set to 1 in a scratch copy of the flat session, the flat figures at the inputs came within 12 ps of the views' (column stream in 109.5 ps of setup at SS and 63.9 ps of hold at FF, for example), so the derate accounts for most of the difference there.
The chip must time the block's ports flat, with the netlist and SPEF, or take the views with a margin of at least 71 ps for setup and 39 ps for hold at the ports.
Run 15's views had shown the same optimism, 52.3 ps of hold at FF at the worst row stream input against 1.1 ps flat.

Revisions
=========

Stepping B is an ECO on the routed base, and the flag revision is an ECO on stepping B.
Each adds at most 200 cells and moves at most 400, keeps the macros and the clock tree, and hooks its new flops onto existing leaf buffers and scan chains.
The ports, their budgets, the reset rules and the register map outside OVERLONG are the same in all three.

.. list-table::
   :header-rows: 1
   :widths: 20 26 27 27

   * - Item
     - Base
     - Stepping B
     - B with flag
   * - Acceptance of a field group
     - the whole group, once every slot has room
     - every held slot ahead of the first held slot without room, the rest held in the ingest register
     - as stepping B
   * - OVERLONG at 0x080
     - reads 0, without error
     - reads 0, without error
     - one sticky flag per lane, cleared by writing 1, a write while a clear crosses completes with PSLVERR
   * - Cells added and moved against the revision below (run 17)
     - none
     - 134 added (132 and 2 delay buffers), 86 removed, none moved
     - 177 added (174 and 3 buffers), 6 removed, 1 moved (a buffer legalized after a wider threshold-voltage variant)
   * - Sign-off configuration
     - ``signoff/lvcd.toml``
     - ``signoff/lvcd_b.toml``
     - ``signoff/lvcd_b_flag.toml``
   * - Views
     - ``build/lvcd/views``
     - ``build/eco/b/views``
     - ``build/eco/b_flag/views``

The values, their order, the columns, the batches and the counters at the ports are the same in every revision, and only the cycle in which a group is accepted differs (specification, section Stepping B acceptance).
The flags, their age when read and the clear handshake are given in the interface document, section OVERLONG in the flag revision.


Scan and test
=============

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``, shifted with ``scan_en`` and ``test_mode`` at 1.
In functional use both must be tied or driven to 0.
The scan flops have only an inverting output, and a chain can therefore invert between its ends.
Run 17's base has 8 chains of 1,975 or 1,976 flops, and the late changes add their flops to the existing chains: stepping B's has 8 chains of 1,975 to 1,977 flops (15,807 scan flops, ``make own-checks-b``).


Firmware rules
==============

#. After power-up the MAP registers are undefined. Write all 16 entries before the first commit.
#. Bring the slice up with CTRL.ENABLE = 0. Write the map, write CTRL.COMMIT, wait for STATUS.COMMIT_PENDING = 0, and then set ENABLE, so that the map applies from the first batch.
#. Write MAP only while COMMIT_PENDING is 0, and check PSLVERR. A refused write changes nothing.
#. A commit applies at a batch boundary, and replaces a committed map that has not applied yet. To know which batch it reaches, commit while the row stream is idle (interface document, section Map and commit).
#. After each core reset, wait for STATUS.CORE_IN_RESET = 0 and commit again. CTRL.ENABLE is kept across a core reset, so rows that arrive before the new map applies are taken under an empty map and their fields are dropped, unless the core copied the earlier staged map as it left reset (interface document, section Concurrent requests). Where those rows matter, clear ENABLE before the core reset and set it again once the new commit has been acknowledged.
#. After an APB reset, ENABLE and COMMIT_PENDING are 0 and MAP is kept. A commit in flight may have been applied or dropped. Commit again before setting ENABLE.
#. ROWS, BATCHES, DROPPED, KEEP_ERROR and TRUNCATED are samples that lag the core by up to the age given in the interface document, section Sampled fields. Read final values once the slice is idle and that time has passed. KEEP_ERROR and TRUNCATED clear only on a core reset.
#. Give each tag one entry. With duplicates the lowest entry wins, and a lane named only by a losing entry stays enabled and sends columns of zeros.
#. In the flag revision OVERLONG holds one sticky bit per lane, cleared by writing 1. In the other revisions it reads 0.
