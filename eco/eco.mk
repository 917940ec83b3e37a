# metal-only ECO on the spare cells of the released layout

# Releases and their bases, one a line in eco/releases.txt: a layout release names its commit,
# a metal-only change names its base release and the patches that, applied in order to the
# first layout release's tree, give its RTL. RELEASE chooses the change that is built.
ECO_RELEASES := eco/releases.txt
RELEASE ?= 2.3
release_field = $(shell awk -v release='$(1)' '$$1 == release { print $$$(2) }' $(ECO_RELEASES) | sed 's/^-$$//')
release_root = $(shell release='$(1)'; while base=$$(awk -v r="$$release" '$$1 == r { print $$2 }' $(ECO_RELEASES)); \
  [ -n "$$base" ] && [ "$$base" != - ]; do release=$$base; done; echo $$release)

ECO_BASE_RELEASE := $(call release_field,$(RELEASE),2)
ECO_ROOT_RELEASE := $(call release_root,$(RELEASE))
ECO_ROOT_COMMIT := $(call release_field,$(ECO_ROOT_RELEASE),3)
ECO_VARIANT := $(call release_field,$(RELEASE),4)
ECO_PATCHES ?= $(foreach name,$(subst $(comma), ,$(call release_field,$(RELEASE),5)),eco/$(name).patch)
ECO_FINAL_DEF_MD5 ?= $(call release_field,$(RELEASE),6)
ECO_BASE_DEF_MD5 ?= $(call release_field,$(ECO_BASE_RELEASE),6)
ECO_BASE_IS_LAYOUT := $(if $(call release_field,$(ECO_BASE_RELEASE),3),1)
comma := ,

ECO_DIR ?= $(BUILD)/eco-$(RELEASE)
ECO_TREE = $(ECO_DIR)/src
ECO_PATCH_DIR = $(ECO_DIR)/patch
ECO_LAYOUT_DIR = $(ECO_TREE)/build/eco
ECO_NETLIST = $(ECO_TREE)/build/synth/$(TOP).v
ECO_CONFIG := signoff/$(TOP)_eco.toml
ECO_THREADS ?= 4

# The first layout release is rebuilt from its commit in a worktree of its own. A base that
# is itself a metal-only change is built by this flow, in its own folder, and names its used
# spares' registers for the next change.
ECO_BASE_TREE ?= $(BUILD)/eco-base/$(or $(ECO_ROOT_COMMIT),unreleased)
ECO_SOURCE ?= $(ECO_BASE_TREE)
ECO_BASE_LAYOUT ?= $(if $(ECO_BASE_IS_LAYOUT),$(ECO_BASE_TREE)/build/$(ECO_VARIANT:%=%/)layout,$(BUILD)/eco-$(ECO_BASE_RELEASE)/src/build/eco)
ECO_RENAMES ?= $(if $(ECO_BASE_IS_LAYOUT),,$(ECO_BASE_LAYOUT)/spare_use.csv)
ECO_VARIANT_MAKE = $(if $(ECO_VARIANT),VARIANT=$(ECO_VARIANT))

# the ECO's own scripts, taken from this tree into the copy of the base
ECO_FLOW_FILES := eco flow/eco_metal.tcl flow/eco_slack.tcl $(ECO_CONFIG) tools/eco.mk tools/eco_map.tcl

# settings of each change's mapping onto the spares, from its run record: the lane enables
# move the input register's mask in front of its mux (substitute-pins), take the read data
# through the read data register's scan mux (scan-capture), hold the new register on its
# data path (new-gates hold) and give the registered read select a hold delay. In release 2.3 a heavy leaf
# weight keeps each new flop beside the clock leaf that it taps. The 32 muxes
# of the read data and the lane register want one 2x2 master, of which release 2.2's layout
# has 22 to 25 free a kind: there the mapping takes AOI22x1, and the assignment merges the
# excess with their inverters into AO22x1.
ECO_OPTIONS_LANES := --substitute-pins --scan-capture 'u_csr.csr_r*' --new-gates hold \
  --more-rewrites --rewrite-cost 40 --pair-loads 4 --buffer-reach 50 --hold-registers u_csr.lane_read --port-hold-pairs 2
