# Project checks that the sign-off command does not make, included by the root Makefile

VERIFY_OUT ?= $(BUILD)/verify
VERIFY_TIMEOUT ?= 1800
DB ?= $(BUILD)/spares/rime_acq.odb
FLOORPLAN_DB ?= $(BUILD)/floorplan/rime_acq.odb
SPARES_LIST ?= $(BUILD)/spares/spares.txt
SCAN_CHAINS ?= $(BUILD)/place/scan_chains.txt
NETLIST ?= $(BUILD)/synth/rime_acq.v
DEF ?= $(BUILD)/spares/rime_acq.def
GDS ?= $(BUILD)/final/rime_acq.gds
BENCH_REPORT ?= $(SIGNOFF_OUT)/function/report.json
PYTHON_EXE ?= /opt/eda/bin/python3
VERILATOR ?= verilator
IVERILOG ?= iverilog
VVP ?= vvp

.PHONY: verify verify-scan verify-xcheck verify-floorplan verify-cells verify-withdrawn verify-cycles verify-probes \
	verify-shift-resets clock-spacing

# The inputs are checked as given and never rebuilt from here
verify: verify-scan verify-xcheck verify-floorplan verify-cells verify-withdrawn verify-cycles verify-probes verify-abstract \
	verify-shift-resets

# scan shift through every chain of the database's netlist
verify-scan:
	@mkdir -p $(VERIFY_OUT)/scan
	rm -f $(VERIFY_OUT)/scan/rime_acq.v $(VERIFY_OUT)/scan/physical_cells.v
	DB_IN=$(DB) OUT_DIR=$(VERIFY_OUT)/scan timeout $(VERIFY_TIMEOUT) $(OPENROAD_RUN) verify/write_netlist.tcl
	$(PYTHON) verify/scan_shift.py --netlist $(VERIFY_OUT)/scan/rime_acq.v --chains $(SCAN_CHAINS) \
		--lib-dir $(LIB_DIR) --out $(VERIFY_OUT)/scan --threads $(THREADS) --timeout $(VERIFY_TIMEOUT) \
		--yosys $(YOSYS) --verilator $(VERILATOR) \
		--models tb/models/ICGx1_ASAP7_75t_L.v $(sort $(wildcard tb/models/fakeram*.sv)) $(VERIFY_OUT)/scan/physical_cells.v

