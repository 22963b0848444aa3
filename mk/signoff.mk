SIGNOFF_OUT := build/signoff
SIGNOFF_THREADS ?= 4
# The top's run has the machine to itself but for the three simulations and
# the hand-off views, which run one at a time beside it. Its drc took 2 h 18
# min at 10 threads in the clean run of a1bf9e4 (845 windows), the longest
# step of all.
TOP_SIGNOFF_THREADS ?= 13
# --record here renews runs/signoff.csv from the run, for a layout whose figures moved
SIGNOFF_RECORD ?=
LANE_RUN ?= $(SIGNOFF_OUT)/fhgw_lane
TOP_RUN ?= $(SIGNOFF_OUT)/fhgw_top

CHECK_DIR := build/checks
MEASURE ?= $(CHECK_DIR)/measure
RESULTS ?= $(CHECK_DIR)/results
FAULT := $(CHECK_DIR)/fault
STEPS := $(SIGNOFF_OUT)/steps

LANE_SCHEDULE ?= flow/fhgw_lane/skew_schedule.csv
TOP_SCHEDULE ?= flow/fhgw_top/clock_offsets.csv
LANE_FLOORPLAN_ODB ?= $(LANE)/floorplan.odb
LANE_FINAL_ODB ?= $(LANE)/final.odb
TOP_FINAL_ODB ?= $(TOP)/final.odb
LANE_BEFORE_REPAIR_ODB ?= $(LANE)/global_place.odb
TOP_BEFORE_REPAIR_ODB ?= $(TOP)/global_place.odb

CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 3600
CHECK_STA := timeout $(CHECK_TIMEOUT) sta -no_splash -exit -threads $(CHECK_THREADS)
CHECK_OPENROAD := timeout $(CHECK_TIMEOUT) openroad -exit -no_init -threads $(CHECK_THREADS)
CHECK_PYTHON := timeout $(CHECK_TIMEOUT) python3 -B

CHECK_KEYS := flat_timing lane_insertion top_insertion lane_skew top_skew lane_offsets top_offsets \
	lane_hold_buffers top_hold_buffers lane_utilization top_channels lane_slvt top_slvt \
	lane_clock_pin_slew top_clock_pin_slew
CHECK_TARGETS := $(addprefix check-,$(subst _,-,$(CHECK_KEYS)))

.PHONY: signoff checks measure checks-fault $(CHECK_TARGETS)

# clock and slack dumps, one sta session for each level, mode and corner
CHECK_CORNERS := SS FF TT
CHECK_MODES := func shift
LANE_DUMPS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(MEASURE)/lane_$(mode)_$(corner).tsv))
FLAT_DUMPS := $(patsubst $(MEASURE)/lane_%,$(MEASURE)/flat_%,$(LANE_DUMPS))
MEASURE_INPUTS := scripts/checks/measure.tcl flow/lib/platform.tcl $(LANE_RUN)/layout/final.v

define measure
	@mkdir -p $(@D)
	CHECK_LEVEL=$(1) CHECK_MODE=$(word 1,$(subst _, ,$*)) CHECK_CORNER=$(word 2,$(subst _, ,$*)) \
	  LANE_RUN=$(LANE_RUN) TOP_RUN=$(TOP_RUN) CHECK_OUT=$@ \
	  $(CHECK_STA) scripts/checks/measure.tcl > $(@:.tsv=.log) 2>&1 || (tail -5 $(@:.tsv=.log); exit 1)
endef

$(MEASURE)/lane_%.tsv: $(MEASURE_INPUTS) $(LANE_SDC) | $(KIT)/unpacked
	$(call measure,lane)

$(MEASURE)/flat_%.tsv: $(MEASURE_INPUTS) $(TOP_RUN)/layout/final.v scripts/checks/flat.sdc $(TOP_SDC) | $(KIT)/unpacked
	$(call measure,flat)

measure: $(LANE_DUMPS) $(FLAT_DUMPS)

# A check passes on its own PASS line with a zero exit, and on nothing else.
define run_check
	@mkdir -p $(RESULTS)
	@rm -f $(RESULTS)/$(1).txt
	@$(2) > $(RESULTS)/$(1).log 2>&1; status=$$?; \
	  line=$$(grep "^CHECK $(1) " $(RESULTS)/$(1).log | tail -1); \
	  [ -n "$$line" ] || line="CHECK $(1) FAIL unrun - (no verdict line, exit $$status)"; \
	  echo "$$line" | tee $(RESULTS)/$(1).txt; \
	  case "$$status $$line" in "0 CHECK $(1) PASS "*) ;; *) exit 1 ;; esac
