# The 125 MHz grade: a copy of config.mk beside this file, for the grade's own layout in the same outline and pins.
# It differs from release 1.1's where the comments say so.
export DESIGN_NAME = fre_channel
export DESIGN_NICKNAME = fre_channel
export PLATFORM = ihp-sg13g2

FLOW_SCRIPTS := $(abspath $(dir $(DESIGN_CONFIG))..)
export FLOW_SCRIPTS
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
# Sign-off reads the platform's Liberty copies where the platform has them, so the flow times with the same.
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
lib_file = $(firstword $(wildcard $(PLATFORM_LIB)/$(1).lib) $(KIT)/sg13g2_sram/lib/$(1).lib)
MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# The netlist comes from synthesis and is copied into the results folder by the Makefile.
export SDC_FILE = $(FLOW_SCRIPTS)/constraints/fre_channel_125.sdc
export FRE_SDC_FILE = $(SDC_FILE)

# LIBRARIES AND CORNERS
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(MACROS),$(call lib_file,$(macro)_slow_1p08V_125C))
export FAST_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(MACROS),$(call lib_file,$(macro)_fast_1p32V_m55C))
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_GDS = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)

# FLOORPLAN
# Outline, macro and pin placement are generated from the netlist into the level's build folder.
include $(FLOORPLAN_DIR)/outline.mk
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export IO_CONSTRAINTS = $(FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACE_HALO = 20 20
export MAKE_TRACKS = $(FLOW_SCRIPTS)/hooks/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/hooks/fastroute.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_channel.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/hooks/post_floorplan.tcl

# ROUTING LAYERS
# Metal1 carries the cell pins and the followpins, so global routing starts on Metal2.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/hooks/post_global_place_125.tcl
# Spare cells, about 1% of the level's cells, in clusters on a regular grid over the rows (the plan, 125 MHz
# grade, Spare cells): flow/spare_cells.tcl after the chains are stitched.
export SPARE_PITCH_X = 260
export SPARE_PITCH_Y = 220
export SPARE_MARGIN = 20
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/hooks/post_resize.tcl

# CLOCK TREE
# The fanout limit of 8 in the kit's Liberty binds the tree's leaves too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# The tree builder spends skew on timing unless a limit bounds it, and the unbounded tree left shift hold across
# clk and ring_clk 0.019 ns. The flags repeat the two settings above, since CTS_ARGS replaces them.
export CTS_MAX_SKEW ?= 0.2
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) -max_skew $(CTS_MAX_SKEW)
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/hooks/pre_cts.tcl
export SRAM_CLOCK_LEAD = 0.5
export SHIFT_CLOCKS = clk ring_clk
export SHIFT_CLOCK_GAP = 0.1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/hooks/post_cts.tcl
# Hold into the SRAMs' address and data pins needs the wider margin at the fast corner.
export HOLD_SLACK_MARGIN = 0.1

# ROUTING AND FILL
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/hooks/pre_global_route.tcl
# Metal2 is kept light, because the router spends most of its time there, and Metal3 takes the pin escapes.
export GRT_LAYER_ADJUSTMENTS = Metal2 0.6 Metal3 0.5 Metal4-Metal5 0.15
# Plain fill cells only, since decap cells break Metal1 spacing in the kit's deck.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
