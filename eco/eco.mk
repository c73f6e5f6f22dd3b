# ==============================================================
# eco.mk  Release 1.1 as a functional ECO on release 1.0
# ==============================================================

# The ECO's sources are copies of rtl/, model/ and tb/, and of the
# exception predictions, with the patches of eco/ applied; the checkout
# itself is never patched.
ECO_NAME        := $(TOP)_eco1
ECO_BUILD       := $(BUILD)/eco1
ECO_SRC         := $(ECO_BUILD)/src
ECO_DESIGN      := eco/design.json
ECO_PATCHES     := eco/rtl.patch eco/model.patch eco/tb.patch eco/exceptions.patch
ECO_CONFIG      := signoff/$(ECO_NAME).toml
ECO_COPIED      := $(wildcard rtl/*.sv rtl/models/*.sv model/*.sv tb/*.sv tb/*.f tb/scan/*) scripts/exception_reach.tsv

$(ECO_SRC)/.applied: $(ECO_PATCHES) $(ECO_COPIED)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	mkdir -p $(ECO_SRC)/scripts && cp scripts/exception_reach.tsv $(ECO_SRC)/scripts/
	for patch in $(ECO_PATCHES); do \
	  if [ -s $$patch ]; then patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; fi; \
	done
	@if find $(ECO_SRC) -name '*.rej' | grep .; then echo "a patch of eco/ did not apply"; exit 1; fi
	touch $@

.PHONY: eco-src eco-synth

eco-src: $(ECO_SRC)/.applied

# The patched RTL synthesized as it stands: the reference of the ECO's
# equivalence, and the netlist the change is derived from.
ECO_SYNTH_NETLIST := $(ECO_BUILD)/synth/$(TOP).v

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_SRC)/.applied FORCE
	@$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) DESIGN=$(ECO_DESIGN)

# ------------------------------------------------------------
# ECO on the routed database
# ------------------------------------------------------------
# The start is 1.0's routed database before fill, so that fill is
# neither a change nor in the way of the new cells.
ECO_START       := $(LAYOUT_DIR)/$(ROUTED_STAGE)
ECO_LAYOUT      := $(ECO_BUILD)/layout
ECO_WORK        := $(ECO_LAYOUT)/patch
ECO_REPORTS     := $(ECO_LAYOUT)/reports
ECO_LOGS        := $(ECO_LAYOUT)/logs
ECO_STAGE       := $(ECO_LAYOUT)/10_finish
ECO_FINAL_DEF   := $(ECO_LAYOUT)/final.def
ECO_FINAL_GDS   := $(ECO_LAYOUT)/final.gds
ECO_FINAL_NETLIST := $(ECO_LAYOUT)/final.v

# The patch is derived from the two synthesized netlists and the start's
# own netlist; functions are matched on 16,384 random patterns.
ECO_PATCH        = $(PYTHON) scripts/eco_patch.py --base $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) \
                   $(addprefix --lef ,$(SCAN_LEFS)) $(addprefix --liberty ,$(filter-out $(MACRO_VIEWS),$(LIB_SLOW))) \
                   --scan-map DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 --hold scan_en=0 \
                   --width 16384 --min-ones 2
ECO_ENV          = $(LAYOUT_ENV) $(CORNER_ENV) LAYOUT_REPORTS='$(ECO_REPORTS)' ECO_WORK='$(ECO_WORK)' ECO_PATCH='$(ECO_PATCH)' \
                   ECO_REPAIR_HOOK='$(ECO_REPAIR_HOOK)'

$(ECO_LAYOUT)/.10_finish.inputs: $(ECO_START).odb $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) FORCE
	$(call content_stamp,$@,flow/eco1.tcl $(ECO_REPAIR_HOOK) $(LAYOUT_COMMON) $(LAYOUT_REPORTING) scripts/eco_patch.py scripts/scan_chains.py $(ECO_START).odb $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST),$(PNR) $(ECO_ENV))

$(ECO_STAGE).odb: $(ECO_LAYOUT)/.10_finish.inputs
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	@echo "ECO stage on $(ECO_START)"
	@/usr/bin/time -f 'eco1 wall %e s, peak %M kB' -o $(ECO_LOGS)/eco1.time \
	  env $(ECO_ENV) LAYOUT_IN='$(ECO_START)' LAYOUT_OUT='$(ECO_STAGE)' \
	  $(PNR) flow/eco1.tcl > $(ECO_LOGS)/eco1.log 2>&1 || { tail -30 $(ECO_LOGS)/eco1.log; exit 1; }
	@cat $(ECO_LOGS)/eco1.time
	@grep -E '^eco:|^timing: .*(worst|cells)' $(ECO_LOGS)/eco1.log

$(ECO_STAGE).def $(ECO_STAGE).v $(ECO_STAGE).spef $(ECO_STAGE)_prefill.def: $(ECO_STAGE).odb ;

$(ECO_FINAL_DEF): $(ECO_STAGE).odb
	cp $(ECO_STAGE).def $@

$(ECO_FINAL_NETLIST): $(ECO_STAGE).odb
	cp $(ECO_STAGE).v $@

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF) flow/stream.py
	$(STREAM) --def $(ECO_FINAL_DEF) --out $(basename $@).part.gds > $(ECO_LOGS)/stream.log 2>&1 || { tail -20 $(ECO_LOGS)/stream.log; exit 1; }
	mv $(basename $@).part.gds $@
	tail -1 $(ECO_LOGS)/stream.log

.PHONY: eco-layout
eco-layout: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ECO_FINAL_NETLIST)

# The floorplan of 1.1 is 1.0's; the layout check compares against it.
$(ECO_LAYOUT)/2_scan_insert.def: $(LAYOUT_DIR)/2_scan_insert.def
	@mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------
# Own checks and hand-off of 1.1
# ------------------------------------------------------------
# The Makefile's own checks and hand-off run again with the ECO's build
# folder; the ECO's database and 1.0's bump map are taken as they stand.
ECO_SIGNOFF_DIR := $(BUILD)/signoff/$(ECO_NAME)
ECO_SUBMAKE      = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) DESIGN=$(ECO_DESIGN) RELEASE=1.1 LAYOUT_STAGES=0 \
                   IR_POWER=$(ECO_SIGNOFF_DIR)/power/instances.tsv IR_LIMITS=signoff/$(ECO_NAME).limits.toml \
                   HANDOFF_SIGNOFF_REPORT=$(ECO_SIGNOFF_DIR)/report.json \
                   EXCEPTION_PREDICTIONS=$(ECO_SRC)/scripts/exception_reach.tsv \
                   BREAKDOWN_SYNTH=$(SYNTH_NETLIST) BREAKDOWN_ARGS='--added $(ECO_WORK)/added.txt'
ECO_INPUTS      := $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ECO_FINAL_NETLIST) $(ECO_SYNTH_NETLIST) \
                   $(ECO_LAYOUT)/2_scan_insert.def $(LAYOUT_DIR)/$(ROUTED_STAGE).def $(SYNTH_NETLIST) \
                   $(MACRO_VIEWS) $(BUMP_SOURCES)

.PHONY: eco-signoff eco-signoff-scripts eco-handoff-views eco-handoff-check eco-signoff-ci

eco-handoff-views: $(ECO_INPUTS)
	$(ECO_SUBMAKE) handoff-views

eco-signoff-scripts: $(ECO_INPUTS)
	$(ECO_SUBMAKE) signoff-scripts

eco-handoff-check: $(ECO_INPUTS)
	$(ECO_SUBMAKE) handoff-check

# The ECO's sign-off, own checks and hand-off trial, after 1.0's
eco-signoff: $(ECO_INPUTS) eco-handoff-views
	@status=0; \
	signoff run $(ECO_CONFIG) -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(ECO_SUBMAKE) signoff-scripts || status=1; \
	$(ECO_SUBMAKE) handoff-check || status=1; \
	exit $$status

# Continuous integration of the ECO's configuration
eco-signoff-ci: $(ECO_SRC)/.applied $(MACRO_VIEWS)
	signoff run $(ECO_CONFIG) -j 4 --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_eco1

# ------------------------------------------------------------
# Committed picture of 1.1
# ------------------------------------------------------------
ECO_PICTURE    := runs/$(ECO_NAME)_final.png

$(ECO_PICTURE): $(ECO_FINAL_DEF) $(BUMP_SOURCES) flow/settings.tcl scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py --def $(ECO_FINAL_DEF) $(addprefix --lef ,$(SCAN_LEFS)) \
	  --settings flow/settings.tcl --bumps $(BUMP_SOURCES) --title '$(ECO_NAME), release 1.1' --out $@.part
	mv $@.part $@

.PHONY: eco-pictures
eco-pictures: $(ECO_PICTURE)
	for rail in VDD VSS; do \
	  convert $(ECO_BUILD)/ir/$(TOP)_$${rail}_ir.png -resize 480x -colors 32 runs/$(ECO_NAME)_$${rail}_ir.png; \
	done

# ------------------------------------------------------------
# Worst paths through the change, for the run record
# ------------------------------------------------------------
# Setup at SS and hold at FF through the patch's cells, and the worst
# setup path from mesh_bready in both releases, on sign-off's parasitics.
ECO_PATHS_DIR   := $(ECO_BUILD)/paths
ECO_PATHS_FROM  := mesh_bready
eco_paths        = env PATHS_CORNER=$(1) PATHS_CHECK=$(2) PATHS_LIBS='$(3)' PATHS_NETLIST='$(4)' PATHS_TOP='$(TOP)' \
                   PATHS_SPEF='$(5)' PATHS_SDC='$(SDC_FUNC)' PATHS_ADDED='$(6)' PATHS_FROM='$(ECO_PATHS_FROM)' \
                   PATHS_OUT='$(ECO_PATHS_DIR)/$(7).txt' \
                   $(STA) -threads 4 scripts/eco_paths.tcl > $(ECO_PATHS_DIR)/$(7).log 2>&1 < /dev/null \
                   || { tail -20 $(ECO_PATHS_DIR)/$(7).log; exit 1; }

.PHONY: eco-paths
eco-paths: $(ECO_FINAL_NETLIST) $(FINAL_NETLIST) scripts/eco_paths.tcl
	@mkdir -p $(ECO_PATHS_DIR)
	$(call eco_paths,SS,max,$(LIB_SLOW),$(ECO_FINAL_NETLIST),$(ECO_SIGNOFF_DIR)/parasitics/SS.spef,$(ECO_WORK)/added.txt,eco1_SS)
	$(call eco_paths,FF,min,$(LIB_FAST),$(ECO_FINAL_NETLIST),$(ECO_SIGNOFF_DIR)/parasitics/FF.spef,$(ECO_WORK)/added.txt,eco1_FF)
	$(call eco_paths,SS,max,$(LIB_SLOW),$(FINAL_NETLIST),$(BUILD)/signoff/$(TOP)/parasitics/SS.spef,,release10_SS)
	grep -h -A1 '^## ' $(ECO_PATHS_DIR)/*.txt
