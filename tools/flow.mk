SYNTHESIS_VERSION = $(shell gatesyn --version)
LAYOUT_VERSION = $(shell laypnr --version)

# synthesis into folder $(1) of the RTL files $(2), package first
define synthesize
PJC_BUILD=$(1) PJC_THREADS=$(SYNTH_THREADS) gatesyn --run-record $(1)/synth.run.json \
	tools/synth.tcl $(2) > $(1)/synth.log 2>&1
grep -h 'FLOW-04[0-6]' $(1)/synth.log
python3 tools/synth_inputs.py $(1)/synth.run.json $(1)/synth.inputs
endef

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(call synthesize,$(@D),$(RTL))

build/synth_%/synth.v: build/synth_%/synth.stamp
	$(call synthesize,$(@D),$(@D)/pjc_pkg.sv $(filter-out $(PACKAGE),$(RTL)))

$(BUILD)/counts.txt: $(foreach count,$(ENGINE_COUNTS),build/synth_$(count)/synth.v)
	mkdir -p $(@D)
	{
	  printf '%-8s %8s %10s %7s %7s %10s %12s\n' ENGINES cells flip-flops gates macros area_um2 estimate_ps
	  for count in $(ENGINE_COUNTS); do
	    folder=build/synth_$$count
	    awk -v engines=$$count '
	      FILENAME ~ /results/ && /^cells / { cells = $$2 }
	      FILENAME ~ /results/ && /^area / { area = $$2 }
	      FILENAME ~ /cells/ && $$3 ~ /^DFF/ { flops += $$1 }
	      FILENAME ~ /cells/ && $$3 ~ /^ICG/ { gates += $$1 }
	      FILENAME ~ /cells/ && $$3 ~ /^fake/ { macros += $$1 }
	      FILENAME ~ /log/ && /FLOW-040/ && match($$0, /met with [0-9.]+ ps/) { slack = "+" substr($$0, RSTART + 9, RLENGTH - 12) }
	      FILENAME ~ /log/ && /FLOW-040/ && match($$0, /missed by [0-9.]+ ps/) { slack = "-" substr($$0, RSTART + 10, RLENGTH - 13) }
	      END {
	        if (cells == "" || area == "" || slack == "") { print "no result for ENGINES = " engines > "/dev/stderr"; exit 1 }
	        printf "%-8s %8d %10d %7d %7d %10.1f %12s\n", engines, cells, flops, gates, macros, area, slack
	      }' $$folder/synth_results.txt $$folder/synth_cells.txt $$folder/synth.log
	  done
	} > $@
	cat $@

# A stage's hook names the checks by which laypnr ends its run, and is sourced ahead of the stage script.
$(BUILD)/%.odb $(BUILD)/%.def: $(BUILD)/%.stamp
	printf 'source %s\n' $(wildcard tools/hooks/$*.tcl) flow/$*.tcl > $(BUILD)/$*.start.tcl
	laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(BUILD)/$*.log \
		--run-record $(BUILD)/$*.run.json $(BUILD)/$*.start.tcl

$(BUILD)/views/$(TOP)_%.lib: $(BUILD)/views.stamp
	mkdir -p $(@D)
	PJC_CORNER=$* PJC_PORT_DRIVERS=0 laypnr -exit -no_init -no_splash -threads $(THREADS) \
		-log $(BUILD)/views_$*.log --run-record $(BUILD)/views_$*.run.json flow/views.tcl

# the project's own timing records, on the layout's databases
LAYOUT_SESSION = laypnr -exit -no_init -no_splash -threads $(THREADS)

$(BUILD)/reports/hold_before/summary.txt: $(BUILD)/cts.odb scripts/hold_paths.tcl
	PJC_HOLD_DB=$(BUILD)/cts_tree.odb PJC_HOLD_OUT=$(@D) $(LAYOUT_SESSION) scripts/hold_paths.tcl > $(@D).log 2>&1

$(BUILD)/reports/hold_final/summary.txt: $(BUILD)/final.odb scripts/hold_paths.tcl
	PJC_HOLD_DB=$(BUILD)/final.odb PJC_HOLD_SPEF=$(BUILD)/final.spef PJC_HOLD_OUT=$(@D) \
		$(LAYOUT_SESSION) scripts/hold_paths.tcl > $(@D).log 2>&1

