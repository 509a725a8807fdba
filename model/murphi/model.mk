# Murphi models of the partial-write protocol (rumur), run outside CI

MODEL_SOURCE := $(dir $(lastword $(MAKEFILE_LIST)))
MODEL_BUILD ?= build/model
MODEL_THREADS := 2
RUMUR ?= rumur
MODEL_CC := gcc -O2 -mcx16 -std=gnu11

# name, source, settings; a run passes when the verifier reports no error
MODEL_PASS := \
  messages_c2_m1:messages:STORE_CREDITS=2,MERGE_CREDITS=1 \
  messages_c2_m2:messages:STORE_CREDITS=2,MERGE_CREDITS=2 \
  pipeline_c2_m1:merge_pipeline:STORE_CREDITS=2,MERGE_CREDITS=1 \
  pipeline_c2_m2:merge_pipeline:STORE_CREDITS=2,MERGE_CREDITS=2 \
  messages_c3_m2:messages:STORE_CREDITS=3,MERGE_CREDITS=2 \
  pipeline_c3_m2:merge_pipeline:STORE_CREDITS=3,MERGE_CREDITS=2

# documented counterexamples; each run must end in the error named here
MODEL_FAIL := \
  messages_c1_m1:messages:STORE_CREDITS=1,MERGE_CREDITS=1:deadlock \
  messages_c1_m2:messages:STORE_CREDITS=1,MERGE_CREDITS=2:deadlock \
  pipeline_c1_m1:merge_pipeline:STORE_CREDITS=1,MERGE_CREDITS=1:deadlock \
  pipeline_c1_m2:merge_pipeline:STORE_CREDITS=1,MERGE_CREDITS=2:deadlock \
  messages_no_reserve_m1:messages:NEW_STORE_CREDITS=1,MERGE_CREDITS=1:deadlock \
  pipeline_no_reserve_m1:merge_pipeline:NEW_STORE_CREDITS=1,MERGE_CREDITS=1:deadlock \
  pipeline_no_hold_c3:merge_pipeline:STORE_CREDITS=3,CLASSIFY_HOLD=false:classify

.PHONY: model model-mutants

model:
	@mkdir -p $(MODEL_BUILD)
	@status=0; \
	for run in $(MODEL_PASS); do \
	  name=$${run%%:*}; rest=$${run#*:}; source=$${rest%%:*}; settings=$${rest#*:}; \
	  $(MODEL_SOURCE)run_model.sh $(MODEL_SOURCE)$$source.m $(MODEL_BUILD)/$$name "$$settings" "" $(MODEL_THREADS) || status=1; \
	done; \
	for run in $(MODEL_FAIL); do \
	  name=$${run%%:*}; rest=$${run#*:}; source=$${rest%%:*}; rest=$${rest#*:}; settings=$${rest%%:*}; expect=$${rest#*:}; \
	  $(MODEL_SOURCE)run_model.sh $(MODEL_SOURCE)$$source.m $(MODEL_BUILD)/$$name "$$settings" "$$expect" $(MODEL_THREADS) || status=1; \
	done; \
	exit $$status

model-mutants:
	@mkdir -p $(MODEL_BUILD)
	@status=0; \
	while IFS="|" read -r name source settings edit; do \
	  $(MODEL_SOURCE)run_model.sh $(MODEL_SOURCE)$$source.m $(MODEL_BUILD)/mutant_$$name "$$settings" "error" $(MODEL_THREADS) "$$edit" || status=1; \
	done < $(MODEL_SOURCE)mutants.txt; \
	exit $$status
