========================
Leichhardt-VCD interface
========================

The slice has a row stream in and a column stream out in the core clock domain, a register port on APB in the APB clock domain, and scan and test inputs.
Every output is driven from a register.
The function that relates the two streams is given in the Leichhardt-VCD specification, section Function.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 46

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - none
     - core reset, active low, asynchronous
   * - ``pclk``
     - in
     - 1
     -
     - APB clock
   * - ``presetn``
     - in
     - 1
     - none
     - APB reset, active low, asynchronous
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - select
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - access phase
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - 1 for a write
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - 0 while the APB domain is in reset, else 1
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - error response
   * - ``s_axis_tdata``
     - in
     - 128
     - ``clk``
     - row-stream data, byte i in bits 8i + 7 to 8i
   * - ``s_axis_tkeep``
     - in
     - 16
     - ``clk``
     - byte i present when bit i is 1
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - ends the open row at the end of the beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - beat offered
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - beat accepted
   * - ``m_axis_tdata``
     - out
     - 128
     - ``clk``
     - column word
   * - ``m_axis_tuser``
     - out
     - 16
     - ``clk``
     - lane in bits 3:0, batch number modulo 4096 in bits 15:4
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a column
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - beat offered
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - beat accepted
   * - ``scan_in``
     - in
     - 8
     - both
     - scan chain inputs, unread in the RTL
   * - ``scan_out``
     - out
     - 8
     - both
     - scan chain outputs, 0 in the RTL
   * - ``scan_en``
     - in
     - 1
     - both
     - shift enable, 0 in functional use
   * - ``test_mode``
     - in
     - 1
     - none
     - reset bypass, 0 in functional use


Row stream
==========

A beat transfers at a rising ``clk`` edge at which ``s_axis_tvalid`` and ``s_axis_tready`` are both 1.
Its bytes are bytes 0, 1 and so on up to the first i with ``s_axis_tkeep[i]`` = 0. A beat with ``s_axis_tkeep[0]`` = 0 has no bytes.
Keep bits above the first zero are ignored, and if any of them is 1 the beat sets STATUS.KEEP_ERROR.
``s_axis_tlast`` = 1 ends the open row at the end of the beat and drops a field that is still incomplete.

``s_axis_tready`` is 0 in these cases:

* CTRL.ENABLE, as synchronized into the core, is 0,
* the core is in reset,
* the input register holds two beats because the older one is still being taken, in further passes when more than four fields are left, or in the extra cycles of a beat whose keep is not all ones (specification, section Units),
* the ingest register cannot accept its group, for lack of credits or of a free batch FIFO entry, and the skid register behind it already holds the next group.

In the base revision the ingest register accepts a group only when every slot that it holds has room.
In revision b it accepts in each cycle every held slot ahead of the first held slot without room, and keeps the rest until they have room, so the last case above applies while any slot of the group is still held.
Room and the order of the slots are given in the specification, section Late changes.

After a write that clears CTRL.ENABLE no beat transfers later than the 5th ``clk`` edge after the ``pclk`` edge at which the write takes effect, and after one that sets it ``s_axis_tready`` is 1 at that 5th edge unless another case above holds it at 0.
Beats already taken are processed in full.


Column stream
=============

For each batch in order, and for each lane enabled in that batch in ascending order, the column stream carries 64 beats, w = 0 to 63.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Field
     - Content
   * - ``m_axis_tdata``
     - column word w of the lane, which holds rows 4w to 4w + 3 (specification, section Batches and columns)
   * - ``m_axis_tuser[3:0]``
     - lane number
   * - ``m_axis_tuser[15:4]``
     - batch number modulo 4096, counting all batches, those with an empty mask included
   * - ``m_axis_tlast``
     - 1 on w = 63

All 16 bytes of each beat are valid.
Once ``m_axis_tvalid`` is 1 the beat is held until it transfers, unless the core enters reset.
With ``m_axis_tready`` held at 1 the packer sends one beat a cycle, and a gap appears only while it waits for the next column to be complete.
``m_axis_tready`` may stay 0 for any time.
Nothing is lost, and the back-pressure reaches the row stream through the column buffer, the lane queues and the credits.
Batches with an empty mask send no beat.


