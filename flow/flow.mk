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
    check-antenna-strict check-antenna-strict-test check-trunks check-trunks-test check-clock-slew check-clock-slew-test check-scan check-scan-test check-final-floorplan check-reset-x-netlist check-reset-x-netlist-test check-eco-held-test check-route-check-test check-route-held-test signoff FORCE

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

# The ECO's changed nets are routed in a session of their own, with every
# other net held, and spliced back; the held nets are then compared with the
# repaired layout.
ECO_LISTS := $(FLOW_DIR)/eco_repair/changed_nets.txt $(FLOW_DIR)/eco_repair/touched_cells.txt
$(FLOW_DIR)/eco_repair/$(TOP).def $(ECO_LISTS): $(FLOW_DIR)/eco_repair/$(TOP).odb ;

$(FLOW_DIR)/eco_route/inputs.stamp: $(FLOW_DIR)/eco_repair/$(TOP).def $(ECO_LISTS) $(KIT_DIR)/kit.done FORCE
	$(call stamp,$(FLOW)/eco_route.tcl $(FLOW)/route_check.tcl $(FLOW)/eco_merge.tcl $(FLOW)/eco_splice.py $(FLOW)/setup.tcl $(FLOW_DIR)/eco_repair/$(TOP).def $(ECO_LISTS) $(KIT_DIR)/kit.stamp)

# The changed nets are routed in passes. Each pass after the first also
# releases the held nets that the router's markers named in the pass before.
# The router's own markers leave out faults between a routed net and a held
# one: sign-off found five Metal2 spacings and a Metal1 short against held
# wires in the first layout of release 1.1's second ECO round (clean clone
# of e5f1a74). Once a pass leaves no marker, its wires are therefore spliced
# and merged in the folder eco_check and checked whole (route_check.tcl);
# the nets named in the check's markers are released for the next pass, and
# the stage ends once the check names none. A pass that leaves no fewer
# markers than the one before, markers that name no held net, a check that
# names only nets released before, or markers after the eighth pass fail the
# stage.
# eco_route passes in the flow folder $(1), with the openroad command $(2)
define eco_route_passes
$(1)/eco_route/$(TOP).def: $(1)/eco_route/inputs.stamp
	@mkdir -p $(1)/logs $(1)/eco_route $(1)/eco_check
	rm -f $$@ $(1)/eco_route/release.txt $(1)/eco_route/markers.txt $(1)/eco_check/markers.txt
	touch $(1)/eco_route/release.txt
	@previous=; for pass in 1 2 3 4 5 6 7 8; do \
	    echo "eco_route: pass $$$$pass"; \
	    $(2) -log $(1)/logs/eco_route_$$$$pass.log $(FLOW)/eco_route.tcl || exit 1; \
	    markers=$$$$(cat $(1)/eco_route/markers.txt); \
	    if [ "$$$$markers" != 0 ]; then \
	        if [ -n "$$$$previous" ] && [ "$$$$markers" -ge "$$$$previous" ]; then \
	            echo "eco_route: $$$$markers markers after $$$$previous in the pass before"; rm -f $$@; exit 1; fi; \
	        if [ ! -s $(1)/eco_route/blocking.txt ]; then echo "eco_route: $$$$markers markers name no held net"; rm -f $$@; exit 1; fi; \
	        cat $(1)/eco_route/blocking.txt >> $(1)/eco_route/release.txt; echo >> $(1)/eco_route/release.txt; \
	        previous=$$$$markers; continue; fi; \
	    previous=; \
	    $(PYTHON) $(FLOW)/eco_splice.py $(1)/eco_repair/$(TOP).def $$@ $(1)/eco_check/$(TOP).spliced.def || exit 1; \
	    MERGE_STAGE=eco_check $(2) -log $(1)/logs/eco_check_$$$$pass.log $(FLOW)/eco_merge.tcl || exit 1; \
	    CHECK_DEF=$(1)/eco_check/$(TOP).def CHECK_DIR=$(1)/eco_check/pass_$$$$pass \
	        $(2) -log $(1)/logs/route_check_$$$$pass.log $(FLOW)/route_check.tcl || exit 1; \
	    checked=$$$$(cat $(1)/eco_check/pass_$$$$pass/markers.txt); \
	    echo "eco_route: pass $$$$pass, $$$$checked markers of the whole check name nets that may be routed again"; \
	    if [ "$$$$checked" = 0 ]; then exit 0; fi; \
	    if ! grep -qvxF -f $(1)/eco_route/release.txt $(1)/eco_check/pass_$$$$pass/nets.txt; then \
	        echo "eco_route: the check names only nets released before"; rm -f $$@; exit 1; fi; \
	    cat $(1)/eco_check/pass_$$$$pass/nets.txt >> $(1)/eco_route/release.txt; echo >> $(1)/eco_route/release.txt; \
	done; \
	echo "eco_route: markers left after eight passes"; rm -f $$@; exit 1
