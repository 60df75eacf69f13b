FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
THREADS ?= 6

export FLOW_HOME THREADS
export KIT_LIB := build/kit/lib
export TMPDIR := /tmp

.DELETE_ON_ERROR:
.PHONY: FORCE flow-lane flow-top ci-lane-gpl check-floorplan check-floorplan-cases check-floorplan-top check-floorplan-top-cases picture-routed
FORCE:

DESIGN_JSON_drv_lane ?= designs/drv_lane.json
DESIGN_JSON_drv_top ?= designs/drv_top.json
SDC_drv_lane ?= sdc/drv_lane.flow.sdc
SDC_drv_top ?= sdc/drv_top.flow.sdc
LEVEL_drv_lane := lane
LEVEL_drv_top := top
BLACK_BOXES_drv_top := drv_lane
BLOCK_LIBS_drv_top := build/drv_lane/views/drv_lane.lib
LANE_LEF := build/drv_lane/views/drv_lane.lef
LANE_LIBS := build/drv_lane/views/drv_lane_slow.lib build/drv_lane/views/drv_lane_fast.lib

# the eco reads these parasitics (CORNER.spef) where they are named, else it extracts its own
ECO_PARASITICS_drv_lane ?=
ECO_PARASITICS_drv_top ?=

rtl_files = $(shell $(PYTHON) flow/signature.py --files $(DESIGN_JSON_$(1)) 2>/dev/null)

