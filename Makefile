# ==============================================================
# Makefile  Build, check and sign off sundew_omb
# ==============================================================

SHELL          := /bin/bash
.SHELLFLAGS    := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL  := synth

ROOT           := $(CURDIR)
FLOW_HOME      ?= /opt/orfs/flow
BUILD          := build
TOP            := sundew_omb
DESIGN         := design.json
SIGNOFF_CONFIG := signoff/$(TOP).toml

# ------------------------------------------------------------
# Sources
# ------------------------------------------------------------
# design.json is the one list of RTL files, in dependency order.
RTL_FILES      := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
$(error $(DESIGN) gives no RTL files)
endif

# A speed grade other than release 1.0's names its clk_core period in
# ps, which the mode constraints read from the environment, and a file
# of layout settings of its own (grade/grade.mk).
CLK_CORE_PERIOD       ?=
LAYOUT_GRADE_SETTINGS ?=
LAYOUT_REFERENCE_DEF  ?=
ifneq ($(CLK_CORE_PERIOD),)
export CLK_CORE_PERIOD
endif

SDC_FUNC       := constraints/func.sdc
SDC_SHIFT      := constraints/shift.sdc
SDC_FILES      := $(SDC_FUNC) $(SDC_SHIFT) constraints/common.sdc /opt/signoff/sdc.tcl

# ------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------
# A stage is redone when its inputs change in content, not in date:
# the stamp is rewritten only when the hash of the files and of the
# command text differs from the one it holds.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) && printf '%s\n' '$(subst ','\'',$(3))'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); echo "inputs of $(1) changed"; fi
endef

FORCE:
.PHONY: FORCE

# ------------------------------------------------------------
# Register file views
# ------------------------------------------------------------
# The specification fixes the register files' power as estimates,
# which sign-off adds to the Liberty's own; these run-time copies of
# the platform's views keep the timing and drop the placeholder power.
VIEWS_DIR      := $(BUILD)/views
MACRO_VIEWS    := $(VIEWS_DIR)/fakeregfile_64x64.lib $(VIEWS_DIR)/fakeregfile_32x46.lib

$(VIEWS_DIR)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/macro_views.tcl
	@mkdir -p $(@D)
	tclsh scripts/macro_views.tcl $< $@

.PHONY: views
views: $(MACRO_VIEWS)

# ------------------------------------------------------------
# Stages
# ------------------------------------------------------------
include tools/tools.mk

ifneq ($(CLK_CORE_PERIOD),)
SYNTH_ENV      += CLK_CORE_PERIOD='$(CLK_CORE_PERIOD)'
endif

ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
endif

-include model/murphi/model.mk

# Release 1.1, built as an ECO on the routed database of release 1.0
include eco/eco.mk

# Release 2.0, the 1.2 GHz grade of release 1.1, built from synthesis
include grade/grade.mk

.PHONY: synth equiv early floorplan-check xcheck signoff-ci ci signoff release10-signoff clean

synth: $(SYNTH_NETLIST)

equiv: $(EQUIV_DIR)/pass

# Layout stages come from flow/flow.mk; without it they fail here.
ifeq ($(PLACED_DEF),)
$(BUILD)/layout/placed.def $(BUILD)/layout/placed.v:
	@echo "flow/flow.mk is missing, so there is no layout stage"; exit 1
PLACED_DEF     := $(BUILD)/layout/placed.def
PLACED_NETLIST := $(BUILD)/layout/placed.v
endif

# ------------------------------------------------------------
# Four-state run
# ------------------------------------------------------------
# The check must also be seen to fail on its bad case
xcheck:
	@if python3 scripts/xcheck --log tests/cases/xcheck_unknown_output.log > /dev/null; then \
	  echo "the four-state check passed its bad case"; exit 1; fi
	python3 scripts/xcheck

# ------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------
signoff-ci: $(MACRO_VIEWS)
	signoff run $(SIGNOFF_CONFIG) -j 4 --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci

