FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_CORES ?= 8
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/iprx/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/iprx/base

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES)

.PHONY: synth floorplan place place-congestion synth-stats floorplan-check flow-clean

# Each stage writes its database to $(FLOW_RESULTS). The flow copies only
# flow.sdc, so a change to the shared constraints renews the synthesis
# database, whose constraints every later stage starts from.
synth:
	@if [ -f $(FLOW_RESULTS)/1_synth.sdc ] && \
	    [ -n "$$(find $(FLOW_DIR)/sdc -name '*.sdc' -newer $(FLOW_RESULTS)/1_synth.sdc)" ]; then \
	  rm -f $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc; \
	fi
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

# Global placement with scan stitching, then repair and legalization.
place: floorplan
	$(ORFS) place
	@sed -n '1,/^$$/p' $(FLOW_REPORTS)/3_5_place_timing.rpt

# Global route of the placed database for congestion by channel only.
place-congestion: place
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/congestion.tcl

synth-stats: synth
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/synth_stats.tcl

floorplan-check: place
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl IPRX_CHECK_DB=$(FLOW_RESULTS)/3_place.odb

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
