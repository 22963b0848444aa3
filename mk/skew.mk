SKEW_DIR ?= build/skew
SKEW_TABLE ?= doc/skew_schedule.rst
SKEW_RUN ?= the layouts in $(LANE) and $(TOP)
SKEW_THREADS ?= 1
SKEW_CORNERS := slow typical fast
SKEW_DUMPS := $(foreach level,lane top,$(foreach corner,$(SKEW_CORNERS),$(SKEW_DIR)/$(level)_$(corner).tsv))

.PHONY: skew-table

# The layouts are read as they stand, never rebuilt from here, so these
# dumps are made again on every call.
$(SKEW_DUMPS): $(SKEW_DIR)/%.tsv: FORCE | $(KIT)/unpacked
	@mkdir -p $(@D)
	SKEW_LEVEL=$(word 1,$(subst _, ,$*)) SKEW_CORNER=$(word 2,$(subst _, ,$*)) SKEW_LANE=$(LANE) SKEW_TOP=$(TOP) \
	  LANE_SCHEDULE=$(LANE_SCHEDULE) TOP_SCHEDULE=$(TOP_SCHEDULE) SKEW_OUT=$@ \
	  openroad -exit -no_init -threads $(SKEW_THREADS) scripts/skew_table.tcl > $(@:.tsv=.log) 2>&1 || \
	  (grep -E "ERROR|Error|missing" $(@:.tsv=.log) | tail -5; rm -f $@; exit 1)

skew-table: $(SKEW_DUMPS)
	python3 -B scripts/skew_table.py --dumps $(SKEW_DIR) --lane-schedule $(LANE_SCHEDULE) \
	  --top-schedule $(TOP_SCHEDULE) --run "$(SKEW_RUN)" --output $(SKEW_TABLE)