early: $(PLACED_DEF) $(MACRO_VIEWS)
	signoff run $(SIGNOFF_CONFIG) -j 4 --early $(PLACED_DEF)

# The whole sign-off, then the project's own checks of the same layout.
# The hand-off folder is completed after them, since it takes the IR
# maps of the own checks and is tried against sign-off's figures.
# SIGNOFF_ARGS = --record renews runs/signoff.csv.
SIGNOFF_ARGS   ?=

# Release 1.0 first, then release 1.1 from its ECO (eco/eco.mk), then
# release 2.0, the 1.2 GHz grade (grade/grade.mk); the last line gives
# the time of the whole.
signoff:
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory release10-signoff || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory grade-signoff || status=1; \
	echo "make signoff: releases 1.0, 1.1 and 2.0 in $$(( ($$(date +%s) - start + 30) / 60 )) minutes, exit status $$status"; \
	exit $$status

release10-signoff: $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) $(MACRO_VIEWS) $(BUMP_SOURCES) handoff-views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; \
	$(MAKE) --no-print-directory handoff-check || status=1; \
	exit $$status

# ------------------------------------------------------------
# Own checks of the final layout
# ------------------------------------------------------------
# Each is first seen to fail on its bad case in tests/cases.
SIGNOFF_SCRIPTS := layout-check scan-chains scan-shift clock-check vt-check ir-maps exception-report cell-breakdown clock-gating
CHECK_DIR       := $(BUILD)/checks

.PHONY: signoff-scripts $(SIGNOFF_SCRIPTS)

signoff-scripts:
	@passed=0; failed=0; \
	for check in $(SIGNOFF_SCRIPTS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); echo "own check $$check: passed"; \
	  else failed=$$((failed + 1)); echo "own check $$check: FAILED"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Outline, utilization, macros, pins, layers and chains of the routed DEF
layout-check: $(FINAL_DEF) $(LAYOUT_DIR)/2_scan_insert.def
	@mkdir -p $(CHECK_DIR)
	@if $(FLOORPLAN_CHECK) --floorplan $(FLOORPLAN_BAD_DEF) \
	  --placed $(FLOORPLAN_BAD_DEF) > $(CHECK_DIR)/layout_bad.txt; then \
	  echo "the layout check passed its bad case"; exit 1; fi
	$(FLOORPLAN_SETTINGS_CASES) --out $(CHECK_DIR)/layout_settings_cases -- \
	  $(FLOORPLAN_CHECK_TOOL) --floorplan $(FLOORPLAN_BAD_DEF) --placed $(FLOORPLAN_BAD_DEF)
	$(FLOORPLAN_GRADE_CASES) --out $(CHECK_DIR)/layout_grade_settings_cases -- \
	  $(FLOORPLAN_CHECK_TOOL) --settings flow/settings.tcl --floorplan $(FLOORPLAN_BAD_DEF) --placed $(FLOORPLAN_BAD_DEF)
	$(FLOORPLAN_CHECK) --floorplan $(LAYOUT_DIR)/2_scan_insert.def --placed $(FINAL_DEF) | tee $(CHECK_DIR)/layout.txt

# Scan chains of the routed netlist
SCAN_DIR       := $(BUILD)/scan
SCAN_NETLIST   ?= $(FINAL_NETLIST)
SCAN_CHAINS    := $(SCAN_DIR)/chains.tsv
SCAN_BAD       := tests/cases/scan_chains_bad.v
SCAN_LEFS      := $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
SCAN_CHECK      = $(PYTHON) scripts/scan_chains.py --chains 16 --balance 0.10 $(addprefix --lef ,$(SCAN_LEFS))

