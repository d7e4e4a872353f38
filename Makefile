FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= build

include tools/flow.mk

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

CHAN_FILES ?= $(filter rtl/txcal_pkg.sv rtl/clk_gate.sv rtl/cdc_sync.sv rtl/reset_sync.sv rtl/lane%.sv rtl/chan_%.sv rtl/txcal_chan.sv,$(RTL))
CHAN_SDC   ?= constraints/txcal_chan.func.sdc
TOP_FILES  ?= $(RTL)
TOP_SDC    ?= constraints/txcal.func.sdc

CHAN_PICTURE_GROUPS := g_lane*0*.u_lane.* g_lane*1*.u_lane.* txstage_*
TOP_PICTURE_GROUPS  := u_smp_in.* u_corr.* u_obs_capture.* txport_buf_*

FLOW_COMMON := $(filter-out flow/common/picture.tcl flow/common/abstract.tcl,$(wildcard flow/common/*))

CHAN := $(BUILD)/txcal_chan
TOP  := $(BUILD)/txcal
CHAN_RESULTS := $(CHAN)/orfs/results/asap7/txcal_chan/base
TOP_RESULTS  := $(TOP)/orfs/results/asap7/txcal/base

SRAM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
             $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

.PHONY: all ci synth-chan place-chan abstract-chan synth-top place-top check-floorplan pictures clean
all: place-chan place-top

# CHANNEL PARTITION
synth-chan: $(CHAN)/synth/synth.v
$(CHAN)/synth/synth.v: $(CHAN_FILES) $(CHAN_SDC) tools/synth.tcl
	$(call synthesize,txcal_chan,txcal_chan,$(CHAN_FILES),$(CHAN_SDC),,)

$(CHAN)/outline.mk: $(CHAN)/synth/synth.v flow/txcal_chan/outline.tcl
	$(call run_layout,txcal_chan,flow/txcal_chan/outline.tcl) > $(CHAN)/outline.log
	tail -1 $(CHAN)/outline.log

place-chan: $(CHAN)/placed.def
$(CHAN)/placed.def: $(CHAN)/synth/synth.v $(CHAN)/outline.mk $(FLOW_COMMON) $(wildcard flow/txcal_chan/*)
	rm -rf $(CHAN)/orfs && mkdir -p $(CHAN_RESULTS)
	cp $(CHAN_SDC) $(CHAN)/func.sdc
	cp $(CHAN)/synth/synth.v $(CHAN_RESULTS)/1_2_yosys.v
	cp $(CHAN_SDC) $(CHAN_RESULTS)/1_2_yosys.sdc
	$(call orfs,txcal_chan,place)

# Abstract of the placed partition, one session per corner.
abstract-chan: $(CHAN)/abstract/txcal_chan.lef
$(CHAN)/abstract/txcal_chan.lef: $(CHAN)/placed.def flow/common/abstract.tcl
	mkdir -p $(CHAN)/abstract
	grep -v set_driving_cell $(CHAN_SDC) > $(CHAN)/abstract/views.sdc
	$(call run_layout,txcal_chan,flow/common/abstract.tcl,VIEW_CORNER=fast) > $(CHAN)/abstract/fast.log
	$(call run_layout,txcal_chan,flow/common/abstract.tcl,VIEW_CORNER=typical) > $(CHAN)/abstract/typical.log
	$(call run_layout,txcal_chan,flow/common/abstract.tcl,VIEW_CORNER=slow) > $(CHAN)/abstract/slow.log

# TOP
synth-top: $(TOP)/synth/synth.v
$(TOP)/synth/synth.v: $(TOP_FILES) $(TOP_SDC) tools/synth.tcl $(CHAN)/abstract/txcal_chan.lef
	$(call synthesize,txcal,txcal,$(TOP_FILES),$(TOP_SDC),$(CHAN)/abstract/txcal_chan_slow.lib $(SRAM_LIBS),txcal_chan)

$(TOP)/outline.mk: $(TOP)/synth/synth.v $(CHAN)/abstract/txcal_chan.lef flow/txcal/outline.tcl
	$(call run_layout,txcal,flow/txcal/outline.tcl) > $(TOP)/outline.log
	tail -1 $(TOP)/outline.log

place-top: $(TOP)/placed.def
$(TOP)/placed.def: $(TOP)/synth/synth.v $(TOP)/outline.mk $(FLOW_COMMON) $(wildcard flow/txcal/*)
	rm -rf $(TOP)/orfs && mkdir -p $(TOP_RESULTS)
	cp $(TOP_SDC) $(TOP)/func.sdc
	cp $(TOP)/synth/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call orfs,txcal,place)

# CHECKS AND PICTURES
check-floorplan: $(CHAN)/placed.def $(TOP)/placed.def
	$(call run_layout,txcal_chan,flow/check_floorplan.tcl,CHECK_LEVEL=txcal_chan)
	$(call run_layout,txcal,flow/check_floorplan.tcl,CHECK_LEVEL=txcal)

# Pictures come from the open layout viewer, which reads the placed DEF.
pictures: $(CHAN)/placed.png $(TOP)/placed.png
$(CHAN)/placed.png: PICTURE_GROUPS = $(CHAN_PICTURE_GROUPS)
$(TOP)/placed.png: PICTURE_GROUPS = $(TOP_PICTURE_GROUPS)
%/placed.png: %/placed.def flow/common/picture.tcl
	( cd $* && LEVEL_BUILD=$(abspath $*) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  PICTURE_GROUPS="$(PICTURE_GROUPS)" openroad -no_splash -exit $(CURDIR)/flow/common/picture.tcl ) > $*/picture.log 2>&1

clean:
	rm -rf $(CHAN) $(TOP)

# CONTINUOUS INTEGRATION

ci:
	tests/ci.sh
