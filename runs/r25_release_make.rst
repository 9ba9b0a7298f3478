R25: release 1.1, the held revision B through one make
======================================================

R25 ran ``make release`` (``make signoff`` with ``-j2 NUM_THREADS=8
SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release``) at commit ``21bdaf4`` in a fresh
clone, with ``build/`` linked to an empty cache folder, from 14:11 to 16:25
(2 h 14 min), without a stop, a restart or a target run by hand. Nothing
else ran on the machine beside it but a sampler of ``free`` every 15 s. It
ended:

::

    own-checks-b: PASS, own-checks-b: all passed
    musette_itp_b: PASS, SIGNOFF PASS musette_itp_b: 32 passed; not applicable: antenna, faults
    handoff: PASS, handoff: itp_bank_a itp_bank_b musette_itp_a musette_itp_b collected in build/handoff
    signoff: every run and check passed

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Verdict
     - Result (``build/verdicts/``)
   * - ``itp_bank``
     - SIGNOFF PASS, 29 passed (``record`` 19 of 19, ``drc`` 420 s)
   * - ``musette_itp``
     - SIGNOFF PASS, 31 passed (``record`` 20 of 20)
   * - ``itp_bank_b``
     - SIGNOFF PASS, 30 passed (``record`` 20 of 20, ``drc`` 409 s)
   * - ``musette_itp_b``
     - SIGNOFF PASS, 32 passed (``record`` 21 of 21; ``routing`` done at
       956 s, ``drc`` at 2,258 s)
   * - ``own-checks``, ``own-checks-b``
     - PASS, every own check of both revisions, ``frozen_wires`` included
   * - ``handoff``
     - PASS

The ``record`` checks compared B's figures with those that R24's
``--record`` runs wrote, so the held flow gave the same figures again.

Revision A as R19
-----------------

Every A database compared came out byte for byte as R19's (MD5):

::

    d907d22e51d68e3a1ecb02ebbd51a348  build/itp_bank/final.odb
    6b8d59bd3ef428a3b27eae025a594880  build/itp_bank/final.def
    143cba919f0ee6a16b16c99ca91b484c  build/itp_bank/views/itp_bank_fast.lib
    708eddfeb4f4b9d60cd178fef47500ae  build/musette_itp/final.odb
    f6016ea525bef409bc44c78ff74d08f6  build/musette_itp/final.def

The held B
----------

The ``cleared`` stage printed on each level what it printed in R24:

::

    itp_bank_b   440 clock wires of the input written
                 round 1, 20 of 261 markers against clock nets, 15 signal nets and 15 clock nets in them
                 round 1 routed 15 signal nets again beside 15 clock nets as regular wiring; 440 clock wires as at the stage's input
                 round 2, 0 of 237 markers against clock nets, 0 signal nets and 0 clock nets in them
                 no marker against clock nets after 1 routes
    musette_itp_b  round 1, 13 of 108 markers against clock nets, 13 signal nets and 13 clock nets in them
                 round 1 routed 13 signal nets again beside 13 clock nets as regular wiring; 401 clock wires as at the stage's input
                 round 2, 0 of 95 markers against clock nets, 0 signal nets and 0 clock nets in them

The own wiring check (``own-checks-b``):

::

    PASS frozen_wires.itp_bank.grid 2 in A, 2 in B, 0 added, 0 removed, 0 changed
    PASS frozen_wires.itp_bank.grid_vias 9 in A, 9 in B, 0 added, 0 removed, 0 changed
    PASS frozen_wires.itp_bank.clock_nets 440 in A, 440 in B, 0 added, 0 removed, 0 changed
    PASS frozen_wires.musette_itp.grid 2 in A, 2 in B, 0 added, 0 removed, 0 changed
    PASS frozen_wires.musette_itp.grid_vias 22 in A, 22 in B, 0 added, 0 removed, 0 changed
    PASS frozen_wires.musette_itp.clock_nets 401 in A, 401 in B, 0 added, 0 removed, 0 changed

Flat timing of the held B (own check, both B levels flattened, extracted):

::

    PASS flat.setup.func.slow WNS 0.9 ps, TNS 0.0 ps, 0 failing endpoints
    PASS flat.hold.func.slow WNS 27.5 ps
    PASS flat.setup.func.fast WNS 449.8 ps
    PASS flat.hold.func.fast WNS 1.2 ps
    PASS flat.hold.shift.slow WNS 27.5 ps
    PASS flat.hold.shift.fast WNS 1.2 ps
    INFO flat.hold_ports.func.slow WNS 2.1 ps (pv_valid, needs 507.2 ps after the clk edge at its pin)
    INFO flat.port_hold.func.fast.pv_valid -0.1 ps from the flat mean, needs 291.2 ps after the clk edge at its pin

Flat setup is met, at +0.9 ps against +4.7 ps with release 1.0's plain
route (R19, R22), close to R18's held +0.2 ps. The worst path ends at
``u_bank1/b4_repair_keeps_next`` (D) in the ``clk`` group. Which change of
the held flow costs the 3.8 ps there (the registers barred from resizing
while the tree is held, or a signal wire bent around a held clock wire) was
not traced. ``pv_valid``'s input hold reads -0.1 ps from the flat mean at FF,
a figure that the check reports and does not judge; sign-off judges the
port at the top.

Memory
------

``build/memory.txt`` gives each OpenROAD session's peak. The largest:

.. list-table::
   :header-rows: 1

   * - Session
     - Peak
     - Wall
   * - A top route (``musette_itp/routed.odb``)
     - 17.26 GB
     - 814 s
   * - B bank ECO (``itp_bank_b/eco.odb``)
     - 10.49 GB
     - 382 s
   * - B bank held route
     - 10.07 GB
     - 391 s
   * - B bank cleared
     - 9.93 GB
     - 475 s
   * - A bank route
     - 9.81 GB
     - 717 s
   * - B top ECO
     - 8.87 GB
     - 423 s
   * - B top held route
     - 8.08 GB
     - 409 s

The machine's total, sampled every 15 s, peaked at 25.0 GB (15:04), 22 GB
under the machine's 47 GB. This machine ran the stages about three times
as fast as R24's (A top route 814 s against 2,366 s).

Not run or open
---------------

- The cause of the flat setup margin's fall from +4.7 ps to +0.9 ps in the
  held B is not traced; the margin stays met.
- Sign-off's ``drc`` covers a sample of windows on each die, as it draws
  them on ASAP7.
- ``grt_estimate_top`` stays in ``signoff/pending``.
- No layout picture was drawn for R25; the held B's floorplan and cells are
  A's, and the README's picture is R16's top.