endef

SCHEDULES := --lane-schedule $(LANE_SCHEDULE) --top-schedule $(TOP_SCHEDULE)

check-flat-timing: $(LANE_DUMPS) $(FLAT_DUMPS)
	$(call run_check,flat_timing,$(CHECK_PYTHON) scripts/checks/flat_timing.py --dumps $(MEASURE))

check-lane-insertion: $(LANE_DUMPS)
	$(call run_check,lane_insertion,$(CHECK_PYTHON) scripts/checks/insertion.py --level lane --dumps $(MEASURE))

check-top-insertion: $(FLAT_DUMPS)
	$(call run_check,top_insertion,$(CHECK_PYTHON) scripts/checks/insertion.py --level top --dumps $(MEASURE))

check-lane-skew: $(LANE_DUMPS)
	$(call run_check,lane_skew,$(CHECK_PYTHON) scripts/checks/skew.py --level lane --dumps $(MEASURE) $(SCHEDULES))

check-top-skew: $(FLAT_DUMPS)
	$(call run_check,top_skew,$(CHECK_PYTHON) scripts/checks/skew.py --level top --dumps $(MEASURE) $(SCHEDULES))

check-lane-offsets: $(LANE_DUMPS)
	$(call run_check,lane_offsets,$(CHECK_PYTHON) scripts/checks/offsets.py --level lane --dumps $(MEASURE) $(SCHEDULES))

check-top-offsets: $(FLAT_DUMPS)
	$(call run_check,top_offsets,$(CHECK_PYTHON) scripts/checks/offsets.py --level top --dumps $(MEASURE) $(SCHEDULES))

check-lane-clock-pin-slew: $(LANE_DUMPS)
	$(call run_check,lane_clock_pin_slew,$(CHECK_PYTHON) scripts/checks/clock_pin_slew.py --level lane --dumps $(MEASURE))

check-top-clock-pin-slew: $(FLAT_DUMPS)
	$(call run_check,top_clock_pin_slew,$(CHECK_PYTHON) scripts/checks/clock_pin_slew.py --level top --dumps $(MEASURE))

check-lane-slvt:
	$(call run_check,lane_slvt,$(CHECK_PYTHON) scripts/checks/slvt.py --level lane --netlist $(LANE_RUN)/layout/final.v)

check-top-slvt:
	$(call run_check,top_slvt,$(CHECK_PYTHON) scripts/checks/slvt.py --level top --netlist $(TOP_RUN)/layout/final.v)

# the databases are read as the flow left them, so these never start a flow stage
check-lane-hold-buffers:
	$(call run_check,lane_hold_buffers,CHECK_LEVEL=lane CHECK_ODB=$(LANE_FINAL_ODB) CHECK_BEFORE_ODB=$(LANE_BEFORE_REPAIR_ODB) \
	  $(CHECK_OPENROAD) scripts/checks/hold_buffers.tcl)

check-top-hold-buffers:
	$(call run_check,top_hold_buffers,CHECK_LEVEL=top CHECK_ODB=$(TOP_FINAL_ODB) CHECK_BEFORE_ODB=$(TOP_BEFORE_REPAIR_ODB) \
	  $(CHECK_OPENROAD) scripts/checks/hold_buffers.tcl)

check-lane-utilization:
	$(call run_check,lane_utilization,CHECK_ODB=$(LANE_FLOORPLAN_ODB) $(CHECK_OPENROAD) scripts/checks/utilization.tcl)

check-top-channels:
	$(call run_check,top_channels,CHECK_ODB=$(TOP_FINAL_ODB) $(CHECK_OPENROAD) scripts/checks/channels.tcl)

checks:
	rm -rf $(RESULTS)
	-$(MAKE) -k $(CHECK_TARGETS)
	python3 -B scripts/checks/summary.py --results $(RESULTS) --keys "$(CHECK_KEYS)"

# Each check must fail on a wrong copy of its input, for the planted cause.
# A fault is caught by a FAIL line that names what was planted.
define expect_fail
	@says=$$($(2)) || says="planting failed"; \
	  $(MAKE) --no-print-directory $(3) RESULTS=$(FAULT)/results $(4) > $(FAULT)/$(1).log 2>&1; \
	  log=$(FAULT)/results/$(1).log; \
	  if grep -q "^CHECK $(1) FAIL " $$log && ! grep -q "^CHECK $(1) FAIL unrun" $$log && grep -qF -- "$$says" $$log; \
	  then echo "caught: $(1) ($$says)"; else echo "missed: $(1)"; echo $(1) >> $(FAULT)/missed; fi
