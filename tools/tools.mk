# TOOLS
# PNR is the router's executable with its full path, since the stock flow takes it as OPENROAD_EXE. Every run is
# pinned to THREADS so that results repeat on a shared machine.
SYNTH ?= gatesyn
PNR ?= $(shell command -v laypnr)
# The router's own command that holds nets to a range of layers, for the metal-only change of release 2.1.
PNR_NET_LAYERS := tools/hooks/net_layers.tcl
SIM ?= poppy
EQCHECK ?= eqcheck
SIGNOFF ?= signoff
THREADS ?= 4
SIM_RUN = $(SIM) sim --threads $(THREADS)

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_SLOW_LIB = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
macro_slow_lib = $(KIT_REF)/sg13g2_sram/lib/$(1)_slow_1p08V_125C.lib

empty :=
space := $(empty) $(empty)
comma := ,

# LEVELS
design_json_fre_channel = designs/fre_channel.json
design_json_swingle_fre = design.json
macros_fre_channel = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
macros_swingle_fre = RM_IHPSG13_1P_512x64_c2_bm_bist
blackbox_swingle_fre = fre_channel
LANES_TRIED = 2 4 6 8

json_files = $(shell jq -r '.files[]' $(1))
json_include = $(shell jq -r '.inc[]?' $(1))
json_clocks = $(shell jq -r '.clocks[].port' $(1))
json_resets = $(shell jq -r '[.reset.port] + [.more_resets[]?.port] | .[]' $(1))

# SYNTHESIS
# A level's inputs are hashed into a stamp that changes only with their content or the tool's version, so that
# synthesis reruns when a source changes and not when a file is only touched.
# Words: level, output folder, extra words for the script.
synth_words = top=$(1) out=$(2) sdc=flow/constraints/$(1).sdc threads=$(THREADS) "macros=$(macros_$(1))" \
	"blackbox=$(blackbox_$(1))" "include=$(call json_include,$(design_json_$(1)))" \
	"resets=$(call json_resets,$(design_json_$(1)))" $(3) $(call json_files,$(design_json_$(1)))

define stamp_inputs
@mkdir -p $(dir $(1))
@{ $(SYNTH) --version; echo '$(2)'; sha256sum $(3); } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

define run_synth
$(SYNTH) tools/synth.tcl $(2) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
@grep -h "FLOW-040\|PROOF-001" $(1)/synth.log
endef

# Counts as the sign-off size check makes them: all cells leave out macros and hardened blocks, logic cells also
# buffers and ties. The size check itself runs where the level's views exist.
define count_cells
@awk -v label='$(3)' '$$3 ~ /^sg13g2_/ { all += $$1; if ($$3 !~ /^sg13g2_(buf_|tie)/) logic += $$1 } \
	/sg13g2_(s?df|dl)/ { registers += $$1 } \
	END { printf "%s logic_cells %d synth_cells %d registers %d\n", label, logic, all, registers }' \
	$(2)/cells.txt | tee $(2)/counts.txt
endef

define check_size
$(SIGNOFF) run signoff/$(1).toml --only size -D netlist=$(2)/synth.v --out $(3) > $(2)/size.log 2>&1 || \
	{ cat $(2)/size.log; exit 1; }
@grep "PASS\|figures" $(2)/size.log
endef

.PHONY: FORCE
.PRECIOUS: build/syn/%/inputs.sha256 build/syn/fre_channel-lanes%/inputs.sha256
FORCE:

build/syn/fre_channel/inputs.sha256 build/syn/swingle_fre/inputs.sha256: build/syn/%/inputs.sha256: FORCE
	$(call stamp_inputs,$@,$(call synth_words,$*,build/syn/$*),tools/synth.tcl tools/tools.mk flow/constraints/$*.sdc \
		$(design_json_$*) $(call json_files,$(design_json_$*)))

build/syn/fre_channel/synth.v build/syn/swingle_fre/synth.v: build/syn/%/synth.v: build/syn/%/inputs.sha256
	$(call run_synth,$(@D),$(call synth_words,$*,$(@D)))
	$(call count_cells,$*,$(@D),$*)
	$(if $(filter fre_channel,$*),$(call check_size,$*,$(@D),build/signoff-syn/$*-size))

