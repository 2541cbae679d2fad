# Revision 1 (STATUS.DONE, ID.REVISION): patches on a copy of the frozen sources (included by the
# Makefile of commit 2df1002, which builds run 22's layout; later commits leave it out)

# The copy's path is named in eco/design_done.json
ECO_SRC := build/eco/src
ECO_PATCHES := eco/done_rtl.patch eco/done_bench.patch
ECO_CONFIG := signoff/rime_acq_done.toml
ECO_DESIGN := eco/design_done.json
ECO_JOBS ?= 2
TB_MODELS := $(sort $(wildcard tb/models/*.v tb/models/*.sv))
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
ECO_MODELS := $(patsubst tb/%,$(ECO_SRC)/tb/%,$(TB_MODELS))

.PHONY: eco-src eco-bench eco-function eco-probes eco-synth eco-cells

# Patches apply without fuzz, so a change to the frozen files underneath them stops the build
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(RTL) $(wildcard tb/*.sv) $(TB_MODELS)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

# bench, coverage and mutants on the patched RTL, and the lock
eco-bench: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(ECO_JOBS) --out $(SIGNOFF_OUT)/done_function

# lock, design and bench alone
eco-function: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench -j $(ECO_JOBS) --out $(SIGNOFF_OUT)/done_function

# The bench with its internal probes on the patched RTL, two runs at a time
ECO_PROBES_OUT ?= $(VERIFY_OUT)/done_probes
ECO_PROBES_FLAGS = $(subst -j 4,-j $(ECO_JOBS),$(PROBES_FLAGS))
ECO_PROBES_RUNS = $(PYTHON) -c 'import json; print("\n".join(json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]))'

eco-probes: eco-src
	@mkdir -p $(ECO_PROBES_OUT)
	rm -f $(ECO_PROBES_OUT)/run.*
	$(VERILATOR) $(ECO_PROBES_FLAGS) --Mdir $(ECO_PROBES_OUT)/obj --prefix Vbench --top-module rime_acq_tb -o bench \
		-I$(ECO_SRC)/tb -I$(ECO_SRC)/rtl -I. $(ECO_MODELS) $(ECO_RTL) $(ECO_SRC)/tb/rime_acq_tb.sv $(ECO_SRC)/tb/rime_acq_probes.sv \
		> $(ECO_PROBES_OUT)/build.log 2>&1 || { tail -40 $(ECO_PROBES_OUT)/build.log; exit 1; }
	$(ECO_PROBES_RUNS) > $(ECO_PROBES_OUT)/runs.txt
	period=$$($(PROBES_PERIOD)); \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | tr -d + | tr ' ' ,); \
		while [ $$(jobs -rp | wc -l) -ge $(ECO_JOBS) ]; do wait -n; done; \
		{ timeout $(VERIFY_TIMEOUT) $(ECO_PROBES_OUT)/obj/bench +verilator+seed+1 $$plusargs +period_ns=$$period \
			> $(ECO_PROBES_OUT)/run.$$name.log 2>&1; echo $$? > $(ECO_PROBES_OUT)/run.$$name.exit; } & \
	done < $(ECO_PROBES_OUT)/runs.txt; \
	wait
	status=0; \
	for name in $$(tr -d + < $(ECO_PROBES_OUT)/runs.txt | tr ' ' ,); do \
		log=$(ECO_PROBES_OUT)/run.$$name.log; code=$$(cat $(ECO_PROBES_OUT)/run.$$name.exit); \
		last=$$(grep -v -e '^- ' -e '^$$' $$log | tail -n 1); \
		if [ "$$code" = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			echo "PASS  $$name"; \
		else \
			echo "FAIL  $$name (exit $$code)"; grep 'BENCH FAIL' $$log | head -n 5; status=1; \
		fi; \
	done; \
	exit $$status

# Synthesis of the patched RTL with the project's script, and the cells in the cones of the changed
# registers against the frozen RTL's synthesis (make synth). Bits 8 and 9 of the ring node's
# frame_data are named ring_command_code in the netlist.
eco-synth: $(BUILD)/eco/synth/rime_acq.v

$(BUILD)/eco/synth/rime_acq.v: $(ECO_SRC)/applied flow/synth.tcl $(KIT_MACROS)
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) RTL_FILES="$(ECO_RTL)" LANES=$(LANES) \
		$(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl

eco-cells: $(BUILD)/eco/synth/rime_acq.v $(BUILD)/synth/rime_acq.v
	$(PYTHON) eco/cone_cells.py --lib-dir $(LIB_DIR) --base $(BUILD)/synth/rime_acq.v --changed $< \
		--flops 'stat_phase*' stat_busy_reg 'u_ring_node.frame_data*' 'ring_command_code*'
