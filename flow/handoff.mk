# Hand-off views of the tile and the top, from their final layouts, and the
# checks of those views against the layouts

HANDOFF := build/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

.PHONY: handoff handoff-views check-handoff check-lef check-lef-pin-order check-liberty-ports

# Cell Liberty of one corner
handoff_cells = $(if $(filter ss,$(1)),$(SS_LIBS),$(if $(filter tt,$(1)),$(TT_LIBS),$(FF_LIBS)))

# Every macro view that the top reads at one corner. The SRAMs have one
# typical view for every corner.
handoff_macros_acq_tile :=
handoff_macros_acq_top = $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_256x32.lib \
    build/acq_tile/views/acq_tile_$(1).lib

# Constraints of each mode
# The committed constraints look up the register nearest the mean clock
# arrival when they are read. The hand-off copy is written from the final
# layout at SS, with that register named.
define sdc_rule
build/$(1)/views/$(1).%.sdc: build/$(1)/final.def constraints/$(1).%.sdc flow/sdc_view.tcl FORCE
	@mkdir -p $$(@D)
	@$$(call layout_env,$(1)) SDC=constraints/$(1).$$*.sdc IN=$$< SPEF=build/$(1)/final.spef OUT=$$@ \
	$$(call pnr_stage,$(1),$$< build/$(1)/final.spef constraints/$(1).$$*.sdc flow/sdc_view.tcl,flow/sdc_view.tcl)
endef
$(foreach level,$(LEVELS),$(eval $(call sdc_rule,$(level))))

# Views of one level
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
# copy_rule TARGET SOURCE PREREQUISITE
define copy_rule
$(1): $(3)
	@mkdir -p $$(@D)
	cp $(2) $$@
endef

define handoff_rule
HANDOFF_FILES_$(1) := $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v \
    $(HANDOFF)/$(1)/$(1).spef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1).$(mode).sdc)
$(call copy_rule,$(HANDOFF)/$(1)/$(1).gds,build/$(1)/final.gds,build/$(1)/final.gds)
$(call copy_rule,$(HANDOFF)/$(1)/$(1).lef,build/$(1)/views/$(1).lef,build/$(1)/views/$(1).lef)
$(call copy_rule,$(HANDOFF)/$(1)/$(1).v,build/$(1)/final.v,build/$(1)/final.def)
$(call copy_rule,$(HANDOFF)/$(1)/$(1).spef,build/$(1)/final.spef,build/$(1)/final.def)
$(foreach corner,$(HANDOFF_CORNERS),
$(call copy_rule,$(HANDOFF)/$(1)/$(1)_$(corner).lib,build/$(1)/views/$(1)_$(corner).lib,build/$(1)/views/$(1)_$(corner).lib))
$(foreach mode,$(HANDOFF_MODES),
$(call copy_rule,$(HANDOFF)/$(1)/$(1).$(mode).sdc,build/$(1)/views/$(1).$(mode).sdc,build/$(1)/views/$(1).$(mode).sdc))
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rule,$(level))))

handoff-views: $(foreach level,$(LEVELS),$(HANDOFF_FILES_$(level)))

# Layouts, views, then their checks
# Each step is a make call of its own, because the tile's routed views and
# the top that reads them exist only once the tile's final layout does. In
# one call from a clean checkout, the top was built on the tile's placed
# views and came out different from the signed-off layout.
handoff:
	@$(MAKE) --no-print-directory signoff-build
	@$(MAKE) --no-print-directory handoff-views
	@$(MAKE) --no-print-directory check-handoff

# Checks of the views
CHECK_LEF_acq_tile ?= $(HANDOFF)/acq_tile/acq_tile.lef
CHECK_LEF_acq_top ?= $(HANDOFF)/acq_top/acq_top.lef
CHECK_LEF_DEF_acq_tile ?= build/acq_tile/final.def
CHECK_LEF_DEF_acq_top ?= build/acq_top/final.def
CHECK_VIEW_CORNERS ?= $(HANDOFF_CORNERS)
CHECK_VIEW_DIR ?= $(HANDOFF)/$(LEVEL)
CHECK_VIEW_BUILD ?= build/$(LEVEL)

