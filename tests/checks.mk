CHECKS := $(BUILD)/checks
CHECK_THREADS := 4
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: scan-flush-dcol scan-flush-dcb scan-flush-fails xcheck xcheck-fails mutant-proof mutant-proof-fails window-check window-check-fails

# SCAN FLUSH
# Each level is flushed on its final netlist, and the top holds the partition's.
# An earlier stage is flushed with SCAN_NETLIST_dcol=$(BUILD)/dcol/place.v.
SCAN_NETLIST_dcol ?= $(BUILD)/dcol/final.v
SCAN_NETLIST_dcb ?= $(BUILD)/dcb/final.v
SCAN_NETLISTS_dcol = $(SCAN_NETLIST_dcol)
SCAN_NETLISTS_dcb = $(SCAN_NETLIST_dcb) $(SCAN_NETLIST_dcol)
STITCH_LOGS_dcol = dcol=$(BUILD)/dcol/place.log
STITCH_LOGS_dcb = dcb=$(BUILD)/dcb/place.log dcol=$(BUILD)/dcol/place.log

# The place stage writes its netlist and log beside its database.
$(BUILD)/dcol/place.v $(BUILD)/dcb/place.v: $(BUILD)/%/place.v: $(BUILD)/%/place.odb ;

# $(1) level, $(2) folder, $(3) netlists
trace_chains = mkdir -p $(2) && python3 flow/scan_chains.py --top $(1) $(addprefix --netlist ,$(3)) \
  --cells $(CELL_MODELS) $(addprefix --stitch-log ,$(STITCH_LOGS_$(1))) --json $(2)/chains.json

# $(1) folder, $(2) netlists
scan_bench = python3 tests/scan/run_scan.py bench --chains $(1)/chains.json --folder $(1) \
  $(addprefix --netlist ,$(2))

scan-flush-dcol: $(SCAN_NETLISTS_dcol)
	$(call trace_chains,dcol,$(CHECKS)/scan/dcol,$(SCAN_NETLISTS_dcol)) | tee $(CHECKS)/scan/dcol/chains.log
	$(call scan_bench,$(CHECKS)/scan/dcol,$(SCAN_NETLISTS_dcol))
	$(call check_simulate,$(CHECKS)/scan/dcol/files.f,scan_flush_tb,$(SEED),$(CHECK_THREADS),$(CHECKS)/scan/dcol/sim.log)

scan-flush-dcb: $(SCAN_NETLISTS_dcb)
	$(call trace_chains,dcb,$(CHECKS)/scan/dcb,$(SCAN_NETLISTS_dcb)) | tee $(CHECKS)/scan/dcb/chains.log
	$(call scan_bench,$(CHECKS)/scan/dcb,$(SCAN_NETLISTS_dcb))
	$(call check_simulate,$(CHECKS)/scan/dcb/files.f,scan_flush_tb,$(SEED),$(CHECK_THREADS),$(CHECKS)/scan/dcb/sim.log)

# A copy of the partition's netlist skips one flop of chain 1. The trace must
# disagree with the stitching, and the flush, run against the intact chain
# table, must fail chain 1 alone.
CUT := $(CHECKS)/scan/dcol_cut

scan-flush-fails: $(SCAN_NETLISTS_dcol)
	$(call trace_chains,dcol,$(CUT),$(SCAN_NETLISTS_dcol)) > $(CUT)/chains.log
	python3 tests/scan/run_scan.py cut --chains $(CUT)/chains.json --chain 1 \
	  --netlist $(SCAN_NETLIST_dcol) --out $(CUT)/dcol_cut.v
	python3 flow/scan_chains.py --top dcol --netlist $(CUT)/dcol_cut.v --cells $(CELL_MODELS) \
	  $(addprefix --stitch-log ,$(STITCH_LOGS_dcol)) --json $(CUT)/cut_chains.json > $(CUT)/cut_chains.log 2>&1; test $$? -eq 1
	grep -q "^FAIL chain 1: " $(CUT)/cut_chains.log || { echo "the trace of the cut netlist agrees with the stitching"; exit 1; }
	$(call scan_bench,$(CUT),$(CUT)/dcol_cut.v)
	$(call check_simulate,$(CUT)/files.f,scan_flush_tb,$(SEED),$(CHECK_THREADS),$(CUT)/sim.log); test $$? -eq 1
	grep -q "scan flush: dcol chain 1 failed" $(CUT)/sim.log || { echo "the flush passed the cut chain"; exit 1; }
	grep -Eq "scan flush: dcol chain 0, ([0-9]+) flops stitched, \1 measured, [0-9]+ bits compared, 0 wrong, 0 unknown" $(CUT)/sim.log \
	  || { echo "the flush failed the intact chain as well"; exit 1; }

