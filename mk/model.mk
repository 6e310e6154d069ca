# PROTOCOL MODELS
# Runs outside CI. Needs rumur (Debian package rumur, apt-get install -y rumur)
# and a C compiler. A model that does not end with "No error found" within
# MODEL_TIMEOUT seconds fails the target.
MODEL_DIR := model/protocol
MODEL_BUILD := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODELS := lre_messages lre_pipeline

model: $(addprefix model-,$(MODELS))

$(addprefix model-,$(MODELS)): model-%: $(MODEL_DIR)/%.m
	@command -v rumur >/dev/null || { echo "rumur not found (apt-get install -y rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck $< --output $(MODEL_BUILD)/$*.c
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@set -o pipefail; \
	start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	summary=$$(grep -oE '[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$*.log); \
	echo "$*: $$summary, $$((end - start)) s wall, exit $$status"; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -A3 -E 'error trace for|Status' $(MODEL_BUILD)/$*.log; \
	  echo "$*: FAIL (log in $(MODEL_BUILD)/$*.log)"; exit 1; \
	fi

.PHONY: model $(addprefix model-,$(MODELS))
