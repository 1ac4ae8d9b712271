# AREA BUDGET
# Cell area of both levels by kind and unit, for release 1.2 and the current
# build side by side, with the utilization as the floorplan check measures it.
# Each release's inputs sit under one build folder, laid out as $(BUILD) is;
# AREA_BUILD_1_3 and AREA_BUILD_1_2 point at other copies.
AREA := $(BUILD)/area
AREA_BUILD_1_3 ?= $(BUILD)
AREA_BUILD_1_2 ?= $(RELEASE_1_2_TREE)/build

RELEASE_1_2 := 55a32fd
RELEASE_1_2_TREE := $(BUILD)/release_1_2/tree

# $(1) release, $(2) build folder, $(3) top DEF, $(4) more arguments
area_measure = python3 flow/area_budget.py measure --release $(1) \
  --dcol-def $(2)/dcol/final.def --dcol-netlist $(2)/synth/dcol/netlist.v --dcol-lef $(2)/dcol/views/dcol.lef \
  --dcb-def $(3) --dcb-netlist $(2)/synth/dcb/netlist.v $(4) --out $(AREA)/budget_$(subst .,_,$(1)).json

.PHONY: area-budget area-budget-fails release-1-2-layouts

# Release 1.2's top is release 1.1's with the ECO stage, whose cells take
# their masters from the ECO's reference netlist.
area-budget: $(AREA_BUILD_1_2)/eco/dcb/final.def
	mkdir -p $(AREA)
	$(call area_measure,1.2,$(AREA_BUILD_1_2),$(AREA_BUILD_1_2)/eco/dcb/final.def,\
	  --dcb-eco-netlist $(AREA_BUILD_1_2)/eco/synth/dcb/netlist.v)
	$(call area_measure,1.3,$(AREA_BUILD_1_3),$(AREA_BUILD_1_3)/dcb/final.def,)
	python3 flow/area_budget.py report --budget $(AREA)/budget_1_2.json $(AREA)/budget_1_3.json --out $(AREA)/area_budget.rst

# RELEASE 1.2
# Built from its commit in a tree of its own. The ECO stage copies the
# sources that git lists, and an archive has no repository, so the list is
# given from the commit.
release-1-2-layouts: $(RELEASE_1_2_TREE)/build/eco/dcb/final.def

$(RELEASE_1_2_TREE)/build/eco/dcb/final.def:
	rm -rf $(RELEASE_1_2_TREE)
	mkdir -p $(RELEASE_1_2_TREE)/build
	git archive $(RELEASE_1_2) | tar -x -C $(RELEASE_1_2_TREE)
	$(MAKE) -C $(RELEASE_1_2_TREE) THREADS=$(THREADS) \
	  ECO_SOURCES="$$(git ls-tree -r --name-only $(RELEASE_1_2) rtl tb model tests | tr '\n' ' ') design.json" \
	  build/eco/dcb/final.def build/eco/synth/dcb/netlist.v build/dcol/final.def build/dcol/views/dcol.lef \
	  > $(BUILD)/release_1_2/build.log 2>&1 || { tail -n 20 $(BUILD)/release_1_2/build.log; exit 1; }

# RELEASE 1.4 AGAINST 1.3.1
# The same budget for release 1.3.1 and the current build. Release 1.3.1 is
# built from its commit in a tree of its own unless AREA_BUILD_1_3_1 points
# at a copy of its build.
RELEASE_1_3_1 := 6513df8
RELEASE_1_3_1_TREE := $(BUILD)/release_1_3_1/tree
AREA_BUILD_1_3_1 ?= $(RELEASE_1_3_1_TREE)/build

.PHONY: area-budget-1-4 release-1-3-1-layouts

area-budget-1-4: $(AREA_BUILD_1_3_1)/dcb/final.def
	mkdir -p $(AREA)
	$(call area_measure,1.3.1,$(AREA_BUILD_1_3_1),$(AREA_BUILD_1_3_1)/dcb/final.def,)
	$(call area_measure,1.4,$(BUILD),$(BUILD)/dcb/final.def,)
	python3 flow/area_budget.py report --budget $(AREA)/budget_1_3_1.json $(AREA)/budget_1_4.json --out $(AREA)/area_budget_1_4.rst

release-1-3-1-layouts: $(RELEASE_1_3_1_TREE)/build/dcb/final.def

$(RELEASE_1_3_1_TREE)/build/dcb/final.def:
	rm -rf $(RELEASE_1_3_1_TREE)
	mkdir -p $(RELEASE_1_3_1_TREE)/build
	git archive $(RELEASE_1_3_1) | tar -x -C $(RELEASE_1_3_1_TREE)
	$(MAKE) -C $(RELEASE_1_3_1_TREE) THREADS=$(THREADS) \
	  build/dcb/final.def build/dcol/final.def build/dcol/views/dcol.lef \
	  > $(BUILD)/release_1_3_1/build.log 2>&1 || { tail -n 20 $(BUILD)/release_1_3_1/build.log; exit 1; }

# A copy of the partition's layout with its hold buffers renamed out of
# every stage's names must fail as unclassified.
area-budget-fails:
	mkdir -p $(AREA)/broken
	sed -E 's/([ (])hold([0-9]+) /\1stray\2 /g' $(AREA_BUILD_1_3)/dcol/final.def > $(AREA)/broken/dcol_final.def
	! cmp -s $(AREA_BUILD_1_3)/dcol/final.def $(AREA)/broken/dcol_final.def
	python3 flow/area_budget.py measure --release broken --dcol-def $(AREA)/broken/dcol_final.def \
	  --dcol-netlist $(AREA_BUILD_1_3)/synth/dcol/netlist.v --dcol-lef $(AREA_BUILD_1_3)/dcol/views/dcol.lef \
	  --dcb-def $(AREA_BUILD_1_3)/dcb/final.def --dcb-netlist $(AREA_BUILD_1_3)/synth/dcb/netlist.v \
	  --out $(AREA)/broken/budget.json > $(AREA)/broken/budget.log 2>&1; test $$? -eq 1
	grep -q "^area budget: broken dcol: .* [1-9][0-9]* unclassified: strayN" $(AREA)/broken/budget.log \
	  || { echo "the renamed cells were not found unclassified"; exit 1; }

# GATE RANKING
# The partition's clock gates by power saved per um2 of gate, enable and
# gated tree, from one build's routed partition and the power check of its
# sign-off run. GATE_RANKING_BUILD points at another copy, laid out as
# $(BUILD) is.
GATE_RANKING_BUILD ?= $(BUILD)

.PHONY: gate-ranking

gate-ranking:
	mkdir -p $(AREA)
	python3 flow/gate_ranking.py --def $(GATE_RANKING_BUILD)/dcol/final.def \
	  --netlist $(GATE_RANKING_BUILD)/synth/dcol/netlist.v --routed-netlist $(GATE_RANKING_BUILD)/dcol/final.v \
	  --run $(GATE_RANKING_BUILD)/signoff/dcol --json $(AREA)/gate_ranking.json --out $(AREA)/gate_ranking.rst
