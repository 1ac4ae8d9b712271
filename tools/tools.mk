SYNTH := gatesyn
PNR := laypnr
SIM := poppy

# Settings of the layout tool's own, which flow/common/timing.tcl sources
export FLOW_TOOL_HOOK := $(CURDIR)/tools/pnr_hook.tcl

# Layers of the clock trunk, which the route stages source
export FLOW_TRUNK_HOOK := $(CURDIR)/tools/trunk_layers.tcl

# SYNTHESIS
# The synthesis tool lets constraints read only the folders that it is given,
# and DESIGN_DIR opens the grade's folder to them.
# $(1) level, $(2) constraints, $(3) sources
synthesize = mkdir -p $(BUILD)/synth/$(1) && rm -f $(BUILD)/synth/$(1)/run.json && \
  DESIGN_DIR=$(CURDIR)/$(BUILD)/grade $(SYNTH) --run-record $(BUILD)/synth/$(1)/run.json tools/synth.tcl $(1) $(BUILD)/synth/$(1) $(2) $(3) \
  2>&1 | tee $(BUILD)/synth/$(1)/synth.log

# LAYOUT
# $(1) stage script, $(2) log
layout = $(PNR) -threads $(THREADS) -no_splash -exit $(1) 2>&1 | tee $(2)

# $(1) routed database, $(2) log
check_wiring = ROUTED_DB=$(1) $(PNR) -threads $(THREADS) -no_splash -exit tools/wiring.tcl 2>&1 | tee $(2)

# SIMULATION
# $(1) file list, $(2) top, $(3) seed
simulate = $(SIM) sim -f $(1) --top $(2) --seed $(3)

# EQUIVALENCE
# The scan enable is held low, as in functional use.
# $(1) level, $(2) clocks, $(3) netlist, $(4) sources
equivalence = tools/equivalence.sh $(1) "$(2)" $(3) $(4)

# OWN CHECKS
# A four-state run of an own check's bench on a capped number of threads.
# Netlists and RTL carry no time unit, so they are given the bench's.
# $(1) file list, $(2) top, $(3) seed, $(4) threads, $(5) log
check_simulate = $(SIM) sim -f $(1) --top $(2) --seed $(3) --threads $(4) --build-threads $(4) \
  --timescale 1ns/1ps 2>&1 | tee $(5)

# The same synthesis into a folder of the caller's: $(1) level, $(2) constraints,
# $(3) sources, $(4) folder
synthesize_into = mkdir -p $(4) && rm -f $(4)/run.json && \
  DESIGN_DIR=$(CURDIR)/$(BUILD)/grade $(SYNTH) --run-record $(4)/run.json tools/synth.tcl $(1) $(4) $(2) $(3) \
  2>&1 | tee $(4)/synth.log
