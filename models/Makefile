# =====================================================================
# Makefile
# Build and run the Murphi models of the dap protocol
# =====================================================================

BUILD   ?= ../build/models
RUMUR   ?= rumur
CC      ?= gcc
LIMIT   ?= 290

# The generated verifier ignores --threads at run time, so the thread
# count is fixed here, when the C is generated.
RUMURFLAGS = --threads 4 --deadlock-detection stuck

# A broken variant can hold several faults, and with threads the first one
# found varies from run to run, so these run on one thread.
BROKENFLAGS = --threads 1 --deadlock-detection stuck
CFLAGS     = -O2 -mcx16
LDLIBS     = -lpthread

# Each run is one model with some constants rewritten
MESSAGE_MOVE   = -e 's/^  LINES  *: 2;/  LINES           : 1;/' \
                 -e 's/^  PIPE_DEPTH  *: 2;/  PIPE_DEPTH      : 1;/' \
                 -e 's/^  EXTERNAL  *: true;/  EXTERNAL        : false;/'
MESSAGE_ONE_DOMAIN = -e 's/^  PIPE_DEPTH  *: 2;/  PIPE_DEPTH      : 1;/' \
                 -e 's/^  EXTERNAL  *: true;/  EXTERNAL        : false;/' \
                 -e 's/^  MOVE_ENABLED  *: true;/  MOVE_ENABLED    : false;/' \
                 -e 's/^  DEVICE1_DOMAIN  *: 1;/  DEVICE1_DOMAIN  : 0;/'
MESSAGE_THREE  = -e 's/^  DEVICES  *: 2;/  DEVICES         : 3;/' \
                 -e 's/^  LINES  *: 2;/  LINES           : 1;/' \
                 -e 's/^  PIPE_DEPTH  *: 2;/  PIPE_DEPTH      : 1;/' \
                 -e 's/^  MOVE_ENABLED  *: true;/  MOVE_ENABLED    : false;/' \
                 -e 's/^  EXTERNAL  *: true;/  EXTERNAL        : false;/' \
                 -e 's/^  DEVICE1_DOMAIN  *: 1;/  DEVICE1_DOMAIN  : 0;/'
PIPELINE       = -e ''
PIPELINE_RING  = -e 's/^  LINES  *: 2;/  LINES           : 1;/' \
                 -e 's/^  ALLOC_DEPTH  *: 1;/  ALLOC_DEPTH     : 2;/' \
                 -e 's/^  RELEASE_DEPTH  *: 1;/  RELEASE_DEPTH   : 2;/' \
                 -e 's/^  RING  *: false;/  RING            : true;/'

# Variants with one rule broken, which must fail
PLAN_MOVE  = $(MESSAGE_MOVE) \
                 -e 's/^  FIX_WB_STALL  *: true;/  FIX_WB_STALL    : false;/' \
                 -e 's/^  FIX_BI_ANSWER  *: true;/  FIX_BI_ANSWER   : false;/' \
                 -e 's/^  FIX_OLD_DOMAIN  *: true;/  FIX_OLD_DOMAIN  : false;/' \
                 -e 's/^  FIX_EVC_ORDER  *: true;/  FIX_EVC_ORDER   : false;/'
PLAN_THREE = $(MESSAGE_THREE) \
                 -e 's/^  FIX_EVC_ORDER  *: true;/  FIX_EVC_ORDER   : false;/'
BROKEN_STICKY  = $(MESSAGE_THREE) -e 's/^  STICKY  *: true;/  STICKY          : false;/'
BROKEN_BYPASS  = -e 's/^  BYPASS  *: true;/  BYPASS          : false;/'
BROKEN_AHEAD   = -e 's/^  ONE_AHEAD  *: true;/  ONE_AHEAD       : false;/' \
                 -e 's/^  CHECK_OVERLAP  *: true;/  CHECK_OVERLAP   : false;/'
BROKEN_ORDER   = -e 's/^  EVC_ORDER  *: true;/  EVC_ORDER       : false;/'
PLAN_STALL = -e 's/^  KEEP_AHEAD  *: true;/  KEEP_AHEAD      : false;/' \
                 -e 's/^  CHECK_OVERLAP  *: true;/  CHECK_OVERLAP   : false;/'
