# TIMING SUMMARY
# Worst paths, clock trees and the grant loop of each level for its run
# records, one corner and mode a session, then one report a level. The top's
# report also condenses the flat timing reports of dcb-flat-timing.
SUMMARY_SESSIONS := func_slow shift_slow func_fast shift_fast

.PHONY: dcol-timing-summary dcb-timing-summary timing-summary-fails

# $(1) level, $(2) mode, $(3) corner, $(4) libraries, $(5) parasitics, $(6) part, $(7) constraints if not the mode's own
summary_measure = SUMMARY_STEP=measure SUMMARY_LEVEL=$(1) SUMMARY_MODE=$(2) SUMMARY_CORNER=$(3) SUMMARY_LIBS="$(4)" \
  SUMMARY_NETLIST=$(BUILD)/$(1)/final.v SUMMARY_SPEF=$(5) SUMMARY_SDC=$(or $(7),constraints/$(1)_$(2).sdc) SUMMARY_PART=$(6) \
  sta -threads $(THREADS) -no_splash -exit flow/timing_summary.tcl

# $(1) level, $(2) parts, $(3) report
summary_report = SUMMARY_STEP=report SUMMARY_LEVEL=$(1) SUMMARY_PARTS="$(2)" SUMMARY_REPORT=$(3) \
  sta -threads $(THREADS) -no_splash -exit flow/timing_summary.tcl

# A part's stem is its session, such as func_slow.
part_mode = $(firstword $(subst _, ,$*))
part_corner = $(lastword $(subst _, ,$*))

# DCOL
# The Makefile names the routed views' folder only after this file is read.
DCOL_SUMMARY := $(BUILD)/dcol/reports/timing_summary
DCOL_SUMMARY_PARTS := $(foreach session,$(SUMMARY_SESSIONS),$(DCOL_SUMMARY)/$(session).part)
DCOL_SUMMARY_VIEWS := $(BUILD)/dcol/views/final

