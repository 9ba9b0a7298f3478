Musette-ITP integration notes
=============================

``musette_itp`` is delivered as one hard block of 593.244 x 190.890 um. It
contains the eight ``itp_bank`` partitions in two rows of four, the spine
between them with the top logic, and a strip at the east end that holds the
AXI4-Lite slave and the privilege logic. Signals are routed up to M7, and M8
and M9 carry a power mesh whose M9 straps are the block's supply pins, fed
from flip-chip bumps. Revisions A and B share the outline, pins, power grid
and clock tree, so one chip floorplan serves both. The ports and their
behaviour are specified in the interface specification, and the floorplan and
clocking are derived in the implementation plan.

Each figure names its run. R11 built the bank and R13 the top; R16 built
both again with the power grids of R15, and R17, R19, R21 and R22 built them once
more, each from an empty build folder, byte for byte as R16. Their routed
databases are revision A, and release 1.0 is the databases of R19. Power
and static IR drop are judged at the slow corner (SS, 0.63 V, 100 C) by
runs R16 (bank) and R16 (top).

Outline and placement
---------------------

All coordinates are in um, in the block's own frame with the origin at the
south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Item
     - Value
     - Run
   * - Die
     - 593.244 x 190.890 (113,244 um2, 3.11:1)
     - R13
   * - Core (standard-cell rows)
     - (0.540, 1.620) to (592.704, 190.350)
     - R13
   * - Bank outline
     - 134.028 x 68.850 (9,228 um2)
     - R11
   * - Banks
     - x = 4.320 + 144.288 *k*, south row at y = 4.050 (even indices, R0),
       north row at y = 117.990 (odd indices, MX)
     - R13
   * - Spine, channels, east strip
     - spine y = 72.900 to 117.990, channels 10.26 wide, strip from
       x = 571.212
     - R13
   * - Keep-out
     - (573.244, 170.890) to (593.244, 190.890)
     - R13

The specification caps the die at 113,250 um2 and the bank at 9,230 um2, the
areas of these outlines, and both stay fixed for revision B. The block is
meant to be placed R0. Its LEF declares symmetry in X and Y because the
bank's abstract needs MX, but a mirrored block would move the keep-out off
the process monitor and swap the fetch and AXI edges.

Pins
^^^^

Every signal pin is a 0.5 um stub on the die edge, 0.024 um wide, on M4 on
the west and east edges (0.288 um pitch) and on M5 on the south edge
(0.144 um pitch). The north edge has no pins. The 488 signal pins are
placed as below in R13.

.. list-table::
   :header-rows: 1
   :widths: 36 10 8 30 16

   * - Ports
     - Edge
     - Layer
     - Position
     - Pins
   * - ``fe_req_*``, then ``fe_rsp_*``
     - west
     - M4
     - y = 79.308 to 111.564
     - 113
   * - ``pv_*``, ``axi_clk``, ``axi_rst_n``, ``s_axi_*``
     - east
     - M4
     - y = 79.596 to 111.276 (``axi_clk`` at 80.460)
     - 111
   * - ``tr_*``, ``clk``, ``rst_n``, ``rp_*``
     - south, middle channel
     - M5
     - x = 276.444 to 299.052 (``clk`` at 287.676, ``rst_n`` at 287.820)
     - 158
   * - ``itp_ready``, ``scan_en``, scan ports 0 to 23
     - south, west outer channel
     - M5
     - x = 139.932 to 146.988
     - 50
   * - scan ports 24 to 51
     - south, east outer channel
     - M5
     - x = 428.076 to 435.996
     - 56

The south pins sit at the mouths of the channels between the south-row
banks, where their wires run up to the spine. The LEF gives the shape of each
pin.

Keep-out and routing layers
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The 20 x 20 um corner at the north-east is kept free for the core's process
monitor. It has no rows, so no rails, taps or cells, and it carries a hard
placement blockage and routing obstructions on M1 to M5. In R13 no signal
wire of the block enters it on any layer. Only the block's M7, M8 and M9
supply straps and their vias cross it. The floorplan check
(``flow/check_floorplan.py``) holds the final database to no rows, cells or
shapes below M6 in the corner.

