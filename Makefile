# Raynel-XTS implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
THREADS ?= 4
OUT := build/flow
export FLOW_HOME PLATFORM THREADS

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
STAMP := flow/stamp.sh

# Threshold flavours, primary first: flops, ties and clock buffers come from the first.
VT ?= RVT LVT

# Liberty views, decompressed at run time
LIB_SRC := $(PLATFORM)/lib/NLDM
LIB_OUT := $(OUT)/lib
lib_views_of = $(foreach vt,$(2),$(LIB_OUT)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
    $(foreach vt,$(2),$(LIB_OUT)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib \
        $(LIB_OUT)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib \
        $(LIB_OUT)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib \
        $(LIB_OUT)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib)
lib_views = $(call lib_views_of,$(1),$(VT))
export LIBS_SS := $(call lib_views,SS)
export LIBS_TT := $(call lib_views,TT)
export LIBS_FF := $(call lib_views,FF)

# The top's repairs, from the one after the clock tree on, may also take SLVT cells (at most 25% of the
# cells by the specification). On cts-16's repaired database (SS at -183.1 ps on clk_core, TNS -38.0 ns,
# and -87.5 ps on clk_pkt), two analysis sessions ran the wire bound and the setup repair again, one with
# these views and one without: with SLVT, clk_core -84.1 ps (TNS -0.26 ns) and clk_pkt +10.2 ps with
# 1,745 SLVT cells (1.0%), and only 8 scan-port endpoints below zero; without, -101.2 ps (TNS -1.09 ns)
# and -7.3 ps, with 169 endpoints below zero in the coverage, tweak and slot-manager paths.
# Every session from the clock stage on, and the reports on the routed levels, read these views.
TOP_SIZING_VT := $(VT) SLVT
TOP_LIBS_SS := $(call lib_views_of,SS,$(TOP_SIZING_VT))
TOP_LIBS_TT := $(call lib_views_of,TT,$(TOP_SIZING_VT))
TOP_LIBS_FF := $(call lib_views_of,FF,$(TOP_SIZING_VT))
TOP_SIZING := LIBS_SS="$(TOP_LIBS_SS)" LIBS_TT="$(TOP_LIBS_TT)" LIBS_FF="$(TOP_LIBS_FF)"

$(LIB_OUT)/%.lib: $(LIB_SRC)/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@

$(LIB_OUT)/%.lib: $(LIB_SRC)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# SRAMs, read where they lie
SRAMS := fakeram_256x128 fakeram7_64x256
SRAM_LEFS := $(foreach m,$(SRAMS),$(PLATFORM)/lef/$(m).lef)
SRAM_LIBS := $(foreach m,$(SRAMS),$(LIB_SRC)/$(m).lib)

# RTL of each level
LANE_RTL := $(sort $(wildcard rtl/xts_lane*.sv rtl/xts_aes_*.sv)) rtl/xts_phase.sv rtl/xts_icg.sv rtl/xts_sync.sv
TOP_RTL := $(sort $(wildcard rtl/*.sv))

.PHONY: all ci libs model signoff signoff-lane signoff-top early-lane early-top lane-synth lane-floorplan lane-pdn lane-place lane-cts lane-route lane-eco lane-final lane-abstract top-synth top-floorplan top-pdn top-place top-clock top-cts top-grt top-route-1 top-route top-eco top-clean top-final \
    ci-flow check-floorplan scan-lane scan-top reset-x clean-flow FORCE
all: lane-place top-place

# Liberty views of every corner
libs: $(LIBS_SS) $(LIBS_TT) $(LIBS_FF) $(TOP_LIBS_SS) $(TOP_LIBS_TT) $(TOP_LIBS_FF)

# ---------------------------------------------------------------- lane
LANE := $(OUT)/lane

$(LANE)/synth.stamp: $(LIBS_SS) FORCE
	@$(STAMP) $@ $(VT) -- $(LANE_RTL) flow/synth.tcl $(LIBS_SS)

$(LANE)/1_synth.v: $(LANE)/synth.stamp
	@echo "flow: lane synthesis"
	DESIGN=xts_lane STAGE_DIR=$(LANE) PERIOD_PS=941 SYNTH_LIBS="$(LIBS_SS)" MACRO_LIBS="" BLACKBOXES="" \
	    RTL_FILES="$(LANE_RTL)" yosys -c flow/synth.tcl > $(LANE)/1_synth.log 2>&1
	@grep -A60 "Chip area" $(LANE)/synth_stat.txt | head -3

$(LANE)/floorplan.stamp: $(LANE)/1_synth.v FORCE
	@$(STAMP) $@ -- $< flow/platform.tcl flow/lane_floorplan.tcl flow/scan_swap.tcl constraints/xts_lane.func.sdc

$(LANE)/2_floorplan.odb: $(LANE)/floorplan.stamp
	@echo "flow: lane floorplan"
	STAGE_DIR=$(LANE) CORNER=SS MACRO_LEFS="" MACRO_LIBS_SS="" $(OPENROAD) flow/lane_floorplan.tcl > $(LANE)/2_floorplan.log 2>&1

$(LANE)/pdn.stamp: $(LANE)/2_floorplan.odb FORCE
	@$(STAMP) $@ -- $< flow/platform.tcl flow/lane_pdn.tcl

$(LANE)/3_pdn.odb: $(LANE)/pdn.stamp
	@echo "flow: lane power grid"
	STAGE_DIR=$(LANE) CORNER=SS MACRO_LEFS="" MACRO_LIBS_SS="" $(OPENROAD) flow/lane_pdn.tcl > $(LANE)/3_pdn.log 2>&1

# Each lane chain takes its clk_pkt flops first, then its clk_core flops (flow/scan_stitch.tcl), so that the
# chain's one hop between the clocks goes from the later clock to the earlier, which needs no hold delay,
# and the chain's ends meet the clocks that the top's scan budgets favour: scan_in a clk_pkt flop, whose
# clock comes later than the clk_core mean that the top's scan_in budget counts from, and scan_out a
# clk_core flop. route-8 ran them clk_core first, and the top's functional scan paths to and from the far
# lanes then missed setup by 100 to 185 ps (cts-16, runs/top-third-pass.rst).
LANE_SCAN_ORDER := SCAN_CLOCK_ORDER="clk_pkt clk_core"

$(LANE)/place.stamp: $(LANE)/3_pdn.odb FORCE
	@$(STAMP) $@ $(LANE_SCAN_ORDER) TIMING_DRIVEN=1 REPAIR_TIMING=1 -- $< flow/platform.tcl flow/place.tcl flow/scan_stitch.tcl constraints/xts_lane.func.sdc

$(LANE)/4_place.odb: $(LANE)/place.stamp
	@echo "flow: lane placement"
	STAGE_DIR=$(LANE) DESIGN=xts_lane CORNER=SS MACRO_LEFS="" MACRO_LIBS_SS="" SDC=constraints/xts_lane.func.sdc \
	    SCAN_CHAINS=2 SCAN_FIRST_PORT=0 $(LANE_SCAN_ORDER) TIMING_DRIVEN=1 REPAIR_TIMING=1 $(OPENROAD) flow/place.tcl > $(LANE)/4_place.log 2>&1
	@grep "^place:" $(LANE)/4_place.log

lane-synth: $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_floorplan.odb
lane-pdn: $(LANE)/3_pdn.odb
lane-place: $(LANE)/4_place.odb

# Clock tree, routing and final views, each repaired at the slow and fast corners in one session
LANE_CORNERS := CORNERS="SS FF" MACRO_LEFS="" MACRO_LIBS_SS="" MACRO_LIBS_FF="" SDC=constraints/xts_lane.func.sdc ROUTE_TOP_LAYER=M6 CTS_HOOKS=""

$(LANE)/cts.stamp: $(LANE)/4_place.odb $(LIBS_FF) FORCE
	@$(STAMP) $@ -- $< flow/platform.tcl flow/report.tcl flow/cts.tcl constraints/xts_lane.func.sdc

$(LANE)/5_cts.odb: $(LANE)/cts.stamp
	@echo "flow: lane clock tree"
	STAGE_DIR=$(LANE) $(LANE_CORNERS) $(OPENROAD) flow/cts.tcl > $(LANE)/5_cts.log 2>&1
	@grep "^cts:" $(LANE)/5_cts.log

lane-cts: $(LANE)/5_cts.odb

# Detailed routing runs on 8 threads. ROUTE_SLACK_FLOOR_PS is the setup miss at global route that still goes on.
ROUTE_THREADS := 8
ROUTE_SLACK_FLOOR_PS ?= 20

$(LANE)/route.stamp: $(LANE)/5_cts.odb FORCE
	@$(STAMP) $@ ROUTE_SLACK_FLOOR_PS=$(ROUTE_SLACK_FLOOR_PS) -- $< flow/platform.tcl flow/report.tcl flow/route.tcl \
	    constraints/xts_lane.func.sdc

$(LANE)/5_route.odb: $(LANE)/route.stamp
	@echo "flow: lane routing"
	STAGE_DIR=$(LANE) $(LANE_CORNERS) ROUTE_SLACK_FLOOR_PS=$(ROUTE_SLACK_FLOOR_PS) THREADS=$(ROUTE_THREADS) \
	    openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/route.tcl > $(LANE)/5_route.log 2>&1
	@grep -E "^(grt|drt):" $(LANE)/5_route.log

lane-route: $(LANE)/5_route.odb

# Repair the last misses on the routed lane, on its extracted parasitics, and route the touched nets again.
$(LANE)/eco.stamp: $(LANE)/5_route.odb FORCE
	@$(STAMP) $@ -- $< flow/platform.tcl flow/report.tcl flow/eco.tcl constraints/xts_lane.func.sdc

$(LANE)/5_eco.odb: $(LANE)/eco.stamp
	@echo "flow: lane timing ECO"
	STAGE_DIR=$(LANE) $(LANE_CORNERS) THREADS=$(ROUTE_THREADS) \
	    openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/eco.tcl > $(LANE)/5_eco.log 2>&1
	@grep -E "^eco:" $(LANE)/5_eco.log

lane-eco: $(LANE)/5_eco.odb

$(LANE)/final.stamp: $(LANE)/5_eco.odb FORCE
	@$(STAMP) $@ -- $< flow/platform.tcl flow/final.tcl flow/stream.py

$(LANE)/6_final.odb: $(LANE)/final.stamp
	@echo "flow: lane final views"
	STAGE_DIR=$(LANE) DESIGN=xts_lane CORNER=SS MACRO_LEFS="" MACRO_LIBS_SS="" BLOCK_GDS="" ABSTRACT_CELLS="" FINAL_INPUT=5_eco.odb \
	    $(OPENROAD) flow/final.tcl > $(LANE)/6_final.log 2>&1
	@grep -E "^(final|stream):" $(LANE)/6_final.log

lane-final: $(LANE)/6_final.odb

# Lane abstract for the top: LEF and one Liberty view per corner, each written in a session of its own
$(LANE)/abstract.stamp: $(LANE)/6_final.odb $(LIBS_TT) $(LIBS_FF) FORCE
	@$(STAMP) $@ -- $< flow/platform.tcl flow/abstract.tcl constraints/xts_lane.func.sdc

$(LANE)/xts_lane.lef: $(LANE)/abstract.stamp
	@echo "flow: lane abstract"
	for corner in SS TT FF; do \
	    env STAGE_DIR=$(LANE) CORNER=$$corner MACRO_LEFS="" MACRO_LIBS_$$corner="" $(OPENROAD) flow/abstract.tcl \
	        > $(LANE)/abstract_$$corner.log 2>&1 || exit 1; \
	done

lane-abstract: $(LANE)/xts_lane.lef

# ---------------------------------------------------------------- top
TOP := $(OUT)/top
LANE_VIEWS := $(LANE)/xts_lane.lef
TOP_MACRO_LEFS := $(SRAM_LEFS) $(LANE)/xts_lane.lef
TOP_REPAIR_TIMING ?= 1

$(TOP)/synth.stamp: $(LIBS_SS) FORCE
	@$(STAMP) $@ $(VT) -- $(TOP_RTL) flow/synth.tcl $(LIBS_SS)

$(TOP)/1_synth.v: $(TOP)/synth.stamp
	@echo "flow: top synthesis"
	@mkdir -p $(TOP)
	DESIGN=xts_top STAGE_DIR=$(TOP) PERIOD_PS=941 SYNTH_LIBS="$(LIBS_SS)" MACRO_LIBS="$(SRAM_LIBS)" BLACKBOXES="xts_lane" \
	    RTL_FILES="$(TOP_RTL)" yosys -c flow/synth.tcl > $(TOP)/1_synth.log 2>&1
	@grep -A60 "Chip area" $(TOP)/synth_stat.txt | head -3

$(TOP)/floorplan.stamp: $(TOP)/1_synth.v $(LANE_VIEWS) FORCE
	@$(STAMP) $@ -- $< $(LANE_VIEWS) $(LANE)/xts_lane_SS.lib flow/platform.tcl flow/top_floorplan.tcl flow/scan_swap.tcl \
	    constraints/xts_top.func.sdc

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.stamp
	@echo "flow: top floorplan"
	STAGE_DIR=$(TOP) CORNER=SS MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS_SS="$(SRAM_LIBS) $(LANE)/xts_lane_SS.lib" \
	    $(OPENROAD) flow/top_floorplan.tcl > $(TOP)/2_floorplan.log 2>&1

$(TOP)/pdn.stamp: $(TOP)/2_floorplan.odb FORCE
	@$(STAMP) $@ -- $< flow/platform.tcl flow/top_pdn.tcl

$(TOP)/3_pdn.odb: $(TOP)/pdn.stamp
	@echo "flow: top power grid"
	STAGE_DIR=$(TOP) CORNER=SS MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS_SS="$(SRAM_LIBS) $(LANE)/xts_lane_SS.lib" \
	    $(OPENROAD) flow/top_pdn.tcl > $(TOP)/3_pdn.log 2>&1

# A site is kept free on each side of every cell up to global routing, where route-6's detailed router found
# most of its violations at M2 pin access in the spine (end-of-line keep-out). The detailed-routing stage
# fills the rows without it.
TOP_PADDING_SITES ?= 1
TOP_PAD := PLACE_PADDING_SITES=$(TOP_PADDING_SITES)

$(TOP)/place.stamp: $(TOP)/3_pdn.odb FORCE
	@$(STAMP) $@ $(TOP_PAD) TIMING_DRIVEN=0 REPAIR_TIMING=$(TOP_REPAIR_TIMING) -- $< $(LANE)/xts_lane_SS.lib flow/platform.tcl flow/place.tcl flow/scan_stitch.tcl constraints/xts_top.func.sdc

$(TOP)/4_place.odb: $(TOP)/place.stamp
	@echo "flow: top placement"
	STAGE_DIR=$(TOP) DESIGN=xts_top CORNER=SS MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS_SS="$(SRAM_LIBS) $(LANE)/xts_lane_SS.lib" \
	    SDC=constraints/xts_top.func.sdc SCAN_CHAINS=4 SCAN_FIRST_PORT=16 $(TOP_PAD) TIMING_DRIVEN=0 REPAIR_TIMING=$(TOP_REPAIR_TIMING) \
	    $(OPENROAD) flow/place.tcl > $(TOP)/4_place.log 2>&1
	@grep "^place:" $(TOP)/4_place.log

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-place: $(TOP)/4_place.odb

# Clock tree, routing and final views of the top, on the lane's abstract. The SRAMs have one typical view for both corners.
TOP_CORNERS := CORNERS="SS FF" MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS_SS="$(SRAM_LIBS) $(LANE)/xts_lane_SS.lib" \
    MACRO_LIBS_FF="$(SRAM_LIBS) $(LANE)/xts_lane_FF.lib" SDC=constraints/xts_top.func.sdc ROUTE_TOP_LAYER=M7 $(TOP_SIZING)
# flow/platform.tcl sets the thread count from THREADS, which the make exports as 4 unless given: the top's
# clock, hold and global-route stages of route-5 ran so.
TOP_THREADS ?= 4

# The top's clock trees: own trunks, balanced to the lanes' own latest register arrival behind their clock pins
# at SS (the lane's ECO stage, route-4: clk_core 201 ps, clk_pkt 183 ps).
# In scan shift, three delay buffers ahead of the bypass muxes stand in for the divider's clock-to-output and
# inverter (91 and 11 ps at SS in the first flow run of the stage).
# The stage has five checkpoints: the tree (flow/top_clock.tcl, 5_1_cts.odb), the repair of slew, load and
# setup after it (flow/top_cts_repair.tcl, 5_2_cts.odb), which reads the tree in a fresh session, and hold at
# SS, then at FF in scan shift, then at FF, each with its corner alone (flow/top_hold.tcl, 5_3_cts.odb, 5_4_cts.odb
# and 5_cts.odb). SCAN_RESTITCH=1
# stitches the top's four own scan chains again along the tree's leaves in the repair (flow/scan_restitch.tcl).
# At the end of the stage, registers ahead of their clock's latest register at SS by more than a window get
# delay buffers of their own (flow/skew_trim.tcl): 40 ps for clk_core, which takes its registers towards the
# divided clocks' at the crossings, 90 ps for the divided clocks. The stage times SS alone, as the trim must:
# with both corners loaded, a divided clock's latency up to its divider mixes the corners (trial j built the
# same tree at SS alone).
TOP_CLOCK := LANE_CORE_PS=201 LANE_PKT_PS=183 CLOCK_DELAY_STEP_PS=33 SHIFT_DELAY_BUFFERS=3 \
    SKEW_TRIM_PS="clk_core 40 clk_pkt 90 clk_dma 90" SKEW_TRIM_ROUNDS=8 SKEW_TRIM_GUARD_PS=30
# Before the balance, far clock sinks and the SRAMs' clock pins get leaf buffers of their own
# (flow/clock_leaves.tcl): sinks over 45 um from their leaf buffer, in groups of 20 um, after moving each
# leaf buffer more than 20 um from its registers' median place there.
TOP_CLOCK_LEAVES := CLOCK_FAR_SINKS="45 20 20"
# Repair splits wires longer than 150 um with buffers after the tree and at global route: on cts-16's
# repaired database, an analysis session with this bound took the worst scan input path to a lane from
# -185.5 to -130.6 ps at SS, its wire from one buffer to three.
TOP_MAX_WIRE := MAX_WIRE_UM=150
TOP_CTS_REPAIR := SCAN_RESTITCH=1 SCAN_CHAINS=4 SCAN_FIRST_PORT=16 $(TOP_MAX_WIRE)

$(TOP)/cts.stamp: $(TOP)/4_place.odb $(LIBS_FF) $(TOP_LIBS_SS) $(TOP_LIBS_FF) FORCE
	@$(STAMP) $@ $(TOP_CLOCK) $(TOP_CLOCK_LEAVES) $(TOP_PAD) -- $< $(LANE)/xts_lane_FF.lib flow/platform.tcl flow/report.tcl flow/top_clock.tcl \
	    flow/clock_leaves.tcl flow/skew_trim.tcl \
	    constraints/xts_top.func.sdc

$(TOP)/5_1_cts.odb: $(TOP)/cts.stamp
	@echo "flow: top clock tree"
	STAGE_DIR=$(TOP) $(TOP_CORNERS) CORNERS=SS $(TOP_CLOCK) $(TOP_CLOCK_LEAVES) $(TOP_PAD) openroad -no_init -no_splash -exit -threads $(TOP_THREADS) \
	    $(call run_copy,flow/top_clock.tcl,5_1_cts) \
	    > $(TOP)/5_1_cts.log 2>&1
	@grep -E "^(clock|cts[a-z-]*|skew_trim):" $(TOP)/5_1_cts.log

$(TOP)/cts_repair.stamp: $(TOP)/5_1_cts.odb $(TOP_LIBS_SS) $(TOP_LIBS_FF) FORCE
	@$(STAMP) $@ $(TOP_CTS_REPAIR) $(TOP_PAD) $(TOP_SIZING_VT) -- $< flow/platform.tcl flow/report.tcl flow/top_cts_repair.tcl flow/scan_restitch.tcl \
	    constraints/xts_top.func.sdc

$(TOP)/5_2_cts.odb: $(TOP)/cts_repair.stamp
	@echo "flow: top repair after the clock tree"
	STAGE_DIR=$(TOP) $(TOP_CORNERS) $(TOP_CTS_REPAIR) $(TOP_PAD) openroad -no_init -no_splash -exit -threads $(TOP_THREADS) \
	    flow/top_cts_repair.tcl > $(TOP)/5_2_cts.log 2>&1
	@grep -E "^(scan_restitch|cts[a-z-]*):" $(TOP)/5_2_cts.log

# Hold, one corner a session: the slow corner, then the fast one (flow/top_hold.tcl).
# Hold is repaired with 25 ps to spare at SS and 15 ps at FF. At FF, 20,350 scan hops lie 15 to 25 ps above
# the hold limit before its repair (cts-11), each of which a 25 ps margin gives a buffer (30,277 buffers in
# all, against 10,700 for cts-9 at 15 ps); a hop along one leaf net has no skew for routing to change.
TOP_HOLD_SS := HOLD_MARGIN_PS=25
TOP_HOLD_FF := HOLD_MARGIN_PS=15

$(TOP)/hold_ss.stamp: $(TOP)/5_2_cts.odb FORCE
	@$(STAMP) $@ $(TOP_PAD) $(TOP_HOLD_SS) -- $< flow/platform.tcl flow/report.tcl flow/top_hold.tcl \
	    constraints/xts_top.func.sdc

$(TOP)/5_3_cts.odb: $(TOP)/hold_ss.stamp
	@echo "flow: top hold repair at SS"
	STAGE_DIR=$(TOP) $(TOP_CORNERS) CORNERS=SS $(TOP_PAD) $(TOP_HOLD_SS) HOLD_INPUT=5_2_cts.odb HOLD_OUTPUT=5_3_cts.odb \
	    openroad -no_init -no_splash -exit -threads $(TOP_THREADS) flow/top_hold.tcl > $(TOP)/5_3_cts.log 2>&1
	@grep -E "^hold[a-z-]*:" $(TOP)/5_3_cts.log

# Hold in scan shift at FF, where test_mode passes clk_core to every domain through the bypass muxes, before
# routing: eco-5's shift session on the routed top added 2,545 hold buffers, all of which the router then had to
# route again. Here they are placed ahead of global routing, whose setup repair at SS then sees them.
TOP_HOLD_SHIFT := HOLD_MARGIN_PS=15

$(TOP)/hold_shift.stamp: $(TOP)/5_3_cts.odb FORCE
	@$(STAMP) $@ $(TOP_PAD) $(TOP_HOLD_SHIFT) -- $< flow/platform.tcl flow/report.tcl flow/top_hold.tcl constraints/xts_top.shift.sdc

$(TOP)/5_4_cts.odb: $(TOP)/hold_shift.stamp
	@echo "flow: top hold repair at FF in scan shift"
	STAGE_DIR=$(TOP) $(TOP_CORNERS) CORNERS=FF SDC=constraints/xts_top.shift.sdc $(TOP_PAD) $(TOP_HOLD_SHIFT) HOLD_INPUT=5_3_cts.odb HOLD_OUTPUT=5_4_cts.odb \
	    openroad -no_init -no_splash -exit -threads $(TOP_THREADS) flow/top_hold.tcl > $(TOP)/5_4_cts.log 2>&1
	@grep -E "^hold[a-z-]*:" $(TOP)/5_4_cts.log

$(TOP)/hold_ff.stamp: $(TOP)/5_4_cts.odb FORCE
	@$(STAMP) $@ $(TOP_PAD) $(TOP_HOLD_FF) -- $< flow/platform.tcl flow/report.tcl flow/top_hold.tcl constraints/xts_top.func.sdc

$(TOP)/5_cts.odb: $(TOP)/hold_ff.stamp
	@echo "flow: top hold repair at FF"
	STAGE_DIR=$(TOP) $(TOP_CORNERS) CORNERS=FF $(TOP_PAD) $(TOP_HOLD_FF) HOLD_INPUT=5_4_cts.odb HOLD_OUTPUT=5_cts.odb \
	    openroad -no_init -no_splash -exit -threads $(TOP_THREADS) flow/top_hold.tcl > $(TOP)/5_cts.log 2>&1
	@grep -E "^hold[a-z-]*:" $(TOP)/5_cts.log

# The top routes in two stages, global (flow/grt.tcl, with repair) and detailed (flow/drt.tcl), each with its
# checkpoint; the lane's flow/route.tcl holds both. The global-route stage runs on TOP_THREADS, since its repair
# is mostly one thread. Detailed routing and the ECO run on 12 threads with jemalloc, whose first iteration
# peaked at 42.7 of the machine's 47 GB (route-6); without jemalloc the router held 45.6 GB at 90% of it. The
# ECO's routing on the routed top reached 41.0 GB in its iteration 0 too (eco-4 of route-6): run nothing beside it.
# It goes on to detailed routing with setup missed by no more than the placement target of -47 ps at global
# route, and the timing ECO on the routed database takes the rest. Both stages time SS alone, as sign-off
# times one corner at a time: with both loaded, a divided clock's latency up to its divider mixes the corners.
TOP_ROUTE_THREADS ?= 12
# OpenSTA's source reads a script a line at a time as it runs, so a script edited during a run of hours goes on
# from the same byte offset in the new text (route-6 stopped so at its last line, "invalid command name
# oute_hold.rpt"). The long stages run a copy of their script, made when they start: run_copy SCRIPT,STAGE
# copies SCRIPT to the stage folder and gives the copy's path.
# The copy is made by the recipe's shell, not by make: make -n expands a recipe, and a $(shell) copy there
# overwrote cts-15's running script, which then stopped at its line 805.
run_copy = $$(cp $(1) $(TOP)/$(2).run.tcl && echo $(TOP)/$(2).run.tcl)
TOP_ROUTE_SLACK_FLOOR_PS ?= 47
# Detailed routing runs in two stages, each within a working session: the first from the global-route checkpoint
# through iteration TOP_ROUTE_1_END_ITER (5_route_1), the second on its wires in the steps TOP_ROUTE_STEPS
# (5_route). Iterations count from 0, so 1 runs iterations 0 and 1, which took 3.5 hours on route-6.
# Started on a routed database, the router's iterations begin again at 0 with that database's wires
# kept, but the router's schedule then turns iterations 0 to 2 into incremental passes that repair little
# (5,477, 5,447 and 5,447 violations on the lane's database after one iteration), and repairs at the
# violations only from iteration 3. The second stage therefore runs its own steps (flow/drt.tcl,
# TOP_ROUTE_STEPS, separated by semicolons): one incremental pass over every tile, which finds the
# violations, then rip-up and reroute in the tiles that hold them, 5 by 5 and then 3 by 3 global-routing
# cells, following the guides. On the lane's database an all-net pass and seven such steps took 8,756
# violations to 1 in 46 minutes on 7 threads (build/analysis/drtstep, step.log), where the router's own
# schedule left 5,447 after three iterations in about the same time. On route-11 the incremental pass took
# 79 minutes (9,982 to 9,248 violations) and the 5 by 5 step about 14 minutes for each tenth of its tiles, so
# the top's stage takes those two alone, started at the beginning of a working session, and the ECO's routing
# goes on from its violations. Detailed routing and the ECO preload jemalloc where it is installed (Debian's
# libjemalloc2).
TOP_ROUTE_1_END_ITER ?= 1
# route-12's 5 by 5 step left 79 port nets open (DRT-0206), each cut where the first or last column of
# global-routing cells ends (x = 0.570 um on the west, 526.110 um on the east). Each of those ports had a
# spacing violation at its pin from the first stage, since the floorplan drew the M4 pins 32 nm wide
# (flow/port_pins.tcl), and the step rips up the nets at each violation. The second stage draws those pins
# again at 24 nm before it routes. Its 5 by 5 step also moves from offset -5 to -3: at an offset of minus the
# tile size, the first column and row of tiles lie wholly outside the die, and the router, which clamps a
# tile's first global-routing cell to the die's edge, gives them a routing box no wider than the edge itself
# (FlexDR's worker boxes, read in the library's code index); whether those tiles cut the west side's nets was
# not tested, and they do not explain the east side's.
TOP_ROUTE_STEPS ?= 7 0 3 8 0 8 0.95 3 1;5 -3 3 8 8 8 0.95 0 1
# The ECO's sessions route in steps too (flow/drt_steps.tcl): the incremental pass routes the nets without
# wires and finds the violations, and the steps after it repair them with rising costs, as the router's
# iterations 3 and later would. The ECO's routing session, which routes on the first stage's wires, runs the
# second stage's steps (about four hours on route-13); the third routing stage (flow/drt.tcl, ROUTE_PART=3)
# then runs an incremental pass and the 3 by 3 and larger repair steps with rising costs on the ECO's
# database, in a session of its own.
TOP_ECO_ROUTE_STEPS ?= $(TOP_ROUTE_STEPS)
TOP_CLEAN_STEPS ?= 7 0 3 8 0 8 0.95 3 1;3 -2 3 8 8 8 0.95 0 1;3 -2 3 8 32 16 0.95 0 0;5 -4 8 32 32 32 0.95 0 0;7 -3 8 64 64 64 0.95 2 0
JEMALLOC := $(wildcard /usr/lib/x86_64-linux-gnu/libjemalloc.so.2)
TOP_ROUTE_ENV := THREADS=$(TOP_ROUTE_THREADS) $(if $(JEMALLOC),LD_PRELOAD=$(JEMALLOC))

$(TOP)/grt.stamp: $(TOP)/5_cts.odb FORCE
	@$(STAMP) $@ $(TOP_PAD) $(TOP_MAX_WIRE) -- $< flow/platform.tcl flow/report.tcl flow/grt.tcl constraints/xts_top.func.sdc

$(TOP)/5_1_grt.odb: $(TOP)/grt.stamp
	@echo "flow: top global routing"
	STAGE_DIR=$(TOP) $(TOP_CORNERS) CORNERS=SS $(TOP_PAD) $(TOP_MAX_WIRE) openroad -no_init -no_splash -exit -threads $(TOP_THREADS) \
	    $(call run_copy,flow/grt.tcl,5_1_grt) \
	    > $(TOP)/5_1_grt.log 2>&1
	@grep -E "^grt" $(TOP)/5_1_grt.log

$(TOP)/route_1.stamp: $(TOP)/5_1_grt.odb FORCE
	@$(STAMP) $@ ROUTE_SLACK_FLOOR_PS=$(TOP_ROUTE_SLACK_FLOOR_PS) ROUTE_END_ITER=$(TOP_ROUTE_1_END_ITER) -- $< flow/platform.tcl flow/report.tcl flow/drt.tcl \
	    flow/drt_steps.tcl flow/port_pins.tcl \
	    constraints/xts_top.func.sdc

$(TOP)/5_route_1.odb: $(TOP)/route_1.stamp
	@echo "flow: top detailed routing, first stage"
	STAGE_DIR=$(TOP) $(TOP_CORNERS) CORNERS=SS ROUTE_PART=1 ROUTE_SLACK_FLOOR_PS=$(TOP_ROUTE_SLACK_FLOOR_PS) ROUTE_END_ITER=$(TOP_ROUTE_1_END_ITER) $(TOP_ROUTE_ENV) \
	    openroad -no_init -no_splash -exit -threads $(TOP_ROUTE_THREADS) $(call run_copy,flow/drt.tcl,5_route_1) > $(TOP)/5_route_1.log 2>&1
	@grep -E "^(drt):" $(TOP)/5_route_1.log

$(TOP)/route.stamp: $(TOP)/5_route_1.odb FORCE
	@$(STAMP) $@ "ROUTE_STEPS=$(TOP_ROUTE_STEPS)" -- $< flow/platform.tcl flow/report.tcl flow/drt.tcl flow/drt_steps.tcl flow/open_nets.sh \
	    flow/port_pins.tcl constraints/xts_top.func.sdc

# The stage keeps its wires where the router's post-processing finds open nets (DRT-0206), and lists them
# (5_route_opens.txt) for the slow-corner ECO, whose incremental pass routes them anew.
$(TOP)/5_route.odb: $(TOP)/route.stamp
	@echo "flow: top detailed routing, second stage"
	STAGE_DIR=$(TOP) $(TOP_CORNERS) CORNERS=SS ROUTE_PART=2 ROUTE_STEPS="$(TOP_ROUTE_STEPS)" $(TOP_ROUTE_ENV) \
	    openroad -no_init -no_splash -exit -threads $(TOP_ROUTE_THREADS) $(call run_copy,flow/drt.tcl,5_route) > $(TOP)/5_route.log 2>&1
	@grep -E "^(drt):" $(TOP)/5_route.log
	@flow/open_nets.sh $(TOP)/5_route.log $(TOP)/5_route_connectivity.txt $(TOP)/5_route_opens.txt

# Repair the last misses on the routed top, on its extracted parasitics, and route the touched nets again:
# setup, load, slew and hold at SS, then hold at FF, then hold at FF in scan shift, each corner and mode in a
# session of its own (flow/top_eco.tcl). Sign-off of route-6 found 357 hold misses at FF in function and 826
# in shift, where clk_core reaches every domain through the bypass muxes, and some of them only there (a
# lane's scan output to its port); the flow's other stages time the functional mode alone.
# Only the last session routes (ECO_ROUTE=1): every net that the three sessions took the wires off, in one
# incremental pass and the steps after it. The top's incremental pass alone took 98 minutes on route-13, and a
# routed session each paid it three times. The first two sessions time on the second routing stage's
# extraction without the nets they found without wires (flow/spef_drop.py).
# The slow-corner session first trims the clocks' skew on the routed parasitics (flow/eco_skew_trim.tcl):
# registers more than the window ahead of their clock's latest register get a delay buffer. Routing took
# route-11's skew from 89.6 to 111.0 ps in clk_pkt and from 40.7 to 96.8 ps in clk_core (5_route_1); the
# windows are the tree's trim's for clk_core and 95 ps for the divided clocks, inside the 100 ps limit.
TOP_ECO_TRIM := ECO_SKEW_TRIM_PS="clk_core 40 clk_pkt 95 clk_dma 95" ECO_SKEW_TRIM_ROUNDS=2 ECO_SKEW_TRIM_GUARD_PS=30
# The same session routes the root net from the root buffer at the spine's edge to the dividers at its centre
# again, at twice the spacing (flow/eco_clock_rule.tcl): on route-11's first routing stage the
# dividers' clock pins there saw up to 69.0 ps of slew at TT against 60 ps, from the 76 um wire alone. The
# routing session reports the slew at that net's loads.
TOP_ECO_RULE_NETS := clk_root_net_1
TOP_ECO_RULE := ECO_RULE_CLOCK_NETS="$(TOP_ECO_RULE_NETS)"
TOP_ECO_SCRIPTS := flow/platform.tcl flow/report.tcl flow/top_eco.tcl flow/eco_guard.tcl flow/spef_drop.py flow/drt_steps.tcl flow/open_nets.sh
# The slow-corner session repairs slew and load with 10% and 5% to spare on the routed wires' extraction
# (eco-5's 25% and 10% added 2,065 buffers), and writes the endpoints within TOP_ECO_GUARD_PS of their setup
# bound (5_4_eco_setup_guard.txt); the fast-corner sessions bound each of those by its SS slack times
# TOP_ECO_GUARD_RATIO while they repair hold (flow/eco_guard.tcl).
TOP_ECO_REPAIR := ECO_SLEW_MARGIN=10 ECO_CAP_MARGIN=5 ECO_GUARD_PS=60
TOP_ECO_GUARD := ECO_SETUP_GUARD=$(TOP)/5_4_eco_setup_guard.txt ECO_GUARD_RATIO=0.5
# The ECO takes the first routing stage's database (5_route_1, iterations 0 and 1) by default: its routing session
# runs the second stage's steps itself, on the ECO's changes too, so a pass pays the incremental pass once
# where the second stage and the ECO paid it twice (98 minutes each on route-13). The first stage's router
# ends on its own connectivity check, so its written database has no open net to list. TOP_ECO_INPUT=5_route
# takes the second stage's database instead, with the open nets that stage listed.
TOP_ECO_INPUT ?= 5_route_1
TOP_ECO_OPENS := $(if $(filter 5_route,$(TOP_ECO_INPUT)),$(TOP)/5_route_opens.txt,none)

$(TOP)/eco_ss.stamp: $(TOP)/$(TOP_ECO_INPUT).odb FORCE
	@$(STAMP) $@ $(TOP_ECO_TRIM) $(TOP_ECO_RULE) $(TOP_ECO_REPAIR) ECO_OPEN_NETS=$(TOP_ECO_OPENS) -- $< $(TOP)/$(TOP_ECO_INPUT).spef $(filter-out none,$(TOP_ECO_OPENS)) $(TOP_ECO_SCRIPTS) \
	    flow/eco_skew_trim.tcl flow/skew_trim.tcl flow/eco_clock_rule.tcl flow/port_pins.tcl constraints/xts_top.func.sdc

$(TOP)/5_4_eco.odb: $(TOP)/eco_ss.stamp
	@echo "flow: top timing ECO at SS, repair only"
	STAGE_DIR=$(TOP) $(TOP_CORNERS) CORNERS=SS ECO_SETUP=1 ECO_ROUTE=0 ECO_INPUT=$(TOP_ECO_INPUT).odb ECO_SPEF=$(TOP_ECO_INPUT).spef ECO_OUTPUT=5_4_eco.odb ECO_OPEN_NETS=$(TOP_ECO_OPENS) $(TOP_ECO_TRIM) $(TOP_ECO_RULE) $(TOP_ECO_REPAIR) THREADS=$(TOP_THREADS) \
	    openroad -no_init -no_splash -exit -threads $(TOP_THREADS) $(call run_copy,flow/top_eco.tcl,5_4_eco) > $(TOP)/5_4_eco.log 2>&1
	@grep -E "^eco" $(TOP)/5_4_eco.log

$(TOP)/eco_ff.stamp: $(TOP)/5_4_eco.odb FORCE
	@$(STAMP) $@ $(TOP_ECO_GUARD) -- $< $(TOP)/5_4_eco_setup_guard.txt $(TOP)/$(TOP_ECO_INPUT).spef $(TOP_ECO_SCRIPTS) constraints/xts_top.func.sdc

$(TOP)/5_5_eco.odb: $(TOP)/eco_ff.stamp
	@echo "flow: top timing ECO at FF, repair only"
	STAGE_DIR=$(TOP) $(TOP_CORNERS) CORNERS=FF ECO_SETUP=0 ECO_ROUTE=0 ECO_INPUT=5_4_eco.odb ECO_SPEF=$(TOP_ECO_INPUT).spef ECO_OUTPUT=5_5_eco.odb ECO_OPEN_NETS=none $(TOP_ECO_GUARD) THREADS=$(TOP_THREADS) \
	    openroad -no_init -no_splash -exit -threads $(TOP_THREADS) $(call run_copy,flow/top_eco.tcl,5_5_eco) > $(TOP)/5_5_eco.log 2>&1
	@grep -E "^eco" $(TOP)/5_5_eco.log

$(TOP)/eco_shift.stamp: $(TOP)/5_5_eco.odb FORCE
	@$(STAMP) $@ "ROUTE_STEPS=$(TOP_ECO_ROUTE_STEPS)" ECO_SLEW_NETS=$(TOP_ECO_RULE_NETS) $(TOP_ECO_GUARD) -- $< $(TOP)/5_4_eco_setup_guard.txt $(TOP)/$(TOP_ECO_INPUT).spef $(TOP_ECO_SCRIPTS) constraints/xts_top.shift.sdc

$(TOP)/5_eco.odb: $(TOP)/eco_shift.stamp
	@echo "flow: top timing ECO at FF in scan shift, then routing of every net the ECO took the wires off"
	STAGE_DIR=$(TOP) $(TOP_CORNERS) CORNERS=FF ECO_SETUP=0 ECO_ROUTE=1 SDC=constraints/xts_top.shift.sdc ECO_INPUT=5_5_eco.odb ECO_SPEF=$(TOP_ECO_INPUT).spef ECO_OUTPUT=5_eco.odb ECO_OPEN_NETS=none $(TOP_ECO_GUARD) ROUTE_STEPS="$(TOP_ECO_ROUTE_STEPS)" ECO_SLEW_NETS="$(TOP_ECO_RULE_NETS)" $(TOP_ROUTE_ENV) \
	    openroad -no_init -no_splash -exit -threads $(TOP_ROUTE_THREADS) $(call run_copy,flow/top_eco.tcl,5_eco) > $(TOP)/5_eco.log 2>&1
	@grep -E "^eco" $(TOP)/5_eco.log
	@flow/open_nets.sh $(TOP)/5_eco.log $(TOP)/5_eco_connectivity.txt $(TOP)/5_eco_opens.txt

# The third routing stage: the smaller repair steps on the ECO's database, its open nets routed anew.
$(TOP)/clean.stamp: $(TOP)/5_eco.odb FORCE
	@$(STAMP) $@ "ROUTE_STEPS=$(TOP_CLEAN_STEPS)" -- $< $(TOP)/5_eco_opens.txt flow/platform.tcl flow/report.tcl flow/drt.tcl flow/drt_steps.tcl \
	    flow/open_nets.sh flow/port_pins.tcl constraints/xts_top.func.sdc

$(TOP)/5_route_clean.odb: $(TOP)/clean.stamp
	@echo "flow: top detailed routing, third stage, on the ECO's database"
	STAGE_DIR=$(TOP) $(TOP_CORNERS) CORNERS=SS ROUTE_PART=3 ROUTE_OPEN_NETS=$(TOP)/5_eco_opens.txt ROUTE_STEPS="$(TOP_CLEAN_STEPS)" $(TOP_ROUTE_ENV) \
	    openroad -no_init -no_splash -exit -threads $(TOP_ROUTE_THREADS) $(call run_copy,flow/drt.tcl,5_route_clean) > $(TOP)/5_route_clean.log 2>&1
	@grep -E "^(drt):" $(TOP)/5_route_clean.log
	@flow/open_nets.sh $(TOP)/5_route_clean.log $(TOP)/5_route_clean_connectivity.txt $(TOP)/5_route_clean_opens.txt

top-clean: $(TOP)/5_route_clean.odb

# The final views come from the third routing stage's database; TOP_FINAL_INPUT=5_eco.odb takes them from the
# ECO's, and 5_route.odb straight from the second routing stage, for a pass whose ECO has not run.
TOP_FINAL_INPUT ?= 5_route_clean.odb

$(TOP)/final.stamp: $(TOP)/$(TOP_FINAL_INPUT) $(LANE)/6_final.gds $(TOP_LIBS_SS) FORCE
	@$(STAMP) $@ -- $< $(LANE)/6_final.gds flow/platform.tcl flow/final.tcl flow/stream.py

$(TOP)/6_final.odb: $(TOP)/final.stamp
	@echo "flow: top final views"
	STAGE_DIR=$(TOP) DESIGN=xts_top CORNER=SS MACRO_LEFS="$(TOP_MACRO_LEFS)" MACRO_LIBS_SS="$(SRAM_LIBS) $(LANE)/xts_lane_SS.lib" $(TOP_SIZING) \
	    BLOCK_GDS="$(LANE)/6_final.gds" ABSTRACT_CELLS="$(SRAMS)" FINAL_INPUT=$(TOP_FINAL_INPUT) $(OPENROAD) flow/final.tcl > $(TOP)/6_final.log 2>&1
	@grep -E "^(final|stream):" $(TOP)/6_final.log
	@echo "flow: $$(grep -c . $(TOP)/$(basename $(TOP_FINAL_INPUT))_opens.txt) nets left open by the last routing session ($(TOP)/$(basename $(TOP_FINAL_INPUT))_opens.txt)"

top-clock: $(TOP)/5_1_cts.odb
top-cts: $(TOP)/5_cts.odb
top-grt: $(TOP)/5_1_grt.odb
top-route-1: $(TOP)/5_route_1.odb
top-route: $(TOP)/5_route.odb
top-eco: $(TOP)/5_eco.odb
top-final: $(TOP)/6_final.odb

# ---------------------------------------------------------------- checks
# CI: the lane through global placement, then its constraint, macro and supply checks
ci-flow: $(LANE)/4_place.odb
	@echo "flow: lane checks"
	STAGE_DIR=$(LANE) CORNER=SS MACRO_LEFS="" MACRO_LIBS_SS="" SDC=constraints/xts_lane.func.sdc \
	    $(OPENROAD) flow/ci_checks.tcl 2>&1 | tee $(LANE)/ci_checks.log
	scripts/check_floorplan lane $(LANE)/4_place.odb

# sign-off constraint checks before routing
early-lane: $(LANE)/4_place.odb
	signoff run signoff/xts_lane.toml --early $(LANE)/4_place.odb --out build/signoff-early-lane

early-top: $(TOP)/4_place.odb
	signoff run signoff/xts_top.toml --early $(TOP)/4_place.odb --out build/signoff-early-top

# Sign-off: the installed command on each level's final views, then the project's own scripts. Each level's
# run writes its own folder, since a run empties it.
signoff: signoff-lane signoff-top scan-lane scan-top reset-x reports

signoff-lane: $(LANE)/6_final.odb $(LANE)/xts_lane.lef
	signoff run signoff/xts_lane.toml --out build/signoff/xts_lane

signoff-top: $(TOP)/6_final.odb
	signoff run signoff/xts_top.toml --out build/signoff/xts_top

# own checks: scan shift through every chain of the final netlists, and no unknown control output after reset
scan-lane: $(LANE)/6_final.odb
	scripts/scan_shift lane $(LANE)/6_final.v

scan-top: $(TOP)/6_final.odb $(LANE)/6_final.odb
	scripts/scan_shift top $(TOP)/6_final.v $(LANE)/6_final.v

reset-x:
	scripts/reset_x

# flat timing, clock and layout reports on the routed levels
include flow/reports.mk

# what CI runs on every landing
ci:
	scripts/ci

# protocol models, outside CI
model:
	$(MAKE) -C model

check-floorplan: $(LANE)/4_place.odb $(TOP)/4_place.odb
	scripts/check_floorplan lane $(LANE)/4_place.odb
	scripts/check_floorplan top $(TOP)/4_place.odb

clean-flow:
	rm -rf $(OUT)

FORCE:
