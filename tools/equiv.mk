# Equivalence check

EQUIV_BUDGET_S ?= 1800
EQUIV_GOLDEN_X ?= free
EQUIV_LIBS ?= $(SYNTH_LIBS)

empty :=
space := $(empty) $(empty)
comma := ,
quoted_list = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(1)))

# The build folder with its link resolved
EQUIV_ROOT = $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)

# Prove a netlist against its RTL: $(call equiv_run,TOP,NETLIST,DIR,RTL,BLACKBOXES,CLOCKS,CONTROL_RULE,STAGES)
# Run in the resolved build folder with every input one folder below, because
# the checker refuses paths through a link and inputs in its own folder. Scan
# outputs are taken off both sides, and scan_en is held low.
define equiv_run
	@echo "Equivalence of $(2) with the RTL of $(1)"
	@rm -rf $(3)
	@mkdir -p $(3)/in
	@echo "Writing the RTL reference into $(3)/in"
	@$(SYNTH) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(5)) --remove-port scan_out \
	  --findings $(3)/in/ref.findings -o $(3)/in/ref.v $(4) > $(3)/ref.log 2>&1 \
	  || { tail -n 20 $(3)/ref.log; exit 1; }
	@echo "Reference findings:"; grep -v '^\(wire\|memory\|module\|file\|box\) ' $(3)/in/ref.findings || true
	@python3 scripts/drop_ports.py $(2) $(3)/in/net.v --top $(1) --port scan_out
	@cp -r $(8) $(3)/in/stages
	@sed -e "s|@TOP@|$(1)|" -e "s|@LIBERTY@|$(call quoted_list,$(EQUIV_LIBS))|" \
	  -e "s|@CLOCKS@|$(call quoted_list,$(6))|" -e "s|@CONTROL_RULE@|$(7)|" -e "s|@GOLDEN_X@|$(EQUIV_GOLDEN_X)|" \
	  -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" -e "s|@THREADS@|$(THREADS)|" tools/equiv_job.yaml > $(3)/job.yaml
	@cd $(3) && { $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; grep 'Verdict' equiv.log; \
	  if [ $$status -ne 0 ]; then echo "Equivalence of $(1) failed with exit $$status, see $(3)/equiv.log"; exit 1; fi; }
	@echo "Equivalence of $(1) passed"
endef

# Partition: its last placed netlist, with scan, against its RTL
EQUIV_BG_NETLIST ?= $(BUILD)/dte_bank_group/3_place.v
EQUIV_BG_AFTER ?= place-bg

.PHONY: equiv-bg equiv-top
equiv-bg: $(EQUIV_BG_AFTER) $(BUILD)/dte_bank_group/synth.v
	$(call equiv_run,dte_bank_group,$(EQUIV_BG_NETLIST),$(EQUIV_ROOT)/dte_bank_group/equiv,$(BG_RTL),,clk,on,$(BUILD)/dte_bank_group/synth/stages)

# Top: its own logic, with the partitions compared at their pins
# Turn the pulse guard off and leave crossings to the sign-off crossing check,
# because the top's two clocks are asynchronous.
EQUIV_TOP_NETLIST ?= $(BUILD)/dte_top/3_place.v
EQUIV_TOP_AFTER ?= place-top

equiv-top: $(EQUIV_TOP_AFTER) $(BUILD)/dte_top/synth.v
	$(call equiv_run,dte_top,$(EQUIV_TOP_NETLIST),$(EQUIV_ROOT)/dte_top/equiv,$(TOP_RTL),dte_bank_group,clk reg_clk,off,$(BUILD)/dte_top/synth/stages)

# Compare two syntheses register by register, to find what a patch changed:
# $(call equiv_registers,TOP,RELEASED,PATCHED,DIR,BOX_SOURCES,BLACKBOXES,CLOCKS)
# The released netlist is the reference. The check is expected to find
# differences, so it passes on exit 1 with a NOT-EQUIVALENT verdict and every
# differing point listed in DIR/report.json, and fails on anything else.
EQUIV_REGISTER_BUDGET_S ?= 1200

define equiv_registers
	@echo "Register comparison of $(3) with $(2)"
	@rm -rf $(4)
	@mkdir -p $(4)/in
	@$(SYNTH) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(6)) --remove-port scan_out \
	  --findings $(4)/in/ref.findings -o $(4)/in/ref.v $(5) $(2) > $(4)/ref.log 2>&1 \
	  || { tail -n 20 $(4)/ref.log; exit 1; }
	@python3 scripts/drop_ports.py $(3) $(4)/in/net.v --top $(1) --port scan_out
	@sed -e "s|@TOP@|$(1)|" -e "s|@LIBERTY@|$(call quoted_list,$(EQUIV_LIBS))|" \
	  -e "s|@CLOCKS@|$(call quoted_list,$(7))|" -e "s|@CONTROL_RULE@|off|" -e "s|@GOLDEN_X@|$(EQUIV_GOLDEN_X)|" \
	  -e "s|@BUDGET@|$(EQUIV_REGISTER_BUDGET_S)|" -e "s|@THREADS@|$(THREADS)|" -e "/^hints:/d" tools/equiv_job.yaml > $(4)/job.yaml
	@echo "max_reported_differences: 100000" >> $(4)/job.yaml
	@cd $(4) && { $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; grep 'Verdict' equiv.log; \
	  if [ $$status -ne 1 ] || ! grep -q 'Verdict: NOT-EQUIVALENT' equiv.log; then \
	    echo "Register comparison of $(1) ended with exit $$status, see $(4)/equiv.log"; exit 1; fi; }
	@echo "Register comparison of $(1) done, differences in $(4)/report.json"
endef
