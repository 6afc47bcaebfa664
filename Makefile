# ============================================================================
# Makefile : vp9_ipr build and check targets
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
VARIANT   ?= base
BUILD     := build/flow
RESULTS   := $(BUILD)/results/asap7/vp9_ipr/$(VARIANT)
REPORTS   := $(BUILD)/reports/asap7/vp9_ipr/$(VARIANT)

# The platform's config.mk sets DONT_USE_CELLS itself, so the list is
# passed here. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD) \
	FLOW_VARIANT=$(VARIANT) \
	DONT_USE_CELLS='$(DONT_USE)'

# An own script in an OpenROAD session with the flow's settings:
# $(call run,SCRIPT,DATABASE,LOG)
run = ODB=$(CURDIR)/$(2) $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(3)

export VERILOG_FILES ?= $(shell python3 flow/rtl_files.py)

COMMON      := flow/config.mk
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)

# Content stamps: $(BUILD)/stamps/VARIANT/NAME holds the hash of a stage's input files
# and is rewritten only when it changes, so a fresh checkout over an old build
# folder redoes only the stages whose inputs changed.
stamp = $(shell python3 flow/stamp.py $(BUILD)/stamps/$(VARIANT)/$(1) $(2))

.PHONY: all synth floorplan global-place place cts global-route route finish gds checks early check-floorplan \
	timing-place stage-slack unit-cells clean-flow

all: place checks

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

# Each stage restarts when its own settings or scripts change.
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
global-place: $(REPORTS)/3_3_check_placed.pass
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
global-route: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
finish: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds

$(RESULTS)/1_2_yosys.v: $(call stamp,synth,$(VERILOG_FILES) $(COMMON) flow/synth.mk flow/rtl_files.py design.json)
	$(ORFS) do-yosys-canonicalize do-yosys

# A change of constraints alone restarts from the netlist. Placement runs on
# the flow's SDC, with scan_en free, so that the resizing step repairs the
# scan enable tree. The repair after the clock tree runs on the func
# constraints (flow/cts.mk).
$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(call stamp,constraints,$(CONSTRAINTS))
	cp constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(call stamp,floorplan,flow/floorplan.mk \
		flow/pins.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl)
	$(ORFS) do-floorplan

# Global placement ends with the chains stitched. The placed checks must
# pass before detailed placement starts.
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(call stamp,global_place,flow/place.mk \
		flow/channel_screen.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl flow/scan_trace.tcl)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(REPORTS)/3_3_check_placed.pass: $(RESULTS)/3_3_place_gp.odb \
		$(call stamp,check_placed,flow/check_placed.tcl $(CONSTRAINTS))
	$(call run,flow/check_placed.tcl,$<,3_3_check_placed)
	touch $@

$(RESULTS)/3_place.odb: $(REPORTS)/3_3_check_placed.pass $(call stamp,detail_place,flow/detail_place.tcl)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(call stamp,cts,flow/cts.mk flow/cts_pre.tcl \
		flow/cts_post.tcl flow/clock_tree.tcl flow/scan_reorder.tcl flow/scan_trace.tcl flow/port_registers.tcl flow/port_skew.tcl $(CONSTRAINTS))
	$(ORFS) do-cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(call stamp,global_route,flow/route.mk flow/grt_pre.tcl flow/grt_post.tcl flow/clock_tree.tcl)
	$(ORFS) do-5_1_grt

# The detailed router holds every worker of a batch (1,024 regions of 7 by 7
# routing cells, about a quarter of this die) until the batch ends, so the
# machine needs swap beside its 47 GiB, and jemalloc to hand the memory back
# between batches. flow/router_host.sh provides both or stops.
JEMALLOC := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb
	sh flow/router_host.sh
	LD_PRELOAD=$(JEMALLOC) $(ORFS) do-5_2_route do-5_3_fillcell

# Repair on the routed database with extracted parasitics, then the changed
# nets routed again (flow/eco.tcl), with ROUTED_REPAIR=1. It writes
# 5_route.odb, which the finishing stage reads. In run r10 its detailed
# router stopped in its first iteration on an SI pin with no access point
# (DRT-1231), an untouched pin of a routed database that still holds the
# first iteration's markers; taking the wires of the neighbouring cells'
# nets off, or a free site beside each new cell, did not move it. So the
# stage is off by default, and the finishing stage takes the routed and
# filled database as it is. The stage runs without jemalloc: with it, the
# detailed router stopped on signal 11 while reading the repaired design
# (in dbWireDecoder::next), though every wire of that design decoded in a
# session of its own; with the system allocator the same script read it.
ROUTED_REPAIR ?= 0