Inside the block, signals are routed on M2 to M7 and clocks on M4 to M7
(the specification's top layer is M7, and its top supply layer M9). M8 and
M9 carry power only. The banks route on M2 to M6 with their supply pins on
M6. No layer is left free for chip wiring over the block, and its LEF
obstructs M1 to M9 over the whole outline. Note that this
obstruction also covers the keep-out, so the chip floorplan must open M1 to
M5 over that corner to place the monitor there.

Power
-----

The block has one supply domain with the nets ``VDD`` and ``VSS``. Its
supply pins are the M9 straps, which run the full height of the die, and
the chip connects to them from above.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 14 48

   * - Layer
     - Direction
     - Width
     - Pitch per net
     - Position (R13, R16)
   * - M9
     - vertical
     - 1.6 um
     - 8.0 um
     - 74 per net, ``VSS`` at x = 2.54 + 8 *k*, ``VDD`` at
       x = 6.54 + 8 *k*, y = 1.611 to 190.359
   * - M8
     - horizontal
     - 1.6 um
     - 8.0 um
     - ``VSS`` at y = 3.12 + 8 *k* (24), ``VDD`` at y = 7.12 + 8 *k* (23)
   * - M7
     - vertical
     - 0.544 um
     - 5.4 um (10.8 um in R13)
     - down to the rails, and onto the banks' M6 supply straps

The IR analysis feeds the block from a flip-chip bump array on a 25 um
checkerboard of 16 um pads, 24 columns by 7 rows, starting at
(9.122, 20.445) um. ``VDD`` takes the bumps whose column and row indices add
to an even number, so each rail has 84 bumps, one every 50 um along a row.
Each bump is modelled by four points on each of the two M9 straps of its net
under the pad. The power grid stage (``flow/top/pdn.tcl``) writes this list,
and sign-off compares it with the committed copy
(``signoff/musette_itp.bumps.toml``) on every run. If the chip's bumps fall
elsewhere, the top's drop must be analysed again with the chip's bump list.

Static drop is limited to 2% of the supply on each rail, and since the drops
of the two levels add, the specification shares it out as 0.5% inside a
bank and 1.5% at the top. At the slow corner (0.63 V) that is 3.15 mV in a
bank and 9.45 mV at the top, 12.6 mV together. A bank's drop is taken from
its M6 pins with ideal supplies, and the top's from the bumps down to the
bank pins, so the sum is the drop that a cell in a bank sees.

.. list-table::
   :header-rows: 1
   :widths: 20 22 22 18 18

   * - Rail, corner
     - Bank (0.5%)
     - Top (1.5%)
     - Sum (2%)
     - Run
   * - ``VDD``, SS
     - 0.378% (2.38 mV)
     - 0.814% (5.13 mV)
     - 1.19%
     - R16, R16
   * - ``VSS``, SS
     - 0.413% (2.60 mV)
     - 0.833% (5.25 mV)
     - 1.25%
     - R16, R16
   * - ``VDD``, TT
     - 0.449% (3.14 mV)
     - 1.31% (9.2 mV)
     - 1.76%
     - R11, R13
   * - ``VSS``, TT
     - 0.421% (2.94 mV)
     - 1.36% (9.51 mV)
     - 1.78%
     - R11, R13

The TT rows were judged at 0.7 V and are kept for comparison only. The
block draws 217.0 mW at SS on the workload (R16),
of which each bank takes 26.19 mW. At TT it drew 232.9 mW (R13).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Clock
     - Period
     - Port
     - Latency from the port, mean, SS and FF
     - Spread, SS and FF
   * - ``clk``
     - 1.176 ns (850 MHz), 10 ns in shift
     - south, M5, x = 287.676
     - 548.2 ps and 313.3 ps over 29,356 registers (top's own 570.1 ps and
       319.4 ps)
     - 79.1 ps and 42.5 ps
   * - ``axi_clk``
     - 2.352 ns (``clk`` divided by 2), 10 ns in shift
     - east, M4, y = 80.460
     - 619.8 ps and 310.8 ps over 71 registers
     - 2.1 ps and 2.1 ps

The latencies and spreads come from the project's flat timing check in run
R19, on the revision A bank inside the revision A top, with the banks'
registers included. The SRAM clock pins lie 8.7 to 42.9 ps after the ``clk``
mean at SS. The 80 ps slew
limit of the clock nets applies from the clock ports on, and sign-off drove
them, like every input, with ``BUFx2_ASAP7_75t_R``. Inside release 1.1's top
the inputs of the bank clock buffers miss it, at up to 93.7 ps (project's
clock-net check, R26), since one branch buffer drives four of them over
about 200 um of wire. The ports load the chip's
clock nets with 2.30 fF (``clk``) and 2.54 fF (``axi_clk``) in R13's SS view.

``axi_clk`` is divided from ``clk`` outside the block. The SDC declares it as
a clock generated from the ``clk`` port, divided by 2, with no delay between
the two ports, so the block is closed on the assumption that every rising
edge of ``axi_clk`` reaches its port together with a rising edge of ``clk``.
The crossings between the two clocks are ordinary timed paths. Their worst
slacks, measured by ``make integration-top`` and ``make integration-top-b``
on the final databases of release 1.0 (run R19), run by hand outside a make,
are given below. The make of run R22, whose databases of both revisions are
R19's, gave the same figures for both revisions in its own checks. The worst setup path
from ``clk`` to ``axi_clk`` runs from ``repair_id[3]`` to ``s_axi_rdata[5]``,
and the worst in the other direction from ``write_word[5]`` to
``u_registers.hits[3]``, an AXI write that clears a counter.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Setup (SS), A
     - Hold (FF), A
     - Setup (SS), B
     - Hold (FF), B
   * - ``clk`` to ``axi_clk``
     - +34.6 ps
     - +50.6 ps
     - +38.7 ps
     - +45.4 ps
   * - ``axi_clk`` to ``clk``
     - +291.3 ps
     - +57.0 ps
     - +291.2 ps
     - +51.7 ps

Any offset between the edges at the two ports comes
out of these figures, so the chip clock tree must hold it well below them.
If ``axi_clk`` comes late it eats the hold slack, and if it comes early, the
setup slack.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are
asynchronous and active low, and each goes into a two-flop synchronizer of
its own clock (interface specification, section Reset and initialization).
The flops behind the synchronizers are reset synchronously, because the
ASAP7 scan flops have no asynchronous reset. So the clocks must run while a
reset is low. ``rst_n`` must be sampled low at one ``clk`` edge at least,
and ``axi_rst_n`` at two ``axi_clk`` edges at least.

The two resets need no order. A core reset leaves the AXI domain running,
and an AXI reset leaves the predictor and the registers as they are. The
AXI readies stay low while either domain is in reset. After ``rst_n`` is
released, each bank writes its 128 SRAM rows invalid, and ``itp_ready`` and
``fe_req_ready`` first go high 131 ``clk`` edges after the edge at which the
release is first sampled. Fetch, training, repair and privilege beats must
wait for ``itp_ready``, since beats sent earlier are ignored. ``itp_ready`` can
also be read as bit 0 of ``STATUS``.

The only timing on the reset ports is a bound of 1,176 ps from each port to
the first flop of its synchronizer, with no hold check. Chip timing can treat
both as asynchronous inputs.

Scan
----

Scan is full scan with mux-D flops, 52 chains in all, each on one clock. The
bank chains pass through the top from port to port without any top flop.

.. list-table::
   :header-rows: 1
   :widths: 22 26 10 14 28

   * - Port index
     - Chains
     - Clock
     - Flops each
     - Pins, x (south edge)
   * - 0 to 23
     - banks 0 to 3: port 6 *b* + *c* is chain *c* of ``u_bank``\ *b*
     - ``clk``
     - 560, chain 5 has 561
     - ``scan_in`` 140.220 to 143.532, ``scan_out`` 143.676 to 146.988
   * - 24 to 47
     - banks 4 to 7, numbered the same way
     - ``clk``
     - 560, chain 5 has 561
     - ``scan_in`` 428.076 to 431.388, ``scan_out`` 432.108 to 435.420
   * - 48 to 50
     - top
     - ``clk``
     - 822, 823, 823
     - ``scan_in`` 431.532 to 431.820, ``scan_out`` 435.564 to 435.852
   * - 51
     - top
     - ``axi_clk``
     - 71
     - ``scan_in`` 431.964, ``scan_out`` 435.996

That makes 29,427 scan flops (R11 bank, R13 top), and a load takes 823 shift
cycles. ASAP7's scan flop has only an inverted output, so the data inverts
at every stage of a chain. The netlist shows this, and the chain reports mark
every chain as inverting. In shift mode both clocks run at 100 MHz, in phase,
with ``scan_en`` held at 1. Each bank's clock gate takes ``scan_en`` as its
test enable.

``scan_en`` reaches the 2,539 scan flops of the top and the ``scan_en`` pins
of the eight banks (R13). Both sign-off modes hold it constant
(0 in ``func``, 1 in ``shift``). The flow closes its tree with eight ``clk``
cycles of setup from the port and its hold at the launch edge, since it only
changes between shift and capture. A test program has to keep
``scan_en`` steady for at least 16 ``clk`` cycles after each change, which is
what the scan shift bench (``make scan-shift``) asserts. Chip timing should
either hold it constant per mode, as the hand-off SDCs do, or give it the
same eight-cycle multicycle.

Port budgets
------------

Each budget is the part of the cycle that the chip takes outside the block.
It counts from the mean arrival of the port's clock at the block's registers,
not from the clock port, and the hold side is 0 ps for every port. Sign-off
drove each input with ``BUFx2_ASAP7_75t_R`` and loaded each output with
2 fF.

.. list-table::
   :header-rows: 1
   :widths: 36 14 14 14 22

   * - Ports
     - Clock
     - Input
     - Output
     - Set by
   * - ``fe_req_*``, ``fe_rsp_*``
     - ``clk``
     - 470 ps
     - 470 ps
     - the specification
   * - ``tr_*``
     - ``clk``
     - 640 ps
     -
     - the specification
   * - ``rp_*``
     - ``clk``
     - 600 ps
     -
     - the specification
   * - ``pv_*``
     - ``clk``
     - 590 ps
     -
     - the specification
   * - ``s_axi_*``
     - ``axi_clk``
     - 1,180 ps
     - 1,180 ps
     - the specification
   * - ``itp_ready``, ``scan_*``
     - ``clk``
     - 470 ps
     - 470 ps
     - the block's SDC
   * - ``rst_n``, ``axi_rst_n``
     - own clock
     - 1,176 ps to the synchronizer
     -
     - the block's SDC

The specification gives ``itp_ready`` and the scan ports no budget, so they
take the 470 ps of the fetch ports. The budgets leave little to spare inside
the block. On the databases of release 1.0 (run R19) the worst input path
of revision A had +11.6 ps of setup slack (``rp_id[2]`` to
``repair_at_retired``, SS), and the worst hold slacks at the inputs were
+8.4 ps (``s_axi_wvalid``) and +9.3 ps (``pv_valid``) at FF. Revision B, with
its 10 ps of hold uncertainty, had +11.9 ps on the same setup path and
+3.4 ps and +4.4 ps at the same ports. The chip must therefore meet the
budgets in full at every corner. The port registers sit within 30.2 ps (SS)
and 20.7 ps (FF) of their clock's mean arrival at the top's own registers
in revision A, and within 30.1 ps and 20.7 ps in revision B (R19).

Hold at the inputs in flat timing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

When the chip times the block flat, the banks' registers count in the mean
clock arrival. ``clk`` then arrives at 548.2 ps (SS) and 313.3 ps (FF) on
average (section Clocks), which is 21.9 ps and 6.1 ps earlier than at the
top's own registers, from which sign-off counts the budgets. The inputs
therefore have less hold margin flat than sign-off reports. Three ports have
the least, and each of them feeds a single register. With the budget's hold
of 0 ps counted from the flat mean arrival, revision A passes them. In
revision B, whose hold uncertainty is 10 ps, ``pv_valid`` misses by 0.1 ps
at FF, so the chip must hold it at least 0.1 ps past the flat mean arrival
of ``clk``.

The table gives the flat hold slack of each port with 0 ps of hold from the
flat mean, and the hold that the port needs counted from the ``clk`` edge at
the block's ``clk`` pin, which is the earliest time after that edge at which
the input may change. The second figure includes the block's derates and the
revision's hold uncertainty, with the data port and ``clk`` both driven by
``BUFx2_ASAP7_75t_R`` as at sign-off. The figures come from the databases of
release 1.0 (run R19), timed flat with the extracted parasitics of the top
and of all eight banks in sessions of their own, outside the project's
checks. The flat timing checks of R21 and R22 give the same +4.8 ps and +4.0 ps for
revision A.

.. list-table::
   :header-rows: 1
   :widths: 18 22 10 24 26

   * - Port
     - Register
     - Revision
     - Hold slack from the flat mean, SS and FF
     - Hold from the ``clk`` edge at the ``clk`` pin, SS and FF
   * - ``pv_valid``
     - ``level_valid``
     - A
     - +4.8 ps, +4.0 ps
     - 502.5 ps, 286.5 ps
   * - ``pv_valid``
     - ``level_valid``
     - B
     - +0.3 ps, -0.1 ps
     - 507.1 ps, 291.3 ps
   * - ``rp_target[30]``
     - ``repair_target[30]``
     - A
     - +19.3 ps, +6.3 ps
     - 488.0 ps, 284.3 ps
   * - ``rp_target[30]``
     - ``repair_target[30]``
     - B
     - +14.7 ps, +2.0 ps
     - 492.7 ps, 289.1 ps
   * - ``tr_target[32]``
     - ``train_target[32]``
     - A
     - +21.5 ps, +6.7 ps
     - 485.8 ps, 283.8 ps
   * - ``tr_target[32]``
     - ``train_target[32]``
     - B
     - +17.3 ps, +2.7 ps
     - 490.1 ps, 288.5 ps

Until run R19 the project's flat timing check showed these ports 7 to 8 ps
worse (-3.2 ps at SS and -2.7 ps at FF in revision A). It picked the register
whose arrival stands for the flat mean before it read the parasitics, and
with the wires annotated that register (``u_bank0/b3_base_set[4]``) lies
7.9 ps (SS) and 7.2 ps (FF) before the mean. The check now reads the
parasitics first.

Hold at the inputs in shift mode
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In shift mode both clocks run at 10 ns, but hold is checked at the same
edge as in ``func``, and the flat timing check times the D and SI pins of
the scan flops in both modes. Each input therefore needs the same hold in
shift as in ``func``: the figures of the table above hold in shift too. The
scan inputs need less than the three ports of the table. The worst of them,
``scan_in[49]`` into ``u_path_history.checkpoint_q[267]``, had +8.3 ps of
hold slack from the flat mean at FF and needs 282.2 ps after the ``clk``
edge at the ``clk`` pin in revision A (run R24, on release 1.0's A
databases). ``scan_en`` is held by the mode and has no hold path in either
sign-off mode; its timing in the chip is given under Scan above.

Until run R24 the check's shift-mode port figures read 9.0 ps (SS) and
2.7 ps (FF) better than these (+13.8 ps and +6.7 ps at ``pv_valid`` in
revision A, runs R19 and R22). The check set the bank clock gates' test
pins to 0 only after the SDC had picked the register that the port delays
count from, and at that moment ``scan_en`` held those pins at 1, so that
the pick saw only the registers of the top. It now sets them before the SDC
is read; the SDC then picks the same register in both modes
(``u_bank5/b3_key[14]`` at SS and ``u_bank6/u_shb.g_entry[6].entry[58]``
at FF in revision A), and the shift-mode figures equal the functional ones.
The hold that a port needs after the clock edge at its pin does not depend
on that register, so that column of the table was right before as well.

Revisions A and B
-----------------

B is reached by ECO scripts on the routed A databases, first the bank and
then the top with the B bank's views. Its function is A's, and sign-off
judges B with configurations of its own against the A databases.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - A
     - B
   * - Hold uncertainty, SS and FF
     - 5 ps
     - 10 ps
   * - Max transition, signal nets
     - 160 ps
     - 120 ps
   * - Max transition, clock nets
     - 80 ps required; the top's bank clock feeds read 93.7 ps at SS (R26),
       open
     - 80 ps required; 93.5 ps at the same feeds (R26), open
   * - Setup uncertainty, setup WNS
     - 35 ps, at least 0 in every mode
     - the same
   * - Function, macros, outline, pins, power grid, clock tree, scan chains
     - as built
     - frozen at A
   * - Instances added, resized or moved
     -
     - at most 3% of each level's A count: bank 0.47%, top 0.36%
       (sign-off's count, R17 and R19, release 1.0's ECO route); bank
       0.447%, top 0.338% with the clock tree held (R24)
   * - Setup, hold (FF), worst signal slew
     - bank +7.5 ps, +10.0 ps, 154.7 ps; top +10.3 ps, +3.5 ps, 155.1 ps (R16, R17, R19)
     - bank +7.7 ps, +5.1 ps, 120.0 ps; top +11.3 ps, +1.4 ps, within 120 ps
       (R17, R19; SIGNOFF PASS, with the own wiring check open); with the
       clock tree held, bank +8.3 ps, +4.9 ps (SIGNOFF PASS), top +10.8 ps,
       +1.2 ps (SIGNOFF PASS; R24, R25)

For the chip, B replaces A without any change to the floorplan, the power
connection or the clock tree's cells. Only its netlist, parasitics, Liberty
views and SDCs differ, and the chip must time B with B's SDCs, whose hold
uncertainty and transition limits are the tighter ones. Note that release
1.0's ECO route moved the wires of 27 of the bank's 440 clock nets and 7 of
the top's 401 beside the nets that it touched (R17, R19), so that B's clock
arrivals there differ from A's by what those wires change, and B's own
views carry them. The flow now holds A's clock wires through the ECO and
clears the markers that the new signal wires leave against them; run R24
built B so on both levels and moved none of the 440 and 401 clock wires,
and the release make of R25 ran that flow from an empty build folder.

The 900 MHz grade
-----------------

The grade is a second implementation of release 1.1's RTL at 1,111 ps,
closed at revision B's rules. Its outline, pins, macro places, keep-out and
power grid are release 1.1's, which the project's floorplan check compares
item by item, so the chip floorplan takes either grade's abstract. Its cells,
Vt, placement, clock tree and routing are its own, so its netlist,
parasitics, Liberty views and SDCs replace release 1.1's as a set.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Release 1.1 (850 MHz)
     - 900 MHz grade
   * - ``clk``, ``axi_clk``
     - 1.176 ns, 2.352 ns
     - 1.111 ns, 2.222 ns (``clk`` divided by 2, in phase)
   * - Hold uncertainty, transition limits
     - A: 5 ps, 160 ps; B: 10 ps, 120 ps; 80 ps on clock nets
     - 10 ps, 120 ps; 80 ps on clock nets
   * - Port budgets outside the block
     - as in Port budgets
     - the same picoseconds, so the AXI ports leave 1,007 ps inside the
       block instead of 1,137 ps
   * - Bank spine split, top and bank
     - 700 and 441 ps
     - 660 and 416 ps
   * - Vt
     - RVT and LVT
     - RVT, LVT and SLVT, which repair chooses on the critical cones
   * - Bank
     - setup +7.5 ps, hold +10.0 ps (A, R19)
     - setup +3.1 ps, hold +10.3 ps, 27.3 mW on the workload at SS, drop
       0.354% (R27, SIGNOFF PASS)
   * - Top
     - setup +10.3 ps, hold +3.5 ps (A, R19)
     - setup +2.1 ps, hold +3.1 ps at FF; flat setup +5.7 ps, hold +6.0 ps,
       skew 76.2 ps; bank clock feeds 67.8 ps at SS (R31)
   * - Port registers
     - within 50 ps of their level's mean
     - the same, with ``fe_req_ready`` clocked by a buffer of its own,
       -9.4 to +34.7 ps of the mean at SS and -7.9 to +20.5 ps at FF (R29)

For the chip, the grade's Liberty views carry its own clock-to-output and
setup figures at the new period, and its SDCs are the grade's file read
ahead of each level's and revision B's (``constraints/grade_900.sdc``). The
fetch ready register is clocked later than the other port registers, so
``fe_req_ready`` leaves the block later by that buffer. The static drop and
the power on the workload rise with the clock and the SLVT leakage.
The bank's drop reads 0.354% and the top's 0.85% (VDD) and 0.87% (VSS) at
SS, 1.22% summed (R27, R29). Hold at the inputs follows the same rule as release 1.1's: the
hold side of every budget is 0 ps at the mean clock arrival, now with 10 ps
of uncertainty. The worst hold at FF is +3.1 ps, after the ECO's hold buffers on
``tr_target[6]``, ``[7]`` and ``[10]`` (R31), and the
``clk`` to ``axi_clk`` crossing had +34.6 ps of setup at SS and +42.8 ps of
hold at FF (R29).

Views
-----

``make handoff`` collects the views of each level and revision in one folder
under ``build/``: ``handoff/itp_bank_a``, ``itp_bank_b``, ``musette_itp_a``,
``musette_itp_b``, and the 900 MHz grade's ``itp_bank_900`` and
``musette_itp_900``. The grade's folders hold the same views as the table
below, made by the same scripts from the grade's databases, with SDCs from
the grade's file, the level's and revision B's in that order, and timing and
IR reports from the grade's sign-off runs. Nothing of it is committed. The three corners are SS
(0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), as the kit's
libraries state them, and files named ``slow``, ``typical`` and ``fast``
belong to them in that order.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - View
     - Corners or modes
     - Made by
   * - GDS
     -
     - the final database streamed with the kit's cell layouts
       (``make gds-bank``, ``make gds-top``)
   * - LEF abstract
     -
     - ``flow/abstract.tcl`` at SS, which obstructs every layer over the
       whole outline and declares symmetry in X and Y
   * - Liberty
     - SS, TT, FF
     - ``flow/abstract.tcl``, one session per corner on the extracted
       parasitics and the built clock tree, without the port driver
   * - Verilog netlist
     -
     - ``flow/final.tcl``
   * - SPEF
     - SS, TT, FF
     - ``flow/final.tcl``, one extraction written under each corner's name
   * - SDC
     - ``func``, ``shift``
     - ``make handoff``, from the level's SDC (and B's for revision B), with
       the port delays resolved to numbers and nothing sourced
   * - Timing reports
     - each mode at each corner
     - sign-off's timing check, setup and hold with the worst paths
   * - IR reports
     - ``VDD`` and ``VSS`` at SS
     - sign-off's IR check, with the worst instances

