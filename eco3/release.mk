# ----------------------------------------------------------------------------
# release.mk
# Sources, synthesis and ECO of release 1.3
# ----------------------------------------------------------------------------

# Release 1.3 applies its own patch in eco3/ after those of releases 1.1 and
# 1.2, to a copy of the released sources. Its layout starts from the routed
# database of release 1.2.
ECO3         := build/eco3
ECO3_SRC     := $(ECO3)/src
ECO3_BUILD   := $(ECO3)/$(DESIGN)
ECO3_STAMPS  := $(ECO3)/stamps
ECO3_PATCHES := $(sort $(wildcard eco3/*.patch))
ECO3_RTL     := $(patsubst rtl/%,$(ECO3_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco3-sources eco3-synth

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

eco3-synth: $(ECO3_BUILD)/synth/$(DESIGN).v

$(ECO3_STAMPS)/synth.sha: $(ECO3_RTL) tools/synth.tcl flow/settings.tcl constraints/dap_func.sdc $(KIT)/kit.done FORCE
	$(hash_inputs)

$(ECO3_BUILD)/synth/$(DESIGN).v: $(ECO3_STAMPS)/synth.sha
	@mkdir -p $(ECO3_BUILD)/synth $(ECO3_BUILD)/logs
	printf '%s\n' $(ECO3_RTL) > $(ECO3_BUILD)/synth/files.f
	$(call synth_run,$(ECO3_BUILD)/synth/files.f,$(ECO3_BUILD)/synth,$(ECO3_BUILD)/logs/synth.log)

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
# Release 1.3: functional ECO on the routed database of release 1.2
# ----------------------------------------------------------------------------

# As in release 1.2: two reference syntheses keep the nets of
# eco3/points.txt, of the RTL of releases 1.2 and 1.3, the patch moves the
# loads of those nets in the routed netlist of 1.2 to their new logic, and
# the release's timing ECO stage runs twice before the finish stage, in a
# work folder whose build/dap is the ECO's.
ECO3_POINTS := eco3/points.txt
ECO3_WORK   := $(ECO3)/work
ECO3_FROZEN := signoff/dap_eco3.frozen.toml

.PHONY: eco3-reference eco3-patch eco3-route eco3-final eco3-own-checks eco3-frozen eco3-frozen-check \
        eco3-frozen-case

eco3-reference: $(ECO3)/reference/last/$(DESIGN).v $(ECO3)/reference/new/$(DESIGN).v

$(ECO3_STAMPS)/reference_last.sha: $(ECO2_RTL) $(ECO3_POINTS) scripts/keep_points.py tools/synth.tcl flow/settings.tcl \
        constraints/dap_func.sdc $(KIT)/kit.done FORCE
	$(hash_inputs)

$(ECO3_STAMPS)/reference_new.sha: $(ECO3_RTL) $(ECO3_POINTS) scripts/keep_points.py tools/synth.tcl flow/settings.tcl \
        constraints/dap_func.sdc $(KIT)/kit.done FORCE
	$(hash_inputs)

# $(1) last or new, $(2) its sources
define eco3_reference_rules
$(ECO3)/reference/$(1)/$(DESIGN).v: $(ECO3_STAMPS)/reference_$(1).sha
	rm -rf $(ECO3)/reference/$(1) && mkdir -p $(ECO3)/reference/$(1)/rtl
	$(PYTHON) scripts/keep_points.py --points $(ECO3_POINTS) --out $(ECO3)/reference/$(1)/rtl $(2)
	printf '%s\n' $$(addprefix $(ECO3)/reference/$(1)/rtl/,$$(notdir $(2))) > $(ECO3)/reference/$(1)/files.f
	$$(call synth_run,$(ECO3)/reference/$(1)/files.f,$(ECO3)/reference/$(1),$(ECO3)/reference/$(1)/synth.log)
endef

$(eval $(call eco3_reference_rules,last,$(ECO2_RTL)))
$(eval $(call eco3_reference_rules,new,$(ECO3_RTL)))

eco3-patch: $(ECO3_BUILD)/patch/patch.tcl

$(ECO3_BUILD)/patch/patch.tcl: $(ECO2_BUILD)/final.gds $(ECO3_BUILD)/synth/$(DESIGN).v $(ECO3)/reference/last/$(DESIGN).v \
        $(ECO3)/reference/new/$(DESIGN).v $(ECO3_POINTS) scripts/eco_points.py scripts/eco_patch.py
	@mkdir -p $(ECO3_BUILD)/patch $(ECO3_BUILD)/logs
	$(PYTHON) scripts/eco_points.py --liberty $(ECO_LIBERTY) --routed $(ECO2_BUILD)/final.v --prefix eco3_ \
	    --synth $(ECO3_BUILD)/synth/$(DESIGN).v --old-reference $(ECO3)/reference/last/$(DESIGN).v \
	    --new-reference $(ECO3)/reference/new/$(DESIGN).v --points $(ECO3_POINTS) --work $(ECO3_BUILD)/patch/work \
	    --tcl $@.part --report $(ECO3_BUILD)/patch/patch.txt --netlist $(ECO3_BUILD)/patch/patched.v \
	    > $(ECO3_BUILD)/logs/eco_points.log 2>&1 || { tail -20 $(ECO3_BUILD)/logs/eco_points.log; exit 1; }
	@grep "eco_points: [0-9]* points" $(ECO3_BUILD)/logs/eco_points.log
	@mv $@.part $@

$(ECO3_STAMPS)/function.sha: flow/eco3_function.tcl flow/eco2_function.tcl $(FLOW_COMMON) $(ECO3_BUILD)/patch/patch.tcl \
        $(ECO2_BUILD)/12_final.odb FORCE
	$(hash_inputs)

eco3-route: $(ECO3_BUILD)/11_detail_route.odb

$(ECO3_BUILD)/11_detail_route.odb: $(ECO3_STAMPS)/function.sha
	RELEASE_ODB=$(ECO2_BUILD)/12_final.odb PATCH_TCL=$(ECO3_BUILD)/patch/patch.tcl ECO_BUILD=$(ECO3_BUILD) \
	    $(call pnr_run,flow/eco3_function.tcl,$(ECO3_BUILD)/logs/eco_function.log,$(PLACE_THREADS))
	@grep eco_function: $(ECO3_BUILD)/logs/eco_function.log

$(ECO3_WORK)/ready:
	rm -rf $(ECO3_WORK) && mkdir -p $(ECO3_WORK)/build/stamps
	for link in $(ECO_LINKS); do ln -s $(CURDIR)/$$link $(ECO3_WORK)/$$link; done
	ln -s $(abspath $(KIT)) $(ECO3_WORK)/build/kit
	ln -s $(abspath $(ECO3_BUILD)) $(ECO3_WORK)/build/$(DESIGN)
	touch $@

$(ECO3_STAMPS)/eco.sha: flow/eco.tcl $(FLOW_COMMON) $(ECO3_BUILD)/11_detail_route.odb constraints/dap_shift.sdc FORCE
	$(hash_inputs)

$(ECO3_BUILD)/12_eco.odb: $(ECO3_STAMPS)/eco.sha | $(ECO3_WORK)/ready
	cd $(ECO3_WORK) && $(call pnr_run,flow/eco.tcl,$(abspath $(ECO3_BUILD))/logs/eco.log,$(THREADS))
	@cat $(ECO3_BUILD)/reports/eco.rpt | head -30

$(ECO3_STAMPS)/residue.sha: flow/eco2_residue.tcl flow/eco.tcl $(FLOW_COMMON) $(ECO3_BUILD)/12_eco.odb \
        constraints/dap_shift.sdc FORCE
	$(hash_inputs)

$(ECO3_BUILD)/12_residue.odb: $(ECO3_STAMPS)/residue.sha | $(ECO3_WORK)/ready
	cd $(ECO3_WORK) && $(call pnr_run,flow/eco2_residue.tcl,$(abspath $(ECO3_BUILD))/logs/eco_residue.log,$(THREADS))
	@cat $(ECO3_BUILD)/reports/eco_residue.rpt | head -30

$(ECO3_STAMPS)/finish.sha: flow/eco2_finish.tcl flow/finish.tcl $(FLOW_COMMON) $(ECO3_BUILD)/12_residue.odb FORCE
	$(hash_inputs)

$(ECO3_BUILD)/12_final.odb: $(ECO3_STAMPS)/finish.sha | $(ECO3_WORK)/ready
	cd $(ECO3_WORK) && $(call pnr_run,flow/eco2_finish.tcl,$(abspath $(ECO3_BUILD))/logs/finish.log,$(PLACE_THREADS))

eco3-final: $(ECO3_BUILD)/final.gds

$(ECO3_BUILD)/final.gds: $(ECO3_BUILD)/12_final.odb flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py --def $(ECO3_BUILD)/final.def --tech $(PLATFORM)/KLayout/asap7.lyt \
	    $(foreach lef,$(GDS_LEFS),--lef $(abspath $(lef))) $(foreach gds,$(GDS_CELLS),--gds $(gds)) \
	    --black-box fakeram_256x128 --black-box fakeram_256x64 --out $@ > $(ECO3_BUILD)/logs/merge_gds.log 2>&1 \
	    || { tail -20 $(ECO3_BUILD)/logs/merge_gds.log; exit 1; }

# Release 1.2 cells that the ECO removed or moved, and the new registers,
# for the frozen check
FROZEN3_REPORTS := --patch $(ECO3_BUILD)/patch/patch.txt --function $(ECO3_BUILD)/reports/eco_function.rpt \
                   --eco $(ECO3_BUILD)/reports/eco.rpt --eco $(ECO3_BUILD)/reports/eco_residue.rpt \
                   --release 1.3 --start $(ECO2_BUILD)/final.def

eco3-frozen: $(ECO3_BUILD)/final.gds scripts/frozen_except.py
	$(PYTHON) scripts/frozen_except.py $(FROZEN3_REPORTS) --out $(ECO3_FROZEN)

eco3-frozen-check: $(ECO3_BUILD)/final.gds scripts/frozen_except.py
	$(PYTHON) scripts/frozen_except.py $(FROZEN3_REPORTS) --check $(ECO3_FROZEN)

eco3-frozen-case: $(ECO3_BUILD)/final.gds scripts/frozen_except.py
	@echo "eco3-frozen-case: the FAIL lines below are expected"
	! $(PYTHON) scripts/frozen_except.py $(FROZEN3_REPORTS) --check $(ECO2_FROZEN)
	! $(PYTHON) scripts/frozen_except.py $(FROZEN3_REPORTS:patch.txt=missing.txt) --check $(ECO3_FROZEN)

# The own checks of the final layout, run on the ECO's database in its work
# folder, with views older than the database removed first
STALE3_VIEWS = find $(ECO3_BUILD)/views $(ECO3_BUILD)/handoff -type f ! -newer $(ECO3_BUILD)/12_final.odb -delete 2>/dev/null || true

eco3-own-checks: $(ECO3_BUILD)/final.gds eco3-frozen-check eco3-frozen-case | $(ECO3_WORK)/ready
	$(STALE3_VIEWS)
	$(MAKE) -C $(ECO3_WORK) $(ECO_KEEP) -k clock-slew clock-skew scan-check reset-check eco-vt

# The hand-off of release 1.3, from its database in its work folder
.PHONY: eco3-handoff

eco3-handoff: $(ECO3_BUILD)/final.gds | $(ECO3_WORK)/ready
	$(STALE3_VIEWS)
	$(MAKE) -C $(ECO3_WORK) $(ECO_KEEP) views
