Musette-ITP interface specification
===================================

Musette-ITP predicts the targets of indirect branches for one core. Fetch sends
one lookup per cycle and gets back hit, a 46-bit target and a two-bit confidence
six cycles later. Retire trains one branch per cycle, the branch unit repairs
after a mispredict, and privilege events from the core hold tagged results out
after a privilege raise. This document gives everything that is visible at the
ports and registers, cycle by cycle, so that a testbench and a reference model
can be written from it. The implementation plan is in ``plan.rst``.

Conventions
-----------

Every port is sampled and driven on the rising edge of ``clk``, except the
AXI4-Lite ports, which use ``axi_clk``. ``axi_clk`` runs at half the rate of
``clk`` and its rising edges coincide with every second rising edge of ``clk``.
We number the rising edges of ``clk``. A transfer on a valid/ready interface
happens at an edge at which both are high. A lookup request that is not taken
may change or be withdrawn. A beat on a valid-only interface (training,
repair, privilege) happens at an edge at which its valid is high and
``itp_ready`` is high. Beats at edges where ``itp_ready`` is low are ignored.

Every output is driven from a register. All outputs hold their reset value while
their domain is in reset. While ``fe_rsp_valid`` is 0, ``fe_rsp_id``,
``fe_rsp_hit``, ``fe_rsp_target`` and ``fe_rsp_conf`` are 0. ``s_axi_rdata``
and ``s_axi_rresp`` are defined only while ``s_axi_rvalid`` is high, and
``s_axi_bresp`` only while ``s_axi_bvalid`` is high.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 850 MHz (1.176 ns)
   * - ``rst_n``
     - in
     - 1
     - Core-domain reset, asynchronous, active low
   * - ``axi_clk``
     - in
     - 1
     - AXI4-Lite clock, ``clk`` divided by 2 and in phase with it
   * - ``axi_rst_n``
     - in
     - 1
     - AXI-domain reset, asynchronous, active low
   * - ``itp_ready``
     - out
     - 1
     - The core domain is out of reset and its SRAMs are initialized
   * - ``fe_req_valid``
     - in
     - 1
     - Lookup request
   * - ``fe_req_ready``
     - out
     - 1
     - A lookup can be taken in this cycle
   * - ``fe_req_pc``
     - in
     - 47
     - Branch address ``[46:0]``
   * - ``fe_req_priv``
     - in
     - 2
     - Privilege level of the branch (0 lowest)
   * - ``fe_req_id``
     - in
     - 6
     - In-flight ID, allocated by fetch in sequence
   * - ``fe_rsp_valid``
     - out
     - 1
     - Response, one cycle per answered lookup
   * - ``fe_rsp_id``
     - out
     - 6
     - ID of the answered lookup
   * - ``fe_rsp_hit``
     - out
     - 1
     - A tagged entry supplied the target
   * - ``fe_rsp_target``
     - out
     - 46
     - Predicted target ``[46:1]``, zero on a miss
   * - ``fe_rsp_conf``
     - out
     - 2
     - Confidence of the hit entry, zero on a miss
   * - ``tr_valid``
     - in
     - 1
     - Training beat (retire of one lookup)
   * - ``tr_id``
     - in
     - 6
     - ID of the retired lookup
   * - ``tr_pc``
     - in
     - 47
     - Its branch address
   * - ``tr_priv``
     - in
     - 2
     - Its privilege level
   * - ``tr_target``
     - in
     - 46
     - Its resolved target ``[46:1]``
   * - ``rp_valid``
     - in
     - 1
     - Repair beat (mispredict)
   * - ``rp_id``
     - in
     - 6
     - Youngest lookup that stays valid
   * - ``rp_fix``
     - in
     - 1
     - The target of lookup ``rp_id`` itself was wrong
   * - ``rp_target``
     - in
     - 46
     - Its right target ``[46:1]``, used when ``rp_fix`` is 1
   * - ``pv_valid``
     - in
     - 1
     - Privilege event, sent when a change of level commits
   * - ``pv_level``
     - in
     - 2
     - The level now in force
   * - ``s_axi_*``
     - 
     - 
     - AXI4-Lite slave on ``axi_clk``, listed below
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 52
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 52
     - Scan chain outputs