$(BUILD)/reports/clock_pins_%.tsv: $(BUILD)/final.odb scripts/clock_pins.tcl
	PJC_CORNER=$* PJC_CLOCK_DB=$(BUILD)/final.odb PJC_CLOCK_SPEF=$(BUILD)/final.spef PJC_CLOCK_OUT=$@ \
		$(LAYOUT_SESSION) scripts/clock_pins.tcl > $(@:.tsv=.log) 2>&1

$(BUILD)/reports/path_classes_place.rpt: $(BUILD)/place.odb scripts/path_classes.tcl $(CONSTRAINTS)
	PJC_CORNER=SS PJC_PATHS_DB=$(BUILD)/place.odb PJC_PATHS_SPEF=placement PJC_PATHS_PROPAGATED=0 PJC_PATHS_OUT=$@ \
		$(LAYOUT_SESSION) scripts/path_classes.tcl > $(@:.rpt=.log) 2>&1

$(BUILD)/reports/path_classes_final.rpt: $(BUILD)/final.odb scripts/path_classes.tcl $(CONSTRAINTS)
	PJC_CORNER=SS PJC_PATHS_DB=$(BUILD)/final.odb PJC_PATHS_SPEF=$(BUILD)/final.spef PJC_PATHS_PROPAGATED=1 PJC_PATHS_OUT=$@ \
		$(LAYOUT_SESSION) scripts/path_classes.tcl > $(@:.rpt=.log) 2>&1

# release 1.1: synthesis of the patched copy, the ECO stage on release 1.0's final database, its final stage and views
$(FREEZE)/synth.v: $(FREEZE)/synth.stamp
	$(call synthesize,$(@D),$(FREEZE_RTL))

$(FREEZE)/eco.odb: $(FREEZE)/eco.stamp
	printf 'source %s\n' tools/hooks/freeze_eco.tcl flow/freeze_eco.tcl > $(FREEZE)/eco.start.tcl
	PJC_BUILD=$(FREEZE) PJC_ECO_START=$(BUILD)/final.odb laypnr -exit -no_init -no_splash -threads $(THREADS) \
		-log $(FREEZE)/eco.log --run-record $(FREEZE)/eco.run.json $(FREEZE)/eco.start.tcl

$(FREEZE)/final.odb $(FREEZE)/final.def &: $(FREEZE)/final.stamp
	printf 'source %s\n' tools/hooks/final.tcl flow/final.tcl > $(FREEZE)/final.start.tcl
	PJC_BUILD=$(FREEZE) laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(FREEZE)/final.log \
		--run-record $(FREEZE)/final.run.json $(FREEZE)/final.start.tcl

$(FREEZE)/views/pjc_%.lib: $(FREEZE)/views.stamp
	mkdir -p $(@D)
	PJC_BUILD=$(FREEZE) PJC_CORNER=$* PJC_PORT_DRIVERS=0 laypnr -exit -no_init -no_splash -threads $(THREADS) \
		-log $(FREEZE)/views_$*.log --run-record $(FREEZE)/views_$*.run.json flow/views.tcl

$(FREEZE)/reports/freeze_paths_%.rpt: $(FREEZE)/final.odb flow/freeze_registers.txt scripts/freeze_paths.tcl
	PJC_CORNER=$* PJC_PATHS_DB=$(FREEZE)/final.odb PJC_PATHS_SPEF=$(FREEZE)/final.spef \
		PJC_PATHS_REGISTERS=flow/freeze_registers.txt PJC_PATHS_OUT=$@ \
		$(LAYOUT_SESSION) scripts/freeze_paths.tcl > $(@:.rpt=.log) 2>&1

$(FREEZE)/reports/start_paths_%.rpt: $(BUILD)/final.odb $(FREEZE)/start_registers.txt scripts/freeze_paths.tcl
	PJC_CORNER=$* PJC_PATHS_DB=$(BUILD)/final.odb PJC_PATHS_SPEF=$(BUILD)/final.spef \
		PJC_PATHS_REGISTERS=$(FREEZE)/start_registers.txt PJC_PATHS_OUT=$@ \
		$(LAYOUT_SESSION) scripts/freeze_paths.tcl > $(@:.rpt=.log) 2>&1

