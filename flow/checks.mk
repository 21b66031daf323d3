# Own checks of the targets that sign-off does not measure

CHECKS := build/checks
LEVEL ?= acq_tile

# Inputs
# Each level's routed layout where it has one, else its placement. CI
# names the placed layouts itself (check-placed).
latest_def = $(if $(wildcard build/$(1)/final.def),build/$(1)/final.def,build/$(1)/7_detail.def)
CHECK_DEF_acq_tile ?= $(call latest_def,acq_tile)
CHECK_DEF_acq_top ?= $(call latest_def,acq_top)
CHECK_SYNTH_acq_tile ?= build/acq_tile/1_synth.v
CHECK_SYNTH_acq_top ?= build/acq_top/1_synth.v
CHECK_TILE_LEF ?= build/acq_tile/views/acq_tile.lef
CHECK_TILE_LIB ?= build/acq_tile/views/acq_tile_ss.lib

# Netlists for the simulations: the flow's own beside a routed layout, or
# one written from the placed layout
routed = $(filter build/$(1)/final.def,$(CHECK_DEF_$(1)))
CHECK_NETLIST_acq_tile ?= $(if $(call routed,acq_tile),build/acq_tile/final.v,$(CHECKS)/acq_tile/layout.v)
CHECK_NETLIST_acq_top ?= $(if $(call routed,acq_top),build/acq_top/final.v,$(CHECKS)/acq_top/layout.v)

# Routed netlists and parasitics for flat timing and the whole-hierarchy
# clock figures
CHECK_ROUTED_acq_tile ?= build/acq_tile/final.v
CHECK_ROUTED_acq_top ?= build/acq_top/final.v
CHECK_SPEF_acq_tile ?= build/acq_tile/final.spef
CHECK_SPEF_acq_top ?= build/acq_top/final.spef

# Clock targets
# Skew at most 5% of the 694.4 ps period, and insertion at most half of it,
# because each picosecond of clock path that launch and capture do not share
# carries 5% of derate into the slack.
CLOCK_MAX_SKEW_PS ?= 35
CLOCK_MAX_LATENCY_PS ?= 347

SRAM_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv
SRAM_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_256x32.lib
SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
CELL_MODELS := $(CHECKS)/cells/asap7_cells.v
check_lefs = $(CELL_LEFS) $(if $(filter acq_top,$(1)),$(SRAM_LEFS) $(CHECK_TILE_LEF))
check_env = TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" REPORTS=$(CHECKS)/$(1)/reports PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: checks check-placed check-routed check-floorplan check-pin-order check-slvt check-clock check-flat-timing check-scan check-reset-x check-latency \
    check-clones check-sram-edges power-breakdown power-estimate

# Run-time copies of the kit's cell models, one set per flavour
$(CELL_MODELS): flow/checks/cell_models.py
	python3 flow/checks/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --out $@

# Verilog of a level's layout
$(CHECKS)/%/layout.v: FORCE
	@mkdir -p $(@D)
	@$(call check_env,$*) MACRO_LEFS="$(filter-out $(CELL_LEFS),$(call check_lefs,$*))" LIBS="" \
	    IN=$(CHECK_DEF_$*) OUT=$@ $(PNR) flow/checks/def_netlist.tcl > $(@D)/layout.log 2>&1 \
	    || { echo "FAIL: no netlist from $(CHECK_DEF_$*), see $(@D)/layout.log"; exit 1; }

# Floorplan and scan targets, in CI on each placed level and again on each
# routed one, where the spare groups must still be whole and within reach
PLACED_DEFS := CHECK_DEF_acq_tile=build/acq_tile/7_detail.def CHECK_DEF_acq_top=build/acq_top/7_detail.def
ROUTED_DEFS := CHECK_DEF_acq_tile=build/acq_tile/final.def CHECK_DEF_acq_top=build/acq_top/final.def

