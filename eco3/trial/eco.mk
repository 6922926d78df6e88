# ----------------------------------------------------------------------------
# eco.mk
# Functional ECO of release 1.3 on release 1.2, kept as tried
# ----------------------------------------------------------------------------

# Release 1.3 is laid out afresh (eco3/release.mk). These rules are the ECO
# on the routed database of release 1.2 that was tried first, kept outside
# the build and CI: no make target or CI step reads this file. They ran as
# the eco3- rules of eco3/release.mk at commit 239701c, with the router's
# further calls of flow/eco3_function.tcl added after it, and their
# functional stage left 105 markers after three calls (run record
# release_1_3). Here they carry the prefix eco3-trial-, write only to
# build/eco3/trial/ and take the synthesis of the layout, so from commit
# 4f40f0b on they would run with
#
#     make eco3-synth
#     make -f Makefile -f eco3/trial/eco.mk eco3-trial-final
#
# which has not been run under these names.
ECO3_TRIAL        := $(ECO3)/trial
ECO3_TRIAL_BUILD  := $(ECO3_TRIAL)/$(DESIGN)
ECO3_TRIAL_STAMPS := $(ECO3_TRIAL)/stamps

# As in release 1.2: two reference syntheses keep the nets of
# eco3/points.txt, of the RTL of releases 1.2 and 1.3, the patch moves the
# loads of those nets in the routed netlist of 1.2 to their new logic, and
# the release's timing ECO stage runs twice before the finish stage, in a
# work folder whose build/dap is the ECO's.
ECO3_TRIAL_POINTS := eco3/points.txt
ECO3_TRIAL_WORK   := $(ECO3_TRIAL)/work
ECO3_TRIAL_FROZEN := $(ECO3_TRIAL)/dap_eco3_trial.frozen.toml

.PHONY: eco3-trial-reference eco3-trial-patch eco3-trial-route eco3-trial-final eco3-trial-own-checks eco3-trial-frozen eco3-trial-frozen-check \
        eco3-trial-frozen-case

eco3-trial-reference: $(ECO3_TRIAL)/reference/last/$(DESIGN).v $(ECO3_TRIAL)/reference/new/$(DESIGN).v

$(ECO3_TRIAL_STAMPS)/reference_last.sha: $(ECO2_RTL) $(ECO3_TRIAL_POINTS) scripts/keep_points.py tools/synth.tcl flow/settings.tcl \
        constraints/dap_func.sdc $(KIT)/kit.done FORCE
	$(hash_inputs)

$(ECO3_TRIAL_STAMPS)/reference_new.sha: $(ECO3_RTL) $(ECO3_TRIAL_POINTS) scripts/keep_points.py tools/synth.tcl flow/settings.tcl \
        constraints/dap_func.sdc $(KIT)/kit.done FORCE
	$(hash_inputs)

# $(1) last or new, $(2) its sources
define eco3_trial_reference_rules
$(ECO3_TRIAL)/reference/$(1)/$(DESIGN).v: $(ECO3_TRIAL_STAMPS)/reference_$(1).sha
	rm -rf $(ECO3_TRIAL)/reference/$(1) && mkdir -p $(ECO3_TRIAL)/reference/$(1)/rtl
	$(PYTHON) scripts/keep_points.py --points $(ECO3_TRIAL_POINTS) --out $(ECO3_TRIAL)/reference/$(1)/rtl $(2)
	printf '%s\n' $$(addprefix $(ECO3_TRIAL)/reference/$(1)/rtl/,$$(notdir $(2))) > $(ECO3_TRIAL)/reference/$(1)/files.f
	$$(call synth_run,$(ECO3_TRIAL)/reference/$(1)/files.f,$(ECO3_TRIAL)/reference/$(1),$(ECO3_TRIAL)/reference/$(1)/synth.log)
endef

$(eval $(call eco3_trial_reference_rules,last,$(ECO2_RTL)))
$(eval $(call eco3_trial_reference_rules,new,$(ECO3_RTL)))

eco3-trial-patch: $(ECO3_TRIAL_BUILD)/patch/patch.tcl

