# Latency and throughput from the top-level testbench, run by the sign-off
# command into a folder of its own

PYTHON ?= python3

PERF := build/perf

.PHONY: perf-check

perf-check:
	@mkdir -p $(PERF)
	rm -f $(PERF)/perf.rpt
	signoff run signoff/rtu_top.toml --only bench -j 4 --out $(PERF)/signoff
	$(PYTHON) scripts/perf_check.py $(PERF)/signoff/bench/run.*.log > $(PERF)/perf.rpt; \
	  status=$$?; cat $(PERF)/perf.rpt; exit $$status
