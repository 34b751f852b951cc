# MASK LAYERS
# Revision B is a metal-only change when no layer below the first metal differs from the base's and no
# cell of the base is added, removed, moved or replaced. The GDS merge streams the DEF's placement
# blockages on a layer that the kit does not name, which KLayout numbers 31/0, so that layer is reported
# but left out of the verdict.
MASK_COMPARE = $(PYTHON) $(FLOW_ROOT)/scripts/gds_layers.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --top $(DESIGN_NAME) --not-mask 31/0
MASKS_CASE   = $(ECO_RESULTS)/cases/masks_moved_cell

.PHONY: eco-masks eco-masks-case
eco-masks: $(FINAL_GDS) $(ECO_GDS)
	@$(MASK_COMPARE) --a $(FINAL_GDS) --b $(ECO_GDS) --report $(ECO_RESULTS)/masks.txt \
	  > $(ECO_RESULTS)/masks.log 2>&1; status=$$?; \
	grep -E '^(differs|PASS|FAIL|ERROR)' $(ECO_RESULTS)/masks.log || tail -n 5 $(ECO_RESULTS)/masks.log; exit $$status

# The comparison must reject a copy of the base in which one logic cell is moved by 1.08 um.
eco-masks-case: $(FINAL_GDS)
	@mkdir -p $(dir $(MASKS_CASE))
	@$(MASK_COMPARE) --move-one-cell $(FINAL_GDS) $(MASKS_CASE).gds
	@$(MASK_COMPARE) --a $(FINAL_GDS) --b $(MASKS_CASE).gds --report $(MASKS_CASE).txt > $(MASKS_CASE).log 2>&1; \
	case $$? in \
	  1) echo "masks_moved_cell: rejected, $$(grep -m 1 '^FAIL' $(MASKS_CASE).txt)" ;; \
	  0) echo "masks_moved_cell: not rejected"; exit 1 ;; \
	  *) echo "masks_moved_cell: the comparison did not run"; tail -n 5 $(MASKS_CASE).log; exit 1 ;; \
	esac