build/syn/fre_channel-lanes%/inputs.sha256: FORCE
	$(call stamp_inputs,$@,$(call synth_words,fre_channel,$(@D),lanes=$*),tools/synth.tcl tools/tools.mk \
		flow/constraints/fre_channel.sdc $(design_json_fre_channel) $(call json_files,$(design_json_fre_channel)))

build/syn/fre_channel-lanes%/synth.v: build/syn/fre_channel-lanes%/inputs.sha256
	$(call run_synth,$(@D),$(call synth_words,fre_channel,$(@D),lanes=$*))
	$(call count_cells,fre_channel,$(@D),LANES=$*)
	$(call check_size,fre_channel,$(@D),build/signoff-syn/fre_channel-lanes$*-size)

.PHONY: synth-fre_channel synth-swingle_fre synth-lanes
synth-fre_channel synth-swingle_fre: synth-%: build/syn/%/synth.v

synth-lanes: $(foreach lanes,$(LANES_TRIED),build/syn/fre_channel-lanes$(lanes)/synth.v)
	cat $(foreach lanes,$(LANES_TRIED),build/syn/fre_channel-lanes$(lanes)/counts.txt) | tee build/syn/lanes.txt

# EQUIVALENCE
# The checker refuses paths through a link and inputs in its own folder, so it runs in the real build folder with
# its inputs one folder below. Only exit 0 passes. Where the reference holds an x (a read past the end of a
# vector, say), any value of the netlist may stand for it there.
# Words: level, folder of the reference, netlist, folder of the synthesis stages, work folder, scan (1 or 0).
EQCHECK_WALL = 3600
liberty_list = $(subst $(space),$(comma) ,$(foreach file,$(1),'$(file)'))
clock_list = $(subst $(space),$(comma) ,$(foreach clock,$(1),'$(clock)'))
level_libs = $(STDCELL_SLOW_LIB) $(foreach macro,$(macros_$(1)),$(call macro_slow_lib,$(macro)))

define run_eqcheck
rm -rf $(5)
mkdir -p $(5)/in
cp $(2)/reference.v $(2)/reference.v.boxes $(5)/in/
cp -r $(4) $(5)/in/stages
cp $(3) $(5)/in/netlist.v
sed -e "s|@TOP@|$(1)|" -e "s|@LIBERTY@|$(call liberty_list,$(call level_libs,$(1)))|" \
	-e "s|@CLOCKS@|$(call clock_list,$(call json_clocks,$(design_json_$(1))))|" \
	-e "s|@THREADS@|$(THREADS)|" -e "s|@WALL@|$(EQCHECK_WALL)|" \
	-e "s|@GOLDEN_X@|$$(grep -q '^x ' $(2)/reference.findings && echo dont_care || echo free)|" \
	tools/eqcheck/job.yaml.in > $(5)/job.yaml
$(if $(filter 1,$(6)),echo "constants: {scan_en: 0}" >> $(5)/job.yaml)
cd $(5) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || { tail -5 eqcheck.out; exit 1; }
@tail -1 $(5)/eqcheck.out
endef

.PHONY: eqcheck-fre_channel eqcheck-swingle_fre
eqcheck-fre_channel eqcheck-swingle_fre: eqcheck-%: build/syn/%/synth.v
	$(call run_eqcheck,$*,build/syn/$*,build/syn/$*/synth.v,build/syn/$*/stages,$$(realpath build)/syn/$*/eqcheck,0)

# A netlist with scan chains (SCAN_NETLIST, written after placement) is compared with scan_en held low, against a
# reference and a copy of the netlist that both lack scan_out.
.PHONY: eqcheck-scan-fre_channel eqcheck-scan-swingle_fre
eqcheck-scan-fre_channel eqcheck-scan-swingle_fre: eqcheck-scan-%: build/syn/%/synth.v
	@test -f "$(SCAN_NETLIST)" || { echo "SCAN_NETLIST names no netlist: '$(SCAN_NETLIST)'"; exit 1; }
	mkdir -p build/syn/$*/scan
	$(SYNTH) ref --top $* $(foreach lib,$(call level_libs,$*),--lib $(lib)) --ignore-assertions \
		$(foreach module,$(blackbox_$*),--blackbox $(module)) \
		$(foreach folder,$(call json_include,$(design_json_$*)),-I $(folder)) --remove-port scan_out \
		--findings build/syn/$*/scan/reference.findings -o build/syn/$*/scan/reference.v \
		$(call json_files,$(design_json_$*)) > build/syn/$*/scan/reference.log 2>&1 || \
		{ tail -20 build/syn/$*/scan/reference.log; exit 1; }
	python3 tools/eqcheck/drop_ports.py $(SCAN_NETLIST) build/syn/$*/scan/netlist.v $* scan_out
	$(call run_eqcheck,$*,build/syn/$*/scan,build/syn/$*/scan/netlist.v,build/syn/$*/stages,$$(realpath build)/syn/$*/eqcheck-scan,1)

