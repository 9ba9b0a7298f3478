Musette-ITP implementation plan
===============================

Musette-ITP is the indirect branch target predictor of one core of the 96-core
server processor. It is two-level. Each branch first reads its own target
history, the last four targets folded to eight bits each, and that history, the
branch address and a 16-bit global path history then index a four-way tagged
target bank. The state is split over eight identical bank partitions
(``itp_bank``, instances ``u_bank0`` to ``u_bank7``), chosen by a hash of the
PC, and a top level (``musette_itp``) on a spine between them holds the path
history, the per-ID checkpoints, the privilege hold and the AXI4-Lite
registers. Everything visible at the ports is specified in ``interface.rst``.
This document explains how the block is built and derives its main sizes and
margins.

The target technology is ASAP7 at 850 MHz (1.176 ns), signed off at the slow
corner (SS, 0.63 V, 100 C) with 5% on-chip variation, and for hold also at the
fast corner (FF, 0.77 V, 25 C).

Pipeline
--------

A lookup transferred at edge *n* is answered at edge *n* + 6. The work needs
five stages. The sixth is spent on the broadcast, so that every partition
input is registered at the partition edge and the result merge crosses the
spine in a cycle of its own.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Cycle
     - Where
     - Work
   * - 0
     - top, west end
     - Port register. Path history and privilege state are read and advanced,
       the hold bit is set and the state is checkpointed under the lookup's ID.
       A repair in the same cycle restores from the checkpoint and cancels the
       lookup.
   * - 1
     - spine
     - Bank hash, broadcast with the hold bit and the path history to the eight
       partitions, bank input register.
   * - 2 (B2)
     - bank
     - Bypass decision, SHB and update-queue search, history SRAM address.
   * - 3 (B3)
     - bank
     - History data, newest of SHB, queue and SRAM, tag and level check, set
       and tag hash, tagged SRAM address, forwarding decision.
   * - 4 (B4)
     - bank
     - Tagged data, forwarding mux, compare on four ways, way select, victim
       choice, hold gating, result register.
   * - 5 (B5)
     - spine and bank
     - Cancellation gate, result merge as an OR chain along the spine,
       response register at the west end. The bank writes the SHB entry from
       its result register.
   * - 6
     - west port
     - ``fe_rsp_*`` from the response register.

Training and repair take the same route as a lookup, so they act in the banks
in cycle 2. Training needs no read. Each SHB entry keeps the lookup's record
(set, tag, way, hit, confidence and predicted target), so a training becomes
one write to the history SRAM and one write to one tagged way, both queued in
the bank's update queue.

Stage budgets
^^^^^^^^^^^^^

The period is 1,176 ps. Less 35 ps of setup uncertainty, 1,141 ps remain, and
with the 5% late derate about 1,085 ps of nominal delay. The SRAM has only a
typical view, so the constraints derate it by 10%: its 218 ps access counts as
240 ps, and its 50 ps setup and hold checks as 55 ps. The table gives the first estimate of each stage's critical path at
the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Cycle
     - Critical path
     - Estimate
   * - 0
     - repair port register, 64-way checkpoint read, restore mux, path and
       privilege registers
     - 450 ps
   * - 0
     - ``fe_req_valid`` and IDs at 470 ps, 6-bit unretired count, ready
       register
     - 470 + 250 ps
   * - 1
     - broadcast register, up to 550 um of spine with repeaters, bank input
       register (700 ps top, 440 ps bank)
     - 1,140 ps budget
   * - 2
     - bank input register, 16 compares of a 38-bit key, priority select of
       the 32-bit history
     - 500 ps
   * - 3
     - history SRAM (240 ps), newest-of mux, 29-bit tag check, set and tag
       hash, tagged SRAM address setup
     - 600 ps
   * - 4
     - tagged SRAM (240 ps), forwarding mux, 13-bit tag, level and valid
       compare on four ways, way select, 46-bit 4:1 mux, hold gate
     - 650 ps
   * - 5
     - result register, repair age compare and gate (bank, 440 ps), OR chain
       along the spine and response register (top, 700 ps)
     - 1,140 ps budget

The design review found that writing the SHB in cycle 4 made that stage about
1,150 ps. The fold and the SHB write therefore sit in cycle 5, after the
result register.

Partition budgets
^^^^^^^^^^^^^^^^^

