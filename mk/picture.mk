PICTURE_ODB ?= $(BUILD_DIR)/6_final.odb
PICTURE_PNG ?= $(BUILD_DIR)/6_final.picture.png

.PHONY: picture eco-picture

# LAYOUT PICTURE
# The database is checked for, not made a prerequisite, because its rule would walk the
# content hashes of every stage and could start the flow again for a picture
picture:
	@test -f $(PICTURE_ODB) || { echo "picture: $(PICTURE_ODB) does not exist"; exit 1; }
	@mkdir -p $(dir $(PICTURE_PNG))
	@rm -f $(PICTURE_PNG)
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_PNG=$(PICTURE_PNG) PICTURE_MARK='$(PICTURE_MARK)' openroad -exit -no_init -log $(PICTURE_PNG:.png=.log) scripts/layout_picture.tcl
	@test -s $(PICTURE_PNG) || { echo "picture: nothing written to $(PICTURE_PNG)"; exit 1; }

# The ECO revision's layout with the patch's cells ringed: its twelve flops, the cells of
# the patch (eco_cell_*) and the buffers of its long nets (eco_buffer_*)
eco-picture:
	@$(MAKE) --no-print-directory picture PICTURE_ODB=build/eco/flow/6_final.odb PICTURE_PNG=build/eco/flow/6_final.picture.png \
	  PICTURE_MARK='*.eco_cell_* eco_cell_* eco_buffer_* *.small_mode* *.u_small_batch_sync.stage* *.control_small_batch*'
