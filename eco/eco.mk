# Release 1.3: functional ECO on release 1.2's routed top
#
# The RTL patch is applied to a copy of the RTL under the ECO's folder, the
# copy is synthesized, and the change is made on release 1.2's routed top in
# a stage of its own. The tile is not touched.

ECO := build/rtu_top_eco
ECO_RTL := $(patsubst rtl/%,$(ECO)/rtl/%,$(TOP_RTL))
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-rtl eco-synth eco-stage eco-final eco-views eco-final-image

eco-rtl: $(ECO)/rtl/.patched
eco-synth: $(ECO)/synth/rtu_top.v
eco-stage: $(ECO)/eco.odb
eco-final: $(ECO)/final.gds
eco-views: $(ECO)/views/rtu_top.lef

$(eval $(call sum_rules,$(ECO)))

# patched RTL, and the design description that points at it
$(ECO)/rtl/.patched: $(call sums,$(ECO),$(TOP_RTL) $(ECO_PATCHES))
	rm -rf $(ECO)/rtl && mkdir -p $(ECO)/rtl
	cp $(TOP_RTL) $(ECO)/rtl/
	for patch in $(ECO_PATCHES); do \
	  patch --quiet --batch -p1 -d $(ECO) < $$patch || exit 1; \
	done
	touch $@

$(ECO_RTL): $(ECO)/rtl/.patched

$(ECO)/design.json: $(ECO)/rtl/.patched design.json
	sed -e 's|"rtl/|"$(ECO)/rtl/|' design.json > $@

# synthesis of the patched RTL, as for the top, for the equivalence checks
$(ECO)/synth/rtu_top.v: $(ECO)/rtl/.patched $(call sums,$(ECO),$(TILE_VIEW_FILES) constraints/rtu_top.sdc tools/synth.tcl)
	@mkdir -p $(@D)
	SYNTH_TOP=rtu_top SYNTH_OUT=$(@D) SYNTH_SDC=constraints/rtu_top.sdc SYNTH_SDC_DIR=$(SDC_HELPERS) \
	SYNTH_RTL="$(ECO_RTL)" SYNTH_MACRO_LIBS="$(SRAM_LIB) $(TILE)/views/rtu_tile_ss.lib" \
	SYNTH_BLACKBOXES="rtu_tile" PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(TOP_THREADS) \
	  $(call SYNTH_COMMAND,$(ECO)/synth.log)

# The change on release 1.2's routed top, its new nets routed, and the
# start's files that the change leaves as they are
ECO_LAYOUT_ENV = FLOW_LEVEL=rtu_top FLOW_BUILD=$(ECO) FLOW_SDC=constraints/rtu_top.sdc \
  FLOW_TILE_VIEWS=$(TILE)/views PLATFORM_DIR=$(PLATFORM_DIR) OPENROAD=$(OPENROAD)
ECO_SCRIPTS = $(LAYOUT_SCRIPTS) flow/eco.tcl flow/extract.tcl flow/rtu_top/setup.tcl $(TILE_VIEW_FILES)
ECO_KEPT := scan_chains.tsv scan_chains_cts.tsv floorplan.rpt bumps.tsv

$(ECO)/eco.odb: $(TOP)/final.gds $(call sums,$(ECO),$(ECO_SCRIPTS) eco/stage.tcl constraints/rtu_top.sdc)
	@mkdir -p $(@D)
	cp $(addprefix $(TOP)/,$(ECO_KEPT)) $(ECO)/
	$(ECO_LAYOUT_ENV) ECO_START=$(TOP)/final.odb ECO_START_SPEF=$(TOP)/final.spef \
	  $(call LAYOUT_COMMAND,eco/stage.tcl,$(TOP_THREADS),$(ECO)/eco.log)

# extraction, timing, netlist, SPEF, constraints and GDS, as for the top
$(ECO)/final.gds: $(ECO)/eco.odb \
    $(call sums,$(ECO),$(ECO_SCRIPTS) flow/taps.tcl flow/stages/final.tcl constraints/rtu_top.sdc)
	$(ECO_LAYOUT_ENV) $(call LAYOUT_COMMAND,flow/stages/final.tcl,$(TOP_THREADS),$(ECO)/final.log)

# the ECO'd top's views, one session a corner
$(ECO)/views/rtu_top.lef: $(ECO)/final.gds $(call sums,$(ECO),$(ECO_SCRIPTS) flow/stages/views.tcl)
	@mkdir -p $(@D)
	for corner in SS FF TT; do \
	  $(ECO_LAYOUT_ENV) FLOW_CORNER=$$corner SDC_FOR_VIEWS=1 \
	    $(call LAYOUT_COMMAND,flow/stages/views.tcl,$(TOP_THREADS),$(ECO)/views_$$corner.log) || exit 1; \
	done

# picture of the ECO'd top
eco-final-image: $(ECO)/final.png

$(ECO)/final.png: $(ECO)/final.gds flow/image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(ECO)/final.def FLOW_IMAGE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLOW_MACRO_LEFS="$(SRAM_LEF) $(TILE_VIEWS)" $(OPENROAD) -no_splash -exit flow/image.tcl > $(ECO)/image_final.log 2>&1
