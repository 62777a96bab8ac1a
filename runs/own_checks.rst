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
status 1. The supply-pin and macro-overlap items were added after this run and have not yet been seen
failing on a bad input.
