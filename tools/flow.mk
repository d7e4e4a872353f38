# SYNTHESIS AND LAYOUT TOOLS
SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := /usr/local/bin/laypnr
THREADS     := 4

ASAP7     := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM

ss_libs = $(foreach vt,$(1),$(addprefix $(ASAP7_LIB)/asap7sc7p5t_, \
  SEQ_$(vt)VT_SS_nldm_220123.lib INVBUF_$(vt)VT_SS_nldm_220122.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  AO_$(vt)VT_SS_nldm_211120.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz))

SYNTH_LIBS_SS  := $(call ss_libs,L R SL)
SYNTH_CELL_LEF := $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# LVT flops only, no DFFHQx4 (it has no scan twin), no SLVT until placement repair
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *DFF*_R *DFF*_SL *_SL

# synthesize LEVEL TOP FILES SDC EXTRA_LIBS BLACKBOXES
define synthesize
	mkdir -p $(BUILD)/$(1)/synth
	SYNTH_OUT=$(BUILD)/$(1)/synth SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(2) \
	SYNTH_FILES="$(3)" SYNTH_SDC=$(4) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS="$(SYNTH_LIBS_SS) $(5)" SYNTH_BLACKBOXES="$(6)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_TECH_LEF=$(ASAP7)/lef/asap7_tech_1x_201209.lef \
	SYNTH_CELL_LEFS="$(SYNTH_CELL_LEF)" SYNTH_RC_TCL=$(ASAP7)/setRC.tcl \
	$(SYNTH_TOOL) --run-record $(BUILD)/$(1)/synth/run.json tools/synth.tcl > $(BUILD)/$(1)/synth/synth.log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]" $(BUILD)/$(1)/synth/synth.log || true
endef

# The stock flow runs its steps in the layout tool; the netlist comes from synthesis, so make
# is told with -o that the flow's own synthesis result is up to date.
define orfs
	$(MAKE) -f $(FLOW_HOME)/Makefile --no-print-directory \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(abspath $(BUILD)/$(1)/orfs) \
	  LEVEL_BUILD=$(abspath $(BUILD)/$(1)) PROJECT_ROOT=$(CURDIR) \
	  OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS) \
	  -o $(abspath $(BUILD)/$(1)/orfs)/results/asap7/$(1)/base/1_2_yosys.v \
	  -o $(abspath $(BUILD)/$(1)/orfs)/results/asap7/$(1)/base/1_2_yosys.sdc \
	  $(2)
endef

# run_layout LEVEL SCRIPT: one session of the layout tool on a script of the flow
define run_layout
	( cd $(BUILD)/$(1) && LEVEL_BUILD=$(abspath $(BUILD)/$(1)) PROJECT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
	  $(3) $(LAYOUT_TOOL) -threads $(THREADS) -exit $(CURDIR)/$(2) )
endef

# orfs_eco LEVEL: the ECO on the routed layout (eco.tcl), as the variant eco of the stock flow's
# results, which then makes the final report, parasitics and GDS again from its 6_1_fill.odb
define orfs_eco
	rm -rf $(BUILD)/$(1)/orfs/results/asap7/$(1)/eco $(BUILD)/$(1)/orfs/logs/asap7/$(1)/eco
	mkdir -p $(BUILD)/$(1)/orfs/results/asap7/$(1)/eco
	cp $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/6_final.odb $(BUILD)/$(1)/orfs/results/asap7/$(1)/eco/6_0_eco.odb
	cp $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/6_final.sdc $(BUILD)/$(1)/orfs/results/asap7/$(1)/eco/6_0_eco.sdc
	cp $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/6_final.sdc $(BUILD)/$(1)/orfs/results/asap7/$(1)/eco/6_final.sdc
	$(MAKE) -f $(FLOW_HOME)/Makefile --no-print-directory \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(abspath $(BUILD)/$(1)/orfs) \
	  LEVEL_BUILD=$(abspath $(BUILD)/$(1)) PROJECT_ROOT=$(CURDIR) \
	  OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS) FLOW_VARIANT=eco \
	  RUN_SCRIPT=$(CURDIR)/tools/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	$(MAKE) -f $(FLOW_HOME)/Makefile --no-print-directory \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(abspath $(BUILD)/$(1)/orfs) \
	  LEVEL_BUILD=$(abspath $(BUILD)/$(1)) PROJECT_ROOT=$(CURDIR) \
	  OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS) FLOW_VARIANT=eco \
	  do-6_report do-gds
endef
