# Project reports on the routed levels

REPORTS := build/reports
REPORT_STA := sta -no_init -no_splash -threads 4 -exit

# Final views of each level. Override them to try the reports on an earlier stage, for example the
# placed top: REPORT_TOP_NETLIST=build/reports/top-placed/4_place.v REPORT_TOP_DB=build/reports/top-placed/4_place.odb
REPORT_LANE_NETLIST ?= $(LANE)/6_final.v
REPORT_LANE_SPEF ?= $(LANE)/5_eco.spef
REPORT_LANE_DB ?= $(LANE)/6_final.odb
REPORT_TOP_NETLIST ?= $(TOP)/6_final.v
REPORT_TOP_SPEF ?= $(TOP)/$(basename $(TOP_FINAL_INPUT)).spef
REPORT_TOP_DB ?= $(TOP)/6_final.odb

# REPORT_ESTIMATE=1 times the top on wires estimated from REPORT_TOP_DB's placement. It serves development
# before the top is routed, and its figures are marked as no sign-off figures.
REPORT_ESTIMATE ?= 0
ifeq ($(REPORT_ESTIMATE),1)
REPORT_TOP_SPEF := $(REPORTS)/top/estimate.spef
endif

# Both levels' netlists are read with the top's views, which hold the lane's RVT and LVT too.
report_env = REPORT_LEVEL=$(1) REPORT_DIR=$(REPORTS)/$(1) SRAM_LIBS="$(SRAM_LIBS)" $(TOP_SIZING) \
    LANE_NETLIST=$(REPORT_LANE_NETLIST) LANE_SPEF=$(REPORT_LANE_SPEF) \
    TOP_NETLIST=$(REPORT_TOP_NETLIST) TOP_SPEF=$(REPORT_TOP_SPEF) TOP_SPEF_ESTIMATED=$(REPORT_ESTIMATE)
report_table = $(if $(filter top,$(1)),$(REPORTS)/clock_pairs.txt,$(REPORTS)/$(1)/clock_pairs.txt)

.PHONY: reports reports-lane reports-top reports-top-estimate

# Run every report on both levels, going on past a failure, and fail if any failed. The lane's reports take
# under 2 minutes with make -j2. On the placed top with estimated wires a session took 12 to 17 minutes and
# 5 GB, about 7 minutes of it in reading the SDC, whose port budgets time the whole design. The top's five
# sessions then take about 40 minutes with make -j2, which keeps two sessions of 4 threads running.
reports:
	$(MAKE) -k -f $(firstword $(MAKEFILE_LIST)) reports-lane reports-top

reports-lane: reports-lane-pairs reports-lane-clocks reports-lane-layout
reports-top: reports-top-pairs reports-top-clocks reports-top-layout

# Flat clock pairs: setup at SS and hold at FF, each in a session of its own, then one table
REPORT_PAIR_TABLES := reports-lane-pairs reports-top-pairs
REPORT_PAIR_SESSIONS := $(foreach level,lane top,$(foreach corner,SS FF,reports-$(level)-pairs-$(corner)))
.PHONY: $(REPORT_PAIR_TABLES) $(REPORT_PAIR_SESSIONS)

$(REPORT_PAIR_SESSIONS): reports-%: $(TOP_LIBS_SS) $(TOP_LIBS_FF)
	$(call report_env,$(word 1,$(subst -, ,$*))) CORNER=$(lastword $(subst -, ,$*)) $(REPORT_STA) flow/flat_timing.tcl

$(REPORT_PAIR_TABLES): reports-%-pairs: reports-%-pairs-SS reports-%-pairs-FF
	$(call report_env,$*) REPORT_STEP=table REPORT_TABLE=$(call report_table,$*) tclsh flow/flat_timing.tcl

reports-top-estimate: $(TOP_LIBS_SS)
	@mkdir -p $(REPORTS)/top
	$(call report_env,top) REPORT_STEP=estimate TOP_DB=$(REPORT_TOP_DB) \
	    openroad -no_init -no_splash -threads 4 -exit flow/flat_timing.tcl

# Insertion and skew at SS, TT and FF, each in a session of its own, then the three tables in one file
REPORT_CLOCK_TABLES := reports-lane-clocks reports-top-clocks
REPORT_CLOCK_SESSIONS := $(foreach level,lane top,$(foreach corner,SS TT FF,reports-$(level)-clocks-$(corner)))
.PHONY: $(REPORT_CLOCK_TABLES) $(REPORT_CLOCK_SESSIONS)

$(REPORT_CLOCK_SESSIONS): reports-%: $(TOP_LIBS_SS) $(TOP_LIBS_TT) $(TOP_LIBS_FF)
	$(call report_env,$(word 1,$(subst -, ,$*))) CORNER=$(lastword $(subst -, ,$*)) $(REPORT_STA) flow/clock_report.tcl

$(REPORT_CLOCK_TABLES): reports-%-clocks: reports-%-clocks-SS reports-%-clocks-TT reports-%-clocks-FF
	cat $(foreach corner,SS TT FF,$(REPORTS)/$*/clock_report_$(corner).txt) > $(REPORTS)/$*/clock_report.txt

# Estimate the top's wires first when asked to.
ifeq ($(REPORT_ESTIMATE),1)
$(filter reports-top-%,$(REPORT_PAIR_SESSIONS) $(REPORT_CLOCK_SESSIONS)): reports-top-estimate
endif

# Layout figures from each level's final database
.PHONY: reports-lane-layout reports-top-layout
reports-lane-layout:
	REPORT_DIR=$(REPORTS)/lane scripts/layout_report lane $(REPORT_LANE_DB)

reports-top-layout:
	REPORT_DIR=$(REPORTS)/top scripts/layout_report top $(REPORT_TOP_DB) $(REPORT_LANE_DB)
