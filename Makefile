SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.ONESHELL:
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:

BUILD := build/pjc
THREADS ?= 8
SYNTH_THREADS ?= 4
export PJC_BUILD := $(BUILD)
export PJC_THREADS := $(THREADS)

PACKAGE := rtl/pjc_pkg.sv
RTL := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS := $(sort $(wildcard constraints/*))
SYNTH_CONSTRAINTS := constraints/pjc_func.sdc constraints/pjc_common.tcl /opt/signoff/sdc.tcl
ENGINE_COUNTS := 1 2 3 4

LAYOUT_STAGES := floorplan place cts route eco final
STAGE_SCRIPTS := $(foreach stage,$(LAYOUT_STAGES) views,flow/$(stage).tcl)
SHARED_FLOW := $(filter-out $(STAGE_SCRIPTS) flow/picture.tcl,$(sort $(wildcard flow/*)))
VIEW_CORNERS := SS FF
VIEW_FILES := pjc.gds pjc.lef pjc.v pjc.spef $(foreach corner,$(VIEW_CORNERS),pjc_$(corner).lib) \
	$(foreach mode,func shift capture,pjc_$(mode).sdc)

.PHONY: synth counts $(LAYOUT_STAGES) gds views pictures early signoff records ci clean FORCE

synth: $(BUILD)/synth.v
counts: $(BUILD)/counts.txt
$(LAYOUT_STAGES): %: $(BUILD)/%.odb
views: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/pjc_$(corner).lib)
	for view in $(VIEW_FILES); do
	  test -s $(BUILD)/views/$$view || { echo "view $$view is missing or empty"; exit 1; }
	done
	ls -l $(addprefix $(BUILD)/views/,$(VIEW_FILES))
gds: $(BUILD)/final.gds
pictures: $(foreach stage,floorplan place route final,$(BUILD)/reports/$(stage).png)

# content stamps
# a stamp is rewritten only when the sum of its inputs changes, so a touched but unchanged file rebuilds nothing
define content_stamp
mkdir -p $(@D)
{ sha256sum $(1); echo "$(2)"; } | sha256sum > $@.new
if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth.stamp: FORCE
	@$(call content_stamp,$(RTL) $(SYNTH_CONSTRAINTS) tools/synth.tcl,$(SYNTHESIS_VERSION))

build/synth_%/synth.stamp: build/synth_%/pjc_pkg.sv FORCE
	@$(call content_stamp,$< $(filter-out $(PACKAGE),$(RTL)) $(SYNTH_CONSTRAINTS) tools/synth.tcl,$(SYNTHESIS_VERSION))

$(BUILD)/floorplan.stamp: $(BUILD)/synth.v
$(BUILD)/place.stamp: $(BUILD)/floorplan.odb
$(BUILD)/cts.stamp: $(BUILD)/place.odb
$(BUILD)/route.stamp: $(BUILD)/cts.odb
$(BUILD)/eco.stamp: $(BUILD)/route.odb
$(BUILD)/final.stamp: $(BUILD)/eco.odb
$(BUILD)/views.stamp: $(BUILD)/final.odb $(BUILD)/final.gds

$(foreach stage,$(LAYOUT_STAGES) views,$(BUILD)/$(stage).stamp): $(BUILD)/%.stamp: FORCE
	@$(call content_stamp,$(filter-out FORCE,$^) flow/$*.tcl $(wildcard tools/hooks/$*.tcl) $(SHARED_FLOW) $(CONSTRAINTS),$(LAYOUT_VERSION))

# engine counts
# each count builds from its own copy of the package, and the copy must show the new value
build/synth_%/pjc_pkg.sv: $(PACKAGE)
	mkdir -p $(@D)
	sed -E 's/(localparam int ENGINES = )[0-9]+;/\1$*;/' $< > $@
	grep -q 'localparam int ENGINES = $*;' $@

# layout stream
# cells are kept as instances of the kit's own layouts, and the SRAMs stay abstract
$(BUILD)/final.gds: $(BUILD)/final.def scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd def_file=$< -rd out=$@ -rd top=pjc

# pictures
$(BUILD)/reports/%.png: $(BUILD)/%.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PJC_STAGE=$* openroad -no_init -no_splash -exit flow/picture.tcl

# sign-off
early: $(BUILD)/place.def
	signoff run signoff/pjc.toml --early $<

# the whole sign-off run, the project's own checks and its hold and clock-tree records, all run even when one fails
signoff: $(BUILD)/final.gds views
	status=0
	signoff run signoff/pjc.toml $(SIGNOFF_ARGS) || status=1
	$(MAKE) checks || status=1
	$(MAKE) records || status=1
	exit $$status

# records
# hold endpoints by class before repair (the tree's database) and hold buffers by class in the final layout;
# levels, insertion delay and skew of the clock trees at SS and FF
records: $(BUILD)/reports/hold_classes.rpt $(BUILD)/reports/clock_tree.rpt

$(BUILD)/reports/hold_classes.rpt: $(BUILD)/reports/hold_before/summary.txt $(BUILD)/reports/hold_final/summary.txt \
		scripts/hold_classes.py
	python3 scripts/hold_classes.py --paths $(BUILD)/reports/hold_before --buffers $(BUILD)/reports/hold_final --out $@

$(BUILD)/reports/clock_tree.rpt: $(BUILD)/reports/clock_pins_SS.tsv $(BUILD)/reports/clock_pins_FF.tsv scripts/clock_tree.py
	python3 scripts/clock_tree.py --ss $(BUILD)/reports/clock_pins_SS.tsv --ff $(BUILD)/reports/clock_pins_FF.tsv --out $@

# continuous integration
# the function checks with mutants and coverage, then the layout at full size through the routed repair,
# held to the plan and to the early constraint checks, and the last netlist proved equal to the RTL
CI := build/ci
ci:
	python3 model/test_model.py
	python3 model/make_cases.py --out tests/cases --check
	signoff run signoff/pjc.toml --only lock,design,bench,mutants,coverage --out $(CI)/function
	$(MAKE) eco
	python3 scripts/check_floorplan.py --build $(BUILD)
	signoff run signoff/pjc.toml --early $(BUILD)/place.def --out $(CI)/early
	$(MAKE) equiv

clean:
	rm -rf $(BUILD) build/synth_*

include tools/flow.mk
include tools/equiv.mk
include checks.mk
include tools/poppy.mk