$(SCAN_CHAINS): $(SCAN_NETLIST) scripts/scan_chains.py $(SCAN_BAD)
	@mkdir -p $(SCAN_DIR)
	@if $(SCAN_CHECK) $(SCAN_BAD) --out $(SCAN_DIR)/bad > $(SCAN_DIR)/chains_bad.txt; then \
	  echo "the scan chain check passed its bad case"; exit 1; fi
	@for fault in 'on no chain' 'without a lockup latch' 'synchronizer first stage' 'out of balance'; do \
	  grep -q "FAIL.*$$fault" $(SCAN_DIR)/chains_bad.txt || { echo "the scan chain check missed '$$fault' in its bad case"; exit 1; }; \
	done
	@echo "scan chain check fails its bad case: $$(grep -c 'FAIL' $(SCAN_DIR)/chains_bad.txt) faults found"
	$(SCAN_CHECK) $(SCAN_NETLIST) --out $(SCAN_DIR) > $(SCAN_DIR)/chains.txt || { grep -v '^[0-9#]' $(SCAN_DIR)/chains.txt | tail -20; exit 1; }
	@tail -2 $(SCAN_DIR)/chains.txt

scan-chains: $(SCAN_CHAINS)

scan-shift: $(SCAN_CHAINS)
	$(MAKE) --no-print-directory -f tools/sim.mk scan-shift BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) \
	  SCAN_DIR=$(SCAN_DIR) SCAN_NETLIST=$(SCAN_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS)

# clk_core insertion, port registers and macro lead, one corner a session
CLOCK_SPEF     := $(LAYOUT_DIR)/10_finish.spef
CLOCK_TARGETS  := --insertion-max 350 --port-window 300 350 --macro-lead-min 30
CLOCK_CHECK     = $(PYTHON) scripts/check_clocks.py $(CLOCK_TARGETS)

$(CHECK_DIR)/clocks_%.tsv: $(FINAL_DEF) $(CLOCK_SPEF) scripts/clock_arrivals.tcl flow/clock_report.tcl $(SDC_FILES)
	@mkdir -p $(CHECK_DIR)
	FLOW_HOME='$(FLOW_HOME)' CLOCK_CORNER=$* CLOCK_LIBS='$(if $(filter SS,$*),$(LIB_SLOW),$(LIB_FAST))' \
	  CLOCK_DEF='$(FINAL_DEF)' CLOCK_SPEF='$(CLOCK_SPEF)' CLOCK_SDC='$(SDC_FUNC)' CLOCK_OUT='$@.part' \
	  $(OPENROAD) -threads 4 scripts/clock_arrivals.tcl > $(CHECK_DIR)/clocks_$*.log 2>&1 || { tail -20 $(CHECK_DIR)/clocks_$*.log; exit 1; }
	mv $@.part $@

clock-check: $(CHECK_DIR)/clocks_SS.tsv $(CHECK_DIR)/clocks_FF.tsv
	@if $(CLOCK_CHECK) tests/cases/clock_arrivals_bad.tsv > $(CHECK_DIR)/clocks_bad.txt; then \
	  echo "the clock check passed its bad case"; exit 1; fi
	@echo "clock check fails its bad case: $$(tail -1 $(CHECK_DIR)/clocks_bad.txt)"
	$(CLOCK_CHECK) $^ | tee $(CHECK_DIR)/clocks.txt

# Endpoints that each timing exception changes in each mode, against the
# count that its reason predicts. Parasitics move no endpoint in or out
# of an exception, so the netlist alone is read.
STA                   ?= sta -no_init -no_splash -exit
EXCEPTION_SPEF        ?=
EXCEPTION_PREDICTIONS := scripts/exception_reach.tsv
EXCEPTION_CHECK        = $(PYTHON) scripts/check_exceptions.py --predictions $(EXCEPTION_PREDICTIONS)

