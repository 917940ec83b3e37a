LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/moth_pbc.v
LAYOUT_SDC ?= constraints/flow.sdc
KIT_DIR ?= build/kit
# Placement, tree and routing repeat exactly only at one thread count, so it is fixed.
LAYOUT_THREADS := 8
LAYOUT_ROUTE_THREADS := 8
STAMP_DIR ?= build/stamps
LAYOUT_SETTINGS ?= flow/settings.tcl

# The make include of tools/ names the router; OpenROAD stands in without it.
# Pictures and the floorplan check run in OpenROAD, which reads the router's DEF.
LAYOUT_TOOL ?= $(or $(ROUTER),openroad -threads $(LAYOUT_THREADS) -no_splash -exit)
PICTURE_TOOL ?= QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
LAYOUT_CHECK_TOOL ?= openroad -no_splash -exit
GDS_TOOL ?= $(or $(PYTHON_EXE),python3)
# options that the router takes beyond OpenROAD's, where tools/ has them
LAYOUT_OPTIONS ?= $(wildcard tools/layout_options.tcl)

LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) \
  KIT_DIR=$(KIT_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) LAYOUT_ROUTE_THREADS=$(LAYOUT_ROUTE_THREADS) \
  LAYOUT_OPTIONS=$(LAYOUT_OPTIONS) LAYOUT_VARIANT=$(LAYOUT_VARIANT)
LAYOUT_STAGES = 1_floorplan 2_pdn 3_scan_swap 4_global_place 5_scan_stitch 5_spares 6_detail_place \
  7_cts 8_grt 9_route 10_eco 10_spare_reach 11_fill
FINAL_VIEWS = $(addprefix $(LAYOUT_DIR)/final,.odb .def .v .lef .spef .gds .png _ss.lib _tt.lib _ff.lib \
  _func.sdc _scan.sdc _1100_ss.lib _1100_ff.lib _1100_func.sdc _1100_scan.sdc)

# Stages follow the content of their inputs, not their dates. Each input has an md5 stamp
# that is rewritten only when the content differs, and the stages depend on the stamps.
stamps = $(addprefix $(STAMP_DIR)/,$(addsuffix .md5,$(1)))

$(STAMP_DIR)/%.md5: % stamp-check
	@mkdir -p $(@D)
	@md5sum $< | cut -d ' ' -f 1 > $@.new; \
	if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

.PHONY: stamp-check
stamp-check:
.PRECIOUS: $(STAMP_DIR)/%.md5

# Each stage reads the database of the one before and writes its own, with a log and its run time beside it.
define layout_stage
	@mkdir -p $(LAYOUT_DIR)/logs
	$(LAYOUT_ENV) $(3) /usr/bin/time -f '%e s %M kB' -o $(LAYOUT_DIR)/logs/$(2).time \
	  $(LAYOUT_TOOL) $(1) > $(LAYOUT_DIR)/logs/$(2).log 2>&1 || \
	  { tail -n 40 $(LAYOUT_DIR)/logs/$(2).log; exit 1; }
	@echo "$(2): $$(cat $(LAYOUT_DIR)/logs/$(2).time)"
endef

define picture
	@mkdir -p $(LAYOUT_DIR)/logs
	$(LAYOUT_ENV) PICTURE_DEF=$(1) PICTURE_PNG=$(2) $(3) $(PICTURE_TOOL) flow/picture.tcl \
	  > $(LAYOUT_DIR)/logs/$(notdir $(basename $(2)))_picture.log 2>&1 || \
	  { tail -n 40 $(LAYOUT_DIR)/logs/$(notdir $(basename $(2)))_picture.log; exit 1; }
endef

# placement
$(LAYOUT_DIR)/1_floorplan.odb: $(call stamps,flow/floorplan.tcl $(LAYOUT_SETTINGS) $(LAYOUT_NETLIST))
	$(call layout_stage,flow/floorplan.tcl,1_floorplan)

$(LAYOUT_DIR)/2_pdn.odb: $(call stamps,flow/pdn.tcl $(LAYOUT_SETTINGS) $(LAYOUT_DIR)/1_floorplan.odb)
	$(call layout_stage,flow/pdn.tcl,2_pdn)

$(LAYOUT_DIR)/3_scan_swap.odb: $(call stamps,flow/scan_swap.tcl $(LAYOUT_SETTINGS) $(LAYOUT_DIR)/2_pdn.odb)
	$(call layout_stage,flow/scan_swap.tcl,3_scan_swap)

