# ============================================================================
# Makefile    bir_slice build targets
# ============================================================================
# Stages rerun when the content of their inputs changes, never on dates:
# each stage depends on a stamp that holds its inputs' hashes.

include flow/settings.mk
include tb/bench.mk
include model/model.mk
include formal/formal.mk
include ci.mk
include checks.mk
BUILD := $(FLOW_BUILD)
LOGS  := $(FLOW_LOGS)
export VARIANT DESIGN_JSON PLACE_EFFORT FLOW_BUILD

RTL := $(shell python3 flow/design_files.py $(VARIANT) --make $(if $(DESIGN_JSON),--json $(DESIGN_JSON)) 2>/dev/null)
PLACE_COMMON := flow/settings.tcl flow/load.tcl flow/outline.tcl

# Stop on a constraint that matches nothing. STA-1111 is the RVT FF library
# that lacks some timing groups of the SS one, not a constraint.
define sdc_matched
	! grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(1) | grep -v 'STA-1111'
endef

.PHONY: all synth floorplan pdn scan place_global place cts scan_hold route_global route_detail eco eco_repair eco_vt test_eco_vt eco_split test_eco_split finish gds \
        check_clocks test_check_clocks views image ir_sources flow_ci flow_ci_blk check_ci outline \
        check_floorplan test_check_floorplan check_rails test_check_rails check_lone_pins test_check_lone_pins clean_flow FORCE
.DELETE_ON_ERROR:
all: place

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------
synth:        $(BUILD)/1_synth.v
floorplan:    $(BUILD)/2_1_floorplan.odb
pdn:          $(BUILD)/2_2_pdn.odb
scan:         $(BUILD)/2_3_scan.odb
place_global: $(BUILD)/3_1_place_global.odb
place:        $(BUILD)/3_2_place.odb
cts:          $(BUILD)/4_cts.odb
scan_hold:    $(BUILD)/5_0_scan_hold.odb
route_global: $(BUILD)/5_1_route_global.odb
route_detail: $(BUILD)/5_2_route_detail.odb
eco:          $(BUILD)/5_3_eco.odb
eco_repair:   $(BUILD)/5_3_eco_placed.odb
eco_vt:       $(BUILD)/5_4_eco_vt.odb
eco_split:    $(BUILD)/5_5_eco_split.odb
finish:       $(BUILD)/6_final.odb
gds:          $(BUILD)/6_final.gds

$(BUILD)/synth.stamp: FORCE
	@mkdir -p $(LOGS)
	@test -n "$(RTL)" || { python3 flow/design_files.py $(VARIANT) $(if $(DESIGN_JSON),--json $(DESIGN_JSON)); exit 1; }
	@flow/stamp.sh $@ flow/settings.tcl flow/synth.tcl flow/design_files.py flow/unit_report.py $(RTL)

$(BUILD)/1_synth.v: $(BUILD)/synth.stamp
	$(YOSYS) -l $(LOGS)/synth.log -c flow/synth.tcl

$(BUILD)/floorplan.stamp: $(BUILD)/1_synth.v FORCE
	@flow/stamp.sh $@ $(PLACE_COMMON) flow/floorplan.tcl $<

$(BUILD)/2_1_floorplan.odb: $(BUILD)/floorplan.stamp
	$(OPENROAD) -log $(LOGS)/floorplan.log flow/floorplan.tcl

$(BUILD)/pdn.stamp: $(BUILD)/2_1_floorplan.odb FORCE
	@flow/stamp.sh $@ $(PLACE_COMMON) flow/pdn.tcl $<

$(BUILD)/2_2_pdn.odb: $(BUILD)/pdn.stamp
	$(OPENROAD) -log $(LOGS)/pdn.log flow/pdn.tcl

$(BUILD)/scan.stamp: $(BUILD)/2_2_pdn.odb FORCE
	@flow/stamp.sh $@ $(PLACE_COMMON) flow/scan.tcl $<

$(BUILD)/2_3_scan.odb: $(BUILD)/scan.stamp
	$(OPENROAD) -log $(LOGS)/scan.log flow/scan.tcl

$(BUILD)/place_global.stamp: $(BUILD)/2_3_scan.odb FORCE
	@STAMP_EXTRA="effort=$(PLACE_EFFORT)" flow/stamp.sh $@ $(PLACE_COMMON) flow/place_global.tcl flow/scan_stitch.tcl \
	    constraints/bir_slice_func.sdc $(BUILD)/reports/sync_instances.txt $<

