# Checkpoint and alias unit

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

# Speed grade: 900 is release 1.0's clock, 1100 the faster grade of the same RTL,
# outline and pins. Each grade builds into folders of its own.
GRADE ?= 900
GRADES := 900 1100
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE must be one of $(GRADES))
endif
GRADE_SUFFIX := $(if $(filter-out 900,$(GRADE)),_$(GRADE))
CONFIG_NAME := checkpoint_alias$(GRADE_SUFFIX)
# The grade's synthesis maps no SLVT cell, so that SLVT enters only where the layout's
# repair finds that LVT can't close a path (run 11)
SYNTH_BARRED_VT ?= $(if $(GRADE_SUFFIX),SL)

-include tools/tools.mk
include tools/pnr.mk
-include model/model.mk

SYNTH_NETLIST ?= build/synth$(GRADE_SUFFIX)/checkpoint_alias.v
CELL_LIST ?= $(or $(CELLS_APPROVED),build/cells/approved.txt)
FLOW_SDC := constraints/$(CONFIG_NAME).sdc
FLOW_SDC_FILES ?= $(FLOW_SDC) constraints/ports.sdc
FLOW_DIR ?= build/flow$(GRADE_SUFFIX)
# Settings that a grade changes, read after flow/settings.tcl
FLOW_GRADE_SETTINGS := $(if $(GRADE_SUFFIX),flow/settings$(GRADE_SUFFIX).tcl)
# Pin table that every grade's floorplan places its pins from, as the settings name it
PIN_TABLE := flow/pins_release_1_0.tcl
THREADS ?= 4

export FLOW_NETLIST = $(SYNTH_NETLIST)
export FLOW_SDC
export FLOW_CELLS = $(CELL_LIST)
export FLOW_RESULTS = $(FLOW_DIR)
export FLOW_GRADE_SETTINGS
export THREADS

