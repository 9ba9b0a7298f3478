Musette-ITP
===========

Musette-ITP is the two-level indirect branch target predictor of one core of a
96-core server processor. Fetch sends one lookup per cycle (47-bit branch
address, privilege level and in-flight ID) and gets back hit, a 46-bit target
and a confidence six cycles later. Eight hardened bank partitions
(`itp_bank`), chosen by a hash of the branch address, hold the per-branch
target histories, the speculative history buffers and the four-way tagged
target banks in 40 SRAMs. The top level (`musette_itp`) on a spine between
them holds the path history, the per-ID checkpoints, the privilege hold and
the AXI4-Lite registers. The target is ASAP7 at 850 MHz.

![Routed top level](runs/img/routed_top_r16.png)

Revision A of both levels is **signed off** at the slow corner. Run R19
built both levels and both revisions in one make from an empty build folder
at commit `4d28cb0`, and every A database came out byte for byte as in R16
and R17. Its `signoff run --release` runs, which the make itself ran, give
SIGNOFF PASS on the bank (`itp_bank`, 29 checks) and on the top
(`musette_itp`, 31 checks), and the project's own checks pass on A's final
netlists and databases (see `runs/r19_clean_make.rst`).

Revision B, reached by ECO from the routed A databases, gives SIGNOFF PASS
under `--release` in the same make on the bank (`itp_bank_b`, 30 checks) and
on the top (`musette_itp_b`, 32 checks), with 0.47% and 0.36% of the
instances changed. It is still **not signed off**, because the project's own
check of the frozen clock wiring fails on both levels: the ECO route moves
the wires of 27 of the bank's 440 clock nets and 7 of the top's 401. Run R18
held the clock tree through the ECO and kept every clock wire, but the held
wires then broke spacing rules against the new signal wires, so B keeps the
R16 route and the miss stands in `signoff/pending`. A fourth attempt (runs
R20 and R21) missed in the same way; a fifth (R23) cleared the bank's
markers by hand and is in B's flow since `d3955f2`, which no make has run.

Release 1.0 is commit `4d28cb0`, the commit of run R19, whose figures the
table below gives, and it is **not signed off**. `make signoff` ran there
from an empty build folder without a stop and without a target run by hand:
the four sign-off configurations gave SIGNOFF PASS under `--release`, the
own checks of revision A and the hand-off passed, and the make failed only
on revision B's own check of the frozen clock wiring (`frozen_wires_b` in
`signoff/pending`). The top's global-route estimate also misses its aim
(`grt_estimate_top`), which no sign-off figure depends on. The commits
from `4d28cb0` to `ea9da11` change the testbench, the own checks and the
documents, and leave every stage of the flow as it was there (run R22
rebuilt R19's databases from them); `d3955f2` changes revision B's ECO
stages.

Release 1.1 has not been made, and release 1.0 stays the current release.
Release 1.1 was to hold revision B's clock wiring to A's and pass one `make
signoff` as a whole. Run R21 held B's clock tree through the ECO (commit
`e351b48`), and no clock wire of the bank moved, but the B bank failed
sign-off on the same 19 corner-spacing and end-of-line markers as R18, so
B's flow went back to release 1.0's route (`b0c2b30`). With that route, run
R22 ran `make signoff` at commit `ea9da11` from an empty build folder: every
database of both revisions came out byte for byte as R19's, the four
sign-off configurations gave SIGNOFF PASS under `--release` with R19's figures, and the own checks of A passed; the
make failed on B's own check of the frozen clock wiring alone (27 and 7
clock nets moved), as release 1.0's did.
R22 was killed once by the kernel for want of memory, while experiments ran
beside it, and was started again in the same build folder (see
`runs/r22_clean_make.rst`). Run R23 then cleared the markers of R21's held
B bank by hand: routed again with the clock nets of the markers as regular
wiring, their signal nets left no marker and no clock wire moved, and
sign-off's `routing` and `drc` passed on the bank. Commit `d3955f2` makes
that B's flow again, with the step as its last ECO stage, but no make has
run it and the held top has never been signed off, so `frozen_wires_b`
stays in `signoff/pending`. Since `4d28cb0` the testbench checks each bank's
clock bank by bank and the `scan_en` term, the own checks report the top's
figures for chip integration, and the flat timing check counts the port
delays from the mean arrival on annotated wires.