The bank's inputs come from the top's broadcast register and its outputs go
into the top's OR chain. Both cross up to 550 um of spine. We give the top
700 ps of each cycle for its flop, its repeaters and the wire, and the bank
the remaining 441 ps for its input buffering and setup, or for its
clock-to-output and cancellation gate. The bank's SDC therefore sets input and
output delays of 700 ps against the bank clock's mean arrival. The flat timing
run checks the sum.

Memories
--------

All 40 SRAMs are ``fakeram7_128x64`` (16.72 x 21.6 um, one port, pins on the
west edge on M4). The kit ships no simulation model, so the project has its
own behind the wrapper ``itp_sram_128x64``. A read presents the address at the
end of one cycle and gets the data 218 ps after the next edge.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - SRAM
     - Per bank
     - Entry, bit 63 first
   * - History
     - 1
     - valid, level (2), target history (32), ``htag`` (29)
   * - Tagged way
     - 4
     - valid, level (2), target (46), confidence (2), tag (13)

Each SRAM is single-ported, so a lookup and a queued write can't use one SRAM
in one cycle. Lookups win while the update queue holds fewer than 4 entries.
From 4 entries on, the bank's lookups are answered as misses and the queued
writes take the ports. One queue entry drains per free cycle and training adds
at most one per cycle, so the queue never holds more than 5 of its 8 entries.
A bank therefore never stalls fetch, and lookups and training in different
banks both run at one per cycle.

Reset can't clear an SRAM, so after a core reset each bank writes all 128 rows
of its five SRAMs invalid, one row per cycle. ``itp_ready`` and
``fe_req_ready`` stay low until every bank has finished. The bank clock gate is
held open during reset and the walk.

The speculative history buffer
------------------------------

The SHB is a FIFO of ``SHB_DEPTH`` entries in program order. It is searched by
key in cycle 2 (for the index) and in cycle 5 (for the chain), retired from
its head by training, and cut from its tail by a repair. An entry holds the
lookup's ID, key (row, ``htag`` and level), its chained history and the
record. With 16 entries, each entry is 136 bits.

``SHB_DEPTH`` moves the bank's size most. Depth costs accuracy, not rate. A
lookup that finds the SHB full is still answered, and its training allocates
by the bank's replacement counter.

Size and depth
^^^^^^^^^^^^^^

We counted cells at the first synthesis of each level (run R1 in ``runs/``)
and then set ``SHB_DEPTH`` to bring the bank nearest its estimate of 19,000
cells. Every SHB entry costs about 730 cells, because ASAP7 has no flop with
an enable and every stored bit gets its own hold mux.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Level and setting
     - Cells
     - Flops
     - Against the estimate
   * - ``itp_bank``, depth 8
     - 16,761
     - 2,912
     - 12% under
   * - ``itp_bank``, depth 11
     - 19,051
     - 3,358
     - 0.3% over
   * - ``itp_bank``, depth 12
     - 19,674
     - 3,505
     - 3.5% over
   * - ``itp_bank``, depth 16
     - 23,273
     - 4,097
     - 22% over
   * - ``musette_itp`` without banks
     - 12,963
     - 2,546
     - 7% under

``SHB_DEPTH`` is therefore 11. The counts include the buffers and inverters
that synthesis adds. Later RTL changes for timing moved the bank to 19,511
cells at the same depth (2.7% over). It is still the depth nearest the
estimate, since depth 10 now gives 18,385 cells (3.2% under). The top is 7% under its estimate of 14,000, which is
within the accuracy of the estimate, and nothing is added to reach a size.
Its largest unit is the checkpoint table, 1,600 flops with their hold muxes.
The update queue keeps 8 entries although it never holds more than 5, because its
ring pointers wrap by their width.

Protocol models
---------------

Two Murphi models in ``protocol/`` were checked before the bank RTL was
written (``make model``, outside CI). Both run at the smallest sizes at which
requests collide, and each finishes in under two minutes.