check-placed:
	$(MAKE) --no-print-directory check-floorplan LEVEL=acq_tile $(PLACED_DEFS)
	$(MAKE) --no-print-directory check-floorplan LEVEL=acq_top $(PLACED_DEFS)

check-routed:
	$(MAKE) --no-print-directory check-floorplan LEVEL=acq_tile $(ROUTED_DEFS)
	$(MAKE) --no-print-directory check-floorplan LEVEL=acq_top $(ROUTED_DEFS)

check-floorplan: $(if $(filter acq_top,$(LEVEL)),check-pin-order)
	python3 flow/checks/floorplan.py --def $(CHECK_DEF_$(LEVEL)) --lef $(call check_lefs,$(LEVEL)) \
	    --flow $(FLOW_$(LEVEL)) --netlist $(CHECK_SYNTH_$(LEVEL)) --tile-def $(CHECK_DEF_acq_tile)

check-pin-order:
	python3 flow/checks/pin_order.py --def $(CHECK_DEF_acq_top)

# Threshold flavours per level and over the hierarchy
check-slvt:
	python3 flow/checks/slvt_share.py --tile $(CHECK_DEF_acq_tile) --top $(CHECK_DEF_acq_top)

# Clock insertion and skew, of the tile alone or of the whole hierarchy
check-clock:
	@mkdir -p $(CHECKS)/clock
ifeq ($(LEVEL),acq_tile)
	@$(call check_env,acq_tile) MACRO_LEFS="" LIBS="$(SS_LIBS)" IN=$(CHECK_DEF_acq_tile) \
	    $(if $(call routed,acq_tile),SPEF=$(CHECK_SPEF_acq_tile)) \
	    SDC=constraints/acq_tile.func.sdc MAX_SKEW_PS=$(CLOCK_MAX_SKEW_PS) MAX_LATENCY_PS=$(CLOCK_MAX_LATENCY_PS) \
	    $(PNR) flow/checks/clock_tree.tcl > $(CHECKS)/clock/$(LEVEL).log 2>&1; \
	    status=$$?; grep -v "^\[\|^read \|^generated-by" $(CHECKS)/clock/$(LEVEL).log; exit $$status
else
	@$(call check_env,hierarchy) MACRO_LEFS="$(SRAM_LEFS)" LIBS="$(SS_LIBS) $(SRAM_LIBS)" \
	    TOP_NETLIST=$(CHECK_ROUTED_acq_top) TILE_NETLIST=$(CHECK_ROUTED_acq_tile) \
	    TOP_SPEF=$(CHECK_SPEF_acq_top) TILE_SPEF=$(CHECK_SPEF_acq_tile) \
	    SDC=constraints/acq_top.func.sdc MAX_SKEW_PS=$(CLOCK_MAX_SKEW_PS) MAX_LATENCY_PS=$(CLOCK_MAX_LATENCY_PS) \
	    $(PNR) flow/checks/clock_tree.tcl > $(CHECKS)/clock/$(LEVEL).log 2>&1; \
	    status=$$?; grep -v "^\[\|^read \|^generated-by" $(CHECKS)/clock/$(LEVEL).log; exit $$status
endif

# Flat timing in both modes at both corners, one session each
# Top and boundary paths keep release 1.0's worst flat setup at func SS.
FLAT_CLASS_SETUP_PS ?= 9.6
check-flat-timing:
	@mkdir -p $(CHECKS)/flat; status=0; for mode in func shift; do for corner in ss ff; do \
	    libs="$(SS_LIBS)"; [ $$corner = ff ] && libs="$(FF_LIBS)"; \
	    $(call check_env,hierarchy) MACRO_LEFS="$(SRAM_LEFS)" LIBS="$$libs $(SRAM_LIBS)" \
	    TOP_NETLIST=$(CHECK_ROUTED_acq_top) TILE_NETLIST=$(CHECK_ROUTED_acq_tile) \
	    TOP_SPEF=$(CHECK_SPEF_acq_top) TILE_SPEF=$(CHECK_SPEF_acq_tile) \
	    SDC=constraints/acq_top.$$mode.sdc MODE=$$mode CORNER=$$corner CLASS_SETUP_PS=$(FLAT_CLASS_SETUP_PS) \
	    $(PNR) flow/checks/flat_timing.tcl > $(CHECKS)/flat/$${mode}_$${corner}.log 2>&1 || status=1; \
	    grep -h "^flat \|^FAIL" $(CHECKS)/flat/$${mode}_$${corner}.log || { echo "FAIL: $$mode $$corner gave no result"; status=1; }; \
	done; done; exit $$status

