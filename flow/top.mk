# Top stages after placement: scan chains, clock tree, routing, ECO and GDS,
# with the drop check and the layout pictures

.PHONY: acq_top-trunk-study acq_top-groute acq_top-ir acq_top-picture acq_top-cts acq_top-route acq_top-final acq_top-timing acq_top-views

# Stages from the clock tree on time both modes at both corners
MACRO_LIBS_FF_acq_top := $(LIB_DIR)/fakeram_256x64.lib \
                         $(LIB_DIR)/fakeram7_256x32.lib \
                         build/acq_tile/views/acq_tile_ff.lib
top_env = $(call layout_env,acq_top) LIBS_FF="$(FF_LIBS) $(MACRO_LIBS_FF_acq_top)" SDC_SHIFT=constraints/acq_top.shift.sdc
top_stage = $(call stage,acq_top) --in $(1) $(call layout_inputs,acq_top) flow/top/load_scenes.tcl \
    flow/top/kept_nets.tcl flow/spares_hold.tcl flow/top/input_hold.tcl constraints/acq_top.shift.sdc $(MACRO_LIBS_FF_acq_top) --env LIBS LIBS_FF PNR_VERSION -- $(2)

# The router gets eight threads, the other stages the flow's count.
ROUTE_THREADS := 8
PNR_ROUTE := $(subst -threads $(THREADS),-threads $(ROUTE_THREADS),$(PNR))

# Global placement, then the sixteen scan chains by the tile's stitch script
build/acq_top/6_global.def: build/acq_top/5_pdn.def FORCE
	@$(call layout_env,acq_top) IN=$< OUT=$@ \
	$(call pnr_stage,acq_top,$< flow/top/global_place.tcl flow/top/scan_stitch.tcl flow/spares.tcl flow/spares_hold.tcl,flow/top/global_place.tcl)

# Port buffers, repair and legal placement, with the nets that repair keeps
build/acq_top/7_detail.def: build/acq_top/6_global.def FORCE
	@$(call layout_env,acq_top) IN=$< OUT=$@ \
	$(call pnr_stage,acq_top,$< flow/top/detail_place.tcl flow/top/kept_nets.tcl flow/spares_hold.tcl,flow/top/detail_place.tcl)

# Clock tree, then setup and hold repair
build/acq_top/8_cts.def: build/acq_top/7_detail.def FORCE
	@$(top_env) IN=$< OUT=$@ $(call top_stage,$< flow/top/cts.tcl,$(PNR) flow/top/cts.tcl)

# Global route, which also writes the guides for the detailed route
build/acq_top/9_groute.def: build/acq_top/8_cts.def FORCE
	@$(top_env) IN=$< OUT=$@ GUIDES=build/acq_top/9_groute.guide \
	$(call top_stage,$< flow/top/global_route.tcl,$(PNR_ROUTE) flow/top/global_route.tcl)

# Detailed route
build/acq_top/10_route.def: build/acq_top/9_groute.def FORCE
	@$(top_env) IN=$< OUT=$@ GUIDES=build/acq_top/9_groute.guide \
	$(call top_stage,$< build/acq_top/9_groute.guide flow/top/detail_route.tcl,$(PNR_ROUTE) flow/top/detail_route.tcl)

# ECO on the routed layout: repair of what the extracted wires still miss,
# and an incremental route of the nets it touched
build/acq_top/11_eco.def: build/acq_top/10_route.def FORCE
	@$(top_env) IN=$< OUT=$@ \
	$(call top_stage,$< flow/top/eco.tcl,$(PNR_ROUTE) flow/top/eco.tcl)

# Fill cells, then the final layout and its netlist
build/acq_top/final.def: build/acq_top/11_eco.def FORCE
	@$(top_env) IN=$< OUT=$@ NETLIST=build/acq_top/final.v \
	$(call top_stage,$< flow/top/final.tcl,$(PNR) flow/top/final.tcl)

