# Physical flow

NUM_CORES ?= 6
# The detailed router reached 39 GB at five threads in run route-1
ROUTE_CORES ?= 4
DESIGN_JSON ?= design.json
MARGIN_CHECK ?= fail
PLACE_GROWTH ?= 1.04
PLACE_DENSITY ?= 0.60
PYTHON_EXE ?= python3
export NUM_CORES DESIGN_JSON MARGIN_CHECK PLACE_GROWTH PLACE_DENSITY
export TMPDIR := /tmp

OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit
STAMPS := build/flow/stamps
LOGS := build/flow/logs
TOP := $(shell $(PYTHON_EXE) -c "import json; print(json.load(open('$(DESIGN_JSON)'))['top'])" 2>/dev/null)
RTL := $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))" 2>/dev/null)
MACROS := $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['macros']))" 2>/dev/null)

# Keep the whole log and show the flow's own progress lines
PROGRESS := awk '/^(flow|make_tech|synth|synth_timing|floorplan|pdn|scan|check|global_place|place|path_report|picture|cts|repair|global_route|detail_route|eco|route_repair|finish|stream|views|rc_correlation|FLOW|ERROR)|\[ERROR|^Error/ { print; fflush() }'
define run_logged
	@mkdir -p $(LOGS)
	@echo "flow: $(1) started, log in $(LOGS)/$(1).log"
	@bash -o pipefail -c "/usr/bin/time -f 'flow: $(1) took %e s, peak memory %M kB' $(2) 2>&1 | tee $(LOGS)/$(1).log | $(PROGRESS)"
endef

# Record the content of a stage's inputs
#
# A stamp is rewritten only when the md5 sums of the inputs or the settings
# change, so a stage reruns on new content and never on a new date alone.
define stamp
	@mkdir -p $(STAMPS)
	@{ md5sum $(2); echo "settings: $(3)"; } > $(STAMPS)/$(1).md5.new
	@if cmp -s $(STAMPS)/$(1).md5.new $(STAMPS)/$(1).md5; then rm $(STAMPS)/$(1).md5.new; \
	else mv $(STAMPS)/$(1).md5.new $(STAMPS)/$(1).md5; fi
endef

# Hold a stage to its setup margin
#
# The stage writes its slack and margin to build/flow/STAGE.margin and keeps
# its database either way. MARGIN_CHECK=warn lets an exploratory run go on
# from a missed margin, and `make signoff` never sets it.
define margin_gate
	@test -s $(2) || { echo "FLOW FAIL: $(2) is missing"; exit 1; }
	@awk -v stage=$(1) -v mode=$(MARGIN_CHECK) 'NF != 2 || $$1 !~ /^-?[0-9.]+$$/ || $$2 !~ /^[0-9.]+$$/ { print "FLOW FAIL: unparsed margin line: " $$0; exit 1 } \
	  $$1 + 0 >= $$2 + 0 { print "check: " stage " setup slack " $$1 " ps meets the " $$2 " ps margin"; next } \
	  mode == "warn" { print "check: WARNING " stage " setup slack " $$1 " ps misses the " $$2 " ps margin, kept because MARGIN_CHECK=warn"; next } \
	  { print "FLOW FAIL: " stage " setup slack " $$1 " ps misses the " $$2 " ps margin"; exit 1 }' $(2)
endef

# Remove a stage's output when its recipe fails, so that make runs it again
.DELETE_ON_ERROR:

.PHONY: synth_timing tech synth floorplan pdn gpl place paths check_floorplan test_checks flow_stamp_force
flow_stamp_force:

# Functional constraints, which the placement stages read
FUNC_SDC := constraints/func.sdc constraints/clocks.sdc constraints/interfaces.sdc

tech: build/tech/tech.tcl
synth: build/synth/$(TOP).v
floorplan: build/flow/1_floorplan.odb
pdn: build/flow/2_pdn.odb
gpl: build/flow/3_gpl.odb
place: build/flow/3_place.odb

# Technology set-up
$(STAMPS)/tech.md5: flow_stamp_force
	$(call stamp,tech,tech/make_tech.tcl $(FLOW_HOME)/platforms/asap7/config.mk,$(MACROS))

build/tech/tech.tcl: $(STAMPS)/tech.md5
	$(call run_logged,tech,tclsh tech/make_tech.tcl build/tech $(MACROS))

