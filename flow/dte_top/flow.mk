# Top flow

ifndef PNR_RUN
include tools/tools.mk
endif

BUILD ?= build
PLATFORM ?= $(FLOW_HOME)/platforms/asap7
# GRADE names the speed grade: 1100 (the default) for release 1.0 at 1,100 MHz,
# whose folders keep their names, or 4800 for DDR5-4800 at 1,200 MHz;
# each grade has its own constraints, settings and build folder, and lays out
# the same synthesized netlist on its own grade's partition.
GRADE ?= 1100
GRADE_SUFFIX := $(if $(filter-out 1100,$(GRADE)),_$(GRADE))
TOP_FLOW := flow/dte_top
TOP_OUT := $(BUILD)/dte_top$(GRADE_SUFFIX)
TOP_NETLIST ?= $(BUILD)/dte_top/synth.v
TOP_SDC ?= constraints/dte_top$(GRADE_SUFFIX).func.sdc
TOP_SHIFT_SDC ?= constraints/dte_top$(GRADE_SUFFIX).shift.sdc
# A grade's own settings, which the flow reads after settings.tcl
TOP_GRADE_SETTINGS := $(if $(GRADE_SUFFIX),$(TOP_FLOW)/settings$(GRADE_SUFFIX).tcl)
TOP_VIEW_MODES := func shift
PARTITION_ABSTRACT ?= $(BUILD)/dte_bank_group$(GRADE_SUFFIX)/views
PARTITION_LEF ?= $(PARTITION_ABSTRACT)/dte_bank_group.lef
# The layout times the partition at the slow corner by its budget view: the
# partition's view with each budgeted port's late arc set from its budget (see
# scripts/budget_view.py), so that timing repair holds the top's side of every
# partition pin to the partition's port budgets, the grade's listed misses to
# their allowed overrun. Sign-off, the flat checks and the top's own views
# read the partition's real views.
PARTITION_REAL_LIB ?= $(PARTITION_ABSTRACT)/dte_bank_group_ss.lib
PARTITION_BUDGET_SDC ?= constraints/dte_bank_group$(GRADE_SUFFIX).func.sdc
PARTITION_BUDGET_MISSES ?= $(wildcard scripts/flat_timing/misses_$(GRADE).txt)
# The reference register's latency is read at the clock slew that the tree
# gives the partition pins (about 40 ps at the slow corner). Each budget keeps
# a margin of 10 ps, since on layout mend-5 the budget view read up to 8.4 ps
# more slack than the flat budget check at an output group (bd_req_ready at
# DDR5-4800) and up to 51 ps less at an input group (scan_in*).
PARTITION_BUDGET_CLOCK_SLEW ?= 40
PARTITION_BUDGET_MARGIN ?= 10
PARTITION_LIB ?= $(TOP_OUT)/budget/dte_bank_group_ss.lib
PARTITION_FAST_LIB ?= $(PARTITION_ABSTRACT)/dte_bank_group_ff.lib
PARTITION_GDS ?= $(BUILD)/dte_bank_group$(GRADE_SUFFIX)/6_final.gds
PARTITION_VIEWS ?= $(PARTITION_ABSTRACT)
PARTITION_VIEW_LIBS = $(foreach corner,ss ff tt,$(PARTITION_VIEWS)/dte_bank_group_$(corner).lib)
TOP_CORNERS := SS FF TT
TOP_COMMON := $(TOP_FLOW)/settings.tcl $(TOP_GRADE_SETTINGS) $(TOP_FLOW)/grid.tcl flow/common/checks.tcl flow/common/scan.tcl tools/tools.mk

TOP_ENV = PLATFORM_DIR=$(PLATFORM) RESULTS_DIR=$(TOP_OUT) TOP_NETLIST=$(TOP_NETLIST) \
	TOP_SDC=$(TOP_SDC) PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIB=$(PARTITION_LIB) \
	PARTITION_FAST_LIB=$(PARTITION_FAST_LIB) $(if $(GRADE_SUFFIX),TOP_GRADE_SETTINGS=$(TOP_GRADE_SETTINGS))
