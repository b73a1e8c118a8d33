# ==========================================================================
# model.mk : protocol model runs and their seeded faults
# ==========================================================================
# Included by the project Makefile, which sets BUILD. Needs rumur and a C
# compiler. The models are run outside CI.

MODEL_DIR     := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_CFLAGS  := -std=c11 -O2 -mcx16
RUMUR         ?= rumur

MODELS := fmc_messages fmc_slice_pipeline

fmc_messages_OPTIONS       := --deadlock-detection stuck
fmc_slice_pipeline_OPTIONS := --deadlock-detection off

# Each variant sets one constant of the model and must be reported as an
# error. The eviction buffer sizes show what the drain check and the
# collision covers catch.
fmc_messages_VARIANTS       := FAULT=1 FAULT=2 FAULT=3 FAULT=4 FAULT=5 FAULT=6 \
                               FAULT=7 FAULT=8 FAULT=9 FAULT=10
fmc_slice_pipeline_VARIANTS := FAULT=1 FAULT=2 FAULT=3 FAULT=4 FAULT=5 \
                               EVICT_DEPTH=1 EVICT_DEPTH=2

# --------------------------------------------------------------------------
# Verifier build and run
# --------------------------------------------------------------------------
# $(call model_build,model source,output stem,rumur options)
model_build = $(RUMUR) --threads $(MODEL_THREADS) --pack-state off $(3) $(1) -o $(2).c \
              && $(CC) $(MODEL_CFLAGS) -o $(2) $(2).c -lpthread

# $(call model_summary,log)
model_summary = grep -E '^\s+cover|states, .* rules fired' $(1) | sed 's/^\s*/  /'

.PHONY: model model-nominal model-variants

model: model-nominal model-variants

model-nominal:
	@mkdir -p $(MODEL_DIR)
	@for m in $(MODELS); do \
	  echo "model $$m"; \
	  case $$m in \
	    fmc_messages)       opts='$(fmc_messages_OPTIONS)' ;; \
	    fmc_slice_pipeline) opts='$(fmc_slice_pipeline_OPTIONS)' ;; \
	  esac; \
	  $(call model_build,model/$$m.m,$(MODEL_DIR)/$$m,$$opts) || exit 1; \
	  start=$$(date +%s); \
	  $(MODEL_DIR)/$$m > $(MODEL_DIR)/$$m.log 2>&1; rc=$$?; \
	  echo "  wall $$(( $$(date +%s) - start )) s, exit $$rc"; \
	  $(call model_summary,$(MODEL_DIR)/$$m.log); \
	  if [ $$rc -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$$m.log; then \
	    grep -E -m3 'failed|not hit|deadlock' $(MODEL_DIR)/$$m.log; \
	    echo "FAIL $$m" >&2; exit 1; \
	  fi; \
	  echo "PASS $$m"; \
	done

# A variant passes when the checker stops on an error. Its first failed
# property is printed so that a fault caught by the wrong check is seen.
model-variants:
	@mkdir -p $(MODEL_DIR)
	@for m in $(MODELS); do \
	  case $$m in \
	    fmc_messages)       opts='$(fmc_messages_OPTIONS)';       variants='$(fmc_messages_VARIANTS)' ;; \
	    fmc_slice_pipeline) opts='$(fmc_slice_pipeline_OPTIONS)'; variants='$(fmc_slice_pipeline_VARIANTS)' ;; \
	  esac; \
	  for v in $$variants; do \
	    name=$${v%%=*}; value=$${v#*=}; out=$(MODEL_DIR)/$${m}_$$name$$value; \
	    sed -E "s/^(  $$name +: )[0-9]+;/\1$$value;/" model/$$m.m > $$out.m; \
	    if ! grep -Eq "^  $$name +: $$value;" $$out.m; then \
	      echo "FAIL $$m $$v: constant not found" >&2; exit 1; \
	    fi; \
	    $(call model_build,$$out.m,$$out,$$opts) > /dev/null || exit 1; \
	    $$out > $$out.log 2>&1; rc=$$?; \
	    if [ $$rc -ne 0 ] && grep -q 'error(s) found' $$out.log && ! grep -q 'No error found' $$out.log; then \
	      echo "PASS $$m $$v caught: $$(grep -E -m1 'Assertion failed|invariant .* failed|not hit|deadlock' $$out.log | sed -e 's/^\s*//' -e 's/^Assertion failed: [^ ]* /assertion /')"; \
	    else \
	      echo "FAIL $$m $$v: no error reported" >&2; exit 1; \
	    fi; \
	  done; \
	done
