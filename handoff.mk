# HAND-OFF VIEWS
# One folder a level in build/handoff, from the level's final database.
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
handoff_copies = $(1).gds $(1).v $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib)
handoff_files = $(handoff_copies) $(1).spef $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)

# The hand-off sessions run on 4 threads at every level. They extract and write
# files, so their results do not depend on the count, and they can run beside
# another level's flow.
HANDOFF_CORES := 4
handoff_orfs = $(call backend,$(1)) NUM_CORES=$(HANDOFF_CORES)

# The constraints source the sign-off command's port budget procedures, which
# choose each budget's reference register.
PORT_BUDGET_TCL := /opt/signoff/sdc.tcl

# The manifest names the commit of the checkout that wrote it. The final
# database that it comes from is current with that checkout, because every
# hand-off rule waits for the level's final stage.
HANDOFF_COMMIT = $(shell git rev-parse HEAD)$(shell git diff --quiet HEAD -- || echo ' with uncommitted changes')

define HANDOFF
handoff-$(1): build/$(1)/stamps/handoff_manifest.done

# FINAL STAGE FILES
build/$(1)/stamps/handoff_files.hash: build/$(1)/stamps/final.done FORCE
	$$(call stamp,build/$(1)/final.gds $(call results,$(1))/6_final.v build/$(1)/final_views/$(1).lef \
		$$(foreach corner,$$(HANDOFF_CORNERS),build/$(1)/final_views/$(1)_$$(corner).lib),handoff files)

build/$(1)/stamps/handoff_files.done: build/$(1)/stamps/handoff_files.hash \
		$$(foreach file,$$(call handoff_copies,$(1)),$$(call missing,build/handoff/$(1)/$$(file)))
	mkdir -p build/handoff/$(1)
	cp build/$(1)/final.gds build/handoff/$(1)/$(1).gds
	cp $(call results,$(1))/6_final.v build/handoff/$(1)/$(1).v
	cp build/$(1)/final_views/$(1).lef build/handoff/$(1)/$(1).lef
	for corner in $$(HANDOFF_CORNERS); do cp build/$(1)/final_views/$(1)_$$$$corner.lib build/handoff/$(1)/; done
	cp $$< $$@

# PARASITICS
build/$(1)/stamps/handoff_spef.hash: build/$(1)/stamps/final.done FORCE
	$$(call stamp,build/$(1)/final.odb flow/handoff/write_parasitics.tcl flow/common.mk flow/$(1)/config.mk \
		flow/$(1)/backend.mk,$$(TOOL_VERSIONS))

build/$(1)/stamps/handoff_spef.done: build/$(1)/stamps/handoff_spef.hash $$(call missing,build/handoff/$(1)/$(1).spef)
	mkdir -p build/handoff/$(1)
	$$(call handoff_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/handoff/write_parasitics.tcl RUN_LOG_NAME_STEM=7_handoff_spef \
		HANDOFF_ODB=$(CURDIR)/build/$(1)/final.odb HANDOFF_SPEF=$(CURDIR)/build/handoff/$(1)/$(1).spef > /dev/null
	cp $$< $$@

# MODE CONSTRAINTS
# All three corners are read, so that each reference register is the one
# nearest the mean clock arrival at every corner of the views.
build/$(1)/stamps/handoff_sdc.hash: build/$(1)/stamps/handoff_spef.done FORCE
	$$(call stamp,build/$(1)/final.odb build/handoff/$(1)/$(1).spef $$(foreach mode,$$(HANDOFF_MODES),constraints/$(1)/$$(mode).sdc) \
		$$(PORT_BUDGET_TCL) flow/handoff/write_constraints.tcl flow/common.mk flow/$(1)/config.mk flow/$(1)/backend.mk \
		$$(FLOORPLAN_VIEWS_$(1)),$$(HANDOFF_CORNERS) $$(TOOL_VERSIONS))

build/$(1)/stamps/handoff_sdc.done: build/$(1)/stamps/handoff_sdc.hash \
		$$(foreach mode,$$(HANDOFF_MODES),$$(call missing,build/handoff/$(1)/$(1)_$$(mode).sdc))
	for mode in $$(HANDOFF_MODES); do \
		$$(call handoff_orfs,$(1)) run CORNERS='$$(HANDOFF_CORNERS)' RUN_SCRIPT=$(CURDIR)/flow/handoff/write_constraints.tcl \
			RUN_LOG_NAME_STEM=7_handoff_sdc_$$$$mode HANDOFF_ODB=$(CURDIR)/build/$(1)/final.odb \
			HANDOFF_SPEF=$(CURDIR)/build/handoff/$(1)/$(1).spef HANDOFF_MODE_SDC=$(CURDIR)/constraints/$(1)/$$$$mode.sdc \
			HANDOFF_SDC=$(CURDIR)/build/handoff/$(1)/$(1)_$$$$mode.sdc > /dev/null; \
	done
	cp $$< $$@

# MANIFEST
build/$(1)/stamps/handoff_manifest.hash: build/$(1)/stamps/handoff_files.done build/$(1)/stamps/handoff_spef.done \
		build/$(1)/stamps/handoff_sdc.done FORCE
	$$(call stamp,$$(addprefix build/handoff/$(1)/,$$(call handoff_files,$(1))),$$(HANDOFF_COMMIT))

build/$(1)/stamps/handoff_manifest.done: build/$(1)/stamps/handoff_manifest.hash $$(call missing,build/handoff/$(1)/manifest.txt)
	{ echo "Level   $(1)"; echo "Commit  $$(HANDOFF_COMMIT)"; echo; printf '%-24s %s\n' File SHA-256; \
		for file in $$(call handoff_files,$(1)); do \
			printf '%-24s %s\n' $$$$file $$$$(sha256sum < build/handoff/$(1)/$$$$file | cut -c1-64); \
		done; } > build/handoff/$(1)/manifest.txt
	cat build/handoff/$(1)/manifest.txt
	cp $$< $$@
endef
$(foreach level,$(BACKEND_LEVELS),$(eval $(call HANDOFF,$(level))))

handoff: $(foreach level,$(BACKEND_LEVELS),handoff-$(level))
handoff-top: handoff-row_update_engine
clean-handoff:
	rm -rf build/handoff $(foreach level,$(BACKEND_LEVELS),build/$(level)/stamps/handoff_*)
.PHONY: handoff handoff-top clean-handoff $(foreach level,$(BACKEND_LEVELS),handoff-$(level))
