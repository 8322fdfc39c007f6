# ============================================================================
# model.mk : Murphi protocol models, make include
# ============================================================================

MODEL_SOURCE  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD   := $(abspath $(MODEL_SOURCE)/../build/murphi)
MODEL_NAMES   := rfd_protocol rfd_staging
MODEL_THREADS ?= 4
MODEL_LIMIT   ?= 300

RUMUR        ?= rumur
MODEL_CC     ?= cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_FLAGS  := --deadlock-detection stuck --colour off --threads $(MODEL_THREADS)

# Each fault is model:switch:value:expected message, with + for a space
MODEL_FAULTS := \
  rfd_protocol:SHARED_READY:true:deadlock \
  rfd_protocol:ARBITER_HOLDS:true:deadlock \
  rfd_protocol:DRAIN_WINDOW:false:stale+response+after+the+drain+window \
  rfd_protocol:CFG_BLOCKS_ISSUE:false:request+released+on+a+watermark \
  rfd_protocol:FREE_AT_DISPATCH:false:every+tag+is+free \
  rfd_staging:WRITE_WINS:false:bank+written+and+read+in+one+cycle \
  rfd_staging:STAGED_CLEAR_WINS:false:tag+allocated+while+its+segment+is+still+in+the+staging+buffer \
  rfd_staging:FREE_AT_TAKE:false:tag+allocated+while+its+read+is+still+outstanding \
  rfd_staging:READY_LOOKS_AHEAD:false:segment+dispatched+to+a+partition+without+a+credit \
  rfd_staging:DRAIN_WINDOW:false:tag+allocated+while+the+fabric+still+owes+its+response

.PHONY: model model-fault model-tool

# ----------------------------------------------------------------------------
# Checker present
# ----------------------------------------------------------------------------

model-tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || { \
	  echo "model: $(RUMUR) not found, install the Debian package rumur" >&2; \
	  exit 1; }
	@mkdir -p $(MODEL_BUILD)

# ----------------------------------------------------------------------------
# Models as specified, each must explore its whole state space without error
# ----------------------------------------------------------------------------

model: model-tool
	@set -e; for name in $(MODEL_NAMES); do \
	  $(RUMUR) $(MODEL_FLAGS) --output $(MODEL_BUILD)/$$name.c $(MODEL_SOURCE)/$$name.m; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	  echo "model: $$name"; \
	  status=0; \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 \
	    || status=$$?; \
	  grep -v 'thread [0-9]*:' $(MODEL_BUILD)/$$name.log | grep -E 'cover|states,|error' || true; \
	  if [ $$status -eq 124 ]; then \
	    echo "model: $$name ran past $(MODEL_LIMIT) s" >&2; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    echo "model: $$name failed, see $(MODEL_BUILD)/$$name.log" >&2; exit 1; fi; \
	done

# ----------------------------------------------------------------------------
# Broken copies, each must end in its own counterexample
# ----------------------------------------------------------------------------

model-fault: model-tool
	@set -e; failed=0; \
	for fault in $(MODEL_FAULTS); do \
	  fault=$$(echo "$$fault" | tr '+' ' '); \
	  name=$${fault%%:*}; rest=$${fault#*:}; \
	  switch=$${rest%%:*}; rest=$${rest#*:}; \
	  value=$${rest%%:*}; expect=$${rest#*:}; \
	  copy=$(MODEL_BUILD)/fault_$${name}_$$switch; \
	  sed "s/^\(  $$switch *: *\)[a-z]*;/\1$$value;/" $(MODEL_SOURCE)/$$name.m > $$copy.m; \
	  if cmp -s $(MODEL_SOURCE)/$$name.m $$copy.m; then \
	    echo "model-fault: switch $$switch not found in $$name" >&2; exit 1; fi; \
	  $(RUMUR) $(MODEL_FLAGS) --output $$copy.c $$copy.m; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$copy $$copy.c -lpthread; \
	  status=0; \
	  timeout $(MODEL_LIMIT) $$copy > $$copy.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q "$$expect" $$copy.log; then \
	    echo "model-fault: $$name $$switch=$$value fails as expected: $$expect"; \
	  else \
	    echo "model-fault: $$name $$switch=$$value was not caught, see $$copy.log" >&2; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