$(BUILD)/3_1_place_global.odb: $(BUILD)/place_global.stamp
	$(OPENROAD) -log $(LOGS)/place_global.log flow/place_global.tcl
	$(call sdc_matched,$(LOGS)/place_global.log)

$(BUILD)/place.stamp: $(BUILD)/3_1_place_global.odb FORCE
	@flow/stamp.sh $@ $(PLACE_COMMON) flow/place.tcl flow/place_image.tcl constraints/bir_slice_func.sdc $<

$(BUILD)/3_2_place.odb: $(BUILD)/place.stamp
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(LOGS)/place.log flow/place.tcl
	$(call sdc_matched,$(LOGS)/place.log)

$(BUILD)/cts.stamp: $(BUILD)/3_2_place.odb FORCE
	@flow/stamp.sh $@ $(PLACE_COMMON) flow/late.tcl flow/cts.tcl flow/cts_repair.tcl flow/cts_finish.tcl flow/clock_balance.tcl flow/clock_wires.tcl \
	    flow/scan_order.tcl scripts/clock_report.tcl constraints/bir_slice_func.sdc \
	    $(BUILD)/scan_chains.txt $(BUILD)/reports/sync_instances.txt $<

$(BUILD)/4_cts.odb: $(BUILD)/cts.stamp
	$(OPENROAD) -log $(LOGS)/cts.log flow/cts.tcl
	$(OPENROAD) -log $(LOGS)/cts_repair.log flow/cts_repair.tcl
	$(OPENROAD) -log $(LOGS)/cts_finish.log flow/cts_finish.tcl
	$(call sdc_matched,$(LOGS)/cts_repair.log)
	$(call sdc_matched,$(LOGS)/cts_finish.log)

$(BUILD)/scan_hold.stamp: $(BUILD)/4_cts.odb FORCE
	@flow/stamp.sh $@ $(PLACE_COMMON) flow/late.tcl flow/scan_hold.tcl constraints/bir_slice_shift.sdc $<

$(BUILD)/5_0_scan_hold.odb: $(BUILD)/scan_hold.stamp
	$(OPENROAD) -log $(LOGS)/scan_hold.log flow/scan_hold.tcl
	$(call sdc_matched,$(LOGS)/scan_hold.log)

$(BUILD)/route_global.stamp: $(BUILD)/5_0_scan_hold.odb FORCE
	@flow/stamp.sh $@ $(PLACE_COMMON) flow/late.tcl flow/eco_common.tcl flow/route_global.tcl flow/clock_trim.tcl flow/clock_balance.tcl \
	    scripts/clock_report.tcl scripts/clock_detours.tcl constraints/bir_slice_func.sdc $<

$(BUILD)/5_1_route_global.odb: $(BUILD)/route_global.stamp
	$(OPENROAD) -log $(LOGS)/route_global.log flow/route_global.tcl
	$(call sdc_matched,$(LOGS)/route_global.log)
	@! grep -q 'GRT-0115' $(LOGS)/route_global.log || \
	    echo "route_global: an incremental route left congestion (GRT-0115 in $(LOGS)/route_global.log); the detailed route must end with no marker"

# The router's last iteration; 1 stops after the first pass (late.tcl)
ROUTE_END_ITER ?= 64
export ROUTE_END_ITER

$(BUILD)/route_detail.stamp: $(BUILD)/5_1_route_global.odb FORCE
	@STAMP_EXTRA="end_iter=$(ROUTE_END_ITER)" flow/stamp.sh $@ $(PLACE_COMMON) flow/late.tcl flow/route_detail.tcl $<

$(BUILD)/5_2_route_detail.odb: $(BUILD)/route_detail.stamp
	@mkdir -p build
	flock build/heavy.lock $(OPENROAD) -log $(LOGS)/route_detail.log flow/route_detail.tcl

# ECO round on the routed database, for the last violations: the repairs,
# then the detailed route of the touched nets in a session of its own
$(BUILD)/eco.stamp: $(BUILD)/5_2_route_detail.odb FORCE
	@flow/stamp.sh $@ $(PLACE_COMMON) flow/late.tcl flow/eco_common.tcl flow/eco.tcl constraints/bir_slice_func.sdc $<

