R18: revision B with the clock tree held
========================================

The frozen items of revision B include the clock tree. Sign-off's ``frozen``
check holds its cells, places and sinks, and the project's own check
(``frozen-wires-b``) holds its wiring too, net by net in the DEF. In R16 B's
ECO moved the wires of 27 of the bank's 440 clock nets and 7 of the top's 401.
R18 traced where, held the tree with ``eco/hold_clock_tree.tcl`` (commits
``9e1e8fd`` to ``e6c537a``) and rebuilt B from revision A's final databases
of R16, which are byte for byte those of R17 (see ``runs/r17_clean_run.rst``).
The tree then stayed A's wire for wire, but the bank failed sign-off on the
spacing between held clock wires and new signal wires, so the hold was taken
out again (``269e1d0``) and the miss stays open.

Where the clock wires moved
---------------------------

We wrote the DEF after each B stage of R16 and compared the clock nets with
A's final DEF:

.. list-table::
   :header-rows: 1

   * - R16, clock nets changed from A
     - Bank (440)
     - Top (401)
   * - after the route of the touched nets
     - 25
     - 7
   * - after the ECO stage's timing round
     - 27
     - 7

The router takes out and routes again the wires beside the nets that it
routes, clock wires among them. ``set_dont_touch`` and wire type ``FIXED``
do not keep it from that, but it routes no special net and keeps special
wiring as it stands.

Three attempts
--------------

The first held each clock net for the route: the net becomes special, its
shapes are copied into special wiring, and its own wire is set aside and
attached again after the route. A hold and release on the bank's repaired
database gave a byte-identical DEF. The router then stopped at once on the
held nets' route guides:

::

    [ERROR DRT-0218] Guide is not connected to design for net clknet_0_clk

The guides are now kept aside with the wire and created again on release
(225,501 guides before and after on the bank). The second try routed the
bank to 0 markers and then crashed while writing the access points back:

::

    Signal 11 received
     2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
     3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

The database holds the pin access of A's route for the cells that the ECO
left alone, and none for the new and resized ones. Before each held route,
every cell's pin access is now cleared (four patterns on 121 masters in the
bank), and the router computes it anew. That route ended with no marker, but
10 of the bank's leaf clock nets still differed from A. Their connections
were A's. Each had lost its wires in the repair stage, which takes out every
net of a resized cell, and in each a register had been resized. The
registers themselves cannot be held: with ``set_dont_touch`` on every
instance of a clock net, ``repair_design`` stopped on the first net that had
one as a load:

::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'b5_record\[46\]$_DFF_P_/D' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_tagged_lookup.conf\[0\]

So every master with a clock pin is now barred as a resize target during
repair (``set_dont_use``), and repair buffers those nets instead. The file
wraps ``repair_design``, ``repair_timing`` and ``detailed_route`` for every
B stage. It evaluates the stage script rather than sourcing it, so that the
ECO stage's timing round, which starts its own script in a new session,
starts this file again and holds the tree there too.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank, R16
     - Bank, R18
     - Top, R16
     - Top, R18
   * - Clock nets changed from A
     - 27 of 440
     - 0 of 440
     - 7 of 401
     - 0 of 401
   * - Repair: added, resized, moved
     - 57, 27, 9
     - 72, 15, 6
     - 47, 12, 5
     - 52, 7, 3
   * - Router markers, first pass to last
     - 1,378 to 0
     - 1,277 to 0
     - 1,021 to 0
     - 1,240 to 0
   * - ECO round: nets, buffers
     - 4, 5
     - 2, 4
     - 3, 2
     - 2, 2
   * - Setup (slow), hold (fast, 10 ps uncertainty), flow
     - +7.7 ps, +5.1 ps
     - +8.7 ps, +4.9 ps
     - +11.3 ps, +1.4 ps
     - +11.0 ps, +1.2 ps
   * - Instances added, resized or moved by repair
     - 84 (0.39%)
     - 87 (0.40%)
     - 59 (0.31%)
     - 59 (0.31%)

The project's own checks of revision B (``make own-checks-b``) all passed
on the held databases, the wiring among them:

::

    PASS frozen_wires.itp_bank.clock_nets 440 in A, 440 in B, 0 added, 0 removed, 0 changed
    PASS frozen_wires.musette_itp.clock_nets 401 in A, 401 in B, 0 added, 0 removed, 0 changed
    PASS eco_count.itp_bank.touched 91 instances, 0.42% of A's 21705 (limit 3%, 651)
    PASS eco_count.musette_itp.touched 62 instances, 0.32% of A's 19261 (limit 3%, 578)
    PASS flat.setup.func.slow WNS 0.2 ps, TNS 0.0 ps, 0 failing endpoints
    PASS flat.hold.func.fast WNS 1.2 ps, TNS 0.0 ps, 0 failing endpoints

Flat setup came within 0.2 ps of failing, against +4.7 ps with R16's B. The bank's sign-off run
(``signoff run signoff/itp_bank_b.toml --release``) passed ``frozen`` (6 of
6), timing, power and IR, and failed three checks:

::

    FAIL  routing      5 of 9 items passed, 1929 s
            fail rules/Corner_Spacing/M3: 14 in .../routing/violations.txt: _07245_ and clknet_5_17__leaf_g_way[0].u_way_sram.clk at 104.823 23.947 um, ...
            fail rules/Lef58EolKeepOut/M4: 3 in .../routing/violations.txt: clknet_5_5__leaf_g_way[0].u_way_sram.clk and net3032 at 60.847 14.832 um, ...
    FAIL  drc          3 of 4 items passed, 2838 s
            fail rule/M3.S.6: 6 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (104.82, 23.95) in itp_bank, ...
    FAIL  record       19 of 20 items passed, 0 s
            fail eco_changed_pct: 0.447, recorded as 0.47005 (within 0.0094)

All 19 routing markers lie between a held clock net and a signal net that
the ECO routed beside it: 14 M3 corner spacings and five end-of-line and
spacing markers on M4 at one place. The router checks its new wires against
special wiring for plain spacing but not for these rules, so it ended with
no marker of its own. The ``record`` miss only says that the figure moved
and would be written by ``--record``. The top's sign-off was not run.

Conclusion
----------

Three attempts (R16's plain route, the held wires, and the held wires with
the registers barred from resizing) did not give a B whose clock wiring is
A's and whose routing is clean. The best is R18's: no clock net changed on
either level, with 19 spacing markers on the bank. A fourth attempt would
have to route the touched nets with the clock wires as regular wires that
the router may not move, or mend the markers afterwards by moving the signal
wire alone, neither of which OpenROAD offers. Revision B therefore stays as
R17 built it, which passes sign-off, and the own wiring check stays open in
``signoff/pending`` with R16's and R17's figure (27 and 7 clock nets).

Not run or open
---------------

- R18 rebuilt only revision B, in R16's build folder, so it is no run from an
  empty build folder. Its A databases are R17's byte for byte.
- The held B top was built but not signed off, so whether it shows the same
  markers is not known.
- ``eco/hold_clock_tree.tcl`` is no longer in the tree. It stands at
  ``e6c537a``.