# EARLY SIGN-OFF
.PHONY: early-fre_channel early-swingle_fre
early-fre_channel early-swingle_fre: early-%: build/syn/%/synth.v
	$(SIGNOFF) run signoff/$*.toml --early build/syn/$*/synth.v --out build/signoff-syn/$*-early

# CI
.PHONY: ci-syn
ci-syn: eqcheck-fre_channel eqcheck-swingle_fre early-fre_channel early-swingle_fre

# Names for the rest of the repository, which speaks of equivalence rather than of the tool.
.PHONY: equiv-fre_channel equiv-swingle_fre equiv-scan-fre_channel equiv-scan-swingle_fre
equiv-fre_channel equiv-swingle_fre: equiv-%: eqcheck-%
equiv-scan-fre_channel equiv-scan-swingle_fre: equiv-scan-%: eqcheck-scan-%

# UNIT SIZES
# The flat netlists name only registers by unit, and the synthesis tool groups cells only by kept modules. So each
# level is synthesized again by its own script and words with its first-level modules kept, and every cell of a flat
# netlist with paths is counted under the first-level instance that holds it. Units thus see the level's parameters,
# constants and timing. Kept borders stop some optimisation, so the units add up to a little more than the flat
# level, and the rest row gives the difference. All instances of a kept module stay, also those deeper down.
units_fre_channel = fre_reset_sync fre_sync fre_ingest fre_backend fre_bist_engine fre_sram_1p256x48 \
	fre_sram_2p256x32 fre_channel_regs
units_swingle_fre = fre_reset_sync fre_sync fre_top_datapath fre_sram_1p512x64 fre_top_regs fre_tap fre_bist_regs \
	fre_bist_ctrl
UNIT_LEVELS = fre_channel swingle_fre

# The script takes no list of kept modules, so it is sourced after set_keep_hierarchy, with its words read back from
# a file.
# Words: level, output folder.
define run_units_synth
printf '%s\n' $(call synth_words,$(1),$(2)) > $(2)/words.txt
$(SYNTH) -e 'set_keep_hierarchy $(units_$(1))' 'set argv [split [string trim [read [open $(2)/words.txt]]] "\n"]' \
	'source tools/synth.tcl' 'report_cell_usage -flat > $(2)/cells.txt' 'write_netlist -flat -paths $(2)/flat.v' \
	> $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
@grep -h "FLOW-040" $(2)/synth.log
endef

