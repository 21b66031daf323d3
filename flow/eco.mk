# ECO on the routed top
# ECO names a folder of eco/ that holds the change's patches to rtl/, tb/,
# model/ and tests/. make eco-final ECO=NAME builds the change from
# build/acq_top/final.def in build/acq_top_NAME/, stage by stage.

ECO ?=
ECO_BUILD := build/acq_top_$(ECO)
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_SOURCES := $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/models/*.sv) $(wildcard model/*.py) $(wildcard tests/*.py)

.PHONY: eco-src eco-synth eco-patch eco-repair eco-final

# Patched copy of the RTL, model and bench
# The released files stay as they are, so the release rebuilds exactly.
$(ECO_BUILD)/src/applied.txt: $(ECO_PATCHES) FORCE
	@test -n "$(ECO)" -a -d "eco/$(ECO)" || { echo "FAIL: ECO=$(ECO) names no folder of eco/"; exit 1; }
	@mkdir -p $(ECO_BUILD)/logs
	@python3 flow/stage.py --out $@ --log $(ECO_BUILD)/logs/src.log --in $(ECO_SOURCES) $(ECO_PATCHES) -- \
	    sh -c 'rm -rf $(ECO_BUILD)/src.new && mkdir -p $(ECO_BUILD)/src.new/tests && cp -r rtl tb model $(ECO_BUILD)/src.new/ \
	    && cp tests/*.py $(ECO_BUILD)/src.new/tests/ && for patch in $(ECO_PATCHES); do echo "$$patch"; \
	    patch -p1 --no-backup-if-mismatch -d $(ECO_BUILD)/src.new < $$patch || exit 1; done \
	    && rm -rf $(ECO_BUILD)/src.old && { test ! -d $(ECO_BUILD)/src || mv $(ECO_BUILD)/src $(ECO_BUILD)/src.old; } \
	    && mv $(ECO_BUILD)/src.new $(ECO_BUILD)/src && rm -rf $(ECO_BUILD)/src.old && ls $(ECO_PATCHES) > $@'

eco-src: $(ECO_BUILD)/src/applied.txt

# Synthesis of the patched RTL, as for the top
RTL_ECO := $(patsubst rtl/%,$(ECO_BUILD)/src/rtl/%,$(RTL_acq_top))

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/src/applied.txt $(TILE_VIEWS) FORCE
	@SYNTH_TOP=acq_top SYNTH_RTL="$(RTL_ECO)" SYNTH_SDC=constraints/acq_top.func.sdc \
	SYNTH_LIBS="$(SS_LIBS) $(MACRO_LIBS_acq_top)" SYNTH_BLACKBOX="$(BLACKBOX_acq_top)" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEFS="$(CELL_LEFS)" \
	SYNTH_OUT=$(@D)/synth SYNTH_NETLIST=$@ SYNTH_VERSION="$(SYNTH_VERSION)" THREADS=$(THREADS) \
	SYNTH_DERATE="$(SYNTH_DERATE_acq_top)" \
	python3 flow/stage.py --out $@ --log $(ECO_BUILD)/logs/1_synth.log \
	    --in designs/acq_top.json $(RTL_ECO) constraints/acq_top.func.sdc tools/synth.tcl $(MACRO_LIBS_acq_top) \
	    --env SYNTH_LIBS SYNTH_BLACKBOX SYNTH_VERSION SYNTH_DERATE -- $(SYNTH)

eco-synth: $(ECO_BUILD)/1_synth.v

# Functional patch
# The registers whose next state differs from the release's netlist, and
# the gates of their new cones that the routed top lacks
$(ECO_BUILD)/patch.tcl: $(ECO_BUILD)/1_synth.v build/acq_top/1_synth.v build/acq_top/final.def flow/eco/cone_diff.py FORCE
	@mkdir -p $(ECO_BUILD)/reports
	@python3 flow/stage.py --out $@ --log $(ECO_BUILD)/logs/patch.log \
	    --in $(ECO_BUILD)/1_synth.v build/acq_top/1_synth.v build/acq_top/final.def flow/eco/cone_diff.py $(MACRO_LEFS_acq_top) -- \
	    python3 flow/eco/cone_diff.py --old build/acq_top/1_synth.v --new $(ECO_BUILD)/1_synth.v --def build/acq_top/final.def \
	    --top acq_top --lef $(CELL_LEFS) $(MACRO_LEFS_acq_top) --lib $(SS_LIBS) --tcl $@ --report $(ECO_BUILD)/reports/patch.txt

# Stages on the routed top, each reading the last one's layout
eco_env = $(top_env) REPORTS=$(ECO_BUILD)/reports FILLERS=$(ECO_BUILD)/12_fillers.txt START_CELLS=$(ECO_BUILD)/12_start_cells.txt
eco_stage = python3 flow/stage.py --out $@ --log $(ECO_BUILD)/logs/$(basename $(@F)).log \
    --in $(1) $(call layout_inputs,acq_top) flow/top/load_scenes.tcl flow/top/kept_nets.tcl flow/eco/place.tcl \
    constraints/acq_top.shift.sdc $(MACRO_LIBS_FF_acq_top) --env LIBS LIBS_FF PNR_VERSION -- $(2)

# New cells placed, stitched and routed
$(ECO_BUILD)/12_patch.def: $(ECO_BUILD)/patch.tcl build/acq_top/final.def FORCE
	@$(eco_env) IN=build/acq_top/final.def PATCH=$< OUT=$@ \
	TOP_CHAINS=build/acq_top/reports/scan_chains.txt TILE_CHAINS=build/acq_tile/reports/scan_chains.txt \
	$(call eco_stage,$< build/acq_top/final.def build/acq_top/reports/scan_chains.txt build/acq_tile/reports/scan_chains.txt \
	    flow/eco/patch.tcl flow/eco/stitch.tcl,$(PNR_ROUTE) flow/eco/patch.tcl)

eco-patch: $(ECO_BUILD)/12_patch.def

# Timing repair and incremental route
$(ECO_BUILD)/13_repair.def: $(ECO_BUILD)/12_patch.def FORCE
	@$(eco_env) IN=$< OUT=$@ \
	$(call eco_stage,$< flow/eco/repair.tcl,$(PNR_ROUTE) flow/eco/repair.tcl)

eco-repair: $(ECO_BUILD)/13_repair.def

# Fillers back, netlist, parasitics and abstract
$(ECO_BUILD)/final.def: $(ECO_BUILD)/13_repair.def FORCE
	@$(eco_env) IN=$< OUT=$@ NETLIST=$(ECO_BUILD)/final.v \
	$(call eco_stage,$< $(ECO_BUILD)/12_fillers.txt $(ECO_BUILD)/12_start_cells.txt flow/eco/final.tcl,$(PNR) flow/eco/final.tcl)

# GDS as for the release
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/top/gds.py $(TILE_GDS) FORCE
	@python3 flow/stage.py --out $@ --log $(ECO_BUILD)/logs/final_gds.log \
	    --in $< flow/top/gds.py $(TILE_GDS) $(MACRO_LEFS_acq_top) -- \
	    python3 flow/top/gds.py --def $< --tech-lef $(TECH_LEF) --lef $(CELL_LEFS) $(MACRO_LEFS_acq_top) \
	    --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	    $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds $(TILE_GDS) \
	    --allow-empty fakeram_256x64 fakeram7_256x32 --out $@

eco-final: $(ECO_BUILD)/final.gds