# GDS from the kit's cells and the tile's own GDS. The SRAMs have no layout
# in the kit and stay empty cells, which sign-off takes as black boxes.
TILE_GDS := build/acq_tile/final.gds
build/acq_top/final.gds: build/acq_top/final.def flow/top/gds.py $(TILE_GDS) FORCE
	@python3 flow/stage.py --out $@ --log build/acq_top/logs/final_gds.log \
	    --in $< flow/top/gds.py $(TILE_GDS) $(MACRO_LEFS_acq_top) -- \
	    python3 flow/top/gds.py --def $< --tech-lef $(TECH_LEF) --lef $(CELL_LEFS) $(MACRO_LEFS_acq_top) \
	    --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	    $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds $(TILE_GDS) \
	    --allow-empty fakeram_256x64 fakeram7_256x32 --out $@

# Hand-off views: the abstract comes from the final stage, and each corner's
# Liberty is written in a session of its own, with the tile's view of the
# same corner.
TOP_LIBS := $(foreach corner,ss tt ff,build/acq_top/views/acq_top_$(corner).lib)
$(TOP_LIBS): build/acq_top/views/acq_top_%.lib: build/acq_top/final.def FORCE
	@mkdir -p $(@D)
	@$(call layout_env,acq_top) CORNER=$* IN=$< SPEF=build/acq_top/final.spef OUT=$@ \
	LIBS="$(call corner_liberty,$*) $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_256x32.lib build/acq_tile/views/acq_tile_$*.lib" \
	$(call pnr_stage,acq_top,$< build/acq_top/final.spef build/acq_tile/views/acq_tile_$*.lib flow/tile/timing_view.tcl,flow/tile/timing_view.tcl)

build/acq_top/views/acq_top.lef: build/acq_top/final.def
	@mkdir -p $(@D)
	cp build/acq_top/final.lef $@

acq_top-cts: build/acq_top/8_cts.def
acq_top-route: build/acq_top/10_route.def
acq_top-final: build/acq_top/final.gds
acq_top-views: $(TOP_LIBS) build/acq_top/views/acq_top.lef

# Sign-off of slack, limits and the tree between layouts
acq_top-timing: build/acq_top/final.def
	signoff run signoff/acq_top.toml --only slack,electrical,clocks -j $(THREADS) --out build/so_top_timing

# Static drop of the final top at the typical supply
# Powers come from sign-off's power runs: the top's workload for its own
# cells and SRAMs, and the tile's own run for each tile, shared out over the
# tile's M5 straps. IR_MODE=lumped puts each tile's whole power at its
# centre instead, as sign-off does.
IR_MODE := spread
IR_SUPPLY := 0.7
IR_TOP_POWER := build/signoff/acq_top/power/instances.tsv
IR_TILE_POWER := build/signoff/acq_tile/power/instances.tsv

# The tile's cells are placed from the layout that its power run exported,
# so that places and powers always belong to the same layout.
IR_TILE_DEF := $(dir $(IR_TILE_POWER))../layout/final.def
build/acq_top/reports/tile_currents.tsv: FORCE
	@$(call stage,acq_top) --in $(IR_TILE_DEF) $(IR_TILE_POWER) build/acq_tile/views/acq_tile.lef flow/top/tile_currents.py -- \
	    python3 flow/top/tile_currents.py --def $(IR_TILE_DEF) --macro-lef build/acq_tile/views/acq_tile.lef \
	    --lef $(CELL_LEFS) --power $(IR_TILE_POWER) --out $@

# The router's own grid solver read up to 6 mV away from sign-off's on the
# same grid and powers (run 023), so this step runs in OpenROAD.
IR_INPUTS := build/acq_top/final.def build/acq_top/reports/tile_currents.tsv build/acq_top/reports/power_sources.toml
build/acq_top/reports/ir_$(IR_MODE)_VSS.csv: $(IR_INPUTS) FORCE
	@LIBS= MACRO_LEFS="$(MACRO_LEFS_acq_top)" REPORTS=build/acq_top/reports IN=$< IR_MODE=$(IR_MODE) \
	IR_SUPPLY=$(IR_SUPPLY) TOP_POWER=$(IR_TOP_POWER) TILE_CURRENTS=build/acq_top/reports/tile_currents.tsv \
	SOURCES=build/acq_top/reports/power_sources.toml \
	$(call stage,acq_top) --in $(IR_INPUTS) $(IR_TOP_POWER) flow/top/ir.tcl flow/load.tcl $(MACRO_LEFS_acq_top) \
	    --env IR_MODE IR_SUPPLY -- openroad -threads $(THREADS) -no_splash -exit flow/top/ir.tcl

