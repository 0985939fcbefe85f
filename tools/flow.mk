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

LAYOUT_ENV = BUILD=$(BUILD) THREADS=$(THREADS) SDC=$(SDC) FLOW_SETTINGS=$(FLOW_SETTINGS)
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
floorplan_inputs = $(BUILD)/1_synth.v $(SDC) $(FLOW)/setup.tcl $(FLOW)/floorplan.tcl $(FLOW_SHARED) $(FLOW_SETTINGS) $(PIN_VIEW)
floorplan_words = $(layout_tool)

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan
	@mkdir -p $(BUILD)/logs
	$(ROUTER) $(FLOW)/floorplan.tcl > $(BUILD)/logs/2_floorplan.log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/2_floorplan.log; exit 1; }

scan_inputs = $(BUILD)/2_floorplan.odb $(SDC) $(FLOW)/setup.tcl $(FLOW)/scan.tcl $(FLOW_SHARED) $(FLOW_SETTINGS)
scan_words = $(layout_tool)

$(BUILD)/3_scan.odb: $(BUILD)/stamps/scan
	@mkdir -p $(BUILD)/logs
	$(ROUTER) $(FLOW)/scan.tcl > $(BUILD)/logs/3_scan.log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/3_scan.log; exit 1; }

place_inputs = $(BUILD)/3_scan.odb $(SDC) $(FLOW)/setup.tcl $(FLOW)/place.tcl $(FLOW_SHARED) $(FLOW_SETTINGS)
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

# CLOCK TREE, ROUTING AND ECO
late_inputs = $(SDC) $(FLOW)/setup.tcl $(FLOW)/helpers.tcl $(FLOW_SHARED) $(FLOW_SETTINGS)

cts_inputs = $(BUILD)/4_place.odb $(late_inputs) $(FLOW)/cts.tcl scripts/clock_report.tcl
cts_words = $(layout_tool)

$(BUILD)/5_cts.odb: $(BUILD)/stamps/cts
	@mkdir -p $(BUILD)/logs
	$(ROUTER) $(FLOW)/cts.tcl > $(BUILD)/logs/5_cts.log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/5_cts.log; exit 1; }

route_inputs = $(BUILD)/5_cts.odb $(late_inputs) $(FLOW)/route.tcl scripts/clock_report.tcl
route_words = $(layout_tool)

$(BUILD)/6_route.odb: $(BUILD)/stamps/route
	$(ROUTER) $(FLOW)/route.tcl > $(BUILD)/logs/6_route.log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/6_route.log; exit 1; }

# The round reads parasitics that a session of their own extracted from the routed database.
eco_inputs = $(BUILD)/6_route.odb $(late_inputs) $(FLOW)/extract.tcl $(FLOW)/eco.tcl
eco_words = $(layout_tool)

$(BUILD)/6_eco.odb: $(BUILD)/stamps/eco
	env LAYOUT_STEP=6_route $(ROUTER) $(FLOW)/extract.tcl > $(BUILD)/logs/6_route_extract.log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/6_route_extract.log; exit 1; }
	$(ROUTER) $(FLOW)/eco.tcl > $(BUILD)/logs/6_eco.log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/6_eco.log; exit 1; }

# FINAL LAYOUT
# The platform has no layout of the memories, so they stay empty cells in the GDS.
KLAYOUT_TECH = $(KIT)/KLayout/asap7.lyt
CELL_GDS = $(foreach vt,L SL R,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEF = $(LEF) $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef
EMPTY_CELLS = (fakeram|fakeregfile).*
PYTHON_EXE ?= python3

final_inputs = $(BUILD)/6_eco.odb $(late_inputs) $(FLOW)/final.tcl scripts/clock_report.tcl \
               scripts/def_to_gds.py scripts/layout_image.tcl
final_words = $(layout_tool) $(CELL_GDS) $(KLAYOUT_TECH)

$(BUILD)/6_final.gds $(BUILD)/6_final.odb $(BUILD)/6_final.def &: $(BUILD)/stamps/final
	$(ROUTER) $(FLOW)/final.tcl > $(BUILD)/logs/6_final.log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/6_final.log; exit 1; }
	$(PYTHON_EXE) scripts/def_to_gds.py --def $(BUILD)/6_final.def --top ppe --tech $(KLAYOUT_TECH) \
	  --lef $(GDS_LEF) --gds $(CELL_GDS) --allow-empty '$(EMPTY_CELLS)' --out $(BUILD)/6_final.gds \
	  > $(BUILD)/logs/6_final_gds.log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/6_final_gds.log; exit 1; }
	env QT_QPA_PLATFORM=offscreen BUILD=$(BUILD) LAYOUT_DEF=$(BUILD)/6_final.def \
	  LAYOUT_IMAGE=$(BUILD)/reports/6_final.png openroad -no_splash -exit scripts/layout_image.tcl \
	  > $(BUILD)/logs/6_final_image.log 2>&1 || { tail -n 30 $(BUILD)/logs/6_final_image.log; exit 1; }

# VIEWS
# Each corner's timing model is written in a session of its own, from the SDC without its driving cells,
# and each mode's constraints likewise. The tool's stamp gives way to a line that names the make target,
# so that the copies under views/ equal a rebuilt set.
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEW_SDC_func = $(SDC)
VIEW_SDC_shift = constraints/shift.sdc
VIEW_MODEL_MODES ?= func
VIEW_NOTE = Generated by make views from the final layout; do not edit.
VIEW_STAMP = sed -i -e '1i $(1) $(VIEW_NOTE)$(2)' -e '1{/generated-by: /d}'

