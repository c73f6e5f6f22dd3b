# ==============================================================
# grade.mk  Release 2.0, the 1.2 GHz speed grade of release 1.1
# ==============================================================

# Release 2.0 is release 1.1's function in release 1.0's outline, pins,
# macro places and bump map, with clk_core at 833 ps. It is a new layout
# from synthesis: the project's flow and constraints run again in a
# build folder of its own, with the grade's period and the layout
# settings of grade/settings.tcl. Its sources are copies of rtl/,
# model/ and tb/ with release 1.1's patches and then the grade's own
# applied; the checkout is never patched. The grade's patches are its
# bench: grade/bench.patch makes the bench run at any clk_core period,
# and grade/bench_late.patch does the same for release 1.1's LATE tests.
# The RTL and the reference model are release 1.1's.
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
# grade's limits, sign-off report, workload power and exception
# predictions, and the hand-off views carry release 2.0.
GRADE_SIGNOFF_DIR := $(BUILD)/signoff/$(GRADE_NAME)
GRADE_SUBMAKE    = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) DESIGN=$(GRADE_DESIGN) RELEASE=2.0 \
                   CLK_CORE_PERIOD=$(GRADE_PERIOD_PS) LAYOUT_GRADE_SETTINGS=$(GRADE_SETTINGS) \
                   GRT_OVERFLOW_LIMIT=$(GRADE_OVERFLOW_LIMIT) LAYOUT_REFERENCE_DEF=$(GRADE_REFERENCE_DEF) \
                   IR_POWER=$(GRADE_SIGNOFF_DIR)/power/instances.tsv IR_LIMITS=signoff/$(GRADE_NAME).limits.toml \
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

# Six slots, not eight: the two audits at SS (func and shift) are the
# run's long pole, and in run 18 the other checks ended 22 minutes before
# the audit of func at SS, which took 46 minutes beside them against 38.7
# with the timing group alone (run 19). Two slots fewer leave fewer jobs
# beside the audits, and the other checks still end before them.
GRADE_SIGNOFF_JOBS := 6

grade-signoff: $(GRADE_INPUTS) grade-handoff-views
	@status=0; \
	signoff run $(GRADE_CONFIG) -j $(GRADE_SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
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
include grade/repair.mk
