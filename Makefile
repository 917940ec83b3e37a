TOP := moth_pbc
BUILD := build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_DIR ?= $(BUILD)/kit
export FLOW_HOME PLATFORM_DIR KIT_DIR THREADS

# sources
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACRO_MODELS := $(wildcard macros/*.sv)

# kit
# Synthesis maps to RVT and LVT. SLVT is loaded too, and only timing repair in the layout
# takes it, on the paths that miss.
VT ?= RVT LVT SLVT
CELL_GROUPS := AO INVBUF OA SIMPLE SEQ
CORNER_LIBS = $(foreach vt,$(VT),$(foreach group,$(CELL_GROUPS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2[0-2]*.lib*)))
SLOW_LIBS := $(call CORNER_LIBS,SS)
TYPICAL_LIBS := $(call CORNER_LIBS,TT)
FAST_LIBS := $(call CORNER_LIBS,FF)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef)
MEMORIES := $(shell sed -e 's/\#.*//' kit/memories.txt)
MACRO_LEFS := $(MEMORIES:%=$(KIT_DIR)/lef/%.lef)
MACRO_LIBS := $(MEMORIES:%=$(KIT_DIR)/lib/%.lib)

# cells kept out of synthesis and repair
# Small xp cells crowd the pins, DFFHQx4 has no scan twin, and scan flops,
# falling-edge flops and latches come only from the scan swap.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
export SLOW_LIBS TYPICAL_LIBS FAST_LIBS TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS DONT_USE_CELLS

# hand-over between synthesis and layout
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := $(SYNTH_DIR)/$(TOP).sdc
# A derivative is a set of settings over the full-size flow, chosen with VARIANT (flow/VARIANT.tcl).
# It builds in build/VARIANT and keeps its views in views/VARIANT. VARIANT=compact is release 3.0.
VARIANT ?=
# A parent make exports the full-size folders, so a variant's own replace them unless they
# are given on the command line.
variant_folder = $(if $(filter undefined environment,$(origin $(1))),$(eval $(1) := $(VARIANT_BUILD)/$(2)))
ifneq ($(VARIANT),)
VARIANT_BUILD := $(BUILD)/$(VARIANT)
$(call variant_folder,LAYOUT_DIR,layout)
$(call variant_folder,STAMP_DIR,stamps)
$(call variant_folder,HANDOFF_DIR,handoff)
$(call variant_folder,CHECK_BUILD,checks)
endif
VIEWS_DIR := views$(VARIANT:%=/%)
LAYOUT_VARIANT := $(VARIANT)
LAYOUT_SETTINGS := flow/settings.tcl $(VARIANT:%=flow/%.tcl)
export LAYOUT_VARIANT
LAYOUT_DIR ?= $(BUILD)/layout
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= $(SYNTH_SDC)
export LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC

# the flow through placement and its check
PLACE_TARGET ?= layout
PLACED_DEF ?= $(LAYOUT_DIR)/placed.def
PLACED_NETLIST ?= $(LAYOUT_DIR)/placed.v
LAYOUT_CHECK_TARGET ?= floorplan-check

.PHONY: all kit kit-test synth equivalence sim bench ci early design-files model signoff power-sources power-sources-check
all: synth

$(SYNTH_SDC): constraints/flow.sdc $(SYNTH_NETLIST)
	cp constraints/flow.sdc $@

kit: $(KIT_DIR)/memories.txt
$(KIT_DIR)/memories.txt: kit/setup.sh kit/memories.txt
	kit/setup.sh $(KIT_DIR)

kit-test: kit
	kit/test.sh $(KIT_DIR) $(BUILD)/kit-test

# every RTL file is listed once in design.json, package first
design-files:
	@test "$(firstword $(RTL_FILES))" = rtl/$(TOP)_pkg.sv || { echo "design.json: the package is not first"; exit 1; }
	@test "$(sort $(RTL_FILES))" = "$(sort $(wildcard rtl/*.sv))" -a $(words $(RTL_FILES)) -eq $(words $(sort $(RTL_FILES))) \
	    || { echo "design.json: files differ from rtl/: $(filter-out $(RTL_FILES),$(wildcard rtl/*.sv)) $(filter-out $(wildcard rtl/*.sv),$(RTL_FILES))"; exit 1; }
	@echo "design.json lists all $(words $(RTL_FILES)) RTL files"

early: $(PLACED_DEF)
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF) --out $(BUILD)/signoff-early

