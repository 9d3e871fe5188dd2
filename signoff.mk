# Full sign-off

SIGNOFF_CONFIG ?= signoff/spiht_enc.toml
SIGNOFF_OUT = build/signoff/full
SIGNOFF_SUMMARY = build/signoff/full_summary.tsv
FINAL_DB = build/flow/results/asap7/spiht_enc/repair3/6_final.odb
CHECK = $(MAKE) --no-print-directory
# More options for each signoff run, such as -j 8, --release or --record
SIGNOFF_FLAGS ?=

# Run and record one step
# A failed step does not stop the ones after it, and the summary at the end fails the target.
signoff_step = echo "== $(1)"; status=pass; $(2) || status=FAIL; \
  printf '%s\t%s\n' "$(1)" $$status >> $(SIGNOFF_SUMMARY)

# Find the slow corner's SPEF (SS.spef for ASAP7)
signoff_spef = spef=; for file in $(SIGNOFF_OUT)/parasitics/*.spef; do \
  case $${file\#\#*/} in [Ss][Ss]*|[Ss]low*|[Ww][Cc]*) spef=$$file;; esac; done; \
  echo "SPEF: $${spef:-none, placement estimate}";

.PHONY: signoff signoff-base signoff-eco

# Both revisions, the base first since the ECO starts from its database
# This takes hours, so it is left out of continuous integration.
signoff:
	@status=0; $(MAKE) --no-print-directory signoff-base || status=1; \
	  $(MAKE) --no-print-directory signoff-eco || status=1; exit $$status

# Run the flow through the repair on the routed database, the signoff run and the checks
signoff-base:
	@mkdir -p $(dir $(SIGNOFF_SUMMARY)) && rm -f $(SIGNOFF_SUMMARY)
	@$(call signoff_step,flow repair3-final,$(FLOW) repair3-final)
	@$(call signoff_step,signoff,signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT))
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
	  if grep -q '^flow repair3-final.FAIL' $(SIGNOFF_SUMMARY); then \
	    echo "  the flow failed: the steps after it judged whatever $(FINAL_DB) was left"; fi
	@if grep -q 'FAIL$$' $(SIGNOFF_SUMMARY); then echo "signoff: $$(grep -c 'FAIL$$' $(SIGNOFF_SUMMARY)) steps failed"; exit 1; fi

# ECO revision: the stage on the base's final database, its signoff run and checks
ECO_SIGNOFF_CONFIG = signoff/spiht_enc_eco.toml
ECO_SIGNOFF_OUT = build/signoff/eco
ECO_SUMMARY = build/signoff/eco_summary.tsv
ECO_FINAL_DB = build/flow/results/asap7/spiht_enc/eco/6_final.odb

eco_step = echo "== $(1)"; status=pass; $(2) || status=FAIL; \
  printf '%s\t%s\n' "$(1)" $$status >> $(ECO_SUMMARY)

# The ECO's slow-corner SPEF, as for the base
eco_spef = spef=; for file in $(ECO_SIGNOFF_OUT)/parasitics/*.spef; do \
  case $${file\#\#*/} in [Ss][Ss]*|[Ss]low*|[Ww][Cc]*) spef=$$file;; esac; done; \
  echo "SPEF: $${spef:-none, placement estimate}";

signoff-eco:
	@mkdir -p $(dir $(ECO_SUMMARY)) && rm -f $(ECO_SUMMARY)
	@$(call eco_step,eco-rtl,$(CHECK) eco-rtl)
	@$(call eco_step,flow eco-final,test -f $(FINAL_DB) && $(FLOW) eco-final)
	@$(call eco_step,signoff,signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT))
	@$(call eco_step,check-eco-cells,$(FLOW) check-eco-cells)
	@$(call eco_step,check-scan,$(CHECK) check-scan ODB=$(ECO_FINAL_DB))
	@$(call eco_step,check-mix,$(CHECK) check-mix ODB=$(ECO_FINAL_DB))
	@$(eco_spef) $(call eco_step,check-clock,$(CHECK) check-clock ODB=$(ECO_FINAL_DB) $${spef:+SPEF=$$spef})
	@$(call eco_step,check-util,$(CHECK) check-util ODB=$(ECO_FINAL_DB))
	@$(call eco_step,check-trace-eco,$(CHECK) check-trace-eco)
	@$(call eco_step,check-latency-eco,$(CHECK) check-latency-eco)
	@echo; echo "ECO sign-off summary ($(ECO_SUMMARY))"; \
	  awk -F '\t' '{ printf "  %-16s %s\n", $$1, $$2 }' $(ECO_SUMMARY); \
	  if grep -q '^flow eco-final.FAIL' $(ECO_SUMMARY); then \
	    echo "  the flow failed: the steps after it judged whatever $(ECO_FINAL_DB) was left"; fi
	@if grep -q 'FAIL$$' $(ECO_SUMMARY); then echo "signoff-eco: $$(grep -c 'FAIL$$' $(ECO_SUMMARY)) steps failed"; exit 1; fi
