# ==============================================================
# flow.mk  Layout stages of sundew_omb
# ==============================================================

LAYOUT_DIR      := $(BUILD)/layout
LAYOUT_REPORTS  := $(LAYOUT_DIR)/reports
LAYOUT_LOGS     := $(LAYOUT_DIR)/logs
BUMP_BUILT      := $(LAYOUT_DIR)/$(TOP).bumps.toml
BUMP_SOURCES    ?= signoff/$(TOP).bumps.toml
OPENROAD        ?= openroad -no_init -exit
PYTHON          ?= python3
PYTHON_EXE      ?= /opt/eda/bin/python3

PLACED_DEF      := $(LAYOUT_DIR)/placed.def
PLACED_NETLIST  := $(LAYOUT_DIR)/placed.v
LAYOUT_PICTURE  := $(LAYOUT_DIR)/$(TOP)_placed.png
FINAL_DEF       := $(LAYOUT_DIR)/final.def
FINAL_GDS       := $(LAYOUT_DIR)/final.gds

LAYOUT_COMMON   := flow/setup.tcl flow/settings.tcl $(SDC_FILES)
LAYOUT_REPORTING := flow/clock_report.tcl flow/timing_report.tcl

LAYOUT_ENV       = FLOW_HOME='$(FLOW_HOME)' \
                   NETLIST='$(SYNTH_NETLIST)' \
                   SDC_FUNC='$(SDC_FUNC)' \
                   SDC_SHIFT='$(SDC_SHIFT)' \
                   LAYOUT_LIBS='$(LIB_SLOW)' \
                   LAYOUT_DONT_USE='$(DONT_USE)' \
                   LAYOUT_REPORTS='$(LAYOUT_REPORTS)' \
                   BUMP_SOURCES='$(BUMP_BUILT)'

# A speed grade (grade/grade.mk) names its clk_core period and its own
# layout settings; release 1.0 sets neither, and its commands and stamps
# stay as they were.
ifneq ($(LAYOUT_GRADE_SETTINGS),)
LAYOUT_ENV      += LAYOUT_GRADE_SETTINGS='$(LAYOUT_GRADE_SETTINGS)'
LAYOUT_COMMON   += $(LAYOUT_GRADE_SETTINGS)
endif
ifneq ($(CLK_CORE_PERIOD),)
LAYOUT_ENV      += CLK_CORE_PERIOD='$(CLK_CORE_PERIOD)'
endif
ifneq ($(LAYOUT_REFERENCE_DEF),)
LAYOUT_ENV      += LAYOUT_REFERENCE_DEF='$(LAYOUT_REFERENCE_DEF)'
LAYOUT_COMMON   += $(LAYOUT_REFERENCE_DEF)
endif

# From the clock tree on, stages time the slow and fast corners together.
# A global route may end over capacity only where a run says so.
GRT_OVERFLOW_LIMIT ?= 0
CORNER_ENV       = LAYOUT_LIBS_FAST='$(LIB_FAST)' GRT_OVERFLOW_LIMIT='$(GRT_OVERFLOW_LIMIT)'

# --------------------------------------------------------------
# Stages
# --------------------------------------------------------------
# Each stage reads the database of the one before and writes its own
# .odb and .def. Its stamp holds the hash of the inputs and the command,
# so a stage is redone only when one of them changes in content.
# Arguments: stage, script, input database (none for the first), more
# inputs, more environment.
define layout_stage
$(LAYOUT_DIR)/.$(1).inputs: $(if $(3),$(LAYOUT_DIR)/$(3).odb,$(SYNTH_NETLIST)) FORCE
	$$(call content_stamp,$$@,flow/$(2) $(LAYOUT_COMMON) $(if $(3),$(LAYOUT_DIR)/$(3).odb,$(SYNTH_NETLIST)) $(4),$$(PNR) $$(LAYOUT_ENV)$(if $(5), $(5)))

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/.$(1).inputs
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORTS)
	@echo "layout stage $(1)"
	@/usr/bin/time -f '$(1) wall %e s, peak %M kB' -o $(LAYOUT_LOGS)/$(1).time \
	  env $$(LAYOUT_ENV) $(5) $(if $(3),LAYOUT_IN='$(LAYOUT_DIR)/$(3)') LAYOUT_OUT='$(LAYOUT_DIR)/$(1)' \
	  $$(PNR) flow/$(2) > $(LAYOUT_LOGS)/$(1).log 2>&1 || { tail -30 $(LAYOUT_LOGS)/$(1).log; exit 1; }
	@cat $(LAYOUT_LOGS)/$(1).time

