# PICTURE OF THE LOCK'S LAYOUT
# The ECO's final layout, dimmed, with the spare groups, the spares that the lock uses and the nets that it
# rerouted, and an inset on the used groups. It reads both final layouts as they are and rebuilds neither.
# The DEF reader warns of the pins, labels and supply nets that it leaves out, so its log is shown without them.
.PHONY: lock-picture
lock-picture:
	test -s $(LOCK_START_DIR)/wmv.gds
	test -s $(LOCK_FINAL_DIR)/wmv.gds
	mkdir -p doc/images $(PICTURE_DIR)
	$(KLAYOUT) -zz -r flow/scripts/lock_picture.py -rd base=$(LOCK_START_DIR)/gds_inputs.txt \
	  -rd eco=$(LOCK_FINAL_DIR)/gds_inputs.txt -rd mapping=$(LOCK_MAPPING) -rd nets=$(LOCK_STAGE_DIR)/changed_nets.txt \
	  -rd level=$(LOCK_LEVEL) -rd image=doc/images/$(LOCK_LEVEL).png > $(PICTURE_DIR)/$(LOCK_LEVEL).log 2>&1 \
	  || { tail -20 $(PICTURE_DIR)/$(LOCK_LEVEL).log; exit 1; }
	grep -v '^Warning: No mapping' $(PICTURE_DIR)/$(LOCK_LEVEL).log
