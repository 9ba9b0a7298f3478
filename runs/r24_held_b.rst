R24: revision B held through its ECO on both levels, with the cleared stage
==========================================================================

R24 built revision B of the bank and of the top with the held flow of
commit ``36243ad``: A's clock tree held as special wiring through the ECO
stages, then the ``cleared`` stage, which routes again the signal nets in
the markers that the router's check finds against clock wires, then the
final stage and the views. It started from R22's A databases, which equal
R19's byte for byte, copied into a build folder of its own, and ran
``make -j2 NUM_THREADS=8 b-top``. Each level was then judged by the
project's own wiring check, by sign-off's ``routing`` and ``drc`` (``--only``,
each with its own ``--out``) and by the whole sign-off with ``--record``.
Beside it ran the memory measurement of A's top route, the flat timing
checks and the bad case of the stage's clock-wire comparison.

The machine that held R24's build folder was replaced while the top's
sign-off runs were still going. Its databases, reports and logs are gone;
the figures below were read off them during the run, and the figures that
``--record`` wrote into ``runs/signoff.csv`` survived in the checkout.

The cleared stage on both levels
--------------------------------

The stage's lines, as it printed them (bank, then top):

::

    itp_bank_b  round 1, 20 of 261 markers against clock nets, 15 signal nets and 15 clock nets
                round 1 routed 15 signal nets again beside 15 clock nets as regular wiring;
                  440 clock wires as at the stage's input
                round 2, 0 of 237 markers against clock nets
                no marker against clock nets after 1 routes
    musette_itp_b  round 1, 13 of 108 markers against clock nets, 13 signal nets and 13 clock nets
                round 1 routed 13 signal nets again beside 13 clock nets as regular wiring;
                  401 clock wires as at the stage's input
                round 2, 0 of 95 markers against clock nets
                no marker against clock nets after 1 routes

The remaining markers (237 on the bank, 95 on the top) are the router's
markers inside the kit's cells and the grid, which sign-off's ``routing``
accepts as stock; none touches a clock net. The first route of each level
was enough, so ``CLEAR_ROUNDS`` (3) was not reached.

The project's own wiring check against A (``make frozen-wires-b``):

::

    PASS frozen_wires.itp_bank.clock_nets 440 in A, 440 in B, 0 added, 0 removed, 0 changed
    PASS frozen_wires.itp_bank.grid ... 0 changed
    PASS frozen_wires.itp_bank.grid_vias ... 0 changed
    PASS frozen_wires.musette_itp.clock_nets 401 in A, 401 in B, 0 added, 0 removed, 0 changed
    PASS frozen_wires.musette_itp.grid ... 0 changed
    PASS frozen_wires.musette_itp.grid_vias ... 0 changed

Sign-off
--------

