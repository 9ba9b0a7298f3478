R29: the grade's top closed with a late clock on the fetch ready register
=========================================================================

R29 built the grade's top again from its clock tree with release 1.1's bank
trunk (as R27), the SDC read again on each stage's parasitics, and the ECO's
late clock on ``fe_req_ready``. Its tree, global route and detailed route
came out as R27's (gate ``overflow 0, worst slack -17.08 ps``), and its ECO
moved the same five flops out from under the via stacks and routed their
nets again without the router's error of R28. The timing round then gave the
register a ``BUFx2`` of its own:

::

    eco: worst setup -4.7 ps, worst hold 1.3 ps, 1 slew misses
    eco: fe_req_ready$_SDFF_PN0_ clocked through late_clock_buffer_0
    eco: 1 nets over a limit, 20741 held
    eco: worst setup 2.3 ps, worst hold 1.3 ps, 0 slew misses

The first final database passed every timing item of sign-off, but its
``parasitics`` check failed on the new net:

::

    fail SS: 1 of 20883 loaded nets have no or partial parasitics (unrouted or open?): late_clock_0

The ECO had made the buffer and its net before it opened the incremental
global route, so the router never saw the net and left it without a wire,
and the ECO's own extracted check timed it as an ideal wire. The buffer is
now made after the incremental route is open, and the stage stops if a late
clock net has no wire after routing. The top was built again from its ECO
stage.

On the final database the flow's report and the project's checks read:

::

    final, slow  setup WNS 3.8 ps (tr_valid to train_valid); final, fast  hold WNS 1.1 ps
    port registers: 268, from -9.4 to +34.7 ps of their clock's mean (SS), -7.9 to +20.5 ps (FF)
    PASS flat.setup.func.slow WNS 5.7 ps        PASS flat.hold.func.fast WNS 7.2 ps
    PASS flat.skew.func.slow.clk 78.3 ps        PASS flat.skew.func.fast.clk 39.4 ps
    PASS cell_share.musette_itp.slvt 1.34% (limit 32%), 274 of 20500 cells
    PASS cell_share.design.slvt 0.25% (limit 32%), 498 of 197572 cells
    PASS cell_share.design.hold_buffers 2.60% (limit 8%)
    FAIL clock_slew.musette_itp_900.slow 88.1 ps (limit 80) at clk_bank_u_bank421050/A, 4 of 3549 pins over on 1 net

Scan shift passed through all 6 bank and 52 top chains, and the floorplan
check found the grade's outlines, pins, macros, blockages, rows and grid
equal to release 1.1's on both levels (R26's final databases as reference).
The flat worst setup path ends inside the banks (``u_bank4/b5_record[29]``),
so the spine's paths into the banks close with room. Repair used little
SLVT: 28 cells in the bank and 274 at the top, since the LVT it already
chose, sized up, closed most cones.

Paths
-----

Worst setup paths of the review's cases on the final database at SS,
extracted, in a session of two threads (the first final database gave the
same figures within 0.1 ps):

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.1 (R26, 1,176 ps)
     - At 1,111 ps before the grade
     - R29
   * - ``fe_req_valid`` to ``fe_req_ready``
     - +34.0
     - -31.0
     - +16.8 (late clock)
   * - ``rp_id[2]`` to ``repair_at_retired``
     - +11.6
     - -53.4
     - +46.8
   * - ``tr_valid`` to ``train_valid``
     - +22.1
     - -42.9
     - +3.8 (the top's worst)
   * - ``clk`` to ``axi_clk`` read data
     - +34.6
     - -30.4
     - +34.6 (``repair_id[1]`` to ``s_axi_rdata[9]``)
   * - Into the bank pins, ``scan_in``
     - +42.1
     - -22.9
     - +25.4
   * - ``fe_req_ready`` to its port
     - +150.4
     - +85.4
     - +132.0

Sign-off
--------

::

    PASS  drc          3 of 3 items passed, 2676 s
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS musette_itp_900: 30 passed; not applicable: frozen, ...; record written

The ``--record`` run wrote the top's figures to ``runs/signoff.csv``: setup
+3.8 ps, hold +1.1 ps, 227.0 mW on the workload at SS with eight banks.

``make handoff-itp_bank_900`` and ``make handoff-musette_itp_900``, run by
hand after sign-off, gave ``HANDOFF PASS`` for both grade levels.

Not run or open
---------------

- No make of all six configurations from an empty build folder has run, so
  release 1.2 is not made.

- The bank clock feeds stay as release 1.1's: 88.1 ps at SS on the east branch's four bank buffers (R29), open in ``signoff/pending``.
