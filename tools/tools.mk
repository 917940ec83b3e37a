# synthesis, placement and routing, simulation and equivalence: the tools' own command lines

ROUTER = laypnr -exit -no_splash -threads $(LAYOUT_THREADS)
export ROUTER

.PHONY: tools-check synth-units
tools-check:
	@for command in gatesyn laypnr poppy eqcheck; do \
	    command -v $$command >/dev/null || { echo "$$command is not installed"; exit 1; }; \
	done

# synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) design.json tools/synth.tcl constraints/flow.sdc tools/unit_cells.py $(KIT_DIR)/memories.txt
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" SDC=constraints/flow.sdc \
	    /usr/bin/time -f '%e s %M kB' -o $(SYNTH_DIR)/runtime.txt \
	    gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl >$(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	python3 tools/unit_cells.py $(SYNTH_DIR)/cells.txt $(SYNTH_DIR)/runtime.txt >$(SYNTH_DIR)/units.rst
	cat $(SYNTH_DIR)/units.rst

# cells by module, with the borders inside the cache core kept; a report only
UNIT_DIR := $(BUILD)/synth-units
UNIT_MODULES := prim_in lookup bank_xbar miss_track pend_queue record_fifo
synth-units: $(UNIT_DIR)/units.rst
$(UNIT_DIR)/units.rst: $(RTL_FILES) design.json tools/synth.tcl constraints/flow.sdc tools/unit_cells.py $(KIT_DIR)/memories.txt
	rm -rf $(UNIT_DIR)
	mkdir -p $(UNIT_DIR)
	TOP=$(TOP) SYNTH_DIR=$(UNIT_DIR) RTL_FILES="$(RTL_FILES)" SDC=constraints/flow.sdc SYNTH_UNITS="$(UNIT_MODULES)" \
	    /usr/bin/time -f '%e s %M kB' -o $(UNIT_DIR)/runtime.txt \
	    gatesyn --run-record $(UNIT_DIR)/run.json tools/synth.tcl >$(UNIT_DIR)/synth.log 2>&1 \
	    || { tail -n 40 $(UNIT_DIR)/synth.log; exit 1; }
	python3 tools/unit_cells.py $(UNIT_DIR)/cells.txt $(UNIT_DIR)/runtime.txt --by-module >$@
	cat $@

# equivalence of the last flow netlist with the RTL
EQCHECK_NETLIST ?= $(PLACED_NETLIST)
EQCHECK_DIR := $(BUILD)/eqcheck

equivalence: $(EQCHECK_DIR)/ref.v
	@python3 tools/eqcheck_job.py --netlist $(EQCHECK_NETLIST) --reference $(EQCHECK_DIR)/ref.v \
	    --top $(TOP) --work $(EQCHECK_DIR) --hints $(SYNTH_DIR)/hints \
	    --libs "$(SLOW_LIBS) $(MACRO_LIBS)" --threads $(THREADS)
	@cd $$(realpath $(EQCHECK_DIR)) && eqcheck --config job.yaml >eqcheck.log 2>&1; \
	    status=$$?; grep -v 'search is at work' eqcheck.log | tail -n 12; echo "eqcheck: exit $$status"; exit $$status

$(EQCHECK_DIR)/ref.v: $(RTL_FILES) design.json $(KIT_DIR)/memories.txt
	@mkdir -p $(EQCHECK_DIR)
	@echo "reference of the RTL: $@"
	@gatesyn ref --top $(TOP) $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(EQCHECK_DIR)/ref.found -o $@ $(RTL_FILES) \
	    >$(EQCHECK_DIR)/ref.log 2>&1 || { tail -n 40 $(EQCHECK_DIR)/ref.log; exit 1; }

# four-state simulation: testbench runs (tb/bench.mk) and netlist checks (checks/checks.mk)
SIM_SEED ?= 1
FOURSTATE_SIM := poppy sim --seed $(SIM_SEED)
SIM_TOOL := poppy
SIM_RUN := poppy sim --threads $(THREADS)
SIM_TOP_FLAG := --top
SIM_TRACE_FLAG := -vcd
SIM_GATE_FLAGS := -nospecify
SIM_NO_ASSERT_FLAGS := --no-assert
