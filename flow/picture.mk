PICTURE_UNITS_DEF ?= $(FLOW_BUILD)/final/mrfc.def

.PHONY: picture-units

picture-units: runs/units.png

runs/units.png: $(PICTURE_UNITS_DEF) scripts/picture_units.py
	$(PYTHON_EXE) scripts/picture_units.py $(PICTURE_UNITS_DEF) $@
