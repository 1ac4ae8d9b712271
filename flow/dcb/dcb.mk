# PARTITION VIEWS
# The top places dcol as a block, from the abstract and slow-corner model of
# the routed partition, whose contents also size the block.
DCOL_VIEW_STAGE ?= final
DCOL_VIEWS := $(BUILD)/dcol/views
DCOL_VIEW_FILES := $(DCOL_VIEWS)/dcol.lef $(DCOL_VIEWS)/dcol_slow.lib $(DCOL_VIEWS)/dcol_area.tcl

.PHONY: dcol-views dcb-picture dcb-cts dcb-route dcb-eco dcb-finish dcb-views dcb-tm2-spacing dcb-flat-timing stamp-window stamp-window-fails \
  dcb-clock-slew dcb-trunk-report dcb-checks-fail dcb-signoff power-sources dcb-power-sources dcb-model-check

dcol-views: $(DCOL_VIEW_FILES)

$(DCOL_VIEW_FILES) &: flow/dcb/dcol_views.tcl flow/common/merge_model.py $(BUILD)/dcol/$(DCOL_VIEW_STAGE).odb $(COMMON)
	mkdir -p $(DCOL_VIEWS)
	$(call level_env,dcol) && export VIEW_STAGE=$(DCOL_VIEW_STAGE) && $(call layout,$<,$(DCOL_VIEWS)/views.log)
	$(call merge_model,$(DCOL_VIEWS),slow,$(DCOL_VIEWS)/dcol_slow.lib)

# LAYOUT
dcb_env = $(call level_env,dcb) && export DCOL_VIEWS=$(DCOL_VIEWS) \
  MACRO_LEFS="$(call macro_lefs,dcb) $(DCOL_VIEWS)/dcol.lef" \
  MACRO_LIBS_SLOW="$(call macro_libs,dcb) $(DCOL_VIEWS)/dcol_slow.lib"

$(BUILD)/dcb/floorplan.odb: flow/dcb/floorplan.tcl $(BUILD)/synth/dcb/netlist.v $(DCOL_VIEW_FILES) $(COMMON)
	mkdir -p $(@D)/reports
	$(dcb_env) && $(call layout,$<,$(@D)/floorplan.log)

$(BUILD)/dcb/pdn.odb: flow/dcb/pdn.tcl $(BUILD)/dcb/floorplan.odb $(COMMON)
	$(dcb_env) && $(call layout,$<,$(@D)/pdn.log)

$(BUILD)/dcb/place.odb: flow/dcb/place.tcl $(BUILD)/dcb/pdn.odb $(COMMON)
	$(dcb_env) && $(call layout,$<,$(@D)/place.log)

$(BUILD)/dcb/groute.odb: flow/dcb/groute.tcl $(BUILD)/dcb/place.odb $(COMMON)
	$(dcb_env) && $(call layout,$<,$(@D)/groute.log)

# PICTURES
dcb-picture: $(BUILD)/dcb/dcb_place.png $(BUILD)/dcb/dcb_strip.png

$(BUILD)/dcb/dcb_place.png: $(BUILD)/dcb/place.odb flow/picture.tcl
	$(dcb_env) && PICTURE_DEF=$(BUILD)/dcb/place.def PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl

$(BUILD)/dcb/dcb_strip.png: $(BUILD)/dcb/place.odb flow/dcb/strip_picture.tcl
	$(dcb_env) && PICTURE_DEF=$(BUILD)/dcb/place.def PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/dcb/strip_picture.tcl

# BACK END
# The clock tree and later stages time both modes at the slow and the fast
# corner, with the partition's models from its routed views.
DCB_MODES := func shift
DCB_CORNERS := slow fast
DCOL_TIMING ?= $(BUILD)/dcol/views/final
DCOL_TIMING_FILES := $(foreach corner,$(DCB_CORNERS),$(DCOL_TIMING)/dcol_$(corner).lib)
# $(1) corner
sram_libs_dcb = $(foreach macro,$(MACROS_dcb),$(SRAM)/lib/$(macro)_$(SRAM_CORNER_$(1)).lib)