The AXI4-Lite slave has a 12-bit address and 32-bit data. It has no ``PROT``
signals.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - Write address handshake
   * - ``s_axi_awaddr``
     - in
     - 12
     - Write byte address
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - Write data handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - Write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - Byte strobes
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - Write response handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - ``OKAY`` (0) or ``SLVERR`` (2)
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - Read address handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - Read byte address
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - Read data handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - Read data
   * - ``s_axi_rresp``
     - out
     - 2
     - ``OKAY`` (0) or ``SLVERR`` (2)

Lookup and response
-------------------

A lookup transferred at edge *n* is answered at edge *n* + 6: ``fe_rsp_valid``
is high in the cycle that starts at edge *n* + 6, with ``fe_rsp_id`` equal to
the lookup's ``fe_req_id``. Responses come in request order, one per cycle at
most, and have no backpressure. A lookup gets no response only when a repair
cancels it (see Repair) or a core reset comes before its response.

``fe_req_ready`` is high in the cycle that starts at edge *e* exactly when
``itp_ready`` is high in that cycle and fewer than 63 IDs are unretired after
edge *e*. The unretired count after edge *e* is ``(newest - retired) mod 64``,
where the beats of edge *e* are applied in this order:

1. a repair sets *newest* to ``rp_id``;
2. a training sets *retired* to ``tr_id``;
3. a lookup not cancelled by a repair at the same edge sets *newest* to
   ``fe_req_id``.

After a core reset *newest* and *retired* are both 63, so the first lookup
carries ID 0. Fetch allocates each new ID as the previous one plus 1 modulo 64,
and after a repair continues from ``rp_id`` plus 1. At most 63 IDs are in
flight, so the checkpoint of the newest retired ID is never overwritten while
a repair can still name it.

Hashes
^^^^^^