The RTL is frozen at commit `5ee56f8` (see `doc/plan.rst`, RTL freeze). A
later change of the RTL needs a reason from a report, a review finding or a
failing test, given in its commit.

Targets and results
-------------------

Figures come from run R19 (`runs/r19_clean_make.rst`), which built both
levels and both revisions in one make from an empty build folder and gave
R16's databases byte for byte, so R16's flow figures and records stand for
it. Run R22 built R19's databases of both revisions again, byte for byte,
and its verdicts print R19's figures. Function figures come from runs S2 to S5, and the own checks ran on R19's
databases. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV,
hold also at the fast corner, on extracted parasitics. Revision B is judged
with 10 ps of hold uncertainty and 120 ps of signal transition. SRAM timing
rests on the kit's typical-only view of `fakeram7_128x64`, derated by 10%,
and SRAM power on the specification's 1.5 mW per SRAM, so SRAM paths, power
and drop are estimates.

| Target | Specification | Revision A | Revision B | Run | State |
| --- | --- | --- | --- | --- | --- |
| Setup WNS, every mode | 0 ps or more | bank +7.5 ps, top +10.3 ps; flat +3.9 ps | bank +7.7 ps, top +11.3 ps; flat +4.7 ps | R16, R19, own flat timing | met |
| Hold WNS, slow and fast | 0 ps or more, 5 ps uncertainty (B: 10 ps) | bank +10.0 ps, top +3.5 ps (fast); flat +3.5 ps (fast) | bank +5.1 ps, top +1.4 ps (fast); flat +1.4 ps (fast) | R16, R19, own flat timing | met |
| Max transition, signal and clock | 160 ps (B: 120 ps), 80 ps | bank 154.7 ps, top 155.1 ps; clock pins at most 56.2 ps (top, TT), 21.2 ps (bank) | bank 120.0 ps (at the limit), top within 120 ps (sign-off's `electrical`) | R16, R19 | met |
| Clock skew | 100 ps | flat over all `clk` registers 79.1 ps (slow), 42.5 ps (fast) over 29,356 registers; bank alone 15.0 ps at its ports | flat 77.7 ps (slow), 41.5 ps (fast) | own flat timing on R16 and R19 | met |
| Port registers from their level's mean arrival | 50 ps | bank 15.0 ps, top 30.2 ps | as A (clock tree frozen) | R16 | met |
| Static IR drop at SS | 2% per rail: 0.5% bank, 1.5% top | bank 0.378% on VDD (2.38 mV), 0.413% on VSS (2.60 mV); top 0.814% on VDD (5.13 mV), 0.833% on VSS (5.25 mV); sums 1.19% and 1.25% | grid frozen; bank 0.378% and 0.413%, top 0.81% and 0.83% | R15, R16, R19 | met |
| Power on the workload at SS | estimate, no limit | bank 26.19 mW, top 217.0 mW with its eight banks | bank 26.19 mW, top 217.0 mW | R16, R19 | recorded |
| SLVT share of cells | 32% at most | 0% (RVT and LVT only) | 0% | own cell-share check | met |
| Hold buffers | 8% of cell area at most | bank 1.85%, top 2.42%, whole design 1.90% | bank 1.84%, top 2.44%, whole design 1.90% | own cell-share check | met |
| Instances changed by the B ECO | 3% of each level at most | | bank 0.47% (62 added, 30 resized, 10 moved, by sign-off's frozen figures), top 0.36% by the same figures and 63 of 19,261 (0.33%) by the own count; the bank 92 (0.42%) by the own count | R16, R19, own count | met |
| Frozen clock tree (B) | as revision A | | cells, places and sinks as A (sign-off's `frozen`); wires of 27 of the bank's 440 and 7 of the top's 401 clock nets moved by the ECO route; held through the ECO, the bank kept all 440, but its sign-off failed on 19 routing markers; with those markers' nets routed again by hand, 0 markers, all 440 kept, sign-off `routing` and `drc` pass on the bank | R17, R18, R19, R20, R21, R22, R23, own wiring check | open |
| Lookup and training rate | 100% | 100% and 100% | same netlist function | S2, R16 | met |
| Cells, bank and top | about 19,000 and 14,000 | 19,190 and 13,036 at synthesis | same | R16 | bank 1% over, top under |
| Bank outline, utilization | 2:1, 52%, die at most 9,230 um2 | 134.028 x 68.850 um (9,227.8 um2, 1.95:1), 55.4% routed | frozen | R16 | met |
| Die outline | about 3:1, channels 12 um at most, die at most 113,250 um2 | 593.244 x 190.890 um (113,244 um2, 3.11:1), channels 10.26 um | frozen | R16 | met |
| Keep-out, pins, orientation, chains | as the plan gives them | the floorplan check passes 42 items on both final databases | see run R16 | own floorplan check on R16 | A met |
| Scan | full scan, every chain shifts | 6 bank chains and 52 top chains flushed from three starts | 6 and 52 chains flushed on the B netlists | own scan shift check | met |
| Four-state after reset | no control output unknown | none, `itp_ready` at cycle 130 | same RTL | own four-state run | met |
| B-rule exposure | under 2% of each level | bank 0.23%, top 0.18% | | own count on R16 | met |
| Coverage | 90% lines and branches | 100% and 100% (top 502 lines, 234 branches; bank 248 and 132) | same | R16 | met |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 and 20 of 20 (top bench), 29 of 30 and 20 of 20 (bank) | same | S4, S5, R16 | met |
| Sign-off | SIGNOFF PASS | bank PASS, top PASS, both with `--release` | bank PASS, top PASS, both with `--release` | R19, R22 | met; B's own wiring check open |

Known weaknesses
----------------

- A lookup that finds its bank's SHB full gets no entry, and its training
  then writes out of context (design review, row 27). The sustained workload
  loses the entry of 67% of its lookups at the depth of 11 (run S3). This
  costs hits and not rate, and the loss on real code has not been measured.
- SRAM timing rests on the kit's typical-only view, derated by 10%, and SRAM
  power on the specification's 1.5 mW per SRAM, so SRAM paths and the IR
  figures are estimates.
- `b4_match_tail[2]` inverted is an equivalent mutant. Bit 2 of the tail
  copy that B4 gives the way selects has no function, because a lookup that
  is not bypassed sees at most four queued writes. `make mutant-proofs`
  proves by k-induction on `itp_bank` that it changes no output (design
  review, row 29, run S4). Sign-off still counts it as a survivor.
- `walk_row[3]` inverted on the history SRAM address is an equivalent
  mutant of the bank's draw. It changes only the order in which the
  initialization walk clears the rows, which no lookup can see. `make
  mutant-proofs` proves this on the arbiter (design review, row 30, run S5),
  and sign-off still counts it as a survivor.
- Revision B's ECO route of release 1.0 moves the wires of some clock nets
  beside the nets that it touches (27 of the bank's 440 and 7 of the top's
  401 in R16, R17, R19 and R22). The tree's cells, places and sinks are
  unchanged, so sign-off's `frozen` check passes, but the project's own
  wiring check fails and stands in `signoff/pending`. Holding the clock nets
  as special wiring through the ECO keeps every clock wire, but the router
  does not check corner spacing and end-of-line rules against special
  wiring, nor see such markers in the session of the route, and the bank
  failed sign-off on 19 of them in runs R18 and R21. Read in a session of
  its own, the router's check finds them (20 on R21's bank), and routing
  their signal nets again in another session, with those clock nets as
  regular wiring, cleared all 20, kept every clock wire and passed sign-off's
  `routing` and `drc` on the bank, by hand (run R23). Since `d3955f2` B's
  flow holds the clock tree again and ends its ECO with that step (the
  `cleared` stage), but no make has run that flow: the stage has not run to
  its end, the held top has not been cleared or signed off, and B's figures
  in `runs/signoff.csv` are those of the plain route, which the held flow
  changes (R21's bank: 0.447% of instances changed against 0.470%), so a
  `--release` run of the held B needs them written again with `--record`.
- The testbench checks each bank's clock bank by bank, and the `scan_en`
  term in one run of its own on the RTL (`make bench-scan-clock`), since
  raising `scan_en` shifts the chains of a netlist and sign-off's gate-level
  runs cannot take it. While a bank's update queue may still hold a write,
  the check allows its clock to run or stop, because the bench does not see
  the queue, so a bank that stops with a write pending, or runs a few edges
  too long after a training, is not seen. The gate closing again after
  `scan_en` falls is not checked.
- The flat timing check picks the register whose arrival stands for the
  flat mean on annotated wires, but in shift mode it does so while the SDC
  still holds the bank clock gates' test pins, so most bank registers are
  unclocked at that moment. Its shift-mode port figures, which it reports
  and does not judge, are therefore about 12 ps optimistic for hold.
- The six-line block that holds assertions off until the first reset repeats
  in six RTL modules. The RTL is frozen, so it stays. The two mutant proof
  harnesses in `tests/cases/mutants/` repeat the same block and each copy
  the port list of the unit that they compare, and the filler list repeats
  in `flow/eco.tcl` and `flow/detail_route.tcl`, where a change would
  rebuild revision A's stages.
- The top's global-route estimate still reads the hand-built clock trunk and
  short nets high. Over the 100 worst paths of R13's final database it lies
  20.6 ps from extraction on average and 73.4 ps at most (10 ps was aimed
  at), and it reads `fe_req_valid` to `fe_req_ready` at -0.8 ps against
  +27.9 ps extracted (run R14). On R17's final top the figures are 23.8 ps
  and 77.4 ps, with the worst path at -5.2 ps estimated and +10.3 ps
  extracted. Detailed routing starts from -10 ps. Four per-layer settings
  were tried, and the miss stands in `signoff/pending`.
- The top's Liberty views give the `clk` pin a `max_clock_tree_path` at TT
  and FF that is only the network delay to a bank's clock pin (154.3 ps at
  FF, where that sink's latency with the bank's own tree is 339.9 ps), since
  OpenSTA's `write_timing_model` leaves a block's internal clock tree path
  out of the value it writes; at SS the value is a top register's (597.0 ps,
  without the SDC's derate). `doc/integration.rst` (Views) gives the trace,
  and the chip should take the latency from its clock table.
- DRC covers a sample of each die, because the `signoff` command checks
  ASAP7 layouts in 10 um windows, 36 of them or a fifth of the die,
  whichever is more: 36 of the bank's 98 windows and 240 of the top's
  1,200. No level has had a full-die DRC. The top's stock markers rose
  from 212,315 (R13) to 387,059 (R16, R17, R19), all of it in via enclosure
  rules of the grid (V2 to V7) and M5 width, after R15 doubled the M6 to M8
  via stacks and gave the banks M5 straps (run R17).

Building and testing
--------------------

The project needs the tools installed on the team's ASAP7 machine:
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python
3, SymbiYosys with Yices, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, and `signoff`, the sign-off command that judges
every level. Murphi models need `rumur`. The flow's SDCs source the `signoff`
command's SDC helpers; the hand-off SDCs that `make handoff` writes stand
alone.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | The test command: installs what it needs and runs `make ci` |
| `make ci` | Model tests, vector check, the four-state run and its bad case, the mutant proofs and their bad cases, the bench on RTL copies that carry the bank's caught survivors or a bank clock fault, the bank clocks with `scan_en` raised, `signoff` lock, design, bench, coverage and mutants at both levels, both levels placed (the top through global placement and scan stitching), `signoff --early` on both levels, the floorplan and scan check and its bad case |
| `make` | Revision A of both levels through GDS and their views: GDS, LEF, Liberty at each corner, netlist, SPEF and SDC, in `build/itp_bank/views/` and `build/musette_itp/views/` |
| `make b`, `b-bank`, `b-top` | Revision B by ECO from A's final databases, in `build/itp_bank_b/` and `build/musette_itp_b/`, with the same views |
| `make signoff` | Both revisions of both levels, then `signoff` on the four configurations (each top after its bank), the own checks of both revisions and the hand-off; each verdict is kept in `build/verdicts/`. `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars and compares the figures with that file; `signoff` takes only one of the two in a run |
| `make verdicts` | The verdicts on file, without running anything |
| `make own-checks` | Revision A: scan shift through every chain of both final netlists, flat timing and flat clock skew across the hierarchy, SLVT and hold-buffer shares, the B-rule count, the floorplan check on the final databases, the four-state run, and the top's figures for chip integration (`make integration-top`: clock crossings, input paths, port registers) |
| `make own-checks-b` | Revision B: the settings check of the B constraints, scan shift, flat timing and skew, cell shares, the count of added, resized and moved instances against 3%, the frozen grid and clock wiring, the floorplan check and the integration figures (`make integration-top-b`), in `build/checks_b/` |
| `make handoff` | Each level and revision in `build/handoff/LEVEL_REV/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner, standalone SDCs for func and shift at each corner, timing reports and the IR reports at SS |
| `make place-bank`, `cts-bank`, `route-bank`, `gds-bank`, `views-bank` | The bank by stage (`build/itp_bank/`) |
| `make place-top`, `cts-top`, `grt-top`, `route-top`, `gds-top`, `views-top` | The top by stage (`build/musette_itp/`); detailed routing starts only from a global route with no overflow and setup within `TOP_ROUTE_GATE_PS` |
| `make correlate-top` | The global-route estimate against extraction on the top's final database, path by path |
| `make bench` | All testbench runs in Verilator, and the bank clocks with `scan_en` raised (`make bench-scan-clock`) |
| `make four-state` | Icarus run from unknown state: no control output unknown after reset |
| `make mutant-proofs`, `mutant-proofs-bad` | The proofs that `b4_match_tail[2]` inverted and `walk_row[3]` inverted on the history address are equivalent mutants, and the same proofs with tail bit 0 inverted and walk bit 3 stuck at 0, which must fail |
| `make mutant-bench-bad` | Bench runs on copies of the RTL that carry the SHB drop-pointer and way-select survivors of run S5, a bank clocked by its neighbour's work and a clock gate without `scan_en`; each must fail, the last two on the bank clock check |
| `make scan-shift-bad`, `flat-timing-bad`, `cell-share-bad`, `four-state-bad`, `check-floorplan-bad`, `b-settings-bad`, `eco-count-bad`, `frozen-wires-bad` | Each own check on a bad input, which must fail |
| `make vectors` | Regenerates the bench vectors from the reference model |
| `make workload-depths` | The workload at `SHB_DEPTH` 8 and 24 |
| `make model` | The Murphi protocol models (outside CI) |

`build/` may be a link to a cache folder. Every stage is redone when the
content of its inputs changes.

Documents
---------

- `doc/plan.rst`: the implementation plan, with pipeline, memories, clocks,
  floorplan and the derivation of the main sizes and margins.
- `doc/interface.rst`: ports, registers and behaviour, cycle by cycle.
- `doc/design_review.rst`: the review findings, their fixes and their tests.
- `doc/integration.rst`: what chip integration needs to place and close the
  block: outline, pins, keep-out, power and the drop shares, clocks, resets,
  scan, port budgets, revisions A and B, and the hand-off views.
- `runs/`: the table of runs, a record of each run that decided something, and
  `runs/signoff.csv`, the sign-off figures that `signoff run --record` wrote.