$(CHECK_DIR)/exceptions_%.tsv: $(FINAL_NETLIST) $(MACRO_VIEWS) scripts/exception_reach.tcl scripts/open_gate_liberty.tcl $(SDC_FILES)
	@mkdir -p $(CHECK_DIR)
	EXCEPTION_MODE=$* EXCEPTION_TOP='$(TOP)' EXCEPTION_LIBS='$(LIB_SLOW)' EXCEPTION_LIBERTY_DIR='$(CHECK_DIR)/liberty_$*' \
	  EXCEPTION_NETLIST='$(FINAL_NETLIST)' EXCEPTION_SPEF='$(EXCEPTION_SPEF)' EXCEPTION_SDC='constraints/$*.sdc' \
	  EXCEPTION_SCAN='constraints/$*.sdc constraints/common.sdc' EXCEPTION_OUT='$@.part' \
	  EXCEPTION_ENDPOINTS='$(CHECK_DIR)/exceptions_$*.endpoints' \
	  $(STA) -threads 4 scripts/exception_reach.tcl > $(CHECK_DIR)/exceptions_$*.log 2>&1 || { tail -20 $(CHECK_DIR)/exceptions_$*.log; exit 1; }
	mv $@.part $@

.PHONY: exception-report

exception-report: $(CHECK_DIR)/exceptions_func.tsv $(CHECK_DIR)/exceptions_shift.tsv $(EXCEPTION_PREDICTIONS) scripts/check_exceptions.py
	@if $(EXCEPTION_CHECK) tests/cases/exceptions_bad.tsv > $(CHECK_DIR)/exceptions_bad.txt; then \
	  echo "the exception check passed its bad case"; exit 1; fi
	@grep -q 'more than its reason predicts' $(CHECK_DIR)/exceptions_bad.txt || { echo "the exception check missed the over-reach in its bad case"; exit 1; }
	@echo "exception check fails its bad case: $$(tail -1 $(CHECK_DIR)/exceptions_bad.txt)"
	$(EXCEPTION_CHECK) $(CHECK_DIR)/exceptions_func.tsv $(CHECK_DIR)/exceptions_shift.tsv | tee $(CHECK_DIR)/exceptions.txt

# Threshold voltage shares of the routed netlist
VT_CHECK        = $(PYTHON) scripts/check_vt.py --slvt-max 0.35

vt-check: $(FINAL_NETLIST)
	@mkdir -p $(CHECK_DIR)
	@if $(VT_CHECK) tests/cases/vt_share_bad.v > $(CHECK_DIR)/vt_bad.txt; then \
	  echo "the threshold voltage check passed its bad case"; exit 1; fi
	@for fault in 'SLVT share' 'registers and clock gates' 'clock tree buffers'; do \
	  grep -q "^FAIL $$fault" $(CHECK_DIR)/vt_bad.txt || { echo "the threshold voltage check missed '$$fault' in its bad case"; exit 1; }; \
	done
	@echo "threshold voltage check fails its bad case: $$(tail -1 $(CHECK_DIR)/vt_bad.txt)"
	$(VT_CHECK) $(FINAL_NETLIST) | tee $(CHECK_DIR)/vt.txt

# Static drop of both rails at 1.25 times the workload power, from the
# bumps, with each instance's power from sign-off's workload run
IR_DIR          := $(BUILD)/ir
IR_SCALE        := 1.25
IR_LAYOUT       ?= $(FINAL_DEF)
IR_POWER        ?= $(BUILD)/signoff/$(TOP)/power/instances.tsv
IR_BUMPS        ?= $(BUMP_SOURCES)
IR_LIMITS       := signoff/$(TOP).limits.toml
IR_MAPS          = $(PYTHON_EXE) scripts/ir_maps.py maps --limits $(IR_LIMITS) --scale $(IR_SCALE)

