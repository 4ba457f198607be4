# Protocol models

MODEL_BUILD ?= $(BUILD)/model
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
MODEL_RUN := MODEL_THREADS=$(MODEL_THREADS) MODEL_TIME_LIMIT=$(MODEL_TIME_LIMIT) formal/run_model.sh

# Faults injected by model-mutants, by model and part
SLICE_MUTANTS := 1 2 3 4 5 6 7 9 11
SPINE_MUTANTS := 1 2 8 9 10 13
COMMAND_MUTANTS := 3 4 5 11 12

.PHONY: model model-mutants

model:
	@command -v rumur > /dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@$(MODEL_RUN) formal/slice_pipeline.m $(MODEL_BUILD)
	@$(MODEL_RUN) formal/spine_messages.m $(MODEL_BUILD) 0 1
	@$(MODEL_RUN) formal/spine_messages.m $(MODEL_BUILD) 0 2

model-mutants:
	@command -v rumur > /dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@failed=0; \
	for n in $(SLICE_MUTANTS); do $(MODEL_RUN) formal/slice_pipeline.m $(MODEL_BUILD) $$n || failed=1; done; \
	for n in $(SPINE_MUTANTS); do $(MODEL_RUN) formal/spine_messages.m $(MODEL_BUILD) $$n 1 || failed=1; done; \
	for n in $(COMMAND_MUTANTS); do $(MODEL_RUN) formal/spine_messages.m $(MODEL_BUILD) $$n 2 || failed=1; done; \
	exit $$failed

# Plane evaluator against its start held high, under the slice's read
PROOF_BUILD ?= $(BUILD)/formal
PROOF_RUN := formal/run_proof.sh formal/plane_mutant.sby

.PHONY: prove-plane-mutant prove-plane-mutant-bad

prove-plane-mutant:
	@$(PROOF_RUN) proof $(PROOF_BUILD)

# Read one cycle early and one late, and expect a counterexample for each
prove-plane-mutant-bad:
	@failed=0; \
	for task in early_read late_read; do $(PROOF_RUN) $$task $(PROOF_BUILD) FAIL || failed=1; done; \
	exit $$failed
