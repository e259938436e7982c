# Protocol models

BUILD := ../build/model
MODELS := dcc_messages dcc_pipeline
RUMUR := rumur
CC := cc
CFLAGS := -O2 -mcx16
TIMEOUT := timeout 300

# Print the verdict and the state count of one verifier log
summary = awk '/error trace for the error/ {getline; getline; sub(/^[ \t]+/, ""); error = $$0} \
  /No error found/ {error = "no error found"} \
  /deadlock/ && error == "" {error = "deadlock"} \
  /states, .* rules fired/ {states = $$1; seconds = $$NF} \
  END {printf "%s, %s states, %s\n", (error == "" ? "no verdict" : error), states, seconds}' $(1)

.PHONY: all broken clean $(MODELS)
.SECONDARY:

all: $(MODELS)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(MODELS): %: $(BUILD)/%
	@echo "checking $@"
	@$(TIMEOUT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	grep -h "cover" $(BUILD)/$@.log | sed 's/^[ \t]*/  /'; \
	echo "$@: $$($(call summary,$(BUILD)/$@.log))"; \
	if [ $$status -eq 124 ]; then echo "$@: stopped after 300 s"; fi; \
	exit $$status

# Bad rules, each of which must make its model fail
BROKEN := victim_freed_on_send stale_fill_placed acknowledgement_lost \
  same_cycle_write_missed same_cycle_fill_placed switch_ignored \
  switch_ignored_at_decision switch_read_at_write

victim_freed_on_send.model := dcc_messages
victim_freed_on_send.sed := s/^    victim\[v\]\.state := V_SENT;/    victim[v].state := V_FREE;/
stale_fill_placed.model := dcc_messages
stale_fill_placed.sed := s/^    stage\[s\]\.place := !tracker\[i\]\.stale;/    stage[s].place := true;/
acknowledgement_lost.model := dcc_messages
acknowledgement_lost.sed := s/^    far_write\[v\]\.state = F_DONE$$/    far_write[v].state = F_DONE \& false/
same_cycle_write_missed.model := dcc_pipeline
same_cycle_write_missed.sed := s/o\.tracker\[j\]\.state != R_READY then/(o.tracker[j].state = R_BLOCK | o.tracker[j].state = R_MISS) then/
same_cycle_fill_placed.model := dcc_pipeline
same_cycle_fill_placed.sed := s/ \& !(w_done \& w_line = o\.tracker\[i\]\.line);/;/
switch_ignored.model := dcc_messages
switch_ignored.sed := s/return !pair_off & compresses/return compresses/
switch_ignored_at_decision.model := dcc_pipeline
switch_ignored_at_decision.sed := s/return !unpaired & compresses/return compresses/
switch_read_at_write.model := dcc_pipeline
switch_read_at_write.sed := s/^      keep := o\.merge\.keep;/      keep := o.merge.keep \& !pair_off;/

broken: $(BROKEN:%=broken-%)

broken-%: | $(BUILD)
	@mkdir -p $(BUILD)/broken
	@echo "checking $($*.model) with $*"
	@sed -e '$($*.sed)' $($*.model).m > $(BUILD)/broken/$*.m
	@if cmp -s $($*.model).m $(BUILD)/broken/$*.m; then echo "$*: patch did not apply"; exit 1; fi
	@$(RUMUR) --output $(BUILD)/broken/$*.c $(BUILD)/broken/$*.m
	@$(CC) $(CFLAGS) -o $(BUILD)/broken/$* $(BUILD)/broken/$*.c -lpthread
	@$(TIMEOUT) $(BUILD)/broken/$* > $(BUILD)/broken/$*.log 2>&1; status=$$?; \
	echo "$*: $$($(call summary,$(BUILD)/broken/$*.log))"; \
	if [ $$status -ne 1 ]; then echo "$*: expected the model to fail"; exit 1; fi

clean:
	rm -rf $(BUILD)
