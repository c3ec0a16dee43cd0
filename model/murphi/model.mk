# Protocol models

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_DIR := model/murphi
MODEL_BUILD := $(or $(BUILD),build)/murphi

# Set switch $(1) of a model to $(2)
model_switch = -e 's/^\(  $(1)\) : [a-z0-9]*;/\1 : $(2);/'

# Each run names its model, the verdict it must give and its switch edits.
# A run that expects "error" passes only when the checker finds the
# counterexample with the message given, which shows that the check works.
MODEL_RUNS := messages messages-illegal messages-starved messages-collision \
  messages-busy-edge pipeline pipeline-collision pipeline-shared-mux \
  pipeline-busy-edge pipeline-credit

model_source_messages := messages
model_expect_messages := pass

model_source_messages-illegal := messages
model_expect_messages-illegal := pass
model_edit_messages-illegal := $(call model_switch,ILLEGAL_COMMANDS,1) \
  $(call model_switch,REQUEST_BUDGET,1)

model_source_messages-starved := messages
model_expect_messages-starved := error
model_message_messages-starved := backdoor request starved
model_edit_messages-starved := $(model_edit_messages-illegal) \
  $(call model_switch,CHECK_WAIT_ALWAYS,true)

model_source_messages-collision := messages
model_expect_messages-collision := error
model_message_messages-collision := live write word lost to a live read
model_edit_messages-collision := $(model_edit_messages-illegal) \
  $(call model_switch,CHECK_WRITE_LOSS,true)

model_source_messages-busy-edge := messages
model_expect_messages-busy-edge := error
model_message_messages-busy-edge := two owners of the SRAM in one edge
model_edit_messages-busy-edge := $(call model_switch,REQUEST_BUDGET,1) \
  $(call model_switch,BACKDOOR_TAKES_BUSY_EDGE,true)

model_source_pipeline := pipeline
model_expect_pipeline := pass

model_source_pipeline-collision := pipeline
model_expect_pipeline-collision := error
model_message_pipeline-collision := live write word lost to a live read
model_edit_pipeline-collision := $(call model_switch,ILLEGAL_BURSTS,1) \
  $(call model_switch,CHECK_WRITE_LOSS,true)

model_source_pipeline-shared-mux := pipeline
model_expect_pipeline-shared-mux := error
model_message_pipeline-shared-mux := backdoor read lost beside a live read
model_edit_pipeline-shared-mux := $(call model_switch,SHARED_READ_MUX,true)

model_source_pipeline-busy-edge := pipeline
model_expect_pipeline-busy-edge := error
model_message_pipeline-busy-edge := two owners of one SRAM in one edge
model_edit_pipeline-busy-edge := $(call model_switch,BACKDOOR_TAKES_BUSY_EDGE,true)

model_source_pipeline-credit := pipeline
model_expect_pipeline-credit := error
model_message_pipeline-credit := credits add up
model_edit_pipeline-credit := $(call model_switch,TOP_IGNORES_CREDIT,true)

MODEL_TARGETS := $(addprefix model-,$(MODEL_RUNS))

.PHONY: model model-tool $(MODEL_TARGETS)

model-tool:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }

# Run one case and record its verdict, so that every case runs before the summary
$(MODEL_TARGETS): model-%: model-tool
	@mkdir -p $(MODEL_BUILD)
	@rm -f $(MODEL_BUILD)/$*.verdict
	@echo "model: $* (expect $(model_expect_$*))"
	@sed -e "" $(model_edit_$*) $(MODEL_DIR)/$(model_source_$*).m > $(MODEL_BUILD)/$*.m
	@$(if $(model_edit_$*),if cmp -s $(MODEL_DIR)/$(model_source_$*).m $(MODEL_BUILD)/$*.m; then \
	  echo "model: $* switch edits changed nothing"; echo "broken" > $(MODEL_BUILD)/$*.verdict; exit 0; \
	fi;) \
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection off \
	  --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m \
	  && $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread \
	  || { echo "model: $* did not build"; echo "broken" > $(MODEL_BUILD)/$*.verdict; exit 0; }; \
	start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states,' $(MODEL_BUILD)/$*.log | tail -1 | tr -dc 0-9); \
	if [ $$status -eq 124 ]; then verdict=timeout; \
	elif [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$*.log; then verdict=pass; \
	elif grep -q 'error(s) found' $(MODEL_BUILD)/$*.log; then \
	  if grep -q '$(model_message_$*)' $(MODEL_BUILD)/$*.log; then verdict=error; else verdict=other-error; fi; \
	else verdict=crash; fi; \
	echo "model: $* $${states:-?} states in $$seconds s, $$verdict"; \
	if [ $$verdict = error ] || [ $$verdict = other-error ]; then \
	  grep -m1 'Assertion failed\|invariant .* failed' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/model:   /'; \
	fi; \
	echo $$verdict > $(MODEL_BUILD)/$*.verdict

model: $(MODEL_TARGETS)
	@failed=0; \
	$(foreach run,$(MODEL_RUNS),verdict=$$(cat $(MODEL_BUILD)/$(run).verdict 2>/dev/null || echo missing); \
	  if [ "$$verdict" != $(model_expect_$(run)) ]; then \
	    echo "model: $(run) gave $$verdict, expected $(model_expect_$(run))"; failed=$$((failed + 1)); \
	  fi;) \
	echo "model: $$(( $(words $(MODEL_RUNS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]