# IR-drop feed points from the outline of a layout and the bump plan
POWER_DEF ?= $(PLACED_DEF)
POWER_TOML := signoff/power$(VARIANT:%=-%).toml
power-sources: $(POWER_DEF)
	tclsh signoff/power_sources.tcl $(POWER_DEF) >$(POWER_TOML)

power-sources-check: $(POWER_DEF)
	@mkdir -p $(BUILD)/$(VARIANT)
	tclsh signoff/power_sources.tcl $(POWER_DEF) >$(BUILD)/$(VARIANT)/power.toml
	diff -q $(POWER_TOML) $(BUILD)/$(VARIANT)/power.toml || { echo "$(POWER_TOML) is stale: make power-sources"; exit 1; }

model:
	$(MAKE) -C model

# Both clock grades of one layout, signed off side by side with half the threads each:
# $(1) the configuration's -D for the layout, $(2) its name. SIGNOFF_FLAGS passes --record or
# --release to both. Each run writes build/signoff/NAME, and its output build/signoff-NAME.txt.
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS = $(shell echo $$(( ($(THREADS) + 1) / 2 )))
define signoff_grades
	@status=0; \
	signoff run signoff/$(TOP).toml $(1) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff-$(2).txt 2>&1 & first=$$!; \
	sleep 60; \
	signoff run signoff/$(TOP).toml $(1) -D grade=-1100 -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff-$(2)-1100.txt 2>&1 & second=$$!; \
	wait $$first || status=1; \
	wait $$second || status=1; \
	cat $(BUILD)/signoff-$(2).txt $(BUILD)/signoff-$(2)-1100.txt; \
	exit $$status
endef

# Release 3.1, the compact derivative: release 3.0's layout rebuilt from its commit and held to
# its checksum, the change wired in metal, its views, the whole sign-off of each grade, the
# project's checks and the hand-off checks, and then release 2.3 rebuilt (release 2.1, then
# 2.2, then 2.3, each held to its checksum). A failed step does not stop the later ones.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory release-signoff RELEASE=3.1 || status=1; \
	$(MAKE) --no-print-directory eco-release RELEASE=2.3 || status=1; \
	exit $$status

# Release 2.3's own whole sign-off of each grade, with its checks.
signoff-2.3:
	$(MAKE) --no-print-directory release-signoff RELEASE=2.3

.PHONY: signoff-grades signoff-2.3 release-signoff
signoff-grades:
	$(call signoff_grades,$(VARIANT:%=-D variant=-%),$(TOP)$(VARIANT:%=-%))

# A metal-only release (RELEASE, eco/releases.txt): its base rebuilt and checked, the change
# wired (make eco), and views, power sources and the project's checks taken from its layout.
# Its checks read the pending list under release-RELEASE/NAME.
RELEASE_MAKE = $(MAKE) --no-print-directory RELEASE=$(RELEASE) $(ECO_VARIANT_MAKE) -o $(ECO_LAYOUT_DIR)/11_fill.odb \
  LAYOUT_DIR=$(ECO_LAYOUT_DIR) STAMP_DIR=$(ECO_DIR)/stamps CHECK_SYNTH_NETLIST=$(ECO_NETLIST) CHECK_PENDING_SCOPE=release-$(RELEASE)
release-signoff:
	$(MAKE) --no-print-directory eco
	$(RELEASE_MAKE) handoff
	$(RELEASE_MAKE) power-sources-check POWER_DEF=$(ECO_LAYOUT_DIR)/final.def
	@status=0; \
	$(RELEASE_MAKE) signoff-grades || status=1; \
	$(RELEASE_MAKE) checks || status=1; \
	$(RELEASE_MAKE) handoff-check || status=1; \
	exit $$status

include tools/tools.mk
-include flow/layout.mk
-include flow/handoff.mk
-include tb/bench.mk
-include checks/checks.mk
-include eco/eco.mk

# testbench runs of design.json's bench, in Verilator as sign-off runs them and in the four-state simulator
bench: tb-verilator
sim: tb-fourstate

# continuous integration
CI_STEPS := ci-signoff checks-pending-cases tb-assert-cases tb-random-start design-files kit-test synth $(PLACE_TARGET) equivalence early $(LAYOUT_CHECK_TARGET) floorplan-check-bad \
  compact-layout compact-floorplan-check compact-floorplan-check-bad
.PHONY: compact-layout compact-floorplan-check compact-floorplan-check-bad
compact-layout compact-floorplan-check compact-floorplan-check-bad: compact-%:
	$(MAKE) --no-print-directory VARIANT=compact $*
.PHONY: ci-signoff
ci-signoff:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff-ci

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
