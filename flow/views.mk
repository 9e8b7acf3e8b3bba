VIEWS_DIR ?= build/views
VIEWS_TEST_DIR ?= build/views_test
VIEWS_OPENROAD = VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD)
FINAL := $(addprefix $(FLOW_DIR)/final/$(TOP).,odb def gds)
MODEL_LIBS := $(foreach corner,$(CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner)_early.lib)
SPEFS := $(foreach corner,$(CORNERS),$(VIEWS_DIR)/$(TOP).$(corner).spef)
MODE_SDCS := $(foreach mode,$(MODES),$(VIEWS_DIR)/$(TOP).$(mode).sdc)

.PHONY: views pin-order check-abstract check-abstract-test check-timing-model check-timing-model-test

views: $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(MODEL_LIBS) $(SPEFS) $(MODE_SDCS) doc/pin_order.rst
pin-order: doc/pin_order.rst

# The views are taken from the final database as it stands: its files are
# hashed rather than named as prerequisites, so that asking for a view never
# reruns a stage of the flow.
$(VIEWS_DIR)/final.stamp: FORCE
	@test -n "$(TOP)" || { echo "views: $(DESIGN_JSON) is missing or has no top"; exit 1; }
	@for file in $(FINAL); do test -s $$file || { echo "views: $$file is missing, run make final"; exit 1; }; done
	$(call stamp,$(FINAL))

# layout
$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_DIR)/final.stamp
	cp $(FLOW_DIR)/final/$(TOP).gds $(@D)/partial_$(@F)
	mv -f $(@D)/partial_$(@F) $@