$(LAYOUT_DIR)/$(1).def: $(LAYOUT_DIR)/$(1).odb ;
endef

# LAYOUT_STAGES = 0 leaves the stages out, for a make that only checks
# a database built elsewhere (the ECO of eco/eco.mk).
LAYOUT_STAGES   ?= 1

ifeq ($(LAYOUT_STAGES),1)
$(eval $(call layout_stage,1_floorplan,floorplan.tcl,,))
$(eval $(call layout_stage,2_scan_insert,scan_insert.tcl,1_floorplan,))
$(eval $(call layout_stage,3_pdn,pdn.tcl,2_scan_insert,flow/bumps.tcl))
$(eval $(call layout_stage,4_place,place.tcl,3_pdn,))
$(eval $(call layout_stage,5_scan_stitch,scan_stitch.tcl,4_place,))
$(eval $(call layout_stage,6_repair,repair.tcl,5_scan_stitch,))
$(eval $(call layout_stage,7_cts,cts.tcl,6_repair,$(LAYOUT_REPORTING),$$(CORNER_ENV)))
$(eval $(call layout_stage,8_grt,grt.tcl,7_cts,$(LAYOUT_REPORTING),$$(CORNER_ENV)))
$(eval $(call layout_stage,9_drt,drt.tcl,8_grt,$(LAYOUT_REPORTING),$$(CORNER_ENV)))

# The ECO stage mends the last timing misses on the routed database in
# both modes; LAYOUT_ECO = 0 skips it.
LAYOUT_ECO      ?= 1
ROUTED_STAGE    := $(if $(filter 1,$(LAYOUT_ECO)),9_eco,9_drt)
$(eval $(call layout_stage,9_eco,eco.tcl,9_drt,$(LAYOUT_REPORTING),$$(CORNER_ENV)))
$(eval $(call layout_stage,10_finish,finish.tcl,$(ROUTED_STAGE),$(LAYOUT_REPORTING),$$(CORNER_ENV)))
endif

$(PLACED_DEF): $(LAYOUT_DIR)/6_repair.odb
	cp $(LAYOUT_DIR)/6_repair.def $@

$(PLACED_NETLIST): $(LAYOUT_DIR)/6_repair.odb
	cp $(LAYOUT_DIR)/6_repair.v $@

# --------------------------------------------------------------
# Final views
# --------------------------------------------------------------
FINAL_NETLIST   := $(LAYOUT_DIR)/final.v
FINAL_PICTURE   := $(LAYOUT_DIR)/$(TOP)_final.png

$(FINAL_DEF): $(LAYOUT_DIR)/10_finish.odb
	cp $(LAYOUT_DIR)/10_finish.def $@

$(FINAL_NETLIST): $(LAYOUT_DIR)/10_finish.odb
	cp $(LAYOUT_DIR)/10_finish.v $@

# The register files have no layout in the platform and stay empty cells
STREAM          = $(PYTHON_EXE) flow/stream.py \
                  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
                  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach flavor,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                  --lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef --lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
                  $(foreach flavor,R L SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) \
                  --empty 'fakeregfile_*'

$(FINAL_GDS): $(FINAL_DEF) flow/stream.py
	$(STREAM) --def $(FINAL_DEF) --out $(basename $@).part.gds > $(LAYOUT_LOGS)/stream.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/stream.log; exit 1; }
	mv $(basename $@).part.gds $@
	tail -1 $(LAYOUT_LOGS)/stream.log

