# Revision 1 in metal alone: spare gates on run 22's final layout (included by the Makefile of
# commit 2df1002 after eco/eco.mk; later commits leave it out)

METAL_PATCH := $(BUILD)/eco/done_patch.txt
ECO_DONE := $(BUILD)/eco_done
# The router's result depends on its thread count, so the stage is pinned, as the ECO stage is
ECO_DONE_THREADS ?= 4

.PHONY: eco-done-patch eco-done-layout eco-done-check

# Without eco/eco.mk: the patched copy of the RTL and its synthesis, as that file makes them
ifndef ECO_SRC
ECO_SRC := build/eco/src
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))

$(ECO_SRC)/applied: eco/done_rtl.patch $(RTL)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl $(ECO_SRC)/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < eco/done_rtl.patch
	touch $@

$(BUILD)/eco/synth/rime_acq.v: $(ECO_SRC)/applied flow/synth.tcl $(KIT_MACROS)
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) RTL_FILES="$(ECO_RTL)" LANES=$(LANES) \
		$(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl
endif

# the changed registers and their new next state on nets of the final netlist, in spare gates
eco-done-patch: $(METAL_PATCH)

$(BUILD)/eco/patch_inputs.sha: eco/metal_patch.py eco/netlist.py eco/spares.genlib $(BUILD)/synth/rime_acq.v \
		$(BUILD)/eco/synth/rime_acq.v $(BUILD)/final/rime_acq.v FORCE
	$(inputs)

$(METAL_PATCH): $(BUILD)/eco/patch_inputs.sha
	$(PYTHON) eco/metal_patch.py --original $(BUILD)/synth/rime_acq.v --patched $(BUILD)/eco/synth/rime_acq.v \
		--database $(BUILD)/final/rime_acq.v --lib-dir $(LIB_DIR) --macros $(KIT_MACROS) --out $@ \
		2>&1 | tee $(BUILD)/eco/done_patch.log; test $${PIPESTATUS[0]} -eq 0

# the patch on the final database: spares connected, the changed nets routed, nothing placed
eco-done-layout: $(ECO_DONE)/rime_acq.odb

$(ECO_DONE)/inputs.sha: flow/eco_done.tcl $(BACKEND_TCL) $(SDC_FUNC) $(METAL_PATCH) $(BUILD)/final/rime_acq.odb \
		$(BUILD)/final/rime_acq.spef FORCE
	$(inputs)

$(ECO_DONE)/rime_acq.odb: $(ECO_DONE)/inputs.sha
	STAGE_DIR=$(@D) DB_IN=$(BUILD)/final/rime_acq.odb SPEF_IN=$(BUILD)/final/rime_acq.spef PATCH=$(METAL_PATCH) \
		$(OPENROAD) -exit -no_init -threads $(ECO_DONE_THREADS) -log $(@D)/eco_done.log flow/eco_done.tcl

$(ECO_DONE)/rime_acq.def $(ECO_DONE)/rime_acq.v $(ECO_DONE)/rime_acq.sdc $(ECO_DONE)/rime_acq.spef: $(ECO_DONE)/rime_acq.odb ;

# The patched layout's netlist against the synthesis of the new RTL, register by register: ABC's cec
# on our own reading of both netlists, then Yosys's equivalence passes on its own reading
eco-done-check: $(ECO_DONE)/rime_acq.v $(BUILD)/eco/synth/rime_acq.v
	$(PYTHON) eco/metal_check.py --reference $(BUILD)/eco/synth/rime_acq.v --netlist $(ECO_DONE)/rime_acq.v \
		--lib-dir $(LIB_DIR) --macros $(KIT_MACROS) --work $(ECO_DONE)/check
	WORK=$(ECO_DONE)/check REFERENCE=$(BUILD)/eco/synth/rime_acq.v LAYOUT=$(ECO_DONE)/rime_acq.v \
		PAIRS="$$(cat $(ECO_DONE)/check/pairs.txt)" $(YOSYS) -q -l $(ECO_DONE)/check/equiv.log -c eco/metal_equiv.tcl
	tail -n 3 $(ECO_DONE)/check/equiv_status.txt
