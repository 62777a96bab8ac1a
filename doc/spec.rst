============================
Leichhardt-VCD specification
============================

The Leichhardt-VCD slice turns the tagged log rows of one 100G port into column batches.
Rows arrive on a 128-bit AXI4-Stream at up to 16 bytes a cycle.
The ingest splits the bytes into fields, a 16-entry tag map gives each field a column lane, and a crossbar appends each field's varint bytes to that lane's queue.
Each lane reads its queue, undoes the zigzag coding and adds the deltas into 32-bit running values.
Four consecutive values of a lane form one word of the column buffer, which holds two batches of 256 rows.
The packer sends each finished batch out one column after another on a second 128-bit AXI4-Stream.
Firmware writes the tag map and reads status over a 32-bit APB in a separate clock domain.

The design is one flat block ``lvcd`` in ASAP7 at 1.0 GHz with ``LANES`` = 6 (6 to 8 accepted) and 10 SRAM macros (six lane queues and four column banks).
The plan estimated about 50,000 cells.
The first synthesis, at eight lanes, gave 151,877 cells (run 2), and one lane is about 13,000 cells, so ``LANES`` was set to 6.
At six lanes with a staging depth of nine items synthesis gives 135,186 cells (run 17), about 2.7 times the estimate (section Size).
Ports and registers are specified in the Leichhardt-VCD interface document.


Function
========

Fields and rows
---------------

The row stream is a byte stream, taken from each beat as the interface document, section Row stream, describes.
A field is a tag byte followed by a varint of one to five bytes.
Tag bit 7 is set on the first field of a row, and bits 6:0 hold the tag number.
A varint ends at the first byte with bit 7 clear or at its fifth byte, whichever comes first.
A longer varint is therefore cut after five bytes, and its next byte is read as a tag.
Fields span beats freely.

A row opens when its first field is complete.
It ends where the next row's first field is complete, or at the end of a beat with ``s_axis_tlast`` set.
After a core reset and after ``tlast`` no row is open.
A first field whose tag is unmapped is dropped, but it still opens its row.

A field is dropped in each of these cases:

* its tag bit 7 is clear and no row is open,
* it is still incomplete at the end of a ``tlast`` beat (this also sets STATUS.TRUNCATED),
* its tag matches no entry of the map in use,
* its row already has a field for the same lane.

Each dropped field increments DROPPED once.
A truncated first field opens no row and produces no fillers.

Values
------

The payload ``u`` of a varint is the little-endian concatenation of its 7-bit groups, with bits above 31 discarded.
The delta is the zigzag decode ``(u >> 1) ^ -(u & 1)``, taken as 32 bits.

A lane enabled in a batch's lane mask receives one delta for each row of the batch.
It is the delta of the row's field for that lane, or zero when the row has none.
The zero travels as a filler, the single byte 0x00, which is the varint of zero.
The value of row r in a lane is the sum of that lane's deltas for rows 0 to r of the batch, modulo 2^32.
A batch therefore decodes independently of the one before.

Batches and columns
-------------------

Rows are numbered from 0 after a core reset, and row r belongs to batch r / 256 (integer division).
Column word w (0 to 63) of lane L holds rows 4w to 4w + 3, with row 4w + k in bits 32k + 31 to 32k.
A batch is sent as the columns of its enabled lanes in ascending lane order.
A column leaves only after its lane holds all 256 values of the batch, and a batch of fewer than 256 rows is not sent.
A batch whose lane mask is empty sends nothing, but it still counts in the batch numbers and in BATCHES.

Because the packer starts a column as soon as its lane is complete, a lane that has its field in row 255 can have its column sent before row 255 closes.
If the stream then stops inside row 255 without ``tlast``, the columns of such lanes have been sent and the rest of the batch waits.

Maps
----

Each field slot is looked up in the map of the batch that its row belongs to.
The fillers of a row come from the lane mask of that row's batch, which is the batch of the row being closed.
A field group that spans a batch boundary therefore uses both maps.
The lookup rule and the outcomes of a commit are given in the interface document, section Map and commit.


Pipeline
========

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 18 52 12

   * - Unit
     - Module
     - Work
     - Cycles
   * - Input register
     - ``lvcd_ingest``
     - skid register on the row stream, so that ``s_axis_tready`` comes from a flop
     - 1
   * - Boundary search
     - ``lvcd_ingest``
     - window of the held beat from its byte offset plus up to 5 carried bytes, field length at each byte, four chained field starts
     - 1 a pass
   * - Field extraction
     - ``lvcd_ingest``
     - tag and varint bytes of up to four complete fields, row starts and ends, tag lookup, drop rules, counters
     - 1
   * - Ingest register
     - ``lvcd_ingest``
     - the field group, each slot's needed credit levels, accept decision, credits, and a skid register for one more group
     - 1
   * - Crossbar
     - ``lvcd_crossbar``
     - registered spine that broadcasts the accepted group to all lanes, with a copy of the slot valid and lane fields for each lane
     - 1
   * - Lane input
     - ``lvcd_lane_input``
     - the lane's items into a staging buffer, then the byte packer into 32-byte queue words
     - 2
   * - Lane queue
     - ``lvcd_lane_queue``
     - one ``fakeram7_64x256`` as a byte FIFO, with a bypass from the word being written and from the last word written
     - 1 (bypass) to 3
   * - Lane decode
     - ``lvcd_lane_decode``
     - read register, two varints a cycle, zigzag, prefix sum, four-value word into the output FIFO
     - 3
   * - Column buffer
     - ``lvcd_column_buffer``
     - batch FIFO, one write arbiter per macro driving the macro pins, read path
     - 1
   * - Packer
     - ``lvcd_packer``
     - reads of the head batch, SRAM output straight into the output register
     - 2
   * - Register file
     - ``lvcd_apb``
     - APB slave, staged map, control, status and all clock-domain crossings
     -

The lane is ``lvcd_lane``, which contains ``u_input``, ``u_queue``, ``u_decode`` and the clock gate ``u_gate``.
Macros, clock gates and synchronizers sit behind the wrappers ``lvcd_sram_queue``, ``lvcd_sram_column``, ``lvcd_clock_gate`` (ICGx1) and ``lvcd_sync``.

The ingest takes at most four fields a cycle.
A beat that holds more stays in the input register with a byte offset, the input stalls, and the rest is taken in further passes.
A beat whose keep is not all ones costs one more cycle, because its byte validity is registered before the search.
A short beat that is not the last also costs a cycle to shift its carried bytes into place.

Field groups and credits
------------------------

The extraction stage forms a field group of four field slots and one row-end slot.
A field slot carries one field with its lane and the fillers of the row that this field closes.
The row-end slot carries the fillers of a row closed by ``tlast``.
A slot can carry fillers without a field when its field was dropped but opened a row.
Within a group each lane receives its items in the order fill 0, field 0, fill 1, field 1, fill 2, field 2, fill 3, field 3, end fill.
One group gives a lane at most five items, because it touches at most five rows.

For each slot k and each lane, the ingest register holds the number of items that slots 0 to k give that lane, as a one-hot level.
The credits are held as levels too, where level c of a lane is set while the lane has more than c credits.
Slot k has room when each lane that it targets has at least that many credits, which is one AND-OR of registers.
Both outcomes of the next credit update are computed ahead, and the valid group picks one.
A slot that opens the first row of a batch also needs the column buffer's registered ``batch_free`` flag.
The base revision accepts a group only when all its valid slots have room.
The ingest register keeps one accept bit per slot, which is the only place that stepping B changes.