$(FINAL_PICTURE): $(FINAL_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_HOME='$(FLOW_HOME)' PICTURE_DEF='$(FINAL_DEF)' PICTURE_PNG='$@' \
	  $(OPENROAD) flow/picture.tcl > $(LAYOUT_LOGS)/final_picture.log 2>&1 < /dev/null || { tail -20 $(LAYOUT_LOGS)/final_picture.log; exit 1; }
	test -s $@

# --------------------------------------------------------------
# Checks and views of the placed design
# --------------------------------------------------------------
$(LAYOUT_REPORTS)/trial_route.log: $(LAYOUT_DIR)/6_repair.odb flow/trial_route.tcl
	@mkdir -p $(LAYOUT_REPORTS)
	/usr/bin/time -f 'trial route wall %e s, peak %M kB' \
	  env $(LAYOUT_ENV) LAYOUT_IN='$(LAYOUT_DIR)/6_repair' \
	  $(PNR) flow/trial_route.tcl > $@.part 2>&1 || { tail -30 $@.part; exit 1; }
	mv $@.part $@
	grep -E 'GRT-9038|GRT-9010|worst slack|tns' $@ | tail -4

$(LAYOUT_PICTURE): $(PLACED_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_HOME='$(FLOW_HOME)' PICTURE_DEF='$(PLACED_DEF)' PICTURE_PNG='$@' \
	  $(OPENROAD) flow/picture.tcl > $(LAYOUT_LOGS)/picture.log 2>&1 < /dev/null || { tail -20 $(LAYOUT_LOGS)/picture.log; exit 1; }
	test -s $@

# Landing points of the present outline for sign-off; the file is committed
ifeq ($(LAYOUT_STAGES),1)
$(BUMP_SOURCES): $(LAYOUT_DIR)/3_pdn.odb
	cmp -s $(BUMP_BUILT) $@ || cp $(BUMP_BUILT) $@
endif

bumps: $(BUMP_SOURCES)

.PHONY: place layout floorplan-check trial-route picture bumps

place: $(PLACED_DEF) $(PLACED_NETLIST)

layout: $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) $(FINAL_PICTURE)

trial-route: $(LAYOUT_REPORTS)/trial_route.log

picture: $(LAYOUT_PICTURE)

# The targets are the specification's; the settings are held to them too.
# The check must also be seen to fail on its bad layout and on each case
# of settings that moves a target.
FLOORPLAN_CHECK_TOOL = $(PYTHON) scripts/check_floorplan.py \
                   --limits signoff/$(TOP).limits.toml --lef-dir $(PLATFORM_DIR)/lef
# A speed grade's settings are read after release 1.0's, as the flow reads them.
FLOORPLAN_CHECK  = $(if $(LAYOUT_REFERENCE_DEF),env LAYOUT_REFERENCE_DEF='$(LAYOUT_REFERENCE_DEF)') \
                   $(FLOORPLAN_CHECK_TOOL) --settings flow/settings.tcl \
                   $(if $(LAYOUT_GRADE_SETTINGS),--settings $(LAYOUT_GRADE_SETTINGS))
FLOORPLAN_BAD_DEF := tests/cases/check_floorplan_bad.def
FLOORPLAN_SETTINGS_CASES = $(PYTHON) scripts/check_floorplan_cases.py \
                   --cases tests/cases/check_floorplan_settings.tsv --settings flow/settings.tcl
# A speed grade's own settings, each case read after release 1.0's
FLOORPLAN_GRADE_CASES = $(if $(LAYOUT_GRADE_SETTINGS),env LAYOUT_REFERENCE_DEF='$(LAYOUT_REFERENCE_DEF)' \
                   $(PYTHON) scripts/check_floorplan_cases.py --cases tests/cases/check_floorplan_grade_settings.tsv \
                   --settings $(LAYOUT_GRADE_SETTINGS),true)

floorplan-check: $(PLACED_DEF) $(LAYOUT_DIR)/2_scan_insert.def
	@if $(FLOORPLAN_CHECK) --floorplan $(FLOORPLAN_BAD_DEF) \
	  --placed $(FLOORPLAN_BAD_DEF) > $(LAYOUT_REPORTS)/floorplan_check_bad.txt; then \
	  echo "the floorplan check passed its bad case"; exit 1; fi
	@echo "floorplan check fails its bad case: $$(tail -1 $(LAYOUT_REPORTS)/floorplan_check_bad.txt)"
	$(FLOORPLAN_SETTINGS_CASES) --out $(LAYOUT_REPORTS)/floorplan_settings_cases -- \
	  $(FLOORPLAN_CHECK_TOOL) --floorplan $(FLOORPLAN_BAD_DEF) --placed $(FLOORPLAN_BAD_DEF)
	$(FLOORPLAN_GRADE_CASES) --out $(LAYOUT_REPORTS)/floorplan_grade_settings_cases -- \
	  $(FLOORPLAN_CHECK_TOOL) --settings flow/settings.tcl --floorplan $(FLOORPLAN_BAD_DEF) --placed $(FLOORPLAN_BAD_DEF)
	$(FLOORPLAN_CHECK) --floorplan $(LAYOUT_DIR)/2_scan_insert.def --placed $(PLACED_DEF)

# --------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------
# The hand-off folder holds only the views, the IR maps and the
# manifest. Logs and intermediate files stay in the work folder.
RELEASE         ?= 1.0
HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_WORK    := $(BUILD)/handoff_work
HANDOFF_LOGS    := $(HANDOFF_WORK)/logs
HANDOFF_CORNERS := SS FF
HANDOFF_MODES   := func shift
HANDOFF_LEF     := $(HANDOFF_DIR)/$(TOP).lef
HANDOFF_BUMPS   := $(HANDOFF_DIR)/$(TOP).bumps.toml
HANDOFF_LIBS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_SPEFS   := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_SDC     := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/sdc/$(mode)_$(corner).sdc))
HANDOFF_IR      := $(foreach rail,VDD VSS,$(HANDOFF_DIR)/ir/$(TOP)_$(rail)_ir.png) $(HANDOFF_DIR)/ir/$(TOP)_ir.txt
HANDOFF_VIEWS   := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_LEF) $(HANDOFF_BUMPS) \
                   $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDC)
