# Balcony-ACQ build: synthesis and layout stages of the tile and the top

include tools/tools.mk

LEVELS := acq_tile acq_top

# Kit
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Liberty of one corner, LVT first because the first file sets the units
corner_libs = $(foreach vt,LVT SLVT,\
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(foreach group,SIMPLE AO OA,$(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz))
SS_LIBS := $(strip $(call corner_libs,SS))
FF_LIBS := $(strip $(call corner_libs,FF))

# RTL lists come from each level's design description
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null)
RTL_acq_tile := $(call design_files,acq_tile)
RTL_acq_top := $(call design_files,acq_top)

# Level settings
FLOW_acq_tile := flow/tile
FLOW_acq_top := flow/top

TILE_VIEWS := build/acq_tile/views/acq_tile.lef \
              build/acq_tile/views/acq_tile_ss.lib \
              build/acq_tile/views/acq_tile_ff.lib
BLACKBOX_acq_top := acq_tile
MACRO_LEFS_acq_top := $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                      $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                      build/acq_tile/views/acq_tile.lef
MACRO_LIBS_acq_top := $(LIB_DIR)/fakeram_256x64.lib \
                      $(LIB_DIR)/fakeram7_256x32.lib \
                      build/acq_tile/views/acq_tile_ss.lib

# What every layout stage reads
layout_env = DESIGN=$(1) SDC=constraints/$(1).func.sdc LIBS="$(SS_LIBS) $(MACRO_LIBS_$(1))" \
             MACRO_LEFS="$(MACRO_LEFS_$(1))" REPORTS=build/$(1)/reports PNR_VERSION="$(PNR_VERSION)"
layout_inputs = flow/load.tcl constraints/$(1).func.sdc $(MACRO_LEFS_$(1)) $(MACRO_LIBS_$(1))
macro_lef_option = $(if $(MACRO_LEFS_$(1)),--macro-lef $(MACRO_LEFS_$(1)))
stage = python3 flow/stage.py --out $@ --log build/$(1)/logs/$(basename $(@F)).log
pnr_stage = $(call stage,$(1)) --in $(2) $(call layout_inputs,$(1)) --env LIBS PNR_VERSION -- $(PNR) $(3)

.SECONDARY:
.PHONY: FORCE $(foreach level,$(LEVELS),$(level) $(level)-synth $(level)-place $(level)-early) acq_tile-views
FORCE:

# Synthesis
build/%/1_synth.v: FORCE
	@mkdir -p $(@D)
	@SYNTH_TOP=$* SYNTH_RTL="$(RTL_$*)" SYNTH_SDC=constraints/$*.func.sdc \
	SYNTH_LIBS="$(SS_LIBS) $(MACRO_LIBS_$*)" SYNTH_BLACKBOX="$(BLACKBOX_$*)" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEFS="$(CELL_LEFS)" \
	SYNTH_OUT=$(@D)/synth SYNTH_NETLIST=$@ SYNTH_VERSION="$(SYNTH_VERSION)" THREADS=$(THREADS) \
	SYNTH_DERATE="$(SYNTH_DERATE_$*)" \
	$(call stage,$*) --in designs/$*.json $(RTL_$*) constraints/$*.func.sdc tools/synth.tcl $(MACRO_LIBS_$*) \
	    --env SYNTH_LIBS SYNTH_BLACKBOX SYNTH_VERSION SYNTH_DERATE -- $(SYNTH)

build/acq_top/1_synth.v: $(TILE_VIEWS)

# The feeder's arithmetic came out 20 to 40 ps short after the top's clock
# tree, against an estimate without derates, so the top is synthesized with
# the 5% late derate of its constraints.
SYNTH_DERATE_acq_top := 0.05

# Floorplan: the outline from the synthesized area, then rows, tracks and taps
build/%/2_outline.tcl: build/%/1_synth.v FORCE
	@$(call stage,$*) --in $< $(FLOW_$*)/floorplan.py $(MACRO_LEFS_$*) -- \
	    python3 $(FLOW_$*)/floorplan.py --netlist $< --lef $(CELL_LEFS) $(call macro_lef_option,$*) --out $@

