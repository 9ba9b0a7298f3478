R20: revision B with the clock wiring held, fourth attempt
==========================================================

The frozen items of revision B include the clock tree, and the project's own
check (``make frozen-wires-b``) holds its wiring net by net as well as its
cells. In R16, R17 and R19 B's ECO route moved the wires of 27 of the bank's
440 clock nets and 7 of the top's 401. R18 held the clock nets as special
wiring through every ECO stage and kept each clock wire, but the bank then
failed sign-off on 19 markers between held clock wires and new signal wires,
because the router checks plain spacing against special wiring and not
corner spacing or end-of-line keep-out. R20 tried the remedies that the
installed OpenROAD offers, in the build folder of R19 (whose A databases are
the release's), and the result went into the make of run R21
(``runs/r21_clean_make.rst``).

What was tried
--------------

``eco/hold_clock_tree.tcl`` came back from ``e6c537a`` (commit ``e351b48``,
taken out of the flow again in ``b0c2b30``) and gained a check
after each held route: the router's own checker (``drt::check_drc``) runs
over the 20 um columns that the nets routed anew reach, and every signal
net in a marker against a clock net is routed again, up to three times, with
the clock tree still held. The whole-bank check took over 20 GB and was
stopped, so it runs column by column (seven on the bank, about 25 s each).

.. list-table::
   :header-rows: 1

   * - Try
     - Bank routing stage
     - Result
   * - A wider-spacing rule (36 nm on M3, 48 nm on M4, one free track) on
       all 569 nets routed anew
     - first pass at 60% with 4,054 markers after 26 minutes, against 427
       at 90% without the rule
     - stopped
   * - Held route as in R18, then the router's check
     - 1,277, 158, 115, 1, 0 markers over five passes; then 1 marker
       against a clock net
     - the first of R18's 19 sign-off markers
   * - The net in that marker routed again with the wider-spacing rule
     - 0 router markers
     - the same marker, three times
   * - Routed again with the rule and obstructions of two tracks around the
       marker on its layer
     - 0 router markers
     - the same marker, three times

The marker that stays:

::

    violation type: Lef58EolKeepOut
        srcs: net:_07245_ net:clknet_5_17__leaf_g_way\[0\].u_way_sram.clk
        bbox = (104.8140, 23.9460) - (104.8320, 23.9460) on Layer M3

The third remedy considered, ECO placement that keeps the pins of new and
resized cells away from leaf clock wires, does not apply to it: neither cell
of ``_07245_`` (``_22868_``, ``_22861_``) was added, resized or moved. The
router took the net up as a neighbour of a net that it routed anew.

Cause
-----

The held route gives ``_07245_`` exactly A's segments and vias, plus one
patch that A's route does not have:

::

    A:  NEW M2 ( 104805 23913 ) VIA23 ;
    B:  NEW M2 TAPERRULE held_clock_clearance ( 104805 23913 ) VIA23
        NEW M3 ( 104805 23913 ) RECT ( -9 14 9 34 ) ;

The patch lengthens the via's M3 landing up to y = 23.947 um, 18 nm west of
the lower end of the clock net's M3 (23.946 um, under its via to M4 at
104.841, 23.964 um). So the router most likely adds the patch for a rule
that it evaluates against the special wiring, and the patch breaks the
end-of-line keep-out that it does not evaluate against special wiring. Neither the spacing rule
nor an obstruction changes the patch, since the route itself stays A's.

A fifth try came too late for the make of R21 and is not in the flow. On
R21's routed B bank, the net in the marker was routed again with every
clock net held but the one in the marker, which went back to regular wiring
for that route. The router then routed ``_07245_`` as in A, without the
patch, and left the clock net's wire as it was:

::

    hold_clock_tree: 439 clock nets released
    clock wire changed: 0
    hold_clock_tree: 0 markers against clock nets in 1 columns, 0 signal nets in them

The same step was then written into the wrapper, with a comparison of each
such clock net's wire before and after, and run as the bank's routing stage
from R21's repaired database. After the first held route it found the same
marker, and the route of the net in it stopped at once on the router's
check of the clock net's guides, which were those kept aside at the hold
and created again on release:

::

    [ERROR DRT-0218] Guide is not connected to design for net clknet_5_17__leaf_g_way\[0\].u_way_sram.clk

