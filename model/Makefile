# =============================================================================
# Makefile  build and run the Murphi ordering models
# =============================================================================

MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD     ?= $(MODEL_DIR)/../build/model
RUMUR     ?= rumur
CC        := gcc
CFLAGS    := -std=c11 -O2 -mcx16
THREADS   := 2
TIME_OUT  := 300

RUMUR_FLAGS := --quiet --threads $(THREADS) --pack-state off --deadlock-detection stuck

# -----------------------------------------------------------------------------
# Variants that break one rule each, and the error each must end with
# -----------------------------------------------------------------------------

MESSAGE_VARIANTS  := WRITE_BEFORE_DATA B_BEFORE_QUEUE NO_SAME_LINE_ORDER NO_ID_ORDER ILLEGAL_TAKES_LINES
PIPELINE_VARIANTS := NO_TWO_PART_MASK NO_OWN_MASK NO_ACT_REFPB_MASK NO_PRE_MASK NO_SLOT_RULE \
                     NO_REFRESH_FORCE FORCE_ABOVE_COLUMNS SHORT_CCD

EXPECT_WRITE_BEFORE_DATA   := deadlock
EXPECT_B_BEFORE_QUEUE      := read misses a write acknowledged before it
EXPECT_NO_SAME_LINE_ORDER  := same-line entries passed in a bank queue
EXPECT_NO_ID_ORDER         := read returned out of acceptance order
EXPECT_ILLEGAL_TAKES_LINES := deadlock
EXPECT_NO_TWO_PART_MASK    := CA slot collision
EXPECT_NO_OWN_MASK         := ZQCAL START with no calibration due
EXPECT_NO_ACT_REFPB_MASK   := violated by ACT after REFpb
EXPECT_NO_PRE_MASK         := tPPD violated
EXPECT_NO_SLOT_RULE        := column slot taken by the
EXPECT_NO_REFRESH_FORCE    := refresh never more than eight postponed
EXPECT_FORCE_ABOVE_COLUMNS := column slot taken by a one-part command
EXPECT_SHORT_CCD           := every queued entry issues within the wait limit

# tCCD of one dfi_clk cycle leaves no free CA slot between column commands
EDIT_SHORT_CCD := s/^  T_CCD      : 4;/  T_CCD      : 2;/

edit = $(if $(EDIT_$(1)),$(EDIT_$(1)),s/^\(  $(1) *: \)false;/\1true;/)

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: all model message pipeline variants clean
.DELETE_ON_ERROR:
.SECONDARY:

all model: message pipeline variants
	@cat $(BUILD)/*.result > $(BUILD)/summary.txt
	@cat $(BUILD)/summary.txt

message:  $(BUILD)/message.result
pipeline: $(BUILD)/pipeline.result
variants: $(foreach v,$(MESSAGE_VARIANTS),$(BUILD)/message_$(v).result) \
          $(foreach v,$(PIPELINE_VARIANTS),$(BUILD)/pipeline_$(v).result)

$(BUILD):
	mkdir -p $@

# -----------------------------------------------------------------------------
# Checker generation
# -----------------------------------------------------------------------------

$(BUILD)/%.m: $(MODEL_DIR)/%.m | $(BUILD)
	cp $< $@

define variant_source
$(BUILD)/$(1)_$(2).m: $(MODEL_DIR)/$(1).m | $(BUILD)
	sed -e '$(call edit,$(2))' $$< > $$@
	! cmp -s $$< $$@
endef
$(foreach v,$(MESSAGE_VARIANTS),$(eval $(call variant_source,message,$(v))))
$(foreach v,$(PIPELINE_VARIANTS),$(eval $(call variant_source,pipeline,$(v))))

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# The designed models must finish with no error. A time-out, a crash or a
# missing summary fails, because a partial search proves nothing.
$(BUILD)/message.result $(BUILD)/pipeline.result: $(BUILD)/%.result: $(BUILD)/%.bin
	@start=$$(date +%s); \
	timeout $(TIME_OUT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^\t\([0-9]*\) states, .*/\1/p' $(BUILD)/$*.log); \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log || [ -z "$$states" ]; then \
	  echo "FAIL $* exit $$status after $$seconds s, see $(BUILD)/$*.log"; exit 1; \
	fi; \
	printf '%-30s %-6s %10s states %5s s\n' $* pass $$states $$seconds | tee $@

# A variant must stop on its own error within the time limit. Passing, timing
# out or failing on another error all fail the run.
$(BUILD)/%.result: $(BUILD)/%.bin
	@start=$$(date +%s); \
	timeout $(TIME_OUT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^\t\([0-9]*\) states, .*/\1/p' $(BUILD)/$*.log); \
	expect='$(EXPECT_$(patsubst pipeline_%,%,$(patsubst message_%,%,$*)))'; \
	if [ $$status -ne 1 ] || [ -z "$$states" ] || ! grep -q "error trace for the error" $(BUILD)/$*.log \
	   || ! sed -n '/error trace for the error/{n;n;p;}' $(BUILD)/$*.log | grep -q "$$expect"; then \
	  echo "FAIL $* exit $$status after $$seconds s, expected \"$$expect\", see $(BUILD)/$*.log"; exit 1; \
	fi; \
	printf '%-30s %-6s %10s states %5s s\n' $* caught $$states $$seconds | tee $@

clean:
	rm -rf $(BUILD)
