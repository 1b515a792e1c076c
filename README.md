# iprx

iprx is the IP-to-SDI receive block of a single-channel HD broadcast gateway
chip. It takes two copies of one SMPTE ST 2022-6 stream from two 10GbE MACs
(64-bit AXI4-Stream), merges them by RTP sequence number as in SMPTE ST
2022-7, rebuilds lost datagrams from SMPTE ST 2022-5 row and column FEC, and
plays the stream out as 20-bit HD-SDI words on the SDI clock. A PI loop steers
the video clock synthesizer from the RTP timestamps, and a register ring node
gives configuration and status. It is one flat level in IHP SG13G2 with 13
SRAMs, timed at 90 MHz, built with OpenROAD-flow-scripts and our own Tcl hooks.

![iprx after placement](doc/layout_placed.png)

The placement of the first full pass: nine 2048x64 banks in three tiers with
140 um column gaps, the sequence map and descriptor macros in the west strip,
the SDI FIFO and arrival log in the east strip (`make place-picture`).

## Status

This is the first full pass of the trial netlist, on a core of 3310.1 x
2207.5 um (3330.2 x 2230.2 um of die). The flow now runs through clock
trees, global and detailed routing, fill and GDS (`make finish`). It is
**not signed off**: the first pass reached the end of detailed routing with
6,445 violations, but no routed database or GDS was written, and the whole
sign-off run has not been made (`runs/first_pass.rst`). The RTL is not yet
frozen. Figures name the run that made them; the RTL and flow are those of
the commit that carries this README line ("First full pass through detailed
routing") unless a row says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| rebuild of one lost packet by one context | at most 2,400 cycles | 2,038 | bench `test=workload` |
| input stall cycles on either MAC port | 0 | 0 | bench `test=workload` |
| playout underruns | 0 | 0 | bench `test=workload` |
| bench runs | all pass | 10 of 10 | `make bench` |
| mutants caught (all / control) | 85% / 70% | 26 of 30 (86.7%) / 19 of 20 (95%) | `make mutants` |
| line and branch coverage | 90% | 98.8% / 97.5% | `make mutants` |
| synthesized cells | planned 31,000 (the locked limit says 62,000) | 54,369 with ABC buffers (42,645 without), 10,287 flops, `CONTEXTS` 1 | sign-off `size` |
| utilization (cells but fill over core less macros) | at least 48%, aspect 1.35 to 1.65 | 51.0% on the globally routed database (core 3310.1 x 2207.5 um, aspect 1.50); 41.4% after placement; 48% needs 3384.5 um of width (aspect 1.53) | `make final-check` |
| core_clk setup at slow corner | WNS 0 | -0.480 ns, TNS -1.71 ns, 10 endpoints after the tree and repair (placement parasitics, flow constraints); sign-off not run | sign-off `slack` |
| hold at fast corner | WNS 0 | +0.047 ns after the tree and repair (fast corner, placement parasitics); sign-off not run | sign-off `slack` |
| register skew, core_clk at slow | 0.5 ns (own bound) | 1.722 ns, insertion 5.13 to 6.85 ns (`4_1_cts.odb`, placement parasitics) | `make clock-check-final` |
| global-route overflow | 0 | 2,876 (Metal4 1,919) with the flow's five congestion passes | `runs/first_pass.rst` |
| detailed-route violations | 0 | 6,445 after four passes (5,248 shorts, 1,197 spacing), no database written | sign-off `routing` |
| DRC and LVS | clean | not run | sign-off `drc`, `lvs` |
| static IR drop | 3% per rail | not run | sign-off `ir` |
| power on the workload | reported | not run | sign-off `power` |
| scan shift through every chain | all 8 chains | 8 of 8 chains on the placed netlist (1,643 x 6, 201, 228 registers) | `make scan-shift` |
| control outputs known after reset (four-state) | all | all, RTL and synthesized netlist | `make reset-check` |

## Open items

- The next run repeats detailed routing with antenna repair after it turned
  off (it restarted the router in this pass), writes the routed database and
  GDS, and takes the whole sign-off run; each miss then goes into
  `signoff/pending` by class. RTL freeze follows, with the outline that 48%
  gives on the routed netlist: 3384.5 x 2207.5 um of core, 3404.6 x 2230.2
  um of die (7.59 mm2), computed from this pass (`doc/spec.rst`).
- Global routing leaves 2,876 routing cells of overflow, 1,919 of them on
  Metal4, where wiring between channel A and channel B has only the column
  gaps and the strips. The detailed router stops after four passes and
  antenna repair is left out, so routing violations (mostly shorts on Metal4
  and Metal5) and antennas are open (594 antenna violations on the routed
  wires before any repair).
- The core_clk tree has 1.72 ns of skew among registers at the slow corner
  (own bound 0.5 ns) and about 5.7 ns of insertion delay; the tree builder
  still adds up to 15 delay buffers at the root to balance the clock gate
  copies against the registers.
- The tree and repairs of the first pass ran with the reset ports bounded by
  the shift period in the flow constraints; the committed constraints bound
  them by one core period in every mode, as the locked limits require, so the
  shift-mode reset bypass was not repaired in this pass.
- Clock recovery settling is not shown in simulation: at the specified
  frequency-word scale the loop's time constant is about a second. The
  `test=cr` run checks every loop update against the model instead.
- The SDI-reset run holds the reset for 270 core cycles; a reset longer than
  the spare store slots can absorb is not yet in the bench.
- A rebuilt packet is marked complete when its last word enters the store's
  recovery write queue, a few cycles before the word reaches the SRAM. The
  map lookup ahead of any read covers this by timing, not by a check.
- The lock's `cells = 62000` is twice the requirements' planned 31,000
  cells; the context count follows the requirements (`doc/spec.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst`), ports and registers (`interface.rst`), units (`microarchitecture.rst`), review table (`design_review.rst`), Murphi models (`models.rst`) |
| `rtl/` | SystemVerilog RTL, one module per file; wrappers for SRAMs, clock gates and synchronizers |
| `tb/`, `model/` | self-checking testbench and the reference model it takes its expected results from |
| `model/murphi/` | Murphi models of the slot life cycle and the merge pipeline |
| `flow/` | ORFS configuration, SDC by mode, and our Tcl hooks |
| `scripts/` | own checks that the sign-off command does not make |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

- `signoff` (the installed sign-off command, version 1.6d) is the project's
  sign-off. Only its `SIGNOFF PASS` counts as signed off.
- OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`),
  Verilator 5, Icarus Verilog 13, and the IHP SG13G2 kit in `$PDK_ROOT`.
- Rumur (Debian package `rumur`) for `make model`, which runs outside CI.

## Commands

| command | what it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants` | the same with mutants and coverage |
| `make model` | both Murphi models (about three minutes) |
| `make place` | ORFS flow through placement with our hooks |
| `make cts`, `make route`, `make finish` | clock trees, routing, and the final database with its GDS |
| `make early` | `signoff run --early` on the placed database |
| `make check` | own floorplan, scan target and scan shift checks on the placed database |
| `make reset-check` | four-state reset simulation of the RTL in Icarus (`reset-check-netlist` for the synthesized netlist) |
| `make scan-shift` | scan shift simulation through every chain of the final netlist |
| `make clock-check-final` | insertion delay and skew at the registers and SRAM clock pins |
| `make final-check` | floorplan and utilization check on the final database |
| `make signoff` | the flow to GDS, the whole sign-off run and the own checks |
| `make ci` | mutants and coverage, reset check, place, early and check |

Each own check has a `-fail` target that runs it on a bad input and passes
only if the check fails there (`reset-check-fail`, `scan-shift-fail`,
`clock-check-fail`, `floorplan-check-fail`).

The test command, which CI runs, is `.ci/run`; it calls `make ci`.

`build/` is a link made by hand to a folder under `/var/cache` and is never
committed; `make` rebuilds every result from committed files.
