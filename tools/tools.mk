# Tool commands and their options

SYNTH       = gatesyn
LAYOUT      = laypnr
SIMULATOR   = poppy
EQUIVALENCE = eqcheck

# Versions go into the settings sums, so a new tool redoes the stages.
TOOL_VERSIONS := $(shell $(SYNTH) --version; $(LAYOUT) --version; $(EQUIVALENCE) --version)

# synthesis: tools/synth.tcl reads SYNTH_* from the environment
# $(1) log
SYNTH_COMMAND = $(SYNTH) tools/synth.tcl > $(1) 2>&1

# layout: $(1) stage script, $(2) threads, $(3) log
# flow/lib.tcl sources the hooks that LAYOUT_HOOKS names.
LAYOUT_COMMAND = LAYOUT_HOOKS=tools/layout.tcl $(LAYOUT) -threads $(2) -no_splash -exit -log $(3) $(1) > /dev/null

# simulation: $(1) file list, $(2) top, $(3) seed
SIMULATE_COMMAND = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3)

# simulation options: $(1) the most threads a run may take
SIMULATE_THREADS = --threads $(1) --build-threads $(1)

# gate-level simulation with the kit's cell models, at zero delay
SIMULATE_NETLIST = -nospecify

# every register of a module's instances starts at a known value:
# $(1) 0, 1 or random:SEED, $(2) module
SIMULATE_TWO_STATE = --two-state=$(1) --two-state-module $(2)

comma := ,
space := $(subst ,, )

# Equivalence of a placed netlist with its RTL.
# The reference is the RTL without its scan outputs, which the RTL ties low
# and the layout stitches, and scan_en is held at 0. The stages of synthesis
# guide the search. The checker pairs registers and refuses copies, so each
# register copy of the layout is folded into its source first, once the
# script has seen that both take the same clock, data and scan enable. The
# checker refuses paths through links and inputs in
# its own folder, so it runs in the real folder with the inputs one below.
# $(1) job folder, $(2) top, $(3) netlist, $(4) synthesis stages, $(5) RTL files
define EQUIVALENCE_RECIPE
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH) ref --top $(2) $(foreach lib,$(SS_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(1)/in/reference.v $(5) > $(1)/reference.log 2>&1
	$(PYTHON) scripts/drop_ports.py $(3) $(2) scan_out > $(1)/in/unfolded.v
	$(PYTHON) scripts/fold_clones.py $(1)/in/unfolded.v > $(1)/in/netlist.v
	rm $(1)/in/unfolded.v
	cp -r $(4) $(1)/in/stages
	sed -e 's|@TOP@|$(2)|g' -e 's|@LIBS@|$(subst $(space),$(comma)$(space),$(patsubst %,"%",$(SS_LIBS)))|' \
	  tools/equivalence.yaml > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIVALENCE) --config job.yaml > check.log 2>&1; \
	  status=$$?; tail -5 check.log; exit $$status
endef