Credits count the free staging items of each lane.
They start at ``STAGE_DEPTH`` = 9 after a core reset, fall by the items accepted, and rise by the lane's registered ``credit_release``.
The credit loop takes four cycles.
A group accepted in cycle c is on the spine after that cycle, in staging one cycle later, and taken by the byte packer in cycle c + 2, when the release is registered.
The credit counter adds it at the end of cycle c + 3, in time for the accept decision of cycle c + 4.
Nine items are the most that one beat can give a lane (section Latency), so with no backlog both groups of a completing beat are accepted without a credit wait, and the latency does not depend on the loop length.
The rate of a single-tag log does (section Stepping B acceptance).

While the ingest register waits, the next group moves into a skid register behind it.
The search and extraction stages stall only when that register is full, on its registered flag, so the accept decision drives no stall across the block in the cycle in which it is made.
An empty skid register is passed by, and it adds no cycle to the latency.

Batches in flight
-----------------

The column buffer keeps a batch FIFO of ``BATCH_DEPTH`` = 4 entries.
Each entry holds the batch's lane mask, one done bit per lane and the 12-bit batch number.
An entry is pushed when the ingest accepts the slot that opens row 256k, with that batch's mask, which may be empty.
``batch_free`` is 1 when an entry is free even after a push in the current cycle, so that the registered flag errs only on the safe side.
The packer pops the head entry after reading its last word.
A batch with an empty mask is popped, and counted in BATCHES, as soon as it reaches the head of the batch FIFO, which can be before its 256 rows have arrived.
The column buffer also gives the packer the mask of the entry behind the head (``following_valid``, ``following_mask``), so the packer loads its column order for the next batch at the pop.
BATCHES counts at the pop, at the edge that the Leichhardt-VCD interface gives in section Sampled fields.
Batch b uses half b mod 2 of the column buffer.
A lane writes its words of an entry only while that entry is one of the two oldest, which means that the packer has released its half.

Map swap
--------

The core holds the active map and at most one next map.
It copies the staged map from the register file into the next map in the first cycle in which it sees a commit request, whether or not it holds a next map, and then checks the copy once, one entry a cycle (16 cycles).
A copy replaces a next map that has not been applied, and until the check ends the core holds no next map, so the replaced map applies only to a batch that opens in the cycle of the copy.
The check marks each entry that a lower entry with the same tag hides, so that at most one entry can match a tag and the lowest index wins.
Only when the check ends does the core hold the next map and acknowledge the commit.
The extraction stage makes the next map active when it meets the first field of row 256k while a next map is held.
Each batch carries its lane mask to the column buffer, the packer and the lane clock gates.

Lane clock gates
----------------

Each lane runs on a gated clock from ``u_gate``.
The gate is enabled while the synchronized core reset is asserted, while a batch in the batch FIFO has the lane enabled, while the lane's credits are below ``STAGE_DEPTH``, and while the lane holds data in staging, byte packer, queue, decode or output FIFO.
Its test enable is ``scan_en``.
The enable is computed on the free-running clock, because the gated clock cannot clock the enable that controls it.

Latency
-------

Latency is counted in clk cycles from the edge that transfers the row-stream beat completing row 255 of a batch to the edge that transfers that batch's first column-stream beat.
The bound is 20 cycles with the column stream idle and ready and no backlog of earlier beats in any unit.
Backlog counts as contention.

The first beat belongs to the lowest enabled lane.
The packer starts that column as soon as the lane has written its 64 words, and while the packer waits for it the lane has write priority on each macro.
The closing writes of the other lanes therefore do not delay the first beat.
The base path is that of an item in the first group of the completing beat.

.. list-table:: Base path
   :header-rows: 1
   :widths: 80 20

   * - Step
     - Cycles
   * - Input register to ingest register
     - 4
   * - Crossbar spine
     - 1
   * - Lane input, staging and byte packer
     - 2
   * - Lane queue bypass
     - 1
   * - Lane decode to the four-value word
     - 3
   * - Column write, arbiter to macro
     - 1
   * - Packer read and output register
     - 2
   * - Base path
     - 14

A completing beat holds at most eight complete fields, because a field has at least two bytes, and the ingest takes them in at most two groups.
A lane therefore receives at most nine items from it, the filler of the row open at the start of the beat and one item for each of eight rows.
The staging holds nine items, so with no backlog the lane has credits for both groups and neither waits.
The byte packer takes the lane's items two a cycle in row order, and the decoder follows it two a cycle.
Each two items after the first therefore add one cycle.
The second group is accepted one cycle after the first, or two when the completing beat is short (section Units).
The packer takes it without a gap when the first group gives the lane at least two items in the first case and at least four in the second, and the second group's delay is then hidden.

The worst case is a beat of eight one-field rows of 2-byte fields (rows 248 to 255) ended by ``tlast``, while row 247 is still open at the start of the beat and lacks the lane.
The lane receives nine items, the filler of row 247 and one item for each of rows 248 to 255.
Unless the beat's fourth field belongs to the lane, four of them come in the first group and five in the second.
The item of row 255 is the ninth and leaves the byte packer four cycles after the first.
A completing beat can keep only 15 bytes and still complete eight fields when its first byte ends a field carried from the beat before, and it then adds one cycle.

.. list-table:: Worst case
   :header-rows: 1
   :widths: 80 20

   * - Step
     - Cycles
   * - Base path, first item of the first group
     - 14
   * - Eight further items, two a cycle
     - 4
   * - Nine items, all 16 bytes kept
     - 18
   * - Keep not all ones in the completing beat
     - 1
   * - Nine items, 15 bytes kept
     - 19

Every case is counted in the table below.
The measured column gives the values that ``test=latency`` prints on the RTL of the base, where the run covers the case.

.. list-table:: Latency by case
   :header-rows: 1
   :widths: 56 22 22

   * - Completing beat
     - Count
     - Measured
   * - Nine items for the lane, 16 bytes kept
     - 18
     - 18 in every lane
   * - Nine items for the lane, 15 bytes kept
     - 19
     - 19 in every lane
   * - Three one-field rows, a row whose only field is dropped and four one-field rows ended by ``tlast``, so three items in the first group and five in the second
     - 14 + 3 = 17
     - 17 in every lane
   * - As the nine-item case, but the eighth field opens row 256 instead of ``tlast`` ending the beat, so row 255 ends at the eighth item
     - 17, or 18 with 15 bytes kept
     - not run
   * - A single row of eight 2-byte fields ended by ``tlast``
     - 14, or 15 when the lowest lane's field is in the second group
     - 14
   * - Eight lanes ending together on a 2-byte beat, since the waiting lane has write priority
     - 14 + 1 = 15
     - 15 in both halves
   * - A 9-byte beat after a 5-byte varint in row 0, so that the last varint of each lane straddles a queue word already written and is read through the bypass from the last word written
     - 14 + 1 = 15
     - 15