TOP_BACKEND := $(TOP_COMMON) $(TOP_FLOW)/timing.tcl

.PHONY: floorplan-top place-top cts-top route-top eco-top finish-top gds-top ir-top views-top picture-top check-floorplan top-stamp-always

floorplan-top: $(TOP_OUT)/1_floorplan.odb
place-top: $(TOP_OUT)/3_place.odb $(TOP_OUT)/3_place.png
cts-top: $(TOP_OUT)/4_cts.odb
route-top: $(TOP_OUT)/5_route.odb
eco-top: $(TOP_OUT)/5_eco.odb
finish-top: $(TOP_OUT)/6_final.odb $(TOP_OUT)/6_final.gds
gds-top: $(TOP_OUT)/6_final.gds
ir-top: $(TOP_OUT)/reports/6_final_ir.rpt
views-top: $(TOP_OUT)/views/dte_top.lef $(TOP_OUT)/6_final.gds

# Stamp each stage with a hash of its inputs, so that a stage is redone when
# their content changes and never for their dates alone
$(TOP_OUT)/stamps/1_floorplan.inputs: $(TOP_NETLIST) $(TOP_SDC) $(PARTITION_LEF) $(PARTITION_LIB) \
		$(TOP_FLOW)/1_floorplan.tcl $(TOP_COMMON) top-stamp-always
	@scripts/stage_inputs.sh $@ --set "router=$$($(PNR) -version 2>/dev/null)" --set "threads=4" \
		--set "netlist=$(TOP_NETLIST)" --set "sdc=$(TOP_SDC)" --set "partition=$(PARTITION_LEF) $(PARTITION_LIB)" \
		$(filter-out top-stamp-always,$^) /opt/signoff/sdc.tcl

$(TOP_OUT)/stamps/3_place.inputs: $(TOP_OUT)/1_floorplan.odb $(TOP_SDC) $(PARTITION_LEF) $(PARTITION_LIB) \
		$(TOP_FLOW)/3_place.tcl $(TOP_COMMON) top-stamp-always
	@scripts/stage_inputs.sh $@ --set "router=$$($(PNR) -version 2>/dev/null)" --set "threads=4" \
		--set "sdc=$(TOP_SDC)" --set "partition=$(PARTITION_LEF) $(PARTITION_LIB)" \
		$(filter-out top-stamp-always,$^) /opt/signoff/sdc.tcl

# Stamp each stage after placement with the partition's slow and fast views
TOP_STAMP_BACKEND = --set "router=$$($(PNR) -version 2>/dev/null)" --set "threads=4" --set "sdc=$(TOP_SDC)" \
	--set "partition=$(PARTITION_LEF) $(PARTITION_LIB) $(PARTITION_FAST_LIB)"

$(TOP_OUT)/stamps/4_cts.inputs: $(TOP_OUT)/3_place.odb $(TOP_SDC) $(PARTITION_LEF) $(PARTITION_LIB) $(PARTITION_FAST_LIB) \
		$(TOP_FLOW)/4_cts.tcl $(TOP_BACKEND) top-stamp-always
	@scripts/stage_inputs.sh $@ $(TOP_STAMP_BACKEND) $(filter-out top-stamp-always,$^) /opt/signoff/sdc.tcl

$(TOP_OUT)/stamps/5_route.inputs: $(TOP_OUT)/4_cts.odb $(TOP_SDC) $(PARTITION_LEF) $(PARTITION_LIB) $(PARTITION_FAST_LIB) \
		$(TOP_FLOW)/5_route.tcl $(TOP_BACKEND) top-stamp-always
	@scripts/stage_inputs.sh $@ $(TOP_STAMP_BACKEND) $(filter-out top-stamp-always,$^) /opt/signoff/sdc.tcl

