# ECO 1 on release 1.1's routed top: RECORDS in the THRESHOLD register

ECO1 := build/acq_top_eco1
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_SOURCES := $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/models/*.sv) $(wildcard model/*.py) $(wildcard tests/*.py)

.PHONY: eco1-src eco1-synth eco1-patch eco1-repair eco1-final eco1-checks eco1-ir eco1-handoff-views eco1-check-handoff eco1-groute

# Patched copy of the RTL, model and bench
# The released files stay as they are, so release 1.1 rebuilds exactly.
$(ECO1)/src/applied.txt: $(ECO1_PATCHES) FORCE
	@mkdir -p $(ECO1)/logs
	@python3 flow/stage.py --out $@ --log $(ECO1)/logs/src.log --in $(ECO1_SOURCES) $(ECO1_PATCHES) -- \
	    sh -c 'rm -rf $(ECO1)/src.new && mkdir -p $(ECO1)/src.new/tests && cp -r rtl tb model $(ECO1)/src.new/ \
	    && cp tests/*.py $(ECO1)/src.new/tests/ && for patch in $(ECO1_PATCHES); do echo "$$patch"; \
	    patch -p1 --no-backup-if-mismatch -d $(ECO1)/src.new < $$patch || exit 1; done \
	    && rm -rf $(ECO1)/src.old && { test ! -d $(ECO1)/src || mv $(ECO1)/src $(ECO1)/src.old; } \
	    && mv $(ECO1)/src.new $(ECO1)/src && rm -rf $(ECO1)/src.old && ls $(ECO1_PATCHES) > $@'

eco1-src: $(ECO1)/src/applied.txt

# Synthesis of the patched RTL, as for the top
RTL_acq_top_eco1 := $(call design_files,acq_top_eco1)

$(ECO1)/1_synth.v: $(ECO1)/src/applied.txt $(TILE_VIEWS) FORCE
	@SYNTH_TOP=acq_top SYNTH_RTL="$(RTL_acq_top_eco1)" SYNTH_SDC=constraints/acq_top.func.sdc \
	SYNTH_LIBS="$(SS_LIBS) $(MACRO_LIBS_acq_top)" SYNTH_BLACKBOX="$(BLACKBOX_acq_top)" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEFS="$(CELL_LEFS)" \
	SYNTH_OUT=$(@D)/synth SYNTH_NETLIST=$@ SYNTH_VERSION="$(SYNTH_VERSION)" THREADS=$(THREADS) \
	SYNTH_DERATE="$(SYNTH_DERATE_acq_top)" \
	python3 flow/stage.py --out $@ --log $(ECO1)/logs/1_synth.log \
	    --in designs/acq_top_eco1.json $(RTL_acq_top_eco1) constraints/acq_top.func.sdc tools/synth.tcl $(MACRO_LIBS_acq_top) \
	    --env SYNTH_LIBS SYNTH_BLACKBOX SYNTH_VERSION SYNTH_DERATE -- $(SYNTH)

eco1-synth: $(ECO1)/1_synth.v

# Functional patch
# The registers whose next state differs from release 1.1's netlist, and
# the gates of their new cones that the routed top lacks
$(ECO1)/patch.tcl: $(ECO1)/1_synth.v build/acq_top/1_synth.v build/acq_top/final.def flow/eco/cone_diff.py FORCE
	@mkdir -p $(ECO1)/reports
	@python3 flow/stage.py --out $@ --log $(ECO1)/logs/patch.log \
	    --in $(ECO1)/1_synth.v build/acq_top/1_synth.v build/acq_top/final.def flow/eco/cone_diff.py $(MACRO_LEFS_acq_top) -- \
	    python3 flow/eco/cone_diff.py --old build/acq_top/1_synth.v --new $(ECO1)/1_synth.v --def build/acq_top/final.def \
	    --top acq_top --lef $(CELL_LEFS) $(MACRO_LEFS_acq_top) --lib $(SS_LIBS) --tcl $@ --report $(ECO1)/reports/patch.txt

# Stages on the routed top, each reading the last one's layout
eco1_env = $(top_env) REPORTS=$(ECO1)/reports FILLERS=$(ECO1)/12_fillers.txt START_CELLS=$(ECO1)/12_start_cells.txt
eco1_stage = python3 flow/stage.py --out $@ --log $(ECO1)/logs/$(basename $(@F)).log \
    --in $(1) $(call layout_inputs,acq_top) flow/top/load_scenes.tcl flow/top/kept_nets.tcl flow/top/eco1_place.tcl \
    constraints/acq_top.shift.sdc $(MACRO_LIBS_FF_acq_top) --env LIBS LIBS_FF PNR_VERSION -- $(2)

# New cells placed, stitched and routed
$(ECO1)/12_patch.def: $(ECO1)/patch.tcl build/acq_top/final.def FORCE
	@$(eco1_env) IN=build/acq_top/final.def PATCH=$< OUT=$@ \
	TOP_CHAINS=build/acq_top/reports/scan_chains.txt TILE_CHAINS=build/acq_tile/reports/scan_chains.txt \
	$(call eco1_stage,$< build/acq_top/final.def build/acq_top/reports/scan_chains.txt build/acq_tile/reports/scan_chains.txt \
	    flow/top/eco1_patch.tcl flow/top/eco1_stitch.tcl,$(PNR_ROUTE) flow/top/eco1_patch.tcl)

eco1-patch: $(ECO1)/12_patch.def

# Timing repair and incremental route
$(ECO1)/13_repair.def: $(ECO1)/12_patch.def FORCE
	@$(eco1_env) IN=$< OUT=$@ \
	$(call eco1_stage,$< flow/top/eco1_repair.tcl flow/top/eco1_flat.tcl,$(PNR_ROUTE) flow/top/eco1_repair.tcl)

eco1-repair: $(ECO1)/13_repair.def

# Fillers back, netlist, parasitics and abstract
$(ECO1)/final.def: $(ECO1)/13_repair.def FORCE
	@$(eco1_env) IN=$< OUT=$@ NETLIST=$(ECO1)/final.v \
	$(call eco1_stage,$< $(ECO1)/12_fillers.txt $(ECO1)/12_start_cells.txt flow/top/eco1_final.tcl,$(PNR) flow/top/eco1_final.tcl)

# GDS as for the release
$(ECO1)/final.gds: $(ECO1)/final.def flow/top/gds.py FORCE
	@python3 flow/stage.py --out $@ --log $(ECO1)/logs/final_gds.log \
	    --in $< flow/top/gds.py $(TILE_GDS) $(MACRO_LEFS_acq_top) -- \
	    python3 flow/top/gds.py --def $< --tech-lef $(TECH_LEF) --lef $(CELL_LEFS) $(MACRO_LEFS_acq_top) \
	    --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	    $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds $(TILE_GDS) \
	    --allow-empty fakeram_256x64 fakeram7_256x32 --out $@

eco1-final: $(ECO1)/final.gds

# Global-route congestion from scratch of the ECO'd top, which routed only
# its changed nets, and of release 1.1's routed top to compare
groute_overflow = @$(call layout_env,acq_top) IN=$(1) REPORT=$@ REPORTS=$(@D) \
	python3 flow/stage.py --out $@ --log $(2) --in $(1) flow/top/groute_overflow.tcl $(call layout_inputs,acq_top) \
	    --env LIBS PNR_VERSION -- $(PNR) flow/top/groute_overflow.tcl

$(ECO1)/reports/groute_overflow.rpt: $(ECO1)/final.def FORCE
	$(call groute_overflow,$<,$(ECO1)/logs/groute_overflow.log)

build/acq_top/reports/groute_overflow.rpt: build/acq_top/final.def FORCE
	$(call groute_overflow,$<,build/acq_top/logs/groute_overflow.log)

eco1-groute: build/acq_top/reports/groute_overflow.rpt $(ECO1)/reports/groute_overflow.rpt
	@status=0; for report in $^; do log=$$(dirname $$(dirname $$report))/logs/groute_overflow.log; \
	    nets=$$(sed -n 's/.*Routed nets: *\([0-9]*\).*/\1/p' $$log | tail -1); \
	    if [ -z "$$nets" ] || [ "$$nets" = 0 ]; then echo "$$report: FAIL, no nets routed ($$log)"; status=1; \
	    else echo "$$report: $$(grep -c '^violation type' $$report) gcell edges over capacity, $$nets nets routed"; fi; \
	done; exit $$status