$(BUILD)/5_3_eco_placed.odb: $(BUILD)/eco.stamp
	$(OPENROAD) -log $(LOGS)/eco.log flow/eco.tcl

$(BUILD)/eco_route.stamp: $(BUILD)/5_3_eco_placed.odb FORCE
	@STAMP_EXTRA="end_iter=$(ROUTE_END_ITER)" flow/stamp.sh $@ $(PLACE_COMMON) flow/late.tcl flow/eco_common.tcl flow/eco_route.tcl $<

$(BUILD)/5_3_eco.odb: $(BUILD)/eco_route.stamp
	flock build/heavy.lock $(OPENROAD) -log $(LOGS)/eco_route.log flow/eco_route.tcl

# Slew misses of the detailed route: one buffer a net, and a repeater on
# each clock net with a slow sink (eco_clock.tcl), placed, then the block
# routed again from its guides (eco_split.tcl and eco_split_apply.tcl say
# why). ECO_SPLIT_INPUT=5_3_eco.odb starts from the routed ECO of
# eco.tcl and eco_route.tcl instead, which routes the block in full as well
# (R18: setup -21.9 ps after it); ECO_SPLIT_ROUTE=incremental keeps the
# other nets' wires.
ECO_SPLIT_INPUT ?= 5_2_route_detail.odb
ECO_SPLIT_ROUTE ?= full
export ECO_SPLIT_INPUT ECO_SPLIT_ROUTE
$(BUILD)/eco_split.stamp: $(BUILD)/$(ECO_SPLIT_INPUT) FORCE
	@STAMP_EXTRA="end_iter=$(ROUTE_END_ITER) route=$(ECO_SPLIT_ROUTE)" flow/stamp.sh $@ $(PLACE_COMMON) flow/late.tcl \
	    flow/eco_common.tcl flow/eco_split.tcl flow/eco_clock.tcl flow/clock_repeater.tcl flow/eco_split_apply.tcl constraints/bir_slice_func.sdc $<

$(BUILD)/5_5_eco_split.odb: $(BUILD)/eco_split.stamp
	$(OPENROAD) -log $(LOGS)/eco_split.log flow/eco_split.tcl
	$(OPENROAD) -log $(LOGS)/eco_clock.log flow/eco_clock.tcl
	flock build/heavy.lock $(OPENROAD) -log $(LOGS)/eco_split_apply.log flow/eco_split_apply.tcl

# The stage's own check fails on an edit whose load pins are not on the net
# that it names: a slew buffer (tests/cases/eco_split_wrong_net.txt) and a
# clock repeater (tests/cases/eco_clock_wrong_net.txt), each with no edit
# in the other file
test_eco_split: $(BUILD)/$(ECO_SPLIT_INPUT)
	@for case in split clock; do \
	    dir=$(BUILD)/test_eco_split/$$case; rm -rf $$dir && mkdir -p $$dir/reports; \
	    ln -s $(abspath $(BUILD)/$(ECO_SPLIT_INPUT)) $$dir/$(ECO_SPLIT_INPUT); \
	    cp tests/cases/eco_edits_none.txt $$dir/5_5_eco_split_edits.txt; \
	    cp tests/cases/eco_edits_none.txt $$dir/5_5_eco_clock_edits.txt; \
	    cp tests/cases/eco_$${case}_wrong_net.txt $$dir/5_5_eco_$${case}_edits.txt; \
	    if FLOW_BUILD=$$dir $(OPENROAD) -log $$dir/eco_split_apply.log flow/eco_split_apply.tcl; then \
	        echo "eco_split_apply took a $$case edit on the wrong net"; exit 1; \
	    elif grep -q 'is not on' $$dir/eco_split_apply.log; then \
	        echo "eco_split_apply stopped a $$case edit on the wrong net, as it must"; \
	    else \
	        echo "eco_split_apply failed on the $$case case for another reason ($$dir/eco_split_apply.log)"; exit 1; \
	    fi; \
	done

# The last setup and slew misses after that route, by threshold-voltage
# swaps that leave every wire in place
ECO_VT_INPUT ?= 5_5_eco_split.odb
export ECO_VT_INPUT
$(BUILD)/eco_vt.stamp: $(BUILD)/$(ECO_VT_INPUT) FORCE
	@flow/stamp.sh $@ $(PLACE_COMMON) flow/late.tcl flow/eco_common.tcl flow/eco_vt.tcl flow/eco_vt_apply.tcl constraints/bir_slice_func.sdc $<

