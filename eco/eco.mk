# RELEASE 1.2
# The design stays as release 1.1 built it. Its change is a set of patches,
# applied to a copy of the sources in build/eco/tree, and an ECO stage on the
# top's routed database.
ECO := $(BUILD)/eco
ECO_TREE := $(ECO)/tree
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(shell git ls-files rtl tb model tests 2>/dev/null) design.json
RTL_eco := $(patsubst rtl/%,$(ECO_TREE)/rtl/%,$(RTL_dcb))

.PHONY: eco-tree eco-synth

# PATCHED COPY
# The copy's design description names the copy's sources, bench and model.
eco-tree: $(ECO_TREE)/applied

$(ECO_TREE)/applied: eco/eco.mk $(ECO_PATCHES) $(ECO_SOURCES)
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp --parents $(ECO_SOURCES) $(ECO_TREE)
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_TREE) < $$patch || exit 1; done
	find $(ECO_TREE) -name '*.orig' -delete
	python3 -c "import json, sys; d = json.load(open(sys.argv[1])); tree = sys.argv[2]; \
	  d['files'] = [tree + '/' + f for f in d['files']]; d['bench']['files'] = [tree + '/' + f for f in d['bench']['files']]; \
	  d['model'] = tree + '/' + d['model']; json.dump(d, open(tree + '/design.json', 'w'), indent=2)" \
	  $(ECO_TREE)/design.json $(ECO_TREE)
	touch $@

$(RTL_eco): $(ECO_TREE)/applied

# REFERENCE NETLIST
# The patched RTL through the same synthesis script and settings
eco-synth: $(ECO)/synth/dcb/netlist.v

$(ECO)/synth/dcb/netlist.v: $(ECO_TREE)/applied $(SDC_dcb) $(GRADE) tools/synth.tcl
	$(call level_env,dcb) && $(call synthesize_into,dcb,$(SDC_dcb),$(RTL_eco),$(ECO)/synth/dcb)

# WINDOW PROOF
# trig_ctrl's window form of the latency cut equals the specification's
# subtraction form in every state where the lag is exact, and a lower bound
# one crossing off must fail.
.PHONY: eco-window-check eco-window-check-fails

eco-window-check: eco/window_check.sv eco/window_check.sby
	mkdir -p $(ECO)/formal
	timeout 600 sby -f -d $(ECO)/formal/proof eco/window_check.sby proof > $(ECO)/formal/proof.log 2>&1 \
	  || { tail -n 20 $(ECO)/formal/proof.log; exit 1; }
	grep -q "DONE (PASS, rc=0)" $(ECO)/formal/proof.log

eco-window-check-fails: eco/window_check.sv eco/window_check.sby
	mkdir -p $(ECO)/formal
	timeout 600 sby -f -d $(ECO)/formal/broken eco/window_check.sby broken > $(ECO)/formal/broken.log 2>&1; test $$? -eq 2
	grep -q "failed assertion window_check" $(ECO)/formal/broken.log

# CONTINUOUS INTEGRATION
# The patched copy's design and bench, and the patched model's own tests
.PHONY: eco-ci eco-signoff

eco-ci: eco-tree grade eco-window-check eco-window-check-fails
	signoff run signoff/dcb_eco.toml --only lock,design,bench --out $(ECO)/signoff/ci -j $(THREADS)
	python3 -m pytest -q $(ECO_TREE)/tests/test_model.py

# SIGN-OFF
# The release's whole run, after release 1.1's runs of both levels, whose
# partition run the levels check reads
eco-signoff: $(ECO)/dcb/final.gds $(ECO)/synth/dcb/netlist.v $(foreach corner,slow typ fast,$(DCOL_TIMING)/dcol_$(corner).lib)
	signoff run signoff/dcb_eco.toml --out $(BUILD)/signoff/dcb_eco -j $(THREADS) $(SIGNOFF_FLAGS)
include eco/stage.mk
include eco/checks.mk
include eco/handoff.mk
include eco/picture.mk
