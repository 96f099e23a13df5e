# tdp_channel hand-off view settings

export VIEWS_SDC = $(PROJECT_ROOT)/constraints/tdp_channel.views.sdc
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
	$(FIELD_DIR)/tdp_tsv_field_typical.lib
