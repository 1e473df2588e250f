# speed grade eqm_1100: the flow run again at 0.909 ns on the updated kit,
# into its own build folder
GRADE_DIR  = $(BUILD)/eqm_1100
GRADE_SDC  = constraints/eqm_1100_func.sdc
GRADE_VARS = DESIGN_DIR=$(GRADE_DIR) SYNTH_SDC=$(GRADE_SDC) SYNTH_KIT=$(KIT_DIR) LAYOUT_SDC=$(GRADE_SDC) \
             LEVEL_SETTINGS=flow/eqm_1100.tcl LEVEL_KIT=$(KIT_DIR) KIT_DIR=$(KIT_DIR)

# eqm_1100-STAGE runs make STAGE for the speed grade, such as eqm_1100-place
eqm_1100-%: $(KIT_DIR)/banned.txt
	$(MAKE) $* $(GRADE_VARS)
