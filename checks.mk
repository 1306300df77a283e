CHECKS := build/checks
CHECK_FLOORPLAN ?= $(BUILD)/floorplan.def
CHECK_PLACED ?= $(BUILD)/place.def
CHECK_DEF ?= $(BUILD)/final.def
CHECK_NETLIST ?= $(BUILD)/final.v
CHECK_PARASITICS ?= $(BUILD)/final.spef
CHECK_CHAINS ?= $(BUILD)/scan_chains.txt
CHECK_RTL ?= $(RTL)
CHECK_LOADS := workload partial half idle
CELL_MODELS := $(CHECKS)/cells/cells.f
SRAM_MODELS := $(sort $(wildcard tb/models/*.sv))

.PHONY: checks slvt utilization power scan_shift reset_sim

checks: slvt utilization power scan_shift reset_sim

slvt:
	python3 scripts/check_layout.py slvt $(CHECK_DEF)

utilization:
	python3 scripts/check_layout.py utilization $(CHECK_FLOORPLAN) $(CHECK_PLACED) $(CHECK_DEF)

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
	python3 scripts/saif_pins.py $< $(CHECK_DEF) pjc_power_tb/tb/dut $@

$(CHECKS)/power/%.rpt: $(CHECKS)/power/%.pins.saif $(CHECKS)/layout.stamp scripts/power.tcl $(CONSTRAINTS)
	PJC_POWER_DEF=$(CHECK_DEF) PJC_POWER_PARASITICS=$(CHECK_PARASITICS) PJC_POWER_ACTIVITY=$< \
		PJC_POWER_REPORT=$@ PJC_THREADS=1 openroad -no_init -no_splash -exit scripts/power.tcl > $(@:.rpt=.log) 2>&1

power: $(foreach load,$(CHECK_LOADS),$(CHECKS)/power/$(load).rpt)
	python3 scripts/check_power.py $(foreach load,$(CHECK_LOADS),$(load)=$(CHECKS)/power/$(load).rpt)

# simulations
scan_shift: $(CHECKS)/scan_shift.pass
	grep -E '^chain ' $(CHECKS)/scan_shift.log

reset_sim: $(CHECKS)/reset_rtl.pass $(CHECKS)/reset_netlist.pass
	grep -h '^checked' $(CHECKS)/reset_rtl.log $(CHECKS)/reset_netlist.log
