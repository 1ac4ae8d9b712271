# RELEASE 1.2 OWN CHECKS
# The top's own checks of release 1.1, run with the same macros and scripts
# on the ECO's layout. The partition does not change, so its checks are not
# repeated.
ECO_DCB ?= $(ECO)/dcb
ECO_VIEWS := $(ECO_DCB)/views
ECO_REPORTS := $(ECO_DCB)/reports
ECO_CHECKS := $(ECO)/checks
ECO_SPEFS := $(foreach corner,slow typ fast,$(ECO_VIEWS)/dcb_$(corner).spef)

# The ECO's own folder is made by the ECO stage. A stand-in folder (such as
# ECO_DCB=$(ECO)/standin/dcb) is read as it stands and never made, because the
# stage's rules name the same files and would write through a stand-in's links
# into release 1.1's top.
eco_made = $(if $(filter $(ECO)/dcb,$(ECO_DCB)),$(addprefix $(ECO_DCB)/,$(1)))

ECO_OWN_CHECKS := eco-flat-timing eco-clock-slew eco-trunk-report eco-tm2-spacing eco-check-floorplan \
  eco-model-check eco-power-sources eco-scan-flush eco-xcheck

.PHONY: eco-own-checks eco-views $(ECO_OWN_CHECKS)

# Run with -k, so that every check reports.
eco-own-checks: $(ECO_OWN_CHECKS)

# A release 1.1 command of the top, with the top's files taken from the ECO's
# folder and the timing tools held to the checks' thread count. Release 1.1's
# files are read but never made from here, so none of them is a prerequisite.
eco_top = $(subst openroad -no_init,openroad -threads $(CHECK_THREADS) -no_init,$(subst sta -no_splash,sta -threads $(CHECK_THREADS) -no_splash,\
  $(subst LEVEL_BUILD=$(BUILD)/dcb ,LEVEL_BUILD=$(ECO_DCB) ,$(subst $(BUILD)/dcb/,$(ECO_DCB)/,$(1)))))

# PARASITICS
eco-views: $(ECO_SPEFS)

$(ECO_SPEFS) &: flow/dcb/views.tcl $(call eco_made,final.odb) $(COMMON)
	mkdir -p $(ECO_VIEWS)
	$(dcb_env) && export LEVEL_BUILD=$(ECO_DCB) VIEWS=$(ECO_VIEWS) && $(call layout,$<,$(ECO_VIEWS)/views.log)

# FLAT TIMING
eco-flat-timing: $(ECO_SPEFS) $(call eco_made,final.v)
	mkdir -p $(ECO_REPORTS)
	status=0; \
	$(foreach corner,$(DCB_CORNERS),$(foreach mode,$(DCB_MODES),\
	  ( $(call eco_top,$(call flat_timing,$(corner),$(mode),$(ECO_VIEWS)/dcb_$(corner).spef,$(ECO_REPORTS)/flat_$(mode)_$(corner))) ) \
	    | grep '^flat timing\|^PASS\|^FAIL' || status=1;)) \
	exit $$status

# CLOCK TREES
eco-clock-slew: $(ECO_SPEFS) $(call eco_made,final.def)
	mkdir -p $(ECO_REPORTS)
	status=0; \
	$(foreach corner,slow typ fast,$(foreach mode,$(DCB_MODES),\
	  ( $(call eco_top,$(call dcb_clock_slew,$(corner),$(mode),$(ECO_REPORTS)/clock_slew_$(corner)_$(mode).rpt)) ) \
	    | grep '^clock tree\|^PASS\|^FAIL' || status=1;)) \
	exit $$status

eco-trunk-report: $(call eco_made,final.def)
	mkdir -p $(ECO_REPORTS)
	status=0; \
	$(foreach clock,$(CLOCKS_dcb),( $(call eco_top,$(call dcb_trunk_report,$(ECO_DCB)/final.def,$(clock),$(ECO_REPORTS)/trunk_$(clock).rpt)) ) \
	    | grep '^trunk\|^PASS\|^FAIL' || status=1;) \
	exit $$status

