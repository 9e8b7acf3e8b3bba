# Revision 2: release 1.2's final database changed in metal only.
# Release 1.2's files are hashed rather than named as prerequisites, so that
# no rule here reruns a stage of release 1.2's flow, and its sign-off can run
# beside this one.
REV2 := build/rev2
REV2_SRC := $(REV2)/src
REV2_ECO := $(REV2)/eco
REV2_CONFIG := signoff/ddc_pool_rev2.toml
REV2_PATCHES := $(sort $(wildcard eco/rev2/*.patch))
REV2_SOURCES := $(shell find rtl tb model tests/cases -type f -not -path '*/__pycache__/*' | sort) design.json
REV2_FINAL := $(addprefix $(REV2_ECO)/final/$(TOP).,odb def v sdc)
REV2_VIEWS := $(REV2)/views
REV2_MAKE = $(MAKE) -s FLOW_DIR=$(REV2_ECO) VIEWS_DIR=$(REV2_VIEWS) VIEWS_TEST_DIR=$(REV2)/views_test THREADS=$(THREADS)
RELEASE_FINAL := $(addprefix $(FLOW_DIR)/final/$(TOP).,odb def sdc)

# The views of the ECO database are made by a make of its own with FLOW_DIR
# on the ECO's folder, which must not see the ECO's rules beside the flow's.
ifneq ($(abspath $(FLOW_DIR)),$(abspath $(REV2_ECO)))

.PHONY: rev2-copy rev2-model-test rev2-vectors rev2-bench rev2-synth rev2-ungated rev2-patch rev2-eco rev2-final rev2-timing \
    rev2-views rev2-equiv-ungated rev2-check-trunks rev2-check-clock-slew rev2-check-reset-x rev2-check-reset-x-netlist \
    rev2-check-abstract rev2-check-timing-model rev2-add-drop rev2-check-clock-gates rev2-check-antenna-strict \
    rev2-check-port-a-reset rev2-check-arm-at-switch rev2-check-arm-at-switch-test rev2-check-trunks-test \
    rev2-check-clock-slew-test rev2-check-reset-x-netlist-test \
    rev2-check-abstract-test rev2-check-timing-model-test rev2-check-port-a-reset-test rev2-signoff rev2-picture

# patched copy of the sources
$(REV2)/copy.stamp: FORCE
	$(call stamp,eco/rev2_copy.py $(REV2_PATCHES) $(REV2_SOURCES))

$(REV2)/design.json: $(REV2)/copy.stamp
	$(PYTHON) eco/rev2_copy.py --out $(REV2)
	cd $(REV2_SRC) && $(PYTHON) model/gen_vectors.py --cases tests/cases

rev2-copy: $(REV2)/design.json

rev2-model-test: $(REV2)/design.json
	cd $(REV2_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model/tests

# the locked scenarios' expected outputs from the patched model equal the
# committed ones
rev2-vectors: $(REV2)/design.json
	@status=0; for expected in tests/cases/*.exp; do \
	    cmp -s $$expected $(REV2_SRC)/$$expected || { echo "rev2: $$expected differs in the patched copy"; status=1; }; \
	done; exit $$status

rev2-bench: $(REV2)/design.json
	signoff run $(REV2_CONFIG) --only lock,design,bench --out build/signoff/rev2_bench

# synthesis of the patched copy by the unchanged script, with register gates
# (files.synth of revision 2) and without (the own proof of the ECO)
$(REV2)/flow/synth/inputs.stamp: $(REV2)/design.json FORCE
	$(call stamp,$(REV2)/design.json $(REV2_SRC)/rtl/* $(FLOW)/synth.tcl $(FLOW)/cell_report.py $(KIT_DIR)/kit.stamp)

$(REV2)/flow/synth/$(TOP).v: $(REV2)/flow/synth/inputs.stamp
	@mkdir -p $(REV2)/flow/logs
	FLOW_DIR=$(REV2)/flow KIT_DIR=$(KIT_DIR) DESIGN_JSON=$(REV2)/design.json \
	    yosys -q -l $(REV2)/flow/logs/synth.log -c $(FLOW)/synth.tcl
	$(PYTHON) $(FLOW)/cell_report.py $(REV2)/flow/synth/$(TOP).json $(REV2)/flow/reports/synth_cells.txt

$(REV2)/ungated/synth/$(TOP).v: $(REV2)/flow/synth/inputs.stamp
	@mkdir -p $(REV2)/ungated/logs
	REGISTER_GATES=0 FLOW_DIR=$(REV2)/ungated KIT_DIR=$(KIT_DIR) DESIGN_JSON=$(REV2)/design.json \
	    yosys -q -l $(REV2)/ungated/logs/synth.log -c $(FLOW)/synth.tcl

rev2-synth: $(REV2)/flow/synth/$(TOP).v
rev2-ungated: $(REV2)/ungated/synth/$(TOP).v

# the patch on spare cells, then the route of its nets
ECO_OPENROAD = ECO_PATCH=eco/rev2/patch.tcl ECO_BASE=$(FLOW_DIR)/final ECO_DIR=$(REV2_ECO) $(OPENROAD)

$(REV2_ECO)/patch/inputs.stamp: FORCE
	@for file in $(RELEASE_FINAL) $(KIT_DIR)/kit.stamp; do test -s $$file || { echo "rev2: $$file is missing, run make final"; exit 1; }; done
	$(call stamp,$(FLOW)/setup.tcl $(FLOW)/eco_spares.tcl eco/rev2/patch.tcl $(RELEASE_FINAL) $(KIT_DIR)/kit.stamp)

$(REV2_ECO)/patch/$(TOP).odb: $(REV2_ECO)/patch/inputs.stamp
	@mkdir -p $(REV2_ECO)/logs
	$(ECO_OPENROAD) -log $(REV2_ECO)/logs/patch.log $(FLOW)/eco_spares.tcl

$(REV2_ECO)/final/inputs.stamp: $(REV2_ECO)/patch/$(TOP).odb FORCE
	$(call stamp,$(FLOW)/setup.tcl $(FLOW)/eco_spares_route.tcl $(FLOW)/hold_nets.tcl $(REV2_ECO)/patch/$(TOP).odb \
	    $(REV2_ECO)/patch/changed_nets.txt $(RELEASE_FINAL) $(KIT_DIR)/kit.stamp)

# A session that finds held nets in the way of the changed ones names them
# and exits with 3, and the next session routes them too.
$(REV2_ECO)/final/$(TOP).odb: $(REV2_ECO)/final/inputs.stamp
	@mkdir -p $(REV2_ECO)/logs
	rm -rf $(REV2_ECO)/route
	mkdir -p $(REV2_ECO)/route
	@for session in 1 2 3 4 5 6; do \
	    $(ECO_OPENROAD) -log $(REV2_ECO)/logs/route_$$session.log $(FLOW)/eco_spares_route.tcl; status=$$?; \
	    test $$status -eq 3 || exit $$status; \
	done; echo "rev2: held nets still in the way after six sessions"; exit 1

$(REV2_ECO)/final/$(TOP).def $(REV2_ECO)/final/$(TOP).v $(REV2_ECO)/final/$(TOP).sdc: $(REV2_ECO)/final/$(TOP).odb ;

$(REV2_ECO)/final/gds.stamp: $(REV2_ECO)/final/$(TOP).odb FORCE
	$(call stamp,$(FLOW)/stream.py $(REV2_ECO)/final/$(TOP).def $(KIT_DIR)/kit.stamp)

$(REV2_ECO)/final/$(TOP).gds: $(REV2_ECO)/final/gds.stamp
	klayout -zz -rd def_file=$(REV2_ECO)/final/$(TOP).def -rd gds_file=$(@D)/partial_$(@F) -rd top=$(TOP) \
	    -rd kit_lef="$(KIT_LEFS)" -rd pdk_root=$(PDK_ROOT) -r $(FLOW)/stream.py
	mv -f $(@D)/partial_$(@F) $@

rev2-patch: $(REV2_ECO)/patch/$(TOP).odb
rev2-eco: $(REV2_ECO)/final/$(TOP).odb
rev2-final: $(REV2_ECO)/final/$(TOP).gds

# timing of the ECO database, one session for each corner
define rev2_report
$(REV2_ECO)/reports/final_timing_$(1).txt: $(REV2_ECO)/final/$(TOP).odb
	@mkdir -p $(REV2_ECO)/reports $(REV2_ECO)/logs
	STAGE=final CORNER=$(1) FLOW_DIR=$(REV2_ECO) KIT_DIR=$(KIT_DIR) THREADS=$(THREADS) TOP=$(TOP) \
	    openroad -no_init -no_splash -threads $(THREADS) -exit -log $(REV2_ECO)/logs/final_timing_$(1).log $(FLOW)/report.tcl
endef
$(foreach corner,$(CORNERS),$(eval $(call rev2_report,$(corner))))
rev2-timing: $(foreach corner,$(CORNERS),$(REV2_ECO)/reports/final_timing_$(corner).txt)

# release 1.2's own checks on the ECO database and netlist; they name no
# prerequisite, so that several of them can run at once beside the command
rev2_needs = @for file in $(1); do test -s $$file || { echo "rev2: $$file is missing, run make rev2-final"; exit 1; }; done

rev2-equiv-ungated:
	$(call rev2_needs,$(REV2_ECO)/final/$(TOP).odb $(REV2)/ungated/synth/$(TOP).v)
	signoff run $(REV2_CONFIG) --only equiv -D synth=$(REV2)/ungated/synth/$(TOP).v --out build/signoff/rev2_equiv_ungated

rev2-check-trunks:
	$(call rev2_needs,$(REV2_ECO)/final/$(TOP).odb)
	ODB=$(REV2_ECO)/final/$(TOP).odb $(OPENROAD) -log $(REV2_ECO)/logs/check_trunks.log scripts/check_trunks.tcl

rev2-check-trunks-test:
	$(call rev2_needs,$(REV2_ECO)/final/$(TOP).odb)
	FLOW_DIR=$(REV2_ECO) $(OPENROAD) -log $(REV2_ECO)/logs/bad_trunks.log tests/cases/trunks/bad_trunks.tcl

rev2-check-clock-slew:
	$(call rev2_needs,$(REV2_ECO)/final/$(TOP).odb)
	@status=0; for mode in $(MODES); do for corner in $(CORNERS); do \
	    ODB=$(REV2_ECO)/final/$(TOP).odb MODE=$$mode CORNER=$$corner $(OPENROAD) -log $(REV2_ECO)/logs/clock_slew_$${mode}_$$corner.log \
	        scripts/check_clock_slew.tcl || status=1; \
	done; done; exit $$status

rev2-check-clock-slew-test:
	$(call rev2_needs,$(REV2_ECO)/final/$(TOP).odb)
	FLOW_DIR=$(REV2_ECO) $(OPENROAD) -log $(REV2_ECO)/logs/bad_clock_slew.log tests/cases/clock_slew/bad_clock_slew.tcl

rev2-check-reset-x:
	$(call rev2_needs,$(REV2)/design.json)
	WORK=$(REV2)/reset_x SOURCE=$(REV2_SRC) RESET_TB=$(REV2_SRC)/tb/reset_x_tb.sv scripts/check_reset_x.sh

rev2-check-reset-x-netlist:
	$(call rev2_needs,$(REV2_ECO)/final/$(TOP).odb)
	WORK=$(REV2_ECO)/reset_x NETLIST=$(REV2_ECO)/final/$(TOP).v SOURCE=$(REV2_SRC) RESET_TB=$(REV2_SRC)/tb/reset_x_tb.sv \
	    scripts/check_reset_x.sh

rev2-check-reset-x-netlist-test:
	$(call rev2_needs,$(REV2_ECO)/final/$(TOP).odb)
	WORK=$(REV2_ECO)/reset_x_bad NETLIST=$(REV2_ECO)/final/$(TOP).v SOURCE=$(REV2_SRC) RESET_TB=$(REV2_SRC)/tb/reset_x_tb.sv \
	    tests/cases/reset_x/run_bad_netlist.sh

rev2-add-drop:
	$(call rev2_needs,$(REV2)/design.json $(REV2_ECO)/final/$(TOP).odb)
	WORK=$(REV2)/add_drop NETLIST=$(REV2_ECO)/final/$(TOP).v DESIGN_JSON=$(REV2)/design.json \
	    BENCH_TB=$(REV2_SRC)/tb/ddc_pool_tb.sv MODEL_DIR=$(REV2_SRC)/model scripts/add_drop.sh

rev2-check-clock-gates:
	$(call rev2_needs,$(REV2)/design.json)
	WORK=$(REV2)/clock_gates DESIGN_JSON=$(REV2)/design.json BENCH_TB=$(REV2_SRC)/tb/ddc_pool_tb.sv \
	    scripts/check_clock_gates.sh

rev2-check-antenna-strict:
	$(call rev2_needs,$(REV2_ECO)/final/$(TOP).gds)
	GDS=$(REV2_ECO)/final/$(TOP).gds TOP=$(TOP) WORK=$(REV2_ECO)/antenna_strict scripts/antenna_strict.sh

# No flop with a live clear may drive port A address or data of a
# coefficient RAM, in the patched copy's synthesis and in the ECO's netlist.
# The test expects release 1.2's final netlist to fail.
rev2-check-port-a-reset:
	$(call rev2_needs,$(REV2)/flow/synth/$(TOP).v $(REV2_ECO)/final/$(TOP).v)
	@mkdir -p $(REV2_ECO)/logs
	@status=0; for stage in flow/synth eco/final; do \
	    NETLIST=$(REV2)/$$stage/$(TOP).v $(OPENROAD) -log $(REV2_ECO)/logs/check_port_a_reset_$$(basename $$stage).log \
	        scripts/check_port_a_reset.tcl || status=1; \
	done; exit $$status

rev2-check-port-a-reset-test:
	WORK=$(REV2)/port_a_reset NETLIST=$(FLOW_DIR)/final/$(TOP).v KIT_DIR=$(KIT_DIR) TOP=$(TOP) THREADS=$(THREADS) \
	    tests/cases/port_a_reset/run_bad.sh

# The scenario arm_at_switch shows its fault only in the rounds whose ARM
# executes in the clock of the strobe that switches its position, which the
# phase of apb_clk decides. The probe counts them and fails on none, and its
# test expects a run without the scenario to fail.
rev2-check-arm-at-switch:
	$(call rev2_needs,$(REV2)/design.json)
	WORK=$(REV2)/arm_at_switch DESIGN_JSON=$(REV2)/design.json BENCH_TB=$(REV2_SRC)/tb/ddc_pool_tb.sv JOBS=$(THREADS) \
	    tests/cases/arm_at_switch/run_probe.sh

rev2-check-arm-at-switch-test:
	$(call rev2_needs,$(REV2)/design.json)
	@if WORK=$(REV2)/arm_at_switch_bad DESIGN_JSON=$(REV2)/design.json BENCH_TB=$(REV2_SRC)/tb/ddc_pool_tb.sv JOBS=$(THREADS) \
	    tests/cases/arm_at_switch/run_probe.sh +scenario=$(REV2_SRC)/tests/cases/single_carrier; then \
	    echo "rev2: the probe passed single_carrier, which never arms in a switching strobe's clock"; exit 1; \
	else echo "rev2: the probe fails single_carrier alone, as it must"; fi

# the views of the ECO database, which are release 1.3's hand-off
REV2_VIEW_FILES := $(addprefix $(REV2_VIEWS)/$(TOP),.gds .lef .v $(foreach corner,$(CORNERS),_$(corner).lib _$(corner)_early.lib .$(corner).spef) \
    $(foreach mode,$(MODES),.$(mode).sdc))

rev2-views:
	$(call rev2_needs,$(REV2_FINAL) $(REV2_ECO)/final/$(TOP).gds)
	$(REV2_MAKE) $(REV2_VIEW_FILES)

rev2-check-abstract: rev2-views
	$(REV2_MAKE) check-abstract

rev2-check-abstract-test: rev2-views
	$(REV2_MAKE) check-abstract-test

rev2-check-timing-model: rev2-views
	$(REV2_MAKE) check-timing-model

rev2-check-timing-model-test: rev2-views
	$(REV2_MAKE) check-timing-model-test

REV2_OWN_CHECKS := rev2-equiv-ungated rev2-check-trunks rev2-check-clock-slew rev2-check-final-floorplan rev2-check-scan \
    rev2-check-reset-x rev2-check-reset-x-netlist rev2-check-abstract rev2-check-timing-model rev2-add-drop rev2-check-clock-gates \
    rev2-check-port-a-reset rev2-check-arm-at-switch
REV2_OWN_CHECK_TESTS := rev2-check-trunks-test rev2-check-clock-slew-test \
    rev2-check-reset-x-netlist-test rev2-check-abstract-test rev2-check-timing-model-test rev2-check-port-a-reset-test \
    rev2-check-arm-at-switch-test

# The ECO's own checks need no result of the command, so they run beside it,
# and the stricter antenna deck on one thread beside both.
REV2_JOBS ?= 6
rev2-signoff: $(REV2)/design.json $(REV2)/flow/synth/$(TOP).v $(REV2)/ungated/synth/$(TOP).v $(REV2_ECO)/final/$(TOP).gds
	@status=0; mkdir -p $(REV2_ECO)/logs; \
	$(MAKE) -s rev2-check-antenna-strict > $(REV2_ECO)/logs/check_antenna_strict.out 2>&1 & antenna=$$!; \
	( checks=0; for check in $(REV2_OWN_CHECKS) $(REV2_OWN_CHECK_TESTS); do \
	    echo "own check: $$check"; \
	    $(MAKE) -s $$check THREADS=$(THREADS) || { echo "own check: $$check FAILED"; checks=1; }; \
	done; exit $$checks ) > $(REV2_ECO)/logs/own_checks.out 2>&1 & own=$$!; \
	signoff run $(REV2_CONFIG) --out build/signoff/rev2_full -j $(REV2_JOBS) $(SIGNOFF_ARGS) || status=1; \
	wait $$own || status=1; \
	cat $(REV2_ECO)/logs/own_checks.out; \
	echo "own check: rev2-check-antenna-strict"; \
	wait $$antenna || { echo "own check: rev2-check-antenna-strict FAILED"; status=1; }; \
	cat $(REV2_ECO)/logs/check_antenna_strict.out; \
	exit $$status

# the ECO's wiring against release 1.2's around the register file
runs/eco_rev2.png: $(REV2_ECO)/final/$(TOP).gds $(FLOW)/eco_picture.py
	klayout -zz -rd before=$(FLOW_DIR)/final/$(TOP).gds -rd after=$< -rd def_file=$(REV2_ECO)/final/$(TOP).def \
	    -rd taken=$(REV2_ECO)/final/spares_taken.txt -rd box=1050,40,1630,430 -rd image=$@ -r $(FLOW)/eco_picture.py
rev2-picture: runs/eco_rev2.png

endif