$(ECO3_TRIAL_BUILD)/patch/patch.tcl: $(ECO2_BUILD)/final.gds $(ECO3_BUILD)/synth/$(DESIGN).v $(ECO3_TRIAL)/reference/last/$(DESIGN).v \
        $(ECO3_TRIAL)/reference/new/$(DESIGN).v $(ECO3_TRIAL_POINTS) scripts/eco_points.py scripts/eco_patch.py
	@mkdir -p $(ECO3_TRIAL_BUILD)/patch $(ECO3_TRIAL_BUILD)/logs
	$(PYTHON) scripts/eco_points.py --liberty $(ECO_LIBERTY) --routed $(ECO2_BUILD)/final.v --prefix eco3_ \
	    --synth $(ECO3_BUILD)/synth/$(DESIGN).v --old-reference $(ECO3_TRIAL)/reference/last/$(DESIGN).v \
	    --new-reference $(ECO3_TRIAL)/reference/new/$(DESIGN).v --points $(ECO3_TRIAL_POINTS) --work $(ECO3_TRIAL_BUILD)/patch/work \
	    --tcl $@.part --report $(ECO3_TRIAL_BUILD)/patch/patch.txt --netlist $(ECO3_TRIAL_BUILD)/patch/patched.v \
	    > $(ECO3_TRIAL_BUILD)/logs/eco_points.log 2>&1 || { tail -20 $(ECO3_TRIAL_BUILD)/logs/eco_points.log; exit 1; }
	@grep "eco_points: [0-9]* points" $(ECO3_TRIAL_BUILD)/logs/eco_points.log
	@mv $@.part $@

$(ECO3_TRIAL_STAMPS)/function.sha: flow/eco3_function.tcl flow/eco2_function.tcl $(FLOW_COMMON) $(ECO3_TRIAL_BUILD)/patch/patch.tcl \
        $(ECO2_BUILD)/12_final.odb FORCE
	$(hash_inputs)

eco3-trial-route: $(ECO3_TRIAL_BUILD)/11_detail_route.odb

$(ECO3_TRIAL_BUILD)/11_detail_route.odb: $(ECO3_TRIAL_STAMPS)/function.sha
	RELEASE_ODB=$(ECO2_BUILD)/12_final.odb PATCH_TCL=$(ECO3_TRIAL_BUILD)/patch/patch.tcl ECO_BUILD=$(ECO3_TRIAL_BUILD) \
	    $(call pnr_run,flow/eco3_function.tcl,$(ECO3_TRIAL_BUILD)/logs/eco_function.log,$(PLACE_THREADS))
	@grep eco_function: $(ECO3_TRIAL_BUILD)/logs/eco_function.log

$(ECO3_TRIAL_WORK)/ready:
	rm -rf $(ECO3_TRIAL_WORK) && mkdir -p $(ECO3_TRIAL_WORK)/build/stamps
	for link in $(ECO_LINKS); do ln -s $(CURDIR)/$$link $(ECO3_TRIAL_WORK)/$$link; done
	ln -s $(abspath $(KIT)) $(ECO3_TRIAL_WORK)/build/kit
	ln -s $(abspath $(ECO3_TRIAL_BUILD)) $(ECO3_TRIAL_WORK)/build/$(DESIGN)
	touch $@

$(ECO3_TRIAL_STAMPS)/eco.sha: flow/eco.tcl $(FLOW_COMMON) $(ECO3_TRIAL_BUILD)/11_detail_route.odb constraints/dap_shift.sdc FORCE
	$(hash_inputs)

$(ECO3_TRIAL_BUILD)/12_eco.odb: $(ECO3_TRIAL_STAMPS)/eco.sha | $(ECO3_TRIAL_WORK)/ready
	cd $(ECO3_TRIAL_WORK) && $(call pnr_run,flow/eco.tcl,$(abspath $(ECO3_TRIAL_BUILD))/logs/eco.log,$(THREADS))
	@cat $(ECO3_TRIAL_BUILD)/reports/eco.rpt | head -30

$(ECO3_TRIAL_STAMPS)/residue.sha: flow/eco2_residue.tcl flow/eco.tcl $(FLOW_COMMON) $(ECO3_TRIAL_BUILD)/12_eco.odb \
        constraints/dap_shift.sdc FORCE
	$(hash_inputs)