# Layout stages: each stage's inputs, its script and settings included
STAGES := floorplan scan_swap pdn place_global spares scan_stitch place_detail cts route_global route_detail finish eco
floorplan_inputs := $(SYNTH_NETLIST) $(FLOW_SDC_FILES) $(PIN_TABLE)
floorplan_result := 1_floorplan
scan_swap_inputs := $(FLOW_DIR)/1_floorplan.odb $(FLOW_SDC_FILES)
scan_swap_result := 1_scan
pdn_inputs := $(FLOW_DIR)/1_scan.odb $(FLOW_SDC_FILES)
pdn_result := 2_pdn
place_global_inputs := $(FLOW_DIR)/2_pdn.odb $(FLOW_SDC_FILES) $(CELL_LIST)
place_global_result := 2_place_global
spares_inputs := $(FLOW_DIR)/2_place_global.odb $(FLOW_SDC_FILES) $(CELL_LIST)
spares_result := 2_spares
scan_stitch_inputs := $(FLOW_DIR)/2_spares.odb $(FLOW_SDC_FILES)
scan_stitch_result := 2_scan_stitch
place_detail_inputs := $(FLOW_DIR)/2_scan_stitch.odb $(FLOW_SDC_FILES) $(CELL_LIST)
place_detail_result := 3_place
cts_inputs := $(FLOW_DIR)/3_place.odb $(FLOW_SDC_FILES) $(CELL_LIST)
cts_result := 4_cts
route_global_inputs := $(FLOW_DIR)/4_cts.odb $(FLOW_SDC_FILES) $(CELL_LIST)
route_global_result := 5_route_global
route_detail_inputs := $(FLOW_DIR)/5_route_global.odb $(FLOW_SDC_FILES) $(CELL_LIST)
route_detail_result := 6_route
finish_inputs := $(FLOW_DIR)/6_route.odb $(FLOW_SDC_FILES) $(CELL_LIST)
finish_result := final
# Sign-off's parasitics, when ECO_PARASITICS names their folder, are read in place of the flow's extraction
eco_inputs := $(FLOW_DIR)/final.odb $(FLOW_SDC_FILES) $(CELL_LIST) $(wildcard $(ECO_PARASITICS)/*.spef)
eco_result := eco

# Rewrite a stage's hash stamp only when the content of its inputs changed
.SECONDEXPANSION:
$(FLOW_DIR)/%.hash: $$($$*_inputs) FORCE
	@mkdir -p $(@D)
	@sha256sum flow/$*.tcl flow/settings.tcl $(FLOW_GRADE_SETTINGS) $($*_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define stage_rule
$(FLOW_DIR)/$($(1)_result).odb: $(FLOW_DIR)/$(1).hash
	@echo "layout stage $(1)"
	/usr/bin/time -f "$(1): wall %e s, peak %M kB" -o $(FLOW_DIR)/$(1).time $(PNR_RUN) flow/$(1).tcl 2>&1 | tee $(FLOW_DIR)/$(1).log
	@cat $(FLOW_DIR)/$(1).time
$(1): $(FLOW_DIR)/$($(1)_result).odb
.PHONY: $(1)
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(stage))))

# Run the placement and its checks
place: place_detail

# Route and stream the final layout; the macros have no layout and stay empty cells in the GDS
route: route_detail
layout: gds
gds: $(FLOW_DIR)/final.gds

KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach tag,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	$(KIT_DIR)/lef/fakeregfile_32x46.lef $(KIT_DIR)/lef/fakeregfile_128x64.lef
GDS_LIBRARIES = $(foreach tag,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb scripts/merge_gds.py
	@echo "layout stage gds"
	/usr/bin/time -f "gds: wall %e s, peak %M kB" -o $(FLOW_DIR)/gds.time $(GDS_PYTHON) scripts/merge_gds.py \
	    --def $(FLOW_DIR)/final.def --tech $(KIT_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) \
	    $(addprefix --gds ,$(GDS_LIBRARIES)) --black-box 'fakeregfile_*' --out $@ 2>&1 | tee $(FLOW_DIR)/gds.log
	@cat $(FLOW_DIR)/gds.time

check-floorplan: $(FLOW_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/3_place.def --settings flow/settings.tcl --chains $(FLOW_DIR)/chains.txt \
	    --cells $(CELL_LIST)
	$(if $(PIN_TABLE),python3 scripts/pin_table.py --def $(FLOW_DIR)/3_place.def --table $(PIN_TABLE))

ci-flow: place_global place_detail check-floorplan

# Pictures of the placed and the routed layout by unit, reduced to 256 colours for doc/img
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_DRAW = $(PICTURE_PYTHON) scripts/unit_picture.py $(addprefix --lef ,$(GDS_LEFS))
layout-picture: $(FLOW_DIR)/placement.png $(FLOW_DIR)/layout.png
$(FLOW_DIR)/placement.png: $(FLOW_DIR)/3_place.odb scripts/unit_picture.py
	$(PICTURE_DRAW) --def $(FLOW_DIR)/3_place.def --title "Drawn from 3_place.def" --out $(@:.png=_full.png)
	convert $(@:.png=_full.png) -dither None -colors 256 PNG8:$@
$(FLOW_DIR)/layout.png: $(FLOW_DIR)/final.odb scripts/unit_picture.py
	$(PICTURE_DRAW) --def $(FLOW_DIR)/final.def --routing --title "Drawn from final.def" --out $(@:.png=_full.png)
	convert $(@:.png=_full.png) -dither None -colors 256 PNG8:$@

# Power of a sign-off run by class, by unit and by macro enable; POWER_RUN and POWER_DEF
# name another run's folder and its layout
POWER_RUN ?= build/signoff/$(CONFIG_NAME)
POWER_DEF ?= $(FLOW_DIR)/final.def
power-breakdown:
	$(PICTURE_PYTHON) scripts/power_breakdown.py --run $(POWER_RUN) --limits signoff/$(CONFIG_NAME).limits.toml --def $(POWER_DEF)

# The breakdown on small written runs: the good one passes and every broken one fails
POWER_CASES = build/power_cases
power-cases:
	@python3 tests/cases/power/make_cases.py $(POWER_CASES)
	@status=0; for run in $(POWER_CASES)/*/; do \
	  case=$$(basename $$run); \
	  if $(PICTURE_PYTHON) scripts/power_breakdown.py --run $$run --limits $(POWER_CASES)/limits.toml > $(POWER_CASES)/$$case.log 2>&1; \
	  then verdict=passed; else verdict=failed; fi; \
	  expected=$$([ $$case = good ] && echo passed || echo failed); \
	  echo "power-cases: $$case $$verdict, $$(tail -n 1 $(POWER_CASES)/$$case.log)"; \
	  [ $$verdict = $$expected ] || status=1; \
	done; exit $$status

# The ECO wiring check on edited copies of a routed base DEF: the good case passes and every broken one fails
ECO_WIRING_CASES = build/eco_wiring_cases
ECO_WIRING_BASE ?= $(FLOW_DIR)/final.def
eco-wiring-cases:
	@python3 tests/cases/eco_wiring/make_cases.py $(ECO_WIRING_CASES) $(ECO_WIRING_BASE)
	@status=0; for run in $(ECO_WIRING_CASES)/*/; do \
	  case=$$(basename $$run); \
	  if python3 scripts/check_eco_wiring.py --base $$run/base.def --eco $$run/eco.def --touched $$run/touched.txt \
	      > $(ECO_WIRING_CASES)/$$case.log 2>&1; \
	  then verdict=passed; else verdict=failed; fi; \
	  expected=$$([ $$case = good ] && echo passed || echo failed); \
	  echo "eco-wiring-cases: $$case $$verdict, $$(tail -n 1 $(ECO_WIRING_CASES)/$$case.log)"; \
	  [ $$verdict = $$expected ] || status=1; \
	done; exit $$status
.PHONY: eco-wiring-cases

# The floorplan check on copies of a placed layout with spare modules: the layout as
# built passes and every copy with one spare fault fails
SPARE_CASES = build/spare_cases
SPARE_CASES_DEF ?= $(FLOW_DIR)/3_place.def
SPARE_CASES_CHAINS ?= $(FLOW_DIR)/chains.txt
spare-cases: $(CELL_LIST)
	@python3 tests/cases/spares/make_cases.py $(SPARE_CASES) $(SPARE_CASES_DEF) $(SPARE_CASES_CHAINS)
	@status=0; for run in $(SPARE_CASES)/*/; do \
	  case=$$(basename $$run); \
	  if python3 scripts/check_floorplan.py --def $$run/3_place.def --settings flow/settings.tcl --chains $$run/chains.txt \
	      --cells $(CELL_LIST) > $(SPARE_CASES)/$$case.log 2>&1; \
	  then verdict=passed; else verdict=failed; fi; \
	  expected=$$([ $$case = good ] && echo passed || echo failed); \
	  echo "spare-cases: $$case $$verdict, $$(tail -n 1 $(SPARE_CASES)/$$case.log)"; \
	  [ $$verdict = $$expected ] || status=1; \
	done; exit $$status

.PHONY: spare-cases

# Spare flops' clock arrival and the hold of their scan links, and the routing demand map
# from the guides, at global route (SPARE_STAGE, CONGESTION_ODB name others)
spare-report:
	@mkdir -p build/reports$(GRADE_SUFFIX)
	$(PNR_RUN) scripts/spare_report.tcl 2>&1 | tee build/reports$(GRADE_SUFFIX)/spare_report.log | grep -E "^(spare_|spare report|flop )"

CONGESTION_ODB ?= $(FLOW_DIR)/5_route_global.odb
congestion-map:
	@mkdir -p build/reports$(GRADE_SUFFIX)
	CONGESTION_ODB=$(CONGESTION_ODB) $(PNR_RUN) scripts/congestion_map.tcl 2>&1 | tee build/reports$(GRADE_SUFFIX)/congestion_map.log \
	    | grep -E "^( +[0-9]|congestion map)"

.PHONY: spare-report congestion-map

flow-clean:
	rm -rf $(FLOW_DIR)

.PHONY: place route layout gds check-floorplan ci-flow layout-picture power-breakdown power-cases flow-clean FORCE
FORCE:

# Sign-off checks that need only the sources
SIGNOFF_CONFIG ?= signoff/$(CONFIG_NAME).toml
SIGNOFF_JOBS ?= 8
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench$(GRADE_SUFFIX) -j $(SIGNOFF_JOBS)

# Run the bench of BENCH_REF and the current one at 1.111 ns, and compare their case and FIGURE lines
BENCH_REF ?= 9ee6311
BENCH_COMPARE_DIR = build/bench_compare
bench-compare:
	rm -rf $(BENCH_COMPARE_DIR)
	mkdir -p $(BENCH_COMPARE_DIR)/reference
	git archive $(BENCH_REF) | tar -x -C $(BENCH_COMPARE_DIR)/reference
	cd $(BENCH_COMPARE_DIR)/reference && signoff run signoff/checkpoint_alias.toml --only design,bench \
	    --out ../reference_runs -j $(SIGNOFF_JOBS)
	signoff run signoff/checkpoint_alias.toml --only design,bench --out $(BENCH_COMPARE_DIR)/changed_runs -j $(SIGNOFF_JOBS)
	$(PYTHON) scripts/bench_compare.py $(BENCH_COMPARE_DIR)/reference_runs/bench $(BENCH_COMPARE_DIR)/changed_runs/bench

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci_function$(GRADE_SUFFIX) -j $(SIGNOFF_JOBS)

# Constraints and taps of the placed design
ci-early: $(FLOW_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.def --out build/signoff/ci_early$(GRADE_SUFFIX) -j $(SIGNOFF_JOBS)

ci-equiv: $(FLOW_DIR)/3_place.odb
	$(MAKE) --no-print-directory equiv-place PLACED_NETLIST=$(FLOW_DIR)/3_place.v

# The 1,100 MHz grade shares the RTL, so its bench runs at its own period, then its flow, equivalence and constraints
ci-grade:
	@status=0; \
	for step in bench ci-flow ci-equiv ci-early; do \
	  echo "ci-grade: $$step at GRADE=1100"; \
	  $(MAKE) --no-print-directory $$step GRADE=1100 || { status=1; echo "ci-grade: $$step failed"; }; \
	done; \
	exit $$status

# Every landing: function with coverage since RTL freeze, flow through placement, equivalence,
# early sign-off. The two grades share no build folder, so each phase runs them side by side,
# each into a log of its own that is printed once the phase ends.
CI_LOGS = build/ci
ci:
	@mkdir -p $(CI_LOGS); failed=0; \
	step() { name=$$1; shift; begin=$$(date +%s); \
	  if "$$@" > $(CI_LOGS)/$$name.log 2>&1; then verdict=passed; else verdict=failed; fi; \
	  echo "$$verdict in $$(( $$(date +%s) - begin )) s" > $(CI_LOGS)/$$name.verdict; }; \
	report() { for name in "$$@"; do \
	    echo "ci: ---- $$name"; cat $(CI_LOGS)/$$name.log; \
	    verdict=$$(cat $(CI_LOGS)/$$name.verdict 2>/dev/null || echo "failed, no verdict"); \
	    echo "ci: $$name $$verdict"; \
	    case "$$verdict" in passed*) ;; *) failed=$$((failed + 1));; esac; \
	  done; }; \
	echo "ci: approved cell list, which both grades' flows read"; \
	step cells $(MAKE) --no-print-directory cells; report cells; \
	echo "ci: function checks of 900 MHz and the grade's bench at 0.909 ns"; \
	step ci-function $(MAKE) --no-print-directory ci-function & \
	step grade-bench $(MAKE) --no-print-directory bench GRADE=1100 & \
	wait; report ci-function grade-bench; \
	echo "ci: flow through placement, equivalence and early sign-off of both grades, beside the bench of the release's ECO"; \
	step flow-900 $(MAKE) --no-print-directory -k ci-flow ci-equiv ci-early & \
	step flow-1100 $(MAKE) --no-print-directory -k ci-flow ci-equiv ci-early GRADE=1100 & \
	step eco-bench-900 $(MAKE) --no-print-directory eco-bench ECO=$(ECO_RELEASE) SIGNOFF_JOBS=3 & \
	step eco-bench-1100 $(MAKE) --no-print-directory eco-bench ECO=$(ECO_RELEASE) GRADE=1100 SIGNOFF_JOBS=3 & \
	wait; report flow-900 flow-1100 eco-bench-900 eco-bench-1100; \
	echo "ci: $$failed of 7 steps failed"; \
	test $$failed -eq 0

