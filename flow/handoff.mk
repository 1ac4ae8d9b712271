# HAND-OFF
# Views of both levels for chip integration, the reports that go with them
# and a summary of the figures that the integration notes quote. Each
# corner's timing is read in a session of its own.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_REPORTS := $(HANDOFF)/reports
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_SCRIPTS := flow/handoff/load.tcl

.PHONY: handoff handoff-signoff handoff-reports handoff-checks-fail

# $(1) level, $(2) name ending
handoff_corners = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner)$(2))
# The plain constraints are named LEVEL_MODE_CORNER.sdc.
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(mode)_$(corner).sdc))

HANDOFF_FILES := $(foreach level,dcol dcb,$(addprefix $(HANDOFF)/$(level)/$(level),.gds .lef .v) \
  $(call handoff_corners,$(level),.lib) $(call handoff_corners,$(level),.spef) $(call handoff_sdcs,$(level)))

HANDOFF_COLLECTED := $(addprefix $(HANDOFF_REPORTS)/,dcol_signoff.json dcb_signoff.json dcol_trunk.rpt \
  $(foreach clock,$(CLOCKS_dcb),dcb_trunk_$(clock).rpt) \
  $(foreach level,dcol dcb,$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(level)_clock_slew_$(corner)_$(mode).rpt)))) \
  $(addprefix $(HANDOFF)/grade/,grade_timing.tcl clock_trunk_ndr.tcl)

# $(1) summary, $(2) LEF of the block, $(3) folder of the sign-off reports
handoff_summary = python3 flow/handoff/summary.py --build $(BUILD) --work $(HANDOFF_WORK) --lef $(2) --signoff $(3) \
  --out $(1) --files $(HANDOFF_FILES) $(HANDOFF_COLLECTED)

handoff: handoff-signoff grade $(HANDOFF_FILES) handoff-reports
	$(call handoff_summary,$(HANDOFF)/summary.rst,$(HANDOFF)/dcb/dcb.lef,$(HANDOFF_REPORTS))

# SIGN-OFF REPORTS
# A level without its sign-off report has nothing to hand off.
handoff-signoff:
	for level in dcol dcb; do \
	  test -s $(HANDOFF_SIGNOFF)/$$level/report.json || \
	    { echo "handoff: $(HANDOFF_SIGNOFF)/$$level/report.json is missing; run the sign-off of $$level first"; exit 1; }; \
	done
	mkdir -p $(HANDOFF_REPORTS)
	for level in dcol dcb; do cp $(HANDOFF_SIGNOFF)/$$level/report.json $(HANDOFF_REPORTS)/$${level}_signoff.json; done

# COPIES
copy_view = mkdir -p $(@D) && cp $< $@

$(HANDOFF)/dcol/dcol.gds: $(BUILD)/dcol/final.gds
	$(copy_view)

$(HANDOFF)/dcol/dcol.v: $(BUILD)/dcol/final.v
	$(copy_view)

$(HANDOFF)/dcol/dcol.lef: $(DCOL_TIMING)/dcol.lef
	$(copy_view)

$(call handoff_corners,dcol,.lib): $(HANDOFF)/dcol/dcol_%.lib: $(DCOL_TIMING)/dcol_%.lib
	$(copy_view)

$(call handoff_corners,dcol,.spef): $(HANDOFF)/dcol/dcol_%.spef: $(DCOL_TIMING)/dcol_%.spef
	$(copy_view)

$(HANDOFF)/dcb/dcb.gds: $(BUILD)/dcb/final.gds
	$(copy_view)

$(HANDOFF)/dcb/dcb.v: $(BUILD)/dcb/final.v
	$(copy_view)

$(call handoff_corners,dcb,.spef): $(HANDOFF)/dcb/dcb_%.spef: $(DCB_VIEWS)/dcb_%.spef
	$(copy_view)

# TIMING SESSIONS
# $(1) corner
handoff_libs_dcol = $(call corner_libs_dcol,$(1))
handoff_libs_dcb = $(STD_LIB_$(1)) $(call sram_libs_dcb,$(1)) $(DCOL_TIMING)/dcol_$(1).lib
handoff_spef_dcol = $(DCOL_TIMING)/dcol_$(1).spef
handoff_spef_dcb = $(DCB_VIEWS)/dcb_$(1).spef
# $(1) level, $(2) corner
handoff_env = $(if $(filter dcb,$(1)),$(dcb_env),$(call level_env,$(1))) && mkdir -p $(HANDOFF_WORK) && \
  export HANDOFF_WORK=$(HANDOFF_WORK) VIEW_CORNER=$(2) VIEW_LIBS="$(call handoff_libs_$(1),$(2))" \
  VIEW_SPEF=$(call handoff_spef_$(1),$(2))
