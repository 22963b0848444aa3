# unit benches of the reset crossings: both FIFOs with synchronizers of
# unequal latency, double resets at the lane, and a core reset inside a frame

.PHONY: unit-tests unit-crossing unit-lane-reset unit-abort unit-scan-tie unit-scan-tie-fault

UNIT_BUILD ?= build/unit
UNIT_RTL ?= $(or $(RTL_DIR),rtl)
UNIT_SEED ?= 1
UNIT_THREADS ?= 4

# Icarus takes every module the bench does not define from the RTL folder by
# its file name, so the synchronizer model replaces rtl/sync_bit.sv.
UNIT_IVERILOG := iverilog -g2012 -Y .sv -y $(UNIT_RTL)
UNIT_VVP := vvp -n
UNIT_VERILATOR := verilator --binary --timing --assert --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -j $(UNIT_THREADS)

UNIT_LANE_RTL = $(patsubst rtl/%,$(UNIT_RTL)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fhgw_lane.json"))["files"]))'))
UNIT_TOP_RTL = $(patsubst rtl/%,$(UNIT_RTL)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
UNIT_TOP_SOURCES = tb/unit/top_scan_tie_tb.sv $(UNIT_TOP_RTL) \
  tb/gate/clock_gate_cells.v tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_256x256.sv
UNIT_LANE_SOURCES = tb/unit/lane_double_reset_tb.sv tb/unit/error_count.cpp $(UNIT_LANE_RTL) \
  tb/gate/clock_gate_cells.v tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv

# A run passes only when its log ends with BENCH PASS and holds no failed
# assertion of the design.
define unit_verdict
	@if tail -n 1 $(1) | grep -qx 'BENCH PASS' && ! grep -qE 'Assertion failed|^ERROR: |%Error' $(1); then \
	  echo "$(2): BENCH PASS"; \
	else \
	  grep -v '^ ' $(1) | grep -vE 'Assertion failed|^ERROR: |Time: |%Error|^-Info' | tail -n 12; \
	  echo "$(2): FAIL, log in $(1)"; exit 1; \
	fi
endef

# vvp writes its compiler's warnings to stderr at the end of a run, so they
# go to a log of their own and the result stays the log's last line
unit-crossing:
	@mkdir -p $(UNIT_BUILD)
	@rm -f $(UNIT_BUILD)/crossing.log
	@$(UNIT_IVERILOG) -s fifo_crossing_tb -o $(UNIT_BUILD)/crossing.vvp tb/unit/sync_bit_jitter.sv tb/unit/fifo_crossing_tb.sv \
	  > $(UNIT_BUILD)/crossing_build.log 2>&1 || (tail -20 $(UNIT_BUILD)/crossing_build.log; exit 1)
	-@$(UNIT_VVP) $(UNIT_BUILD)/crossing.vvp +seed=$(UNIT_SEED) > $(UNIT_BUILD)/crossing.log 2> $(UNIT_BUILD)/crossing_stderr.log
	$(call unit_verdict,$(UNIT_BUILD)/crossing.log,unit-crossing)

unit-lane-reset:
	@mkdir -p $(UNIT_BUILD)
	@rm -rf $(UNIT_BUILD)/lane $(UNIT_BUILD)/lane_reset.log
	@$(UNIT_VERILATOR) --top-module lane_double_reset_tb --Mdir $(UNIT_BUILD)/lane -o bench $(UNIT_LANE_SOURCES) \
	  > $(UNIT_BUILD)/lane_build.log 2>&1 || (tail -20 $(UNIT_BUILD)/lane_build.log; exit 1)
	-@$(UNIT_BUILD)/lane/bench +seed=$(UNIT_SEED) +verilator+error+limit+1000000 +verilator+quiet > $(UNIT_BUILD)/lane_reset.log 2>&1
	$(call unit_verdict,$(UNIT_BUILD)/lane_reset.log,unit-lane-reset)

unit-abort:
	@mkdir -p $(UNIT_BUILD)
	@rm -f $(UNIT_BUILD)/abort.log
	@$(UNIT_IVERILOG) -s abort_beat_tb -o $(UNIT_BUILD)/abort.vvp tb/unit/abort_beat_tb.sv \
	  > $(UNIT_BUILD)/abort_build.log 2>&1 || (tail -20 $(UNIT_BUILD)/abort_build.log; exit 1)
	-@$(UNIT_VVP) $(UNIT_BUILD)/abort.vvp +seed=$(UNIT_SEED) > $(UNIT_BUILD)/abort.log 2> $(UNIT_BUILD)/abort_stderr.log
	$(call unit_verdict,$(UNIT_BUILD)/abort.log,unit-abort)

# the top's scan outputs in the RTL, in func and shift, through resets
unit-scan-tie:
	@mkdir -p $(UNIT_BUILD)
	@rm -rf $(UNIT_BUILD)/top_scan $(UNIT_BUILD)/top_scan.log
	@$(UNIT_VERILATOR) --top-module top_scan_tie_tb --Mdir $(UNIT_BUILD)/top_scan -o bench $(UNIT_TOP_SOURCES) \
	  > $(UNIT_BUILD)/top_scan_build.log 2>&1 || (tail -20 $(UNIT_BUILD)/top_scan_build.log; exit 1)
	-@$(UNIT_BUILD)/top_scan/bench +seed=$(UNIT_SEED) +verilator+quiet > $(UNIT_BUILD)/top_scan.log 2>&1
	$(call unit_verdict,$(UNIT_BUILD)/top_scan.log,unit-scan-tie)

# The scan bench must fail on a copy of the RTL that ties the top's own scan
# outputs high. The target passes only when the fault was written into the
# copy and the bench then failed on it.
SCAN_TIE_LINE := assign scan_out[17:12] = '0;
SCAN_TIE_FAULT := assign scan_out[17:12] = '1;
unit-scan-tie-fault:
	@rm -rf $(UNIT_BUILD)/scan_fault
	@mkdir -p $(UNIT_BUILD)/scan_fault
	@cp -r $(UNIT_RTL) $(UNIT_BUILD)/scan_fault/rtl
	@python3 -c 'import sys; p, old, new = sys.argv[1:]; s = open(p).read(); assert s.count(old) == 1, "the tie line is not in " + p; open(p, "w").write(s.replace(old, new))' \
	  $(UNIT_BUILD)/scan_fault/rtl/fhgw_top.sv "$(SCAN_TIE_LINE)" "$(SCAN_TIE_FAULT)"
	@if $(MAKE) --no-print-directory unit-scan-tie UNIT_RTL=$(UNIT_BUILD)/scan_fault/rtl UNIT_BUILD=$(UNIT_BUILD)/scan_fault \
	     > $(UNIT_BUILD)/scan_fault/make.log 2>&1; then \
	  cat $(UNIT_BUILD)/scan_fault/make.log; echo "unit-scan-tie-fault: FAIL, the bench passed with the scan outputs tied high"; exit 1; \
	elif grep -q '^BENCH FAIL' $(UNIT_BUILD)/scan_fault/top_scan.log; then \
	  grep '^BENCH FAIL' $(UNIT_BUILD)/scan_fault/top_scan.log; echo "unit-scan-tie-fault: the bench fails on the fault, as it must"; \
	else \
	  tail -20 $(UNIT_BUILD)/scan_fault/make.log; echo "unit-scan-tie-fault: FAIL, the bench did not run to a verdict on the fault"; exit 1; \
	fi

# every bench runs, and the target fails if any of them does
UNIT_TARGETS = unit-crossing unit-lane-reset unit-abort unit-scan-tie unit-scan-tie-fault
unit-tests:
	@failed=""; \
	for target in $(UNIT_TARGETS); do \
	  $(MAKE) --no-print-directory $$target UNIT_BUILD=$(UNIT_BUILD) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "unit-tests: FAIL in$$failed"; exit 1; fi; \
	echo "unit-tests: all $(words $(UNIT_TARGETS)) pass"
