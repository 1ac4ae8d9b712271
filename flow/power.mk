# POWER BUDGET
# Each level's budget comes from its last whole sign-off run. Two more runs of
# the power check alone take the same workload's activity in a window: the
# second burst, from its first hit to the end of its drain, and the idle time
# after the last event and before the closing reset.
POWER := $(BUILD)/power
POWER_WINDOWS := burst=3247=4900 idle=16000=18800
SRAM_TYP := $(SRAM)/lib
POWER_LIBS_dcol := RM_IHPSG13_2P_256x32_c2_bm_bist=$(SRAM_TYP)/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
POWER_LIBS_dcb := RM_IHPSG13_1P_256x64_c2_bm_bist=$(SRAM_TYP)/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
POWER_RUN_dcol := $(BUILD)/signoff/dcol
POWER_RUN_dcb := $(BUILD)/signoff/dcb

.PHONY: power-budget power-windows-dcol power-windows-dcb

window_name = $(word 1,$(subst =, ,$(1)))
window_from = $(word 2,$(subst =, ,$(1)))
window_to = $(word 3,$(subst =, ,$(1)))

# $(1) level, $(2) window
power_window = mkdir -p $(POWER)/windows && \
  printf 'include = ["signoff/$(1).toml"]\nname = "$(1)-$(call window_name,$(2))"\n[power]\nfrom_ns = $(call window_from,$(2))\nto_ns = $(call window_to,$(2))\n' \
    > $(POWER)/windows/$(1)_$(call window_name,$(2)).toml && \
  signoff run $(POWER)/windows/$(1)_$(call window_name,$(2)).toml --only power \
    --out $(POWER)/windows/$(1)_$(call window_name,$(2)) -j $(THREADS) > $(POWER)/windows/$(1)_$(call window_name,$(2)).log && \
  tail -n 1 $(POWER)/windows/$(1)_$(call window_name,$(2)).log

power-windows-dcol:
	$(foreach window,$(POWER_WINDOWS),$(call power_window,dcol,$(window)) &&) true

power-windows-dcb:
	$(foreach window,$(POWER_WINDOWS),$(call power_window,dcb,$(window)) &&) true

# $(1) level, $(2) extra arguments
power_budget = python3 flow/power_budget.py --level $(1) --run $(POWER_RUN_$(1)) --netlist $(BUILD)/$(1)/final.v \
  --sram-lib $(POWER_LIBS_$(1)) --period-ns 7.272 --title "$(1)" --out $(POWER)/budget_$(1).rst \
  $(foreach window,$(POWER_WINDOWS),--window $(call window_name,$(window))=$(POWER)/windows/$(1)_$(call window_name,$(window))=$(call window_from,$(window))=$(call window_to,$(window))) $(2)

power-budget: power-windows-dcol power-windows-dcb
	$(call power_budget,dcol,)
	$(call power_budget,dcb,--partition-run $(POWER_RUN_dcol))
