Run 17: cells by unit and lane placement
========================================

Run 17 is the RTL of commit "Staging depth of nine items, which removes the credit wait of the nine-item
latency case", synthesized and placed by the flow at the head of the repository. This record counts its
synthesized netlist by unit for the specification, section Size, and draws its global placement by unit
to settle whether each lane lies between its queue macro and the column buffer.

Counting by unit
----------------

Synthesis is flat, and Yosys keeps a hierarchical name only on registers, macros and the clock gates. The
other 119,364 cells of run 17 are named ``_NNNNNN_``. 115,213 of them drive nets without a name or a
``src`` or ``hdlname`` attribute, and the public nets that the rest drive are often named in the parent
module, so neither names nor attributes can place them. ``scripts/unit_cells.py`` therefore reads the
connectivity of the flat netlist. A register or macro belongs to the unit of its instance name. Each other
cell goes to the unit whose registers or macro pins its output reaches through combinational logic, or,
when it reaches several, to the one unit that drives it. The parts of a unit (search, extraction and rows
of the ingest, input, queue and decode of a lane, arbiters and write multiplexers of the column buffer)
follow the same rule one level down.

.. code-block:: text

   python3 scripts/unit_cells.py build/lvcd/results/1_2_yosys.v --parts --map build/units.map

   method flat netlist, by name and connectivity: loads in one unit 116069, named 15822,
     driven from one unit 3021, one unit both ways 144, between units 120, constant 10
   unit                                    cells   flops   area_um2   share
   ingest                                  16665    2285     2151.9   13.1%
   crossbar                                 1780     304      199.0    1.2%
   lane 0                                  17572    2016     2140.4   13.0%
   lane 1                                  17686    2016     2145.6   13.0%
   lane 2                                  17723    2016     2149.5   13.0%
   lane 3                                  17680    2016     2146.8   13.0%
   lane 4                                  17664    2016     2145.1   13.0%
   lane 5                                  17661    2016     2146.7   13.0%
   lanes 0 to 5 together                  105986   12096    12874.1   78.1%
   column buffer                            5380     163      582.7    3.5%
   packer                                   2873     529      366.9    2.2%
   register file                            2264     423      278.1    1.7%
   resets                                     98       6        8.4    0.1%
   between units                             120       0       12.4    0.1%
   ties                                       10       0        0.7    0.0%
   standard cells                         135176   15806    16474.2  100.0%
   fakeram7_64x256                             6       0     9336.6
   fakeram_256x128                             4       0     5617.9
   total                                  135186   15806    31428.7

The units add up to the netlist by construction, and the totals equal the flow's own count of the same
netlist (``reports/1_synth.cells.txt``: 135,186 cells, 15,806 flops, 31,428.7 um2). The 120 cells between
units load and are driven from several units, mostly the column buffer's write grants, which return to the
lanes' output FIFOs. The 10 tie cells are the tie-low cell and the buffers of the constant outputs
(``scan_out`` and ``m_axis_tuser[3]``). Areas are LEF footprints, 2.1% above the Liberty areas of Yosys's
report (31,082.4 um2 in all).

The rule counts logic on a boundary in the unit that receives it. To see how much that moves, the same
RTL was synthesized hierarchically with the flow's own script at one thread (``make
build/hier/results/1_2_yosys.v BUILD=build/hier NUM_CORES=1 SYNTH_HIERARCHICAL=1``, 8.5 minutes and
0.5 GB), once with the flow's default of keeping modules above 1,000 gate equivalents and once with
``SYNTH_MINIMUM_KEEP_SIZE=0``, which keeps every module. The script counts a hierarchical netlist by
instance.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flat, by connectivity
     - Hierarchical, modules above 1,000 gate equivalents
     - Hierarchical, every module
   * - Ingest
     - 16,665
     - 18,345
     - 18,345
   * - Crossbar
     - 1,780
     - in the top level
     - 647
   * - Lanes 0 to 5
     - 105,986
     - 109,352
     - 115,256
   * - Column buffer
     - 5,380
     - 3,838
     - 3,902
   * - Packer
     - 2,873
     - 2,461
     - 2,461
   * - Register file
     - 2,264
     - 2,236
     - 2,275
   * - Resets
     - 98
     - in the top level
     - 20
   * - Between units, ties, top level
     - 130
     - 698
     - 9
   * - Standard cells
     - 135,176
     - 136,930
     - 142,915
   * - Flops
     - 15,806
     - 15,818
     - 15,818

The hierarchical runs have 1.3% and 5.7% more cells, because no logic is shared or simplified across a
kept boundary. Their 12 more flops are bits of the search's output register that the extraction never
reads (``out_start[20]``, ``out_window[7:0]`` and others), which only the flat synthesis removes. The
differences by unit follow from where the boundary logic is counted. About 1,500 cells of the lanes'
output multiplexers, written in the decoder, load the column macros and count in the column buffer in the
flat netlist, and the column buffer's read select counts in the packer, which it loads. The ingest's
accept gating of the group counts in the crossbar, together with 1,020 buffers that fan the spine out to
six lanes. Kept apart, the two windows of a lane take 2,513 cells, which the flat count includes in the
decoder, since they end at its registers.

Run 16 against run 17
---------------------

The staging depth of nine items is the only RTL change between runs 16 and 17.

