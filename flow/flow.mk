FLOW := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_DIR ?= build/flow
KIT_DIR ?= build/kit
DESIGN_JSON ?= design.json
CORNERS := slow fast
MODES := func shift
THREADS ?= 4
PYTHON ?= python3

TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])' 2>/dev/null)
RTL := $(shell $(PYTHON) -c 'import json, glob; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(d["files"] + [f for i in d["inc"] for f in sorted(glob.glob(i + "/*"))]))' 2>/dev/null)
MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
KIT_SOURCES := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/, \
    sg13g2_stdcell/lef/sg13g2_tech.lef sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib) \
    $(foreach macro,$(MACROS),sg13g2_sram/lef/$(macro).lef \
        $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,sg13g2_sram/lib/$(macro)_$(corner).lib)))

OPENROAD = FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) THREADS=$(THREADS) TOP=$(TOP) SDC=constraints/func.sdc \
    openroad -no_init -no_splash -threads $(THREADS) -exit

# A stage runs again when the content of its inputs changes: its stamp holds
# their hashes and is rewritten only when they differ.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: kit synth r11-synth equiv-r11 floorplan pdn scan place cts route eco final pictures spare-table flow-ci flow-ci-test check-floorplan check-floorplan-test \
    check-antenna-strict check-antenna-strict-test check-trunks check-trunks-test check-clock-slew check-clock-slew-test check-scan check-scan-test check-scan-taken-test check-final-floorplan check-final-floorplan-taken-test check-reset-x-netlist check-reset-x-netlist-test check-eco-held-test check-route-held-test signoff FORCE

timing = $(foreach corner,$(CORNERS),$(FLOW_DIR)/reports/$(1)_timing_$(corner).txt)

kit: $(KIT_DIR)/kit.done
synth: $(FLOW_DIR)/synth/$(TOP).v
floorplan: $(FLOW_DIR)/scan_replace/$(TOP).odb
pdn: $(FLOW_DIR)/pdn/$(TOP).odb
scan: $(FLOW_DIR)/scan_stitch/$(TOP).odb
place: $(FLOW_DIR)/place/$(TOP).odb
cts: $(FLOW_DIR)/cts/$(TOP).odb $(call timing,cts)
route: $(FLOW_DIR)/route/$(TOP).odb $(call timing,route)
eco: $(FLOW_DIR)/eco/$(TOP).odb
final: $(FLOW_DIR)/final/$(TOP).gds

# kit copy
$(KIT_DIR)/inputs.stamp: FORCE
	$(call stamp,$(FLOW)/platform.py $(KIT_SOURCES))

