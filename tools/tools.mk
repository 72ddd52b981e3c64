SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_DEPS := $(SYNTH_SCRIPT)

# clock gates that synthesis inserts, the register bits a gate takes
# (least:most), registers that get none and the lead of a gate's clock pin on
# its registers (ps); none unless a level names the cell
CLOCK_GATE ?=
CLOCK_GATE_BITS ?=
CLOCK_GATE_EXCEPT ?=
CLOCK_GATE_LEAD ?=

# $(call synthesize,OUT_DIR,SOURCES,SDC)
define synthesize
mkdir -p $(1)
SYNTH_CLOCK_GATE=$(CLOCK_GATE) SYNTH_CLOCK_GATE_BITS=$(CLOCK_GATE_BITS) SYNTH_CLOCK_GATE_EXCEPT="$(CLOCK_GATE_EXCEPT)" SYNTH_CLOCK_GATE_LEAD=$(CLOCK_GATE_LEAD) SYNTH_SDC="$(3)" $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)
grep -h "FLOW-040" $(1)/synth.log
endef

# place and route
PNR_FLAGS := -exit
PNR_STOP := ERROR|Error:

# $(call layout_step,STEP,NETLIST,SDC,OUT_DIR)
define layout_step
mkdir -p $(4)
FLOW_NETLIST=$(2) FLOW_SDC=$(3) FLOW_OUT=$(4) $(PNR) $(PNR_FLAGS) flow/$(1).tcl > $(4)/$(1).log 2>&1 || (tail -20 $(4)/$(1).log; exit 1)
! grep -E "$(PNR_STOP)" $(4)/$(1).log
endef

# $(call layout_view,VIEW,CORNER,MODE,OUT_DIR,LOG)
define layout_view
mkdir -p $(4)/views
FLOW_VIEW=$(1) FLOW_VIEW_CORNER=$(2) SIGNOFF_MODE=$(3) FLOW_OUT=$(4) FLOW_SDC=$(SDC) $(PNR) $(PNR_FLAGS) flow/views.tcl > $(5) 2>&1 || (tail -20 $(5); exit 1)
! grep -E "$(PNR_STOP)" $(5)
endef

# simulation
SIM_FLAGS := sim --seed 1 --timescale 1ns/1ps --error-exit 1
SIM_MODELS := \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v

# $(call simulate,TOP,SOURCES,PLUSARGS,LOG)
define simulate
$(SIM) $(SIM_FLAGS) --top $(1) $(addprefix -v ,$(SIM_MODELS)) $(2) $(3) > $(4) 2>&1; status=$$?; tail -5 $(4); exit $$status
endef

# equivalence
# the checker refuses paths through links and inputs in its own folder,
# so it runs in the real parent of the synthesis folder
EQUIV_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,1P_1024x64 1P_512x64 1P_64x64 2P_512x32,$(KIT)/sg13g2_sram/lib/RM_IHPSG13_$(macro)_c2_bm_bist_slow_1p08V_125C.lib)
EQUIV_BUDGET := 900

# $(call prove,SYNTH_DIR,TOP)
define prove
cd $(realpath $(1))/.. && printf '%s\n' \
	"input_paths:" \
	"  - ['$(notdir $(1))/reference.v', '$(notdir $(1))/reference.v.boxes']" \
	"  - ['$(notdir $(1))/$(2).v', '$(notdir $(1))/reference.v.boxes']" \
	"verilog_design1_top: '$(2)'" \
	"verilog_design2_top: '$(2)'" \
	"liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
	"mode: replace" \
	"golden_x: dont_care" \
	"coarse_cells: true" \
	"clock: ['clk', 'pclk']" \
	"reset: {rst_n: 0, presetn: 0}" \
	"reset_cycles: 4" \
	"control_rule: off" \
	"hints: ['$(notdir $(1))/stages']" \
	"budget_wall_s: $(EQUIV_BUDGET)" > equiv.yaml && \
	$(EQUIV) --config equiv.yaml > equiv.log 2>&1; status=$$?; tail -3 equiv.log; exit $$status
endef
comma := ,

# four-state runs with the kit's cells untimed, for netlists as well as the rtl
UNTIMED_SIM_FLAGS := $(SIM_FLAGS) -DFUNCTIONAL -nospecify --threads 2 --build-threads 2

# $(call simulate_untimed,TOP,SOURCES,ARGUMENTS,LOG)
define simulate_untimed
$(SIM) $(UNTIMED_SIM_FLAGS) --top $(1) $(addprefix -v ,$(SIM_MODELS)) $(2) $(3) > $(4) 2>&1; status=$$?; tail -5 $(4); exit $$status
endef

# $(call prove_placed,SOURCES,NETLIST,DIR,TOP): the placed netlist against the rtl,
# with scan held off and the scan outputs taken off both designs
define prove_placed
mkdir -p $(3)/placed
$(SYNTH) ref --top $(4) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out -o $(3)/placed/reference.v --findings $(3)/placed/reference.findings $(1) > $(3)/placed/reference.log 2>&1 || (tail -5 $(3)/placed/reference.log; exit 1)
python3 flow/strip_ports.py $(2) $(3)/placed/netlist.v scan_out
cd "$$(realpath $(3))" && printf '%s\n' \
	"input_paths:" \
	"  - ['placed/reference.v', 'placed/reference.v.boxes']" \
	"  - ['placed/netlist.v', 'placed/reference.v.boxes']" \
	"verilog_design1_top: '$(4)'" \
	"verilog_design2_top: '$(4)'" \
	"liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
	"mode: replace" \
	"golden_x: dont_care" \
	"coarse_cells: true" \
	"clock: ['clk', 'pclk']" \
	"reset: {rst_n: 0, presetn: 0}" \
	"reset_cycles: 4" \
	"constants: {scan_en: 0}" \
	"control_rule: off" \
	"budget_wall_s: $(EQUIV_BUDGET)" > placed.yaml && \
	$(EQUIV) --config placed.yaml > placed.log 2>&1; status=$$?; tail -3 placed.log; exit $$status
endef