# LAYOUT
eco-tm2-spacing: $(call eco_made,final.gds)
	mkdir -p $(ECO_REPORTS)
	$(call tm2_spacing,$(ECO_DCB)/final.gds,$(ECO_REPORTS)/tm2_spacing.rpt)

eco-check-floorplan: $(call eco_made,final.def)
	mkdir -p $(ECO_REPORTS)
	python3 flow/check_floorplan.py --level dcb --routed --def $(ECO_DCB)/final.def \
	  --partition-def $(BUILD)/dcol/final.def --lef $(DCOL_VIEWS)/dcol.lef | tee $(ECO_REPORTS)/check_floorplan.log

# PARTITION MODELS
ECO_MODEL_CHECK := $(ECO_REPORTS)/model_check

$(ECO_MODEL_CHECK)/flat_%.pins: $(ECO_SPEFS) $(call eco_made,final.v) flow/flat_timing.tcl
	mkdir -p $(@D)
	FLAT_PIN_SLACKS=$@ $(call eco_top,$(call flat_timing,$*,func,$(ECO_VIEWS)/dcb_$*.spef,$(ECO_MODEL_CHECK)/flat_$*)) \
	  | grep '^flat timing.*: setup\|^FAIL'

$(ECO_MODEL_CHECK)/model_%.pins: $(ECO_SPEFS) $(call eco_made,final.v) flow/model_slacks.tcl
	mkdir -p $(@D)
	$(call eco_top,$(call model_slacks,$*,$(DCOL_TIMING)/dcol_$*.lib,$@)) | grep '^model slacks\|^FAIL'

eco-model-check: $(foreach corner,slow fast,$(ECO_MODEL_CHECK)/flat_$(corner).pins $(ECO_MODEL_CHECK)/model_$(corner).pins)
	status=0; \
	$(call compare_model,setup slow,$(ECO_MODEL_CHECK)/model_slow.pins,$(ECO_MODEL_CHECK)/flat_slow.pins,max,0.020) || status=1; \
	$(call compare_model,hold fast,$(ECO_MODEL_CHECK)/model_fast.pins,$(ECO_MODEL_CHECK)/flat_fast.pins,min,0.060) || status=1; \
	exit $$status

# POWER SOURCES
# The ECO must leave the committed feed points of both levels as they are.
eco-power-sources: $(call eco_made,final.def)
	mkdir -p $(ECO_REPORTS)/power
	$(call power_sources,$(ECO_DCB)/final.def,$(ECO_REPORTS)/power)
	status=0; \
	diff -u signoff/dcb.sources.toml $(ECO_REPORTS)/power/dcb.sources.toml || status=1; \
	diff -u signoff/dcol.sources.toml $(ECO_REPORTS)/power/dcol.sources.toml || status=1; \
	exit $$status

# SCAN FLUSH
# The ECO adds no register and moves no cell, so release 1.1's stitching
# logs still give the chains. Both netlists are taken as they stand in the
# second make, which reads the stage's rules too.
eco-scan-flush: $(call eco_made,final.v)
	$(MAKE) --no-print-directory scan-flush-dcb SCAN_NETLIST_dcb=$(ECO_DCB)/final.v CHECKS=$(ECO_CHECKS) \
	  -o $(ECO_DCB)/final.v -o $(BUILD)/dcol/final.v

# FOUR-STATE RESET
# The committed bench on the patched RTL. The copy must differ from
# release 1.1's RTL, and every RTL file of the list must come from it.
ECO_XCHECK := $(ECO_CHECKS)/xcheck

eco-xcheck: $(RTL_eco)
	mkdir -p $(ECO_XCHECK)
	! diff -rq rtl $(ECO_TREE)/rtl > /dev/null || { echo "the patched copy has the same RTL as release 1.1"; exit 1; }
	sed 's|^rtl/|$(ECO_TREE)/rtl/|' tests/xcheck/files.f > $(ECO_XCHECK)/files.f
	test $$(grep -c '^rtl/' tests/xcheck/files.f) -eq $$(grep -c '^$(ECO_TREE)/rtl/' $(ECO_XCHECK)/files.f)
	$(call check_simulate,$(ECO_XCHECK)/files.f,xcheck_tb,$(SEED),$(CHECK_THREADS),$(ECO_XCHECK)/sim.log)