dcb_back_env = $(dcb_env) && export STD_LIB_FAST=$(STD_LIB_FAST) \
  MACRO_LIBS_SLOW="$(call sram_libs_dcb,slow) $(DCOL_TIMING)/dcol_slow.lib" \
  MACRO_LIBS_FAST="$(call sram_libs_dcb,fast) $(DCOL_TIMING)/dcol_fast.lib" \
  MODE_SDCS="$(foreach mode,$(DCB_MODES),$(mode) constraints/dcb_$(mode).sdc)"

$(BUILD)/dcb/cts.odb: flow/dcb/cts.tcl $(BUILD)/dcb/place.odb $(DCOL_TIMING_FILES) $(COMMON)
	$(dcb_back_env) && $(call layout,$<,$(@D)/cts.log)

dcb-cts: $(BUILD)/dcb/cts.odb

$(BUILD)/dcb/route.odb: flow/dcb/route.tcl $(BUILD)/dcb/cts.odb $(GRADE) $(COMMON)
	$(dcb_back_env) && $(call layout,$<,$(@D)/route.log)
	$(dcb_env) && $(call check_wiring,$@,$(@D)/route_wiring.log)

dcb-route: $(BUILD)/dcb/route.odb

# ECO
$(BUILD)/dcb/eco.odb $(BUILD)/dcb/eco.def &: flow/dcb/eco.tcl $(BUILD)/dcb/route.odb $(DCOL_TIMING_FILES) $(GRADE) $(COMMON)
	$(dcb_back_env) && $(call layout,$<,$(@D)/eco.log)
	$(dcb_env) && $(call check_wiring,$(BUILD)/dcb/eco.odb,$(@D)/eco_wiring.log)

dcb-eco: $(BUILD)/dcb/eco.odb

$(BUILD)/dcb/final.odb $(BUILD)/dcb/final.def $(BUILD)/dcb/final.v &: flow/dcb/finish.tcl $(BUILD)/dcb/eco.odb $(COMMON)
	$(dcb_env) && $(call layout,$<,$(@D)/finish.log)

# GDS
# The four partitions come from the partition's own GDS, and the kit's
# technology file is copied at run time with the LEF paths of this level.
# The kit's cells that the partition's GDS brings again are then shared.
DCOL_GDS := $(BUILD)/dcol/final.gds

$(BUILD)/dcb/final.gds: flow/common/stream_gds.py flow/common/share_cells.py $(BUILD)/dcb/final.def $(DCOL_GDS)
	$(PYTHON_EXE) flow/common/stream_gds.py --def $(BUILD)/dcb/final.def --top dcb \
	  --lyt $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(TECH_LEF) $(CELL_LEF) $(call macro_lefs,dcb) $(DCOL_VIEWS)/dcol.lef \
	  --gds $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS_dcb),$(SRAM)/gds/$(macro).gds) $(DCOL_GDS) \
	  --tech-copy $(BUILD)/dcb/gds/sg13g2.lyt --out $@ 2>&1 | tee $(BUILD)/dcb/gds.log
	$(PYTHON_EXE) flow/common/share_cells.py $@ 2>&1 | tee -a $(BUILD)/dcb/gds.log

dcb-finish: $(BUILD)/dcb/final.odb $(BUILD)/dcb/final.gds

# PARASITICS
# The top's own wires at each corner, for the flat timing
DCB_VIEWS := $(BUILD)/dcb/views
DCB_SPEFS := $(foreach corner,slow typ fast,$(DCB_VIEWS)/dcb_$(corner).spef)

$(DCB_SPEFS) &: flow/dcb/views.tcl $(BUILD)/dcb/final.odb $(COMMON)
	mkdir -p $(DCB_VIEWS)
	$(dcb_env) && export VIEWS=$(DCB_VIEWS) && $(call layout,$<,$(DCB_VIEWS)/views.log)

