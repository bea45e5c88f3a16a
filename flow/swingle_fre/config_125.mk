# The 125 MHz grade: a copy of config.mk beside this file, for the grade's own layout in the same outline and pins.
# It differs from release 1.1's where the comments say so.
export DESIGN_NAME = swingle_fre
export DESIGN_NICKNAME = swingle_fre
export PLATFORM = ihp-sg13g2

FLOW_SCRIPTS := $(abspath $(dir $(DESIGN_CONFIG))..)
export FLOW_SCRIPTS
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
# Sign-off reads the platform's Liberty copies where the platform has them, so the flow times with the same.
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
lib_file = $(firstword $(wildcard $(PLATFORM_LIB)/$(1).lib) $(KIT)/sg13g2_sram/lib/$(1).lib)
MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist

# The netlist comes from synthesis and is copied into the results folder by the Makefile.
export SDC_FILE = $(FLOW_SCRIPTS)/constraints/swingle_fre_125.sdc
export FRE_SDC_FILE = $(SDC_FILE)

# LIBRARIES AND CORNERS
# The four partitions are the placed fre_channel, by its abstract and its own timing views.
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef) \
                         $(PARTITION_VIEWS)/fre_channel.lef
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(MACROS),$(call lib_file,$(macro)_slow_1p08V_125C)) \
                        $(PARTITION_VIEWS)/fre_channel_slow.lib
export FAST_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(MACROS),$(call lib_file,$(macro)_fast_1p32V_m55C)) \
                        $(PARTITION_VIEWS)/fre_channel_fast.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_GDS = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds) $(PARTITION_GDS)
export PARTITION_CELLS = fre_channel

# FLOORPLAN
# Outline, macro and pin placement are generated from the netlist into the level's build folder.
include $(FLOORPLAN_DIR)/outline.mk
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export IO_CONSTRAINTS = $(FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACE_HALO = 20 20
export MAKE_TRACKS = $(FLOW_SCRIPTS)/hooks/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/hooks/fastroute.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_top.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/hooks/post_floorplan.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/hooks/post_pdn.tcl

# ROUTING LAYERS
# Metal1 carries the cell pins and the followpins, so global routing starts on Metal2.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# PLACEMENT
export PLACE_DENSITY = 0.62
# The datapath is seeded by its data flow for global placement (the plan, 125 MHz grade, Floorplan).
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/hooks/pre_global_place_125.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/hooks/post_global_place_125.tcl
# Spare cells, about 1% of the level's cells, in clusters on a regular grid over the rows (the plan, 125 MHz
# grade, Spare cells): flow/spare_cells.tcl after the chains are stitched.
export SPARE_PITCH_X = 420
export SPARE_PITCH_Y = 300
export SPARE_MARGIN = 20
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/hooks/post_resize.tcl

# CLOCK TREE
# The fanout limit of 8 in the kit's Liberty binds the tree's leaves too. The partitions' clk pins are sinks
# with the insertion delay of their timing views, so the tree from the south-edge port balances the top's
# registers against the partitions' own trees.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# The top's tree is not bounded: 0.2 ns was out of the tree builder's reach at this length, and the bounded tree
# set the top's registers 0.33 ns after the partitions' at the slow corner.
# The grade's clocks run on trunks along the south channel with taps at the partitions' pins and the top's
# registers (the plan, 125 MHz grade, Clock structure); the tree builder builds only the taps' subtrees.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/hooks/pre_cts_125.tcl
export TRUNK_CLOCKS = clk ring_clk
# tck has no trunk; the tree builder builds its tree from the port as in release 1.1.
export TREE_CLOCKS = tck
export TRUNK_Y = 60
export TRUNK_PITCH = 750
export TRUNK_BUFFER = sg13g2_buf_16
export TAP_BUFFER = sg13g2_buf_8
# ready_seen is clocked this far ahead of the top's mean at the slow corner, for the hold of m_axis_tready.
export READY_CLOCK_LEAD = 0.3
# The taps' subtrees take no buffer distance: at 100 um the region's tree stood 13 levels deep, and its latency
# read 0.5 ns later after extraction than at the tree's estimate.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE)
export SRAM_CLOCK_LEAD = 0.5
export SHIFT_CLOCKS = clk ring_clk
export SHIFT_CLOCK_GAP = 0.1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/hooks/post_cts_125.tcl
# Hold into the SRAMs' address and data pins needs the wider margin at the fast corner.
export HOLD_SLACK_MARGIN = 0.1
# Sign-off extracts the slow corner with 12% more capacitance than the flow estimates, which costs the long
# wires across the strip up to 0.2 ns.
export SETUP_SLACK_MARGIN = 0.2

# ROUTING AND FILL
# Antenna diodes go beside the partitions' pins before global routing.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/hooks/pre_global_route.tcl
# Metal3 and Metal5 are the only east-west layers of the south channel, so they keep most of their tracks.
export GRT_LAYER_ADJUSTMENTS = Metal2 0.6 Metal3-TopMetal1 0.15
# Plain fill cells only, since decap cells break Metal1 spacing in the kit's deck.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# One empty site between fill cells every 100 um of the rows, as release 1.1's ECO fill, so that the substrate ties
# of the 7 mm channel rows do not merge into strip-long polygons, which the kit's extra rules take hours on.
export POST_FILLCELL_TCL = $(FLOW_SCRIPTS)/hooks/post_fillcell_125.tcl
export BREAK_PITCH = 100