.PHONY: bench bench-compare ci ci-function ci-early ci-equiv ci-grade

# Sign-off constraints of each mode
SIGNOFF_FUNC_SDC = constraints/signoff_func$(GRADE_SUFFIX).sdc
SIGNOFF_SHIFT_SDC = constraints/signoff_shift.sdc

# Cell usage and the layout targets that sign-off does not measure
USAGE_SOURCE = $(if $(DEF),--def $(DEF),--netlist $(or $(NETLIST),$(FLOW_DIR)/3_place.v))
TARGETS_DEF = $(or $(DEF),$(FLOW_DIR)/3_place.def)

cell-usage: $(CELL_LIST)
	python3 scripts/cell_usage.py $(USAGE_SOURCE) --approved $(CELL_LIST)

# Hand-off cell-usage report of the routed DEF, by class, threshold voltage and removal rule
CELL_REPORT ?= build/cells/usage_report$(GRADE_SUFFIX).txt
CELL_REPORT_DEF = $(or $(DEF),$(FLOW_DIR)/final.def)

cell-report: $(CELL_LIST) $(CELLS_RULES)
	python3 scripts/cell_usage.py --def $(CELL_REPORT_DEF) --approved $(CELL_LIST) --report $(CELL_REPORT)

.PHONY: cell-report

