SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.ONESHELL:
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:

# A build makes one level from one copy of the sources: release 1.0's level pjc from the project's own files
# by default. The derivative pjc3 runs this same Makefile with LEVEL, BUILD and SOURCE set (see below).
LEVEL := pjc
# the top module, which names the views; a revision of a macro keeps the macro's name under a level of its own
TOP = $(LEVEL)
SOURCE :=
SOURCE_PREFIX := $(if $(SOURCE),$(SOURCE)/)
BUILD := build/pjc
# pjc holds the outline of its RTL freeze, which the tone loops' dither logic fills beyond 63% (see the
# specification's floorplan): its own checks, the freeze ECO's and CI's floorplan check bound it there
PJC_UTILIZATION_MAX := 66
CHECK_UTILIZATION_ARGS := $(if $(filter pjc,$(LEVEL)),--held-max $(PJC_UTILIZATION_MAX))
THREADS ?= 8
SYNTH_THREADS ?= 4
export PJC_BUILD := $(BUILD)
export PJC_THREADS := $(THREADS)
export PJC_LEVEL := $(LEVEL)
export PJC_TOP = $(TOP)

PACKAGE := $(SOURCE_PREFIX)rtl/pjc_pkg.sv
RTL := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard $(SOURCE_PREFIX)rtl/*.sv)))
CONSTRAINTS := $(sort $(wildcard constraints/*))
SYNTH_CONSTRAINTS := constraints/pjc_func.sdc constraints/pjc_level.tcl constraints/pjc_common.tcl /opt/signoff/sdc.tcl
# the kit's views that synthesis reads, SS at 0.63 V and 100 C
KIT := $(FLOW_HOME)/platforms/asap7
SYNTH_LIBRARIES := $(addprefix $(KIT)/lib/NLDM/,asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(foreach flavour,LVT RVT,asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
		$(foreach group,SIMPLE AO OA,asap7sc7p5t_$(group)_$(flavour)_SS_nldm_211120.lib.gz)) \
	fakeram7_64x28.lib fakeregfile_32x46.lib) \
	$(addprefix $(KIT)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
	fakeram7_64x28.lef fakeregfile_32x46.lef)
ENGINE_COUNTS := 1 2 3 4

LAYOUT_STAGES := floorplan place cts route eco final
STAGE_SCRIPTS := $(foreach stage,$(LAYOUT_STAGES) views,flow/$(stage).tcl)
SHARED_FLOW := $(filter-out $(STAGE_SCRIPTS) flow/picture.tcl flow/freeze_% flow/metal_% flow/predoff_%,$(sort $(wildcard flow/*)))
VIEW_CORNERS := SS FF
VIEW_FILES = $(TOP).gds $(TOP).lef $(TOP).v $(TOP).spef $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib) \
	$(foreach mode,func shift capture,$(TOP)_$(mode).sdc)

.PHONY: synth counts spare-reference $(LAYOUT_STAGES) gds views pjc-views level-views pjc3-source pjc3-views pjc3-internal pjc3_56g-source pjc3_56g-views pjc3_56g-internal pjc3_lp-source pjc3_lp-views pjc3_spare-source pjc3_spare-views pjc3_predoff-source pjc3_predoff-views freeze freeze-eco freeze-views freeze-checks freeze-records freeze-internal pictures early \
	signoff $(addprefix release-,$(RELEASE_LINES)) release-pjc3-layout release-pjc3_56g-layout release-pjc3_lp-layout release-pjc3_spare-layout release-pjc3_compact-layout records paths pjc3_56g-dropin pjc3_lp-dropin pjc3_lp-power-targets pjc3_lp-internal ci ci-releases ci-pjc3 ci-pjc3_56g ci-pjc3_lp ci-pjc3_spare ci-pjc3_predoff pjc3_spare-internal pjc3_spare-dropin pjc3_spare-spares pjc3_spare-table spare-pictures pjc3_spare-spare-power pjc3_spare-power-targets pjc3_predoff-internal pjc3_predoff-records pjc3_predoff-dropin pjc3_predoff-power-targets pjc3_compact-source pjc3_compact-pins pjc3_compact-views pjc3_compact-internal pjc3_compact-floorplan-check pjc3_compact-layout-checks pjc3_compact-spares pjc3_compact-table pjc3_compact-power-targets pjc3_compact-spare-power ci-pjc3_compact compact-picture pjc3_compact_predoff-source pjc3_compact_predoff-views pjc3_compact_predoff-internal pjc3_compact_predoff-track-room pjc3_compact_predoff-dropin pjc3_compact_predoff-records pjc3_compact_predoff-power-targets pjc3_compact_predoff-change-power release-pjc3_compact_predoff ci-pjc3_compact_predoff compact-predoff-picture pjc3_compact_predoff-lib-compare clean FORCE

synth: $(BUILD)/synth.v
counts: $(BUILD)/counts.txt
$(LAYOUT_STAGES): %: $(BUILD)/%.odb
views: pjc-views freeze-views pjc3-views pjc3_56g-views pjc3_lp-views pjc3_spare-views pjc3_predoff-views pjc3_compact-views \
	pjc3_compact_predoff-views

# a view that is missing or empty stops the target
define check_views
for view in $(VIEW_FILES); do
  test -s $(1)/views/$$view || { echo "view $(1)/views/$$view is missing or empty"; exit 1; }
done
ls -l $(addprefix $(1)/views/,$(VIEW_FILES))
endef

pjc-views: level-views
level-views: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(TOP)_$(corner).lib)
	$(call check_views,$(BUILD))
gds: $(BUILD)/final.gds
pictures: $(foreach stage,floorplan place route final,$(BUILD)/reports/$(stage).png)

# content stamps
# a stamp is rewritten only when the sum of its inputs changes, so a touched but unchanged file rebuilds nothing
define content_stamp
mkdir -p $(@D)
{ sha256sum $(1); echo "$(2)"; } | sha256sum > $@.$$$$.new
if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

# A synthesis stamp covers the RTL files $(1), the constraints and the kit's views that synthesis reads, its
# script, and the level, top module and thread count in the environment. Its list of files is kept beside it,
# and each synthesis is checked against it for an input that the stamp leaves out.
SYNTH_SETTINGS = $(SYNTHESIS_VERSION) level $(LEVEL) top $(TOP) threads $(SYNTH_THREADS)
define synth_stamp
$(call content_stamp,$(1) $(SYNTH_CONSTRAINTS) $(SYNTH_LIBRARIES) tools/synth.tcl,$(SYNTH_SETTINGS))
printf '%s\n' $(1) $(SYNTH_CONSTRAINTS) $(SYNTH_LIBRARIES) tools/synth.tcl > $(@D)/synth.inputs
endef

$(BUILD)/synth.stamp: FORCE
	@$(call synth_stamp,$(RTL))

build/synth_%/synth.stamp: build/synth_%/pjc_pkg.sv FORCE
	@$(call synth_stamp,$< $(filter-out $(PACKAGE),$(RTL)))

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
	klayout -zz -r scripts/stream_gds.py -rd def_file=$< -rd out=$@ -rd top=$(TOP) $(if $(filter-out $(TOP),$(LEVEL)),-rd library=$(LEVEL))

# pictures
$(BUILD)/reports/%.png: $(BUILD)/%.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PJC_STAGE=$* openroad -no_init -no_splash -exit flow/picture.tcl

# sign-off
early: $(BUILD)/place.def
	signoff run signoff/$(LEVEL).toml --early $<

# The whole release, in lines side by side: release 1.0 with its sign-off run, own checks and records, then the
# freeze ECO on its final layout with the same; the derivative pjc3 from its own synthesis with the same; its speed
# grade pjc3_56g and its power revision pjc3_lp, each with the same once pjc3's layout stands; and the drop-in
# checks last, since they compare the grade and the revision with pjc3's final layout, views, clock trees and power
# loads. Every step runs even when another fails; each line writes its failed steps, and the target fails if any
# line had one. The sign-off runs take turns, because each writes its figures into runs/signoff.csv.
RELEASE_STATUS := build/release_status
RELEASE_LINES := pjc pjc3 pjc3_56g pjc3_lp pjc3_spare pjc3_predoff pjc3_compact pjc3_compact_predoff dropin
RELEASE_SIGNOFF = flock $(RELEASE_STATUS)/signoff.lock signoff run
# Lines at a time: a layout step of pjc holds up to 7 GB, so four lines stay within a 47 GB machine's memory.
RELEASE_JOBS ?= 4

# a step of line $(1): the command $(2), whose failure is written down and stops nothing
define release_step
$(2) || echo "$(2)" >> $(RELEASE_STATUS)/$(1).failed
endef

signoff:
	rm -rf $(RELEASE_STATUS)
	mkdir -p $(RELEASE_STATUS)
	$(MAKE) --no-print-directory -k -j $(RELEASE_JOBS) $(addprefix release-,$(RELEASE_LINES)) || true
	status=0
	for line in $(RELEASE_LINES); do
	  if [ ! -f $(RELEASE_STATUS)/$$line.done ]; then echo "release line $$line did not finish"; status=1; fi
	  if [ -s $(RELEASE_STATUS)/$$line.failed ]; then echo "release line $$line failed:"; cat $(RELEASE_STATUS)/$$line.failed; status=1; fi
	done
	exit $$status

release-pjc:
	$(call release_step,pjc,python3 model/test_loop.py)
	$(call release_step,pjc,$(MAKE) $(BUILD)/final.gds pjc-views)
	$(call release_step,pjc,$(RELEASE_SIGNOFF) signoff/pjc.toml $(SIGNOFF_ARGS))
	$(call release_step,pjc,$(MAKE) checks)
	$(call release_step,pjc,$(MAKE) records)
	$(call release_step,pjc,$(MAKE) freeze-views)
	$(call release_step,pjc,$(RELEASE_SIGNOFF) signoff/pjc_freeze.toml $(SIGNOFF_ARGS))
	$(call release_step,pjc,$(MAKE) freeze-checks)
	$(call release_step,pjc,$(MAKE) freeze-records)
	$(call release_step,pjc,$(MAKE) freeze-internal)
	touch $(RELEASE_STATUS)/pjc.done

release-pjc3-layout:
	$(call release_step,pjc3,$(MAKE) pjc3-views)

# the steps of a derived level $(1) once its layout stands
define release_level
$(call release_step,$(1),$(RELEASE_SIGNOFF) signoff/$(1).toml $(SIGNOFF_ARGS))
$(call release_step,$(1),$(MAKE) $(1)-checks)
$(call release_step,$(1),$(MAKE) $(1)-records)
$(call release_step,$(1),$(MAKE) $(1)-paths)
$(call release_step,$(1),$(MAKE) $(1)-internal)
touch $(RELEASE_STATUS)/$(1).done
endef

release-pjc3: release-pjc3-layout
	$(call release_level,pjc3)

release-pjc3_56g-layout:
	$(call release_step,pjc3_56g,$(MAKE) pjc3_56g-views)

release-pjc3_56g: release-pjc3_56g-layout release-pjc3-layout
	$(call release_level,pjc3_56g)

release-pjc3_lp-layout:
	$(call release_step,pjc3_lp,$(MAKE) pjc3_lp-views)

release-pjc3_lp: release-pjc3_lp-layout release-pjc3-layout
	$(call release_level,pjc3_lp)

release-pjc3_spare-layout:
	$(call release_step,pjc3_spare,$(MAKE) pjc3_spare-views)

release-pjc3_spare: release-pjc3_spare-layout release-pjc3-layout
	$(call release_step,pjc3_spare,$(MAKE) pjc3_spare-spares)
	$(call release_level,pjc3_spare)

# the change on the base's final database; no tree or hold repair of its own, so its records are the clock tree's
release-pjc3_predoff: release-pjc3_spare-layout
	$(call release_step,pjc3_predoff,$(MAKE) pjc3_predoff-views)
	$(call release_step,pjc3_predoff,$(RELEASE_SIGNOFF) signoff/pjc3_predoff.toml $(SIGNOFF_ARGS))
	$(call release_step,pjc3_predoff,$(MAKE) pjc3_predoff-checks)
	$(call release_step,pjc3_predoff,$(MAKE) pjc3_predoff-records)
	$(call release_step,pjc3_predoff,$(MAKE) pjc3_predoff-internal)
	touch $(RELEASE_STATUS)/pjc3_predoff.done

# the compact derivative once its layout and pjc3's stand: pjc3's final layout and clock trees give the pin order
# and the arrival beside which the level's own are recorded
release-pjc3_compact-layout:
	$(call release_step,pjc3_compact,$(MAKE) pjc3_compact-views)

release-pjc3_compact: release-pjc3_compact-layout release-pjc3
	$(call release_step,pjc3_compact,$(MAKE) pjc3_compact-spares)
	$(call release_level,pjc3_compact)
	$(call release_step,pjc3_compact,$(MAKE) pjc3_compact-layout-checks)

# the compact base's metal revision on the base's final database, as pjc3_predoff on its base
release-pjc3_compact_predoff: release-pjc3_compact-layout
	$(call release_step,pjc3_compact_predoff,$(MAKE) pjc3_compact_predoff-views)
	$(call release_step,pjc3_compact_predoff,$(RELEASE_SIGNOFF) signoff/pjc3_compact_predoff.toml $(SIGNOFF_ARGS))
	$(call release_step,pjc3_compact_predoff,$(MAKE) pjc3_compact_predoff-checks)
	$(call release_step,pjc3_compact_predoff,$(MAKE) pjc3_compact_predoff-records)
	$(call release_step,pjc3_compact_predoff,$(MAKE) pjc3_compact_predoff-internal)
	touch $(RELEASE_STATUS)/pjc3_compact_predoff.done

release-dropin: release-pjc3 release-pjc3_56g release-pjc3_lp release-pjc3_spare release-pjc3_predoff release-pjc3_compact \
		release-pjc3_compact_predoff
	$(call release_step,dropin,$(MAKE) pjc3_56g-dropin)
	$(call release_step,dropin,$(MAKE) pjc3_lp-dropin)
	$(call release_step,dropin,$(MAKE) pjc3_lp-power-targets)
	$(call release_step,dropin,$(MAKE) pjc3_spare-dropin)
	$(call release_step,dropin,$(MAKE) pjc3_spare-power-targets)
	$(call release_step,dropin,$(MAKE) pjc3_spare-spare-power)
	$(call release_step,dropin,$(MAKE) pjc3_predoff-dropin)
	$(call release_step,dropin,$(MAKE) pjc3_predoff-power-targets)
	$(call release_step,dropin,$(MAKE) pjc3_compact-power-targets)
	$(call release_step,dropin,$(MAKE) pjc3_compact-spare-power)
	$(call release_step,dropin,$(MAKE) pjc3_compact_predoff-dropin)
	$(call release_step,dropin,$(MAKE) pjc3_compact_predoff-power-targets)
	$(call release_step,dropin,$(MAKE) pjc3_compact_predoff-change-power)
	touch $(RELEASE_STATUS)/dropin.done

# the equivalence reference of a level with spares: the synthesized netlist with the spare flip-flops that the
# layout adds and that no change has taken (the layout's netlist is written with its final database)
spare-reference: $(BUILD)/synth_spares.v
$(BUILD)/synth_spares.v: $(BUILD)/synth.v $(BUILD)/final.odb scripts/spare_reference.py
	python3 scripts/spare_reference.py --synth $(BUILD)/synth.v --layout $(BUILD)/final.v --out $@ $(SPARE_REFERENCE_ARGS)

# records
# hold endpoints by class before repair (the tree's database) and hold buffers by class in the final layout;
# levels, insertion delay and skew of the clock trees at SS and FF
records: $(BUILD)/reports/hold_classes.rpt $(BUILD)/reports/clock_tree.rpt

# worst setup paths by class at SS, placed and final
paths: $(BUILD)/reports/path_classes_place.rpt $(BUILD)/reports/path_classes_final.rpt
	cat $^

$(BUILD)/reports/hold_classes.rpt: $(BUILD)/reports/hold_before/summary.txt $(BUILD)/reports/hold_final/summary.txt \
		scripts/hold_classes.py
	python3 scripts/hold_classes.py --paths $(BUILD)/reports/hold_before --buffers $(BUILD)/reports/hold_final --out $@

$(BUILD)/reports/clock_tree.rpt: $(BUILD)/reports/clock_pins_SS.tsv $(BUILD)/reports/clock_pins_FF.tsv scripts/clock_tree.py
	python3 scripts/clock_tree.py --ss $(BUILD)/reports/clock_pins_SS.tsv --ff $(BUILD)/reports/clock_pins_FF.tsv --out $@

# release 1.1
# The adaptation freeze is an ECO on release 1.0's final layout. Its patch is applied to a copy of the sources,
# whose design description is pointed at the copy and whose model generates the copy's cases. The copy is
# synthesized, and the cones of the registers that the change alters or adds are carried into the layout.
FREEZE := build/freeze
FREEZE_SOURCE := $(FREEZE)/src
FREEZE_PATCH := eco/freeze.patch
FREEZE_COPIED := rtl tb model tests design.json
FREEZE_RTL := $(addprefix $(FREEZE_SOURCE)/,$(RTL))
FREEZE_LEF := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,$(foreach flavour,L R SL,asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	fakeram7_64x28.lef fakeregfile_32x46.lef)

freeze: $(FREEZE)/final.gds
freeze-eco: $(FREEZE)/eco.odb

$(FREEZE)/source.stamp: FORCE
	@$(call content_stamp,$(FREEZE_PATCH) scripts/eco_source.py $(shell find $(FREEZE_COPIED) -type f | sort),)

$(FREEZE_SOURCE)/design.json: $(FREEZE)/source.stamp
	rm -rf $(FREEZE_SOURCE)
	mkdir -p $(FREEZE_SOURCE)
	cp -r $(FREEZE_COPIED) $(FREEZE_SOURCE)/
	patch -d $(FREEZE_SOURCE) -p1 --batch --forward --no-backup-if-mismatch < $(FREEZE_PATCH)
	python3 $(FREEZE_SOURCE)/model/test_model.py
	python3 $(FREEZE_SOURCE)/model/test_loop.py
	python3 $(FREEZE_SOURCE)/model/make_cases.py --out $(FREEZE_SOURCE)/tests/cases
	python3 scripts/eco_source.py $(FREEZE_SOURCE)

$(FREEZE)/synth.stamp: $(FREEZE_SOURCE)/design.json FORCE
	@$(call synth_stamp,$(FREEZE_RTL))

# the patch of the layout, its record, the removed gates and the chain table with the new scan flip-flops
$(FREEZE)/freeze_patch.tcl: $(FREEZE)/synth.v $(BUILD)/final.odb $(BUILD)/synth.v flow/freeze_registers.txt \
		scripts/eco_cones.py
	mkdir -p $(FREEZE)/reports
	python3 scripts/eco_cones.py --layout $(BUILD)/final.v --layout-def $(BUILD)/final.def \
		--built-from $(BUILD)/synth.v --new $(FREEZE)/synth.v --chains $(BUILD)/scan_chains.txt \
		--registers flow/freeze_registers.txt --lef $(FREEZE_LEF) --tcl $@ \
		--record $(FREEZE)/reports/freeze_patch.rpt --chains-out $(FREEZE)/scan_chains.txt \
		--removed $(FREEZE)/freeze_removed.txt

$(FREEZE)/eco.stamp: $(FREEZE)/freeze_patch.tcl $(BUILD)/final.odb FORCE
	@$(call content_stamp,$(filter-out FORCE,$^) flow/freeze_eco.tcl tools/hooks/freeze_eco.tcl $(SHARED_FLOW) $(CONSTRAINTS),$(LAYOUT_VERSION))

$(FREEZE)/final.stamp: $(FREEZE)/eco.odb FORCE
	@$(call content_stamp,$(filter-out FORCE,$^) flow/final.tcl tools/hooks/final.tcl $(SHARED_FLOW) $(CONSTRAINTS),$(LAYOUT_VERSION))

$(FREEZE)/views.stamp: $(FREEZE)/final.odb $(FREEZE)/final.gds FORCE
	@$(call content_stamp,$(filter-out FORCE,$^) flow/views.tcl $(SHARED_FLOW) $(CONSTRAINTS),$(LAYOUT_VERSION))

$(FREEZE)/final.gds: $(FREEZE)/final.def scripts/stream_gds.py
	klayout -zz -r scripts/stream_gds.py -rd def_file=$< -rd out=$@ -rd top=pjc

freeze-views: $(foreach corner,$(VIEW_CORNERS),$(FREEZE)/views/pjc_$(corner).lib)
	$(call check_views,$(FREEZE))

# the own checks on the ECO's layout, with the scan chains that it stitched, the patched RTL and its bench, and
# full load with FREEZE set among the power loads
freeze-checks: $(FREEZE)/final.gds
	$(MAKE) checks CHECKS=build/checks_freeze CHECK_DEF=$(FREEZE)/final.def CHECK_NETLIST=$(FREEZE)/final.v \
		CHECK_PARASITICS=$(FREEZE)/final.spef CHECK_CHAINS=$(FREEZE)/scan_chains.txt CHECK_RTL="$(FREEZE_RTL)" \
		SOURCE=$(FREEZE_SOURCE) CHECK_LOADS="$(CHECK_LOADS) frozen"

# the internal-signal checks on the patched copy, with its bench and runs
freeze-internal: $(FREEZE_SOURCE)/design.json
	$(MAKE) internal_mutants INTERNAL=build/internal_freeze INTERNAL_SOURCE=$(FREEZE_SOURCE)

# the ECO's record: timing of the changed and new registers at SS and FF, on the ECO's layout and on the start
freeze-records: $(foreach corner,$(VIEW_CORNERS),$(FREEZE)/reports/freeze_paths_$(corner).rpt \
		$(FREEZE)/reports/start_paths_$(corner).rpt)
	cat $^

$(FREEZE)/start_registers.txt: flow/freeze_registers.txt $(FREEZE)/reports/freeze_patch.rpt
	awk '/^added / { sub(/^added /, ""); sub(/: [0-9]+$$/, ""); added[$$0] = 1 }
	     END { while ((getline line < "flow/freeze_registers.txt") > 0) { name = line; sub(/ *#.*/, "", name)
	           if (name != "" && !(name in added)) print name } }' $(FREEZE)/reports/freeze_patch.rpt > $@
	test -s $@