# Synthesis
$(STAMPS)/synth.md5: flow_stamp_force | build/tech/tech.tcl
	$(call stamp,synth,flow/synth.tcl $(DESIGN_JSON) $(RTL) build/tech/tech.tcl,)

build/synth/$(TOP).v: $(STAMPS)/synth.md5
	$(call run_logged,synth,yosys -c flow/synth.tcl)

# Timing of the synthesized netlist without wires, outside the main chain
synth_timing: build/synth/$(TOP).v
	$(call run_logged,synth_timing,$(OPENROAD) flow/synth_timing.tcl)

# Floorplan, scan swap and pins
$(STAMPS)/floorplan.md5: flow_stamp_force | build/synth/$(TOP).v
	$(call stamp,floorplan,flow/floorplan.tcl flow/outline.tcl flow/setup.tcl flow/block.tcl flow/layer_rc.tcl $(FUNC_SDC) build/synth/$(TOP).v build/tech/tech.tcl,$(PLACE_GROWTH))

build/flow/1_floorplan.odb: $(STAMPS)/floorplan.md5
	$(call run_logged,floorplan,$(OPENROAD) flow/floorplan.tcl)

# Power grid
$(STAMPS)/pdn.md5: flow_stamp_force | build/flow/1_floorplan.odb
	$(call stamp,pdn,flow/pdn.tcl flow/rail_vias.tcl flow/setup.tcl flow/block.tcl flow/layer_rc.tcl build/flow/1_floorplan.odb,)

build/flow/2_pdn.odb: $(STAMPS)/pdn.md5
	$(call run_logged,pdn,$(OPENROAD) flow/pdn.tcl)

# Global placement and scan stitching
$(STAMPS)/gpl.md5: flow_stamp_force | build/flow/2_pdn.odb
	$(call stamp,gpl,flow/global_place.tcl flow/scan_stitch.tcl flow/setup.tcl flow/block.tcl flow/layer_rc.tcl $(FUNC_SDC) build/flow/2_pdn.odb,$(PLACE_DENSITY))

build/flow/3_gpl.odb: $(STAMPS)/gpl.md5
	$(call run_logged,global_place,$(OPENROAD) flow/global_place.tcl)

# Repair, legalization and the stage report
$(STAMPS)/place.md5: flow_stamp_force | build/flow/3_gpl.odb
	$(call stamp,place,flow/place.tcl flow/picture.py flow/setup.tcl flow/block.tcl flow/layer_rc.tcl $(FUNC_SDC) build/flow/3_gpl.odb,)

build/flow/3_place.odb: $(STAMPS)/place.md5
	@rm -f build/flow/place.margin
	$(call run_logged,place,$(OPENROAD) flow/place.tcl)
	$(call run_logged,picture,$(PYTHON_EXE) flow/picture.py build/flow/3_place.def build/flow/3_place.png)

# Floorplan and scan targets of a placed database (DB=build/flow/3_gpl.odb in CI)
DB ?= build/flow/3_place.odb

# Worst placed paths by unit, with their loss to wires, outside the main chain
paths: $(DB)
	$(call run_logged,paths,env DB=$(DB) $(OPENROAD) flow/path_report.tcl)

check_floorplan: $(DB)
	$(call run_logged,check_floorplan,env DB=$(DB) $(OPENROAD) checks/check_floorplan.tcl)

# The floorplan and flow checks on damaged copies of a placed database
#
# CASES names the cases to run, all of them when empty. CI runs the
# utilization case on the global placement.
CASES ?=
test_checks: $(DB)
	$(call run_logged,test_checks,tclsh checks/test_checks.tcl $(DB) $(CASES))

# Constraints that the stages from the clock tree on read
FLOW_SDC := constraints/flow.sdc constraints/clocks.sdc constraints/interfaces.sdc
VIEWS := build/views

# The margin gate on made-up records, outside CI: a met margin passes, a
# missed one and an unparsed line fail
.PHONY: test_margin_gate
test_margin_gate:
	@mkdir -p build/checks/margin_test
	@echo "74.9 70" > build/checks/margin_test/met.margin
	@echo "12.5 40" > build/checks/margin_test/missed.margin
	@echo "slack 12.5" > build/checks/margin_test/unparsed.margin
	@$(MAKE) --no-print-directory margin_case CASE=met MARGIN_CHECK=fail
	@! $(MAKE) --no-print-directory margin_case CASE=missed MARGIN_CHECK=fail
	@$(MAKE) --no-print-directory margin_case CASE=missed MARGIN_CHECK=warn
	@! $(MAKE) --no-print-directory margin_case CASE=unparsed MARGIN_CHECK=warn
	@! $(MAKE) --no-print-directory margin_case CASE=absent MARGIN_CHECK=warn
	@echo "check: margin gate passed a met margin and failed a missed margin, an unparsed line and a missing record"
