PICTURE_UNITS_DEF ?= $(FLOW_BUILD)/final/mrfc.def
UNITS_PICTURE ?= runs/units.png
ECO_PICTURE ?= runs/eco1.png
PICTURE_SCRIPTS := scripts/def_layout.py

.PHONY: picture-units picture-eco

picture-units: $(UNITS_PICTURE)

$(UNITS_PICTURE): $(PICTURE_UNITS_DEF) scripts/picture_units.py $(PICTURE_SCRIPTS)
	$(PYTHON_EXE) scripts/picture_units.py $(PICTURE_UNITS_DEF) $@

# an ECO level's cells against the release it changes (make eco1-picture-eco)
ifdef RELEASE_BUILD
picture-eco: $(ECO_PICTURE)

$(ECO_PICTURE): $(RELEASE_BUILD)/final/mrfc.def $(FLOW_BUILD)/final/mrfc.def scripts/picture_eco.py $(PICTURE_SCRIPTS)
	$(PYTHON_EXE) scripts/picture_eco.py $(RELEASE_BUILD)/final/mrfc.def $(FLOW_BUILD)/final/mrfc.def $@
else
picture-eco:
	@echo "picture-eco needs an ECO level's settings, for example make eco1-picture-eco"; exit 1
endif