# Own checks on the hierarchy with the ECO'd top, as for the release
ECO1_CHECK_INPUTS := CHECKS=build/checks_eco1 CHECK_DEF_acq_tile=build/acq_tile/final.def CHECK_DEF_acq_top=$(ECO1)/final.def \
    CHECK_NETLIST_acq_tile=build/acq_tile/final.v CHECK_NETLIST_acq_top=$(ECO1)/final.v \
    CHECK_ROUTED_acq_top=$(ECO1)/final.v CHECK_SPEF_acq_top=$(ECO1)/final.spef CHECK_SYNTH_acq_top=$(ECO1)/1_synth.v \
    CHECK_GDS_acq_top=$(ECO1)/final.gds

eco1-checks:
	@status=0; for target in "check-floorplan LEVEL=acq_top" check-slvt "check-clock LEVEL=acq_top" check-flat-timing \
	    "check-scan LEVEL=acq_top" check-reset-x check-latency "check-clones LEVEL=acq_top" check-sram-edges eco1-ir; do \
	    echo "== $$target"; $(MAKE) --no-print-directory $$target $(ECO1_CHECK_INPUTS) || status=1; done; exit $$status

# Static drop of the ECO'd top, with the powers of its own sign-off run
ECO1_TOP_POWER := build/signoff/acq_top_eco1/power/instances.tsv
ECO1_IR_INPUTS := $(ECO1)/final.def build/acq_top/reports/tile_currents.tsv build/acq_top/reports/power_sources.toml
$(ECO1)/reports/ir_$(IR_MODE)_VSS.csv: $(ECO1_IR_INPUTS) FORCE
	@LIBS= MACRO_LEFS="$(MACRO_LEFS_acq_top)" REPORTS=$(ECO1)/reports IN=$< IR_MODE=$(IR_MODE) \
	IR_SUPPLY=$(IR_SUPPLY) TOP_POWER=$(ECO1_TOP_POWER) TILE_CURRENTS=build/acq_top/reports/tile_currents.tsv \
	SOURCES=build/acq_top/reports/power_sources.toml \
	python3 flow/stage.py --out $@ --log $(ECO1)/logs/ir.log --in $(ECO1_IR_INPUTS) $(ECO1_TOP_POWER) flow/top/ir.tcl flow/load.tcl \
	    $(MACRO_LEFS_acq_top) --env IR_MODE IR_SUPPLY -- openroad -threads $(THREADS) -no_splash -exit flow/top/ir.tcl

