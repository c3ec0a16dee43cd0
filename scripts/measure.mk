# Own measurements of both levels

include tools/measure_tools.mk

BUILD ?= build
THREADS ?= 4
MEASURE_OUT := $(BUILD)/own_checks$(GRADE_SUFFIX)
MEASURE_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

# Inputs: the final netlists and parasitics of both levels
# MEASURE_STAGE=3_place runs the netlist checks on the placed design, and
# timing then runs as a trial without parasitics.
MEASURE_STAGE ?= 6_final
MEASURE_BG_NETLIST ?= $(BUILD)/dte_bank_group$(GRADE_SUFFIX)/$(MEASURE_STAGE).v
MEASURE_TOP_NETLIST ?= $(BUILD)/dte_top$(GRADE_SUFFIX)/$(MEASURE_STAGE).v
MEASURE_PARASITICS ?= $(if $(filter 6_final,$(MEASURE_STAGE)),extracted,none)
MEASURE_BG_SPEF ?= $(BUILD)/dte_bank_group$(GRADE_SUFFIX)/views/dte_bank_group_CORNER.spef
MEASURE_TOP_SPEF ?= $(BUILD)/dte_top$(GRADE_SUFFIX)/views/dte_top_CORNER.spef

# Parasitics file of each timing corner, from each level's hand-off views
MEASURE_SPEF_NAMES ?= SS:ss FF:ff TT:tt
MEASURE_SDC ?= constraints/dte_top$(GRADE_SUFFIX).func.sdc
MEASURE_SHIFT_SDC ?= constraints/dte_top$(GRADE_SUFFIX).shift.sdc
MEASURE_SRAM_MODELS := sim/models/fakeram_256x128.v sim/models/fakeram7_256x32.v

FLAT_CORNERS ?= SS FF TT
FLAT_MODES ?= func shift
INSERTION_CORNERS ?= SS FF TT

.PHONY: measures own-checks launch-to-beat-grade scan-shift scan-shift-bg scan-shift-top xcheck xcheck-rtl xcheck-synth xcheck-final \
        flat-timing clock-insertion port-budgets partition-ports slvt-share dfi-pins views-check

# Every check runs, and the target fails if any did
MEASURES := scan-shift-bg scan-shift-top xcheck-rtl xcheck-synth xcheck-final flat-timing clock-insertion slvt-share

measures:
	@failed=""; \
	for check in $(MEASURES); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "measures failed:$$failed"; exit 1; fi; \
	echo "measures passed"

# Every own check of one grade on its final layouts
# The measures above, the floorplan check, launch to first beat at the
# grade's period, the port budgets and the views read check; each runs, and
# the target fails if any did.
GRADE_PERIOD_NS := $(if $(GRADE_SUFFIX),0.833,0.909)
OWN_CHECKS := $(MEASURES) check-floorplan launch-to-beat-grade port-budgets views-check
OWN_CHECKS_LABEL ?= grade $(GRADE)

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== own check $$check of $(OWN_CHECKS_LABEL)"; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check; then \
	    echo "own checks: $$check PASS"; else echo "own checks: $$check FAIL"; failed="$$failed $$check"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of $(OWN_CHECKS_LABEL) failed:$$failed"; exit 1; fi; \
	echo "own checks of $(OWN_CHECKS_LABEL) passed"

# Launch to first beat at the grade's period, in a bench folder of its own
launch-to-beat-grade:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory launch-to-beat \
	  BENCH_PERIOD_NS=$(GRADE_PERIOD_NS) BENCH_DIR=$(BUILD)/tb$(GRADE_SUFFIX)

# Scan shift through every chain, partition alone and then the top with it
scan-shift: scan-shift-bg scan-shift-top

scan-shift-bg:
	@mkdir -p $(MEASURE_OUT)
	python3 scripts/scan_shift/scan_shift.py --top dte_bank_group --netlist $(MEASURE_BG_NETLIST) \
	  $(addprefix --model ,$(MEASURE_SRAM_MODELS)) --platform $(MEASURE_PLATFORM) --threads $(THREADS) \
	  --out $(MEASURE_OUT)/scan_shift/dte_bank_group 2>&1 | tee $(MEASURE_OUT)/scan_shift_dte_bank_group.log
	@grep -q '^SCAN SHIFT PASS$$' $(MEASURE_OUT)/scan_shift_dte_bank_group.log

