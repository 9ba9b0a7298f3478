R21: the make of release 1.1, stopped before revision B's top
=============================================================

R21 started ``make -k -j2 NUM_THREADS=8 SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--release signoff`` at 20:27 from a fresh clone of ``e351b48``
with an empty build folder, as R19 did at ``4d28cb0``. The commits between
them change the testbench's bank clock check, add the integration figures
to the own checks, make the flat timing check read the parasitics before the
SDC, and hold A's clock tree through revision B's ECO stages with the
router's check after each route (``runs/r20_clock_wiring_held.rst``). No
stage of revision A changed.

The make did not finish. The held ECO routes of revision B take far longer
than R19's plain ones, since each route computes the pin access of every
cell again and each check after it reads the design again. The bank's
routing stage took 50 minutes and its ECO stage 49, against 45 minutes for
all of the bank's B stages in R19, and with two jobs the top's B stages
then waited for the two running verdicts. The make was stopped at the end
of the session, at about 00:20, with revision B's top in its ECO stage.

Revision A equals R19
---------------------

Every A database that R19's record compares came out byte for byte again
(MD5, first 12 digits):

.. list-table::
   :header-rows: 1

   * - File
     - R16, R17, R19 and R21
   * - ``itp_bank/final.odb``
     - ``d907d22e51d6``
   * - ``itp_bank/final.def``
     - ``6b8d59bd3ef4``
   * - ``itp_bank/views/itp_bank_fast.lib``
     - ``143cba919f0e``
   * - ``musette_itp/final.def``
     - ``f6016ea525be``

The A databases equal R16's, so the layout picture of R16
(``runs/img/routed_top_r16.png``) shows this run's top, and no new picture
was drawn.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Finished
   * - ``itp_bank``
     - SIGNOFF PASS, 29 checks (``record`` 19 of 19), setup +7.5 ps, hold +10.0 ps
     - 21:22
   * - ``musette_itp``
     - SIGNOFF PASS, 31 checks (``record`` 20 of 20), setup +10.3 ps, hold +3.5 ps, 217.01 mW
     - 23:43
   * - ``itp_bank_b``
     - SIGNOFF FAIL: ``routing``, ``drc``, ``record``; 27 checks passed, ``frozen`` 6 of 6
     - 23:36
   * - ``musette_itp_b``
     - not run
     -

Both A verdicts print R19's figures.

Revision B's bank
-----------------

The bank's B stages held A's clock tree with the router's check after each
route (``runs/r20_clock_wiring_held.rst``):

::

    eco A database: slow setup 7.5 ps, hold 35.4 ps; fast setup 221.5 ps, hold 5.0 ps; 276 slew misses
    eco: 49 nets over a limit
    hold_clock_tree: 1 markers against clock nets in 7 columns, 1 signal nets in them   (four times, routing stage)
    eco: worst setup 8.6 ps, worst hold 4.9 ps, 10 slew misses
    eco: 2 nets over a limit, 21895 held
    hold_clock_tree: 1 markers against clock nets in 6 columns, 1 signal nets in them   (four times, timing round)
    eco: worst setup 8.7 ps, worst hold 4.9 ps, 0 slew misses

Run by hand on the bank's final databases after the make had written them,
the project's own wiring check and count pass:

::

    PASS frozen_wires.itp_bank.clock_nets 440 in A, 440 in B, 0 added, 0 removed, 0 changed
    PASS frozen_wires.itp_bank.grid 2 in A, 2 in B, 0 added, 0 removed, 0 changed
    PASS eco_count.itp_bank.touched 91 instances, 0.42% of A's 21705 (limit 3%, 651)

Sign-off of the B bank under ``--release`` failed on the markers between
held clock wires and signal wires, the same 19 as in R18 and six M3
corner-to-corner spacings in the DRC windows, and on the recorded figure of
changed instances, which the held route moves from 0.470% to 0.447%.
Timing (+8.7 ps setup, +4.9 ps hold at 10 ps uncertainty), power
(26.192 mW), IR, ``frozen`` (6 of 6) and the rest passed:

