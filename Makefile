# Archerfish-RTU: synthesis and layout of the lane tile and the top

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_HELPERS  ?= /opt/signoff
PYTHON       ?= python3
OPENROAD     ?= openroad

# The routed top and the RTL that the project checks read
SIGNED_TOP ?= build/rtu_top
SIGNED_RTL ?= rtl

include tools/tools.mk
include checks.mk
include flat.mk
include perf.mk
include mutants.mk

TILE := build/rtu_tile
TOP  := build/rtu_top

# Runs repeat exactly at a fixed thread count.
TILE_THREADS := 4
TOP_THREADS  := 8

# Sources by level: the tile's own files and the wrappers it uses, and all
# of the RTL for the top, where the tile is a hardened block
TILE_RTL := $(sort $(wildcard rtl/rtu_tile*.sv)) rtl/rtu_clock_gate.sv
TOP_RTL  := $(sort $(wildcard rtl/*.sv))

SS_LIBS = $(foreach vt,LVT SLVT RVT,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef

LAYOUT_SCRIPTS := flow/lib.tcl flow/scan.tcl flow/fanout.tcl flow/repeaters.tcl tools/layout.tcl

.PHONY: bump-sources bump-sources-check all tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final tile-fanout tile-balance tile-views tile-equivalence tile-image \
        top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-image ci ci-model ci-function ci-flow ci-early ci-floorplan-check

.DEFAULT_GOAL := all

all: top-final

# A stage is redone when the content of one of its inputs changes. Each input
# has a sum under the level's folder that is rewritten only when the sum
# changes, and the stages depend on those sums rather than on the sources.
define sum_rules
$(1)/sums/%.sha256: FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum $$* | cmp -s - $$@ || sha256sum $$* > $$@

$(1)/sums/settings.sha256: FORCE
	@mkdir -p $$(dir $$@)
	@echo '$$(SETTINGS)' | sha256sum | cmp -s - $$@ || echo '$$(SETTINGS)' | sha256sum > $$@
endef
SETTINGS = $(TOOL_VERSIONS) $(TILE_THREADS) $(TOP_THREADS) $(PLATFORM_DIR)
$(eval $(call sum_rules,$(TILE)))
$(eval $(call sum_rules,$(TOP)))

FORCE:

# A stage that fails leaves no database behind for the next one.
.DELETE_ON_ERROR:

sums = $(foreach file,$(2),$(1)/sums/$(file).sha256) $(1)/sums/settings.sha256

# Lane tile

tile-synth: $(TILE)/synth/rtu_tile.v
tile-floorplan: $(TILE)/floorplan.odb
tile-place: $(TILE)/place.odb
tile-cts: $(TILE)/cts.odb
tile-grt: $(TILE)/grt.odb
tile-route: $(TILE)/route.odb
tile-final: $(TILE)/final.gds
tile-views: $(TILE)/views/rtu_tile.lef

$(TILE)/synth/rtu_tile.v: $(call sums,$(TILE),$(TILE_RTL) constraints/rtu_tile.sdc tools/synth.tcl)
	@mkdir -p $(@D)
	SYNTH_TOP=rtu_tile SYNTH_OUT=$(@D) SYNTH_SDC=constraints/rtu_tile.sdc SYNTH_SDC_DIR=$(SDC_HELPERS) \
	SYNTH_RTL="$(TILE_RTL)" SYNTH_MACRO_LIBS="" SYNTH_BLACKBOXES="" \
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(TILE_THREADS) \
	  $(call SYNTH_COMMAND,$(TILE)/synth.log)

TILE_LAYOUT_ENV = FLOW_LEVEL=rtu_tile FLOW_BUILD=$(TILE) FLOW_NETLIST=$(TILE)/synth/rtu_tile.v \
  FLOW_SDC=constraints/rtu_tile.sdc PLATFORM_DIR=$(PLATFORM_DIR)
TILE_SCRIPTS = $(LAYOUT_SCRIPTS) flow/rtu_tile/setup.tcl

$(TILE)/floorplan.odb: $(TILE)/synth/rtu_tile.v \
    $(call sums,$(TILE),$(TILE_SCRIPTS) flow/rtu_tile/floorplan.tcl flow/stages/floorplan.tcl constraints/rtu_tile.sdc)
	$(TILE_LAYOUT_ENV) $(call LAYOUT_COMMAND,flow/stages/floorplan.tcl,$(TILE_THREADS),$(TILE)/floorplan.log)

$(TILE)/place.odb: $(TILE)/floorplan.odb \
    $(call sums,$(TILE),$(TILE_SCRIPTS) flow/stages/place.tcl constraints/rtu_tile.sdc)
	$(TILE_LAYOUT_ENV) $(call LAYOUT_COMMAND,flow/stages/place.tcl,$(TILE_THREADS),$(TILE)/place.log)

$(TILE)/cts.odb: $(TILE)/place.odb \
    $(call sums,$(TILE),$(TILE_SCRIPTS) flow/rtu_tile/clock.tcl flow/stages/cts.tcl constraints/rtu_tile.sdc)
	$(TILE_LAYOUT_ENV) $(call LAYOUT_COMMAND,flow/stages/cts.tcl,$(TILE_THREADS),$(TILE)/cts.log)

$(TILE)/grt.odb: $(TILE)/cts.odb \
    $(call sums,$(TILE),$(TILE_SCRIPTS) flow/stages/grt.tcl constraints/rtu_tile.sdc)
	$(TILE_LAYOUT_ENV) $(call LAYOUT_COMMAND,flow/stages/grt.tcl,$(TILE_THREADS),$(TILE)/grt.log)

$(TILE)/route.odb: $(TILE)/grt.odb \
    $(call sums,$(TILE),$(TILE_SCRIPTS) flow/stages/route.tcl constraints/rtu_tile.sdc)
	$(TILE_LAYOUT_ENV) $(call LAYOUT_COMMAND,flow/stages/route.tcl,$(TILE_THREADS),$(TILE)/route.log)

# DEF, netlist, SPEF, constraints and GDS of the routed tile
$(TILE)/final.gds: $(TILE)/route.odb \
    $(call sums,$(TILE),$(TILE_SCRIPTS) flow/eco.tcl flow/extract.tcl flow/taps.tcl flow/stages/final.tcl constraints/rtu_tile.sdc)
	$(TILE_LAYOUT_ENV) OPENROAD=$(OPENROAD) $(call LAYOUT_COMMAND,flow/stages/final.tcl,$(TILE_THREADS),$(TILE)/final.log)

# Loads of the broadcast registers, through buffers and inverters
tile-fanout: $(TILE)/place.odb
	$(PYTHON) scripts/fanout_check.py --def $(TILE)/place.def --lef $(CELL_LEFS) > $(TILE)/fanout.rpt; \
	  status=$$?; tail -1 $(TILE)/fanout.rpt; exit $$status

# Slowest against fastest pipeline stage of the placed tile
tile-balance: $(TILE)/place.odb
	$(PYTHON) scripts/stage_balance.py $(TILE)/stages.tsv > $(TILE)/stage_balance.rpt; \
	  status=$$?; cat $(TILE)/stage_balance.rpt; exit $$status

# One session a corner, from the routed tile's wires and the constraints
# without their drivers, and the tile's own GDS beside them
TILE_VIEW_FILES := $(addprefix $(TILE)/views/rtu_tile,.lef _ss.lib _ff.lib _tt.lib .gds)

$(TILE)/views/rtu_tile.lef: $(TILE)/final.gds $(call sums,$(TILE),$(TILE_SCRIPTS) flow/stages/views.tcl)
	@mkdir -p $(@D)
	for corner in SS FF TT; do \
	  $(TILE_LAYOUT_ENV) FLOW_CORNER=$$corner SDC_FOR_VIEWS=1 \
	    $(call LAYOUT_COMMAND,flow/stages/views.tcl,$(TILE_THREADS),$(TILE)/views_$$corner.log) || exit 1; \
	done
	cp $(TILE)/final.gds $(TILE)/views/rtu_tile.gds

tile-equivalence: $(TILE)/place.odb
	$(call EQUIVALENCE_RECIPE,$(TILE)/equivalence,rtu_tile,$(TILE)/rtu_tile.place.v,$(TILE)/synth/stages,$(TILE_RTL))

tile-image: $(TILE)/place.png

$(TILE)/place.png: $(TILE)/place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(TILE)/place.def FLOW_IMAGE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLOW_MACRO_LEFS="" $(OPENROAD) -no_splash -exit flow/image.tcl > $(TILE)/image.log 2>&1

# Top

top-synth: $(TOP)/synth/rtu_top.v
top-floorplan: $(TOP)/floorplan.odb
top-place: $(TOP)/place.odb
top-cts: $(TOP)/cts.odb
top-grt: $(TOP)/grt.odb
top-route: $(TOP)/route.odb
top-eco: $(TOP)/eco.odb
top-final: $(TOP)/final.gds

TILE_VIEWS := $(TILE)/views/rtu_tile.lef

# The top's stages follow the content of the tile's views, which are made
# first.
$(TOP)/sums/$(TILE)/views/%.sha256: $(TILE_VIEWS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(TILE)/views/$* | cmp -s - $@ || sha256sum $(TILE)/views/$* > $@

$(TOP)/synth/rtu_top.v: $(call sums,$(TOP),$(TOP_RTL) $(TILE_VIEW_FILES) constraints/rtu_top.sdc tools/synth.tcl)
	@mkdir -p $(@D)
	SYNTH_TOP=rtu_top SYNTH_OUT=$(@D) SYNTH_SDC=constraints/rtu_top.sdc SYNTH_SDC_DIR=$(SDC_HELPERS) \
	SYNTH_RTL="$(TOP_RTL)" SYNTH_MACRO_LIBS="$(SRAM_LIB) $(TILE)/views/rtu_tile_ss.lib" \
	SYNTH_BLACKBOXES="rtu_tile" PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(TOP_THREADS) \
	  $(call SYNTH_COMMAND,$(TOP)/synth.log)

TOP_LAYOUT_ENV = FLOW_LEVEL=rtu_top FLOW_BUILD=$(TOP) FLOW_NETLIST=$(TOP)/synth/rtu_top.v \
  FLOW_SDC=constraints/rtu_top.sdc FLOW_TILE_VIEWS=$(TILE)/views PLATFORM_DIR=$(PLATFORM_DIR)
TOP_SCRIPTS = $(LAYOUT_SCRIPTS) flow/rtu_top/setup.tcl $(TILE_VIEW_FILES)

$(TOP)/floorplan.odb: $(TOP)/synth/rtu_top.v \
    $(call sums,$(TOP),$(TOP_SCRIPTS) flow/rtu_top/floorplan.tcl flow/stages/floorplan.tcl constraints/rtu_top.sdc)
	$(TOP_LAYOUT_ENV) $(call LAYOUT_COMMAND,flow/stages/floorplan.tcl,$(TOP_THREADS),$(TOP)/floorplan.log)

$(TOP)/place.odb: $(TOP)/floorplan.odb \
    $(call sums,$(TOP),$(TOP_SCRIPTS) flow/stages/place.tcl constraints/rtu_top.sdc)
	$(TOP_LAYOUT_ENV) $(call LAYOUT_COMMAND,flow/stages/place.tcl,$(TOP_THREADS),$(TOP)/place.log)

$(TOP)/cts.odb: $(TOP)/place.odb \
    $(call sums,$(TOP),$(TOP_SCRIPTS) flow/rtu_top/clock.tcl flow/taps.tcl flow/stages/cts.tcl constraints/rtu_top.sdc)
	$(TOP_LAYOUT_ENV) $(call LAYOUT_COMMAND,flow/stages/cts.tcl,$(TOP_THREADS),$(TOP)/cts.log)

$(TOP)/grt.odb: $(TOP)/cts.odb \
    $(call sums,$(TOP),$(TOP_SCRIPTS) flow/stages/grt.tcl constraints/rtu_top.sdc)
	$(TOP_LAYOUT_ENV) $(call LAYOUT_COMMAND,flow/stages/grt.tcl,$(TOP_THREADS),$(TOP)/grt.log)

$(TOP)/route.odb: $(TOP)/grt.odb \
    $(call sums,$(TOP),$(TOP_SCRIPTS) flow/stages/route.tcl constraints/rtu_top.sdc)
	$(TOP_LAYOUT_ENV) $(call LAYOUT_COMMAND,flow/stages/route.tcl,$(TOP_THREADS),$(TOP)/route.log)

# Repair on the routed wires as sign-off extracts them, by OpenROAD in a
# session of its own, and the touched nets routed again
$(TOP)/eco.odb: $(TOP)/route.odb \
    $(call sums,$(TOP),$(TOP_SCRIPTS) flow/eco.tcl flow/extract.tcl flow/taps.tcl flow/stages/eco.tcl constraints/rtu_top.sdc)
	$(TOP_LAYOUT_ENV) OPENROAD=$(OPENROAD) $(call LAYOUT_COMMAND,flow/stages/eco.tcl,$(TOP_THREADS),$(TOP)/eco.log)

$(TOP)/final.gds: $(TOP)/eco.odb \
    $(call sums,$(TOP),$(TOP_SCRIPTS) flow/eco.tcl flow/extract.tcl flow/taps.tcl flow/stages/final.tcl constraints/rtu_top.sdc)
	$(TOP_LAYOUT_ENV) OPENROAD=$(OPENROAD) $(call LAYOUT_COMMAND,flow/stages/final.tcl,$(TOP_THREADS),$(TOP)/final.log)

top-image: $(TOP)/place.png $(TOP)/place_band.png

TOP_IMAGE_ENV = QT_QPA_PLATFORM=offscreen FLOW_DEF=$(TOP)/place.def PLATFORM_DIR=$(PLATFORM_DIR) \
  FLOW_MACRO_LEFS="$(SRAM_LEF) $(TILE_VIEWS)"

$(TOP)/place.png: $(TOP)/place.odb flow/image.tcl
	$(TOP_IMAGE_ENV) FLOW_IMAGE=$@ $(OPENROAD) -no_splash -exit flow/image.tcl > $(TOP)/image.log 2>&1

# The middle band and the strips beside the tiles next to it
$(TOP)/place_band.png: $(TOP)/place.odb flow/image.tcl
	$(TOP_IMAGE_ENV) FLOW_IMAGE=$@ FLOW_IMAGE_AREA=band \
	  $(OPENROAD) -no_splash -exit flow/image.tcl > $(TOP)/image_band.log 2>&1

# Continuous integration: the tile through placement, whose stages stop on an
# unconstrained end, a constraint that matches nothing, an illegal macro or
# an open supply, then the placed netlist against the RTL
ci-flow: tile-place tile-equivalence

# The placed tile and top against the floorplan and scan targets
ci-floorplan-check: $(TILE)/place.odb $(TOP)/place.odb
	$(PYTHON) scripts/floorplan_check.py --level rtu_tile --def $(TILE)/place.def \
	  --settings flow/rtu_tile/setup.tcl --report $(TILE)/floorplan.rpt --lef $(CELL_LEFS)
	$(PYTHON) scripts/floorplan_check.py --level rtu_top --def $(TOP)/place.def \
	  --settings flow/rtu_top/setup.tcl --report $(TOP)/floorplan.rpt \
	  --lef $(CELL_LEFS) $(SRAM_LEF) $(TILE_VIEWS)

# The reference model's own tests
ci-model:
	$(PYTHON) -m unittest model/test_rtu_model.py

# The testbench on the RTL, its coverage and mutants, by the sign-off command
CI_OUT := build/ci
ci-function:
	signoff lock
	signoff run signoff/rtu_top.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/rtu_top
	signoff run signoff/rtu_tile.toml --only lock,design,bench -j 8 --out $(CI_OUT)/rtu_tile

# Constraints and taps of each placed level, before routing
ci-early: $(TILE)/place.odb $(TOP)/place.odb
	signoff run signoff/rtu_tile.toml --early $(TILE)/place.def -j 8 --out $(CI_OUT)/rtu_tile.early
	signoff run signoff/rtu_top.toml --early $(TOP)/place.def -j 8 --out $(CI_OUT)/rtu_top.early

ci: ci-model ci-function ci-flow tile-balance top-place ci-early ci-floorplan-check \
    tile-fanout four-state scan-flush-tile scan-flush-top mutant-proofs

# Pictures of the routed levels
tile-final-image: $(TILE)/final.png
top-final-image: $(TOP)/final.png

$(TILE)/final.png: $(TILE)/final.gds flow/image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(TILE)/final.def FLOW_IMAGE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLOW_MACRO_LEFS="" $(OPENROAD) -no_splash -exit flow/image.tcl > $(TILE)/image_final.log 2>&1

$(TOP)/final.png: $(TOP)/final.gds flow/image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(TOP)/final.def FLOW_IMAGE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLOW_MACRO_LEFS="$(SRAM_LEF) $(TILE_VIEWS)" $(OPENROAD) -no_splash -exit flow/image.tcl > $(TOP)/image_final.log 2>&1

# The routed top's clock nets alone
top-clock-image: $(TOP)/final_clock.png

$(TOP)/final_clock.png: $(TOP)/final.gds flow/image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(TOP)/final.def FLOW_IMAGE=$@ FLOW_IMAGE_NETS=clock PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLOW_MACRO_LEFS="$(SRAM_LEF) $(TILE_VIEWS)" $(OPENROAD) -no_splash -exit flow/image.tcl > $(TOP)/image_clock.log 2>&1

# The top's own views, for the chip: one session a corner, as for the tile
top-views: $(TOP)/views/rtu_top.lef

$(TOP)/views/rtu_top.lef: $(TOP)/final.gds $(call sums,$(TOP),$(TOP_SCRIPTS) flow/stages/views.tcl)
	@mkdir -p $(@D)
	for corner in SS FF TT; do \
	  $(TOP_LAYOUT_ENV) FLOW_CORNER=$$corner SDC_FOR_VIEWS=1 \
	    $(call LAYOUT_COMMAND,flow/stages/views.tcl,$(TOP_THREADS),$(TOP)/views_$$corner.log) || exit 1; \
	done

# Hand-off: each level's GDS, abstract, timing views, netlist, parasitics and
# constraints as read by the final stage, in one folder a level
HANDOFF := build/handoff

handoff: tile-views $(SIGNED_TOP)/views/rtu_top.lef
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/rtu_tile $(HANDOFF)/rtu_top
	for level in rtu_tile:$(TILE) rtu_top:$(SIGNED_TOP); do \
	  name=$${level%%:*}; folder=$${level#*:}; \
	  cp $$folder/final.gds $(HANDOFF)/$$name/$$name.gds && \
	  cp $$folder/views/$$name.lef $$folder/views/$${name}_*.lib $(HANDOFF)/$$name/ && \
	  cp $$folder/$$name.final.v $(HANDOFF)/$$name/$$name.v && \
	  cp $$folder/final.spef $(HANDOFF)/$$name/$$name.spef && \
	  cp $$folder/$$name.final.sdc $(HANDOFF)/$$name/$$name.sdc || exit 1; \
	done
	cd $(HANDOFF) && sha256sum */* > SHA256SUMS

# Sign-off: both levels from their sources to GDS and views, the whole
# sign-off run of each, then the project's own checks. All of them run, and
# the target fails if any of them failed.
SIGNOFF_OUT := build/signoff
SIGNOFF_JOBS := 8
PROJECT_CHECKS := routed-fanout routed-balance routed-slvt routed-hold-cells routed-floorplan-check four-state \
  four-state-routed four-state-powerup-order powerup-request scan-flush-routed flat-timing perf-check \
  perf-check-routed pin-map-check handoff-views-check mutant-proofs

signoff: tile-views top-views tile-final-image top-final-image
	@failed=""; \
	$(MAKE) --no-print-directory bump-sources-check || failed="$$failed bump-sources-check"; \
	signoff run signoff/rtu_tile.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/rtu_tile || failed="$$failed signoff:rtu_tile"; \
	signoff run signoff/rtu_top.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/rtu_top || failed="$$failed signoff:rtu_top"; \
	for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every sign-off run and project check passed"

# Feed points of the top's drop analysis, one set for each bump, written
# from the floorplan's bump sites into a file that the sign-off
# configuration includes. The check fails when the committed file no longer
# matches the floorplan.
bump-sources: $(TOP)/floorplan.odb
	$(PYTHON) scripts/bump_sources.py $(TOP)/bumps.tsv --out signoff/rtu_top.bumps.toml

bump-sources-check: $(TOP)/floorplan.odb
	$(PYTHON) scripts/bump_sources.py $(TOP)/bumps.tsv --out signoff/rtu_top.bumps.toml --check

# Pin map of the routed top for the integration notes, written from its DEF.
# The check fails when the committed map no longer matches the DEF.
.PHONY: pin-map pin-map-check

pin-map: $(SIGNED_TOP)/final.gds
	$(PYTHON) scripts/pin_map.py $(SIGNED_TOP)/final.def --out doc/pin_map.rst

pin-map-check: $(SIGNED_TOP)/final.gds
	$(PYTHON) scripts/pin_map.py $(SIGNED_TOP)/final.def --out doc/pin_map.rst --check

# The top's hand-off views against the routed top: the abstract's pins
# against the DEF and the pin map, and the Liberty views' port arcs against
# timing of the top with every tile's own netlist and wires, in one timer
# session a corner. A session takes 10 to 17 minutes and 6 GB at three
# threads.
HANDOFF_VIEWS         := build/handoff_views$(SIGNED_SUFFIX)
HANDOFF_CORNERS       := ss ff tt
HANDOFF_VIEWS_JOBS    := 3
HANDOFF_VIEWS_THREADS := 3

.PHONY: handoff-views-check handoff-views-sessions

handoff-views-check: $(SIGNED_TOP)/views/rtu_top.lef
	$(MAKE) --no-print-directory -j $(HANDOFF_VIEWS_JOBS) handoff-views-sessions
	$(PYTHON) scripts/handoff_views_check.py --lef $(SIGNED_TOP)/views/rtu_top.lef --def $(SIGNED_TOP)/final.def \
	  --pin-map doc/pin_map.rst --views $(SIGNED_TOP)/views/rtu_top --flat $(HANDOFF_VIEWS) \
	  --corners $(HANDOFF_CORNERS) --out $(HANDOFF_VIEWS)/handoff_views.tsv

handoff-views-sessions: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/$(corner).rpt)

# A session that fails leaves its status and log and no report, so the
# checker stops on it and the next run repeats it.
$(HANDOFF_VIEWS)/%.rpt: $(TILE)/final.gds $(SIGNED_TOP)/final.gds scripts/handoff_views.tcl flow/lib.tcl constraints/rtu_top.sdc
	@mkdir -p $(@D)
	rm -f $(HANDOFF_VIEWS)/$*.*
	VIEWS_CORNER=$* VIEWS_OUT=$(HANDOFF_VIEWS)/$* PLATFORM_DIR=$(PLATFORM_DIR) \
	VIEWS_NETLISTS="$(TILE)/rtu_tile.final.v $(SIGNED_TOP)/rtu_top.final.v" VIEWS_SPEF=$(SIGNED_TOP)/final.spef \
	  $(STA) -threads $(HANDOFF_VIEWS_THREADS) -no_splash -exit scripts/handoff_views.tcl > $(HANDOFF_VIEWS)/$*.log 2>&1; \
	  echo $$? > $(HANDOFF_VIEWS)/$*.status

# Fanout of the broadcast registers, stage balance and SLVT share of the
# routed levels
routed-fanout: $(TILE)/final.gds
	$(PYTHON) scripts/fanout_check.py --def $(TILE)/final.def --lef $(CELL_LEFS) > $(TILE)/fanout_final.rpt; \
	  status=$$?; tail -1 $(TILE)/fanout_final.rpt; exit $$status

routed-balance: $(TILE)/final.gds
	$(PYTHON) scripts/stage_balance.py $(TILE)/stages_final.tsv > $(TILE)/stage_balance_final.rpt; \
	  status=$$?; cat $(TILE)/stage_balance_final.rpt; exit $$status

routed-slvt: $(TILE)/final.gds $(SIGNED_TOP)/final.gds
	$(PYTHON) scripts/vt_share.py $(TILE)/final.def $(SIGNED_TOP)/final.def

# Hold cells of the routed levels against each level's bound
routed-hold-cells: $(TILE)/final.gds $(SIGNED_TOP)/final.gds
	$(PYTHON) scripts/hold_cells.py $(TILE)/final.def --lef $(CELL_LEFS) > $(TILE)/hold_cells.rpt; \
	  status=$$?; tail -1 $(TILE)/hold_cells.rpt; \
	$(PYTHON) scripts/hold_cells.py $(SIGNED_TOP)/final.def --lef $(CELL_LEFS) $(SRAM_LEF) $(TILE_VIEWS) \
	  > $(SIGNED_TOP)/hold_cells.rpt; top_status=$$?; tail -1 $(SIGNED_TOP)/hold_cells.rpt; \
	  exit $$(( status > top_status ? status : top_status ))

# The routed levels against the floorplan and scan targets
routed-floorplan-check: $(TILE)/final.gds $(SIGNED_TOP)/final.gds
	$(PYTHON) scripts/floorplan_check.py --level rtu_tile --def $(TILE)/final.def \
	  --settings flow/rtu_tile/setup.tcl --report $(TILE)/floorplan.rpt --lef $(CELL_LEFS) \
	  > $(TILE)/floorplan_final.rpt; status=$$?; tail -1 $(TILE)/floorplan_final.rpt; \
	$(PYTHON) scripts/floorplan_check.py --level rtu_top --def $(SIGNED_TOP)/final.def \
	  --settings flow/rtu_top/setup.tcl --report $(SIGNED_TOP)/floorplan.rpt \
	  --lef $(CELL_LEFS) $(SRAM_LEF) $(TILE_VIEWS) > $(SIGNED_TOP)/floorplan_final.rpt; \
	  top_status=$$?; tail -1 $(SIGNED_TOP)/floorplan_final.rpt; \
	  exit $$(( status > top_status ? status : top_status ))

.PHONY: tile-final-image top-final-image top-clock-image top-views handoff signoff routed-floorplan-check routed-fanout \
  routed-balance routed-slvt routed-hold-cells

# Hold of a stage as sign-off reads it, one corner and mode a session, for
# judging a change before routing, e.g. make stage-hold LEVEL=rtu_top STAGE=grt
LEVEL  ?= rtu_top
STAGE  ?= grt
CORNER ?= FF
MODE   ?= func

.PHONY: stage-hold

stage-hold:
	FLOW_LEVEL=$(LEVEL) FLOW_BUILD=build/$(LEVEL) FLOW_SDC=constraints/$(LEVEL).sdc FLOW_TILE_VIEWS=$(TILE)/views \
	  PLATFORM_DIR=$(PLATFORM_DIR) HOLD_STAGE=$(STAGE) HOLD_CORNER=$(CORNER) SIGNOFF_MODE=$(MODE) \
	  $(OPENROAD) -threads 4 -no_splash -exit scripts/stage_hold.tcl > build/$(LEVEL)/hold_$(STAGE).log 2>&1; \
	  status=$$?; cat build/$(LEVEL)/hold_$(STAGE)_$(MODE)_$(shell echo $(CORNER) | tr A-Z a-z).rpt; exit $$status

