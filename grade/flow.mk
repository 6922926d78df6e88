# ----------------------------------------------------------------------------
# flow.mk
# Layout of the 1 GHz grade
# ----------------------------------------------------------------------------

# The grade runs the release's Makefile and stage scripts unchanged in a work
# folder. There flow/settings.tcl is the release's settings followed by
# grade/settings.tcl, the two SDC names lead to the grade's constraints, and
# build/dap is the grade's build. No grade/*.mk is linked there, so these
# rules are read only in the checkout itself.
GRADE        := build/grade
GRADE_BUILD  := $(GRADE)/$(DESIGN)
GRADE_WORK   := $(GRADE)/work
GRADE_LINKS  := tools scripts tests tb rtl models doc signoff Makefile design.json
GRADE_FLOW   := $(filter-out flow/settings.tcl,$(wildcard flow/*.tcl flow/*.py))
GRADE_KEEP   := -o build/kit/kit.done

# Sources: the grade's own once its patch exists, else those of release 1.2
ifneq ($(wildcard grade/rtl.patch),)
GRADE_SOURCES ?= grade-sources
GRADE_RTL_DIR ?= $(abspath $(GRADE)/src/rtl)
else
GRADE_SOURCES ?= eco2-sources
GRADE_RTL_DIR ?= $(abspath $(ECO2_SRC)/rtl)
endif

GRADE_MAKE = $(MAKE) -C $(GRADE_WORK) $(GRADE_KEEP) RTL_DIR=$(GRADE_RTL_DIR) THREADS=$(THREADS) \
             PLACE_THREADS=$(PLACE_THREADS)

.PHONY: grade-work grade-synth grade-place grade-ci-flow grade-route grade-final grade-own-checks \
        grade-handoff grade-early grade-equiv grade-pins grade-pin-check grade-pin-check-case \
        grade-unit-timing grade-picture grade-signoff

# ----------------------------------------------------------------------------
# Work folder
# ----------------------------------------------------------------------------

# Links are refreshed on every call, so a new stage script is seen at once.
# The settings file is rewritten only when its content changes.
grade-work: $(KIT)/kit.done
	@mkdir -p $(GRADE_WORK)/flow $(GRADE_WORK)/constraints $(GRADE_WORK)/grade $(GRADE_WORK)/build/stamps \
	    $(GRADE_BUILD)
	@for link in $(GRADE_LINKS); do ln -sfn $(CURDIR)/$$link $(GRADE_WORK)/$$link; done
	@for file in $(GRADE_FLOW); do ln -sfn $(CURDIR)/$$file $(GRADE_WORK)/$$file; done
	@ln -sfn $(CURDIR)/constraints/dap_1g_func.sdc $(GRADE_WORK)/constraints/dap_func.sdc
	@ln -sfn $(CURDIR)/constraints/dap_1g_shift.sdc $(GRADE_WORK)/constraints/dap_shift.sdc
	@ln -sfn $(CURDIR)/grade/pins.txt $(GRADE_WORK)/grade/pins.txt
	@ln -sfn $(abspath $(KIT)) $(GRADE_WORK)/build/kit
	@ln -sfn $(abspath $(GRADE_BUILD)) $(GRADE_WORK)/build/$(DESIGN)
	@cat flow/settings.tcl grade/settings.tcl > $(GRADE_WORK)/flow/settings.tcl.new
	@if cmp -s $(GRADE_WORK)/flow/settings.tcl.new $(GRADE_WORK)/flow/settings.tcl; then \
	    rm $(GRADE_WORK)/flow/settings.tcl.new; \
	else \
	    mv $(GRADE_WORK)/flow/settings.tcl.new $(GRADE_WORK)/flow/settings.tcl; \
	fi

# ----------------------------------------------------------------------------
# Pin list
# ----------------------------------------------------------------------------

# The die and pins of release 1.2, from its final DEF and hand-off LEF
GRADE_PIN_DEF ?= $(ECO2_BUILD)/final.def
GRADE_PIN_LEF ?= $(ECO2_BUILD)/handoff/$(DESIGN).lef

grade-pins:
	$(PYTHON) scripts/grade_pins.py --def $(GRADE_PIN_DEF) --lef $(GRADE_PIN_LEF) --design $(DESIGN) \
	    --out grade/pins.txt

# ----------------------------------------------------------------------------
# Synthesis and placement
# ----------------------------------------------------------------------------

grade-synth: grade-work
	$(MAKE) $(GRADE_SOURCES)
	$(GRADE_MAKE) synth

grade-place: grade-synth
	$(GRADE_MAKE) place
	$(MAKE) grade-unit-timing

# Worst ends by unit and start, with slack histograms, at SS in func mode
grade-unit-timing: grade-work
	cd $(GRADE_WORK) && MODE=func REPORT=build/$(DESIGN)/reports/unit_timing.txt \
	    $(call pnr_run,scripts/unit_timing.tcl,build/$(DESIGN)/logs/unit_timing.log,$(THREADS))
	@grep unit_timing: $(GRADE_BUILD)/logs/unit_timing.log

grade-early: grade-place
	signoff run signoff/$(DESIGN)_1g.toml --early $(GRADE_BUILD)/7_detail_place.def --out build/signoff_1g_early

grade-equiv: grade-place
	$(call equiv_run,$(realpath build)/grade/$(DESIGN)/equiv,$(abspath $(GRADE_BUILD)/synth/files.f),\
	    $(GRADE_BUILD)/7_detail_place.v,$(GRADE_BUILD)/synth/stages,$(abspath $(GRADE_BUILD)/logs)/equiv.log)

grade-ci-flow: grade-place
	$(GRADE_MAKE) check-floorplan vt-report check-floorplan-case vt-report-case
	$(MAKE) grade-early grade-equiv

# ----------------------------------------------------------------------------
# Routing, ECO stage, fill and GDS
# ----------------------------------------------------------------------------

grade-route: grade-synth
	$(GRADE_MAKE) route

grade-final: grade-synth
	$(GRADE_MAKE) final

grade-picture: grade-work
	QT_QPA_PLATFORM=offscreen DEF=$(GRADE_BUILD)/final.def PNG=doc/images/dap_1g_layout.png RESOLUTION=0.37 \
	    openroad -no_init -exit flow/picture.tcl > $(GRADE_BUILD)/logs/picture_readme.log 2>&1

# ----------------------------------------------------------------------------
# Own checks and hand-off
# ----------------------------------------------------------------------------

# Views and reports older than the final database are removed first, as for
# release 1.2, since the work folder's make takes that database as given.
GRADE_FINAL_KEEP := -o build/$(DESIGN)/12_final.odb -o build/$(DESIGN)/final.gds
STALE_GRADE_VIEWS = find $(GRADE_BUILD)/views $(GRADE_BUILD)/handoff -type f ! -newer $(GRADE_BUILD)/12_final.odb \
                    -delete 2>/dev/null || true

# The pin check reads the grade's hand-off abstract, so the hand-off comes
# first.
grade-own-checks: grade-handoff grade-pin-check-case
	$(STALE_GRADE_VIEWS)
	$(GRADE_MAKE) $(GRADE_FINAL_KEEP) -k clock-slew clock-skew scan-check reset-check vt-final

grade-handoff: grade-final
	$(STALE_GRADE_VIEWS)
	$(GRADE_MAKE) $(GRADE_FINAL_KEEP) views
	$(MAKE) grade-pin-check

# The grade's abstract must carry the pins of release 1.2 exactly.
grade-pin-check: scripts/check_pins.py
	$(PYTHON) scripts/check_pins.py $(GRADE_BUILD)/handoff/$(DESIGN).lef $(GRADE_PIN_LEF) $(DESIGN)

grade-pin-check-case: scripts/check_pins.py
	@mkdir -p $(GRADE_BUILD)/logs
	@echo "grade-pin-check-case: the FAIL lines below are expected"
	! $(PYTHON) scripts/check_pins.py tests/cases/pins_moved.lef tests/cases/pins_reference.lef $(DESIGN) \
	    > $(GRADE_BUILD)/logs/pin_check_case.log
	@cat $(GRADE_BUILD)/logs/pin_check_case.log
	grep -q "rp_req_valid: shape" $(GRADE_BUILD)/logs/pin_check_case.log
	grep -q "snp_req_valid: in the reference only" $(GRADE_BUILD)/logs/pin_check_case.log
	! $(PYTHON) scripts/check_pins.py tests/cases/missing.lef tests/cases/pins_reference.lef $(DESIGN)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

grade-signoff: grade-final
	signoff run signoff/$(DESIGN)_1g.toml --out build/signoff_1g_layout