dcb-views: $(DCB_SPEFS)

# OWN CHECKS
# TopMetal2 spacing beside wide lines, on the final layout
tm2_spacing = $(PYTHON_EXE) flow/tm2_spacing.py --gds $(1) --map $(PLATFORM_DIR)/sg13g2.map --report $(2)

dcb-tm2-spacing: $(BUILD)/dcb/final.gds
	$(call tm2_spacing,$<,$(BUILD)/dcb/reports/tm2_spacing.rpt)

# Flat timing of the top with the partitions' final netlists and parasitics,
# one corner and mode a session
# $(1) corner, $(2) mode, $(3) top parasitics, $(4) report stem
flat_timing = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_TOP=dcb FLAT_PARTITION=dcol \
  FLAT_LIBS="$(call corner_libs_dcol,$(1)) $(call sram_libs_dcb,$(1))" \
  FLAT_TOP_NETLIST=$(BUILD)/dcb/final.v FLAT_PARTITION_NETLIST=$(DCOL_TIMING)/dcol.v \
  FLAT_TOP_SPEF=$(3) FLAT_PARTITION_SPEF=$(DCOL_TIMING)/dcol_$(1).spef \
  FLAT_SDC=constraints/dcb_$(2).sdc FLAT_PORT_REFERENCES=$(MODEL_CHECK)/model_$(2)_$(1).references FLAT_REPORT=$(4) \
  sta -no_splash -exit flow/flat_timing.tcl

dcb-flat-timing: $(DCB_SPEFS) $(BUILD)/dcb/final.v $(DCOL_TIMING_FILES) $(DCOL_TIMING)/dcol.v
	status=0; \
	$(foreach corner,$(DCB_CORNERS),$(foreach mode,$(DCB_MODES),\
	  ( $(call flat_timing,$(corner),$(mode),$(DCB_VIEWS)/dcb_$(corner).spef,$(BUILD)/dcb/reports/flat_$(mode)_$(corner)) ) \
	    | grep '^flat timing\|^PASS\|^FAIL' || status=1;)) \
	exit $$status

# The partitions' timing models against flat timing, in both modes: setup at
# the slow corner and hold at the fast one, at every input pin of every
# partition. A model may read a pin at most 20 ps better than flat timing.
# The clock pins are left out, and so are the discriminator inputs, because
# their exception at the top names the synchronisers inside the partitions,
# which a model hides. In shift the reset pins are left out too. There the
# reset ports bypass the synchronisers, and their bound to every register's
# reset pin ignores clock latency, which a model's recovery arc has taken off
# already. Flat timing checks that bound.
# $(1) corner, $(2) partition model, $(3) slack file
model_slacks = MODEL_CORNER=$(1) MODEL_TOP=dcb MODEL_PARTITION=dcol \
  MODEL_LIBS="$(STD_LIB_$(1)) $(call sram_libs_dcb,$(1)) $(2)" MODEL_TOP_NETLIST=$(BUILD)/dcb/final.v \
  MODEL_TOP_SPEF=$(DCB_VIEWS)/dcb_$(1).spef MODEL_SDC=constraints/dcb_$(4).sdc MODEL_PIN_SLACKS=$(3) \
  MODEL_PORT_REFERENCES=$(basename $(3)).references sta -no_splash -exit flow/model_slacks.tcl
# $(1) label, $(2) model slacks, $(3) flat slacks, $(4) max or min, $(5) tolerance
compare_model = python3 flow/compare_model.py --label "$(1)" --model $(2) --flat $(3) --side $(4) --tolerance $(5) \
  --skip '*/disc_i*' '*/clk_core' $(model_skip_$(6))
model_skip_shift := '*/rst_core_n'
MODEL_CHECK := $(BUILD)/dcb/reports/model_check

