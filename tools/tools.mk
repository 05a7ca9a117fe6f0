# synthesis
SYNTH := gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl
SYNTH_SUMMARY = grep -h "FLOW-040\|PROOF-001"
SYNTH_SDC_UNREAD := SDC-002\] [^ ]+\.sdc:

# place and route
PNR := laypnr
PNR_RUN = $(PNR) -threads $(1) -exit -no_splash

# the router's own options and steps, which the layout scripts call by generic names
export PNR_HOOKS := tools/pnr_hooks.tcl

# constraints that matched nothing, as the router's timer reports them
PNR_UNMATCHED := STA-0(349|350|351|352|366|473)

# pictures and checks of layouts
OPENROAD_RUN = QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(BUILD))/xdg openroad -exit -no_splash

# equivalence
EQCHECK := eqcheck
EQUIV_BUDGET_S := 1800
EQUIV_REF = $(SYNTH) ref --top $(TOP) --threads 4 --remove-port scan_out $(foreach lib,$(LIBERTY),--lib $(lib)) \
  $(foreach name,$(DEFINES),-D $(name)) --findings $(1)/findings.txt -o $(1)/reference.v $(2)
EQUIV_RUN = $(EQCHECK) --config job.yaml

# four-state simulation
SIM := poppy
SIM_RUN = $(SIM) sim -f $(1)/files.f $(foreach name,$(DEFINES),-D $(name)) --top $(BENCH_TOP) --threads 4 --build-threads 4 --cache $(1)/cache $(2)