$(LAYOUT_DIR)/4_global_place.odb: $(call stamps,flow/global_place.tcl $(LAYOUT_SETTINGS) $(LAYOUT_SDC) \
  $(LAYOUT_DIR)/3_scan_swap.odb)
	$(call layout_stage,flow/global_place.tcl,4_global_place)

$(LAYOUT_DIR)/5_scan_stitch.odb: $(call stamps,flow/scan_stitch.tcl $(LAYOUT_SETTINGS) $(LAYOUT_SDC) \
  $(LAYOUT_DIR)/4_global_place.odb)
	$(call layout_stage,flow/scan_stitch.tcl,5_scan_stitch)

# spare cells, after the chains are stitched so that no chain takes a spare flop
$(LAYOUT_DIR)/5_spares.odb: $(call stamps,flow/spares.tcl $(LAYOUT_SETTINGS) $(LAYOUT_SDC) \
  $(LAYOUT_DIR)/5_scan_stitch.odb)
	$(call layout_stage,flow/spares.tcl,5_spares)

$(LAYOUT_DIR)/6_detail_place.odb: $(call stamps,flow/detail_place.tcl $(LAYOUT_SETTINGS) $(LAYOUT_SDC) \
  $(LAYOUT_DIR)/5_spares.odb)
	$(call layout_stage,flow/detail_place.tcl,6_detail_place)

$(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/placed.v &: $(call stamps,flow/write_views.tcl \
  $(LAYOUT_DIR)/6_detail_place.odb)
	$(call layout_stage,flow/write_views.tcl,placed)

$(LAYOUT_DIR)/placed.png: $(call stamps,flow/picture.tcl $(LAYOUT_DIR)/placed.def)
	$(call picture,$(LAYOUT_DIR)/placed.def,$@)

# clock trees and timing repair at both corners
$(LAYOUT_DIR)/7_cts.odb $(LAYOUT_DIR)/7_cts.def &: $(call stamps,flow/cts.tcl flow/gate_groups.tcl $(LAYOUT_SETTINGS) $(LAYOUT_SDC) \
  $(LAYOUT_OPTIONS) $(LAYOUT_DIR)/6_detail_place.odb)
	$(call layout_stage,flow/cts.tcl,7_cts)

$(LAYOUT_DIR)/cts.png: $(call stamps,flow/picture.tcl $(LAYOUT_DIR)/7_cts.def)
	$(call picture,$(LAYOUT_DIR)/7_cts.def,$@)

# routing
$(LAYOUT_DIR)/8_grt.odb: $(call stamps,flow/global_route.tcl $(LAYOUT_SETTINGS) $(LAYOUT_SDC) \
  $(LAYOUT_DIR)/7_cts.odb)
	$(call layout_stage,flow/global_route.tcl,8_grt)

$(LAYOUT_DIR)/9_route.odb: $(call stamps,flow/route.tcl $(LAYOUT_SETTINGS) $(LAYOUT_SDC) $(LAYOUT_DIR)/8_grt.odb)
	$(call layout_stage,flow/route.tcl,9_route)

$(LAYOUT_DIR)/10_eco.odb: $(call stamps,flow/eco.tcl $(LAYOUT_SETTINGS) $(LAYOUT_SDC) $(LAYOUT_DIR)/9_route.odb)
	$(call layout_stage,flow/eco.tcl,10_eco)

$(LAYOUT_DIR)/10_spare_reach.odb: $(call stamps,flow/spare_reach.tcl $(LAYOUT_SETTINGS) $(LAYOUT_DIR)/10_eco.odb)
	$(call layout_stage,flow/spare_reach.tcl,10_spare_reach)

$(LAYOUT_DIR)/11_fill.odb: $(call stamps,flow/fill.tcl $(LAYOUT_SETTINGS) $(LAYOUT_DIR)/10_spare_reach.odb)
	$(call layout_stage,flow/fill.tcl,11_fill)

# hand-off views
$(addprefix $(LAYOUT_DIR)/final,.odb .def .v .lef .spef) &: $(call stamps,flow/final.tcl $(LAYOUT_SETTINGS) \
  $(LAYOUT_DIR)/11_fill.odb)
	$(call layout_stage,flow/final.tcl,final)

MODEL_CORNERS = ss tt ff
SDC_MODES = func scan

# Each clock grade has its own timing abstracts and mode constraints: final_*.lib and
# final_*.sdc at 1.0 GHz, final_1100_*.lib and final_1100_*.sdc at 1.1 GHz.
GRADE_PERIOD = $(if $(findstring _1100_,$(1)),909,1000)

# Timing abstracts, one corner a session. They are written from the layout's constraints,
# whose scan_en is free, so that the shift and enable arcs of mode scan stay in the model. A
# functional file would hold scan_en at 0 and drop them.
MODEL_SDC = constraints/flow.sdc
MODEL_LIBS = $(MODEL_CORNERS:%=$(LAYOUT_DIR)/final_%.lib) $(LAYOUT_DIR)/final_1100_ss.lib $(LAYOUT_DIR)/final_1100_ff.lib
MODE_SDCS = $(SDC_MODES:%=$(LAYOUT_DIR)/final_%.sdc) $(SDC_MODES:%=$(LAYOUT_DIR)/final_1100_%.sdc)

$(MODEL_LIBS): $(call stamps,flow/timing_model.tcl $(LAYOUT_SETTINGS) $(MODEL_SDC) \
  $(LAYOUT_OPTIONS) $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef)
	$(call layout_stage,flow/timing_model.tcl,$(basename $(notdir $@))_lib,MODEL_CORNER=$(lastword $(subst _, ,$(basename $@))) \
	  MODEL_LIB=$@ MODEL_LIBRARY=$(patsubst final%,moth_pbc%,$(basename $(notdir $@))) MODEL_SDC=$(MODEL_SDC) \
	  CORE_CLK_PERIOD=$(call GRADE_PERIOD,$@))

$(MODE_SDCS): $(call stamps,flow/mode_sdc.tcl $(LAYOUT_SETTINGS) constraints/func.sdc constraints/scan.sdc \
  $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef)
	$(call layout_stage,flow/mode_sdc.tcl,$(basename $(notdir $@))_sdc,SDC_MODE=$(lastword $(subst _, ,$(basename $@))) \
	  SDC_FILE=$@ CORE_CLK_PERIOD=$(call GRADE_PERIOD,$@))

GDS_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
GDS_CELLS = $(foreach lef,$(CELL_LEFS),$(PLATFORM_DIR)/gds/$(subst _1x,,$(basename $(notdir $(lef)))).gds)
$(LAYOUT_DIR)/final.gds: $(call stamps,flow/gds_merge.py $(LAYOUT_DIR)/final.def)
	$(GDS_TOOL) flow/gds_merge.py --def $(LAYOUT_DIR)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --black-box '^fake(ram|regfile)' \
	  --out $@ > $(LAYOUT_DIR)/logs/final_gds.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/logs/final_gds.log; exit 1; }
	@cat $(LAYOUT_DIR)/logs/final_gds.log