PLAN_OVERLAP = -e 's/^  KEEP_AHEAD  *: true;/  KEEP_AHEAD      : false;/'
PLAN_RING    = $(PIPELINE_RING) \
                 -e 's/^  RING_HOLD  *: true;/  RING_HOLD       : false;/'
BROKEN_RING  = $(PIPELINE_RING) \
                 -e 's/^  RING_CONFLICT  *: true;/  RING_CONFLICT   : false;/'

RUNS   = message_move message_one_domain message_three pipeline pipeline_ring
BROKEN = plan_move plan_three broken_sticky broken_bypass broken_ahead \
         broken_order plan_stall plan_overlap plan_ring broken_ring

.PHONY: all model broken clean $(RUNS) $(BROKEN)

all model: $(RUNS)

broken: $(BROKEN)

# ---------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------

# $(1) run name, $(2) model, $(3) sed script.  A run passes only when the
# verifier exits 0 within the limit and reports no error.
define verify
	@mkdir -p $(BUILD)
	sed $(3) $(2) > $(BUILD)/$(1).m
	$(RUMUR) $(RUMURFLAGS) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c $(LDLIBS)
	@start=$$(date +%s); timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; \
	  status=$$?; end=$$(date +%s); \
	  grep -A2 'State Space Explored' $(BUILD)/$(1).log | tail -n 1; \
	  echo "$(1): exit $$status after $$((end - start)) s"; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$(1).log; then \
	    grep -A2 'error trace for' $(BUILD)/$(1).log | tail -n 1; \
	    echo "$(1): FAILED"; exit 1; \
	  fi
endef

# $(4) is the property or assertion that the variant must break
define expect_error
	@mkdir -p $(BUILD)
	sed $(3) $(2) > $(BUILD)/$(1).m
	$(RUMUR) $(BROKENFLAGS) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c $(LDLIBS)
	@timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; \
	  status=$$?; grep -A2 'error trace for' $(BUILD)/$(1).log | tail -n 1; \
	  if [ $$status -eq 1 ] && grep -q '1 error(s) found' $(BUILD)/$(1).log \
	     && grep -A2 'error trace for' $(BUILD)/$(1).log | grep -qF '$(4)'; then \
	    echo "$(1): error found as expected"; \
	  else \
	    echo "$(1): expected error not found (exit $$status)"; exit 1; \
	  fi
endef

message_move:
	$(call verify,$@,dap_message.m,$(MESSAGE_MOVE))

message_one_domain:
	$(call verify,$@,dap_message.m,$(MESSAGE_ONE_DOMAIN))

message_three:
	$(call verify,$@,dap_message.m,$(MESSAGE_THREE))

pipeline:
	$(call verify,$@,dap_pipeline.m,$(PIPELINE))

pipeline_ring:
	$(call verify,$@,dap_pipeline.m,$(PIPELINE_RING))

plan_move:
	$(call expect_error,$@,dap_message.m,$(PLAN_MOVE),single owner)

plan_three:
	$(call expect_error,$@,dap_message.m,$(PLAN_THREE),filter covers every holder)

broken_sticky:
	$(call expect_error,$@,dap_message.m,$(BROKEN_STICKY),filter covers every holder)

broken_bypass:
	$(call expect_error,$@,dap_pipeline.m,$(BROKEN_BYPASS),every held line is covered)

broken_ahead:
	$(call expect_error,$@,dap_pipeline.m,$(BROKEN_AHEAD),every held line is covered)

broken_order:
	$(call expect_error,$@,dap_pipeline.m,$(BROKEN_ORDER),every held line is covered)

plan_stall:
	$(call expect_error,$@,dap_pipeline.m,$(PLAN_STALL),every held line is covered)

plan_overlap:
	$(call expect_error,$@,dap_pipeline.m,$(PLAN_OVERLAP),no allocation and release of one line pending together)

plan_ring:
	$(call expect_error,$@,dap_pipeline.m,$(PLAN_RING),ring access granted within its bound)

broken_ring:
	$(call expect_error,$@,dap_pipeline.m,$(BROKEN_RING),ring read in slot order)

clean:
	rm -f $(addprefix $(BUILD)/,$(addsuffix .m,$(RUNS) $(BROKEN)) \
	      $(addsuffix .c,$(RUNS) $(BROKEN)) $(addsuffix .log,$(RUNS) $(BROKEN)) $(RUNS) $(BROKEN))