# Either way, drivers of nets near the slew limit on the extracted wires
# then take a faster Vt of the same cell (flow/slew_vt.tcl), cells on the
# paths of the last setup and hold misses another Vt (flow/timing_vt.tcl),
# and the clock tree's cells must still be LVT (flow/clock_vt.tcl).
$(RESULTS)/5_route.odb: $(RESULTS)/5_3_fillcell.odb \
		$(call stamp,eco_$(ROUTED_REPAIR),flow/eco.tcl flow/slew_vt.tcl flow/timing_vt.tcl flow/open_db.tcl \
		flow/clock_vt.tcl flow/clock_tree.tcl $(CONSTRAINTS))
	rm -f $@ $(RESULTS)/5_4_routed.odb
ifeq ($(ROUTED_REPAIR),1)
	ECO_STEP=extract $(call run,flow/eco.tcl,$<,5_4_eco_extract)
	ECO_STEP=repair CLOCK_TREE_BUILT=1 $(call run,flow/eco.tcl,$<,5_4_eco_repair)
	sh flow/router_host.sh
	attempt=1; until test -f $(RESULTS)/5_4_routed.odb; do \
		ECO_STEP=route ECO_ATTEMPT=$$attempt CLOCK_TREE_BUILT=1 LD_PRELOAD=$(JEMALLOC) \
			$(call run,flow/eco.tcl,$(RESULTS)/5_4_eco_placed.odb,5_4_eco_route_$$attempt) || exit 1; \
		attempt=$$((attempt + 1)); \
	done
else
	cp $< $(RESULTS)/5_4_routed.odb
endif
	ECO_STEP=extract $(call run,flow/eco.tcl,$(RESULTS)/5_4_routed.odb,5_5_slew_extract)
	SPEF=$(CURDIR)/$(RESULTS)/5_4_eco_before.spef OUT_ODB=$(CURDIR)/$(RESULTS)/5_4_slew.odb \
		CLOCK_TREE_BUILT=1 $(call run,flow/slew_vt.tcl,$(RESULTS)/5_4_routed.odb,5_5_slew_vt)
	mv $(RESULTS)/5_4_slew.odb $(RESULTS)/5_4_routed.odb
	SPEF=$(CURDIR)/$(RESULTS)/5_4_eco_before.spef OUT_ODB=$(CURDIR)/$(RESULTS)/5_4_timing.odb \
		CLOCK_TREE_BUILT=1 $(call run,flow/timing_vt.tcl,$(RESULTS)/5_4_routed.odb,5_5_timing_vt)
	mv $(RESULTS)/5_4_timing.odb $(RESULTS)/5_4_routed.odb
	$(call run,flow/clock_vt.tcl,$(RESULTS)/5_4_routed.odb,5_5_clock_vt)
	cp $(RESULTS)/5_4_routed.odb $@
	$(ORFS) do-5_route.sdc

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(call stamp,finish,flow/final_pre.tcl)
	$(ORFS) do-finish

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

# ----------------------------------------------------------------------------
# Checks and reports on the placed database
# ----------------------------------------------------------------------------

checks: check-floorplan early timing-place stage-slack unit-cells

early: $(RESULTS)/3_place.odb
	signoff run signoff/vp9_ipr.toml --early $(RESULTS)/3_place.odb

check-floorplan: $(RESULTS)/3_place.odb
	$(call run,scripts/check_floorplan.tcl,$(RESULTS)/3_place.odb,3_place_check_floorplan)

timing-place: $(RESULTS)/3_place.odb
	$(call run,flow/report_timing.tcl,$(RESULTS)/3_place.odb,3_place_timing)

# The stage spread is a listed miss until the engine is rebalanced. Only a
# missed target is taken as that miss; any other failure stops the build.
LOGS := $(BUILD)/logs/asap7/vp9_ipr/$(VARIANT)
spread_missed = grep -q "stage slack spread .* exceeds" $(LOGS)/$(1).log && sh scripts/listed_miss.sh stage_spread

stage-slack: $(RESULTS)/3_place.odb
	$(call run,scripts/xform_stage_slack.tcl,$(RESULTS)/3_place.odb,3_place_stage_slack) \
		|| $(call spread_missed,3_place_stage_slack)

unit-cells: $(RESULTS)/1_synth.odb
	$(call run,flow/unit_cells.tcl,$(RESULTS)/1_synth.odb,1_synth_unit_cells)

