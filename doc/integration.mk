# Figures for the chip integration notes, from a final database (included by the Makefile)

# DB already defaults to the placed database for the project's checks, so only a value given on
# the command line or in the environment is taken here, and the final database otherwise.
integration_given = $(if $(filter command line environment override,$(origin $(1))),$($(1)),$(2))
INTEGRATION_DB = $(call integration_given,DB,$(BUILD)/final/rime_acq.odb)
INTEGRATION_SPEF = $(call integration_given,SPEF,$(BUILD)/final/rime_acq.spef)
INTEGRATION_OUT = $(call integration_given,OUT,$(BUILD)/integration)
SCAN_CHAINS ?= $(BUILD)/place/scan_chains.txt
INTEGRATION_TIMEOUT ?= 1800

.PHONY: integration-figures

# One openroad session a corner, one after the other. The inputs are read as given and never rebuilt from here.
integration-figures:
	@mkdir -p $(INTEGRATION_OUT)
	rm -f $(INTEGRATION_OUT)/figures_slow.txt $(INTEGRATION_OUT)/figures_fast.txt $(INTEGRATION_OUT)/integration_figures.txt
	for corner in slow fast; do \
		CORNER=$$corner DB_IN=$(INTEGRATION_DB) SPEF_IN=$(INTEGRATION_SPEF) SCAN_CHAINS=$(SCAN_CHAINS) \
			FIGURES=$(INTEGRATION_OUT)/figures_$$corner.txt \
			timeout $(INTEGRATION_TIMEOUT) $(OPENROAD) -exit -no_init -threads 2 verify/integration_figures.tcl \
			> $(INTEGRATION_OUT)/figures_$$corner.log 2>&1 \
			|| { tail -n 20 $(INTEGRATION_OUT)/figures_$$corner.log; exit 1; }; \
	done
	cat $(INTEGRATION_OUT)/figures_slow.txt $(INTEGRATION_OUT)/figures_fast.txt > $(INTEGRATION_OUT)/integration_figures.txt
	@cat $(INTEGRATION_OUT)/integration_figures.txt
