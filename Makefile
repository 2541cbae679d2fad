# Rime-ACQ build

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR ?= $(PLATFORM_DIR)/lib/NLDM
# The placer and router give the same result only at the same thread count: the signed-off layout
# was built at 8 (the ECO stage pins its own count, flow/backend.mk)
THREADS ?= 8
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad

RTL ?= $(sort $(wildcard rtl/*.sv))
LANES ?=

SDC_FUNC := constraints/rime_acq_func.sdc
SDC_SHIFT := constraints/rime_acq_shift.sdc
KIT_MACROS := $(BUILD)/kit/macros.txt

export FLOW_HOME PLATFORM_DIR LIB_DIR KIT_MACROS SDC_FUNC

OPENROAD_RUN = $(OPENROAD) -exit -no_init -threads $(THREADS)
KIT_CHECK = $(PYTHON) flow/kit.py --check

.DELETE_ON_ERROR:
.PHONY: all kit synth floorplan pdn place spares check clean FORCE

all: spares

# A stage reruns when the content of its inputs changes, not their dates
define inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(if $(LANES),<(echo LANES=$(LANES))) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
SHELL := /bin/bash

# kit
kit: $(KIT_MACROS)

$(BUILD)/kit/inputs.sha: flow/kit.py Makefile $(RTL) $(SDC_FUNC) $(SDC_SHIFT) FORCE
	$(inputs)

$(KIT_MACROS): $(BUILD)/kit/inputs.sha
	$(PYTHON) flow/kit.py --platform $(PLATFORM_DIR) --out $@ \
		$(if $(wildcard $(BUILD)/synth/rime_acq.v),--check $(BUILD)/synth/rime_acq.v)

# synthesis
synth: $(BUILD)/synth/rime_acq.v

$(BUILD)/synth/inputs.sha: flow/synth.tcl $(RTL) $(KIT_MACROS) FORCE
	$(inputs)

$(BUILD)/synth/rime_acq.v: $(BUILD)/synth/inputs.sha
	STAGE_DIR=$(@D) RTL_FILES="$(RTL)" LANES=$(LANES) \
		$(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl
	$(KIT_CHECK) $@

# floorplan
floorplan: $(BUILD)/floorplan/rime_acq.odb

$(BUILD)/floorplan/inputs.sha: flow/floorplan.tcl flow/pins.tcl flow/libraries.tcl $(SDC_FUNC) \
		$(BUILD)/synth/rime_acq.v FORCE
	$(inputs)

$(BUILD)/floorplan/rime_acq.odb: $(BUILD)/floorplan/inputs.sha
	STAGE_DIR=$(@D) NETLIST=$(BUILD)/synth/rime_acq.v \
		$(OPENROAD_RUN) -log $(@D)/floorplan.log flow/floorplan.tcl

# power grid
pdn: $(BUILD)/pdn/rime_acq.odb

$(BUILD)/pdn/inputs.sha: flow/pdn.tcl flow/libraries.tcl $(BUILD)/floorplan/rime_acq.odb FORCE
	$(inputs)

$(BUILD)/pdn/rime_acq.odb: $(BUILD)/pdn/inputs.sha
	STAGE_DIR=$(@D) DB_IN=$(BUILD)/floorplan/rime_acq.odb \
		$(OPENROAD_RUN) -log $(@D)/pdn.log flow/pdn.tcl

# placement
place: $(BUILD)/place/rime_acq.odb

$(BUILD)/place/inputs.sha: flow/place.tcl flow/scan.tcl flow/libraries.tcl $(SDC_FUNC) \
		$(BUILD)/pdn/rime_acq.odb FORCE
	$(inputs)

$(BUILD)/place/rime_acq.odb: $(BUILD)/place/inputs.sha
	STAGE_DIR=$(@D) DB_IN=$(BUILD)/pdn/rime_acq.odb QT_QPA_PLATFORM=offscreen \
		$(OPENROAD_RUN) -log $(@D)/place.log flow/place.tcl
	$(KIT_CHECK) $(BUILD)/synth/rime_acq.v $(@D)/rime_acq.def

# spare cells
spares: $(BUILD)/spares/rime_acq.odb

$(BUILD)/spares/inputs.sha: flow/spares.tcl flow/scan.tcl flow/libraries.tcl $(BUILD)/place/rime_acq.odb FORCE
	$(inputs)

$(BUILD)/spares/rime_acq.odb: $(BUILD)/spares/inputs.sha
	STAGE_DIR=$(@D) DB_IN=$(BUILD)/place/rime_acq.odb \
		$(OPENROAD_RUN) -log $(@D)/spares.log flow/spares.tcl

# floorplan, scan and spare targets on the placed design
check: $(BUILD)/spares/rime_acq.odb
	DB_IN=$< FLOORPLAN_DB=$(BUILD)/floorplan/rime_acq.odb SPARES_LIST=$(BUILD)/spares/spares.txt \
		$(OPENROAD_RUN) flow/check_floorplan.tcl

clean:
	rm -rf $(BUILD)/kit $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place $(BUILD)/spares

# verification
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_OUT ?= $(BUILD)/signoff
.PHONY: test ci model-test vectors bench early

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

vectors:
	$(PYTHON) model/gen_vectors.py --check

# bench, coverage and mutants on the RTL, and the lock
bench:
	$(SIGNOFF) run signoff/rime_acq.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# constraints and taps on the placed design, in both modes
early: $(BUILD)/spares/rime_acq.odb
	$(SIGNOFF) run signoff/rime_acq.toml --early $< --out $(SIGNOFF_OUT)/early

test: model-test vectors bench verify-probes spares check early

ci: test

# clock trees, routing, ECO, GDS and hand-off views
include flow/backend.mk
include flow/views.mk

# the project's own checks of what the sign-off command does not measure
include verify/verify.mk
include verify/abstract.mk
include doc/integration.mk

# The whole sign-off: every stage to GDS and the hand-off views, the command in both modes, then the project's own
# checks on the final database. The checks run even when the command fails, so that every miss
# of one run is seen.
.PHONY: signoff
# The bench report in function/ is the one that the faults of verify-cycles read.
signoff: gds views
	status=0; \
	$(SIGNOFF) run signoff/rime_acq.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function || status=1; \
	$(SIGNOFF) run signoff/rime_acq.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) -k verify DB=$(BUILD)/final/rime_acq.odb DEF=$(BUILD)/final/rime_acq.def \
		NETLIST=$(BUILD)/final/rime_acq.v GDS=$(BUILD)/final/rime_acq.gds \
		BENCH_REPORT=$(SIGNOFF_OUT)/full/report.json || status=1; \
	exit $$status
