R11: both levels on the frozen RTL, the bank signed off
=======================================================

R11 rebuilt both levels on the frozen RTL (``5ee56f8``) with the top's banks
on the M5 track grid (``83bfb55``), eight threads a stage. The bank went to
GDS and its views and passed sign-off. The top reached detailed routing and
stopped there with nine router markers.

Bank
----

The assertion flag changed the synthesized netlist, although it drives no
cell: 19,195 cells against R10's 18,971, and a core of 134.0 x 68.9 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, fast
     - Other
   * - Clock tree, estimated parasitics
     - +1.4 ps
     - +15.0 ps
     - 787 hold buffers
   * - Global route, after repair
     - -0.2 ps
     - +15.0 ps
     - no overflow
   * - Detailed route
     - 
     - 
     - 7,101, 1,070, 753, 10, 1, 1 and 0 markers in its passes
   * - ECO stage, extracted
     - +5.3 ps
     - +12.6 ps
     - nothing to mend, 0 slew misses
   * - Sign-off
     - +5.3 ps
     - +12.6 ps
     - 801 hold buffers, 1.86% of the cell area

The clock report on the final database gives these arrivals. Port registers
stay within 50 ps of the mean at every corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean register arrival
     - Spread
     - Worst port register from the mean
     - SRAM clock pins from the mean
   * - Slow
     - 329.3 ps
     - 35.1 ps
     - -14.5 ps
     - +16.0 to +34.5 ps
   * - Fast
     - 173.5 ps
     - 25.1 ps
     - -8.7 ps
     - +6.5 to +21.9 ps

Sign-off passed every check:

::

    SIGNOFF PASS itp_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, R11)
     - Value
   * - Setup slack, func, slow / shift, slow
     - +5.3 ps / +8,829 ps
   * - Hold slack, fast / slow
     - +12.6 ps / +31.2 ps
   * - Clock skew, port-register skew, clock slew
     - 35.1 ps, 14.5 ps, 22.1 ps
   * - Power on the workload, of it SRAMs
     - 27.93 mW, 19.59 mW
   * - IR drop (limit 0.5%)
     - 0.449%, 3.14 mV
   * - DRC, LVS, router markers
     - 0 (13,056 markers of the kinds that stock blocks show), clean, 0
   * - Utilization, wire length
     - 55.4%, 153,850 um
   * - Coverage, mutants
     - 100% of lines and branches, 26 of 30 and 19 of 20

The project's own checks on the bank's final netlist and database:

::

    zeros: SCAN-SHIFT PASS 6 chains, longest 561, 6754 bits checked in two shifts around 20 capture cycles
    ones: SCAN-SHIFT PASS 6 chains, longest 561, 6754 bits checked in two shifts around 20 capture cycles
    random: SCAN-SHIFT PASS 6 chains, longest 561, 6754 bits checked in two shifts around 20 capture cycles

    hold endpoints within 5 ps at fast  0
    nets over 120 ps at slow            48
    instances touched                   48
    instances in the level              21717
    share                               0.22% (limit 2.0%)

.. image:: img/final_bank.png
   :alt: The routed bank, cells and the five SRAMs, with the gap between the tagged SRAM rows

Top
---

The top's tree closed at +4.8 ps setup and +9.2 ps hold, and global routing
had no overflow and -6.9 ps of setup, inside the gate of -25 ps. Pin access
found every bank pin on the grid this time. Detailed routing went from 5,590
markers to 9 and held them through its last four passes:

::

    [INFO DRT-0199]   Number of violations = 5590.
    [INFO DRT-0199]   Number of violations = 940.
    [INFO DRT-0199]   Number of violations = 741.
    [INFO DRT-0199]   Number of violations = 79.
    [INFO DRT-0199]   Number of violations = 58.
    [INFO DRT-0199]   Number of violations = 58.
    [INFO DRT-0199]   Number of violations = 9.
    ...
    violation type: Short
        srcs: net:scan_in[22] net:VSS
        bbox = (143.3940, 0.5130) - (143.4000, 0.5670) on Layer M5

Eight of the nine lay on the south edge, where a signal pin on M5 stood under
an M7 strap. Every rail has a via stack up to each strap, and the lowest rail
ran 0.54 um from the die edge, so the pin's wire met the stack's M5 pad right
at the end of the pin. The ninth is an M3 spacing marker between a spine net
and VSS. The core now starts six rows above the south edge, which leaves
those pins room to turn, and the ECO stage routes the nets of any marker that
the routing stage leaves once more. The run was stopped there, before its
ECO stage, and R12 builds the top again.
