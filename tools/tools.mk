# ==============================================================
# tools.mk  Tool commands, libraries and their stages
# ==============================================================

# ------------------------------------------------------------
# Programs
# ------------------------------------------------------------
SYNTH_THREADS  := 8
PNR_THREADS    := 4
EQUIV_THREADS  := 4

SYNTH          := gatesyn
PNR            := laypnr -no_init -no_splash -exit -threads $(PNR_THREADS)
# The routed repair of the ECO stage is the router's own command
ECO_REPAIR_HOOK := tools/eco_repair.tcl
SIM            := poppy
EQUIV          := eqcheck
TCLSH          := tclsh

SYNTH_VERSION   = $(shell $(SYNTH) --version)
EQUIV_VERSION   = $(shell $(EQUIV) --version)

# ------------------------------------------------------------
# Two-state build of the testbench
# ------------------------------------------------------------
# Sign-off runs the bench in Verilator. The command runs in a folder
# that holds rtl/, model/ and tb/, and leaves the model in obj/bench.
# The bench's main initial block becomes one coroutine of about 120,000
# lines, which took the C++ compiler 7.5 minutes at -O1 and under one
# at -O0, so the model is built unoptimized.
VERILATOR      := verilator
BENCH_THREADS  := 4
BENCH_VERILATE  = env FLOW_HOME='$(FLOW_HOME)' $(VERILATOR) --binary --timing --timescale 1ns/1ps \
                  -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
                  -j $(BENCH_THREADS) -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1' \
                  -f tb/bench.f --top-module sundew_omb_tb -Mdir obj -o bench

# ------------------------------------------------------------
# Liberty
# ------------------------------------------------------------
PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
LIB_DIR        := $(PLATFORM_DIR)/lib/NLDM

# Flops and clock gates come in RVT and LVT only, so that no
# sequential cell can be SLVT; logic may use all three.
LOGIC_VT       := R L SL
SEQUENTIAL_VT  := R L

logic_libs      = $(foreach vt,$(LOGIC_VT),\
                    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz)
sequential_libs = $(foreach vt,$(SEQUENTIAL_VT),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

# The register files have one typical view, which serves every corner;
# the run-time copies of the Makefile leave out its placeholder power.
MACRO_LIBS     := $(MACRO_VIEWS)

LIB_SLOW       := $(strip $(call logic_libs,SS) $(call sequential_libs,SS) $(MACRO_LIBS))
LIB_TYPICAL    := $(strip $(call logic_libs,TT) $(call sequential_libs,TT) $(MACRO_LIBS))
LIB_FAST       := $(strip $(call logic_libs,FF) $(call sequential_libs,FF) $(MACRO_LIBS))

# ------------------------------------------------------------
# Cells barred from synthesis
# ------------------------------------------------------------
# The platform's own list comes first. Every flop must have a scan
# twin (DFFHQNx1..x3 become SDFHx1..x3 at scan insertion), so the
# Q-output and falling-edge flops go too. DFFASRHQNx1 stays allowed:
# it is the only flop with an asynchronous clear, and the two reset
# synchronizer stages, which stay outside the chains, need it.
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* \
                  DFFHQx4_* DFFLQ* DFFLQN* DHL* DLL* \
                  SDF* ICG*

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------
SYNTH_DIR      := $(BUILD)/synth
SYNTH_NETLIST  := $(SYNTH_DIR)/$(TOP).v
SYNTH_STAGES   := $(SYNTH_DIR)/stages
SYNTH_SCRIPT   := tools/synth.tcl

# The SDC reaches the helper of the sign-off command.
SYNTH_SDC_DIR  := /opt/signoff

SYNTH_ENV       = SYNTH_TOP='$(TOP)' \
                  SYNTH_RTL='$(RTL_FILES)' \
                  SYNTH_LIBS='$(LIB_SLOW)' \
                  SYNTH_DONT_USE='$(DONT_USE)' \
                  SYNTH_SDC='$(SDC_FUNC)' \
                  SYNTH_SDC_DIR='$(SYNTH_SDC_DIR)' \
                  SYNTH_THREADS='$(SYNTH_THREADS)' \
                  SYNTH_OUT='$(SYNTH_DIR)'
SYNTH_COMMAND   = env $(SYNTH_ENV) $(SYNTH) $(SYNTH_SCRIPT)

$(SYNTH_DIR)/.inputs: $(MACRO_LIBS) FORCE
	$(call content_stamp,$@,$(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILES) $(MACRO_LIBS),$(SYNTH_COMMAND) $(SYNTH_VERSION))

$(SYNTH_NETLIST): $(SYNTH_DIR)/.inputs
	rm -rf $(SYNTH_STAGES) $(SYNTH_DIR)/synth.log
	/usr/bin/time -f 'synthesis wall %e s, peak %M kB' -o $(SYNTH_DIR)/time.txt \
	  $(SYNTH_COMMAND) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040\|FLOW-042' $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/figures.txt $(SYNTH_DIR)/time.txt

# ------------------------------------------------------------
# Equivalence of the placed, scan-stitched netlist with the RTL
# ------------------------------------------------------------
# eqcheck refuses a path through a symbolic link, and inputs in its
# working folder, so it runs in the real folder with its inputs in in/.
EQUIV_DIR      := $(BUILD)/equiv
EQUIV_BUDGET_S := 1200
EQUIV_JOB      := tools/eqcheck.tcl

EQUIV_REF       = $(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(LIB_SLOW)) \
                  --remove-port scan_out --threads $(EQUIV_THREADS) \
                  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
EQUIV_GENERATE  = $(TCLSH) $(EQUIV_JOB) -top $(TOP) -netlist $(PLACED_NETLIST) -stages $(SYNTH_STAGES) \
                  -folder $(EQUIV_DIR) -threads $(EQUIV_THREADS) -budget $(EQUIV_BUDGET_S) \
                  -clocks 'clk_core hclk' -remove 'scan_out' -constants 'scan_en 0' \
                  -libs '$(LIB_SLOW)' -findings $(EQUIV_DIR)/in/ref.findings

$(EQUIV_DIR)/.inputs: $(PLACED_NETLIST) $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$@,$(RTL_FILES) $(PLACED_NETLIST) $(SYNTH_NETLIST) $(EQUIV_JOB),$(EQUIV_REF) $(EQUIV_GENERATE) $(SYNTH_VERSION) $(EQUIV_VERSION))

$(EQUIV_DIR)/pass: $(EQUIV_DIR)/.inputs
	rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/job.yaml $(EQUIV_DIR)/report.json $(EQUIV_DIR)/eqcheck.log $@
	mkdir -p $(EQUIV_DIR)/in
	$(EQUIV_REF) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	$(EQUIV_GENERATE)
	cd $$(realpath $(EQUIV_DIR)) && status=0 && \
	  { /usr/bin/time -f 'equivalence wall %e s, peak %M kB' -o time.txt \
	    $(EQUIV) --config job.yaml > run.log 2>&1 || status=$$?; } && \
	  tail -3 run.log && cat time.txt && \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status (only 0 is a pass)"; exit 1; fi
	touch $@
