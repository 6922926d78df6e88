# ----------------------------------------------------------------------------
# bench.mk
# Queued write bench of release 1.3 and the grade
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Queued writes under a snoop every cycle
# ----------------------------------------------------------------------------

# A QUERY snoop every cycle, one allocation, a move and a second RDS of
# another allocated line. The move must end and the second RDS be forwarded
# while the snoops go on.
WRITE_WAIT_SIM          := $(SIM_DIR)/write_wait
WRITE_WAIT_BENCH        := tests/bench/write_wait_tb.sv
WRITE_WAIT_PERIOD       ?= 1.25
WRITE_WAIT_GRADE_PERIOD ?= 1.0
WRITE_WAIT_SEEDS        ?= 1 2

# $(1) run folder, $(2) sources with rtl/ and tb/
define write_wait_files
	@mkdir -p $(1)
	printf '%s\n' $(SIM_DIR)/cells.v $(addprefix $(2)/,$(SIM_MACROS) $(RTL_FILES)) $(WRITE_WAIT_BENCH) > $(1)/files.f
endef

# $(1) run folder, $(2) core period
define write_wait_seeds
	for seed in $(WRITE_WAIT_SEEDS); do \
	    $(call sim_run,$(1)/files.f,write_wait_tb,$$seed,$(1)/seed_$$seed.log,+period_ns=$(2) +seed=$$seed); \
	    grep "write_wait_tb:" $(1)/seed_$$seed.log; \
	    tail -3 $(1)/seed_$$seed.log | grep -q "^BENCH PASS" || exit 1; \
	done
endef

.PHONY: write-wait write-wait-case write-wait-grade

# This file is read before release.mk and the grade's sources.mk, so the
# rules below name their phony source targets and expand ECO3_SRC and
# GRADE_SRC only in their recipes.
write-wait: eco3-sources $(SIM_DIR)/cells.v $(WRITE_WAIT_BENCH)
	$(call write_wait_files,$(WRITE_WAIT_SIM)/pass,$(ECO3_SRC))
	$(call write_wait_seeds,$(WRITE_WAIT_SIM)/pass,$(WRITE_WAIT_PERIOD))

# Release 1.2 gives a queued write no slot while a snoop waits in every
# cycle. Its walk never starts, and the second RDS finds its line busy at
# every try. The move's back-invalidate and table rewrite are missing too.
write-wait-case: $(ECO2_SRC)/patched $(SIM_DIR)/cells.v $(WRITE_WAIT_BENCH)
	@echo "write-wait-case: the FAIL lines below are expected"
	$(call write_wait_files,$(WRITE_WAIT_SIM)/case,$(ECO2_SRC))
	! $(call sim_run,$(WRITE_WAIT_SIM)/case/files.f,write_wait_tb,1,$(WRITE_WAIT_SIM)/case/sim.log,\
	    +period_ns=$(WRITE_WAIT_PERIOD) +seed=1)
	@grep -E "write_wait_tb:|BENCH" $(WRITE_WAIT_SIM)/case/sim.log
	grep -q "move not done within 2000 cycles, MOVE_STATUS 00000041" $(WRITE_WAIT_SIM)/case/sim.log
	grep -q "second RDS of line [0-9a-f]* rejected RETRY at each of 10 tries" $(WRITE_WAIT_SIM)/case/sim.log
	tail -3 $(WRITE_WAIT_SIM)/case/sim.log | grep -q "^BENCH FAIL (4 failed checks)"

# The grade at its own core period
write-wait-grade: grade-sources $(SIM_DIR)/cells.v $(WRITE_WAIT_BENCH)
	$(call write_wait_files,$(WRITE_WAIT_SIM)/grade,$(GRADE_SRC))
	$(call write_wait_seeds,$(WRITE_WAIT_SIM)/grade,$(WRITE_WAIT_GRADE_PERIOD))

# The due write taken out of the filter of release 1.3 (tests/cases/
# write_due_off.sed). The bench must then fail on the filter's own
# assertion of the write wait.
WRITE_DUE_OFF := tests/cases/write_due_off.sed

.PHONY: write-wait-assert-case

write-wait-assert-case: eco3-sources $(SIM_DIR)/cells.v $(WRITE_WAIT_BENCH) $(WRITE_DUE_OFF)
	@echo "write-wait-assert-case: the failed assertion below is expected"
	rm -rf $(WRITE_WAIT_SIM)/assert && mkdir -p $(WRITE_WAIT_SIM)/assert/src
	cp -r $(ECO3_SRC)/rtl $(ECO3_SRC)/tb $(WRITE_WAIT_SIM)/assert/src/
	sed -i -f $(WRITE_DUE_OFF) $(WRITE_WAIT_SIM)/assert/src/rtl/dap_snoop_filter.sv
	grep -q "assign write_due      = 1'b0;" $(WRITE_WAIT_SIM)/assert/src/rtl/dap_snoop_filter.sv
	$(call write_wait_files,$(WRITE_WAIT_SIM)/assert,$(WRITE_WAIT_SIM)/assert/src)
	! $(call sim_run,$(WRITE_WAIT_SIM)/assert/files.f,write_wait_tb,1,$(WRITE_WAIT_SIM)/assert/sim.log,\
	    $(SIM_FIRST_ERROR) +period_ns=$(WRITE_WAIT_PERIOD) +seed=1)
	grep "a_write_wait" $(WRITE_WAIT_SIM)/assert/sim.log | head -3