::

    FAIL  routing      5 of 9 items passed, 617 s
    FAIL  drc          3 of 4 items passed, 966 s
            fail rule/M3.S.6: 6 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (104.82, 23.95) in itp_bank, ...
    FAIL  record       19 of 20 items passed, 0 s
            fail eco_changed_pct: 0.447, recorded as 0.47005 (within 0.0094)
    SIGNOFF FAIL itp_bank_b (not signed off): 27 passed; failed: routing, drc, record

The router's check after each held route had found one marker against a
clock net in the sessions of the routes. The same check, run by hand in a
new session on the final B bank, finds 20 (sign-off counts the one at
104.823, 23.947 um under corner spacing rather than end-of-line keep-out).

Revision B's top
----------------

The top's B stages started at 23:36. Repair added 52 instances, resized 7
and moved 3, and the held route went from 1,240 markers to none. The
router's check in the route's session then found no marker against a clock
net in the 19 columns of the nets routed anew. Run by hand in a new session
on the routed database over all 30 columns, it finds 13 (12 corner
spacings on M3 and one on M4), so the held top would most likely fail
sign-off as the bank did:

::

    hold_clock_tree: 0 markers against clock nets in 19 columns, 0 signal nets in them   (route's session)
    hold_clock_tree: 13 markers against clock nets in 30 columns, 13 signal nets in them (new session)

Own checks
----------

The own checks of revision A failed, on the four-state run alone: the SRAM
model's per-bank edge counters had an array initializer that Icarus does
not take.

::

    tb/fakeram7_128x64.sv:5: syntax error
    I give up.

Commit ``fd3d016`` removes it. The counters are two-state and start at 0,
and on that commit ``make four-state`` passes ("FOUR-STATE PASS 400 cycles
after reset, itp_ready at cycle 130") and ``make four-state-bad`` finds the
lost reset, outside the make. Every other own check of A passed: scan shift
through the 6 and 52 chains, cell shares, the B-rule count, the floorplan
check's 42 items, and flat timing, now with the parasitics read before the
SDC:

::

    PASS flat.setup.func.slow WNS 3.9 ps, TNS 0.0 ps, 0 failing endpoints
    INFO flat.hold_ports.func.slow WNS 4.8 ps, TNS 0.0 ps, 0 failing endpoints (delays from the flat mean arrival, judged by sign-off at the top)
    PASS flat.hold.func.fast WNS 3.5 ps, TNS 0.0 ps, 0 failing endpoints
    INFO flat.hold_ports.func.fast WNS 4.0 ps, TNS 0.0 ps, 0 failing endpoints (delays from the flat mean arrival, judged by sign-off at the top)
    PASS flat.skew.func.slow.clk 79.1 ps (limit 100) over 29356 registers
    PASS flat.skew.func.fast.clk 42.5 ps (limit 100) over 29356 registers

The integration figures of the A top (``make integration-top``) are those
that ``doc/integration.rst`` gives:

::

    crossing setup clk to axi_clk: +34.6 ps, repair_id[3]$_DFF_P_/QN to s_axi_rdata[5]$_SDFFE_PN0P_/D
    crossing setup axi_clk to clk: +291.3 ps, u_axi_slave.write_word[5]$_DFFE_PP_/QN to u_registers.hits[3]$_SDFFE_PP0P_/D
      +11.6 ps, rp_id[2] to repair_at_retired$_DFF_P_/D
    port registers: 268, from -18.5 to +30.2 ps of their clock's mean, worst +30.2 ps at repair_target[44]$_DFF_P_ (clk)

Not run or open
---------------

- The make was stopped. Revision B's top was not built, so its verdict, the
  own checks of B and the hand-off did not run, and ``make signoff`` did not
  pass as a whole.
- The own checks of revision A failed on the four-state run in the make.
  The fix (``fd3d016``) was checked outside the make, with ``make
  four-state`` and ``make four-state-bad``, and no make has run it.
- B's flow is back at release 1.0's route (``b0c2b30``), which R21 did not
  run. Release 1.0 (``4d28cb0``, run R19) stays the current release.
