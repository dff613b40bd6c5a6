RUMUR ?= rumur
THREADS ?= 4
LIMIT ?= 300
WORK ?= /var/cache/ilrx/formal

RUMUR_FLAGS = --threads $(THREADS) --pack-state off --deadlock-detection stuttering
MODEL_CFLAGS = -O2 -mcx16 -pthread

# line_pool.m also runs with two resets, where the drain check would exceed the time limit
TWO_RESETS = s/^  RESETS: [0-9]*;/  RESETS: 2;/;s/^  DRAIN: [a-z]*;/  DRAIN: false;/
SMALLEST_CAP = s/^  CAP: [0-9]*;/  CAP: 2;/

# line_close.m also runs with the tightest bound that holds, and must fail one segment below it
TIGHT_BOUND = s/^  SLACK: [0-9]*;/  SLACK: 1;/
BOUND_8N = s/^  SLACK: [0-9]*;/  SLACK: 0;/
TWO_LINE_REACH = s/^  REACH: [0-9]*;/  REACH: 16;/

# desc_queues.m runs the close-out of release 1.1, links outside the packet rules and owed closes,
# the owed closes with three channels, where four exceed the time limit
CLOSEOUT_TWO = s/^  CLOSEOUT_RATE: [0-9]*;/  CLOSEOUT_RATE: 2;/
THREE_CHANNELS = s/^  CHANNELS: [0-9]*;/  CHANNELS: 3;/
TWO_CHANNELS = s/^  CHANNELS: [0-9]*;/  CHANNELS: 2;/
BANK_FULL = s/^  BANK_FULL: [0-9]*;/  BANK_FULL: 1;/
OPEN_STARTS = s/^  OPEN_STARTS: [0-9]*;/  OPEN_STARTS: 1;/
DISABLED_BURSTS = s/^  DISABLED_BURSTS: [0-9]*;/  DISABLED_BURSTS: 1;/
SHORT_BURSTS = s/^  SHORT_BURSTS: [0-9]*;/  SHORT_BURSTS: 1;/
OWED_ROOM = s/^  OWED: [0-9]*;/  OWED: 1;/
OWED_EMPTY = s/^  OWED: [0-9]*;/  OWED: 2;/

# $(1) run name, $(2) model, $(3) sed script
define build
	sed -e '$(3)' $(2) > $(WORK)/$(1).m
	$(RUMUR) $(RUMUR_FLAGS) --output $(WORK)/$(1).c $(WORK)/$(1).m
	cc $(MODEL_CFLAGS) -o $(WORK)/$(1) $(WORK)/$(1).c
endef

define verify
	$(call build,$(1),$(2),$(3))
	@cd $(WORK) && status=0 && timeout $(LIMIT) ./$(1) > $(1).log 2>&1 || status=$$?; \
	grep -E 'states, .* rules fired' $(1).log || true; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(1).log; then \
	  grep -A 3 'error trace for' $(1).log || tail -5 $(1).log; \
	  echo "$(1): failed, exit status $$status"; exit 1; fi; \
	echo "$(1): passed"
endef

