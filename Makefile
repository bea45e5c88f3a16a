.DEFAULT_GOAL := all

BUILD := build
THREADS ?= 4
CI_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MODES := func shift capture bist
LEVELS := fre_channel swingle_fre

# Release 1.1 signs off the partition of release 1.0 and the top after its ECO: its configuration and the folder
# that holds its layout, netlist, chain list and views.
TOP_CONFIG := swingle_fre_eco
TOP_DIR := $(BUILD)/eco/swingle_fre

PARTITION_CONFIG := fre_channel
SIGNOFF_LAYOUT := eco

# THE 125 MHZ GRADE
# With GRADE=125 every target below builds and checks the grade in its own folder: release 1.1's RTL with the
# grade's constraints and router settings, laid out anew in release 1.1's outline and pins. The grade's targets
# near the end of this file call make so. Sign-off's frozen check of the grade reads release 1.1's top, which
# make eco builds in the release folder.
GRADE ?=
ifeq ($(GRADE),125)
BUILD := $(if $(filter 22,$(REV)),build/g125lp,$(if $(filter 23,$(REV)),build/g125r23,build/g125))
TOP_CONFIG := swingle_fre_125
PARTITION_CONFIG := fre_channel_125
TOP_DIR := $(BUILD)/swingle_fre
SIGNOFF_LAYOUT := release-top
CONFIG_fre_channel := flow/fre_channel/config_125.mk
CONFIG_swingle_fre := flow/swingle_fre/config_125.mk
SDC_fre_channel := flow/constraints/fre_channel_125.sdc
SDC_swingle_fre := flow/constraints/swingle_fre_125.sdc
SDC_STEM_fre_channel := fre_channel_125
SDC_STEM_swingle_fre := swingle_fre_125
GATE := $(BUILD)/gate
GATE_DEFINES := +define+CLK_PERIOD_NS=8.0
IMG_SUFFIX := _125
# With release 1.1's stage the stream valid is a mux of two registers, so the bad copy for the four-state check
# leaves the shown entry's valid without its reset, which stays unknown after the release.
GATE_XCHECK_BREAK := u_datapath.u_axis_out.shown_valid$$_DFF_PN0_
# The grade's own checks beside release 1.1's, each with its fail test.
GRADE_CHECKS := check-clock-tree check-spares check-scan-inputs
GRADE_FAILS := check-clock-tree-fails check-spares-fails check-scan-inputs-fails
FLOORPLAN_SCRIPT := flow/floorplan_125.py
FLOW_COMMON_GRADE := flow/floorplan_125.py
PLACE_SCRIPTS_GRADE := flow/hooks/pre_global_place_125.tcl flow/hooks/post_global_place_125.tcl flow/spare_cells.tcl
ROUTE_SCRIPTS_GRADE := flow/hooks/post_fillcell_125.tcl flow/fill_breaks.tcl
CTS_SCRIPTS_GRADE := flow/hooks/pre_cts_125.tcl flow/hooks/post_cts_125.tcl flow/hooks/clock_trunk.tcl
# The top's clock balance on the routed database (flow/clock_balance.tcl, the plan, 125 MHz grade, Clock
# structure). The top's registers are raised to within SPREAD_AIM of the latest of them, which keeps them inside
# the 0.60 ns spread target with MIN_NEED to spare, a need under MIN_NEED is left, since a chain's first buffer
# alone adds 0.1 to 0.25 ns. The partitions aim PARTITION_BIAS below the top's mean: on the first trials of the
# stage, flat timing read the partitions' registers 0.035 ns later than their pin's arrival plus their view's
# insertion delay, and the top's 0.04 ns earlier than this stage's extraction; 0.075 ns of the bias brings the
# partitions to the top's mean in flat timing, the rest keeps them clear of the 3.5 ns mean target at the slow
# corner, which a partition missed by 0.013 ns with a bias of 0.10 ns. The port's input buffer of
# m_axis_tready becomes a delay cell, for the port's hold (runs/grade-125.rst, Clock balance).
FINAL_ODB_swingle_fre := $(BUILD)/swingle_fre/balance.odb
BALANCE_SCRIPTS := flow/clock_balance.tcl flow/fill_breaks.tcl
BALANCE_SETTINGS := SPREAD_AIM=0.45 MIN_NEED=0.1 PARTITION_BIAS=0.13 ROUNDS=3 READY_INPUT_CELL=sg13g2_dlygate4sd3_1
GATE_DB_fre_channel := $(BUILD)/fre_channel/place.odb
GATE_DB_swingle_fre := $(BUILD)/swingle_fre/place.odb
GATE_CHAINS_fre_channel := $(BUILD)/fre_channel/scan_chains.txt
GATE_CHAINS_swingle_fre := $(BUILD)/swingle_fre/scan_chains.txt
endif

# RELEASE 2.1
# With GRADE=125 REV=21 the targets below build and check release 2.1: release 2.0's routed top, rebuilt by the
# grade's own rules, changed in its metal from spare cells (flow/metal_eco.tcl), and checked in folders of its own.
# The partition is release 2.0's, and its sign-off run stays in the grade's folder, where the top's check of
# levels reads it.
REV ?=
ifeq ($(REV),21)
ifneq ($(GRADE),125)
$(error REV=21 needs GRADE=125)
endif
REV21_DIR := build/g125/rev21
TOP_CONFIG := swingle_fre_125_eco
TOP_DIR := $(REV21_DIR)/swingle_fre
# The partition's frozen check reads release 1.1's partition, which release-top builds in the release folder.
SIGNOFF_LAYOUT := rev21-layout release-top
FLAT_OUT := $(REV21_DIR)/flat
BOUNDARY_OUT := $(REV21_DIR)/boundary
STREAM_OUT := $(REV21_DIR)/stream
TRIAGE_OUT := $(REV21_DIR)/triage
SCAN_OUT := $(REV21_DIR)/scan-inputs
HANDOFF := $(REV21_DIR)/handoff
HANDOFF_BROKEN := $(REV21_DIR)/handoff-broken
GATE := $(REV21_DIR)/gate
GATE_CHAINS_swingle_fre := $(TOP_DIR)/scan_chains.txt
SPARES_USED := $(TOP_DIR)/eco_report.txt
# Release 2.0 is rebuilt first and compared with the digests of its layout files.
REV21_CHECKS := compare-2.0
REV21_FAILS := compare-2.0-fails
# The change's records go with the top: spares used and left, the layers changed and held, the nets routed again
# and the comparison of the rebuilt release 2.0.
HANDOFF_EXTRA := swingle_fre:metal_change/eco_report.txt=$(TOP_DIR)/eco_report.txt \
                 swingle_fre:metal_change/masks.txt=$(TOP_DIR)/masks.txt \
                 swingle_fre:metal_change/rerouted_nets.txt=$(TOP_DIR)/rerouted_nets.txt \
                 swingle_fre:metal_change/spares.rst=$(TOP_DIR)/spares.rst \
                 swingle_fre:metal_change/spares.tsv=$(TOP_DIR)/spares.tsv \
                 swingle_fre:metal_change/compare-2.0.txt=$(REV21_DIR)/compare-2.0.txt
endif

# RELEASE 2.2
# With GRADE=125 REV=22 the targets below build and check release 2.2, the grade's power recovery: release 2.1's
# function with the patch eco/release_2_2.rtl.patch, both levels laid out anew by the grade's own rules in
# build/g125lp (set in the grade's section above). Sign-off's frozen check holds both levels to release 2.0's routed
# levels, which release-2.0-layout builds in build/g125, and the stream-ready check's fail test reads release 1.1's
# top, which release-top builds.
# RELEASE 2.3
# With GRADE=125 REV=23 the same targets build and check release 2.3 in build/g125r23: release 2.2 with the patch
# eco/release_2_3.rtl.patch (the BIST answer kept out of rst_n, and the clk copy of CTRL kept through rst_n), both
# levels laid out anew by release 2.2's rules and settings below, and signed off under the same locked 125lp limits.
ifneq ($(filter 22 23,$(REV)),)
ifneq ($(GRADE),125)
$(error REV=$(REV) needs GRADE=125)
endif
ifeq ($(REV),22)
TOP_CONFIG := swingle_fre_125lp
PARTITION_CONFIG := fre_channel_125lp
IMG_SUFFIX := _22
else
TOP_CONFIG := swingle_fre_23
PARTITION_CONFIG := fre_channel_23
IMG_SUFFIX := _23
endif
SIGNOFF_LAYOUT := rev$(REV)-sources release-2.0-layout release-top
# The top's taps stand TAP_LEAD ahead of the partitions after the tree (flow/hooks/post_cts_125.tcl): the balance
# stage raised release 2.2's top mean 0.87 ns above its taps' aim in the first layout, against 0.54 ns in release
# 2.0's, because its gated subtrees stand deeper than its taps' mean (runs/release-2.2.rst, Clock targets).
# Repair keeps each driver CAP_MARGIN percent under its load limit: sign-off extracts the slow corner with 12% more
# capacitance than the flow estimates, and one inverter of release 2.2's first partition drove 313 fF against
# 300 there. These settings are not in the stages' stamps; a build folder of release 2.2 starts empty.
FLOW_EXTRA_fre_channel := CAP_MARGIN=15
# The partition's scan inputs each get a delay cell ahead of their chain (flow/shift_hold.tcl): sign-off read
# -0.012 ns of hold at the fast corner from scan_in[2] into the first flop of its chain, which a new gate of release
# 2.2 clocks later than the tree stage estimated. A shift hold margin of 0.2 ns in place of 0.1 ns mended it with
# 2,062 hold cells against 114.
SCAN_IN_DELAY_CELL_fre_channel := sg13g2_dlygate4sd3_1
# Release 2.3's partition takes two in a row: with one, sign-off read -0.017 ns of shift hold at the fast corner from
# scan_in[2] into the first flop of its chain (u_regs.snap_copy[50]), which its clock gate clocks late.
SCAN_IN_DELAY_COUNT_fre_channel := $(if $(filter 23,$(REV)),2)
# The top's repair keeps 0.4 ns of setup in place of the grade's 0.2 ns: the balance stage after routing raised
# the ungated lane FIFO registers' clocks by up to 0.5 ns, and the path from a lane's head_valid to the queue's
# staging register kept 0.049 ns at sign-off with 0.2.
FLOW_EXTRA_swingle_fre := TAP_LEAD=0.5 CAP_MARGIN=15 SETUP_SLACK_MARGIN=0.4
# Release 2.3's balance stage also raises each partition's ring_clk to within RING_SPREAD_AIM of the latest
# partition's, and each partition's clk to within RING_LEAD_AIM of its own ring_clk: its tree stage left
# u_channel3's ring_clk 0.33 ns after its clk and 0.37 ns after u_channel2's at the slow corner, against 0.3 ns
# targets. Its registers are raised to their aim whatever the setup they launch: a bound of 0.65 ns of setup on
# each left the lane FIFOs' head_valid and the arbiter's last registers up to 0.35 ns under the floor, and the
# top's clk spread at 0.787 ns against 0.6 ns. The paths that the raise shortens are mended after the stage.
BALANCE_SETTINGS += $(if $(filter 23,$(REV)),RING_SPREAD_AIM=0.2 RING_LEAD_AIM=0.2)
# Release 2.3's top is repaired after the balance stage, by sizing only (flow/setup_repair.tcl, below), up to
# SETUP_TARGET at the slow corner: the stage's own timing read a mended path 0.15 ns more optimistic than sign-off.
SETUP_TARGET_swingle_fre := 0.45
ifeq ($(REV),23)
FINAL_ODB_swingle_fre := $(BUILD)/swingle_fre/setup_repair.odb
endif
# Release 2.2's change is proved first; release 2.3's changes behaviour, which its bench runs check. The power
# breakdown of both levels follows their sign-off.
REV22_PROOF := $(if $(filter 22,$(REV)),prove-2.2)
REV22_CHECKS := check-gate-enables power-breakdown
# Flat timing holds every path, those between the levels too, to the goal's 0.2 ns of setup.
FLAT_SETUP_FLOOR := 0.2
REV22_FAILS := $(if $(filter 22,$(REV)),prove-2.2-fails,reset-runs-before) check-gate-enables-fails \
               power-breakdown-fails
# The power breakdown of each level, from its sign-off run, goes with the hand-off.
HANDOFF_EXTRA := fre_channel:power/breakdown.rst=$(BUILD)/power/fre_channel.rst \
                 fre_channel:power/breakdown.tsv=$(BUILD)/power/fre_channel.tsv \
                 swingle_fre:power/breakdown.rst=$(BUILD)/power/swingle_fre.rst \
                 swingle_fre:power/breakdown.tsv=$(BUILD)/power/swingle_fre.tsv
endif

# RELEASE 1.2
# With REV=12 the targets below build and check release 1.2 of the 115 MHz part in build/r12: release 1.1 with the
# patch eco/release_1_2.rtl.patch (the BIST answer kept out of rst_n, and the clk copy of CTRL kept through rst_n),
# laid out as release 1.1 was. Both levels are laid out anew by release 1.0's scripts, the top from the patched RTL
# without the stream stage, and the ECO of release 1.1 (flow/eco_place.tcl) then adds the stream stage to the routed
# top. Sign-off's frozen check holds the partition to release 1.1's partition, which release-top builds in the
# release folder, and the top to its own routed top before the ECO, as for release 1.1.
ifeq ($(REV),12)
ifneq ($(GRADE),)
$(error REV=12 is the 115 MHz part, without GRADE)
endif
BUILD := build/r12
TOP_CONFIG := swingle_fre_12
PARTITION_CONFIG := fre_channel_12
TOP_DIR := $(BUILD)/eco/swingle_fre
ECO_NETLIST := $(BUILD)/eco/syn/synth.v
SIGNOFF_LAYOUT := rev12-sources eco release-top
# The port's input buffer of m_axis_tready becomes a delay cell in its place (flow/eco_place.tcl): with release
# 1.1's select clock the ready missed hold into ready_seen by 0.027 ns at the fast corner, and without its two
# delay buffers ready_seen's clock stood 0.657 ns ahead of the port registers' mean, over the 0.5 ns port skew.
ECO_READY_INPUT_CELL := sg13g2_dlygate4sd3_1
# A buffer goes ahead of u_channel0's clk pin (flow/eco_place.tcl): in flat timing of the extracted levels the top's
# registers' mean stood 0.318 ns after u_channel0's at the slow corner, over the 0.3 ns budget of the group means,
# with u_channel3 the next earliest at 0.254 ns; the tree stage had balanced the partitions on the tree builder's
# estimate, which read the top 0.58 ns earlier than extraction and the partitions 0.31 to 0.45 ns earlier.
ECO_PARTITION_CLOCK_DELAYS := u_channel0 sg13g2_buf_1
# The partition's repair keeps each driver 15% under its load limit, as release 2.2's does: sign-off's slow
# extraction read 326.6 fF on a merge register's output against 300 fF, on a layout without the margin. This
# setting is not in the stages' stamps; a build folder of release 1.2 starts empty.
FLOW_EXTRA_fre_channel := CAP_MARGIN=15
# The top keeps release 1.1's strip, 7,086.24 um: sized from its own netlist, its top region came out 23.52 um
# longer, over the die area that the locked limits allow.
FLOORPLAN_ARGS_swingle_fre := --die-length 7086.24
REV22_FAILS := reset-runs-before
GATE := $(BUILD)/gate
IMG_SUFFIX := _12
endif

