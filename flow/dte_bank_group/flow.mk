# Bank-group physical flow

# GRADE names the speed grade: 1100 (the default) for release 1.0 at 1,100 MHz,
# whose folders keep their names, or 4800 for DDR5-4800 at 1,200 MHz;
# each grade has its own constraints, settings and build folder, and every
# grade lays out the same synthesized netlist.
GRADE ?= 1100
GRADE_SUFFIX := $(if $(filter-out 1100,$(GRADE)),_$(GRADE))
BG_FLOW := flow/dte_bank_group
BG_OUT := build/dte_bank_group$(GRADE_SUFFIX)
BG_NETLIST ?= build/dte_bank_group/synth.v
BG_SDC ?= constraints/dte_bank_group$(GRADE_SUFFIX).func.sdc
BG_SHIFT_SDC ?= constraints/dte_bank_group$(GRADE_SUFFIX).shift.sdc
VIEW_MODES := func shift
BG_SETTINGS ?= $(BG_FLOW)/settings$(GRADE_SUFFIX).tcl
# A grade's settings file sources the 1.0 settings, which its stamps also hash
BG_SETTING_FILES := $(BG_SETTINGS) $(if $(GRADE_SUFFIX),$(BG_FLOW)/settings.tcl)
BG_CORNERS := SS FF TT
BG_COMMON := flow/common/checks.tcl flow/common/scan.tcl flow/common/timing.tcl
BG_CELL_GDS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
BG_LEFS = $(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a \
  asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(lef).lef)

BG_ENV = BG_SETTINGS=$(BG_SETTINGS) BG_NETLIST=$(BG_NETLIST) BG_SDC=$(BG_SDC) BG_RESULTS=$(BG_OUT)

# Settings that every stage stamp records
BG_STAMP_SETTINGS = --set "router=$$($(PNR) -version 2>/dev/null)" --set "threads=4" \
  --set "netlist=$(BG_NETLIST)" --set "sdc=$(BG_SDC)" --set "settings=$(BG_SETTINGS)"

.PHONY: floorplan-bg place-bg abstract-bg image-bg cts-bg route-bg finish-bg views-bg

floorplan-bg: $(BG_OUT)/1_floorplan.odb
place-bg: $(BG_OUT)/3_place.odb
abstract-bg: $(BG_OUT)/abstract/dte_bank_group.lef
image-bg: $(BG_OUT)/dte_bank_group.png
cts-bg: $(BG_OUT)/4_cts.odb
route-bg: $(BG_OUT)/5_route.odb
finish-bg: $(BG_OUT)/6_final.gds
views-bg: $(BG_OUT)/views/dte_bank_group.lef

# Stage input stamps, which change only with the content of the inputs
$(BG_OUT)/stamps/1_floorplan.inputs: $(BG_NETLIST) FORCE
	@scripts/stage_inputs.sh $@ $(BG_STAMP_SETTINGS) $(BG_NETLIST) $(BG_SDC) /opt/signoff/sdc.tcl \
	  $(BG_SETTING_FILES) $(BG_FLOW)/1_floorplan.tcl $(BG_COMMON) tools/tools.mk

$(BG_OUT)/stamps/3_place.inputs: $(BG_OUT)/1_floorplan.odb FORCE
	@scripts/stage_inputs.sh $@ $(BG_STAMP_SETTINGS) $(BG_OUT)/1_floorplan.odb $(BG_SDC) /opt/signoff/sdc.tcl \
	  $(BG_SETTING_FILES) $(BG_FLOW)/3_place.tcl $(BG_COMMON) tools/tools.mk

$(BG_OUT)/stamps/abstract.inputs: $(BG_OUT)/3_place.odb FORCE
	@scripts/stage_inputs.sh $@ $(BG_STAMP_SETTINGS) $(BG_OUT)/3_place.odb $(BG_SDC) /opt/signoff/sdc.tcl \
	  $(BG_SETTING_FILES) $(BG_FLOW)/abstract.tcl tools/tools.mk

$(BG_OUT)/stamps/4_cts.inputs: $(BG_OUT)/3_place.odb FORCE
	@scripts/stage_inputs.sh $@ $(BG_STAMP_SETTINGS) $(BG_OUT)/3_place.odb $(BG_SDC) /opt/signoff/sdc.tcl \
	  $(BG_SETTING_FILES) $(BG_FLOW)/4_cts.tcl $(BG_COMMON) tools/tools.mk

$(BG_OUT)/stamps/5_route.inputs: $(BG_OUT)/4_cts.odb FORCE
	@scripts/stage_inputs.sh $@ $(BG_STAMP_SETTINGS) $(BG_OUT)/4_cts.odb $(BG_SDC) /opt/signoff/sdc.tcl \
	  $(BG_SETTING_FILES) $(BG_FLOW)/5_route.tcl $(BG_COMMON) tools/tools.mk

$(BG_OUT)/stamps/6_finish.inputs: $(BG_OUT)/5_route.odb FORCE
	@scripts/stage_inputs.sh $@ $(BG_STAMP_SETTINGS) $(BG_OUT)/5_route.odb $(BG_SDC) /opt/signoff/sdc.tcl \
	  $(BG_SETTING_FILES) $(BG_FLOW)/6_finish.tcl flow/common/gds_merge.py $(BG_COMMON) tools/tools.mk

$(BG_OUT)/stamps/views.inputs: $(BG_OUT)/6_final.odb FORCE
	@scripts/stage_inputs.sh $@ $(BG_STAMP_SETTINGS) $(BG_OUT)/6_final.odb $(BG_OUT)/6_final.gds $(BG_SDC) \
	  $(BG_SHIFT_SDC) /opt/signoff/sdc.tcl $(BG_SETTING_FILES) $(BG_FLOW)/views.tcl tools/tools.mk

