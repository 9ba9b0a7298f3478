Design review
=============

The architecture plan was reviewed before any design work, from the
requirements and the plan alone. Each finding below gives the failing case
worked through, its severity, the fix now in the plan and the
specification, and the test or run that covers it. Bench runs are named by
their ``+test`` argument, protocol models by their file under ``protocol/``.
Rows 21 and 22 were found later, while the specification was written and by
its protocol models, and had the same treatment. Rows 47 to 49 were found
by the layout runs R32 and R33.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Lookups X0 and X1 of one branch in consecutive cycles: X1 searches the
       SHB before X0's entry exists, so X0's target drops out of the chain.
     - Serious
     - SHB entries are written in cycle 5 from the newest history of the same
       branch at that time. The index may use the older history, and
       ``interface.rst`` states the window (distance 1 and 2 old, 3 new).
     - Bench run ``same_branch`` (distances 1, 2, 3 and 4 against the model),
       model ``itp_bank_pipeline.m``.
   * - 2
     - Training recomputes the set from path history that only the top has,
       and re-reading the ways costs a second access per SRAM.
     - Serious
     - Each SHB entry keeps the lookup's record (set, tag, way, hit,
       confidence, target). Training writes one word per SRAM and reads none.
     - Scenario ``weaken_entry`` in run ``scenarios``: a wrong high-confidence
       target is weakened in the way that predicted it.
   * - 3
     - Two banks alternating with 41 cycles to retire hold about 20 unretired
       lookups each, so a full SHB stalled fetch.
     - Serious
     - A lookup that finds the SHB full is answered without an entry. Its
       training allocates by the bank's replacement counter.
     - Run ``workload`` at ``SHB_DEPTH`` 8 and 24 (``make workload-depths``),
       scenario ``shb_full`` in run ``shb``.
   * - 4
     - Bank 3's queue at its threshold with training still arriving there and
       lookups moved to bank 5: ready stayed low for all banks.
     - Serious
     - Above the threshold the queued writes take the SRAM ports and that
       bank's lookups are answered as misses. No bank resource drops
       ``fe_req_ready``.
     - Scenario ``queue_threshold`` in run ``queue``, run ``random_banks``.
   * - 5
     - A raise on ``pv`` and the first kernel lookup at one edge left that
       lookup unheld, with user path history in its index.
     - Serious
     - A raise also comes from a lookup whose ``fe_req_priv`` is above the
       level in force, whichever is first.
     - Scenario ``priv_pv_lookup_order`` in run ``privilege`` (same edge and one
       cycle apart each way).
   * - 6
     - Flush with ``rp_id`` 9 while 10 to 14 are in flight: age counted from
       the oldest gave 63 for ID 9, nothing was dropped, and fetch deadlocked.
     - Serious
     - Age counts back from the newest accepted ID, ``fe_req_ready`` drops at
       63 unretired IDs, and each training retires every entry at or older
       than its ID.
     - Scenario ``repair_flush_retired`` in run ``repair``, run ``wrap`` (63 in
       flight and ID wrap), scenario ``reset_core`` (core reset with IDs
       mid-sequence).
   * - 7
     - Raise registered, then a repair to a checkpoint taken before the raise
       restored the released state and user path history.
     - Serious
     - ``pv`` is sent at commit. Every change of level marks all 64
       checkpoints as older, and a repair to such a checkpoint replays that
       change on the restored state (row 22 replaced the first form, which
       restored the state right after the change). A repair acts before a
       privilege beat of the same edge.
     - Scenario ``priv_repair`` in run ``privilege``, model ``itp_messages.m``.
   * - 8
     - Training, repair and privilege beats during a core reset and the
       128-cycle walk were taken or silently lost.
     - Serious
     - Registered output ``itp_ready``, low from reset until the walk ends.
       Beats count only while it is high, and ``fe_req_ready`` is low with it.
     - Scenario ``reset_core`` in run ``reset``: core reset alone in
       mid-traffic, beats during reset, a lookup in the first cycle with
       ``itp_ready`` high.
   * - 9
     - A lookup at the same edge as a repair had no defined outcome.
     - Serious
     - The repair acts first and cancels the lookup, which gets no response.
       Lookups cancelled in flight give no response either.
     - Scenarios ``repair_lookup_same_cycle`` and ``repair_edge_queue`` in run
       ``repair`` (lookup at the repair's edge and the next, with ID reuse).
   * - 10
     - A master holding RREADY high took the same read data twice.
     - Serious
     - ``s_axi_rready`` and ``s_axi_bready`` feed the next state of the valid
       registers directly.
     - Scenario ``axi_handshakes`` in run ``axi`` (ready held high, toggled,
       and low for several cycles).
   * - 11
     - Writing the SHB in cycle 4 made that stage about 1,150 ps at the slow
       corner.
     - Serious
     - The fold and the SHB write moved to cycle 5, from the result register.
     - Placed timing of the cycle-4 path at the slow corner, in the placement
       run record.
   * - 12
     - Hold repair stops at zero slack, so about 640 edits would be needed
       for the B rules against 630 allowed in a bank.
     - Serious
     - From the first placed pass the flow counts the instances that B would
       touch, and the A margins keep them under 2% per level.
     - ``flow/b_exposure.tcl`` on the placed databases (``make
       b-exposure-bank b-exposure-top``), in the placement run record.
   * - 13
     - The B configurations include the A limits, whose clock entries bind
       first, so a B SDC left at 5 ps and 160 ps would pass.
     - Serious
     - The B targets live in the B revision's own SDC, which sign-off's slack
       and electrical checks then apply. Not locked, because B is a late
       change.
     - ``flow/checks/b_settings.py`` (``make b-settings``) reads each level's
       B constraints in both modes as the timer applies them, and requires
       10 ps of hold uncertainty on every clock, 120 ps on signal nets, 80 ps
       on clock nets and every other constraint as in A. ``make
       b-settings-bad`` shows it failing on the B constraints set back to
       5 ps and 160 ps.
   * - 14
     - Held predictions entered the SHB.
     - Minor
     - The hold bit travels with the lookup, and a held lookup counts as a
       miss in its entry.
     - Scenario ``priv_raise_return`` in run ``privilege`` checks the chained
       history after held lookups.
   * - 15
     - AXI strobes acted twice and events were missed across the 2:1
       crossing.
     - Minor
     - Counters and sticky bits live on ``clk``. AXI commands reach ``clk`` as
       one pulse qualified by a phase flag.
     - Scenario ``axi_registers`` in run ``axi`` (counters against the model,
       a command written once acts once).
   * - 16
     - ``rp_fix`` and the training of the same ID at one edge.
     - Minor
     - The repair acts first.
     - Scenario ``repair_fix_training`` in run ``repair``.
   * - 17
     - Clock gates closed during reset would leave SHB valid bits unknown.
     - Minor
     - Bank clock gates are held open during reset and the walk.
     - The four-state Icarus run after reset (``make four-state``, in CI),
       which fails on a copy of the RTL whose bank walk loses its reset
       (``make four-state-bad``).
   * - 18
     - Sign-off's port-register skew bound (58.8 ps) is tighter than the
       100 ps skew target.
     - Minor
     - Port registers within 50 ps of their level's mean arrival at every
       corner.
     - Clock report of the routed bank in run R11: port registers at most
       14.5 ps from the mean at the slow corner and 8.7 ps at the fast one,
       and sign-off's port-register skew 14.5 ps. At the top (run R13) the 268
       port registers lie at most 30.8 ps from their clock's mean at the slow
       corner.
   * - 19
     - About 4,290 um2 of content over 126 x 63 um is 54%, above 52%.
     - Minor
     - First estimate 130 x 65 um and a die of about 576 x 183 um, final size
       from the first synthesis.
     - Utilization in the floorplan check (``make check-floorplan``).
   * - 20
     - A placement blockage leaves the rows, so M1 and M2 rails cross the
       keep-out.
     - Minor
     - No rows under the keep-out.
     - The floorplan check finds no shape below M6 in it, and fails on the bad
       case in ``tests/cases/`` (``make check-floorplan-bad``).
   * - 21
     - A lookup raises the level on a wrong path. After the repair the level
       stays raised, the hold runs out on user lookups, and the real raise
       later finds the level already in force, so no hold starts.
     - Serious
     - Lookups lower the level too, so a lookup at a lower level returns, and
       the next raise starts a new hold.
     - Scenario ``priv_raise_return`` in run ``privilege``, model
       ``itp_messages.m``.

   * - 22
     - Raise from 0 to 1 with the hold run out, a beat raises to 2, and a
       repair names a lookup from before the first raise. Restoring the state
       recorded after the raise to 2 with that lookup's path let a return to
       1 clear the hold over level-0 path history.
     - Serious
     - A repair restores the checkpoint's own state and replays the last
       change of level on it.
     - Model ``itp_messages.m`` (run ``messages_levels``), scenarios
       ``protocol_hold_restore_return`` and ``protocol_hold_restore_count``
       in run ``scenarios``, model test of the replay.

Not adopted
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Finding
     - Reason
   * - Cell ceilings of 38,000 and 28,000 read as relaxing the estimates
     - They are ceilings, because synthesis settings alone move the count by
       half. The estimates of 19,000 and 14,000 stay the targets, held by the
       count at first synthesis and the ``SHB_DEPTH`` setting.
   * - A clock-skew goal in the limits
     - Sign-off's ``clock_skew_ns`` counts only one level's own registers, so
       the 100 ps flat skew across the hierarchy is measured by the project's
       flat timing script.

Second review
-------------

A second reading of the plan against the requirements gave six more cases.
Each held for the plan as it was worded then, and in each the specification
already settles the behaviour. The RTL needed no change for any of them, and each
has its own scenario in run ``scenarios``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 23
     - Raise from 0 to 1 with two lookups held, a trap raises to 2, and the
       core returns to 1 after one lookup. If the earlier level followed every
       raise, it would be 1, the return would lift the hold, and level-1
       results would be released over a path history made mostly at level 0.
     - Serious
     - *P* changes only at a raise that starts a hold, and *C* restarts at
       every raise. The return to 1 is above *P* = 0, so the hold stays on
       until eight lookups after the raise to 2.
     - Scenario ``review_nested_hold`` (7 level-1 lookups held after the
       return, the eighth hits).
   * - 24
     - Wrong-path lookup 11 raises to level 1 and a repair names 10. The
       restored state keeps level 1 and the hold, so user lookups either end
       the hold or stay held, and the real raise later starts none.
     - Serious
     - As row 21. The replayed raise leaves *H* set, the next user lookup
       returns to 0 at or below *P* and lifts it, and the real raise starts a
       new hold of eight.
     - Scenario ``review_wrong_path_raise`` (repair to 10 after a raise by 11,
       then user hits and a full hold).
   * - 25
     - ID 0 retired, IDs 1 to 63 unretired and ``fe_req_ready`` low, and a
       repair names ID 0. If IDs were freed only by training, no training
       could come and fetch would stop for good.
     - Serious
     - A repair sets the newest accepted ID to ``rp_id``, so the unretired
       count drops to 0 at the repair's edge. Fetch continues from ``rp_id``
       plus 1 and the checkpoint of ``rp_id`` survives.
     - Scenario ``review_repair_all_unretired`` (``fe_req_ready`` high after
       the repair, ID 1 answered from the restored path history).
   * - 26
     - Lookup 11 is taken five cycles before a repair to 10 and has left its
       bank. Its response still comes after the repair, while the redirected
       lookup reuses ID 11, although the plan promised no response.
     - Serious
     - Lookups younger than ``rp_id`` taken four or more cycles before the
       repair are answered up to two cycles after it, and fetch discards them
       by cycle. Lookups from three cycles before on get no response.
       Cancelling at the pins instead would not fit the port budget.
     - Scenarios ``review_cancelled_response`` and
       ``protocol_stale_response_reuse``.
   * - 27
     - A lookup that finds its SHB full, or is bypassed, has no record. Its
       training brings no history or path history, and may not read the
       SRAMs, so the set, tag and history to write were undefined.
     - Serious
     - The training writes the history row with only its own folded target
       and allocates way *r* of ``set(tr_pc, 0, 0)`` with tag
       ``ttag(tr_pc, 0, 0)``, where *r* is the bank's replacement counter.
       Such a training trains out of context, which costs accuracy and not
       rate, so no path history is kept per ID. It is normal operation: the
       sustained workload, which sends about 40 lookups to one bank before
       their trainings come, leaves 67% of its lookups without an entry at
       ``SHB_DEPTH`` 11 and 35% at 24 (run S3). The accuracy lost this way
       is open.
     - Scenario ``review_train_no_entry`` (hit with zero history and path,
       miss in the lookup's own context, ways 0 and 1 in turn).
   * - 28
     - Lookups 20 and 21 of one branch miss on one set before 20 trains, so
       their trainings put the same tag and level into two ways. After one way
       is retrained, an AND-OR way select would return the OR of two targets.
     - Minor
     - Two ways can still hold one tag, and the lower-numbered way wins. The
       way select takes the first hit way before the target mux, so the
       targets are never combined. A held hit names its way as the record, so
       held lookups make no copies.
     - Scenario ``review_duplicate_tag`` (two ways with one tag, the lower
       way's target returned, and the copy hit once the lower way is
       replaced).
   * - 29
     - Mutant ``b4_match_tail[2]`` inverted survives every draw that picks
       it, among them the top's default draw. It flips bit 2 of the tail
       pointer that the bank keeps for B4, so the four way selects order the
       queued writes from tail *t* + 4 instead of *t*.
     - Minor
     - No fix, because the mutant is equivalent. A lookup that is not
       bypassed starts B3 with at most four queued writes, all in the four
       slots below the tail, and those four keep their order from *t* and from
       *t* + 4. A bypassed lookup is answered as a miss and writes no SHB
       entry, so its way is never used. Bit 2 of ``b4_match_tail`` and the
       part of the way selects' pointer compare that reads it therefore have
       no function. The RTL is frozen, so they stay.
     - ``make mutant-proofs``: a k-induction proof on ``itp_bank``
       (``tests/cases/mutants/match_tail.sby``) that a second way select fed
       the inverted bit gives the same hit, target and confidence for every
       valid lookup, and the same way for every lookup that is not bypassed,
       after any reset and any input sequence. ``make mutant-proofs-bad``
       inverts bit 0 instead and must end in a counterexample.
   * - 30
     - Mutant ``walk_row[3]`` inverted on the history SRAM address survives
       the bank's default draw. The initialization walk then clears the
       history rows in another order, row 8 in the first cycle and row 0 in
       the ninth.
     - Minor
     - No fix, because the mutant is equivalent. The walk still writes every
       row exactly once after the last reset, and no lookup reads a row
       before the walk ends, so only the order changes and nothing can see
       it. The mutant leaves no gate without a function, only the order of
       the walk. The history address may take the walk counter through any
       one-to-one map, and the polarity of bit 3 is one such choice. The
       specification now says that the order of the rows is free.
     - ``make mutant-proofs``: a k-induction proof
       (``tests/cases/mutants/walk_row.sby``) that the arbiter and a copy with
       the inverted bit drive the same SRAM pins apart from the address during
       the walk, agree in every history row once the walk is over (the same
       valid bit, and the same word where it is set), and give the tagged
       index the same set, tag and chain. ``make mutant-proofs-bad`` holds
       bit 3 at 0 instead and must end in a counterexample.

900 MHz grade
-------------

The grade's section of the plan was reviewed in the same way, with its
stage budgets worked through at 1,111 ps on release 1.1's measured paths
(run R26). Rows 31 to 36 were raised with the grade itself and rows 37 to 43
by the review. Figures in the last column name their run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 31
     - ``fe_req_valid`` to ``fe_req_ready`` has +34.0 ps at 1,176 ps (R26)
       and -31.0 ps at 1,111 ps. The register sits where the fetch inputs
       from the west edge meet the training and repair IDs from the middle
       of the south edge, so moving the ready logic west puts the same wire
       on ``tr_id`` (-39.3 ps) and ``rp_valid`` (-25.4 ps). With every cell
       of the path in SLVT, R27's routed top still missed by 3.4 ps.
     - Serious
     - The register's clock pin gets a ``BUFx2`` of its own in the top's ECO
       (``GRADE_LATE_CLOCK_REGISTERS``), about 23 ps at SS, within the plan's
       50 ps of the mean. Its own paths had +158 ps (R27).
     - R29: +16.8 ps at SS on the extracted top, with the register's clock
       after the buffer; ``fe_req_ready`` to its port +132.0 ps.
   * - 32
     - ``rp_id[2]`` to ``repair_at_retired`` has +11.6 ps (R19, R26) and
       -53.4 ps at 1,111 ps; R26 placed the register 188 um east of its pins.
     - Serious
     - SLVT in repair on the compare and its repeaters (94 ps in R26's
       what-if); no register is moved.
     - R29: +46.8 ps at SS on the extracted top.
   * - 33
     - The flat spine path, top broadcast register to
       ``u_bank1/b4_repair_keeps_next``, has +3.9 ps (A) and +0.9 ps (B) at
       1,176 ps and -61.1 and -64.1 ps at 1,111 ps. No split of the budget
       helps, since it is the sum of both levels.
     - Serious
     - SLVT and sizing in repair on the spine's repeaters and on the bank's
       input logic, judged flat. The split stays 660 and 416 ps.
     - Own flat check on R29's top and R27's bank: setup +5.7 ps at SS,
       worst inside the banks at ``b5_record[29]``, so no spine path is
       among the worst; hold +7.2 ps at FF; skew 78.3 ps (``func``).
   * - 34
     - The ``clk`` to ``axi_clk`` read-data crossing (``repair_id[3]`` to
       ``s_axi_rdata[5]``, +34.6 ps in R21) runs on one ``clk`` period and
       no row of the pipeline table covers it: -30.4 ps at 1,111 ps.
     - Serious
     - Closed as a timed path by SLVT in repair, with no multicycle
       exception.
     - R29: +34.6 ps at SS (``repair_id[1]`` to ``s_axi_rdata[9]``).
   * - 35
     - Release 1.1's byte-for-byte comparison held revision A's digests only,
       so a change of a shared script for the grade could move B unseen.
     - Major
     - B's digests were recorded from a build of release 1.1 before any shared
       script changed, and ``make signoff`` checks all seven with
       ``md5sum -c`` (verdict ``release-1.1``).
     - R26: A's five as R19 and R25, B ``2529302f...`` and ``a9e95ffa...``
       as a ``make release`` of ``d35badc`` gave elsewhere.
   * - 36
     - The release make grows by two top chains, and two top routes beside a
       third session would pass 47 GB.
     - Major
     - ``make release`` keeps two jobs of eight threads. The grade's top
       route peaked at 12.0 GB (R27) against A's 17.3 GB (R26).
     - R31: the release make of release 1.2 ran 3 h 58 min without a stop,
       peak 29.2 GB of used memory.
   * - 37
     - Nothing holds the clock tree to the specification's 80 ps. The SDCs
       set it on the clock paths, but the timer holds tree pins to the design
       limit, and sign-off judges register clock pins only. Release 1.1's top
       reads 93.7 ps (A) and 93.5 ps (B) at SS at the bank clock feeds (R26),
       and R27's grade top 88.1 ps.
     - Serious
     - An own check, ``make clock-slew``, judges every clock-net pin at SS
       and fails on a bank with one tree buffer cut to a ``BUFx2``. The
       grade's ECO gives both branch buffers of the bank trunk a ``BUFx24``
       and routes their nets again from M5, with hold repaired to 3 ps.
       Release 1.1's tops stay as released, open in ``signoff/pending``.
     - ``make clock-slew`` on R26 (93.7 and 93.5 ps, open). R28's tree with
       column buffers read 66.6 ps at worst, but its ECO stopped in the
       router (DRT-1231). On R29's routed top the larger branch buffers
       routed from M4 left 86.8 ps, from M5 67.8 ps (R30); the first of
       those from M5 missed hold at FF by 0.2 ps at ``tr_target[10]``, the
       third, with hold repaired to 3 ps, passed sign-off's timing checks
       (setup +2.1 ps, hold +3.1 ps). In the release make (R31) the same
       database passed the clock-net check (67.8 ps) and every sign-off
       check but ``gatesim`` (row 44). From ``0cb476a`` every top's ECO
       sizes the branch buffers so; R32's A top read 75.9 ps at the bank
       feeds, but one leaf net of its register tree 82.4 ps, and the
       grade's rebuilt top two leaf nets up to 103.3 ps. With the far
       sinks buffered (row 47), R33's tops read at most 69.6 ps (A and B)
       and 65.0 ps (grade) at SS on any clock-net pin, all at the bank
       clock feeds, and ``make clock-slew`` passes on every level.
   * - 38
     - The plan gave the bank's ``rp_id`` and ``id_newest`` a minimum input
       delay. The configuration's ``input_ns`` allows at most 0 ps, so
       sign-off's SDC check would fail, and R26's 59.6 ps at FF shrinks to
       about 48 ps once the broadcast registers launch earlier.
     - Minor
     - Dropped. Every bank input keeps ``-min 0``, and the hold buffers at
       the bank pins stay.
     - R27's bank, SIGNOFF PASS with ``-min 0`` (setup +3.1 ps, hold
       +10.3 ps).
   * - 39
     - A late clock on ``train_valid`` after a move to the channel mouth
       would take its FF hold to about -14 ps for no setup gain.
     - Minor
     - Only ``fe_req_ready`` is clocked late.
     - R29: hold +1.1 ps at FF on the whole top, with ``train_valid`` and
       ``repair_at_retired`` at the mean.
   * - 40
     - Fan-out and input margins in the plan were quoted at 1,176 ps.
     - Minor
     - The plan gives them at 1,111 ps.
     - Plan, 900 MHz grade.
   * - 41
     - ``scan_in[37]`` to ``u_bank6/scan_in[1]`` (-22.9 ps at 1,111 ps) had
       no fix; a late port register cannot help, since the capture flop is
       in the bank.
     - Minor
     - SLVT and sizing in repair on its repeaters.
     - R29: +25.4 ps at SS from ``scan_in[45]`` to ``u_bank7/scan_in[3]``,
       the worst path into any bank pin.
   * - 42
     - ``related_clocks`` in the top's configuration sits under ``[vars]``
       and declares nothing.
     - Minor
     - Moved to the top level in ``signoff/musette_itp_900.toml``. Release
       1.1's configurations keep it where it was, since ``axi_clk`` is a
       generated clock of ``clk`` in ``func`` and the line has no effect
       there.
     - Sign-off of ``musette_itp_900``.
   * - 43
     - The plan gave the IR budgets in mV at 0.7 V, while sign-off analyses
       at SS (0.63 V).
     - Minor
     - 3.15 mV in a bank and 9.45 mV at the top.
     - Plan, Power grid and IR drop.
   * - 44
     - The ``reset_seen`` guards of the RTL's assertions (``itp_bank``,
       ``itp_bank_arbiter``, ``itp_shb``, ``itp_update_queue``,
       ``itp_privilege_hold``, ``itp_result_merge``) armed on the first low
       of ``rst_n`` at a clock edge. The top's reset synchronizer and its
       ``bank_rst_n`` register have no reset of their own, so after power-up
       a bank samples three arbitrary values of ``rst_n`` before the real
       reset reaches it, and a low then a high armed the guard while
       arbitrary top registers drove a beat. Found by sign-off's gate-level
       runs with random initial state on the grade's final top (R31): every
       test stopped 3 ns in with seeds 1 and 3. The function is unharmed,
       since the real reset follows and the walk then clears every SRAM row.
     - Major
     - Each guard arms only after ``rst_n`` has been low at four
       consecutive edges, one more than the longest unreset chain ahead of
       a module (``0cb476a``). The checks therefore stay off after a reset
       of fewer than four cycles at a bank.
     - ``make bench-random-start`` (in CI): the RTL bench's ``same_branch``
       run from 40 random initial states with the assertions live from time
       0 failed 8 of 40 before the change and passes all 40 after it;
       ``make bench-random-start-bad`` puts the first-low guard back and must
       fail. Sign-off's ``gatesim`` of the grade's rebuilt top passed 24 of
       24 (R32).
   * - 45
     - The SRAM's typical-only view was derated on its delays only
       (``set_timing_derate -cell_delay``), which leaves its 50 ps setup and
       hold checks at their typical value at SS and FF.
     - Major
     - The bank's SDC and the flat timing check also derate the SRAM's
       checks by 10% (``-cell_check``, late for setup, early for hold). In
       OpenSTA with the kit's view a flop into ``addr_in[0]`` then has a
       required time of 1,121 ps instead of 1,126 ps, and a hold check of
       55 ps instead of 50 ps.
     - Every level and revision laid out again and timed at sign-off (R32).
   * - 46
     - The four-state run clocked ``axi_clk`` on the falling edges of
       ``clk``, so every transfer between the domains ran half a ``clk``
       cycle off the block's one phase.
     - Minor
     - ``axi_clk`` rises with every second rising edge of ``clk``.
     - ``make four-state`` passes (``itp_ready`` at cycle 130) and
       ``make four-state-bad`` still finds the lost reset.
   * - 47
     - The tree builder grows each register tap's leaf tree by the shape of
       the tap's register area and left one buffer driving sinks 70 to
       100 um away, at the spine's ends and in the channels to the port
       edges. R32's A top read 71.3 ps at TT on ``lookup_id[0]``'s clock pin
       and the grade's 95.0 ps on ``fe_rsp_target[13]``'s, against
       sign-off's 60 ps on register clock pins.
     - Serious
     - The top's clock tree stage gives the sinks more than 50 um from their
       tree buffer a buffer of their own for each group within 25 um,
       halfway between the driver and the group, before the balances
       (``86c81fa``).
     - R33: sign-off's ``clocks`` passes on every top, register clock pins
       at most 34.1 ps (A) and 49.4 ps (grade) at TT; ``make clock-slew``
       passes on every level.
   * - 48
     - The ECO stage wrote its database whatever markers its detailed route
       left. R32's A top kept an M6 short of ``net10007`` to ``u_bank2``'s
       VDD pin, which sign-off's ``lvs`` and ``routing`` found; routed again
       in the same guides, the net came back with the same short.
     - Serious
     - Each ECO route reads its markers, routes the signal nets in them
       again inside guides over their pins, up to three times, and stops
       the stage on markers left (``86c81fa``). Under revision B's held
       clock wiring, markers with held clock nets alone are left to the
       ``cleared`` stage.
     - A scratch route of R32's ECO database: ``net10007`` routed with 0
       violations. R33's tops: the ECO's routes ended with 0 violations
       (A's timing round after 28 in the first pass, the grade's after 47).
   * - 49
     - Revision B's ``cleared`` stage routed the signal nets of its markers
       beside the markers' clock nets as plain regular wiring and the other
       clock nets as special wiring. In R32 the router moved one released
       clock wire and the stage stopped; with the released wires fixed, the
       router's moves beside the routed nets met the special clock wires,
       which it does not check against, and R33's first try bounced between
       2 and 5 markers, one of them the same end-of-line marker of
       ``net2985`` in every round.
     - Major
     - Every clock net is routed beside as FIXED wiring, which the router
       checks every rule against and never moves, and the marker nets are
       routed inside guides over their pins (``86c81fa``, ``09d867f``,
       ``1c0d08e``). Each clock wire is still compared with the stage's
       input.
     - R33's B bank: no marker against clock nets after one route, and no
       clock wire changed.
