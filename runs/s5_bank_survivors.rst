S5: the bank's three surviving mutants
======================================

After S4 the bank's default draw (``signoff run signoff/itp_bank.toml --only
mutants``) still left three survivors: ``u_shb.drop_pointer[3]`` stuck at 0,
one term of way 2's forward select stuck at 1, and ``walk_row[3]`` inverted on
the history SRAM address. Two of them change the outputs and now have bench
scenarios. The third only changes the order of the initialization walk and
is proved equivalent. The RTL, the draw and the sign-off configurations are
unchanged.

SHB drop pointer
----------------

The SHB has 11 slots at ``SHB_DEPTH`` 11, so its pointers have 4 bits. A
repair moves the write pointer back to the oldest dropped slot, and with bit 3
stuck at 0 a repair that drops from slot 8, 9 or 10 sends it to slot 0, 1 or
2 instead. The next lookups then overwrite live entries, so the SHB holds
fewer entries than the specification says and fills later. No run had
repaired a bank whose SHB was filled past slot 8.

Scenario ``repair_drop_upper_slots`` (run ``repair``) puts ten lookups into
bank 5 and repairs to ID 8, which drops only the entry in slot 9. Of the ten
lookups after the repair, two fill the SHB and eight count in ``NOSPACE``. On
a copy of the RTL with the bit stuck (``make mutant-bench-bad``):

::

    mutant-bench-bad: drop_pointer_bit3, run repair: BENCH FAIL cycle 1572 port s_axi_rdata expected 0x8 got 0x0

Way 2's forward select
----------------------

The mutant sits in bit 4 of ``g_forward[2].u_way_select``. Slot 4 is then
taken for way 2 whenever it matches and lies at or above the queue's tail,
even when a newer slot writes the same way. S4 guessed that it might be
equivalent for the reason that ``b4_match_tail[2]`` is, but it is not. A
lookup that is not bypassed starts B3 with at most four queued writes in the
four slots below the tail, so slot 4 lies at or above the tail only with the
tail at 0 and slots 4 to 7 queued. That needs three writes queued at the
lookup's B2 and a training that appends the fourth at the end of it, which no
run had arranged while two of the writes went to one way.

Scenario ``queue_forward_wrapped_tail`` (run ``queue``) builds exactly that in
bank 2, with the trainings of two lookups of one branch in slots 4 and 7, both
to way 2 of set 0x35. The lookup must return slot 7's target, and the mutant
returns the OR of both:

::

    mutant-bench-bad: way2_slot4, run queue: BENCH FAIL cycle 576 port fe_rsp_target expected 0x5a005a got 0xff00ff

The specification already stated both rules (the SHB entry and ``NOSPACE``,
and forwarding of the newest queued write to each way), so it is unchanged
for these two.

Walk order
----------

With ``walk_row[3]`` inverted on the history address, the walk writes row 8
in its first cycle and row 0 in its ninth, but still writes every row once
after the last reset. No lookup reads a row before the walk ends, so nothing
at the ports can see the order. The specification now says that the order of
the rows is free.

``make mutant-proofs`` proves this with SymbiYosys and Yices. The arbiter
runs beside a copy made by ``sed`` from the unchanged RTL, with every input
free except that no history read comes during the walk. The proof follows one
free row of each history SRAM, and both SRAMs start with contents of their
own. From the first reset on, every pin but the history address agrees at
every edge, and once the walk is over the address agrees, the two rows hold
the same valid bit and the same word where it is set, and two copies of the
tagged index give the same set, tag and chain. The k-induction closes at
depth 136 (the walk takes 128 cycles), in about 3 minutes. ``make
mutant-proofs-bad`` holds the bit at 0 instead, which never clears rows 8 to
15 of every 16, and ends in a counterexample:

::

    summary:   failed assertion itp_bank_arbiter_walk_proof._witness_.check_402 at walk_row.sv:184.7-184.57 step 129

The design review has it as row 30.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Bank draw, all modules (26 needed)
     - 27 of 30
     - 29 of 30
   * - Bank draw, control logic (14 needed)
     - 20 of 20
     - 20 of 20
   * - Bank bench and coverage
     - 12 runs, 248 of 248 lines, 132 of 132 branches
     - 12 runs, 248 of 248 lines, 132 of 132 branches
   * - Top bench
     - 12 runs
     - 12 runs

The one survivor of the bank's draw is the walk order, which signoff still
counts because the proof is the project's own. The draw took 112 s on two
cores. The scenarios add 192 cycles to run ``repair`` and 217 to run
``queue``, most of them the core reset and walk before each. The top's
mutant draw and the gate-level runs were not repeated.
