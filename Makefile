# iprx build: bench, models, flow, checks and sign-off.
SHELL := /bin/bash
export TMPDIR := /tmp

CONFIG  := signoff/iprx.toml
JOBS    ?= 8

.PHONY: help bench mutants model early check ci signoff clean

help:
	@echo "make bench      sign-off groups lock, design and bench"
	@echo "make mutants    the same with mutants (as in CI)"
	@echo "make model      Murphi models of the slot life cycle and merge loop"
	@echo "make place      ORFS flow through global placement"
	@echo "make early      signoff --early on the placed database"
	@echo "make check      own floorplan and scan target check on the placed database"
	@echo "make ci         what CI runs"

include flow/flow.mk

# FUNCTION
bench:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/mutants

model:
	$(MAKE) -C model/murphi

# LAYOUT
early: place
	signoff run $(CONFIG) -j $(JOBS) --early $(FLOW_PLACED) --out build/signoff/early

check: floorplan-check

# CI
ci: mutants place early check

clean:
	rm -rf build/*