# Scan shift through every chain
check-scan: $(CELL_MODELS) $(CHECK_NETLIST_$(LEVEL)) $(if $(filter acq_top,$(LEVEL)),$(CHECK_NETLIST_acq_tile))
	python3 flow/checks/scan_shift.py --top $(LEVEL) --lef $(CELL_LEFS) \
	    --netlist $(CHECK_NETLIST_$(LEVEL)) $(if $(filter acq_top,$(LEVEL)),$(CHECK_NETLIST_acq_tile)) \
	    --models $(CELL_MODELS) $(SRAM_MODELS) --out $(CHECKS)/$(LEVEL)/scan --simulator "$(SIM)"

# Four-state run from an unknown state through the shortest reset
check-reset-x: $(CELL_MODELS) $(CHECK_NETLIST_acq_top) $(CHECK_NETLIST_acq_tile)
	python3 flow/checks/reset_x.py --netlist $(CHECK_NETLIST_acq_top) $(CHECK_NETLIST_acq_tile) \
	    --models $(CELL_MODELS) $(SRAM_MODELS) --out $(CHECKS)/reset_x --simulator "$(SIM)"

# Read address to accumulator update in every tile
check-latency: $(CELL_MODELS) $(CHECK_NETLIST_acq_top) $(CHECK_NETLIST_acq_tile)
	python3 flow/checks/latency.py --netlist $(CHECK_NETLIST_acq_top) $(CHECK_NETLIST_acq_tile) \
	    --models $(CELL_MODELS) $(SRAM_MODELS) --out $(CHECKS)/latency --simulator "$(SIM)"

# Worst setup slack through each group of cloned registers, as built and
# merged into one register, at SS in functional mode, one session a group
CLONE_GROUPS_acq_tile := dump
CLONE_GROUPS_acq_top := a_sample a_code a_flags b_sample b_code b_flags
CLONE_LIBS_acq_top := $(SRAM_LIBS) $(CHECK_TILE_LIB)

check-clones:
	@mkdir -p $(CHECKS)/clones; status=0; for group in $(CLONE_GROUPS_$(LEVEL)); do \
	    $(call check_env,$(LEVEL)) MACRO_LEFS="$(filter-out $(CELL_LEFS),$(call check_lefs,$(LEVEL)))" \
	    LIBS="$(SS_LIBS) $(CLONE_LIBS_$(LEVEL))" IN=$(CHECK_DEF_$(LEVEL)) \
	    $(if $(call routed,$(LEVEL)),SPEF=$(CHECK_SPEF_$(LEVEL))) SDC=constraints/$(LEVEL).func.sdc GROUP=$$group \
	    $(PNR) flow/checks/clone_slack.tcl > $(CHECKS)/clones/$(LEVEL)_$$group.log 2>&1 || status=1; \
	    grep -h "^clones \|^FAIL" $(CHECKS)/clones/$(LEVEL)_$$group.log || { echo "FAIL: $$group gave no result"; status=1; }; \
	done; exit $$status

