Bench run 17: nine staging items, the latency bound and three new checks
========================================================================

The bench was run on the RTL of commit "Staging depth of nine items", in which ``STAGE_DEPTH`` is 9 and
the rest of the RTL is that of run 16. The change removes the credit wait of the nine-item latency case,
so the bench now holds that case to the bound itself. Three checks were added, one in each revision: the
age of the status sample in the base, the split group of review case C1 in stepping B, and a flag set and
cleared at the same edge in the flag revision.

Latency
-------

Before the change the nine-item case with 15 bytes in its completing beat was a listed miss. The program
gave it a bound of 21 with a flag, and the bench printed the figure above 20 without failing. The flag and
its handling are gone. Every latency case is held to 20 cycles, the five-credit case keeps its bound of 17
from the specification, section Latency, and a program that asks for a bound above 20 fails the run. On
this RTL ``test=latency`` measures the same in every lane:

.. list-table::
   :header-rows: 1

   * - Case
     - Bound
     - Cycles
   * - Five credits left after the first group
     - 17
     - 17
   * - Nine items, 16 bytes kept
     - 20
     - 18
   * - Nine items, 15 bytes kept
     - 20
     - 19
   * - Eight lanes ending together, both halves
     - 20
     - 14 and 15

The check was seen to fail twice in a scratch copy of the cases. With the five-credit bound set to 16 the
run ends with ``BENCH FAIL latency of batch 4 is 17 cycles, above the bound of 16`` in each of the six
lanes. With the nine-item bound set back to 21 it ends with ``BENCH FAIL latency bound of 21 cycles asked
for, above the bound of 20``.

Status sample age
-----------------

Mutant 22 of the default draw lets the core refresh its status snapshot in every cycle of a sample
request. The crossing rule is that the core holds the snapshot from the request until the synchronized
acknowledge returns, and the APB side copies it on that acknowledge. Since the acknowledge passes two
``pclk`` flops, a sample is at least two ``pclk`` cycles old when it is copied, and one more when a read
loads it. The mutant's sample is only about one ``pclk`` cycle old.

The bench now counts the rows opened at the row stream (complete fields whose tag has bit 7 set, the most
rows the core can have completed) and keeps them against time. Every read of ROWS is checked against
that count two ``pclk`` cycles before the read's setup phase, except in the 18 ``pclk`` cycles after a core
reset, while a sample from before the reset may still be read. ``test=workload`` and ``test=rate4`` now
read ROWS 64 times back to back while the rows stream in, and fail unless the value changes in at least a
quarter of the reads. The design still passes with the age set to three ``pclk`` cycles. In a scratch copy of
the RTL with the mutant applied, ``test=workload`` fails with::

   BENCH FAIL ROWS reads 19 at 718.147 ns, but only 17 rows had opened 2 pclk cycles before

Split group in stepping B
-------------------------

``test=fields`` now ends with review case C1: lane 0 alone, a beat of seven one-field rows that leaves it
two credits, and a beat of four one-field rows whose group reaches the ingest register in the next cycle.
A display of the ingest's held and accept bits and lane 0's credits in a scratch copy of each revision
shows the expected decision. The base accepts nothing in that cycle:

.. code-block:: text

   PROBE t=8998000 held=01111 accept=00000 credits0=2

Stepping B accepts slots 0 and 1, holds slots 2 and 3, and accepts them when the credits return:

.. code-block:: text

   PROBE t=8800000 held=01111 accept=00011 credits0=2
   PROBE t=8801000 held=01100 accept=00000 credits0=2
   PROBE t=8802000 held=01100 accept=01100 credits0=4

The bench may not reach inside the design, and in this case the lane's decoder hides the two cycles at
the ports, because it is still busy with the first seven items when the early pair arrives. The check uses
the clock gates instead. While stepping B holds part of a group it keeps every ``credit_full`` low, so each
idle lane's gate opens for the two cycles of the split, and its queue macro sees two clock edges. The base
never splits a group and those gates stay closed. The bench counts the edges at the queue macros of lanes
1 to 5 over 40 cycles and expects none in the base and two in stepping B. Stepping B's bench run on the
base RTL fails with ``lane 1: 0 clock edges at its queue macro in 40 cycles, expected 2`` in every idle
lane, and also with ``single-tag rate 1.500 fields a cycle, at least 1.950 expected``. The single-tag rate
of stepping B prints as ``FIGURE single_tag_fields_per_cycle 2.000``.

