PICTURE_UNITS_DEF ?= $(FLOW_BUILD)/final/mrfc.def
UNITS_PICTURE ?= runs/units.png

.PHONY: picture-units

picture-units: $(UNITS_PICTURE)

$(UNITS_PICTURE): $(PICTURE_UNITS_DEF) scripts/picture_units.py
	$(PYTHON_EXE) scripts/picture_units.py $(PICTURE_UNITS_DEF) $@