$(TOP_OUT)/stamps/5_eco.inputs: $(TOP_OUT)/5_route.odb $(TOP_SDC) $(PARTITION_LEF) $(PARTITION_LIB) $(PARTITION_FAST_LIB) \
		$(TOP_FLOW)/5_eco.tcl $(TOP_BACKEND) top-stamp-always
	@scripts/stage_inputs.sh $@ $(TOP_STAMP_BACKEND) $(filter-out top-stamp-always,$^) /opt/signoff/sdc.tcl

$(TOP_OUT)/stamps/6_final.inputs: $(TOP_OUT)/5_eco.odb $(TOP_SDC) $(PARTITION_LEF) $(PARTITION_LIB) $(PARTITION_FAST_LIB) \
		$(TOP_FLOW)/6_finish.tcl $(TOP_BACKEND) top-stamp-always
	@scripts/stage_inputs.sh $@ $(TOP_STAMP_BACKEND) $(filter-out top-stamp-always,$^) /opt/signoff/sdc.tcl

$(TOP_OUT)/stamps/views.inputs: $(TOP_OUT)/6_final.odb $(TOP_OUT)/6_final.gds $(TOP_SDC) $(TOP_SHIFT_SDC) \
		$(PARTITION_LEF) $(PARTITION_VIEW_LIBS) $(TOP_FLOW)/views.tcl $(TOP_FLOW)/settings.tcl $(TOP_GRADE_SETTINGS) tools/tools.mk \
		top-stamp-always
	@scripts/stage_inputs.sh $@ $(TOP_STAMP_BACKEND) $(filter-out top-stamp-always,$^)

top-stamp-always:

# Budget view of the partition at the slow corner
$(TOP_OUT)/stamps/budget.inputs: $(PARTITION_REAL_LIB) $(PARTITION_BUDGET_SDC) $(PARTITION_BUDGET_MISSES) \
		$(TOP_SDC) scripts/budget_view.py top-stamp-always
	@scripts/stage_inputs.sh $@ --set "clock_slew=$(PARTITION_BUDGET_CLOCK_SLEW)" --set "margin=$(PARTITION_BUDGET_MARGIN)" \
		--set "misses=$(PARTITION_BUDGET_MISSES)" $(filter-out top-stamp-always,$^)

$(TOP_OUT)/budget/dte_bank_group_ss.lib: $(TOP_OUT)/stamps/budget.inputs
	@mkdir -p $(dir $@)
	python3 scripts/budget_view.py --lib $(PARTITION_REAL_LIB) --sdc $(PARTITION_BUDGET_SDC) \
		$(if $(PARTITION_BUDGET_MISSES),--misses $(PARTITION_BUDGET_MISSES)) --top-sdc $(TOP_SDC) \
		--clock-slew $(PARTITION_BUDGET_CLOCK_SLEW) --margin $(PARTITION_BUDGET_MARGIN) --out $@.tmp
	@mv $@.tmp $@

# Threads are pinned so that runs repeat exactly
$(TOP_OUT)/1_floorplan.odb $(TOP_OUT)/3_place.odb $(TOP_OUT)/4_cts.odb $(TOP_OUT)/5_route.odb \
	$(TOP_OUT)/5_eco.odb $(TOP_OUT)/6_final.odb $(TOP_OUT)/reports/6_final_ir.rpt $(TOP_OUT)/views/dte_top.lef: THREADS = 4

# Floorplan with partitions, pins, scan flops, taps and grid
$(TOP_OUT)/1_floorplan.odb: $(TOP_OUT)/stamps/1_floorplan.inputs
	@mkdir -p $(TOP_OUT)/logs
	@echo "Floorplan of dte_top from $(TOP_NETLIST)"
	$(TOP_ENV) $(PNR_RUN) -log $(TOP_OUT)/logs/1_floorplan.log $(TOP_FLOW)/1_floorplan.tcl