The bank, row and set functions are part of the interface because a testbench
needs them to place traffic in chosen banks and to predict aliasing. All
targets are ``[46:1]``; ``t[i]`` below is bit *i* of that vector.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Function
     - Definition
   * - ``bank(pc)``
     - ``pc[3:1] ^ pc[6:4] ^ pc[9:7]``
   * - ``row(pc)``
     - ``pc[10:4]`` (history SRAM row)
   * - ``htag(pc)``
     - ``pc[39:11] ^ {22'b0, pc[46:40]}`` (29 bits)
   * - ``key(pc, priv)``
     - ``{row(pc), htag(pc), priv}``, which names one branch at one level
   * - ``fold8(t)``
     - ``t[8:1] ^ t[16:9] ^ t[24:17] ^ t[32:25] ^ t[40:33] ^ {2'b0, t[46:41]}``
   * - ``pbits(pc)``
     - ``{pc[2]^pc[4]^pc[6]^pc[8]^pc[10]^pc[12], pc[1]^pc[3]^pc[5]^pc[7]^pc[9]^pc[11]}``
   * - ``set(pc, h, p)``
     - ``pc[10:4] ^ h[6:0] ^ h[13:7] ^ h[20:14] ^ h[27:21] ^ {3'b0, h[31:28]}
       ^ p[6:0] ^ p[13:7] ^ {5'b0, p[15:14]}``
   * - ``ttag(pc, h, p)``
     - ``pc[23:11] ^ pc[36:24] ^ {3'b0, pc[46:37]} ^ h[12:0] ^ h[25:13]
       ^ {7'b0, h[31:26]} ^ p[15:3]`` (13 bits)

A target history ``h[31:0]`` holds the last four targets of one branch, folded
to eight bits each, newest in ``h[7:0]``. Shifting a target *t* into it gives
``{h[23:0], fold8(t)}``. The path history ``p[15:0]`` is global. Every lookup
that is not cancelled at its own edge shifts it to ``{p[13:0], pbits(pc)}``, so
eight lookups refill it.

Prediction
^^^^^^^^^^

A lookup of ``pc`` at level ``priv`` goes to bank ``bank(pc)``. It reads the
path history *p* as it stood before its own shift, and the privilege hold (see
Privilege hold) decides its hold bit. In the bank it finds the newest target
history *h* of ``key(pc, priv)`` (see Bank state), then reads the four ways of
set ``set(pc, h, p)``. A way hits when it is valid, its tag equals
``ttag(pc, h, p)`` and its level equals ``priv``. The response has
``fe_rsp_hit`` = 1, the way's target and confidence when some way hits, the
hold bit is 0, ``CTRL.PRED_EN`` is 1 and the bank's update queue was below its
threshold (see Update queue). If two ways hit, the lower-numbered way wins.
Otherwise the response is a miss with target and confidence 0.

Bank state
----------

Each of the eight banks holds:

- a history table of 128 rows, each with valid, level, a target history and
  ``htag`` (one SRAM);
- a tagged table of 128 sets by 4 ways, each way with valid, level, a 46-bit
  target, a 2-bit confidence and a 13-bit tag (four SRAMs);
- the speculative history buffer (SHB) of ``SHB_DEPTH`` entries in program
  order;
- the update queue of 8 entries, each holding one history write and one tagged
  write.

Every row and way is invalid after the initialization that follows a core
reset.

Timing of a lookup in its bank
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A lookup transferred at edge *n* is in its bank during four cycles, named by
the edge that starts them:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - What the lookup sees and does
   * - *n* + 2 (B2)
     - Bypass decision. Search of the SHB and of the update queue for its key
       and its history row. History read.
   * - *n* + 3 (B3)
     - Choice of *h*. Tagged read of set ``set(pc, h, p)``. Tagged forwarding
       from the update queue.
   * - *n* + 4 (B4)
     - Way compare, way select and victim choice.
   * - *n* + 5 (B5)
     - Response leaves the bank. The lookup's SHB entry is written at the end
       of this cycle.

A training beat at edge *m* and a repair beat at edge *m* act in their banks in
cycle *m* + 2, with the same latency as a lookup.

Choice of the history
^^^^^^^^^^^^^^^^^^^^^

In B2 the lookup takes the first of these that exists:

1. the newest SHB entry with the lookup's key, among the entries present at the
   start of B2 and the entry that the lookup in B5 writes at the end of B2;
2. else the newest update-queue entry, present at the start of B2, that writes
   the lookup's history row;
3. else the history row as the SRAM holds it at the end of B2.

An SHB entry gives its history directly. A queue entry or the SRAM row gives
its history only when the row is valid and its ``htag`` and level match the
lookup's, and gives zero otherwise.

The SHB entry of a lookup L of one branch is written at the end of L's B5 and
can first be found by a lookup whose B2 is that same cycle. So a second lookup
of the same key transferred one or two edges after L indexes with the history
from before L, and one transferred three or more edges after L indexes with
L's history.

Tagged read and forwarding
^^^^^^^^^^^^^^^^^^^^^^^^^^

In B4 each way's content is the newest update-queue entry, present at the
start of B3, that writes that set and way, else the SRAM content at the end of
B3.

Victim choice
^^^^^^^^^^^^^

The record of every lookup names one way. On a hit it is the hit way.
Otherwise it is the lowest-numbered valid way whose tag equals ``ttag`` (a way
of another level or a held hit), else the lowest-numbered invalid way, else the
lowest-numbered way of least confidence.

The SHB entry
^^^^^^^^^^^^^

A lookup that was not bypassed and not cancelled writes an SHB entry at the
end of its B5 when the SHB held fewer than ``SHB_DEPTH`` entries at the start
of B5. When the SHB was full, it gets no entry and counts in ``NOSPACE``. A
bypassed lookup gets no entry and never counts in ``NOSPACE``. The entry
holds:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Value
   * - ID, key
     - the lookup's
   * - history
     - ``{b[23:0], fold8(t)}``, where *t* is the response's target (0 on a miss)
       and *b* is the history of the newest SHB entry with the same key present
       at the start of B5, else the history that the lookup indexed with
   * - set, tag
     - ``set(pc, h, p)`` and ``ttag(pc, h, p)`` of the lookup
   * - way
     - the record's way (see Victim choice)
   * - hit, confidence, target
     - as in the response, with hit, confidence and target 0 for a held lookup

A held lookup therefore counts as a miss in its entry and adds ``fold8(0)`` to
the chained history.

Update queue
^^^^^^^^^^^^

A lookup whose B2 starts with 4 or more entries in its bank's update queue is
bypassed. It does not read or search anything, it is answered as a miss, it
gets no SHB entry and it counts in ``BYPASSED``.

In each cycle the head of the queue is written to the SRAMs (its history write
and its tagged write together) when the queue holds an entry at the start of
the cycle and neither the lookup in B2 nor the lookup in B3 of that bank is a
lookup that was not bypassed. Cancelled lookups still hold their cycles,
except a lookup cancelled at its own edge, which never reaches its bank. The
head leaves the queue at the end of the cycle. So a bank whose lookups come in
every cycle keeps up to 3 writes queued until its lookups pause. Its lookups
see them by forwarding, so nothing of this shows at the ports. A training appends its entry at
the end of its B2 cycle. The queue holds at most 5 entries under any traffic
(4 at the threshold and one more while the last lookup admitted below it is in
B3), so its 8 entries never overflow.

Training
^^^^^^^^

A training beat at edge *m* retires, in every bank, every SHB entry whose ID is
``tr_id`` or older, at the end of cycle *m* + 2. Age is counted back from the newest accepted ID. In bank
``bank(tr_pc)`` it also appends one queue entry. Let *E* be the SHB entry of ID
``tr_id`` in that bank at the start of its B2 cycle, if there is one.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Case
     - Writes
   * - *E* exists
     - History row ``row(tr_pc)``: valid, ``tr_priv``,
       ``{E.history[31:8], fold8(tr_target)}``, ``htag(tr_pc)``.
       Tagged way ``E.way`` of set ``E.set``, with tag ``E.tag`` and level
       ``tr_priv``: see the next rows.
   * - *E* hit, right target
     - Target kept, confidence ``min(E.conf + 1, 3)``.
   * - *E* hit, wrong, confidence above 0
     - Target kept, confidence ``E.conf - 1``.
   * - *E* hit, wrong, confidence 0
     - Target ``tr_target``, confidence 0.
   * - *E* missed or was held
     - Target ``tr_target``, confidence 0.
   * - No *E*
     - History row ``row(tr_pc)``: valid, ``tr_priv``,
       ``{24'b0, fold8(tr_target)}``, ``htag(tr_pc)``. Tagged way *r* of set
       ``set(tr_pc, 0, 0)``: valid, ``tr_priv``, ``tr_target``, confidence 0,
       tag ``ttag(tr_pc, 0, 0)``, where *r* is the bank's replacement counter,
       which starts at 0 after reset and advances by one for every such
       training.

"Right target" compares the entry's predicted target with ``tr_target``. All
writes are computed when the training reaches its bank, from the entry as it
stands then, so two trainings of one way that are both queued write from their
own records and the second one wins.

The training of a lookup must come after its response (``tr_valid`` at an edge
after the response cycle), and ``tr_id`` must lie between the newest retired ID
and the newest accepted ID, both included. Fetch sends no training for a
cancelled lookup.

Repair
^^^^^^

A repair beat at edge *n* acts as follows:

- The lookup transferred at edge *n*, if any, is cancelled.
- Every lookup younger than ``rp_id`` and transferred at edges *n* - 3 to
  *n* - 1 is cancelled: it gets no response and no SHB entry.
- Younger lookups transferred at edge *n* - 4 or before have already left their
  banks. They are answered at edges up to *n* + 2, and fetch must ignore them.
- In every bank, every SHB entry younger than ``rp_id`` is dropped at the end
  of cycle *n* + 2. If ``rp_fix`` is 1 and the entry of ``rp_id`` is present,
  its history becomes ``{history[31:8], fold8(rp_target)}``. Its other fields
  stay, so training still compares against the target that was predicted.
- Path history and privilege state are restored from the checkpoint of
  ``rp_id`` (see Checkpoints), and *newest* becomes ``rp_id``.

When ``rp_id`` is the newest retired ID (before any training of the same
edge), every lookup in flight is younger than it, so the rules above cancel or
discard all of them, and ``EVENTS.RETIRED_REPAIR`` is set. Fetch tells the
discarded responses apart by their cycle, not by their ID, because the
redirected lookups reuse the IDs from edge *n* + 1 on. ``rp_id`` must lie between
the newest retired ID and the newest ID accepted before edge *n*. ``rp_fix``
must be 0 unless the response of ``rp_id`` came before edge *n*.

Privilege hold
--------------

The top keeps the level in force *L*, the level *P* before the raise that
started the current hold, the hold flag *H* and a count *C* of held lookups.
After reset all four are 0. A change of level comes from a privilege beat or
from a lookup, and acts at once:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Effect
   * - New level above *L* (raise)
     - If *H* is 0, *P* becomes *L*. Then *H* becomes 1, *C* becomes 0 and *L*
       becomes the new level. ``EVENTS.RAISE_SEEN`` is set.
   * - New level below *L* (return)
     - *L* becomes the new level. If it is *P* or lower, *H* becomes 0.
   * - New level equal to *L*
     - Nothing.

A lookup takes its own ``fe_req_priv`` as a new level, and a privilege beat its
``pv_level``, whichever comes first. So a lookup at a raised level is held even
when the privilege beat is still on its way, and a later beat of the same level
changes nothing. A lookup that is not cancelled is held when *H* is 1 after its
own change of level. It then counts: *C* increases by one, and when *C*
reaches 8, *H* becomes 0, and *C* stays at 8 until the next raise or
restore. So the first eight lookups after a raise are held and the ninth reads
a path history filled at the new level. Held lookups are answered as misses
and count in ``HELD``. A lookup is also answered as a miss, as if held, when
``CTRL.PRED_EN`` is 0 in its cycle 0 (the cycle that starts at its transfer
edge). Such a lookup does not count in ``HELD`` or in *C*. A lookup that *H*
holds counts in ``HELD`` and *C* whatever ``PRED_EN`` is.

The hold follows the reference document on re-enabling a prediction table
after an execution state switch: the tagged table is held out until as many
path-history updates as its history length have been made at the new level
(its section 5), the count rolls back with the history on a repair (section
8), and a return to the earlier level lifts the hold at once (section 9).

We let lookups lower the level too, not only privilege beats. Otherwise a
lookup that raised the level on a wrong path would leave it raised after the
repair, and the real raise later would start no hold.

Order within one edge
^^^^^^^^^^^^^^^^^^^^^

Beats at one edge act in this order: repair, privilege beat, training, lookup.
So a repair acts before a privilege event or a training of the same edge, and
a lookup at the same edge as a repair is cancelled and changes nothing.

Checkpoints
^^^^^^^^^^^

Every lookup that is not cancelled writes the checkpoint of its ID with the
path history after its own shift and *L*, *P*, *H* and *C* after its own
effects. Every change of level marks all 64 checkpoints as older than the
change and records the new level. A repair restores the path history and *L*,
*P*, *H* and *C* from the checkpoint of ``rp_id``. When that checkpoint is
older than the last change of level, the recorded level is then applied to the
restored state as a change of level, by the table above. Such a replayed raise
does not set ``EVENTS.RAISE_SEEN``, and the checkpoints stay marked. After a
core reset every checkpoint reads as the reset state: path history 0, *L*,
*P*, *H* and *C* 0, and the recorded level is 0.

Privilege beats report committed changes, so a repair never undoes one. The
replay keeps the level in force while the hold state stays true to the
restored path history. An example with three levels: a raise from 0 to 1 and
eight held lookups end the hold, a privilege beat raises to 2 (*P* = 1), and a
repair then names a lookup from before the first raise. Restoring only the
state recorded after the raise to 2 would let a return to 1 clear the hold
while the path history still holds level-0 shifts. With the replay, the
restored state is the held state of the first raise, the raise to 2 keeps
*P* at 0, and the return to 1 leaves the lookups held.

Reset and initialization
------------------------

``rst_n`` and ``axi_rst_n`` are asynchronous inputs, each synchronized inside
the block by two flip-flops of its own clock. In the numbering below, edge *j*
is the first edge of the domain's clock at which the reset input is sampled
low, and edge *k* the first at which it is sampled high again.

Core domain (``rst_n``)
^^^^^^^^^^^^^^^^^^^^^^^

- The core domain is in reset from edge *j* + 2 up to edge *k* + 1. At edge
  *j* + 2 every core register takes its reset value: ``itp_ready``,
  ``fe_req_ready`` and ``fe_rsp_valid`` go low, the SHBs, the queues, the
  checkpoints, the path history, the privilege state, the ID tracking, all
  lookups in flight, ``CTRL``, ``EVENTS`` and every counter take their reset
  values. No response is given for a lookup in flight.
- After reset each bank writes its 128 history rows and 128 tagged sets
  invalid, one row per cycle. ``itp_ready`` and ``fe_req_ready`` are first high
  in the cycle that starts at edge *k* + 131. The order of the rows is free,
  because no lookup reads a row before the last one is written.
- No beat is taken while ``itp_ready`` is low: the lookup port has
  ``fe_req_ready`` low, and training, repair and privilege beats are ignored.
- A core reset leaves the AXI domain running. The AXI slave takes no new
  address or data while the core domain is in reset: ``s_axi_awready``,
  ``s_axi_wready`` and ``s_axi_arready`` are low in every ``axi_clk`` cycle
  that starts at a ``clk`` edge from *j* + 2 to *k* + 1. A transfer already
  taken completes as usual, with ``SLVERR`` for an address with no register.
  A read returns the register's value at that time, and a write whose register change falls on an edge at which the core
  domain takes its reset is lost.

AXI domain (``axi_rst_n``)
^^^^^^^^^^^^^^^^^^^^^^^^^^

- The AXI domain is in reset from ``axi_clk`` edge *j* + 2 up to edge *k* + 1.
  At edge *j* + 2 the slave drops every transfer in progress, and its outputs
  are low in the cycles that start at edges *j* + 2 to *k* + 1. The readies
  can first be high in the cycle that starts at edge *k* + 2.
- An AXI reset alone leaves the predictor and every register's content
  unchanged, because the registers live in the core domain.
- ``axi_rst_n`` must be sampled low at two ``axi_clk`` edges at least.

AXI4-Lite slave
---------------

The slave takes one read and one write at a time, and reads and writes proceed
independently.

Reads. ``s_axi_arready`` is high in every cycle in which no read is in progress
and both domains are out of reset. When the address is taken at ``axi_clk``
edge *a*, the read data register is loaded at edge *a* + 1 and
``s_axi_rvalid`` rises there. ``s_axi_rvalid`` falls at the edge at which
``s_axi_rready`` is high, and ``s_axi_arready`` rises at that same edge. The
value returned is the register's value after the ``clk`` edge that falls
halfway between *a* and *a* + 1.

Writes. ``s_axi_awready`` is high while no write address is held, and
``s_axi_wready`` while no write data is held, in cycles in which both domains
are out of reset. Address and data can come in either order. Once both are
held, the write takes effect at the next ``axi_clk`` edge *w*, and
``s_axi_bvalid`` rises there. ``s_axi_bvalid`` falls at the edge at which
``s_axi_bready`` is high, and both readies rise at that edge. The register
changes at the ``clk`` edge that follows *w*.

A read and a write of the same register. A read whose address is taken at or
after edge *w* returns the new value. A read whose address is taken before *w*
returns the old value.

Bits 1:0 of the address are ignored. An address with no register gives
``SLVERR``, read data 0, and a write to it changes nothing. ``s_axi_wstrb``
enables each byte of a write. Writes to read-only registers are ignored and
answered ``OKAY``.

Registers
^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - Offset
     - Name
     - Access
     - Content
   * - 0x000
     - ``ID``
     - RO
     - ``0x49545001``
   * - 0x004
     - ``CTRL``
     - RW
     - Bit 0 ``PRED_EN``, reset 1. When 0, every lookup is answered as a miss
       and enters its SHB entry as a miss, as if held. Other bits read 0.
   * - 0x008
     - ``STATUS``
     - RO
     - Bit 0 ``itp_ready``, bit 1 *H*, bits 3:2 *L*, bits 5:4 *P*, bits 9:6
       *C*, bits 15:10 the unretired count. Other bits 0.
   * - 0x00C
     - ``EVENTS``
     - RW1C
     - Sticky. Bit 0 ``BYPASS_SEEN``, bit 1 ``NOSPACE_SEEN``, bit 2
       ``RAISE_SEEN``, bit 3 ``RETIRED_REPAIR``. Writing 1 clears a bit. An
       event in the same ``clk`` cycle as the clear leaves the bit set.
   * - 0x010
     - ``CMD``
     - WO
     - Writing 1 to bit 0 (``CLEAR_COUNTERS``) clears every counter once.
       Reads 0.
   * - 0x020
     - ``LOOKUPS``
     - RO
     - Lookups transferred, cancelled ones included
   * - 0x024
     - ``HITS``
     - RO
     - Responses with ``fe_rsp_hit`` = 1
   * - 0x028
     - ``HELD``
     - RO
     - Lookups held by the privilege hold
   * - 0x02C
     - ``TRAININGS``
     - RO
     - Training beats
   * - 0x030
     - ``REPAIRS``
     - RO
     - Repair beats
   * - 0x034
     - ``BYPASSED``
     - RO
     - Responses that were misses because the queue was at its threshold
   * - 0x038
     - ``NOSPACE``
     - RO
     - Responses whose lookup found its bank's SHB full

Counters are 32 bits and wrap. ``LOOKUPS``, ``HELD``, ``TRAININGS`` and
``REPAIRS`` count at the edge after their beat (*n* + 1), and ``HITS``,
``BYPASSED`` and ``NOSPACE`` at the edge after the response register is
loaded (*n* + 7). A counter that is cleared in a cycle in which it counts reads
1 afterwards. ``BYPASS_SEEN`` and ``NOSPACE_SEEN`` are set with their counters,
``RAISE_SEEN`` at the edge after the beat that raised, and ``RETIRED_REPAIR``
at the edge after the repair beat.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Lookup and queued write on one history row or one tagged set
     - The lookup sees the queued write when the write was in the queue at the
       start of B2 (history) or B3 (tagged). The queue head is written only in
       cycles that no live lookup needs, so a lookup never sees a half-done
       write.
   * - Same-branch lookups at distance 1, 2 and 3
     - At distance 1 and 2 the younger lookup indexes with the history from
       before the older one, and its SHB entry still chains on the older one's
       entry. At distance 3 it indexes with the older one's history.
   * - Repair and lookup at one edge
     - The lookup is cancelled and gets no response.
   * - Repair and training at one edge
     - The repair acts first. The training then retires and trains as usual,
       from its entry as fixed by the repair.
   * - Repair and privilege beat at one edge
     - The repair restores first, then the privilege beat acts.
   * - Privilege beat and lookup at one edge
     - The beat acts first, so a lookup at the level of a raising beat is
       the first held lookup.
   * - Training of an ID with no SHB entry
     - The row "No *E*" of the training table.
   * - SHB full
     - The lookup is answered normally, gets no entry and counts in
       ``NOSPACE``.
   * - Update queue at 4 or more entries
     - The bank's lookups are bypassed (answered as misses, no entry) while
       lookups in other banks go on. Fetch is never stalled by a bank.
   * - 63 IDs unretired
     - ``fe_req_ready`` is low until a training or a repair frees an ID.
   * - AXI write and read of one register
     - See AXI4-Lite slave. The order is set by the handshake edges.
   * - AXI read and write at one edge
     - They proceed independently. A read taken at the edge of the write's
       last handshake returns the old value.

Bank clock
----------

Each bank runs on a gated copy of ``clk``. The gate changes nothing at the
ports, but an idle bank whose clock keeps running costs the power of its clock
tree and its five SRAMs, so when the clock runs is part of this specification.
The five SRAMs of a bank are clocked by the bank's clock.

From the first core reset on, a bank's clock has an edge at edge *e* of
``clk`` exactly when the bank has work in the cycle that ends at *e*, or
``scan_en`` is high in that cycle. The bank has work in these cycles:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Work
     - Cycles with work
     - Edges of the bank's clock
   * - Lookup transferred at edge *n*, bypassed or not, in its bank
     - *n* + 2 to *n* + 5 (B2 to B5)
     - *n* + 3 to *n* + 6
   * - Such a lookup cancelled by a repair beat at edge *r*
     - *n* + 2 to *r* + 2
     - *n* + 3 to *r* + 3
   * - Training beat at edge *m*, in every bank
     - *m* + 2
     - *m* + 3
   * - Repair beat at edge *r*, in every bank
     - *r* + 2
     - *r* + 3
   * - Update queue entries
     - every cycle that starts with the queue not empty
     - the edge that ends each such cycle
   * - Core reset, sampled low at edge *j* and high at edge *k*, and the
       initialization walk, in every bank
     - *j* + 2 to *k* + 129
     - *j* + 3 to *k* + 130

A lookup cancelled at its own edge never reaches its bank and gives it no work.
A training's queue entry is in its bank's queue from cycle *m* + 3 and leaves
at the end of the cycle in which it is written (see Update queue), so the
trained bank's clock also has edge *m* + 4. Privilege beats, AXI4-Lite
transfers and the lookups of other banks give a bank no work. While
``scan_en`` is high, every bank's clock runs at every edge.

For example, a lookup at edge 200 with nothing else in flight runs its bank's
clock at edges 203 to 206. A training at edge 300 with empty queues runs all
eight clocks at edge 303 and the trained bank's clock again at edge 304.

The queue holds at most 5 entries and writes one per cycle once no lookup
holds the SRAMs, so every bank's clock is stopped from the tenth edge after the
last lookup, training or repair beat (edge *m* + 10 after a last beat at *m*)
until the next beat or reset. After a core reset the first stopped edge is
*k* + 131, where ``itp_ready`` rises.

Partition interface
-------------------

The top broadcasts each lookup, training and repair to the eight instances of
``itp_bank`` from a register, one cycle after the port register. Each bank
registers every input at its edge. The bank's outputs in B5 go to the merge.
Every bank signal is in the ``clk`` domain, and ``rst_n`` of the bank is the
top's synchronized reset, delayed by one register.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Clock, synchronous active-low reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 6, 6
     - Scan
   * - ``lk_valid``
     - in
     - 1
     - Lookup for this bank
   * - ``lk_pc``, ``lk_priv``, ``lk_id``
     - in
     - 47, 2, 6
     - Lookup fields
   * - ``lk_hold``
     - in
     - 1
     - Held lookup (hold bit or ``PRED_EN`` = 0)
   * - ``lk_path``
     - in
     - 16
     - Path history before the lookup's shift
   * - ``tr_valid``, ``tr_sel``
     - in
     - 1, 1
     - Training beat for every bank, and this bank trains it
   * - ``tr_id``, ``tr_pc``, ``tr_priv``, ``tr_target``
     - in
     - 6, 47, 2, 46
     - Training fields
   * - ``rp_valid``, ``rp_id``, ``rp_fix``, ``rp_target``
     - in
     - 1, 6, 1, 46
     - Repair fields
   * - ``id_newest``
     - in
     - 6
     - Newest accepted ID before the beats of this broadcast, for ages
   * - ``rs_valid``, ``rs_id``, ``rs_hit``, ``rs_target``, ``rs_conf``
     - out
     - 1, 6, 1, 46, 2
     - Response in B5, zero when ``rs_valid`` is 0. ``rs_valid`` is 0 for a
       lookup that a repair cancels.
   * - ``rs_bypass``, ``rs_nospace``
     - out
     - 1, 1
     - The response counts in ``BYPASSED`` or ``NOSPACE``
   * - ``init_done``
     - out
     - 1
     - The bank has finished its initialization walk. First high in the cycle
       that starts 127 edges after the first edge at which ``rst_n`` is
       sampled high (the top's edge *k* + 130).