# The tool command lines, among them synthesis and the router (PNR).
include tools/tools.mk
include tools/sim.mk

.PHONY: all synth floorplan place cts grt route final gds views reports pictures doc-images check-floorplan \
        check-floorplan-fails ci-flow ci-flow-fails clean FORCE

all: gds views reports pictures check-floorplan

# INPUTS BY LEVEL
NETLIST_fre_channel ?= $(BUILD)/syn/fre_channel/synth.v
NETLIST_swingle_fre ?= $(BUILD)/syn/swingle_fre/synth.v
SDC_fre_channel ?= flow/constraints/fre_channel.sdc
SDC_swingle_fre ?= flow/constraints/swingle_fre.sdc
# The router's configuration of each level, and the stem of its mode constraints (flow/constraints/STEM_MODE.sdc).
CONFIG_fre_channel ?= flow/fre_channel/config.mk
CONFIG_swingle_fre ?= flow/swingle_fre/config.mk
SDC_STEM_fre_channel ?= fre_channel
SDC_STEM_swingle_fre ?= swingle_fre
KIND_fre_channel := partition
KIND_swingle_fre := top
TOP_LAYER_fre_channel := Metal5
TOP_LAYER_swingle_fre := TopMetal1

PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
STDCELL_LEFS := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef
MACROS_fre_channel := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
MACROS_swingle_fre := RM_IHPSG13_1P_512x64_c2_bm_bist
MACRO_LEFS_fre_channel := $(foreach m,$(MACROS_fre_channel),$(KIT)/sg13g2_sram/lef/$(m).lef)
MACRO_LEFS_swingle_fre := $(foreach m,$(MACROS_swingle_fre),$(KIT)/sg13g2_sram/lef/$(m).lef) \
                          $(BUILD)/fre_channel/views/fre_channel.lef

# Timing uses the Liberty files that sign-off reads: the router platform's copies of the standard cells and of
# the SRAMs it holds, the kit's for the others.
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
lib_file = $(firstword $(wildcard $(PLATFORM_LIB)/$(1).lib) $(KIT)/sg13g2_sram/lib/$(1).lib)
corner_libs = $(PLATFORM_LIB)/sg13g2_stdcell_$(2).lib $(foreach m,$(MACROS_$(1)),$(call lib_file,$(m)_$(3)))

SLOW_LIBS_fre_channel := $(call corner_libs,fre_channel,slow_1p08V_125C,slow_1p08V_125C)
FAST_LIBS_fre_channel := $(call corner_libs,fre_channel,fast_1p32V_m40C,fast_1p32V_m55C)
TYP_LIBS_fre_channel := $(call corner_libs,fre_channel,typ_1p20V_25C,typ_1p20V_25C)
SLOW_LIBS_swingle_fre := $(call corner_libs,swingle_fre,slow_1p08V_125C,slow_1p08V_125C) \
                         $(BUILD)/fre_channel/views/fre_channel_slow.lib
FAST_LIBS_swingle_fre := $(call corner_libs,swingle_fre,fast_1p32V_m40C,fast_1p32V_m55C) \
                         $(BUILD)/fre_channel/views/fre_channel_fast.lib
TYP_LIBS_swingle_fre := $(call corner_libs,swingle_fre,typ_1p20V_25C,typ_1p20V_25C) \
                        $(BUILD)/fre_channel/views/fre_channel_typ.lib

# The partition's views feed the top.
PARTITION_VIEWS := $(BUILD)/fre_channel/views/fre_channel.lef \
                   $(BUILD)/fre_channel/views/fre_channel_slow.lib \
                   $(BUILD)/fre_channel/views/fre_channel_fast.lib \
                   $(BUILD)/fre_channel/views/fre_channel_typ.lib \
                   $(BUILD)/fre_channel/views/fre_channel_slow.latency \
                   $(BUILD)/fre_channel/views/fre_channel_fast.latency

# STAMPS
# A stage reruns when the checksums of its inputs change, not their dates. The stamp is rewritten only then.
define stamp
	@mkdir -p $(dir $1)
	@sha256sum $2 > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; echo "inputs changed: $1"; fi
endef

FLOORPLAN_SCRIPT ?= flow/floorplan.py
FLOW_COMMON := flow/floorplan.py $(FLOW_COMMON_GRADE) flow/scan_swap.tcl flow/hooks/post_floorplan.tcl flow/hooks/make_tracks.tcl \
               flow/hooks/fastroute.tcl
PLACE_SCRIPTS := flow/scan_stitch.tcl flow/hooks/post_global_place.tcl flow/hooks/post_resize.tcl $(PLACE_SCRIPTS_GRADE)
CTS_SCRIPTS := flow/hooks/pre_cts.tcl flow/hooks/post_cts.tcl flow/shift_hold.tcl $(CTS_SCRIPTS_GRADE)
GRT_SCRIPTS := flow/hooks/pre_global_route.tcl flow/hooks/partition_antennas.tcl
RCX_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
KLAYOUT ?= klayout

# The router is run by the stock flow, stage by stage, in the level's own work folder.
define level_rules
$1_WORK := $(abspath $(BUILD)/$1/work)
$1_RESULTS := $$($1_WORK)/results/ihp-sg13g2/$1/base
$1_LOGS := $$($1_WORK)/logs/ihp-sg13g2/$1/base
$1_ENV := DESIGN_CONFIG=$(CURDIR)/$(CONFIG_$1) WORK_HOME=$$($1_WORK) \
          FLOORPLAN_DIR=$(abspath $(BUILD)/$1/floorplan) PARTITION_VIEWS=$(abspath $(BUILD)/fre_channel/views) \
          SCAN_CHAINS_FILE=$(abspath $(BUILD)/$1/scan_chains.txt) PARTITION_GDS=$(abspath $(BUILD)/fre_channel/final.gds) \
          POWER_SOURCES_FILE=$(abspath $(BUILD)/$1/power_sources.toml) SDC_FILE=$(abspath $(SDC_$1)) \
          NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR) $(FLOW_EXTRA_$1)
$1_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $$($1_ENV)
$1_RUN = $(PNR) -exit -no_init -threads $(THREADS)

$(BUILD)/$1/floorplan.inputs: FORCE $(NETLIST_$1)
	$$(call stamp,$$@,$(NETLIST_$1) $(SDC_$1) $(CONFIG_$1) flow/pdn_$(if $(filter top,$(KIND_$1)),top,channel).tcl \
	  $(FLOW_COMMON) $(MACRO_LEFS_$1) $(if $(filter top,$(KIND_$1)),$(PARTITION_VIEWS)))

$(BUILD)/$1/floorplan.odb: $(BUILD)/$1/floorplan.inputs
	rm -rf $$($1_WORK) $(BUILD)/$1/floorplan
	$(PYTHON) $(FLOORPLAN_SCRIPT) --design $1 --level $(KIND_$1) --netlist $(NETLIST_$1) $(FLOORPLAN_ARGS_$1) \
	  $(foreach lef,$(STDCELL_LEFS) $(MACRO_LEFS_$1),--lef $(lef)) --out $(BUILD)/$1/floorplan
	mkdir -p $$($1_RESULTS)
	cp $(NETLIST_$1) $$($1_RESULTS)/1_2_yosys.v
	cp $(SDC_$1) $$($1_RESULTS)/1_2_yosys.sdc
	$$($1_FLOW) do-1_synth do-floorplan
	cp $$($1_RESULTS)/2_floorplan.odb $$@
	ODB=$$@ DEF=$(BUILD)/$1/floorplan.def $$($1_RUN) flow/hooks/export_def.tcl

$(BUILD)/$1/place.inputs: FORCE $(BUILD)/$1/floorplan.odb
	$$(call stamp,$$@,$(BUILD)/$1/floorplan.odb $(CONFIG_$1) $(PLACE_SCRIPTS))

$(BUILD)/$1/place.odb: $(BUILD)/$1/place.inputs
	cp $(BUILD)/$1/floorplan.odb $$($1_RESULTS)/2_floorplan.odb
	$$($1_FLOW) do-place
	cp $$($1_RESULTS)/3_place.odb $$@
	cp $$($1_RESULTS)/3_place.sdc $(BUILD)/$1/place.sdc
	ODB=$$@ DEF=$(BUILD)/$1/place.def $$($1_RUN) flow/hooks/export_def.tcl

$(BUILD)/$1/reports.inputs: FORCE $(BUILD)/$1/place.odb
	$$(call stamp,$$@,$(BUILD)/$1/place.odb flow/report_modes.tcl flow/hooks/congestion.tcl \
	  $(foreach mode,$(MODES),flow/constraints/$(SDC_STEM_$1)_$(mode).sdc) $(SDC_$1))

$(BUILD)/$1/timing_modes.txt: $(BUILD)/$1/reports.inputs
	LEVEL=$(SDC_STEM_$1) MODES="$(MODES)" ODB=$(BUILD)/$1/place.odb LIBS="$(SLOW_LIBS_$1)" RESULT=$$@ \
	  $$($1_RUN) flow/report_modes.tcl > $(BUILD)/$1/timing_modes.log
	ODB=$(BUILD)/$1/place.odb LIBS="$(SLOW_LIBS_$1)" SDC=$(SDC_$1) RESULT=$(BUILD)/$1/congestion.txt \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=$(TOP_LAYER_$1) \
	  $$($1_RUN) flow/hooks/congestion.tcl > $(BUILD)/$1/congestion.log
	sed -n '/Final congestion report/,/Total wirelength/p' $(BUILD)/$1/congestion.log > $(BUILD)/$1/congestion.txt
	grep -q "^Total " $(BUILD)/$1/congestion.txt

# CLOCK TREE, ROUTING AND FINISH
# Each stage starts from the database that the one before it saved, with that stage's constraints as written. Its
# log is kept beside the database, since a new floorplan clears the work folder.
$(BUILD)/$1/cts.inputs: FORCE $(BUILD)/$1/place.odb
	$$(call stamp,$$@,$(BUILD)/$1/place.odb $(CONFIG_$1) $(CTS_SCRIPTS) $(SDC_$1) flow/constraints/$(SDC_STEM_$1)_shift.sdc)

$(BUILD)/$1/cts.odb: $(BUILD)/$1/cts.inputs
	cp $(BUILD)/$1/place.odb $$($1_RESULTS)/3_place.odb
	cp $(BUILD)/$1/place.sdc $$($1_RESULTS)/3_place.sdc
	$$($1_FLOW) do-cts
	LEVEL=$(SDC_STEM_$1) ODB=$$($1_RESULTS)/4_cts.odb SLOW_LIBS="$(SLOW_LIBS_$1)" FAST_LIBS="$(FAST_LIBS_$1)" \
	  HOLD_MARGIN=0.1 $(if $(SCAN_IN_DELAY_CELL_$1),SCAN_IN_DELAY_CELL=$(SCAN_IN_DELAY_CELL_$1)) \
	  $(if $(SCAN_IN_DELAY_COUNT_$1),SCAN_IN_DELAY_COUNT=$(SCAN_IN_DELAY_COUNT_$1)) \
	  $$($1_RUN) flow/shift_hold.tcl > $(BUILD)/$1/shift_hold.log
	grep FLW-0961 $(BUILD)/$1/shift_hold.log
	cp $$($1_RESULTS)/4_cts.odb $$@
	cp $$($1_RESULTS)/4_cts.sdc $(BUILD)/$1/cts.sdc
	cp $$($1_LOGS)/4_1_cts.log $(BUILD)/$1/cts.log

$(BUILD)/$1/grt.inputs: FORCE $(BUILD)/$1/cts.odb
	$$(call stamp,$$@,$(BUILD)/$1/cts.odb $(CONFIG_$1) $(GRT_SCRIPTS))

$(BUILD)/$1/grt.odb: $(BUILD)/$1/grt.inputs
	cp $(BUILD)/$1/cts.odb $$($1_RESULTS)/4_cts.odb
	cp $(BUILD)/$1/cts.sdc $$($1_RESULTS)/4_cts.sdc
	$$($1_FLOW) do-5_1_grt
	cp $$($1_RESULTS)/5_1_grt.odb $$@
	cp $$($1_RESULTS)/5_1_grt.sdc $(BUILD)/$1/grt.sdc
	cp $$($1_LOGS)/5_1_grt.log $(BUILD)/$1/grt.log
	cp $$($1_WORK)/reports/ihp-sg13g2/$1/base/congestion.rpt $(BUILD)/$1/grt_congestion.rpt

$(BUILD)/$1/route.inputs: FORCE $(BUILD)/$1/grt.odb
	$$(call stamp,$$@,$(BUILD)/$1/grt.odb $(CONFIG_$1) $(ROUTE_SCRIPTS_GRADE))

