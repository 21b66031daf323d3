# Proofs of the rules that the control survivor 103 rests on (formal/)
#
# Each proof runs in a folder of its own under build/formal, on copies of the
# RTL without its simulation assertions (formal/strip_assertions.py). Each
# task must end with its expected exit status: 0 for a proof or a reached
# cover, 2 for a bad input whose assertion fails within the depth, 4 for a
# bad input that breaks the rule only beyond it, so that its induction fails. Anything else (an error, a time-out, an undecided proof of
# a good input) fails the target.

PROOF_OUT := build/formal
PROOF_TIMEOUT_S := 600

PROOF_RTL_read_done := acq_pkg acq_trig_table acq_derotator acq_feeder acq_sram_256x64 acq_sample_buffer
PROOF_RTL_one_user := acq_pkg acq_capture acq_search_control

.PHONY: proofs proof-read_done proof-one_user

proofs: proof-read_done proof-one_user

# $(1) folder, $(2) proof name, $(3) RTL folder, $(4) task:status pairs
define proof_run
	@rm -rf $(PROOF_OUT)/$(1) && mkdir -p $(PROOF_OUT)/$(1)
	@cp formal/$(2).sv formal/$(2).sby $(PROOF_OUT)/$(1)/
	@python3 formal/strip_assertions.py $(PROOF_OUT)/$(1)/rtl $(foreach file,$(PROOF_RTL_$(2)),$(3)/$(file).sv)
	@cd $(PROOF_OUT)/$(1) && status=0; for item in $(4); do \
	    task=$${item%:*}; want=$${item#*:}; \
	    timeout $(PROOF_TIMEOUT_S) sby -f $(2).sby $$task > $$task.log 2>&1; got=$$?; \
	    summary=$$(grep -E 'DONE \(' $$task.log | tail -1 | sed 's/.*DONE/DONE/'); \
	    if [ "$$got" = "$$want" ]; then echo "proof $(1) $$task: $$summary, as expected"; \
	    else echo "proof $(1) $$task: FAIL, exit $$got ($${summary:-no result}), expected $$want; see $(PROOF_OUT)/$(1)/$$task.log"; status=1; fi; \
	done; exit $$status
endef

proof-read_done:
	$(call proof_run,read_done,read_done,rtl,prove:0 cover:0 broken:2)

proof-one_user:
	$(call proof_run,one_user,one_user,rtl,prove:0 cover:0 broken_ready:2 broken_bank:4)