# FOUR-STATE RESET
xcheck: $(RTL_dcb)
	mkdir -p $(CHECKS)/xcheck
	$(call check_simulate,tests/xcheck/files.f,xcheck_tb,$(SEED),$(CHECK_THREADS),$(CHECKS)/xcheck/sim.log)

# A copy of the output buffer leaves one register of the valid path without
# its reset, so that evt_valid_o must turn unknown after the reset.
BROKEN := $(CHECKS)/xcheck/broken

xcheck-fails: $(RTL_dcb)
	mkdir -p $(BROKEN)
	sed "/evt_data_o <= '0;/{n;/spare_valid <= 1'b0;/d}" rtl/out_buf.sv > $(BROKEN)/out_buf.sv
	! cmp -s rtl/out_buf.sv $(BROKEN)/out_buf.sv || { echo "the output buffer no longer has the reset to remove"; exit 1; }
	sed 's|^rtl/out_buf.sv$$|$(BROKEN)/out_buf.sv|' tests/xcheck/files.f > $(BROKEN)/files.f
	grep -qx "$(BROKEN)/out_buf.sv" $(BROKEN)/files.f || { echo "the file list no longer names rtl/out_buf.sv"; exit 1; }
	$(call check_simulate,$(BROKEN)/files.f,xcheck_tb,$(SEED),$(CHECK_THREADS),$(BROKEN)/sim.log); test $$? -eq 1
	grep -q "xcheck: evt_valid_o is " $(BROKEN)/sim.log || { echo "the broken output buffer passed"; exit 1; }

