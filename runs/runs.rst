Runs
====

One row for each run that decided something. Figures are from the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 35 ps setup uncertainty. Before the clock
tree the clocks are ideal, so hold is only a first estimate, and the routing
columns stay empty until the design is routed. Each run has a record beside
this table.

.. list-table::
   :header-rows: 1
   :widths: 7 13 15 9 8 11 9 8 20

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - R1
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - bank 22,263 cells at depth 16, top 12,963 cells
   * - R2
     - ``itp_bank``
     - detailed placement
     - +32.6
     - 0
     - +5.6
     - not routed
     - not run
     - 138.0 x 71.0 um, 57%
   * - R3
     - ``musette_itp``
     - detailed placement
     - +3.1
     - 0
     - 
     - not routed
     - not run
     - 575.5 x 187.1 um, 67%
   * - R4
     - ``itp_bank``
     - detailed placement
     - +32.6
     - 0
     - 
     - not routed
     - not run
     - 129.8 x 67.0 um, 56%
   * - R5
     - ``itp_bank``
     - detailed placement
     - +38.8
     - 0
     - 
     - not routed
     - not run
     - 133.7 x 68.6 um, 53%
   * - R5
     - ``musette_itp``
     - detailed placement
     - +18.5
     - 0
     - 
     - not routed
     - not run
     - 591.0 x 190.4 um, 68%
   * - R6
     - ``musette_itp``
     - detailed placement
     - +14.3
     - 0
     - 
     - not routed
     - not run
     - 591.0 x 190.4 um, 68%
   * - R7
     - ``itp_bank``
     - clock tree, repaired at slow and fast
     - +4.5
     - 0
     - +15.0 fast
     - not routed
     - not run
     - 133.7 x 68.6 um, 55%, 780 hold buffers (1.8% of cell area)
   * - R7
     - ``itp_bank``
     - global route, repaired
     - -0.3
     - -0.3
     - +15.2 fast
     - 0
     - not run
     - 133.7 x 68.6 um, 55%
   * - R7
     - ``itp_bank``
     - detailed route, stopped at the filler (DPL-0050)
     - 
     - 
     - 
     - 0
     - 2 router markers (M4 spacing)
     - 133.7 x 68.6 um, 55%
   * - R7
     - ``itp_bank``
     - final database and GDS, extracted
     - +5.5
     - 0
     - +11.1 fast
     - 0
     - 2 router markers (M4 spacing between stacked SRAMs)
     - 133.7 x 68.6 um, 55%, 801 hold buffers (1.8% of cell area)
   * - S1
     - both
     - ``signoff`` function checks
     - 
     - 
     - 
     - 
     - 
     - bench 12 of 12; mutants 19 of 30, then 28 of 30 and 19 of 20 with better tests; coverage 100%
   * - R8a
     - ``musette_itp``
     - clock tree, then global route stopped at the gate
     - -87.9
     - -5,766
     - -0.3 (FF)
     - 0
     - not run
     - 594.1 x 191.4 um, 68%, 1,137 hold buffers, axi_clk 79 ps late
   * - R8b
     - ``musette_itp``
     - clock tree, then global route stopped at the gate
     - -59.4
     - -3,442
     - +4.0 (FF)
     - 0
     - not run
     - 594.1 x 191.4 um, 68%, 1,135 hold buffers, flat skew 83 ps
   * - R9
     - ``itp_bank``
     - detailed placement
     - +38.4
     - 0
     - 
     - not routed
     - not run
     - 134.5 x 69.1 um, 53.7%
   * - R9
     - ``musette_itp``
     - detailed placement, bank outputs timed
     - +0.7
     - 0
     - 
     - not routed
     - not run
     - 594.1 x 191.4 um, 68%
   * - R10
     - ``itp_bank``
     - GDS, views and a whole ``signoff`` run
     - +9.3
     - 0
     - +13.3 (FF)
     - 0
     - 0 (13,062 stock markers)
     - 133.6 x 68.9 um, 55.2%, 812 hold buffers (1.9% of cell area)
   * - R10
     - ``musette_itp``
     - global route, then detailed route stopped in pin access
     - -2.3
     - 
     - 
     - 0
     - not run
     - 590.6 x 190.9 um, 68%
   * - S2
     - both
     - ``signoff`` function checks on the frozen RTL
     - 
     - 
     - 
     - 
     - 
     - bench passed (16 of 16 items); coverage 100% of lines and branches; mutants 28 of 30 and 19 of 20 (top run)
   * - R11
     - ``itp_bank``
     - GDS, views and ``signoff``: SIGNOFF PASS
     - +5.3
     - 0
     - +12.6 (FF)
     - 0
     - 0 (13,056 stock markers)
     - 134.0 x 68.9 um, 55.4%, 801 hold buffers (1.86% of cell area)
   * - R11
     - ``musette_itp``
     - detailed route, 9 markers left
     - -6.9 (global route)
     - 
     - 
     - 0
     - 9 router markers
     - 593.2 x 190.9 um
   * - R12
     - ``musette_itp``
     - GDS, views and ``signoff``
     - +19.2
     - 0
     - +3.2 (FF)
     - 0
     - 0 (212,278 stock markers)
     - 593.2 x 190.9 um, 846 hold buffers (2.48% of cell area)
   * - S3
     - both
     - bench scenarios for the second review's six cases
     - 
     - 
     - 
     - 
     - 
     - all six hold on the frozen RTL; workload ``NOSPACE`` 67.4% of lookups at depth 11
   * - R13
     - ``musette_itp``
     - GDS, views and ``signoff``: SIGNOFF PASS
     - +16.1
     - 0
     - +6.4 (FF)
     - 0
     - 0 (212,315 stock markers)
     - 593.2 x 190.9 um, 69%, 842 hold buffers (2.41% of cell area)
   * - R13 release
     - both
     - ``make signoff`` from an empty build folder at ``b2c22f6``: SIGNOFF PASS on both levels and every own check
     - +5.3 bank, +16.1 top
     - 0
     - +12.6 bank, +6.4 top (FF)
     - 0
     - 0 (stock markers only)
     - as R11 and R13
   * - R14
     - ``musette_itp``
     - global route of R13's clock tree with the corrected estimate; R13's first route rebuilt through the ECO round
     - -5.4 (global route)
     - -5.9
     - +9.1
     - 0
     - not run
     - 656 repair buffers in 607 nets, 4 hold buffers
   * - S4
     - both
     - bench with the bank-clock check, mutants and the ``b4_match_tail[2]`` proof
     - 
     - 
     - 
     - 
     - 
     - mutants 27 of 30 and 20 of 20 (bank), 29 of 30 and 20 of 20 (top)
   * - R15
     - both
     - power and drop at SS on R11 and R13; bank rebuilt from the power grid stage
     - +7.5 (bank, ECO stage)
     - 0
     - +10.0 (bank)
     - 0
     - not run
     - bank drop 0.554% to 0.378% (VDD), top 1.622% to an estimated 0.87%
   * - R16
     - both, A and B
     - ``make signoff`` from an empty build folder; A signed off on both levels, B bank signed off, B top built
     - +7.5 bank, +10.3 top; B +7.7 bank, +11.3 top (flow)
     - 0
     - +10.0 bank, +3.5 top (FF); B +5.1, +1.4 (10 ps uncertainty)
     - 0
     - 0 (stock markers only)
     - drop 0.378% bank, 0.814% top (VDD); B changed 0.47% and 0.33%
   * - S5
     - ``itp_bank``
     - bench scenarios for two mutant survivors and the walk-order proof
     - 
     - 
     - 
     - 
     - 
     - mutants 29 of 30 and 20 of 20 (bank); the survivor is proved equivalent
   * - R17
     - both, A and B
     - one ``make signoff`` from an empty build folder at ``911b466``; every A database as R16's; verdicts run again after a flag error, SIGNOFF PASS on all four
     - +7.5 bank, +10.3 top; B +7.7 bank, +11.3 top
     - 0
     - +10.0 bank, +3.5 top (FF); B +5.1 bank, +1.4 top (10 ps uncertainty)
     - 0
     - 0 (stock markers only)
     - B changed 0.39% (bank) and 0.31% (top) by repair; B clock wiring as R16 (27 and 7 nets moved)
   * - R18
     - B, both levels
     - B rebuilt with the clock tree held, from R16's A databases; bank signed off with failures
     - +8.7 bank, +11.0 top (flow)
     - 0
     - +4.9 bank, +1.2 top (flow, FF, 10 ps uncertainty)
     - 0
     - bank 19 routing markers at sign-off (held clock wires against signal wires)
     - no clock net changed from A on either level; hold taken out again
   * - R19
     - both, A and B
     - one ``make signoff`` from an empty build folder at ``4d28cb0``, verdicts under ``--release`` in the make; every A database as R16's; SIGNOFF PASS on all four
     - +7.5 bank, +10.3 top; B +7.7 bank, +11.3 top
     - 0
     - +10.0 bank, +3.5 top (FF); B +5.1 bank, +1.4 top (10 ps uncertainty)
     - 0
     - 0 (stock markers only)
     - B changed 0.47% (bank) and 0.36% (top) by sign-off's count; own B wiring check fails as in R16 (27 and 7 clock nets moved)
   * - R20
     - B, bank
     - B's bank routing stage with the clock tree held and the router's check after each route, in R19's build folder; a wider-spacing rule on every net routed anew stopped in its first pass
     - 
     - 
     - 
     - 0
     - 1 marker against a clock net in the route's session, 20 in a new session on R21's final bank
     - the router's patch on a neighbour's via breaks the clock wire's end-of-line keep-out; spacing rule and obstructions leave it
   * - R21
     - both, A and B
     - ``make signoff`` from an empty build folder at ``e351b48``, stopped before B's top; every A database as R19's
     - +7.5 bank, +10.3 top; B +8.7 bank
     - 0
     - +10.0 bank, +3.5 top (FF); B +4.9 bank (10 ps uncertainty)
     - 0
     - A 0 (stock markers only); B bank 19 routing markers and 6 of M3.S.6 at sign-off
     - SIGNOFF PASS on both A levels, FAIL on the held B bank; no bank clock net changed (own check by hand); A's own checks failed on the four-state compile
   * - R22
     - both, A and B
     - ``make signoff`` from an empty build folder at ``ea9da11`` (release 1.0's flow), killed once for want of memory and started again in its build folder; every database of both revisions as R19's
     - +7.5 bank, +10.3 top; B +7.7 bank, +11.3 top
     - 0
     - +10.0 bank, +3.5 top (FF); B +5.1 bank, +1.4 top (10 ps uncertainty)
     - 0
     - 0 (stock markers only)
     - SIGNOFF PASS on all four under ``--release``; own checks of A pass; own checks of B fail on the frozen clock wiring alone (27 and 7 clock nets), as in R19; hand-off passes
   * - R23
     - B, bank
     - R21's held B bank: the signal nets in the 20 markers against clock wires that the router's check finds in a session of its own, routed again with those clock nets as regular wiring (by hand, four threads); the same step as B's ``cleared`` stage, stopped in its first route
     - 
     - 
     - 
     - 0
     - 0 markers against clock nets (router's check, new session); sign-off ``routing`` and ``drc`` pass (``--only``)
     - 0 of 440 bank clock nets changed (own check); held top and full sign-off not run
   * - R24
     - B, both levels
     - held B of both levels by ``make -j2 NUM_THREADS=8 b-top`` at ``36243ad`` from R22's A databases, through the ``cleared`` stage, the final stage and the views; record ``runs/r24_held_b.rst``
     - B +8.3 bank, +10.8 top
     - 0
     - B +4.9 bank, +1.2 top (10 ps uncertainty)
     - 0
     - 0 markers against clock nets after one cleared route on each level; sign-off ``routing`` PASS on both, ``drc`` PASS on the bank, not read on the top
     - 0 of 440 and 0 of 401 clock nets changed (own check); ``itp_bank_b`` SIGNOFF PASS with ``--record``; the top's whole sign-off not read (machine replaced); flat timing 0 failed, figures not read; peak memory of each B stage and of A's top route (17.19 GB)
   * - R25
     - both, A and B
     - ``make release`` from an empty build folder at ``21bdaf4``, without a stop (2 h 14 min, peak 25.0 GB); every A database as R19's; record ``runs/r25_release_make.rst``
     - +7.5 bank, +10.3 top; B +8.3 bank, +10.8 top; flat B +0.9
     - 0
     - +10.0 bank, +3.5 top (FF); B +4.9 bank, +1.2 top (10 ps uncertainty)
     - 0
     - 0 markers against clock nets after one cleared route on each B level
     - SIGNOFF PASS on all four under ``--release``; every own check of both revisions passes, ``frozen_wires`` with 0 of 440 and 0 of 401 clock nets changed; hand-off passes; release 1.1
   * - R26
     - both, A and B
     - release 1.1's databases from an empty build folder at ``d35badc`` (1 h 16 min); record ``runs/r26_release_1_1_digests.rst``
     - 
     - 
     - 
     - 
     - 
     - every A database as R19's and R25's; B's digests recorded in ``runs/release_1.1.md5``
   * - R27
     - both, 900 MHz grade
     - first implementation at 1,111 ps with B's rules and SLVT in repair; bank signed off; record ``runs/r27_grade_first.rst``
     - bank +3.1; top -3.4 (``fe_req_ready``)
     - top -3.4
     - bank +10.3, top +1.8 (FF, 10 ps uncertainty)
     - 0
     - 0 after the ECO
     - bank SIGNOFF PASS with ``--record`` (27.3 mW, drop 0.354%); top's bank clock feeds 88.1 ps against 80 ps
   * - R28
     - ``musette_itp``, 900 MHz grade
     - clock tree with a buffer for each bank column; ECO stopped by the router (DRT-1231); record ``runs/r28_grade_column_buffers.rst``
     - -14.3 at global route
     - 
     - +29.2 at global route
     - 0
     - 2 markers left by routing
     - no final database
   * - R29
     - ``musette_itp``, 900 MHz grade
     - R27's tree, the fetch ready register clocked late by the ECO; own checks of the grade; record ``runs/r29_grade_top.rst``
     - +3.8 top; flat +5.7
     - 0
     - +1.1 top, flat +7.2 (FF, 10 ps uncertainty)
     - 0
     - 0 after the ECO
     - SIGNOFF PASS with ``--record`` (227.0 mW); own checks pass but ``clock_slew`` (88.1 ps at the bank feeds, open); SLVT 1.34% of the top's cells; drop 0.85% and 0.87%
   * - R30
     - ``musette_itp``, 900 MHz grade
     - ECO on R29's routed top: both bank-trunk branch buffers to BUFx24, their clock nets routed again from M5, hold repaired to 3 ps; record ``runs/r30_grade_clock_feeds.rst``
     - +2.1 top (sign-off's timing checks)
     - 0
     - +3.1 top
     - 0
     - 0 after the ECO
     - bank clock feeds 67.8 ps at SS (88.1 in R29), clock-net check passes; full sign-off left to the release make
   * - R31
     - both levels, both revisions and the 900 MHz grade
     - ``make release`` at ``27de4c3`` from an empty folder; record ``runs/r31_release_1_2_make.rst``
     - grade top +2.1
     - 0
     - grade top +3.1 (FF)
     - 0
     - drc passed on the grade's levels
     - 3 h 58 min, peak 29.2 GB; release 1.1's seven digests unchanged; five configurations SIGNOFF PASS under ``--release``; ``musette_itp_900`` FAIL on ``gatesim`` alone (reset guards under random initial state); every own check and the hand-off pass
   * - R32
     - every level and revision
     - rebuild at ``0cb476a`` (mended reset guards, SRAM checks derated, four-state clock phase) from an empty folder with ``--record``, five stops fixed on the way; record ``runs/r32_rebuild_guards_derate.rst``
     - bank +13.3, grade bank +9.5
     - 0
     - bank +11.6, grade bank +9.7 (FF)
     - 0
     - drc passed on the grade's top
     - ``itp_bank`` and ``itp_bank_900`` SIGNOFF PASS; ``musette_itp_900`` FAIL on ``clocks`` (leaf nets, 95.0 ps at TT), ``gatesim`` 24 of 24; ``musette_itp`` FAIL on ``clocks`` (71.3 ps at TT), ``lvs`` and ``routing`` (one M6 short left by the ECO), drc, slack (+13.0/+4.3 ps) and gatesim pass; B not built (cleared stage moved a held clock wire)
   * - R33
     - every top and revision B
     - far clock sinks buffered in every top's tree, the ECO's routes clear their own markers, B's ``cleared`` stage routes beside fixed clock wiring (``86c81fa`` to ``e2e4b73``); built in R32's folder by the changed stages, ``--record``; record ``runs/r33_far_sinks_route_markers.rst``
     - top +21.3, grade top +10.5, B bank +16.3, B top +13.5
     - 0
     - top +5.4, grade top +4.4, B bank +6.9, B top +1.3 (FF)
     - 0
     - 0 after each ECO; drc passed on every level
     - all six configurations SIGNOFF PASS (``musette_itp_b`` setup +13.5 ps, hold +1.3 ps at FF); register clock pins at most 34.1 ps (A, B) and 49.4 ps (grade) at TT; own checks of A and B pass, the grade's fail on the bank's utilization (56.1% against 48 to 56%); hand-off of all six; not from an empty folder