$(IR_DIR)/ir_drop.txt: $(IR_LAYOUT) $(IR_POWER) $(IR_BUMPS) $(IR_LIMITS) $(MACRO_VIEWS) scripts/ir_maps.py scripts/ir_maps.tcl
	@mkdir -p $(IR_DIR)
	@status=0; $(IR_MAPS) --dir tests/cases/ir_maps_over_limit --out $(IR_DIR)/bad_case > $(IR_DIR)/bad_case.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q 'OVER THE LIMIT' $(IR_DIR)/bad_case.log; then \
	    cat $(IR_DIR)/bad_case.log; echo "the IR check did not fail its over-limit case (exit $$status)"; exit 1; fi
	@echo "IR check fails its over-limit case: $$(grep -m1 'OVER THE LIMIT' $(IR_DIR)/bad_case.log)"
	$(PYTHON_EXE) scripts/ir_maps.py inputs --bumps $(IR_BUMPS) --limits $(IR_LIMITS) --power $(IR_POWER) \
	  --liberty $(filter-out $(MACRO_VIEWS),$(LIB_SLOW)) --scale $(IR_SCALE) --out $(IR_DIR)
	@/usr/bin/time -f 'IR analysis wall %e s, peak %M kB' -o $(IR_DIR)/analysis.time \
	  env FLOW_HOME='$(FLOW_HOME)' IR_DIR='$(IR_DIR)' IR_DEF='$(IR_LAYOUT)' IR_VIEWS='$(MACRO_VIEWS)' \
	  $(OPENROAD) -threads 4 scripts/ir_maps.tcl > $(IR_DIR)/analysis.log 2>&1 < /dev/null || { tail -20 $(IR_DIR)/analysis.log; exit 1; }
	@cat $(IR_DIR)/analysis.time
	$(IR_MAPS) --dir $(IR_DIR)

ir-maps: $(IR_DIR)/ir_drop.txt

# ------------------------------------------------------------
# Reports of the final layout
# ------------------------------------------------------------
# Each is first seen to fail on its bad cases in tests/cases.
.PHONY: cell-breakdown clock-gating hold-classes

# Routed instances by origin, against the synthesized netlist
BREAKDOWN       = $(PYTHON) scripts/cell_breakdown.py
BREAKDOWN_BAD   := tests/cases/cell_breakdown_bad

# A functional ECO compares against the released synthesized netlist and
# names the cells of its patch (eco/eco.mk).
BREAKDOWN_SYNTH ?= $(SYNTH_NETLIST)
BREAKDOWN_ARGS  ?=

cell-breakdown: $(FINAL_DEF) $(BREAKDOWN_SYNTH)
	@mkdir -p $(CHECK_DIR)
	@for case in bad:'falls in no class' truncated:'no COMPONENTS section'; do \
	  layout=tests/cases/cell_breakdown_$${case%%:*}.def; \
	  if $(BREAKDOWN) --def $$layout --synth $(BREAKDOWN_BAD).v > $(CHECK_DIR)/cell_breakdown_bad.txt; then \
	    echo "the cell breakdown passed its bad case $$layout"; exit 1; fi; \
	  grep -q "FAIL.*$${case#*:}" $(CHECK_DIR)/cell_breakdown_bad.txt || { echo "the cell breakdown missed '$${case#*:}' in $$layout"; exit 1; }; \
	  echo "cell breakdown fails its bad case: $$(tail -1 $(CHECK_DIR)/cell_breakdown_bad.txt)"; \
	done
	$(BREAKDOWN) --def $(FINAL_DEF) --synth $(BREAKDOWN_SYNTH) $(BREAKDOWN_ARGS) --out $(CHECK_DIR)/cell_breakdown.tsv | tee $(CHECK_DIR)/cell_breakdown.txt

# Flops behind clock gates by unit, traced through the routed netlist
GATING_CHECK    = $(PYTHON) scripts/clock_gating.py $(addprefix --lef ,$(SCAN_LEFS)) \
                  --rtl-top rtl/$(TOP).sv --clock clk_core --clock hclk

