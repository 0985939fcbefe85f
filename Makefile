BUILD ?= build/ppe
LANES ?= 2
SDC ?= constraints/func.sdc
FLOW ?= flow
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL ?= $(DESIGN_FILES)

# Files in the flow folder other than the stage scripts count for every layout stage. The scripts from
# the clock tree on count only for their own stages.
LATE_STAGES := $(addprefix $(FLOW)/,cts.tcl route.tcl eco.tcl final.tcl views.tcl view_timing.tcl view_constraints.tcl \
                 extract.tcl helpers.tcl)
FLOW_SHARED := $(filter-out $(FLOW)/floorplan.tcl $(FLOW)/scan.tcl $(FLOW)/place.tcl $(FLOW)/setup.tcl \
                $(LATE_STAGES), $(shell find $(FLOW) -type f 2>/dev/null | sort))

# The released LEF whose signal pins the floorplan keeps, as the settings name it last, is an input of
# the floorplan.
PIN_VIEW = $(filter-out "",$(lastword $(shell sed -n 's/^set pin_view \([^ ;]*\).*/\1/p' $(FLOW)/setup.tcl $(FLOW_SETTINGS))))

.DELETE_ON_ERROR:
.PHONY: synth floorplan scan place cts route eco final views layout equiv ci-flow clean FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb
route: $(BUILD)/6_route.odb
eco: $(BUILD)/6_eco.odb
final: $(BUILD)/6_final.gds
views: $(BUILD)/views/ppe.lef
layout: final views
equiv: $(BUILD)/equiv/synth.pass $(BUILD)/equiv/place.pass
ci-flow: place equiv

.PHONY: xsim xsim-rtl xsim-plants xsim-netlist shares power
xsim: xsim-rtl xsim-plants xsim-netlist

clean:
	rm -rf $(BUILD)

include tools/flow.mk

# STAGE HASHES
# A stage runs again when the content of its inputs changes, not their dates.
# Its stamp lists the sha256 of each input and is rewritten only when that
# list changes, so a stage whose inputs came out the same stays as it is.
# Only inputs under BUILD are prerequisites, so that a missing source is
# reported by name.
built_inputs = $(filter $(BUILD)/%,$($(1)_inputs))

.SECONDEXPANSION:
$(BUILD)/stamps/%: $$(call built_inputs,$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $($*_inputs) > $@.next && echo '$($*_words)' >> $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "$* inputs changed"; fi

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	BUILD=$(BUILD) scripts/ci_checks.sh

# MUTANT PROOFS
# Each surviving mutant in tests/mutants is proved to change no output, and each control must come
# out as a difference. The last step proves that every clock gate of the core opens in reset.
FORMAL_BUILD ?= build/formal

.PHONY: mutant-proofs l4-mutant-proofs
mutant-proofs:
	FORMAL_BUILD=$(FORMAL_BUILD) DESIGN=design.json LANES=2 bash tests/mutants/prove.sh all
	FORMAL_BUILD=$(FORMAL_BUILD) DESIGN=design.json LANES=2 bash tests/mutants/reset_term.sh

# The four-lane derivative's survivors, on its patched copy of the sources. Its prefix adder mutant
# must come out as a difference, which the bench misses, and the adder check then reports it.
l4-mutant-proofs: FORMAL_BUILD = build/formal_l4
l4-mutant-proofs: l4-src
	FORMAL_BUILD=$(FORMAL_BUILD) DESIGN=$(L4_SRC)/design.json LANES=4 bash tests/mutants/prove.sh @l4/mutants.txt
	FORMAL_BUILD=$(FORMAL_BUILD) DESIGN=$(L4_SRC)/design.json LANES=4 bash tests/mutants/reset_term.sh
	FORMAL_BUILD=$(FORMAL_BUILD) DESIGN=$(L4_SRC)/design.json bash tests/mutants/adder_sum.sh

# Release 2.1 draws the derivative's survivors, so the same proofs run on its patched copy.
.PHONY: eco2-mutant-proofs
eco2-mutant-proofs: FORMAL_BUILD = build/formal_eco2
eco2-mutant-proofs: eco2-src
	FORMAL_BUILD=$(FORMAL_BUILD) DESIGN=$(ECO2_SRC)/design.json LANES=4 bash tests/mutants/prove.sh @l4/mutants.txt
	FORMAL_BUILD=$(FORMAL_BUILD) DESIGN=$(ECO2_SRC)/design.json LANES=4 bash tests/mutants/reset_term.sh
	FORMAL_BUILD=$(FORMAL_BUILD) DESIGN=$(ECO2_SRC)/design.json bash tests/mutants/adder_sum.sh

# SIGN-OFF
# Rebuilds the 1.0 layout, the ECO, the 1.1 GHz grade, the four-lane derivative, its metal-only revision
# and the deeper-accumulator derivative from the sources, runs the sign-off command on all six and the
# project's own checks on every layout beside it; the own checks go on past a failing one (-k), so that
# every layout's checks run and each failure is reported. SIGNOFF_FLAGS=--record renews runs/signoff.csv,
# and the release target runs the release bars.
SIGNOFF_FLAGS ?=

.PHONY: signoff own-checks release
signoff: layout eco1 grade l4 eco2 s128
	@mkdir -p $(BUILD)/logs
	$(MAKE) -k own-checks eco1-checks grade-checks l4-checks eco2-checks s128-checks > $(BUILD)/logs/own_checks.log 2>&1 & checks=$$!; \
	status=0; \
	signoff run signoff/ppe.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/ppe_eco1.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/ppe_1100.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/ppe_l4.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/ppe_l4_eco2.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/ppe_s128.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) eco2-rails >> $(BUILD)/logs/own_checks.log 2>&1 || status=1; \
	if wait $$checks; then echo "own checks: PASS"; else echo "own checks: FAIL ($(BUILD)/logs/own_checks.log)"; status=1; fi; \
	grep -h '^\(PASS\|FAIL\)' $(BUILD)/logs/own_checks.log; \
	exit $$status

release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

own-checks: layout
	python3 scripts/check_floorplan.py --chains $(BUILD)
	$(MAKE) view-checks
	python3 scripts/scan_shift_sim.py --def $(BUILD)/6_final.def $(BUILD)
	$(MAKE) xsim gate-idle shares SHARES_NETLIST=$(BUILD)/6_final.def
	$(MAKE) power POWER_DEF=$(BUILD)/6_final.def POWER_SPEF=$(BUILD)/6_route.spef

# IDLE CLOCK GATES
# Every engine clock gate must stay closed while the engine is idle after reset, and the loader gate
# faults that the port-level bench can't see must be reported.
.PHONY: gate-idle
gate-idle:
	env BUILD=$(BUILD) bash tests/gates/run.sh

