# QUEUE DEPTH MODEL
# The legal run covers every set of COR-to-PKR delays within three cycles of each other, at
# the package's L. The fault run passes only when the search reports an overflow.
QUEUE_DIR := $(BUILD)/queue_depth
QUEUE_ENTRIES := 8
QUEUE_LANES := $(shell sed -n 's/^ *localparam int L = \([0-9]\);.*/\1/p' rtl/raja_pkg.sv)

.PHONY: queue-depth queue-depth-fault

queue-depth: $(QUEUE_DIR)/legal.log

queue-depth-fault: $(QUEUE_DIR)/fault.log

$(QUEUE_DIR)/pkr_queue_depth: model/queue/pkr_queue_depth.c
	mkdir -p $(@D)
	$(CC) -O2 -o $@ $<

$(QUEUE_DIR)/legal.log: $(QUEUE_DIR)/pkr_queue_depth rtl/raja_pkg.sv model/queue.mk
	test -n "$(QUEUE_LANES)"
	timeout 300 $< --lanes $(QUEUE_LANES) --depth $(QUEUE_ENTRIES) --spread 3 > $@.running 2>&1 || { tail -n 40 $@.running; exit 1; }
	grep -q '^result: no queue exceeds $(QUEUE_ENTRIES) entries' $@.running
	mv $@.running $@
	tail -n 2 $@

# The fault run forms a slot every cycle, because with gaps the search reaches the same
# overflow only after 91 million states and three minutes.
$(QUEUE_DIR)/fault.log: $(QUEUE_DIR)/pkr_queue_depth rtl/raja_pkg.sv model/queue.mk
	test -n "$(QUEUE_LANES)"
	timeout 300 $< --lanes $(QUEUE_LANES) --depth $(QUEUE_ENTRIES) --delays 0,4,8,12 --gaps 0 > $@.running 2>&1; test $$? -eq 1
	grep -q '^overflow at delays 0,4,8,12' $@.running
	mv $@.running $@
	grep -m1 '^overflow' $@
