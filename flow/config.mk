IPRX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
IPRX_FLOW := $(IPRX_ROOT)/flow

export DESIGN_NAME = iprx
export DESIGN_NICKNAME = iprx
export PLATFORM = ihp-sg13g2

# SOURCES
# STUB_UNITS names units that are read from STUB_DIR instead of rtl/.
STUB_UNITS ?=
STUB_DIR ?= $(IPRX_ROOT)/build/flow/stubs
RTL_FILES = $(IPRX_ROOT)/rtl/iprx_pkg.sv \
            $(filter-out $(IPRX_ROOT)/rtl/iprx_pkg.sv $(STUB_UNITS:%=$(IPRX_ROOT)/rtl/%.sv), \
                         $(sort $(wildcard $(IPRX_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(RTL_FILES) $(STUB_UNITS:%=$(STUB_DIR)/%.sv)
export SYNTH_HDL_FRONTEND = slang

# CONSTRAINTS
export SDC_FILE = $(IPRX_FLOW)/sdc/flow.sdc
export IPRX_SDC_DIR = $(IPRX_FLOW)/sdc
export ABC_CLOCK_PERIOD_IN_PS = 11111

# SRAMS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_2048x64_c2_bm_bist \
        RM_IHPSG13_1P_256x32_c2_bm_bist \
        RM_IHPSG13_1P_256x16_c2_bm_bist \
        RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAMS:%=$(SRAM_DIR)/lef/%.lef)
export ADDITIONAL_GDS = $(SRAMS:%=$(SRAM_DIR)/gds/%.gds)
export ADDITIONAL_SLOW_LIBS = $(SRAMS:%=$(SRAM_DIR)/lib/%_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(SRAMS:%=$(SRAM_DIR)/lib/%_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(SRAMS:%=$(SRAM_DIR)/lib/%_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# Timing is repaired at the slow corner for setup and the fast corner for hold.
export CORNERS = slow fast

# SYNTHESIS
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# The core is sized from the synthesized area in the floorplan hook.
export PRE_FLOORPLAN_TCL = $(IPRX_FLOW)/scripts/core_size.tcl
export POST_FLOORPLAN_TCL = $(IPRX_FLOW)/scripts/post_floorplan.tcl
export MAKE_TRACKS = $(IPRX_FLOW)/scripts/make_tracks.tcl
# Metal2's tracks across start 0.13 um up, so that one crosses each SRAM
# pin of all three tiers (0.10 to 0.16 serve; metal2_tracks.tcl).
export IPRX_METAL2_Y_OFFSET ?= 0.13
# Metal5 obstruction along each bank's pin edge, this deep (um), from global
# routing on (pin_edge_keepout.tcl); 0 adds none.
export IPRX_PIN_EDGE_KEEPOUT ?= 10
# 1: Metal5 obstructions across each turned SRAM over its grid's via pads,
# from global routing on (turned_sram_metal5.tcl); 0 is run K's setting.
export IPRX_TURNED_METAL5 ?= 1
export FASTROUTE_TCL = $(IPRX_FLOW)/scripts/fastroute.tcl
# Channel heights and column gaps are sized from the global-route congestion:
# channel A carries the most horizontal wiring, and the gaps take the buses of
# the far banks.
export IPRX_CHANNEL_A ?= 210
export IPRX_CHANNEL_B ?= 106
export IPRX_COLUMN_GAP ?= 140
export IPRX_STRIP_LOGIC ?= 100
# Outline frozen at RTL freeze: 48% utilization on the routed netlist of the
# first full pass (1,329,534 um2 of cells on a 3310.08 um core), at the
# height that the SRAM tiers set (runs/first_pass.rst).
export IPRX_CORE_WIDTH ?= 3384.96
export IPRX_TARGET_UTILIZATION = 0.48
export IPRX_ASPECT_MIN = 1.35
export IPRX_ASPECT_MAX = 1.65
export IPRX_DIE_MARGIN = 10
export MACRO_PLACEMENT_TCL = $(IPRX_FLOW)/scripts/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(IPRX_FLOW)/scripts/macro_check.tcl
export TAPCELL_TCL = $(IPRX_FLOW)/scripts/tapcell.tcl
# Placement density limits (percent) over the column gaps and the channel
# mouths, and how far a mouth reaches into its channel (um).
export IPRX_GAP_DENSITY ?= 30
export IPRX_MOUTH_DENSITY ?= 40
export IPRX_MOUTH_LENGTH ?= 60
export PDN_TCL = $(IPRX_FLOW)/scripts/pdn.tcl
export POST_PDN_TCL = $(IPRX_FLOW)/scripts/supply_check.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(IPRX_FLOW)/scripts/pins.tcl
export PLACE_PINS_ARGS = -exclude bottom:*
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(IPRX_FLOW)/scripts/post_global_place.tcl
# The placement optimizer leaves cells off the sites of the rows cut beside
# the macros, and detailed placement then fails its own check.
export ENABLE_DPO = 0
# Global placement can leave a few cells over a bank, more than the default
# 240 um (500 sites) from the nearest row, so legalization may move cells
# further across.
export IPRX_MAX_DISPLACEMENT = 600 400
export DETAIL_PLACEMENT_ARGS = -max_displacement {$(IPRX_MAX_DISPLACEMENT)}
export POST_DETAIL_PLACE_TCL = $(IPRX_FLOW)/scripts/post_detail_place.tcl
# Timing repair after detailed placement. The margins allow for routing that
# placement parasitics do not see. Cells may grow to the given percent of the
# core less macros, and runs of rebuffer cells of the given length are taken
# out again.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export IPRX_SETUP_MARGIN = 0.1
export IPRX_REPAIR_TNS = 100
export IPRX_REPAIR_CELL_LIMIT = 65
export IPRX_REBUFFER_CHAIN_LIMIT = 8

# CLOCK TREE AND REPAIR
# IHP's fanout limit of 8 binds the tree too. Timing is repaired in our own
# hook, once the constraints have been read again on the built tree.
export CTS_CLUSTER_SIZE = 8
# With a buffer every 100 um the register leaves were 26 to 43 levels deep
# on the first pass's core, and the frozen outline's core_clk tree had 7,610
# buffers and 4.3 to 5.5 ns of insertion.
# A buffer every 400 um still drives its wire well within the clock slew
# limit.
export CTS_BUF_DISTANCE ?= 400
# Left to itself the tree builder used sg13g2_buf_16 for all 3,600 buffers
# (160,000 um2), which the strips could not legalize.
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
# The tree builder puts the clock gates and the SRAMs on one macro tree, which
# it clusters in groups of 4 up to 1,569 um across, so gated registers lay up
# to 2 ns behind the others (run D's tree: 1.960 ns of register skew). Macro
# sinks are clustered like registers, 8 within 100 um: 1.204 ns on the same
# placement. CTS_ARGS replaces the flow's arguments, so all are given.
export IPRX_MACRO_CLUSTER_DIAMETER ?= 100
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -buf_list {$(CTS_BUF_LIST)} -balance_levels \
  -macro_clustering_size $(CTS_CLUSTER_SIZE) -macro_clustering_max_diameter $(IPRX_MACRO_CLUSTER_DIAMETER)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(IPRX_FLOW)/scripts/pre_cts.tcl
export IPRX_GATE_FANOUT = 8
export IPRX_GATE_SPAN ?= 150
export IPRX_GATE_TREES ?= 1
export POST_CTS_TCL = $(IPRX_FLOW)/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05

# ROUTING
# Signals stay on Metal2 to Metal5. Global routing sees TopMetal1 without
# capacity (route_layers.tcl), and detailed routing stops at Metal5.
export PRE_GLOBAL_ROUTE_TCL = $(IPRX_FLOW)/scripts/route_layers.tcl
# Global routing runs the flow's usual 30 congestion passes. With run D's
# layer adjustments, five passes left 1,554 routing cells of overflow and
# twenty still 834. With those of route_layers.tcl, on the same tree, five
# passes left 140 and twenty none. Any overflow that is left goes to the
# detailed router, which reports what it cannot mend.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# Slew, capacitance and timing are repaired again on global-route parasitics.
# The first pass skipped this, and single-drive gates were left on routed nets
# of up to 530 fF.
export SKIP_INCREMENTAL_REPAIR ?= 0
# The detailed router stops after its fifteenth pass (iterations 0 to 14),
# or earlier once no violation is left, and sign-off's routing check lists
# what it has left.
export IPRX_DETAILED_ROUTE_ITERATIONS ?= 14
export PRE_DETAIL_ROUTE_TCL = $(IPRX_FLOW)/scripts/detail_route_layers.tcl
export DETAILED_ROUTE_ARGS = -droute_end_iter $(IPRX_DETAILED_ROUTE_ITERATIONS) -drc_report_iter_step 5 -verbose 1
# Antennas are repaired after global routing, five rounds, so that the
# detailed router routes the diodes in its first pass. On run D's route the
# overflow kept the incremental route of 896 diodes from finishing in 30
# minutes; run E's route has none. Repair after detailed routing moved cells
# for 1,238 diodes on run E and the router's next pass then grew to 18,429
# violations at 60%, a whole route again, so after detailed routing the
# antennas are checked and repaired only by the repair stage's one round.
# Diodes are placed for IPRX_ANTENNA_MARGIN percent below the ratio, since
# the router moves the repaired wires again.
export SKIP_ANTENNA_REPAIR ?= 0
export SKIP_ANTENNA_REPAIR_POST_DRT ?= 1
export MAX_REPAIR_ANTENNAS_ITER_GRT ?= 5
export MAX_REPAIR_ANTENNAS_ITER_DRT ?= 1
export IPRX_ANTENNA_MARGIN ?= 30
# The detailed route after each antenna round stops after this many
# iterations (eco_repair_finish.tcl).
export IPRX_ANTENNA_ROUTE_ITERATIONS ?= $(IPRX_DETAILED_ROUTE_ITERATIONS)
# Repair on the routed database's extracted parasitics (flow.mk, repair).
export IPRX_ECO_SETUP_MARGIN ?= 0.05
# Slew and capacitance margins of that repair, in percent (eco_repair.tcl).
export IPRX_REPAIR_SLEW_MARGIN ?= $(SLEW_MARGIN)
export IPRX_REPAIR_CAP_MARGIN ?= $(CAP_MARGIN)
# Signal buffers whose setup slack is under IPRX_BUFFER_SIZING_SLACK ns get
# the drive for their load, at most IPRX_BUFFER_SIZING_LOAD fF per drive
# step, before that repair (buffer_sizing.tcl); a load of 0 turns it off.
# An ECO's repair round does not size. Off: on run I4 the round's view was
# -0.205 ns but sign-off found -1.314 ns (runs/route_i.rst), against
# -0.471 ns for the same round without it.
export IPRX_BUFFER_SIZING_LOAD ?= 0
export IPRX_BUFFER_SIZING_SLACK ?= 0.1
# Runs of at least this many rebuffer cells that drive only the next one
# lose all but their last cell before a base repair round's repair
# (rebuffer_chains.tcl); 0 only lists them.
export IPRX_REBUFFER_CHAIN_MIN ?= 3
# A repair round bounds every net's slew at this many ns for its own repair
# (eco_repair.tcl, SLEW TARGET); 0 leaves Liberty's limits alone.
export IPRX_REPAIR_MAX_SLEW ?= 1.0
# 1: a repair round's setup repair inserts no buffers (eco_repair.tcl).
export IPRX_REPAIR_SKIP_BUFFERING ?= 0
# 1 stops a repair round after its report before routing, writing nothing
# (a study of the repair on a copy of a routed database).
export IPRX_REPAIR_STUDY ?= 0
# The base's repair rounds in which the detailed router routes the whole
# block again from the global route guides, rather than only the changed
# nets (eco_repair.tcl, FULL ROUTE).
export IPRX_REPAIR_REROUTE_ROUNDS ?= 1
# A repair round's legalizer puts no new or resized cell into a square of
# IPRX_REPAIR_DENSITY_BIN um that its kept cells already fill to
# IPRX_REPAIR_DENSITY_CAP percent (eco_repair.tcl, DENSITY CAP); 0 is off.
export IPRX_REPAIR_DENSITY_CAP ?= 0
export IPRX_REPAIR_DENSITY_BIN ?= 50
# An ECO's repair round also opens the data nets of at most this many
# failing setup paths through its patch (eco_open_paths.tcl).
export IPRX_ECO_PATH_LIMIT ?= 100
# Clock sinks above this slew at slow get a buffer of their own in the repair
# stage (eco_repair.tcl, CLOCK-PIN SLEW); 0 turns it off.
export IPRX_CLOCK_SLEW_SLOW ?= 0.16
# Sign-off's parasitic corners: extracted capacitance times 1.12 at slow and
# 0.88 at fast (the C_UNIT of its parasitics files).
export IPRX_CAP_SCALE_SLOW = 1.12
export IPRX_CAP_SCALE_FAST = 0.88
# Fill cells only, since decap cells break Metal1 spacing (M1.b).
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