acq_top-ir: build/acq_top/reports/ir_$(IR_MODE)_VSS.csv
	python3 flow/checks/drop.py --voltage build/acq_top/reports/ir_$(IR_MODE)_VDD.csv $< \
	    --parts build/acq_top/reports/ir_$(IR_MODE)_parts.tsv --supply $(IR_SUPPLY) \
	    --limits signoff/acq_top.limits.toml --report build/acq_top/reports/ir_$(IR_MODE).txt

# The picture is drawn at 0.22 um a pixel, where cells still show, and
# scaled down for the documents.
doc/acq_top_placed.png: build/acq_top/7_detail.def flow/top/picture.tcl
	$(call layout_env,acq_top) IN=$< OUT=$(abspath build/acq_top/reports/placed.png) WIDTH=1800 \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/top/picture.tcl > build/acq_top/logs/picture.log 2>&1
	magick build/acq_top/reports/placed.png -resize 900x -colors 32 $@

# The routed picture is drawn at 0.27 um a pixel and kept small.
doc/acq_top_routed.png: build/acq_top/final.def flow/top/picture_routed.tcl
	$(call layout_env,acq_top) IN=$< OUT=$(abspath build/acq_top/reports/routed.png) WIDTH=1600 \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/top/picture_routed.tcl > build/acq_top/logs/picture_routed.log 2>&1
	magick build/acq_top/reports/routed.png -resize 480x -colors 64 $@

acq_top-picture: doc/acq_top_placed.png doc/acq_top_routed.png

# Clock trunk study on the clocked top (run 029)
# Each entry: trunk step in um (0 keeps the flow's tree), buffers at the
# halves, buffers at the columns, and the layers of the wire estimate.
TRUNK_STUDY := "0 0 0 M4 M5" "0 0 0 M6" "90 1 1 M6" "141 0 0 M6" "141 1 0 M6" "141 0 1 M6" "280 0 0 M6" "141 0 0 M4 M5"
acq_top-trunk-study: build/acq_top/8_cts.def
	@rm -f build/acq_top/reports/trunk_study.txt; for entry in $(TRUNK_STUDY); do set -- $$entry; step=$$1 half=$$2 column=$$3; shift 3; \
	    $(top_env) IN=$< TRUNK_STEP_UM=$$step HALF_BUFFERS=$$half COLUMN_BUFFERS=$$column TRUNK_LAYERS="$$*" \
	    $(PNR) flow/top/trunk_study.tcl > build/acq_top/logs/trunk_study.log 2>&1 \
	    || { echo "FAIL: trunk study $$entry, see build/acq_top/logs/trunk_study.log"; exit 1; }; \
	    grep "^trunk:" build/acq_top/logs/trunk_study.log | tee -a build/acq_top/reports/trunk_study.txt \
	    || { echo "FAIL: trunk study $$entry gave no result"; exit 1; }; done

# Global-route overflow of the routed top, routed again from scratch in a
# session of its own (no database is written). The target is no gcell edge
# over capacity, as the global route stage itself reports.
build/acq_top/reports/groute_overflow.rpt: build/acq_top/final.def FORCE
	@$(call layout_env,acq_top) IN=$< REPORT=$@ REPORTS=$(@D) \
	$(call stage,acq_top) --in $< flow/top/groute_overflow.tcl $(call layout_inputs,acq_top) \
	    --env LIBS PNR_VERSION -- $(PNR) flow/top/groute_overflow.tcl

acq_top-groute: build/acq_top/reports/groute_overflow.rpt
	@log=build/acq_top/logs/groute_overflow.log; nets=$$(sed -n 's/.*Routed nets: *\([0-9]*\).*/\1/p' $$log | tail -1); \
	edges=$$(grep -c '^violation type' $<); \
	if [ -z "$$nets" ] || [ "$$nets" = 0 ]; then echo "acq_top-groute: FAIL, no nets routed ($$log)"; exit 1; fi; \
	echo "acq_top-groute: $$edges gcell edges over capacity, $$nets nets routed"; test "$$edges" = 0
