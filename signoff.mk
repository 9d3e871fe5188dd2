# Full sign-off

SIGNOFF_CONFIG ?= signoff/spiht_enc.toml
SIGNOFF_OUT = build/signoff/full
SIGNOFF_SUMMARY = build/signoff/full_summary.tsv
FINAL_DB = build/flow/results/asap7/spiht_enc/repair2/6_final.odb
CHECK = $(MAKE) --no-print-directory

# Run and record one step
# A failed step does not stop the ones after it, and the summary at the end fails the target.
signoff_step = echo "== $(1)"; status=pass; $(2) || status=FAIL; \
  printf '%s\t%s\n' "$(1)" $$status >> $(SIGNOFF_SUMMARY)

# Find the slow corner's SPEF (SS.spef for ASAP7)
signoff_spef = spef=; for file in $(SIGNOFF_OUT)/parasitics/*.spef; do \
  case $${file\#\#*/} in [Ss][Ss]*|[Ss]low*|[Ww][Cc]*) spef=$$file;; esac; done; \
  echo "SPEF: $${spef:-none, placement estimate}";

.PHONY: signoff

# Run the flow through the repair on the routed database, the signoff run and the checks
# This takes hours, so it is left out of continuous integration.
signoff:
	@mkdir -p $(dir $(SIGNOFF_SUMMARY)) && rm -f $(SIGNOFF_SUMMARY)
	@$(call signoff_step,flow repair2-final,$(FLOW) repair2-final)
	@$(call signoff_step,signoff,signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT))
	@$(call signoff_step,check-scan,$(CHECK) check-scan ODB=$(FINAL_DB))
	@$(call signoff_step,check-mix,$(CHECK) check-mix ODB=$(FINAL_DB))
	@$(signoff_spef) $(call signoff_step,check-clock,$(CHECK) check-clock ODB=$(FINAL_DB) $${spef:+SPEF=$$spef})
	@$(call signoff_step,check-util,$(CHECK) check-util ODB=$(FINAL_DB))
	@$(call signoff_step,check-xprop,$(CHECK) check-xprop)
	@$(call signoff_step,check-trace,$(CHECK) check-trace)
	@$(call signoff_step,check-latency,$(CHECK) check-latency)
	@$(call signoff_step,check-mask,$(CHECK) check-mask)
	@$(call signoff_step,check-packer,$(CHECK) check-packer)
	@echo; echo "Sign-off summary ($(SIGNOFF_SUMMARY))"; \
	  awk -F '\t' '{ printf "  %-14s %s\n", $$1, $$2 }' $(SIGNOFF_SUMMARY); \
	  if grep -q '^flow repair2-final.FAIL' $(SIGNOFF_SUMMARY); then \
	    echo "  the flow failed: the steps after it judged whatever $(FINAL_DB) was left"; fi
	@if grep -q 'FAIL$$' $(SIGNOFF_SUMMARY); then echo "signoff: $$(grep -c 'FAIL$$' $(SIGNOFF_SUMMARY)) steps failed"; exit 1; fi
