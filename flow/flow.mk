FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_CORES ?= 8
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/iprx/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/iprx/base
FLOW_GLOBAL_PLACED = $(FLOW_RESULTS)/3_3_place_gp.odb
FLOW_PLACED = $(FLOW_RESULTS)/3_place.odb
FLOW_FINAL = $(FLOW_RESULTS)/6_final.odb

ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES)

.PHONY: synth floorplan place-global place cts route finish repair antenna-strict views eco1-views eco2-views route-congestion-map route-crossings place-congestion place-picture route-picture \
        repair-study synth-stats floorplan-check-global floorplan-check floorplan-check-fail final-check \
        clock-check clock-check-final clock-check-fail flow-clean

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

# Global placement with scan stitching only, as in CI.
place-global: floorplan
	$(ORFS) 3_3_place_gp

# Global placement with scan stitching, then repair and legalization, and
# timing repair after detailed placement.
place: floorplan
	$(ORFS) place
	@awk 'NF == 0 {blank++} blank < 2' $(FLOW_REPORTS)/3_5_place_timing.rpt

# Clock trees, then timing repair on the built tree in our hook.
cts: place
	$(ORFS) cts
	@awk 'NF == 0 {blank++} blank < 2' $(FLOW_REPORTS)/4_cts_timing.rpt

# Global and detailed routing with antenna repair, then fill.
route: cts
	$(ORFS) route

# Final database, parasitics, reports and the GDS.
finish: route
	$(ORFS) finish

# Repair on the extracted routed database, then incremental global and
# detailed routing, antenna repair and fill, and the final report and GDS
# again, in IPRX_REPAIR_ROUNDS rounds. Each round reads the parasitics that
# the report of the one before extracted, and keeps its start database as
# 6_final_round<N-1>.odb. A round runs again when the one before it is newer.
IPRX_REPAIR_ROUNDS ?= 4
# Each round runs in two sessions: eco_repair.tcl repairs, routes and writes
# a routed checkpoint; eco_repair_antennas.tcl then places the diodes,
# routes them and fills. IPRX_REPAIR_RESUME = 1 runs only the second.
IPRX_REPAIR_RESUME ?= 0
repair_first = $(if $(filter 1,$(IPRX_REPAIR_RESUME)),true,$(1) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_repair.tcl)
repair_second = $(1) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_repair_antennas.tcl
repair: finish
	@for round in $$(seq 1 $(IPRX_REPAIR_ROUNDS)); do \
	  stamp=$(FLOW_WORK)/eco_repair_$$round.done; \
	  if [ $$round -eq 1 ]; then previous=$(FLOW_RESULTS)/5_route.odb; \
	  else previous=$(FLOW_WORK)/eco_repair_$$((round - 1)).done; fi; \
	  if [ ! -f $$stamp ] || [ $$previous -nt $$stamp ]; then \
	    cp $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final_round$$((round - 1)).odb && \
	    $(call repair_first,$(ORFS)) RUN_LOG_NAME_STEM=6_eco_repair_$$round IPRX_REPAIR_ROUND=$$round && \
	    $(call repair_second,$(ORFS)) RUN_LOG_NAME_STEM=6_eco_repair_$${round}_antennas IPRX_REPAIR_ROUND=$$round && \
	    $(ORFS) do-6_report do-gds && touch $$stamp || exit 1; \
	  fi; \
	  awk 'NF == 0 {blank++} blank < 2' $(FLOW_REPORTS)/6_eco_repair_$${round}_before.rpt; \
	done

