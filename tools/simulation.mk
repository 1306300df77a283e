SIMULATE := poppy sim --threads 1 --build-threads 1 --seed 1
# No delays of the layout are annotated, so the netlist runs with zero delay and without timing checks.
NETLIST_SIMULATION = $(SIMULATE) -nospecify -f $(CELL_MODELS) $(PACKAGE) $(CHECK_NETLIST) $(SRAM_MODELS)
POWER_BENCH := $(SOURCE_PREFIX)tb/pjc_tb.sv $(SOURCE_PREFIX)tb/netlist/pjc_power_tb.sv
# a copy's bench reads its own cases
CHECK_DEFINES := $(if $(SOURCE),-D 'PJC_CASES="$(SOURCE)/tests/cases/"')
# a speed grade's runs take its core period, which the bench otherwise sets itself
BENCH_PERIOD_NS :=
BENCH_PERIOD := $(if $(BENCH_PERIOD_NS),+period_ns=$(BENCH_PERIOD_NS))

# The first run passes the bench and finds the window; the second records the activity over it alone.
$(CHECKS)/power/%.window: $(CHECKS)/netlist.stamp $(CELL_MODELS) $(SRAM_MODELS) $(POWER_BENCH) $(wildcard $(SOURCE_PREFIX)tests/cases/*/*)
	mkdir -p $(@D)
	$(NETLIST_SIMULATION) $(CHECK_DEFINES) $(POWER_BENCH) --top pjc_power_tb +test=$* $(BENCH_PERIOD) > $(@D)/$*.window.log 2>&1
	grep -qx 'BENCH PASS' $(@D)/$*.window.log
	awk '$$1 == "WINDOW" { print $$3 }' $(@D)/$*.window.log > $@
	test "$$(wc -l < $@)" -eq 2

$(CHECKS)/power/%.saif: $(CHECKS)/power/%.window
	{ read from; read to; } < $<
	$(NETLIST_SIMULATION) $(CHECK_DEFINES) $(POWER_BENCH) --top pjc_power_tb +test=$* $(BENCH_PERIOD) +window_from_ps=$$from +window_to_ps=$$to \
		--activity $@ --activity-scope pjc_power_tb.tb.dut --activity-from $$from > $(@D)/$*.activity.log 2>&1
	grep -qx 'WINDOW PASS' $(@D)/$*.activity.log
	grep -q "^(TIMESCALE 1 ps)" $@
	grep -q "^(DURATION $$((to - from)))" $@

$(CHECKS)/scan_shift.pass: $(CHECKS)/netlist.stamp $(CHECKS)/chains.stamp $(CELL_MODELS) $(SRAM_MODELS) $(SOURCE_PREFIX)tb/netlist/pjc_scan_tb.sv
	rm -f $@
	$(NETLIST_SIMULATION) $(SOURCE_PREFIX)tb/netlist/pjc_scan_tb.sv --top pjc_scan_tb +chains=$(CHECK_CHAINS) > $(@:.pass=.log) 2>&1
	grep -qx 'SCAN SHIFT PASS' $(@:.pass=.log)
	touch $@

$(CHECKS)/reset_rtl.pass: $(CHECK_RTL) $(CELL_MODELS) $(SRAM_MODELS) $(SOURCE_PREFIX)tb/netlist/pjc_reset_tb.sv
	rm -f $@
	$(SIMULATE) -f $(CELL_MODELS) $(CHECK_RTL) $(SRAM_MODELS) $(SOURCE_PREFIX)tb/netlist/pjc_reset_tb.sv --top pjc_reset_tb \
		+scan_out_known > $(@:.pass=.log) 2>&1
	grep -qx 'RESET PASS' $(@:.pass=.log)
	touch $@

$(CHECKS)/reset_netlist.pass: $(CHECKS)/netlist.stamp $(CELL_MODELS) $(SRAM_MODELS) $(SOURCE_PREFIX)tb/netlist/pjc_reset_tb.sv
	rm -f $@
	$(NETLIST_SIMULATION) $(SOURCE_PREFIX)tb/netlist/pjc_reset_tb.sv --top pjc_reset_tb > $(@:.pass=.log) 2>&1
	grep -qx 'RESET PASS' $(@:.pass=.log)
	touch $@

# internal-signal checks
# Poppy keeps two threads busy in a run even with --threads 1, so two runs at a time stay within four threads.
INTERNAL_JOBS := 2
# an error from any of the checker files
INTERNAL_NOTHING :=
INTERNAL_CHECKER_ERROR := ^ERROR: ($(subst $(INTERNAL_NOTHING) $(INTERNAL_NOTHING),|,$(strip $(INTERNAL_CHECKERS)))):[0-9]+:
# a copy's bench reads its own cases
INTERNAL_DEFINES := $(if $(filter-out .,$(INTERNAL_SOURCE)),-D 'PJC_CASES="$(INTERNAL_SOURCE)/tests/cases/"')

# A run passes with exit 0, the bench's pass line and no error from the bench, the design or the checkers. It writes
# its record (test, verdict, exit, seconds, pass lines, errors, checker errors, first checker message) and never
# stops make, so that every run of a set finishes before the set is judged.
$(INTERNAL)/%.run: $(CELL_MODELS) FORCE
	@mkdir -p $(@D)
	rm -f $@
	log=$(@:.run=.log)
	start=$$(date +%s.%N)
	status=0
	timeout -k 10 $(INTERNAL_SECONDS) $(SIMULATE) --timescale 1ns/1ps -f $(CELL_MODELS) $(call internal_rtl,$(*D)) \
		$(SRAM_MODELS) $(INTERNAL_DEFINES) $(INTERNAL_SOURCE)/tb/pjc_tb.sv $(INTERNAL_CHECKERS) --top pjc_tb \
		+test=$(*F) $(BENCH_PERIOD) > $$log 2>&1 || status=$$?
	seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }')
	bench=$$(grep -cx 'BENCH PASS' $$log || true)
	errors=$$(grep -cE '^(ERROR|FATAL):|^BENCH FAIL$$' $$log || true)
	checker=$$(grep -cE '$(INTERNAL_CHECKER_ERROR)' $$log || true)
	message=$$(grep -m 1 -E '$(INTERNAL_CHECKER_ERROR)' $$log | sed -E 's#$(INTERNAL_CHECKER_ERROR) *##' || true)
	verdict=fail
	if [ $$status = 0 ] && [ $$bench = 1 ] && [ $$errors = 0 ]; then verdict=pass; fi
	echo "$(*F) $$verdict $$status $$seconds $$bench $$errors $$checker $$message" > $@
	echo "$(*D) $(*F): $$verdict, exit $$status, $$errors errors, $$checker from the checkers, $$seconds s"