# later stages hash the copy's content (kit.stamp), so a rebuilt but equal
# copy reruns nothing
$(KIT_DIR)/kit.done: $(KIT_DIR)/inputs.stamp
	$(PYTHON) $(FLOW)/platform.py --out $(KIT_DIR)/partial
	rm -rf $(KIT_DIR)/lef $(KIT_DIR)/lib
	mv $(KIT_DIR)/partial/lef $(KIT_DIR)/partial/lib $(KIT_DIR)/
	rmdir $(KIT_DIR)/partial
	sha256sum $(KIT_DIR)/lef/* $(KIT_DIR)/lib/* > $(KIT_DIR)/kit.stamp
	touch $@

# synthesis
$(FLOW_DIR)/synth/inputs.stamp: $(KIT_DIR)/kit.done FORCE
	@test -n "$(TOP)" || { echo "flow: $(DESIGN_JSON) is missing or has no top"; exit 1; }
	$(call stamp,$(DESIGN_JSON) $(RTL) $(FLOW)/synth.tcl $(FLOW)/cell_report.py $(KIT_DIR)/kit.stamp)

$(FLOW_DIR)/synth/$(TOP).v: $(FLOW_DIR)/synth/inputs.stamp
	@mkdir -p $(FLOW_DIR)/logs
	FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) DESIGN_JSON=$(DESIGN_JSON) \
	    yosys -q -l $(FLOW_DIR)/logs/synth.log -c $(FLOW)/synth.tcl
	$(PYTHON) $(FLOW)/cell_report.py $(FLOW_DIR)/synth/$(TOP).json $(FLOW_DIR)/reports/synth_cells.txt

# release 1.1's netlist, from the same script without register gates, for the
# equivalence proof of the gated netlist (signoff ... -D synth=...)
R11_SYNTH := build/r11/synth/$(TOP).v
r11-synth: $(R11_SYNTH)
$(R11_SYNTH): $(FLOW_DIR)/synth/inputs.stamp
	@mkdir -p build/r11/logs
	REGISTER_GATES=0 FLOW_DIR=build/r11 KIT_DIR=$(KIT_DIR) DESIGN_JSON=$(DESIGN_JSON) \
	    yosys -q -l build/r11/logs/synth.log -c $(FLOW)/synth.tcl

# openroad stages: name, script, inputs
define stage
$(FLOW_DIR)/$(1)/inputs.stamp: $(3) $(KIT_DIR)/kit.done FORCE
	$$(call stamp,$(FLOW)/setup.tcl $(FLOW)/$(2) $(3) $(KIT_DIR)/kit.stamp)

$(FLOW_DIR)/$(1)/$(TOP).odb: $(FLOW_DIR)/$(1)/inputs.stamp
	@mkdir -p $(FLOW_DIR)/logs
	$$(OPENROAD) -log $(FLOW_DIR)/logs/$(1).log $(FLOW)/$(2)
endef

checkpoint = $(FLOW_DIR)/$(1)/$(TOP).odb $(FLOW_DIR)/$(1)/$(TOP).sdc

$(eval $(call stage,floorplan,floorplan.tcl,$(FLOW_DIR)/synth/$(TOP).v constraints/func.sdc))
$(eval $(call stage,scan_replace,scan_replace.tcl,$(call checkpoint,floorplan)))
$(eval $(call stage,pdn,pdn.tcl,$(call checkpoint,scan_replace)))
$(eval $(call stage,global_place,global_place.tcl,$(call checkpoint,pdn)))
$(eval $(call stage,scan_stitch,scan_stitch.tcl,$(call checkpoint,global_place)))

# Spare cells join the legal placement before the clock tree, after placement
# has shared out its tie cells and the chains are stitched, so they keep ties
# of their own and stay off the chains. A place database left without them by
# a failed spares step is removed, so that make runs both scripts again.
$(FLOW_DIR)/place/inputs.stamp: $(call checkpoint,scan_stitch) $(KIT_DIR)/kit.done FORCE
	$(call stamp,$(FLOW)/setup.tcl $(FLOW)/place.tcl $(FLOW)/spares.tcl $(call checkpoint,scan_stitch) $(KIT_DIR)/kit.stamp)

$(FLOW_DIR)/place/$(TOP).odb: $(FLOW_DIR)/place/inputs.stamp
	@mkdir -p $(FLOW_DIR)/logs
	$(OPENROAD) -log $(FLOW_DIR)/logs/place.log $(FLOW)/place.tcl
	$(OPENROAD) -log $(FLOW_DIR)/logs/spares.log $(FLOW)/spares.tcl || { rm -f $@; exit 1; }

$(eval $(call stage,cts,cts.tcl,$(call checkpoint,place) $(FLOW)/repair.tcl))
# The route stage routes the clock trunks alone first (route_trunks), then the
# signals with the trunks held, in a session of its own.
$(eval $(call stage,route_trunks,route_trunks.tcl,$(call checkpoint,cts)))
$(eval $(call stage,route,route.tcl,$(call checkpoint,route_trunks) $(FLOW)/hold_nets.tcl))
$(eval $(call stage,eco_repair,eco.tcl,$(call checkpoint,route) $(FLOW_DIR)/route/$(TOP).slow.spef $(FLOW_DIR)/route/$(TOP).fast.spef $(FLOW)/repair.tcl))

# The ECO's changed nets are routed on the repaired database with the clock
# trunks held, as the route stage routes the signals (eco_route_held.tcl).
$(eval $(call stage,eco,eco_route_held.tcl,$(call checkpoint,eco_repair) $(FLOW)/hold_nets.tcl))

# The clock trunks are routed first at the route stage and held through the
# signal route and the ECO's routing, so the final stage reads the ECO's
# database.
$(FLOW_DIR)/eco/$(TOP).def: $(FLOW_DIR)/eco/$(TOP).odb ;

$(eval $(call stage,final,final.tcl,$(call checkpoint,eco)))

# the constraints travel with each database
$(FLOW_DIR)/%/$(TOP).sdc: $(FLOW_DIR)/%/$(TOP).odb ;

# timing of a checkpoint, one session for each corner; a routed checkpoint
# also leaves its parasitics. Like a stage, the reports run again only when the
# content of their inputs changes.
define report
$(FLOW_DIR)/reports/%_timing_$(1).inputs: $(FLOW_DIR)/%/$(TOP).odb FORCE
	$$(call stamp,$(FLOW)/setup.tcl $(FLOW)/report.tcl $(FLOW_DIR)/$$*/$(TOP).odb $(FLOW_DIR)/$$*/$(TOP).sdc $(KIT_DIR)/kit.stamp)