# REPAIR STUDY
# One repair round on a copy of the newest final database, its SDC and its
# parasitics, stopped before routing (IPRX_REPAIR_STUDY = 1), in
# STUDY_WORK; its reports are 6_eco_repair_<STUDY_ROUND>_*.rpt there.
# Settings of the round go on the command line. Not part of the flow.
STUDY_WORK ?= $(FLOW_ROOT)/build/repair_study
STUDY_ROUND ?= 9
repair-study:
	mkdir -p $(STUDY_WORK)/$(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(FLOW_RESULTS)/6_final.spef $(STUDY_WORK)/$(ECO_RESULTS)/
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(STUDY_WORK) \
	  NUM_CORES=$(FLOW_CORES) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_repair.tcl \
	  RUN_LOG_NAME_STEM=6_eco_repair_$(STUDY_ROUND) IPRX_REPAIR_ROUND=$(STUDY_ROUND) IPRX_REPAIR_STUDY=1
	for stage in before after; do \
	  awk 'NF == 0 {blank++} blank < 2' $(STUDY_WORK)/reports/ihp-sg13g2/iprx/base/6_eco_repair_$(STUDY_ROUND)_$$stage.rpt; \
	done

# STRICT ANTENNA DECK
# The kit's antenna deck counts a driver that only a higher metal joins, so
# it passes most antennas on the SRAM pins. This copy, made at run time
# outside the checkout, counts no such driver. It reads the final GDS.
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_STRICT = $(TMPDIR)/iprx_antenna_strict.drc
antenna-strict: repair
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_STRICT)
	klayout -b -r $(ANTENNA_STRICT) -rd input=$(FLOW_RESULTS)/6_final.gds -rd topcell=iprx \
	  -rd report=$(FLOW_REPORTS)/6_antenna_strict.lyrdb > $(FLOW_WORK)/antenna_strict.log 2>&1
	@echo "strict antenna deck: $$(grep -c '<item>' $(FLOW_REPORTS)/6_antenna_strict.lyrdb) markers in $(FLOW_REPORTS)/6_antenna_strict.lyrdb"

# HAND-OFF VIEWS
# GDS, abstract LEF, Liberty at slow, typical and fast, netlist, SPEF and SDC
# of a routed database, with the flow's final report and sign-off's timing
# and IR reports, in one folder. Each Liberty view is written in a session
# of its own, since with several corners loaded the fast view takes the
# slow clock-to-output. Sign-off must have run on the database first.
# $(1) work folder, $(2) sign-off output folder
define views_steps
	for corner in slow typ fast; do \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(1) \
	    NUM_CORES=$(FLOW_CORES) run RUN_SCRIPT=$(FLOW_DIR)/scripts/abstract.tcl RUN_LOG_NAME_STEM=6_views_$$corner \
	    CORNERS=$$corner IPRX_VIEW_DIR=$(1)/views || exit 1; \
	done
	cp $(1)/$(ECO_RESULTS)/6_final.gds $(1)/$(ECO_RESULTS)/6_final.v $(1)/$(ECO_RESULTS)/6_final.spef \
	  $(1)/$(ECO_RESULTS)/6_final.sdc $(1)/reports/ihp-sg13g2/iprx/base/6_finish.rpt $(1)/views/
	@if [ -d $(2)/timing ] && [ -d $(2)/ir ]; then \
	  rm -rf $(1)/views/signoff && mkdir -p $(1)/views/signoff && cp -r $(2)/timing $(2)/ir $(1)/views/signoff/; \
	else \
	  echo "FAIL  views: no sign-off timing and IR reports in $(2)"; exit 1; \
	fi
	ls -l $(1)/views
endef

views: repair
	$(call views_steps,$(FLOW_WORK),$(SIGNOFF_OUT))

eco1-views:
	$(call views_steps,$(ECO1_WORK),$(SIGNOFF_OUT)_eco1)

eco2-views:
	$(call views_steps,$(ECO2_WORK),$(SIGNOFF_OUT)_eco2)

# Global route of the placed database for congestion by layer and channel
# only. The usage maps need the GUI, which runs without a display.
place-congestion: place
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/congestion.tcl \
	  RUN_LOG_NAME_STEM=3_congestion OR_ARGS=-gui IPRX_CONGESTION_DB=$(FLOW_PLACED)
	@sed -n '/GRT-0096/,/^Total/p' $(FLOW_WORK)/logs/ihp-sg13g2/iprx/base/3_congestion.log
	@cat $(FLOW_REPORTS)/3_congestion.rpt