# Release 2.3: the 17 flip-flops on the register port's gated clock (lane_read and the lane
# register) take the 17 free spare flip-flops that are clocked earliest on that clock's net
# (run 45): lane_read the spare beside the gate's net, where the mapping by place put it
# 180 um away, and lane bits 8 and 9 spares in c04 and c20, where by place they took c20 and
# c22 and a write flip-flop of the ungated clock took c04. The spares' scan enable pins, and
# the scan muxes' inverted enable, take the nearest copy of scan_en in the base's buffer
# tree, and the long chain segment runs round from its hop and back. The write strobes, whose
# unbuffered nets ran some 175 um to the write decode, drive it through chains of spare
# repeaters from beside the port (run 48): their abstracts' slack then differs from flat
# timing by no more than the register port's other inputs.
ECO_OPTIONS_2.3 := $(ECO_OPTIONS_LANES) --avoid-masters AO22x1 OAI22x1 --leaf-weight 30 \
  --spare-of 'u_csr.lane_read=spare_c15_flop_1' 'u_csr.lane_off[8]=spare_c04_flop_1' 'u_csr.lane_off[9]=spare_c20_flop_0' \
  --local-scan-enable scan_en --scan-loop --port-repeaters 'csr_wstrb[1]' 'csr_wstrb[0]' --repeater-reach 65
# Release 3.1: the write decode of LANE_ENABLE and the port's clock enable come from the
# register port's inputs through several gates, so their cones choose first, each new flop
# ahead of its gates, and each lane bit's gate sits beside its flop. The lane flops take the
# write data through that one gate, so they get hold pairs, from up to 50 um, one round for
# every flop before any takes a second, NAND2s with their inputs joined included.
ECO_OPTIONS_3.1 := --substitute-pins --scan-capture 'u_csr.csr_r*' --new-gates hold \
  --more-rewrites --rewrite-cost 40 --pair-loads 4 --buffer-reach 50 --port-hold-pairs 2 \
  --hold-registers u_csr.lane_read 'u_csr.lane_off*' --hold-reach 50 --hold-rounds --hold-nands NAND2x1_ASAP7_75t_R \
  --first-cones 'u_csr.lane_hold*' 'u_csr.lane_load*' 'u_csr.u_port_gate*' --data-weight 30
ECO_PATCH_EXTRA ?= $(ECO_OPTIONS_$(RELEASE))
# Release 2.3: the register port's gated clock net, which the change extends to its new
# flip-flops along the top row, is routed before the change's signal nets (flow/eco_metal.tcl).
ECO_CLOCK_FIRST_2.3 := 1
ECO_CLOCK_FIRST ?= $(or $(ECO_CLOCK_FIRST_$(RELEASE)),0)

ECO_LIBERTY = $(SLOW_LIBS) $(MACRO_LIBS)
ECO_PATCH_OPTIONS = --base-netlist $(ECO_BASE_LAYOUT)/final.v --base-def $(ECO_BASE_LAYOUT)/final.def \
  --new-netlist $(ECO_NETLIST) --liberty $(ECO_LIBERTY) --skip-ports 'scan_out*' \
  $(if $(ECO_RENAMES),--base-renames $(ECO_RENAMES)) $(ECO_PATCH_EXTRA)

.PHONY: eco eco-final-check eco-final-check-bad eco-base eco-base-check eco-tree eco-tree-check eco-synth eco-patch eco-layout eco-views eco-signoff \
  eco-rehearsal eco-check-bad eco-extract-bad eco-tree-check-bad eco-picture eco-endpoints eco-endpoint-tables eco-release \
  eco-congestion

# A metal-only release: its base rebuilt and held to the base's checksum, the patched copy
# checked against this tree's RTL, the change wired in metal, its views written and held to
# the release's checksum once it has one, then the flow's checks on bad inputs.
eco: eco-base-check
	$(MAKE) eco-tree-check
	$(MAKE) eco-views
	$(MAKE) eco-final-check
	$(MAKE) eco-check-bad eco-extract-bad eco-tree-check-bad eco-final-check-bad

# a release alone, held to its checksum: make eco-release RELEASE=2.2 rebuilds release 2.2
eco-release: eco-base-check
	$(MAKE) eco-views
	$(MAKE) eco-final-check

ifeq ($(ECO_BASE_IS_LAYOUT),1)
eco-base: $(ECO_BASE_TREE)/.built