# A dotted cell name outside every kept instance belongs to a unit that was flattened, and the units and the top's
# own cells must add up to the cell report of the same run; either stops the count.
# Words: level, output folder.
define count_units
@awk -v level='$(1)' -v boxes='$(blackbox_$(1))' -v macros='$(macros_$(1))' -v hierarchy='$(2)/synth.v' \
	-v flat='$(2)/flat.v' -v kept='$(2)/counts.txt' -v whole='build/syn/$(1)/counts.txt' ' \
	function add(group, cell) { all[group]++; if (cell !~ /^sg13g2_(buf_|tie)/) logic[group]++; \
		if (cell ~ /sg13g2_(s?df|dl)/) registers[group]++ } \
	function line(instance, module, a, b, c) { \
		printf "%-12s %-16s %-20s %11s %11s %9s\n", level, instance, module, a, b, c } \
	BEGIN { split(boxes, list, " "); for (i in list) box[list[i]] = 1; \
		split(macros, list, " "); for (i in list) macro[list[i]] = 1 } \
	FILENAME == hierarchy && $$1 == "module" { name = $$2; sub(/\(.*/, "", name); in_top = name == level; next } \
	FILENAME == hierarchy && in_top && $$3 == "(" && $$1 !~ /^sg13g2_/ && !($$1 in macro) { \
		instance = $$2; sub(/^\\/, "", instance); name = $$1; sub(/(__[0-9a-f]+)?(\$$[0-9]+)?$$/, "", name); \
		module[instance] = name; order[++units] = instance; next } \
	FILENAME == flat && $$3 == "(" && $$1 ~ /^sg13g2_/ { name = $$2; sub(/^\\/, "", name); group = name; \
		if (!sub(/\..*/, "", group)) group = "-"; \
		else if (!(group in module) && !(group in unkept)) { unkept[group] = 1; failed = 1; \
			print "count_units: " name " lies in " group ", which is not kept" > "/dev/stderr" } \
		add(group, $$1) } \
	FILENAME == kept { kept_logic = $$3; kept_all = $$5; kept_registers = $$7 } \
	FILENAME == whole { whole_logic = $$3; whole_all = $$5; whole_registers = $$7 } \
	END { if (failed || units == 0 || kept_all == "" || whole_all == "") exit 1; \
		for (i = 2; i <= units; i++) for (j = i; j > 1 && logic[order[j]] > logic[order[j - 1]]; j--) { \
			instance = order[j]; order[j] = order[j - 1]; order[j - 1] = instance } \
		for (i = 1; i <= units; i++) { instance = order[i]; \
			if (module[instance] in box) { line(instance, module[instance], "black box", "-", "-"); continue } \
			line(instance, module[instance], logic[instance] + 0, all[instance] + 0, registers[instance] + 0); \
			sum_logic += logic[instance]; sum_all += all[instance]; sum_registers += registers[instance] } \
		line("(own logic)", level, logic["-"] + 0, all["-"] + 0, registers["-"] + 0); \
		if (sum_logic + logic["-"] != kept_logic || sum_all + all["-"] != kept_all || \
			sum_registers + registers["-"] != kept_registers) { \
			print "count_units: the netlist and the cell report of " level " differ" > "/dev/stderr"; exit 1 } \
		line("(units)", "sum", sum_logic, sum_all, sum_registers); \
		line("(kept level)", level, kept_logic, kept_all, kept_registers); \
		line("(flat level)", level, whole_logic, whole_all, whole_registers); \
		line("(rest)", "flat - units", whole_logic - sum_logic, whole_all - sum_all, whole_registers - sum_registers) }' \
	$(2)/synth.v $(2)/flat.v $(2)/counts.txt build/syn/$(1)/counts.txt > $(2)/units.txt.new
@mv $(2)/units.txt.new $(2)/units.txt
endef

.PRECIOUS: build/syn/units/%/inputs.sha256
$(foreach level,$(UNIT_LEVELS),build/syn/units/$(level)/inputs.sha256): build/syn/units/%/inputs.sha256: FORCE
	$(call stamp_inputs,$@,$(call synth_words,$*,$(@D)) keep=$(units_$*),tools/synth.tcl tools/tools.mk \
		flow/constraints/$*.sdc $(design_json_$*) $(call json_files,$(design_json_$*)))

$(foreach level,$(UNIT_LEVELS),build/syn/units/$(level)/flat.v): build/syn/units/%/flat.v: \
		build/syn/units/%/inputs.sha256
	$(call run_units_synth,$*,$(@D))
	$(call count_cells,$*,$(@D),$*)

# The flat level's counts are read as they stand and are not remade here.
$(foreach level,$(UNIT_LEVELS),build/syn/units/$(level)/units.txt): build/syn/units/%/units.txt: \
		build/syn/units/%/flat.v build/syn/%/counts.txt
	$(call count_units,$*,$(@D))

.PHONY: synth-units
synth-units: $(foreach level,$(UNIT_LEVELS),build/syn/units/$(level)/units.txt)
	{ printf "%-12s %-16s %-20s %11s %11s %9s\n" level instance module logic_cells synth_cells registers; \
		cat $^; } | tee build/syn/units.txt

