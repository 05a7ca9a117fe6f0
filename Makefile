TOP := flambeau_attn
BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
EQ_DIR := $(BUILD)/equivalence
SIGNOFF_DIR := $(BUILD)/signoff
CONFIG := signoff/$(TOP).toml

export FLOW_HOME ?= /opt/orfs/flow
export SYNTH_DIR FLOW_DIR

include tools/tools.mk

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FLOW_COMMON := flow/settings.tcl flow/libraries.tcl tools/tools.mk
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY := $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(foreach memory,fakeram_256x128 fakeram7_256x32 fakeram7_256x256,$(LIB_DIR)/$(memory).lib)

.PHONY: all synth floorplan pdn scan place picture equivalence early check-floorplan lock bench ci clean FORCE
.DELETE_ON_ERROR:

all: place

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

$(SYNTH_DIR)/inputs.sha: $(RTL) tools/synth.tcl constraints/func.sdc tools/tools.mk FORCE
	$(stamp)

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_RUN) $(SYNTH_DIR) constraints/func.sdc $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log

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

$(eval $(call layout_stage,floorplan,$(SYNTH_DIR)/$(TOP).v constraints/func.sdc,floorplan,4))
$(eval $(call layout_stage,pdn,$(FLOW_DIR)/floorplan.odb,pdn,4))
$(eval $(call layout_stage,scan_swap,$(FLOW_DIR)/pdn.odb,scan,4))
$(eval $(call layout_stage,place,$(FLOW_DIR)/scan.odb constraints/func.sdc,placed,8))

floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
scan: $(FLOW_DIR)/scan.odb
place: $(FLOW_DIR)/placed.odb

# picture of the placed block
picture: doc/layout_placed.png

$(BUILD)/picture.sha: $(FLOW_DIR)/placed.odb flow/picture.tcl FORCE
	$(stamp)

doc/layout_placed.png: $(BUILD)/picture.sha
	mkdir -p $(BUILD)/xdg
	PICTURE_DEF=$(FLOW_DIR)/placed.def PICTURE_PNG=$@ PICTURE_WIDTH=640 $(OPENROAD_RUN) -gui flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1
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

$(BUILD)/equivalence.sha: $(FLOW_DIR)/placed.odb $(RTL) tools/equiv_job.yaml tools/equiv_netlist.py tools/tools.mk FORCE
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

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_DIR)/ci-function

early: $(FLOW_DIR)/placed.odb
	signoff run $(CONFIG) --early $(FLOW_DIR)/placed.def --out $(SIGNOFF_DIR)/early

ci: lock bench place equivalence early check-floorplan

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(EQ_DIR) $(SIGNOFF_DIR)