build/%/2_floorplan.def: build/%/2_outline.tcl FORCE
	@$(call layout_env,$*) NETLIST=build/$*/1_synth.v OUTLINE=$< OUT=$@ \
	$(call pnr_stage,$*,build/$*/1_synth.v $< $(FLOW_$*)/floorplan.tcl,$(FLOW_$*)/floorplan.tcl)

# Pins
build/%/3_pin_places.tcl: build/%/2_floorplan.def FORCE
	@$(call stage,$*) --in $< $(FLOW_$*)/pins.py $(MACRO_LEFS_$*) $(wildcard pins/$*.*.txt) -- \
	    python3 $(FLOW_$*)/pins.py --def $< $(call macro_lef_option,$*) --out $@

build/%/3_pins.def: build/%/3_pin_places.tcl FORCE
	@$(call layout_env,$*) IN=build/$*/2_floorplan.def PIN_PLACES=$< OUT=$@ \
	$(call pnr_stage,$*,build/$*/2_floorplan.def $< $(FLOW_$*)/pins.tcl,$(FLOW_$*)/pins.tcl)

# Scan flops in place of plain ones
build/%/4_scan.def: build/%/3_pins.def FORCE
	@$(call layout_env,$*) IN=$< OUT=$@ \
	$(call pnr_stage,$*,$< flow/scan_swap.tcl,flow/scan_swap.tcl)

# Power grid
build/%/5_pdn.def: build/%/4_scan.def FORCE
	@$(call layout_env,$*) IN=$< OUT=$@ \
	$(call pnr_stage,$*,$< $(FLOW_$*)/pdn.tcl,$(FLOW_$*)/pdn.tcl)

# Global placement, then the scan chains stitched by location
build/%/6_global.def: build/%/5_pdn.def FORCE
	@$(call layout_env,$*) IN=$< OUT=$@ \
	$(call pnr_stage,$*,$< $(FLOW_$*)/global_place.tcl $(wildcard $(FLOW_$*)/scan_stitch.tcl) flow/spares.tcl flow/spares_hold.tcl,$(FLOW_$*)/global_place.tcl)

# Port buffers, electrical repair and legal placement
build/%/7_detail.def: build/%/6_global.def FORCE
	@$(call layout_env,$*) IN=$< OUT=$@ \
	$(call pnr_stage,$*,$< $(FLOW_$*)/detail_place.tcl flow/spares_hold.tcl,$(FLOW_$*)/detail_place.tcl)

# Views of the tile for the top: an abstract LEF and one Liberty file per
# corner, each corner in its own session, from the latest tile layout
TILE_LATEST := build/acq_tile/7_detail.def
include flow/tile.mk

build/acq_tile/views/acq_tile.lef: $(TILE_LATEST) FORCE
	@mkdir -p $(@D)
	@$(call layout_env,acq_tile) IN=$< OUT=$@ \
	$(call pnr_stage,acq_tile,$< flow/abstract.tcl,flow/abstract.tcl)

build/acq_tile/views/acq_tile_%.lib: $(TILE_LATEST) FORCE
	@mkdir -p $(@D)
	@$(call layout_env,acq_tile) LIBS="$(if $(filter ss,$*),$(SS_LIBS),$(FF_LIBS))" CORNER=$* IN=$< OUT=$@ \
	$(call pnr_stage,acq_tile,$< flow/timing_view.tcl,flow/timing_view.tcl)

# Short names
$(foreach level,$(LEVELS),$(eval $(level)-synth: build/$(level)/1_synth.v))
$(foreach level,$(LEVELS),$(eval $(level)-place: build/$(level)/7_detail.def))
$(foreach level,$(LEVELS),$(eval $(level): $(level)-place))
acq_tile-views: $(TILE_VIEWS)

# Constraints and taps of a placed level
define early_rule
$(1)-early: build/$(1)/7_detail.def
	signoff run signoff/$(1).toml -j $(THREADS) --early $$< --out build/signoff/$(1).early
endef
$(foreach level,$(LEVELS),$(eval $(call early_rule,$(level))))

# Top reports
include flow/top.mk

# Own checks of the targets that sign-off does not measure
include flow/checks.mk
include flow/equiv.mk
include flow/ci.mk
include flow/signoff.mk

# Hand-off views and their checks
include flow/handoff.mk

# ECO stages on the routed top
include flow/eco.mk

# Proofs of control rules (formal/)
include flow/formal.mk
