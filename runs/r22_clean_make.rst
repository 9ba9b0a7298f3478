R22: the make at release 1.0's flow, with the new bench and own checks
=====================================================================

R22 started ``make -k -j2 NUM_THREADS=8 SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--release signoff`` at 00:40 from a fresh clone of
``ea9da11`` with an empty build folder. Its flow is release 1.0's: the
commits since ``4d28cb0`` (run R19) change the testbench's bank clock check,
the SRAM model, the own checks (integration figures of both tops, flat
timing with the parasitics read before the SDC) and the documents, and no
stage of either revision. Revision B's ECO stages are R19's plain ones,
since the held flow of R21 was taken out again in ``b0c2b30``; so the make
was expected to fail only on B's own check of the frozen clock wiring.

The make was killed once
------------------------

At 03:08 the kernel killed the A top's routing stage (``openroad``, 17 GB
resident) for want of memory. Beside the make's two jobs ran the runs of R23
(``runs/r23_clock_markers_cleared.rst``), two OpenROAD sessions of about
8 GB each, one of them paused but holding its memory; together they took
the machine over its 47 GB. The make ended there with the A bank's and the
B bank's verdicts written:

::

    /bin/bash: line 1: 21431 Killed    ... IN_DB=build/musette_itp/grt.odb ...
    make: *** [flow/top.mk:157: build/musette_itp/routed.odb] Error 1
    itp_bank_b: PASS, SIGNOFF PASS itp_bank_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make: Target 'signoff' not remade because of errors.

Every R23 run was stopped, and at 03:14 the same command was started again
in the same build folder. It rebuilds only what is missing or whose inputs'
content changed, so it went on from the top's routing stage, but each
verdict depends on a target that is always out of date, so it started the
A bank's sign-off again as well. At 03:16 that second start was stopped and
the command was started a third time with ``-o build/verdicts/itp_bank_b``,
which keeps the B bank's verdict of the first part (its log and reports
were copied aside before), and runs the A bank's sign-off again. R22 is
therefore one build folder filled from empty by one command, started three
times, and not one make without a stop.

Every database equals R19's
---------------------------

Each stage that R19's record compares gave R19's database again, byte for
byte, on both revisions (MD5, first 12 digits):

.. list-table::
   :header-rows: 1

   * - File
     - R19 and R22
   * - ``itp_bank/final.odb``
     - ``d907d22e51d6``
   * - ``itp_bank/final.def``
     - ``6b8d59bd3ef4``
   * - ``itp_bank/views/itp_bank_fast.lib``
     - ``143cba919f0e``
   * - ``musette_itp/final.odb``
     - ``708eddfeb4f4``
   * - ``musette_itp/final.def``
     - ``f6016ea525be``
   * - ``itp_bank_b/final.odb``
     - ``f4dd64f53d2c``
   * - ``itp_bank_b/final.def``
     - ``9d944564ec63``
   * - ``musette_itp_b/final.odb``
     - ``715a48ea83d9``
   * - ``musette_itp_b/final.def``
     - ``b6dc2fe44ef9``

So the layout picture of R16 (``runs/img/routed_top_r16.png``) shows this
run's top too, and no new picture was drawn. The stages printed R19's
lines, among them the ECO stages':

::

    itp_bank:      eco: worst setup 7.5 ps, worst hold 10.0 ps, 0 slew misses
    musette_itp:   eco: 2 cells under supply via stacks moved: _16815_ _16814_
                   eco: 5 nets in markers routed again
                   eco: worst setup 10.3 ps, worst hold 1.4 ps, 0 slew misses
    itp_bank_b:    eco: worst setup 7.1 ps, worst hold 5.1 ps, 11 slew misses
                   eco: 4 nets over a limit, 21878 held
                   eco: worst setup 7.7 ps, worst hold 5.1 ps, 0 slew misses
    musette_itp_b: eco: worst setup 11.3 ps, worst hold 1.4 ps, 11 slew misses
                   eco: 3 nets over a limit, 19522 held
                   eco: worst setup 11.3 ps, worst hold 1.4 ps, 0 slew misses

Verdicts
--------

Every verdict is a ``--release`` run of the make itself. The A bank's
verdict ran twice, once in each part, with the same result and figures.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Finished
   * - ``itp_bank``
     - SIGNOFF PASS, 29 checks (``record`` 19 of 19), setup +7.5 ps, hold +10.0 ps, 26.189 mW
     - 01:58, and again 03:27
   * - ``itp_bank_b``
     - SIGNOFF PASS, 30 checks (``record`` 20 of 20), setup +7.7 ps, hold +5.1 ps, 0.47% changed
     - 03:08 (first part, kept)
   * - ``musette_itp``
     - SIGNOFF PASS, 31 checks (``record`` 20 of 20), setup +10.3 ps, hold +3.5 ps, 217.01 mW
     - 05:00
   * - ``musette_itp_b``
     - SIGNOFF PASS, 32 checks (``record`` 21 of 21), setup +11.3 ps, hold +1.4 ps, 217.04 mW, 0.36% changed
     - 06:00

