# Sign-off of every level and both revisions from a clean checkout, and the hand-off views
BUILD ?= $(CURDIR)/build
HANDOFF := $(BUILD)/handoff
PART_FINAL := $(BUILD)/beq_part/results/asap7/beq_part/base
SLICE_FINAL := $(BUILD)/beq_slice/results/asap7/beq_slice/base
PART_ECO_FINAL := $(BUILD)/beq_part/results/asap7/beq_part/eco
SLICE_ECO_FINAL := $(BUILD)/beq_slice/results/asap7/beq_slice/eco

.PHONY: signoff signoff-base signoff-eco part-eco-signoff slice-eco-signoff slice-eco-abstract handoff

# The partition first, since the top is built on its routed views, and the base revision before the ECO, which
# patches its routed databases. Each step stops the run on a failure, which is then the next work. A check listed
# in signoff/pending does not stop it.
signoff: signoff-base signoff-eco
	$(MAKE) handoff

signoff-base:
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

signoff-eco:
	$(MAKE) part-eco
	$(MAKE) part-eco-signoff
	$(MAKE) slice-eco-layout
	$(MAKE) slice-eco-signoff
	$(MAKE) eco-budget
	$(MAKE) fourstate-netlist NETLIST_PART=$(PART_ECO_FINAL)/6_final.v NETLIST_SLICE=$(SLICE_ECO_FINAL)/6_final.v
	$(MAKE) scan-shift-part DB=$(PART_ECO_FINAL)/6_final.odb SCAN_WORK=$(BUILD)/scanshift_eco
	$(MAKE) scan-shift-slice DB=$(SLICE_ECO_FINAL)/6_final.odb SCAN_PART_DB=$(PART_ECO_FINAL)/6_final.odb \
		SCAN_WORK=$(BUILD)/scanshift_eco
	$(MAKE) flat-timing FLAT_PART_RESULTS=$(PART_ECO_FINAL) FLAT_SLICE_RESULTS=$(SLICE_ECO_FINAL) FLAT_WORK=$(BUILD)/flat_eco
	$(MAKE) slice-eco-abstract

part-eco-signoff:
	$(SIGNOFF) run signoff/beq_part_eco.toml --out $(BUILD)/signoff/beq_part_eco_full -j $(NUM_CORES)

slice-eco-signoff:
	$(SIGNOFF) run signoff/beq_slice_eco.toml --out $(BUILD)/signoff/beq_slice_eco_full -j $(SLICE_NUM_CORES)

slice-eco-abstract:
	$(MAKE) slice-abstract SLICE_RESULTS=$(SLICE_ECO_FINAL) PART_RESULTS=$(PART_ECO_FINAL) SLICE_WORK=$(SLICE_WORK)/eco

# GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of each mode, for each level of both revisions. The
# partition's LEF is the top's corrected copy, with M6 open above the pins (see flow/beq_slice/part_lef.py).
handoff:
	rm -rf $(HANDOFF)
	for revision in base:$(PART_FINAL):$(SLICE_FINAL):$(SLICE_WORK) eco:$(PART_ECO_FINAL):$(SLICE_ECO_FINAL):$(SLICE_WORK)/eco; do \
		name=$${revision%%:*}; rest=$${revision#*:}; part=$${rest%%:*}; rest=$${rest#*:}; slice=$${rest%%:*}; \
		lef=$${rest#*:}/beq_part.lef; out=$(HANDOFF)/$$name; \
		mkdir -p $$out/beq_part $$out/beq_slice || exit 1; \
		for level in beq_part:$$part beq_slice:$$slice; do \
			design=$${level%%:*}; results=$${level#*:}; \
			cp $$results/6_final.gds $$out/$$design/$$design.gds || exit 1; \
			cp $$results/6_final.v $$out/$$design/$$design.v || exit 1; \
			cp $$results/6_final.spef $$out/$$design/$$design.spef || exit 1; \
			for corner in slow typical fast; do \
				cp $$results/$${design}_$$corner.lib $$out/$$design/ || exit 1; \
			done; \
			cp constraints/$${design}_func.sdc constraints/$${design}_shift.sdc $$out/$$design/ || exit 1; \
		done; \
		cp $$lef $$out/beq_part/beq_part.lef || exit 1; \
		cp $$slice/beq_slice.lef $$out/beq_slice/beq_slice.lef || exit 1; \
	done
	cd $(HANDOFF) && find . -type f | sort | xargs sha256sum > manifest.sha256
	@echo "handoff: $$(wc -l < $(HANDOFF)/manifest.sha256) files in $(HANDOFF)"
