# Protocol models

MODEL_DIR   := model
MODEL_BUILD := build/model
MODEL_CASES := $(sort $(wildcard tests/cases/model/*.txt))

.PHONY: model model-bucket model-ring model-cases

# run outside CI, since the two passing runs take about four minutes
model: model-bucket model-ring model-cases

model-bucket:
	sh $(MODEL_DIR)/check.sh $(MODEL_DIR)/bucket_pipeline.m $(MODEL_BUILD)

model-ring:
	sh $(MODEL_DIR)/check.sh $(MODEL_DIR)/ring_node.m $(MODEL_BUILD)

# each case is a weakened rule that must fail with its own message
model-cases:
	@test -n "$(MODEL_CASES)" || { echo "FAIL no cases in tests/cases/model"; exit 1; }
	@for case in $(MODEL_CASES); do \
	  model=$$(sed -n 's/^model: *//p' $$case); \
	  sh $(MODEL_DIR)/check.sh $(MODEL_DIR)/$$model.m $(MODEL_BUILD)/cases $$case || exit 1; \
	done