clock-gating: $(FINAL_NETLIST)
	@mkdir -p $(CHECK_DIR)
	@if $(GATING_CHECK) tests/cases/clock_gating_bad.v > $(CHECK_DIR)/clock_gating_bad.txt; then \
	  echo "the clock gating report passed its bad case"; exit 1; fi
	@for fault in 'clock from' 'undriven clock net' 'falling edge' 'which is no clock'; do \
	  grep -q "FAIL.*$$fault" $(CHECK_DIR)/clock_gating_bad.txt || { echo "the clock gating report missed '$$fault' in its bad case"; exit 1; }; \
	done
	@echo "clock gating report fails its bad case: $$(tail -1 $(CHECK_DIR)/clock_gating_bad.txt)"
	$(GATING_CHECK) $(FINAL_NETLIST) --out $(CHECK_DIR)/clock_gating.tsv --ungated $(CHECK_DIR)/clock_gating_ungated.tsv \
	  | tee $(CHECK_DIR)/clock_gating.txt

# Hold buffers by endpoint kind and clock pair. HOLD_BASE names the
# netlist of an earlier release, whose own hold buffers are then told
# apart from those added since. The cell sizes are read by the reader
# of scripts/check_floorplan.py, which wants the technology LEF too.
HOLD_LEFS       := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(SCAN_LEFS)
HOLD_CLASSES    = $(PYTHON) scripts/hold_classes.py $(addprefix --lef ,$(HOLD_LEFS)) \
                  --clock clk_core --clock hclk --expect-holds
HOLD_BASE       ?=

hold-classes: $(FINAL_NETLIST) $(HOLD_BASE)
	@mkdir -p $(CHECK_DIR)
	@for case in bad:'input not traced' bad:'is no buffer' bad:'reaches the clock pin' unknown:'no LEF for'; do \
	  netlist=tests/cases/hold_classes_$${case%%:*}.v; status=0; \
	  $(HOLD_CLASSES) $$netlist > $(CHECK_DIR)/hold_classes_bad.txt || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "the hold class report ended $$status on its bad case $$netlist, not 1"; exit 1; fi; \
	  grep -q "FAIL.*$${case#*:}" $(CHECK_DIR)/hold_classes_bad.txt || { echo "the hold class report missed '$${case#*:}' in $$netlist"; exit 1; }; \
	done
	@echo "hold class report fails its bad cases: $$(tail -1 $(CHECK_DIR)/hold_classes_bad.txt)"
	$(HOLD_CLASSES) $(FINAL_NETLIST) $(if $(HOLD_BASE),--base $(HOLD_BASE)) --out $(CHECK_DIR)/hold_classes.tsv \
	  | tee $(CHECK_DIR)/hold_classes.txt

# ------------------------------------------------------------
# Synthesized cells by kind
# ------------------------------------------------------------
# The synthesized netlists of releases 1.0, 1.1 and 2.0 as the build
# holds them (make synth, eco-synth and grade-synth), by cell kind and
# threshold flavour, with the area of the slow Liberty files.
.PHONY: cell-kinds

CELL_KINDS          = $(PYTHON) scripts/cell_kinds.py $(addprefix --liberty ,$(LIB_SLOW))
CELL_KINDS_NETLISTS := 1.0=$(SYNTH_NETLIST) 1.1=$(ECO_SYNTH_NETLIST) 2.0=$(GRADE_BUILD)/synth/$(TOP).v

cell-kinds: $(MACRO_VIEWS)
	@mkdir -p $(CHECK_DIR)
	@status=0; $(CELL_KINDS) bad=tests/cases/cell_kinds_bad.v > $(CHECK_DIR)/cell_kinds_bad.txt || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL .*unknown master MUX2x1_ASAP7_75t_R' $(CHECK_DIR)/cell_kinds_bad.txt; then \
	    cat $(CHECK_DIR)/cell_kinds_bad.txt; echo "the cell kind table did not fail on its unknown master (exit $$status)"; exit 1; fi
	@echo "cell kind table fails its bad case: $$(tail -1 $(CHECK_DIR)/cell_kinds_bad.txt)"
	$(CELL_KINDS) $(CELL_KINDS_NETLISTS) --tsv $(CHECK_DIR)/cell_kinds.tsv | tee $(CHECK_DIR)/cell_kinds.txt