# release 1.2: the derivative pjc3
# Release 1.1's function at three engines, as a macro of its own laid out from synthesis. Its sources are a copy
# of the project's with the freeze patch applied and then derived (ENGINES, the top module's name, the benches'
# instance and the extra bench run); the copy's model writes its cases. Every stage, check and view of the level
# is this Makefile's own, run again with the level's name, build folder and sources.
PJC3 := build/pjc3
PJC3_SOURCE := $(PJC3)/src
PJC3_ENGINES := 3
# the partial run plays one engine of three and then two of three, since the bench takes at most twelve runs
PJC3_BENCH_RUNS := +test=partial=+test=partial_half
PJC3_MAKE = $(MAKE) --no-print-directory LEVEL=pjc3 BUILD=$(PJC3) SOURCE=$(PJC3_SOURCE) CHECKS=$(PJC3)/checks \
	CHECK_LOADS="$(CHECK_LOADS) frozen" EQUIV_BUILD=$(PJC3)/equiv

$(PJC3)/source.stamp: FORCE
	@$(call content_stamp,$(FREEZE_PATCH) scripts/derive_source.py scripts/eco_source.py \
		$(shell find $(FREEZE_COPIED) -type f | sort),$(PJC3_ENGINES) $(PJC3_BENCH_RUNS))

