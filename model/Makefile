# =============================================================================
# Makefile : protocol models, generated and checked with rumur
# =============================================================================

BUILD         := ../build/model
MODEL_THREADS ?= 4
RUMUR         ?= rumur
CC            ?= cc
CFLAGS        := -std=c11 -O2 -mcx16

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

MODELS := sf_message sf_pipeline

# The message model ends in a quiescent state with a rule of its own, so any
# state without an enabled rule is a deadlock. The pipeline clock is always
# enabled, so there a deadlock is a state that no step changes.
RUMUR_FLAGS_sf_message  := --deadlock-detection stuck --threads 1
RUMUR_FLAGS_sf_pipeline := --deadlock-detection stuttering --threads $(MODEL_THREADS)

.PHONY: all clean $(MODELS)

all: $(MODELS)

# Every run generates and compiles afresh, because the build folder outlives
# the checkout and file dates cannot be trusted.
$(MODELS):
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(BUILD)
	@echo "== $@"
	$(RUMUR) --quiet --scalarset-schedules off $(RUMUR_FLAGS_$@) --output $(BUILD)/$@.c $@.m
	$(CC) $(CFLAGS) -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@start=$$(date +%s); \
	  $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$@.log; then \
	    sed -n '/error trace for/,$$p' $(BUILD)/$@.log | grep -E '^Rule|^Startstate|failed|Assertion|deadlock' ; \
	    tail -n 5 $(BUILD)/$@.log; \
	    echo "$@ FAIL (exit $$status, $$seconds s, log $(BUILD)/$@.log)"; \
	    exit 1; \
	  fi; \
	  echo "$@ PASS: $$(grep -E '^[[:space:]]+[0-9]+ states,' $(BUILD)/$@.log | sed 's/^[[:space:]]*//; s/\.$$//'), $$seconds s wall"

clean:
	rm -rf $(BUILD)
