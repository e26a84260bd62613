# Tools, synthesis and equivalence

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
PYTHON ?= python3
TOOL_THREADS ?= 4

TOP ?= checkpoint_alias
NUM_REGS ?= 56
RTL_FILES ?= rtl/cau_pkg.sv $(filter-out rtl/cau_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Kit views
ASAP7_DIR ?= $(FLOW_HOME)/platforms/asap7
MACRO_LIBS ?= $(ASAP7_DIR)/lib/NLDM/fakeregfile_32x46.lib $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib
SYNTH_LEFS ?= $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach tag,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	$(ASAP7_DIR)/lef/fakeregfile_32x46.lef $(ASAP7_DIR)/lef/fakeregfile_128x64.lef
CELL_VIEWS = $(sort $(foreach flavour,RVT LVT SLVT,$(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(flavour)_SS_nldm_*.lib*)) \
	$(foreach tag,R L SL,$(wildcard $(ASAP7_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_*.lef)))

.PHONY: cells synth equiv-synth equiv-place tools-always
tools-always:

# Rewrite a stamp only when the content of its inputs or its settings change, so
# that a stage is redone for new content and never for a new date alone.
# $(call update_stamp,STAMP,FILES,SETTINGS)
define update_stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2) && echo '$(3)'; } > $(1).new
@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); echo "$(1): inputs changed"; fi
endef

# Approved cells
CELLS_DIR = build/cells
CELLS_APPROVED = $(CELLS_DIR)/approved.txt
CELLS_DONT_USE = $(CELLS_DIR)/dont_use.txt
CELLS_LIBERTY = $(CELLS_DIR)/liberty.txt
CELLS_RULES = $(CELLS_DIR)/rules.json

cells: $(CELLS_DONT_USE)

$(CELLS_DIR)/inputs.sha: tools-always
	$(call update_stamp,$@,scripts/approved_cells.py $(CELL_VIEWS))

$(CELLS_APPROVED) $(CELLS_DONT_USE) $(CELLS_LIBERTY) $(CELLS_RULES) &: $(CELLS_DIR)/inputs.sha
	$(PYTHON) scripts/approved_cells.py --lib-dir $(ASAP7_DIR)/lib/NLDM --lef-dir $(ASAP7_DIR)/lef --out $(CELLS_DIR)

# Synthesis
empty :=
space := $(empty) $(empty)
SYNTH_DIR = build/synth$(GRADE_SUFFIX)
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC = constraints/$(TOP)$(GRADE_SUFFIX).sdc
SYNTH_STAGES = $(SYNTH_DIR)/stages
SYNTH_REPORTS = $(SYNTH_DIR)/reports
SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl $(SYNTH_SDC) constraints/ports.sdc $(MACRO_LIBS) $(SYNTH_LEFS) \
	$(CELL_VIEWS) $(CELLS_DONT_USE) $(CELLS_LIBERTY)

# Threshold-voltage tags (R, L, SL) of approved cells that synthesis leaves to the layout's repair
SYNTH_BARRED_VT ?=
SYNTH_DONT_USE = $(if $(SYNTH_BARRED_VT),$(SYNTH_DIR)/dont_use.txt,$(CELLS_DONT_USE))

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: $(CELLS_DONT_USE) tools-always
	$(call update_stamp,$@,$(SYNTH_INPUTS),$(shell $(SYNTH) --version) NUM_REGS=$(NUM_REGS)$(if $(SYNTH_BARRED_VT), barred=$(SYNTH_BARRED_VT)))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@echo "synth: $(TOP) with NUM_REGS = $(NUM_REGS)"
	rm -rf $@ $(SYNTH_STAGES) $(SYNTH_REPORTS)
	mkdir -p $(SYNTH_REPORTS) $(SYNTH_STAGES)
	$(if $(SYNTH_BARRED_VT),{ cat $(CELLS_DONT_USE); grep -E '_ASAP7_75t_($(subst $(space),|,$(strip $(SYNTH_BARRED_VT))))$$' $(CELLS_APPROVED); } > $(SYNTH_DONT_USE))
	( $(SYNTH) tools/synth.tcl top $(TOP) params "NUM_REGS $(NUM_REGS)" rtl "$(RTL_FILES)" \
	    liberty "$$(cat $(CELLS_LIBERTY)) $(MACRO_LIBS)" lef "$(SYNTH_LEFS)" dont_use $(SYNTH_DONT_USE) \
	    sdc $(SYNTH_SDC) sdc_dir /opt/signoff netlist $@ stages $(SYNTH_STAGES) reports $(SYNTH_REPORTS) \
	    threads $(TOOL_THREADS) 2>&1; echo $$? > $(SYNTH_DIR)/synth.status ) | tee $(SYNTH_DIR)/synth.log
	@test "$$(cat $(SYNTH_DIR)/synth.status)" = 0 || { rm -f $@; echo "synth: failed, see $(SYNTH_DIR)/synth.log"; exit 1; }
	@grep -h "^Note: \[FLOW-04[0-2]\]" $(SYNTH_DIR)/synth.log