$(ECO3_TRIAL_BUILD)/12_residue.odb: $(ECO3_TRIAL_STAMPS)/residue.sha | $(ECO3_TRIAL_WORK)/ready
	cd $(ECO3_TRIAL_WORK) && $(call pnr_run,flow/eco2_residue.tcl,$(abspath $(ECO3_TRIAL_BUILD))/logs/eco_residue.log,$(THREADS))
	@cat $(ECO3_TRIAL_BUILD)/reports/eco_residue.rpt | head -30

$(ECO3_TRIAL_STAMPS)/finish.sha: flow/eco2_finish.tcl flow/finish.tcl $(FLOW_COMMON) $(ECO3_TRIAL_BUILD)/12_residue.odb FORCE
	$(hash_inputs)

$(ECO3_TRIAL_BUILD)/12_final.odb: $(ECO3_TRIAL_STAMPS)/finish.sha | $(ECO3_TRIAL_WORK)/ready
	cd $(ECO3_TRIAL_WORK) && $(call pnr_run,flow/eco2_finish.tcl,$(abspath $(ECO3_TRIAL_BUILD))/logs/finish.log,$(PLACE_THREADS))

eco3-trial-final: $(ECO3_TRIAL_BUILD)/final.gds

$(ECO3_TRIAL_BUILD)/final.gds: $(ECO3_TRIAL_BUILD)/12_final.odb flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py --def $(ECO3_TRIAL_BUILD)/final.def --tech $(PLATFORM)/KLayout/asap7.lyt \
	    $(foreach lef,$(GDS_LEFS),--lef $(abspath $(lef))) $(foreach gds,$(GDS_CELLS),--gds $(gds)) \
	    --black-box fakeram_256x128 --black-box fakeram_256x64 --out $@ > $(ECO3_TRIAL_BUILD)/logs/merge_gds.log 2>&1 \
	    || { tail -20 $(ECO3_TRIAL_BUILD)/logs/merge_gds.log; exit 1; }

# Release 1.2 cells that the ECO removed or moved, and the new registers,
# for the frozen check
FROZEN3_TRIAL_REPORTS := --patch $(ECO3_TRIAL_BUILD)/patch/patch.txt --function $(ECO3_TRIAL_BUILD)/reports/eco_function.rpt \
                   --eco $(ECO3_TRIAL_BUILD)/reports/eco.rpt --eco $(ECO3_TRIAL_BUILD)/reports/eco_residue.rpt \
                   --release 1.3 --start $(ECO2_BUILD)/final.def

eco3-trial-frozen: $(ECO3_TRIAL_BUILD)/final.gds scripts/frozen_except.py
	$(PYTHON) scripts/frozen_except.py $(FROZEN3_TRIAL_REPORTS) --out $(ECO3_TRIAL_FROZEN)

eco3-trial-frozen-check: $(ECO3_TRIAL_BUILD)/final.gds scripts/frozen_except.py
	$(PYTHON) scripts/frozen_except.py $(FROZEN3_TRIAL_REPORTS) --check $(ECO3_TRIAL_FROZEN)

eco3-trial-frozen-case: $(ECO3_TRIAL_BUILD)/final.gds scripts/frozen_except.py
	@echo "eco3-trial-frozen-case: the FAIL lines below are expected"
	! $(PYTHON) scripts/frozen_except.py $(FROZEN3_TRIAL_REPORTS) --check $(ECO2_FROZEN)
	! $(PYTHON) scripts/frozen_except.py $(FROZEN3_TRIAL_REPORTS:patch.txt=missing.txt) --check $(ECO3_TRIAL_FROZEN)

# The own checks of the final layout, run on the ECO's database in its work
# folder, with views older than the database removed first
STALE3_TRIAL_VIEWS = find $(ECO3_TRIAL_BUILD)/views $(ECO3_TRIAL_BUILD)/handoff -type f ! -newer $(ECO3_TRIAL_BUILD)/12_final.odb -delete 2>/dev/null || true

eco3-trial-own-checks: $(ECO3_TRIAL_BUILD)/final.gds eco3-trial-frozen-check eco3-trial-frozen-case | $(ECO3_TRIAL_WORK)/ready
	$(STALE3_TRIAL_VIEWS)
	$(MAKE) -C $(ECO3_TRIAL_WORK) $(ECO_KEEP) -k clock-slew clock-skew scan-check reset-check eco-vt
