OWN := build/own/signoff
FINAL_NETLIST = $(call results,$(1))/6_final.v
SCAN_REPORT = $(call reports,$(1))/scan_chains.txt

# One item: its command's output goes to the item's log and one line to the
# summary. A failed item does not stop the run, so that the summary lists every
# item.
own_item = begin=$$(date +%s); \
	if $(2) > $(OWN)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict $(1) ($$(( $$(date +%s) - begin )) s) $(OWN)/$(1).log" | tee $(OWN)/$(1).result

# The sign-off command's verdict is its last line. SIGNOFF OPEN (exit 0) means
# that all that failed is on the pending list, and is no failure here.
signoff_item = begin=$$(date +%s); \
	signoff run signoff/$(1).toml -j $(NUM_CORES_$(1)) > $(OWN)/signoff_$(1).log 2>&1 || true; \
	verdict=$$(grep -o '^SIGNOFF [A-Z]*' $(OWN)/signoff_$(1).log | tail -1 | cut -c9- || true); \
	case "$$verdict" in PASS|OPEN) ;; FAIL|ERROR) verdict="FAIL ($$verdict)" ;; *) verdict="FAIL (no verdict)" ;; esac; \
	echo "$$verdict signoff_$(1) ($$(( $$(date +%s) - begin )) s) $(OWN)/signoff_$(1).log" | tee $(OWN)/signoff_$(1).result

# The floorplan and target check runs in OpenROAD with the level's settings.
targets = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_$(2) \
	CHECK_LEVEL=$(1) CHECK_ODB=$(CURDIR)/build/$(1)/$(2).odb CHECK_STAGE=$(2)

# The ceded revision's netlist and parasitics from its own sign-off run, with
# the partitions' from theirs.
ceded_signoff_views = --netlist row_update_engine=build/signoff/row_update_engine_ceded/layout/final.v \
	--spef 'row_update_engine=build/signoff/row_update_engine_ceded/parasitics/{CORNER}.spef'

scan_top = SCAN_LANE_NETLIST=$(call FINAL_NETLIST,lane) SCAN_PIVOT_NETLIST=$(call FINAL_NETLIST,pivot) \
	SCAN_LANE_REPORT=$(call SCAN_REPORT,lane) SCAN_PIVOT_REPORT=$(call SCAN_REPORT,pivot)

.PHONY: signoff signoff-build signoff-levels signoff-checks

# SIGN-OFF RUN
# Every level is rebuilt to GDS where its inputs changed, the partitions side by
# side and then the top, whose floorplan reads the partitions' views. Then the
# sign-off command judges each level, partitions first, and the own checks
# follow. The run fails if any item does, SIGNOFF OPEN aside.
signoff:
	rm -rf $(OWN)
	mkdir -p $(OWN)
	$(MAKE) --no-print-directory signoff-build
	$(MAKE) --no-print-directory signoff-levels
	$(MAKE) --no-print-directory signoff-checks
	@echo "== make signoff summary"
	@cat $$(ls -tr $(OWN)/*.result)
	@passed=$$(cat $(OWN)/*.result | grep -c '^PASS' || true); opened=$$(cat $(OWN)/*.result | grep -c '^OPEN' || true); \
		failed=$$(cat $(OWN)/*.result | grep -c '^FAIL' || true); \
		echo "$$passed passed, $$failed failed, $$opened open"; [ "$$failed" -eq 0 ]

# BUILD
signoff-build: | build
	mkdir -p $(OWN)
	@$(call own_item,build_partitions,$(MAKE) --no-print-directory -j2 final-lane final-pivot)
	@$(call own_item,build_views,$(MAKE) --no-print-directory -j2 views-lane views-pivot)
	@$(call own_item,build_top,$(MAKE) --no-print-directory final-row_update_engine)
	@$(call own_item,build_ceded,$(MAKE) --no-print-directory eco-final)

# SIGN-OFF BY LEVEL
# The top's levels check reads the partitions' runs under build/signoff.
signoff-levels:
	mkdir -p $(OWN)
	@( $(call signoff_item,lane) ) & ( $(call signoff_item,pivot) ) & wait
	@$(call signoff_item,row_update_engine)
	@$(call signoff_item,row_update_engine_ceded)

# OWN CHECKS
# Utilization is judged at the start of placement and the SLVT share on the
# final database. The flat timing and the clock trees read the netlists and
# parasitics that the sign-off runs extracted. The IR drop over the levels reads
# the power and drop figures of the sign-off runs, so it runs after them. The
# ceded revision's is fed at the base's points, with the same partitions' runs.
# The ceded revision is not placed again, so its targets are judged on its
# final database alone.
signoff-checks:
	mkdir -p $(OWN)
	@$(call own_item,rtl_list,python3 scripts/check_rtl_list.py)
	@$(call own_item,fourstate,scripts/fourstate/run.sh)
	@$(call own_item,forwarding_loop,scripts/loop/run.sh)
	@$(foreach level,$(LEVELS),$(call own_item,targets_place_$(level),$(call targets,$(level),place)); )
	@$(foreach level,$(LEVELS),$(call own_item,targets_final_$(level),$(call targets,$(level),final)); )
	@$(call own_item,scan_lane,scripts/scan/run.sh lane $(call FINAL_NETLIST,lane) $(call SCAN_REPORT,lane))
	@$(call own_item,scan_pivot,scripts/scan/run.sh pivot $(call FINAL_NETLIST,pivot) $(call SCAN_REPORT,pivot))
	@$(call own_item,scan_row_update_engine,$(scan_top) scripts/scan/run.sh row_update_engine \
		$(call FINAL_NETLIST,row_update_engine) $(call SCAN_REPORT,row_update_engine))
	@$(call own_item,flat_timing,python3 scripts/flat/run.py --jobs 4)
	@$(call own_item,clock_tree,python3 scripts/clocks/run.py --jobs 4)
	@$(call own_item,ir_drop,scripts/ir/run.sh)
	@$(call own_item,holds,scripts/merge_rate/run.sh --test holds --first 21 --seeds 2 --no-table --out build/own/holds)
	@$(call own_item,scan_row_update_engine_ceded,$(scan_top) SCAN_OUT=build/own/scan_ceded scripts/scan/run.sh \
		row_update_engine $(CEDED_RESULTS)/6_final.v $(call SCAN_REPORT,row_update_engine))
	@$(call own_item,flat_timing_ceded,python3 scripts/flat/run.py --jobs 4 $(ceded_signoff_views) --out build/own/flat_ceded)
	@$(call own_item,clock_tree_ceded,python3 scripts/clocks/run.py --jobs 4 $(ceded_signoff_views) --out build/own/clocks_ceded)
	@$(call own_item,ir_drop_ceded,scripts/ir/run.sh --config signoff/$(CEDED).toml --out build/own/ir_ceded)
	@$(call own_item,targets_final_ceded,$(call check_targets_ceded,final))
	mkdir -p $(CEDED_CHECKS)
	@$(call own_item,ceded_pins,$(check_pins_ceded))
	@$(call own_item,ceded_strip,$(check_strip_ceded))
	@$(call own_item,ceded_partitions,$(check_partitions_ceded))