# Global-route usage maps of Metal4 and Metal5 on the tree database.
route-congestion-map: cts
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/congestion_map.tcl \
	  RUN_LOG_NAME_STEM=5_congestion_map OR_ARGS=-gui IPRX_MAP_DB=$(FLOW_RESULTS)/4_cts.odb \
	  IPRX_MAP_DIR=$(FLOW_WORK) IPRX_MAP_WIDTH=1000

# Nets between channel A and channel B, and along channel A, by unit and bus,
# from the global route's guides.
route-crossings: route
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/crossings.tcl RUN_LOG_NAME_STEM=5_crossings \
	  IPRX_CROSSINGS_DB=$(FLOW_RESULTS)/5_1_grt.odb IPRX_CROSSINGS_REPORT=$(FLOW_REPORTS)/5_crossings.rpt

# Picture of the placed design: macros, cells, blockages and pins.
place-picture: place
	QT_QPA_PLATFORM=offscreen IPRX_PICTURE_DB=$(FLOW_PLACED) IPRX_PICTURE=$(FLOW_WORK)/layout_placed.png \
	  IPRX_PICTURE_WIDTH=1000 openroad -gui -no_splash $(FLOW_DIR)/scripts/picture.tcl

# Picture of the routed design.
route-picture: repair
	QT_QPA_PLATFORM=offscreen IPRX_PICTURE_DB=$(FLOW_FINAL) IPRX_PICTURE=$(FLOW_WORK)/layout_routed.png \
	  IPRX_PICTURE_WIDTH=1000 openroad -gui -no_splash $(FLOW_DIR)/scripts/picture.tcl

synth-stats: synth
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/synth_stats.tcl

# On global placement the cells are not yet legalized, so only the rows are
# held clear of the macro halos.
floorplan-check-global: place-global
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl IPRX_CHECK_DB=$(FLOW_GLOBAL_PLACED) \
	  IPRX_CHECK_STAGE=global

floorplan-check: place
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl IPRX_CHECK_DB=$(FLOW_PLACED)

# The placed database judged as the final one must fail on utilization.
floorplan-check-fail: place
	@if $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl IPRX_CHECK_DB=$(FLOW_PLACED) \
	    IPRX_CHECK_STAGE=final > $(FLOW_WORK)/floorplan_check_fail.log 2>&1; then \
	  echo "FAIL  floorplan-check-fail: the placed database passed as final"; exit 1; \
	fi
	grep "^FAIL  utilization" $(FLOW_WORK)/floorplan_check_fail.log

final-check: repair
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl IPRX_CHECK_DB=$(FLOW_FINAL) IPRX_CHECK_STAGE=final

# CLOCK TREES
# Insertion delay and skew at the registers and macro clock pins.
CLOCK_CHECK = openroad -exit -no_splash $(FLOW_ROOT)/scripts/clock_tree.tcl
CLOCK_CHECK_DIR = $(FLOW_WORK)/clock_check

clock-check: cts
	@mkdir -p $(CLOCK_CHECK_DIR)
	IPRX_CLOCK_DB=$(FLOW_RESULTS)/4_1_cts.odb IPRX_CLOCK_SDC=$(FLOW_DIR)/sdc/func.sdc \
	  IPRX_CLOCK_REPORT=$(CLOCK_CHECK_DIR)/clock_tree.rpt $(CLOCK_CHECK)

clock-check-final: repair
	@mkdir -p $(CLOCK_CHECK_DIR)
	IPRX_CLOCK_DB=$(FLOW_FINAL) IPRX_CLOCK_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  IPRX_CLOCK_SDC=$(FLOW_DIR)/sdc/func.sdc \
	  IPRX_CLOCK_REPORT=$(CLOCK_CHECK_DIR)/clock_tree_final.rpt $(CLOCK_CHECK)

