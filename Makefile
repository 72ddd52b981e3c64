include tools/tools.mk

DESIGN := scdma_fec
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SDC := constraints/$(DESIGN).sdc

SYNTH_DIR := build/synth
LAYOUT_DIR := build/layout
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(SDC)

# the reduced outline runs the same flow with FLOW_VARIANT=reduced, reading
# the base outline's scan order and the committed pin order
FLOW_VARIANT ?= base
export FLOW_VARIANT
BASE_DIR := build/layout
REDUCED_DIR := build/layout_reduced
PIN_ORDER := flow/pin_order.tsv
VARIANT_SUFFIX := $(if $(filter reduced,$(FLOW_VARIANT)),_reduced)$(if $(filter g125,$(FLOW_VARIANT)),_125)
SCAN_ORDER := $(if $(filter reduced,$(FLOW_VARIANT)),$(or $(FLOW_SCAN_ORDER),$(BASE_DIR)/reports/scan_order.tsv))

# every result of both outlines, from synthesis to the sign-off and the project's own checks
all: signoff views signoff-reduced signoff-125 views-125

.PHONY: all synth equiv equiv-synth floorplan scan pdn place cts route eco macro-metal1 gds views views-reduced handoff picture congestion measure power-sources signoff ci-flow early-def early sim clean-layout

# clock gates with a test enable from the registers' enables, two to eight
# bits a gate, timed against the gate's lead on its registers in the 106 MHz
# layouts; registers that the workload loads in nearly every clock, above the
# duty at which their gate pays, keep their multiplexer (specification, Clock
# gating); the grade passes its own
BUSY := u_ingress.head* u_rs.u_chien_forney.err3* u_rs.u_chien_forney.data3* u_rs.u_chien_forney.flags3* \
	u_rs.u_chien_forney.inv2* u_rs.u_chien_forney.omg2* u_rs.u_chien_forney.data2* u_rs.u_chien_forney.flags2* \
	u_rs.u_chien_forney.pair2* u_rs.u_chien_forney.pair3* u_rs.u_chien_forney.root2* u_rs.u_chien_forney.root3*
CLOCK_GATE := sg13g2_slgcp_1
CLOCK_GATE_BITS := 2:8
CLOCK_GATE_EXCEPT := $(BUSY)
CLOCK_GATE_LEAD := 820

# synthesis, with the level's constraints and any that synthesis alone reads
SYNTH_EXTRA_SDC := constraints/$(DESIGN)_synth.sdc

synth: $(NETLIST)

$(NETLIST): $(RTL) $(SDC) $(SYNTH_EXTRA_SDC) $(SYNTH_DEPS)
	$(call synthesize,$(SYNTH_DIR),$(RTL),$(SDC) $(SYNTH_EXTRA_SDC))

# synthesized netlist against the rtl
equiv-synth: $(NETLIST)
	$(call prove,$(SYNTH_DIR),$(DESIGN))

# the flow's last netlist, placed with scan stitched, against the rtl
equiv: $(LAYOUT_DIR)/4_place.def
	$(call prove_placed,$(RTL),$(LAYOUT_DIR)/4_place.v,build/equiv$(VARIANT_SUFFIX),$(DESIGN))

# layout through placement
floorplan: $(LAYOUT_DIR)/1_floorplan.odb
scan: $(LAYOUT_DIR)/2_scan.odb
pdn: $(LAYOUT_DIR)/3_pdn.odb
place: $(LAYOUT_DIR)/4_place.odb

$(LAYOUT_DIR)/1_floorplan.odb: $(NETLIST) flow/floorplan.tcl $(FLOW_COMMON) $(PIN_ORDER)
	$(call layout_step,floorplan,$(NETLIST),$(SDC),$(LAYOUT_DIR))

$(LAYOUT_DIR)/2_scan.odb: $(LAYOUT_DIR)/1_floorplan.odb flow/scan.tcl $(FLOW_COMMON) $(SCAN_ORDER)
	$(call layout_step,scan,$(NETLIST),$(SDC),$(LAYOUT_DIR))