Set and clear at one edge
-------------------------

The flag revision's bench now schedules an OVERLONG clear of lane 4 against a beat that ends a row with an
overlong varint of lane 4. The write is requested at a ``pclk`` edge so that its setup phase ends two edges
later, and its clear reaches the flag at the 4th ``clk`` edge after that (specification, section Late
changes). The decoder of an idle lane takes the varint at the 9th ``clk`` edge after the beat's
handshake, which is the base path of the specification up to the lane decode and the decoder's first
cycle. The beat is offered so that the set falls one edge before the clear, at the same edge and one edge
after it, and the bench fails if the write or the handshake lands at another time. The interface document,
section Concurrent requests, states that a flag set and cleared at the same edge stays set, and the bench
expects the flag cleared only when the set comes first. In a scratch copy of the flag revision in which
the clear wins, the run fails with ``apb read of 080: 00000009, expected 00000019`` at both same-edge
trials.

Catch-up case
-------------

The catch-up case of ``test=stall`` (a queue slot cleared at the write word while that word spills) is
still reached on this RTL. A display in a scratch copy of the lane queue counted it 3, 7, 5, 7, 5 and 7
times in lanes 0 to 5 with the program of run 14's bench, and 9, 10, 7, 10, 6 and 6 times with the third
round-robin release in front of it, against 12, 5, 5, 5, 6 and 5 on the RTL of run 14. No retuning was
needed, and mutant 7 of the second draw is still caught. The bench still has no coverage point for it,
because the case is decided by the decoder's read word, which no pin of the queue macro model shows. A
model that also published the address of each read would allow one.

Runs
----

.. code-block:: text

   signoff run signoff/lvcd.toml --only bench -j 2 --out build/base_bench
   signoff run signoff/lvcd.toml --only bench,coverage,mutants -j 3 --out build/r17_base2
   signoff run signoff/lvcd.toml --only bench,mutants --seed 2 -j 3 --out build/r17_seed2_2
   make eco-source-b eco-source-b_flag
   signoff run signoff/lvcd_b.toml --only bench -j 3 --out build/r17_b_bench2
   signoff run signoff/lvcd_b_flag.toml --only bench -j 3 --out build/r17_b_flag_bench2

The first run is the bench before the change, on the same RTL. The others were run first without the
third round-robin release of ``test=stall`` (below), and then again as listed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Bench runs passed, base
     - 12 of 12
     - 12 of 12
   * - Bench runs passed, stepping B and flag revision
     - not run
     - 12 of 12 each
   * - Largest ``batch_latency_cycles``, every revision
     - 19
     - 19
   * - Latency cases above 20 carried as a listed miss
     - one
     - none
   * - ``single_tag_fields_per_cycle``, stepping B
     - not run
     - 2.000
   * - Lines covered
     - 1,053 of 1,053 (run 14)
     - 1,053 of 1,053
   * - Branches covered
     - 314 of 317 (run 14)
     - 314 of 317
   * - Mutants, default draw
     - 29 of 30 (run 14)
     - 30 of 30
   * - Mutants, control logic
     - 20 of 20 (run 14)
     - 20 of 20
   * - Mutants, ``--seed 2``
     - 29 of 30 (run 14)
     - 29 of 30
   * - Mutants, control logic, ``--seed 2``
     - 20 of 20 (run 14)
     - 20 of 20
   * - Bench simulation time, base (``rtl_simulation_s``)
     - 6.2 s
     - 6.2 s

The uncovered branches are the three named in the record "Bench run: mutants on the shortened lanes", the ``need[current_slot]``
arm of the queue's read select and the two ``test_mode`` arms of the reset synchronizer.

Survivors
---------

Mutant 22 is now caught by ``test=rate4``, and mutant 14 by the gate count of case C1 in ``test=fields``.
Mutant 24 was proved equivalent.

