# ==============================================================
# repair.mk  Runs that show the grade's bench repair
# ==============================================================

# The bench repair of grade/bench.patch and grade/bench_late.patch,
# shown three ways: every plusargs entry of the grade at three clk_core
# periods, each repaired check failing on a mutation of grade/catches/,
# and releases 1.0 and 1.1 at 909 ps with the repair against their
# locked benches. Each bench is built in a copy of its sources under
# REPAIR_DIR, two builds at a time, and scripts/bench_runs.py runs four
# at a time, so that no more than 8 threads are busy. Sign-off never
# sees these copies.
REPAIR_DIR          := $(GRADE_BUILD)/repair
REPAIR_JOBS         := 4
REPAIR_TIMEOUT_S    := 900
BENCH_RUNS           = $(PYTHON) scripts/bench_runs.py --jobs $(REPAIR_JOBS)

REPAIR_GRADE        := $(REPAIR_DIR)/grade/obj/bench
REPAIR_LOCKED_10    := $(REPAIR_DIR)/locked_1.0/obj/bench
REPAIR_REPAIRED_10  := $(REPAIR_DIR)/repaired_1.0/obj/bench
REPAIR_LOCKED_11    := $(REPAIR_DIR)/locked_1.1/obj/bench
REPAIR_REPAIRED_11  := $(REPAIR_DIR)/repaired_1.1/obj/bench

# $(1) folder, $(2) folder holding rtl/, model/ and tb/, $(3) patches
repair_bench = rm -rf $(1) && mkdir -p $(1) && cp -r $(2)/rtl $(2)/model $(2)/tb $(1)/; \
  for patch in $(3); do patch -s -d $(1) -p1 --no-backup-if-mismatch < $$patch; done; \
  if find $(1) -name '*.rej' | grep -q .; then echo "a patch did not apply in $(1)"; exit 1; fi; \
  cd $(1) && /usr/bin/time -f '%e' -o build.time $(BENCH_VERILATE) > build.log 2>&1 \
  || { tail -20 build.log; echo "bench build failed in $(1)"; exit 1; }; \
  echo "bench built in $(1), $$(cat build.time) s"

$(REPAIR_GRADE): $(GRADE_SRC)/.applied
	@$(call repair_bench,$(REPAIR_DIR)/grade,$(GRADE_SRC),)

$(REPAIR_LOCKED_10): $(ECO_COPIED)
	@$(call repair_bench,$(REPAIR_DIR)/locked_1.0,.,)

$(REPAIR_REPAIRED_10): $(ECO_COPIED) grade/bench.patch
	@$(call repair_bench,$(REPAIR_DIR)/repaired_1.0,.,grade/bench.patch)

$(REPAIR_LOCKED_11): $(ECO_SRC)/.applied
	@$(call repair_bench,$(REPAIR_DIR)/locked_1.1,$(ECO_SRC),)

$(REPAIR_REPAIRED_11): $(ECO_SRC)/.applied grade/bench.patch grade/bench_late.patch
	@$(call repair_bench,$(REPAIR_DIR)/repaired_1.1,$(ECO_SRC),grade/bench.patch grade/bench_late.patch)

# The run table must refuse a run that fails where it should pass, a log
# without a verdict, a crash, a catch whose line is missing or not the
# first failure, and a timeout. $(1): any bench.
RUNS_BAD := tests/cases/bench_runs_bad.tsv

runs_bad_case = mkdir -p $(REPAIR_DIR)/bad; status=0; \
  $(BENCH_RUNS) --timeout 1 --bench bench=$(1) --bench silent=/bin/true --bench crash=/bin/false \
    --runs $(RUNS_BAD) --logs $(REPAIR_DIR)/bad/logs > $(REPAIR_DIR)/bad/table.txt 2>&1 || status=$$?; \
  if [ $$status -ne 1 ] || ! grep -q '^0 of 6 runs as expected, 6 not' $(REPAIR_DIR)/bad/table.txt; then \
    cat $(REPAIR_DIR)/bad/table.txt; echo "the run table did not refuse its six bad runs (exit $$status)"; exit 1; fi; \
  echo "run table refuses its bad runs: $$(tail -1 $(REPAIR_DIR)/bad/table.txt)"

.PHONY: grade-bench-repair grade-bench-periods grade-bench-catches grade-bench-releases