These counts rest on the unit cycle counts above and were checked against a cycle trace of ``test=latency`` on the RTL of the base, which printed the ingest's accepted groups, the credits and each lane's staging count, byte packer and decoder around every latency mark.
In the nine-item case with 16 bytes kept the two groups leave the ingest register 4 and 5 cycles after the completing beat, the lane has 5 credits left after the first, the byte packer takes the items in cycles 6 to 10, the decoder in cycles 8 to 12, and the first column beat transfers in cycle 18.
With 15 bytes kept the groups leave in cycles 5 and 7, the packer takes the items in cycles 7 to 11, and the beat transfers in cycle 19.

The runs ``test=latency`` and ``test=backlog`` print ``FIGURE batch_latency_cycles`` only when the column stream is idle and ready at the batch close, and the sign-off goal holds the largest value to 20.
Stepping B accepts the same groups in the same cycles here, because no slot lacks room, and its bench measures the same 17, 18 and 19 cycles.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 16 20 8 16 40

   * - Memory
     - Macro
     - Count
     - Words x bits
     - Instance
   * - Lane queue
     - ``fakeram7_64x256``
     - 6
     - 64 x 256
     - ``gen_lane[L].u_lane.u_queue.u_sram.u_macro``
   * - Column buffer
     - ``fakeram_256x128``
     - 4
     - 256 x 128
     - ``u_column_buffer.gen_bank[N].u_sram.u_macro``

Both macros are single-port.
Their only timing views are typical (218 ps clock to output, 50 ps input hold). Their timing is therefore derated by 10%, and any figure that rests on them is an estimate.
Read data is valid only in the cycle after a cycle with ``ce`` = 1, and a write cycle also reads the old contents.
Each unit captures read data in that cycle and holds it itself.

Column buffer mapping
---------------------

Half h (0 or 1) holds the batches b with b mod 2 = h, in macros 2h and 2h + 1.
Word w of lane L of batch b lies in macro N = 2h + ((w + L) mod 2) at address 32L + w / 2 (integer division).
Each column alternates between the two macros of its half, so any set of enabled lanes can make two writes a cycle.
Addresses 32L to 32L + 31 of a lane that the batch does not enable are not written and hold stale data.

From the cycle in which the last enabled lane writes its last word of batch b until the packer reads the last word of batch b, the half holds that batch's logical array at this mapping.
The transfer of the first beat of the batch's last column lies within that window.

Arbitration
-----------

Each column macro has a write arbiter of its own, which drives the macro pins directly.
The packer's read comes first, then the lane whose column the packer is waiting for, then the other lanes in round-robin order.
A lane write that loses waits in the lane's output FIFO.
Because the packer reads a column only after its lane has written all 64 words, a lane cannot write the word that the packer reads.
The packer captures the read data in the cycle after the read, before a lane write to that macro can change the macro output.


Rate budget
===========

The sustained workload has N mapped tags (4 to ``LANES``) and one 4-byte field (tag and 3-byte varint) per tag in each row.
Each cycle then brings one 16-byte beat with four fields, and a batch of 256 rows takes 64N cycles to arrive and 64N beats to leave.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - Capacity
     - Load at the sustained rate
   * - Row stream and ingest
     - 16 bytes and 4 fields a cycle
     - 16 bytes and 4 fields a cycle
   * - Lane decode
     - 2 items a cycle in each lane
     - 4 / N items a cycle, 1 at N = 4 and 0.67 at N = 6
   * - Column writes
     - 2 words a cycle into each half
     - 1 word a cycle in total
   * - Packer
     - 1 beat (4 values) a cycle
     - 1 beat a cycle

Because the lanes decode and write at least twice as fast as the packer drains, they catch up after waiting for a half.
Input and output both take 64N cycles a batch, so the packer ends batch b exactly when the first column of batch b + 1 can first be complete at the same latency.
A batch whose first column completes later, counted from its last row, than that of the batch before leaves a gap, and such gaps add up to no more than the spread of the batch latency (section Latency), so the rate over a run of batches is 4 values a cycle.
In a group of four consecutive fields each lane has at most one item, and the credit loop then holds at most four of its nine credits. Credits therefore do not stall the sustained workload.
The workload run (``test=workload``) must print ``FIGURE input_bytes_per_cycle`` of 16 and ``FIGURE output_values_per_cycle`` of 4 over its steady state, with one tag on each lane.
The run ``test=rate4`` does the same with four tags on lanes 0 to 3.
Each sends 10 batches and measures from the first output beat of batch 2 to the last of batch 7.
A single-tag stream gives one lane up to four items a cycle and stalls the input through credits, which is expected.

.. list-table:: Measured on the RTL
   :header-rows: 1
   :widths: 22 38 20 20

   * - Run
     - Tags
     - Input bytes a cycle
     - Output values a cycle
   * - ``test=workload``
     - six, on lanes 0 to 5
     - 16.000
     - 4.000
   * - ``test=rate4``
     - four, on lanes 0 to 3
     - 16.000
     - 4.000

A lane that drains a full queue of 5-byte varints from the SRAM falls short of two values a cycle.
It gives about 1.65 values a cycle, taking 152 to 156 cycles for a batch instead of 128.
Queues of 3-byte varints, and data that the decoder takes from the byte packer's word without the SRAM, give 2.0.
The sustained workload, whose varints have three bytes, is not affected.


Depths
======

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Store
     - Depth
     - Reason
   * - Staging, per lane
     - 9 items
     - the nine items that one completing beat can give a lane, so that its second group needs no credit wait (section Latency), which also covers the five items of one group and the four that the sustained rate keeps in the four-cycle credit loop
   * - Lane queue
     - 2,048 bytes
     - about 680 three-byte varints, which is 680 cycles of a lane's input at four lanes and 1,020 at six, far above the wait for a half at a batch boundary with the column stream ready
   * - Batch FIFO
     - 4 batches
     - two halves in the column buffer plus two batches whose items wait in the queues
   * - Column buffer
     - 2 batches
     - one half read by the packer while the lanes write the other
   * - Packer output
     - 3 beats
     - the packer sees ``m_axis_tready`` through a register, so it stops reading one cycle late with two reads in flight

The queue fills only under back-pressure on the column stream, and the credits then stop the ingest.


Clocks and crossings
====================

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Clock
     - Port
     - Functional mode ``func``
     - Scan shift mode ``shift``
   * - ``clk``
     - ``clk``
     - 1.0 ns
     - 10 ns
   * - ``pclk``
     - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns, in phase with ``clk``

Clock uncertainty is 30 ps for setup and 8 ps for hold on both clocks in both modes.
The rules and cycle counts of these documents hold with ``clk`` at 1.0 GHz and ``pclk`` at 100 MHz, and other frequencies are not specified.
Timing is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF.
In ``func`` the inputs ``scan_en`` and ``test_mode`` are held at 0, and in ``shift`` at 1.

At 1.0 GHz this leaves about 850 ps of logic in a stage after the flop overheads, or about 20 levels of simple gates.
Stages next to a macro have less, because the macro's 218 ps clock to output is derated by 10% and its setup is about 25 ps, both estimates.
The stream ports leave too little of the period for logic outside the block's flops, so stream inputs go straight into flops and stream outputs come straight from flops.

The only signals that cross between the domains are these:

* the map commit, a four-phase handshake whose request level goes from ``pclk`` to ``clk`` and whose acknowledge comes back,
* the staged MAP registers, read by the core as data qualified by the synchronized request, and stable while it is high,
* CTRL.ENABLE, a level,
* the status sample, a continuous four-phase handshake that copies ROWS, BATCHES, DROPPED, KEEP_ERROR and TRUNCATED from core-side snapshot registers,
* the core's reset state, a level shown as STATUS.CORE_IN_RESET.

