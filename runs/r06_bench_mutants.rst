Bench run: mutants on the shortened lanes
=========================================

``signoff run signoff/lvcd.toml --only lock,design,bench,coverage,mutants -j 3`` on the RTL of commit
"Shorten the lane's staging, search and prefix-sum paths". Before the bench change the default draw caught
26 of 30 mutants and 18 of 20 in control logic. Two control survivors were in the lane's staging:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why it survived
   * - 93
     - ``shift_ready`` inverted in ``gen_entry[5].moved_data`` of lane 1's staging
     - no run filled a lane's staging while its queue was full
   * - 107
     - ``queue_room`` stuck at 1 in ``take_first`` of lane 1
     - the same: no queue ever filled, since two batches of 3-byte rows come to about 1,500 of its 2,048 bytes

The backlog vectors now carry 5-byte varints in every lane for rows 512 to 1023, which overfills the
queues, and a second phase fills one lane at a time, ending with one 5-byte field per 6-byte beat so that
every lane's staging reaches entry 7 against a full queue. The latency vectors repeat the batch in which
all lanes end together, so both halves are measured (14, 15, 15 and 15 cycles). Both mutants now fail
the backlog run with wrong column data in lane 1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Mutants, default draw
     - 26 of 30
     - 26 of 30
   * - Mutants, control logic
     - 18 of 20
     - 20 of 20
   * - Lines covered
     - 1,025 of 1,025
     - 1,025 of 1,025
   * - Branches covered
     - 310 of 313
     - 310 of 313
   * - Bench simulation time, all runs
     - 2.8 s
     - 4.2 s

Four mutants of the default draw survive:

* 5, bank 0's round-robin eligibility bit of lane 0 inverted. Lane 0 then wins every tie on bank 0, which
  only reorders writes of lanes that the packer is not waiting for, an order that the interface leaves free.
* 14, lane 4's gate enable held at 1. The clock gate stays open, which costs power and changes no port.
* 22, the status snapshot enable without its acknowledge term. The core refreshes the snapshot in every
  cycle of a request, so a read returns a younger sample within the 16-cycle bound. In silicon this would
  let the snapshot change while the APB side copies it, which a zero-delay simulation cannot show.
* 24, the zero arm of byte 0's mask in lane 4's first delta. Every varint has a first byte, so the arm is
  never selected.

A second draw (``--seed 2``) caught 28 of 30. Its survivor 7 (``!word_spill`` stuck at 1 in lane 4's copy
path) shows a real gap: no run reaches a queue slot that is freshly cleared at the write word while that
word spills, and a directed attempt found no way to hold the writer active while the lane catches up
within the bench's 8,192 program records. Its survivor 1 (a packer-favour term of lanes 2 and 4 on bank
2) is argued unreachable. The three branches not covered are the ``need[current_slot]`` arm of the queue's
read select, which the rates appear to make unreachable (argued, not proved), and the two ``test_mode``
arms of the reset synchronizer, which the functional bench never selects.

Survivor 11 on the registered room levels
-----------------------------------------

On commit "Register the ingest's room levels" the draw caught 26 of 30 again, with a new survivor 11:
bit 2 of lane 3's taken count stuck at 0 in the comparison for level 4. It changes only the credit values
5, 6 and 7, which then read as not above 4, and only in the cycle after an accept, because the next level
is rebuilt from the kept one. A group that needs exactly five of lane 3's credits is then refused once, and
the only effect at the ports is one cycle of delay. The latency run now holds, for each lane in its own
batch, a completing beat of eight one-field rows ended by ``tlast`` with row 251's field unmapped, so that
the first group leaves the lane five credits and the second needs all five. The specification's count for
this case is 17 cycles, and the bench fails any batch above a bound that the program gives with the case.
The mutant gives 18 on lane 3's batch, and the check now catches 27 of 30 and 20 of 20 in control logic
(lines 1,053 of 1,053, branches 314 of 317, bench simulation 4.2 s). The worst latency figure of the bench
is now 17 cycles, from this case.

Survivors of the round robin, the lane gate, the status snapshot and the copy path
----------------------------------------------------------------------------------

On the RTL of run 14 ``signoff run signoff/lvcd.toml --only lock,design,bench,mutants -j 4`` caught 27 of 30
and 20 of 20 in control logic, and the same with ``--seed 2`` caught 28 of 30 and 20 of 20. The command named
these survivors::

    survivor 5 (all): rtl/lvcd_column_buffer_arbiter.sv:56: bit 0 of the value after 'eligible <= eligible_next;' inverted, in the logic of u_column_buffer.gen_bank[0].u_arbiter.eligible
    survivor 14 (all): rtl/lvcd_lane.sv:50: 'rst || lane_in_flight' stuck at 1 in 'rst || lane_in_flight || !credit_full', in the logic of gen_lane[4].u_lane.gate_enable
    survivor 22 (all): rtl/lvcd_apb.sv:232: u_apb.sample_ack inverted in '!sample_ack', in the logic of u_apb.snapshot
    survivor 1 (all, seed 2): rtl/lvcd_column_buffer_arbiter.sv:24: '!favoured[j]' stuck at 1, in the logic of u_column_buffer.gen_bank[2].u_arbiter.beats
    survivor 7 (all, seed 2): rtl/lvcd_lane_queue.sv:82: '!word_spill' stuck at 1, in the logic of gen_lane[4].u_lane.u_queue.copy

