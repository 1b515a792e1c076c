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

The placed trial: nine 2048x64 banks in three tiers with 80 um column gaps,
the sequence map and descriptor macros in the west strip, the SDI FIFO and
arrival log in the east strip (`make place-picture`).

## Status

This is the trial netlist at full size: specification, Murphi models, RTL,
testbench, constraints, and the flow through placement. It is **not signed
off**. Clock trees, routing, GDS and the full sign-off run are the next
stage, and the RTL is not frozen. Figures below name the run that made them;
the RTL and flow they come from are those of the commit that carries this
README line ("Place SRAM read registers beside their pins") unless a row
says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| rebuild of one lost packet by one context | at most 2,400 cycles | 2,038 | bench `test=workload` |
| input stall cycles on either MAC port | 0 | 0 | bench `test=workload` |
| playout underruns | 0 | 0 | bench `test=workload` |
| bench runs | all pass | 10 of 10, 30 s of simulation | `make bench` |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | 26 of 30 / 19 of 20 | `make mutants` |
| synthesized cells | planned 31,000 (the locked limit says 62,000) | 42,645 without buffers, 54,382 with them, 10,287 flops, `CONTEXTS` 1 | `make synth` |
| utilization (cells over core less macros) | at least 48%, aspect 1.35 to 1.65 | core 3092.2 x 2162.2 um (aspect 1.43), 47.6% from the synthesized area (three banks and two gaps set the width), 54.7% after placement repair | `make place`, `make check` |
| core_clk setup at slow corner, placed | WNS no worse than -0.55 ns (5% of the period) | -0.207 ns, TNS -0.47 ns, 3 endpoints (eight threads) | `make place` (`runs/place_repair.rst`) |
| global-route overflow | 0 | 153,697 (final floorplan; 185,813 with the plan's 30 um gaps) | `make place-congestion` (`runs/floorplan.rst`) |
| pin edges, macro orientation, Metal5 top layer, scan chains | as the plan | 8 of 8 items pass | `make check` |
| port budgets, drivers, loads, derates | as locked | early sign-off PARTIAL with sdc, constrained, exceptions passing | `make early` |
| static IR drop | 3% per rail | not measured | |
| hold at fast corner, clock trees, DRC, LVS, equivalence, power | sign-off | not run | |

## Open items

- Global routing of the placed trial still overflows, most over the banks
  where only Metal5 is free and at the channel mouths (`runs/floorplan.rst`).
  Channel heights and the strap pitch over the macros are not settled, so
  detailed routing has not been started.
- Hold at the fast corner is -0.29 ns before clock trees (ideal clocks); hold
  repair belongs to the clock-tree stage.
- The core is sized from the synthesized area; once the macro columns and
  gaps are placed the core is slightly wider than 48% needs (47.6% before
  repair). The outline is fixed at RTL freeze.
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
- Coverage joins CI at RTL freeze, which has not been declared.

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
  Verilator 5, and the IHP SG13G2 kit in `$PDK_ROOT`.
- Rumur (Debian package `rumur`) for `make model`, which runs outside CI.

## Commands

| command | what it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants` | the same with mutants |
| `make model` | both Murphi models (about three minutes) |
| `make place` | ORFS flow through placement with our hooks |
| `make early` | `signoff run --early` on the placed database |
| `make check` | own floorplan and scan target check on the placed database |
| `make ci` | mutants, place, early and check |

The test command, which CI runs, is `.ci/run`; it calls `make ci`.

`build/` is a link made by hand to a folder under `/var/cache` and is never
committed; `make` rebuilds every result from committed files.