endef

PLANT := python3 -B scripts/checks/plant.py
PLANT_ODB = PLANT=$(1) PLANT_FROM=$(2) PLANT_TO=$(FAULT)/$(3) $(CHECK_OPENROAD) scripts/checks/plant.tcl > $(FAULT)/$(3).log 2>&1 && echo "$(4)"
FAULT_DUMPS = MEASURE=$(FAULT)/$(1)
FAULT_SCHEDULES = --lane-schedule $(FAULT)/$(1)_lane.csv --top-schedule $(FAULT)/$(1)_top.csv
FAULT_SCHEDULE_FILES = LANE_SCHEDULE=$(FAULT)/$(1)_lane.csv TOP_SCHEDULE=$(FAULT)/$(1)_top.csv

checks-fault: $(LANE_DUMPS) $(FLAT_DUMPS)
	rm -rf $(FAULT)
	mkdir -p $(FAULT)
	for fault in flat_timing lane_insertion top_insertion lane_slew top_slew; do \
	  cp -r $(MEASURE) $(FAULT)/$$fault; done
	for copy in lane_skew lane_offsets top_skew top_offsets; do \
	  cp $(LANE_SCHEDULE) $(FAULT)/$${copy}_lane.csv; \
	  if [ -f $(TOP_SCHEDULE) ]; then cp $(TOP_SCHEDULE) $(FAULT)/$${copy}_top.csv; \
	  else echo name,pins,offset_ps,path,reason > $(FAULT)/$${copy}_top.csv; fi; done
	mkdir -p $(FAULT)/lane_run/layout $(FAULT)/top_run/layout
	cp $(LANE_RUN)/layout/final.v $(FAULT)/lane_run/layout/final.v
	cp $(TOP_RUN)/layout/final.v $(FAULT)/top_run/layout/final.v
	$(call expect_fail,flat_timing,$(PLANT) hold_slack $(FAULT)/flat_timing/flat_func_FF.tsv,check-flat-timing,$(call FAULT_DUMPS,flat_timing))
	$(call expect_fail,lane_insertion,$(PLANT) late_sink $(FAULT)/lane_insertion/lane_func_SS.tsv,check-lane-insertion,$(call FAULT_DUMPS,lane_insertion))
	$(call expect_fail,top_insertion,$(PLANT) late_sink $(FAULT)/top_insertion/flat_func_FF.tsv,check-top-insertion,$(call FAULT_DUMPS,top_insertion))
	$(call expect_fail,lane_skew,$(PLANT) schedule_row $(MEASURE)/lane_func_SS.tsv --offset -90 \
	  $(call FAULT_SCHEDULES,lane_skew),check-lane-skew,$(call FAULT_SCHEDULE_FILES,lane_skew))
	$(call expect_fail,top_skew,$(PLANT) schedule_row $(MEASURE)/flat_func_TT.tsv --offset -90 \
	  $(call FAULT_SCHEDULES,top_skew),check-top-skew,$(call FAULT_SCHEDULE_FILES,top_skew))
	$(call expect_fail,lane_offsets,$(PLANT) schedule_row $(MEASURE)/lane_func_SS.tsv --offset 120 \
	  $(call FAULT_SCHEDULES,lane_offsets),check-lane-offsets,$(call FAULT_SCHEDULE_FILES,lane_offsets))
	$(call expect_fail,top_offsets,$(PLANT) schedule_row $(MEASURE)/flat_func_SS.tsv --offset 120 \
	  $(call FAULT_SCHEDULES,top_offsets),check-top-offsets,$(call FAULT_SCHEDULE_FILES,top_offsets))
	$(call expect_fail,lane_clock_pin_slew,$(PLANT) slew $(FAULT)/lane_slew/lane_shift_FF.tsv,check-lane-clock-pin-slew,$(call FAULT_DUMPS,lane_slew))
	$(call expect_fail,top_clock_pin_slew,$(PLANT) slew $(FAULT)/top_slew/flat_func_SS.tsv,check-top-clock-pin-slew,$(call FAULT_DUMPS,top_slew))
	$(call expect_fail,lane_slvt,$(PLANT) slvt $(FAULT)/lane_run/layout/final.v,check-lane-slvt,LANE_RUN=$(FAULT)/lane_run)
	$(call expect_fail,top_slvt,$(PLANT) slvt $(FAULT)/top_run/layout/final.v,check-top-slvt,TOP_RUN=$(FAULT)/top_run)
	$(call expect_fail,lane_hold_buffers,$(call PLANT_ODB,hold_buffers,$(LANE_FINAL_ODB),lane_hold.odb,FAIL),check-lane-hold-buffers,LANE_FINAL_ODB=$(FAULT)/lane_hold.odb)
	$(call expect_fail,top_hold_buffers,$(call PLANT_ODB,hold_buffers,$(TOP_FINAL_ODB),top_hold.odb,FAIL),check-top-hold-buffers,TOP_FINAL_ODB=$(FAULT)/top_hold.odb)
	$(call expect_fail,lane_utilization,$(call PLANT_ODB,utilization,$(LANE_FLOORPLAN_ODB),floorplan.odb,FAIL),check-lane-utilization,LANE_FLOORPLAN_ODB=$(FAULT)/floorplan.odb)
	$(call expect_fail,top_channels,$(call PLANT_ODB,channels,$(TOP_FINAL_ODB),channels.odb,too wide),check-top-channels,TOP_FINAL_ODB=$(FAULT)/channels.odb)
	@cp -r $(MEASURE) $(FAULT)/annotation; \
	  says=$$($(PLANT) unannotated $(FAULT)/annotation/lane_func_SS.tsv) || says="planting failed"; \
	  $(MAKE) --no-print-directory check-lane-skew RESULTS=$(FAULT)/results MEASURE=$(FAULT)/annotation > $(FAULT)/annotation.log 2>&1; \
	  if grep -q "^CHECK lane_skew FAIL " $(FAULT)/results/lane_skew.log && grep -qF -- "$$says" $(FAULT)/results/lane_skew.log; \
	  then echo "caught: parasitics missing from a dump ($$says)"; else echo "missed: annotation"; echo annotation >> $(FAULT)/missed; fi
	@if [ -f $(FAULT)/missed ]; then echo "checks-fault: missed $$(tr '\n' ' ' < $(FAULT)/missed)"; exit 1; fi
	@echo "checks-fault: every check failed on its planted input"

