R19: one make from an empty build folder, with the release flag
================================================================

R19 built both levels and both revisions in one make, without a stop and
without a target run by hand, from a fresh clone of ``4d28cb0`` with an
empty build folder on a newly set up machine:
``make -k -j2 NUM_THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release
signoff``, from 11:42 to 15:58. The flow and the sign-off configurations are
those of R16 and R17 (``911b466``); the commits after it changed the
testbench's mutant cases and proofs, their CI step, the documents and the
records, and no stage of the flow. An earlier start of the same command, at ``545f08e``, was
ended by a machine stop after both bank verdicts had passed, and is not
counted.

Unlike R17, each of the four verdicts of this make is a ``--release`` run
itself: ``--release`` applies the release bars and compares each run's
figures with ``runs/signoff.csv``, and no verdict was run again.

Every database of R19 equals R16's
----------------------------------

Each stage gave R16's database again, byte for byte where we compared them
(MD5, first 12 digits, as in the record of R17):

.. list-table::
   :header-rows: 1

   * - File
     - R16, R17 and R19
   * - ``itp_bank/final.odb``
     - ``d907d22e51d6``
   * - ``itp_bank/final.def``
     - ``6b8d59bd3ef4``
   * - ``itp_bank/views/itp_bank_fast.lib``
     - ``143cba919f0e``
   * - ``musette_itp/final.def``
     - ``f6016ea525be``

The stages printed R16's figures: the bank's ECO check +7.5 ps setup and
+10.0 ps hold; the top's move of the two cells under the M7 strap's via
stack, 5 nets in markers routed again and +10.3 ps of setup. The ECO stage's
timing round on the two B levels printed R17's lines:

::

    itp_bank_b:    eco: worst setup 7.1 ps, worst hold 5.1 ps, 11 slew misses
                   eco: 4 nets over a limit, 21878 held
                   eco: worst setup 7.7 ps, worst hold 5.1 ps, 0 slew misses
    musette_itp_b: eco: worst setup 11.3 ps, worst hold 1.4 ps, 11 slew misses
                   eco: 3 nets over a limit, 19522 held
                   eco: worst setup 11.3 ps, worst hold 1.4 ps, 0 slew misses

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Flags
     - Verdict
     - Finished
   * - ``itp_bank``
     - ``--release``
     - SIGNOFF PASS, 29 checks (``record`` 19 of 19)
     - 12:33
   * - ``itp_bank_b``
     - ``--release``
     - SIGNOFF PASS, 30 checks (``record`` 20 of 20)
     - 13:19
   * - ``musette_itp``
     - ``--release``
     - SIGNOFF PASS, 31 checks (``record`` 20 of 20)
     - 14:44
   * - ``musette_itp_b``
     - ``--release``
     - SIGNOFF PASS, 32 checks (``record`` 21 of 21)
     - 15:43

The figures that the four runs printed:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``itp_bank``
     - ``itp_bank_b``
     - ``musette_itp``
     - ``musette_itp_b``
   * - Setup WNS (ps)
     - +7.5
     - +7.7
     - +10.3
     - +11.3
   * - Hold WNS (ps)
     - +10.0
     - +5.1
     - +3.5
     - +1.4
   * - Power at SS (mW)
     - 26.189
     - 26.192
     - 217.01
     - 217.04
   * - Drop at SS, VDD and VSS
     - 0.378%, 0.413%
     - 0.378%, 0.413%
     - 0.814%, 0.833%
     - 0.814%, 0.833%
   * - Wire length (um)
     - 1.5391e+05
     - 1.5387e+05
     - 3.2698e+05
     - 3.2705e+05
   * - Instances changed from A
     -
     - 0.47%
     -
     - 0.36%
   * - DRC windows, stock markers
     - 36 of 98, 13,091
     - 36 of 98, 13,119
     - 240 of 1,200, 387,059
     - 240 of 1,200, 387,117

These are R17's figures, and each ``record`` check found every main figure
within 2% of the one in ``runs/signoff.csv``. The tops' DRC checks ran for
66 minutes (A) and 55 minutes (B) of the ten jobs.

