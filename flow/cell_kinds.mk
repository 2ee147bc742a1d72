# Cells of each level's final database by kind, and the whole block as placed. It reads the
# databases as they are and builds nothing.
CELL_KINDS_OUT := build/checks/cell_kinds
CELL_KINDS_SLICE_DB ?= build/ldm_slice/final.odb
CELL_KINDS_TOP_DB ?= build/ldm_top/final.odb

.PHONY: cell-kinds

cell-kinds:
	@mkdir -p $(CELL_KINDS_OUT)
	$(OPENROAD) -python scripts/cell_kinds.py --db $(CELL_KINDS_SLICE_DB) --out $(CELL_KINDS_OUT)/ldm_slice.txt
	$(OPENROAD) -python scripts/cell_kinds.py --db $(CELL_KINDS_TOP_DB) --out $(CELL_KINDS_OUT)/ldm_top.txt \
	  --slice-counts $(CELL_KINDS_OUT)/ldm_slice.json
