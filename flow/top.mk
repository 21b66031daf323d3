# Top reports beyond the placement stages: drop estimate and layout picture

# Each tile at the plan's 2 W/mm2 over its 59 x 117 um, until the tile's own
# power figure replaces it
TILE_POWER_W := 0.014

.PHONY: acq_top-ir acq_top-picture

# Static drop from the bump array, on the placed top
build/acq_top/reports/ir_VDD.csv: build/acq_top/7_detail.def FORCE
	@$(call layout_env,acq_top) IN=$< TILE_POWER_W=$(TILE_POWER_W) \
	$(call stage,acq_top) --in $< flow/top/ir.tcl build/acq_top/reports/bumps_VDD.vsrc \
	    build/acq_top/reports/bumps_VSS.vsrc $(call layout_inputs,acq_top) --env LIBS PNR_VERSION TILE_POWER_W \
	    -- $(PNR) flow/top/ir.tcl

acq_top-ir: build/acq_top/reports/ir_VDD.csv

# The picture is drawn at 0.22 um a pixel, where cells still show, and
# scaled down for the documents.
doc/acq_top_placed.png: build/acq_top/7_detail.def flow/top/picture.tcl
	$(call layout_env,acq_top) IN=$< OUT=$(abspath build/acq_top/reports/placed.png) WIDTH=1800 \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/top/picture.tcl > build/acq_top/logs/picture.log 2>&1
	magick build/acq_top/reports/placed.png -resize 900x -colors 32 $@

acq_top-picture: doc/acq_top_placed.png
