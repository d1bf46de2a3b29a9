SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

BUILD ?= build
LEVELS := bfa_lane soracte_bfa
# Speed grades: each names the core clock's period in ps. axi_clk is divided by two.
GRADES := 1500
GRADE_PERIOD_1500 := 666
GRADE_LEVELS := $(foreach grade,$(GRADES),bfa_lane_$(grade) soracte_bfa_$(grade))
PYTHON ?= python3
# A bench run of the AXI reset repair's cases: the run's +test name
AXI_RESET_RUN = "+test=$(1) +seed=12 +verilator+rand+reset+2 +verilator+seed+12"

include flow/platform.mk
include tools/tools.mk

ifeq ($(LEVEL),)

# LEVELS
.PHONY: all $(LEVELS) $(GRADE_LEVELS) soracte_bfa_lp soracte_bfa_1500_lp ci clean
all: $(LEVELS) $(GRADE_LEVELS) soracte_bfa_lp soracte_bfa_1500_lp

bfa_lane:
	$(MAKE) LEVEL=bfa_lane GRADE= VARIANT= final views base_views image

# Revision 1 with the AXI reset repair at 709 ps, around release 1.2's lane
soracte_bfa: bfa_lane
	$(MAKE) LEVEL=soracte_bfa GRADE= VARIANT= final image top_design

# The same at 709 ps with each SRAM clocked through a clock gate of its own, on release 1.2's
# lane: the top synthesized and laid out anew in a folder of its own
soracte_bfa_lp: bfa_lane
	$(MAKE) LEVEL=soracte_bfa GRADE= VARIANT=lp final image lp_design

# The 1.5 GHz grade: both levels laid out anew in folders of their own
bfa_lane_1500:
	$(MAKE) LEVEL=bfa_lane GRADE=1500 VARIANT= final views base_views image grade_design

soracte_bfa_1500: bfa_lane_1500
	$(MAKE) LEVEL=soracte_bfa GRADE=1500 VARIANT= final image grade_design

# The grade's top with each SRAM clocked through a clock gate of its own, on the grade's lane: the
# top synthesized and laid out anew in a folder of its own
soracte_bfa_1500_lp: bfa_lane_1500
	$(MAKE) LEVEL=soracte_bfa GRADE=1500 VARIANT=lp final image grade_design

# CHECKS
ci:
	scripts/ci.sh

# SIGN-OFF
# Every configuration from the committed files to GDS, two layouts at a time with their pinned
# thread count, the 709 ps top's views, then the sign-off command at each configuration, each followed by its scan and reset simulations,
# proofs, macro clock runs and the project's own checks, the frozen clock tree, the spare tables
# and the notch report among them (scripts/signoff_all.sh). A top's levels check needs its lane's
# passing run, so both lanes are judged first, side by side, and then the four tops two at a
# time, with half of SIGNOFF_CORES each. Every step runs, and the target fails at the end
# unless every configuration gave SIGNOFF PASS and every other step passed.
# SIGNOFF_RELEASE=1 applies the release bars, which compare the figures with runs/signoff.csv
# in place of writing them.
SIGNOFF_CORES ?= 14
SIGNOFF_RELEASE ?= 0
SIGNOFF_MODE_FLAG := $(if $(filter 1,$(SIGNOFF_RELEASE)),--release,--record)
.PHONY: signoff
signoff:
	$(MAKE) -j 2 soracte_bfa $(GRADE_LEVELS) soracte_bfa_lp soracte_bfa_1500_lp
	$(MAKE) LEVEL=soracte_bfa views
	BUILD=$(BUILD) MAKE="$(MAKE)" scripts/signoff_all.sh $(SIGNOFF_CORES) $(SIGNOFF_MODE_FLAG)

# GRADE CHECKS
# A speed grade's levels through the project's own checks, with the grade's sign-off reports
# for the IR sum, its own chain, clock and notch tables, spare tables and slack correlation.
.PHONY: grade-checks
grade-checks:
	@test -n "$(GRADE)" || { echo "grade-checks: no GRADE given" >&2; exit 1; }
	$(MAKE) -k -j 4 project-checks notch-report scan-report clock-report spare-tables slack-correlation dc-gates

# LOW-POWER CHECKS
# The low-power top through the project's own checks beside release 1.2's lane, with its own
# sign-off report for the IR sum and the power by part, its SRAM clocks and paths, and its chain,
# clock, notch and spare tables. With GRADE=1500 the grade's low-power top beside the grade's
# lane, with the check of its DC clock gates.
.PHONY: lp-checks
lp-checks:
	$(MAKE) -k -j 4 GRADE=$(GRADE) VARIANT=lp project-checks notch-report scan-report clock-report spare-tables \
		slack-correlation macro-paths port-paths power-parts $(if $(GRADE),dc-gates)