# ECO SYNTHESIS
# The top's RTL with the ECO's patch applied (eco/design.json), by the same script and words. Its netlist is the
# reference of the ECO'd top's equivalence check and the source of the cells that the ECO adds.
eco_design_json = eco/design.json
eco_synth_words = top=swingle_fre out=$(1) sdc=flow/constraints/swingle_fre.sdc threads=$(THREADS) \
	"macros=$(macros_swingle_fre)" "blackbox=$(blackbox_swingle_fre)" \
	"include=$(call json_include,$(eco_design_json))" "resets=$(call json_resets,$(eco_design_json))" \
	$(call json_files,$(eco_design_json))

.PRECIOUS: build/eco/syn/inputs.sha256
build/eco/syn/inputs.sha256: FORCE build/eco/rtl/fre_axis_out.sv
	$(call stamp_inputs,$@,$(call eco_synth_words,build/eco/syn),tools/synth.tcl tools/tools.mk \
		flow/constraints/swingle_fre.sdc $(eco_design_json) $(call json_files,$(eco_design_json)))

build/eco/syn/synth.v: build/eco/syn/inputs.sha256
	$(call run_synth,$(@D),$(call eco_synth_words,$(@D)))
	$(call count_cells,swingle_fre,$(@D),swingle_fre ECO)

# 125 MHZ GRADE SYNTHESIS
# Release 1.1's RTL, as the grade's design files list it (the top's with the ECO's patch applied in the grade's
# build folder), by the same script with the grade's constraints, into build/g125/syn.
grade_json_fre_channel = designs/fre_channel_125.json
grade_json_swingle_fre = designs/swingle_fre_125.json
grade_synth_words = top=$(1) out=$(2) sdc=flow/constraints/$(1)_125.sdc threads=$(THREADS) "macros=$(macros_$(1))" \
	"blackbox=$(blackbox_$(1))" "include=$(call json_include,$(grade_json_$(1)))" \
	"resets=$(call json_resets,$(grade_json_$(1)))" $(call json_files,$(grade_json_$(1)))

.PRECIOUS: build/g125/syn/%/inputs.sha256
build/g125/syn/fre_channel/inputs.sha256 build/g125/syn/swingle_fre/inputs.sha256: build/g125/syn/%/inputs.sha256: \
		FORCE build/g125/eco/rtl/fre_axis_out.sv
	$(call stamp_inputs,$@,$(call grade_synth_words,$*,$(@D)),tools/synth.tcl tools/tools.mk \
		flow/constraints/$*_125.sdc $(grade_json_$*) $(call json_files,$(grade_json_$*)))

build/g125/syn/fre_channel/synth.v build/g125/syn/swingle_fre/synth.v: build/g125/syn/%/synth.v: \
		build/g125/syn/%/inputs.sha256
	$(call run_synth,$(@D),$(call grade_synth_words,$*,$(@D)))
	$(call count_cells,$*,$(@D),$* 125 MHz)
	$(if $(filter fre_channel,$*),$(call check_size,$*_125,$(@D),build/g125/signoff-syn/$*-size))

# RELEASE 2.1 SYNTHESIS
# Release 2.1's patched RTL by the same script with the grade's constraints, into build/g125/rev21/syn: the
# reference that the metal-only change is proved equivalent to.
rev21_json := designs/swingle_fre_125_eco.json
rev21_synth_words = top=swingle_fre out=$(1) sdc=flow/constraints/swingle_fre_125.sdc threads=$(THREADS) \
	"macros=$(macros_swingle_fre)" "blackbox=$(blackbox_swingle_fre)" "include=$(call json_include,$(rev21_json))" \
	"resets=$(call json_resets,$(rev21_json))" $(call json_files,$(rev21_json))

.PRECIOUS: build/g125/rev21/syn/inputs.sha256
build/g125/rev21/syn/inputs.sha256: FORCE build/g125/rev21/rtl/fre_tap.sv
	$(call stamp_inputs,$@,$(call rev21_synth_words,$(@D)),tools/synth.tcl tools/tools.mk \
		flow/constraints/swingle_fre_125.sdc $(rev21_json) $(call json_files,$(rev21_json)))

build/g125/rev21/syn/synth.v: build/g125/rev21/syn/inputs.sha256
	$(call run_synth,$(@D),$(call rev21_synth_words,$(@D)))
	$(call count_cells,swingle_fre,$(@D),swingle_fre release 2.1)

.PHONY: synth-125
synth-125: build/g125/syn/fre_channel/synth.v build/g125/syn/swingle_fre/synth.v

