# Stepping C: the metal-only change on stepping B's spare cells

SIGNOFF_C_CONFIG = signoff/pic_c.toml
SIGNOFF_C_BUILD = build/pic_c
# stepping A's tables that stepping C does not copy: its own files, modes and design file
SIGNOFF_C_SKIPPED = files,mode,retimed,design

.PHONY: signoff-c-config signoff-c-config-check

# Stepping C's configuration repeats stepping A's settings between its copy markers, as stepping B's
# does, and includes its own locked limits.
signoff-c-config:
	python3 -c "$$SIGNOFF_B_CONFIG_SCRIPT" signoff/$(TOP).toml signoff/$(TOP).limits.toml $(SIGNOFF_C_CONFIG) \
	  $(SIGNOFF_C_CONFIG) - $(SIGNOFF_C_SKIPPED)
	signoff validate $(SIGNOFF_C_CONFIG)

signoff-c-config-check:
	@mkdir -p $(SIGNOFF_C_BUILD)/config
	@python3 -c "$$SIGNOFF_B_CONFIG_SCRIPT" signoff/$(TOP).toml signoff/$(TOP).limits.toml $(SIGNOFF_C_CONFIG) \
	  $(SIGNOFF_C_BUILD)/config/$(notdir $(SIGNOFF_C_CONFIG)) - $(SIGNOFF_C_SKIPPED)
	@diff -u $(SIGNOFF_C_CONFIG) $(SIGNOFF_C_BUILD)/config/$(notdir $(SIGNOFF_C_CONFIG)) || \
	 { echo "stepping C's configuration is behind stepping A's: run make signoff-c-config"; exit 1; }