$(ECO_BASE_TREE)/.built:
	@test -n "$(ECO_ROOT_COMMIT)" || { echo "$(ECO_RELEASES) names no commit for release $(ECO_ROOT_RELEASE)"; exit 1; }
	rm -rf $(ECO_BASE_TREE)
	git worktree prune
	git worktree add --detach $(ECO_BASE_TREE) $(ECO_ROOT_COMMIT)
	$(MAKE) -C $(ECO_BASE_TREE) $(ECO_VARIANT_MAKE) layout-final
	touch $@
else
# a base that is a metal-only change is built by this flow and held to its own checksum
eco-base:
	$(MAKE) --no-print-directory eco-release RELEASE=$(ECO_BASE_RELEASE)
endif

# A wrong checksum must fail it: make eco-base-check ECO_BASE_DEF_MD5=0
eco-base-check: eco-base
	@test -n "$(ECO_BASE_DEF_MD5)" || { echo "$(ECO_RELEASES) gives no checksum of release $(ECO_BASE_RELEASE)'s final DEF"; exit 1; }
	@sum=$$(md5sum < $(ECO_BASE_LAYOUT)/final.def | cut -d ' ' -f 1); \
	if [ "$$sum" != "$(ECO_BASE_DEF_MD5)" ]; then \
	  echo "rebuilt base $(ECO_BASE_LAYOUT)/final.def has checksum $$sum, release $(ECO_BASE_RELEASE) $(ECO_BASE_DEF_MD5)"; exit 1; \
	fi; \
	echo "base: release $(ECO_BASE_RELEASE)'s final DEF equals the release ($$sum)"

# the patched copy: the source tree's files, the ECO scripts of this tree, then the patches
eco-tree: $(ECO_TREE)/.patched
$(ECO_TREE)/.patched: $(ECO_PATCHES) $(ECO_CONFIG)
	@for file in $(ECO_BASE_LAYOUT)/final.odb $(ECO_BASE_LAYOUT)/final.def $(ECO_BASE_LAYOUT)/final.v; do \
	  test -s $$file || { echo "base layout lacks $$file"; exit 1; }; \
	done
	@test -n "$(ECO_PATCHES)" || { echo "no patch for the ECO"; exit 1; }
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cd $(ECO_SOURCE) && git ls-files -co --exclude-standard -z | tar --null -T - -cf - | tar -xf - -C $(abspath $(ECO_TREE))
	git ls-files -co --exclude-standard -z -- $(ECO_FLOW_FILES) | tar --null -T - -cf - | tar -xf - -C $(ECO_TREE)
	for patch in $(ECO_PATCHES); do patch -p1 -d $(ECO_TREE) < $$patch || exit 1; done
	touch $@

# the patches in order give this tree's RTL, so that sign-off from this tree judges the ECO's RTL
eco-tree-check: $(ECO_TREE)/.patched
	@diff -r $(ECO_TREE)/rtl rtl > $(ECO_DIR)/tree_check.txt || \
	  { echo "the patched copy's RTL differs from this tree's:"; head -n 20 $(ECO_DIR)/tree_check.txt; exit 1; }
	@echo "eco-tree-check: the patched copy's RTL equals this tree's"

# The tree check must fail on a copy that lacks the release's own change: the copy is patched
# as usual and the last patch taken back out.
eco-tree-check-bad:
	$(MAKE) --no-print-directory eco-tree ECO_DIR=$(ECO_DIR)/bad-tree > $(ECO_DIR)/bad_tree.log 2>&1
	patch -R -p1 -d $(ECO_DIR)/bad-tree/src < $(lastword $(ECO_PATCHES)) >> $(ECO_DIR)/bad_tree.log 2>&1
	@if $(MAKE) --no-print-directory eco-tree-check ECO_DIR=$(ECO_DIR)/bad-tree >> $(ECO_DIR)/bad_tree.log 2>&1; then \
	  echo "eco-tree-check-bad: a copy without $(lastword $(ECO_PATCHES)) passed the tree check"; exit 1; \
	fi
	@grep -q "the patched copy's RTL differs from this tree's" $(ECO_DIR)/bad_tree.log || \
	  { echo "eco-tree-check-bad: the tree check failed, but not on the RTL"; tail -n 5 $(ECO_DIR)/bad_tree.log; exit 1; }
	@echo "eco-tree-check-bad: a copy without $(lastword $(ECO_PATCHES)) rejected ($$(grep -c '^diff' $(ECO_DIR)/bad-tree/tree_check.txt) files differ)"
	rm -rf $(ECO_DIR)/bad-tree/src