.. list-table::
   :header-rows: 1

   * - Unit
     - Run 16, cells and flops
     - Run 17, cells and flops
   * - Ingest
     - 16,822 and 2,285
     - 16,665 and 2,285
   * - Crossbar
     - 1,663 and 304
     - 1,780 and 304
   * - Lanes 0 to 5
     - 103,958 and 11,778
     - 105,986 and 12,096
   * - Column buffer
     - 5,255 and 163
     - 5,380 and 163
   * - Packer
     - 2,869 and 529
     - 2,873 and 529
   * - Register file
     - 2,304 and 423
     - 2,264 and 423
   * - Standard cells
     - 133,104 and 15,488
     - 135,176 and 15,806
   * - Area of standard cells
     - 16,206.3 um2
     - 16,474.2 um2

Each lane gains 53 flops, one more staged item with its data, length and masks, and about 340 cells.
The other units move by less than 160 cells, as synthesis maps the same logic a little differently.

Lane placement
--------------

The picture is run 17's global placement (``3_3_place_gp.odb``), written to DEF by OpenROAD and drawn by
``scripts/unit_picture.py`` with the unit of each cell from the map of its synthesized netlist.

.. code-block:: text

   openroad -no_splash -threads 1 -exit write_def.tcl
     read_db build/lvcd/results/3_3_place_gp.odb
     write_def build/r17_place_gp.def
   python3 scripts/unit_picture.py --def build/r17_place_gp.def --map build/units.map \
     --out runs/r17_units.png

   cells from the netlist 117856, added by the flow 9882, of which 8074 take a unit from their neighbours

.. image:: r17_units.png

Global placement removes the 17,329 synthesis buffers (``RSZ-0026 Removed 17329 buffers``), and 117,856
cells of the netlist remain, each drawn in its unit's colour. Of the 9,882 cells that the flow added (port
and repair buffers), 8,074 connect only to cells of one unit and take its colour. The other added cells are
grey, as are the reset fan-out, the cells between units and the tie cells. The macros are outlined and
labelled.

For each lane the script counts the share of its netlist cells whose centre lies in the box spanned by
its queue macro and the four column macros, and the share on its own side of the column buffer's centre
line (x = 162.1 um). The box of a west lane runs from x = 2.2 to 215.6 um, that of an east lane from 108.7
to 322.2 um, and both run from y = 16.2 um to the top of the queue macro.

.. list-table::
   :header-rows: 1

   * - Lane
     - Queue macro
     - Run 16, in box and own side
     - Run 17, in box and own side
   * - 0
     - west, lowest
     - 70.6% and 89.0%
     - 69.7% and 90.0%
   * - 1
     - west, middle
     - 89.8% and 92.6%
     - 89.8% and 90.8%
   * - 2
     - west, top
     - 98.2% and 81.1%
     - 95.4% and 81.9%
   * - 3
     - east, top
     - 100.0% and 99.8%
     - 100.0% and 99.5%
   * - 4
     - east, middle
     - 95.7% and 100.0%
     - 93.0% and 100.0%
   * - 5
     - east, lowest
     - 81.2% and 100.0%
     - 79.4% and 99.9%

Lanes 3 and 4 lie between their queue macros and the column buffer. The other four do not. Lane 0 falls
into three pieces. Its main body stands in front of queue 0, 21% of its cells lie in the centre above the
column buffer among the cells of lane 1, and 1,545 cells (10%) lie east of the centre line, most of them
east of bank 3 between the column buffer's cells and lane 5. Lane 2 has 18% of its cells east of the centre
line, in the middle of the block above banks 2 and 3. Lane 5 lies mostly south of its queue macro beside
bank 3, inside its box, but 21% of its cells sit in the centre above the column buffer. Lane 1 has 9% east
of the centre line. The middle of the block above the column buffer also holds 34% of the ingest next to
the crossbar spine, and 66% of the column buffer's cells lie east of bank 3. Run 16, with one staged item
less, placed every lane the same way within a few percent.

The pending row ``placement_lane_regions`` therefore stays, with run 17's figures in place of run 3's. The
flow gives the lanes no placement region, so nothing holds a lane to its own side. Which nets pull the
split pieces away was not examined.

Checks seen failing
-------------------

Both scripts stop with status 1 and a message when they cannot do their work. Each case below was run
once and failed as expected.

.. code-block:: text

   unit_cells.py on run 16's netlist with one lane register renamed to u_spare.advance
     register u_spare.advance belongs to no known unit
   unit_cells.py on the first 9 MB of run 16's netlist
     module lvcd has no end in truncated.v
   unit_picture.py on run 17's DEF with run 16's map
     3654 synthesized cells such as _246503_ are not in the map, which must come from the same netlist
   unit_picture.py on run 16's DEF without the column macros
     found 6 queue macros and 0 column macros

A missing input file ends either script with a Python error and status 1.

Not checked
-----------

The attribution was not compared cell by cell with the hierarchical netlists, whose cell names differ,
only unit by unit as above. Its rule is one choice among several, and a unit's count moves by up to about
1,700 cells with the side on which the boundary logic is counted. The picture and the lane figures rest on
global placement only. Detailed placement, the clock tree and hold repair, which take run 16 from 133,114
cells at synthesis to 144,797 after the global route, were not drawn, and run 17's later stages had not
run. The lane figures count cells and not area, and only cells of the synthesized netlist, not the
buffers that the flow added. No placement region for the lanes was tried in this run.