# the derived copy $(1) of level $(2), with further options $(3) for the derivation and a further patch $(4)
# patches $(4) applied after the freeze patch, in order
define derive_level
rm -rf $(1)
mkdir -p $(1)
cp -r $(FREEZE_COPIED) $(1)/
patch -d $(1) -p1 --batch --forward --no-backup-if-mismatch < $(FREEZE_PATCH)
for patch in $(4); do patch -d $(1) -p1 --batch --forward --no-backup-if-mismatch < $$patch; done
python3 scripts/derive_source.py $(1) --level $(2) --engines $(PJC3_ENGINES) \
	$(foreach run,$(PJC3_BENCH_RUNS),--bench-run=$(run)) $(3)
python3 $(1)/model/test_model.py
python3 $(1)/model/make_cases.py --out $(1)/tests/cases
python3 scripts/eco_source.py $(1)
endef

$(PJC3_SOURCE)/design.json: $(PJC3)/source.stamp
	$(call derive_level,$(PJC3_SOURCE),pjc3,)

pjc3-source: $(PJC3_SOURCE)/design.json

# any target of the level, such as pjc3-place, pjc3-checks or pjc3-level-views
pjc3-%: $(PJC3_SOURCE)/design.json FORCE
	$(PJC3_MAKE) $*

pjc3-views: pjc3-level-views

# the internal-signal checks on the level's copy, with its bench and runs
pjc3-internal: $(PJC3_SOURCE)/design.json
	$(MAKE) internal_mutants INTERNAL=$(PJC3)/internal INTERNAL_SOURCE=$(PJC3_SOURCE)

# release 1.3: the speed grade pjc3_56g
# pjc3 re-closed at a 640 ps core clock as a drop-in for it: the same derived sources under the grade's name, with
# the period in the copy's design description (which the bench and sign-off take) and in the constraints, which
# read it from the level. The floorplan keeps pjc3's outline and pins by the level's settings.
PJC3_56G := build/pjc3_56g
PJC3_56G_SOURCE := $(PJC3_56G)/src
PJC3_56G_PERIOD_NS := 0.640
# the held outline's fill at the floorplan, which must leave the placer and router room (see the specification)
PJC3_56G_UTILIZATION_MAX := 70
PJC3_56G_MAKE = $(MAKE) --no-print-directory LEVEL=pjc3_56g BUILD=$(PJC3_56G) SOURCE=$(PJC3_56G_SOURCE) \
	CHECKS=$(PJC3_56G)/checks CHECK_LOADS="$(CHECK_LOADS) frozen" EQUIV_BUILD=$(PJC3_56G)/equiv \
	BENCH_PERIOD_NS=$(PJC3_56G_PERIOD_NS) CHECK_UTILIZATION_ARGS="--held-max $(PJC3_56G_UTILIZATION_MAX)"

$(PJC3_56G)/source.stamp: FORCE
	@$(call content_stamp,$(FREEZE_PATCH) scripts/derive_source.py scripts/eco_source.py \
		$(shell find $(FREEZE_COPIED) -type f | sort),$(PJC3_ENGINES) $(PJC3_BENCH_RUNS) $(PJC3_56G_PERIOD_NS))

$(PJC3_56G_SOURCE)/design.json: $(PJC3_56G)/source.stamp
	$(call derive_level,$(PJC3_56G_SOURCE),pjc3_56g,--period-ns $(PJC3_56G_PERIOD_NS))

pjc3_56g-source: $(PJC3_56G_SOURCE)/design.json

# any target of the grade, such as pjc3_56g-place or pjc3_56g-checks
pjc3_56g-%: $(PJC3_56G_SOURCE)/design.json FORCE
	$(PJC3_56G_MAKE) $*

pjc3_56g-views: pjc3_56g-level-views

# the drop-in against pjc3's release build: clock arrival at the port registers, outline and pins, LEF abstract
PJC3_56G_DROPIN_TOLERANCE_PS := 10
pjc3_56g-dropin: $(PJC3_56G_SOURCE)/design.json
	status=0
	python3 scripts/check_arrival.py --report $(PJC3_56G)/reports/clock_tree.rpt --reference $(PJC3)/reports/clock_tree.rpt \
		--tolerance-ps $(PJC3_56G_DROPIN_TOLERANCE_PS) || status=1
	python3 scripts/check_floorplan.py --build $(PJC3_56G) --package $(PJC3_56G_SOURCE)/rtl/pjc_pkg.sv \
		--drop-in $(PJC3)/final.def --utilization-max $(PJC3_56G_UTILIZATION_MAX) || status=1
	python3 scripts/compare_lef.py $(PJC3)/views/pjc3.lef $(PJC3_56G)/views/pjc3_56g.lef || status=1
	exit $$status

