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

It exited with status 1. The unchanged DEF passed with 0.00%.