endef

$(eval $(call eco_route_passes,$(FLOW_DIR),$(OPENROAD)))

$(FLOW_DIR)/eco/inputs.stamp: $(FLOW_DIR)/eco_route/$(TOP).def $(call checkpoint,eco_repair) FORCE
	$(call stamp,$(FLOW)/setup.tcl $(FLOW)/eco_merge.tcl $(FLOW)/eco_splice.py $(FLOW_DIR)/eco_route/$(TOP).def $(FLOW_DIR)/eco_repair/$(TOP).def $(FLOW_DIR)/eco_repair/$(TOP).sdc $(KIT_DIR)/kit.stamp)

$(FLOW_DIR)/eco/$(TOP).odb: $(FLOW_DIR)/eco/inputs.stamp
	@mkdir -p $(FLOW_DIR)/eco
	$(PYTHON) $(FLOW)/eco_splice.py $(FLOW_DIR)/eco_repair/$(TOP).def $(FLOW_DIR)/eco_route/$(TOP).def $(FLOW_DIR)/eco/$(TOP).spliced.def
	$(OPENROAD) -log $(FLOW_DIR)/logs/eco.log $(FLOW)/eco_merge.tcl
	set -o pipefail; $(PYTHON) $(FLOW)/eco_splice.py --compare $(FLOW_DIR)/eco_repair/$(TOP).def $(FLOW_DIR)/eco/$(TOP).def \
	    $(FLOW_DIR)/eco_route/$(TOP).def | tee $(FLOW_DIR)/reports/eco_held_nets.txt || { rm -f $@; exit 1; }

# Clock trunks that the router took below Metal4 away from their pins are
# routed again on Metal4 and Metal5 in a session of their own, and the nets
# over their pins after them in another, every other net held each time; both
# are spliced in, and the held nets compared with the ECO's layout.
$(FLOW_DIR)/eco/$(TOP).def: $(FLOW_DIR)/eco/$(TOP).odb ;

$(FLOW_DIR)/trunk_route/inputs.stamp: $(FLOW_DIR)/eco/$(TOP).def $(KIT_DIR)/kit.done FORCE
	$(call stamp,$(FLOW)/trunk_route.tcl $(FLOW)/hold_nets.tcl $(FLOW_DIR)/eco/$(TOP).def $(KIT_DIR)/kit.stamp)

$(FLOW_DIR)/trunk_route/$(TOP).def: $(FLOW_DIR)/trunk_route/inputs.stamp
	@mkdir -p $(FLOW_DIR)/logs $(@D)
	rm -f $@ $(@D)/markers.txt
	$(OPENROAD) -log $(FLOW_DIR)/logs/trunk_route.log $(FLOW)/trunk_route.tcl
	@test "$$(cat $(@D)/markers.txt)" = 0 || { echo "trunk_route: $$(cat $(@D)/markers.txt) router markers left"; rm -f $@; exit 1; }

# The nets over the trunks' pins are routed in passes as the ECO's are: each
# pass after the first also routes the held nets that the markers of the
# passes before named, and every net near those markers. The loop stops with
# an error once a pass leaves markers but names no net that it did not route,
# since the next pass would repeat it.
$(FLOW_DIR)/trunk_blockers/inputs.stamp: $(FLOW_DIR)/trunk_route/$(TOP).def $(FLOW_DIR)/eco/$(TOP).def FORCE
	$(call stamp,$(FLOW)/trunk_blockers.tcl $(FLOW)/hold_nets.tcl $(FLOW)/eco_splice.py $(FLOW_DIR)/eco/$(TOP).def $(FLOW_DIR)/trunk_route/$(TOP).def $(FLOW_DIR)/trunk_route/nets.txt $(FLOW_DIR)/trunk_route/blockers.txt $(KIT_DIR)/kit.stamp)

