# ----------------------------------------------------------------------------
# sources.mk
# Sources, testbench and proofs of the 1 GHz grade
# ----------------------------------------------------------------------------

# The grade applies its own RTL patch after the patches of releases 1.1 and
# 1.2. Its testbench is that of release 1.2, unchanged.
GRADE         := build/grade
GRADE_SRC     := $(GRADE)/src
GRADE_STAMPS  := $(GRADE)/stamps
GRADE_PATCHES := $(sort $(wildcard grade/*rtl*.patch))
GRADE_RTL     := $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(RTL_FILES))

.PHONY: grade-sources grade-test

grade-sources: $(GRADE_SRC)/patched

$(GRADE_STAMPS)/sources.sha: $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.sv) $(ECO_PATCHES) $(ECO2_PATCHES) \
                             $(GRADE_PATCHES) FORCE
	$(hash_inputs)

$(GRADE_SRC)/patched: $(GRADE_STAMPS)/sources.sha
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	cp -r rtl tb $(GRADE_SRC)/
	for patch in $(ECO_PATCHES) $(ECO2_PATCHES) $(GRADE_PATCHES); do \
	    patch -d $(GRADE_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

$(GRADE_RTL): $(GRADE_SRC)/patched ;

# Lock, design and bench of the grade, as the test command runs them
grade-test: $(GRADE_SRC)/patched
	signoff run signoff/$(DESIGN)_1g.toml --only lock,design,bench --out build/signoff_1g_test

# ----------------------------------------------------------------------------
# Snoop storm with the move written beside the walk's watch
# ----------------------------------------------------------------------------

# The testbench's snoop_storm run fails its own set-up check at 1.0 ns,
# because it waits for the ring answer of the move's register write (about
# 80 ns) before it watches for the walk's first back-invalidate, which
# leaves after about 73 ns at that period (design review RV-39). This run is
# a copy of the grade's testbench with only that wait moved beside the
# watch (grade/storm_tb.patch), and it adds to the testbench: the locked run
# stays a listed miss. Each seed must pass and give the figures of the
# grade's goals: walk 250 and 250 slots in 1,000, updates 125, ring wait 48
# cycles at most.
GRADE_STORM       := $(GRADE)/storm
GRADE_STORM_SRC   := $(GRADE_STORM)/src
GRADE_STORM_SEEDS ?= 1 2 3
GRADE_STORM_CHECK := scripts/storm_figures.py

# $(1) run folder, $(2) sources with rtl/ and tb/
define grade_storm_files
	@mkdir -p $(1)
	printf '%s\n' $(SIM_DIR)/cells.v $(addprefix $(2)/,$(SIM_MACROS) $(RTL_FILES)) \
	    $(2)/tb/dap_model.sv $(2)/tb/dap_tb.sv > $(1)/files.f
endef

$(GRADE_STORM_SRC)/patched: $(GRADE_SRC)/patched grade/storm_tb.patch
	rm -rf $(GRADE_STORM_SRC) && mkdir -p $(GRADE_STORM_SRC)
	cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_STORM_SRC)/
	patch -d $(GRADE_STORM_SRC) -p1 --no-backup-if-mismatch --quiet < grade/storm_tb.patch
	touch $@

.PHONY: grade-storm grade-storm-case

grade-storm: $(GRADE_STORM_SRC)/patched $(SIM_DIR)/cells.v $(GRADE_STORM_CHECK)
	$(call grade_storm_files,$(GRADE_STORM)/run,$(GRADE_STORM_SRC))
	@for seed in $(GRADE_STORM_SEEDS); do \
	    ( $(call sim_run,$(GRADE_STORM)/run/files.f,dap_tb,$$seed,$(GRADE_STORM)/run/seed$$seed.log,\
	        +test=snoop_storm +period_ns=1.0) ); \
	    echo "grade-storm: seed $$seed, simulator exit $$?"; \
	done
	$(PYTHON) $(GRADE_STORM_CHECK) $(foreach seed,$(GRADE_STORM_SEEDS),$(GRADE_STORM)/run/seed$(seed).log)

# The same run on the RTL of release 1.1, whose arbiter drops walk slots
# and never answers a ring access under a snoop every cycle, must fail.
grade-storm-case: $(SIM_DIR)/cells.v $(ECO_PATCHES) eco2/tb.patch grade/storm_tb.patch $(GRADE_STORM_CHECK)
	@echo "grade-storm-case: the FAIL lines below are expected"
	rm -rf $(GRADE_STORM)/case && mkdir -p $(GRADE_STORM)/case/src
	cp -r rtl tb $(GRADE_STORM)/case/src/
	for patch in $(ECO_PATCHES) eco2/tb.patch grade/storm_tb.patch; do \
	    patch -d $(GRADE_STORM)/case/src -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	$(call grade_storm_files,$(GRADE_STORM)/case,$(GRADE_STORM)/case/src)
	! $(call sim_run,$(GRADE_STORM)/case/files.f,dap_tb,1,$(GRADE_STORM)/case/seed1.log,+test=snoop_storm +period_ns=1.0)
	! $(PYTHON) $(GRADE_STORM_CHECK) $(GRADE_STORM)/case/seed1.log
	grep -q "the walk took 2[34][0-9] slots per 1,000 with both update queues busy" $(GRADE_STORM)/case/seed1.log

# A diagnostic run of the sign-off command's function checks with this
# copy of the testbench in place of the locked one: bench, netlist runs,
# coverage, mutants and goals at 1.0 ns. Its configuration is the grade's
# with only the source folder changed, written into the build folder. It
# signs nothing off and leaves the grade's pending items as they are.
GRADE_STORM_CONFIG := $(GRADE_STORM)/dap_1g_storm.toml

.PHONY: grade-storm-signoff

grade-storm-signoff: $(GRADE_STORM_SRC)/patched grade/design.json signoff/dap_1g.toml
	sed 's#build/grade/src/#$(GRADE_STORM_SRC)/#' grade/design.json > $(GRADE_STORM)/design.json
	sed 's#^design *= *"grade/design.json"#design  = "$(GRADE_STORM)/design.json"#' signoff/dap_1g.toml \
	    > $(GRADE_STORM_CONFIG)
	grep -q '^design  = "$(GRADE_STORM)/design.json"' $(GRADE_STORM_CONFIG)
	signoff run $(GRADE_STORM_CONFIG) --only bench,gatesim,coverage,mutants,goals --out $(GRADE_STORM)/signoff

# ----------------------------------------------------------------------------
# Snoop filter alone
# ----------------------------------------------------------------------------

# The grade's filter answers one cycle later and bounds its waits anew, so
# the filter bench and the arbiter's harness are run as patched copies. A
# patch changes only the checks that the design review names.
GRADE_FILTER     := $(GRADE)/filter
GRADE_FILTER_TB  := $(GRADE_FILTER)/src/filter_tb.sv
GRADE_HARNESS    := $(GRADE_FILTER)/src/arbiter_harness.sv
GRADE_PHASES     ?= $(FILTER_PHASES),ring_round

$(GRADE_FILTER_TB): tests/filter/filter_tb.sv $(wildcard grade/filter_tb.patch)
	@mkdir -p $(dir $@)
	cp tests/filter/filter_tb.sv $@
	if [ -f grade/filter_tb.patch ]; then patch --no-backup-if-mismatch --quiet $@ < grade/filter_tb.patch; fi

$(GRADE_HARNESS): tests/filter/arbiter_harness.sv $(wildcard grade/arbiter_harness.patch)
	@mkdir -p $(dir $@)
	cp tests/filter/arbiter_harness.sv $@
	if [ -f grade/arbiter_harness.patch ]; then patch --no-backup-if-mismatch --quiet $@ < grade/arbiter_harness.patch; fi

# $(1) run folder, $(2) sources with rtl/ and tb/
define grade_filter_files
	@mkdir -p $(1)
	printf '%s\n' $(SIM_DIR)/cells.v $(2)/tb/models/fakeram_256x64.sv \
	    $(addprefix $(2)/rtl/,$(FILTER_FILES)) $(GRADE_FILTER_TB) > $(1)/files.f
endef

.PHONY: grade-filter-harness

grade-filter-harness: $(GRADE_SRC)/patched $(SIM_DIR)/cells.v $(GRADE_FILTER_TB)
	$(call grade_filter_files,$(GRADE_FILTER)/run,$(GRADE_SRC))
	$(call sim_run,$(GRADE_FILTER)/run/files.f,filter_tb,$(FILTER_SEED),$(GRADE_FILTER)/run/sim.log,$(SIM_FIRST_ERROR) \
	    +phases=$(GRADE_PHASES))
	@grep "filter_tb:" $(GRADE_FILTER)/run/sim.log
	@grep "^FILTER PASS" $(GRADE_FILTER)/run/sim.log

# The slot rule of the grade's plan before the hold of a due ring access,
# under which the access lets the slot pass while any write stands in SI.
# Phase ring_round must then break the filter's ring wait bound.
RING_ROUND_CASE := tests/cases/ring_round_pass.sed

.PHONY: ring-round-case

ring-round-case: $(GRADE_SRC)/patched $(SIM_DIR)/cells.v $(GRADE_FILTER_TB) $(RING_ROUND_CASE)
	@echo "ring-round-case: the FAIL lines below are expected"
	rm -rf $(GRADE_FILTER)/ring_round && mkdir -p $(GRADE_FILTER)/ring_round/rtl
	cp $(GRADE_FILTER_RTL) $(GRADE_FILTER)/ring_round/rtl/
	sed -i -f $(RING_ROUND_CASE) $(GRADE_FILTER)/ring_round/rtl/dap_snoop_filter.sv
	grep -q "grant_ring  = (wq_count == 3'd0) & ~ring_conflict;" $(GRADE_FILTER)/ring_round/rtl/dap_snoop_filter.sv
	$(call grade_filter_files,$(GRADE_FILTER)/ring_round,$(GRADE_SRC))
	sed -i 's#$(GRADE_SRC)/rtl/dap_snoop_filter.sv#$(GRADE_FILTER)/ring_round/rtl/dap_snoop_filter.sv#' \
	    $(GRADE_FILTER)/ring_round/files.f
	! $(call sim_run,$(GRADE_FILTER)/ring_round/files.f,filter_tb,$(FILTER_SEED),$(GRADE_FILTER)/ring_round/sim.log,\
	    $(SIM_FIRST_ERROR) +phases=ring_round)
	grep "a_ring_wait" $(GRADE_FILTER)/ring_round/sim.log

# ----------------------------------------------------------------------------
# Slot arbiter of the grade
# ----------------------------------------------------------------------------

GRADE_PROOF      := build/arbiter_proof/grade
GRADE_PROOF_RUN  := $(PYTHON) scripts/arbiter_proof.py --threads $(THREADS) --harness $(GRADE_HARNESS) \
                    $(foreach lib,$(MUTANT_LIBS),--lib $(lib))
GRADE_FILTER_RTL := $(addprefix $(GRADE_SRC)/rtl/,$(FILTER_FILES))
GRADE_RING_BOUND ?= 14
GRADE_INDUCTION  ?= 20

.PHONY: grade-arbiter-proof grade-arbiter-proof-case

# Each bound is proved, the lone snoop is never passed over, and the walk is
# checked again with walks that start only after initialization. The write
# bound is that of the first queued write outside SI. The ring
# bound holds with the write queue's pointers and the filter's own wait
# count asserted beside it, and k-induction over 20 cycles proves that
# where the prover's engines give no answer within hours.
grade-arbiter-proof: $(KIT)/kit.done $(GRADE_SRC)/patched scripts/arbiter_proof.py $(GRADE_HARNESS)
	@status=0; \
	$(GRADE_PROOF_RUN) --induction $(GRADE_INDUCTION) --bound ring=$(GRADE_RING_BOUND) --bound walk=6 \
	    --bound update=6 --bound write=5 --lone --out $(GRADE_PROOF)/all $(GRADE_FILTER_RTL) || status=1; \
	$(GRADE_PROOF_RUN) --bound walk=6 --walk-after-init \
	    --out $(GRADE_PROOF)/walk_after_init $(GRADE_FILTER_RTL) || status=1; \
	exit $$status

# The plan's first rule for a due ring access (the ring round case's copy of
# the filter), under which the access can wait without end, must not prove
# the ring bound.
grade-arbiter-proof-case: $(KIT)/kit.done $(GRADE_SRC)/patched scripts/arbiter_proof.py $(GRADE_HARNESS) \
                          $(RING_ROUND_CASE)
	@echo "grade-arbiter-proof-case: the lines below must not prove the ring bound"
	rm -rf $(GRADE_PROOF)/case && mkdir -p $(GRADE_PROOF)/case/rtl
	cp $(GRADE_FILTER_RTL) $(GRADE_PROOF)/case/rtl/
	sed -i -f $(RING_ROUND_CASE) $(GRADE_PROOF)/case/rtl/dap_snoop_filter.sv
	grep -q "grant_ring  = (wq_count == 3'd0) & ~ring_conflict;" $(GRADE_PROOF)/case/rtl/dap_snoop_filter.sv
	$(GRADE_PROOF_RUN) --induction $(GRADE_INDUCTION) --bound ring=$(GRADE_RING_BOUND) \
	    --out $(GRADE_PROOF)/case/proof $(addprefix $(GRADE_PROOF)/case/rtl/,$(FILTER_FILES)); \
	    test $$? -eq 1
	cat $(GRADE_PROOF)/case/proof/verdict.txt

# Without the grade's due write (grade/rtl_write.patch) a queued write
# waits for as long as a snoop wants every slot, so the write bound must
# fail on the grade's sources without that patch.
GRADE_WRITE_CASE := $(GRADE)/write_case

.PHONY: grade-write-proof-case

grade-write-proof-case: $(KIT)/kit.done $(GRADE_SRC)/patched scripts/arbiter_proof.py $(GRADE_HARNESS) grade/rtl_write.patch
	@echo "grade-write-proof-case: the NOT PROVED lines below are expected"
	rm -rf $(GRADE_WRITE_CASE) && mkdir -p $(GRADE_WRITE_CASE)/rtl
	cp $(GRADE_FILTER_RTL) $(GRADE_WRITE_CASE)/rtl/
	patch -d $(GRADE_WRITE_CASE) -p1 -R --no-backup-if-mismatch --quiet < grade/rtl_write.patch
	! grep -q "write_due" $(GRADE_WRITE_CASE)/rtl/dap_snoop_filter.sv
	$(GRADE_PROOF_RUN) --bound write=5 --out $(GRADE_WRITE_CASE)/proof \
	    $(addprefix $(GRADE_WRITE_CASE)/rtl/,$(FILTER_FILES)); test $$? -eq 1
	grep -q "NOT PROVED write wait in cycles <= 5, it fails" $(GRADE_WRITE_CASE)/proof/verdict.txt

# Mutant 24 of the mutant run of release 1.2, the snoop term of
# update_behind inverted, in copies of the filters of releases 1.2 and of
# the grade. The lone snoop's property must fail on both, because two owed
# update slots then take the slot of a snoop with no contention.
UPDATE_BEHIND      := $(GRADE)/update_behind
UPDATE_BEHIND_CASE := tests/cases/update_behind_lone.sed

.PHONY: update-behind-case

update-behind-case: $(KIT)/kit.done $(ECO2_SRC)/patched $(GRADE_SRC)/patched scripts/arbiter_proof.py \
                    $(ARBITER_HARNESS) $(GRADE_HARNESS) $(UPDATE_BEHIND_CASE)
	@echo "update-behind-case: the NOT PROVED lines below are expected"
	rm -rf $(UPDATE_BEHIND) && mkdir -p $(UPDATE_BEHIND)/eco2 $(UPDATE_BEHIND)/grade
	cp $(ARBITER_ECO2) $(UPDATE_BEHIND)/eco2/
	cp $(GRADE_FILTER_RTL) $(UPDATE_BEHIND)/grade/
	sed -i -f $(UPDATE_BEHIND_CASE) $(UPDATE_BEHIND)/eco2/dap_snoop_filter.sv $(UPDATE_BEHIND)/grade/dap_snoop_filter.sv
	grep -q "& (snoop_wants | snoop_contends)" $(UPDATE_BEHIND)/eco2/dap_snoop_filter.sv
	grep -q "& (snoop_wants | snoop_contends)" $(UPDATE_BEHIND)/grade/dap_snoop_filter.sv
	$(ARBITER_RUN) --lone --out $(UPDATE_BEHIND)/eco2/proof $(addprefix $(UPDATE_BEHIND)/eco2/,$(FILTER_FILES)); \
	    test $$? -eq 1
	grep -q "NOT PROVED a lone snoop" $(UPDATE_BEHIND)/eco2/proof/verdict.txt
	$(GRADE_PROOF_RUN) --lone --out $(UPDATE_BEHIND)/grade/proof $(addprefix $(UPDATE_BEHIND)/grade/,$(FILTER_FILES)); \
	    test $$? -eq 1
	grep -q "NOT PROVED a lone snoop" $(UPDATE_BEHIND)/grade/proof/verdict.txt

# ----------------------------------------------------------------------------
# Write queue of the grade
# ----------------------------------------------------------------------------

# The proof takes the queue alone under the filter's push and pop rules and
# checks its pointers and its bypass against a reference walk of the queued
# writes. The clock gates are cut, so the entries may load at any edge. The
# properties hold for any contents of the entries, so this only widens the
# proof.
WRITE_QUEUE_PROOF   := $(GRADE)/write_queue_proof
WRITE_QUEUE_HARNESS := grade/write_queue_harness.sv
WRITE_QUEUE_LIB     := $(KIT)/lib/SS/asap7sc7p5t_SEQ_RVT_SS.lib
WRITE_QUEUE_WRAP    := tests/cases/write_lookup_wrap.sed
WRITE_QUEUE_HEAD    := tests/cases/write_lookup_head.sed

# $(1) run folder, $(2) write queue source
define write_queue_proof
	rm -rf $(1) && mkdir -p $(1)
	printf '%s\n' \
	    "[options]" "mode prove" "multiclock on" "" \
	    "[engines]" "abc pdr" "" \
	    "[script]" \
	    "read_liberty -lib $(notdir $(WRITE_QUEUE_LIB))" \
	    "read_slang -D SYNTHESIS --threads 1 dap_pkg.sv clock_gate.sv dap_snoop_filter_write_queue.sv \
	     $(notdir $(WRITE_QUEUE_HARNESS)) --top write_queue_harness" \
	    "prep -top write_queue_harness" "flatten" "cutpoint -blackbox" "opt_clean" "" \
	    "[files]" $(abspath $(WRITE_QUEUE_LIB) $(GRADE_SRC)/rtl/dap_pkg.sv $(GRADE_SRC)/rtl/clock_gate.sv \
	    $(2) $(WRITE_QUEUE_HARNESS)) > $(1)/queue.sby
	cd $(1) && timeout 1800 sby -f queue.sby > queue.log 2>&1
endef

.PHONY: grade-write-queue-proof write-lookup-case

grade-write-queue-proof: $(KIT)/kit.done $(GRADE_SRC)/patched $(WRITE_QUEUE_HARNESS)
	$(call write_queue_proof,$(WRITE_QUEUE_PROOF)/grade,$(GRADE_SRC)/rtl/dap_snoop_filter_write_queue.sv)
	grep "DONE (PASS" $(WRITE_QUEUE_PROOF)/grade/queue.log

# Mutant 6 of the grade's mutant run inverts head[1] where the lookup's
# first index wraps, a term that is chosen only at a head of 5 to 7. The
# proof holds on it, because the head never leaves 0 to 4. The same
# inversion at every lookup index must fail the bypass check.
write-lookup-case: $(KIT)/kit.done $(GRADE_SRC)/patched $(WRITE_QUEUE_HARNESS) $(WRITE_QUEUE_WRAP) $(WRITE_QUEUE_HEAD)
	@echo "write-lookup-case: the FAIL lines below are expected"
	rm -rf $(WRITE_QUEUE_PROOF)/mutants && mkdir -p $(WRITE_QUEUE_PROOF)/mutants/wrap $(WRITE_QUEUE_PROOF)/mutants/head
	sed -f $(WRITE_QUEUE_WRAP) $(GRADE_SRC)/rtl/dap_snoop_filter_write_queue.sv \
	    > $(WRITE_QUEUE_PROOF)/mutants/wrap/dap_snoop_filter_write_queue.sv
	sed -f $(WRITE_QUEUE_HEAD) $(GRADE_SRC)/rtl/dap_snoop_filter_write_queue.sv \
	    > $(WRITE_QUEUE_PROOF)/mutants/head/dap_snoop_filter_write_queue.sv
	grep -q "index = {head\[2\], ~head\[1\], head\[0\]} - " $(WRITE_QUEUE_PROOF)/mutants/wrap/dap_snoop_filter_write_queue.sv
	grep -q "wrap_add({head\[2\], ~head\[1\], head\[0\]}, " $(WRITE_QUEUE_PROOF)/mutants/head/dap_snoop_filter_write_queue.sv
	$(call write_queue_proof,$(WRITE_QUEUE_PROOF)/wrap,$(WRITE_QUEUE_PROOF)/mutants/wrap/dap_snoop_filter_write_queue.sv)
	grep "DONE (PASS" $(WRITE_QUEUE_PROOF)/wrap/queue.log
	$(call write_queue_proof,$(WRITE_QUEUE_PROOF)/head,$(WRITE_QUEUE_PROOF)/mutants/head/dap_snoop_filter_write_queue.sv) \
	    ; test $$? -eq 2
	grep "failed assertion write_queue_harness" $(WRITE_QUEUE_PROOF)/head/queue.log