.PHONY: margin_case
margin_case:
	$(call margin_gate,$(CASE),build/checks/margin_test/$(CASE).margin)

.PHONY: cts global_route route eco route_repair final views place_margin cts_margin global_route_margin finish_margin
place_margin: build/flow/3_place.odb
	$(call margin_gate,place,build/flow/place.margin)
cts_margin: build/flow/4_cts.odb
	$(call margin_gate,cts,build/flow/cts.margin)
global_route_margin: build/flow/5_grt.odb
	$(call margin_gate,global_route,build/flow/global_route.margin)
finish_margin: build/flow/6_final.odb
	$(call margin_gate,finish,build/flow/finish.margin)

cts: build/flow/4_cts.odb
global_route: build/flow/5_grt.odb
route: build/flow/5_route.odb
eco: build/flow/5_eco.odb
route_repair: build/flow/5_repair.odb
final: build/flow/6_final.gds
views: $(VIEWS)/$(TOP).gds

# Clock tree, then the post-tree repair in a session of its own
$(STAMPS)/cts.md5: flow_stamp_force | place_margin
	$(call stamp,cts,flow/cts.tcl flow/cts_repair.tcl flow/clock_pins.tcl flow/report.tcl flow/repair.tcl flow/setup.tcl flow/block.tcl flow/layer_rc.tcl $(DESIGN_JSON) $(FLOW_SDC) build/flow/3_place.odb,)

build/flow/4_cts.odb: $(STAMPS)/cts.md5
	@rm -f build/flow/cts.margin build/flow/4_cts_tree.odb
	$(call run_logged,cts,$(OPENROAD) flow/cts.tcl)
	$(call run_logged,cts_repair,$(OPENROAD) flow/cts_repair.tcl)

# Global route, repair and antennas
$(STAMPS)/global_route.md5: flow_stamp_force | cts_margin
	$(call stamp,global_route,flow/global_route.tcl flow/report.tcl flow/repair.tcl flow/setup.tcl flow/block.tcl flow/layer_rc.tcl $(FLOW_SDC) build/flow/4_cts.odb,)

build/flow/5_grt.odb: $(STAMPS)/global_route.md5
	@rm -f build/flow/global_route.margin
	$(call run_logged,global_route,$(OPENROAD) flow/global_route.tcl)

# Detailed route, the block's one full route
$(STAMPS)/route.md5: flow_stamp_force | global_route_margin
	$(call stamp,route,flow/detail_route.tcl flow/setup.tcl flow/block.tcl flow/layer_rc.tcl build/flow/5_grt.odb,$(ROUTE_CORES))

build/flow/5_route.odb: $(STAMPS)/route.md5
	$(call run_logged,detail_route,env NUM_CORES=$(ROUTE_CORES) openroad -no_init -no_splash -threads $(ROUTE_CORES) -exit flow/detail_route.tcl)

# Timing and electrical ECO on the routed block, with extracted parasitics
#
# It extracts in a session of its own and routes again, on the router's
# threads, only the nets that it touched.
$(STAMPS)/eco.md5: flow_stamp_force | build/flow/5_route.odb
	$(call stamp,eco,flow/eco.tcl flow/report.tcl flow/repair.tcl flow/setup.tcl flow/block.tcl flow/layer_rc.tcl $(FLOW_SDC) build/flow/5_route.odb,$(ROUTE_CORES))

build/flow/5_eco.odb: $(STAMPS)/eco.md5
	@rm -f build/flow/5_eco_before.spef
	$(call run_logged,eco_extract,env ECO_PHASE=extract $(OPENROAD) flow/eco.tcl)
	$(call run_logged,eco,env NUM_CORES=$(ROUTE_CORES) openroad -no_init -no_splash -threads $(ROUTE_CORES) -exit flow/eco.tcl)

