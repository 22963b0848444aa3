export FLOW_HOME ?= /opt/orfs/flow
export FLOW_THREADS ?= 8
# Thread counts are pinned, because the detailed router's result depends on
# them. The lane's flow runs beside the top's synthesis only, and the top's
# flow beside the lane's sign-off run (4 threads).
LANE_THREADS ?= 14
TOP_THREADS ?= 11
export RTL_DIR
export ENGINE_WIDTH LANE_SHAPE
PYTHON_EXE ?= /opt/eda/bin/python3

BUILD := build/flow
KIT := $(BUILD)/kit
LANE ?= $(BUILD)/fhgw_lane
TOP ?= $(BUILD)/fhgw_top

YOSYS := yosys
OPENROAD := openroad -exit -no_init -threads $(FLOW_THREADS)
LANE_OPENROAD := openroad -exit -no_init -threads $(LANE_THREADS)
TOP_OPENROAD := openroad -exit -no_init -threads $(TOP_THREADS)
KLAYOUT := klayout -zz

RTL_FILES = $(sort $(wildcard $(or $(RTL_DIR),rtl)/*.sv))
FLOW_LIB := flow/lib/platform.tcl flow/lib/open.tcl flow/lib/checks.tcl flow/lib/floorplan_util.tcl flow/fhgw_lane/clock.tcl flow/fhgw_top/clock.tcl
LANE_SDC := $(wildcard constraints/fhgw_lane/*.sdc)
TOP_SDC := $(wildcard constraints/fhgw_top/*.sdc)

.PHONY: all kit synth-lane floorplan-lane global-place-lane place-lane cts-lane route-lane final-lane abstract-lane views-lane \
	synth-top floorplan-top place-top ci-flow check-floorplan check-floorplan-fault congestion images study-lane size-lane clean FORCE

all: place-top

# A stage reruns when the content of its inputs changes, not their dates.
# Each stage has a .hash file that is rewritten only when the hash differs.
define content_hash
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run-time copies of the gzipped Liberty files, which abc can't read
$(KIT)/unpacked:
	@mkdir -p $(KIT)
	for file in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_[SFT][SFT]_nldm_2*.lib.gz; do \
	  gunzip -c $$file > $(KIT)/$$(basename $$file .gz); done
	touch $@

kit: $(KIT)/unpacked

# lane
LANE_ENV = BLOCK=fhgw_lane FLOW_OUT=$(LANE) FLOW_THREADS=$(LANE_THREADS)
LANE_HOOKS := $(wildcard flow/fhgw_lane/*_hook.tcl)

$(LANE)/synth.hash: FORCE
	$(call content_hash,$(RTL_FILES) designs/fhgw_lane.json flow/lib/synth.tcl flow/lib/platform.tcl flow/fhgw_lane/setup.tcl,$(ENGINE_WIDTH) $(RTL_DIR))

$(LANE)/synth.v: $(LANE)/synth.hash | $(KIT)/unpacked
	$(LANE_ENV) $(YOSYS) -c flow/lib/synth.tcl > $(LANE)/synth.log 2>&1 || (tail -20 $(LANE)/synth.log; exit 1)

$(LANE)/floorplan.hash: $(LANE)/synth.v FORCE
	$(call content_hash,$< $(FLOW_LIB) $(LANE_SDC) flow/lib/floorplan.tcl flow/lib/scan.tcl flow/fhgw_lane/setup.tcl flow/fhgw_lane/floorplan.tcl,$(LANE_SHAPE))

$(LANE)/floorplan.odb: $(LANE)/floorplan.hash
	$(LANE_ENV) $(LANE_OPENROAD) flow/lib/floorplan.tcl > $(LANE)/floorplan.log 2>&1 || (grep -E "ERROR|Error" $(LANE)/floorplan.log | tail -20; exit 1)

$(LANE)/global_place.hash: $(LANE)/floorplan.odb FORCE
	$(call content_hash,$< $(FLOW_LIB) $(LANE_SDC) flow/lib/global_place.tcl flow/fhgw_lane/setup.tcl,)

$(LANE)/global_place.odb: $(LANE)/global_place.hash
	$(LANE_ENV) $(LANE_OPENROAD) flow/lib/global_place.tcl > $(LANE)/global_place.log 2>&1 || (grep -E "ERROR|Error" $(LANE)/global_place.log | tail -20; exit 1)

$(LANE)/place.hash: $(LANE)/global_place.odb FORCE
	$(call content_hash,$< $(FLOW_LIB) $(LANE_SDC) $(LANE_HOOKS) flow/lib/place.tcl flow/lib/scan.tcl flow/lib/timing_reports.tcl flow/fhgw_lane/setup.tcl,)

$(LANE)/place.odb: $(LANE)/place.hash
	$(LANE_ENV) $(LANE_OPENROAD) flow/lib/place.tcl > $(LANE)/place.log 2>&1 || (grep -E "ERROR|Error" $(LANE)/place.log | tail -20; exit 1)

# clock tree, skew schedule and repair, routing, ECO and the final database.
# The SPEF carries the date of its extraction, so the ECO's hash takes the
# extraction's inputs instead of the SPEF.
LANE_CLOCK := flow/lib/scan.tcl flow/lib/clock_tree.tcl flow/lib/timing_reports.tcl
LANE_ROUTED := flow/lib/routed.tcl flow/lib/timing_reports.tcl

$(LANE)/cts.hash: $(LANE)/place.odb FORCE
	$(call content_hash,$< $(FLOW_LIB) $(LANE_SDC) $(LANE_HOOKS) $(LANE_CLOCK) flow/lib/cts.tcl flow/fhgw_lane/setup.tcl,)

$(LANE)/skew.hash: $(LANE)/cts.odb FORCE
	$(call content_hash,$< $(FLOW_LIB) $(LANE_SDC) $(LANE_HOOKS) $(LANE_CLOCK) flow/lib/skew_schedule.tcl flow/lib/skew.tcl flow/fhgw_lane/setup.tcl flow/fhgw_lane/skew_schedule.csv,)

$(LANE)/global_route.hash: $(LANE)/skew.odb FORCE
	$(call content_hash,$< $(FLOW_LIB) $(LANE_SDC) $(LANE_HOOKS) flow/lib/timing_reports.tcl flow/lib/global_route.tcl flow/fhgw_lane/setup.tcl,)

$(LANE)/route.hash: $(LANE)/global_route.odb FORCE
	$(call content_hash,$< $(FLOW_LIB) $(LANE_SDC) $(LANE_HOOKS) $(LANE_ROUTED) flow/lib/route.tcl flow/fhgw_lane/setup.tcl,)

$(LANE)/extract.hash: $(LANE)/route.odb FORCE
	$(call content_hash,$< $(FLOW_LIB) flow/lib/routed.tcl flow/lib/extract.tcl,)

$(LANE)/route.spef: $(LANE)/extract.hash
	$(LANE_ENV) EXTRACT_STAGE=route $(LANE_OPENROAD) flow/lib/extract.tcl > $(LANE)/extract.log 2>&1 || (grep -E "ERROR|Error" $(LANE)/extract.log | tail -20; exit 1)

$(LANE)/eco.hash: $(LANE)/route.odb $(LANE)/route.spef FORCE
	$(call content_hash,$< $(LANE)/extract.hash $(FLOW_LIB) $(LANE_SDC) $(LANE_HOOKS) $(LANE_ROUTED) flow/lib/scan.tcl flow/lib/clock_tree.tcl flow/lib/clock_repair.tcl flow/lib/slew_repair.tcl flow/lib/eco.tcl flow/fhgw_lane/setup.tcl,)

# the ECO's own route, extracted and checked for slew
$(LANE)/eco_extract.hash: $(LANE)/eco.odb FORCE
	$(call content_hash,$< $(FLOW_LIB) flow/lib/routed.tcl flow/lib/extract.tcl,)

$(LANE)/eco.spef: $(LANE)/eco_extract.hash
	$(LANE_ENV) EXTRACT_STAGE=eco $(LANE_OPENROAD) flow/lib/extract.tcl > $(LANE)/eco_extract.log 2>&1 || (grep -E "ERROR|Error" $(LANE)/eco_extract.log | tail -20; exit 1)

$(LANE)/slew.hash: $(LANE)/eco.odb $(LANE)/eco.spef FORCE
	$(call content_hash,$< $(LANE)/eco_extract.hash $(FLOW_LIB) $(LANE_SDC) $(LANE_ROUTED) flow/lib/slew_repair.tcl flow/lib/slew.tcl flow/fhgw_lane/setup.tcl,)

$(LANE)/final.hash: $(LANE)/slew.odb FORCE
	$(call content_hash,$< $(FLOW_LIB) $(LANE_SDC) $(LANE_HOOKS) $(LANE_CLOCK) $(LANE_ROUTED) flow/lib/skew_schedule.tcl flow/lib/final.tcl flow/fhgw_lane/setup.tcl flow/fhgw_lane/skew_schedule.csv,)

LANE_STAGES := cts skew global_route route eco slew final
$(foreach stage,$(LANE_STAGES),$(LANE)/$(stage).odb): $(LANE)/%.odb: $(LANE)/%.hash
	$(LANE_ENV) $(LANE_OPENROAD) flow/lib/$*.tcl > $(LANE)/$*.log 2>&1 || (grep -E "ERROR|Error" $(LANE)/$*.log | tail -20; exit 1)

# The stream takes the cells' layouts from the kit's GDS. The fakeram macros
# have none and stay empty cells, as black boxes.
STREAM_LEFS = $(shell cat $(LANE)/views.txt)
$(LANE)/final.gds: $(LANE)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(LANE)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(LANE)
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -rd design_name=fhgw_lane -rd in_def=$(LANE)/final.def \
	  -rd in_files="$(foreach tag,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds)" \
	  -rd config_file= -rd seal_file= -rd layer_map= -rd out_file=$(LANE)/stream.gds -rd tech_file=$(LANE)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LANE)/stream.log 2>&1 || (tail -20 $(LANE)/stream.log; exit 1)
	mv $(LANE)/stream.gds $@

$(LANE)/final.png: PICTURE_LAYERS = M2 M3 M4 M5 M6
$(LANE)/final.def: $(LANE)/final.odb ;

# The abstract comes from the final database once the lane is routed, from
# the placement before. The top reads it under the same names either way.
# A routed database is never rebuilt from here, so that the top's make
# does not start the lane's routing.
LANE_VIEW_STAGE ?= $(if $(wildcard $(LANE)/final.odb),final,place)
LANE_VIEW_DB = $(LANE)/$(LANE_VIEW_STAGE).odb

$(LANE)/abstract.hash: $(if $(filter place,$(LANE_VIEW_STAGE)),$(LANE_VIEW_DB)) FORCE
	$(call content_hash,$(LANE_VIEW_DB) $(FLOW_LIB) $(LANE_SDC) flow/lib/abstract.tcl,$(LANE_VIEW_STAGE))

$(LANE)/fhgw_lane.lef: $(LANE)/abstract.hash
	for corner in slow fast typical; do \
	  $(LANE_ENV) VIEW_STAGE=$(LANE_VIEW_STAGE) VIEW_CORNER=$$corner $(LANE_OPENROAD) flow/lib/abstract.tcl > $(LANE)/abstract_$$corner.log 2>&1 || \
	  (tail -20 $(LANE)/abstract_$$corner.log; exit 1); done

$(LANE)/congestion.txt: $(LANE)/place.odb flow/lib/congestion.tcl
	$(LANE_ENV) $(LANE_OPENROAD) flow/lib/congestion.tcl > $(LANE)/congestion.log 2>&1
	cp $(LANE)/reports/congestion.txt $@

synth-lane: $(LANE)/synth.v
floorplan-lane: $(LANE)/floorplan.odb
global-place-lane: $(LANE)/global_place.odb
place-lane: $(LANE)/place.odb
cts-lane: $(LANE)/skew.odb
route-lane: $(LANE)/route.odb
final-lane: $(LANE)/final.gds
abstract-lane: $(LANE)/fhgw_lane.lef

# top
TOP_ENV = BLOCK=fhgw_top FLOW_OUT=$(TOP) LANE_DIR=$(LANE) FLOW_THREADS=$(TOP_THREADS)
TOP_VIEWS = $(LANE)/fhgw_lane.lef $(LANE)/fhgw_lane_slow.lib $(LANE)/fhgw_lane_fast.lib
top_hook = $(wildcard flow/fhgw_top/$(1)_hook.tcl)

$(TOP)/synth.hash: FORCE
	$(call content_hash,$(RTL_FILES) design.json flow/lib/synth.tcl flow/lib/platform.tcl flow/fhgw_top/setup.tcl,$(RTL_DIR))

$(TOP)/synth.v: $(TOP)/synth.hash | $(KIT)/unpacked
	$(TOP_ENV) $(YOSYS) -c flow/lib/synth.tcl > $(TOP)/synth.log 2>&1 || (tail -20 $(TOP)/synth.log; exit 1)

$(TOP)/floorplan.hash: $(TOP)/synth.v $(LANE)/fhgw_lane.lef FORCE
	$(call content_hash,$< $(LANE)/fhgw_lane.lef $(FLOW_LIB) $(TOP_SDC) flow/lib/floorplan.tcl flow/lib/scan.tcl flow/fhgw_top/setup.tcl flow/fhgw_top/floorplan.tcl,)

$(TOP)/floorplan.odb: $(TOP)/floorplan.hash
	$(TOP_ENV) $(TOP_OPENROAD) flow/lib/floorplan.tcl > $(TOP)/floorplan.log 2>&1 || (grep -E "ERROR|Error" $(TOP)/floorplan.log | tail -20; exit 1)

$(TOP)/global_place.hash: $(TOP)/floorplan.odb FORCE
	$(call content_hash,$< $(LANE)/fhgw_lane_slow.lib $(LANE)/fhgw_lane_fast.lib $(FLOW_LIB) $(TOP_SDC) flow/fhgw_top/global_place.tcl flow/fhgw_top/setup.tcl,)

$(TOP)/global_place.odb: $(TOP)/global_place.hash
	$(TOP_ENV) $(TOP_OPENROAD) flow/fhgw_top/global_place.tcl > $(TOP)/global_place.log 2>&1 || (grep -E "ERROR|Error" $(TOP)/global_place.log | tail -20; exit 1)

$(TOP)/place.hash: $(TOP)/global_place.odb FORCE
	$(call content_hash,$< $(FLOW_LIB) $(TOP_SDC) $(call top_hook,scan) flow/lib/place.tcl flow/lib/scan.tcl flow/lib/timing_reports.tcl flow/fhgw_top/setup.tcl,)

$(TOP)/place.odb: $(TOP)/place.hash
	$(TOP_ENV) $(TOP_OPENROAD) flow/lib/place.tcl > $(TOP)/place.log 2>&1 || (grep -E "ERROR|Error" $(TOP)/place.log | tail -20; exit 1)

$(TOP)/congestion.txt: $(TOP)/place.odb flow/lib/congestion.tcl
	$(TOP_ENV) $(TOP_OPENROAD) flow/lib/congestion.tcl > $(TOP)/congestion.log 2>&1
	cp $(TOP)/reports/congestion.txt $@

# the lanes' latency is read from their slow view, so a new view rebuilds the tree
$(TOP)/cts.hash: $(TOP)/place.odb FORCE
	$(call content_hash,$< $(TOP_VIEWS) $(FLOW_LIB) $(TOP_SDC) $(call top_hook,cts) flow/fhgw_top/clock_util.tcl flow/lib/cts.tcl flow/lib/clock_tree.tcl flow/lib/scan.tcl flow/lib/timing_reports.tcl flow/fhgw_top/setup.tcl,)

$(TOP)/cts.odb: $(TOP)/cts.hash
	$(TOP_ENV) $(TOP_OPENROAD) flow/lib/cts.tcl > $(TOP)/cts.log 2>&1 || (grep -E "ERROR|Error" $(TOP)/cts.log | tail -20; exit 1)

$(TOP)/skew.hash: $(TOP)/cts.odb FORCE
	$(call content_hash,$< $(FLOW_LIB) $(TOP_SDC) $(call top_hook,skew) $(TOP_VIEWS) flow/fhgw_top/lane_views.tcl flow/fhgw_top/clock_util.tcl flow/fhgw_top/clock_offsets.csv flow/lib/skew.tcl flow/lib/skew_schedule.tcl flow/lib/clock_tree.tcl flow/lib/timing_reports.tcl flow/fhgw_top/setup.tcl,)

$(TOP)/skew.odb: $(TOP)/skew.hash
	$(TOP_ENV) $(TOP_OPENROAD) flow/lib/skew.tcl > $(TOP)/skew.log 2>&1 || (grep -E "ERROR|Error" $(TOP)/skew.log | tail -20; exit 1)

# the top's own copy of the stage, which lets the detailed router clear the
# last overflows
$(TOP)/global_route.hash: $(TOP)/skew.odb FORCE
	$(call content_hash,$< $(FLOW_LIB) $(TOP_SDC) $(call top_hook,global_route) flow/fhgw_top/lane_views.tcl flow/fhgw_top/global_route.tcl flow/lib/timing_reports.tcl flow/fhgw_top/setup.tcl,)

$(TOP)/global_route.odb: $(TOP)/global_route.hash
	$(TOP_ENV) $(TOP_OPENROAD) flow/fhgw_top/global_route.tcl > $(TOP)/global_route.log 2>&1 || (grep -E "ERROR|Error" $(TOP)/global_route.log | tail -20; exit 1)

$(TOP)/route.hash: $(TOP)/global_route.odb FORCE
	$(call content_hash,$< $(FLOW_LIB) $(TOP_SDC) $(call top_hook,detail_route) flow/lib/route.tcl flow/fhgw_top/setup.tcl,)

$(TOP)/route.odb: $(TOP)/route.hash
	$(TOP_ENV) $(TOP_OPENROAD) flow/lib/route.tcl > $(TOP)/route.log 2>&1 || (grep -E "ERROR|Error" $(TOP)/route.log | tail -20; exit 1)

$(TOP)/extract.hash: $(TOP)/route.odb FORCE
	$(call content_hash,$< $(FLOW_LIB) flow/lib/routed.tcl flow/lib/extract.tcl,)

$(TOP)/route.spef: $(TOP)/extract.hash
	$(TOP_ENV) EXTRACT_STAGE=route $(TOP_OPENROAD) flow/lib/extract.tcl > $(TOP)/extract.log 2>&1 || (grep -E "ERROR|Error" $(TOP)/extract.log | tail -20; exit 1)

$(TOP)/eco.hash: $(TOP)/route.odb $(TOP)/route.spef FORCE
	$(call content_hash,$< $(TOP)/extract.hash $(FLOW_LIB) $(TOP_SDC) $(call top_hook,eco) flow/lib/routed.tcl flow/lib/scan.tcl flow/lib/clock_tree.tcl flow/lib/clock_repair.tcl flow/lib/slew_repair.tcl flow/lib/eco.tcl flow/fhgw_top/setup.tcl,)

$(TOP)/eco.odb: $(TOP)/eco.hash
	$(TOP_ENV) $(TOP_OPENROAD) flow/lib/eco.tcl > $(TOP)/eco.log 2>&1 || (grep -E "ERROR|Error" $(TOP)/eco.log | tail -20; exit 1)

# the ECO's own route, extracted and checked for slew
$(TOP)/eco_extract.hash: $(TOP)/eco.odb FORCE
	$(call content_hash,$< $(FLOW_LIB) flow/lib/routed.tcl flow/lib/extract.tcl,)

$(TOP)/eco.spef: $(TOP)/eco_extract.hash
	$(TOP_ENV) EXTRACT_STAGE=eco $(TOP_OPENROAD) flow/lib/extract.tcl > $(TOP)/eco_extract.log 2>&1 || (grep -E "ERROR|Error" $(TOP)/eco_extract.log | tail -20; exit 1)

$(TOP)/slew.hash: $(TOP)/eco.odb $(TOP)/eco.spef FORCE
	$(call content_hash,$< $(TOP)/eco_extract.hash $(FLOW_LIB) $(TOP_SDC) flow/lib/routed.tcl flow/lib/timing_reports.tcl flow/lib/slew_repair.tcl flow/lib/slew.tcl flow/fhgw_top/setup.tcl,)

$(TOP)/slew.odb: $(TOP)/slew.hash
	$(TOP_ENV) $(TOP_OPENROAD) flow/lib/slew.tcl > $(TOP)/slew.log 2>&1 || (grep -E "ERROR|Error" $(TOP)/slew.log | tail -20; exit 1)

$(TOP)/final.hash: $(TOP)/slew.odb FORCE
	$(call content_hash,$< $(FLOW_LIB) $(TOP_SDC) $(call top_hook,final) flow/fhgw_top/clock_util.tcl flow/lib/routed.tcl flow/lib/clock_tree.tcl flow/lib/skew_schedule.tcl flow/lib/final.tcl flow/fhgw_top/setup.tcl,)

$(TOP)/final.odb: $(TOP)/final.hash
	$(TOP_ENV) $(TOP_OPENROAD) flow/lib/final.tcl > $(TOP)/final.log 2>&1 || (grep -E "ERROR|Error" $(TOP)/final.log | tail -20; exit 1)

# The lanes come from their own routed GDS, which this make never builds. The
# stream stops on an empty lane cell when that GDS is missing.
TOP_STREAM_LEFS = $(shell cat $(TOP)/views.txt)
$(TOP)/final.gds: $(TOP)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(TOP)/klayout.lyt --lef-files $(TOP_STREAM_LEFS) --reference-dir $(TOP)
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -rd design_name=fhgw_top -rd in_def=$(TOP)/final.def \
	  -rd in_files="$(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_[LRS]*_220121a.gds) $(wildcard $(LANE)/final.gds)" \
	  -rd config_file= -rd seal_file= -rd layer_map= -rd out_file=$(TOP)/stream.gds -rd tech_file=$(TOP)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP)/stream.log 2>&1 || (tail -20 $(TOP)/stream.log; exit 1)
	mv $(TOP)/stream.gds $@

$(TOP)/final.def: $(TOP)/final.odb ;

# core_clk insertion delay and skew, one corner a session, at the stage given
TOP_CLOCK_STAGE ?= cts
clock-top: $(TOP)/$(TOP_CLOCK_STAGE).odb
	for corner in slow typical fast; do \
	  $(TOP_ENV) VIEW_CORNER=$$corner FLOW_STAGE=$(TOP_CLOCK_STAGE) $(TOP_OPENROAD) flow/fhgw_top/clock_report.tcl \
	    > $(TOP)/clock_$(TOP_CLOCK_STAGE)_$$corner.log 2>&1 || exit 1; \
	  cat $(TOP)/reports/clock_$(TOP_CLOCK_STAGE)_$$corner.txt; done

# the top's channels and the congestion over them, at a placed or routed stage
check-floorplan-top: $(TOP)/$(TOP_CLOCK_STAGE).odb
	$(TOP_ENV) FLOW_STAGE=$(TOP_CLOCK_STAGE) $(TOP_OPENROAD) scripts/check_floorplan.tcl

$(TOP)/final.png: PICTURE_LAYERS = M4 M7

synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.odb
place-top: $(TOP)/place.odb
cts-top: $(TOP)/cts.odb
global-route-top: $(TOP)/global_route.odb
route-top: $(TOP)/route.odb
final-top: $(TOP)/final.gds $(TOP)/final.png
.PHONY: cts-top global-route-top route-top final-top clock-top check-floorplan-top

# Lane shapes for the floorplan study, each placed from the same netlist
STUDY := $(BUILD)/study
SHAPES := plan split inset

study-lane: $(LANE)/synth.v
	for shape in $(SHAPES); do \
	  mkdir -p $(STUDY)/$$shape; \
	  cp -p $(LANE)/synth.v $(LANE)/synth.hash $(STUDY)/$$shape/; \
	  $(MAKE) LANE=$(STUDY)/$$shape LANE_SHAPE=$$shape $(STUDY)/$$shape/congestion.txt $(STUDY)/$$shape/place.png || exit 1; \
	  cp $(STUDY)/$$shape/place.png runs/img/fhgw_lane_$$shape.png; \
	done

# cell counts at the allowed engine widths
size-lane:
	for width in 14 15 16; do \
	  $(MAKE) LANE=$(BUILD)/size/width$$width ENGINE_WIDTH=$$width $(BUILD)/size/width$$width/synth.v || exit 1; \
	  grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" $(BUILD)/size/width$$width/reports/synth_stat.txt | tail -1; \
	done

# checks
check-floorplan: $(LANE)/place.odb
	$(LANE_ENV) FLOW_STAGE=place $(LANE_OPENROAD) scripts/check_floorplan.tcl

ci-flow: $(LANE)/global_place.odb
	$(LANE_ENV) FLOW_STAGE=global_place $(LANE_OPENROAD) scripts/check_floorplan.tcl

# the check must fail on a database with one macro turned the wrong way
check-floorplan-fault: $(LANE)/global_place.odb
	$(LANE_ENV) $(LANE_OPENROAD) flow/lib/make_fault.tcl > $(LANE)/fault.log 2>&1
	if $(LANE_ENV) FLOW_STAGE=fault $(LANE_OPENROAD) scripts/check_floorplan.tcl > $(LANE)/fault_check.log 2>&1; then \
	  echo "check_floorplan passed a wrong database"; exit 1; fi
	grep FAIL $(LANE)/fault_check.log

# pictures for runs/img: cells, macro pins and one strap layer
PICTURE_LAYERS = M4 M5
$(TOP)/place.png: PICTURE_LAYERS = M4 M7

$(BUILD)/%.png: $(BUILD)/%.def flow/lib/picture.py
	$(KLAYOUT) -r flow/lib/picture.py -rd def_file=$< -rd image=$@ -rd width=600 \
	  -rd lef_files="$$(cat $(dir $<)views.txt)" -rd layers="$(PICTURE_LAYERS)"

congestion: $(LANE)/congestion.txt $(TOP)/congestion.txt

# the lane is placed in the plan shape, the picture that the study also writes
images: $(LANE)/place.png $(TOP)/place.png
	cp $(LANE)/place.png runs/img/fhgw_lane_plan.png
	cp $(TOP)/place.png runs/img/fhgw_top_place.png

clean:
	rm -rf $(BUILD)

FORCE:

# sign-off and gate-level simulation targets
include $(wildcard mk/*.mk)

# continuous integration: the model's self-test and its cases, function and
# coverage at both levels, the lane through placement with its floorplan
# check, early sign-off of both levels and the unit benches. Mutants run in each level's
# sign-off run of make signoff and not here: the lane's took 17 min (1,026 s)
# in CI at 6f7d838, the longest step, and the top's over half an hour.
SIGNOFF := signoff run
SIGNOFF_JOBS ?= 5
CI_OUT := build/signoff

.PHONY: ci ci-model ci-lane ci-top ci-physical ci-unit test

test: ci

ci:
	$(MAKE) -j4 --output-sync=target ci-model ci-lane ci-top ci-physical ci-unit

# unit benches of the reset crossings and the abort beat
ci-unit: unit-tests

# the committed cases must be what the generator writes
ci-model:
	python3 -m model.selftest
	rm -rf build/cases
	python3 -m model.gen_cases --out build/cases
	diff -r tests/cases build/cases --exclude=README.rst

ci-lane:
	$(SIGNOFF) signoff/fhgw_lane.toml --only lock,design,bench,coverage --out $(CI_OUT)/ci_lane -j $(SIGNOFF_JOBS)

ci-top:
	$(SIGNOFF) signoff/fhgw_top.toml --only lock,design,bench,coverage --out $(CI_OUT)/ci_top -j 3

ci-physical: ci-flow check-floorplan-fault abstract-lane synth-top
	$(SIGNOFF) signoff/fhgw_lane.toml --early $(LANE)/global_place.odb --out $(CI_OUT)/ci_lane_early -j 2
	$(SIGNOFF) signoff/fhgw_top.toml --early $(TOP)/synth.v --out $(CI_OUT)/ci_top_early -j 2
