# Sweetgrass-DTE build

BUILD := build

# Kit and flow locations of this machine, unless the environment gives them
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT
PLATFORM := $(FLOW_HOME)/platforms/asap7
THREADS ?= 4

include tools/tools.mk
-include model/murphi/model.mk
-include tb/bench.mk
-include flow/dte_bank_group/flow.mk
-include flow/dte_top/flow.mk
include tools/equiv.mk
include scripts/measure.mk

.DEFAULT_GOAL := all
.PHONY: all ci designs synth-bg synth-top early-bg early-bg-placed early-top lock signoff-function \
        signoff-function-bg signoff-function-top signoff views bench-starts FORCE

# Sources, package first
PACKAGE := rtl/common/dte_pkg.sv
BG_RTL := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/common/*.sv))) $(sort $(wildcard rtl/bank_group/*.sv))
TOP_RTL := $(BG_RTL) $(sort $(wildcard rtl/top/*.sv))

# Slow-corner Liberty, RVT first so that it gives the flops
# SLVT is left out while the first synthesis meets the clock without it,
# because the specification caps it at 28% of the cells.
LIB_DIR := $(PLATFORM)/lib/NLDM
SLOW_LIBS := $(foreach vt,RVT LVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x32.lib
SYNTH_LIBS := $(SLOW_LIBS) $(MACRO_LIBS)

# The equivalence check also knows SLVT, which timing repair may bring in
SLVT_LIBS := $(LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
EQUIV_LIBS := $(SLOW_LIBS) $(SLVT_LIBS) $(MACRO_LIBS)

# Cells kept out of synthesis
# Flops must have a scan twin (DFFHQx4 has none), the scan flops and larger
# clock gates are left to place and route, and the weak *xp* and *x1p* cells
# are barred as in the platform.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL* \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# Macros for the RTL, such as DTE_WINDOW_DEPTH=12 for a trial of the window depth
SYNTH_DEFINES ?=

# Asynchronous flops are allowed only in the synchronisers
BG_SYNCHRONISERS ?= none
TOP_SYNCHRONISERS ?= u_reset.u_sync.* u_reg_reset.* u_bridge.u_request_sync.* u_bridge.u_done_sync.*

# Layout stages that the flows provide, to GDS and the partition's views
SIGNOFF_LAYOUTS ?= finish-bg views-bg finish-top views-top

all: designs synth-bg synth-top $(SIGNOFF_LAYOUTS)

# Hand-off views of both levels
views: views-bg views-top

# Design descriptions for sign-off, with the testbench's runs and files
# The macros' models go to the sign-off configurations instead.
BENCH_RUNS ?= workload

designs:
	python3 scripts/design_json.py $(foreach test,$(BENCH_RUNS),--plusargs +test=$(test)) \
	  --model-files "$(filter model/%,$(BENCH_FILES))" --bench-files "$(filter tb/%,$(BENCH_FILES))" \
	  --eco-patch $(ECO1_PATCH) --eco-root $(ECO1_SRC)

# Synthesis of one level: $(call synthesize,TOP,RTL,SDC,OUT,BLACKBOXES,SYNCHRONISERS)
define synthesize
	@echo "Synthesis of $(1)"
	@mkdir -p $(4)/synth
	@rm -f $(4)/synth.v
	@SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_SDC=$(3) \
	  SYNTH_NETLIST=$(4)/synth.v SYNTH_REPORTS=$(4)/synth SYNTH_STAGES=$(4)/synth/stages \
	  SYNTH_BLACKBOXES="$(5)" SYNTH_SYNCHRONISERS="$(6)" SYNTH_DONT_USE="$(DONT_USE_CELLS)" SYNTH_DEFINES="$(SYNTH_DEFINES)" \
	  SYNTH_THREADS=$(THREADS) $(SYNTH_RUN) > $(4)/synth/synth.log 2>&1 \
	  || { tail -n 20 $(4)/synth/synth.log; echo "Synthesis of $(1) failed, see $(4)/synth/synth.log"; exit 1; }
	@grep '^synthesis:' $(4)/synth/synth.log
endef

# Partition synthesis
BG_OUT_DIR := $(BUILD)/dte_bank_group
BG_FUNC_SDC := constraints/dte_bank_group.func.sdc

synth-bg: $(BG_OUT_DIR)/synth.v

$(BG_OUT_DIR)/synth/inputs.sha256: FORCE
	@scripts/stage_inputs.sh $@ --set "version=$(SYNTH_VERSION)" --set "dont_use=$(DONT_USE_CELLS)" \
	  --set "synchronisers=$(BG_SYNCHRONISERS)" --set "defines=$(SYNTH_DEFINES)" --set "threads=$(THREADS)" \
	  $(BG_RTL) $(BG_FUNC_SDC) /opt/signoff/sdc.tcl tools/synth.tcl $(SYNTH_LIBS)

$(BG_OUT_DIR)/synth.v: $(BG_OUT_DIR)/synth/inputs.sha256
	$(call synthesize,dte_bank_group,$(BG_RTL),$(BG_FUNC_SDC),$(BG_OUT_DIR),none,$(BG_SYNCHRONISERS))

# Top synthesis, with the partition as a black box
TOP_OUT_DIR := $(BUILD)/dte_top
TOP_FUNC_SDC := constraints/dte_top.func.sdc

synth-top: $(TOP_OUT_DIR)/synth.v

$(TOP_OUT_DIR)/synth/inputs.sha256: FORCE
	@scripts/stage_inputs.sh $@ --set "version=$(SYNTH_VERSION)" --set "dont_use=$(DONT_USE_CELLS)" \
	  --set "synchronisers=$(TOP_SYNCHRONISERS)" --set "defines=$(SYNTH_DEFINES)" --set "threads=$(THREADS)" \
	  $(TOP_RTL) $(TOP_FUNC_SDC) /opt/signoff/sdc.tcl tools/synth.tcl $(SYNTH_LIBS)

$(TOP_OUT_DIR)/synth.v: $(TOP_OUT_DIR)/synth/inputs.sha256
	$(call synthesize,dte_top,$(TOP_RTL),$(TOP_FUNC_SDC),$(TOP_OUT_DIR),dte_bank_group,$(TOP_SYNCHRONISERS))

# Constraints against the limits, on each level's netlist
EARLY_BG ?= $(BG_OUT_DIR)/synth.v
EARLY_TOP ?= $(TOP_OUT_DIR)/synth.v

early-bg: $(EARLY_BG)
	signoff run signoff/dte_bank_group.toml --early $(EARLY_BG) --out $(BUILD)/signoff_early_dte_bank_group

early-top: $(EARLY_TOP)
	signoff run signoff/dte_top.toml --early $(EARLY_TOP) --out $(BUILD)/signoff_early_dte_top

# The partition's constraints and taps on the layout that CI places
early-bg-placed: place-bg
	signoff run signoff/dte_bank_group.toml --early $(BG_OUT_DIR)/3_place.def --out $(BUILD)/signoff_early_dte_bank_group

# Every testbench run on the RTL in Verilator from further random starts, at
# the core periods of both grades, side by side; sign-off's own starts are all
# ones and seeds 1 to 3
BENCH_STARTS ?= 4 5 6 7 8 9 10 11 12 13
BENCH_START_PERIODS ?= 0.909 0.833
BENCH_START_JOBS ?= 8
bench-starts: bench
	bash scripts/bench_starts.sh $(BENCH_DIR)/verilator/obj/Vdte_tb $(BUILD)/bench_starts $(BENCH_START_JOBS) \
	  "$(BENCH_RUNS)" "$(BENCH_START_PERIODS)" "$(BENCH_STARTS)"

# Locked limits against their source
lock:
	signoff lock

# Function checks on the sources, one output folder a level
signoff-function: signoff-function-bg signoff-function-top

FUNCTION_CHECKS ?= lock,design,bench

SIGNOFF_JOBS ?= 4

# Flags of the full sign-off runs, such as --record to keep their figures in runs/
SIGNOFF_FLAGS ?=

signoff-function-bg: designs
	signoff run signoff/dte_bank_group$(GRADE_SUFFIX).toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff_function_dte_bank_group$(GRADE_SUFFIX)

signoff-function-top: designs
	signoff run signoff/dte_top$(GRADE_SUFFIX).toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff_function_dte_top$(GRADE_SUFFIX)

# Checks of every landing: the sources, both levels' constraints, the
# partition through placement with its equivalence, and the floorplan targets
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

ci:
	CI_FUNCTION_CHECKS=$(CI_FUNCTION_CHECKS) scripts/ci.sh

# Full sign-off of every grade and level, with the project's own checks
# Each grade's levels are built and signed off partition first, and the top's
# IR estimate draws the partition's power from the partition's run, so it
# comes between the two; the grade's own checks run beside them on the same
# layouts. The 1,100 MHz grade's layouts come first, then the grades run one
# after the other, each in a make of its own with its log in build/, and every
# step of each runs; the target fails if any does. Two tops' sign-off side by
# side ran the machine's 47 GB out of memory once, so SIGNOFF_SIDE_BY_SIDE=1,
# which runs the grades at once, suits only a larger machine.
# The ECO 1 top (eco1), which no release carries, joins only when named
# (SIGNOFF_GRADES="1100 eco1 4800"): it is laid out on the 1,100 MHz top's
# final layout beside the first grade's sign-off, and signed off after it
# with its own checks.
SIGNOFF_GRADES ?= 1100 4800
SIGNOFF_SIDE_BY_SIDE ?= 0

signoff: designs synth-bg synth-top
	@mkdir -p $(BUILD)
	$(MAKE) --no-print-directory GRADE=1100 $(SIGNOFF_LAYOUTS)
	@status=0; pids=""; eco=""; \
	if echo " $(SIGNOFF_GRADES) " | grep -q " eco1 "; then \
	  echo "Layout of the ECO 1 top, log in $(BUILD)/eco1_layout.log"; \
	  $(MAKE) --no-print-directory eco1-layout views-eco1 > $(BUILD)/eco1_layout.log 2>&1 & eco=$$!; \
	fi; \
	for grade in $(SIGNOFF_GRADES); do \
	  echo "Sign-off of grade $$grade, log in $(BUILD)/signoff_grade_$$grade.log"; \
	  target=signoff-grade; \
	  if [ $$grade = eco1 ]; then \
	    target=signoff-eco1-grade; \
	    wait $$eco || { status=1; echo "the ECO 1 layout failed, see $(BUILD)/eco1_layout.log"; tail -n 5 $(BUILD)/eco1_layout.log; }; \
	  fi; \
	  if [ "$(SIGNOFF_SIDE_BY_SIDE)" = 1 ] && [ $$grade != eco1 ]; then \
	    $(MAKE) --no-print-directory GRADE=$$grade $$target > $(BUILD)/signoff_grade_$$grade.log 2>&1 & \
	    pids="$$pids $$!"; \
	  else \
	    $(MAKE) --no-print-directory GRADE=$$grade $$target > $(BUILD)/signoff_grade_$$grade.log 2>&1 || status=1; \
	  fi; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for grade in $(SIGNOFF_GRADES); do \
	  echo "== grade $$grade"; \
	  grep -E '^(SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)|own checks|grade [0-9]+:)' $(BUILD)/signoff_grade_$$grade.log; \
	done; \
	exit $$status

# One grade: its layouts, both levels' sign-off and its own checks
# A grade other than 1100 holds its pins against the 1,100 MHz grade's final
# DEF files, which make signoff builds first.
FROZEN_DEFS := $(if $(GRADE_SUFFIX),$(BUILD)/dte_bank_group/6_final.def $(BUILD)/dte_top/6_final.def)

signoff-grade: designs synth-bg synth-top $(SIGNOFF_LAYOUTS) $(FROZEN_DEFS)
	@status=0; \
	$(MAKE) --no-print-directory own-checks > $(BUILD)/own_checks$(GRADE_SUFFIX).log 2>&1 & own=$$!; \
	signoff run signoff/dte_bank_group$(GRADE_SUFFIX).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory ir-top || status=1; \
	signoff run signoff/dte_top$(GRADE_SUFFIX).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$own || status=1; \
	cat $(BUILD)/own_checks$(GRADE_SUFFIX).log; \
	if [ $$status = 0 ]; then echo "grade $(GRADE): sign-off and own checks passed"; \
	else echo "grade $(GRADE): a sign-off run or an own check failed"; fi; \
	exit $$status

FORCE:

# ECO 1 of the 1,100 MHz top
include eco/eco1.mk
