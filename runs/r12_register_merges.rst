Run 12's rtl check: registers merged by synthesis
=================================================

The ``rtl`` check of run 12's sign-off (runs/r10_signoff.rst) compares the final netlist with the RTL of
commit "Register the ingest's room levels, add a skid after the rows stage, copy spine and read selects".
Ports, outputs, clocks and resets passed. Registers and macro inputs failed:

.. code-block:: text

   registers  fail  5545 of 15248 registers' next states differ from the RTL: u_ingest.u_search.carry[0], ...
   macros     fail  1584 of 2146 macro inputs differ from the RTL: gen_lane[5].u_lane.u_queue.u_sram.u_macro/addr_in[0], ...
   note             297 registers of the RTL have no partner: gen_lane[5].u_lane.u_input.fill_select[30], ...
   note             235 registers of the final netlist have no partner: gen_lane[0].u_lane.u_input.fill_select[0], ...

The ``equiv`` check (final against synthesized netlist) and the gate-level bench runs on both netlists
passed, so the failure lies between the RTL and the synthesized netlist.

Cause
-----

Yosys merges two registers into one flip-flop when their next-state logic becomes identical, and the
flip-flop keeps the name of one of them. In this design 64 register bits were merged into another
register. Each pair is equal in every state after reset, so the netlist is correct, but the
check finds no partner for the dropped register. The same 64 bits are missing from run 12's synthesized
and final netlists.