# RELEASE 2.2 SYNTHESIS
# Both levels of release 2.2 (release 2.1's RTL with the power recovery's patch, patched in build/g125lp) by the
# same script with the grade's constraints, into build/g125lp/syn.
lp_json_fre_channel = designs/fre_channel_125lp.json
lp_json_swingle_fre = designs/swingle_fre_125lp.json
lp_synth_words = top=$(1) out=$(2) sdc=flow/constraints/$(1)_125.sdc threads=$(THREADS) "macros=$(macros_$(1))" \
	"blackbox=$(blackbox_$(1))" "include=$(call json_include,$(lp_json_$(1)))" \
	"resets=$(call json_resets,$(lp_json_$(1)))" $(call json_files,$(lp_json_$(1)))

.PRECIOUS: build/g125lp/syn/%/inputs.sha256
build/g125lp/syn/fre_channel/inputs.sha256 build/g125lp/syn/swingle_fre/inputs.sha256: build/g125lp/syn/%/inputs.sha256: \
		FORCE build/g125lp/rtl/fre_tap.sv
	$(call stamp_inputs,$@,$(call lp_synth_words,$*,$(@D)),tools/synth.tcl tools/tools.mk \
		flow/constraints/$*_125.sdc $(lp_json_$*) $(call json_files,$(lp_json_$*)))

build/g125lp/syn/fre_channel/synth.v build/g125lp/syn/swingle_fre/synth.v: build/g125lp/syn/%/synth.v: \
		build/g125lp/syn/%/inputs.sha256
	$(call run_synth,$(@D),$(call lp_synth_words,$*,$(@D)))
	$(call count_cells,$*,$(@D),$* release 2.2)

# RELEASE 1.2 SYNTHESIS
# Release 1.2's partition, its top without the stream stage (the layout's netlist before the ECO) and its whole top
# (the ECO'd top's reference) by the same script with release 1.0's constraints, into build/r12/syn and
# build/r12/eco/syn. Their design files list the copies that make patches in build/r12/rtl.
r12_json_fre_channel = designs/fre_channel_12.json
r12_json_swingle_fre = designs/swingle_fre_12_base.json
r12_json_eco = designs/swingle_fre_12.json
r12_synth_words = top=$(1) out=$(2) sdc=flow/constraints/$(1).sdc threads=$(THREADS) "macros=$(macros_$(1))" \
	"blackbox=$(blackbox_$(1))" "include=$(call json_include,$(3))" "resets=$(call json_resets,$(3))" \
	$(call json_files,$(3))

.PRECIOUS: build/r12/syn/%/inputs.sha256 build/r12/eco/syn/inputs.sha256
build/r12/syn/fre_channel/inputs.sha256 build/r12/syn/swingle_fre/inputs.sha256: build/r12/syn/%/inputs.sha256: \
		FORCE build/r12/rtl/fre_bist_ctrl.sv
	$(call stamp_inputs,$@,$(call r12_synth_words,$*,$(@D),$(r12_json_$*)),tools/synth.tcl tools/tools.mk \
		flow/constraints/$*.sdc $(r12_json_$*) $(call json_files,$(r12_json_$*)))

build/r12/syn/fre_channel/synth.v build/r12/syn/swingle_fre/synth.v: build/r12/syn/%/synth.v: build/r12/syn/%/inputs.sha256
	$(call run_synth,$(@D),$(call r12_synth_words,$*,$(@D),$(r12_json_$*)))
	$(call count_cells,$*,$(@D),$* release 1.2)

build/r12/eco/syn/inputs.sha256: FORCE build/r12/rtl/fre_bist_ctrl.sv
	$(call stamp_inputs,$@,$(call r12_synth_words,swingle_fre,$(@D),$(r12_json_eco)),tools/synth.tcl tools/tools.mk \
		flow/constraints/swingle_fre.sdc $(r12_json_eco) $(call json_files,$(r12_json_eco)))

build/r12/eco/syn/synth.v: build/r12/eco/syn/inputs.sha256
	$(call run_synth,$(@D),$(call r12_synth_words,swingle_fre,$(@D),$(r12_json_eco)))
	$(call count_cells,swingle_fre,$(@D),swingle_fre release 1.2 with the stream stage)