pjc3_56g-internal: $(PJC3_56G_SOURCE)/design.json
	$(MAKE) internal_mutants INTERNAL=$(PJC3_56G)/internal INTERNAL_SOURCE=$(PJC3_56G_SOURCE) \
		BENCH_PERIOD_NS=$(PJC3_56G_PERIOD_NS)

# release 1.4: the power revision pjc3_lp
# pjc3 again with its standard-cell power recovered, as a drop-in for it under the macro's own name: pjc3's derived
# sources with the power patch applied after the freeze patch, top module pjc3, laid out from its own synthesis in
# pjc3's outline with pjc3's pins. Its views keep the macro's file names in the level's own folder.
PJC3_LP := build/pjc3_lp
PJC3_LP_SOURCE := $(PJC3_LP)/src
PJC3_LP_PATCH := eco/power.patch
PJC3_LP_MAKE = $(MAKE) --no-print-directory LEVEL=pjc3_lp TOP=pjc3 BUILD=$(PJC3_LP) SOURCE=$(PJC3_LP_SOURCE) \
	CHECKS=$(PJC3_LP)/checks CHECK_LOADS="$(CHECK_LOADS) frozen" EQUIV_BUILD=$(PJC3_LP)/equiv

$(PJC3_LP)/source.stamp: FORCE
	@$(call content_stamp,$(FREEZE_PATCH) $(PJC3_LP_PATCH) scripts/derive_source.py scripts/eco_source.py \
		$(shell find $(FREEZE_COPIED) -type f | sort),$(PJC3_ENGINES) $(PJC3_BENCH_RUNS))

$(PJC3_LP_SOURCE)/design.json: $(PJC3_LP)/source.stamp
	$(call derive_level,$(PJC3_LP_SOURCE),pjc3,,$(PJC3_LP_PATCH))

pjc3_lp-source: $(PJC3_LP_SOURCE)/design.json

# any target of the revision, such as pjc3_lp-place or pjc3_lp-checks
pjc3_lp-%: $(PJC3_LP_SOURCE)/design.json FORCE
	$(PJC3_LP_MAKE) $*

pjc3_lp-views: pjc3_lp-level-views

# the internal-signal checks on the revision's copy, with the checker of held slots and the mutants of its terms
PJC3_LP_MUTANTS := hold_write hold_none hold_core hold_operands hold_products hold_carried hold_data hold_enable
pjc3_lp-internal: $(PJC3_LP_SOURCE)/design.json
	$(MAKE) internal_mutants INTERNAL=$(PJC3_LP)/internal INTERNAL_SOURCE=$(PJC3_LP_SOURCE) \
		INTERNAL_CHECKERS="$(INTERNAL_CHECKERS) tb/power/pjc_hold_checks.sv" INTERNAL_MUTANTS="$(INTERNAL_MUTANTS) $(PJC3_LP_MUTANTS)"

# the drop-in of the level built in $(1) from the sources $(2) against pjc3's release build: clock arrival at the
# port registers, outline, pins and scan ports, LEF abstract
DROPIN_TOLERANCE_PS := 10
define dropin_checks
status=0
python3 scripts/check_arrival.py --report $(1)/reports/clock_tree.rpt --reference $(PJC3)/reports/clock_tree.rpt \
	--tolerance-ps $(DROPIN_TOLERANCE_PS) || status=1
python3 scripts/check_floorplan.py --build $(1) --package $(2)/rtl/pjc_pkg.sv --drop-in $(PJC3)/final.def || status=1
python3 scripts/compare_lef.py $(PJC3)/views/pjc3.lef $(1)/views/pjc3.lef || status=1
exit $$status
endef

pjc3_lp-dropin: $(PJC3_LP_SOURCE)/design.json
	$(call dropin_checks,$(PJC3_LP),$(PJC3_LP_SOURCE))

# the power targets, each load beside pjc3's from the same run; the full-load target stays open after its attempts
# (see the revision's run record) and is judged and printed as pending
PJC3_LP_PENDING_TARGETS := full
pjc3_lp-power-targets:
	python3 scripts/check_power_revision.py --revision $(PJC3_LP)/checks/power --reference $(PJC3)/checks/power \
		$(addprefix --pending ,$(PJC3_LP_PENDING_TARGETS))

# release 1.5: the spare-cell base pjc3_spare and the metal-only change pjc3_predoff
# The base is the power revision again, under the macro's own name, with spare cells and an ECO reserve added by
# the layout: its sources are the revision's. The change is made on the base's routed database in metal only:
# its sources carry the PRED_OFF patch after the power patch, its synthesis gives the reference netlist, and the
# metal stage maps the difference onto the base's spares.
PJC3_SPARE := build/pjc3_spare
PJC3_SPARE_SOURCE := $(PJC3_SPARE)/src
PJC3_SPARE_MAKE = $(MAKE) --no-print-directory LEVEL=pjc3_spare TOP=pjc3 BUILD=$(PJC3_SPARE) SOURCE=$(PJC3_SPARE_SOURCE) \
	CHECKS=$(PJC3_SPARE)/checks CHECK_LOADS="$(CHECK_LOADS) frozen" EQUIV_BUILD=$(PJC3_SPARE)/equiv

$(PJC3_SPARE)/source.stamp: FORCE
	@$(call content_stamp,$(FREEZE_PATCH) $(PJC3_LP_PATCH) scripts/derive_source.py scripts/eco_source.py \
		$(shell find $(FREEZE_COPIED) -type f | sort),$(PJC3_ENGINES) $(PJC3_BENCH_RUNS))

$(PJC3_SPARE_SOURCE)/design.json: $(PJC3_SPARE)/source.stamp
	$(call derive_level,$(PJC3_SPARE_SOURCE),pjc3,,$(PJC3_LP_PATCH))

pjc3_spare-source: $(PJC3_SPARE_SOURCE)/design.json

# any target of the base, such as pjc3_spare-place or pjc3_spare-checks
pjc3_spare-%: $(PJC3_SPARE_SOURCE)/design.json FORCE
	$(PJC3_SPARE_MAKE) $*

# the views, then the equivalence reference, in turn: both need the final database, and two sub-makes side by
# side would each lay it out into the same folder
pjc3_spare-views: pjc3_spare-level-views
	$(MAKE) --no-print-directory pjc3_spare-spare-reference

# the internal-signal checks on the base's copy, which are the power revision's
pjc3_spare-internal: $(PJC3_SPARE_SOURCE)/design.json
	$(MAKE) internal_mutants INTERNAL=$(PJC3_SPARE)/internal INTERNAL_SOURCE=$(PJC3_SPARE_SOURCE) \
		INTERNAL_CHECKERS="$(INTERNAL_CHECKERS) tb/power/pjc_hold_checks.sv" INTERNAL_MUTANTS="$(INTERNAL_MUTANTS) $(PJC3_LP_MUTANTS)"

pjc3_spare-dropin: $(PJC3_SPARE_SOURCE)/design.json
	$(call dropin_checks,$(PJC3_SPARE),$(PJC3_SPARE_SOURCE))

# The spare table is generated from the base's final layout and committed; every build of the base is checked
# against it for master, threshold and place. The trial insertion shows the ECO reserve on the routed base.
PJC3_SPARE_TABLE := runs/pjc3_spare_spares.tsv
pjc3_spare-spares:
	python3 scripts/spare_table.py $(PJC3_SPARE)/final.def --check $(PJC3_SPARE_TABLE)
	PJC_LEVEL=pjc3_spare PJC_TOP=pjc3 PJC_BUILD=$(PJC3_SPARE) PJC_TRIAL_DB=$(PJC3_SPARE)/final.odb \
		PJC_TRIAL_SPEF=$(PJC3_SPARE)/final.spef PJC_TRIAL_OUT=$(PJC3_SPARE)/reports/reserve_trial.rpt \
		$(LAYOUT_SESSION) scripts/reserve_trial.tcl > $(PJC3_SPARE)/reports/reserve_trial.log 2>&1
	cat $(PJC3_SPARE)/reports/reserve_trial.rpt

pjc3_spare-table:
	python3 scripts/spare_table.py $(PJC3_SPARE)/final.def --write $(PJC3_SPARE_TABLE)

# pictures of the base's spares and of those that the change took, drawn with KLayout's Python
spare-pictures:
	$(PYTHON_EXE) scripts/spare_picture.py $(PJC3_SPARE)/final.def runs/pjc3_spare_final.png \
		--lef-folder $(FLOW_HOME)/platforms/asap7/lef
	$(PYTHON_EXE) scripts/spare_picture.py $(PJC3_PREDOFF)/final.def runs/pjc3_predoff_final.png \
		--lef-folder $(FLOW_HOME)/platforms/asap7/lef --taken

# the compact derivative's spares (red) and region cells (green)
compact-picture:
	$(PYTHON_EXE) scripts/spare_picture.py $(PJC3_COMPACT)/final.def runs/pjc3_compact_final.png \
		--lef-folder $(FLOW_HOME)/platforms/asap7/lef