The message model covers fetch, retire, the branch unit, privilege beats,
reset and the top's ID, checkpoint and hold state, with 3 or 4 IDs, 2 or 3
levels, a hold of 2 lookups and a path history of 2 lookups. It checks that no
ID is allocated twice, that the unretired limit holds and the retired ID's
checkpoint survives, that fetch and the top agree on which lookups a repair
cancels, that responses come in order and none for a cancelled lookup, that
fetch can always send again, and the hold invariant: every path shift that an
unheld lookup at level *X* reads was made by a lookup at level *X* or above.
It leaves out the path bits themselves (only each shift's level is kept), the
banks, AXI and the counters, and it shortens the initialization walk to 2
cycles.

The bank model runs one bank cycle by cycle from B2 to B5, with 4 IDs, an SHB
of 2 entries, a queue of threshold 2, one history row shared by two branches,
two target values and one tagged way. It checks that no SRAM is written while
a live lookup reads it, that the queue stays within its bound, that the SHB
stays in program order, that each entry chains on the newest older entry of
its branch, and that every training finds exactly its lookup's entry. It
leaves out victim choice, confidence arithmetic, the hold bit, path history
and reset.

The message model found one fault in the first specification. A repair to a
checkpoint older than the last change of level restored the state recorded
right after that change. With three levels this let a return clear the hold
while the restored path history still held lower-level shifts. The repair now
replays the last change on the checkpoint's own state (row 22 of the design
review). Each counterexample and corner case is a bench scenario
(``tests/cases/scenarios/protocol_*.txt``).

The models also fixed three rules that the plan left open. Training retires
SHB entries at the end of its cycle 2, with the same edge as its queue write.
Training must come at least four cycles after its lookup's cycle 5, which is
what lets lookups one and two cycles behind still chain on the entry, so no
later shortcut for training may cut that. A bank whose lookups come in every
cycle keeps up to three writes queued, which its lookups see by forwarding.

Clocks
------

``clk`` enters at the centre of the south edge and its trunk runs along the
spine. Each bank's clock pin sits at the middle of its spine edge, and the
top's tree reaches it early by the bank's own insertion delay, so that the
flat skew stays within 100 ps. Port registers sit within 50 ps of their level's
mean clock arrival at every corner, which is tighter than sign-off's 5% of the
period (58.8 ps).

``axi_clk`` is divided from ``clk`` outside the block and is in phase with it.
The SDC declares it as a generated clock (divide by 2) on its own port, so the
AXI ports are timed against it and the crossings into ``clk`` are ordinary
timed paths. Its short tree is padded at the root to the insertion delay of
``clk``. Registers live in the ``clk`` domain. A write reaches them as a
single pulse, qualified by a phase flag that marks the first ``clk`` cycle of
each ``axi_clk`` cycle, so that a command acts once.

Each bank has its own clock gate (ASAP7 ``ICGx1``, test enable on
``scan_en``), enabled from registered state when the bank has a lookup,
training, repair or queued write in flight, and while ``rst_n`` is low. The
gate's clock is the earliest in the bank, and ``rst_n`` arrives with the
700 ps budget of every bank input, so ``rst_n`` joins the other terms in the
last gate before the enable. The RTL keeps the other terms on a net of their
own for that, and the clock tree stage stops if ``rst_n`` is more than two
gates from the enable (run R7 missed the gate's setup by 160 ps with it
three gates deep).

Resets
------

Each domain has its own reset, synchronized by two flops of its clock in the
wrapper ``itp_reset_sync`` and used synchronously, because ASAP7 scan flops
have no asynchronous reset. The banks get the synchronized core reset through
one more register at the top. The chain from ``rst_n`` to ``itp_ready`` is
therefore two synchronizer flops, the bank reset register, 128 cycles of walk,
the bank's done register and the top's ready register, which gives the
specification's edge *k* + 131.

Scan
----

Scan is full scan with mux-D flops (ASAP7 ``SDFH``), inserted after floorplan
and stitched by location after global placement by the project's own odb
scripts. ``SDFH`` has only a ``QN`` output, so each chain inverts its data at
every stage. Chains hold one clock domain each and at most about 1,000 flops.
Each bank has six chains, and the top has three on ``clk`` and one on
``axi_clk``, so the top has 52 scan inputs and outputs, on the south edge at
the channel mouths. In mode ``shift`` both clock ports run at 100 MHz with
``scan_en`` held at 1.

The specification gives the scan ports no budget, so they get the 470 ps of
every such port. They are timed in mode ``func`` too, because the ``SDFH``
flops' ``SI`` arcs hold whatever ``SE`` is. The flow times ``scan_en`` with
the functional clocks and leaves it free, so that shift paths get hold
repair, and gives it eight capture cycles for setup, since it changes only
between shift and capture, while its hold stays at the launch edge. The scan
shift bench asserts that ``scan_en`` holds for at least 16 ``clk`` cycles
after each change.