Own checks
----------

The own checks of revision A passed (``build/verdicts/own-checks``): scan
shift through all chains, flat timing and skew, cell shares, the B-rule
count, the floorplan check and the four-state run. From the flat timing
check, on the eight A banks inside the A top:

::

    PASS flat.setup.func.slow WNS 3.9 ps, TNS 0.0 ps, 0 failing endpoints
    PASS flat.hold.func.fast WNS 3.5 ps, TNS 0.0 ps, 0 failing endpoints
    PASS flat.skew.func.slow.clk 79.1 ps (limit 100) over 29356 registers
    PASS flat.skew.func.fast.clk 42.5 ps (limit 100) over 29356 registers
    PASS cell_share.itp_bank.hold_buffers 1.85% (limit 8%), 796 buffers
    PASS cell_share.musette_itp.hold_buffers 2.42% (limit 8%), 843 buffers

The ``clk`` latency from the port averages 548.2 ps at SS and 313.3 ps at
FF over the 29,356 registers, and ``axi_clk`` 619.8 ps and 310.8 ps over its
71; ``doc/integration.rst`` now gives these figures. The check also reports,
and does not judge, the port paths with port delays counted from the mean
arrival of the whole flat design: their worst hold slack is -3.2 ps at SS and
-2.7 ps at FF (3 endpoints). Sign-off, which counts them from the top's own
registers, passes them.

The own checks of revision B (``build/verdicts/own-checks-b``) failed, as
in R16 and R17, on the frozen clock wiring alone. The settings check, scan
shift through the 6 and 52 chains of the B netlists, flat timing and skew
with the B bank inside the B top, cell shares, the count against 3% and the
floorplan check's 42 items passed:

::

    PASS flat.setup.func.slow WNS 4.7 ps, TNS 0.0 ps, 0 failing endpoints
    PASS flat.hold.func.fast WNS 1.4 ps, TNS 0.0 ps, 0 failing endpoints
    PASS flat.skew.func.slow.clk 77.7 ps (limit 100) over 29356 registers
    PASS eco_count.itp_bank.touched 92 instances, 0.42% of A's 21705 (limit 3%, 651)
    PASS eco_count.musette_itp.touched 63 instances, 0.33% of A's 19261 (limit 3%, 578)
    FAIL frozen_wires.itp_bank.clock_nets 440 in A, 440 in B, 0 added, 0 removed, 27 changed; ...
    FAIL frozen_wires.musette_itp.clock_nets 401 in A, 401 in B, 0 added, 0 removed, 7 changed; ...
    check_floorplan: 42 passed, 0 failed, 0 open

The supply grids and their vias are unchanged on both levels (the check's
``grid`` and ``grid_vias`` items pass).

Hand-off
--------

The make's hand-off target ran after the four verdicts and collected every
level and revision in ``build/handoff/``: ``HANDOFF PASS`` for
``itp_bank_a``, ``itp_bank_b``, ``musette_itp_a`` and ``musette_itp_b``
(169 MB for each bank and 349 MB for each top, none of it committed). In R17
this target had failed, because its verdicts had.

The make's last lines:

::

    handoff: PASS, handoff: itp_bank_a itp_bank_b musette_itp_a musette_itp_b collected in build/handoff
    signoff: failed or not run: own-checks-b

The top's final DEF equals R16's, so the layout picture of R16
(``runs/img/routed_top_r16.png``) shows this run's top, and no new picture
was drawn.

Not run or open
---------------

- ``make signoff`` does not pass as a whole: the own check of the frozen
  clock wiring fails on revision B (``frozen_wires_b`` in
  ``signoff/pending``, with R18's three attempts).
- The top's global-route estimate was not correlated again in this run; its
  figures stay R17's (``grt_estimate_top`` in ``signoff/pending``), on a
  database that equals this run's.
- Each DRC check covered a sample of its die, 36 of the bank's 98 windows
  and 240 of the top's 1,200, as the ``signoff`` command draws on ASAP7.