# DROP AT EACH OFFSET OF THE CHIP'S ROWS
# The chip may place its M8 rows anywhere across their 40 um pitch. Each offset gets a copy of the
# sign-off configuration with its own feed points, and the drop is judged at every one.
DROP_OFFSETS ?= 2.5 12.5 22.5 32.5
DROP_DIR ?= $(BUILD)/drop
DROP_CONFIG ?= signoff/ppe.toml

.PHONY: drop-offsets
drop-offsets: layout
	mkdir -p $(DROP_DIR)
	for offset in $(DROP_OFFSETS); do \
	  python3 scripts/feed_points.py $(BUILD)/6_final.def --config $(DROP_CONFIG) --vdd-offset $$offset \
	    --vss-offset $$(awk "BEGIN { print $$offset + 20 }") > $(DROP_DIR)/rows$$offset.toml || exit 1; \
	  signoff run $(DROP_DIR)/rows$$offset.toml --only power,ir --out $(DROP_DIR)/rows$$offset \
	    > $(DROP_DIR)/rows$$offset.log 2>&1 & \
	done; wait
	python3 scripts/drop_offsets.py $(addprefix $(DROP_DIR)/rows,$(DROP_OFFSETS))

# HAND-OFF VIEWS
# views/ holds the LEF, Liberty and SDC as make views writes them. The netlist stays out of the
# repository, so its size and digest are printed for the release record.
VIEW_FILES = ppe.lef ppe_SS.lib ppe_TT.lib ppe_FF.lib ppe_func.sdc ppe_shift.sdc
VIEWS ?= $(BUILD)/views

.PHONY: views-commit view-checks
views-commit: views
	mkdir -p views
	cp $(addprefix $(BUILD)/views/,$(VIEW_FILES)) views/
	cp $(BUILD)/reports/scan_order.txt views/ppe_scan_order.txt
	@echo "netlist $(BUILD)/views/ppe.v: $$(stat -c %s $(BUILD)/views/ppe.v) bytes," \
	  "sha256 $$(sha256sum $(BUILD)/views/ppe.v | cut -d ' ' -f 1)"

view-checks: $(VIEWS)/ppe.lef $(BUILD)/6_final.def $(BUILD)/6_final.gds
	$(PYTHON_EXE) scripts/check_view_lef.py --lef $(VIEWS)/ppe.lef --def $(BUILD)/6_final.def --gds $(BUILD)/6_final.gds
	python3 scripts/check_view_timing.py --sdc $(VIEWS)/ppe_func.sdc $(foreach corner,SS TT FF,$(VIEWS)/ppe_$(corner).lib)

# ECO 1
# The change of release 1.1 is made on the routed 1.0 database. Its RTL and bench changes are patches
# in eco/eco1, applied to a copy of the sources under ECO1_BUILD/src, whose design.json points at the
# patched copies.
ECO1_BUILD ?= build/ppe_eco1
ECO1_SRC = $(ECO1_BUILD)/src
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))

# The copy is made aside and synchronized by content, so that a run reading it is not disturbed.
# Arguments: the copy's folder, its patches, and further settings of its design description.
define patched_copy
	rm -rf $(1).next
	mkdir -p $(1).next $(1)
	cp -r rtl tb design.json $(1).next/
	for patch in $(2); do patch -s -p1 -d $(1).next < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(1) --staged $(1).next $(3) > $(1).next/design.json
	rsync -rc --delete $(1).next/ $(1)/
	rm -rf $(1).next
endef

.PHONY: eco1-src
eco1-src:
	$(call patched_copy,$(ECO1_SRC),$(ECO1_PATCHES))

# The ECO's own RTL list, read from the patched copy once it exists. Every make in the ECO's folder
# gets that list and treats the ECO's database as given, so that no 1.0 stage runs there.
ECO1_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_SRC)/design.json"))["files"]))')
ECO1_MAKE = $(MAKE) BUILD=$(ECO1_BUILD) RTL="$(ECO1_RTL)" -o $(ECO1_BUILD)/6_eco.odb

.PHONY: eco1 eco1-checks
eco1: layout eco1-src
	$(MAKE) eco1-layout BUILD=$(ECO1_BUILD) BASE_BUILD=$(BUILD) RTL="$(ECO1_RTL)"

# The own checks on the ECO's layout. The planted faults of the four-state simulation check that
# simulation itself and stay with 1.0.
eco1-checks: eco1
	python3 scripts/check_floorplan.py --chains --def $(ECO1_BUILD)/6_final.def \
	  --floorplan-def $(BUILD)/2_floorplan.def $(ECO1_BUILD)
	$(ECO1_MAKE) view-checks
	python3 scripts/scan_shift_sim.py --def $(ECO1_BUILD)/6_final.def $(ECO1_BUILD)
	$(ECO1_MAKE) xsim-rtl xsim-netlist gate-idle shares SHARES_NETLIST=$(ECO1_BUILD)/6_final.def
	$(ECO1_MAKE) power POWER_DEF=$(ECO1_BUILD)/6_final.def POWER_SPEF=$(ECO1_BUILD)/6_final.spef \
	  POWER_BENCH=$(ECO1_SRC)/tb/ppe_tb.sv

# The own equivalence proof of the ECO's synthesized netlist against the patched RTL.
.PHONY: eco1-equiv
eco1-equiv: eco1-src
	$(ECO1_MAKE) $(ECO1_BUILD)/equiv/synth.pass

.PHONY: eco1-views-commit
eco1-views-commit: eco1
	mkdir -p views/1.1
	cp $(addprefix $(ECO1_BUILD)/views/,$(VIEW_FILES)) views/1.1/
	cp $(ECO1_BUILD)/reports/scan_order.txt views/1.1/ppe_scan_order.txt
	@echo "netlist $(ECO1_BUILD)/views/ppe.v: $$(stat -c %s $(ECO1_BUILD)/views/ppe.v) bytes," \
	  "sha256 $$(sha256sum $(ECO1_BUILD)/views/ppe.v | cut -d ' ' -f 1)"

# The cells that the ECO removes are named in the sign-off configuration's frozen table.
.PHONY: eco1-frozen
eco1-frozen: eco1
	python3 scripts/eco_frozen.py $(ECO1_BUILD)/eco1_plan.json --config signoff/ppe_eco1.toml

# Pictures for the run record: the routed ECO layout, and the ECO's region with its new cells
# highlighted, each 520 pixels wide in 256 colors.
RECORD_WIDTH = 520

