CHECKS := build/checks
CHECK_FLOORPLAN ?= $(BUILD)/floorplan.def
CHECK_PLACED ?= $(BUILD)/place.def
CHECK_DEF ?= $(BUILD)/final.def
CHECK_NETLIST ?= $(BUILD)/final.v
CHECK_PARASITICS ?= $(BUILD)/final.spef
CHECK_CHAINS ?= $(BUILD)/scan_chains.txt
CHECK_RTL ?= $(RTL)
CHECK_LOADS ?= workload partial half idle
CELL_MODELS := $(CHECKS)/cells/cells.f
SRAM_MODELS := $(sort $(wildcard tb/models/*.sv))

.PHONY: checks slvt utilization power scan_shift reset_sim

checks: slvt utilization power scan_shift reset_sim

slvt:
	python3 scripts/check_layout.py slvt $(CHECK_DEF)

CHECK_UTILIZATION_ARGS ?=
utilization:
	python3 scripts/check_layout.py utilization $(CHECK_FLOORPLAN) $(CHECK_PLACED) $(CHECK_DEF) $(CHECK_UTILIZATION_ARGS)

# The layout's files are read here and never built. A content stamp stands in for each, so that a check runs
# again when one changes and stops when one is missing.
$(CHECKS)/netlist.stamp: FORCE
	@$(call content_stamp,$(CHECK_NETLIST),)

$(CHECKS)/layout.stamp: FORCE
	@$(call content_stamp,$(CHECK_DEF) $(filter-out placement,$(CHECK_PARASITICS)),$(CHECK_PARASITICS))

$(CHECKS)/chains.stamp: FORCE
	@$(call content_stamp,$(CHECK_CHAINS),)

# the kit's cell models under every threshold voltage
$(CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py $(@D)

# power
# CHECK_PARASITICS=placement estimates the wires from the placement, for a layout that is not routed yet.
$(CHECKS)/power/%.pins.saif: $(CHECKS)/power/%.saif $(CHECKS)/layout.stamp scripts/saif_pins.py scripts/check_floorplan.py
	python3 scripts/saif_pins.py $< $(CHECK_DEF) pjc_power_tb/tb/dut $@ --top $(TOP)

$(CHECKS)/power/%.rpt: $(CHECKS)/power/%.pins.saif $(CHECKS)/layout.stamp scripts/power.tcl scripts/power_design.tcl $(CONSTRAINTS)
	PJC_POWER_DEF=$(CHECK_DEF) PJC_POWER_PARASITICS=$(CHECK_PARASITICS) PJC_POWER_ACTIVITY=$< \
		PJC_POWER_REPORT=$@ PJC_THREADS=1 openroad -no_init -no_splash -exit scripts/power.tcl > $(@:.rpt=.log) 2>&1

power: $(foreach load,$(CHECK_LOADS),$(CHECKS)/power/$(load).rpt)
	python3 scripts/check_power.py --limits signoff/$(LEVEL).limits.toml --package $(PACKAGE) \
		$(foreach load,$(CHECK_LOADS),$(load)=$(CHECKS)/power/$(load).rpt)

# simulations
scan_shift: $(CHECKS)/scan_shift.pass
	grep -E '^chain ' $(CHECKS)/scan_shift.log

reset_sim: $(CHECKS)/reset_rtl.pass $(CHECKS)/reset_netlist.pass
	grep -h '^checked' $(CHECKS)/reset_rtl.log $(CHECKS)/reset_netlist.log

# internal-signal checks
# The bench runs again with checkers bound into the engines and the crossing, first on the RTL, then on patched
# copies that carry the two mutants which the bench cannot see at the ports. INTERNAL_SOURCE names another copy
# of the sources, such as release 1.1's, whose RTL, bench and runs are then taken.
INTERNAL := build/internal
INTERNAL_SOURCE := .
INTERNAL_CHECKERS := tb/internal/pjc_internal_checks.sv
INTERNAL_TESTS = $(shell python3 -c 'import json; runs = json.load(open("$(INTERNAL_SOURCE)/design.json"))["bench"]["plusargs"]; \
	assert runs and all(run.startswith("+test=") for run in runs); print(*(run[6:] for run in runs))')
INTERNAL_MUTANTS := 96 103
INTERNAL_SECONDS := 120

internal_rtl = $(if $(filter clean,$(1)),$(addprefix $(INTERNAL_SOURCE)/,$(RTL)),$(patsubst rtl/%,$(INTERNAL)/$(1)/rtl/%,$(RTL)))
internal_runs = $(foreach test,$(INTERNAL_TESTS),$(INTERNAL)/$(1)/$(test).run)

.PHONY: internal_checks internal_mutants

define internal_mutant_copy
rm -rf $(@D)
mkdir -p $(@D)
cp -r $(INTERNAL_SOURCE)/rtl $(@D)/rtl
patch -p1 --batch --silent --no-backup-if-mismatch -d $(@D) < $<
if diff -rq $(INTERNAL_SOURCE)/rtl $(@D)/rtl > /dev/null; then echo "mutant $*: the patch changed nothing"; exit 1; fi
touch $@
endef

$(INTERNAL)/mutant_%/rtl.stamp: tb/internal/mutant_%.patch $(addprefix $(INTERNAL_SOURCE)/,$(RTL))
	$(internal_mutant_copy)

# the power revision's own mutants, on the terms that isolate a held slot
$(INTERNAL)/mutant_%/rtl.stamp: tb/power/mutant_%.patch $(addprefix $(INTERNAL_SOURCE)/,$(RTL))
	$(internal_mutant_copy)

# the PRED_OFF change's own mutants
$(INTERNAL)/mutant_%/rtl.stamp: tb/predoff/mutant_%.patch $(addprefix $(INTERNAL_SOURCE)/,$(RTL))
	$(internal_mutant_copy)

# table of the runs of set $(1), in which a run without a record shows as missing
define internal_table
printf '%-14s %-8s %-6s %6s %6s %8s %8s\n' run verdict exit bench errors checker seconds
for test in $(INTERNAL_TESTS); do
  record=$(INTERNAL)/$(1)/$$test.run
  if [ -s $$record ]; then
    read -r name verdict status seconds bench errors checker message < $$record
    printf '%-14s %-8s %-6s %6s %6s %8s %8s\n' $$test $$verdict $$status $$bench $$errors $$checker $$seconds
  else
    printf '%-14s missing\n' $$test
  fi
done
endef

internal_checks: $(CELL_MODELS)
	test -n "$(INTERNAL_TESTS)" || { echo "internal checks: no bench run read from design.json"; exit 1; }
	start=$$(date +%s.%N)
	rm -rf $(INTERNAL)/clean
	$(MAKE) --no-print-directory -j $(INTERNAL_JOBS) $(call internal_runs,clean)
	elapsed=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }')
	{
	$(call internal_table,clean)
	} > $(INTERNAL)/clean/summary.txt
	passed=$$(grep -c '^[a-z_]* *pass ' $(INTERNAL)/clean/summary.txt || true)
	echo "internal checks: $$passed of $(words $(INTERNAL_TESTS)) runs passed in $$elapsed s" \
		>> $(INTERNAL)/clean/summary.txt
	cat $(INTERNAL)/clean/summary.txt
	test $$passed -eq $(words $(INTERNAL_TESTS))

# A mutant is caught when a checker fails in at least one of its runs. The clean runs must pass before.
internal_mutants: internal_checks $(foreach mutant,$(INTERNAL_MUTANTS),$(INTERNAL)/mutant_$(mutant)/rtl.stamp)
	start=$$(date +%s.%N)
	rm -f $(foreach mutant,$(INTERNAL_MUTANTS),$(INTERNAL)/mutant_$(mutant)/*.run $(INTERNAL)/mutant_$(mutant)/*.log)
	$(MAKE) --no-print-directory -j $(INTERNAL_JOBS) \
		$(foreach mutant,$(INTERNAL_MUTANTS),$(call internal_runs,mutant_$(mutant)))
	elapsed=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }')
	caught=0
	for mutant in $(INTERNAL_MUTANTS); do
	  folder=$(INTERNAL)/mutant_$$mutant
	  {
	    echo "mutant $$mutant"
	    $(call internal_table,mutant_$$mutant)
	    killers=""
	    for test in $(INTERNAL_TESTS); do
	      test -s $$folder/$$test.run || continue
	      read -r name verdict status seconds bench errors checker message < $$folder/$$test.run
	      if [ "$$checker" -gt 0 ]; then
	        killers="$$killers $$test"
	        echo "$$test: $$message"
	      fi
	    done
	    if [ -n "$$killers" ]; then
	      echo "mutant $$mutant caught by:$$killers"
	    else
	      echo "mutant $$mutant not caught"
	    fi
	  } > $$folder/summary.txt
	  cat $$folder/summary.txt
	  if grep -q "^mutant $$mutant caught" $$folder/summary.txt; then caught=$$((caught + 1)); fi
	done
	echo "internal mutants: $$caught of $(words $(INTERNAL_MUTANTS)) caught, their runs in $$elapsed s"
	test $$caught -eq $(words $(INTERNAL_MUTANTS))