# Each mode is checked at both corners, with the mode's constraints on both sides.
# $(1) mode, $(2) corner
define model_check_rules
$(MODEL_CHECK)/flat_$(1)_$(2).pins: $(DCB_SPEFS) $(BUILD)/dcb/final.v $(DCOL_TIMING_FILES) $(DCOL_TIMING)/dcol.v flow/flat_timing.tcl \
  $(MODEL_CHECK)/model_$(1)_$(2).pins
	mkdir -p $$(@D)
	FLAT_PIN_SLACKS=$$@ $$(call flat_timing,$(2),$(1),$(DCB_VIEWS)/dcb_$(2).spef,$(MODEL_CHECK)/flat_$(1)_$(2)) \
	  | grep '^flat timing.*: setup\|^FAIL'

$(MODEL_CHECK)/model_$(1)_$(2).pins: $(DCB_SPEFS) $(BUILD)/dcb/final.v $(DCOL_TIMING_FILES) flow/model_slacks.tcl
	mkdir -p $$(@D)
	$$(call model_slacks,$(2),$(DCOL_TIMING)/dcol_$(2).lib,$$@,$(1)) | grep '^model slacks\|^FAIL'
endef
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call model_check_rules,$(mode),$(corner)))))

MODEL_CHECK_PINS := $(foreach mode,func shift,$(foreach corner,slow fast,$(MODEL_CHECK)/flat_$(mode)_$(corner).pins $(MODEL_CHECK)/model_$(mode)_$(corner).pins))

# Flat timing takes its port references from the model sessions.
dcb-flat-timing: $(foreach mode,func shift,$(foreach corner,slow fast,$(MODEL_CHECK)/model_$(mode)_$(corner).pins))

dcb-model-check: $(MODEL_CHECK_PINS)
	status=0; \
	$(foreach mode,func shift,\
	  $(call compare_model,setup slow $(mode),$(MODEL_CHECK)/model_$(mode)_slow.pins,$(MODEL_CHECK)/flat_$(mode)_slow.pins,max,0.020,$(mode)) || status=1; \
	  $(call compare_model,hold fast $(mode),$(MODEL_CHECK)/model_$(mode)_fast.pins,$(MODEL_CHECK)/flat_$(mode)_fast.pins,min,0.020,$(mode)) || status=1;) \
	exit $$status

# Timestamp window of the interface ("Pixel inputs") on the routed layouts,
# from every discriminator's first synchroniser stage and the Gray count's,
# at both corners in functional mode.
# $(1) corner, $(2) report
STAMP_EARLY_NS := 6.5
STAMP_LATE_NS := 18.0
stamp_window = FLAT_CORNER=$(1) FLAT_TOP=dcb FLAT_PARTITION=dcol \
  FLAT_LIBS="$(call corner_libs_dcol,$(1)) $(call sram_libs_dcb,$(1))" \
  FLAT_TOP_NETLIST=$(BUILD)/dcb/final.v FLAT_PARTITION_NETLIST=$(DCOL_TIMING)/dcol.v \
  FLAT_TOP_SPEF=$(DCB_VIEWS)/dcb_$(1).spef FLAT_PARTITION_SPEF=$(DCOL_TIMING)/dcol_$(1).spef \
  FLAT_SDC=constraints/dcb_func.sdc STAMP_EARLY_NS=$(STAMP_EARLY_NS) STAMP_LATE_NS=$(STAMP_LATE_NS) STAMP_REPORT=$(2) \
  sta -no_splash -exit flow/stamp_window.tcl

stamp-window: $(DCB_SPEFS) $(BUILD)/dcb/final.v $(DCOL_TIMING_FILES) $(DCOL_TIMING)/dcol.v flow/stamp_window.tcl flow/flat_design.tcl
	mkdir -p $(BUILD)/dcb/reports
	status=0; \
	$(foreach corner,$(DCB_CORNERS),\
	  ( $(call stamp_window,$(corner),$(BUILD)/dcb/reports/stamp_window_$(corner).rpt) ) \
	    | grep '^stamp window\|^PASS\|^FAIL' || status=1;) \
	exit $$status