# Static drop of the grid on the placed database, with a fixed power map: an
# estimate for choosing the grid (PDN_VARIANT=FILE tries another grid
# script), not a sign-off figure
.PHONY: ir-probe
ir-probe: $(RESULTS)/3_place.odb
	mkdir -p $(REPORTS)/ir_probe
	OUT=$(CURDIR)/$(REPORTS)/ir_probe $(call run,scripts/ir_probe.tcl,$(RESULTS)/3_place.odb,3_place_ir_probe)

# ----------------------------------------------------------------------------
# Own checks on the routed database
# ----------------------------------------------------------------------------

# Extracted parasitics of the final report, the same for both corners
FINAL      := $(RESULTS)/6_final.odb
FINAL_SPEF := $(CURDIR)/$(RESULTS)/6_final.spef
routed = CLOCK_TREE_BUILT=1 SPEF_SLOW=$(FINAL_SPEF) SPEF_FAST=$(FINAL_SPEF) $(call run,$(1),$(FINAL),$(2))

.PHONY: final-checks check-floorplan-final vt-share clock-report stage-slack-final scan-sim

final-checks: check-floorplan-final vt-share clock-report stage-slack-final scan-sim

check-floorplan-final: $(FINAL)
	$(call run,scripts/check_floorplan.tcl,$(FINAL),6_final_check_floorplan)

vt-share: $(FINAL)
	$(call run,scripts/vt_share.tcl,$(FINAL),6_final_vt_share) || sh scripts/listed_miss.sh vt_share

clock-report: $(FINAL)
	$(call routed,scripts/clock_report.tcl,6_final_clock_report)

stage-slack-final: $(FINAL)
	$(call routed,scripts/xform_stage_slack.tcl,6_final_stage_slack) \
		|| $(call spread_missed,6_final_stage_slack)
	python3 scripts/stage_slack_rst.py $(LOGS)/6_final_stage_slack.log $(FINAL) doc/stage_slack.rst

# Clock arrival at the port registers by port, a diagnostic for the
# port-register skew that sign-off's clocks check judges
.PHONY: port-arrival
port-arrival: $(FINAL)
	$(call routed,scripts/port_arrival.tcl,6_final_port_arrival)

# Any netlist with the chains can be given; the flow runs only without one.
NETLIST ?= $(RESULTS)/6_final.v
scan-sim: $(if $(filter file,$(origin NETLIST)),$(FINAL))
	tests/scan/run.sh $(NETLIST)

# ----------------------------------------------------------------------------
# Sign-off: every stage to GDS, the command, then the own checks
# ----------------------------------------------------------------------------

.PHONY: signoff

# Every check runs, and the target fails if any of them fails.
signoff: gds
	status=0; \
	$(MAKE) --no-print-directory handoff || status=1; \
	signoff run signoff/vp9_ipr.toml --out build/signoff/full || status=1; \
	$(MAKE) -k final-checks xcheck || status=1; \
	exit $$status

clean-flow:
	rm -rf $(BUILD)/results/asap7/vp9_ipr/$(VARIANT) $(BUILD)/reports/asap7/vp9_ipr/$(VARIANT) \
		$(BUILD)/logs/asap7/vp9_ipr/$(VARIANT) $(BUILD)/objects/asap7/vp9_ipr/$(VARIANT)

# ----------------------------------------------------------------------------
# Function and continuous integration
# ----------------------------------------------------------------------------

SIGNOFF := signoff run signoff/vp9_ipr.toml

.PHONY: ci model-test function xcheck

model-test:
	python3 -m model.selftest
	python3 tests/cases/gen_cases.py --check

# lock, design and the bench on the RTL; OPEN passes while every miss is
# listed in signoff/pending
# Coverage joins the bench from RTL freeze on.
function:
	$(SIGNOFF) --only lock,design,bench,coverage --out build/signoff/function
	$(SIGNOFF) --only mutants -j 8 --out build/signoff/mutants

xcheck:
	tests/xcheck/run.sh

# The test command: function and the four-state run first, then the flow
# through global placement, whose own check stops on an unconstrained
# endpoint, and the floorplan check and the early sign-off run on that
# database. The cells are legalized first, with no repair, since the
# floorplan check reads rows, taps and the empty notch. A failing step
# stops the run.
LEGALIZED := $(RESULTS)/3_3_place_legal.odb

$(LEGALIZED): $(REPORTS)/3_3_check_placed.pass flow/legalize.tcl
	OUT_ODB=$(CURDIR)/$@ $(call run,flow/legalize.tcl,$(RESULTS)/3_3_place_gp.odb,3_3_legalize)

