Run 12: first sign-off of a routed base
=======================================

Run 12 is run 10's global route (run 8's placement, RTL of commit "Register the ingest's room levels, add a
skid after the rows stage, copy spine and read selects") after two passes of detailed route (runs/r09_detailed_route.rst),
then the flow's fill cells, density fill, final report and GDS, with the settings of commit "Run the function
checks beside the flow in CI, and route under jemalloc". The detailed route stopped by its setting with 12,659
violations, so this layout is not clean. It was judged to learn every other class of fault.

.. image:: r10_routing.png

The picture is the final report's routing view, shrunk by ``scripts/shrink_picture.py``. White crosses mark
the router's remaining violations. They crowd the lane logic north of the column banks and the channels
between the banks.

.. image:: r10_congestion.png

The congestion view of the same report shows the same places as the densest, and the ingest and register
file in the south-west as the least dense.

Sign-off
--------

``signoff run signoff/lvcd.toml`` ran in two parts beside each other, at ``-j 6`` each:
``--only design,bench,coverage,mutants,gatesim,equiv,rtl,power,ir,goals`` (folder ``lvcd.full_b``) and
``--only lock,size,structure,crossings,placement,macros,grid,routing,antenna,drc,lvs,timing`` (folder
``lvcd.full_a``). No ``--record`` was given, so runs/signoff.csv is still not written.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first miss
   * - design, bench, coverage, mutants
     - pass
     - as in CI
   * - gatesim
     - pass
     - every bench run on the synthesized and the final netlist
   * - equiv
     - pass
     - final netlist against the synthesized one, scan held off
   * - rtl
     - fail
     - 5,545 of 15,248 registers and 1,584 of 2,146 macro inputs differ or are unmatched
   * - size, structure, crossings
     - pass
     -
   * - placement, macros, grid, antenna
     - pass
     - the kit has no antenna rules
   * - power, ir
     - pass
     - 120.1 mW, 1.19% (8.4 mV) static drop; estimates, the macros' power is the specification's figures
   * - clocks, sdc, constrained, goals
     - pass
     -
   * - corners, parasitics
     - pass
     - one set of RC rules serves both corners
   * - electrical
     - fail
     - 17 pins over the 320 ps slew limit, worst 443 ps
   * - drc
     - fail
     - on 146 of 726 windows, 10 rules that stock blocks keep: M4 bends (44) and spacing (112), V3 to V5 spacing (22), M5 bends and M5 and M6 spacing (10)
   * - slack, func
     - fail
     - setup at SS -33.4 ps, 152 endpoints, TNS -1.11 ns; hold passes at SS, TT and FF (worst +0.8 ps at FF)
   * - slack, shift
     - fail
     - hold -258.7 ps at SS, -199.7 at TT, -169.1 at FF, 179 endpoints

The checks routing, lvs and exceptions had not finished when this record was written. Their rows in signoff/pending keep the earlier reason until a run reports them.

Timing
------

The worst func setup path runs from lane 2's ``column_word`` register into column bank 3's ``wd_in``. The
lane's gated tree reaches the register at 431 ps, while the bank's clock, hung on the free-running register
tree, arrives at 316 ps:

.. code-block:: text

     2    2.7   45.1   50.9  237.4 ^ gen_lane[2].u_lane.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    11    8.2   18.7   41.6  429.9 ^ clkbuf_leaf_144_gen_lane[2].u_lane.gated_clk/Y (BUFx12_ASAP7_75t_L)
                26.3    8.2 1279.3 v u_column_buffer.gen_bank[3].u_sram.u_macro/wd_in[22] (fakeram_256x128)
     1   36.5   43.7   31.0 1272.1 ^ sram_clock_buffer_9/Y (BUFx12_ASAP7_75t_L)
               113.2   43.9 1316.0 ^ u_column_buffer.gen_bank[3].u_sram.u_macro/clk (fakeram_256x128)
                             -33.4   slack (VIOLATED)

The hook of ``flow/lvcd/cts_post.tcl`` places each bank's clock about 60 ps ahead of the registers that drive
it, but those are both the packer's registers on the free-running tree and every lane's word registers on
the gated trees, which come about 110 ps later. The banks' clocks should follow the lanes' trees, since the
lanes' data has less of the period to spare. The buffer that drives bank 3's clock also sees a slew of
113 ps.

The shift hold misses are all data inputs in the core domain fed from the APB domain, such as the sample
request's synchronizer:

.. code-block:: text

   hold/shift/SS: -0.25872 ns, u_apb.sample_request$_SDFFE_PP0P_/QN to u_apb.u_sample_request_sync.stage1$_DFF_P_/D

In ``shift`` both clocks come from the tester in phase, so these paths are timed, and the pclk tree's
insertion (126 ps) lies about 280 ps before the clk tree's. The flow's SDC keeps the two clocks asynchronous,
as in ``func``, so the flow never repaired these paths. The next pass must decide between hold repair in the
flow under the shift constraints and a written exception for data inputs that shift does not capture.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/check_floorplan.py --final``
     - 18 items pass, scan chains 8 of 1,928 flops (after the tracer fix below); the low-density item is skipped on a routed database
   * - ``scripts/clock_report.tcl``, func
     - pass, clk skew 24.2 ps at SS and 19.2 ps at FF, pclk 7.9 and 5.9 ps
   * - ``scripts/clock_report.tcl``, shift
     - fail, clk skew 73.3 ps at SS and 50.7 ps at FF over 2,556 port registers
   * - ``scripts/fourstate_sim.py`` on the final netlist
     - pass
   * - ``scripts/shift_sim.py`` on the final database
     - pass, 8 chains of 1,928 flops, balance 1.0000

The hand-off views (LEF, Liberty at SS and FF each in a session of its own, netlist, SDC and SPEF) were
written from this database by ``flow/write_views.tcl``.

Insertion at the clk port registers is 417 ps at SS and 253 ps at FF, against about 300 ps in the plan. The
queue macros' clocks lead the mean port-register arrival by 71 to 100 ps at SS.

The chain check first failed on this database. A flop's output fed a repair buffer and a hold buffer, and the
tracer followed only the first buffer, so every chain broke after a few hundred flops. It now searches every
buffer tree below a net, and still fails when one scan input is cut (chain 4 after 1,063 flops).
