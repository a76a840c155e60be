# Tests of frame acceptance at the input port, STATUS across presetn and the counter reply in
# rst_n, on the current RTL, and on release 3.0's sources, where every case but port-accept's case f
# must fail. port-accept-selftest plants case f's own fault. RULES_RTL_FILES names other sources,
# such as another checkout's rtl/*.v.

RULES_RTL_FILES ?= $(sort $(wildcard rtl/*.v))
PORT_ACCEPT_LANES ?= 4 6 10

.PHONY: port-accept port-accept-selftest status-presetn reply-hold rules-released

port-accept:
	@echo "port-accept: frames accepted or discarded as their SOF beats move, their maps read then, and the port's capacity, at LANES $(PORT_ACCEPT_LANES)"
	BENCH_SIM="$(BENCH_SIM)" RTL_FILES="$(RULES_RTL_FILES)" LANES_LIST="$(PORT_ACCEPT_LANES)" tests/port_accept/run.sh

port-accept-selftest:
	@echo "port-accept-selftest: bit 9 of the interpolator's second request place stored as 1, which case f must catch, at LANES $(PORT_ACCEPT_LANES)"
	BENCH_SIM="$(BENCH_SIM)" LANES_LIST="$(PORT_ACCEPT_LANES)" CASES=pending_bit9 tests/port_accept/selftest.sh

status-presetn:
	@echo "status-presetn: sticky bits and CLK_RESET read in and just after presetn"
	BENCH_SIM="$(BENCH_SIM)" RTL_FILES="$(RULES_RTL_FILES)" tests/status_presetn/run.sh

reply-hold:
	@echo "reply-hold: the counter reply word holds still while rst_n falls into a STALL_COUNT read"
	BENCH_SIM="$(BENCH_SIM)" RTL_FILES="$(RULES_RTL_FILES)" tests/reply_hold/run.sh

# Each test on release 3.0's sources, where each of its cases must fail in its own way
rules-released:
	@echo "rules-released: port-accept (cases a to e), status-presetn and reply-hold on release 3.0's sources, where every case must fail"
	@passed=0; \
	failed=0; \
	for test in port_accept status_presetn reply_hold; do \
	    if BENCH_SIM="$(BENCH_SIM)" RELEASED_RTL_FILES="$(RELEASE_3_0_RTL_FILES)" LANES_LIST="$(PORT_ACCEPT_LANES)" \
	       CASES=released_sources tests/$$test/selftest.sh; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