$(BUILD)/5_4_eco_vt.odb: $(BUILD)/eco_vt.stamp
	$(OPENROAD) -log $(LOGS)/eco_vt.log flow/eco_vt.tcl
	$(OPENROAD) -log $(LOGS)/eco_vt_apply.log flow/eco_vt_apply.tcl

# The stage's own check fails when the repair may do more than swap: with
# sizing up as its move it must stop on the first cell of another family
test_eco_vt: $(BUILD)/$(ECO_VT_INPUT)
	@rm -rf $(BUILD)/test_eco_vt && mkdir -p $(BUILD)/test_eco_vt
	@ln -s $(abspath $(BUILD)/$(ECO_VT_INPUT)) $(BUILD)/test_eco_vt/$(ECO_VT_INPUT)
	@if ECO_VT_SWAP=sizeup FLOW_BUILD=$(BUILD)/test_eco_vt \
	    $(OPENROAD) -log $(BUILD)/test_eco_vt/eco_vt.log flow/eco_vt.tcl; then \
	    echo "eco_vt passed a repair that sized cells up"; exit 1; \
	else \
	    grep -q 'changes beyond threshold-voltage swaps' $(BUILD)/test_eco_vt/eco_vt.log && \
	    echo "eco_vt stopped a repair that sized cells up, as it must"; \
	fi

# The final stage takes the last ECO stage's database; FINISH_INPUT names
# another (5_2_route_detail.odb: the detailed route without an ECO).
FINISH_INPUT ?= 5_4_eco_vt.odb
export FINISH_INPUT

$(BUILD)/finish.stamp: $(BUILD)/$(FINISH_INPUT) FORCE
	@flow/stamp.sh $@ $(PLACE_COMMON) flow/late.tcl flow/finish.tcl scripts/clock_report.tcl constraints/bir_slice_func.sdc $<

$(BUILD)/6_final.odb: $(BUILD)/finish.stamp
	$(OPENROAD) -log $(LOGS)/finish.log flow/finish.tcl

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb flow/gds.sh
	flow/gds.sh $(BUILD) > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }

# Picture of the routed block
image: $(BUILD)/6_final.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(LOGS)/final_image.log flow/final_image.tcl
	@ls -l $(BUILD)/reports/final.png

# ----------------------------------------------------------------------------
# CI and checks
# ----------------------------------------------------------------------------
# Each revision through global placement, placed by wire length alone in a
# tree of its own. The stages stop on an illegal macro, a supply pin off the
# grid, an unconstrained endpoint or a constraint that matches nothing.
CI_BUILD     := build/flow/ci_base
CI_BLK_BUILD := build/flow/ci_blk

flow_ci:
	$(MAKE) VARIANT=base PLACE_EFFORT=ci FLOW_BUILD=$(CI_BUILD) place_global

flow_ci_blk:
	$(MAKE) VARIANT=blk PLACE_EFFORT=ci FLOW_BUILD=$(CI_BLK_BUILD) place_global

check_ci:
	$(MAKE) VARIANT=base FLOW_BUILD=$(CI_BUILD) check_floorplan

