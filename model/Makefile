# =============================================================================
# Makefile : build and run the ring protocol models
# =============================================================================

BUILD   ?= $(abspath ../build/model)
THREADS ?= 4
LIMIT   ?= 300
BUG     ?= none
LOSSY   ?= 1

RUMUR  ?= rumur
CC     ?= cc
CFLAGS ?= -std=gnu11 -O2 -mcx16

# Pipeline runs share one source and differ in the RUN constant
RUNS := ring_protocol class_pipeline_holds class_pipeline_reservations

ring_protocol_SOURCE               := ring_protocol.m
ring_protocol_RUN                  := 0
class_pipeline_holds_SOURCE        := class_pipeline.m
class_pipeline_holds_RUN           := 0
class_pipeline_reservations_SOURCE := class_pipeline.m
class_pipeline_reservations_RUN    := 1

# A planted bug goes into the model that defines it, and an unknown name is
# an error rather than a clean run.
BUG_NAME := BUG_$(shell echo '$(BUG)' | tr a-z A-Z)
ifneq ($(BUG),none)
  ifeq ($(shell grep -l '^  $(BUG_NAME) ' ring_protocol.m class_pipeline.m),)
    $(error no model defines $(BUG_NAME))
  endif
endif

bug_in = $(if $(filter-out none,$(BUG)),$(if $(shell grep -l '^  $(BUG_NAME) ' $(1)),$(BUG_NAME),0),0)

.PHONY: model $(RUNS)

model: $(RUNS)

# -----------------------------------------------------------------------------
# Generated model, verifier and run
# -----------------------------------------------------------------------------

$(BUILD):
	mkdir -p $@

$(RUNS:%=$(BUILD)/%.m): $(BUILD)/%.m: FORCE | $(BUILD)
	sed -E -e 's/^(  RUN +): 0;/\1: $($*_RUN);/' \
	       -e 's/^(  BUG +): 0;/\1: $(call bug_in,$($*_SOURCE));/' \
	       -e 's/^(  LOSSY +): true;/\1: $(if $(filter 0,$(LOSSY)),false,true);/' \
	       $($*_SOURCE) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(RUNS:%=$(BUILD)/%.c): $(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --quiet --output $@ $<

$(RUNS:%=$(BUILD)/%.verifier): $(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(RUNS): %: $(BUILD)/%.m $(BUILD)/%.c $(BUILD)/%.verifier
	@echo "run $* (limit $(LIMIT) s)"
	@timeout $(LIMIT) $(BUILD)/$*.verifier > $(BUILD)/$*.log 2>&1; status=$$?; \
	  if [ $$status -eq 124 ]; then echo "$*: time-out after $(LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	    grep -A2 'error trace for' $(BUILD)/$*.log; \
	    echo "$*: failed (exit $$status), trace in $(BUILD)/$*.log"; exit 1; \
	  fi; \
	  grep -E 'states, .* rules fired' $(BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /'

FORCE:
