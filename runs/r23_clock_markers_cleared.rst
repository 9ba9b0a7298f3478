R23: revision B's held clock wiring with its markers cleared, fifth attempt
=========================================================================

R18 and R21 held A's clock tree through revision B's ECO stages and kept
every clock wire of the bank, but the bank then failed sign-off on the
markers between held clock wires and new signal wires (``routing``: 14 M3
corner spacings and 5 end-of-line and spacing markers on M4; ``drc``: 6 of
M3.S.6). R21 found that the router's own check (``drt::check_drc``) sees
them only when it reads the routed database in a session of its own: 20 on
R21's final B bank, where the check in the session of each route had found
one. R23 clears them on R21's B bank, run by hand, and puts the step into
B's flow as a stage of its own. It ran while the make of R22 used the
machine, at four threads, and outside any make, until their memory with the
make's took the machine over its 47 GB and they were stopped.

What was done
-------------

The signal nets in markers against clock nets lose their wires, and every
clock net is held as special wiring, as in the held routes, except the
clock nets of those markers. These go back to regular wiring for the route,
so that the router checks both sides of each marker with every rule, and
get route guides taken from their own wires: the guides kept from A's route
do not cover the pins of some leaf clock nets, and the router had stopped
on them in R20's fifth try (DRT-0218). After the route each clock wire is
compared, segment by segment and via by via, with its state before it.

On R21's final B bank (run by hand, four threads):

::

    markers against clock nets: 20, signal nets 15, clock nets 15
    hold_clock_tree: 440 clock nets held
    [INFO DRT-0199]   Number of violations = 114.     (first pass)
    [INFO DRT-0199]   Number of violations = 0.       (second pass)
    clock nets changed: 0 of 440

The router's check, in a new session on the database so written, over all
seven 20 um columns of the bank:

::

    hold_clock_tree: 0 markers against clock nets in 7 columns, 0 signal nets in them

Then, on that database with its final stage (DEF, netlist, parasitics) and
GDS written as the flow writes them, sign-off's two checks that R21 failed,
each with its own ``--out``, and the project's own wiring check against A's
bank of run R22 (whose bank equals R19's):

::

    PASS  routing      6 of 6 items passed, 299 s
    PASS  drc          3 of 3 items passed, 1648 s
            note: the deck ran on 36 of the die's 98 windows; --seed draws others
    PASS frozen_wires.itp_bank.clock_nets 440 in A, 440 in B, 0 added, 0 removed, 0 changed
    PASS frozen_wires.itp_bank.grid 2 in A, 2 in B, 0 added, 0 removed, 0 changed
    PASS frozen_wires.itp_bank.grid_vias 9 in A, 9 in B, 0 added, 0 removed, 0 changed

Before and after, on the bank:

.. list-table::
   :header-rows: 1

   * - Figure
     - R19 (release 1.0, plain route)
     - R21 (held)
     - R23 (held, markers cleared)
   * - Clock nets changed from A (own check)
     - 27 of 440
     - 0 of 440
     - 0 of 440
   * - Markers against clock nets, router's check in a new session
     - not run
     - 20
     - 0
   * - Sign-off ``routing``
     - PASS
     - FAIL, 19 markers
     - PASS, 6 of 6
   * - Sign-off ``drc`` (36 of 98 windows)
     - PASS
     - FAIL, 6 of M3.S.6
     - PASS, 3 of 3

The stage
---------

``eco/clear_clock_markers.tcl`` is the step as a stage of B's flow
(``cleared``, between the ECO stage and the final one, in ``eco/b.mk``).
It checks the ECO stage's database over the whole die in a session of its
own; with no marker against a clock net it copies the database, and
otherwise it routes the signal nets in them again in a second session, as
above, stops if any clock wire changed, and checks the result in a third,
up to three routes in all. ``eco/hold_clock_tree.tcl`` lost its check after
each held route, which could not see the markers and made each held stage
about twice as slow as the plain one in R21 (four checks and three routes
again per route).

A first form of the stage checked and routed in one session. On R21's ECO
database of the bank, the same 15 nets then left 167 markers after the
router's first pass and 31 after its fifth, and the run was stopped. Routed
in a session of its own, as above, they left 114 and then none, so the
stage runs the check and the route in separate sessions.

The stage in this form ran once, on R21's ECO database of the bank, at four
threads and outside a make. Its check found the same 20 markers, and its
route session reached 114 markers after the router's first pass, as the run
by hand had. It was then stopped before the second pass: R23's runs and the
make of R22 together had taken more memory than the machine has, and the
kernel had killed R22's top route (``runs/r22_clean_make.rst``), so every
R23 run was stopped. The held top's ECO stage, started on R21's routed top
with the new wrapper, was stopped in the same way. The stage has therefore
not run to its end, and the figures above come from the run by hand.

No layout picture was drawn. The M3 segments in a 1.2 um window around
the first marker (104.82, 23.95 um) are the same 50 before and after, as
OpenDB's walk over each wire lists them; what changed there is the patch on
a via that R20's record describes, 18 nm long, which that walk does not
list and no die picture would show.

Not run or open
---------------

- The stage has run on R21's bank databases only, outside a make. No make
  has run B's flow with it, the held top has not been cleared, and neither
  B level has a whole sign-off with it. The top's held ECO stage was
  started on R21's routed top and paused, to leave the machine to the make
  of R22.
- ``frozen_wires_b`` stays in ``signoff/pending`` until a make from an
  empty build folder passes it on both levels.
- The held flow changes B's figures (R21's bank: 0.447% of instances
  changed, recorded as 0.470%), so ``runs/signoff.csv`` needs B's figures
  written again by ``--record`` before a ``--release`` make can pass
  ``record``.
- Sign-off's ``drc`` covered 36 of the bank's 98 windows, as it draws them
  on ASAP7; the router's check covered the whole bank.
- The stage's own comparison of clock wires, which stops it when a route
  moved one, has not been seen to fail.
- R18's loss of flat setup (+0.2 ps against +4.7 ps) is still not traced to
  a path: it needs the held top.