.PHONY: eco1-image
eco1-image: eco1
	env QT_QPA_PLATFORM=offscreen BUILD=$(ECO1_BUILD) LAYOUT_DEF=$(ECO1_BUILD)/6_final.def LAYOUT_WIDTH=$(RECORD_WIDTH) \
	  LAYOUT_IMAGE=$(ECO1_BUILD)/reports/6_final_record.png openroad -no_splash -exit scripts/layout_image.tcl \
	  > $(ECO1_BUILD)/logs/6_final_record_image.log 2>&1 || { tail -n 30 $(ECO1_BUILD)/logs/6_final_record_image.log; exit 1; }
	env QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO1_BUILD)/6_final.def ECO_PREFIX=eco1_ LAYOUT_WIDTH=$(RECORD_WIDTH) \
	  LAYOUT_IMAGE=$(ECO1_BUILD)/reports/6_eco1_cells.png openroad -gui -no_splash scripts/eco_image.tcl \
	  > $(ECO1_BUILD)/logs/6_eco1_image.log 2>&1 || { tail -n 30 $(ECO1_BUILD)/logs/6_eco1_image.log; exit 1; }
	for image in 6_final_record 6_eco1_cells; do \
	  convert $(ECO1_BUILD)/reports/$$image.png -colors 256 PNG8:$(ECO1_BUILD)/reports/$$image.png || exit 1; \
	done

