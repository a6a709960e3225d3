# Latency and throughput from the top-level testbench, run by the sign-off
# command into a folder of its own

PYTHON ?= python3

PERF := build/perf$(SIGNED_SUFFIX)

# The top's sign-off configuration is named after its folder, and its
# design file lies beside its RTL.
PERF_CONFIG ?= signoff/$(notdir $(SIGNED_TOP)).toml
PERF_DESIGN := $(patsubst %rtl,%design.json,$(SIGNED_RTL))

.PHONY: perf-check

perf-check: $(PERF_DESIGN) $(SIGNED_RTL_FILES)
	@mkdir -p $(PERF)
	rm -f $(PERF)/perf.rpt
	signoff run $(PERF_CONFIG) --only bench -j 4 --out $(PERF)/signoff
	$(PYTHON) scripts/perf_check.py $(PERF)/signoff/bench/run.*.log > $(PERF)/perf.rpt; \
	  status=$$?; cat $(PERF)/perf.rpt; exit $$status

# The same figures from the sign-off's gate-level runs of the bench on the
# routed top netlist, one run from each of its four starts, read from the
# folder of the last whole sign-off run of the top
SIGNOFF_OUT ?= build/signoff
PERF_SIGNOFF  = $(SIGNOFF_OUT)/$(notdir $(SIGNED_TOP))
.PHONY: perf-check-routed

perf-check-routed:
	@mkdir -p $(PERF)
	rm -f $(PERF)/perf_routed.rpt
	$(PYTHON) scripts/perf_check.py --workloads 4 $(wildcard $(PERF_SIGNOFF)/gatesim/final/run.*.log) \
	  > $(PERF)/perf_routed.rpt; status=$$?; tail -1 $(PERF)/perf_routed.rpt; exit $$status