# Placement with scan stitching and design repair
$(TOP_OUT)/3_place.odb: $(TOP_OUT)/stamps/3_place.inputs
	@mkdir -p $(TOP_OUT)/logs
	@echo "Placement of dte_top"
	$(TOP_ENV) $(PNR_RUN) -log $(TOP_OUT)/logs/3_place.log $(TOP_FLOW)/3_place.tcl
	@cat $(TOP_OUT)/reports/3_place_summary.txt

# Clock tree: trunk, trees of both clocks, and repair at both corners
$(TOP_OUT)/4_cts.odb: $(TOP_OUT)/stamps/4_cts.inputs
	@mkdir -p $(TOP_OUT)/logs
	@echo "Clock tree of dte_top"
	$(TOP_ENV) $(PNR_RUN) -log $(TOP_OUT)/logs/4_cts.log $(TOP_FLOW)/4_cts.tcl
	@cat $(TOP_OUT)/reports/4_cts_summary.txt $(TOP_OUT)/reports/4_cts_insertion.rpt

# Global and detailed routing
$(TOP_OUT)/5_route.odb: $(TOP_OUT)/stamps/5_route.inputs
	@mkdir -p $(TOP_OUT)/logs
	@echo "Routing of dte_top"
	$(TOP_ENV) $(PNR_RUN) -log $(TOP_OUT)/logs/5_route.log $(TOP_FLOW)/5_route.tcl
	@grep -h "GRT-9010\|GRT-0018\|Total   " $(TOP_OUT)/logs/5_route.log | tail -n 4
	@cat $(TOP_OUT)/reports/5_route_summary.txt

# Hold repair on extracted wires, routing only the nets it touches
$(TOP_OUT)/5_eco.odb: $(TOP_OUT)/stamps/5_eco.inputs
	@mkdir -p $(TOP_OUT)/logs
	@echo "ECO of dte_top"
	$(TOP_ENV) $(PNR_RUN) -log $(TOP_OUT)/logs/5_eco.log $(TOP_FLOW)/5_eco.tcl
	@cat $(TOP_OUT)/reports/5_eco_before_summary.txt $(TOP_OUT)/reports/5_eco_summary.txt

# Fill, final views, parasitics and timing on them
$(TOP_OUT)/6_final.odb: $(TOP_OUT)/stamps/6_final.inputs
	@mkdir -p $(TOP_OUT)/logs
	@echo "Finish of dte_top"
	$(TOP_ENV) $(PNR_RUN) -log $(TOP_OUT)/logs/6_finish.log $(TOP_FLOW)/6_finish.tcl
	@cat $(TOP_OUT)/reports/6_final_summary.txt $(TOP_OUT)/reports/6_final_insertion.rpt

# Merge the top's own layout with the kit's cells and the partition
TOP_GDS_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PARTITION_LEF)
TOP_GDS_CELLS = $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
	$(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

$(TOP_OUT)/6_final.gds: $(TOP_OUT)/6_final.odb $(PARTITION_GDS) $(TOP_FLOW)/stream.py
	@echo "GDS of dte_top"
	klayout -zz -r $(TOP_FLOW)/stream.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(TOP_GDS_LEFS)" \
		-rd design=$(TOP_OUT)/6_final.def -rd gds="$(TOP_GDS_CELLS) $(PARTITION_GDS)" -rd top=dte_top \
		-rd out=$@.part > $(TOP_OUT)/logs/6_final_gds.log 2>&1 || { tail -n 5 $(TOP_OUT)/logs/6_final_gds.log; exit 1; }
	@mv $@.part $@
	@tail -n 1 $(TOP_OUT)/logs/6_final_gds.log

# Static IR drop with the bumps as sources, which also go to sign-off, and
# each partition drawing the power of its own sign-off run
PARTITION_SIGNOFF_REPORT ?= $(BUILD)/signoff/dte_bank_group$(GRADE_SUFFIX)/report.json

$(PARTITION_SIGNOFF_REPORT):
	@echo "No sign-off report of dte_bank_group at $@: run its sign-off first"; exit 1

$(TOP_OUT)/reports/6_final_ir.rpt: $(TOP_OUT)/6_final.odb $(TOP_OUT)/6_final.def $(TOP_FLOW)/ir.tcl \
		$(TOP_FLOW)/power_sources.toml $(TOP_BACKEND) $(PARTITION_SIGNOFF_REPORT)
	@echo "IR drop of dte_top"
	@mkdir -p $(TOP_OUT)/reports
	power=$$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['figures']['power_mw'])" \
	  $(PARTITION_SIGNOFF_REPORT)) || { echo "no power_mw in $(PARTITION_SIGNOFF_REPORT)"; exit 1; }; \
	$(TOP_ENV) PARTITION_POWER_MW=$$power $(PNR_RUN) -log $(TOP_OUT)/logs/6_final_ir.log $(TOP_FLOW)/ir.tcl \
	  || { cat $@; mv $@ $(TOP_OUT)/reports/6_final_ir_failed.rpt; exit 1; }
	@cat $@

