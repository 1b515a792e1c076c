FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_CORES ?= 8
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/iprx/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/iprx/base
FLOW_PLACED = $(FLOW_RESULTS)/3_place.odb

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES)

.PHONY: synth floorplan place place-congestion place-picture synth-stats floorplan-check flow-clean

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

# Global placement with scan stitching, then repair and legalization, and
# timing repair after detailed placement.
place: floorplan
	$(ORFS) place
	@awk 'NF == 0 {blank++} blank < 2' $(FLOW_REPORTS)/3_5_place_timing.rpt

# Global route of the placed database for congestion by layer and channel
# only. The usage maps need the GUI, which runs without a display.
place-congestion: place
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/congestion.tcl \
	  RUN_LOG_NAME_STEM=3_congestion OR_ARGS=-gui IPRX_CONGESTION_DB=$(FLOW_PLACED)
	@sed -n '/GRT-0096/,/^Total/p' $(FLOW_WORK)/logs/ihp-sg13g2/iprx/base/3_congestion.log
	@cat $(FLOW_REPORTS)/3_congestion.rpt

# Picture of the placed design: macros, cells, blockages and pins.
place-picture: place
	QT_QPA_PLATFORM=offscreen IPRX_PICTURE_DB=$(FLOW_PLACED) IPRX_PICTURE=$(FLOW_WORK)/layout_placed.png \
	  IPRX_PICTURE_WIDTH=1000 openroad -gui -no_splash $(FLOW_DIR)/scripts/picture.tcl

synth-stats: synth
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/synth_stats.tcl

floorplan-check: place
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl IPRX_CHECK_DB=$(FLOW_PLACED)

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