$(LAYOUT_DIR)/3_pdn.odb: $(LAYOUT_DIR)/2_scan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(call layout_step,pdn,$(NETLIST),$(SDC),$(LAYOUT_DIR))

$(LAYOUT_DIR)/4_place.odb $(LAYOUT_DIR)/4_place.def $(LAYOUT_DIR)/4_place.v &: $(LAYOUT_DIR)/3_pdn.odb flow/place.tcl $(FLOW_COMMON)
	$(call layout_step,place,$(NETLIST),$(SDC),$(LAYOUT_DIR))

# clock tree, routing and the eco on the routed database
cts: $(LAYOUT_DIR)/5_cts.odb
route: $(LAYOUT_DIR)/6_route.odb
eco: $(LAYOUT_DIR)/6_final.def

$(LAYOUT_DIR)/5_cts.odb: $(LAYOUT_DIR)/4_place.odb flow/cts.tcl $(FLOW_COMMON)
	$(call layout_step,cts,$(NETLIST),$(SDC),$(LAYOUT_DIR))

$(LAYOUT_DIR)/6_route.odb: $(LAYOUT_DIR)/5_cts.odb flow/route.tcl $(FLOW_COMMON)
	$(call layout_step,route,$(NETLIST),$(SDC),$(LAYOUT_DIR))

$(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v &: $(LAYOUT_DIR)/6_route.odb flow/eco.tcl flow/macro_metal1.tcl $(FLOW_COMMON)
	$(call layout_step,eco,$(NETLIST),$(SDC),$(LAYOUT_DIR))

# no Metal1 wire nearer than the kit's wide-line spacing to a macro edge
macro-metal1: $(LAYOUT_DIR)/6_final.odb flow/macro_metal1.tcl
	$(call layout_step,macro_metal1,$(NETLIST),$(SDC),$(LAYOUT_DIR))
	grep "^macro_metal1:" $(LAYOUT_DIR)/macro_metal1.log

# layout stream with the kit's cells and srams
gds: $(LAYOUT_DIR)/6_final.gds

# stream in KLayout with the kit's layouts, each sram with its shipped cell tree
SRAM_MACROS := $(shell sed -n '/^set ::macros {/,/^}/p' flow/settings.tcl | grep -o 'RM_IHPSG13_[A-Za-z0-9_]*')
SRAM_LEFS = $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
STREAM_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(SRAM_LEFS)
PLATFORM_LYT := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt
PLATFORM_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

# a Python with the klayout module
PYTHON_EXE ?= python3

$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/6_final.def flow/stream.py flow/merge_srams.py
	$(PYTHON_EXE) flow/stream.py $< $@ $(PLATFORM_LYT) $(PLATFORM_MAP) \
	  $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds $(STREAM_LEFS) -- $(SRAM_MACROS) \
	  > $(LAYOUT_DIR)/stream.log 2>&1 || (tail -5 $(LAYOUT_DIR)/stream.log; rm -f $@; exit 1)
	grep -v "No mapping for purpose 'REGION'" $(LAYOUT_DIR)/stream.log

# picture of the routed layout
PICTURE := runs/layout$(VARIANT_SUFFIX).png

picture: $(PICTURE)

$(PICTURE): $(LAYOUT_DIR)/6_final.def flow/picture.tcl flow/settings.tcl
	mkdir -p $(dir $@)
	FLOW_OUT=$(LAYOUT_DIR) FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 || (tail -20 $(LAYOUT_DIR)/picture.log; exit 1)

# hand-off views: abstract, parasitics, timing models by corner, constraints by mode, netlist and stream
VIEWS_DIR := $(LAYOUT_DIR)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEWS := $(addprefix $(VIEWS_DIR)/$(DESIGN),.lef .spef .v .gds .spares.tsv) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN).$(mode).sdc)
VIEW_DEPS := $(LAYOUT_DIR)/6_final.odb flow/views.tcl $(FLOW_COMMON)

views: $(VIEWS)