$(DCOL_SUMMARY)/%.part: flow/timing_summary.tcl $(BUILD)/dcol/final.v $(DCOL_SUMMARY_VIEWS)/dcol_slow.spef \
  $(DCOL_SUMMARY_VIEWS)/dcol_fast.spef $(wildcard constraints/*)
	mkdir -p $(@D)
	$(call summary_measure,dcol,$(part_mode),$(part_corner),$(call corner_libs_dcol,$(part_corner)),$(DCOL_SUMMARY_VIEWS)/dcol_$(part_corner).spef,$@)

$(BUILD)/dcol/reports/timing_summary.rpt: flow/timing_summary.tcl $(DCOL_SUMMARY_PARTS)
	$(call summary_report,dcol,$(DCOL_SUMMARY_PARTS),$@)

dcol-timing-summary: $(BUILD)/dcol/reports/timing_summary.rpt

# DCB
# The partitions enter as their routed timing models.
DCB_SUMMARY := $(BUILD)/dcb/reports/timing_summary
DCB_SUMMARY_PARTS := $(foreach session,$(SUMMARY_SESSIONS),$(DCB_SUMMARY)/$(session).part)
DCB_FLAT_REPORTS := $(foreach session,$(SUMMARY_SESSIONS),$(foreach side,setup hold,$(BUILD)/dcb/reports/flat_$(session).$(side).rpt))
dcb_summary_libs = $(STD_LIB_$(part_corner)) $(call sram_libs_dcb,$(part_corner)) $(DCOL_TIMING)/dcol_$(part_corner).lib

$(DCB_SUMMARY)/%.part: flow/timing_summary.tcl $(BUILD)/dcb/final.v $(DCB_VIEWS)/dcb_slow.spef $(DCB_VIEWS)/dcb_fast.spef \
  $(DCOL_TIMING_FILES) $(wildcard constraints/*)
	mkdir -p $(@D)
	$(call summary_measure,dcb,$(part_mode),$(part_corner),$(dcb_summary_libs),$(DCB_VIEWS)/dcb_$(part_corner).spef,$@)

# The flat reports are read as they stand, and never rerun from here.
$(DCB_FLAT_REPORTS):
	@echo "FAIL timing summary dcb: $@ is missing, run make dcb-flat-timing first"; exit 1

# mode, corner and stem of each flat report
dcb_flat_stems = $(foreach session,$(SUMMARY_SESSIONS),$(subst _, ,$(session)) $(BUILD)/dcb/reports/flat_$(session))

$(BUILD)/dcb/reports/timing_summary.rpt: flow/timing_summary.tcl $(DCB_SUMMARY_PARTS) $(DCB_FLAT_REPORTS)
	SUMMARY_FLAT="$(dcb_flat_stems)" $(call summary_report,dcb,$(DCB_SUMMARY_PARTS),$@)

dcb-timing-summary: $(BUILD)/dcb/reports/timing_summary.rpt

# BROKEN INPUTS
# The summary must stop on a missing parasitics file, on constraints that
# leave a clock without paths, on a flat report with a line that it cannot
# read, and on a flat report without paths.
SUMMARY_BROKEN := $(DCB_SUMMARY)/broken
summary_broken_libs = $(STD_LIB_slow) $(call sram_libs_dcb,slow) $(DCOL_TIMING)/dcol_slow.lib

timing-summary-fails: $(BUILD)/dcol/final.v $(BUILD)/dcb/final.v $(DCB_SUMMARY_PARTS) $(DCB_FLAT_REPORTS)
	rm -rf $(SUMMARY_BROKEN)
	mkdir -p $(SUMMARY_BROKEN)
	$(call summary_measure,dcol,func,slow,$(call corner_libs_dcol,slow),$(SUMMARY_BROKEN)/missing.spef,$(SUMMARY_BROKEN)/missing.part) \
	  > $(SUMMARY_BROKEN)/missing_spef.log; test $$? -eq 1
	grep '^FAIL timing summary dcol func slow: .*/missing.spef is missing' $(SUMMARY_BROKEN)/missing_spef.log
	test ! -e $(SUMMARY_BROKEN)/missing.part
	printf 'source %s\nset_false_path -from [get_clocks clk_ring]\nset_false_path -to [get_clocks clk_ring]\n' \
	  $(CURDIR)/constraints/dcb_func.sdc > $(SUMMARY_BROKEN)/no_ring.sdc
	$(call summary_measure,dcb,func,slow,$(summary_broken_libs),$(DCB_VIEWS)/dcb_slow.spef,$(SUMMARY_BROKEN)/no_ring.part,$(SUMMARY_BROKEN)/no_ring.sdc) \
	  > $(SUMMARY_BROKEN)/no_ring.log; test $$? -eq 1
	grep '^FAIL timing summary dcb func slow: the path group of clk_ring is empty' $(SUMMARY_BROKEN)/no_ring.log
	test ! -e $(SUMMARY_BROKEN)/no_ring.part
	sed '0,/data arrival time/s//data arival time/' $(BUILD)/dcb/reports/flat_func_slow.setup.rpt > $(SUMMARY_BROKEN)/flat_func_slow.setup.rpt
	cp $(BUILD)/dcb/reports/flat_func_slow.hold.rpt $(SUMMARY_BROKEN)/
	SUMMARY_FLAT="func slow $(SUMMARY_BROKEN)/flat_func_slow" $(call summary_report,dcb,$(DCB_SUMMARY_PARTS),$(SUMMARY_BROKEN)/garbled.rpt) \
	  > $(SUMMARY_BROKEN)/garbled.log; test $$? -eq 1
	grep '^FAIL timing summary dcb: flat_func_slow.setup.rpt: unreadable line .*data arival time' $(SUMMARY_BROKEN)/garbled.log
	test ! -e $(SUMMARY_BROKEN)/garbled.rpt
	: > $(SUMMARY_BROKEN)/flat_func_slow.setup.rpt
	SUMMARY_FLAT="func slow $(SUMMARY_BROKEN)/flat_func_slow" $(call summary_report,dcb,$(DCB_SUMMARY_PARTS),$(SUMMARY_BROKEN)/empty.rpt) \
	  > $(SUMMARY_BROKEN)/empty.log; test $$? -eq 1
	grep '^FAIL timing summary dcb: .*flat_func_slow.setup.rpt holds no path' $(SUMMARY_BROKEN)/empty.log
	test ! -e $(SUMMARY_BROKEN)/empty.rpt