ASAP7 has one set of extraction rules, so the three SPEF files of a level
hold the same parasitics and the corners differ only in the cell libraries.
The bank's views are handed off too, for a flat analysis of the block.

The ``clk`` pin's ``max_clock_tree_path`` in the top's Liberty (R17) is
597.0 ps (rise) at SS, but 433.1 ps (rise) and 198.1 ps (fall) at TT and
154.3 ps (rise) at FF, below the register latencies in the clock table. The
cause was traced in a session of one corner each on R17's final top, with
the view's SDC and the bank's views: OpenSTA's ``write_timing_model`` sets
the SDC's derates aside, takes the sink with the largest latency, a bank's
internal clock tree path included, and writes only the network delay up to
that sink. At SS the latest sink is a top register (626.9 ps with the 5%
derate, 597.0 ps without). At FF it is ``u_bank4/clk``, 154.3 ps from the
port, whose latency with the bank's own 185.6 ps is 339.9 ps, and the view
gives 154.3 ps. The same holds for the fall edge at TT. The chip should
take the latency from the clock table rather than from the views' clock
tree paths. Only the clock tree path attributes were read in this trace,
not the views' timing arcs.

What rests on estimates
-----------------------

- The kit's SRAM (``fakeram7_128x64``) has only a typical timing view, which
  every corner uses with a derate of 10% each way on its delays and of 10%
  more on its setup and hold checks. Paths through the 40 SRAMs are
  estimates at SS and FF.
- SRAM power is the typical view's figure plus the specification's 1.5 mW per
  SRAM, which sign-off adds to each instance. The power and IR figures rest
  on it, and on switching activity from a zero-delay workload run, which
  leaves out glitch power.
- IR drop is static only, from the modelled bump array. Dynamic drop and
  current density (electromigration) were not analysed.
- DRC runs the flow's KLayout deck, since the kit has no sign-off decks,
  and the signoff command checks only sampled 10 um windows on ASAP7. A die
  of more than 36 windows is checked on 36 of them or on a fifth, whichever
  is more. The runs covered 36 of the bank's 98 windows (R11) and 240 of the
  top's 1,200 (R13), so neither level has had a full-die DRC. Markers of the
  kinds that stock blocks also show are counted but not judged. The chip's
  own DRC on the merged GDS is the first full check.
- LVS holds each cell's layout to its library's and traces the metal and vias
  to every pin, supplies included. No devices are extracted.
- The top's sign-off times each bank by its Liberty view. Timing across the
  two levels is covered by the project's flat timing check (setup +3.9 ps at
  SS, hold +3.5 ps at FF, on revision A's bank and top in run R19).
