# model checking of the port messages and of the grant pipeline

MODEL_DIR := $(BUILD)/model
MODEL_TIMEOUT ?= 300
MODEL_THREADS ?= $(or $(THREADS),4)
MODEL_CC ?= cc
RUMUR ?= rumur

# banks per copy in the 4-bank pipeline model: 1, 2 and 4 stand for 16, 8 and 1 copies
MODEL_SPANS := 1 2 4

.PHONY: model model-tools model-ports $(addprefix model-pipeline-,$(MODEL_SPANS))

model: model-ports $(addprefix model-pipeline-,$(MODEL_SPANS))
	@echo "model: every check passed"

model-tools:
	@command -v $(RUMUR) > /dev/null || { echo "model: rumur is missing, install it with 'apt-get update && apt-get install -y rumur'"; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: no C compiler ($(MODEL_CC))"; exit 1; }
	@mkdir -p $(MODEL_DIR)

# generate, compile and run one model; a failed check or the time limit fails the target
define model_check
@$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$(1).c $(2)
@$(MODEL_CC) -O2 -mcx16 -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
@start=$$(date +%s); \
timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1; \
status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
if [ $$status -eq 124 ]; then \
  echo "model: $(1) FAILED, still running after $(MODEL_TIMEOUT) s"; exit 1; \
elif [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$(1).log; then \
  echo "model: $(1) FAILED, trace in $(MODEL_DIR)/$(1).log"; \
  grep -m 3 -A 2 -e "error trace for" -e "violated" $(MODEL_DIR)/$(1).log; exit 1; \
else \
  echo "model: $(1) passed, $$(grep -o '[0-9]* states' $(MODEL_DIR)/$(1).log | tail -1) in $$seconds s"; \
fi
endef

model-ports: model-tools
	$(call model_check,plu_ports,model/plu_ports.m)

$(addprefix model-pipeline-,$(MODEL_SPANS)): model-pipeline-%: model-tools
	@sed 's/^  SPAN: .*/  SPAN: $*;/' model/plu_pipeline.m > $(MODEL_DIR)/plu_pipeline_span$*.m
	$(call model_check,plu_pipeline_span$*,$(MODEL_DIR)/plu_pipeline_span$*.m)
