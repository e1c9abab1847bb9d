# Layout picture

# Draw the routed layout for the README. Debian's python3-matplotlib serves
# the system Python, so this runs /usr/bin/python3 and not $(PYTHON_EXE).
# The cell LEF files give the pin directions that the unit colouring walks.
PICTURE_PYTHON ?= /usr/bin/python3

.PHONY: picture
picture: $(FINAL_STAMP)
	$(PICTURE_PYTHON) scripts/layout_picture.py $(RESULTS_DIR)/final.def \
	  --lef $(SC_LEF_FILES) $(MACRO_LEF_FILES) --out doc/layout.png