grade-bench-repair:
	@status=0; \
	for target in grade-bench-periods grade-bench-catches grade-bench-releases; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------
# Every entry of the grade at three periods
# ------------------------------------------------------------
# 0.909 ns is releases 1.0 and 1.1, 0.833 ns the grade, and 1.25 ns a
# whole ratio to hclk, at which the edges of the two clocks keep one
# phase. The workload's floor of 35.0 GB/s is out of reach at 1.25 ns,
# where one 32-byte beat a cycle is 25.6 GB/s, so that entry is left
# out there. The sweeps print the phases that their transfers met.
REPAIR_PERIODS      := 0.909 0.833 1.25
REPAIR_SLOW_PERIOD  := 1.25
REPAIR_SLOW_SKIP    := +test=workload
REPAIR_SLOW_NOTE    := $(REPAIR_SLOW_SKIP) left out at $(REPAIR_SLOW_PERIOD) ns: its floor of 35.0 GB/s is above the 25.6 GB/s of one 32-byte beat a cycle
REPAIR_PHASES       := hclk edges of the transfers at phase

grade-bench-periods:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j 2 $(REPAIR_GRADE); \
	$(call runs_bad_case,$(REPAIR_GRADE)); \
	status=0; summary=$(REPAIR_DIR)/periods_summary.txt; : > $$summary; \
	for period in $(REPAIR_PERIODS); do \
	  table=$(REPAIR_DIR)/periods_$$period.txt; skip=""; \
	  if [ $$period = $(REPAIR_SLOW_PERIOD) ]; then skip="--skip $(REPAIR_SLOW_SKIP)"; fi; \
	  { echo "grade's bench, every entry of $(GRADE_DESIGN) at clk_core $$period ns"; \
	    if [ -n "$$skip" ]; then echo "$(REPAIR_SLOW_NOTE)"; fi; \
	    $(BENCH_RUNS) --timeout $(REPAIR_TIMEOUT_S) --bench grade=$(REPAIR_GRADE) --design grade=$(GRADE_DESIGN) \
	      --period $$period $$skip --show '$(REPAIR_PHASES)' --logs $(REPAIR_DIR)/periods/$$period; \
	  } > $$table 2>&1 || status=1; \
	  cat $$table; \
	  { echo "clk_core $$period ns"; grep -h 'left out\|runs as expected\|$(REPAIR_PHASES)' $$table | sed 's/^ */  /'; } >> $$summary; \
	done; \
	echo; cat $$summary; \
	echo "grade-bench-periods: wall $$(( $$(date +%s) - start )) s"; \
	exit $$status

# ------------------------------------------------------------
# Each repaired check seen to fail once
# ------------------------------------------------------------
# grade/catches/catches.tsv gives each case: a patch of grade/catches/,
# the copy it mutates (rtl or tb), the period, the plusargs and the
# failure expected, as 'fail REGEX' (a line of the log) or 'first REGEX'
# (the first BENCH FAIL line). Each case runs on the grade's sources with
# its patch, and its plusargs run once on the unmutated grade's bench,
# where they must pass. The locked bench of release 1.1 runs the same
# input for the record: with an RTL patch on its own copy of the RTL,
# and unchanged where the patch is to the repaired bench.
CATCH_TABLE         := grade/catches/catches.tsv
CATCH_DIR           := $(REPAIR_DIR)/catches
CATCH_PATCHES       := $(sort $(shell awk -F'\t' '!/^\#/ && NF == 6 { print $$2 }' $(CATCH_TABLE)))
CATCH_RTL           := $(sort $(shell awk -F'\t' '!/^\#/ && NF == 6 && $$3 == "rtl" { print $$2 }' $(CATCH_TABLE)))
CATCH_BENCHES       := $(foreach name,$(CATCH_PATCHES),$(CATCH_DIR)/mutant/$(name)/obj/bench) \
                       $(foreach name,$(CATCH_RTL),$(CATCH_DIR)/locked/$(name)/obj/bench)
CATCH_KEYS          := --bench grade=$(REPAIR_GRADE) --bench locked_1.1=$(REPAIR_LOCKED_11) \
                       $(foreach name,$(CATCH_PATCHES),--bench mutant_$(name)=$(CATCH_DIR)/mutant/$(name)/obj/bench) \
                       $(foreach name,$(CATCH_RTL),--bench locked_$(name)=$(CATCH_DIR)/locked/$(name)/obj/bench)