# Hand-off views of the routed top, each corner and mode in a session of its own
$(TOP_OUT)/views/dte_top.lef: $(TOP_OUT)/stamps/views.inputs
	@mkdir -p $(TOP_OUT)/logs
	@rm -rf $(TOP_OUT)/views
	@set -e; for corner in $(TOP_CORNERS); do \
	  echo "Routed views of dte_top at $$corner"; \
	  $(TOP_ENV) PARTITION_VIEWS=$(PARTITION_VIEWS) VIEW_CORNER=$$corner $(PNR_RUN) -log $(TOP_OUT)/logs/views_$$corner.log $(TOP_FLOW)/views.tcl; \
	  for mode in $(TOP_VIEW_MODES); do \
	    $(TOP_ENV) PARTITION_VIEWS=$(PARTITION_VIEWS) VIEW_CORNER=$$corner VIEW_MODE=$$mode $(PNR_RUN) \
	      -log $(TOP_OUT)/logs/views_$${mode}_$$corner.log $(TOP_FLOW)/views.tcl; \
	  done; \
	done
	cp $(TOP_OUT)/6_final.gds $(TOP_OUT)/views/dte_top.gds

# Draw the placed layout with OpenROAD, which reads the DEF but not the database
$(TOP_OUT)/3_place.png: $(TOP_OUT)/3_place.odb $(TOP_FLOW)/picture.tcl
	@echo "Picture of dte_top"
	QT_QPA_PLATFORM=offscreen $(TOP_ENV) DEF=$(TOP_OUT)/3_place.def PICTURE=$@ \
		openroad -no_init -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP_OUT)/logs/3_place_picture.log 2>&1

# Draw the routed layout the same way, at half the resolution
picture-top: $(TOP_OUT)/6_final.png

$(TOP_OUT)/6_final.png: $(TOP_OUT)/6_final.def $(TOP_FLOW)/picture.tcl
	@echo "Picture of the routed dte_top"
	QT_QPA_PLATFORM=offscreen $(TOP_ENV) DEF=$(TOP_OUT)/6_final.def PICTURE=$@ PICTURE_RESOLUTION=0.5 \
		openroad -no_init -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP_OUT)/logs/6_final_picture.log 2>&1

# Hold both levels' placed designs and settings to the floorplan and scan targets
FLOORPLAN_LEVELS ?= both

check-floorplan:
	python3 scripts/check_floorplan.py --platform $(PLATFORM) --level $(FLOORPLAN_LEVELS) \
		--top-def $(TOP_OUT)/3_place.def --top-settings $(TOP_FLOW)/settings.tcl \
		$(if $(GRADE_SUFFIX),--top-settings $(TOP_GRADE_SETTINGS)) --top-limits signoff/dte_top$(GRADE_SUFFIX).limits.toml \
		--bg-limits signoff/dte_bank_group$(GRADE_SUFFIX).limits.toml \
		--bg-floorplan-def $(BG_OUT)/1_floorplan.def --bg-def $(BG_OUT)/3_place.def \
		--bg-settings $(BG_SETTINGS) --bg-lef $(PARTITION_LEF)