scan-shift-top:
	@mkdir -p $(MEASURE_OUT)
	python3 scripts/scan_shift/scan_shift.py --top dte_top --netlist $(MEASURE_TOP_NETLIST) \
	  --netlist $(MEASURE_BG_NETLIST) $(addprefix --model ,$(MEASURE_SRAM_MODELS)) --platform $(MEASURE_PLATFORM) \
	  --threads $(THREADS) --out $(MEASURE_OUT)/scan_shift/dte_top 2>&1 | tee $(MEASURE_OUT)/scan_shift_dte_top.log
	@grep -q '^SCAN SHIFT PASS$$' $(MEASURE_OUT)/scan_shift_dte_top.log

# Four-state reset check of the top: RTL, synthesized and final netlists
XCHECK_CELL_MODELS = $(wildcard $(MEASURE_PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v) \
  $(MEASURE_PLATFORM)/verilog/stdcell/empty.v

xcheck: xcheck-rtl xcheck-synth

# Design description and synthesized netlist of the level checked
XCHECK_DESIGN ?= designs/dte_top.json
XCHECK_SYNTH_NETLIST ?= $(BUILD)/dte_top/synth.v

xcheck-rtl:
	@mkdir -p $(MEASURE_OUT)
	python3 scripts/xcheck/xcheck.py --run "$(XCHECK_RUN)" --design $(XCHECK_DESIGN) --out $(MEASURE_OUT)/xcheck/rtl 2>&1 \
	  | tee $(MEASURE_OUT)/xcheck_rtl.log
	@grep -q '^XCHECK PASS$$' $(MEASURE_OUT)/xcheck_rtl.log

xcheck-synth:
	@mkdir -p $(MEASURE_OUT)
	python3 scripts/xcheck/xcheck.py --run "$(XCHECK_NETLIST_RUN)" --design $(XCHECK_DESIGN) --netlist $(XCHECK_SYNTH_NETLIST) \
	  --netlist $(BUILD)/dte_bank_group/synth.v $(addprefix --cells ,$(XCHECK_CELL_MODELS)) \
	  --out $(MEASURE_OUT)/xcheck/synth 2>&1 | tee $(MEASURE_OUT)/xcheck_synth.log
	@grep -q '^XCHECK PASS$$' $(MEASURE_OUT)/xcheck_synth.log

xcheck-final:
	@mkdir -p $(MEASURE_OUT)
	python3 scripts/xcheck/xcheck.py --run "$(XCHECK_NETLIST_RUN)" --design $(XCHECK_DESIGN) --netlist $(MEASURE_TOP_NETLIST) \
	  --netlist $(MEASURE_BG_NETLIST) $(addprefix --cells ,$(XCHECK_CELL_MODELS)) \
	  --out $(MEASURE_OUT)/xcheck/final 2>&1 | tee $(MEASURE_OUT)/xcheck_final.log
	@grep -q '^XCHECK PASS$$' $(MEASURE_OUT)/xcheck_final.log

# Flat timing and clock insertion, one session a corner
MEASURE_STA = FLAT_PLATFORM=$(MEASURE_PLATFORM) FLAT_TOP_NETLIST=$(MEASURE_TOP_NETLIST) \
  FLAT_PARTITION_NETLIST=$(MEASURE_BG_NETLIST) FLAT_PARASITICS=$(MEASURE_PARASITICS) \
  sta -no_init -no_splash -threads $(THREADS) -exit

flat-timing:
	@mkdir -p $(MEASURE_OUT)
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  case $$mode in func) sdc=$(MEASURE_SDC); suffix=;; shift) sdc=$(MEASURE_SHIFT_SDC); suffix=_shift;; \
	    *) echo "flat timing: unknown mode $$mode"; exit 1;; esac; \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(MEASURE_OUT)/flat_timing_$$corner$$suffix.log; \
	    spef=$$(echo $(MEASURE_SPEF_NAMES) | tr ' ' '\n' | sed -n "s/^$$corner://p"); \
	    FLAT_CORNER=$$corner FLAT_TOP_SPEF=$(subst CORNER,$$spef,$(MEASURE_TOP_SPEF)) \
	      FLAT_PARTITION_SPEF=$(subst CORNER,$$spef,$(MEASURE_BG_SPEF)) FLAT_SDC=$$sdc \
	      $(MEASURE_STA) scripts/flat_timing/flat_timing.tcl > $$log 2>&1; \
	    echo "flat timing: mode $$mode"; \
	    grep -E '^(flat timing|FLAT)' $$log; \
	    echo "paths across the boundary in $$log"; \
	    grep -q '^FLAT TIMING PASS$$' $$log || status=1; \
	  done; \
	done; \
	exit $$status

