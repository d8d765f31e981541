# HAND-OFF VIEWS
# One folder a level in build/handoff, from the level's final database.
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# OUTLINES
# The ceded revision is handed off beside the base's top, in its own folder.
# Its views carry the cell name row_update_engine, as the base's do, and come
# from its own results with the base's constraints and the revision's settings.
HANDOFF_LEVELS := $(BACKEND_LEVELS) $(CEDED)
HANDOFF_CELL_$(CEDED) := row_update_engine
HANDOFF_RESULTS_$(CEDED) := $(CEDED_RESULTS)
HANDOFF_SETTINGS_$(CEDED) := eco/ceded.mk eco/backend.mk
HANDOFF_FLOW_$(CEDED) := ceded_backend
ceded_backend = $(call eco_orfs,backend)

handoff_cell = $(or $(HANDOFF_CELL_$(1)),$(1))
handoff_results = $(or $(HANDOFF_RESULTS_$(1)),$(call results,$(1)))
handoff_settings = $(strip $(HANDOFF_SETTINGS_$(1)) flow/common.mk flow/$(call handoff_cell,$(1))/config.mk \
	flow/$(call handoff_cell,$(1))/backend.mk)
handoff_copies = $(foreach cell,$(call handoff_cell,$(1)),$(cell).gds $(cell).v $(cell).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(cell)_$(corner).lib))
handoff_files = $(handoff_copies) $(foreach cell,$(call handoff_cell,$(1)),$(cell).spef \
	$(foreach mode,$(HANDOFF_MODES),$(cell)_$(mode).sdc))

# The hand-off sessions run on 4 threads at every level. They extract and write
# files, so their results do not depend on the count, and they can run beside
# another level's flow.
HANDOFF_CORES := 4
handoff_orfs = $(call $(or $(HANDOFF_FLOW_$(1)),backend),$(1)) NUM_CORES=$(HANDOFF_CORES)

# Every rule waits for the level's final stage. HANDOFF_FINAL= takes the final
# files as they stand instead, without checking or remaking them, and the
# manifest then says so.
HANDOFF_FINAL ?= final.done
handoff_final = $(addprefix build/$(1)/stamps/,$(HANDOFF_FINAL))

# The constraints source the sign-off command's port budget procedures, which
# choose each budget's reference register.
PORT_BUDGET_TCL := /opt/signoff/sdc.tcl

# The manifest names the commit of the checkout that wrote it.
HANDOFF_COMMIT = $(shell git rev-parse HEAD)$(shell git diff --quiet HEAD -- || echo ' with uncommitted changes')
HANDOFF_SOURCE = $(if $(HANDOFF_FINAL),final stage current with this commit,final files taken as they stood and not checked against this commit)

define HANDOFF
handoff-$(1): build/$(1)/stamps/handoff_manifest.done

# FINAL STAGE FILES
build/$(1)/stamps/handoff_files.hash: $(call handoff_final,$(1)) FORCE
	$$(call stamp,build/$(1)/final.gds $(call handoff_results,$(1))/6_final.v build/$(1)/final_views/$(2).lef \
		$$(foreach corner,$$(HANDOFF_CORNERS),build/$(1)/final_views/$(2)_$$(corner).lib),handoff files)

build/$(1)/stamps/handoff_files.done: build/$(1)/stamps/handoff_files.hash \
		$$(foreach file,$$(call handoff_copies,$(1)),$$(call missing,build/handoff/$(1)/$$(file)))
	mkdir -p build/handoff/$(1)
	cp build/$(1)/final.gds build/handoff/$(1)/$(2).gds
	cp $(call handoff_results,$(1))/6_final.v build/handoff/$(1)/$(2).v
	cp build/$(1)/final_views/$(2).lef build/handoff/$(1)/$(2).lef
	for corner in $$(HANDOFF_CORNERS); do cp build/$(1)/final_views/$(2)_$$$$corner.lib build/handoff/$(1)/; done
	cp $$< $$@

# PARASITICS
build/$(1)/stamps/handoff_spef.hash: $(call handoff_final,$(1)) FORCE
	$$(call stamp,build/$(1)/final.odb flow/handoff/write_parasitics.tcl $(call handoff_settings,$(1)),$$(TOOL_VERSIONS))