These are R19's figures.

Own checks of revision A
------------------------

The own checks of A passed (``build/verdicts/own-checks``, 04:45), the
four-state run among them, which had failed in R21 on the SRAM model's
initializer:

::

    FOUR-STATE PASS 400 cycles after reset, itp_ready at cycle 130
    random: SCAN-SHIFT PASS 6 chains, longest 561, 6754 bits checked in two shifts around 20 capture cycles
    random: SCAN-SHIFT PASS 52 chains, longest 823, 112434 bits checked in two shifts around 20 capture cycles
    PASS flat.setup.func.slow WNS 3.9 ps, TNS 0.0 ps, 0 failing endpoints
    INFO flat.hold_ports.func.slow WNS 4.8 ps, TNS 0.0 ps, 0 failing endpoints (delays from the flat mean arrival, judged by sign-off at the top)
    PASS flat.hold.func.fast WNS 3.5 ps, TNS 0.0 ps, 0 failing endpoints
    INFO flat.hold_ports.func.fast WNS 4.0 ps, TNS 0.0 ps, 0 failing endpoints (delays from the flat mean arrival, judged by sign-off at the top)
    PASS flat.skew.func.slow.clk 79.1 ps (limit 100) over 29356 registers
    PASS flat.skew.func.fast.clk 42.5 ps (limit 100) over 29356 registers
    PASS cell_share.itp_bank.hold_buffers 1.85% (limit 8%), 796 buffers, 58.0 of 3138.1 um2
    check_floorplan: 42 passed, 0 failed, 0 open

The integration figures of the A top (``make integration-top``) are those
that ``doc/integration.rst`` gives: crossings +34.6 and +291.3 ps of setup
at SS and +50.6 and +57.0 ps of hold at FF, and 268 port registers from
-18.5 to +30.2 ps of their clock's mean at SS.

Own checks of revision B
------------------------

The own checks of B (``build/verdicts/own-checks-b``) failed, as in R16,
R17 and R19, on the frozen clock wiring alone; the settings check, scan
shift, flat timing and skew with the B bank inside the B top, cell shares,
the count against 3%, the floorplan check and the integration figures of
the B top passed or were reported:

::

    PASS flat.setup.func.slow WNS 4.7 ps, TNS 0.0 ps, 0 failing endpoints
    PASS flat.hold.func.fast WNS 1.4 ps, TNS 0.0 ps, 0 failing endpoints
    PASS eco_count.itp_bank.touched 92 instances, 0.42% of A's 21705 (limit 3%, 651)
    PASS eco_count.musette_itp.touched 63 instances, 0.33% of A's 19261 (limit 3%, 578)
    FAIL frozen_wires.itp_bank.clock_nets 440 in A, 440 in B, 0 added, 0 removed, 27 changed; ...
    FAIL frozen_wires.musette_itp.clock_nets 401 in A, 401 in B, 0 added, 0 removed, 7 changed; ...
    check_floorplan: 42 passed, 0 failed, 0 open
    own-checks-b: failed: frozen-wires-b

The integration figures of the B top (``make integration-top-b``), which
``doc/integration.rst`` had from R19's databases run by hand, came out the
same in the make: crossings +38.7 and +291.2 ps of setup at SS and +45.4
and +51.7 ps of hold at FF, and 268 port registers from -18.2 to +30.1 ps
of their clock's mean at SS.

Hand-off
--------

The hand-off target ran after the four verdicts and collected every level
and revision in ``build/handoff/`` (169 MB for each bank, 348 and 349 MB for
the tops, none of it committed). The make ended at 06:14:

::

    handoff: PASS, handoff: itp_bank_a itp_bank_b musette_itp_a musette_itp_b collected in build/handoff
    signoff: failed or not run: own-checks-b

Not run or open
---------------

- ``make signoff`` does not pass as a whole: B's own check of the frozen
  clock wiring fails (``frozen_wires_b`` in ``signoff/pending``), since B
  keeps release 1.0's route here.
- R22 is not one make without a stop: it was killed once, for want of
  memory that the runs of R23 beside it took, and its third start kept the
  B bank's verdict of the first part with ``-o``. Every stage ran once from
  the empty build folder, and no stage was run by hand.
- R22 ran at ``ea9da11``. ``d3955f2`` changes B's flow after it (R23), and
  no make has run that flow.
- Each DRC check covered a sample of its die (36 of the bank's 98 windows,
  240 of the top's 1,200), as ``signoff`` draws them on ASAP7; the tops'
  DRC took 54 minutes (A) and 52 minutes (B) of the ten jobs.