# $(4) the message that the fault must produce
define expect_failure
	$(call build,$(1),$(2),$(3))
	@cd $(WORK) && status=0 && timeout $(LIMIT) ./$(1) > $(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'error(s) found' $(1).log && grep -qF '$(4)' $(1).log; then \
	  echo "$(1): failed as expected on: $(4)"; \
	else \
	  tail -5 $(1).log; echo "$(1): did not fail on its property, exit status $$status"; exit 1; fi
endef

.PHONY: model model-faults rumur

model: rumur
	mkdir -p $(WORK)
	$(call verify,burst,burst.m,)
	$(call verify,line_pool,line_pool.m,)
	$(call verify,line_pool_resets,line_pool.m,$(TWO_RESETS))
	$(call verify,line_pool_cap2,line_pool.m,$(SMALLEST_CAP))
	$(call verify,line_close,line_close.m,)
	$(call verify,line_close_tight,line_close.m,$(TIGHT_BOUND))
	$(call verify,desc_queues,desc_queues.m,)
	$(call expect_failure,desc_queues_owed,desc_queues.m,$(OWED_ROOM),close-out waited within the packet rules)
	$(call expect_failure,desc_queues_closeout_two,desc_queues.m,$(CLOSEOUT_TWO),descriptor queue overflow)
	$(call expect_failure,desc_queues_bank_full,desc_queues.m,$(BANK_FULL),descriptor queue overflow)
	$(call expect_failure,desc_queues_open_starts,desc_queues.m,$(OPEN_STARTS),descriptor queue overflow)
	$(call expect_failure,desc_queues_disabled_bursts,desc_queues.m,$(DISABLED_BURSTS),descriptor queue overflow)
	$(call expect_failure,desc_queues_short_bursts,desc_queues.m,$(SHORT_BURSTS),descriptor queue overflow)
	$(call expect_failure,desc_queues_owed_open_starts,desc_queues.m,$(THREE_CHANNELS);$(OWED_ROOM);$(OPEN_STARTS),descriptor queue overflow)
	$(call verify,desc_queues_owed_disabled_bursts,desc_queues.m,$(THREE_CHANNELS);$(OWED_ROOM);$(DISABLED_BURSTS))
	$(call expect_failure,desc_queues_owed_short_bursts,desc_queues.m,$(THREE_CHANNELS);$(OWED_ROOM);$(SHORT_BURSTS),descriptor queue overflow)
	$(call verify,desc_queues_empty_open_starts,desc_queues.m,$(THREE_CHANNELS);$(OWED_EMPTY);$(OPEN_STARTS))

model-faults: rumur
	mkdir -p $(WORK)
	$(call expect_failure,burst_flush_in_packet,burst.m,s/^  FAULT: 0;/  FAULT: 1;/,line closed while an open packet claims it)
	$(call expect_failure,burst_close_in_practice,burst.m,s/^  FAULT: 0;/  FAULT: 2;/,no line left open after its channel moved past it)
	$(call expect_failure,burst_truncated_stays_open,burst.m,s/^  FAULT: 0;/  FAULT: 3;/,second descriptor for one packet)
	$(call expect_failure,burst_disabled_keeps_packet,burst.m,s/^  FAULT: 0;/  FAULT: 4;/,packet with lost or foreign data closed good)
	$(call expect_failure,burst_idle_ends_counted,burst.m,s/^  FAULT: 0;/  FAULT: 5;/,packet of a clean link closed with error)
	$(call expect_failure,line_pool_no_acknowledge,line_pool.m,$(TWO_RESETS);s/^  FAULT: 0;/  FAULT: 1;/,line delivered that is not committed or was read before)
	$(call expect_failure,line_pool_synchronized_entry,line_pool.m,$(TWO_RESETS);s/^  FAULT: 0;/  FAULT: 2;/,line delivered that is not committed or was read before)
	$(call expect_failure,line_pool_ready_ignores_inflight,line_pool.m,s/^  FAULT: 0;/  FAULT: 3;/,deq_ready was 1 and the grant got no response)
	$(call expect_failure,line_pool_close_without_ahead,line_pool.m,s/^  FAULT: 0;/  FAULT: 4;/,read of undefined value in next_line)
	$(call expect_failure,line_pool_no_table_reset,line_pool.m,s/^  FAULT: 0;/  FAULT: 5;/,read of undefined value in next_line)
	$(call expect_failure,line_close_owed_left_to_maintenance,line_close.m,s/^  FAULT: 0;/  FAULT: 1;/,at most one close owed)
	$(call expect_failure,line_close_two_line_reach,line_close.m,$(TWO_LINE_REACH),beyond the lines that a pass reaches)
	$(call expect_failure,line_close_bound_8n,line_close.m,$(BOUND_8N),pointer advanced more than 8n + SLACK segments in n cycles)
	$(call expect_failure,desc_queues_no_hold,desc_queues.m,$(TWO_CHANNELS);$(OWED_EMPTY);$(OPEN_STARTS);s/^  FAULT: 0;/  FAULT: 1;/,line closed before its owed close is paid)
	$(call expect_failure,desc_queues_never_paid,desc_queues.m,$(TWO_CHANNELS);$(OWED_EMPTY);$(OPEN_STARTS);s/^  FAULT: 0;/  FAULT: 2;/,liveness property "owed closes paid and the close-out over" violated)
	$(call expect_failure,desc_queues_no_refusal,desc_queues.m,$(TWO_CHANNELS);$(OWED_EMPTY);$(OPEN_STARTS);s/^  FAULT: 0;/  FAULT: 3;/,at most one close owed)

rumur:
	command -v $(RUMUR) > /dev/null || { apt-get update && apt-get install -y rumur; }
