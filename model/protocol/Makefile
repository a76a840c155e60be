# Row window protocol models

BUILD ?= ../../build/model
THREADS ?= 4
TIME_LIMIT ?= 300
export BUILD THREADS TIME_LIMIT

MESSAGES := ./check.sh window_messages.m
PIPELINE := ./check.sh window_pipeline.m

.PHONY: all messages pipeline broken clean

all: messages pipeline

messages:
	$(MESSAGES) FAULT_NONE stuck pass

pipeline:
	$(PIPELINE) FAULT_NONE stuttering pass

# Each variant must fail with its own message. One thread gives the
# shortest trace and the same one on every run.
broken: THREADS = 1
broken:
	$(MESSAGES) FAULT_MARK_NO_ROW_END stuck "order: read of a slot after its release"
	$(MESSAGES) FAULT_RELEASE_BEFORE_GRANT stuck "order: read of a slot after its release"
	$(MESSAGES) FAULT_RELEASE_AFTER_READ stuck "deadlock"
	$(MESSAGES) FAULT_RELEASE_AFTER_READ off "liveness property .* violated"
	$(MESSAGES) FAULT_MARK_AT_ENTRY stuck "deadlock"
	$(MESSAGES) FAULT_RELEASE_INCOMPLETE stuck "ownership: write to a released slot"
	$(MESSAGES) FAULT_KEEP_READ_WORDS stuck "unexpected message: write of a frame that has been read"
	$(MESSAGES) FAULT_ROW_CHECK_ONE_AHEAD stuck "data: read of a row that is not complete"
	$(MESSAGES) FAULT_NO_SLOT_CHECK stuck "ownership: write to a slot that holds another row"
	$(MESSAGES) FAULT_OWN_AT_WRITE stuck "ownership: write to a slot that holds another row"
	$(MESSAGES) FAULT_COUNT_ANY_ORDER stuck "unexpected message: rows complete out of order"
	$(MESSAGES) FAULT_WRITE_BYPASS stuck "order: write reached a slot before the last read of its old row"
	$(MESSAGES) FAULT_WRONG_ENTRY stuck "data: bank word holds"
	$(PIPELINE) FAULT_MARK_NO_ROW_END stuttering "order: read of a slot after its release"
	$(PIPELINE) FAULT_RELEASE_BEFORE_GRANT stuttering "order: read of a slot after its release"
	$(PIPELINE) FAULT_RELEASE_AFTER_READ stuttering "deadlock"
	$(PIPELINE) FAULT_RELEASE_AFTER_READ off "liveness property .* violated"
	$(PIPELINE) FAULT_MARK_AT_ENTRY stuttering "deadlock"
	$(PIPELINE) FAULT_RELEASE_INCOMPLETE stuttering "deadlock"
	$(PIPELINE) FAULT_KEEP_READ_WORDS stuttering "unexpected message: write of a frame that has been read"
	$(PIPELINE) FAULT_ROW_CHECK_ONE_AHEAD stuttering "data: read of a row that is not complete"
	$(PIPELINE) FAULT_OWN_AT_WRITE stuttering "ownership: write to a slot that holds another row"
	$(PIPELINE) FAULT_WRONG_ENTRY stuttering "data: bank word holds"
	$(PIPELINE) FAULT_PRIORITY_NO_HOLD stuttering "bank: two accesses in one cycle"
	$(PIPELINE) FAULT_CREDIT_ANY stuttering "credit: output buffer overflow"

clean:
	rm -rf $(BUILD)
