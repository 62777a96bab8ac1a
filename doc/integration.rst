================================
Leichhardt-VCD integration notes
================================

The Leichhardt-VCD slice is a hard ASAP7 block, one of four slices of the streaming-log offload ASIC.
The DMA hub abuts its south edge, where both AXI4-Stream ports lie.
The APB port, the clocks, the resets and the scan ports are on the west edge.
It has a core clock ``clk`` and an APB clock ``pclk``, and it will be delivered in three revisions with the same outline, pins, macro placement and clock tree.
The outline is derived in the Leichhardt-VCD specification, section Floorplan, and the ports are specified in the Leichhardt-VCD interface document.


Pins
====

The south edge carries both streams in the DMA hub's order, from west to east:

#. ``s_axis_tdata[0]`` to ``s_axis_tdata[127]``,
#. ``s_axis_tkeep[0]`` to ``s_axis_tkeep[15]``,
#. ``m_axis_tdata[0]`` to ``m_axis_tdata[127]``,
#. ``m_axis_tuser[0]`` to ``m_axis_tuser[15]``,
#. ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tready`` at the east end.

These 294 pins are on M5, spread from the west end of the core at a pitch of 1.008 um, and moved by a track where an M5 power strap would cover them.

The west edge carries 103 pins.
All but ``clk`` are on M4 at a pitch of 0.576 um, in the part of the edge below the west queue macros, and from south to north they are ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``, ``presetn``, ``pclk``, ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr`` and ``rst_n``, each bus from bit 0 upwards.
``clk`` is the exception. It enters on M6 near the middle of the west edge, between two M6 straps, so that its trunk runs straight over the west queue macros to the centre of the core.

The supply pins VDD and VSS are the M9 straps of the block's grid.
The pitches above follow from the core of run 3.
The LEF of run 12 (``build/lvcd/views/lvcd.lef``) gives the exact position of each pin.

Signals use M1 to M7 inside the block, and M8 and M9 carry its power mesh. No layer is left for chip wiring over the block.


Clocks and resets
=================

``clk`` and ``pclk`` are asynchronous to each other in functional mode.
In scan shift mode the tester drives both clocks in phase.
The shift constraints then drop the hold check of the D inputs of the registers that take data across the clocks, since every scan flop takes its scan input while ``scan_en`` is 1, and the chains' own steps between the clocks stay timed.
Periods, uncertainties and corners are given in the specification, section Clocks and crossings.

``rst_n`` and ``presetn`` are asynchronous, active-low inputs with no timing relation to either clock or to each other.
Each is synchronized inside the block, so after power-on the chip's reset controller may assert and release them at any time.
Each must stay low for its minimum length with both clocks running (specification, section Resets).

At power-up both resets must be asserted together, and ``rst_n`` must be released no earlier than ``presetn`` has been low for its minimum length.
The registers of the APB domain power up at random, and an unreset commit request could otherwise reach a core that has already left reset.
The testbench releases both resets together at power-on.
A short core reset may not show in STATUS.CORE_IN_RESET (interface document, section Resets). Where firmware needs to see the reset, the reset controller holds ``rst_n`` low long enough for it to show.
With ``test_mode`` = 1 both resets follow their pins directly.


Timing budgets
==============

.. list-table::
   :header-rows: 1
   :widths: 30 12 29 29

   * - Ports
     - Mode
     - Input delay, min and max
     - Output delay, min and max
   * - ``s_axis_*`` and ``m_axis_*``
     - ``func``
     - 0 and 400 ps
     - 0 and 450 ps
   * - ``apb_*``
     - ``func``
     - 0 and 4.5 ns
     - 0 and 4.5 ns
   * - every port
     - ``shift``
     - 0 and 4.0 ns
     - 0 and 4.0 ns

Each port is timed with a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF load.
The delays count from the mean clock arrival at the block's port registers.
The chip's clock tree must therefore bring ``clk`` to those registers at the same time as to the DMA hub's registers, allowing for the block's insertion delay.
That delay is known only once the block's clock tree has been built.
The skew and insertion targets are given in the specification, section Clock tree.
Stream inputs go straight into flops, and only ``s_axis_tready`` and ``m_axis_tready`` pass a few gates first.
``rst_n``, ``presetn`` and the crossings inside the block are bounded by the block's constraints and need nothing from the chip.


