# The compact derivative: sign-off configuration and the checks that only it has

SIGNOFF_COMPACT_CONFIG = signoff/pic_compact.toml
SIGNOFF_COMPACT_BUILD = build/pic_compact

.PHONY: signoff-compact-config signoff-compact-config-check

# The derivative's configuration repeats stepping A's settings, less its files, modes, goals and
# power sources, which the derivative has of its own. Its limits are locked and not made here.
SIGNOFF_COMPACT_SKIPPED = files,mode,retimed,goal,power

signoff-compact-config:
	python3 -c "$$SIGNOFF_B_CONFIG_SCRIPT" signoff/pic.toml signoff/pic.limits.toml $(SIGNOFF_COMPACT_CONFIG) \
	  $(SIGNOFF_COMPACT_CONFIG) - $(SIGNOFF_COMPACT_SKIPPED)
	signoff validate $(SIGNOFF_COMPACT_CONFIG)

signoff-compact-config-check:
	@mkdir -p $(SIGNOFF_COMPACT_BUILD)/config
	@python3 -c "$$SIGNOFF_B_CONFIG_SCRIPT" signoff/pic.toml signoff/pic.limits.toml $(SIGNOFF_COMPACT_CONFIG) \
	  $(SIGNOFF_COMPACT_BUILD)/config/$(notdir $(SIGNOFF_COMPACT_CONFIG)) - $(SIGNOFF_COMPACT_SKIPPED)
	@diff -u $(SIGNOFF_COMPACT_CONFIG) $(SIGNOFF_COMPACT_BUILD)/config/$(notdir $(SIGNOFF_COMPACT_CONFIG)) || \
	 { echo "the derivative's configuration is behind stepping A's: run make signoff-compact-config"; exit 1; }
