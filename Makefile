SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build
THREADS ?= 8
SEED ?= 1

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM := $(KIT)/sg13g2_sram
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
STD_LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export PLATFORM_DIR TECH_LEF CELL_LEF STD_LIB_SLOW BUILD THREADS
export SIGNOFF_SDC_DIR := /opt/signoff

# The flow times at the slow corner, and the constraints read the corner's role.
export SIGNOFF_ROLE := slow

# LEVELS
MACROS_dcol := RM_IHPSG13_2P_256x32_c2_bm_bist
MACROS_dcb := RM_IHPSG13_1P_256x64_c2_bm_bist
CLOCKS_dcol := clk_core
CLOCKS_dcb := clk_core clk_bx clk_ring

RTL_dcol := $(sort $(wildcard rtl/dcol*.sv)) rtl/sram_2p_256x32.sv rtl/cg_cell.sv rtl/sync_2ff.sv
RTL_dcb := $(sort $(wildcard rtl/*.sv))

SDC_dcol ?= constraints/dcol_func.sdc
SDC_dcb ?= constraints/dcb_func.sdc

macro_lefs = $(foreach macro,$(MACROS_$(1)),$(SRAM)/lef/$(macro).lef)
macro_libs = $(foreach macro,$(MACROS_$(1)),$(SRAM)/lib/$(macro)_slow_1p08V_125C.lib)

# Stage scripts read the level's files from these.
level_env = export TOP=$(1) LEVEL_BUILD=$(BUILD)/$(1) NETLIST=$(BUILD)/synth/$(1)/netlist.v \
  SDC_FILE=$(SDC_$(1)) MACRO_LEFS="$(call macro_lefs,$(1))" MACRO_LIBS_SLOW="$(call macro_libs,$(1))"

include tools/tools.mk
include flow/dcb/dcb.mk
include tests/checks.mk
include flow/summary.mk
include flow/handoff.mk
include flow/power.mk
include flow/area_budget.mk

.PHONY: ci ci-function model-test dcol-guards guards-fail all grade synth-dcol synth-dcb equiv-dcol equiv-dcb equiv-dcol-place sim ci-layout \
  dcol-floorplan dcol-pdn dcol-place dcol-groute dcol-route-trial dcol-picture dcol-check-floorplan dcol-check-floorplan-routed dcol-early \
  dcol-cts dcol-route dcol-eco dcol-finish dcol-views-final dcol-clock-slew dcol-trunk-report dcol-checks-fail dcol-signoff \
  dcb-floorplan dcb-pdn dcb-place dcb-groute dcb-check-floorplan dcb-early \
  check-floorplan-fails clean

all: dcol-place dcol-check-floorplan

# GRADE
GRADE := $(BUILD)/grade/grade_timing.tcl $(BUILD)/grade/clock_trunk_ndr.tcl

grade: $(GRADE)

$(GRADE) &: flow/grade.py
	python3 flow/grade.py $(BUILD)/grade

# SYNTHESIS
synth-dcol: $(BUILD)/synth/dcol/netlist.v
synth-dcb: $(BUILD)/synth/dcb/netlist.v

$(BUILD)/synth/dcol/netlist.v: $(RTL_dcol) $(SDC_dcol) $(GRADE) tools/synth.tcl
	$(call level_env,dcol) && $(call synthesize,dcol,$(SDC_dcol),$(RTL_dcol))

$(BUILD)/synth/dcb/netlist.v: $(RTL_dcb) $(SDC_dcb) $(GRADE) tools/synth.tcl
	$(call level_env,dcb) && $(call synthesize,dcb,$(SDC_dcb),$(RTL_dcb))

equiv-dcol: $(BUILD)/synth/dcol/netlist.v
	$(call level_env,dcol) && $(call equivalence,dcol,$(CLOCKS_dcol),$<,$(RTL_dcol))

equiv-dcb: $(BUILD)/synth/dcb/netlist.v
	$(call level_env,dcb) && $(call equivalence,dcb,$(CLOCKS_dcb),$<,$(RTL_dcb))

# LAYOUT
# Each stage reads the database of the one before and writes its own .odb and .def.
COMMON := $(wildcard flow/common/*.tcl) $(wildcard tools/*.tcl) $(wildcard constraints/*)

# A timing model with the setup and hold arcs of its derated twin: $(1) folder, $(2) corner, $(3) model
merge_model = python3 flow/common/merge_model.py --plain $(1)/model_plain_$(2).lib --derated $(1)/model_derated_$(2).lib --out $(3)

$(BUILD)/%/floorplan.odb: flow/%/floorplan.tcl $(BUILD)/synth/%/netlist.v $(COMMON)
	mkdir -p $(@D)/reports
	$(call level_env,$*) && $(call layout,$<,$(@D)/floorplan.log)

$(BUILD)/%/pdn.odb: flow/%/pdn.tcl $(BUILD)/%/floorplan.odb $(COMMON)
	$(call level_env,$*) && $(call layout,$<,$(@D)/pdn.log)

$(BUILD)/%/place.odb: flow/%/place.tcl $(BUILD)/%/pdn.odb $(COMMON)
	$(call level_env,$*) && $(call layout,$<,$(@D)/place.log)

$(BUILD)/%/groute.odb: flow/%/groute.tcl $(BUILD)/%/place.odb $(COMMON)
	$(call level_env,$*) && $(call layout,$<,$(@D)/groute.log)

$(BUILD)/%/route_trial.odb: flow/%/route_trial.tcl $(BUILD)/%/groute.odb $(COMMON)
	$(call level_env,$*) && $(call layout,$<,$(@D)/route_trial.log)
	$(call level_env,$*) && $(call check_wiring,$@,$(@D)/route_trial_wiring.log)

dcol-floorplan: $(BUILD)/dcol/floorplan.odb
dcol-pdn: $(BUILD)/dcol/pdn.odb
dcol-place: $(BUILD)/dcol/place.odb
dcol-groute: $(BUILD)/dcol/groute.odb
dcol-route-trial: $(BUILD)/dcol/route_trial.odb

dcb-floorplan: $(BUILD)/dcb/floorplan.odb
dcb-pdn: $(BUILD)/dcb/pdn.odb
dcb-place: $(BUILD)/dcb/place.odb
dcb-groute: $(BUILD)/dcb/groute.odb

# BACK END
# Clock tree, routing, fill and GDS of dcol, then its hand-off views. These
# stages time both modes at the slow and the fast corner at once.
STD_LIB_FAST := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
STD_LIB_slow := $(STD_LIB_SLOW)
STD_LIB_typ := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
STD_LIB_fast := $(STD_LIB_FAST)
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typ := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C
# $(1) level, $(2) corner
macro_libs_at = $(foreach macro,$(MACROS_$(1)),$(SRAM)/lib/$(macro)_$(SRAM_CORNER_$(2)).lib)
# $(1) corner
corner_libs_dcol = $(STD_LIB_$(1)) $(call macro_libs_at,dcol,$(1))

DCOL_MODES := func shift
DCOL_CORNERS := slow typ fast
dcol_env = $(call level_env,dcol) && export STD_LIB_FAST=$(STD_LIB_FAST) \
  MACRO_LIBS_FAST="$(call macro_libs_at,dcol,fast)" \
  MODE_SDCS="$(foreach mode,$(DCOL_MODES),$(mode) constraints/dcol_$(mode).sdc)"

$(BUILD)/dcol/cts.odb: flow/dcol/cts.tcl $(BUILD)/dcol/place.odb $(COMMON)
	$(dcol_env) && $(call layout,$<,$(@D)/cts.log)

$(BUILD)/dcol/route.odb: flow/dcol/route.tcl $(BUILD)/dcol/cts.odb $(GRADE) $(COMMON)
	$(dcol_env) && $(call layout,$<,$(@D)/route.log)
	$(call level_env,dcol) && $(call check_wiring,$@,$(@D)/route_wiring.log)

# ECO
# Whatever routing left of setup, hold, slew, load and antennas is repaired on
# the routed database, with incremental legalization and routing.
$(BUILD)/dcol/eco.odb $(BUILD)/dcol/eco.def &: flow/dcol/eco.tcl $(BUILD)/dcol/route.odb $(GRADE) $(COMMON)
	$(dcol_env) && $(call layout,$<,$(@D)/eco.log)
	$(call level_env,dcol) && $(call check_wiring,$(BUILD)/dcol/eco.odb,$(@D)/eco_wiring.log)

$(BUILD)/dcol/final.odb $(BUILD)/dcol/final.def $(BUILD)/dcol/final.v &: flow/dcol/finish.tcl $(BUILD)/dcol/eco.odb $(COMMON)
	$(dcol_env) && $(call layout,$<,$(@D)/finish.log)

# The kit's technology file is copied at run time with the LEF paths of this level.
$(BUILD)/dcol/final.gds: flow/common/stream_gds.py $(BUILD)/dcol/final.def
	$(PYTHON_EXE) flow/common/stream_gds.py --def $(BUILD)/dcol/final.def --top dcol \
	  --lyt $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(TECH_LEF) $(CELL_LEF) $(call macro_lefs,dcol) \
	  --gds $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS_dcol),$(SRAM)/gds/$(macro).gds) \
	  --tech-copy $(BUILD)/dcol/gds/sg13g2.lyt --out $@

dcol-cts: $(BUILD)/dcol/cts.odb
dcol-route: $(BUILD)/dcol/route.odb
dcol-eco: $(BUILD)/dcol/eco.odb
dcol-finish: $(BUILD)/dcol/final.odb $(BUILD)/dcol/final.gds

# VIEWS
# Each corner's model is written in a session of its own. The routed views
# stand apart from the earlier abstract that the top's flow keeps in views/.
DCOL_VIEWS_FINAL := $(BUILD)/dcol/views/final

$(DCOL_VIEWS_FINAL)/dcol_%.lib $(DCOL_VIEWS_FINAL)/dcol_%.spef &: flow/dcol/views.tcl flow/common/merge_model.py $(BUILD)/dcol/final.odb $(COMMON)
	mkdir -p $(DCOL_VIEWS_FINAL)
	$(dcol_env) && export VIEWS=$(DCOL_VIEWS_FINAL) VIEW_CORNER=$* VIEW_LIBS="$(call corner_libs_dcol,$*)" && \
	  $(call layout,$<,$(DCOL_VIEWS_FINAL)/views_$*.log)
	$(call merge_model,$(DCOL_VIEWS_FINAL),$*,$(DCOL_VIEWS_FINAL)/dcol_$*.lib)

$(DCOL_VIEWS_FINAL)/dcol.lef $(DCOL_VIEWS_FINAL)/dcol.v: $(DCOL_VIEWS_FINAL)/dcol_typ.lib

dcol-views-final: $(foreach corner,$(DCOL_CORNERS),$(DCOL_VIEWS_FINAL)/dcol_$(corner).lib) $(DCOL_VIEWS_FINAL)/dcol.lef

# OWN CHECKS
# Clock slew at every pin of the tree, at each corner and mode
role_slow := slow
role_typ := typical
role_fast := fast
# $(1) DEF, $(2) corner, $(3) mode, $(4) report
clock_slew = $(call level_env,dcol) && SLEW_DEF=$(1) SLEW_CORNER=$(2) SLEW_MODE=$(3) SLEW_ROLE=$(role_$(2)) \
  SLEW_LIBS="$(call corner_libs_dcol,$(2))" SLEW_SDC=constraints/dcol_$(3).sdc SLEW_SPEF=$(DCOL_VIEWS_FINAL)/dcol_$(2).spef \
  SLEW_REPORT=$(4) openroad -no_init -no_splash -exit flow/clock_slew.tcl

dcol-clock-slew: dcol-views-final
	status=0; \
	$(foreach corner,$(DCOL_CORNERS),$(foreach mode,$(DCOL_MODES),\
	  ( $(call clock_slew,$(BUILD)/dcol/final.def,$(corner),$(mode),$(BUILD)/dcol/reports/clock_slew_$(corner)_$(mode).rpt) ) \
	    | grep '^clock tree\|^PASS\|^FAIL' || status=1;)) \
	exit $$status

# Trunk wires by layer and width, with the pin-access stacks apart
trunk_report = $(call level_env,dcol) && TRUNK_DEF=$(1) TRUNK_CLOCK=clk_core TRUNK_REPORT=$(2) \
  openroad -no_init -no_splash -exit flow/trunk_report.tcl

dcol-trunk-report: $(BUILD)/dcol/final.def
	$(call trunk_report,$(BUILD)/dcol/final.def,$(BUILD)/dcol/reports/trunk.rpt) | grep '^trunk\|^PASS\|^FAIL'

# Each check must fail on a broken copy of the final layout: a root buffer
# cut to the smallest size for the slew, and a spine without its rule for
# the trunk.
dcol-checks-fail: $(BUILD)/dcol/final.def dcol-views-final
	mkdir -p $(BUILD)/dcol/broken
	sed 's/^\(    - clk_core_root \)sg13g2_buf_16 /\1sg13g2_buf_1 /' $(BUILD)/dcol/final.def > $(BUILD)/dcol/broken/weak_root.def
	! cmp -s $(BUILD)/dcol/final.def $(BUILD)/dcol/broken/weak_root.def
	$(call clock_slew,$(BUILD)/dcol/broken/weak_root.def,slow,func,$(BUILD)/dcol/broken/clock_slew.rpt) \
	  > $(BUILD)/dcol/broken/clock_slew.log; test $$? -eq 1
	grep '^FAIL clock slew' $(BUILD)/dcol/broken/clock_slew.log
	sed '/^    - clk_core_spine (/,/;$$/s/ + NONDEFAULTRULE clock_trunk//' $(BUILD)/dcol/final.def > $(BUILD)/dcol/broken/bare_spine.def
	! cmp -s $(BUILD)/dcol/final.def $(BUILD)/dcol/broken/bare_spine.def
	$(call trunk_report,$(BUILD)/dcol/broken/bare_spine.def,$(BUILD)/dcol/broken/trunk.rpt) \
	  > $(BUILD)/dcol/broken/trunk.log; test $$? -eq 1
	grep '^FAIL trunk' $(BUILD)/dcol/broken/trunk.log
	grep -q '^clk_core_spine .*FAIL narrow' $(BUILD)/dcol/broken/trunk.rpt

# SIGN-OFF
dcol-signoff: $(BUILD)/dcol/final.gds $(BUILD)/synth/dcol/netlist.v
	signoff run signoff/dcol.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# PICTURE
dcol-picture: $(BUILD)/dcol/dcol_place.png

$(BUILD)/dcol/dcol_place.png: $(BUILD)/dcol/place.odb flow/picture.tcl
	$(call level_env,dcol) && PICTURE_DEF=$(BUILD)/dcol/place.def PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl

# CHECKS
dcol-check-floorplan: $(BUILD)/dcol/place.odb
	python3 flow/check_floorplan.py --level dcol --def $(BUILD)/dcol/place.def

# The routed layouts are held to the tight utilization band.
dcol-check-floorplan-routed: $(BUILD)/dcol/final.def
	python3 flow/check_floorplan.py --level dcol --routed --def $(BUILD)/dcol/final.def

dcb-check-floorplan: $(BUILD)/dcb/final.def $(BUILD)/dcol/final.def
	python3 flow/check_floorplan.py --level dcb --routed --def $(BUILD)/dcb/final.def \
	  --partition-def $(BUILD)/dcol/final.def --lef $(BUILD)/dcol/views/dcol.lef

# The broken floorplan must fail every rule of the check, each for its own reason.
check-floorplan-fails:
	mkdir -p $(BUILD)/dcol
	python3 flow/check_floorplan.py --level dcol --def tests/cases/dcol_floorplan_broken.def \
	  > $(BUILD)/dcol/check_floorplan_broken.log; test $$? -eq 1
	for rule in utilization aspect macros pins layers scan; do \
	  grep -q "^FAIL $$rule:" $(BUILD)/dcol/check_floorplan_broken.log || { echo "the broken floorplan passed $$rule"; exit 1; }; \
	done

equiv-dcol-place: $(BUILD)/dcol/place.odb $(BUILD)/synth/dcol/netlist.v
	$(call level_env,dcol) && $(call equivalence,dcol,$(CLOCKS_dcol),$(BUILD)/dcol/place_func.v,$(RTL_dcol))

dcol-early: $(BUILD)/dcol/place.odb
	signoff run signoff/dcol.toml --early $(BUILD)/dcol/place.def

dcb-early: $(BUILD)/synth/dcb/netlist.v
	signoff run signoff/dcb.toml --early $(BUILD)/synth/dcb/netlist.v

# Placement guards: supplies connected, macros fixed, inside and apart.
dcol-guards: $(BUILD)/dcol/place.odb
	$(call level_env,dcol) && export GUARD_DB=$< && $(call layout,flow/common/guards.tcl,$(BUILD)/dcol/guards.log)

# A layout with a cut ground pin and overlapping macros must fail the guards.
guards-fail: $(BUILD)/dcol/place.odb
	$(call level_env,dcol) && export GUARD_DB=$< BROKEN_DB=$(BUILD)/dcol/guard_broken.odb && \
	  $(call layout,tests/cases/break_layout.tcl,$(BUILD)/dcol/guard_break.log)
	$(call level_env,dcol) && export GUARD_DB=$(BUILD)/dcol/guard_broken.odb && \
	  ! $(call layout,flow/common/guards.tcl,$(BUILD)/dcol/guards_broken.log)
	grep -q "unconnected supply pin" $(BUILD)/dcol/guards_broken.log
	grep -q "overlap" $(BUILD)/dcol/guards_broken.log

# Layout part of continuous integration
ci-layout: dcol-check-floorplan check-floorplan-fails dcol-guards guards-fail dcol-early equiv-dcol-place dcb-early

# SIMULATION
TB_LIST ?= tb/files.f
TB_TOP ?= dcb_tb

sim:
	$(call simulate,$(TB_LIST),$(TB_TOP),$(SEED))

clean:
	rm -rf $(BUILD)/synth $(BUILD)/dcol $(BUILD)/dcb $(BUILD)/grade

# CONTINUOUS INTEGRATION
# Function (lock, design, bench, coverage, mutants), the model's own tests and
# the layout set above
ci: ci-function model-test ci-layout window-check window-check-fails

# The goals are left to the whole runs, because the die-area goal needs the
# routed layout.
ci-function: grade
	signoff run signoff/dcb.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_function -j $(THREADS)

model-test:
	python3 -m pytest -q tests/test_model.py

# SIGN-OFF
# Both levels from RTL to GDS, each level's whole sign-off run and the
# project's own checks. The partition's run comes first, because the top's
# levels check reads it. -k lets every check run and report.
OWN_CHECKS := dcol-clock-slew dcol-trunk-report dcol-checks-fail scan-flush-dcol \
  dcol-check-floorplan-routed dcb-check-floorplan dcb-tm2-spacing dcb-flat-timing dcb-clock-slew dcb-trunk-report dcb-checks-fail \
  dcb-power-sources dcb-model-check dcb-abstract-check scan-flush-dcb scan-flush-fails xcheck xcheck-fails check-floorplan-fails guards-fail \
  mutant-proof mutant-proof-fails stamp-clock-proof stamp-clock-proof-fails enable-proof enable-proof-fails \
  partition-reset partition-reset-fails bx-clear-order bx-clear-order-fails stamp-window stamp-window-fails

.PHONY: signoff own-checks layout-picture

signoff:
	$(MAKE) -k dcol-signoff dcb-signoff $(OWN_CHECKS) window-check window-check-fails

own-checks:
	$(MAKE) -k $(OWN_CHECKS)

# PICTURE
# The README's layout picture, drawn from the top's GDS, and the partition's,
# both committed.
layout-picture: $(BUILD)/dcb/final.gds $(BUILD)/dcol/final.gds flow/gds_picture.py
	$${PYTHON_EXE:-python3} flow/gds_picture.py $(BUILD)/dcb/final.gds runs/dcb_layout.png 700
	$${PYTHON_EXE:-python3} flow/gds_picture.py $(BUILD)/dcol/final.gds runs/dcol_layout.png 700