eco1-ir: $(ECO1)/reports/ir_$(IR_MODE)_VSS.csv
	python3 flow/checks/drop.py --voltage $(ECO1)/reports/ir_$(IR_MODE)_VDD.csv $< \
	    --parts $(ECO1)/reports/ir_$(IR_MODE)_parts.tsv --supply $(IR_SUPPLY) \
	    --limits signoff/acq_top_eco1.limits.toml --report $(ECO1)/reports/ir_$(IR_MODE).txt

# Hand-off views of the ECO'd top, beside release 1.1's in build/handoff
# Each corner's Liberty is written in a session of its own, with the tile's
# view of the same corner, as for the release.
ECO1_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(ECO1)/views/acq_top_$(corner).lib)
$(ECO1_LIBS): $(ECO1)/views/acq_top_%.lib: $(ECO1)/final.def FORCE
	@mkdir -p $(@D)
	@$(call layout_env,acq_top) CORNER=$* IN=$< SPEF=$(ECO1)/final.spef OUT=$@ \
	LIBS="$(call corner_liberty,$*) $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_256x32.lib build/acq_tile/views/acq_tile_$*.lib" \
	python3 flow/stage.py --out $@ --log $(ECO1)/logs/view_$*.log \
	    --in $< $(ECO1)/final.spef build/acq_tile/views/acq_tile_$*.lib flow/tile/timing_view.tcl $(call layout_inputs,acq_top) \
	    --env LIBS PNR_VERSION -- $(PNR) flow/tile/timing_view.tcl