Floorplan
---------

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 42

   * - Level
     - First estimate
     - From synthesis (run R11)
     - Notes
   * - ``itp_bank``
     - 130 x 65 um, 2:1
     - 134.0 x 68.9 um, 1.95:1
     - 52% utilization (cells, taps and SRAMs over the core) on M1 to M6,
       about 55% once routed
   * - ``musette_itp``
     - 576 x 183 um, 3.1:1
     - 593.2 x 190.9 um, 3.11:1
     - two rows of four partitions, spine 45.1 um, channels 10.26 um, M1 to
       M7 for signals, M8 and M9 for power only

Bank
^^^^

The first estimate puts about 19,000 cells of 0.135 um2 on average, 2,560 um2,
next to 1,806 um2 of SRAM (five macros of 361 um2). At 52% that needs
8,400 um2, so 130 x 65 um. The floorplan script sizes the core from the
synthesized netlist, counting each flop at the size of its scan twin, since
the scan swap follows. At depth 11 that is 2,838 um2 of cells and 1,806 um2
of SRAM (run R11), and with taps at 52% the core is 134.0 x 67.2 um. The die
adds 1.08 um above the core for the ports and 0.54 um below it for the lowest
rail, 134.0 x 68.9 um.

The ports run along the north edge, which faces the spine, with the input and
result registers just inside it. The four tagged SRAMs form a 2 x 2 block
against the far edge, the west pair mirrored (MY) and the east pair R0, so all
four pin edges face one central channel that holds the compare and way select.
The two rows of the block stand four cell rows (1.08 um) apart under a
placement blockage: stacked without a gap in run R7, the upper pair's lowest
pin lay too close to the lower pair's M4 obstruction, and routing kept two
spacing markers there. The history SRAM sits beside that block with its pins facing the SHB and the
hash logic. Macros are placed only R0 or MY, so their M4 pins stay on a
vertical edge.

Top
^^^

Four banks and three channels of 10 um make each row 550 um long at the first
estimate. The rows start at the west edge and end 22 um short of the east
edge, which gives a die width of 576 um with the margins. The height is two
banks and the 45 um spine, 175 um, and 183 um with the margins, so the aspect
ratio is 3.1:1. The floorplan script derives the die from the bank's abstract.
Banks stand on a 0.432 um grid in x, eight sites and nine M5 tracks, so that
their M5 pins lie on the top's tracks (off it, the router found no access
point for four banks' clock pins in run R10). With the 134.0 um bank and
channels of 10.26 um each row is 569.5 um. A west margin of 4.32 um, south
and north margins of 4.05 um (15 rows) and the 22 um east strip make the die
593.2 x 190.9 um. The south row is placed R0 and the north row MX, so every
partition faces the spine with its port edge.

Wiring sets the spine's width, not cell area. The top's 1,660 um2 of cells
would fit a strip 3 um wide along the 568 um of a row. About 430 wires run the
length of the spine (the broadcast and merge buses), and at every bank
position the 310 port wires of two facing banks turn into it. M4 and M6 give
36 horizontal tracks per um together, so at half use the long buses alone need
24 um, and the turning port wires, the repeaters and the top's own cells take
the rest of the 45 um. The channels carry only south-edge pins to the spine:
training and repair, about 110 wires, in the middle channel, and each bank
pair's scan ports in the outer ones. M3 and M5 give 48 vertical tracks per um
together, so 10 um carries them with room and keeps within the 12 um limit.
The fetch interface and the response register sit at the west end of the spine, the ID tables and the training and repair
registers at its middle, and the broadcast and merge buffers follow the spine
past each partition pair. Training and repair pins sit at the mouths of the
south row's middle channels. The east strip holds the AXI slave and the
privilege register.

The process monitor's keep-out is the 20 x 20 um north-east corner. It has no
rows, so no rails, taps or cells, and routing blockages on M1 to M5.

Power grid and IR drop
----------------------

The bank has M1 and M2 rails and M5 and M6 straps, with its supply pins on
M6. The top joins them from M8 and M9 through M7. The static drop limit of 2%
per rail is shared, 0.5% inside a bank and 1.5% at the top, because the two
drops add. At SS (0.63 V) that is 3.15 mV in a bank and 9.45 mV
at the top. The top is fed from a bump array modelled as sources on M9, and
IR analysis takes 1.5 mW per SRAM.

