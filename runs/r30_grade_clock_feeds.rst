R30: the grade's bank clock feeds closed by the ECO
===================================================

R30 ran the grade's top ECO stage again on R29's routed database, three
times, each in a folder of its own with eight threads, to bring the bank
clock feeds under the specification's 80 ps on clock nets. R29's tree,
global route and detailed route were used as they stood; the bank was R27's.

Cause
-----

The own clock-net check on R29 (``make clock-slew``) read, at SS:

::

    clk_banks_branch_east21039/Y   58.7 ps   (BUFx12f, drives four BUFx24 inputs)
    clk_bank_u_bank4..7/A          83.6 to 88.1 ps
    clk_banks_branch_west21038/Y   53.6 ps
    clk_bank_u_bank0..3/A          75.6 to 75.7 ps

Each side's branch buffer of the bank trunk drives the four bank clock
buffers of its two columns over about 230 um of wire (230.2 um east,
229.7 um west). R28 had given each column a buffer of its own in the tree,
which the ECO's router could not route (DRT-1231). R30 kept the tree and
gave the branch buffers a larger cell in the ECO instead.

A first attempt of this session to get past R28's DRT-1231 (the stage
started again with the failing pin's net routed anew) was stopped before
its second pass, since that net, the scan enable of a marker, was already
among the nets that R28's ECO had routed again.

Tries
-----

1. Both branch buffers to ``BUFx24`` (``TOP_CLOCK_RESIZE``), their nets
   routed again from M4 as the ECO routes every clock net. The first build
   of this try chose the nets to route again by pin locations alone, which
   a cell resized in place keeps: legalizing left the west buffer where it
   was, so its old wires would have stayed (4 nets taken out; that build
   was stopped). The ECO now takes both nets of a resized clock buffer out
   in any case (6 nets). The west feeds came to 65.6 ps, but the east net went
   across the spine in 52 segments and 59 vias (17 and 25 before, counted
   in the final DEF), and its far feeds read 86.8 ps.

2. As 1, with the clock nets that the ECO routes again starting on M5
   (``TOP_ECO_CLOCK_MIN_LAYER``). Every clock pin came under 80 ps:

   ::

       PASS clock_slew.musette_itp_900.slow 67.8 ps (limit 80) at clk_bank_u_bank721051/A, 0 of 3549 pins over
       INFO clock_slew.musette_itp_900.fast 59.0 ps

   The flat check passed (setup +5.7 ps; hold +6.0 ps at FF; skew 76.2 ps
   at SS and 35.2 ps at FF). Sign-off, stopped before drc had finished,
   had passed 26 checks (lvs, routing, ir, power and placement among them)
   and failed ``slack``:

   ::

       fail hold/func/FF: -0.000172 ns, tr_target[10] to train_target[10]$_DFF_P_/D; 1 of 6956 endpoints
       fail hold/shift/FF: -0.000172 ns, tr_target[10] to train_target[10]$_DFF_P_/D

   The input's budget counts from the registers' mean clock arrival, and
   the register that sign-off took for it arrived 1.3 ps earlier than in
   R29 (``u_path_history.checkpoint_q[202]`` at 292.9 ps against
   ``u_privilege_hold.checkpoint_q[491]`` at 294.2 ps). On the way to it
   the register trunk's east nets carried less capacitance than in R29
   (``clk_registers_east`` 14.73 fF against 15.10 fF), which fits less
   coupling once the bank branch left the M4 track beside them; this was
   read from the two reports, not traced further. The ECO had read this
   endpoint at +0.2 ps and repairs hold to 0 ps.

3. As 2, with the ECO's hold repair to 3 ps (``TOP_ECO_HOLD_MARGIN``). The
   ECO added three hold buffers beside the late clock buffer and routed 9
   nets again:

   ::

       eco: clk_banks_branch_west21038 from BUFx12f_ASAP7_75t_R to BUFx24_ASAP7_75t_R
       eco: clk_banks_branch_east21039 from BUFx12f_ASAP7_75t_R to BUFx24_ASAP7_75t_R
       eco: wires of 9 nets taken out
       eco: 5 instances added
       eco: worst setup 2.3 ps, worst hold 3.4 ps, 0 slew misses

   Final database: flow report setup 3.8 ps at SS, hold 1.1 ps at FF in
   func; own clock-net check 67.8 ps at SS. Sign-off's timing checks
   (``--only timing``, so not a sign-off) passed:

   ::

       PASS  slack        30 of 30 items passed
       figures: period_ns=1.111 setup_slack_ns=0.002104 hold_slack_ns=0.003078

These settings (``GRADE_CLOCK_RESIZE``, ``GRADE_ECO_CLOCK_MIN_LAYER = M5``,
``GRADE_ECO_HOLD_MARGIN = 3`` in ``flow/grade.mk``) are the grade's from
commit ``dcaf2ce`` on; release 1.1's ECOs take none of them. With them the
grade's row ``clock_slew.musette_itp_900.slow`` left ``signoff/pending``.

The picture ``runs/img/routed_top_900_r30.png`` shows try 3's final top
(signal wires by layer).

Not run
-------

- Full sign-off, the own checks and the hand-off of try 3's database by
  hand: they are part of release 1.2's make (R31), which builds the grade
  again from an empty folder with these settings.
- drc on try 2's database (stopped with the run).
- Release 1.1's tops keep 93.7 ps (A) and 93.5 ps (B) at the same feeds
  (R26); their databases stay as released, open in ``signoff/pending``.
