newline_character := $(newline)

# variables that variables.yaml gives no stage, and the level's own
digest_always = DESIGN_NAME PLATFORM TECH_LEF SC_LEF LIB_FILES ADDITIONAL_LEFS ADDITIONAL_LIBS \
	DONT_USE_CELLS CORNER CORNERS SLOW_LIB_FILES FAST_LIB_FILES $(LEVEL_VARIABLES)

.PHONY: digest-variables
digest-variables:
	$(file >$(DIGEST_OUT),$(foreach name,$(sort $(DIGEST_VARIABLES) $(digest_always)),$(name)=$($(name))$(newline_character)))
	@true
