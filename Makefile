FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build
NUM_CORES := 8
OPENROAD := openroad -threads $(NUM_CORES) -exit -no_init

# The platform's list bars every scan flop; the flow swaps to them after
# synthesis, so they are allowed here. DFFHQx4 has no scan twin, and SLVT is
# kept out of synthesis and left to timing repair.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
DONT_USE_SYNTH := $(DONT_USE) *_ASAP7_75t_SL

# The flow's goals of one stage run in order, also under make -j: with the
# jobserver passed down, the timing repair after placement started before the
# placement that it reads.
orfs = $(MAKE) -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD)/$(1) \
  RESULTS_DIR=$(BUILD)/$(1)/results \
  LOG_DIR=$(BUILD)/$(1)/logs \
  REPORTS_DIR=$(BUILD)/$(1)/reports \
  OBJECTS_DIR=$(BUILD)/$(1)/objects \
  NUM_CORES=$(NUM_CORES) \
  $(ORFS_ARGS)

# Each stage keeps a hash of what it reads: files, settings and the part of
# the block's config.mk up to the section named. The hash file is rewritten
# only when that content changes, so make sees a new date only then.
config_until = $(shell sed -n '1,/^\# $(2)/p' flow/$(1)/config.mk)
define hash
	@mkdir -p $(dir $(1))
	@$(if $(strip $(3)),cat $(sort $(3)) > /dev/null,true)
	@{ printf '%s\n' '$(subst ','\'',$(2))'; $(if $(strip $(3)),cat $(sort $(3)),true); } | sha1sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: all synth place views ci ci-top-synth check-memories FORCE
PYTHON_EXE ?= python3
all: place check-memories

synth: qr_tile-synth turriff_qr-synth
place: qr_tile-place turriff_qr-place