$(LAYOUT_DIR)/final.png: $(call stamps,flow/picture.tcl $(LAYOUT_DIR)/final.def)
	$(call picture,$(LAYOUT_DIR)/final.def,$@,PICTURE_WIDTH=1000)

# hold buffers of the final layout by the cause of their repair, and their leakage, at one corner
CLASS_CORNER ?= ff
layout-hold-buffers: $(LAYOUT_DIR)/final.odb
	$(call layout_stage,flow/hold_buffers.tcl,hold_buffers_$(CLASS_CORNER),CLASS_CORNER=$(CLASS_CORNER))
	@cat $(LAYOUT_DIR)/reports/hold_buffers_$(CLASS_CORNER).txt

# a global route of the placed design for its congestion, not kept
layout-congestion: $(LAYOUT_DIR)/6_detail_place.odb flow/congestion.tcl
	$(call layout_stage,flow/congestion.tcl,congestion)
	@grep -E "GRT-|worst slack|tns" $(LAYOUT_DIR)/logs/congestion.log

.PHONY: layout-congestion layout-hold-buffers layout layout-floorplan layout-pdn layout-scan-swap layout-global-place layout-scan-stitch \
  layout-spares \
  layout-detail-place layout-picture layout-cts layout-route layout-final layout-clean floorplan-check \
  floorplan-check-bad