clock-insertion:
	@mkdir -p $(MEASURE_OUT)
	@status=0; \
	for corner in $(INSERTION_CORNERS); do \
	  log=$(MEASURE_OUT)/clock_insertion_$$corner.log; \
	  spef=$$(echo $(MEASURE_SPEF_NAMES) | tr ' ' '\n' | sed -n "s/^$$corner://p"); \
	  FLAT_CORNER=$$corner FLAT_TOP_SPEF=$(subst CORNER,$$spef,$(MEASURE_TOP_SPEF)) \
	    FLAT_PARTITION_SPEF=$(subst CORNER,$$spef,$(MEASURE_BG_SPEF)) \
	    FLAT_SDC=$(MEASURE_SDC) $(MEASURE_STA) scripts/clock_insertion.tcl > $$log 2>&1; \
	  grep -E '^(flat timing|clock insertion|CLOCK)' $$log; \
	  grep -q '^CLOCK INSERTION PASS$$' $$log || status=1; \
	done; \
	exit $$status

# Partition port timing on its own, setup and hold by interface group
# The session runs in the open router's shell, which knows the SRAMs as
# macros and so picks the budgets' reference register as sign-off does.
MEASURE_BG_SDC ?= constraints/dte_bank_group$(GRADE_SUFFIX).func.sdc
PORT_GROUPS ?= scripts/flat_timing/port_groups.tcl
PARTITION_PORT_CORNERS ?= SS FF
OPENROAD ?= openroad
MEASURE_PARTITION = FLAT_PLATFORM=$(MEASURE_PLATFORM) FLAT_PARTITION_NETLIST=$(MEASURE_BG_NETLIST) \
  PARTITION_SDC=$(MEASURE_BG_SDC) PORT_GROUPS=$(PORT_GROUPS) \
  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

partition-ports:
	@mkdir -p $(MEASURE_OUT)
	@status=0; \
	for corner in $(PARTITION_PORT_CORNERS); do \
	  log=$(MEASURE_OUT)/partition_ports_$$corner.log; \
	  spef=$$(echo $(MEASURE_SPEF_NAMES) | tr ' ' '\n' | sed -n "s/^$$corner://p"); \
	  FLAT_CORNER=$$corner FLAT_PARTITION_SPEF=$(subst CORNER,$$spef,$(MEASURE_BG_SPEF)) \
	    $(MEASURE_PARTITION) scripts/flat_timing/partition_ports.tcl > $$log 2>&1; \
	  grep -E '^(partition ports|PARTITION)' $$log; \
	  grep -q '^PARTITION PORTS PASS$$' $$log || status=1; \
	done; \
	exit $$status

# Top's share of each partition port group, from flat timing at one corner
# The partition's own session names the reference register first.
PORT_BUDGET_CORNER ?= SS
# Groups that a grade lists as known misses, each with the overrun it may reach
PORT_BUDGET_MISSES ?= $(wildcard scripts/flat_timing/misses_$(GRADE).txt)

port-budgets:
	@mkdir -p $(MEASURE_OUT)
	@corner=$(PORT_BUDGET_CORNER); \
	spef=$$(echo $(MEASURE_SPEF_NAMES) | tr ' ' '\n' | sed -n "s/^$$corner://p"); \
	alone=$(MEASURE_OUT)/partition_ports_$$corner.log; \
	log=$(MEASURE_OUT)/port_budgets_$$corner.log; \
	FLAT_CORNER=$$corner FLAT_PARTITION_SPEF=$(subst CORNER,$$spef,$(MEASURE_BG_SPEF)) \
	  $(MEASURE_PARTITION) scripts/flat_timing/partition_ports.tcl > $$alone 2>&1; \
	reference=$$(sed -n 's/^partition ports: reference pin //p' $$alone); \
	if [ -z "$$reference" ]; then \
	  grep -E '^(partition ports|PARTITION)' $$alone; \
	  echo "port budgets: no reference pin from the partition's session in $$alone"; \
	  echo "PORT BUDGETS FAIL"; \
	  exit 1; \
	fi; \
	FLAT_CORNER=$$corner FLAT_REFERENCE_PIN="$$reference" PARTITION_SDC=$(MEASURE_BG_SDC) PORT_GROUPS=$(PORT_GROUPS) \
	  PORT_BUDGET_MISSES=$(PORT_BUDGET_MISSES) \
	  FLAT_TOP_SPEF=$(subst CORNER,$$spef,$(MEASURE_TOP_SPEF)) \
	  FLAT_PARTITION_SPEF=$(subst CORNER,$$spef,$(MEASURE_BG_SPEF)) \
	  FLAT_SDC=$(MEASURE_SDC) $(MEASURE_STA) scripts/flat_timing/port_budgets.tcl > $$log 2>&1; \
	grep -E '^(port budgets|PORT)' $$log; \
	echo "partition's own session in $$alone"; \
	grep -q '^PORT BUDGETS PASS$$' $$log