# Clock arrivals at the port registers of that DEF, at the typical and slow corners
PORT_CLOCK_DIR ?= build/portclock$(GRADE_SUFFIX)
PORT_CLOCK_TABLE = $(PORT_CLOCK_DIR)/$(basename $(notdir $(TARGETS_DEF))).txt

check-targets:
	@status=0; \
	python3 scripts/check_floorplan.py --def $(TARGETS_DEF) --settings flow/settings.tcl \
	    --chains $(or $(SCAN_CHAINS),$(FLOW_DIR)/chains.txt) --cells $(CELL_LIST) \
	    $(if $(SPARES_USED),--spares-used $(SPARES_USED)) || status=1; \
	mkdir -p $(PORT_CLOCK_DIR); rm -f $(PORT_CLOCK_TABLE); \
	echo "port clock report of $(TARGETS_DEF), log in $(PORT_CLOCK_TABLE:.txt=.log)"; \
	PORT_CLOCK_DEF=$(TARGETS_DEF) PORT_CLOCK_TABLE=$(PORT_CLOCK_TABLE) $(PNR_RUN) scripts/port_clock_report.tcl 2>&1 \
	    | tee $(PORT_CLOCK_TABLE:.txt=.log) | grep -E "^port clock|ERROR" || status=1; \
	python3 scripts/check_targets.py --def $(TARGETS_DEF) --settings flow/settings.tcl \
	    --clock-table $(PORT_CLOCK_TABLE) || status=1; \
	$(if $(PIN_TABLE),python3 scripts/pin_table.py --def $(TARGETS_DEF) --table $(PIN_TABLE) || status=1;) \
	exit $$status

