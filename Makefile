.SECONDEXPANSION:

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

FLOW_COMMON := $(filter-out flow/common/picture.tcl flow/common/abstract.tcl flow/common/ir_map.py,$(wildcard flow/common/*))

CHAN := $(BUILD)/txcal_chan
TOP  := $(BUILD)/txcal
CHAN_RESULTS := $(CHAN)/orfs/results/asap7/txcal_chan/base
TOP_RESULTS  := $(TOP)/orfs/results/asap7/txcal/base

SRAM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
             $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# flow_sdc SDC OUT: the functional constraints with scan enable and test mode left free, so that
# the layout's hold repair also covers the shift paths. Sign-off holds them in each mode.
define flow_sdc
	grep -v -E '^set_case_analysis 0 \[get_ports (scan_en|test_mode)\]' $(1) > $(2)
	test $$(grep -c set_case_analysis $(1)) -eq $$(( $$(grep -c set_case_analysis $(2)) + 2 ))
endef

# final_copy LEVEL_BUILD RESULTS: the routed layout under the names that sign-off reads
define final_copy
	cp $(2)/6_final.odb $(1)/final.odb
	cp $(2)/6_final.def $(1)/final.def
	cp $(2)/6_final.gds $(1)/final.gds
	cp $(2)/6_final.v $(1)/final.v
	cp $(2)/6_final.spef $(1)/final.spef
endef

.PHONY: all ci synth-chan place-chan route-chan abstract-chan synth-top place-top route-top abstract-top views check-floorplan pictures ir-map clean
all: views

# CHANNEL PARTITION
synth-chan: $(CHAN)/synth/synth.v
$(CHAN)/synth/synth.v: $(CHAN_FILES) $(CHAN_SDC) tools/synth.tcl
	$(call synthesize,txcal_chan,txcal_chan,$(CHAN_FILES),$(CHAN_SDC),,)

$(CHAN)/start_utilization.txt: $(CHAN)/synth/synth.v flow/txcal_chan/outline.tcl flow/txcal_chan/config.mk
	$(call run_layout,txcal_chan,flow/txcal_chan/outline.tcl) > $(CHAN)/outline.log || { tail -3 $(CHAN)/outline.log; exit 1; }
	cat $@

place-chan: $(CHAN)/placed.def
$(CHAN)/placed.def: $(CHAN)/synth/synth.v $(CHAN)/start_utilization.txt $(FLOW_COMMON) $(wildcard flow/txcal_chan/*)
	rm -rf $(CHAN)/orfs && mkdir -p $(CHAN_RESULTS)
	$(call flow_sdc,$(CHAN_SDC),$(CHAN)/func.sdc)
	cp $(CHAN)/synth/synth.v $(CHAN_RESULTS)/1_2_yosys.v
	cp $(CHAN)/func.sdc $(CHAN_RESULTS)/1_2_yosys.sdc
	$(call orfs,txcal_chan,place)

# Clock tree, routing, fill and GDS. The stages after placement are removed first, so that a
# change of their hooks takes effect.
$(CHAN)/routed.odb: $(CHAN)/placed.def $(FLOW_COMMON) $(wildcard flow/txcal_chan/*)
	rm -f $(CHAN_RESULTS)/[456]_*
	$(call orfs,txcal_chan,finish)
	cp $(CHAN_RESULTS)/6_final.odb $@

# ECO on the routed layout: timing repair at both corners on extracted parasitics, routing of the
# changed nets, fill, parasitics and GDS again.
route-chan: $(CHAN)/final.def
$(CHAN)/final.def: $(CHAN)/routed.odb tools/eco.tcl
	$(call orfs_eco,txcal_chan)
	$(call final_copy,$(CHAN),$(CHAN)/orfs/results/asap7/txcal_chan/eco)

# Timing views and abstract of the routed partition, one session per corner.
abstract-chan: $(CHAN)/abstract/txcal_chan.lef
$(CHAN)/abstract/txcal_chan.lef: $(CHAN)/final.def flow/common/abstract.tcl
	rm -rf $(CHAN)/abstract && mkdir -p $(CHAN)/abstract
	grep -v set_driving_cell $(CHAN_SDC) > $(CHAN)/abstract/txcal_chan.sdc
	for corner in fast typical slow; do \
	  $(call run_layout,txcal_chan,flow/common/abstract.tcl,VIEW_LEVEL=txcal_chan VIEW_CORNER=$$corner) \
	    > $(CHAN)/abstract/$$corner.log || exit 1; \
	done

# TOP
synth-top: $(TOP)/synth/synth.v
$(TOP)/synth/synth.v: $(TOP_FILES) $(TOP_SDC) tools/synth.tcl $(CHAN)/abstract/txcal_chan.lef
	$(call synthesize,txcal,txcal,$(TOP_FILES),$(TOP_SDC),$(CHAN)/abstract/txcal_chan_slow.lib $(SRAM_LIBS),txcal_chan)

$(TOP)/outline.txt: $(CHAN)/abstract/txcal_chan.lef flow/txcal/outline.tcl flow/txcal/config.mk flow/txcal_chan/config.mk
	$(call run_layout,txcal,flow/txcal/outline.tcl) > $(TOP)/outline.log || { tail -3 $(TOP)/outline.log; exit 1; }
	cat $@

place-top: $(TOP)/placed.def
$(TOP)/placed.def: $(TOP)/synth/synth.v $(TOP)/outline.txt $(FLOW_COMMON) $(wildcard flow/txcal/*) tools/layout_settings.tcl
	rm -rf $(TOP)/orfs && mkdir -p $(TOP_RESULTS)
	$(call flow_sdc,$(TOP_SDC),$(TOP)/func.sdc)
	cat flow/txcal/port_hold.sdc >> $(TOP)/func.sdc
	cp $(TOP)/synth/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP)/func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(call orfs,txcal,place)

$(TOP)/routed.odb: $(TOP)/placed.def $(FLOW_COMMON) $(wildcard flow/txcal/*)
	rm -f $(TOP_RESULTS)/[456]_*
	$(call orfs,txcal,finish)
	cp $(TOP_RESULTS)/6_final.odb $@

# ECO on the routed layout, as for the partition.
route-top: $(TOP)/final.def
$(TOP)/final.def: $(TOP)/routed.odb tools/eco.tcl
	$(call orfs_eco,txcal)
	$(call final_copy,$(TOP),$(TOP)/orfs/results/asap7/txcal/eco)

abstract-top: $(TOP)/abstract/txcal.lef
$(TOP)/abstract/txcal.lef: $(TOP)/final.def flow/common/abstract.tcl
	rm -rf $(TOP)/abstract && mkdir -p $(TOP)/abstract
	grep -v set_driving_cell $(TOP_SDC) > $(TOP)/abstract/txcal.sdc
	for corner in fast typical slow; do \
	  $(call run_layout,txcal,flow/common/abstract.tcl,VIEW_LEVEL=txcal VIEW_CORNER=$$corner \
	    VIEW_MACRO_LIBS="$(abspath $(CHAN))/abstract/txcal_chan_$$corner.lib $(SRAM_LIBS)") \
	    > $(TOP)/abstract/$$corner.log || exit 1; \
	done

# HAND-OFF VIEWS
# GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of each level.
views: $(BUILD)/views/txcal_chan/txcal_chan.gds $(BUILD)/views/txcal/txcal.gds
$(BUILD)/views/%.gds: $(BUILD)/$$(*F)/abstract/$$(*F).lef
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(BUILD)/$(*F)/final.gds $@
	cp $(BUILD)/$(*F)/final.v $(@D)/$(*F).v
	cp $(BUILD)/$(*F)/final.spef $(@D)/$(*F).spef
	cp $(BUILD)/$(*F)/abstract/$(*F).lef $(BUILD)/$(*F)/abstract/$(*F)_*.lib $(@D)/
	cp constraints/$(*F).func.sdc constraints/$(*F).shift.sdc $(@D)/

# LANE PIN ORDER
# The converter die's table of the north-edge lane pins, read from the routed top. It fails, and
# writes nothing, when the routed order is not the one that the pin scripts place.
PIN_ORDER_DEF ?= $(TOP)/final.def
PIN_ORDER_OUT ?= doc/lane_pin_order.rst
.PHONY: pin-order
pin-order: $(TOP)/final.def $(CHAN)/abstract/txcal_chan.lef
	$(call run_layout,txcal,flow/lane_pin_order.tcl,PIN_ORDER_DEF=$(abspath $(PIN_ORDER_DEF)) PIN_ORDER_OUT=$(abspath $(PIN_ORDER_OUT)))

# OWN CHECKS
# Timing, clock and cell checks that sign-off does not make. Each session writes a short report
# with figure lines into build/checks, and tests/judge.sh holds the figures to their limits and to
# signoff/pending.
CHECKS := $(BUILD)/checks

# own_session LEVEL SCRIPT VARS LOG: one timing session, whose log is shown when it fails
define own_session
	$(call run_layout,$(1),$(2),$(3)) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef

.PHONY: check-chan check-top check-slvt check-scan
check-chan: $(CHAN)/final.def
	mkdir -p $(CHECKS)
	$(call own_session,txcal_chan,tests/clock_tree.tcl,CORNER=SS,$(CHECKS)/clock_tree_txcal_chan.log)
	$(call own_session,txcal_chan,tests/lane_skew.tcl,CORNER=SS,$(CHECKS)/lane_skew_txcal_chan_SS.log)
	$(call own_session,txcal_chan,tests/lane_skew.tcl,CORNER=FF,$(CHECKS)/lane_skew_txcal_chan_FF.log)
	tests/judge.sh $(CHECKS)/clock_tree_txcal_chan.txt $(CHECKS)/lane_skew_txcal_chan_SS.txt \
	  $(CHECKS)/lane_skew_txcal_chan_FF.txt

# Flat timing of the top with the partition's routed netlist and parasitics in every copy.
check-top: $(CHAN)/final.def $(TOP)/final.def
	mkdir -p $(CHECKS)
	$(call own_session,txcal,tests/flat_timing.tcl,MODE=func CORNER=SS,$(CHECKS)/flat_func_SS.log)
	$(call own_session,txcal,tests/flat_timing.tcl,MODE=func CORNER=FF,$(CHECKS)/flat_func_FF.log)
	$(call own_session,txcal,tests/flat_timing.tcl,MODE=shift CORNER=SS,$(CHECKS)/flat_shift_SS.log)
	$(call own_session,txcal,tests/flat_timing.tcl,MODE=shift CORNER=FF,$(CHECKS)/flat_shift_FF.log)
	$(call own_session,txcal,tests/clock_tree.tcl,CORNER=SS,$(CHECKS)/clock_tree_txcal.log)
	$(call own_session,txcal,tests/lane_skew.tcl,CORNER=SS,$(CHECKS)/lane_skew_txcal_SS.log)
	$(call own_session,txcal,tests/lane_skew.tcl,CORNER=FF,$(CHECKS)/lane_skew_txcal_FF.log)
	awk 'FNR > 1 || NR == 1' $(CHECKS)/lane_skew_txcal_SS.csv $(CHECKS)/lane_skew_txcal_FF.csv > $(CHECKS)/lane_skew.csv
	tests/judge.sh $(CHECKS)/flat_func_SS.txt $(CHECKS)/flat_func_FF.txt $(CHECKS)/flat_shift_SS.txt \
	  $(CHECKS)/flat_shift_FF.txt $(CHECKS)/clock_tree_txcal.txt \
	  $(CHECKS)/lane_skew_txcal_SS.txt $(CHECKS)/lane_skew_txcal_FF.txt

check-slvt: $(CHAN)/final.def $(TOP)/final.def
	tests/slvt_share.sh $(CHAN) $(TOP)
	tests/judge.sh $(CHECKS)/slvt_share.txt

# Scan shift through every chain of each level's routed netlist.
check-scan: $(CHAN)/final.def $(TOP)/final.def
	tests/scan_shift.sh txcal_chan
	tests/scan_shift.sh txcal

# Own proofs that survivors of the top's mutant check change no output of the smallest unit that
# holds them, and that a caught mutant gives a difference. The open cases are survivors that no
# proof has decided; they fail and stay out of the sign-off target.
.PHONY: mutant-proofs mutant-proofs-open
mutant-proofs:
	tests/mutant_proof.sh $(CHECKS)/mutant_proofs tests/cases/mutants/*.patch
mutant-proofs-open:
	tests/mutant_proof.sh $(CHECKS)/mutant_proofs_open tests/cases/mutants/open/*.patch

# SIGN-OFF
# Every level from its sources to GDS and views, then the sign-off command at each level and the
# own checks. Every step runs, and the target fails if any of them failed.
# Each sign-off run takes SIGNOFF_JOBS checks at a time. Its figures do not depend on the number.
# SIGNOFF_FLAGS=--record writes the runs' main figures into runs/signoff.csv after a change that
# moves them.
SIGNOFF_JOBS ?= 10
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: views
	status=0; \
	signoff run signoff/txcal_chan.toml --out $(BUILD)/signoff/txcal_chan -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/txcal.toml --out $(BUILD)/signoff/txcal -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) check-chan || status=1; \
	$(MAKE) check-top || status=1; \
	$(MAKE) check-slvt || status=1; \
	$(MAKE) check-scan || status=1; \
	$(MAKE) mutant-proofs || status=1; \
	tools/eqcheck.sh txcal_chan $(CHAN)/final.v || status=1; \
	tools/eqcheck.sh txcal $(TOP)/final.v || status=1; \
	exit $$status

# CHECKS AND PICTURES
check-floorplan: $(CHAN)/placed.def $(TOP)/placed.def
	$(call run_layout,txcal_chan,flow/check_floorplan.tcl,CHECK_LEVEL=txcal_chan)
	$(call run_layout,txcal,flow/check_floorplan.tcl,CHECK_LEVEL=txcal)

# Pictures come from the open layout viewer, which reads the placed DEF.
pictures: $(CHAN)/placed.png $(TOP)/placed.png $(CHAN)/final.png $(TOP)/final.png
$(CHAN)/placed.png $(CHAN)/final.png: PICTURE_GROUPS = $(CHAN_PICTURE_GROUPS)
$(TOP)/placed.png $(TOP)/final.png: PICTURE_GROUPS = $(TOP_PICTURE_GROUPS)
# picture LEVEL_BUILD STAGE
define picture
	( cd $(1) && LEVEL_BUILD=$(abspath $(1)) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$(2) \
	  PICTURE_GROUPS="$(PICTURE_GROUPS)" openroad -no_splash -exit $(CURDIR)/flow/common/picture.tcl ) > $(1)/picture_$(2).log 2>&1
endef
%/placed.png: %/placed.def flow/common/picture.tcl
	$(call picture,$*,placed)
%/final.png: %/final.def flow/common/picture.tcl
	$(call picture,$*,final)

# Per-lane skew table for integration, from the own lane skew checks of both levels.
LANE_SKEW_COMMIT ?= $(shell git rev-parse --short HEAD)
.PHONY: lane-skew-table
lane-skew-table:
	python3 tests/lane_skew_table.py $(CHECKS) $(LANE_SKEW_COMMIT) runs/lane_skew.csv doc/lane_skew_table.rst

# Power at TT by unit and kind, from the whole sign-off runs of both levels.
POWER_RELEASE ?= 1.0
.PHONY: power-breakdown
power-breakdown:
	for level in txcal_chan txcal; do \
	  $(call run_layout,$$level,tests/power_breakdown.tcl,BREAKDOWN_RUN=$(abspath $(BUILD))/signoff/$$level \
	    BREAKDOWN_ODB=$(abspath $(BUILD))/$$level/final.odb BREAKDOWN_OUT=$(abspath $(BUILD))/signoff/$$level.power.tsv) \
	    > $(BUILD)/signoff/$$level.power.log 2>&1 || { tail -5 $(BUILD)/signoff/$$level.power.log; exit 1; }; \
	done
	python3 tests/power_breakdown.py runs/power_breakdown_$(POWER_RELEASE).rst "release $(POWER_RELEASE)" \
	  txcal_chan=$(BUILD)/signoff/txcal_chan.power.tsv:signoff/txcal_chan.limits.toml \
	  txcal=$(BUILD)/signoff/txcal.power.tsv:signoff/txcal.limits.toml

# Map of the static drop from the sign-off run of a level, per supply net.
ir-map:
	for net in VDD VSS; do \
	  python3 flow/common/ir_map.py $(BUILD)/signoff/txcal/ir/$$net.voltage.csv $(TOP)/final.def $(BUILD)/signoff/txcal_ir_$$net.png || exit 1; \
	done

clean:
	rm -rf $(CHAN) $(TOP) $(CHECKS) $(BUILD)/views

# CONTINUOUS INTEGRATION

ci:
	tests/ci.sh