$(FLOW_DIR)/reports/%_timing_$(1).txt: $(FLOW_DIR)/reports/%_timing_$(1).inputs
	STAGE=$$* CORNER=$(1) $$(OPENROAD) -log $(FLOW_DIR)/logs/$$*_timing_$(1).log $(FLOW)/report.tcl

$(FLOW_DIR)/route/$(TOP).$(1).spef: $(FLOW_DIR)/reports/route_timing_$(1).txt ;

# make keeps an intermediate file only under the target pattern of its own
# rule: with %.inputs alone it removed the route reports' stamps at the end
# of the second gated run, and a later make of one own check then started
# the route reports again, whose parasitics carry the date, and so the ECO.
.PRECIOUS: $(FLOW_DIR)/reports/%_timing_$(1).inputs
endef
$(foreach corner,$(CORNERS),$(eval $(call report,$(corner))))

# stream out
KIT_LEFS := $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(KIT_DIR)/lef/$(macro).lef)

# KLayout writes the date into the GDS, so it is streamed again only when the
# content of its inputs changes
$(FLOW_DIR)/final/gds.stamp: $(FLOW_DIR)/final/$(TOP).odb FORCE
	$(call stamp,$(FLOW)/stream.py $(FLOW_DIR)/final/$(TOP).def $(KIT_DIR)/kit.stamp)

$(FLOW_DIR)/final/$(TOP).gds: $(FLOW_DIR)/final/gds.stamp
	klayout -zz -rd def_file=$(FLOW_DIR)/final/$(TOP).def -rd gds_file=$(@D)/partial_$(@F) -rd top=$(TOP) \
	    -rd kit_lef="$(KIT_LEFS)" -rd pdk_root=$(PDK_ROOT) -r $(FLOW)/stream.py
	mv -f $(@D)/partial_$(@F) $@

# the route stage's held trunks once with a wire written onto one of them
# and once with one moved
check-route-held-test: $(FLOW_DIR)/route_trunks/$(TOP).odb
	$(OPENROAD) -log $(FLOW_DIR)/logs/bad_held_trunks.log tests/cases/route/bad_held_trunks.tcl

# the ECO's held trunks, the same on the repaired database
check-eco-held-test: $(FLOW_DIR)/eco_repair/$(TOP).odb
	HELD_STAGE=eco_repair $(OPENROAD) -log $(FLOW_DIR)/logs/bad_held_trunks_eco.log tests/cases/route/bad_held_trunks.tcl

# the table of spare cells in doc/integration.rst, from the placed database
spare-table: $(FLOW_DIR)/place/$(TOP).odb
	STAGE=place $(OPENROAD) $(FLOW)/write_def.tcl
	$(PYTHON) scripts/spare_table.py $(FLOW_DIR)/place/$(TOP).def doc/integration.rst