# Macro clock pins, their lead and their gates' enable slack on the routed layout with
# sign-off's parasitics
MACRO_CLOCK_SPEF_DIR ?= build/signoff/$(CONFIG_NAME)/parasitics
macro-clock-report:
	@mkdir -p build/reports$(GRADE_SUFFIX)
	MACRO_CLOCK_SPEF_DIR=$(MACRO_CLOCK_SPEF_DIR) $(PNR_RUN) scripts/macro_clock_report.tcl 2>&1 \
	    | tee build/reports$(GRADE_SUFFIX)/macro_clock.log | grep -E "^macro clock|Error|slack|^[ ]*[-0-9.]+ +[-0-9.]+ +[-0-9.]+ " ; \
	    grep -q "^macro clock: least lead" build/reports$(GRADE_SUFFIX)/macro_clock.log

# Endpoints that each timing exception covers on the routed layout, one mode a session
EXCEPTION_DIR ?= build/exceptions$(GRADE_SUFFIX)
exception-report:
	@mkdir -p $(EXCEPTION_DIR); status=0; \
	for mode_sdc in func:$(SIGNOFF_FUNC_SDC) shift:$(SIGNOFF_SHIFT_SDC); do \
	  mode=$${mode_sdc%%:*}; \
	  rm -f $(EXCEPTION_DIR)/$$mode.txt; \
	  EXCEPTION_MODE=$$mode EXCEPTION_SDC=$${mode_sdc#*:} EXCEPTION_TABLE=$(EXCEPTION_DIR)/$$mode.txt EXCEPTION_ODB=$(FLOW_DIR)/final.odb \
	    EXCEPTION_SPEF=$(FLOW_DIR)/final.spef $(PNR_RUN) scripts/exception_report.tcl > $(EXCEPTION_DIR)/$$mode.log 2>&1 || status=1; \
	  if [ -s $(EXCEPTION_DIR)/$$mode.txt ]; then cat $(EXCEPTION_DIR)/$$mode.txt; \
	  else echo "exception report: $$mode failed, see $(EXCEPTION_DIR)/$$mode.log"; status=1; fi; \
	done; \
	exit $$status

.PHONY: cell-usage check-targets exception-report macro-clock-report

# Rebuild every grade to GDS, then run its whole sign-off and the project's own checks.
# GRADE given to make narrows this to one grade.
SIGNOFF_GRADES := $(if $(filter command line environment,$(origin GRADE)),$(GRADE),$(GRADES))
SIGNOFF_OUT ?= build/signoff/$(CONFIG_NAME)
signoff:
	@passed=0; failed=0; \
	for grade in $(SIGNOFF_GRADES); do \
	  echo "signoff: grade $$grade"; \
	  if $(MAKE) --no-print-directory signoff-grade GRADE=$$grade; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff: grade $$grade failed"; fi; \
	done; \
	echo "signoff: $$passed grades passed, $$failed failed"; \
	test $$failed -eq 0

signoff-grade: layout
	@passed=0; failed=0; \
	for step in signoff-run own-checks $(addprefix eco-signoff-,$(ECOS)); do \
	  echo "signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "signoff: $$step failed"; fi; \
	done; \
	echo "signoff: $(CONFIG_NAME) $$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-run:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS)

eco-signoff-%:
	$(MAKE) --no-print-directory eco-signoff ECO=$*

own-checks:
	@status=0; \
	$(MAKE) --no-print-directory scan-sim NETLIST=$(FLOW_DIR)/final.v SCAN_CHAINS=$(FLOW_DIR)/chains.txt || status=1; \
	$(MAKE) --no-print-directory x-check NETLIST=$(FLOW_DIR)/final.v || status=1; \
	$(MAKE) --no-print-directory cell-usage DEF=$(FLOW_DIR)/final.def || status=1; \
	$(MAKE) --no-print-directory check-targets DEF=$(FLOW_DIR)/final.def || status=1; \
	exit $$status

.PHONY: signoff signoff-grade signoff-run own-checks

# Metal-only ECO on the released base layout. ECO names a patch of connection edits,
# eco/ECO_GRADE.eco; its touched nets are routed in a session of their own, with every
# other net held, and spliced into the base's DEF.
ECO ?= rehearsal
ECOS := rehearsal fix_1_5
# The ECO that the current release is built from
ECO_RELEASE := fix_1_5
ECO_PATCH ?= eco/$(ECO)_$(GRADE).eco
ECO_DIR ?= build/eco$(GRADE_SUFFIX)/$(ECO)
ECO_CONFIG ?= signoff/$(CONFIG_NAME)_$(ECO).toml
ECO_BASE_CHECKSUMS ?= eco/base_layouts.sha256
ECO_ENV = ECO_PATCH=$(ECO_PATCH) ECO_RESULTS=$(ECO_DIR) ECO_BASE_CHECKSUMS=$(ECO_BASE_CHECKSUMS) ECO_BASE_NAME=$(CONFIG_NAME)
eco_patch_inputs := $(FLOW_DIR)/final.def $(FLOW_DIR)/final.odb $(ECO_PATCH) $(ECO_BASE_CHECKSUMS) $(FLOW_SDC_FILES)
eco_route_inputs := $(ECO_DIR)/patched.def $(ECO_DIR)/touched_nets.txt
eco_finish_inputs := $(ECO_DIR)/eco.def $(ECO_PATCH) $(FLOW_SDC_FILES)

