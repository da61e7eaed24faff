MODEL_BUILD ?= build/order/model
MODEL_THREADS ?= 2
PIPELINE_BOUND ?= 17

.PHONY: model model-messages model-pipeline

model: model-messages model-pipeline

# The message model is explored in full.
model-messages:
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck formal/ordering_messages.m -o $(MODEL_BUILD)/ordering_messages.c
	cc -O2 -mcx16 $(MODEL_BUILD)/ordering_messages.c -o $(MODEL_BUILD)/ordering_messages -lpthread
	timeout 300 $(MODEL_BUILD)/ordering_messages

# The pipeline model is explored to a depth of PIPELINE_BOUND clock edges.
model-pipeline:
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --bound $(PIPELINE_BOUND) --deadlock-detection stuck formal/ordering_pipeline.m -o $(MODEL_BUILD)/ordering_pipeline.c
	cc -O2 -mcx16 $(MODEL_BUILD)/ordering_pipeline.c -o $(MODEL_BUILD)/ordering_pipeline -lpthread
	timeout 300 $(MODEL_BUILD)/ordering_pipeline

include formal/mutant96/mutant96.mk