# run-time copy of the kit's Liberty, unzipped for abc
build/kit/lib/.done:
	mkdir -p build/kit/lib
	for file in $(FLOW_HOME)/platforms/asap7/lib/NLDM/*.lib*; do \
	  case $$file in *.gz) gunzip -c $$file > build/kit/lib/$$(basename $$file .gz) ;; *) cp $$file build/kit/lib/ ;; esac; \
	done
	touch $@

# stage inputs besides the previous stage
common_inputs := flow/signature.py flow/common.tcl
synth_inputs = flow/synth.tcl flow/abc.script flow/settings/synth.tcl $(wildcard flow/cells/*.v) \
  $(DESIGN_JSON_$(1)) $(call rtl_files,$(1)) BLACK_BOXES=$(BLACK_BOXES_$(1))
constraints = $(SDC_$(1)) $(wildcard sdc/$(1).tcl)
floorplan_inputs = $(common_inputs) flow/floorplan_$(LEVEL_$(1)).tcl flow/settings/floorplan.tcl  \
  $(wildcard flow/pins/*) $(constraints)
pdn_inputs = $(common_inputs) flow/pdn_$(LEVEL_$(1)).tcl $(wildcard flow/pdn_$(LEVEL_$(1))_grid.tcl) flow/settings/pdn.tcl flow/settings/floorplan.tcl 
scan_inputs = $(common_inputs) flow/scan.tcl
gpl_inputs = $(common_inputs) flow/repair.tcl flow/settings/synth.tcl flow/place.tcl flow/scan_stitch.tcl flow/settings/place.tcl flow/settings/layers.tcl $(constraints)
dpl_inputs = $(common_inputs) flow/repair.tcl flow/settings/synth.tcl flow/detail_place.tcl flow/settings/layers.tcl $(constraints)
cts_inputs = $(common_inputs) flow/repair.tcl flow/settings/synth.tcl flow/cts.tcl flow/fclk_window.tcl flow/settings/cts.tcl flow/settings/layers.tcl $(constraints)
grt_inputs = $(common_inputs) flow/repair.tcl flow/settings/synth.tcl flow/global_route.tcl flow/settings/route.tcl flow/settings/layers.tcl $(constraints)
drt_inputs = $(common_inputs) flow/detail_route.tcl flow/settings/route.tcl flow/settings/layers.tcl
final_inputs = $(common_inputs) flow/final.tcl flow/gds.py flow/settings/final.tcl
eco_inputs = $(common_inputs) flow/repair.tcl flow/settings/synth.tcl flow/eco.tcl flow/extract.tcl flow/window_trim.tcl flow/final.tcl flow/gds.py flow/settings/final.tcl \
  flow/settings/cts.tcl flow/settings/route.tcl flow/settings/eco.tcl flow/settings/layers.tcl $(constraints) ECO_PARASITICS=$(ECO_PARASITICS_$(1))
split_inputs = $(common_inputs) flow/repair.tcl flow/slew_split.tcl flow/eco.tcl flow/extract.tcl flow/final.tcl flow/gds.py \
  flow/settings/final.tcl flow/settings/route.tcl flow/settings/eco.tcl flow/settings/split.tcl flow/settings/layers.tcl $(constraints)
# the close stage also reads the lane's routed netlist and its views' parasitics, for its flat hold sessions
close_inputs = $(common_inputs) flow/repair.tcl flow/close.tcl flow/close_flat.tcl flow/eco.tcl flow/extract.tcl flow/final.tcl \
  flow/gds.py flow/settings/final.tcl flow/settings/route.tcl flow/settings/eco.tcl flow/settings/cts.tcl flow/settings/close.tcl \
  flow/settings/synth.tcl flow/settings/layers.tcl $(constraints) sdc/$(1).func.sdc sdc/$(1).shift.sdc \
  checks/flat_timing_lanes.sdc build/drv_lane/final.v $(foreach role,slow fast typical,build/drv_lane/views/drv_lane.$(role).spef)
# the lane's views come from its routed database; LANE_VIEWS_FROM=placed writes them from the placed lane
# with a throwaway tree, so that the top can be placed without routing the lane (CI)
LANE_VIEWS_FROM ?= routed
ifeq ($(LANE_VIEWS_FROM),placed)
views_inputs = $(common_inputs) flow/views_placed.tcl flow/forwarded_arcs.tcl flow/forwarded_arcs.py $(constraints)
views_follows = $(call sig,drv_lane,dpl)
views_source = build/drv_lane/6_dpl.odb
views_script = views_placed
else
views_inputs = $(common_inputs) flow/views.tcl flow/forwarded_arcs.tcl flow/forwarded_arcs.py $(constraints)
views_follows = $(call sig,drv_lane,split)
views_source = build/drv_lane/11_split.odb
views_script = views
endif

stage_env = DESIGN=$(1) OUT_DIR=build/$(1) SDC=$(SDC_$(1)) BLOCK_LIBS="$(BLOCK_LIBS_$(1))" LANE_LEF=$(LANE_LEF) ECO_PARASITICS="$(ECO_PARASITICS_$(1))" \
  RTL_FILES="$(call rtl_files,$(1))" BLACK_BOXES="$(BLACK_BOXES_$(1))"

# a level's own settings (flow/settings/LEVEL/NAME.tcl), which the settings procedure sources after the
# common NAME.tcl: a stage follows those of the common files among its inputs, and the later stages follow
# them through its signature
level_settings = $(wildcard $(patsubst flow/settings/%,flow/settings/$(1)/%,$(filter flow/settings/%.tcl,$(call $(2)_inputs,$(1)))))

# stage rule: design, stage, signatures it follows, output, output it follows, command; the output is touched
# once the command ends well, since a stage that changes nothing copies its input, and a copy keeps the input's
# date, older than the stage's signature
define stage
build/$(1)/sig/$(2).sig: FORCE $(3)
	@$(PYTHON) flow/signature.py $$@ $(3) -- $$(call $(2)_inputs,$(1)) $$(call level_settings,$(1),$(2))

build/$(1)/$(4): build/$(1)/sig/$(2).sig | $(5)
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@echo "$(1) $(2)"
	@start=$$$$(date +%s); \
	$(call stage_env,$(1)) $(6) > build/$(1)/logs/$(2).log 2>&1 \
	  || { tail -n 30 build/$(1)/logs/$(2).log; exit 1; }; \
	touch build/$(1)/$(4); \
	echo "$(2) $$$$(( $$$$(date +%s) - start )) s" >> build/$(1)/reports/runtime.txt
endef

yosys_run = $(YOSYS) -c flow/synth.tcl
openroad_run = $(OPENROAD) -no_init -exit -threads $(THREADS) flow/$(1).tcl

sig = build/$(1)/sig/$(2).sig

$(eval $(call stage,drv_lane,synth,,1_synth.v,build/kit/lib/.done,$(yosys_run)))
$(eval $(call stage,drv_lane,floorplan,$(call sig,drv_lane,synth),2_floorplan.odb,build/drv_lane/1_synth.v,$(call openroad_run,floorplan_lane)))
$(eval $(call stage,drv_lane,pdn,$(call sig,drv_lane,floorplan),3_pdn.odb,build/drv_lane/2_floorplan.odb,$(call openroad_run,pdn_lane)))
$(eval $(call stage,drv_lane,scan,$(call sig,drv_lane,pdn),4_scan.odb,build/drv_lane/3_pdn.odb,$(call openroad_run,scan)))
$(eval $(call stage,drv_lane,gpl,$(call sig,drv_lane,scan),5_gpl.odb,build/drv_lane/4_scan.odb,$(call openroad_run,place)))
$(eval $(call stage,drv_lane,dpl,$(call sig,drv_lane,gpl),6_dpl.odb,build/drv_lane/5_gpl.odb,$(call openroad_run,detail_place)))
$(eval $(call stage,drv_lane,cts,$(call sig,drv_lane,dpl),7_cts.odb,build/drv_lane/6_dpl.odb,$(call openroad_run,cts)))
$(eval $(call stage,drv_lane,grt,$(call sig,drv_lane,cts),8_grt.odb,build/drv_lane/7_cts.odb,$(call openroad_run,global_route)))
$(eval $(call stage,drv_lane,drt,$(call sig,drv_lane,grt),9_drt.odb,build/drv_lane/8_grt.odb,$(call openroad_run,detail_route)))
$(eval $(call stage,drv_lane,final,$(call sig,drv_lane,drt),final.gds,build/drv_lane/9_drt.odb,$(call openroad_run,final)))
$(eval $(call stage,drv_lane,eco,$(call sig,drv_lane,final),10_eco.odb,build/drv_lane/final.gds,$(call openroad_run,eco)))
$(eval $(call stage,drv_lane,split,$(call sig,drv_lane,eco),11_split.odb,build/drv_lane/10_eco.odb,$(call openroad_run,slew_split)))
$(eval $(call stage,drv_lane,views,$(views_follows),views/drv_lane.lef,$(views_source),$(call openroad_run,$(views_script))))

# the top places the lane by its abstract, so the lane's views come first; the top's stages follow the
# content of the views they read, the floorplan the abstract and the clock tree the timing views, so that
# a lane change that leaves them as they were does not rebuild the top
$(LANE_LIBS): $(LANE_LEF) ;

$(eval $(call stage,drv_top,synth,,1_synth.v,build/kit/lib/.done,$(yosys_run)))
$(eval $(call stage,drv_top,floorplan,$(call sig,drv_top,synth) $(LANE_LEF),2_floorplan.odb,build/drv_top/1_synth.v,$(call openroad_run,floorplan_top)))
$(eval $(call stage,drv_top,pdn,$(call sig,drv_top,floorplan),3_pdn.odb,build/drv_top/2_floorplan.odb,$(call openroad_run,pdn_top)))
$(eval $(call stage,drv_top,scan,$(call sig,drv_top,pdn),4_scan.odb,build/drv_top/3_pdn.odb,$(call openroad_run,scan)))
$(eval $(call stage,drv_top,gpl,$(call sig,drv_top,scan),5_gpl.odb,build/drv_top/4_scan.odb,$(call openroad_run,place)))
$(eval $(call stage,drv_top,dpl,$(call sig,drv_top,gpl),6_dpl.odb,build/drv_top/5_gpl.odb,$(call openroad_run,detail_place)))
$(eval $(call stage,drv_top,cts,$(call sig,drv_top,dpl) $(LANE_LIBS),7_cts.odb,build/drv_top/6_dpl.odb,$(call openroad_run,cts)))
$(eval $(call stage,drv_top,grt,$(call sig,drv_top,cts),8_grt.odb,build/drv_top/7_cts.odb,$(call openroad_run,global_route)))
$(eval $(call stage,drv_top,drt,$(call sig,drv_top,grt),9_drt.odb,build/drv_top/8_grt.odb,$(call openroad_run,detail_route)))
$(eval $(call stage,drv_top,final,$(call sig,drv_top,drt),final.gds,build/drv_top/9_drt.odb,$(call openroad_run,final)))
$(eval $(call stage,drv_top,eco,$(call sig,drv_top,final),10_eco.odb,build/drv_top/final.gds,$(call openroad_run,eco)))
$(eval $(call stage,drv_top,split,$(call sig,drv_top,eco),11_split.odb,build/drv_top/10_eco.odb,$(call openroad_run,slew_split)))
# the top's last misses on its routed database, judged as sign-off judges them (flow/close.tcl)
$(eval $(call stage,drv_top,close,$(call sig,drv_top,split),12_close.odb,build/drv_top/11_split.odb,$(call openroad_run,close)))

flow-lane: build/drv_lane/11_split.odb build/drv_lane/views/drv_lane.lef
flow-top: build/drv_top/12_close.odb signoff/drv_top.sources.toml

# floorplan and scan targets of every placed level
check_targets = ODB=build/$(1)/$(2).odb SYNTH_STAT=build/$(1)/reports/synth_stat.txt LEGALIZED=$(3) \
  $(OPENROAD) -no_init -exit checks/floorplan_targets.tcl

check-floorplan: build/drv_lane/5_gpl.odb
	$(call check_targets,drv_lane,5_gpl,0)
	@if [ -f build/drv_lane/6_dpl.odb ]; then $(call check_targets,drv_lane,6_dpl,1); fi
	@if [ -f build/drv_top/6_dpl.odb ]; then $(call check_targets,drv_top,6_dpl,1); fi

# each bad input must fail the check
check-floorplan-cases: build/drv_lane/5_gpl.odb
	@for settings in tests/cases/floorplan_*.tcl; do \
	  case $$settings in */floorplan_top_*) continue ;; esac; \
	  log=build/drv_lane/logs/$$(basename $$settings .tcl).log; \
	  if OVERRIDE=$$settings $(call check_targets,drv_lane,5_gpl,0) > $$log 2>&1; then \
	    echo "$$settings: passed a bad input"; exit 1; \
	  else echo "$$settings: failed as it must"; grep FAIL $$log; fi; \
	done

