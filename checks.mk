# Project checks by simulation: the top's RTL and routed netlist from an
# all-X start, the RTL's power-up with a register request raised, and a scan
# flush of each placed netlist

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON       ?= python3

CHECKS        := build/checks
CHECK_THREADS := 4

# Results on the routed top go to a folder of its own, named by the top's
# folder: build/checks for build/rtu_top, build/checks_NAME for
# build/rtu_top_NAME. The same suffix marks the flat timing, performance and
# hand-off view results. The kit's copies and the tile's own results stay in
# build/checks.
signed_suffix     = $(patsubst _rtu_top%,%,_$(notdir $(1)))
SIGNED_SUFFIX    := $(call signed_suffix,$(SIGNED_TOP))
SIGNED_CHECKS    := $(CHECKS)$(SIGNED_SUFFIX)
SIGNED_RTL_FILES := $(patsubst rtl/%,$(SIGNED_RTL)/%,$(sort $(wildcard rtl/*.sv)))

.PHONY: four-state four-state-routed four-state-powerup-order powerup-request scan-flush-tile scan-flush-top scan-flush-routed

# The kit's models are of the RVT cells, which the design uses for hold
# alone, and of LVT and SLVT through renamed copies made at run time.
KIT_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
KIT_MODELS    := $(notdir $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*.v))
CHECK_KIT_L   := $(patsubst %.v,$(CHECKS)/kit/%_L.v,$(KIT_MODELS))
CHECK_KIT_SL  := $(patsubst %.v,$(CHECKS)/kit/%_SL.v,$(KIT_MODELS))
CHECK_KIT_R   := $(addprefix $(KIT_MODEL_DIR)/,$(KIT_MODELS))

$(CHECKS)/kit/%_L.v: $(KIT_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CHECKS)/kit/%_SL.v: $(KIT_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# four-state simulation of the RTL, and of the routed top with the tile's
# own netlist, each with the shortest resets and long ones, the power-up
# in the interface's order
FOUR_STATE        := $(SIGNED_CHECKS)/four_state
FOUR_STATE_ROUTED := $(SIGNED_CHECKS)/four_state_routed
FOUR_STATE_RUNS   := --run short=+reset_edges=1 --run long=+reset_edges=40 --timeout 600
ROUTED_NETLISTS   := build/rtu_tile/rtu_tile.final.v $(SIGNED_TOP)/rtu_top.final.v

four-state: $(CHECK_KIT_L) $(SIGNED_RTL_FILES)
	$(PYTHON) scripts/four_state_check.py --out $(FOUR_STATE) $(FOUR_STATE_RUNS) \
	  --simulate "$(call SIMULATE_COMMAND,$(FOUR_STATE)/files.f,four_state_tb,1) $(call SIMULATE_THREADS,$(CHECK_THREADS))" \
	  tb/four_state_tb.sv tb/models/fakeram_256x128.v $(SIGNED_RTL_FILES) $(CHECK_KIT_L)

four-state-routed: $(CHECK_KIT_L) $(CHECK_KIT_SL) $(CHECK_KIT_R)
	$(PYTHON) scripts/four_state_check.py --out $(FOUR_STATE_ROUTED) $(FOUR_STATE_RUNS) \
	  --simulate "$(call SIMULATE_COMMAND,$(FOUR_STATE_ROUTED)/files.f,four_state_tb,1) $(call SIMULATE_THREADS,$(CHECK_THREADS)) $(SIMULATE_NETLIST)" \
	  tb/four_state_tb.sv tb/models/fakeram_256x128.v $(CHECK_KIT_L) $(CHECK_KIT_SL) $(CHECK_KIT_R) $(ROUTED_NETLISTS)

# The one-edge power-up with no order between the resets, on the routed top
# alone (the RTL run does not see the hazard). Release 1.2's top failed it
# (R38), a listed miss of that release and the check's bad input.
FOUR_STATE_POWERUP := $(SIGNED_CHECKS)/four_state_powerup_order

four-state-powerup-order: $(CHECK_KIT_L) $(CHECK_KIT_SL) $(CHECK_KIT_R)
	$(PYTHON) scripts/four_state_check.py --out $(FOUR_STATE_POWERUP) \
	  --run "powerup_order=+reset_edges=1 +powerup=unordered" --timeout 600 \
	  --simulate "$(call SIMULATE_COMMAND,$(FOUR_STATE_POWERUP)/files.f,four_state_tb,1) $(call SIMULATE_THREADS,$(CHECK_THREADS)) $(SIMULATE_NETLIST)" \
	  tb/four_state_tb.sv tb/models/fakeram_256x128.v $(CHECK_KIT_L) $(CHECK_KIT_SL) $(CHECK_KIT_R) $(ROUTED_NETLISTS)

# Two-state power-up of the RTL with a register request raised from the
# start and a one-edge configuration reset (design review, CR-12). Every
# case is a run of its own, at most CHECK_THREADS at once with one thread
# each, and each start (0, 1 or a random seed) goes in for {start}.
POWERUP_REQUEST := $(SIGNED_CHECKS)/powerup_request

powerup-request: $(CHECK_KIT_L) $(SIGNED_RTL_FILES)
	$(PYTHON) tests/review/powerup_request_check.py --out $(POWERUP_REQUEST) --jobs $(CHECK_THREADS) --timeout 120 \
	  --simulate "$(call SIMULATE_COMMAND,$(POWERUP_REQUEST)/files.f,powerup_request_tb,1) $(call SIMULATE_THREADS,1)" \
	  --start-options="$(call SIMULATE_TWO_STATE,{start},rtu_top)" \
	  tests/review/powerup_request_tb.sv tb/models/fakeram_256x128.v $(SIGNED_RTL_FILES) $(CHECK_KIT_L)

# scan flush of the placed netlists, or with SCAN_STAGE=final of the routed
# ones, the top with the tile's own netlist
SCAN_STAGE ?= place
SCAN_TILE  := $(CHECKS)/scan_tile_$(SCAN_STAGE)

# Only the final stage is taken from SIGNED_TOP. An ECO'd top has no earlier
# stages, so those always come from build/rtu_top.
SCAN_TOP_BUILD := $(if $(filter final,$(SCAN_STAGE)),$(SIGNED_TOP),build/rtu_top)
SCAN_TOP       := $(CHECKS)$(call signed_suffix,$(SCAN_TOP_BUILD))/scan_top_$(SCAN_STAGE)

# The clock tree stage orders each chain by clock leaf and writes the map anew.
SCAN_MAP   := scan_chains$(if $(filter place,$(SCAN_STAGE)),,_cts).tsv

scan-flush-routed:
	$(MAKE) --no-print-directory SCAN_STAGE=final scan-flush-tile scan-flush-top

scan-flush-tile: build/rtu_tile/$(SCAN_STAGE).odb $(CHECK_KIT_L) $(CHECK_KIT_SL) $(CHECK_KIT_R)
	$(PYTHON) scripts/scan_flush.py --out $(SCAN_TILE) \
	  --simulate "$(call SIMULATE_COMMAND,$(SCAN_TILE)/files.f,scan_flush_tile_tb,1) $(call SIMULATE_THREADS,$(CHECK_THREADS)) $(SIMULATE_NETLIST)" \
	  --netlist build/rtu_tile/rtu_tile.$(SCAN_STAGE).v --chains build/rtu_tile/$(SCAN_MAP) \
	  tb/scan_flush_bench.sv tb/scan_flush_tile_tb.sv $(CHECK_KIT_L) $(CHECK_KIT_SL) $(CHECK_KIT_R) build/rtu_tile/rtu_tile.$(SCAN_STAGE).v

scan-flush-top: build/rtu_tile/$(SCAN_STAGE).odb $(SCAN_TOP_BUILD)/$(SCAN_STAGE).odb $(CHECK_KIT_L) $(CHECK_KIT_SL) $(CHECK_KIT_R)
	$(PYTHON) scripts/scan_flush.py --out $(SCAN_TOP) \
	  --simulate "$(call SIMULATE_COMMAND,$(SCAN_TOP)/files.f,scan_flush_top_tb,1) $(call SIMULATE_THREADS,$(CHECK_THREADS)) $(SIMULATE_NETLIST)" \
	  --netlist $(SCAN_TOP_BUILD)/rtu_top.$(SCAN_STAGE).v --chains $(SCAN_TOP_BUILD)/$(SCAN_MAP) \
	  --block rtu_tile=build/rtu_tile/$(SCAN_MAP) --cfg-chain last \
	  tb/scan_flush_bench.sv tb/scan_flush_top_tb.sv tb/models/fakeram_256x128.v $(CHECK_KIT_L) $(CHECK_KIT_SL) $(CHECK_KIT_R) \
	  build/rtu_tile/rtu_tile.$(SCAN_STAGE).v $(SCAN_TOP_BUILD)/rtu_top.$(SCAN_STAGE).v