# The checks read the checkpoints as built and never rebuild them
check_floorplan:
	$(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl

# The bad cases run one VDD M6 strap into the keep-out and move one host pin
# into it, and each must fail
test_check_floorplan:
	@mkdir -p $(FLOW_TESTS)
	CASE_ODB=$(FLOW_TESTS)/strap_in_keepout.odb \
	    $(OPENROAD) -log $(FLOW_TESTS)/strap_in_keepout_build.log tests/cases/strap_in_keepout.tcl
	@if CHECK_ODB=$(FLOW_TESTS)/strap_in_keepout.odb \
	    $(OPENROAD) -log $(FLOW_TESTS)/strap_in_keepout.log scripts/check_floorplan.tcl; then \
	    echo "check_floorplan passed a strap in the keep-out"; exit 1; \
	else \
	    grep 'FAIL keep-out' $(FLOW_TESTS)/strap_in_keepout.log | grep -qF 'VDD M6' && \
	    echo "check_floorplan failed the bad case as it must"; \
	fi
	CASE_ODB=$(FLOW_TESTS)/pin_in_keepout.odb \
	    $(OPENROAD) -log $(FLOW_TESTS)/pin_in_keepout_build.log tests/cases/pin_in_keepout.tcl
	@if CHECK_ODB=$(FLOW_TESTS)/pin_in_keepout.odb \
	    $(OPENROAD) -log $(FLOW_TESTS)/pin_in_keepout.log scripts/check_floorplan.tcl; then \
	    echo "check_floorplan passed a pin in the keep-out"; exit 1; \
	else \
	    grep 'FAIL keep-out' $(FLOW_TESTS)/pin_in_keepout.log | grep -qF 'host_link_up[7]' && \
	    echo "check_floorplan failed the bad case as it must"; \
	fi

# Skew and insertion delay of the final trees, SRAMs included
check_clocks:
	$(OPENROAD) -log $(LOGS)/check_clocks.log scripts/check_clocks.tcl

# The bad case hangs one SRAM on the clock port's net and must fail
test_check_clocks:
	@mkdir -p $(FLOW_TESTS)
	$(OPENROAD) -log $(FLOW_TESTS)/sram_clock_off_tree_build.log tests/cases/sram_clock_off_tree.tcl
	@if CHECK_ODB=$(FLOW_TESTS)/sram_clock_off_tree.odb \
	    $(OPENROAD) -log $(FLOW_TESTS)/sram_clock_off_tree.log scripts/check_clocks.tcl; then \
	    echo "check_clocks passed an SRAM off its branch"; exit 1; \
	else \
	    grep -q 'FAIL SRAM g_bank\[5\].*off its branch' $(FLOW_TESTS)/sram_clock_off_tree.log && \
	    echo "check_clocks failed the bad case as it must"; \
	fi

# Via stacks along the standard-cell rails of the power grid
check_rails:
	$(OPENROAD) -log $(LOGS)/check_rails.log scripts/check_rails.tcl

# No signal net with a single pin, on the global route's database or on
# CHECK_ODB; the global-route stage makes the same test before it writes
check_lone_pins:
	$(OPENROAD) -log $(LOGS)/check_lone_pins.log scripts/check_lone_pins.tcl

# The bad case disconnects the loads of one cell output and must fail
test_check_lone_pins:
	@mkdir -p $(FLOW_TESTS)
	CASE_ODB=$(FLOW_TESTS)/lone_pin.odb \
	    $(OPENROAD) -log $(FLOW_TESTS)/lone_pin_build.log tests/cases/lone_pin.tcl
	@if CHECK_ODB=$(FLOW_TESTS)/lone_pin.odb \
	    $(OPENROAD) -log $(FLOW_TESTS)/lone_pin.log scripts/check_lone_pins.tcl; then \
	    echo "check_lone_pins passed a buffer without a load"; exit 1; \
	else \
	    grep -q '^check_lone_pins: FAIL, 1 nets' $(FLOW_TESTS)/lone_pin.log && \
	    echo "check_lone_pins failed the bad case as it must"; \
	fi

# The bad case removes four via stacks from one VSS rail and must fail
test_check_rails:
	@mkdir -p $(FLOW_TESTS)
	CASE_ODB=$(FLOW_TESTS)/rail_without_vias.odb \
	    $(OPENROAD) -log $(FLOW_TESTS)/rail_without_vias_build.log tests/cases/rail_without_vias.tcl
	@if CHECK_ODB=$(FLOW_TESTS)/rail_without_vias.odb \
	    $(OPENROAD) -log $(FLOW_TESTS)/rail_without_vias.log scripts/check_rails.tcl; then \
	    echo "check_rails passed a rail without via stacks"; exit 1; \
	else \
	    grep -q '^FAIL VSS .* without a via stack' $(FLOW_TESTS)/rail_without_vias.log && \
	    echo "check_rails failed the bad case as it must"; \
	fi

# IR feed points of the sign-off, from the power grid (generated file)
ir_sources: $(BUILD)/2_2_pdn.odb
	$(OPENROAD) -log $(LOGS)/ir_sources.log scripts/ir_sources.tcl

# Outline from the base netlist, for flow/outline.tcl
outline: build/flow/base/1_synth.v
	python3 flow/outline.py build/flow/base/reports/synth_summary.json

clean_flow:
	rm -rf $(BUILD)

FORCE:

# Hand-off views and the comparison of both revisions
include views.mk
include revisions.mk
include signoff.mk