build/$(1)/stamps/handoff_spef.done: build/$(1)/stamps/handoff_spef.hash $$(call missing,build/handoff/$(1)/$(2).spef)
	mkdir -p build/handoff/$(1)
	$$(call handoff_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/handoff/write_parasitics.tcl RUN_LOG_NAME_STEM=7_handoff_spef \
		HANDOFF_ODB=$(CURDIR)/build/$(1)/final.odb HANDOFF_SPEF=$(CURDIR)/build/handoff/$(1)/$(2).spef > /dev/null
	cp $$< $$@

# MODE CONSTRAINTS
# All three corners are read, so that each reference register is the one
# nearest the mean clock arrival at every corner of the views.
build/$(1)/stamps/handoff_sdc.hash: build/$(1)/stamps/handoff_spef.done FORCE
	$$(call stamp,build/$(1)/final.odb build/handoff/$(1)/$(2).spef $$(foreach mode,$$(HANDOFF_MODES),constraints/$(2)/$$(mode).sdc) \
		$$(PORT_BUDGET_TCL) flow/handoff/write_constraints.tcl $(call handoff_settings,$(1)) \
		$$(FLOORPLAN_VIEWS_$(2)),$$(HANDOFF_CORNERS) $$(TOOL_VERSIONS))

build/$(1)/stamps/handoff_sdc.done: build/$(1)/stamps/handoff_sdc.hash \
		$$(foreach mode,$$(HANDOFF_MODES),$$(call missing,build/handoff/$(1)/$(2)_$$(mode).sdc))
	for mode in $$(HANDOFF_MODES); do \
		$$(call handoff_orfs,$(1)) run CORNERS='$$(HANDOFF_CORNERS)' RUN_SCRIPT=$(CURDIR)/flow/handoff/write_constraints.tcl \
			RUN_LOG_NAME_STEM=7_handoff_sdc_$$$$mode HANDOFF_ODB=$(CURDIR)/build/$(1)/final.odb \
			HANDOFF_SPEF=$(CURDIR)/build/handoff/$(1)/$(2).spef HANDOFF_MODE_SDC=$(CURDIR)/constraints/$(2)/$$$$mode.sdc \
			HANDOFF_SDC=$(CURDIR)/build/handoff/$(1)/$(2)_$$$$mode.sdc > /dev/null; \
	done
	python3 flow/handoff/check_constraints.py $$(foreach mode,$$(HANDOFF_MODES),build/handoff/$(1)/$(2)_$$(mode).sdc)
	cp $$< $$@

# MANIFEST
build/$(1)/stamps/handoff_manifest.hash: build/$(1)/stamps/handoff_files.done build/$(1)/stamps/handoff_spef.done \
		build/$(1)/stamps/handoff_sdc.done FORCE
	$$(call stamp,$$(addprefix build/handoff/$(1)/,$$(call handoff_files,$(1))),$$(HANDOFF_COMMIT))

build/$(1)/stamps/handoff_manifest.done: build/$(1)/stamps/handoff_manifest.hash $$(call missing,build/handoff/$(1)/manifest.txt)
	{ echo "Level   $(1)"; echo "Cell    $(2)"; echo "Commit  $$(HANDOFF_COMMIT)"; echo "Source  $$(HANDOFF_SOURCE)"; \
		echo; printf '%-32s %s\n' File SHA-256; \
		for file in $$(call handoff_files,$(1)); do \
			printf '%-32s %s\n' $$$$file $$$$(sha256sum < build/handoff/$(1)/$$$$file | cut -c1-64); \
		done; } > build/handoff/$(1)/manifest.txt
	cat build/handoff/$(1)/manifest.txt
	cp $$< $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call HANDOFF,$(level),$(call handoff_cell,$(level)))))

handoff: $(foreach level,$(HANDOFF_LEVELS),handoff-$(level))
handoff-top: handoff-row_update_engine
handoff-ceded: handoff-$(CEDED)
clean-handoff:
	rm -rf build/handoff $(foreach level,$(HANDOFF_LEVELS),build/$(level)/stamps/handoff_*)
.PHONY: handoff handoff-top handoff-ceded clean-handoff $(foreach level,$(HANDOFF_LEVELS),handoff-$(level))
