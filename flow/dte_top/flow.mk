# Top flow through placement

ifndef PNR_RUN
include tools/tools.mk
endif

BUILD ?= build
PLATFORM ?= $(FLOW_HOME)/platforms/asap7
TOP_FLOW := flow/dte_top
TOP_OUT := $(BUILD)/dte_top
TOP_NETLIST ?= $(TOP_OUT)/synth.v
TOP_SDC ?= constraints/dte_top.func.sdc
PARTITION_ABSTRACT ?= $(BUILD)/dte_bank_group/abstract
PARTITION_LEF ?= $(PARTITION_ABSTRACT)/dte_bank_group.lef
PARTITION_LIB ?= $(PARTITION_ABSTRACT)/dte_bank_group_ss.lib
TOP_COMMON := $(TOP_FLOW)/settings.tcl flow/common/checks.tcl flow/common/scan.tcl tools/tools.mk

TOP_ENV = PLATFORM_DIR=$(PLATFORM) RESULTS_DIR=$(TOP_OUT) TOP_NETLIST=$(TOP_NETLIST) \
	TOP_SDC=$(TOP_SDC) PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIB=$(PARTITION_LIB)

.PHONY: floorplan-top place-top check-floorplan top-stamp-always

floorplan-top: $(TOP_OUT)/1_floorplan.odb
place-top: $(TOP_OUT)/3_place.odb $(TOP_OUT)/3_place.png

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

top-stamp-always:

# Threads are pinned so that runs repeat exactly
$(TOP_OUT)/1_floorplan.odb $(TOP_OUT)/3_place.odb: THREADS = 4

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

# Draw the placed layout with OpenROAD, which reads the DEF but not the database
$(TOP_OUT)/3_place.png: $(TOP_OUT)/3_place.odb $(TOP_FLOW)/picture.tcl
	@echo "Picture of dte_top"
	QT_QPA_PLATFORM=offscreen $(TOP_ENV) DEF=$(TOP_OUT)/3_place.def PICTURE=$@ \
		openroad -no_init -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP_OUT)/logs/3_place_picture.log 2>&1

# Hold both levels' placed designs and settings to the floorplan and scan targets
BG_OUT ?= $(BUILD)/dte_bank_group
FLOORPLAN_LEVELS ?= both

check-floorplan:
	python3 scripts/check_floorplan.py --platform $(PLATFORM) --level $(FLOORPLAN_LEVELS) \
		--top-def $(TOP_OUT)/3_place.def --top-settings $(TOP_FLOW)/settings.tcl \
		--bg-floorplan-def $(BG_OUT)/1_floorplan.def --bg-def $(BG_OUT)/3_place.def \
		--bg-settings flow/dte_bank_group/settings.tcl --bg-lef $(PARTITION_LEF)
