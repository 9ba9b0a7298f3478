R17: one make from an empty build folder
========================================

R17 built both levels and both revisions in one make, without a stop, from a
fresh clone of ``911b466`` (R16's commit) with an empty build folder:
``make -k -j2 NUM_THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS="--record
--release" signoff``, from 02:26 to 06:16. Three earlier starts, one at this
commit and two at later ones with the clock tree hold of R18, were stopped
within 20 minutes, before any revision B stage ran, while that hold was not
yet sound.

The flags were wrong. ``signoff`` refuses ``--record`` together with
``--release``:

::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so each sign-off verdict of that make failed at once, and the stages, the
own checks and the hand-off went on. The verdicts were then run again by
``make build/verdicts/NAME SIGNOFF_FLAGS=--release`` in the same build
folder, which rebuilt nothing. ``--release`` compares each run's figures with
``runs/signoff.csv`` (R16's), so these runs are both the verdicts and the
release runs that revision A needs. The top's verdict target also ran the
bank's again, since a top's verdict waits for its bank's.

Every database of R17 equals R16's
----------------------------------

R17 ran the same scripts as R16 at the same thread count, and each stage
gave R16's database again, byte for byte where we compared them:

.. list-table::
   :header-rows: 1

   * - File
     - R16 and R17
   * - ``itp_bank/final.odb``
     - ``d907d22e51d6``
   * - ``itp_bank/final.def``
     - ``6b8d59bd3ef4``
   * - ``itp_bank/views/itp_bank_fast.lib``
     - ``143cba919f0e``
   * - ``musette_itp/final.def``
     - ``f6016ea525be``

The flow printed R16's figures at every stage: bank global route -56.5 ps,
router markers from 19 to 0, ECO check +7.5 ps setup and +10.0 ps hold; top
global route -23.6 ps before repair and -5.3 ps after it with no overflow,
the ECO stage's move of the two cells under the M7 strap's via stack and
+10.3 ps of setup. Revision B's bank repaired 276 slew misses with 57 buffers,
27 resizes and 9 moves (0.39%), routed to 0 markers, and the ECO stage
mended 11 pins on 4 nets with 5 buffers, for +7.7 ps setup and +5.1 ps hold.

The ECO stage's timing round, which since R14 holds every net within its
limits, ran on both B levels after their routes, and its edits were routed
and extracted again before the figures below it:

::

    itp_bank_b:   eco: worst setup 7.1 ps, worst hold 5.1 ps, 11 slew misses
                  eco: 4 nets over a limit, 21878 held
                  eco: worst setup 7.7 ps, worst hold 5.1 ps, 0 slew misses
    musette_itp_b: eco: worst setup 11.3 ps, worst hold 1.4 ps, 11 slew misses
                  eco: 3 nets over a limit, 19522 held
                  eco: worst setup 11.3 ps, worst hold 1.4 ps, 0 slew misses

So the round no longer costs setup: R13's round had taken the top from
+19.9 ps to +0.5 ps (run R14). Sign-off read the same setup on both levels.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Flags
     - Verdict
   * - ``itp_bank``
     - ``--release``
     - SIGNOFF PASS, 29 checks (``record`` among them)
   * - ``musette_itp``
     - ``--release``
     - SIGNOFF PASS, 31 checks
   * - ``itp_bank_b``
     - ``--release``
     - SIGNOFF PASS, 30 checks
   * - ``musette_itp_b``
     - ``--record``, then ``--release``
     - SIGNOFF PASS, 31 checks (``record`` wrote its figures), then SIGNOFF
       PASS, 32 checks

The sign-off figures are R16's: bank setup +7.5 ps and hold +10.0 ps, top
setup +10.3 ps and hold +3.5 ps, power 26.19 mW and 217.0 mW, and the same
drop, slews and port skew. Each ``record`` check found every main figure
within 2% of R16's. The B bank read +7.7 ps setup and +5.1 ps hold at 10 ps
of uncertainty, and the B top +11.3 ps and +1.4 ps, 217.0 mW, the same drop
as A's, and 0.36% of A's instances changed by sign-off's count. DRC covered
36 of each bank's 98 windows and 240 of each top's 1,200, with 13,091 stock
markers in the A bank and 387,059 and 387,117 in the A and B tops.

The make ran the own checks. Those of revision A passed: scan shift through
all 58 chains, flat timing (+3.9 ps setup at SS, +3.5 ps hold at FF), flat
skew, cell shares, the B-rule count, the floorplan check's 42 items and the
four-state run. Those of revision B passed too, but for the wiring:

::

    PASS flat.setup.func.slow WNS 4.7 ps, TNS 0.0 ps, 0 failing endpoints
    PASS flat.hold.func.fast WNS 1.4 ps, TNS 0.0 ps, 0 failing endpoints
    PASS eco_count.itp_bank.touched 92 instances, 0.42% of A's 21705 (limit 3%, 651)
    PASS eco_count.musette_itp.touched 63 instances, 0.33% of A's 19261 (limit 3%, 578)
    FAIL frozen_wires.itp_bank.clock_nets 440 in A, 440 in B, 0 added, 0 removed, 27 changed; ...
    FAIL frozen_wires.musette_itp.clock_nets 401 in A, 401 in B, 0 added, 0 removed, 7 changed; ...
    check_floorplan: 42 passed, 0 failed, 0 open

Global route against extraction
-------------------------------

``make correlate-top`` on R17's final top, with the grt stage's estimate
(the rules' R for each layer):

::

    worst setup slack: estimated -5.2 ps, extracted 10.3 ps
    paths 100: mean |diff| 23.8 ps, max 77.4 ps; mean launch +62.1, data +28.8, capture +65.7 ps

That is R14's finding on R13's database again (20.6 ps and 73.4 ps there):
the estimate is pessimistic by about 60 ps in each clock latency, which
largely cancels in the slack, and by 29 ps in the data paths. The 10 ps
aimed at is not met, and the miss stands in ``signoff/pending``.

Stock DRC markers at the top
----------------------------

R16 left the rise of the top's stock DRC markers untraced (387,059 in 18
rules against 212,315 in R13). Counted by rule in the two runs'
``drc/violations.txt``, the whole rise lies in the via enclosure rules of the
grid and in M5 width. Both runs took sign-off's default draw of 240 windows,
and the rules that the grids do not touch kept their counts (``LIG.S.4-5``
5,250 in both, ``GATE.S.1`` 517 in both):

.. list-table::
   :header-rows: 1

   * - Rule
     - R13
     - R16 and R17
   * - ``V7.M8.AUX.2``
     - 76,664
     - 152,261
   * - ``V6.M7.AUX.2``
     - 35,369
     - 68,706
   * - ``V2.M3.AUX.2``
     - 37,890
     - 69,423
   * - ``V4.M5.AUX.2``
     - 33,960
     - 57,776
   * - ``V5.M6.AUX.2``
     - 8,848
     - 14,621
   * - ``M5.W.2``
     - 4,965
     - 9,579
   * - the other 12 rules
     - 14,619
     - 14,693

R15 halved the pitch of the top's M7 straps, which doubles the via stacks
that join them to M8 above and down to the M2 rails of the top's own rows
(V2 to V7), and gave each bank M5 straps over its SRAMs with V4 and V5
connections. These are the same kinds that the stock blocks break, and no
judged rule moved. The cause is read from the rules that rose, and the
markers were not located one by one.

Not run or open
---------------

- ``musette_itp_b`` was first run with ``--record``, since
  ``runs/signoff.csv`` held no figures of it, and then with ``--release`` on
  that record.
- ``make signoff`` at this commit does not pass as a whole: the own check of
  the frozen clock wiring fails on revision B (27 of the bank's 440 clock
  nets and 7 of the top's 401 rewired, as in R16). R18 held the wiring and
  failed on routing markers instead (``runs/r18_clock_tree_hold.rst``).
- ``make handoff`` in the make failed, because the verdicts had failed and
  left no IR reports. Each level and revision was collected again after its
  verdict (``make handoff-LEVEL_REV``), and all four gave ``HANDOFF PASS``.