Each bank's M6 straps meet the top's M7 straps in a macro grid whose halo is
0.54 um, half of the 1.08 um by which the top's rows stop short of a bank.
With a halo of 1.08 um the rail on the rows' last edge along each bank row
kept only six via stacks along the die's whole width, all in the channels
and the east strip, and the top dropped 6.80% on VDD (run R12). Sign-off now
reads 0.449% in the bank (run R11) and 1.31% on VDD and 1.36% on VSS at the
top (run R13), so the sum is at most 1.81%.

ECO margin
----------

The B revision raises hold uncertainty to 10 ps and lowers the signal
transition limit to 120 ps. It is reached by ECO scripts on the routed A
databases with at most 3% of each level's instances added, resized or moved.
From the first placed pass on, the flow counts the instances that B would
touch (hold endpoints within 5 ps of failing, nets between 120 and 160 ps of
transition) and the A flow's margins keep that count under 2% of each level.

900 MHz grade
-------------

The 900 MHz grade builds the same RTL, SRAMs, outlines, pins, macro places and
power grid as release 1.1 into an implementation of its own, with its own
cells, Vt, placement, clock tree and routing. ``clk`` runs at 1,111 ps,
``axi_clk`` at 2,222 ps (divided by 2, in phase) and scan shift at 10 ns. The
grade closes directly at revision B's rules (10 ps of hold uncertainty, 120 ps
on signal nets, 80 ps on clock nets) with 35 ps of setup uncertainty, so
1,076 ps remain of each cycle, about 1,025 ps of nominal delay under the 5%
late derate. Every other target is release 1.1's.

The budgets below are measured on release 1.1 as run R26 rebuilt it from an
empty build folder (its A databases match R19's and R25's byte for byte). We
timed the final databases at the slow corner with extracted parasitics in mode
``func``, the bank against its own constraints, the top with the bank's timing
views, and both levels flat with the project's flat check. Register paths and
``clk`` port paths lose the whole 65 ps, because the port budgets stay in
picoseconds. The AXI ports keep 1,180 ps in and out of a 2,222 ps cycle, so
the block keeps 1,007 ps for them instead of 1,137 ps and they lose 130 ps.

Stage budgets at 1,111 ps
^^^^^^^^^^^^^^^^^^^^^^^^^

Each row gives a stage's worst path in R26, its slack in ps at both periods,
the Vt of its cells (release 1.1 uses no SLVT) and the slack that the path
gains when all its cells are swapped to SLVT in a timing session, wires
unchanged. Bank port paths are counted at the grade's split below, so they
lose 25 ps.

=====  ===============================================  ========  ========  =======  =========
Cycle  Worst path (R26)                                 1,176 ps  1,111 ps  RVT/LVT  SLVT gain
=====  ===============================================  ========  ========  =======  =========
0      ``repair_id[0]`` to ``path[5]``, restore         +10.3     -54.7     15/3     +215.7
0      ``fe_req_valid`` to ``fe_req_ready``             +34.0     -31.0     0/17     +44.2
1      ``bc_rp_id[4]`` to ``u_bank1/rp_id[4]`` (top)    +42.3     -22.7     10/1     +232.1
1      ``rp_id[4]`` to ``b4_repair_keeps_next`` (bank)  +36.1     +11.1     6/3      +95.9
1      ``rp_id[2]`` to ``in_rp_id[2]`` (bank)           +207.6    +182.6    4/0      +60.0
2      ``in_tr_id[2]`` to ``queued[139]``, training     +7.5      -57.5     12/6     +178.3
2      ``in_lk_pc[10]`` to ``b3_early_hist[29]``        +61.3     -3.7      11/7     +144.5
3      history SRAM to ``b4_slot_match[3]``             +108.4    +43.4     9/3      +172.0
4      ``b4_tag[10]`` to ``b5_record[33]``              +15.6     -49.4     9/10     +138.4
4      tagged SRAM to ``b5_record[33]``                 +26.5     -38.5     7/9      +172.8
5      ``b5_repair_other`` to ``rs_bypass`` (bank)      +31.8     +6.8      6/2      +149.2
5      ``b5_repair_other`` to an SHB entry              +94.4     +29.4     13/2     +308.1
5      ``u_bank6/rs_conf[0]`` to ``fe_rsp_conf[0]``     +50.7     -14.3     9/2      +198.6
AXI    ``read_word[5]`` to ``s_axi_rdata[13]``          +1,542.6  +1,412.6  11/2
CDC    ``repair_id[3]`` to ``s_axi_rdata[5]``           +34.6     -30.4     12/5     +154.0
=====  ===============================================  ========  ========  =======  =========