Mutant 5 of the default draw survived the first run on this RTL, although the round-robin check of
``test=stall`` caught it on the RTL of run 14::

   survivor 5 (all): rtl/lvcd_column_buffer_arbiter.sv:56: bit 0 of the value after 'eligible <= eligible_next;' inverted, in the logic of u_column_buffer.gen_bank[0].u_arbiter.eligible (Yosys's $mux, pin Y, bit 0 of 6)

The inverted bit is the output of the hold multiplexer, so lane 0's eligibility on bank 0 toggles in every
cycle in which the bank takes no write. Whether lane 0 wins the first write after the release then depends
on the parity of the idle cycles, and the one release that checks bank 0 now falls on the parity at which
the round robin is right. ``test=stall`` has a third release, with lane 2 alone again and the column stream
held two cycles longer, which checks bank 0 at the other parity. A copy of the arbiter with the toggling
bit fails it with ``bank 0: lane 0 written first after the release, round robin from lane 2 gives lane 4``,
and the rerun catches the mutant in ``test=stall``. The stall program now holds 7,667 of its 8,192 records.

In the second draw mutant 7 (``!word_spill`` stuck at 1 in lane 4's copy path) is still caught by
``test=stall``, the catch-up case. Mutant 1 (``!favoured[j]`` stuck at 1 on bank 2) survives as before and
stays argued unreachable: the packer waits for lane 4 only after lane 2's column of the same batch is
complete, so the two never request bank 2 in one cycle while lane 4 is favoured.

Catch-up coverage point
-----------------------

The queue macro model now publishes every access, as a count for each macro with the clock edge,
direction and address of the last one, and the bench reads them in every ``clk`` cycle. The
specification, sections Units and Reasons for the large units, gives the lane queue a bypass from the
word being written and the decoder a ring of two queue words. A ring half that is freed while its next
word is still being filled follows that word through the bypass, unless the next append completes the word and spills into the
following one. The word is then written to the macro and read back at the next edge. The bench counts,
for each lane, the queue words read at the macro edge right after the edge that wrote them, and
``test=stall`` fails when a lane has fewer than 12 in its three catch-up passes.

The pins show the same two accesses when the decoder frees the ring half at the write edge itself, one
cycle after the catch-up case, which the mutant does not affect. The count is therefore the sum of
both. A display in a scratch copy of the lane queue split the counts of ``test=stall`` on this RTL:

.. list-table::
   :header-rows: 1

   * - Lane
     - Read back at the next edge
     - Catch-up case
     - Ring half freed at the write edge
   * - 0
     - 20
     - 9
     - 11
   * - 1
     - 21
     - 10
     - 11
   * - 2
     - 16
     - 7
     - 9
   * - 3
     - 21
     - 10
     - 11
   * - 4
     - 15
     - 6
     - 9
   * - 5
     - 15
     - 6
     - 9

The floor of 12 equals the most of the second kind in one lane, so a run in which the catch-up case
disappears while the other kind stays as it is fails in at least five of the six lanes. The point was
seen to fail in two scratch copies of the cases. With the floor raised to 16 the run ends with::

   BENCH FAIL lane 4: catch-up case not reached, 15 queue words read back at the edge after their write, at least 16 expected (test stall, cycle 45197)

and the same for lane 5. With the column stream no longer held in the catch-up passes (``hold=0``
instead of 360) every lane reads back 0 words and fails.

.. code-block:: text

   signoff run signoff/lvcd.toml --only bench,mutants --seed 2 -j 3 --out build/r17_catchup_seed2
   make eco-source-b eco-source-b_flag
   signoff run signoff/lvcd_b.toml --only bench -j 3 --out build/r17_catchup_b_bench
   signoff run signoff/lvcd_b_flag.toml --only bench -j 3 --out build/r17_catchup_b_flag_bench
   signoff run signoff/lvcd.toml --only bench,coverage,mutants -j 3 --out build/r17_catchup_base

In the default draw the bench passed 16 of 16 items, coverage gave 1,053 of 1,053 lines and 314 of 317
branches (the three named above), and the mutants 30 of 30 (20 of 20 in control logic), as before the
change. In the second draw the bench passed 16 of 16 items and the mutants 29 of 30 (20 of 20 in control
logic). Mutant 7 is still caught by ``test=stall``, with wrong column data before the coverage point
is reached::

   BENCH FAIL batch 53 lane 4 word 38: macro 2 address 147 holds 54537d8d74256ed7bc3ee1de488d9c18, expected e481cc5e0453bda8bc3ee1de488d9c18 (test stall, cycle 38513)

Survivor 1 is unchanged. Both ECO revisions now fail ``test=stall``, because their catch-up passes read
back no word in any lane::

   BENCH FAIL lane 0: catch-up case not reached, 0 queue words read back at the edge after their write, at least 12 expected (test stall, cycle 45138)

The other 15 items pass in each revision. Stepping B accepts the passes' rows in other cycles than the
base, which moves the lanes' timing. The cause has not been traced further and the passes have not been
retuned for the revisions, so the catch-up case is unchecked in stepping B and the flag revision.

Catch-up case in the revisions
------------------------------

Each catch-up pass opens with two batches of one-field rows of 2 bytes, eight rows a beat, which give
the lane groups of four items. The base accepts such a group only when four staging entries are free
and takes 1.6 fields a cycle (a queue word every 20 cycles). Stepping B accepts each field as soon as
one entry is free and takes 2.0, the lane's decode rate (a word every 16 cycles). The column stream was
held for 360 cycles from the commit that maps the lane, so in stepping B more of the slow rows had
reached the queue at the release. A display of lane 0's queue pointers in scratch copies of both
revisions showed the decoder 9 words behind the write word at the release in the base and 19 in
stepping B. In stepping B the decoder was still far behind when the rows of 1-byte fields began at
row 200. It reached the write word while words filled at 2 bytes a cycle, and no ring half met a
spilling append.

The release is now timed from the stream. The pass still holds the column stream from the commit, and
once the beat that ends the first eight slow rows has been taken, a sink command that waits for the
source sets the hold to 30 more cycles. After that beat no group gives the lane more than two items
before row 200, which its credits always cover, so every group is accepted in the cycle in which it is
loaded under either rule (specification, section Stepping B acceptance). The rest of the pass runs
alike in every revision, and the 30 cycles put the release where the 360 cycles from the commit put it
in the base. The display found each read-back of stepping B at the same offset from the start of its
pass as in the base. One program now serves the three revisions, with the same coverage point and the
same floor of 12. The ``test=stall`` program grows by one record a pass, to 7,685 of its 8,192.

.. list-table:: Words read back at the edge after their write, lanes 0 to 5
   :header-rows: 1

   * - Revision
     - Before
     - After
   * - Base
     - 20, 21, 16, 21, 15, 15
     - 20, 21, 16, 21, 15, 15
   * - Stepping B
     - 0 in every lane
     - 20, 21, 16, 21, 15, 15
   * - Flag revision
     - 0 in every lane
     - 20, 21, 16, 21, 15, 15

In the base and in stepping B the display split the counts as in section Catch-up coverage point: 9, 10, 7, 10, 6
and 6 of the catch-up case, and 11, 11, 9, 11, 9 and 9 of a ring half freed at the write edge. The
flag revision was not displayed. Its patch does not change the lane's timing, and its totals are the
same. With the floor raised to 16 in scratch copies of the cases, each revision fails in lanes 4 and 5::

   BENCH FAIL lane 4: catch-up case not reached, 15 queue words read back at the edge after their write, at least 16 expected (test stall, cycle 45197)
   BENCH FAIL lane 4: catch-up case not reached, 15 queue words read back at the edge after their write, at least 16 expected (test stall, cycle 44048)

The first line is the base. The second is stepping B, and the flag revision prints the same line. Both
bench patches were made again from clean copies and apply without offset.

.. code-block:: text

   make eco-source-b eco-source-b_flag
   signoff run signoff/lvcd.toml --only bench -j 3 --out build/r17_catchup2_base_bench
   signoff run signoff/lvcd_b.toml --only bench -j 3 --out build/r17_catchup2_b_bench
   signoff run signoff/lvcd_b_flag.toml --only bench -j 3 --out build/r17_catchup2_b_flag_bench
   signoff run signoff/lvcd.toml --only bench,mutants --seed 2 -j 3 --out build/r17_catchup2_seed2
   signoff run signoff/lvcd.toml --only bench,coverage,mutants -j 3 --out build/r17_catchup2_base

The base bench passed 16 of 16 items. In stepping B and the flag revision the 16 bench items passed,
and the run failed only on the listed misses, which no longer fail::

   fail pending/*: nothing fails under the pending row lvcd_b:bench: remove the row

In the default draw the bench passed 16 of 16 items, coverage gave 1,053 of 1,053 lines and 314 of 317
branches (the same three), and the mutants 30 of 30 (20 of 20 in control logic). In the second draw the
mutants gave 29 of 30 (20 of 20 in control logic), survivor 1 as before, and mutant 7 is still caught
by ``test=stall`` with the same wrong word of batch 53 as above. Neither ECO revision was run through
coverage or mutants.

The release point is as narrow as before. In a scratch scan of the release delay, 20 or 40 cycles
instead of 30 left at most 2 read-backs in any lane, in the base as well, because the decoder then
reaches the write word during the slow rows or after row 200. The case is therefore reached in every
revision only while the lane's timing stays as it is on the RTL of run 17.

Survivors in the revisions
--------------------------

Stepping B's sign-off run passed its mutants check at 28 of 30 in the default draw, with two survivors
on lines that the base shares. A rerun on a fresh copy of the revision gave the same two, and the flag
revision, run on its own RTL with the same bench, gave them as well::

   survivor 5 (all): rtl/lvcd_column_buffer_arbiter.sv:56: bit 0 of the value after 'eligible <= eligible_next;' inverted, in the logic of u_column_buffer.gen_bank[0].u_arbiter.eligible (Yosys's $mux, pin Y, bit 0 of 6)
   survivor 24 (all): rtl/lvcd_lane_decode.sv:43: bit 2 of a constant inverted in 'mask[i] ? bytes[8*i +: 7] : 7'd0', in the logic of gen_lane[4].u_lane.u_decode.delta_first (Yosys's $mux, pin A, bit 2 of 7)

Mutant 5 sets lane 0's eligibility on bank 0 at every write and inverts it in every cycle without
one. Lane 0 then wins the first write after a release only when that write comes an odd number of
cycles after the bank's previous write. Stepping B accepts the rows of ``test=stall`` in other cycles
than the base. Both bank 0 checks fell 2,426 and 2,428 cycles after the previous write, so the two extra
cycles of the third release no longer gave the other parity.

The parity is now set by the program of stepping B. The round-robin part of ``test=stall`` has four
passes, with lanes 2, 3, 2 and 3 alone, so each half is checked twice. The lone lane's batch is made of
1-byte fields and takes the same cycles in every pass. A sink command that waits for its last beat sets
the hold to 2,400 cycles in the first pass of each half and to 2,401 in the second. The bench records
the gap before each checked write. A new program record at the end of the passes fails unless every
bank was checked after an even and after an odd gap, so a later change of the timing fails the run
instead of losing the check. The rows that every lane takes in the passes are now 1-byte fields too,
which keeps the program at 7,938 of its 8,192 records (7,687 before).

.. list-table:: Cycles from a bank's previous write to its first write after the release, stepping B
   :header-rows: 1

   * - Bank
     - Before
     - After, first pass of the half
     - After, second pass of the half
   * - 0
     - 2,426 and 2,428
     - 2,444
     - 2,445
   * - 1
     - 2,424 and 2,426
     - 2,442
     - 2,443
   * - 2
     - 2,423
     - 2,442
     - 2,443
   * - 3
     - 2,425
     - 2,444
     - 2,445

The flag revision shows the same gaps. In a scratch copy of stepping B's RTL with the toggling bit,
``test=stall`` fails with::

   BENCH FAIL bank 0: lane 0 written first after the release, round robin from lane 2 gives lane 4 (test stall, cycle 20436)

The mutant run of the command fails the same way at cycle 20437 in both revisions. With the one-cycle
delay removed in a scratch copy of the cases, the unmutated RTL fails the new record in every bank::

   BENCH FAIL bank 0: round robin checked only after even gaps since the last write (test stall, cycle 25769)

The new passes leave each lane's queue at another byte offset, which moves the catch-up passes behind
them. Stepping B and the flag revision now read back 13, 16, 15, 16, 16 and 14 words in lanes 0 to 5
(20, 21, 16, 21, 15 and 15 before), against the floor of 12. The display of section Catch-up coverage
point, in a scratch copy of the lane queue, counted the catch-up case 5, 7, 6, 7, 7 and 5 times. The
other kind gives at most 9, so the floor still needs the catch-up case in every lane. The base program
is unchanged.

Mutant 24 changes no output and cannot be caught. The multiplexer forms the group of byte 0 of the
first varint of a pair and is selected by ``first_mask[0]``. That register is loaded from
``through(first_end)`` at every ``advance``. ``varint_end`` marks exactly one byte for any continuation
bits (the first with bit 7 clear, else the fifth), so bit 0 is set from the first load on. Reset sets
``advance``, so the load takes place during reset. Bit 0 is clear only before it, while ``delta_valid``
and ``value_valid`` are 0, so the altered delta reaches no running sum, assembly register or output
word. The decoder is the same RTL in the base and in stepping B. The base's proof settled the mutant,
but stepping B's whole-design proof ended undecided within its time limit. A scratch miter of the
decoder alone against a copy with the mutation, with every port free from a start of zeros and the
command's ABC script, gave ``Networks are equivalent`` in 19 s. For the flag revision, whose decoder
adds only the overlong detection, it took 16 s. The same miter with the constant moved to byte 1 gave
``Output 0 of miter "bad/miter" was asserted in frame 5``. The mutant stays a survivor of both
revisions, listed in the pending list (row ``bench_mutant_delta_first``).

.. code-block:: text

   make eco-source-b eco-source-b_flag
   signoff run signoff/lvcd_b.toml --only bench,mutants -j 3 --out build/signoff/b_mut0
   signoff run signoff/lvcd_b_flag.toml --only bench,mutants -j 3 --out build/signoff/bflag_mut0
   make eco-source-b eco-source-b_flag
   signoff run signoff/lvcd_b.toml --only bench,mutants -j 3 --out build/signoff/b_mut1
   signoff run signoff/lvcd_b_flag.toml --only bench,mutants -j 3 --out build/signoff/bflag_mut1
   signoff run signoff/lvcd.toml --only bench -j 3 --out build/signoff/base_bench

The first two runs used the bench patches before the change. Both bench patches were made again from
clean copies and apply without offset. The RTL of both revisions is the same as before, byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Mutants, stepping B, default draw
     - 28 of 30
     - 29 of 30
   * - Mutants, stepping B, control logic
     - 20 of 20
     - 20 of 20
   * - Mutants, flag revision, default draw
     - 28 of 30
     - 29 of 30
   * - Mutants, flag revision, control logic
     - 20 of 20
     - 20 of 20
   * - Bench items passed, stepping B and flag revision
     - 16 of 16 each
     - 16 of 16 each
   * - Bench items passed, base
     - 16 of 16
     - 16 of 16
   * - ``test=stall`` records, stepping B
     - 7,687
     - 7,938

Coverage and the second draw were not run on either revision. The new record's branch for a bank
that was never checked was not seen to fail. The base keeps its two bank 0 checks and the timing that
they rest on. Stepping B's catch-up margin is now one word in lane 0 (13 against the floor of 12).

Open
----

* The catch-up coverage point counts the catch-up case together with a ring half freed at the write
  edge, which the macro pins cannot tell apart. A change of the lane's timing that turns one into the
  other keeps the count and passes, and mutant 7 of the second draw is then the only sign.
* The specification does not yet state when a ring half takes its word through the bypass and when
  from the macro, which is the rule that the coverage point rests on.
* The catch-up passes reach the case only within a few cycles of their release point, in every
  revision, so a change of the lane's timing can lose it (section Catch-up case in the revisions).
* The two bank 0 round-robin checks of ``test=stall`` rest on the RTL's timing in the same way: they catch
  mutant 5 only while their releases fall on different parities of the bank's idle cycles.
* The accepted count of case C1 is checked through its effect on the clock gates, which shows a split
  group in exactly the cycles expected but not how many fields were taken. A split that takes one field
  instead of two would give the same edges and the same column data. The count itself was read once,
  with the display above.
* The minimum sample age of two ``pclk`` cycles follows from the crossing rule but is not stated in the
  interface document.
* Neither ECO revision was run through coverage or mutants.