# RELEASE 2.3 SYNTHESIS
# Both levels of release 2.3 (release 2.2's RTL with its mend, patched in build/g125r23) by the same script with the
# grade's constraints, into build/g125r23/syn.
r23_json_fre_channel = designs/fre_channel_23.json
r23_json_swingle_fre = designs/swingle_fre_23.json
r23_synth_words = top=$(1) out=$(2) sdc=flow/constraints/$(1)_125.sdc threads=$(THREADS) "macros=$(macros_$(1))" \
	"blackbox=$(blackbox_$(1))" "include=$(call json_include,$(r23_json_$(1)))" \
	"resets=$(call json_resets,$(r23_json_$(1)))" $(call json_files,$(r23_json_$(1)))

.PRECIOUS: build/g125r23/syn/%/inputs.sha256
build/g125r23/syn/fre_channel/inputs.sha256 build/g125r23/syn/swingle_fre/inputs.sha256: build/g125r23/syn/%/inputs.sha256: \
		FORCE build/g125r23/rtl/fre_tap.sv
	$(call stamp_inputs,$@,$(call r23_synth_words,$*,$(@D)),tools/synth.tcl tools/tools.mk \
		flow/constraints/$*_125.sdc $(r23_json_$*) $(call json_files,$(r23_json_$*)))

build/g125r23/syn/fre_channel/synth.v build/g125r23/syn/swingle_fre/synth.v: build/g125r23/syn/%/synth.v: \
		build/g125r23/syn/%/inputs.sha256
	$(call run_synth,$(@D),$(call r23_synth_words,$*,$(@D)))
	$(call count_cells,$*,$(@D),$* release 2.3)

# The grade's early sign-off of each level on its synthesized netlist.
.PHONY: early-125-fre_channel early-125-swingle_fre
early-125-fre_channel early-125-swingle_fre: early-125-%: build/g125/syn/%/synth.v
	$(SIGNOFF) run signoff/$*_125.toml --early build/g125/syn/$*/synth.v --out build/g125/signoff-syn/$*-early

# RELEASE 2.2: THE CHANGE PROVED
# Each module that release 2.2's patch changes is proved against its release 2.1 source from reset, with its
# registers free and each library clock gate read as the enable of its registers (the job template
# tools/eqcheck/change.yaml.in). A module that gained a test enable is wrapped in a harness of eco/proof_2_2 with
# release 2.2's ports; release 2.1's leaves test_en unread, and the job holds it low. Both sides are built from
# full copies of the RTL: release 2.1's (the patches of releases 1.1 and 2.1) and release 2.2's (and its patch).
PROOF22 := build/g125lp/proof
PROOF22_MODULES := fre_channel_regs_pair fre_bist_engine_pair fre_top_regs_pair fre_bist_ctrl
proof_files_common := fre_pkg.sv fre_clock_gate.sv fre_sync.sv
proof_files_fre_channel_regs_pair := fre_ctrl_counter.sv fre_handshake_ack.sv fre_handshake_req.sv fre_ring_node.sv \
	fre_channel_regs.sv
proof_files_fre_top_regs_pair := fre_ctrl_counter.sv fre_handshake_ack.sv fre_handshake_req.sv fre_ring_node.sv \
	fre_top_regs.sv
proof_files_fre_bist_engine_pair := fre_ctrl_check.sv fre_march.sv fre_bist_engine.sv
proof_files_fre_bist_ctrl := fre_ctrl_check.sv fre_march.sv fre_bist_ctrl.sv
proof_clocks_fre_channel_regs_pair := 'clk', 'ring_clk'
proof_clocks_fre_top_regs_pair := 'clk', 'ring_clk'
proof_resets_fre_channel_regs_pair := rst_n: 0, ring_rst_n: 0
proof_resets_fre_top_regs_pair := rst_n: 0, ring_rst_n: 0
proof_clocks = $(or $(proof_clocks_$(1)),'clk')
proof_resets = $(or $(proof_resets_$(1)),rst_n: 0)
proof_sources = $(addprefix $(2)/,$(proof_files_common) $(proof_files_$(1))) $(wildcard eco/proof_2_2/$(1).sv)

