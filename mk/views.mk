# hand-off views of both routed levels, built and never committed
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
LANE_HANDOFF ?= $(LANE)/views
TOP_HANDOFF ?= $(TOP)/views
READBACK_LOGS ?= build/views

.PHONY: views views-lane views-top views-readback

# ASAP7 has one set of extraction rules, so each corner's SPEF is a copy of
# the one extraction, named for its corner.
define collect_views
	rm -rf $(3)
	mkdir -p $(3)
	cp $(1)/final.gds $(3)/$(2).gds
	cp $(1)/final.v $(3)/$(2).v
	cp $(1)/$(2).lef $(3)/$(2).lef
	for corner in $(VIEW_CORNERS); do \
	  cp $(1)/$(2)_$$corner.lib $(3)/ && cp $(1)/final.spef $(3)/$(2)_$$corner.spef || exit 1; done
	for mode in $(VIEW_MODES); do cp $(1)/$(2)_$$mode.sdc $(3)/ || exit 1; done
	ls -l $(3)
endef

# SDC of each mode, written on the final layout
$(LANE)/modes.hash: $(LANE)/final.odb FORCE
	$(call content_hash,$(LANE)/final.odb $(LANE)/final.spef $(FLOW_LIB) $(LANE_SDC) flow/lib/views.tcl,)

$(LANE)/fhgw_lane_func.sdc $(LANE)/fhgw_lane_shift.sdc: $(LANE)/fhgw_lane_%.sdc: $(LANE)/modes.hash
	$(LANE_ENV) VIEW_MODE=$* $(LANE_OPENROAD) flow/lib/views.tcl > $(LANE)/views_$*.log 2>&1 || (tail -20 $(LANE)/views_$*.log; exit 1)

views-lane: $(LANE)/final.gds $(LANE)/final.png $(foreach mode,$(VIEW_MODES),$(LANE)/fhgw_lane_$(mode).sdc)
	$(MAKE) LANE_VIEW_STAGE=final $(LANE)/fhgw_lane.lef
	$(call collect_views,$(LANE),fhgw_lane,$(LANE_HANDOFF))

# The top's LEF and timing models, one corner a session, are written
# against the lane's final views, so those come first.
TOP_HANDOFF_INPUTS = $(TOP)/final.odb $(TOP)/final.spef $(LANE)/fhgw_lane.lef \
	$(foreach corner,$(VIEW_CORNERS),$(LANE)/fhgw_lane_$(corner).lib) $(FLOW_LIB) $(TOP_SDC) flow/lib/views.tcl

$(TOP)/views.hash: $(TOP)/final.odb views-lane FORCE
	$(call content_hash,$(TOP_HANDOFF_INPUTS),)

$(foreach corner,$(VIEW_CORNERS),$(TOP)/fhgw_top_$(corner).lib): $(TOP)/fhgw_top_%.lib: $(TOP)/views.hash
	$(TOP_ENV) VIEW_CORNER=$* $(TOP_OPENROAD) flow/lib/views.tcl > $(TOP)/views_$*.log 2>&1 || (tail -20 $(TOP)/views_$*.log; exit 1)

$(TOP)/fhgw_top.lef: $(TOP)/fhgw_top_slow.lib ;

$(TOP)/fhgw_top_func.sdc $(TOP)/fhgw_top_shift.sdc: $(TOP)/fhgw_top_%.sdc: $(TOP)/views.hash
	$(TOP_ENV) VIEW_MODE=$* $(TOP_OPENROAD) flow/lib/views.tcl > $(TOP)/views_$*.log 2>&1 || (tail -20 $(TOP)/views_$*.log; exit 1)

views-top: $(TOP)/final.gds $(TOP)/fhgw_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP)/fhgw_top_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(TOP)/fhgw_top_$(mode).sdc)
	$(call collect_views,$(TOP),fhgw_top,$(TOP_HANDOFF))

views: views-lane views-top

# Every view is read back as a user would: LEF, Liberty, netlist, SPEF and
# each mode's SDC in OpenROAD, GDS in KLayout. A view that is missing or
# does not read fails the target, and so does a session that cannot run.
READBACK_PARTS := views func shift
views-readback: | $(KIT)/unpacked
	@mkdir -p $(READBACK_LOGS); failed=; \
	for level in lane top; do for part in $(READBACK_PARTS); do \
	  log=$(READBACK_LOGS)/readback_$${level}_$$part.log; \
	  if READBACK_LEVEL=$$level READBACK_PART=$$part READBACK_LANE=$(LANE_HANDOFF) READBACK_TOP=$(TOP_HANDOFF) \
	    $(OPENROAD) scripts/readback.tcl > $$log 2>&1; then grep "^readback:" $$log; \
	  else grep -E "^readback:|Error|ERROR" $$log | tail -4; failed="$$failed $$level:$$part"; fi; done; done; \
	if ! $(PYTHON_EXE) scripts/readback_gds.py $(LANE_HANDOFF)/fhgw_lane.gds fhgw_lane $(TOP_HANDOFF)/fhgw_top.gds fhgw_top; \
	  then failed="$$failed gds"; fi; \
	if [ -n "$$failed" ]; then echo "views-readback: FAIL on$$failed"; exit 1; fi; \
	echo "views-readback: every view of both levels read back"
