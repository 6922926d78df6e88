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

.PHONY: all kit synth docs synth-modules floorplan place ci-flow model signoff early equiv picture \
        check-floorplan check-floorplan-case vt-report vt-report-case clean FORCE
.DELETE_ON_ERROR:

all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of its inputs and is rewritten only when that hash
# changes, so a stage runs again on new content and never on a new date.
define hash_inputs
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

FORCE:

FLOW_COMMON := flow/stage.tcl flow/settings.tcl constraints/dap_func.sdc $(KIT)/kit.done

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

picture: $(REPORTS)/place.png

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
	! FLOORPLAN_DEF=tests/cases/floorplan_bad.def PLACED_DEF=tests/cases/floorplan_bad.def \
	    openroad -no_init -exit scripts/check_floorplan.tcl

vt-report-case: scripts/vt_report.py
	! $(PYTHON) scripts/vt_report.py tests/cases/vt_slvt.v
	! $(PYTHON) scripts/vt_report.py tests/cases/missing.v

early: $(BUILD)/7_detail_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/7_detail_place.def

equiv: $(BUILD)/7_detail_place.odb scripts/strip_ports.py
	$(call equiv_run,$(realpath build)/$(DESIGN)/equiv,$(abspath $(BUILD)/synth/files.f),$(BUILD)/7_detail_place.v,$(BUILD)/synth/stages,$(abspath $(LOGS))/equiv.log)

EQUIV_LIBS = $(sort $(wildcard $(KIT)/lib/SS/*.lib))

ci-flow: place check-floorplan vt-report check-floorplan-case vt-report-case early equiv

# ----------------------------------------------------------------------------
# Models and sign-off
# ----------------------------------------------------------------------------

model:
	$(MAKE) -C models

signoff:
	signoff run signoff/$(DESIGN).toml

clean:
	rm -rf $(BUILD) $(STAMPS)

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