# $(1) script, $(2) log
handoff_session = $(call layout,$(1),$(2)) | grep '^handoff\|^abstract\|^PASS\|^FAIL\|Error'

# BLOCK MODEL AND ABSTRACT
# The whole block is one cell for the chip, timed with the partitions'
# routed models at the same corner.
$(call handoff_corners,dcb,.lib): $(HANDOFF)/dcb/dcb_%.lib: flow/handoff/model.tcl flow/common/merge_model.py $(HANDOFF_SCRIPTS) \
  $(BUILD)/dcb/final.odb $(DCB_VIEWS)/dcb_%.spef $(DCOL_TIMING)/dcol_%.lib constraints/dcb_func.sdc
	mkdir -p $(@D)
	$(call handoff_env,dcb,$*) && export VIEW_MODEL_PLAIN=$(HANDOFF_WORK)/model_plain_$*.lib \
	  VIEW_MODEL_DERATED=$(HANDOFF_WORK)/model_derated_$*.lib && $(call handoff_session,$<,$(HANDOFF_WORK)/dcb_model_$*.log)
	$(call merge_model,$(HANDOFF_WORK),$*,$@)

$(HANDOFF)/dcb/dcb.lef: flow/handoff/abstract.tcl $(BUILD)/dcb/final.odb
	mkdir -p $(@D) $(HANDOFF_WORK)
	$(dcb_env) && export VIEW_LEF=$@ VIEW_RECORD=$(HANDOFF_WORK)/dcb_abstract.record && \
	  $(call handoff_session,$<,$(HANDOFF_WORK)/dcb_abstract.log)

# PLAIN CONSTRAINTS
# Each mode and corner is written from the signed-off constraints, then read
# alone in a fresh session, which must time every endpoint as before. Only
# a copy that passes is handed off.
handoff_mode = $(firstword $(subst _, ,$*))
handoff_corner = $(lastword $(subst _, ,$*))
# $(1) level
plain_sdc = $(call handoff_env,$(1),$(handoff_corner)) && \
  export VIEW_MODE=$(handoff_mode) VIEW_SDC=constraints/$(1)_$(handoff_mode).sdc && \
  $(call handoff_session,flow/handoff/constraints.tcl,$(HANDOFF_WORK)/$(1)_$*.log)
# $(1) level, $(2) mode, $(3) corner, $(4) plain constraints, $(5) log
check_plain_sdc = $(call handoff_env,$(1),$(3)) && export VIEW_MODE=$(2) PLAIN_SDC=$(4) && \
  $(call handoff_session,flow/handoff/check_sdc.tcl,$(5))

$(call handoff_sdcs,dcol): $(HANDOFF)/dcol/dcol_%.sdc: flow/handoff/constraints.tcl flow/handoff/check_sdc.tcl $(HANDOFF_SCRIPTS) \
  $(BUILD)/dcol/final.odb $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef_dcol,$(corner))) \
  $(foreach mode,$(HANDOFF_MODES),constraints/dcol_$(mode).sdc)
	mkdir -p $(@D)
	$(call plain_sdc,dcol)
	$(call check_plain_sdc,dcol,$(handoff_mode),$(handoff_corner),$(HANDOFF_WORK)/dcol_$*.sdc,$(HANDOFF_WORK)/dcol_$*_check.log)
	cp $(HANDOFF_WORK)/dcol_$*.sdc $@

$(call handoff_sdcs,dcb): $(HANDOFF)/dcb/dcb_%.sdc: flow/handoff/constraints.tcl flow/handoff/check_sdc.tcl $(HANDOFF_SCRIPTS) \
  $(BUILD)/dcb/final.odb $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef_dcb,$(corner)) $(DCOL_TIMING)/dcol_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),constraints/dcb_$(mode).sdc)
	mkdir -p $(@D)
	$(call plain_sdc,dcb)
	$(call check_plain_sdc,dcb,$(handoff_mode),$(handoff_corner),$(HANDOFF_WORK)/dcb_$*.sdc,$(HANDOFF_WORK)/dcb_$*_check.log)
	cp $(HANDOFF_WORK)/dcb_$*.sdc $@

# REPORTS
# The own checks write into each level's reports folder, which a copied
# layout may lack.
dcol-clock-slew dcol-trunk-report: | $(BUILD)/dcol/reports
dcb-clock-slew dcb-trunk-report: | $(BUILD)/dcb/reports

$(BUILD)/dcol/reports $(BUILD)/dcb/reports:
	mkdir -p $@

