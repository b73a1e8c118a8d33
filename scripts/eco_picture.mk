# ==========================================================================
# eco_picture.mk : picture of the metal-only ECO
# ==========================================================================
# The spares used by the chosen session and the nets that it routed again,
# drawn by the open tool from the ECO'd top's DEF. (make eco-picture draws
# the cells that the functional path of release 1.3 added, and needs
# ECO_PATH=functional.) Kept out of scripts/eco.mk, whose content is an
# input of the metal-only layout stage.
.PHONY: eco-metal-picture
eco-metal-picture: $(METAL_TOP)/results/final.def
	$(PYTHON_EXE) flow/eco/metal_picture.py --def $< --spares $(METAL)/edits/spares.tcl \
	  --rerouted $(METAL_TOP)/rerouted.txt --lef-dir $(SPARE_LEF_DIR) --block fmc_slice=$(SPARE_SLICE_DEF) \
	  --out $(ECO)/fmc_top_metal_eco.png
