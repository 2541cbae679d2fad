# Back end: clock trees, routing, ECO and GDS (included by the Makefile)

KLAYOUT ?= klayout
BACKEND_TCL := flow/corners.tcl flow/reports.tcl
SRAM_LEFS = $(shell awk '!/^#/ {print $$2}' $(KIT_MACROS))

.PHONY: cts route eco gds clean-backend

# clock trees, SRAM clock tree, repair at both corners
cts: $(BUILD)/cts/rime_acq.odb

$(BUILD)/cts/inputs.sha: flow/cts.tcl $(BACKEND_TCL) $(SDC_FUNC) $(KIT_MACROS) $(BUILD)/spares/rime_acq.odb FORCE
	$(inputs)

$(BUILD)/cts/rime_acq.odb: $(BUILD)/cts/inputs.sha
	STAGE_DIR=$(@D) DB_IN=$(BUILD)/spares/rime_acq.odb \
		$(OPENROAD_RUN) -log $(@D)/cts.log flow/cts.tcl

# global route with repair, detailed route, fill
route: $(BUILD)/route/rime_acq.odb

$(BUILD)/route/inputs.sha: flow/route.tcl $(BACKEND_TCL) $(SDC_FUNC) $(BUILD)/cts/rime_acq.odb FORCE
	$(inputs)

$(BUILD)/route/rime_acq.odb: $(BUILD)/route/inputs.sha
	STAGE_DIR=$(@D) DB_IN=$(BUILD)/cts/rime_acq.odb \
		$(OPENROAD_RUN) -log $(@D)/route.log flow/route.tcl

$(BUILD)/route/rime_acq.def $(BUILD)/route/rime_acq.spef: $(BUILD)/route/rime_acq.odb ;

# ECO on the routed database, the files that sign-off reads
# ECO_ROUTE=incremental (the default) routes only the nets that the ECO changed, plus the nets on
# any pin that the router finds no access to (DRT-1231), and keeps every other wire; full routes
# the whole block again, as the layout of runs 13 and 18 was made. The incremental route stopped on
# DRT-1231 until the clock-tree rules came off the nets that it keeps (runs/19_eco_route_probes.rst).
ECO_ROUTE ?= incremental
# The router's result depends on its thread count, so the stage is pinned at 7 threads and a
# rebuild repeats it.
ECO_THREADS ?= 7
eco: $(BUILD)/final/rime_acq.odb

$(BUILD)/final/inputs.sha: flow/eco.tcl $(BACKEND_TCL) $(SDC_FUNC) $(BUILD)/route/rime_acq.odb \
		$(BUILD)/route/rime_acq.spef FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "ECO_ROUTE=$(ECO_ROUTE)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/final/rime_acq.odb: $(BUILD)/final/inputs.sha
	STAGE_DIR=$(@D) DB_IN=$(BUILD)/route/rime_acq.odb SPEF_IN=$(BUILD)/route/rime_acq.spef \
		ECO_ROUTE=$(ECO_ROUTE) $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) -log $(@D)/eco.log flow/eco.tcl

$(BUILD)/final/rime_acq.def $(BUILD)/final/rime_acq.v $(BUILD)/final/rime_acq.sdc: $(BUILD)/final/rime_acq.odb ;

# GDS from the final DEF and the kit's cell layouts
gds: $(BUILD)/final/rime_acq.gds

$(BUILD)/final/gds_inputs.sha: flow/gds.py $(BUILD)/final/rime_acq.def FORCE
	$(inputs)

$(BUILD)/final/rime_acq.gds: $(BUILD)/final/gds_inputs.sha
	$(KLAYOUT) -zz -r flow/gds.py -rd design=rime_acq \
		-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd layer_properties=$(PLATFORM_DIR)/KLayout/asap7.lyp \
		-rd lef_files="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
			$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
			$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(SRAM_LEFS)" \
		-rd gds_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
			$(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
		-rd allow_empty='fakeram.*' \
		-rd def_file=$(BUILD)/final/rime_acq.def \
		-rd gds_file=$@ -rd image_file=$(BUILD)/final/rime_acq.png \
		2>&1 | tee $(BUILD)/final/gds.log; test $${PIPESTATUS[0]} -eq 0

clean-backend:
	rm -rf $(BUILD)/cts $(BUILD)/route $(BUILD)/final $(BUILD)/views