# Study of the tree's branch points (runs/route_i.rst): the tree database
# with each clock buffer moved to its loads' centre, then the clock check on
# it. IPRX_RECENTRE_SPAN bounds the loads' span of the buffers that move
# (100000: all). Not part of the flow.
CTS_STUDY = $(FLOW_WORK)/cts_study_$(IPRX_RECENTRE_SPAN)
IPRX_RECENTRE_SPAN ?= 300
clock-recentre-study: cts
	mkdir -p $(CTS_STUDY)/results/ihp-sg13g2/iprx/base
	cp $(FLOW_RESULTS)/4_1_cts.odb $(CTS_STUDY)/results/ihp-sg13g2/iprx/base/4_1_cts.odb
	cp $(FLOW_RESULTS)/4_cts.sdc $(CTS_STUDY)/results/ihp-sg13g2/iprx/base/4_1_cts.sdc
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(CTS_STUDY) \
	  NUM_CORES=1 run RUN_SCRIPT=$(FLOW_DIR)/scripts/clock_recentre_study.tcl RUN_LOG_NAME_STEM=recentre \
	  IPRX_RECENTRE_MIN=50 IPRX_RECENTRE_SPAN=$(IPRX_RECENTRE_SPAN) IPRX_RECENTRE_OUT=$(CTS_STUDY)/recentred.odb
	-IPRX_CLOCK_DB=$(CTS_STUDY)/recentred.odb IPRX_CLOCK_SDC=$(FLOW_DIR)/sdc/func.sdc \
	  IPRX_CLOCK_REPORT=$(CTS_STUDY)/clock_tree.rpt $(CLOCK_CHECK)

# The placed database has no tree, so the check must fail on it.
clock-check-fail: place
	@mkdir -p $(CLOCK_CHECK_DIR)
	@IPRX_CLOCK_DB=$(FLOW_PLACED) IPRX_CLOCK_SDC=$(FLOW_DIR)/sdc/func.sdc \
	  IPRX_CLOCK_REPORT=$(CLOCK_CHECK_DIR)/clock_tree_placed.rpt $(CLOCK_CHECK) \
	  > $(CLOCK_CHECK_DIR)/clock_tree_placed.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) |^clock_tree:' $(CLOCK_CHECK_DIR)/clock_tree_placed.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  tree_core_clk' $(CLOCK_CHECK_DIR)/clock_tree_placed.log; then \
	  echo "clock-check-fail: the placed database fails, as it must"; \
	else \
	  echo "FAIL  clock-check-fail: the check did not find the missing tree"; exit 1; \
	fi

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects

# ECO
# Each ECO revision is synthesized from its patched copy (make eco1-src) with
# the base's settings into its own work folder, patched onto the routed
# database it starts from (the base's for ECO 1, ECO 1's for ECO 2), routed
# again and reported. The patch comes from the synthesized netlists, checked
# with z3 at registers and ports.
ECO1_WORK ?= $(FLOW_ROOT)/build/eco1
ECO2_WORK ?= $(FLOW_ROOT)/build/eco2
ECO_CORES ?= 4
ECO_LIMIT ?= 300
# Each detailed route of the whole block takes about 30 minutes on 4
# threads, pin access included, so the ECO route stops after its fourth
# pass. The routed base already has antenna violations of its own, and a
# repair round would add diodes across the block and route it again, so
# antennas are only checked unless IPRX_ECO_ANTENNA_ROUNDS is raised.
IPRX_ECO_ROUTE_ITERATIONS ?= 3
IPRX_ECO_ANTENNA_ROUNDS ?= 0
# The patch's gates go in at the smallest size. The repair stage then runs on
# the ECO database with every cell and net of the start database kept
# (eco_repair.tcl, IPRX_REPAIR_KEEP): it sizes the patch's cells and buffers
# its nets, routes again and repairs antennas. Its new cells are counted.
IPRX_ECO_REPAIR_ROUNDS ?= 1
ECO_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/*_typ_1p20V_25C.lib)
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk NUM_CORES=$(ECO_CORES)
ECO_DUMP = openroad -no_init -no_splash -exit $(FLOW_DIR)/scripts/eco_dump.tcl
ECO_RESULTS = results/ihp-sg13g2/iprx/base

# The RTL list is read when the recipe runs, after the copy is made.
eco_rtl = $(1)/src/rtl/iprx_pkg.sv $$(LC_ALL=C ls $(1)/src/rtl/*.sv | grep -v '/iprx_pkg.sv$$' | sort | xargs)

.PHONY: eco1 eco2 eco1-synth eco2-synth eco1-count eco2-count eco-count-fail
eco1-synth: eco1-src
	$(ECO_ORFS) WORK_HOME=$(ECO1_WORK) VERILOG_FILES="$(call eco_rtl,$(ECO1_WORK))" synth

eco2-synth: eco2-src
	$(ECO_ORFS) WORK_HOME=$(ECO2_WORK) VERILOG_FILES="$(call eco_rtl,$(ECO2_WORK))" synth

# $(1) start work folder, $(2) ECO work folder, $(3) name
define eco_steps
	mkdir -p $(2)/eco
	IPRX_ECO_DB=$(1)/$(ECO_RESULTS)/6_final.odb IPRX_ECO_DUMP=$(2)/eco/start.txt $(ECO_DUMP) > $(2)/eco/start_dump.log
	python3 $(FLOW_DIR)/scripts/eco_patch.py --base $(1)/$(ECO_RESULTS)/1_2_yosys.v --start $(2)/eco/start.txt \
	  --eco $(2)/$(ECO_RESULTS)/1_2_yosys.v --liberty $(ECO_LIBERTY) --prefix $(3) --work $(2)/eco \
	  --output $(2)/eco/patch.tcl --summary $(2)/eco/summary.json
	set -o pipefail; python3 $(FLOW_DIR)/scripts/eco_check.py --start $(2)/eco/start.txt --patch $(2)/eco/patch.tcl \
	  --eco $(2)/$(ECO_RESULTS)/1_2_yosys.v --liberty $(ECO_LIBERTY) | tee $(2)/eco/check.txt
	rm -f $(2)/$(ECO_RESULTS)/6_1_fill.odb $(2)/$(ECO_RESULTS)/6_1_fill.sdc $(2)/$(ECO_RESULTS)/6_final.*
	cp $(1)/$(ECO_RESULTS)/6_final.odb $(2)/$(ECO_RESULTS)/6_eco_start.odb
	cp $(1)/$(ECO_RESULTS)/6_final.sdc $(2)/$(ECO_RESULTS)/6_eco_start.sdc
	$(ECO_ORFS) WORK_HOME=$(2) run RUN_SCRIPT=$(FLOW_DIR)/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=6_eco \
	  IPRX_ECO_PATCH=$(2)/eco/patch.tcl IPRX_ECO_ROUTE_ITERATIONS=$(IPRX_ECO_ROUTE_ITERATIONS) \
	  IPRX_ECO_ANTENNA_ROUNDS=$(IPRX_ECO_ANTENNA_ROUNDS)
	cp $(2)/$(ECO_RESULTS)/6_1_fill.sdc $(2)/$(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) WORK_HOME=$(2) do-6_report do-gds
	for round in $$(seq 1 $(IPRX_ECO_REPAIR_ROUNDS)); do \
	  cp $(2)/$(ECO_RESULTS)/6_final.odb $(2)/$(ECO_RESULTS)/6_final_round$$((round - 1)).odb && \
	  $(call repair_first,$(ECO_ORFS) WORK_HOME=$(2)) \
	    RUN_LOG_NAME_STEM=6_eco_repair_$$round IPRX_REPAIR_ROUND=$$round IPRX_REPAIR_KEEP=$(2)/eco/start.txt && \
	  $(call repair_second,$(ECO_ORFS) WORK_HOME=$(2)) \
	    RUN_LOG_NAME_STEM=6_eco_repair_$${round}_antennas IPRX_REPAIR_ROUND=$$round IPRX_REPAIR_KEEP=$(2)/eco/start.txt && \
	  $(ECO_ORFS) WORK_HOME=$(2) do-6_report do-gds || exit 1; \
	  awk 'NF == 0 {blank++} blank < 2' $(2)/reports/ihp-sg13g2/iprx/base/6_eco_repair_$${round}_before.rpt; \
	done
	$(call eco_count,$(1),$(2))
endef

# Cells added, removed and moved against the start database; more than
# ECO_LIMIT added and moved fails.
define eco_count
	IPRX_ECO_DB=$(2)/$(ECO_RESULTS)/6_final.odb IPRX_ECO_DUMP=$(2)/eco/final.txt $(ECO_DUMP) > $(2)/eco/final_dump.log
	set -o pipefail; python3 $(FLOW_DIR)/scripts/eco_count.py $(2)/eco/start.txt $(2)/eco/final.txt \
	  --limit $(ECO_LIMIT) --list $(2)/eco/cells.txt | tee $(2)/eco/count.txt
endef

eco1: eco1-synth
	$(call eco_steps,$(FLOW_WORK),$(ECO1_WORK),eco1)

eco2: eco2-synth
	$(call eco_steps,$(ECO1_WORK),$(ECO2_WORK),eco2)

eco1-count:
	$(call eco_count,$(FLOW_WORK),$(ECO1_WORK))

eco2-count:
	$(call eco_count,$(ECO1_WORK),$(ECO2_WORK))

# ECO 1's database counted against the base's placed database, which it does
# not start from, must fail.
# The pre-route patch check must fail on a wrong patch: ECO 1's patch with
# the first of its connections dropped.
.PHONY: eco-check-fail
eco-check-fail:
	awk '/^set ::eco_connect/ {skip = 1; print; next} skip == 1 {skip = 0; next} {print}' \
	  $(ECO1_WORK)/eco/patch.tcl > $(ECO1_WORK)/eco/patch_bad.tcl
	@if python3 $(FLOW_DIR)/scripts/eco_check.py --start $(ECO1_WORK)/eco/start.txt \
	    --patch $(ECO1_WORK)/eco/patch_bad.tcl --eco $(ECO1_WORK)/$(ECO_RESULTS)/1_2_yosys.v \
	    --liberty $(ECO_LIBERTY) > $(ECO1_WORK)/eco/check_fail.txt; then \
	  cat $(ECO1_WORK)/eco/check_fail.txt; echo "FAIL  eco-check-fail: a patch without its first connection passed"; exit 1; \
	fi
	tail -3 $(ECO1_WORK)/eco/check_fail.txt
	@echo "eco-check-fail: the patch check fails on a wrong patch, as it must"

eco-count-fail:
	IPRX_ECO_DB=$(FLOW_PLACED) IPRX_ECO_DUMP=$(ECO1_WORK)/eco/placed.txt $(ECO_DUMP) > $(ECO1_WORK)/eco/placed_dump.log
	@if python3 $(FLOW_DIR)/scripts/eco_count.py $(ECO1_WORK)/eco/placed.txt $(ECO1_WORK)/eco/final.txt \
	    --limit $(ECO_LIMIT) > $(ECO1_WORK)/eco/count_fail.txt; then \
	  cat $(ECO1_WORK)/eco/count_fail.txt; echo "FAIL  eco-count-fail: ECO 1 passed against the placed base"; exit 1; \
	fi
	cat $(ECO1_WORK)/eco/count_fail.txt
	@echo "eco-count-fail: the count fails on a start that is not the ECO's, as it must"