# Equivalence of a netlist with the RTL
EQUIV_DIR = build/equiv$(GRADE_SUFFIX)
EQUIV_BUDGET ?= 3600
PLACED_NETLIST ?= build/flow$(GRADE_SUFFIX)/3_place.v
EQUIV_IGNORED_synth =
EQUIV_IGNORED_place = ignored_cells: ['TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_SL']

equiv-synth: $(EQUIV_DIR)/synth/pass
equiv-place: $(EQUIV_DIR)/place/pass

# The checker refuses paths through links and inputs in its own folder, so each job
# runs in the real folder with copies of its inputs one level below.
# $(call equiv_rules,NAME,NETLIST)
define equiv_rules
$(EQUIV_DIR)/$(1)/inputs.sha: $(2) $(SYNTH_NETLIST) tools-always
	$$(call update_stamp,$$@,$(2) $(RTL_FILES) $(SYNTH_DIR)/inputs.sha tools/eqcheck_job.yaml scripts/remove_ports.py,$$(shell $(EQUIV) --version) NUM_REGS=$(NUM_REGS))

$(EQUIV_DIR)/$(1)/pass: $(EQUIV_DIR)/$(1)/inputs.sha
	@echo "equiv: $(2) against the RTL"
	rm -rf $$@ $(EQUIV_DIR)/$(1)/run
	mkdir -p $(EQUIV_DIR)/$(1)/run/inputs
	$(SYNTH) ref --top $(TOP) -G NUM_REGS=$(NUM_REGS) \
	    $$$$(for library in $$$$(cat $(CELLS_LIBERTY)) $(MACRO_LIBS); do printf ' --lib %s' $$$$library; done) \
	    --remove-port scan_out --findings $(EQUIV_DIR)/$(1)/run/inputs/findings.txt \
	    -o $(EQUIV_DIR)/$(1)/run/inputs/reference.v $(RTL_FILES)
	@! grep -E '^(x|z|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/$(1)/run/inputs/findings.txt \
	    || { echo "equiv: the RTL leaves values open; the job needs golden_x: dont_care"; exit 1; }
	$(PYTHON) scripts/remove_ports.py --top $(TOP) --port scan_out $(2) $(EQUIV_DIR)/$(1)/run/inputs/netlist.v
	cp -r $(SYNTH_STAGES) $(EQUIV_DIR)/$(1)/run/inputs/stages
	libraries=$$$$(for library in $$$$(cat $(CELLS_LIBERTY)) $(MACRO_LIBS); do printf "'%s', " $$$$library; done); \
	sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBERTY@|$$$${libraries%, }|" -e "s|@IGNORED@|$(EQUIV_IGNORED_$(1))|" \
	    -e "s|@BUDGET@|$(EQUIV_BUDGET)|" -e "s|@THREADS@|$(TOOL_THREADS)|" \
	    tools/eqcheck_job.yaml > $(EQUIV_DIR)/$(1)/run/job.yaml
	cd $$$$(realpath $(EQUIV_DIR)/$(1)/run) && ( $(EQUIV) --config job.yaml 2>&1; echo $$$$? > status ) | tee eqcheck.out
	@test "$$$$(cat $(EQUIV_DIR)/$(1)/run/status)" = 0 || { echo "equiv: $(1) is not proved (exit $$$$(cat $(EQUIV_DIR)/$(1)/run/status))"; exit 1; }
	touch $$@
endef
$(eval $(call equiv_rules,synth,$(SYNTH_NETLIST)))
$(eval $(call equiv_rules,place,$(PLACED_NETLIST)))

