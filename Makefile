TOP := flambeau_attn

# levels
# GRADE=1g125 (the default) is the 1.125 GHz block, GRADE=1g25 the 1.25 GHz one, GRADE=compact
# the 1.125 GHz derivative in the compact outline, and GRADE=kv256 the 1.125 GHz derivative whose K
# and V stores are built of 256x256 memories. Each has its own sign-off name, build folder and views,
# and all share the RTL, the constraint sources and the layout scripts. The compact derivative takes
# the 1.125 GHz grade's design description and constraints, and the layout settings of
# flow/compact.tcl over the common ones. The memory derivative takes the grade's constraints, its own
# design description, whose define selects the wide stores, and flow/kv256.tcl. A target with the
# suffix -1g25, -compact or -kv256 is the same target for that level.
GRADE ?= 1g125
ifeq ($(GRADE),1g125)
SUFFIX :=
BUILD := build
MODEL_DIR := views
DESIGN := design.json
GRADE_SDC := constraints/grade_1g125.sdc
else ifeq ($(GRADE),1g25)
SUFFIX := _1g25
BUILD := build/1g25
MODEL_DIR := views/1g25
DESIGN := design_1g25.json
GRADE_SDC := constraints/grade_1g25.sdc
else ifeq ($(GRADE),compact)
SUFFIX := _compact
BUILD := build/compact
MODEL_DIR := views/compact
DESIGN := design.json
GRADE_SDC := constraints/grade_1g125.sdc
else ifeq ($(GRADE),kv256)
SUFFIX := _kv256
BUILD := build/kv256
MODEL_DIR := views/kv256
DESIGN := design_kv256.json
GRADE_SDC := constraints/grade_1g125.sdc
else
$(error GRADE is 1g125, 1g25, compact or kv256, not $(GRADE))
endif
NAME := $(TOP)$(SUFFIX)

CONFIG := signoff/$(NAME).toml

SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
EQ_DIR := $(BUILD)/equivalence
SIGNOFF_DIR := $(BUILD)/signoff

export FLOW_HOME ?= /opt/orfs/flow
export SYNTH_DIR FLOW_DIR GRADE GRADE_SDC

include tools/tools.mk

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['files']))")
export DEFINES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)')).get('defines', [])))")
SDC_FUNC := $(GRADE_SDC) constraints/func.sdc
FLOW_COMMON := flow/settings.tcl flow/libraries.tcl flow/clock_leaves.tcl tools/tools.mk tools/pnr_hooks.tcl $(GRADE_SDC) \
  $(if $(filter compact,$(GRADE)),flow/compact.tcl) $(if $(filter kv256,$(GRADE)),flow/kv256.tcl)
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY := $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(foreach memory,fakeram_256x128 fakeram7_256x32 fakeram7_256x256,$(LIB_DIR)/$(memory).lib)

.PHONY: all synth floorplan pdn scan place cts route finish gds picture layout-picture handoff equivalence early \
  check-floorplan lock bench xcheck fault-catch mutant-proofs ci signoff signoff-quick clean FORCE
.DELETE_ON_ERROR:

all: handoff

# content stamps
# A stamp is rewritten only when the content of its inputs changes, so a stage reruns after a real
# edit and not after a checkout or a touch.
define stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
synth: $(SYNTH_DIR)/$(TOP).v

# the design description gives the defines
$(SYNTH_DIR)/inputs.sha: $(RTL) $(DESIGN) tools/synth.tcl $(SDC_FUNC) tools/tools.mk FORCE
	$(stamp)

# The synthesis tool reads each SDC file apart, so the grade's figures go ahead of the mode's
# constraints in one file, and a line that it can't read stops the build.
$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	cat $(SDC_FUNC) > $(SYNTH_DIR)/func.sdc
	$(SYNTH_RUN) $(SYNTH_DIR) $(SYNTH_DIR)/func.sdc $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log
	@if grep -E '$(SYNTH_SDC_UNREAD)' $(SYNTH_DIR)/synth.log; then echo "synthesis: a constraint was not read"; rm $@; exit 1; fi