# AXI RESET BENCH FAULT
# The first two AXI reset cases of the repair (eco/axi_reset.patch), each in a run of its own, on
# a copy of the 709 ps top's RTL whose register file is reset by the tree's leaf alone, as
# revision 1's is. Each run must fail with its own message.
AXI_RESET_FAULT := $(BUILD)/checks/faults/axi_reset
AXI_RESET_SOURCES := $(BUILD)/soracte_bfa/src
AXI_RESET_RESPONSE_FAILS := axi_reset_response: s_axi_bvalid is 1
AXI_RESET_WITHDRAW_FAILS := axi_reset_withdraw: write response at axi_clk edge
.PHONY: axi-reset-bench-fault
axi-reset-bench-fault:
	$(MAKE) LEVEL=soracte_bfa GRADE= VARIANT= top_design
	@rm -rf $(AXI_RESET_FAULT)
	@mkdir -p $(AXI_RESET_FAULT)/rtl
	cp $(AXI_RESET_SOURCES)/rtl/*.sv $(AXI_RESET_FAULT)/rtl/
	$(PYTHON) scripts/eco_design.py design.json $(AXI_RESET_SOURCES) $(call AXI_RESET_RUN,axi_reset_response) \
		$(call AXI_RESET_RUN,axi_reset_withdraw) > $(AXI_RESET_FAULT)/design.json
	$(PYTHON) scripts/plant_fault.py leaf_reset_only $(AXI_RESET_SOURCES)/rtl/bfa_regs.sv $(AXI_RESET_FAULT)/rtl/bfa_regs.sv
	$(call expect_fail,axi_reset_response,scripts/planted_bench.sh $(AXI_RESET_FAULT)/rtl $(AXI_RESET_FAULT)/response \
		axi_reset_response $(AXI_RESET_FAULT)/design.json,$(AXI_RESET_RESPONSE_FAILS))
	$(call expect_fail,axi_reset_withdraw,scripts/planted_bench.sh $(AXI_RESET_FAULT)/rtl $(AXI_RESET_FAULT)/withdraw \
		axi_reset_withdraw $(AXI_RESET_FAULT)/design.json,$(AXI_RESET_WITHDRAW_FAILS))

# AXI RESET STATUS FAULT
# The run of the three AXI reset cases on a copy of the 709 ps top's RTL whose STATUS register
# leaves reset two axi_clk edges after the rest of the register file. The frame end that the
# third case places four core cycles after the release then never reaches STATUS, and the run
# must fail on that case's STATUS read.
AXI_STATUS_FAULT := $(BUILD)/checks/faults/axi_reset_status
AXI_STATUS_FAILS := axi_reset_status: STATUS reads
.PHONY: axi-reset-status-fault
axi-reset-status-fault:
	$(MAKE) LEVEL=soracte_bfa GRADE= VARIANT= top_design
	@rm -rf $(AXI_STATUS_FAULT)
	@mkdir -p $(AXI_STATUS_FAULT)/rtl
	cp $(AXI_RESET_SOURCES)/rtl/*.sv $(AXI_STATUS_FAULT)/rtl/
	$(PYTHON) scripts/eco_design.py design.json $(AXI_RESET_SOURCES) $(call AXI_RESET_RUN,axi_reset_cases) \
		> $(AXI_STATUS_FAULT)/design.json
	$(PYTHON) scripts/plant_fault.py late_status_set $(AXI_RESET_SOURCES)/rtl/bfa_regs.sv $(AXI_STATUS_FAULT)/rtl/bfa_regs.sv
	$(call expect_fail,axi_reset_status,scripts/planted_bench.sh $(AXI_STATUS_FAULT)/rtl $(AXI_STATUS_FAULT)/work \
		axi_reset_cases $(AXI_STATUS_FAULT)/design.json,$(AXI_STATUS_FAILS))

# THREE LANES
# Every bench run of the 709 ps top's design file on its RTL at LANES = 3, a value that is not
# laid out.
.PHONY: lanes-bench
lanes-bench:
	$(MAKE) LEVEL=soracte_bfa GRADE= VARIANT= top_design
	scripts/lanes_bench.sh 3 $(BUILD)/lanes_bench $(BUILD)/soracte_bfa/design.json

clean:
	rm -rf $(BUILD)/bfa_lane $(BUILD)/soracte_bfa $(addprefix $(BUILD)/,$(GRADE_LEVELS)) \
		$(BUILD)/soracte_bfa_lp $(BUILD)/soracte_bfa_1500_lp

else

# LEVEL SET-UP
# The top is revision 1 (eco/revision1.patch) with the AXI reset repair (eco/axi_reset.patch),
# synthesized and laid out at 709 ps around release 1.2's lane, which is built from the frozen RTL.
# VARIANT=lp is that top with a clock gate of its own at each SRAM (eco/macro_clock_gates.patch),
# laid out anew at 709 ps on release 1.2's lane, with its own flow settings.
# GRADE=1500 is the 1.5 GHz grade, synthesized and laid out anew at each level:
# its patched sources, its period in the constraints (CORE_PERIOD_PS), the grade's own flow
# settings after the level's, and at the top the grade lane's views. GRADE=1500 VARIANT=lp is the
# low-power change in the grade, with the grade's settings and then the low-power top's.
VARIANT ?=
GRADE ?=
ifneq ($(GRADE),)
ifeq ($(GRADE_PERIOD_$(GRADE)),)
$(error no speed grade $(GRADE))
endif
endif
ifneq ($(filter-out lp,$(VARIANT)),)
$(error no variant $(VARIANT))
endif
LANE_BUILD := $(BUILD)/bfa_lane$(if $(GRADE),_$(GRADE))
DIR := $(BUILD)/$(LEVEL)$(if $(GRADE),_$(GRADE))$(if $(VARIANT),_$(VARIANT))
DESIGN_FILE := $(if $(filter soracte_bfa,$(LEVEL)),design.json,designs/$(LEVEL).json)
ifeq ($(VARIANT)$(GRADE)$(filter soracte_bfa,$(LEVEL)),)
RTL ?= $(shell $(PYTHON) scripts/design_files.py $(DESIGN_FILE))
else
ECO_SOURCES := $(DIR)/src
RTL := $(addprefix $(ECO_SOURCES)/,$(shell $(PYTHON) scripts/design_files.py $(DESIGN_FILE)))
endif
SDC := constraints/$(LEVEL).sdc
SETTINGS := flow/$(LEVEL)_settings.tcl
LEVEL_SCRIPTS := $(sort $(wildcard flow/$(LEVEL)_*.tcl))

ifeq ($(LEVEL),soracte_bfa)
LANE_VIEWS := $(LANE_BUILD)/views
LANE_BASE_VIEWS := $(LANE_BUILD)/base_views
BLACKBOXES := bfa_lane
MACRO_LEFS := $(SRAM_LEFS)
MACRO_LIBS := $(SRAM_LIBS)
BLOCK_LEFS := $(LANE_VIEWS)/bfa_lane.lef
BLOCK_SLOW_LIBS := $(LANE_VIEWS)/bfa_lane_slow.lib
BLOCK_TYPICAL_LIBS := $(LANE_VIEWS)/bfa_lane_typical.lib
BLOCK_FAST_LIBS := $(LANE_VIEWS)/bfa_lane_fast.lib
BASE_SLOW_LIBS := $(LANE_BASE_VIEWS)/bfa_lane_slow.lib
BASE_FAST_LIBS := $(LANE_BASE_VIEWS)/bfa_lane_fast.lib
BASE_NETLIST := $(LANE_BUILD)/base.v
BLOCK_GDS := $(LANE_BUILD)/final.gds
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
BASE_SLOW_LIBS :=
BASE_FAST_LIBS :=
BASE_NETLIST :=
BLOCK_GDS :=
endif

export FLOW_LEVEL := $(LEVEL)
export FLOW_DIR := $(DIR)
export FLOW_SDC := $(SDC)
export FLOW_VIEW_TIMING := tools/views.tcl
export FLOW_THREADS := $(PNR_THREADS)
export FLOW_LANE_NETLIST := $(BASE_NETLIST)
export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS BLOCK_LEFS SLOW_LIBS FAST_LIBS \
	BLOCK_SLOW_LIBS BLOCK_FAST_LIBS

# The grade's period and flow settings; a released level has neither.
export CORE_PERIOD_PS := $(if $(GRADE),$(GRADE_PERIOD_$(GRADE)))
# The low-power variant's settings take the same place, and its stages time as the grade's do.
export FLOW_GRADE_SETTINGS := $(strip $(if $(GRADE),flow/grade$(GRADE)$(if $(filter lp,$(VARIANT)),_lp)_$(LEVEL).tcl,\
	$(if $(filter lp,$(VARIANT)),flow/lp_$(LEVEL).tcl)))
# The low-power grade's settings file reads the grade's and the low-power top's.
FLOW_SETTINGS_READ := $(if $(GRADE),$(if $(filter lp,$(VARIANT)),flow/grade$(GRADE)_$(LEVEL).tcl flow/lp_$(LEVEL).tcl))
export FLOW_STAGE_TIMING := $(if $(GRADE)$(filter lp,$(VARIANT)),$(STAGE_TIMING))
GRADE_KEY := $(if $(GRADE),"GRADE=$(GRADE) CORE_PERIOD_PS=$(CORE_PERIOD_PS)")

PNR_STAGES := floorplan place cts repair groute droute eco spares final
FLOW_COMMON := flow/common.tcl $(SETTINGS) $(LEVEL_SCRIPTS) $(SDC) flow/platform.mk tools/tools.mk \
	$(FLOW_GRADE_SETTINGS) $(FLOW_SETTINGS_READ) $(FLOW_STAGE_TIMING) \
	$(if $(FLOW_GRADE_SETTINGS),$(sort $(wildcard $(basename $(FLOW_GRADE_SETTINGS))_*.tcl)))
SETUP := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS) $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS) \
	$(BASE_SLOW_LIBS) $(BASE_FAST_LIBS)

# A block's spares change its views by hundredths of a picosecond, and synthesis of the top
# answers such a change with a different netlist. The top is therefore synthesized and laid
# out up to its routed ECO against the views of the block's layout without spares, and its
# spare and final stages, its own views and sign-off read the block's final views.
BASE_STAGES := floorplan place cts repair groute droute eco
$(foreach stage,$(BASE_STAGES),$(DIR)/$(stage).odb): export BLOCK_SLOW_LIBS := $(BASE_SLOW_LIBS)
$(foreach stage,$(BASE_STAGES),$(DIR)/$(stage).odb): export BLOCK_FAST_LIBS := $(BASE_FAST_LIBS)

.PHONY: synth $(PNR_STAGES) gds views base_views image equiv check FORCE
synth: $(DIR)/synth.v
floorplan: $(DIR)/floorplan.odb
place: $(DIR)/place.odb
cts: $(DIR)/cts.odb
repair: $(DIR)/repair.odb
groute: $(DIR)/groute.odb
droute: $(DIR)/droute.odb
eco: $(DIR)/eco.odb
spares: $(DIR)/spares.odb
final: $(DIR)/final.odb $(DIR)/final.gds
gds: $(DIR)/final.gds
views: $(DIR)/views/$(LEVEL).lef
base_views: $(DIR)/base_views/$(LEVEL)_slow.lib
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
KEY_synth := $(RTL) $(SDC) $(SYNTH_SCRIPT) tools/tools.mk $(SLOW_LIBS) $(MACRO_LIBS) $(BASE_SLOW_LIBS)
KEY_floorplan := $(DIR)/synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/pin_order.tcl flow/pdn.tcl flow/scan_swap.tcl $(SETUP)
KEY_place := $(DIR)/floorplan.key $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl $(BASE_NETLIST)
KEY_cts := $(DIR)/place.key $(FLOW_COMMON) flow/cts.tcl
KEY_repair := $(DIR)/cts.key $(FLOW_COMMON) flow/repair.tcl
KEY_groute := $(DIR)/repair.key $(FLOW_COMMON) flow/groute.tcl
KEY_droute := $(DIR)/groute.key $(FLOW_COMMON) flow/droute.tcl
KEY_eco := $(DIR)/droute.key $(FLOW_COMMON) flow/eco.tcl flow/extract.tcl
KEY_spares := $(DIR)/eco.key $(FLOW_COMMON) flow/spares.tcl $(BLOCK_SLOW_LIBS) $(BLOCK_FAST_LIBS)
KEY_final := $(DIR)/spares.key $(FLOW_COMMON) flow/final.tcl flow/extract.tcl flow/report.tcl
KEY_base := $(DIR)/eco.key $(FLOW_COMMON) flow/final.tcl flow/extract.tcl flow/report.tcl
KEY_base_views := $(DIR)/base.key flow/views.tcl $(FLOW_VIEW_TIMING) $(FLOW_STAGE_TIMING) $(TYPICAL_LIBS)
KEY_gds := $(DIR)/final.key flow/def2gds.py $(CELL_GDS) $(KLAYOUT_TECH)
KEY_views := $(DIR)/final.key flow/views.tcl $(FLOW_VIEW_TIMING) $(FLOW_STAGE_TIMING) scripts/lef_notch.py $(TYPICAL_LIBS)
KEY_equiv := $(DIR)/final.key $(RTL) tools/equiv.sh

$(DIR)/%.key: FORCE
	@scripts/key.sh $@ $(KEY_$*) -- "RTL=$(RTL)" "BLACKBOXES=$(BLACKBOXES)" "THREADS=$(PNR_THREADS)" $(GRADE_KEY)

$(DIR)/floorplan.key: | $(DIR)/synth.v
$(DIR)/place.key: | $(DIR)/floorplan.odb
$(DIR)/cts.key: | $(DIR)/place.odb
$(DIR)/repair.key: | $(DIR)/cts.odb
$(DIR)/groute.key: | $(DIR)/repair.odb
$(DIR)/droute.key: | $(DIR)/groute.odb
$(DIR)/eco.key: | $(DIR)/droute.odb
$(DIR)/spares.key: | $(DIR)/eco.odb
$(DIR)/final.key: | $(DIR)/spares.odb
$(DIR)/base.key: | $(DIR)/eco.odb
$(DIR)/base_views.key: | $(DIR)/base.odb
$(DIR)/gds.key $(DIR)/views.key $(DIR)/equiv.key: | $(DIR)/final.odb

# SYNTHESIS
$(DIR)/synth.v: $(DIR)/synth.key
	@mkdir -p $(DIR)/logs
	@test -n "$(RTL)" || { echo "$(LEVEL): no RTL files" >&2; exit 1; }
	$(call synth_run,$(LEVEL),$(RTL),$(SLOW_LIBS) $(MACRO_LIBS) $(BASE_SLOW_LIBS),$(BLACKBOXES),$(SDC),$(DIR)) \
		> $(DIR)/logs/synth.log 2>&1 || { tail -20 $(DIR)/logs/synth.log; exit 1; }
	@grep -h "FLOW-040" $(DIR)/logs/synth.log || true

# LAYOUT STAGES
# The routed ECO reads the parasitics of the routed stage, and the final stage is extracted and
# reported in sessions of its own. OpenROAD's extractor gives sign-off's parasitics, where the
# layout tool's own read the top's long west-edge wires up to 10.8 ps faster.
# The extractor dates its SPEF, and the date is blanked so that a rebuild gives the same file.
extract_run = FLOW_EXTRACT_STAGE=$(1) openroad -exit -no_init flow/extract.tcl > $(DIR)/logs/$(1)_extract.log 2>&1 || \
	{ tail -30 $(DIR)/logs/$(1)_extract.log; exit 1; }; sed -i '1,20s/^\*DATE .*/*DATE ""/' $(DIR)/$(1).spef
report_run = FLOW_REPORT_STAGE=$(1) $(call pnr_run,flow/report.tcl) > $(DIR)/logs/$(1)_report.log 2>&1 || \
	{ tail -30 $(DIR)/logs/$(1)_report.log; exit 1; }
STAGE_BEFORE_eco = $(call extract_run,droute)
STAGE_AFTER_final = $(call extract_run,final) && $(call report_run,final)

$(DIR)/%.odb: $(DIR)/%.key
	@mkdir -p $(DIR)/logs $(DIR)/reports
	@rm -f $(DIR)/reports/$*.* $(DIR)/logs/$*_report.log
	$(STAGE_BEFORE_$*)
	$(call pnr_run,flow/$*.tcl) > $(DIR)/logs/$*.log 2>&1 || { tail -30 $(DIR)/logs/$*.log; exit 1; }
	$(STAGE_AFTER_$*)
	@scripts/check_stage.sh $* $(DIR) '$(PNR_FATAL)'

# PATCHED SOURCES
# The patched sources are a copy of the frozen ones, so that the frozen RTL still rebuilds
# release 1.2's lane. Every top takes revision 1 and then the AXI reset repair; the low-power tops
# take the macro clock gates between them.
ifneq ($(VARIANT)$(GRADE)$(filter soracte_bfa,$(LEVEL)),)
ECO_PATCHES := eco/revision1.patch $(if $(filter lp,$(VARIANT)),eco/macro_clock_gates.patch) \
	$(if $(filter soracte_bfa,$(LEVEL)),eco/axi_reset.patch)
