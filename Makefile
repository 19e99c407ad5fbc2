# ============================================================================
# Makefile
# Physical flow of the Pallene-CE chip
# ============================================================================

include flow/config.mk

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns when its scripts, its sources or an earlier stage change.
# The stamp's name is a hash of all three, never a date.
stamp = $(shell (echo $(1); cat $(2)) | sha256sum | cut -c1-16)

SYNTH_ID     := $(call stamp,,flow/synth.tcl $(RTL_FILES))
FLOORPLAN_ID := $(call stamp,$(SYNTH_ID),flow/load.tcl flow/floorplan.tcl)
PDN_ID       := $(call stamp,$(FLOORPLAN_ID),flow/pdn.tcl)
PLACE_ID     := $(call stamp,$(PDN_ID),flow/place.tcl flow/scan.tcl flow/snapshot.py $(SDC_FILE))
CTS_ID       := $(call stamp,$(PLACE_ID),flow/clock_tree.tcl flow/clock_sizing.tcl flow/scan_order.tcl flow/cts.tcl flow/cts_shift.tcl constraints/shift.sdc)
ROUTE_ID     := $(call stamp,$(CTS_ID),flow/spares.tcl flow/route.tcl flow/droute.tcl)
ECO_ID       := $(call stamp,$(ROUTE_ID),flow/spares.tcl flow/clock_edits.tcl flow/electrical.tcl flow/trim.tcl flow/setup_budget.tcl flow/eco_shift.tcl flow/eco.tcl $(wildcard eco/timing.txt))
FINAL_ID     := $(call stamp,$(ECO_ID),flow/finish.tcl flow/finish.py)

# Runs a stage with its log and its wall-clock time
define run_stage
	@mkdir -p $(BUILD)/logs
	@start=$$(date +%s); \
	( $(2) ) > $(BUILD)/logs/$(1).log 2>&1; status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(BUILD)/logs/times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(BUILD)/logs/$(1).log; exit $$status; fi
	@rm -f $(BUILD)/$(1).*.done
	@touch $@
endef

# The same, in another build folder
define run_stage_in
	@mkdir -p $(1)/logs
	@start=$$(date +%s); \
	( $(3) ) > $(1)/logs/$(2).log 2>&1; status=$$?; \
	echo "$(2): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(1)/logs/times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(1)/logs/$(2).log; exit $$status; fi
	@rm -f $(1)/$(2).*.done
	@touch $@
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: synth floorplan pdn place cts route final eco signoff versions early check clean cases bench ci \
        check-scan check-xcheck check-floorplan check-final check-antenna check-cases views rc-correlation \
        picture tree-report paths

synth: $(BUILD)/synth.$(SYNTH_ID).done
floorplan: $(BUILD)/floorplan.$(FLOORPLAN_ID).done
pdn: $(BUILD)/pdn.$(PDN_ID).done
place: $(BUILD)/place.$(PLACE_ID).done
cts: $(BUILD)/cts.$(CTS_ID).done
route: $(BUILD)/route.$(ROUTE_ID).done
final: $(BUILD)/final.$(FINAL_ID).done
eco: $(BUILD)/eco.$(ECO_ID).done

$(BUILD)/synth.$(SYNTH_ID).done:
	$(call run_stage,synth,$(YOSYS) -l $(BUILD)/logs/synth.yosys.log -c flow/synth.tcl)

$(BUILD)/floorplan.$(FLOORPLAN_ID).done: $(BUILD)/synth.$(SYNTH_ID).done
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/pdn.$(PDN_ID).done: $(BUILD)/floorplan.$(FLOORPLAN_ID).done
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD)/place.$(PLACE_ID).done: $(BUILD)/pdn.$(PDN_ID).done
	$(call run_stage,place,$(OPENROAD) flow/place.tcl && \
	    $(KLAYOUT) -rd def_file=$(BUILD)/4_place.def -rd png_file=$(BUILD)/4_place.png \
	    -rd width=900 -r flow/snapshot.py)

# The back end runs on four threads, so that two runs fit side by side;
# detailed routing sets eight in its script
BACK_END ?= openroad -no_init -threads 4 -exit

$(BUILD)/cts.$(CTS_ID).done: $(BUILD)/place.$(PLACE_ID).done
	$(call run_stage,cts,$(BACK_END) flow/cts.tcl && $(BACK_END) flow/cts_shift.tcl)