$(FLOW_DIR)/trunk_blockers/$(TOP).def: $(FLOW_DIR)/trunk_blockers/inputs.stamp
	@mkdir -p $(FLOW_DIR)/logs $(@D) $(FLOW_DIR)/trunk
	$(PYTHON) $(FLOW)/eco_splice.py $(FLOW_DIR)/eco/$(TOP).def $(FLOW_DIR)/trunk_route/$(TOP).def $(FLOW_DIR)/trunk/$(TOP).trunks.def
	rm -f $@ $(@D)/release.txt $(@D)/markers.txt $(@D)/new.txt
	touch $(@D)/release.txt
	@previous=; for pass in 1 2 3 4 5 6 7 8; do \
	    echo "trunk_blockers: pass $$pass"; \
	    $(OPENROAD) -log $(FLOW_DIR)/logs/trunk_blockers_$$pass.log $(FLOW)/trunk_blockers.tcl || exit 1; \
	    markers=$$(cat $(@D)/markers.txt); \
	    if [ "$$markers" = 0 ]; then exit 0; fi; \
	    new=$$(cat $(@D)/new.txt); \
	    if [ "$$new" = 0 ]; then \
	        echo "trunk_blockers: $$markers markers after $${previous:-none} in the pass before, and no net left to release"; rm -f $@; exit 1; fi; \
	    cat $(@D)/blocking.txt >> $(@D)/release.txt; echo >> $(@D)/release.txt; \
	    cat $(@D)/neighbours.txt >> $(@D)/release.txt; echo >> $(@D)/release.txt; \
	    previous=$$markers; \
	done; \
	echo "trunk_blockers: $$markers markers left after eight passes"; rm -f $@; exit 1

$(FLOW_DIR)/trunk/inputs.stamp: $(FLOW_DIR)/trunk_blockers/$(TOP).def $(call checkpoint,eco) FORCE
	$(call stamp,$(FLOW)/setup.tcl $(FLOW)/eco_merge.tcl $(FLOW)/eco_splice.py $(FLOW_DIR)/eco/$(TOP).def $(FLOW_DIR)/trunk_route/$(TOP).def $(FLOW_DIR)/trunk_blockers/$(TOP).def $(FLOW_DIR)/eco_repair/$(TOP).sdc $(KIT_DIR)/kit.stamp)

$(FLOW_DIR)/trunk/$(TOP).odb: $(FLOW_DIR)/trunk/inputs.stamp
	@mkdir -p $(FLOW_DIR)/trunk
	$(PYTHON) $(FLOW)/eco_splice.py $(FLOW_DIR)/trunk/$(TOP).trunks.def $(FLOW_DIR)/trunk_blockers/$(TOP).def $(FLOW_DIR)/trunk/$(TOP).spliced.def
	MERGE_STAGE=trunk $(OPENROAD) -log $(FLOW_DIR)/logs/trunk.log $(FLOW)/eco_merge.tcl
	set -o pipefail; $(PYTHON) $(FLOW)/eco_splice.py --compare $(FLOW_DIR)/eco/$(TOP).def $(FLOW_DIR)/trunk/$(TOP).def \
	    $(FLOW_DIR)/trunk_route/$(TOP).def $(FLOW_DIR)/trunk_blockers/$(TOP).def | tee $(FLOW_DIR)/reports/trunk_held_nets.txt || { rm -f $@; exit 1; }

# A second ECO round on the trunk stage's database
# Routing some 1,300 nets again moves their parasitics, so the trunk stage's
# database is timed and repaired as the route stage's was: the same scripts
# (report.tcl, eco_route.tcl, eco_merge.tcl, and trunk_eco.tcl, a copy of
# eco.tcl) run in the flow folder trunk_eco, whose "route" checkpoint is a
# copy of the trunk stage's. Every net that the repair leaves alone, the
# trunks included, is held and compared.
TRUNK_ECO := $(FLOW_DIR)/trunk_eco
OPENROAD_TRUNK_ECO = FLOW_DIR=$(TRUNK_ECO) KIT_DIR=$(KIT_DIR) THREADS=$(THREADS) TOP=$(TOP) SDC=constraints/func.sdc \
    openroad -no_init -no_splash -threads $(THREADS) -exit
TRUNK_ECO_LISTS := $(TRUNK_ECO)/eco_repair/changed_nets.txt $(TRUNK_ECO)/eco_repair/touched_cells.txt

$(TRUNK_ECO)/eco_repair/inputs.stamp: $(call checkpoint,trunk) $(KIT_DIR)/kit.done FORCE
	$(call stamp,$(FLOW)/setup.tcl $(FLOW)/report.tcl $(FLOW)/trunk_eco.tcl $(FLOW)/repair.tcl $(call checkpoint,trunk) $(KIT_DIR)/kit.stamp)

$(TRUNK_ECO)/eco_repair/$(TOP).odb: $(TRUNK_ECO)/eco_repair/inputs.stamp
	@mkdir -p $(TRUNK_ECO)/route $(TRUNK_ECO)/logs $(TRUNK_ECO)/reports
	cp $(FLOW_DIR)/trunk/$(TOP).odb $(FLOW_DIR)/trunk/$(TOP).sdc $(TRUNK_ECO)/route/
	for corner in $(CORNERS); do \
	    STAGE=route CORNER=$$corner $(OPENROAD_TRUNK_ECO) -log $(TRUNK_ECO)/logs/route_timing_$$corner.log $(FLOW)/report.tcl || exit 1; \
	done
	$(OPENROAD) -log $(TRUNK_ECO)/logs/eco_repair.log $(FLOW)/trunk_eco.tcl

