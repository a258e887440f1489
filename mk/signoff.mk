# Sign-off of every level from a clean checkout, and the hand-off views
BUILD ?= $(CURDIR)/build
HANDOFF := $(BUILD)/handoff
PART_FINAL := $(BUILD)/beq_part/results/asap7/beq_part/base
SLICE_FINAL := $(BUILD)/beq_slice/results/asap7/beq_slice/base

.PHONY: signoff handoff

# The partition first, since the top is built on its routed views. Each step stops the run on a failure, which is
# then the next work; a check listed in signoff/pending does not stop it.
signoff:
	$(MAKE) part-final
	$(MAKE) part-abstract ABSTRACT_SOURCE=6_final
	$(MAKE) part-signoff
	$(MAKE) slice-final
	$(MAKE) slice-signoff
	$(MAKE) fourstate fourstate-netlist
	$(MAKE) scan-shift-part DB=$(PART_FINAL)/6_final.odb
	$(MAKE) scan-shift-slice DB=$(SLICE_FINAL)/6_final.odb SCAN_PART_DB=$(PART_FINAL)/6_final.odb
	$(MAKE) flat-timing
	$(MAKE) targets-part targets-slice
	$(MAKE) slice-abstract
	$(MAKE) handoff

# GDS, LEF, Liberty for each corner (make slice-abstract for the top), netlist, SPEF and SDC of each level
handoff:
	mkdir -p $(HANDOFF)/beq_part $(HANDOFF)/beq_slice
	cp $(PART_FINAL)/6_final.gds $(HANDOFF)/beq_part/beq_part.gds
	cp $(PART_FINAL)/6_final.v $(HANDOFF)/beq_part/beq_part.v
	cp $(PART_FINAL)/6_final.spef $(HANDOFF)/beq_part/beq_part.spef
	cp $(PART_FINAL)/beq_part.lef $(PART_FINAL)/beq_part_slow.lib $(PART_FINAL)/beq_part_fast.lib \
		$(PART_FINAL)/beq_part_typical.lib $(HANDOFF)/beq_part/
	cp constraints/beq_part_func.sdc constraints/beq_part_shift.sdc $(HANDOFF)/beq_part/
	cp $(SLICE_FINAL)/6_final.gds $(HANDOFF)/beq_slice/beq_slice.gds
	cp $(SLICE_FINAL)/6_final.v $(HANDOFF)/beq_slice/beq_slice.v
	cp $(SLICE_FINAL)/6_final.spef $(HANDOFF)/beq_slice/beq_slice.spef
	cp $(SLICE_FINAL)/beq_slice.lef $(SLICE_FINAL)/beq_slice_slow.lib $(SLICE_FINAL)/beq_slice_fast.lib \
		$(SLICE_FINAL)/beq_slice_typical.lib $(HANDOFF)/beq_slice/
	cp constraints/beq_slice_func.sdc constraints/beq_slice_shift.sdc $(HANDOFF)/beq_slice/
	@echo "handoff: views in $(HANDOFF)"
