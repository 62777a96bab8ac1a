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