HANDOFF_MANIFEST := $(HANDOFF_DIR)/MANIFEST.tsv
HANDOFF_RELEASE   = $(PYTHON) scripts/handoff_manifest.py --release $(RELEASE)

$(HANDOFF_DIR)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(FINAL_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

# write_timing_model counts the driving cell of the clock ports into
# every arc, and the top drives the inputs itself, so the models are
# written from copies of the constraints without set_driving_cell.
MODEL_SDC_DIR   := $(HANDOFF_WORK)/model_sdc
MODEL_SDC       := $(patsubst constraints/%,$(MODEL_SDC_DIR)/%,$(wildcard constraints/*.sdc))

$(MODEL_SDC_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell /d' $< > $@.part
	@if grep -n set_driving_cell $@.part; then echo "$@ still sets a driving cell"; exit 1; fi
	mv $@.part $@

HANDOFF_ENV      = FLOW_HOME='$(FLOW_HOME)' \
                   LAYOUT_IN='$(LAYOUT_DIR)/10_finish' \
                   LAYOUT_DONT_USE='$(DONT_USE)' \
                   SDC_FUNC='$(MODEL_SDC_DIR)/$(notdir $(SDC_FUNC))'
HANDOFF_INPUTS   = $(LAYOUT_DIR)/10_finish.odb flow/handoff.tcl flow/bumps.tcl $(LAYOUT_COMMON) $(MODEL_SDC) $(MACRO_VIEWS)

# One corner a session: with both loaded, the fast model takes the slow
# clock-to-output. The slow session also writes the abstract.
# Arguments: corner, Liberty, more outputs, more environment.
define handoff_session
$(HANDOFF_DIR)/$(TOP)_$(1).lib $(HANDOFF_DIR)/$(TOP)_$(1).spef $(3) &: $$(HANDOFF_INPUTS)
	@mkdir -p $(HANDOFF_LOGS)
	@echo "hand-off views at $(1)"
	@/usr/bin/time -f 'hand-off $(1) wall %e s, peak %M kB' -o $(HANDOFF_LOGS)/$(1).time \
	  env $$(HANDOFF_ENV) LAYOUT_LIBS='$(2)' HANDOFF_CORNER=$(1) HANDOFF_OUT='$(HANDOFF_DIR)/$(TOP)_$(1)' $(4) \
	  $$(PNR) flow/handoff.tcl > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -30 $(HANDOFF_LOGS)/$(1).log; exit 1; }
	@cat $(HANDOFF_LOGS)/$(1).time
endef

$(eval $(call handoff_session,SS,$(LIB_SLOW),$(HANDOFF_LEF) $(HANDOFF_BUMPS),HANDOFF_LEF='$(HANDOFF_LEF)' BUMP_SOURCES='$(HANDOFF_BUMPS)'))
$(eval $(call handoff_session,FF,$(LIB_FAST),,))

# The mode constraints source the sign-off installation's arrival script for
# their port budgets, which an integrator does not have. Each mode and
# corner gets a standalone SDC with those budgets resolved on the
# routed layout and that corner's SPEF; a session also keeps the worst
# slack of the project's own constraints for the trial below.
# Arguments: mode, corner, Liberty.
define handoff_sdc
$(HANDOFF_DIR)/sdc/$(1)_$(2).sdc $(HANDOFF_WORK)/$(1)_$(2).slack &: $(HANDOFF_DIR)/$(TOP)_$(2).spef $(FINAL_DEF) $(SDC_FILES) scripts/handoff_sdc.tcl scripts/open_gate_liberty.tcl flow/settings.tcl $(MACRO_VIEWS)
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@echo "hand-off constraints, $(1) at $(2)"
	@env FLOW_HOME='$(FLOW_HOME)' HANDOFF_CORNER=$(2) HANDOFF_LIBS='$(3)' HANDOFF_LIBERTY_DIR='$(HANDOFF_WORK)/liberty_$(2)' HANDOFF_MODE_SDC='constraints/$(1).sdc' \
	  HANDOFF_DEF='$(FINAL_DEF)' HANDOFF_SPEF='$$<' HANDOFF_RELEASE='$(RELEASE)' \
	  HANDOFF_SDC_OUT='$$@' HANDOFF_SLACK_OUT='$(HANDOFF_WORK)/$(1)_$(2).slack' \
	  $(OPENROAD) -threads 4 scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$(1)_$(2).log 2>&1 < /dev/null \
	  || { tail -20 $(HANDOFF_LOGS)/sdc_$(1)_$(2).log; exit 1; }
	@grep '^reference' $(HANDOFF_LOGS)/sdc_$(1)_$(2).log
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(mode),SS,$(LIB_SLOW))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(mode),FF,$(LIB_FAST))))

# IR maps at 1.25 times the workload power, which the own IR check
# (make ir-maps) writes with its figures into build/ir
HANDOFF_IR_FROM := $(BUILD)/ir

$(HANDOFF_DIR)/ir/$(TOP)_%_ir.png: $(HANDOFF_IR_FROM)/$(TOP)_%_ir.png
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/ir/$(TOP)_ir.txt: $(HANDOFF_IR_FROM)/ir_drop.txt $(HANDOFF_IR_FROM)/analysis.json scripts/handoff_manifest.py
	@mkdir -p $(@D)
	$(HANDOFF_RELEASE) ir-note --analysis $(HANDOFF_IR_FROM)/analysis.json --drop $(HANDOFF_IR_FROM)/ir_drop.txt --out $@

$(foreach rail,VDD VSS,$(HANDOFF_IR_FROM)/$(TOP)_$(rail)_ir.png) $(HANDOFF_IR_FROM)/analysis.json: $(HANDOFF_IR_FROM)/ir_drop.txt ;

# Release and commit go into the text views' headers, which are
# rewritten only when they change, and into the manifest.
.PHONY: handoff handoff-views handoff-check

handoff-views: $(HANDOFF_VIEWS)

handoff: $(HANDOFF_VIEWS) $(HANDOFF_IR)
	$(HANDOFF_RELEASE) stamp $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_SDC)
	$(HANDOFF_RELEASE) manifest --folder $(HANDOFF_DIR) --out $(HANDOFF_MANIFEST) $(HANDOFF_VIEWS) $(HANDOFF_IR)

# --------------------------------------------------------------
# Hand-off trial
# --------------------------------------------------------------
# A new user's plain sta session per mode and corner, on the hand-off
# folder and the kit's own Liberty; the register files take the kit's
# views, whose timing build/views copies unchanged. The check must
# first fail on its bad case.
STA                    ?= sta -no_init -no_splash -exit
HANDOFF_TRIAL_DIR      := $(BUILD)/handoff_check
HANDOFF_TRIAL_INPUT    := mesh_wdata[223]
HANDOFF_TRIAL_OUTPUT   := rc_data[58]
HANDOFF_TRIAL_LOAD_FF  := 8
HANDOFF_SIGNOFF_REPORT ?= $(BUILD)/signoff/$(TOP)/report.json
HANDOFF_TRIAL_COMPARE   = $(PYTHON) scripts/handoff_check.py
handoff_trial_libs      = $(patsubst $(VIEWS_DIR)/%,$(LIB_DIR)/%,$(1))

handoff-check: handoff
	@mkdir -p $(HANDOFF_TRIAL_DIR)
	@status=0; $(HANDOFF_TRIAL_COMPARE) --views tests/cases/handoff_check_bad --reports tests/cases/handoff_check_bad \
	  --project tests/cases/handoff_check_bad --signoff tests/cases/handoff_check_bad/report.json \
	  --modes func --corners SS --output-load $(HANDOFF_TRIAL_LOAD_FF) > $(HANDOFF_TRIAL_DIR)/bad_case.txt 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q 'FAIL  view .* is missing' $(HANDOFF_TRIAL_DIR)/bad_case.txt \
	    || ! grep -q 'FAIL  .*registers without a rising clock edge' $(HANDOFF_TRIAL_DIR)/bad_case.txt \
	    || ! grep -q 'FAIL  .*cannot parse' $(HANDOFF_TRIAL_DIR)/bad_case.txt; then \
	    cat $(HANDOFF_TRIAL_DIR)/bad_case.txt; echo "the hand-off trial did not fail its bad case (exit $$status)"; exit 1; fi
	@echo "hand-off trial fails its bad case: $$(grep -c '^FAIL' $(HANDOFF_TRIAL_DIR)/bad_case.txt) faults found"
	@rm -f $(HANDOFF_TRIAL_DIR)/*.rpt
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  echo "hand-off trial, $$mode at $$corner"; \
	  if [ $$corner = SS ]; then libs='$(call handoff_trial_libs,$(LIB_SLOW))'; else libs='$(call handoff_trial_libs,$(LIB_FAST))'; fi; \
	  TRIAL_VIEWS='$(HANDOFF_DIR)' TRIAL_MODE=$$mode TRIAL_CORNER=$$corner TRIAL_LIBS="$$libs" \
	    TRIAL_INPUT_PORT='$(HANDOFF_TRIAL_INPUT)' TRIAL_OUTPUT_PORT='$(HANDOFF_TRIAL_OUTPUT)' TRIAL_OUT=$(HANDOFF_TRIAL_DIR)/$${mode}_$$corner.rpt \
	    $(STA) -threads 4 scripts/handoff_check.tcl > $(HANDOFF_TRIAL_DIR)/$${mode}_$$corner.log 2>&1 < /dev/null \
	    || { tail -20 $(HANDOFF_TRIAL_DIR)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	$(HANDOFF_TRIAL_COMPARE) --views $(HANDOFF_DIR) --reports $(HANDOFF_TRIAL_DIR) --project $(HANDOFF_WORK) \
	  --signoff $(HANDOFF_SIGNOFF_REPORT) --output-load $(HANDOFF_TRIAL_LOAD_FF) | tee $(HANDOFF_TRIAL_DIR)/summary.txt