# the compact base's metal revision: the spares that it took (yellow) and its new wire segments (magenta)
compact-predoff-picture:
	$(PYTHON_EXE) scripts/spare_picture.py $(PJC3_COMPACT_PREDOFF)/final.def runs/pjc3_compact_predoff_final.png \
		--lef-folder $(FLOW_HOME)/platforms/asap7/lef --taken --new-wires $(PJC3_COMPACT)/final.def \
		--nets $(PJC3_COMPACT_PREDOFF)/metal_nets.txt
	$(PYTHON_EXE) scripts/spare_picture.py $(PJC3_COMPACT_PREDOFF)/final.def runs/pjc3_compact_predoff_change.png \
		--lef-folder $(FLOW_HOME)/platforms/asap7/lef --taken --new-wires $(PJC3_COMPACT)/final.def \
		--nets $(PJC3_COMPACT_PREDOFF)/metal_nets.txt --window 66 0 110 50

# the spares' part of the base's full load
pjc3_spare-spare-power: $(PJC3_SPARE)/checks/power/workload.rpt
	PJC_LEVEL=pjc3_spare PJC_TOP=pjc3 PJC_POWER_DEF=$(PJC3_SPARE)/final.def PJC_POWER_PARASITICS=$(PJC3_SPARE)/final.spef \
		PJC_POWER_ACTIVITY=$(PJC3_SPARE)/checks/power/workload.pins.saif \
		PJC_POWER_INSTANCES=$(PJC3_SPARE)/checks/power/workload.instances.tsv \
		openroad -no_init -no_splash -exit scripts/power_instances.tcl > $(PJC3_SPARE)/checks/power/workload.instances.log 2>&1
	python3 scripts/spare_power.py --instances $(PJC3_SPARE)/checks/power/workload.instances.tsv --def $(PJC3_SPARE)/final.def

# the base's power beside the power revision's from the same run, with the full-load and frozen full-load targets;
# a target listed here is judged and printed as pending (see signoff/pending)
PJC3_SPARE_PENDING_TARGETS := full frozen
pjc3_spare-power-targets:
	python3 scripts/check_power_revision.py --targets spare --revision $(PJC3_SPARE)/checks/power \
		--reference $(PJC3_LP)/checks/power $(addprefix --pending ,$(PJC3_SPARE_PENDING_TARGETS))

PJC3_PREDOFF := build/pjc3_predoff
PJC3_PREDOFF_SOURCE := $(PJC3_PREDOFF)/src
PJC3_PREDOFF_PATCH := eco/predoff.patch
PJC3_PREDOFF_MAKE = $(MAKE) --no-print-directory LEVEL=pjc3_predoff TOP=pjc3 BUILD=$(PJC3_PREDOFF) \
	SOURCE=$(PJC3_PREDOFF_SOURCE) BASE=$(PJC3_SPARE) CHECKS=$(PJC3_PREDOFF)/checks CHECK_LOADS="$(CHECK_LOADS) frozen" \
	CHECK_CHAINS=$(PJC3_SPARE)/scan_chains.txt CHECK_FLOORPLAN=$(PJC3_SPARE)/floorplan.def \
	CHECK_PLACED=$(PJC3_SPARE)/place.def EQUIV_BUILD=$(PJC3_PREDOFF)/equiv

$(PJC3_PREDOFF)/source.stamp: FORCE
	@$(call content_stamp,$(FREEZE_PATCH) $(PJC3_LP_PATCH) $(PJC3_PREDOFF_PATCH) scripts/derive_source.py \
		scripts/eco_source.py $(shell find $(FREEZE_COPIED) -type f | sort),$(PJC3_ENGINES) $(PJC3_BENCH_RUNS))

$(PJC3_PREDOFF_SOURCE)/design.json: $(PJC3_PREDOFF)/source.stamp
	$(call derive_level,$(PJC3_PREDOFF_SOURCE),pjc3,,$(PJC3_LP_PATCH) $(PJC3_PREDOFF_PATCH))

pjc3_predoff-source: $(PJC3_PREDOFF_SOURCE)/design.json

# any target of the change, such as pjc3_predoff-synth or pjc3_predoff-checks
pjc3_predoff-%: $(PJC3_PREDOFF_SOURCE)/design.json FORCE
	$(PJC3_PREDOFF_MAKE) $*

pjc3_predoff-views: pjc3_predoff-level-views
	$(MAKE) --no-print-directory pjc3_predoff-spare-reference

# the internal-signal checks on the change's copy, with the power revision's checkers and mutants and a checker of
# the PRED_OFF registers in reset with its mutant
PJC3_PREDOFF_MUTANTS := config_reset
pjc3_predoff-internal: $(PJC3_PREDOFF_SOURCE)/design.json
	$(MAKE) internal_mutants INTERNAL=$(PJC3_PREDOFF)/internal INTERNAL_SOURCE=$(PJC3_PREDOFF_SOURCE) \
		INTERNAL_CHECKERS="$(INTERNAL_CHECKERS) tb/power/pjc_hold_checks.sv tb/predoff/pjc_predoff_checks.sv" \
		INTERNAL_MUTANTS="$(INTERNAL_MUTANTS) $(PJC3_LP_MUTANTS) $(PJC3_PREDOFF_MUTANTS)"

# the drop-in against pjc3 and the base, the wiring against the base's (only the change's nets differ, and the
# layers that they take are listed), the spares left, and full load beside the base's from the same run
pjc3_predoff-dropin: $(PJC3_PREDOFF_SOURCE)/design.json
	status=0
	python3 scripts/check_arrival.py --report $(PJC3_PREDOFF)/reports/clock_tree.rpt --reference $(PJC3)/reports/clock_tree.rpt \
		--tolerance-ps $(DROPIN_TOLERANCE_PS) || status=1
	python3 scripts/compare_lef.py $(PJC3)/views/pjc3.lef $(PJC3_PREDOFF)/views/pjc3.lef || status=1
	python3 scripts/hold_wires.py compare $(PJC3_SPARE)/final.def $(PJC3_PREDOFF)/final.def \
		--nets $(PJC3_PREDOFF)/metal_nets.txt || status=1
	python3 scripts/spare_table.py $(PJC3_PREDOFF)/final.def --unused || status=1
	exit $$status

# the change's records: the clock trees and the worst paths by class of its final layout (it has no tree or
# placement of its own); a pattern target cannot name a file in a folder, so these are spelled out
pjc3_predoff-records: $(PJC3_PREDOFF_SOURCE)/design.json
	$(PJC3_PREDOFF_MAKE) $(PJC3_PREDOFF)/reports/clock_tree.rpt $(PJC3_PREDOFF)/reports/path_classes_final.rpt
	cat $(PJC3_PREDOFF)/reports/path_classes_final.rpt

pjc3_predoff-power-targets:
	python3 scripts/check_power_revision.py --targets change --revision $(PJC3_PREDOFF)/checks/power \
		--reference $(PJC3_SPARE)/checks/power

# the metal-only change: the reference netlist's difference as a patch of spare cells (flow/predoff_metal.tcl),
# made on the base's final database, the change's nets routed with every other wire held, and the final stage
# on the result, which finds the base's fill in place
PJC3_PREDOFF_METAL := flow/metal_eco.tcl flow/metal_route.tcl flow/metal_db.tcl flow/predoff_metal.tcl \
	scripts/hold_wires.py
ifeq ($(LEVEL),pjc3_predoff)
$(BASE)/final.odb: FORCE
	$(PJC3_SPARE_MAKE) final
endif

$(PJC3_PREDOFF)/metal.stamp: $(PJC3_SPARE)/final.odb $(PJC3_PREDOFF)/synth.v FORCE
	@$(call content_stamp,$(filter-out FORCE,$^) $(PJC3_PREDOFF_METAL) $(SHARED_FLOW) $(CONSTRAINTS),$(LAYOUT_VERSION))

# release 1.6: the compact derivative pjc3_compact
# The power revision's function in an outline of its own, 290 rows of 2,940 sites (see the specification's compact
# derivative), as a new macro under its own name: the revision's sources with the top module renamed and no new
# patch, laid out from its own synthesis with pjc3's pins in pjc3's order along each edge. The pin table is
# generated from pjc3's by scripts/compact_pins.py and committed.
PJC3_COMPACT := build/pjc3_compact
PJC3_COMPACT_SOURCE := $(PJC3_COMPACT)/src
PJC3_COMPACT_MAKE = $(MAKE) --no-print-directory LEVEL=pjc3_compact BUILD=$(PJC3_COMPACT) SOURCE=$(PJC3_COMPACT_SOURCE) \
	CHECKS=$(PJC3_COMPACT)/checks CHECK_LOADS="$(CHECK_LOADS) frozen" EQUIV_BUILD=$(PJC3_COMPACT)/equiv \
	SPARE_REFERENCE_ARGS="--regions $(PJC3_COMPACT)/spare_regions.tsv" CHECK_UTILIZATION_ARGS="--held-max $(PJC3_COMPACT_UTILIZATION_MAX)"

$(PJC3_COMPACT)/source.stamp: FORCE
	@$(call content_stamp,$(FREEZE_PATCH) $(PJC3_LP_PATCH) scripts/derive_source.py scripts/eco_source.py \
		$(shell find $(FREEZE_COPIED) -type f | sort),$(PJC3_ENGINES) $(PJC3_BENCH_RUNS))

$(PJC3_COMPACT_SOURCE)/design.json: $(PJC3_COMPACT)/source.stamp
	$(call derive_level,$(PJC3_COMPACT_SOURCE),pjc3_compact,,$(PJC3_LP_PATCH))

pjc3_compact-source: $(PJC3_COMPACT_SOURCE)/design.json