handoff-reports: dcol-trunk-report dcb-trunk-report dcol-clock-slew dcb-clock-slew grade
	mkdir -p $(HANDOFF_REPORTS) $(HANDOFF)/grade
	cp $(BUILD)/dcol/reports/trunk.rpt $(HANDOFF_REPORTS)/dcol_trunk.rpt
	for clock in $(CLOCKS_dcb); do cp $(BUILD)/dcb/reports/trunk_$$clock.rpt $(HANDOFF_REPORTS)/dcb_trunk_$$clock.rpt; done
	for level in dcol dcb; do for corner in $(HANDOFF_CORNERS); do for mode in $(HANDOFF_MODES); do \
	  cp $(BUILD)/$$level/reports/clock_slew_$${corner}_$$mode.rpt $(HANDOFF_REPORTS)/$${level}_clock_slew_$${corner}_$$mode.rpt; \
	done; done; done
	cp $(GRADE) $(HANDOFF)/grade/

# BROKEN INPUTS
# Each check must fail on a broken input: the plain constraints of dcb with
# the event input's budget back at its bare 3.6 ns, the block's abstract with
# a TopMetal2 shape in the keep-out, a hand-off that lacks a file, a sign-off
# report that judged another GDS, and a missing sign-off report.
HANDOFF_BROKEN := $(HANDOFF)/broken

handoff-checks-fail: handoff-signoff $(HANDOFF)/dcb/dcb_func_slow.sdc $(HANDOFF)/dcb/dcb.lef
	mkdir -p $(HANDOFF_BROKEN)/signoff/dcol
	sed '/^set_input_delay .* -max .*\[get_ports {evt_ready_i}\]$$/s/^set_input_delay [-0-9.]* /set_input_delay 3.600000 /' \
	  $(HANDOFF)/dcb/dcb_func_slow.sdc > $(HANDOFF_BROKEN)/dcb_func_slow.sdc
	! cmp -s $(HANDOFF)/dcb/dcb_func_slow.sdc $(HANDOFF_BROKEN)/dcb_func_slow.sdc
	$(call check_plain_sdc,dcb,func,slow,$(HANDOFF_BROKEN)/dcb_func_slow.sdc,$(HANDOFF_BROKEN)/check_sdc.log); test $$? -eq 1
	grep -q '^FAIL plain sdc dcb func slow: [0-9]* optimistic, first evt_ready_i max' $(HANDOFF_BROKEN)/check_sdc.log
	sed '/^  OBS$$/a\    LAYER TopMetal2 ;\n     RECT  2300 50 2360 56 ;' $(HANDOFF)/dcb/dcb.lef > $(HANDOFF_BROKEN)/dcb.lef
	$(call handoff_summary,$(HANDOFF_BROKEN)/summary.rst,$(HANDOFF_BROKEN)/dcb.lef,$(HANDOFF_REPORTS)) $(HANDOFF_BROKEN)/absent.gds \
	  > $(HANDOFF_BROKEN)/summary.log; test $$? -eq 1
	grep -q "^FAIL keep-out: .*('TopMetal2', 2300.0, 50.0, 2360.0, 56.0)" $(HANDOFF_BROKEN)/summary.log
	grep -q "^FAIL handoff: missing or empty: $(HANDOFF_BROKEN)/absent.gds" $(HANDOFF_BROKEN)/summary.log
	cp $(HANDOFF_REPORTS)/dcol_signoff.json $(HANDOFF_BROKEN)/signoff/dcol/report.json
	python3 -c "import json, sys; report = json.load(open(sys.argv[1])); report['inputs']['build/dcb/final.gds'] = '0' * 64; \
	  json.dump(report, open(sys.argv[2], 'w'))" $(HANDOFF_REPORTS)/dcb_signoff.json $(HANDOFF_BROKEN)/dcb_signoff.json
	cp $(HANDOFF_REPORTS)/dcol_signoff.json $(HANDOFF_BROKEN)/dcol_signoff.json
	$(call handoff_summary,$(HANDOFF_BROKEN)/summary.rst,$(HANDOFF)/dcb/dcb.lef,$(HANDOFF_BROKEN)) > $(HANDOFF_BROKEN)/provenance.log; test $$? -eq 1
	grep -q "^FAIL handoff: the sign-off report of dcb judged another build/dcb/final.gds" $(HANDOFF_BROKEN)/provenance.log
	$(MAKE) --no-print-directory handoff-signoff HANDOFF_SIGNOFF=$(HANDOFF_BROKEN)/signoff > $(HANDOFF_BROKEN)/signoff.log 2>&1; test $$? -ne 0
	grep -q "^handoff: $(HANDOFF_BROKEN)/signoff/dcb/report.json is missing" $(HANDOFF_BROKEN)/signoff.log