views_inputs = $(BUILD)/6_final.odb $(late_inputs) $(FLOW)/views.tcl $(FLOW)/view_timing.tcl \
               $(FLOW)/view_constraints.tcl $(foreach mode,$(VIEW_MODES),$(VIEW_SDC_$(mode)))
views_words = $(layout_tool) $(VIEW_MODEL_MODES)

$(BUILD)/views/ppe.lef: $(BUILD)/stamps/views
	@mkdir -p $(@D)
	$(ROUTER) $(FLOW)/views.tcl > $(BUILD)/logs/7_views.log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/7_views.log; exit 1; }
	$(call VIEW_STAMP,#) $(BUILD)/views/ppe.lef
	$(foreach mode,$(VIEW_MODES),\
	  env VIEW_MODE=$(mode) VIEW_SDC=$(VIEW_SDC_$(mode)) $(ROUTER) $(FLOW)/view_constraints.tcl \
	    > $(BUILD)/logs/7_views_$(mode).log 2>&1 || { tail -n 30 $(BUILD)/logs/7_views_$(mode).log; exit 1; }; \
	  $(call VIEW_STAMP,#) $(BUILD)/views/ppe_$(mode).sdc;)
	$(foreach mode,$(VIEW_MODEL_MODES),\
	  grep -v '^set_driving_cell' $(VIEW_SDC_$(mode)) > $(BUILD)/views/model_$(mode).sdc;)
	for mode in $(VIEW_MODEL_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    library=$$([ $$mode = func ] && echo ppe_$$corner || echo ppe_$${mode}_$$corner); \
	    env VIEW_CORNER=$$corner VIEW_MODE=$$mode $(ROUTER) $(FLOW)/view_timing.tcl \
	      > $(BUILD)/logs/7_views_$$library.log 2>&1 || { tail -n 30 $(BUILD)/logs/7_views_$$library.log; exit 1; }; \
	    $(call VIEW_STAMP,/*, */) $(BUILD)/views/$$library.lib; \
	  done; \
	done

# CHECKS
# Our own checks beyond sign-off. Each prints PASS or FAIL lines with its figures.
SHARES_NETLIST ?= $(BUILD)/4_place.def
POWER_DEF ?= $(BUILD)/4_place.def
POWER_SPEF ?=
POWER_BENCH ?= tb/ppe_tb.sv

xsim-rtl:
	env BUILD=$(BUILD) tools/xsim.sh rtl

xsim-plants:
	env BUILD=$(BUILD) tools/xsim.sh plants

XSIM_NETLIST ?= $(BUILD)/1_synth.v

xsim-netlist: $(XSIM_NETLIST)
	env BUILD=$(BUILD) tools/xsim.sh netlist $(XSIM_NETLIST)

shares: $(SHARES_NETLIST)
	python3 scripts/cell_shares.py $(SHARES_NETLIST)

power: $(POWER_DEF)
	env BUILD=$(BUILD) SDC=$(SDC) THREADS=$(THREADS) python3 scripts/power_ratios.py --def $(POWER_DEF) \
	  --bench $(POWER_BENCH) $(if $(POWER_SPEF),--spef $(POWER_SPEF))

# ECO 1
# Run with BUILD set to the ECO's folder and BASE_BUILD to the routed 1.0 layout. The plan compares
# the 1.0 netlist with the synthesized netlist of the changed RTL, and the ECO script applies it to the
# 1.0 database. The final stage and the views then run on the result as they do for 1.0.
BASE_BUILD ?= build/ppe

eco1_plan_inputs = $(BASE_BUILD)/6_final.v $(BUILD)/1_synth.v scripts/eco_cones.py scripts/liberty_cells.py
eco1_plan_words = $(LIBERTY)

$(BUILD)/eco1_plan.tcl: $(BUILD)/stamps/eco1_plan
	@mkdir -p $(BUILD)/logs
	python3 scripts/eco_cones.py --old $(BASE_BUILD)/6_final.v --new $(BUILD)/1_synth.v --liberty $(LIBERTY) \
	  --plan $(BUILD)/eco1_plan.json --tcl $@ > $(BUILD)/logs/6_eco1_plan.log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/6_eco1_plan.log; exit 1; }
	@tail -n 1 $(BUILD)/logs/6_eco1_plan.log

eco1_inputs = $(BASE_BUILD)/6_final.odb $(BUILD)/eco1_plan.tcl eco/eco1/eco.tcl $(late_inputs)
eco1_words = $(layout_tool)

$(BUILD)/6_eco1.odb: $(BUILD)/stamps/eco1
	env ECO_START=$(BASE_BUILD)/6_final.odb ECO_PLAN=$(BUILD)/eco1_plan.tcl FLOW=$(FLOW) \
	  $(ROUTER) eco/eco1/eco.tcl > $(BUILD)/logs/6_eco1.log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/6_eco1.log; exit 1; }

final_spef_inputs = $(BUILD)/6_final.odb $(FLOW)/extract.tcl $(FLOW)/helpers.tcl
final_spef_words = $(layout_tool)

$(BUILD)/6_final.spef: $(BUILD)/stamps/final_spef
	env LAYOUT_STEP=6_final $(ROUTER) $(FLOW)/extract.tcl > $(BUILD)/logs/6_final_extract.log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/6_final_extract.log; exit 1; }

.PHONY: eco1-layout
eco1-layout: $(BUILD)/6_eco1.odb
	cmp -s $(BUILD)/6_eco1.odb $(BUILD)/6_eco.odb || cp $(BUILD)/6_eco1.odb $(BUILD)/6_eco.odb
	$(MAKE) final views $(BUILD)/6_final.spef BUILD=$(BUILD) -o $(BUILD)/6_eco.odb