# no unknown control output after reset, four-state RTL simulation
verify-xcheck:
	@mkdir -p $(VERIFY_OUT)/xcheck
	$(IVERILOG) -g2012 -s xcheck_tb -o $(VERIFY_OUT)/xcheck/xcheck.vvp verify/xcheck_tb.sv $(RTL) \
		$(sort $(wildcard tb/models/*.v tb/models/*.sv)) > $(VERIFY_OUT)/xcheck/iverilog.log 2>&1 \
		|| { cat $(VERIFY_OUT)/xcheck/iverilog.log; exit 1; }
	timeout $(VERIFY_TIMEOUT) $(VVP) -n $(VERIFY_OUT)/xcheck/xcheck.vvp > $(VERIFY_OUT)/xcheck/xcheck.log 2>&1; \
		status=$$?; cat $(VERIFY_OUT)/xcheck/xcheck.log; \
		test $$status -eq 0 && grep -qx 'XCHECK PASS' $(VERIFY_OUT)/xcheck/xcheck.log

# floorplan targets, utilization among them, by the flow's own check
verify-floorplan:
	DB_IN=$(DB) FLOORPLAN_DB=$(FLOORPLAN_DB) SPARES_LIST=$(SPARES_LIST) timeout $(VERIFY_TIMEOUT) \
		$(OPENROAD_RUN) flow/check_floorplan.tcl

# placed utilization and SLVT share
verify-cells:
	DB_IN=$(DB) timeout $(VERIFY_TIMEOUT) $(OPENROAD_RUN) verify/cell_mix.tcl

# The reset exceptions of shift cover paths inside one clock. The proof shows from the netlist and
# the cells' functions that none of their endpoints can change what a shift does.
verify-shift-resets:
	@mkdir -p $(VERIFY_OUT)/shift_resets
	SDC=$(SDC_SHIFT) DB_IN=$(DB) OUT=$(VERIFY_OUT)/shift_resets timeout $(VERIFY_TIMEOUT) \
		$(OPENROAD) -exit -no_init -threads 2 verify/shift_reset_proof.tcl

# withdrawn SRAM shape: text files by the kit script, the GDS by its structure names
verify-withdrawn:
	$(KIT_CHECK) $(NETLIST) $(DEF)
	$(PYTHON_EXE) verify/withdrawn_gds.py $(GDS)

# wires of the nets that the ECO routed again against the clock-tree rules of the wires it kept
ECO_NETS ?= $(BUILD)/final/eco_route.txt
clock-spacing: DEF = $(BUILD)/final/rime_acq.def
clock-spacing:
	$(PYTHON) flow/clock_spacing.py --def $(DEF) --eco-nets $(ECO_NETS) \
		--tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		--cell-lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
			$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(SRAM_LEFS)

# bench pass cycles against the model's
verify-cycles:
	$(PYTHON) verify/pass_cycles.py --report $(BENCH_REPORT)

# The sign-off bench with checks on internal signals bound in, every run of design.json on the RTL.
# A run passes when it exits 0, prints no BENCH FAIL and its last line, Verilator's report aside, is BENCH PASS.
PROBES_OUT ?= $(VERIFY_OUT)/probes
PROBES_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	--output-groups 4 --output-split-cfuncs 1000 -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O1 OBJCACHE="
# The bench's main task becomes one very large C++ function, which takes minutes to compile with -O1.
# Without optimization the build is about a minute and each run stays under 20 s.
PROBES_PERIOD = $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])'
PROBES_RUNS = $(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

verify-probes:
	@mkdir -p $(PROBES_OUT)
	rm -f $(PROBES_OUT)/run.*
	$(VERILATOR) $(PROBES_FLAGS) --Mdir $(PROBES_OUT)/obj --prefix Vbench --top-module rime_acq_tb -o bench \
		-Itb -Irtl -I. $(sort $(wildcard tb/models/*.v tb/models/*.sv)) $(RTL) tb/rime_acq_tb.sv tb/rime_acq_probes.sv \
		> $(PROBES_OUT)/build.log 2>&1 || { tail -40 $(PROBES_OUT)/build.log; exit 1; }
	$(PROBES_RUNS) > $(PROBES_OUT)/runs.txt
	period=$$($(PROBES_PERIOD)); \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | tr -d + | tr ' ' ,); \
		{ timeout $(VERIFY_TIMEOUT) $(PROBES_OUT)/obj/bench +verilator+seed+1 $$plusargs +period_ns=$$period \
			> $(PROBES_OUT)/run.$$name.log 2>&1; echo $$? > $(PROBES_OUT)/run.$$name.exit; } & \
	done < $(PROBES_OUT)/runs.txt; \
	wait
	status=0; \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | tr -d + | tr ' ' ,); \
		log=$(PROBES_OUT)/run.$$name.log; code=$$(cat $(PROBES_OUT)/run.$$name.exit); \
		last=$$(grep -v -e '^- ' -e '^$$' $$log | tail -n 1); \
		if [ "$$code" = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			echo "PASS  $$name"; \
		else \
			echo "FAIL  $$name (exit $$code)"; grep 'BENCH FAIL' $$log | head -n 5; status=1; \
		fi; \
	done < $(PROBES_OUT)/runs.txt; \
	exit $$status

# Endpoints that each timing exception and case analysis covers, printed as the rows of the
# specification's exceptions table. One openroad session a mode, on the database as given.
EXCEPTIONS_OUT ?= $(BUILD)/exceptions

.PHONY: exceptions-table

exceptions-table:
	@mkdir -p $(EXCEPTIONS_OUT)
	rm -f $(EXCEPTIONS_OUT)/*.rows $(EXCEPTIONS_OUT)/*.totals $(EXCEPTIONS_OUT)/exceptions.rst
	for mode in func shift; do \
		MODE=$$mode SDC=constraints/rime_acq_$$mode.sdc DB_IN=$(DB) OUT=$(EXCEPTIONS_OUT) \
			timeout $(VERIFY_TIMEOUT) $(OPENROAD) -exit -no_init -threads 2 verify/exceptions.tcl \
			> $(EXCEPTIONS_OUT)/$$mode.log 2>&1 || { tail -n 20 $(EXCEPTIONS_OUT)/$$mode.log; exit 1; }; \
	done
	cat $(EXCEPTIONS_OUT)/func.rows $(EXCEPTIONS_OUT)/shift.rows > $(EXCEPTIONS_OUT)/exceptions.rst
	@cat $(EXCEPTIONS_OUT)/exceptions.rst
	@awk '{ print "exceptions " $$1 ": " $$2 " exceptions, " $$3 " excepted endpoints, " $$4 " timed endpoints"; \
		count += $$2; excepted += $$3; timed += $$4 } \
		END { print "exceptions, both modes: " count " exceptions, " excepted " excepted endpoints, " timed " timed endpoints" }' \
		$(EXCEPTIONS_OUT)/func.totals $(EXCEPTIONS_OUT)/shift.totals