- ``itp_bank_b``, ``--only routing,drc``: ``routing`` 6 of 6 PASS (243 s),
  ``drc`` 3 of 3 PASS (660 s, 36 of the die's 98 windows).
- ``itp_bank_b``, whole run with ``-j 6 --record``: SIGNOFF PASS, 29 checks
  passed; not applicable there: ``antenna``, ``rebuilt``, ``levels``,
  ``faults`` and ``record`` (which ``--record`` writes rather than reads).
- ``musette_itp_b``, ``--only routing,drc``: ``routing`` 6 of 6 PASS
  (759 s); ``drc`` had not ended when the machine was replaced.
- ``musette_itp_b``, whole run with ``-j 6 --record``: it had passed ``ir``
  (2 of 2) at 1,601 s; its figures stand in ``runs/signoff.csv``, but its
  verdict was not read before the machine was replaced. The top's held B is
  therefore **not signed off** by R24; the release make judges it again.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R19 and R22 (release 1.0, plain ECO route)
     - R24 (held, cleared)
   * - Clock nets changed from A, bank (own check)
     - 27 of 440
     - 0 of 440
   * - Clock nets changed from A, top (own check)
     - 7 of 401
     - 0 of 401
   * - Markers against clock nets, router's check in a new session
     - not run
     - 0 on both levels after one route
   * - Sign-off ``routing`` and ``drc``, bank
     - PASS
     - PASS
   * - Sign-off ``routing`` and ``drc``, top
     - PASS
     - ``routing`` PASS; ``drc`` not read
   * - Whole sign-off, bank / top
     - PASS / PASS (``--release``)
     - PASS (29 checks, ``--record``) / not read
   * - Instances changed, bank / top (sign-off's figure)
     - 0.470% / 0.358%
     - 0.447% / 0.338%
   * - Setup WNS, bank / top (sign-off)
     - +7.7 ps / +11.3 ps
     - +8.3 ps / +10.8 ps
   * - Hold WNS, bank / top (sign-off, 10 ps uncertainty)
     - +5.1 ps / +1.4 ps
     - +4.9 ps / +1.2 ps
   * - ECO stage, bank: nets over a limit, held clock wires, instances added
     - 
     - 2, 21,895 wires held, 4 added; worst setup +8.7 ps, hold +4.9 ps, no slew miss
   * - ECO stage, top
     - 
     - worst setup +11.0 ps, hold +1.2 ps; 7 slew misses after the first repair, none after the second
   * - Final stage, top (flow's own report)
     - 
     - setup +10.83 ps (``clk``), +38.57 ps (``axi_clk``), hold +12.83 ps at SS

Flat timing of the held B
-------------------------

``make flat-timing-b`` ran on R24's held databases of both levels and
ended with ``flat_timing: 0 failed``, so flat setup and hold of the held B
are met in every mode and corner that the check times. The figures of its
summary were not read out before the machine was replaced, so R24 gives
neither the flat setup margin of the held B (+4.7 ps with the plain route
in R22, +0.2 ps in R18's held build) nor the path that R18 lost it on.
That comparison stays open for the release make, whose own checks print the
summary into ``build/verdicts/own-checks-b.log``.

Memory
------

Since ``36243ad`` every OpenROAD session of the make appends its peak
resident memory and wall time (GNU ``time``) to ``build/memory.txt``; a
stage that runs several sessions (the cleared stage, the views) counts its
largest session. A sampler of ``free`` every 15 s gave the machine's total.
All at eight threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Bank B: peak, wall
     - Top B: peak, wall
   * - repaired
     - 1.44 GB, 53 s
     - 2.87 GB, 91 s (29 nets over a limit)
   * - routed (held)
     - 10.11 GB, 1,062 s
     - 8.11 GB, 1,235 s
   * - eco
     - 10.70 GB, 1,034 s
     - 9.06 GB, 1,065 s
   * - cleared
     - 9.99 GB, 1,074 s
     - 8.66 GB, 1,588 s
   * - final
     - 1.23 GB, 65 s
     - 2.76 GB, 95 s
   * - views, each corner
     - about 0.7 GB
     - 1.56, 1.31 and 1.31 GB

A's top route, the largest session of the make, ran again on R22's inputs
in a build folder of its own: 17.19 GB and 2,366 s, and its ``routed.odb``
came out byte for byte as R22's (MD5 ``999ff822a50f...``). The sign-off of a
top held about 11 GB in its Python process; a bank's sign-off with ``-j 6``
and a B top stage beside it held about 17.6 GB together; a flat timing
session held 2.7 to 2.8 GB.

The machine's peak during R24 was 31.4 GB, with A's top route (16.4 GB),
B's bank ECO (10.3 GB) and a flat timing session (2.8 GB) side by side,
which is more than the release make runs at once. From these figures,
``make release`` runs ``make signoff`` with two jobs, eight threads a
session and six sign-off jobs: A's top chain is serial and
holds one slot, and its largest session beside the largest of any other
target (the B bank's ECO, 10.7 GB, or a bank's sign-off) stays near 30 GB
of the machine's 47 GB. A top's sign-off (about 11 GB at six jobs) beside
B's top stages (at most 9.1 GB) stays near 20 GB. Run R25 ran the release
make so and peaked at 25.0 GB.

The stage's clock-wire comparison on a bad input
------------------------------------------------

``make clock-guard-bad`` (outside CI, since it needs a database) writes the
clock wires of R24's cleared bank by name, as the stage's first check does,
makes two copies of that file with one shape moved by one M4 track pitch
(36 nm), a segment of one clock net in the first and a via of another in
the second, and runs the stage's comparison of the database against each of
the three. It printed (each line begins ``clock_guard_bad:``):

::

    440 clock wires written
    wire of clk moved: {wire M4 67008 67248 67560 67272} -> {wire M4 67008 67284 67560 67308}
    via of g_way[0].u_way_sram.clk moved: {via VIA12 66933 34749} -> {via VIA12 66969 34749}
    as written: 440 compared, 0 changed
    segment moved: 1 changed {clk}
    via moved: 1 changed {g_way[0].u_way_sram.clk}
    the comparison found the moved segment and the moved via, and nothing on the file as written

The target fails unless the comparison names exactly the net of the moved
shape in each copy and nothing against the file as written.

The flat timing check in shift mode
-----------------------------------

Since ``d53eb39`` the flat timing check sets every clock gate's ``SE`` pin
to 0 before the SDC is read, so that the register that the SDC takes as
the flat mean's reference is picked among all registers in shift mode too
(before, ``scan_en`` held the bank gates' ``SE`` pins at 1 when the SDC
picked it, and it saw only the top's registers). On R22's revision A:

.. list-table::
   :header-rows: 1

   * - Shift-mode port figure
     - Before (R22's check)
     - After
   * - Input hold WNS, SS / FF
     - +13.8 ps / +6.7 ps (``pv_valid``)
     - +4.8 ps / +4.0 ps, as in ``func``
   * - Input setup WNS, SS / FF
     - 412.7 ps / 753.8 ps
     - 427.6 ps / 755.9 ps
   * - Reference register, SS / FF
     - a top register
     - ``u_bank5/b3_key[14]`` / ``u_bank6/u_shb.g_entry[6].entry[58]``

The functional figures did not change. The check now names the reference
register and gives, for each input that starts a worst hold path, the hold
it needs after its clock's edge at the reference pin (``pv_valid``: 502.4 ps
at SS, 286.4 ps at FF; ``scan_in[49]``: 282.2 ps at FF); ``make
flat-timing-bad`` still fails its bad case. ``doc/integration.rst`` (Hold
at the inputs in shift mode) gives what the inputs need.

Not run or open
---------------

- The held top's whole sign-off and its ``drc`` were not read to their end,
  and the flat timing figures of the held B were not read out (above).
- No make from an empty build folder has run the held flow to its end, so
  ``frozen_wires_b`` stays in ``signoff/pending`` and release 1.1 is not
  made.
- A's byte-for-byte identity was measured for the top's route alone
  (above); R24's A databases were R22's copies.
- Sign-off's ``drc`` covers 36 of the bank's 98 windows, as it draws them on
  ASAP7; the router's check covered both dies whole.
