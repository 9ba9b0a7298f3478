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
the AXI4-Lite registers. The target is ASAP7 at 850 MHz. Revision B is
reached from the routed revision A by ECO.

<img src="runs/img/routed_top_r33.png" width="640" alt="Routed top level of revision A, run R33">

Release
-------

**This commit** (`e2e4b73` and the records after it) is signed off by
`signoff` on all six configurations with `--record`, but it is not a
release: its databases were built in R32's build folder by the stages that
changed (run R33, `runs/r33_far_sinks_route_markers.rst`), no make of it
has run from an empty folder, and the grade's own checks fail on one item.
Since `0cb476a` the RTL's assertion guards arm only once `rst_n` has held
low for four edges, the SRAM's setup and hold checks take the 10% derate
that its delays take, and the four-state run clocks `axi_clk` on the rising
edges of `clk` (R32). Since `86c81fa` every top's clock tree gives sinks far
from their tree buffer a buffer of their own, the ECO's routes clear their
own markers, and revision B's `cleared` stage routes beside every clock net
as fixed wiring (R33).

| Configuration | R33 result (`--record`) |
| --- | --- |
| `itp_bank` | SIGNOFF PASS: setup +13.3 ps, hold +11.6 ps (FF), 26.13 mW, drop 0.433%, release 1.1's outline (R32's database) |
| `musette_itp` | SIGNOFF PASS, 30 passed: setup +21.3 ps, hold +5.4 ps (FF), 216.5 mW, drop 0.83%; register clock pins at most 34.1 ps at TT (60 ps); port registers within 53.1 ps of their mean at SS (58.8 ps) |
| `itp_bank_b` | SIGNOFF PASS, 29 passed, `frozen` among them: setup +16.3 ps, hold +6.9 ps (FF, 10 ps uncertainty), 26.13 mW |
| `musette_itp_b` | SIGNOFF PASS, 31 passed, `frozen` among them: setup +13.5 ps, hold +1.3 ps (FF, 10 ps uncertainty), 216.5 mW, drop 0.83%; register clock pins at most 34.1 ps at TT |
| `itp_bank_900` | SIGNOFF PASS: setup +9.5 ps, hold +9.7 ps (FF), 27.35 mW, drop 0.462% (R32's database) |
| `musette_itp_900` | SIGNOFF PASS, 30 passed: setup +10.5 ps, hold +4.4 ps (FF), 227.2 mW, drop 0.87%; register clock pins at most 49.4 ps at TT |
| Own checks of A | pass: flat setup +14.2 ps, hold +5.5 ps (FF), flat skew 83.2 ps; every clock-net pin within 69.6 ps at SS (80 ps) |
| Own checks of B | pass: flat setup +6.8 ps, hold +1.3 ps (FF, 10 ps uncertainty); every clock wire and the grid as A's (432 bank and 371 top clock nets); the ECO touched 0.24% (bank) and 0.29% (top) of the instances; every clock-net pin within 69.6 ps at SS |
| Own checks of the grade | FAIL on one item: the grade bank's final cells fill 56.1% of its core, where the floorplan check allows 48 to 56% around the specification's 52% (every other check passes; R31's grade bank, built before the SRAM's hold checks were derated, passed it) |
| Hand-off | every level and revision collected (`make handoff-LEVEL_REV` for each, after its sign-off) |

Release 1.1 and release 1.2's grade stay at their commits, below; a make
of this commit gives other databases, since the bank's SDC changed.

**Release 1.2** (release 1.1 and a 900 MHz grade of both levels beside it)
is **not signed off**. Its make (run R31, commit `27de4c3`) ran from an empty
build folder in 3 h 58 min without a stop (`runs/r31_release_1_2_make.rst`).
Release 1.1's seven database digests came out unchanged
(`runs/release_1.1.md5`); `itp_bank`, `musette_itp`, `itp_bank_b`,
`musette_itp_b` and `itp_bank_900` passed sign-off under `--release`; every
own check of both revisions and of the grade, and the hand-off of all six
levels and revisions, passed. The grade's top failed sign-off on one
check, `gatesim`: with two of its three random starts, every gate-level run
stops 3 ns in on a bank's assertion, because the bank's reset guard arms on
one of the arbitrary values that its `rst_n` takes at power-up before the
real reset arrives (review row 44, `musette_itp_900:gatesim` in
`signoff/pending`). Its fix changes frozen RTL and has not been made; every
other check of the grade's top passed, timing, drc and lvs included.

The grade builds release 1.1's RTL, outlines, pins, macro places and power
grid again at 1.111 ns with revision B's rules and SLVT in repair (`make
grade`, `flow/grade.mk`, configurations `itp_bank_900` and
`musette_itp_900`). Its top closes with two ECO edits on release 1.1's
clock trunk: the fetch ready register is clocked through a buffer of its
own (R29), and both branch buffers of the bank trunk become `BUFx24`, their
nets routed again from M5, with hold repaired to 3 ps (R30), which brings
the bank clock feeds from 88.1 ps to 67.8 ps at SS against 80 ps. In R31,
under `--release`, the grade's bank passed sign-off (setup +3.1 ps, hold
+10.3 ps, 27.3 mW on the workload at SS), and its top read setup +2.1 ps,
hold +3.1 ps at FF, 227.0 mW with eight banks and a drop of 0.85% (VDD) and
0.87% (VSS); every own check of the grade passed.

**Release 1.1** is commit `21bdaf4` (run R25) and is **signed off**. One
`make release` ran there from an empty build folder without a stop:
SIGNOFF PASS under `--release` on `itp_bank`, `musette_itp`, `itp_bank_b`
and `musette_itp_b`, every own check of both revisions and the hand-off
passed, and every A database came out byte for byte as R19's (see
`runs/r25_release_make.rst`). Release 1.2's make checks release 1.1's seven
database digests (`runs/release_1.1.md5`, B's recorded in R26 before any
shared script changed) against its own build. Release 1.0 is commit
`4d28cb0` (run R19), not signed off, since its B ECO route moved the wires
of 27 of the bank's 440 clock nets and 7 of the top's 401; release 1.1's B
flow holds A's clock wires through the ECO stages and ends with a `cleared`
stage.

A review of the grade found that nothing measured the specification's 80 ps
on clock nets inside the tree. The own check `make clock-slew` finds
release 1.1's tops at 93.7 ps (A) and 93.5 ps (B) at the inputs of the bank
clock buffers (R26). Release 1.1's databases stay as released. From
`0cb476a` every top's ECO gives the branch buffers a `BUFx24`, and R32's A
top read 75.9 ps there.

What stays open: `grt_estimate_top` in `signoff/pending` (the top's
global-route estimate lies about 20 ps from extraction; no sign-off figure
depends on it), and the held B's flat setup margin, met at +0.9 ps against
+4.7 ps with release 1.0's route, whose cause is not traced. The RTL was
frozen at `5ee56f8` and changed once since, at `0cb476a` for the reset
guards (`doc/plan.rst`, RTL freeze). The history of the work
is in `runs/runs.rst` and the run records beside it.

Targets and results
-------------------

Revision A's figures come from R19, whose databases equal R16's, R22's and
R25's byte for byte; revision B's come from R19 (release 1.0's route) and,
where named, from R24 and R25 (clock tree held, release 1.1). Function figures come from runs S2 to
S5. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, hold also
at the fast corner, on extracted parasitics; B is judged with 10 ps of hold
uncertainty and 120 ps of signal transition. SRAM timing rests on the kit's
typical-only view of `fakeram7_128x64`, derated by 10%, and SRAM power on
the specification's 1.5 mW per SRAM.

| Target | Specification | Revision A | Revision B | 900 MHz grade (B rules) | Run | State |
| --- | --- | --- | --- | --- | --- | --- |
| Setup WNS, every mode | 0 ps or more | bank +7.5, top +10.3, flat +3.9 ps | R19: bank +7.7, top +11.3, flat +4.7 ps; R25: bank +8.3, top +10.8, flat +0.9 ps | bank +3.1, top +2.1 ps, flat +5.7 ps (R31) | R19, R24, R25, own flat timing | met |
| Hold WNS, slow and fast | 0 ps or more, 5 ps uncertainty (B 10 ps) | bank +10.0, top +3.5, flat +3.5 ps (FF) | R19: bank +5.1, top +1.4, flat +1.4 ps; R25: bank +4.9, top +1.2, flat +1.2 ps | bank +10.3, top +3.1 ps, flat +6.0 ps (FF, 10 ps uncertainty; R31) | R19, R24, R25, own flat timing | met |
| Max transition | 160 ps (B 120 ps) signal, 80 ps clock | bank 154.7, top 155.1 ps; register clock pins at most 56.2 ps; tree: bank 60.8 ps, top 93.7 ps at the bank clock feeds (R26) | bank 120.0 ps, top within 120 ps; tree: top 93.5 ps (R26) | signal within 120 ps (R27, R29); clock: bank 60.2 ps (R27), top 67.8 ps at the bank clock feeds (R30) | R19, R26, R30, own clock-net check | signal met; clock met in the grade, not met at release 1.1's top feeds (open) |
| Clock skew | 100 ps | flat 79.1 ps (SS), 42.5 ps (FF) over 29,356 registers | flat 77.7 ps, 41.5 ps | flat 76.2 ps (SS), 35.2 ps (FF) (R31) | R19, own flat timing | met |
| Port registers from their level's mean arrival | 50 ps | bank 15.0 ps, top 30.2 ps; R33's top 53.1 ps at SS (sign-off's `port_skew`) | as A | top +34.7 ps at SS, with `fe_req_ready` clocked late (R29); R33 47.3 ps | R16, R33 | met in release 1.1; not met by R33's A top |
| Static IR drop at SS | 0.5% bank, 1.5% top, 2% summed | bank 0.378% VDD, 0.413% VSS; top 0.814%, 0.833% | grid frozen, same | bank 0.354% (R27), top 0.85% VDD, 0.87% VSS (R29) | R15, R19 | met |
| Power on the workload at SS | estimate | bank 26.19 mW, top 217.0 mW with eight banks | the same | bank 27.3 mW at 1.111 ns, top 227.0 mW with eight banks (R31) | R19, R24 | recorded |
| SLVT share, hold buffers | 32% at most; 8% of cell area at most | 0%; whole design 1.90% | 0%; 1.90% | SLVT 0.13% bank, 1.34% top, 0.25% whole design; hold buffers 2.60% (R31) | own cell-share check | met |
| Instances changed by the B ECO | 3% of each level | | R19: bank 0.47%, top 0.36%; R24: bank 0.447%, top 0.338% | R19, R24 | not an ECO | met |
| Frozen clock tree (B) | as revision A | | cells, places, sinks as A; wires: R19 moved 27 of 440 and 7 of 401, R24 and R25 none | R19, R24, R25, own wiring check | its own tree | met in release 1.1 |
| Lookup and training rate | 100% | 100% and 100% | same netlist function | 100% and 100% at 1.111 ns (R27 bench) | S2, R16 | met |
| Cells, bank and top | about 19,000 and 14,000 | 19,190 and 13,036 at synthesis | same | same netlists at synthesis (R27) | R16 | bank 1% over |
| Bank outline | 2:1, 52%, at most 9,230 um2 | 134.028 x 68.850 um (9,227.8 um2), 55.4% routed | frozen | release 1.1's, compared by the own floorplan check | R16 | met |
| Die outline | about 3:1, channels at most 12 um, at most 113,250 um2 | 593.244 x 190.890 um (113,244 um2), channels 10.26 um | frozen | release 1.1's | R16 | met |
| Keep-out, pins, orientation, chains | as the plan gives them | 42 items pass on both final databases | frozen | equal to release 1.1's on both levels (R31) | own floorplan check | met |
| Scan | full scan, every chain shifts | 6 bank and 52 top chains flushed | the same on B's netlists | 6 bank and 52 top chains flushed (R31) | own scan shift check | met |
| Four-state after reset | no control output unknown | none, `itp_ready` at cycle 130 | same RTL | same RTL | own four-state run | met |
| B-rule exposure | under 2% of each level | bank 0.23%, top 0.18% | | own count on R16 | closed at B's rules | met |
| Coverage | 90% lines and branches | 100% and 100% | same | same | R16 | met |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 at both levels | same | same | S4, S5 | met |
| Sign-off | SIGNOFF PASS | bank and top PASS with `--release` | bank and top PASS with `--release` | bank PASS with `--release` (R31); top FAIL on `gatesim` alone (R31: the bank's reset guards under random initial state, open); own checks pass | R19, R22, R25, R31 | met in release 1.1; not met in the grade |

Known weaknesses
----------------

- Release 1.1's tops miss the specification's 80 ps on clock nets at the
  inputs of the bank clock buffers: 93.7 ps (A) and 93.5 ps (B, R26),
  because one branch buffer (`BUFx12f`) drives four of them over about
  230 um of wire. Neither the timer nor sign-off held the tree's pins to
  80 ps, so the miss was found only by the grade's review. The grade's ECO
  gives the branch buffers a `BUFx24` and routes their nets from M5
  (67.8 ps, R30); a tree with a buffer for each column (R28) left a
  database that the ECO's router could not route (DRT-1231).
- The RTL's assertion guards arm only after four low edges of `rst_n`
  (since `0cb476a`, review row 44), so a reset shorter than four cycles at a
  bank leaves the checks off. Release 1.1's tops and release 1.2's grade
  top carry the old guard, which arms on the arbitrary power-up values of
  the unreset reset chain (R31).
- The grade's top closes by small margins at the ECO: sign-off's hold at
  FF was -0.2 ps on `tr_target[10]` before the ECO repaired hold to 3 ps
  (R30), because rerouting the bank branches moved the registers' mean
  clock arrival, from which the port budgets count, by 1.3 ps.
- On A's top at this commit (R33) the port registers sit up to 53.1 ps from
  their mean clock arrival at SS (`lookup_id[3]`), which sign-off's 58.8 ps
  allows but the plan's 50 ps does not. The clock tree stage delays port
  registers that their leaf trees clock early but only reports those
  clocked late;
  R32's top, before the far-sink buffers, read 56.3 ps at the same register.
  The grade's top reads 47.3 ps.
- The grade's bank fills 56.1% of its core with its final cells (R32 and
  R33), over the 48 to 56% that the own floorplan check allows around the
  specification's 52%, so the grade's own checks fail on that item.
- The grade's fetch ready register is clocked through a buffer of its own
  (+16.8 ps with it, R29), because its input path meets the training and
  repair terms in the middle of the spine and stayed 3.4 ps short without it.

- A lookup that finds its bank's SHB full gets no entry, and its training
  then writes out of context (design review, row 27). The sustained workload
  loses the entry of 67% of its lookups at the depth of 11 (run S3); this
  costs hits, not rate.
- SRAM timing rests on the kit's typical-only view, derated by 10%, and SRAM
  power on the specification's 1.5 mW per SRAM, so SRAM paths, power and
  drop are estimates.
- Two surviving mutants are equivalent: `b4_match_tail[2]` inverted and
  `walk_row[3]` inverted on the history address. `make mutant-proofs`
  proves that neither changes an output (design review, rows 29 and 30);
  sign-off still counts them as survivors.
- The held B's clock wiring rests on the `cleared` stage (R24, R25, R33).
  The router does not check corner spacing and end-of-line rules against
  special wiring, so the stage depends on the router's check in a session of
  its own to find those markers, and clears them with every clock net as
  fixed wiring, the marker nets in guides over their pins, and from its
  second route on a blockage at each marker left. Its checks also list
  markers without a clock net (222 on R33's B bank), which sign-off's
  `drc` and `routing` judge.
- The testbench allows a bank's clock to run or stop while its update queue
  may hold a write, since the bench does not see the queue; the gate closing
  again after `scan_en` falls is not checked.
- The top's global-route estimate reads the hand-built clock trunk and short
  nets high: 20.6 ps from extraction on average and 73.4 ps at most over the
  100 worst paths (run R14), where about 10 ps was aimed at
  (`grt_estimate_top` in `signoff/pending`).
- The top's Liberty views give the `clk` pin a `max_clock_tree_path` at TT
  and FF that leaves out a bank's own tree (154.3 ps at FF, against a sink
  latency of 339.9 ps); `doc/integration.rst` (Views) gives the trace, and
  the chip should take latency from its clock table.
- DRC covers a sample of each die, because `signoff` checks ASAP7 layouts in
  10 um windows (36 of the bank's 98, 240 of the top's 1,200). No level has
  had a full-die DRC; the router's own check covers both dies whole.
- A few blocks repeat: the fourteen-line block that holds assertions off
  until the reset has acted, in six RTL modules, the mutant proof harnesses, and
  the filler list in `flow/eco.tcl` and `flow/detail_route.tcl`, where a
  change would rebuild revision A's stages.

Building and testing
--------------------

The project needs the tools installed on the team's ASAP7 machine: Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3,
SymbiYosys with Yices, GNU `time`, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, and `signoff`, the
sign-off command that judges every level. Only SIGNOFF PASS from `signoff`
counts as signed off. Murphi models need `rumur`. The flow's SDCs source
the `signoff` command's SDC helpers; the hand-off SDCs stand alone.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | The test command: installs what it needs and runs `make ci` |
| `make ci` | Model tests, vector check, four-state run, mutant proofs and the bad cases of each, the bench at both levels (with bank clock faults and `scan_en` raised) and from 40 random starts, `signoff` lock, design, bench, coverage and mutants, both levels placed, `signoff --early`, the floorplan and scan check |
| `make` | Revision A of both levels through GDS and views in `build/itp_bank/views/` and `build/musette_itp/views/` |
| `make b`, `b-bank`, `b-top` | Revision B by ECO from A's final databases, clock tree held, ending with the `cleared` stage |
| `make signoff` | Both revisions of both levels and the 900 MHz grade, `signoff` on the six configurations, the own checks of both revisions and of the grade, and the hand-off; verdicts in `build/verdicts/`. `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`; `SIGNOFF_FLAGS=--release` applies the release bars and compares with it |
| `make release` | `make signoff` with the release's settings: two jobs, eight threads a session, six sign-off jobs, `--release` (2 h 14 min for release 1.1 in R25, 3 h 58 min with the grade in R31; run nothing beside it) |
| `make grade`, `grade-bank`, `grade-top` | The 900 MHz grade in `build/itp_bank_900/` and `build/musette_itp_900/` (`make grade GOALS=...` for any target of the flow there); `make own-checks-900` runs its own checks, with the floorplan compared to release 1.1's |
| `make clock-slew`, `clock-slew-b` | Transition at every clock-net pin of both levels at SS against 80 ps |
| `make verdicts` | The verdicts on file, without running anything |
| `make own-checks`, `own-checks-b` | Scan shift, flat timing and skew, cell shares, B-rule count, floorplan, four-state and integration figures; for B also the settings check, the ECO count and the frozen grid and clock wiring |
| `make handoff` | Each level and revision in `build/handoff/LEVEL_REV/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDCs for func and shift, timing and IR reports |
| `make place-bank` ... `views-bank`, `place-top` ... `views-top`, `correlate-top` | The levels by stage, and the top's estimate against extraction |
| `make bench-random-start`, `bench-random-start-bad` | The bench's `same_branch` run from 40 random initial states with the assertions live from time 0, and the same with the guards arming at the first low of `rst_n`, which must fail |
| `make bench`, `four-state`, `mutant-proofs`, `vectors`, `workload-depths`, `model` | The testbench, the four-state run, the equivalent-mutant proofs, the vectors from the reference model, the workload at other SHB depths, the Murphi models |
| `make clock-slew-bad`, `check-floorplan-grade-bad` | The clock-net check on a bank with one tree buffer cut to a `BUFx2`, and the grade's floorplan comparison on a bank with one pin and one SRAM moved |
| `make scan-shift-bad`, `flat-timing-bad`, `cell-share-bad`, `four-state-bad`, `check-floorplan-bad`, `b-settings-bad`, `eco-count-bad`, `frozen-wires-bad`, `mutant-bench-bad`, `mutant-proofs-bad` | Each own check on a bad input, which must fail |
| `make clock-guard-bad` | The cleared stage's clock-wire comparison on a moved segment and a moved via (needs B's cleared bank; outside CI) |

`build/` may be a link to a cache folder. Every stage is redone when the
content of its inputs changes. Every OpenROAD session appends its peak
memory and wall time to `build/memory.txt`.

Documents
---------

- `doc/plan.rst`: the implementation plan: pipeline, memories, clocks,
  floorplan, sizes and margins.
- `doc/interface.rst`: ports, registers and behaviour, cycle by cycle.
- `doc/design_review.rst`: the review findings, their fixes and their tests.
- `doc/integration.rst`: outline, pins, keep-out, power, clocks, resets,
  scan, port budgets, revisions A and B, and the hand-off views.
- `runs/`: the table of runs, a record of each run that decided something,
  and `runs/signoff.csv`, the figures that `signoff run --record` wrote.
