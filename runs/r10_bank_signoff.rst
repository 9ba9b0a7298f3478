R10: the bank routed clean and its first whole sign-off run
===========================================================

R10 took ``itp_bank`` from RTL to GDS and its views with two changes that R7
called for, then ran ``signoff`` on it in full, and started the top's clock
tree and routing on the routed bank's views. It ran at commit ``673fee8``
with eight threads.

Changes from R7
---------------

- The clock gate's enable keeps ``rst_n`` in its last gate. The RTL holds the
  other terms on a net of their own, so synthesis put ``rst_n`` into a NAND2
  after two buffers, and the clock stage no longer rewrites the netlist. It
  stops instead if ``rst_n`` is more than two gates from ``ENA``:

  ::

      cts: rst_n reaches the clock gate's enable through 1 gate(s)

- The two rows of tagged SRAMs stand 1.08 um apart under a placement blockage.

Bank
----

Synthesis gave 18,971 cells and the core came to 133.6 x 68.85 um. The tree
closed at +18.6 ps setup (slow) and +15.0 ps hold (fast) with 792 hold
buffers. Global routing read -73.4 ps before repair and +1.4 ps after it, with
no overflow. Detailed routing converged in its ten passes, and the two M4
markers of R7 are gone:

::

    [INFO DRT-0199]   Number of violations = 7375.
    [INFO DRT-0199]   Number of violations = 1271.
    [INFO DRT-0199]   Number of violations = 982.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The ECO stage found nothing to mend on the extracted database:

::

    eco: worst setup 9.3 ps, worst hold 13.4 ps, 0 slew misses

First whole sign-off run
------------------------

Every layout and timing check passed on the first run: equivalence, the RTL
match, crossings, placement, macros, grid, routing, antennas, power, IR drop,
DRC, LVS, corners, parasitics, slack, clocks and electrical. The run failed
on three things.

- ``gatesim``: every run from the all-ones start and from the second random
  start stopped at the first edge on an assertion of the top's RTL:

  ::

      [1000] %Error: itp_privilege_hold.sv:162: Assertion failed in musette_itp_tb.dut.u_privilege_hold

  The top's reset synchronizer started out of reset, with the privilege
  hold's count at 15. The assertions of every module now wait for the
  domain's first reset, from a flag that simulation starts at 0. A re-run of
  design, bench and gatesim then passed all 24 gate-level runs.
- ``structure``: ``lk_pc[3:0]`` and ``tr_pc[3:0]`` are unread. The bank's
  hashes use bits 46 to 4, and bits 3 to 1 only choose the bank at the top, so
  the configuration lists them with that reason.
- ``record``: there was no row for the bank in ``runs/signoff.csv`` yet.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, R10)
     - Value
   * - Setup slack, func, slow
     - +9.3 ps
   * - Hold slack, fast
     - +13.3 ps
   * - Clock skew, port registers from the mean
     - 25.4 ps, 8.6 ps
   * - Power on the workload
     - 27.86 mW (SRAMs 19.59 mW)
   * - IR drop (limit 0.5%)
     - 0.449%, 3.14 mV
   * - DRC, LVS, router markers
     - 0 (13,062 markers of the kinds that stock blocks show), clean, 0
   * - Utilization
     - 55.2%

The new flag changed the RTL text, and with it the synthesized netlists of
both levels, so these figures belong to the layout of ``673fee8``. Run R11
rebuilds both levels on the changed RTL.

Top
---

The top's first detailed route, on the routed bank's views, stopped in pin
access:

::

    [ERROR DRT-0073] No access point for u_bank0/clk (itp_bank).
    [ERROR DRT-0073] No access point for u_bank1/clk (itp_bank).

Each bank stood 0.018 um off the top's M5 tracks (its origin 4.05 um from the
die edge, the tracks on a 0.048 um pitch), and 1,001 bank pins had no
point on the grid. With the banks moved onto a 0.432 um grid in a trial
session, pin access found no off-grid pin and no error. The floorplan now
puts them there, which widens the channels to 10.26 um.

Global routing before that had no overflow and left -2.33 ps of setup. The
scan ports had 470 ps there, the budget of every port that the specification
gives none. A trial on R7's bank views with their earlier 600 ps had shown the
scan inputs into bank 6 missing by 33.5 ps in the functional mode, where the
scan flops' ``SI`` arcs are timed too.
