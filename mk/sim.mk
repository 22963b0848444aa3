# gate-level simulations: four-state reset, scan shift and bin latency

.PHONY: sims sim-reset sim-scan sim-latency sims-fault

SIM := build/sim
SIM_THREADS ?= 3
SIM_PYTHON ?= python3

IVERILOG := iverilog -g2012 -Itb/gate
VVP := vvp -n

# The C++ of a flat netlist takes minutes to optimize and then runs for
# seconds, so it is compiled without optimization.
VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Itb/gate -j $(SIM_THREADS) \
  --output-split 20000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0"

# $(1) is the bench's top module, $(2) its sources; the binary is $@
define verilate
	rm -rf $(@D)
	mkdir -p $(@D)
	$(VERILATOR) --top-module $(1) --Mdir $(@D) -o $(notdir $@) $(2) > $(@D)_build.log 2>&1 || (tail -20 $(@D)_build.log; exit 1)
endef

# netlists: the final ones once the flow writes them, else synthesis
LANE_NETLIST ?= $(firstword $(wildcard $(LANE)/final.v) $(LANE)/synth.v)
TOP_NETLIST ?= $(firstword $(wildcard $(TOP)/final.v) $(TOP)/synth.v)

# cell models, run-time copies of the kit's
FOUR_STATE_CELLS := $(SIM)/cells/kit_models.v tb/gate/physical_cells.v
TWO_STATE_CELLS := $(SIM)/cells/liberty_models.v tb/gate/clock_gate_cells.v tb/gate/physical_cells.v
LANE_RAMS := tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv
TOP_RAMS := $(LANE_RAMS) tb/models/fakeram7_256x256.sv

$(SIM)/cells/kit_models.v: scripts/sim/kit_models.sh
	scripts/sim/kit_models.sh $@

$(SIM)/cells/liberty_models.v: scripts/sim/liberty_models.tcl flow/lib/platform.tcl | $(KIT)/unpacked
	@mkdir -p $(@D)
	MODEL_OUT=$@ $(YOSYS) -q -c scripts/sim/liberty_models.tcl > $(@D)/liberty_models.log 2>&1 || (tail -20 $(@D)/liberty_models.log; exit 1)

sims: sim-reset sim-scan sim-latency

# A run's log is rewritten every time, and a run that cannot build or finish
# leaves a log without a result, which the verdict counts as a failure.

# four-state reset: every flop starts at X, Icarus with the kit's own models
RESET_LANE_SOURCES = tb/gate/lane_reset_tb.sv $(LANE_NETLIST) $(FOUR_STATE_CELLS) $(LANE_RAMS)
RESET_TOP_SOURCES = tb/gate/top_reset_tb.sv $(TOP_NETLIST) $(LANE_NETLIST) $(FOUR_STATE_CELLS) $(TOP_RAMS)

$(SIM)/reset/lane.log: FORCE $(FOUR_STATE_CELLS)
	@mkdir -p $(@D)
	@rm -f $@
	-$(IVERILOG) -s lane_reset_tb -o $(@D)/lane.vvp $(RESET_LANE_SOURCES) > $(@D)/lane_build.log 2>&1 && \
	  $(VVP) $(@D)/lane.vvp > $@ 2>&1

$(SIM)/reset/top.log: FORCE $(FOUR_STATE_CELLS)
	@mkdir -p $(@D)
	@rm -f $@
	-$(IVERILOG) -s top_reset_tb -o $(@D)/top.vvp $(RESET_TOP_SOURCES) > $(@D)/top_build.log 2>&1 && \
	  $(VVP) $(@D)/top.vvp > $@ 2>&1

sim-reset: $(SIM)/reset/lane.log $(SIM)/reset/top.log
	@$(SIM_PYTHON) scripts/sim/verdict.py reset_x $^

# scan shift: Verilator on the stitched netlists, chains from the flow's files
SCAN_STAGES := place cts skew global_route route eco slew final
LANE_SCAN_DB ?= $(lastword $(wildcard $(foreach stage,$(SCAN_STAGES),$(LANE)/$(stage).odb)))
TOP_SCAN_DB ?= $(lastword $(wildcard $(foreach stage,$(SCAN_STAGES),$(TOP)/$(stage).odb)))
LANE_SCAN_NETLIST ?= $(firstword $(wildcard $(LANE)/final.v) $(SIM)/scan/fhgw_lane.v)
TOP_SCAN_NETLIST ?= $(firstword $(wildcard $(TOP)/final.v) $(SIM)/scan/fhgw_top.v)
LANE_CHAINS ?= $(LANE)/scan_chains.json
TOP_CHAINS ?= $(TOP)/scan_chains.json

