EQUIV_BUILD := build/equiv
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 3600
EQUIV_HINTS ?= $(BUILD)/synth_stages
EQUIV_RTL ?= $(RTL)
EQUIV_NETLIST ?= $(firstword $(wildcard $(addprefix $(BUILD)/,final.v eco.odb route.odb cts.odb place.odb)) $(BUILD)/synth.v)

EQUIV_CELLS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBRARIES := $(foreach flavour,LVT RVT SLVT,\
	$(EQUIV_CELLS)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
	$(EQUIV_CELLS)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
	$(foreach group,SIMPLE AO OA,$(EQUIV_CELLS)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_211120.lib.gz)) \
	$(EQUIV_CELLS)/fakeram7_64x28.lib $(EQUIV_CELLS)/fakeregfile_32x46.lib
EQUIV_PHYSICAL_CELLS := TAPCELL_ASAP7_75t_* DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*

.PHONY: equiv equiv-synth equiv-freeze

# equivalence of netlist $(2) with the RTL, in folder $(1), with scan held off if $(3) is set
# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real build folder and
# reads everything from in/ below it
define prove
test -f $(2) || { echo "equiv: no netlist $(2)" >&2; exit 1; }
folder=$$(mkdir -p $(EQUIV_BUILD)/$(1) && cd $(EQUIV_BUILD)/$(1) && pwd -P)
rm -rf $$folder/in $$folder/job.yaml $$folder/report.json $$folder/eqcheck.log $$folder/eqcheck.out
mkdir -p $$folder/in
libraries="$(realpath $(EQUIV_LIBRARIES))"
test $$(wc -w <<< "$$libraries") -eq $(words $(EQUIV_LIBRARIES)) || { echo "equiv: a cell library is missing" >&2; exit 1; }
hints=""
if [ -n "$(EQUIV_HINTS)" ]; then
  test -f $(EQUIV_HINTS)/hints.lec || { echo "equiv: no hints in $(EQUIV_HINTS)" >&2; exit 1; }
  hints=$$(cd $(EQUIV_HINTS) && pwd -P)
fi

# reference
gatesyn ref --top $(TOP) $$(printf -- '--lib %s ' $$libraries) $(if $(3),--remove-port scan_out) \
	--threads $(EQUIV_THREADS) --findings $$folder/in/ref_findings.txt -o $$folder/in/ref.v $(EQUIV_RTL) \
	> $$folder/ref.log 2>&1

# netlist
source=$(2)
if [[ $(2) == *.odb ]]; then
  source=$$folder/in/layout.v
  PJC_EQUIV_LAYOUT=$(2) PJC_EQUIV_NETLIST=$$source laypnr -exit -no_init -no_splash \
	-threads $(EQUIV_THREADS) -log $$folder/netlist.log tools/equiv/netlist.tcl > /dev/null
fi
python3 tools/equiv/prepare_netlist.py $$source $$folder/in/net.v --top $(TOP) \
	$(foreach cell,$(EQUIV_PHYSICAL_CELLS),--drop-cell '$(cell)') $(if $(3),--drop-port scan_out)

# job
{
  cat tools/equiv/job.yaml
  printf 'verilog_design1_top: %s\nverilog_design2_top: %s\n' $(TOP) $(TOP)
  printf 'liberty_files: [%s]\n' "$$(sed 's/ /, /g' <<< "$$libraries")"
  printf 'threads: %s\nbudget_wall_s: %s\n' $(EQUIV_THREADS) $(EQUIV_BUDGET)
  if [ -n "$$hints" ]; then printf 'hints: [%s]\n' $$hints; fi
  $(if $(3),printf 'constants: {scan_en: 0}\n')
} > $$folder/job.yaml

# proof
# Only exit 0 is a proof. No answer (2) can hide a real fault, and the outer time-out catches a search that
# overruns its own budget.
cd $$folder
status=0
timeout $$(( $(EQUIV_BUDGET) + 300 )) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?
grep -h 'Verdict:' eqcheck.out || tail -n 5 eqcheck.out
if [ $$status -ne 0 ] || ! grep -q 'Verdict: EQUIVALENT (exit 0)' eqcheck.out; then
  echo "equiv: $(2) is not proved equal to the RTL (exit $$status), see $$folder" >&2
  exit 1
fi
echo "equiv: $(2) proved equal to the RTL"
endef

equiv:
	@$(call prove,$(basename $(notdir $(EQUIV_NETLIST)))_scan_off,$(EQUIV_NETLIST),scan)

equiv-synth:
	@$(call prove,synth,$(BUILD)/synth.v,)

# release 1.1: the ECO's routed netlist against the patched RTL, guided by the stages of its own synthesis
equiv-freeze: EQUIV_RTL = $(FREEZE_RTL)
equiv-freeze: EQUIV_HINTS = $(FREEZE)/synth_stages
equiv-freeze:
	@$(call prove,freeze_scan_off,$(or $(firstword $(wildcard $(FREEZE)/final.v $(FREEZE)/eco.odb)),$(FREEZE)/eco.odb),scan)
