SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

BUILD ?= build
LEVELS := bfa_lane soracte_bfa
PYTHON ?= python3

include flow/platform.mk
include tools/tools.mk

ifeq ($(LEVEL),)

# LEVELS
.PHONY: all $(LEVELS) ci clean
all: $(LEVELS)

bfa_lane:
	$(MAKE) LEVEL=bfa_lane final views image

soracte_bfa: bfa_lane
	@test -f rtl/soracte_bfa.sv || { echo "soracte_bfa: rtl/soracte_bfa.sv does not exist yet" >&2; exit 1; }
	$(MAKE) LEVEL=soracte_bfa final

# CHECKS
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/bfa_lane $(BUILD)/soracte_bfa

else

# LEVEL SET-UP
DIR := $(BUILD)/$(LEVEL)
DESIGN_FILE := $(if $(filter soracte_bfa,$(LEVEL)),design.json,designs/$(LEVEL).json)
RTL ?= $(shell $(PYTHON) scripts/design_files.py $(DESIGN_FILE))
SDC := constraints/$(LEVEL).sdc
SETTINGS := flow/$(LEVEL)_settings.tcl
LEVEL_SCRIPTS := $(sort $(wildcard flow/$(LEVEL)_*.tcl))

ifeq ($(LEVEL),soracte_bfa)
LANE_VIEWS := $(BUILD)/bfa_lane/views
BLACKBOXES := bfa_lane
MACRO_LEFS := $(SRAM_LEFS)
MACRO_LIBS := $(SRAM_LIBS)
BLOCK_LEFS := $(LANE_VIEWS)/bfa_lane.lef
BLOCK_SLOW_LIBS := $(LANE_VIEWS)/bfa_lane_slow.lib
BLOCK_TYPICAL_LIBS := $(LANE_VIEWS)/bfa_lane_typical.lib
BLOCK_FAST_LIBS := $(LANE_VIEWS)/bfa_lane_fast.lib
BLOCK_GDS := $(BUILD)/bfa_lane/final.gds
CLOCKS := core_clk axi_clk
else
CLOCKS := core_clk
BLACKBOXES :=
MACRO_LEFS :=
MACRO_LIBS :=
BLOCK_LEFS :=
BLOCK_SLOW_LIBS :=
BLOCK_TYPICAL_LIBS :=
BLOCK_FAST_LIBS :=
BLOCK_GDS :=
endif

export FLOW_LEVEL := $(LEVEL)
export FLOW_DIR := $(DIR)
export FLOW_SDC := $(SDC)
export FLOW_THREADS := $(PNR_THREADS)
export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS BLOCK_LEFS SLOW_LIBS FAST_LIBS \
	BLOCK_SLOW_LIBS BLOCK_FAST_LIBS

PNR_STAGES := floorplan place cts repair groute droute final
FLOW_COMMON := flow/common.tcl $(SETTINGS) $(LEVEL_SCRIPTS) $(SDC) flow/platform.mk tools/tools.mk
SETUP := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS) $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS) \
	$(BLOCK_SLOW_LIBS) $(BLOCK_FAST_LIBS)

.PHONY: synth $(PNR_STAGES) gds views image equiv check FORCE
synth: $(DIR)/synth.v
floorplan: $(DIR)/floorplan.odb
place: $(DIR)/place.odb
cts: $(DIR)/cts.odb
repair: $(DIR)/repair.odb
groute: $(DIR)/groute.odb
droute: $(DIR)/droute.odb
final: $(DIR)/final.odb $(DIR)/final.gds
gds: $(DIR)/final.gds
views: $(DIR)/views/$(LEVEL).lef
image: $(DIR)/final.png
equiv: $(DIR)/equiv/passed
check: $(DIR)/final.odb $(DIR)/final.gds
	CHECK_LEVEL=$(LEVEL) CHECK_DEF=$(or $(CHECK_DEF_OVERRIDE),$(DIR)/final.def) openroad -exit -no_init scripts/check_layout.tcl
	@for file in $(DIR)/synth.v $(DIR)/final.v $(DIR)/final.gds; do \
		test -f $$file || { echo "no $$file" >&2; exit 1; }; \
		if grep -q fakeram_256x128 $$file; then echo "$$file holds fakeram_256x128" >&2; exit 1; fi; \
	done