# MUTANT PROOF
# The group with block_copy never reset is proved equal at its outputs to the unchanged
# group, once after a reset edge and once from a start of zeros. Each run makes the mutated
# copy from the RTL.
FORMAL := $(BUILD)/formal
FORMAL_SOURCES := $(wildcard tests/formal/*) rtl/dcol_group.sv rtl/dcol_cell.sv rtl/cg_cell.sv rtl/sync_2ff.sv

# The run's own limit is 300 s. With -j 1 it was seen to hang after reaching that limit, so
# it gets two jobs and an outer limit as well.
# $(1) task
formal_run = mkdir -p $(FORMAL) && timeout -k 10 600 sby -f -j 2 -d $(FORMAL)/$(1) tests/formal/mutant_proof.sby $(1) \
  > $(FORMAL)/$(1).log 2>&1

mutant-proof: $(FORMAL_SOURCES)
	$(call formal_run,proof) || { tail -n 20 $(FORMAL)/proof.log; exit 1; }
	$(call formal_run,proof_zero) || { tail -n 20 $(FORMAL)/proof_zero.log; exit 1; }
	grep -q "successful proof by k-induction" $(FORMAL)/proof/logfile.txt
	grep -q "successful proof by k-induction" $(FORMAL)/proof_zero/logfile.txt
	grep -h "DONE" $(FORMAL)/proof/logfile.txt $(FORMAL)/proof_zero/logfile.txt

# block_copy stuck at 1 must fail the same proof with a trace from the start, and the
# outputs alone must then differ within 16 steps.
mutant-proof-fails: $(FORMAL_SOURCES)
	$(call formal_run,broken); test $$? -eq 2
	grep -q "returned FAIL for basecase" $(FORMAL)/broken/logfile.txt \
	  || { echo "the stuck-high copy did not fail the proof with a counterexample"; exit 1; }
	$(call formal_run,broken_outputs); test $$? -eq 2
	grep -Eq "failed assertion group_miter\.(any|hit_valid|hit_data|overflow)_equal" $(FORMAL)/broken_outputs/logfile.txt \
	  || { echo "the stuck-high copy changed no output"; exit 1; }
	test -s $(FORMAL)/broken_outputs/engine_0/trace.vcd
	grep -h "failed assertion\|DONE" $(FORMAL)/broken/logfile.txt $(FORMAL)/broken_outputs/logfile.txt

# STAMP CLOCK PROOF
# The group whose stamp gate sees the inverted clock at its CLK pin is proved equal at its
# outputs to the unchanged group, once after a reset edge and once from a start of zeros.
# The mask changes only at a rising edge or in reset, as the top's active configuration
# registers drive it.
.PHONY: stamp-clock-proof stamp-clock-proof-fails

# $(1) task
stamp_run = mkdir -p $(FORMAL) && timeout -k 10 600 sby -f -j 2 -d $(FORMAL)/stamp_$(1) tests/formal/stamp_clock_proof.sby $(1) \
  > $(FORMAL)/stamp_$(1).log 2>&1

stamp-clock-proof: $(FORMAL_SOURCES)
	$(call stamp_run,proof) || { tail -n 20 $(FORMAL)/stamp_proof.log; exit 1; }
	$(call stamp_run,proof_zero) || { tail -n 20 $(FORMAL)/stamp_proof_zero.log; exit 1; }
	grep -q "successful proof by k-induction" $(FORMAL)/stamp_proof/logfile.txt
	grep -q "successful proof by k-induction" $(FORMAL)/stamp_proof_zero/logfile.txt
	grep -h "Elapsed clock time\|DONE" $(FORMAL)/stamp_proof/logfile.txt $(FORMAL)/stamp_proof_zero/logfile.txt

# With a match that reads a slot's stamp before the slot is closed, in both copies, the
# inverted stamp clock must change an output. So must it with the mask free to change
# between edges, which shows that the proof needs the mask held.
stamp-clock-proof-fails: $(FORMAL_SOURCES)
	$(call stamp_run,open_match); test $$? -eq 2
	grep -Eq "failed assertion stamp_clock_miter\.(any|hit_valid|hit_data|overflow)_equal" $(FORMAL)/stamp_open_match/logfile.txt \
	  || { echo "the open slot match changed no output"; exit 1; }
	test -s $(FORMAL)/stamp_open_match/engine_0/trace.vcd
	$(call stamp_run,free_mask); test $$? -eq 2
	grep -Eq "failed assertion stamp_clock_miter\.(any|hit_valid|hit_data|overflow)_equal" $(FORMAL)/stamp_free_mask/logfile.txt \
	  || { echo "the free mask changed no output"; exit 1; }
	test -s $(FORMAL)/stamp_free_mask/engine_0/trace.vcd
	grep -h "failed assertion\|DONE" $(FORMAL)/stamp_open_match/logfile.txt $(FORMAL)/stamp_free_mask/logfile.txt

# ENABLE PROOF
# The group's count and expiry gates and the column end's first count stage open on the top's
# strobes, and the trigger and control copies and the second count stage have no gate. Each unit of release 1.3.1, read from its commit, is proved equal to the current one
# at every output and register, once after a reset edge and once from a start of zeros, with the
# count and expiry taken to move only with their strobes and, for the column end, the overrun
# block held low, because its hold of the cell-overflow record came later. The drive tasks prove those relations
# at the pins of every group and column end of the top.
.PHONY: enable-proof enable-proof-fails

ENABLE_RELEASE := 6513df8
ENABLE_RELEASED := $(FORMAL)/enable_released
ENABLE_SOURCES := $(FORMAL_SOURCES) rtl/dcol_end.sv rtl/dcb.sv rtl/dcol.sv rtl/dcol_arb.sv rtl/rst_sync.sv \
  rtl/bx_track.sv rtl/trig_ctrl.sv
ENABLE_PROOFS := group_proof group_zero end_proof end_zero drive_proof drive_zero

# Each bad input with the assertion that it must fail: a strobe a cycle late, a term dropped,
# an ungated copy that loads only at every other edge, flush lowered as the restart sets the
# expiry, and the units' inputs left free.
ENABLE_FAULTS := group_count_late:bx_count_copy_equal group_expiry_flush:exp_ts_copy_equal \
  group_trigger_alternate:trig_ts_copy_equal \
  end_delay_late:bx_delay_equal end_stamp_alternate:bx_stamp_equal \
  drive_flush_early:expiry_moves_on_step_or_flush drive_tick_late:count_moves_on_tick \
  group_free:bx_count_copy_equal,exp_ts_copy_equal end_free:bx_delay_equal

enable_released = mkdir -p $(ENABLE_RELEASED) && \
  python3 tests/formal/enable_copy.py released $(ENABLE_RELEASE) rtl/dcol_group.sv dcol_group dcol_group_released \
    $(ENABLE_RELEASED)/dcol_group_released.sv && \
  python3 tests/formal/enable_copy.py released $(ENABLE_RELEASE) rtl/dcol_end.sv dcol_end dcol_end_released \
    $(ENABLE_RELEASED)/dcol_end_released.sv

# $(1) task
enable_run = mkdir -p $(FORMAL) && ENABLE_RELEASED=$(abspath $(ENABLE_RELEASED)) \
  timeout -k 10 600 sby -f -j 2 -d $(FORMAL)/enable_$(1) tests/formal/enable_proof.sby $(1) > $(FORMAL)/enable_$(1).log 2>&1

enable-proof: $(ENABLE_SOURCES)
	$(enable_released)
	for task in $(ENABLE_PROOFS); do \
	  $(call enable_run,$$task) || { tail -n 20 $(FORMAL)/enable_$$task.log; exit 1; }; \
	  grep -q "successful proof by k-induction" $(FORMAL)/enable_$$task/logfile.txt \
	    || { echo "$$task: no proof by k-induction"; exit 1; }; \
	done
	grep -h "Elapsed clock time\|DONE" $(foreach task,$(ENABLE_PROOFS),$(FORMAL)/enable_$(task)/logfile.txt)

# Each bad input must end in a counterexample with a trace, on its own assertion.
enable-proof-fails: $(ENABLE_SOURCES)
	$(enable_released)
	for fault in $(ENABLE_FAULTS); do \
	  task=$${fault%%:*}; names=$${fault#*:}; \
	  $(call enable_run,$$task); status=$$?; \
	  [ $$status -eq 2 ] || { echo "$$task: sby returned $$status, not a counterexample"; exit 1; }; \
	  grep -Eq "failed assertion enable_[a-z_]+\.([^ ]*\.)?($${names//,/|}) at " $(FORMAL)/enable_$$task/logfile.txt \
	    || { echo "$$task: no failure of $$names"; exit 1; }; \
	  test -s $(FORMAL)/enable_$$task/engine_0/trace.vcd || { echo "$$task: no trace"; exit 1; }; \
	  grep -m 1 "failed assertion" $(FORMAL)/enable_$$task/logfile.txt; \
	done

# LATENCY WINDOW
# trig_ctrl's window form of the latency cut equals the subtraction form in
# every state where the lag is exact, and a lower bound one crossing off must
# fail.
window-check: tests/formal/latency_window.sv tests/formal/latency_window.sby
	mkdir -p $(FORMAL)
	timeout 600 sby -f -d $(FORMAL)/window_proof tests/formal/latency_window.sby proof > $(FORMAL)/window_proof.log 2>&1 \
	  || { tail -n 20 $(FORMAL)/window_proof.log; exit 1; }
	grep -q "DONE (PASS, rc=0)" $(FORMAL)/window_proof.log

window-check-fails: tests/formal/latency_window.sv tests/formal/latency_window.sby
	mkdir -p $(FORMAL)
	timeout 600 sby -f -d $(FORMAL)/window_broken tests/formal/latency_window.sby broken > $(FORMAL)/window_broken.log 2>&1; test $$? -eq 2
	grep -q "failed assertion latency_window" $(FORMAL)/window_broken.log

# PARTITION RESET
# A trigger offered in each cycle of a core reset of the partition, and in the
# first cycle after its release, must leave no trace.
PARTITION_RESET := $(CHECKS)/partition_reset
PARTITION_RESET_SOURCES := $(RTL_dcol) tests/partition/dcol_reset_tb.sv tests/partition/files.f tests/cases/trigger_in_reset.txt

.PHONY: partition-reset partition-reset-fails

partition-reset: $(PARTITION_RESET_SOURCES)
	mkdir -p $(PARTITION_RESET)
	$(call check_simulate,tests/partition/files.f,dcol_reset_tb,$(SEED),$(CHECK_THREADS),$(PARTITION_RESET)/sim.log)
	tail -n 1 $(PARTITION_RESET)/sim.log | grep -q "^PARTITION RESET PASS: [1-9][0-9]* cases$$" \
	  || { echo "the partition reset test did not end with its pass line"; exit 1; }

# A copy of the column end resets trig_ready to 1, so that the port shows
# ready while the reset holds the column. The first check must fail.
READY_IN_RESET := $(PARTITION_RESET)/ready_in_reset

partition-reset-fails: $(PARTITION_RESET_SOURCES)
	mkdir -p $(READY_IN_RESET)
	test "$$(grep -cxF "      trig_ready   <= 1'b0;" rtl/dcol_end.sv)" -eq 1 \
	  || { echo "the column end's reset branch no longer holds trig_ready <= 1'b0 exactly once"; exit 1; }
	sed "s/^      trig_ready   <= 1'b0;$$/      trig_ready   <= 1'b1;/" rtl/dcol_end.sv > $(READY_IN_RESET)/dcol_end.sv
	test "$$(grep -cxF "      trig_ready   <= 1'b1;" $(READY_IN_RESET)/dcol_end.sv)" -eq 1
	sed 's|^rtl/dcol_end.sv$$|$(READY_IN_RESET)/dcol_end.sv|' tests/partition/files.f > $(READY_IN_RESET)/files.f
	grep -qx "$(READY_IN_RESET)/dcol_end.sv" $(READY_IN_RESET)/files.f || { echo "the file list no longer names rtl/dcol_end.sv"; exit 1; }
	$(call check_simulate,$(READY_IN_RESET)/files.f,dcol_reset_tb,$(SEED),$(CHECK_THREADS),$(READY_IN_RESET)/sim.log); test $$? -eq 1
	grep -m 1 "partition reset: case " $(READY_IN_RESET)/sim.log | grep -q ", cycle 0: trig_ready_o is 1 in the core reset$$" \
	  || { echo "the copy with trig_ready reset to 1 did not fail the first check"; exit 1; }
	grep -m 1 "partition reset: case " $(READY_IN_RESET)/sim.log

# CROSSING COUNTER CLEAR
# Crossing resets at random phases in traffic must clear the counter one
# clk_bx edge after the crossing-domain state flag falls, and release it one
# edge after the flag rises. In test mode both follow rst_bx_n.
BX_CLEAR := $(CHECKS)/bx_clear
BX_CLEAR_SOURCES := $(RTL_dcb) tests/resets/bx_clear_tb.sv tests/resets/files.f

.PHONY: bx-clear-order bx-clear-order-fails

bx-clear-order: $(BX_CLEAR_SOURCES)
	mkdir -p $(BX_CLEAR)
	$(call check_simulate,tests/resets/files.f,bx_clear_tb,$(SEED),$(CHECK_THREADS),$(BX_CLEAR)/sim.log)
	tail -n 1 $(BX_CLEAR)/sim.log | grep -q "^BX CLEAR ORDER PASS: [1-9][0-9]* crossing resets in traffic ([1-9][0-9]* events, " \
	  || { echo "the crossing clear test did not end with its pass line"; exit 1; }

# A copy of the top clears the counter from the flag itself. The first
# crossing reset must fail at the edge at which the flag falls.
SHARED_CLEAR := $(BX_CLEAR)/shared_clear

bx-clear-order-fails: $(BX_CLEAR_SOURCES)
	mkdir -p $(SHARED_CLEAR)
	test "$$(grep -cxF "    .rst_n      (bx_count_rst_n)," rtl/dcb.sv)" -eq 1 \
	  || { echo "the top no longer clears the crossing counter from bx_count_rst_n exactly once"; exit 1; }
	sed "s/^    \.rst_n      (bx_count_rst_n),$$/    .rst_n      (bx_rst_n),/" rtl/dcb.sv > $(SHARED_CLEAR)/dcb.sv
	test "$$(grep -cxF "    .rst_n      (bx_rst_n)," $(SHARED_CLEAR)/dcb.sv)" -eq 1
	sed 's|^rtl/dcb.sv$$|$(SHARED_CLEAR)/dcb.sv|' tests/resets/files.f > $(SHARED_CLEAR)/files.f
	grep -qx "$(SHARED_CLEAR)/dcb.sv" $(SHARED_CLEAR)/files.f || { echo "the file list no longer names rtl/dcb.sv"; exit 1; }
	$(call check_simulate,$(SHARED_CLEAR)/files.f,bx_clear_tb,$(SEED),$(CHECK_THREADS),$(SHARED_CLEAR)/sim.log); test $$? -eq 1
	grep -m 1 "bx clear: " $(SHARED_CLEAR)/sim.log | grep -q "bx clear: reset 1, [0-9.]* ns: counter cleared at the clk_bx edge at which the flag fell " \
	  || { echo "the copy that clears the counter with the flag did not fail at the first fall"; exit 1; }
	grep -m 1 "bx clear: " $(SHARED_CLEAR)/sim.log

# BENCH FAULTS
# The bench on scratch copies of the RTL, one fault each: a group's enable copy stuck at 1, a
# masked pixel whose mask is ignored, and a column end that keeps trig_ready high when it takes
# a trigger. Each copy must fail the run meant for it, and the unchanged RTL must pass all twelve.
.PHONY: bench-faults

bench-faults:
	tests/bench/run_faults.sh $(BUILD)/bench_faults
