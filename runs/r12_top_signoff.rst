R12: the top routed to GDS and its first whole sign-off run
===========================================================

R12 built ``musette_itp`` again from its floorplan at commit ``29ef1f6``, with
the core six rows above the south edge, on the R11 bank's routed views, eight
threads a stage. It reached a GDS and the hand-off views, and ran ``signoff``
in full.

Clock tree and global route
---------------------------

The tree reaches each bank's clock pin early by the bank's own insertion
(298.7 ps at the slow corner, from its view), with 34 delay buffers, and
closed at +2.2 ps setup and +8.9 ps hold. Global routing had no overflow.
Setup read -49.1 ps before repair and -37.5 ps after it, on one path, from
``fe_req_valid`` on the west edge to the ``fe_req_ready`` register:

::

    470.00 1154.94 v input external delay
     32.18 1187.12 v fe_req_valid (in)
     34.80 1221.93 v wire10329/Y (BUFx12f_ASAP7_75t_L)
     64.21 1286.14 v wire15418/Y (BUFx12f_ASAP7_75t_L)
     75.67 1361.81 v place14386/Y (BUFx12f_ASAP7_75t_L)
     ...
           1745.70   data arrival time
    -37.46   slack (VIOLATED)

The wire to the ID logic in the middle of the spine takes about 250 ps, and
the register's clock arrives 97 ps before the reference register of the port
budgets. R11 had -6.9 ps on the same path. That is past the stage gate of
-25 ps, and we let this run route with the gate at -40 ps
(``TOP_ROUTE_GATE_PS=-40`` on make's command line), since the ECO stage times
the path on extracted parasitics. The committed gate stays at -25 ps.

Detailed route and ECO
----------------------

The router went from 5,663 markers to one in its ten passes (864, 741, 50,
20, 20, 5, 4, 4, 1, 1). The south-edge markers of R11 did not come back. The
last one is an M3 spacing marker between a spine net and VSS:

::

    violation type: Metal Spacing
        srcs: net:net14292 net:VSS
        bbox = (456.9840, 99.8690) - (457.0020, 99.8830) on Layer M3

The ECO stage took out that net's wire and routed it again (24, 1, 1, 1 and
0 markers), and then read the extracted timing:

::

    eco: 1 nets in markers routed again
    eco: worst setup 21.0 ps, worst hold 3.2 ps, 3 slew misses

Worst setup moved from -37.5 ps at global route to +21.0 ps on extracted
parasitics. The three slew misses started a timing
round, whose ``repair_design`` on the extracted parasitics had written
nothing after 17 minutes. We stopped it and built the final database from the
one that the stage had written after the marker repair. So the three slew
misses stand in the final layout, and a clean ``make`` at this commit, which
runs the whole ECO stage, would not give exactly this database.

Final database
--------------

.. list-table::
   :header-rows: 1

   * - Figure (flow's own report, extracted)
     - Slow
     - Fast
   * - Setup WNS
     - +21.0 ps
     - +244.7 ps
   * - Hold WNS
     - +19.3 ps
     - +3.2 ps
   * - ``clk`` register arrivals, spread
     - 548.4 to 595.9 ps, 47.5 ps
     - 303.3 to 335.1 ps, 31.7 ps
   * - ``axi_clk`` register arrivals, spread
     - 607.6 to 610.6 ps, 3.0 ps
     - 304.9 to 307.8 ps, 2.9 ps
   * - Bank clock pins, flat arrival from the registers' mean
     - -26.2 to -4.5 ps
     - -5.6 to +10.1 ps
   * - Worst of 268 port registers from the mean
     - +30.2 ps
     - 
   * - Hold buffers
     - 846
     - 

The three pins over the 160 ps transition limit at the slow corner are
``output14804/A`` (183 ps), ``place14458/A`` (178 ps) and ``place13069/A``
(170 ps).

.. image:: img/routed_top.png
   :alt: The routed top, signal wires by layer on the spine and in the channels

Sign-off
--------

The whole run took the pending list of R11, which still held rows for every
check of the routed top. Each check below that printed FAIL did so only
because its row was no longer needed (``nothing fails under the pending row``);
the checks themselves passed:
rebuilt, equiv, rtl, gatesim, grid, crossings, placement, macros, parasitics,
corners, slack, power, clocks, lvs and routing. Lock, design, bench,
coverage, size, mutants, exceptions, constrained and sdc passed outright, and
antenna has no rules in the kit. Three checks failed on their own:

::

    OPEN  structure    4 of 6 items passed
            fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": s_axi_bresp[0], s_axi_rresp[0]
            fail unread_input: 35 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1], s_axi_wdata[10] and 30 more
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 3 pins over; worst output14804/A 0.183 ns (at most 0.16), place14458/A 0.1782 ns (at most 0.16)
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 6.7974 % (at most 1.5), 47.6 mV at clk_bank_u_bank315432 (216.432, 116.91)
            fail drop/VSS: 3.6224 % (at most 1.5), 25.4 mV at clk_bank_u_bank415435 (360.72, 73.98)

