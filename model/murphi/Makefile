# ============================================================================
# Makefile
# Murphi protocol models of Duffel-MCS
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

RUMUR   ?= rumur
CC      := gcc
CFLAGS  := -O2 -mcx16
THREADS := 2
LIMIT_S := 300
BUILD   ?= $(abspath $(CURDIR)/../../build/murphi)
MODELS  := messages pipeline

.PHONY: all clean
.SECONDARY:

# Every model runs even when an earlier one fails, and the target fails if
# any model finds an error, leaves a cover unhit or runs past the limit.
all: $(MODELS:%=$(BUILD)/%.verifier)
	@status=0; \
	for model in $(MODELS); do \
	  log=$(BUILD)/$$model.log; \
	  echo "== $$model"; \
	  rc=0; \
	  timeout $(LIMIT_S) $(BUILD)/$$model.verifier > $$log 2>&1 || rc=$$?; \
	  grep -E "states, .* rules fired" $$log || true; \
	  if [ $$rc -eq 124 ]; then \
	    echo "FAIL $$model: not finished in $(LIMIT_S) s"; \
	    status=1; \
	  elif [ $$rc -ne 0 ] || ! grep -q "No error found" $$log; then \
	    grep -E "failed|violated|not hit|error" $$log || true; \
	    grep -E "^(Startstate|Rule) " $$log || true; \
	    echo "FAIL $$model: see $$log"; \
	    status=1; \
	  else \
	    echo "PASS $$model"; \
	  fi; \
	done; \
	exit $$status

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD):
	mkdir -p $@

clean:
	rm -f $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.verifier) \
	      $(MODELS:%=$(BUILD)/%.log)