APB
===

The register port is APB without ``pprot`` and ``pstrb``, and each write is 32 bits.
Out of reset ``apb_pready`` is 1 in each cycle, and each transfer takes one setup and one access cycle.
``apb_prdata`` and ``apb_pslverr`` are registers loaded at the end of the setup phase from the state in that phase.
A write takes effect at the ``pclk`` edge that ends its setup phase (for an access that waited through an APB reset, at the end of the first cycle out of reset), and the state in that phase decides its outcome.

A transfer completes with ``apb_pslverr`` = 1 in two cases.
The first is an offset that the register map does not list, including one that is not a multiple of 4, for which a read returns 0 and a write changes nothing.
The second is a MAP write whose setup phase sees COMMIT_PENDING = 1, which changes nothing.
In revision b_flag there is a third, an OVERLONG write whose setup phase falls while a clear is in flight, which changes nothing (specification, section Late changes).
Writes to read-only registers are ignored without error, and reads have no side effects.


Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 16 18 12 54

   * - Offset
     - Name
     - Access
     - Content
   * - 0x000
     - CTRL
     - RW
     - control
   * - 0x004
     - STATUS
     - RO
     - commit, reset and error state
   * - 0x008
     - ROWS
     - RO
     - rows ended since the core reset, modulo 2^32, sampled
   * - 0x00C
     - BATCHES
     - RO
     - batches the packer has popped since the core reset, empty ones included, modulo 2^32, sampled
   * - 0x010
     - DROPPED
     - RO
     - fields dropped since the core reset, modulo 2^32, sampled
   * - 0x040 + 4i
     - MAP[i], i = 0 to 15
     - RW
     - tag map entry i
   * - 0x080
     - OVERLONG
     - RO
     - 0 in the base revision and in stepping B. Lane overlong flags, read and write 1 to clear, in revision b_flag

.. list-table:: CTRL
   :header-rows: 1
   :widths: 10 18 16 10 46

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - ENABLE
     - RW
     - 0
     - 1 lets the input register take beats
   * - 1
     - COMMIT
     - write 1, reads 0
     - 0
     - 1 requests a commit of the staged map
   * - 31:2
     -
     - reads 0
     -
     - writes ignored

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Field
     - Meaning
   * - 0
     - COMMIT_PENDING
     - 1 from the write of CTRL.COMMIT until the core's acknowledge reaches the APB domain, cleared by an APB reset
   * - 1
     - CORE_IN_RESET
     - the core's reset state, through a two-flop synchronizer in ``pclk``
   * - 2
     - KEEP_ERROR
     - sticky in the core, set by a keep bit of 1 above the first zero, cleared only by a core reset, sampled
   * - 3
     - TRUNCATED
     - sticky in the core, set by a field dropped incomplete at ``tlast``, cleared only by a core reset, sampled
   * - 31:4
     -
     - 0

.. list-table:: MAP[i]
   :header-rows: 1
   :widths: 10 14 76

   * - Bits
     - Field
     - Meaning
   * - 31
     - VALID
     - 1 when the entry is used
   * - 10:8
     - LANE
     - lane of the tag, used only when below ``LANES``
   * - 6:0
     - TAG
     - tag number
   * - other
     -
     - read 0, writes ignored

The MAP registers have no reset and are undefined after power-up.
An APB reset keeps them.

Sampled fields
--------------

KEEP_ERROR, TRUNCATED, ROWS, BATCHES and DROPPED are copied from the core by a continuous four-phase handshake.
Each sample takes all five at one ``clk`` cycle, and a read returns a sample that is at least 2 and at most 16 ``pclk`` cycles old at the read's setup phase, because the core holds its sample from the request until the synchronized acknowledge returns.
Two reads can return different samples.
BATCHES counts a batch when the packer pops it. The count changes no earlier than the third ``clk`` edge after word 60 of the batch's last column transfers, and no later than the edge that transfers its word 63.
An APB reset clears the APB-side copies, which read 0 until the next sample arrives.

