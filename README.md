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

Run E2 after the repair stage (`build/flow`): nine 2048x64 banks in three
tiers with 140 um column gaps, channel A across the middle with its Metal5
wiring, the sequence map and descriptor macros in the west strip, the SDI
FIFO and arrival log in the east strip. Run E's global route maps are
`runs/congestion_metal4.png` and `runs/congestion_metal5.png`.

## Status

**Not signed off, and release 1.0 is not made.** The RTL is frozen (commit
f24c7fb) and so is the outline: core 3,384.96 x 2,207.52 um, die 3,405.12 x
2,230.20 um (7.594 mm2, aspect 1.533).

The base figures below come from run E2 (`runs/route_e2.rst`): run E's tree
and global route with antenna repair after global routing (flow of commit
8b3e5e6), a detailed route of fifteen passes, and then the repair stage of
commit 8d49791 on the extracted routed database. Sign-off ran on that
database in full (`signoff run signoff/iprx.toml -j 8`, commit c505ab8).
It is the first whole sign-off run on the frozen outline. Its DRC had not
finished when this commit was written, so the run has no verdict line; every
other check had ended.

The ECO columns come from the ECO scripts of commit 17abee6, run on run E2's
routed database before its repair stage (`build/base_pre`), because the
repair stage was still running. Their sign-off runs took the checks named
in the table (`--only`), with the frozen start set to that database
(`-D base=build/base_pre`). `make signoff` starts them from the repaired
base instead; that order has not run.