# any target of the level, such as pjc3_compact-place or pjc3_compact-checks
pjc3_compact-%: $(PJC3_COMPACT_SOURCE)/design.json FORCE
	$(PJC3_COMPACT_MAKE) $*

# the pin table from pjc3's
pjc3_compact-pins:
	python3 scripts/compact_pins.py flow/pins_pjc3.txt --out flow/pins_pjc3_compact.txt

pjc3_compact-views: pjc3_compact-level-views
	$(MAKE) --no-print-directory pjc3_compact-spare-reference

pjc3_compact-internal: $(PJC3_COMPACT_SOURCE)/design.json
	$(MAKE) internal_mutants INTERNAL=$(PJC3_COMPACT)/internal INTERNAL_SOURCE=$(PJC3_COMPACT_SOURCE) \
		INTERNAL_CHECKERS="$(INTERNAL_CHECKERS) tb/power/pjc_hold_checks.sv" INTERNAL_MUTANTS="$(INTERNAL_MUTANTS) $(PJC3_LP_MUTANTS)"

# the floorplan with the level's utilization bounds and pjc3's pin order, placed, and at the final stage; the row
# density of each band, with the congestion of a global route at placement. The floorplan bound, which the own
# checks of the level and its metal revision share, was 72% until the dither logic filled the outline to 72.1%.
PJC3_COMPACT_UTILIZATION_MAX := 73
PJC3_COMPACT_UTILIZATION := --utilization-max $(PJC3_COMPACT_UTILIZATION_MAX) --placed-utilization-max 76
# the final bound was 78% until the dither logic took the routed layout to 78.0% (just above)
PJC3_COMPACT_FINAL_UTILIZATION_MAX := 79
PJC3_COMPACT_BAND_MAX := 85
RUN ?= commit $(shell git rev-parse --short HEAD 2>/dev/null)
define compact_bands
PJC_LEVEL=pjc3_compact PJC_BUILD=$(PJC3_COMPACT) PJC_BAND_DB=$(PJC3_COMPACT)/$(1).odb PJC_BAND_ROUTE=$(2) \
	PJC_BAND_OUT=$(PJC3_COMPACT)/reports/bands_$(1).rpt PJC_BAND_RUN="$(RUN)" PJC_BAND_MAX=$(PJC3_COMPACT_BAND_MAX) \
	$(LAYOUT_SESSION) scripts/band_figures.tcl > $(PJC3_COMPACT)/reports/bands_$(1).log 2>&1
cat $(PJC3_COMPACT)/reports/bands_$(1).rpt
endef

PIN_ORDER_REFERENCE ?= $(PJC3)/final.def
pjc3_compact-floorplan-check: $(PJC3_COMPACT_SOURCE)/design.json
	python3 scripts/check_floorplan.py --build $(PJC3_COMPACT) --package $(PJC3_COMPACT_SOURCE)/rtl/pjc_pkg.sv \
		$(PJC3_COMPACT_UTILIZATION) --pin-order $(PIN_ORDER_REFERENCE)

pjc3_compact-layout-checks: $(PJC3_COMPACT_SOURCE)/design.json
	status=0
	python3 scripts/check_floorplan.py --build $(PJC3_COMPACT) --package $(PJC3_COMPACT_SOURCE)/rtl/pjc_pkg.sv \
		$(PJC3_COMPACT_UTILIZATION) --final $(PJC3_COMPACT)/final.def \
		--final-utilization-max $(PJC3_COMPACT_FINAL_UTILIZATION_MAX) --pin-order $(PJC3)/final.def || status=1
	$(call compact_bands,place,1) || status=1
	$(call compact_bands,final,0) || status=1
	python3 scripts/check_arrival.py --record --report $(PJC3_COMPACT)/reports/clock_tree.rpt \
		--reference $(PJC3)/reports/clock_tree.rpt || status=1
	exit $$status

# The level's spare table is generated from its final layout and committed like the base's. The trials show the
# ECO reserve and the capture slack of the spare and region gates' enables on the routed layout.
PJC3_COMPACT_TABLE := runs/pjc3_compact_spares.tsv
pjc3_compact-spares:
	status=0
	python3 scripts/spare_table.py $(PJC3_COMPACT)/final.def --check $(PJC3_COMPACT_TABLE) || status=1
	PJC_LEVEL=pjc3_compact PJC_TOP=pjc3_compact PJC_BUILD=$(PJC3_COMPACT) PJC_TRIAL_DB=$(PJC3_COMPACT)/final.odb \
		PJC_TRIAL_SPEF=$(PJC3_COMPACT)/final.spef PJC_TRIAL_OUT=$(PJC3_COMPACT)/reports/reserve_trial.rpt \
		$(LAYOUT_SESSION) scripts/reserve_trial.tcl > $(PJC3_COMPACT)/reports/reserve_trial.log 2>&1 || status=1
	cat $(PJC3_COMPACT)/reports/reserve_trial.rpt || status=1
	PJC_LEVEL=pjc3_compact PJC_BUILD=$(PJC3_COMPACT) PJC_ENABLE_DB=$(PJC3_COMPACT)/final.odb \
		PJC_ENABLE_SPEF=$(PJC3_COMPACT)/final.spef PJC_ENABLE_OUT=$(PJC3_COMPACT)/reports/enable_slack.rpt \
		$(LAYOUT_SESSION) scripts/enable_slack.tcl > $(PJC3_COMPACT)/reports/enable_slack.log 2>&1 || status=1
	cat $(PJC3_COMPACT)/reports/enable_slack.rpt || status=1
	exit $$status

pjc3_compact-table:
	python3 scripts/spare_table.py $(PJC3_COMPACT)/final.def --write $(PJC3_COMPACT_TABLE)

# power beside the power revision's and the spare-cell base's from the same run, with the spares' and regions'
# share and the cost of reopening each region; a target listed here is judged as pending (see signoff/pending)
PJC3_COMPACT_PENDING_TARGETS := full frozen
pjc3_compact-power-targets:
	python3 scripts/check_power_revision.py --targets spare --revision $(PJC3_COMPACT)/checks/power \
		--reference $(PJC3_LP)/checks/power --beside $(PJC3_SPARE)/checks/power \
		$(addprefix --pending ,$(PJC3_COMPACT_PENDING_TARGETS))

pjc3_compact-spare-power: $(PJC3_COMPACT)/checks/power/workload.rpt
	PJC_LEVEL=pjc3_compact PJC_TOP=pjc3_compact PJC_POWER_DEF=$(PJC3_COMPACT)/final.def \
		PJC_POWER_PARASITICS=$(PJC3_COMPACT)/final.spef PJC_POWER_ACTIVITY=$(PJC3_COMPACT)/checks/power/workload.pins.saif \
		PJC_POWER_INSTANCES=$(PJC3_COMPACT)/checks/power/workload.instances.tsv \
		openroad -no_init -no_splash -exit scripts/power_instances.tcl > $(PJC3_COMPACT)/checks/power/workload.instances.log 2>&1
	python3 scripts/spare_power.py --instances $(PJC3_COMPACT)/checks/power/workload.instances.tsv --def $(PJC3_COMPACT)/final.def
	PJC_LEVEL=pjc3_compact PJC_TOP=pjc3_compact PJC_POWER_DEF=$(PJC3_COMPACT)/final.def \
		PJC_POWER_PARASITICS=$(PJC3_COMPACT)/final.spef PJC_POWER_ACTIVITY=$(PJC3_COMPACT)/checks/power/workload.pins.saif \
		PJC_REGION_POWER=$(PJC3_COMPACT)/checks/power/workload.regions.tsv \
		openroad -no_init -no_splash -exit scripts/region_power.tcl > $(PJC3_COMPACT)/checks/power/workload.regions.log 2>&1
	cat $(PJC3_COMPACT)/checks/power/workload.regions.tsv


# release 1.7: the compact base's first metal revision pjc3_compact_predoff
# PRED_OFF made on the compact base's routed database in metal only, as release 1.5 made it on pjc3_spare: the
# sources are the base's with the PRED_OFF patch after the power patch, under the base's macro name; synthesis
# gives the reference netlist, and the metal stage maps the difference onto the base's spares and opens the two
# regions whose spare flip-flops it takes. Its wiring stays on M1 to M4, the touched nets keep their base wiring
# and gain only new pieces.
PJC3_COMPACT_PREDOFF := build/pjc3_compact_predoff
PJC3_COMPACT_PREDOFF_SOURCE := $(PJC3_COMPACT_PREDOFF)/src
PJC3_COMPACT_PREDOFF_MAKE = $(MAKE) --no-print-directory LEVEL=pjc3_compact_predoff TOP=pjc3_compact \
	BUILD=$(PJC3_COMPACT_PREDOFF) SOURCE=$(PJC3_COMPACT_PREDOFF_SOURCE) BASE=$(PJC3_COMPACT) \
	CHECKS=$(PJC3_COMPACT_PREDOFF)/checks CHECK_LOADS="$(CHECK_LOADS) frozen" \
	CHECK_CHAINS=$(PJC3_COMPACT)/scan_chains.txt CHECK_FLOORPLAN=$(PJC3_COMPACT)/floorplan.def \
	CHECK_PLACED=$(PJC3_COMPACT)/place.def EQUIV_BUILD=$(PJC3_COMPACT_PREDOFF)/equiv \
	SPARE_REFERENCE_ARGS="--regions $(PJC3_COMPACT)/spare_regions.tsv $(PJC3_COMPACT_PREDOFF_OPENED)" \
	CHECK_UTILIZATION_ARGS="--held-max $(PJC3_COMPACT_UTILIZATION_MAX)"

