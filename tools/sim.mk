# GATE-LEVEL SIMULATION
# Included after tools.mk, whose SIM_RUN, PNR, THREADS, KIT_REF and macro lists it uses. Each check takes its
# netlists and chain hand-off files from the variables below, so that it runs on the placed netlists by default
# and on the routed ones when they are given:
#   make gate-scan-swingle_fre GATE_NETLIST_fre_channel=build/fre_channel/final.v \
#        GATE_NETLIST_swingle_fre=build/swingle_fre/final.v
GATE ?= build/gate
GATE_DB_fre_channel ?= build/fre_channel/place.odb
GATE_DB_swingle_fre ?= build/swingle_fre/place.odb
GATE_NETLIST_fre_channel ?= $(GATE)/fre_channel/netlist.v
GATE_NETLIST_swingle_fre ?= $(GATE)/swingle_fre/netlist.v
GATE_CHAINS_fre_channel ?= build/fre_channel/scan_chains.txt
GATE_CHAINS_swingle_fre ?= build/swingle_fre/scan_chains.txt

# The kit's models run from X without their timing, and the SRAMs in their functional form.
GATE_DEFINES ?=
GATE_SIM = $(SIM_RUN) --seed 1 -nospecify +define+FUNCTIONAL $(GATE_DEFINES)
GATE_CELLS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
GATE_SRAM_1P = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
GATE_SRAM_2P = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
GATE_MODELS = $(GATE_CELLS) $(GATE_SRAM_1P) $(GATE_SRAM_2P)
GATE_FAULT_MODELS = $(GATE_CELLS) tests/gate/sram_fault.sv
GATE_TOP_NETLISTS = $(GATE_NETLIST_fre_channel) $(GATE_NETLIST_swingle_fre)

# NETLISTS FROM THE PLACED DATABASES
# The databases are only read, so that a layout run in progress there is left alone.
$(GATE)/fre_channel/netlist.v $(GATE)/swingle_fre/netlist.v: $(GATE)/%/netlist.v: FORCE
	@test -f $(GATE_DB_$*) || { echo "no database $(GATE_DB_$*)"; exit 1; }
	mkdir -p $(@D)
	ODB=$(GATE_DB_$*) NETLIST=$@ $(PNR) -exit -no_init -threads $(THREADS) tests/gate/write_netlist.tcl \
		> $(@D)/netlist.log 2>&1 || { cat $(@D)/netlist.log; exit 1; }

# A run that outlasts GATE_WALL seconds is stopped and fails.
# Words: run folder, file list, bench top, plusargs.
GATE_WALL ?= 1800

define gate_run
@start=$$(date +%s); \
	timeout $(GATE_WALL) $(GATE_SIM) +incdir+tests/gate +incdir+$(1) $(2) --top $(3) $(4) > $(1)/sim.log 2>&1; \
	status=$$?; echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s" | tee $(1)/status.txt; exit 0
endef

# Passes when the run passed, and shows the bench's summary either way.
define gate_expect_pass
@grep -h "^chain \|^order\|cycles\|^BIST\|^ *[0-9]* *fail\|^fail<n>\|control outputs\|PASS\|FAIL\|ERROR" $(1)/sim.log || true
@grep -q "exit 0 " $(1)/status.txt && grep -q "$(2) PASS" $(1)/sim.log
endef

# Passes only when the run failed for its own reason, such as a broken netlist copy.
define gate_expect_fail
@grep -h "$(3)" $(1)/sim.log | head -3
@! grep -q "exit 0 " $(1)/status.txt && grep -q "$(2) FAIL" $(1)/sim.log && grep -q "$(3)" $(1)/sim.log
endef

# SCAN SHIFT
# Every chain shifts a random block, then a single one, at 25 MHz in test mode, and each flop is read where
# the hand-off file places it.
define gate_chains
mkdir -p $(1)
python3 -B tests/gate/chains.py --chains $(2) $(if $(3),--partition-chains $(3)) --plusargs $(1)/chains.f \
	--order $(1)/chain_order.svh
endef