Each level and each handshake line passes a two-flop ``lvcd_sync`` in the receiving domain.
Each handshake returns to idle when either side is reset alone.
A new commit request is raised only after the acknowledge of the previous one has been seen low.


Resets
======

``rst_n`` and ``presetn`` are asynchronous, active-low inputs.
Each is sampled as data by a two-flop synchronizer and one more register in its domain (``u_reset_core``, ``u_reset_apb``), so that both assertion and release reach the reset registers on a timed edge.
The third stage is the reset of the logic.
A port reset, asserted while the second or the third stage is, clears the registers that drive ``s_axis_tready``, ``m_axis_tvalid`` and ``apb_pready``.
It asserts one cycle ahead of the logic's reset, and these outputs stay low until one cycle after the logic leaves reset, so these outputs are 0 from the first cycle of the logic's reset and no transfer completes in a cycle in which the logic behind the port is in reset.
Every other register that has a reset uses a synchronous, active-high one, because ASAP7 has no scan flop with an asynchronous reset.
In test mode the synchronizers are bypassed and the reset follows the pin, so that the tester controls reset.
Both clocks must run during either reset.
At power-on both resets are asserted together, in the order that the integration notes, section Clocks and resets, give.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_n``
     - 8 clk cycles
     - all core registers, including the active and next maps, credits, queues, batches in flight, counters and sticky bits
     - the APB registers, including MAP, CTRL and COMMIT_PENDING
   * - ``presetn``
     - 4 pclk cycles
     - CTRL, COMMIT_PENDING, the commit request and the APB-side status samples
     - MAP and all core registers

A core reset alone restarts row and batch numbering at 0 and leaves both maps empty (lane mask 0).
A commit whose request the core still sees when it leaves reset is copied then (interface document, section Concurrent requests).
An APB reset alone lowers ENABLE. The core stops taking beats once that change reaches it, and the work already taken drains.
A commit that an APB reset meets is applied whole or dropped, and the active map is always one whole committed map.
The port behaviour during each reset is given in the interface document, section Resets.

The chain passes a change after three edges, and one more when the first edge falls on the change.
A low pulse of 8 clk cycles is sampled low by at least 7 edges, so the logic's reset is asserted for at least 7 cycles and the port reset for at least 8.
The core needs one of them, because the reset enters each lane's gate enable directly.
The first edge of the reset therefore clears the ungated registers and, through the opened gates, the lanes.
The other 6 cycles are margin.
The MAP registers and the synchronizer flops carry no reset and need none.
The core-side sample registers ignore the core reset, so that a snapshot never changes while the APB side may still copy it.

A low pulse of 4 pclk cycles keeps the reset of the APB domain asserted for at least 3 cycles.
Its first edge clears CTRL, COMMIT_PENDING and the commit and sample requests.
The core sees the requests fall within three clk cycles, well inside the reset, and cannot copy the staged map once firmware can write MAP again.
The acknowledges then fall and reach the APB side within three pclk cycles of that first edge, before the first access after the reset can complete.
A new commit request also waits until its acknowledge is seen low.


Floorplan
=========

Outline
-------

The die is a rectangle of 324.324 x 216.216 um (70,124.0 um2, 1.5 to 1) with the long edge south, and the flow takes it as fixed.
It was set at RTL freeze for 46% utilization, counted as standard-cell and macro area over core area at the floorplan of the synthesized netlist.
The core keeps 2.16 um to the die on every side.
Its height of 784 rows (211.68 um) is a multiple of eight rows, because only then do the macros that are flush with the north core edge have their pins on the M4 track grid.
The floorplan check holds the utilization of each new synthesis to 46% within one point, and a change that needs more area reopens the outline.

.. list-table:: Outline of run 17
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area or size
   * - Queue macros, 6 of 33.25 x 46.80 um
     - 9,336.6 um2
   * - Column macros, 4 of 16.72 x 84.00 um
     - 5,617.9 um2
   * - Standard cells of the synthesized netlist
     - 16,474.2 um2
   * - Sum
     - 31,428.7 um2
   * - Core, 784 rows by 5,926 sites
     - 320.004 x 211.680 um, 67,738.4 um2, 46.40%
   * - Core in die coordinates
     - 2.16 to 322.164 by 2.16 to 213.84 um
   * - Die
     - 324.324 x 216.216 um

The macros leave 52,783.9 um2 for standard cells, of which the synthesized cells of run 17 take 31.2%.

Macro placement
---------------

Both macro types have all signal pins on their west edge on M4.
In R0 the pins face west and in MY they face east. Only these two orientations are used.
Macros sit on the manufacturing grid with their pins on the M4 track grid, flush with a core edge or at least 14 um from it, so that each row keeps its taps.
The column buffer sits as two facing pairs in the centre of the south half, one pair for each half.
The queue macros stand on either side of it with their pins facing the column buffer.
Lanes 0 to 2 form a stack flush with the west core edge in MY, and the last three lanes form a stack flush with the east core edge in R0.
At seven or eight lanes the lanes between them are placed at the north core edge, centred on the core, and a pair faces each other across one shared 20 um channel, the west one in MY and the east one in R0.
At six lanes there is no north pair.

.. list-table:: Positions in run 17 (lower-left corner in die coordinates)
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Instance
     - Orient
     - x (um)
     - y (um)
     - Pins face
   * - ``gen_lane[0]`` queue
     - MY
     - 2.16
     - 72.864
     - east
   * - ``gen_lane[1]`` queue
     - MY
     - 2.16
     - 119.952
     - east
   * - ``gen_lane[2]`` queue
     - MY
     - 2.16
     - 167.04
     - east
   * - ``gen_lane[3]`` queue
     - R0
     - 288.914
     - 167.04
     - west
   * - ``gen_lane[4]`` queue
     - R0
     - 288.914
     - 119.952
     - west
   * - ``gen_lane[5]`` queue
     - R0
     - 288.914
     - 72.864
     - west
   * - ``gen_bank[0]`` column
     - MY
     - 108.702
     - 16.176
     - east, into channel A
   * - ``gen_bank[1]`` column
     - R0
     - 145.422
     - 16.176
     - west, into channel A
   * - ``gen_bank[2]`` column
     - MY
     - 162.142
     - 16.176
     - east, into channel B
   * - ``gen_bank[3]`` column
     - R0
     - 198.862
     - 16.176
     - west, into channel B

Both stacks are flush with their core edge and with the north core edge, and the macros of a stack stand six M4 pitches (0.288 um) apart, which keeps their pins on the M4 track grid.
The lowest read-data pin of a queue macro lies 48 nm above its bottom edge, while M4 needs 72 nm between a wire and a wide shape, so abutted macros leave a spacing violation at that pin.
Banks 1 and 2 abut back to back at the centre, on the site grid.
The column macros stand 14.016 um above the south core edge, the first position at least 14 um away that keeps their pins on the M4 track grid, and the strip below them holds the packer.

