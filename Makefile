export FLOW_HOME ?= /opt/orfs/flow
export FLOW_THREADS ?= 8
export RTL_DIR
export ENGINE_WIDTH LANE_SHAPE
PYTHON_EXE ?= /opt/eda/bin/python3

BUILD := build/flow
KIT := $(BUILD)/kit
LANE ?= $(BUILD)/fhgw_lane
TOP ?= $(BUILD)/fhgw_top

YOSYS := yosys
OPENROAD := openroad -exit -no_init -threads $(FLOW_THREADS)
KLAYOUT := klayout -zz

RTL_FILES = $(sort $(wildcard $(or $(RTL_DIR),rtl)/*.sv))
FLOW_LIB := flow/lib/platform.tcl flow/lib/open.tcl flow/lib/checks.tcl flow/lib/floorplan_util.tcl flow/fhgw_lane/clock.tcl flow/fhgw_top/clock.tcl
LANE_SDC := $(wildcard constraints/fhgw_lane/*.sdc)
TOP_SDC := $(wildcard constraints/fhgw_top/*.sdc)

.PHONY: all kit synth-lane floorplan-lane global-place-lane place-lane abstract-lane \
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
LANE_ENV = BLOCK=fhgw_lane FLOW_OUT=$(LANE)

$(LANE)/synth.hash: FORCE
	$(call content_hash,$(RTL_FILES) designs/fhgw_lane.json flow/lib/synth.tcl flow/lib/platform.tcl flow/fhgw_lane/setup.tcl,$(ENGINE_WIDTH) $(RTL_DIR))

$(LANE)/synth.v: $(LANE)/synth.hash | $(KIT)/unpacked
	$(LANE_ENV) $(YOSYS) -c flow/lib/synth.tcl > $(LANE)/synth.log 2>&1 || (tail -20 $(LANE)/synth.log; exit 1)

$(LANE)/floorplan.hash: $(LANE)/synth.v FORCE
	$(call content_hash,$< $(FLOW_LIB) $(LANE_SDC) flow/lib/floorplan.tcl flow/lib/scan.tcl flow/fhgw_lane/setup.tcl flow/fhgw_lane/floorplan.tcl,$(LANE_SHAPE))

$(LANE)/floorplan.odb: $(LANE)/floorplan.hash
	$(LANE_ENV) $(OPENROAD) flow/lib/floorplan.tcl > $(LANE)/floorplan.log 2>&1 || (grep -E "ERROR|Error" $(LANE)/floorplan.log | tail -20; exit 1)

$(LANE)/global_place.hash: $(LANE)/floorplan.odb FORCE
	$(call content_hash,$< $(FLOW_LIB) $(LANE_SDC) flow/lib/global_place.tcl flow/fhgw_lane/setup.tcl,)

$(LANE)/global_place.odb: $(LANE)/global_place.hash
	$(LANE_ENV) $(OPENROAD) flow/lib/global_place.tcl > $(LANE)/global_place.log 2>&1 || (grep -E "ERROR|Error" $(LANE)/global_place.log | tail -20; exit 1)

$(LANE)/place.hash: $(LANE)/global_place.odb FORCE
	$(call content_hash,$< $(FLOW_LIB) $(LANE_SDC) flow/lib/place.tcl flow/lib/timing_reports.tcl flow/fhgw_lane/setup.tcl,)

$(LANE)/place.odb: $(LANE)/place.hash
	$(LANE_ENV) $(OPENROAD) flow/lib/place.tcl > $(LANE)/place.log 2>&1 || (grep -E "ERROR|Error" $(LANE)/place.log | tail -20; exit 1)

$(LANE)/abstract.hash: $(LANE)/place.odb FORCE
	$(call content_hash,$< $(FLOW_LIB) $(LANE_SDC) flow/lib/abstract.tcl,)

$(LANE)/fhgw_lane.lef: $(LANE)/abstract.hash
	for corner in slow fast typical; do \
	  $(LANE_ENV) VIEW_CORNER=$$corner $(OPENROAD) flow/lib/abstract.tcl > $(LANE)/abstract_$$corner.log 2>&1 || exit 1; done

$(LANE)/congestion.txt: $(LANE)/place.odb flow/lib/congestion.tcl
	$(LANE_ENV) $(OPENROAD) flow/lib/congestion.tcl > $(LANE)/congestion.log 2>&1
	cp $(LANE)/reports/congestion.txt $@

synth-lane: $(LANE)/synth.v
floorplan-lane: $(LANE)/floorplan.odb
global-place-lane: $(LANE)/global_place.odb
place-lane: $(LANE)/place.odb
abstract-lane: $(LANE)/fhgw_lane.lef

# top
TOP_ENV = BLOCK=fhgw_top FLOW_OUT=$(TOP) LANE_DIR=$(LANE)

$(TOP)/synth.hash: FORCE
	$(call content_hash,$(RTL_FILES) design.json flow/lib/synth.tcl flow/lib/platform.tcl flow/fhgw_top/setup.tcl,$(RTL_DIR))

$(TOP)/synth.v: $(TOP)/synth.hash | $(KIT)/unpacked
	$(TOP_ENV) $(YOSYS) -c flow/lib/synth.tcl > $(TOP)/synth.log 2>&1 || (tail -20 $(TOP)/synth.log; exit 1)

$(TOP)/floorplan.hash: $(TOP)/synth.v $(LANE)/fhgw_lane.lef FORCE
	$(call content_hash,$< $(LANE)/fhgw_lane.lef $(FLOW_LIB) $(TOP_SDC) flow/lib/floorplan.tcl flow/lib/scan.tcl flow/fhgw_top/setup.tcl flow/fhgw_top/floorplan.tcl,)

$(TOP)/floorplan.odb: $(TOP)/floorplan.hash
	$(TOP_ENV) $(OPENROAD) flow/lib/floorplan.tcl > $(TOP)/floorplan.log 2>&1 || (grep -E "ERROR|Error" $(TOP)/floorplan.log | tail -20; exit 1)

$(TOP)/global_place.hash: $(TOP)/floorplan.odb FORCE
	$(call content_hash,$< $(LANE)/fhgw_lane_slow.lib $(LANE)/fhgw_lane_fast.lib $(FLOW_LIB) $(TOP_SDC) flow/lib/global_place.tcl flow/fhgw_top/setup.tcl,)

$(TOP)/global_place.odb: $(TOP)/global_place.hash
	$(TOP_ENV) $(OPENROAD) flow/lib/global_place.tcl > $(TOP)/global_place.log 2>&1 || (grep -E "ERROR|Error" $(TOP)/global_place.log | tail -20; exit 1)

$(TOP)/place.hash: $(TOP)/global_place.odb FORCE
	$(call content_hash,$< $(FLOW_LIB) $(TOP_SDC) flow/lib/place.tcl flow/lib/timing_reports.tcl flow/fhgw_top/setup.tcl,)

$(TOP)/place.odb: $(TOP)/place.hash
	$(TOP_ENV) $(OPENROAD) flow/lib/place.tcl > $(TOP)/place.log 2>&1 || (grep -E "ERROR|Error" $(TOP)/place.log | tail -20; exit 1)

$(TOP)/congestion.txt: $(TOP)/place.odb flow/lib/congestion.tcl
	$(TOP_ENV) $(OPENROAD) flow/lib/congestion.tcl > $(TOP)/congestion.log 2>&1
	cp $(TOP)/reports/congestion.txt $@

synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.odb
place-top: $(TOP)/place.odb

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
	$(LANE_ENV) FLOW_STAGE=place $(OPENROAD) scripts/check_floorplan.tcl

ci-flow: $(LANE)/global_place.odb
	$(LANE_ENV) FLOW_STAGE=global_place $(OPENROAD) scripts/check_floorplan.tcl

# the check must fail on a database with one macro turned the wrong way
check-floorplan-fault: $(LANE)/global_place.odb
	$(LANE_ENV) $(OPENROAD) flow/lib/make_fault.tcl > $(LANE)/fault.log 2>&1
	if $(LANE_ENV) FLOW_STAGE=fault $(OPENROAD) scripts/check_floorplan.tcl > $(LANE)/fault_check.log 2>&1; then \
	  echo "check_floorplan passed a wrong database"; exit 1; fi
	grep FAIL $(LANE)/fault_check.log

# pictures for runs/img: cells, macro pins and one strap layer
PICTURE_LAYERS = M4 M5
$(TOP)/place.png: PICTURE_LAYERS = M4 M7

$(BUILD)/%.png: $(BUILD)/%.def flow/lib/picture.py
	$(KLAYOUT) -r flow/lib/picture.py -rd def_file=$< -rd image=$@ -rd width=600 \
	  -rd lef_files="$$(cat $(dir $<)views.txt)" -rd layers="$(PICTURE_LAYERS)"

congestion: $(LANE)/congestion.txt $(TOP)/congestion.txt

images: $(LANE)/place.png $(TOP)/place.png
	cp $(LANE)/place.png runs/img/fhgw_lane_place.png
	cp $(TOP)/place.png runs/img/fhgw_top_place.png

clean:
	rm -rf $(BUILD)

FORCE:

# continuous integration: function at both levels with mutants, the lane through
# global placement with its floorplan check, and early sign-off of both levels
SIGNOFF := signoff run
SIGNOFF_JOBS ?= 5
CI_OUT := build/signoff

.PHONY: ci ci-lane ci-top ci-physical test

test: ci

ci:
	$(MAKE) -j3 --output-sync=target ci-lane ci-top ci-physical

ci-lane:
	$(SIGNOFF) signoff/fhgw_lane.toml --only lock,design,bench,mutants --out $(CI_OUT)/ci_lane -j $(SIGNOFF_JOBS)

ci-top:
	$(SIGNOFF) signoff/fhgw_top.toml --only lock,design,bench,mutants --out $(CI_OUT)/ci_top -j $(SIGNOFF_JOBS)

ci-physical: ci-flow check-floorplan-fault abstract-lane synth-top
	$(SIGNOFF) signoff/fhgw_lane.toml --early $(LANE)/global_place.odb --out $(CI_OUT)/ci_lane_early -j 2
	$(SIGNOFF) signoff/fhgw_top.toml --early $(TOP)/synth.v --out $(CI_OUT)/ci_top_early -j 2
