# Own checks of the targets that sign-off does not measure

CHECKS := build/checks
LEVEL ?= acq_tile

# Inputs
# Each check reads these, so it runs unchanged once they point at the
# routed results.
CHECK_DEF_acq_tile ?= build/acq_tile/7_detail.def
CHECK_DEF_acq_top ?= build/acq_top/7_detail.def
CHECK_SYNTH_acq_tile ?= build/acq_tile/1_synth.v
CHECK_SYNTH_acq_top ?= build/acq_top/1_synth.v
CHECK_TILE_LEF ?= build/acq_tile/views/acq_tile.lef

SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
check_lefs = $(CELL_LEFS) $(if $(filter acq_top,$(1)),$(SRAM_LEFS) $(CHECK_TILE_LEF))

.PHONY: checks check-placed check-floorplan check-pin-order check-slvt

# Floorplan and scan targets, in CI on each placed level
check-placed:
	$(MAKE) --no-print-directory check-floorplan LEVEL=acq_tile
	$(MAKE) --no-print-directory check-floorplan LEVEL=acq_top

check-floorplan: $(if $(filter acq_top,$(LEVEL)),check-pin-order)
	python3 flow/checks/floorplan.py --def $(CHECK_DEF_$(LEVEL)) --lef $(call check_lefs,$(LEVEL)) \
	    --flow $(FLOW_$(LEVEL)) --netlist $(CHECK_SYNTH_$(LEVEL)) --tile-def $(CHECK_DEF_acq_tile)

check-pin-order:
	python3 flow/checks/pin_order.py --def $(CHECK_DEF_acq_top)

# Threshold flavours per level and over the hierarchy
check-slvt:
	python3 flow/checks/slvt_share.py --tile $(CHECK_DEF_acq_tile) --top $(CHECK_DEF_acq_top)

# Every check, each run even when an earlier one fails
checks:
	@status=0; for target in "check-floorplan LEVEL=acq_tile" "check-floorplan LEVEL=acq_top" check-slvt; do \
	    echo "== $$target"; $(MAKE) --no-print-directory $$target || status=1; done; exit $$status
