# Prints the flow settings that one stage's key covers, expanded, with the checkout's own path
# replaced so that the key is the same in every checkout

include $(FLOW_CONFIG)

names := $(shell sed -n -E 's/^(export[[:space:]]+)?([A-Za-z0-9_]+)[[:space:]]*[:?+]?=.*/\2/p' $(FLOW_CONFIG))
selected := $(filter-out $(EXCEPT),$(filter $(or $(SETTINGS),%),$(sort $(names))))

.PHONY: settings
settings:
	$(foreach name,$(selected),$(info $(name) = $(subst $(PROJECT_DIR),.,$($(name)))))
	@:
