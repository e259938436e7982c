# Layout tool sessions of the top level

# $(call layout_session,script,log,variables): one session of the layout
# tool on a script of OpenROAD commands
define layout_session
	env PLATFORM_DIR=$(PLATFORM_DIR) $(3) $(LAYOUT_EXE) -threads $(LAYOUT_CORES) -exit -no_init $(1) \
	    > $(2) 2>&1 || (tail -20 $(2); false)
endef