$(ECO_SOURCES)/patched: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv sim/*.v)
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r rtl tb sim $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch --no-backup-if-mismatch -s -d $(ECO_SOURCES) -p1 < $$patch; done
	@touch $@
$(RTL): $(ECO_SOURCES)/patched
$(DIR)/synth.key $(DIR)/equiv.key: | $(ECO_SOURCES)/patched
endif

# The top's directed bench runs beyond the frozen design file's: revision 1's stalled flag and
# the three AXI reset cases of the repair. Sign-off takes at most 12 runs, so the cases share one.
TOP_RUNS := "+test=stalled +seed=11 +verilator+rand+reset+2 +verilator+seed+11" $(call AXI_RESET_RUN,axi_reset_cases)

# SPEED GRADE
# The sign-off command's design file of a grade level: the patched RTL, bench and model, the
# grade's clocks, and every bench run at the grade's period, so that the power check runs the
# workload at the SDC's period. The top adds its directed runs.
ifneq ($(GRADE),)
GRADE_RUNS := $(if $(filter soracte_bfa,$(LEVEL)),$(TOP_RUNS))
$(DIR)/design.json: $(DESIGN_FILE) $(ECO_SOURCES)/patched scripts/eco_design.py
	$(PYTHON) scripts/eco_design.py --period-ps $(CORE_PERIOD_PS) $(DESIGN_FILE) $(ECO_SOURCES) $(GRADE_RUNS) > $@

.PHONY: grade_design
grade_design: $(DIR)/design.json
endif

# TOP AT 709 PS
# The sign-off command's design file of the 709 ps tops, on the patched RTL, bench and model,
# with the top's directed runs. In the grade, the grade's design file serves.
ifeq ($(LEVEL)$(GRADE),soracte_bfa)
$(DIR)/design.json: design.json $(ECO_SOURCES)/patched scripts/eco_design.py
	$(PYTHON) scripts/eco_design.py design.json $(ECO_SOURCES) $(TOP_RUNS) > $@
endif

.PHONY: top_design lp_design
top_design lp_design: $(DIR)/design.json

$(DIR)/final.gds: $(DIR)/gds.key $(DIR)/final.odb
	$(PYTHON_EXE) flow/def2gds.py $(DIR)/final.def $@ $(KLAYOUT_TECH) "$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS)" \
		"$(CELL_GDS) $(BLOCK_GDS)" "$(BLACKBOXES)" > $(DIR)/logs/gds.log 2>&1 || { tail -20 $(DIR)/logs/gds.log; exit 1; }

# BASE
# The level's layout without its spares, filled and extracted as the final stage does, and its
# timing views, one corner a session.
$(DIR)/base.odb: $(DIR)/base.key
	@mkdir -p $(DIR)/logs $(DIR)/reports
	FLOW_FINAL_FROM=eco FLOW_FINAL_STAGE=base $(call pnr_run,flow/final.tcl) > $(DIR)/logs/base.log 2>&1 || \
		{ tail -30 $(DIR)/logs/base.log; exit 1; }
	$(call extract_run,base) && $(call report_run,base)
	@scripts/check_stage.sh base $(DIR) '$(PNR_FATAL)'

$(DIR)/base_views/$(LEVEL)_slow.lib: $(DIR)/base_views.key $(DIR)/base.odb
	@mkdir -p $(DIR)/base_views
	FLOW_VIEW_STAGE=base FLOW_CORNER=slow CORNER_LIBS="$(SLOW_LIBS) $(MACRO_LIBS) $(BLOCK_SLOW_LIBS)" \
		$(call pnr_run,flow/views.tcl) > $(DIR)/logs/base_views_slow.log 2>&1
	FLOW_VIEW_STAGE=base FLOW_CORNER=typical CORNER_LIBS="$(TYPICAL_LIBS) $(MACRO_LIBS) $(BLOCK_TYPICAL_LIBS)" \
		$(call pnr_run,flow/views.tcl) > $(DIR)/logs/base_views_typical.log 2>&1
	FLOW_VIEW_STAGE=base FLOW_CORNER=fast CORNER_LIBS="$(FAST_LIBS) $(MACRO_LIBS) $(BLOCK_FAST_LIBS)" \
		$(call pnr_run,flow/views.tcl) > $(DIR)/logs/base_views_fast.log 2>&1

$(DIR)/views/$(LEVEL).lef: $(DIR)/views.key $(DIR)/final.odb
	@mkdir -p $(DIR)/views
	FLOW_CORNER=slow CORNER_LIBS="$(SLOW_LIBS) $(MACRO_LIBS) $(BLOCK_SLOW_LIBS)" \
		$(call pnr_run,flow/views.tcl) > $(DIR)/logs/views_slow.log 2>&1
	FLOW_CORNER=typical CORNER_LIBS="$(TYPICAL_LIBS) $(MACRO_LIBS) $(BLOCK_TYPICAL_LIBS)" \
		$(call pnr_run,flow/views.tcl) > $(DIR)/logs/views_typical.log 2>&1
	FLOW_CORNER=fast CORNER_LIBS="$(FAST_LIBS) $(MACRO_LIBS) $(BLOCK_FAST_LIBS)" \
		$(call pnr_run,flow/views.tcl) > $(DIR)/logs/views_fast.log 2>&1
	$(if $(filter soracte_bfa,$(LEVEL)),$(PYTHON) scripts/lef_notch.py --def $(DIR)/final.def $@)

# EQUIVALENCE
# The proof is redone for a new RTL even where synthesis gave the same netlist.
$(DIR)/equiv/passed: $(DIR)/equiv.key $(DIR)/final.odb
	@rm -f $@
	$(call equiv_run,$(DIR)/equiv,$(LEVEL),$(DIR)/final.v,$(DIR)/stages,$(CLOCKS),$(SLOW_LIBS) $(MACRO_LIBS) $(BLOCK_SLOW_LIBS),$(RTL)) \
		> $(DIR)/logs/equiv.log 2>&1 || { tail -5 $(DIR)/logs/equiv.log; exit 1; }
	@touch $@

$(DIR)/final.png: $(DIR)/final.odb
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/image.tcl > $(DIR)/logs/image.log 2>&1

# The picture in the documents is the routed top at 600 pixels, made from the final DEF; a
# grade's or a variant's goes beside it.
.PHONY: doc_picture
doc_picture: $(DIR)/final.odb
	IMAGE_WIDTH=600 IMAGE_OUT=doc/layout$(if $(GRADE),_$(GRADE))$(if $(VARIANT),_$(VARIANT)).png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init flow/image.tcl > $(DIR)/logs/doc_picture.log 2>&1

# FINAL SLACK
# The final report's timing of every endpoint, for the slack correlation. FINAL_SLACK_OUT names
# the output, and FINAL_SLACK_DIR another folder holding final.odb and final.spef.
FINAL_SLACK_DIR ?= $(DIR)
.PHONY: final_slack
final_slack:
	@mkdir -p $(dir $(FINAL_SLACK_OUT))
	FLOW_DIR=$(FINAL_SLACK_DIR) CORR_OUT=$(FINAL_SLACK_OUT) $(call pnr_run,scripts/final_slack.tcl) \
		> $(FINAL_SLACK_OUT).log 2>&1 || { tail -5 $(FINAL_SLACK_OUT).log; \
		echo "final_slack: the session on $(FINAL_SLACK_DIR) failed" >&2; exit 1; }
	@! grep -E '$(PNR_FATAL)' $(FINAL_SLACK_OUT).log

endif

# SCAN AND RESET SIMULATIONS
# The shift runs through every chain of a level's routed netlist, the lanes' netlists included
# at the top. The reset run takes the top's routed netlist, else its synthesized one, else the
# RTL. Each fault target passes only where its check fails on a broken copy for that reason.
ifneq ($(LEVEL),)
.PHONY: scan_sim scan_sim_fault reset_sim reset_sim_fault
SIM_MODELS := $(if $(filter soracte_bfa,$(LEVEL)),--block $(LANE_BUILD)/final.v --model sim/fakeram_256x64.v)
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
		--block $(LANE_BUILD)/final.v,--rtl design.json) --model sim/fakeram_256x64.v --out $(DIR)/reset_sim

reset_sim_fault:
	@test $(LEVEL) = soracte_bfa || { echo "reset_sim_fault runs at soracte_bfa" >&2; exit 1; }
	@test -n "$(RESET_NETLIST)" || { echo "reset_sim_fault needs the top's netlist" >&2; exit 1; }
	@mkdir -p $(DIR)/logs
	@if $(PYTHON) scripts/reset_x_sim.py --netlist $(RESET_NETLIST) --block $(LANE_BUILD)/final.v \
		--model sim/fakeram_256x64.v --out $(DIR)/reset_sim_fault --hold-output cur_ready \
		> $(DIR)/logs/reset_sim_fault.log 2>&1; then \
		echo "the reset run passed a register that never resets" >&2; exit 1; fi
	@grep -q "cur_ready unknown" $(DIR)/logs/reset_sim_fault.log || \
		{ tail -5 $(DIR)/logs/reset_sim_fault.log; echo "the reset run failed for another reason" >&2; exit 1; }
	@echo "the reset run failed on the register that never resets, as it must"
endif

# ==========================================================================================
# PROJECT CHECKS
# Targets that sign-off does not measure, read from the built levels. A check passes a miss
# that signoff/pending lists under its key (l_utilization, slvt_share, ir_sum, sram_shapes,
# flat_timing, clock_skew), and fails on a pending row under which nothing misses. A check
# whose inputs are missing fails. Run them with make -k -j 4 project-checks, and their fault
# runs with make -k -j 4 project-faults.
# ==========================================================================================
ifeq ($(LEVEL),)
# GRADE=1500 runs the checks, tables and hand-off on the speed grade's levels, with the grade's
# period in every timing session. VARIANT=lp runs them on the low-power top, beside release
# 1.2's lane.
GRADE ?=
VARIANT ?=
ifneq ($(filter-out lp,$(VARIANT)),)
$(error no variant $(VARIANT) at this level)
endif
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
TOP_SUFFIX := $(GRADE_SUFFIX)$(if $(VARIANT),_$(VARIANT))
export CORE_PERIOD_PS := $(if $(GRADE),$(GRADE_PERIOD_$(GRADE)))
TOP_DIR := $(BUILD)/soracte_bfa$(TOP_SUFFIX)
LANE_DIR := $(BUILD)/bfa_lane$(GRADE_SUFFIX)
CHECKS_DIR := $(BUILD)/checks$(TOP_SUFFIX)
FAULTS_DIR := $(CHECKS_DIR)/faults
IR_REPORTS ?= $(BUILD)/signoff/soracte_bfa$(TOP_SUFFIX)/report.json $(BUILD)/signoff/bfa_lane$(GRADE_SUFFIX)/report.json
LANE_LEF := $(LANE_DIR)/views/bfa_lane.lef
SHAPE_FILES := $(TOP_DIR)/synth.v $(TOP_DIR)/final.v $(TOP_DIR)/final.def $(TOP_DIR)/final.gds \
	$(LANE_DIR)/synth.v $(LANE_DIR)/final.v $(LANE_DIR)/final.def $(LANE_DIR)/final.gds
SHAPES := --allowed fakeram_256x64 --barred fakeram_256x128

.PHONY: project-checks project-faults l-utilization slvt-share ir-sum sram-shapes flat-timing clock-skew
project-checks: l-utilization slvt-share ir-sum sram-shapes flat-timing clock-skew

# utilization_run: top floorplan DEF, extra arguments
TOP_FLOORPLAN ?= $(TOP_DIR)/floorplan.def
utilization_run = $(PYTHON) scripts/l_utilization.py --def $(1) --block bfa_lane=$(LANE_DIR)/floorplan.def \
	--lef $(CELL_LEFS) $(SRAM_LEFS) $(LANE_LEF) $(2)

l-utilization:
	$(call utilization_run,$(TOP_FLOORPLAN),--final $(TOP_DIR)/final.def)

slvt-share:
	$(PYTHON) scripts/slvt_share.py --top soracte_bfa --macro 'fakeram_*' $(TOP_DIR)/final.v $(LANE_DIR)/final.v

ir-sum:
	$(PYTHON) scripts/ir_sum.py --limit 3 $(IR_REPORTS)

sram-shapes:
	$(PYTHON_EXE) scripts/sram_shapes.py $(SHAPES) $(SHAPE_FILES)

# FLAT TIMING
# One session a mode and corner, on the top's and the lane's routed netlists and parasitics.
FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF
FLAT_FILES := $(foreach session,$(FLAT_SESSIONS),$(CHECKS_DIR)/flat/$(session).txt)
FLAT_LIBS_SS := $(SLOW_LIBS) $(SRAM_LIBS)
FLAT_LIBS_TT := $(TYPICAL_LIBS) $(SRAM_LIBS)
FLAT_LIBS_FF := $(FAST_LIBS) $(SRAM_LIBS)
FLAT_INPUTS := $(TOP_DIR)/final.v $(LANE_DIR)/final.v $(TOP_DIR)/final.spef $(LANE_DIR)/final.spef \
	constraints/soracte_bfa.sdc scripts/flat_timing.tcl

# flat_run: mode, corner, SDC, output
flat_run = FLAT_TOP=soracte_bfa FLAT_MODE=$(1) FLAT_LIBS="$(FLAT_LIBS_$(2))" \
	FLAT_NETLISTS="$(LANE_DIR)/final.v $(TOP_DIR)/final.v" FLAT_SPEF=$(TOP_DIR)/final.spef \
	FLAT_BLOCKS="bfa_lane $(LANE_DIR)/final.spef" FLAT_SDC=$(3) FLAT_OUT=$(4) \
	sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(4).log 2>&1 || { tail -5 $(4).log; exit 1; }

$(CHECKS_DIR)/flat/%.txt: $(FLAT_INPUTS)
	@mkdir -p $(@D)
	$(call flat_run,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),constraints/soracte_bfa.sdc,$@)

flat-timing: $(FLAT_FILES)
	$(PYTHON) scripts/flat_check.py timing --copies 2 $(FLAT_FILES)

# Sign-off limits the slew at register clock pins only. The SRAM clock pins are listed too, and
# the low-power top's, each behind a clock gate of its own, are held to sign-off's 60 ps.
# The other tops' SRAM clock buffers stay within the macro's own limit of 227 ps.
MACRO_SLEW_LIMIT ?= $(if $(VARIANT),60)
clock-skew: $(FLAT_FILES)
	$(PYTHON) scripts/flat_check.py clocks $(if $(MACRO_SLEW_LIMIT),--macro-slew-limit $(MACRO_SLEW_LIMIT)) $(FLAT_FILES)

# FAULT RUNS
# Each check must fail on a damaged copy of its input, and for the reason planted. The fault
# runs read no pending rows.
# expect_fail: name, command, text that the failure prints
define expect_fail
	@mkdir -p $(FAULTS_DIR)
	@if PROJECT_PENDING=/dev/null $(2) > $(FAULTS_DIR)/$(1).log 2>&1; then cat $(FAULTS_DIR)/$(1).log; \
		echo "$(1): the check passed a damaged input" >&2; exit 1; fi
	@grep -q "$(3)" $(FAULTS_DIR)/$(1).log || { tail -5 $(FAULTS_DIR)/$(1).log; \
		echo "$(1): the check failed for another reason" >&2; exit 1; }
	@echo "$(1): failed on its damaged input, as it must"
endef

.PHONY: l-utilization-fault slvt-share-fault ir-sum-fault sram-shapes-fault flat-timing-fault clock-skew-fault \
	clock-slew-fault
project-faults: l-utilization-fault slvt-share-fault ir-sum-fault sram-shapes-fault flat-timing-fault \
	clock-skew-fault clock-slew-fault

l-utilization-fault:
	@mkdir -p $(FAULTS_DIR)
	$(PYTHON) scripts/plant_fault.py shrink_die $(TOP_DIR)/floorplan.def $(FAULTS_DIR)/small_die.def 0.9
	$(call expect_fail,l_utilization,$(call utilization_run,$(FAULTS_DIR)/small_die.def),points from the target)

slvt-share-fault:
	@mkdir -p $(FAULTS_DIR)
	$(PYTHON) scripts/plant_fault.py slvt_netlist $(TOP_DIR)/final.v $(FAULTS_DIR)/slvt.v
	$(call expect_fail,slvt_share,$(PYTHON) scripts/slvt_share.py --top soracte_bfa --macro 'fakeram_*' \
		$(FAULTS_DIR)/slvt.v $(LANE_DIR)/final.v,over the cap)

ir-sum-fault:
	@mkdir -p $(FAULTS_DIR)
	$(PYTHON) scripts/plant_fault.py ir_report $(lastword $(IR_REPORTS)) $(FAULTS_DIR)/ir_report.json 2.9
	$(call expect_fail,ir_sum,$(PYTHON) scripts/ir_sum.py --limit 3 $(filter-out $(lastword $(IR_REPORTS)),\
		$(IR_REPORTS)) $(FAULTS_DIR)/ir_report.json,over the levels)

sram-shapes-fault:
	@mkdir -p $(FAULTS_DIR)
	$(PYTHON_EXE) scripts/plant_fault.py barred_gds $(LANE_DIR)/final.gds $(FAULTS_DIR)/barred.gds fakeram_256x128
	$(call expect_fail,sram_shapes,$(PYTHON_EXE) scripts/sram_shapes.py $(SHAPES) $(FAULTS_DIR)/barred.gds,a barred shape)

flat-timing-fault: $(FLAT_INPUTS)
	@mkdir -p $(FAULTS_DIR)/flat
	$(PYTHON) scripts/plant_fault.py tight_sdc constraints/soracte_bfa.sdc $(FAULTS_DIR)/tight.sdc 900
	$(call flat_run,func,SS,$(FAULTS_DIR)/tight.sdc,$(FAULTS_DIR)/flat/func_SS.txt)
	$(call expect_fail,flat_timing,$(PYTHON) scripts/flat_check.py timing --copies 2 \
		$(FAULTS_DIR)/flat/func_SS.txt,setup slack -)

clock-skew-fault: $(CHECKS_DIR)/flat/func_SS.txt
	@mkdir -p $(FAULTS_DIR)/late
	$(PYTHON) scripts/plant_fault.py late_register $< $(FAULTS_DIR)/late/func_SS.txt 100
	$(call expect_fail,clock_skew,$(PYTHON) scripts/flat_check.py clocks $(FAULTS_DIR)/late/func_SS.txt,port register)

# The fast session, whose SRAM clock pins all stay under 60 ps in every top
clock-slew-fault: $(CHECKS_DIR)/flat/func_FF.txt
	@mkdir -p $(FAULTS_DIR)/slow
	$(PYTHON) scripts/plant_fault.py slow_macro_clock $< $(FAULTS_DIR)/slow/func_FF.txt 100
	$(call expect_fail,clock_slew,$(PYTHON) scripts/flat_check.py clocks --macro-slew-limit 60 \
		$(FAULTS_DIR)/slow/func_FF.txt,rises in 100.0 ps)

# DC CLOCK GATES
# The grade bars clock gates of the DC kind in synthesis and repair. In the grade's low-power top
# the clock tree stage sizes the 20 SRAM gates itself, ICGx8DC among its choices, so every DC gate
# of the routed netlist must be an SRAM gate, one that drives SRAM clock pins alone. The fault run
# gives one x2 or x3 gate the DC gate's master.
DC_SRAM_GATES := $(if $(filter lp,$(VARIANT)),20,0)
dc_gates_run = $(PYTHON) scripts/dc_gates.py --top soracte_bfa --sram fakeram_256x64 --sram-gates $(DC_SRAM_GATES) $(1)

.PHONY: dc-gates dc-gates-fault
dc-gates:
	$(call dc_gates_run,$(TOP_DIR)/final.v)

dc-gates-fault:
	@mkdir -p $(FAULTS_DIR)
	$(PYTHON) scripts/plant_fault.py dc_gate $(TOP_DIR)/final.v $(FAULTS_DIR)/dc_gate.v
	$(call expect_fail,dc_gates,$(call dc_gates_run,$(FAULTS_DIR)/dc_gate.v),is of the DC kind and drives no SRAM)

# HOLD BUFFERS
# The hold buffers of the top's routed ECO and of all its stages, split by where they sit: on
# SRAM inputs, on paths from the input ports and elsewhere, with the pins they feed.
.PHONY: hold-buffers
hold-buffers:
	$(PYTHON) scripts/hold_buffers.py --top soracte_bfa --sram fakeram_256x64 --before $(TOP_DIR)/droute.def \
		--after $(TOP_DIR)/eco.def --netlist $(TOP_DIR)/final.v --label $(notdir $(TOP_DIR))

# SURVIVOR PROOF
# The proof that a beat job starts in the cycle after its slot, on the RTL alone. Its fault run
# lengthens a staging-pair job to six reads in a copy of the RTL. The surviving mutant itself
# keeps the job start, so the proof passes on it and cannot serve as the fault.
SURVIVOR_FAULT := $(FAULTS_DIR)/survivor

.PHONY: survivor-proof survivor-proof-fault
survivor-proof:
	scripts/survivor_proof.sh tb/formal $(CHECKS_DIR)/survivor_proof

survivor-proof-fault:
	@rm -rf $(SURVIVOR_FAULT)
	@mkdir -p $(SURVIVOR_FAULT)/rtl $(SURVIVOR_FAULT)/tb
	cp rtl/*.sv $(SURVIVOR_FAULT)/rtl/
	cp -r tb/formal $(SURVIVOR_FAULT)/tb/
	$(PYTHON) scripts/plant_fault.py long_pair_job rtl/bfa_dispatch_reads.sv $(SURVIVOR_FAULT)/rtl/bfa_dispatch_reads.sv
	$(call expect_fail,survivor_proof,scripts/survivor_proof.sh $(SURVIVOR_FAULT)/tb/formal $(SURVIVOR_FAULT)/work,\
		failed assertion .* at job_start_check.sv)

# RESET HOLD
# The core reset run on a copy of the RTL whose lane keeps its valid pipe through the reset
# and clears only its result flag. The cells of a beat that moved one or two edges after the
# reset edge then come out after the reset, and the run must fail on them.
RESET_HOLD_FAULT := $(FAULTS_DIR)/reset_hold

.PHONY: reset-hold-fault
reset-hold-fault:
	@rm -rf $(RESET_HOLD_FAULT)
	@mkdir -p $(RESET_HOLD_FAULT)/rtl
	cp rtl/*.sv $(RESET_HOLD_FAULT)/rtl/
	$(PYTHON) scripts/plant_fault.py lane_pipe_kept rtl/bfa_lane.sv $(RESET_HOLD_FAULT)/rtl/bfa_lane.sv
	$(call expect_fail,reset_hold,scripts/planted_bench.sh $(RESET_HOLD_FAULT)/rtl $(RESET_HOLD_FAULT)/work core_reset,\
		output beat without a cell)

# The core reset run on a copy of the RTL whose current stream closes with the first stage of
# the reset tree. No held beat can then move at the edge after the reset edge, and the run must
# fail on its check that held beats moved at both edges.
RESET_MOVED_FAULT := $(FAULTS_DIR)/reset_moved

.PHONY: reset-moved-fault
reset-moved-fault:
	@rm -rf $(RESET_MOVED_FAULT)
	@mkdir -p $(RESET_MOVED_FAULT)/rtl
	cp rtl/*.sv $(RESET_MOVED_FAULT)/rtl/
	$(PYTHON) scripts/plant_fault.py stream_closed_early rtl/soracte_bfa.sv $(RESET_MOVED_FAULT)/rtl/soracte_bfa.sv
	$(call expect_fail,reset_moved,scripts/planted_bench.sh $(RESET_MOVED_FAULT)/rtl $(RESET_MOVED_FAULT)/work core_reset,\
		no held current beat moved at the reset edge or the one after it)

# MACRO CLOCK CHECK
# The low-power top's bench runs with a checker bound to every SRAM macro (verif/), which fails
# a macro clock edge in a cycle whose ce is low and a cycle with ce high that gets no edge. A run
# passes only with BENCH PASS, the checker's summary with no failure, every macro clocked and
# exit 0. MACRO_CLOCK_RUNS picks runs by their +test name; without it every run of the design
# file runs. Two fault runs feed the macro clock gates of one block, the north gather group or
# the embedding ring, with their enable one cycle late, and the check must fail there on a cycle
# with ce high and no macro clock edge. A third ties the ring's gate enables high, which clocks
# its macros in every cycle as the ungated tops do: the bench passes that, and the check must fail
# on an edge with ce low.
MACRO_CLOCK_DIR := $(CHECKS_DIR)/macro_clock
MACRO_CLOCK_FAULT := $(FAULTS_DIR)/macro_gate
MACRO_CLOCK_RUNS ?=
# macro_clock_run: output folder, more arguments
macro_clock_run = $(PYTHON) scripts/macro_clock_check.py --design $(TOP_DIR)/design.json \
	--simulate $(BENCH_CHECK) $(addprefix --run ,$(MACRO_CLOCK_RUNS)) --out $(1) $(2)

.PHONY: macro-clock-check macro-clock-check-fault macro-clock-check-netlist
macro-clock-check:
	@test "$(VARIANT)" = lp || { echo "macro-clock-check: no VARIANT=lp given" >&2; exit 1; }
	$(MAKE) LEVEL=soracte_bfa GRADE=$(GRADE) VARIANT=lp lp_design
	$(call macro_clock_run,$(MACRO_CLOCK_DIR)/rtl)

macro-clock-check-fault:
	@test "$(VARIANT)" = lp || { echo "macro-clock-check-fault: no VARIANT=lp given" >&2; exit 1; }
	$(MAKE) LEVEL=soracte_bfa GRADE=$(GRADE) VARIANT=lp lp_design
	@rm -rf $(MACRO_CLOCK_FAULT)
	@mkdir -p $(MACRO_CLOCK_FAULT)/gather $(MACRO_CLOCK_FAULT)/ring $(MACRO_CLOCK_FAULT)/open
	$(PYTHON) scripts/plant_fault.py late_macro_gate $(TOP_DIR)/src/rtl/bfa_gather_north.sv \
		$(MACRO_CLOCK_FAULT)/gather/bfa_gather_north.sv
	$(PYTHON) scripts/plant_fault.py late_macro_gate $(TOP_DIR)/src/rtl/bfa_emb_ring.sv \
		$(MACRO_CLOCK_FAULT)/ring/bfa_emb_ring.sv
	$(PYTHON) scripts/plant_fault.py open_macro_gate $(TOP_DIR)/src/rtl/bfa_emb_ring.sv \
		$(MACRO_CLOCK_FAULT)/open/bfa_emb_ring.sv
	$(call expect_fail,macro_clock_gather,$(call macro_clock_run,$(MACRO_CLOCK_FAULT)/gather_runs,\
		--rtl-dir $(MACRO_CLOCK_FAULT)/gather),ce_high_gets_edge failed at bfa_tb.dut.u_gather.u_north)
	$(call expect_fail,macro_clock_ring,$(call macro_clock_run,$(MACRO_CLOCK_FAULT)/ring_runs,\
		--rtl-dir $(MACRO_CLOCK_FAULT)/ring),ce_high_gets_edge failed at bfa_tb.dut.u_emb_ring)
	$(call expect_fail,macro_clock_open,$(call macro_clock_run,$(MACRO_CLOCK_FAULT)/open_runs,\
		--rtl-dir $(MACRO_CLOCK_FAULT)/open),edge_needs_ce failed at bfa_tb.dut.u_emb_ring)
	@! grep -q "^BENCH FAIL" $(MACRO_CLOCK_FAULT)/open_runs/*/*.log || \
		{ echo "macro-clock-check-fault: the bench itself failed with the gates open" >&2; exit 1; }

