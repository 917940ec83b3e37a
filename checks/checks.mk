# tools; the simulator's command line comes from tools/tools.mk
PYTHON ?= python3
PYTHON_EXE ?= python3
LAYOUT_TOOL ?= openroad -threads 4 -no_splash -exit

CHECK_BUILD ?= build/checks
# A release's checks read the pending list under release-RELEASE/NAME (checks/run_check.sh):
# a failing check with a row there is open, and a passing check with a row fails. The checks of
# bad inputs never read it.
CHECK_PENDING_SCOPE ?=
CHECK_PENDING ?= tb/pending
CHECK_RUN := CHECK_PENDING_SCOPE= sh checks/run_check.sh
CHECK_RUN_LISTED = CHECK_PENDING_SCOPE='$(CHECK_PENDING_SCOPE)' CHECK_PENDING='$(CHECK_PENDING)' sh checks/run_check.sh
CHECK_LAYOUT = $(LAYOUT_TOOL)

# design inputs
CHECK_SYNTH_NETLIST ?= build/synth/moth_pbc.v
CHECK_LAYOUT_DIR ?= $(or $(LAYOUT_DIR),build/layout)
CHECK_FINAL_NETLIST ?= $(CHECK_LAYOUT_DIR)/final.v
CHECK_FINAL_DEF ?= $(CHECK_LAYOUT_DIR)/final.def
CHECK_FINAL_GDS ?= $(CHECK_LAYOUT_DIR)/final.gds
CHECK_FINAL_SPEF ?= $(CHECK_LAYOUT_DIR)/final.spef
CHECK_SCAN_NETLIST ?= $(CHECK_FINAL_NETLIST)
CHECK_FUNC_SDC ?= constraints/func.sdc
KIT_DIR ?= build/kit
RTL_FILES ?= rtl/moth_pbc_pkg.sv $(filter-out rtl/moth_pbc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MACRO_MODELS ?= $(sort $(wildcard macros/*.sv))
BENCH_TOP ?= moth_pbc_tb
BENCH_FILES ?= $(sort $(wildcard tb/*.sv))
CHECK_WORKLOAD_ARGS ?= +test=workload +period_ns=1
CHECK_WORKLOAD_ARGS_1100 ?= +test=workload +period_ns=0.909

# kit views: every Vt flavor, and the memories from the kit copy
CHECK_PLATFORM ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
CHECK_MACROS ?= $(or $(MEMORIES),fakeram_256x64 fakeram7_128x64 fakeram7_64x256 fakeregfile_128x64)
CHECK_LEFS = $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(CHECK_MACROS:%=$(KIT_DIR)/lef/%.lef)
check_libs = $(foreach flavor,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
  $(wildcard $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_$(1)_nldm_2[0-2]*.lib*))) \
  $(CHECK_MACROS:%=$(KIT_DIR)/lib/%.lib)
CHECK_SLOW_LIBS = $(call check_libs,SS)
CHECK_TYPICAL_LIBS = $(call check_libs,TT)

CHECK_NAMES := withdrawn_macro slvt_share clock_tree idle_power idle_power_1100 reset_xstate reset_xstate_netlist scan_shift \
  utilization spares

.PHONY: checks checks_cases checks_scan_cut checks_spares_bad $(CHECK_NAMES:%=check_%)

# the project's checks of a layout: each fails, passes, or with a row in the pending list is open
checks:
	@failed=""; open=$(CHECK_BUILD)/open.txt; mkdir -p $(CHECK_BUILD); : > $$open; \
	for name in $(CHECK_NAMES); do \
	  CHECK_OPEN_FILE=$$open $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check_$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	if [ -s $$open ]; then echo "checks passed but $$(wc -l < $$open), open in $(CHECK_PENDING):" $$(cut -d' ' -f1 $$open); \
	else echo "checks passed"; fi

$(CHECK_BUILD)/cells.v: checks/cell_models.py
	@mkdir -p $(@D)
	$(PYTHON) checks/cell_models.py $(CHECK_PLATFORM)/verilog/stdcell \
	  $(CHECK_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $@

check_withdrawn_macro:
	@$(CHECK_RUN_LISTED) withdrawn_macro $(CHECK_BUILD)/withdrawn_macro.log \
	  $(PYTHON_EXE) checks/withdrawn_macro.py --netlist $(CHECK_SYNTH_NETLIST) --netlist $(CHECK_FINAL_NETLIST) \
	  --def $(CHECK_FINAL_DEF) --gds $(CHECK_FINAL_GDS) --kit $(KIT_DIR) --kit kit/memories.txt

check_slvt_share:
	@$(CHECK_RUN_LISTED) slvt_share $(CHECK_BUILD)/slvt_share.log $(PYTHON) checks/slvt_share.py $(CHECK_FINAL_DEF)

check_clock_tree:
	@CHECK_LEFS="$(CHECK_LEFS)" CHECK_LIBS="$(CHECK_SLOW_LIBS)" CHECK_DEF=$(CHECK_FINAL_DEF) \
	CHECK_SPEF=$(CHECK_FINAL_SPEF) CHECK_SDC=$(CHECK_FUNC_SDC) CHECK_REPORT=$(CHECK_BUILD)/clock_tree_latency.txt \
	$(CHECK_RUN_LISTED) clock_tree $(CHECK_BUILD)/clock_tree.log $(CHECK_LAYOUT) checks/clock_tree.tcl

# idle power of each clock grade, with the workload run at its period
check_idle_power check_idle_power_1100: check_idle_power%: $(CHECK_BUILD)/cells.v
	@CHECK_LEFS="$(CHECK_LEFS)" CHECK_LIBS="$(CHECK_TYPICAL_LIBS)" CHECK_DEF=$(CHECK_FINAL_DEF) \
	CHECK_SPEF=$(CHECK_FINAL_SPEF) CHECK_SDC=$(CHECK_FUNC_SDC) CORE_CLK_PERIOD=$(if $*,909,1000) \
	$(CHECK_RUN_LISTED) idle_power$* $(CHECK_BUILD)/idle_power$*.log \
	  $(PYTHON) checks/idle_power.py $< $(MACRO_MODELS) $(CHECK_FINAL_NETLIST) $(BENCH_FILES) \
	  --bench-top "$(BENCH_TOP)" --plusargs "$(if $*,$(CHECK_WORKLOAD_ARGS_1100),$(CHECK_WORKLOAD_ARGS))" --simulator "$(SIM_RUN)" \
	  --top-flag=$(SIM_TOP_FLAG) --trace-flag=$(SIM_TRACE_FLAG) --gate-flags="$(SIM_GATE_FLAGS)" \
	  --layout-tool "$(CHECK_LAYOUT)" --name idle_power$* --work $(CHECK_BUILD)/idle_power$*

# The design's assertions are left out, because they fire on the unknown reset before it is first
# asserted. The RTL instantiates the kit's clock gate.
check_reset_xstate: $(CHECK_BUILD)/cells.v
	@$(CHECK_RUN_LISTED) reset_xstate $(CHECK_BUILD)/reset_xstate.log \
	  $(PYTHON) checks/reset_xstate.py $< $(MACRO_MODELS) $(RTL_FILES) --ports rtl/moth_pbc.sv \
	  --simulator "$(SIM_RUN)" --top-flag=$(SIM_TOP_FLAG) --flags="$(SIM_GATE_FLAGS) $(SIM_NO_ASSERT_FLAGS)" \
	  --work $(CHECK_BUILD)/reset_xstate

check_reset_xstate_netlist: $(CHECK_BUILD)/cells.v
	@$(CHECK_RUN_LISTED) reset_xstate_netlist $(CHECK_BUILD)/reset_xstate_netlist.log \
	  $(PYTHON) checks/reset_xstate.py $< $(MACRO_MODELS) $(CHECK_SYNTH_NETLIST) --ports rtl/moth_pbc.sv \
	  --name reset_xstate_netlist --simulator "$(SIM_RUN)" --top-flag=$(SIM_TOP_FLAG) \
	  --flags="$(SIM_GATE_FLAGS) $(SIM_NO_ASSERT_FLAGS)" \
	  --work $(CHECK_BUILD)/reset_xstate_netlist

check_scan_shift: $(CHECK_BUILD)/cells.v
	@$(CHECK_RUN_LISTED) scan_shift $(CHECK_BUILD)/scan_shift.log \
	  $(PYTHON) checks/scan_shift.py $(CHECK_SCAN_NETLIST) --models $< $(MACRO_MODELS) \
	  --simulator "$(SIM_RUN)" --top-flag=$(SIM_TOP_FLAG) --gate-flags="$(SIM_GATE_FLAGS)" --work $(CHECK_BUILD)/scan_shift

# a copy of the stitched netlist with chain 3 cut must fail
checks_scan_cut: $(CHECK_BUILD)/cells.v
	$(PYTHON) tests/cases/checks/cut_chain.py $(CHECK_SCAN_NETLIST) $(CHECK_BUILD)/scan_cut/cut.v --chain 3
	@echo "expect FAIL: chain 3 cut"
	@! $(CHECK_RUN) scan_shift $(CHECK_BUILD)/scan_cut.log \
	  $(PYTHON) checks/scan_shift.py $(CHECK_BUILD)/scan_cut/cut.v --models $< $(MACRO_MODELS) \
	  --simulator "$(SIM_RUN)" --top-flag=$(SIM_TOP_FLAG) --gate-flags="$(SIM_GATE_FLAGS)" --work $(CHECK_BUILD)/scan_cut

check_utilization:
	@CHECK_LEFS="$(CHECK_LEFS)" CHECK_DEF=$(CHECK_FINAL_DEF) \
	$(CHECK_RUN_LISTED) utilization $(CHECK_BUILD)/utilization.log $(CHECK_LAYOUT) checks/utilization.tcl

# spares of the final layout against the committed list that metal-only changes start from
CHECK_SPARE_VIEW ?= $(or $(VIEWS_DIR),views)/moth_pbc_spares.csv
CHECK_SETTINGS ?= $(or $(LAYOUT_SETTINGS),flow/settings.tcl)
check_spares:
	@$(CHECK_RUN_LISTED) spares $(CHECK_BUILD)/spares.log \
	  $(PYTHON) checks/spares.py --def $(CHECK_FINAL_DEF) --view $(CHECK_SPARE_VIEW) $(addprefix --settings ,$(CHECK_SETTINGS)) \
	  --lef $(CHECK_LEFS)

# Copies of the final DEF with one fault each must fail the spare check, each with its own message,
# and so must a copy of the list that calls a used spare free.
SPARE_BAD := $(CHECK_BUILD)/spares_bad
SPARE_BAD_CASES := moved_spare:"not at its location" untied_input:"inputs tied" chained_flop:"on no scan chain" \
  gathered_nand2:"NAND2x1_ASAP7_75t_R: a logic cell lies"
checks_spares_bad:
	$(PYTHON) tests/cases/checks/spare_bad_inputs.py $(CHECK_FINAL_DEF) $(SPARE_BAD)
	@for case in $(SPARE_BAD_CASES); do \
	  input=$${case%%:*}; message=$${case#*:}; \
	  echo "expect FAIL: $$input.def"; \
	  if $(CHECK_RUN) spares $(SPARE_BAD)/$$input.log $(PYTHON) checks/spares.py --def $(SPARE_BAD)/$$input.def \
	      --view $(CHECK_SPARE_VIEW) $(addprefix --settings ,$(CHECK_SETTINGS)) --lef $(CHECK_LEFS) > /dev/null; then \
	    echo "$$input: the check passed a bad input"; exit 1; \
	  fi; \
	  grep -q "^CHECK spares FAIL [0-9]" $(SPARE_BAD)/$$input.log || { echo "$$input: the check did not measure the bad input"; exit 1; }; \
	  grep -q "^spares: .*$$message" $(SPARE_BAD)/$$input.log || { echo "$$input: the check failed, but not with '$$message'"; exit 1; }; \
	  echo "$$input: rejected ($$(grep -m 1 "^spares: .*$$message" $(SPARE_BAD)/$$input.log))"; \
	done
	@rm -f $(SPARE_BAD)/*.def
	$(PYTHON) tests/cases/checks/spare_bad_view.py $(CHECK_SPARE_VIEW) $(SPARE_BAD)/used_listed_free.csv
	@echo "expect FAIL: used_listed_free.csv"
	@if $(CHECK_RUN) spares $(SPARE_BAD)/used_listed_free.log $(PYTHON) checks/spares.py --def $(CHECK_FINAL_DEF) \
	    --view $(SPARE_BAD)/used_listed_free.csv $(addprefix --settings ,$(CHECK_SETTINGS)) --lef $(CHECK_LEFS) > /dev/null; then \
	  echo "used_listed_free: the check passed a bad input"; exit 1; \
	fi
	@grep -q "^spares: .*listed free, but" $(SPARE_BAD)/used_listed_free.log || \
	  { echo "used_listed_free: the check failed, but not on the used spare"; exit 1; }
	@echo "used_listed_free: rejected ($$(grep -m 1 '^spares: .*listed free, but' $(SPARE_BAD)/used_listed_free.log))"

# The pending list's reading, on made-up results (tests/cases/checks/pending): a failure with a
# row is open and passes; a failure without a row, a pass under a row, a failure without a figure
# under a row, a row without a reason, a missing list and a check that reads no list all fail.
PENDING_CASES := $(CHECK_BUILD)/pending_cases
PENDING_LIST := tests/cases/checks/pending
pending_case = CHECK_PENDING_SCOPE=$(1) CHECK_PENDING=$(2) sh checks/run_check.sh demo $(PENDING_CASES)/$(3).log \
  sh -c 'echo "CHECK demo $(4)"; exit $(5)'
.PHONY: checks-pending-cases
checks-pending-cases:
	@mkdir -p $(PENDING_CASES)
	@$(call pending_case,case-open,$(PENDING_LIST),open,FAIL 12.5 10,1) | tee $(PENDING_CASES)/open.txt
	@grep -q '^CHECK demo OPEN 12.5 10 \[open: a made-up check' $(PENDING_CASES)/open.txt || { echo "the listed failure was not open"; exit 1; }
	@echo "expect FAIL: a failure without a row"
	@! $(call pending_case,case-none,$(PENDING_LIST),no_row,FAIL 12.5 10,1)
	@echo "expect FAIL: a pass under a row"
	@if $(call pending_case,case-pass,$(PENDING_LIST),pass_listed,PASS 3 10,0) > $(PENDING_CASES)/pass_listed.txt; then \
	  cat $(PENDING_CASES)/pass_listed.txt; echo "a pass under a row passed"; exit 1; fi
	@cat $(PENDING_CASES)/pass_listed.txt
	@grep -q 'nothing fails under the pending row case-pass/demo' $(PENDING_CASES)/pass_listed.txt || { echo "a pass under a row failed for another reason"; exit 1; }
	@echo "expect FAIL: a failure without a figure under a row"
	@! $(call pending_case,case-bare,$(PENDING_LIST),bare,FAIL - -,1)
	@echo "expect FAIL: a row without a reason"
	@! $(call pending_case,case-empty,$(PENDING_LIST),empty,FAIL 12.5 10,1)
	@echo "expect FAIL: a missing pending list"
	@! $(call pending_case,case-open,$(PENDING_CASES)/missing,missing,FAIL 12.5 10,1)
	@echo "expect FAIL: a listed failure where no list is read"
	@! $(call pending_case,,$(PENDING_LIST),unscoped,FAIL 12.5 10,1)
	@echo "checks-pending-cases: the listed failure was open, and every other case failed"

# small designs, good and bad, with the stock kit since the kit copy lacks the withdrawn macro
CASES := $(CHECK_BUILD)/cases
CASE_PLATFORM := $(FLOW_HOME)/platforms/asap7
CASE_LEFS := $(CASE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(CASE_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(CASE_PLATFORM)/lef/fakeram_256x64.lef $(CASE_PLATFORM)/lef/fakeram_256x128.lef
case_libs = $(foreach flavor,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
  $(wildcard $(CASE_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_$(1)_nldm_2[0-2]*.lib*))) \
  $(CASE_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(CASE_PLATFORM)/lib/NLDM/fakeram_256x128.lib
CASE_SLOW_LIBS = $(call case_libs,SS)
CASE_TYPICAL_LIBS = $(call case_libs,TT)
CASE_DESIGNS := clock_good clock_bad power_good power_bad

$(CASES)/made: tests/cases/checks/make_cases.py tests/cases/checks/place_case.tcl tests/cases/checks/cut_chain.py rtl/moth_pbc.sv
	@mkdir -p $(CASES)
	$(PYTHON_EXE) tests/cases/checks/make_cases.py $(CASES)
	for design in $(CASE_DESIGNS); do \
	  CASE_PLATFORM=$(CASE_PLATFORM) CASE_LIBS="$(CASE_SLOW_LIBS)" CASE_NETLIST=$(CASES)/$$design.v CASE_TOP=moth_pbc \
	  CASE_SDC=$(CASES)/$${design%_*}.sdc CASE_DEF=$(CASES)/$$design.def CASE_SPEF=$(CASES)/$$design.spef \
	  $(CHECK_LAYOUT) tests/cases/checks/place_case.tcl > $(CASES)/place_$$design.log 2>&1 || exit 1; \
	done
	grep -v '^ROW' $(CASES)/clock_good.def > $(CASES)/no_rows.def
	awk '/^ROW/ && ++rows > 10 { next } { print }' $(CASES)/clock_good.def > $(CASES)/few_rows.def
	$(PYTHON) tests/cases/checks/cut_chain.py $(CASES)/scan_good.v $(CASES)/scan_cut.v --chain 0
	touch $@

case_withdrawn = $(PYTHON_EXE) checks/withdrawn_macro.py --netlist $(CASES)/clock_$(1).v --def $(CASES)/clock_$(1).def \
  --gds $(CASES)/$(1).gds --kit $(CASES)/kit_$(1)
case_clock_tree = CHECK_LEFS="$(CASE_LEFS)" CHECK_LIBS="$(CASE_SLOW_LIBS)" CHECK_DEF=$(CASES)/clock_$(1).def \
  CHECK_SPEF=$(CASES)/clock_$(1).spef CHECK_SDC=$(CASES)/clock.sdc CHECK_REPORT=$(CASES)/clock_$(1)_latency.txt \
  $(CHECK_RUN) clock_tree $(CASES)/clock_tree_$(1).log $(CHECK_LAYOUT) checks/clock_tree.tcl
case_idle_power = CHECK_LEFS="$(CASE_LEFS)" CHECK_LIBS="$(CASE_TYPICAL_LIBS)" CHECK_DEF=$(CASES)/power_$(1).def \
  CHECK_SPEF=$(CASES)/power_$(1).spef CHECK_SDC=$(CASES)/power.sdc \
  $(CHECK_RUN) idle_power $(CASES)/idle_power_$(1).log \
  $(PYTHON) checks/idle_power.py $(CHECK_BUILD)/cells.v $(CASES)/power_$(1).v tests/cases/checks/power_tb.sv \
  --bench-top power_tb --plusargs "" --simulator "$(SIM_RUN)" --top-flag=$(SIM_TOP_FLAG) --trace-flag=$(SIM_TRACE_FLAG) \
  --gate-flags="$(SIM_GATE_FLAGS)" --layout-tool "$(CHECK_LAYOUT)" --work $(CASES)/idle_power_$(1)
case_reset_xstate = $(CHECK_RUN) reset_xstate $(CASES)/reset_xstate_$(1).log \
  $(PYTHON) checks/reset_xstate.py $(CASES)/reset_$(1).sv --simulator "$(SIM_RUN)" --top-flag=$(SIM_TOP_FLAG) \
  --work $(CASES)/reset_xstate_$(1)
case_scan_shift = $(CHECK_RUN) scan_shift $(CASES)/scan_shift_$(1).log \
  $(PYTHON) checks/scan_shift.py $(CASES)/scan_$(1).v --chains 2 --models $(CHECK_BUILD)/cells.v \
  --simulator "$(SIM_RUN)" --top-flag=$(SIM_TOP_FLAG) --gate-flags="$(SIM_GATE_FLAGS)" --work $(CASES)/scan_shift_$(1)
case_utilization = CHECK_LEFS="$(CASE_LEFS)" CHECK_DEF=$(CASES)/$(1).def \
  $(CHECK_RUN) utilization $(CASES)/utilization_$(1).log $(CHECK_LAYOUT) checks/utilization.tcl

# each check passes its good case and fails its bad one
checks_cases: $(CASES)/made $(CHECK_BUILD)/cells.v
	@$(call case_withdrawn,good)
	@echo "expect FAIL: fakeram_256x128 in the netlist, DEF, GDS and memory list"
	@! $(call case_withdrawn,bad)
	@$(PYTHON) checks/slvt_share.py $(CASES)/clock_good.def
	@echo "expect FAIL: a clock chain of SLVT buffers"
	@! $(PYTHON) checks/slvt_share.py $(CASES)/clock_bad.def
	@$(call case_clock_tree,good)
	@echo "expect FAIL: one register behind sixteen clock buffers"
	@! $(call case_clock_tree,bad)
	@$(call case_idle_power,good)
	@echo "expect FAIL: a clock gate whose enable is tied high"
	@! $(call case_idle_power,bad)
	@$(call case_reset_xstate,good)
	@echo "expect FAIL: lane valids from a register without reset"
	@! $(call case_reset_xstate,bad)
	@$(call case_scan_shift,good)
	@echo "expect FAIL: chain 0 cut in the middle"
	@! $(call case_scan_shift,cut)
	@$(call case_utilization,clock_good)
	@echo "expect FAIL: a DEF without rows"
	@! $(call case_utilization,no_rows)
	@echo "expect FAIL: the good case with its core cut to ten rows"
	@! $(call case_utilization,few_rows)
	@grep -q '^CHECK utilization FAIL [0-9]' $(CASES)/utilization_few_rows.log
	@echo "checks_cases: every check passed its good case and failed its bad one"

# hand-off views: pins, names and the timing abstracts against the block's flat timing
HANDOFF_DIR ?= build/handoff
HANDOFF_CHECK := $(CHECK_BUILD)/handoff
HANDOFF_TIMER ?= sta -no_splash -exit
# Port slacks of an abstract may differ from the flat block's by this much, in ps. The budgets
# count from the early and late arrival of the one register nearest the mean, while the
# abstract gives each clock's insertion as its fewest and most figures, which become the
# outside registers' arrival. These differed by up to 8 ps at SS and FF on the routed layout,
# and interpolation in the abstract's tables adds up to about 2 ps. The slow view read as the
# fast one is off by up to 279 ps.
HANDOFF_TOLERANCE := 10
# abstracts of both clock grades, each against flat timing at its own period
HANDOFF_CHECK_NAMES := handoff_pins handoff_views $(foreach grade,_ _1100_,$(foreach mode,func scan,$(foreach corner,ss ff,\
  handoff_timing$(grade)$(mode)_$(corner))))
HANDOFF_CONFIG := --config signoff/moth_pbc.toml --config signoff/moth_pbc.limits.toml
handoff_corner_libs = $(call check_libs,$(shell echo $(1) | tr a-z A-Z))
handoff_driver_lib = $(firstword $(wildcard $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(shell echo $(1) | tr a-z A-Z)_nldm_2*.lib*))
handoff_timing = $(PYTHON) checks/handoff_timing.py --corner $(2) --mode $(1) --abstract $(3) \
  --netlist $(HANDOFF_DIR)/moth_pbc.v --spef $(HANDOFF_DIR)/moth_pbc_$(2).spef --sdc constraints/$(1).sdc \
  --libs "$(call handoff_corner_libs,$(2))" --driver-lib "$(call handoff_driver_lib,$(2))" $(4) $(HANDOFF_CONFIG) \
  --tolerance $(HANDOFF_TOLERANCE) --timer "$(HANDOFF_TIMER)"

.PHONY: handoff-check handoff-check-bad $(HANDOFF_CHECK_NAMES:%=check_%)

handoff-check:
	@failed=""; open=$(HANDOFF_CHECK)/open.txt; mkdir -p $(HANDOFF_CHECK); : > $$open; \
	for name in $(HANDOFF_CHECK_NAMES); do \
	  CHECK_OPEN_FILE=$$open $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check_$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "hand-off checks failed:$$failed"; exit 1; fi; \
	if [ -s $$open ]; then echo "hand-off checks passed but $$(wc -l < $$open), open in $(CHECK_PENDING):" $$(cut -d' ' -f1 $$open); \
	else echo "hand-off checks passed"; fi

check_handoff_pins:
	@$(CHECK_RUN_LISTED) handoff_pins $(HANDOFF_CHECK)/pins.log \
	  $(PYTHON) checks/handoff_pins.py --lef $(HANDOFF_DIR)/moth_pbc.lef --def $(HANDOFF_DIR)/moth_pbc.def

check_handoff_views:
	@$(CHECK_RUN_LISTED) handoff_views $(HANDOFF_CHECK)/views.log \
	  $(PYTHON) checks/handoff_views.py $(addprefix $(HANDOFF_DIR)/moth_pbc,.odb .def .gds .v .lef _ss.spef _ff.spef \
	  _ss.lib _ff.lib _func.sdc _scan.sdc _1100_ss.lib _1100_ff.lib _1100_func.sdc _1100_scan.sdc)

# check names: handoff_timing_MODE_CORNER, and handoff_timing_1100_MODE_CORNER for the 1.1 GHz grade
handoff_words = $(subst _, ,$(1))
handoff_mode = $(word $(words $(call handoff_words,$(1))),x $(call handoff_words,$(1)))
handoff_corner = $(lastword $(call handoff_words,$(1)))
handoff_grade = $(if $(filter 1100,$(call handoff_words,$(1))),1100_)
HANDOFF_TIMING_CHECKS := $(filter check_handoff_timing_%,$(HANDOFF_CHECK_NAMES:%=check_%))
# The 1.1 GHz grade's file comes first, so that its clocks bind ahead of the locked ones.
$(HANDOFF_TIMING_CHECKS): check_handoff_timing_%:
	@CORE_CLK_PERIOD=$(if $(call handoff_grade,$*),909,1000) $(CHECK_RUN_LISTED) handoff_timing_$* $(HANDOFF_CHECK)/timing_$*.log \
	  $(call handoff_timing,$(call handoff_mode,$*),$(call handoff_corner,$*),$(HANDOFF_DIR)/moth_pbc_$(call handoff_grade,$*)$(call handoff_corner,$*).lib,$(if \
	  $(call handoff_grade,$*),--config signoff/grade-1100.toml)) --name handoff_timing_$* --work $(HANDOFF_CHECK)/timing_$*

# Bad inputs: copies of the built views with one fault each, and two abstracts that a slip in
# the flow would give. The timing cases reuse the flat reports of the good runs.
HANDOFF_BAD := $(HANDOFF_CHECK)/bad
# a bad input must fail with a figure, not because the check could not run
handoff_rejected = grep -q "^CHECK $(1) FAIL [0-9]" $(2) || { echo "$(2): the check did not measure the bad input"; exit 1; }

$(HANDOFF_BAD)/functional_ss.lib: flow/timing_model.tcl constraints/func.sdc $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef
	@mkdir -p $(@D)
	$(LAYOUT_ENV) MODEL_CORNER=ss MODEL_SDC=constraints/func.sdc MODEL_LIB=$@ \
	  $(LAYOUT_TOOL) flow/timing_model.tcl > $(HANDOFF_BAD)/functional_ss.log 2>&1 || { tail -n 20 $(HANDOFF_BAD)/functional_ss.log; exit 1; }

handoff-check-bad: $(HANDOFF_BAD)/functional_ss.lib
	$(PYTHON) tests/cases/handoff/bad_views.py --lef $(HANDOFF_DIR)/moth_pbc.lef --netlist $(HANDOFF_DIR)/moth_pbc.v \
	  --out $(HANDOFF_BAD)
	@for case in swapped_lanes moved_layer missing_pin; do \
	  echo "expect FAIL: $$case.lef"; \
	  ! $(CHECK_RUN) handoff_pins $(HANDOFF_BAD)/$$case.log \
	    $(PYTHON) checks/handoff_pins.py --lef $(HANDOFF_BAD)/$$case.lef --def $(HANDOFF_DIR)/moth_pbc.def || exit 1; \
	  $(call handoff_rejected,handoff_pins,$(HANDOFF_BAD)/$$case.log); \
	done
	@echo "expect FAIL: a netlist that names fakeram_256x128"
	@! $(CHECK_RUN) handoff_views $(HANDOFF_BAD)/withdrawn.log \
	  $(PYTHON) checks/handoff_views.py $(HANDOFF_DIR)/moth_pbc.lef $(HANDOFF_BAD)/withdrawn.v
	@$(call handoff_rejected,handoff_views,$(HANDOFF_BAD)/withdrawn.log)
	@test -f $(HANDOFF_CHECK)/timing_scan_ss/flat.txt -a -f $(HANDOFF_CHECK)/timing_func_ff/flat.txt || \
	  { echo "run make handoff-check first: the timing cases reuse its flat reports"; exit 1; }
	@echo "expect FAIL: an abstract written from the functional constraints, timed in mode scan"
	@! $(CHECK_RUN) handoff_timing_scan_ss $(HANDOFF_BAD)/functional_scan_ss.log \
	  $(call handoff_timing,scan,ss,$(HANDOFF_BAD)/functional_ss.lib) --work $(HANDOFF_BAD)/functional_scan_ss \
	  --flat-from $(HANDOFF_CHECK)/timing_scan_ss
	@$(call handoff_rejected,handoff_timing_scan_ss,$(HANDOFF_BAD)/functional_scan_ss.log)
	@echo "expect FAIL: the slow abstract in place of the fast one"
	@! $(CHECK_RUN) handoff_timing_func_ff $(HANDOFF_BAD)/slow_as_fast.log \
	  $(call handoff_timing,func,ff,$(HANDOFF_DIR)/moth_pbc_ss.lib) --work $(HANDOFF_BAD)/slow_as_fast \
	  --flat-from $(HANDOFF_CHECK)/timing_func_ff
	@$(call handoff_rejected,handoff_timing_func_ff,$(HANDOFF_BAD)/slow_as_fast.log)
	@echo "handoff-check-bad: every bad input failed its check"
