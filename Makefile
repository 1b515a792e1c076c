# iprx build: bench, models, flow, checks and sign-off.
SHELL := /bin/bash
export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

CONFIG  := signoff/iprx.toml
JOBS    ?= 8

.PHONY: help bench mutants model early early-global check check-global ci signoff clean \
        reset-check reset-check-fail reset-check-netlist scan-shift scan-shift-fail \
        store-check store-check-fail ring-probe ring-probe-fail cr-settle cr-settle-rtl proofs proofs-fail \
        lowwater-sweep \
        eco1-src eco2-src eco1-bench eco2-bench eco1-mutants eco2-mutants

help:
	@echo "make bench      sign-off groups lock, design and bench"
	@echo "make mutants    the same with mutants and coverage (as in CI)"
	@echo "make model      Murphi models of the slot life cycle and merge loop"
	@echo "make cr-settle  clock recovery settling in the reference model"
	@echo "make place-global  ORFS flow through global placement and scan stitching"
	@echo "make place      ORFS flow through placement and its repair"
	@echo "make early      signoff --early on the placed database"
	@echo "make check      own floorplan, scan target and scan shift checks on the placed database"
	@echo "make reset-check  four-state reset simulation of the RTL (Icarus)"
	@echo "make ci         what CI runs"
	@echo "make eco1-bench bench of the ECO 1 revision (eco2-bench for ECO 2)"
	@echo "make eco1       ECO 1 as a script on the routed base (eco2 on ECO 1's database)"

include flow/flow.mk

# FUNCTION
bench:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/mutants

model:
	$(MAKE) -C model/murphi

# Clock recovery settling in the reference model at the specified gain.
cr-settle:
	mkdir -p build/cr_settle
	verilator --binary -j 3 -Wno-fatal -Wno-lint -Wno-style --Mdir build/cr_settle --top-module cr_settle \
	  model/iprx_model.sv model/cr_settle.sv > build/cr_settle/build.log 2>&1
	build/cr_settle/Vcr_settle +scan | tee build/cr_settle/settle.log
	grep -q '^SETTLE PASS' build/cr_settle/settle.log

# The same loop in the RTL with both gains at their largest, about 5 ms of stream each.
cr-settle-rtl:
	scripts/bench/run.sh --work build/bench/settle '+test=cr_settle +ppm=20' '+test=cr_settle +ppm=-20'

# STORE CHECK
# Every bench run with tb/store_check.sv bound into the store. The sign-off
# bench may not reach inside the design, so this check runs here.
store-check:
	scripts/bench/run.sh --work build/storecheck/good --with tb/store_check.sv

# The store check must fail on a recovery write queue that keeps its last
# words, and on banks that give recovery the first read after an idle cycle.
store-check-fail:
	bash scripts/store_check/store_check_fail.sh queue
	bash scripts/store_check/store_check_fail.sh order

# RING PROBE
# The ring node's request fields must hold from the rising request until the
# core's access, with a ring reset in mid-request (test ring, part ring_write).
ring-probe:
	bash scripts/ring_probe/ring_probe.sh

# The probe must fail on a ring node whose ring reset clears those fields.
ring-probe-fail:
	bash scripts/ring_probe/ring_probe.sh reset

# LOW WATER
# The LOW_WATER bound after a give-up in doc/interface.rst, from 690 runs of a
# patched copy of the bench. It takes about 15 minutes on three cores, so it
# is not in CI.
lowwater-sweep:
	bash scripts/lowwater/build.sh
	bash scripts/lowwater/sweep.sh

# PROOFS
# Mutants 16, 112 and 34 of the sign-off's draw change no output.
proofs:
	bash scripts/proofs/prove.sh

# Each bad copy must give a counterexample.
proofs-fail:
	bash scripts/proofs/prove.sh --broken reader
	bash scripts/proofs/prove.sh --broken update
	bash scripts/proofs/prove.sh --broken capture

# ECO
# The frozen sources stay as they are. Each ECO revision is built as a copy
# with its patches applied, ECO 2 on top of ECO 1.
ECO_SOURCES := rtl tb model