# The same runs on the low-power top's routed netlist and the lane's netlist
macro-clock-check-netlist:
	@test "$(VARIANT)" = lp || { echo "macro-clock-check-netlist: no VARIANT=lp given" >&2; exit 1; }
	$(MAKE) LEVEL=soracte_bfa GRADE=$(GRADE) VARIANT=lp lp_design
	$(call macro_clock_run,$(MACRO_CLOCK_DIR)/netlist,--netlist $(TOP_DIR)/final.v --block $(LANE_DIR)/final.v)

# POWER BY PART
# The top's sign-off power split into the SRAMs' clock pins, their fixed share, their other pins,
# the lanes, the clock tree and gates, registers, hold and repair buffers and other logic. The
# clock pins' share is measured in a power session of its own on the sign-off run's inputs, with
# the SRAM clock pins idle. The parts must add up to sign-off's total.
.PHONY: power-parts power-parts-fault
power-parts:
	$(PYTHON) scripts/power_parts.py $(SIGNOFF_TOP) --lane-report $(SIGNOFF_LANE)/report.json \
		--work $(CHECKS_DIR)/power_parts --out $(CHECKS_DIR)/power_parts.rst

power-parts-fault:
	@mkdir -p $(FAULTS_DIR)/power
	$(PYTHON) scripts/plant_fault.py power_row_cut $(SIGNOFF_TOP)/power/instances.tsv \
		$(FAULTS_DIR)/power/instances.tsv fakeram_256x64
	$(call expect_fail,power_parts,$(PYTHON) scripts/power_parts.py $(SIGNOFF_TOP) \
		--instances $(FAULTS_DIR)/power/instances.tsv --work $(FAULTS_DIR)/power,the parts add up to)