# synthesis of the patched copy, with its own kit
eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(ECO_TREE)/.patched
	$(MAKE) -C $(ECO_TREE) synth KIT_DIR=build/kit BUILD=build THREADS=$(ECO_THREADS)

# the functional difference, mapped onto spare masters and given spares and nets
eco-patch: $(ECO_PATCH_DIR)/edits.tcl
# the mapping's settings, rewritten only when they change, so that a new setting redoes the patch
$(ECO_PATCH_DIR)/options.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(ECO_PATCH_EXTRA)' | cmp -s - $@ || echo '$(ECO_PATCH_EXTRA)' > $@

$(ECO_PATCH_DIR)/patch.v: $(ECO_NETLIST) eco/patch.py $(ECO_PATCH_DIR)/options.txt $(KIT_DIR)/memories.txt
	mkdir -p $(ECO_PATCH_DIR)
	python3 eco/patch.py extract $(ECO_PATCH_OPTIONS) --out $(ECO_PATCH_DIR)

# setup slack of the base at the rewired pins, so that the most critical cones choose spares first
$(ECO_PATCH_DIR)/slack.txt: LAYOUT_DIR = $(ECO_PATCH_DIR)
$(ECO_PATCH_DIR)/slack.txt: LAYOUT_VARIANT = $(ECO_VARIANT)
$(ECO_PATCH_DIR)/slack.txt: LAYOUT_SDC = $(ECO_TREE)/constraints/flow.sdc
$(ECO_PATCH_DIR)/slack.txt: $(ECO_PATCH_DIR)/patch.v flow/eco_slack.tcl
	$(call layout_stage,flow/eco_slack.tcl,eco_slack,ECO_BASE_DB=$(ECO_BASE_LAYOUT)/final.odb \
	  ECO_ENDPOINTS=$(ECO_PATCH_DIR)/endpoints.txt ECO_SLACK=$@ ECO_CLOCKS=$(ECO_PATCH_DIR)/clocks.txt)

$(ECO_PATCH_DIR)/edits.tcl: $(ECO_PATCH_DIR)/mapped.v $(ECO_PATCH_DIR)/slack.txt eco/patch.py
	python3 eco/patch.py assign $(ECO_PATCH_OPTIONS) --patch-dir $(ECO_PATCH_DIR) --mapped $< \
	  --slack $(ECO_PATCH_DIR)/slack.txt --clocks $(ECO_PATCH_DIR)/clocks.txt
	python3 eco/patch.py verify $(ECO_PATCH_OPTIONS) --patch-dir $(ECO_PATCH_DIR) --edits $@ \
	  || { rm -f $@; exit 1; }

# The check of the patched base must fail once a register's data pin, or the enable of a spare
# clock gate, is wired to another net.
ECO_BAD_PINS ?= D $(if $(shell grep -l " ENA " $(ECO_PATCH_DIR)/edits.tcl 2>/dev/null),ENA,SE)
eco-check-bad: $(ECO_PATCH_DIR)/edits.tcl
	@for pin in $(ECO_BAD_PINS); do \
	  python3 tests/cases/eco_bad_edits.py $< $(ECO_PATCH_DIR)/bad_edits_$$pin.tcl $$pin || exit 1; \
	  if python3 eco/patch.py verify $(ECO_PATCH_OPTIONS) --patch-dir $(ECO_PATCH_DIR) \
	    --edits $(ECO_PATCH_DIR)/bad_edits_$$pin.tcl > $(ECO_PATCH_DIR)/bad_verify_$$pin.log 2>&1; then \
	    echo "eco-check-bad: the connection list with a damaged $$pin passed"; exit 1; \
	  fi; \
	  grep -q "^FAIL.*next state differs" $(ECO_PATCH_DIR)/bad_verify_$$pin.log || \
	    { echo "eco-check-bad: the check failed, but not on the damaged $$pin"; tail -n 5 $(ECO_PATCH_DIR)/bad_verify_$$pin.log; exit 1; }; \
	  echo "eco-check-bad: damaged $$pin rejected ($$(grep -m 1 '^FAIL' $(ECO_PATCH_DIR)/bad_verify_$$pin.log))"; \
	done

# The extraction must refuse a new netlist whose changed register moved to another clock gate
# of the base, and one with a clock gate that matches none of the base. On a base that is a
# metal-only change, it must also refuse the base with its earlier registers left under their
# spares' names.
ECO_BAD_NETLISTS := moved_register:"its clock gates are not those of the base" \
  unmatched_gate:"matches no gate of the base"
