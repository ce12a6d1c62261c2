# Murphi models of the fill protocol and the directory pipeline

RUMUR ?= rumur
CC ?= gcc
CFLAGS ?= -O2 -mcx16
THREADS ?= 4
BUILD ?= ../build/model

RUMUR_FLAGS = --pack-state off

# sed edit that sets one constant of a model
set = -e 's/^  $(1): .*;/  $(1): $(2);/'

# models that must pass
base_apc_protocol := apc_protocol
base_apc_pipeline := apc_pipeline
base_apc_pipeline_two_sets := apc_pipeline
edits_apc_pipeline_two_sets := $(call set,SETS,2) $(call set,KEYS,2) \
  $(call set,KEYS_IN_SET_0,1) $(call set,MAX_PINS,2)

passing := apc_protocol apc_pipeline apc_pipeline_two_sets

# Each variant turns one fix off and must fail. They run on one thread so
# that the trace is a shortest one.
base_protocol_no_cancel := apc_protocol
edits_protocol_no_cancel := $(call set,DMA_CANCELS,false) \
  $(call set,BOOKKEEPING_CHECKS,false) $(call set,CORE_RESETS,0) \
  $(call set,NOC_RESETS,1)

base_protocol_count_at_accept := apc_protocol
edits_protocol_count_at_accept := $(call set,COUNT_AT_PORT_REGISTER,false) \
  $(call set,BOOKKEEPING_CHECKS,false) $(call set,CORE_RESETS,1) \
  $(call set,NOC_RESETS,0)

base_protocol_no_fifo_handshake := apc_protocol
edits_protocol_no_fifo_handshake := $(call set,FIFO_RESET_HANDSHAKE,false) \
  $(call set,BOOKKEEPING_CHECKS,false) $(call set,CORE_RESETS,0)

base_protocol_client_keeps_pins := apc_protocol
edits_protocol_client_keeps_pins := $(call set,CLIENT_RESET_WITH_CORE,false) \
  $(call set,BOOKKEEPING_CHECKS,false) $(call set,CORE_RESETS,1) \
  $(call set,NOC_RESETS,0)

base_pipeline_releases_dropped := apc_pipeline
edits_pipeline_releases_dropped := $(call set,RELEASES_SURVIVE_RETRY,false)

base_pipeline_whole_row := apc_pipeline
edits_pipeline_whole_row := $(call set,FORWARD_SCOREBOARD_CLEARS,false)

base_pipeline_busy_in_wb := apc_pipeline
edits_pipeline_busy_in_wb := $(edits_apc_pipeline_two_sets) \
  $(call set,TAG_BUSY_LEAVING_CMP,false)

failing := protocol_no_cancel protocol_count_at_accept \
  protocol_no_fifo_handshake \
  protocol_client_keeps_pins pipeline_releases_dropped pipeline_whole_row \
  pipeline_busy_in_wb

$(foreach name,$(failing),$(eval threads_$(name) := 1))

.PHONY: all models variants clean
all: models variants
models: $(passing:%=$(BUILD)/%.pass)
variants: $(failing:%=$(BUILD)/%.fails)

$(BUILD):
	mkdir -p $@

.SECONDEXPANSION:
$(BUILD)/%.m: $$(base_$$*).m Makefile | $(BUILD)
	sed -e '' $(edits_$*) $< > $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --threads $(or $(threads_$*),$(THREADS)) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.bin
	./$< > $(BUILD)/$*.log
	@grep -q 'No error found' $(BUILD)/$*.log
	@echo "$*: pass, $$(grep -E 'states, .* rules fired' $(BUILD)/$*.log | tr -s ' \t' ' ')"
	@touch $@

# The checker exits with 1 when it finds an error.
$(BUILD)/%.fails: $(BUILD)/%.bin
	! ./$< > $(BUILD)/$*.log
	@grep -q 'error trace' $(BUILD)/$*.log
	@echo "$*: fails as expected, $$(sed -n '/error trace for the error/{n;n;p;}' $(BUILD)/$*.log | tr -s ' \t' ' ')"
	@touch $@

.SECONDARY:

clean:
	rm -rf $(BUILD)
