# ----------------------------------------------------------------------------
# Makefile
# Build of the partitioner from RTL to placement
# ----------------------------------------------------------------------------

DESIGN        := dap
BUILD         := build/$(DESIGN)
KIT           := build/kit
STAMPS        := build/stamps
LOGS          := $(BUILD)/logs
REPORTS       := $(BUILD)/reports

THREADS       ?= 4
PLACE_THREADS ?= 8
PYTHON        ?= python3
EQUIV_BUDGET  ?= 1800

# Sources in the order of design.json, or all of RTL_DIR with packages first
RTL_DIR       ?= rtl
ifeq ($(RTL_DIR),rtl)
RTL_FILES     := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_ALL       := $(sort $(wildcard $(RTL_DIR)/*.sv))
RTL_FILES     := $(filter %_pkg.sv,$(RTL_ALL)) $(filter-out %_pkg.sv,$(RTL_ALL))
endif

include tools/tools.mk

.PHONY: all kit synth docs synth-modules floorplan place ci-flow ci-prepare model signoff early equiv picture \
        check-floorplan check-floorplan-case vt-report vt-report-case clean FORCE route final \
        eco final-timing handoff own-checks clock-slew clock-skew scan-check reset-check vt-final own-cases \
        clock-slew-case clock-skew-case scan-check-case reset-check-case lef-check lef-check-case \
        sdc-check sdc-check-case port-timing vt-split vt-split-case readme-picture views
.DELETE_ON_ERROR:

all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of its inputs and is rewritten only when that hash
# changes, so a stage runs again on new content and never on a new date.
# Each call writes its own temporary file, so that makes run side by side
# can judge the same stamp.
define hash_inputs
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

FORCE:

FLOW_COMMON := flow/stage.tcl flow/settings.tcl flow/scan_chains.tcl constraints/dap_func.sdc $(KIT)/kit.done $(PNR_HOOKS)

# ----------------------------------------------------------------------------
# Library set
# ----------------------------------------------------------------------------

kit: $(KIT)/kit.done

$(STAMPS)/kit.sha: flow/setup_kit.tcl FORCE
	$(hash_inputs)

$(KIT)/kit.done: $(STAMPS)/kit.sha
	tclsh flow/setup_kit.tcl $(KIT)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(BUILD)/synth/$(DESIGN).v $(REPORTS)/synth_vt.txt

$(STAMPS)/synth.sha: $(RTL_FILES) tools/synth.tcl flow/settings.tcl constraints/dap_func.sdc $(KIT)/kit.done FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL in $(RTL_DIR)"; exit 1; }
	$(hash_inputs)

$(BUILD)/synth/$(DESIGN).v: $(STAMPS)/synth.sha
	@mkdir -p $(BUILD)/synth $(LOGS)
	printf '%s\n' $(RTL_FILES) > $(BUILD)/synth/files.f
	$(call synth_run,$(BUILD)/synth/files.f,$(BUILD)/synth,$(LOGS)/synth.log)

$(REPORTS)/synth_vt.txt: $(BUILD)/synth/$(DESIGN).v scripts/vt_report.py
	@mkdir -p $(REPORTS)
	$(PYTHON) scripts/vt_report.py $< > $@ || { cat $@; exit 1; }

# Cells by unit, from a build that keeps the units apart
synth-modules: $(REPORTS)/synth_modules.txt

$(REPORTS)/synth_modules.txt: $(BUILD)/synth/$(DESIGN).v scripts/module_counts.py
	@mkdir -p $(BUILD)/synth_modules $(REPORTS)
	SYNTH_BY_MODULE=1 $(call synth_run,$(BUILD)/synth/files.f,$(BUILD)/synth_modules,$(LOGS)/synth_modules.log)
	$(PYTHON) scripts/module_counts.py $(BUILD)/synth_modules/$(DESIGN).v $(DESIGN) > $@ || { cat $@; exit 1; }
	@cat $@

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# $(1) stage, $(2) database, $(3) input database, $(4) threads
define stage_rules
$(STAMPS)/$(1).sha: flow/$(1).tcl $(FLOW_COMMON) $(3) FORCE
	$$(hash_inputs)

$(BUILD)/$(2).odb: $(STAMPS)/$(1).sha
	@mkdir -p $(LOGS)
	$$(call pnr_run,flow/$(1).tcl,$(LOGS)/$(1).log,$(4))
endef

$(eval $(call stage_rules,floorplan,1_floorplan,$(BUILD)/synth/$(DESIGN).v,$(THREADS)))
$(eval $(call stage_rules,taps,2_taps,$(BUILD)/1_floorplan.odb,$(THREADS)))
$(eval $(call stage_rules,power_grid,3_power_grid,$(BUILD)/2_taps.odb,$(THREADS)))
$(eval $(call stage_rules,scan_swap,4_scan_swap,$(BUILD)/3_power_grid.odb,$(THREADS)))
$(eval $(call stage_rules,global_place,5_global_place,$(BUILD)/4_scan_swap.odb,$(PLACE_THREADS)))
$(eval $(call stage_rules,scan_stitch,6_scan_stitch,$(BUILD)/5_global_place.odb,$(THREADS)))
$(eval $(call stage_rules,detail_place,7_detail_place,$(BUILD)/6_scan_stitch.odb,$(PLACE_THREADS)))
$(eval $(call stage_rules,clock_tree,8_clock_tree,$(BUILD)/7_detail_place.odb,$(PLACE_THREADS)))
$(eval $(call stage_rules,repair_timing,9_repair,$(BUILD)/8_clock_tree.odb,$(PLACE_THREADS)))
$(eval $(call stage_rules,global_route,10_global_route,$(BUILD)/9_repair.odb,$(PLACE_THREADS)))
$(eval $(call stage_rules,detail_route,11_detail_route,$(BUILD)/10_global_route.odb,$(PLACE_THREADS)))
$(eval $(call stage_rules,eco,12_eco,$(BUILD)/11_detail_route.odb constraints/dap_shift.sdc,$(THREADS)))
$(eval $(call stage_rules,finish,12_final,$(BUILD)/12_eco.odb,$(PLACE_THREADS)))

route: $(BUILD)/11_detail_route.odb
eco: $(BUILD)/12_eco.odb
final: $(BUILD)/final.gds

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

PLATFORM := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(KIT)/lef/asap7_tech.lef $(KIT)/lef/asap7sc7p5t_RVT.lef $(KIT)/lef/asap7sc7p5t_LVT.lef \
            $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeram_256x64.lef
GDS_CELLS := $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds

# The fakeram macros have no layout and stay black boxes.
$(BUILD)/final.gds: $(BUILD)/12_final.odb flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py --def $(BUILD)/final.def --tech $(PLATFORM)/KLayout/asap7.lyt \
	    $(foreach lef,$(GDS_LEFS),--lef $(abspath $(lef))) $(foreach gds,$(GDS_CELLS),--gds $(gds)) \
	    --black-box fakeram_256x128 --black-box fakeram_256x64 --out $@ > $(LOGS)/merge_gds.log 2>&1 \
	    || { tail -20 $(LOGS)/merge_gds.log; exit 1; }

floorplan: $(BUILD)/3_power_grid.odb

place: $(foreach mode,func shift,$(REPORTS)/place_timing_$(mode).rpt $(REPORTS)/place_checks_$(mode).pass)

$(REPORTS)/place_timing_%.rpt: $(BUILD)/7_detail_place.odb flow/report_place.tcl $(FLOW_COMMON) constraints/dap_shift.sdc
	MODE=$* $(call pnr_run,flow/report_place.tcl,$(LOGS)/report_place_$*.log,$(THREADS))
	@grep report_place: $(LOGS)/report_place_$*.log

# A constraint that matches nothing is only a warning when it is read.
$(REPORTS)/place_checks_%.pass: $(BUILD)/7_detail_place.odb flow/check_place.tcl $(FLOW_COMMON) constraints/dap_shift.sdc
	MODE=$* $(call pnr_run,flow/check_place.tcl,$(LOGS)/check_place_$*.log,$(THREADS))
	@! grep -E 'STA-0(363|366|471)|not found' $(LOGS)/check_place_$*.log
	@touch $@

picture: $(REPORTS)/place.png $(REPORTS)/final.png

$(REPORTS)/final.png: $(BUILD)/12_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/final.def PNG=$@ \
	    openroad -no_init -exit flow/picture.tcl > $(LOGS)/picture_final.log 2>&1

# The README's small picture of the routed layout, committed with this rule
readme-picture: $(BUILD)/12_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/final.def PNG=doc/images/dap_layout.png RESOLUTION=0.37 \
	    openroad -no_init -exit flow/picture.tcl > $(LOGS)/picture_readme.log 2>&1

$(REPORTS)/place.png: $(BUILD)/7_detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/7_detail_place.def PNG=$@ \
	    openroad -no_init -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: $(BUILD)/7_detail_place.odb scripts/check_floorplan.tcl
	FLOORPLAN_DEF=$(BUILD)/1_floorplan.def PLACED_DEF=$(BUILD)/7_detail_place.def \
	    openroad -no_init -exit scripts/check_floorplan.tcl

vt-report: $(BUILD)/7_detail_place.odb scripts/vt_report.py
	$(PYTHON) scripts/vt_report.py $(BUILD)/synth/$(DESIGN).v
	$(PYTHON) scripts/vt_report.py $(BUILD)/7_detail_place.def

# Each check must reject its bad case.
check-floorplan-case: scripts/check_floorplan.tcl $(KIT)/kit.done
	@echo "check-floorplan-case: the FAIL lines below are expected"
	! FLOORPLAN_DEF=tests/cases/floorplan_bad.def PLACED_DEF=tests/cases/floorplan_bad.def \
	    openroad -no_init -exit scripts/check_floorplan.tcl

vt-report-case: scripts/vt_report.py
	@echo "vt-report-case: the FAIL lines below are expected"
	! $(PYTHON) scripts/vt_report.py tests/cases/vt_slvt.v
	! $(PYTHON) scripts/vt_report.py tests/cases/missing.v

early: $(BUILD)/7_detail_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/7_detail_place.def --out build/signoff_early

equiv: $(BUILD)/7_detail_place.odb scripts/strip_ports.py
	$(call equiv_run,$(realpath build)/$(DESIGN)/equiv,$(abspath $(BUILD)/synth/files.f),$(BUILD)/7_detail_place.v,$(BUILD)/synth/stages,$(abspath $(LOGS))/equiv.log)

EQUIV_LIBS = $(sort $(wildcard $(KIT)/lib/SS/*.lib))

ci-flow: place check-floorplan vt-report check-floorplan-case vt-report-case early equiv

# Inputs that CI's steps share, built before they run side by side
ci-prepare:
	$(MAKE) kit $(SIM_DIR)/cells.v eco-sources eco2-sources eco3-sources grade-sources

# ----------------------------------------------------------------------------
# Models and sign-off
# ----------------------------------------------------------------------------

model:
	$(MAKE) -C models

# The whole sign-off run of release 1.0, of the ECOs of releases 1.1 to 1.3
# and of the 1 GHz grade, each followed by the project's own checks. The
# grade's pin check reads the hand-off abstract of release 1.2, so the
# hand-offs are built before the grade's own checks.
# Every step runs even where one before it fails, and the target fails if
# any did.
signoff: final eco-final eco2-final eco3-final grade-final
	@status=0; \
	signoff run signoff/$(DESIGN).toml || status=1; \
	$(MAKE) -k own-checks || status=1; \
	signoff run signoff/$(DESIGN)_eco.toml || status=1; \
	$(MAKE) -k eco-own-checks || status=1; \
	signoff run signoff/$(DESIGN)_eco2.toml || status=1; \
	$(MAKE) -k eco2-own-checks || status=1; \
	signoff run signoff/$(DESIGN)_eco3.toml || status=1; \
	$(MAKE) -k eco3-own-checks || status=1; \
	signoff run signoff/$(DESIGN)_1g.toml || status=1; \
	$(MAKE) -k handoff grade-own-checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Final timing and views
# ----------------------------------------------------------------------------

VIEW_CORNERS := SS TT FF
MODES        := func shift
VIEWS        := $(BUILD)/views
HANDOFF      := $(BUILD)/handoff

$(VIEWS)/$(DESIGN).%.spef: $(BUILD)/12_final.odb flow/report_final.tcl
	MODE=func CORNER=$* $(call pnr_run,flow/report_final.tcl,$(LOGS)/report_final_func_$*.log,$(THREADS))
	@grep report_final: $(LOGS)/report_final_func_$*.log

$(REPORTS)/final_timing_shift_%.rpt: $(VIEWS)/$(DESIGN).%.spef constraints/dap_shift.sdc
	MODE=shift CORNER=$* $(call pnr_run,flow/report_final.tcl,$(LOGS)/report_final_shift_$*.log,$(THREADS))
	@grep report_final: $(LOGS)/report_final_shift_$*.log

final-timing: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN).$(corner).spef $(REPORTS)/final_timing_shift_$(corner).rpt)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF_VIEWS := $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_phys.v \
                 $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN).$(corner).lib $(HANDOFF)/$(DESIGN).$(corner).spef) \
                 $(foreach mode,$(MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc)

# views builds the hand-off of this folder's build, and handoff that of the
# ECO (release 1.1 section).
views: $(HANDOFF_VIEWS) lef-check lef-check-case sdc-check sdc-check-case port-timing
	@ls -l $(HANDOFF)

$(HANDOFF)/$(DESIGN).gds: $(BUILD)/final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_phys.v &: $(BUILD)/12_final.odb flow/handoff_abstract.tcl
	$(call pnr_run,flow/handoff_abstract.tcl,$(LOGS)/handoff_abstract.log,$(THREADS))

# One session a corner, since a session with several gives the fast view the
# slow clock-to-output.
$(HANDOFF)/$(DESIGN).%.lib $(HANDOFF)/$(DESIGN).%.spef: $(VIEWS)/$(DESIGN).%.spef flow/handoff.tcl constraints/dap_func.sdc
	CORNER=$* $(call pnr_run,flow/handoff.tcl,$(LOGS)/handoff_$*.log,$(THREADS))
	@grep handoff: $(LOGS)/handoff_$*.log

# Constraints of each mode as the session resolved them, with the figures
# that the read-back must meet
$(HANDOFF)/$(DESIGN)_%.sdc $(VIEWS)/$(DESIGN)_%.counts: $(VIEWS)/$(DESIGN).SS.spef constraints/dap_%.sdc \
        flow/handoff_sdc.tcl scripts/sdc_counts.tcl
	MODE=$* $(call pnr_run,flow/handoff_sdc.tcl,$(LOGS)/handoff_sdc_$*.log,$(THREADS))
	@grep handoff_sdc: $(LOGS)/handoff_sdc_$*.log

.SECONDARY: $(foreach mode,$(MODES),$(VIEWS)/$(DESIGN)_$(mode).counts)

# Pins, directions, layers and shapes of the abstract against the DEF
lef-check: $(HANDOFF)/$(DESIGN).lef $(BUILD)/12_final.odb scripts/check_lef.py
	$(PYTHON) scripts/check_lef.py $< $(BUILD)/final.def $(DESIGN)

lef-check-case: scripts/check_lef.py
	@mkdir -p $(LOGS)
	@echo "lef-check-case: the FAIL lines below are expected"
	! $(PYTHON) scripts/check_lef.py tests/cases/lef_mismatch.lef tests/cases/lef_mismatch.def $(DESIGN) \
	    > $(LOGS)/lef_check_case.log
	@cat $(LOGS)/lef_check_case.log
	grep -q "rp_req_ready: direction INPUT in the LEF" $(LOGS)/lef_check_case.log
	grep -q "rp_req_valid: DEF shape" $(LOGS)/lef_check_case.log
	grep -q "snp_req_valid is in the DEF only" $(LOGS)/lef_check_case.log
	grep -q "M3 carries metal in the DEF and has no obstruction" $(LOGS)/lef_check_case.log
	! $(PYTHON) scripts/check_lef.py tests/cases/missing.lef tests/cases/lef_mismatch.def $(DESIGN)

# Each written SDC is read in a fresh session on the hand-off netlist and
# must give the clocks, timed ports and slacks of the session that wrote it.
# A constraint that matches nothing is only a warning when it is read.
sdc-check: $(foreach mode,$(MODES),$(REPORTS)/sdc_check_$(mode).pass)

$(REPORTS)/sdc_check_%.pass: $(HANDOFF)/$(DESIGN)_%.sdc $(VIEWS)/$(DESIGN)_%.counts $(HANDOFF)/$(DESIGN).v \
        $(HANDOFF)/$(DESIGN).SS.spef scripts/check_sdc.tcl scripts/sdc_counts.tcl
	SDC=$< COUNTS=$(VIEWS)/$(DESIGN)_$*.counts NETLIST=$(HANDOFF)/$(DESIGN).v SPEF=$(HANDOFF)/$(DESIGN).SS.spef \
	    $(call pnr_run,scripts/check_sdc.tcl,$(LOGS)/sdc_check_$*.log,$(THREADS))
	@! grep -E 'STA-0(363|366|471)|not found' $(LOGS)/sdc_check_$*.log
	@grep check_sdc: $(LOGS)/sdc_check_$*.log
	@touch $@

SDC_CASE_VIEWS := COUNTS=$(VIEWS)/$(DESIGN)_func.counts NETLIST=$(HANDOFF)/$(DESIGN).v SPEF=$(HANDOFF)/$(DESIGN).SS.spef

sdc-check-case: $(VIEWS)/$(DESIGN)_func.counts $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).SS.spef scripts/check_sdc.tcl
	@echo "sdc-check-case: the FAIL lines below are expected"
	! SDC=tests/cases/sdc_sourced.sdc $(SDC_CASE_VIEWS) $(call pnr_run,scripts/check_sdc.tcl,$(LOGS)/sdc_check_sourced.log,1)
	grep "FAIL.*sources another file" $(LOGS)/sdc_check_sourced.log
	! SDC=tests/cases/sdc_partial.sdc $(SDC_CASE_VIEWS) $(call pnr_run,scripts/check_sdc.tcl,$(LOGS)/sdc_check_partial.log,1)
	grep "FAIL.*outputs 0, written session" $(LOGS)/sdc_check_partial.log
	! SDC=tests/cases/missing.sdc $(SDC_CASE_VIEWS) $(call pnr_run,scripts/check_sdc.tcl,$(LOGS)/sdc_check_missing.log,1)
	grep "FAIL missing SDC" $(LOGS)/sdc_check_missing.log

# Port timing of the Liberty views beside the budgets, for the integration notes
port-timing: $(REPORTS)/port_timing.rst

$(REPORTS)/port_timing.rst: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN).$(corner).lib) \
        $(HANDOFF)/$(DESIGN)_func.sdc scripts/port_timing.py
	$(PYTHON) scripts/port_timing.py $(HANDOFF)/$(DESIGN)_func.sdc \
	    $(foreach corner,$(VIEW_CORNERS),$(corner) $(HANDOFF)/$(DESIGN).$(corner).lib) > $@.part
	@mv $@.part $@
	@cat $@

# Worst fabric request path at SS in the routed databases of releases 1.1 and
# 1.2, each on its own extraction, for the port timing's run record
PORT_PATH     := build/port_path
PORT_PATH_ECO  ?= $(ECO_BUILD)/12_final.odb
PORT_PATH_ECO2 ?= $(ECO2_BUILD)/12_final.odb

.PHONY: port-path

port-path: $(KIT)/kit.done scripts/port_path.tcl
	@mkdir -p $(PORT_PATH)
	DATABASE=$(PORT_PATH_ECO) SPEF=$(PORT_PATH)/eco.SS.spef OUT=$(PORT_PATH)/eco.SS.rpt CORNER=SS \
	    $(call pnr_run,scripts/port_path.tcl,$(PORT_PATH)/eco.SS.log,$(THREADS))
	DATABASE=$(PORT_PATH_ECO2) SPEF=$(PORT_PATH)/eco2.SS.spef OUT=$(PORT_PATH)/eco2.SS.rpt CORNER=SS \
	    $(call pnr_run,scripts/port_path.tcl,$(PORT_PATH)/eco2.SS.log,$(THREADS))
	@grep -h port_path: $(PORT_PATH)/eco.SS.log $(PORT_PATH)/eco2.SS.log

# ----------------------------------------------------------------------------
# Own checks of the final layout
# ----------------------------------------------------------------------------

SIM_DIR := $(BUILD)/sim
SIM_MACROS := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv

own-checks: clock-slew clock-skew scan-check reset-check vt-final vt-split own-cases

# Slew at every clock network pin, each mode and corner
clock-slew: $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(REPORTS)/clock_slew_$(mode)_$(corner).txt))

$(REPORTS)/clock_slew_%.txt: $(BUILD)/12_final.odb final-timing scripts/clock_slew.tcl scripts/clock_network.tcl
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) SDC=constraints/dap_$(word 1,$(subst _, ,$*)).sdc \
	    ODB=$(BUILD)/12_final.odb SPEF=$(VIEWS)/$(DESIGN).$(word 2,$(subst _, ,$*)).spef REPORT=$@.part \
	    $(call pnr_run,scripts/clock_slew.tcl,$(LOGS)/clock_slew_$*.log,$(THREADS))
	@grep clock_slew: $(LOGS)/clock_slew_$*.log
	@mv $@.part $@

# Insertion delay and skew by clock, mode and corner, and utilization
clock-skew: $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(REPORTS)/clock_skew_$(mode)_$(corner).txt))
	@cat $^

$(REPORTS)/clock_skew_%.txt: $(BUILD)/12_final.odb final-timing scripts/clock_skew.tcl scripts/clock_network.tcl
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) SDC=constraints/dap_$(word 1,$(subst _, ,$*)).sdc \
	    ODB=$(BUILD)/12_final.odb SPEF=$(VIEWS)/$(DESIGN).$(word 2,$(subst _, ,$*)).spef REPORT=$@.part \
	    $(call pnr_run,scripts/clock_skew.tcl,$(LOGS)/clock_skew_$*.log,$(THREADS))
	@mv $@.part $@

# Cell models from Liberty, for the netlist simulations
$(SIM_DIR)/cells.v: $(KIT)/kit.done scripts/cell_models.py
	@mkdir -p $(SIM_DIR)
	$(PYTHON) scripts/cell_models.py $(KIT)/lib/TT $@

# Shift through every chain of the final netlist
scan-check: $(BUILD)/final.gds $(SIM_DIR)/cells.v scripts/scan_check.py scripts/netlist.py
	$(PYTHON) scripts/scan_check.py $(BUILD)/final.v $(SIM_DIR)/scan
	printf '%s\n' $(SIM_DIR)/cells.v $(SIM_MACROS) $(BUILD)/final.v $(SIM_DIR)/scan/scan_tb.sv > $(SIM_DIR)/scan/files.f
	$(call sim_run,$(SIM_DIR)/scan/files.f,scan_tb,1,$(LOGS)/scan_check.log)
	@grep -q "SCAN PASS" $(LOGS)/scan_check.log && grep chain $(LOGS)/scan_check.log

# Control outputs known after reset, four-state, on the final netlist
reset-check: $(BUILD)/final.gds $(SIM_DIR)/cells.v scripts/reset_check.py scripts/netlist.py
	$(PYTHON) scripts/reset_check.py $(BUILD)/final.v $(SIM_DIR)/reset
	printf '%s\n' $(SIM_DIR)/cells.v $(SIM_MACROS) $(BUILD)/final.v $(SIM_DIR)/reset/reset_tb.sv > $(SIM_DIR)/reset/files.f
	$(call sim_run,$(SIM_DIR)/reset/files.f,reset_tb,1,$(LOGS)/reset_check.log)
	@grep -q "RESET PASS" $(LOGS)/reset_check.log && grep known $(LOGS)/reset_check.log

# Threshold mix of every netlist and the routed DEF
vt-final: $(BUILD)/final.gds scripts/vt_report.py
	$(PYTHON) scripts/vt_report.py $(BUILD)/synth/$(DESIGN).v
	$(PYTHON) scripts/vt_report.py $(BUILD)/7_detail_place.v
	$(PYTHON) scripts/vt_report.py $(BUILD)/final.v
	$(PYTHON) scripts/vt_report.py $(BUILD)/final.def

# Each own check must reject its bad case and a missing input.
own-cases: clock-slew-case clock-skew-case scan-check-case reset-check-case vt-report-case lef-check-case \
           sdc-check-case vt-split-case

clock-slew-case clock-skew-case: $(KIT)/kit.done
	! MODE=func CORNER=TT SDC=tests/cases/clock_weak.sdc NETLIST=tests/cases/clock_weak.v REPORT=$(BUILD)/$@.txt \
	    $(call pnr_run,scripts/$(subst -,_,$(@:-case=)).tcl,$(LOGS)/$@.log,1)
	grep "FAIL" $(LOGS)/$@.log
	! MODE=func CORNER=TT SDC=tests/cases/clock_weak.sdc ODB=tests/cases/missing.odb REPORT=$(BUILD)/$@.txt \
	    $(call pnr_run,scripts/$(subst -,_,$(@:-case=)).tcl,$(LOGS)/$@_missing.log,1)
	grep "FAIL missing" $(LOGS)/$@_missing.log

scan-check-case: $(SIM_DIR)/cells.v
	$(PYTHON) scripts/scan_check.py tests/cases/scan_stuck.v $(SIM_DIR)/scan_case
	printf '%s\n' $(SIM_DIR)/cells.v tests/cases/scan_stuck.v $(SIM_DIR)/scan_case/scan_tb.sv > $(SIM_DIR)/scan_case/files.f
	! $(call sim_run,$(SIM_DIR)/scan_case/files.f,scan_tb,1,$(LOGS)/scan_check_case.log)
	grep "SCAN FAIL" $(LOGS)/scan_check_case.log
	! $(PYTHON) scripts/scan_check.py tests/cases/missing.v $(SIM_DIR)/scan_case

reset-check-case: $(SIM_DIR)/cells.v
	$(PYTHON) scripts/reset_check.py tests/cases/reset_unknown.v $(SIM_DIR)/reset_case
	printf '%s\n' $(SIM_DIR)/cells.v tests/cases/reset_unknown.v $(SIM_DIR)/reset_case/reset_tb.sv > $(SIM_DIR)/reset_case/files.f
	! $(call sim_run,$(SIM_DIR)/reset_case/files.f,reset_tb,1,$(LOGS)/reset_check_case.log)
	grep "RESET FAIL" $(LOGS)/reset_check_case.log
	! $(PYTHON) scripts/reset_check.py tests/cases/missing.v $(SIM_DIR)/reset_case

# ----------------------------------------------------------------------------
# Threshold report
# ----------------------------------------------------------------------------

# The sign-off run leaves its per-instance power of the slow corner here.
SIGNOFF_POWER ?= build/signoff/$(DESIGN)/power/instances.tsv
VT_RUN        ?= the build in $(BUILD)
VT_LEFS       := $(foreach lef,asap7sc7p5t_RVT asap7sc7p5t_LVT fakeram_256x128 fakeram_256x64,--lef $(KIT)/lef/$(lef).lef)

# Leakage and worst path of every cell of the routed database, one corner
$(REPORTS)/vt_cells_%.tsv: $(VIEWS)/$(DESIGN).%.spef scripts/vt_cells.tcl
	@mkdir -p $(LOGS) $(REPORTS)
	ODB=$(BUILD)/12_final.odb SPEF=$< CORNER=$* REPORT=$@ \
	    $(call pnr_run,scripts/vt_cells.tcl,$(LOGS)/vt_cells_$*.log,$(THREADS))
	@grep vt_cells: $(LOGS)/vt_cells_$*.log

# Tables of the Vt report, from every netlist, the routed DEF and database,
# and the sign-off power at SS
vt-split: $(REPORTS)/vt_split.rst

$(REPORTS)/vt_split.rst: $(REPORTS)/vt_cells_SS.tsv $(REPORTS)/vt_cells_TT.tsv scripts/vt_split.py
	$(PYTHON) scripts/vt_split.py $(VT_LEFS) --run "$(VT_RUN)" \
	    --netlist synthesized=$(BUILD)/synth/$(DESIGN).v --netlist placed=$(BUILD)/7_detail_place.v \
	    --netlist routed=$(BUILD)/final.v --def "routed DEF=$(BUILD)/final.def" \
	    --cells SS=$(REPORTS)/vt_cells_SS.tsv --cells TT=$(REPORTS)/vt_cells_TT.tsv \
	    --power SS=$(SIGNOFF_POWER) --paths SS --out $@
	@cat $@

vt-split-case: $(REPORTS)/vt_cells_SS.tsv scripts/vt_split.py
	@mkdir -p $(LOGS)
	@echo "vt-split-case: the FAIL lines below are expected"
	! $(PYTHON) scripts/vt_split.py $(VT_LEFS) --netlist synthesized=tests/cases/vt_split_garbled.v \
	    --cells SS=$(REPORTS)/vt_cells_SS.tsv --out $(BUILD)/vt_split_case.rst > $(LOGS)/vt_split_case.log
	@cat $(LOGS)/vt_split_case.log
	grep -q "FAIL.*vt_split_garbled.v line 9: unparsed statement" $(LOGS)/vt_split_case.log
	! $(PYTHON) scripts/vt_split.py $(VT_LEFS) --netlist synthesized=tests/cases/missing.v \
	    --cells SS=$(REPORTS)/vt_cells_SS.tsv --out $(BUILD)/vt_split_case.rst > $(LOGS)/vt_split_missing.log
	@cat $(LOGS)/vt_split_missing.log
	grep -q "FAIL  missing tests/cases/missing.v" $(LOGS)/vt_split_missing.log
	! ODB=tests/cases/missing.odb SPEF=$(VIEWS)/$(DESIGN).SS.spef CORNER=SS REPORT=$(BUILD)/vt_cells_case.tsv \
	    $(call pnr_run,scripts/vt_cells.tcl,$(LOGS)/vt_cells_missing.log,1)
	grep -q "vt_cells: FAIL missing tests/cases/missing.odb" $(LOGS)/vt_cells_missing.log

clean:
	rm -rf $(BUILD) $(STAMPS)

# ----------------------------------------------------------------------------
# Release 1.1: patched sources and their synthesis
# ----------------------------------------------------------------------------

# The released RTL and testbench stay as they are. Release 1.1 applies the
# patches in eco/ to a copy of both, and its layout starts from the routed
# database of release 1.0.
ECO         := build/eco
ECO_SRC     := $(ECO)/src
ECO_BUILD   := $(ECO)/$(DESIGN)
ECO_STAMPS  := $(ECO)/stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL     := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco-sources eco-synth test

# The test command: the sources of release 1.0 in full, then the patched
# sources of releases 1.1 and 1.2 and of the 1 GHz grade through their lock,
# design and bench
test:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants
	$(MAKE) eco-sources eco2-sources eco3-sources grade-sources
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench
	signoff run signoff/$(DESIGN)_eco2.toml --only lock,design,bench
	signoff run signoff/$(DESIGN)_eco3.toml --only lock,design,bench
	signoff run signoff/$(DESIGN)_1g.toml --only lock,design,bench

eco-sources: $(ECO_SRC)/patched

$(ECO_STAMPS)/sources.sha: $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.sv) $(ECO_PATCHES) FORCE
	$(hash_inputs)

$(ECO_SRC)/patched: $(ECO_STAMPS)/sources.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

$(ECO_RTL): $(ECO_SRC)/patched ;

eco-synth: $(ECO_BUILD)/synth/$(DESIGN).v

$(ECO_STAMPS)/synth.sha: $(ECO_RTL) tools/synth.tcl flow/settings.tcl constraints/dap_func.sdc $(KIT)/kit.done FORCE
	$(hash_inputs)

$(ECO_BUILD)/synth/$(DESIGN).v: $(ECO_STAMPS)/synth.sha
	@mkdir -p $(ECO_BUILD)/synth $(ECO_BUILD)/logs
	printf '%s\n' $(ECO_RTL) > $(ECO_BUILD)/synth/files.f
	$(call synth_run,$(ECO_BUILD)/synth/files.f,$(ECO_BUILD)/synth,$(ECO_BUILD)/logs/synth.log)

# ----------------------------------------------------------------------------
# Release 1.2: patched sources and their synthesis
# ----------------------------------------------------------------------------

# Release 1.2 applies its own patches in eco2/ after those of release 1.1,
# to a copy of the released sources. Its layout starts from the routed
# database of release 1.1.
ECO2         := build/eco2
ECO2_SRC     := $(ECO2)/src
ECO2_BUILD   := $(ECO2)/$(DESIGN)
ECO2_STAMPS  := $(ECO2)/stamps
ECO2_PATCHES := $(sort $(wildcard eco2/*.patch))
ECO2_RTL     := $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco2-sources eco2-synth

eco2-sources: $(ECO2_SRC)/patched

$(ECO2_STAMPS)/sources.sha: $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.sv) $(ECO_PATCHES) $(ECO2_PATCHES) FORCE
	$(hash_inputs)

$(ECO2_SRC)/patched: $(ECO2_STAMPS)/sources.sha
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	for patch in $(ECO_PATCHES) $(ECO2_PATCHES); do \
	    patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

$(ECO2_RTL): $(ECO2_SRC)/patched ;

eco2-synth: $(ECO2_BUILD)/synth/$(DESIGN).v

$(ECO2_STAMPS)/synth.sha: $(ECO2_RTL) tools/synth.tcl flow/settings.tcl constraints/dap_func.sdc $(KIT)/kit.done FORCE
	$(hash_inputs)

$(ECO2_BUILD)/synth/$(DESIGN).v: $(ECO2_STAMPS)/synth.sha
	@mkdir -p $(ECO2_BUILD)/synth $(ECO2_BUILD)/logs
	printf '%s\n' $(ECO2_RTL) > $(ECO2_BUILD)/synth/files.f
	$(call synth_run,$(ECO2_BUILD)/synth/files.f,$(ECO2_BUILD)/synth,$(ECO2_BUILD)/logs/synth.log)

# ----------------------------------------------------------------------------
# Release 1.2 testbench on the RTL of release 1.1
# ----------------------------------------------------------------------------

# The snoop_storm run of the release 1.2 testbench must fail on the RTL of
# release 1.1, where the walk drops earned slots while the updates compete
# and a ring access to a filter way waits until the snoops stop. The run
# goes on past each failed check, so its last line shows that the ring
# stayed in step.
ECO2_CASE     := $(ECO2)/bench_case
ECO2_CASE_SRC := $(ECO2_CASE)/src
ECO2_CASE_SIM := $(ECO2_CASE)/sim

.PHONY: eco2-bench-case

eco2-bench-case: $(SIM_DIR)/cells.v $(ECO_PATCHES) eco2/tb.patch
	rm -rf $(ECO2_CASE) && mkdir -p $(ECO2_CASE_SRC) $(ECO2_CASE_SIM)
	cp -r rtl tb $(ECO2_CASE_SRC)/
	for patch in $(ECO_PATCHES) eco2/tb.patch; do \
	    patch -d $(ECO2_CASE_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	printf '%s\n' $(SIM_DIR)/cells.v $(addprefix $(ECO2_CASE_SRC)/,$(SIM_MACROS) $(RTL_FILES)) \
	    $(ECO2_CASE_SRC)/tb/dap_model.sv $(ECO2_CASE_SRC)/tb/dap_tb.sv > $(ECO2_CASE_SIM)/files.f
	@echo "eco2-bench-case: the FAIL lines below are expected"
	! $(call sim_run,$(ECO2_CASE_SIM)/files.f,dap_tb,1,$(ECO2_CASE_SIM)/sim.log,+test=snoop_storm)
	@grep -E "^FIGURE|^CHECK FAILED|^BENCH FAIL \(" $(ECO2_CASE_SIM)/sim.log
	grep -qE "^FIGURE walk_slots_per_kslot_updates 2(3[5-9]|4[0-9])$$" $(ECO2_CASE_SIM)/sim.log
	grep -q "^FIGURE ring_filter_wait_cycles 2000$$" $(ECO2_CASE_SIM)/sim.log
	grep -q "ring access to a filter way not answered within 2000 cycles" $(ECO2_CASE_SIM)/sim.log
	grep -q "the walk took 2[34][0-9] slots per 1,000 with both update queues busy" $(ECO2_CASE_SIM)/sim.log
	tail -5 $(ECO2_CASE_SIM)/sim.log | grep -q "^BENCH FAIL ([0-9]* failed checks)"

# ----------------------------------------------------------------------------
# Snoop filter alone
# ----------------------------------------------------------------------------

# The bench times every lone snoop at the filter's ports, and follows ring
# accesses, updates, walks and core resets through its phases. Release 1.2
# must pass every usual phase. Release 1.1 leaves out the phases with a
# snoop every cycle, in which its ring accesses wait without bound, and the
# victim stream, under which its walk never ends. Release 1.0 must fail,
# because there a walk slot can take a lone snoop's slot and a forced write
# the next.
FILTER_SIM    := $(SIM_DIR)/filter
FILTER_FILES  := dap_pkg.sv clock_gate.sv sram_256x64.sv secded_encode.sv secded_decode.sv \
                 dap_snoop_filter_queue.sv dap_snoop_filter_write_queue.sv dap_snoop_filter.sv
FILTER_PHASES ?= mixed,storm_updates,walk_room,invalidate,ring_set,reset,victim_walk
FILTER_SEED   ?= 1
WALK_SLOT     := $(FILTER_SIM)/walk_slot
VICTIM_WALK   := $(FILTER_SIM)/victim_walk

# Releases 1.0 and 1.1 keep their arbiter's counts under other names, which
# the bench reads when a header defines its macros.
# $(1) run folder, $(2) sources with rtl/ and tb/, $(3) macros
define filter_files
	@mkdir -p $(1)
	printf '%s\n' $(foreach macro,$(3),'`define $(macro)') > $(1)/arbiter.svh
	printf '%s\n' $(1)/arbiter.svh $(SIM_DIR)/cells.v $(2)/tb/models/fakeram_256x64.sv \
	    $(addprefix $(2)/rtl/,$(FILTER_FILES)) tests/filter/filter_tb.sv > $(1)/files.f
endef

.PHONY: filter-harness filter-harness-eco filter-harness-case walk-slot-case victim-walk-case

filter-harness: $(ECO2_SRC)/patched $(SIM_DIR)/cells.v tests/filter/filter_tb.sv
	$(call filter_files,$(FILTER_SIM)/eco2,$(ECO2_SRC))
	$(call sim_run,$(FILTER_SIM)/eco2/files.f,filter_tb,$(FILTER_SEED),$(FILTER_SIM)/eco2/sim.log,$(SIM_FIRST_ERROR) \
	    +phases=$(FILTER_PHASES))
	@grep "filter_tb:" $(FILTER_SIM)/eco2/sim.log
	@grep "^FILTER PASS" $(FILTER_SIM)/eco2/sim.log

filter-harness-eco: $(ECO_SRC)/patched $(SIM_DIR)/cells.v tests/filter/filter_tb.sv
	$(call filter_files,$(FILTER_SIM)/eco,$(ECO_SRC),FILTER_TOKENS FILTER_WALK_AGE_SLOT)
	$(call sim_run,$(FILTER_SIM)/eco/files.f,filter_tb,1,$(FILTER_SIM)/eco/sim.log,$(SIM_FIRST_ERROR) \
	    +phases=mixed$(comma)walk_room$(comma)invalidate$(comma)ring_set)
	@grep "filter_tb:" $(FILTER_SIM)/eco/sim.log
	@grep "^FILTER PASS" $(FILTER_SIM)/eco/sim.log

filter-harness-case: $(SIM_DIR)/cells.v tests/filter/filter_tb.sv
	@echo "filter-harness-case: the FAIL lines below are expected"
	$(call filter_files,$(FILTER_SIM)/release,.,FILTER_TOKENS)
	! $(call sim_run,$(FILTER_SIM)/release/files.f,filter_tb,1,$(FILTER_SIM)/release/sim.log,$(SIM_FIRST_ERROR) \
	    +phases=mixed$(comma)walk_room)
	@grep -E "filter_tb:|FILTER" $(FILTER_SIM)/release/sim.log
	grep -q "lone snoop .* answered after 7 cycles" $(FILTER_SIM)/release/sim.log
	grep -q "FILTER FAIL: [1-9][0-9]* lone snoops answered after 6 cycles, 0 other errors" $(FILTER_SIM)/release/sim.log

# Release 1.1 with a count of earned walk slots kept apart from its arbiter.
# Under a snoop every cycle with updates the arbiter drops an earned slot,
# and the assertion must fire.
walk-slot-case: $(ECO_SRC)/patched $(SIM_DIR)/cells.v tests/filter/filter_tb.sv tests/cases/walk_slot_shadow.patch
	@echo "walk-slot-case: the failed assertion below is expected"
	rm -rf $(WALK_SLOT)/src && mkdir -p $(WALK_SLOT)/src
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(WALK_SLOT)/src/
	patch -d $(WALK_SLOT)/src -p1 --no-backup-if-mismatch --quiet < tests/cases/walk_slot_shadow.patch
	$(call filter_files,$(WALK_SLOT),$(WALK_SLOT)/src,FILTER_TOKENS FILTER_WALK_AGE_SLOT)
	! $(call sim_run,$(WALK_SLOT)/files.f,filter_tb,1,$(WALK_SLOT)/sim.log,$(SIM_FIRST_ERROR) +phases=storm_updates)
	@grep -E "filter_tb:|FILTER" $(WALK_SLOT)/sim.log
	grep "a_walk_slot" $(WALK_SLOT)/sim.log

# Release 1.1 under the victim stream. Its allocations keep the
# back-invalidate entries that the walk needs, so the first walk reads no
# set and runs past the bound of 7,224 cycles.
victim-walk-case: $(ECO_SRC)/patched $(SIM_DIR)/cells.v tests/filter/filter_tb.sv
	@echo "victim-walk-case: the FAIL lines below are expected"
	$(call filter_files,$(VICTIM_WALK),$(ECO_SRC),FILTER_TOKENS FILTER_WALK_AGE_SLOT)
	! $(call sim_run,$(VICTIM_WALK)/files.f,filter_tb,1,$(VICTIM_WALK)/sim.log,$(SIM_FIRST_ERROR) +phases=victim_walk)
	@grep -E "filter_tb:|FILTER" $(VICTIM_WALK)/sim.log
	grep -q "walk started at edge [0-9]* still running after 7826 cycles" $(VICTIM_WALK)/sim.log
	grep -q "FILTER FAIL: 0 lone snoops answered after 6 cycles, [1-9][0-9]* other errors" $(VICTIM_WALK)/sim.log

# ----------------------------------------------------------------------------
# Release 1.1: functional ECO on the routed database
# ----------------------------------------------------------------------------

# The patch is worked out against the release's routed netlist and applied
# to its routed database. The release's own timing ECO and finish stages
# then run unchanged in a work folder whose build/dap is the ECO's.
ECO_WORK    := $(ECO)/work
ECO_LINKS   := flow constraints tools scripts tests tb rtl models doc Makefile design.json
ECO_KEEP    := -o build/dap/12_final.odb -o build/dap/final.gds -o build/kit/kit.done
ECO_LIBERTY := $(KIT)/lib/TT

.PHONY: eco-patch eco-route eco-final eco-own-checks eco-vt eco-frozen eco-frozen-check eco-frozen-case

eco-patch: $(ECO_BUILD)/patch/patch.tcl

$(ECO_BUILD)/patch/patch.tcl: $(BUILD)/final.gds $(ECO_BUILD)/synth/$(DESIGN).v scripts/eco_patch.py eco/registers.txt
	@mkdir -p $(ECO_BUILD)/patch $(ECO_BUILD)/logs
	$(PYTHON) scripts/eco_patch.py --liberty $(ECO_LIBERTY) --routed $(BUILD)/final.v \
	    --synth $(ECO_BUILD)/synth/$(DESIGN).v --seeds eco/registers.txt \
	    --tcl $@.part --report $(ECO_BUILD)/patch/patch.txt --netlist $(ECO_BUILD)/patch/patched.v \
	    > $(ECO_BUILD)/logs/eco_patch.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/eco_patch.log; exit 1; }
	@grep eco_patch: $(ECO_BUILD)/logs/eco_patch.log
	@mv $@.part $@

$(ECO_STAMPS)/function.sha: flow/eco_function.tcl $(FLOW_COMMON) $(ECO_BUILD)/patch/patch.tcl $(BUILD)/12_final.odb FORCE
	$(hash_inputs)

eco-route: $(ECO_BUILD)/11_detail_route.odb

$(ECO_BUILD)/11_detail_route.odb: $(ECO_STAMPS)/function.sha
	RELEASE_ODB=$(BUILD)/12_final.odb PATCH_TCL=$(ECO_BUILD)/patch/patch.tcl ECO_BUILD=$(ECO_BUILD) \
	    $(call pnr_run,flow/eco_function.tcl,$(ECO_BUILD)/logs/eco_function.log,$(PLACE_THREADS))
	@grep eco_function: $(ECO_BUILD)/logs/eco_function.log

$(ECO_WORK)/ready:
	rm -rf $(ECO_WORK) && mkdir -p $(ECO_WORK)/build/stamps
	for link in $(ECO_LINKS); do ln -s $(CURDIR)/$$link $(ECO_WORK)/$$link; done
	ln -s $(abspath $(KIT)) $(ECO_WORK)/build/kit
	ln -s $(abspath $(ECO_BUILD)) $(ECO_WORK)/build/$(DESIGN)
	touch $@

$(ECO_STAMPS)/eco.sha: flow/eco.tcl $(FLOW_COMMON) $(ECO_BUILD)/11_detail_route.odb constraints/dap_shift.sdc FORCE
	$(hash_inputs)

$(ECO_BUILD)/12_eco.odb: $(ECO_STAMPS)/eco.sha | $(ECO_WORK)/ready
	cd $(ECO_WORK) && $(call pnr_run,flow/eco.tcl,$(abspath $(ECO_BUILD))/logs/eco.log,$(THREADS))
	@cat $(ECO_BUILD)/reports/eco.rpt | head -30

$(ECO_STAMPS)/finish.sha: flow/finish.tcl $(FLOW_COMMON) $(ECO_BUILD)/12_eco.odb FORCE
	$(hash_inputs)

$(ECO_BUILD)/12_final.odb: $(ECO_STAMPS)/finish.sha | $(ECO_WORK)/ready
	cd $(ECO_WORK) && $(call pnr_run,flow/finish.tcl,$(abspath $(ECO_BUILD))/logs/finish.log,$(PLACE_THREADS))

eco-final: $(ECO_BUILD)/final.gds

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/12_final.odb flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py --def $(ECO_BUILD)/final.def --tech $(PLATFORM)/KLayout/asap7.lyt \
	    $(foreach lef,$(GDS_LEFS),--lef $(abspath $(lef))) $(foreach gds,$(GDS_CELLS),--gds $(gds)) \
	    --black-box fakeram_256x128 --black-box fakeram_256x64 --out $@ > $(ECO_BUILD)/logs/merge_gds.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/logs/merge_gds.log; exit 1; }

# The release cells that the ECO removed or moved, for the frozen check
ECO_FROZEN     := signoff/dap_eco.frozen.toml
FROZEN_REPORTS := --patch $(ECO_BUILD)/patch/patch.txt --function $(ECO_BUILD)/reports/eco_function.rpt \
                  --eco $(ECO_BUILD)/reports/eco.rpt

eco-frozen: $(ECO_BUILD)/final.gds scripts/frozen_except.py
	$(PYTHON) scripts/frozen_except.py $(FROZEN_REPORTS) --out $(ECO_FROZEN)

eco-frozen-check: $(ECO_BUILD)/final.gds scripts/frozen_except.py
	$(PYTHON) scripts/frozen_except.py $(FROZEN_REPORTS) --check $(ECO_FROZEN)

eco-frozen-case: $(ECO_BUILD)/final.gds scripts/frozen_except.py
	@echo "eco-frozen-case: the FAIL lines below are expected"
	! $(PYTHON) scripts/frozen_except.py $(FROZEN_REPORTS) --check tests/cases/frozen_stale.toml
	! $(PYTHON) scripts/frozen_except.py $(FROZEN_REPORTS:patch.txt=missing.txt) --check $(ECO_FROZEN)

# The own checks of the final layout, run on the ECO's database in the work
# folder. The cases of the checks are the release's and run there.
eco-own-checks: $(ECO_BUILD)/final.gds eco-frozen-check eco-frozen-case | $(ECO_WORK)/ready
	$(MAKE) -C $(ECO_WORK) $(ECO_KEEP) -k clock-slew clock-skew scan-check reset-check eco-vt

eco-vt:
	$(PYTHON) scripts/vt_report.py $(BUILD)/synth/$(DESIGN).v
	$(PYTHON) scripts/vt_report.py $(BUILD)/final.v
	$(PYTHON) scripts/vt_report.py $(BUILD)/final.def

# ----------------------------------------------------------------------------
# Release 1.2: functional ECO on the routed database of release 1.1
# ----------------------------------------------------------------------------

# Two reference syntheses keep the nets of eco2/points.txt, of the RTL of
# release 1.1 and of 1.2. The patch moves the loads of those nets in the
# routed netlist of 1.1 to their new logic, builds what still differs from
# the synthesis of 1.2, and adds the new registers. The release's timing ECO
# and finish stages then run unchanged in a work folder whose build/dap is
# the ECO's.
ECO2_POINTS := eco2/points.txt
ECO2_WORK   := $(ECO2)/work
ECO2_FROZEN := signoff/dap_eco2.frozen.toml

.PHONY: eco2-reference eco2-patch eco2-route eco2-final eco2-own-checks eco2-frozen eco2-frozen-check \
        eco2-frozen-case

eco2-reference: $(ECO2)/reference/last/$(DESIGN).v $(ECO2)/reference/new/$(DESIGN).v

$(ECO2_STAMPS)/reference_last.sha: $(ECO_RTL) $(ECO2_POINTS) scripts/keep_points.py tools/synth.tcl flow/settings.tcl \
        constraints/dap_func.sdc $(KIT)/kit.done FORCE
	$(hash_inputs)

$(ECO2_STAMPS)/reference_new.sha: $(ECO2_RTL) $(ECO2_POINTS) scripts/keep_points.py tools/synth.tcl flow/settings.tcl \
        constraints/dap_func.sdc $(KIT)/kit.done FORCE
	$(hash_inputs)

# $(1) last or new, $(2) its sources
define reference_rules
$(ECO2)/reference/$(1)/$(DESIGN).v: $(ECO2_STAMPS)/reference_$(1).sha
	rm -rf $(ECO2)/reference/$(1) && mkdir -p $(ECO2)/reference/$(1)/rtl
	$(PYTHON) scripts/keep_points.py --points $(ECO2_POINTS) --out $(ECO2)/reference/$(1)/rtl $(2)
	printf '%s\n' $$(addprefix $(ECO2)/reference/$(1)/rtl/,$$(notdir $(2))) > $(ECO2)/reference/$(1)/files.f
	$$(call synth_run,$(ECO2)/reference/$(1)/files.f,$(ECO2)/reference/$(1),$(ECO2)/reference/$(1)/synth.log)
endef

$(eval $(call reference_rules,last,$(ECO_RTL)))
$(eval $(call reference_rules,new,$(ECO2_RTL)))

eco2-patch: $(ECO2_BUILD)/patch/patch.tcl

$(ECO2_BUILD)/patch/patch.tcl: $(ECO_BUILD)/final.gds $(ECO2_BUILD)/synth/$(DESIGN).v $(ECO2)/reference/last/$(DESIGN).v \
        $(ECO2)/reference/new/$(DESIGN).v $(ECO2_POINTS) scripts/eco_points.py scripts/eco_patch.py
	@mkdir -p $(ECO2_BUILD)/patch $(ECO2_BUILD)/logs
	$(PYTHON) scripts/eco_points.py --liberty $(ECO_LIBERTY) --routed $(ECO_BUILD)/final.v \
	    --synth $(ECO2_BUILD)/synth/$(DESIGN).v --old-reference $(ECO2)/reference/last/$(DESIGN).v \
	    --new-reference $(ECO2)/reference/new/$(DESIGN).v --points $(ECO2_POINTS) --work $(ECO2_BUILD)/patch/work \
	    --tcl $@.part --report $(ECO2_BUILD)/patch/patch.txt --netlist $(ECO2_BUILD)/patch/patched.v \
	    > $(ECO2_BUILD)/logs/eco_points.log 2>&1 || { tail -20 $(ECO2_BUILD)/logs/eco_points.log; exit 1; }
	@grep "eco_points: [0-9]* points" $(ECO2_BUILD)/logs/eco_points.log
	@mv $@.part $@

$(ECO2_STAMPS)/function.sha: flow/eco2_function.tcl $(FLOW_COMMON) $(ECO2_BUILD)/patch/patch.tcl $(ECO_BUILD)/12_final.odb FORCE
	$(hash_inputs)

eco2-route: $(ECO2_BUILD)/11_detail_route.odb

$(ECO2_BUILD)/11_detail_route.odb: $(ECO2_STAMPS)/function.sha
	RELEASE_ODB=$(ECO_BUILD)/12_final.odb PATCH_TCL=$(ECO2_BUILD)/patch/patch.tcl ECO_BUILD=$(ECO2_BUILD) \
	    $(call pnr_run,flow/eco2_function.tcl,$(ECO2_BUILD)/logs/eco_function.log,$(PLACE_THREADS))
	@grep eco_function: $(ECO2_BUILD)/logs/eco_function.log

$(ECO2_WORK)/ready:
	rm -rf $(ECO2_WORK) && mkdir -p $(ECO2_WORK)/build/stamps
	for link in $(ECO_LINKS); do ln -s $(CURDIR)/$$link $(ECO2_WORK)/$$link; done
	ln -s $(abspath $(KIT)) $(ECO2_WORK)/build/kit
	ln -s $(abspath $(ECO2_BUILD)) $(ECO2_WORK)/build/$(DESIGN)
	touch $@

$(ECO2_STAMPS)/eco.sha: flow/eco.tcl $(FLOW_COMMON) $(ECO2_BUILD)/11_detail_route.odb constraints/dap_shift.sdc FORCE
	$(hash_inputs)

$(ECO2_BUILD)/12_eco.odb: $(ECO2_STAMPS)/eco.sha | $(ECO2_WORK)/ready
	cd $(ECO2_WORK) && $(call pnr_run,flow/eco.tcl,$(abspath $(ECO2_BUILD))/logs/eco.log,$(THREADS))
	@cat $(ECO2_BUILD)/reports/eco.rpt | head -30

# A second round of the timing ECO stage on the first round's database
# (flow/eco2_residue.tcl), and the finish stage on the second round's
$(ECO2_STAMPS)/residue.sha: flow/eco2_residue.tcl flow/eco.tcl $(FLOW_COMMON) $(ECO2_BUILD)/12_eco.odb \
        constraints/dap_shift.sdc FORCE
	$(hash_inputs)

$(ECO2_BUILD)/12_residue.odb: $(ECO2_STAMPS)/residue.sha | $(ECO2_WORK)/ready
	cd $(ECO2_WORK) && $(call pnr_run,flow/eco2_residue.tcl,$(abspath $(ECO2_BUILD))/logs/eco_residue.log,$(THREADS))
	@cat $(ECO2_BUILD)/reports/eco_residue.rpt | head -30

$(ECO2_STAMPS)/finish.sha: flow/eco2_finish.tcl flow/finish.tcl $(FLOW_COMMON) $(ECO2_BUILD)/12_residue.odb FORCE
	$(hash_inputs)

$(ECO2_BUILD)/12_final.odb: $(ECO2_STAMPS)/finish.sha | $(ECO2_WORK)/ready
	cd $(ECO2_WORK) && $(call pnr_run,flow/eco2_finish.tcl,$(abspath $(ECO2_BUILD))/logs/finish.log,$(PLACE_THREADS))

eco2-final: $(ECO2_BUILD)/final.gds

$(ECO2_BUILD)/final.gds: $(ECO2_BUILD)/12_final.odb flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py --def $(ECO2_BUILD)/final.def --tech $(PLATFORM)/KLayout/asap7.lyt \
	    $(foreach lef,$(GDS_LEFS),--lef $(abspath $(lef))) $(foreach gds,$(GDS_CELLS),--gds $(gds)) \
	    --black-box fakeram_256x128 --black-box fakeram_256x64 --out $@ > $(ECO2_BUILD)/logs/merge_gds.log 2>&1 \
	    || { tail -20 $(ECO2_BUILD)/logs/merge_gds.log; exit 1; }

# Release 1.1 cells that the ECO removed or moved, and the new registers,
# for the frozen check
FROZEN2_REPORTS := --patch $(ECO2_BUILD)/patch/patch.txt --function $(ECO2_BUILD)/reports/eco_function.rpt \
                   --eco $(ECO2_BUILD)/reports/eco.rpt --eco $(ECO2_BUILD)/reports/eco_residue.rpt \
                   --release 1.2 --start $(ECO_BUILD)/final.def

eco2-frozen: $(ECO2_BUILD)/final.gds scripts/frozen_except.py
	$(PYTHON) scripts/frozen_except.py $(FROZEN2_REPORTS) --out $(ECO2_FROZEN)

eco2-frozen-check: $(ECO2_BUILD)/final.gds scripts/frozen_except.py
	$(PYTHON) scripts/frozen_except.py $(FROZEN2_REPORTS) --check $(ECO2_FROZEN)

eco2-frozen-case: $(ECO2_BUILD)/final.gds scripts/frozen_except.py
	@echo "eco2-frozen-case: the FAIL lines below are expected"
	! $(PYTHON) scripts/frozen_except.py $(FROZEN2_REPORTS) --check $(ECO_FROZEN)
	! $(PYTHON) scripts/frozen_except.py $(FROZEN2_REPORTS:patch.txt=missing.txt) --check $(ECO2_FROZEN)

# The own checks of the final layout, run on the ECO's database in its work
# folder
# The work folder's make takes the final database as given (ECO_KEEP), so
# parasitics, timing views and hand-off files older than it are removed
# first: a stage run again in a working build would otherwise leave the
# checks and views on old wires.
STALE2_VIEWS = find $(ECO2_BUILD)/views $(ECO2_BUILD)/handoff -type f ! -newer $(ECO2_BUILD)/12_final.odb -delete 2>/dev/null || true

eco2-own-checks: $(ECO2_BUILD)/final.gds eco2-frozen-check eco2-frozen-case | $(ECO2_WORK)/ready
	$(STALE2_VIEWS)
	$(MAKE) -C $(ECO2_WORK) $(ECO_KEEP) -k clock-slew clock-skew scan-check reset-check eco-vt

# The hand-off of release 1.2 is built from its database, in its work
# folder, so its rule follows the settings of that folder. The hand-offs of
# release 1.3 and of the grade follow in their own folders.
handoff: $(ECO2_BUILD)/final.gds | $(ECO2_WORK)/ready
	$(STALE2_VIEWS)
	$(MAKE) -C $(ECO2_WORK) $(ECO_KEEP) views
	$(MAKE) eco3-handoff
	$(MAKE) grade-handoff

# ----------------------------------------------------------------------------
# Documents
# ----------------------------------------------------------------------------

DOCS := $(wildcard doc/*.rst runs/*.rst) models/README.rst tools/README.rst

docs:
	@mkdir -p build/doc
	@for file in $(filter %.rst,$(DOCS)); do \
	    $(PYTHON) -m docutils --halt=2 --report=2 $$file build/doc/$$(basename $$file .rst).html || exit 1; \
	done
	@echo "docs: $(words $(filter %.rst,$(DOCS))) documents built"
# ----------------------------------------------------------------------------
# Surviving mutant of the snoop filter
# ----------------------------------------------------------------------------

MUTANT_OUT  := build/mutant_proof
MUTANT_LIBS := $(KIT)/lib/SS/asap7sc7p5t_SEQ_RVT_SS.lib $(KIT)/lib/SS/fakeram_256x64.lib
MUTANT_RUN  := $(PYTHON) scripts/mutant_proof.py --threads $(THREADS) $(foreach lib,$(MUTANT_LIBS),--lib $(lib)) $(RTL_FILES)

.PHONY: mutant-proof mutant-proof-eco mutant-proof-case

# The snoop slot's release constant inverted, proved equivalent by induction
mutant-proof: $(KIT)/kit.done scripts/mutant_proof.py $(RTL_FILES)
	$(MUTANT_RUN) --mutant snoop --out $(MUTANT_OUT)/snoop

# The same mutant in the patched filter of release 1.1
mutant-proof-eco: $(KIT)/kit.done scripts/mutant_proof.py $(ECO_RTL)
	$(PYTHON) scripts/mutant_proof.py --threads $(THREADS) $(foreach lib,$(MUTANT_LIBS),--lib $(lib)) $(ECO_RTL) \
	    --mutant snoop --out $(MUTANT_OUT)/snoop_eco

# The release slot's constant inverted must break the invariant, and a
# proof that ends without an answer must not pass for that break.
mutant-proof-case: $(KIT)/kit.done scripts/mutant_proof.py $(RTL_FILES)
	@echo "mutant-proof-case: the NOT PROVED line below is expected"
	$(MUTANT_RUN) --mutant release --out $(MUTANT_OUT)/release; test $$? -eq 1
	grep -q "check fails: agree.s1_release" $(MUTANT_OUT)/release/verdict.txt

# ----------------------------------------------------------------------------
# Slot arbiter of release 1.2
# ----------------------------------------------------------------------------

ARBITER_OUT     := build/arbiter_proof
ARBITER_HARNESS := tests/filter/arbiter_harness.sv
ARBITER_RUN     := $(PYTHON) scripts/arbiter_proof.py --threads $(THREADS) --harness $(ARBITER_HARNESS) \
                   $(foreach lib,$(MUTANT_LIBS),--lib $(lib))
ARBITER_ECO2    := $(addprefix $(ECO2_SRC)/rtl/,$(FILTER_FILES))
ARBITER_ECO     := $(addprefix $(ECO_SRC)/rtl/,$(FILTER_FILES))

.PHONY: arbiter-proof arbiter-proof-case

# Each bound is proved and the next smaller one refuted. The walk is checked
# again with walks that start only after initialization, which the move
# engine does not guarantee.
arbiter-proof: $(KIT)/kit.done $(ECO2_SRC)/patched scripts/arbiter_proof.py $(ARBITER_HARNESS)
	@status=0; \
	$(ARBITER_RUN) --bound ring=14 --bound walk=6 --bound update=6 --lone \
	    --out $(ARBITER_OUT)/eco2 $(ARBITER_ECO2) || status=1; \
	$(ARBITER_RUN) --bound walk=6 --walk-after-init \
	    --out $(ARBITER_OUT)/eco2_walk_after_init $(ARBITER_ECO2) || status=1; \
	exit $$status

# Release 1.1 has no due ring access, so reads of its set keep a ring access
# waiting past the bound of release 1.2. A bound one below the proved one
# must fail on release 1.2 itself.
arbiter-proof-case: $(KIT)/kit.done $(ECO_SRC)/patched $(ECO2_SRC)/patched scripts/arbiter_proof.py $(ARBITER_HARNESS)
	@echo "arbiter-proof-case: the NOT PROVED lines below are expected"
	$(ARBITER_RUN) --bound ring=14 --out $(ARBITER_OUT)/eco_ring $(ARBITER_ECO); test $$? -eq 1
	grep -q "NOT PROVED ring wait in cycles <= 14, it fails" $(ARBITER_OUT)/eco_ring/verdict.txt
	$(ARBITER_RUN) --bound ring=13 --out $(ARBITER_OUT)/eco2_ring_short $(ARBITER_ECO2); test $$? -eq 1
	grep -q "NOT PROVED ring wait in cycles <= 13, it fails" $(ARBITER_OUT)/eco2_ring_short/verdict.txt

# ----------------------------------------------------------------------------
# Directed benches and their mutants
# ----------------------------------------------------------------------------

# A way write held by the filter's initialization keeps the words that the
# core took across a ring reset and the next frame. The sign-off runs the
# same bench beside the testbench. RING_COPY_SRC names the sources with
# rtl/ and tb/, so the grade's can take their place.
RING_COPY_SRC    ?= $(ECO2_SRC)
RING_COPY_SIM    := $(SIM_DIR)/ring_copy
RING_COPY_BENCH  := tests/bench/ring_copy_tb.sv
RING_COPY_PERIOD ?= 1.25

# $(1) run folder, $(2) sources with rtl/ and tb/
define ring_copy_files
	@mkdir -p $(1)
	printf '%s\n' $(SIM_DIR)/cells.v $(addprefix $(2)/,$(SIM_MACROS) $(RTL_FILES)) $(RING_COPY_BENCH) > $(1)/files.f
endef

.PHONY: ring-copy ring-copy-case lone-snoop-case

ring-copy: $(ECO2_SRC)/patched $(SIM_DIR)/cells.v $(RING_COPY_BENCH)
	$(call ring_copy_files,$(RING_COPY_SIM)/pass,$(RING_COPY_SRC))
	$(call sim_run,$(RING_COPY_SIM)/pass/files.f,ring_copy_tb,1,$(RING_COPY_SIM)/pass/sim.log,+period_ns=$(RING_COPY_PERIOD))
	@grep "ring_copy_tb:" $(RING_COPY_SIM)/pass/sim.log
	tail -3 $(RING_COPY_SIM)/pass/sim.log | grep -q "^BENCH PASS"

# The enable of the first command word's clock gate inverted (sign-off
# mutant 7 of release 1.2), so that word follows the node's staging while the
# command waits. The bench must read back the next frame's word.
ring-copy-case: $(ECO2_SRC)/patched $(SIM_DIR)/cells.v $(RING_COPY_BENCH) tests/cases/ring_copy_gate.patch
	@echo "ring-copy-case: the FAIL lines below are expected"
	rm -rf $(RING_COPY_SIM)/case && mkdir -p $(RING_COPY_SIM)/case/src
	cp -r $(RING_COPY_SRC)/rtl $(RING_COPY_SRC)/tb $(RING_COPY_SIM)/case/src/
	patch -d $(RING_COPY_SIM)/case/src -p1 --no-backup-if-mismatch --quiet < tests/cases/ring_copy_gate.patch
	$(call ring_copy_files,$(RING_COPY_SIM)/case,$(RING_COPY_SIM)/case/src)
	! $(call sim_run,$(RING_COPY_SIM)/case/files.f,ring_copy_tb,1,$(RING_COPY_SIM)/case/sim.log,+period_ns=$(RING_COPY_PERIOD))
	@grep -E "ring_copy_tb:|BENCH" $(RING_COPY_SIM)/case/sim.log
	grep -q "reads [0-9a-f]*, written [0-9a-f]* before the ring reset" $(RING_COPY_SIM)/case/sim.log
	tail -3 $(RING_COPY_SIM)/case/sim.log | grep -q "^BENCH FAIL (4 failed checks)"

# update_behind taking a slot that a lone snoop needs (sign-off mutant 24 of
# release 1.2). The filter bench must fire a_lone_snoop under its random
# traffic, and the arbiter's proof of the lone snoop must find a trace in
# which such a snoop loses two slots. LONE_SNOOP_SRC names the sources with
# rtl/ and tb/, and LONE_SNOOP_HARNESS the proof's harness.
LONE_SNOOP_SRC     ?= $(ECO2_SRC)
LONE_SNOOP_HARNESS ?= $(ARBITER_HARNESS)
LONE_SNOOP_OUT     := $(SIM_DIR)/lone_snoop_case

lone-snoop-case: $(KIT)/kit.done $(ECO2_SRC)/patched $(SIM_DIR)/cells.v tests/filter/filter_tb.sv \
        scripts/arbiter_proof.py $(LONE_SNOOP_HARNESS) tests/cases/update_behind_lone.patch
	@echo "lone-snoop-case: the failed assertion and the NOT PROVED line below are expected"
	rm -rf $(LONE_SNOOP_OUT) && mkdir -p $(LONE_SNOOP_OUT)/src
	cp -r $(LONE_SNOOP_SRC)/rtl $(LONE_SNOOP_SRC)/tb $(LONE_SNOOP_OUT)/src/
	patch -d $(LONE_SNOOP_OUT)/src -p1 --no-backup-if-mismatch --quiet < tests/cases/update_behind_lone.patch
	$(call filter_files,$(LONE_SNOOP_OUT)/bench,$(LONE_SNOOP_OUT)/src)
	! $(call sim_run,$(LONE_SNOOP_OUT)/bench/files.f,filter_tb,$(FILTER_SEED),$(LONE_SNOOP_OUT)/bench/sim.log,\
	    $(SIM_FIRST_ERROR) +phases=$(FILTER_PHASES))
	grep -q "a_lone_snoop" $(LONE_SNOOP_OUT)/bench/sim.log
	$(PYTHON) scripts/arbiter_proof.py --threads $(THREADS) --harness $(LONE_SNOOP_HARNESS) \
	    $(foreach lib,$(MUTANT_LIBS),--lib $(lib)) --lone --out $(LONE_SNOOP_OUT)/proof \
	    $(addprefix $(LONE_SNOOP_OUT)/src/rtl/,$(FILTER_FILES)); test $$? -eq 1
	grep -q "NOT PROVED a lone snoop loses one slot at most, it fails" $(LONE_SNOOP_OUT)/proof/verdict.txt

# ----------------------------------------------------------------------------
# Release 1.3 and the 1 GHz grade
# ----------------------------------------------------------------------------

# The work folders of the releases' ECOs link neither folder, so these rules
# are read only where the folder is present.
include $(wildcard eco3/*.mk)
include $(wildcard grade/*.mk)
