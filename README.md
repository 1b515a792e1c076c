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

Run I (`build/run_i`): nine 2048x64 banks in three tiers with 140 um
column gaps, channel A across the middle with its Metal5 wiring, the
sequence map and descriptor macros in the west strip, the SDI FIFO and
arrival log in the east strip (`make route-picture`). Run E's global route
maps are `runs/congestion_metal4.png` and `runs/congestion_metal5.png`.

## Status

**Not signed off, and release 1.0 is not made.** The RTL is frozen (commit
f24c7fb) and so is the outline: core 3,384.96 x 2,207.52 um, die 3,405.12 x
2,230.20 um (7.594 mm2, aspect 1.533).

The base column comes from run I (`runs/route_i.rst`): the whole flow
rebuilt from an empty build folder, synthesis to routing as in commit
ee84439, then the two rounds of the repair stage that `make repair` runs:
round 1 with the script of commit 0029a21, round 2 with that of commit
3915e04, its diodes placed and routed in a session of their own on its
routed checkpoint (`make repair IPRX_REPAIR_RESUME=1`, which commit 1953624
makes the stage's normal second session). Sign-off ran on it in full
(`signoff run signoff/iprx.toml -j 8 --out build/signoff/iprx`, pending rows
of commit f215af8): `SIGNOFF FAIL iprx (not signed off): 26 passed; failed:
slack; open: antenna, electrical, record`. `slack` fails on setup in both
modes, and on the hold pending row, which nothing fails under any more:
hold is met at every corner, and the row is removed in this commit. DRC
passed (the kit's deck, no marker, 5,210 s; its density rules are not part
of the check as configured), LVS is clean, gate simulation passes 24 of 24.

The ECO 1 column is `make eco1 ECO_CORES=6` on the base above (commit
1953624), judged by `signoff run signoff/iprx_eco1.toml --only` with every
check but `mutants` (`SIGNOFF FAIL iprx_eco1 (not signed off): 24 passed; failed: frozen, antenna, slack, electrical, record`. `slack`, `electrical` and two of its three antenna nets are the base's misses; `frozen` fails on two of the base's repair buffers (`fanout11001`, `fanout3449`) that its repair round resized and moved, which its configuration does not except (ECO 2's does); `record` has no ECO 1 row. DRC passed (5,338 s)).
Its views have not been written on this base. The ECO 2 column is
from run I before its second repair round: `make eco2` on the ECO 1 of that
base (started at commit f215af8; its repair round, report and
count run by a copy of its recipe lines with the repair script of commit
c6e2850, `runs/eco.rst`), judged by `signoff run signoff/iprx_eco2.toml
--only` with every check but `mutants`: `SIGNOFF FAIL iprx_eco2 (not signed
off): 25 passed; failed: frozen, antenna, slack, record`. `frozen` failed on
four of the flow's repair buffers that the ECO's repair round resized and
moved; with their names excepted it passes (`--only frozen`, configuration
of this commit). Its views were written by `make eco2-views`.

| target | limit | base (run I, two repair rounds) | ECO 1 (on that base) | ECO 2 (on run I after one round) |
|---|---|---|---|---|
| rebuild of one lost packet by one context | at most 2,400 cycles | 2,038 (bench `test=workload`) | 2,038 (`make eco1-bench`) | 2,038 (`make eco2-bench`) |
| input stall cycles, playout underruns | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| bench runs on RTL | all pass | 17 of 17 items (sign-off `bench`) | 17 of 17 items (sign-off `bench` with the ECO's design) | 17 of 17 items (sign-off `bench` with the ECO's design) |
| bench on both netlists | all pass | gatesim 24 of 24 | gatesim 24 of 24 | gatesim 24 of 24 |
| mutants caught (all / control) | 85% / 70% | 28 of 30 (93.3%) / 19 of 20 (95%); survivors 6 and 16 (all) and 111 (control); 16 and 111 proved by `make proofs` (sign-off `mutants` passes) | 28 of 30 / 19 of 20, the base's survivors (`make eco1-mutants` at commit a4f0f53; the ECO's RTL has not changed since) | 28 of 30 / 19 of 20, the base's survivors (`make eco2-mutants` at commit a4f0f53, sign-off `mutants` passes) |
| line and branch coverage | 90% | passed, 3 of 3 items | passed, 3 of 3 items | passed, 3 of 3 items |
| equivalence to the synthesized netlist and the RTL | proved | `equiv` 6 of 6, `rtl` 6 of 6 | `equiv` 6 of 6, `rtl` 6 of 6 | `equiv` 6 of 6, `rtl` 6 of 6 |
| cells added or moved by the ECO | at most 300 | - | 17 of 300: 12 added (the patch's 4, 6 diodes, 2 repair buffers), 1 removed, 5 resized (own count); `frozen` 6 of 7 (2 base repair buffers resized and moved) | **323 of 300**: 314 added (266 of the patch with 28 flops; 48 repair buffers: 29 fanout, 12 long-wire, 7 setup), 74 removed, 9 resized (own count); `frozen` 7 of 7 with the repair buffers' names excepted |
| clock-domain crossings | listed schemes | 7 of 7 | 7 of 7 | 7 of 7 |
| utilization, aspect | 48% at RTL freeze, 1.35 to 1.65 | 50.4% final, aspect 1.533 (own check, `make final-check`) | not measured | not measured |
| global-route overflow | 0 | 0 | - | - |
| routing | no violation, open or short | no marker and no short (sign-off `routing` 6 of 6); router 0 after each detailed route | no marker and no short (`routing` 6 of 6); router 0 after the script's route and after both sessions of its repair round | no marker and no short (`routing` 6 of 6); the script's route left 135 violations after four passes, its repair round's route 0 after eight |
| setup, slow corner | WNS 0 | func -0.940 ns (303 endpoints, 67.3 ns; worst from the store's path FIFO head to bank 2's pin register), shift -0.243 ns (5, the core reset's fanout tree to a clock gate enable) | func -0.939 ns (322 endpoints, 85.1 ns; the base's worst path), shift -0.240 ns (5, the base's) | func -1.869 ns (405 endpoints, 106.2 ns), the base's worst path; shift -0.226 ns (10, ring node address to `u_registers.reg_rdata[11]` through the patch's read mux) |
| hold, every corner | WNS 0 | met at every corner (worst +0.050 ns) | met at every corner (worst +0.050 ns) | the base's 3 / 1 / 2 endpoints (-0.115 / -0.001 / -0.009 ns) |
| clock-pin slew at typical | 150 ps | met (sign-off `clocks` 22 of 22) | met (`clocks` 22 of 22) | met (`clocks` 22 of 22) |
| register skew, core_clk at slow | 0.5 ns (own bound) | 1.306 ns (3.439 to 4.745 ns, own check on the SPEF, `make clock-check-final`) | - | - |
| slew, capacitance, fanout | Liberty's limits | slew and fanout met; 1 capacitance pin at slow (309.9 fF against 300, `fanout18102/X`) | the base's capacitance pin (309.9 fF) | met (`electrical` 19 of 19; its repair round opened the base's capacitance pin's net) |
| antennas | none | 5 nets (worst ratio 412.17 against 200, Metal2 at a bank's data pin register) after round 2's antenna round; 33 after round 1 | 3 nets: two of the base's 5 and one more (`path_data[127]`, ratio 304.95) | 40 nets: the base's 33 and 7 of the patch (antenna repair was off in its repair round) |
| DRC and LVS | clean | DRC: no marker from the kit's deck (5,210 s; density not checked); LVS clean (13 of 13) | DRC: no marker (5,338 s; density not checked); LVS clean (13 of 13) | DRC: no marker (6,231 s; density not checked); LVS clean (13 of 13) |
| static IR drop | 3% per rail | 0.29% VDD, 0.21% VSS (fed at the TopMetal2 pins) | passed (`ir` 2 of 2) | passed (`ir` 2 of 2) |
| power on the workload | reported | 66.8 mW (typical, the workload's activity) | 66.8 mW | 66.9 mW |
| scan shift through every chain | all 8 | 8 of 8, 10,287 registers (own check) | 8 of 8 (own check on its final database) | 8 of 8, 10,315 registers (run I) |
| four-state reset check | all control outputs known | RTL and synthesized netlist (own check; the synthesized netlist is the one of the earlier run, unchanged by the repair rounds) | not run | final netlist passes (own check) |

## Open items

- Setup after two repair rounds: func -0.940 ns (303 endpoints; worst
  from the store's path FIFO head in the west strip to a bank's pin
  register), shift -0.243 ns (5, the core reset's fanout tree to clock gate
  enables). Round 2 took func from -1.865 ns to -0.940 ns; its estimate
  before routing was -0.547 ns (123 endpoints), so the route costs about
  0.4 ns. A third round has not run.
- Capacitance and antennas: one pin at 309.9 fF against 300; 5 antenna nets
  after round 2 (33 after round 1). Each round places diodes once.
- The route after the diodes, which had stalled in one router worker for
  over 90 minutes, ran clean in 7.4 minutes once it ran in a new session on
  the round's routed checkpoint (`runs/route_i.rst`); why the same route in
  the session of an earlier route begins with several times the violations
  is not known.
- Clock tree skew: 1.306 ns at slow against our bound of 0.5 ns. The tree
  builder, in its obstruction-aware mode, moves branch points that fall on
  the banks into the strips, so 236 clock buffers lie over 200 um from
  their loads (up to 1.45 mm). Four attempts did not close it
  (`runs/route_i.rst`).
- ECO 1 on the new base: 17 cells of 300. It fails `frozen` on two of the
  base's repair buffers that its repair round resized and moved (ECO 1's
  configuration excepts only `_*`), and one antenna net of its own; the
  rest are the base's misses. Its views were not written.
- ECO 2 on the new base did not finish: its repair round's antenna session
  stopped with a segmentation fault in the diode repair (14 antenna nets
  found, `build/eco2`), not analysed. The ECO 2 column is the earlier base's.
- ECO 2 on run I misses its cell limit: 323 added and moved against 300.
  The patch is 266 cells (28 registers), and its nets needed 48 repair
  buffers (29 for the Liberty fanout limit of 8, 12 for long wires between
  inputs far apart, 7 for setup). Its shift setup misses 0.226 ns on its
  register read mux (10 endpoints), and 7 antenna nets are its own
  (antenna repair was off in its repair round). Everything else of its
  sign-off passes but the base's misses; `mutants` passes in `make
  eco2-mutants` (28 of 30, 19 of 20).
- Views: run I's, ECO 1's and ECO 2's were written by `make views`, `make
  eco1-views` and `make eco2-views` (Liberty at slow, typical and fast, LEF,
  GDS, netlist, SPEF, SDC).
- The strict antenna deck for the SRAM pins (`make antenna-strict`): 524
  markers on run I's GDS, all Ant.b (186 on run E2's), not repaired
  (`runs/route_i.rst`).
- `make signoff` from a clean checkout has not run as one command: its
  flow alone now takes about four hours (63 minutes to the routed
  database, about 90 minutes per repair round), and sign-off about two.
- Mutant 6 (bank 1's read order stuck toward recovery) is caught by `make
  store-check-fail` but not by the sign-off's own mutant runs, which cannot
  reach inside the store.
- The lock's `cells = 62000` is twice the requirements' planned 31,000
  cells; the context count follows the requirements (`doc/spec.rst`).

## Closed since run D

- LVS: run I's own GDS and database compare clean (sign-off `lvs`).
- Clock-pin slew at typical: met on run I, whose repair round gives the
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

The test command, which CI runs, is `.ci/run`; it calls `make ci` in two
lanes (`make -j2`, the flow beside the bench). The last landed CI run, of
commit f7af3f0, passed in 546 s (9.1 minutes), within the 20-minute aim.

The bench writes no input files: its streams are generated in
`tb/iprx_tb.sv`, so there is no `tests/cases/` folder.

`build/` is a link made by hand to a folder under `/var/cache` and is never
committed; `make` rebuilds every result from committed files.