.. list-table::
   :header-rows: 1

   * - RTL register (the check's name)
     - Kept flip-flop
     - Bits
     - Why the two are equal
   * - ``gen_lane[L].u_lane.u_input.stage_length[3e+2]``
     - ``stage_mask[5e+3]``
     - 48
     - length bit 2 of a staged item is mask bit 3 (length of at least 4)
   * - ``gen_lane[L].u_lane.u_input.write_pointer[4]`` (``u_input.fill[4]``)
     - ``u_input.fill_below[15]``
     - 6
     - both register bit 4 of the next fill position
   * - ``gen_lane[L].u_lane.u_decode.first_mask[4]``
     - ``u_decode.first_last[4]``
     - 6
     - the mask's top bit is the end flags' top bit
   * - ``u_ingest.u_extract.out_first[0]`` (``u_ingest.extract_first[0]``)
     - ``u_ingest.u_extract.out_started[0]``
     - 1
     - ``started`` is the running OR of ``first``, so their bit 0 is the same
   * - ``u_ingest.u_search.length_used[16]``
     - ``u_ingest.u_search.prepared_valid[15]``
     - 1
     - both register the validity of byte 15
   * - ``u_packer.column[10]`` (remaining lane 0)
     - ``u_packer.column[4]`` (current lane 0)
     - 1
     - every new plan sets both from bit 0 of its lane mask
   * - ``u_packer.finished``
     - ``u_packer.popped``
     - 1
     - both register ``head_pop``

No register was merged across lanes. Every lane has the same flip-flops under the same names, and no
flip-flop of one lane feeds another lane except through the column buffer's arbitration.

How the report follows from it
------------------------------

The check compares next states register by register. An RTL register with no partner is a free value,
so every register whose next state reads one of them can differ, and is reported. The classes of
points.txt are:

.. list-table::
   :header-rows: 1

   * - Class
     - Count
     - Content
   * - only in the RTL
     - 297
     - 63 merged bits of the table (all but ``length_used[16]``), 192 ``fill_select`` bits, 42 ``slot_count`` bits
   * - only in the final netlist
     - 235
     - 192 ``fill_select`` bits, 42 ``u_queue.gen_slot[s].count`` bits, ``scan_lockup_0``
   * - differs
     - 54
     - 40 ``u_search.carry`` bits, ``u_search.realign_length``, ``fill_select`` of six lanes, ``slot_count`` of lanes 1 to 5
   * - unmatched registers
     - 5,491
     - registers whose next state reads a register with no partner
   * - unmatched macros
     - 1,584
     - the 264 inputs of each lane's queue macro
   * - undecided
     - 34
     - staging data bits, two ``group_need`` bits and bank 3's ``ce_in``, which rest on random runs

``fill_select`` keeps its name in both netlists, but its next state reads the fill position and the staged
lengths, so the check cannot match it and drops it on both sides. ``slot_count`` is named
``u_queue.gen_slot[s].count`` in the netlist and reads the same fill position. ``carry`` and
``realign_length`` read ``length_used[16]``, which the check does not list among the registers with no
partner. How it paired that bit is not known.

Every unmatched register has a next state that reads, bit for bit, an RTL register with no partner. The
RTL of lanes 0 and 5, the packer and the ingest was read with Yosys and this fan-out computed:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers with no partner
     - Listed as unmatched
     - In the fan-out
   * - lane 0
     - 42
     - 853
     - 853 (of 855)
   * - lane 5
     - 54
     - 851
     - 851 (of 854)
   * - packer
     - 2
     - 41
     - 41 (of 41)
   * - ingest
     - 1
     - 269
     - 269 (of 343)

The rest of the fan-out is registers that synthesis removed as constant or undefined, and registers that
the check proved although their logic reads such a register.

Proofs on cut-outs
------------------

For each unit the next-state cone of every flip-flop was cut out of the synthesized netlist and compared
with the next-state logic of the RTL module in a Yosys miter, solved by ABC. The cut follows registers
and the unit's inputs. Registers that synthesis removed as constant were set to their constant. Each
miter was solved twice, once with each merged RTL register tied to its kept flip-flop and once with it free.

.. list-table::
   :header-rows: 1

   * - Unit
     - Points
     - Tied
     - Free
   * - lane 0 and lane 5, each: staging, queue and decoder registers
     - 1,941
     - equal
     - differ
   * - lane 0 and lane 5, each: queue macro inputs
     - 264
     - equal
     - differ
   * - lane 0 and lane 5, each: next state of each merged register against its kept flip-flop
     - 10
     - equal
     - differ
   * - ingest search
     - 725
     - equal
     - differ
   * - ingest extraction and rows
     - 921
     - equal
     - differ
   * - packer
     - 94
     - equal
     - differ

Points whose cone leaves the unit were not compared: 12 decoder registers of each lane (column ready),
641 of the ingest's 2,283 (lane credits, map and handshakes) and 435 of the packer (bank read data).
The failures therefore have one cause, the merged registers, and no difference of function was found.

Fix
---

A synthesis hook in the canonicalize step (``SYNTH_CANONICALIZE_TCL``) marks both registers of each pair
of the table keep, so they stay two flip-flops, and fails when a name matches no flip-flop. The flow's ``renames -wire`` before ``dfflibmap`` already names every flip-flop
after its register.

Each unit was synthesized alone with the flow's steps. Without the hook the units give exactly the
15,424 flip-flop names of run 12's netlist. With it:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Cells
     - Cell area (um2)
   * - lane 5, before
     - 1,953
     - 17,927
     - 3,664.13
   * - lane 5, after
     - 1,963
     - 17,968
     - 3,666.30
   * - ingest, before
     - 2,283
     - 16,783
     - 2,162.36
   * - ingest, after
     - 2,285
     - 16,802
     - 2,166.87
   * - packer, before
     - 527
     - 2,474
     - 331.67
   * - packer, after
     - 529
     - 2,485
     - 333.28

For the whole design that is 64 flip-flops, about 280 cells and 19 um2 more, before scan and repair.
No other flip-flop changes its name.

Lane 5 synthesized with the hook was compared with the RTL as above, with every register paired with
the flip-flop of its own name and nothing tied. The next states of all 1,963 flip-flops are equal. The
same lane synthesized without the hook gives a counterexample at once.

Marking every flip-flop keep instead also keeps nine unread bits of each lane's ``window_bytes`` and cost
614 cells in one lane (3.4%), so it was not taken. An entry in the sign-off configuration does not fit
either, because the registers were merged rather than retimed, and a ``[[retimed]]`` entry would leave
the fan-out of 5,491 registers to random runs.

Not checked
-----------

The hook was tried on one lane, the ingest and the packer, and on the full RTL only up to the canonicalize
step. The whole design has not been synthesized with it, and ``signoff run`` has not been run again.
After the fix some registers still carry other names than in the check's report (``slot_count`` of lanes 1
to 5, ``write_pointer[4]``, ``out_first[0]``). Their cones are then free of merged registers, which is the
case the check is documented to handle, but only a sign-off run shows it.

Run 12's layout keeps the merges, so its ``rtl`` check cannot pass without a new run from synthesis.
The hook is not in the flow yet. Runs 12 and 14 and the patches of the late changes rest on the present
netlist, and a revision synthesized with the hook on the present base would add the 64 flip-flops to its
patch. It joins the flow with the next run from synthesis, and the late changes then start from that base.
