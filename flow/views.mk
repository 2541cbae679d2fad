# Hand-off views and the release (included by the Makefile)

VIEWS_DB ?= $(BUILD)/final/rime_acq.odb
VIEWS_GDS ?= $(VIEWS_DB:.odb=.gds)
VIEWS_DIR ?= $(BUILD)/views
VIEWS_THREADS ?= 2
VIEWS_RUN = $(OPENROAD) -exit -no_init -threads $(VIEWS_THREADS)
VIEWS_SOURCES := flow/views.tcl flow/corners.tcl flow/reports.tcl $(SDC_FUNC) $(SDC_SHIFT)
SIGNOFF_HELPER := /opt/signoff/sdc.tcl

VIEWS_CORNERS := SS TT FF
VIEWS_SDCS := $(foreach mode,func shift,$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/rime_acq_$(mode)_$(corner).sdc))
VIEWS_SHIFT_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/rime_acq_shift_$(corner).lib)
VIEWS_FILES := $(addprefix $(VIEWS_DIR)/,rime_acq.gds rime_acq.lef rime_acq.v) \
	$(foreach corner,$(VIEWS_CORNERS),$(addprefix $(VIEWS_DIR)/rime_acq_$(corner),.lib _early.lib .spef)) \
	$(VIEWS_SHIFT_LIBS) $(VIEWS_SHIFT_LIBS:.lib=_early.lib) $(VIEWS_SDCS)

RUN ?=
COMMIT ?= $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain --untracked-files=no),-modified)

.PHONY: views release

views: $(VIEWS_FILES)

# The database and GDS are read as they stand, so that no flow stage is run from here
$(VIEWS_DIR)/inputs.sha: $(VIEWS_SOURCES) FORCE
	@mkdir -p $(@D)/work
	@sha256sum $(VIEWS_SOURCES) $(SIGNOFF_HELPER) $(KIT_MACROS) $(VIEWS_DB) $(VIEWS_GDS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS_DIR)/rime_acq.gds: $(VIEWS_DIR)/inputs.sha
	cp $(VIEWS_GDS) $@

# func Liberty models and SPEF of a corner; the slow session also writes the LEF and the netlist
$(VIEWS_DIR)/rime_acq_%.lib $(VIEWS_DIR)/rime_acq_%_early.lib $(VIEWS_DIR)/rime_acq_%.spef: $(VIEWS_DIR)/inputs.sha
	CORNER=$* MODE=func VIEW=liberty SDC=$(SDC_FUNC) VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) \
		$(VIEWS_RUN) -log $(VIEWS_DIR)/work/model_$*.log flow/views.tcl

# shift Liberty models on the same SPEF. The rules name their files, since the func pattern
# above would match them too.
$(VIEWS_SHIFT_LIBS): $(VIEWS_DIR)/rime_acq_shift_%.lib: $(VIEWS_DIR)/rime_acq_%.spef \
		| $(VIEWS_DIR)/work/rime_acq_shift_%.sdc
	CORNER=$* MODE=shift VIEW=liberty SDC=$(SDC_SHIFT) VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) \
		$(VIEWS_RUN) -log $(VIEWS_DIR)/work/model_shift_$*.log flow/views.tcl

$(VIEWS_SHIFT_LIBS:.lib=_early.lib): $(VIEWS_DIR)/rime_acq_shift_%_early.lib: $(VIEWS_DIR)/rime_acq_shift_%.lib ;

$(VIEWS_DIR)/rime_acq.lef $(VIEWS_DIR)/rime_acq.v: $(VIEWS_DIR)/rime_acq_SS.lib ;

# each mode's constraints with the budgets resolved at a corner
$(VIEWS_DIR)/work/rime_acq_func_%.sdc: $(VIEWS_DIR)/rime_acq_%.spef
	CORNER=$* MODE=func VIEW=sdc SDC=$(SDC_FUNC) VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) \
		$(VIEWS_RUN) -log $(VIEWS_DIR)/work/func_$*.log flow/views.tcl

$(VIEWS_DIR)/work/rime_acq_shift_%.sdc: $(VIEWS_DIR)/rime_acq_%.spef | $(VIEWS_DIR)/work/rime_acq_func_%.sdc
	CORNER=$* MODE=shift VIEW=sdc SDC=$(SDC_SHIFT) VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) \
		$(VIEWS_RUN) -log $(VIEWS_DIR)/work/shift_$*.log flow/views.tcl

# One session at a time, so that a parallel make stays within the threads given
$(VIEWS_DIR)/rime_acq_TT.lib: | $(VIEWS_DIR)/rime_acq_shift_SS.lib
$(VIEWS_DIR)/rime_acq_FF.lib: | $(VIEWS_DIR)/rime_acq_shift_TT.lib

# kept, so that a rerun does not time the modes again
.SECONDARY: $(subst $(VIEWS_DIR)/,$(VIEWS_DIR)/work/,$(VIEWS_SDCS))

# The first line of each SDC names the run and the commit, so it is stamped apart from the timing
$(VIEWS_DIR)/origin.txt: FORCE
	@mkdir -p $(@D)
	@echo "run $(or $(RUN),unnamed), commit $(COMMIT)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS_DIR)/rime_acq_%.sdc: $(VIEWS_DIR)/work/rime_acq_%.sdc $(VIEWS_DIR)/origin.txt
	{ echo "# rime_acq, $(subst _, mode at ,$*) (ps, fF), from $$(cat $(VIEWS_DIR)/origin.txt): written by flow/views.tcl"; \
		cat $<; } > $@

# release
RELEASE_DIR ?= $(BUILD)/release
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/full/report.json

ifneq ($(filter release,$(MAKECMDGOALS)),)
ifeq ($(RUN),)
$(error release: name the run, as in make release RUN=11)
endif
endif

# The release is put together beside its place and moved there whole
release: views
	rm -rf $(RELEASE_DIR) $(RELEASE_DIR).partial
	mkdir -p $(RELEASE_DIR).partial/signoff
	$(PYTHON) flow/release.py --report $(SIGNOFF_REPORT) --db $(VIEWS_DB) --gds $(VIEWS_GDS) \
		--sdc $(SDC_FUNC) $(SDC_SHIFT) --out $(RELEASE_DIR).partial/signoff
	cp $(VIEWS_FILES) $(RELEASE_DIR).partial
	cd $(RELEASE_DIR).partial && find . -type f ! -name SHA256SUMS | LC_ALL=C sort | xargs sha256sum > SHA256SUMS
	mv $(RELEASE_DIR).partial $(RELEASE_DIR)
	cat $(RELEASE_DIR)/signoff/verdict.txt