OVERLONG in the flag revision
-----------------------------

In the flag revision bit L of OVERLONG (L below ``LANES``) is a sticky flag of lane L.
It is set when that lane's decoder meets a fifth varint byte with bit 7 set, and writing 1 to the bit clears it.
The other bits read 0.
The flags are sampled with the fields above and are cleared by a core reset.
The bit table, the clear handshake with its latencies, the error response and the reset behaviour are given in the specification, section Late changes.
In the base revision and in revision b, OVERLONG reads 0 and writes are ignored without error.

A write of 1 to a flag clears it at the 4th or 5th ``clk`` edge after the ``pclk`` edge that ends the write's setup phase, called the clear edge here.
When the lane's decoder sets the flag at the clear edge, the set wins.
The flag stays 1, so the event is not lost, and every read whose setup phase ends at least 16 ``pclk`` cycles later returns 1 until a later clear.
A set after the clear edge is kept in the same way.
A set before the clear edge, including one in the few ``clk`` cycles between the write and the clear edge, is cleared with the flag, because the write takes effect at the clear edge.


Map and commit
==============

Lookup
------

A field with tag number t in batch b is looked up in the map of batch b.
The lowest-numbered entry with VALID = 1, LANE below ``LANES`` and TAG = t gives the field its lane.
An entry with LANE at or above ``LANES`` is ignored as if VALID were 0, which at ``LANES`` = 6 applies to lanes 6 and 7.
A field that matches no entry is dropped.
The lane mask of a map is the OR of 1 << LANE over its valid entries.
A lane named only by an entry that never wins a lookup, because a lower entry has the same tag, is still enabled and receives zero deltas.

Commit
------

Writing CTRL.COMMIT = 1 sets COMMIT_PENDING and raises the commit request.
In the first ``clk`` cycle in which the core sees the synchronized request, it copies the 16 staged entries into its next map.
A next map that the core still holds from an earlier commit is replaced.
The core then checks the copy for entries hidden by a lower entry with the same tag, one entry a cycle, and acknowledges when the check ends.
COMMIT_PENDING clears when the acknowledge reaches the APB domain, about 16 ``clk`` cycles and the acknowledge synchronizer after the copy.
With the core out of reset, this takes at most 6 ``pclk`` cycles from the write.

The next map becomes active at the first batch whose first row is extracted in a cycle after the check has ended.
A batch whose first row is extracted in the cycle of the copy takes the map that the copy replaces, which otherwise never applies, and one whose first row is extracted after the copy and before the check ends keeps the active map.
For a commit made while the row stream is idle, let R be the number of rows opened since the core reset.
The map applies from batch R / 256 when R is a multiple of 256, and from batch R / 256 + 1 (integer division) otherwise.
After a core reset with no rows yet, it therefore applies from batch 0.
After a core reset the active and next maps are empty, so all fields are dropped and all batches are empty until a commit applies.


Resets
======

The core is in reset from the third ``clk`` edge that samples ``rst_n`` low until the third ``clk`` edge that samples it high.
The APB domain is in reset over the same span of ``pclk`` edges for ``presetn``.
Because both pins are asynchronous, the first edge that samples a change can be one edge after the change.
The minimum lengths and what each reset alone clears are given in the specification, section Resets.

No port accepts a transfer while the logic behind it is in reset.

* ``s_axis_tready`` and ``m_axis_tvalid`` are 0 in each cycle in which the core is in reset and in the first cycle after it. The reset begins at most four ``clk`` edges after ``rst_n`` falls.
* Work in flight when the core enters reset is discarded, beats already taken included, and a column-stream beat that has not transferred is withdrawn.
* After the core leaves reset, ``s_axis_tready`` is 1 from the second cycle after it when CTRL.ENABLE is 1. A beat offered in the first cycle out of reset waits for it and is processed as the first beat after the reset.
* ``apb_pready`` is 0 in each cycle in which the APB domain is in reset and in the first cycle after it, and 1 otherwise.
* An access whose setup phase begins in the first cycle out of reset, or later, completes with zero wait states.
* An access that is waiting when the APB domain leaves reset is decoded in the first cycle out of reset and completes in the next one. It behaves as an access started then, with current read data, the usual error rules and its write taking effect.

