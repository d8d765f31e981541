FLOW_HOME ?= /opt/orfs/flow
SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

# Threads of each level's flow runs, pinned since results depend on the count.
# The partitions run side by side, then the top.
NUM_CORES_lane := 8
NUM_CORES_pivot := 4
NUM_CORES_row_update_engine := 8
LEVELS := lane pivot row_update_engine
PARTITIONS := lane pivot

# SOURCES
# STUB names a folder of stand-in modules for flow work while the RTL is incomplete.
RTL := rtl/engine_pkg.sv $(filter-out rtl/engine_pkg.sv,$(sort $(wildcard rtl/*.sv)))
STUB ?=
RTL += $(if $(STUB),$(filter-out $(addprefix $(STUB)/,$(notdir $(RTL))),$(sort $(wildcard $(STUB)/*.sv))))

# TOOLS
# The platform sets DONT_USE_CELLS after the design's configuration, so the
# list goes on the command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
OPENROAD := $(shell command -v openroad)
YOSYS := $(shell command -v yosys)
TOOL_VERSIONS := $(shell openroad -version 2>/dev/null | head -1) $(shell yosys -V 2>/dev/null)

orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
	FLOW_RTL='$(abspath $(filter %.sv,$(call level_rtl,$(1))))' NUM_CORES=$(NUM_CORES_$(1)) DONT_USE_CELLS='$(DONT_USE)' \
	OPENROAD_EXE=$(OPENROAD) OPENSTA_EXE=$(OPENROAD) YOSYS_EXE=$(YOSYS)
results = build/$(1)/results/asap7/$(1)/base
reports = build/$(1)/reports/asap7/$(1)/base

# The files under flow/STAGE that a level's configuration names.
hooks = $(sort $(filter flow/$(2)/%,$(subst $$(FLOW_ROOT)/,,$(shell cat flow/common.mk flow/$(1)/config.mk))))

# CONTENT HASHES
# A stage's stamp holds the hash of its inputs' contents and of the settings
# that reach it, and its done file the hash it was last built from. The stamp
# is rewritten only when the hash changes, and it is dated back to the done
# file when the hash is the one built from, so a stage reruns on a change of
# content and never on a file's date alone.
define stamp
	@mkdir -p $(dir $@)
	@{ for file in $(1); do echo "$$file $$(sha256sum < $$file | cut -c1-64)"; done; echo '$(subst ',,$(2))'; } \
		| sha256sum | cut -c1-64 > $@.new
	@if [ -f $(@:.hash=.done) ] && cmp -s $@.new $(@:.hash=.done); then mv $@.new $@; touch -r $(@:.hash=.done) $@; \
	elif cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs of $(@D) changed"; fi
endef

# A stage whose output is gone runs again whatever its stamp says.
missing = $(if $(wildcard $(1)),,FORCE)

.PHONY: all ci clean top FORCE $(LEVELS) $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) check-$(level) clean-$(level)) \
	$(foreach level,$(PARTITIONS),views-$(level))
all: $(LEVELS)
FORCE:

build:
	mkdir -p "$$(readlink -m build)"

# SYNTHESIS BY LEVEL
# The top's synthesis sees the partitions as black boxes and no views, so that
# it can run beside theirs; its floorplan reads their views. The macros' Liberty
# stays, so that the partitions' sources parse.
MACRO_LIBS := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x64.lib fakeregfile_128x64.lib)
# The pivot partition meets timing with room, so its synthesis maps no SLVT
# cell; repair may still swap critical cells to SLVT.
SYNTH_OVERRIDES_pivot := DONT_USE_CELLS='$(DONT_USE) *_ASAP7_75t_SL'
SYNTH_OVERRIDES_row_update_engine := ADDITIONAL_LEFS= ADDITIONAL_LIBS='$(MACRO_LIBS)' ADDITIONAL_SLOW_LIBS= ADDITIONAL_FAST_LIBS= ADDITIONAL_TYPICAL_LIBS=
FLOORPLAN_DEPENDS_row_update_engine := $(foreach level,$(PARTITIONS),build/$(level)/stamps/views.done)
FLOORPLAN_VIEWS_row_update_engine = $(wildcard $(foreach level,$(PARTITIONS),build/$(level)/views/*))

# A partition's netlist depends on its own hierarchy alone, so its stamp hashes
# those files and a change in the top's units leaves it built. The top reads
# the partitions' ports, so it hashes every file.
level_rtl = $(if $(filter $(1),$(PARTITIONS)),$(or $(shell python3 flow/synth/level_files.py $(1)),$(error no RTL list for $(1))),$(RTL)) flow/synth/level_files.py

# Other work shares build/LEVEL, so a clean removes only what the flow writes.
FLOW_OUTPUTS := logs objects reports results stamps views cells.txt synth.v floorplan.odb place.odb timing_place.txt

# LEVELS
# synth:     Yosys netlist (synth.v), cell count
# floorplan: scan swap, outline, pins, macros, taps, power grid
# place:     global placement, scan stitching, placed timing
# views:     abstract LEF and Liberty at each corner of a partition, for the top
define LEVEL
$(1): place-$(1)
synth-$(1): build/$(1)/stamps/synth.done
floorplan-$(1): build/$(1)/stamps/floorplan.done
place-$(1): build/$(1)/stamps/place.done build/$(1)/stamps/timing.done
clean-$(1):
	rm -rf $$(addprefix build/$(1)/,$$(FLOW_OUTPUTS))

check-$(1): build/$(1)/stamps/place.done
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan \
		CHECK_LEVEL=$(1) CHECK_ODB=$(CURDIR)/build/$(1)/place.odb

build/$(1)/stamps/synth.hash: FORCE | build
	$$(call stamp,$$(call level_rtl,$(1)) flow/common.mk flow/$(1)/config.mk constraints/$(1)/func.sdc $$(call hooks,$(1),synth),$$(DONT_USE) $$(SYNTH_OVERRIDES_$(1)) $$(TOOL_VERSIONS))

build/$(1)/stamps/synth.done: build/$(1)/stamps/synth.hash $$(call missing,build/$(1)/synth.v)
	rm -f $(call results,$(1))/clock_period.txt
	$$(call orfs,$(1)) $$(SYNTH_OVERRIDES_$(1)) do-yosys-canonicalize do-yosys
	cp $(call results,$(1))/1_2_yosys.v build/$(1)/synth.v
	python3 flow/synth/cell_count.py $(call reports,$(1))/synth_stat.txt $(1) > build/$(1)/cells.txt
	cat build/$(1)/cells.txt
	cp $$< $$@

build/$(1)/stamps/floorplan.hash: build/$(1)/stamps/synth.done $$(FLOORPLAN_DEPENDS_$(1)) FORCE
	$$(call stamp,build/$(1)/synth.v flow/common.mk flow/$(1)/config.mk constraints/$(1)/func.sdc \
		$$(call hooks,$(1),floorplan) $$(FLOORPLAN_VIEWS_$(1)),$$(DONT_USE) $$(TOOL_VERSIONS) $(NUM_CORES_$(1)))

build/$(1)/stamps/floorplan.done: build/$(1)/stamps/floorplan.hash $$(call missing,build/$(1)/floorplan.odb)
	$$(call orfs,$(1)) do-1_synth do-floorplan
	cp $(call results,$(1))/2_floorplan.odb build/$(1)/floorplan.odb
	cp $$< $$@

build/$(1)/stamps/place.hash: build/$(1)/stamps/floorplan.done FORCE
	$$(call stamp,build/$(1)/floorplan.odb $(call results,$(1))/2_floorplan.sdc flow/common.mk flow/$(1)/config.mk \
		$$(call hooks,$(1),place),$$(DONT_USE) $$(TOOL_VERSIONS) $(NUM_CORES_$(1)))

build/$(1)/stamps/place.done: build/$(1)/stamps/place.hash $$(call missing,build/$(1)/place.odb)
	$$(call orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(call results,$(1))/3_3_place_gp.odb build/$(1)/place.odb
	cp $$< $$@

build/$(1)/stamps/timing.hash: build/$(1)/stamps/place.done FORCE
	$$(call stamp,build/$(1)/place.odb constraints/$(1)/func.sdc constraints/$(1)/shift.sdc \
		flow/place/report_timing.tcl flow/common.mk flow/$(1)/config.mk,$$(TOOL_VERSIONS) $(NUM_CORES_$(1)))

build/$(1)/stamps/timing.done: build/$(1)/stamps/timing.hash $$(call missing,build/$(1)/timing_place.txt)
	rm -f build/$(1)/timing_place.txt
	for mode in func shift; do \
		$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/place/report_timing.tcl RUN_LOG_NAME_STEM=3_9_timing_$$$$mode \
			TIMING_ODB=$(CURDIR)/build/$(1)/place.odb TIMING_SDC=$(CURDIR)/constraints/$(1)/$$$$mode.sdc \
			TIMING_MODE=$$$$mode TIMING_REPORT=$(CURDIR)/build/$(1)/timing_place.txt > /dev/null; \
	done
	grep -A12 "^== " build/$(1)/timing_place.txt | grep -v "^Startpoint" || true
	cp $$< $$@
endef
$(foreach level,$(LEVELS),$(eval $(call LEVEL,$(level))))

# PARTITION VIEWS
# The top reads each partition through an abstract LEF and one Liberty view per
# corner in build/LEVEL/views. A partition with a back end takes them from its
# final database, so that the top is built against the routed layout; one
# without takes them from its placed database. views-placed-LEVEL writes the
# placed database's views into build/LEVEL/views_placed for runs that cannot
# wait for the back end. Each view is written in a session with that corner
# alone.
define PLACED_VIEWS
build/$(1)/stamps/$(2).hash: build/$(1)/stamps/place.done FORCE
	$$(call stamp,build/$(1)/place.odb constraints/$(1)/func.sdc flow/views/write_views.tcl flow/views/bound_views.py \
		flow/common.mk flow/$(1)/config.mk,$(2) $$(TOOL_VERSIONS) $(NUM_CORES_$(1)))

build/$(1)/stamps/$(2).done: build/$(1)/stamps/$(2).hash $$(call missing,build/$(1)/$(2)/$(1).lef)
	mkdir -p build/$(1)/$(2)
	for corner in slow typical fast; do \
		$$(call orfs,$(1)) run CORNERS=$$$$corner RUN_SCRIPT=$(CURDIR)/flow/views/write_views.tcl \
			RUN_LOG_NAME_STEM=$(2)_$$$$corner VIEW_ODB=$(CURDIR)/build/$(1)/place.odb \
			VIEW_DIR=$(CURDIR)/build/$(1)/$(2) VIEW_CORNER=$$$$corner; \
	done
	cp $$< $$@
endef

define FINAL_VIEWS
build/$(1)/stamps/views.hash: build/$(1)/stamps/final.done FORCE
	$$(call stamp,$$(sort $$(wildcard build/$(1)/final_views/*)),final)

build/$(1)/stamps/views.done: build/$(1)/stamps/views.hash $$(call missing,build/$(1)/views/$(1).lef)
	rm -rf build/$(1)/views
	mkdir -p build/$(1)/views
	cp build/$(1)/final_views/$(1).lef build/$(1)/final_views/$(1)_*.lib build/$(1)/views/
	cp $$< $$@
endef

$(foreach level,$(PARTITIONS),$(eval $(call PLACED_VIEWS,$(level),views_placed)))
$(foreach level,$(PARTITIONS),$(eval $(if $(wildcard flow/$(level)/backend.mk),$(call FINAL_VIEWS,$(level)),$(call PLACED_VIEWS,$(level),views))))
$(foreach level,$(PARTITIONS),$(eval views-$(level): build/$(level)/stamps/views.done))
$(foreach level,$(PARTITIONS),$(eval views-placed-$(level): build/$(level)/stamps/views_placed.done))
.PHONY: $(foreach level,$(PARTITIONS),views-placed-$(level))

# BACK END
# A level with flow/LEVEL/backend.mk goes on past global placement, with those
# settings read by these stages alone:
# cts:   repair, detailed placement, clock tree, timing repair after the tree
# route: global route, timing repair, detailed route, antennas, fill cells
# final: final database and GDS, extracted timing at each corner, and one Liberty
#        view per corner in build/LEVEL/final_views
BACKEND_LEVELS := $(patsubst flow/%/backend.mk,%,$(wildcard flow/*/backend.mk))
backend = $(subst flow/$(1)/config.mk,flow/$(1)/backend.mk,$(call orfs,$(1)))
backend_inputs = flow/common.mk flow/$(1)/config.mk flow/$(1)/backend.mk constraints/$(1)/func.sdc $(sort $(wildcard flow/$(2)/*.tcl flow/$(1)/*.tcl))$(if $(filter final,$(2)), flow/views/bound_views.py)

# ROUTE ECO
# A level in ROUTE_ECO_LEVELS takes ROUTE_ECO_ROUNDS more repair rounds on its
# routed database (flow/route_eco) before its final stage. They are a stage of
# their own, so that the route stage's database, which took the top 2.5 hours
# in r27, is not routed again. In r27 the top's route stage ended at -19.5 ps of
# setup at SS and 26 pins over their slew limit after its two rounds.
ROUTE_ECO_LEVELS := row_update_engine
ROUTE_ECO_ROUNDS := 2
routed = $(if $(filter $(1),$(ROUTE_ECO_LEVELS)),route_fix,route)

define ROUTE_ECO
route-eco-$(1): build/$(1)/stamps/route_eco.done

build/$(1)/stamps/route_eco.hash: build/$(1)/stamps/route.done FORCE
	$$(call stamp,build/$(1)/route.odb $(call results,$(1))/5_route.sdc $$(call backend_inputs,$(1),route_eco) \
		flow/route/after_detail_route.tcl flow/route/extract_routes.tcl,$$(DONT_USE) $$(TOOL_VERSIONS) $(NUM_CORES_$(1)) $(ROUTE_ECO_ROUNDS))

build/$(1)/stamps/route_eco.done: build/$(1)/stamps/route_eco.hash $$(call missing,build/$(1)/route_eco.odb)
	cp build/$(1)/route.odb $(call results,$(1))/5_route.odb
	$$(call backend,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/route_eco/eco_rounds.tcl RUN_LOG_NAME_STEM=5_4_route_eco \
		ECO_ROUNDS=$(ROUTE_ECO_ROUNDS)
	cp $(call results,$(1))/5_4_route_eco.odb build/$(1)/route_eco.odb
	cp $$< $$@
endef

# The paths still short of setup after those rounds get a repeater on their
# longest wire (flow/route_fix), on the database of the rounds.
define ROUTE_FIX
route-fix-$(1): build/$(1)/stamps/route_fix.done

build/$(1)/stamps/route_fix.hash: build/$(1)/stamps/route_eco.done FORCE
	$$(call stamp,build/$(1)/route_eco.odb $(call results,$(1))/5_route.sdc $$(call backend_inputs,$(1),route_fix) \
		flow/route/extract_routes.tcl flow/route/extract_child.tcl,$$(DONT_USE) $$(TOOL_VERSIONS) $(NUM_CORES_$(1)))

build/$(1)/stamps/route_fix.done: build/$(1)/stamps/route_fix.hash $$(call missing,build/$(1)/route_fix.odb)
	cp build/$(1)/route_eco.odb $(call results,$(1))/5_route.odb
	$$(call backend,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/route_fix/fix_paths.tcl RUN_LOG_NAME_STEM=5_5_route_fix
	cp $(call results,$(1))/5_5_route_fix.odb build/$(1)/route_fix.odb
	cp $$< $$@
endef
$(foreach level,$(ROUTE_ECO_LEVELS),$(eval $(call ROUTE_ECO,$(level))))
$(foreach level,$(ROUTE_ECO_LEVELS),$(eval $(call ROUTE_FIX,$(level))))

define BACKEND
cts-$(1): build/$(1)/stamps/cts.done
route-$(1): build/$(1)/stamps/route.done
final-$(1): build/$(1)/stamps/final.done

build/$(1)/stamps/cts.hash: build/$(1)/stamps/place.done FORCE
	$$(call stamp,build/$(1)/place.odb $(call results,$(1))/2_floorplan.sdc $$(call backend_inputs,$(1),cts),$$(DONT_USE) $$(TOOL_VERSIONS) $(NUM_CORES_$(1)))

build/$(1)/stamps/cts.done: build/$(1)/stamps/cts.hash $$(call missing,build/$(1)/cts.odb)
	cp build/$(1)/place.odb $(call results,$(1))/3_3_place_gp.odb
	$$(call backend,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts
	cp $(call results,$(1))/4_cts.odb build/$(1)/cts.odb
	head -5 $(call reports,$(1))/4_cts_corners.txt
	cp $$< $$@

build/$(1)/stamps/route.hash: build/$(1)/stamps/cts.done FORCE
	$$(call stamp,build/$(1)/cts.odb $(call results,$(1))/4_cts.sdc $$(call backend_inputs,$(1),route) flow/cts/report_corners.tcl,$$(DONT_USE) $$(TOOL_VERSIONS) $(NUM_CORES_$(1)))

build/$(1)/stamps/route.done: build/$(1)/stamps/route.hash $$(call missing,build/$(1)/route.odb)
	cp build/$(1)/cts.odb $(call results,$(1))/4_cts.odb
	$$(call backend,$(1)) do-5_1_grt
	head -5 $(call reports,$(1))/5_1_grt_corners.txt
	$$(call backend,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(call results,$(1))/5_route.odb build/$(1)/route.odb
	cp $$< $$@

build/$(1)/stamps/final.hash: build/$(1)/stamps/$(call routed,$(1)).done FORCE
	$$(call stamp,build/$(1)/$(call routed,$(1)).odb $(call results,$(1))/5_route.sdc $$(call backend_inputs,$(1),final),$$(DONT_USE) $$(TOOL_VERSIONS) $(NUM_CORES_$(1)))

build/$(1)/stamps/final.done: build/$(1)/stamps/final.hash $$(call missing,build/$(1)/final.gds)
	cp build/$(1)/$(call routed,$(1)).odb $(call results,$(1))/5_route.odb
	$$(call backend,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(call results,$(1))/6_final.odb build/$(1)/final.odb
	cp $(call results,$(1))/6_final.gds build/$(1)/final.gds
	rm -f build/$(1)/timing_final.txt
	mkdir -p build/$(1)/final_views
	for corner in slow typical fast; do \
		$$(call backend,$(1)) run CORNERS=$$$$corner RUN_SCRIPT=$(CURDIR)/flow/final/report_timing.tcl \
			RUN_LOG_NAME_STEM=6_timing_$$$$corner FINAL_ODB=$(CURDIR)/build/$(1)/final.odb FINAL_CORNER=$$$$corner > /dev/null; \
		$$(call backend,$(1)) run CORNERS=$$$$corner RUN_SCRIPT=$(CURDIR)/flow/final/write_views.tcl \
			RUN_LOG_NAME_STEM=6_views_$$$$corner FINAL_ODB=$(CURDIR)/build/$(1)/final.odb \
			VIEW_DIR=$(CURDIR)/build/$(1)/final_views FINAL_CORNER=$$$$corner > /dev/null; \
		sed -n 2,3p $(call reports,$(1))/6_timing_$$$$corner.txt >> build/$(1)/timing_final.txt; \
	done
	cat build/$(1)/timing_final.txt
	cp $$< $$@
endef
$(foreach level,$(BACKEND_LEVELS),$(eval $(call BACKEND,$(level))))
.PHONY: $(foreach level,$(BACKEND_LEVELS),cts-$(level) route-$(level) final-$(level))

top: row_update_engine

# PICTURES
define PICTURE
picture-$(1): build/$(1)/stamps/place.done
	FLOW_HOME=$(FLOW_HOME) python3 scripts/layout_picture.py $(1) build/$(1)/place.odb runs/pictures/$(1)_place.png
endef
$(foreach level,$(LEVELS),$(eval $(call PICTURE,$(level))))
.PHONY: $(foreach level,$(LEVELS),picture-$(level))

# PROTOCOL MODELS
# Outside CI: the message model takes about ten minutes on two threads, the cycle
# model about six, compiling included.
include model/protocol/model.mk

# SIGN-OFF
# Every level from a clean checkout to GDS, then signoff and the own checks.
include signoff.mk
include eco.mk

# HAND-OFF VIEWS
# GDS, LEF, Liberty, netlist, SPEF and SDC of every level in build/handoff.
include handoff.mk

# CONTINUOUS INTEGRATION
ci: | build
	scripts/ci.sh

clean: $(foreach level,$(LEVELS),clean-$(level))
	rm -rf build/signoff-ci