# LEF pins, outline and obstructions against the DEF
check-lef:
	python3 flow/checks/lef_pins.py --lef $(CHECK_LEF_$(LEVEL)) --def $(CHECK_LEF_DEF_$(LEVEL))

# The top's LEF pins against the pin-order files
check-lef-pin-order:
	python3 flow/checks/lef_pin_order.py --lef $(CHECK_LEF_acq_top)

# Port slacks of each corner's Liberty view against the routed layout. Both
# sessions take the port budgets from the clk pin, since the view's arcs
# count from there.
# Where the constraints bound a port with -ignore_clock_latency (rst_n at the
# top), a second pair of sessions times that port on both sides with the
# latency counted, because the port's Liberty arc always counts it.
LATENCY_FREE_BOUND := ^[[:space:]]*set_(max|min)_delay.*-ignore_clock_latency
check-liberty-ports:
	@mkdir -p $(CHECKS)/views; status=0; for corner in $(CHECK_VIEW_CORNERS); do \
	    out=$(CHECKS)/views/$(LEVEL)_$$corner; sdc=$(CHECK_VIEW_BUILD)/views/$(LEVEL)_$$corner.sdc; \
	    case $$corner in ss) cells="$(SS_LIBS)";; tt) cells="$(TT_LIBS)";; *) cells="$(FF_LIBS)";; esac; \
	    cells="$$cells $(call handoff_macros_$(LEVEL),$$corner)"; \
	    $(call layout_env,$(LEVEL)) LIBS="$$cells" \
	        IN=$(CHECK_VIEW_BUILD)/final.def SPEF=$(CHECK_VIEW_BUILD)/final.spef SDC=$$sdc OUT=$$out.layout.txt \
	        $(PNR) flow/checks/liberty_ports.tcl > $$out.layout.log 2>&1 \
	        || { echo "FAIL: $(LEVEL) $$corner layout session, see $$out.layout.log"; status=1; continue; }; \
	    DESIGN=$(LEVEL) VIEW=$(CHECK_VIEW_DIR)/$(LEVEL)_$$corner.lib WORK=$(CHECKS)/views SDC=$$sdc \
	        OUT=$$out.view.txt $(PNR) flow/checks/liberty_ports.tcl > $$out.view.log 2>&1 \
	        || { echo "FAIL: $(LEVEL) $$corner view session, see $$out.view.log"; status=1; continue; }; \
	    counted=; \
	    if grep -Eq "$(LATENCY_FREE_BOUND)" $$sdc; then \
	        $(call layout_env,$(LEVEL)) LIBS="$$cells" LATENCY_COUNTED=1 \
	            IN=$(CHECK_VIEW_BUILD)/final.def SPEF=$(CHECK_VIEW_BUILD)/final.spef SDC=$$sdc OUT=$$out.layout_counted.txt \
	            $(PNR) flow/checks/liberty_ports.tcl > $$out.layout_counted.log 2>&1 \
	            || { echo "FAIL: $(LEVEL) $$corner latency-counted layout session, see $$out.layout_counted.log"; status=1; continue; }; \
	        DESIGN=$(LEVEL) VIEW=$(CHECK_VIEW_DIR)/$(LEVEL)_$$corner.lib WORK=$(CHECKS)/views SDC=$$sdc LATENCY_COUNTED=1 \
	            OUT=$$out.view_counted.txt $(PNR) flow/checks/liberty_ports.tcl > $$out.view_counted.log 2>&1 \
	            || { echo "FAIL: $(LEVEL) $$corner latency-counted view session, see $$out.view_counted.log"; status=1; continue; }; \
	        counted="--layout-counted $$out.layout_counted.txt --view-counted $$out.view_counted.txt"; \
	    fi; \
	    python3 flow/checks/liberty_ports.py --layout $$out.layout.txt --view $$out.view.txt $$counted \
	        --name "$(LEVEL) $$corner" || status=1; \
	done; exit $$status

# Every check of the views, each run even when an earlier one fails
check-handoff:
	@status=0; for target in "check-lef LEVEL=acq_tile" "check-lef LEVEL=acq_top" check-lef-pin-order \
	    "check-liberty-ports LEVEL=acq_tile" "check-liberty-ports LEVEL=acq_top"; do \
	    echo "== $$target"; $(MAKE) --no-print-directory $$target || status=1; done; exit $$status