# release 1.5: the metal-only change on the spare-cell base's final database, its wiring routed in a scratch copy
# where every other net is held, and spliced back
$(PJC3_PREDOFF)/eco.odb $(PJC3_PREDOFF)/eco.def: $(PJC3_PREDOFF)/metal.stamp
	mkdir -p $(PJC3_PREDOFF)/reports
	PJC_BUILD=$(PJC3_PREDOFF) PJC_METAL_BASE=$(PJC3_SPARE)/final.odb PJC_METAL_PATCH=flow/predoff_metal.tcl \
		laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(PJC3_PREDOFF)/metal_eco.log flow/metal_eco.tcl
	python3 scripts/hold_wires.py hold $(PJC3_PREDOFF)/metal_patched.def --nets $(PJC3_PREDOFF)/metal_nets.txt \
		--tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --out $(PJC3_PREDOFF)/metal_scratch.def
	PJC_BUILD=$(PJC3_PREDOFF) laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(PJC3_PREDOFF)/metal_route.log \
		flow/metal_route.tcl
	python3 scripts/hold_wires.py splice $(PJC3_PREDOFF)/metal_patched.def --routed $(PJC3_PREDOFF)/metal_routed.def \
		--nets $(PJC3_PREDOFF)/metal_nets.txt --out $(PJC3_PREDOFF)/metal_spliced.def
	PJC_BUILD=$(PJC3_PREDOFF) laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(PJC3_PREDOFF)/metal_db.log \
		flow/metal_db.tcl

# release 1.7: the compact base's metal revision, with the touched nets' base wiring kept (PJC_METAL_KEEP) and the
# new pieces held to M2 to M4 (PJC_METAL_LAYERS) over pins on M1; the result is checked for rule violations
METAL_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
$(PJC3_COMPACT_PREDOFF)/eco.odb $(PJC3_COMPACT_PREDOFF)/eco.def: $(PJC3_COMPACT_PREDOFF)/metal.stamp
	mkdir -p $(PJC3_COMPACT_PREDOFF)/reports
	PJC_BUILD=$(PJC3_COMPACT_PREDOFF) PJC_METAL_KEEP=1 PJC_METAL_BASE=$(PJC3_COMPACT)/final.odb \
		PJC_METAL_PATCH=flow/predoff_metal.tcl laypnr -exit -no_init -no_splash -threads $(THREADS) \
		-log $(PJC3_COMPACT_PREDOFF)/metal_eco.log flow/metal_eco.tcl
	python3 scripts/hold_wires.py hold $(PJC3_COMPACT_PREDOFF)/metal_patched.def --nets $(PJC3_COMPACT_PREDOFF)/metal_nets.txt \
		--pins $(PJC3_COMPACT_PREDOFF)/metal_pins.txt --layers M2-M4 --tech-lef $(METAL_TECH_LEF) \
		--out $(PJC3_COMPACT_PREDOFF)/metal_scratch.def | tee $(PJC3_COMPACT_PREDOFF)/reports/metal_hold.txt
	PJC_BUILD=$(PJC3_COMPACT_PREDOFF) PJC_METAL_LAYERS=M2-M4 laypnr -exit -no_init -no_splash -threads $(THREADS) \
		-log $(PJC3_COMPACT_PREDOFF)/metal_route.log flow/metal_route.tcl
	python3 scripts/hold_wires.py splice $(PJC3_COMPACT_PREDOFF)/metal_patched.def \
		--routed $(PJC3_COMPACT_PREDOFF)/metal_routed.def --nets $(PJC3_COMPACT_PREDOFF)/metal_nets.txt \
		--pins $(PJC3_COMPACT_PREDOFF)/metal_pins.txt --layers M2-M4 --tech-lef $(METAL_TECH_LEF) \
		--out $(PJC3_COMPACT_PREDOFF)/metal_spliced.def
	PJC_BUILD=$(PJC3_COMPACT_PREDOFF) PJC_METAL_KEEP=1 laypnr -exit -no_init -no_splash -threads $(THREADS) \
		-log $(PJC3_COMPACT_PREDOFF)/metal_db.log flow/metal_db.tcl
	python3 scripts/hold_wires.py compare $(PJC3_COMPACT)/final.def $(PJC3_COMPACT_PREDOFF)/eco.def \
		--nets $(PJC3_COMPACT_PREDOFF)/metal_nets.txt --pins $(PJC3_COMPACT_PREDOFF)/metal_pins.txt \
		--held M5,M6,M7,M8,M9,V4,V5,V6,V7,V8 | tee $(PJC3_COMPACT_PREDOFF)/reports/metal_layers.txt
