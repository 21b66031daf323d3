# ECO 1 on release 1.1's routed top: RECORDS in the THRESHOLD register

ECO1 := build/acq_top_eco1
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_SOURCES := $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/models/*.sv) $(wildcard model/*.py) $(wildcard tests/*.py)

.PHONY: eco1-src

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