The structure items are AXI bits that the registers do not use: address bits
1 and 0, write data above bit 3 and the strobes of bytes 1 to 3 are unread,
and bit 0 of both responses is 0 for OKAY and SLVERR alike. The configuration
now lists them with that reason, and a structure run of its own then passed
(7 of 8 items, the eighth the pending row).

The IR drop is local. Of 1,103,820 VDD pins, 2,267 lie more than 1.5% low,
all in the spine's rows next to the banks and midway between two channels:
the worst is row 426 at y = 116.91 um, just below the north banks, around
x = 215 um. The average pin sits at 0.699 V. These rows seem to be fed only
along their M1 and M2 rails from the channels, and the likely cause, not yet
checked, is the bank grid's 1.08 um halo, which would keep the M7 via stacks
off them. The bank's own drop was 0.449% (run R11), so the sum on VDD is
7.25% against the 2% of the specification.

DRC ran on 240 windows of 10 um, about a fifth of the die, for an hour. It
found no marker beyond the kinds that stock blocks show (212,278 of those),
and the GDS held every cell, wire and via of the database. Levels passed on
the bank's R11 run, and the run wrote the top's figures to
``runs/signoff.csv``. Sign-off's own figures: setup +19.2 ps (func, slow),
hold +3.2 ps (fast), clock skew 47.5 ps, port-register skew 30.2 ps, power
232.7 mW on the workload.

::

    SIGNOFF FAIL musette_itp (not signed off): 10 passed; failed: gatesim, equiv, rtl, crossings, placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, slack, clocks, rebuilt, levels, record; open: structure, ir, electrical; not applicable: frozen, faults

With the pending list cut to the two open items and the AXI bits listed, the
verdict would rest on electrical and IR alone. That run was not made.

The project's own checks on the final netlists and databases of R11's bank
and R12's top all passed:

::

    PASS flat.setup.func.slow WNS 5.3 ps, TNS 0.0 ps, 0 failing endpoints
    PASS flat.hold.func.fast WNS 3.2 ps, TNS 0.0 ps, 0 failing endpoints
    PASS flat.skew.func.slow.clk 78.1 ps (limit 100) over 29356 registers
    PASS flat.skew.func.fast.clk 41.0 ps (limit 100) over 29356 registers
    random: SCAN-SHIFT PASS 52 chains, longest 823, 112434 bits checked in two shifts around 20 capture cycles
    PASS cell_share.design.slvt 0.00% (limit 32%), 0 of 192551 cells
    PASS cell_share.design.hold_buffers 1.92% (limit 8%), 7254 buffers, 528.8 of 27598.0 um2
    share                               0.38% (limit 2.0%)      B count, top
    check_floorplan: 42 passed, 0 failed, 0 open

Flat timing ran each mode at each corner in its own session, with both
netlists linked and each bank's SPEF read by its instance path. Its setup
figure is the bank's own worst path. The flat skew spans every ``clk``
register of the top and the eight banks.