# layout stages
# Each stage reads the checkpoint of the one before and writes its own, as an ODB for the next
# stage and as DEF for pictures and sign-off.
define layout_stage
$(FLOW_DIR)/$(1).sha: $(2) flow/$(1).tcl $(FLOW_COMMON) FORCE
	$$(stamp)

$(FLOW_DIR)/$(3).odb: $(FLOW_DIR)/$(1).sha
	$$(call PNR_RUN,$(4)) flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 || (tail -30 $(FLOW_DIR)/$(1).log; exit 1)
	@if grep -E '$$(PNR_UNMATCHED)' $(FLOW_DIR)/$(1).log; then echo "$(1): a constraint matches nothing"; rm $$@; exit 1; fi
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_DIR)/$(TOP).v $(SDC_FUNC),floorplan,4))
$(eval $(call layout_stage,pdn,$(FLOW_DIR)/floorplan.odb,pdn,4))
$(eval $(call layout_stage,scan_swap,$(FLOW_DIR)/pdn.odb,scan,4))
$(eval $(call layout_stage,place,$(FLOW_DIR)/scan.odb $(SDC_FUNC),placed,8))

$(eval $(call layout_stage,cts,$(FLOW_DIR)/placed.odb $(SDC_FUNC) scripts/clock_report.tcl,cts,8))
$(eval $(call layout_stage,route,$(FLOW_DIR)/cts.odb $(SDC_FUNC),repaired,8))
$(eval $(call layout_stage,power_recovery,$(FLOW_DIR)/repaired.odb $(SDC_FUNC) constraints/shift.sdc flow/hold_cells.tcl,recovered,8))
$(eval $(call layout_stage,hold_trim,$(FLOW_DIR)/recovered.odb $(SDC_FUNC) constraints/shift.sdc flow/hold_cells.tcl,routed,8))

floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
scan: $(FLOW_DIR)/scan.odb
place: $(FLOW_DIR)/placed.odb
cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/routed.odb

# the hold cell stage writes the final DEF and netlist beside its database
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/routed.odb ;

# extraction, constraints and timing of the routed block at both corners
finish: $(FLOW_DIR)/final.spef

$(FLOW_DIR)/finish.sha: $(FLOW_DIR)/routed.odb flow/finish.tcl $(SDC_FUNC) scripts/clock_report.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW_DIR)/final.spef: $(FLOW_DIR)/finish.sha
	$(call PNR_RUN,8) flow/finish.tcl > $(FLOW_DIR)/finish.log 2>&1 || (tail -30 $(FLOW_DIR)/finish.log; exit 1)
	@if grep -E '$(PNR_UNMATCHED)' $(FLOW_DIR)/finish.log; then echo "finish: a constraint matches nothing"; rm $@; exit 1; fi

$(FLOW_DIR)/final.sdc: $(FLOW_DIR)/final.spef ;

# GDS
# The cells keep their own layouts as instances. The memories of the kit have no layout and stay
# black boxes, with their pins and outline from the LEF.
PLATFORM := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach memory,fakeram_256x128 fakeram7_256x32 fakeram7_256x256,$(PLATFORM)/lef/$(memory).lef)
CELL_GDS := $(foreach vt,L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/gds.sha: $(FLOW_DIR)/final.def flow/merge_gds.py FORCE
	$(stamp)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/gds.sha
	klayout -zz -rd in_def=$(FLOW_DIR)/final.def -rd out_gds=$@ -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(CELL_GDS)" -rd allow_empty='fakeram.*' -rd top=$(TOP) \
	  -r flow/merge_gds.py > $(FLOW_DIR)/gds.log 2>&1 || (tail -20 $(FLOW_DIR)/gds.log; exit 1)

# hand-off views
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF := $(foreach kind,gds lef v spef,$(HANDOFF_DIR)/$(TOP).$(kind)) $(foreach mode,func shift,$(HANDOFF_DIR)/$(TOP)_$(mode).sdc) \
  $(HANDOFF_DIR)/$(NAME)_ss.lib $(HANDOFF_DIR)/$(NAME)_ff.lib

handoff: $(HANDOFF)

$(HANDOFF_DIR)/$(TOP).gds: $(FLOW_DIR)/final.gds
$(HANDOFF_DIR)/$(TOP).v: $(FLOW_DIR)/final.v
$(HANDOFF_DIR)/$(TOP).spef: $(FLOW_DIR)/final.spef
$(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).spef:
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).lef: $(FLOW_DIR)/routed.odb flow/views.tcl
	mkdir -p $(@D)
	VIEW=lef HANDOFF_FILE=$@ $(call PNR_RUN,4) flow/views.tcl > $(HANDOFF_DIR)/lef.log 2>&1 || (tail -20 $(HANDOFF_DIR)/lef.log; exit 1)