eco-extract-bad: $(ECO_NETLIST) $(KIT_DIR)/memories.txt
	python3 tests/cases/eco_bad_netlist.py $(ECO_NETLIST) $(ECO_PATCH_DIR)/bad
	@for case in $(ECO_BAD_NETLISTS); do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if python3 eco/patch.py extract $(subst --new-netlist $(ECO_NETLIST),--new-netlist $(ECO_PATCH_DIR)/bad/$$name.v,$(ECO_PATCH_OPTIONS)) \
	    --out $(ECO_PATCH_DIR)/bad/$$name > $(ECO_PATCH_DIR)/bad/$$name.log 2>&1; then \
	    echo "eco-extract-bad: $$name passed"; exit 1; \
	  fi; \
	  grep -q "$$message" $(ECO_PATCH_DIR)/bad/$$name.log || \
	    { echo "eco-extract-bad: $$name failed, but not with '$$message'"; tail -n 3 $(ECO_PATCH_DIR)/bad/$$name.log; exit 1; }; \
	  echo "eco-extract-bad: $$name rejected ($$(tail -n 1 $(ECO_PATCH_DIR)/bad/$$name.log))"; \
	done
	@rm -f $(ECO_PATCH_DIR)/bad/*.v
ifneq ($(ECO_RENAMES),)
	@if python3 eco/patch.py extract $(subst --base-renames $(ECO_RENAMES),,$(ECO_PATCH_OPTIONS)) \
	    --out $(ECO_PATCH_DIR)/bad/no_renames > $(ECO_PATCH_DIR)/bad/no_renames.log 2>&1; then \
	  echo "eco-extract-bad: a base whose earlier registers keep their spares' names passed"; exit 1; \
	fi
	@grep -q "register names differ" $(ECO_PATCH_DIR)/bad/no_renames.log || \
	  { echo "eco-extract-bad: no_renames failed, but not on the register names"; tail -n 3 $(ECO_PATCH_DIR)/bad/no_renames.log; exit 1; }
	@echo "eco-extract-bad: no_renames rejected ($$(tail -n 1 $(ECO_PATCH_DIR)/bad/no_renames.log))"
endif

# The wiring on the routed base. The views are written by a second make whose LAYOUT_DIR is
# the ECO's folder, where the layout flow's own rule for the fill database stands instead.
eco-layout: $(ECO_LAYOUT_DIR)/11_fill.odb
ifneq ($(LAYOUT_DIR),$(ECO_LAYOUT_DIR))
$(ECO_LAYOUT_DIR)/11_fill.odb: LAYOUT_DIR = $(ECO_LAYOUT_DIR)
$(ECO_LAYOUT_DIR)/11_fill.odb: LAYOUT_SDC = $(ECO_TREE)/constraints/flow.sdc
$(ECO_LAYOUT_DIR)/11_fill.odb: LAYOUT_VARIANT = $(ECO_VARIANT)
$(ECO_LAYOUT_DIR)/11_fill.odb: $(ECO_PATCH_DIR)/edits.tcl flow/eco_metal.tcl flow/settings.tcl
	mkdir -p $(ECO_LAYOUT_DIR)
	cp $(ECO_BASE_LAYOUT)/final.def $(ECO_LAYOUT_DIR)/base.def
	$(call layout_stage,flow/eco_metal.tcl,eco_metal,ECO_BASE_DB=$(ECO_BASE_LAYOUT)/final.odb ECO_EDITS=$< ECO_CLOCK_FIRST=$(ECO_CLOCK_FIRST))
	{ cat $(ECO_PATCH_DIR)/spare_use.csv; $(if $(ECO_RENAMES),grep -v '^#' $(ECO_RENAMES) | tail -n +2 \
	  | awk -F$(comma) -v list=$(ECO_PATCH_DIR)/released.txt \
	    'BEGIN { while ((getline line < list) > 0) released[line] = 1 } !($$1 in released)';) } \
	  > $(ECO_LAYOUT_DIR)/spare_use.csv
endif

eco-views: $(ECO_LAYOUT_DIR)/11_fill.odb
	$(MAKE) -o $(ECO_LAYOUT_DIR)/11_fill.odb $(ECO_VARIANT_MAKE) LAYOUT_DIR=$(ECO_LAYOUT_DIR) STAMP_DIR=$(ECO_DIR)/stamps \
	  $(addprefix $(ECO_LAYOUT_DIR)/final,.def .v .spef .gds)

# The release's final DEF, rebuilt, must equal the released one byte for byte. A release that
# has no checksum yet prints its own, to be written into eco/releases.txt at the release.
ECO_FINAL_DEF ?= $(ECO_LAYOUT_DIR)/final.def
eco-final-check:
	@test -s $(ECO_FINAL_DEF) || { echo "$(ECO_FINAL_DEF) is missing"; exit 1; }
	@sum=$$(md5sum < $(ECO_FINAL_DEF) | cut -d ' ' -f 1); \
	if [ -z "$(ECO_FINAL_DEF_MD5)" ]; then \
	  echo "release $(RELEASE): final DEF checksum $$sum, not released yet (no checksum in $(ECO_RELEASES))"; exit 0; \
	fi; \
	if [ "$$sum" != "$(ECO_FINAL_DEF_MD5)" ]; then \
	  echo "rebuilt release $(RELEASE) $(ECO_FINAL_DEF) has checksum $$sum, released $(ECO_FINAL_DEF_MD5)"; exit 1; \
	fi; \
	echo "release $(RELEASE): final DEF equals the release ($$sum)"

# The checksum check must fail on a copy of the final DEF with one line added.
eco-final-check-bad:
	@mkdir -p $(ECO_DIR)/bad-final
	{ cat $(ECO_FINAL_DEF); echo "# one line more"; } > $(ECO_DIR)/bad-final/final.def
	@if $(MAKE) --no-print-directory eco-final-check ECO_FINAL_DEF=$(ECO_DIR)/bad-final/final.def \
	    ECO_FINAL_DEF_MD5=$$(md5sum < $(ECO_FINAL_DEF) | cut -d ' ' -f 1) > $(ECO_DIR)/bad-final/check.log 2>&1; then \
	  echo "eco-final-check-bad: a changed DEF passed"; exit 1; \
	fi
	@grep -q "has checksum" $(ECO_DIR)/bad-final/check.log || { echo "eco-final-check-bad: the check failed, but not on the checksum"; exit 1; }
	@echo "eco-final-check-bad: changed DEF rejected ($$(grep -m 1 'has checksum' $(ECO_DIR)/bad-final/check.log))"
	rm -f $(ECO_DIR)/bad-final/final.def

# sign-off of each grade, from the patched copy, one run at a time
ECO_SIGNOFF_GROUPS ?= function,logic,timing
eco-signoff: eco-views
	@status=0; \
	for grade in 1000 1100; do \
	  define=$$( [ $$grade = 1100 ] && echo "-D grade=-1100" ); \
	  (cd $(ECO_TREE) && signoff run $(ECO_CONFIG) $$define --only $(ECO_SIGNOFF_GROUPS) -j $(ECO_THREADS) \
	    --out $(abspath $(ECO_DIR))/signoff-$$grade) > $(ECO_DIR)/signoff-$$grade.txt 2>&1 || status=1; \
	  tail -n 3 $(ECO_DIR)/signoff-$$grade.txt; \
	done; \
	exit $$status

# The rehearsal runs the whole ECO with a change that is never released, on the released
# base and its tree (or ECO_REHEARSAL_SOURCE and ECO_REHEARSAL_BASE), in a folder of its own.
ECO_REHEARSAL_SOURCE ?= $(ECO_BASE_TREE)
ECO_REHEARSAL_BASE ?= $(ECO_BASE_LAYOUT)
eco-rehearsal: eco-base-check
	$(MAKE) eco-signoff ECO_DIR=$(BUILD)/eco-rehearsal ECO_SOURCE=$(ECO_REHEARSAL_SOURCE) \
	  ECO_BASE_LAYOUT=$(ECO_REHEARSAL_BASE) ECO_PATCHES=tests/cases/eco_rehearsal.patch

FORCE:

include tools/eco.mk

# picture of the changed layout: spare clusters green, used spares red, rerouted nets blue
eco-picture: $(ECO_LAYOUT_DIR)/eco.png
$(ECO_LAYOUT_DIR)/eco.png: flow/eco_picture.py $(ECO_LAYOUT_DIR)/final.gds $(ECO_LAYOUT_DIR)/final.def
	$(or $(PYTHON_EXE),python3) flow/eco_picture.py --gds $(ECO_LAYOUT_DIR)/final.gds --def $(ECO_LAYOUT_DIR)/final.def \
	  --use $(ECO_LAYOUT_DIR)/spare_use.csv --edits $(ECO_PATCH_DIR)/edits.tcl -o $@

# the change's nets on the base's congestion map, and their routed length against the distance
# between their pins: overflow brown to red, nets blue, used spares green
eco-congestion: $(ECO_LAYOUT_DIR)/eco_congestion.png
$(ECO_LAYOUT_DIR)/eco_congestion.png $(ECO_LAYOUT_DIR)/eco_congestion.tsv &: flow/eco_congestion.py \
  $(ECO_BASE_LAYOUT)/reports/grt_congestion.rpt $(ECO_LAYOUT_DIR)/final.def $(ECO_PATCH_DIR)/edits.tcl $(ECO_LAYOUT_DIR)/spare_use.csv
	$(or $(PYTHON_EXE),python3) flow/eco_congestion.py --congestion $(ECO_BASE_LAYOUT)/reports/grt_congestion.rpt \
	  --def $(ECO_LAYOUT_DIR)/final.def --edits $(ECO_PATCH_DIR)/edits.tcl --use $(ECO_LAYOUT_DIR)/spare_use.csv \
	  --table $(ECO_LAYOUT_DIR)/eco_congestion.tsv -o $(ECO_LAYOUT_DIR)/eco_congestion.png

# Worst setup and hold slack at every pin that the change touches, before (the base) and after
# (the ECO), in each grade, mode and corner, one session each, for the change's run record.
ECO_ENDPOINT_DIR = $(ECO_DIR)/endpoints
ECO_ENDPOINT_CASES = $(foreach side,base eco,$(foreach grade,_ _1100_,$(foreach mode,func scan,$(foreach corner,ss ff,\
  $(side)$(grade)$(mode)_$(corner)))))
ECO_ENDPOINT_FILES = $(ECO_ENDPOINT_CASES:%=$(ECO_ENDPOINT_DIR)/%.tsv)
eco-endpoints: $(ECO_PATCH_DIR)/endpoint_pins.txt
	$(MAKE) --no-print-directory -o $(ECO_LAYOUT_DIR)/11_fill.odb $(ECO_VARIANT_MAKE) LAYOUT_DIR=$(ECO_LAYOUT_DIR) STAMP_DIR=$(ECO_DIR)/stamps \
	  $(addprefix $(ECO_LAYOUT_DIR)/final_,func.sdc scan.sdc 1100_func.sdc 1100_scan.sdc)
	$(MAKE) --no-print-directory eco-endpoint-tables

eco-endpoint-tables: $(ECO_ENDPOINT_FILES)
	@for file in $^; do \
	  grep -q . $$file || { echo "$$file is empty"; exit 1; }; \
	  awk -F '\t' 'NR > 2 && ($$2 == "untimed" || $$2 == "absent") {n++} END {printf "%s: %d pins, %d untimed or absent\n", FILENAME, NR - 2, n}' $$file; \
	done

$(ECO_PATCH_DIR)/endpoint_pins.txt: $(ECO_PATCH_DIR)/edits.tcl eco/endpoint_pins.py
	python3 eco/endpoint_pins.py $(ECO_PATCH_DIR)/endpoints.txt $(ECO_PATCH_DIR)/spare_use.csv $(ECO_PATCH_DIR)/assign.rpt $@

$(ECO_ENDPOINT_DIR)/%.tsv: $(ECO_PATCH_DIR)/endpoint_pins.txt flow/eco_endpoints.tcl
	@mkdir -p $(@D)
	@stem=$*; side=$${stem%%_*}; rest=$${stem#*_}; corner=$${rest##*_}; sdc=$${rest%_*}; \
	dir=$$( [ $$side = base ] && echo $(ECO_BASE_LAYOUT) || echo $(ECO_LAYOUT_DIR) ); \
	$(LAYOUT_ENV) ENDPOINT_DB=$$dir/final.odb ENDPOINT_SPEF=$$dir/final.spef ENDPOINT_SDC=$$dir/final_$$sdc.sdc \
	  ENDPOINT_CORNER=$$corner ENDPOINT_PINS=$< ENDPOINT_OUT=$@ \
	  $(LAYOUT_TOOL) flow/eco_endpoints.tcl > $(ECO_ENDPOINT_DIR)/$*.log 2>&1 || { tail -n 20 $(ECO_ENDPOINT_DIR)/$*.log; rm -f $@; exit 1; }