Channels
--------

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Channel
     - Width
     - Derivation
   * - A and B, between the pins of each column pair
     - 20.00 um
     - Each holds two write arbiters and carries the 256 read-data wires of its pair down to the packer. The lane buses arrive from the two stacks on horizontal layers, so the vertical wires use about a fifth of the channel's 1,200 vertical tracks on M3, M5 and M7 after the straps.
   * - In front of the west and east stacks
     - 68.97 um (west) and 69.01 um (east) to the column buffer
     - These hold each lane's logic between its queue macro and the column buffer. Their width follows from the positions above.

Each channel at a macro pin edge carries a soft placement blockage at least 20 um wide, so that the pins stay reachable.
In front of the west and east stacks the blockage covers the first 20 um, and the lane logic lies beyond it.
The track counts are estimates from the layer pitches.

Regions and pins
----------------

The ingest sits in the south-west corner, above the row-stream pins and below the west stack, and the register file sits west of it on the west edge.
Both regions are placed at no more than 45% density, so that late changes find room.
The packer sits in the strip below the column buffer and reaches east towards the column-stream pins.
The crossbar spine register sits at the centre of the lanes, above the column buffer and between the two stacks.
The per-lane copies of the slot valid and lane fields can be placed near their lanes.
Each lane's logic is meant to lie between its queue macro and the column buffer, but the flow gives the lanes no placement region.
In run 17's global placement only lanes 3 and 4 do so, and parts of lanes 0 and 5 lie in the centre above the column buffer (section Size, and the run record of run 17's units).

Both streams are on the south edge in the DMA hub's order.
The APB, reset and scan pins are on the west edge below the west stack, and the core clock pin is near the middle of the west edge.
The integration notes, section Pins, give the order and layers.
Signals are routed on M1 to M7.


Power grid
==========

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - Layer
     - Direction
     - Width and pitch
     - Use
   * - M1, M2
     - horizontal
     - 0.018 um rails on the row boundaries
     - followpins
   * - M5
     - vertical
     - 0.12 um at 5.4 um
     - straps over the core, crossing each macro to reach its M4 supply straps
   * - M6
     - horizontal
     - 0.288 um at 5.4 um
     - straps over the core
   * - M7
     - vertical
     - 0.544 um at 21.6 um
     - straps joining M6 to M8
   * - M8
     - horizontal
     - 1.6 um at 21.6 um
     - mesh
   * - M9
     - vertical
     - 1.6 um at 21.6 um
     - mesh, whose straps are the block's supply pins

Each pitch holds one VDD and one VSS strap.
The M7 straps take about 5% of the M7 tracks.
Via arrays between M6 and M7 and between M8 and M9 use a widened cut pitch, because the default arrays break the via spacing rules.

Static IR drop must stay within 3% on each rail, counted from the M9 supply pins.
The analysis assumes 4 mW for each queue macro and 6 mW for each column macro (48 mW in all) and the standard cells' power at the workload's activity.
No drop analysis has been run yet.


Clock tree
==========

The core clock enters on the west edge and runs on a trunk to the centre of the core, with a double-spacing rule on the trunk.
The rule does not double the width, because a double-width wire that meets a via's narrower enclosure forms a shape that is not a rectangle, which the kit forbids on M1 to M7.
At the end of the trunk the tree splits into a register branch and a branch to the six lane clock gates, and each gate drives a balanced tree of its own over its lane.
The tree is built of BUFx12 cells and routed on M5 to M7, and the repair of long wires adds a few smaller buffers on the trunk.
The SRAM clock pins are taken off the tree before it is built and are then hung on the register tree or on their lane's gated tree, each inside a window of lead over the registers that drive its inputs.
The APB clock drives only the register file and needs no balance against ``clk`` in ``func``.
At most 25% of the cells may be SLVT, and the flow uses LVT and RVT cells only.
The project's clock report (``make clock-report``) measures skew, insertion delay and macro leads on the final layout in both modes and at both corners, and fails on any figure outside the limits below.

Levels
------

Run 15's routed database with its extracted parasitics gives these delays along the tree, as means over the registers of each branch, with each corner read in a session of its own.

.. list-table::
   :header-rows: 1
   :widths: 22 42 12 12

   * - Level
     - Cells on the path
     - SS (ps)
     - FF (ps)
   * - Trunk, ``clk`` pin to the split
     - two buffers on the long wire
     - 75.9
     - 40.9
   * - Register branch
     - four balancing buffers and six tree buffers
     - 307.6
     - 190.5
   * - Lane branch
     - three or four tree buffers, the lane's clock gate and three or four gated-tree buffers
     - 298.7
     - 178.4
   * - Leaves
     - leaf buffer and its wire to the flop
     - 34.5
     - 20.3

A tree stage costs 36 to 40 ps at SS, of which about 34 ps is the BUFx12 itself and the rest its wire.
The four balancing buffers (about 107 ps at SS) bring the register branch to the depth of the lane branch, which passes the clock gates and the six-sink tree that feeds them.

Insertion delay
---------------

Run 15 has 424.0 ps of insertion delay at the port registers in ``func`` at SS, against 300 ps in the plan.
No single level causes the excess.
Every stage runs at the delay of the cell itself, and the depth follows from 15,103 registers at about twelve loads a buffer, the clock gate level and the balancing buffers.
Without the balancing buffers the port registers would be clocked about 100 ps ahead of the lanes, and every bit of the crossbar spine would then need hold delay into the lanes.

The figure that the chip integration needs is the insertion delay itself, because the stream budgets count from the mean clock arrival at the port registers.
The DMA hub's registers must be clocked at that mean arrival at every corner, and any difference comes out of the 400 ps and 450 ps budgets on the hub's side.
The insertion delay at the port registers in ``func`` must therefore be at most 450 ps at SS.
With the 424.0 ps of run 15 every port budget passes, with these worst slacks at sign-off.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18

   * - Port paths in ``func``
     - Budget
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - Row stream inputs
     - 400 ps
     - 241.8
     - 1.1
   * - ``m_axis_tready``
     - 400 ps
     - 51.5
     - 5.3
   * - ``s_axis_tready``
     - 450 ps
     - 257.4
     - 115.3
   * - Column stream outputs
     - 450 ps
     - 277.4
     - 70.3
   * - APB inputs
     - 4.5 ns
     - 4,776.4
     - 25.3
   * - APB outputs
     - 4.5 ns
     - 5,280.1
     - 54.9

Skew at the port registers
--------------------------

The port registers of a mode are the registers whose data reaches a port with a budget in that mode through logic alone.
A port register that is clocked d later than the mean loses d of setup on its output paths and of hold on its input paths, and one clocked d earlier loses the same on the opposite checks.
With a spread s, no register lies further than s from the mean.
The limit of each mode is half of the tightest port slack that the spread takes and no repair restores, with the spread at which it was measured added back.
The other half is kept for the change of the tree between runs.
Input hold is not counted, because the flow's hold repair pads the port inputs (run 15 pads the row stream inputs to 1.1 ps at FF).

In ``func`` the tightest port path is ``m_axis_tready`` with 51.5 ps of setup at SS, measured at a spread of 18.9 ps.
Half of 51.5 + 18.9 ps is 35.2 ps, so the limit is 30 ps at both corners.

