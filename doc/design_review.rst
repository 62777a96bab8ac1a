============================
Leichhardt-VCD design review
============================

The plan was reviewed before design work by reviewers who had no part in it and had only the requirements and the plan.
They worked concrete cases through it and reported only faults that they could show, each with its failing case.
Findings R1 to R10 come from that review.
The revised plan was reviewed a second time, which gave cases C1 to C6.
Case L1 came later from the latency count of the specification and the sign-off of run 14, and it changed the staging depth.
Cases M1 to M3 came from simulation of the commit rule after run 17 and from a review of its mended form by a reviewer who had no part in it.
Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it.
Runs named ``test=`` are the twelve runs of the top-level testbench, which all pass on the RTL.
Over them the bench detects all 30 mutants of the default draw and 19 of 20 in control logic (the survivor is argued equivalent), and covers every line and 314 of 317 branches of the RTL.
Runs 1 to 3 are the flow runs of the run table.
A case marked planned is covered by no run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 28 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Four tags are mapped to lanes 0 to 3. With each column held in one macro of its half (macro 2h + L/4), all four lanes share one single-port macro, whose single write a cycle only matches the drain rate. A half then takes more than two batch periods to fill, the packer idles at each batch (about 3.95 values a cycle), and once the queues fill the input falls below 16 bytes a cycle.
     - Each column alternates between the two macros of its half (specification, section Column buffer mapping).
     - ``test=workload`` (six tags on six lanes) and ``test=rate4`` (four tags on lanes 0 to 3), each over 10 batches with 16.000 bytes in and 4.000 values out a cycle, and the column buffer comparison at each batch close in every run. An eight-tag workload needs eight lanes and is not run.
   * - R2
     - high
     - The first latency budget of 17 cycles left out the serialized last writes of four lanes that end on one macro (3 cycles), a second ingest pass when the completing beat holds more than four fields, and a last varint that straddles a queue word already in the SRAM (3 cycles through the macro). These cases came to 20 to 22 cycles against the bound of 20.
     - The base path is cut to 14 cycles, because the arbiter drives the macro, the macro output loads the output register and the decode takes 3 cycles. The queue also bypasses from the last word written. With the fix of C4 the worst case meets the bound (specification, section Latency).
     - ``test=latency``, with all lanes ending together, a completing beat of eight 2-byte fields and ``tlast``, and a 5-byte varint in row 0 so that row 255 straddles a queue word. ``test=backlog``, with every lane closing a batch by a 5-byte varint that spills into its next queue word. The nine-item case of the specification, section Latency, measures 18 cycles with 16 bytes kept and 19 with 15 bytes (case L1).
   * - R3
     - high
     - Rows of 2-byte fields put eight complete fields in one beat. The ingest takes four and can carry only the bytes of one incomplete field, so the other four are lost and their lanes slip by one row.
     - The beat stays in the input register with a byte offset, and the input stalls while more than four fields remain.
     - ``test=fields`` (2- and 3-byte fields, single-tag rows) and ``test=random`` with seeds 1 and 2 (1- to 5-byte varints, beats of 1 to 16 bytes), against the model.
   * - R4
     - high
     - A commit at a batch boundary replaces lane 2 by lane 3. Row 255 has no lane-2 field, and its filler travels with the first field of the next batch, which is looked up in the new map, so the filler goes to lane 3. Lane 2 never completes the batch, lane 3 starts a row early, and the packer waits for a column that does not come.
     - The core holds a next map beside the active one. Each slot is looked up in the map of its row's batch, fillers follow the mask of the row being closed, and each batch carries its mask to the column buffer, the packer and the clock gates.
     - ``test=commit``, which replaces lane 2 by lane 3 at a boundary, with row 255 missing the tag of lane 2 and rows 255 and 256 in one field group.
   * - R5
     - high
     - Both resets start from a random state. The active map clears, and a lane's clock gate then depends only on the lane's random state. If that reads empty, the gate stays closed and the lane's synchronous reset never acts. The gate can also close while the lane's last item is still in the ingest register or on the spine.
     - The gate is open during the synchronized core reset, while a batch in flight enables the lane, while its credits are below full and while it holds data. The reset length covers the synchronizer, the gate and one gated edge (specification, section Resets).
     - ``test=reset_core`` and ``test=reset_apb`` at the minimum lengths, in mid-traffic and in each cycle of the commit handshake, and ``test=commit`` and ``test=fields``, which disable lanes with data in flight. Gate-level simulation from random and all-ones starts is planned.
   * - R6
     - high
     - A row ends at ``tlast`` in a beat with no complete field (keep 0, or only a truncated field). No slot carries its fillers, so lanes miss a zero delta and drift apart. A field without the row-start bit after ``tlast`` belongs to no row.
     - A row-end slot carries those fillers and is checked for credits like a field slot. A field with no open row is dropped and counted.
     - ``test=malformed``, with empty ``tlast`` beats, truncated last fields and fields without the row-start bit, against the model.
   * - R7
     - medium
     - ``presetn`` asserts while COMMIT_PENDING is set. The APB reset clears the staged map while the core still sees the request for a few cycles, and the core can copy a mix of old and cleared entries.
     - The MAP registers have no reset, the core copies the staged map in the first cycle in which it sees the request, and a commit that an APB reset meets is applied whole or dropped.
     - ``test=reset_apb``, with an APB reset in each cycle of the commit handshake and the following traffic checking that the active map is one whole committed map.
   * - R8
     - medium
     - Both macro types have all signal pins on one M4 edge, so only R0 and MY keep the pins on a west or east edge, and the two north queue macros cannot face the column buffer to their south.
     - At seven or eight lanes the north pair faces each other across one shared channel, MY on the west and R0 on the east, with their lane logic in and below it. At six lanes there is no north pair, and lanes 0 to 2 (MY) and 3 to 5 (R0) stand in the west and east stacks. The orientation of each macro is listed (specification, section Macro placement).
     - The floorplan check in CI, which holds each macro's orientation and each channel's width, passed in run 3 at six lanes. No run has been made at seven or eight lanes, so the north pair is planned.
   * - R9
     - medium
     - The lane clock gates take ``scan_en`` on their test-enable pin. With ``scan_en`` held at 1 in the flow's shift constraints, OpenSTA passes no clock edge through them, so hold repair never sees the scan paths of most of the design, while sign-off times them at FF.
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free, and only the sign-off modes set them by case analysis.
     - Planned: sign-off of the ``shift`` mode at FF, and the shift simulation through each chain.
   * - R10
     - medium
     - Each of the 2,664 macro inputs needs about 20 ps more hold than a flop's clock-to-output gives. At several buffers an input, that is 7,000 to 13,000 cells missing from the 50,000-cell estimate.
     - The SRAM clock pins hang on the register tree about 60 ps early, the estimate counts the tree, scan, hold and repair buffers, and ``LANES`` is set from the first synthesis. Runs 2 and 3 gave 151,877 cells at eight lanes and 120,559 at six, so ``LANES`` is 6.
     - Cell counts by class in the records of runs 1 to 3. Hold at FF in both modes is planned.
   * - C1
     - medium
     - The room test was per lane, five credits in each lane that a group targets, although the plan called it per slot. It stalls a group that gives a lane one item whenever that lane has fewer than five credits. For stepping B, which accepts the leading slots that have room, a per-lane test cannot tell which slots fit, so the ECO would have to add per-slot item counts to the one-cycle accept path.
     - The ingest register holds, for each slot and lane, the items that the slots up to that one give the lane. A slot has room when each lane that it targets has that many credits, the base revision accepts a group only when all its valid slots have room, and one accept bit is kept per slot (specification, section Field groups and credits).
     - ``test=random`` with seeds 1 and 2 under back-pressure and ``test=fields`` with single-tag rows, against the model. The added and moved cell counts of the stepping-B ECO are planned.
   * - C2
     - high
     - The column stream is stalled and rows arrive under an empty map. These rows give no lane an item, so no credit stops the ingest, and it opens batch after batch while the column buffer keeps lane masks for its two halves only. The masks and numbers of the batches in between are lost, so the batch numbers in ``m_axis_tuser`` and the BATCHES count go wrong and the packer can wait on the wrong lanes.
     - A batch FIFO of four entries carries each batch's mask and number. The slot that opens a batch needs a registered free-entry flag, and a lane writes an entry only while it is one of the two oldest (specification, section Batches in flight).
     - ``test=stall``, with the column stream held while short-field batches arrive, some under an empty map, and then released, and ``test=backlog``, with every queue backed up behind a held column stream, against the model.
   * - C3
     - medium
     - ``rst_n`` falls between clk edges. With the reset asserted asynchronously through the synchronizer, its output rises at any point in the cycle and reaches the synchronous reset inputs and the lane gate enables on an untimed path, which sign-off could cover only with a false path on the whole reset net. ASAP7 also has no scan flop with an asynchronous reset, and the plan gave no reset lengths.
     - Each reset pin is sampled as data by two plain flops and one more register in its domain, so that both edges are timed, with a bypass in test mode. A port reset one stage earlier holds the port handshakes low around the logic's reset. The minimum lengths are derived in the specification, section Resets.
     - ``test=reset_core`` and ``test=reset_apb`` at the minimum lengths, alone and together, and in each cycle of the commit handshake. The gate simulation of sign-off runs every bench run from three random start states and from all ones, and passes on the synthesized and placed netlists of run 7. The crossing check of sign-off passes on the placed netlist of run 7.
   * - C4
     - high
     - A completing beat of eight one-field rows of 2-byte fields ends at ``tlast`` while row 247 is still open. Each lane receives nine items from it, the second group waits for credits, and each lane decodes its last five items in three cycles. With the packer waiting until all columns of the batch are written, and the last words of eight lanes serialized on two macros, the first beat comes 23 cycles after the completing beat.
     - The packer starts each column as soon as its lane has written all 64 words, the lane that it waits for gets write priority after the packer's read, and latency is counted with the column stream idle and ready and no backlog. At a staging depth of eight items the worst case then met the bound with no margin when the completing beat kept all 16 bytes, and came to 21 cycles with 15 bytes (case L1).
     - ``test=latency`` and ``test=backlog`` as for R2, with the nine-item case of the specification, section Latency, in every lane.
   * - C5
     - high
     - The MAP registers have no reset (R7), so after power-up they hold random entries. A first commit of such a map can enable a lane that does not exist when ``LANES`` is below 8, or give one tag two entries for different lanes, where the lookup and the filler logic can disagree about which lane got the field. A lane then misses a row, and the packer waits for a column that does not complete.
     - MAP is undefined after power-up, and firmware writes all 16 entries before the first commit. The lowest-numbered matching entry wins, and an entry whose lane is not below ``LANES`` counts as invalid (interface document, section Map and commit).
     - Every bench run writes all 16 entries before its first commit, and ``test=random``, ``test=commit`` and ``test=reset_apb`` use duplicate tags. ``test=latency``, ``test=fields``, ``test=commit``, ``test=stall`` and both reset runs name lanes 6 and 7, which ``LANES`` = 6 must ignore.
   * - C6
     - high
     - A beat ends at ``tlast`` inside the first field of a new row. If the row opened on its tag, ``tlast`` would close it and send fillers to all enabled lanes, adding a row of zeros that the model does not have and shifting the later rows of the batch.
     - A row opens only when its first field is complete. A truncated first field opens no row and produces no fillers, and it sets TRUNCATED and counts in DROPPED.
     - ``test=malformed``, with a truncated first field at ``tlast``, against the model and the counters.
   * - L1
     - high
     - The nine-item case of C4 with a completing beat that keeps 15 bytes, because its first byte ends a field carried from the beat before. At a staging depth of eight items the lane has four credits after the first group, the second group waits three cycles for credits, and the beat's keep adds one cycle, so the first column beat comes 21 cycles after the completing beat against the bound of 20. Run 14's sign-off failed its latency goal at 21.
     - The staging depth is nine items (``STAGE_DEPTH`` = 9), the most that one beat can give a lane, so both groups of a completing beat are accepted without a credit wait (specification, section Latency).
     - ``test=latency``, with the nine-item case in every lane at 16 and 15 bytes kept, measures 18 and 19 cycles on the RTL of the base, and 17 for the case with three items in the first group.
   * - M1
     - high
     - With ENABLE = 0 and the row stream idle, a first commit is copied and held as the next map, which only the first row of a batch releases. A second commit is then never copied or acknowledged, so COMMIT_PENDING stays 1 and firmware that waits for it hangs. This follows from firmware rule 6 after an APB reset, from a corrected map committed again before ENABLE, and in about half of the core resets that meet a commit handshake.
     - The core copies a commit in the first cycle in which it sees the request, and the copy replaces a next map that it still holds (specification, section Map swap).
     - ``test=commit``, which commits again after APB resets of 4 to 7 ``pclk`` cycles, replaces a map before ENABLE, and commits after 37 core resets placed from 8 ``clk`` cycles before to 64 after a commit write, each held to the 6-cycle acknowledge bound and decoding the next batch with the newest map.
   * - M2
     - low
     - A copy in the cycle that extracts the first row of a batch lets that batch take the replaced map.
     - None needed, since each batch still uses one whole committed map. The interface document states the case (section Map and commit).
     - Not run in the bench, whose commits are made with the row stream idle. A scratch simulation of the extraction unit placed the copy at every offset from 19 cycles before to 3 after a boundary group.
   * - M3
     - low
     - A core reset that ends within 3 ``clk`` cycles after COMMIT_PENDING clears still sees the request and copies the staged map without a second acknowledge, so rows before firmware's next commit are decoded rather than dropped.
     - None needed, since firmware commits again after each core reset and that commit replaces the copy. The interface document states the case (section Concurrent requests).
     - ``test=commit`` places core resets across the handshake. A reset ending inside this window was seen only in a scratch top-level simulation.