$(TRUNK_ECO)/eco_repair/$(TOP).def $(TRUNK_ECO_LISTS): $(TRUNK_ECO)/eco_repair/$(TOP).odb ;

$(TRUNK_ECO)/eco_route/inputs.stamp: $(TRUNK_ECO)/eco_repair/$(TOP).def $(TRUNK_ECO_LISTS) $(KIT_DIR)/kit.done FORCE
	$(call stamp,$(FLOW)/eco_route.tcl $(FLOW)/route_check.tcl $(FLOW)/eco_merge.tcl $(FLOW)/eco_splice.py $(FLOW)/setup.tcl $(TRUNK_ECO)/eco_repair/$(TOP).def $(TRUNK_ECO_LISTS) $(KIT_DIR)/kit.stamp)

$(eval $(call eco_route_passes,$(TRUNK_ECO),$(OPENROAD_TRUNK_ECO)))

$(TRUNK_ECO)/eco/inputs.stamp: $(TRUNK_ECO)/eco_route/$(TOP).def $(TRUNK_ECO)/eco_repair/$(TOP).odb FORCE
	$(call stamp,$(FLOW)/setup.tcl $(FLOW)/eco_merge.tcl $(FLOW)/eco_splice.py $(TRUNK_ECO)/eco_route/$(TOP).def $(TRUNK_ECO)/eco_repair/$(TOP).def $(TRUNK_ECO)/eco_repair/$(TOP).sdc $(KIT_DIR)/kit.stamp)

$(TRUNK_ECO)/eco/$(TOP).odb: $(TRUNK_ECO)/eco/inputs.stamp
	@mkdir -p $(TRUNK_ECO)/eco $(FLOW_DIR)/reports
	$(PYTHON) $(FLOW)/eco_splice.py $(TRUNK_ECO)/eco_repair/$(TOP).def $(TRUNK_ECO)/eco_route/$(TOP).def $(TRUNK_ECO)/eco/$(TOP).spliced.def
	$(OPENROAD_TRUNK_ECO) -log $(TRUNK_ECO)/logs/eco.log $(FLOW)/eco_merge.tcl
	set -o pipefail; $(PYTHON) $(FLOW)/eco_splice.py --compare $(TRUNK_ECO)/eco_repair/$(TOP).def $(TRUNK_ECO)/eco/$(TOP).def \
	    $(TRUNK_ECO)/eco_route/$(TOP).def | tee $(FLOW_DIR)/reports/trunk_eco_held_nets.txt || { rm -f $@; exit 1; }

$(TRUNK_ECO)/eco/$(TOP).sdc: $(TRUNK_ECO)/eco/$(TOP).odb ;

$(eval $(call stage,final,final.tcl,$(call checkpoint,trunk_eco/eco)))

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
endef
$(foreach corner,$(CORNERS),$(eval $(call report,$(corner))))
.PRECIOUS: $(FLOW_DIR)/reports/%.inputs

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

# the held-net comparison once on a final DEF with a moved trunk
check-eco-held-test: $(FLOW_DIR)/eco/$(TOP).odb $(FLOW_DIR)/trunk/$(TOP).odb $(TRUNK_ECO)/eco/$(TOP).odb
	tests/cases/eco/bad_held.sh $(FLOW_DIR) $(TOP)

# the whole-layout routing check of the second ECO round once on its final
# layout with a wire copied onto another net, which it must mark
check-route-check-test: $(TRUNK_ECO)/eco/$(TOP).odb
	KIT_DIR=$(KIT_DIR) THREADS=$(THREADS) tests/cases/eco/bad_route_check.sh $(FLOW_DIR) $(TOP)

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
OWN_CHECK_TESTS := check-trunks-test check-clock-slew-test check-scan-test check-reset-x-test check-reset-x-netlist-test check-eco-held-test check-route-check-test check-route-held-test check-antenna-strict-test

# The stricter antenna deck runs on one thread beside the command.
signoff: $(FLOW_DIR)/final/$(TOP).gds
	@status=0; mkdir -p $(FLOW_DIR)/logs; \
	$(MAKE) -s check-antenna-strict > $(FLOW_DIR)/logs/check_antenna_strict.out 2>&1 & antenna=$$!; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full -j 8 $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS) $(OWN_CHECK_TESTS); do \
	    echo "own check: $$check"; \
	    $(MAKE) -s $$check THREADS=$(THREADS) || { echo "own check: $$check FAILED"; status=1; }; \
	done; \
	echo "own check: check-antenna-strict"; \
	wait $$antenna || { echo "own check: check-antenna-strict FAILED"; status=1; }; \
	cat $(FLOW_DIR)/logs/check_antenna_strict.out; \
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