# Rewrite an ECO step's hash stamp only when the content of its inputs changed
# $(call eco_stamp,STEP)
define eco_stamp
$(ECO_DIR)/$(1).hash: $$($(1)_inputs) FORCE
	@mkdir -p $$(@D)
	@sha256sum flow/$(1).tcl flow/settings.tcl flow/eco_settings.tcl $(FLOW_GRADE_SETTINGS) $$($(1)_inputs) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(foreach step,eco_patch eco_route eco_finish,$(eval $(call eco_stamp,$(step))))

$(ECO_DIR)/patched.def $(ECO_DIR)/touched_nets.txt &: $(ECO_DIR)/eco_patch.hash
	@echo "eco $(ECO): connection edits on the base"
	rm -f $(ECO_DIR)/patched.def
	$(ECO_ENV) $(PNR_RUN) flow/eco_patch.tcl 2>&1 | tee $(ECO_DIR)/eco_patch.log
	@test -s $(ECO_DIR)/patched.def

$(ECO_DIR)/routed.def: $(ECO_DIR)/eco_route.hash
	@echo "eco $(ECO): route the touched nets with every other net held"
	rm -f $@
	$(ECO_ENV) $(PNR_RUN) flow/eco_route.tcl 2>&1 | tee $(ECO_DIR)/eco_route.log
	@test -s $@

$(ECO_DIR)/eco.def: $(ECO_DIR)/routed.def scripts/eco_splice.py
	python3 scripts/eco_splice.py --patched $(ECO_DIR)/patched.def --routed $(ECO_DIR)/routed.def \
	    --touched $(ECO_DIR)/touched_nets.txt --out $@

$(ECO_DIR)/eco.odb: $(ECO_DIR)/eco_finish.hash
	@echo "eco $(ECO): checks, netlist and extraction"
	rm -f $@
	$(ECO_ENV) $(PNR_RUN) flow/eco_finish.tcl 2>&1 | tee $(ECO_DIR)/eco_finish.log
	@test -s $@

$(ECO_DIR)/eco.gds: $(ECO_DIR)/eco.odb scripts/merge_gds.py
	$(GDS_PYTHON) scripts/merge_gds.py --def $(ECO_DIR)/eco.def --tech $(KIT_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) \
	    $(addprefix --gds ,$(GDS_LIBRARIES)) --black-box 'fakeregfile_*' --out $@ 2>&1 | tee $(ECO_DIR)/gds.log

# Nets beside each spare module where a patch keeps its timing, on the base's extracted wires
eco-sites: $(FLOW_DIR)/final.odb
	@mkdir -p build/reports$(GRADE_SUFFIX)
	$(PNR_RUN) scripts/eco_sites.tcl 2>&1 | tee build/reports$(GRADE_SUFFIX)/eco_sites.log | grep "^eco site"

# An RTL or test change that goes with an ECO is eco/ECO.diff, applied to a copy of the
# sources, never to the frozen design itself. The copy builds into a folder beside it, so
# that a fresh copy keeps what the last one built, and its synthesized netlist is what
# sign-off proves the ECO's netlist equal to.
ECO_DIFF = eco/$(ECO).diff
ECO_SOURCES = $(ECO_DIR)/sources
eco-sources:
	@if [ -f $(ECO_DIFF) ]; then \
	  rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES) $(ECO_DIR)/build && \
	  git archive HEAD | tar -x -C $(ECO_SOURCES) && \
	  patch -d $(ECO_SOURCES) -p1 --forward < $(ECO_DIFF) && \
	  ln -s ../build $(ECO_SOURCES)/build && \
	  echo "eco $(ECO): $(ECO_DIFF) applied to a copy in $(ECO_SOURCES)"; \
	else echo "eco $(ECO): no RTL or test change ($(ECO_DIFF) does not exist)"; fi

# The bench of an ECO's patched sources, with the runs that its patch adds
eco-bench: eco-sources
	signoff run $(ECO_CONFIG) --only design,bench --out build/signoff/eco_bench$(GRADE_SUFFIX)_$(ECO) -j $(SIGNOFF_JOBS)