On the failing register paths SLVT gains at least 2.8 times what the stage
needs, because most of their cells are still RVT, and the RVT repeaters of the
spine gain most (39% of the broadcast path's cell delay). Where a path is
already LVT the gain is smaller, 16.5% of the cell delay from ``tr_id[2]`` to
``fe_req_ready`` and 12.7% from ``fe_req_valid``, whose 17 cells are all LVT,
and that is not enough there (case a). The grade puts SLVT on the cones of the
failing stages and of the bank's two thin port paths. Cycle 3 and the SHB
write stay in RVT and LVT.

Partition budgets at 1,111 ps
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The split binds only the bank's build, because the top's sign-off times the
bank pins with the bank's own views. The flat check shows what each level
used on the worst spine path of each direction. The top's part runs from the
bank's mean clock arrival to the bank pin, and the bank's from the pin to its
register or from its mean to the pin, both in ps and without uncertainty.

=================  ===================================================  =====  =====  ========  ========
Direction          Worst flat path, revision A (R26)                    Top    Bank   1,176 ps  1,111 ps
=================  ===================================================  =====  =====  ========  ========
Into the banks     ``bc_rp_id[4]`` to ``u_bank1/b4_repair_keeps_next``  748.5  388.6  +3.9      -61.1
Out of the banks   ``u_bank6/b5_repair_other`` to ``fe_rsp_conf[0]``    677.0  420.2  +43.8     -21.2
Release 1.1 split                                                       700    441
Grade split                                                             660    416
=================  ===================================================  =====  =====  ========  ========

On the way in the top overran its 700 ps by 48.5 ps, while the bank stayed
52 ps inside its share even with a 39 ps hold buffer at its pin. We keep the
grade's split of 660 and 416 ps. The bank meets it on the way in already and
misses it by 4.2 ps on the way out, which R27's placed bank recovered (about
+49 ps at ``rs_bypass``). R27's bank has since passed sign-off at this split
with +3.1 ps of setup. The top has to
find 88.5 and 17 ps, and its levers (case c below) are cheaper than the
bank's. A split taken from the measured ratio, about 708 and 368 ps, would
leave the top's placement as it is and ask the bank for another 52 ps on its
outputs.

Port paths at 1,111 ps
^^^^^^^^^^^^^^^^^^^^^^

================  ======  ====================================================  ========  ========
Ports             Budget  Worst path (R26)                                      1,176 ps  1,111 ps
================  ======  ====================================================  ========  ========
``fe_*`` in       470     ``fe_req_valid`` to ``fe_req_ready``                  +34.0     -31.0
``tr_*`` in       640     ``tr_valid`` to ``train_valid``                       +22.1     -42.9
``tr_*`` in       640     ``tr_id[2]`` to ``fe_req_ready``                      +25.7     -39.3
``rp_*`` in       600     ``rp_id[2]`` to ``repair_at_retired``                 +11.6     -53.4
``pv_*`` in       590     ``pv_level[1]`` to ``level[1]``                       +271.4    +206.4
``scan_in*``      470     ``scan_in[37]`` to ``u_bank6/scan_in[1]`` (``func``)  +42.1     -22.9
``s_axi_*`` in    1,180   ``s_axi_awvalid`` to ``s_axi_awready``                +797.1    +667.1
``fe_rsp_*`` out  470     ``fe_rsp_hit`` register to its port                   +152.3    +87.3
``scan_out*``     470     ``u_bank7/scan_out[1]`` to ``scan_out[43]``           +98.9     +33.9
``s_axi_*`` out   1,180   ``s_axi_rdata[11]`` register to its port              +902.6    +772.6
================  ======  ====================================================  ========  ========

An input port path counts from the late clock of the SDC's reference register
and ends at the early clock of its own, so it pays the 85 to 92 ps between
them on the top's 570 ps insertion, and no common path gives any back. The
registers of the failing inputs sit within 3 ps of the mean, and at 1,111 ps
their own paths keep +85.4 ps (``fe_req_ready``), +407.8 ps (``train_valid``)
and +742.5 ps (``repair_at_retired``) in R26. Only ``fe_req_ready`` is
clocked late (case a). A late clock on the other two would cost hold at FF
once repair speeds their inputs up.