The bench may not reach inside the design, so the two new white-box checks read only the pins of the macro
models, which the bench already uses for the column buffer contents. The queue model counts the clock edges
at its pin, and the column model keeps the address of its last write, whose bits 7:5 are the lane.

Survivor 14 leaves lane 4's gate open. The specification, section Lane clock gates, names every condition
that enables a gate, so the gate of a lane with no batch in flight, full credits and no data is closed.
Before each of the six batches of ``test=latency`` in which one lane keeps five credits, the bench now waits
40 cycles and fails any other lane whose queue macro sees a clock edge. The mutant fails with
``lane 4: 40 clock edges at its queue macro in 40 idle cycles``.

Survivor 5 makes lane 0 win every tie on bank 0. The specification, section Arbitration, gives the other
lanes round-robin order behind the lane that the packer waits for. The bench takes each bank's last writer
as the arbiter's state (lane 5 after a reset, so that lane 0 comes first) and checks the first write on each
bank of a half after a release in which every listed lane is known to wait. ``test=stall`` now has two
such releases, one for each half. One lane alone writes batch b, all six lanes then fill batch b + 1 and wait
with the first word of batch b + 2 behind a held column stream, and when the packer pops batch b every lane
requests in the same cycle, the even lanes on the even bank and the odd ones on the odd bank. The packer then
waits for no column, so round robin alone decides. With lanes 2 and 3 as the lone writers the checks expect
lanes 4 and 3 on the even and odd bank of one half, and lanes 4 and 5 on the other. The mutant fails with
``bank 0: lane 0 written first after the release, round robin from lane 2 gives lane 4``. Note that the
interface document leaves this order free at the ports, which it is, since each lane's words wait in its
own output FIFO.

Survivor 7 copies the packer's word into a freshly cleared slot that sits at the write word while that word
spills. The slot then keeps the old bytes where the spill lands, and decodes them. This needs the decoder to
leave a word while the write word is two ahead, and the very next append to spill. After the two releases,
``test=stall`` now runs a catch-up case three times for each lane. The column stream is held until the lane has
written two batches and waits with its first word of the third. Rows with three dropped 5-byte fields arrive
during the stall, so the queue holds a few words at the release, and the rest bring 1.45 lane fields a
cycle, which the decoder outpaces only slowly. The rates need a full source, because a random valid moves
the case out of reach. Counted with a display in a scratch copy of the RTL, the three passes meet the case
12, 5, 5, 5, 6 and 5 times in lanes 0 to 5. The mutant now fails with wrong column data in lane 4 (batch
50, word 34).

Survivor 22 refreshes the status snapshot in every cycle of a sample request instead of only in its first.
Every sample is then still taken whole in one ``clk`` cycle, and it is younger than before, so every read
still returns a sample at most 16 ``pclk`` cycles old, as the interface document, section Sampled fields,
requires. The sentence that it breaks, in the specification, section Resets, is that a snapshot never
changes while the APB side may still copy it. That matters only with real delays on the crossing, where the
copy could see bits of two samples. A zero-delay simulation copies a register at one edge and cannot show
it, and the snapshot is not observable from the bench. No test was written for it.

Survivor 1 removes the waiting lane's priority only where lane 2 meets lane 4 on bank 2. It changes the
outcome only when lane 4 is favoured and both lanes request bank 2 in one cycle. Both would then be writing
the same half, which holds one of the two oldest batches, and since only those two are open for writes both
would write the head batch. The packer sends the head batch's columns in ascending lane order and waits for
lane 4 only after it has read lane 2's column, which needs all of lane 2's words written. The favoured flag
is one cycle late, but in that cycle lane 4 has just written its last word and is held, so it makes no
request. No input reaches the case, and no test was written for it.

After the change ``signoff run signoff/lvcd.toml --only lock,design,bench,coverage,mutants -j 4`` passed every
bench run, and the mutants were drawn again with ``--seed 2``. Survivor 22 remains in the default draw and
survivor 1 in the second.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Mutants, default draw
     - 27 of 30
     - 29 of 30
   * - Mutants, control logic
     - 20 of 20
     - 20 of 20
   * - Mutants, ``--seed 2``
     - 28 of 30
     - 29 of 30
   * - Mutants, control logic, ``--seed 2``
     - 20 of 20
     - 20 of 20
   * - Lines covered
     - not run
     - 1,053 of 1,053
   * - Branches covered
     - not run
     - 314 of 317
   * - Bench simulated time, all runs
     - 185 us
     - 219 us
   * - Bench simulation time, all runs (``rtl_simulation_s``)
     - not recorded
     - 5.9 s

Coverage was run only after the change, and the three branches that it misses are the ones named above.
The catch-up case rests on the RTL's cycle timing, and a change of the lane's timing can move it out of
reach without any failure, so it must be checked again against this mutant after such a change. The
stall program now holds 7,141 of its 8,192 records.
