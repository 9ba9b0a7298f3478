R28: the grade's top with a clock buffer for each bank column
=============================================================

R28 rebuilt the grade's top from its clock tree with the two fixes that R27
called for: each column's pair of bank clock buffers hangs off a buffer of
its own at the column (``BANK_COLUMN_BUFFERS``), and the ECO gives the fetch
ready register's clock pin a ``BUFx2`` of its own. The bank was R27's,
unchanged.

The tree and global route came out as intended. The eight bank feeds now
have one driver per column, and on the routed database, extracted in a
session by hand, no clock-net pin is over 80 ps at SS (worst 66.6 ps, at
``fe_rsp_valid``'s clock pin, against 88.1 ps at the bank feeds in R27). The
fetch ready path was again the only miss at global route:

::

    grt  setup WNS -14.3 ps:  fe_req_ready$_SDFF_PN0_/D  -14.35
                              u_bank7/scan_in[5]         +0.10
                              u_bank1/rp_id[0]           +0.62
    overflow 0, worst slack -15.15 ps (gate -20 ps)

Detailed routing left two spacing markers against ``VSS`` on M3, as in R27,
under the via stacks beside five path-history flops. The ECO stage stopped
in its first detailed route:

::

    eco: 5 cells under supply via stacks moved: ... checkpoint_q\[662\] ...
    [ERROR DRT-1231] Pin u_privilege_hold.checkpoint_q\[246\]$_DFFE_PP_/SE does not have access point

The pin lies 20 um from the moved flops, on the scan-enable net of one of
the markers. Three variants of the stage were tried by hand on the same
routed database, each in a session of its own: with pin access run again
after the move, without moving any cell, and without taking any wire out.
All three stopped with the same line, and pin access itself reported no pin
without an access point (``#stdCellPinNoAp = 0``). The router's incremental
run therefore cannot route this database at all, although the routing
stage routed it. The same error is known in the router's own issue tracker
(an access point found by pin access and lost by detailed routing). R27's
database, with release 1.1's tree, went through the same ECO stage without
it.

R28 produced no final database. The grade's top was built again from R27's
tree (R29), and the column buffers wait for a route that the ECO can work
on.

Not run: everything after the ECO stage on R28's database.
