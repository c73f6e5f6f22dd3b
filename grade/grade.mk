# ==============================================================
# grade.mk  Release 2.0, the 1.2 GHz speed grade of release 1.1
# ==============================================================

# Release 2.0 is release 1.1's function in release 1.0's outline, pins,
# macro places and bump map, with clk_core at 833 ps. It is a new layout
# from synthesis: the project's flow and constraints run again in a
# build folder of its own, with the grade's period and the layout
# settings of grade/settings.tcl. Its sources are copies of rtl/,
# model/ and tb/ with release 1.1's patches and then the grade's own
# (grade/*.patch, none so far) applied; the checkout is never patched.
GRADE_NAME      := $(TOP)_1200
GRADE_BUILD     := $(BUILD)/g1200
GRADE_SRC       := $(GRADE_BUILD)/src
GRADE_DESIGN    := grade/design.json
GRADE_PERIOD_PS := 833
GRADE_SETTINGS  := grade/settings.tcl
GRADE_PATCHES   := $(ECO_PATCHES) $(sort $(wildcard grade/*.patch))
GRADE_CONFIG    := signoff/$(GRADE_NAME).toml

# Release 1.0's floorplan gives the grade its die and signal pins
GRADE_REFERENCE_DEF := $(LAYOUT_DIR)/1_floorplan.def
GRADE_READY     := $(GRADE_SRC)/.applied $(GRADE_REFERENCE_DEF)

# One gcell edge, at the east end of the macro grid's M6 strap over data
# macro 6 (110.0 um, 42.8 um), has one track: the macro blocks M2 and M4
# below it and the strap takes the rest. Two nets crossed it in seven
# of the grade's nine global routes, and the detailed router routed each
# clean. The grade's global route may end with that one edge over.
GRADE_OVERFLOW_LIMIT := 1

$(GRADE_SRC)/.applied: $(GRADE_PATCHES) $(ECO_COPIED)
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	cp -r rtl model tb $(GRADE_SRC)/
	mkdir -p $(GRADE_SRC)/scripts && cp scripts/exception_reach.tsv $(GRADE_SRC)/scripts/
	for patch in $(GRADE_PATCHES); do \
	  if [ -s $$patch ]; then patch -d $(GRADE_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; fi; \
	done
	@if find $(GRADE_SRC) -name '*.rej' | grep .; then echo "a patch of eco/ or grade/ did not apply"; exit 1; fi
	touch $@

# The same Makefile in the grade's build folder. Own checks read the
# grade's limits, sign-off report and exception predictions, and the
# hand-off views carry release 2.0. Sign-off measures no workload power
# at 833 ps (signoff/pending), so the own IR maps take the stand-in power
# of grade-power-standin below.
GRADE_SIGNOFF_DIR := $(BUILD)/signoff/$(GRADE_NAME)
GRADE_SUBMAKE    = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) DESIGN=$(GRADE_DESIGN) RELEASE=2.0 \
                   CLK_CORE_PERIOD=$(GRADE_PERIOD_PS) LAYOUT_GRADE_SETTINGS=$(GRADE_SETTINGS) \
                   GRT_OVERFLOW_LIMIT=$(GRADE_OVERFLOW_LIMIT) LAYOUT_REFERENCE_DEF=$(GRADE_REFERENCE_DEF) \
                   IR_POWER=$(STANDIN_TABLE) IR_LIMITS=signoff/$(GRADE_NAME).limits.toml \
                   HANDOFF_SIGNOFF_REPORT=$(GRADE_SIGNOFF_DIR)/report.json \
                   EXCEPTION_PREDICTIONS=$(GRADE_SRC)/scripts/exception_reach.tsv

.PHONY: grade-src grade-synth grade-place grade-layout grade-signoff grade-signoff-scripts \
        grade-handoff-views grade-handoff-check grade-signoff-ci grade-pictures grade-do grade-classes

grade-src: $(GRADE_SRC)/.applied

grade-synth: $(GRADE_READY)
	$(GRADE_SUBMAKE) synth

grade-place: $(GRADE_READY)
	$(GRADE_SUBMAKE) place

grade-layout: $(GRADE_READY)
	$(GRADE_SUBMAKE) layout

# Any stage or report of the grade by name: make grade-do TARGET=...
grade-do: $(GRADE_READY)
	$(GRADE_SUBMAKE) $(TARGET)

# ------------------------------------------------------------
# Sign-off, own checks and hand-off of 2.0
# ------------------------------------------------------------
# The grade's [frozen] table compares its outline, ports and pins with
# release 1.1's final layout.
GRADE_INPUTS    := $(ECO_FINAL_DEF) $(MACRO_VIEWS) $(BUMP_SOURCES)

grade-handoff-views: $(GRADE_READY)
	$(GRADE_SUBMAKE) layout handoff-views

grade-signoff-scripts: $(GRADE_READY)
	$(GRADE_SUBMAKE) signoff-scripts

grade-handoff-check: $(GRADE_READY)
	$(GRADE_SUBMAKE) handoff-check

grade-signoff: $(GRADE_INPUTS) grade-handoff-views
	@status=0; \
	signoff run $(GRADE_CONFIG) -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory grade-power-standin || status=1; \
	$(GRADE_SUBMAKE) signoff-scripts || status=1; \
	$(GRADE_SUBMAKE) handoff-check || status=1; \
	$(MAKE) --no-print-directory grade-abstract-check || status=1; \
	exit $$status

# The grade drops into release 1.1's place: its LEF abstract must equal
# 1.1's in size, pins and obstructions, and its bump landings 1.1's.
ABSTRACT_CHECK   = $(PYTHON) scripts/lef_compare.py
ABSTRACT_CASES  := tests/cases/lef_compare

.PHONY: grade-abstract-check
grade-abstract-check:
	@mkdir -p $(GRADE_BUILD)/checks
	@status=0; $(ABSTRACT_CHECK) --reference $(ABSTRACT_CASES)_ref.lef --lef $(ABSTRACT_CASES)_bad.lef \
	  --reference-bumps $(ABSTRACT_CASES)_ref.bumps.toml --bumps $(ABSTRACT_CASES)_bad.bumps.toml \
	  > $(GRADE_BUILD)/checks/abstract_bad.txt 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ] || [ $$(grep -c '^FAIL' $(GRADE_BUILD)/checks/abstract_bad.txt) -ne 3 ]; then \
	    cat $(GRADE_BUILD)/checks/abstract_bad.txt; echo "the abstract comparison did not fail its three bad items"; exit 1; fi
	@echo "abstract comparison fails its bad case: $$(tail -1 $(GRADE_BUILD)/checks/abstract_bad.txt)"
	$(ABSTRACT_CHECK) --reference $(ECO_BUILD)/handoff/$(TOP).lef --lef $(GRADE_BUILD)/handoff/$(TOP).lef \
	  --reference-bumps $(ECO_BUILD)/handoff/$(TOP).bumps.toml --bumps $(GRADE_BUILD)/handoff/$(TOP).bumps.toml \
	  | tee $(GRADE_BUILD)/checks/abstract.txt

# Continuous integration of the grade's configuration
grade-signoff-ci: $(GRADE_SRC)/.applied $(MACRO_VIEWS)
	signoff run $(GRADE_CONFIG) -j 4 --only lock,design,bench --out $(BUILD)/signoff/ci_1200

# ------------------------------------------------------------
# Committed pictures of 2.0
# ------------------------------------------------------------
GRADE_PICTURE   := runs/$(GRADE_NAME)_final.png

grade-pictures: $(GRADE_READY)
	$(GRADE_SUBMAKE) layout ir-maps
	$(PYTHON_EXE) scripts/layout_picture.py --def $(GRADE_BUILD)/layout/final.def $(addprefix --lef ,$(SCAN_LEFS)) \
	  --settings flow/settings.tcl --bumps $(BUMP_SOURCES) --title '$(GRADE_NAME), release 2.0' --out $(GRADE_PICTURE).part
	mv $(GRADE_PICTURE).part $(GRADE_PICTURE)
	for rail in VDD VSS; do \
	  convert $(GRADE_BUILD)/ir/$(TOP)_$${rail}_ir.png -resize 480x -colors 32 runs/$(GRADE_NAME)_$${rail}_ir.png; \
	done

# ------------------------------------------------------------
# Failing setup endpoints by class, at a stage of the grade's layout
# ------------------------------------------------------------
# make grade-classes CLASSES_STAGE=6_repair [CLASSES_PARASITICS=placement]
# [CLASSES_SLACK_MAX=ps]; a routed stage reads its own SPEF.
CLASSES_STAGE      ?= 6_repair
CLASSES_PARASITICS ?= placement
CLASSES_SLACK_MAX  ?= 0
GRADE_CLASSES_DIR  := $(GRADE_BUILD)/classes

grade-classes: $(GRADE_READY)
	@mkdir -p $(GRADE_CLASSES_DIR)
	$(GRADE_SUBMAKE) $(GRADE_BUILD)/layout/$(CLASSES_STAGE).odb
	env $(LAYOUT_ENV) CLK_CORE_PERIOD=$(GRADE_PERIOD_PS) LAYOUT_GRADE_SETTINGS=$(GRADE_SETTINGS) LAYOUT_REFERENCE_DEF=$(GRADE_REFERENCE_DEF) \
	  NETLIST=$(GRADE_BUILD)/synth/$(TOP).v LAYOUT_LIBS='$(subst $(VIEWS_DIR),$(GRADE_BUILD)/views,$(LIB_SLOW))' \
	  LAYOUT_IN=$(GRADE_BUILD)/layout/$(CLASSES_STAGE) LAYOUT_REPORTS=$(GRADE_CLASSES_DIR) \
	  CLASSES_PARASITICS=$(CLASSES_PARASITICS) CLASSES_SLACK_MAX=$(CLASSES_SLACK_MAX) CLASSES_OUT=$(GRADE_CLASSES_DIR)/$(CLASSES_STAGE).tsv \
	  $(PNR) scripts/path_classes.tcl > $(GRADE_CLASSES_DIR)/$(CLASSES_STAGE).log 2>&1 || { tail -20 $(GRADE_CLASSES_DIR)/$(CLASSES_STAGE).log; exit 1; }
	cat $(GRADE_CLASSES_DIR)/$(CLASSES_STAGE).txt

# ------------------------------------------------------------
# Bench start-up stand-in at the grade's period
# ------------------------------------------------------------
# The bench releases the core reset before hresetn rises, and its first
# read of the core is dropped by the AHB master without an ERROR. At
# 833 ps the register writes after it are dropped as well, so
# grade/standin/bench_startup.patch makes that read wait for hresetn.
# The patch is not one of GRADE_PATCHES and sign-off never sees it:
# the bench is built from copies of the grade's sources with and
# without it, the workload must fail on the copy without it, and then
# every plusargs entry of the grade's design file runs on the patched
# copy. The target fails when any run fails or ends without a verdict.
STANDIN_DIR       := $(GRADE_BUILD)/standin
STANDIN_PATCH     := grade/standin/bench_startup.patch
STANDIN_BASE      := $(STANDIN_DIR)/unpatched
STANDIN_FIXED     := $(STANDIN_DIR)/patched
STANDIN_LOGS      := $(STANDIN_DIR)/logs
STANDIN_JOBS      := 4
STANDIN_LIMIT_S   := 900
STANDIN_PERIOD_NS  = $(shell $(PYTHON) -c 'print($(GRADE_PERIOD_PS) / 1000.0)')

standin_copy       = rm -rf $(1) && mkdir -p $(1) && cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/model $(GRADE_SRC)/tb $(1)/
standin_build      = cd $(1) && $(BENCH_VERILATE) > build.log 2>&1 || { tail -20 build.log; exit 1; }

.PHONY: grade-bench-standin

$(STANDIN_BASE)/obj/bench: $(GRADE_SRC)/.applied
	$(call standin_copy,$(STANDIN_BASE))
	$(call standin_build,$(STANDIN_BASE))

# One build at a time, so that make -j stays within BENCH_THREADS
$(STANDIN_FIXED)/obj/bench: $(GRADE_SRC)/.applied $(STANDIN_PATCH) | $(STANDIN_BASE)/obj/bench
	$(call standin_copy,$(STANDIN_FIXED))
	patch -d $(STANDIN_FIXED) -p1 --no-backup-if-mismatch < $(STANDIN_PATCH)
	$(call standin_build,$(STANDIN_FIXED))

grade-bench-standin: $(STANDIN_BASE)/obj/bench $(STANDIN_FIXED)/obj/bench
	@rm -rf $(STANDIN_LOGS) && mkdir -p $(STANDIN_LOGS)
	@$(PYTHON) -c 'import json, sys; [print(" ".join([word for word in entry.split() if not word.startswith("+period_ns=")] + [sys.argv[2]])) \
	  for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' $(GRADE_DESIGN) +period_ns=$(STANDIN_PERIOD_NS) > $(STANDIN_LOGS)/runs.txt
	@test -s $(STANDIN_LOGS)/runs.txt || { echo "no plusargs entries in $(GRADE_DESIGN)"; exit 1; }
# bad case
	@$(STANDIN_BASE)/obj/bench +test=workload +period_ns=$(STANDIN_PERIOD_NS) > $(STANDIN_LOGS)/unpatched_workload.log 2>&1 || true
	@grep -q '^BENCH FAIL' $(STANDIN_LOGS)/unpatched_workload.log || \
	  { tail -5 $(STANDIN_LOGS)/unpatched_workload.log; echo "the workload did not fail on the unpatched bench"; exit 1; }
	@echo "unpatched workload at $(STANDIN_PERIOD_NS) ns fails: $$(grep -m1 '^BENCH FAIL' $(STANDIN_LOGS)/unpatched_workload.log)"
# runs on the patched copy
	@seq 1 $$(wc -l < $(STANDIN_LOGS)/runs.txt) | xargs -P $(STANDIN_JOBS) -n 1 sh -c \
	  'timeout $(STANDIN_LIMIT_S) $(STANDIN_FIXED)/obj/bench $$(sed -n "$$1p" $(STANDIN_LOGS)/runs.txt) \
	   > $(STANDIN_LOGS)/run$$1.log 2>&1; echo $$? > $(STANDIN_LOGS)/run$$1.rc' run
	@runs=0; failed=0; \
	while read -r plusargs; do \
	  runs=$$((runs + 1)); log=$(STANDIN_LOGS)/run$$runs.log; \
	  if grep -q '^BENCH FAIL' $$log; then verdict=FAIL; \
	  elif grep -qx 'BENCH PASS' $$log && [ "$$(cat $(STANDIN_LOGS)/run$$runs.rc 2>/dev/null)" = 0 ]; then verdict=PASS; \
	  else verdict=NONE; fi; \
	  [ $$verdict = PASS ] || failed=$$((failed + 1)); \
	  printf '%-3s %-5s %s\n' $$runs $$verdict "$$plusargs"; \
	  grep '^FIGURE' $$log | sed 's/^/          /' || true; \
	  grep -m1 '^BENCH FAIL:' $$log | sed 's/^/          /' || true; \
	done < $(STANDIN_LOGS)/runs.txt; \
	echo "bench stand-in at $(STANDIN_PERIOD_NS) ns: $$((runs - failed)) of $$runs runs pass, $$failed fail (NONE: no verdict)"; \
	[ $$failed -eq 0 ]

# ------------------------------------------------------------
# Workload power stand-in at the grade's period
# ------------------------------------------------------------
# Sign-off's power and IR checks take their activity from the locked
# bench's workload, which fails at 833 ps. Here the workload of the
# mended copy runs on the grade's routed netlist in Verilator, with zero
# delay, the platform's RVT logic cell models, two-state models of the
# sequential cells (grade/standin/sequential_cells.v), wrappers of both
# for LVT and SLVT, and the register files' models. A module bound into
# the bench dumps a VCD of the design over the workload's own window of
# 4000 cycles (STANDIN_WINDOW=run: from both resets to the end of the
# run). The same run on the unmended copy must be refused first. The
# timer takes each instance's power at SS from the routed DEF, sign-off's
# SS parasitics, the functional constraints with propagated clocks and
# the VCD, and the project's IR maps are drawn from that table. None of
# it stands for sign-off's own power or IR figures.
STANDIN_POWER_DIR     := $(STANDIN_DIR)/power
STANDIN_WINDOW        ?= workload
STANDIN_MIN_GBPS      := 38.0
STANDIN_MIN_ANNOTATED := 0.95
STANDIN_RUN_LIMIT_S   := 1800
STANDIN_NETLIST       := $(GRADE_BUILD)/layout/final.v
STANDIN_DEF           := $(GRADE_BUILD)/layout/final.def
STANDIN_SPEF          := $(GRADE_SIGNOFF_DIR)/parasitics/SS.spef
STANDIN_TABLE         := $(STANDIN_POWER_DIR)/instances.tsv
STANDIN_MONITOR       := grade/standin/activity_window.sv
STANDIN_CELL_DIR      := $(PLATFORM_DIR)/verilog/stdcell
STANDIN_CELLS         := $(addprefix $(STANDIN_CELL_DIR)/asap7sc7p5t_,INVBUF_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v \
                           AO_RVT_TT_201020.v OA_RVT_TT_201020.v) grade/standin/sequential_cells.v
STANDIN_ALIASES       := $(STANDIN_POWER_DIR)/cell_aliases.v
STANDIN_ACTIVITY       = $(PYTHON) scripts/workload_activity.py
STANDIN_MACRO_MW       = $(shell $(PYTHON) -c 'import sys, tomllib; \
                           print(" ".join(f"{k} {v}" for k, v in tomllib.load(open(sys.argv[1], "rb"))["power"]["macro_mw"].items()))' \
                           signoff/$(GRADE_NAME).limits.toml)

# The bench is traced whole, and the timer picks the design by its
# scope. The model's fast path is built at -O1.
STANDIN_GATES          = $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                         --x-initial unique --x-assign unique --trace --trace-underscore \
                         -j $(BENCH_THREADS) -MAKEFLAGS 'OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1' \
                         --top-module sundew_omb_tb
STANDIN_RUN_ARGS       = +test=workload +period_ns=$(STANDIN_PERIOD_NS) +activity_window=$(STANDIN_WINDOW)

.PHONY: grade-power-standin

$(STANDIN_ALIASES): scripts/cell_aliases.py $(STANDIN_CELLS)
	@mkdir -p $(@D)
	$(PYTHON) scripts/cell_aliases.py $(STANDIN_CELLS) --flavour L --flavour SL --out $@

# The bench copy's file list, without the RTL of the design but its
# package, with the cell models and the routed netlist: $(1) copy,
# $(2) build folder
standin_gates = rm -rf $(2) && mkdir -p $(2) && \
  { printf '%s\n' $(STANDIN_CELLS) $(STANDIN_CELL_DIR)/empty.v $(STANDIN_ALIASES) $(STANDIN_NETLIST) && \
    awk '!/^\$$FLOW_HOME/ && !(/^rtl\/(omb_|sundew_omb)/ && $$0 != "rtl/omb_pkg.sv") { print "$(1)/" $$0 }' $(1)/tb/bench.f && \
    echo $(STANDIN_MONITOR); } > $(2)/files.f && \
  grep -qx '$(1)/rtl/omb_pkg.sv' $(2)/files.f && \
  /usr/bin/time -f 'gate-level build wall %e s, peak %M kB' -o $(2)/build.time \
    $(STANDIN_GATES) -f $(2)/files.f -Mdir $(2)/obj -o bench > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }

# One build at a time, so that make -j stays within BENCH_THREADS
$(STANDIN_POWER_DIR)/unpatched/obj/bench: $(STANDIN_BASE)/obj/bench $(STANDIN_NETLIST) $(STANDIN_ALIASES) $(STANDIN_MONITOR) \
                                          | $(STANDIN_FIXED)/obj/bench
	$(call standin_gates,$(STANDIN_BASE),$(STANDIN_POWER_DIR)/unpatched)

$(STANDIN_POWER_DIR)/patched/obj/bench: $(STANDIN_FIXED)/obj/bench $(STANDIN_NETLIST) $(STANDIN_ALIASES) $(STANDIN_MONITOR) \
                                        | $(STANDIN_POWER_DIR)/unpatched/obj/bench
	$(call standin_gates,$(STANDIN_FIXED),$(STANDIN_POWER_DIR)/patched)

# $(1): build folder, which takes the VCD and the log
standin_workload = /usr/bin/time -f 'workload run wall %e s, peak %M kB' -o $(1)/run.time \
  timeout $(STANDIN_RUN_LIMIT_S) $(1)/obj/bench $(STANDIN_RUN_ARGS) +activity_vcd=$(1)/dump.vcd > $(1)/run.log 2>&1

grade-power-standin: $(STANDIN_POWER_DIR)/unpatched/obj/bench $(STANDIN_POWER_DIR)/patched/obj/bench \
                     $(MACRO_VIEWS) $(STANDIN_DEF) $(STANDIN_SPEF) scripts/workload_power.tcl scripts/workload_activity.py
# bad case
	@$(call standin_workload,$(STANDIN_POWER_DIR)/unpatched) || true
	@rm -f $(STANDIN_POWER_DIR)/unpatched/dump.vcd
	@status=0; $(STANDIN_ACTIVITY) check $(STANDIN_POWER_DIR)/unpatched/run.log --min-gbps $(STANDIN_MIN_GBPS) \
	  --window $(STANDIN_WINDOW) > $(STANDIN_POWER_DIR)/unpatched/verdict.txt || status=$$?; \
	  cat $(STANDIN_POWER_DIR)/unpatched/verdict.txt; \
	  if [ $$status -ne 1 ]; then echo "the workload on the unpatched bench was not refused (exit $$status)"; exit 1; fi
	@echo "workload on the unpatched bench refused"
# mended run
	$(call standin_workload,$(STANDIN_POWER_DIR)/patched) || { tail -5 $(STANDIN_POWER_DIR)/patched/run.log; exit 1; }
	@cat $(STANDIN_POWER_DIR)/patched/run.time
	$(STANDIN_ACTIVITY) check $(STANDIN_POWER_DIR)/patched/run.log --min-gbps $(STANDIN_MIN_GBPS) --window $(STANDIN_WINDOW)
	$(STANDIN_ACTIVITY) cut --log $(STANDIN_POWER_DIR)/patched/run.log --vcd $(STANDIN_POWER_DIR)/patched/dump.vcd \
	  --out $(STANDIN_POWER_DIR)/activity.vcd
	rm -f $(STANDIN_POWER_DIR)/patched/dump.vcd
# power
	/usr/bin/time -f 'power wall %e s, peak %M kB' -o $(STANDIN_POWER_DIR)/power.time \
	  env CLK_CORE_PERIOD=$(GRADE_PERIOD_PS) POWER_LIBS='$(LIB_SLOW)' POWER_DEF='$(STANDIN_DEF)' POWER_SPEF='$(STANDIN_SPEF)' \
	  POWER_LEFS='$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(SCAN_LEFS)' POWER_SDC='$(SDC_FUNC)' \
	  POWER_VCD='$(STANDIN_POWER_DIR)/activity.vcd' POWER_SCOPE=sundew_omb_tb/dut POWER_BAD_SCOPE=sundew_omb_tb \
	  POWER_WINDOW="$$(sed -n 's/^ACTIVITY window //p' $(STANDIN_POWER_DIR)/patched/run.log)" \
	  POWER_MIN_ANNOTATED=$(STANDIN_MIN_ANNOTATED) POWER_MACRO_MW='$(STANDIN_MACRO_MW)' \
	  POWER_TABLE='$(STANDIN_TABLE)' POWER_SUMMARY='$(STANDIN_POWER_DIR)/summary.txt' \
	  $(OPENROAD) -threads 4 scripts/workload_power.tcl > $(STANDIN_POWER_DIR)/power.log 2>&1 < /dev/null \
	  || { tail -20 $(STANDIN_POWER_DIR)/power.log; exit 1; }
	@cat $(STANDIN_POWER_DIR)/summary.txt $(STANDIN_POWER_DIR)/power.time
# IR maps of the grade from this table, on the layout that it was taken
# from: the routed DEF and the bump map are not remade here
	$(GRADE_SUBMAKE) -o $(STANDIN_DEF) -o $(GRADE_BUILD)/layout/3_pdn.odb ir-maps IR_POWER=$(STANDIN_TABLE)