# each mode's constraints as read on the extracted tree, with the reference register of the port budgets
$(HANDOFF_DIR)/$(TOP)_func.sdc $(HANDOFF_DIR)/$(TOP)_shift.sdc: $(HANDOFF_DIR)/$(TOP)_%.sdc: $(FLOW_DIR)/final.spef $(GRADE_SDC) constraints/%.sdc flow/views.tcl
	mkdir -p $(@D)
	VIEW=$* HANDOFF_FILE=$@ $(call PNR_RUN,4) flow/views.tcl > $(HANDOFF_DIR)/$*.log 2>&1 || (tail -20 $(HANDOFF_DIR)/$*.log; exit 1)
	@if grep -E '$(PNR_UNMATCHED)' $(HANDOFF_DIR)/$*.log; then echo "$*: a constraint matches nothing"; rm $@; exit 1; fi

# each corner's model comes from a session of its own, and from constraints without the driving
# cells, which the model would count into every arc
$(HANDOFF_DIR)/views.sdc: $(SDC_FUNC)
	mkdir -p $(@D)
	cat $^ | grep -v set_driving_cell > $@

$(HANDOFF_DIR)/$(NAME)_ss.lib: VIEW := slow
$(HANDOFF_DIR)/$(NAME)_ff.lib: VIEW := fast
$(HANDOFF_DIR)/$(NAME)_ss.lib $(HANDOFF_DIR)/$(NAME)_ff.lib: $(FLOW_DIR)/final.spef $(HANDOFF_DIR)/views.sdc flow/views.tcl
	VIEW=$(VIEW) HANDOFF_FILE=$@ HANDOFF_DIR=$(HANDOFF_DIR) $(call PNR_RUN,4) flow/views.tcl > $(HANDOFF_DIR)/$(VIEW).log 2>&1 \
	  || (tail -20 $(HANDOFF_DIR)/$(VIEW).log; exit 1)

# committed copies of the views that the top reads
# Sign-off holds them equal to the built ones, so they are renewed after every final layout.
.PHONY: views

views: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(NAME)_ss.lib $(HANDOFF_DIR)/$(NAME)_ff.lib
	mkdir -p $(MODEL_DIR)
	cp $^ $(MODEL_DIR)/

# picture of the placed block
picture: doc/layout_placed$(SUFFIX).png

$(BUILD)/picture.sha: $(FLOW_DIR)/placed.odb flow/picture.tcl FORCE
	$(stamp)

doc/layout_placed$(SUFFIX).png: $(BUILD)/picture.sha
	mkdir -p $(BUILD)/xdg
	PICTURE_DEF=$(FLOW_DIR)/placed.def PICTURE_PNG=$@ PICTURE_WIDTH=640 $(OPENROAD_RUN) -gui flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1
	test -s $@

# picture of the routed block
layout-picture: doc/layout$(SUFFIX).png

$(BUILD)/layout_picture.sha: $(FLOW_DIR)/final.def flow/picture.tcl FORCE
	$(stamp)

doc/layout$(SUFFIX).png: $(BUILD)/layout_picture.sha
	mkdir -p $(BUILD)/xdg
	PICTURE_ROUTED=1 PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=800 $(OPENROAD_RUN) -gui flow/picture.tcl \
	  > $(FLOW_DIR)/layout_picture.log 2>&1
	test -s $@