$(PROOF22)/rtl-2.1/fre_tap.sv $(PROOF22)/rtl-2.2/fre_tap.sv &: $(wildcard rtl/*.sv) eco/stream_ready.rtl.patch \
		eco/release_2_1.rtl.patch eco/release_2_2.rtl.patch
	rm -rf $(PROOF22)/rtl-2.1 $(PROOF22)/rtl-2.2 $(PROOF22)/work
	mkdir -p $(PROOF22)/work/rtl $(PROOF22)/rtl-2.1 $(PROOF22)/rtl-2.2
	cp rtl/*.sv $(PROOF22)/work/rtl/
	patch -d $(PROOF22)/work -p1 --no-backup-if-mismatch < eco/stream_ready.rtl.patch
	patch -d $(PROOF22)/work -p1 --no-backup-if-mismatch < eco/release_2_1.rtl.patch
	cp $(PROOF22)/work/rtl/*.sv $(PROOF22)/rtl-2.1/
	patch -d $(PROOF22)/work -p1 --no-backup-if-mismatch < eco/release_2_2.rtl.patch
	cp $(PROOF22)/work/rtl/*.sv $(PROOF22)/rtl-2.2/

# Words: module (the job's top), folder, folder of release 2.2's sources.
define prove_change
rm -rf $(2)
mkdir -p $(2)/in
$(SYNTH) ref --top $(1) --lib $(STDCELL_SLOW_LIB) --ignore-assertions -o $(2)/in/golden.v \
	--findings $(2)/golden.findings $(call proof_sources,$(1),$(PROOF22)/rtl-2.1) > $(2)/golden.log 2>&1 || \
	{ tail -5 $(2)/golden.log; exit 1; }
$(SYNTH) --top $(1) --lib $(STDCELL_SLOW_LIB) --same-polarity --threads $(THREADS) -o $(2)/in/candidate.v \
	$(call proof_sources,$(1),$(3)) > $(2)/candidate.log 2>&1 || { tail -5 $(2)/candidate.log; exit 1; }
sed -e "s|@TOP@|$(1)|" -e "s|@LIBERTY@|$(STDCELL_SLOW_LIB)|" -e "s|@RESETS@|$(call proof_resets,$(1))|" \
	-e "s|@CLOCKS@|$(call proof_clocks,$(1))|" -e "s|@THREADS@|$(THREADS)|" -e "s|@WALL@|$(EQCHECK_WALL)|" \
	tools/eqcheck/change.yaml.in > $(2)/job.yaml
cd $(2) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || { tail -5 eqcheck.out; exit 1; }
@tail -1 $(2)/eqcheck.out
endef

.PHONY: prove-2.2 $(addprefix prove-2.2-,$(PROOF22_MODULES))
$(addprefix prove-2.2-,$(PROOF22_MODULES)): prove-2.2-%: $(PROOF22)/rtl-2.1/fre_tap.sv
	$(call prove_change,$*,$$(realpath build)/g125lp/proof/$*,$(PROOF22)/rtl-2.2)

prove-2.2: $(addprefix prove-2.2-,$(PROOF22_MODULES))
	@echo "release 2.2's change: $(words $(PROOF22_MODULES)) modules proved against release 2.1"

# The proof must fail on a copy of release 2.2's BIST engine whose sequencer clock runs only as it is started, not
# while it is busy.
.PHONY: prove-2.2-fails prove-2.2-broken
prove-2.2-broken:
	$(call prove_change,fre_bist_engine_pair,$$(realpath build)/g125lp/proof/broken,$(PROOF22)/rtl-broken)

prove-2.2-fails: $(PROOF22)/rtl-2.1/fre_tap.sv
	rm -rf $(PROOF22)/rtl-broken
	cp -r $(PROOF22)/rtl-2.2 $(PROOF22)/rtl-broken
	sed -i 's/(march_start || march_busy || !rst_n)/(march_start || !rst_n)/' $(PROOF22)/rtl-broken/fre_bist_engine.sv
	! cmp -s $(PROOF22)/rtl-2.2/fre_bist_engine.sv $(PROOF22)/rtl-broken/fre_bist_engine.sv
	! $(MAKE) --no-print-directory GRADE=125 REV=22 prove-2.2-broken > $(PROOF22)/broken.log 2>&1
	tail -3 $(PROOF22)/broken.log
	grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(PROOF22)/broken/eqcheck.out
	@echo "the change's proof fails on the broken BIST engine as it must"