$(SIM)/scan/fhgw_lane.v $(SIM)/scan/fhgw_top.v: $(SIM)/scan/%.v: FORCE
	@mkdir -p $(@D)
	SIM_DB=$(if $(filter fhgw_lane,$*),$(LANE_SCAN_DB),$(TOP_SCAN_DB)) SIM_NETLIST=$@ \
	  openroad -exit -no_init -threads 1 scripts/sim/write_netlist.tcl > $(@D)/$*_netlist.log 2>&1 || (tail -5 $(@D)/$*_netlist.log; exit 1)

SCAN_LANE_SOURCES = tb/gate/lane_scan_tb.sv $(LANE_SCAN_NETLIST) $(TWO_STATE_CELLS) $(LANE_RAMS)
SCAN_TOP_SOURCES = tb/gate/top_scan_tb.sv $(TOP_SCAN_NETLIST) $(LANE_SCAN_NETLIST) $(TWO_STATE_CELLS) $(TOP_RAMS)

$(SIM)/scan/lane.hash: FORCE
	$(call content_hash,$(SCAN_LANE_SOURCES) tb/gate/scan_shift.svh,)

$(SIM)/scan/lane/bench: $(SIM)/scan/lane.hash
	$(call verilate,lane_scan_tb,$(SCAN_LANE_SOURCES))

$(SIM)/scan/top.hash: FORCE
	$(call content_hash,$(SCAN_TOP_SOURCES) tb/gate/scan_shift.svh tb/gate/lane_block.vlt,)

$(SIM)/scan/top/bench: $(SIM)/scan/top.hash
	$(call verilate,top_scan_tb,--hierarchical tb/gate/lane_block.vlt $(SCAN_TOP_SOURCES))

$(SIM)/scan/lane.log: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	-$(if $(wildcard $(LANE)/final.v),,$(MAKE) --no-print-directory $(SIM)/scan/fhgw_lane.v &&) \
	  $(MAKE) --no-print-directory $(TWO_STATE_CELLS) $(SIM)/scan/lane/bench && \
	  $(SIM_PYTHON) scripts/sim/chain_table.py $(LANE_CHAINS) $(@D)/lane_chains.txt && \
	  $(SIM)/scan/lane/bench +chains=$(@D)/lane_chains.txt > $@ 2>&1

$(SIM)/scan/top.log: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	-$(if $(wildcard $(LANE)/final.v),,$(MAKE) --no-print-directory $(SIM)/scan/fhgw_lane.v &&) \
	  $(if $(wildcard $(TOP)/final.v),,$(MAKE) --no-print-directory $(SIM)/scan/fhgw_top.v &&) \
	  $(MAKE) --no-print-directory $(TWO_STATE_CELLS) $(SIM)/scan/top/bench && \
	  $(SIM_PYTHON) scripts/sim/chain_table.py $(TOP_CHAINS) $(@D)/top_chains.txt --lane $(LANE_CHAINS) && \
	  $(SIM)/scan/top/bench +chains=$(@D)/top_chains.txt > $@ 2>&1

sim-scan: $(SIM)/scan/lane.log $(SIM)/scan/top.log
	@$(SIM_PYTHON) scripts/sim/verdict.py scan_shift $^

# bin latency: the lane bench's workload on the RTL and on each netlist
LATENCY_NETLISTS ?= $(LANE)/synth.v $(wildcard $(LANE)/final.v)
LATENCY_RUNS = $(basename $(notdir $(LATENCY_NETLISTS)))
LANE_RTL = $(shell $(SIM_PYTHON) -c 'import json; print(" ".join(json.load(open("designs/fhgw_lane.json"))["files"]))')
latency_netlist = $(if $(filter fault,$(1)),$(SIM)/fault/lane_latency.v,$(filter %/$(1).v,$(LATENCY_NETLISTS)))
latency_sources = tb/fhgw_lane_tb.sv $(LANE_RAMS) \
  $(if $(filter rtl,$(1)),$(LANE_RTL) tb/gate/clock_gate_cells.v,$(call latency_netlist,$(1)) $(TWO_STATE_CELLS))

# pattern stages are kept, as the flow's are
.PRECIOUS: $(SIM)/latency/%.hash $(SIM)/latency/%/bench

$(SIM)/latency/%.hash: FORCE
	$(call content_hash,$(call latency_sources,$*),)

$(SIM)/latency/%/bench: $(SIM)/latency/%.hash
	$(call verilate,fhgw_lane_tb,$(call latency_sources,$*))

$(SIM)/latency/%.log: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	-$(MAKE) --no-print-directory $(TWO_STATE_CELLS) $(SIM)/latency/$*/bench && \
	  $(SIM)/latency/$*/bench +test=workload +period_ns=0.904 > $@ 2>&1

sim-latency: $(SIM)/latency/rtl.log $(foreach run,$(LATENCY_RUNS),$(SIM)/latency/$(run).log)
	@$(SIM_PYTHON) scripts/sim/verdict.py bin_latency_netlist --reference $< --limit 30000 $(filter-out $<,$^)

