# =============================================================================
# model.mk  model check target for the top-level Makefile
# =============================================================================

MODEL_MAKEFILE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

.PHONY: model model-clean

model:
	$(MAKE) -C $(MODEL_MAKEFILE_DIR) model BUILD=$(abspath build/model)

model-clean:
	$(MAKE) -C $(MODEL_MAKEFILE_DIR) clean BUILD=$(abspath build/model)