$(BUILD)/$1/route.odb: $(BUILD)/$1/route.inputs
	cp $(BUILD)/$1/grt.odb $$($1_RESULTS)/5_1_grt.odb
	cp $(BUILD)/$1/grt.sdc $$($1_RESULTS)/5_1_grt.sdc
	$$($1_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $$($1_RESULTS)/5_route.odb $$@
	cp $$($1_RESULTS)/5_route.sdc $(BUILD)/$1/route.sdc
	cp $$($1_LOGS)/5_2_route.log $(BUILD)/$1/route.log

$(BUILD)/$1/final.def: $(FINAL_ODB_$1)
	cp $(FINAL_ODB_$1) $$($1_RESULTS)/5_route.odb
	cp $(BUILD)/$1/route.sdc $$($1_RESULTS)/5_route.sdc
	$$($1_FLOW) do-finish
	cp $$($1_RESULTS)/6_final.odb $(BUILD)/$1/final.odb
	cp $$($1_RESULTS)/6_final.v $(BUILD)/$1/final.v
	cp $$($1_LOGS)/6_report.log $(BUILD)/$1/final.log
	cp $$($1_RESULTS)/6_final.def $$@

# The stream draws pin shapes on the kit's pin datatype alone. They are copied to drawn metal, so that the top's
# wires and the decks see them.
$(BUILD)/$1/final.gds: $(BUILD)/$1/final.def flow/gds_pins.py $(if $(filter top,$(KIND_$1)),$(BUILD)/fre_channel/final.gds)
	cp $(BUILD)/$1/final.def $$($1_RESULTS)/6_final.def
	$$($1_FLOW) do-gds
	$(KLAYOUT) -b -zz -rd input=$$($1_RESULTS)/6_final.gds -rd output=$$@ -r flow/gds_pins.py > $(BUILD)/$1/gds_pins.log
	cat $(BUILD)/$1/gds_pins.log

$(BUILD)/$1/place.png: $(BUILD)/$1/place.odb flow/hooks/save_image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/$1/place.def LEFS="$(STDCELL_LEFS) $(MACRO_LEFS_$1)" IMAGE=$$@ \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/hooks/save_image.tcl > $(BUILD)/$1/picture.log

$(BUILD)/$1/final.png: $(BUILD)/$1/final.def flow/hooks/save_image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/$1/final.def LEFS="$(STDCELL_LEFS) $(MACRO_LEFS_$1)" IMAGE=$$@ \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/hooks/save_image.tcl > $(BUILD)/$1/final_picture.log

doc/img/$1$(IMG_SUFFIX).png: $(BUILD)/$1/final.def flow/hooks/save_image.tcl
	mkdir -p $$(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/$1/final.def LEFS="$(STDCELL_LEFS) $(MACRO_LEFS_$1)" IMAGE=$$@ WIDTH=1000 \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/hooks/save_image.tcl > $(BUILD)/$1/doc_picture.log

floorplan-$1: $(BUILD)/$1/floorplan.odb
place-$1: $(BUILD)/$1/place.odb
cts-$1: $(BUILD)/$1/cts.odb
grt-$1: $(BUILD)/$1/grt.odb
route-$1: $(BUILD)/$1/route.odb
final-$1: $(BUILD)/$1/final.def
gds-$1: $(BUILD)/$1/final.gds
reports-$1: $(BUILD)/$1/timing_modes.txt
picture-$1: $(BUILD)/$1/place.png $(BUILD)/$1/final.png
.PHONY: floorplan-$1 place-$1 cts-$1 grt-$1 route-$1 final-$1 gds-$1 reports-$1 picture-$1
endef

# The routed database that the finish step takes: the detailed route's, or the clock balance's at the grade's top.
FINAL_ODB_fre_channel ?= $(BUILD)/fre_channel/route.odb
FINAL_ODB_swingle_fre ?= $(BUILD)/swingle_fre/route.odb

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# CLOCK BALANCE (the 125 MHz grade's top)
# flow/clock_balance.tcl on the routed top, before the finish step: delay ahead of the early sinks on extracted
# latencies at the slow corner, in rounds of placement, routing and extraction, and the stream ready's second
# buffer removed (the plan, 125 MHz grade, Clock structure). Its settings are in the grade's section above.
ifeq ($(GRADE),125)
BALANCE := $(BUILD)/swingle_fre/balance
$(BUILD)/swingle_fre/balance.inputs: FORCE $(BUILD)/swingle_fre/route.odb
	$(call stamp,$@,$(BUILD)/swingle_fre/route.odb $(BALANCE_SCRIPTS) $(SDC_swingle_fre) $(PARTITION_VIEWS) \
	  $(CONFIG_swingle_fre))

$(BUILD)/swingle_fre/balance.odb: $(BUILD)/swingle_fre/balance.inputs
	rm -rf $(BALANCE)
	mkdir -p $(BALANCE)
	LIBS="$(SLOW_LIBS_swingle_fre)" ODB=$(BUILD)/swingle_fre/route.odb SDC=$(SDC_swingle_fre) \
	  TECH_LEF=$(PLATFORM_LEF)/sg13g2_tech.lef RCX_RULES=$(RCX_RULES) CAP_SCALE=$(CAP_SCALE_slow) \
	  PARTITION_VIEWS=$(BUILD)/fre_channel/views PARTITION_CELLS=fre_channel FLOW_SCRIPTS=flow \
	  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" BREAK_PITCH=100 $(BALANCE_SETTINGS) WORK=$(BALANCE) \
	  REPORT=$(BALANCE)/balance.txt OUT_ODB=$(BALANCE)/balance.odb \
	  $(swingle_fre_RUN) flow/clock_balance.tcl > $(BALANCE)/balance.log 2>&1 || { tail -20 $(BALANCE)/balance.log; exit 1; }
	mv $(BALANCE)/balance.odb $@
endif

# SETUP REPAIR (release 2.3's top)
# flow/setup_repair.tcl on the balanced top, before the finish step: cells on the paths under SETUP_TARGET at the
# slow corner are resized, legalized alone and routed again (the plan, Releases 1.2 and 2.3, Layout).
ifeq ($(GRADE)$(REV),12523)
SETUP_REPAIR := $(BUILD)/swingle_fre/setup_repair
$(BUILD)/swingle_fre/setup_repair.inputs: FORCE $(BUILD)/swingle_fre/balance.odb
	$(call stamp,$@,$(BUILD)/swingle_fre/balance.odb flow/setup_repair.tcl flow/fill_breaks.tcl $(SDC_swingle_fre) \
	  $(PARTITION_VIEWS))

$(BUILD)/swingle_fre/setup_repair.odb: $(BUILD)/swingle_fre/setup_repair.inputs
	rm -rf $(SETUP_REPAIR)
	mkdir -p $(SETUP_REPAIR)
	LIBS="$(SLOW_LIBS_swingle_fre)" ODB=$(BUILD)/swingle_fre/balance.odb SDC=$(SDC_swingle_fre) \
	  TECH_LEF=$(PLATFORM_LEF)/sg13g2_tech.lef RCX_RULES=$(RCX_RULES) CAP_SCALE=$(CAP_SCALE_slow) SETUP_TARGET=$(SETUP_TARGET_swingle_fre) \
	  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" BREAK_PITCH=100 FLOW_SCRIPTS=flow WORK=$(SETUP_REPAIR) \
	  REPORT=$(SETUP_REPAIR)/setup_repair.txt OUT_ODB=$(SETUP_REPAIR)/setup_repair.odb \
	  $(swingle_fre_RUN) flow/setup_repair.tcl > $(SETUP_REPAIR)/setup_repair.log 2>&1 || \
	  { tail -20 $(SETUP_REPAIR)/setup_repair.log; exit 1; }
	cat $(SETUP_REPAIR)/setup_repair.txt
	mv $(SETUP_REPAIR)/setup_repair.odb $@
endif

# The top is floorplanned around the partition's placed views.
$(BUILD)/swingle_fre/floorplan.inputs: $(PARTITION_VIEWS)

synth: $(NETLIST_fre_channel) $(NETLIST_swingle_fre)
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
cts: $(foreach level,$(LEVELS),cts-$(level))
grt: $(foreach level,$(LEVELS),grt-$(level))
route: $(foreach level,$(LEVELS),route-$(level))
final: $(foreach level,$(LEVELS),final-$(level))
gds: $(foreach level,$(LEVELS),gds-$(level))
reports: $(foreach level,$(LEVELS),reports-$(level))
pictures: $(foreach level,$(LEVELS),picture-$(level))
views: $(PARTITION_VIEWS)

# Small pictures of both routed levels for the README; the grade's carry its suffix.
doc-images: $(if $(filter 12,$(REV)),doc/img/fre_channel_12.png doc/img/swingle_fre_12_eco.png,\
              $(foreach level,$(LEVELS),doc/img/$(level)$(IMG_SUFFIX).png) \
              $(if $(GRADE),,doc/img/swingle_fre_eco.png doc/img/swingle_fre_eco_east.png))

# Release 1.2's top after its ECO.
doc/img/swingle_fre_12_eco.png: $(TOP_DIR)/final.def flow/hooks/save_image.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(TOP_DIR)/final.def LEFS="$(STDCELL_LEFS) $(MACRO_LEFS_swingle_fre)" IMAGE=$@ WIDTH=1000 \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/hooks/save_image.tcl > $(TOP_DIR)/doc_picture.log

# The ECO'd top of release 1.1, drawn as the 1.0 levels are.
doc/img/swingle_fre_eco.png: $(TOP_DIR)/final.def flow/hooks/save_image.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(TOP_DIR)/final.def LEFS="$(STDCELL_LEFS) $(MACRO_LEFS_swingle_fre)" IMAGE=$@ WIDTH=1000 \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/hooks/save_image.tcl > $(TOP_DIR)/doc_picture.log

# The east end, where the ECO placed its cells beside the stream's output register and the queue banks.
doc/img/swingle_fre_eco_east.png: $(TOP_DIR)/final.def flow/hooks/save_image.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(TOP_DIR)/final.def LEFS="$(STDCELL_LEFS) $(MACRO_LEFS_swingle_fre)" IMAGE=$@ WIDTH=1000 \
	  AREA="6300 0 7086 420" $(OPENROAD) -exit -no_init -threads $(THREADS) flow/hooks/save_image.tcl \
	  > $(TOP_DIR)/doc_picture_east.log

# Release 2.1's top, whole and at the east end, where the change used its spares (the south channel's clusters c15_0
# and the top region's c15_2 and c16_2).
ifeq ($(REV),21)
.PHONY: doc-images-2.1
doc-images-2.1: doc/img/swingle_fre_21.png doc/img/swingle_fre_21_east.png

doc/img/swingle_fre_21.png: $(TOP_DIR)/final.def flow/hooks/save_image.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(TOP_DIR)/final.def LEFS="$(STDCELL_LEFS) $(MACRO_LEFS_swingle_fre)" IMAGE=$@ WIDTH=1000 \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/hooks/save_image.tcl > $(TOP_DIR)/doc_picture.log

doc/img/swingle_fre_21_east.png: $(TOP_DIR)/final.def flow/hooks/save_image.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(TOP_DIR)/final.def LEFS="$(STDCELL_LEFS) $(MACRO_LEFS_swingle_fre)" IMAGE=$@ WIDTH=1000 \
	  AREA="6100 0 7086 700" $(OPENROAD) -exit -no_init -threads $(THREADS) flow/hooks/save_image.tcl \
	  > $(TOP_DIR)/doc_picture_east.log
endif

# PARTITION VIEWS
# One session a corner, so that each view carries its own corner's delays, from the routed and extracted
# partition. Sign-off reads the typical one too.
# Wire capacitance per corner, as sign-off times them: max at slow, min at fast, nominal at typical.
CAP_SCALE_slow := 1.12
CAP_SCALE_fast := 0.88
CAP_SCALE_typ := 1
VIEW_CORNER = LIBS="$(1)" CORNER=$(2) CAP_SCALE=$(CAP_SCALE_$(2)) TECH_LEF=$(PLATFORM_LEF)/sg13g2_tech.lef
VIEW_RUN = ODB=$(BUILD)/fre_channel/final.odb SDC=$(SDC_fre_channel) OUT=$(BUILD)/fre_channel/views RCX_RULES=$(RCX_RULES) \
           $(fre_channel_RUN) flow/hooks/write_views.tcl

$(BUILD)/fre_channel/views/fre_channel.lef: $(BUILD)/fre_channel/final.def flow/hooks/write_views.tcl
	mkdir -p $(dir $@)
	$(call VIEW_CORNER,$(SLOW_LIBS_fre_channel),slow) $(VIEW_RUN) > $(dir $@)views_slow.log
	$(call VIEW_CORNER,$(FAST_LIBS_fre_channel),fast) $(VIEW_RUN) > $(dir $@)views_fast.log
	$(call VIEW_CORNER,$(TYP_LIBS_fre_channel),typ) $(VIEW_RUN) > $(dir $@)views_typ.log

$(BUILD)/fre_channel/views/fre_channel_slow.lib $(BUILD)/fre_channel/views/fre_channel_fast.lib \
  $(BUILD)/fre_channel/views/fre_channel_typ.lib $(BUILD)/fre_channel/views/fre_channel_slow.latency \
  $(BUILD)/fre_channel/views/fre_channel_fast.latency: $(BUILD)/fre_channel/views/fre_channel.lef

# HAND-OFF
# For each level: GDS, abstract LEF, Liberty and SPEF for each corner, netlist, the constraints of every mode and
# the scan chain order. The constraints keep their folder, since the mode files source the level's file by that
# path. The top is the ECO'd top of release 1.1, with its views written from its own database, and its GDS holds the
# partitions. The reports are those of the whole sign-off runs of make signoff and of its gate-level runs on the
# routed netlists. They are never rerun here: flow/handoff.py fails on any that is missing, empty or made from
# another layout, and writes nothing then.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_BROKEN ?= $(BUILD)/handoff-broken
HANDOFF_RUN = $(PYTHON) flow/handoff.py --levels $(LEVELS) --modes $(MODES) --corners $(FLAT_CORNERS) --build $(BUILD) \
              --variant swingle_fre=$(TOP_CONFIG):$(TOP_DIR) \
              $(if $(GRADE)$(filter 12,$(REV)),--variant fre_channel=$(PARTITION_CONFIG):$(BUILD)/fre_channel) \
              $(foreach item,$(HANDOFF_EXTRA),--extra $(item))
TOP_VIEWS := $(BUILD)/swingle_fre/views
TOP_VIEW_RUN = LEVEL=swingle_fre ODB=$(BUILD)/swingle_fre/final.odb SDC=$(SDC_swingle_fre) OUT=$(TOP_VIEWS) \
               RCX_RULES=$(RCX_RULES) $(swingle_fre_RUN) flow/hooks/write_views.tcl

.PHONY: handoff handoff-fails

$(TOP_VIEWS)/swingle_fre.lef: $(BUILD)/swingle_fre/final.def flow/hooks/write_views.tcl
	mkdir -p $(dir $@)
	$(call VIEW_CORNER,$(SLOW_LIBS_swingle_fre),slow) $(TOP_VIEW_RUN) > $(dir $@)views_slow.log
	$(call VIEW_CORNER,$(FAST_LIBS_swingle_fre),fast) $(TOP_VIEW_RUN) > $(dir $@)views_fast.log
	$(call VIEW_CORNER,$(TYP_LIBS_swingle_fre),typ) $(TOP_VIEW_RUN) > $(dir $@)views_typ.log

handoff: $(BUILD)/fre_channel/final.gds $(TOP_DIR)/final.gds $(PARTITION_VIEWS) $(TOP_DIR)/views/swingle_fre.lef
	$(HANDOFF_RUN) --signoff $(SIGNOFF_OUT) --gate $(GATE) --out $(HANDOFF)

# The hand-off must fail on copies of the sign-off and gate folders in which the partition's run read another
# GDS, a hold report of the top is missing, the top's VSS current file is empty and the BIST log is older than
# the top's netlist.
handoff-fails:
	rm -rf $(HANDOFF_BROKEN)
	$(PYTHON) tests/cases/break_handoff.py --signoff $(SIGNOFF_OUT) --gate $(GATE) \
	  --netlist $(TOP_DIR)/final.v --top-run $(TOP_CONFIG) --out $(HANDOFF_BROKEN)
	! $(HANDOFF_RUN) --signoff $(HANDOFF_BROKEN)/signoff --gate $(HANDOFF_BROKEN)/gate \
	  --out $(HANDOFF_BROKEN)/handoff > $(HANDOFF_BROKEN)/check.log
	grep "^FAIL" $(HANDOFF_BROKEN)/check.log
	grep -q "^FAIL layout fre_channel: .*final.gds .* is not the file signoff/fre_channel read" $(HANDOFF_BROKEN)/check.log
	grep -q "^FAIL timing swingle_fre: .*func/fast_1p32V_m40C/hold.rpt is missing" $(HANDOFF_BROKEN)/check.log
	grep -q "^FAIL gate: .*bist/sim.log is older than the netlist" $(HANDOFF_BROKEN)/check.log
	grep -q "^FAIL ir swingle_fre: VSS.current.csv of the run could not be read" $(HANDOFF_BROKEN)/check.log
	grep -q "^HAND-OFF FAILED" $(HANDOFF_BROKEN)/check.log
	test ! -e $(HANDOFF_BROKEN)/handoff
	@echo "hand-off fails on the broken inputs as it must"

# FLOORPLAN CHECK
check-floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/place.odb) $(TOP_DIR)/final.def
	$(PYTHON) flow/check_floorplan.py --def $(BUILD)/fre_channel/place.def --plan $(BUILD)/fre_channel/floorplan/floorplan.json \
	  --config $(CONFIG_fre_channel) --chains $(BUILD)/fre_channel/scan_chains.txt \
	  $(foreach lef,$(STDCELL_LEFS) $(MACRO_LEFS_fre_channel),--lef $(lef))
	$(PYTHON) flow/check_floorplan.py --def $(TOP_DIR)/final.def --plan $(BUILD)/swingle_fre/floorplan/floorplan.json \
	  --config $(CONFIG_swingle_fre) --chains $(TOP_DIR)/scan_chains.txt \
	  --partition-chains $(BUILD)/fre_channel/scan_chains.txt \
	  $(foreach lef,$(STDCELL_LEFS) $(MACRO_LEFS_swingle_fre),--lef $(lef))

# The check must fail on a copy of the partition with a macro turned and a fail pin moved south.
check-floorplan-fails: $(BUILD)/fre_channel/place.odb
	mkdir -p $(BUILD)/fre_channel/broken
	$(PYTHON) tests/cases/break_floorplan.py $(BUILD)/fre_channel/place.def $(BUILD)/fre_channel/broken/place.def
	! $(PYTHON) flow/check_floorplan.py --def $(BUILD)/fre_channel/broken/place.def \
	  --plan $(BUILD)/fre_channel/floorplan/floorplan.json --config $(CONFIG_fre_channel) \
	  --chains $(BUILD)/fre_channel/scan_chains.txt \
	  $(foreach lef,$(STDCELL_LEFS) $(MACRO_LEFS_fre_channel),--lef $(lef)) > $(BUILD)/fre_channel/broken/check.log
	grep -q "FAIL" $(BUILD)/fre_channel/broken/check.log
	@echo "floorplan check fails on the broken copy as it must"

# CI
# The partition through global placement, with its own work folder and eight threads.
CI_WORK := $(abspath $(BUILD)/fre_channel/ci)
CI_RESULTS := $(CI_WORK)/results/ihp-sg13g2/fre_channel/base
CI_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(subst $(fre_channel_WORK),$(CI_WORK),$(fre_channel_ENV)) \
          NUM_CORES=$(CI_THREADS) FLOORPLAN_DIR=$(CI_WORK)/floorplan SCAN_CHAINS_FILE=$(CI_WORK)/scan_chains.txt

ci-flow: $(NETLIST_fre_channel)
	rm -rf $(CI_WORK)
	$(PYTHON) flow/floorplan.py --design fre_channel --level partition --netlist $(NETLIST_fre_channel) \
	  $(foreach lef,$(STDCELL_LEFS) $(MACRO_LEFS_fre_channel),--lef $(lef)) --out $(CI_WORK)/floorplan
	mkdir -p $(CI_RESULTS)
	cp $(NETLIST_fre_channel) $(CI_RESULTS)/1_2_yosys.v
	cp $(SDC_fre_channel) $(CI_RESULTS)/1_2_yosys.sdc
	$(CI_FLOW) do-1_synth do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	LEVEL=fre_channel MODES="$(MODES)" LIBS="$(SLOW_LIBS_fre_channel)" ODB=$(CI_RESULTS)/3_3_place_gp.odb \
	  SDC=$(SDC_fre_channel) DEF=$(CI_WORK)/placed.def NETLIST=$(CI_WORK)/placed.v \
	  $(PNR) -exit -no_init -threads $(CI_THREADS) flow/hooks/ci_checks.tcl 2>&1 | tee $(CI_WORK)/checks.log
	grep -q "^CHECKS PASSED" $(CI_WORK)/checks.log
	$(PYTHON) flow/check_floorplan.py --def $(CI_WORK)/placed.def --plan $(CI_WORK)/floorplan/floorplan.json \
	  --config flow/fre_channel/config.mk --chains $(CI_WORK)/scan_chains.txt --global-placement \
	  $(foreach lef,$(STDCELL_LEFS) $(MACRO_LEFS_fre_channel),--lef $(lef))

# The CI checks must fail on a broken copy of the placed partition and on constraints that name nothing.
ci-flow-fails: ci-flow
	ODB=$(CI_RESULTS)/3_3_place_gp.odb BROKEN=$(CI_WORK)/broken.odb \
	  $(PNR) -exit -no_init -threads $(CI_THREADS) tests/cases/break_placement.tcl > $(CI_WORK)/broken.log
	LEVEL=fre_channel MODES="$(MODES)" LIBS="$(SLOW_LIBS_fre_channel)" ODB=$(CI_WORK)/broken.odb \
	  SDC=tests/cases/unmatched.sdc DEF=$(CI_WORK)/broken.def \
	  $(PNR) -exit -no_init -threads $(CI_THREADS) flow/hooks/ci_checks.tcl > $(CI_WORK)/broken_checks.log 2>&1
	grep "^FAIL" $(CI_WORK)/broken_checks.log
	grep -q "^CHECKS FAILED" $(CI_WORK)/broken_checks.log
	grep -q "no_such_port" $(CI_WORK)/broken_checks.log
	grep -q "unconstrained endpoint rect_valid" $(CI_WORK)/broken_checks.log
	grep -q "is turned R90" $(CI_WORK)/broken_checks.log
	grep -q "off the manufacturing grid" $(CI_WORK)/broken_checks.log
	grep -q "supply pin .* is unconnected" $(CI_WORK)/broken_checks.log
	@echo "CI checks fail on the broken copy as they must"

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

FORCE:

# HOLD-BUFFER AREA
hold_lefs = $(foreach lef,$(STDCELL_LEFS) $(MACRO_LEFS_$1),--lef $(lef))

.PHONY: check-hold-buffers check-hold-buffers-fails

check-hold-buffers: $(BUILD)/fre_channel/final.def $(TOP_DIR)/final.def
	$(PYTHON) flow/check_hold_buffers.py --level fre_channel --def $(BUILD)/fre_channel/final.def $(call hold_lefs,fre_channel)
	$(PYTHON) flow/check_hold_buffers.py --level swingle_fre --def $(TOP_DIR)/final.def $(call hold_lefs,swingle_fre)

# The check must fail on a copy of the top with every buffer named as a hold cell.
check-hold-buffers-fails: $(BUILD)/swingle_fre/final.def
	mkdir -p $(BUILD)/swingle_fre/broken
	$(PYTHON) tests/cases/break_hold.py $< $(BUILD)/swingle_fre/broken/final.def
	! $(PYTHON) flow/check_hold_buffers.py --level swingle_fre --def $(BUILD)/swingle_fre/broken/final.def \
	  $(call hold_lefs,swingle_fre) > $(BUILD)/swingle_fre/broken/hold.log
	grep -q "^FAIL hold_buffers swingle_fre" $(BUILD)/swingle_fre/broken/hold.log
	@echo "hold-buffer check fails on the broken copy as it must"

# FLAT TIMING
# Both levels' own netlists and parasitics in one session a mode and corner, from the folders of their sign-off.
TOP_OUT ?= $(BUILD)/signoff/$(TOP_CONFIG)
PARTITION_OUT ?= $(BUILD)/signoff/$(PARTITION_CONFIG)
FLAT_OUT ?= $(BUILD)/flat
FLAT_CORNERS := slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C
FLAT_LIBS_slow_1p08V_125C := $(SLOW_LIBS_fre_channel) \
                             $(foreach m,$(MACROS_swingle_fre),$(call lib_file,$(m)_slow_1p08V_125C))
FLAT_LIBS_fast_1p32V_m40C := $(FAST_LIBS_fre_channel) \
                             $(foreach m,$(MACROS_swingle_fre),$(call lib_file,$(m)_fast_1p32V_m55C))
FLAT_LIBS_typ_1p20V_25C := $(TYP_LIBS_fre_channel) \
                           $(foreach m,$(MACROS_swingle_fre),$(call lib_file,$(m)_typ_1p20V_25C))
FLAT_RESULTS := $(foreach mode,$(MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/$(mode)/$(corner)/result.txt))
FLAT_CHECK = $(PYTHON) flow/check_flat.py --modes $(MODES) --corners $(FLAT_CORNERS) \
             $(if $(FLAT_SETUP_FLOOR),--setup-floor $(FLAT_SETUP_FLOOR))

.PHONY: flat-timing flat-timing-fails

$(FLAT_OUT)/%/result.txt: flow/flat_timing.tcl $(wildcard flow/constraints/swingle_fre*.sdc) \
  $(TOP_OUT)/layout/final.v $(PARTITION_OUT)/layout/final.v \
  $(wildcard $(TOP_OUT)/parasitics/*.spef $(PARTITION_OUT)/parasitics/*.spef)
	mkdir -p $(@D)
	MODE=$(word 1,$(subst /, ,$*)) CORNER=$(word 2,$(subst /, ,$*)) LIBS="$(FLAT_LIBS_$(word 2,$(subst /, ,$*)))" \
	  TOP_OUT=$(TOP_OUT) PARTITION_OUT=$(PARTITION_OUT) SDC_STEM=$(SDC_STEM_swingle_fre) RESULT=$@ \
	  $(PNR) -exit -no_init -threads $(THREADS) flow/flat_timing.tcl > $(@D)/flat.log 2>&1 || { tail -5 $(@D)/flat.log; exit 1; }

$(FLAT_OUT)/results.txt: $(FLAT_RESULTS)
	cat $^ > $@

flat-timing: $(FLAT_OUT)/results.txt
	$(FLAT_CHECK) --results $< > $(FLAT_OUT)/check.txt; status=$$?; cat $(FLAT_OUT)/check.txt; exit $$status

# CLOCK TREE
# The clock targets of the plan, judged on flat timing's register latencies at every corner.
CLOCK_TARGETS ?= flow/clock_targets_125.json
CLOCK_CHECK = $(PYTHON) flow/check_clock_tree.py --targets $(CLOCK_TARGETS) --modes $(MODES) --corners $(FLAT_CORNERS)

.PHONY: check-clock-tree check-clock-tree-fails

check-clock-tree: $(FLAT_OUT)/results.txt
	$(CLOCK_CHECK) --results $< --table > $(FLAT_OUT)/clock_tree.txt; status=$$?; cat $(FLAT_OUT)/clock_tree.txt; exit $$status

# The check must fail on flat results with one partition 0.5 ns late at the slow corner in func alone, the top's
# spread widened at the fast corner, the judged line of the typical corner removed and a garbled field.
check-clock-tree-fails: $(FLAT_OUT)/results.txt
	mkdir -p $(FLAT_OUT)/broken
	$(PYTHON) tests/cases/break_clock_results.py --results $< > $(FLAT_OUT)/broken/clock_results.txt
	! $(CLOCK_CHECK) --results $(FLAT_OUT)/broken/clock_results.txt > $(FLAT_OUT)/broken/clock_tree.txt
	grep "^FAIL" $(FLAT_OUT)/broken/clock_tree.txt
	grep -q "^FAIL strip func/slow_1p08V_125C: .*u_channel2 at [0-9.]*$$" $(FLAT_OUT)/broken/clock_tree.txt
	grep -q "^FAIL same shift/slow_1p08V_125C: .*clk:u_channel2 off by 0.5000 ns" $(FLAT_OUT)/broken/clock_tree.txt
	grep -q "^FAIL spread func/fast_1p32V_m40C top" $(FLAT_OUT)/broken/clock_tree.txt
	grep -q "^FAIL result func/typ_1p20V_25C: missing" $(FLAT_OUT)/broken/clock_tree.txt
	grep -q "^FAIL judged func/typ_1p20V_25C" $(FLAT_OUT)/broken/clock_tree.txt
	grep -q "^FAIL field line [0-9]*: registers:ring_clk:u_channel1" $(FLAT_OUT)/broken/clock_tree.txt
	grep -q "^FAIL same capture/fast_1p32V_m40C: .*registers:ring_clk:u_channel1 unreadable" $(FLAT_OUT)/broken/clock_tree.txt
	grep -q "^PASS same shift/fast_1p32V_m40C" $(FLAT_OUT)/broken/clock_tree.txt
	grep -q "^CLOCK TREE FAILED$$" $(FLAT_OUT)/broken/clock_tree.txt
	@echo "clock tree check fails on the broken results as it must"

# SPARE CELLS
# Each level's spares are listed for the integration notes and checked: inputs on spare tie nets, outputs free,
# 0.8 to 1.2% of the other cells, and clusters on a regular grid. With SPARES_USED, the report of a metal change
# on the top, the spares it names are listed apart and checked as used cells: every input connected (one left on
# a spare tie is listed as tied) and the output driving the design. The share is then taken on the unused ones.
SPARE_MARGIN ?= 20
spare_check = $(PYTHON) flow/list_spares.py --level $1 --def $2 --margin $(SPARE_MARGIN) \
              $(foreach lef,$(STDCELL_LEFS) $(MACRO_LEFS_$1),--lef $(lef))
SPARES_USED_OPTION = $(if $(SPARES_USED),--used $(SPARES_USED))

.PHONY: check-spares check-spares-fails

check-spares: $(BUILD)/fre_channel/final.def $(TOP_DIR)/final.def
	$(call spare_check,fre_channel,$(BUILD)/fre_channel/final.def) \
	  --table $(BUILD)/fre_channel/spares.tsv --rst $(BUILD)/fre_channel/spares.rst
	$(call spare_check,swingle_fre,$(TOP_DIR)/final.def) $(SPARES_USED_OPTION) \
	  --table $(TOP_DIR)/spares.tsv --rst $(TOP_DIR)/spares.rst

# The check must fail on a copy of each level with every other cluster removed, a spare input open, a spare
# output on a design net and a cluster off its grid point. Given a metal change's report ($4), the copy also
# leaves an input of a used spare open.
define spare_fails
	mkdir -p $(dir $3)
	$(PYTHON) tests/cases/break_spares.py $2 $3 $4
	! $(call spare_check,$1,$3) $(if $4,--used $4) > $3.log
	grep "^FAIL" $3.log
	grep -q "^FAIL spares $1: input spare_.* is unconnected" $3.log
	grep -q "^FAIL spares $1: output spare_.* is on " $3.log
	grep -q "^FAIL spares $1: .* outside 0.8 to 1.2%" $3.log
	grep -q "^FAIL spares $1: grid point .* holds no cluster" $3.log
	grep -q "^FAIL spares $1: cluster .* off its grid point" $3.log
	$(if $4,grep -q "^FAIL spares $1: used spare .* input .* is open" $3.log)
endef

check-spares-fails: $(BUILD)/fre_channel/final.def $(TOP_DIR)/final.def
	$(call spare_fails,fre_channel,$(BUILD)/fre_channel/final.def,$(BUILD)/fre_channel/broken/spares.def)
	$(call spare_fails,swingle_fre,$(TOP_DIR)/final.def,$(TOP_DIR)/broken/spares.def,$(SPARES_USED))
	@echo "spare check fails on the broken copies as it must"

# SCAN INPUTS
# The grade's false path from scan_in to clk in the func, capture and bist modes rests on this check: at both levels
# the scan inputs reach only the SCD pins of scan flops (and at the top the partitions' scan_in pins) through
# buffers and inverters, and those flops' SCE comes from scan_en through buffers, so scan_en at 0 blocks them.
SCAN_OUT ?= $(BUILD)/scan-inputs
SCAN_LIB := $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib
SCAN_CHECK = $(PYTHON) flow/check_scan_inputs.py

.PHONY: check-scan-inputs check-scan-inputs-fails

check-scan-inputs: $(BUILD)/fre_channel/final.def $(TOP_DIR)/final.def
	mkdir -p $(SCAN_OUT)
	$(SCAN_CHECK) --liberty $(SCAN_LIB) --partition $(BUILD)/fre_channel/final.v --top $(TOP_DIR)/final.v \
	  > $(SCAN_OUT)/check.txt; status=$$?; cat $(SCAN_OUT)/check.txt; exit $$status

# The broken copies put a NAND input on the scan_in[1] net of each level and a tie-low net on the partition's first
# SCE of chain 0 and on u_channel0's scan_en at the top. The library copy selects SCD when SCE is 0.
check-scan-inputs-fails: $(BUILD)/fre_channel/final.def $(TOP_DIR)/final.def
	mkdir -p $(SCAN_OUT)/broken
	$(PYTHON) tests/cases/break_scan_inputs.py $(BUILD)/fre_channel/final.v $(SCAN_OUT)/broken/fre_channel.v
	$(PYTHON) tests/cases/break_scan_inputs.py $(TOP_DIR)/final.v $(SCAN_OUT)/broken/swingle_fre.v
	! $(SCAN_CHECK) --liberty $(SCAN_LIB) --partition $(SCAN_OUT)/broken/fre_channel.v \
	  --top $(SCAN_OUT)/broken/swingle_fre.v > $(SCAN_OUT)/broken/check.txt
	grep "^FAIL" $(SCAN_OUT)/broken/check.txt
	grep -q "^FAIL top scan_in\[1\]: reaches .*/A (sg13g2_nand2_1)" $(SCAN_OUT)/broken/check.txt
	grep -q "^FAIL top u_channel0/scan_en: driven by .*/L_LO (sg13g2_tielo)" $(SCAN_OUT)/broken/check.txt
	grep -q "^FAIL partition scan_in\[1\]: reaches .*/A (sg13g2_nand2_1)" $(SCAN_OUT)/broken/check.txt
	grep -q "^FAIL partition SCE scan_in\[0\]: .*/SCE driven by .*/L_LO (sg13g2_tielo)" $(SCAN_OUT)/broken/check.txt
	grep -q "^PASS partition scan_in\[2\]: reaches .*/SCD only" $(SCAN_OUT)/broken/check.txt
	sed "s/(SCE\*SCD)+(SCE'\*D)/(SCE'*SCD)+(SCE*D)/" $(SCAN_LIB) > $(SCAN_OUT)/broken/swapped.lib
	! $(SCAN_CHECK) --liberty $(SCAN_OUT)/broken/swapped.lib --partition $(BUILD)/fre_channel/final.v \
	  --top $(TOP_DIR)/final.v > $(SCAN_OUT)/broken/library.txt
	grep "^FAIL liberty" $(SCAN_OUT)/broken/library.txt
	grep -q "^FAIL liberty sg13g2_sdfrbpq_1: next_state .* is not D when SCE=0" $(SCAN_OUT)/broken/library.txt
	@echo "scan input check fails on the broken copies as it must"

# PATHS ACROSS THE PARTITION PINS
# The top's netlist and parasitics with the partition's timing views, against flat timing on the same pins.
BOUNDARY_OUT ?= $(BUILD)/boundary
BOUNDARY_VIEWS ?= $(BUILD)/fre_channel/views
BOUNDARY_LIBS_slow_1p08V_125C := $(subst $(BUILD)/fre_channel/views,$(BOUNDARY_VIEWS),$(SLOW_LIBS_swingle_fre))
BOUNDARY_LIBS_fast_1p32V_m40C := $(subst $(BUILD)/fre_channel/views,$(BOUNDARY_VIEWS),$(FAST_LIBS_swingle_fre))
BOUNDARY_LIBS_typ_1p20V_25C := $(subst $(BUILD)/fre_channel/views,$(BOUNDARY_VIEWS),$(TYP_LIBS_swingle_fre))
BOUNDARY_RESULTS := $(foreach mode,$(MODES),$(foreach corner,$(FLAT_CORNERS),$(BOUNDARY_OUT)/$(mode)/$(corner)/result.txt))

.PHONY: boundary-timing

$(BOUNDARY_OUT)/%/result.txt: flow/boundary_timing.tcl $(TOP_OUT)/layout/final.v $(wildcard $(BOUNDARY_VIEWS)/*.lib)
	mkdir -p $(@D)
	MODE=$(word 1,$(subst /, ,$*)) CORNER=$(word 2,$(subst /, ,$*)) LIBS="$(BOUNDARY_LIBS_$(word 2,$(subst /, ,$*)))" \
	  TOP_OUT=$(TOP_OUT) SDC_STEM=$(SDC_STEM_swingle_fre) RESULT=$@ \
	  $(PNR) -exit -no_init -threads $(THREADS) flow/boundary_timing.tcl > $(@D)/boundary.log 2>&1 || { tail -5 $(@D)/boundary.log; exit 1; }

boundary-timing: $(BOUNDARY_RESULTS) $(FLAT_OUT)/results.txt
	cat $(BOUNDARY_RESULTS) > $(BOUNDARY_OUT)/results.txt
	$(PYTHON) flow/boundary_table.py --boundary $(BOUNDARY_OUT)/results.txt --flat $(FLAT_OUT)/results.txt | tee $(BOUNDARY_OUT)/table.txt

# The check must fail on results with a setup and a hold miss, a missing run, an unlisted unconstrained endpoint, a
# spread over budget and a line that does not parse.
flat-timing-fails:
	mkdir -p $(FLAT_OUT)/broken
	$(PYTHON) tests/cases/break_flat_results.py --modes $(MODES) --corners $(FLAT_CORNERS) > $(FLAT_OUT)/broken/results.txt
	! $(FLAT_CHECK) --results $(FLAT_OUT)/broken/results.txt > $(FLAT_OUT)/broken/check.txt
	grep "^FAIL" $(FLAT_OUT)/broken/check.txt
	grep -q "^FAIL setup func/slow_1p08V_125C" $(FLAT_OUT)/broken/check.txt
	grep -q "^FAIL hold shift/fast_1p32V_m40C" $(FLAT_OUT)/broken/check.txt
	grep -q "^FAIL result bist/fast_1p32V_m40C: missing" $(FLAT_OUT)/broken/check.txt
	grep -q "^FAIL unconstrained capture/slow_1p08V_125C: .*u_channel2/u_broken_reg/D" $(FLAT_OUT)/broken/check.txt
	grep -q "^FAIL spread func/fast_1p32V_m40C" $(FLAT_OUT)/broken/check.txt
	grep -q "^FAIL parse line" $(FLAT_OUT)/broken/check.txt
	grep -q "^PASS setup capture/typ_1p20V_25C" $(FLAT_OUT)/broken/check.txt
	@echo "flat timing check fails on the broken results as it must"

# STREAM READY
# In every mode and corner of the top's sign-off, m_axis_tready must reach the stage's ready_seen registers and
# nothing else, through its input buffer alone; the report keeps the timer's lines and the stream ports' slack.
STREAM_OUT ?= $(BUILD)/stream
STREAM_RESULTS := $(foreach mode,$(MODES),$(foreach corner,$(FLAT_CORNERS),$(STREAM_OUT)/$(mode)/$(corner)/result.txt))
STREAM_CHECK = $(PYTHON) flow/check_stream_ready.py --modes $(MODES) --corners $(FLAT_CORNERS)
stream_run = MODE=$(word 1,$(subst /, ,$(1))) CORNER=$(word 2,$(subst /, ,$(1))) \
  LIBS="$(BOUNDARY_LIBS_$(word 2,$(subst /, ,$(1))))" NETLIST=$(2) TOP_OUT=$(3) RESULT=$(4) SDC_STEM=$(SDC_STEM_swingle_fre) \
  $(PNR) -exit -no_init -threads $(THREADS) flow/stream_ports.tcl > $(dir $(4))stream.log 2>&1 || \
  { tail -5 $(dir $(4))stream.log; exit 1; }

.PHONY: stream-ready stream-ready-fails

$(STREAM_OUT)/%/result.txt: flow/stream_ports.tcl $(TOP_OUT)/layout/final.v $(TOP_OUT)/report.json
	mkdir -p $(@D)
	$(call stream_run,$*,$(TOP_OUT)/layout/final.v,$(TOP_OUT),$@)

stream-ready: $(STREAM_RESULTS)
	cat $(STREAM_RESULTS) > $(STREAM_OUT)/results.txt
	$(STREAM_CHECK) --results $(STREAM_OUT)/results.txt > $(STREAM_OUT)/check.txt; status=$$?; \
	  cat $(STREAM_OUT)/check.txt; exit $$status

# The check must fail on release 1.0's routed top, whose ready reaches the output register and the queue.
stream-ready-fails: $(if $(GRADE),release-top,$(BUILD)/swingle_fre/final.def)
	mkdir -p $(STREAM_OUT)/broken/func/slow_1p08V_125C
	$(call stream_run,func/slow_1p08V_125C,build/swingle_fre/final.v,,$(STREAM_OUT)/broken/func/slow_1p08V_125C/result.txt)
	! $(STREAM_CHECK) --results $(STREAM_OUT)/broken/func/slow_1p08V_125C/result.txt > $(STREAM_OUT)/broken/check.txt
	grep "^FAIL" $(STREAM_OUT)/broken/check.txt | head -3
	grep -q "^FAIL func/slow_1p08V_125C: m_axis_tready reaches [0-9]* endpoints besides ready_seen" $(STREAM_OUT)/broken/check.txt
	grep -q "^FAIL shift/fast_1p32V_m40C: missing" $(STREAM_OUT)/broken/check.txt
	@echo "stream ready check fails on release 1.0's top as it must"

# DRC OF THE TOP WITH THE KIT'S EXTRA RULES
# The DRC check alone, with the kit's extra rules, on the ECO'd top's GDS, from a copy of the configuration with
# extra_rules set and a time-out of DRC_PATIENCE times sign-off's own: a run of its own while the layout changes.
DRC_EXTRA_OUT ?= $(BUILD)/drc-extra
DRC_PATIENCE ?= 4

.PHONY: drc-extra
drc-extra: $(TOP_DIR)/final.gds
	mkdir -p $(DRC_EXTRA_OUT)
	sed -e 's/^patience = .*/patience = $(DRC_PATIENCE)/' -e 's/^extra_rules = false$$/extra_rules = true/' \
	  signoff/$(TOP_CONFIG).toml > $(DRC_EXTRA_OUT)/$(TOP_CONFIG)_extra.toml
	grep -q "^extra_rules = true$$" $(DRC_EXTRA_OUT)/$(TOP_CONFIG)_extra.toml
	grep -q "^patience = $(DRC_PATIENCE)$$" $(DRC_EXTRA_OUT)/$(TOP_CONFIG)_extra.toml
	signoff run $(DRC_EXTRA_OUT)/$(TOP_CONFIG)_extra.toml --only drc -j 6 --out $(DRC_EXTRA_OUT)/run

# TIMING TRIAGE
# Worst paths of each level's sign-off run by class, and a broken copy of the partition's reports that must fail.
TRIAGE_OUT ?= $(BUILD)/triage

.PHONY: triage triage-fails

triage:
	mkdir -p $(TRIAGE_OUT)
	for level in $(PARTITION_CONFIG) $(TOP_CONFIG); do \
	  $(PYTHON) flow/timing_triage.py --level $$level --run $(SIGNOFF_OUT)/$$level > $(TRIAGE_OUT)/$$level.txt \
	    || { cat $(TRIAGE_OUT)/$$level.txt; exit 1; }; \
	done

triage-fails:
	$(PYTHON) tests/cases/break_triage.py --run $(SIGNOFF_OUT)/$(PARTITION_CONFIG) --out $(TRIAGE_OUT)/broken
	! $(PYTHON) flow/timing_triage.py --level fre_channel --run $(TRIAGE_OUT)/broken > $(TRIAGE_OUT)/broken.txt
	cat $(TRIAGE_OUT)/broken.txt
	grep -q "^FAIL report shift/fast_1p32V_m40C setup: missing" $(TRIAGE_OUT)/broken.txt
	grep -q "^FAIL report shift/fast_1p32V_m40C hold: missing" $(TRIAGE_OUT)/broken.txt
	grep -q "^FAIL parse .*/func/slow_1p08V_125C/setup.rpt line [0-9]*: cannot parse" $(TRIAGE_OUT)/broken.txt
	grep -q "^FAIL parse .*/bist/typ_1p20V_25C/hold.rpt: no path" $(TRIAGE_OUT)/broken.txt
	@echo "timing triage fails on the broken reports as it must"

# CLOCK GATES' TEST ENABLES
# Every clock gate of both routed netlists takes its test enable from scan_en, through buffers and inverter pairs
# (the plan, Test). The TAP's data register gates are left out: those registers are on no chain and their gates'
# test enables are tied low by design.
GATE_ENABLES_CHECK = $(PYTHON) flow/check_gate_enables.py --except 'u_bist_regs.*'

.PHONY: check-gate-enables check-gate-enables-fails
check-gate-enables: $(BUILD)/fre_channel/final.def $(TOP_DIR)/final.def
	$(GATE_ENABLES_CHECK) --level fre_channel --netlist $(BUILD)/fre_channel/final.v
	$(GATE_ENABLES_CHECK) --level swingle_fre --netlist $(TOP_DIR)/final.v

# The check must fail on a copy of the top whose WORDS counter gate takes a tie cell and BIST drain gate an undriven net.
check-gate-enables-fails: $(TOP_DIR)/final.def
	mkdir -p $(TOP_DIR)/broken
	$(PYTHON) tests/cases/break_gate_enables.py $(TOP_DIR)/final.v $(TOP_DIR)/broken/gate_enables.v
	! $(GATE_ENABLES_CHECK) --level swingle_fre --netlist $(TOP_DIR)/broken/gate_enables.v > $(TOP_DIR)/broken/gate_enables.txt
	grep "^FAIL" $(TOP_DIR)/broken/gate_enables.txt
	grep -q "^FAIL gate_enables swingle_fre: u_top_regs.u_words_gate.u_cell SCE comes from no port through .*sg13g2_tielo" \
	  $(TOP_DIR)/broken/gate_enables.txt
	grep -q "^FAIL gate_enables swingle_fre: u_bist_ctrl.u_drain_gate.u_cell SCE" $(TOP_DIR)/broken/gate_enables.txt
	grep -q "^GATE ENABLES FAILED swingle_fre: 2 faults" $(TOP_DIR)/broken/gate_enables.txt
	@echo "clock gate test enable check fails on the broken copy as it must"

# POWER BREAKDOWN
# Each level's power run of its sign-off read by groups, units of the hierarchy, cell classes, SRAM accesses and
# flops on free clocks (the plan, Release 2.2: power recovery, Measurement); the top counts its partitions at the
# partition run's figure. POWER_BEFORE names the folder of an earlier breakdown to compare with.
POWER_OUT ?= $(BUILD)/power
POWER_LABEL ?= $(TOP_CONFIG)
POWER_BEFORE ?=
POWER_RUN = $(PYTHON) flow/power_breakdown.py --period-ns 8.0 --label "$(POWER_LABEL)"
power_before = $(if $(POWER_BEFORE),--before $(POWER_BEFORE)/$(1).tsv --before-label "$(notdir $(POWER_BEFORE))")

.PHONY: power-breakdown power-breakdown-fails
power-breakdown:
	mkdir -p $(POWER_OUT)
	$(POWER_RUN) --level fre_channel --signoff $(SIGNOFF_OUT)/$(PARTITION_CONFIG) --netlist $(BUILD)/fre_channel/final.v \
	  --out $(POWER_OUT)/fre_channel.rst --tsv $(POWER_OUT)/fre_channel.tsv $(call power_before,fre_channel)
	$(POWER_RUN) --level swingle_fre --signoff $(SIGNOFF_OUT)/$(TOP_CONFIG) --netlist $(TOP_DIR)/final.v \
	  --partition-report $(SIGNOFF_OUT)/$(PARTITION_CONFIG)/report.json \
	  --out $(POWER_OUT)/swingle_fre.rst --tsv $(POWER_OUT)/swingle_fre.tsv $(call power_before,swingle_fre)

# The breakdown must fail on copies of the partition's power run without macro_power_mw, with a flop that is in no
# netlist, without the first SRAM's A_MEN and with a line of the instance table cut short.
power_broken = $(POWER_RUN) --level fre_channel --netlist $(BUILD)/fre_channel/final.v \
  --signoff $(POWER_OUT)/broken/$(1) --out $(POWER_OUT)/broken/$(1)/power.rst > $(POWER_OUT)/broken/$(1)/check.txt
power-breakdown-fails:
	rm -rf $(POWER_OUT)/broken
	$(PYTHON) tests/cases/break_power.py --signoff $(SIGNOFF_OUT)/$(PARTITION_CONFIG) --out $(POWER_OUT)/broken
	! $(call power_broken,no_macro_figure)
	! $(call power_broken,extra_instance)
	! $(call power_broken,no_macro_enable)
	! $(call power_broken,cut_line)
	grep "^FAIL" $(POWER_OUT)/broken/*/check.txt
	grep -q "^FAIL power_breakdown fre_channel: .*/no_macro_figure/report.json has no figure macro_power_mw$$" \
	  $(POWER_OUT)/broken/no_macro_figure/check.txt
	grep -q "^FAIL power_breakdown fre_channel: instance u_.*_copy of the instance table is not in the netlist$$" \
	  $(POWER_OUT)/broken/extra_instance/check.txt
	grep -q "^FAIL power_breakdown fre_channel: the activity has no u_list_a.u_macro.A_MEN$$" \
	  $(POWER_OUT)/broken/no_macro_enable/check.txt
	grep -q "^FAIL power_breakdown fre_channel: line 1000 of .*/cut_line/power/instances.tsv cannot be parsed: " \
	  $(POWER_OUT)/broken/cut_line/check.txt
	@echo "power breakdown fails on the broken copies as it must"

# SIGN-OFF
# Both levels from the committed files to GDS and views, the sign-off command on the partition and then on the top
# (its check of levels reads the partition's run), and the project's own checks: floorplan and scan targets,
# hold-buffer area, flat timing across the hierarchy, and the gate-level simulations on the routed netlists. Every
# step runs, and the target fails at the end if any step failed.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_STEPS := $(REV21_CHECKS) $(REV22_PROOF) signoff-$(PARTITION_CONFIG) signoff-$(TOP_CONFIG) check-floorplan \
                 check-hold-buffers flat-timing gate-routed triage boundary-timing stream-ready $(GRADE_CHECKS) \
                 $(REV22_CHECKS) $(REV21_FAILS) check-floorplan-fails check-hold-buffers-fails flat-timing-fails \
                 gate-fails triage-fails stream-ready-fails $(GRADE_FAILS) $(REV22_FAILS)

.PHONY: signoff signoff-fre_channel signoff-swingle_fre gate-routed

signoff: gds views pictures $(SIGNOFF_LAYOUT)
	@rm -f $(SIGNOFF_OUT)/steps.txt
	@mkdir -p $(SIGNOFF_OUT)
	@for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step > $(SIGNOFF_OUT)/$$step.log 2>&1; then result=pass; else result=FAIL; fi; \
	  echo "$$result $$step (log $(SIGNOFF_OUT)/$$step.log)" | tee -a $(SIGNOFF_OUT)/steps.txt; \
	done
	@! grep -q "^FAIL" $(SIGNOFF_OUT)/steps.txt

signoff-fre_channel signoff-swingle_fre signoff-swingle_fre_eco signoff-fre_channel_125 signoff-swingle_fre_125 \
  signoff-swingle_fre_125_eco signoff-fre_channel_125lp signoff-swingle_fre_125lp signoff-fre_channel_12 \
  signoff-swingle_fre_12 signoff-fre_channel_23 signoff-swingle_fre_23: signoff-%:
	signoff run signoff/$*.toml --out $(SIGNOFF_OUT)/$*

# Each level's netlist and chain list are named on the command line, so that the log shows which the runs shifted.
gate-routed:
	$(MAKE) --no-print-directory gate GATE_NETLIST_fre_channel=$(BUILD)/fre_channel/final.v \
	  GATE_NETLIST_swingle_fre=$(TOP_DIR)/final.v GATE_CHAINS_fre_channel=$(BUILD)/fre_channel/scan_chains.txt \
	  GATE_CHAINS_swingle_fre=$(TOP_DIR)/scan_chains.txt

# ECO: REGISTERED STREAM READY
# Release 1.1 is release 1.0 with one functional ECO on the routed top. The frozen RTL and bench stay as they
# are, and the patches in eco/ are applied to copies of them in the ECO's build folder.
ECO := $(BUILD)/eco
ECO_RTL := rtl/fre_axis_out.sv rtl/fre_top_datapath.sv

# The patched copies are made in the ECO's folder and in the 125 MHz grade's, whose RTL is release 1.1's.
define eco_patch
$1/rtl/fre_axis_out.sv $1/rtl/fre_top_datapath.sv &: $$(ECO_RTL) eco/stream_ready.rtl.patch
	rm -rf $1/rtl $1/rtl.work
	mkdir -p $1/rtl.work/rtl $1/rtl
	cp $$(ECO_RTL) $1/rtl.work/rtl/
	patch -d $1/rtl.work -p1 --no-backup-if-mismatch < eco/stream_ready.rtl.patch
	cp $1/rtl.work/rtl/*.sv $1/rtl/

$1/tb/swingle_fre_tb.sv: tb/swingle_fre_tb.sv eco/stream_ready.tb.patch
	rm -rf $1/tb $1/tb.work
	mkdir -p $1/tb.work/tb $1/tb
	cp tb/swingle_fre_tb.sv $1/tb.work/tb/
	patch -d $1/tb.work -p1 --no-backup-if-mismatch < eco/stream_ready.tb.patch
	cp $1/tb.work/tb/swingle_fre_tb.sv $1/tb/
endef
$(foreach folder,$(sort $(ECO) build/eco build/g125/eco),$(eval $(call eco_patch,$(folder))))

# Release 1.2's ECO takes its own patched sources (below).
.PHONY: eco-sources
eco-sources: $(if $(filter 12,$(REV)),rev12-sources,$(ECO)/rtl/fre_axis_out.sv $(ECO)/tb/swingle_fre_tb.sv)

# RELEASE 2.1 SOURCES
# Release 2.1 is a metal-only change on the 125 MHz grade's top. Its patches go on top of release 1.1's, on copies
# in its own build folder, so the frozen RTL and bench and the scripts of releases 1.1 and 2.0 stay as they are.
REV21 := build/g125/rev21
REV21_RTL := rtl/fre_axis_out.sv rtl/fre_top_datapath.sv rtl/fre_tap.sv rtl/fre_rect_queue.sv rtl/fre_top_regs.sv \
             rtl/swingle_fre.sv
REV21_SOURCES := $(addprefix $(REV21)/rtl/,$(notdir $(REV21_RTL))) $(REV21)/tb/swingle_fre_tb.sv

$(addprefix $(REV21)/rtl/,$(notdir $(REV21_RTL))) &: $(REV21_RTL) eco/stream_ready.rtl.patch eco/release_2_1.rtl.patch
	rm -rf $(REV21)/rtl $(REV21)/rtl.work
	mkdir -p $(REV21)/rtl.work/rtl $(REV21)/rtl
	cp $(REV21_RTL) $(REV21)/rtl.work/rtl/
	patch -d $(REV21)/rtl.work -p1 --no-backup-if-mismatch < eco/stream_ready.rtl.patch
	patch -d $(REV21)/rtl.work -p1 --no-backup-if-mismatch < eco/release_2_1.rtl.patch
	cp $(REV21)/rtl.work/rtl/*.sv $(REV21)/rtl/

$(REV21)/tb/swingle_fre_tb.sv: tb/swingle_fre_tb.sv eco/stream_ready.tb.patch eco/release_2_1.tb.patch
	rm -rf $(REV21)/tb $(REV21)/tb.work
	mkdir -p $(REV21)/tb.work/tb $(REV21)/tb
	cp tb/swingle_fre_tb.sv $(REV21)/tb.work/tb/
	patch -d $(REV21)/tb.work -p1 --no-backup-if-mismatch < eco/stream_ready.tb.patch
	patch -d $(REV21)/tb.work -p1 --no-backup-if-mismatch < eco/release_2_1.tb.patch
	cp $(REV21)/tb.work/tb/swingle_fre_tb.sv $(REV21)/tb/

.PHONY: rev21-sources
rev21-sources: $(REV21_SOURCES)

# RELEASE 2.2 SOURCES
# Release 2.2's patch goes on top of release 2.1's, on copies in build/g125lp, for both levels: the partition's
# files that it changes and every file that releases 1.1 and 2.1 changed.
REV22 := build/g125lp
REV22_RTL := $(sort $(REV21_RTL) rtl/fre_bist_ctrl.sv rtl/fre_bist_engine.sv rtl/fre_channel.sv rtl/fre_channel_regs.sv \
             rtl/fre_ctrl_check.sv)
REV22_SOURCES := $(addprefix $(REV22)/rtl/,$(notdir $(REV22_RTL))) $(REV22)/tb/swingle_fre_tb.sv

$(addprefix $(REV22)/rtl/,$(notdir $(REV22_RTL))) &: $(REV22_RTL) eco/stream_ready.rtl.patch eco/release_2_1.rtl.patch \
  eco/release_2_2.rtl.patch
	rm -rf $(REV22)/rtl $(REV22)/rtl.work
	mkdir -p $(REV22)/rtl.work/rtl $(REV22)/rtl
	cp $(REV22_RTL) $(REV22)/rtl.work/rtl/
	patch -d $(REV22)/rtl.work -p1 --no-backup-if-mismatch < eco/stream_ready.rtl.patch
	patch -d $(REV22)/rtl.work -p1 --no-backup-if-mismatch < eco/release_2_1.rtl.patch
	patch -d $(REV22)/rtl.work -p1 --no-backup-if-mismatch < eco/release_2_2.rtl.patch
	cp $(REV22)/rtl.work/rtl/*.sv $(REV22)/rtl/

$(REV22)/tb/swingle_fre_tb.sv: tb/swingle_fre_tb.sv eco/stream_ready.tb.patch eco/release_2_1.tb.patch \
  eco/release_2_2.tb.patch
	rm -rf $(REV22)/tb $(REV22)/tb.work
	mkdir -p $(REV22)/tb.work/tb $(REV22)/tb
	cp tb/swingle_fre_tb.sv $(REV22)/tb.work/tb/
	patch -d $(REV22)/tb.work -p1 --no-backup-if-mismatch < eco/stream_ready.tb.patch
	patch -d $(REV22)/tb.work -p1 --no-backup-if-mismatch < eco/release_2_1.tb.patch
	patch -d $(REV22)/tb.work -p1 --no-backup-if-mismatch < eco/release_2_2.tb.patch
	cp $(REV22)/tb.work/tb/swingle_fre_tb.sv $(REV22)/tb/

.PHONY: rev22-sources
rev22-sources: $(REV22_SOURCES)

# RELEASE 1.2 AND 2.3 SOURCES
# Release 1.2's patches go on top of release 1.1's, and release 2.3's on top of release 2.2's, each on copies in
# the release's own build folder. The bench patch lets a BIST answer be either the aborted one or the run's own
# result, which the runs that check the change (eco/cases/bist_answer_reset and capture_reset, played after a run
# of tests/cases) ask for.
REV12 := build/r12
REV12_RTL := $(sort $(ECO_RTL) rtl/fre_bist_ctrl.sv rtl/fre_channel.sv rtl/fre_channel_regs.sv)
REV12_SOURCES := $(addprefix $(REV12)/rtl/,$(notdir $(REV12_RTL))) $(REV12)/tb/swingle_fre_tb.sv

$(addprefix $(REV12)/rtl/,$(notdir $(REV12_RTL))) &: $(REV12_RTL) eco/stream_ready.rtl.patch eco/release_1_2.rtl.patch
	rm -rf $(REV12)/rtl $(REV12)/rtl.work
	mkdir -p $(REV12)/rtl.work/rtl $(REV12)/rtl
	cp $(REV12_RTL) $(REV12)/rtl.work/rtl/
	patch -d $(REV12)/rtl.work -p1 --no-backup-if-mismatch < eco/stream_ready.rtl.patch
	patch -d $(REV12)/rtl.work -p1 --no-backup-if-mismatch < eco/release_1_2.rtl.patch
	cp $(REV12)/rtl.work/rtl/*.sv $(REV12)/rtl/

$(REV12)/tb/swingle_fre_tb.sv: tb/swingle_fre_tb.sv eco/stream_ready.tb.patch eco/release_1_2.tb.patch
	rm -rf $(REV12)/tb $(REV12)/tb.work
	mkdir -p $(REV12)/tb.work/tb $(REV12)/tb
	cp tb/swingle_fre_tb.sv $(REV12)/tb.work/tb/
	patch -d $(REV12)/tb.work -p1 --no-backup-if-mismatch < eco/stream_ready.tb.patch
	patch -d $(REV12)/tb.work -p1 --no-backup-if-mismatch < eco/release_1_2.tb.patch
	cp $(REV12)/tb.work/tb/swingle_fre_tb.sv $(REV12)/tb/

.PHONY: rev12-sources
rev12-sources: $(REV12_SOURCES)

REV23 := build/g125r23
REV23_SOURCES := $(addprefix $(REV23)/rtl/,$(notdir $(REV22_RTL))) $(REV23)/tb/swingle_fre_tb.sv

$(addprefix $(REV23)/rtl/,$(notdir $(REV22_RTL))) &: $(REV22_RTL) eco/stream_ready.rtl.patch eco/release_2_1.rtl.patch \
  eco/release_2_2.rtl.patch eco/release_2_3.rtl.patch
	rm -rf $(REV23)/rtl $(REV23)/rtl.work
	mkdir -p $(REV23)/rtl.work/rtl $(REV23)/rtl
	cp $(REV22_RTL) $(REV23)/rtl.work/rtl/
	patch -d $(REV23)/rtl.work -p1 --no-backup-if-mismatch < eco/stream_ready.rtl.patch
	patch -d $(REV23)/rtl.work -p1 --no-backup-if-mismatch < eco/release_2_1.rtl.patch
	patch -d $(REV23)/rtl.work -p1 --no-backup-if-mismatch < eco/release_2_2.rtl.patch
	patch -d $(REV23)/rtl.work -p1 --no-backup-if-mismatch < eco/release_2_3.rtl.patch
	cp $(REV23)/rtl.work/rtl/*.sv $(REV23)/rtl/

$(REV23)/tb/swingle_fre_tb.sv: tb/swingle_fre_tb.sv eco/stream_ready.tb.patch eco/release_2_1.tb.patch \
  eco/release_2_2.tb.patch eco/release_2_3.tb.patch
	rm -rf $(REV23)/tb $(REV23)/tb.work
	mkdir -p $(REV23)/tb.work/tb $(REV23)/tb
	cp tb/swingle_fre_tb.sv $(REV23)/tb.work/tb/
	patch -d $(REV23)/tb.work -p1 --no-backup-if-mismatch < eco/stream_ready.tb.patch
	patch -d $(REV23)/tb.work -p1 --no-backup-if-mismatch < eco/release_2_1.tb.patch
	patch -d $(REV23)/tb.work -p1 --no-backup-if-mismatch < eco/release_2_2.tb.patch
	patch -d $(REV23)/tb.work -p1 --no-backup-if-mismatch < eco/release_2_3.tb.patch
	cp $(REV23)/tb.work/tb/swingle_fre_tb.sv $(REV23)/tb/

.PHONY: rev23-sources
rev23-sources: $(REV23_SOURCES)

# RELEASE 2.0 REBUILT
# Release 2.1 starts from release 2.0's layout as make rebuilds it, so the rebuild is compared with the digests of
# release 2.0's layout files (eco/release_2_0.digests). A stream's dates are left out of its second digest, which
# tells a stream that differs only there. make GRADE=125 REV=21 release-2.0-digests wrote the file from an empty
# build folder (runs/release-2.1.rst, Release 2.0 rebuilt).
REV20_FILES := $(foreach f,final.def final.v final.gds scan_chains.txt views/fre_channel.lef \
                 views/fre_channel_slow.lib views/fre_channel_fast.lib views/fre_channel_typ.lib \
                 views/fre_channel_slow.latency views/fre_channel_fast.latency,build/g125/fre_channel/$(f)) \
               $(foreach f,final.def final.v final.gds scan_chains.txt,build/g125/swingle_fre/$(f)) \
               build/g125/syn/fre_channel/synth.v build/g125/syn/swingle_fre/synth.v

.PHONY: compare-2.0 compare-2.0-fails release-2.0-digests
compare-2.0: $(REV20_FILES)
	mkdir -p $(REV21_DIR)
	$(PYTHON) flow/compare_layouts.py --check eco/release_2_0.digests > $(REV21_DIR)/compare-2.0.txt; status=$$?; \
	  cat $(REV21_DIR)/compare-2.0.txt; exit $$status

release-2.0-digests: $(REV20_FILES)
	$(PYTHON) flow/compare_layouts.py --write eco/release_2_0.digests --header "$$(printf '%s\n' \
	  'Digests of release 2.0 as make GRADE=125 rebuilds it from an empty build folder with THREADS=$(THREADS):' \
	  'file, sha256 of the file, sha256 of a stream without its dates. Written by flow/compare_layouts.py --write.')" \
	  $(REV20_FILES)

# The check must fail on copies with a byte of the top's DEF changed, another date in the partition's stream and
# the top's chain list missing.
compare-2.0-fails: $(REV20_FILES)
	rm -rf $(REV21_DIR)/broken-2.0
	$(PYTHON) tests/cases/break_layouts.py --digests eco/release_2_0.digests --out $(REV21_DIR)/broken-2.0
	! $(PYTHON) flow/compare_layouts.py --check eco/release_2_0.digests --root $(REV21_DIR)/broken-2.0 \
	  > $(REV21_DIR)/broken-2.0/check.txt
	grep "^FAIL" $(REV21_DIR)/broken-2.0/check.txt
	grep -q "^FAIL build/g125/swingle_fre/final.def: differs$$" $(REV21_DIR)/broken-2.0/check.txt
	grep -q "^FAIL build/g125/fre_channel/final.gds: differs in its dates only$$" $(REV21_DIR)/broken-2.0/check.txt
	grep -q "^FAIL build/g125/swingle_fre/scan_chains.txt: missing$$" $(REV21_DIR)/broken-2.0/check.txt
	grep -q "^same build/g125/fre_channel/final.def$$" $(REV21_DIR)/broken-2.0/check.txt
	@echo "layout compare fails on the broken copies as it must"

# RELEASE 2.1 REBUILT
# Release 2.2 starts from release 2.1's function and its power breakdown, so release 2.1 is rebuilt by make GRADE=125
# REV=21 rev21 from an empty build folder and compared with the digests of its layout files (eco/release_2_1.digests,
# written by make GRADE=125 REV=21 release-2.1-digests on such a rebuild; runs/release-2.2.rst, Release 2.1 rebuilt).
REV21_FILES := $(REV20_FILES) \
               $(foreach f,final.def final.v final.gds scan_chains.txt views/swingle_fre.lef views/swingle_fre_slow.lib \
                 views/swingle_fre_fast.lib views/swingle_fre_typ.lib,build/g125/rev21/swingle_fre/$(f)) \
               build/g125/rev21/syn/synth.v

.PHONY: compare-2.1 release-2.1-digests
compare-2.1: $(REV21_FILES)
	mkdir -p $(REV21_DIR)
	$(PYTHON) flow/compare_layouts.py --check eco/release_2_1.digests > $(REV21_DIR)/compare-2.1.txt; status=$$?; \
	  cat $(REV21_DIR)/compare-2.1.txt; exit $$status

release-2.1-digests: $(REV21_FILES)
	$(PYTHON) flow/compare_layouts.py --write eco/release_2_1.digests --header "$$(printf '%s\n' \
	  'Digests of release 2.1 as make GRADE=125 REV=21 rebuilds it from an empty build folder with THREADS=$(THREADS):' \
	  'file, sha256 of the file, sha256 of a stream without its dates. Written by flow/compare_layouts.py --write.')" \
	  $(REV21_FILES)

# PATHS OF THE CHANGE
# Setup and hold slack into every register that the change touches, flat with the partitions, on release 2.0's top
# and on release 2.1's, from each level's sign-off run, for the run record.
ifeq ($(REV),21)
CHANGE_PATHS := $(REV21_DIR)/change-paths
CHANGE_RUNS := $(foreach mode,func shift,$(foreach corner,slow_1p08V_125C fast_1p32V_m40C,$(mode)/$(corner)))
CHANGE_TOP_OUT_2.0 := $(SIGNOFF_OUT)/swingle_fre_125
CHANGE_TOP_OUT_2.1 := $(SIGNOFF_OUT)/swingle_fre_125_eco

.PHONY: change-paths
$(CHANGE_PATHS)/%.txt: flow/change_paths.tcl
	mkdir -p $(@D)
	MODE=$(word 2,$(subst /, ,$*)) CORNER=$(word 3,$(subst /, ,$*)) LIBS="$(FLAT_LIBS_$(word 3,$(subst /, ,$*)))" \
	  TOP_OUT=$(CHANGE_TOP_OUT_$(word 1,$(subst /, ,$*))) PARTITION_OUT=$(PARTITION_OUT) SDC_STEM=$(SDC_STEM_swingle_fre) \
	  RESULT=$@ $(PNR) -exit -no_init -threads $(THREADS) flow/change_paths.tcl > $(@D)/$(notdir $*).log 2>&1 || \
	  { tail -5 $(@D)/$(notdir $*).log; exit 1; }

change-paths: $(foreach top,2.0 2.1,$(foreach run,$(CHANGE_RUNS),$(CHANGE_PATHS)/$(top)/$(run).txt))
	for run in $(CHANGE_RUNS); do for top in 2.0 2.1; do sed "s|^|$$top  |" $(CHANGE_PATHS)/$$top/$$run.txt; done; done \
	  | tee $(CHANGE_PATHS)/table.txt
endif

# RELEASE 2.1 LAYOUT
# The metal-only change runs on release 2.0's routed top and writes its own database, DEF, netlist and chain list,
# with a report of the spares used and the list of nets routed again. GDS and views are made as for the ECO of
# release 1.1.
ifeq ($(REV),21)
REV21_START := $(BUILD)/swingle_fre
REV21_WORK := $(abspath $(TOP_DIR)/work)
REV21_RESULTS := $(REV21_WORK)/results/ihp-sg13g2/swingle_fre/base
REV21_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(subst $(swingle_fre_WORK),$(REV21_WORK),$(swingle_fre_ENV))
REV21_VIEW_RUN = LEVEL=swingle_fre ODB=$(TOP_DIR)/final.odb SDC=$(SDC_swingle_fre) OUT=$(TOP_DIR)/views \
                 RCX_RULES=$(RCX_RULES) $(swingle_fre_RUN) flow/hooks/write_views.tcl

$(TOP_DIR)/eco.inputs: FORCE $(REV21_START)/final.def
	$(call stamp,$@,$(REV21_START)/final.odb $(REV21_START)/scan_chains.txt flow/metal_eco.tcl $(SDC_swingle_fre) \
	  $(PARTITION_VIEWS) $(PNR_NET_LAYERS) flow/mask_changes.py)

$(TOP_DIR)/final.def: $(TOP_DIR)/eco.inputs
	mkdir -p $(TOP_DIR)
	LIBS="$(SLOW_LIBS_swingle_fre)" ODB=$(REV21_START)/final.odb SDC=$(SDC_swingle_fre) \
	  CHAINS_IN=$(REV21_START)/scan_chains.txt CHAINS_OUT=$(TOP_DIR)/scan_chains.txt REPORT=$(TOP_DIR)/eco_report.txt \
	  TOUCHED_OUT=$(TOP_DIR)/rerouted_nets.txt DRC_REPORT=$(TOP_DIR)/route_drc.rpt OUT_ODB=$(TOP_DIR)/final.odb \
	  OUT_DEF=$(TOP_DIR)/final.def.new OUT_NETLIST=$(TOP_DIR)/final.v NET_LAYERS_HOOK=$(PNR_NET_LAYERS) \
	  $(swingle_fre_RUN) flow/metal_eco.tcl > $(TOP_DIR)/eco.log 2>&1 || { tail -20 $(TOP_DIR)/eco.log; exit 1; }
	cp $(REV21_START)/power_sources.toml $(TOP_DIR)/power_sources.toml
	$(PYTHON) flow/mask_changes.py --start $(REV21_START)/final.def --final $(TOP_DIR)/final.def.new \
	  --out $(TOP_DIR)/masks.txt > $(TOP_DIR)/masks.log || { cat $(TOP_DIR)/masks.log; exit 1; }
	mv $(TOP_DIR)/final.def.new $@

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def flow/gds_pins.py $(BUILD)/fre_channel/final.gds
	rm -rf $(REV21_WORK)
	mkdir -p $(REV21_RESULTS) $(REV21_WORK)/logs/ihp-sg13g2/swingle_fre/base
	cp $(TOP_DIR)/final.def $(REV21_RESULTS)/6_final.def
	$(REV21_FLOW) do-gds
	$(KLAYOUT) -b -zz -rd input=$(REV21_RESULTS)/6_final.gds -rd output=$@ -r flow/gds_pins.py > $(TOP_DIR)/gds_pins.log
	cat $(TOP_DIR)/gds_pins.log

$(TOP_DIR)/views/swingle_fre.lef: $(TOP_DIR)/final.def flow/hooks/write_views.tcl
	mkdir -p $(dir $@)
	$(call VIEW_CORNER,$(SLOW_LIBS_swingle_fre),slow) $(REV21_VIEW_RUN) > $(dir $@)views_slow.log
	$(call VIEW_CORNER,$(FAST_LIBS_swingle_fre),fast) $(REV21_VIEW_RUN) > $(dir $@)views_fast.log
	$(call VIEW_CORNER,$(TYP_LIBS_swingle_fre),typ) $(REV21_VIEW_RUN) > $(dir $@)views_typ.log

.PHONY: rev21-layout
rev21-layout: $(TOP_DIR)/final.gds $(TOP_DIR)/views/swingle_fre.lef build/g125/rev21/syn/synth.v rev21-sources
endif

# The ECO runs on the routed 1.0 top, with the partition's views as they stand. It writes its own database, DEF,
# netlist and chain list beside a report of every cell it added or moved and every net it rerouted.
ECO_TOP := $(ECO)/swingle_fre
ECO_SCRIPTS := flow/eco_place.tcl

$(ECO_TOP)/eco.inputs: FORCE $(BUILD)/swingle_fre/final.def
	$(call stamp,$@,$(BUILD)/swingle_fre/final.odb $(BUILD)/swingle_fre/scan_chains.txt $(ECO_SCRIPTS) $(SDC_swingle_fre) \
	  $(PARTITION_VIEWS))

$(ECO_TOP)/final.def: $(ECO_TOP)/eco.inputs
	mkdir -p $(ECO_TOP)
	ODB=$(BUILD)/swingle_fre/final.odb SDC=$(SDC_swingle_fre) SLOW_LIBS="$(SLOW_LIBS_swingle_fre)" \
	  FAST_LIBS="$(FAST_LIBS_swingle_fre)" FLOW_HOME=$(FLOW_HOME) HOLD_MARGIN=0.1 SCAN_CHAINS="10 11" \
	  $(if $(ECO_SELECT_DELAYS),SELECT_DELAYS=$(ECO_SELECT_DELAYS)) \
	  $(if $(ECO_READY_INPUT_CELL),READY_INPUT_CELL=$(ECO_READY_INPUT_CELL)) \
	  $(if $(ECO_PARTITION_CLOCK_DELAYS),PARTITION_CLOCK_DELAYS="$(ECO_PARTITION_CLOCK_DELAYS)") \
	  CHAINS_IN=$(BUILD)/swingle_fre/scan_chains.txt CHAINS_OUT=$(ECO_TOP)/scan_chains.txt \
	  REPORT=$(ECO_TOP)/eco_report.txt PLACED_ODB=$(ECO_TOP)/placed.odb DRC_REPORT=$(ECO_TOP)/route_drc.rpt \
	  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" BREAK_PITCH=100 OUT_ODB=$(ECO_TOP)/final.odb OUT_DEF=$(ECO_TOP)/final.def.new \
	  OUT_NETLIST=$(ECO_TOP)/final.v \
	  $(swingle_fre_RUN) flow/eco_place.tcl > $(ECO_TOP)/eco.log 2>&1 || { tail -20 $(ECO_TOP)/eco.log; exit 1; }
	cp $(BUILD)/swingle_fre/power_sources.toml $(ECO_TOP)/power_sources.toml
	mv $(ECO_TOP)/final.def.new $@

# The GDS of the ECO'd top is streamed by the stock flow in a work folder of its own, as the 1.0 top's is.
ECO_WORK := $(abspath $(ECO_TOP)/work)
ECO_RESULTS := $(ECO_WORK)/results/ihp-sg13g2/swingle_fre/base
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(subst $(swingle_fre_WORK),$(ECO_WORK),$(swingle_fre_ENV))

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def flow/gds_pins.py $(BUILD)/fre_channel/final.gds
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_RESULTS) $(ECO_WORK)/logs/ihp-sg13g2/swingle_fre/base
	cp $(ECO_TOP)/final.def $(ECO_RESULTS)/6_final.def
	$(ECO_FLOW) do-gds
	$(KLAYOUT) -b -zz -rd input=$(ECO_RESULTS)/6_final.gds -rd output=$@ -r flow/gds_pins.py > $(ECO_TOP)/gds_pins.log
	cat $(ECO_TOP)/gds_pins.log

# The ECO'd top's timing views, one session a corner, as the 1.0 top's.
ECO_VIEW_RUN = LEVEL=swingle_fre ODB=$(ECO_TOP)/final.odb SDC=$(SDC_swingle_fre) OUT=$(ECO_TOP)/views \
               RCX_RULES=$(RCX_RULES) $(swingle_fre_RUN) flow/hooks/write_views.tcl

$(ECO_TOP)/views/swingle_fre.lef: $(ECO_TOP)/final.def flow/hooks/write_views.tcl
	mkdir -p $(dir $@)
	$(call VIEW_CORNER,$(SLOW_LIBS_swingle_fre),slow) $(ECO_VIEW_RUN) > $(dir $@)views_slow.log
	$(call VIEW_CORNER,$(FAST_LIBS_swingle_fre),fast) $(ECO_VIEW_RUN) > $(dir $@)views_fast.log
	$(call VIEW_CORNER,$(TYP_LIBS_swingle_fre),typ) $(ECO_VIEW_RUN) > $(dir $@)views_typ.log

.PHONY: eco
ECO_NETLIST ?= build/eco/syn/synth.v
eco: $(ECO_TOP)/final.gds $(ECO_NETLIST) eco-sources

# CONTINUOUS INTEGRATION
# The test command of the README: the model's unit tests, the testbench and its mutants under sign-off at both
# levels, the partition through global placement with its checks, equivalence of the placed netlist with the
# RTL, early sign-off of both levels, and the floorplan check with its run on a broken copy.
CI_OUT := $(BUILD)/ci
# The top is placed from the routed partition's views, so CI holds only the partition to the floorplan targets:
# its globally placed copy inside ci-flow, and a broken copy of its detailed placement.
CI_STEPS := ci-model ci-signoff-swingle_fre ci-signoff-swingle_fre_eco ci-signoff-fre_channel ci-flow ci-flow-fails \
            ci-equiv-placed ci-early-placed early-swingle_fre equiv-swingle_fre check-floorplan-fails ci-signoff-125 \
            early-125-fre_channel early-125-swingle_fre ci-signoff-2.1 ci-signoff-2.2 ci-signoff-1.2 ci-signoff-2.3

.PHONY: ci ci-model ci-signoff-swingle_fre ci-signoff-swingle_fre_eco ci-signoff-fre_channel ci-equiv-placed \
        ci-early-placed

ci-model:
	$(PYTHON) -m pytest -q tests/test_model.py tests/test_output_stage.py

ci-signoff-swingle_fre:
	signoff run signoff/swingle_fre.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/swingle_fre

ci-signoff-fre_channel:
	signoff run signoff/fre_channel.toml --only lock,design,bench --out $(CI_OUT)/fre_channel

# The ECO's patched RTL and bench under the ECO'd top's configuration.
ci-signoff-swingle_fre_eco: eco-sources
	signoff run signoff/swingle_fre_eco.toml --only lock,design,bench,coverage --out $(CI_OUT)/swingle_fre_eco

# The 125 MHz grade's configurations: its lock and design checks. Its RTL is release 1.1's, whose bench runs above.
.PHONY: ci-signoff-125
ci-signoff-125: build/g125/eco/rtl/fre_axis_out.sv build/g125/eco/tb/swingle_fre_tb.sv
	signoff run signoff/fre_channel_125.toml --only lock,design --out $(CI_OUT)/fre_channel_125
	signoff run signoff/swingle_fre_125.toml --only lock,design --out $(CI_OUT)/swingle_fre_125

# Release 2.1's patched RTL and bench under its own configuration, with coverage.
.PHONY: ci-signoff-2.1
ci-signoff-2.1: rev21-sources
	signoff run signoff/swingle_fre_125_eco.toml --only lock,design,bench,coverage --out $(CI_OUT)/swingle_fre_125_eco

# Release 2.2's patched RTL and bench under its own configurations, with coverage, and the proof of its change.
.PHONY: ci-signoff-2.2
ci-signoff-2.2:
	$(MAKE) --no-print-directory GRADE=125 REV=22 rev22-sources prove-2.2
	signoff run signoff/fre_channel_125lp.toml --only lock,design --out $(CI_OUT)/fre_channel_125lp
	signoff run signoff/swingle_fre_125lp.toml --only lock,design,bench,coverage --out $(CI_OUT)/swingle_fre_125lp

# Releases 1.2 and 2.3: their patched RTL and the bench with the runs that check their change, under their own
# configurations.
.PHONY: ci-signoff-1.2 ci-signoff-2.3
ci-signoff-1.2: rev12-sources
	signoff run signoff/fre_channel_12.toml --only lock,design --out $(CI_OUT)/fre_channel_12
	signoff run signoff/swingle_fre_12.toml --only lock,design,bench --out $(CI_OUT)/swingle_fre_12

ci-signoff-2.3: rev23-sources
	signoff run signoff/fre_channel_23.toml --only lock,design --out $(CI_OUT)/fre_channel_23
	signoff run signoff/swingle_fre_23.toml --only lock,design,bench --out $(CI_OUT)/swingle_fre_23

ci-equiv-placed: ci-flow
	$(MAKE) --no-print-directory equiv-scan-fre_channel SCAN_NETLIST=$(CI_WORK)/placed.v

ci-early-placed: ci-flow
	signoff run signoff/fre_channel.toml --early $(CI_WORK)/placed.def --out $(CI_OUT)/fre_channel-early

ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# 125 MHZ GRADE
# The grade's layout, its sign-off target and its hand-off, each by make with GRADE=125 in build/g125.
# release-top builds release 1.1's top in the release folder, for the grade's frozen check.
GRADE_MAKE = $(MAKE) --no-print-directory GRADE=125

.PHONY: grade signoff-grade handoff-grade release-top
grade:
	$(GRADE_MAKE) gds views pictures

signoff-grade:
	$(GRADE_MAKE) signoff

handoff-grade:
	$(GRADE_MAKE) handoff

release-top:
	$(MAKE) --no-print-directory GRADE= REV= eco

# Release 2.0's routed levels, for the frozen check of release 2.2.
.PHONY: release-2.0-layout
release-2.0-layout:
	$(MAKE) --no-print-directory GRADE=125 REV= final

# RELEASE 2.1
# Release 2.0 rebuilt and compared, the metal-only change, sign-off of the grade partition and the 2.1 top with every
# own check of the grade, and the hand-off with the top as release 2.1's variant, each by make with GRADE=125 REV=21.
REV21_MAKE = $(MAKE) --no-print-directory GRADE=125 REV=21

.PHONY: rev21 signoff-2.1 handoff-2.1
rev21:
	$(REV21_MAKE) rev21-layout

signoff-2.1:
	$(REV21_MAKE) signoff

handoff-2.1:
	$(REV21_MAKE) handoff

# RELEASE 2.2
# Both levels of release 2.2 from the committed files, sign-off of both under the locked 125lp limits with every own
# check of the grade, and the hand-off, each by make with GRADE=125 REV=22 in build/g125lp.
REV22_MAKE = $(MAKE) --no-print-directory GRADE=125 REV=22

.PHONY: rev22 signoff-2.2 handoff-2.2
rev22:
	$(REV22_MAKE) rev22-sources gds views pictures

signoff-2.2:
	$(REV22_MAKE) signoff

handoff-2.2:
	$(REV22_MAKE) handoff

# THE RST_N MEND'S RUNS ON THE RELEASE BEFORE IT
# The bench runs that check releases 1.2 and 2.3 (eco/cases/bist_answer_reset and capture_reset) must fail on
# the RTL of releases 1.1 and 2.2, which has the faults that they mend, with the mended bench: the answer lost to
# rst_n (BIST_STATUS done 0) and the rows captured after rst_n with CTRL.capture_en at 0 (a stream word that no run
# expects).
BEFORE_MEND := $(BUILD)/reset-runs-before
BEFORE_CONFIG := $(if $(filter 23,$(REV)),signoff/swingle_fre_125lp.toml,signoff/swingle_fre_eco.toml)
BEFORE_BENCH := $(if $(filter 23,$(REV)),designs/swingle_fre_23.json,designs/swingle_fre_12.json)
BEFORE_SOURCES := $(if $(filter 23,$(REV)),rev22-sources rev23-sources,build/eco/rtl/fre_axis_out.sv rev12-sources)

.PHONY: reset-runs-before
reset-runs-before: $(BEFORE_SOURCES)
	rm -rf $(BEFORE_MEND)
	$(PYTHON) tests/cases/reset_runs_before.py --config $(BEFORE_CONFIG) --bench $(BEFORE_BENCH) --out $(BEFORE_MEND)
	! signoff run $(BEFORE_MEND)/config.toml --only bench --out $(BEFORE_MEND)/run > $(BEFORE_MEND)/run.log 2>&1
	grep "fail run" $(BEFORE_MEND)/run.log
	grep -q "fail run/test=bist_answer_reset.*BIST_STATUS bits 3:0 are 0000, expected 1001 under mask 1111" \
	  $(BEFORE_MEND)/run.log
	grep -q "fail run/test=capture_reset.*unexpected stream word" $(BEFORE_MEND)/run.log
	@echo "the mend's runs fail on the release before it as they must"

# RELEASE 1.2
# Both levels of release 1.2 from the committed files (the partition and the top before the ECO by release 1.0's
# scripts, then the ECO), sign-off of both under the locked limits of the 115 MHz part with every own check, and the
# hand-off, each by make with REV=12 in build/r12.
REV12_MAKE = $(MAKE) --no-print-directory REV=12

.PHONY: rev12 signoff-1.2 handoff-1.2
rev12:
	$(REV12_MAKE) rev12-sources gds views pictures eco

signoff-1.2:
	$(REV12_MAKE) signoff

handoff-1.2:
	$(REV12_MAKE) handoff

# RELEASE 2.3
# Both levels of release 2.3 from the committed files, sign-off of both under the locked 125lp limits with every own
# check of the grade, and the hand-off, each by make with GRADE=125 REV=23 in build/g125r23.
REV23_MAKE = $(MAKE) --no-print-directory GRADE=125 REV=23

.PHONY: rev23 signoff-2.3 handoff-2.3
rev23:
	$(REV23_MAKE) rev23-sources gds views pictures

signoff-2.3:
	$(REV23_MAKE) signoff

handoff-2.3:
	$(REV23_MAKE) handoff
