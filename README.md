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

Run E3 (`build/run_e3`): nine 2048x64 banks in three tiers with 140 um
column gaps, channel A across the middle with its Metal5 wiring, the
sequence map and descriptor macros in the west strip, the SDI FIFO and
arrival log in the east strip. Run E's global route maps are
`runs/congestion_metal4.png` and `runs/congestion_metal5.png`.

## Status

**Not signed off, and release 1.0 is not made.** The RTL is frozen (commit
f24c7fb) and so is the outline: core 3,384.96 x 2,207.52 um, die 3,405.12 x
2,230.20 um (7.594 mm2, aspect 1.533).

Run H (`runs/route_h.rst`, flow of commit ee84439 rebuilt from a clean
build) routes with no violation, and sign-off's routing check passes on it
before repair; its repair stage had not ended at this commit, so the
table below is run E3's.

The base figures below come from run E3 (`runs/route_e3.rst`): run E2's
repaired database (run E's tree and route, `runs/route_e2.rst`) with a
second round of the repair stage of commit 9b67ebb, which repairs on
sign-off's parasitic corners. Sign-off ran on it in full (`signoff run
signoff/iprx.toml -j 6 -D work=build/run_e3`, flow of commit 9b67ebb,
checks as in commit c505ab8). Its verdict line: `SIGNOFF FAIL iprx (not
signed off): 22 passed; failed: drc, slack, electrical, record; open:
routing, antenna, lvs, clocks`. `drc` failed only on its pending row, since
the deck found nothing; `electrical` also on the slew row, since slew is
met; `record` compares with run 2's figures. Those rows are updated in
`signoff/pending`.

The ECO columns come from `make eco1` and `make eco2` (scripts of commit
17abee6) on run E3's database, ECO 1 from run E3 and ECO 2 from ECO 1. Their
sign-off runs took the checks named in the table (`--only`), with the
frozen start set to the database each started from; bench, coverage,
mutants, gate simulation and the decks were not run on them.

| target | limit | base (run E3) | ECO 1 | ECO 2 |
|---|---|---|---|---|
| rebuild of one lost packet by one context | at most 2,400 cycles | 2,038 (bench `test=workload`) | 2,038 (`make eco1-bench`) | 2,038 (`make eco2-bench`) |
| input stall cycles, playout underruns | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| bench runs on RTL | all pass | 17 of 17 items (sign-off `bench`, run E3) | 12 of 12 with `test=errors,then=header` | 12 of 12 with `test=contention,then=holdover` |
| bench on both netlists | all pass | gatesim 24 of 24 (run E3) | not run | not run |
| mutants caught (all / control) | 85% / 70% | 28 of 30 (93.3%) / 19 of 20 (95%), run E3; survivors 6 and 16; 16 and 111 proved by `make proofs` | 28 of 30 / 19 of 20 (`make eco1-mutants`, commit 380a838, before the patches were rebased) | 28 of 30 / 19 of 20 (`make eco2-mutants`, the same) |
| line and branch coverage | 90% | passed, 3 of 3 items (run E3) | 98.8% / 97.5% | 98.8% / 97.5% |
| equivalence to the synthesized netlist and the RTL | proved | `equiv` 6 of 6, `rtl` 6 of 6 (run E3) | `equiv` 6 of 6, `rtl` 6 of 6 | `equiv` 6 of 6, `rtl` 6 of 6 |
| cells added or moved by the ECO | at most 300 | - | 4 added, 1 removed, 0 moved (own count); `frozen` 7 of 7 | 283 added (28 flops), 86 removed, 0 moved (own count); `frozen` 7 of 7 |
| clock-domain crossings | listed schemes | 7 of 7 | 7 of 7 | 7 of 7 |
| utilization, aspect | 48% at RTL freeze, 1.35 to 1.65 | 50.3% final, aspect 1.533 (own check) | not measured | not measured |
| global-route overflow | 0 | 0 | - | - |
| routing | no violation, open or short | 65 markers (Metal4 shorts 55, Metal5 shorts 10) and 35 shorts, all in the top 7 um of the middle tier's banks at channel A; router's own count 139 | 73 markers (Metal4 shorts 57, Metal5 shorts 12, spacing 4) and 40 shorts, in the base's band, one new net through it; router 214, 128, 112, 73 after the script's four passes | failed; the router left 5,883, 2,316, 2,264 and 556 violations after the script's four passes; sign-off's marker and short counts were not copied out before the machine that held ECO 2's sign-off run was replaced |
| setup, slow corner | WNS 0 | func -0.831 ns (172 endpoints, 31.56 ns), shift -0.247 ns (15) | func -0.984 ns (281 endpoints, 85.39 ns; from `u_merge.record_path`), shift -0.247 ns (15); the ECO script repairs no timing | func -5.797 ns (386 endpoints, 178.3 ns; `u_ring_node.address[3]` to `u_registers.reg_rdata[13]` through the new register read logic), shift -5.797 ns (34), recovery in shift -0.169 ns (36); the ECO script repairs no timing |
| hold, every corner | WNS 0 | met at every corner in both modes | met | met |
| clock-pin slew at typical | 150 ps | 262.1 ps, 23 of 10,287 pins | 262.1 ps, 23 pins | failed; its figure was not copied out before the machine that held ECO 2's sign-off run was replaced |
| register skew, core_clk at slow | 0.5 ns (own bound) | 1.461 ns (3.312 to 4.773 ns, own check on the SPEF; run E's tree) | - | - |
| slew, capacitance, fanout | Liberty's limits | slew and fanout met; 2 capacitance pins at slow (worst 301.3 fF against 300) | the base's 2 capacitance pins, and fanout 9 against 8 on one net that the patch loaded (`fanout7216/X`) | 67 slew pins at slow (worst 5.089 ns at `_eco2_g163_/A`), 9 / 6 / 6 capacitance pins (worst 534.9 fF), 10 fanout pins (worst 36 at `fanout6184/X`): the patch's gates and the nets they load, unrepaired |
| antennas | none | 2 nets, ratios 229.97 and 200.87 against 200 | 2 nets, the base's | 10 nets: the base's net8982 and new nets of the patch, ratios up to 665 (`cfg_format[31]`); the script runs no antenna repair |
| DRC and LVS | clean | DRC: no marker from the kit's deck, main and extra rules (7,007 s; its density rules are not part of the check as configured); LVS 1 short (VDD, VSS and one signal net, through the band's shorts) | not run | not run |
| static IR drop | 3% per rail | 0.28% VDD, 0.22% VSS (run E3, fed at the TopMetal2 pins) | 0.28% VDD, 0.22% VSS | passed; its figures were not copied out before the machine that held ECO 2's sign-off run was replaced |
| power on the workload | reported | 66.6 mW (run E3, typical, the workload's activity) | 66.6 mW | reported; its figure was not copied out before the machine that held ECO 2's sign-off run was replaced |
| scan shift through every chain | all 8 | 8 of 8, 10,287 registers (own check) | 8 of 8, 10,287 registers | 8 of 8, 10,315 registers |
| four-state reset check | all control outputs known | RTL and synthesized netlist | not run | not run |

## Open items

- Routing: closed on run H's routed database before repair. Run H
  (`runs/route_h.rst`) is the whole flow of commit ee84439 from a clean
  build, with Metal2 tracks on every SRAM pin and a Metal5 obstruction
  along each bank's pin edge. Its detailed route ended with no violation
  after seven passes in 25 minutes, and sign-off's routing check found no
  marker and no short there (the band of runs E to E3, at the middle
  tier's pin edge, is gone). Its repair stage was still routing its first
  round when this was written, so the repaired database is not judged,
  and the table above is still run E3's.
- LVS on run H: the compare did not run, since the GDS and the database of
  the pair copied out for that sign-off run differ (78,518 shapes, 8,709
  cells); not yet analysed.
- Setup. The repair stage's second round (run E3) took func setup from
  -2.760 to -0.831 ns and shift from -1.685 to -0.247 ns. The worst paths
  left are weak gates (o21ai_1, nor4_2, nand3_1) on 80 to 120 fF of routed
  wire in the merge loop, and the core reset's fanout tree (eleven buf_1 to
  buf_4 stages) in shift mode. Round 2's setup repair stopped with 121
  endpoints (RSZ-0062); a third round has not run.
- Capacitance and antennas. Two pins at 301 fF against 300, and two
  antenna nets (ratios 230 and 201) after round 2's antenna round.
- Clock tree. The routed core_clk skew is 1.461 ns against our bound of
  0.5 ns (run E's tree in runs E2 and E3). Three attempts did not close it
  (no trees below the gate copies, macro sinks clustered like registers,
  hard blockages over the bank stacks); the builder places buffers over the
  banks and in the tier gap, and the legalizer moves them up to 534 um. 23
  clock pins exceed 150 ps at typical.
- The strict antenna deck for the SRAM pins (`make antenna-strict`'s deck)
  was run on run E2's GDS only (186 markers, all Ant.b).
- ECO 2's route stops after the script's four router passes with the
  violations listed in the table; more passes (`IPRX_ECO_ROUTE_ITERATIONS`)
  are the next step. Neither ECO has had the decks, gate simulation or
  power and IR on its own database.
- Views of run E3 and of the ECOs on it have not been written; run E2's
  were (`runs/route_e2.rst`).
- `make signoff` from a clean checkout has not run: the flow to a repaired
  database takes about seven hours, sign-off another one and a half.
- Mutant 6 (bank 1's read order stuck toward recovery) is caught by `make
  store-check-fail` but not by the sign-off's own mutant runs, which cannot
  reach inside the store.
- The lock's `cells = 62000` is twice the requirements' planned 31,000
  cells; the context count follows the requirements (`doc/spec.rst`).

## Closed since run D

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
| `make repair` | `IPRX_REPAIR_ROUNDS` (2) rounds, each: repair on the routed database with the last extraction scaled to sign-off's slow and fast corners, incremental global and detailed routing, antenna rounds, fill, final report and GDS again |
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

The test command, which CI runs, is `.ci/run`; it calls `make ci`. The
last landed CI run took 1,371 s (22.9 minutes), over the 20-minute aim.
`make ci` now runs in two lanes (`make -j2`, the flow beside the bench):
`.ci/run` passed in 8 min 11 s on a fresh clone with an empty HOME, beside
a 14-thread detailed route (`runs/clean_build.rst`); a landed CI time for
it is not yet known.

The bench writes no input files: its streams are generated in
`tb/iprx_tb.sv`, so there is no `tests/cases/` folder.

`build/` is a link made by hand to a folder under `/var/cache` and is never
committed; `make` rebuilds every result from committed files.