$(ECO1)/views/acq_top.lef: $(ECO1)/final.def
	@mkdir -p $(@D)
	cp $(ECO1)/final.lef $@

$(ECO1)/views/acq_top.%.sdc: $(ECO1)/final.def constraints/acq_top.%.sdc flow/sdc_view.tcl FORCE
	@mkdir -p $(@D)
	@$(call layout_env,acq_top) SDC=constraints/acq_top.$*.sdc IN=$< SPEF=$(ECO1)/final.spef OUT=$@ \
	python3 flow/stage.py --out $@ --log $(ECO1)/logs/view_$*_sdc.log \
	    --in $< $(ECO1)/final.spef constraints/acq_top.$*.sdc flow/sdc_view.tcl $(call layout_inputs,acq_top) \
	    --env LIBS PNR_VERSION -- $(PNR) flow/sdc_view.tcl

ECO1_HANDOFF := $(HANDOFF)/acq_top_eco1
ECO1_HANDOFF_FILES := $(ECO1_HANDOFF)/acq_top.gds $(ECO1_HANDOFF)/acq_top.lef $(ECO1_HANDOFF)/acq_top.v \
    $(ECO1_HANDOFF)/acq_top.spef $(foreach corner,$(HANDOFF_CORNERS),$(ECO1_HANDOFF)/acq_top_$(corner).lib) \
    $(foreach mode,$(HANDOFF_MODES),$(ECO1_HANDOFF)/acq_top.$(mode).sdc)
$(eval $(call copy_rule,$(ECO1_HANDOFF)/acq_top.gds,$(ECO1)/final.gds,$(ECO1)/final.gds))
$(eval $(call copy_rule,$(ECO1_HANDOFF)/acq_top.lef,$(ECO1)/views/acq_top.lef,$(ECO1)/views/acq_top.lef))
$(eval $(call copy_rule,$(ECO1_HANDOFF)/acq_top.v,$(ECO1)/final.v,$(ECO1)/final.def))
$(eval $(call copy_rule,$(ECO1_HANDOFF)/acq_top.spef,$(ECO1)/final.spef,$(ECO1)/final.def))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call copy_rule,$(ECO1_HANDOFF)/acq_top_$(corner).lib,$(ECO1)/views/acq_top_$(corner).lib,$(ECO1)/views/acq_top_$(corner).lib)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call copy_rule,$(ECO1_HANDOFF)/acq_top.$(mode).sdc,$(ECO1)/views/acq_top.$(mode).sdc,$(ECO1)/views/acq_top.$(mode).sdc)))

eco1-handoff-views: $(ECO1_HANDOFF_FILES)

# The views' checks, on the ECO's layout
ECO1_VIEW_CHECK := CHECK_LEF_acq_top=$(ECO1_HANDOFF)/acq_top.lef CHECK_LEF_DEF_acq_top=$(ECO1)/final.def \
    CHECK_VIEW_DIR=$(ECO1_HANDOFF) CHECK_VIEW_BUILD=$(ECO1) CHECKS=build/checks_eco1
eco1-check-handoff:
	@status=0; for target in "check-lef LEVEL=acq_top" check-lef-pin-order "check-liberty-ports LEVEL=acq_top"; do \
	    echo "== $$target (ECO 1)"; $(MAKE) --no-print-directory $$target $(ECO1_VIEW_CHECK) || status=1; done; exit $$status

# Picture of the ECO's area with its new cells highlighted
doc/acq_top_eco1.png: $(ECO1)/final.def flow/top/picture_eco1.tcl
	$(call layout_env,acq_top) IN=$< OUT=$(abspath $(ECO1)/reports/eco1.png) WIDTH=1400 \
	CELL_REPORTS="$(ECO1)/reports/eco1_patch_cells.txt $(ECO1)/reports/eco1_repair_cells.txt" \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/top/picture_eco1.tcl > $(ECO1)/logs/picture.log 2>&1
	magick $(ECO1)/reports/eco1.png -resize 700x -colors 64 $@