# floorplan and scan targets
# The outline is judged on the grid stage, before scan and placement add cells; the rest on the
# placed design.
check-floorplan: $(FLOW_DIR)/placed.odb
	mkdir -p $(BUILD)/xdg
	CHECK_STAGE=floorplan CHECK_DEF=$(FLOW_DIR)/pdn.def $(OPENROAD_RUN) scripts/check_floorplan.tcl
	CHECK_STAGE=placed CHECK_DEF=$(FLOW_DIR)/placed.def $(OPENROAD_RUN) scripts/check_floorplan.tcl

# equivalence of the placed netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below.
equivalence: $(EQ_DIR)/pass

$(BUILD)/equivalence.sha: $(FLOW_DIR)/placed.odb $(RTL) $(DESIGN) tools/equiv_job.yaml tools/equiv_netlist.py tools/tools.mk FORCE
	$(stamp)

$(EQ_DIR)/pass: $(BUILD)/equivalence.sha
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(call EQUIV_REF,$(EQ_DIR)/in,$(RTL)) > $(EQ_DIR)/reference.log 2>&1 || (tail $(EQ_DIR)/reference.log; exit 1)
	python3 tools/equiv_netlist.py $(FLOW_DIR)/placed.v $(EQ_DIR)/in/placed.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e "s|@LIBERTY@|$(foreach lib,$(LIBERTY),'$(lib)',)|; s|,\]|]|; s|@BUDGET@|$(EQUIV_BUDGET_S)|" tools/equiv_job.yaml > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQUIV_RUN) > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status
	touch $@

# sign-off
lock:
	signoff lock

# bench, coverage and mutants
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/ci-function

early: $(FLOW_DIR)/placed.odb
	signoff run $(CONFIG) --early $(FLOW_DIR)/placed.def --out $(SIGNOFF_DIR)/early

# The levels run side by side, each in its own build folder, and the mutant proofs beside them.
.PHONY: ci-level ci-levels

ci: lock
	$(MAKE) -j4 ci-levels mutant-proofs

ci-levels: ci-level ci-level-1g25 ci-level-compact ci-level-kv256

ci-level: $(if $(filter 1g125 kv256,$(GRADE)),bench fault-catch equivalence) place early check-floorplan

# proofs that survivors of the mutant check change no output
# Each survivor is proved in both builds of its unit, and each unit also takes a mutant that does
# change an output after a legal reset, which fails the run unless the proof finds the difference.
# An undecided proof fails too. Each task is bounded at 900 s.
PROOF_DIR := $(BUILD)/proofs
PROOF_MUTANTS := 102 102_kv256 102_buffer_reset 102_buffer_reset_kv256 102_short_reset 109 109_lane_reset

mutant-proofs:
	status=0; for name in $(PROOF_MUTANTS); do \
	  python3 scripts/mutant_proof.py $$name --out $(PROOF_DIR) || status=1; \
	done; exit $$status

# four-state simulation
# The reset and idle runs start from unknown registers, and the testbench fails on any control
# output that is still unknown once reset has acted.
XCHECK_DIR := $(BUILD)/xcheck
BENCH_TOP := $(shell python3 -c "import json; print(json.load(open('$(DESIGN)'))['bench']['top'])")
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['bench']['files']))")
PERIOD_NS := $(shell python3 -c "import json; print(json.load(open('$(DESIGN)'))['clocks'][0]['period_ns'])")

