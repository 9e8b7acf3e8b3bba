# Revision 2's scan and floorplan checks read the ECO's final database with the
# list of spares that the ECO took. The recipes only test that both files
# exist, so that make never starts a flow stage for them.
REV2_ECO ?= build/rev2/eco
REV2_TAKEN ?= $(REV2_ECO)/final/spares_taken.txt

.PHONY: rev2-check-scan rev2-check-final-floorplan

rev2-check-scan:
	@for file in $(REV2_ECO)/final/$(TOP).odb $(REV2_TAKEN); do \
	    test -f $$file || { echo "rev2-check-scan: FAIL no $$file"; exit 1; }; \
	done
	TAKEN=$(REV2_TAKEN) ODB=$(REV2_ECO)/final/$(TOP).odb WORK=$(REV2_ECO)/scan_shift scripts/check_scan_shift.sh

rev2-check-final-floorplan:
	@for file in $(REV2_ECO)/final/$(TOP).odb $(REV2_TAKEN); do \
	    test -f $$file || { echo "rev2-check-final-floorplan: FAIL no $$file"; exit 1; }; \
	done
	@mkdir -p $(REV2_ECO)/logs
	TAKEN=$(REV2_TAKEN) ODB=$(REV2_ECO)/final/$(TOP).odb $(OPENROAD) -log $(REV2_ECO)/logs/check_final_floorplan.log \
	    scripts/check_floorplan.tcl
