# Flat timing of the routed top with every tile's own netlist and wires

FLAT          := build/flat$(SIGNED_SUFFIX)
FLAT_SESSIONS := func_ss func_ff shift_ss shift_ff
FLAT_SLICES   := 4
FLAT_TILES    := 16
FLAT_RUNS     := $(foreach session,$(FLAT_SESSIONS),$(foreach slice,0 1 2 3,$(FLAT)/$(session)_$(slice).rpt))

# OpenSTA on its own, not inside OpenROAD: OpenROAD's hierarchical link
# leaves the wires of the nets that cross into the tiles partly unannotated,
# and it needs more memory. A slice takes about 5 GB and 5 minutes at three
# threads, and four run side by side.
STA ?= sta
FLAT_JOBS    := 4
FLAT_THREADS := 3

.PHONY: flat-timing flat-slices

flat-timing:
	$(MAKE) --no-print-directory -j $(FLAT_JOBS) flat-slices
	$(PYTHON) scripts/flat_timing_check.py $(FLAT) --sessions $(FLAT_SESSIONS) --slices $(FLAT_SLICES) \
	  --tiles $(FLAT_TILES) --skew-limit 20 --out $(FLAT)/flat_timing.rpt

flat-slices: $(FLAT_RUNS)

# A session that fails leaves its status and log and no report, so the
# checker stops on it and the next run repeats it.
$(FLAT)/%.rpt: build/rtu_tile/final.gds $(SIGNED_TOP)/final.gds scripts/flat_timing.tcl flow/lib.tcl constraints/rtu_top.sdc
	@mkdir -p $(@D)
	rm -f $(FLAT)/$*.*
	FLAT_CORNER=$(word 2,$(subst _, ,$*)) SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) \
	FLAT_SLICE=$(word 3,$(subst _, ,$*))/$(FLAT_SLICES) FLAT_OUT=$(FLAT)/$* PLATFORM_DIR=$(PLATFORM_DIR) \
	FLAT_NETLISTS="build/rtu_tile/rtu_tile.final.v $(SIGNED_TOP)/rtu_top.final.v" FLAT_SPEF=$(SIGNED_TOP)/final.spef \
	  $(STA) -threads $(FLAT_THREADS) -no_splash -exit scripts/flat_timing.tcl > $(FLAT)/$*.log 2>&1; \
	  echo $$? > $(FLAT)/$*.status
