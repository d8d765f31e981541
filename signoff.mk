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

.PHONY: signoff signoff-items

# SIGN-OFF RUN
# Every level is rebuilt to GDS where its inputs changed, the partitions side by
# side and then the top, whose floorplan reads the partitions' views, then the
# ceded revision from the top's final database. Each item is a file in $(OWN)
# that names its inputs, so up to three items run at once: the partitions'
# sign-off runs beside the top's build, and the top's sign-off run and own
# checks beside the revision's build. A failed item does not stop the others.
# The run fails if any item does, SIGNOFF OPEN aside.
signoff:
	rm -rf $(OWN)
	mkdir -p $(OWN)
	$(MAKE) --no-print-directory -j3 signoff-items
	@echo "== make signoff summary"
	@cat $$(ls -tr $(OWN)/*.result)
	@passed=$$(cat $(OWN)/*.result | grep -c '^PASS' || true); opened=$$(cat $(OWN)/*.result | grep -c '^OPEN' || true); \
		failed=$$(cat $(OWN)/*.result | grep -c '^FAIL' || true); \
		echo "$$passed passed, $$failed failed, $$opened open"; [ "$$failed" -eq 0 ]

# An item: its name, the items it waits for, and its command.
define ITEM
$(OWN)/$(1).result: $(addprefix $(OWN)/,$(addsuffix .result,$(2))) | build
	@mkdir -p $(OWN)
	@$$(call own_item,$(1),$(3))
endef

define LEVEL_ITEM
$(OWN)/signoff_$(1).result: $(addprefix $(OWN)/,$(addsuffix .result,$(2))) | build
	@mkdir -p $(OWN)
	@$$(call signoff_item,$(1))
endef

# BUILD
$(eval $(call ITEM,build_partitions,,$(MAKE) --no-print-directory -j2 final-lane final-pivot))
$(eval $(call ITEM,build_views,build_partitions,$(MAKE) --no-print-directory -j2 views-lane views-pivot))
$(eval $(call ITEM,build_top,build_views,$(MAKE) --no-print-directory final-row_update_engine))
$(eval $(call ITEM,build_ceded,build_top,$(MAKE) --no-print-directory eco-final))

# SIGN-OFF BY LEVEL
# The top's levels check reads the partitions' runs under build/signoff.
$(eval $(call LEVEL_ITEM,lane,build_views))
$(eval $(call LEVEL_ITEM,pivot,build_views))
$(eval $(call LEVEL_ITEM,row_update_engine,build_top signoff_lane signoff_pivot))
$(eval $(call LEVEL_ITEM,row_update_engine_ceded,build_ceded signoff_lane signoff_pivot))

# OWN CHECKS
# The simulations run while the top builds. Utilization is judged at the start
# of placement and the SLVT share on the final database. The flat timing and
# the clock trees read the netlists and parasitics that the sign-off runs
# extracted, and the IR drop over the levels their power and drop figures, so
# they follow the runs. The ceded revision's IR is fed at the base's points,
# with the same partitions' runs. The revision is not placed again, so its
# targets are judged on its final database alone. Each flat timing or clock
# item runs four timing sessions of about 3 GB, and the ceded revision's
# detailed route takes up to 25 GB, so the base's flat timing waits for the
# ceded build and every clock item for its flat timing. Two such items beside
# that route ran the machine out of memory in r24.
$(eval $(call ITEM,rtl_list,build_views,python3 scripts/check_rtl_list.py))
$(eval $(call ITEM,fourstate,build_views,scripts/fourstate/run.sh))
$(eval $(call ITEM,forwarding_loop,build_views,scripts/loop/run.sh))
$(eval $(call ITEM,holds,build_views,scripts/merge_rate/run.sh --test holds --first 21 --seeds 2 --no-table --out build/own/holds))
$(foreach level,lane pivot,$(eval $(call ITEM,targets_place_$(level),build_partitions,$(call targets,$(level),place))))
$(foreach level,lane pivot,$(eval $(call ITEM,targets_final_$(level),build_partitions,$(call targets,$(level),final))))
$(eval $(call ITEM,targets_place_row_update_engine,build_top,$(call targets,row_update_engine,place)))
$(eval $(call ITEM,targets_final_row_update_engine,build_top,$(call targets,row_update_engine,final)))
$(eval $(call ITEM,scan_lane,build_partitions,scripts/scan/run.sh lane $(call FINAL_NETLIST,lane) $(call SCAN_REPORT,lane)))
$(eval $(call ITEM,scan_pivot,build_partitions,scripts/scan/run.sh pivot $(call FINAL_NETLIST,pivot) $(call SCAN_REPORT,pivot)))
$(eval $(call ITEM,scan_row_update_engine,build_top,$(scan_top) scripts/scan/run.sh row_update_engine \
	$(call FINAL_NETLIST,row_update_engine) $(call SCAN_REPORT,row_update_engine)))
$(eval $(call ITEM,flat_timing,signoff_row_update_engine build_ceded,python3 scripts/flat/run.py --jobs 4))
$(eval $(call ITEM,clock_tree,flat_timing,python3 scripts/clocks/run.py --jobs 4))
$(eval $(call ITEM,ir_drop,signoff_row_update_engine,scripts/ir/run.sh))
$(eval $(call ITEM,scan_row_update_engine_ceded,build_ceded,$(scan_top) SCAN_OUT=build/own/scan_ceded scripts/scan/run.sh \
	row_update_engine $$(CEDED_RESULTS)/6_final.v $(call SCAN_REPORT,row_update_engine)))
$(eval $(call ITEM,flat_timing_ceded,signoff_row_update_engine_ceded,python3 scripts/flat/run.py --jobs 4 $(ceded_signoff_views) --out build/own/flat_ceded))
$(eval $(call ITEM,clock_tree_ceded,flat_timing_ceded,python3 scripts/clocks/run.py --jobs 4 $(ceded_signoff_views) --out build/own/clocks_ceded))
$(eval $(call ITEM,ir_drop_ceded,signoff_row_update_engine_ceded,scripts/ir/run.sh --config signoff/$$(CEDED).toml --out build/own/ir_ceded))
$(eval $(call ITEM,targets_final_ceded,build_ceded,$$(call check_targets_ceded,final)))
$(eval $(call ITEM,ceded_pins,build_ceded,mkdir -p $$(CEDED_CHECKS) && $$(check_pins_ceded)))
$(eval $(call ITEM,ceded_strip,build_ceded,$$(check_strip_ceded)))
$(eval $(call ITEM,ceded_partitions,build_ceded,$$(check_partitions_ceded)))

SIGNOFF_ITEMS := build_partitions build_views build_top build_ceded \
	$(addprefix signoff_,lane pivot row_update_engine row_update_engine_ceded) \
	rtl_list fourstate forwarding_loop holds $(foreach level,$(LEVELS),targets_place_$(level) targets_final_$(level)) \
	$(addprefix scan_,lane pivot row_update_engine row_update_engine_ceded) flat_timing clock_tree ir_drop \
	flat_timing_ceded clock_tree_ceded ir_drop_ceded targets_final_ceded ceded_pins ceded_strip ceded_partitions
signoff-items: $(addprefix $(OWN)/,$(addsuffix .result,$(SIGNOFF_ITEMS)))
