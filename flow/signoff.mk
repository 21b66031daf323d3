# Sign-off of every level, outside CI

.PHONY: signoff signoff-build signoff-checks signoff-release

# Both levels to GDS
# The tile's routed views need a make call that starts after its final
# layout exists (flow/tile.mk), and the top needs those views.
signoff-build:
	$(MAKE) --no-print-directory acq_tile-final
	$(MAKE) --no-print-directory acq_tile-views
	$(MAKE) --no-print-directory acq_top-final

# Own checks on the routed layouts, netlists and parasitics
# check-placed holds the floorplan check to the placed layouts, so the
# floorplan check is called here for each level with the routed ones.
ROUTED_INPUTS := CHECK_DEF_acq_tile=build/acq_tile/final.def CHECK_DEF_acq_top=build/acq_top/final.def \
    CHECK_NETLIST_acq_tile=build/acq_tile/final.v CHECK_NETLIST_acq_top=build/acq_top/final.v

signoff-checks:
	@status=0; for target in "check-floorplan LEVEL=acq_tile" "check-floorplan LEVEL=acq_top" check-slvt \
	    "check-clock LEVEL=acq_tile" "check-clock LEVEL=acq_top" check-flat-timing \
	    "check-scan LEVEL=acq_tile" "check-scan LEVEL=acq_top" check-reset-x check-latency \
	    "check-clones LEVEL=acq_tile" "check-clones LEVEL=acq_top" check-sram-edges acq_top-ir acq_top-groute; do \
	    echo "== $$target"; $(MAKE) --no-print-directory $$target $(ROUTED_INPUTS) || status=1; done; exit $$status

# Both levels' runs write their figures to runs/signoff.csv and leave their
# record check out, as a release run does. Later runs of the tile are then
# checked against the figures of its own release, like those of the top.
RECORD_LEVELS ?= acq_tile acq_top

SIGNOFF_CONFIGS := $(LEVELS)
level_flags = $$(case " $(1) " in *" $$level "*) echo $(2);; esac)

# Whole sign-off of each configuration, one at a time and the tile first,
# because the top's levels check needs the tile's own run. A failure is
# reported and the remaining runs and checks still go ahead.
signoff: signoff-build
	@status=0; for level in $(SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$level.toml -j $(THREADS) --out build/signoff/$$level \
	        $(call level_flags,$(RECORD_LEVELS),--record) || status=1; done; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	if [ $$status = 0 ]; then echo "make signoff: every level and check passed"; \
	else echo "make signoff: FAIL, see the lines above"; fi; exit $$status

# The tile's release run, after make signoff has recorded its figures. Sign-off
# refuses --release and --record in one run, since a release compares its
# figures with the record. The top has open items and gets no release run.
signoff-release:
	signoff run signoff/acq_tile.toml -j $(THREADS) --release --out build/signoff/acq_tile_release