.PHONY: gate-scan-fre_channel gate-scan-swingle_fre gate-scan-fre_channel-fails gate-scan-swingle_fre-fails
gate-scan-fre_channel: $(GATE_NETLIST_fre_channel)
	$(call gate_chains,$(GATE)/scan-fre_channel,$(GATE_CHAINS_fre_channel))
	$(call gate_run,$(GATE)/scan-fre_channel,$(GATE_MODELS) $(GATE_NETLIST_fre_channel) tests/gate/scan_tb.sv,\
		scan_tb,-f $(GATE)/scan-fre_channel/chains.f)
	$(call gate_expect_pass,$(GATE)/scan-fre_channel,SCAN)

gate-scan-swingle_fre: $(GATE_TOP_NETLISTS)
	$(call gate_chains,$(GATE)/scan-swingle_fre,$(GATE_CHAINS_swingle_fre),$(GATE_CHAINS_fre_channel))
	$(call gate_run,$(GATE)/scan-swingle_fre,$(GATE_MODELS) $(GATE_TOP_NETLISTS) tests/gate/scan_tb.sv,\
		scan_tb,+define+TOP_LEVEL -f $(GATE)/scan-swingle_fre/chains.f)
	$(call gate_expect_pass,$(GATE)/scan-swingle_fre,SCAN)

# A copy with two neighbouring flops of chain 1 swapped must fail the order check, and one with a scan input
# left open must fail the shift.
gate-scan-fre_channel-fails: $(GATE_NETLIST_fre_channel)
	$(call gate_chains,$(GATE)/scan-fre_channel-swap,$(GATE_CHAINS_fre_channel))
	python3 -B tests/gate/break_netlist.py swap --netlist $(GATE_NETLIST_fre_channel) \
		--chains $(GATE_CHAINS_fre_channel) --out $(GATE)/scan-fre_channel-swap/netlist.v
	$(call gate_run,$(GATE)/scan-fre_channel-swap,$(GATE_MODELS) $(GATE)/scan-fre_channel-swap/netlist.v \
		tests/gate/scan_tb.sv,scan_tb,-f $(GATE)/scan-fre_channel-swap/chains.f)
	$(call gate_expect_fail,$(GATE)/scan-fre_channel-swap,SCAN,flop reads disagree)
	$(call gate_chains,$(GATE)/scan-fre_channel-cut,$(GATE_CHAINS_fre_channel))
	python3 -B tests/gate/break_netlist.py cut --netlist $(GATE_NETLIST_fre_channel) \
		--chains $(GATE_CHAINS_fre_channel) --out $(GATE)/scan-fre_channel-cut/netlist.v
	$(call gate_run,$(GATE)/scan-fre_channel-cut,$(GATE_MODELS) $(GATE)/scan-fre_channel-cut/netlist.v \
		tests/gate/scan_tb.sv,scan_tb,-f $(GATE)/scan-fre_channel-cut/chains.f)
	$(call gate_expect_fail,$(GATE)/scan-fre_channel-cut,SCAN,does not shift through)

gate-scan-swingle_fre-fails: $(GATE_TOP_NETLISTS)
	$(call gate_chains,$(GATE)/scan-swingle_fre-swap,$(GATE_CHAINS_swingle_fre),$(GATE_CHAINS_fre_channel))
	python3 -B tests/gate/break_netlist.py swap --netlist $(GATE_NETLIST_swingle_fre) \
		--chains $(GATE_CHAINS_swingle_fre) --out $(GATE)/scan-swingle_fre-swap/netlist.v
	$(call gate_run,$(GATE)/scan-swingle_fre-swap,$(GATE_MODELS) $(GATE_NETLIST_fre_channel) \
		$(GATE)/scan-swingle_fre-swap/netlist.v tests/gate/scan_tb.sv,scan_tb,\
		+define+TOP_LEVEL -f $(GATE)/scan-swingle_fre-swap/chains.f)
	$(call gate_expect_fail,$(GATE)/scan-swingle_fre-swap,SCAN,flop reads disagree)
	$(call gate_chains,$(GATE)/scan-swingle_fre-cut,$(GATE_CHAINS_swingle_fre),$(GATE_CHAINS_fre_channel))
	python3 -B tests/gate/break_netlist.py cut --netlist $(GATE_NETLIST_swingle_fre) \
		--chains $(GATE_CHAINS_swingle_fre) --out $(GATE)/scan-swingle_fre-cut/netlist.v
	$(call gate_run,$(GATE)/scan-swingle_fre-cut,$(GATE_MODELS) $(GATE_NETLIST_fre_channel) \
		$(GATE)/scan-swingle_fre-cut/netlist.v tests/gate/scan_tb.sv,scan_tb,\
		+define+TOP_LEVEL -f $(GATE)/scan-swingle_fre-cut/chains.f)
	$(call gate_expect_fail,$(GATE)/scan-swingle_fre-cut,SCAN,does not shift through)