# One discriminator arriving 2 ns later must break the window at slow.
STAMP_BAD := $(BUILD)/dcb/reports/stamp_window_bad.rpt

stamp-window-fails: $(DCB_SPEFS) $(BUILD)/dcb/final.v $(DCOL_TIMING_FILES) $(DCOL_TIMING)/dcol.v flow/stamp_window.tcl flow/flat_design.tcl
	mkdir -p $(BUILD)/dcb/reports
	( STAMP_LATE_PORT='disc_i[300]' STAMP_LATE_NS_EXTRA=2.0 $(call stamp_window,slow,$(STAMP_BAD)) ) > $(STAMP_BAD).log; test $$? -eq 1
	grep -q "^FAIL stamp window slow: c(n-1) only below .*, under $(STAMP_EARLY_NS)" $(STAMP_BAD).log \
	  || { echo "a discriminator 2 ns late did not fail the early side of the window"; cat $(STAMP_BAD).log; exit 1; }
	grep '^stamp window\|^FAIL' $(STAMP_BAD).log

# Clock slew at every pin of the top's trees, at each corner and mode
# $(1) corner, $(2) mode, $(3) report
dcb_clock_slew = $(dcb_env) && SLEW_DEF=$(BUILD)/dcb/final.def SLEW_CORNER=$(1) SLEW_MODE=$(2) SLEW_ROLE=$(role_$(1)) \
  SLEW_LIBS="$(STD_LIB_$(1)) $(call sram_libs_dcb,$(1)) $(DCOL_TIMING)/dcol_$(1).lib" SLEW_SDC=constraints/dcb_$(2).sdc \
  SLEW_SPEF=$(DCB_VIEWS)/dcb_$(1).spef SLEW_REPORT=$(3) openroad -no_init -no_splash -exit flow/clock_slew.tcl

dcb-clock-slew: $(DCB_SPEFS)
	status=0; \
	$(foreach corner,slow typ fast,$(foreach mode,$(DCB_MODES),\
	  ( $(call dcb_clock_slew,$(corner),$(mode),$(BUILD)/dcb/reports/clock_slew_$(corner)_$(mode).rpt) ) \
	    | grep '^clock tree\|^PASS\|^FAIL' || status=1;)) \
	exit $$status

# Trunk wires of each clock by layer and width
# $(1) DEF, $(2) clock, $(3) report
dcb_trunk_report = $(dcb_env) && TRUNK_DEF=$(1) TRUNK_CLOCK=$(2) TRUNK_REPORT=$(3) \
  openroad -no_init -no_splash -exit flow/trunk_report.tcl

dcb-trunk-report: $(BUILD)/dcb/final.def
	status=0; \
	$(foreach clock,$(CLOCKS_dcb),( $(call dcb_trunk_report,$<,$(clock),$(BUILD)/dcb/reports/trunk_$(clock).rpt) ) \
	    | grep '^trunk\|^PASS\|^FAIL' || status=1;) \
	exit $$status

