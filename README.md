# iprx

iprx is the IP-to-SDI receive block of a single-channel HD broadcast gateway
chip. It takes two copies of one SMPTE ST 2022-6 stream from two 10GbE MACs
(64-bit AXI4-Stream), merges them by RTP sequence number as in SMPTE ST
2022-7, rebuilds lost datagrams from SMPTE ST 2022-5 row and column FEC, and
plays the stream out as 20-bit HD-SDI words on the SDI clock. A PI loop steers
the video clock synthesizer from the RTP timestamps, and a register ring node
gives configuration and status. It is one flat level in IHP SG13G2 with 13
SRAMs, timed at 90 MHz, built with OpenROAD-flow-scripts and our own Tcl hooks.
Two functional ECOs (a merge rule and clock-recovery holdover) are patches
and scripts on the routed database (`doc/eco.rst`).

![iprx after routing](doc/layout_routed.png)

Run J after repair round 1 (`build/flow`): nine 2048x64 banks in three tiers with 140 um
column gaps, channel A across the middle with its Metal5 wiring, the
sequence map and descriptor macros in the west strip, the SDI FIFO and
arrival log in the east strip (`make route-picture`). Run E's global route
maps are `runs/congestion_metal4.png` and `runs/congestion_metal5.png`.

## Status

**Not signed off, and release 1.0 is not made.** The RTL is frozen (commit
f24c7fb) and so is the outline: core 3,384.96 x 2,207.52 um, die 3,405.12 x
2,230.20 um (7.594 mm2, aspect 1.533).

Run J (`runs/route_j.rst`, commit d64c5e2) is the newest database. The
machine that held run I was replaced and the build folder was empty, so
the flow was rebuilt from committed files; up to the routed database it
repeats run I exactly. Then one repair round ran with the repair stage of
commit d64c5e2, which bounds every net's slew at 1.0 ns for the round's
own repair (so that single-drive gates on long nets get buffers) and
first removes runs of rebuffer cells three or more deep. Its view before
routing met setup (+0.028 ns); its routed database, judged by sign-off in
part (`signoff run signoff/iprx.toml -j 10 --only gatesim,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals,record
--out build/signoff/iprx_j`, with the pending rows of commit 22d92af),
misses func setup by 0.821 ns on 19 endpoints and hold by 0.095 ns at slow
(3 endpoints) and 0.017 ns at fast (2), all on scan data pins; shift setup,
slew, capacitance, fanout and clock-pin slew are met, 19 nets break the
antenna rule, and routing, gate simulation, equivalence, power and IR
pass. Its summary: `SIGNOFF FAIL iprx (not signed off): 18 passed;
failed: slack, clocks, goals; open: antenna, record`. `clocks` failed only
on the stale clock-pin slew row, and `goals` only because its three bench
figures are measured by `bench`, which ran in the functional run below
(2,038 cycles, 0 stalls, 0 underruns); with the pending rows of
commit 5bc39fc, `--only slack,clocks,antenna --out build/signoff/iprx_j_pending`
gives slack and antenna open and clocks passed. LVS is clean (13 of 13).
DRC passes on its own (`--only drc --out build/signoff/iprx_j_drc`: the
kit's deck, no marker, 2,737 s; density not checked). Sign-off's functional checks ran
on the same build (`--only lock,design,bench,coverage,mutants,size --out
build/signoff/iprx_j_function`): 6 of 6 pass. The three runs together
cover every check but `frozen`, `rebuilt`, `levels` and `faults`, which
run I's whole runs found not applicable; they are not one
whole sign-off run, and the release needs one. `make repair` runs three
rounds; rounds 2 and 3 have not run on run J.

ECO 1 on run J after one round (`make eco1 ECO_CORES=8`, repair stage of
commit 5bc39fc, which keeps Liberty's slew limits in an ECO's round): 42 of
300 cells (35 added: the patch's 4, 2 repair buffers and 29 diodes; 1
removed; 7 resized; own count). Its sign-off in part (`signoff run
signoff/iprx_eco1.toml -j 10 --only frozen,equiv,rtl,structure,crossings,slack,antenna,electrical,clocks,routing,lvs,gatesim,bench,parasitics,corners
--out build/signoff/iprx_j_eco1`): `SIGNOFF FAIL iprx_eco1 (not signed
off): 13 passed; failed: antenna, slack`. `frozen` (7 of 7), `equiv`,
`rtl`, gate simulation, LVS, routing, clocks and electrical pass; setup
(func -0.849 ns, 18 endpoints) and hold (-0.097 ns at slow, -0.017 ns at
fast) are the base's paths; 3 nets break the antenna rule (its antenna
round placed 29 diodes; the base has 19 such nets). Scan shift on its
database passes 8 of 8. ECO 2 on it was started and stopped in its first
route (6,358 and 2,258 violations after two passes at 4 threads), since it
could not finish within the session; it has not run on run J. ECO 1's DRC, power, IR and mutants did not run on run J.