# Every check, each run even when an earlier one fails
checks:
	@status=0; for target in "check-floorplan LEVEL=acq_tile" "check-floorplan LEVEL=acq_top" check-slvt \
	    "check-clock LEVEL=acq_tile" "check-clock LEVEL=acq_top" check-flat-timing \
	    "check-scan LEVEL=acq_tile" "check-scan LEVEL=acq_top" check-reset-x check-latency \
	    "check-clones LEVEL=acq_tile" "check-clones LEVEL=acq_top"; do \
	    echo "== $$target"; $(MAKE) --no-print-directory $$target || status=1; done; exit $$status

# M4 horizontal spacing over the top's GDS
# Sign-off's deck reads the SRAMs' LEF pins as metal, and the kit's abstract
# puts 35 signal pins of each 256x64 and 19 of each 256x32 24 nm from the
# same SRAM's supply rows. This check sets those gaps apart and fails on any
# other M4.S.2 marker on the die, tiles included, and on any SRAM pin that
# the top leaves under the M4 width.
CHECK_GDS_acq_top ?= build/acq_top/final.gds
check-sram-edges:
	python3 flow/checks/sram_edge_drc.py --gds $(CHECK_GDS_acq_top) --cells fakeram_256x64 fakeram7_256x32

# Power by cell group, register unit and register activity, from a level's
# sign-off run and the layout that run read. The top counts each tile with
# the tile's own run, and its hierarchy table needs the tile's breakdown.
POWER_SIGNOFF_acq_tile ?= build/signoff/acq_tile
POWER_SIGNOFF_acq_top ?= build/signoff/acq_top
POWER_BLOCKS_acq_top = --block acq_tile=$(POWER_SIGNOFF_acq_tile)/report.json \
    --block-breakdown acq_tile=$(CHECKS)/power/acq_tile.json

$(CHECKS)/power/acq_top.json: $(CHECKS)/power/acq_tile.json

$(CHECKS)/power/%.json: FORCE
	@mkdir -p $(@D)
	python3 flow/checks/power_breakdown.py --level $* \
	    --instances $(POWER_SIGNOFF_$*)/power/instances.tsv --activity $(POWER_SIGNOFF_$*)/activity/activity.tcl \
	    --report $(POWER_SIGNOFF_$*)/report.json --def $(POWER_SIGNOFF_$*)/layout/final.def \
	    --lef $(call check_lefs,$*) --estimates $(wildcard signoff/$*.limits.toml signoff/$*.toml) \
	    $(POWER_BLOCKS_$*) --out $(basename $@)

power-breakdown: $(CHECKS)/power/$(LEVEL).json

# Power of a layout at the workload's activity, for judging a change at
# placement or after the tree. The activity is that of an earlier sign-off
# run of the level, so only layouts that keep its gate names compare well.
POWER_ACTIVITY ?= $(POWER_SIGNOFF_$(LEVEL))/activity/activity.tcl
POWER_DEF ?= $(call latest_def,$(LEVEL))
POWER_SPEF ?= $(if $(filter %final.def,$(POWER_DEF)),$(basename $(POWER_DEF)).spef)
power_libs_acq_tile = $(TT_LIBS)
power_libs_acq_top = $(TT_LIBS) $(MACRO_LIBS_acq_top)

power-estimate:
	@mkdir -p $(CHECKS)/power
	@test -f $(POWER_ACTIVITY) || { echo "FAIL: no activity file $(POWER_ACTIVITY)"; exit 1; }
	@$(call layout_env,$(LEVEL)) LIBS="$(power_libs_$(LEVEL))" IN=$(POWER_DEF) SPEF=$(POWER_SPEF) \
	    ACTIVITY=$(POWER_ACTIVITY) $(PNR) flow/power_estimate.tcl > $(CHECKS)/power/$(LEVEL)_estimate.log 2>&1 \
	    || { echo "FAIL: see $(CHECKS)/power/$(LEVEL)_estimate.log"; exit 1; }
	@grep '^power:' $(CHECKS)/power/$(LEVEL)_estimate.log