# Each check must fail on a broken input: a wide TopMetal2 line 4 um beside
# a narrow one over 60 um, put into a copy of the final layout where the
# keep-out leaves room, the top's wires at twenty times their capacitance
# for the flat timing, the clk_core spine without its rule for the trunk, the
# partition's model without derated setup arcs for the model check, and a top
# without TopVia2 for the power sources.
dcb-checks-fail: $(BUILD)/dcb/final.gds $(DCB_SPEFS) $(BUILD)/dcb/final.v $(BUILD)/dcb/final.def \
  $(MODEL_CHECK)/model_func_slow.pins
	mkdir -p $(BUILD)/dcb/broken
	$(PYTHON_EXE) -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  metal = layout.top_cell().shapes(layout.layer(134, 0)); \
	  metal.insert(db.DBox(2300, 50, 2360, 56)); metal.insert(db.DBox(2300, 60, 2360, 62)); \
	  layout.write(sys.argv[2])" $(BUILD)/dcb/final.gds $(BUILD)/dcb/broken/wide_line.gds
	$(call tm2_spacing,$(BUILD)/dcb/broken/wide_line.gds,$(BUILD)/dcb/broken/tm2_spacing.rpt) \
	  > $(BUILD)/dcb/broken/tm2_spacing.log; test $$? -eq 1
	grep '^FAIL tm2 spacing' $(BUILD)/dcb/broken/tm2_spacing.log
	sed 's/^\*C_UNIT .* PF$$/*C_UNIT 22.4 PF/' $(DCB_VIEWS)/dcb_slow.spef > $(BUILD)/dcb/broken/heavy_slow.spef
	! cmp -s $(DCB_VIEWS)/dcb_slow.spef $(BUILD)/dcb/broken/heavy_slow.spef
	$(call flat_timing,slow,func,$(BUILD)/dcb/broken/heavy_slow.spef,$(BUILD)/dcb/broken/flat_func_slow) \
	  > $(BUILD)/dcb/broken/flat_timing.log; test $$? -eq 1
	grep '^FAIL flat timing func slow: setup' $(BUILD)/dcb/broken/flat_timing.log
	sed '/^    - clk_core_spine (/,/;$$/s/ + NONDEFAULTRULE clock_trunk//' $(BUILD)/dcb/final.def > $(BUILD)/dcb/broken/bare_spine.def
	! cmp -s $(BUILD)/dcb/final.def $(BUILD)/dcb/broken/bare_spine.def
	$(call dcb_trunk_report,$(BUILD)/dcb/broken/bare_spine.def,clk_core,$(BUILD)/dcb/broken/trunk.rpt) \
	  > $(BUILD)/dcb/broken/trunk.log; test $$? -eq 1
	grep '^FAIL trunk' $(BUILD)/dcb/broken/trunk.log
	grep -q '^clk_core_spine .*FAIL narrow' $(BUILD)/dcb/broken/trunk.rpt
	$(call model_slacks,slow,$(DCOL_TIMING)/model_plain_slow.lib,$(BUILD)/dcb/broken/model_plain_slow.pins,func) > /dev/null
	$(MAKE) --no-print-directory $(MODEL_CHECK)/flat_func_slow.pins
	$(call compare_model,setup slow,$(BUILD)/dcb/broken/model_plain_slow.pins,$(MODEL_CHECK)/flat_func_slow.pins,max,0.020) \
	  > $(BUILD)/dcb/broken/model_check.log; test $$? -eq 1
	grep '^FAIL model check setup slow' $(BUILD)/dcb/broken/model_check.log
	sed '/ via6_7_/d' $(BUILD)/dcb/final.def > $(BUILD)/dcb/broken/no_top_vias.def
	$(call power_sources,$(BUILD)/dcb/broken/no_top_vias.def,$(BUILD)/dcb/broken) > $(BUILD)/dcb/broken/power_sources.log 2>&1; \
	  test $$? -eq 1
	grep '^power sources: no TopVia2 of VDD lands on dcol' $(BUILD)/dcb/broken/power_sources.log

# POWER SOURCES
# The supply feed points of both sign-off configurations come from the routed
# top. power-sources writes them into signoff/, and dcb-power-sources fails
# where the committed ones differ from the current layouts.
power_sources = $(PYTHON_EXE) flow/power_sources.py --def $(1) --partition dcol --partition-def $(BUILD)/dcol/final.def \
  --top-out $(2)/dcb.sources.toml --partition-out $(2)/dcol.sources.toml

power-sources: $(BUILD)/dcb/final.def $(BUILD)/dcol/final.def
	$(call power_sources,$(BUILD)/dcb/final.def,signoff)