ci-lane-gpl: build/drv_lane/5_gpl.odb check-floorplan check-floorplan-cases

# the top's targets on the global placement that CI builds; known misses pass only while signoff/pending
# lists them, and cells in the channels are judged only on the legalized top (check-floorplan)
check-floorplan-top: build/drv_top/5_gpl.odb
	$(call check_targets,drv_top,5_gpl,0)

# each bad input of the top must fail the check on the line that its '# fails:' comment names, where the
# top's own input passes
check-floorplan-top-cases: check-floorplan-top
	@status=0; \
	for settings in tests/cases/floorplan_top_*.tcl; do \
	  expected="$$(sed -n 's/^# fails: //p' $$settings | head -n 1)"; \
	  log=build/drv_top/logs/$$(basename $$settings .tcl).log; \
	  if [ -z "$$expected" ]; then \
	    echo "$$settings: names no failing line"; status=1; \
	  elif OVERRIDE=$$settings $(call check_targets,drv_top,5_gpl,0) > $$log 2>&1; then \
	    echo "$$settings: passed a bad input"; status=1; \
	  elif ! grep '^FAIL: ' $$log | grep -q -F -- "$$expected"; then \
	    echo "$$settings: failed, but not on '$$expected' (see $$log)"; tail -n 5 $$log; status=1; \
	  else \
	    echo "$$settings: failed as it must"; grep '^FAIL: ' $$log; \
	  fi; \
	done; \
	exit $$status

# feed points of the chip's M9 for the top's sign-off, committed beside its configuration
signoff/drv_top.sources.toml: build/drv_top/3_pdn.odb flow/power_sources.tcl flow/settings/pdn.tcl $(wildcard flow/settings/drv_top/pdn.tcl)
	ODB=$< TOML=$@ $(OPENROAD) -no_init -exit flow/power_sources.tcl

# routing layers of the lane's GDS, committed under runs/
# layout picture of a level's GDS as it stands, committed under runs/; it builds nothing first
PICTURE_ROUTED_LEVEL ?= drv_lane
PICTURE_ROUTED_WIDTH ?= $(if $(filter drv_top,$(PICTURE_ROUTED_LEVEL)),800,480)
picture-routed:
	test -f build/$(PICTURE_ROUTED_LEVEL)/final.gds
	$${PYTHON_EXE:-python3} flow/picture_gds.py build/$(PICTURE_ROUTED_LEVEL)/final.gds runs/$(PICTURE_ROUTED_LEVEL)_routed.png $(PICTURE_ROUTED_WIDTH)
