# ECO 1: refresh cycle time check on the released 1,100 MHz top

ECO1_PATCH := eco/eco1.patch
ECO1_DIR := $(BUILD)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_OUT := $(BUILD)/dte_top_eco1

.PHONY: eco1-src synth-eco1 eco1-registers eco1-layout views-eco1 picture-eco1 bench-eco1 bench-starts-eco1 \
        own-checks-eco1 signoff-eco1 signoff-eco1-grade signoff-function-eco1 eco1-frozen eco1-frozen-check

# Copy the frozen sources and apply the patch
# The copy is redone whenever the released sources or the patch change.
eco1-src: $(ECO1_SRC)/applied

$(ECO1_DIR)/src.inputs: FORCE
	@scripts/stage_inputs.sh $@ $(sort $(wildcard rtl/*/*.sv)) model/dte_model.sv $(sort $(wildcard tb/*)) $(ECO1_PATCH)

$(ECO1_SRC)/applied: $(ECO1_DIR)/src.inputs
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@cp -r rtl model tb $(ECO1_SRC)/
	@patch -s -p1 -d $(ECO1_SRC) < $(ECO1_PATCH) || { echo "ECO 1: the patch does not apply"; exit 1; }
	@cp $(ECO1_DIR)/src.inputs $@
	@echo "ECO 1: sources patched in $(ECO1_SRC)"

# Patched sources, in the released order
ECO1_PACKAGE := $(ECO1_SRC)/rtl/common/dte_pkg.sv
ECO1_RTL = $(ECO1_PACKAGE) $(filter-out $(ECO1_PACKAGE),$(sort $(wildcard $(ECO1_SRC)/rtl/common/*.sv))) \
  $(sort $(wildcard $(ECO1_SRC)/rtl/bank_group/*.sv)) $(sort $(wildcard $(ECO1_SRC)/rtl/top/*.sv))

# Synthesis of the patched top, with the released settings
synth-eco1: $(ECO1_OUT)/synth.v

$(ECO1_OUT)/synth/inputs.sha256: $(ECO1_SRC)/applied FORCE
	@scripts/stage_inputs.sh $@ --set "version=$(SYNTH_VERSION)" --set "dont_use=$(DONT_USE_CELLS)" \
	  --set "synchronisers=$(TOP_SYNCHRONISERS)" --set "defines=$(SYNTH_DEFINES)" --set "threads=$(THREADS)" \
	  $(ECO1_RTL) $(TOP_FUNC_SDC) /opt/signoff/sdc.tcl tools/synth.tcl $(SYNTH_LIBS)

$(ECO1_OUT)/synth.v: $(ECO1_OUT)/synth/inputs.sha256
	$(call synthesize,dte_top,$(ECO1_RTL),$(TOP_FUNC_SDC),$(ECO1_OUT),dte_bank_group,$(TOP_SYNCHRONISERS))

# Registers whose next state the patch changed, and their fan-in cones
# The released synthesis is the reference, so the new registers are the ones
# without a partner and the changed ones the points that differ.
ECO1_REGISTERS := $(ECO1_DIR)/registers
ECO1_LIST := $(ECO1_OUT)/eco/eco1_list.tcl
ECO1_RELEASE := $(BUILD)/dte_top

eco1-registers: $(ECO1_LIST)

$(ECO1_OUT)/eco/cones.inputs: $(BUILD)/dte_top/synth.v $(ECO1_OUT)/synth.v FORCE
	@scripts/stage_inputs.sh $@ --set "threads=$(THREADS)" $(BUILD)/dte_top/synth.v $(ECO1_OUT)/synth.v \
	  $(PARTITION_LEF) scripts/eco_cones.py tools/equiv.mk tools/equiv_job.yaml $(EQUIV_LIBS)

$(ECO1_LIST): $(ECO1_OUT)/eco/cones.inputs
	$(call equiv_registers,dte_top,$(BUILD)/dte_top/synth.v,$(ECO1_OUT)/synth.v,$(EQUIV_ROOT)/eco1/registers,rtl/common/dte_pkg.sv rtl/bank_group/dte_bank_group.sv,dte_bank_group,clk reg_clk)
	python3 scripts/eco_cones.py --netlist $(ECO1_OUT)/synth.v --report $(ECO1_REGISTERS)/report.json \
	  $(addprefix --lib ,$(EQUIV_LIBS)) --block-lef $(PARTITION_LEF) --released $(BUILD)/dte_top/synth.v \
	  --tcl $@ --summary $(ECO1_OUT)/eco/cones.json

# The ECO stage on the released top's routed design
# The released top is rebuilt first, and its final database is the start.
ECO1_ENV = $(TOP_ENV) RESULTS_DIR=$(ECO1_OUT) RELEASE_DIR=$(ECO1_RELEASE) ECO_LIST=$(ECO1_LIST) \
  TOP_NETLIST=$(ECO1_OUT)/synth.v

eco1-layout: $(ECO1_OUT)/6_final.gds

$(ECO1_OUT)/stamps/5_eco.inputs: $(ECO1_RELEASE)/6_final.odb $(ECO1_LIST) $(TOP_SDC) $(PARTITION_LEF) $(PARTITION_LIB) \
		$(PARTITION_FAST_LIB) $(TOP_FLOW)/eco1.tcl $(TOP_BACKEND) flow/common/scan.tcl FORCE
	@scripts/stage_inputs.sh $@ $(TOP_STAMP_BACKEND) $(filter-out FORCE,$^) /opt/signoff/sdc.tcl

$(ECO1_OUT)/5_eco.odb: $(ECO1_OUT)/stamps/5_eco.inputs
	@mkdir -p $(ECO1_OUT)/logs $(ECO1_OUT)/eco
	@echo "ECO 1 on the released dte_top"
	$(ECO1_ENV) $(PNR_RUN) -log $(ECO1_OUT)/logs/eco1.log $(TOP_FLOW)/eco1.tcl
	@cat $(ECO1_OUT)/reports/eco1_summary.txt $(ECO1_OUT)/reports/eco1_cones.rpt

$(ECO1_OUT)/stamps/6_final.inputs: $(ECO1_OUT)/5_eco.odb $(TOP_SDC) $(PARTITION_LEF) $(PARTITION_LIB) $(PARTITION_FAST_LIB) \
		$(TOP_FLOW)/6_finish.tcl $(TOP_BACKEND) FORCE
	@scripts/stage_inputs.sh $@ $(TOP_STAMP_BACKEND) $(filter-out FORCE,$^) /opt/signoff/sdc.tcl

$(ECO1_OUT)/6_final.odb: $(ECO1_OUT)/stamps/6_final.inputs
	@echo "Finish of the ECO 1 top"
	$(ECO1_ENV) $(PNR_RUN) -log $(ECO1_OUT)/logs/6_finish.log $(TOP_FLOW)/6_finish.tcl
	@cat $(ECO1_OUT)/reports/6_final_summary.txt $(ECO1_OUT)/reports/6_final_insertion.rpt

$(ECO1_OUT)/6_final.gds: $(ECO1_OUT)/6_final.odb $(PARTITION_GDS) $(TOP_FLOW)/stream.py
	@echo "GDS of the ECO 1 top"
	klayout -zz -r $(TOP_FLOW)/stream.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(TOP_GDS_LEFS)" \
		-rd design=$(ECO1_OUT)/6_final.def -rd gds="$(TOP_GDS_CELLS) $(PARTITION_GDS)" -rd top=dte_top \
		-rd out=$@.part > $(ECO1_OUT)/logs/6_final_gds.log 2>&1 || { tail -n 5 $(ECO1_OUT)/logs/6_final_gds.log; exit 1; }
	@mv $@.part $@
	@tail -n 1 $(ECO1_OUT)/logs/6_final_gds.log

# Threads are pinned so that runs repeat exactly
$(ECO1_OUT)/5_eco.odb $(ECO1_OUT)/6_final.odb: THREADS = 4

# Hand-off views of the ECO top, each corner and mode in a session of its own
views-eco1: $(ECO1_OUT)/views/dte_top.lef

$(ECO1_OUT)/stamps/views.inputs: $(ECO1_OUT)/6_final.odb $(ECO1_OUT)/6_final.gds $(TOP_SDC) $(TOP_SHIFT_SDC) \
		$(PARTITION_LEF) $(PARTITION_VIEW_LIBS) $(TOP_FLOW)/views.tcl $(TOP_FLOW)/settings.tcl tools/tools.mk FORCE
	@scripts/stage_inputs.sh $@ $(TOP_STAMP_BACKEND) $(filter-out FORCE,$^)

$(ECO1_OUT)/views/dte_top.lef: $(ECO1_OUT)/stamps/views.inputs
	@rm -rf $(ECO1_OUT)/views
	@set -e; for corner in $(TOP_CORNERS); do \
	  echo "Routed views of the ECO 1 top at $$corner"; \
	  $(ECO1_ENV) PARTITION_VIEWS=$(PARTITION_VIEWS) VIEW_CORNER=$$corner $(PNR_RUN) -log $(ECO1_OUT)/logs/views_$$corner.log $(TOP_FLOW)/views.tcl; \
	  for mode in $(TOP_VIEW_MODES); do \
	    $(ECO1_ENV) PARTITION_VIEWS=$(PARTITION_VIEWS) VIEW_CORNER=$$corner VIEW_MODE=$$mode $(PNR_RUN) \
	      -log $(ECO1_OUT)/logs/views_$${mode}_$$corner.log $(TOP_FLOW)/views.tcl; \
	  done; \
	done
	cp $(ECO1_OUT)/6_final.gds $(ECO1_OUT)/views/dte_top.gds

$(ECO1_OUT)/views/dte_top.lef: THREADS = 4

# Picture of the ECO top
picture-eco1: $(ECO1_OUT)/6_final.png $(ECO1_OUT)/eco1_cells.png

$(ECO1_OUT)/6_final.png: $(ECO1_OUT)/6_final.def $(TOP_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen $(ECO1_ENV) DEF=$(ECO1_OUT)/6_final.def PICTURE=$@ PICTURE_RESOLUTION=0.5 \
		openroad -no_init -no_splash -exit $(TOP_FLOW)/picture.tcl > $(ECO1_OUT)/logs/6_final_picture.log 2>&1

# Testbench of the patched copy: every released run and the ECO's own
ECO1_BENCH_RUNS ?= refresh_cycle
ECO1_BENCH_DIR := $(ECO1_DIR)/tb
ECO1_BENCH_FILES = $(ECO1_RTL) $(BENCH_MODELS) $(ECO1_SRC)/model/dte_model.sv $(ECO1_SRC)/tb/dte_tb.sv

bench-eco1: BENCH_FILES = $(ECO1_BENCH_FILES)
bench-eco1: eco1-src
	$(call bench_build,$(ECO1_BENCH_DIR)/verilator,)
	$(call bench_runs,$(ECO1_BENCH_DIR)/verilator/obj/Vdte_tb +verilator+error+limit+20,$(ECO1_BENCH_DIR)/logs,$(BENCH_RUNS) $(ECO1_BENCH_RUNS))

# Every run of the patched copy from ten random starts at the core period
bench-starts-eco1: bench-eco1
	bash scripts/bench_starts.sh $(ECO1_BENCH_DIR)/verilator/obj/Vdte_tb $(BUILD)/bench_starts_eco1 $(BENCH_START_JOBS) \
	  "$(BENCH_RUNS) $(ECO1_BENCH_RUNS)" "0.909" "$(BENCH_STARTS)"

# Own checks of the ECO top
# They run as the 1,100 MHz grade's do, on the ECO top's final netlist,
# parasitics and views, its patched sources and synthesis, with the released
# partition. The floorplan check is left out, because it reads the placed
# top, which the ECO does not redo.
ECO1_MEASURE = MEASURE_OUT=$(BUILD)/own_checks_eco1 MEASURE_TOP_NETLIST=$(ECO1_OUT)/6_final.v \
  MEASURE_TOP_SPEF=$(ECO1_OUT)/views/dte_top_CORNER.spef VIEWS_CHECK_TOP_VIEWS=$(ECO1_OUT)/views \
  XCHECK_DESIGN=designs/dte_top_eco1.json XCHECK_SYNTH_NETLIST=$(ECO1_OUT)/synth.v \
  BENCH_FILES="$(ECO1_BENCH_FILES)" OWN_CHECKS="$(filter-out check-floorplan,$(OWN_CHECKS))" \
  OWN_CHECKS_LABEL="the ECO 1 top"

own-checks-eco1: eco1-src designs $(ECO1_OUT)/views/dte_top.lef
	$(MAKE) --no-print-directory GRADE=1100 $(ECO1_MEASURE) own-checks

# Sign-off of the ECO top, after the released partition's
signoff-eco1: designs eco1-src $(ECO1_OUT)/6_final.gds $(ECO1_OUT)/views/dte_top.lef eco1-frozen-check
	signoff run signoff/dte_top_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Frozen-check exceptions: the fill and the gates that the ECO run swept
# The committed list must equal the run's, which eco1-frozen-check sees.
ECO1_FROZEN := signoff/dte_top_eco1.swept.toml

eco1-frozen: $(ECO1_OUT)/5_eco.odb
	python3 scripts/eco_frozen.py $(ECO1_OUT)/eco/swept.txt --out $(ECO1_FROZEN)

eco1-frozen-check: $(ECO1_OUT)/5_eco.odb
	python3 scripts/eco_frozen.py $(ECO1_OUT)/eco/swept.txt --out $(ECO1_FROZEN) --check

# Function checks of the ECO top on the patched copy
signoff-function-eco1: designs eco1-src
	signoff run signoff/dte_top_eco1.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff_function_dte_top_eco1

# Sign-off of the ECO top with its own checks beside it, as a grade of make signoff
signoff-eco1-grade: designs eco1-src $(ECO1_OUT)/6_final.gds $(ECO1_OUT)/views/dte_top.lef
	@status=0; \
	$(MAKE) --no-print-directory own-checks-eco1 > $(BUILD)/own_checks_eco1.log 2>&1 & own=$$!; \
	$(MAKE) --no-print-directory eco1-frozen-check || status=1; \
	signoff run signoff/dte_top_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$own || status=1; \
	cat $(BUILD)/own_checks_eco1.log; \
	if [ $$status = 0 ]; then echo "grade eco1: sign-off and own checks passed"; \
	else echo "grade eco1: a sign-off run or an own check failed"; fi; \
	exit $$status

# Picture of the ECO region: start cells grey, the ECO's new and resized cells red
ECO1_PICTURE_LEFS = $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PARTITION_LEF)

$(ECO1_OUT)/eco1_cells.png: $(ECO1_RELEASE)/6_final.def $(ECO1_OUT)/6_final.def scripts/eco_picture.py
	$(PYTHON_EXE) scripts/eco_picture.py --start $(ECO1_RELEASE)/6_final.def --final $(ECO1_OUT)/6_final.def \
	  $(addprefix --lef ,$(ECO1_PICTURE_LEFS)) --out $@