# ------------------------------------------------------------
# Times of the sign-off runs
# ------------------------------------------------------------
# Each check's end and each timing audit's start and end, for the three
# levels of the last make signoff, with each audit's share of its
# time-out (60 minutes times the configuration's patience). It fails
# where an audit ran past half of its time-out, and is first seen to fail
# on a copy of its bad case, whose audit log is dated 3,700 s after it
# was made.
.PHONY: signoff-times

SIGNOFF_TIMES  = $(PYTHON) scripts/signoff_times.py
TIMES_BAD     := $(CHECK_DIR)/signoff_times_slow
patience_of    = $$(sed -n 's/^patience *= *\([0-9.]*\).*/\1/p' signoff/$(1).toml | grep . || echo 1)

signoff-times:
	@mkdir -p $(CHECK_DIR); rm -rf $(TIMES_BAD); cp -r tests/cases/signoff_times_slow $(TIMES_BAD)
	@touch -d "@$$(( $$(date +%s) + 3700 ))" $(TIMES_BAD)/timing/func/SS/audit.log $(TIMES_BAD)/report.json
	@status=0; $(SIGNOFF_TIMES) $(TIMES_BAD) > $(CHECK_DIR)/signoff_times_bad.txt || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q 'more than half of the 60-min time-out' $(CHECK_DIR)/signoff_times_bad.txt; then \
	    cat $(CHECK_DIR)/signoff_times_bad.txt; echo "the sign-off times did not fail on their bad case (exit $$status)"; exit 1; fi
	@echo "sign-off times fail their bad case: $$(grep -m1 '^FAIL' $(CHECK_DIR)/signoff_times_bad.txt)"
	@status=0; $(SIGNOFF_TIMES) $(BUILD)/signoff/$(TOP):$(call patience_of,$(TOP)) \
	  $(BUILD)/signoff/$(TOP)_eco1:$(call patience_of,$(TOP)_eco1) \
	  $(BUILD)/signoff/$(TOP)_1200:$(call patience_of,$(TOP)_1200) > $(CHECK_DIR)/signoff_times.txt || status=$$?; \
	  cat $(CHECK_DIR)/signoff_times.txt; exit $$status

# ------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------
# The views and patched sources that more than one step reads are built
# first; then four lanes run side by side: the sign-off checks of each
# release's bench (three lanes, -j 4 each), and the layout steps in their
# order (scripts/ci_steps.sh). Within a lane the first step that fails
# ends it, and each step's output is printed whole once all have ended.
CI_PREPARE     := $(MACRO_VIEWS) $(ECO_SRC)/.applied $(GRADE_SRC)/.applied
CI_LANES       := "signoff-ci" "eco-signoff-ci" "grade-signoff-ci" "xcheck synth place equiv early floorplan-check"

ci:
	@MAKE="$(MAKE)" bash scripts/ci_steps.sh $(BUILD)/ci_steps "$(CI_PREPARE)" $(CI_LANES)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/equiv $(BUILD)/layout $(BUILD)/signoff $(VIEWS_DIR)

# ------------------------------------------------------------
# Committed pictures
# ------------------------------------------------------------
# The routed layout drawn from the final DEF, and the IR maps shrunk
.PHONY: run-pictures

RUN_PICTURE    := runs/$(TOP)_final.png

$(RUN_PICTURE): $(FINAL_DEF) $(BUMP_SOURCES) flow/settings.tcl scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py --def $(FINAL_DEF) $(addprefix --lef ,$(SCAN_LEFS)) \
	  --settings flow/settings.tcl --bumps $(BUMP_SOURCES) --title '$(TOP), release 1.0' --out $@.part
	mv $@.part $@

run-pictures: $(RUN_PICTURE) $(IR_DIR)/ir_drop.txt
	for rail in VDD VSS; do \
	  convert $(IR_DIR)/$(TOP)_$${rail}_ir.png -resize 480x -colors 32 runs/$(TOP)_$${rail}_ir.png; \
	done
