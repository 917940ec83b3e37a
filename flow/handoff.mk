HANDOFF_DIR ?= build/handoff
VIEWS_DIR ?= views
HANDOFF_CORNERS = ss ff
HANDOFF_MODES = func scan
EXTRACTION_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules

HANDOFF_COPIES = $(addprefix $(HANDOFF_DIR)/moth_pbc,.odb .def .gds .v)
HANDOFF_SPEF = $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/moth_pbc_%.spef)
# timing abstracts and mode constraints of each clock grade: 1.0 GHz, and 1.1 GHz under _1100
HANDOFF_LIBS = $(foreach grade,_ _1100_,$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/moth_pbc$(grade)%.lib))
HANDOFF_SDC = $(foreach grade,_ _1100_,$(HANDOFF_MODES:%=$(HANDOFF_DIR)/moth_pbc$(grade)%.sdc))
HANDOFF_SPARES = $(HANDOFF_DIR)/moth_pbc_spares.csv
HANDOFF_VIEWS = $(HANDOFF_COPIES) $(HANDOFF_SPEF) $(HANDOFF_LIBS) $(HANDOFF_DIR)/moth_pbc.lef $(HANDOFF_SDC) $(HANDOFF_SPARES)
RELEASE_VIEWS = $(addprefix $(VIEWS_DIR)/,moth_pbc_ss.lib moth_pbc_ff.lib moth_pbc_1100_ss.lib moth_pbc_1100_ff.lib moth_pbc.lef \
  moth_pbc_spares.csv)

.PHONY: handoff handoff-release

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

# database, layout and netlist as the final stage wrote them
$(HANDOFF_COPIES): $(HANDOFF_DIR)/moth_pbc.%: $(LAYOUT_DIR)/final.%
	@mkdir -p $(@D)
	ln -f $< $@ 2>/dev/null || cp $< $@

# The kit's extraction rules hold one RC model, so the slow corner's maximum RC and the fast
# corner's minimum RC are the same extraction. With more models this step stops, and each
# corner needs an extraction of its own.
$(HANDOFF_SPEF): $(HANDOFF_DIR)/moth_pbc_%.spef: $(LAYOUT_DIR)/final.spef
	@models=$$(grep -c '^DensityModel' $(EXTRACTION_RULES)); \
	test "$$models" -eq 1 || { echo "$(EXTRACTION_RULES) holds $$models RC models: extract each corner on its own"; exit 1; }
	@mkdir -p $(@D)
	ln -f $< $@ 2>/dev/null || cp $< $@

# Views that are read outside the project get their own first line. The tool's stamp is dropped.
define stamped_view
	@mkdir -p $(@D)
	{ echo '$(1)'; sed -e '1{/generated-by:/d;}' $<; } > $@.new
	mv $@.new $@
endef

$(HANDOFF_LIBS): $(HANDOFF_DIR)/moth_pbc_%.lib: $(LAYOUT_DIR)/final_%.lib
	$(call stamped_view,/* generated from the routed database by make handoff (flow/timing_model.tcl$(if $(findstring 1100,$*), for the 1.1 GHz grade) at corner $(lastword $(subst _, ,$*))) */)

$(HANDOFF_DIR)/moth_pbc.lef: $(LAYOUT_DIR)/final.lef
	$(call stamped_view,# generated from the routed database by make handoff (flow/final.tcl))

$(HANDOFF_SDC): $(HANDOFF_DIR)/moth_pbc_%.sdc: $(LAYOUT_DIR)/final_%.sdc
	$(call stamped_view,# generated from the routed database by make handoff (flow/mode_sdc.tcl$(if $(findstring 1100,$*), for the 1.1 GHz grade) in mode $(lastword $(subst _, ,$*))))

# spare cells by instance, cell, place and cluster, which metal-only changes start from
# a layout changed in metal lists the spares that it uses beside its DEF
$(HANDOFF_SPARES): flow/spare_view.py $(LAYOUT_DIR)/final.def
	@mkdir -p $(@D)
	$(or $(PYTHON),python3) flow/spare_view.py $(LAYOUT_DIR)/final.def -o $@ \
	  $(if $(wildcard $(LAYOUT_DIR)/spare_use.csv),--use $(LAYOUT_DIR)/spare_use.csv)

# the committed release views, taken from a built hand-off
handoff-release: $(filter %_ss.lib %_ff.lib,$(HANDOFF_LIBS)) $(HANDOFF_DIR)/moth_pbc.lef $(HANDOFF_SPARES)
	@mkdir -p $(VIEWS_DIR)
	cp $^ $(VIEWS_DIR)/
	@git status --short $(VIEWS_DIR)
