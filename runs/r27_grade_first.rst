R27: first implementation of the 900 MHz grade
==============================================

R27 built both levels of the grade from synthesis with ``make grade``
(``flow/grade.mk``) at eight threads, beside R26: release 1.1's flow in
``build/itp_bank_900`` and ``build/musette_itp_900``, at 1,111 ps with B's
rules, the bank's core fixed to release 1.1's (134.028 x 67.230 um), and
SLVT added to the libraries that repair may use. Synthesis took the new
period and gave release 1.1's netlist (19,195 cells, 2,838.3 um2), since
its mapping does not reach the period at either figure.

Bank
----

Repair picked SLVT sparingly: the placed bank held 11 SLVT and 3,837 LVT
cells of 20,507 (release 1.1: none and 1,527). At placement the worst
paths were the spine outputs, +49.2 ps at ``rs_bypass`` against the grade's
416 ps (release 1.1 +37.7 ps against 441 ps). After the tree one input path
missed, ``rp_id[2]`` to ``b4_repair_keeps_next`` at -4.9 ps, through two
hold buffers at the pin (63 ps) that the 0 ps minimum input delay asks for;
global route left -0.3 ps and the extracted ECO check met it.

::

    corner slow  clk  3.11  (setup)   10.33 ps hold at fast
    hold buffers 1127, 82.2 um2, 2.59% of 3169.6 um2 of cells
    SIGNOFF PASS itp_bank_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off passed on the first routed bank, and its ``--record`` run wrote the
grade's figures to ``runs/signoff.csv``: setup +3.1 ps, hold +10.3 ps,
27.34 mW on the workload at SS (leakage 0.74 mW), static drop 0.354%. A
second build of the bank, after the grade's top scripts changed, gave the
same ``final.odb`` byte for byte (``e1db2007...``).

Top
---

The top met timing at placement with ideal clocks, then missed by one path
after the tree and at global route:

::

    grt  setup WNS -19.1 ps:  fe_req_ready$_SDFF_PN0_/D  -19.10
                              u_bank7/scan_in[5]         -7.30
    cts  electrical: clk_bank_u_bank221048/A  136.61 ps (limit 120)

The fetch ready register sits at x = 297 um, in the middle of the spine,
where the fetch inputs from the west edge meet the training and repair IDs
from the middle of the south edge (review case a). Every cell of the path
was SLVT already, and 213 ps of it are repeaters along the spine. Two
changes followed. The grade's top now reads its SDC again once each stage's
parasitics are in, so that the port delays count from the register nearest
the mean on those wires (-13.1 ps on the same database), and it starts
detailed routing from -20 ps, since its estimate reads about 20 ps slow.
The routed and extracted top then missed only that register:

::

    final, slow  setup WNS -3.4 ps: fe_req_ready$_SDFF_PN0_/D (next: train_valid +1.96)
    final, fast  hold WNS 1.8 ps
    s_axi_rdata[9] crossing +34.6 ps; port registers 0 over 50 ps

The ECO's repair took the path from -4.7 ps to -3.0 ps and stopped. The
register's own paths had +158.4 ps (its output port), so R28 gives its
clock pin a buffer of its own in the ECO.

Clock transition
----------------

The design review then found that no check held the clock tree to 80 ps.
Measured on R27's final top, the bank clock feeds of the east columns read
88.1 ps at SS, four pins over 80 ps: one ``BUFx12f`` branch buffer drives
the four ``BUFx24`` bank buffers of two columns over about 200 um of wire
(27 fF). Release 1.1's top has the same structure and reads 93.7 ps (R26).
R28 gives each column a buffer of its own.

Memory: the grade's top route peaked at 12.0 GB (999 s), its bank route at
9.9 GB.

Not run: the top's sign-off, the grade's own checks and the flat check on
R27's top, which R28 replaced.