eco-synth: eco-sources
	@if [ -f $(ECO_DIFF) ]; then \
	  echo "eco $(ECO): synthesis of the patched RTL in $(ECO_SOURCES)"; \
	  $(MAKE) --no-print-directory -C $(ECO_SOURCES) synth GRADE=$(GRADE) THREADS=$(THREADS); \
	fi

# Record each grade's base layout as released, for the ECO stage to compare its rebuild with
base-checksums:
	@{ echo "# Checksums of the released base layouts (final.def of each configuration), written by make base-checksums"; \
	  for grade in $(GRADES); do \
	    suffix=$$([ $$grade = 900 ] || echo _$$grade); \
	    echo "$$(sha256sum build/flow$$suffix/final.def | cut -d' ' -f1)  checkpoint_alias$$suffix"; \
	  done; } > $(ECO_BASE_CHECKSUMS)
	@cat $(ECO_BASE_CHECKSUMS)

# Every untouched net's wiring, the cells, pins and supply wiring equal the base's
eco-wiring: $(ECO_DIR)/eco.def
	python3 scripts/check_eco_wiring.py --base $(FLOW_DIR)/final.def --eco $(ECO_DIR)/eco.def \
	    --touched $(ECO_DIR)/touched_nets.txt --lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef --report $(ECO_DIR)/wiring.txt \
	    --frozen-config $(ECO_CONFIG)

eco-metal: eco-synth $(ECO_DIR)/eco.gds eco-wiring

# Sign-off of an ECO and the project's checks on its layout, with the patched RTL where there is one
ECO_RTL_FILES = $(if $(wildcard $(ECO_DIFF)),RTL_FILES="$(addprefix $(ECO_SOURCES)/,$(RTL_FILES))")
eco-signoff: eco-metal
	@status=0; \
	signoff run $(ECO_CONFIG) --out build/signoff/$(CONFIG_NAME)_$(ECO) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory scan-sim NETLIST=$(ECO_DIR)/eco.v SCAN_CHAINS=$(FLOW_DIR)/chains.txt || status=1; \
	$(MAKE) --no-print-directory x-check NETLIST=$(ECO_DIR)/eco.v $(ECO_RTL_FILES) || status=1; \
	$(MAKE) --no-print-directory cell-usage DEF=$(ECO_DIR)/eco.def || status=1; \
	$(MAKE) --no-print-directory check-targets DEF=$(ECO_DIR)/eco.def SPARES_USED=$(ECO_PATCH) || status=1; \
	exit $$status