Known hard cases
^^^^^^^^^^^^^^^^

====  ======================================  ==========================  ==============  ============
Case  Path                                    Earlier figure              R26             1,111 ps
====  ======================================  ==========================  ==============  ============
a     ``fe_req_valid`` to ``fe_req_ready``    +27.9 (R14)                 +34.0           -31.0
b     ``rp_id[2]`` to ``repair_at_retired``   +11.6 (R21)                 +11.6           -53.4
c     ``bc_rp_id[4]`` to ``u_bank1``, flat    A +3.9 (R21), B +0.9 (R25)  A +3.9, B +0.9  -61.1, -64.1
d     ``repair_id[3]`` to ``s_axi_rdata[5]``  +34.6 (R21)                 +34.6           -30.4
====  ======================================  ==========================  ==============  ============

Case (a) was measured by R14 on R13's top. In R26 the worst path into
``fe_req_ready`` comes from ``tr_id[2]`` instead (-39.3 ps at 1,111 ps). The
register sits at x = 305 um, where the fetch inputs from the west edge meet
the training and repair terms from their pins at x = 277 to 299 um, and fetch
spends about 180 ps in five repeaters to get there. Ready and unretired-count
logic against the west edge would move that wire onto ``tr_id`` and
``rp_valid`` (-39.3 and -25.4 ps at 1,111 ps), so placement only trades one
side for the other. R27's top had every cell of the fetch path in SLVT and
still missed by 3.4 ps after extraction, so the grade's ECO also gives the
register's clock pin a ``BUFx2`` of its own, about 23 ps at SS, which keeps
it within the plan's 50 ps of the mean. Its own paths had +158 ps in R27.
In R29 the path reads +16.8 ps on the extracted top, and the register's
own output to ``fe_req_ready`` +132.0 ps.

Case (b). R26 placed ``repair_at_retired`` and ``train_valid`` at x = 480 um,
188 um east of their pins, near the event counters that they feed. On the
repair side two repeaters carry the compare there (about 110 ps). The grade
leaves both where the placer puts them and lets repair put SLVT on the
compare and its repeaters, which gains 94.0 ps on the path as built.
In R29 the path reads +46.8 ps on the extracted top.

Case (c). The flat path is the sum of both levels, so no split can help. Of
the top's 748.5 ps, 676.5 ps are data: clock to output and ten cells of
spine, eight of them RVT buffers. B's own route of the top brings the same
cells 3.7 ps later to the bank pin. R26 placed the six ``bc_rp_id`` registers
at x = 437 to 455 um, 380 um from the ``rp_id`` pins of banks 0 and 1
(x = 75 um) and 53 um from those of banks 6 and 7 (x = 508 um), at about
1.5 ps per um of spine. SLVT on the repeaters and on the bank's compare gains
up to 232 and 96 ps, more than the path needs, so the grade lets repair put
SLVT and sizes there and leaves the registers where the placer puts them.
Every bank input keeps a minimum input delay of 0 ps, which the
configuration's port entry requires, so the bank's hold buffers at its pins
stay. The project's flat check judges the sum. On R29's top with R27's bank
it reads +5.7 ps of setup at SS, and its worst paths end inside the banks
(``b5_record[29]``), not on the spine.

Case (d). The crossing runs on one ``clk`` period and no row of the pipeline
table covers it. It is closed as a timed path with SLVT (154.0 ps) and no
multicycle exception. In R29 the worst crossing reads +34.6 ps (``repair_id[1]`` to
``s_axi_rdata[9]``).

R26 adds four stages that miss by more than 40 ps at 1,111 ps: the checkpoint
restore, ``tr_valid`` to ``train_valid`` (as case b), the bank's training
write and its way compare. Each closes with SLVT on its cone.

Clock tree
^^^^^^^^^^

The specification holds clock nets to 80 ps. Release 1.1's top feeds the four
bank buffers of each half of the spine from one branch buffer between two
columns, over about 200 um of wire, and their far inputs read 93.7 ps at SS
(R26), while the timer held them to the design limit and sign-off judges
register clock pins only. The project's clock-net check now measures every
tree pin. A tree that gives each column's pair of bank buffers a buffer of
its own (R28) read no more than 66.6 ps on the routed top, but the ECO's
router could not route that database. The grade keeps release 1.1's trunk,
whose feeds read 88.1 ps at SS on the east branch's four bank buffers
(R29), and its ECO gives both branch buffers a ``BUFx24``, routes their nets
again from M5 and repairs hold to 3 ps: 67.8 ps at worst (R30). Every top's
ECO does the same since ``0cb476a``.