# The whole sign-off: the lane rebuilt beside the top's synthesis, then the
# lane's sign-off run beside the top's flow, then the top's run, and last the project's checks and
# simulations, then the hand-off views read back. Every step runs, whatever the one before it did,
# and leaves its log and exit status in build/signoff/steps.
define step
	-@mkdir -p $(STEPS); echo "== $(1)"; date +%s > $(STEPS)/$(1).time; \
	  { $(2); } > $(STEPS)/$(1).log 2>&1; echo $$? > $(STEPS)/$(1).status; date +%s >> $(STEPS)/$(1).time; \
	  tail -3 $(STEPS)/$(1).log
endef

SIGNOFF_STEPS := lane-flow lane-signoff top-synth top-flow top-signoff checks sim-scan sim-reset sim-latency views
.PHONY: $(addprefix signoff-,$(SIGNOFF_STEPS))

signoff-lane-flow:
	$(call step,lane-flow,$(MAKE) final-lane views-lane)
signoff-lane-signoff: signoff-lane-flow
	$(call step,lane-signoff,signoff run signoff/fhgw_lane.toml $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/fhgw_lane -j $(SIGNOFF_THREADS))
signoff-top-synth:
	$(call step,top-synth,$(MAKE) synth-top)
signoff-top-flow: signoff-lane-flow signoff-top-synth
	$(call step,top-flow,$(MAKE) final-top)
signoff-top-signoff: signoff-top-flow signoff-lane-signoff
	$(call step,top-signoff,signoff run signoff/fhgw_top.toml $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/fhgw_top -j $(TOP_SIGNOFF_THREADS))
signoff-checks: signoff-lane-signoff signoff-top-signoff
	$(call step,checks,$(MAKE) -k -j 3 $(CHECK_TARGETS))
signoff-sim-scan: signoff-top-flow
	$(call step,sim-scan,$(MAKE) sim-scan)
signoff-sim-reset: signoff-sim-scan
	$(call step,sim-reset,$(MAKE) sim-reset)
signoff-sim-latency: signoff-sim-reset
	$(call step,sim-latency,$(MAKE) sim-latency)
# the hand-off views of both levels, each read back
signoff-views: signoff-sim-latency
	$(call step,views,$(MAKE) views && $(MAKE) views-readback)

signoff:
	rm -rf $(STEPS) $(MEASURE) $(RESULTS) $(SIGNOFF_OUT)/summary.txt
	$(MAKE) -j 3 signoff-checks signoff-sim-latency signoff-views
	python3 -B scripts/checks/summary.py --steps $(STEPS) --results $(RESULTS) --keys "$(CHECK_KEYS)" \
	  --pending signoff/pending --output $(SIGNOFF_OUT)/summary.txt