# The ECO stage on written patches of the base: the rehearsal passes, and a changed base,
# an edit that is not a connection, an open input and a flop without a rising clock edge each stop it
ECO_CASES = build/eco_cases$(GRADE_SUFFIX)
eco-cases: $(FLOW_DIR)/final.odb
	@python3 tests/cases/eco/make_cases.py $(ECO_CASES) $(FLOW_DIR)/final.def $(ECO_BASE_CHECKSUMS) $(CONFIG_NAME) $(ECO_PATCH)
	@status=0; for case in $(ECO_CASES)/*/; do \
	  name=$$(basename $$case); \
	  ECO_PATCH=$$case/patch.eco ECO_RESULTS=$$case/out ECO_BASE_CHECKSUMS=$$case/base_layouts.sha256 ECO_BASE_NAME=$(CONFIG_NAME) \
	    $(PNR_RUN) flow/eco_patch.tcl > $$case/eco_patch.log 2>&1 && verdict=pass || verdict=fail; \
	  expected=$$(sed -n 1p $$case/expected); message=$$(sed -n 2p $$case/expected); \
	  seen=$$(grep -E -m 1 "$$message" $$case/eco_patch.log); \
	  echo "eco-cases: $$name $$verdict, expected $$expected: $${seen:-no line matching '$$message'}"; \
	  [ $$verdict = $$expected ] && [ -n "$$seen" ] || status=1; \
	done; exit $$status

.PHONY: eco-sites eco-sources eco-bench eco-synth base-checksums eco-wiring eco-metal eco-signoff eco-cases

# Hand-off views
# Each timing view is written in a session of its own corner, since with several
# corners loaded every view takes the slow clock-to-output.
VIEWS_CELL ?= checkpoint_alias
VIEWS_NAME ?= $(CONFIG_NAME)
VIEWS_DIR ?= build/views$(GRADE_SUFFIX)
VIEWS_PERIOD ?= $(if $(GRADE_SUFFIX),909,1111)
HANDOFF_DIR ?= build/handoff$(GRADE_SUFFIX)
VIEWS_CORNERS := SS TT FF
# The routed layout that the views are written from: the base's, or an ECO's (make eco-handoff)
VIEWS_DB ?= $(FLOW_DIR)/final.odb
VIEWS_GDS_SOURCE ?= $(FLOW_DIR)/final.gds
VIEWS_DEF ?= $(FLOW_DIR)/final.def
VIEWS_READER ?= openroad -no_init -exit
VIEWS_ABSTRACT := $(addprefix $(VIEWS_DIR)/$(VIEWS_NAME),.lef .v .spef .sdc)
VIEWS_LIBERTY := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_NAME)_$(corner).lib)
VIEWS_SHIFT := $(VIEWS_DIR)/$(VIEWS_NAME)_shift.sdc
VIEWS := $(VIEWS_ABSTRACT) $(VIEWS_SHIFT) $(VIEWS_LIBERTY) $(VIEWS_DIR)/$(VIEWS_NAME).gds
views_abstract_inputs := $(VIEWS_DB) $(SIGNOFF_FUNC_SDC) constraints/ports.sdc
views_shift_inputs := $(VIEWS_DB) $(SIGNOFF_SHIFT_SDC) constraints/ports.sdc
views_corner_inputs := $(VIEWS_DB) $(VIEWS_DIR)/$(VIEWS_NAME).spef constraints/views.sdc $(FLOW_SDC_FILES)

# Rewrite a view's hash stamp only when the content of its inputs changed
# $(call views_stamp,STAMP,INPUTS)
define views_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum flow/views.tcl flow/settings.tcl $(FLOW_GRADE_SETTINGS) $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call views_stamp,$(VIEWS_DIR)/abstract.hash,$(views_abstract_inputs)))
$(VIEWS_ABSTRACT) &: $(VIEWS_DIR)/abstract.hash
	@echo "views: abstract, netlist, parasitics and constraints"
	rm -f $(VIEWS_ABSTRACT)
	VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_NAME=$(VIEWS_NAME) VIEWS_FUNC_SDC=$(SIGNOFF_FUNC_SDC) VIEWS_PART=abstract $(PNR_RUN) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/abstract.log

$(eval $(call views_stamp,$(VIEWS_DIR)/shift.hash,$(views_shift_inputs)))
$(VIEWS_SHIFT): $(VIEWS_DIR)/shift.hash
	@echo "views: shift-mode constraints"
	rm -f $@
	VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_NAME=$(VIEWS_NAME) VIEWS_PART=shift $(PNR_RUN) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/shift.log

define views_corner_rule
$(eval $(call views_stamp,$(VIEWS_DIR)/$(1).hash,$(views_corner_inputs)))
$(VIEWS_DIR)/$(VIEWS_NAME)_$(1).lib: $(VIEWS_DIR)/$(1).hash
	@echo "views: timing model at $(1)"
	rm -f $$@
	VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_NAME=$(VIEWS_NAME) VIEWS_PART=$(1) $(PNR_RUN) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/$(1).log
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner_rule,$(corner))))

$(VIEWS_DIR)/$(VIEWS_NAME).gds: $(VIEWS_GDS_SOURCE)
	@mkdir -p $(@D)
	cp $< $@

views: $(VIEWS)

# Read the views back in the open timer and compare the corners
check-views: $(VIEWS)
	@echo "check-views: $(VIEWS_DIR)"
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_NAME=$(VIEWS_NAME) VIEWS_PERIOD=$(VIEWS_PERIOD) VIEWS_CHECK_DIR=$(VIEWS_DIR)/check VIEWS_TECH_LEF=$(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(VIEWS_READER) scripts/check_views.tcl 2>&1 | tee $(VIEWS_DIR)/check.log
	@tail -n 1 $(VIEWS_DIR)/check.log | grep -qx "check views: PASS"

# Copy the checked views and the cell-usage report with a manifest of their sums and the commit
HANDOFF_CELLS = $(VIEWS_NAME)_cells.txt
handoff: check-views
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(VIEWS) $(HANDOFF_DIR)/
	$(MAKE) --no-print-directory cell-report DEF=$(VIEWS_DEF) CELL_REPORT=$(HANDOFF_DIR)/$(HANDOFF_CELLS)
	@commit=$$(git rev-parse HEAD); \
	if ! git diff --quiet HEAD; then commit="$$commit with uncommitted changes"; fi; \
	{ echo "$(VIEWS_NAME) hand-off views from commit $$commit"; echo; \
	  cd $(HANDOFF_DIR) && sha256sum $(notdir $(VIEWS)) $(HANDOFF_CELLS); } > $(HANDOFF_DIR)/manifest.txt
	@cat $(HANDOFF_DIR)/manifest.txt

# The hand-off set of an ECO, written from its routed database
eco-handoff: eco-metal
	$(MAKE) --no-print-directory handoff VIEWS_DB=$(ECO_DIR)/eco.odb VIEWS_GDS_SOURCE=$(ECO_DIR)/eco.gds VIEWS_DEF=$(ECO_DIR)/eco.def \
	    VIEWS_DIR=build/views$(GRADE_SUFFIX)_$(ECO) HANDOFF_DIR=build/handoff$(GRADE_SUFFIX)_$(ECO)

.PHONY: views check-views handoff eco-handoff