$(CATCH_DIR)/mutant/%/obj/bench: grade/catches/%.patch $(GRADE_SRC)/.applied
	@$(call repair_bench,$(CATCH_DIR)/mutant/$*,$(GRADE_SRC),$<)

$(CATCH_DIR)/locked/%/obj/bench: grade/catches/%.patch $(ECO_SRC)/.applied
	@$(call repair_bench,$(CATCH_DIR)/locked/$*,$(ECO_SRC),$<)

grade-bench-catches:
	@start=$$(date +%s); \
	if [ -z "$(CATCH_PATCHES)" ]; then echo "no cases in $(CATCH_TABLE)"; exit 1; fi; \
	$(MAKE) --no-print-directory -j 2 $(REPAIR_GRADE) $(REPAIR_LOCKED_11) $(CATCH_BENCHES); \
	$(call runs_bad_case,$(REPAIR_GRADE)); \
	awk -F'\t' -v OFS='\t' '/^#/ || NF == 0 { next } \
	  NF != 6 { print FILENAME ":" FNR ": " NF " fields, expected 6"; exit 1 } \
	  { plusargs = $$5 " +period_ns=" $$4; print $$1, "mutant_" $$2, plusargs, $$6; \
	    print $$1 "_locked", ($$3 == "rtl" ? "locked_" $$2 : "locked_1.1"), plusargs, "any"; \
	    if (!(plusargs in seen)) { seen[plusargs] = 1; print "unmutated_" ++count, "grade", plusargs, "pass" } }' \
	  $(CATCH_TABLE) > $(CATCH_DIR)/runs.tsv || { cat $(CATCH_DIR)/runs.tsv; exit 1; }; \
	status=0; $(BENCH_RUNS) --timeout $(REPAIR_TIMEOUT_S) $(CATCH_KEYS) --runs $(CATCH_DIR)/runs.tsv \
	  --logs $(CATCH_DIR)/logs > $(REPAIR_DIR)/catches.txt 2>&1 || status=1; \
	cat $(REPAIR_DIR)/catches.txt; \
	echo "grade-bench-catches: wall $$(( $$(date +%s) - start )) s"; \
	exit $$status

# ------------------------------------------------------------
# Releases 1.0 and 1.1 with the repair, against their locked benches
# ------------------------------------------------------------
# Release 1.0 is tb/ with grade/bench.patch on rtl/, release 1.1 the
# ECO's sources with both patches of the repair; each runs every entry
# of its own design file at 909 ps, as do the locked benches, and all
# must pass. The comparison gives each entry's end line and FIGURE lines
# on both benches. The builds go on past a failed one so that the other
# release still runs; its runs are then NONE and the target fails.
REPAIR_RELEASE_PERIOD := 0.909
REPAIR_RELEASES     := $(REPAIR_LOCKED_10) $(REPAIR_REPAIRED_10) $(REPAIR_LOCKED_11) $(REPAIR_REPAIRED_11)

grade-bench-releases:
	@start=$$(date +%s); built=0; \
	$(MAKE) --no-print-directory -j 2 -k $(REPAIR_RELEASES) || built=1; \
	$(call runs_bad_case,$(REPAIR_LOCKED_11)); \
	status=0; \
	$(BENCH_RUNS) --timeout $(REPAIR_TIMEOUT_S) --bench locked_1.0=$(REPAIR_LOCKED_10) --bench repaired_1.0=$(REPAIR_REPAIRED_10) \
	  --bench locked_1.1=$(REPAIR_LOCKED_11) --bench repaired_1.1=$(REPAIR_REPAIRED_11) \
	  --design locked_1.0=design.json --design repaired_1.0=design.json \
	  --design locked_1.1=$(ECO_DESIGN) --design repaired_1.1=$(ECO_DESIGN) --period $(REPAIR_RELEASE_PERIOD) \
	  --compare locked_1.0:repaired_1.0 --compare locked_1.1:repaired_1.1 \
	  --logs $(REPAIR_DIR)/releases > $(REPAIR_DIR)/releases.txt 2>&1 || status=1; \
	cat $(REPAIR_DIR)/releases.txt; \
	if [ $$built -ne 0 ]; then echo "a bench of the releases did not build"; status=1; fi; \
	echo "grade-bench-releases: wall $$(( $$(date +%s) - start )) s"; \
	exit $$status