In ``shift`` all ports have 4.0 ns budgets and the port registers include every scan chain end across the block.
The budgets leave 10,000 - 4,000 - 30 = 5,970 ps for the block's side of each port path, and the tightest shift port path keeps 4,287.9 ps of setup at SS, so setup sets no limit.
The tightest output hold at FF is that of the column stream outputs, 70.3 ps, measured at a spread of 53.6 ps.
Half of 70.3 + 53.6 ps is 62.0 ps, so the limit is 60 ps at FF.
The spread at SS is 1.53 times that at FF in run 15 (81.9 ps against 53.6 ps), so the limit at SS is 90 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 22 22

   * - Mode
     - Limit at SS (ps)
     - Limit at FF (ps)
     - Run 15 at SS (ps)
     - Run 15 at FF (ps)
   * - ``func``
     - 30
     - 30
     - 18.9
     - 17.8
   * - ``shift``
     - 90
     - 60
     - 81.9
     - 53.6

SRAM clock windows
------------------

Each macro clock is hung on the tree with a lead over the registers that drive the macro inputs, so that the inputs keep their 50 ps hold without delay chains.
The lead is counted at SS from the mean arrival at those registers.
A later macro clock gains input setup at SS and output hold at FF, and loses input hold at FF and output setup at SS.
Each of these slacks, less a margin of 10 ps, therefore sets one edge of a window of lead, as follows (L is the lead at SS, L\ :sub:`FF` the lead at FF, and k the ratio of the registers' mean arrival at FF to that at SS).

.. list-table::
   :header-rows: 1
   :widths: 30 40

   * - Edge
     - Lead
   * - Latest, from input setup at SS
     - L + input setup - 10 ps
   * - Latest, from output hold at FF
     - (L\ :sub:`FF` + output hold - 10 ps) / k
   * - Earliest, from input hold at FF
     - (L\ :sub:`FF` - input hold + 10 ps) / k
   * - Earliest, from output setup at SS
     - L - output setup + 10 ps

The clock tree stage computes each window from its own timing with placement parasitics and hangs the macro clock on the tree net that puts it nearest the middle.
Its setup slacks come before timing repair, so a window can be empty there.
The lead is then held at the earliest edge, because repair can still recover setup at the macro inputs, while hold would need delay on hundreds of them.
The clock report computes the windows again on the final layout and fails when a lead lies outside its window.
The windows and leads of run 15 follow, with k between 0.580 and 0.593.
They rest on the typical-only macro views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 12 12

   * - Macro
     - Lead at SS (ps)
     - Lead at FF (ps)
     - Earliest (ps)
     - Latest (ps)
     - Middle (ps)
   * - Lane queue 0
     - 92.9
     - 52.5
     - 36.9
     - 98.5
     - 67.7
   * - Lane queue 1
     - 78.9
     - 38.9
     - 13.9
     - 89.3
     - 51.6
   * - Lane queue 2
     - 68.7
     - 15.9
     - -27.0
     - 70.7
     - 21.8
   * - Lane queue 3
     - 77.1
     - 23.5
     - 0.3
     - 79.9
     - 40.1
   * - Lane queue 4
     - 70.7
     - 32.4
     - 25.9
     - 75.8
     - 50.8
   * - Lane queue 5
     - 52.9
     - 25.8
     - 24.6
     - 56.6
     - 40.6
   * - Column bank 0
     - 52.9
     - 23.0
     - -17.0
     - 55.9
     - 19.4
   * - Column bank 1
     - 63.1
     - 30.2
     - -7.8
     - 74.9
     - 33.5
   * - Column bank 2
     - 57.2
     - 28.2
     - 4.4
     - 67.4
     - 35.9
   * - Column bank 3
     - 82.4
     - 40.4
     - 5.6
     - 86.3
     - 46.0

Every edge of run 15 comes from input setup at SS or input hold at FF.
The output paths leave at least 136 ps of hold at FF and 202 ps of setup at SS, so they set no edge.
Every macro of run 15 lies inside its window, but close to its latest edge.
Lane queues 0 and 2 to 5 and column banks 0 and 3 have 2.0 to 5.6 ps to spare, and the design's worst setup path (12.0 ps, into lane queue 2) lies there.


Test structures
===============

All flops are mux-D scan flops (SDFH), swapped in before placement.
Eight scan chains are stitched by placement order and balanced within 5% of each other.
Run 8 swapped 15,424 flops for scan flops and stitched them after global placement into eight chains of 1,928 flops.
ASAP7's SDFHx1 has only a QN output, so a chain can invert between flops, and the shift simulation allows for this.
The APB-domain flops head one chain, with a lockup latch where that chain enters the core domain.
No chain ends on the first stage of a synchronizer.
The lane clock gates take ``scan_en`` on their test-enable pin, and ``test_mode`` bypasses both reset synchronizers.

The flow's constraints leave ``scan_en`` and ``test_mode`` free, so that the shift paths through the gated lanes get hold repair.
Only the sign-off modes hold them by case analysis.
A shift simulation (``make shift``) traces each chain in the placed database and flushes alternating and walking-one patterns through it.
A four-state simulation in Icarus (``make fourstate``) starts every flop at X, holds each reset for its minimum length and checks that no control output or register read is unknown afterwards.
It runs on the synthesized netlist, because Icarus does not compile the RTL.


Size
====

The size of the block is taken from the synthesized netlist of run 17, which has ``LANES`` = 6 and ``STAGE_DEPTH`` = 9.
It contains 135,176 standard cells with 15,806 flops in 16,474 um2, and the ten macros in 14,955 um2.
Areas are the cell footprints of the kit's LEF, as the placement counts them. They are about 2% above the Liberty areas that Yosys reports.

Cells by unit
-------------

A register or macro belongs to the unit in its instance name.
Every other cell of the flat netlist is counted in the unit whose registers or macro pins its output reaches.
A cell that reaches several units is counted in the unit that drives it, and one that is driven from several units as well is listed apart.
Logic on a boundary is therefore counted in the unit that receives it. The lanes' output multiplexers, for example, count in the column buffer because they load the column macros.
``scripts/unit_cells.py`` applies this rule and lists the parts of each unit with ``--parts``.
A hierarchical synthesis of the same RTL gives 1.3% more cells, and 5.7% more when every module is kept apart, because no logic is shared or simplified across a kept boundary. It counts the boundary logic in the unit that sends it.

.. list-table:: Cells by unit, run 17, synthesized netlist
   :header-rows: 1
   :widths: 40 15 12 15 18

   * - Unit
     - Cells
     - Flops
     - Area (um2)
     - Share of cell area
   * - Ingest
     - 16,665
     - 2,285
     - 2,151.9
     - 13.1%
   * - Crossbar
     - 1,780
     - 304
     - 199.0
     - 1.2%
   * - Lanes 0 to 5
     - 105,986
     - 12,096
     - 12,874.1
     - 78.1%
   * - Column buffer
     - 5,380
     - 163
     - 582.7
     - 3.5%
   * - Packer
     - 2,873
     - 529
     - 366.9
     - 2.2%
   * - Register file and its synchronizers
     - 2,264
     - 423
     - 278.1
     - 1.7%
   * - Reset synchronizers and reset fan-out
     - 98
     - 6
     - 8.4
     - 0.1%
   * - Between units, and tie cells
     - 130
     - 0
     - 13.1
     - 0.1%
   * - Standard cells
     - 135,176
     - 15,806
     - 16,474.2
     - 100%
   * - Macros, 6 queue and 4 column
     - 10
     -
     - 14,954.5
     -
   * - Total
     - 135,186
     - 15,806
     - 31,428.7
     -

The six lanes lie between 17,572 and 17,723 cells and have 2,016 flops each.

.. list-table:: Parts of the large units, run 17
   :header-rows: 1
   :widths: 52 16 14 18

   * - Part
     - Cells
     - Flops
     - Area (um2)
   * - Ingest, boundary search
     - 4,662
     - 725
     - 599.6
   * - Ingest, field extraction and tag lookup
     - 6,955
     - 636
     - 904.3
   * - Ingest, rows, ingest register and skid register
     - 4,510
     - 862
     - 579.2
   * - Ingest, credits and control
     - 538
     - 62
     - 68.7
   * - Lane 0, input (staging and byte packer)
     - 7,333
     - 797
     - 941.6
   * - Lane 0, queue control and bypass
     - 664
     - 17
     - 70.4
   * - Lane 0, decode with its two windows
     - 9,545
     - 1,202
     - 1,125.1
   * - Lane 0, clock gate and control
     - 30
     - 0
     - 3.3
   * - Column buffer, write multiplexers and lane FIFO reads
     - 4,136
     - 0
     - 435.4
   * - Column buffer, arbiters
     - 150
     - 20
     - 16.6
   * - Column buffer, batch FIFO and read select
     - 1,094
     - 143
     - 130.7

Planned size
------------

The plan estimated about 50,000 cells at eight lanes, or about 8,000 um2 of standard cells, without a split by unit.
Run 17 has 2.7 times as many cells and 2.1 times the area at six lanes.
The planned size is therefore corrected to the synthesized netlist, which gives about 135,000 standard cells in 16,500 um2 at six lanes, with the ten macros.
Each lane costs about 17,700 cells and 2,150 um2, so the lane count moves the size most, and the column buffer's write multiplexers also grow with it.
The correction changes the estimate and not the design. No function was removed and no cell was added to meet a figure.

The count at synthesis includes 17,329 buffers, which global placement removes before it repairs timing, and placement, the clock tree and hold repair then add their own.
Run 16 had 133,114 cells at synthesis and 144,797 standard cells after the global route, so run 17 can be expected to hold about 147,000 standard cells after its global route. This figure is an estimate.

Reasons for the large units
---------------------------

A lane must take the items of a whole group in row order, and its input and decoder each handle two items a cycle, so that the lane catches up after waiting for a column buffer half (section Rate budget).
The lane input holds nine staged items of up to 40 data bits (360 flops).
Its byte packer places two items a cycle at any of the 32 byte positions of a 256-bit queue word, which takes two byte shifters across 32 positions and the 256-bit word register.
The decoder holds two queue words as a 64-byte ring (512 flops), so that a varint can straddle a word.
Two windows rotate the ring to the read position, one of 10 bytes for the values and one of 20 continuation bits for the boundary search.
In a synthesis that keeps every module apart the two windows of a lane take 2,513 cells.
Every cycle the decoder then ends two varints, undoes the zigzag coding and adds a two-value prefix sum on 32 bits. Its output FIFO holds two four-value words (256 flops).

The ingest works on the 16 bytes of a beat and up to 5 carried bytes in every cycle.
The boundary search finds a field length at each of the 21 byte positions and chains four field starts.
The extraction takes the tag and up to five varint bytes of four fields from any position of that window, and looks each tag up in both the active and the next map of 16 entries, which hold 336 flops.
The rows stage holds the ingest register with the credit level that each slot needs in each lane (138 flops), the skid register for a second group (389 flops), and the ROWS and DROPPED counters.

In the column buffer 4,136 of the 5,380 cells drive the column macros. They select 128 data bits and 8 address bits from the six lanes for each of the four banks, and they include the reads of the lanes' output FIFOs, which the counting rule places here.
The crossbar registers the accepted group once (304 flops), and 1,020 of its 1,780 cells are the buffers that fan the spine out to the six lanes.
The packer holds up to three output beats, because it sees ``m_axis_tready`` only through a register.


Revisions
=========

Two functional changes follow as ECOs on the routed database of the revision below.
Each adds at most 200 cells and moves at most 400, keeps the macros and the clock tree, and hooks new flops onto existing clock-tree leaf buffers and scan chains.

* Stepping B changes acceptance so that the leading slots of a group that have room are accepted and the rest are held in the ingest register.
* The flag revision, on top of B, adds a sticky flag for each lane, set when that lane's decoder meets a fifth varint byte with bit 7 set, read at OVERLONG and cleared by writing ones.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Configuration
     - Revision
     - Limits
   * - ``signoff/lvcd.toml``
     - base
     - ``signoff/lvcd.limits.toml``
   * - ``signoff/lvcd_b.toml``
     - stepping B, ECO on the base
     - the same limits, its frozen table and ECO targets
   * - ``signoff/lvcd_b_flag.toml``
     - B with flag, ECO on B
     - the same limits, its frozen table and ECO targets

The block implements no coherence, memory-ordering or link-replay protocol, so no protocol model is written.


Late changes
============

Both late changes are ECOs (section Revisions).
Their RTL changes are patches applied to a copy of the base RTL, and each rule below names its revision.
Rules that this section does not change hold in every revision as the sections above give them.

Stepping B acceptance
---------------------

Revision b changes only the accept decision of the ingest register.
How a group is formed, what each slot carries and what the spine sends for an accepted slot are as in section Field groups and credits.
The values, their order, the columns, the batches and the counters at the ports are the same as in the base, and only the cycle in which a slot is accepted can differ.

A group is loaded into the ingest register with one held bit per slot.
A field slot is held when it carries a field, carries fillers or opens the first row of a batch.
The row-end slot is held when it carries fillers.
In each cycle the ingest accepts every held slot ahead of the first held slot without room, in the order slot 0, 1, 2, 3 and then the row-end slot.
The accepted slots go onto the spine in that cycle, with ``slot_valid``, ``slot_fill`` and ``end_fill`` set for them only, and their held bits clear.
The other slots stay held unchanged and are checked again in the next cycle.
When every held slot has room, the rest of the group is accepted and the next group is loaded in the same cycle, as in the base.
The search and extraction stages therefore advance only when no slot of the group is held any more.
A slot that opens the first row of a batch pushes the batch FIFO entry in the cycle in which it is accepted.

Room is computed from the counts of the group as it was loaded.
Let N(k, L) be the number of items that slots 0 to k give lane L, counting the slots already accepted, and let C(L) be the lane's credit counter.
In revision b the counter holds the free staging entries of the lane plus the items that the already accepted slots of the group in the ingest register gave that lane.
Slot k has room when C(L) >= N(k, L) for every lane L, and, when the slot opens the first row of a batch, ``batch_free`` is 1.

The rule is exact and not merely safe.
Because N(k, L) counts the accepted slots and C(L) adds their items back, slot k has room exactly when every lane has a free staging entry for each item of the held slots up to and including slot k.
A lane that slot k does not target always passes, because its count is that of an earlier slot, which was either accepted or is held ahead of slot k.
A slot that carries fillers without a field is checked for its fillers like any other item.
The row-end slot has N(4, L) equal to the group's total for lane L, so it is accepted when every lane has room for the rest of the group.

C(L) rises by the lane's ``credit_release`` in every cycle.
It falls by the group's total for lane L only in the cycle in which the group's last held slot is accepted.
The free staging entries, C(L) less the items already accepted from the group in the ingest register, therefore fall in each cycle by the items of the slots accepted in that cycle.
The counter, its levels and its update are the base's logic, and the accept decision adds only the ordered AND of the slots' room bits, so the accept path is about as deep as in the base.
C(L) never exceeds ``STAGE_DEPTH`` + 5 = 14, which fits the 4-bit counter.

The example below is one lane with a single mapped tag.
The group holds four one-field rows, each field 1 item, so N(k, 0) is 1, 2, 3 and 4 for slots 0 to 3, and the lane has 2 free staging entries when the group is loaded.

.. list-table:: Acceptance of one group in revision b
   :header-rows: 1
   :widths: 10 18 12 30 30

   * - Cycle
     - Free entries
     - C(0)
     - Accepted
     - Free entries after
   * - 1
     - 2
     - 2
     - slots 0 and 1
     - 0
   * - 2
     - 1
     - 3
     - slot 2
     - 0
   * - 3
     - 2
     - 5
     - slot 3, group complete
     - 1

The lane releases one entry between cycles 1 and 2 and two between cycles 2 and 3.
Without a further release, the counter holds 5 - 4 = 1 in cycle 4, which again equals the free entries.
With the same releases the base would accept the whole group in cycle 3, once all four items fit, and the first two items would wait two cycles longer.

A lane's ``credit_full`` is 1 when C(L) = ``STAGE_DEPTH`` and no slot of the group in the ingest register has been accepted yet.
From the first partial accept of a group until its last held slot is accepted, ``credit_full`` is 0 for every lane, so every lane clock gate stays open.
This errs only towards an open gate, and a lane with ``credit_full`` = 1 has all its staging entries free, as the gate enable requires.

``s_axis_tready`` falls for the same reason as in the base, when the skid register holds the next group while the ingest register still holds slots.
The latency budget of section Latency is that of the base.

The change shows in the rate of a single-tag log, in which every field of a group targets one lane.
With beats of fields of 3, 3, 3, 3, 2 and 2 bytes, each beat forms a group of four and a group of two.
In the base a group of four waits until four staging entries are free, and with the four-cycle credit loop the lane takes six fields in every four cycles, 1.5 a cycle, with nine entries as with eight.
Revision b takes each field as soon as one entry is free and reaches 2.0 fields a cycle, the lane's decode rate.
The testbench requires at least 1.95 fields a cycle in revision b (``FIGURE single_tag_fields_per_cycle``), and batches 11 to 13 of that stream must start at most 260 cycles apart.
The stream is part of the stepping B testbench (``test=fields``).
Run with that testbench on the RTL of the base at ``STAGE_DEPTH`` = 9, it gives 1.500 fields a cycle and batches 11 to 13 start 341 cycles apart, so both checks fail there as intended, while revision b gives 2.000 and passes.

Overlong flags
--------------

Revision b_flag adds one sticky flag per lane, on top of revision b.
The flag of lane L is the register ``gen_lane[L].u_lane.overlong`` on the free-running ``clk``.
It is set at the edge at which the lane's decoder takes a varint of five bytes whose fifth byte has bit 7 set.
A varint ends on a byte with bit 7 set only when it is cut, so the set term is that bit of the last byte of each varint taken, read from the decoder's search registers.
The decoder takes up to two varints a cycle.
For the first, the last byte is byte 4 of the window when the varint has five bytes, and for the second it is the byte just below the count of bytes consumed in the cycle, which is 6 to 10 whenever the second varint has five bytes.
The ingest cuts such a varint after five bytes as in the base, and its value, its row and the next field are the same as in the base, so the flag only records the event.
Fillers never set a flag.
Firmware reads the flags at OVERLONG and clears them by writing ones.

.. list-table:: OVERLONG (0x080), revision b_flag
   :header-rows: 1
   :widths: 12 18 20 12 38

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 5:0
     - OVERLONG
     - read, write 1 to clear
     - 0
     - bit L (L below ``LANES``) is the flag of lane L, sampled
   * - 31:6
     -
     - reads 0
     -
     - writes ignored

Reads return the flags from the status sample, which takes them in the same ``clk`` cycle as KEEP_ERROR, TRUNCATED and the counters.
A read therefore returns flags that are at most 16 ``pclk`` cycles old at its setup phase, and a flag set at a ``clk`` edge is read as 1 by every read whose setup phase ends at least 16 ``pclk`` cycles later, until it is cleared.
A write does not change the sample, so a read shortly after a clear can still return the flag as 1.

A clear is a four-phase handshake from ``pclk`` to ``clk``, built like the commit handshake.
At the ``pclk`` edge that ends the setup phase of a write to OVERLONG, the APB side loads bits 5:0 of the write data into a clear mask and raises the clear request.
The clear mask has no reset and is written only while no clear is in flight, so it is stable whenever the core can read it.
The request passes an ``lvcd_sync`` into ``clk``.
In the first ``clk`` cycle in which the core sees the synchronized request while its acknowledge is low, it sets a one-cycle clear strobe (``u_apb.clear_strobe``) and raises the acknowledge.
While the strobe is 1, each lane whose mask bit is 1 gets its clear (``overlong_clear``), which clears the flag at the next ``clk`` edge.
The flags are not behind the lane clock gates, so a lane whose gate is closed is cleared all the same.
The mask is read as data qualified by the strobe, like the staged map by the commit request.
A flag that is set and cleared at the same edge stays set.
The acknowledge passes an ``lvcd_sync`` into ``pclk``, and the APB side then lowers the request.
The clear is in flight from the write until the APB side sees the synchronized acknowledge low again.
A write whose bits 5:0 are all 0 changes nothing and starts no clear.

.. list-table:: Clear latencies, clk at 1.0 GHz and pclk at 100 MHz
   :header-rows: 1
   :widths: 60 40

   * - Event, counted from the pclk edge that ends the write's setup phase
     - Cycles
   * - Flags of the mask cleared
     - at the 4th or 5th ``clk`` edge
   * - Clear in flight, later OVERLONG writes refused
     - setup phases ending at the 1st to 5th ``pclk`` edge
   * - Next OVERLONG write accepted
     - setup phase ending at the 6th ``pclk`` edge or later
   * - A read returns the cleared flag, unless the lane has set it again
     - setup phase ending at the 17th ``pclk`` edge or later

A write to OVERLONG while a clear is in flight completes with PSLVERR and changes neither the mask nor any flag, as a MAP write does while COMMIT_PENDING is 1.
The decision follows the state in the write's setup phase.
Reads of OVERLONG are never refused.

A core reset clears every flag.
The core side of the clear handshake ignores the core reset, like the core side of the status sample, so a clear in flight during a core reset still completes, and the flags stay 0.
An APB reset clears the APB-side sample of OVERLONG, which reads 0 until the next sample, and lowers the clear request, but keeps the clear mask.
A clear that an APB reset meets is therefore applied with its whole mask, if the core saw the request, or dropped, and never applied in part.
The acknowledge falls within the minimum APB reset length, so an OVERLONG write in the first access after an APB reset is accepted.

The lane clock gates are the same as in revision b.
The decoder's set term can be 1 only in a cycle in which it takes a varint, and its gate is then open, because a lane holds varints only of batches in flight that have it enabled.