# SPARE CELLS
# The spare-cell table of each level, written from its final DEF, and the check of its spares
# against their requirement. The lane's fault run takes one cluster's flop out and reads a DEF
# that does not exist; the top's moves one spare input onto the next cluster's tie net.
SPARES_DIR := $(CHECKS_DIR)/spares
SPARE_FAULTS := $(FAULTS_DIR)/spares
SPARE_LEFS_bfa_lane := $(CELL_LEFS)
SPARE_LEFS_soracte_bfa := $(CELL_LEFS) $(SRAM_LEFS) $(LANE_LEF)
SPARE_LEFS_bfa_lane_1500 := $(CELL_LEFS)
SPARE_LEFS_soracte_bfa_1500 := $(CELL_LEFS) $(SRAM_LEFS) $(BUILD)/bfa_lane_1500/views/bfa_lane.lef
SPARE_LEFS_soracte_bfa_lp := $(SPARE_LEFS_soracte_bfa)
SPARE_LEFS_soracte_bfa_1500_lp := $(SPARE_LEFS_soracte_bfa_1500)
SPARE_TABLES := $(addprefix spare-table-,$(if $(VARIANT),soracte_bfa$(TOP_SUFFIX),\
	$(if $(GRADE),bfa_lane_$(GRADE) soracte_bfa_$(GRADE),$(LEVELS))))
SPARE_TABLE_FAULTS := $(addprefix spare-table-fault-,$(LEVELS))

# spare_run: level, DEF, extra arguments
spare_run = $(PYTHON) scripts/spare_table.py --def $(2) --lef $(SPARE_LEFS_$(1)) $(3)

.PHONY: spare-tables spare-tables-fault $(addprefix spare-table-,$(LEVELS) $(GRADE_LEVELS) soracte_bfa_lp soracte_bfa_1500_lp) \
	$(SPARE_TABLE_FAULTS)
spare-tables: $(SPARE_TABLES)
spare-tables-fault: $(SPARE_TABLE_FAULTS)

$(addprefix spare-table-,$(LEVELS) $(GRADE_LEVELS) soracte_bfa_lp soracte_bfa_1500_lp): spare-table-%:
	@mkdir -p $(SPARES_DIR)
	$(call spare_run,$*,$(BUILD)/$*/final.def,--out $(SPARES_DIR)/$*_spares.csv $(SPARE_USED_$*))

spare-table-fault-bfa_lane:
	@mkdir -p $(SPARE_FAULTS)
	$(PYTHON) scripts/plant_fault.py spare_flop_removed $(LANE_DIR)/final.def $(SPARE_FAULTS)/no_flop.def 3
	$(call expect_fail,spares_flop,$(call spare_run,bfa_lane,$(SPARE_FAULTS)/no_flop.def),cluster 003 holds no scan flop)
	$(call expect_fail,spares_no_def,$(call spare_run,bfa_lane,$(SPARE_FAULTS)/none.def),cannot run: no file)

spare-table-fault-soracte_bfa:
	@mkdir -p $(SPARE_FAULTS)
	$(PYTHON) scripts/plant_fault.py spare_input_moved $(TOP_DIR)/final.def $(SPARE_FAULTS)/moved_input.def \
		"spare_c010_nand0 A,spare_c011_hi"
	$(call expect_fail,spares_input,$(call spare_run,soracte_bfa,$(SPARE_FAULTS)/moved_input.def),\
		spare_c010_nand0 A is on spare_c011_hi)

# WORST PATHS
# The five worst setup paths at SS and hold paths at FF in func, of the lane alone, of the top
# with the lanes as their timing views, and flat from the flat timing sessions. One session a
# level and corner.
PATHS_DIR = $(CHECKS_DIR)/paths$(if $(filter signoff,$(PATHS_EXTRACTION)),_signoff)
PATHS_SESSIONS := bfa_lane_SS bfa_lane_FF soracte_bfa_SS soracte_bfa_FF
PATHS_DELAY_SS := max
PATHS_DELAY_FF := min
PATHS_LIBS_bfa_lane_SS := $(SLOW_LIBS)
PATHS_LIBS_bfa_lane_FF := $(FAST_LIBS)
PATHS_LIBS_soracte_bfa_SS := $(SLOW_LIBS) $(SRAM_LIBS) $(LANE_DIR)/views/bfa_lane_slow.lib
PATHS_LIBS_soracte_bfa_FF := $(FAST_LIBS) $(SRAM_LIBS) $(LANE_DIR)/views/bfa_lane_fast.lib

# Parasitics from the flow's extraction, or with PATHS_EXTRACTION=signoff from the last sign-off
# run of each level, whose own extraction ranks the wire-bound paths as its verdict does.
PATHS_EXTRACTION ?= flow
paths_spef = $(if $(filter signoff,$(PATHS_EXTRACTION)),$(BUILD)/signoff/$(1)/parasitics/$(2).spef,$(3)/final.spef)

# paths_run: level, corner, level folder
paths_run = PATHS_TOP=$(1) PATHS_LIBS="$(PATHS_LIBS_$(1)_$(2))" PATHS_NETLIST=$(3)/final.v \
	PATHS_SPEF=$(call paths_spef,$(1),$(2),$(3)) PATHS_SDC=constraints/$(1).sdc PATHS_DELAY=$(PATHS_DELAY_$(2)) \
	PATHS_OUT=$@ sta -no_init -no_splash -exit scripts/worst_paths.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

$(PATHS_DIR)/bfa_lane_%.json: $(LANE_DIR)/final.v $(LANE_DIR)/final.spef constraints/bfa_lane.sdc \
	scripts/worst_paths.tcl
	@mkdir -p $(@D)
	$(call paths_run,bfa_lane,$*,$(LANE_DIR))