The run I column (`runs/route_i.rst`) is the last whole sign-off; its
databases went with the replaced machine. Run I is the whole flow
rebuilt from an empty build folder, synthesis to routing as in commit
ee84439, then three rounds of the repair stage: round 1 with the script of
commit 0029a21, round 2 with that of commit 3915e04 (its diodes in a
session of their own), round 3 with that of commit aff4b97, which times the
nets it changes with placement estimates calibrated on the extraction.
Sign-off ran on it in full (`signoff run signoff/iprx.toml -j 8 --out
build/signoff/iprx`, pending rows of commit 2079b08): `SIGNOFF FAIL iprx (not signed off): 25 passed; failed: clocks, electrical; open: antenna, slack, record`. `electrical` failed only on the pending capacitance row, which nothing failed under (removed in commit a70fa2e), and `clocks` on two clock pins 0.54 ps over (a pending row since commit a70fa2e). DRC passed (the kit's deck, no marker, 6,485 s; its density rules are not part of the check as configured), LVS is clean, gate simulation passes 24 of 24, hold is met at every corner (worst +0.022 ns).
Setup misses func -0.471 ns (111 endpoints; -0.940 after round 2) and shift
-0.260 ns (8). The capacitance pin of round 2 is gone, and 3 antenna nets
remain.

Run I4 is round 3 again on the same round-2 database, with the repair
script of commit 9cf1adb, which also sizes the signal buffers on failing
paths for their load. Its view before routing was -0.205 ns, but sign-off
(in part) found func -1.314 ns (109 endpoints) on a path through about
fifty single-drive buffers in runs, 33 of them added by the round, not yet
analysed; shift setup,
hold, slew and capacitance were met. Sizing is off by default since then,
and run I4 is not a column of the table.

The ECO columns are on run I after round 2 (ECO 1 at commit 1953624, ECO 2
finished at commit aff4b97 on the routed checkpoint of its repair round,
after the diode-name fix), judged by `signoff run signoff/iprx_ecoN.toml
--only` with every check but `mutants`. ECO 1: `SIGNOFF FAIL iprx_eco1 (not
signed off): 24 passed; failed: frozen, antenna, slack, electrical,
record`; `frozen` passes with the configuration of commit 80887aa (`--only
frozen`, 7 of 7). ECO 2: `SIGNOFF FAIL iprx_eco2 (not signed off): 24
passed; failed: frozen, antenna, slack, electrical, record`; `frozen`
passes with the configuration of commit e0afd5e (`--only frozen`, 7 of 7).
`slack` and `electrical` in both are the round-2 base's misses, except
ECO 2's shift miss on its register read mux; each has one antenna net of
its own; `record` has no ECO rows. ECO 2 misses its cell limit (333 of 300).
Neither ECO has been applied to the base after round 3, and their views on
the round-2 base were not written.

| target | limit | run J, one repair round (commit d64c5e2) | run I, three repair rounds (last whole sign-off) | ECO 1 (on run I after two rounds) | ECO 2 (on run I after two rounds) |
|---|---| --- |---|---|---|
| rebuild of one lost packet by one context | at most 2,400 cycles | 2,038 (sign-off `bench`, same RTL) | 2,038 (bench `test=workload`) | 2,038 (`make eco1-bench`) | 2,038 (sign-off `bench` with the ECO's design) |
| input stall cycles, playout underruns | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| bench runs on RTL | all pass | 17 of 17 items (sign-off `bench`) | 17 of 17 items (sign-off `bench`) | 17 of 17 items (sign-off `bench` with the ECO's design) | 17 of 17 items (sign-off `bench` with the ECO's design) |
| bench on both netlists | all pass | gatesim 24 of 24 | gatesim 24 of 24 | gatesim 24 of 24 | gatesim 24 of 24 |
| mutants caught (all / control) | 85% / 70% | 28 of 30 / 19 of 20, survivors 6, 16 and 111 (sign-off `mutants` passes) | 28 of 30 (93.3%) / 19 of 20 (95%); survivors 6 and 16 (all) and 111 (control); 16 and 111 proved by `make proofs` (sign-off `mutants` passes) | 28 of 30 / 19 of 20, the base's survivors (`make eco1-mutants` at commit a4f0f53; the ECO's RTL has not changed since) | 28 of 30 / 19 of 20, the base's survivors (`make eco2-mutants` at commit a4f0f53) |
| line and branch coverage | 90% | passed, 3 of 3 items | passed, 3 of 3 items | passed, 3 of 3 items | passed, 3 of 3 items |
| equivalence to the synthesized netlist and the RTL | proved | `equiv` 6 of 6, `rtl` 6 of 6 | `equiv` 6 of 6, `rtl` 6 of 6 | `equiv` 6 of 6, `rtl` 6 of 6 | `equiv` 6 of 6, `rtl` 6 of 6 |
| cells added or moved by the ECO | at most 300 | - | - | 17 of 300: 12 added (the patch's 4, 6 diodes, 2 repair buffers), 1 removed, 5 resized (own count); `frozen` 7 of 7 with `fanout*` excepted | **333 of 300**: 326 added (the patch's 266 with 28 flops; 29 fanout, 10 long-wire and 4 setup buffers; 17 diodes), 74 removed, 7 resized (own count); `frozen` 7 of 7 with its except list |
| clock-domain crossings | listed schemes | 7 of 7 | 7 of 7 | 7 of 7 | 7 of 7 |
| utilization, aspect | 48% at RTL freeze, 1.35 to 1.65 | 52.3% final, aspect 1.533 (`make final-check`) | 50.6% final, aspect 1.533 (own check, `make final-check`) | not measured | not measured |
| global-route overflow | 0 | 0 | 0 | - | - |
| routing | no violation, open or short | no marker and no short (`routing` 6 of 6); router 0 after the antenna session (33 left by the round's first route) | no marker and no short (sign-off `routing` 6 of 6); router 0 after each detailed route | no marker and no short (`routing` 6 of 6) | no marker and no short (`routing` 6 of 6); its repair round's routes 0 |
| setup, slow corner | WNS 0 | **func -0.821 ns** (19 endpoints, 3.80 ns; path 1's FIFO head to bank 5's `pin_row[6]` through twelve fanout buffers of one and two drives); shift met | func -0.471 ns (111 endpoints, 14.2 ns; worst in the one-cycle merge loop, `loop_seq[1]` to `claim_slot[3]`), shift -0.260 ns (8, the core reset's fanout tree to clock gate enables) | func -0.939 ns (322 endpoints, 85.1 ns; the round-2 base's worst path), shift -0.240 ns (5, the base's) | func -0.934 ns (320 endpoints, 84.2 ns; the round-2 base's worst path), shift -0.431 ns (2, ring node address to `u_registers.reg_rdata[11]` through the patch's read mux) |
| hold, every corner | WNS 0 | **-0.095 ns at slow** (3 endpoints, behind a clock-pin slew buffer) and **-0.017 ns at fast** (2), scan data pins, both modes | met at every corner (worst +0.022 ns) | met at every corner (worst +0.050 ns) | met at every corner (worst +0.048 ns) |
| clock-pin slew at typical | 150 ps | met (`clocks` failed only on the stale pending row, now removed) | **150.54 ps on 2 pins** (sinks that round 3's clock split put behind a second buffer; `clocks` 20 of 22) | met (`clocks` 22 of 22) | met (`clocks` 22 of 22) |
| register skew at slow | 0.5 ns (own bound) | core_clk 1.318 ns, sdi_clk 0.258 ns (`make clock-check-final`) | core_clk 1.311 ns (3.442 to 4.752 ns), sdi_clk 0.511 ns (own check on the SPEF, `make clock-check-final`) | - | - |
| slew, capacitance, fanout | Liberty's limits | met (`electrical` 19 of 19) | met (`electrical` failed only on the pending capacitance row, which nothing failed under and which is now removed) | the round-2 base's capacitance pin (309.9 fF) | the round-2 base's capacitance pin (310 fF) |
| antennas | none | **19 nets** (worst ratio 543.08, `u_merge.skew_stage_valid[1]`) | 3 nets (worst ratio 412.17 against 200, Metal2 at a bank's data pin register); 5 after round 2, 33 after round 1 | 3 nets: two of the round-2 base's 5 and one more (`path_data[127]`, ratio 304.95) | 2 nets: one of the round-2 base's (ratio 287.35) and one of the patch's (`_eco2_g139_/B`, ratio 382.62 on Metal3) |
| DRC and LVS | clean | DRC: no marker from the kit's deck (2,737 s; density not checked); LVS clean (13 of 13) | DRC: no marker from the kit's deck (6,485 s; density not checked); LVS clean (13 of 13) | DRC: no marker (5,338 s; density not checked); LVS clean (13 of 13) | DRC: no marker (7,159 s; density not checked); LVS clean (13 of 13) |
| static IR drop | 3% per rail | passed (`ir` 2 of 2) | passed (`ir` 2 of 2, fed at the TopMetal2 pins) | passed (`ir` 2 of 2) | passed (`ir` 2 of 2) |
| power on the workload | reported | 67.2 mW (typical, the workload's activity) | 66.9 mW (typical, the workload's activity) | 66.8 mW | 67.0 mW |
| scan shift through every chain | all 8 | 8 of 8, 10,287 registers (own check) | 8 of 8, 10,287 registers (own check) | 8 of 8 (own check on its final database) | 8 of 8, 10,315 registers (own check on its final database) |
| four-state reset check | all control outputs known | not run again (RTL unchanged; the synthesized netlist is run I's, which the rebuilt flow repeats) | RTL and synthesized netlist (own check; the synthesized netlist is the one of the earlier run, unchanged by the repair rounds) | not run | not run on this database (its final netlist on run I after one round passed) |

## Open items

- Setup: run J after one round of the new repair stage misses func setup
  by 0.821 ns (19 endpoints, 3.80 ns) on a path through twelve fanout
  buffers of one and two drives on 64 to 214 fF, from path 1's FIFO head to
  bank 5's `pin_row[6]`. The round's own view was +0.028 ns and the flow's
  final report (unscaled extraction) -0.03 ns, so the round timed that path
  about 0.8 ns light against sign-off; not analysed. Rounds 2 and 3 have
  not run on run J. Run I after three rounds of the older stage: -0.471 ns.
  Buffer sizing by load (run I4, -1.314 ns at sign-off) stays off.
- Hold: run J after one round misses 0.095 ns at slow (3 endpoints, whose
  clock comes through one of the round's clock-pin slew buffers) and
  0.017 ns at fast (2), on scan data pins in both modes; the round's hold
  repair had left +0.050 ns before routing. Run I met hold after three
  rounds.
- Antennas: 19 nets on run J after one round (513 diodes placed once, on
  257 nets); 3 on run I after three rounds. Each round places diodes once.
- Clock: core_clk register skew 1.318 ns on run J against our bound of
  0.5 ns (1.311 ns on run I; the tree builder moves branch points off the
  banks into the strips; four attempts did not close it). sdi_clk is
  0.258 ns on run J. The repair stage no longer splits a clock net that an
  earlier round's split buffer drives, which in run I's round 3 had raised
  sdi_clk's skew to 0.511 ns; no second round has run since.
- Detailed routing of the repair round: on run J the round's first route
  left 33 violations after its fifteenth pass, at two spots (beside bank
  5's pin edge near (2,183, 1,383) um and near (1,355, 1,420) um), and its
  thirteenth pass ran 25 minutes on one thread; the antenna session's
  route cleared them.
- A Tcl script of the flow must not be edited while a session runs it:
  round 3's first session read the changed file after its route and
  stopped (its checkpoint was complete and the round was resumed).
- The ECOs are on run I after two rounds; neither has been applied to run
  J. ECO 2 misses its cell limit there: 333 of 300 (the patch is 266
  cells, and its nets needed 43 repair buffers and 17 diodes), its shift
  setup misses 0.431 ns on its register read mux, and it has one antenna
  net of its own; ECO 1 has one antenna net of its own. An ECO's repair
  round keeps Liberty's slew limits and removes no rebuffer runs (commit
  of this record), so that it adds no cells beyond its patch's needs.
- Views: `make views` last wrote run I's after round 1, and `make
  eco1-views` and `make eco2-views` the ECOs on it; none has been written
  on run J.
- The route after the diodes, which had stalled in one router worker for
  over 90 minutes, runs clean once it runs in a new session on the round's
  routed checkpoint; why the same route in the session of an earlier route
  begins with several times the violations is not known.
- The strict antenna deck for the SRAM pins (`make antenna-strict`): 524
  markers on run I's GDS after round 1, all Ant.b (186 on run E2's), not
  repaired (`runs/route_i.rst`).
- `make signoff` from a clean checkout has not run as one command: its
  flow alone takes about seven hours (80 minutes to the routed database
  on run J, about two hours for each of its three repair rounds), and
  sign-off about two.
- Mutant 6 (bank 1's read order stuck toward recovery) is caught by `make
  store-check-fail` but not by the sign-off's own mutant runs, which cannot
  reach inside the store.
- The lock's `cells = 62000` is twice the requirements' planned 31,000
  cells; the context count follows the requirements (`doc/spec.rst`).

## Closed since run D

- Setup repair's own blind spots, in the repair round's view: single-drive
  gates left on long one-load nets (up to 1.76 ns each on the merge loop)
  and runs of rebuffer cells up to 22 deep. The round now bounds slew at
  1.0 ns for its own repair and removes runs three or more deep first:
  -1.377 ns became +0.028 ns before routing (studies a and k,
  `runs/route_j.rst`). At sign-off the routed result is not yet closed
  (open above).
- Shift setup: met on run J after one round (the pending row is removed).
- Clock-pin slew at typical: met on run J (the pending row is removed).
- Capacitance: no pin over the limit on run I after round 3 (309.9 fF on
  one pin after round 2).
- ECO 2's repair round no longer crashes in the diode repair: the tool's
  diode counter reached a name in use where the patch had removed a diode;
  the repair stage now holds the existing diodes' names during the call.
- ECO 1's and ECO 2's `frozen` on run I after two rounds: 7 of 7 each with
  the repair buffers that their rounds changed excepted by name.
- LVS: run I's own GDS and database compare clean (sign-off `lvs`).
- Clock-pin slew at typical (met after rounds 1 and 2; 2 pins 0.54 ps over
  after round 3 of run I; met on run J): met on run I, whose repair round gives the
  slow sinks of a clock net a buffer at their centre (was 262 ps on 23 pins
  in run E3, 313 ps on 25 pins on run H before repair).
- Routing on the repaired database: no marker and no short on run I after
  the repair round's detailed routes.

- Global-route overflow: none on run E's tree (was 1,554), see above.
- The ring_clk root's fanout: the tree hook splits any buffered clock net
  with more than eight loads (32 to 4 x 8 on run E); sign-off's fanout
  check passes on run E2.
- ECO 2's equivalence: the patch script's cone copy took inverters for
  buffers. With that fixed, sign-off's `equiv` passes on ECO 2 (run E2), and
  a new pre-route check (`flow/scripts/eco_check.py`, with `make
  eco-check-fail`) would have caught the first patch's 26 registers.
- ECO 2's scan chain 4: 8 of 8 chains shift on ECO 2's database.
- The first whole sign-off on the frozen outline (run E2): bench, coverage,
  mutants, gate simulation, equivalence, crossings, power, IR and the grid
  pass. Router markers fell from 3,580 (run D) to 59, antenna nets from 651
  to 15, LVS shorts to 1.
- A long SDI reset in mid-stream (`test=sdi_reset`, 66 packet times): the
  stream restarts 13.3 packet times after it, and the RTL needed no change.
- Reads of words still in the recovery write queue: `make store-check`
  (12 of 12 runs), which fails on a queue that holds its last words back.
- Clock recovery settling: within 0.1 ppm after 10.75 s (+20 ppm) and
  10.77 s (-20 ppm) at the reset gain in the model (`make cr-settle`); the
  RTL run with the largest gains follows the model (`make cr-settle-rtl`).
- Mutants 16 and 111 proved to change no output (`make proofs`).
- ECO patches, benches, specification text and review rows E1 to E16; the
  database scripts that carry them into the routed database (`make eco1`,
  `make eco2`) with their own cell count.
- CI goes through global placement only (46.7 minutes before).
- The repair stage repairs on sign-off's parasitic corners, in two rounds
  (`make repair`): func setup from -2.760 to -0.831 ns and shift from
  -1.685 to -0.247 ns, with hold and slew met at every corner (run E3).
- DRC: the kit's deck, main and extra rules, found no marker on run E3.
- Routing: no router violation and no sign-off routing marker or short on
  run H (before repair), against 65 markers and 35 shorts on run E3.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst`), ports and registers (`interface.rst`), units (`microarchitecture.rst`), review table (`design_review.rst`), Murphi models (`models.rst`) |
| `rtl/` | SystemVerilog RTL, one module per file; wrappers for SRAMs, clock gates and synchronizers |
| `tb/`, `model/` | self-checking testbench and the reference model it takes its expected results from |
| `model/murphi/` | Murphi models of the slot life cycle and the merge pipeline |
| `flow/` | ORFS configuration, SDC by mode, and our Tcl hooks |
| `scripts/` | own checks that the sign-off command does not make |
| `signoff/` | sign-off configuration, the locked limits and the pending list; `iprx_eco1.toml` and `iprx_eco2.toml` for the ECO revisions |
| `eco/` | ECO patches on the frozen sources and the ECO revisions' design files (`doc/eco.rst`) |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

- `signoff` (the installed sign-off command, version 1.6d) is the project's
  sign-off. Only its `SIGNOFF PASS` counts as signed off.
- OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`),
  Verilator 5, Icarus Verilog 13, and the IHP SG13G2 kit in `$PDK_ROOT`.
- Rumur (Debian package `rumur`) for `make model`, which runs outside CI.
- ABC (through Yosys) for `make proofs`, KLayout for `make antenna-strict`
  and the GDS, and z3 for the ECO patch (`flow/scripts/eco_patch.py`).

## Commands

| command | what it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants` | the same with mutants and coverage |
| `make model` | both Murphi models (about three minutes) |
| `make cr-settle` | clock recovery settling in the closed-loop model, 20 s of stream |
| `make cr-settle-rtl` | the RTL loop with both gains at their largest, +20 and -20 ppm |
| `make store-check` | every bench run with the store check bound into the store |
| `make proofs` | proofs that mutants 16 and 111 change no output |
| `make place-global` | ORFS flow through global placement and scan stitching (as in CI) |
| `make place` | ORFS flow through placement with our hooks |
| `make cts`, `make route`, `make finish` | clock trees, routing, and the final database with its GDS |
| `make repair` | `IPRX_REPAIR_ROUNDS` (3) rounds, each: runs of rebuffer cells three or more deep removed, repair on the routed database with the last extraction scaled to sign-off's slow and fast corners and every net's slew bounded at 1.0 ns for the round's own repair, changed nets estimated with wire RC calibrated on that extraction, incremental global and detailed routing, antenna rounds, fill, final report and GDS again (buffer sizing by load is there, off) |
| `make repair-study` | one repair round on a copy of the final database, stopped before routing, in `build/repair_study` (`STUDY_WORK`); settings on the command line |
| `make views`, `make eco1-views`, `make eco2-views` | hand-off views of each revision's database: Liberty at slow, typical and fast (one session each), abstract LEF, GDS, netlist, SPEF, SDC, the final report and sign-off's timing and IR reports, in `build/flow/views`, `build/eco1/views` and `build/eco2/views` |
| `make antenna-strict` | the kit's antenna deck without its higher-metal driver credit, on the final GDS |
| `make route-congestion-map`, `make route-crossings` | Metal4 and Metal5 usage maps of the global route, and the nets between channels by unit and bus |
| `make eco1`, `make eco2` | the ECO revision synthesized from its patched copy, patched into the routed database before it, checked against its netlist on patterns before routing, rerouted, with its final report, GDS and cell count (`doc/eco.rst`) |
| `make route-picture` | picture of the final database (`build/flow/layout_routed.png`) |
| `make early` | `signoff run --early` on the placed database |
| `make check` | own floorplan, scan target and scan shift checks on the placed database |
| `make reset-check` | four-state reset simulation of the RTL in Icarus (`reset-check-netlist` for the synthesized netlist) |
| `make scan-shift` | scan shift simulation through every chain of the final netlist |
| `make clock-check-final` | insertion delay and skew at the registers and SRAM clock pins |
| `make final-check` | floorplan and utilization check on the final database |
| `make signoff` | the flow to GDS with the repair stage, the whole sign-off run, the own checks and the views, then both ECOs with their sign-off runs, scan shift and views |
| `make ci` | mutants and coverage, proofs, reset and store checks, clock recovery settling, global placement, early run and checks on it |
| `make eco1-bench`, `make eco2-bench` | the ECO revision's patches applied to a copy in `build/eco1/src` or `build/eco2/src`, then `signoff run --only lock,design,bench` with its own configuration |
| `make eco1-mutants`, `make eco2-mutants` | the same with mutants and coverage |

Each own check has a `-fail` target that runs it on a bad input and passes
only if the check fails there (`proofs-fail`, `reset-check-fail`,
`store-check-fail`, `scan-shift-fail`, `clock-check-fail`,
`floorplan-check-fail`, `eco-count-fail`, `eco-check-fail`).

The test command, which CI runs, is `.ci/run`; it calls `make ci` in two
lanes (`make -j2`, the flow beside the bench). The last landed CI run, of
commit f7af3f0, passed in 546 s (9.1 minutes), within the 20-minute aim.

The bench writes no input files: its streams are generated in
`tb/iprx_tb.sv`, so there is no `tests/cases/` folder.

`build/` is a link made by hand to a folder under `/var/cache` and is never
committed; `make` rebuilds every result from committed files.
