R33: far clock sinks, the ECO route's markers and revision B's cleared stage
============================================================================

R33 built again what R32 left open, in R32's build folder, so that only the
stages whose inputs changed ran again: every top from its clock tree stage,
the ECO stage of every level (its script changed), and revision B's bank from
its ``cleared`` stage and B's top from its first stage. The banks of A and of
the grade kept R32's databases (A's ECO copies its input when nothing misses;
the grade's ECO routed no net and wrote the same database, byte for byte). The run was
``make -j3 NUM_THREADS=8 SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record signoff``,
three jobs of eight threads, started at 22:43 at ``20f3f53``, again at
23:52 at ``1c0d08e`` after the B bank's ``cleared`` stage was stopped by
hand, and for the B verdicts alone (two jobs, six sign-off jobs) at 01:23 at
``e2e4b73`` after the B top's was (below).

The three faults
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault (R32)
     - Cause
     - Fix
   * - Register clock pins over sign-off's 60 ps at TT: ``lookup_id[0]``
       71.3 ps on A's top, ``fe_rsp_target[13]`` 95.0 ps on the grade's
     - The tree builder grows each register tap's leaf tree by the shape of
       the tap's register area. At the spine's ends and in the channels to
       the port edges one buffer drove sinks 70 to 100 um away: on A,
       ``clkbuf_2_2__f_clk_tap_2`` at x 403 um drove eight leaf buffers at
       x 426 to 431 and ``lookup_id[0]`` and ``clkbuf_leaf_26`` at x 330
       and 324 um; on the grade, ``clkbuf_4_10__f_clk_tap_1`` at
       (274.6, 74.2) um drove twelve ``train_target`` registers in the
       channel 50 to 70 um south. Smaller clustering diameters and sizes,
       and the builder's buffer distance, each tried on R32's placed tops,
       left the worst pin at 74 to 105 ps on the placement estimate.
     - ``86c81fa``: sinks more than 50 um from their tree buffer get a
       buffer of their own for each group within 25 um, halfway between the
       driver and the group, before the leaf and tap balances. On R32's
       placed tops the worst clock pin read 60.0 ps (A) and 62.9 ps (grade)
       at SS on the estimate, against 74.8 and 104.4 ps; 10 and 6 groups.
   * - A's top: an M6 short of ``net10007`` to ``u_bank2``'s VDD pin
     - The ECO wrote its database with the 2 markers that its route left.
       The net's guides ran on M3 in a column of global cells that lies
       mostly over the bank's edge. In a scratch route of R32's ECO
       database, the net routed again in the same guides came back with the
       same 2 markers.
     - ``86c81fa``: each ECO route reads its markers and routes the signal
       nets in them again inside guides over their pins, up to three times;
       markers left stop the stage. The same scratch route then ended with 0
       violations. Given a marker report with a supply net alone, the stage
       stops: ``eco: router markers left in .../eco_drc.rpt: 0 signal nets
       in them, 1 with none``.
   * - B's bank: the ``cleared`` stage stopped, its route having moved
       ``clknet_0_g_way[0].u_way_sram.clk``
     - The stage routed the markers' signal nets with the markers' clock
       nets as plain regular wiring, which the router may move.
     - ``86c81fa``: those clock nets as FIXED wiring (a one-point FIXED path
       ahead of the held wire's own paths), which the router checks every
       rule against and never moves.

The ``cleared`` stage then needed two more changes. With only the markers'
clock nets fixed and the others special, its checks read 16, 2, 5, 2 and 2
markers against clock nets, the rounds after the first alternating between
the same two sets: the router also moves wires beside the nets that it
routes, and the moved wires met special clock wires, which it does not check
against. ``09d867f`` routes beside every clock net as FIXED wiring. Its next
try read 16, 1 and 1: the same end-of-line marker between ``net2985`` and
``clknet_leaf_56`` on M3 came back from each route in the net's old guides.
``1c0d08e`` routes the markers' signal nets inside guides over their pins.
The stage was stopped by hand at each point, and R33's make was started
again at ``1c0d08e``:

::

    clear_clock_markers: round 1, 16 of 239 markers against clock nets, 10 signal nets and 9 clock nets in them
    clear_clock_markers: round 1 routed 10 signal nets again beside 432 clock nets as fixed regular wiring, 9 of them in markers; 432 clock wires as at the stage's input
    clear_clock_markers: round 2, 0 of 222 markers against clock nets, 0 signal nets and 0 clock nets in them
    clear_clock_markers: no marker against clock nets after 1 routes

The other 222 markers of the router's own check in a new session have no
clock net; sign-off's ``drc`` and ``routing`` judge the database.

The tops' stages
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Stage
     - A
     - Grade
   * - Clock tree
     - 25 sinks beyond 50 um in 10 groups; 9 port registers later than
       35 ps from the mean (+48.8 ps at most, +61.3 ps in R32)
     - 22 sinks in 6 groups; 41 port registers delayed, none late
   * - Global route gate
     - overflow 0, worst slack -18.94 ps (gate -20 ps)
     - overflow 0, -11.40 ps
   * - Detailed route
     - 3 markers (two shorts and a spacing marker against VSS on M3)
     - 1 marker
   * - ECO
     - 6 cells moved clear of supply via stacks, 23 marker nets routed
       again (106, 14, 13, 1, 0 violations); setup +8.9 ps, hold +2.1 ps
       extracted; the timing round's route 28 then 0; setup +21.3 ps,
       hold +5.4 ps
     - 6 cells moved, 16 nets routed again (18, 5, 6, 0); setup +3.2 ps,
       hold +2.3 ps, one slew miss; after the timing round +13.3 ps and
       +4.4 ps

Clock pins of the final tops, in OpenSTA on the final database and its
extracted parasitics, one corner a session:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Worst
     - A
     - Grade
   * - Register clock pin, SS
     - 46.3 ps (``u_registers.bypassed[17]``)
     - 58.5 ps (``fe_rsp_id[2]``)
   * - Register clock pin, TT
     - 34.1 ps
     - 49.4 ps
   * - Any clock-net pin, SS
     - 69.6 ps, the bank clock feeds
     - 65.0 ps, the bank clock feeds

The B top's ``cleared`` stage at ``1c0d08e``: its first check found 16
markers against clock nets, and after the first route one corner-spacing
marker between ``_10456_`` and ``clknet_leaf_139`` on M3, beside the pin of
``_21009_``, came back from three more routes in guides over the net's
pins; the stage was stopped by hand. ``8b10311`` put a routing blockage at
each marker between a clock and a signal net for the route, and
``e2e4b73`` does so from the stage's second route on only, at the markers
that its own last route left, so that the B bank, clear after one route,
routed as before: its ``cleared`` database came out byte for byte the same
and its later stages did not run again.

::

    clear_clock_markers: round 2, 1 of 136 markers against clock nets, 1 signal nets and 1 clock nets in them
    clear_clock_markers: round 2 routed 1 signal nets again beside 371 clock nets as fixed regular wiring, 1 of them in markers, 1 blockages at markers; 371 clock wires as at the stage's input
    clear_clock_markers: round 3, 0 of 135 markers against clock nets, 0 signal nets and 0 clock nets in them

Sign-off results
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Configuration
     - Result (``--record``)
   * - ``itp_bank``
     - SIGNOFF PASS, 28 passed: R32's database, setup +13.3 ps, hold
       +11.6 ps at FF, 26.13 mW, drop 0.433%.
   * - ``musette_itp``
     - SIGNOFF PASS, 30 passed: setup +21.3 ps, hold +5.4 ps at FF,
       216.5 mW, drop 0.83%; ``drc`` 2,448 s; register clock pins at most
       34.1 ps at TT (``u_registers.bypassed[17]``); port skew 53.1 ps at SS
       (``lookup_id[3]``, bar 58.8 ps); ``gatesim`` from three random starts
       and all ones.
   * - ``itp_bank_b``
     - SIGNOFF PASS, 29 passed, ``frozen`` among them: setup +16.3 ps, hold
       +6.9 ps at FF with 10 ps of hold uncertainty, 26.13 mW.
   * - ``musette_itp_b``
     - SIGNOFF PASS, 31 passed, ``frozen`` among them: setup +13.5 ps,
       hold +1.3 ps at FF with 10 ps of hold uncertainty, 216.5 mW, drop
       0.83%; ``drc`` 1,911 s; register clock pins at most 34.1 ps at TT;
       port skew 51.7 ps at SS.
   * - ``itp_bank_900``
     - SIGNOFF PASS, 28 passed: R32's database, setup +9.5 ps, hold
       +9.7 ps at FF, 27.35 mW, drop 0.462%.
   * - ``musette_itp_900``
     - SIGNOFF PASS, 30 passed: setup +10.5 ps, hold +4.4 ps at FF,
       227.2 mW, drop 0.87%; ``drc`` 2,534 s; register clock pins at most
       49.4 ps at TT (``fe_rsp_id[2]``); port skew 47.3 ps at SS.

Own checks: A's pass (flat setup +14.2 ps, hold +5.5 ps at FF, skew
83.2 ps at SS; clock-net pins within 69.6 ps at SS on the top, 61.0 ps in
the bank; SLVT 0%, hold buffers 2.03% of the cell area); B's pass (flat
setup +6.8 ps, hold +1.3 ps at FF; 432 bank and 371 top clock nets and the
grids as A's; ECO count 0.24% and 0.29%; clock-net pins within 69.6 ps);
the grade's fail on one item, ``bank.utilization`` of the floorplan
comparison: 56.1% of the bank's core against the check's 48 to 56%, where
R31's grade bank, before the SRAM's hold checks were derated, passed.
Every other own check of the grade passed (flat setup +15.9 ps, hold
+4.4 ps at FF; clock-net pins within 65.0 ps). The integration report puts
A's port registers from -15.4 to +53.1 ps of their mean at SS, against the
plan's 50 ps.

How the run went
----------------

Three jobs of ``make signoff`` do not order the chain that decides the
finish: the grade's top is one job (its own make) for its whole chain, and
twice the A and B chains waited for a free slot behind sign-off runs. The
first make stopped when the B bank's ``cleared`` stage was stopped by hand;
the A top's stages and the B bank were then finished by makes of their own
targets, the second make (at ``1c0d08e``) ran every verdict, and a third
(at ``e2e4b73``) the B verdicts, after the B top's ``cleared`` stage was
stopped by hand. The hand-off ran as ``make handoff-LEVEL_REV`` for each
level after its sign-off, not as the ``handoff`` verdict, whose make reruns
every sign-off first.

What was not run
----------------

No make of this commit ran from an empty folder: the A and grade banks are
R32's databases, and a clean build at the same thread count should give
them again, which was not checked. ``make release`` (``--release``) was not
run. ``signoff run --release`` compares with ``runs/signoff.csv``, which
this run's ``--record`` wrote.

.. image:: img/routed_top_r33.png

The routed A top of R33 (signal wires by layer; supplies and fill hidden),
drawn by ``flow/routed_image.tcl`` from its final database.