# abstract and netlist with supplies
$(VIEWS_DIR)/abstract.stamp: $(VIEWS_DIR)/final.stamp FORCE
	$(call stamp,$(VIEWS_DIR)/final.stamp $(FLOW)/views_abstract.tcl)

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v &: $(VIEWS_DIR)/abstract.stamp
	@mkdir -p $(VIEWS_DIR)/logs
	$(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/abstract.log $(FLOW)/views_abstract.tcl

# timing views, one session for each corner, with the SDC's clock drivers
# taken off and its cell derates carried by Liberty copies for the model
$(VIEWS_DIR)/timing/inputs.stamp: FORCE
	@test -s $(KIT_DIR)/kit.stamp || { echo "views: no kit copy in $(KIT_DIR), run make kit"; exit 1; }
	$(call stamp,constraints/func.sdc $(FLOW)/views_inputs.py $(KIT_DIR)/kit.stamp)

$(VIEWS_DIR)/timing/inputs.done: $(VIEWS_DIR)/timing/inputs.stamp
	$(PYTHON) $(FLOW)/views_inputs.py --sdc constraints/func.sdc --out-sdc $(VIEWS_DIR)/timing/$(TOP).views.sdc \
	    --lib $(wildcard $(KIT_DIR)/lib/*_slow_1p08V_125C.lib $(KIT_DIR)/lib/*_fast_1p32V_m*.lib) --out-lib $(VIEWS_DIR)/timing/lib
	touch $@

define timing_view
$(VIEWS_DIR)/timing/model_$(1).stamp: $(VIEWS_DIR)/final.stamp $(VIEWS_DIR)/timing/inputs.done FORCE
	$$(call stamp,$(VIEWS_DIR)/final.stamp $(VIEWS_DIR)/timing/inputs.stamp $(FLOW)/views_timing.tcl)

$(VIEWS_DIR)/timing/$(TOP)_$(1).lib $(VIEWS_DIR)/$(TOP).$(1).spef &: $(VIEWS_DIR)/timing/model_$(1).stamp
	@mkdir -p $(VIEWS_DIR)/logs
	CORNER=$(1) $$(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/timing_$(1).log $(FLOW)/views_timing.tcl

# the block's own figures, which replace the model's check and clock-to-output
# values, and an early copy of the model for hold
$(VIEWS_DIR)/timing/figures_$(1).txt $(VIEWS_DIR)/timing/arrival_$(1).txt &: $(VIEWS_DIR)/$(TOP).$(1).spef \
    $(VIEWS_DIR)/timing/inputs.done $(FLOW)/views_figures.tcl
	CORNER=$(1) $$(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/figures_$(1).log $(FLOW)/views_figures.tcl

$(VIEWS_DIR)/$(TOP)_$(1).lib $(VIEWS_DIR)/$(TOP)_$(1)_early.lib &: $(VIEWS_DIR)/timing/$(TOP)_$(1).lib \
    $(VIEWS_DIR)/timing/figures_$(1).txt $(FLOW)/views_model.py
	$(PYTHON) $(FLOW)/views_model.py --model $(VIEWS_DIR)/timing/$(TOP)_$(1).lib --figures $(VIEWS_DIR)/timing/figures_$(1).txt \
	    --sdc $(VIEWS_DIR)/timing/$(TOP).views.sdc --out $(VIEWS_DIR)/$(TOP)_$(1).lib --out-early $(VIEWS_DIR)/$(TOP)_$(1)_early.lib
endef
$(foreach corner,$(CORNERS),$(eval $(call timing_view,$(corner))))

# constraints of each mode, with the reference pin of every port budget
# found at each corner as sign-off finds it
REFERENCE_INPUTS := /opt/signoff/sdc.tcl $(FLOW)/views_reference.tcl \
    $(foreach corner,slow_1p08V_125C fast_1p32V_m40C,$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(corner).lib) \
    $(foreach macro,$(MACROS),$(foreach corner,slow_1p08V_125C fast_1p32V_m55C,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_$(corner).lib))

define reference
$(VIEWS_DIR)/timing/reference_$(1)_$(2).stamp: $(VIEWS_DIR)/final.stamp $(VIEWS_DIR)/$(TOP).$(2).spef FORCE
	$$(call stamp,$(VIEWS_DIR)/final.stamp $(VIEWS_DIR)/$(TOP).$(2).spef constraints/$(1).sdc $(REFERENCE_INPUTS))

$(VIEWS_DIR)/timing/reference_$(1)_$(2).txt: $(VIEWS_DIR)/timing/reference_$(1)_$(2).stamp
	@mkdir -p $(VIEWS_DIR)/logs
	MODE=$(1) CORNER=$(2) $$(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/reference_$(1)_$(2).log $(FLOW)/views_reference.tcl
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call reference,$(mode),$(corner)))))

# The timing models describe the functional mode, so only its SDC carries
# budgets for them.
$(VIEWS_DIR)/$(TOP).%.sdc: constraints/%.sdc $(FLOW)/views_sdc.py \
    $(foreach corner,$(CORNERS),$(VIEWS_DIR)/timing/reference_%_$(corner).txt $(VIEWS_DIR)/timing/arrival_$(corner).txt)
	$(PYTHON) $(FLOW)/views_sdc.py --sdc $< --mode $* --top $(TOP) --database $(FLOW_DIR)/final/$(TOP).odb --out $@ \
	    --reference $(foreach corner,$(CORNERS),$(corner)=$(VIEWS_DIR)/timing/reference_$*_$(corner).txt) \
	    $(if $(filter func,$*),--arrival $(foreach corner,$(CORNERS),$(corner)=$(VIEWS_DIR)/timing/arrival_$(corner).txt))

# pin order for the integration notes
doc/pin_order.rst: $(VIEWS_DIR)/final.stamp scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py --def $(FLOW_DIR)/final/$(TOP).def --out $@

# the abstract against the final database, and three broken copies of it
check-abstract: $(VIEWS_DIR)/$(TOP).lef
	$(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/check_abstract.log scripts/check_abstract.tcl

check-abstract-test: $(VIEWS_DIR)/$(TOP).lef
	FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) THREADS=$(THREADS) TOP=$(TOP) LEF=$< WORK=$(VIEWS_TEST_DIR)/abstract \
	    tests/cases/views/run_bad_abstract.sh

# each timing model against the block's own paths at its corner, and the
# port slacks of the hand-off SDC in plain OpenSTA, with the netlist and with
# the functional timing model, against the block's
# The model leaves the clock ports' driver to the chip, as the chip times its
# own, so it is held to the block timed from the views' SDC, whose clock
# ports are undriven. The netlist is held to the block as sign-off times it.
# The block's table is removed first, so that a failed block session leaves
# nothing to compare with.
VIEWS_STA = VIEWS_DIR=$(VIEWS_DIR) FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) THREADS=$(THREADS) TOP=$(TOP) \
    sta -no_init -no_splash -threads $(THREADS) -exit

check-timing-model: $(MODEL_LIBS) $(SPEFS) $(MODE_SDCS) $(VIEWS_DIR)/$(TOP).v
	@status=0; for corner in $(CORNERS); do \
	    CORNER=$$corner $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/check_timing_model_$$corner.log \
	        scripts/check_timing_model.tcl || status=1; \
	    for mode in $(MODES); do \
	        rm -f $(VIEWS_DIR)/reports/port_slacks_$${mode}_$$corner.tsv; \
	        SESSION=block MODE=$$mode CORNER=$$corner $(VIEWS_OPENROAD) \
	            -log $(VIEWS_DIR)/logs/port_slacks_$${mode}_$${corner}_block.log scripts/check_timing_model.tcl || status=1; \
	        SESSION=netlist MODE=$$mode CORNER=$$corner $(VIEWS_STA) scripts/check_timing_model.tcl \
	            > $(VIEWS_DIR)/logs/port_slacks_$${mode}_$${corner}_netlist.log 2>&1 || status=1; \
	        grep -E '^(hand-off|FAIL|pass)' $(VIEWS_DIR)/logs/port_slacks_$${mode}_$${corner}_netlist.log; \
	        test $$mode = func || continue; \
	        undriven=$(VIEWS_DIR)/reports/port_slacks_$${mode}_$${corner}_undriven.tsv; rm -f $$undriven; \
	        SESSION=block BLOCK_SDC=$(VIEWS_DIR)/timing/$(TOP).views.sdc SLACKS=$$undriven MODE=$$mode CORNER=$$corner \
	            $(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/port_slacks_$${mode}_$${corner}_undriven.log \
	            scripts/check_timing_model.tcl || status=1; \
	        SESSION=model SLACKS=$$undriven MODE=$$mode CORNER=$$corner $(VIEWS_STA) scripts/check_timing_model.tcl \
	            > $(VIEWS_DIR)/logs/port_slacks_$${mode}_$${corner}_model.log 2>&1 || status=1; \
	        grep -E '^(hand-off|FAIL|pass)' $(VIEWS_DIR)/logs/port_slacks_$${mode}_$${corner}_model.log; \
	    done; \
	done; exit $$status

check-timing-model-test: $(MODEL_LIBS) $(SPEFS) $(MODE_SDCS) $(VIEWS_DIR)/$(TOP).v
	@status=0; \
	FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) THREADS=$(THREADS) TOP=$(TOP) VIEWS_DIR=$(VIEWS_DIR) \
	    WORK=$(VIEWS_TEST_DIR)/timing_model tests/cases/views/run_bad_timing_model.sh || status=1; \
	FLOW_DIR=$(FLOW_DIR) KIT_DIR=$(KIT_DIR) THREADS=$(THREADS) TOP=$(TOP) VIEWS_DIR=$(VIEWS_DIR) \
	    WORK=$(VIEWS_TEST_DIR)/reference tests/cases/views/run_bad_reference.sh || status=1; \
	exit $$status

# sign-off runs them with the project's other checks
OWN_CHECKS += check-abstract check-timing-model
OWN_CHECK_TESTS += check-abstract-test check-timing-model-test