# Threads are pinned so that runs repeat exactly
$(BG_OUT)/1_floorplan.odb $(BG_OUT)/3_place.odb $(BG_OUT)/abstract/dte_bank_group.lef: THREADS = 4
$(BG_OUT)/4_cts.odb $(BG_OUT)/5_route.odb $(BG_OUT)/6_final.gds $(BG_OUT)/views/dte_bank_group.lef: THREADS = 4

# Floorplan with scan flops, SRAMs, taps, pins and grid
$(BG_OUT)/1_floorplan.odb: $(BG_OUT)/stamps/1_floorplan.inputs
	@mkdir -p $(BG_OUT)/logs
	@echo "Floorplan of dte_bank_group from $(BG_NETLIST)"
	$(BG_ENV) $(PNR_RUN) -log $(BG_OUT)/logs/1_floorplan.log $(BG_FLOW)/1_floorplan.tcl
	@cat $(BG_OUT)/reports/1_floorplan.rpt

# Placement with scan stitching and design repair
$(BG_OUT)/3_place.odb: $(BG_OUT)/stamps/3_place.inputs
	@mkdir -p $(BG_OUT)/logs
	@echo "Placement of dte_bank_group"
	$(BG_ENV) $(PNR_RUN) -log $(BG_OUT)/logs/3_place.log $(BG_FLOW)/3_place.tcl
	@cat $(BG_OUT)/reports/3_place.rpt

# Abstract and one timing model per corner, each corner in a session of its own
$(BG_OUT)/abstract/dte_bank_group.lef: $(BG_OUT)/stamps/abstract.inputs
	@mkdir -p $(BG_OUT)/logs
	@set -e; for corner in $(BG_CORNERS); do \
	  echo "Views of dte_bank_group at $$corner"; \
	  $(BG_ENV) BG_CORNER=$$corner $(PNR_RUN) -log $(BG_OUT)/logs/abstract_$$corner.log $(BG_FLOW)/abstract.tcl; \
	done

# Picture of the placed design
$(BG_OUT)/dte_bank_group.png: $(BG_OUT)/3_place.odb flow/common/layout_image.tcl
	@mkdir -p $(BG_OUT)/logs
	@echo "Picture of dte_bank_group"
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(BG_LEFS)" IMAGE_DEF=$(abspath $(BG_OUT)/3_place.def) IMAGE_PNG=$(abspath $@) \
	  openroad -no_init -no_splash -exit flow/common/layout_image.tcl > $(BG_OUT)/logs/image.log 2>&1

# Clock tree with the SRAMs on the register tree, and repair at both corners
$(BG_OUT)/4_cts.odb: $(BG_OUT)/stamps/4_cts.inputs
	@mkdir -p $(BG_OUT)/logs
	@echo "Clock tree of dte_bank_group"
	$(BG_ENV) $(PNR_RUN) -log $(BG_OUT)/logs/4_cts.log $(BG_FLOW)/4_cts.tcl
	@cat $(BG_OUT)/reports/4_cts.rpt

# Global and detailed routing
$(BG_OUT)/5_route.odb: $(BG_OUT)/stamps/5_route.inputs
	@mkdir -p $(BG_OUT)/logs
	@echo "Routing of dte_bank_group"
	$(BG_ENV) $(PNR_RUN) -log $(BG_OUT)/logs/5_route.log $(BG_FLOW)/5_route.tcl
	@cat $(BG_OUT)/reports/5_route.rpt

# Fill, final checks, netlist, DEF and GDS with the kit's cells
$(BG_OUT)/6_final.gds: $(BG_OUT)/stamps/6_finish.inputs
	@mkdir -p $(BG_OUT)/logs
	@echo "Finish of dte_bank_group"
	$(BG_ENV) $(PNR_RUN) -log $(BG_OUT)/logs/6_finish.log $(BG_FLOW)/6_finish.tcl
	@cat $(BG_OUT)/reports/6_finish.rpt
	@echo "GDS of dte_bank_group"
	klayout -zz -r flow/common/gds_merge.py -rd in_def=$(BG_OUT)/6_final.def -rd out_gds=$@ \
	  -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd lef_files="$(BG_LEFS)" \
	  -rd cell_gds="$(BG_CELL_GDS)" > $(BG_OUT)/logs/6_gds.log 2>&1 \
	  || { tail -n 20 $(BG_OUT)/logs/6_gds.log; exit 1; }
	@tail -n 3 $(BG_OUT)/logs/6_gds.log

$(BG_OUT)/6_final.odb: $(BG_OUT)/6_final.gds

# Hand-off views of the routed block, each corner and mode in a session of its own
$(BG_OUT)/views/dte_bank_group.lef: $(BG_OUT)/stamps/views.inputs
	@mkdir -p $(BG_OUT)/logs
	@rm -rf $(BG_OUT)/views
	@set -e; for corner in $(BG_CORNERS); do \
	  echo "Routed views of dte_bank_group at $$corner"; \
	  $(BG_ENV) BG_CORNER=$$corner $(PNR_RUN) -log $(BG_OUT)/logs/views_$$corner.log $(BG_FLOW)/views.tcl; \
	  for mode in $(VIEW_MODES); do \
	    $(BG_ENV) BG_CORNER=$$corner VIEW_MODE=$$mode $(PNR_RUN) -log $(BG_OUT)/logs/views_$${mode}_$$corner.log \
	      $(BG_FLOW)/views.tcl; \
	  done; \
	done
	cp $(BG_OUT)/6_final.gds $(BG_OUT)/views/dte_bank_group.gds
