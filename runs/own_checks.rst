Own checks seen failing
=======================

``scripts/check_floorplan.py`` was run on a DEF written from the placed database of run 1 with one column
macro, ``u_column_buffer.gen_bank[1].u_sram.u_macro``, flipped from ``N`` to ``FN``:

.. code-block:: text

   openroad -python -no_splash -exit scripts/check_floorplan.py --synth 1_synth.odb \
     --placed 3_3_place_gp.flipped.def --config flow/lvcd/config.mk

   FAIL macro orientation: u_column_buffer.gen_bank\[1\].u_sram.u_macro is MY, not R0
   FAIL pin channels: u_column_buffer.gen_bank\[1\].u_sram.u_macro east channel meets u_column_buffer.gen_bank\[2\].u_sram.u_macro
   FAIL channel blockages: u_column_buffer.gen_bank\[1\].u_sram.u_macro east
   FAILED: 3 items failed

It exited with status 1. The same DEF without the flip passed, and a missing input file failed with
status 1.

The supply-pin and macro-overlap items were seen failing on a copy of run 3's placed database in which an
OpenROAD Python session had disconnected the VDD pin of ``gen_lane[0]``'s queue macro and moved
``gen_lane[2]``'s queue macro 1 um east of ``gen_lane[1]``'s origin:

.. code-block:: text

   FAIL macro edge distance: gen_lane\[2\].u_lane.u_queue.u_sram.u_macro is 1.000 um from a core edge
   FAIL macro overlap: gen_lane\[1\].u_lane.u_queue.u_sram.u_macro and gen_lane\[2\].u_lane.u_queue.u_sram.u_macro
   FAIL supply pins: 1 unconnected, first gen_lane\[0\].u_lane.u_queue.u_sram.u_macro/VDD
   FAIL pin channels: gen_lane\[1\].u_lane.u_queue.u_sram.u_macro east channel meets gen_lane\[2\].u_lane.u_queue.u_sram.u_macro
   FAIL channel blockages: gen_lane\[2\].u_lane.u_queue.u_sram.u_macro east
   FAILED: 5 items failed

The SLVT share item was seen failing on a DEF of run 7's placed database in which every RVT cell name had
been changed to its SLVT twin (``sed -E 's/(_ASAP7_75t)_R( |$)/\1_SL\2/'``):

.. code-block:: text

   FAIL slvt share: 79.51% of 130869 cells are SLVT
   FAILED: 1 items failed

The scan-chain item first failed on run 12's routed database, which has no fault: a flop's output fed both a
repair buffer and a hold buffer, and the tracer followed only the first buffer. It now searches every buffer
tree below a net. An OpenROAD Python session then disconnected the SI pin of one flop of that database
(``gen_lane[2].u_lane.u_decode.value_second_half[0]``) and ran the item:

.. code-block:: text

   FAIL scan chains: not stitched: 7 of 8 chains traced (chain 4 after 1063 flops)

On the same database without the cut the item passes with 8 chains of 1,928 flops.

It exited with status 1. The unchanged DEF passed with 0.00%.

The post-route ECO stage
------------------------

``flow/lvcd/route_eco.tcl`` reads the router's violation report and stops when the ECO raises the count.
Its parser was sourced on its own in ``tclsh`` and given a copy of run 14's report with one foreign line
appended, and a path that does not exist:

.. code-block:: text

   failed: unparsed line in /tmp/bad_markers.rpt: something else
   failed: no router report /tmp/none.rpt

On run 14's own report it read all 10 markers.

The gate-level checks
---------------------

The two gate-level checks, ``scripts/fourstate_sim.py`` and ``scripts/shift_sim.py``, must fail on a netlist that is wrong in the way that they look for.
``tests/cases/netlist_faults.py`` writes such a netlist from a good one, with exactly one planted fault, and the check is then run on the copy.
Each fault below was run once against the synthesized and placed netlists of run 7, and each check exited with status 1 (``make gate-faults`` repeats the first and third).

.. list-table::
   :header-rows: 1
   :widths: 16 28 14 42

   * - Fault
     - Change to the netlist
     - Check
     - Result
   * - ``hold-flop``
     - The flop that drives ``m_axis_tvalid`` (``u_packer.slot_valid[0]`` in the synthesized netlist) takes its D input from its own QN through an added inverter, so neither its reset nor its load path reaches it.
     - four-state
     - In both reset runs ``m_axis_tvalid`` is unknown in all 1,250 checked cycles from 31 ns, and ``m_axis_tlast`` and ``m_axis_tuser`` are unknown in 1,246 cycles from 35 ns. ``s_axis_tready``, the APB outputs and every register read stay known.
   * - ``cut-chain``
     - The middle flop of chain 3 (flop 929 of 1,856 in the placed netlist) takes its SI from its own QN again, as it did before stitching.
     - shift
     - Chain 3 cannot be traced because it loops at that flop, and 1,856 scan flops are left on no traced chain. The other seven chains still shift correctly.
   * - ``drop-scan-enable``
     - One flop of chain 3 (flop 619 of 1,856) has SE tied low, so it captures its functional input while the chain shifts.
     - shift
     - Chain 3 still traces, so only the simulation finds the fault. 936 of 1,911 compared bits at ``scan_out[3]`` are wrong, starting with the first one, and no delay of ``scan_in[3]`` matches the output.

