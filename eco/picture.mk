# PICTURE
# The release's layout with the ECO's cells marked, drawn from the build and
# committed like the README's picture
ECO_PICTURE_WORK := $(ECO)/picture_work

.PHONY: eco-picture

eco-picture: eco/picture.py $(BUILD)/dcb/final.def $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.gds
	mkdir -p $(ECO_PICTURE_WORK)
	$${PYTHON_EXE:-python3} eco/picture.py --base $(BUILD)/dcb/final.def --eco $(ECO_LAYOUT)/final.def --gds $(ECO_LAYOUT)/final.gds \
	  --lef $(CELL_LEF) $(call macro_lefs,dcb) $(DCOL_VIEWS)/dcol.lef --list $(ECO_PICTURE_WORK)/changes.txt \
	  --out runs/release_1_2_eco.png --zoom runs/release_1_2_eco_zoom.png 2>&1 | tee $(ECO_PICTURE_WORK)/picture.log