$(BUILD)/route.$(ROUTE_ID).done: $(BUILD)/cts.$(CTS_ID).done
	$(call run_stage,route,$(BACK_END) flow/route.tcl && $(BACK_END) flow/droute.tcl)

# The ECO stage repairs what the extracted parasitics show on the routed
# database, shift-mode hold in a session of its own first, and the final
# views are streamed from its result
$(BUILD)/eco.$(ECO_ID).done: $(BUILD)/route.$(ROUTE_ID).done
	$(call run_stage,eco,rm -rf $(BUILD)/eco_view && mkdir -p $(BUILD)/eco_view && \
	    cp $(BUILD)/6_route.odb $(BUILD)/eco_view/6_final.odb && cp $(BUILD)/1_synth.v $(BUILD)/eco_view/ && \
	    signoff run signoff/pallene.toml -D build=$(BUILD)/eco_view --only parasitics \
	        --out $(BUILD)/eco_view/signoff && \
	    rm -f $(BUILD)/7_eco_shift.txt $(BUILD)/7_eco_setup.txt && \
	    ECO_SPEF=$(BUILD)/eco_view/signoff/parasitics $(BACK_END) flow/setup_budget.tcl && \
	    ECO_SPEF=$(BUILD)/eco_view/signoff/parasitics $(BACK_END) flow/eco_shift.tcl && \
	    ECO_SPEF=$(BUILD)/eco_view/signoff/parasitics $(BACK_END) flow/eco.tcl)

$(BUILD)/final.$(FINAL_ID).done: $(BUILD)/eco.$(ECO_ID).done
	$(call run_stage,final,FINAL_SOURCE=$(BUILD)/7_eco.odb $(BACK_END) flow/finish.tcl && \
	    PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	    klayout -zz -n sg13g2 -r flow/finish.py)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

early: place
	signoff run signoff/pallene.toml --early $(BUILD)/4_place.odb

check: place
	ODB_FILE=$(BUILD)/4_place.odb $(OPENROAD) flow/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Own checks beyond the sign-off command
# ----------------------------------------------------------------------------

CHECKS      ?= $(BUILD)/checks
SIGNOFF_DIR ?= build/signoff

# Another layout of the design, such as a metal-only change, takes the
# same checks with its own sign-off folder, placed database, RTL and scan
# exceptions
SIGNOFF_NAME ?= pallene
PLACED       ?= $(BUILD)/4_place.odb
XCHECK_RTL   ?=
SCAN_ARGS    ?=

check-scan: place
	python3 signoff/checks/scan_shift.py --odb $(BUILD)/4_place.odb --build $(CHECKS)/scan_shift

XCHECK_ARGS = --yosys prs_table --yosys core_ctrl --yosys tap_power --inline tap_adder

check-xcheck:
	python3 signoff/checks/xcheck.py --build $(CHECKS)/xcheck $(XCHECK_ARGS)

check-floorplan: place
	openroad -python -exit signoff/checks/floorplan.py --odb $(BUILD)/4_place.odb

# Each part keeps its output in $(CHECKS)/final, which the hand-off views
# collect
check-final:
	@rm -rf $(CHECKS)/final && mkdir -p $(CHECKS)/final
	status=0; \
	python3 signoff/checks/scan_shift.py --netlist $(BUILD)/6_final.v --build $(CHECKS)/scan_final $(SCAN_ARGS) \
	    > $(CHECKS)/final/scan_shift.log 2>&1 || status=1; \
	cat $(CHECKS)/final/scan_shift.log; \
	openroad -python -exit signoff/checks/floorplan.py --odb $(BUILD)/6_final.odb --placed $(PLACED) --gds $(BUILD)/6_final.gds \
	    > $(CHECKS)/final/floorplan.log 2>&1 || status=1; \
	cat $(CHECKS)/final/floorplan.log; \
	for window in $(SIGNOFF_NAME) $(SIGNOFF_NAME)-fft; do \
	    openroad -python -exit signoff/checks/current_density.py --odb $(BUILD)/6_final.odb \
	        --ir $(SIGNOFF_DIR)/$$window/ir > $(CHECKS)/final/current_density_$$window.log 2>&1 || status=1; \
	    cat $(CHECKS)/final/current_density_$$window.log; \
	done; \
	python3 signoff/checks/xcheck.py --build $(CHECKS)/xcheck $(if $(XCHECK_RTL),--rtl-dir $(XCHECK_RTL)) $(XCHECK_ARGS) \
	    > $(CHECKS)/final/xcheck.log 2>&1 || status=1; \
	cat $(CHECKS)/final/xcheck.log; \
	python3 signoff/checks/data_slew.py --netlist $(BUILD)/6_final.v --spef-dir $(SIGNOFF_DIR)/$(SIGNOFF_NAME)/parasitics \
	    --build $(CHECKS)/data_slew > $(CHECKS)/final/data_slew.log 2>&1 || status=1; \
	cat $(CHECKS)/final/data_slew.log; \
	echo "check-final: exit $$status" > $(CHECKS)/final/status.txt; \
	exit $$status

