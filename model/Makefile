# Murphi models of the mailbox hand-over, checked with rumur (make model; not run in CI)

HERE := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD := $(abspath $(HERE)../build/model)

RUMUR := rumur
CC := gcc
CFLAGS := -O2 -mcx16
THREADS := 2
LIMIT := 300

SHELL := /bin/bash

# message model as written
messages_SOURCE := mailbox_messages.m
messages_SET :=

# pipeline model in the sizes that fit the limit
two_threads_SOURCE := thread_pipeline.m
two_threads_SET :=
write_mailbox_SOURCE := thread_pipeline.m
write_mailbox_SET := PM_READS=0 TRACKED_PM_BYTES=0 WRITE_MBX_WORDS=1
read_mailbox_SOURCE := thread_pipeline.m
read_mailbox_SET := PM_WRITES=0 TRACKED_PM_BYTES=0 READ_MBX_WORDS=1
four_threads_SOURCE := thread_pipeline.m
four_threads_SET := THREADS=1 OTHERS=3 PM_WORDS=2 MERGE_DEPTH=2
four_threads_mailbox_SOURCE := thread_pipeline.m
four_threads_mailbox_SET := THREADS=1 OTHERS=3 PM_READS=0 TRACKED_PM_BYTES=0 WRITE_MBX_WORDS=1 MERGE_DEPTH=2

RUNS := messages two_threads write_mailbox read_mailbox four_threads four_threads_mailbox

# Broken copies, each without one rule of the protocol or one bypass of the pipeline:
# the run it is made from, the sed edit, and the message the run must stop with.
settling_BROKEN := messages|/case AWAIT_EOF, PENDING:/{n;s/granted := false;/granted := true;/}|committed write mailbox holds data of another frame
tx_reset_BROKEN := messages|/tail_on_wire := false;/{n;/Release(m);/d}|hand-over committed for a frame that did not leave whole
sent_drop_BROKEN := messages|s/phase = PENDING \& mailbox\[m\].tail_on_wire then/phase = PENDING then/|hand-over dropped for a frame that left whole
first_byte_BROKEN := messages|s/if RightState(m) \& c = 0 then/if RightState(m) then/|datagram partly taken
mcu_restart_BROKEN := messages|/The MCU sees the core reset/,+2d|MCU read a write mailbox that is not FULL
same_cycle_BROKEN := two_threads|/arrival\[l\] := port0.data\[l\];/d|neither the latest committed nor its own
own_write_BROKEN := two_threads|/arrival\[l\] := thread\[arrival_thread\].overlay_data\[l\];/d|neither the latest committed nor its own
write_through_BROKEN := two_threads|/held_data\[entry.write_lane\] := entry.write_value;/d|neither the latest committed nor its own
datagram_end_BROKEN := two_threads|/held_valid := false;/{N;/held_word;/{N;N;N;d}}|held word used in a later datagram
commit_delay_BROKEN := four_threads_mailbox|s/^  COMMIT_MIN : 7;/  COMMIT_MIN : 6;/|committed before its data left
byte_gap_BROKEN := four_threads|s/^  MIN_GAP : 5;/  MIN_GAP : 4;/|fetch requested before the previous fetch returned

BROKEN := settling tx_reset sent_drop first_byte mcu_restart same_cycle own_write write_through \
          datagram_end commit_delay byte_gap

.PHONY: model model-broken tool clean

model: tool
	@rm -f $(BUILD)/summary.txt
	@for run in $(RUNS); do $(MAKE) -s --no-print-directory run-$$run || exit 1; done
	@echo "all $(words $(RUNS)) runs passed, summary in $(BUILD)/summary.txt"

model-broken: tool
	@rm -f $(BUILD)/broken.txt
	@for name in $(BROKEN); do $(MAKE) -s --no-print-directory broken-$$name || exit 1; done
	@echo "all $(words $(BROKEN)) broken copies failed as expected, list in $(BUILD)/broken.txt"

tool:
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found: apt-get install -y rumur"; exit 1; }
	@mkdir -p $(BUILD)

# source of one run: the model with its constants replaced, each replacement checked
$(BUILD)/%.m: $(HERE)mailbox_messages.m $(HERE)thread_pipeline.m | tool
	@cp $(HERE)$($*_SOURCE) $@
	@for setting in $($*_SET); do \
	  key=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$key : [0-9]*;/  $$key : $$value;/" $@; \
	  grep -q "^  $$key : $$value;" $@ || { echo "$*: no constant $$key"; exit 1; }; \
	done

# verifier of one source, built and run within the limit
$(BUILD)/%.log: $(BUILD)/%.m
	@$(RUMUR) --quiet --threads $(THREADS) --pack-state off --deadlock-detection stuck \
	  --output $(BUILD)/$*.c $<
	@$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$* > $@.part 2>&1; status=$$?; \
	echo "exit $$status after $$(( $$(date +%s) - start )) s" >> $@.part; \
	mv $@.part $@

# A run passes only when the verifier ends in time, finds no error and hits every cover.
run-%: $(BUILD)/%.m
	@rm -f $(BUILD)/$*.log
	@$(MAKE) -s --no-print-directory $(BUILD)/$*.log
	@log=$(BUILD)/$*.log; \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $$log | tail -n 1); \
	seconds=$$(sed -n 's/^exit [0-9]* after \([0-9]*\) s$$/\1/p' $$log); \
	if grep -q "^exit 124 " $$log; then result="FAIL, ran past $(LIMIT) s"; \
	elif grep -q "^exit 0 " $$log && grep -q "No error found" $$log; then result=pass; \
	else result="FAIL, $$(grep -m 1 -E 'failed|violated|not hit|deadlock|undefined' $$log | sed 's/^[[:space:]]*//')"; fi; \
	printf '%-22s %10s states %5s s  %s\n' $* "$${states:-?}" "$$seconds" "$$result" | tee -a $(BUILD)/summary.txt; \
	[ "$$result" = pass ]

# A broken copy passes only when its verifier stops with the expected message.
broken-%: tool
	@spec='$($*_BROKEN)'; base=$${spec%%|*}; rest=$${spec#*|}; edit=$${rest%%|*}; expected=$${rest#*|}; \
	$(MAKE) -s --no-print-directory $(BUILD)/$$base.m || exit 1; \
	cp $(BUILD)/$$base.m $(BUILD)/broken_$*.m; \
	sed -i "$$edit" $(BUILD)/broken_$*.m; \
	if cmp -s $(BUILD)/$$base.m $(BUILD)/broken_$*.m; then echo "broken_$*: the edit changed nothing"; exit 1; fi; \
	rm -f $(BUILD)/broken_$*.log; \
	$(MAKE) -s --no-print-directory $(BUILD)/broken_$*.log || exit 1; \
	log=$(BUILD)/broken_$*.log; \
	if grep -q "^exit 1 " $$log && grep -q -F "$$expected" $$log; then result="failed as expected: $$expected"; \
	else result="NOT CAUGHT: $$(tail -n 1 $$log)"; fi; \
	printf '%-28s %s\n' broken_$* "$$result" | tee -a $(BUILD)/broken.txt; \
	[ "$${result#failed as expected}" != "$$result" ]

clean:
	rm -rf $(BUILD)