The single try had started from a database written after the stage, and
the failing one within the stage's session after a first route, so the
guides that the router reads differ between the two in a way not yet found.
The change is not in the flow. It is one net on one level, and it needs the
guides of such clock nets sorted out, a check that each keeps its wire, and
a full build of both levels with their sign-off.

Results
-------

The make of R21 ran the obstructions and the rule from an empty build
folder. Its bank, against R19's plain route (release 1.0) and R18's held
one:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank, R19
     - Bank, R18
     - Bank, R21
   * - Clock nets changed from A (own check)
     - 27 of 440
     - 0 of 440
     - 0 of 440
   * - Repair: added, resized, moved
     - 57, 27, 9
     - 72, 15, 6
     - 72, 15, 6
   * - Router markers, first pass to last
     - 1,378 to 0
     - 1,277 to 0
     - 1,277 to 0
   * - Markers against clock wires, router's own check
     - not run
     - not run (19 at sign-off)
     - 1 after each of the three routes again, in the routing stage and
       in the ECO stage's timing round
   * - ECO round: nets over a limit, instances added
     - 4, 5
     - 2, 4
     - 2, 4
   * - Setup (slow), hold (fast, 10 ps uncertainty), flow
     - +7.7 ps, +5.1 ps
     - +8.7 ps, +4.9 ps
     - +8.7 ps, +4.9 ps
   * - Instances added, resized or moved (own count)
     - 92 (0.42%)
     - 91 (0.42%)
     - 91 (0.42%)
   * - Sign-off (``--release``)
     - SIGNOFF PASS
     - FAIL: routing, drc, record
     - FAIL: ``routing`` (19 markers), ``drc`` (6 of M3.S.6), ``record``

The held bank repeats R18's figures, and the router's check after each
route finds one of R18's 19 sign-off markers. Sign-off's ``routing``
check, which runs the router's checker afresh, found the same 19 as in R18,
and ``drc`` the same six corner-to-corner spacings on M3:

::

    FAIL  routing      5 of 9 items passed, 617 s
            fail rules/Corner_Spacing/M3: 14 in .../routing/violations.txt: _07245_ and clknet_5_17__leaf_g_way[0].u_way_sram.clk at 104.823 23.947 um, _07271_ and clknet_leaf_305_g_way[0].u_way_sram.clk at 119.259 22.079 um, ...
            fail rules/Lef58EolKeepOut/M4: 3 in .../routing/violations.txt: clknet_5_5__leaf_g_way[0].u_way_sram.clk and net3032 at 60.847 14.832 um, ...
    FAIL  drc          3 of 4 items passed, 966 s
            fail rule/M3.S.6: 6 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (104.82, 23.95) in itp_bank, ...

The same column check, run in a new session on R21's final B bank, finds 20
markers against clock nets (15 signal nets) where it found one in the
sessions of the routes. So the check after each route missed all but one
of the markers, most likely because it ran in the session that had just
routed with the clock nets as special wiring. Running it in a session of
its own, on the database that the route wrote, is the next step, ahead of
any remedy for the markers themselves.

Not run or open
---------------

- The held top was not finished: R21 was stopped in its ECO stage. After
  its routing stage the router's check in a new session finds 13 markers
  against clock nets, so the held top would most likely fail sign-off as
  the bank did, but its sign-off (which R18 did not run either) and the
  flat timing of the held B did not run.
- R18's held B brought flat setup to +0.2 ps against +4.7 ps with R19's B.
  The path that lost it is not named, since it needs the held top. The
  project's flat timing check, run on R21's held bank inside R19's B top,
  gives +4.4 ps on the same worst path as R19's B
  (``u_bank1/b4_repair_keeps_next``, +4.7 ps), so the held bank costs
  0.3 ps of it and the rest of R18's loss lies in the held top, whether in
  its registers barred from resizing or in its route.
- The router's check runs column by column and reports false markers at its
  tiles' edges. Only markers between a clock net and a signal net count, so
  a false one costs a needless route, but a marker on a column's edge may
  be missed.
- The wider-spacing rule stays in the database's rule list, unused, wherever
  a marker was found (OpenDB's Tcl commands cannot delete one), and the
  wires routed under it carry its name in the DEF.