Power
=====

The static IR drop of the block, within 3% on each rail, counts from its M9 supply pins.
The drop in the chip's grid above those pins adds to it and belongs to the chip's budget.
The block's analysis assumes 4 mW for each of the 6 queue macros and 6 mW for each of the 4 column macros.
No drop figure has been measured yet.


Scan and test
=============

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``, shifted with ``scan_en`` and ``test_mode`` at 1.
In functional use both must be tied or driven to 0.
The scan flops have only an inverting output, and a chain can therefore invert between its ends.
Run 8 stitched 1,928 flops into each chain after global placement, and run 12's routed layout keeps those lengths. The late changes add flops to the chains.


Hand-off views
==============

``make final`` writes the routed database and the GDS (``build/lvcd/results/6_final.odb`` and ``6_final.gds``), and ``make views`` writes the other views into ``build/lvcd/views/``: ``lvcd.lef``, ``lvcd_slow.lib``, ``lvcd_fast.lib`` with ``lvcd_slow.spef`` and ``lvcd_fast.spef``, ``lvcd.v`` and ``lvcd.sdc``.
Each Liberty view is written in an OpenROAD session of its own, with one corner loaded, from the functional constraints without their driving cells.
No view of the base has been released yet, since no routed database has been signed off.
Run 12 wrote a full set of views from a layout whose detailed route still holds 12,659 violations, so those views serve only to try the integration flow.
Each revision's views will carry its name, ``lvcd`` for the base, ``lvcd_b`` for stepping B and ``lvcd_b_flag`` for B with the flag.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - View
     - Content
     - Notes
   * - GDS
     - full layout of the block with its standard cells and macros
     - the kit's ``fakeram`` macros are stand-ins, and the chip takes the memories' real views from their supplier
   * - LEF
     - outline, pins, obstructions on M1 to M7, supply pins on M9
     - the same in all three revisions
   * - Liberty
     - timing model of the ports in ``func``, at SS and at FF, each written in a separate session
     - estimates, because the macros have typical-only timing views
   * - Netlist
     - gate-level Verilog with scan chains, the ECO cells of the revision and the macros as instances
     -
   * - SPEF
     - parasitics of the final layout from sign-off extraction
     - ASAP7 has one extraction set
   * - SDC
     - the block's constraints for ``func`` and ``shift``
     - the same constraints in all three revisions

The ECOs add no port and change neither the macros nor the clock tree, so any revision can replace another in the chip without a floorplan change.
No revision has been signed off.


Firmware rules
==============

#. After power-up the MAP registers are undefined. Write all 16 entries before the first commit.
#. Bring the slice up with CTRL.ENABLE = 0. Write the map, write CTRL.COMMIT, wait for STATUS.COMMIT_PENDING = 0, and then set ENABLE, so that the map applies from the first batch.
#. Write MAP only while COMMIT_PENDING is 0, and check PSLVERR. A refused write changes nothing.
#. A commit applies at a batch boundary. To know which batch it reaches, commit while the row stream is idle (interface document, section Map and commit).
#. After each core reset, wait for STATUS.CORE_IN_RESET = 0 and commit again. CTRL.ENABLE is kept across a core reset, so rows that arrive before the new map applies are taken under an empty map and their fields are dropped. Where those rows matter, clear ENABLE before the core reset and set it again once the new commit has been acknowledged.
#. After an APB reset, ENABLE and COMMIT_PENDING are 0 and MAP is kept. A commit in flight may have been applied or dropped. Commit again before setting ENABLE.
#. ROWS, BATCHES, DROPPED, KEEP_ERROR and TRUNCATED are samples that lag the core by up to the age given in the interface document, section Sampled fields. Read final values once the slice is idle and that time has passed. KEEP_ERROR and TRUNCATED clear only on a core reset.
#. Give each tag one entry. With duplicates the lowest entry wins, and a lane named only by a losing entry stays enabled and sends columns of zeros.
#. In the flag revision OVERLONG holds one sticky bit per lane, cleared by writing 1. In the other revisions it reads 0.