# pictures of the placed and routed block
pictures: runs/placed.png runs/routed.png

runs/placed.png: $(FLOW_DIR)/place/$(TOP).odb $(FLOW)/stream.py $(FLOW)/picture.py
	STAGE=place $(OPENROAD) $(FLOW)/write_def.tcl
	klayout -zz -rd def_file=$(FLOW_DIR)/place/$(TOP).def -rd gds_file=$(FLOW_DIR)/place/$(TOP).gds -rd top=$(TOP) \
	    -rd kit_lef="$(KIT_LEFS)" -rd pdk_root=$(PDK_ROOT) -r $(FLOW)/stream.py
	klayout -zz -rd layout_file=$(FLOW_DIR)/place/$(TOP).gds -rd image=$@ -rd routed=0 -r $(FLOW)/picture.py

runs/routed.png: $(FLOW_DIR)/final/$(TOP).gds $(FLOW)/picture.py
	klayout -zz -rd layout_file=$< -rd image=$@ -rd routed=1 -r $(FLOW)/picture.py

# clock trunks and clock slew on the final database
check-trunks: $(FLOW_DIR)/final/$(TOP).odb
	$(OPENROAD) -log $(FLOW_DIR)/logs/check_trunks.log scripts/check_trunks.tcl

check-trunks-test: $(FLOW_DIR)/final/$(TOP).odb
	$(OPENROAD) -log $(FLOW_DIR)/logs/bad_trunks.log tests/cases/trunks/bad_trunks.tcl

check_clock_slew = for mode in $(MODES); do for corner in $(CORNERS); do \
    MODE=$$mode CORNER=$$corner $(OPENROAD) -log $(FLOW_DIR)/logs/clock_slew_$${mode}_$$corner.log \
        scripts/check_clock_slew.tcl || status=1; \
    done; done

check-clock-slew: $(FLOW_DIR)/final/$(TOP).odb
	@status=0; $(check_clock_slew); exit $$status

check-clock-slew-test: $(FLOW_DIR)/final/$(TOP).odb
	$(OPENROAD) -log $(FLOW_DIR)/logs/bad_clock_slew.log tests/cases/clock_slew/bad_clock_slew.tcl

# scan shift through every chain of the final database, and the same on a
# database with one chain broken
check-scan: $(FLOW_DIR)/final/$(TOP).odb
	ODB=$< WORK=$(FLOW_DIR)/scan_shift scripts/check_scan_shift.sh

check-scan-test: $(FLOW_DIR)/final/$(TOP).odb
	ODB=$< WORK=$(FLOW_DIR)/scan_shift_bad tests/cases/scan_shift/run_bad.sh

# both checks with a list of taken spares (TAKEN=file): a spare flip-flop
# taken properly on the final database, then with each fault, and lists that
# are missing or name no spare
check-scan-taken-test: $(FLOW_DIR)/final/$(TOP).odb
	ODB=$< WORK=$(FLOW_DIR)/taken_scan tests/cases/spares/run_taken.sh scan

check-final-floorplan-taken-test: $(FLOW_DIR)/final/$(TOP).odb
	ODB=$< WORK=$(FLOW_DIR)/taken_floorplan tests/cases/spares/run_taken.sh floorplan

# four-state reset simulation of the final netlist, and of a copy without
# the reset of the output aligner's ready count
$(FLOW_DIR)/final/$(TOP).v: $(FLOW_DIR)/final/$(TOP).odb ;

check-reset-x-netlist: $(FLOW_DIR)/final/$(TOP).v
	WORK=$(FLOW_DIR)/reset_x NETLIST=$< scripts/check_reset_x.sh

check-reset-x-netlist-test: $(FLOW_DIR)/final/$(TOP).v
	WORK=$(FLOW_DIR)/reset_x_bad NETLIST=$< tests/cases/reset_x/run_bad_netlist.sh