| target | limit | base (run E2) | ECO 1 | ECO 2 |
|---|---|---|---|---|
| rebuild of one lost packet by one context | at most 2,400 cycles | 2,038 (bench `test=workload`) | 2,038 (`make eco1-bench`) | 2,038 (`make eco2-bench`) |
| input stall cycles, playout underruns | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| bench runs on RTL | all pass | 17 of 17 items (sign-off `bench`, run E2) | 12 of 12 with `test=errors,then=header` | 12 of 12 with `test=contention,then=holdover` |
| bench on both netlists | all pass | gatesim 24 of 24 (run E2) | not run | not run |
| mutants caught (all / control) | 85% / 70% | 28 of 30 (93.3%) / 19 of 20 (95%), run E2; survivors 6 and 16; 16 and 111 proved by `make proofs` | 28 of 30 / 19 of 20 (`make eco1-mutants`, commit 380a838, before the patches were rebased) | 28 of 30 / 19 of 20 (`make eco2-mutants`, the same) |
| line and branch coverage | 90% | passed, 3 of 3 items (run E2) | 98.8% / 97.5% | 98.8% / 97.5% |
| equivalence to the synthesized netlist and the RTL | proved | `equiv` 6 of 6, `rtl` 6 of 6 (run E2) | `equiv` 6 of 6, `rtl` 6 of 6 | `equiv` 6 of 6, `rtl` 6 of 6 (the first patch failed `equiv` on 26 registers) |
| cells added or moved by the ECO | at most 300 | - | 4 added, 1 removed, 0 moved; `frozen` 7 of 7 | 264 added (28 flops), 74 removed, 0 moved; `frozen` 7 of 7 |
| clock-domain crossings | listed schemes | 7 of 7 | 7 of 7 | 7 of 7 |
| utilization, aspect | 48% at RTL freeze, 1.35 to 1.65 | 50.1% final, aspect 1.533 (own check) | not measured | not measured |
| global-route overflow | 0 | 0 | - | - |
| routing | no violation, open or short | 59 markers (Metal4 shorts 51, Metal5 shorts 6, Metal5 spacing 2) and 29 shorts, all but two at the middle tier's pin edge; router's own count 128 | 75 markers, 41 shorts (start database: run E2 before repair) | 319 markers and 117 shorts after the script's four router passes: 156 around the new cells in the east strip, 152 in the base's band at the middle tier's pin edge |
| setup, slow corner | WNS 0 | func -2.760 ns (760 endpoints, 375.7 ns), shift -1.685 ns (249) | not run | not run |
| hold, every corner | WNS 0 | -0.142 / -0.067 / -0.039 ns at slow / typical / fast, one endpoint | not run | not run |
| clock-pin slew at typical | 150 ps | 261.5 ps, 26 of 10,287 pins | not run | not run |
| register skew, core_clk at slow | 0.5 ns (own bound) | 1.461 ns (3.312 to 4.773 ns, own check on the SPEF) | - | - |
| slew, capacitance, fanout | Liberty's limits | 43 slew pins (worst 2.972 ns), 19 / 16 / 14 capacitance pins at slow / typical / fast, fanout met | not run | not run |
| antennas | none | 15 nets, ratios 213 to 409 against 200 | 169 nets (start database before repair) | 176 nets (168 in the start database before ECO 1) |
| DRC and LVS | clean | DRC not finished: the parts of the kit's deck that had ended (front end, wells, back end, four of six extra tables) found one marker (M5.b), two tables were still running after an hour when this was written; LVS 1 short (run E2) | not run | not run |
| static IR drop | 3% per rail | 0.28% VDD, 0.20% VSS (run E2, fed at the TopMetal2 pins) | not run | not run |
| power on the workload | reported | 66.5 mW (run E2, typical, the workload's activity) | not run | not run |
| scan shift through every chain | all 8 | 8 of 8, 10,287 registers (own check) | 8 of 8, 10,287 registers | 8 of 8, 10,315 registers |
| four-state reset check | all control outputs known | RTL and synthesized netlist | not run | not run |

## Open items

- Routing. Nearly every router violation lies in one band: the top 5.5 um
  of the middle tier's banks at channel A, where their Metal2 pins face the
  channel and their Metal4 supply bars begin. Nets that the global router
  sends over the banks on Metal5 drop to those pins there, and the band has
  too few legal places for their vias. A Metal4 obstruction over the SRAMs
  made it worse (71 shorts with the obstruction itself) and was removed.
  The next step is at the cause: fewer nets reaching that edge from above,
  by keeping the global router's Metal5 demand over the middle tier's pin
  edge low, or a wider channel A inside the frozen outline.
- Setup. The repair stage's own figure after repair was -0.016 ns, but the
  routed result is -2.760 ns at sign-off. Repair ran with wire-load
  estimates on the nets it changed (EST-0027), and the legalizer moved
  cells up to 372 um. The worst path ends in an `sg13g2_buf_1` driving
  380 fF of routed wire. The next repair round must time its changed nets
  on the incremental global route. Shift-mode setup (-1.685 ns, from
  `core_rst_n` to clock gate enables) and the one hold endpoint (-0.142 ns,
  a scan input) are not yet analysed.
- LVS. One short joins VDD, VSS and a signal net at one clock gate copy in
  `u_rx_a`; not yet analysed.
- Clock tree. The routed core_clk skew is 1.461 ns against our bound of
  0.5 ns. Three attempts did not close it (no trees below the gate copies,
  macro sinks clustered like registers, hard blockages over the bank
  stacks); the builder places buffers over the banks and in the tier gap,
  and the legalizer moves them up to 534 um. 26 clock pins exceed 150 ps at
  typical.
- Antennas. 15 nets remain after one repair round on the routed database,
  with ratios of 213 to 409 against 200. The
  strict deck for the SRAM pins (`make antenna-strict`'s deck, run by hand on run E2's GDS in 42 minutes) found 186 markers, all Ant.b, against 7,410 on run D's unrepaired GDS.
- ECO 2 on the fixed patch script: `equiv` and `rtl` now pass (6 of 6 each), and so do `frozen` and the scan shift (10,315 registers on 8 chains). Its route, limited to four passes, leaves 319 markers and 117 shorts, 156 of the markers around the new cells in the east strip and 152 in the base's band; more passes (`IPRX_ECO_ROUTE_ITERATIONS`) are the next step.
- Neither ECO has been through timing, power, IR, gate simulation or the
  decks, and neither has views. The base's views were written by the
  recipe of `make views` called directly (`runs/route_e2.rst`), since make
  would first rebuild the stages whose hooks changed after run E2 was
  routed.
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
- CI goes through global placement only. The last landed CI run took
  1,315 s (21.9 minutes, commit a793d4b), against 46.7 minutes before.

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
| `make repair` | repair on the extracted routed database, incremental global and detailed routing, one antenna round, fill, final report and GDS again |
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
last landed CI run (commit a793d4b) took 21.9 minutes, just over the
20-minute aim.

The bench writes no input files: its streams are generated in
`tb/iprx_tb.sv`, so there is no `tests/cases/` folder.

`build/` is a link made by hand to a folder under `/var/cache` and is never
committed; `make` rebuilds every result from committed files.