# SPEED GRADE AT 1.1 GHZ
# Release 1.1's function with the core clock at 909 ps, implemented anew in the 1.0 outline. Its
# sources are the 1.1 copy with the grade's own patches, and its flow settings and constraints are
# its own.
GRADE_BUILD ?= build/ppe_1100
GRADE_SRC = $(GRADE_BUILD)/src
GRADE_SDC = constraints/func_1100.sdc
GRADE_SETTINGS = flow_1100/settings.tcl
GRADE_PATCHES = $(ECO1_PATCHES) $(sort $(wildcard flow_1100/*.patch))

.PHONY: grade-src grade
grade-src:
	$(call patched_copy,$(GRADE_SRC),$(GRADE_PATCHES),--period core_clk=0.909 --sdc $(GRADE_SDC))

GRADE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_SRC)/design.json"))["files"]))')
GRADE_MAKE = $(MAKE) BUILD=$(GRADE_BUILD) RTL="$(GRADE_RTL)" SDC=$(GRADE_SDC) FLOW_SETTINGS=$(GRADE_SETTINGS) \
             VIEW_MODEL_MODES="func shift"

grade: grade-src
	$(GRADE_MAKE) layout $(GRADE_BUILD)/6_final.spef

# A routed layout timed with extracted wires under the current constraints: the failing endpoints at
# each corner, counted by group of logic.
SLACK_LAYOUT ?= $(BUILD)/6_final
SLACK_SPEF ?= $(SLACK_LAYOUT).spef
SLACK_DIR ?= $(BUILD)/slack

.PHONY: endpoint-slack grade-plan grade-slack
endpoint-slack:
	mkdir -p $(SLACK_DIR)
	env LAYOUT_DB=$(SLACK_LAYOUT).odb LAYOUT_SPEF=$(SLACK_SPEF) SLACK_DIR=$(SLACK_DIR) \
	  $(ROUTER) scripts/endpoint_slack.tcl > $(SLACK_DIR)/log.txt 2>&1 || { tail -n 30 $(SLACK_DIR)/log.txt; exit 1; }
	for report in setup_SS hold_SS hold_FF; do \
	  echo "$$report"; python3 scripts/slack_groups.py $(SLACK_DIR)/$$report.txt || exit 1; \
	done
	grep -m 3 'ENA' $(SLACK_DIR)/gate_enables.txt

# The plan of the grade: the routed 1.1 layout timed at 909 ps.
grade-plan: eco1 grade-src
	$(GRADE_MAKE) endpoint-slack SLACK_LAYOUT=$(ECO1_BUILD)/6_final SLACK_DIR=$(GRADE_BUILD)/plan

grade-slack: grade
	$(GRADE_MAKE) endpoint-slack SLACK_LAYOUT=$(GRADE_BUILD)/4_place SLACK_SPEF= SLACK_DIR=$(GRADE_BUILD)/slack_placed
	$(GRADE_MAKE) endpoint-slack

# The own checks on the grade's layout, with its utilization bound, its period and macro power in the
# activity runs, and its clock insertion against 1.1's.
.PHONY: grade-checks grade-ci-flow grade-equiv grade-drop-offsets grade-views-commit
grade-checks: grade
	python3 scripts/check_floorplan.py --chains --utilization-max 0.55 --def $(GRADE_BUILD)/6_final.def $(GRADE_BUILD)
	$(GRADE_MAKE) view-checks
	python3 scripts/scan_shift_sim.py --def $(GRADE_BUILD)/6_final.def $(GRADE_BUILD)
	$(GRADE_MAKE) xsim-rtl xsim-netlist gate-idle shares SHARES_NETLIST=$(GRADE_BUILD)/6_final.def
	env BUILD=$(GRADE_BUILD) SDC=$(GRADE_SDC) THREADS=$(THREADS) python3 scripts/power_ratios.py \
	  --def $(GRADE_BUILD)/6_final.def --spef $(GRADE_BUILD)/6_final.spef --bench $(GRADE_SRC)/tb/ppe_tb.sv \
	  --period-ns 0.909 --idle-from-figures --limits signoff/ppe_1100.limits.toml
	$(MAKE) clock-insertion BUILD=$(ECO1_BUILD) INSERTION_DIR=$(GRADE_BUILD)/reports/insertion_1.1
	$(GRADE_MAKE) clock-insertion INSERTION_DIR=$(GRADE_BUILD)/reports/insertion
	python3 scripts/clock_insertion.py $(GRADE_BUILD)/reports/insertion_1.1 $(GRADE_BUILD)/reports/insertion
	$(MAKE) grade-equiv
	signoff run signoff/ppe_1100.toml --early $(GRADE_BUILD)/4_place.def --out build/signoff/ppe_1100.early

# CLOCK INSERTION
# The mean clock arrival at the registers of each clock, one corner a session.
INSERTION_DB ?= $(BUILD)/6_final.odb
INSERTION_SPEF ?= $(BUILD)/6_final.spef
INSERTION_DIR ?= $(BUILD)/reports/insertion

.PHONY: clock-insertion
clock-insertion:
	mkdir -p $(INSERTION_DIR)
	for corner in SS TT FF; do \
	  env LAYOUT_DB=$(INSERTION_DB) LAYOUT_SPEF=$(INSERTION_SPEF) CLOCK_CORNER=$$corner INSERTION_DIR=$(INSERTION_DIR) \
	    $(ROUTER) scripts/clock_insertion.tcl > $(INSERTION_DIR)/clock_insertion_$$corner.log 2>&1 \
	    || { tail -n 30 $(INSERTION_DIR)/clock_insertion_$$corner.log; exit 1; }; \
	done

# CI takes the grade through placement with both equivalence proofs.
grade-ci-flow: grade-src
	$(GRADE_MAKE) ci-flow

# CI holds the grade's constraints to its limits on the synthesized netlist.
.PHONY: grade-synth
grade-synth: grade-src
	$(GRADE_MAKE) synth

grade-equiv: grade-src
	$(GRADE_MAKE) equiv

# The chip's rows of each net at four offsets across their pitch, VSS 20 um above VDD, which covers the
# worst offsets of 1.0 for both nets.
GRADE_DROP_OFFSETS = 1.4 12.5 22.5 32.5

grade-drop-offsets: grade
	$(GRADE_MAKE) drop-offsets DROP_CONFIG=signoff/ppe_1100.toml DROP_OFFSETS="$(GRADE_DROP_OFFSETS)"

# The routed grade for the run record, 520 pixels wide in 256 colors.
.PHONY: grade-image
grade-image: grade
	env QT_QPA_PLATFORM=offscreen BUILD=$(GRADE_BUILD) LAYOUT_DEF=$(GRADE_BUILD)/6_final.def LAYOUT_WIDTH=$(RECORD_WIDTH) \
	  LAYOUT_IMAGE=$(GRADE_BUILD)/reports/6_final_record.png openroad -no_splash -exit scripts/layout_image.tcl \
	  > $(GRADE_BUILD)/logs/6_final_record_image.log 2>&1 || { tail -n 30 $(GRADE_BUILD)/logs/6_final_record_image.log; exit 1; }
	convert $(GRADE_BUILD)/reports/6_final_record.png -colors 256 PNG8:$(GRADE_BUILD)/reports/6_final_record.png

grade-views-commit: grade
	mkdir -p views/1100
	cp $(addprefix $(GRADE_BUILD)/views/,$(VIEW_FILES) $(foreach corner,SS TT FF,ppe_shift_$(corner).lib)) views/1100/
	cp $(GRADE_BUILD)/reports/scan_order.txt views/1100/ppe_scan_order.txt
	@echo "netlist $(GRADE_BUILD)/views/ppe.v: $$(stat -c %s $(GRADE_BUILD)/views/ppe.v) bytes," \
	  "sha256 $$(sha256sum $(GRADE_BUILD)/views/ppe.v | cut -d ' ' -f 1)"

# FOUR-LANE DERIVATIVE
# Release 1.1's function with LANES = 4 in its own outline, with spare cells. Its sources are the 1.1
# copy with the derivative's standing patch, which sets the default of LANES to 4, and its flow
# settings are its own.
L4_BUILD ?= build/ppe_l4
L4_SRC = $(L4_BUILD)/src
L4_SETTINGS = flow_l4/settings.tcl
L4_PATCHES = $(ECO1_PATCHES) $(sort $(wildcard flow_l4/*.patch))

.PHONY: l4-src l4
l4-src:
	$(call patched_copy,$(L4_SRC),$(L4_PATCHES))

L4_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(L4_SRC)/design.json"))["files"]))')
L4_MAKE = $(MAKE) BUILD=$(L4_BUILD) RTL="$(L4_RTL)" LANES=4 FLOW_SETTINGS=$(L4_SETTINGS) \
          VIEW_MODEL_MODES="func shift" VIEW_SDC_func=$(L4_BUILD)/views_func.sdc \
          VIEW_SDC_shift=$(L4_BUILD)/views_shift.sdc

# The derivative's views are written from each mode's constraints with its spare cells' lines. The
# functional views take the spare gates as free, so that every scan port keeps its arcs.
$(L4_BUILD)/views_func.sdc: constraints/func.sdc constraints/spares_views.sdc
	cat $^ > $@

$(L4_BUILD)/views_shift.sdc: constraints/shift.sdc constraints/spares_shift.sdc
	cat $^ > $@

l4: l4-src
	$(L4_MAKE) layout $(L4_BUILD)/6_final.spef
	$(MAKE) $(L4_BUILD)/reports/spare_list.txt

# The own checks on the derivative's layout: its outline and 52% within one point, its spare islands,
# the chains with the spare flops in them, and power with its own macro figures.
L4_FLOORPLAN_SETTINGS = --settings flow/setup.tcl --settings $(L4_SETTINGS)

.PHONY: l4-checks l4-ci-flow l4-equiv l4-drop-offsets l4-views-commit l4-image l4-slack
l4-checks: l4
	python3 scripts/check_floorplan.py --chains $(L4_FLOORPLAN_SETTINGS) --utilization-tolerance 0.01 \
	  --def $(L4_BUILD)/6_final.def $(L4_BUILD)
	python3 scripts/check_spares.py $(L4_FLOORPLAN_SETTINGS) --def $(L4_BUILD)/6_final.def $(L4_BUILD)
	$(L4_MAKE) view-checks
	python3 scripts/scan_shift_sim.py --def $(L4_BUILD)/6_final.def $(L4_BUILD)
	$(L4_MAKE) xsim-rtl xsim-netlist shares SHARES_NETLIST=$(L4_BUILD)/6_final.def
	$(MAKE) l4-gate-idle
	env BUILD=$(L4_BUILD) SDC=$(SDC) THREADS=$(THREADS) python3 scripts/power_ratios.py \
	  --def $(L4_BUILD)/6_final.def --spef $(L4_BUILD)/6_final.spef --bench $(L4_SRC)/tb/ppe_tb.sv \
	  --idle-from-figures --limits signoff/ppe_l4.limits.toml
	$(L4_MAKE) clock-insertion
	$(MAKE) l4-equiv
	signoff run signoff/ppe_l4.toml --early $(L4_BUILD)/4_place.def --out build/signoff/ppe_l4.early

# The idle clock gates at 4 lanes, with a lane-3 gate among the plants.
.PHONY: l4-gate-idle
l4-gate-idle: l4-src
	env BUILD=$(L4_BUILD) RTL="$(L4_RTL)" PLANTS=tests/gates/plants_l4.txt bash tests/gates/run.sh

# CI takes the derivative through placement with both equivalence proofs.
l4-ci-flow: l4-src
	$(L4_MAKE) ci-flow

# CI holds the derivative's constraints to its limits on the synthesized netlist.
.PHONY: l4-synth
l4-synth: l4-src
	$(L4_MAKE) synth

l4-equiv: l4-src
	$(L4_MAKE) equiv

l4-slack: l4
	$(L4_MAKE) endpoint-slack SLACK_LAYOUT=$(L4_BUILD)/4_place SLACK_SPEF= SLACK_DIR=$(L4_BUILD)/slack_placed
	$(L4_MAKE) endpoint-slack

# The chip's rows of each net at four offsets across their pitch, VSS 20 um above VDD.
L4_DROP_OFFSETS = 1.4 12.5 22.5 32.5

l4-drop-offsets: l4
	$(L4_MAKE) drop-offsets DROP_CONFIG=signoff/ppe_l4.toml DROP_OFFSETS="$(L4_DROP_OFFSETS)"

# The routed derivative for the run record, 520 pixels wide in 256 colors.
l4-image: l4
	env QT_QPA_PLATFORM=offscreen BUILD=$(L4_BUILD) LAYOUT_DEF=$(L4_BUILD)/6_final.def LAYOUT_WIDTH=$(RECORD_WIDTH) \
	  LAYOUT_IMAGE=$(L4_BUILD)/reports/6_final_record.png openroad -no_splash -exit scripts/layout_image.tcl \
	  > $(L4_BUILD)/logs/6_final_record_image.log 2>&1 || { tail -n 30 $(L4_BUILD)/logs/6_final_record_image.log; exit 1; }
	convert $(L4_BUILD)/reports/6_final_record.png -colors 256 PNG8:$(L4_BUILD)/reports/6_final_record.png

# The spare list is written from the final layout with the views.
$(L4_BUILD)/reports/spare_list.txt: $(L4_BUILD)/6_final.def scripts/spare_list.py
	python3 scripts/spare_list.py $(L4_BUILD)/6_final.def $(addprefix --lef ,$(LEF)) --out $@

l4-views-commit: l4
	mkdir -p views/l4
	cp $(addprefix $(L4_BUILD)/views/,$(VIEW_FILES) $(foreach corner,SS TT FF,ppe_shift_$(corner).lib)) views/l4/
	cp $(L4_BUILD)/reports/scan_order.txt views/l4/ppe_scan_order.txt
	cp $(L4_BUILD)/reports/spare_list.txt views/l4/ppe_spares.txt
	@echo "netlist $(L4_BUILD)/views/ppe.v: $$(stat -c %s $(L4_BUILD)/views/ppe.v) bytes," \
	  "sha256 $$(sha256sum $(L4_BUILD)/views/ppe.v | cut -d ' ' -f 1)"

# METAL-ONLY REVISION OF THE DERIVATIVE (RELEASE 2.1)
# The derivative's sources with the revision's patches on top. The layout is the routed derivative
# with spare cells rewired, and only the changed nets routed again.
ECO2_BUILD ?= build/ppe_l4_eco2
ECO2_SRC = $(ECO2_BUILD)/src
ECO2_PATCHES = $(L4_PATCHES) $(sort $(wildcard eco/eco2/*.patch))

.PHONY: eco2-src
eco2-src:
	$(call patched_copy,$(ECO2_SRC),$(ECO2_PATCHES))

ECO2_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_SRC)/design.json"))["files"]))')
# Every make in the revision's folder treats its database as given, so that no stage of the
# derivative's flow runs there.
ECO2_MAKE = $(MAKE) BUILD=$(ECO2_BUILD) RTL="$(ECO2_RTL)" LANES=4 FLOW_SETTINGS=$(L4_SETTINGS) \
            VIEW_MODEL_MODES="func shift" VIEW_SDC_func=$(L4_BUILD)/views_func.sdc \
            VIEW_SDC_shift=$(L4_BUILD)/views_shift.sdc -o $(ECO2_BUILD)/6_eco.odb

# The plan compares the routed derivative's netlist with the synthesized netlist of the patched copy,
# and proves the new logic of eco/eco2/gates.txt on the nearest free spare cells.
eco2_plan_inputs = $(L4_BUILD)/6_final.v $(L4_BUILD)/6_final.def $(L4_BUILD)/reports/spare_list.txt \
                   $(ECO2_BUILD)/1_synth.v eco/eco2/plan.py eco/eco2/gates.txt scripts/eco_cones.py \
                   scripts/liberty_cells.py
eco2_plan_words = $(LIBERTY)

$(ECO2_BUILD)/eco2_plan.json $(ECO2_BUILD)/eco2_plan.tcl $(ECO2_BUILD)/eco2_spares_used.txt &: $(ECO2_BUILD)/stamps/eco2_plan
	@mkdir -p $(ECO2_BUILD)/logs
	python3 eco/eco2/plan.py --old $(L4_BUILD)/6_final.v --new $(ECO2_BUILD)/1_synth.v --liberty $(LIBERTY) \
	  --gates eco/eco2/gates.txt --spares $(L4_BUILD)/reports/spare_list.txt --def $(L4_BUILD)/6_final.def \
	  --plan $(ECO2_BUILD)/eco2_plan.json --tcl $(ECO2_BUILD)/eco2_plan.tcl --used $(ECO2_BUILD)/eco2_spares_used.txt \
	  > $(ECO2_BUILD)/logs/6_eco2_plan.log 2>&1 \
	  || { tail -n 30 $(ECO2_BUILD)/logs/6_eco2_plan.log; exit 1; }
	@tail -n 1 $(ECO2_BUILD)/logs/6_eco2_plan.log

# The start must be the released 2.0 layout, byte for byte, before the plan is applied.
eco2_patch_inputs = $(L4_BUILD)/6_final.def $(ECO2_BUILD)/eco2_plan.tcl eco/eco2/patch.tcl eco/eco2/start.sha256 \
                    $(FLOW)/setup.tcl $(L4_SETTINGS)
eco2_patch_words = $(layout_tool)

$(ECO2_BUILD)/6_eco2.def $(ECO2_BUILD)/6_eco2.v $(ECO2_BUILD)/equiv/6_eco2.v &: $(ECO2_BUILD)/stamps/eco2_patch
	sha256sum --quiet --check eco/eco2/start.sha256
	env ECO_START=$(L4_BUILD)/6_final.def ECO_PLAN=$(ECO2_BUILD)/eco2_plan.tcl FLOW=$(FLOW) \
	  $(ROUTER) eco/eco2/patch.tcl > $(ECO2_BUILD)/logs/6_eco2_patch.log 2>&1 \
	  || { tail -n 30 $(ECO2_BUILD)/logs/6_eco2_patch.log; exit 1; }

# Only the plan's nets are routed, in a scratch session that holds every other net, and their wiring
# is spliced into the patched layout.
eco2_route_inputs = $(ECO2_BUILD)/6_eco2.def $(ECO2_BUILD)/eco2_plan.tcl $(ECO2_BUILD)/eco2_plan.json \
                    eco/eco2/route.tcl eco/eco2/splice.py eco/eco2/load.tcl $(FLOW)/setup.tcl $(L4_SETTINGS)
eco2_route_words = $(layout_tool)

$(ECO2_BUILD)/6_eco2.odb: $(ECO2_BUILD)/stamps/eco2_route
	env ECO_PLAN=$(ECO2_BUILD)/eco2_plan.tcl FLOW=$(FLOW) \
	  $(ROUTER) eco/eco2/route.tcl > $(ECO2_BUILD)/logs/6_eco2_route.log 2>&1 \
	  || { tail -n 30 $(ECO2_BUILD)/logs/6_eco2_route.log; exit 1; }
	python3 eco/eco2/splice.py $(ECO2_BUILD)/6_eco2.def $(ECO2_BUILD)/6_eco2_scratch.def \
	  --plan $(ECO2_BUILD)/eco2_plan.json --out $(ECO2_BUILD)/6_eco2_routed.def
	env FLOW=$(FLOW) $(ROUTER) eco/eco2/load.tcl > $(ECO2_BUILD)/logs/6_eco2_load.log 2>&1 \
	  || { tail -n 30 $(ECO2_BUILD)/logs/6_eco2_load.log; exit 1; }

.PHONY: eco2 eco2-plan eco2-layout
eco2-plan: l4-src eco2-src
	$(L4_MAKE) final
	$(MAKE) $(L4_BUILD)/reports/spare_list.txt
	$(ECO2_MAKE) $(ECO2_BUILD)/eco2_plan.json

# The final stage and the views then run on the result as they do for the derivative.
eco2: l4 eco2-src
	$(ECO2_MAKE) eco2-layout

# The chains are those of 2.0, and the spare list leaves out the spares in use.
eco2-layout: $(ECO2_BUILD)/6_eco2.odb
	cmp -s $(ECO2_BUILD)/6_eco2.odb $(ECO2_BUILD)/6_eco.odb || cp $(ECO2_BUILD)/6_eco2.odb $(ECO2_BUILD)/6_eco.odb
	$(ECO2_MAKE) final views $(ECO2_BUILD)/6_final.spef
	for report in scan_order.txt scan_chains.txt; do \
	  cmp -s $(L4_BUILD)/reports/$$report $(ECO2_BUILD)/reports/$$report \
	    || cp $(L4_BUILD)/reports/$$report $(ECO2_BUILD)/reports/$$report || exit 1; \
	done
	$(ECO2_MAKE) $(ECO2_BUILD)/reports/spare_list.txt

$(ECO2_BUILD)/reports/spare_list.txt: $(ECO2_BUILD)/6_final.def $(ECO2_BUILD)/eco2_spares_used.txt scripts/spare_list.py
	python3 scripts/spare_list.py $(ECO2_BUILD)/6_final.def $(addprefix --lef ,$(LEF)) \
	  --used $(ECO2_BUILD)/eco2_spares_used.txt --target eco2 --out $@

# The own checks on 2.1: only the plan's nets changed and no base layer, the spares in use are the
# plan's, the chains, views, shift and four-state simulation of the ECO's netlist, the idle gates, the
# shares, power, and each clock's insertion within 2 ps of 2.0's. A plan with a planted wrong gate must
# fail its proof.
ECO2_FLOORPLAN = $(L4_FLOORPLAN_SETTINGS) --floorplan-def $(L4_BUILD)/2_floorplan.def \
                 --scan-order $(ECO2_BUILD)/reports/scan_order.txt

.PHONY: eco2-checks eco2-equiv eco2-planted eco2-insertion eco2-views-commit eco2-image
eco2-checks: eco2
	python3 eco/eco2/check_layout.py $(L4_BUILD)/6_final.def $(ECO2_BUILD)/6_final.def \
	  --plan $(ECO2_BUILD)/eco2_plan.json --json $(ECO2_BUILD)/reports/eco2_layout.json
	$(PYTHON_EXE) scripts/gds_layers.py $(L4_BUILD)/6_final.gds $(ECO2_BUILD)/6_final.gds \
	  --json $(ECO2_BUILD)/reports/eco2_gds_layers.json
	python3 scripts/check_floorplan.py --chains $(L4_FLOORPLAN_SETTINGS) --utilization-tolerance 0.01 \
	  --def $(ECO2_BUILD)/6_final.def --floorplan-def $(L4_BUILD)/2_floorplan.def $(ECO2_BUILD)
	python3 scripts/check_spares.py $(ECO2_FLOORPLAN) --def $(ECO2_BUILD)/6_final.def \
	  --used $(ECO2_BUILD)/eco2_spares_used.txt $(ECO2_BUILD)
	$(ECO2_MAKE) view-checks
	python3 scripts/scan_shift_sim.py --def $(ECO2_BUILD)/6_final.def $(ECO2_BUILD)
	$(ECO2_MAKE) xsim-rtl xsim-netlist shares XSIM_NETLIST=$(ECO2_BUILD)/6_eco2.v SHARES_NETLIST=$(ECO2_BUILD)/6_final.def
	env BUILD=$(ECO2_BUILD) RTL="$(ECO2_RTL)" PLANTS=tests/gates/plants_l4.txt bash tests/gates/run.sh
	env BUILD=$(ECO2_BUILD) SDC=$(SDC) THREADS=$(THREADS) python3 scripts/power_ratios.py \
	  --def $(ECO2_BUILD)/6_final.def --spef $(ECO2_BUILD)/6_final.spef --bench $(ECO2_SRC)/tb/ppe_tb.sv \
	  --idle-from-figures --limits signoff/ppe_l4.limits.toml
	$(MAKE) eco2-insertion eco2-planted eco2-equiv

eco2-insertion: l4
	$(L4_MAKE) clock-insertion
	$(ECO2_MAKE) clock-insertion
	python3 scripts/clock_insertion.py $(L4_BUILD)/reports/insertion $(ECO2_BUILD)/reports/insertion \
	  --bound-ps 2 --names 2.0 2.1

# A REVISION read taken from a net that also holds for a PHASE_STEP read, which random flits
# don't tell apart: the plan's proof must refuse it.
eco2-planted: eco2-plan
	sed 's/^revision_low .*/revision_low   NAND2  A=_054563_ B=_013551_/; s/^revision_high .*/revision_high  NAND2  A=_013551_ B=_013551_/' \
	  eco/eco2/gates.txt > $(ECO2_BUILD)/gates_planted.txt
	! cmp -s eco/eco2/gates.txt $(ECO2_BUILD)/gates_planted.txt
	if python3 eco/eco2/plan.py --old $(L4_BUILD)/6_final.v --new $(ECO2_BUILD)/1_synth.v --liberty $(LIBERTY) \
	  --gates $(ECO2_BUILD)/gates_planted.txt --spares $(L4_BUILD)/reports/spare_list.txt \
	  --def $(L4_BUILD)/6_final.def --plan $(ECO2_BUILD)/planted_plan.json > $(ECO2_BUILD)/logs/6_eco2_planted.log 2>&1; \
	then echo "FAIL planted gate: the plan's proof took it"; exit 1; fi
	grep -q 'still differs at' $(ECO2_BUILD)/logs/6_eco2_planted.log
	echo "PASS planted gate: $$(grep 'still differs' $(ECO2_BUILD)/logs/6_eco2_planted.log)"

# The own equivalence proof of the ECO's netlist against the patched RTL, with scan_en held low, and
# the synthesis of the patched RTL as hints. With the hints of 2.0's synthesis the proof found no
# relation between the registers and gave no answer.
eco2_equiv_inputs = tools/equiv.sh $(ECO2_RTL) $(ECO2_BUILD)/equiv/6_eco2.v $(ECO2_BUILD)/1_synth.v
eco2_equiv_words = LANES=4 $(LIBERTY) $(equiv_tool)

$(ECO2_BUILD)/equiv/eco2.pass: $(ECO2_BUILD)/stamps/eco2_equiv
	env $(EQUIV_ENV) tools/equiv.sh eco2 $(ECO2_BUILD)/equiv/6_eco2.v

eco2-equiv: eco2
	$(ECO2_MAKE) $(ECO2_BUILD)/equiv/eco2.pass

eco2-views-commit: eco2
	mkdir -p views/2.1
	cp $(addprefix $(ECO2_BUILD)/views/,$(VIEW_FILES) $(foreach corner,SS TT FF,ppe_shift_$(corner).lib)) views/2.1/
	cp $(ECO2_BUILD)/reports/scan_order.txt views/2.1/ppe_scan_order.txt
	cp $(ECO2_BUILD)/reports/spare_list.txt views/2.1/ppe_spares.txt
	@echo "netlist $(ECO2_BUILD)/views/ppe.v: $$(stat -c %s $(ECO2_BUILD)/views/ppe.v) bytes," \
	  "sha256 $$(sha256sum $(ECO2_BUILD)/views/ppe.v | cut -d ' ' -f 1)"

# Pictures for the run record: the routed layout, and the change's region with the spares in use.
eco2-image: eco2
	env QT_QPA_PLATFORM=offscreen BUILD=$(ECO2_BUILD) LAYOUT_DEF=$(ECO2_BUILD)/6_final.def LAYOUT_WIDTH=$(RECORD_WIDTH) \
	  LAYOUT_IMAGE=$(ECO2_BUILD)/reports/6_final_record.png openroad -no_splash -exit scripts/layout_image.tcl \
	  > $(ECO2_BUILD)/logs/6_final_record_image.log 2>&1 || { tail -n 30 $(ECO2_BUILD)/logs/6_final_record_image.log; exit 1; }
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["nets"]))' \
	  $(ECO2_BUILD)/eco2_plan.json > $(ECO2_BUILD)/reports/eco2_nets.txt
	env QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO2_BUILD)/6_final.def ECO_CELLS=$(ECO2_BUILD)/eco2_spares_used.txt \
	  ECO_NETS=$(ECO2_BUILD)/reports/eco2_nets.txt LAYOUT_WIDTH=$(RECORD_WIDTH) LAYOUT_IMAGE=$(ECO2_BUILD)/reports/6_eco2_region.png \
	  openroad -gui -no_splash scripts/eco_image.tcl \
	  > $(ECO2_BUILD)/logs/6_eco2_image.log 2>&1 || { tail -n 30 $(ECO2_BUILD)/logs/6_eco2_image.log; exit 1; }
	for image in 6_final_record 6_eco2_region; do \
	  convert $(ECO2_BUILD)/reports/$$image.png -colors 256 PNG8:$(ECO2_BUILD)/reports/$$image.png || exit 1; \
	done

