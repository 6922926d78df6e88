# ----------------------------------------------------------------------------
# release.mk
# Sources, proof and layout of release 1.3
# ----------------------------------------------------------------------------

# Release 1.3 applies its own patch in eco3/ after those of releases 1.1 and
# 1.2, to a copy of the released sources.
ECO3         := build/eco3
ECO3_SRC     := $(ECO3)/src
ECO3_BUILD   := $(ECO3)/$(DESIGN)
ECO3_STAMPS  := $(ECO3)/stamps
ECO3_PATCHES := $(sort $(wildcard eco3/*.patch))
ECO3_RTL     := $(patsubst rtl/%,$(ECO3_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco3-sources

eco3-sources: $(ECO3_SRC)/patched

$(ECO3_STAMPS)/sources.sha: $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.sv) $(ECO_PATCHES) $(ECO2_PATCHES) \
                            $(ECO3_PATCHES) FORCE
	$(hash_inputs)

$(ECO3_SRC)/patched: $(ECO3_STAMPS)/sources.sha
	rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC)
	cp -r rtl tb $(ECO3_SRC)/
	for patch in $(ECO_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES); do \
	    patch -d $(ECO3_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

$(ECO3_RTL): $(ECO3_SRC)/patched ;

# ----------------------------------------------------------------------------
# Slot arbiter of release 1.3
# ----------------------------------------------------------------------------

ARBITER_ECO3 := $(addprefix $(ECO3_SRC)/rtl/,$(FILTER_FILES))

.PHONY: eco3-filter-harness eco3-arbiter-proof eco3-arbiter-proof-case

# The filter bench's usual phases on the filter of release 1.3, whose
# assertions now bound the wait of the head of the write queue too
eco3-filter-harness: $(ECO3_SRC)/patched $(SIM_DIR)/cells.v tests/filter/filter_tb.sv
	$(call filter_files,$(FILTER_SIM)/eco3,$(ECO3_SRC))
	$(call sim_run,$(FILTER_SIM)/eco3/files.f,filter_tb,$(FILTER_SEED),$(FILTER_SIM)/eco3/sim.log,$(SIM_FIRST_ERROR) \
	    +phases=$(FILTER_PHASES))
	@grep "filter_tb:" $(FILTER_SIM)/eco3/sim.log
	@grep "^FILTER PASS" $(FILTER_SIM)/eco3/sim.log

# The bounds of release 1.2 again, and the wait of the write at the head of
# the queue. Each bound is proved and the next smaller one refuted.
eco3-arbiter-proof: $(KIT)/kit.done $(ECO3_SRC)/patched scripts/arbiter_proof.py $(ARBITER_HARNESS)
	@status=0; \
	$(ARBITER_RUN) --bound ring=14 --bound walk=6 --bound update=6 --bound write=5 --lone \
	    --out $(ARBITER_OUT)/eco3 $(ARBITER_ECO3) || status=1; \
	$(ARBITER_RUN) --bound walk=6 --walk-after-init \
	    --out $(ARBITER_OUT)/eco3_walk_after_init $(ARBITER_ECO3) || status=1; \
	exit $$status

# In release 1.2 a queued write waits for as long as a snoop wants every
# slot, so the bound of release 1.3 must fail there.
eco3-arbiter-proof-case: $(KIT)/kit.done $(ECO2_SRC)/patched scripts/arbiter_proof.py $(ARBITER_HARNESS)
	@echo "eco3-arbiter-proof-case: the NOT PROVED lines below are expected"
	$(ARBITER_RUN) --bound write=5 --out $(ARBITER_OUT)/eco2_write $(ARBITER_ECO2); test $$? -eq 1
	grep -q "NOT PROVED write wait in cycles <= 5, it fails" $(ARBITER_OUT)/eco2_write/verdict.txt


# ----------------------------------------------------------------------------
# Release 1.3: layout
# ----------------------------------------------------------------------------

# Release 1.3 is laid out afresh from its own synthesis by the stage scripts
# of release 1.0, unchanged, in a work folder whose build/dap is the
# release's. There flow/settings.tcl is the release's settings followed by
# eco3/settings.tcl, which takes the die and pins of release 1.2 from the
# grade's pin list, and the sign-off's frozen check holds them to release
# 1.2. The work folder links no grade/*.mk or eco3/*.mk, so these rules are
# read only in the checkout itself.
ECO3_WORK  := $(ECO3)/work
ECO3_LINKS := constraints tools scripts tests tb rtl models doc Makefile design.json
ECO3_FLOW  := $(filter-out flow/settings.tcl,$(wildcard flow/*.tcl flow/*.py))
ECO3_KEEP  := -o build/$(DESIGN)/12_final.odb -o build/$(DESIGN)/final.gds
ECO3_MAKE   = $(MAKE) -C $(ECO3_WORK) -o build/kit/kit.done RTL_DIR=$(abspath $(ECO3_SRC)/rtl) THREADS=$(THREADS) \
              PLACE_THREADS=$(PLACE_THREADS)

# Views and reports older than the final database are removed before the
# checks and views that take that database as given.
STALE3_VIEWS = find $(ECO3_BUILD)/views $(ECO3_BUILD)/handoff -type f ! -newer $(ECO3_BUILD)/12_final.odb \
               -delete 2>/dev/null || true

.PHONY: eco3-work eco3-synth eco3-final eco3-own-checks eco3-handoff eco3-pin-check

# Links are refreshed on every call, and the settings file is rewritten
# only when its content changes.
eco3-work: $(KIT)/kit.done
	@mkdir -p $(ECO3_WORK)/flow $(ECO3_WORK)/grade $(ECO3_WORK)/build/stamps $(ECO3_BUILD)
	@for link in $(ECO3_LINKS); do ln -sfn $(CURDIR)/$$link $(ECO3_WORK)/$$link; done
	@for file in $(ECO3_FLOW); do ln -sfn $(CURDIR)/$$file $(ECO3_WORK)/$$file; done
	@ln -sfn $(CURDIR)/grade/pins.txt $(ECO3_WORK)/grade/pins.txt
	@ln -sfn $(abspath $(KIT)) $(ECO3_WORK)/build/kit
	@ln -sfn $(abspath $(ECO3_BUILD)) $(ECO3_WORK)/build/$(DESIGN)
	@cat flow/settings.tcl eco3/settings.tcl > $(ECO3_WORK)/flow/settings.tcl.new
	@if cmp -s $(ECO3_WORK)/flow/settings.tcl.new $(ECO3_WORK)/flow/settings.tcl; then \
	    rm $(ECO3_WORK)/flow/settings.tcl.new; \
	else \
	    mv $(ECO3_WORK)/flow/settings.tcl.new $(ECO3_WORK)/flow/settings.tcl; \
	fi

eco3-synth: eco3-work eco3-sources
	$(ECO3_MAKE) synth

eco3-final: eco3-synth
	$(ECO3_MAKE) final

# The pin check reads the hand-off abstracts of releases 1.2 and 1.3, so
# both hand-offs come first.
eco3-own-checks: eco3-handoff | $(ECO2_WORK)/ready
	$(STALE3_VIEWS)
	$(ECO3_MAKE) $(ECO3_KEEP) -k clock-slew clock-skew scan-check reset-check vt-final
	$(STALE2_VIEWS)
	$(MAKE) -C $(ECO2_WORK) $(ECO_KEEP) views
	$(MAKE) eco3-pin-check

eco3-handoff: eco3-final
	$(STALE3_VIEWS)
	$(ECO3_MAKE) $(ECO3_KEEP) views

# The abstract of release 1.3 must carry the pins of release 1.2 exactly.
eco3-pin-check: scripts/check_pins.py
	$(PYTHON) scripts/check_pins.py $(ECO3_BUILD)/handoff/$(DESIGN).lef $(ECO2_BUILD)/handoff/$(DESIGN).lef $(DESIGN)

# The README's small picture of the routed layout of release 1.3, committed
# with this rule
.PHONY: eco3-picture

eco3-picture: eco3-final
	QT_QPA_PLATFORM=offscreen DEF=$(ECO3_BUILD)/final.def PNG=doc/images/dap_1_3_layout.png RESOLUTION=0.37 \
	    openroad -no_init -exit flow/picture.tcl > $(ECO3_BUILD)/logs/picture_readme.log 2>&1
