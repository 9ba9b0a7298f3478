R31: release 1.2's make, six configurations from an empty folder
================================================================

R31 ran ``make release`` (``make signoff`` with ``-j2 NUM_THREADS=8
SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release``) at commit ``27de4c3`` in a fresh
clone, with ``build/`` linked to an empty cache folder and the locked files
copied in, from 04:31 to 08:29 (3 h 58 min), without a stop, a restart or a
target run by hand. Nothing else ran on the machine beside it but a sampler of ``free``
every 30 s, the writing of records, and for 2 minutes a gate-level
diagnostic on 3 cores (below). Its peak of used memory was 29.2 GB of 47.

A first start at ``dcaf2ce`` stopped at once:

::

    make[1]: *** No rule to make target 'build/itp_bank/final_slow.spef', needed by 'build/itp_bank_b/repaired.inputs'.  Stop.

Since ``7f00632`` the sources of a stage that lie in ``build/`` are
order-only prerequisites of its hash (so that the grade's generated SDCs
exist before they are hashed), and revision B's repair lists A's parasitics
among its sources, which had no rule. The make had only ever run with them
present. ``27de4c3`` gives the final stage's parasitics rules of their own,
and a dry run of ``make release`` and of both grade builds from an empty
folder then listed every stage.

It ended:

::

    musette_itp_b: PASS, SIGNOFF PASS musette_itp_b: 32 passed; not applicable: antenna, faults
    handoff: PASS, handoff: itp_bank_a itp_bank_b musette_itp_a musette_itp_b itp_bank_900 musette_itp_900 collected in build/handoff
    signoff: failed or not run: musette_itp_900

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Verdict
     - Result (``build/verdicts/``)
   * - ``itp_bank``
     - SIGNOFF PASS, 29 passed
   * - ``musette_itp``
     - SIGNOFF PASS, 31 passed
   * - ``itp_bank_b``
     - SIGNOFF PASS, 30 passed
   * - ``musette_itp_b``
     - SIGNOFF PASS, 32 passed (``record`` 21 of 21)
   * - ``itp_bank_900``
     - SIGNOFF PASS, 29 passed (``record`` 19 of 19, ``drc`` 558 s): setup
       +3.1 ps, hold +10.3 ps, 27.3 mW, as R27
   * - ``musette_itp_900``
     - SIGNOFF FAIL: 30 passed, ``gatesim`` failed (12 of 24 items); ``slack``
       30 of 30, ``drc``, ``lvs``, ``routing``, ``ir`` and ``record`` 20 of 20
       passed
   * - ``own-checks``, ``own-checks-b``
     - PASS, every own check of both revisions
   * - ``own-checks-900``
     - PASS, every own check of the grade
   * - ``handoff``
     - PASS, all six levels and revisions collected in ``build/handoff``
   * - ``release-1.1``
     - PASS, all seven digests

Release 1.1 byte for byte
-------------------------

The verdict ``release-1.1`` (``md5sum -c runs/release_1.1.md5``) passed:
every one of release 1.1's seven digests, A's five and B's two, came out
of this make unchanged, so the grade's changes to shared scripts left
release 1.1's databases byte for byte as released:

::

    build/itp_bank/final.odb: OK
    build/itp_bank/final.def: OK
    build/itp_bank/views/itp_bank_fast.lib: OK
    build/musette_itp/final.odb: OK
    build/musette_itp/final.def: OK
    build/itp_bank_b/final.odb: OK
    build/musette_itp_b/final.odb: OK

The grade
---------

The grade's databases came out as this session's tries: the top's routed
database equals R29's (MD5 ``3e0a8019...``) and its ECO database R30's third
try (``66a44e5d...``); the bank's final database equals R27's
(``e1db2007...``). The grade's top at sign-off:

::

    figures: ... cell_area_um2=2626 wire_length_um=3.2979e+05 power_mw=226.98 period_ns=1.111
             setup_slack_ns=0.002104 hold_slack_ns=0.003078 timed_endpoints=14214

The grade's own checks (``build/checks_900``):

::

    PASS clock_slew.itp_bank_900.slow 60.2 ps (limit 80), 0 of 4246 pins over
    PASS clock_slew.musette_itp_900.slow 67.8 ps (limit 80) at clk_bank_u_bank721051/A, 0 of 3549 pins over
    PASS flat.setup.func.slow WNS 5.7 ps        PASS flat.hold.func.fast WNS 6.0 ps
    PASS flat.skew.func.slow.clk 76.2 ps        PASS flat.skew.func.fast.clk 35.2 ps
    PASS cell_share.design.slvt 0.25% (limit 32%), 498 of 197575 cells
    PASS cell_share.design.hold_buffers 2.60% (limit 8%)

and scan shift, four-state, integration figures and the floorplan
comparison with release 1.1 passed.

The gate-level miss
-------------------

Sign-off's gate-level runs of the grade's final top stopped in every test
with seeds 1 and 3, and passed with seed 2 and with all ones:

::

    fail final/test=workload: fails from seed1, seed3: [3000] %Error: itp_bank.sv:491: Assertion failed in musette_itp_tb.dut.u_u_bank4
    (seed 3: itp_bank_arbiter.sv:95 in musette_itp_tb.dut.u_u_bank6.u_arbiter)

All 24 failing runs stop at the same time, 3 ns into the run, within the
first three rising edges of ``clk``. Both assertions sit behind the bank's ``reset_seen``, which is set
by the first low of the bank's ``rst_n`` at a clock edge. That ``rst_n`` is
the top's ``bank_rst_n``, a register without reset behind the two-flop
reset synchronizer, also without reset, so under random initial state a
bank samples three arbitrary values of it at the first three edges before
the bench's reset reaches it. A low then a high arms the guard while the
top's registers, not yet reset, drive an arbitrary beat. The real reset
arrives one edge later and the walk then writes every SRAM row, so the
function is not harmed; the assertion is too strict for power-up.

The same seeds passed on R29's top and on R30's second try, whose netlists
differ from this one by the three hold buffers on ``tr_target[6]``,
``[7]`` and ``[10]``. That fits initial values drawn from the seed over
the netlist's variables in turn, so that another netlist draws other values;
it was inferred from the passes and fails, not traced in the simulator. Release 1.1's
tops pass these seeds for the same reason, and carry the same weakness.
The row ``musette_itp_900:gatesim`` in ``signoff/pending`` and review row
44 hold it open. The fix is an assertion that arms only once ``rst_n`` has
been low for longer than that window, which changes frozen RTL and needs a
patch that the grade's make applies to a copy, with the locked bench and
the mutants run on it; it was not made in this run.

As a diagnostic by hand, not a sign-off, the gate-level bench was built
again with Verilator from sign-off's own files of this run (``flat.sv``,
``models.sv`` and its command line), with copies of ``itp_bank``,
``itp_bank_arbiter``, ``itp_shb`` and ``itp_update_queue`` whose guards
arm only after four edges with ``rst_n`` low in a row. It passed seeds 1 to
3 of ``workload``, ``random``, ``axi`` and ``reset``, and seeds 1, 3, 5 and
7 of the eight other tests, which supports the cause above. The other two
modules with the same guard (``itp_privilege_hold``, ``itp_result_merge``)
sit at the top, which the final netlist replaces, so they were not part of
this run.

Not run or open
---------------

- Release 1.2 is not signed off: ``musette_itp_900`` failed ``gatesim``.
- The make took 3 h 58 min, against about 3 to 3.5 hours expected;
  the grade's top sign-off gave its drc verdict 2,821 s after it started.