# Hand-off views of each level, read alone as an integrator loads them
# The top reads the partition as its Liberty view.
VIEWS_CHECK_BG_VIEWS ?= $(BUILD)/dte_bank_group$(GRADE_SUFFIX)/views
VIEWS_CHECK_TOP_VIEWS ?= $(BUILD)/dte_top$(GRADE_SUFFIX)/views
VIEWS_CHECK_CORNERS ?= SS FF
VIEWS_CHECK_MODES ?= func shift
VIEWS_CHECK_THREADS ?= 2
VIEWS_CHECK_STA = VIEWS_PLATFORM=$(MEASURE_PLATFORM) sta -no_init -no_splash -threads $(VIEWS_CHECK_THREADS) -exit

views-check:
	@mkdir -p $(MEASURE_OUT)
	@status=0; \
	for corner in $(VIEWS_CHECK_CORNERS); do \
	  name=$$(echo $$corner | tr A-Z a-z); \
	  for mode in $(VIEWS_CHECK_MODES); do \
	    log=$(MEASURE_OUT)/views_check_dte_bank_group_$${mode}_$$corner.log; \
	    VIEWS_LEVEL=dte_bank_group VIEWS_CORNER=$$corner VIEWS_MODE=$$mode \
	      VIEWS_NETLIST=$(VIEWS_CHECK_BG_VIEWS)/dte_bank_group.v \
	      VIEWS_SPEF=$(VIEWS_CHECK_BG_VIEWS)/dte_bank_group_$$name.spef \
	      VIEWS_SDC=$(VIEWS_CHECK_BG_VIEWS)/dte_bank_group.$$mode.$$name.sdc \
	      $(VIEWS_CHECK_STA) scripts/views_check.tcl > $$log 2>&1; \
	    grep -E '^(views check|VIEWS)' $$log; \
	    grep -q '^VIEWS CHECK PASS$$' $$log || status=1; \
	    log=$(MEASURE_OUT)/views_check_dte_top_$${mode}_$$corner.log; \
	    VIEWS_LEVEL=dte_top VIEWS_CORNER=$$corner VIEWS_MODE=$$mode \
	      VIEWS_NETLIST=$(VIEWS_CHECK_TOP_VIEWS)/dte_top.v \
	      VIEWS_PARTITION_LIB=$(VIEWS_CHECK_BG_VIEWS)/dte_bank_group_$$name.lib \
	      VIEWS_SPEF=$(VIEWS_CHECK_TOP_VIEWS)/dte_top_$$name.spef \
	      VIEWS_SDC=$(VIEWS_CHECK_TOP_VIEWS)/dte_top.$$mode.$$name.sdc \
	      $(VIEWS_CHECK_STA) scripts/views_check.tcl > $$log 2>&1; \
	    grep -E '^(views check|VIEWS)' $$log; \
	    grep -q '^VIEWS CHECK PASS$$' $$log || status=1; \
	  done; \
	done; \
	exit $$status

# SLVT share of each level and of the whole design
slvt-share:
	python3 scripts/slvt_share.py --partition $(MEASURE_BG_NETLIST) --top $(MEASURE_TOP_NETLIST)

# DFI pin table of the integration notes, from the routed top
# The DEF is read as it stands and is no prerequisite, because the table must never start a layout run.
DFI_PINS_DEF ?= $(BUILD)/dte_top$(GRADE_SUFFIX)/6_final.def

dfi-pins:
	python3 scripts/dfi_pins.py $(DFI_PINS_DEF) --out doc/dfi_pins.rst