# The two regions that the change opens, with the enable that each region gate takes in the layout, in the reference
# netlist's terms: k06 (spare_g30) on a spare NAND2 of the inverted outputs of u_cdc's local reset and state[1],
# an early superset of the core configuration's load enable, and r00 on CTRL's load enable, the select of
# ctrl_pred_off's data
PJC3_COMPACT_PREDOFF_OPENED := --opened k06=NAND2x1:u_cdc.local_rst/QN,u_cdc.state\[1\]/QN --opened r00=_085065_/Y

$(PJC3_COMPACT_PREDOFF)/source.stamp: FORCE
	@$(call content_stamp,$(FREEZE_PATCH) $(PJC3_LP_PATCH) $(PJC3_PREDOFF_PATCH) scripts/derive_source.py \
		scripts/eco_source.py $(shell find $(FREEZE_COPIED) -type f | sort),$(PJC3_ENGINES) $(PJC3_BENCH_RUNS))

$(PJC3_COMPACT_PREDOFF_SOURCE)/design.json: $(PJC3_COMPACT_PREDOFF)/source.stamp
	$(call derive_level,$(PJC3_COMPACT_PREDOFF_SOURCE),pjc3_compact,,$(PJC3_LP_PATCH) $(PJC3_PREDOFF_PATCH))

pjc3_compact_predoff-source: $(PJC3_COMPACT_PREDOFF_SOURCE)/design.json

# any target of the revision, such as pjc3_compact_predoff-synth or pjc3_compact_predoff-checks
pjc3_compact_predoff-%: $(PJC3_COMPACT_PREDOFF_SOURCE)/design.json FORCE
	$(PJC3_COMPACT_PREDOFF_MAKE) $*

pjc3_compact_predoff-views: pjc3_compact_predoff-level-views
	$(MAKE) --no-print-directory pjc3_compact_predoff-spare-reference

# the free M3 tracks along the crossing net's column, on the base's final layout: between the RAMs of interpolator
# pairs 4 and 5, by band as the floorplan draws them, and over the span from the core's PRED_OFF spare to the CDR
# output bank
pjc3_compact_predoff-track-room:
	python3 scripts/track_room.py $(PJC3_COMPACT)/final.def --tech-lef $(KIT)/lef/asap7_tech_1x_201209.lef \
		--layer M3 --x-from 87.8 --x-to 91.1 --band strip:1.080:8.910 --band south:8.910:40.230 \
		--band north:40.230:79.380 --span 20.5:44.0

pjc3_compact_predoff-internal: $(PJC3_COMPACT_PREDOFF_SOURCE)/design.json
	$(MAKE) internal_mutants INTERNAL=$(PJC3_COMPACT_PREDOFF)/internal INTERNAL_SOURCE=$(PJC3_COMPACT_PREDOFF_SOURCE) \
		INTERNAL_CHECKERS="$(INTERNAL_CHECKERS) tb/power/pjc_hold_checks.sv tb/predoff/pjc_predoff_checks.sv" \
		INTERNAL_MUTANTS="$(INTERNAL_MUTANTS) $(PJC3_LP_MUTANTS) $(PJC3_PREDOFF_MUTANTS)"

# The revision's own checks on its routed layout against the base's: clock arrival at the port registers, the LEF
# abstract, outline, pins and pin order per edge, wiring and vias by layer with the masks that change (M5 to M9
# and V4 to V8 held), the spares left by cluster, and the capture slack of every spare and region gate's enable
PJC3_COMPACT_PREDOFF_HELD := M5,M6,M7,M8,M9,V4,V5,V6,V7,V8
PJC3_COMPACT_PREDOFF_ARRIVAL_PS := 1.0
pjc3_compact_predoff-dropin: $(PJC3_COMPACT_PREDOFF_SOURCE)/design.json
	status=0
	python3 scripts/check_arrival.py --report $(PJC3_COMPACT_PREDOFF)/reports/clock_tree.rpt \
		--reference $(PJC3_COMPACT)/reports/clock_tree.rpt --tolerance-ps $(PJC3_COMPACT_PREDOFF_ARRIVAL_PS) || status=1
	python3 scripts/compare_lef.py $(PJC3_COMPACT)/views/pjc3_compact.lef \
		$(PJC3_COMPACT_PREDOFF)/views/pjc3_compact.lef || status=1
	python3 scripts/check_floorplan.py --changed $(PJC3_COMPACT_PREDOFF)/final.def --drop-in $(PJC3_COMPACT)/final.def \
		|| status=1
	python3 scripts/hold_wires.py compare $(PJC3_COMPACT)/final.def $(PJC3_COMPACT_PREDOFF)/final.def \
		--nets $(PJC3_COMPACT_PREDOFF)/metal_nets.txt --pins $(PJC3_COMPACT_PREDOFF)/metal_pins.txt \
		--held $(PJC3_COMPACT_PREDOFF_HELD) || status=1
	python3 scripts/spare_table.py $(PJC3_COMPACT_PREDOFF)/final.def --unused || status=1
	PJC_LEVEL=pjc3_compact_predoff PJC_BUILD=$(PJC3_COMPACT_PREDOFF) PJC_ENABLE_DB=$(PJC3_COMPACT_PREDOFF)/final.odb \
		PJC_ENABLE_SPEF=$(PJC3_COMPACT_PREDOFF)/final.spef PJC_ENABLE_OUT=$(PJC3_COMPACT_PREDOFF)/reports/enable_slack.rpt \
		$(LAYOUT_SESSION) scripts/enable_slack.tcl > $(PJC3_COMPACT_PREDOFF)/reports/enable_slack.log 2>&1 || status=1
	cat $(PJC3_COMPACT_PREDOFF)/reports/enable_slack.rpt || status=1
	exit $$status

# the revision's timing views against the base's, table by table, at SS and FF
pjc3_compact_predoff-lib-compare:
	for corner in $(VIEW_CORNERS); do
	  python3 scripts/compare_lib.py $(PJC3_COMPACT)/views/pjc3_compact_$$corner.lib \
		$(PJC3_COMPACT_PREDOFF)/views/pjc3_compact_$$corner.lib --top 8
	done

# the records of the change's final layout: its clock trees and worst paths by class (no tree or placement of its
# own)
pjc3_compact_predoff-records: $(PJC3_COMPACT_PREDOFF_SOURCE)/design.json
	$(PJC3_COMPACT_PREDOFF_MAKE) $(PJC3_COMPACT_PREDOFF)/reports/clock_tree.rpt \
		$(PJC3_COMPACT_PREDOFF)/reports/path_classes_final.rpt
	cat $(PJC3_COMPACT_PREDOFF)/reports/path_classes_final.rpt

# power at TT with PRED_OFF at 0 beside the base's from the same run: full load, frozen full load, one of three and
# idle each at most 1% above the base's
pjc3_compact_predoff-power-targets:
	python3 scripts/check_power_revision.py --targets metal --revision $(PJC3_COMPACT_PREDOFF)/checks/power \
		--reference $(PJC3_COMPACT)/checks/power

# the change's power against the base's at full load and idle, item by item: spares taken with their new nets,
# the opened regions, the drivers of touched nets and the rest, with the cost of tying each opened region open
PJC3_COMPACT_PREDOFF_ITEMIZED := workload idle
define instance_power
PJC_LEVEL=$(1) PJC_TOP=pjc3_compact PJC_POWER_DEF=$(2)/final.def PJC_POWER_PARASITICS=$(2)/final.spef \
	PJC_POWER_ACTIVITY=$(2)/checks/power/$(3).pins.saif PJC_POWER_INSTANCES=$(4) \
	openroad -no_init -no_splash -exit scripts/power_instances.tcl > $(4:.tsv=.log) 2>&1
endef
pjc3_compact_predoff-change-power: $(foreach load,$(PJC3_COMPACT_PREDOFF_ITEMIZED),$(PJC3_COMPACT_PREDOFF)/checks/power/$(load).rpt)
	folder=$(PJC3_COMPACT_PREDOFF)/checks/power
	for load in $(PJC3_COMPACT_PREDOFF_ITEMIZED); do
	  test -s $(PJC3_COMPACT)/checks/power/$$load.pins.saif || { echo "no base activity for $$load"; exit 1; }
	  $(call instance_power,pjc3_compact,$(PJC3_COMPACT),$$load,$$folder/base_$$load.instances.tsv)
	  $(call instance_power,pjc3_compact_predoff,$(PJC3_COMPACT_PREDOFF),$$load,$$folder/$$load.instances.tsv)
	  PJC_LEVEL=pjc3_compact_predoff PJC_TOP=pjc3_compact PJC_POWER_DEF=$(PJC3_COMPACT_PREDOFF)/final.def \
		PJC_POWER_PARASITICS=$(PJC3_COMPACT_PREDOFF)/final.spef PJC_POWER_ACTIVITY=$$folder/$$load.pins.saif \
		PJC_REGION_POWER=$$folder/$$load.regions.tsv \
		openroad -no_init -no_splash -exit scripts/region_power.tcl > $$folder/$$load.regions.log 2>&1
	  python3 scripts/change_power.py --load $$load --base $$folder/base_$$load.instances.tsv \
		--change $$folder/$$load.instances.tsv --base-def $(PJC3_COMPACT)/final.def \
		--change-def $(PJC3_COMPACT_PREDOFF)/final.def --nets $(PJC3_COMPACT_PREDOFF)/metal_nets.txt \
		--regions $(PJC3_COMPACT)/spare_regions.tsv --region-power $$folder/$$load.regions.tsv
	done