# STAGE KEYS
# Each stage's key hashes the content of its inputs and the key of the stage before it.
KEY_synth := $(RTL) $(SDC) $(SYNTH_SCRIPT) tools/tools.mk $(SLOW_LIBS) $(MACRO_LIBS) $(BLOCK_SLOW_LIBS)
KEY_floorplan := $(DIR)/synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(SETUP)
KEY_place := $(DIR)/floorplan.key $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl
KEY_cts := $(DIR)/place.key $(FLOW_COMMON) flow/cts.tcl
KEY_repair := $(DIR)/cts.key $(FLOW_COMMON) flow/repair.tcl
KEY_groute := $(DIR)/repair.key $(FLOW_COMMON) flow/groute.tcl
KEY_droute := $(DIR)/groute.key $(FLOW_COMMON) flow/droute.tcl
KEY_final := $(DIR)/droute.key $(FLOW_COMMON) flow/final.tcl
KEY_gds := $(DIR)/final.key flow/def2gds.py $(CELL_GDS) $(KLAYOUT_TECH)
KEY_views := $(DIR)/final.key flow/views.tcl $(TYPICAL_LIBS)
KEY_equiv := $(DIR)/final.key $(RTL) tools/equiv.sh

$(DIR)/%.key: FORCE
	@scripts/key.sh $@ $(KEY_$*) -- "RTL=$(RTL)" "BLACKBOXES=$(BLACKBOXES)" "THREADS=$(PNR_THREADS)"

$(DIR)/floorplan.key: | $(DIR)/synth.v
$(DIR)/place.key: | $(DIR)/floorplan.odb
$(DIR)/cts.key: | $(DIR)/place.odb
$(DIR)/repair.key: | $(DIR)/cts.odb
$(DIR)/groute.key: | $(DIR)/repair.odb
$(DIR)/droute.key: | $(DIR)/groute.odb
$(DIR)/final.key: | $(DIR)/droute.odb
$(DIR)/gds.key $(DIR)/views.key $(DIR)/equiv.key: | $(DIR)/final.odb

# SYNTHESIS
$(DIR)/synth.v: $(DIR)/synth.key
	@mkdir -p $(DIR)/logs
	@test -n "$(RTL)" || { echo "$(LEVEL): no RTL files" >&2; exit 1; }
	$(call synth_run,$(LEVEL),$(RTL),$(SLOW_LIBS) $(MACRO_LIBS) $(BLOCK_SLOW_LIBS),$(BLACKBOXES),$(SDC),$(DIR)) \
		> $(DIR)/logs/synth.log 2>&1 || { tail -20 $(DIR)/logs/synth.log; exit 1; }
	@grep -h "FLOW-040" $(DIR)/logs/synth.log || true

# LAYOUT STAGES
$(DIR)/%.odb: $(DIR)/%.key
	@mkdir -p $(DIR)/logs $(DIR)/reports
	@rm -f $(DIR)/reports/$*.*
	$(call pnr_run,flow/$*.tcl) > $(DIR)/logs/$*.log 2>&1 || { tail -30 $(DIR)/logs/$*.log; exit 1; }
	@scripts/check_stage.sh $* $(DIR) '$(PNR_FATAL)'

$(DIR)/final.gds: $(DIR)/gds.key $(DIR)/final.odb
	$(PYTHON_EXE) flow/def2gds.py $(DIR)/final.def $@ $(KLAYOUT_TECH) "$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS)" \
		"$(CELL_GDS) $(BLOCK_GDS)" > $(DIR)/logs/gds.log 2>&1 || { tail -20 $(DIR)/logs/gds.log; exit 1; }

$(DIR)/views/$(LEVEL).lef: $(DIR)/views.key $(DIR)/final.odb
	@mkdir -p $(DIR)/views
	FLOW_CORNER=slow CORNER_LIBS="$(SLOW_LIBS) $(MACRO_LIBS) $(BLOCK_SLOW_LIBS)" \
		$(call pnr_run,flow/views.tcl) > $(DIR)/logs/views_slow.log 2>&1
	FLOW_CORNER=typical CORNER_LIBS="$(TYPICAL_LIBS) $(MACRO_LIBS) $(BLOCK_TYPICAL_LIBS)" \
		$(call pnr_run,flow/views.tcl) > $(DIR)/logs/views_typical.log 2>&1
	FLOW_CORNER=fast CORNER_LIBS="$(FAST_LIBS) $(MACRO_LIBS) $(BLOCK_FAST_LIBS)" \
		$(call pnr_run,flow/views.tcl) > $(DIR)/logs/views_fast.log 2>&1

# EQUIVALENCE
# The proof is redone for a new RTL even where synthesis gave the same netlist.
$(DIR)/equiv/passed: $(DIR)/equiv.key $(DIR)/final.odb
	@rm -f $@
	$(call equiv_run,$(DIR)/equiv,$(LEVEL),$(DIR)/final.v,$(DIR)/stages,$(CLOCKS),$(SLOW_LIBS) $(MACRO_LIBS) $(BLOCK_SLOW_LIBS),$(RTL)) \
		> $(DIR)/logs/equiv.log 2>&1 || { tail -5 $(DIR)/logs/equiv.log; exit 1; }
	@touch $@

$(DIR)/final.png: $(DIR)/final.odb
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/image.tcl > $(DIR)/logs/image.log 2>&1

endif

# SCAN AND RESET SIMULATIONS
# The shift runs through every chain of a level's routed netlist, the lanes' netlists included
# at the top. The reset run takes the top's routed netlist, else its synthesized one, else the
# RTL. Each fault target passes only where its check fails on a broken copy for that reason.
ifneq ($(LEVEL),)
.PHONY: scan_sim scan_sim_fault reset_sim reset_sim_fault
SIM_MODELS := $(if $(filter soracte_bfa,$(LEVEL)),--block $(BUILD)/bfa_lane/final.v --model sim/fakeram_256x64.v)
RESET_NETLIST := $(firstword $(wildcard $(DIR)/final.v $(DIR)/synth.v))

scan_sim:
	$(PYTHON) scripts/scan_shift_sim.py --top $(LEVEL) --netlist $(DIR)/final.v $(SIM_MODELS) \
		--out $(DIR)/scan_sim

scan_sim_fault:
	@mkdir -p $(DIR)/logs
	@if $(PYTHON) scripts/scan_shift_sim.py --top $(LEVEL) --netlist $(DIR)/final.v $(SIM_MODELS) \
		--out $(DIR)/scan_sim_fault --break-chain 1 > $(DIR)/logs/scan_sim_fault.log 2>&1; then \
		echo "the scan shift passed a broken chain" >&2; exit 1; fi
	@grep -q "^FAULT chain 1: [0-9]* wrong bits" $(DIR)/logs/scan_sim_fault.log || \
		{ tail -5 $(DIR)/logs/scan_sim_fault.log; echo "the scan shift failed for another reason" >&2; exit 1; }
	@echo "the scan shift failed on the broken chain, as it must"

reset_sim:
	@test $(LEVEL) = soracte_bfa || { echo "reset_sim runs at soracte_bfa" >&2; exit 1; }
	$(PYTHON) scripts/reset_x_sim.py $(if $(RESET_NETLIST),--netlist $(RESET_NETLIST) \
		--block $(BUILD)/bfa_lane/final.v,--rtl design.json) --model sim/fakeram_256x64.v --out $(DIR)/reset_sim

reset_sim_fault:
	@test $(LEVEL) = soracte_bfa || { echo "reset_sim_fault runs at soracte_bfa" >&2; exit 1; }
	@test -n "$(RESET_NETLIST)" || { echo "reset_sim_fault needs the top's netlist" >&2; exit 1; }
	@mkdir -p $(DIR)/logs
	@if $(PYTHON) scripts/reset_x_sim.py --netlist $(RESET_NETLIST) --block $(BUILD)/bfa_lane/final.v \
		--model sim/fakeram_256x64.v --out $(DIR)/reset_sim_fault --hold-output cur_ready \
		> $(DIR)/logs/reset_sim_fault.log 2>&1; then \
		echo "the reset run passed a register that never resets" >&2; exit 1; fi
	@grep -q "cur_ready unknown" $(DIR)/logs/reset_sim_fault.log || \
		{ tail -5 $(DIR)/logs/reset_sim_fault.log; echo "the reset run failed for another reason" >&2; exit 1; }
	@echo "the reset run failed on the register that never resets, as it must"
endif