RTL := $(wildcard rtl/common/*.v rtl/tile/*.v rtl/top/*.v)
TILE_RTL := $(wildcard rtl/common/*.v rtl/tile/*.v)
SCAN := flow/lib/scan.tcl flow/lib/scan_swap.tcl flow/lib/scan_stitch.tcl flow/lib/connect.tcl

# qr_tile
TILE := $(BUILD)/qr_tile

$(TILE)/hash/synth: FORCE
	$(call hash,$@,$(DONT_USE_SYNTH) $(call config_until,qr_tile,floorplan),$(TILE_RTL) flow/qr_tile/func.sdc flow/qr_tile/flow.sdc flow/lib/memories.sh)
$(TILE)/hash/floorplan: FORCE
	$(call hash,$@,$(DONT_USE) $(call config_until,qr_tile,placement),flow/qr_tile/macros.tcl flow/qr_tile/keepout.tcl flow/qr_tile/pdn.tcl flow/qr_tile/ties.tcl $(SCAN))
$(TILE)/hash/place: FORCE
	$(call hash,$@,$(DONT_USE) $(call config_until,qr_tile,views),flow/qr_tile/func.sdc $(SCAN) flow/lib/place_report.tcl)
$(TILE)/hash/views: FORCE
	$(call hash,$@,,flow/qr_tile/func.sdc flow/lib/abstract.tcl)

$(TILE)/results/1_synth.odb: $(TILE)/hash/synth
	$(call orfs,qr_tile) DONT_USE_CELLS="$(DONT_USE_SYNTH)" clean_synth
	$(call orfs,qr_tile) DONT_USE_CELLS="$(DONT_USE_SYNTH)" synth

$(TILE)/results/2_floorplan.odb: $(TILE)/results/1_synth.odb $(TILE)/hash/floorplan
	$(call orfs,qr_tile) DONT_USE_CELLS="$(DONT_USE)" do-floorplan

$(TILE)/results/3_6_place_repair_timing.odb: $(TILE)/results/2_floorplan.odb $(TILE)/hash/place
	$(call orfs,qr_tile) DONT_USE_CELLS="$(DONT_USE)" do-place do-3_6_place_repair_timing
	$(call orfs,qr_tile) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/lib/place_report.tcl \
	  RUN_LOG_NAME_STEM=3_7_place_report PLACED_ODB=3_6_place_repair_timing.odb

# views for the top, each corner in a session of its own
$(TILE)/views/qr_tile.lef: $(TILE)/results/3_6_place_repair_timing.odb $(TILE)/hash/views
	for corner in slow fast typical; do \
	  $(call orfs,qr_tile) run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl RUN_LOG_NAME_STEM=3_8_views_$$corner \
	    VIEW_CORNER=$$corner VIEW_DIR=$(TILE)/views PLACED_ODB=$(TILE)/results/3_6_place_repair_timing.odb || exit 1; \
	done

# clock tree and routing, from the repaired placement
$(TILE)/hash/route: FORCE
	$(call hash,$@,$(DONT_USE) $(call config_until,qr_tile,routing),flow/qr_tile/func.sdc flow/lib/pre_cts.tcl flow/lib/post_cts.tcl flow/lib/sram_clocks.tcl)
$(TILE)/hash/grt: FORCE
	$(call hash,$@,$(DONT_USE) $(call config_until,qr_tile,detailed routing),flow/qr_tile/pre_grt.tcl)
$(TILE)/hash/drt: FORCE
	$(call hash,$@,$(DONT_USE) $(call config_until,qr_tile,end),)

$(TILE)/results/4_cts.odb: $(TILE)/results/3_6_place_repair_timing.odb $(TILE)/hash/route
	cp $(TILE)/results/3_6_place_repair_timing.odb $(TILE)/results/3_place.odb
	$(call orfs,qr_tile) DONT_USE_CELLS="$(DONT_USE)" do-cts

$(TILE)/results/5_1_grt.odb: $(TILE)/results/4_cts.odb $(TILE)/hash/grt
	$(call orfs,qr_tile) DONT_USE_CELLS="$(DONT_USE)" do-grt

$(TILE)/results/5_3_fillcell.odb: $(TILE)/results/5_1_grt.odb $(TILE)/hash/drt
	$(call orfs,qr_tile) DONT_USE_CELLS="$(DONT_USE)" do-5_2_route do-5_3_fillcell

# ECO on the routed database
$(TILE)/hash/eco: FORCE
	$(call hash,$@,,flow/lib/eco.tcl flow/lib/eco_apply.tcl)

$(TILE)/results/5_route.odb: $(TILE)/results/5_3_fillcell.odb $(TILE)/hash/eco
	$(call orfs,qr_tile) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(call orfs,qr_tile) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply

# final database, GDS and hand-off views
$(TILE)/results/6_final.odb: $(TILE)/results/5_route.odb
	$(call orfs,qr_tile) DONT_USE_CELLS="$(DONT_USE)" do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(TILE)/results/6_final.gds: $(TILE)/results/6_final.odb
	$(call orfs,qr_tile) DONT_USE_CELLS="$(DONT_USE)" do-gds

# The views are written to a folder of their own and copied over only where
# their content changed, so that the top is redone for what changed.
$(TILE)/final/handoff.stamp: $(TILE)/results/6_final.gds $(TILE)/hash/views
	rm -rf $(TILE)/final.new && mkdir -p $(TILE)/final.new $(TILE)/final
	for corner in slow fast typical; do \
	  $(call orfs,qr_tile) run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl RUN_LOG_NAME_STEM=6_views_$$corner \
	    VIEW_CORNER=$$corner VIEW_DIR=$(TILE)/final.new VIEW_SPEF=$(TILE)/results/6_final.spef \
	    PLACED_ODB=$(TILE)/results/6_final.odb || exit 1; \
	done
	cp $(TILE)/results/6_final.gds $(TILE)/final.new/qr_tile.gds
	cp $(TILE)/results/6_final.v $(TILE)/final.new/qr_tile.v
	cp $(TILE)/results/6_final.spef $(TILE)/final.new/qr_tile.spef
	cp flow/qr_tile/func.sdc $(TILE)/final.new/qr_tile.sdc
	for file in $(TILE)/final.new/*; do \
	  cmp -s $$file $(TILE)/final/$$(basename $$file) || cp $$file $(TILE)/final/; \
	done
	touch $@

# hand-off views of the tile: the views that the top is built with, and the
# constraints of each mode
$(TILE)/hash/handoff: FORCE
	$(call hash,$@,,flow/qr_tile/func.sdc flow/qr_tile/shift.sdc flow/lib/handoff.tcl)

$(TILE)/handoff/stamp: $(TILE)/final/handoff.stamp $(TILE)/hash/handoff
	rm -rf $(TILE)/handoff && mkdir -p $(TILE)/handoff
	for mode in func shift; do \
	  $(call orfs,qr_tile) run RUN_SCRIPT=$(CURDIR)/flow/lib/handoff.tcl RUN_LOG_NAME_STEM=6_handoff_$$mode \
	    HANDOFF_MODE=$$mode HANDOFF_SDC=$(CURDIR)/flow/qr_tile/$$mode.sdc VIEW_DIR=$(TILE)/handoff \
	    VIEW_SPEF=$(TILE)/results/6_final.spef PLACED_ODB=$(TILE)/results/6_final.odb || exit 1; \
	done
	cp $(TILE)/final/qr_tile.gds $(TILE)/final/qr_tile.lef $(TILE)/final/qr_tile.v $(TILE)/final/qr_tile.spef $(TILE)/handoff/
	cp $(TILE)/final/qr_tile_slow.lib $(TILE)/final/qr_tile_typical.lib $(TILE)/final/qr_tile_fast.lib $(TILE)/handoff/
	cp $(TILE)/final/qr_tile_slow.insertion $(TILE)/final/qr_tile_typical.insertion $(TILE)/final/qr_tile_fast.insertion $(TILE)/handoff/
	touch $@

.PHONY: qr_tile-cts qr_tile-grt qr_tile-route qr_tile-final qr_tile-gds qr_tile-handoff
qr_tile-cts: $(TILE)/results/4_cts.odb
qr_tile-grt: $(TILE)/results/5_1_grt.odb
qr_tile-route: $(TILE)/results/5_route.odb
qr_tile-final: $(TILE)/results/6_final.odb
qr_tile-gds: $(TILE)/results/6_final.gds
qr_tile-handoff: $(TILE)/handoff/stamp

.PHONY: qr_tile-synth qr_tile-floorplan qr_tile-place qr_tile-views
qr_tile-synth: $(TILE)/results/1_synth.odb
qr_tile-floorplan: $(TILE)/results/2_floorplan.odb
qr_tile-place: $(TILE)/results/3_6_place_repair_timing.odb
qr_tile-views: $(TILE)/views/qr_tile.lef
views: qr_tile-views

# turriff_qr
TOP := $(BUILD)/turriff_qr

# The synthesis stage's database takes the tile's abstract, which the later
# stages keep, so its hash holds the abstract (signoff_make_2 kept an earlier
# one, and the lef check failed). The floorplan and placement stages time the
# top with the tile's slow and fast Liberty views, so their hashes hold those
# views too: the inputs' slew limits of 976b7e4 changed what the placement's
# repair does, and a built top would otherwise have kept its old placement.
$(TOP)/hash/synth: FORCE | $(TILE)/final/handoff.stamp
	$(call hash,$@,$(DONT_USE_SYNTH) $(call config_until,turriff_qr,floorplan),$(RTL) flow/turriff_qr/func.sdc flow/turriff_qr/flow.sdc flow/lib/memories.sh $(TILE)/final/qr_tile.lef)
$(TOP)/hash/floorplan: FORCE | $(TILE)/final/handoff.stamp
	$(call hash,$@,$(DONT_USE) $(call config_until,turriff_qr,placement),flow/turriff_qr/tiles.tcl flow/turriff_qr/pins.tcl flow/turriff_qr/pin_order.txt flow/turriff_qr/pdn.tcl $(SCAN) $(TILE)/final/qr_tile.lef $(TILE)/final/qr_tile_slow.lib $(TILE)/final/qr_tile_fast.lib)
$(TOP)/hash/place: FORCE | $(TILE)/final/handoff.stamp
	$(call hash,$@,$(DONT_USE) $(call config_until,turriff_qr,clock tree),flow/turriff_qr/func.sdc $(SCAN) flow/turriff_qr/scan_stitch.tcl flow/turriff_qr/post_global_place.tcl flow/lib/place_report.tcl $(TILE)/final/qr_tile_slow.lib $(TILE)/final/qr_tile_fast.lib)

$(TOP)/results/1_synth.odb: $(TOP)/hash/synth
	$(call orfs,turriff_qr) DONT_USE_CELLS="$(DONT_USE_SYNTH)" clean_synth
	$(call orfs,turriff_qr) DONT_USE_CELLS="$(DONT_USE_SYNTH)" synth

$(TOP)/results/2_floorplan.odb: $(TOP)/results/1_synth.odb $(TOP)/hash/floorplan
	$(call orfs,turriff_qr) DONT_USE_CELLS="$(DONT_USE)" do-floorplan

$(TOP)/results/3_6_place_repair_timing.odb: $(TOP)/results/2_floorplan.odb $(TOP)/hash/place
	$(call orfs,turriff_qr) DONT_USE_CELLS="$(DONT_USE)" do-place do-3_6_place_repair_timing
	$(call orfs,turriff_qr) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/lib/place_report.tcl \
	  RUN_LOG_NAME_STEM=3_7_place_report PLACED_ODB=3_6_place_repair_timing.odb

$(TOP)/hash/route: FORCE | $(TILE)/final/handoff.stamp
	$(call hash,$@,$(DONT_USE) $(call config_until,turriff_qr,routing),flow/turriff_qr/func.sdc flow/lib/pre_cts.tcl flow/turriff_qr/pre_cts.tcl flow/turriff_qr/post_cts.tcl flow/turriff_qr/clock_strays.tcl $(TILE)/final/qr_tile_slow.lib $(TILE)/final/qr_tile_fast.lib $(TILE)/final/qr_tile_slow.insertion $(TILE)/final/qr_tile_fast.insertion)

$(TOP)/results/4_cts.odb: $(TOP)/results/3_6_place_repair_timing.odb $(TOP)/hash/route
	cp $(TOP)/results/3_6_place_repair_timing.odb $(TOP)/results/3_place.odb
	$(call orfs,turriff_qr) DONT_USE_CELLS="$(DONT_USE)" do-cts

$(TOP)/hash/grt: FORCE
	$(call hash,$@,$(DONT_USE) $(call config_until,turriff_qr,end),flow/turriff_qr/pre_grt.tcl)

$(TOP)/results/5_1_grt.odb: $(TOP)/results/4_cts.odb $(TOP)/hash/grt
	$(call orfs,turriff_qr) DONT_USE_CELLS="$(DONT_USE)" do-grt

$(TOP)/results/5_3_fillcell.odb: $(TOP)/results/5_1_grt.odb
	$(call orfs,turriff_qr) DONT_USE_CELLS="$(DONT_USE)" do-5_2_route do-5_3_fillcell

# ECO on the routed top: swaps, the clock trees balanced on the extracted
# wires, then slew, load and hold repair on the wires extracted again. Each
# step keeps its database, so a stopped run starts again at the step that
# stopped.
$(TOP)/hash/eco: FORCE
	$(call hash,$@,,flow/lib/eco.tcl flow/lib/eco_apply.tcl)
$(TOP)/hash/eco_clock: FORCE
	$(call hash,$@,,flow/lib/eco_extract.tcl flow/lib/eco_clock.tcl flow/lib/eco_route.tcl flow/lib/eco_reroute_again.tcl)
$(TOP)/hash/eco_repair: FORCE
	$(call hash,$@,AGAIN_SESSIONS=$(AGAIN_SESSIONS),flow/lib/eco_extract.tcl flow/lib/eco_repair.tcl flow/lib/eco_route_whole.tcl flow/lib/eco_rounds_again.tcl)

$(TOP)/results/5_5_eco_swaps.odb: $(TOP)/results/5_3_fillcell.odb $(TOP)/hash/eco
	$(call orfs,turriff_qr) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(call orfs,turriff_qr) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply
	mv $(TOP)/results/5_route.sdc $(TOP)/results/5_5_eco_swaps.sdc
	mv $(TOP)/results/5_route.odb $@

$(TOP)/results/5_5_eco_clock.odb: $(TOP)/results/5_5_eco_swaps.odb $(TOP)/hash/eco_clock
	$(call orfs,turriff_qr) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_eco_extract \
	  ECO_ODB=5_5_eco_swaps.odb ECO_SPEF=5_6_eco_swaps.spef
	rm -f $(TOP)/reports/5_6_eco_clock_drc.rpt $(TOP)/results/5_6_eco_clock_failed.odb
	$(call orfs,turriff_qr) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_clock.tcl RUN_LOG_NAME_STEM=5_6_eco_clock \
	  ECO_ODB=5_5_eco_swaps.odb ECO_SPEF=5_6_eco_swaps.spef \
	  || test -f $(TOP)/results/5_6_eco_clock_failed.odb
	if [ -f $(TOP)/results/5_6_eco_clock_failed.odb ]; then \
	  $(call orfs,turriff_qr) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_reroute_again.tcl \
	    RUN_LOG_NAME_STEM=5_6_eco_clock_again AGAIN_STEP=5_6_eco_clock AGAIN_ODB=5_5_eco_clock.odb || exit 1; \
	fi

# The repair step and the last step route the top as a whole, its clock
# nets aside. Where violations are left, the step keeps its routed database,
# and sessions of their own route it to the end, up to AGAIN_SESSIONS; a
# session that ends otherwise than with violations left (FLW-9152) stops
# the build (flow/lib/eco_route_whole.tcl, flow/lib/eco_rounds_again.tcl).
AGAIN_SESSIONS := 4
again_sessions = for session in $$(seq 1 $(AGAIN_SESSIONS)); do \
	    $(call orfs,turriff_qr) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_rounds_again.tcl \
	      RUN_LOG_NAME_STEM=$(1)_again_$$session AGAIN_STEP=$(1) AGAIN_ODB=5_route.odb && break; \
	    grep -q "FLW-9152" $(TOP)/logs/$(1)_again_$$session.log || exit 1; \
	    [ $$session -lt $(AGAIN_SESSIONS) ] || exit 1; \
	  done

# The repair step's database is kept as 5_6_repaired.odb, which the last
# steps start from; they rewrite 5_route.odb, so they depend on the copy.
$(TOP)/results/5_route.odb $(TOP)/results/5_6_repaired.odb &: $(TOP)/results/5_5_eco_clock.odb $(TOP)/hash/eco_repair
	$(call orfs,turriff_qr) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_eco_extract_clock \
	  ECO_ODB=5_5_eco_clock.odb ECO_SPEF=5_6_eco.spef
	rm -f $(TOP)/reports/5_6_eco_repair_drc.rpt $(TOP)/results/5_6_eco_repair_failed.odb
	$(call orfs,turriff_qr) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_repair.tcl RUN_LOG_NAME_STEM=5_6_eco_repair \
	  ECO_ODB=5_5_eco_clock.odb ECO_SPEF=5_6_eco.spef \
	  || test -f $(TOP)/results/5_6_eco_repair_failed.odb
	if [ -f $(TOP)/results/5_6_eco_repair_failed.odb ]; then \
	  $(call again_sessions,5_6_eco_repair); \
	fi
	cp $(TOP)/results/5_route.odb $(TOP)/results/5_6_repaired.odb

# The last threshold-voltage swaps are judged on the repaired top with the
# cuts' resistance and made in place; they route nothing. Where the repair
# step's routing left violations, the top is then routed again in a session
# of its own (flow/lib/eco_reroute.tcl).
# Hold endpoints under HOLD_MARGIN ps at the fast corner alone, as the
# sign-off times them, are listed in a session of their own and buffered in
# the last routing (flow/lib/eco_hold_list.tcl).
HOLD_MARGIN := 8
$(TOP)/hash/final: FORCE
	$(call hash,$@,HOLD_MARGIN=$(HOLD_MARGIN),flow/lib/eco_final_swaps.tcl flow/lib/eco_final_apply.tcl flow/lib/eco_hold_list.tcl flow/lib/eco_reroute.tcl flow/lib/eco_route_whole.tcl)

# The last steps rewrite 5_route.odb in place, so they start from the
# repair step's copy: run again, they would read their own output.
# Where the last routing ends with violations, eco_reroute.tcl keeps its
# database as 5_8_eco_reroute_failed.odb and stops; the stamp is then made
# all the same, and the next step routes that database again in a session
# of its own (flow/lib/eco_reroute_again.tcl).
$(TOP)/results/5_8_eco.stamp: $(TOP)/results/5_6_repaired.odb $(TOP)/hash/final
	cp $(TOP)/results/5_6_repaired.odb $(TOP)/results/5_route.odb
	rm -f $(TOP)/results/5_8_eco_reroute_failed.odb $(TOP)/reports/5_8_eco_reroute_drc.rpt
	$(call orfs,turriff_qr) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_final_swaps.tcl RUN_LOG_NAME_STEM=5_7_final_swaps
	$(call orfs,turriff_qr) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_final_apply.tcl RUN_LOG_NAME_STEM=5_7_final_apply
	$(call orfs,turriff_qr) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_hold_list.tcl RUN_LOG_NAME_STEM=5_8_hold_list \
	  HOLD_LIST=$(TOP)/results/5_8_hold_list.txt HOLD_LIST_MARGIN=$(HOLD_MARGIN)
	$(call orfs,turriff_qr) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_reroute.tcl RUN_LOG_NAME_STEM=5_8_eco_reroute \
	  HOLD_LIST=$(TOP)/results/5_8_hold_list.txt HOLD_LIST_MARGIN=$(HOLD_MARGIN) \
	  || test -f $(TOP)/results/5_8_eco_reroute_failed.odb
	touch $@

$(TOP)/hash/final_again: FORCE
	$(call hash,$@,AGAIN_SESSIONS=$(AGAIN_SESSIONS),flow/lib/eco_rounds_again.tcl)

# The last step's database, routed to the end, is kept as 5_8_routed.odb,
# which the last ECO starts from; that ECO rewrites 5_route.odb.
$(TOP)/results/5_8_routed.odb: $(TOP)/results/5_8_eco.stamp $(TOP)/hash/final_again
	if [ -f $(TOP)/results/5_8_eco_reroute_failed.odb ]; then \
	  $(call again_sessions,5_8_eco_reroute); \
	fi
	cp $(TOP)/results/5_route.odb $@

# Last ECO on the routed top: the gated trees of the port registers and the
# data slews, read on the last step's wires; only the nets that it touches
# are routed again, and where that routing leaves violations or stops, in a
# session of its own (flow/lib/eco_last.tcl).
$(TOP)/hash/last: FORCE
	$(call hash,$@,,flow/lib/eco_extract.tcl flow/lib/eco_last.tcl flow/lib/eco_route.tcl flow/lib/eco_reroute_again.tcl)

$(TOP)/results/5_9_eco_last.stamp: $(TOP)/results/5_8_routed.odb $(TOP)/hash/last
	$(call orfs,turriff_qr) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_extract.tcl RUN_LOG_NAME_STEM=5_9_eco_extract \
	  ECO_ODB=5_8_routed.odb ECO_SPEF=5_9_eco_last.spef
	rm -f $(TOP)/results/5_9_eco_last_failed.odb $(TOP)/reports/5_9_eco_last_drc.rpt
	$(call orfs,turriff_qr) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_last.tcl RUN_LOG_NAME_STEM=5_9_eco_last \
	  ECO_ODB=5_8_routed.odb ECO_SPEF=5_9_eco_last.spef \
	  || test -f $(TOP)/results/5_9_eco_last_failed.odb
	if [ -f $(TOP)/results/5_9_eco_last_failed.odb ]; then \
	  $(call orfs,turriff_qr) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_reroute_again.tcl \
	    RUN_LOG_NAME_STEM=5_9_eco_last_again AGAIN_STEP=5_9_eco_last AGAIN_ODB=5_route.odb || exit 1; \
	fi
	touch $@

$(TOP)/results/6_final.odb: $(TOP)/results/5_9_eco_last.stamp
	$(call orfs,turriff_qr) DONT_USE_CELLS="$(DONT_USE)" do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(TOP)/results/6_final.gds: $(TOP)/results/6_final.odb
	$(call orfs,turriff_qr) DONT_USE_CELLS="$(DONT_USE)" do-gds

# hand-off views of the top
$(TOP)/hash/handoff: FORCE
	$(call hash,$@,,flow/turriff_qr/func.sdc flow/turriff_qr/shift.sdc flow/lib/abstract.tcl flow/lib/handoff.tcl)

$(TOP)/handoff/stamp: $(TOP)/results/6_final.gds $(TOP)/hash/handoff flow/turriff_qr/south_pins.txt
	rm -rf $(TOP)/handoff && mkdir -p $(TOP)/handoff
	for corner in slow fast typical; do \
	  $(call orfs,turriff_qr) run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl RUN_LOG_NAME_STEM=6_views_$$corner \
	    VIEW_CORNER=$$corner VIEW_DIR=$(TOP)/handoff VIEW_SPEF=$(TOP)/results/6_final.spef \
	    PLACED_ODB=$(TOP)/results/6_final.odb || exit 1; \
	done
	for mode in func shift; do \
	  $(call orfs,turriff_qr) run RUN_SCRIPT=$(CURDIR)/flow/lib/handoff.tcl RUN_LOG_NAME_STEM=6_handoff_$$mode \
	    HANDOFF_MODE=$$mode HANDOFF_SDC=$(CURDIR)/flow/turriff_qr/$$mode.sdc VIEW_DIR=$(TOP)/handoff \
	    VIEW_SPEF=$(TOP)/results/6_final.spef PLACED_ODB=$(TOP)/results/6_final.odb || exit 1; \
	done
	cp $(TOP)/results/6_final.gds $(TOP)/handoff/turriff_qr.gds
	cp $(TOP)/results/6_final.v $(TOP)/handoff/turriff_qr.v
	cp $(TOP)/results/6_final.spef $(TOP)/handoff/turriff_qr.spef
	cp flow/turriff_qr/south_pins.txt $(TOP)/handoff/turriff_qr_south_pins.txt
	touch $@

# The south-edge pin order is committed. Pins are fixed from the floorplan on,
# so the placed top gives the order of the routed one.
flow/turriff_qr/south_pins.txt: $(TOP)/results/3_6_place_repair_timing.odb flow/turriff_qr/south_pins.py
	openroad -python -no_init -exit flow/turriff_qr/south_pins.py $< $@

.PHONY: turriff_qr-synth turriff_qr-floorplan turriff_qr-place turriff_qr-cts turriff_qr-grt turriff_qr-route turriff_qr-final turriff_qr-gds turriff_qr-handoff turriff_qr-south-pins
turriff_qr-handoff: $(TOP)/handoff/stamp
turriff_qr-south-pins: flow/turriff_qr/south_pins.txt
turriff_qr-synth: $(TOP)/results/1_synth.odb
turriff_qr-floorplan: $(TOP)/results/2_floorplan.odb
turriff_qr-place: $(TOP)/results/3_6_place_repair_timing.odb
turriff_qr-cts: $(TOP)/results/4_cts.odb
turriff_qr-grt: $(TOP)/results/5_1_grt.odb
turriff_qr-route: $(TOP)/results/5_route.odb
turriff_qr-final: $(TOP)/results/6_final.odb
turriff_qr-gds: $(TOP)/results/6_final.gds

# both levels' hand-off folders
.PHONY: handoff check-handoff qr_tile-model-ports turriff_qr-model-ports
handoff: qr_tile-handoff turriff_qr-handoff

# Each Liberty view is timed on its ports in a session of its own corner, the
# hand-off folders are searched for the withdrawn SRAM shape, and the tile's
# views are set against its full run.
qr_tile-model-ports: $(TILE)/handoff/stamp
	for corner in slow typical fast; do \
	  $(call orfs,qr_tile) run RUN_SCRIPT=$(CURDIR)/tests/checks/model_ports.tcl RUN_LOG_NAME_STEM=6_model_ports_$$corner \
	    VIEW_CORNER=$$corner VIEW_DIR=$(TILE)/handoff || exit 1; \
	done

turriff_qr-model-ports: $(TOP)/handoff/stamp
	for corner in slow typical fast; do \
	  $(call orfs,turriff_qr) run RUN_SCRIPT=$(CURDIR)/tests/checks/model_ports.tcl RUN_LOG_NAME_STEM=6_model_ports_$$corner \
	    VIEW_CORNER=$$corner VIEW_DIR=$(TOP)/handoff || exit 1; \
	done

check-handoff: handoff qr_tile-model-ports turriff_qr-model-ports
	tests/checks/withdrawn.sh $(TILE)/handoff
	tests/checks/withdrawn.sh $(TOP)/handoff
	tests/checks/view_ports.sh qr_tile --out $(BUILD)/view_ports/qr_tile

# whole sign-off: both levels to GDS, the tile's hand-off views, then the
# sign-off command and the project's own checks
.PHONY: signoff
signoff: $(BUILD)/signoff_all/tile.stamp turriff_qr-handoff
	tests/signoff.sh top

# The tile's part needs only the routed tile, so it runs before the top's
# flow (or beside it under make -j), and again only when the tile or its
# configuration changes. The pending list holds both levels' rows and is left
# out, so a change to the tile's rows needs this part run by hand.
$(BUILD)/signoff_all/tile.stamp: $(TILE)/handoff/stamp $(wildcard signoff/qr_tile*) tests/signoff.sh
	tests/signoff.sh tile
	touch $@

# layout pictures of the placed levels
.PHONY: pictures
pictures: $(TILE)/results/3_6_place_repair_timing.odb $(TOP)/results/3_6_place_repair_timing.odb
	for block in qr_tile turriff_qr; do \
	  PICTURE_ODB=$(BUILD)/$$block/results/3_6_place_repair_timing.odb PICTURE_BOXES=$(BUILD)/$$block/placed.boxes \
	    $(OPENROAD) flow/lib/picture.tcl || exit 1; \
	  $(PYTHON_EXE) flow/lib/picture.py $(BUILD)/$$block/placed.boxes runs/$${block}_placed.png || exit 1; \
	done

# layout pictures of the routed levels, from their GDS
.PHONY: routed-pictures
routed-pictures: $(TILE)/results/6_final.gds $(TOP)/results/6_final.gds
	$(PYTHON_EXE) flow/lib/gds_picture.py $(TILE)/results/6_final.gds runs/qr_tile_routed.png 1200
	$(PYTHON_EXE) flow/lib/gds_picture.py $(TOP)/results/6_final.gds runs/turriff_qr_routed.png 1600

# withdrawn SRAM shape
check-memories:
	MEMORY_CHECK_FILES="$(wildcard $(BUILD)/*/results/*.v $(BUILD)/*/results/*.odb)" \
	  $(OPENROAD) flow/lib/check_memories.tcl

# CI: the tile through global placement, in a folder of its own
CI := $(BUILD)/qr_tile_ci
ci:
	rm -rf $(CI)
	$(call orfs,qr_tile) WORK_HOME=$(CI) RESULTS_DIR=$(CI)/results LOG_DIR=$(CI)/logs \
	  REPORTS_DIR=$(CI)/reports OBJECTS_DIR=$(CI)/objects DONT_USE_CELLS="$(DONT_USE_SYNTH)" synth
	$(call orfs,qr_tile) WORK_HOME=$(CI) RESULTS_DIR=$(CI)/results LOG_DIR=$(CI)/logs \
	  REPORTS_DIR=$(CI)/reports OBJECTS_DIR=$(CI)/objects DONT_USE_CELLS="$(DONT_USE)" \
	  do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call orfs,qr_tile) WORK_HOME=$(CI) RESULTS_DIR=$(CI)/results LOG_DIR=$(CI)/logs \
	  REPORTS_DIR=$(CI)/reports OBJECTS_DIR=$(CI)/objects DONT_USE_CELLS="$(DONT_USE)" \
	  run RUN_SCRIPT=$(CURDIR)/flow/lib/ci_check.tcl RUN_LOG_NAME_STEM=3_9_ci_check PLACED_ODB=3_3_place_gp.odb
	$(call orfs,qr_tile) WORK_HOME=$(CI) RESULTS_DIR=$(CI)/results LOG_DIR=$(CI)/logs \
	  REPORTS_DIR=$(CI)/reports OBJECTS_DIR=$(CI)/objects DONT_USE_CELLS="$(DONT_USE)" \
	  do-3_4_place_resized do-3_5_place_dp

# CI: the top's synthesis with the tile as a black box, for the early check
CI_TOP := $(BUILD)/turriff_qr_ci
ci-top-synth:
	rm -rf $(CI_TOP)
	$(call orfs,turriff_qr) WORK_HOME=$(CI_TOP) RESULTS_DIR=$(CI_TOP)/results LOG_DIR=$(CI_TOP)/logs \
	  REPORTS_DIR=$(CI_TOP)/reports OBJECTS_DIR=$(CI_TOP)/objects DONT_USE_CELLS="$(DONT_USE_SYNTH)" \
	  do-yosys-canonicalize do-yosys

FORCE:
