# Equivalence of each level's last netlist with its RTL

EQUIV_DIR := build/equiv

# Last netlist of a level
# The routed netlist counts only while it is newer than the level's
# placement. After a new placement it describes an older design, so the
# netlist written from the placement is compared instead.
EQUIV_DEF_acq_tile ?= build/acq_tile/7_detail.def
EQUIV_DEF_acq_top ?= build/acq_top/7_detail.def
routed_is_latest = $(shell test build/$(1)/final.v -nt $(EQUIV_DEF_$(1)) && echo yes)
last_netlist = $(if $(call routed_is_latest,$(1)),build/$(1)/final.v,$(EQUIV_DIR)/$(1)/placed.v)
EQUIV_NETLIST_acq_tile ?= $(call last_netlist,acq_tile)
EQUIV_NETLIST_acq_top ?= $(call last_netlist,acq_top)

# What the check holds and leaves out
# Scan is compared in functional mode. The RTL ties scan_out low and the
# layout stitches the chains to it, so that port is left out on both sides.
EQUIV_CLOCKS := clk
EQUIV_CONSTANTS := scan_en=0
EQUIV_REMOVE_PORTS := scan_out
EQUIV_RESET := rst_n=0
EQUIV_RESET_CYCLES := 8

# The layout feeds each tile's scan inputs from the top's own chain segment,
# where the RTL takes them from the scan_in ports. The tile reads them only
# with scan_en high, so they are tied low on both sides.
EQUIV_TIED_PINS_acq_top := acq_tile/scan_in

.PHONY: $(foreach level,$(LEVELS),$(level)-equiv)

# Verilog of a level's placement, with the same macro views as the flow
$(EQUIV_DIR)/%/placed.v: FORCE
	@mkdir -p $(@D)
	@TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS_$*)" LIBS="" \
	    REPORTS=$(@D)/reports IN=$(EQUIV_DEF_$*) OUT=$@ $(PNR) flow/checks/def_netlist.tcl > $(@D)/placed.log 2>&1 \
	    || { echo "FAIL: no netlist from $(EQUIV_DEF_$*), see $(@D)/placed.log"; exit 1; }

# The tile is a black box at the top, like the SRAMs, so its own views
# stay out of the libraries.
define equiv_rule
$(1)-equiv: $(filter $(EQUIV_DIR)/%,$(EQUIV_NETLIST_$(1)))
	@echo "$(1): comparing $(EQUIV_NETLIST_$(1)) with the RTL"
	@mkdir -p $(EQUIV_DIR)/$(1)
	@python3 flow/drop_ports.py --netlist $(EQUIV_NETLIST_$(1)) --top $(1) \
	    --ports $(EQUIV_REMOVE_PORTS) --out $(EQUIV_DIR)/$(1)/netlist.v
	@EQUIV_TOP=$(1) EQUIV_RTL="$(RTL_$(1))" EQUIV_BLACKBOX="$(BLACKBOX_$(1))" \
	    EQUIV_LIBS="$(SS_LIBS) $(filter-out build/%,$(MACRO_LIBS_$(1)))" \
	    EQUIV_NETLIST=$(EQUIV_DIR)/$(1)/netlist.v EQUIV_OUT=$(EQUIV_DIR)/$(1)/check \
	    EQUIV_CLOCKS="$(EQUIV_CLOCKS)" EQUIV_CONSTANTS="$(EQUIV_CONSTANTS)" \
	    EQUIV_REMOVE_PORTS="$(EQUIV_REMOVE_PORTS)" EQUIV_RESET="$(EQUIV_RESET)" \
	    EQUIV_RESET_CYCLES=$(EQUIV_RESET_CYCLES) EQUIV_HINTS=build/$(1)/synth/stages \
	    EQUIV_TIED_PINS="$(EQUIV_TIED_PINS_$(1))" EQUIV_TIE_SCRIPT=flow/checks/tie_pins.py \
	    EQUIV_WALL_S=$(EQUIV_WALL_S) THREADS=$(THREADS) $(EQUIV)
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_rule,$(level))))