# Project checks in the simulator: bench run, scan shift, unknown outputs after reset
CHECKS_DIR ?= build/checks$(GRADE_SUFFIX)
NETLIST ?= $(PLACED_NETLIST)
SCAN_CHAINS ?= $(dir $(NETLIST))chains.txt
SIM_TEST ?= workload
SIM_PERIOD_NS ?= $(if $(GRADE_SUFFIX),0.909,1.111)
KIT_CELL_MODELS = $(sort $(wildcard $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
KIT_EMPTY_MODELS = $(ASAP7_DIR)/verilog/stdcell/empty.v
MACRO_MODELS = rtl/models/fakeregfile_32x46.sv rtl/models/fakeregfile_128x64.sv
BENCH_FILES = tb/cau_model.sv tb/checkpoint_alias_tb.sv
NETLIST_CHECKS = $(CHECKS_DIR)/$(basename $(notdir $(NETLIST)))
GATE_SIM = $(SIM) sim -nospecify --threads $(TOOL_THREADS) $(KIT_CELL_MODELS) $(KIT_EMPTY_MODELS) \
	$(NETLIST_CHECKS)/cell_flavours.v $(MACRO_MODELS) $(NETLIST)

.PHONY: sim scan-sim x-check x-check-rtl x-check-netlist gate-models rtl-models

# Wrap the kit's RVT models for the LVT masters that the RTL instantiates (the macro clock gates)
RTL_FLAVOURS = $(CHECKS_DIR)/rtl/cell_flavours.v
rtl-models:
	@mkdir -p $(dir $(RTL_FLAVOURS))
	$(PYTHON) scripts/cell_models.py --netlist rtl/macro_clock_gate.sv --models $(KIT_CELL_MODELS) $(KIT_EMPTY_MODELS) \
	    --out $(RTL_FLAVOURS)

# One bench run on the RTL
sim: rtl-models
	@mkdir -p $(CHECKS_DIR)/sim
	@echo "sim: bench run $(SIM_TEST) on the RTL"
	$(SIM) sim --threads $(TOOL_THREADS) $(KIT_CELL_MODELS) $(RTL_FLAVOURS) $(MACRO_MODELS) $(RTL_FILES) \
	    $(BENCH_FILES) --top checkpoint_alias_tb +test=$(SIM_TEST) +period_ns=$(SIM_PERIOD_NS) 2>&1 \
	    | tee $(CHECKS_DIR)/sim/$(SIM_TEST).log
	@tail -n 1 $(CHECKS_DIR)/sim/$(SIM_TEST).log | grep -qx "BENCH PASS" || { echo "sim: $(SIM_TEST) did not end in BENCH PASS"; exit 1; }

# Wrap the kit's RVT models for the LVT and SLVT masters of the netlist
gate-models:
	@mkdir -p $(NETLIST_CHECKS)
	$(PYTHON) scripts/cell_models.py --netlist $(NETLIST) --models $(KIT_CELL_MODELS) $(KIT_EMPTY_MODELS) \
	    --macro-models $(MACRO_MODELS) --out $(NETLIST_CHECKS)/cell_flavours.v

# Shift through every chain; a broken trace still runs the simulation, so both verdicts show
scan-sim: gate-models
	@echo "scan-sim: $(NETLIST) with the chains of $(SCAN_CHAINS)"
	@status=0; \
	$(PYTHON) scripts/scan_chains.py --netlist $(NETLIST) --chains $(SCAN_CHAINS) --models $(KIT_CELL_MODELS) $(MACRO_MODELS) \
	    --out $(NETLIST_CHECKS)/scan_chains.svh || status=1; \
	$(GATE_SIM) +incdir+$(NETLIST_CHECKS) tests/scan/scan_shift_tb.sv --top scan_shift_tb 2>&1 \
	    | tee $(NETLIST_CHECKS)/scan_shift.log || status=1; \
	grep -qx "SCAN PASS" $(NETLIST_CHECKS)/scan_shift.log || status=1; \
	if [ $$status -eq 0 ]; then echo "scan-sim: PASS"; else echo "scan-sim: FAIL"; fi; exit $$status

# Four-state run from X after both resets, on the RTL and on the netlist
x-check: x-check-rtl x-check-netlist

x-check-rtl: rtl-models
	@mkdir -p $(CHECKS_DIR)/rtl
	@echo "x-check: RTL"
	$(SIM) sim --threads $(TOOL_THREADS) $(KIT_CELL_MODELS) $(RTL_FLAVOURS) $(MACRO_MODELS) $(RTL_FILES) \
	    tests/reset/x_after_reset_tb.sv --top x_after_reset_tb 2>&1 | tee $(CHECKS_DIR)/rtl/x_after_reset.log
	@grep -qx "XCHECK PASS" $(CHECKS_DIR)/rtl/x_after_reset.log

x-check-netlist: gate-models
	@echo "x-check: $(NETLIST)"
	@status=0; \
	$(GATE_SIM) -vcd $(NETLIST_CHECKS)/x_after_reset.vcd tests/reset/x_after_reset_tb.sv --top x_after_reset_tb 2>&1 \
	    | tee $(NETLIST_CHECKS)/x_after_reset.log || status=1; \
	grep -qx "XCHECK PASS" $(NETLIST_CHECKS)/x_after_reset.log || status=1; \
	$(PYTHON) scripts/unknown_flops.py --netlist $(NETLIST) --vcd $(NETLIST_CHECKS)/x_after_reset.vcd \
	    --models $(KIT_CELL_MODELS) $(MACRO_MODELS) --log $(NETLIST_CHECKS)/x_after_reset.log || status=1; \
	rm -f $(NETLIST_CHECKS)/x_after_reset.vcd; \
	if [ $$status -eq 0 ]; then echo "x-check: PASS"; else echo "x-check: FAIL"; fi; exit $$status
