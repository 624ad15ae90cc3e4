# ============================================================================
# doc.mk  Generated files of the documents
# ============================================================================

BUILD          ?= build
PART_VIEWS     ?= $(BUILD)/kve_part/views
PYTHON         ?= python3 -B
PICTURE_PYTHON ?= $(PYTHON_EXE)

# The targets read the routed top as it stands and never name a flow file as
# a prerequisite, because the flow's content stamps would then rerun layout
# stages.
BUMP_SOURCE      ?= $(BUILD)/kve/bumps.txt
BUMP_MAP         := doc/kve_bumps.txt
BUMP_PICTURE     := doc/images/kve_bumps.png
BUMP_PICTURE_DEF ?= $(BUILD)/kve/6_final.def
BUMP_PICTURE_LEF ?= $(PART_VIEWS)/kve_part.lef

# ============================================================================
# Bump map
# ============================================================================

bump-map:
	$(PYTHON) scripts/bump_map.py write --source $(BUMP_SOURCE) --out $(BUMP_MAP)

check-bump-map:
	$(PYTHON) scripts/bump_map.py check --source $(BUMP_SOURCE) --committed $(BUMP_MAP)

# ============================================================================
# Bumps over the supply straps
# ============================================================================

# The picture is drawn with the layout viewer's Python module, which the
# Python of PYTHON_EXE carries.
bump-picture:
	$(if $(PICTURE_PYTHON),,$(error PICTURE_PYTHON is empty: set it, or PYTHON_EXE, to a Python with the klayout module))
	$(PICTURE_PYTHON) -B scripts/bump_picture.py --def $(BUMP_PICTURE_DEF) --bumps $(BUMP_MAP) \
	  --part-lef $(BUMP_PICTURE_LEF) --out $(BUMP_PICTURE)

.PHONY: bump-map check-bump-map bump-picture