# FOUR-STATE RESET CHECK
# The bad copy leaves the reset of the stream's valid register open.
GATE_XCHECK_BREAK ?= u_datapath.u_axis_out.m_axis_tvalid$$_DFFE_PN0P_

.PHONY: gate-xcheck gate-xcheck-fails
gate-xcheck: $(GATE_TOP_NETLISTS)
	mkdir -p $(GATE)/xcheck
	$(call gate_run,$(GATE)/xcheck,$(GATE_MODELS) $(GATE_TOP_NETLISTS) tests/gate/xcheck_tb.sv,xcheck_tb,)
	$(call gate_expect_pass,$(GATE)/xcheck,XCHECK)

gate-xcheck-fails: $(GATE_TOP_NETLISTS)
	mkdir -p $(GATE)/xcheck-reset
	python3 -B tests/gate/break_netlist.py reset --netlist $(GATE_NETLIST_swingle_fre) --instance '$(GATE_XCHECK_BREAK)' \
		--out $(GATE)/xcheck-reset/netlist.v
	$(call gate_run,$(GATE)/xcheck-reset,$(GATE_MODELS) $(GATE_NETLIST_fre_channel) $(GATE)/xcheck-reset/netlist.v \
		tests/gate/xcheck_tb.sv,xcheck_tb,)
	$(call gate_expect_fail,$(GATE)/xcheck-reset,XCHECK,control output were unknown)

# MEMORY BIST
# The fault run puts one stuck-at cell into one macro (numbered as BIST_STATUS numbers them) and expects
# exactly that macro and address to fail. The same run must then fail the check that every macro passes.
GATE_FAULT_INSTANCE ?= u_channel1.u_list_b.u_macro
GATE_FAULT_MACRO ?= 4
GATE_FAULT_ADDRESS ?= 90
GATE_FAULT_BIT ?= 17
GATE_FAULT_VALUE ?= 1
GATE_FAULT_ARGS = +sram_fault=$(GATE_FAULT_INSTANCE) +sram_fault_address=$(GATE_FAULT_ADDRESS) \
	+sram_fault_bit=$(GATE_FAULT_BIT) +sram_fault_value=$(GATE_FAULT_VALUE)

.PHONY: gate-bist gate-bist-fault
gate-bist: $(GATE_TOP_NETLISTS)
	mkdir -p $(GATE)/bist
	$(call gate_run,$(GATE)/bist,$(GATE_MODELS) $(GATE_TOP_NETLISTS) tests/gate/bist_tb.sv,bist_tb,)
	$(call gate_expect_pass,$(GATE)/bist,BIST)

gate-bist-fault: $(GATE_TOP_NETLISTS)
	mkdir -p $(GATE)/bist-fault $(GATE)/bist-fault-unexpected
	$(call gate_run,$(GATE)/bist-fault,$(GATE_FAULT_MODELS) $(GATE_TOP_NETLISTS) tests/gate/bist_tb.sv,bist_tb,\
		$(GATE_FAULT_ARGS) +expect_macro=$(GATE_FAULT_MACRO) +expect_address=$(GATE_FAULT_ADDRESS))
	$(call gate_expect_pass,$(GATE)/bist-fault,BIST)
	$(call gate_run,$(GATE)/bist-fault-unexpected,$(GATE_FAULT_MODELS) $(GATE_TOP_NETLISTS) tests/gate/bist_tb.sv,\
		bist_tb,$(GATE_FAULT_ARGS))
	$(call gate_expect_fail,$(GATE)/bist-fault-unexpected,BIST,macro $(GATE_FAULT_MACRO) reads fail)

# ALL
.PHONY: gate gate-fails
gate: gate-scan-fre_channel gate-scan-swingle_fre gate-xcheck gate-bist gate-bist-fault
gate-fails: gate-scan-fre_channel-fails gate-scan-swingle_fre-fails gate-xcheck-fails