# Repair of the router violations and of the slew and capacitance
# violations that the ECO's route left, on the router's threads
$(STAMPS)/route_repair.md5: flow_stamp_force | build/flow/5_eco.odb
	$(call stamp,route_repair,flow/route_repair.tcl flow/repair.tcl flow/setup.tcl flow/block.tcl flow/layer_rc.tcl $(FLOW_SDC) build/flow/5_eco.odb build/flow/5_eco_drc.rpt build/flow/5_eco_after.spef,$(ROUTE_CORES))

build/flow/5_repair.odb: $(STAMPS)/route_repair.md5
	$(call run_logged,route_repair,env NUM_CORES=$(ROUTE_CORES) openroad -no_init -no_splash -threads $(ROUTE_CORES) -exit flow/route_repair.tcl)

# Fill, extraction and final timing
$(STAMPS)/finish.md5: flow_stamp_force | build/flow/5_repair.odb
	$(call stamp,finish,flow/finish.tcl flow/report.tcl flow/setup.tcl flow/block.tcl flow/layer_rc.tcl $(FLOW_SDC) build/flow/5_repair.odb,)

build/flow/6_final.odb: $(STAMPS)/finish.md5
	@rm -f build/flow/finish.margin
	$(call run_logged,finish,$(OPENROAD) flow/finish.tcl)

# GDS and the layout picture
$(STAMPS)/stream.md5: flow_stamp_force | finish_margin
	$(call stamp,stream,flow/stream.py flow/picture.py build/flow/6_final.def,)

build/flow/6_final.gds: $(STAMPS)/stream.md5
	$(call run_logged,stream,$(PYTHON_EXE) flow/stream.py build/flow/6_final.def $(TOP) $@)
	$(call run_logged,picture,$(PYTHON_EXE) flow/picture.py build/flow/6_final.def build/flow/6_final.png)

# RC correlation of the global-route estimate with extraction, outside the chain
.PHONY: rc_correlation
rc_correlation: build/flow/5_route.odb
	$(call run_logged,rc_estimate,env RC_PHASE=estimate $(OPENROAD) flow/rc_correlation.tcl)
	$(call run_logged,rc_extract,env RC_PHASE=extract $(OPENROAD) flow/rc_correlation.tcl)

# Misses of the RC correlation by cause, from its records
.PHONY: rc_causes
rc_causes:
	$(PYTHON_EXE) flow/rc_causes.py build/flow/rc build/flow/rc_causes.rpt "$(or $(RC_RUN),this run)"

# Per-layer RC fitted to rc_correlation's extraction, written into the flow
#
# RC_RUN names the run whose build/flow/rc the fit reads.
.PHONY: rc_fit
rc_fit:
	@test -n "$(RC_RUN)" || { echo "rc_fit: set RC_RUN to the run's name"; exit 1; }
	$(PYTHON_EXE) flow/rc_fit.py build/flow/rc flow/layer_rc.tcl runs/rc_fit_$(RC_RUN).txt $(RC_RUN) \
	  $(FLOW_HOME)/platforms/asap7/setRC.tcl $(wildcard flow/layer_rc.tcl)

# Hand-off views, one OpenROAD session a corner
$(STAMPS)/views.md5: flow_stamp_force | build/flow/6_final.gds
	$(call stamp,views,flow/views.tcl constraints/func.sdc constraints/clocks.sdc constraints/interfaces.sdc build/flow/6_final.odb build/flow/6_final.spef build/flow/6_final.gds,)

$(VIEWS)/$(TOP).gds: $(STAMPS)/views.md5
	$(call run_logged,views_ss,env VIEW=SS $(OPENROAD) flow/views.tcl)
	$(call run_logged,views_ff,env VIEW=FF $(OPENROAD) flow/views.tcl)
	$(call run_logged,views_physical,env VIEW=physical $(OPENROAD) flow/views.tcl)
	cp build/flow/6_final.gds $@

# Copy the abstract and the timing models of a signed-off run into views/
.PHONY: release_views
release_views: $(VIEWS)/$(TOP).gds
	@mkdir -p views
	cp $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_SS.lib $(VIEWS)/$(TOP)_FF.lib views/

# Bump feed points for static IR drop, from the power grid
.PHONY: bumps
bumps: build/flow/2_pdn.odb
	$(call run_logged,bumps,env DB=build/flow/2_pdn.odb OUT=signoff/rebuild_engine.power.toml $(OPENROAD) flow/bumps.tcl)