.PHONY: ci-place-checks
ci-place-checks: $(LEGALIZED)
	$(call run,scripts/check_floorplan.tcl,$(LEGALIZED),3_3_check_floorplan)
	signoff run signoff/vp9_ipr.toml --early $(LEGALIZED)

ci: model-test function xcheck global-place ci-place-checks

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Views of the final routed database for the chip, in build/handoff. The
# LEF and the two Liberty files are also committed in views/, and sign-off
# holds them equal to the ones built here. HANDOFF_FROM names another
# results folder that holds a 6_final database.
HANDOFF_FROM     ?= $(RESULTS)
HANDOFF          := build/handoff
HANDOFF_ODB      := $(HANDOFF_FROM)/6_final.odb
HANDOFF_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

handoff_run = HANDOFF_DIR=$(abspath $(HANDOFF)) HANDOFF_SPEF=$(abspath $(HANDOFF))/vp9_ipr_ss.spef \
	ODB=$(abspath $(HANDOFF_ODB)) $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)

.PHONY: handoff check-views

handoff: $(HANDOFF)/vp9_ipr.gds $(HANDOFF)/vp9_ipr.v $(HANDOFF)/vp9_ipr.lef \
		$(HANDOFF)/vp9_ipr_ss.spef $(HANDOFF)/vp9_ipr_ff.spef \
		$(HANDOFF)/vp9_ipr_ss.lib $(HANDOFF)/vp9_ipr_ff.lib \
		$(HANDOFF)/vp9_ipr_func.sdc $(HANDOFF)/vp9_ipr_shift.sdc
	$(MAKE) --no-print-directory check-views

$(HANDOFF)/vp9_ipr.gds: $(HANDOFF_FROM)/6_final.gds
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/vp9_ipr.v: $(HANDOFF_FROM)/6_final.v
	mkdir -p $(HANDOFF)
	cp $< $@

# The kit has one set of extraction rules, so the parasitics are the same
# at SS and FF: the FF file is a link to the SS one.
$(HANDOFF)/vp9_ipr.lef $(HANDOFF)/vp9_ipr_ss.spef &: $(HANDOFF_ODB) \
		scripts/handoff_layout.tcl scripts/handoff_lef.py
	mkdir -p $(HANDOFF)
	$(call handoff_run,scripts/handoff_layout.tcl,handoff_layout)

$(HANDOFF)/vp9_ipr_ff.spef: $(HANDOFF)/vp9_ipr_ss.spef
	ln -f $< $@

# One session for each corner and mode, each a few GB
HANDOFF_TIMING := $(HANDOFF)/vp9_ipr_ss.spef scripts/handoff_timing.tcl $(CONSTRAINTS)

$(HANDOFF)/vp9_ipr_ss.lib $(HANDOFF)/vp9_ipr_func.sdc &: $(HANDOFF_TIMING)
	HANDOFF_CORNER=slow HANDOFF_MODE=func $(call handoff_run,scripts/handoff_timing.tcl,handoff_func_slow)

$(HANDOFF)/vp9_ipr_ff.lib: $(HANDOFF_TIMING)
	HANDOFF_CORNER=fast HANDOFF_MODE=func $(call handoff_run,scripts/handoff_timing.tcl,handoff_func_fast)

$(HANDOFF)/vp9_ipr_shift.sdc: $(HANDOFF_TIMING)
	HANDOFF_CORNER=slow HANDOFF_MODE=shift $(call handoff_run,scripts/handoff_timing.tcl,handoff_shift_slow)

# Ports against the netlist and arcs against the port budgets of the
# specification, then faults put into copies of the views, each of which
# must be caught
VIEW_CHECK = python3 scripts/check_views.py --netlist $(HANDOFF)/vp9_ipr.v --lef $(HANDOFF)/vp9_ipr.lef \
	--liberty $(HANDOFF)/vp9_ipr_ss.lib $(HANDOFF)/vp9_ipr_ff.lib --spec doc/spec.rst \
	--sdc $(HANDOFF)/vp9_ipr_func.sdc --tech-lef $(HANDOFF_TECH_LEF)

check-views:
	$(VIEW_CHECK) > $(HANDOFF)/check_views.txt || { cat $(HANDOFF)/check_views.txt; exit 1; }
	cat $(HANDOFF)/check_views.txt
	$(VIEW_CHECK) --selftest

# Committed copies of the small views, from the last build
.PHONY: views
views:
	mkdir -p views
	cp $(HANDOFF)/vp9_ipr.lef $(HANDOFF)/vp9_ipr_ss.lib $(HANDOFF)/vp9_ipr_ff.lib views/