$(VIEWS_DIR)/$(DESIGN).lef: $(VIEW_DEPS)
	$(call layout_view,lef,slow,func,$(LAYOUT_DIR),$(VIEWS_DIR)/lef.log)

$(VIEWS_DIR)/$(DESIGN).spef: $(VIEW_DEPS)
	$(call layout_view,spef,slow,func,$(LAYOUT_DIR),$(VIEWS_DIR)/spef.log)

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEW_DEPS)
	$(call layout_view,liberty,$*,func,$(LAYOUT_DIR),$(VIEWS_DIR)/liberty_$*.log)

$(VIEWS_DIR)/$(DESIGN).%.sdc: $(VIEW_DEPS)
	$(call layout_view,sdc,slow,$*,$(LAYOUT_DIR),$(VIEWS_DIR)/sdc_$*.log)

$(VIEWS_DIR)/$(DESIGN).v: $(LAYOUT_DIR)/6_final.v
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).gds: $(LAYOUT_DIR)/6_final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# spare cells for metal-only changes: instance, cell, place
$(VIEWS_DIR)/$(DESIGN).spares.tsv: $(LAYOUT_DIR)/6_final.def flow/spare_list.py flow/check_floorplan.py
	mkdir -p $(VIEWS_DIR)
	python3 flow/spare_list.py $< $@

# views of the reduced outline, its abstract held to the reduced die and pin order
# the reduced flow reads the base outline's scan order, so the base is scanned first
REDUCED_STRIP_SITES := $(shell sed -n 's/^set ::reduced_strip_sites \([0-9]*\)$$/\1/p' flow/settings.tcl)

views-reduced: $(BASE_DIR)/2_scan.odb flow/check_views.py
	$(MAKE) FLOW_VARIANT=reduced LAYOUT_DIR=$(REDUCED_DIR) views
	python3 flow/check_views.py $(REDUCED_DIR)/views/$(DESIGN).lef $(REDUCED_DIR)/6_final.def flow/pin_order.tsv --strip-sites $(REDUCED_STRIP_SITES)

# routed databases and views of both outlines and the grade in one folder, with a manifest
HANDOFF_DIR := build/handoff
HANDOFF_FILES := 6_final.odb 6_final.def $(addprefix views/,$(notdir $(VIEWS)))

handoff: views-reduced views-125 flow/manifest.py
	$(MAKE) FLOW_VARIANT=base LAYOUT_DIR=$(BASE_DIR) views
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/base $(HANDOFF_DIR)/reduced $(HANDOFF_DIR)/base_125
	cp $(addprefix $(BASE_DIR)/,$(HANDOFF_FILES)) $(HANDOFF_DIR)/base
	cp $(addprefix $(REDUCED_DIR)/,$(HANDOFF_FILES)) $(HANDOFF_DIR)/reduced
	cp $(addprefix build/layout_125/,$(HANDOFF_FILES)) $(HANDOFF_DIR)/base_125
	python3 flow/manifest.py $(HANDOFF_DIR) $(HANDOFF_DIR)/manifest.tsv

# edges over the router's adjusted capacity at the first global route, by channel
CONGESTION_PICTURE := runs/congestion$(VARIANT_SUFFIX).png

congestion: $(CONGESTION_PICTURE)

$(CONGESTION_PICTURE): $(LAYOUT_DIR)/6_route.odb $(LAYOUT_DIR)/4_place.def flow/congestion.tcl flow/settings.tcl
	FLOW_OUT=$(LAYOUT_DIR) FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit flow/congestion.tcl > $(LAYOUT_DIR)/congestion.log 2>&1 || (tail -20 $(LAYOUT_DIR)/congestion.log; exit 1)
	grep "^congestion:" $(LAYOUT_DIR)/congestion.log

# outline, utilization and aspect of the final layout
measure: $(LAYOUT_DIR)/6_final.odb flow/measure.tcl
	$(call layout_step,measure,$(NETLIST),$(SDC),$(LAYOUT_DIR))
	cat $(LAYOUT_DIR)/reports/measure.rpt

# supply feed points for the drop analysis, written into the sign-off configuration
power-sources: $(LAYOUT_DIR)/6_final.def
	python3 flow/power_sources.py $< signoff/$(DESIGN)$(VARIANT_SUFFIX).toml

# sign-off of the routed layout, then the project's own checks
SIGNOFF_NAME ?= $(DESIGN)
SIGNOFF_REPORT := build/signoff/$(SIGNOFF_NAME)/report.json

signoff: $(SIGNOFF_REPORT) measure scan-sim xcheck xcheck-netlist picture congestion $(if $(filter g125,$(FLOW_VARIANT)),,gate-enables power-breakdown gating-report spare-reach)

# SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=

$(SIGNOFF_REPORT): $(LAYOUT_DIR)/6_final.gds $(LAYOUT_DIR)/6_final.def $(NETLIST) $(RTL) $(BENCH) $(SDC) $(wildcard signoff/*)
	signoff run signoff/$(SIGNOFF_NAME).toml -D synth=$(SYNTH_DIR) -D layout=$(LAYOUT_DIR) $(SIGNOFF_FLAGS) || (rm -f $@; exit 1)

ci-flow: $(LAYOUT_DIR)/4_place.def
	python3 flow/check_floorplan.py $(LAYOUT_DIR)/4_place.def --extra-groups

# constraints and placement for the early sign-off run
early-def: $(LAYOUT_DIR)/4_place.def

early: $(LAYOUT_DIR)/4_place.def
	signoff run signoff/$(SIGNOFF_NAME).toml --early $(LAYOUT_DIR)/4_place.def --out build/signoff/early$(VARIANT_SUFFIX)

# top-level bench, one run: make sim TEST=workload
TEST ?= workload
sim:
	mkdir -p build/sim
	$(call simulate,$(DESIGN)_tb,$(RTL) $(BENCH),+test=$(TEST) +period_ns=9.43,build/sim/$(TEST).log)

clean-layout:
	rm -rf $(LAYOUT_DIR)

# later stages: clock tree, routing and sign-off follow the placed database

# reduced outline: its layout and checks, after the base outline's
REDUCED_SIGNOFF_REPORT := build/signoff/$(DESIGN)_reduced/report.json

.PHONY: reduced signoff-reduced pin-order

reduced: $(BASE_DIR)/6_final.gds
	$(MAKE) FLOW_VARIANT=reduced LAYOUT_DIR=$(REDUCED_DIR) gds measure picture congestion scan-sim xcheck-netlist

signoff-reduced: reduced
	python3 flow/compare_outlines.py $(BASE_DIR)/6_final.def $(REDUCED_DIR)/6_final.def
	signoff run signoff/$(DESIGN)_reduced.toml -D synth=$(SYNTH_DIR) -D layout=$(REDUCED_DIR) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory FLOW_VARIANT=reduced LAYOUT_DIR=$(REDUCED_DIR) SIGNOFF_NAME=$(DESIGN)_reduced \
	  gate-enables power-breakdown gating-report spare-reach

# the pin-order file, written from the base outline's layout
pin-order: $(BASE_DIR)/6_final.def
	python3 flow/pin_order.py $< flow/pin_order.tsv

# continuous integration: the steps run in order and each one counts
CI_STEPS := ci-model ci-function ci-flow equiv early ci-flow-125 equiv-125 early-125

.PHONY: ci ci-model ci-function

# a step that fails while signoff/pending lists it under its own name is
# reported as a listed miss with the row's reason, and counted as skipped
ci:
	@passed=0; failed=0; missed=0; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		elif grep -q "^$$step " signoff/pending; then missed=$$((missed + 1)); \
			echo "LISTED MISS: $$(grep "^$$step " signoff/pending)"; \
		else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed, $$missed skipped"; \
	test $$failed -eq 0

ci-model:
	python3 model/selftest.py

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out build/signoff/function

# scan shift through every chain of the final netlist, lengths as stitched
FINAL_NETLIST ?= $(LAYOUT_DIR)/6_final.v
SCAN_SIM_DIR := $(LAYOUT_DIR)/scan_sim

.PHONY: scan-sim xcheck xcheck-netlist

scan-sim: $(FINAL_NETLIST) tb/scan_chains.py tb/scan_shift_tb.sv
	mkdir -p $(SCAN_SIM_DIR)
	python3 tb/scan_chains.py $(FINAL_NETLIST) $(SCAN_SIM_DIR)/lengths.f
	$(call simulate_untimed,scan_shift_tb,$(FINAL_NETLIST) tb/scan_shift_tb.sv,-f $(SCAN_SIM_DIR)/lengths.f,$(SCAN_SIM_DIR)/scan_shift.log)

# no control output unknown once the resets have acted, on the rtl and on the final netlist
XCHECK_DIR := build/xcheck

xcheck: $(RTL) tb/xcheck_tb.sv
	mkdir -p $(XCHECK_DIR)
	$(call simulate_untimed,xcheck_tb,$(RTL) tb/xcheck_tb.sv,,$(XCHECK_DIR)/rtl.log)

xcheck-netlist: $(FINAL_NETLIST) tb/xcheck_tb.sv
	mkdir -p $(LAYOUT_DIR)/xcheck
	$(call simulate_untimed,xcheck_tb,$(FINAL_NETLIST) tb/xcheck_tb.sv,,$(LAYOUT_DIR)/xcheck/netlist.log)

# 125 MHz grade of the base outline: its own synthesis at 8.0 ns and its own
# constraints, laid out on the base die with every pin at the base outline's
# place; each target runs the base outline's rule in the grade's folders
GRADE_SDC := constraints/$(DESIGN)_125.sdc
GRADE_DESIGN := designs/$(DESIGN)_125.json
# clock gates with a test enable from the registers' enables, two to eight
# bits a gate, timed against the gate's lead on its registers, up to 0.73 ns
# at slow in the grade's layout; registers that the workload loads in nearly
# every clock, above the duty at which their gate pays, keep their
# multiplexer (specification, The 125 MHz grade)
GRADE_BUSY := u_ingress.head* u_rs.u_chien_forney.err3* u_rs.u_chien_forney.data3* u_rs.u_chien_forney.flags3* \
	u_rs.u_chien_forney.inv2* u_rs.u_chien_forney.omg2* u_rs.u_chien_forney.data2* u_rs.u_chien_forney.flags2* \
	u_rs.u_chien_forney.pair2* u_rs.u_chien_forney.pair3* u_rs.u_chien_forney.root2* u_rs.u_chien_forney.root3*
GRADE_GATING := CLOCK_GATE=sg13g2_slgcp_1 CLOCK_GATE_BITS=2:8 CLOCK_GATE_EXCEPT='$(GRADE_BUSY)' CLOCK_GATE_LEAD=730 \
	SYNTH_EXTRA_SDC=constraints/$(DESIGN)_125_synth.sdc
GRADE_VARS := FLOW_VARIANT=g125 SDC=$(GRADE_SDC) SYNTH_DIR=build/synth_125 LAYOUT_DIR=build/layout_125 SIGNOFF_NAME=$(DESIGN)_125 $(GRADE_GATING)
GRADE_TARGETS := synth-125 equiv-synth-125 floorplan-125 scan-125 pdn-125 place-125 cts-125 route-125 eco-125 \
	gds-125 measure-125 picture-125 congestion-125 scan-sim-125 xcheck-netlist-125 equiv-125 ci-flow-125 early-125

.PHONY: layout-125 signoff-125 views-125 gate-enables power-breakdown gating-report $(GRADE_TARGETS)

$(GRADE_TARGETS): $(GRADE_DESIGN)
	$(MAKE) --no-print-directory $(GRADE_VARS) FINAL_NETLIST=build/layout_125/6_final.v $(@:-125=)

layout-125: gds-125

# the grade's views, its LEF held to the base die and pins
views-125: $(GRADE_DESIGN) flow/check_views.py
	$(MAKE) --no-print-directory $(GRADE_VARS) views
	python3 flow/check_views.py build/layout_125/views/$(DESIGN).lef build/layout_125/6_final.def flow/pin_order.tsv --strip-sites 0

# the grade's sign-off, then the project's own checks, as for the base outline,
# and the grade's clock gates: test enables, power by class and unit, gates
# against the workload
signoff-125: $(GRADE_DESIGN) layout-125 | $(BASE_DIR)/6_final.def
	python3 flow/compare_outlines.py --same-die $(BASE_DIR)/6_final.def build/layout_125/6_final.def
	$(MAKE) --no-print-directory $(GRADE_VARS) FINAL_NETLIST=build/layout_125/6_final.v signoff gate-enables power-breakdown gating-report

# every clock gate's test enable on the scan enable tree, in the final netlist
gate-enables: $(FINAL_NETLIST) flow/check_gate_enables.py
	python3 flow/check_gate_enables.py $(FINAL_NETLIST)

# every standard cell within 200 um of a spare group, and the cost of a
# one-gate fix from the nearest group on the five worst setup paths, held to
# the 0.80 ns of setup slack kept for it
SPARE_REACH := 200
SPARE_FIX_LIMIT := 0.80
SIGNOFF_SETUP := build/signoff/$(SIGNOFF_NAME)/timing/func/slow_1p08V_125C/setup.rpt

spare-reach: $(SIGNOFF_REPORT) flow/spare_fix_cost.py
	python3 flow/spare_fix_cost.py $(LAYOUT_DIR)/6_final.def --lef $(SRAM_LEFS) --reach $(SPARE_REACH) \
	  > $(LAYOUT_DIR)/reports/spare_reach.rpt || (cat $(LAYOUT_DIR)/reports/spare_reach.rpt; exit 1)
	python3 flow/spare_fix_cost.py $(LAYOUT_DIR)/6_final.def --lef $(SRAM_LEFS) --paths $(SIGNOFF_SETUP) --worst 5 --limit $(SPARE_FIX_LIMIT) \
	  > $(LAYOUT_DIR)/reports/spare_paths.rpt || (cat $(LAYOUT_DIR)/reports/spare_paths.rpt; exit 1)
	grep -h "standard cells\|farthest standard\|spare_fix_cost:" $(LAYOUT_DIR)/reports/spare_reach.rpt $(LAYOUT_DIR)/reports/spare_paths.rpt

# sign-off's workload power split by class and by unit
SIGNOFF_POWER := build/signoff/$(SIGNOFF_NAME)/power/instances.tsv

power-breakdown: $(SIGNOFF_REPORT) flow/power_breakdown.py
	python3 flow/power_breakdown.py $(SIGNOFF_POWER) $(LAYOUT_DIR)/6_final.def --out $(LAYOUT_DIR)/reports/power.tsv

# clock gates and the registers behind them, the ungated ones by class, and
# each gate's duty on sign-off's workload; the registers named here load
# through an enable on the constraints' crossing exceptions
GATING_EXCEPTIONS := 'u_apb.br_*' 'u_csr.rdata*' 'u_csr.err*'

gating-report: $(SIGNOFF_REPORT) tools/gating_report.py
	python3 tools/gating_report.py $(SYNTH_DIR)/registers.tsv $(SYNTH_DIR)/synth.log $(addprefix --exception ,$(GATING_EXCEPTIONS)) \
	  $(foreach pattern,$(CLOCK_GATE_EXCEPT),--busy '$(pattern)') \
	  --activity build/signoff/$(SIGNOFF_NAME)/activity/activity.tcl --power $(SIGNOFF_POWER) --out $(LAYOUT_DIR)/reports/gating.rpt

# the grade's design file is design.json with the grade's clock and constraints
$(GRADE_DESIGN): design.json flow/grade_design.py
	python3 flow/grade_design.py $< $@ --period clk=8.0 --sdc $(GRADE_SDC)