dcb-power-sources: $(BUILD)/dcb/final.def $(BUILD)/dcol/final.def
	mkdir -p $(BUILD)/dcb/power
	$(call power_sources,$(BUILD)/dcb/final.def,$(BUILD)/dcb/power)
	diff -u signoff/dcb.sources.toml $(BUILD)/dcb/power/dcb.sources.toml
	diff -u signoff/dcol.sources.toml $(BUILD)/dcb/power/dcol.sources.toml

# SIGN-OFF
# The sign-off configuration times the partition with its routed models at
# every corner, the typical one included.
dcb-signoff: $(BUILD)/dcb/final.gds $(BUILD)/synth/dcb/netlist.v $(foreach corner,slow typ fast,$(DCOL_TIMING)/dcol_$(corner).lib)
	signoff run signoff/dcb.toml --out $(BUILD)/signoff/dcb -j $(THREADS) $(SIGNOFF_FLAGS)

# RELEASED PINS
# The south pins and the port buffers' places come from release 1.1's
# abstract and routed layout, which are built from that release's commit in a
# tree of its own under the build folder (make south-pins writes the three
# lists: south pins, port buffers, and port nets with their first cells and
# wires).
RELEASE_1_1 := caa2c77
RELEASE_1_1_TREE := $(BUILD)/release_1_1/tree
RELEASE_1_1_LEF := $(RELEASE_1_1_TREE)/build/handoff/dcb/dcb.lef
DCB_KEEPOUT = $(shell python3 -c "w, h = 2478.72, 2143.26; print(w - w / 8, 0, w, h / 10)")

$(BUILD)/dcb/floorplan.odb: flow/dcb/south_pins.tcl
$(BUILD)/dcb/cts.odb: flow/dcb/port_cells.tcl flow/dcb/scan_enables.tcl
$(BUILD)/dcb/cts.odb $(BUILD)/dcb/route.odb $(BUILD)/dcb/eco.odb: flow/dcb/pin_wires.tcl flow/dcb/released_pin_wires.tcl

.PHONY: release-1-1-abstract south-pins dcb-abstract-check

release-1-1-abstract: $(RELEASE_1_1_LEF)

$(RELEASE_1_1_LEF):
	rm -rf $(RELEASE_1_1_TREE)
	mkdir -p $(RELEASE_1_1_TREE)/build
	git archive $(RELEASE_1_1) | tar -x -C $(RELEASE_1_1_TREE)
	$(MAKE) -C $(RELEASE_1_1_TREE) THREADS=$(THREADS) build/handoff/dcb/dcb.lef > $(BUILD)/release_1_1/build.log 2>&1 \
	  || { tail -n 20 $(BUILD)/release_1_1/build.log; exit 1; }

south-pins: $(RELEASE_1_1_LEF) flow/dcb/south_pins.py flow/dcb/port_cells.py flow/dcb/pin_wires.py
	python3 flow/dcb/south_pins.py --lef $(RELEASE_1_1_LEF) --release 1.1 --out flow/dcb/south_pins.tcl
	python3 flow/dcb/port_cells.py --def $(RELEASE_1_1_TREE)/build/dcb/final.def --release 1.1 --out flow/dcb/port_cells.tcl
	python3 flow/dcb/pin_wires.py --def $(RELEASE_1_1_TREE)/build/dcb/final.def --release 1.1 --out flow/dcb/released_pin_wires.tcl

# The layout's own abstract against release 1.1's
dcb-abstract-check: $(RELEASE_1_1_LEF) $(BUILD)/handoff/dcb/dcb.lef flow/handoff/abstract_compare.py
	$${PYTHON_EXE:-python3} flow/handoff/abstract_compare.py --reference $(RELEASE_1_1_LEF) --abstract $(BUILD)/handoff/dcb/dcb.lef \
	  --keepout $(DCB_KEEPOUT) --list $(BUILD)/dcb/reports/abstract_pins.txt