# DEEPER-ACCUMULATOR DERIVATIVE (RELEASE 3.0)
# Release 2.1's function at four lanes with up to 128 steps, ACC in a 256x64 macro, in its own outline.
# Its sources are the 2.1 copy with the derivative's own patches on top, and its flow settings are its
# own.
S128_BUILD ?= build/ppe_s128
S128_SRC = $(S128_BUILD)/src
S128_SETTINGS = flow_s128/settings.tcl
S128_PATCHES = $(ECO2_PATCHES) $(sort $(wildcard flow_s128/*.patch))

.PHONY: s128-src
s128-src:
	$(call patched_copy,$(S128_SRC),$(S128_PATCHES),--macros fakeram_256x64 fakeram_256x128 fakeregfile_128x64)

S128_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(S128_SRC)/design.json"))["files"]))')
S128_MAKE = $(MAKE) BUILD=$(S128_BUILD) RTL="$(S128_RTL)" LANES=4 FLOW_SETTINGS=$(S128_SETTINGS) \
            VIEW_MODEL_MODES="func shift" VIEW_SDC_func=$(S128_BUILD)/views_func.sdc \
            VIEW_SDC_shift=$(S128_BUILD)/views_shift.sdc

# The views are written from each mode's constraints with the spare cells' lines, as the four-lane
# derivative's are.
$(S128_BUILD)/views_func.sdc: constraints/func.sdc constraints/spares_views.sdc
	cat $^ > $@

$(S128_BUILD)/views_shift.sdc: constraints/shift.sdc constraints/spares_shift.sdc
	cat $^ > $@

.PHONY: s128 s128-synth
s128-synth: s128-src
	$(S128_MAKE) synth

s128: s128-src
	$(S128_MAKE) layout $(S128_BUILD)/6_final.spef
	$(MAKE) $(S128_BUILD)/reports/spare_list.txt

$(S128_BUILD)/reports/spare_list.txt: $(S128_BUILD)/6_final.def scripts/spare_list.py
	python3 scripts/spare_list.py $(S128_BUILD)/6_final.def $(addprefix --lef ,$(LEF)) --target s128 --out $@

# The own checks on the derivative's layout: its outline and 52% within one point, its spare islands,
# the chains with the spare flops in them, power with its own macro figures, no rail without a via up,
# and both equivalence proofs.
S128_FLOORPLAN_SETTINGS = --settings flow/setup.tcl --settings $(S128_SETTINGS)

.PHONY: s128-checks s128-gate-idle s128-rails s128-ci-flow s128-equiv s128-slack s128-acc-paths s128-drop-offsets \
        s128-views-commit s128-image s128-mutant-proofs
s128-checks: s128
	python3 scripts/check_floorplan.py --chains $(S128_FLOORPLAN_SETTINGS) --utilization-tolerance 0.01 \
	  --def $(S128_BUILD)/6_final.def $(S128_BUILD)
	python3 scripts/check_spares.py $(S128_FLOORPLAN_SETTINGS) --def $(S128_BUILD)/6_final.def $(S128_BUILD)
	$(MAKE) s128-rails
	$(S128_MAKE) view-checks
	python3 scripts/scan_shift_sim.py --def $(S128_BUILD)/6_final.def $(S128_BUILD)
	$(S128_MAKE) xsim-rtl xsim-netlist shares SHARES_NETLIST=$(S128_BUILD)/6_final.def
	$(MAKE) s128-gate-idle
	env BUILD=$(S128_BUILD) SDC=$(SDC) THREADS=$(THREADS) python3 scripts/power_ratios.py \
	  --def $(S128_BUILD)/6_final.def --spef $(S128_BUILD)/6_final.spef --bench $(S128_SRC)/tb/ppe_tb.sv \
	  --idle-from-figures --limits signoff/ppe_s128.limits.toml
	$(S128_MAKE) clock-insertion
	$(MAKE) s128-equiv

# Every rail segment of the floorplan has a via up within two M5 strap pitches, in the floorplan DEF
# and in the router's log.
s128-rails: $(S128_BUILD)/2_floorplan.def
	python3 scripts/rail_vias.py $(S128_BUILD)/2_floorplan.def --lef $(LEF)
	python3 tools/rail_gaps.py --none $(S128_BUILD)/logs/2_floorplan.log $(S128_BUILD)/reports/rail_gaps.txt

# The idle clock gates at 4 lanes, with a lane-3 gate among the plants.
s128-gate-idle: s128-src
	env BUILD=$(S128_BUILD) RTL="$(S128_RTL)" PLANTS=tests/gates/plants_l4.txt bash tests/gates/run.sh

# CI takes the derivative through placement with both equivalence proofs.
s128-ci-flow: s128-src
	$(S128_MAKE) ci-flow

s128-equiv: s128-src
	$(S128_MAKE) equiv

s128-slack: s128
	$(S128_MAKE) endpoint-slack SLACK_LAYOUT=$(S128_BUILD)/4_place SLACK_SPEF= SLACK_DIR=$(S128_BUILD)/slack_placed
	$(S128_MAKE) endpoint-slack

# The worst paths through the ACC macro's pins and the registers that grew by a bit, on the placed
# design and on the routed one, one corner a session.
s128-acc-paths: s128
	for stage in placed routed; do \
	  for corner in SS FF; do \
	    env LAYOUT_DB=$(S128_BUILD)/$$(test $$stage = placed && echo 4_place || echo 6_final).odb \
	      LAYOUT_SPEF=$$(test $$stage = placed || echo $(S128_BUILD)/6_final.spef) CLOCK_CORNER=$$corner \
	      PATHS_DIR=$(S128_BUILD)/reports/acc_paths_$$stage BUILD=$(S128_BUILD) SDC=$(SDC) \
	      $(ROUTER) scripts/acc_paths.tcl > $(S128_BUILD)/logs/acc_paths_$${stage}_$$corner.log 2>&1 \
	      || { tail -n 30 $(S128_BUILD)/logs/acc_paths_$${stage}_$$corner.log; exit 1; }; \
	    echo "$$stage $$corner"; cat $(S128_BUILD)/reports/acc_paths_$$stage/acc_paths_$$corner.txt; \
	  done; \
	done

# The chip's rows of each net at four offsets across their pitch, VSS 20 um above VDD.
S128_DROP_OFFSETS = 1.4 12.5 22.5 32.5

s128-drop-offsets: s128
	$(S128_MAKE) drop-offsets DROP_CONFIG=signoff/ppe_s128.toml DROP_OFFSETS="$(S128_DROP_OFFSETS)"

# The routed derivative for the run record, 520 pixels wide in 256 colors.
s128-image: s128
	env QT_QPA_PLATFORM=offscreen BUILD=$(S128_BUILD) LAYOUT_DEF=$(S128_BUILD)/6_final.def LAYOUT_WIDTH=$(RECORD_WIDTH) \
	  LAYOUT_IMAGE=$(S128_BUILD)/reports/6_final_record.png openroad -no_splash -exit scripts/layout_image.tcl \
	  > $(S128_BUILD)/logs/6_final_record_image.log 2>&1 || { tail -n 30 $(S128_BUILD)/logs/6_final_record_image.log; exit 1; }
	convert $(S128_BUILD)/reports/6_final_record.png -colors 256 PNG8:$(S128_BUILD)/reports/6_final_record.png

s128-views-commit: s128
	mkdir -p views/s128
	cp $(addprefix $(S128_BUILD)/views/,$(VIEW_FILES) $(foreach corner,SS TT FF,ppe_shift_$(corner).lib)) views/s128/
	cp $(S128_BUILD)/reports/scan_order.txt views/s128/ppe_scan_order.txt
	cp $(S128_BUILD)/reports/spare_list.txt views/s128/ppe_spares.txt
	@echo "netlist $(S128_BUILD)/views/ppe.v: $$(stat -c %s $(S128_BUILD)/views/ppe.v) bytes," \
	  "sha256 $$(sha256sum $(S128_BUILD)/views/ppe.v | cut -d ' ' -f 1)"

# The four-lane derivative's survivors on the deeper derivative's copy. Its bench catches the prefix
# adder mutant in fullscale, which the last step shows on a mutated copy.
s128-mutant-proofs: FORMAL_BUILD = build/formal_s128
s128-mutant-proofs: s128-src
	FORMAL_BUILD=$(FORMAL_BUILD) DESIGN=$(S128_SRC)/design.json LANES=4 bash tests/mutants/prove.sh @l4/mutants.txt
	FORMAL_BUILD=$(FORMAL_BUILD) DESIGN=$(S128_SRC)/design.json LANES=4 bash tests/mutants/reset_term.sh
	FORMAL_BUILD=$(FORMAL_BUILD) DESIGN=$(S128_SRC)/design.json bash tests/mutants/adder_sum.sh
	FORMAL_BUILD=$(FORMAL_BUILD) DESIGN=$(S128_SRC)/design.json MUTANT=tests/mutants/l4/corr1_propagate121_stuck1.sed \
	  TEST=fullscale bash tests/mutants/bench_mutant.sh

# RAILS WITHOUT A VIA UP
# The floorplan leaves a few M2 rail segments beside the WORK macros without a via up. The drop of the
# cells on them is read from a sign-off run's map (SIGNOFF_IR) and compared with the block's worst rest.
SIGNOFF_IR ?= build/signoff/ppe_l4_eco2/ir

.PHONY: eco2-rails
eco2-rails:
	python3 tools/rail_gaps.py $(L4_BUILD)/logs/2_floorplan.log $(ECO2_BUILD)/reports/rail_gaps.txt
	python3 scripts/rail_segments.py --segments $(ECO2_BUILD)/reports/rail_gaps.txt --def $(ECO2_BUILD)/6_final.def \
	  --ir $(SIGNOFF_IR) --lef $(GDS_LEF)

# The worst setup and hold paths through each spare in use, at SS and FF, one corner a session.
.PHONY: eco2-paths
eco2-paths: eco2
	for corner in SS FF; do \
	  env LAYOUT_DB=$(ECO2_BUILD)/6_final.odb LAYOUT_SPEF=$(ECO2_BUILD)/6_final.spef CLOCK_CORNER=$$corner \
	    ECO_CELLS=$(ECO2_BUILD)/eco2_spares_used.txt BUILD=$(ECO2_BUILD) SDC=$(SDC) \
	    $(ROUTER) eco/eco2/paths.tcl > $(ECO2_BUILD)/logs/eco2_paths_$$corner.log 2>&1 \
	    || { tail -n 30 $(ECO2_BUILD)/logs/eco2_paths_$$corner.log; exit 1; }; \
	  cat $(ECO2_BUILD)/reports/eco2_paths_$$corner.txt; \
	done