The commands are:

.. code-block:: sh

   python3 tests/cases/netlist_faults.py hold-flop build/lvcd/results/1_2_yosys.v build/sim/faults/hold_flop.v
   python3 scripts/fourstate_sim.py build/sim/faults/hold_flop.v --work build/sim/faults/fourstate

   python3 tests/cases/netlist_faults.py cut-chain build/lvcd/results/3_3_place_gp.odb build/sim/faults/cut_chain.v
   python3 scripts/shift_sim.py build/sim/faults/cut_chain.v --work build/sim/faults/shift_cut

   python3 tests/cases/netlist_faults.py drop-scan-enable build/lvcd/results/3_3_place_gp.odb build/sim/faults/drop_scan_enable.v
   python3 scripts/shift_sim.py build/sim/faults/drop_scan_enable.v --work build/sim/faults/shift_enable

``late-clock`` is not a fault.
It moves every second flop of each chain that is clocked straight from ``clk`` or ``pclk`` (1,555 flops in the placed netlist) behind three buffers, so that neighbours on a chain see their clock edges at different steps of a zero-delay simulation, as they will after clock tree synthesis.
The shift check must pass on it, and it does:

.. code-block:: sh

   python3 tests/cases/netlist_faults.py late-clock build/lvcd/results/3_3_place_gp.odb build/sim/faults/late_clock.v
   python3 scripts/shift_sim.py build/sim/faults/late_clock.v --work build/sim/faults/shift_late

With the outline fixed, ``scripts/check_floorplan.py`` holds the die to 324.324 by 216.216 um. On run 17's
placed database it passed all 19 items (utilization 46.40% of the fixed core). On run 14's placed
database, whose outline was sized from its own netlist, it failed as it should:

.. code-block:: text

   FAIL outline: 323.352 by 215.568 um, 1.5000 to 1 (fixed 324.324 by 216.216)
   FAILED: 1 items failed

The post-route ECO stage's new stop was seen on a copy of the stage whose swap-only exit was switched
off, on run 14's routed database (runs/r17_base.rst).

``make read-views`` also times the port groups flat, with the netlist, the SPEF and ``lvcd_func.sdc`` at
SS and FF, and fails on a negative slack in any group. On a copy of run 17's base views whose
``lvcd_func.sdc`` gives ``m_axis_tready`` an input budget of 500 ps in place of 400, it failed as it
should:

.. code-block:: text

   column stream in   setup  m_axis_tready          u_packer.slot[178]$_DFFE_PP_/D      -52.3
   FAIL column stream in: setup slack -52.3 ps against the block's budget

Each own check of ``make signoff`` has a ``[[fault]]`` entry with ``release = true`` in
``signoff/lvcd.toml``. Since ``--release`` refuses ``--only``, the entries were run with the sign-off
command's ``faults`` check from a copy of the configuration without the release flag, on copies of run
15's final database and views. All six failed their check as they should: ``macro_flipped``
(check-final, "FAIL macro orientation"), ``control_output_unknown`` (fourstate-final, "FAIL power_on:
m_axis_tvalid unknown"), ``view_missing`` and ``liberty_truncated`` (read-views, "missing view" and
"lvcd_slow.lib line"), and in a second run ``clock_leaf_late`` (clock-report, exit 2 with "FAIL: skew
at the clk port registers") and ``chain_link_cut`` (shift-final, exit 2 with "SHIFT FAIL"), which took
1,185 s together. The first tries of the last two were killed by the kernel while a detailed route held
the machine's memory.

The two read-back faults read the clock report, which ``make views`` writes. Run 22 built the base from an
empty build folder with ``make views NUM_CORES=8`` (the final report read setup +10.3 ps, hold +7.9 ps and
134,254 cells, as run 20, and the LEF and both Liberty views equal those in ``views/lvcd``). The
``faults`` check, run on a copy of the configuration with these two entries only and without the release
flag (``build/signoff/lvcd.r22_faults``, 405 s), passed both:

.. code-block:: text

   PASS  faults       2 of 2 items passed, 405 s
           pass view_missing: the command exited with 2 and printed 'missing view'
           pass liberty_truncated: the command exited with 2 and printed 'lvcd_slow.lib line'

``make route-rounds-test`` (the revision route's rounds on a planted case of the stock flow's small
design, run 21) has two gates. Both were seen failing when their grep commands were run by hand on the
logs of two bad cases. A case with every net opened and none held ended its first round with no marker:

.. code-block:: text

   [INFO ECO] 431 nets to route, 0 routed nets held
   [INFO ECO] round 0: 0 markers after routing 431 nets
   FAIL the planted case left no marker after the first round

The planted case routed by a copy of ``flow/eco/route.py`` held to one round of three iterations ended
with markers:

.. code-block:: text

   [INFO ECO] 2 of 430 held nets rerouted by the router, 0 opened at markers, 6 markers left
   FAIL the planted case ends with markers

The marker parser that the revision route and the route restore share (``flow/eco/markers.py``) read the
18 markers of a report of that test, and failed with ``unparsed line`` on the same report with one
foreign line added.