The tree builder grows each register tap's leaf tree by the shape of the
tap's register area, and on the spine's ends and in the channels to the
port edges it left one buffer driving sinks 70 to 100 um away: in R32 a
register clock pin of A's top read 71.3 ps at TT and one of the grade's
95.0 ps, against sign-off's 60 ps. Since ``86c81fa`` the top's clock tree
stage gives sinks more than 50 um from their tree buffer a buffer of their
own, one for each group within 25 um, halfway between the driver and the
group; the balances that follow count the extra stage. In R33 the worst
register clock pin read 46.3 ps at SS and 34.1 ps at TT on A's routed top,
and 58.5 ps and 49.4 ps on the grade's, and the worst clock-net pin 69.6 ps
(A) and 65.0 ps (grade) at SS, both at the bank clock feeds.

Hold, drop and SLVT share
^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.1 meets hold at FF by +10.0 ps (bank) and +3.5 ps (top) with 5 ps of
uncertainty, and revision B by +4.9 and +1.2 ps with 10 ps (sign-off, R25).
The flat check reads +3.5 ps (A) and +1.2 ps (B) in R26. Hold buffers take
1.85% of the bank's cell area and 2.42% of the top's. The grade repairs hold
at FF with 10 ps from its first clock tree stage, after the setup repair that
places SLVT, because SLVT also speeds up the short paths through the cells it
replaces. The SRAM inputs keep their 55 ps. Even twice release 1.1's hold
buffers would stay under 5% of the cell area.

Release 1.1 drops 0.378% (VDD) and 0.413% (VSS) in the bank and 0.814% and
0.833% at the top (sign-off, R19, whose databases R25 and R26 rebuilt byte for
byte). The figures of R11 and R13 given earlier predate the grids of R15. The
drop follows the current, and switching rises by 5.9% at 900 MHz. At SS an
SLVT cell leaks about 6 times an LVT one and 40 times an RVT one (82, 13 and
1.9 nW for ``BUFx2``), and a bank leaks 0.71 mW of its 26.19 mW (R15), so even
32% of its cells in SLVT add less than 1 mW. With about 9% more current we
expect 0.45% in the bank and 0.91% at the top, 1.36% summed, so the shares of
0.5% and 1.5% stand. R27's grade bank drew 27.3 mW at SS in sign-off, 4.4% more
than release 1.1's, which is inside this estimate.

The failing cones set the SLVT share. In R26, 694 bank endpoints lie within
130 ps of failing at 1,176 ps, so within 65 ps at 1,111 ps, and their worst
paths hold 2,146 cells (9.9% of 21,700, 342 of them LVT). At the top 122 such
endpoints hold 1,172 cells (6.1% of 19,253). We expect about 10% SLVT in the
bank and 6% at the top, against the limit of 32%. Repair used much less
(R27 and R29: 0.13% in the bank and 1.34% at the top), since sizing up and
the LVT that it already chose closed most of those cones.

Figures that follow the period
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=================================================  ========  ===========================================
Figure                                             1,111 ps  Note
=================================================  ========  ===========================================
``rst_n`` and ``axi_rst_n`` maximum delay          1,111 ps  +402.0 ps at 1,176 ps (R26), so +337 ps
Port register bound in sign-off, 5% of the period  55.6 ps   the plan's 50 ps stays; R26 within +30.2 ps
Placed timing before routing, 5% of the period     55.6 ps
Bank spine port delays (``spine_top_budget``)      660 ps    700 ps in release 1.1
=================================================  ========  ===========================================

RTL freeze
----------

The RTL was frozen at commit ``5ee56f8``, after the first whole sign-off run
of the bank. From then on a change of the RTL needs a reason from a report, a
review finding or a failing test, and its commit gives that reason. One such
change followed, at ``0cb476a``: the assertions' reset guards in six modules
arm only after four low edges of ``rst_n`` (design review, row 44). Synthesis
ignores assertions, so the change leaves the function of every netlist as it
was, but the netlists were built again and every level was laid out and
signed off again (runs R32 and R33).