# A metal-only change against its base layout: the GDS layer by layer,
# with every layer but Metal1 to Metal4 and their vias frozen
MASK_CHANGEABLE = Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4
MASK_FROZEN     = Activ GatPoly Cont nSD pSD NWell PWell ThickGateOx SalBlock Substrate SRAM DigiBnd Recog \
                  EXTBlock TEXT Metal5 Via4 TopVia1 TopMetal1 TopVia2 TopMetal2 Passiv dfpad EdgeSeal
MASK_ARGS       = --frozen $(MASK_FROZEN) --changeable $(MASK_CHANGEABLE)

# Antenna ratios of the final GDS with a diode counted only where the
# layers built so far join it (signoff/checks/antenna_strict.py). The kit's
# deck takes half an hour or more on the whole die, so sign-off runs it
# beside its own checks.
check-antenna:
	@rm -rf $(CHECKS)/antenna && mkdir -p $(CHECKS)/antenna
	python3 signoff/checks/antenna_strict.py --gds $(BUILD)/6_final.gds --topcell pallene_chip \
	    --work $(CHECKS)/antenna --threads 4 > $(CHECKS)/antenna/check.log 2>&1; \
	status=$$?; cat $(CHECKS)/antenna/check.log; exit $$status

# Each check must fail on its own bad input
check-cases:
	@mkdir -p $(CHECKS)
	if python3 signoff/checks/scan_shift.py --netlist tests/cases/checks_scan_broken.v \
	    --build $(CHECKS)/case_scan > $(CHECKS)/case_scan.log 2>&1; then exit 1; fi
	grep -q "FAIL shift 2" $(CHECKS)/case_scan.log
	if python3 signoff/checks/scan_shift.py --netlist tests/cases/checks_scan_broken.v \
	    --exceptions tests/cases/checks_scan_exceptions.txt --build $(CHECKS)/case_scan_exceptions \
	    > $(CHECKS)/case_scan_exceptions.log 2>&1; then exit 1; fi
	grep -q "FAIL exception u_f00: the flop is on a chain" $(CHECKS)/case_scan_exceptions.log
	grep -q "FAIL exception u_nothing: no such flop in the netlist" $(CHECKS)/case_scan_exceptions.log
	grep -q "FAIL exception u_f01: no reason given" $(CHECKS)/case_scan_exceptions.log
	if openroad -python -exit signoff/checks/current_density.py \
	    --def tests/cases/checks_current_density/grid.def \
	    --ir tests/cases/checks_current_density > $(CHECKS)/case_em.log 2>&1; then exit 1; fi
	grep -q "FAIL VDD Metal1" $(CHECKS)/case_em.log
	rm -rf $(CHECKS)/case_xcheck_rtl && mkdir -p $(CHECKS)/case_xcheck_rtl && cp rtl/*.sv $(CHECKS)/case_xcheck_rtl/
	sed -i '0,/tx_valid   <= 1.b0;/{/tx_valid   <= 1.b0;/d}' $(CHECKS)/case_xcheck_rtl/tx_port.sv
	if python3 signoff/checks/xcheck.py --build $(CHECKS)/case_xcheck --rtl-dir $(CHECKS)/case_xcheck_rtl \
	    $(XCHECK_ARGS) > $(CHECKS)/case_xcheck.log 2>&1; then exit 1; fi
	grep -q "FAIL tx_valid" $(CHECKS)/case_xcheck.log
	rm -rf $(CHECKS)/case_xcheck_inject_rtl && mkdir -p $(CHECKS)/case_xcheck_inject_rtl && cp rtl/*.sv $(CHECKS)/case_xcheck_inject_rtl/
	sed -i '/bist_inject <= 1.b0;/d' $(CHECKS)/case_xcheck_inject_rtl/core_ctrl.sv
	if python3 signoff/checks/xcheck.py --build $(CHECKS)/case_xcheck_inject --rtl-dir $(CHECKS)/case_xcheck_inject_rtl \
	    $(XCHECK_ARGS) > $(CHECKS)/case_xcheck_inject.log 2>&1; then exit 1; fi
	grep -q "FAIL bist_inject unknown" $(CHECKS)/case_xcheck_inject.log
	if python3 signoff/checks/data_slew.py --netlist tests/cases/data_slew/weak.v --top data_slew_case \
	    --sdc-dir tests/cases/data_slew --build $(CHECKS)/case_slew_weak > $(CHECKS)/case_slew.log 2>&1; then exit 1; fi
	grep -q "FAIL driver/X func slow_1p08V_125C: slew" $(CHECKS)/case_slew.log
	grep -q "note: shift typ_1p20V_25C: 1 bond pad pins" $(CHECKS)/case_slew.log
	python3 signoff/checks/data_slew.py --netlist tests/cases/data_slew/strong.v --top data_slew_case \
	    --sdc-dir tests/cases/data_slew --build $(CHECKS)/case_slew_strong >> $(CHECKS)/case_slew.log 2>&1
	rm -rf $(CHECKS)/case_views && cp -r tests/cases/views_truncated $(CHECKS)/case_views
	VIEWS=$(CHECKS)/case_views $(BACK_END) flow/views_physical.tcl > $(CHECKS)/case_views/logs/readback_physical.log 2>&1
	grep -q "readback: FAIL pallene_chip.lef" $(CHECKS)/case_views/logs/readback_physical.log
	if python3 flow/views_report.py --views $(CHECKS)/case_views --build $(CHECKS)/case_views \
	    --signoff $(CHECKS)/case_views --checks $(CHECKS)/case_views > $(CHECKS)/case_views_report.log 2>&1; then exit 1; fi
	grep -q "^FAIL  pallene_chip.lef  *OpenROAD cannot read it" $(CHECKS)/case_views/readback.txt
	$(PYTHON_EXE) tests/cases/antenna_plate.py $(CHECKS)/case_antenna > $(CHECKS)/case_antenna.log 2>&1
	if python3 signoff/checks/antenna_strict.py --gds $(CHECKS)/case_antenna/antenna_bad.gds --topcell TOP \
	    --work $(CHECKS)/case_antenna/bad --threads 2 >> $(CHECKS)/case_antenna.log 2>&1; then exit 1; fi
	grep -q "^FAIL Ant.b_Metal1: 2 items" $(CHECKS)/case_antenna.log
	python3 signoff/checks/antenna_strict.py --gds $(CHECKS)/case_antenna/antenna_good.gds --topcell TOP \
	    --work $(CHECKS)/case_antenna/good --threads 2 >> $(CHECKS)/case_antenna.log 2>&1
	$(PYTHON_EXE) tests/cases/masks_case.py $(CHECKS)/case_masks > $(CHECKS)/case_masks.log 2>&1
	if $(PYTHON_EXE) signoff/checks/masks.py --base $(CHECKS)/case_masks/base.gds --changed $(CHECKS)/case_masks/bad.gds \
	    --top TOP $(MASK_ARGS) --threads 2 >> $(CHECKS)/case_masks.log 2>&1; then exit 1; fi
	grep -q "^FAIL Metal5.drawing: 1 changed polygons" $(CHECKS)/case_masks.log
	if $(PYTHON_EXE) signoff/checks/masks.py --base $(CHECKS)/case_masks/base.gds --changed $(CHECKS)/case_masks/unmapped.gds \
	    --top TOP $(MASK_ARGS) --threads 2 >> $(CHECKS)/case_masks.log 2>&1; then exit 1; fi
	grep -q "^FAIL masks: cannot run: GDS layers 250/0 have no name" $(CHECKS)/case_masks.log
	$(PYTHON_EXE) signoff/checks/masks.py --base $(CHECKS)/case_masks/base.gds --changed $(CHECKS)/case_masks/good.gds \
	    --top TOP $(MASK_ARGS) --threads 2 >> $(CHECKS)/case_masks.log 2>&1
	rm -rf $(CHECKS)/case_spares
	openroad -python -exit tests/cases/spares_case.py $(CHECKS)/case_spares > $(CHECKS)/case_spares.log 2>&1
	if openroad -python -exit signoff/checks/spares.py --base $(CHECKS)/case_spares/base.odb \
	    --changed $(CHECKS)/case_spares/bad.odb >> $(CHECKS)/case_spares.log 2>&1; then exit 1; fi
	grep -q "^FAIL reach: 4 of 7 cells beyond 150 um" $(CHECKS)/case_spares.log
	grep -q "^b  *2  *1  *2  *0  spare_b_sg13g2_inv_2 spare_b_sg13g2_nand2_2" $(CHECKS)/case_spares.log
	openroad -python -exit signoff/checks/spares.py --base $(CHECKS)/case_spares/base.odb \
	    --changed $(CHECKS)/case_spares/good.odb >> $(CHECKS)/case_spares.log 2>&1

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS   ?= $(BUILD)/views
CORNERS  = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
STA     ?= sta -no_init -no_splash -threads 4 -exit

# GDS, LEF, Liberty, netlists, SPEF, SDC and pad order of the final
# database, each read back by a tool that uses it, and the reports. Every
# part runs, and the target fails if any of them does. The SPEF files are
# sign-off's extraction, so sign-off and check-final must have run first.
# The pad order table in the integration notes is rewritten between its
# two marker lines.
views:
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)/logs $(VIEWS)/liberty $(VIEWS)/sdc $(VIEWS)/spef $(VIEWS)/reports
	status=0; \
	cp $(BUILD)/6_final.gds $(VIEWS)/pallene_chip.gds || status=1; \
	cp $(BUILD)/6_final.v $(VIEWS)/pallene_chip.v || status=1; \
	for corner in $(CORNERS); do \
	    cp $(SIGNOFF_DIR)/$(SIGNOFF_NAME)/parasitics/$$corner.spef $(VIEWS)/spef/ || status=1; \
	done; \
	VIEWS=$(VIEWS) $(BACK_END) flow/views.tcl > $(VIEWS)/logs/views.log 2>&1 || status=1; \
	for corner in slow typ fast; do \
	    VIEWS=$(VIEWS) VIEW_MODE=func VIEW_CORNER=$$corner $(BACK_END) flow/views_timing.tcl \
	        > $(VIEWS)/logs/timing_func_$$corner.log 2>&1 || status=1; \
	done; \
	VIEWS=$(VIEWS) VIEW_MODE=shift VIEW_CORNER=slow $(BACK_END) flow/views_timing.tcl \
	    > $(VIEWS)/logs/timing_shift_slow.log 2>&1 || status=1; \
	openroad -python -exit flow/pad_order.py --odb $(BUILD)/6_final.odb --csv $(VIEWS)/pad_order.csv \
	    --rst doc/integration.rst --source 6_final.odb > $(VIEWS)/logs/pad_order.log 2>&1 || status=1; \
	VIEWS=$(VIEWS) $(BACK_END) flow/views_physical.tcl > $(VIEWS)/logs/readback_physical.log 2>&1 || status=1; \
	VIEWS=$(VIEWS) $(KLAYOUT) -r flow/views_gds.py > $(VIEWS)/logs/readback_gds.log 2>&1 || status=1; \
	for mode in func shift; do \
	    for corner in $(CORNERS); do \
	        VIEWS=$(VIEWS) VIEW_MODE=$$mode VIEW_CORNER=$$corner $(STA) flow/views_readback.tcl \
	            > $(VIEWS)/logs/readback_$${mode}_$$corner.log 2>&1 || status=1; \
	    done; \
	done; \
	python3 flow/views_report.py --views $(VIEWS) --build $(BUILD) --signoff $(SIGNOFF_DIR) \
	    --name $(SIGNOFF_NAME) --checks $(CHECKS)/final || status=1; \
	exit $$status

# Clock tree cells by size and level, hold cells by stage and mode, the
# clock nets' worst transition and the insertion delay of each clock in
# both modes on sign-off's extraction, sign-off's clock power and the
# scan chains by clock leaf, for the run record. Sign-off must have run.
tree-report: $(BUILD)/final.$(FINAL_ID).done
	for mode in func shift; do \
	    VIEW_MODE=$$mode SIGNOFF_SPEF=$(SIGNOFF_DIR)/pallene/parasitics/slow_1p08V_125C.spef \
	    CLOCK_REPORT=$(BUILD)/clock_report_$$mode.txt $(BACK_END) flow/clock_report.tcl \
	        > $(BUILD)/logs/clock_report_$$mode.log 2>&1 || exit 1; \
	done
	openroad -python -exit flow/tree_report.py --build $(BUILD) --signoff $(SIGNOFF_DIR)/pallene/report.json \
	    --clocks $(BUILD)/clock_report_func.txt $(BUILD)/clock_report_shift.txt > $(BUILD)/tree_report.txt
	cat $(BUILD)/tree_report.txt

# Worst setup and hold paths of each mode from the views' read-back, with
# the clock arrival at launch and capture, for the run record
paths:
	@test -n "$(RUN)" || { echo "paths: name the run with RUN=NAME"; exit 1; }
	mkdir -p runs/$(RUN)
	python3 flow/worst_paths.py --views $(VIEWS) --run $(RUN) \
	    --commit $$(git rev-parse --short HEAD) --out runs/$(RUN)/paths.txt

# Picture of the final layout without filler cells, for the README
picture: $(BUILD)/final.$(FINAL_ID).done
	$(OPENROAD) flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	$(KLAYOUT) -rd def_file=$(BUILD)/picture.def -rd png_file=$(BUILD)/final.png -rd width=900 \
	    -r flow/snapshot.py

# Layer RC of the estimates against sign-off's extraction of the routed
# database, written to the wire RC correlation record under the run's name
rc-correlation: $(BUILD)/eco.$(ECO_ID).done
	@test -n "$(RUN)" || { echo "rc-correlation: name the run with RUN=NAME"; exit 1; }
	openroad -python -threads 4 -exit flow/correlate_rc.py --odb $(BUILD)/6_route.odb \
	    --spef-dir $(BUILD)/eco_view/signoff/parasitics --work $(BUILD)/rc_correlation \
	    --run $(RUN) --table runs/rc-correlation.rst

# ----------------------------------------------------------------------------
# Vectors, bench and continuous integration
# ----------------------------------------------------------------------------

cases:
	python3 model/make_cases.py
	python3 model/make_bench_cases.py

# Coverage runs the extra benches of the sign-off configuration, which the
# bench check leaves out
bench:
	signoff run signoff/pallene.toml --only lock,design,bench,coverage --out build/signoff/bench

ci:
	bash tests/ci.sh

# Versions of the tools that a run used, for its record
versions:
	@mkdir -p $(BUILD)
	{ echo "openroad $$(openroad -version 2>&1 | head -1)"; \
	  yosys -V; \
	  klayout -v; \
	  signoff --version; \
	  iverilog -V 2>&1 | head -1; \
	  verilator --version; \
	  python3 --version; \
	  echo "ihp-sg13g2 kit, Liberty and LEF of the standard cells: $$(cat $$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/*.lib \
	      $$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/*.lef | sha256sum | cut -c1-16)"; \
	} > $(BUILD)/tool_versions.txt
	cat $(BUILD)/tool_versions.txt

# Full sign-off of the finished layout, the transform window's power and
# drop, the own checks on the layout and the hand-off views. Every part
# runs, and the target fails if any of them does.
signoff: final
	status=0; \
	$(MAKE) versions || status=1; \
	signoff run signoff/pallene.toml -D window=fft --only power,ir --out build/signoff/pallene-fft \
	    > $(BUILD)/logs/signoff-fft.log 2>&1 & transform=$$!; \
	$(MAKE) check-antenna > $(BUILD)/logs/check-antenna.log 2>&1 & antenna=$$!; \
	signoff run signoff/pallene.toml || status=1; \
	wait $$transform || status=1; \
	cat $(BUILD)/logs/signoff-fft.log; \
	wait $$antenna || status=1; \
	cat $(BUILD)/logs/check-antenna.log; \
	$(MAKE) check-final || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) tree-report > $(BUILD)/logs/tree-report.log 2>&1 || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)