# antenna ratios of the final GDS with a stricter copy of the kit's deck,
# which counts no diode that only a higher metal joins (about 27 minutes,
# one thread)
check-antenna-strict: $(FLOW_DIR)/final/$(TOP).gds
	GDS=$< TOP=$(TOP) WORK=$(FLOW_DIR)/antenna_strict scripts/antenna_strict.sh

check-antenna-strict-test:
	WORK=$(FLOW_DIR)/antenna_strict_test tests/cases/antenna/run_bad_report.sh

# floorplan, outline and utilization of the final database
check-final-floorplan: $(FLOW_DIR)/final/$(TOP).odb
	ODB=$< $(OPENROAD) -log $(FLOW_DIR)/logs/check_final_floorplan.log scripts/check_floorplan.tcl

# full sign-off: every stage to GDS, the command, then the checks of our own
# and each of them once on a bad input
# the gated netlist proved against release 1.1's with sign-off's equivalence
# check, since the sign-off run compares it only with its own synthesis
equiv-r11: $(FLOW_DIR)/final/$(TOP).odb $(R11_SYNTH)
	signoff run $(SIGNOFF_CONFIG) --only equiv -D synth=$(R11_SYNTH) --out build/signoff/equiv_r11

OWN_CHECKS := equiv-r11 check-trunks check-clock-slew check-final-floorplan check-scan check-reset-x check-reset-x-netlist
OWN_CHECK_TESTS := check-trunks-test check-clock-slew-test check-scan-test check-scan-taken-test check-final-floorplan-taken-test check-reset-x-test check-reset-x-netlist-test check-eco-held-test check-route-held-test check-antenna-strict-test

# The stricter antenna deck runs on one thread beside the command, and
# revision 2's ECO and sign-off beside release 1.2's, once release 1.2's
# final database stands.
SIGNOFF_JOBS ?= 7
signoff: $(FLOW_DIR)/final/$(TOP).gds
	@status=0; mkdir -p $(FLOW_DIR)/logs; \
	$(MAKE) -s rev2-signoff THREADS=$(THREADS) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" > $(FLOW_DIR)/logs/rev2_signoff.out 2>&1 & rev2=$$!; \
	$(MAKE) -s check-antenna-strict > $(FLOW_DIR)/logs/check_antenna_strict.out 2>&1 & antenna=$$!; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS) $(OWN_CHECK_TESTS); do \
	    echo "own check: $$check"; \
	    $(MAKE) -s $$check THREADS=$(THREADS) || { echo "own check: $$check FAILED"; status=1; }; \
	done; \
	echo "own check: check-antenna-strict"; \
	wait $$antenna || { echo "own check: check-antenna-strict FAILED"; status=1; }; \
	cat $(FLOW_DIR)/logs/check_antenna_strict.out; \
	echo "revision 2:"; \
	wait $$rev2 || { echo "revision 2: sign-off or own checks FAILED"; status=1; }; \
	cat $(FLOW_DIR)/logs/rev2_signoff.out; \
	exit $$status

# continuous integration: through global placement, then the checks that
# must hold there
flow-ci: $(FLOW_DIR)/global_place/$(TOP).odb
	$(OPENROAD) -log $(FLOW_DIR)/logs/ci_check.log $(FLOW)/ci_check.tcl

# floorplan and scan targets on the placed database
check-floorplan: $(FLOW_DIR)/place/$(TOP).odb
	$(OPENROAD) -log $(FLOW_DIR)/logs/check_floorplan.log scripts/check_floorplan.tcl

# each check once on a bad input, which it must reject
flow-ci-test: $(FLOW_DIR)/global_place/$(TOP).odb
	$(OPENROAD) -log $(FLOW_DIR)/logs/bad_constraints.log tests/cases/flow_ci/bad_constraints.tcl

check-floorplan-test: $(FLOW_DIR)/place/$(TOP).odb
	$(OPENROAD) -log $(FLOW_DIR)/logs/bad_floorplan.log tests/cases/floorplan/bad_floorplan.tcl

FORCE:
include $(FLOW)/views.mk