xcheck: $(RTL) $(BENCH_FILES)
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(RTL) $(wildcard tb/models/*.sv) $(BENCH_FILES) > $(XCHECK_DIR)/files.f
	for run in reset idle; do \
	  $(call SIM_RUN,$(XCHECK_DIR),+test=$$run +period_ns=$(PERIOD_NS)) > $(XCHECK_DIR)/$$run.log 2>&1 \
	    && grep -q '^BENCH PASS' $(XCHECK_DIR)/$$run.log || { tail -5 $(XCHECK_DIR)/$$run.log; exit 1; }; \
	  echo "xcheck $$run: pass"; \
	done

# faults that the bench must catch
# Each fault of tests/faults/rtl_faults.json is applied to a copy of the RTL, and its run of the bench
# must fail with the message that the fault's entry gives; a run that passes, or one that fails in
# any other way (a build error, the watchdog), fails the target.
FAULT_DIR := $(BUILD)/faults
RTL_FAULTS := $(shell python3 -c "import json; print(' '.join(json.load(open('tests/faults/rtl_faults.json'))))")

fault-catch: $(RTL) $(BENCH_FILES) tests/faults/rtl_faults.json scripts/rtl_fault.py
	rm -rf $(FAULT_DIR)
	status=0; for name in $(RTL_FAULTS); do \
	  dir=$(FAULT_DIR)/$$name; \
	  python3 scripts/rtl_fault.py $(DESIGN) $$name --out $$dir || { status=1; continue; }; \
	  $(call SIM_RUN,$$dir,$$(cat $$dir/run) +period_ns=$(PERIOD_NS)) > $$dir/run.log 2>&1; \
	  if grep -q '^BENCH FAIL' $$dir/run.log && grep -Eq "^FAIL cycle [0-9]+ \([0-9]+\): $$(cat $$dir/expect)" $$dir/run.log; then \
	    echo "fault $$name: caught, $$(grep -m1 '^FAIL cycle' $$dir/run.log | cut -c1-100)"; \
	  else \
	    echo "fault $$name: NOT caught"; tail -5 $$dir/run.log; status=1; \
	  fi; \
	done; exit $$status

# throughput bounds on every legal layer shape
# The first run builds the simulation alone, and the others share its cache.
THROUGHPUT_DIR := $(BUILD)/throughput
THROUGHPUT_JOBS ?= 3
.PHONY: throughput

throughput: BENCH_TOP := throughput_tb
throughput: $(RTL) tests/throughput/throughput_tb.sv tests/throughput/throughput.py
	rm -rf $(THROUGHPUT_DIR)
	python3 tests/throughput/throughput.py cases $(THROUGHPUT_DIR) $(THROUGHPUT_JOBS)
	printf '%s\n' $(RTL) $(wildcard tb/models/*.sv) tests/throughput/throughput_tb.sv > $(THROUGHPUT_DIR)/files.f
	head -1 $(THROUGHPUT_DIR)/list | xargs -L 1 sh -c \
	  '$(call SIM_RUN,$(THROUGHPUT_DIR),+case=$(THROUGHPUT_DIR)/$$0.in.hex +outs=$$1) > $(THROUGHPUT_DIR)/$$0.log 2>&1' || true
	sed 1d $(THROUGHPUT_DIR)/list | xargs -P $(THROUGHPUT_JOBS) -L 1 sh -c \
	  '$(call SIM_RUN,$(THROUGHPUT_DIR),+case=$(THROUGHPUT_DIR)/$$0.in.hex +outs=$$1) > $(THROUGHPUT_DIR)/$$0.log 2>&1' || true
	python3 tests/throughput/throughput.py judge $(THROUGHPUT_DIR)

# Every check, in both modes and at both corners; one whole run at a time, since it takes up to
# 36 GB. SIGNOFF_FLAGS=--record renews runs/signoff.csv. The quick run times the layout between
# changes.
# The project's own checks run after the sign-off command whatever its verdict, and either failing
# fails the target.
PICTURE := doc/layout$(SUFFIX).png

.PHONY: signoff-level release-level

signoff-level: handoff $(PICTURE) xcheck
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/full; status=$$?; \
	$(MAKE) -k -j4 signoff-scripts || status=1; exit $$status

signoff-quick: $(FLOW_DIR)/final.gds
	signoff run $(CONFIG) --only slack,electrical,clocks --out $(SIGNOFF_DIR)/quick

# release
# A clean rebuild to GDS and the views, the whole sign-off with the release bars, which leave
# nothing open, and the project's own checks. A release run compares its figures with
# runs/signoff.csv and can't write it, so the record comes from a whole run of its own before
# (make signoff SIGNOFF_FLAGS=--record).
.PHONY: release

release-level:
	$(MAKE) clean
	$(MAKE) handoff $(PICTURE) xcheck
	signoff run $(CONFIG) --release --out $(SIGNOFF_DIR)/release; status=$$?; \
	$(MAKE) -k -j4 signoff-scripts || status=1; exit $$status

signoff: signoff-level
release: release-level

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(EQ_DIR) $(SIGNOFF_DIR) $(HANDOFF_DIR) $(XCHECK_DIR) $(SCRIPTS_DIR)

# own sign-off scripts
# They judge what the sign-off command doesn't measure: scan shift, idle power, the SLVT share, the
# outline and the timing models. Each takes the final netlist and parasitics unless CHECK_NETLIST
# and CHECK_SPEF name others.
CHECK_NETLIST := $(FLOW_DIR)/final.v
CHECK_SPEF := $(FLOW_DIR)/final.spef
SCRIPTS_DIR := $(BUILD)/scripts

.PHONY: scan-shift idle-power slvt outline signoff-scripts

scan-shift: $(CHECK_NETLIST)
	python3 scripts/scan_shift.py $(CHECK_NETLIST) --build $(SCRIPTS_DIR)/scan_shift

idle-power: $(CHECK_NETLIST) $(CHECK_SPEF)
	python3 scripts/idle_power.py $(CHECK_NETLIST) --spef $(CHECK_SPEF) --design $(DESIGN) --build $(SCRIPTS_DIR)/idle_power

# standard-cell power of the workload by class, on the idle-power check's load window and parasitics
.PHONY: power-breakdown

power-breakdown: $(CHECK_NETLIST) $(CHECK_SPEF)
	python3 scripts/power_breakdown.py $(CHECK_NETLIST) --spef $(CHECK_SPEF) --design $(DESIGN) \
	  --build $(SCRIPTS_DIR)/power_breakdown

slvt: $(CHECK_NETLIST)
	python3 scripts/slvt_share.py $(CHECK_NETLIST)

# registers that the clock loads while their value stays, from the load window of the idle-power check
.PHONY: clock-activity

clock-activity: $(CHECK_NETLIST)
	python3 scripts/clock_activity.py $(CHECK_NETLIST) $(SCRIPTS_DIR)/idle_power/load_window.saif --design $(DESIGN) \
	  --out $(SCRIPTS_DIR)/clock_activity/registers.rst

# The floorplan check judges the outline on the grid stage, before scan and placement add cells.
outline: $(FLOW_DIR)/pdn.odb
	mkdir -p $(BUILD)/xdg
	CHECK_STAGE=floorplan CHECK_DEF=$(FLOW_DIR)/pdn.def $(OPENROAD_RUN) scripts/check_floorplan.tcl

# insertion and skew of the balanced registers on the routed tree, with the delayed accumulators'
# offset and the memories' place beside them
.PHONY: check-clock

check-clock: $(CHECK_NETLIST) $(CHECK_SPEF)
	mkdir -p $(SCRIPTS_DIR)
	CHECK_NETLIST=$(CHECK_NETLIST) CHECK_SPEF=$(CHECK_SPEF) CHECK_REPORT=$(SCRIPTS_DIR)/check_clock.txt \
	  $(call PNR_RUN,4) scripts/check_clock.tcl > $(SCRIPTS_DIR)/check_clock.log 2>&1; status=$$?; \
	  cat $(SCRIPTS_DIR)/check_clock.txt 2>/dev/null; grep '^check-clock' $(SCRIPTS_DIR)/check_clock.log || tail -5 $(SCRIPTS_DIR)/check_clock.log; \
	  exit $$status

# hold cells of the routed block by the endpoint that each serves
.PHONY: hold-classes

hold-classes: $(FLOW_DIR)/final.spef
	HOLD_DIR=$(FLOW_DIR) HOLD_REPORT=$(FLOW_DIR)/hold_classes.txt $(call PNR_RUN,4) scripts/hold_classes.tcl \
	  > $(FLOW_DIR)/hold_classes.log 2>&1 || (tail -20 $(FLOW_DIR)/hold_classes.log; exit 1)
	cat $(FLOW_DIR)/hold_classes.txt

# clock of each memory against its tap, buffer, wire and launching registers, with its channel,
# input wires, hold check and hold cells
# MEMORY_CLOCK_REPORT puts the report elsewhere. The build folder of another checkout is read by
# running the script with the variables that make sets: made from this checkout, that folder's
# stamps name other paths and its stages run again.
.PHONY: memory-clock

MEMORY_CLOCK_REPORT ?= $(FLOW_DIR)/memory_clock.txt
MEMORY_CLOCK_LOG = $(basename $(MEMORY_CLOCK_REPORT)).log
memory-clock: $(FLOW_DIR)/final.spef
	MEMORY_CLOCK_REPORT=$(MEMORY_CLOCK_REPORT) $(call PNR_RUN,4) scripts/memory_clock.tcl > $(MEMORY_CLOCK_LOG) 2>&1 \
	  || (grep '^memory-clock' $(MEMORY_CLOCK_LOG) || tail -20 $(MEMORY_CLOCK_LOG); exit 1)
	cat $(MEMORY_CLOCK_REPORT)

# the tree stage and the route stage's repair on global routes step by step, with the worst setup
# path into each of TREE_STEPS_ENDPOINTS after each step
# The stages run in TREE_STEPS_DIR from a copy of the placed database, so the level's own folder is
# only read. TREE_STEPS_SET replaces settings, as name value pairs.
.PHONY: tree-steps

TREE_STEPS_DIR ?= $(FLOW_DIR)/tree_steps
TREE_STEPS_ENDPOINTS ?= {u_pv_array.g_lane[14].u_lane.g_chunk[1].chunk_acc[22]$$_DFF_P_}
TREE_STEPS_SET ?=
tree-steps: $(FLOW_DIR)/placed.odb
	rm -rf $(TREE_STEPS_DIR) && mkdir -p $(TREE_STEPS_DIR)
	cp $(FLOW_DIR)/placed.odb $(TREE_STEPS_DIR)/
	for stage in cts route; do \
	  FLOW_DIR=$(TREE_STEPS_DIR) TREE_STEPS_STAGE=$$stage TREE_STEPS_REPORT=$(TREE_STEPS_DIR)/$$stage.txt \
	  TREE_STEPS_ENDPOINTS='$(TREE_STEPS_ENDPOINTS)' TREE_STEPS_SET='$(TREE_STEPS_SET)' \
	  $(call PNR_RUN,8) scripts/tree_steps.tcl > $(TREE_STEPS_DIR)/$$stage.log 2>&1 \
	  || { grep '^tree-steps' $(TREE_STEPS_DIR)/$$stage.log || tail -20 $(TREE_STEPS_DIR)/$$stage.log; exit 1; }; \
	done
	cat $(TREE_STEPS_DIR)/cts.txt $(TREE_STEPS_DIR)/route.txt

# hold in both modes at both corners on the final layout, and no hold cell that its paths do without
.PHONY: check-hold-cells

check-hold-cells:
	mkdir -p $(SCRIPTS_DIR)
	HOLD_DIR=$(FLOW_DIR) HOLD_REPORT=$(SCRIPTS_DIR)/hold_cells.txt $(call PNR_RUN,4) scripts/check_hold_cells.tcl \
	  > $(SCRIPTS_DIR)/hold_cells.log 2>&1; status=$$?; \
	  grep -q '^check-hold-cells: [PF]A' $(SCRIPTS_DIR)/hold_cells.log && cat $(SCRIPTS_DIR)/hold_cells.txt || tail -20 $(SCRIPTS_DIR)/hold_cells.log; \
	  exit $$status

# fault of the hold check: the final layout without the hold cell that its path needs most
.PHONY: remove-needed-hold-cell

remove-needed-hold-cell:
	$(call PNR_RUN,4) tests/faults/remove_hold_cell.tcl > $(FLOW_DIR)/remove_hold_cell.log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/remove_hold_cell.log; exit 1)
	grep '^removing' $(FLOW_DIR)/remove_hold_cell.log

# worst setup path at SS of each path class, on the placed, tree or routed database
.PHONY: path-classes

CLASS_STAGE := routed
path-classes:
	CLASS_STAGE=$(CLASS_STAGE) CLASS_DIR=$(FLOW_DIR) CLASS_REPORT=$(FLOW_DIR)/path_classes_$(CLASS_STAGE).txt \
	  $(call PNR_RUN,4) scripts/path_classes.tcl > $(FLOW_DIR)/path_classes_$(CLASS_STAGE).log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/path_classes_$(CLASS_STAGE).log; exit 1)
	cat $(FLOW_DIR)/path_classes_$(CLASS_STAGE).txt

# timing models against the block
# The block's side writes its port slacks and the arrival of the register that its budgets count
# from, and the model's side times the same budgets around the committed views and compares them.
.PHONY: check-model-ss check-model-ff

check-model-ss check-model-ff: check-model-%:
	mkdir -p $(SCRIPTS_DIR)/check_model
	CHECK_SIDE=block CHECK_CORNER=$* CHECK_DIR=$(SCRIPTS_DIR)/check_model CHECK_NETLIST=$(CHECK_NETLIST) CHECK_SPEF=$(CHECK_SPEF) \
	  $(call PNR_RUN,4) scripts/check_model.tcl > $(SCRIPTS_DIR)/check_model/block_$*.log 2>&1 \
	  || (tail -20 $(SCRIPTS_DIR)/check_model/block_$*.log; exit 1)
	CHECK_SIDE=model CHECK_CORNER=$* CHECK_DIR=$(SCRIPTS_DIR)/check_model CHECK_LEF=$(MODEL_DIR)/$(TOP).lef \
	  CHECK_LIB=$(MODEL_DIR)/$(NAME)_$*.lib $(call PNR_RUN,4) scripts/check_model.tcl > $(SCRIPTS_DIR)/check_model/model_$*.log 2>&1; \
	  status=$$?; grep '^check-model' $(SCRIPTS_DIR)/check_model/model_$*.log || tail -20 $(SCRIPTS_DIR)/check_model/model_$*.log; \
	  exit $$status

# the same footprint and pins as the 1.125 GHz block
.PHONY: check-footprint

check-footprint:
	python3 scripts/check_footprint.py views/$(TOP).lef $(MODEL_DIR)/$(TOP).lef

# spare groups within reach of every register, and their share of the standard-cell area
.PHONY: check-spares

CHECK_DEF := $(FLOW_DIR)/final.def
CELL_LEFS := $(foreach vt,L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach memory,fakeram_256x128 fakeram7_256x32 fakeram7_256x256,$(PLATFORM)/lef/$(memory).lef)

check-spares:
	python3 scripts/check_spares.py $(CHECK_DEF) --lef $(CELL_LEFS)

signoff-scripts: scan-shift idle-power slvt outline check-model-ss check-model-ff check-spares check-clock \
  check-hold-cells $(if $(filter 1g25 kv256,$(GRADE)),check-footprint) layout-digest

# targets of the other levels
# Any target with the suffix -1g25, -compact or -kv256 is made for that level, in its own build folder.
%-1g25:
	$(MAKE) GRADE=1g25 $*

%-compact:
	$(MAKE) GRADE=compact $*

%-kv256:
	$(MAKE) GRADE=kv256 $*

# digest of the final layout
# eco/layout_GRADE.sha256 holds the digest of the grade's final DEF of the current release, so that a
# metal-only change starts from that layout rebuilt byte for byte from the committed files.
# layout-digest fails on any other layout; make layout-digest-write renews it after a new release.
.PHONY: layout-digest layout-digest-write

LAYOUT_DIGEST := eco/layout_$(GRADE).sha256

layout-digest: $(FLOW_DIR)/final.def
	@digest=$$(sha256sum < $(FLOW_DIR)/final.def | cut -d' ' -f1); \
	if [ "$$digest" != "$$(cat $(LAYOUT_DIGEST))" ]; then \
	  echo "layout-digest: $(FLOW_DIR)/final.def ($$digest) is not the released layout ($(LAYOUT_DIGEST))"; exit 1; \
	fi; echo "layout-digest: $(FLOW_DIR)/final.def is the released layout"

layout-digest-write: $(FLOW_DIR)/final.def
	sha256sum < $(FLOW_DIR)/final.def | cut -d' ' -f1 > $(LAYOUT_DIGEST)
