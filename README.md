# iprx

iprx is the IP-to-SDI receive block of a single-channel HD broadcast gateway
chip. It takes two copies of one SMPTE ST 2022-6 stream from two 10GbE MACs
(64-bit AXI4-Stream), merges them by RTP sequence number as in SMPTE ST
2022-7, rebuilds lost datagrams from SMPTE ST 2022-5 row and column FEC, and
plays the stream out as 20-bit HD-SDI words on the SDI clock. A PI loop steers
the video clock synthesizer from the RTP timestamps, and a register ring node
gives configuration and status. It is one flat level in IHP SG13G2 with 13
SRAMs, timed at 90 MHz, built with OpenROAD-flow-scripts and our own Tcl hooks.

![placed iprx](doc/layout_placed.png)

The picture is the trial placement (commit and run named in `runs/`).

## Status

This is the trial netlist at full size: specification, Murphi models, RTL,
testbench, constraints and the flow through global placement. It is **not
signed off**. Scan stitching to GDS, clock trees, routing and the full
sign-off run are the next stage. What is closed and open is listed below and
in `signoff/pending`.

FIGURES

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

- `signoff` (installed sign-off command, version 1.6d): the project's sign-off.
  Only its `SIGNOFF PASS` counts as signed off.
- OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator
  5, the IHP SG13G2 kit in `$PDK_ROOT`.
- Rumur (Debian package `rumur`) for `make model`, outside CI.

## Commands

| command | what it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants` | the same with mutants |
| `make model` | both Murphi models (outside CI) |
| `make place` | ORFS flow through placement with our hooks |
| `make early` | `signoff run --early` on the placed database |
| `make check` | own floorplan and scan target check on the placed database |
| `make ci` | all of the above but the models |

The test command, which CI runs, is `.ci/run` (it calls `make ci`).

`build/` is a link made by hand to a folder under `/var/cache`, and is never
committed; `make` rebuilds every result from committed files.