eco1-src:
	rm -rf build/eco1/src
	mkdir -p build/eco1/src
	cp -r $(ECO_SOURCES) build/eco1/src/
	patch -s -d build/eco1/src -p1 < eco/eco1.patch

eco2-src:
	rm -rf build/eco2/src
	mkdir -p build/eco2/src
	cp -r $(ECO_SOURCES) build/eco2/src/
	patch -s -d build/eco2/src -p1 < eco/eco1.patch
	patch -s -d build/eco2/src -p1 < eco/eco2.patch

eco1-bench: eco1-src
	signoff run signoff/iprx_eco1.toml -j $(JOBS) --only lock,design,bench --out build/signoff/eco1_bench

eco2-bench: eco2-src
	signoff run signoff/iprx_eco2.toml -j $(JOBS) --only lock,design,bench --out build/signoff/eco2_bench

eco1-mutants: eco1-src
	signoff run signoff/iprx_eco1.toml -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/eco1_mutants

eco2-mutants: eco2-src
	signoff run signoff/iprx_eco2.toml -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/eco2_mutants

# RESET
reset-check:
	bash scripts/reset_check/reset_check.sh

# Each broken copy of the RTL must fail the check.
reset-check-fail:
	bash scripts/reset_check/reset_check.sh --broken read-pointer
	bash scripts/reset_check/reset_check.sh --broken tready

reset-check-netlist: synth
	bash scripts/reset_check/reset_check.sh --netlist $(FLOW_RESULTS)/1_2_yosys.v

# SCAN
# Flushes a pattern through every chain of the final netlist.
SCAN_SHIFT_DB ?= $(FLOW_FINAL)
scan-shift:
	scripts/scan_shift.sh $(SCAN_SHIFT_DB)

# One broken chain at a time must fail alone.
scan-shift-fail:
	scripts/scan_shift.sh --selftest $(SCAN_SHIFT_DB)

# LAYOUT
early: place
	signoff run $(CONFIG) -j $(JOBS) --early $(FLOW_PLACED) --out build/signoff/early

early-global: place-global
	signoff run $(CONFIG) -j $(JOBS) --early $(FLOW_GLOBAL_PLACED) --out build/signoff/early_global

check: floorplan-check
	scripts/scan_shift.sh $(FLOW_PLACED)

check-global: floorplan-check-global
	scripts/scan_shift.sh $(FLOW_GLOBAL_PLACED)

# SIGN-OFF
# The whole flow to GDS with the repair stage, the sign-off command and our
# own checks, then each ECO on the routed database before it with its own
# sign-off and scan shift. Every step runs, and the target fails at the end
# if any of them failed.
SIGNOFF_OUT := build/signoff/iprx
signoff: repair
	@status=0; \
	signoff run $(CONFIG) -j $(JOBS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory reset-check || status=1; \
	$(MAKE) --no-print-directory reset-check-netlist || status=1; \
	$(MAKE) --no-print-directory final-check || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory clock-check-final || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory eco1 || status=1; \
	signoff run signoff/iprx_eco1.toml -j $(JOBS) --out $(SIGNOFF_OUT)_eco1 || status=1; \
	scripts/scan_shift.sh build/eco1/results/ihp-sg13g2/iprx/base/6_final.odb || status=1; \
	$(MAKE) --no-print-directory eco1-views || status=1; \
	$(MAKE) --no-print-directory eco2 || status=1; \
	signoff run signoff/iprx_eco2.toml -j $(JOBS) --out $(SIGNOFF_OUT)_eco2 || status=1; \
	scripts/scan_shift.sh build/eco2/results/ihp-sg13g2/iprx/base/6_final.odb || status=1; \
	$(MAKE) --no-print-directory eco2-views || status=1; \
	exit $$status

# CI
# The flow goes through global placement only, so that CI stays near 20
# minutes. Legalization, the tree and routing run in make signoff. .ci/run
# calls it with -j2: the flow's lane (listed first) beside the bench's. The
# flow itself runs ORFS with -j1, whose stages are not written for parallel
# make (a first try at -j2 stopped after its floorplan with no message).
ci: place-global early-global check-global mutants proofs proofs-fail reset-check reset-check-fail \
    store-check store-check-fail ring-probe ring-probe-fail cr-settle

clean:
	rm -rf build/*