layout: $(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/placed.png
layout-floorplan: $(LAYOUT_DIR)/1_floorplan.odb
layout-pdn: $(LAYOUT_DIR)/2_pdn.odb
layout-scan-swap: $(LAYOUT_DIR)/3_scan_swap.odb
layout-global-place: $(LAYOUT_DIR)/4_global_place.odb
layout-scan-stitch: $(LAYOUT_DIR)/5_scan_stitch.odb
layout-spares: $(LAYOUT_DIR)/5_spares.odb
layout-detail-place: $(LAYOUT_DIR)/6_detail_place.odb
layout-picture: $(LAYOUT_DIR)/placed.png
layout-cts: $(LAYOUT_DIR)/7_cts.odb $(LAYOUT_DIR)/cts.png
layout-route: $(LAYOUT_DIR)/9_route.odb
layout-final: $(FINAL_VIEWS)

# make layout-from-7 runs stage 7 (clock trees) and those after it again, on the netlist as it is,
# through LAYOUT_FROM_GOAL
LAYOUT_FROM_GOAL ?= layout-final
layout-from-%:
	@for stage in $(LAYOUT_STAGES); do \
	  if [ $${stage%%_*} -ge $* ]; then rm -f $(LAYOUT_DIR)/$$stage.odb $(LAYOUT_DIR)/$$stage.def; fi; \
	done
	@if [ $* -le 6 ]; then rm -f $(LAYOUT_DIR)/placed.def; fi
	rm -f $(FINAL_VIEWS)
	$(MAKE) -o $(LAYOUT_NETLIST) $(LAYOUT_FROM_GOAL)

# floorplan and scan targets on the placed design
floorplan-check: $(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/1_floorplan.odb
	$(LAYOUT_ENV) $(LAYOUT_CHECK_TOOL) checks/floorplan_check.tcl

# Each case must fail the check with its own message: a layout with one fault, or a settings fragment.
FLOORPLAN_BAD_CASES = \
  rotated_macro.def:"macros at R0" \
  swapped_lanes.def:"lane ports in lane order" \
  broken_chain.def:"chains from scan_in" \
  floorplan_bad_layers.tcl:"routing ends at M7" \
  floorplan_bad_utilization.tcl:"settings aim at"
# the compact derivative's own: its return buffer pair and its frozen outline in its slot
ifeq ($(LAYOUT_VARIANT),compact)
FLOORPLAN_BAD_CASES += raised_return.def:"lane band clear of macros" \
  shifted_return_blockage.def:"placement blockage over the return buffer channel" \
  floorplan_bad_outline.tcl:"core at the frozen outline" \
  floorplan_bad_slot.tcl:"die within the slot"
endif

floorplan-check-bad: $(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/1_floorplan.odb
	python3 tests/cases/floorplan_bad_inputs.py $(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/bad_inputs
	@for case in $(FLOORPLAN_BAD_CASES); do \
	  input=$${case%%:*}; message=$${case#*:}; \
	  case $$input in \
	    *.def) options="CHECK_DEF=$(LAYOUT_DIR)/bad_inputs/$$input" ;; \
	    *) options="CHECK_SETTINGS=tests/cases/$$input" ;; \
	  esac; \
	  if env $$options $(LAYOUT_ENV) $(LAYOUT_CHECK_TOOL) checks/floorplan_check.tcl > $(LAYOUT_DIR)/bad_inputs/$$input.log 2>&1; then \
	    echo "$$input: the check passed a bad input"; exit 1; \
	  fi; \
	  if ! grep -q "^FAIL.*$$message" $(LAYOUT_DIR)/bad_inputs/$$input.log; then \
	    echo "$$input: the check failed, but not with '$$message'"; tail -n 5 $(LAYOUT_DIR)/bad_inputs/$$input.log; exit 1; \
	  fi; \
	  echo "$$input: rejected ($$(grep -m 1 "^FAIL.*$$message" $(LAYOUT_DIR)/bad_inputs/$$input.log))"; \
	done

layout-clean:
	rm -rf $(LAYOUT_DIR)/*.odb $(LAYOUT_DIR)/*.def $(LAYOUT_DIR)/*.v $(LAYOUT_DIR)/*.png $(LAYOUT_DIR)/*.gds \
	  $(LAYOUT_DIR)/*.spef $(LAYOUT_DIR)/*.lef $(LAYOUT_DIR)/*.lib $(LAYOUT_DIR)/*.sdc \
	  $(LAYOUT_DIR)/reports $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/bad_inputs $(STAMP_DIR)