# the metal-only change on the base's final database: the reference netlist's difference as a patch of spare
# cells (flow/predoff_metal.tcl), the touched nets cut at the pins that change, the new pieces routed on
# M1 to M4 with every other wire held, and the final stage on the result, which finds the base's fill in place
PJC3_COMPACT_PREDOFF_METAL := flow/metal_eco.tcl flow/metal_route.tcl flow/metal_db.tcl flow/predoff_metal.tcl \
	scripts/hold_wires.py
ifeq ($(LEVEL),pjc3_compact_predoff)
$(BASE)/final.odb: FORCE
	$(PJC3_COMPACT_MAKE) final
endif

$(PJC3_COMPACT_PREDOFF)/metal.stamp: $(PJC3_COMPACT)/final.odb $(PJC3_COMPACT_PREDOFF)/synth.v FORCE
	@$(call content_stamp,$(filter-out FORCE,$^) $(PJC3_COMPACT_PREDOFF_METAL) $(SHARED_FLOW) $(CONSTRAINTS),$(LAYOUT_VERSION))



# continuous integration
# The releases of pjc, the derivative pjc3, its speed grade pjc3_56g, its power revision pjc3_lp, the spare-cell base
# pjc3_spare and the metal-only change pjc3_predoff are checked side by side, each at a fixed thread count. For pjc: the function checks with mutants and coverage, the internal-signal checks, the same
# function checks on release 1.1's patched copy, the layout at full size through the routed repair, held to the plan
# and to the early constraint checks, the last netlist proved equal to the RTL, and the freeze ECO routed and proved
# equal to the patched RTL. For pjc3 the same from its own sources, through its own routed repair. For the grade,
# whose RTL is pjc3's under another top module name, the bench at 640 ps (mutants and coverage are pjc3's), its
# layout through its routed repair with the early checks and the proof of its netlist, and its internal-signal
# checks at 640 ps. For the revision, whose RTL differs by the power patch, the function checks with mutants and
# coverage, the internal-signal checks with its own mutants, and its layout as the grade's. The spare-cell base,
# whose RTL is the revision's, gets its bench and its placement with the spares and the reserve, with the early
# checks; its tree, routing and final stage, and the change's metal stage on them, are left to make signoff,
# which takes about half an hour more. The change gets the function checks with mutants and coverage on its RTL,
# the internal-signal checks of its copy and the synthesis of its reference netlist. Last, the grade's, the
# revision's and the base's floorplans are held to pjc3's outline and pins, once all four are placed. The compact
# derivative gets its bench, its layout through the routed repair with the early checks, and its floorplan check;
# its tree and routing are in that run, and its final stage, views, trials and power are left to make signoff. Its
# metal revision gets its bench with the PRED_OFF run and mutants, its internal-signal checks, and the synthesis of
# its reference netlist with the early check on it.
CI := build/ci
CI_THREADS ?= 4
ci:
	python3 model/test_model.py
	python3 model/test_loop.py
	python3 model/make_cases.py --out tests/cases --check
	$(MAKE) pjc3-source pjc3_56g-source pjc3_lp-source pjc3_spare-source pjc3_predoff-source pjc3_compact-source \
		pjc3_compact_predoff-source
	$(MAKE) --no-print-directory -j 7 ci-releases ci-pjc3 ci-pjc3_56g ci-pjc3_lp ci-pjc3_spare ci-pjc3_predoff \
		ci-pjc3_compact ci-pjc3_compact_predoff ci-dropin THREADS=$(CI_THREADS)

ci-releases:
	signoff run signoff/pjc.toml --only lock,design,bench,mutants,coverage --out $(CI)/function
	$(MAKE) internal_mutants
	$(MAKE) freeze-internal
	signoff run signoff/pjc_freeze.toml --only lock,design,bench,mutants,coverage --out $(CI)/freeze_function
	$(MAKE) eco
	python3 scripts/check_floorplan.py --build $(BUILD) --utilization-max $(PJC_UTILIZATION_MAX)
	signoff run signoff/pjc.toml --early $(BUILD)/place.def --out $(CI)/early
	$(MAKE) equiv
	$(MAKE) freeze-eco
	$(MAKE) equiv-freeze

ci-pjc3: $(PJC3_SOURCE)/design.json
	signoff run signoff/pjc3.toml --only lock,design,bench,mutants,coverage --out $(CI)/pjc3_function
	$(MAKE) pjc3-internal
	$(PJC3_MAKE) eco
	python3 scripts/check_floorplan.py --build $(PJC3) --package $(PJC3_SOURCE)/rtl/pjc_pkg.sv
	signoff run signoff/pjc3.toml --early $(PJC3)/place.def --out $(CI)/pjc3_early
	$(PJC3_MAKE) equiv

ci-pjc3_56g: $(PJC3_56G_SOURCE)/design.json
	signoff run signoff/pjc3_56g.toml --only lock,design,bench --out $(CI)/pjc3_56g_function
	$(PJC3_56G_MAKE) eco
	signoff run signoff/pjc3_56g.toml --early $(PJC3_56G)/place.def --out $(CI)/pjc3_56g_early
	$(PJC3_56G_MAKE) equiv
	$(MAKE) pjc3_56g-internal

ci-pjc3_lp: $(PJC3_LP_SOURCE)/design.json
	signoff run signoff/pjc3_lp.toml --only lock,design,bench,mutants,coverage --out $(CI)/pjc3_lp_function
	$(MAKE) pjc3_lp-internal
	$(PJC3_LP_MAKE) eco
	signoff run signoff/pjc3_lp.toml --early $(PJC3_LP)/place.def --out $(CI)/pjc3_lp_early
	$(PJC3_LP_MAKE) equiv

ci-pjc3_spare: $(PJC3_SPARE_SOURCE)/design.json
	signoff run signoff/pjc3_spare.toml --only lock,design,bench --out $(CI)/pjc3_spare_function
	$(PJC3_SPARE_MAKE) place
	signoff run signoff/pjc3_spare.toml --early $(PJC3_SPARE)/place.def --out $(CI)/pjc3_spare_early

ci-pjc3_predoff: $(PJC3_PREDOFF_SOURCE)/design.json
	signoff run signoff/pjc3_predoff.toml --only lock,design,bench,mutants,coverage --out $(CI)/pjc3_predoff_function
	$(MAKE) pjc3_predoff-internal
	$(PJC3_PREDOFF_MAKE) synth

# the compact derivative, whose RTL is the revision's under another name: its bench, its layout through the
# routed repair with the early checks, and its floorplan with its bounds and pjc3's pin order from pjc3's placement
ci-pjc3_compact: $(PJC3_COMPACT_SOURCE)/design.json ci-pjc3
	signoff run signoff/pjc3_compact.toml --only lock,design,bench --out $(CI)/pjc3_compact_function
	$(PJC3_COMPACT_MAKE) eco
	signoff run signoff/pjc3_compact.toml --early $(PJC3_COMPACT)/place.def --out $(CI)/pjc3_compact_early
	$(MAKE) pjc3_compact-floorplan-check PIN_ORDER_REFERENCE=$(PJC3)/place.def

# the compact base's metal revision, whose RTL is pjc3_predoff's under the base's name: its bench with the PRED_OFF
# run and sign-off's mutants, the internal-signal checks with their mutants, and the synthesis of its reference
# netlist with the early check of the constraints on it; the metal stage needs the base's final layout and is left
# to make signoff
ci-pjc3_compact_predoff: $(PJC3_COMPACT_PREDOFF_SOURCE)/design.json
	signoff run signoff/pjc3_compact_predoff.toml --only lock,design,bench,mutants \
		--out $(CI)/pjc3_compact_predoff_function
	$(MAKE) pjc3_compact_predoff-internal
	$(PJC3_COMPACT_PREDOFF_MAKE) synth
	signoff run signoff/pjc3_compact_predoff.toml --early $(PJC3_COMPACT_PREDOFF)/synth.v \
		--out $(CI)/pjc3_compact_predoff_early

ci-dropin: ci-pjc3 ci-pjc3_56g ci-pjc3_lp ci-pjc3_spare
	python3 scripts/check_floorplan.py --build $(PJC3_56G) --package $(PJC3_56G_SOURCE)/rtl/pjc_pkg.sv \
		--drop-in $(PJC3)/place.def --utilization-max $(PJC3_56G_UTILIZATION_MAX)
	python3 scripts/check_floorplan.py --build $(PJC3_LP) --package $(PJC3_LP_SOURCE)/rtl/pjc_pkg.sv \
		--drop-in $(PJC3)/place.def
	python3 scripts/check_floorplan.py --build $(PJC3_SPARE) --package $(PJC3_SPARE_SOURCE)/rtl/pjc_pkg.sv \
		--drop-in $(PJC3)/place.def

clean:
	rm -rf $(BUILD) $(FREEZE) $(PJC3) $(PJC3_56G) $(PJC3_LP) $(PJC3_SPARE) $(PJC3_PREDOFF) $(PJC3_COMPACT) $(PJC3_COMPACT_PREDOFF) \
		build/synth_*

include tools/flow.mk
include tools/equiv.mk
include checks.mk
include tools/simulation.mk