$(PATHS_DIR)/soracte_bfa_%.json: $(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(LANE_DIR)/views/bfa_lane_slow.lib \
	$(LANE_DIR)/views/bfa_lane_fast.lib constraints/soracte_bfa.sdc scripts/worst_paths.tcl
	@mkdir -p $(@D)
	$(call paths_run,soracte_bfa,$*,$(TOP_DIR))

.PHONY: worst-paths
worst-paths: $(foreach session,$(PATHS_SESSIONS),$(PATHS_DIR)/$(session).json) \
	$(CHECKS_DIR)/flat/func_SS.txt $(CHECKS_DIR)/flat/func_FF.txt
	@rm -f $(PATHS_DIR)/paths.txt
	$(PYTHON) scripts/worst_paths.py --out $(PATHS_DIR)/paths.txt \
		--section bfa_lane setup SS $(PATHS_DIR)/bfa_lane_SS.json \
		--section bfa_lane hold FF $(PATHS_DIR)/bfa_lane_FF.json \
		--section soracte_bfa setup SS $(PATHS_DIR)/soracte_bfa_SS.json \
		--section soracte_bfa hold FF $(PATHS_DIR)/soracte_bfa_FF.json \
		--section flat setup SS $(CHECKS_DIR)/flat/func_SS.txt.setup.json \
		--section flat hold FF $(CHECKS_DIR)/flat/func_FF.txt.hold.json

# MACRO PATHS
# Each SRAM's clock, its lead over the registers that drive it, the worst path into its inputs
# with the hold buffers on them, its clock gate and the path into the gate's enable, and the
# paths into the registers that drive the ce pins. Setup at SS and hold at FF in func, one
# session a corner, on the flow's parasitics.
MACROS_DIR := $(CHECKS_DIR)/macros
.PHONY: macro-paths
macro-paths: $(MACROS_DIR)/SS.txt $(MACROS_DIR)/FF.txt
	@cat $^

$(MACROS_DIR)/%.txt: $(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(LANE_DIR)/views/bfa_lane_slow.lib \
	$(LANE_DIR)/views/bfa_lane_fast.lib constraints/soracte_bfa.sdc scripts/macro_paths.tcl
	@mkdir -p $(@D)
	MACRO_LIBS="$(PATHS_LIBS_soracte_bfa_$*)" MACRO_NETLIST=$(TOP_DIR)/final.v MACRO_SPEF=$(TOP_DIR)/final.spef \
		MACRO_SDC=constraints/soracte_bfa.sdc MACRO_DELAY=$(PATHS_DELAY_$*) MACRO_LABEL=$(notdir $(TOP_DIR))_$* \
		MACRO_OUT=$@ sta -no_init -no_splash -exit scripts/macro_paths.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

# PORT PATHS
# The worst path from each group of the top's input ports, setup at SS and hold at FF in func,
# with its hold buffers and the offset of its capture clock from the mean arrival that the
# budgets count from. One session a corner, on the flow's parasitics.
PORTS_DIR := $(CHECKS_DIR)/ports
.PHONY: port-paths
port-paths: $(PORTS_DIR)/SS.txt $(PORTS_DIR)/FF.txt
	@cat $^

$(PORTS_DIR)/%.txt: $(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(LANE_DIR)/views/bfa_lane_slow.lib \
	$(LANE_DIR)/views/bfa_lane_fast.lib constraints/soracte_bfa.sdc scripts/port_paths.tcl
	@mkdir -p $(@D)
	PORTS_LIBS="$(PATHS_LIBS_soracte_bfa_$*)" PORTS_NETLIST=$(TOP_DIR)/final.v PORTS_SPEF=$(TOP_DIR)/final.spef \
		PORTS_SDC=constraints/soracte_bfa.sdc PORTS_DELAY=$(PATHS_DELAY_$*) PORTS_LABEL=$(notdir $(TOP_DIR))_$* \
		PORTS_OUT=$@ sta -no_init -no_splash -exit scripts/port_paths.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

# SLACK CORRELATION
# Two timings of the flow against sign-off's, on the worst setup endpoints at SS and hold
# endpoints at FF in func of the last sign-off run of each level. (a) OpenROAD on the flow's
# final.spef, one session a level and corner with the libraries of the worst paths, measures
# the extraction alone. (b) The layout tool's session of the final report, one a level, gives
# the flow's final slack. A difference beyond the aim is reported, not failed; the target
# fails only where it cannot compare, a sign-off run of another final DEF included.
# SIGNOFF_LANE and SIGNOFF_TOP name other sign-off folders, such as those of a run with --only.
CORR_DIR := $(CHECKS_DIR)/correlation
CORR_SESSIONS := bfa_lane_SS bfa_lane_FF soracte_bfa_SS soracte_bfa_FF
CORR_FILES := $(foreach session,$(CORR_SESSIONS),$(CORR_DIR)/$(session).txt $(CORR_DIR)/final_$(session).txt)
CORR_COUNT ?= 20
# The grade's lane is laid out with its tied inputs split, so its aim is tighter.
CORR_AIM_PS ?= $(if $(GRADE),1,3)
CORR_THREADS ?= 4
SIGNOFF_DIR ?= $(BUILD)/signoff
SIGNOFF_LANE ?= $(SIGNOFF_DIR)/bfa_lane$(GRADE_SUFFIX)
SIGNOFF_TOP ?= $(SIGNOFF_DIR)/soracte_bfa$(TOP_SUFFIX)

# CLOCK CROSSINGS
# The worst setup and hold slack of the register paths between core_clk and axi_clk, both ways,
# and from them how much later or earlier axi_clk may reach its pin than core_clk. Chip timing
# cannot check this, since the timing views hold no path between the clocks. One session a
# corner, on the parasitics of the top's last sign-off run.
CROSS_DIR := $(CHECKS_DIR)/crossings
.PHONY: crossing-paths
crossing-paths: $(CROSS_DIR)/SS.txt $(CROSS_DIR)/FF.txt
	@grep -h axi_clk_later $^

$(CROSS_DIR)/%.txt: $(TOP_DIR)/final.v $(SIGNOFF_TOP)/parasitics/%.spef $(LANE_DIR)/views/bfa_lane_slow.lib \
	$(LANE_DIR)/views/bfa_lane_fast.lib constraints/soracte_bfa.sdc scripts/crossing_paths.tcl
	@mkdir -p $(@D)
	CROSS_LIBS="$(PATHS_LIBS_soracte_bfa_$*)" CROSS_NETLIST=$(TOP_DIR)/final.v \
		CROSS_SPEF=$(SIGNOFF_TOP)/parasitics/$*.spef CROSS_SDC=constraints/soracte_bfa.sdc \
		CROSS_LABEL=$(notdir $(TOP_DIR))_$* CROSS_OUT=$@ sta -no_init -no_splash -exit scripts/crossing_paths.tcl \
		> $@.log 2>&1 || { tail -5 $@.log; exit 1; }

CORR_LEFS_bfa_lane := $(TECH_LEF) $(CELL_LEFS)
CORR_LEFS_soracte_bfa := $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(LANE_LEF)

# corr_run: level, corner, level folder, output
corr_run = CORR_LEFS="$(CORR_LEFS_$(1))" CORR_DEF=$(3)/final.def CORR_LIBS="$(PATHS_LIBS_$(1)_$(2))" \
	CORR_SPEF=$(3)/final.spef CORR_SDC=constraints/$(1).sdc CORR_DELAY=$(PATHS_DELAY_$(2)) CORR_OUT=$(4) \
	openroad -no_init -no_splash -threads $(CORR_THREADS) -exit scripts/slack_correlation.tcl > $(4).log 2>&1 || \
	{ tail -5 $(4).log; exit 1; }

# final_slack_run: level, folder of final.odb and final.spef, output prefix, variant
final_slack_run = $(MAKE) --no-print-directory LEVEL=$(1) VARIANT=$(4) PNR_THREADS=$(CORR_THREADS) final_slack \
	FINAL_SLACK_DIR=$(2) FINAL_SLACK_OUT=$(3)

# correlation_run: sessions folder, sign-off folder of each level, extra arguments
correlation_run = $(PYTHON) scripts/slack_correlation.py --count $(CORR_COUNT) --aim $(CORR_AIM_PS) \
	--level bfa_lane $(LANE_DIR)/final.def $(1)/bfa_lane_SS.txt $(1)/bfa_lane_FF.txt \
		$(1)/final_bfa_lane_SS.txt $(1)/final_bfa_lane_FF.txt $(2) \
	--level soracte_bfa $(TOP_DIR)/final.def $(1)/soracte_bfa_SS.txt $(1)/soracte_bfa_FF.txt \
		$(1)/final_soracte_bfa_SS.txt $(1)/final_soracte_bfa_FF.txt $(3) $(4)

$(CORR_DIR)/bfa_lane_%.txt: $(LANE_DIR)/final.def $(LANE_DIR)/final.spef constraints/bfa_lane.sdc \
	scripts/slack_correlation.tcl
	@mkdir -p $(@D)
	$(call corr_run,bfa_lane,$*,$(LANE_DIR),$@)

$(CORR_DIR)/soracte_bfa_%.txt: $(TOP_DIR)/final.def $(TOP_DIR)/final.spef $(LANE_LEF) \
	$(LANE_DIR)/views/bfa_lane_slow.lib $(LANE_DIR)/views/bfa_lane_fast.lib constraints/soracte_bfa.sdc \
	scripts/slack_correlation.tcl
	@mkdir -p $(@D)
	$(call corr_run,soracte_bfa,$*,$(TOP_DIR),$@)

$(CORR_DIR)/final_bfa_lane_SS.txt $(CORR_DIR)/final_bfa_lane_FF.txt: $(LANE_DIR)/final.odb \
	$(LANE_DIR)/final.spef constraints/bfa_lane.sdc flow/bfa_lane_settings.tcl flow/common.tcl scripts/final_slack.tcl
	$(call final_slack_run,bfa_lane,$(LANE_DIR),$(CORR_DIR)/final_bfa_lane,)

$(CORR_DIR)/final_soracte_bfa_SS.txt $(CORR_DIR)/final_soracte_bfa_FF.txt: $(TOP_DIR)/final.odb \
	$(TOP_DIR)/final.spef constraints/soracte_bfa.sdc flow/soracte_bfa_settings.tcl flow/common.tcl \
	scripts/final_slack.tcl $(LANE_LEF) $(LANE_DIR)/views/bfa_lane_slow.lib $(LANE_DIR)/views/bfa_lane_fast.lib
	$(call final_slack_run,soracte_bfa,$(TOP_DIR),$(CORR_DIR)/final_soracte_bfa,$(VARIANT))

.PHONY: slack-correlation slack-correlation-fault
slack-correlation: $(CORR_FILES)
	$(call correlation_run,$(CORR_DIR),$(SIGNOFF_LANE),$(SIGNOFF_TOP),--out $(CORR_DIR)/correlation.txt)

# The comparison must fail on a sign-off slack line cut short, on an endpoint that the flow
# does not time, on a sign-off run of another layout, on a missing sign-off folder and on a
# final timing session that did not finish. The lane's final timing session must fail on a
# SPEF cut short.
CORR_FAULTS := $(FAULTS_DIR)/correlation
slack-correlation-fault: $(CORR_FILES)
	@rm -rf $(CORR_FAULTS)
	@mkdir -p $(CORR_FAULTS)/unfinished $(CORR_FAULTS)/spef
	cp $(CORR_FILES) $(CORR_FAULTS)/unfinished/
	sed -i '$$d' $(CORR_FAULTS)/unfinished/final_bfa_lane_SS.txt
	$(call expect_fail,correlation_unfinished,$(call correlation_run,$(CORR_FAULTS)/unfinished,$(SIGNOFF_LANE),\
		$(SIGNOFF_TOP)),final_bfa_lane_SS.txt: the session did not finish)
	cp $(LANE_DIR)/final.odb $(CORR_FAULTS)/spef/
	$(PYTHON) scripts/plant_fault.py spef_cut $(LANE_DIR)/final.spef $(CORR_FAULTS)/spef/final.spef
	$(call expect_fail,correlation_final_spef,\
		$(call final_slack_run,bfa_lane,$(CORR_FAULTS)/spef,$(CORR_FAULTS)/spef/final_bfa_lane,),the session on .* failed)
	@for kind in cut renamed moved; do \
		mkdir -p $(CORR_FAULTS)/$$kind/timing/func/SS $(CORR_FAULTS)/$$kind/timing/func/FF; \
		cp $(SIGNOFF_LANE)/report.json $(CORR_FAULTS)/$$kind/; \
		cp $(SIGNOFF_LANE)/timing/func/FF/sta.tsv $(CORR_FAULTS)/$$kind/timing/func/FF/; \
	done
	$(PYTHON) scripts/plant_fault.py signoff_slack $(SIGNOFF_LANE)/timing/func/SS/sta.tsv \
		$(CORR_FAULTS)/cut/timing/func/SS/sta.tsv cut
	$(PYTHON) scripts/plant_fault.py signoff_slack $(SIGNOFF_LANE)/timing/func/SS/sta.tsv \
		$(CORR_FAULTS)/renamed/timing/func/SS/sta.tsv renamed
	cp $(SIGNOFF_LANE)/timing/func/SS/sta.tsv $(CORR_FAULTS)/moved/timing/func/SS/
	$(PYTHON) scripts/plant_fault.py signoff_layout $(SIGNOFF_LANE)/report.json $(CORR_FAULTS)/moved/report.json
	$(call expect_fail,correlation_cut,$(call correlation_run,$(CORR_DIR),$(CORR_FAULTS)/cut,\
		$(SIGNOFF_TOP)),unread slack line)
	$(call expect_fail,correlation_renamed,$(call correlation_run,$(CORR_DIR),$(CORR_FAULTS)/renamed,\
		$(SIGNOFF_TOP)),is not in the flow)
	$(call expect_fail,correlation_moved,$(call correlation_run,$(CORR_DIR),$(CORR_FAULTS)/moved,\
		$(SIGNOFF_TOP)),judged another layout)
	$(call expect_fail,correlation_missing,$(call correlation_run,$(CORR_DIR),$(SIGNOFF_LANE),\
		$(CORR_FAULTS)/none),no sign-off report)
endif

# DRC WINDOWS
# The deck runs on a draw of windows. The union of the draws given (sign-off output folders of
# drc runs with their own --seed) over the top's GDS, with what the never-drawn windows hold.
ifeq ($(LEVEL),)
DRC_DRAWS ?= $(BUILD)/signoff/soracte_bfa$(TOP_SUFFIX) \
	$(patsubst %/,%,$(sort $(wildcard $(BUILD)/drc_draws$(TOP_SUFFIX)/seed*/)))
.PHONY: drc-windows drc-windows-fault
drc-windows:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON_EXE) scripts/drc_windows.py --gds $(TOP_DIR)/final.gds $(addprefix --macro-lef ,$(SRAM_LEFS)) \
		--out $(CHECKS_DIR)/drc_windows.txt $(DRC_DRAWS)

drc-windows-fault:
	@mkdir -p $(FAULTS_DIR)/no_drc
	echo '{"checks": {}}' > $(FAULTS_DIR)/no_drc/report.json
	$(call expect_fail,drc_windows,$(PYTHON_EXE) scripts/drc_windows.py --gds $(TOP_DIR)/final.gds \
		--out $(FAULTS_DIR)/drc_windows.txt $(FAULTS_DIR)/no_drc,has no drc check)
endif

# PICTURES
# The floorplan, placement and congestion pictures of the documents, drawn from the top's final
# DEF without its wires and from its database after global routing.
ifeq ($(LEVEL),)
PICTURES_DIR := $(BUILD)/pictures
PICTURE_INPUTS := $(TOP_DIR)/final.def $(TOP_DIR)/groute.odb $(TOP_DIR)/reports/groute_congestion_final.rpt \
	$(LANE_LEF)
PICTURE_GROUPS := --group 'u_gather.u_north.*=banks 0 and 1' --group 'u_gather.u_south.*=banks 2 and 3' \
	--group 'u_emb_ring.*=embeddings'

.PHONY: pictures
pictures: $(PICTURE_INPUTS)
	@mkdir -p $(PICTURES_DIR)
	CONGESTION_DB=$(TOP_DIR)/groute.odb CONGESTION_OUT=$(PICTURES_DIR)/congestion.txt \
		$(call pnr_run,scripts/congestion_map.tcl) > $(PICTURES_DIR)/congestion_map.log 2>&1 || \
		{ tail -5 $(PICTURES_DIR)/congestion_map.log; exit 1; }
	$(PYTHON_EXE) scripts/pictures.py --def $(TOP_DIR)/final.def --lef $(CELL_LEFS) $(SRAM_LEFS) $(LANE_LEF) \
		--sram fakeram_256x64 --block bfa_lane $(PICTURE_GROUPS) --small doc/floorplan_small.png \
		--placement doc/placement.png --congestion doc/congestion.png \
		--congestion-map $(PICTURES_DIR)/congestion.txt \
		--congestion-report $(TOP_DIR)/reports/groute_congestion_final.rpt
endif

# INTEGRATION TABLES
# Clock pins and insertion at each corner, scan chains, supply pins and the notch keep-out of
# the top, for the integration notes. The clock table takes one flat timing session a corner
# and the top's sign-off report, which must be of the layout built. The notch table fails where
# a drawn shape of the GDS reaches into the notch past the blockage of its layer.
ifeq ($(LEVEL),)
INTEGRATION_DIR := $(BUILD)/integration$(TOP_SUFFIX)
CLOCK_SESSIONS := $(CHECKS_DIR)/flat/func_SS.txt $(CHECKS_DIR)/flat/func_TT.txt $(CHECKS_DIR)/flat/func_FF.txt
TOP_REPORT := $(BUILD)/signoff/soracte_bfa$(TOP_SUFFIX)/report.json
# Both clocks run at 10 ns in the shift mode.
SHIFT_MHZ := 100

.PHONY: integration-tables clock-report scan-report grid-report notch-report
integration-tables: clock-report scan-report grid-report notch-report

clock-report: $(CLOCK_SESSIONS) $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_REPORT)
	$(PYTHON) scripts/clock_report.py --def $(TOP_DIR)/final.def --report $(TOP_REPORT) \
		--netlist $(TOP_DIR)/final.v --macro fakeram_256x64 --out $(INTEGRATION_DIR)/clocks.rst $(CLOCK_SESSIONS)

scan-report: $(TOP_DIR)/final.v $(LANE_DIR)/final.v
	$(PYTHON) scripts/scan_report.py --top soracte_bfa --netlist $(TOP_DIR)/final.v --block $(LANE_DIR)/final.v \
		--shift-mhz $(SHIFT_MHZ) --out $(INTEGRATION_DIR)/scan.rst

grid-report: $(TOP_DIR)/final.def
	$(PYTHON) scripts/grid_report.py --def $(TOP_DIR)/final.def --out $(INTEGRATION_DIR)/grid.rst

notch_run = $(PYTHON_EXE) scripts/notch_report.py --def $(TOP_DIR)/final.def --gds $(1) \
	--layers $(KLAYOUT_TECH:.lyt=.lyp) --out $(2)

notch-report: $(TOP_DIR)/final.def $(TOP_DIR)/final.gds
	$(call notch_run,$(TOP_DIR)/final.gds,$(INTEGRATION_DIR)/notch.rst)

# The notch report on a copy of the GDS with a square of M2 just inside the notch
.PHONY: notch-report-fault
notch-report-fault: $(TOP_DIR)/final.def $(TOP_DIR)/final.gds
	@mkdir -p $(FAULTS_DIR)
	$(PYTHON_EXE) scripts/plant_fault.py notch_shape $(TOP_DIR)/final.gds $(FAULTS_DIR)/notch_shape.gds
	$(call expect_fail,notch_report,$(call notch_run,$(FAULTS_DIR)/notch_shape.gds,$(FAULTS_DIR)/notch.rst),\
		M2 has 1 pieces in the notch)
endif

# HAND-OFF VIEWS
# GDS, LEF, Liberty of each corner, netlists, parasitics, constraints, the SRAM map and the spare
# tables of the signed-off layout, collected from the level builds into one folder and read back
# there as the chip team reads them. handoff-check reads back an existing collection on its own,
# and each of its steps fails on a damaged copy of its input in handoff-faults.
ifeq ($(LEVEL),)
HANDOFF := $(BUILD)/handoff$(TOP_SUFFIX)
# The 709 ps top, GRADE=1500 the speed grade's top, VARIANT=lp the low-power top and both the
# grade's low-power top. The grade's constraints name its period.
HANDOFF_LEVEL := soracte_bfa$(TOP_SUFFIX)
HANDOFF_TOP_DIR ?= $(BUILD)/$(HANDOFF_LEVEL)
READBACK := $(HANDOFF)/readback
CORNERS := slow typical fast
CORNER_LIBS_slow := $(SLOW_LIBS) $(SRAM_LIBS)
CORNER_LIBS_typical := $(TYPICAL_LIBS) $(SRAM_LIBS)
CORNER_LIBS_fast := $(FAST_LIBS) $(SRAM_LIBS)

.PHONY: handoff handoff-collect handoff-check handoff-faults
handoff: $(HANDOFF_LEVEL)
	$(MAKE) LEVEL=soracte_bfa GRADE= VARIANT= views
	$(MAKE) LEVEL=soracte_bfa GRADE=$(GRADE) VARIANT=$(VARIANT) views
	$(MAKE) handoff-collect
	$(MAKE) handoff-check

# The abstract's obstructions end at the notch edges on every layer, so the output pins on those
# edges face the free notch and the LEF goes as the views step wrote it.
handoff-collect: spare-table-$(notdir $(LANE_DIR)) spare-table-$(notdir $(HANDOFF_TOP_DIR))
	@mkdir -p $(HANDOFF)
	cp $(HANDOFF_TOP_DIR)/final.gds $(HANDOFF)/soracte_bfa.gds
	cp $(HANDOFF_TOP_DIR)/views/soracte_bfa.lef $(HANDOFF)/soracte_bfa.lef
	for corner in $(CORNERS); do cp $(HANDOFF_TOP_DIR)/views/soracte_bfa_$$corner.lib $(HANDOFF)/; done
	cp $(HANDOFF_TOP_DIR)/final.v $(HANDOFF)/soracte_bfa.v
	cp $(LANE_DIR)/final.v $(HANDOFF)/bfa_lane.v
	cp $(HANDOFF_TOP_DIR)/final.spef $(HANDOFF)/soracte_bfa.spef
	cp $(LANE_DIR)/final.spef $(HANDOFF)/bfa_lane.spef
	$(if $(GRADE),echo 'set ::CORE_PERIOD_PS $(CORE_PERIOD_PS)' > $(HANDOFF)/soracte_bfa.sdc,: > $(HANDOFF)/soracte_bfa.sdc)
	cat constraints/soracte_bfa.sdc >> $(HANDOFF)/soracte_bfa.sdc
	$(PYTHON) scripts/sram_map.py --def $(HANDOFF_TOP_DIR)/final.def --lef $(SRAM_LEFS) \
		--out $(HANDOFF)/soracte_bfa_sram_map.csv
	cp $(SPARES_DIR)/$(notdir $(LANE_DIR))_spares.csv $(HANDOFF)/bfa_lane_spares.csv
	cp $(SPARES_DIR)/$(notdir $(HANDOFF_TOP_DIR))_spares.csv $(HANDOFF)/soracte_bfa_spares.csv

# READ-BACK
# Every step runs, and the summary fails unless each step gave its own PASS.
READBACK_STEPS := lef lef-pins liberty netlists gds sram spares
READBACK_LOGS := lef=$(READBACK)/lef.log lef_pins=$(READBACK)/lef_pins.log liberty=$(READBACK)/liberty.log:$(READBACK)/liberty.txt \
	netlists=$(READBACK)/netlists.log spef=$(READBACK)/netlists.log gds=$(READBACK)/gds.log \
	sram_shapes=$(READBACK)/sram_shapes.log sram_map=$(READBACK)/sram_map.log spares=$(READBACK)/spares.log

.PHONY: $(addprefix readback-,$(READBACK_STEPS))
handoff-check:
	@rm -rf $(READBACK)
	@mkdir -p $(READBACK)
	$(MAKE) --no-print-directory -k -j 4 $(addprefix readback-,$(READBACK_STEPS)) || true
	$(PYTHON) scripts/readback_summary.py --out $(HANDOFF)/readback.txt $(READBACK_LOGS)

# lef_run: LEF
lef_run = openroad -python -exit scripts/handoff_lef.py --lef $(1) --def $(HANDOFF_TOP_DIR)/final.def --tech $(TECH_LEF) \
	--cells $(CELL_LEFS) --macros $(SRAM_LEFS) $(LANE_LEF) --settings flow/soracte_bfa_settings.tcl \
	--doc doc/integration.rst

readback-lef:
	@mkdir -p $(READBACK)
	$(call lef_run,$(HANDOFF)/soracte_bfa.lef) > $(READBACK)/lef.log 2>&1 || { tail -5 $(READBACK)/lef.log; exit 1; }

# The pins of the top's LEF against the 709 ps top's, which every configuration shares
REFERENCE_LEF := $(BUILD)/soracte_bfa/views/soracte_bfa.lef
lef_pins_run = $(PYTHON) scripts/lef_pins_same.py --lef $(1) --reference $(REFERENCE_LEF)

readback-lef-pins:
	@mkdir -p $(READBACK)
	$(call lef_pins_run,$(HANDOFF)/soracte_bfa.lef) > $(READBACK)/lef_pins.log 2>&1 || \
		{ tail -5 $(READBACK)/lef_pins.log; exit 1; }

# Liberty against the block, one session a corner and view
TIMING_SESSIONS := $(foreach corner,$(CORNERS),$(READBACK)/timing/block_$(corner).txt $(READBACK)/timing/model_$(corner).txt)

$(READBACK)/timing/block_%.txt: $(HANDOFF)/soracte_bfa.v $(HANDOFF)/soracte_bfa.spef $(HANDOFF)/soracte_bfa.sdc \
		scripts/handoff_timing.tcl
	@mkdir -p $(@D)
	READBACK_VIEW=block READBACK_LIBS="$(CORNER_LIBS_$*) $(LANE_DIR)/views/bfa_lane_$*.lib" \
		READBACK_NETLIST=$(HANDOFF)/soracte_bfa.v READBACK_SPEF=$(HANDOFF)/soracte_bfa.spef \
		READBACK_SDC=$(HANDOFF)/soracte_bfa.sdc READBACK_OUT=$@ \
		sta -no_init -no_splash -exit scripts/handoff_timing.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

# model_run: corner, Liberty view, output
model_run = READBACK_VIEW=model READBACK_LIBS="$(CORNER_LIBS_$(1)) $(2)" READBACK_SDC=$(HANDOFF)/soracte_bfa.sdc \
	READBACK_OUT=$(3) sta -no_init -no_splash -exit scripts/handoff_timing.tcl > $(3).log 2>&1 || \
	{ tail -5 $(3).log; exit 1; }

$(READBACK)/timing/model_%.txt: $(HANDOFF)/soracte_bfa_%.lib $(HANDOFF)/soracte_bfa.sdc scripts/handoff_timing.tcl
	@mkdir -p $(@D)
	$(call model_run,$*,$<,$@)

readback-liberty: $(TIMING_SESSIONS)
	$(PYTHON) scripts/handoff_timing.py $(foreach corner,$(CORNERS),--corner $(corner) \
		$(READBACK)/timing/block_$(corner).txt $(READBACK)/timing/model_$(corner).txt) \
		--table $(READBACK)/liberty.txt > $(READBACK)/liberty.log 2>&1 || { cat $(READBACK)/liberty.log; exit 1; }

# Netlists and parasitics of both levels in one session
# netlists_run: top netlist, lane SPEF, output
netlists_run = READBACK_LIBS="$(CORNER_LIBS_slow)" READBACK_TOP=soracte_bfa \
	READBACK_NETLISTS="$(HANDOFF)/bfa_lane.v $(1)" READBACK_SPEF=$(HANDOFF)/soracte_bfa.spef \
	READBACK_BLOCKS="bfa_lane $(2)" READBACK_OUT=$(3) \
	sta -no_init -no_splash -exit scripts/handoff_netlists.tcl > $(3).log 2>&1 || { tail -5 $(3).log; exit 1; }
NETLISTS_JUDGE := $(PYTHON) scripts/handoff_netlists.py --lef $(CELL_LEFS) --block bfa_lane=2

readback-netlists:
	@mkdir -p $(READBACK)
	$(call netlists_run,$(HANDOFF)/soracte_bfa.v,$(HANDOFF)/bfa_lane.spef,$(READBACK)/netlists.txt)
	$(NETLISTS_JUDGE) $(READBACK)/netlists.txt > $(READBACK)/netlists.log 2>&1 || { cat $(READBACK)/netlists.log; exit 1; }

readback-gds:
	@mkdir -p $(READBACK)
	$(PYTHON_EXE) scripts/handoff_gds.py --def $(HANDOFF_TOP_DIR)/final.def --block bfa_lane=$(LANE_DIR)/final.gds \
		--reference fakeram_256x64 $(HANDOFF)/soracte_bfa.gds > $(READBACK)/gds.log 2>&1 || { cat $(READBACK)/gds.log; exit 1; }
	$(PYTHON_EXE) scripts/sram_shapes.py $(SHAPES) $(HANDOFF)/soracte_bfa.v $(HANDOFF)/bfa_lane.v \
		$(HANDOFF)/soracte_bfa.gds > $(READBACK)/sram_shapes.log 2>&1 || { cat $(READBACK)/sram_shapes.log; exit 1; }

SRAM_MAP := $(PYTHON) scripts/sram_map.py --lef $(SRAM_LEFS)

readback-sram:
	@mkdir -p $(READBACK)
	$(SRAM_MAP) --def $(HANDOFF_TOP_DIR)/final.def --collected $(HANDOFF)/soracte_bfa_sram_map.csv --doc doc/integration.rst \
		--table $(READBACK)/sram_map.rst > $(READBACK)/sram_map.log 2>&1 || { cat $(READBACK)/sram_map.log; exit 1; }

# Each collected spare table against its level's final DEF
# spares_readback: table of the lane, table of the top
spares_readback = $(PYTHON) scripts/spare_table.py --readback $(LANE_DIR)/final.def $(1) \
	$(if $(2),--readback $(HANDOFF_TOP_DIR)/final.def $(2))

readback-spares:
	@mkdir -p $(READBACK)
	$(call spares_readback,$(HANDOFF)/bfa_lane_spares.csv,$(HANDOFF)/soracte_bfa_spares.csv) \
		> $(READBACK)/spares.log 2>&1 || { cat $(READBACK)/spares.log; exit 1; }

# HAND-OFF FAULTS
# Each read-back step fails on a damaged copy of its input, for the reason planted. The LEF
# step's copy has an M4 obstruction in front of the notch's west pins.
HANDOFF_FAULTS := $(FAULTS_DIR)/handoff
.PHONY: readback-lef-pins-fault readback-lef-fault readback-lef-order-fault readback-lef-table-fault readback-liberty-fault \
	readback-netlists-fault readback-gds-fault readback-sram-fault readback-sram-doc-fault readback-spares-fault
handoff-faults: readback-lef-pins-fault readback-lef-fault readback-lef-order-fault readback-lef-table-fault readback-liberty-fault \
	readback-netlists-fault readback-gds-fault readback-sram-fault readback-sram-doc-fault readback-spares-fault

readback-lef-fault:
	@mkdir -p $(HANDOFF_FAULTS)
	$(PYTHON) scripts/plant_fault.py notch_obstruction $(HANDOFF)/soracte_bfa.lef $(HANDOFF_FAULTS)/obstructed.lef
	$(call expect_fail,handoff_lef,$(call lef_run,$(HANDOFF_FAULTS)/obstructed.lef),pins face the area)

readback-lef-pins-fault:
	@mkdir -p $(HANDOFF_FAULTS)
	$(PYTHON) scripts/plant_fault.py swapped_lef_pins $(HANDOFF)/soracte_bfa.lef $(HANDOFF_FAULTS)/swapped_pins.lef \
		"out_feat[4],out_feat[5]"
	$(call expect_fail,handoff_lef_pins,$(call lef_pins_run,$(HANDOFF_FAULTS)/swapped_pins.lef),\
		pin out_feat\[5\] differs from the reference)

readback-lef-order-fault:
	@mkdir -p $(HANDOFF_FAULTS)
	$(PYTHON) scripts/plant_fault.py swapped_lef_pins $(HANDOFF)/soracte_bfa.lef $(HANDOFF_FAULTS)/swapped.lef \
		"out_feat[4],out_feat[5]"
	$(call expect_fail,handoff_lef_order,$(call lef_run,$(HANDOFF_FAULTS)/swapped.lef),pin out_feat\[5\] is out of order)

# The collected LEF against a copy of the notes whose notch south row gives twice its pitch. The
# second --doc takes the place of the notes that lef_run names, since the read-back keeps the last.
readback-lef-table-fault:
	@mkdir -p $(HANDOFF_FAULTS)
	$(PYTHON) scripts/plant_fault.py pin_table_pitch doc/integration.rst $(HANDOFF_FAULTS)/pin_table.rst \
		"notch south" 0.288
	$(call expect_fail,handoff_lef_table,$(call lef_run,$(HANDOFF)/soracte_bfa.lef) --doc $(HANDOFF_FAULTS)/pin_table.rst,\
		notch south row gives M3 at 0.288 um)

readback-liberty-fault: $(READBACK)/timing/block_slow.txt
	@mkdir -p $(HANDOFF_FAULTS)
	$(PYTHON) scripts/plant_fault.py liberty_setup $(HANDOFF)/soracte_bfa_slow.lib $(HANDOFF_FAULTS)/soracte_bfa_slow.lib 50
	$(call model_run,slow,$(HANDOFF_FAULTS)/soracte_bfa_slow.lib,$(HANDOFF_FAULTS)/model_slow.txt)
	$(call expect_fail,handoff_liberty,$(PYTHON) scripts/handoff_timing.py --corner slow $< \
		$(HANDOFF_FAULTS)/model_slow.txt --table $(HANDOFF_FAULTS)/liberty.txt,slow prior setup: the model gives)

readback-netlists-fault:
	@mkdir -p $(HANDOFF_FAULTS)
	$(PYTHON) scripts/plant_fault.py unknown_cell $(HANDOFF)/soracte_bfa.v $(HANDOFF_FAULTS)/soracte_bfa.v
	$(PYTHON) scripts/plant_fault.py spef_net $(HANDOFF)/bfa_lane.spef $(HANDOFF_FAULTS)/bfa_lane.spef
	$(call netlists_run,$(HANDOFF_FAULTS)/soracte_bfa.v,$(HANDOFF_FAULTS)/bfa_lane.spef,$(HANDOFF_FAULTS)/netlists.txt)
	$(call expect_fail,handoff_netlists,$(NETLISTS_JUDGE) $(HANDOFF_FAULTS)/netlists.txt,no Liberty cell and no module)
	$(call expect_fail,handoff_spef,$(NETLISTS_JUDGE) $(HANDOFF_FAULTS)/netlists.txt,spef: read_spef: .* not found)

readback-gds-fault:
	@mkdir -p $(HANDOFF_FAULTS)
	$(PYTHON_EXE) scripts/plant_fault.py drawn_macro $(HANDOFF)/soracte_bfa.gds $(HANDOFF_FAULTS)/drawn.gds fakeram_256x64
	$(call expect_fail,handoff_gds,$(PYTHON_EXE) scripts/handoff_gds.py --def $(HANDOFF_TOP_DIR)/final.def \
		--block bfa_lane=$(LANE_DIR)/final.gds --reference fakeram_256x64 $(HANDOFF_FAULTS)/drawn.gds,where the kit draws none)

readback-sram-fault:
	@mkdir -p $(HANDOFF_FAULTS)
	$(PYTHON) scripts/plant_fault.py sram_master $(HANDOFF_TOP_DIR)/final.def $(HANDOFF_FAULTS)/other_sram.def fakeram_512x8
	$(call expect_fail,handoff_sram_map,$(SRAM_MAP) --def $(HANDOFF_FAULTS)/other_sram.def \
		--out $(HANDOFF_FAULTS)/sram_map.csv,another SRAM shape)

readback-sram-doc-fault:
	@mkdir -p $(HANDOFF_FAULTS)
	$(PYTHON) scripts/plant_fault.py doc_group doc/integration.rst $(HANDOFF_FAULTS)/integration.rst
	$(call expect_fail,handoff_sram_doc,$(SRAM_MAP) --def $(HANDOFF_TOP_DIR)/final.def \
		--doc $(HANDOFF_FAULTS)/integration.rst,the notes give group south band)

# The lane's collected table with its first spare moved by two sites and its last row left out
readback-spares-fault:
	@mkdir -p $(HANDOFF_FAULTS)
	$(PYTHON) scripts/plant_fault.py spare_table_damaged $(HANDOFF)/bfa_lane_spares.csv \
		$(HANDOFF_FAULTS)/bfa_lane_spares.csv
	$(call expect_fail,handoff_spares_moved,$(call spares_readback,$(HANDOFF_FAULTS)/bfa_lane_spares.csv),\
		is at ([0-9., ]*) [A-Z]* in the table)
	$(call expect_fail,handoff_spares_missing,$(call spares_readback,$(HANDOFF_FAULTS)/bfa_lane_spares.csv),\
		of the DEF is not in the table)
endif