# Each simulation must fail once on a bad input: the lane's bin_valid driven
# by X, a lane chain with one flop taken out, and a bin bit stuck at 0. The
# workload's bins are multiples of 16 at ENGINE_WIDTH 14, so the stuck bit is bit 4.
FAULT_FLOP = $(shell $(SIM_PYTHON) -c 'import json; flops = json.load(open("$(LANE_CHAINS)"))[0]["flops"]; print(flops[len(flops) // 2])')

$(SIM)/fault/lane_reset.v: FORCE
	@mkdir -p $(@D)
	FAULT_IN=$(LANE_NETLIST) FAULT_OUT=$@ FAULT_TOP=fhgw_lane FAULT_SET="bin_valid 1'bx" \
	  $(YOSYS) -q -c scripts/sim/netlist_fault.tcl > $(@D)/lane_reset.log 2>&1 || (tail -5 $(@D)/lane_reset.log; exit 1)

$(SIM)/fault/lane_latency.v: FORCE
	@mkdir -p $(@D)
	FAULT_IN=$(firstword $(LATENCY_NETLISTS)) FAULT_OUT=$@ FAULT_TOP=fhgw_lane FAULT_SET="bin_i[4] 1'b0" \
	  $(YOSYS) -q -c scripts/sim/netlist_fault.tcl > $(@D)/lane_latency.log 2>&1 || (tail -5 $(@D)/lane_latency.log; exit 1)

$(SIM)/fault/lane_scan.v: FORCE
	@mkdir -p $(@D)
	SIM_DB=$(LANE_SCAN_DB) SIM_NETLIST=$@ SIM_BYPASS='$(FAULT_FLOP)' \
	  openroad -exit -no_init -threads 1 scripts/sim/write_netlist.tcl > $(@D)/lane_scan.log 2>&1 || (tail -5 $(@D)/lane_scan.log; exit 1)

$(SIM)/fault/reset.log: FORCE $(FOUR_STATE_CELLS)
	@rm -f $@
	-$(MAKE) --no-print-directory $(SIM)/fault/lane_reset.v && \
	  $(IVERILOG) -s lane_reset_tb -o $(@D)/reset.vvp tb/gate/lane_reset_tb.sv $(SIM)/fault/lane_reset.v \
	    $(FOUR_STATE_CELLS) $(LANE_RAMS) > $(@D)/reset_build.log 2>&1 && \
	  $(VVP) $(@D)/reset.vvp > $@ 2>&1

$(SIM)/fault/scan.log: FORCE
	@rm -f $@
	-$(MAKE) --no-print-directory $(SIM)/fault/lane_scan.v $(SIM)/fault/scan/bench && \
	  $(SIM_PYTHON) scripts/sim/chain_table.py $(LANE_CHAINS) $(@D)/scan_chains.txt && \
	  $(SIM)/fault/scan/bench +chains=$(@D)/scan_chains.txt > $@ 2>&1

$(SIM)/fault/scan.hash: FORCE
	$(call content_hash,$(SIM)/fault/lane_scan.v $(TWO_STATE_CELLS) $(LANE_RAMS) tb/gate/lane_scan_tb.sv tb/gate/scan_shift.svh,)

$(SIM)/fault/scan/bench: $(SIM)/fault/scan.hash
	$(call verilate,lane_scan_tb,tb/gate/lane_scan_tb.sv $(SIM)/fault/lane_scan.v $(TWO_STATE_CELLS) $(LANE_RAMS))

$(SIM)/fault/latency.log: FORCE
	@rm -f $@
	-$(MAKE) --no-print-directory $(SIM)/fault/lane_latency.v $(SIM)/latency/fault.log && cp $(SIM)/latency/fault.log $@

# A fault counts only when its simulation ran and failed, not when the bad
# input could not be made or the bench did not build.
sims-fault: $(SIM)/latency/rtl.log $(SIM)/fault/reset.log $(SIM)/fault/scan.log $(SIM)/fault/latency.log
	@wrong=""; \
	$(SIM_PYTHON) scripts/sim/verdict.py reset_x $(SIM)/fault/reset.log && wrong="$$wrong reset_x"; \
	$(SIM_PYTHON) scripts/sim/verdict.py scan_shift $(SIM)/fault/scan.log && wrong="$$wrong scan_shift"; \
	$(SIM_PYTHON) scripts/sim/verdict.py bin_latency_netlist --reference $< $(SIM)/fault/latency.log && \
	  wrong="$$wrong bin_latency_netlist"; \
	grep -qE "^RESULT fhgw_lane FAIL" $(SIM)/fault/reset.log || wrong="$$wrong reset_x(not run)"; \
	grep -qE "^RESULT fhgw_lane FAIL" $(SIM)/fault/scan.log || wrong="$$wrong scan_shift(not run)"; \
	grep -qE "^BENCH FAIL" $(SIM)/fault/latency.log || wrong="$$wrong bin_latency_netlist(not run)"; \
	if [ -n "$$wrong" ]; then echo "no failure on a bad input:$$wrong"; exit 1; fi; \
	echo "every simulation failed on its bad input"