STATUS.CORE_IN_RESET can miss a core reset shorter than three ``pclk`` cycles.


Concurrent requests
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - MAP write while a commit is pending
     - The write completes with PSLVERR and changes nothing. The decision follows COMMIT_PENDING in the write's setup phase, even if the acknowledge arrives before its access phase ends.
   * - CTRL.COMMIT written while COMMIT_PENDING = 1 in the write's setup phase
     - No further effect. The pending commit carries the same staged map, because MAP writes are refused while it is pending. ENABLE is written normally.
   * - Two commits in a row, the second while the core holds a copied map not yet applied
     - The second commit is copied and acknowledged as the first was. Its map replaces the first and applies at the next batch boundary after its check. The first map applies only to a batch whose first row is extracted in the cycle of the copy.
   * - Commit against a batch boundary while rows arrive
     - The end of the check after the copy and the first row of a batch can meet in either order, so the new map applies from that batch or from the next one. Each batch uses one whole map, and a group that spans the boundary uses for each slot the map of that slot's row.
   * - Core reset during a commit handshake
     - The core copies the staged map when it leaves reset if it still sees the request, which is so while COMMIT_PENDING is 1 and for up to 3 ``clk`` cycles after it clears. A copy made after COMMIT_PENDING has cleared is not acknowledged again, and the map becomes the next map. Otherwise the copy was cleared with the maps. Firmware commits again after each core reset, and that commit is copied and acknowledged whether or not the core copied the earlier one.
   * - APB reset during a commit handshake
     - The commit is applied whole or dropped. COMMIT_PENDING reads 0 after the reset in either case.
   * - APB access during a core reset
     - Completes normally. MAP writes and commits are accepted, and a commit stays pending until the core leaves reset. A read of a sampled field returns one whole sample, either from before the reset or of the cleared values, and from 16 ``pclk`` cycles after the core leaves reset the samples count from the reset.
   * - APB access during an APB reset
     - As in section Resets. No access completes while ``apb_pready`` is 0.
   * - Lane write and packer read on one column macro
     - The packer's read goes first, and the lane's word waits in the lane's output FIFO. The two cannot address the same word, because a column is read only after its lane has written all 64 words.
   * - Lane writes of two lanes on one column macro
     - The lane whose column the packer waits for goes first, then the others in round-robin order. The order among the other lanes is not visible at the ports.
   * - Back-pressure at a batch close
     - The batch closes and is written as usual, and its first beats wait in the packer. The lanes go on into the other half, then fill their queues, and the credits and the batch FIFO then stop the row stream. Nothing is lost or reordered.
   * - Row-stream beat as CTRL.ENABLE falls
     - A beat either transfers before ``s_axis_tready`` falls and is processed, or waits. Which beat is the last one taken is free within the 5-cycle window.
   * - Counter read while the core counts
     - The read returns one whole sample, as section Sampled fields describes.
   * - Core and APB reset together
     - Both domains clear as each alone would. MAP keeps its contents and the maps of the core are empty.
   * - OVERLONG write while a clear is in flight (revision b_flag)
     - The write completes with PSLVERR and changes nothing. The decision follows the state in the write's setup phase.
   * - Flag set and cleared at the same ``clk`` edge (revision b_flag)
     - The flag stays set.
   * - APB reset during an OVERLONG clear (revision b_flag)
     - The clear is applied with its whole mask or dropped. The sampled OVERLONG reads 0 until the next sample.


Test ports
==========

In functional use ``scan_en`` and ``test_mode`` must be 0.
With ``test_mode`` = 1 each reset follows its pin directly, so that the tester controls both resets.
With ``scan_en`` = 1 the scan flops shift and the lane clock gates are forced open.
``scan_in[i]`` and ``scan_out[i]`` are the ends of chain i, connected by the flow after synthesis.
In the RTL ``scan_in`` is unread and ``scan_out`` is 0.
The scan mode timing is given in the specification, section Clocks and crossings.
