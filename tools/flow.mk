THREADS ?= 8
EQUIV_WALL ?= 3600
export FLOW_HOME ?= /opt/orfs/flow

# LIBRARIES
# The first file sets the units (ps, fF), so the macros, in ns and pF, come last.
KIT = $(FLOW_HOME)/platforms/asap7
MACROS = fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeregfile_128x64
LIBERTY = $(foreach vt,LVT SLVT,$(addprefix $(KIT)/lib/NLDM/asap7sc7p5t_, \
            SIMPLE_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
            AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
          $(foreach macro,$(MACROS),$(KIT)/lib/NLDM/$(macro).lib)
LEF = $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
      $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach macro,$(MACROS),$(KIT)/lef/$(macro).lef)

# Tool versions count as inputs, so a new tool redoes its stages.
synth_tool = $(shell gatesyn --version)
layout_tool = $(shell laypnr --version)
equiv_tool = $(shell eqcheck --version) $(synth_tool)

LAYOUT_ENV = BUILD=$(BUILD) THREADS=$(THREADS) SDC=$(SDC)
ROUTER = env $(LAYOUT_ENV) laypnr -exit -no_splash -threads $(THREADS)
EQUIV_ENV = BUILD=$(BUILD) LANES=$(LANES) THREADS=$(THREADS) EQUIV_WALL=$(EQUIV_WALL)
export RTL LIBERTY LEF

# SYNTHESIS
synth_inputs = tools/synth.tcl $(RTL) $(SDC) /opt/signoff/sdc.tcl
synth_words = LANES=$(LANES) $(LIBERTY) $(LEF) $(synth_tool)

$(BUILD)/1_synth.v $(BUILD)/1_synth.sdc &: $(BUILD)/stamps/synth
	@mkdir -p $(BUILD)/logs
	rm -rf $(BUILD)/1_synth.stages
	env BUILD=$(BUILD) LANES=$(LANES) THREADS=$(THREADS) SDC=$(SDC) gatesyn tools/synth.tcl > $(BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/1_synth.log; exit 1; }
	cp $(SDC) $(BUILD)/1_synth.sdc
	@grep -h 'FLOW-040' $(BUILD)/logs/1_synth.log

# FLOORPLAN, SCAN AND PLACEMENT
floorplan_inputs = $(BUILD)/1_synth.v $(SDC) $(FLOW)/setup.tcl $(FLOW)/floorplan.tcl $(FLOW_SHARED)
floorplan_words = $(layout_tool)

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan
	@mkdir -p $(BUILD)/logs
	$(ROUTER) $(FLOW)/floorplan.tcl > $(BUILD)/logs/2_floorplan.log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/2_floorplan.log; exit 1; }

scan_inputs = $(BUILD)/2_floorplan.odb $(SDC) $(FLOW)/setup.tcl $(FLOW)/scan.tcl $(FLOW_SHARED)
scan_words = $(layout_tool)

$(BUILD)/3_scan.odb: $(BUILD)/stamps/scan
	@mkdir -p $(BUILD)/logs
	$(ROUTER) $(FLOW)/scan.tcl > $(BUILD)/logs/3_scan.log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/3_scan.log; exit 1; }

place_inputs = $(BUILD)/3_scan.odb $(SDC) $(FLOW)/setup.tcl $(FLOW)/place.tcl $(FLOW_SHARED)
place_words = $(layout_tool)

$(BUILD)/4_place.odb $(BUILD)/4_place.def &: $(BUILD)/stamps/place
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(ROUTER) $(FLOW)/place.tcl > $(BUILD)/logs/4_place.log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/4_place.log; exit 1; }

# EQUIVALENCE
.PHONY: eqcheck
eqcheck: equiv

# The placed netlist is compared without its scan outputs, with scan_en held low.
place_netlist_inputs = tools/placed_netlist.tcl $(BUILD)/4_place.odb
place_netlist_words = $(layout_tool)

$(BUILD)/equiv/4_place.v: $(BUILD)/stamps/place_netlist
	@mkdir -p $(@D)
	env BUILD=$(BUILD) laypnr -exit -no_splash tools/placed_netlist.tcl > $(BUILD)/logs/4_place_netlist.log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/4_place_netlist.log; exit 1; }

equiv_synth_inputs = tools/equiv.sh $(RTL) $(BUILD)/1_synth.v
equiv_synth_words = LANES=$(LANES) $(LIBERTY) $(equiv_tool)

$(BUILD)/equiv/synth.pass: $(BUILD)/stamps/equiv_synth
	env $(EQUIV_ENV) tools/equiv.sh synth $(BUILD)/1_synth.v

equiv_place_inputs = tools/equiv.sh $(RTL) $(BUILD)/equiv/4_place.v
equiv_place_words = LANES=$(LANES) $(LIBERTY) $(equiv_tool)

$(BUILD)/equiv/place.pass: $(BUILD)/stamps/equiv_place
	env $(EQUIV_ENV) tools/equiv.sh place $(BUILD)/equiv/4_place.v
