# Tile stages after placement: clock tree, routing, ECO, fill, GDS and the
# routed views

.PHONY: acq_tile-cts acq_tile-route acq_tile-final acq_tile-timing acq_tile-picture

TT_LIBS := $(strip $(call corner_libs,TT))
TILE := build/acq_tile

# Stages from the clock tree on time both modes at both corners
tile_env = $(call layout_env,acq_tile) LIBS_FF="$(FF_LIBS)" SDC_SHIFT=constraints/acq_tile.shift.sdc
tile_stage = $(call stage,acq_tile) --in $(1) $(call layout_inputs,acq_tile) flow/top/load_scenes.tcl flow/spares_hold.tcl \
    constraints/acq_tile.shift.sdc --env LIBS LIBS_FF PNR_VERSION -- $(2)

# The router gets eight threads, the other stages the flow's count.
TILE_ROUTE_THREADS := 8
PNR_TILE_ROUTE := $(subst -threads $(THREADS),-threads $(TILE_ROUTE_THREADS),$(PNR))

# Clock tree, then setup and hold repair
$(TILE)/8_cts.def: $(TILE)/7_detail.def FORCE
	@$(tile_env) IN=$< OUT=$@ $(call tile_stage,$< flow/tile/cts.tcl,$(PNR) flow/tile/cts.tcl)

# Global route, which also writes the guides for the detailed route
$(TILE)/9_groute.def: $(TILE)/8_cts.def FORCE
	@$(tile_env) IN=$< OUT=$@ GUIDES=$(TILE)/9_groute.guide \
	$(call tile_stage,$< flow/tile/global_route.tcl,$(PNR_TILE_ROUTE) flow/tile/global_route.tcl)

# Detailed route and the antenna check
$(TILE)/10_route.def: $(TILE)/9_groute.def FORCE
	@$(tile_env) IN=$< OUT=$@ GUIDES=$(TILE)/9_groute.guide \
	$(call tile_stage,$< $(TILE)/9_groute.guide flow/tile/detail_route.tcl,$(PNR_TILE_ROUTE) flow/tile/detail_route.tcl)

# ECO on the routed layout: repair on extracted wires, an incremental
# route of the nets it touched, and the threshold recovery
$(TILE)/11_eco.def: $(TILE)/10_route.def FORCE
	@$(tile_env) IN=$< OUT=$@ \
	$(call tile_stage,$< flow/tile/eco.tcl flow/tile/threshold_recovery.tcl,$(PNR_TILE_ROUTE) flow/tile/eco.tcl)

# Fill cells, then the final layout, its netlist and parasitics. ASAP7 has
# one set of extraction rules, so one SPEF serves every corner.
$(TILE)/final.def: $(TILE)/11_eco.def FORCE
	@$(tile_env) IN=$< OUT=$@ NETLIST=$(TILE)/final.v SPEF=$(TILE)/final.spef \
	$(call tile_stage,$< flow/tile/final.tcl,$(PNR) flow/tile/final.tcl)

# GDS from the kit's cell layouts
$(TILE)/final.gds: $(TILE)/final.def flow/tile/gds.py FORCE
	@python3 flow/stage.py --out $@ --log $(TILE)/logs/final_gds.log --in $< flow/tile/gds.py -- \
	    python3 flow/tile/gds.py --def $< --tech-lef $(TECH_LEF) --lef $(CELL_LEFS) \
	    --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	    $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds --out $@

# Views for the top
# Once the tile is routed, its abstract and its Liberty come from the final
# layout, with the built tree and the extracted wires. Each corner is
# written in a session of its own.
ifneq ($(wildcard $(TILE)/final.def),)
TILE_LATEST := $(TILE)/final.def
TILE_LIBS := $(foreach corner,ss tt ff,$(TILE)/views/acq_tile_$(corner).lib)
corner_liberty = $(if $(filter ss,$(1)),$(SS_LIBS),$(if $(filter tt,$(1)),$(TT_LIBS),$(FF_LIBS)))

$(TILE_LIBS): $(TILE)/views/acq_tile_%.lib: $(TILE)/final.def FORCE
	@mkdir -p $(@D)
	@$(call layout_env,acq_tile) LIBS="$(call corner_liberty,$*)" CORNER=$* IN=$< SPEF=$(TILE)/final.spef OUT=$@ \
	$(call pnr_stage,acq_tile,$< $(TILE)/final.spef flow/tile/timing_view.tcl,flow/tile/timing_view.tcl)
else
# Before routing, the typical view comes from the placement like the others.
$(TILE)/views/acq_tile_tt.lib: $(TILE_LATEST) FORCE
	@mkdir -p $(@D)
	@$(call layout_env,acq_tile) LIBS="$(TT_LIBS)" CORNER=tt IN=$< OUT=$@ \
	$(call pnr_stage,acq_tile,$< flow/timing_view.tcl,flow/timing_view.tcl)
endif

acq_tile-views: $(TILE)/views/acq_tile_tt.lib

acq_tile-cts: $(TILE)/8_cts.def
acq_tile-route: $(TILE)/10_route.def
acq_tile-final: $(TILE)/final.gds

# Sign-off of slack, limits and the tree between layouts
acq_tile-timing: $(TILE)/final.gds
	signoff run signoff/acq_tile.toml --only slack,electrical,clocks -j $(THREADS) --out build/so_tile_timing

# Picture of the routed tile
doc/acq_tile_routed.png: $(TILE)/final.def flow/tile/picture.tcl
	$(call layout_env,acq_tile) IN=$< OUT=$(abspath $(TILE)/reports/routed.png) WIDTH=800 \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/tile/picture.tcl > $(TILE)/logs/picture.log 2>&1
	magick $(TILE)/reports/routed.png -resize 240x -colors 32 $@

# The spare groups, highlighted on the cells alone
doc/acq_tile_spares.png: $(TILE)/final.def flow/tile/picture_spares.tcl
	$(call layout_env,acq_tile) IN=$< OUT=$(abspath $(TILE)/reports/spares.png) WIDTH=600 \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/tile/picture_spares.tcl > $(TILE)/logs/picture_spares.log 2>&1
	magick $(TILE)/reports/spares.png -resize 240x -colors 32 $@

acq_tile-picture: doc/acq_tile_routed.png doc/acq_tile_spares.png
