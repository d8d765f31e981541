# CEDED-STRIP REVISION
# Built in build/row_update_engine_ceded from the base's databases. No file
# under eco/ is an input of a base stage, so the base's stamps do not move.
CEDED := row_update_engine_ceded
NUM_CORES_row_update_engine_ceded := 8
CEDED_RESULTS := build/$(CEDED)/results/asap7/row_update_engine/ceded
CEDED_REPORTS := build/$(CEDED)/reports/asap7/row_update_engine/ceded
BASE_RESULTS := $(call results,row_update_engine)

# The base's final stage, which the ECO starts from. ECO_BASE_STAGE= takes
# the base's files as they stand in build/row_update_engine, without
# checking or remaking them.
ECO_BASE_STAGE ?= build/row_update_engine/stamps/final.done

eco_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f Makefile \
	DESIGN_CONFIG=$(CURDIR)/eco/$(1).mk WORK_HOME=$(CURDIR)/build/$(CEDED) FLOW_VARIANT=ceded \
	FLOW_RTL='$(abspath $(filter %.sv,$(RTL)))' NUM_CORES=$(NUM_CORES_$(CEDED)) DONT_USE_CELLS='$(DONT_USE)' \
	OPENROAD_EXE=$(OPENROAD) OPENSTA_EXE=$(OPENROAD) YOSYS_EXE=$(YOSYS)
eco_inputs = eco/ceded.mk eco/$(1).mk $(call backend_inputs,row_update_engine,$(2))
eco_settings = $(DONT_USE) $(TOOL_VERSIONS) $(NUM_CORES_$(CEDED))

.PHONY: eco eco-route eco-final eco-checks clean-eco
eco: eco-final
eco-route: build/$(CEDED)/stamps/route.done
eco-final: build/$(CEDED)/stamps/final.done
clean-eco:
	rm -rf $(addprefix build/$(CEDED)/,$(FLOW_OUTPUTS) route.odb final.odb final.gds final_views timing_final.txt checks)

# STRIP
# The base's final database loses the strip: new outline, rows and end caps,
# the grid built again, the trace pins on the new east edge, and the nets that
# the edge touches routed again. Every other cell and wire stays as signed off.
build/$(CEDED)/stamps/route.hash: $(ECO_BASE_STAGE) FORCE | build
	$(call stamp,build/row_update_engine/final.odb $(BASE_RESULTS)/6_final.sdc eco/strip.tcl \
		$(call eco_inputs,backend,route),$(eco_settings))

build/$(CEDED)/stamps/route.done: build/$(CEDED)/stamps/route.hash $(call missing,build/$(CEDED)/route.odb)
	mkdir -p $(CEDED_RESULTS)
	rm -f $(CEDED_RESULTS)/5_2_route.odb
	cp build/row_update_engine/final.odb $(CEDED_RESULTS)/5_1_strip_base.odb
	cp $(BASE_RESULTS)/6_final.sdc $(CEDED_RESULTS)/5_1_strip_base.sdc
	$(call eco_orfs,backend) run RUN_SCRIPT=$(CURDIR)/eco/strip.tcl RUN_LOG_NAME_STEM=5_2_eco_strip | grep -E '^(eco_strip|eco round|\[ERROR|Error)'
	$(call eco_orfs,backend) do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(CEDED_RESULTS)/5_route.odb build/$(CEDED)/route.odb
	cp $< $@

# FINAL
# The top's GDS merges the partitions' GDS, which the base's top merges too.
build/$(CEDED)/stamps/final.hash: build/$(CEDED)/stamps/route.done FORCE
	$(call stamp,build/$(CEDED)/route.odb $(CEDED_RESULTS)/5_route.sdc build/lane/final.gds build/pivot/final.gds \
		$(call eco_inputs,backend,final),$(eco_settings))

build/$(CEDED)/stamps/final.done: build/$(CEDED)/stamps/final.hash $(call missing,build/$(CEDED)/final.gds)
	cp build/$(CEDED)/route.odb $(CEDED_RESULTS)/5_route.odb
	$(call eco_orfs,backend) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(CEDED_RESULTS)/6_final.odb build/$(CEDED)/final.odb
	cp $(CEDED_RESULTS)/6_final.gds build/$(CEDED)/final.gds
	rm -f build/$(CEDED)/timing_final.txt
	mkdir -p build/$(CEDED)/final_views
	for corner in slow typical fast; do \
		$(call eco_orfs,backend) run CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/final/report_timing.tcl \
			RUN_LOG_NAME_STEM=6_timing_$$corner FINAL_ODB=$(CURDIR)/build/$(CEDED)/final.odb FINAL_CORNER=$$corner > /dev/null; \
		$(call eco_orfs,backend) run CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/final/write_views.tcl \
			RUN_LOG_NAME_STEM=6_views_$$corner FINAL_ODB=$(CURDIR)/build/$(CEDED)/final.odb \
			VIEW_DIR=$(CURDIR)/build/$(CEDED)/final_views FINAL_CORNER=$$corner > /dev/null; \
		sed -n 2,3p $(CEDED_REPORTS)/6_timing_$$corner.txt >> build/$(CEDED)/timing_final.txt; \
	done
	cat build/$(CEDED)/timing_final.txt
	cp $< $@

# OWN CHECKS
# The revision against the base, on both final databases and GDS: every pin
# (a table in checks/pins.txt), the empty strip, and the partitions' layouts
# and places.
CEDED_CHECKS := build/$(CEDED)/checks
ceded_quiet = 2>&1 | grep -v 'swig/python detected a memory leak'
ceded_database = openroad -python -no_splash -exit scripts/ceded/database.py
check_pins_ceded = ( $(ceded_database) pins build/row_update_engine/final.odb build/$(CEDED)/final.odb \
	$(CEDED_CHECKS)/pins.txt $(ceded_quiet) )
check_strip_ceded = ( $(ceded_database) strip build/$(CEDED)/final.odb $(ceded_quiet) \
	&& python3 scripts/ceded/layout.py strip build/$(CEDED)/final.gds )
check_partitions_ceded = ( $(ceded_database) partitions build/row_update_engine/final.odb build/$(CEDED)/final.odb $(ceded_quiet) \
	&& python3 scripts/ceded/layout.py partitions build/row_update_engine/final.gds build/$(CEDED)/final.gds )

# Floorplan, utilization, pin and SLVT targets, as for the base, where
# CEDED_FRACTION = 0 leaves no strip to keep free.
check_targets_ceded = $(call eco_orfs,config) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py \
	RUN_LOG_NAME_STEM=check_$(1) CHECK_LEVEL=row_update_engine CHECK_ODB=$(CURDIR)/build/$(CEDED)/$(1).odb CHECK_STAGE=$(1)

eco-checks: build/$(CEDED)/stamps/final.done
	mkdir -p $(CEDED_CHECKS)
	$(check_pins_ceded)
	$(check_strip_ceded)
	$(check_partitions_ceded)
