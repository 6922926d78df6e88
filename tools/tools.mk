# ----------------------------------------------------------------------------
# tools.mk
# Tool commands of the flow, included by the Makefile
# ----------------------------------------------------------------------------

SYNTH ?= gatesyn
PNR   ?= laypnr
SIM   ?= poppy
EQUIV ?= eqcheck

empty :=
space := $(empty) $(empty)
comma := ,

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(1) file list, $(2) output folder, $(3) log
define synth_run
	$(SYNTH) tools/synth.tcl $(1) $(2) $(THREADS) $(SYNTH_PARAMETERS) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Options of laypnr's own, by flow step
PNR_HOOKS := tools/pnr_hooks.tcl

# $(1) stage script, $(2) log, $(3) threads
define pnr_run
	THREADS=$(3) PNR_HOOKS=$(PNR_HOOKS) $(PNR) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The reference leaves out the scan outputs, which the RTL ties low and the
# layout drives from the chains, and a copy of the netlist loses them too.
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one level below.
# $(1) work folder, $(2) RTL file list, $(3) netlist, $(4) synthesis stages, $(5) log
define equiv_run
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH) ref --top $(DESIGN) --threads $(THREADS) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	    --remove-port scan_out -o $(1)/in/ref.v -f $(2) > $(5) 2>&1 || { tail -20 $(5); exit 1; }
	$(PYTHON) scripts/strip_ports.py $(3) scan_out $(1)/in/net.v
	cp -r $(4) $(1)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(DESIGN)'" \
	    "verilog_design2_top: '$(DESIGN)'" \
	    "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(realpath $(lib))'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk', 'ring_clk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: $(EQUIV_BUDGET)" > $(1)/job.yaml
	cd $(1) && $(EQUIV) --config job.yaml >> $(5) 2>&1 || { tail -30 $(5); exit 1; }
endef

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# The first error ends the run, so a bench that judges in its final block
# can report a failed assertion as its cause.
SIM_FIRST_ERROR := --stop-after-errors 1

# $(1) file list, $(2) top, $(3) seed, $(4) log, $(5) more options
define sim_run
	$(SIM) sim -f $(1) --top $(2) --seed $(3) $(5) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef
